// Front end unit testbench

module fe_front_tb #(
  parameter int LANES = 27
);

  typedef struct {
    longint term [54];
    int     comp;
    bit     frame_first;
    bit     frame_last;
  } block_sums_t;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          scan_en = 1'b0;
  logic          smp_valid = 1'b0;
  logic          smp_ready;
  logic [47:0]   smp_data = '0;
  logic [1:0]    bank_busy = 2'b00;
  logic          frame_start;
  logic          frame_bank;
  logic          win_valid;
  logic          win_ready;
  logic [98:0]   win_taps;
  logic [9:0]    win_original;
  logic          win_last;
  logic [1:0]    win_comp;
  logic          win_frame_first;
  logic          win_frame_last;
  logic          cap_valid;
  logic [125:0]  cap_word;
  logic [1:0]    cap_comp;
  logic          cap_frame_first;
  logic          cap_frame_last;
  logic          cap_pop = 1'b0;

  logic [47:0]   beats [$];
  int            beat_index = 0;
  block_sums_t   expected [$];
  longint        received [54];
  int            taken = 0;
  int            blocks_checked = 0;
  int            errors = 0;
  bit            gaps = 1'b0;
  bit            flush_allow = 1'b1;
  bit            flush_random = 1'b0;
  longint        cycle = 0;
  longint        luma_capture_time [$];
  longint        first_issue = -1;
  longint        last_issue = -1;
  longint        idle_cycles = 0;
  longint        idle_before_last = 0;
  longint        issued_windows = 0;
  bit            measure = 1'b0;
  bit            next_frame_first = 1'b1;
  int            expected_bank = 0;
  int            frames_opened = 0;
  bit            ready_seen_low = 1'b0;
  string         test;

  always #1 clk = ~clk;

  // Stop a test that hangs
  initial begin
    #4000000;
    $display("FAIL fe_front_tb %s lanes=%0d: timeout", test, LANES);
    $finish;
  end

  alf_window u_window (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .bank_busy       (bank_busy),
    .frame_start     (frame_start),
    .frame_bank      (frame_bank),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_taps        (win_taps),
    .win_original    (win_original),
    .win_last        (win_last),
    .win_comp        (win_comp),
    .win_frame_first (win_frame_first),
    .win_frame_last  (win_frame_last)
  );

  alf_corr_array #(
    .LANES (LANES)
  ) u_array (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_taps        (win_taps),
    .win_original    (win_original),
    .win_last        (win_last),
    .win_comp        (win_comp),
    .win_frame_first (win_frame_first),
    .win_frame_last  (win_frame_last),
    .cap_valid       (cap_valid),
    .cap_word        (cap_word),
    .cap_comp        (cap_comp),
    .cap_frame_first (cap_frame_first),
    .cap_frame_last  (cap_frame_last),
    .cap_pop         (cap_pop)
  );

  // Build one block's beats and its expected sums
  task automatic build_block(input int comp, input int width, input int height,
                           input bit frame_first, input bit frame_last, input int content);
    int          bordered_width;
    int          bordered_height;
    int          rec [];
    int          org [];
    int          s [9];
    int          o;
    int          t;
    logic [47:0] beat;
    block_sums_t sums;
    bordered_width  = width + 6;
    bordered_height = height + 6;
    rec = new[bordered_width * bordered_height];
    org = new[width * height];
    for (int i = 0; i < bordered_width * bordered_height; i++) begin
      rec[i] = (content == 1) ? 1023 : ((content == 2) ? (i % 7) * 100 : $urandom_range(1023));
    end
    for (int i = 0; i < width * height; i++) begin
      org[i] = (content == 1) ? 1023 : $urandom_range(1023);
    end
    for (int k = 0; k < 54; k++) begin
      sums.term[k] = 0;
    end
    for (int y = 3; y < height + 3; y++) begin
      for (int x = 3; x < width + 3; x++) begin
        s[0] = rec[(y-3)*bordered_width + x] + rec[(y+3)*bordered_width + x];
        s[1] = rec[(y-2)*bordered_width + x] + rec[(y+2)*bordered_width + x];
        s[2] = rec[(y-1)*bordered_width + x - 1] + rec[(y+1)*bordered_width + x + 1];
        s[3] = rec[(y-1)*bordered_width + x] + rec[(y+1)*bordered_width + x];
        s[4] = rec[(y-1)*bordered_width + x + 1] + rec[(y+1)*bordered_width + x - 1];
        s[5] = rec[y*bordered_width + x - 3] + rec[y*bordered_width + x + 3];
        s[6] = rec[y*bordered_width + x - 2] + rec[y*bordered_width + x + 2];
        s[7] = rec[y*bordered_width + x - 1] + rec[y*bordered_width + x + 1];
        s[8] = rec[y*bordered_width + x];
        o = org[(y-3)*width + x - 3];
        t = 0;
        for (int i = 0; i < 9; i++) begin
          for (int j = i; j < 9; j++) begin
            sums.term[t] += longint'(s[i]) * longint'(s[j]);
            t++;
          end
        end
        for (int i = 0; i < 9; i++) begin
          sums.term[45+i] += longint'(s[i]) * longint'(o);
        end
      end
    end
    sums.comp        = comp;
    sums.frame_first = frame_first;
    sums.frame_last  = frame_last;
    expected.push_back(sums);
    for (int r = 0; r < bordered_height; r++) begin
      for (int c = 0; c < bordered_width; c += 2) begin
        beat = '0;
        beat[9:0]   = 10'(rec[r*bordered_width + c]);
        beat[19:10] = 10'(rec[r*bordered_width + c + 1]);
        if (r >= 6 && c >= 6) begin
          beat[29:20] = 10'(org[(r-6)*width + c - 6]);
          beat[39:30] = 10'(org[(r-6)*width + c - 5]);
        end
        beat[40]    = (c == bordered_width - 2);
        beat[41]    = (c == bordered_width - 2) && (r == bordered_height - 1);
        beat[42]    = frame_first && (r == 0) && (c == 0);
        beat[43]    = frame_last && beat[41];
        beat[45:44] = 2'(comp);
        beats.push_back(beat);
      end
    end
  endtask

  typedef struct {
    int comp;
    int width;
    int height;
    bit frame_first;
    bit frame_last;
    int content;
  } block_spec_t;

  block_spec_t specs [$];

  // Queue a block for the next build
  task automatic add_block(input int comp, input int width, input int height,
                           input bit frame_first, input bit frame_last, input int content);
    block_spec_t spec;
    spec.comp        = comp;
    spec.width       = width;
    spec.height      = height;
    spec.frame_first = frame_first;
    spec.frame_last  = frame_last;
    spec.content     = content;
    specs.push_back(spec);
  endtask

  // Build every queued block
  task automatic build_blocks();
    block_spec_t spec;
    while (specs.size() != 0) begin
      spec = specs.pop_front();
      build_block(spec.comp, spec.width, spec.height, spec.frame_first, spec.frame_last, spec.content);
    end
  endtask

  // Queue one CTU of three blocks
  task automatic add_ctu(input int luma_width, input int luma_height,
                         input bit frame_first, input bit frame_last, input int content);
    add_block(0, luma_width, luma_height, frame_first, 1'b0, content);
    add_block(1, luma_width / 2, luma_height / 2, 1'b0, 1'b0, content);
    add_block(2, luma_width / 2, luma_height / 2, 1'b0, frame_last, content);
  endtask

  // Queue a frame of random edge CTUs
  task automatic add_random_frame(input int ctus);
    int luma_width;
    int luma_height;
    for (int n = 0; n < ctus; n++) begin
      luma_width  = ($urandom_range(3) == 0) ? 8 * $urandom_range(1, 8) : 64;
      luma_height = ($urandom_range(3) == 0) ? 8 * $urandom_range(1, 8) : 64;
      add_ctu(luma_width, luma_height, n == 0, n == ctus - 1, $urandom_range(9) == 0 ? 1 : 0);
    end
  endtask

  // Drive the sample port, holding valid until its beat transfers
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      smp_valid <= 1'b0;
    end else begin
      automatic int next_index = beat_index;
      if (smp_valid && smp_ready) begin
        next_index = beat_index + 1;
        if (smp_data[42]) begin
          if (frame_bank != 1'(expected_bank)) begin
            $display("ERROR cycle %0d: frame opened in bank %0d, expected %0d", cycle, frame_bank, expected_bank);
            errors++;
          end
          if (!frame_start) begin
            $display("ERROR cycle %0d: frame_start missing", cycle);
            errors++;
          end
          if (bank_busy[frame_bank]) begin
            $display("ERROR cycle %0d: frame accepted while its bank is busy", cycle);
            errors++;
          end
          frames_opened++;
        end
        if (smp_data[43]) begin
          expected_bank = 1 - expected_bank;
        end
      end
      beat_index <= next_index;
      if (smp_valid && !smp_ready) begin
        smp_valid <= 1'b1;
      end else if (next_index < beats.size() && (!gaps || $urandom_range(3) != 0)) begin
        smp_valid <= 1'b1;
        smp_data  <= beats[next_index];
      end else begin
        smp_valid <= 1'b0;
      end
      if (!smp_ready) begin
        ready_seen_low <= 1'b1;
      end
    end
  end

  // Take capture words like the flush and compare whole blocks
  always @(posedge clk) begin
    if (rst) begin
      taken   = 0;
      cap_pop <= 1'b0;
    end else begin
      automatic bit completed = 1'b0;
      if (cap_pop && cap_valid) begin
        received[3*taken]     = longint'(cap_word[41:0]);
        received[3*taken + 1] = longint'(cap_word[83:42]);
        received[3*taken + 2] = longint'(cap_word[125:84]);
        taken++;
        if (taken == 18) begin
          check_block();
          taken     = 0;
          completed = 1'b1;
        end
      end
      cap_pop <= cap_valid && !completed && flush_allow && (!flush_random || $urandom_range(2) == 0);
    end
  end

  task automatic check_block();
    block_sums_t want;
    if (expected.size() == 0) begin
      $display("ERROR cycle %0d: capture with no block expected", cycle);
      errors++;
      return;
    end
    want = expected.pop_front();
    for (int k = 0; k < 54; k++) begin
      if (received[k] != want.term[k]) begin
        if (errors < 20) begin
          $display("ERROR cycle %0d: block %0d term %0d is %0d, expected %0d", cycle, blocks_checked, k, received[k], want.term[k]);
        end
        errors++;
      end
    end
    if (cap_comp != 2'(want.comp) || cap_frame_first != want.frame_first || cap_frame_last != want.frame_last) begin
      $display("ERROR cycle %0d: block %0d attributes %0d %0d %0d, expected %0d %0d %0d", cycle, blocks_checked,
               cap_comp, cap_frame_first, cap_frame_last, want.comp, want.frame_first, want.frame_last);
      errors++;
    end
    blocks_checked++;
  endtask

  // Record luma captures and count array cycles without a window
  logic cap_valid_before = 1'b0;
  always @(posedge clk) begin
    cap_valid_before <= cap_valid;
    if (cap_valid && !cap_valid_before && cap_comp == 2'd0) begin
      luma_capture_time.push_back(cycle);
    end
    if (measure && !rst) begin
      if (u_array.group_valid[0]) begin
        if (first_issue < 0) begin
          first_issue = cycle;
        end
        last_issue = cycle;
        idle_before_last = idle_cycles;
        issued_windows++;
      end else if (first_issue >= 0) begin
        idle_cycles++;
      end
    end
  end

  task automatic run_until_done(input longint limit);
    longint start;
    build_blocks();
    start = cycle;
    while ((expected.size() != 0 || beat_index < beats.size()) && cycle - start < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d blocks not captured after %0d cycles", expected.size(), limit);
      errors++;
    end
  endtask

  task automatic apply_reset(input int length);
    rst = 1'b1;
    repeat (length) @(posedge clk);
    beats.delete();
    beat_index = 0;
    expected.delete();
    expected_bank = 0;
    @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "blocks";
    end
    $display("fe_front_tb: test %s, %0d lanes", test, LANES);
    apply_reset(16);

    if (test == "blocks") begin
      gaps         = 1'b1;
      flush_random = 1'b1;
      add_random_frame(3);
      add_ctu(64, 64, 1'b1, 1'b0, 2);
      add_ctu(8, 8, 1'b0, 1'b1, 0);
      add_block(0, 8, 8, 1'b1, 1'b0, 0);
      add_block(1, 4, 4, 1'b0, 1'b0, 0);
      add_block(2, 4, 4, 1'b0, 1'b1, 1);
      add_random_frame(2);
      build_blocks();
      $display("fe_front_tb: %0d blocks queued, %0d beats", expected.size(), beats.size());
      run_until_done(400000);
    end else if (test == "throughput") begin
      measure = 1'b1;
      for (int n = 0; n < 7; n++) begin
        add_ctu(64, 64, n == 0, n == 6, 0);
      end
      build_blocks();
      $display("fe_front_tb: %0d blocks queued, %0d beats", expected.size(), beats.size());
      run_until_done(200000);
    end else if (test == "stall") begin
      flush_random = 1'b1;
      add_random_frame(2);
      add_ctu(64, 64, 1'b1, 1'b1, 0);
      build_blocks();
      fork
        begin
          wait (blocks_checked == 2);
          flush_allow = 1'b0;
          ready_seen_low = 1'b0;
          $display("fe_front_tb: capture held from cycle %0d", cycle);
          repeat (10000) @(posedge clk);
          flush_allow = 1'b1;
          $display("fe_front_tb: capture released at cycle %0d", cycle);
          if (!ready_seen_low) begin
            $display("ERROR: smp_ready never dropped while the capture was held");
            errors++;
          end
        end
      join_none
      run_until_done(400000);
    end else if (test == "reset") begin
      add_ctu(64, 64, 1'b1, 1'b0, 0);
      add_ctu(64, 64, 1'b0, 1'b1, 0);
      build_blocks();
      wait (blocks_checked == 1);
      wait (u_array.group_valid[0] && beat_index > 3000);
      $display("fe_front_tb: core reset in mid-block at cycle %0d", cycle);
      apply_reset(16);
      add_random_frame(2);
      add_ctu(64, 64, 1'b1, 1'b1, 1);
      run_until_done(400000);
    end else if (test == "bank") begin
      bank_busy = 2'b10;
      add_ctu(16, 16, 1'b1, 1'b1, 0);
      add_ctu(16, 16, 1'b1, 1'b1, 0);
      add_ctu(16, 16, 1'b1, 1'b1, 0);
      build_blocks();
      fork
        begin
          wait (frames_opened == 1);
          wait (beat_index == beats.size() / 3);
          repeat (3000) @(posedge clk);
          if (frames_opened != 1) begin
            $display("ERROR: second frame opened while bank 1 is busy");
            errors++;
          end
          $display("fe_front_tb: releasing bank 1 at cycle %0d", cycle);
          bank_busy = 2'b01;
          wait (frames_opened == 2);
          repeat (3000) @(posedge clk);
          if (frames_opened != 2) begin
            $display("ERROR: third frame opened while bank 0 is busy");
            errors++;
          end
          $display("fe_front_tb: releasing bank 0 at cycle %0d", cycle);
          bank_busy = 2'b00;
        end
      join_none
      run_until_done(100000);
      if (frames_opened != 3) begin
        $display("ERROR: %0d frames opened, expected 3", frames_opened);
        errors++;
      end
    end else begin
      $display("ERROR: unknown test %s", test);
      errors++;
    end

    $display("fe_front_tb: %0d blocks checked", blocks_checked);
    if (measure) begin
      $display("fe_front_tb: windows %0d, array busy cycles %0d, idle cycles %0d between first and last window",
               issued_windows / (54 / LANES), issued_windows, idle_before_last);
      for (int k = 0; k + 4 < luma_capture_time.size(); k++) begin
        $display("fe_front_tb: luma captures %0d to %0d take %0d cycles (limit %0d)", k, k + 4,
                 luma_capture_time[k+4] - luma_capture_time[k], 4 * 6144 * (54 / LANES));
        if (luma_capture_time[k+4] - luma_capture_time[k] > 4 * 6144 * (54 / LANES)) begin
          errors++;
        end
      end
      if (idle_before_last != 0) begin
        $display("ERROR: the array was idle between windows");
        errors++;
      end
    end
    if (errors == 0 && blocks_checked > 0) begin
      $display("PASS fe_front_tb %s lanes=%0d", test, LANES);
    end else begin
      $display("FAIL fe_front_tb %s lanes=%0d: %0d errors", test, LANES, errors);
    end
    $finish;
  end

endmodule
