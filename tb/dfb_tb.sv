`timescale 1ns / 1ps

// Delays taken from +period_ns and from random offsets are never zero
// verilator lint_off ZERODLY

module dfb_tb;

  // CLOCKS

  real  clk_period_ns = 13.333;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts with an offset so that the two clocks never share an edge
  initial begin
    #3.1;
    forever #25.0 ring_clk = ~ring_clk;
  end

  localparam real DRIVE_DELAY = 1.0;        // inputs change this long after a rising edge
  localparam real RESET_LOW_NS = 400.0;     // minimum reset length

  // DUT

  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        stream_valid = 1'b0;
  logic        stream_ready;
  logic        stream_sof = 1'b0;
  logic [31:0] stream_data = '0;
  logic        filt_valid;
  logic        filt_ready = 1'b1;
  logic [23:0] filt_i;
  logic [23:0] filt_q;
  logic        filt_beam;
  logic [12:0] filt_range;
  logic [2:0]  filt_filter;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_done = 1'b0;
  logic        ring_in_write = 1'b0;
  logic [3:0]  ring_in_station = '0;
  logic [4:0]  ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_done;
  logic        ring_out_write;
  logic [3:0]  ring_out_station;
  logic [4:0]  ring_out_addr;
  logic [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dfb dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .stream_valid     (stream_valid),
    .stream_ready     (stream_ready),
    .stream_sof       (stream_sof),
    .stream_data      (stream_data),
    .filt_valid       (filt_valid),
    .filt_ready       (filt_ready),
    .filt_i           (filt_i),
    .filt_q           (filt_q),
    .filt_beam        (filt_beam),
    .filt_range       (filt_range),
    .filt_filter      (filt_filter),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_done     (ring_in_done),
    .ring_in_write    (ring_in_write),
    .ring_in_station  (ring_in_station),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_done    (ring_out_done),
    .ring_out_write   (ring_out_write),
    .ring_out_station (ring_out_station),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // REPORTING

  string test_name;
  string case_name;
  int    error_count = 0;
  int    mismatch_count = 0;
  bit    run_ended = 1'b0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count - mismatch_count <= 40 && !run_ended)
      $display("ERROR %t  %s", $realtime, message);
  endfunction

  // Only the first output mismatches are printed, so that other errors stay visible
  function automatic void report_mismatch(string message);
    mismatch_count++;
    error_count++;
    if (mismatch_count <= 20 && !run_ended)
      $display("ERROR %t  %s", $realtime, message);
  endfunction

  // The simulator finishes the time step after $finish, so other processes are silenced
  task automatic end_run();
    if (run_ended)
      wait (1'b0);
    if (error_count - mismatch_count > 40 || mismatch_count > 20)
      $display("ERROR %0d errors in all, %0d of them output mismatches", error_count, mismatch_count);
    @(negedge clk);
    run_ended = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  task automatic fatal_error(string message);
    report_error(message);
    end_run();
  endtask

  // Own random generator, because the simulator seeds $urandom from the system clock
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random() % limit;
  endfunction

  // CASE FILES

  localparam int MAX_BEATS = 262144;
  localparam int MAX_OUTS  = 262144;
  localparam int MAX_CFG   = 4096;
  localparam int MAX_CPIS  = 256;

  string       case_dir = "tests/cases";
  logic [31:0] meta   [0:7];
  logic [35:0] beats  [0:MAX_BEATS-1];
  logic [47:0] cfg    [0:MAX_CFG-1];
  logic [67:0] outs   [0:MAX_OUTS-1];
  int          beat_total;
  int          out_total;
  int          cfg_total;
  int          cpi_total;
  int          sof_beat [0:MAX_CPIS-1];     // beat index of each sof
  int          out_group [0:MAX_OUTS-1];    // CPI of each output, counted from the tags

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string base;
    int    sofs;

    case_name = name;
    base = {case_dir, "/", name};
    foreach (meta[word])
      meta[word] = 32'hffff_ffff;
    if (!file_exists({base, ".meta.hex"}))
      fatal_error($sformatf("case file %s.meta.hex not found", base));
    $readmemh({base, ".meta.hex"}, meta);
    beat_total = int'(meta[0]);
    out_total = int'(meta[1]);
    cfg_total = int'(meta[2]);
    cpi_total = int'(meta[4]);
    if (meta[5] != 0 || meta[6] != 0 || meta[7] != 0 || meta[3][31:5] != 0)
      report_error($sformatf("case %s: meta words 3 to 7 carry unexpected bits", name));
    if (beat_total > MAX_BEATS || out_total > MAX_OUTS || cfg_total > MAX_CFG || cpi_total > MAX_CPIS)
      fatal_error($sformatf("case %s is larger than the bench arrays", name));

    // Sentinels in the last word catch a file that is shorter than its count
    if (beat_total > 0) begin
      if (!file_exists({base, ".beats.hex"}))
        fatal_error($sformatf("case file %s.beats.hex not found", base));
      beats[beat_total-1] = '1;
      $readmemh({base, ".beats.hex"}, beats, 0, beat_total - 1);
    end
    if (out_total > 0) begin
      if (!file_exists({base, ".outs.hex"}))
        fatal_error($sformatf("case file %s.outs.hex not found", base));
      outs[out_total-1] = '1;
      $readmemh({base, ".outs.hex"}, outs, 0, out_total - 1);
    end
    if (cfg_total > 0) begin
      if (!file_exists({base, ".cfg.hex"}))
        fatal_error($sformatf("case file %s.cfg.hex not found", base));
      cfg[cfg_total-1] = '1;
      $readmemh({base, ".cfg.hex"}, cfg, 0, cfg_total - 1);
    end

    // Sof positions and output CPIs
    sofs = 0;
    for (int index = 0; index < beat_total; index++) begin
      if (beats[index][35:33] != 0)
        fatal_error($sformatf("case %s beat %0d is missing or has bits 35:33 set", name, index));
      if (beats[index][32]) begin
        if (sofs < MAX_CPIS)
          sof_beat[sofs] = index;
        sofs++;
      end
    end
    for (int index = 0; index < cfg_total; index++)
      if (cfg[index] == '1)
        fatal_error($sformatf("case %s cfg line %0d is missing", name, index));
    for (int index = 0; index < out_total; index++) begin
      if (outs[index][67:65] != 0)
        fatal_error($sformatf("case %s output %0d is missing or has bits 67:65 set", name, index));
      out_group[index] = 0;
      if (index > 0)
        out_group[index] = out_group[index-1] + ((outs[index][64:48] <= outs[index-1][64:48]) ? 1 : 0);
    end
    if (sofs != cpi_total)
      report_error($sformatf("case %s: %0d sof beats against %0d CPIs in the meta file", name, sofs, cpi_total));
    $display("case %s: %0d beats, %0d outputs, %0d cfg lines, %0d CPIs, final STATUS %02h",
             name, beat_total, out_total, cfg_total, cpi_total, meta[3][4:0]);
  endtask

  // CYCLE COUNT AND WATCHDOG

  longint cycle_count = 0;
  longint last_progress = 0;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam real    TIME_LIMIT_NS = 200.0e6;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (cycle_count - last_progress > WATCHDOG_CYCLES)
      fatal_error($sformatf("watchdog: no stream or filter handshake for %0d cycles", WATCHDOG_CYCLES));
  end

  initial begin
    #(TIME_LIMIT_NS);
    fatal_error("watchdog: simulation time limit reached");
  end

  // RESET STATE

  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      core_reset_seen <= 1'b1;

  always @(posedge ring_clk)
    if (!ring_rst_n)
      ring_reset_seen <= 1'b1;

  // PROTOCOL ASSERTIONS

  logic [64:0] filt_fields;
  assign filt_fields = {filt_i, filt_q, filt_beam, filt_range, filt_filter};

  filt_held: assert property (@(posedge clk) disable iff (!rst_n || !core_reset_seen)
      filt_valid && !filt_ready |=> filt_valid && $stable(filt_fields))
    else report_error("filt_valid or the filter fields changed while filt_ready was low");

  stream_held: assert property (@(posedge clk) disable iff (!rst_n || !core_reset_seen)
      stream_valid && !stream_ready |=> stream_valid && $stable({stream_sof, stream_data}))
    else report_error("bench dropped or changed an offered beat");

  core_reset_quiet: assert property (@(posedge clk) disable iff (!core_reset_seen)
      !rst_n |-> !stream_ready && !filt_valid)
    else report_error("stream_ready or filt_valid high while rst_n is low");

  ring_reset_quiet: assert property (@(posedge ring_clk) disable iff (!ring_reset_seen)
      !ring_rst_n |-> !ring_out_valid)
    else report_error("ring_out_valid high while ring_rst_n is low");

  core_controls_known: assert property (@(posedge clk) disable iff (!core_reset_seen)
      !$isunknown({stream_ready, filt_valid}))
    else report_error("stream_ready or filt_valid unknown after reset");

  ring_controls_known: assert property (@(posedge ring_clk) disable iff (!ring_reset_seen)
      !$isunknown(ring_out_valid))
    else report_error("ring_out_valid unknown after reset");

  // RESET RELEASE TIMING

  localparam int  READY_EDGE = 1593;        // clk edge after the rst_n release that raises stream_ready
  localparam int  RING_DROP_EDGES = 2;      // ring_clk edges after the ring_rst_n release that drop frames
  localparam real RING_PERIOD_NS = 50.0;
  localparam real EDGE_MARGIN_NS = 0.1;

  int releases_timed = 0;

  // A release within the margin of an edge, or in its time step, may be taken at either
  // edge, so it is not timed
  function automatic bit clear_of_edges(realtime released, realtime next_edge, real period);
    return next_edge - released >= EDGE_MARGIN_NS && released - (next_edge - period) >= EDGE_MARGIN_NS;
  endfunction

  always @(posedge rst_n) begin
    realtime released;
    int      edge_count;
    released = $realtime;
    @(posedge clk);
    if (core_reset_seen && clear_of_edges(released, $realtime, clk_period_ns)) begin
      edge_count = 1;
      @(negedge clk);
      while (rst_n && stream_ready !== 1'b1 && edge_count <= READY_EDGE) begin
        @(posedge clk);
        edge_count++;
        @(negedge clk);
      end
      if (rst_n) begin
        releases_timed++;
        if (stream_ready !== 1'b1)
          report_error($sformatf("stream_ready still low at clk edge %0d after the rst_n release", edge_count));
        else if (edge_count != READY_EDGE)
          report_error($sformatf("stream_ready rose at clk edge %0d after the rst_n release, expected edge %0d",
                                 edge_count, READY_EDGE));
      end
    end
  end

  // The frame taken at the first edge after the drop edges must pass
  always @(posedge ring_rst_n) begin
    realtime released;
    logic    taken_valid;
    released = $realtime;
    @(posedge ring_clk);
    if (ring_reset_seen && clear_of_edges(released, $realtime, RING_PERIOD_NS)) begin
      for (int edge_index = 1; edge_index <= RING_DROP_EDGES; edge_index++) begin
        @(negedge ring_clk);
        if (ring_rst_n && ring_out_valid !== 1'b0)
          report_error($sformatf("ring_out_valid high after ring_clk edge %0d of the ring_rst_n release", edge_index));
        @(posedge ring_clk);
      end
      taken_valid = ring_in_valid;
      @(negedge ring_clk);
      if (ring_rst_n) begin
        releases_timed++;
        if (ring_out_valid !== taken_valid)
          report_error($sformatf("frame taken at ring_clk edge %0d of the ring_rst_n release: valid %b left as %b",
                                 RING_DROP_EDGES + 1, taken_valid, ring_out_valid));
      end
    end
  end

  // REGISTER MAP

  localparam int ADDR_ID           = 0;
  localparam int ADDR_COMMIT       = 1;
  localparam int ADDR_CELLS        = 2;
  localparam int ADDR_LOAD_FLOOR   = 14;
  localparam int ADDR_STATUS       = 15;
  localparam int ADDR_SOLVE_CYCLES = 16;
  localparam int ADDR_CPI_COUNT    = 17;
  localparam logic [3:0] STATION   = 4'd5;

  function automatic logic [31:0] reset_value(int addr);
    case (addr)
      ADDR_ID:    return 32'hdfb0_0002;
      ADDR_CELLS: return 32'd8191;
      3, 8:       return 32'd1365;
      4, 9:       return 32'd2731;
      5, 10:      return 32'd4096;
      6, 11:      return 32'd5461;
      7, 12:      return 32'd6827;
      13:         return 32'h3c23_d70a;
      14:         return 32'h3f80_0000;
      default:    return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] writable_bits(int addr);
    if (addr >= ADDR_CELLS && addr <= 12)
      return 32'h0000_1fff;
    if (addr == 13 || addr == ADDR_LOAD_FLOOR)
      return 32'hffff_ffff;
    return 32'd0;
  endfunction

  // COMMIT bit 0 and the core copies are live, so only their unused bits are predicted
  function automatic logic [31:0] predictable_bits(int addr);
    case (addr)
      ADDR_COMMIT:       return 32'hffff_fffe;
      ADDR_STATUS:       return 32'hffff_ff00;
      ADDR_SOLVE_CYCLES: return 32'hffff_0000;
      ADDR_CPI_COUNT:    return 32'hffff_0000;
      default:           return 32'hffff_ffff;
    endcase
  endfunction

  logic [31:0] register_model [0:31];

  function automatic void reset_register_model();
    for (int addr = 0; addr < 32; addr++)
      register_model[addr] = reset_value(addr);
  endfunction

  initial reset_register_model();

  always @(negedge ring_rst_n)
    reset_register_model();

  // RING DRIVER AND MONITOR

  typedef struct packed {
    logic        valid;
    logic        done;
    logic        write;
    logic [3:0]  station;
    logic [4:0]  addr;
    logic [31:0] data;
  } frame_t;

  longint ring_slot = 0;
  longint ring_low_slot = -100;              // last slot with ring_rst_n seen low
  frame_t sent_frame   [0:15];
  bit     sent_request [0:15];
  bit     ring_lock = 1'b0;
  bit     request_pending = 1'b0;
  frame_t request_frame;
  bit     response_ready = 1'b0;
  bit     response_dropped;
  frame_t response_frame;
  string  ring_context = "";
  longint frames_checked = 0;
  longint frames_served = 0;

  function automatic frame_t filler_frame();
    frame_t      frame;
    logic [63:0] bits;
    bits = {next_random(), next_random()};
    frame = bits[43:0];
    case (random_below(4))
      0: frame.valid = 1'b0;
      1: frame.station = STATION;             // already served, passes through
      default: ;
    endcase
    if (frame.valid && !frame.done && frame.station == STATION)
      frame.station = 4'd6;
    return frame;
  endfunction

  initial begin
    frame_t frame;
    forever begin
      @(posedge ring_clk);
      #(DRIVE_DELAY);
      ring_slot++;
      if (request_pending) begin
        frame = request_frame;
        request_pending = 1'b0;
        sent_request[ring_slot[3:0]] = 1'b1;
      end else begin
        frame = filler_frame();
        sent_request[ring_slot[3:0]] = 1'b0;
      end
      sent_frame[ring_slot[3:0]] = frame;
      {ring_in_valid, ring_in_done, ring_in_write, ring_in_station, ring_in_addr, ring_in_data} = frame;
    end
  end

  // The frame leaving in this cycle is the one driven in the previous cycle
  always @(negedge ring_clk) begin
    frame_t sent;
    frame_t got;
    frame_t expected;
    logic [31:0] care;
    bit     request;
    bit     near_reset;
    longint slot;

    if (!ring_rst_n)
      ring_low_slot = ring_slot;
    slot = ring_slot - 1;
    if (slot >= 1) begin
      sent = sent_frame[slot[3:0]];
      request = sent_request[slot[3:0]];
      got = {ring_out_valid, ring_out_done, ring_out_write, ring_out_station, ring_out_addr, ring_out_data};
      near_reset = !ring_rst_n || (ring_slot - ring_low_slot <= 4) || !ring_reset_seen;
      // Expected frame
      expected = sent;
      care = 32'hffff_ffff;
      if (sent.valid && !sent.done && sent.station == STATION) begin
        if (got.valid && sent.write)
          register_model[sent.addr] = (register_model[sent.addr] & ~writable_bits(int'(sent.addr)))
                                      | (sent.data & writable_bits(int'(sent.addr)));
        expected.done = 1'b1;
        expected.data = register_model[sent.addr];
        care = predictable_bits(int'(sent.addr));
      end

      // Dropped near a ring reset
      if (near_reset && !got.valid) begin
        if (request) begin
          response_frame = got;
          response_dropped = 1'b1;
          response_ready = 1'b1;
        end
      end else begin
        frames_checked++;
        if ($isunknown(got) || got[43:32] != expected[43:32])
          report_error($sformatf("ring frame: sent %h, expected %h (data mask %h), got %h",
                                 sent, expected, care, got));
        else if (((got.data ^ expected.data) & care) != 0)
          report_error($sformatf("register %02h %s gives %h, expected %h (mask %h) %s",
                                 sent.addr, sent.write ? "write" : "read", got.data, expected.data,
                                 care, ring_context));
        if (expected.done && !sent.done)
          frames_served++;
        if (request) begin
          response_frame = got;
          response_dropped = 1'b0;
          response_ready = 1'b1;
        end
      end
    end
  end

  task automatic ring_access(input bit write, input int addr, input logic [31:0] data,
                             output logic [31:0] read_data, output bit dropped);
    while (ring_lock)
      @(negedge ring_clk);
    ring_lock = 1'b1;
    request_frame = '{valid: 1'b1, done: 1'b0, write: write, station: STATION,
                      addr: addr[4:0], data: data};
    response_ready = 1'b0;
    request_pending = 1'b1;
    wait (response_ready);
    response_ready = 1'b0;
    read_data = response_frame.data;
    dropped = response_dropped;
    ring_lock = 1'b0;
  endtask

  task automatic ring_read(input int addr, output logic [31:0] value);
    bit dropped;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_access(1'b0, addr, next_random(), value, dropped);
      if (!dropped)
        return;
    end
    report_error($sformatf("ring read of address %02h dropped eight times", addr));
  endtask

  task automatic ring_write(input int addr, input logic [31:0] data);
    logic [31:0] value;
    bit dropped;
    ring_access(1'b1, addr, data, value, dropped);
    if (dropped)
      report_error($sformatf("ring write of %h to address %02h dropped", data, addr));
  endtask

  task automatic wait_commit_clear(string where);
    logic [31:0] value;
    for (int poll = 0; poll < 4000; poll++) begin
      ring_read(ADDR_COMMIT, value);
      if (!value[0])
        return;
    end
    report_error($sformatf("COMMIT bit 0 still set after 4000 reads (%s)", where));
  endtask

  task automatic wait_core_ready(string where);
    logic [31:0] value;
    for (int poll = 0; poll < 4000; poll++) begin
      ring_read(ADDR_STATUS, value);
      if (value[6])
        return;
    end
    report_error($sformatf("STATUS ready never set (%s)", where));
  endtask

  // REGISTER CHECKS

  // The ring monitor compares every served frame with the register model
  task automatic check_registers(string where);
    logic [31:0] value;
    ring_context = where;
    for (int addr = 0; addr < 32; addr++)
      ring_read(addr, value);
    ring_context = "";
  endtask

  task automatic check_reset_values(string where);
    for (int addr = 0; addr < 32; addr++)
      if (register_model[addr] != reset_value(addr))
        report_error($sformatf("bench register model not at reset values %s", where));
    check_registers(where);
  endtask

  // Random data goes to every address, including read-only and unused ones, and the
  // defaults are written back without a commit so that the core never sees the data.
  task automatic register_write_test();
    for (int addr = 0; addr < 32; addr++)
      if (addr != ADDR_COMMIT)
        ring_write(addr, next_random());
    check_registers("after random writes");
    for (int addr = ADDR_CELLS; addr <= ADDR_LOAD_FLOOR; addr++)
      ring_write(addr, reset_value(addr));
    check_reset_values("after writing the defaults back");
  endtask

  // CONFIGURATION FROM THE CASE

  function automatic int cfg_when(int line);
    return int'(cfg[line][47:40]);
  endfunction

  function automatic int cfg_addr(int line);
    return int'(cfg[line][39:32]);
  endfunction

  bit held_cfg_busy = 1'b0;

  task automatic apply_cfg(int cpi);
    while (held_cfg_busy)
      @(negedge ring_clk);
    for (int line = 0; line < cfg_total; line++)
      if (cfg_when(line) == cpi) begin
        ring_write(cfg_addr(line), cfg[line][31:0]);
        if (cfg_addr(line) == ADDR_COMMIT)
          wait_commit_clear($sformatf("cfg line %0d", line));
      end
  endtask

  task automatic apply_held_cfg(int cpi);
    held_cfg_busy = 1'b1;
    for (int line = 0; line < cfg_total; line++)
      if (cfg_when(line) == (128 + cpi))
        ring_write(cfg_addr(line), cfg[line][31:0]);
    held_cfg_busy = 1'b0;
  endtask

  function automatic bit has_held_cfg(int cpi);
    for (int line = 0; line < cfg_total; line++)
      if (cfg_when(line) == (128 + cpi))
        return 1'b1;
    return 1'b0;
  endfunction

  // OUTPUT MONITOR

  bit     check_outputs = 1'b0;
  int     group_mismatches [0:MAX_CPIS-1];
  int     out_index = 0;
  int     ignored_outputs = 0;
  bit     measure_latency = 1'b0;
  longint cell_last_beat [$];
  longint latency_max = 0;

  always @(negedge clk) begin
    logic [67:0] expected;
    logic [67:0] got;
    longint      handshake;
    longint      latency;

    handshake = cycle_count + 1;
    if (rst_n && core_reset_seen && filt_valid && filt_ready) begin
      last_progress = cycle_count;
      got = {3'b000, filt_beam, filt_range, filt_filter, filt_i, filt_q};
      if (!check_outputs) begin
        ignored_outputs++;
      end else if (out_index >= out_total) begin
        report_error($sformatf("case %s: output %0d beyond the %0d expected: beam %0d range %0d filter %0d I %0d Q %0d",
                               case_name, out_index, out_total, got[64], got[63:51], got[50:48],
                               $signed(got[47:24]), $signed(got[23:0])));
        out_index++;
      end else begin
        expected = outs[out_index];
        if ($isunknown(got) || got !== expected) begin
          if (out_group[out_index] < MAX_CPIS)
            group_mismatches[out_group[out_index]]++;
          report_mismatch($sformatf("case %s output %0d: expected beam %0d range %0d filter %0d I %0d Q %0d, got beam %0d range %0d filter %0d I %0d Q %0d",
                                 case_name, out_index,
                                 expected[64], expected[63:51], expected[50:48],
                                 $signed(expected[47:24]), $signed(expected[23:0]),
                                 got[64], got[63:51], got[50:48], $signed(got[47:24]), $signed(got[23:0])));
        end
        if (measure_latency && out_index % 8 == 7 && cell_last_beat.size() > 0) begin
          latency = handshake - cell_last_beat.pop_front();
          if (latency > latency_max)
            latency_max = latency;
        end
        out_index++;
      end
    end
  end

  // FILTER READY

  bit random_filt_ready = 1'b0;

  initial begin
    wait (random_filt_ready);
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      filt_ready = (random_below(100) < 60);
    end
  end

  // STREAM DRIVER

  // A beat waits at most for a solve of all twelve regions (43,476 cycles) and the cells ahead of it
  localparam int BEAT_WAIT_CYCLES = 50000;

  bit     stream_gaps = 1'b0;
  bit     stream_abort = 1'b0;
  longint beat_handshake;
  longint beats_taken = 0;

  // Returns just after the edge that takes the beat, with the beat still driven, so that
  // the caller either offers the next one at once or drops stream_valid
  task automatic offer_beat(input logic sof, input logic [31:0] data, input int held_cpi, output bit taken);
    bit first;
    int waited;

    // Start on the drive phase, else a beat raised late in a cycle is taken twice
    if (clk !== 1'b1) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    stream_sof = sof;
    stream_data = data;
    stream_valid = 1'b1;
    first = 1'b1;
    taken = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk);
      if (stream_abort)
        break;
      waited++;
      if (rst_n && waited > BEAT_WAIT_CYCLES)
        fatal_error($sformatf("beat (sof %b) not taken in %0d cycles", sof, BEAT_WAIT_CYCLES));
      if (first && held_cpi >= 0) begin
        if (stream_ready)
          $display("NOTE %t  sof of CPI %0d was not held when its cfg writes were issued", $realtime, held_cpi);
        held_cfg_busy = 1'b1;
        fork
          apply_held_cfg(held_cpi);
        join_none
      end
      first = 1'b0;
      if (rst_n && stream_ready === 1'b1) begin
        taken = 1'b1;
        break;
      end
    end
    if (taken) begin
      beat_handshake = cycle_count + 1;
      last_progress = cycle_count;
      beats_taken++;
      @(posedge clk);
      #(DRIVE_DELAY);
    end else begin
      stream_valid = 1'b0;
    end
  endtask

  task automatic stream_idle(int cycles);
    stream_valid = 1'b0;
    stream_sof = 1'b0;
    stream_data = next_random();
    repeat (cycles) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // A non-sof beat offered right after a core reset, which the core must discard
  bit discard_done = 1'b0;

  task automatic start_discard_beat();
    discard_done = 1'b0;
    fork
      offer_discard_beat();
    join_none
  endtask

  task automatic offer_discard_beat();
    bit taken;
    @(posedge clk);
    #(DRIVE_DELAY);
    offer_beat(1'b0, next_random(), -1, taken);
    stream_idle(1);
    discard_done = 1'b1;
  endtask

  // LAST CELL AT A SWAP

  // Longer than the solve of one trained region, so that a swap taken during the stall
  // reaches the solver's adaptive writes as well as the DFT writes of untrained regions
  localparam int FILT_STALL_CYCLES = 5000;

  task automatic wait_solver_idle();
    logic [31:0] value;
    stream_valid = 1'b0;
    value = 32'h80;
    for (int poll = 0; poll < 20000 && value[7]; poll++)
      ring_read(ADDR_STATUS, value);
    if (value[7])
      report_error("solver still busy before the last cell of a CPI");
    stream_idle(1);
  endtask

  task automatic hold_filt_ready(int cycles);
    @(posedge clk);
    #(DRIVE_DELAY);
    filt_ready = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE_DELAY);
    filt_ready = 1'b1;
  endtask

  // CASE STREAM

  int     skip_cfg_cpi = -1;                // cfg lines of this CPI are not written
  bit     settle_last_cell = 1'b0;          // last cell of a CPI waits for an idle solver
  int     stall_last_cell_cpi = -1;         // filt_ready low over the last cell of this CPI
  bit     ring_sweep_on = 1'b0;             // cut a transfer by a ring reset before each sof
  int     ring_reset_cpi = -1;              // ring reset in the CPI before this one
  bit     ring_reset_flow_done = 1'b0;
  longint first_beat_prev = 0;
  longint interval_max = 0;

  task automatic stream_case();
    int  cpi;
    int  position;
    int  ring_reset_beat;
    int  cpi_end;
    bit  taken;

    cpi = -1;
    position = 0;
    ring_reset_beat = -1;
    if (ring_reset_cpi >= 1)
      ring_reset_beat = (sof_beat[ring_reset_cpi - 1] + sof_beat[ring_reset_cpi]) / 2;

    for (int beat = 0; beat < beat_total; beat++) begin
      // Configuration before each sof
      if (beats[beat][32]) begin
        cpi++;
        position = 0;
        stream_valid = 1'b0;
        if (cpi == ring_reset_cpi)
          wait (ring_reset_flow_done);
        if (ring_sweep_on && cpi >= 1)
          cut_transfer(cpi - 1);
        if (cpi != skip_cfg_cpi)
          apply_cfg(cpi);
        cpi_end = (cpi + 1 < cpi_total) ? sof_beat[cpi + 1] : beat_total;
      end

      // Last cell of the CPI, with the next sof right behind it
      if (position % 8 == 0 && beat + 8 == cpi_end) begin
        if (settle_last_cell)
          wait_solver_idle();
        if (cpi == stall_last_cell_cpi)
          fork
            hold_filt_ready(FILT_STALL_CYCLES);
          join_none
      end

      if (beat == ring_reset_beat)
        fork
          ring_reset_flow();
        join_none

      offer_beat(beats[beat][32], beats[beat][31:0],
                 (beats[beat][32] && has_held_cfg(cpi)) ? cpi : -1, taken);

      // Cell interval and latency marks
      if (position % 8 == 0) begin
        if (position >= 16 && beat_handshake - first_beat_prev > interval_max)
          interval_max = beat_handshake - first_beat_prev;
        first_beat_prev = beat_handshake;
      end
      if (position % 8 == 7 && measure_latency)
        cell_last_beat.push_back(beat_handshake);
      position++;

      if (stream_gaps && random_below(4) == 0)
        stream_idle(1 + random_below(6));
    end
    stream_valid = 1'b0;
  endtask

  // RESET SEQUENCES

  task automatic wait_random_ns(int limit);
    #(real'(random_below(limit * 1000)) / 1000.0);
  endtask

  localparam int RESET_SOLVE_CYCLES = 64;   // a DFT region of the reset load

  task automatic power_on();
    logic [31:0] value;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LOW_NS + 100.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    start_discard_beat();
    ring_read(ADDR_CELLS, value);
    wait_core_ready("after power-on");

    // A core copy can be 20 ring_clk cycles old, so the read waits for a copy sent after the ready one
    repeat (21) @(negedge ring_clk);
    ring_read(ADDR_SOLVE_CYCLES, value);
    if (value[15:0] != RESET_SOLVE_CYCLES)
      report_error($sformatf("SOLVE_CYCLES reads %0d after power-on, expected %0d from the reset load",
                             value[15:0], RESET_SOLVE_CYCLES));
    wait_commit_clear("after power-on");
    wait (discard_done);
  endtask

  // Every caller resets a ready core. No status copy is sent under rst_n, so a read in the
  // reset must still show the ready bit of the last copy sent before it.
  task automatic status_in_reset();
    logic [31:0] value;
    ring_read(ADDR_STATUS, value);
    if (!rst_n && !value[6])
      report_error($sformatf("STATUS reads %h under rst_n, after a ready core", value));
  endtask

  task automatic core_reset_pulse(real low_ns = RESET_LOW_NS);
    rst_n = 1'b0;
    stream_valid = 1'b0;
    stream_sof = 1'b0;
    fork
      status_in_reset();
    join_none
    #(low_ns);
    rst_n = 1'b1;
    last_progress = cycle_count;
    start_discard_beat();
  endtask

  task automatic ring_reset_pulse();
    logic [31:0] value;
    ring_rst_n = 1'b0;
    #(RESET_LOW_NS);
    ring_rst_n = 1'b1;
    ring_read(ADDR_CELLS, value);
  endtask

  task automatic ring_reset_flow();
    wait_random_ns(50);
    $display("ring reset at %t", $realtime);
    ring_reset_pulse();
    repeat (6) @(negedge ring_clk);
    check_reset_values("after the ring reset");
    wait_commit_clear("after the ring reset");
    ring_reset_flow_done = 1'b1;
  endtask

  // Random cells from a sof, cut by a core reset in the middle of a cell
  bit traffic_finished = 1'b0;

  task automatic random_traffic();
    bit taken;
    stream_abort = 1'b0;
    offer_beat(1'b1, next_random(), -1, taken);
    while (taken)
      offer_beat(1'b0, next_random(), -1, taken);
    stream_valid = 1'b0;
    stream_abort = 1'b0;
    traffic_finished = 1'b1;
  endtask

  // A CPI of one training cell before a core reset and another after it. The third beat
  // behind a sof is taken only after the swap, which waits for the estimator to write the
  // cell, so the second CPI stalls unless the reset has left the estimator ready for one cell.
  task automatic training_across_reset();
    bit taken;
    for (int pass = 0; pass < 2; pass++) begin
      for (int beat = 0; beat < (pass == 0 ? 12 : 16); beat++)
        offer_beat(beat % 8 == 0, next_random(), -1, taken);
      stream_valid = 1'b0;
      if (pass == 0) begin
        core_reset_pulse();
        wait (discard_done);
      end
    end
  endtask

  // Transfer length in ring cycles, from the COMMIT write until bit 0 reads 0
  task automatic measure_transfer(output int cycles);
    logic [31:0] value;
    longint start;
    ring_write(ADDR_COMMIT, 32'd1);
    start = ring_slot;
    value = 32'd1;
    for (int poll = 0; poll < 1000 && value[0]; poll++)
      ring_read(ADDR_COMMIT, value);
    cycles = int'(ring_slot - start);
  endtask

  // Copies that reach the ring under rst_n must be whole copies of the snapshot taken before it
  localparam real SNAPSHOT_LOW_NS = 1000.0;

  int snapshot_reads = 0;

  task automatic check_status_snapshot(logic [31:0] snapshot [3], string where);
    logic [31:0] value;
    int          addr;
    for (int read = 0; read < 6; read++) begin
      addr = ADDR_STATUS + read % 3;
      ring_read(addr, value);
      if (rst_n)
        return;
      snapshot_reads++;
      if (value !== snapshot[read % 3])
        report_error($sformatf("register %02h reads %h under rst_n, %h before it (%s)",
                               addr, value, snapshot[read % 3], where));
    end
  endtask

  task automatic commit_and_reset(bit core_side, int offset);
    logic [31:0] value;
    logic [31:0] snapshot [3];
    if (core_side) begin
      repeat (30) @(negedge ring_clk);
      for (int index = 0; index < 3; index++)
        ring_read(ADDR_STATUS + index, snapshot[index]);
    end
    ring_write(ADDR_CELLS, 32'd100 + offset);
    ring_write(3, 32'd7 + offset);
    ring_write(ADDR_COMMIT, 32'd1);
    // The COMMIT frame was taken at the last rising ring_clk edge, 25 ns ago
    if (core_side) begin
      // Core reset
      @(posedge clk);
      repeat (offset) @(posedge clk);
      #(clk_period_ns * 0.3);
      fork
        core_reset_pulse(SNAPSHOT_LOW_NS);
        check_status_snapshot(snapshot, $sformatf("core reset at clk offset %0d", offset));
      join
      wait (discard_done);
      wait_commit_clear($sformatf("core reset at clk offset %0d of a transfer", offset));
      wait_core_ready($sformatf("core reset at clk offset %0d of a transfer", offset));
      check_registers($sformatf("after a core reset at clk offset %0d", offset));
    end else begin
      // Ring reset
      repeat (offset) @(posedge ring_clk);
      #(10.0);
      ring_reset_pulse();
      repeat (6) @(negedge ring_clk);
      check_reset_values($sformatf("after a ring reset at ring offset %0d", offset));
      wait_commit_clear($sformatf("ring reset at ring offset %0d of a transfer", offset));
      wait_core_ready($sformatf("ring reset at ring offset %0d of a transfer", offset));
    end
  endtask

  // A set unlike the defaults in every field is committed, and a ring reset cuts its transfer.
  // The ring reset commits the defaults behind it, so the next CPI must run on the defaults
  // whether or not the cut set reached the core.
  localparam real REQUEST_RISE_NS = 25.5;
  localparam int  CUT_PHASES = 15;

  realtime clk_rise_time = 0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  task automatic cut_transfer(int phase);
    real     offset;
    realtime target;
    ring_write(ADDR_CELLS, 32'd5);
    for (int index = 0; index < 5; index++) begin
      ring_write(3 + index, 32'd2 + index);
      ring_write(8 + index, 32'd1 + index);
    end
    ring_write(13, 32'h3f00_0000);
    ring_write(ADDR_LOAD_FLOOR, 32'h461c_4000);
    ring_write(ADDR_COMMIT, 32'd1);

    // The request rises at the ring_clk edge after the one that took the COMMIT frame, 25 ns
    // from here. Its first synchronizer stage samples it at the next clk edge and the core takes
    // the set two edges later, so the reset walks from half a clk period before the first edge
    // to half a period after the third, with two more points just either side of the third.
    #(REQUEST_RISE_NS);
    case (phase)
      CUT_PHASES - 2: offset = 2.0 * clk_period_ns - 0.1;
      CUT_PHASES - 1: offset = 2.0 * clk_period_ns + 0.1;
      default:        offset = (phase - 2) * clk_period_ns / 4.0;
    endcase
    target = clk_rise_time + clk_period_ns + offset;
    if (target > $realtime)
      #(target - $realtime);
    $display("ring reset at %t, %.2f clk periods from the first clk edge after the request",
             $realtime, offset / clk_period_ns);
    ring_reset_pulse();
    wait_commit_clear($sformatf("ring reset at phase %0d of a transfer", phase));
  endtask

  // CPI COUNT MONITOR

  // A sof beat waits in the input buffer until the solver is idle, so CPI_COUNT
  // can lag the sof handshakes but never lead them.
  realtime sof_times [$];                   // sof handshakes since the last core reset
  realtime core_reset_time = 0;
  realtime ring_reset_time = 0;
  bit      count_monitor_on = 1'b0;
  int      count_errors = 0;

  always @(negedge clk)
    if (rst_n && stream_valid && stream_ready && stream_sof)
      sof_times.push_back($realtime);

  always @(rst_n or ring_rst_n) begin
    if (!rst_n) begin
      sof_times.delete();
      core_reset_time = $realtime;
    end
    if (!ring_rst_n)
      ring_reset_time = $realtime;
  end

  initial begin
    logic [31:0] value;
    int          count;
    realtime     settled;
    forever begin
      #2000.0;
      settled = $realtime - 3000.0;
      if (count_monitor_on && !ring_lock && rst_n && ring_rst_n
          && core_reset_time < settled && ring_reset_time < settled) begin
        ring_read(ADDR_CPI_COUNT, value);
        count = int'(value[15:0]);
        if (count > sof_times.size() && count_errors < 5) begin
          count_errors++;
          report_error($sformatf("CPI_COUNT reads %0d, but only %0d sof beats have been taken since the core reset",
                                 count, sof_times.size()));
        end
      end
    end
  end

  // END OF CASE

  logic [31:0] id_value;
  logic [31:0] solve_cycles;
  int          expected_cpi_count;

  task automatic finish_case();
    logic [31:0] value;
    longint      start;

    // Drain
    start = cycle_count;
    while (out_index < out_total && cycle_count - start < 2000000)
      @(negedge clk);
    repeat (400) @(negedge clk);
    if (out_index != out_total)
      report_error($sformatf("case %s: %0d outputs received, %0d expected", case_name, out_index, out_total));

    // The copies in the ring are up to 20 ring cycles old
    repeat (30) @(negedge ring_clk);
    value = 32'h80;
    for (int poll = 0; poll < 20000 && value[7]; poll++)
      ring_read(ADDR_STATUS, value);
    if (value[7])
      report_error("solver still busy at the end of the case");
    // Sticky bits and counters
    repeat (30) @(negedge ring_clk);
    ring_read(ADDR_STATUS, value);
    if (value[4:0] != meta[3][4:0])
      report_error($sformatf("case %s: STATUS bits 4:0 are %05b, expected %05b (sof_drop overrun acc_sat weight_sat solve_fail from bit 0)",
                             case_name, value[4:0], meta[3][4:0]));
    if (!value[6])
      report_error("STATUS ready clear at the end of the case");
    if (value[31:8] != 0)
      report_error($sformatf("STATUS unused bits set: %h", value));
    ring_read(ADDR_CPI_COUNT, value);
    if (value[15:0] != expected_cpi_count[15:0])
      report_error($sformatf("CPI_COUNT is %0d, expected %0d", value[15:0], expected_cpi_count));
    ring_read(ADDR_SOLVE_CYCLES, solve_cycles);
    $display("case %s: %0d outputs checked, %0d mismatches, %0d ring frames checked, %0d served, %0d reset releases timed",
             case_name, out_index, mismatch_count, frames_checked, frames_served, releases_timed);
    if (mismatch_count > 0)
      for (int group = 0; group <= out_group[out_total-1] && group < MAX_CPIS; group++)
        $display("case %s: output CPI %0d has %0d mismatches", case_name, group, group_mismatches[group]);
  endtask

  // A further case of the same run starts from both resets, as after power-on
  task automatic next_case(string name);
    power_on();
    check_reset_values($sformatf("before case %s", name));
    load_case(name);
    expected_cpi_count = cpi_total;
    out_index = 0;
    foreach (group_mismatches[group])
      group_mismatches[group] = 0;
    stream_case();
    finish_case();
  endtask

  // RUNS

  initial begin
    int          transfer_cycles;
    int          offsets;
    int          seed;
    logic [31:0] value;

    // Plusargs and case
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      fatal_error("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("seed=%d", seed))
      random_state = seed;
    if (random_state == 0)
      random_state = 1;

    case (test_name)
      "workload", "backpressure": load_case("workload");
      "sof_mid_cell":  load_case("sof_mid");
      "short_cpi":     load_case("short");
      "big_n":         load_case("big_n");
      "zero_noise":    load_case("zero_noise");
      "clutter_tones": load_case("clutter");
      "trained_once":  load_case("trained_once");
      "commit_sof":    load_case("commit_sof");
      "reset_core":    load_case("reset_core");
      "reset_ring":    load_case("reset_ring");
      "reset_both":    load_case("reset_both");
      default:         fatal_error($sformatf("unknown test %s", test_name));
    endcase
    expected_cpi_count = cpi_total;

    // POWER-ON
    power_on();
    count_monitor_on = 1'b1;
    check_reset_values("after power-on");
    ring_read(ADDR_ID, id_value);
    register_write_test();

    case (test_name)
      "workload": begin
        measure_latency = 1'b1;
        check_outputs = 1'b1;
        stream_case();
        finish_case();
        $display("FIGURE lanes %0d", id_value[7:0]);
        $display("FIGURE cell_interval_cycles %0d", interval_max);
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE solve_cycles %0d", solve_cycles[15:0]);
      end

      "backpressure": begin
        random_state = random_state ^ 32'h5bd1_e995;
        stream_gaps = 1'b1;
        random_filt_ready = 1'b1;
        check_outputs = 1'b1;
        stream_case();
        finish_case();
      end

      "reset_core": begin
        apply_cfg(0);
        training_across_reset();
        // A new N is written but never committed, so the core must come back with the old set
        ring_write(ADDR_CELLS, 32'd4095);
        fork
          random_traffic();
        join_none
        wait (beats_taken >= 8 * 20 + 3);
        repeat (random_below(3)) @(posedge clk);
        wait_random_ns(12);
        stream_abort = 1'b1;
        $display("core reset at %t, beat %0d taken", $realtime, beats_taken);
        core_reset_pulse();
        wait (traffic_finished);
        $display("%0d outputs of the random traffic ignored", ignored_outputs);
        check_outputs = 1'b1;
        check_registers("after the core reset");
        wait (discard_done);
        skip_cfg_cpi = 0;
        stream_case();
        finish_case();
      end

      "reset_ring": begin
        for (int line = 0; line < cfg_total; line++)
          if (cfg_when(line) < 128 && cfg_when(line) > ring_reset_cpi)
            ring_reset_cpi = cfg_when(line);
        if (ring_reset_cpi < 1 || ring_reset_cpi >= cpi_total)
          fatal_error("case reset_ring has no cfg lines for a CPI after the first");
        for (int line = 0; line < cfg_total; line++)
          if (cfg_when(line) == ring_reset_cpi && cfg_addr(line) != ADDR_COMMIT
              && cfg[line][31:0] != reset_value(cfg_addr(line)))
            report_error($sformatf("case reset_ring: cfg line %0d writes %h, not the reset value", line, cfg[line][31:0]));
        skip_cfg_cpi = ring_reset_cpi;
        check_outputs = 1'b1;
        stream_case();
        finish_case();

        ring_reset_cpi = -1;
        skip_cfg_cpi = -1;
        ring_sweep_on = 1'b1;
        next_case("ring_sweep");
      end

      "commit_sof": begin
        check_outputs = 1'b1;
        stream_case();
        finish_case();

        settle_last_cell = 1'b1;
        stall_last_cell_cpi = 3;
        next_case("last_cell");
      end

      "reset_both": begin
        wait_random_ns(200);
        $display("both resets at %t", $realtime);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        stream_valid = 1'b0;
        #(RESET_LOW_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        last_progress = cycle_count;
        start_discard_beat();
        ring_read(ADDR_CELLS, value);
        repeat (6) @(negedge ring_clk);
        wait_core_ready("after both resets");
        wait_commit_clear("after both resets");
        wait (discard_done);
        check_reset_values("after both resets");

        // Sweep over a configuration transfer
        measure_transfer(transfer_cycles);
        if (transfer_cycles < 4)
          transfer_cycles = 16;
        $display("a transfer takes %0d ring cycles by COMMIT polling", transfer_cycles);
        offsets = int'($ceil((transfer_cycles + 2) * 50.0 / clk_period_ns));
        for (int offset = 0; offset <= offsets; offset++)
          commit_and_reset(1'b1, offset);
        for (int offset = 0; offset <= transfer_cycles + 2; offset++)
          commit_and_reset(1'b0, offset);
        $display("transfer sweep done: %0d core offsets, %0d ring offsets, %0d status reads under rst_n",
                 offsets + 1, transfer_cycles + 3, snapshot_reads);

        check_outputs = 1'b1;
        stream_case();
        finish_case();
      end

      "zero_noise": begin
        check_outputs = 1'b1;
        stream_case();
        finish_case();
        next_case("ties");
      end

      default: begin
        check_outputs = 1'b1;
        stream_case();
        finish_case();
      end
    endcase

    end_run();
  end

endmodule
