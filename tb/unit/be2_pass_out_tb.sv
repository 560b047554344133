// CTU pass and filter stream testbench

module be2_pass_out_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  logic [5:0]   bank_ctrl = 6'b111111;
  logic [15:0]  bank_width = 16'h0101;
  logic [15:0]  bank_height = 16'h0101;
  logic         pass_bank = 1'b0;
  logic         dec_start = 1'b0;
  logic [4:0]   dec_groups = 5'd1;
  logic [63:0]  dec_map = 64'd0;
  logic         dec_cb_on = 1'b0;
  logic         dec_cr_on = 1'b0;
  logic         dec_clip_outer = 1'b0;
  logic         dec_clip_center = 1'b0;
  logic         dec_pivot_fail = 1'b0;
  logic [15:0]  pass_solve_max = 16'd0;
  logic [15:0]  pass_solve_count = 16'd0;
  logic         pass_done;
  logic         coef_we = 1'b0;
  logic [4:0]   coef_index = 5'd0;
  logic [63:0]  coef_data = 64'd0;

  logic         pass_start;
  logic [7:0]   pass_width;
  logic [7:0]   pass_height;
  logic         pass_luma_on;
  logic [3:0]   coef_group;
  logic [63:0]  group_coef;
  logic         flag_valid;
  logic         flag_ready;
  logic [63:0]  flag_beat;
  logic         flag_last;
  logic         pass_sti_error;

  logic         sti_tvalid = 1'b0;
  logic         sti_tready;
  logic [127:0] sti_tdata = 128'd0;
  logic         sti_tlast = 1'b0;

  logic         flt_valid;
  logic         flt_ready = 1'b0;
  logic [63:0]  flt_data;
  logic         flt_last;

  logic         status_valid;
  logic [19:0]  status_word;
  logic [31:0]  status_solves;

  alf_ctu_pass u_ctu_pass (
    .clk            (clk),
    .rst            (rst),
    .pass_start     (pass_start),
    .pass_width     (pass_width),
    .pass_height    (pass_height),
    .pass_luma_on   (pass_luma_on),
    .pass_map       (dec_map),
    .coef_group     (coef_group),
    .group_coef     (group_coef),
    .sti_tvalid     (sti_tvalid),
    .sti_tready     (sti_tready),
    .sti_tdata      (sti_tdata),
    .sti_tlast      (sti_tlast),
    .flag_valid     (flag_valid),
    .flag_ready     (flag_ready),
    .flag_beat      (flag_beat),
    .flag_last      (flag_last),
    .pass_sti_error (pass_sti_error)
  );

  alf_out u_out (
    .clk              (clk),
    .rst              (rst),
    .bank_ctrl        (bank_ctrl),
    .bank_width       (bank_width),
    .bank_height      (bank_height),
    .pass_bank        (pass_bank),
    .dec_start        (dec_start),
    .dec_groups       (dec_groups),
    .dec_map          (dec_map),
    .dec_cb_on        (dec_cb_on),
    .dec_cr_on        (dec_cr_on),
    .dec_clip_outer   (dec_clip_outer),
    .dec_clip_center  (dec_clip_center),
    .dec_pivot_fail   (dec_pivot_fail),
    .pass_solve_max   (pass_solve_max),
    .pass_solve_count (pass_solve_count),
    .pass_done        (pass_done),
    .coef_we          (coef_we),
    .coef_index       (coef_index),
    .coef_data        (coef_data),
    .pass_start       (pass_start),
    .pass_width       (pass_width),
    .pass_height      (pass_height),
    .pass_luma_on     (pass_luma_on),
    .coef_group       (coef_group),
    .group_coef       (group_coef),
    .flag_valid       (flag_valid),
    .flag_ready       (flag_ready),
    .flag_beat        (flag_beat),
    .flag_last        (flag_last),
    .pass_sti_error   (pass_sti_error),
    .flt_valid        (flt_valid),
    .flt_ready        (flt_ready),
    .flt_data         (flt_data),
    .flt_last         (flt_last),
    .status_valid     (status_valid),
    .status_word      (status_word),
    .status_solves    (status_solves)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int frames_checked = 0;
  int beats_checked = 0;
  int flags_on = 0;
  int flags_off = 0;

  // Reference state of the frame under test
  logic [63:0] store [18];
  logic [63:0] expected [$];
  longint      expected_q [$];
  int          q_checked = 0;
  logic [33:0] sums [0:2175][54];
  int          frame_ctus;
  int          ready_percent = 100;
  int          valid_percent = 100;
  int          tlast_fault = -1;
  longint      cycle_count = 0;
  int          sti_beats = 0;
  longint      sti_first_cycle = 0;
  longint      sti_last_cycle = 0;
  logic [7:0]  frame_count = 8'd0;
  bit          status_seen = 1'b0;
  logic [19:0] status_expected;

  // Step one clock and leave the edge behind
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  function automatic int region_of(int n, int w, int h);
    int x;
    int y;
    int cw;
    int ch;
    int column;
    int row;
    x = n % w;
    y = n / w;
    cw = (w + 1) / 4;
    ch = (h + 1) / 4;
    column = (cw == 0) ? 3 : ((x / cw > 3) ? 3 : x / cw);
    row = (ch == 0) ? 3 : ((y / ch > 3) ? 3 : y / ch);
    return 4 * row + column;
  endfunction

  // Decode tap k of a coefficient beat
  function automatic longint tap(logic [63:0] beat, int k);
    if (k == 8) begin
      return longint'(beat[63:56]);
    end
    return longint'(signed'(beat[7 * k +: 7]));
  endfunction

  // Compute Q of one CTU straight from its definition
  function automatic longint ctu_q(int n, logic [63:0] coef);
    longint e [9][9];
    longint y [9];
    longint q;
    int t;
    t = 0;
    for (int i = 0; i < 9; i++) begin
      for (int j = i; j < 9; j++) begin
        e[i][j] = longint'(sums[n][t]);
        e[j][i] = longint'(sums[n][t]);
        t++;
      end
    end
    for (int i = 0; i < 9; i++) begin
      y[i] = longint'(sums[n][45 + i]);
    end
    q = 0;
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 9; j++) begin
        q += tap(coef, i) * tap(coef, j) * e[i][j];
      end
      q -= 128 * tap(coef, i) * y[i];
    end
    q -= 4096 * e[8][8] - 8192 * y[8];
    return q;
  endfunction

  // Draw a coefficient beat within the legal ranges
  function automatic logic [63:0] random_coef(int style);
    logic [63:0] beat;
    beat = 64'd0;
    for (int k = 0; k < 8; k++) begin
      case (style)
        0: beat[7 * k +: 7] = 7'($urandom_range(0, 127));
        1: beat[7 * k +: 7] = 7'(int'($urandom_range(0, 8)) - 4);
        default: beat[7 * k +: 7] = 7'd0;
      endcase
    end
    beat[63:56] = (style == 2) ? 8'd64 : 8'($urandom_range(0, 127));
    return beat;
  endfunction

  // Draw a CTU sum, mostly small, sometimes at full width
  function automatic logic [33:0] random_sum(int t);
    if ($urandom_range(0, 9) == 0) begin
      return {$urandom(), $urandom()};
    end
    if (t < 45) begin
      return 34'($urandom_range(0, 1 << 30));
    end
    return 34'($urandom_range(0, 1 << 29));
  endfunction

  // Run one frame through the store, the stream and the pass
  task automatic run_frame(int w, int h, bit luma_on, int groups, int coef_style);
    logic [63:0] header;
    logic [63:0] flag_word;
    int          bank;
    int          flag_count;
    longint      q;
    logic [3:0]  group;
    bank = $urandom_range(0, 1);
    frame_ctus = w * h;
    $display("be2_pass_out: frame %0d, %0dx%0d CTUs, %0d groups, luma %0d, ready %0d%%, valid %0d%%", frame_count, w, h, groups, luma_on, ready_percent, valid_percent);

    // Fill the store as the merge unit does
    for (int g = 0; g < 18; g++) begin
      store[g] = random_coef(coef_style);
      coef_we = 1'b1;
      coef_index = 5'(g);
      coef_data = store[g];
      tick();
    end
    coef_we = 1'b0;

    // Set the decision
    pass_bank = 1'(bank);
    bank_ctrl = 6'($urandom());
    bank_ctrl[3 * bank] = luma_on;
    bank_width = 16'($urandom());
    bank_height = 16'($urandom());
    bank_width[8 * bank +: 8] = 8'(w);
    bank_height[8 * bank +: 8] = 8'(h);
    dec_groups = 5'(groups);
    for (int r = 0; r < 16; r++) begin
      dec_map[4 * r +: 4] = 4'($urandom_range(0, groups - 1));
    end
    dec_cb_on = 1'($urandom());
    dec_cr_on = 1'($urandom());
    dec_clip_outer = 1'($urandom());
    dec_clip_center = 1'($urandom());
    dec_pivot_fail = 1'($urandom());
    pass_solve_max = 16'($urandom());
    pass_solve_count = 16'($urandom());
    for (int n = 0; n < frame_ctus; n++) begin
      for (int t = 0; t < 54; t++) begin
        sums[n][t] = random_sum(t);
      end
    end

    // Expect the beats in the order of the filter stream
    header = 64'd0;
    header[7:0] = frame_count;
    header[8] = luma_on;
    header[9] = dec_cb_on;
    header[10] = dec_cr_on;
    header[15:11] = 5'(groups);
    header[23:16] = 8'(w);
    header[31:24] = 8'(h);
    header[32] = dec_clip_outer;
    header[33] = dec_clip_center;
    header[34] = dec_pivot_fail;
    expected.delete();
    expected_q.delete();
    expected.push_back(header);
    expected.push_back(dec_map);
    for (int g = 0; g < groups; g++) begin
      expected.push_back(store[g]);
    end
    expected.push_back(store[16]);
    expected.push_back(store[17]);
    flag_word = 64'd0;
    flag_count = 0;
    for (int n = 0; n < frame_ctus; n++) begin
      group = dec_map[4 * region_of(n, w, h) +: 4];
      q = ctu_q(n, store[group]);
      expected_q.push_back(q);
      flag_word[n % 64] = luma_on && (q < 0);
      if (luma_on && (q < 0)) begin
        flags_on++;
      end else begin
        flags_off++;
      end
      if ((n % 64 == 63) || (n == frame_ctus - 1)) begin
        expected.push_back(flag_word);
        flag_word = 64'd0;
      end
    end
    status_expected = {5'(groups), dec_cr_on, dec_cb_on, luma_on, tlast_fault >= 0, dec_pivot_fail, dec_clip_center, dec_clip_outer, frame_count + 8'd1};
    status_seen = 1'b0;
    sti_beats = 0;

    dec_start = 1'b1;
    tick();
    dec_start = 1'b0;

    // Wait for the pass to finish
    for (int cycle = 0; !pass_done; cycle++) begin
      if (rst) begin
        return;
      end
      if (cycle == 200000) begin
        errors++;
        $display("ERROR frame %0d: no pass_done", frame_count);
        break;
      end
      tick();
    end
    tick();
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR frame %0d: %0d beats not sent", frame_count, expected.size());
    end
    tick();
    if (!status_seen) begin
      errors++;
      $display("ERROR frame %0d: no status publish", frame_count);
    end

    // Check one beat every three cycles while the DMA never pauses
    if (valid_percent == 100) begin
      $display("be2_pass_out: frame %0d, %0d sti_ beats in %0d cycles", frame_count, sti_beats, sti_last_cycle - sti_first_cycle + 1);
      if (sti_last_cycle - sti_first_cycle > 3 * (sti_beats - 1) + 12 * (frame_ctus / 64)) begin
        errors++;
        $display("ERROR frame %0d: sti_ slower than one beat every three cycles", frame_count);
      end
    end
    frame_count++;
    frames_checked++;
  endtask

  // Record whether a beat transferred at the latest edge
  logic sti_taken = 1'b0;
  always @(posedge clk) begin
    sti_taken <= sti_tvalid && sti_tready;
  end

  // Time the transfers of the frame
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (!rst && sti_tvalid && sti_tready) begin
      if (sti_beats == 0) begin
        sti_first_cycle <= cycle_count;
      end
      sti_beats <= sti_beats + 1;
      sti_last_cycle <= cycle_count;
    end
  end

  // Return the statistics beat by beat with random gaps
  initial begin
    forever begin
      wait (!rst && pass_start);
      tick();
      for (int n = 0; n < frame_ctus && !rst; n++) begin
        for (int b = 0; b < 18 && !rst; b++) begin
          while ($urandom_range(1, 100) > valid_percent) begin
            tick();
          end
          sti_tvalid = 1'b1;
          sti_tdata = {2'b00, 8'd0, sums[n][3 * b + 2], 8'd0, sums[n][3 * b + 1], 8'd0, sums[n][3 * b]};
          sti_tlast = (b == 17) ^ (n * 18 + b == tlast_fault);
          do begin
            tick();
          end while (!sti_taken && !rst);
          sti_tvalid = 1'b0;
          sti_tlast = 1'b0;
        end
      end
    end
  end

  // Compare every Q with the reference, bit for bit
  always @(posedge clk) begin
    if (!rst && u_ctu_pass.q_done) begin
      q_checked++;
      if (expected_q.size() == 0) begin
        errors++;
        $display("ERROR: unexpected Q");
      end else begin
        if (longint'(u_ctu_pass.q_sum) != expected_q[0]) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR frame %0d: Q %0d, expected %0d", frame_count, longint'(u_ctu_pass.q_sum), expected_q[0]);
          end
        end
        void'(expected_q.pop_front());
      end
    end
  end

  // Assert the core reset after a set number of cycles
  int reset_countdown = 0;
  always @(posedge clk) begin
    if (reset_countdown > 0) begin
      reset_countdown <= reset_countdown - 1;
      if (reset_countdown == 1) begin
        rst <= 1'b1;
      end
    end
  end

  // Apply random back-pressure on the filter stream
  always @(posedge clk) begin
    flt_ready <= ($urandom_range(1, 100) <= ready_percent);
  end

  // Check every filter beat and the stream rules
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  logic        rst_seen = 1'b1;
  always @(posedge clk) begin
    rst_seen <= rst;
    if (rst) begin
      held_valid <= 1'b0;
      if (rst_seen && (flt_valid || sti_tready)) begin
        errors++;
        $display("ERROR: flt_valid or sti_tready high in reset");
      end
    end else begin
      if (held_valid && (!flt_valid || flt_data !== held_data || flt_last !== held_last)) begin
        errors++;
        $display("ERROR: flt_ beat changed before its transfer");
      end
      held_valid <= flt_valid && !flt_ready;
      held_data <= flt_data;
      held_last <= flt_last;
      if (flt_valid && flt_ready) begin
        beats_checked++;
        if (expected.size() == 0) begin
          errors++;
          $display("ERROR: unexpected flt_ beat %h", flt_data);
        end else begin
          if (flt_data !== expected[0] || flt_last !== (expected.size() == 1)) begin
            errors++;
            if (errors < 20) begin
              $display("ERROR frame %0d: beat %h last %0d, expected %h last %0d", frame_count, flt_data, flt_last, expected[0], expected.size() == 1);
            end
          end
          void'(expected.pop_front());
        end
      end
      if (status_valid) begin
        status_seen <= 1'b1;
        if (status_word !== status_expected || status_solves !== {pass_solve_count, pass_solve_max}) begin
          errors++;
          $display("ERROR frame %0d: status %h solves %h, expected %h", frame_count, status_word, status_solves, status_expected);
        end
      end
    end
  end

  initial begin
    repeat (20) tick();
    rst = 1'b0;
    repeat (3) tick();

    $display("be2_pass_out: small pictures, full rate");
    run_frame(1, 1, 1'b1, 1, 0);
    run_frame(2, 1, 1'b1, 2, 1);
    run_frame(3, 5, 1'b1, 16, 1);
    run_frame(8, 8, 1'b1, 5, 1);
    run_frame(13, 5, 1'b1, 7, 0);

    $display("be2_pass_out: back-pressure and gaps");
    ready_percent = 30;
    valid_percent = 50;
    run_frame(9, 9, 1'b1, 3, 1);
    run_frame(64, 2, 1'b1, 16, 1);
    ready_percent = 5;
    valid_percent = 90;
    run_frame(7, 20, 1'b1, 4, 1);

    $display("be2_pass_out: luma off and identity filters");
    ready_percent = 70;
    valid_percent = 70;
    run_frame(10, 10, 1'b0, 6, 1);
    run_frame(6, 4, 1'b1, 2, 2);

    $display("be2_pass_out: tlast faults");
    tlast_fault = 5;
    run_frame(4, 4, 1'b1, 3, 1);
    tlast_fault = 17;
    run_frame(4, 4, 1'b1, 3, 1);
    tlast_fault = 4 * 4 * 18 - 1;
    run_frame(4, 4, 1'b1, 3, 1);
    tlast_fault = -1;
    run_frame(4, 4, 1'b1, 3, 1);

    $display("be2_pass_out: largest picture");
    ready_percent = 90;
    valid_percent = 95;
    run_frame(64, 34, 1'b1, 16, 1);

    $display("be2_pass_out: core reset in mid-pass");
    reset_countdown = 900;
    run_frame(20, 10, 1'b1, 8, 1);
    repeat (16) tick();
    rst = 1'b0;
    sti_tvalid = 1'b0;
    expected.delete();
    expected_q.delete();
    frame_count = 8'd0;
    tick();
    run_frame(5, 3, 1'b1, 2, 1);
    run_frame(1, 34, 1'b1, 9, 0);

    $display("be2_pass_out: %0d frames, %0d beats, %0d Q values, %0d flags on, %0d off", frames_checked, beats_checked, q_checked, flags_on, flags_off);
    if (errors == 0 && flags_on > 100 && flags_off > 100) begin
      $display("PASS be2_pass_out");
    end else begin
      $display("FAIL be2_pass_out: %0d errors", errors);
    end
    $finish;
  end

endmodule
