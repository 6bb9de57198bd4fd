// Covariance estimator: training-cell buffers and read-modify-write of the accumulating bank.
module dfb_cov_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        est_beat_valid,
  input  logic [31:0] est_beat_data,
  input  logic [2:0]  est_beat_tap,
  input  logic        est_beat_train,
  input  logic [3:0]  est_beat_region,
  input  logic        est_cell_abort,

  input  logic        swap,
  output logic [11:0] trained,
  output logic        idle,

  output logic        acc_rd_en,
  output logic [8:0]  acc_rd_addr,
  input  logic [31:0] acc_rd_re,
  input  logic [31:0] acc_rd_im,
  output logic        acc_wr_en,
  output logic [8:0]  acc_wr_addr,
  output logic [31:0] acc_wr_re,
  output logic [31:0] acc_wr_im,
  output logic        acc_sat_pulse
);

  // TRAINING-CELL COLLECTION
  logic        collecting;
  logic        fill_buf;                 // buffer being collected into
  logic [1:0]  buf_full;
  logic [3:0]  buf_region [2];
  logic [31:0] samples [2][8];
  logic        sample_write;
  logic        cell_done;
  logic        update_done;
  logic        update_buf;               // buffer being read by the update

  // A training cell is kept only if its buffer is free at tap 0
  assign sample_write = est_beat_valid & est_beat_train & !est_cell_abort
                      & (est_beat_tap == 3'd0 ? !buf_full[fill_buf] : collecting);
  assign cell_done = sample_write & (est_beat_tap == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      fill_buf <= 1'b0;
      buf_full <= 2'b00;
    end else begin
      if (est_cell_abort | cell_done) begin
        collecting <= 1'b0;
      end else if (sample_write) begin
        collecting <= 1'b1;
      end
      if (cell_done) begin
        fill_buf <= !fill_buf;
      end
      for (int index = 0; index < 2; index++) begin
        if (cell_done && 32'(fill_buf) == index) begin
          buf_full[index] <= 1'b1;
        end else if (update_done && 32'(update_buf) == index) begin
          buf_full[index] <= 1'b0;
        end
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (cell_done && fill_buf == 1'(index)) begin
        buf_region[index] <= est_beat_region;
      end
    end

    for (genvar tap = 0; tap < 8; tap++) begin : g_sample
      logic sample_gclk;

      dfb_clock_gate u_sample_gate (
        .clk     (clk),
        .enable  (sample_write & (fill_buf == 1'(index)) & (est_beat_tap == 3'(tap))),
        .scan_en (scan_en),
        .gclk    (sample_gclk)
      );

      logic [31:0] sample_held;

      always_ff @(posedge sample_gclk) begin
        sample_held <= est_beat_data;
      end

      assign samples[index][tap] = sample_held;
    end
  end

  // UPDATE SEQUENCER
  // Entries run row by row over the upper triangle, e = 0 for (0, 0) to
  // e = 35 for (7, 7), at address region * 36 + e.
  logic       updating;
  logic       update_start;
  logic       fresh;                     // first cell of the region: write without adding
  logic [2:0] row;
  logic [2:0] col;
  logic [8:0] entry_addr;
  logic [3:0] start_region;

  assign start_region = buf_region[update_buf];
  assign update_start = !updating & buf_full[update_buf];
  assign update_done = updating & (row == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updating <= 1'b0;
      update_buf <= 1'b0;
      fresh <= 1'b0;
      row <= 3'd0;
      col <= 3'd0;
      entry_addr <= 9'd0;
      trained <= 12'd0;
    end else begin
      if (update_start) begin
        updating <= 1'b1;
        fresh <= !trained[start_region];
        row <= 3'd0;
        col <= 3'd0;
        entry_addr <= 9'({start_region, 5'd0}) + 9'({start_region, 2'd0});
      end else if (updating) begin
        entry_addr <= entry_addr + 9'd1;
        if (col == 3'd7) begin
          row <= row + 3'd1;
          col <= row + 3'd1;
        end else begin
          col <= col + 3'd1;
        end
        if (update_done) begin
          updating <= 1'b0;
          update_buf <= !update_buf;
        end
      end
      // The flag is set at the start, so a second cell of the same region
      // queued behind this one adds to what this one writes.
      if (swap) begin
        trained <= 12'd0;
      end else if (update_start) begin
        trained[start_region] <= 1'b1;
      end
    end
  end

  // OPERANDS AND READ
  logic [31:0] operand_row;
  logic [31:0] operand_col;
  logic        read_valid;
  logic        read_fresh;
  logic [8:0]  read_addr;
  logic        operand_gclk;

  dfb_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (updating),
    .scan_en (scan_en),
    .gclk    (operand_gclk)
  );

  always_ff @(posedge operand_gclk) begin
    operand_row <= samples[update_buf][row];
    operand_col <= samples[update_buf][col];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rd_en <= 1'b0;
      read_valid <= 1'b0;
      read_fresh <= 1'b0;
    end else begin
      acc_rd_en <= updating & !fresh;
      read_valid <= updating;
      read_fresh <= fresh;
    end
  end

  always_ff @(posedge clk) begin
    acc_rd_addr <= entry_addr;
    read_addr <= entry_addr;
  end

  // PRODUCTS
  // x[i] * conj(x[j]) is conj(w) * x with w = x[j], rounded by the bias.
  logic signed [32:0] prod_re;
  logic signed [32:0] prod_im;

  dfb_lane_cmul #(
    .BIAS (1024)
  ) u_cmul (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (read_valid),
    .w        (operand_col),
    .x        (operand_row),
    .p_re     (prod_re),
    .p_im     (prod_im)
  );

  // DATA RETURN
  logic        data_valid;
  logic        data_fresh;
  logic [8:0]  data_addr;
  logic [31:0] old_re;
  logic [31:0] old_im;
  logic        sum_valid;
  logic        sum_fresh;
  logic [8:0]  sum_addr;
  logic        old_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_fresh <= 1'b0;
      sum_valid <= 1'b0;
      sum_fresh <= 1'b0;
    end else begin
      data_valid <= read_valid;
      data_fresh <= read_fresh;
      sum_valid <= data_valid;
      sum_fresh <= data_fresh;
    end
  end

  always_ff @(posedge clk) begin
    data_addr <= read_addr;
    sum_addr <= data_addr;
  end

  dfb_clock_gate u_old_gate (
    .clk     (clk),
    .enable  (data_valid & !data_fresh),
    .scan_en (scan_en),
    .gclk    (old_gclk)
  );

  always_ff @(posedge old_gclk) begin
    old_re <= acc_rd_re;
    old_im <= acc_rd_im;
  end

  // ADD AND SATURATE
  // The 22-bit rounded product only reaches the upper ten bits of the word
  // as a carry or a borrow, so the upper bits are formed by selecting
  // between old, old + 1 and old - 1 instead of a full 32-bit carry chain.
  function automatic logic [32:0] accumulate(input logic [31:0] old, input logic [21:0] rounded,
                                             input logic first);
    logic [22:0] low;
    logic [9:0]  upper;
    logic        carry;
    logic        minus;
    low = 23'(old[21:0]) + 23'(rounded);
    carry = low[22];
    minus = rounded[21];
    if (first) begin
      return {1'b0, {10{minus}}, rounded};
    end else if (!minus && carry) begin
      upper = old[31:22] + 10'd1;
      return (old[31:22] == 10'h1FF) ? {1'b1, 32'h7FFF_FFFF} : {1'b0, upper, low[21:0]};
    end else if (minus && !carry) begin
      upper = old[31:22] - 10'd1;
      return (old[31:22] == 10'h200) ? {1'b1, 32'h8000_0000} : {1'b0, upper, low[21:0]};
    end else begin
      return {1'b0, old[31:22], low[21:0]};
    end
  endfunction

  logic [32:0] new_re;
  logic [32:0] new_im;
  logic        write_gclk;

  // (p + 1024) >>> 11, with the 1024 added in the multiplier
  assign new_re = accumulate(old_re, prod_re[32:11], sum_fresh);
  assign new_im = accumulate(old_im, prod_im[32:11], sum_fresh);

  dfb_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    acc_wr_addr <= sum_addr;
    acc_wr_re <= new_re[31:0];
    acc_wr_im <= new_im[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_wr_en <= 1'b0;
      acc_sat_pulse <= 1'b0;
    end else begin
      acc_wr_en <= sum_valid;
      acc_sat_pulse <= sum_valid & (new_re[32] | new_im[32]);
    end
  end

  assign idle = (buf_full == 2'b00) & !updating & !read_valid & !data_valid & !sum_valid & !acc_wr_en;

endmodule
