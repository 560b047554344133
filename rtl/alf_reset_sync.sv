// Reset synchronizer

module alf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= rst_n;
    second_stage <= first_stage;
  end

  // Let the reset pin act directly in test mode, so that scan controls it
  assign rst = test_mode ? ~rst_n : ~second_stage;

endmodule
