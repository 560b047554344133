// Solver multiplier, 48 x 48 signed

module alf_solver_mult (
  input  logic        clk,
  input  logic [47:0] x,
  input  logic [47:0] y,
  output logic [95:0] product
);

  logic [48:0] y_code;
  logic [95:0] rows [26];
  logic [95:0] level1 [18];
  logic [95:0] level2 [12];
  logic [95:0] level3 [8];
  logic [95:0] level4 [6];
  logic [95:0] tree_rows [6];
  logic [95:0] level5 [4];
  logic [95:0] level6 [3];
  logic [95:0] level7 [2];
  logic [95:0] tree_sum;
  logic [95:0] tree_carry;
  logic [48:0] low_sum;
  logic [47:0] low_product;
  logic        low_carry;
  logic [47:0] high_sum;
  logic [47:0] high_carry;

  // Carry-save step on three rows
  function automatic logic [191:0] compress(input logic [95:0] a, input logic [95:0] b, input logic [95:0] c);
    logic [95:0] sum;
    logic [95:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  assign y_code = {y, 1'b0};

  // Form the radix-4 Booth rows
  // Each row carries the inverted sign bit in place of its sign extension,
  // and row 25 holds the constant that takes the 24 offsets back out.
  always_comb begin
    rows[24] = '0;
    rows[25] = '0;
    for (int i = 0; i < 24; i++) begin
      logic [2:0] code;
      logic one;
      logic two;
      logic [48:0] magnitude;
      logic [48:0] partial;
      code = y_code[2*i +: 3];
      one = code[0] ^ code[1];
      two = (code == 3'b011) || (code == 3'b100);
      magnitude = one ? {x[47], x} : (two ? {x, 1'b0} : 49'd0);
      partial = code[2] ? ~magnitude : magnitude;
      rows[i] = 96'({~partial[48], partial[47:0]}) << (2 * i);
      rows[24][2*i] = code[2];
      rows[25] = rows[25] - (96'd1 << (48 + 2 * i));
    end
  end

  // Reduce 26 rows to 6
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      {level1[2*t+1], level1[2*t]} = compress(rows[3*t], rows[3*t+1], rows[3*t+2]);
    end
    level1[16] = rows[24];
    level1[17] = rows[25];
    for (int t = 0; t < 6; t++) begin
      {level2[2*t+1], level2[2*t]} = compress(level1[3*t], level1[3*t+1], level1[3*t+2]);
    end
    for (int t = 0; t < 4; t++) begin
      {level3[2*t+1], level3[2*t]} = compress(level2[3*t], level2[3*t+1], level2[3*t+2]);
    end
    for (int t = 0; t < 2; t++) begin
      {level4[2*t+1], level4[2*t]} = compress(level3[3*t], level3[3*t+1], level3[3*t+2]);
    end
    level4[4] = level3[6];
    level4[5] = level3[7];
  end

  always_ff @(posedge clk) begin
    tree_rows <= level4;
  end

  // Reduce 6 rows to 2
  always_comb begin
    {level5[1], level5[0]} = compress(tree_rows[0], tree_rows[1], tree_rows[2]);
    {level5[3], level5[2]} = compress(tree_rows[3], tree_rows[4], tree_rows[5]);
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    {level7[1], level7[0]} = compress(level6[0], level6[1], level6[2]);
  end

  always_ff @(posedge clk) begin
    tree_sum <= level7[0];
    tree_carry <= level7[1];
  end

  // Add the final two rows, low half first
  // A 96-bit adder does not fit one cycle at the slow corner, so the carry
  // out of the low half is registered and taken into the high half.
  assign low_sum = {1'b0, tree_sum[47:0]} + {1'b0, tree_carry[47:0]};

  always_ff @(posedge clk) begin
    low_product <= low_sum[47:0];
    low_carry <= low_sum[48];
    high_sum <= tree_sum[95:48];
    high_carry <= tree_carry[95:48];
  end

  always_ff @(posedge clk) begin
    product <= {high_sum + high_carry + 48'(low_carry), low_product};
  end

endmodule
