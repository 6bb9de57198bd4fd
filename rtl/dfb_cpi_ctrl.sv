// CPI control with the reset-time weight load, the swap at each CPI start and the status bits.
module dfb_cpi_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         core_ready,
  input  logic         sof_wait,
  input  logic         lanes_idle,
  output logic         sof_go,

  input  logic         est_idle,
  input  logic [11:0]  est_trained,
  output logic         swap,

  output logic         solver_start,
  output logic         solver_dft_only,
  output logic [11:0]  solver_trained,
  input  logic         solver_busy,
  output logic         status_clear,

  output logic         active_set,      // 0: set A, 1: set B
  output logic         write_set,       // set written by the solver
  output logic         acc_bank,        // bank the estimator accumulates

  input  logic         set_valid,
  input  logic [12:0]  set_cells_m1,
  input  logic [129:0] set_bounds,
  input  logic [31:0]  set_load_factor,
  input  logic [31:0]  set_load_floor,
  input  logic         set_clear,
  output logic [12:0]  cells_m1,
  output logic [129:0] bounds,
  output logic [31:0]  load_factor,
  output logic [31:0]  load_floor,

  input  logic         sof_drop_pulse,
  input  logic         overrun_pulse,
  input  logic         acc_sat_pulse,
  input  logic         weight_sat_pulse,
  input  logic         solve_fail_pulse,
  output logic [7:0]   status,
  output logic [15:0]  cpi_count
);

  localparam logic [12:0] CELLS_RESET = 13'd8191;
  localparam logic [64:0] BEAM_BOUNDS_RESET = {13'd6827, 13'd5461, 13'd4096, 13'd2731, 13'd1365};
  localparam logic [31:0] LOAD_FACTOR_RESET = 32'h3C23_D70A;
  localparam logic [31:0] LOAD_FLOOR_RESET = 32'h3F80_0000;

  typedef enum logic [1:0] {
    LOAD_START,
    LOAD_A,
    LOAD_B,
    RUN
  } load_state_t;

  load_state_t load_state;
  logic        have_config;
  logic        pending;
  logic        solver_idle;
  logic        go;
  logic        apply_pending;
  logic        apply;
  logic        config_clk;
  logic        trained_clk;
  logic        count_clk;
  logic        sof_drop;
  logic        overrun;
  logic        acc_sat;
  logic        weight_sat;
  logic        solve_fail;
  logic        applied;
  logic        clear_sticky;
  logic        in_reset;

  assign solver_idle = ~solver_busy & ~solver_start;

  // Every gate also opens while rst_n is low, so a two-state simulation that starts in reset
  // without a reset edge still loads the reset values
  assign in_reset = ~rst_n;

  // RESET-TIME WEIGHT LOAD
  // Set A is loaded first and set B second, which leaves the solver target on the shadow set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_START;
    end else begin
      case (load_state)
        LOAD_START: load_state <= LOAD_A;
        LOAD_A: begin
          if (solver_idle) begin
            load_state <= LOAD_B;
          end
        end
        LOAD_B: begin
          if (solver_idle) begin
            load_state <= RUN;
          end
        end
        default: load_state <= RUN;
      endcase
    end
  end

  assign solver_dft_only = (load_state != RUN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= (load_state == RUN) & have_config;
    end
  end

  // CPI START
  // sof_go is registered, so go is masked while it is high and while a solver start is queued
  assign go = core_ready & sof_wait & lanes_idle & est_idle & solver_idle & ~sof_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_go <= 1'b0;
      solver_start <= 1'b0;
      active_set <= 1'b0;
      write_set <= 1'b0;
      acc_bank <= 1'b0;
    end else begin
      sof_go <= go;
      solver_start <= sof_go
                    | (load_state == LOAD_START)
                    | ((load_state == LOAD_A) & solver_idle);
      if (go) begin
        active_set <= ~active_set;
        acc_bank <= ~acc_bank;
        write_set <= active_set;
      end else if ((load_state == LOAD_A) & solver_idle) begin
        write_set <= 1'b1;
      end
    end
  end

  assign swap = sof_go;

  // Trained flags are taken in the swap cycle, before the estimator clears them
  dfb_clock_gate u_trained_gate (
    .clk     (clk),
    .enable  (in_reset | sof_go),
    .scan_en (scan_en),
    .gclk    (trained_clk)
  );

  always_ff @(posedge trained_clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_trained <= '0;
    end else begin
      solver_trained <= est_trained;
    end
  end

  // CONFIGURATION APPLY
  // The first set after a reset is applied on arrival and later sets wait for a CPI start
  assign apply_pending = go & (pending | set_valid);
  assign apply = (set_valid & ~have_config) | apply_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_config <= 1'b0;
      pending <= 1'b0;
    end else begin
      have_config <= have_config | set_valid;
      pending <= (pending | (set_valid & have_config)) & ~apply_pending;
    end
  end

  dfb_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (in_reset | apply),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cells_m1 <= CELLS_RESET;
      bounds <= {BEAM_BOUNDS_RESET, BEAM_BOUNDS_RESET};
      load_factor <= LOAD_FACTOR_RESET;
      load_floor <= LOAD_FLOOR_RESET;
    end else begin
      cells_m1 <= set_cells_m1;
      bounds <= set_bounds;
      load_factor <= set_load_factor;
      load_floor <= set_load_floor;
    end
  end

  // CPI COUNT
  dfb_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (in_reset | sof_go),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cpi_count <= '0;
    end else begin
      cpi_count <= cpi_count + 16'd1;
    end
  end

  // STICKY STATUS
  // A pulse in the cycle of a clear still sets its bit, since the event follows the clear
  assign clear_sticky = set_valid & set_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_drop <= 1'b0;
      overrun <= 1'b0;
      acc_sat <= 1'b0;
      weight_sat <= 1'b0;
      solve_fail <= 1'b0;
      applied <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      sof_drop <= (sof_drop & ~clear_sticky) | sof_drop_pulse;
      overrun <= (overrun & ~clear_sticky) | overrun_pulse;
      acc_sat <= (acc_sat & ~clear_sticky) | acc_sat_pulse;
      weight_sat <= (weight_sat & ~clear_sticky) | weight_sat_pulse;
      solve_fail <= (solve_fail & ~clear_sticky) | solve_fail_pulse;
      applied <= (applied & ~clear_sticky) | apply_pending;
      status_clear <= clear_sticky;
    end
  end

  assign status = {~solver_idle, core_ready, applied, solve_fail, weight_sat, acc_sat, overrun, sof_drop};

endmodule
