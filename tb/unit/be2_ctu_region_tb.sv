// CTU region walk testbench

module be2_ctu_region_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic        advance = 1'b0;
  logic [7:0]  width = 8'd1;
  logic [7:0]  height = 8'd1;
  logic [3:0]  region;
  logic        ctu_last;
  logic [11:0] ctu_index;

  int errors = 0;
  int checked = 0;

  alf_ctu_region dut (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .advance   (advance),
    .width     (width),
    .height    (height),
    .region    (region),
    .ctu_last  (ctu_last),
    .ctu_index (ctu_index)
  );

  always #5 clk = ~clk;

  // Compute the raster region as the specification defines it
  function automatic int expected_region(int x, int y, int w, int h);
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

  // Compare the walk with the reference at one CTU
  task automatic check_ctu(int x, int y, int w, int h);
    int n;
    n = y * w + x;
    checked++;
    if (region !== 4'(expected_region(x, y, w, h)) || ctu_index !== 12'(n) || ctu_last !== (n == w * h - 1)) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR %0dx%0d CTU (%0d,%0d): region %0d index %0d last %0d, expected %0d %0d %0d", w, h, x, y, region, ctu_index, ctu_last, expected_region(x, y, w, h), n, n == w * h - 1);
      end
    end
  endtask

  // Step one clock and leave the edge behind
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // Walk one frame with random gaps between advances
  task automatic walk_frame(int w, int h, bit wrap);
    width = 8'(w);
    height = 8'(h);
    tick();
    start = 1'b1;
    tick();
    start = 1'b0;
    for (int y = 0; y < h; y++) begin
      for (int x = 0; x < w; x++) begin
        repeat ($urandom_range(1, 3)) tick();
        check_ctu(x, y, w, h);
        advance = 1'b1;
        tick();
        advance = 1'b0;
      end
    end
    if (wrap) begin
      check_ctu(0, 0, w, h);
    end
  endtask

  initial begin
    repeat (4) tick();
    rst = 1'b0;

    $display("be2_ctu_region: every width 1 to 64 and height 1 to 34");
    for (int h = 1; h <= 34; h++) begin
      for (int w = 1; w <= 64; w++) begin
        walk_frame(w, h, (w + h) % 7 == 0);
      end
      if (h % 8 == 0) begin
        $display("be2_ctu_region: heights up to %0d done, %0d CTUs checked", h, checked);
      end
    end

    $display("be2_ctu_region: larger sizes");
    walk_frame(255, 3, 1'b1);
    walk_frame(100, 100, 1'b1);

    $display("be2_ctu_region: start during a frame");
    walk_frame(5, 5, 1'b0);
    width = 8'd7;
    height = 8'd9;
    tick();
    advance = 1'b1;
    start = 1'b1;
    tick();
    advance = 1'b0;
    start = 1'b0;
    check_ctu(0, 0, 7, 9);

    if (errors == 0) begin
      $display("PASS be2_ctu_region: %0d CTUs checked", checked);
    end else begin
      $display("FAIL be2_ctu_region: %0d errors in %0d CTUs", errors, checked);
    end
    $finish;
  end

endmodule
