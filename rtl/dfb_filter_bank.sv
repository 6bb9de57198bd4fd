// Filter bank: ingest, lane sequencer, lanes and output queue.
module dfb_filter_bank #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             stream_valid,
  input  logic             stream_sof,
  input  logic [31:0]      stream_data,
  output logic             stream_ready,

  output logic             filt_valid,
  output logic [23:0]      filt_i,
  output logic [23:0]      filt_q,
  output logic             filt_beam,
  output logic [12:0]      filt_range,
  output logic [2:0]       filt_filter,
  input  logic             filt_ready,

  input  logic             enable,
  input  logic [12:0]      cells_m1,
  input  logic [129:0]     bounds,
  output logic             sof_wait,
  input  logic             sof_go,
  output logic             lanes_idle,

  output logic [3:0]       wt_rd_en,
  output logic [3:0][8:0]  wt_rd_addr,
  input  logic [3:0][31:0] wt_rd_data,

  output logic             est_beat_valid,
  output logic [31:0]      est_beat_data,
  output logic [2:0]       est_beat_tap,
  output logic             est_beat_train,
  output logic [3:0]       est_beat_region,
  output logic             est_cell_abort,
  output logic             sof_drop_pulse,
  output logic             overrun_pulse
);

  // INGEST
  logic        beat_valid;
  logic        beat_take;
  logic [31:0] beat_data;
  logic [2:0]  beat_tap;
  logic [12:0] beat_range;
  logic        beat_beam;
  logic [3:0]  beat_region;

  dfb_ingest u_ingest (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stream_valid    (stream_valid),
    .stream_sof      (stream_sof),
    .stream_data     (stream_data),
    .stream_ready    (stream_ready),
    .enable          (enable),
    .cells_m1        (cells_m1),
    .bounds          (bounds),
    .sof_wait        (sof_wait),
    .sof_go          (sof_go),
    .beat_valid      (beat_valid),
    .beat_take       (beat_take),
    .beat_data       (beat_data),
    .beat_tap        (beat_tap),
    .beat_range      (beat_range),
    .beat_beam       (beat_beam),
    .beat_region     (beat_region),
    .est_beat_valid  (est_beat_valid),
    .est_beat_data   (est_beat_data),
    .est_beat_tap    (est_beat_tap),
    .est_beat_train  (est_beat_train),
    .est_beat_region (est_beat_region),
    .est_cell_abort  (est_cell_abort),
    .sof_drop_pulse  (sof_drop_pulse),
    .overrun_pulse   (overrun_pulse)
  );

  // LANE SEQUENCER
  logic        credit;
  logic        cell_commit;
  logic [12:0] commit_range;
  logic        commit_beam;
  logic        dat_valid;
  logic        dat_macro;
  logic        mul_valid;
  logic [31:0] mul_x;
  logic        acc_valid;
  logic [1:0]  acc_cycle;
  logic        acc_first;
  logic        high_valid;
  logic [1:0]  high_cycle;
  logic        high_first;
  logic        res_valid;
  logic [1:0]  res_cycle;

  dfb_lane_seq #(
    .LANES (LANES)
  ) u_lane_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_take    (beat_take),
    .beat_data    (beat_data),
    .beat_tap     (beat_tap),
    .beat_range   (beat_range),
    .beat_beam    (beat_beam),
    .beat_region  (beat_region),
    .credit       (credit),
    .cell_commit  (cell_commit),
    .commit_range (commit_range),
    .commit_beam  (commit_beam),
    .wt_rd_en     (wt_rd_en),
    .wt_rd_addr   (wt_rd_addr),
    .lanes_idle   (lanes_idle),
    .dat_valid    (dat_valid),
    .dat_macro    (dat_macro),
    .mul_valid    (mul_valid),
    .mul_x        (mul_x),
    .acc_valid    (acc_valid),
    .acc_cycle    (acc_cycle),
    .acc_first    (acc_first),
    .high_valid   (high_valid),
    .high_cycle   (high_cycle),
    .high_first   (high_first),
    .res_valid    (res_valid),
    .res_cycle    (res_cycle)
  );

  // LANES
  logic [25:0] res_i [LANES];
  logic [25:0] res_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dfb_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .wt_rd_data (wt_rd_data),
      .dat_valid  (dat_valid),
      .dat_macro  (dat_macro),
      .mul_valid  (mul_valid),
      .mul_x      (mul_x),
      .acc_valid  (acc_valid),
      .acc_cycle  (acc_cycle),
      .acc_first  (acc_first),
      .high_valid (high_valid),
      .high_cycle (high_cycle),
      .high_first (high_first),
      .res_cycle  (res_cycle),
      .res_i      (res_i[lane]),
      .res_q      (res_q[lane])
    );
  end

  // OUTPUT QUEUE
  dfb_outq #(
    .LANES (LANES)
  ) u_outq (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cell_commit  (cell_commit),
    .commit_range (commit_range),
    .commit_beam  (commit_beam),
    .credit       (credit),
    .res_valid    (res_valid),
    .res_cycle    (res_cycle),
    .res_i        (res_i),
    .res_q        (res_q),
    .filt_valid   (filt_valid),
    .filt_ready   (filt_ready),
    .filt_i       (filt_i),
    .filt_q       (filt_q),
    .filt_beam    (filt_beam),
    .filt_range   (filt_range),
    .filt_filter  (filt_filter)
  );

endmodule
