// Filter lane: conj(w) * x products accumulated per served filter.
module dfb_lane #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0][31:0]    wt_rd_data,
  input  logic                dat_valid,
  input  logic                dat_macro,    // L = 2: weight data from the filters 4-7 macro
  input  logic                mul_valid,
  input  logic [31:0]         mul_x,
  input  logic                acc_valid,
  input  logic [1:0]          acc_cycle,
  input  logic                acc_first,
  input  logic                high_valid,
  input  logic [1:0]          high_cycle,
  input  logic                high_first,
  input  logic [1:0]          res_cycle,
  output logic [25:0]         res_i,      // bits 35:10 of the accumulator plus 512
  output logic [25:0]         res_q
);

  localparam int CYCLES = 8 / LANES;

  // WEIGHT REGISTER
  logic [1:0]  port;
  logic [31:0] weight;
  logic        weight_gclk;

  assign port = (LANES == 2) ? {dat_macro, 1'(LANE)} : 2'(LANE);

  dfb_clock_gate u_weight_gate (
    .clk     (clk),
    .enable  (dat_valid),
    .scan_en (scan_en),
    .gclk    (weight_gclk)
  );

  always_ff @(posedge weight_gclk) begin
    weight <= wt_rd_data[port];
  end

  // MULTIPLY
  logic signed [32:0] prod_i;
  logic signed [32:0] prod_q;

  dfb_lane_cmul u_cmul (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (mul_valid),
    .w        (weight),
    .x        (mul_x),
    .p_re     (prod_i),
    .p_im     (prod_q)
  );

  // ACCUMULATORS
  // The 36-bit add is split into two 18-bit halves one cycle apart, with the
  // carry registered between them. An accumulator is used again only every
  // 8/L cycles, so the split costs latency but no throughput. The rounding
  // constant of the output queue is loaded at tap 0.
  localparam logic [17:0] ROUND = 18'd512;

  logic [17:0] low_i [CYCLES];
  logic [17:0] low_q [CYCLES];
  logic [17:0] high_i [CYCLES];
  logic [17:0] high_q [CYCLES];
  logic [17:0] low_base_i;
  logic [17:0] low_base_q;
  logic [18:0] low_sum_i;
  logic [18:0] low_sum_q;
  logic [14:0] upper_i;                  // product bits 32:18, added in the next cycle
  logic [14:0] upper_q;
  logic        carry_i;
  logic        carry_q;
  logic [17:0] high_base_i;
  logic [17:0] high_base_q;
  logic [17:0] high_sum_i;
  logic [17:0] high_sum_q;
  logic        upper_gclk;

  assign low_base_i = acc_first ? ROUND : low_i[acc_cycle[$clog2(CYCLES)-1:0]];
  assign low_base_q = acc_first ? ROUND : low_q[acc_cycle[$clog2(CYCLES)-1:0]];
  assign low_sum_i = 19'(low_base_i) + 19'(prod_i[17:0]);
  assign low_sum_q = 19'(low_base_q) + 19'(prod_q[17:0]);

  dfb_clock_gate u_upper_gate (
    .clk     (clk),
    .enable  (acc_valid),
    .scan_en (scan_en),
    .gclk    (upper_gclk)
  );

  always_ff @(posedge upper_gclk) begin
    upper_i <= prod_i[32:18];
    upper_q <= prod_q[32:18];
    carry_i <= low_sum_i[18];
    carry_q <= low_sum_q[18];
  end

  assign high_base_i = high_first ? 18'd0 : high_i[high_cycle[$clog2(CYCLES)-1:0]];
  assign high_base_q = high_first ? 18'd0 : high_q[high_cycle[$clog2(CYCLES)-1:0]];
  assign high_sum_i = high_base_i + {{3{upper_i[14]}}, upper_i} + 18'(carry_i);
  assign high_sum_q = high_base_q + {{3{upper_q[14]}}, upper_q} + 18'(carry_q);

  genvar filter;

  for (filter = 0; filter < CYCLES; filter++) begin : g_acc
    logic        low_gclk;
    logic        high_gclk;
    logic [17:0] low_held_i;
    logic [17:0] low_held_q;
    logic [17:0] high_held_i;
    logic [17:0] high_held_q;

    dfb_clock_gate u_low_gate (
      .clk     (clk),
      .enable  (acc_valid & (32'(acc_cycle) == filter)),
      .scan_en (scan_en),
      .gclk    (low_gclk)
    );

    always_ff @(posedge low_gclk) begin
      low_held_i <= low_sum_i[17:0];
      low_held_q <= low_sum_q[17:0];
    end

    dfb_clock_gate u_high_gate (
      .clk     (clk),
      .enable  (high_valid & (32'(high_cycle) == filter)),
      .scan_en (scan_en),
      .gclk    (high_gclk)
    );

    always_ff @(posedge high_gclk) begin
      high_held_i <= high_sum_i;
      high_held_q <= high_sum_q;
    end

    assign low_i[filter] = low_held_i;
    assign low_q[filter] = low_held_q;
    assign high_i[filter] = high_held_i;
    assign high_q[filter] = high_held_q;
  end

  assign res_i = {high_i[res_cycle[$clog2(CYCLES)-1:0]], low_i[res_cycle[$clog2(CYCLES)-1:0]][17:10]};
  assign res_q = {high_q[res_cycle[$clog2(CYCLES)-1:0]], low_q[res_cycle[$clog2(CYCLES)-1:0]][17:10]};

endmodule
