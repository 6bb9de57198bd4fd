// Flop register file with one write port, per-word clock gates and combinational read ports.
module dfb_solver_regfile #(
  parameter int WORDS = 24,
  parameter int INDEX_BITS = 5,
  parameter int READS = 3
) (
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  write_enable,
  input  logic [INDEX_BITS-1:0]                 write_index,
  input  logic [31:0]                           write_data,
  input  logic [READS-1:0][INDEX_BITS-1:0]      read_index,
  output logic [READS-1:0][31:0]                read_data
);

  logic [31:0] words [0:WORDS-1];

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic        gclk;

    dfb_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_enable && (write_index == INDEX_BITS'(word))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [31:0] value;

    always_ff @(posedge gclk) begin
      value <= write_data;
    end

    assign words[word] = value;
  end

  // Indices past the last word read zero
  for (genvar port = 0; port < READS; port++) begin : g_read
    if (WORDS == (1 << INDEX_BITS)) begin : g_full
      assign read_data[port] = words[read_index[port]];
    end else begin : g_partial
      assign read_data[port] = (32'(read_index[port]) < 32'(WORDS)) ? words[read_index[port]] : 32'd0;
    end
  end

endmodule
