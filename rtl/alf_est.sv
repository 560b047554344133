// ALF estimator top

module alf_est #(
  parameter int LANES = 18
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [47:0]  smp_data,

  output logic         sto_tvalid,
  input  logic         sto_tready,
  output logic [127:0] sto_tdata,
  output logic         sto_tlast,

  input  logic         sti_tvalid,
  output logic         sti_tready,
  input  logic [127:0] sti_tdata,
  input  logic         sti_tlast,

  output logic         flt_valid,
  input  logic         flt_ready,
  output logic [63:0]  flt_data,
  output logic         flt_last,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic         rst;
  logic         cfg_rst;

  // Frames and banks
  logic         frame_start;
  logic         frame_bank;
  logic [1:0]   bank_busy;
  logic [5:0]   bank_ctrl;
  logic [15:0]  bank_width;
  logic [15:0]  bank_height;
  logic [31:0]  bank_lambda;

  // Windows
  logic         win_valid;
  logic         win_ready;
  logic [98:0]  win_taps;
  logic [9:0]   win_original;
  logic         win_last;
  logic [1:0]   win_comp;
  logic         win_frame_first;
  logic         win_frame_last;

  // Capture
  logic         cap_valid;
  logic [125:0] cap_word;
  logic [1:0]   cap_comp;
  logic         cap_frame_first;
  logic         cap_frame_last;
  logic         cap_pop;

  // Region records
  logic         rec_done;
  logic         rec_done_bank;
  logic         rec_read;
  logic         rec_bank;
  logic [4:0]   rec_record;
  logic [3:0]   rec_word;
  logic [251:0] rec_data;

  // Solver
  logic         solve_start;
  logic [3:0]   solve_shift;
  logic [15:0]  solve_lambda;
  logic         wm_we;
  logic [5:0]   wm_addr;
  logic [63:0]  wm_wdata;
  logic         solve_busy;
  logic         solve_done;
  logic [63:0]  solve_cost;
  logic [63:0]  solve_id_cost;
  logic [63:0]  solve_coef;
  logic         solve_clip_outer;
  logic         solve_clip_center;
  logic         solve_pivot_fail;

  // Decision
  logic         pass_bank;
  logic         dec_start;
  logic [4:0]   dec_groups;
  logic [63:0]  dec_map;
  logic         dec_cb_on;
  logic         dec_cr_on;
  logic         dec_clip_outer;
  logic         dec_clip_center;
  logic         dec_pivot_fail;
  logic [15:0]  pass_solve_max;
  logic [15:0]  pass_solve_count;
  logic         pass_done;
  logic         coef_we;
  logic [4:0]   coef_index;
  logic [63:0]  coef_data;

  // CTU pass
  logic         pass_start;
  logic [7:0]   pass_width;
  logic [7:0]   pass_height;
  logic         pass_luma_on;
  logic [3:0]   coef_group;
  logic [63:0]  group_coef;
  logic         flag_valid;
  logic         flag_ready;
  logic [63:0]  flag_beat;
  logic         flag_last;
  logic         pass_sti_error;

  // Status
  logic         status_valid;
  logic [19:0]  status_word;
  logic [31:0]  status_solves;

  // Synchronize each reset in its own domain
  alf_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  alf_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // Window port names follow the correlation array
  alf_window u_window (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .bank_busy       (bank_busy),
    .frame_start     (frame_start),
    .frame_bank      (frame_bank),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_taps        (win_taps),
    .win_original    (win_original),
    .win_last        (win_last),
    .win_comp        (win_comp),
    .win_frame_first (win_frame_first),
    .win_frame_last  (win_frame_last)
  );

  alf_corr_array #(
    .LANES (LANES)
  ) u_array (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_taps        (win_taps),
    .win_original    (win_original),
    .win_last        (win_last),
    .win_comp        (win_comp),
    .win_frame_first (win_frame_first),
    .win_frame_last  (win_frame_last),
    .cap_valid       (cap_valid),
    .cap_word        (cap_word),
    .cap_comp        (cap_comp),
    .cap_frame_first (cap_frame_first),
    .cap_frame_last  (cap_frame_last),
    .cap_pop         (cap_pop)
  );

  alf_flush u_flush (
    .clk             (clk),
    .rst             (rst),
    .cap_valid       (cap_valid),
    .cap_word        (cap_word),
    .cap_comp        (cap_comp),
    .cap_frame_first (cap_frame_first),
    .cap_frame_last  (cap_frame_last),
    .cap_pop         (cap_pop),
    .sto_tvalid      (sto_tvalid),
    .sto_tready      (sto_tready),
    .sto_tdata       (sto_tdata),
    .sto_tlast       (sto_tlast),
    .bank_width      (bank_width),
    .bank_height     (bank_height),
    .rec_done        (rec_done),
    .rec_done_bank   (rec_done_bank),
    .rec_read        (rec_read),
    .rec_bank        (rec_bank),
    .rec_record      (rec_record),
    .rec_word        (rec_word),
    .rec_data        (rec_data)
  );

  alf_merge u_merge (
    .clk               (clk),
    .rst               (rst),
    .frame_start       (frame_start),
    .frame_bank        (frame_bank),
    .bank_ctrl         (bank_ctrl),
    .bank_width        (bank_width),
    .bank_height       (bank_height),
    .bank_lambda       (bank_lambda),
    .pass_done         (pass_done),
    .bank_busy         (bank_busy),
    .rec_done          (rec_done),
    .rec_done_bank     (rec_done_bank),
    .rec_read          (rec_read),
    .rec_bank          (rec_bank),
    .rec_record        (rec_record),
    .rec_word          (rec_word),
    .rec_data          (rec_data),
    .solve_start       (solve_start),
    .solve_shift       (solve_shift),
    .solve_lambda      (solve_lambda),
    .wm_we             (wm_we),
    .wm_addr           (wm_addr),
    .wm_wdata          (wm_wdata),
    .solve_busy        (solve_busy),
    .solve_done        (solve_done),
    .solve_cost        (solve_cost),
    .solve_id_cost     (solve_id_cost),
    .solve_coef        (solve_coef),
    .solve_clip_outer  (solve_clip_outer),
    .solve_clip_center (solve_clip_center),
    .solve_pivot_fail  (solve_pivot_fail),
    .pass_bank         (pass_bank),
    .dec_start         (dec_start),
    .dec_groups        (dec_groups),
    .dec_map           (dec_map),
    .dec_cb_on         (dec_cb_on),
    .dec_cr_on         (dec_cr_on),
    .dec_clip_outer    (dec_clip_outer),
    .dec_clip_center   (dec_clip_center),
    .dec_pivot_fail    (dec_pivot_fail),
    .pass_solve_max    (pass_solve_max),
    .pass_solve_count  (pass_solve_count),
    .coef_we           (coef_we),
    .coef_index        (coef_index),
    .coef_data         (coef_data)
  );

  alf_solver u_solver (
    .clk               (clk),
    .rst               (rst),
    .solve_start       (solve_start),
    .solve_shift       (solve_shift),
    .solve_lambda      (solve_lambda),
    .wm_we             (wm_we),
    .wm_addr           (wm_addr),
    .wm_wdata          (wm_wdata),
    .solve_busy        (solve_busy),
    .solve_done        (solve_done),
    .solve_cost        (solve_cost),
    .solve_id_cost     (solve_id_cost),
    .solve_coef        (solve_coef),
    .solve_clip_outer  (solve_clip_outer),
    .solve_clip_center (solve_clip_center),
    .solve_pivot_fail  (solve_pivot_fail)
  );

  alf_ctu_pass u_ctu_pass (
    .clk            (clk),
    .rst            (rst),
    .pass_start     (pass_start),
    .pass_width     (pass_width),
    .pass_height    (pass_height),
    .pass_luma_on   (pass_luma_on),
    .pass_map       (dec_map),
    .coef_group     (coef_group),
    .group_coef     (group_coef),
    .sti_tvalid     (sti_tvalid),
    .sti_tready     (sti_tready),
    .sti_tdata      (sti_tdata),
    .sti_tlast      (sti_tlast),
    .flag_valid     (flag_valid),
    .flag_ready     (flag_ready),
    .flag_beat      (flag_beat),
    .flag_last      (flag_last),
    .pass_sti_error (pass_sti_error)
  );

  alf_out u_out (
    .clk              (clk),
    .rst              (rst),
    .bank_ctrl        (bank_ctrl),
    .bank_width       (bank_width),
    .bank_height      (bank_height),
    .pass_bank        (pass_bank),
    .dec_start        (dec_start),
    .dec_groups       (dec_groups),
    .dec_map          (dec_map),
    .dec_cb_on        (dec_cb_on),
    .dec_cr_on        (dec_cr_on),
    .dec_clip_outer   (dec_clip_outer),
    .dec_clip_center  (dec_clip_center),
    .dec_pivot_fail   (dec_pivot_fail),
    .pass_solve_max   (pass_solve_max),
    .pass_solve_count (pass_solve_count),
    .pass_done        (pass_done),
    .coef_we          (coef_we),
    .coef_index       (coef_index),
    .coef_data        (coef_data),
    .pass_start       (pass_start),
    .pass_width       (pass_width),
    .pass_height      (pass_height),
    .pass_luma_on     (pass_luma_on),
    .coef_group       (coef_group),
    .group_coef       (group_coef),
    .flag_valid       (flag_valid),
    .flag_ready       (flag_ready),
    .flag_beat        (flag_beat),
    .flag_last        (flag_last),
    .pass_sti_error   (pass_sti_error),
    .flt_valid        (flt_valid),
    .flt_ready        (flt_ready),
    .flt_data         (flt_data),
    .flt_last         (flt_last),
    .status_valid     (status_valid),
    .status_word      (status_word),
    .status_solves    (status_solves)
  );

  alf_regs #(
    .LANES (LANES)
  ) u_regs (
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .clk           (clk),
    .rst           (rst),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .frame_start   (frame_start),
    .frame_bank    (frame_bank),
    .bank_ctrl     (bank_ctrl),
    .bank_width    (bank_width),
    .bank_height   (bank_height),
    .bank_lambda   (bank_lambda),
    .status_valid  (status_valid),
    .status_word   (status_word),
    .status_solves (status_solves)
  );

endmodule
