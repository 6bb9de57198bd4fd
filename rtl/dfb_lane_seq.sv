// Lane sequencer: weight reads of the active set and the lane control pipeline.
module dfb_lane_seq #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             beat_valid,
  output logic             beat_take,
  input  logic [31:0]      beat_data,
  input  logic [2:0]       beat_tap,
  input  logic [12:0]      beat_range,
  input  logic             beat_beam,
  input  logic [3:0]       beat_region,

  input  logic             credit,       // the output queue has a free cell slot
  output logic             cell_commit,  // last tap of a cell issued
  output logic [12:0]      commit_range,
  output logic             commit_beam,

  output logic [3:0]       wt_rd_en,
  output logic [3:0][8:0]  wt_rd_addr,
  output logic             lanes_idle,

  output logic             dat_valid,    // weight data on the read ports
  output logic             dat_macro,    // L = 2: data comes from the filters 4-7 macro
  output logic             mul_valid,    // weight register and sample enter the multiplier
  output logic [31:0]      mul_x,
  output logic             acc_valid,    // products reach the accumulators
  output logic [1:0]       acc_cycle,
  output logic             acc_first,
  output logic             high_valid,   // carry reaches the upper accumulator halves
  output logic [1:0]       high_cycle,
  output logic             high_first,
  output logic             res_valid,    // final accumulator of the filter in res_cycle
  output logic [1:0]       res_cycle
);

  localparam int CYCLES = 8 / LANES;     // read cycles per sample

  // ISSUE
  logic        issue_valid;
  logic [1:0]  issue_cycle;
  logic [2:0]  issue_tap;
  logic [3:0]  issue_region;
  logic [31:0] issue_x;
  logic        issue_free;
  logic        issue_gclk;

  // A slot in the output queue is claimed by the last tap rather than the
  // first, because a cell can still be dropped at a sof until then.
  assign issue_free = !issue_valid | (issue_cycle == 2'(CYCLES - 1));
  assign beat_take = beat_valid & issue_free & ((beat_tap != 3'd7) | credit);

  assign cell_commit = beat_take & (beat_tap == 3'd7);
  assign commit_range = beat_range;
  assign commit_beam = beat_beam;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_cycle <= 2'd0;
      issue_tap <= 3'd0;
      issue_region <= 4'd0;
    end else if (beat_take) begin
      issue_valid <= 1'b1;
      issue_cycle <= 2'd0;
      issue_tap <= beat_tap;
      issue_region <= beat_region;
    end else if (!issue_free) begin
      issue_cycle <= issue_cycle + 2'd1;
    end else begin
      issue_valid <= 1'b0;
    end
  end

  dfb_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (beat_take),
    .scan_en (scan_en),
    .gclk    (issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    issue_x <= beat_data;
  end

  // WEIGHT ADDRESSES
  // The addresses are registered here because the macro pins must be driven
  // from a register placed beside them.
  logic       next_valid;
  logic [1:0] next_cycle;
  logic [2:0] next_tap;
  logic [3:0] next_region;

  always_comb begin
    if (beat_take) begin
      next_valid = 1'b1;
      next_cycle = 2'd0;
      next_tap = beat_tap;
      next_region = beat_region;
    end else begin
      next_valid = issue_valid & !issue_free;
      next_cycle = issue_cycle + 2'd1;
      next_tap = issue_tap;
      next_region = issue_region;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_rd_en <= 4'd0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (LANES == 2) begin
          wt_rd_en[port] <= next_valid & (next_cycle[1] == port[1]);
        end else begin
          wt_rd_en[port] <= next_valid;
        end
      end
    end
  end

  // Filter within the macro from the lane and the read cycle
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (LANES == 2) begin
        wt_rd_addr[port] <= {next_region, port[0], next_cycle[0], next_tap};
      end else begin
        wt_rd_addr[port] <= {next_region, 2'(2 * port + 32'(next_cycle)), next_tap};
      end
    end
  end

  // LANE CONTROL PIPELINE
  logic [1:0]  dat_cycle;
  logic        dat_first;
  logic        dat_last;
  logic [31:0] dat_x;
  logic [1:0]  mul_cycle;
  logic        mul_first;
  logic        mul_last;
  logic        prod_valid;
  logic [1:0]  prod_cycle;
  logic        prod_first;
  logic        prod_last;
  logic        acc_last;
  logic        high_last;
  logic        dat_gclk;
  logic        mul_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dat_valid <= 1'b0;
      dat_cycle <= 2'd0;
      dat_first <= 1'b0;
      dat_last <= 1'b0;
      mul_valid <= 1'b0;
      mul_cycle <= 2'd0;
      mul_first <= 1'b0;
      mul_last <= 1'b0;
      prod_valid <= 1'b0;
      prod_cycle <= 2'd0;
      prod_first <= 1'b0;
      prod_last <= 1'b0;
      acc_valid <= 1'b0;
      acc_cycle <= 2'd0;
      acc_first <= 1'b0;
      acc_last <= 1'b0;
      high_valid <= 1'b0;
      high_cycle <= 2'd0;
      high_first <= 1'b0;
      high_last <= 1'b0;
      res_valid <= 1'b0;
      res_cycle <= 2'd0;
    end else begin
      dat_valid <= issue_valid;
      dat_cycle <= issue_cycle;
      dat_first <= issue_tap == 3'd0;
      dat_last <= issue_tap == 3'd7;
      mul_valid <= dat_valid;
      mul_cycle <= dat_cycle;
      mul_first <= dat_first;
      mul_last <= dat_last;
      prod_valid <= mul_valid;
      prod_cycle <= mul_cycle;
      prod_first <= mul_first;
      prod_last <= mul_last;
      acc_valid <= prod_valid;
      acc_cycle <= prod_cycle;
      acc_first <= prod_first;
      acc_last <= prod_last;
      high_valid <= acc_valid;
      high_cycle <= acc_cycle;
      high_first <= acc_first;
      high_last <= acc_last;
      res_valid <= high_valid & high_last;
      res_cycle <= high_cycle;
    end
  end

  // The sample is copied once per beat, in its first read cycle, and held
  // for the following read cycles of the same beat.
  dfb_clock_gate u_dat_gate (
    .clk     (clk),
    .enable  (issue_valid & (issue_cycle == 2'd0)),
    .scan_en (scan_en),
    .gclk    (dat_gclk)
  );

  always_ff @(posedge dat_gclk) begin
    dat_x <= issue_x;
  end

  dfb_clock_gate u_mul_gate (
    .clk     (clk),
    .enable  (dat_valid & (dat_cycle == 2'd0)),
    .scan_en (scan_en),
    .gclk    (mul_gclk)
  );

  always_ff @(posedge mul_gclk) begin
    mul_x <= dat_x;
  end

  assign dat_macro = dat_cycle[1];

  assign lanes_idle = !issue_valid & !dat_valid;

endmodule
