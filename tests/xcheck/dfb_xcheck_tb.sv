// Four-state check that no control output of dfb is unknown after reset.
`timescale 1ns/1ps
module dfb_xcheck_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        stream_valid = 1'b0;
  logic        stream_sof = 1'b0;
  logic [31:0] stream_data = '0;
  logic        filt_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_done = 1'b0;
  logic        ring_in_write = 1'b0;
  logic [3:0]  ring_in_station = '0;
  logic [4:0]  ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         stream_ready;
  wire         filt_valid;
  wire [23:0]  filt_i;
  wire [23:0]  filt_q;
  wire         filt_beam;
  wire [12:0]  filt_range;
  wire [2:0]   filt_filter;
  wire         ring_out_valid;
  wire         ring_out_done;
  wire         ring_out_write;
  wire [3:0]   ring_out_station;
  wire [4:0]   ring_out_addr;
  wire [31:0]  ring_out_data;
  wire [7:0]   scan_out;

  integer      errors = 0;
  integer      cycle;

  always #6.6665 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  dfb dut (.*);

  // CONTROL OUTPUTS
  task automatic check_controls(input string when);
    if ((^{stream_ready, filt_valid, ring_out_valid, ring_out_done, ring_out_write, scan_out}) === 1'bx) begin
      $display("XCHECK unknown control output %s: stream_ready=%b filt_valid=%b ring_out_valid=%b ring_out_done=%b ring_out_write=%b scan_out=%b",
               when, stream_ready, filt_valid, ring_out_valid, ring_out_done, ring_out_write, scan_out);
      errors = errors + 1;
    end
  endtask

  initial begin
    #420;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Resets have acted from here on
    for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls($sformatf("at clk cycle %0d after reset", cycle));
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d cycles with unknown control outputs", errors);
    $finish;
  end

endmodule
