// Pivot reciprocal, radix-4 restoring division

module alf_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [47:0] divisor,
  output logic        done,
  output logic [47:0] recip,
  output logic [5:0]  length
);

  localparam logic [1:0] COARSE = 2'd0;
  localparam logic [1:0] FINE = 2'd1;
  localparam logic [1:0] TRIPLE = 2'd2;
  localparam logic [1:0] DIVIDE = 2'd3;

  logic        busy;
  logic [1:0]  step;
  logic [4:0]  count;
  logic [46:0] divisor_reg;
  logic [48:0] triple;
  logic [46:0] remainder;
  logic [46:0] shifted [7];
  logic [5:0]  zeros;
  logic [48:0] remainder4;
  logic [49:0] minus1;
  logic [49:0] minus2;
  logic [49:0] minus3;
  logic [1:0]  digit;
  logic [46:0] remainder_next;

  // Count leading zeros and shift the divisor up to bit 46, in two steps
  always_comb begin
    shifted[0] = divisor_reg;
    zeros[5] = shifted[0][46:15] == '0;
    shifted[1] = zeros[5] ? shifted[0] << 32 : shifted[0];
    zeros[4] = shifted[1][46:31] == '0;
    shifted[2] = zeros[4] ? shifted[1] << 16 : shifted[1];
    zeros[3] = shifted[2][46:39] == '0;
    shifted[3] = zeros[3] ? shifted[2] << 8 : shifted[2];
    zeros[2] = shifted[0][46:43] == '0;
    shifted[4] = zeros[2] ? shifted[0] << 4 : shifted[0];
    zeros[1] = shifted[4][46:45] == '0;
    shifted[5] = zeros[1] ? shifted[4] << 2 : shifted[4];
    zeros[0] = !shifted[5][46];
    shifted[6] = zeros[0] ? shifted[5] << 1 : shifted[5];
  end

  // Choose two quotient bits against one, two and three divisors
  always_comb begin
    remainder4 = {remainder, 2'b00};
    minus1 = {1'b0, remainder4} - {3'b000, divisor_reg};
    minus2 = {1'b0, remainder4} - {2'b00, divisor_reg, 1'b0};
    minus3 = {1'b0, remainder4} - {1'b0, triple};
    if (!minus3[49]) begin
      digit = 2'd3;
      remainder_next = minus3[46:0];
    end else if (!minus2[49]) begin
      digit = 2'd2;
      remainder_next = minus2[46:0];
    end else if (!minus1[49]) begin
      digit = 2'd1;
      remainder_next = minus1[46:0];
    end else begin
      digit = 2'd0;
      remainder_next = remainder4[46:0];
    end
  end

  // Run the two normalize steps, the triple and 24 division steps
  // The remainder starts at 2^44, so 24 steps give floor(2^92 / divisor),
  // which for a divisor normalized to [2^46, 2^47) is the wanted reciprocal.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= COARSE;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= COARSE;
        divisor_reg <= divisor[46:0];
      end else if (busy) begin
        case (step)
          COARSE: begin
            divisor_reg <= shifted[3];
            length <= 6'd47 - {zeros[5:3], 3'd0};
            step <= FINE;
          end
          FINE: begin
            divisor_reg <= shifted[6];
            length <= length - {3'd0, zeros[2:0]};
            step <= TRIPLE;
          end
          TRIPLE: begin
            triple <= {2'b00, divisor_reg} + {1'b0, divisor_reg, 1'b0};
            remainder <= 47'd1 << 44;
            recip <= '0;
            count <= '0;
            step <= DIVIDE;
          end
          DIVIDE: begin
            remainder <= remainder_next;
            recip <= {recip[45:0], digit};
            count <= count + 5'd1;
            if (count == 5'd23) begin
              busy <= 1'b0;
              done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

endmodule
