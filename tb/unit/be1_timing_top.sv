// Flush and merge units for timing

module be1_timing_top (
  input  logic         clk,
  input  logic         rst,

  input  logic         cap_valid,
  input  logic [125:0] cap_word,
  input  logic [1:0]   cap_comp,
  input  logic         cap_frame_first,
  input  logic         cap_frame_last,
  output logic         cap_pop,

  output logic         sto_tvalid,
  input  logic         sto_tready,
  output logic [127:0] sto_tdata,
  output logic         sto_tlast,

  input  logic         frame_start,
  input  logic         frame_bank,
  input  logic [5:0]   bank_ctrl,
  input  logic [15:0]  bank_width,
  input  logic [15:0]  bank_height,
  input  logic [31:0]  bank_lambda,
  input  logic         pass_done,
  output logic [1:0]   bank_busy,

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
  output logic         coef_we,
  output logic [4:0]   coef_index,
  output logic [63:0]  coef_data
);

  logic         rec_done;
  logic         rec_done_bank;
  logic         rec_read;
  logic         rec_bank;
  logic [4:0]   rec_record;
  logic [3:0]   rec_word;
  logic [251:0] rec_data;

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

endmodule
