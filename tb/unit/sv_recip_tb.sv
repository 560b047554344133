// Pivot reciprocal testbench

module sv_recip_tb;

  localparam int RANDOM_COUNT = 200000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [47:0] divisor = '0;
  logic        done;
  logic [47:0] recip;
  logic [5:0]  length;

  int errors = 0;
  int checked = 0;
  int latency = 0;

  alf_recip dut (
    .clk     (clk),
    .rst     (rst),
    .start   (start),
    .divisor (divisor),
    .done    (done),
    .recip   (recip),
    .length  (length)
  );

  always #5 clk = ~clk;

  // Divide one value and compare with floor(2^(45 + n) / d)
  task automatic check(input logic [47:0] value);
    logic [95:0] numerator;
    logic [95:0] expected;
    int bits;
    int cycles;
    bits = 0;
    for (int b = 0; b < 47; b++) begin
      if (value[b]) begin
        bits = b + 1;
      end
    end
    numerator = 96'd1 << (45 + bits);
    expected = numerator / 96'(value);
    @(negedge clk);
    start = 1'b1;
    divisor = value;
    @(negedge clk);
    start = 1'b0;
    divisor = 48'({$urandom, $urandom});
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    latency = cycles;
    checked++;
    if (recip !== expected[47:0] || length !== 6'(bits)) begin
      errors++;
      if (errors <= 10) begin
        $display("recip: d %h gives %h n %0d, expected %h n %0d", value, recip, length, expected[47:0], bits);
      end
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Try every power of two, its neighbours and the largest divisor
    for (int b = 0; b < 47; b++) begin
      check(48'd1 << b);
      check((48'd1 << b) + 48'd1);
      check((48'd1 << (b + 1)) - 48'd1);
    end
    check({1'b0, {47{1'b1}}});

    // Then random divisors of every length
    for (int n = 0; n < RANDOM_COUNT; n++) begin
      logic [47:0] value;
      value = 48'({$urandom, $urandom});
      value = value & ((48'd1 << $urandom_range(1, 47)) - 48'd1);
      if (value == '0) begin
        value = 48'd1;
      end
      check(value);
      if ((n + 1) % 50000 == 0) begin
        $display("recip: %0d random divisors checked, %0d errors", n + 1, errors);
      end
    end

    $display("recip: %0d divisors checked, %0d errors, %0d cycles from start to done", checked, errors, latency);
    if (errors == 0) begin
      $display("recip: PASS");
    end else begin
      $display("recip: FAIL");
    end
    $finish;
  end

endmodule
