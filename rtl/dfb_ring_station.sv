// Register ring station with the configuration shadow registers.
module dfb_ring_station #(
  parameter int LANES = 2
) (
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic         ring_in_done,
  input  logic         ring_in_write,
  input  logic [3:0]   ring_in_station,
  input  logic [4:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_done,
  output logic         ring_out_write,
  output logic [3:0]   ring_out_station,
  output logic [4:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,

  output logic [12:0]  cells_m1,
  output logic [129:0] bounds,
  output logic [31:0]  load_factor,
  output logic [31:0]  load_floor,
  output logic         commit,
  output logic         clear,
  input  logic         commit_taken,
  input  logic         transfer_busy,

  input  logic [7:0]   status,
  input  logic [15:0]  solve_cycles,
  input  logic [15:0]  cpi_count
);

  localparam logic [3:0]  STATION = 4'd5;
  localparam logic [31:0] ID_VALUE = 32'hDFB0_0000 | 32'(LANES);

  localparam logic [4:0] ADDR_ID = 5'h00;
  localparam logic [4:0] ADDR_COMMIT = 5'h01;
  localparam logic [4:0] ADDR_CELLS = 5'h02;
  localparam logic [4:0] ADDR_BOUND_FIRST = 5'h03;
  localparam logic [4:0] ADDR_BOUND_LAST = 5'h0C;
  localparam logic [4:0] ADDR_LOAD_FACTOR = 5'h0D;
  localparam logic [4:0] ADDR_LOAD_FLOOR = 5'h0E;
  localparam logic [4:0] ADDR_STATUS = 5'h0F;
  localparam logic [4:0] ADDR_SOLVE_CYCLES = 5'h10;
  localparam logic [4:0] ADDR_CPI_COUNT = 5'h11;

  localparam logic [12:0] CELLS_RESET = 13'd8191;
  localparam logic [64:0] BEAM_BOUNDS_RESET = {13'd6827, 13'd5461, 13'd4096, 13'd2731, 13'd1365};
  localparam logic [31:0] LOAD_FACTOR_RESET = 32'h3C23_D70A;
  localparam logic [31:0] LOAD_FLOOR_RESET = 32'h3F80_0000;

  logic        serve;
  logic        write_hit;
  logic        commit_write;
  logic        clear_write;
  logic [31:0] read_value;
  logic [3:0]  bound_index;
  logic        in_reset;

  // Every gate also opens while rst_n is low, so a two-state simulation that starts in reset
  // without a reset edge still loads the reset values
  assign in_reset = ~rst_n;

  // FRAME DECODE
  assign serve = ring_in_valid & ~ring_in_done & (ring_in_station == STATION);
  assign write_hit = serve & ring_in_write;
  assign bound_index = 4'(ring_in_addr - ADDR_BOUND_FIRST);

  // CELLS
  logic cells_clk;

  dfb_clock_gate u_cells_gate (
    .clk     (ring_clk),
    .enable  (in_reset | (write_hit & (ring_in_addr == ADDR_CELLS))),
    .scan_en (scan_en),
    .gclk    (cells_clk)
  );

  always_ff @(posedge cells_clk or negedge rst_n) begin
    if (!rst_n) begin
      cells_m1 <= CELLS_RESET;
    end else begin
      cells_m1 <= ring_in_data[12:0];
    end
  end

  // REGION BOUNDARIES
  for (genvar k = 0; k < 10; k++) begin : g_bound
    logic        bound_clk;
    logic [12:0] value;

    dfb_clock_gate u_bound_gate (
      .clk     (ring_clk),
      .enable  (in_reset | (write_hit & (ring_in_addr == ADDR_BOUND_FIRST + 5'(k)))),
      .scan_en (scan_en),
      .gclk    (bound_clk)
    );

    always_ff @(posedge bound_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= BEAM_BOUNDS_RESET[13*(k%5) +: 13];
      end else begin
        value <= ring_in_data[12:0];
      end
    end

    assign bounds[13*k +: 13] = value;
  end

  // DIAGONAL LOADING
  logic load_factor_clk;
  logic load_floor_clk;

  dfb_clock_gate u_load_factor_gate (
    .clk     (ring_clk),
    .enable  (in_reset | (write_hit & (ring_in_addr == ADDR_LOAD_FACTOR))),
    .scan_en (scan_en),
    .gclk    (load_factor_clk)
  );

  always_ff @(posedge load_factor_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_factor <= LOAD_FACTOR_RESET;
    end else begin
      load_factor <= ring_in_data;
    end
  end

  dfb_clock_gate u_load_floor_gate (
    .clk     (ring_clk),
    .enable  (in_reset | (write_hit & (ring_in_addr == ADDR_LOAD_FLOOR))),
    .scan_en (scan_en),
    .gclk    (load_floor_clk)
  );

  always_ff @(posedge load_floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_floor <= LOAD_FLOOR_RESET;
    end else begin
      load_floor <= ring_in_data;
    end
  end

  // COMMIT
  assign commit_write = write_hit & (ring_in_addr == ADDR_COMMIT) & ring_in_data[0];
  assign clear_write = write_hit & (ring_in_addr == ADDR_COMMIT) & ring_in_data[1];

  // A ring reset commits the defaults, so the pending commit resets high
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b1;
      clear <= 1'b0;
    end else begin
      commit <= (commit & ~commit_taken) | commit_write;
      clear <= (clear & ~commit_taken) | clear_write;
    end
  end

  // READ DATA
  // A write returns the value written, so the write data is muxed in ahead of the register
  always_comb begin
    read_value = '0;
    case (ring_in_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_COMMIT: read_value[0] = commit | transfer_busy | (ring_in_write & ring_in_data[0]);
      ADDR_CELLS: read_value[12:0] = ring_in_write ? ring_in_data[12:0] : cells_m1;
      ADDR_LOAD_FACTOR: read_value = ring_in_write ? ring_in_data : load_factor;
      ADDR_LOAD_FLOOR: read_value = ring_in_write ? ring_in_data : load_floor;
      ADDR_STATUS: read_value[7:0] = status;
      ADDR_SOLVE_CYCLES: read_value[15:0] = solve_cycles;
      ADDR_CPI_COUNT: read_value[15:0] = cpi_count;
      default: begin
        if (ring_in_addr >= ADDR_BOUND_FIRST && ring_in_addr <= ADDR_BOUND_LAST) begin
          read_value[12:0] = ring_in_write ? ring_in_data[12:0] : bounds[13*bound_index +: 13];
        end
      end
    endcase
  end

  // FRAME OUT
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_done <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_station <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_done <= ring_in_done | serve;
      ring_out_write <= ring_in_write;
      ring_out_station <= ring_in_station;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= serve ? read_value : ring_in_data;
    end
  end

endmodule
