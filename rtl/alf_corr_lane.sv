// Correlation lane

module alf_corr_lane #(
  parameter  int LANES      = 27,
  parameter  int LANE       = 0,
  localparam int PHASES     = 54 / LANES,
  localparam int PHASE_BITS = (PHASES > 4) ? 4 : ((PHASES > 2) ? 2 : 1)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [98:0]            taps,
  input  logic [9:0]             original,
  input  logic [PHASE_BITS-1:0]  phase,
  input  logic                   valid,
  input  logic                   last,
  output logic                   capture,
  output logic [PHASES*42-1:0]   sums
);

  // Find the row of term t in the upper triangle, or the tap of a cross term
  function automatic int first_tap(input int term);
    int row;
    int base;
    row  = 0;
    base = 0;
    if (term >= 45) begin
      return term - 45;
    end
    while (term >= base + 9 - row) begin
      base = base + 9 - row;
      row  = row + 1;
    end
    return row;
  endfunction

  // Find the column of term t, or 9 for the original sample
  function automatic int second_tap(input int term);
    int row;
    int base;
    row  = 0;
    base = 0;
    if (term >= 45) begin
      return 9;
    end
    while (term >= base + 9 - row) begin
      base = base + 9 - row;
      row  = row + 1;
    end
    return row + term - base;
  endfunction

  logic [10:0] source [10];
  logic [10:0] operand_a_next;
  logic [10:0] operand_b_next;
  logic [10:0] operand_a;
  logic [10:0] operand_b;
  logic [16:0] partial_low;
  logic [15:0] partial_high;
  logic [21:0] product;
  logic        valid_operand;
  logic        final_operand;
  logic        valid_partial;
  logic        final_partial;
  logic        valid_product;
  logic        final_product;
  logic        gate_enable;
  logic        clear;
  logic        accumulate_clk;
  logic [41:0] total;
  logic [41:0] ring [PHASES];

  // Split the tap sums
  for (genvar k = 0; k < 9; k++) begin : g_source
    assign source[k] = taps[11*k +: 11];
  end
  assign source[9] = {1'b0, original};

  // Select the operands of this phase's term
  always_comb begin
    operand_a_next = '0;
    operand_b_next = '0;
    for (int p = 0; p < PHASES; p++) begin
      if (phase == PHASE_BITS'(p)) begin
        operand_a_next = source[first_tap(p * LANES + LANE)];
        operand_b_next = source[second_tap(p * LANES + LANE)];
      end
    end
  end

  // Multiply in two cycles, by the low six and the high five bits of the second operand
  (* keep *)
  always_ff @(posedge clk) begin
    operand_a    <= operand_a_next;
    operand_b    <= operand_b_next;
    partial_low  <= operand_a * operand_b[5:0];
    partial_high <= operand_a * operand_b[10:6];
    product      <= 22'(partial_low) + {partial_high, 6'd0};
  end

  // Carry valid and end of block with the data, one copy per lane
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_operand <= 1'b0;
      final_operand <= 1'b0;
      valid_partial <= 1'b0;
      final_partial <= 1'b0;
      valid_product <= 1'b0;
      final_product <= 1'b0;
    end else begin
      valid_operand <= valid;
      final_operand <= valid & last & (phase == PHASE_BITS'(PHASES - 1));
      valid_partial <= valid_operand;
      final_partial <= final_operand;
      valid_product <= valid_partial;
      final_product <= final_partial;
    end
  end

  // Open the gate and force the clear in reset, so that reset reaches the sums
  assign gate_enable = valid_product | rst;
  assign clear       = final_product | rst;

  alf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // Add into the sum at the head of the ring
  assign total = ring[0] + 42'(product);

  // Rotate the owned sums, one phase a product
  always_ff @(posedge accumulate_clk) begin
    for (int k = 0; k < PHASES - 1; k++) begin
      ring[k] <= clear ? '0 : ring[k+1];
    end
    ring[PHASES-1] <= clear ? '0 : total;
  end

  // Present the finished sums in phase order on the last product
  for (genvar p = 0; p < PHASES - 1; p++) begin : g_sum
    assign sums[42*p +: 42] = ring[p+1];
  end
  assign sums[42*(PHASES-1) +: 42] = total;

  assign capture = final_product;

endmodule
