// Region record SRAM wrapper

module alf_sram_sp_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Register the macro output, whose clock-to-output is 218 ps
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
