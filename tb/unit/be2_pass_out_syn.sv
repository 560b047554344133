// CTU pass and output pair for unit synthesis

module be2_pass_out_syn (
  input  logic         clk,
  input  logic         rst,
  input  logic [5:0]   bank_ctrl,
  input  logic [15:0]  bank_width,
  input  logic [15:0]  bank_height,
  input  logic         pass_bank,
  input  logic         dec_start,
  input  logic [4:0]   dec_groups,
  input  logic [63:0]  dec_map,
  input  logic         dec_cb_on,
  input  logic         dec_cr_on,
  input  logic         dec_clip_outer,
  input  logic         dec_clip_center,
  input  logic         dec_pivot_fail,
  input  logic [15:0]  pass_solve_max,
  input  logic [15:0]  pass_solve_count,
  output logic         pass_done,
  input  logic         coef_we,
  input  logic [4:0]   coef_index,
  input  logic [63:0]  coef_data,
  input  logic         sti_tvalid,
  output logic         sti_tready,
  input  logic [127:0] sti_tdata,
  input  logic         sti_tlast,
  output logic         flt_valid,
  input  logic         flt_ready,
  output logic [63:0]  flt_data,
  output logic         flt_last,
  output logic         status_valid,
  output logic [19:0]  status_word,
  output logic [31:0]  status_solves
);

  logic        pass_start;
  logic [7:0]  pass_width;
  logic [7:0]  pass_height;
  logic        pass_luma_on;
  logic [3:0]  coef_group;
  logic [63:0] group_coef;
  logic        flag_valid;
  logic        flag_ready;
  logic [63:0] flag_beat;
  logic        flag_last;
  logic        pass_sti_error;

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

endmodule
