// Group solver

module alf_solver
  import alf_solver_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        solve_start,
  input  logic [3:0]  solve_shift,
  input  logic [15:0] solve_lambda,
  input  logic        wm_we,
  input  logic [5:0]  wm_addr,
  input  logic [63:0] wm_wdata,
  output logic        solve_busy,
  output logic        solve_done,
  output logic [63:0] solve_cost,
  output logic [63:0] solve_id_cost,
  output logic [63:0] solve_coef,
  output logic        solve_clip_outer,
  output logic        solve_clip_center,
  output logic        solve_pivot_fail
);

  localparam int ACC_BITS = 68;
  localparam int COST_BITS = 82;

  // Slot control by pipeline age
  logic        valid [1:9];
  logic [2:0]  x_select [1:2];
  logic [3:0]  y_select [1:2];
  logic [3:0]  read_index;
  logic [8:0]  read_select;
  logic [2:0]  shift_select [1:2];
  logic        capture [1:2];
  logic        diagonal [1:2];
  logic [5:0]  shift_amount [3:7];
  logic        subtract [1:7];
  logic        last [1:8];
  logic [7:0]  dest [1:9];
  logic [5:0]  write_addr [1:9];
  logic [3:0]  write_index [1:9];

  logic        issue;
  logic        seq_read_enable;
  logic [5:0]  seq_read_addr;
  logic [2:0]  seq_x_select;
  logic [3:0]  seq_y_select;
  logic [3:0]  seq_read_index;
  logic [2:0]  seq_shift_select;
  logic        seq_subtract;
  logic        seq_last;
  logic [7:0]  seq_dest;
  logic [5:0]  seq_write_addr;
  logic [3:0]  seq_write_index;
  logic        seq_capture;
  logic        seq_diagonal;
  logic        recip_taken;
  logic        finish;
  logic        hold_value;
  logic        hold_memory;

  logic [3:0]  shift;
  logic [15:0] lambda;
  logic        pivot_fail;
  logic        recip_ready;

  logic [63:0] read_data;
  logic        memory_we;
  logic [5:0]  memory_waddr;
  logic [63:0] memory_wdata;

  logic [47:0] row_value [8];
  logic [47:0] value [9];
  logic [6:0]  coef [8];
  logic [7:0]  center;
  logic [6:0]  rate_bits;
  logic [23:0] diagonal_limit;

  logic [47:0] memory_normal;
  logic [47:0] row_read;
  logic [47:0] value_read;
  logic [7:0]  coef_read;
  logic [47:0] x_next;
  logic [47:0] y_next;
  logic [5:0]  shift_next;
  logic [47:0] x_operand;
  logic [47:0] y_operand;
  logic [95:0] product;

  logic [81:0] product_shifted;
  logic [80:0] product_half;
  logic [ACC_BITS-1:0] half_limited;
  logic [ACC_BITS-1:0] round_half;
  logic        round_low;
  logic [ACC_BITS-1:0] accumulator;
  logic [ACC_BITS-1:0] sum;
  logic [ACC_BITS-1:0] result;
  logic [47:0] result48;

  logic        recip_start;
  logic        recip_done;
  logic [47:0] recip;
  logic [5:0]  recip_length;
  logic        pivot_low;

  logic [22:0] rate_term;
  logic        coef_valid;
  logic [47:0] coef_x;
  logic [2:0]  coef_index;
  logic        coef_negative;
  logic [48:0] coef_rounded;
  logic [23:0] coef_magnitude;
  logic [6:0]  coef_clipped;
  logic        coef_clip;

  logic        cost_valid [10:11];
  logic        cost_identity [10:11];
  logic [COST_BITS-1:0] cost_shifted;
  logic [40:0] cost_low_sum;
  logic [39:0] cost_low;
  logic        cost_low_carry;
  logic [COST_BITS-41:0] cost_high;
  logic [COST_BITS-1:0] cost_total;
  logic [63:0] cost_saturated;

  logic signed [9:0]  outer_sum;
  logic signed [11:0] center_raw;
  logic [6:0]  rate_sum;

  // Issue one slot a cycle
  alf_solver_seq u_seq (
    .clk          (clk),
    .rst          (rst),
    .start        (solve_start),
    .hold_value   (hold_value),
    .hold_memory  (hold_memory),
    .coef_busy    (coef_valid),
    .cost_busy    (cost_valid[10] || cost_valid[11]),
    .recip_ready  (recip_ready),
    .pivot_fail   (pivot_fail),
    .issue        (issue),
    .read_enable  (seq_read_enable),
    .read_addr    (seq_read_addr),
    .x_select     (seq_x_select),
    .y_select     (seq_y_select),
    .read_index   (seq_read_index),
    .shift_select (seq_shift_select),
    .subtract     (seq_subtract),
    .last         (seq_last),
    .dest         (seq_dest),
    .write_addr   (seq_write_addr),
    .write_index  (seq_write_index),
    .capture      (seq_capture),
    .diagonal     (seq_diagonal),
    .recip_taken  (recip_taken),
    .finish       (finish)
  );

  // Hold a slot until its producers have written back
  // A register operand is read at age 2 and written at age 9, so a slot can
  // issue once nothing younger than age 8 is in flight. A memory operand is
  // read at age 0 and needs the whole pipeline empty.
  assign hold_value = valid[1] || valid[2] || valid[3] || valid[4] || valid[5] || valid[6] || valid[7];
  assign hold_memory = hold_value || valid[8] || valid[9];

  // Give the write port to the merge unit while the solver is idle
  assign memory_we = solve_busy ? (valid[9] && dest[9][D_MEMORY]) : wm_we;
  assign memory_waddr = solve_busy ? write_addr[9] : wm_addr;
  assign memory_wdata = solve_busy ? {10'd0, recip_length, result48} : wm_wdata;

  alf_sram_tp_64x64 u_work (
    .clk   (clk),
    .re    (issue && seq_read_enable),
    .raddr (seq_read_addr),
    .rdata (read_data),
    .we    (memory_we),
    .waddr (memory_waddr),
    .wdata (memory_wdata)
  );

  // Track the solve
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_busy <= 1'b0;
      solve_done <= 1'b0;
      pivot_fail <= 1'b0;
      recip_ready <= 1'b0;
    end else begin
      solve_done <= finish;
      if (solve_start) begin
        solve_busy <= 1'b1;
        pivot_fail <= 1'b0;
        recip_ready <= 1'b0;
      end else begin
        if (finish) begin
          solve_busy <= 1'b0;
        end
        if (recip_start && pivot_low) begin
          pivot_fail <= 1'b1;
        end
        if (recip_done) begin
          recip_ready <= 1'b1;
        end else if (recip_taken) begin
          recip_ready <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (solve_start) begin
      shift <= solve_shift;
      lambda <= solve_lambda;
    end
  end

  // Wait for the memory read (age 1)
  always_ff @(posedge clk) begin
    if (rst) begin
      valid[1] <= 1'b0;
    end else begin
      valid[1] <= issue;
    end
    x_select[1] <= seq_x_select;
    y_select[1] <= seq_y_select;
    read_index <= seq_read_index;
    shift_select[1] <= seq_shift_select;
    capture[1] <= seq_capture;
    diagonal[1] <= seq_diagonal;
    subtract[1] <= seq_subtract;
    last[1] <= seq_last;
    dest[1] <= seq_dest;
    write_addr[1] <= seq_write_addr;
    write_index[1] <= seq_write_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[2] <= 1'b0;
    end else begin
      valid[2] <= valid[1];
    end
    x_select[2] <= x_select[1];
    y_select[2] <= y_select[1];
    read_select <= 9'd1 << read_index;
    shift_select[2] <= shift_select[1];
    capture[2] <= capture[1];
    diagonal[2] <= diagonal[1];
    subtract[2] <= subtract[1];
    last[2] <= last[1];
    dest[2] <= dest[1];
    write_addr[2] <= write_addr[1];
    write_index[2] <= write_index[1];
  end

  // Normalize G(t) into the a scale (age 2)
  assign memory_normal = {1'b0, 32'(read_data[45:0] >> shift), 15'd0};

  // Read the register files through a select decoded one cycle ahead
  always_comb begin
    row_read = '0;
    value_read = '0;
    coef_read = read_select[8] ? center : '0;
    for (int k = 0; k < 8; k++) begin
      row_read = row_read | (row_value[k] & {48{read_select[k]}});
      value_read = value_read | (value[k] & {48{read_select[k]}});
      coef_read = coef_read | ({coef[k][6], coef[k]} & {8{read_select[k]}});
    end
    value_read = value_read | (value[8] & {48{read_select[8]}});
  end

  // Select the operands
  always_comb begin
    case (x_select[2])
      X_MEMORY: x_next = read_data[47:0];
      X_NORMAL: x_next = memory_normal;
      X_ROW: x_next = row_read;
      X_VALUE: x_next = value_read;
      X_ONE: x_next = 48'd1 << 31;
      default: x_next = {32'd0, lambda};
    endcase
  end

  always_comb begin
    case (y_select[2])
      Y_ID_DIAGONAL: y_next = 48'd1 << 28;
      Y_ID_CROSS: y_next = 48'd1 << 29;
      Y_COEF: y_next = {{32{coef_read[7]}}, coef_read, 8'd0};
      Y_COEF_CROSS: y_next = {{17{coef_read[7]}}, coef_read, 23'd0};
      Y_ROW: y_next = row_read;
      Y_VALUE: y_next = value_read;
      Y_RECIP: y_next = recip;
      Y_RATE: y_next = {10'd0, rate_bits, 31'd0};
      Y_RATE_ID: y_next = 48'd12 << 31;
      default: y_next = 48'd1 << 31;
    endcase
  end

  // Select the rounding shift less 15
  always_comb begin
    case (shift_select[2])
      S_15: shift_next = 6'd0;
      S_32: shift_next = 6'd17;
      S_PIVOT: shift_next = recip_length - 6'd1;
      S_STORED: shift_next = read_data[53:48] - 6'd1;
      default: shift_next = 6'd16;
    endcase
  end

  always_ff @(posedge clk) begin
    x_operand <= x_next;
    y_operand <= y_next;
    if (rst) begin
      valid[3] <= 1'b0;
    end else begin
      valid[3] <= valid[2];
    end
    shift_amount[3] <= shift_next;
    subtract[3] <= subtract[2];
    last[3] <= last[2];
    dest[3] <= dest[2];
    write_addr[3] <= write_addr[2];
    write_index[3] <= write_index[2];
  end

  // Multiply (ages 3 to 6)
  alf_solver_mult u_mult (
    .clk     (clk),
    .x       (x_operand),
    .y       (y_operand),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[4] <= 1'b0;
      valid[5] <= 1'b0;
      valid[6] <= 1'b0;
      valid[7] <= 1'b0;
    end else begin
      valid[4] <= valid[3];
      valid[5] <= valid[4];
      valid[6] <= valid[5];
      valid[7] <= valid[6];
    end
    shift_amount[4] <= shift_amount[3];
    shift_amount[5] <= shift_amount[4];
    shift_amount[6] <= shift_amount[5];
    shift_amount[7] <= shift_amount[6];
    subtract[4] <= subtract[3];
    subtract[5] <= subtract[4];
    subtract[6] <= subtract[5];
    subtract[7] <= subtract[6];
    last[4] <= last[3];
    last[5] <= last[4];
    last[6] <= last[5];
    last[7] <= last[6];
    dest[4] <= dest[3];
    dest[5] <= dest[4];
    dest[6] <= dest[5];
    dest[7] <= dest[6];
    write_addr[4] <= write_addr[3];
    write_addr[5] <= write_addr[4];
    write_addr[6] <= write_addr[5];
    write_addr[7] <= write_addr[6];
    write_index[4] <= write_index[3];
    write_index[5] <= write_index[4];
    write_index[6] <= write_index[5];
    write_index[7] <= write_index[6];
  end

  // Shift right by s - 1 (age 7)
  // rnd(x, s) is then (t + 1) >> 1 for t = x >> (s - 1). The accumulator
  // takes t >> 1 and feeds t[0] in as its carry, both inverted for a
  // subtraction, since a - (h + b) = a + ~h + !b.
  assign product_shifted = $signed(product[95:14]) >>> shift_amount[7];
  assign product_half = product_shifted[81:1];

  // Limit the term to 2^66 before the 68-bit accumulator
  // A term of a sum is below 2^63, so only a single product whose value
  // already lies far outside 48 bits is limited, and its saturated result
  // does not change.
  always_comb begin
    if (product_half[80:66] == '0 || product_half[80:66] == '1) begin
      half_limited = ACC_BITS'($signed(product_half[66:0]));
    end else begin
      half_limited = product_half[80] ? {2'b11, 66'd0} : {2'b01, 66'd0};
    end
  end

  always_ff @(posedge clk) begin
    round_half <= half_limited ^ {ACC_BITS{subtract[7]}};
    round_low <= product_shifted[0] ^ subtract[7];
    if (rst) begin
      valid[8] <= 1'b0;
    end else begin
      valid[8] <= valid[7];
    end
    last[8] <= last[7];
    dest[8] <= dest[7];
    write_addr[8] <= write_addr[7];
    write_index[8] <= write_index[7];
  end

  // Accumulate (age 8)
  // Sums never interleave, so the accumulator is cleared by the last term of
  // each sum or single product and needs no first-term select.
  assign sum = accumulator + round_half + ACC_BITS'(round_low);

  always_ff @(posedge clk) begin
    if (valid[8] && last[8]) begin
      result <= sum;
    end
    if (solve_start || (valid[8] && last[8])) begin
      accumulator <= '0;
    end else if (valid[8]) begin
      accumulator <= sum;
    end
    if (rst) begin
      valid[9] <= 1'b0;
    end else begin
      valid[9] <= valid[8];
    end
    dest[9] <= dest[8];
    write_addr[9] <= write_addr[8];
    write_index[9] <= write_index[8];
  end

  // Saturate and write back (age 9)
  always_comb begin
    if (!result[ACC_BITS-1] && (result[ACC_BITS-2:47] != '0)) begin
      result48 = {1'b0, {47{1'b1}}};
    end else if (result[ACC_BITS-1] && (result[ACC_BITS-2:47] != '1)) begin
      result48 = {1'b1, 47'd0};
    end else begin
      result48 = result[47:0];
    end
  end

  always_ff @(posedge clk) begin
    if (valid[9] && dest[9][D_VALUE]) begin
      value[write_index[9]] <= result48;
    end
  end

  // Capture the next row of l as it is read, or take l(j + 1, j) at write back
  always_ff @(posedge clk) begin
    if (valid[9] && dest[9][D_ROW]) begin
      row_value[write_index[9][2:0]] <= result48;
    end else if (valid[2] && capture[2]) begin
      for (int k = 0; k < 8; k++) begin
        if (read_select[k]) begin
          row_value[k] <= read_data[47:0];
        end
      end
    end
    if (valid[2] && diagonal[2]) begin
      diagonal_limit <= memory_normal[47:24];
    end
    if (valid[9] && dest[9][D_RATE]) begin
      rate_term <= result48[22:0];
    end
  end

  // Test the pivot and start its reciprocal
  // The reciprocal starts on every pivot, so its start does not wait for
  // the test. After a failed pivot its result is never used.
  assign recip_start = valid[9] && dest[9][D_PIVOT];
  assign pivot_low = result48[47] || (result48 == '0) || (result48 < {24'd0, diagonal_limit});

  alf_recip u_recip (
    .clk     (clk),
    .rst     (rst),
    .start   (recip_start),
    .divisor (result48),
    .done    (recip_done),
    .recip   (recip),
    .length  (recip_length)
  );

  // Round the coefficients half away from zero and clip them (age 10)
  assign coef_negative = coef_x[47];
  assign coef_rounded = {1'b0, coef_x ^ {48{coef_negative}}} + (49'd1 << 24) + 49'(coef_negative);
  assign coef_magnitude = coef_rounded[48:25];

  always_comb begin
    if (!coef_negative) begin
      coef_clip = coef_magnitude > 24'd63;
      coef_clipped = coef_clip ? 7'd63 : coef_magnitude[6:0];
    end else begin
      coef_clip = coef_magnitude > 24'd64;
      coef_clipped = coef_clip ? 7'h40 : 7'(-coef_magnitude[6:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= valid[9] && dest[9][D_COEF];
    end
    coef_x <= result48;
    coef_index <= write_index[9][2:0];
  end

  always_ff @(posedge clk) begin
    if (solve_start) begin
      for (int k = 0; k < 8; k++) begin
        coef[k] <= '0;
      end
      solve_clip_outer <= 1'b0;
    end else if (coef_valid) begin
      coef[coef_index] <= coef_clipped;
      if (coef_clip) begin
        solve_clip_outer <= 1'b1;
      end
    end
  end

  // Find floor(log2(e + 1)) for the Exp-Golomb length
  function automatic logic [2:0] top_bit(input logic [7:0] code);
    logic [2:0] index;
    index = '0;
    for (int b = 1; b < 8; b++) begin
      if (code[b]) begin
        index = 3'(b);
      end
    end
    return index;
  endfunction

  // Form the centre tap and the rate from the outer taps
  always_comb begin
    outer_sum = '0;
    rate_sum = 7'd4;
    for (int k = 0; k < 8; k++) begin
      logic [7:0] code;
      outer_sum = outer_sum + 10'(signed'(coef[k]));
      code = signed'(coef[k]) > 0 ? {coef[k], 1'b0} : 8'd1 - {coef[k], 1'b0};
      rate_sum = rate_sum + 7'd1 + {3'd0, top_bit(code), 1'b0};
    end
    center_raw = 12'sd64 - (12'(outer_sum) <<< 1);
  end

  always_ff @(posedge clk) begin
    if (center_raw < 0) begin
      center <= 8'd0;
    end else if (center_raw > 12'sd127) begin
      center <= 8'd127;
    end else begin
      center <= center_raw[7:0];
    end
    solve_clip_center <= (center_raw < 0) || (center_raw > 12'sd127);
    rate_bits <= rate_sum;
  end

  // Scale the cost back by sh and add the rate (ages 10 and 11)
  // Add the rate to the low 40 bits first and take the carry into the high
  // bits a cycle later, together with the saturation, because the full
  // 82-bit add leaves no margin in one cycle.
  assign cost_low_sum = {1'b0, cost_shifted[39:0]} + {10'd0, rate_term, 8'd0};
  assign cost_total = {cost_high + (COST_BITS - 40)'(cost_low_carry), cost_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid[10] <= 1'b0;
      cost_valid[11] <= 1'b0;
    end else begin
      cost_valid[10] <= valid[9] && (dest[9][D_COST] || dest[9][D_COST_ID]);
      cost_valid[11] <= cost_valid[10];
    end
    cost_identity[10] <= dest[9][D_COST_ID];
    cost_identity[11] <= cost_identity[10];
    cost_shifted <= COST_BITS'($signed(result)) <<< shift;
    cost_low <= cost_low_sum[39:0];
    cost_low_carry <= cost_low_sum[40];
    cost_high <= cost_shifted[COST_BITS-1:40];
  end

  always_comb begin
    if (!cost_total[COST_BITS-1] && (cost_total[COST_BITS-2:63] != '0)) begin
      cost_saturated = {1'b0, {63{1'b1}}};
    end else if (cost_total[COST_BITS-1] && (cost_total[COST_BITS-2:63] != '1)) begin
      cost_saturated = {1'b1, 63'd0};
    end else begin
      cost_saturated = cost_total[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (cost_valid[11] && cost_identity[11]) begin
      solve_id_cost <= cost_saturated;
    end
    if (cost_valid[11] && !cost_identity[11]) begin
      solve_cost <= cost_saturated;
    end else if (finish && pivot_fail) begin
      solve_cost <= solve_id_cost;
    end
  end

  // Drive the results
  assign solve_pivot_fail = pivot_fail;
  assign solve_coef = {center, coef[7], coef[6], coef[5], coef[4], coef[3], coef[2], coef[1], coef[0]};

endmodule
