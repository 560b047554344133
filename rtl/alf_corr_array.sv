// Correlation array

module alf_corr_array #(
  parameter  int LANES      = 27,
  localparam int PHASES     = 54 / LANES,
  localparam int PHASE_BITS = (PHASES > 4) ? 4 : ((PHASES > 2) ? 2 : 1),
  localparam int GROUPS     = (LANES + 8) / 9
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          win_valid,
  output logic          win_ready,
  input  logic [98:0]   win_taps,
  input  logic [9:0]    win_original,
  input  logic          win_last,
  input  logic [1:0]    win_comp,
  input  logic          win_frame_first,
  input  logic          win_frame_last,
  output logic          cap_valid,
  output logic [125:0]  cap_word,
  output logic [1:0]    cap_comp,
  output logic          cap_frame_first,
  output logic          cap_frame_last,
  input  logic          cap_pop
);

  logic [98:0]           group_taps     [GROUPS];
  logic [9:0]            group_original [GROUPS];
  logic                  group_last     [GROUPS];
  logic                  group_valid    [GROUPS];
  logic [PHASE_BITS-1:0] group_phase    [GROUPS];

  logic                  window_done;
  logic                  capture_busy;
  logic                  take;
  logic                  next_valid;
  logic [PHASE_BITS-1:0] next_phase;
  logic                  pending;
  logic                  full;
  logic [4:0]            pop_count;
  logic                  pop;
  logic                  lane_capture [LANES];
  logic [PHASES*42-1:0]  lane_sums    [LANES];
  logic [125:0]          load_word    [18];
  logic [125:0]          chain        [18];
  logic                  slice_clk    [GROUPS];

  // Issue one window every PHASES cycles
  assign window_done  = ~group_valid[0] | (group_phase[0] == PHASE_BITS'(PHASES - 1));
  assign capture_busy = full | pending;

  // Hold a block's last window while the capture still holds the previous block
  assign win_ready = window_done & ~(win_last & capture_busy) & ~rst;
  assign take      = win_valid & win_ready;

  assign next_valid = window_done ? take : 1'b1;
  assign next_phase = window_done ? '0 : group_phase[0] + PHASE_BITS'(1);

  // Copy the window into one register per lane group, kept apart in synthesis
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [98:0]           taps;
    logic [9:0]            original;
    logic                  last;
    logic                  valid;
    logic [PHASE_BITS-1:0] phase;

    (* keep *)
    always_ff @(posedge clk) begin
      if (take) begin
        taps     <= win_taps;
        original <= win_original;
        last     <= win_last;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        phase <= '0;
      end else begin
        valid <= next_valid;
        phase <= next_phase;
      end
    end

    assign group_taps[g]     = taps;
    assign group_original[g] = original;
    assign group_last[g]     = last;
    assign group_valid[g]    = valid;
    assign group_phase[g]    = phase;
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    alf_corr_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .taps     (group_taps[l/9]),
      .original (group_original[l/9]),
      .phase    (group_phase[l/9]),
      .valid    (group_valid[l/9]),
      .last     (group_last[l/9]),
      .capture  (lane_capture[l]),
      .sums     (lane_sums[l])
    );
  end

  // Track a block between its last window and its capture
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (take & win_last) begin
      pending <= 1'b1;
    end else if (lane_capture[0]) begin
      pending <= 1'b0;
    end
  end

  // Keep the block's attributes for the flush
  always_ff @(posedge clk) begin
    if (take & win_last) begin
      cap_comp        <= win_comp;
      cap_frame_first <= win_frame_first;
      cap_frame_last  <= win_frame_last;
    end
  end

  // Count the words taken by the flush
  assign pop = cap_pop & full;

  always_ff @(posedge clk) begin
    if (rst) begin
      full      <= 1'b0;
      pop_count <= '0;
    end else if (lane_capture[0]) begin
      full      <= 1'b1;
      pop_count <= '0;
    end else if (pop) begin
      pop_count <= pop_count + 5'd1;
      if (pop_count == 5'd17) begin
        full <= 1'b0;
      end
    end
  end

  assign cap_valid = full & ~rst;
  assign cap_word  = chain[0];

  // Gather each capture word from the lanes that own its terms
  for (genvar w = 0; w < 18; w++) begin : g_load
    for (genvar m = 0; m < 3; m++) begin : g_term
      assign load_word[w][42*m +: 42] = lane_sums[(3*w+m) % LANES][42*((3*w+m) / LANES) +: 42];
    end
  end

  // Gate each slice of the capture chain on its load and on the pops
  for (genvar g = 0; g < GROUPS; g++) begin : g_slice
    alf_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_capture[9*g] | pop),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[g])
    );
  end

  // Load the chain at the end of block, else shift it toward word 0
  for (genvar w = 0; w < 18; w++) begin : g_chain
    localparam int SLICE = (w * GROUPS) / 18;
    logic [125:0] word;
    always_ff @(posedge slice_clk[SLICE]) begin
      if (lane_capture[9*SLICE]) begin
        word <= load_word[w];
      end else begin
        word <= (w < 17) ? chain[(w+1) % 18] : '0;
      end
    end
    assign chain[w] = word;
  end

endmodule
