// Region record flush

module alf_flush (
  input  logic         clk,
  input  logic         rst,

  // Capture
  input  logic         cap_valid,
  input  logic [125:0] cap_word,
  input  logic [1:0]   cap_comp,
  input  logic         cap_frame_first,
  input  logic         cap_frame_last,
  output logic         cap_pop,

  // Statistics out
  output logic         sto_tvalid,
  input  logic         sto_tready,
  output logic [127:0] sto_tdata,
  output logic         sto_tlast,

  // Bank configuration
  input  logic [15:0]  bank_width,
  input  logic [15:0]  bank_height,

  // Bank completion
  output logic         rec_done,
  output logic         rec_done_bank,

  // Record read port
  input  logic         rec_read,
  input  logic         rec_bank,
  input  logic [4:0]   rec_record,
  input  logic [3:0]   rec_word,
  output logic [251:0] rec_data
);

  typedef enum logic [1:0] {
    IDLE,
    LOCATE,
    RUN,
    CLOSE
  } state_t;

  state_t       state;

  logic         bank;
  logic [17:0]  written [2];

  logic         block_chroma;
  logic         block_cr;
  logic         block_frame_last;
  logic [1:0]   locate_count;
  logic [4:0]   block_record;
  logic [7:0]   block_base;
  logic         block_written;

  logic         region_start;
  logic         region_advance;
  logic [3:0]   ctu_region;
  logic [7:0]   frame_width;
  logic [7:0]   frame_height;

  logic         read_q;
  logic         read_d1;
  logic         read_d2;
  logic         read_d3;
  logic         read_next;
  logic [3:0]   read_offset;
  logic         read_half;
  logic         reads_left;
  logic [7:0]   read_addr;
  logic         read_last;
  logic         read_word_half;

  logic         pop_half;
  logic [7:0]   pop_addr;
  logic         pop_last;

  logic [125:0] add_word;
  logic         add_valid;
  logic         add_half;
  logic [7:0]   add_addr;
  logic [125:0] add_old;
  logic [125:0] add_addend;
  logic [125:0] add_sum;
  logic         write_valid;
  logic         write_half;
  logic [7:0]   write_addr;
  logic [125:0] write_data;


  logic         flush_access;
  logic         flush_half;
  logic [7:0]   flush_addr;
  logic [7:0]   merge_addr;

  logic [3:0]   sram_ce;
  logic [3:0]   sram_we;
  logic [7:0]   sram_addr [4];
  logic [127:0] sram_rdata [4];

  logic         merge_written;
  logic         merge_written_d1;
  logic         merge_written_d2;
  logic         merge_bank_d1;
  logic         merge_bank_d2;

  logic [1:0]   entry_valid;
  logic [125:0] entry_data [2];
  logic [1:0]   entry_last;
  logic [1:0]   read_select;
  logic [1:0]   write_select;
  logic         write_entry;
  logic         push;
  logic         drain;
  logic [2:0]   pending;
  logic         credit;

  // Walk the CTUs of the frame
  assign frame_width  = bank ? bank_width[15:8] : bank_width[7:0];
  assign frame_height = bank ? bank_height[15:8] : bank_height[7:0];

  alf_ctu_region u_region (
    .clk       (clk),
    .rst       (rst),
    .start     (region_start),
    .advance   (region_advance),
    .width     (frame_width),
    .height    (frame_height),
    .region    (ctu_region),
    .ctu_last  (),
    .ctu_index ()
  );

  // Sequence the blocks
  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= IDLE;
      bank             <= 1'b0;
      written[0]       <= '0;
      written[1]       <= '0;
      block_chroma     <= 1'b0;
      block_cr         <= 1'b0;
      block_frame_last <= 1'b0;
      locate_count     <= '0;
      block_record     <= '0;
      block_base       <= '0;
      block_written    <= 1'b0;
      region_start     <= 1'b0;
      region_advance   <= 1'b0;
      rec_done         <= 1'b0;
      rec_done_bank    <= 1'b0;
    end else begin
      region_start   <= 1'b0;
      region_advance <= 1'b0;
      rec_done       <= 1'b0;

      case (state)
        IDLE: begin
          if (cap_valid) begin
            block_chroma     <= (cap_comp != 2'd0);
            block_cr         <= (cap_comp == 2'd2);
            block_frame_last <= cap_frame_last;
            locate_count     <= '0;
            region_start     <= cap_frame_first && (cap_comp == 2'd0);
            region_advance   <= !cap_frame_first && (cap_comp == 2'd0);
            if (cap_frame_first) begin
              written[bank] <= '0;
            end
            state <= LOCATE;
          end
        end

        // Wait for the region walk to show the new CTU
        LOCATE: begin
          locate_count <= locate_count + 2'd1;
          if (locate_count == 2'd1) begin
            block_record <= block_chroma ? {4'b1000, block_cr} : {1'b0, ctu_region};
          end
          if (locate_count == 2'd2) begin
            block_base    <= {block_record, 3'b000} + {3'b000, block_record};
            block_written <= written[bank][block_record];
            state         <= RUN;
          end
        end

        RUN: begin
          if (!reads_left && !read_q && !read_d1 && !read_d2 && !add_valid && !write_valid) begin
            state <= CLOSE;
          end
        end

        // Mark the record and hand over a completed bank
        CLOSE: begin
          written[bank][block_record] <= 1'b1;
          if (block_frame_last) begin
            rec_done      <= 1'b1;
            rec_done_bank <= bank;
            bank          <= ~bank;
          end
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Issue the record reads
  // A read may not follow another read by one cycle, nor by four, because
  // the write of each word lands four cycles after its read. Words in
  // flight count against the two stream entries, so that a stalled sto_
  // never overruns them. The count leaves out the beat that drains in the
  // same cycle, which keeps sto_tready off the read logic at some cost in
  // luma rate.
  assign pending   = {2'b00, entry_valid[0]} + {2'b00, entry_valid[1]} + {2'b00, read_d1} + {2'b00, read_d2};
  assign credit    = block_chroma || (pending <= 3'd1);
  assign read_next = (state == RUN) && reads_left && !read_q && !read_d3 && credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q      <= 1'b0;
      read_d1     <= 1'b0;
      read_d2     <= 1'b0;
      read_d3     <= 1'b0;
      read_offset <= '0;
      read_half   <= 1'b0;
      reads_left  <= 1'b0;
      read_addr   <= '0;
      read_last   <= 1'b0;
    end else begin
      read_q  <= read_next;
      read_d1 <= read_q;
      read_d2 <= read_d1;
      read_d3 <= read_d2;

      if (state == LOCATE) begin
        read_offset <= '0;
        read_half   <= 1'b0;
        reads_left  <= 1'b1;
      end else if (read_next) begin
        read_addr      <= block_base + {4'b0000, read_offset};
        read_word_half <= read_half;
        read_last      <= read_half && (read_offset == 4'd8);
        if (read_offset == 4'd8) begin
          read_offset <= '0;
          read_half   <= 1'b1;
          reads_left  <= !read_half;
        end else begin
          read_offset <= read_offset + 4'd1;
        end
      end
    end
  end

  // Take the word two cycles after its read, beside the old record word
  // The pop is held low during reset, when the capture is cleared too.
  assign cap_pop = read_d2 && !rst;

  always_ff @(posedge clk) begin
    if (read_q) begin
      pop_half <= read_word_half;
      pop_addr <= read_addr;
      pop_last <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= cap_pop;
    end
  end

  // Shift chroma terms right by 2 bits so that a whole picture fits the
  // 42-bit record
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (block_chroma) begin
        add_addend[42 * k +: 42] = {2'b00, cap_word[42 * k + 2 +: 40]};
      end else begin
        add_addend[42 * k +: 42] = cap_word[42 * k +: 42];
      end
    end
  end

  // Read an unwritten record as zero
  always_ff @(posedge clk) begin
    if (cap_pop) begin
      add_word <= add_addend;
      add_old  <= block_written ? sram_rdata[{bank, pop_half}][125:0] : '0;
      add_half <= pop_half;
      add_addr <= pop_addr;
    end
  end

  // Add the word into the record
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      add_sum[42 * k +: 42] = add_old[42 * k +: 42] + add_word[42 * k +: 42];
    end
  end

  // Register the sum and write it one cycle later, because the SRAM's
  // write data setup leaves no room for the adder
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      write_half <= add_half;
      write_addr <= add_addr;
      write_data <= add_sum;
    end
  end

  // Drive the region SRAMs
  // The merge unit reads only a completed bank, and the flush writes only
  // the bank of the frame in progress, so the two never meet on one SRAM.
  assign flush_access = read_q || write_valid;
  assign flush_half   = write_valid ? write_half : read_word_half;
  assign flush_addr   = write_valid ? write_addr : read_addr;
  assign merge_addr   = {rec_record, 3'b000} + {3'b000, rec_record} + {4'b0000, rec_word};

  for (genvar s = 0; s < 4; s++) begin : g_sram
    logic merge_select;
    logic flush_select;

    assign merge_select = rec_read && (rec_bank == 1'(s / 2));
    assign flush_select = flush_access && (bank == 1'(s / 2)) && (flush_half == 1'(s % 2));
    assign sram_ce[s]   = merge_select || flush_select;
    assign sram_we[s]   = flush_select && write_valid;
    assign sram_addr[s] = merge_select ? merge_addr : flush_addr;

    alf_sram_sp_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce[s]),
      .we    (sram_we[s]),
      .addr  (sram_addr[s]),
      .wdata ({2'b00, write_data}),
      .rdata (sram_rdata[s])
    );
  end

  // Return merge reads three cycles after the access, zero for an
  // unwritten record and in every cycle without a read
  assign merge_written = rec_read && (rec_bank ? written[1][rec_record] : written[0][rec_record]);

  always_ff @(posedge clk) begin
    merge_written_d1 <= merge_written;
    merge_written_d2 <= merge_written_d1;
    merge_bank_d1    <= rec_bank;
    merge_bank_d2    <= merge_bank_d1;
  end

  always_ff @(posedge clk) begin
    if (merge_written_d2) begin
      rec_data <= {sram_rdata[{merge_bank_d2, 1'b1}][125:0], sram_rdata[{merge_bank_d2, 1'b0}][125:0]};
    end else begin
      rec_data <= '0;
    end
  end

  // Queue luma words for the statistics stream
  // The two entries are used in turn, so that sto_tready moves only the
  // read select and the valid bits and never the 126-bit data. The read
  // select is one-hot to keep an inverter out of the output path.
  assign push         = cap_pop && !block_chroma;
  assign drain        = |(entry_valid & read_select) && sto_tready;
  assign write_select = write_entry ? 2'b10 : 2'b01;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      read_select <= 2'b01;
      write_entry <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~(drain ? read_select : 2'b00)) | (push ? write_select : 2'b00);
      if (push) begin
        write_entry <= ~write_entry;
      end
      if (drain) begin
        read_select <= {read_select[0], read_select[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_entry] <= cap_word;
      entry_last[write_entry] <= pop_last;
    end
  end

  assign sto_tvalid = |(entry_valid & read_select) && !rst;
  assign sto_tdata  = {2'b00, ({126{read_select[0]}} & entry_data[0]) | ({126{read_select[1]}} & entry_data[1])};
  assign sto_tlast  = |(entry_valid & entry_last & read_select);

endmodule
