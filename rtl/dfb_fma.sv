// Six-stage FP32 fused multiply-add with one rounding, flush to zero and a negated product option.
module dfb_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        negate,
  output logic        out_valid,
  output logic [31:0] result
);

  // STAGE VALIDS
  logic [6:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], in_valid};
    end
  end

  assign out_valid = valid[6];

  logic [6:1] gclk;

  dfb_clock_gate u_gate1 (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gclk(gclk[1]));
  dfb_clock_gate u_gate2 (.clk(clk), .enable(valid[1]), .scan_en(scan_en), .gclk(gclk[2]));
  dfb_clock_gate u_gate3 (.clk(clk), .enable(valid[2]), .scan_en(scan_en), .gclk(gclk[3]));
  dfb_clock_gate u_gate4 (.clk(clk), .enable(valid[3]), .scan_en(scan_en), .gclk(gclk[4]));
  dfb_clock_gate u_gate5 (.clk(clk), .enable(valid[4]), .scan_en(scan_en), .gclk(gclk[5]));
  dfb_clock_gate u_gate6 (.clk(clk), .enable(valid[5]), .scan_en(scan_en), .gclk(gclk[6]));

  // STAGE 1, UNPACK, SPECIAL CASES, PARTIAL PRODUCTS
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        inf_a;
  logic        inf_b;
  logic        inf_c;
  logic        nan_in;
  logic        sign_p;
  logic        zero_p;
  logic        inf_p;
  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic [10:0] shift_raw;
  logic        clamp;
  logic [6:0]  shift_amount;
  logic [10:0] exp_base;
  logic        nan_result;
  logic        inf_result;
  logic        inf_sign;

  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign exp_c = c[30:23];
  assign zero_a = (exp_a == 8'd0);
  assign zero_b = (exp_b == 8'd0);
  assign zero_c = (exp_c == 8'd0);
  assign inf_a = (exp_a == 8'd255) && (a[22:0] == 23'd0);
  assign inf_b = (exp_b == 8'd255) && (b[22:0] == 23'd0);
  assign inf_c = (exp_c == 8'd255) && (c[22:0] == 23'd0);
  assign nan_in = ((exp_a == 8'd255) && (a[22:0] != 23'd0))
               || ((exp_b == 8'd255) && (b[22:0] != 23'd0))
               || ((exp_c == 8'd255) && (c[22:0] != 23'd0));
  assign sign_p = a[31] ^ b[31] ^ negate;
  assign zero_p = zero_a || zero_b;
  assign inf_p = inf_a || inf_b;
  assign nan_result = nan_in
                   || (inf_a && zero_b)
                   || (inf_b && zero_a)
                   || (inf_p && inf_c && (sign_p != c[31]));
  assign inf_result = inf_p || inf_c;
  assign inf_sign = inf_p ? sign_p : c[31];
  assign mant_a = {1'b1, a[22:0]};
  assign mant_b = {1'b1, b[22:0]};

  // Addend LSB sits at field bit 50 minus the shift, product LSB at bit 0
  assign shift_raw = {3'd0, exp_a} + {3'd0, exp_b} - {3'd0, exp_c} - 11'd100;
  assign clamp = !zero_c && (zero_p || shift_raw[10]);
  always_comb begin
    if (clamp || zero_c) begin
      shift_amount = 7'd0;
    end else if (shift_raw > 11'd98) begin
      shift_amount = 7'd98;
    end else begin
      shift_amount = shift_raw[6:0];
    end
  end
  assign exp_base = clamp ? ({3'd0, exp_c} + 11'd1) : ({3'd0, exp_a} + {3'd0, exp_b} - 11'd99);

  logic [31:0] s1_partial0;
  logic [31:0] s1_partial1;
  logic [31:0] s1_partial2;
  logic [23:0] s1_mant_c;
  logic [6:0]  s1_shift;
  logic [10:0] s1_exp;
  logic        s1_sign_p;
  logic        s1_sign_c;
  logic        s1_zero_p;
  logic        s1_zero_both;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge gclk[1]) begin
    s1_partial0 <= mant_a * mant_b[7:0];
    s1_partial1 <= mant_a * mant_b[15:8];
    s1_partial2 <= mant_a * mant_b[23:16];
    s1_mant_c <= zero_c ? 24'd0 : {1'b1, c[22:0]};
    s1_shift <= shift_amount;
    s1_exp <= exp_base;
    s1_sign_p <= sign_p;
    s1_sign_c <= c[31];
    s1_zero_p <= zero_p;
    s1_zero_both <= zero_p && zero_c;
    s1_nan <= nan_result;
    s1_inf <= inf_result;
    s1_inf_sign <= inf_sign;
  end

  // STAGE 2, PRODUCT SUM, ADDEND ALIGNMENT
  logic [47:0] product;
  logic [97:0] addend_shifted;

  assign product = ({16'd0, s1_partial0} + {8'd0, s1_partial1, 8'd0} + {s1_partial2, 16'd0})
                 & {48{!s1_zero_p}};
  assign addend_shifted = {s1_mant_c, 74'd0} >> s1_shift;

  logic [47:0] s2_product;
  logic [73:0] s2_addend;
  logic        s2_sticky;
  logic [10:0] s2_exp;
  logic        s2_sign_p;
  logic        s2_sign_c;
  logic        s2_zero_both;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge gclk[2]) begin
    s2_product <= product;
    s2_addend <= addend_shifted[97:24];
    s2_sticky <= (s1_shift == 7'd98) ? (s1_mant_c != 24'd0) : (addend_shifted[23:0] != 24'd0);
    s2_exp <= s1_exp;
    s2_sign_p <= s1_sign_p;
    s2_sign_c <= s1_sign_c;
    s2_zero_both <= s1_zero_both;
    s2_zero_sign <= s1_sign_p && s1_sign_c;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // STAGE 3, ADD OR SUBTRACT
  // The sticky addend bits are taken as a borrow, so an effective subtraction
  // with a sticky is exact in its integer part. A negative difference never
  // has a sticky because the addend is then the larger operand.
  logic [74:0] sum;
  logic [75:0] difference;
  logic [74:0] reverse;
  logic        subtract;

  assign subtract = s2_sign_p ^ s2_sign_c;
  assign sum = {27'd0, s2_product} + {1'b0, s2_addend};
  assign difference = {28'd0, s2_product} + {2'b11, ~s2_addend} + {75'd0, !s2_sticky};
  assign reverse = {1'b0, s2_addend} - {27'd0, s2_product};

  logic [74:0] s3_magnitude;
  logic        s3_sign;
  logic        s3_sticky;
  logic [10:0] s3_exp;
  logic        s3_zero_both;
  logic        s3_zero_sign;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;

  always_ff @(posedge gclk[3]) begin
    if (!subtract) begin
      s3_magnitude <= sum;
      s3_sign <= s2_sign_p;
    end else if (!difference[75]) begin
      s3_magnitude <= difference[74:0];
      s3_sign <= s2_sign_p;
    end else begin
      s3_magnitude <= reverse;
      s3_sign <= s2_sign_c;
    end
    s3_sticky <= s2_sticky;
    s3_exp <= s2_exp;
    s3_zero_both <= s2_zero_both;
    s3_zero_sign <= s2_zero_sign;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
  end

  // STAGE 4, LEADING ZERO COUNT
  function automatic logic [7:0] leading_zeros (input logic [127:0] value);
    logic [7:0] count [0:7][0:127];
    logic       found [0:7][0:127];
    for (int node = 0; node < 128; node++) begin
      found[0][node] = value[127 - node];
      count[0][node] = 8'd0;
    end
    for (int level = 1; level < 8; level++) begin
      for (int node = 0; node < (128 >> level); node++) begin
        found[level][node] = found[level - 1][2 * node] || found[level - 1][2 * node + 1];
        if (found[level - 1][2 * node]) begin
          count[level][node] = count[level - 1][2 * node];
        end else begin
          count[level][node] = count[level - 1][2 * node + 1] | (8'd1 << (level - 1));
        end
      end
      for (int node = (128 >> level); node < 128; node++) begin
        found[level][node] = 1'b0;
        count[level][node] = 8'd0;
      end
    end
    return found[7][0] ? count[7][0] : 8'd128;
  endfunction

  logic [7:0] zeros;

  assign zeros = leading_zeros({s3_magnitude, 53'd0});

  logic [74:0] s4_magnitude;
  logic [6:0]  s4_zeros;
  logic        s4_zero;
  logic        s4_sign;
  logic        s4_sticky;
  logic [10:0] s4_exp;
  logic        s4_zero_both;
  logic        s4_zero_sign;
  logic        s4_nan;
  logic        s4_inf;
  logic        s4_inf_sign;

  always_ff @(posedge gclk[4]) begin
    s4_magnitude <= s3_magnitude;
    s4_zeros <= zeros[6:0];
    s4_zero <= zeros[7];
    s4_sign <= s3_sign;
    s4_sticky <= s3_sticky;
    s4_exp <= s3_exp;
    s4_zero_both <= s3_zero_both;
    s4_zero_sign <= s3_zero_sign;
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
    s4_inf_sign <= s3_inf_sign;
  end

  // STAGE 5, NORMALIZE
  logic [74:0] normalized;

  assign normalized = s4_magnitude << s4_zeros;

  logic [23:0] s5_significand;
  logic        s5_round;
  logic        s5_sticky;
  logic [10:0] s5_exp;
  logic        s5_zero;
  logic        s5_sign;
  logic        s5_zero_both;
  logic        s5_zero_sign;
  logic        s5_nan;
  logic        s5_inf;
  logic        s5_inf_sign;

  always_ff @(posedge gclk[5]) begin
    s5_significand <= normalized[74:51];
    s5_round <= normalized[50];
    s5_sticky <= (normalized[49:0] != 50'd0) || s4_sticky;
    s5_exp <= s4_exp - {4'd0, s4_zeros};
    s5_zero <= s4_zero;
    s5_sign <= s4_sign;
    s5_zero_both <= s4_zero_both;
    s5_zero_sign <= s4_zero_sign;
    s5_nan <= s4_nan;
    s5_inf <= s4_inf;
    s5_inf_sign <= s4_inf_sign;
  end

  // STAGE 6, ROUND AND PACK
  logic [24:0] rounded;
  logic [10:0] exp_final;
  logic [31:0] packed_value;

  assign rounded = {1'b0, s5_significand} + {24'd0, s5_round && (s5_sticky || s5_significand[0])};
  assign exp_final = s5_exp + {10'd0, rounded[24]};

  always_comb begin
    if (s5_nan) begin
      packed_value = 32'h7FC00000;
    end else if (s5_inf) begin
      packed_value = {s5_inf_sign, 31'h7F800000};
    end else if (s5_zero_both) begin
      packed_value = {s5_zero_sign, 31'd0};
    end else if (s5_zero) begin
      packed_value = 32'd0;
    end else if (!exp_final[10] && (exp_final >= 11'd255)) begin
      packed_value = {s5_sign, 31'h7F800000};
    end else if (exp_final[10] || (exp_final == 11'd0)) begin
      packed_value = {s5_sign, 31'd0};
    end else begin
      packed_value = {s5_sign, exp_final[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

  always_ff @(posedge gclk[6]) begin
    result <= packed_value;
  end

endmodule
