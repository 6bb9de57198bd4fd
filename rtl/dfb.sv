// Adaptive Doppler filter bank, top level.
module dfb #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        stream_valid,
  output logic        stream_ready,
  input  logic        stream_sof,
  input  logic [31:0] stream_data,

  output logic        filt_valid,
  input  logic        filt_ready,
  output logic [23:0] filt_i,
  output logic [23:0] filt_q,
  output logic        filt_beam,
  output logic [12:0] filt_range,
  output logic [2:0]  filt_filter,

  input  logic        ring_in_valid,
  input  logic        ring_in_done,
  input  logic        ring_in_write,
  input  logic [3:0]  ring_in_station,
  input  logic [4:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_done,
  output logic        ring_out_write,
  output logic [3:0]  ring_out_station,
  output logic [4:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic station_rst_n;

  dfb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dfb_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (station_rst_n)
  );

  // CONTROL SIGNALS
  logic         core_ready;
  logic         sof_wait;
  logic         sof_go;
  logic         lanes_idle;
  logic         est_idle;
  logic         swap;
  logic [11:0]  est_trained;
  logic [11:0]  solver_trained;
  logic         solver_start;
  logic         solver_dft_only;
  logic         solver_busy;
  logic         status_clear;
  logic         active_set;
  logic         write_set;
  logic         acc_bank;
  logic [12:0]  cells_m1;
  logic [129:0] bounds;
  logic [31:0]  load_factor;
  logic [31:0]  load_floor;
  logic         sof_drop_pulse;
  logic         overrun_pulse;
  logic         acc_sat_pulse;
  logic         weight_sat_pulse;
  logic         solve_fail_pulse;
  logic [7:0]   status;
  logic [15:0]  solve_cycles_max;
  logic [15:0]  cpi_count;

  // MEMORY CHANNELS
  logic [3:0]        wt_rd_en;
  logic [3:0][8:0]   wt_rd_addr;
  logic [3:0][31:0]  wt_rd_data;
  logic              wt_wr_en;
  logic              wt_wr_macro;
  logic [8:0]        wt_wr_addr;
  logic [31:0]       wt_wr_data;
  logic              cov_rd_en;
  logic [8:0]        cov_rd_addr;
  logic [31:0]       cov_rd_re;
  logic [31:0]       cov_rd_im;
  logic              acc_rd_en;
  logic [8:0]        acc_rd_addr;
  logic [31:0]       acc_rd_re;
  logic [31:0]       acc_rd_im;
  logic              acc_wr_en;
  logic [8:0]        acc_wr_addr;
  logic [31:0]       acc_wr_re;
  logic [31:0]       acc_wr_im;
  logic              scr_en0;
  logic              scr_we0;
  logic [7:0]        scr_addr0;
  logic [31:0]       scr_din0;
  logic [31:0]       scr_dout0;
  logic              scr_en1;
  logic [7:0]        scr_addr1;
  logic [31:0]       scr_dout1;

  // ESTIMATOR BEATS
  logic              est_beat_valid;
  logic [31:0]       est_beat_data;
  logic [2:0]        est_beat_tap;
  logic              est_beat_train;
  logic [3:0]        est_beat_region;
  logic              est_cell_abort;

  // FILTER BANK
  dfb_filter_bank #(
    .LANES (LANES)
  ) u_filter_bank (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .stream_valid    (stream_valid),
    .stream_sof      (stream_sof),
    .stream_data     (stream_data),
    .stream_ready    (stream_ready),
    .filt_valid      (filt_valid),
    .filt_i          (filt_i),
    .filt_q          (filt_q),
    .filt_beam       (filt_beam),
    .filt_range      (filt_range),
    .filt_filter     (filt_filter),
    .filt_ready      (filt_ready),
    .enable          (core_ready),
    .cells_m1        (cells_m1),
    .bounds          (bounds),
    .sof_wait        (sof_wait),
    .sof_go          (sof_go),
    .lanes_idle      (lanes_idle),
    .wt_rd_en        (wt_rd_en),
    .wt_rd_addr      (wt_rd_addr),
    .wt_rd_data      (wt_rd_data),
    .est_beat_valid  (est_beat_valid),
    .est_beat_data   (est_beat_data),
    .est_beat_tap    (est_beat_tap),
    .est_beat_train  (est_beat_train),
    .est_beat_region (est_beat_region),
    .est_cell_abort  (est_cell_abort),
    .sof_drop_pulse  (sof_drop_pulse),
    .overrun_pulse   (overrun_pulse)
  );

  // COVARIANCE ESTIMATOR
  dfb_cov_est u_cov_est (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .est_beat_valid  (est_beat_valid),
    .est_beat_data   (est_beat_data),
    .est_beat_tap    (est_beat_tap),
    .est_beat_train  (est_beat_train),
    .est_beat_region (est_beat_region),
    .est_cell_abort  (est_cell_abort),
    .swap            (swap),
    .trained         (est_trained),
    .idle            (est_idle),
    .acc_rd_en       (acc_rd_en),
    .acc_rd_addr     (acc_rd_addr),
    .acc_rd_re       (acc_rd_re),
    .acc_rd_im       (acc_rd_im),
    .acc_wr_en       (acc_wr_en),
    .acc_wr_addr     (acc_wr_addr),
    .acc_wr_re       (acc_wr_re),
    .acc_wr_im       (acc_wr_im),
    .acc_sat_pulse   (acc_sat_pulse)
  );

  // SOLVER
  dfb_solver u_solver (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (solver_start),
    .dft_only         (solver_dft_only),
    .trained          (solver_trained),
    .load_factor      (load_factor),
    .load_floor       (load_floor),
    .busy             (solver_busy),
    .cov_rd_en        (cov_rd_en),
    .cov_rd_addr      (cov_rd_addr),
    .cov_rd_re        (cov_rd_re),
    .cov_rd_im        (cov_rd_im),
    .wt_wr_en         (wt_wr_en),
    .wt_wr_macro      (wt_wr_macro),
    .wt_wr_addr       (wt_wr_addr),
    .wt_wr_data       (wt_wr_data),
    .scr_en0          (scr_en0),
    .scr_we0          (scr_we0),
    .scr_addr0        (scr_addr0),
    .scr_din0         (scr_din0),
    .scr_dout0        (scr_dout0),
    .scr_en1          (scr_en1),
    .scr_addr1        (scr_addr1),
    .scr_dout1        (scr_dout1),
    .status_clear     (status_clear),
    .solve_cycles_max (solve_cycles_max),
    .weight_sat_pulse (weight_sat_pulse),
    .solve_fail_pulse (solve_fail_pulse)
  );

  // CPI CONTROL
  logic         set_valid;
  logic [12:0]  set_cells_m1;
  logic [129:0] set_bounds;
  logic [31:0]  set_load_factor;
  logic [31:0]  set_load_floor;
  logic         set_clear;

  dfb_cpi_ctrl u_cpi_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .sof_wait         (sof_wait),
    .lanes_idle       (lanes_idle),
    .sof_go           (sof_go),
    .est_idle         (est_idle),
    .est_trained      (est_trained),
    .swap             (swap),
    .solver_start     (solver_start),
    .solver_dft_only  (solver_dft_only),
    .solver_trained   (solver_trained),
    .solver_busy      (solver_busy),
    .status_clear     (status_clear),
    .active_set       (active_set),
    .write_set        (write_set),
    .acc_bank         (acc_bank),
    .set_valid        (set_valid),
    .set_cells_m1     (set_cells_m1),
    .set_bounds       (set_bounds),
    .set_load_factor  (set_load_factor),
    .set_load_floor   (set_load_floor),
    .set_clear        (set_clear),
    .cells_m1         (cells_m1),
    .bounds           (bounds),
    .load_factor      (load_factor),
    .load_floor       (load_floor),
    .sof_drop_pulse   (sof_drop_pulse),
    .overrun_pulse    (overrun_pulse),
    .acc_sat_pulse    (acc_sat_pulse),
    .weight_sat_pulse (weight_sat_pulse),
    .solve_fail_pulse (solve_fail_pulse),
    .status           (status),
    .cpi_count        (cpi_count)
  );

  // RING STATION
  logic [12:0]  ring_cells_m1;
  logic [129:0] ring_bounds;
  logic [31:0]  ring_load_factor;
  logic [31:0]  ring_load_floor;
  logic         ring_commit;
  logic         ring_clear;
  logic         commit_taken;
  logic         transfer_busy;
  logic [7:0]   ring_status;
  logic [15:0]  ring_solve_cycles;
  logic [15:0]  ring_cpi_count;

  dfb_ring_station #(
    .LANES (LANES)
  ) u_ring_station (
    .ring_clk         (ring_clk),
    .rst_n            (station_rst_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_done     (ring_in_done),
    .ring_in_write    (ring_in_write),
    .ring_in_station  (ring_in_station),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_done    (ring_out_done),
    .ring_out_write   (ring_out_write),
    .ring_out_station (ring_out_station),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .cells_m1         (ring_cells_m1),
    .bounds           (ring_bounds),
    .load_factor      (ring_load_factor),
    .load_floor       (ring_load_floor),
    .commit           (ring_commit),
    .clear            (ring_clear),
    .commit_taken     (commit_taken),
    .transfer_busy    (transfer_busy),
    .status           (ring_status),
    .solve_cycles     (ring_solve_cycles),
    .cpi_count        (ring_cpi_count)
  );

  // CROSSINGS
  dfb_cfg_xfer u_cfg_xfer (
    .ring_clk         (ring_clk),
    .ring_rst_n       (station_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .commit           (ring_commit),
    .ring_cells_m1    (ring_cells_m1),
    .ring_bounds      (ring_bounds),
    .ring_load_factor (ring_load_factor),
    .ring_load_floor  (ring_load_floor),
    .ring_clear       (ring_clear),
    .taken            (commit_taken),
    .busy             (transfer_busy),
    .set_valid        (set_valid),
    .set_cells_m1     (set_cells_m1),
    .set_bounds       (set_bounds),
    .set_load_factor  (set_load_factor),
    .set_load_floor   (set_load_floor),
    .set_clear        (set_clear)
  );

  dfb_status_xfer u_status_xfer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (station_rst_n),
    .scan_en           (scan_en),
    .status            (status),
    .solve_cycles      (solve_cycles_max),
    .cpi_count         (cpi_count),
    .ring_status       (ring_status),
    .ring_solve_cycles (ring_solve_cycles),
    .ring_cpi_count    (ring_cpi_count)
  );

  // COVARIANCE BANKS
  // The accumulating bank serves the estimator on both ports and the closed bank serves
  // the solver on port 1.
  logic [31:0] cov0_dout1;
  logic [31:0] cov1_dout1;
  logic [31:0] cov2_dout1;
  logic [31:0] cov3_dout1;
  logic [8:0]  bank0_addr1;
  logic [8:0]  bank1_addr1;
  logic        bank0_en1;
  logic        bank1_en1;

  assign bank0_en1 = acc_bank ? cov_rd_en : acc_rd_en;
  assign bank0_addr1 = acc_bank ? cov_rd_addr : acc_rd_addr;
  assign bank1_en1 = acc_bank ? acc_rd_en : cov_rd_en;
  assign bank1_addr1 = acc_bank ? acc_rd_addr : cov_rd_addr;

  dfb_sram_512 cov0 (
    .clk       (clk),
    .test_mode (test_mode),
    .en0       (acc_wr_en & ~acc_bank),
    .we0       (1'b1),
    .addr0     (acc_wr_addr),
    .din0      (acc_wr_re),
    .dout0     (),
    .en1       (bank0_en1),
    .addr1     (bank0_addr1),
    .dout1     (cov0_dout1)
  );

  dfb_sram_512 cov1 (
    .clk       (clk),
    .test_mode (test_mode),
    .en0       (acc_wr_en & ~acc_bank),
    .we0       (1'b1),
    .addr0     (acc_wr_addr),
    .din0      (acc_wr_im),
    .dout0     (),
    .en1       (bank0_en1),
    .addr1     (bank0_addr1),
    .dout1     (cov1_dout1)
  );

  dfb_sram_512 cov2 (
    .clk       (clk),
    .test_mode (test_mode),
    .en0       (acc_wr_en & acc_bank),
    .we0       (1'b1),
    .addr0     (acc_wr_addr),
    .din0      (acc_wr_re),
    .dout0     (),
    .en1       (bank1_en1),
    .addr1     (bank1_addr1),
    .dout1     (cov2_dout1)
  );

  dfb_sram_512 cov3 (
    .clk       (clk),
    .test_mode (test_mode),
    .en0       (acc_wr_en & acc_bank),
    .we0       (1'b1),
    .addr0     (acc_wr_addr),
    .din0      (acc_wr_im),
    .dout0     (),
    .en1       (bank1_en1),
    .addr1     (bank1_addr1),
    .dout1     (cov3_dout1)
  );

  assign acc_rd_re = acc_bank ? cov2_dout1 : cov0_dout1;
  assign acc_rd_im = acc_bank ? cov3_dout1 : cov1_dout1;
  assign cov_rd_re = acc_bank ? cov0_dout1 : cov2_dout1;
  assign cov_rd_im = acc_bank ? cov1_dout1 : cov3_dout1;

  // WEIGHT SETS
  // The set that the solver writes gives it port 0, and the active set serves the lane
  // reads on both ports. The reset load writes set A and then set B while the lanes are idle.
  logic [3:0]       weight_en0;
  logic [3:0]       weight_we0;
  logic [3:0][8:0]  weight_addr0;
  logic [3:0]       weight_en1;
  logic [3:0][31:0] weight_dout0;
  logic [3:0][31:0] weight_dout1;

  for (genvar w = 0; w < 4; w++) begin : g_weight_port
    localparam logic SET = 1'(w / 2);
    localparam int MACRO = w % 2;

    assign weight_we0[w] = (write_set == SET);
    assign weight_en0[w] = weight_we0[w]
                         ? wt_wr_en & (wt_wr_macro == 1'(MACRO))
                         : wt_rd_en[2*MACRO] & (active_set == SET);
    assign weight_addr0[w] = weight_we0[w] ? wt_wr_addr : wt_rd_addr[2*MACRO];
    assign weight_en1[w] = wt_rd_en[2*MACRO+1] & (active_set == SET);
  end

  dfb_sram_512 weight0 (
    .clk       (clk),
    .test_mode (test_mode),
    .en0       (weight_en0[0]),
    .we0       (weight_we0[0]),
    .addr0     (weight_addr0[0]),
    .din0      (wt_wr_data),
    .dout0     (weight_dout0[0]),
    .en1       (weight_en1[0]),
    .addr1     (wt_rd_addr[1]),
    .dout1     (weight_dout1[0])
  );

  dfb_sram_512 weight1 (
    .clk       (clk),
    .test_mode (test_mode),
    .en0       (weight_en0[1]),
    .we0       (weight_we0[1]),
    .addr0     (weight_addr0[1]),
    .din0      (wt_wr_data),
    .dout0     (weight_dout0[1]),
    .en1       (weight_en1[1]),
    .addr1     (wt_rd_addr[3]),
    .dout1     (weight_dout1[1])
  );

  dfb_sram_512 weight2 (
    .clk       (clk),
    .test_mode (test_mode),
    .en0       (weight_en0[2]),
    .we0       (weight_we0[2]),
    .addr0     (weight_addr0[2]),
    .din0      (wt_wr_data),
    .dout0     (weight_dout0[2]),
    .en1       (weight_en1[2]),
    .addr1     (wt_rd_addr[1]),
    .dout1     (weight_dout1[2])
  );

  dfb_sram_512 weight3 (
    .clk       (clk),
    .test_mode (test_mode),
    .en0       (weight_en0[3]),
    .we0       (weight_we0[3]),
    .addr0     (weight_addr0[3]),
    .din0      (wt_wr_data),
    .dout0     (weight_dout0[3]),
    .en1       (weight_en1[3]),
    .addr1     (wt_rd_addr[3]),
    .dout1     (weight_dout1[3])
  );

  assign wt_rd_data[0] = active_set ? weight_dout0[2] : weight_dout0[0];
  assign wt_rd_data[1] = active_set ? weight_dout1[2] : weight_dout1[0];
  assign wt_rd_data[2] = active_set ? weight_dout0[3] : weight_dout0[1];
  assign wt_rd_data[3] = active_set ? weight_dout1[3] : weight_dout1[1];

  // SOLVER SCRATCH
  dfb_sram_256 scratch (
    .clk       (clk),
    .test_mode (test_mode),
    .en0       (scr_en0),
    .we0       (scr_we0),
    .addr0     (scr_addr0),
    .din0      (scr_din0),
    .dout0     (scr_dout0),
    .en1       (scr_en1),
    .addr1     (scr_addr1),
    .dout1     (scr_dout1)
  );

endmodule
