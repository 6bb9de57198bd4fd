// Pipelined exact product conj(w) * x of two complex 16-bit samples.
module dfb_lane_cmul #(
  parameter int BIAS = 0                 // added to both sums before the output register
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic        [31:0] w,          // I in 31:16, Q in 15:0
  input  logic        [31:0] x,
  output logic signed [32:0] p_re,       // wi*xi + wq*xq + BIAS, two cycles after in_valid
  output logic signed [32:0] p_im        // wi*xq - wq*xi + BIAS
);

  localparam int WIDTH = 33;             // both sums are exact in 33 bits
  localparam int ROWS = 18;              // two products of eight Booth rows, two negate rows
  localparam int LEVELS = 6;             // 3:2 levels from 18 rows down to 2

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Each Booth row is stored as {~sign, low 17 bits}, which is its value
  // plus 2^17. The sum of those offsets is taken off again with the bias.
  function automatic logic [WIDTH-1:0] offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < 8; digit++) begin
      total = total - (WIDTH'(2) << (17 + 2 * digit));
    end
    return total;
  endfunction

  // Radix-4 Booth rows of multiplicand * multiplier, negated on request
  function automatic logic [8:0][WIDTH-1:0] booth_rows(input logic [15:0] multiplicand,
                                                       input logic [15:0] multiplier,
                                                       input logic negate);
    logic [16:0] extended;
    logic [17:0] magnitude;
    logic [17:0] inverted;
    logic [WIDTH-1:0] negate_row;
    logic high;
    logic mid;
    logic low;
    logic one;
    logic two;
    logic minus;
    extended = {multiplier, 1'b0};
    negate_row = '0;
    for (int digit = 0; digit < 8; digit++) begin
      high = extended[2 * digit + 2];
      mid = extended[2 * digit + 1];
      low = extended[2 * digit];
      one = mid ^ low;
      two = (high & !mid & !low) | (!high & mid & low);
      minus = high ^ negate;
      magnitude = one ? {{2{multiplicand[15]}}, multiplicand}
                : two ? {multiplicand[15], multiplicand, 1'b0} : 18'd0;
      inverted = magnitude ^ {18{minus}};
      booth_rows[digit] = WIDTH'({!inverted[17], inverted[16:0]}) << (2 * digit);
      negate_row[2 * digit] = minus;
    end
    booth_rows[8] = negate_row;
  endfunction

  // STAGE 1: BOOTH ROWS AND CARRY-SAVE TREE
  logic [ROWS-1:0][WIDTH-1:0] rows_re;
  logic [ROWS-1:0][WIDTH-1:0] rows_im;

  assign rows_re = {booth_rows(w[31:16], x[31:16], 1'b0), booth_rows(w[15:0], x[15:0], 1'b0)};
  assign rows_im = {booth_rows(w[31:16], x[15:0], 1'b0), booth_rows(w[15:0], x[31:16], 1'b1)};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int LEFT = rows_after(level + 1);
    logic [COUNT-1:0][WIDTH-1:0] in_re;
    logic [COUNT-1:0][WIDTH-1:0] in_im;
    logic [LEFT-1:0][WIDTH-1:0]  out_re;
    logic [LEFT-1:0][WIDTH-1:0]  out_im;

    if (level == 0) begin : g_first
      assign in_re = rows_re;
      assign in_im = rows_im;
    end else begin : g_next
      assign in_re = g_level[level - 1].out_re;
      assign in_im = g_level[level - 1].out_im;
    end

    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        out_re[2 * group] = in_re[3 * group] ^ in_re[3 * group + 1] ^ in_re[3 * group + 2];
        out_re[2 * group + 1] = ((in_re[3 * group] & in_re[3 * group + 1])
                               | (in_re[3 * group] & in_re[3 * group + 2])
                               | (in_re[3 * group + 1] & in_re[3 * group + 2])) << 1;
        out_im[2 * group] = in_im[3 * group] ^ in_im[3 * group + 1] ^ in_im[3 * group + 2];
        out_im[2 * group + 1] = ((in_im[3 * group] & in_im[3 * group + 1])
                               | (in_im[3 * group] & in_im[3 * group + 2])
                               | (in_im[3 * group + 1] & in_im[3 * group + 2])) << 1;
      end
      for (int row = 3 * GROUPS; row < COUNT; row++) begin
        out_re[row - GROUPS] = in_re[row];
        out_im[row - GROUPS] = in_im[row];
      end
    end
  end

  logic             half_valid;
  logic             half_gclk;
  logic             sum_gclk;
  logic [WIDTH-1:0] sum_re;
  logic [WIDTH-1:0] carry_re;
  logic [WIDTH-1:0] sum_im;
  logic [WIDTH-1:0] carry_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= in_valid;
    end
  end

  dfb_clock_gate u_half_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (half_gclk)
  );

  always_ff @(posedge half_gclk) begin
    sum_re <= g_level[LEVELS - 1].out_re[0];
    carry_re <= g_level[LEVELS - 1].out_re[1];
    sum_im <= g_level[LEVELS - 1].out_im[0];
    carry_im <= g_level[LEVELS - 1].out_im[1];
  end

  // STAGE 2: CARRY-PROPAGATE ADD
  localparam logic [WIDTH-1:0] CONSTANT = offset() + WIDTH'(BIAS);

  dfb_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (half_valid),
    .scan_en (scan_en),
    .gclk    (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    p_re <= sum_re + carry_re + CONSTANT;
    p_im <= sum_im + carry_im + CONSTANT;
  end

endmodule
