// Test sequences

  longint frame_limit = 900_000;
  int     status_delay = -1;

  // Drive random traffic on every input before the first reset
  task automatic random_core_traffic(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      smp_valid = 1'($urandom);
      smp_data = 48'({$urandom, $urandom});
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic random_cfg_traffic(int cycles);
    repeat (cycles) begin
      @(negedge cfg_clk);
      reg_req = 1'($urandom);
      reg_we = 1'($urandom);
      reg_addr = 8'(($urandom % 8) << 2);
      reg_wdata = $urandom;
    end
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  // Start from random traffic and reset both domains
  task automatic power_on(int core_length = 24, int cfg_length = 6);
    logic [31:0] value;
    note("random traffic before the first reset");
    random_inputs = 1'b1;
    fork
      random_core_traffic(100 + $urandom % 50);
      random_cfg_traffic(20 + $urandom % 10);
    join
    fork
      both_resets(core_length, cfg_length);
      begin
        random_core_traffic(6);
        random_inputs = 1'b0;
      end
    join
    note($sformatf("both resets released (%0d clk, %0d cfg_clk cycles)", core_length, cfg_length));
    status_known = 1'b1;
    reg_read(AddrId, value);
    lanes = value[7:0];
  endtask

  function automatic logic [31:0] status_expected(int seq);
    logic [63:0] h = fr[seq].header;
    logic [31:0] value = '0;
    value[7:0] = 8'(fr[seq].number + 1);
    value[8] = h[32];
    value[9] = h[33];
    value[10] = h[34];
    value[11] = fr[seq].corrupt_tlast;
    value[12] = h[8];
    value[13] = h[9];
    value[14] = h[10];
    value[19:15] = h[15:11];
    return value;
  endfunction

  function automatic logic [15:0] solves_expected(int seq);
    if (fr[seq].case_frame >= 0) begin
      return fr[seq].exp_solves[15:0];
    end
    return 16'(138 + int'(fr[seq].header[15:11]));
  endfunction

  // Read STATUS and SOLVES back to back until the frame's status shows, and
  // check that the two registers never mix two frames
  task automatic check_status(int seq);
    logic [31:0] expected = status_expected(seq);
    logic [31:0] value;
    logic [31:0] solves;
    logic [31:0] final_solves = '0;
    bit seen_new = 1'b0;
    bit solves_moved = 1'b0;
    int after = 0;
    int reads = 0;
    longint start = cycle;
    reg_acquire();
    forever begin
      reg_access(1'b0, AddrStatus, '0, value, 1'b1);
      if (!reg_last_acked) begin
        break;
      end
      if (value[19:0] == expected[19:0]) begin
        if (!seen_new && status_delay < 0) begin
          status_delay = int'(cycle - fr[seq].flt_cycle);
        end
        seen_new = 1'b1;
      end else if (seen_new) begin
        fail($sformatf("frame %0d: STATUS went back to %08h", seq, value));
        break;
      end else if (solves_moved) begin
        fail($sformatf("frame %0d: SOLVES changed before STATUS (%08h, expected %05h)", seq, value, expected[19:0]));
        break;
      end
      reg_access(1'b0, AddrSolves, '0, solves, 1'b1);
      if (!reg_last_acked) begin
        break;
      end
      if (seen_new) begin
        if (after == 0) begin
          final_solves = solves;
        end else if (solves != final_solves) begin
          fail($sformatf("frame %0d: SOLVES changed from %08h to %08h after STATUS", seq, final_solves, solves));
        end
        after++;
      end else if (status_known && solves != last_solves) begin
        solves_moved = 1'b1;
      end
      if (after >= 2) begin
        break;
      end
      reads++;
      if (reads > 3000) begin
        fail($sformatf("frame %0d: STATUS never showed %05h (reads %08h)", seq, expected[19:0], value));
        break;
      end
    end
    cfg_align();
    reg_req = 1'b0;
    reg_release();
    fr[seq].status = value;
    fr[seq].solves = final_solves;
    fr[seq].status_done = 1'b1;
    last_status = value;
    last_solves = final_solves;
    status_known = 1'b1;
    if (!seen_new) begin
      return;
    end
    note($sformatf("frame %0d STATUS %08h SOLVES %08h, %0d clk cycles after flt_last", seq, value, final_solves,
                   cycle - fr[seq].flt_cycle));
    if (fr[seq].case_frame >= 0 && (value[19:8] != fr[seq].exp_status[19:8] || value[11])) begin
      fail($sformatf("frame %0d: STATUS bits 19:8 %03h, model gives %03h", seq, value[19:8],
                     fr[seq].exp_status[19:8]));
    end
    if (final_solves[31:16] != solves_expected(seq)) begin
      fail($sformatf("frame %0d: SOLVES counts %0d solves, expected %0d", seq, final_solves[31:16],
                     solves_expected(seq)));
    end
    if (final_solves[15:0] == 0) begin
      fail($sformatf("frame %0d: SOLVES gives a longest solve of 0 cycles", seq));
    end
  endtask

  task automatic configure(int seq);
    commit_config(fr[seq].ctrl, picture_of(seq), fr[seq].lambda);
  endtask

  task automatic wait_started(int seq);
    while (!fr[seq].started && !fr[seq].aborted) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_done(int seq);
    longint start = cycle;
    while (!fr[seq].done && !fr[seq].aborted) begin
      @(posedge clk);
      if (cycle - start > frame_limit) begin
        fail($sformatf("frame %0d not decided within %0d cycles", seq, frame_limit));
        fr[seq].aborted = 1'b1;
      end
    end
  endtask

  task automatic status_watch(int seqs [$]);
    foreach (seqs[i]) begin
      wait_done(seqs[i]);
      if (fr[seqs[i]].done) begin
        check_status(seqs[i]);
      end else begin
        fr[seqs[i]].status_done = 1'b1;
      end
    end
  endtask

  // Send frames back to back, committing each frame's configuration while
  // the frame before it streams in
  task automatic run_frames(int seqs [$], bit configure_first = 1'b1);
    int count = seqs.size();
    fork
      status_watch(seqs);
    join_none
    if (configure_first) begin
      configure(seqs[0]);
    end
    for (int i = 0; i < count; i++) begin
      int seq = seqs[i];
      int next = (i + 1 < count) ? seqs[i + 1] : -1;
      note($sformatf("frame %0d: %0dx%0d CTUs, CTRL %0h, LAMBDA %04h", seq, fr[seq].width, fr[seq].height,
                     fr[seq].ctrl, fr[seq].lambda));
      fork
        send_frame(seq);
        begin
          wait_started(seq);
          if (next >= 0) begin
            configure(next);
          end
        end
      join
    end
    foreach (seqs[i]) begin
      while (!fr[seqs[i]].status_done) begin
        @(posedge clk);
      end
    end
  endtask

  function automatic void all_frames(ref int seqs [$]);
    for (int s = case_first_seq; s < case_first_seq + case_frames; s++) begin
      seqs.push_back(s);
    end
  endfunction

  task automatic drain();
    repeat (200) @(posedge clk);
    if (ref_sto_q.size() != 0) begin
      fail($sformatf("%0d expected sto_ beats never came", ref_sto_q.size()));
    end
  endtask

  // Generate and send a frame of full CTUs one CTU at a time, since the
  // largest picture has about 8.5 million sample beats and beat_mem holds 2^20
  task automatic send_generated_frame(int seq, int content);
    int width = fr[seq].width;
    int height = fr[seq].height;
    for (int y = 0; y < height && !core_abort; y++) begin
      for (int x = 0; x < width && !core_abort; x++) begin
        bit last = (x == width - 1) && (y == height - 1);
        gen_ptr = 0;
        fr[seq].beat_first = 0;
        generate_block(0, 64, 64, (x + 2 * y + seq) % 4, content, x == 0 && y == 0, 1'b0);
        generate_block(1, 32, 32, 0, content, 1'b0, 1'b0);
        generate_block(2, 32, 32, 1, content, 1'b0, last);
        fr[seq].beat_count = gen_ptr;
        send_frame(seq);
      end
      note($sformatf("input: CTU row %0d of %0d sent, %0d sto_ beats stored", y + 1, height, fr[seq].sto_beats));
    end
  endtask

  // One frame of the largest picture, 64 x 34 full CTUs unless +width and
  // +height say otherwise, with flt_ready high and the statistics DMA at its
  // slowest legal rate of one beat every +sti_pace (4) cycles
  task automatic test_frame_latency();
    int width = 64;
    int height = 34;
    int pace = 4;
    int seq;
    longint pass_limit = 1_000_000;
    longint latency;
    longint next_report = 50_000;
    logic [31:0] solves;
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("height=%d", height));
    void'($value$plusargs("sti_pace=%d", pace));
    if (!$test$plusargs("watchdog=")) begin
      watchdog_cycles = 18_432 * longint'(width * height) + 2 * pass_limit;
    end
    frame_limit = watchdog_cycles;
    power_on();
    seq = new_frame(width, height, 32'h7, 32'h100);
    note($sformatf("frame %0d: %0dx%0d CTUs of generated content, sti_ one beat every %0d cycles, watchdog %0d cycles",
                   seq, width, height, pace, watchdog_cycles));
    configure(seq);
    sti_pace = pace;
    fork
      status_watch('{seq});
    join_none
    send_generated_frame(seq, ContentBlur);
    while (!fr[seq].input_done && !fr[seq].aborted) begin
      @(posedge clk);
    end
    note($sformatf("last sample beat taken, %0d sample beats", accepted_beats));

    // Wait for flt_last with progress on sti_
    while (!fr[seq].done && !fr[seq].aborted) begin
      @(posedge clk);
      if (cycle - fr[seq].last_cycle >= next_report) begin
        note($sformatf("pass: %0d cycles after the last sample, %0d of %0d sti_ beats taken", next_report,
                       fr[seq].sti_beats, 18 * ctus_of(seq)));
        next_report += 50_000;
      end
      if (cycle - fr[seq].last_cycle > pass_limit) begin
        fail($sformatf("frame %0d not decided within %0d cycles of its last sample", seq, pass_limit));
        return;
      end
    end
    while (!fr[seq].status_done) begin
      @(posedge clk);
    end
    if (!fr[seq].done) begin
      fail($sformatf("frame %0d was never decided", seq));
      return;
    end
    latency = fr[seq].flt_cycle - fr[seq].last_cycle;
    solves = fr[seq].solves;
    note($sformatf("sti_tready first high %0d cycles after the last sample, last sti_ beat at %0d, flt_last at %0d",
                   fr[seq].sti_open_cycle - fr[seq].last_cycle, fr[seq].sti_last_cycle - fr[seq].last_cycle,
                   latency));
    $display("FIGURE frame_latency_cycles=%0d solves=%0d longest_solve=%0d", latency, solves[31:16], solves[15:0]);
    if (latency <= 400_000) begin
      $display("frame latency PASS: %0d cycles, bound 400000", latency);
    end else begin
      $display("frame latency FAIL: %0d cycles, bound 400000", latency);
      fail($sformatf("frame latency %0d cycles is over 400000", latency));
    end
    drain();
  endtask

  // Sustained stream; rate from the first sto_ beats of CTUs 1 and 5
  task automatic test_workload();
    int seq;
    int slot;
    longint rate_cycles;
    longint rate_samples = 0;
    int complete = 1;
    void'($value$plusargs("complete=%d", complete));
    power_on();
    if (case_name != "") begin
      load_case(case_name);
      seq = case_first_seq;
    end else begin
      seq = generate_frame(6, 1, 32'h7, 32'h400, ContentBlur);
    end
    if (ctus_of(seq) < 6) begin
      fail("the workload frame needs at least six CTUs");
      return;
    end
    slot = slot_of(seq);
    configure(seq);
    fork
      status_watch('{seq});
    join_none
    fork
      send_frame(seq);
    join_none
    while (!(sto_seq > seq || (sto_seq == seq && sto_index > 18 * 5))) begin
      @(posedge clk);
    end
    rate_cycles = sto_block_cycle[slot][5] - sto_block_cycle[slot][1];
    for (int n = 1; n <= 4; n++) begin
      rate_samples += ctu_windows[slot][n];
    end
    $display("FIGURE rate_cycles %0d", rate_cycles);
    $display("FIGURE rate_samples %0d", rate_samples);
    $display("FIGURE lanes %0d", lanes);
    if (rate_cycles * lanes - 54 * rate_samples > 0) begin
      fail($sformatf("rate: %0d cycles x %0d lanes exceeds 54 x %0d samples", rate_cycles, lanes, rate_samples));
    end
    if (rate_cycles < 40_000) begin
      fail($sformatf("rate window of %0d cycles is under 40000", rate_cycles));
    end
    if (rate_cycles % 6 != 0) begin
      fail($sformatf("rate window of %0d cycles is not a multiple of 6", rate_cycles));
    end
    if (complete != 0) begin
      while (!fr[seq].status_done) begin
        @(posedge clk);
      end
    end else begin
      while (sto_seq <= seq) begin
        @(posedge clk);
      end
    end
    drain();
  endtask

  // One frame through all 136 intervals; solve figures from SOLVES
  task automatic test_solve();
    int seq;
    power_on();
    if (case_name != "") begin
      load_case(case_name);
      seq = case_first_seq;
    end else begin
      seq = generate_frame(4, 4, 32'h7, 32'h100, ContentBlur, 8, 8);
    end
    run_frames('{seq});
    if (!fr[seq].status_done || !fr[seq].done) begin
      fail("no decided frame to read SOLVES from");
      return;
    end
    $display("FIGURE solve_max_cycles %0d", fr[seq].solves[15:0]);
    $display("FIGURE solve_count %0d", fr[seq].solves[31:16]);
    if (fr[seq].solves[15:0] > 1500) begin
      fail($sformatf("longest solve %0d cycles is over 1500", fr[seq].solves[15:0]));
    end
    drain();
  endtask

  // Back-pressure on every stream, with one 10,000-cycle hold of sto_tready,
  // after a first frame from a starved source
  task automatic test_stall();
    int seqs [$];
    int last;
    power_on();
    if (case_name != "") begin
      load_case(case_name);
      all_frames(seqs);
    end else begin
      seqs.push_back(generate_frame(2, 1, 32'h7, 32'h100, ContentBlur, 32, 64));
      seqs.push_back(generate_frame(3, 2, 32'h7, 32'h100, ContentBlur, 64, 8));
      fr[seqs[0]].starved = 1'b1;
    end
    foreach (seqs[i]) begin
      fr[seqs[i]].check_latency = 1'b0;
    end
    last = seqs[seqs.size() - 1];
    hold_seq = last;
    hold_ctu = (fr[last].height > 1) ? fr[last].width * (fr[last].height - 1) : 0;
    stall_mode = 1'b1;
    smp_gap_pct = 20;
    run_frames(seqs);
    if (!hold_done) begin
      fail("the sto_tready hold never started");
    end
    stall_mode = 1'b0;
    drain();
  endtask

  // A new picture size, lambda and enables on every frame, and last a frame
  // of more than 64 CTUs whose first flag beat is held in the CTU pass
  task automatic test_config();
    int seqs [$];
    int wide;
    power_on();
    if (case_name != "") begin
      load_case(case_name);
      all_frames(seqs);
    end
    seqs.push_back(generate_frame(3, 1, 32'h6, 32'h0800, ContentBlur, 48, 64));
    if (case_name == "") begin
      seqs.push_back(generate_frame(1, 2, 32'h1, 32'h0010, ContentBlur, 64, 16));
      seqs.push_back(generate_frame(2, 1, 32'h3, 32'h0100, ContentBlur));
    end

    // Add 66 CTUs at the least cost: 32 full, the rest 8 samples wide or high
    wide = generate_frame(33, 2, 32'h5, 32'h0040, ContentBlur, 8, 8);
    seqs.push_back(wide);
    flag_hold_seq = wide;
    run_frames(seqs);
    if (!flag_hold_done) begin
      fail($sformatf("the hold of frame %0d's first flag beat never ended", wide));
    end
    drain();
  endtask

  // Saturated, flat and all-zero content, then chroma on the solver's edges
  task automatic test_content();
    int seqs [$];
    int chroma;
    power_on();
    if (case_name != "") begin
      load_case(case_name);
      all_frames(seqs);
    end
    if (case_name == "") begin
      seqs.push_back(generate_frame(1, 1, 32'h7, 32'h100, ContentZero));
      seqs.push_back(generate_frame(1, 1, 32'h7, 32'h100, ContentFlat));
      seqs.push_back(generate_frame(1, 1, 32'h5, 32'h100, ContentNoise));
    end
    chroma = generate_chroma_frame();
    fr[chroma].check_chroma = 1'b1;
    seqs.push_back(chroma);
    run_frames(seqs);
    drain();
  endtask

  // Two short frames back to back and a third held off until a bank is free
  task automatic test_back_to_back();
    int seqs [$];
    int first;
    int second;
    longint held = 0;
    bit watching = 1'b1;
    power_on();
    if (case_name != "") begin
      load_case(case_name);
      all_frames(seqs);
    end else begin
      seqs.push_back(generate_frame(2, 2, 32'h7, 32'h100, ContentBlur, 56, 40));
      seqs.push_back(generate_frame(2, 2, 32'h5, 32'h100, ContentBlur));
    end
    seqs.push_back(generate_frame(1, 1, 32'h7, 32'h100, ContentBlur, 40, 24));
    fr[seqs[seqs.size() - 1]].corrupt_tlast = 1'b1;
    for (int i = 1; i < seqs.size(); i++) begin
      fr[seqs[i]].check_latency = 1'b0;
    end
    first = seqs[0];
    second = seqs[1];
    fork
      run_frames(seqs);
      begin
        while (!fr[second].input_done && !fr[second].aborted) begin
          @(posedge clk);
        end
        @(posedge clk);
        while (!fr[first].done && !fr[first].aborted) begin
          if (smp_ready) begin
            fail($sformatf("smp_ready high after frame %0d's last beat while frame %0d is undecided", second, first));
          end
          held++;
          @(posedge clk);
        end
      end
    join
    note($sformatf("smp_ready held low for %0d cycles until frame %0d was decided", held, first));
    if (held == 0) begin
      fail($sformatf("frame %0d was decided before frame %0d ended, so no bank was held", first, second));
    end
    drain();
  endtask

  // One CTU of all-zero luma whose chroma blocks sit on edges of the solver's
  // arithmetic. Cb keeps samples on every sixth row only, so tap 0 shares no
  // window with any other tap and c(0) follows from E(0, 0) and y(0) alone.
  // The row values and originals put u(0) within one unit of the edge between
  // c(0) = 28 and 29, so a reciprocal a few units off moves c(0). Cr is rows of
  // one level with sparse +1 steps, a near-singular group whose small pivots
  // pass the pivot limit and whose cost lies 2,367 under the identity cost.
  function automatic int generate_chroma_frame();
    int seq = new_frame(1, 1, 32'h7, 32'h0);
    logic [9:0] rec [70 * 70];
    logic [9:0] org [64 * 64];
    fr[seq].beat_first = gen_ptr;
    generate_block(0, 64, 64, 0, ContentZero, 1'b1, 1'b0);

    // Cb rows every sixth row, with tuned values
    for (int r = 0; r < 38; r++) begin
      for (int c = 0; c < 38; c++) begin
        rec[r * 38 + c] = (r % 6 == 0) ? 10'(344 + (r * 41 + c * 73 + r * c * 7) % 500) : 10'd0;
      end
    end
    rec[3] = 10'd0;
    rec[4] = 10'd205;
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++) begin
        org[y * 32 + x] = (y % 6 == 0) ? 10'd533 : 10'd0;
      end
    end
    org[0] = 10'd891;
    org[3] = 10'd811;
    pack_block(1, 32, 32, rec, org, 1'b0, 1'b0);

    // Cr stripes with sparse steps
    for (int r = 0; r < 38; r++) begin
      for (int c = 0; c < 38; c++) begin
        rec[r * 38 + c] = 10'((3 * r * r + 5 * r + 100) % 800 + 100 + ((2 * c + 5 * r) % 13 == 0 ? 1 : 0));
      end
    end
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++) begin
        org[y * 32 + x] = 10'(rec[(y + 3) * 38 + x + 3] + (3 * x + y) % 7);
      end
    end
    pack_block(2, 32, 32, rec, org, 1'b0, 1'b1);
    fr[seq].beat_count = gen_ptr - fr[seq].beat_first;
    return seq;
  endfunction

  // Chroma filters and on bits of that frame, exactly as the specification solves them
  task automatic test_chroma_exact();
    int seq;
    power_on();
    seq = generate_chroma_frame();
    fr[seq].check_chroma = 1'b1;
    run_frames('{seq});
    if (!fr[seq].done) begin
      fail($sformatf("frame %0d was never decided", seq));
    end
    drain();
  endtask

  // Register port
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_1234,
                                  32'h0000_8001};
    int single_polls;
    int burst_polls;
    int seq_a;
    int seq_b;
    power_on(40, 4);

    // Read every address from reset
    note("reset values and unused addresses");
    for (int addr = 0; addr < 256; addr += 4) begin
      reg_read(8'(addr), value);
      if ((addr == AddrCommit || addr == AddrStatus || addr == AddrSolves) && value != '0) begin
        fail($sformatf("register %02h reads %08h after reset, expected 0", addr, value));
      end
      if (addr == AddrId && value != 32'hA1F0_011B && value != 32'hA1F0_0112) begin
        fail($sformatf("ID reads %08h", value));
      end
    end

    // Write and read back the staged registers
    note("staged registers");
    foreach (patterns[i]) begin
      write_config(patterns[i], patterns[i] ^ 32'h0000_0F0F, ~patterns[i]);
      reg_read(AddrCtrl, value);
      reg_read(AddrPicture, value);
      reg_read(AddrLambda, value);
    end

    // Writes to read-only and unused addresses are ignored
    note("read-only and unused addresses");
    reg_write(AddrId, 32'h0);
    reg_write(AddrStatus, 32'hFFFF_FFFF);
    reg_write(AddrSolves, 32'hFFFF_FFFF);
    for (int addr = AddrSolves + 4; addr < 256; addr += 4) begin
      reg_write(8'(addr), 32'hFFFF_FFFF);
    end
    for (int addr = 0; addr < 256; addr += 4) begin
      reg_read(8'(addr), value);
      if ((addr == AddrStatus || addr == AddrSolves) && value != '0) begin
        fail($sformatf("register %02h reads %08h after a write, expected 0", addr, value));
      end
    end

    // Keep the request high across accesses
    note("back-to-back requests");
    reg_acquire();
    reg_access(1'b1, AddrCtrl, 32'h2, value, 1'b1);
    reg_access(1'b0, AddrCtrl, '0, value, 1'b1);
    reg_access(1'b1, AddrLambda, 32'h0321, value, 1'b1);
    reg_access(1'b0, AddrId, '0, value, 1'b1);
    reg_access(1'b0, AddrLambda, '0, value, 1'b1);
    reg_access(1'b1, AddrPicture, 32'h0101, value, 1'b1);
    reg_access(1'b0, 8'h40, '0, value, 1'b1);
    reg_access(1'b0, AddrPicture, '0, value, 1'b0);
    reg_release();

    // Time one transfer
    write_config(32'h1, 32'h0101, 32'h0100);
    reg_write(AddrCommit, 32'h1);
    reg_read(AddrCommit, value);
    if (value[1:0] != 2'b01) begin
      fail($sformatf("COMMIT reads %08h right after a commit, expected a transfer under way", value));
    end
    wait_commit_idle(single_polls);
    note($sformatf("one transfer is busy for about %0d COMMIT reads", single_polls + 1));

    // A staged write while the transfer is under way changes only the stage
    note("staged write during a transfer");
    seq_a = generate_frame(1, 1, 32'h1, 32'h0100, ContentZero);
    write_config(32'h1, 32'h0101, 32'h0100);
    reg_write(AddrCommit, 32'h1);
    reg_write(AddrCtrl, 32'h6);
    reg_read(AddrCommit, value);
    if (value[0] != 1'b1) begin
      fail("the transfer ended before the staged write could meet it");
    end
    wait_commit_idle(single_polls);
    reg_read(AddrCtrl, value);
    fork
      status_watch('{seq_a});
    join_none
    fork
      send_frame(seq_a);
    join_none
    wait_started(seq_a);

    // Several commits while a transfer is under way count as one
    note("commits during a transfer");
    seq_b = generate_frame(2, 1, 32'h5, 32'h0200, ContentZero);
    write_config(32'h2, 32'h0102, 32'h0200);
    reg_acquire();
    reg_access(1'b1, AddrCommit, 32'h1, value, 1'b1);
    reg_access(1'b1, AddrCommit, 32'h1, value, 1'b1);
    reg_access(1'b0, AddrCommit, '0, value, 1'b1);
    if (value[1:0] != 2'b11) begin
      fail($sformatf("COMMIT reads %08h after a second commit, expected a waiting commit", value));
    end
    reg_access(1'b1, AddrCtrl, 32'h5, value, 1'b1);
    reg_access(1'b1, AddrCommit, 32'h1, value, 1'b1);
    reg_access(1'b0, AddrCommit, '0, value, 1'b0);
    reg_release();
    if (value[1:0] != 2'b11) begin
      note($sformatf("COMMIT reads %08h, commit once more so that CTRL 5 applies", value));
      wait_commit_idle(burst_polls);
      reg_write(AddrCommit, 32'h1);
    end
    wait_commit_idle(burst_polls);
    if (burst_polls > 2 * single_polls + 4) begin
      fail($sformatf("waiting commits took %0d COMMIT reads, more than two transfers (%0d each)", burst_polls,
                     single_polls));
    end
    while (!fr[seq_a].input_done) begin
      @(posedge clk);
    end
    run_frames('{seq_b}, 1'b0);
    while (!fr[seq_a].status_done) begin
      @(posedge clk);
    end
    reg_read(AddrCtrl, value);
    drain();
  endtask

  // A snapshot that arrives about when a frame's first beat is accepted.
  // The offset counts clk cycles from the raise of the COMMIT request, so
  // offset 0 must take the previous configuration and offset 60 the new one.
  // All-zero frames are used because they decide in about 15,000 cycles.
  task automatic test_commit_race();
    int first = 4;
    int last = 18;
    logic [31:0] codes [8] = '{32'h1, 32'h2, 32'h3, 32'h6, 32'h5, 32'h0, 32'h7, 32'h4};
    logic [31:0] pending;
    int seqs [$];
    int offsets [$];
    void'($value$plusargs("race_first=%d", first));
    void'($value$plusargs("race_last=%d", last));
    power_on();
    pending = codes[0];
    seqs.push_back(generate_frame(1, 1, pending, 32'h100, ContentZero));
    offsets.push_back(-1);
    configure(seqs[0]);
    fork
      status_watch(seqs);
    join_none
    send_frame(seqs[0]);
    for (int d = first - 1; d <= last + 1; d++) begin
      int offset = (d == last + 1) ? 60 : (d == first - 1) ? 0 : d;
      logic [31:0] code = codes[(d - first + 2) % 8];
      int seq = generate_frame(1, 1, pending, 32'h100, ContentZero);
      alt_ctrl[seq] = code;
      alt_valid[seq] = 1'b1;
      fr[seq].check_latency = 1'b0;
      if (seqs.size() >= 2) begin
        wait_done(seqs[seqs.size() - 2]);
      end
      write_config(code, 32'h0101, 32'h100);
      fork
        reg_write(AddrCommit, 32'h1);
      join_none
      while (!(reg_req && reg_we && reg_addr == AddrCommit)) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      fork
        status_watch('{seq});
      join_none
      send_frame(seq);
      seqs.push_back(seq);
      offsets.push_back(offset);
      pending = code;
    end
    foreach (seqs[i]) begin
      while (!fr[seqs[i]].status_done) begin
        @(posedge clk);
      end
    end
    for (int i = 1; i < seqs.size(); i++) begin
      bit took_new = fr[seqs[i]].done && fr[seqs[i]].ctrl == alt_ctrl[seqs[i]];
      note($sformatf("first beat offered %0d clk cycles after the COMMIT request: frame %0d took the %s configuration",
                     offsets[i], seqs[i], took_new ? "new" : "previous"));
      if (offsets[i] == 0 && took_new) begin
        fail($sformatf("frame %0d took a snapshot that was committed after its first beat", seqs[i]));
      end
      if (offsets[i] >= 60 && !took_new) begin
        fail($sformatf("frame %0d started 60 cycles after the commit and took the previous configuration", seqs[i]));
      end
    end
    drain();
  endtask

  // Core reset alone in mid-traffic on every stream, then a bit-exact frame
  task automatic test_reset_core();
    int seq;
    int garbage;
    int final_seq;
    longint start;
    power_on(16, 4);

    // Reset with flt_valid held
    note("core reset while flt_ is held");
    seq = generate_frame(1, 1, 32'h7, 32'h100, ContentZero);
    configure(seq);
    flt_hold = 1'b1;
    send_frame(seq);
    start = cycle;
    while (!flt_valid && cycle - start < frame_limit) begin
      @(posedge clk);
    end
    if (!flt_valid) begin
      fail("flt_valid never rose");
    end
    repeat (300) @(posedge clk);
    core_reset(17);
    flt_hold = 1'b0;

    // Reset while the decision pass takes statistics
    note("core reset while sti_ is taken");
    seq = generate_frame(1, 1, 32'h7, 32'h100, ContentZero);
    configure(seq);
    send_frame(seq);
    start = cycle;
    while (fr[seq].sti_beats < 5 && cycle - start < frame_limit) begin
      @(posedge clk);
    end
    if (fr[seq].sti_beats < 5) begin
      fail("the decision pass never took statistics");
    end
    core_reset(16);

    // Reset with sto_tvalid held, and a beat offered in the first cycle after it
    note("core reset while sto_ is held, sample beat offered in the first cycle after");
    seq = generate_frame(2, 1, 32'h7, 32'h100, ContentBlur);
    garbage = generate_frame(2, 1, 32'h7, 32'h100, ContentBlur);
    configure(seq);
    sto_hold = 1'b1;
    fork
      send_frame(seq);
    join_none
    while (!sto_tvalid) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    core_reset(16);
    sto_hold = 1'b0;
    fork
      send_frame(garbage);
    join_none
    start = cycle;
    while (!fr[garbage].started && cycle - start < 10) begin
      @(posedge clk);
    end
    if (!fr[garbage].started) begin
      fail("the beat offered in the first cycle after the core reset was not taken within 9 edges");
    end

    // Reset in mid-block, then a bit-exact frame
    while (fr[garbage].started && !fr[garbage].aborted && !fr[garbage].input_done && blk_row < 30) begin
      @(posedge clk);
    end
    note("core reset in mid-block");
    core_reset(23 + $urandom % 8);
    if (case_name != "") begin
      load_case(case_name);
      final_seq = case_first_seq;
    end else begin
      final_seq = generate_frame(2, 1, 32'h7, 32'h100, ContentBlur, 64, 32);
    end
    run_frames('{final_seq});
    note($sformatf("smp_ready rose at most %0d edges after a core reset", ready_rise_worst));
    drain();
  endtask

  // Configuration reset alone in mid-traffic
  task automatic test_reset_cfg();
    int first;
    int second;
    int third;
    logic [31:0] value;
    int waited;
    int polls;
    power_on(30, 4);

    // Minimum reset alone, request raised in the first cycle after it
    note("configuration reset at its minimum length, request in the first cycle after");
    first = generate_frame(2, 1, 32'h5, 32'h0200, ContentZero);
    configure(first);
    reg_acquire();
    cfg_reset(4);
    reg_access(1'b0, AddrCtrl, '0, value, 1'b0, 4);
    reg_release();
    reg_read(AddrPicture, value);
    reg_read(AddrLambda, value);

    // The core keeps its pending configuration
    fork
      status_watch('{first});
    join_none
    fork
      send_frame(first);
    join_none
    while (!fr[first].input_done && blk_row < 40) begin
      @(posedge clk);
    end

    // Reset with a request waiting for its acknowledge
    note("configuration reset with a request raised");
    reg_acquire();
    fork
      cfg_reset(7);
    join_none
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    reg_access(1'b0, AddrLambda, '0, value, 1'b0, 7 + 4);
    reg_release();
    if (cfg_cycle - cfg_release_cycle > 4) begin
      fail($sformatf("a request held across the configuration reset was acknowledged %0d cycles after it",
                     cfg_cycle - cfg_release_cycle));
    end
    while (!fr[first].status_done) begin
      @(posedge clk);
    end

    // A waiting commit is cancelled
    note("configuration reset with a waiting commit");
    write_config(32'h3, 32'h0101, 32'h0100);
    reg_write(AddrCommit, 32'h1);
    reg_write(AddrCommit, 32'h1);
    cfg_reset(4);
    wait_commit_idle(polls);
    if (polls > 3) begin
      fail($sformatf("COMMIT busy for %0d reads after the reset cancelled it", polls));
    end

    // A status update that arrives during a reset is lost
    note("configuration reset across a status update");
    second = generate_frame(1, 1, 32'h6, 32'h0100, ContentZero);
    configure(second);
    send_frame(second);
    wait_done(second);
    cfg_reset(4 + 3 * (status_delay > 0 ? status_delay / 5 : 10) + 20);
    reg_read(AddrStatus, value);
    if (value != '0) begin
      fail($sformatf("STATUS reads %08h after a reset that covered its update", value));
    end
    repeat (200) @(posedge cfg_clk);
    reg_read(AddrStatus, value);
    if (value != '0) begin
      fail($sformatf("STATUS reads %08h, an update that arrived during the reset was kept", value));
    end
    reg_read(AddrSolves, value);
    if (value != '0) begin
      fail($sformatf("SOLVES reads %08h, an update that arrived during the reset was kept", value));
    end

    // The core counts on
    third = generate_frame(1, 1, 32'h7, 32'h0100, ContentZero);
    run_frames('{third});
    if (fr[third].status[7:0] != 8'd3) begin
      fail($sformatf("STATUS counts %0d frames decided after three frames", fr[third].status[7:0]));
    end
    drain();
  endtask

  // Reset positions swept across a COMMIT transfer
  task automatic test_reset_commit();
    int polls;
    int core_span = 40;
    int cfg_span = 60;
    int core_check = 14;
    int cfg_check = 20;
    int both_span = 48;
    int both_check = 9;
    void'($value$plusargs("core_span=%d", core_span));
    void'($value$plusargs("cfg_span=%d", cfg_span));
    void'($value$plusargs("core_check=%d", core_check));
    void'($value$plusargs("cfg_check=%d", cfg_check));
    void'($value$plusargs("both_span=%d", both_span));
    void'($value$plusargs("both_check=%d", both_check));
    power_on();

    // Core reset at each clk cycle from the COMMIT request on. The transfer
    // is under way during the reset at the checked points, so the core must
    // hold the snapshot afterwards.
    note("core reset swept across a COMMIT transfer");
    for (int d = 0; d <= core_span; d++) begin
      logic [31:0] code = 32'(1 + d % 7);
      bit frame_check = (d == core_check);
      write_config(code, 32'h0101, 32'(16 + d));
      fork
        reg_write(AddrCommit, 32'h1);
      join_none
      while (!(reg_req && reg_we && reg_addr == AddrCommit)) begin
        @(posedge clk);
      end
      repeat (d) @(posedge clk);
      core_reset(16);
      wait_commit_idle(polls);
      if (frame_check) begin
        int seq = generate_frame(1, 1, code, 32'(16 + d), ContentZero);
        note($sformatf("frame after a core reset %0d cycles into a commit", d));
        send_frame(seq);
        wait_done(seq);
        check_status(seq);
      end
    end

    // Configuration reset at each clk cycle from the COMMIT acknowledge on.
    // The core then holds either the snapshot or the configuration before it.
    note("configuration reset swept across a COMMIT transfer");
    commit_config(32'h7, 32'h0101, 32'h100);
    for (int d = 0; d <= cfg_span; d++) begin
      logic [31:0] code = 32'(1 + d % 7);
      logic [31:0] previous = 32'(1 + (d + 6) % 7);
      bit frame_check = (d == cfg_check);
      int acks;
      commit_config(previous, 32'h0101, 32'h100);
      write_config(code, 32'h0101, 32'h100);
      acks = commit_acks;
      fork
        reg_write(AddrCommit, 32'h1);
      join_none
      while (commit_acks == acks) begin
        @(posedge clk);
      end
      repeat (d) @(posedge clk);
      cfg_reset(4);
      wait_commit_idle(polls);
      if (polls > 3) begin
        fail($sformatf("COMMIT busy for %0d reads after a configuration reset", polls));
      end
      if (frame_check) begin
        int seq = generate_frame(1, 1, previous, 32'h100, ContentZero);
        alt_ctrl[seq] = code;
        alt_valid[seq] = 1'b1;
        note($sformatf("frame after a configuration reset %0d cycles into a commit", d));
        send_frame(seq);
        wait_done(seq);
        check_status(seq);
      end
    end

    // Both resets at their minimum lengths together, at each clk cycle from
    // the COMMIT acknowledge on. The configuration reset cancels the
    // transfer, so the registers read their reset values from the first
    // cycle after it, COMMIT reads idle, and the next commit gets through.
    note("both resets swept across a COMMIT transfer");
    for (int d = 0; d <= both_span; d++) begin
      logic [31:0] code = 32'(1 + d % 7);
      logic [31:0] value;
      int acks;
      write_config(code, 32'h0101, 32'(16 + d));
      acks = commit_acks;
      fork
        reg_write(AddrCommit, 32'h1);
      join_none
      while (commit_acks == acks) begin
        @(posedge clk);
      end
      repeat (d) @(posedge clk);
      fork
        core_reset(16);
        begin
          cfg_reset(4);
          reg_acquire();
          reg_access(1'b0, AddrCtrl, '0, value, 1'b0, 4);
          reg_release();
        end
      join
      reg_read(AddrCommit, value);
      if (value != '0) begin
        fail($sformatf("COMMIT reads %08h after both resets %0d cycles into a commit", value, d));
      end
      reg_read(AddrPicture, value);
      reg_read(AddrLambda, value);
      reg_read(AddrStatus, value);
      if (value != '0) begin
        fail($sformatf("STATUS reads %08h after both resets %0d cycles into a commit", value, d));
      end
      commit_config(code, 32'h0101, 32'h100);
      if (d == both_check) begin
        int seq = generate_frame(1, 1, code, 32'h100, ContentZero);
        note($sformatf("frame after both resets %0d cycles into a commit", d));
        send_frame(seq);
        wait_done(seq);
        check_status(seq);
      end
    end

    // Recover with a plain commit
    begin
      int seq = generate_frame(1, 1, 32'h7, 32'h100, ContentZero);
      run_frames('{seq});
    end
    drain();
  endtask

  // Reset positions swept across a status transfer
  task automatic test_reset_status();
    int cfg_span = 9;
    int core_span = 90;
    int cfg_step = 1;
    int core_step = 6;
    int seq;
    logic [31:0] value;
    logic [31:0] solves;
    logic [31:0] old_status;
    logic [31:0] old_solves;
    void'($value$plusargs("cfg_span=%d", cfg_span));
    void'($value$plusargs("core_span=%d", core_span));
    void'($value$plusargs("cfg_step=%d", cfg_step));
    void'($value$plusargs("core_step=%d", core_step));
    power_on();
    seq = generate_frame(1, 1, 32'h1, 32'h100, ContentZero);
    run_frames('{seq});
    note($sformatf("STATUS showed the frame %0d clk cycles after flt_last", status_delay));

    // Configuration reset at each cfg_clk cycle after flt_last
    for (int p = 0; p <= cfg_span; p += cfg_step) begin
      logic [31:0] expected;
      seq = generate_frame(1, 1, 32'(p % 2), 32'h100, ContentZero);
      configure(seq);
      send_frame(seq);
      wait_done(seq);
      expected = status_expected(seq);
      reg_acquire();
      repeat (p) @(posedge cfg_clk);
      cfg_reset(4);
      reg_access(1'b0, AddrStatus, '0, value, 1'b1, 4);
      reg_access(1'b0, AddrSolves, '0, solves, 1'b0);
      reg_release();
      if (!((value == '0 && solves == '0) || (value[19:0] == expected[19:0] && solves[31:16] == solves_expected(seq)))) begin
        fail($sformatf("configuration reset %0d cycles after flt_last: STATUS %08h SOLVES %08h, expected 0 or %05h",
                       p, value, solves, expected[19:0]));
      end
      old_status = value;
      repeat (60) @(posedge cfg_clk);
      reg_read(AddrStatus, value);
      reg_read(AddrSolves, solves);
      if (old_status != '0 && value != old_status) begin
        fail($sformatf("STATUS changed from %08h to %08h with no frame decided", old_status, value));
      end
      if (!((value == '0 && solves == '0) || (value[19:0] == expected[19:0] && solves[31:16] == solves_expected(seq)))) begin
        fail($sformatf("configuration reset %0d cycles after flt_last: later STATUS %08h SOLVES %08h", p, value,
                       solves));
      end
      note($sformatf("configuration reset %0d cycles after flt_last: update %s", p, value == '0 ? "lost" : "kept"));
      last_status = value;
      last_solves = solves;
    end

    // Core reset at each clk cycle from the frame's first flt_ beat on, since
    // the status update leaves the core before flt_last
    for (int q = 0; q <= core_span; q += core_step) begin
      logic [31:0] expected;
      seq = generate_frame(1, 1, 32'((q / core_step) % 2), 32'h100, ContentZero);
      configure(seq);
      send_frame(seq);
      while (!(flt_valid && flt_ready) && !fr[seq].aborted) begin
        @(posedge clk);
      end
      repeat (q + 1) @(posedge clk);
      expected = status_expected(seq);
      old_status = last_status;
      old_solves = last_solves;
      core_reset(16);
      repeat (80) @(posedge cfg_clk);
      reg_read(AddrStatus, value);
      reg_read(AddrSolves, solves);
      if (!((value == old_status && solves == old_solves) ||
            (value[19:0] == expected[19:0] && solves[31:16] == solves_expected(seq)))) begin
        fail($sformatf("core reset %0d cycles after the first flt_ beat: STATUS %08h SOLVES %08h, expected the old %08h or %05h",
                       q, value, solves, old_status, expected[19:0]));
      end
      note($sformatf("core reset %0d cycles after the first flt_ beat (flt_last %s): update %s", q,
                     fr[seq].done ? "sent" : "not sent", value == old_status ? "not taken" : "taken"));
      last_status = value;
      last_solves = solves;
    end

    // Recover with a plain frame
    seq = generate_frame(1, 1, 32'h7, 32'h100, ContentZero);
    run_frames('{seq});
    drain();
  endtask

  // Configuration reset against a COMMIT request that is raised lag cycles
  // after cfg_rst_n falls. The acknowledge is due on the reset edge at lag 1,
  // or at lag -1 in test mode. In test mode the reset falls one cycle later,
  // so that lag -2 can acknowledge on the last edge before the reset edge.
  // The master is not reset with the block and takes reg_ack on any edge.
  task automatic reset_edge_commit(bit test);
    int armed = 0;
    int lead = test ? 1 : 0;
    note(test ? "configuration reset against a COMMIT request in test mode" :
                "configuration reset against a COMMIT request");
    for (int lag = -1 - lead; lag <= 2 - lead; lag++) begin
      logic [31:0] value;
      int waited = 0;
      int resets = cfg_resets;
      bit early = 1'b0;
      bit last_before;
      int ack_edge;
      int ack_delay;
      int polls;
      commit_config(32'h7, 32'h0101, 32'h100);
      write_config(32'h2, 32'h0101, 32'h40);
      reg_acquire();
      cfg_align();
      test_mode = test;
      edge_reg_armed = 1'b0;
      fork
        begin
          repeat (lead) @(negedge cfg_clk);
          cfg_reset(4);
        end
        begin
          repeat (lead + 1 + lag) @(negedge cfg_clk);
          reg_req = 1'b1;
          reg_we = 1'b1;
          reg_addr = AddrCommit;
          reg_wdata = 32'h1;
          do begin
            @(posedge cfg_clk);
            waited++;
          end while (!reg_ack && waited < 24);
          early = cfg_resets == resets;
          @(negedge cfg_clk);
          reg_req = 1'b0;
        end
      join
      ack_edge = edge_ack_edge;
      ack_delay = int'(cfg_cycle - cfg_release_cycle);
      last_before = test ? early : ack_edge == 1;
      armed += edge_reg_armed;

      if (waited >= 24) begin
        fail($sformatf("lag %0d: COMMIT request held across a configuration reset never acknowledged", lag));
        reg_release();
      end else if (!early && (ack_edge < 0 || ack_edge >= reset_edge_index())) begin
        // Check that a commit acknowledged after the reset was taken
        reg_access(1'b0, AddrCommit, '0, value);
        reg_release();
        note($sformatf("lag %0d: COMMIT acknowledged %s, COMMIT then reads %08h%s", lag,
                       ack_edge < 0 ? string'("after the reset") :
                                      $sformatf("on cfg_clk edge %0d of the reset", ack_edge + 1),
                       value, edge_reg_armed ? string'(", reg_ack was due on the reset edge") : string'("")));
        if (value[1:0] == 2'b00) begin
          fail($sformatf("lag %0d: COMMIT reads %08h right after its acknowledged write, the commit was lost", lag,
                         value));
        end
        if (ack_edge < 0 && ack_delay > 4) begin
          fail($sformatf("lag %0d: COMMIT held across the reset acknowledged %0d cfg_clk cycles after it", lag,
                         ack_delay));
        end
        wait_commit_idle(polls);
      end else begin
        reg_release();
        note($sformatf("lag %0d: COMMIT acknowledged %s, before the reset edge", lag,
                       early ? string'("before cfg_rst_n fell") :
                               $sformatf("on cfg_clk edge %0d of the reset", ack_edge + 1)));
        wait_commit_idle(polls);

        // Check that a commit acknowledged on the last edge before the reset
        // edge brought its staged configuration to the core
        if (last_before) begin
          int seq = generate_frame(1, 1, 32'h2, 32'h40, ContentZero, 8, 8);
          send_frame(seq);
          wait_done(seq);
          if (!fr[seq].done) begin
            fail($sformatf("frame %0d after a COMMIT acknowledged just before the reset edge was never decided", seq));
          end else begin
            note($sformatf("frame %0d decided with luma_on %0b under the committed CTRL 2", seq, fr[seq].header[8]));
          end
        end
      end

      // Leave test mode long after the reset, with both synchronizers settled
      test_mode = 1'b0;
    end
    if (armed == 0) begin
      fail(test ? "no configuration reset met a COMMIT acknowledge due on its reset edge in test mode" :
                  "no configuration reset met a COMMIT acknowledge due on its reset edge");
    end
  endtask

  // Core reset during a pass's statistics read-back, delay cycles after a
  // beat, with the DMA keeping its beat on offer. The pass's next sti_tready
  // pulse is due on the reset edge at delay 2, or at delay 1 in test mode.
  task automatic reset_edge_sti(bit test);
    int armed = 0;
    note(test ? "core reset against a statistics beat in test mode" : "core reset against a statistics beat");
    sti_offer_in_reset = 1'b1;
    for (int delay = 0; delay < 3; delay++) begin
      int seq = generate_frame(1, 1, 32'h7, 32'h100, ContentZero, 8, 8);
      longint start;
      configure(seq);
      edge_sti_beats = 0;
      send_frame(seq);
      test_mode = test;
      start = cycle;
      while (!(edge_sti_beats >= 4 && edge_sti_cycle == cycle - 1) && cycle - start < frame_limit) begin
        @(negedge clk);
      end
      if (edge_sti_beats < 4) begin
        fail($sformatf("frame %0d: the decision pass never took statistics", seq));
        test_mode = 1'b0;
        break;
      end
      repeat (delay) @(negedge clk);
      edge_sti_armed = 1'b0;
      core_reset(16);
      armed += edge_sti_armed;
      note($sformatf("rst_n first sampled low %0d edges after a sti_ beat, sti_ beats taken %0d, sti_tready %s",
                     delay + 2, edge_sti_beats, edge_sti_armed ? string'("due on the reset edge") : string'("not due")));

      // Leave test mode once the synchronizers have settled
      repeat (4) @(negedge clk);
      test_mode = 1'b0;
    end
    sti_offer_in_reset = 1'b0;
    if (armed == 0) begin
      fail(test ? "no core reset met a sti_tready pulse due on its reset edge in test mode" :
                  "no core reset met a sti_tready pulse due on its reset edge");
    end
  endtask

  // Core reset with a frame's header held on flt_, flt_ready rising lead
  // cycles before rst_n falls
  task automatic reset_edge_flt(bit test);
    int armed = 0;
    note(test ? "core reset against a flt_ beat in test mode" : "core reset against a flt_ beat");
    for (int lead = 0; lead <= 2; lead++) begin
      int seq = generate_frame(1, 1, 32'h7, 32'h100, ContentZero, 8, 8);
      longint start;
      configure(seq);
      flt_hold = 1'b1;
      send_frame(seq);
      start = cycle;
      while (!flt_valid && cycle - start < frame_limit) begin
        @(negedge clk);
      end
      if (!flt_valid) begin
        fail($sformatf("frame %0d: flt_valid never rose", seq));
        flt_hold = 1'b0;
        break;
      end
      repeat (4) @(negedge clk);
      test_mode = test;
      edge_flt_beats = 0;
      edge_flt_armed = 1'b0;
      repeat (4) @(negedge clk);
      fork
        begin
          repeat (2 - lead) @(negedge clk);
          flt_hold = 1'b0;
        end
        begin
          @(negedge clk);
          core_reset(16);
        end
      join
      armed += edge_flt_armed;
      note($sformatf("flt_ready up %0d cycles before rst_n fell, flt_ beats taken %0d, flt_valid %s", lead,
                     edge_flt_beats, edge_flt_armed ? string'("due on the reset edge") : string'("not due")));

      // Leave test mode once the synchronizers have settled
      repeat (4) @(negedge clk);
      test_mode = 1'b0;
    end
    if (armed == 0) begin
      fail(test ? "no core reset met a flt_ beat due on its reset edge in test mode" :
                  "no core reset met a flt_ beat due on its reset edge");
    end
  endtask

  // Both resets falling together, with a frame's header held on flt_ and a
  // COMMIT request raised at the cfg_clk falling edge lag cycles after the
  // first one that follows the fall. At lag 0 the acknowledge is due on the
  // configuration reset edge. In every round flt_ready rises so that the
  // header is due on the core reset edge.
  task automatic reset_edge_both();
    int reg_armed = 0;
    int flt_armed = 0;
    note("both resets against a COMMIT request and a flt_ header");
    for (int lag = -2; lag <= 0; lag++) begin
      int seq = generate_frame(1, 1, 32'h7, 32'h100, ContentZero, 8, 8);
      logic [31:0] value;
      int waited = 0;
      int ack_edge;
      int ack_delay;
      int polls;
      longint start;
      configure(seq);
      flt_hold = 1'b1;
      send_frame(seq);
      start = cycle;
      while (!flt_valid && cycle - start < frame_limit) begin
        @(negedge clk);
      end
      if (!flt_valid) begin
        fail($sformatf("frame %0d: flt_valid never rose", seq));
        flt_hold = 1'b0;
        break;
      end

      // Stage a configuration for the request
      write_config(32'h2, 32'h0101, 32'h40);
      reg_acquire();
      cfg_align();
      edge_reg_armed = 1'b0;
      edge_flt_armed = 1'b0;
      edge_flt_beats = 0;
      fork
        begin
          repeat (lag + 2) @(negedge cfg_clk);
          reg_req = 1'b1;
          reg_we = 1'b1;
          reg_addr = AddrCommit;
          reg_wdata = 32'h1;
          do begin
            @(posedge cfg_clk);
            waited++;
          end while (!reg_ack && waited < 24);
          @(negedge cfg_clk);
          reg_req = 1'b0;
        end
        begin
          // Drop both resets at a clk falling edge early in the low half of
          // cfg_clk, so that neither clock has a rising edge at that time
          @(negedge cfg_clk);
          do begin
            @(negedge clk);
          end while ($realtime - cfg_fall_time < 0.1);
          fork
            core_reset(16, 1'b1);
            cfg_reset(4, 1'b1);
            begin
              @(negedge clk);
              flt_hold = 1'b0;
            end
          join
        end
      join
      ack_edge = edge_ack_edge;
      ack_delay = int'(cfg_cycle - cfg_release_cycle);
      reg_armed += edge_reg_armed;
      flt_armed += edge_flt_armed;
      note($sformatf("lag %0d: COMMIT acknowledged %s, COMMIT %s, flt_ beats taken %0d, flt_valid %s", lag,
                     ack_edge < 0 ? string'("after the resets") :
                                    $sformatf("on cfg_clk edge %0d of the reset", ack_edge + 1),
                     edge_reg_armed ? string'("due on the reset edge") : string'("not due"), edge_flt_beats,
                     edge_flt_armed ? string'("due on the reset edge") : string'("not due")));

      if (waited >= 24) begin
        fail($sformatf("lag %0d: COMMIT request held across both resets never acknowledged", lag));
        reg_release();
      end else if (ack_edge < 0 || ack_edge >= reset_edge_index()) begin
        // Check that a commit acknowledged after the resets was taken
        reg_access(1'b0, AddrCommit, '0, value);
        reg_release();
        if (value[1:0] == 2'b00) begin
          fail($sformatf("lag %0d: COMMIT reads %08h right after its acknowledged write, the commit was lost", lag,
                         value));
        end
        if (ack_delay > 4) begin
          fail($sformatf("lag %0d: COMMIT held across both resets acknowledged %0d cfg_clk cycles after them", lag,
                         ack_delay));
        end
        wait_commit_idle(polls);
      end else begin
        reg_release();
        wait_commit_idle(polls);
      end
    end
    if (reg_armed == 0) begin
      fail("no pair of resets met a COMMIT acknowledge due on the configuration reset edge");
    end
    if (flt_armed == 0) begin
      fail("no pair of resets met a flt_ header due on the core reset edge");
    end
  endtask

  // Each reset met by a handshake due on the edge at which the domain is reset
  task automatic reset_edge_sweeps();
    edge_watch = 1'b1;
    reset_edge_commit(1'b0);
    reset_edge_commit(1'b1);
    reset_edge_sti(1'b0);
    reset_edge_sti(1'b1);
    reset_edge_flt(1'b0);
    reset_edge_flt(1'b1);
    reset_edge_both();
    edge_watch = 1'b0;

    // Recover with a plain frame
    begin
      int seq = generate_frame(1, 1, 32'h5, 32'h100, ContentZero, 8, 8);
      run_frames('{seq});
    end
    drain();
  endtask

  task automatic test_reset_edge();
    power_on();
    reset_edge_sweeps();
  endtask
