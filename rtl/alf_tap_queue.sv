// Tap sum queue

module alf_tap_queue #(
  parameter int WIDTH = 114
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head,
  output logic [3:0]       count
);

  logic [WIDTH-1:0] selected [8];
  logic [2:0]       write_index;
  logic [2:0]       read_index;

  // Clock each entry only when it is written
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic             write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    assign write = push & (write_index == 3'(i));

    alf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign selected[i] = entry & {WIDTH{read_index == 3'(i)}};
  end

  // Read the head as an AND-OR of the decoded entries
  always_comb begin
    head = '0;
    for (int i = 0; i < 8; i++) begin
      head = head | selected[i];
    end
  end

  assign valid = count != 4'd0;

  // Step the pointers and count entries
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

endmodule
