// ALF estimator testbench

module alf_est_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MaxBeats    = 1 << 20;
  localparam int MaxSto      = 1 << 18;
  localparam int MaxFlt      = 1 << 16;
  localparam int MaxFrames   = 256;
  localparam int MaxCtus     = 2176;
  localparam int MaxFltBeats = 64;
  localparam int Slots       = 4;

  localparam logic [7:0] AddrId      = 8'h00;
  localparam logic [7:0] AddrCtrl    = 8'h04;
  localparam logic [7:0] AddrPicture = 8'h08;
  localparam logic [7:0] AddrLambda  = 8'h0C;
  localparam logic [7:0] AddrCommit  = 8'h10;
  localparam logic [7:0] AddrStatus  = 8'h14;
  localparam logic [7:0] AddrSolves  = 8'h18;

  localparam logic [31:0] ResetCtrl    = 32'h0000_0007;
  localparam logic [31:0] ResetPicture = 32'h0000_223C;
  localparam logic [31:0] ResetLambda  = 32'h0000_0100;

  localparam int ContentBlur  = 0;
  localparam int ContentZero  = 1;
  localparam int ContentFlat  = 2;
  localparam int ContentNoise = 3;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [47:0]  smp_data = '0;
  logic         sto_tvalid;
  logic         sto_tready = 1'b1;
  logic [127:0] sto_tdata;
  logic         sto_tlast;
  logic         sti_tvalid = 1'b0;
  logic         sti_tready;
  logic [127:0] sti_tdata = '0;
  logic         sti_tlast = 1'b0;
  logic         flt_valid;
  logic         flt_ready = 1'b1;
  logic [63:0]  flt_data;
  logic         flt_last;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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

  // Run options
  string test_name = "workload";
  string case_name = "";
  int    seed = 1;
  real   period_ns = 0.909;
  real   cfg_phase_ns;
  longint watchdog_cycles = 4_000_000;

  // Cycle counts and errors
  longint cycle = 0;
  longint cfg_cycle = 0;
  int     errors = 0;
  bit     finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at clk cycle %0d (%0t): %s", cycle, $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("test %s: %0d errors, %0d clk cycles", test_name, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks; each falling edge's time is noted before the edge so that a
  // task can tell whether it already stands on one
  realtime clk_fall_time = -1.0;
  realtime cfg_fall_time = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    forever begin
      #(period_ns / 2.0);
      if (clk) begin
        clk_fall_time = $realtime;
      end
      clk = ~clk;
    end
  end

  // Offset cfg_clk by a seed-dependent phase so runs cross the domains differently
  initial begin
    int phase_seed;
    #0;
    phase_seed = seed;
    cfg_phase_ns = real'((phase_seed * 7919 + 131) % 4999) / 1000.0;
    #(cfg_phase_ns);
    forever begin
      #2.5;
      if (cfg_clk) begin
        cfg_fall_time = $realtime;
      end
      cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
      finish_bench();
    end
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // Every task and function carries no_inline_task, because Verilator would
  // otherwise inline all tests into one coroutine that takes about 20 minutes
  // to compile
  `include "alf_est_tb_ports.svh"
  `include "alf_est_tb_streams.svh"
  `include "alf_est_tb_tests.svh"

  // Test selection. Each test has its own initial block, because Verilator
  // inlines every task into its caller and one block that holds all tests
  // takes about 20 minutes to compile.
  bit started = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($urandom(seed));
    #1;
    $display("test %s, case '%s', seed %0d, clk %0.3f ns, cfg_clk phase %0.3f ns",
             test_name, case_name, seed, period_ns, cfg_phase_ns);
    case (test_name)
      "workload", "solve", "stall", "config", "content", "registers", "commit_race", "reset_core", "reset_cfg", "reset_commit", "reset_status", "reset_edge", "back_to_back", "chroma_exact", "frame_latency": started = 1'b1;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_bench();
      end
    endcase
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "solve") begin
      test_solve();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stall") begin
      test_stall();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      test_config();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "content") begin
      test_content();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "commit_race") begin
      test_commit_race();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      reset_edge_sweeps();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_cfg") begin
      test_reset_cfg();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_commit") begin
      test_reset_commit();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_status") begin
      test_reset_status();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_edge") begin
      test_reset_edge();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "back_to_back") begin
      test_back_to_back();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "chroma_exact") begin
      test_chroma_exact();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "frame_latency") begin
      test_frame_latency();
      finish_bench();
    end
  end

endmodule
