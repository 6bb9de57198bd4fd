`timescale 1ns/1ps
module tb_fma;
  localparam int N = 150000;
  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = ~clk;
  logic [131:0] vec [0:N-1];
  logic in_valid = 0;
  logic [31:0] a, b, c;
  logic negate;
  logic out_valid;
  logic [31:0] result;
  dfb_fma dut (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid), .a(a), .b(b), .c(c),
               .negate(negate), .out_valid(out_valid), .result(result));
  int sent = 0, got = 0, errors = 0, latency = 0, first = -1;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) if (rst_n && out_valid) begin
    if (first < 0) first = cycle;
    if (result !== vec[got][31:0]) begin
      errors++;
      if (errors < 10) $display("MISMATCH %0d: neg=%0d a=%08x b=%08x c=%08x got=%08x exp=%08x", got,
        vec[got][128], vec[got][127:96], vec[got][95:64], vec[got][63:32], result, vec[got][31:0]);
    end
    got++;
  end
  initial begin
    $readmemh("vectors.hex", vec);
    repeat (3) @(posedge clk);
    rst_n = 1;
    for (int i = 0; i < N; i++) begin
      @(negedge clk);
      if (i % 7 == 3 && i < 1000) begin in_valid = 0; a = 'x; b = 'x; c = 'x; @(negedge clk); end
      in_valid = 1; negate = vec[i][128]; a = vec[i][127:96]; b = vec[i][95:64]; c = vec[i][63:32];
      if (i == 0) latency = cycle;
    end
    @(negedge clk);
    in_valid <= 0;
    repeat (10) @(posedge clk);
    $display("FMA test: %0d vectors, %0d checked, %0d errors, latency %0d", N, got, errors, first - latency);
    $finish;
  end
endmodule
