// Group sum of a run of region records

module alf_group_sum (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic         chroma,
  input  logic         chroma_cr,
  input  logic [3:0]   first_index,
  input  logic [3:0]   last_index,
  output logic         first_read,
  output logic         done,
  output logic [3:0]   shift,

  // Record reads
  output logic         rec_read,
  output logic [4:0]   rec_record,
  output logic [3:0]   rec_word,
  input  logic [251:0] rec_data,

  // Working memory writes
  output logic         wm_we,
  output logic [5:0]   wm_addr,
  output logic [63:0]  wm_wdata
);

  logic         reading;
  logic [3:0]   first;
  logic [3:0]   count;
  logic [3:0]   slot_last;
  logic [3:0]   slot;
  logic [3:0]   position;
  logic [3:0]   index;
  logic [3:0]   raster;
  logic         opening;

  logic         tag_first;
  logic         tag_last;
  logic         tag_first_d1;
  logic         tag_last_d1;
  logic         tag_first_d2;
  logic         tag_last_d2;
  logic         tag_first_d3;
  logic         tag_last_d3;

  logic [45:0]  sum [6];
  logic         load;
  logic [45:0]  queue [5];
  logic [2:0]   write_slot;
  logic [3:0]   write_position;
  logic         writing;
  logic [13:0]  high_bits;

  // Map the standard's region index to the raster record
  always_comb begin
    case (index)
      4'd0:    raster = 4'd0;
      4'd1:    raster = 4'd1;
      4'd2:    raster = 4'd5;
      4'd3:    raster = 4'd6;
      4'd4:    raster = 4'd2;
      4'd5:    raster = 4'd3;
      4'd6:    raster = 4'd7;
      4'd7:    raster = 4'd11;
      4'd8:    raster = 4'd15;
      4'd9:    raster = 4'd14;
      4'd10:   raster = 4'd10;
      4'd11:   raster = 4'd9;
      4'd12:   raster = 4'd13;
      4'd13:   raster = 4'd12;
      4'd14:   raster = 4'd8;
      default: raster = 4'd4;
    endcase
  end

  assign index = first + slot;

  // Read n records per word position, one every cycle, and take at least
  // 6 cycles a position so that the 6 writes of a position never overlap.
  always_ff @(posedge clk) begin
    if (rst) begin
      reading    <= 1'b0;
      opening    <= 1'b0;
      first      <= '0;
      count      <= '0;
      slot_last  <= '0;
      slot       <= '0;
      position   <= '0;
      rec_read   <= 1'b0;
      rec_record <= '0;
      rec_word   <= '0;
      tag_first  <= 1'b0;
      tag_last   <= 1'b0;
      first_read <= 1'b0;
    end else begin
      rec_read   <= 1'b0;
      first_read <= 1'b0;
      tag_first  <= 1'b0;
      tag_last   <= 1'b0;

      if (start) begin
        reading   <= 1'b1;
        opening   <= 1'b1;
        first     <= chroma ? 4'd0 : first_index;
        count     <= chroma ? 4'd0 : last_index - first_index;
        slot_last <= (chroma || (last_index - first_index < 4'd5)) ? 4'd5 : last_index - first_index;
        slot      <= '0;
        position  <= '0;
      end else if (reading) begin
        if (slot <= count) begin
          rec_read   <= 1'b1;
          rec_record <= chroma ? {4'b1000, chroma_cr} : {1'b0, raster};
          rec_word   <= position;
          tag_first  <= (slot == 4'd0);
          tag_last   <= (slot == count);
          first_read <= opening;
          opening    <= 1'b0;
        end
        if (slot == slot_last) begin
          slot     <= '0;
          position <= position + 4'd1;
          reading  <= (position != 4'd8);
        end else begin
          slot <= slot + 4'd1;
        end
      end
    end
  end

  // Align the tags with the read data, three cycles after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_first_d1 <= 1'b0;
      tag_last_d1  <= 1'b0;
      tag_first_d2 <= 1'b0;
      tag_last_d2  <= 1'b0;
      tag_first_d3 <= 1'b0;
      tag_last_d3  <= 1'b0;
      load         <= 1'b0;
    end else begin
      tag_first_d1 <= tag_first;
      tag_last_d1  <= tag_last;
      tag_first_d2 <= tag_first_d1;
      tag_last_d2  <= tag_last_d1;
      tag_first_d3 <= tag_first_d2;
      tag_last_d3  <= tag_last_d2;
      load         <= tag_last_d3;
    end
  end

  // Accumulate 6 terms, 3 from each SRAM of the bank
  // The record port returns zero in a cycle without a read, so the sums
  // add every cycle and need no enable.
  for (genvar k = 0; k < 6; k++) begin : g_sum
    always_ff @(posedge clk) begin
      if (tag_first_d3) begin
        sum[k] <= {4'b0000, rec_data[42 * k +: 42]};
      end else begin
        sum[k] <= sum[k] + {4'b0000, rec_data[42 * k +: 42]};
      end
    end
  end

  // Write the 6 sums of a position, one a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      writing        <= 1'b0;
      write_slot     <= '0;
      write_position <= '0;
      wm_we          <= 1'b0;
      wm_addr        <= '0;
      wm_wdata       <= '0;
      high_bits      <= '0;
      done           <= 1'b0;
    end else begin
      done <= wm_we && (write_position == 4'd9) && !writing;

      if (start) begin
        write_position <= '0;
        high_bits      <= '0;
      end

      if (wm_we) begin
        high_bits <= high_bits | wm_wdata[45:32];
      end

      if (load) begin
        writing        <= 1'b1;
        write_slot     <= 3'd1;
        write_position <= write_position + 4'd1;
        wm_we          <= 1'b1;
        wm_addr        <= {write_position, 1'b0} + {2'b00, write_position};
        wm_wdata       <= {18'd0, sum[0]};
        for (int k = 0; k < 5; k++) begin
          queue[k] <= sum[k + 1];
        end
      end else if (writing) begin
        wm_we    <= 1'b1;
        wm_wdata <= {18'd0, queue[0]};
        for (int k = 0; k < 4; k++) begin
          queue[k] <= queue[k + 1];
        end
        if (write_slot == 3'd3) begin
          wm_addr <= wm_addr + 6'd25;
        end else begin
          wm_addr <= wm_addr + 6'd1;
        end
        write_slot <= write_slot + 3'd1;
        writing    <= (write_slot != 3'd5);
      end else begin
        wm_we <= 1'b0;
      end
    end
  end

  // Derive the normalization shift from the high bits of every sum
  always_comb begin
    shift = 4'd0;
    for (int b = 0; b < 14; b++) begin
      if (high_bits[b]) begin
        shift = 4'(b + 1);
      end
    end
  end

endmodule
