// Configuration crossing from the ring station to the core.
module dfb_cfg_xfer (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         commit,
  input  logic [12:0]  ring_cells_m1,
  input  logic [129:0] ring_bounds,
  input  logic [31:0]  ring_load_factor,
  input  logic [31:0]  ring_load_floor,
  input  logic         ring_clear,
  output logic         taken,
  output logic         busy,

  output logic         set_valid,
  output logic [12:0]  set_cells_m1,
  output logic [129:0] set_bounds,
  output logic [31:0]  set_load_factor,
  output logic [31:0]  set_load_floor,
  output logic         set_clear
);

  logic         req;
  logic         ack;
  logic         want;
  logic         ack_ring;
  logic         want_ring;
  logic         start;
  logic         req_core;
  logic         ring_run;
  logic         held_clk;
  logic         pending_clk;
  logic         capture;

  logic [12:0]  held_cells_m1;
  logic [129:0] held_bounds;
  logic [31:0]  held_load_factor;
  logic [31:0]  held_load_floor;
  logic         held_clear;

  // RING SIDE
  dfb_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .in    (ack),
    .out   (ack_ring)
  );

  dfb_sync u_want_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .in    (want),
    .out   (want_ring)
  );

  // Hold off the first start for one cycle out of reset so the held set never loads under reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_run <= 1'b0;
    end else begin
      ring_run <= 1'b1;
    end
  end

  // A core's request alone resends the held set, which is the last committed one
  assign start = ring_run & (commit | want_ring) & ~req & ~ack_ring;
  assign taken = start & commit;
  assign busy = want_ring | req | ack_ring;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_ring) begin
      req <= 1'b0;
    end
  end

  // HELD SET
  dfb_clock_gate u_held_gate (
    .clk     (ring_clk),
    .enable  (taken),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  // No reset here, so a ring reset never moves data that the core may be sampling.
  // Loaded only by a commit, so uncommitted ring writes never reach the core.
  always_ff @(posedge held_clk) begin
    held_cells_m1 <= ring_cells_m1;
    held_bounds <= ring_bounds;
    held_load_factor <= ring_load_factor;
    held_load_floor <= ring_load_floor;
    held_clear <= ring_clear;
  end

  // CORE SIDE
  dfb_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (req),
    .out   (req_core)
  );

  assign capture = req_core & ~ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      want <= 1'b1;
      set_valid <= 1'b0;
    end else begin
      ack <= req_core;
      want <= want & ~capture;
      set_valid <= capture;
    end
  end

  // PENDING COPY
  dfb_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    set_cells_m1 <= held_cells_m1;
    set_bounds <= held_bounds;
    set_load_factor <= held_load_factor;
    set_load_floor <= held_load_floor;
    set_clear <= held_clear;
  end

endmodule
