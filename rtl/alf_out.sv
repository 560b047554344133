// Filter parameter output

module alf_out (
  input  logic        clk,
  input  logic        rst,

  input  logic [5:0]  bank_ctrl,
  input  logic [15:0] bank_width,
  input  logic [15:0] bank_height,

  input  logic        pass_bank,
  input  logic        dec_start,
  input  logic [4:0]  dec_groups,
  input  logic [63:0] dec_map,
  input  logic        dec_cb_on,
  input  logic        dec_cr_on,
  input  logic        dec_clip_outer,
  input  logic        dec_clip_center,
  input  logic        dec_pivot_fail,
  input  logic [15:0] pass_solve_max,
  input  logic [15:0] pass_solve_count,
  output logic        pass_done,

  input  logic        coef_we,
  input  logic [4:0]  coef_index,
  input  logic [63:0] coef_data,

  output logic        pass_start,
  output logic [7:0]  pass_width,
  output logic [7:0]  pass_height,
  output logic        pass_luma_on,
  input  logic [3:0]  coef_group,
  output logic [63:0] group_coef,
  input  logic        flag_valid,
  output logic        flag_ready,
  input  logic [63:0] flag_beat,
  input  logic        flag_last,
  input  logic        pass_sti_error,

  output logic        flt_valid,
  input  logic        flt_ready,
  output logic [63:0] flt_data,
  output logic        flt_last,

  output logic        status_valid,
  output logic [19:0] status_word,
  output logic [31:0] status_solves
);

  typedef enum logic [2:0] {
    OUT_IDLE,
    OUT_HEADER,
    OUT_MAP,
    OUT_COEF,
    OUT_FLAGS,
    OUT_LAST
  } out_state_t;

  out_state_t  state;
  logic [63:0] coef_store [18];
  logic [4:0]  coef_pointer;
  logic [4:0]  read_index;
  logic [7:0]  frame_number;
  logic        beat_valid;
  logic        load_enable;
  logic        last_taken;
  logic [63:0] header;

  // Write the coefficient store
  always_ff @(posedge clk) begin
    if (coef_we) begin
      coef_store[coef_index] <= coef_data;
    end
  end

  // Share one read port, since the pass starts after the last coefficient beat
  assign read_index = (state == OUT_COEF) ? coef_pointer : {1'b0, coef_group};
  assign group_coef = coef_store[read_index];

  // Latch the frame settings of the decided bank
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_width   <= 8'd0;
      pass_height  <= 8'd0;
      pass_luma_on <= 1'b0;
    end else if (dec_start && (state == OUT_IDLE)) begin
      pass_width   <= pass_bank ? bank_width[15:8] : bank_width[7:0];
      pass_height  <= pass_bank ? bank_height[15:8] : bank_height[7:0];
      pass_luma_on <= pass_bank ? bank_ctrl[3] : bank_ctrl[0];
    end
  end

  assign header = {29'd0, dec_pivot_fail, dec_clip_center, dec_clip_outer, pass_height, pass_width, dec_groups, dec_cr_on, dec_cb_on, pass_luma_on, frame_number};

  // Offer no beat on the edge at which the core is reset
  assign flt_valid = beat_valid && !rst;

  // Sequence the beats of a frame
  assign load_enable = !beat_valid || flt_ready;
  assign flag_ready  = (state == OUT_FLAGS) && load_enable;
  assign last_taken  = (state == OUT_LAST) && beat_valid && flt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= OUT_IDLE;
      pass_start   <= 1'b0;
      coef_pointer <= 5'd0;
    end else begin
      pass_start <= 1'b0;
      case (state)
        OUT_IDLE: begin
          if (dec_start) begin
            state <= OUT_HEADER;
          end
        end
        OUT_HEADER: begin
          if (load_enable) begin
            state <= OUT_MAP;
          end
        end
        OUT_MAP: begin
          if (load_enable) begin
            state        <= OUT_COEF;
            coef_pointer <= 5'd0;
          end
        end
        OUT_COEF: begin
          if (load_enable) begin
            if (coef_pointer == 5'd17) begin
              state      <= OUT_FLAGS;
              pass_start <= 1'b1;
            end else if (coef_pointer == dec_groups - 5'd1) begin
              coef_pointer <= 5'd16;
            end else begin
              coef_pointer <= coef_pointer + 5'd1;
            end
          end
        end
        OUT_FLAGS: begin
          if (load_enable && flag_valid && flag_last) begin
            state <= OUT_LAST;
          end
        end
        OUT_LAST: begin
          if (last_taken) begin
            state <= OUT_IDLE;
          end
        end
        default: begin
          state <= OUT_IDLE;
        end
      endcase
    end
  end

  // Drive the stream register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      flt_last   <= 1'b0;
    end else if (load_enable) begin
      beat_valid <= (state == OUT_HEADER) || (state == OUT_MAP) || (state == OUT_COEF) || ((state == OUT_FLAGS) && flag_valid);
      flt_last   <= (state == OUT_FLAGS) && flag_valid && flag_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_enable) begin
      case (state)
        OUT_HEADER: flt_data <= header;
        OUT_MAP:    flt_data <= dec_map;
        OUT_COEF:   flt_data <= group_coef;
        default:    flt_data <= flag_beat;
      endcase
    end
  end

  // Count decided frames and publish the status of each
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_number <= 8'd0;
      pass_done    <= 1'b0;
      status_valid <= 1'b0;
      status_word  <= 20'd0;
      status_solves <= 32'd0;
    end else begin
      pass_done    <= last_taken;
      status_valid <= last_taken;
      if (last_taken) begin
        frame_number  <= frame_number + 8'd1;
        status_word   <= {dec_groups, dec_cr_on, dec_cb_on, pass_luma_on, pass_sti_error, dec_pivot_fail, dec_clip_center, dec_clip_outer, frame_number + 8'd1};
        status_solves <= {pass_solve_count, pass_solve_max};
      end
    end
  end

endmodule
