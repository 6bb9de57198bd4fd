// Output queue: scaling to 24 bits and serialization in filter order.
module dfb_outq #(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      cell_commit,
  input  logic [12:0]               commit_range,
  input  logic                      commit_beam,
  output logic                      credit,

  input  logic                      res_valid,
  input  logic [1:0]                res_cycle,
  input  logic [25:0]               res_i [LANES],   // accumulator bits 35:10
  input  logic [25:0]               res_q [LANES],

  output logic                      filt_valid,
  input  logic                      filt_ready,
  output logic [23:0]               filt_i,
  output logic [23:0]               filt_q,
  output logic                      filt_beam,
  output logic [12:0]               filt_range,
  output logic [2:0]                filt_filter
);

  localparam int CYCLES = 8 / LANES;
  // One slot covers the drain of a cell at L = 2. At L = 4 the next cell
  // commits before the last one has drained, so a second slot is kept.
  localparam int SLOTS = LANES / 2;
  localparam int PTR = (SLOTS > 1) ? $clog2(SLOTS) : 1;

  // SCALING
  logic signed [23:0] scaled_i [LANES];
  logic signed [23:0] scaled_q [LANES];

  // The lanes add the rounding constant at tap 0, so only the shift and
  // the saturation are left here.
  function automatic logic signed [23:0] scale(input logic [25:0] acc);
    if (acc[25:23] == 3'b000 || acc[25:23] == 3'b111) begin
      return acc[23:0];
    end else if (acc[25]) begin
      return 24'sh800000;
    end else begin
      return 24'sh7FFFFF;
    end
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scaled_i[lane] = scale(res_i[lane]);
      scaled_q[lane] = scale(res_q[lane]);
    end
  end

  // SLOT POINTERS
  logic [PTR-1:0] fill_ptr;
  logic [PTR-1:0] commit_ptr;
  logic [PTR-1:0] read_ptr;
  logic [SLOTS-1:0] slot_full;
  logic [1:0]     outstanding;           // committed cells not yet fully loaded out
  logic [2:0]     out_filter;
  logic           out_load;
  logic           cell_filled;
  logic           cell_freed;

  assign cell_filled = res_valid & (res_cycle == 2'(CYCLES - 1));
  assign out_load = slot_full[read_ptr] & (!filt_valid | filt_ready);
  assign cell_freed = out_load & (out_filter == 3'd7);
  assign credit = outstanding < 2'(SLOTS);

  function automatic logic [PTR-1:0] next_ptr(input logic [PTR-1:0] ptr);
    return (32'(ptr) == SLOTS - 1) ? '0 : ptr + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_ptr <= '0;
      commit_ptr <= '0;
      read_ptr <= '0;
      slot_full <= '0;
      outstanding <= 2'd0;
      out_filter <= 3'd0;
    end else begin
      outstanding <= outstanding + 2'(cell_commit) - 2'(cell_freed);
      if (cell_commit) begin
        commit_ptr <= next_ptr(commit_ptr);
      end
      if (cell_filled) begin
        fill_ptr <= next_ptr(fill_ptr);
      end
      if (out_load) begin
        out_filter <= out_filter + 3'd1;
      end
      if (cell_freed) begin
        read_ptr <= next_ptr(read_ptr);
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (cell_filled && 32'(fill_ptr) == slot) begin
          slot_full[slot] <= 1'b1;
        end else if (cell_freed && 32'(read_ptr) == slot) begin
          slot_full[slot] <= 1'b0;
        end
      end
    end
  end

  // SLOT STORAGE
  logic [47:0] entry [SLOTS][8];
  logic [13:0] tag [SLOTS];

  genvar slot;
  genvar filter;

  for (slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic tag_gclk;

    dfb_clock_gate u_tag_gate (
      .clk     (clk),
      .enable  (cell_commit & (32'(commit_ptr) == slot)),
      .scan_en (scan_en),
      .gclk    (tag_gclk)
    );

    logic [13:0] tag_held;

    always_ff @(posedge tag_gclk) begin
      tag_held <= {commit_beam, commit_range};
    end

    assign tag[slot] = tag_held;

    for (filter = 0; filter < 8; filter++) begin : g_entry
      // Source lane and read cycle of each filter
      localparam int LANE = (LANES == 2) ? (filter / 2) % 2 : filter / 2;
      localparam int CYCLE = (LANES == 2) ? (filter / 4) * 2 + filter % 2 : filter % 2;
      logic entry_gclk;

      dfb_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (res_valid & (32'(res_cycle) == CYCLE) & (32'(fill_ptr) == slot)),
        .scan_en (scan_en),
        .gclk    (entry_gclk)
      );

      logic [47:0] entry_held;

      always_ff @(posedge entry_gclk) begin
        entry_held <= {scaled_i[LANE], scaled_q[LANE]};
      end

      assign entry[slot][filter] = entry_held;
    end
  end

  // OUTPUT REGISTER
  logic out_gclk;

  dfb_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    {filt_i, filt_q} <= entry[read_ptr][out_filter];
    {filt_beam, filt_range} <= tag[read_ptr];
    filt_filter <= out_filter;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filt_valid <= 1'b0;
    end else begin
      filt_valid <= out_load | (filt_valid & !filt_ready);
    end
  end

endmodule
