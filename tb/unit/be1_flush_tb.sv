// Flush unit testbench

module be1_flush_tb;

  localparam int FRAMES = 7;
  localparam int RESET_FRAME = 5;

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  logic         cap_valid = 1'b0;
  logic [125:0] cap_word;
  logic [1:0]   cap_comp = 2'd0;
  logic         cap_frame_first = 1'b0;
  logic         cap_frame_last = 1'b0;
  logic         cap_pop;

  logic         sto_tvalid;
  logic         sto_tready = 1'b1;
  logic [127:0] sto_tdata;
  logic         sto_tlast;

  logic [15:0]  bank_width = '0;
  logic [15:0]  bank_height = '0;

  logic         rec_done;
  logic         rec_done_bank;
  logic         rec_read = 1'b0;
  logic         rec_bank = 1'b0;
  logic [4:0]   rec_record = '0;
  logic [3:0]   rec_word = '0;
  logic [251:0] rec_data;

  // Picture sizes in CTUs of each frame
  int           frame_width [FRAMES] = '{5, 7, 1, 9, 4, 6, 3};
  int           frame_height [FRAMES] = '{3, 6, 1, 5, 4, 6, 2};

  logic [125:0] block_words [18];
  int           pop_count = 0;
  longint       expected [2][18][54];
  logic [127:0] sto_expected [$];
  int           beat_number = 0;
  int           beat_total = 0;
  bit           measure = 1'b0;
  int           errors = 0;
  int           cycle = 0;
  int           done_count = 0;
  int           readbacks = 0;
  int           stall_mode = 0;
  int           block_cycles_max = 0;
  logic [1:0]   readback_busy = 2'b00;
  int           readback_queue [$];

  alf_flush dut (
    .clk             (clk),
    .rst             (rst),
    .cap_valid       (cap_valid),
    .cap_word        (cap_word),
    .cap_comp        (cap_comp),
    .cap_frame_first (cap_frame_first),
    .cap_frame_last  (cap_frame_last),
    .cap_pop         (cap_pop),
    .sto_tvalid      (sto_tvalid),
    .sto_tready      (sto_tready),
    .sto_tdata       (sto_tdata),
    .sto_tlast       (sto_tlast),
    .bank_width      (bank_width),
    .bank_height     (bank_height),
    .rec_done        (rec_done),
    .rec_done_bank   (rec_done_bank),
    .rec_read        (rec_read),
    .rec_bank        (rec_bank),
    .rec_record      (rec_record),
    .rec_word        (rec_word),
    .rec_data        (rec_data)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Compute the raster region as the specification defines it
  function automatic int region_of(int x, int y, int w, int h);
    int cw;
    int ch;
    int column;
    int row;
    cw = (w + 1) / 4;
    ch = (h + 1) / 4;
    column = (cw == 0) ? 3 : ((x / cw > 3) ? 3 : x / cw);
    row = (ch == 0) ? 3 : ((y / ch > 3) ? 3 : y / ch);
    return 4 * row + column;
  endfunction

  // Model the capture of the correlation array
  assign cap_word = block_words[pop_count % 18];

  always @(posedge clk) begin
    if (cap_pop) begin
      if (!cap_valid) begin
        errors++;
        $display("be1_flush_tb: ERROR cap_pop without cap_valid at cycle %0d", cycle);
      end
      pop_count <= pop_count + 1;
      if (pop_count == 17) begin
        cap_valid <= 1'b0;
      end
    end
  end

  // Drive sto_tready, with one long stall
  always @(posedge clk) begin
    case (stall_mode)
      0: sto_tready <= 1'b1;
      1: sto_tready <= ($urandom % 4) != 0;
      default: sto_tready <= 1'b0;
    endcase
  end

  // Check the statistics stream beat by beat
  logic         held_valid = 1'b0;
  logic [127:0] held_data;
  logic         held_last;

  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !(sto_tvalid && sto_tdata == held_data && sto_tlast == held_last)) begin
        errors++;
        $display("be1_flush_tb: ERROR sto_ beat changed or dropped before its transfer at cycle %0d", cycle);
      end
      held_valid <= sto_tvalid && !sto_tready;
      held_data  <= sto_tdata;
      held_last  <= sto_tlast;
      if (sto_tvalid && sto_tready) begin
        if (sto_expected.size() == 0) begin
          errors++;
          $display("be1_flush_tb: ERROR unexpected sto_ beat at cycle %0d", cycle);
        end else begin
          if (sto_tdata !== sto_expected[0]) begin
            errors++;
            $display("be1_flush_tb: ERROR sto_ beat %0d: got %h, expected %h", beat_number, sto_tdata, sto_expected[0]);
          end
          void'(sto_expected.pop_front());
        end
        if (sto_tlast !== (beat_number % 18 == 17)) begin
          errors++;
          $display("be1_flush_tb: ERROR sto_tlast %0d on beat %0d", sto_tlast, beat_number);
        end
        beat_number++;
        beat_total++;
      end
    end
  end

  // Check that sto_tvalid is low during reset
  always @(negedge clk) begin
    if (rst && sto_tvalid) begin
      errors++;
      $display("be1_flush_tb: ERROR sto_tvalid high during reset at cycle %0d", cycle);
    end
  end

  // Check that the merge port and the flush never share a bank
  always @(posedge clk) begin
    if (rec_read && dut.flush_access && (rec_bank == dut.bank)) begin
      errors++;
      $display("be1_flush_tb: ERROR record read of the bank in flush at cycle %0d", cycle);
    end
  end

  // Take the read data exactly three cycles after the access
  logic [2:0]   read_pipe = '0;
  logic [251:0] read_result;
  bit           read_ready = 1'b0;

  always @(posedge clk) begin
    read_pipe <= {read_pipe[1:0], rec_read};
  end

  always @(negedge clk) begin
    if (read_pipe[2]) begin
      read_result = rec_data;
      read_ready  = 1'b1;
    end else if (!rst && rec_data !== '0) begin
      errors++;
      $display("be1_flush_tb: ERROR record data not zero without a read at cycle %0d", cycle);
    end
  end

  // Read a whole bank back through the merge port and compare it
  task automatic read_bank(int bank, bit expect_zero);
    logic [251:0] got;
    longint       want;
    int           mismatches;
    readback_busy[bank] = 1'b1;
    mismatches = 0;
    for (int r = 0; r < 18; r++) begin
      for (int w = 0; w < 9; w++) begin
        rec_read   <= 1'b1;
        rec_bank   <= 1'(bank);
        rec_record <= 5'(r);
        rec_word   <= 4'(w);
        @(posedge clk);
        rec_read <= 1'b0;
        while (!read_ready) @(posedge clk);
        read_ready = 1'b0;
        got = read_result;
        for (int k = 0; k < 6; k++) begin
          int term;
          term = (k < 3) ? 3 * w + k : 3 * (w + 9) + k - 3;
          want = expect_zero ? 0 : expected[bank][r][term];
          if (got[42 * k +: 42] !== 42'(want)) begin
            mismatches++;
            if (mismatches < 5) begin
              $display("be1_flush_tb: ERROR bank %0d record %0d term %0d: got %h, expected %h", bank, r, term, got[42 * k +: 42], 42'(want));
            end
          end
        end
      end
    end
    errors += mismatches;
    readbacks++;
    $display("be1_flush_tb: bank %0d read back, %0d mismatches", bank, mismatches);
    readback_busy[bank] = 1'b0;
  endtask

  // Check each completed bank while the next frame goes on
  int expected_bank = 0;

  always @(posedge clk) begin
    if (rec_done) begin
      if (rec_done_bank !== 1'(expected_bank)) begin
        errors++;
        $display("be1_flush_tb: ERROR rec_done for bank %0d, expected %0d", rec_done_bank, expected_bank);
      end
      done_count++;
      readback_busy[expected_bank] = 1'b1;
      readback_queue.push_back(expected_bank);
      expected_bank = 1 - expected_bank;
    end
  end

  // Read the banks back one at a time, in order, as the merge passes do
  initial begin
    int b;
    forever begin
      @(posedge clk);
      if (readback_queue.size() > 0) begin
        b = readback_queue.pop_front();
        read_bank(b, 1'b0);
      end
    end
  end

  // Offer one block to the flush
  task automatic send_block(int bank, int region, int comp, bit first, bit last);
    longint value;
    int     start_cycle;
    int     record;
    record = (comp == 0) ? region : 15 + comp;
    for (int w = 0; w < 18; w++) begin
      for (int k = 0; k < 3; k++) begin
        value = {$urandom, $urandom} & 64'h3_FFFF_FFFF;
        block_words[w][42 * k +: 42] = 42'(value);
        if (comp == 0) begin
          expected[bank][record][3 * w + k] += value;
        end else begin
          expected[bank][record][3 * w + k] += value >> 2;
        end
      end
      if (comp == 0) begin
        sto_expected.push_back({2'b00, block_words[w]});
      end
    end
    pop_count       <= 0;
    cap_valid       <= 1'b1;
    cap_comp        <= 2'(comp);
    cap_frame_first <= first;
    cap_frame_last  <= last;
    start_cycle     = cycle;
    @(posedge clk);
    while (cap_valid) @(posedge clk);
    if (measure && cycle - start_cycle > block_cycles_max) begin
      block_cycles_max = cycle - start_cycle;
    end
    repeat ($urandom % 3) @(posedge clk);
  endtask

  // Send the frames, with a core reset in the middle of one
  initial begin
    int bank;
    int ctus;
    int n;
    repeat (20) @(posedge clk);
    rst <= 1'b0;
    bank = 0;
    for (int f = 0; f < FRAMES; f++) begin
      // Wait until the readback of this bank is over, as the merge pass would
      while (readback_busy[bank]) @(posedge clk);
      for (int r = 0; r < 18; r++) begin
        for (int t = 0; t < 54; t++) begin
          expected[bank][r][t] = 0;
        end
      end
      bank_width[8 * bank +: 8]  <= 8'(frame_width[f]);
      bank_height[8 * bank +: 8] <= 8'(frame_height[f]);
      stall_mode = (f == 1) ? 1 : 0;
      measure = (f == 0);
      @(posedge clk);
      $display("be1_flush_tb: frame %0d, %0d x %0d CTUs, bank %0d", f, frame_width[f], frame_height[f], bank);
      ctus = frame_width[f] * frame_height[f];
      n = 0;
      for (int y = 0; y < frame_height[f]; y++) begin
        for (int x = 0; x < frame_width[f]; x++) begin
          for (int comp = 0; comp < 3; comp++) begin
            // Stall the stream for 10,000 cycles in frame 3
            if (f == 3 && n == 5 && comp == 0) begin
              stall_mode = 2;
              fork
                begin
                  repeat (10000) @(posedge clk);
                  stall_mode = 0;
                end
              join_none
            end
            if (f == RESET_FRAME && n == 7 && comp == 1) begin
              break;
            end
            send_block(bank, region_of(x, y, frame_width[f], frame_height[f]), comp,
                       (n == 0) && (comp == 0), (n == ctus - 1) && (comp == 2));
          end
          if (f == RESET_FRAME && n == 7) begin
            break;
          end
          n++;
        end
        if (f == RESET_FRAME && n == 7) begin
          break;
        end
      end

      if (f == RESET_FRAME) begin
        // Reset in the middle of a block with a beat waiting on sto_
        while (sto_expected.size() > 0) @(posedge clk);
        stall_mode = 2;
        cap_valid <= 1'b1;
        pop_count <= 0;
        repeat (9) @(posedge clk);
        $display("be1_flush_tb: core reset in frame %0d", f);
        rst <= 1'b1;
        cap_valid <= 1'b0;
        repeat (16) @(posedge clk);
        rst <= 1'b0;
        stall_mode = 0;
        sto_expected.delete();
        beat_number = 0;
        expected_bank = 0;
        bank = 0;
        // Bank 1 was written before the reset and must read as zero now
        read_bank(1, 1'b1);
      end else begin
        while (sto_expected.size() > 0) @(posedge clk);
        bank = 1 - bank;
      end
    end

    while (readback_busy != 2'b00 || sto_expected.size() > 0) @(posedge clk);
    repeat (20) @(posedge clk);
    if (done_count != FRAMES - 1) begin
      errors++;
      $display("be1_flush_tb: ERROR %0d banks completed, expected %0d", done_count, FRAMES - 1);
    end
    $display("be1_flush_tb: %0d banks checked, %0d beats, longest block %0d cycles with sto_tready high", readbacks, beat_total, block_cycles_max);
    if (errors == 0) begin
      $display("be1_flush_tb: PASS");
    end else begin
      $fatal(1, "be1_flush_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    repeat (400000) @(posedge clk);
    $fatal(1, "be1_flush_tb: FAIL, timeout");
  end

endmodule
