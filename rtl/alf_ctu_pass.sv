// CTU on/off decision pass

module alf_ctu_pass (
  input  logic         clk,
  input  logic         rst,

  input  logic         pass_start,
  input  logic [7:0]   pass_width,
  input  logic [7:0]   pass_height,
  input  logic         pass_luma_on,
  input  logic [63:0]  pass_map,
  output logic [3:0]   coef_group,
  input  logic [63:0]  group_coef,

  input  logic         sti_tvalid,
  output logic         sti_tready,
  input  logic [127:0] sti_tdata,
  input  logic         sti_tlast,

  output logic         flag_valid,
  input  logic         flag_ready,
  output logic [63:0]  flag_beat,
  output logic         flag_last,
  output logic         pass_sti_error
);

  localparam int LANE_COUNT = 3;
  localparam int SUM_BITS   = 34;
  localparam int PRODUCT_BITS = 51;
  localparam int Q_BITS     = 57;

  // Row and column of the term of each lane and beat, four bits a beat
  // and 72 bits a lane from lane 0 in the low bits, and the diagonal terms
  // of E one bit a beat and 18 bits a lane
  localparam logic [215:0] LANE_ROW      = 216'h852865543322211000_741765443322111000_630765443322111000;
  localparam logic [215:0] LANE_COLUMN   = 216'h000888568585263852_000877857474852741_000766746363741630;
  localparam logic [53:0]  LANE_DIAGONAL = {18'h04820, 18'h00000, 18'h06509};

  // Walk state
  logic [3:0]  region;
  logic        ctu_last;
  logic [11:0] ctu_index;

  logic        active;
  logic        group_hold;
  logic [4:0]  beat;
  logic        accept;
  logic        beat_end;
  logic        active_next;
  logic        group_hold_next;
  logic        flag_taken;

  // Coefficients of the current CTU
  logic signed [7:0] coef_value [9];
  logic signed [7:0] center_minus;
  logic signed [8:0] center_plus;

  // Accept stage
  logic                       s0_valid;
  logic                       s0_first;
  logic                       s0_end;
  logic                       s0_frame_end;
  logic [SUM_BITS-1:0]        s0_sum [LANE_COUNT];
  logic signed [7:0]          s0_factor_a [LANE_COUNT];
  logic signed [8:0]          s0_factor_b [LANE_COUNT];

  // Weight stage
  logic                       s1_valid;
  logic                       s1_first;
  logic                       s1_end;
  logic                       s1_frame_end;
  logic [SUM_BITS-1:0]        s1_sum [LANE_COUNT];
  logic signed [15:0]         s1_weight [LANE_COUNT];

  // Partial product stage
  logic                       s2_valid;
  logic                       s2_first;
  logic                       s2_end;
  logic                       s2_frame_end;
  logic [24:0]                s2_low_low [LANE_COUNT];
  logic [24:0]                s2_high_low [LANE_COUNT];
  logic signed [25:0]         s2_low_high [LANE_COUNT];
  logic signed [25:0]         s2_high_high [LANE_COUNT];

  // Product stage
  logic                       s3_valid;
  logic                       s3_first;
  logic                       s3_end;
  logic                       s3_frame_end;
  logic signed [PRODUCT_BITS-1:0] s3_product [LANE_COUNT];

  // Lane sum stage
  logic                       s4_valid;
  logic                       s4_first;
  logic                       s4_end;
  logic                       s4_frame_end;
  logic signed [PRODUCT_BITS+1:0] s4_sum;

  // Accumulate stage
  logic signed [Q_BITS-1:0]   q_sum;
  logic signed [Q_BITS-1:0]   q_base;
  logic                       q_done;
  logic                       q_frame_end;

  // Flag beat
  logic [5:0]  flag_bit;

  alf_ctu_region u_region (
    .clk       (clk),
    .rst       (rst),
    .start     (pass_start),
    .advance   (accept && beat_end),
    .width     (pass_width),
    .height    (pass_height),
    .region    (region),
    .ctu_last  (ctu_last),
    .ctu_index (ctu_index)
  );

  // Look up the group of the CTU and its coefficients
  assign coef_group = pass_map[4 * region +: 4];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      coef_value[k] = 8'(signed'(group_coef[7 * k +: 7]));
    end
    coef_value[8] = signed'(group_coef[63:56]);
  end

  // Offset the centre tap by 64 without an adder
  assign center_minus = {~group_coef[62], ~group_coef[62], group_coef[61:56]};
  assign center_plus  = {1'b0, group_coef[62], ~group_coef[62], group_coef[61:56]};

  // Take one beat a cycle while the flag beat has room
  assign accept   = sti_tvalid && sti_tready;
  assign beat_end = (beat == 5'd17);

  always_comb begin
    active_next     = active;
    group_hold_next = group_hold;
    if (pass_start) begin
      active_next     = 1'b1;
      group_hold_next = 1'b0;
    end else begin
      if (accept && beat_end && ctu_last) begin
        active_next = 1'b0;
      end
      if (accept && beat_end && (ctu_index[5:0] == 6'd63)) begin
        group_hold_next = 1'b1;
      end
      if (flag_taken) begin
        group_hold_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      group_hold <= 1'b0;
      sti_tready <= 1'b0;
      beat       <= 5'd0;
    end else begin
      active     <= active_next;
      group_hold <= group_hold_next;
      sti_tready <= active_next && !group_hold_next;
      if (pass_start) begin
        beat <= 5'd0;
      end else if (accept) begin
        beat <= beat_end ? 5'd0 : beat + 5'd1;
      end
    end
  end

  // Check the framing of every beat without following it
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_sti_error <= 1'b0;
    end else if (pass_start) begin
      pass_sti_error <= 1'b0;
    end else if (accept && (sti_tlast != beat_end)) begin
      pass_sti_error <= 1'b1;
    end
  end

  // Register the sums and pick the factors of their weights
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= accept;
    end
  end

  // Leave the data stages free-running, since only the valid bits hold state
  always_ff @(posedge clk) begin
    s0_first     <= (beat == 5'd0);
    s0_end       <= beat_end;
    s0_frame_end <= beat_end && ctu_last;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      s0_sum[lane]      <= sti_tdata[42 * lane +: SUM_BITS];
      s0_factor_a[lane] <= coef_value[LANE_ROW[72 * lane + 4 * beat +: 4]];
      if (beat >= 5'd15) begin
        s0_factor_b[lane] <= -9'sd128;
      end else if (LANE_DIAGONAL[18 * lane + int'(beat)]) begin
        s0_factor_b[lane] <= 9'(coef_value[LANE_COLUMN[72 * lane + 4 * beat +: 4]]);
      end else begin
        s0_factor_b[lane] <= 9'(coef_value[LANE_COLUMN[72 * lane + 4 * beat +: 4]]) <<< 1;
      end
    end

    // Fold the unfiltered distortion into the weights of E(8, 8) and y(8),
    // as c8 * c8 - 4096 = (c8 - 64) * (c8 + 64) and 8192 - 128 * c8 =
    // (c8 - 64) * -128, so that no offset is added after the multiply
    if (beat == 5'd14) begin
      s0_factor_a[2] <= center_minus;
      s0_factor_b[2] <= center_plus;
    end
    if (beat == 5'd17) begin
      s0_factor_a[2] <= center_minus;
    end
  end

  // Form the weight of each term
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_first     <= s0_first;
    s1_end       <= s0_end;
    s1_frame_end <= s0_frame_end;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      s1_sum[lane]    <= s0_sum[lane];
      s1_weight[lane] <= 16'(s0_factor_a[lane]) * 16'(s0_factor_b[lane]);
    end
  end

  // Multiply each half of a sum by each byte of its weight, so that no
  // carry runs across more than 26 bits in this stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_first     <= s1_first;
    s2_end       <= s1_end;
    s2_frame_end <= s1_frame_end;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      s2_low_low[lane]   <= s1_sum[lane][16:0] * s1_weight[lane][7:0];
      s2_high_low[lane]  <= s1_sum[lane][33:17] * s1_weight[lane][7:0];
      s2_low_high[lane]  <= signed'({1'b0, s1_sum[lane][16:0]}) * signed'(s1_weight[lane][15:8]);
      s2_high_high[lane] <= signed'({1'b0, s1_sum[lane][33:17]}) * signed'(s1_weight[lane][15:8]);
    end
  end

  // Join the four parts of each product
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_first     <= s2_first;
    s3_end       <= s2_end;
    s3_frame_end <= s2_frame_end;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      s3_product[lane] <= (PRODUCT_BITS'(s2_high_high[lane]) <<< 25) + (PRODUCT_BITS'(s2_low_high[lane]) <<< 8) + (PRODUCT_BITS'(s2_high_low[lane]) << 17) + PRODUCT_BITS'(s2_low_low[lane]);
    end
  end

  // Add the three lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_first     <= s3_first;
    s4_end       <= s3_end;
    s4_frame_end <= s3_frame_end;
    s4_sum       <= (PRODUCT_BITS+2)'(s3_product[0]) + (PRODUCT_BITS+2)'(s3_product[1]) + (PRODUCT_BITS+2)'(s3_product[2]);
  end

  // Accumulate Q over the CTU
  assign q_base = s4_first ? '0 : q_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_done      <= 1'b0;
      q_frame_end <= 1'b0;
    end else begin
      q_done      <= s4_valid && s4_end;
      q_frame_end <= s4_valid && s4_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      q_sum <= q_base + Q_BITS'(s4_sum);
    end
  end

  // Pack the flags 64 CTUs a beat
  assign flag_taken = flag_valid && flag_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid <= 1'b0;
      flag_last  <= 1'b0;
      flag_bit   <= 6'd0;
      flag_beat  <= 64'd0;
    end else if (pass_start || flag_taken) begin
      flag_valid <= 1'b0;
      flag_last  <= 1'b0;
      flag_bit   <= 6'd0;
      flag_beat  <= 64'd0;
    end else if (q_done) begin
      flag_beat[flag_bit] <= pass_luma_on && q_sum[Q_BITS-1];
      flag_bit            <= flag_bit + 6'd1;
      flag_valid          <= (flag_bit == 6'd63) || q_frame_end;
      flag_last           <= q_frame_end;
    end
  end

endmodule
