`timescale 1ns/1ps
module tb_convert;
  localparam int N = 100000;
  logic clk = 0, rst_n = 0;
  always #5 clk = ~clk;
  logic [115:0] vec [0:N-1];
  logic in_valid = 0;
  logic [31:0] n, v;
  logic out_valid;
  logic [31:0] f;
  logic [15:0] fixed;
  logic saturated;
  dfb_itof u_itof (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid), .value(n), .negate(1'b0),
                   .out_valid(out_valid), .result(f));
  dfb_ftox u_ftox (.clk(clk), .scan_en(1'b0), .in_valid(in_valid), .value(v), .fixed(fixed), .saturated(saturated));
  int sent = 0, got_i = 0, got_x = 0, errors = 0;
  logic ftox_valid = 0;
  always @(posedge clk) ftox_valid <= in_valid;
  always @(posedge clk) begin
    if (out_valid) begin
      if (f !== vec[got_i][83:52]) begin errors++; if (errors < 10) $display("ITOF %08x got %08x exp %08x", vec[got_i][115:84], f, vec[got_i][83:52]); end
      got_i++;
    end
    if (ftox_valid) begin
      if (fixed !== vec[got_x][19:4] || saturated !== vec[got_x][0]) begin errors++; if (errors < 10) $display("FTOX %08x got %04x %0d exp %04x %0d", vec[got_x][51:20], fixed, saturated, vec[got_x][19:4], vec[got_x][0]); end
      got_x++;
    end
  end
  initial begin
    $readmemh("vectors.hex", vec);
    repeat (3) @(negedge clk);
    rst_n = 1;
    for (int i = 0; i < N; i++) begin
      @(negedge clk);
      in_valid = 1; n = vec[i][115:84]; v = vec[i][51:20];
    end
    @(negedge clk);
    in_valid = 0;
    repeat (5) @(negedge clk);
    $display("Converter test: %0d itof, %0d ftox checked, %0d errors", got_i, got_x, errors);
    $finish;
  end
endmodule
