// Region merge decision pass

module alf_merge (
  input  logic         clk,
  input  logic         rst,

  // Frames and bank configuration
  input  logic         frame_start,
  input  logic         frame_bank,
  input  logic [5:0]   bank_ctrl,
  input  logic [15:0]  bank_width,
  input  logic [15:0]  bank_height,
  input  logic [31:0]  bank_lambda,
  input  logic         pass_done,
  output logic [1:0]   bank_busy,

  // Region records
  input  logic         rec_done,
  input  logic         rec_done_bank,
  output logic         rec_read,
  output logic         rec_bank,
  output logic [4:0]   rec_record,
  output logic [3:0]   rec_word,
  input  logic [251:0] rec_data,

  // Solver
  output logic         solve_start,
  output logic [3:0]   solve_shift,
  output logic [15:0]  solve_lambda,
  output logic         wm_we,
  output logic [5:0]   wm_addr,
  output logic [63:0]  wm_wdata,
  input  logic         solve_busy,
  input  logic         solve_done,
  input  logic [63:0]  solve_cost,
  input  logic [63:0]  solve_id_cost,
  input  logic [63:0]  solve_coef,
  input  logic         solve_clip_outer,
  input  logic         solve_clip_center,
  input  logic         solve_pivot_fail,

  // Decision
  output logic         pass_bank,
  output logic         dec_start,
  output logic [4:0]   dec_groups,
  output logic [63:0]  dec_map,
  output logic         dec_cb_on,
  output logic         dec_cr_on,
  output logic         dec_clip_outer,
  output logic         dec_clip_center,
  output logic         dec_pivot_fail,
  output logic [15:0]  pass_solve_max,
  output logic [15:0]  pass_solve_count,

  // Coefficient store
  output logic         coef_we,
  output logic [4:0]   coef_index,
  output logic [63:0]  coef_data
);

  typedef enum logic [3:0] {
    IDLE,
    SUM_START,
    SUM,
    SOLVE,
    FINISH,
    DP_ISSUE,
    DP_DRAIN,
    TRACE,
    MAP,
    SCAN,
    DECIDE,
    RELEASE
  } state_t;

  typedef enum logic [1:0] {
    JOB_INTERVAL,
    JOB_CB,
    JOB_CR,
    JOB_GROUP
  } job_t;

  state_t       state;
  job_t         job;

  logic [1:0]   complete;
  logic         next_bank;
  logic         cb_enable;
  logic         cr_enable;

  logic [3:0]   first_index;
  logic [3:0]   last_index;

  logic         sum_start;
  logic         sum_first_read;
  logic         sum_done;
  logic [3:0]   sum_shift;

  logic [15:0]  timer;
  logic [15:0]  elapsed;
  logic [15:0]  solve_max;
  logic [15:0]  solve_count;
  logic         cb_on;
  logic         cr_on;
  logic         clip_outer;
  logic         clip_center;
  logic         pivot_fail;

  logic         cost_ce;
  logic         cost_we;
  logic [7:0]   cost_addr;
  logic [63:0]  cost_wdata;
  logic [63:0]  cost_rdata;

  logic [3:0]   dp_i;
  logic [3:0]   dp_j;
  logic         dp_phase;
  logic         dp_read_b;
  logic         dp_read_j;
  logic         dp_read_last;
  logic         tag_b_d1;
  logic         tag_j_d1;
  logic         tag_zero_d1;
  logic         tag_last_d1;
  logic [3:0]   tag_i_d1;
  logic         tag_b_d2;
  logic         tag_j_d2;
  logic         tag_zero_d2;
  logic         tag_last_d2;
  logic [3:0]   tag_i_d2;
  logic [63:0]  best_before;
  logic [64:0]  total_wide;
  logic [63:0]  total;
  logic         candidate_valid;
  logic         candidate_first;
  logic         candidate_last;
  logic [3:0]   candidate_i;
  logic [63:0]  candidate;
  logic [63:0]  best;
  logic [3:0]   best_i;
  logic         dp_ready;
  logic [3:0]   start_of [16];

  logic [4:0]   trace_end;
  logic [3:0]   trace_start;
  logic [15:0]  group_start;
  logic [3:0]   map_index;
  logic [3:0]   map_raster;
  logic [3:0]   map_group;
  logic [3:0]   group_count;
  logic [63:0]  region_map;
  logic [3:0]   group_number;

  // Track bank use
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= 2'b00;
      complete  <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (frame_start && (frame_bank == 1'(b))) begin
          bank_busy[b] <= 1'b1;
        end else if (pass_done && (state == RELEASE) && (pass_bank == 1'(b))) begin
          bank_busy[b] <= 1'b0;
        end
        if (rec_done && (rec_done_bank == 1'(b))) begin
          complete[b] <= 1'b1;
        end else if ((state == IDLE) && (next_bank == 1'(b)) && complete[b]) begin
          complete[b] <= 1'b0;
        end
      end
    end
  end

  // Select the configuration of the pass
  assign solve_lambda = pass_bank ? bank_lambda[31:16] : bank_lambda[15:0];
  assign cb_enable    = pass_bank ? bank_ctrl[4] : bank_ctrl[1];
  assign cr_enable    = pass_bank ? bank_ctrl[5] : bank_ctrl[2];

  // Form the group sums
  assign rec_bank = pass_bank;

  alf_group_sum u_group_sum (
    .clk         (clk),
    .rst         (rst),
    .start       (sum_start),
    .chroma      (job == JOB_CB || job == JOB_CR),
    .chroma_cr   (job == JOB_CR),
    .first_index (first_index),
    .last_index  (last_index),
    .first_read  (sum_first_read),
    .done        (sum_done),
    .shift       (sum_shift),
    .rec_read    (rec_read),
    .rec_record  (rec_record),
    .rec_word    (rec_word),
    .rec_data    (rec_data),
    .wm_we       (wm_we),
    .wm_addr     (wm_addr),
    .wm_wdata    (wm_wdata)
  );

  // Run the pass
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      job          <= JOB_INTERVAL;
      next_bank    <= 1'b0;
      pass_bank    <= 1'b0;
      first_index  <= '0;
      last_index   <= '0;
      sum_start    <= 1'b0;
      solve_start  <= 1'b0;
      solve_shift  <= '0;
      coef_we      <= 1'b0;
      coef_index   <= '0;
      cb_on        <= 1'b0;
      cr_on        <= 1'b0;
      clip_outer   <= 1'b0;
      clip_center  <= 1'b0;
      pivot_fail   <= 1'b0;
      dp_i         <= '0;
      dp_j         <= '0;
      dp_phase     <= 1'b0;
      trace_end    <= '0;
      group_start  <= '0;
      map_index    <= '0;
      group_count  <= '0;
      region_map   <= '0;
      group_number <= '0;
      dec_start    <= 1'b0;
    end else begin
      sum_start   <= 1'b0;
      solve_start <= 1'b0;
      coef_we     <= 1'b0;
      dec_start   <= 1'b0;

      case (state)
        IDLE: begin
          if (complete[next_bank]) begin
            pass_bank   <= next_bank;
            job         <= JOB_INTERVAL;
            first_index <= '0;
            last_index  <= '0;
            clip_outer  <= 1'b0;
            clip_center <= 1'b0;
            pivot_fail  <= 1'b0;
            state       <= SUM_START;
          end
        end

        // Start a group sum once the solver has released its memory
        SUM_START: begin
          if (!solve_busy) begin
            sum_start <= 1'b1;
            state     <= SUM;
          end
        end

        SUM: begin
          if (sum_done) begin
            solve_start <= 1'b1;
            solve_shift <= sum_shift;
            state       <= SOLVE;
          end
        end

        SOLVE: begin
          if (solve_done) begin
            state <= FINISH;
          end
        end

        // Store the result of the solve and pick the next one
        FINISH: begin
          case (job)
            JOB_INTERVAL: begin
              if (last_index != 4'd15) begin
                last_index <= last_index + 4'd1;
                state      <= SUM_START;
              end else if (first_index != 4'd15) begin
                first_index <= first_index + 4'd1;
                last_index  <= first_index + 4'd1;
                state       <= SUM_START;
              end else begin
                job   <= JOB_CB;
                state <= SUM_START;
              end
            end

            JOB_CB: begin
              cb_on       <= cb_enable && ($signed(solve_cost) < $signed(solve_id_cost));
              coef_we     <= 1'b1;
              coef_index  <= 5'd16;
              clip_outer  <= clip_outer || solve_clip_outer;
              clip_center <= clip_center || solve_clip_center;
              pivot_fail  <= pivot_fail || solve_pivot_fail;
              job         <= JOB_CR;
              state       <= SUM_START;
            end

            JOB_CR: begin
              cr_on       <= cr_enable && ($signed(solve_cost) < $signed(solve_id_cost));
              coef_we     <= 1'b1;
              coef_index  <= 5'd17;
              clip_outer  <= clip_outer || solve_clip_outer;
              clip_center <= clip_center || solve_clip_center;
              pivot_fail  <= pivot_fail || solve_pivot_fail;
              dp_j        <= '0;
              dp_i        <= '0;
              dp_phase    <= 1'b0;
              state       <= DP_ISSUE;
            end

            default: begin
              coef_we      <= 1'b1;
              coef_index   <= {1'b0, group_number};
              clip_outer   <= clip_outer || solve_clip_outer;
              clip_center  <= clip_center || solve_clip_center;
              pivot_fail   <= pivot_fail || solve_pivot_fail;
              group_number <= group_number + 4'd1;
              first_index  <= last_index + 4'd1;
              last_index   <= last_index + 4'd1;
              state        <= (last_index == 4'd15) ? DECIDE : SCAN;
            end
          endcase
        end

        // Read J(i, j) and B(i) for every start i of the run ending at j
        DP_ISSUE: begin
          if (dp_read_j) begin
            dp_phase <= 1'b0;
            dp_i     <= dp_i + 4'd1;
          end else begin
            dp_phase <= 1'b1;
          end
          if (dp_read_last) begin
            state <= DP_DRAIN;
          end
        end

        // Store B(j + 1) and the best start of the run ending at j
        DP_DRAIN: begin
          if (dp_ready) begin
            dp_i     <= '0;
            dp_phase <= 1'b0;
            dp_j     <= dp_j + 4'd1;
            if (dp_j == 4'd15) begin
              trace_end   <= 5'd16;
              group_start <= '0;
              state       <= TRACE;
            end else begin
              state <= DP_ISSUE;
            end
          end
        end

        // Mark the chosen group starts from the last region back
        TRACE: begin
          group_start[trace_start] <= 1'b1;
          trace_end                <= {1'b0, trace_start};
          if (trace_start == 4'd0) begin
            map_index   <= '0;
            group_count <= '0;
            state       <= MAP;
          end
        end

        // Number the groups in index order and place them in the map
        MAP: begin
          for (int region = 0; region < 16; region++) begin
            if (map_raster == 4'(region)) begin
              region_map[4 * region +: 4] <= map_group;
            end
          end
          group_count                     <= map_group;
          map_index                       <= map_index + 4'd1;
          if (map_index == 4'd15) begin
            job          <= JOB_GROUP;
            first_index  <= '0;
            last_index   <= '0;
            group_number <= '0;
            state        <= SCAN;
          end
        end

        // Find the last index of the group that starts at first_index
        SCAN: begin
          if ((last_index == 4'd15) || group_start[last_index + 4'd1]) begin
            state <= SUM_START;
          end else begin
            last_index <= last_index + 4'd1;
          end
        end

        DECIDE: begin
          dec_start <= 1'b1;
          state     <= RELEASE;
        end

        // Wait until the output unit has sent the frame
        RELEASE: begin
          if (pass_done) begin
            next_bank <= ~pass_bank;
            state     <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Measure each solve from its first record read
  // Interval solves end at the cost table write, one cycle after the
  // solver's done, and the other solves end at the done itself.
  assign elapsed = (job == JOB_INTERVAL) ? timer + 16'd1 : timer;

  always_ff @(posedge clk) begin
    if (rst) begin
      timer       <= '0;
      solve_max   <= '0;
      solve_count <= '0;
    end else begin
      if (sum_first_read) begin
        timer <= 16'd1;
      end else if (timer != 16'hFFFF) begin
        timer <= timer + 16'd1;
      end

      if ((state == IDLE) && complete[next_bank]) begin
        solve_max   <= '0;
        solve_count <= '0;
      end else if ((state == SOLVE) && solve_done) begin
        solve_count <= solve_count + 16'd1;
        if (elapsed > solve_max) begin
          solve_max <= elapsed;
        end
      end
    end
  end

  // Drive the cost table
  always_comb begin
    cost_ce    = 1'b0;
    cost_we    = 1'b0;
    cost_addr  = {first_index, last_index};
    cost_wdata = solve_cost;
    case (state)
      FINISH: begin
        cost_ce = (job == JOB_INTERVAL);
        cost_we = 1'b1;
      end
      DP_ISSUE: begin
        cost_ce   = 1'b1;
        cost_addr = dp_read_b ? {dp_i, 4'd0} : {dp_i, dp_j};
      end
      DP_DRAIN: begin
        cost_ce    = dp_ready && (dp_j != 4'd15);
        cost_we    = 1'b1;
        cost_addr  = {dp_j + 4'd1, 4'd0};
        cost_wdata = best;
      end
      default: begin
      end
    endcase
  end

  alf_sram_sp_256x64 u_cost (
    .clk   (clk),
    .ce    (cost_ce),
    .we    (cost_we),
    .addr  (cost_addr),
    .wdata (cost_wdata),
    .rdata (cost_rdata)
  );

  // Tag the dynamic programming reads
  // B(i) for i > 0 is kept in the cost table at address 16 i, which no
  // interval uses because its end would lie before its start.
  assign dp_read_b    = (state == DP_ISSUE) && (dp_i != 4'd0) && !dp_phase;
  assign dp_read_j    = (state == DP_ISSUE) && ((dp_i == 4'd0) || dp_phase);
  assign dp_read_last = dp_read_j && (dp_i == dp_j);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_b_d1 <= 1'b0;
      tag_j_d1 <= 1'b0;
      tag_b_d2 <= 1'b0;
      tag_j_d2 <= 1'b0;
    end else begin
      tag_b_d1 <= dp_read_b;
      tag_j_d1 <= dp_read_j;
      tag_b_d2 <= tag_b_d1;
      tag_j_d2 <= tag_j_d1;
    end
  end

  always_ff @(posedge clk) begin
    tag_zero_d1 <= (dp_i == 4'd0);
    tag_last_d1 <= dp_read_last;
    tag_i_d1    <= dp_i;
    tag_zero_d2 <= tag_zero_d1;
    tag_last_d2 <= tag_last_d1;
    tag_i_d2    <= tag_i_d1;
  end

  // Add B(i) and J(i, j) with saturation
  assign total_wide = {best_before[63], best_before} + {cost_rdata[63], cost_rdata};

  always_comb begin
    if (total_wide[64] != total_wide[63]) begin
      total = total_wide[64] ? {1'b1, 63'd0} : {1'b0, {63{1'b1}}};
    end else begin
      total = total_wide[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      dp_ready        <= 1'b0;
    end else begin
      candidate_valid <= tag_j_d2;
      dp_ready        <= candidate_valid && candidate_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_b_d2) begin
      best_before <= cost_rdata;
    end
  end

  // Take J(0, j) alone, since B(0) = 0
  always_ff @(posedge clk) begin
    if (tag_j_d2) begin
      candidate       <= tag_zero_d2 ? cost_rdata : total;
      candidate_first <= tag_zero_d2;
      candidate_last  <= tag_last_d2;
      candidate_i     <= tag_i_d2;
    end
  end

  // Keep the least total, the smallest start on a tie
  always_ff @(posedge clk) begin
    if (candidate_valid && (candidate_first || ($signed(candidate) < $signed(best)))) begin
      best   <= candidate;
      best_i <= candidate_i;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == DP_DRAIN) && dp_ready) begin
      start_of[dp_j] <= best_i;
    end
  end

  // Follow the chosen starts back
  assign trace_start = start_of[4'(trace_end - 5'd1)];

  // Count the group starts up to each index
  always_comb begin
    case (map_index)
      4'd0:    map_raster = 4'd0;
      4'd1:    map_raster = 4'd1;
      4'd2:    map_raster = 4'd5;
      4'd3:    map_raster = 4'd6;
      4'd4:    map_raster = 4'd2;
      4'd5:    map_raster = 4'd3;
      4'd6:    map_raster = 4'd7;
      4'd7:    map_raster = 4'd11;
      4'd8:    map_raster = 4'd15;
      4'd9:    map_raster = 4'd14;
      4'd10:   map_raster = 4'd10;
      4'd11:   map_raster = 4'd9;
      4'd12:   map_raster = 4'd13;
      4'd13:   map_raster = 4'd12;
      4'd14:   map_raster = 4'd8;
      default: map_raster = 4'd4;
    endcase
  end

  assign map_group = (map_index == 4'd0) ? 4'd0 : group_count + {3'b000, group_start[map_index]};

  // Hand the decision to the output unit
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_groups       <= '0;
      dec_map          <= '0;
      dec_cb_on        <= 1'b0;
      dec_cr_on        <= 1'b0;
      dec_clip_outer   <= 1'b0;
      dec_clip_center  <= 1'b0;
      dec_pivot_fail   <= 1'b0;
      pass_solve_max   <= '0;
      pass_solve_count <= '0;
    end else if (state == DECIDE) begin
      dec_groups       <= {1'b0, group_count} + 5'd1;
      dec_map          <= region_map;
      dec_cb_on        <= cb_on;
      dec_cr_on        <= cr_on;
      dec_clip_outer   <= clip_outer;
      dec_clip_center  <= clip_center;
      dec_pivot_fail   <= pivot_fail;
      pass_solve_max   <= solve_max;
      pass_solve_count <= solve_count;
    end
  end

  assign coef_data = solve_coef;

endmodule
