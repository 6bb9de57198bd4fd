// Stream input: pin registers, two-beat buffer, cell counters and start-of-CPI hold.
module dfb_ingest (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          stream_valid,
  input  logic          stream_sof,
  input  logic [31:0]   stream_data,
  output logic          stream_ready,

  input  logic          enable,
  input  logic [12:0]   cells_m1,
  input  logic [129:0]  bounds,
  output logic          sof_wait,
  input  logic          sof_go,

  output logic          beat_valid,      // head beat may be issued to the lanes
  input  logic          beat_take,
  output logic [31:0]   beat_data,
  output logic [2:0]    beat_tap,
  output logic [12:0]   beat_range,
  output logic          beat_beam,
  output logic [3:0]    beat_region,

  output logic          est_beat_valid,
  output logic [31:0]   est_beat_data,
  output logic [2:0]    est_beat_tap,
  output logic          est_beat_train,
  output logic [3:0]    est_beat_region,
  output logic          est_cell_abort,
  output logic          sof_drop_pulse,
  output logic          overrun_pulse
);

  // PIN REGISTERS
  logic        pin_valid;
  logic        pin_sof;
  logic [31:0] pin_data;
  logic        pin_ready;                // stream_ready as seen at the same edge
  logic        push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= stream_valid;
      pin_ready <= stream_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_sof <= stream_sof;
    pin_data <= stream_data;
  end

  assign push = pin_valid & pin_ready;

  // TWO-BEAT BUFFER
  logic [1:0]  count;
  logic [32:0] entry0;                   // {sof, data}, head
  logic [32:0] entry1;
  logic        pop;
  logic        load0;
  logic        load1;
  logic        gclk0;
  logic        gclk1;
  logic [2:0]  occupancy;

  assign load0 = (push & ((count == 2'd0) | ((count == 2'd1) & pop))) | (pop & (count == 2'd2));
  assign load1 = push & (((count == 2'd1) & !pop) | ((count == 2'd2) & pop));

  dfb_clock_gate u_entry0_gate (
    .clk     (clk),
    .enable  (load0),
    .scan_en (scan_en),
    .gclk    (gclk0)
  );

  dfb_clock_gate u_entry1_gate (
    .clk     (clk),
    .enable  (load1),
    .scan_en (scan_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk0) begin
    entry0 <= (count == 2'd2) ? entry1 : {pin_sof, pin_data};
  end

  always_ff @(posedge gclk1) begin
    entry1 <= {pin_sof, pin_data};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // Ready is registered, so it must leave room for the beat that may be
  // taken at the edge that is ending now as well as the one in the pins.
  assign occupancy = 3'(count) + 3'(push) - 3'(pop) + 3'(stream_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_ready <= 1'b0;
    end else begin
      stream_ready <= enable & (occupancy <= 3'd1);
    end
  end

  // START OF CPI
  logic head_valid;
  logic sof_done;                        // held sof released by sof_go, now a plain tap 0
  logic settle;                          // region of the first cell is not yet valid
  logic started;
  logic overrun;
  logic go;

  assign head_valid = count != 2'd0;
  assign sof_wait = head_valid & entry0[32] & !sof_done;
  assign go = sof_go & sof_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_done <= 1'b0;
      settle <= 1'b0;
    end else begin
      sof_done <= (sof_done | go) & !pop;
      settle <= go;
    end
  end

  // ISSUE AND DISCARD
  logic       can_issue;
  logic       discard;
  logic [2:0] tap_count;
  logic [12:0] range_count;
  logic       beam_count;

  assign can_issue = head_valid & !sof_wait & !settle;
  assign discard = !started | overrun;
  assign beat_valid = can_issue & !discard;
  assign pop = beat_take | (can_issue & discard);

  assign beat_data = entry0[31:0];
  assign beat_tap = tap_count;
  assign beat_range = range_count;
  assign beat_beam = beam_count;

  // CELL COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_count <= 3'd0;
      range_count <= 13'd0;
      beam_count <= 1'b0;
      started <= 1'b0;
      overrun <= 1'b0;
    end else if (go) begin
      tap_count <= 3'd0;
      range_count <= 13'd0;
      beam_count <= 1'b0;
      started <= 1'b1;
      overrun <= 1'b0;
    end else if (pop & started) begin
      tap_count <= tap_count + 3'd1;
      if (tap_count == 3'd7 && !overrun) begin
        if (range_count != cells_m1) begin
          range_count <= range_count + 13'd1;
        end else if (!beam_count) begin
          range_count <= 13'd0;
          beam_count <= 1'b1;
        end else begin
          overrun <= 1'b1;
        end
      end
    end
  end

  // REGION LOOKUP
  // The lookup is registered. A new cell's tap 0 is never issued in the
  // cycle after the counters move (the lanes are busy, or settle blocks it).
  logic [2:0] clutter_region;

  always_comb begin
    clutter_region = 3'd0;
    for (int k = 0; k < 5; k++) begin
      if (range_count >= bounds[(5 * 32'(beam_count) + k) * 13 +: 13]) begin
        clutter_region = clutter_region + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_region <= 4'd0;
    end else begin
      beat_region <= (beam_count ? 4'd6 : 4'd0) + 4'(clutter_region);
    end
  end

  // ESTIMATOR BEATS
  logic est_gclk;

  dfb_clock_gate u_est_gate (
    .clk     (clk),
    .enable  (beat_take),
    .scan_en (scan_en),
    .gclk    (est_gclk)
  );

  always_ff @(posedge est_gclk) begin
    est_beat_data <= beat_data;
    est_beat_tap <= tap_count;
    est_beat_train <= range_count[1:0] == 2'd0;
    est_beat_region <= beat_region;
  end

  // PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_beat_valid <= 1'b0;
      est_cell_abort <= 1'b0;
      sof_drop_pulse <= 1'b0;
      overrun_pulse <= 1'b0;
    end else begin
      est_beat_valid <= beat_take;
      est_cell_abort <= go & started & !overrun & (tap_count != 3'd0);
      sof_drop_pulse <= go & started & !overrun & (tap_count != 3'd0);
      overrun_pulse <= pop & started & overrun & (tap_count == 3'd0);
    end
  end

endmodule
