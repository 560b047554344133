// Line buffer row stream

module alf_row_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        reserve,
  input  logic        fill,
  input  logic [59:0] fill_word,
  input  logic        consume,
  input  logic        block_end,
  input  logic        restart,
  input  logic [2:0]  restart_offset,
  output logic        available,
  output logic        credit,
  output logic [9:0]  sample
);

  logic [59:0] words [3];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [1:0]  held;
  logic [1:0]  reserved;
  logic [2:0]  offset;
  logic [59:0] head;
  logic        pop;

  // Drop the head word after its last sample, and at the end of a block
  assign pop       = consume & ((offset == 3'd5) | block_end);
  assign available = held != 2'd0;
  assign credit    = reserved != 2'd3;
  assign head      = words[read_index];

  // Select the sample at the offset
  always_comb begin
    case (offset)
      3'd1:    sample = head[19:10];
      3'd2:    sample = head[29:20];
      3'd3:    sample = head[39:30];
      3'd4:    sample = head[49:40];
      3'd5:    sample = head[59:50];
      default: sample = head[9:0];
    endcase
  end

  // Store arriving words
  always_ff @(posedge clk) begin
    if (fill) begin
      words[write_index] <= fill_word;
    end
  end

  // Count words held and words requested
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      held        <= '0;
      reserved    <= '0;
    end else begin
      if (fill) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      end
      held     <= held + {1'b0, fill} - {1'b0, pop};
      reserved <= reserved + {1'b0, reserve} - {1'b0, pop};
    end
  end

  // Step through the head word
  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= '0;
    end else if (restart) begin
      offset <= restart_offset;
    end else if (consume) begin
      offset <= pop ? 3'd0 : offset + 3'd1;
    end
  end

endmodule
