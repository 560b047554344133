// Solver unit testbench

module sv_solver_tb;

  localparam int WORDS_PER_CASE = 58;
  localparam int MAX_CASES = 20000;
  localparam int CYCLE_LIMIT = 1200;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        solve_start = 1'b0;
  logic [3:0]  solve_shift = '0;
  logic [15:0] solve_lambda = '0;
  logic        wm_we = 1'b0;
  logic [5:0]  wm_addr = '0;
  logic [63:0] wm_wdata = '0;
  logic        solve_busy;
  logic        solve_done;
  logic [63:0] solve_cost;
  logic [63:0] solve_id_cost;
  logic [63:0] solve_coef;
  logic        solve_clip_outer;
  logic        solve_clip_center;
  logic        solve_pivot_fail;

  logic [63:0] vectors [MAX_CASES * WORDS_PER_CASE];
  logic [31:0] case_count [1];
  string       vector_file;

  int errors = 0;
  int resets = 0;
  int compared = 0;
  int solved = 0;
  int failed_pivots = 0;
  int worst_cycles = 0;
  int worst_case = -1;
  longint solved_cycles = 0;
  int fewest_cycles = 1 << 30;
  int failed_fewest = 1 << 30;
  int slots = 0;
  int solved_slots = 0;
  int failed_worst = 0;

  alf_solver dut (
    .clk               (clk),
    .rst               (rst),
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
    .solve_pivot_fail  (solve_pivot_fail)
  );

  always #5 clk = ~clk;

  // Count the multiplier slots of each solve
  always @(posedge clk) begin
    if (solve_start) begin
      slots <= 0;
    end else if (dut.issue) begin
      slots <= slots + 1;
    end
  end

  // Compare every result of one case
  task automatic check_case(input int number, input string when);
    int base;
    logic [2:0] flags;
    base = number * WORDS_PER_CASE;
    flags = vectors[base + 54][26:24];
    compared++;
    if (solve_cost !== vectors[base + 55] || solve_id_cost !== vectors[base + 56] ||
        solve_coef !== vectors[base + 57] ||
        {solve_pivot_fail, solve_clip_center, solve_clip_outer} !== flags) begin
      errors++;
      if (errors <= 10) begin
        $display("solver: case %0d mismatch %s", number, when);
        $display("  cost    %h expected %h", solve_cost, vectors[base + 55]);
        $display("  id cost %h expected %h", solve_id_cost, vectors[base + 56]);
        $display("  coef    %h expected %h", solve_coef, vectors[base + 57]);
        $display("  flags   %b expected %b", {solve_pivot_fail, solve_clip_center, solve_clip_outer}, flags);
      end
    end
  endtask

  // Reset the solver in the middle of a solve
  task automatic interrupt_case(input int number);
    int base;
    base = number * WORDS_PER_CASE;
    @(negedge clk);
    solve_start = 1'b1;
    solve_shift = vectors[base + 54][3:0];
    solve_lambda = vectors[base + 54][23:8];
    @(negedge clk);
    solve_start = 1'b0;
    repeat ($urandom_range(1, 880)) @(negedge clk);
    if (solve_busy) begin
      resets++;
    end
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    if (solve_busy || solve_done) begin
      errors++;
      $display("solver: busy or done after a reset");
    end
  endtask

  // Load, start and time one group
  task automatic run_case(input int number);
    int base;
    int cycles;
    base = number * WORDS_PER_CASE;

    // Write the group sums and fill the spare words with noise
    for (int t = 0; t < 64; t++) begin
      @(negedge clk);
      wm_we = 1'b1;
      wm_addr = 6'(t);
      wm_wdata = (t < 54) ? vectors[base + t] : {$urandom, $urandom};
    end
    @(negedge clk);
    wm_we = 1'b0;

    // Start and count the cycles to done
    solve_start = 1'b1;
    solve_shift = vectors[base + 54][3:0];
    solve_lambda = vectors[base + 54][23:8];
    @(negedge clk);
    solve_start = 1'b0;
    solve_shift = 4'($urandom);
    solve_lambda = 16'($urandom);
    cycles = 1;
    while (!solve_done) begin
      if (!solve_busy) begin
        errors++;
        $display("solver: case %0d busy low before done", number);
        break;
      end
      if (cycles > CYCLE_LIMIT + 100) begin
        errors++;
        $display("solver: case %0d no done after %0d cycles", number, cycles);
        break;
      end
      wm_we = 1'($urandom);
      wm_addr = 6'($urandom);
      wm_wdata = {$urandom, $urandom};
      @(negedge clk);
      cycles++;
    end
    wm_we = 1'b0;
    check_case(number, "at done");

    // Check that the results hold until the next start
    repeat ($urandom_range(0, 3)) @(negedge clk);
    check_case(number, "after done");

    if (vectors[base + 54][26]) begin
      failed_pivots++;
      if (cycles < failed_fewest) begin
        failed_fewest = cycles;
      end
      if (cycles > failed_worst) begin
        failed_worst = cycles;
      end
    end else begin
      solved++;
      solved_cycles += longint'(cycles);
      solved_slots = slots;
      if (cycles < fewest_cycles) begin
        fewest_cycles = cycles;
      end
    end
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
      worst_case = number;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/solver/vectors.hex";
    end
    $readmemh({vector_file, ".count"}, case_count);
    $readmemh(vector_file, vectors, 0, int'(case_count[0]) * WORDS_PER_CASE - 1);
    $display("solver: %0d cases from %s", case_count[0], vector_file);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (int n = 0; n < int'(case_count[0]); n++) begin
      if (n % 97 == 5) begin
        interrupt_case(n);
      end
      run_case(n);
      if ((n + 1) % 1000 == 0) begin
        $display("solver: %0d cases run, %0d errors", n + 1, errors);
      end
    end

    $display("solver: %0d cases compared twice, %0d solved, %0d pivot failures, %0d resets in a solve, %0d mismatches",
             case_count[0], solved, failed_pivots, resets, errors);
    $display("solver: cycles start to done, worst %0d (case %0d), solved mean %0d, solved fewest %0d",
             worst_cycles, worst_case, (solved > 0) ? int'(solved_cycles / longint'(solved)) : 0, fewest_cycles);
    $display("solver: cycles after a pivot failure, %0d to %0d", failed_fewest, failed_worst);
    $display("solver: multiplier slots in a full solve %0d", solved_slots);
    if (worst_cycles > CYCLE_LIMIT) begin
      errors++;
      $display("solver: worst case over the %0d-cycle budget", CYCLE_LIMIT);
    end
    if (errors == 0 && compared > 0) begin
      $display("solver: PASS");
    end else begin
      $display("solver: FAIL");
    end
    $finish;
  end

endmodule
