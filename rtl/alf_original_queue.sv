// Original sample queue

module alf_original_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [19:0] push_pair,
  input  logic        pop,
  output logic [9:0]  head,
  output logic [7:0]  count
);

  logic [19:0] selected [64];
  logic [5:0]  write_pair;
  logic [6:0]  read_index;
  logic [19:0] head_pair;

  // Write both originals of a beat as one pair, clocking only that pair
  for (genvar i = 0; i < 64; i++) begin : g_pair
    logic        write;
    logic        pair_clk;
    logic [19:0] pair;

    assign write = push & (write_pair == 6'(i));

    alf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair <= push_pair;
    end

    assign selected[i] = pair & {20{read_index[6:1] == 6'(i)}};
  end

  // Read the head pair as an AND-OR of the decoded pairs
  // This maps to fewer cells than an indexed read, which synthesizes as a 64:1 multiplexer tree.
  always_comb begin
    head_pair = '0;
    for (int i = 0; i < 64; i++) begin
      head_pair = head_pair | selected[i];
    end
  end

  // Take one original at a time
  assign head = read_index[0] ? head_pair[19:10] : head_pair[9:0];

  // Step the pointers and count originals
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pair <= '0;
      read_index <= '0;
      count      <= '0;
    end else begin
      if (push) begin
        write_pair <= write_pair + 6'd1;
      end
      if (pop) begin
        read_index <= read_index + 7'd1;
      end
      count <= count + {6'd0, push, 1'b0} - {7'd0, pop};
    end
  end

endmodule
