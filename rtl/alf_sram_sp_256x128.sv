// Region record SRAM wrapper

module alf_sram_sp_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [125:0] wdata,
  output logic [125:0] rdata
);

  logic [127:0] macro_rdata;

  // Keep the word in bits 127:2 and leave bits 1:0 unused. The router finds
  // no access point on rd_out[0] of a turned macro (DRT-0073).
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({wdata, 2'b00}),
    .rd_out  (macro_rdata)
  );

  // Register the macro output, whose clock-to-output is 218 ps
  always_ff @(posedge clk) begin
    rdata <= macro_rdata[127:2];
  end

endmodule
