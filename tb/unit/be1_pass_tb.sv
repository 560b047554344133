// Flush and merge frame testbench

module be1_pass_tb;

  localparam int WIDTH = 6;
  localparam int HEIGHT = 5;
  localparam int BLOCKS = 3 * WIDTH * HEIGHT;
  localparam int MAX_SOLVES = 154;
  localparam int SOLVE_LINES = 59;
  localparam int EXPECT_LINES = 10 + 256 + 2 * 18;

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

  logic         frame_start = 1'b0;
  logic [5:0]   bank_ctrl;
  logic [15:0]  bank_width = {8'd1, 8'(WIDTH)};
  logic [15:0]  bank_height = {8'd1, 8'(HEIGHT)};
  logic [31:0]  bank_lambda;
  logic         pass_done = 1'b0;
  logic [1:0]   bank_busy;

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

  logic [127:0] blocks [BLOCKS * 18];
  logic [63:0]  solves [MAX_SOLVES * SOLVE_LINES];
  logic [63:0]  expect_lines [EXPECT_LINES];
  logic [63:0]  shadow [64];

  int           errors = 0;
  int           cycle = 0;
  int           pop_count = 0;
  int           block_number = 0;
  int           beats = 0;
  int           solve_number = 0;
  int           coef_number = 0;
  int           last_block_cycle = 0;

  be1_timing_top dut (
    .clk               (clk),
    .rst               (rst),
    .cap_valid         (cap_valid),
    .cap_word          (cap_word),
    .cap_comp          (cap_comp),
    .cap_frame_first   (cap_frame_first),
    .cap_frame_last    (cap_frame_last),
    .cap_pop           (cap_pop),
    .sto_tvalid        (sto_tvalid),
    .sto_tready        (sto_tready),
    .sto_tdata         (sto_tdata),
    .sto_tlast         (sto_tlast),
    .frame_start       (frame_start),
    .frame_bank        (1'b0),
    .bank_ctrl         (bank_ctrl),
    .bank_width        (bank_width),
    .bank_height       (bank_height),
    .bank_lambda       (bank_lambda),
    .pass_done         (pass_done),
    .bank_busy         (bank_busy),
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
        $display("be1_pass_tb: ERROR %s: got %h, expected %h", what, got, want);
      end
    end
  endtask

  // Model the capture of the correlation array
  assign cap_word = blocks[18 * block_number + pop_count % 18][125:0];

  always @(posedge clk) begin
    if (cap_pop) begin
      pop_count <= pop_count + 1;
      if (pop_count == 17) begin
        cap_valid <= 1'b0;
      end
    end
  end

  // Take the statistics stream at three beats in four
  always @(posedge clk) begin
    sto_tready <= ($urandom % 4) != 0;
    if (sto_tvalid && sto_tready) begin
      check("sto_ beat", sto_tdata[63:0], blocks[18 * (beats / 18 * 3) + beats % 18][63:0]);
      beats++;
    end
  end

  // Keep the working memory as the solver would see it
  always @(posedge clk) begin
    if (wm_we) begin
      shadow[wm_addr] <= wm_wdata;
    end
  end

  // Stand in for the solver with the model's results
  initial begin
    int base;
    forever begin
      @(posedge clk);
      if (solve_start) begin
        base = solve_number * SOLVE_LINES;
        for (int t = 0; t < 54; t++) begin
          check($sformatf("solve %0d sum %0d", solve_number, t), shadow[t], solves[base + t]);
        end
        check($sformatf("solve %0d shift", solve_number), 64'(solve_shift), solves[base + 54]);
        check($sformatf("solve %0d lambda", solve_number), 64'(solve_lambda), expect_lines[0]);
        solve_busy <= 1'b1;
        repeat (1100) @(posedge clk);
        solve_done        <= 1'b1;
        solve_cost        <= solves[base + 55];
        solve_id_cost     <= solves[base + 56];
        solve_coef        <= solves[base + 57];
        solve_clip_outer  <= solves[base + 58][0];
        solve_clip_center <= solves[base + 58][1];
        solve_pivot_fail  <= solves[base + 58][2];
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
      check($sformatf("coefficient write %0d index", coef_number), 64'(coef_index), expect_lines[266 + 2 * coef_number]);
      check($sformatf("coefficient write %0d beat", coef_number), coef_data, expect_lines[267 + 2 * coef_number]);
      coef_number <= coef_number + 1;
    end
  end

  initial begin
    int    start_cycle;
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/be1";
    end
    $readmemh({dir, "/be1_frame_blocks.hex"}, blocks);
    $readmemh({dir, "/be1_solves_frame.hex"}, solves);
    $readmemh({dir, "/be1_expect_frame.hex"}, expect_lines);
    bank_lambda = {16'hFFFF, expect_lines[0][15:0]};
    bank_ctrl   = {3'b000, expect_lines[1][2:0]};

    repeat (20) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;

    // Send the frame's blocks, luma, Cb and Cr per CTU
    $display("be1_pass_tb: sending %0d blocks of a %0d x %0d CTU frame", BLOCKS, WIDTH, HEIGHT);
    for (int b = 0; b < BLOCKS; b++) begin
      block_number    = b;
      pop_count       <= 0;
      cap_valid       <= 1'b1;
      cap_comp        <= 2'(b % 3);
      cap_frame_first <= (b == 0);
      cap_frame_last  <= (b == BLOCKS - 1);
      @(posedge clk);
      while (cap_valid) @(posedge clk);
    end
    last_block_cycle = cycle;

    // Wait for the decision
    start_cycle = cycle;
    while (!dec_start) @(posedge clk);
    $display("be1_pass_tb: decided %0d cycles after the last block, %0d solves", cycle - last_block_cycle, solve_number);
    check("statistics beats", 64'(beats), 64'(18 * WIDTH * HEIGHT));
    check("solve count", 64'(pass_solve_count), expect_lines[2]);
    check("coefficient writes", 64'(coef_number), expect_lines[3] + 2);
    check("groups", 64'(dec_groups), expect_lines[3]);
    check("region map", dec_map, expect_lines[4]);
    check("cb_on", 64'(dec_cb_on), expect_lines[5]);
    check("cr_on", 64'(dec_cr_on), expect_lines[6]);
    check("clip_outer", 64'(dec_clip_outer), expect_lines[7]);
    check("clip_center", 64'(dec_clip_center), expect_lines[8]);
    check("pivot_fail", 64'(dec_pivot_fail), expect_lines[9]);
    check("pass_bank", 64'(pass_bank), 64'd0);
    for (int i = 0; i < 16; i++) begin
      for (int j = i; j < 16; j++) begin
        check($sformatf("cost J(%0d, %0d)", i, j), dut.u_merge.u_cost.u_macro.mem[16 * i + j], expect_lines[10 + 16 * i + j]);
      end
    end
    $display("be1_pass_tb: longest solve %0d cycles over %0d solves", pass_solve_max, pass_solve_count);

    // Release the bank
    repeat (10) @(posedge clk);
    pass_done <= 1'b1;
    @(posedge clk);
    pass_done <= 1'b0;
    @(posedge clk);
    check("bank_busy after pass_done", 64'(bank_busy), 64'd0);

    if (errors == 0) begin
      $display("be1_pass_tb: PASS");
    end else begin
      $fatal(1, "be1_pass_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    repeat (1000000) @(posedge clk);
    $fatal(1, "be1_pass_tb: FAIL, timeout");
  end

endmodule
