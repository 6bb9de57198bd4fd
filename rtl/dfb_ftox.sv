// FP32 to Q4.12 weight part with round to nearest even, saturation and NaN to zero.
module dfb_ftox (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] value,
  output logic [15:0] fixed,
  output logic        saturated
);

  logic gclk;

  dfb_clock_gate u_gate (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gclk(gclk));

  // STAGE 1, SHIFT TO 2^-12 UNITS
  logic [7:0]  exponent;
  logic [23:0] mantissa;
  logic [4:0]  shift;
  logic [41:0] shifted;
  logic        nan;
  logic        over_range;
  logic        tiny;

  assign exponent = value[30:23];
  assign mantissa = {1'b1, value[22:0]};
  assign nan = (exponent == 8'd255) && (value[22:0] != 23'd0);
  // Magnitudes of 2^4 and above saturate, below 2^-14 they round to zero
  assign over_range = (exponent >= 8'd131);
  assign tiny = (exponent < 8'd113);
  assign shift = 5'(8'd138 - exponent);
  assign shifted = 42'({mantissa, 25'd0} >> shift);

  logic [16:0] s1_integer;
  logic        s1_round;
  logic        s1_sticky;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_large;
  logic        s1_zero;

  always_ff @(posedge gclk) begin
    s1_integer <= shifted[41:25];
    s1_round <= shifted[24];
    s1_sticky <= (shifted[23:0] != 24'd0);
    s1_sign <= value[31];
    s1_nan <= nan;
    s1_large <= over_range && !nan;
    s1_zero <= tiny;
  end

  // STAGE 2, ROUND, SATURATE, SIGN
  logic [17:0] magnitude;
  logic        over;

  assign magnitude = {1'b0, s1_integer} + {17'd0, s1_round && (s1_sticky || s1_integer[0])};
  assign over = !s1_zero && (s1_large || (s1_sign ? (magnitude > 18'd32768) : (magnitude > 18'd32767)));

  always_comb begin
    if (s1_nan || s1_zero) begin
      fixed = 16'd0;
    end else if (over) begin
      fixed = s1_sign ? 16'h8000 : 16'h7FFF;
    end else if (s1_sign) begin
      fixed = 16'(~magnitude[15:0] + 16'd1);
    end else begin
      fixed = magnitude[15:0];
    end
  end

  assign saturated = s1_nan || over;

endmodule
