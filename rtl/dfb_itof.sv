// Two-stage signed 32-bit integer to FP32 conversion, round to nearest even, with an optional sign flip.
module dfb_itof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] value,
  input  logic        negate,
  output logic        out_valid,
  output logic [31:0] result
);

  logic [2:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[1], in_valid};
    end
  end

  assign out_valid = valid[2];

  logic gclk1;
  logic gclk2;

  dfb_clock_gate u_gate1 (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gclk(gclk1));
  dfb_clock_gate u_gate2 (.clk(clk), .enable(valid[1]), .scan_en(scan_en), .gclk(gclk2));

  // STAGE 1, MAGNITUDE AND LEADING ZEROS
  logic [31:0] magnitude;
  logic [5:0]  zeros;

  assign magnitude = value[31] ? (~value + 32'd1) : value;

  always_comb begin
    zeros = 6'd32;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (magnitude[bit_index]) begin
        zeros = 6'(31 - bit_index);
      end
    end
  end

  logic [31:0] s1_magnitude;
  logic [5:0]  s1_zeros;
  logic        s1_sign;

  always_ff @(posedge gclk1) begin
    s1_magnitude <= magnitude;
    s1_zeros <= zeros;
    s1_sign <= value[31] ^ negate;
  end

  // STAGE 2, NORMALIZE, ROUND, PACK
  logic [31:0] normalized;
  logic [24:0] rounded;
  logic [7:0]  exponent;

  assign normalized = s1_magnitude << s1_zeros[4:0];
  assign rounded = {1'b0, normalized[31:8]}
                 + {24'd0, normalized[7] && ((normalized[6:0] != 7'd0) || normalized[8])};
  assign exponent = 8'd158 - {2'd0, s1_zeros} + {7'd0, rounded[24]};

  always_ff @(posedge gclk2) begin
    if (s1_zeros[5]) begin
      result <= 32'd0;
    end else begin
      result <= {s1_sign, exponent, rounded[22:0]};
    end
  end

endmodule
