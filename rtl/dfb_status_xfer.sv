// Status crossing from the core to the ring station.
module dfb_status_xfer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic [7:0]  status,
  input  logic [15:0] solve_cycles,
  input  logic [15:0] cpi_count,

  output logic [7:0]  ring_status,
  output logic [15:0] ring_solve_cycles,
  output logic [15:0] ring_cpi_count
);

  logic        req;
  logic        ack;
  logic        ack_core;
  logic        req_ring;
  logic        core_run;
  logic        start;
  logic        capture;
  logic        held_clk;
  logic        copy_clk;

  logic [7:0]  held_status;
  logic [15:0] held_solve_cycles;
  logic [15:0] held_cpi_count;

  // CORE SIDE
  dfb_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (ack),
    .out   (ack_core)
  );

  // Hold off the first start for one cycle out of reset so the held copy never loads under reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_run <= 1'b0;
    end else begin
      core_run <= 1'b1;
    end
  end

  assign start = core_run & ~req & ~ack_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_core) begin
      req <= 1'b0;
    end
  end

  // HELD COPY
  dfb_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_status <= status;
    held_solve_cycles <= solve_cycles;
    held_cpi_count <= cpi_count;
  end

  // RING SIDE
  dfb_sync u_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .in    (req),
    .out   (req_ring)
  );

  assign capture = req_ring & ~ack;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_ring;
    end
  end

  // RING COPY
  // The gate also opens in reset so that a two-state simulation loads the reset value
  dfb_clock_gate u_copy_gate (
    .clk     (ring_clk),
    .enable  (~ring_rst_n | capture),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_status <= '0;
      ring_solve_cycles <= '0;
      ring_cpi_count <= '0;
    end else begin
      ring_status <= held_status;
      ring_solve_cycles <= held_solve_cycles;
      ring_cpi_count <= held_cpi_count;
    end
  end

endmodule
