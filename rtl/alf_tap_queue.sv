// Tap sum queue

module alf_tap_queue #(
  parameter int WIDTH = 114
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head,
  output logic [3:0]       count
);

  logic [WIDTH-1:0] entries [8];
  logic [2:0]       write_index;
  logic [2:0]       read_index;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_entry;
    end
  end

  assign valid = count != 4'd0;
  assign head  = entries[read_index];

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
