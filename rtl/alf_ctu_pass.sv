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

  localparam int SUM_BITS     = 34;
  localparam int Q_BITS       = 57;

  // Row i and column j of term t, four bits a term from term 0 in the low
  // bits. The cross terms y(i) carry their tap as the row.
  localparam logic [215:0] TERM_ROW    = 216'h876543210877666555544444333333222222211111111000000000;
  localparam logic [215:0] TERM_COLUMN = 216'h000000000887876876587654876543876543287654321876543210;

  // Add three words into a sum and a carry word. Every Q fits Q_BITS, so
  // working modulo 2 ^ Q_BITS is exact.
  function automatic logic [2 * Q_BITS - 1:0] compress(input logic [Q_BITS-1:0] first, input logic [Q_BITS-1:0] second, input logic [Q_BITS-1:0] third);
    logic [Q_BITS-1:0] carry;
    carry    = (first & second) | (first & third) | (second & third);
    compress = {carry[Q_BITS-2:0], 1'b0, first ^ second ^ third};
  endfunction

  // Walk state
  logic [3:0]  region;
  logic        ctu_last;
  logic [11:0] ctu_index;

  logic        active;
  logic        group_hold;
  logic [1:0]  lane;
  logic [5:0]  term;
  logic        issue;
  logic        accept;
  logic        beat_end;
  logic        active_next;
  logic        group_hold_next;
  logic [1:0]  lane_next;
  logic        ready_next;
  logic        ready_held;
  logic        active_choice     [2];
  logic        group_hold_choice [2];
  logic [1:0]  lane_choice       [2];
  logic        ready_choice      [2];
  logic [5:0]  term_step;
  logic [3:0]  step_row;
  logic [3:0]  step_column;
  logic        flag_taken;

  // Taps of the current CTU
  logic signed [7:0] coef_value [9];
  logic signed [7:0] center_minus;
  logic signed [8:0] center_plus;
  logic [3:0]        term_row;
  logic [3:0]        term_column;

  // Issue stage
  logic                pick_valid;
  logic                pick_first;
  logic                pick_end;
  logic                pick_frame_end;
  logic [1:0]          pick_lane;
  logic [127:0]        pick_data;
  logic [63:0]         pick_coef;
  logic [5:0]          pick_term;
  logic [3:0]          pick_row;
  logic [3:0]          pick_column;
  logic                issue_valid;
  logic                issue_first;
  logic                issue_end;
  logic                issue_frame_end;
  logic [SUM_BITS-1:0] issue_sum;
  logic signed [7:0]   issue_factor_a;
  logic signed [8:0]   issue_factor_b;

  // Weight stage
  logic                weight_valid;
  logic                weight_first;
  logic                weight_end;
  logic                weight_frame_end;
  logic [SUM_BITS-1:0] weight_sum;
  logic signed [15:0]  weight;

  // Booth digits of the weight and the partial products
  logic [16:0]       weight_extended;
  logic [7:0]        digit_one;
  logic [7:0]        digit_two;
  logic [7:0]        digit_negative;
  logic [SUM_BITS:0] magnitude [8];
  logic [Q_BITS-1:0] partial [9];
  logic [Q_BITS-1:0] sum_one [3];
  logic [Q_BITS-1:0] carry_one [3];
  logic [Q_BITS-1:0] sum_two [2];
  logic [Q_BITS-1:0] carry_two [2];
  logic [Q_BITS-1:0] sum_three;
  logic [Q_BITS-1:0] carry_three;

  // Product stage
  logic              product_valid;
  logic              product_first;
  logic              product_end;
  logic              product_frame_end;
  logic [Q_BITS-1:0] product_sum;
  logic [Q_BITS-1:0] product_carry;

  // Accumulate stage
  logic signed [Q_BITS-1:0] q_sum;
  logic [Q_BITS-1:0]        q_base;
  logic [Q_BITS-1:0]        q_partial_sum;
  logic [Q_BITS-1:0]        q_partial_carry;
  logic                     q_done;
  logic                     q_frame_end;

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

  // Look up the group of the CTU. The walk advances with the transfer of
  // beat 17, in the cycle that issues term 53, so the taps on group_coef
  // already belong to the next CTU when its term 0 is issued.
  // Select by shifts and muxes with constant bases, since Yosys's read_slang
  // turns a part select at 4 * region into a signed shift that goes the
  // wrong way for regions 8 to 15
  assign coef_group = 4'(pass_map >> {region, 2'b00});

  // Read the three terms of a beat in place and take the beat with the
  // last one, so that no beat buffer is needed. The source holds its data
  // until the transfer, as the stream rules require.
  assign issue    = sti_tvalid && active && !group_hold;
  assign accept   = sti_tvalid && ready_held;
  assign beat_end = (term == 6'd53);

  // Take no beat on the edge at which the core is reset
  assign sti_tready = ready_held && !rst;

  // Form the next walk state both without and with a beat offered, so that
  // the late sti_tvalid only selects between the two
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      active_choice[v]     = active;
      group_hold_choice[v] = group_hold;
      lane_choice[v]       = lane;
      if (pass_start) begin
        active_choice[v]     = 1'b1;
        group_hold_choice[v] = 1'b0;
        lane_choice[v]       = 2'd0;
      end else begin
        if ((v == 1) && active && !group_hold) begin
          lane_choice[v] = (lane == 2'd2) ? 2'd0 : lane + 2'd1;
        end
        if ((v == 1) && ready_held && beat_end && ctu_last) begin
          active_choice[v] = 1'b0;
        end
        if ((v == 1) && ready_held && beat_end && (ctu_index[5:0] == 6'd63)) begin
          group_hold_choice[v] = 1'b1;
        end
        if (flag_taken) begin
          group_hold_choice[v] = 1'b0;
        end
      end
      ready_choice[v] = active_choice[v] && !group_hold_choice[v] && (lane_choice[v] == 2'd2);
    end
  end

  assign active_next     = sti_tvalid ? active_choice[1] : active_choice[0];
  assign group_hold_next = sti_tvalid ? group_hold_choice[1] : group_hold_choice[0];
  assign lane_next       = sti_tvalid ? lane_choice[1] : lane_choice[0];
  assign ready_next      = sti_tvalid ? ready_choice[1] : ready_choice[0];

  // Step the term and look up the tap pair of the next one ahead of the issue
  assign term_step   = beat_end ? 6'd0 : term + 6'd1;
  assign step_row    = 4'(TERM_ROW >> {term_step, 2'b00});
  assign step_column = 4'(TERM_COLUMN >> {term_step, 2'b00});

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      group_hold  <= 1'b0;
      ready_held  <= 1'b0;
      lane        <= 2'd0;
      term        <= 6'd0;
      term_row    <= TERM_ROW[3:0];
      term_column <= TERM_COLUMN[3:0];
    end else begin
      active     <= active_next;
      group_hold <= group_hold_next;
      ready_held <= ready_next;
      lane       <= lane_next;
      if (pass_start) begin
        term        <= 6'd0;
        term_row    <= TERM_ROW[3:0];
        term_column <= TERM_COLUMN[3:0];
      end else if (issue) begin
        term        <= term_step;
        term_row    <= step_row;
        term_column <= step_column;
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

  // Decode the taps
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      coef_value[k] = 8'(signed'(pick_coef[7 * k +: 7]));
    end
    coef_value[8] = signed'(pick_coef[63:56]);
  end

  // Offset the centre tap by 64 without an adder
  assign center_minus = {~pick_coef[62], ~pick_coef[62], pick_coef[61:56]};
  assign center_plus  = {1'b0, pick_coef[62], ~pick_coef[62], pick_coef[61:56]};

  // Register the issued term with its group's taps, since the group lookup
  // runs through the region map and the output unit's coefficient store
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    pick_first     <= (term == 6'd0);
    pick_end       <= beat_end;
    pick_frame_end <= beat_end && ctu_last;
    pick_lane      <= lane;
    pick_data      <= sti_tdata;
    pick_coef      <= group_coef;
    pick_term      <= term;
    pick_row       <= term_row;
    pick_column    <= term_column;
  end

  // Register the term and the factors of its weight
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pick_valid;
    end
  end

  // Leave the data stages free-running, since only the valid bits hold state
  always_ff @(posedge clk) begin
    issue_first     <= pick_first;
    issue_end       <= pick_end;
    issue_frame_end <= pick_frame_end;
    case (pick_lane)
      2'd0:    issue_sum <= pick_data[SUM_BITS-1:0];
      2'd1:    issue_sum <= pick_data[42+SUM_BITS-1:42];
      default: issue_sum <= pick_data[84+SUM_BITS-1:84];
    endcase
    issue_factor_a  <= coef_value[pick_row];
    if (pick_term >= 6'd45) begin
      issue_factor_b <= -9'sd128;
    end else if (pick_row == pick_column) begin
      issue_factor_b <= 9'(coef_value[pick_column]);
    end else begin
      issue_factor_b <= 9'(coef_value[pick_column]) <<< 1;
    end

    // Fold the unfiltered distortion into the weights of E(8, 8) and y(8),
    // as c8 * c8 - 4096 = (c8 - 64) * (c8 + 64) and 8192 - 128 * c8 =
    // (c8 - 64) * -128, so that no offset is added after the multiply
    if (pick_term == 6'd44) begin
      issue_factor_a <= center_minus;
      issue_factor_b <= center_plus;
    end
    if (pick_term == 6'd53) begin
      issue_factor_a <= center_minus;
    end
  end

  // Form the weight of the term, which lies within -16,256 to 16,002
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    weight_first     <= issue_first;
    weight_end       <= issue_end;
    weight_frame_end <= issue_frame_end;
    weight_sum       <= issue_sum;
    weight           <= 16'(issue_factor_a) * 16'(issue_factor_b);
  end

  // Recode the weight into radix-4 Booth digits
  assign weight_extended = {weight, 1'b0};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      digit_one[k]      = weight_extended[2 * k + 1] ^ weight_extended[2 * k];
      digit_two[k]      = (weight_extended[2 * k + 2] && !weight_extended[2 * k + 1] && !weight_extended[2 * k]) || (!weight_extended[2 * k + 2] && weight_extended[2 * k + 1] && weight_extended[2 * k]);
      digit_negative[k] = weight_extended[2 * k + 2];
    end
  end

  // Form each partial product as the inverted magnitude when negative,
  // and add the missing ones of the negations as a ninth operand
  always_comb begin
    partial[8] = '0;
    for (int k = 0; k < 8; k++) begin
      magnitude[k]      = ({1'b0, weight_sum} & {(SUM_BITS + 1){digit_one[k]}}) | ({weight_sum, 1'b0} & {(SUM_BITS + 1){digit_two[k]}});
      partial[k]        = (Q_BITS'(magnitude[k]) ^ {Q_BITS{digit_negative[k]}}) << (2 * k);
      partial[8][2 * k] = digit_negative[k];
    end
  end

  // Reduce the nine operands to two
  for (genvar i = 0; i < 3; i++) begin : g_level_one
    assign {carry_one[i], sum_one[i]} = compress(partial[3 * i], partial[3 * i + 1], partial[3 * i + 2]);
  end

  assign {carry_two[0], sum_two[0]} = compress(sum_one[0], carry_one[0], sum_one[1]);
  assign {carry_two[1], sum_two[1]} = compress(carry_one[1], sum_one[2], carry_one[2]);
  assign {carry_three, sum_three}   = compress(sum_two[0], carry_two[0], sum_two[1]);

  // Register the product as a sum and a carry word
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= weight_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first     <= weight_first;
    product_end       <= weight_end;
    product_frame_end <= weight_frame_end;
    {product_carry, product_sum} <= compress(sum_three, carry_three, carry_two[1]);
  end

  // Accumulate Q over the CTU
  assign q_base = product_first ? '0 : q_sum;
  assign {q_partial_carry, q_partial_sum} = compress(q_base, product_sum, product_carry);

  always_ff @(posedge clk) begin
    if (rst) begin
      q_done      <= 1'b0;
      q_frame_end <= 1'b0;
    end else begin
      q_done      <= product_valid && product_end;
      q_frame_end <= product_valid && product_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      q_sum <= q_partial_sum + q_partial_carry;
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
