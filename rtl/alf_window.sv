// Window former

module alf_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [47:0]  smp_data,
  input  logic [1:0]   bank_busy,
  output logic         frame_start,
  output logic         frame_bank,
  output logic         win_valid,
  input  logic         win_ready,
  output logic [98:0]  win_taps,
  output logic [9:0]   win_original,
  output logic         win_last,
  output logic [1:0]   win_comp,
  output logic         win_frame_first,
  output logic         win_frame_last
);

  // Port handshake
  logic        ready;
  logic        accept;
  logic        expect_frame;
  logic        bank;
  logic        expect_block;
  logic        block_parity;
  logic        next_expect_frame;
  logic        next_bank;
  logic        next_expect_block;
  logic        next_block_parity;
  logic        next_ready;

  // Beat register
  logic        beat_clk;
  logic        beat_valid;
  logic [45:0] beat;
  logic [9:0]  rec0;
  logic [9:0]  rec1;
  logic [19:0] originals;
  logic        row_last;
  logic        block_last;
  logic        beat_frame_first;
  logic        beat_frame_last;
  logic [1:0]  beat_comp;

  // Line buffer writer
  logic [8:0]  write_word;
  logic        pack_low_clk;
  logic        pack_high_clk;
  logic [19:0] pack_low;
  logic [19:0] pack_high;
  logic [1:0]  pack_count;
  logic [6:0]  write_row;
  logic [6:0]  write_column;
  logic        write_parity;
  logic        block_open;
  logic [10:0] position;
  logic [10:0] end_position;
  logic        row_start;
  logic        word_full;
  logic [59:0] word_data;
  logic        original_push;
  logic        write_clk;
  logic        lb_write;
  logic [6:0]  lb_write_address;
  logic [59:0] lb_write_data;
  logic [8:0]  commit_word;

  // Block descriptors, two slots used in turn
  logic        slot_alloc       [2];
  logic        slot_complete    [2];
  logic [1:0]  slot_comp        [2];
  logic        slot_frame_first [2];
  logic        slot_frame_last  [2];
  logic [6:0]  slot_width       [2];
  logic [6:0]  slot_rows        [2];
  logic [10:0] slot_start       [2][7];
  logic [10:0] slot_recent      [2][6];
  logic [10:0] slot_end         [2];
  logic        slot_ready       [2];

  // Row stream requests
  logic [2:0]  turn;
  logic [6:0]  turn_select;
  logic        stream_active  [7];
  logic        stream_parity  [7];
  logic [8:0]  stream_pointer [7];
  logic [1:0]  stream_half    [7];
  logic        stream_start   [7];
  logic        stream_request [7];
  logic        stream_finish  [7];
  logic [8:0]  turn_pointer;
  logic        request;
  logic        lb_read;
  logic [6:0]  lb_read_address;
  logic [63:0] lb_read_data;
  logic        read_valid  [3];
  logic [2:0]  read_stream [3];

  // Free space
  logic        all_waiting;
  logic [8:0]  distance [7];
  logic [8:0]  distance_q [7];
  logic [8:0]  used_next;
  logic [8:0]  used_words;

  // Row streams
  logic        stream_reserve   [7];
  logic        stream_fill      [7];
  logic        stream_available [7];
  logic        stream_credit    [7];
  logic [9:0]  stream_sample    [7];
  logic        all_available;

  // Column former
  logic        running;
  logic        consume_parity;
  logic [6:0]  column;
  logic [6:0]  center_row;
  logic        window_column;
  logic        queue_room;
  logic        consume;
  logic        row_end;
  logic        block_end;
  logic        start_block;

  // Column and window registers
  logic        column_clk;
  logic        original_clk;
  logic        window_clk;
  logic        column_valid;
  logic        column_window;
  logic        column_last;
  logic [1:0]  column_comp;
  logic        column_frame_first;
  logic        column_frame_last;
  logic [9:0]  column_sample [7];
  logic [9:0]  column_original;
  logic [9:0]  center_taps [1:6];
  logic [9:0]  upper_taps  [1:4];
  logic [9:0]  lower_taps  [1:4];
  logic [9:0]  far_taps    [4][1:3];
  logic [10:0] tap_sum [9];
  logic [98:0] taps;

  // Queues
  logic [9:0]   original_head;
  logic [7:0]   original_count;
  logic [113:0] queue_entry;
  logic [113:0] queue_head;
  logic [3:0]   queue_count;

  // Compute the next ready from the state after this cycle's beat
  assign smp_ready = ready & ~rst;
  assign accept    = smp_valid & smp_ready;

  assign next_expect_frame = accept ? smp_data[43] : expect_frame;
  assign next_bank         = (accept & smp_data[43]) ? ~bank : bank;
  assign next_expect_block = accept ? smp_data[41] : expect_block;
  assign next_block_parity = (accept & smp_data[41]) ? ~block_parity : block_parity;

  // Keep margins for the beats in flight and for the two-cycle-old free count
  assign next_ready = ~(next_expect_frame & bank_busy[next_bank])
                    & ~(next_expect_block & slot_alloc[next_block_parity])
                    & (used_words <= 9'd123)
                    & (original_count <= 8'd122);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready        <= 1'b0;
      expect_frame <= 1'b1;
      bank         <= 1'b0;
      expect_block <= 1'b1;
      block_parity <= 1'b0;
    end else begin
      ready        <= next_ready;
      expect_frame <= next_expect_frame;
      bank         <= next_bank;
      expect_block <= next_expect_block;
      block_parity <= next_block_parity;
    end
  end

  assign frame_start = accept & smp_data[42];
  assign frame_bank  = bank;

  // Register accepted beats
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  alf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= smp_data[45:0];
  end

  assign rec0             = beat[9:0];
  assign rec1             = beat[19:10];
  assign originals        = beat[39:20];
  assign row_last         = beat[40];
  assign block_last       = beat[41];
  assign beat_frame_first = beat[42];
  assign beat_frame_last  = beat[43];
  assign beat_comp        = beat[45:44];

  // Pack three beats into a line buffer word
  assign position      = {write_word, pack_count};
  assign row_start     = write_column == 7'd0;
  assign word_full     = (pack_count == 2'd2) | block_last;
  assign original_push = beat_valid & (write_row >= 7'd6) & (write_column >= 7'd6);

  always_comb begin
    case (pack_count)
      2'd1:    word_data = {20'd0, rec1, rec0, pack_low};
      2'd2:    word_data = {rec1, rec0, pack_high, pack_low};
      default: word_data = {40'd0, rec1, rec0};
    endcase
  end

  assign end_position = (pack_count == 2'd2) ? {write_word + 9'd1, 2'd0} : {write_word, pack_count + 2'd1};

  alf_clock_gate u_pack_low_gate (
    .clk         (clk),
    .enable      (beat_valid & (pack_count == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (pack_low_clk)
  );

  alf_clock_gate u_pack_high_gate (
    .clk         (clk),
    .enable      (beat_valid & (pack_count == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (pack_high_clk)
  );

  always_ff @(posedge pack_low_clk) begin
    pack_low <= {rec1, rec0};
  end

  always_ff @(posedge pack_high_clk) begin
    pack_high <= {rec1, rec0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_word   <= '0;
      pack_count   <= '0;
      write_row    <= '0;
      write_column <= '0;
      write_parity <= 1'b0;
      block_open   <= 1'b0;
    end else if (beat_valid) begin
      write_word   <= write_word + {8'd0, word_full};
      pack_count   <= word_full ? 2'd0 : pack_count + 2'd1;
      write_column <= row_last ? 7'd0 : write_column + 7'd2;
      write_row    <= block_last ? 7'd0 : (row_last ? write_row + 7'd1 : write_row);
      write_parity <= write_parity ^ block_last;
      block_open   <= ~block_last;
    end
  end

  // Write full words one cycle after their last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      lb_write <= 1'b0;
    end else begin
      lb_write <= beat_valid & word_full;
    end
  end

  alf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_valid & word_full),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    lb_write_address <= write_word[6:0];
    lb_write_data    <= word_data;
  end

  // Count words from the edge that writes them
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_word <= '0;
    end else begin
      commit_word <= commit_word + {8'd0, lb_write};
    end
  end

  // Describe each block as its beats arrive
  for (genvar q = 0; q < 2; q++) begin : g_slot
    logic writing;
    logic freeing;
    logic        open_clk;
    logic        close_clk;
    logic        width_clk;
    logic        row_clk;
    logic [1:0]  comp;
    logic        frame_first;
    logic        frame_last;
    logic [10:0] last_position;
    logic [6:0]  width;
    logic [6:0]  rows;
    logic [10:0] recent [6];

    assign writing       = beat_valid & (write_parity == q[0]);
    assign freeing       = consume & block_end & (consume_parity == q[0]);
    assign slot_ready[q] = slot_alloc[q] & (slot_rows[q] >= 7'd7);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_alloc[q]    <= 1'b0;
        slot_complete[q] <= 1'b0;
      end else if (writing & ~block_open) begin
        slot_alloc[q]    <= 1'b1;
        slot_complete[q] <= block_last;
      end else if (writing & block_last) begin
        slot_complete[q] <= 1'b1;
      end else if (freeing) begin
        slot_alloc[q] <= 1'b0;
      end
    end

    // Clock each descriptor field only when it is written
    alf_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (writing & ~block_open),
      .test_enable (scan_en),
      .gated_clk   (open_clk)
    );

    alf_clock_gate u_close_gate (
      .clk         (clk),
      .enable      (writing & block_last),
      .test_enable (scan_en),
      .gated_clk   (close_clk)
    );

    alf_clock_gate u_width_gate (
      .clk         (clk),
      .enable      (writing & row_last & (write_row == 7'd0)),
      .test_enable (scan_en),
      .gated_clk   (width_clk)
    );

    alf_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (writing & row_start),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge open_clk) begin
      comp        <= beat_comp;
      frame_first <= beat_frame_first;
    end

    always_ff @(posedge close_clk) begin
      frame_last    <= beat_frame_last;
      last_position <= end_position;
    end

    always_ff @(posedge width_clk) begin
      width <= write_column + 7'd2;
    end

    always_ff @(posedge row_clk) begin
      rows      <= write_row + 7'd1;
      recent[0] <= position;
      for (int k = 1; k < 6; k++) begin
        recent[k] <= recent[k-1];
      end
    end

    // Drive the descriptor arrays from registers local to the slot
    // Elements of one array written under different gated clocks count as multiple drivers, and synthesis drops them.
    assign slot_comp[q]        = comp;
    assign slot_frame_first[q] = frame_first;
    assign slot_frame_last[q]  = frame_last;
    assign slot_end[q]         = last_position;
    assign slot_width[q]       = width;
    assign slot_rows[q]        = rows;
    assign slot_recent[q]      = recent;

    for (genvar s = 0; s < 7; s++) begin : g_start
      logic        start_clk;
      logic [10:0] start_position;

      alf_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (writing & row_start & (write_row == 7'(s))),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
      );

      always_ff @(posedge start_clk) begin
        start_position <= position;
      end

      assign slot_start[q][s] = start_position;
    end
  end

  // Give each row stream one read slot in seven
  // Keep the turn one-hot as well, so that each stream forms its own request
  // and the turn only gates it at the end, off the pointer arithmetic.
  always_ff @(posedge clk) begin
    if (rst) begin
      turn        <= '0;
      turn_select <= 7'b0000001;
    end else begin
      turn        <= (turn == 3'd6) ? 3'd0 : turn + 3'd1;
      turn_select <= {turn_select[5:0], turn_select[6]};
    end
  end

  // Decide each stream's request in parallel
  for (genvar s = 0; s < 7; s++) begin : g_request
    logic        parity;
    logic        complete;
    logic [10:0] bound;
    logic [8:0]  bound_distance;
    logic [8:0]  commit_distance;
    logic        bound_ahead;
    logic        before_bound;
    logic        final_word;
    logic        in_range;
    logic        committed;

    assign parity   = stream_parity[s];
    assign complete = slot_complete[parity];

    // Bound stream s by the start of the row five rows below its own
    if (s < 6) begin : g_row_bound
      assign bound = slot_recent[parity][5-s];
    end else begin : g_block_bound
      assign bound = slot_end[parity];
    end

    assign bound_distance  = bound[10:2] - stream_pointer[s];
    assign commit_distance = commit_word - stream_pointer[s];
    assign bound_ahead     = (bound_distance != 9'd0) & ~bound_distance[8];
    assign before_bound    = bound_ahead | ((bound_distance == 9'd0) & (stream_half[s] < bound[1:0]));
    assign final_word      = ~bound_ahead | ((bound_distance == 9'd1) & (bound[1:0] == 2'd0));

    // Let the bottom stream run to the written data until its block is complete
    if (s == 6) begin : g_open_range
      assign in_range = before_bound | ~complete;
    end else begin : g_closed_range
      assign in_range = before_bound;
    end

    assign committed         = (commit_distance != 9'd0) & ~commit_distance[8];
    assign stream_request[s] = stream_active[s] & in_range & committed & stream_credit[s];
    assign stream_finish[s]  = stream_active[s] & complete & (stream_request[s] ? final_word : ~before_bound);

    // Move a stream to the next block once the column former has reached its own block
    assign stream_start[s]   = ~stream_active[s] & slot_ready[parity] & ((consume_parity != parity) | ~running);
    assign stream_reserve[s] = stream_request[s] & turn_select[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        stream_active[s]  <= 1'b0;
        stream_parity[s]  <= 1'b0;
        stream_pointer[s] <= '0;
        stream_half[s]    <= '0;
      end else if (stream_start[s]) begin
        stream_active[s]  <= 1'b1;
        stream_pointer[s] <= slot_start[parity][s][10:2];
        stream_half[s]    <= slot_start[parity][s][1:0];
      end else if (turn_select[s]) begin
        if (stream_request[s]) begin
          stream_pointer[s] <= stream_pointer[s] + 9'd1;
          stream_half[s]    <= 2'd0;
        end
        if (stream_finish[s]) begin
          stream_active[s] <= 1'b0;
          stream_parity[s] <= ~parity;
        end
      end
    end
  end

  // Select the request and the pointer of the stream in turn
  always_comb begin
    request      = 1'b0;
    turn_pointer = '0;
    for (int s = 0; s < 7; s++) begin
      request      = request | stream_reserve[s];
      turn_pointer = turn_pointer | (stream_pointer[s] & {9{turn_select[s]}});
    end
  end

  // Read the line buffer and tag the word with its stream
  always_ff @(posedge clk) begin
    if (rst) begin
      lb_read       <= 1'b0;
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
    end else begin
      lb_read       <= request;
      read_valid[0] <= request;
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    lb_read_address <= turn_pointer[6:0];
    read_stream[0]  <= turn;
    read_stream[1]  <= read_stream[0];
    read_stream[2]  <= read_stream[1];
  end

  alf_sram_tp_128x64 u_line_buffer (
    .clk   (clk),
    .re    (lb_read),
    .raddr (lb_read_address),
    .rdata (lb_read_data),
    .we    (lb_write),
    .waddr (lb_write_address),
    .wdata ({4'd0, lb_write_data})
  );

  // Free the words behind the oldest stream, or the whole block once every stream is done
  assign all_waiting = ~(stream_active[0] | stream_active[1] | stream_active[2] | stream_active[3]
                       | stream_active[4] | stream_active[5] | stream_active[6]);

  for (genvar s = 0; s < 7; s++) begin : g_distance
    assign distance[s] = write_word - (all_waiting ? stream_pointer[6] : stream_pointer[s]);
  end

  function automatic logic [8:0] larger(input logic [8:0] a, input logic [8:0] b);
    return (a > b) ? a : b;
  endfunction

  // Take the largest distance one cycle later, which the ready margin allows for
  assign used_next = larger(larger(larger(distance_q[0], distance_q[1]), larger(distance_q[2], distance_q[3])),
                            larger(larger(distance_q[4], distance_q[5]), distance_q[6]));

  always_ff @(posedge clk) begin
    if (rst) begin
      used_words <= '0;
      for (int s = 0; s < 7; s++) begin
        distance_q[s] <= '0;
      end
    end else begin
      used_words <= used_next;
      for (int s = 0; s < 7; s++) begin
        distance_q[s] <= distance[s];
      end
    end
  end

  // Row streams
  for (genvar s = 0; s < 7; s++) begin : g_stream
    assign stream_fill[s] = read_valid[2] & (read_stream[2] == 3'(s));

    alf_row_stream u_stream (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .reserve        (stream_reserve[s]),
      .fill           (stream_fill[s]),
      .fill_word      (lb_read_data[59:0]),
      .consume        (consume),
      .block_end      (block_end),
      .restart        (start_block),
      .restart_offset ({slot_start[consume_parity][s][1:0], 1'b0}),
      .available      (stream_available[s]),
      .credit         (stream_credit[s]),
      .sample         (stream_sample[s])
    );
  end

  assign all_available = stream_available[0] & stream_available[1] & stream_available[2] & stream_available[3]
                       & stream_available[4] & stream_available[5] & stream_available[6];

  // Take one column a cycle while the tap queue has room for its window
  assign window_column = column >= 7'd6;
  assign queue_room    = (queue_count + {3'd0, column_window}) <= 4'd7;
  assign consume       = running & all_available & (~window_column | queue_room);
  assign row_end       = column == slot_width[consume_parity] - 7'd1;
  assign block_end     = row_end & slot_complete[consume_parity] & (center_row + 7'd7 == slot_rows[consume_parity]);
  assign start_block   = ~running & slot_ready[consume_parity];

  always_ff @(posedge clk) begin
    if (rst) begin
      running        <= 1'b0;
      consume_parity <= 1'b0;
      column         <= '0;
      center_row     <= '0;
    end else if (start_block) begin
      running    <= 1'b1;
      column     <= '0;
      center_row <= '0;
    end else if (consume) begin
      column     <= row_end ? 7'd0 : column + 7'd1;
      center_row <= row_end ? center_row + 7'd1 : center_row;
      if (block_end) begin
        running        <= 1'b0;
        consume_parity <= ~consume_parity;
      end
    end
  end

  // Register the column and its original sample
  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid  <= 1'b0;
      column_window <= 1'b0;
      column_last   <= 1'b0;
    end else begin
      column_valid  <= consume;
      column_window <= consume & window_column;
      column_last   <= consume & block_end;
    end
  end

  alf_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  alf_clock_gate u_original_gate (
    .clk         (clk),
    .enable      (consume & window_column),
    .test_enable (scan_en),
    .gated_clk   (original_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int s = 0; s < 7; s++) begin
      column_sample[s] <= stream_sample[s];
    end
    column_comp        <= slot_comp[consume_parity];
    column_frame_first <= slot_frame_first[consume_parity];
    column_frame_last  <= slot_frame_last[consume_parity];
  end

  always_ff @(posedge original_clk) begin
    column_original <= original_head;
  end

  alf_original_queue u_original_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (original_push),
    .push_pair (originals),
    .pop       (consume & window_column),
    .head      (original_head),
    .count     (original_count)
  );

  // Shift the window by one column
  alf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    center_taps[1] <= column_sample[3];
    upper_taps[1]  <= column_sample[2];
    lower_taps[1]  <= column_sample[4];
    far_taps[0][1] <= column_sample[0];
    far_taps[1][1] <= column_sample[1];
    far_taps[2][1] <= column_sample[5];
    far_taps[3][1] <= column_sample[6];
    for (int k = 2; k <= 6; k++) begin
      center_taps[k] <= center_taps[k-1];
    end
    for (int k = 2; k <= 4; k++) begin
      upper_taps[k] <= upper_taps[k-1];
      lower_taps[k] <= lower_taps[k-1];
    end
    for (int r = 0; r < 4; r++) begin
      for (int k = 2; k <= 3; k++) begin
        far_taps[r][k] <= far_taps[r][k-1];
      end
    end
  end

  // Form the tap sums, with window position k holding the column k places behind the newest
  assign tap_sum[0] = {1'b0, far_taps[0][3]} + {1'b0, far_taps[3][3]};
  assign tap_sum[1] = {1'b0, far_taps[1][3]} + {1'b0, far_taps[2][3]};
  assign tap_sum[2] = {1'b0, upper_taps[4]} + {1'b0, lower_taps[2]};
  assign tap_sum[3] = {1'b0, upper_taps[3]} + {1'b0, lower_taps[3]};
  assign tap_sum[4] = {1'b0, upper_taps[2]} + {1'b0, lower_taps[4]};
  assign tap_sum[5] = {1'b0, center_taps[6]} + {1'b0, column_sample[3]};
  assign tap_sum[6] = {1'b0, center_taps[5]} + {1'b0, center_taps[1]};
  assign tap_sum[7] = {1'b0, center_taps[4]} + {1'b0, center_taps[2]};
  assign tap_sum[8] = {1'b0, center_taps[3]};

  for (genvar k = 0; k < 9; k++) begin : g_tap
    assign taps[11*k +: 11] = tap_sum[k];
  end

  // Queue windows toward the array
  assign queue_entry = {column_frame_last, column_frame_first, column_comp, column_last, column_original, taps};

  alf_tap_queue #(
    .WIDTH (114)
  ) u_tap_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (column_window),
    .push_entry (queue_entry),
    .pop        (win_valid & win_ready),
    .valid      (win_valid),
    .head       (queue_head),
    .count      (queue_count)
  );

  assign win_taps        = queue_head[98:0];
  assign win_original    = queue_head[108:99];
  assign win_last        = queue_head[109];
  assign win_comp        = queue_head[111:110];
  assign win_frame_first = queue_head[112];
  assign win_frame_last  = queue_head[113];

endmodule
