// Line buffer row stream

module alf_row_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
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

  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [1:0]  held;
  logic [1:0]  reserved;
  logic [2:0]  offset;
  logic [5:0]  field_select;
  logic [9:0]  selected [3][6];
  logic        pop;

  // Drop the head word after its last sample, and at the end of a block
  assign pop       = consume & ((offset == 3'd5) | block_end);
  assign available = held != 2'd0;
  assign credit    = reserved != 2'd3;

  // Decode the offset, with the unused offsets reading the first sample
  always_comb begin
    case (offset)
      3'd1:    field_select = 6'b000010;
      3'd2:    field_select = 6'b000100;
      3'd3:    field_select = 6'b001000;
      3'd4:    field_select = 6'b010000;
      3'd5:    field_select = 6'b100000;
      default: field_select = 6'b000001;
    endcase
  end

  // Store arriving words, clocking only the word written
  for (genvar w = 0; w < 3; w++) begin : g_word
    logic        write;
    logic        word_clk;
    logic [59:0] word;

    assign write = fill & (write_index == 2'(w));

    alf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= fill_word;
    end

    for (genvar f = 0; f < 6; f++) begin : g_field
      assign selected[w][f] = word[10*f +: 10] & {10{(read_index == 2'(w)) & field_select[f]}};
    end
  end

  // Select the sample at the offset of the head word
  always_comb begin
    sample = '0;
    for (int w = 0; w < 3; w++) begin
      for (int f = 0; f < 6; f++) begin
        sample = sample | selected[w][f];
      end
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
