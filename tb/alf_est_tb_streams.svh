// Frames, statistics DMA and stream checks

  typedef struct {
    int          width;
    int          height;
    logic [31:0] ctrl;
    logic [31:0] lambda;
    int          beat_first;
    int          beat_count;
    int          case_frame;
    int          sto_first;
    int          flt_first;
    int          flt_count;
    logic [31:0] exp_status;
    logic [31:0] exp_solves;
    bit          check_latency;
    bit          corrupt_tlast;
    bit          starved;
    bit          nonzero;
    bit          check_chroma;
    int          number;
    longint      first_cycle;
    longint      last_cycle;
    longint      flt_cycle;
    bit          started;
    bit          input_done;
    bit          done;
    bit          aborted;
    bit          status_done;
    int          sto_beats;
    int          sti_beats;
    bit          sti_opened;
    longint      sti_open_cycle;
    longint      sti_last_cycle;
    logic [63:0] header;
    logic [31:0] status;
    logic [31:0] solves;
  } frame_t;

  frame_t fr [MaxFrames];
  int     frame_count = 0;

  // A second configuration that a frame may take where a test races a commit
  logic [31:0] alt_ctrl [MaxFrames];
  bit          alt_valid [MaxFrames];

  // Case data from the reference model
  logic [47:0]  beat_mem [MaxBeats];
  logic [127:0] sto_mem [MaxSto];
  logic [64:0]  flt_mem [MaxFlt];
  logic [31:0]  case_count_mem [1];
  logic [31:0]  case_frame_mem [5 * MaxFrames];
  logic [31:0]  case_status_mem [2 * MaxFrames];
  int           case_frames = 0;
  int           case_first_seq = 0;
  int           gen_ptr = 0;

  // Source gap of a starved frame, in percent of cycles
  localparam int StarvedGapPct = 85;

  // Stream options that tests set
  bit     stall_mode = 1'b0;
  int     smp_gap_pct = 0;
  bit     random_inputs = 1'b0;
  bit     flt_hold = 1'b0;
  bit     sto_hold = 1'b0;
  longint sto_hold_until = 0;
  int     hold_seq = -1;
  int     hold_ctu = -1;
  int     hold_cycles = 10_000;
  bit     hold_done = 1'b0;
  int     sti_pace = 0;
  bit     sti_offer_in_reset = 1'b0;

  // Hold of the first flag beat of a frame
  int     flag_hold_seq = -1;
  int     flag_hold_cycles = 100;
  longint flag_hold_until = -1;
  bit     flag_hold_started = 1'b0;
  bit     flag_hold_done = 1'b0;
  int     flag_hold_offered = 0;

  // Input side
  int  drive_seq = 0;
  int  in_seq = -1;
  int  in_ctu = 0;
  int  next_number = 0;
  bit  expect_first = 1'b1;
  int  accepted_beats = 0;

  // Block assembly for the reference sums
  logic [9:0] blk_rec [70 * 70];
  logic [9:0] blk_org [64 * 64];
  int         blk_row = 0;
  int         blk_col = 0;
  int         blk_width = 0;

  longint unsigned ctu_sum [Slots][MaxCtus][54];
  longint unsigned chroma_sum [Slots][2][54];
  int              ctu_windows [Slots][MaxCtus];
  logic [127:0]    ref_sto_q [$];

  // Statistics DMA
  logic [128:0] dma_mem [Slots][MaxCtus * 18];
  longint       sto_block_cycle [Slots][MaxCtus];
  int           sto_seq = 0;
  int           sto_index = 0;
  int           sti_seq = 0;
  int           sti_index = 0;

  // Filter stream
  logic [64:0] flt_buf [MaxFltBeats];
  int          flt_seq = 0;
  int          flt_index = 0;
  int          frames_done = 0;

  localparam int RasterToIndex [16] = '{0, 1, 4, 5, 15, 2, 3, 6, 14, 11, 10, 7, 13, 12, 9, 8};

  function automatic int slot_of(int seq);
    return seq % Slots;
  endfunction

  function automatic int ctus_of(int seq);
    return fr[seq].width * fr[seq].height;
  endfunction

  function automatic logic [31:0] picture_of(int seq);
    return {16'h0, 8'(fr[seq].height), 8'(fr[seq].width)};
  endfunction

  function automatic void streams_clear();
    for (int s = 0; s < frame_count; s++) begin
      if (!fr[s].done) begin
        fr[s].aborted = 1'b1;
      end
    end
    sto_seq = frame_count;
    sto_index = 0;
    sti_seq = frame_count;
    sti_index = 0;
    flt_seq = frame_count;
    flt_index = 0;
    ref_sto_q.delete();
    blk_row = 0;
    blk_col = 0;
    in_seq = -1;
    next_number = 0;
    expect_first = 1'b1;
  endfunction

  function automatic int new_frame(int width, int height, logic [31:0] ctrl, logic [31:0] lambda);
    int seq = frame_count;
    if (seq >= MaxFrames) begin
      fail("too many frames");
      return 0;
    end
    frame_count++;
    fr[seq] = '{default: 0};
    fr[seq].width = width;
    fr[seq].height = height;
    fr[seq].ctrl = ctrl;
    fr[seq].lambda = lambda;
    fr[seq].case_frame = -1;
    fr[seq].check_latency = 1'b1;
    alt_valid[seq] = 1'b0;
    return seq;
  endfunction

  // Load a case written by the reference model; every frame becomes a bench frame
  task automatic load_case(string name);
    string dir = {"tests/cases/", name, "/"};
    int fd;
    int beat_first = 0;
    int sto_first = 0;
    int flt_first = 0;
    fd = $fopen({dir, "count.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s not found under tests/cases", name));
      return;
    end
    $fclose(fd);
    $readmemh({dir, "count.hex"}, case_count_mem);
    $readmemh({dir, "frames.hex"}, case_frame_mem);
    $readmemh({dir, "smp.hex"}, beat_mem);
    $readmemh({dir, "sto.hex"}, sto_mem);
    $readmemh({dir, "flt.hex"}, flt_mem);
    $readmemh({dir, "status.hex"}, case_status_mem);
    case_frames = case_count_mem[0];
    case_first_seq = frame_count;
    for (int f = 0; f < case_frames; f++) begin
      logic [31:0] picture = case_frame_mem[5 * f + 1];
      int seq = new_frame(int'(picture[7:0]), int'(picture[15:8]), case_frame_mem[5 * f], case_frame_mem[5 * f + 2]);
      fr[seq].case_frame = f;
      fr[seq].beat_first = beat_first;
      fr[seq].beat_count = case_frame_mem[5 * f + 3];
      fr[seq].sto_first = sto_first;
      fr[seq].flt_first = flt_first;
      fr[seq].flt_count = case_frame_mem[5 * f + 4];
      fr[seq].exp_status = case_status_mem[2 * f];
      fr[seq].exp_solves = case_status_mem[2 * f + 1];
      beat_first += fr[seq].beat_count;
      sto_first += 18 * ctus_of(seq);
      flt_first += fr[seq].flt_count;
    end
    gen_ptr = beat_first;
    note($sformatf("case %s: %0d frames, %0d sample beats", name, case_frames, beat_first));
  endtask

  // Generate one bordered block. The original is a fixed small filter of the
  // reconstruction that changes with kind, so that regions differ and the
  // filters are far from the identity.
  function automatic void generate_block(int comp, int w, int h, int kind, int content,
                                         bit first, bit last);
    int bw = w + 6;
    int bh = h + 6;
    logic [9:0] rec [70 * 70];
    logic [9:0] org [64 * 64];
    for (int i = 0; i < bw * bh; i++) begin
      case (content)
        ContentZero: rec[i] = '0;
        ContentFlat: rec[i] = (comp == 0) ? 10'd600 : 10'd300;
        default:     rec[i] = 10'($urandom % 1024);
      endcase
    end
    for (int y = 0; y < h; y++) begin
      for (int x = 0; x < w; x++) begin
        int centre = (y + 3) * bw + x + 3;
        int value;
        case (content)
          ContentZero:  value = 0;
          ContentFlat:  value = (comp == 0) ? 603 : 297;
          ContentNoise: value = $urandom % 1024;
          default: begin
            case (kind)
              0: value = (rec[centre - 1] + 2 * rec[centre] + rec[centre + 1] + 2) / 4;
              1: value = (rec[centre - bw] + 2 * rec[centre] + rec[centre + bw] + 2) / 4;
              2: value = rec[centre];
              default: value = (rec[centre - bw - 1] + 2 * rec[centre] + rec[centre + bw + 1] + 2) / 4;
            endcase
          end
        endcase
        org[y * w + x] = 10'(value);
      end
    end
    pack_block(comp, w, h, rec, org, first, last);
  endfunction

  // Store one bordered block as sample beats
  function automatic void pack_block(int comp, int w, int h, logic [9:0] rec [70 * 70], logic [9:0] org [64 * 64],
                                     bit first, bit last);
    int bw = w + 6;
    int bh = h + 6;
    for (int r = 0; r < bh; r++) begin
      for (int c = 0; c < bw; c += 2) begin
        logic [47:0] beat = '0;
        beat[9:0] = rec[r * bw + c];
        beat[19:10] = rec[r * bw + c + 1];
        if (r >= 6 && c >= 6) begin
          beat[29:20] = org[(r - 6) * w + c - 6];
          beat[39:30] = org[(r - 6) * w + c - 5];
        end
        beat[40] = (c == bw - 2);
        beat[41] = (c == bw - 2) && (r == bh - 1);
        beat[42] = first && r == 0 && c == 0;
        beat[43] = last && (c == bw - 2) && (r == bh - 1);
        beat[45:44] = 2'(comp);
        beat_mem[gen_ptr] = beat;
        gen_ptr++;
      end
    end
  endfunction

  // Generate a frame; edge_w and edge_h give the luma size of the right
  // column and the bottom row of CTUs
  function automatic int generate_frame(int width, int height, logic [31:0] ctrl, logic [31:0] lambda,
                                        int content, int edge_w = 64, int edge_h = 64);
    int seq = new_frame(width, height, ctrl, lambda);
    fr[seq].beat_first = gen_ptr;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        int w = (x == width - 1) ? edge_w : 64;
        int h = (y == height - 1) ? edge_h : 64;
        bit last = (x == width - 1) && (y == height - 1);
        generate_block(0, w, h, (x + 2 * y + seq) % 4, content, x == 0 && y == 0, 1'b0);
        generate_block(1, w / 2, h / 2, 0, content, 1'b0, 1'b0);
        generate_block(2, w / 2, h / 2, 1, content, 1'b0, last);
      end
    end
    fr[seq].beat_count = gen_ptr - fr[seq].beat_first;
    return seq;
  endfunction

  // Sums of one block, term order as on sto_
  function automatic void block_sums(int bw, int bh, output longint unsigned sums [54], output int windows);
    int w = bw - 6;
    windows = 0;
    for (int t = 0; t < 54; t++) begin
      sums[t] = 0;
    end
    for (int y = 3; y < bh - 3; y++) begin
      for (int x = 3; x < bw - 3; x++) begin
        longint unsigned s [9];
        longint unsigned o;
        int t = 0;
        int base = y * bw + x;
        s[0] = blk_rec[base - 3 * bw] + blk_rec[base + 3 * bw];
        s[1] = blk_rec[base - 2 * bw] + blk_rec[base + 2 * bw];
        s[2] = blk_rec[base - bw - 1] + blk_rec[base + bw + 1];
        s[3] = blk_rec[base - bw] + blk_rec[base + bw];
        s[4] = blk_rec[base - bw + 1] + blk_rec[base + bw - 1];
        s[5] = blk_rec[base - 3] + blk_rec[base + 3];
        s[6] = blk_rec[base - 2] + blk_rec[base + 2];
        s[7] = blk_rec[base - 1] + blk_rec[base + 1];
        s[8] = blk_rec[base];
        o = blk_org[(y - 3) * w + x - 3];
        for (int i = 0; i < 9; i++) begin
          for (int j = i; j < 9; j++) begin
            sums[t] += s[i] * s[j];
            t++;
          end
        end
        for (int i = 0; i < 9; i++) begin
          sums[45 + i] += s[i] * o;
        end
        windows++;
      end
    end
  endfunction

  // Take one accepted sample beat into the reference
  function automatic void accept_beat(logic [47:0] beat);
    bit row_last = beat[40];
    bit block_last = beat[41];
    bit frame_first = beat[42];
    bit frame_last = beat[43];
    int comp = beat[45:44];
    if (expect_first && !frame_first) begin
      fail("sample beat without frame_first where a frame must start");
    end
    if (frame_first) begin
      in_seq = drive_seq;
      in_ctu = 0;
      expect_first = 1'b0;
      fr[in_seq].started = 1'b1;
      fr[in_seq].first_cycle = cycle;
      fr[in_seq].number = next_number;
      next_number++;
      for (int n = 0; n < ctus_of(in_seq) && n < MaxCtus; n++) begin
        ctu_windows[slot_of(in_seq)][n] = 0;
      end
      for (int c = 0; c < 2; c++) begin
        for (int t = 0; t < 54; t++) begin
          chroma_sum[slot_of(in_seq)][c][t] = 0;
        end
      end
    end
    if (in_seq < 0) begin
      return;
    end
    accepted_beats++;
    if (beat[39:0] != '0) begin
      fr[in_seq].nonzero = 1'b1;
    end
    blk_rec[blk_row * 70 + blk_col] = beat[9:0];
    blk_rec[blk_row * 70 + blk_col + 1] = beat[19:10];
    if (blk_row >= 6 && blk_col >= 6) begin
      blk_org[(blk_row - 6) * 64 + blk_col - 6] = beat[29:20];
      blk_org[(blk_row - 6) * 64 + blk_col - 5] = beat[39:30];
    end
    blk_col += 2;
    if (row_last) begin
      blk_width = blk_col;
      blk_col = 0;
      blk_row++;
    end
    if (block_last) begin
      finish_block(comp, blk_width, blk_row);
      blk_row = 0;
    end
    if (frame_last) begin
      fr[in_seq].input_done = 1'b1;
      fr[in_seq].last_cycle = cycle;
      if (in_ctu != ctus_of(in_seq)) begin
        fail($sformatf("frame %0d carried %0d luma blocks for a %0dx%0d picture", in_seq, in_ctu,
                       fr[in_seq].width, fr[in_seq].height));
      end
      expect_first = 1'b1;
    end
  endfunction

  // Repack the block with its own row length, then form its sums
  function automatic void finish_block(int comp, int bw, int bh);
    longint unsigned sums [54];
    int windows;
    int slot = slot_of(in_seq);
    logic [9:0] packed_rec [70 * 70];
    logic [9:0] packed_org [64 * 64];
    int w = bw - 6;
    for (int r = 0; r < bh; r++) begin
      for (int c = 0; c < bw; c++) begin
        packed_rec[r * bw + c] = blk_rec[r * 70 + c];
      end
    end
    for (int r = 0; r < bh - 6; r++) begin
      for (int c = 0; c < w; c++) begin
        packed_org[r * w + c] = blk_org[r * 64 + c];
      end
    end
    blk_rec = packed_rec;
    blk_org = packed_org;
    block_sums(bw, bh, sums, windows);
    if (comp == 0) begin
      if (in_ctu < MaxCtus) begin
        for (int t = 0; t < 54; t++) begin
          ctu_sum[slot][in_ctu][t] = sums[t];
        end
        ctu_windows[slot][in_ctu] += windows;
      end
      for (int b = 0; b < 18; b++) begin
        ref_sto_q.push_back({2'b00, sums[3 * b + 2][41:0], sums[3 * b + 1][41:0], sums[3 * b][41:0]});
      end
      in_ctu++;
    end else begin
      if (in_ctu > 0 && in_ctu <= MaxCtus) begin
        ctu_windows[slot][in_ctu - 1] += windows;
      end
      for (int t = 0; t < 54; t++) begin
        chroma_sum[slot][comp - 1][t] += sums[t] >> 2;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (core_armed && rst_n && !core_abort && smp_valid && smp_ready) begin
      accept_beat(smp_data);
    end
  end

  // Drive one frame on smp_ from falling edges; valid never drops before
  // its beat is taken. A starved frame comes slower than the array takes
  // windows, so the row streams catch up with the line buffer writer and
  // read up to their bounds before the block is complete.
  task automatic send_frame(int seq);
    int i = 0;
    bit offered = 1'b0;
    int gap_pct = fr[seq].starved ? StarvedGapPct : smp_gap_pct;
    clk_align();
    drive_seq = seq;
    while (i < fr[seq].beat_count) begin
      if (core_abort) begin
        break;
      end
      if (!offered && gap_pct > 0 && ($urandom % 100) < gap_pct) begin
        smp_valid = 1'b0;
        @(negedge clk);
        continue;
      end
      smp_valid = 1'b1;
      smp_data = beat_mem[fr[seq].beat_first + i];
      offered = 1'b1;
      @(posedge clk);
      if (smp_ready && !core_abort) begin
        i++;
        offered = 1'b0;
      end
      @(negedge clk);
    end
    smp_valid = 1'b0;
  endtask

  // sto_ check and store
  function automatic void sto_beat();
    int seq = sto_seq;
    int slot;
    int ctu;
    logic [127:0] expected;
    if (seq >= frame_count || !fr[seq].started || fr[seq].aborted) begin
      fail("sto_ beat with no frame in progress");
      return;
    end
    slot = slot_of(seq);
    ctu = sto_index / 18;
    if (sto_tlast != (sto_index % 18 == 17)) begin
      fail($sformatf("frame %0d CTU %0d sto_ beat %0d: tlast %0b", seq, ctu, sto_index % 18, sto_tlast));
    end
    if (ref_sto_q.size() == 0) begin
      fail($sformatf("frame %0d CTU %0d: sto_ beat before its luma block ended", seq, ctu));
    end else begin
      expected = ref_sto_q.pop_front();
      if (sto_tdata !== expected) begin
        fail($sformatf("frame %0d CTU %0d sto_ beat %0d: %032h, sums give %032h", seq, ctu, sto_index % 18,
                       sto_tdata, expected));
      end
    end
    if (fr[seq].case_frame >= 0 && sto_tdata !== sto_mem[fr[seq].sto_first + sto_index]) begin
      fail($sformatf("frame %0d CTU %0d sto_ beat %0d: %032h, model gives %032h", seq, ctu, sto_index % 18,
                     sto_tdata, sto_mem[fr[seq].sto_first + sto_index]));
    end
    if (sto_index % 18 == 0 && ctu < MaxCtus) begin
      sto_block_cycle[slot][ctu] = cycle;
    end
    if (sto_index < MaxCtus * 18) begin
      dma_mem[slot][sto_index] = {sto_tlast, sto_tdata};
    end
    sto_index++;
    fr[seq].sto_beats = sto_index;
    if (sto_index == 18 * ctus_of(seq)) begin
      sto_seq++;
      sto_index = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (core_armed && rst_n && !core_abort && sto_tvalid && sto_tready) begin
      sto_beat();
    end
  end

  // Keep the Cr beat of frame flag_hold_seq on flt_ until flag_hold_cycles
  // after the DMA has delivered 64 CTUs, so that the output unit cannot
  // take the first flag beat while the pass has CTU 64 offered on sti_. The
  // pass starts when the Cr beat is loaded. Ready drops for a cycle after
  // each beat of the frame, because the bench's beat count moves on the
  // edge of the transfer and ready must already be low at the next edge.
  function automatic bit flag_holding();
    int seq = flag_hold_seq;
    if (seq < 0 || flag_hold_done || flt_seq != seq) begin
      return 1'b0;
    end
    if (flt_valid && flt_ready) begin
      return 1'b1;
    end
    if (!flt_valid || flt_index < 2 || flt_index != 3 + int'(flt_buf[0][15:11])) begin
      return 1'b0;
    end
    if (!flag_hold_started) begin
      flag_hold_started = 1'b1;
      note($sformatf("flt_ready held low on the Cr beat of frame %0d", seq));
    end
    if (sti_seq > seq || (sti_seq == seq && sti_index >= 18 * 64)) begin
      if (flag_hold_until < 0) begin
        flag_hold_until = cycle + flag_hold_cycles;
      end else if (cycle >= flag_hold_until) begin
        flag_hold_done = 1'b1;
        note($sformatf("flt_ready released after 64 CTUs of frame %0d; sti_ offered CTU 64 for %0d cycles",
                       seq, flag_hold_offered));
        return 1'b0;
      end
      if (sti_tvalid) begin
        flag_hold_offered++;
      end
    end
    return 1'b1;
  endfunction

  // Ready inputs: random traffic, stall patterns and holds
  always @(posedge clk) begin
    if (random_inputs) begin
      sto_tready <= 1'($urandom);
      flt_ready <= 1'($urandom);
    end else begin
      if (!hold_done && hold_seq >= 0 && sto_seq == hold_seq && sto_index == 18 * hold_ctu && sto_tvalid) begin
        hold_done = 1'b1;
        sto_hold_until = cycle + hold_cycles;
        note($sformatf("sto_tready held low for %0d cycles at frame %0d CTU %0d", hold_cycles, hold_seq, hold_ctu));
      end
      if (sto_hold || cycle < sto_hold_until) begin
        sto_tready <= 1'b0;
      end else if (stall_mode) begin
        sto_tready <= ($urandom % 100) < 60;
      end else begin
        sto_tready <= 1'b1;
      end
      if (flt_hold || flag_holding()) begin
        flt_ready <= 1'b0;
      end else if (stall_mode) begin
        flt_ready <= ($urandom % 100) < 50;
      end else begin
        flt_ready <= 1'b1;
      end
    end
  end

  // Statistics DMA: replay a frame's stored beats in order on sti_
  function automatic bit sti_available();
    if (sti_seq >= frame_count || fr[sti_seq].aborted || !fr[sti_seq].started) begin
      return 1'b0;
    end
    return sti_index < fr[sti_seq].sto_beats;
  endfunction

  // With sti_pace set, offer beat k of a frame no earlier than sti_pace * k
  // cycles after sti_tready first rose for it. Beat 0 is offered as soon as
  // it is stored, because sti_tready never rises before sti_tvalid.
  function automatic bit sti_due();
    if (sti_pace == 0 || sti_index == 0) begin
      return 1'b1;
    end
    return cycle + 1 >= fr[sti_seq].sti_open_cycle + longint'(sti_pace) * sti_index;
  endfunction

  always @(posedge clk) begin
    if (random_inputs) begin
      sti_tvalid <= 1'($urandom);
      sti_tdata <= {$urandom, $urandom, $urandom, $urandom};
      sti_tlast <= 1'($urandom);
    end else if (sti_offer_in_reset && !rst_n && core_low_edges < 2) begin
      // Keep the beat on offer through the edge at which the core is reset,
      // as a DMA whose own reset takes effect later would
    end else if (!rst_n || core_abort || !core_armed) begin
      sti_tvalid <= 1'b0;
    end else begin
      if (sti_tready && !(sti_seq < frame_count && fr[sti_seq].input_done && !fr[sti_seq].aborted)) begin
        fail("sti_tready high with no decision pass that needs statistics");
      end
      if (sti_tready && sti_seq < frame_count && !fr[sti_seq].sti_opened) begin
        fr[sti_seq].sti_opened = 1'b1;
        fr[sti_seq].sti_open_cycle = cycle;
      end
      if (sti_tvalid && sti_tready) begin
        sti_index++;
        fr[sti_seq].sti_beats = sti_index;
        if (sti_index == 18 * ctus_of(sti_seq)) begin
          fr[sti_seq].sti_last_cycle = cycle;
          sti_seq++;
          sti_index = 0;
        end
      end
      if (!sti_tvalid || sti_tready) begin
        if (sti_available() && sti_due() && !(stall_mode && ($urandom % 100) < 40)) begin
          sti_tvalid <= 1'b1;
          sti_tdata <= dma_mem[slot_of(sti_seq)][sti_index][127:0];
          sti_tlast <= dma_mem[slot_of(sti_seq)][sti_index][128];
          if (fr[sti_seq].corrupt_tlast && sti_index == 17) begin
            sti_tlast <= 1'b0;
          end
        end else begin
          sti_tvalid <= 1'b0;
        end
      end
    end
  end

  // Luma gain of one CTU under a filter, as the CTU pass forms it
  function automatic longint ctu_gain(int slot, int ctu, int coef [9]);
    longint e [9][9];
    longint y [9];
    longint quadratic = 0;
    longint cross_sum = 0;
    int t = 0;
    for (int i = 0; i < 9; i++) begin
      for (int j = i; j < 9; j++) begin
        e[i][j] = longint'(ctu_sum[slot][ctu][t]);
        e[j][i] = e[i][j];
        t++;
      end
    end
    for (int i = 0; i < 9; i++) begin
      y[i] = longint'(ctu_sum[slot][ctu][45 + i]);
    end
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 9; j++) begin
        quadratic += longint'(coef[i]) * longint'(coef[j]) * e[i][j];
      end
      cross_sum += longint'(coef[i]) * y[i];
    end
    return quadratic - 128 * cross_sum - (4096 * e[8][8] - 8192 * y[8]);
  endfunction

  function automatic void unpack_coef(logic [63:0] beat, output int coef [9]);
    for (int k = 0; k < 8; k++) begin
      coef[k] = int'($signed(beat[7 * k +: 7]));
    end
    coef[8] = int'(beat[63:56]);
  endfunction

  // Group solve in the fixed-point steps of the specification
  typedef logic signed [127:0] wide_t;

  function automatic wide_t round_shift(wide_t value, int s);
    return (value + (wide_t'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic wide_t saturate(wide_t value, int bits);
    wide_t top = (wide_t'(1) <<< (bits - 1)) - 1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  function automatic int bit_length(wide_t value);
    for (int b = 126; b >= 0; b--) begin
      if (value[b]) begin
        return b + 1;
      end
    end
    return 0;
  endfunction

  function automatic int golomb_bits(int v);
    int code = (v > 0) ? 2 * v - 1 : -2 * v;
    int top = 0;
    while (((code + 1) >> (top + 1)) != 0) begin
      top++;
    end
    return 2 * top + 1;
  endfunction

  function automatic void spec_solve(input longint unsigned sums [54], input int lambda, output int coef [9],
                                     output longint cost, output longint id_cost, output bit [2:0] flags);
    wide_t a [9][9];
    wide_t ay [9];
    wide_t l [9][9];
    wide_t d [9];
    wide_t m [9];
    int    n [9];
    wide_t v [9];
    wide_t w [9];
    wide_t z [9];
    wide_t u [9];
    wide_t x [9];
    wide_t acc;
    wide_t f;
    wide_t g;
    wide_t q;
    wide_t p;
    int    shift = 0;
    int    top_bits = 0;
    int    t = 0;
    int    outer = 0;
    int    rate = 4;
    int    magnitude;
    bit    failed = 1'b0;
    flags = '0;

    // Normalize by one common shift
    for (int k = 0; k < 54; k++) begin
      if (bit_length(wide_t'(sums[k])) > top_bits) begin
        top_bits = bit_length(wide_t'(sums[k]));
      end
    end
    shift = (top_bits > 32) ? top_bits - 32 : 0;
    for (int i = 0; i < 9; i++) begin
      for (int j = i; j < 9; j++) begin
        a[i][j] = wide_t'(sums[t] >> shift) <<< 15;
        a[j][i] = a[i][j];
        t++;
      end
      ay[i] = wide_t'(sums[45 + i] >> shift);
    end
    acc = (((a[8][8] >>> 15) * 4096 - ay[8] * 8192) <<< shift) + (wide_t'(lambda * 12) <<< 8);
    id_cost = longint'(saturate(acc, 64));

    // Factorize, stopping at a failed pivot
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 9; j++) begin
        l[i][j] = (i == j) ? (wide_t'(1) <<< 31) : '0;
      end
    end
    for (int j = 0; j < 9 && !failed; j++) begin
      for (int k = 0; k < j; k++) begin
        v[k] = saturate(round_shift(l[j][k] * d[k], 31), 48);
      end
      for (int i = j; i < 9; i++) begin
        acc = a[i][j];
        for (int k = 0; k < j; k++) begin
          acc -= round_shift(l[i][k] * v[k], 31);
        end
        w[i] = saturate(acc, 48);
      end
      d[j] = w[j];
      if (d[j] <= 0 || d[j] < (a[j][j] >>> 24)) begin
        failed = 1'b1;
      end else begin
        n[j] = bit_length(d[j]);
        m[j] = (wide_t'(1) <<< (45 + n[j])) / d[j];
        for (int i = j + 1; i < 9; i++) begin
          l[i][j] = saturate(round_shift(w[i] * m[j], n[j] + 14), 48);
        end
      end
    end
    if (failed) begin
      for (int k = 0; k < 8; k++) begin
        coef[k] = 0;
      end
      coef[8] = 64;
      cost = id_cost;
      flags[2] = 1'b1;
      return;
    end

    // Substitute forward and back
    for (int i = 0; i < 9; i++) begin
      acc = ay[i] <<< 15;
      for (int k = 0; k < i; k++) begin
        acc -= round_shift(l[i][k] * z[k], 31);
      end
      z[i] = saturate(acc, 48);
      u[i] = saturate(round_shift(z[i] * m[i], n[i] + 14), 48);
    end
    for (int i = 8; i >= 0; i--) begin
      acc = u[i];
      for (int k = i + 1; k < 9; k++) begin
        acc -= round_shift(l[k][i] * x[k], 31);
      end
      x[i] = saturate(acc, 48);
    end

    // Round half away from zero and clip
    for (int k = 0; k < 8; k++) begin
      magnitude = int'(((x[k] < 0 ? -x[k] : x[k]) + (wide_t'(1) <<< 24)) >>> 25);
      coef[k] = (x[k] < 0) ? -magnitude : magnitude;
      if (coef[k] > 63 || coef[k] < -64) begin
        coef[k] = (coef[k] > 63) ? 63 : -64;
        flags[0] = 1'b1;
      end
      outer += coef[k];
      rate += golomb_bits(coef[k]);
    end
    coef[8] = 64 - 2 * outer;
    if (coef[8] < 0 || coef[8] > 127) begin
      coef[8] = (coef[8] < 0) ? 0 : 127;
      flags[1] = 1'b1;
    end

    // Cost from the factors
    q = '0;
    p = '0;
    for (int k = 0; k < 9; k++) begin
      acc = wide_t'(coef[k]) <<< 24;
      for (int i = k + 1; i < 9; i++) begin
        acc += round_shift(l[i][k] * coef[i], 7);
      end
      f = saturate(acc, 48);
      g = saturate(round_shift(f * f, 32), 48);
      q += round_shift(d[k] * g, 31);
      p += ay[k] * coef[k];
    end
    acc = ((q - 128 * p) <<< shift) + (wide_t'(lambda * rate) <<< 8);
    cost = longint'(saturate(acc, 64));
  endfunction

  // Check both chroma filters and their on bits against the specification's solve
  function automatic void check_chroma(int seq);
    logic [63:0] header = flt_buf[0][63:0];
    int groups = int'(header[15:11]);
    int slot = slot_of(seq);
    bit luma_zero = 1'b1;
    bit [2:0] chroma_flags = '0;
    for (int n = 0; n < ctus_of(seq) && n < MaxCtus; n++) begin
      for (int k = 0; k < 54; k++) begin
        if (ctu_sum[slot][n][k] != 0) begin
          luma_zero = 1'b0;
        end
      end
    end
    for (int c = 0; c < 2; c++) begin
      longint unsigned sums [54];
      int coef [9];
      longint cost;
      longint id_cost;
      bit [2:0] flags;
      logic [63:0] expected;
      bit on;
      string name;
      name = (c == 0) ? "Cb" : "Cr";
      expected = '0;
      for (int k = 0; k < 54; k++) begin
        sums[k] = chroma_sum[slot][c][k];
      end
      spec_solve(sums, int'(fr[seq].lambda[15:0]), coef, cost, id_cost, flags);
      for (int k = 0; k < 8; k++) begin
        expected[7 * k +: 7] = 7'(coef[k]);
      end
      expected[63:56] = 8'(coef[8]);
      on = fr[seq].ctrl[1 + c] && (cost < id_cost);
      chroma_flags |= flags;
      note($sformatf("frame %0d %s: filter %016h, J - J_id %0d, flags %03b", seq, name, expected, cost - id_cost, flags));
      if (flt_buf[2 + groups + c][63:0] != expected) begin
        fail($sformatf("frame %0d %s beat %016h, the specification's solve gives %016h", seq, name,
                       flt_buf[2 + groups + c][63:0], expected));
      end
      if (header[9 + c] != on) begin
        fail($sformatf("frame %0d %s_on %0b, J - J_id is %0d", seq, name, header[9 + c], cost - id_cost));
      end
    end

    // With all-zero luma every group is the identity after a failed pivot
    if (luma_zero && header[34:32] != {1'b1, chroma_flags[1:0]}) begin
      fail($sformatf("frame %0d header status bits %03b, expected %03b", seq, header[34:32],
                     {1'b1, chroma_flags[1:0]}));
    end
  endfunction

  function automatic int region_of(int x, int y, int width, int height);
    int cw = (width + 1) / 4;
    int ch = (height + 1) / 4;
    int column = (cw == 0) ? 3 : ((x / cw > 3) ? 3 : x / cw);
    int row = (ch == 0) ? 3 : ((y / ch > 3) ? 3 : y / ch);
    return 4 * row + column;
  endfunction

  // Check a frame's parameters from the spec's rules and the bench's own sums
  function automatic void check_frame(int seq, int count);
    logic [63:0] header = flt_buf[0][63:0];
    logic [63:0] region_map = flt_buf[1][63:0];
    int width = fr[seq].width;
    int height = fr[seq].height;
    int ctus = width * height;
    int groups = int'(header[15:11]);
    int slot = slot_of(seq);
    int previous;
    int luma_coef [16][9];
    string tag = $sformatf("frame %0d", seq);
    fr[seq].header = header;
    if (alt_valid[seq] && header[8] == alt_ctrl[seq][0] && header[8] != fr[seq].ctrl[0]) begin
      fr[seq].ctrl = alt_ctrl[seq];
    end
    if (count < 2) begin
      fail($sformatf("%s: only %0d flt_ beats", tag, count));
      return;
    end
    if (header[7:0] != 8'(fr[seq].number)) begin
      fail($sformatf("%s: header frame number %0d, expected %0d", tag, header[7:0], fr[seq].number % 256));
    end
    if (header[8] != fr[seq].ctrl[0]) begin
      fail($sformatf("%s: header luma_on %0b with luma_en %0b", tag, header[8], fr[seq].ctrl[0]));
    end
    if (header[9] && !fr[seq].ctrl[1]) begin
      fail($sformatf("%s: cb_on with cb_en 0", tag));
    end
    if (header[10] && !fr[seq].ctrl[2]) begin
      fail($sformatf("%s: cr_on with cr_en 0", tag));
    end
    if (groups < 1 || groups > 16) begin
      fail($sformatf("%s: %0d luma groups", tag, groups));
      return;
    end
    if (header[23:16] != 8'(width) || header[31:24] != 8'(height)) begin
      fail($sformatf("%s: header picture %0dx%0d, configured %0dx%0d", tag, header[23:16], header[31:24],
                     width, height));
    end
    if (header[63:35] != '0) begin
      fail($sformatf("%s: header bits 63:35 are %h", tag, header[63:35]));
    end
    if (count != 4 + groups + (ctus + 63) / 64) begin
      fail($sformatf("%s: %0d flt_ beats, expected %0d for %0d groups and %0d CTUs", tag, count,
                     4 + groups + (ctus + 63) / 64, groups, ctus));
      return;
    end

    // Check that groups are runs of consecutive region indices
    previous = -1;
    for (int index = 0; index < 16; index++) begin
      int raster = 0;
      int group;
      for (int r = 0; r < 16; r++) begin
        if (RasterToIndex[r] == index) begin
          raster = r;
        end
      end
      group = int'(region_map[4 * raster +: 4]);
      if (!(group == previous || group == previous + 1)) begin
        fail($sformatf("%s: region map %016h is not a run of indices (index %0d group %0d)", tag, region_map,
                       index, group));
        break;
      end
      previous = group;
    end
    if (previous != groups - 1) begin
      fail($sformatf("%s: region map %016h ends in group %0d of %0d", tag, region_map, previous, groups));
    end

    // Check the centre tap of every filter
    for (int b = 2; b < 4 + groups; b++) begin
      int coef [9];
      int centre = 64;
      unpack_coef(flt_buf[b][63:0], coef);
      for (int k = 0; k < 8; k++) begin
        centre -= 2 * coef[k];
      end
      centre = (centre < 0) ? 0 : (centre > 127) ? 127 : centre;
      if (coef[8] != centre) begin
        fail($sformatf("%s beat %0d: centre tap %0d, outer taps give %0d", tag, b, coef[8], centre));
      end
      if (b < 2 + groups) begin
        luma_coef[b - 2] = coef;
      end
    end

    // Check every CTU flag against the gain of the CTU's own sums
    for (int n = 0; n < ctus && n < MaxCtus; n++) begin
      int region = region_of(n % width, n / width, width, height);
      int group = int'(region_map[4 * region +: 4]);
      bit expected;
      bit flag = flt_buf[4 + groups + n / 64][n % 64];
      if (group >= groups) begin
        continue;
      end
      expected = fr[seq].ctrl[0] && (ctu_gain(slot, n, luma_coef[group]) < 0);
      if (flag != expected) begin
        fail($sformatf("%s CTU %0d: flag %0b, gain %0d under group %0d gives %0b", tag, n, flag,
                       ctu_gain(slot, n, luma_coef[group]), group, expected));
      end
    end
    if (ctus % 64 != 0) begin
      logic [63:0] last_flags = flt_buf[count - 1][63:0];
      if ((last_flags >> (ctus % 64)) != '0) begin
        fail($sformatf("%s: unused flag bits set in %016h", tag, last_flags));
      end
    end

    // Check the exact outcome of all-zero content
    if (!fr[seq].nonzero) begin
      logic [63:0] expected_header = {29'h0, 3'b100, 8'(height), 8'(width), 5'd1, 2'b00,
                                      fr[seq].ctrl[0], 8'(fr[seq].number)};
      if (header != expected_header) begin
        fail($sformatf("%s: all-zero header %016h, expected %016h", tag, header, expected_header));
      end
      if (region_map != '0) begin
        fail($sformatf("%s: all-zero region map %016h", tag, region_map));
      end
      for (int b = 2; b < 5; b++) begin
        if (flt_buf[b][63:0] != 64'h4000_0000_0000_0000) begin
          fail($sformatf("%s beat %0d: %016h is not the identity filter", tag, b, flt_buf[b][63:0]));
        end
      end
    end
  endfunction

  // flt_ check
  function automatic void flt_beat();
    int seq = flt_seq;
    if (seq >= frame_count || !fr[seq].input_done || fr[seq].aborted) begin
      fail("flt_ beat with no decided frame");
      return;
    end
    if (flt_index >= MaxFltBeats) begin
      fail($sformatf("frame %0d: more than %0d flt_ beats", seq, MaxFltBeats));
      flt_index = 0;
      return;
    end
    flt_buf[flt_index] = {flt_last, flt_data};
    if (flt_index == 0) begin
      fr[seq].header = flt_data;
    end
    if (fr[seq].case_frame >= 0) begin
      logic [64:0] expected = flt_mem[fr[seq].flt_first + flt_index];
      if (flt_index >= fr[seq].flt_count) begin
        fail($sformatf("frame %0d flt_ beat %0d: model has %0d beats", seq, flt_index, fr[seq].flt_count));
      end else if ({flt_last, flt_data} !== expected) begin
        fail($sformatf("frame %0d flt_ beat %0d: last %0b data %016h, model gives last %0b data %016h", seq,
                       flt_index, flt_last, flt_data, expected[64], expected[63:0]));
      end
    end
    flt_index++;
    if (flt_last) begin
      check_frame(seq, flt_index);
      if (fr[seq].check_chroma) begin
        check_chroma(seq);
      end
      if (fr[seq].case_frame >= 0 && flt_index != fr[seq].flt_count) begin
        fail($sformatf("frame %0d: %0d flt_ beats, model gives %0d", seq, flt_index, fr[seq].flt_count));
      end
      fr[seq].flt_cycle = cycle;
      fr[seq].done = 1'b1;
      frames_done++;
      note($sformatf("frame %0d decided: %0d flt_ beats, header %016h, flt_last %0d cycles after its last sample",
                     seq, flt_index, fr[seq].header, cycle - fr[seq].last_cycle));
      if (fr[seq].check_latency && (seq == 0 || !fr[seq - 1].done || fr[seq - 1].flt_cycle <= fr[seq].last_cycle) &&
          cycle - fr[seq].last_cycle > 400_000) begin
        fail($sformatf("frame %0d: flt_last %0d cycles after the last sample, over 400000", seq,
                       cycle - fr[seq].last_cycle));
      end
      if (fr[seq].sti_beats != 18 * ctus_of(seq)) begin
        fail($sformatf("frame %0d: %0d sti_ beats taken, expected %0d", seq, fr[seq].sti_beats, 18 * ctus_of(seq)));
      end
      flt_seq++;
      flt_index = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (core_armed && rst_n && !core_abort && flt_valid && flt_ready) begin
      flt_beat();
    end
  end

  // Output streams keep valid and payload until the transfer
  sto_stable: assert property (@(posedge clk) disable iff (!rst_n || core_abort || !core_armed)
      sto_tvalid && !sto_tready |=> sto_tvalid && $stable(sto_tdata) && $stable(sto_tlast))
    else fail("sto_ dropped valid or changed its payload before the transfer");

  flt_stable: assert property (@(posedge clk) disable iff (!rst_n || core_abort || !core_armed)
      flt_valid && !flt_ready |=> flt_valid && $stable(flt_data) && $stable(flt_last))
    else fail("flt_ dropped valid or changed its payload before the transfer");
