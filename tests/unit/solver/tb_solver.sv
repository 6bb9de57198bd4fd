`timescale 1ns/1ps
module tb_solver;
  localparam int CASE_WORDS = 867;
  logic clk = 0;
  logic rst_n = 0;
  always #10 clk = ~clk;

  logic [31:0] cases [0:CASE_WORDS*64];
  logic start = 0, dft_only = 0, status_clear = 0;
  logic [11:0] trained = 0;
  logic [31:0] load_factor = 0, load_floor = 0;
  logic busy, cov_rd_en, wt_wr_en, wt_wr_macro, scr_en0, scr_we0, scr_en1, weight_sat_pulse, solve_fail_pulse;
  logic [8:0] cov_rd_addr, wt_wr_addr;
  logic [31:0] cov_rd_re, cov_rd_im, wt_wr_data, scr_din0, scr_dout0, scr_dout1;
  logic [7:0] scr_addr0, scr_addr1;
  logic [15:0] solve_cycles_max;

  // TB writes the covariance bank through port 0
  logic cov_we = 0;
  logic [8:0] cov_waddr = 0;
  logic [31:0] cov_wre = 0, cov_wim = 0;
  logic [31:0] unused_re, unused_im;

  dfb_sram_512 u_cov_re (.clk(clk), .test_mode(1'b0), .en0(cov_we), .we0(cov_we), .addr0(cov_waddr), .din0(cov_wre),
    .dout0(unused_re), .en1(cov_rd_en), .addr1(cov_rd_addr), .dout1(cov_rd_re));
  dfb_sram_512 u_cov_im (.clk(clk), .test_mode(1'b0), .en0(cov_we), .we0(cov_we), .addr0(cov_waddr), .din0(cov_wim),
    .dout0(unused_im), .en1(cov_rd_en), .addr1(cov_rd_addr), .dout1(cov_rd_im));
  dfb_sram_256 u_scratch (.clk(clk), .test_mode(1'b0), .en0(scr_en0), .we0(scr_we0), .addr0(scr_addr0), .din0(scr_din0),
    .dout0(scr_dout0), .en1(scr_en1), .addr1(scr_addr1), .dout1(scr_dout1));


  dfb_solver dut (.*, .scan_en(1'b0));

  logic [31:0] weights [0:1][0:511];
  logic        written [0:1][0:511];
  int cycle = 0, sat_count = 0, fail_count = 0, case_index = 0;
  int first_read [0:11], last_write [0:11], first_write [0:11];
  logic busy_seen;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (wt_wr_en) begin
      if (written[wt_wr_macro][wt_wr_addr]) $display("DOUBLE case %0d macro %0d addr %0d", case_index, wt_wr_macro, wt_wr_addr);
      weights[wt_wr_macro][wt_wr_addr] <= wt_wr_data;
      written[wt_wr_macro][wt_wr_addr] <= 1;
      last_write[wt_wr_addr / 32] <= cycle;
      if (first_write[wt_wr_addr / 32] < 0) first_write[wt_wr_addr / 32] <= cycle;
      if (!busy) $display("ERROR write while not busy");
    end
    if (cov_rd_en && first_read[cov_rd_addr / 36] < 0) first_read[cov_rd_addr / 36] <= cycle;
    if (weight_sat_pulse) sat_count <= sat_count + 1;
    if (solve_fail_pulse) fail_count <= fail_count + 1;
  end

  initial begin
    int ncase, base, timeout;
    $readmemh("cases.hex", cases);
    ncase = cases[0];
    repeat (5) @(negedge clk);
    rst_n = 1;
    for (int cs = 0; cs < ncase; cs++) begin
      base = 1 + cs * CASE_WORDS;
      case_index = cs;
      for (int a = 0; a < 432; a++) begin
        @(negedge clk);
        cov_we = 1; cov_waddr = 9'(a); cov_wre = cases[base + 3 + a]; cov_wim = cases[base + 3 + 432 + a];
      end
      @(negedge clk);
      cov_we = 0;
      for (int m = 0; m < 2; m++) for (int a = 0; a < 512; a++) begin written[m][a] = 0; weights[m][a] = 'x; end
      for (int r = 0; r < 12; r++) begin first_read[r] = -1; last_write[r] = -1; first_write[r] = -1; end
      sat_count = 0; fail_count = 0;
      status_clear = 1;
      @(negedge clk);
      status_clear = 0;
      trained = cases[base][11:0]; dft_only = cases[base][12];
      load_factor = cases[base + 1]; load_floor = cases[base + 2];
      start = 1;
      @(negedge clk);
      start = 0;
      if (!busy) $display("ERROR busy low after start");
      timeout = 0;
      while (busy && timeout < 200000) begin @(negedge clk); timeout++; end
      repeat (3) @(negedge clk);
      for (int m = 0; m < 2; m++) for (int a = 0; a < 384; a++)
        $display("W %0d %0d %0d %08x %0d", cs, m, a, weights[m][a], written[m][a]);
      for (int r = 0; r < 12; r++)
        $display("R %0d %0d %0d %0d", cs, r,
          (first_read[r] >= 0 ? last_write[r] - first_read[r] + 1 : last_write[r] - first_write[r] + 1),
          first_read[r] >= 0);
      $display("S %0d %0d %0d %0d %0d", cs, solve_cycles_max, sat_count, fail_count, timeout);
    end
    $finish;
  end
endmodule
