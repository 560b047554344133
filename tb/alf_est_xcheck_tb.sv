// Four-state check after reset

`timescale 1ns / 1ps

module alf_est_xcheck_tb;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          cfg_clk = 1'b0;
  reg          cfg_rst_n = 1'b0;
  reg          smp_valid = 1'b0;
  reg  [47:0]  smp_data = 48'h0;
  reg          sto_tready = 1'b1;
  reg          sti_tvalid = 1'b0;
  reg  [127:0] sti_tdata = 128'h0;
  reg          sti_tlast = 1'b0;
  reg          flt_ready = 1'b1;
  reg          reg_req = 1'b0;
  reg          reg_we = 1'b0;
  reg  [7:0]   reg_addr = 8'h0;
  reg  [31:0]  reg_wdata = 32'h0;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [15:0]  scan_in = 16'h0;
  wire         smp_ready;
  wire         sto_tvalid;
  wire [127:0] sto_tdata;
  wire         sto_tlast;
  wire         sti_tready;
  wire         flt_valid;
  wire [63:0]  flt_data;
  wire         flt_last;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  integer unknown = 0;
  integer checked = 0;

  alf_est dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .sto_tvalid (sto_tvalid),
    .sto_tready (sto_tready),
    .sto_tdata  (sto_tdata),
    .sto_tlast  (sto_tlast),
    .sti_tvalid (sti_tvalid),
    .sti_tready (sti_tready),
    .sti_tdata  (sti_tdata),
    .sti_tlast  (sti_tlast),
    .flt_valid  (flt_valid),
    .flt_ready  (flt_ready),
    .flt_data   (flt_data),
    .flt_last   (flt_last),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks at 909 ps and 5 ns
  always #0.4545 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // Report a control output that is not 0 or 1
  task check_output(input [8*12-1:0] name, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown < 20) begin
          $display("FAIL: %0s is %b at %0t", name, value, $realtime);
        end
        unknown = unknown + 1;
      end
    end
  endtask

  // Hold both resets from power-up, then idle with a register read
  initial begin
    $display("xcheck: both resets low from power-up");
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    $display("xcheck: resets released at %0t", $realtime);
    repeat (20) @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_addr = 8'h00;
    @(posedge reg_ack);
    @(negedge cfg_clk);
    reg_req = 1'b0;
  end

  // Check every control output once both resets have acted
  initial begin
    repeat (300) @(posedge clk);
    $display("xcheck: checking control outputs from %0t", $realtime);
    repeat (600) begin
      @(negedge clk);
      check_output("smp_ready", smp_ready);
      check_output("sto_tvalid", sto_tvalid);
      check_output("sto_tlast", sto_tlast);
      check_output("sti_tready", sti_tready);
      check_output("flt_valid", flt_valid);
      check_output("flt_last", flt_last);
      check_output("reg_ack", reg_ack);
      checked = checked + 1;
    end
    if (unknown == 0) begin
      $display("xcheck: PASS, %0d cycles of 7 control outputs with no X or Z", checked);
    end else begin
      $display("xcheck: FAIL, %0d unknown control output values", unknown);
    end
    $finish;
  end

endmodule
