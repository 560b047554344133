// Merge unit testbench

module be1_merge_tb;

  localparam int MAX_SOLVES = 154;
  localparam int SOLVE_LINES = 59;
  localparam int EXPECT_LINES = 10 + 256 + 2 * 18;
  localparam int LIMIT = 1500;

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  logic         frame_start = 1'b0;
  logic         frame_bank = 1'b0;
  logic [5:0]   bank_ctrl;
  logic [15:0]  bank_width = 16'h0808;
  logic [15:0]  bank_height = 16'h0606;
  logic [31:0]  bank_lambda;
  logic         pass_done = 1'b0;
  logic [1:0]   bank_busy;

  logic         rec_done = 1'b0;
  logic         rec_done_bank = 1'b0;
  logic         rec_read;
  logic         rec_bank;
  logic [4:0]   rec_record;
  logic [3:0]   rec_word;
  logic [251:0] rec_data;

  logic         solve_start;
  logic [3:0]   solve_shift;
  logic [15:0]  solve_lambda;
  logic         wm_we;
  logic [5:0]   wm_addr;
  logic [63:0]  wm_wdata;
  logic         solve_busy = 1'b0;
  logic         solve_done = 1'b0;
  logic [63:0]  solve_cost = '0;
  logic [63:0]  solve_id_cost = '0;
  logic [63:0]  solve_coef = '0;
  logic         solve_clip_outer = 1'b0;
  logic         solve_clip_center = 1'b0;
  logic         solve_pivot_fail = 1'b0;

  logic         pass_bank;
  logic         dec_start;
  logic [4:0]   dec_groups;
  logic [63:0]  dec_map;
  logic         dec_cb_on;
  logic         dec_cr_on;
  logic         dec_clip_outer;
  logic         dec_clip_center;
  logic         dec_pivot_fail;
  logic [15:0]  pass_solve_max;
  logic [15:0]  pass_solve_count;
  logic         coef_we;
  logic [4:0]   coef_index;
  logic [63:0]  coef_data;

  logic [127:0] records [2][18 * 18];
  logic [63:0]  solves [2][MAX_SOLVES * SOLVE_LINES];
  logic [63:0]  expect_lines [2][EXPECT_LINES];
  logic [127:0] record_file [18 * 18];
  logic [63:0]  solve_file [MAX_SOLVES * SOLVE_LINES];
  logic [63:0]  expect_file [EXPECT_LINES];

  int           errors = 0;
  int           cycle = 0;
  int           current = 0;
  int           solve_number = 0;
  int           coef_number = 0;
  int           first_read_cycle = -1;
  int           bench_solve_max = 0;
  int           pass_cycles [2];
  logic [63:0]  shadow [64];
  logic         sum_open = 1'b0;

  alf_merge dut (
    .clk               (clk),
    .rst               (rst),
    .frame_start       (frame_start),
    .frame_bank        (frame_bank),
    .bank_ctrl         (bank_ctrl),
    .bank_width        (bank_width),
    .bank_height       (bank_height),
    .bank_lambda       (bank_lambda),
    .pass_done         (pass_done),
    .bank_busy         (bank_busy),
    .rec_done          (rec_done),
    .rec_done_bank     (rec_done_bank),
    .rec_read          (rec_read),
    .rec_bank          (rec_bank),
    .rec_record        (rec_record),
    .rec_word          (rec_word),
    .rec_data          (rec_data),
    .solve_start       (solve_start),
    .solve_shift       (solve_shift),
    .solve_lambda      (solve_lambda),
    .wm_we             (wm_we),
    .wm_addr           (wm_addr),
    .wm_wdata          (wm_wdata),
    .solve_busy        (solve_busy),
    .solve_done        (solve_done),
    .solve_cost        (solve_cost),
    .solve_id_cost     (solve_id_cost),
    .solve_coef        (solve_coef),
    .solve_clip_outer  (solve_clip_outer),
    .solve_clip_center (solve_clip_center),
    .solve_pivot_fail  (solve_pivot_fail),
    .pass_bank         (pass_bank),
    .dec_start         (dec_start),
    .dec_groups        (dec_groups),
    .dec_map           (dec_map),
    .dec_cb_on         (dec_cb_on),
    .dec_cr_on         (dec_cr_on),
    .dec_clip_outer    (dec_clip_outer),
    .dec_clip_center   (dec_clip_center),
    .dec_pivot_fail    (dec_pivot_fail),
    .pass_solve_max    (pass_solve_max),
    .pass_solve_count  (pass_solve_count),
    .coef_we           (coef_we),
    .coef_index        (coef_index),
    .coef_data         (coef_data)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check one value and count a mismatch
  task automatic check(string what, logic [63:0] got, logic [63:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 20) begin
        $display("be1_merge_tb: ERROR %s: got %h, expected %h", what, got, want);
      end
    end
  endtask

  // Model the record port of the flush unit, three cycles of latency
  logic [251:0] read_d1;
  logic [251:0] read_d2;

  always @(posedge clk) begin
    read_d1  <= '0;
    read_d2  <= read_d1;
    // Return zero without a read, as the flush unit does
    rec_data <= read_d2;
    if (rec_read) begin
      if (rec_bank !== 1'(current)) begin
        errors++;
        $display("be1_merge_tb: ERROR record read of bank %0d during the pass of bank %0d", rec_bank, current);
      end
      if (rec_record > 5'd17 || rec_word > 4'd8) begin
        errors++;
        $display("be1_merge_tb: ERROR record read out of range: record %0d word %0d", rec_record, rec_word);
      end else begin
        read_d1 <= {records[current][18 * rec_record + 9 + rec_word][125:0],
                    records[current][18 * rec_record + rec_word][125:0]};
      end
    end
  end

  // Keep the working memory as the solver would see it
  always @(posedge clk) begin
    if (wm_we) begin
      if (solve_busy) begin
        errors++;
        $display("be1_merge_tb: ERROR working memory written while the solver is busy");
      end
      shadow[wm_addr] <= wm_wdata;
    end
  end

  // Measure each solve as the bench sees it
  always @(posedge clk) begin
    if (rec_read && !sum_open) begin
      sum_open         <= 1'b1;
      first_read_cycle <= cycle;
    end
    if (solve_start) begin
      sum_open <= 1'b0;
    end
  end

  always @(posedge clk) begin
    int elapsed;
    if (dut.u_cost.ce && dut.u_cost.we && (dut.state == dut.FINISH)) begin
      elapsed = cycle - first_read_cycle;
      if (elapsed > bench_solve_max) begin
        bench_solve_max = elapsed;
      end
    end
    if (solve_done && (solve_number > 136)) begin
      elapsed = cycle - first_read_cycle;
      if (elapsed > bench_solve_max) begin
        bench_solve_max = elapsed;
      end
    end
  end

  // Stand in for the solver with the model's results
  initial begin
    int base;
    int latency;
    forever begin
      @(posedge clk);
      if (solve_start) begin
        if (solve_busy) begin
          errors++;
          $display("be1_merge_tb: ERROR solve_start while the solver is busy");
        end
        base = solve_number * SOLVE_LINES;
        for (int t = 0; t < 54; t++) begin
          check($sformatf("bank %0d solve %0d sum %0d", current, solve_number, t), shadow[t], solves[current][base + t]);
        end
        check($sformatf("bank %0d solve %0d shift", current, solve_number), 64'(solve_shift), solves[current][base + 54]);
        check($sformatf("bank %0d solve %0d lambda", current, solve_number), 64'(solve_lambda), expect_lines[current][0]);
        solve_busy <= 1'b1;
        latency = 1000 + (solve_number * 37) % 180;
        for (int c = 0; c < latency && !rst; c++) @(posedge clk);
        if (rst) begin
          // Abandon the solve, as the solver does in a core reset
          solve_busy   <= 1'b0;
          solve_number <= 0;
          continue;
        end
        solve_done        <= 1'b1;
        solve_cost        <= solves[current][base + 55];
        solve_id_cost     <= solves[current][base + 56];
        solve_coef        <= solves[current][base + 57];
        solve_clip_outer  <= solves[current][base + 58][0];
        solve_clip_center <= solves[current][base + 58][1];
        solve_pivot_fail  <= solves[current][base + 58][2];
        @(posedge clk);
        solve_done   <= 1'b0;
        solve_busy   <= 1'b0;
        solve_number <= solve_number + 1;
      end
    end
  end

  // Check every coefficient write
  always @(posedge clk) begin
    if (coef_we) begin
      check($sformatf("bank %0d coefficient write %0d index", current, coef_number), 64'(coef_index), expect_lines[current][266 + 2 * coef_number]);
      check($sformatf("bank %0d coefficient write %0d beat", current, coef_number), coef_data, expect_lines[current][267 + 2 * coef_number]);
      coef_number <= coef_number + 1;
    end
  end

  // Run one decision pass and check its outcome
  task automatic run_pass(int bank);
    int start_cycle;
    int groups;
    current          = bank;
    solve_number     = 0;
    coef_number      = 0;
    bench_solve_max  = 0;
    $display("be1_merge_tb: pass of bank %0d starts", bank);
    @(posedge clk);
    rec_done      <= 1'b1;
    rec_done_bank <= 1'(bank);
    @(posedge clk);
    rec_done    <= 1'b0;
    start_cycle = cycle;
    while (!dec_start) @(posedge clk);
    pass_cycles[bank] = cycle - start_cycle;
    $display("be1_merge_tb: bank %0d decided after %0d cycles, %0d solves", bank, pass_cycles[bank], solve_number);

    groups = int'(expect_lines[bank][3]);
    check("solve count", 64'(pass_solve_count), expect_lines[bank][2]);
    check("solves seen by the solver", 64'(solve_number), expect_lines[bank][2]);
    check("coefficient writes", 64'(coef_number), 64'(groups + 2));
    check("groups", 64'(dec_groups), expect_lines[bank][3]);
    check("region map", dec_map, expect_lines[bank][4]);
    check("cb_on", 64'(dec_cb_on), expect_lines[bank][5]);
    check("cr_on", 64'(dec_cr_on), expect_lines[bank][6]);
    check("clip_outer", 64'(dec_clip_outer), expect_lines[bank][7]);
    check("clip_center", 64'(dec_clip_center), expect_lines[bank][8]);
    check("pivot_fail", 64'(dec_pivot_fail), expect_lines[bank][9]);
    check("pass_bank", 64'(pass_bank), 64'(bank));
    check("longest solve", 64'(pass_solve_max), 64'(bench_solve_max));
    if (pass_solve_max > LIMIT) begin
      errors++;
      $display("be1_merge_tb: ERROR longest solve %0d cycles is over %0d", pass_solve_max, LIMIT);
    end
    $display("be1_merge_tb: bank %0d longest solve %0d cycles over %0d solves", bank, pass_solve_max, pass_solve_count);

    // Compare the cost table with the model
    for (int i = 0; i < 16; i++) begin
      for (int j = i; j < 16; j++) begin
        check($sformatf("cost J(%0d, %0d)", i, j), dut.u_cost.u_macro.mem[16 * i + j], expect_lines[bank][10 + 16 * i + j]);
      end
    end
  endtask

  // Release the bank as the output unit would
  task automatic finish_pass(int bank);
    repeat (50) @(posedge clk);
    if (bank_busy[bank] !== 1'b1) begin
      errors++;
      $display("be1_merge_tb: ERROR bank %0d not busy before its pass is done", bank);
    end
    pass_done <= 1'b1;
    @(posedge clk);
    pass_done <= 1'b0;
    @(posedge clk);
    if (bank_busy[bank] !== 1'b0) begin
      errors++;
      $display("be1_merge_tb: ERROR bank %0d still busy after pass_done", bank);
    end
  endtask

  // Open a frame in a bank
  task automatic open_frame(int bank);
    frame_start <= 1'b1;
    frame_bank  <= 1'(bank);
    @(posedge clk);
    frame_start <= 1'b0;
    @(posedge clk);
    if (bank_busy[bank] !== 1'b1) begin
      errors++;
      $display("be1_merge_tb: ERROR bank %0d not busy after its frame start", bank);
    end
  endtask

  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/be1";
    end
    for (int b = 0; b < 2; b++) begin
      $readmemh($sformatf("%s/be1_records_%0d.hex", dir, b), record_file);
      $readmemh($sformatf("%s/be1_solves_%0d.hex", dir, b), solve_file);
      $readmemh($sformatf("%s/be1_expect_%0d.hex", dir, b), expect_file);
      records[b]      = record_file;
      solves[b]       = solve_file;
      expect_lines[b] = expect_file;
    end
    bank_lambda = {16'h7777, expect_lines[0][0][15:0]};
    bank_ctrl   = {expect_lines[1][1][2:0], expect_lines[0][1][2:0]};

    repeat (20) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    check("bank_busy after reset", 64'(bank_busy), 64'd0);

    // Run bank 0 while frame 1 opens bank 1
    open_frame(0);
    open_frame(1);
    fork
      run_pass(0);
      begin
        // Take frame 1's configuration into bank 1 during the pass
        repeat (3000) @(posedge clk);
        bank_lambda[31:16] <= expect_lines[1][0][15:0];
      end
    join

    // Bank 1 completes before bank 0 is released, so its pass waits
    rec_done      <= 1'b1;
    rec_done_bank <= 1'b1;
    @(posedge clk);
    rec_done <= 1'b0;
    repeat (100) @(posedge clk);
    if (rec_read) begin
      errors++;
      $display("be1_merge_tb: ERROR pass of bank 1 started before bank 0 was released");
    end
    finish_pass(0);
    current         = 1;
    solve_number    = 0;
    coef_number     = 0;
    bench_solve_max = 0;
    while (!dec_start) @(posedge clk);
    groups_check(1);
    finish_pass(1);

    // Run bank 0 again with new settings in bank 1's copy
    open_frame(0);
    bank_lambda[31:16] <= 16'h0001;
    run_pass(0);
    finish_pass(0);

    // Reset in the middle of a pass of bank 1, then run bank 0 from the start
    bank_lambda[31:16] <= expect_lines[1][0][15:0];
    open_frame(1);
    current      = 1;
    solve_number = 0;
    coef_number  = 0;
    rec_done      <= 1'b1;
    rec_done_bank <= 1'b1;
    @(posedge clk);
    rec_done <= 1'b0;
    repeat (20000) @(posedge clk);
    $display("be1_merge_tb: core reset during the pass of bank 1");
    rst <= 1'b1;
    repeat (16) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    check("bank_busy after reset", 64'(bank_busy), 64'd0);
    repeat (200) @(posedge clk);
    if (solve_number != 0 || rec_read || wm_we) begin
      errors++;
      $display("be1_merge_tb: ERROR merge active after reset with no completed bank");
    end
    open_frame(0);
    run_pass(0);
    finish_pass(0);

    if (errors == 0) begin
      $display("be1_merge_tb: PASS, decision pass %0d cycles (bank 0), %0d solves", pass_cycles[0], 64'(expect_lines[0][2]));
    end else begin
      $fatal(1, "be1_merge_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Check a pass that started on its own
  task automatic groups_check(int bank);
    $display("be1_merge_tb: bank %0d decided, %0d solves", bank, solve_number);
    check("solve count", 64'(pass_solve_count), expect_lines[bank][2]);
    check("groups", 64'(dec_groups), expect_lines[bank][3]);
    check("region map", dec_map, expect_lines[bank][4]);
    check("cb_on", 64'(dec_cb_on), expect_lines[bank][5]);
    check("cr_on", 64'(dec_cr_on), expect_lines[bank][6]);
    check("clip_outer", 64'(dec_clip_outer), expect_lines[bank][7]);
    check("clip_center", 64'(dec_clip_center), expect_lines[bank][8]);
    check("pivot_fail", 64'(dec_pivot_fail), expect_lines[bank][9]);
    check("pass_bank", 64'(pass_bank), 64'(bank));
    check("longest solve", 64'(pass_solve_max), 64'(bench_solve_max));
    for (int i = 0; i < 16; i++) begin
      for (int j = i; j < 16; j++) begin
        check($sformatf("cost J(%0d, %0d)", i, j), dut.u_cost.u_macro.mem[16 * i + j], expect_lines[bank][10 + 16 * i + j]);
      end
    end
    $display("be1_merge_tb: bank %0d longest solve %0d cycles over %0d solves", bank, pass_solve_max, pass_solve_count);
  endtask

  // Stop a hung run
  initial begin
    repeat (2000000) @(posedge clk);
    $fatal(1, "be1_merge_tb: FAIL, timeout");
  end

endmodule
