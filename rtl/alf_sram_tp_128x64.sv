// Line buffer SRAM wrapper

module alf_sram_tp_128x64 (
  input  logic        clk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic [63:0] macro_rdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  // Register the macro output before any logic
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
