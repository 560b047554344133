// Original sample queue

module alf_original_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [19:0] push_pair,
  input  logic        pop,
  output logic [9:0]  head,
  output logic [7:0]  count
);

  logic [19:0] pairs [64];
  logic [5:0]  write_pair;
  logic [6:0]  read_index;
  logic [19:0] head_pair;

  // Write both originals of a beat as one pair
  always_ff @(posedge clk) begin
    if (push) begin
      pairs[write_pair] <= push_pair;
    end
  end

  // Read one original at a time
  assign head_pair = pairs[read_index[6:1]];
  assign head      = read_index[0] ? head_pair[19:10] : head_pair[9:0];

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
