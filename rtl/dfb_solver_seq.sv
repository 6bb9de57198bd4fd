// Solver microsequencer, a counter-driven program of covariance loads, FMA instructions and weight writes.
module dfb_solver_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        dft_only,
  input  logic [11:0] trained,
  input  logic        issue,          // the held instruction enters the pipeline
  input  logic        fail,           // a pivot or gain check failed in this region
  input  logic        load_idle,      // no covariance word in the conversion path
  input  logic        pipe_idle,      // no instruction or weight in flight
  output logic        busy,
  output logic [3:0]  region,
  output logic        region_start,
  output logic        fail_pulse,
  // covariance load slot
  output logic        load_valid,
  output logic        load_read,
  output logic [5:0]  load_entry,
  output logic        load_imag,
  output logic [5:0]  load_dest,
  // unit-gain weight write
  output logic        dft_valid,
  output logic [5:0]  dft_index,
  // held instruction
  output logic        inst_valid,
  output logic [1:0]  inst_a_sel,     // 0 factor file, 1 register file, 2 immediate, 3 load factor
  output logic        inst_a_seed,
  output logic [5:0]  inst_a_index,
  output logic [1:0]  inst_b_sel,     // 0 scratch, 1 register file, 2 immediate
  output logic [7:0]  inst_b_index,
  output logic [2:0]  inst_c_sel,     // 0 zero, 1 scratch, 2 register file, 3 immediate, 4 load floor
  output logic [7:0]  inst_c_index,
  output logic [2:0]  inst_imm,
  output logic        inst_negate,
  output logic [1:0]  inst_dest_kind, // 1 register, 2 weight I, 3 weight Q
  output logic [9:0]  inst_dest
);

  // IMMEDIATE CODES
  localparam logic [2:0] IMM_ZERO = 3'd0;
  localparam logic [2:0] IMM_ONE = 3'd1;
  localparam logic [2:0] IMM_MINUS_ONE = 3'd2;
  localparam logic [2:0] IMM_ROOT_HALF = 3'd3;
  localparam logic [2:0] IMM_MINUS_ROOT_HALF = 3'd4;
  localparam logic [2:0] IMM_HALF = 3'd5;
  localparam logic [2:0] IMM_EIGHTH = 3'd6;
  localparam logic [2:0] IMM_THREE_HALVES = 3'd7;

  // REGISTER FILE WORDS
  localparam logic [4:0] REG_PIVOT = 5'd16;
  localparam logic [4:0] REG_ROOT = 5'd17;
  localparam logic [4:0] REG_HALF_PIVOT = 5'd18;
  localparam logic [4:0] REG_NEWTON = 5'd19;
  localparam logic [4:0] REG_LOAD = 5'd20;

  typedef enum logic [3:0] {
    S_IDLE,
    S_REGION,
    S_LOAD,
    S_LOAD_WAIT,
    S_DIAG,
    S_CHOL,
    S_FWD,
    S_BACK,
    S_GAIN,
    S_GRSQ,
    S_CHECK,
    S_SCALE,
    S_DFT,
    S_END
  } state_t;

  state_t     state;
  logic       dft_mode;
  logic [2:0] row;
  logic [2:0] k;
  logic       half;
  logic [6:0] m;
  logic [1:0] sub;
  logic [3:0] step;

  // ADDRESS HELPERS
  // Factor words hold pair (row, col) of the strict lower triangle at 2*(row*(row-1)/2 + col),
  // real part first, and diagonal word j at 56 + j. Scratch words 0 to 63 mirror them.
  function automatic logic [5:0] off_word (input logic [2:0] row_index, input logic [2:0] col_index,
                                           input logic part);
    logic [5:0] product;
    logic [4:0] pair;
    product = {3'd0, row_index} * ({3'd0, row_index} - 6'd1);
    pair = 5'(product >> 1) + {2'd0, col_index};
    return {pair, part};
  endfunction

  function automatic logic [5:0] diag_word (input logic [2:0] index);
    return {3'b111, index};
  endfunction

  // Solution vector of filter f, element i, at scratch 64 + 16f + 2i + part
  function automatic logic [7:0] vec_word (input logic [2:0] filter, input logic [2:0] index,
                                           input logic part);
    return 8'd64 + {1'b0, filter, index, part};
  endfunction

  function automatic logic [7:0] reg_index (input logic [4:0] index);
    return {3'd0, index};
  endfunction

  // Steering vector part of filter f at tap t
  function automatic logic [2:0] steer (input logic [2:0] filter, input logic [2:0] tap, input logic part);
    logic [2:0] angle;
    angle = 3'(filter * tap);
    if (!part) begin
      case (angle)
        3'd0: return IMM_ONE;
        3'd1: return IMM_ROOT_HALF;
        3'd2: return IMM_ZERO;
        3'd3: return IMM_MINUS_ROOT_HALF;
        3'd4: return IMM_MINUS_ONE;
        3'd5: return IMM_MINUS_ROOT_HALF;
        3'd6: return IMM_ZERO;
        default: return IMM_ROOT_HALF;
      endcase
    end else begin
      case (angle)
        3'd0: return IMM_ZERO;
        3'd1: return IMM_ROOT_HALF;
        3'd2: return IMM_ONE;
        3'd3: return IMM_ROOT_HALF;
        3'd4: return IMM_ZERO;
        3'd5: return IMM_MINUS_ROOT_HALF;
        3'd6: return IMM_MINUS_ONE;
        default: return IMM_MINUS_ROOT_HALF;
      endcase
    end
  endfunction

  // INSTRUCTION DECODE
  logic       emit;
  logic [1:0] a_sel;
  logic       a_seed;
  logic [5:0] a_index;
  logic [1:0] b_sel;
  logic [7:0] b_index;
  logic [2:0] c_sel;
  logic [7:0] c_index;
  logic [2:0] imm;
  logic       negate;
  logic [1:0] dest_kind;
  logic [9:0] dest;
  logic [2:0] filter;
  logic       part;
  logic [2:0] other;

  always_comb begin
    emit = 1'b0;
    a_sel = 2'd0;
    a_seed = 1'b0;
    a_index = '0;
    b_sel = 2'd0;
    b_index = '0;
    c_sel = 3'd0;
    c_index = '0;
    imm = IMM_ZERO;
    negate = 1'b0;
    dest_kind = 2'd1;
    dest = '0;
    filter = m[3:1];
    part = m[0];
    other = 3'd0;

    case (state)
      // diagonal loading
      S_DIAG: begin
        emit = 1'b1;
        if (m < 7'd8) begin
          a_index = diag_word(m[2:0]);
          b_sel = 2'd2;
          imm = IMM_ONE;
          c_sel = (m == 7'd0) ? 3'd0 : 3'd2;
          c_index = reg_index(REG_LOAD);
          dest = {5'b01000, REG_LOAD};
        end else if (m == 7'd8) begin
          a_sel = 2'd1;
          a_index = {1'b0, REG_LOAD};
          b_sel = 2'd2;
          imm = IMM_EIGHTH;
          dest = {5'b01000, REG_LOAD};
        end else if (m == 7'd9) begin
          a_sel = 2'd3;
          b_sel = 2'd1;
          b_index = reg_index(REG_LOAD);
          c_sel = 3'd4;
          dest = {5'b01000, REG_LOAD};
        end else begin
          a_index = diag_word(3'(m - 7'd10));
          b_sel = 2'd2;
          imm = IMM_ONE;
          c_sel = 3'd2;
          c_index = reg_index(REG_LOAD);
          dest = {4'd0, diag_word(3'(m - 7'd10))};
        end
      end

      // Cholesky factorization, column row
      S_CHOL: begin
        emit = !fail;
        other = 3'(row + 3'd1 + 3'((m - 7'd1) >> 1));
        case (sub)
          2'd0: begin
            negate = 1'b1;
            if (m == 7'd0) begin
              a_index = off_word(row, k, half);
              b_index = {2'd0, off_word(row, k, half)};
              c_sel = (k == 3'd0 && !half) ? 3'd1 : 3'd2;
              c_index = (k == 3'd0 && !half) ? {2'd0, diag_word(row)} : reg_index(REG_PIVOT);
              dest = {5'b01000, REG_PIVOT};
            end else begin
              part = ~m[0];
              a_index = off_word(other, k, half ^ part);
              b_index = {2'd0, off_word(row, k, half)};
              c_sel = (k == 3'd0 && !half) ? 3'd1 : 3'd2;
              c_index = (k == 3'd0 && !half) ? {2'd0, off_word(other, row, part)} : reg_index({1'b0, other, part});
              negate = !(half && part);
              dest = {5'b01000, 1'b0, other, part};
            end
          end
          2'd1: begin
            a_sel = (row == 3'd0 && step < 4'd2) ? 2'd0 : 2'd1;
            c_sel = 3'd0;
            case (step)
              4'd0, 4'd1: begin
                a_index = (row == 3'd0) ? diag_word(3'd0) : {1'b0, REG_PIVOT};
                a_seed = (step == 4'd0);
                b_sel = 2'd2;
                imm = (step == 4'd0) ? IMM_ONE : IMM_HALF;
                dest = {5'b01000, (step == 4'd0) ? REG_ROOT : REG_HALF_PIVOT};
              end
              4'd2, 4'd5: begin
                a_index = {1'b0, REG_ROOT};
                b_sel = 2'd1;
                b_index = reg_index(REG_ROOT);
                dest = {5'b01000, REG_NEWTON};
              end
              4'd3, 4'd6: begin
                a_index = {1'b0, REG_HALF_PIVOT};
                negate = 1'b1;
                b_sel = 2'd1;
                b_index = reg_index(REG_NEWTON);
                c_sel = 3'd3;
                imm = IMM_THREE_HALVES;
                dest = {5'b01000, REG_NEWTON};
              end
              default: begin
                a_index = {1'b0, REG_ROOT};
                b_sel = 2'd1;
                b_index = reg_index(REG_NEWTON);
                dest = (step == 4'd7) ? {4'd0, diag_word(row)} : {5'b01000, REG_ROOT};
              end
            endcase
          end
          default: begin
            other = 3'(row + 3'd1 + 3'(m >> 1));
            a_index = diag_word(row);
            b_sel = (row == 3'd0) ? 2'd0 : 2'd1;
            b_index = (row == 3'd0) ? {2'd0, off_word(other, 3'd0, m[0])} : reg_index({1'b0, other, m[0]});
            dest = {4'd0, off_word(other, row, m[0])};
          end
        endcase
      end

      // forward substitution L y = s, eight filters interleaved
      S_FWD: begin
        emit = !fail;
        if (sub == 2'd0) begin
          a_index = off_word(row, k, half);
          b_index = vec_word(filter, k, half ^ part);
          c_sel = (k == 3'd0 && !half) ? 3'd3 : 3'd2;
          imm = steer(filter, row, part);
          c_index = reg_index({1'b0, filter, part});
          negate = !(half && !part);
          dest = {5'b01000, 1'b0, filter, part};
        end else begin
          a_index = diag_word(row);
          b_sel = (row == 3'd0) ? 2'd2 : 2'd1;
          imm = steer(filter, 3'd0, part);
          b_index = reg_index({1'b0, filter, part});
          dest = {2'd0, vec_word(filter, row, part)};
        end
      end

      // back substitution L^H z = y
      S_BACK: begin
        emit = !fail;
        if (sub == 2'd0) begin
          a_index = off_word(k, row, half);
          b_index = vec_word(filter, k, half ^ part);
          c_sel = (k == 3'(row + 3'd1) && !half) ? 3'd1 : 3'd2;
          c_index = (k == 3'(row + 3'd1) && !half) ? vec_word(filter, row, part) : reg_index({1'b0, filter, part});
          negate = !(half && part);
          dest = {5'b01000, 1'b0, filter, part};
        end else begin
          a_index = diag_word(row);
          b_sel = (row == 3'd7) ? 2'd0 : 2'd1;
          b_index = (row == 3'd7) ? vec_word(filter, 3'd7, part) : reg_index({1'b0, filter, part});
          dest = {2'd0, vec_word(filter, row, part)};
        end
      end

      // gain g = s^H z
      S_GAIN: begin
        emit = !fail;
        filter = m[2:0];
        part = m[3];
        a_sel = 2'd2;
        imm = steer(filter, row, part);
        b_index = vec_word(filter, row, part);
        c_sel = (row == 3'd0 && !part) ? 3'd0 : 3'd2;
        c_index = reg_index({1'b0, filter, 1'b0});
        dest = {5'b01000, 1'b0, filter, 1'b0};
      end

      // rsqrt of the eight gains and inv = q * q
      S_GRSQ: begin
        emit = !fail;
        filter = m[2:0];
        a_sel = 2'd1;
        b_sel = 2'd1;
        case (step)
          4'd0, 4'd1: begin
            a_index = {2'd0, filter, 1'b0};
            a_seed = (step == 4'd0);
            b_sel = 2'd2;
            imm = (step == 4'd0) ? IMM_ONE : IMM_HALF;
            dest = (step == 4'd0) ? {5'b01000, 2'b10, filter} : {5'b01000, 1'b0, filter, 1'b1};
          end
          4'd2, 4'd5, 4'd8: begin
            a_index = {3'b010, filter};
            b_index = {5'b00010, filter};
            dest = {5'b01000, 1'b0, filter, 1'b0};
          end
          4'd3, 4'd6: begin
            a_index = {2'd0, filter, 1'b1};
            negate = 1'b1;
            b_index = {4'd0, filter, 1'b0};
            c_sel = 3'd3;
            imm = IMM_THREE_HALVES;
            dest = {5'b01000, 1'b0, filter, 1'b0};
          end
          default: begin
            a_index = {3'b010, filter};
            b_index = {4'd0, filter, 1'b0};
            dest = {5'b01000, 2'b10, filter};
          end
        endcase
      end

      // weights w = z * inv
      S_SCALE: begin
        emit = 1'b1;
        filter = m[6:4];
        part = m[0];
        a_sel = 2'd1;
        a_index = {2'd0, filter, 1'b0};
        b_index = vec_word(filter, m[3:1], part);
        dest_kind = part ? 2'd3 : 2'd2;
        dest = {filter[2], region, filter[1:0], m[3:1]};
      end

      default: begin
        emit = 1'b0;
      end
    endcase
  end

  logic take;

  assign take = !inst_valid || issue;

  // HELD INSTRUCTION
  logic inst_gclk;

  dfb_clock_gate u_inst_gate (.clk(clk), .enable(take && emit), .scan_en(scan_en), .gclk(inst_gclk));

  always_ff @(posedge inst_gclk) begin
    inst_a_sel <= a_sel;
    inst_a_seed <= a_seed;
    inst_a_index <= a_index;
    inst_b_sel <= b_sel;
    inst_b_index <= b_index;
    inst_c_sel <= c_sel;
    inst_c_index <= c_index;
    inst_imm <= imm;
    inst_negate <= negate;
    inst_dest_kind <= dest_kind;
    inst_dest <= dest;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inst_valid <= 1'b0;
    end else if (fail && (state == S_CHOL || state == S_FWD || state == S_BACK
                          || state == S_GAIN || state == S_GRSQ)) begin
      inst_valid <= 1'b0;
    end else if (take) begin
      inst_valid <= emit;
    end
  end

  // LOAD AND DFT SLOTS
  assign load_valid = (state == S_LOAD);
  assign load_read = !half;
  assign load_entry = m[5:0];
  assign load_imag = half;
  assign load_dest = (row == k) ? diag_word(row) : off_word(k, row, half);
  assign dft_valid = (state == S_DFT);
  assign dft_index = m[5:0];
  assign busy = (state != S_IDLE);
  assign region_start = (state == S_REGION);

  // PROGRAM COUNTERS
  logic drained;

  assign drained = !inst_valid && pipe_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      dft_mode <= 1'b0;
      region <= '0;
      row <= '0;
      k <= '0;
      half <= 1'b0;
      m <= '0;
      sub <= '0;
      step <= '0;
      fail_pulse <= 1'b0;
    end else begin
      fail_pulse <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_REGION;
            dft_mode <= dft_only;
            region <= '0;
          end
        end

        S_REGION: begin
          row <= '0;
          k <= '0;
          half <= 1'b0;
          m <= '0;
          sub <= '0;
          step <= '0;
          if (dft_mode || !trained[region]) begin
            state <= S_DFT;
          end else begin
            state <= S_LOAD;
          end
        end

        // upper triangle entries (row, k), real then imaginary off the diagonal
        S_LOAD: begin
          if (!half && row != k) begin
            half <= 1'b1;
          end else begin
            half <= 1'b0;
            m <= m + 7'd1;
            if (k == 3'd7) begin
              row <= row + 3'd1;
              k <= row + 3'd1;
              if (row == 3'd7) begin
                state <= S_LOAD_WAIT;
              end
            end else begin
              k <= k + 3'd1;
            end
          end
        end

        S_LOAD_WAIT: begin
          row <= '0;
          k <= '0;
          m <= '0;
          if (load_idle) begin
            state <= S_DIAG;
          end
        end

        S_DIAG: begin
          if (take) begin
            if (m == 7'd17) begin
              state <= S_CHOL;
              m <= '0;
              sub <= 2'd1;
              step <= '0;
            end else begin
              m <= m + 7'd1;
            end
          end
        end

        S_CHOL: begin
          if (fail) begin
            state <= S_CHECK;
          end else if (take) begin
            case (sub)
              2'd0: begin
                if (m == {3'd0, 3'(3'd7 - row), 1'b0}) begin
                  m <= '0;
                  half <= !half;
                  if (half) begin
                    if (k == 3'(row - 3'd1)) begin
                      k <= '0;
                      sub <= 2'd1;
                      step <= '0;
                    end else begin
                      k <= k + 3'd1;
                    end
                  end
                end else begin
                  m <= m + 7'd1;
                end
              end
              2'd1: begin
                if (step == 4'd7) begin
                  if (row == 3'd7) begin
                    state <= S_FWD;
                    row <= '0;
                    sub <= 2'd1;
                  end else begin
                    sub <= 2'd2;
                  end
                  m <= '0;
                end else begin
                  step <= step + 4'd1;
                end
              end
              default: begin
                if (m == {3'd0, 3'(3'd6 - row), 1'b1}) begin
                  row <= row + 3'd1;
                  sub <= 2'd0;
                  k <= '0;
                  half <= 1'b0;
                  m <= '0;
                end else begin
                  m <= m + 7'd1;
                end
              end
            endcase
          end
        end

        S_FWD: begin
          if (fail) begin
            state <= S_CHECK;
          end else if (take) begin
            if (m[3:0] == 4'd15) begin
              m <= '0;
              if (sub == 2'd0) begin
                half <= !half;
                if (half) begin
                  if (k == 3'(row - 3'd1)) begin
                    sub <= 2'd1;
                    k <= '0;
                  end else begin
                    k <= k + 3'd1;
                  end
                end
              end else if (row == 3'd7) begin
                state <= S_BACK;
                sub <= 2'd1;
              end else begin
                row <= row + 3'd1;
                sub <= 2'd0;
                k <= '0;
                half <= 1'b0;
              end
            end else begin
              m <= m + 7'd1;
            end
          end
        end

        S_BACK: begin
          if (fail) begin
            state <= S_CHECK;
          end else if (take) begin
            if (m[3:0] == 4'd15) begin
              m <= '0;
              if (sub == 2'd0) begin
                half <= !half;
                if (half) begin
                  if (k == 3'd7) begin
                    sub <= 2'd1;
                  end else begin
                    k <= k + 3'd1;
                  end
                end
              end else if (row == 3'd0) begin
                state <= S_GAIN;
              end else begin
                row <= row - 3'd1;
                sub <= 2'd0;
                k <= row;
                half <= 1'b0;
              end
            end else begin
              m <= m + 7'd1;
            end
          end
        end

        S_GAIN: begin
          if (fail) begin
            state <= S_CHECK;
          end else if (take) begin
            if (m[3:0] == 4'd15) begin
              m <= '0;
              if (row == 3'd7) begin
                state <= S_GRSQ;
                step <= '0;
              end else begin
                row <= row + 3'd1;
              end
            end else begin
              m <= m + 7'd1;
            end
          end
        end

        S_GRSQ: begin
          if (fail) begin
            state <= S_CHECK;
          end else if (take) begin
            if (m[2:0] == 3'd7) begin
              m <= '0;
              if (step == 4'd8) begin
                state <= S_CHECK;
              end else begin
                step <= step + 4'd1;
              end
            end else begin
              m <= m + 7'd1;
            end
          end
        end

        // every check of the region is resolved before the first weight write
        S_CHECK: begin
          m <= '0;
          if (drained) begin
            if (fail) begin
              state <= S_DFT;
              fail_pulse <= 1'b1;
            end else begin
              state <= S_SCALE;
            end
          end
        end

        S_SCALE: begin
          if (take) begin
            if (m == 7'd127) begin
              state <= S_END;
            end else begin
              m <= m + 7'd1;
            end
          end
        end

        S_DFT: begin
          if (m == 7'd63) begin
            state <= S_END;
          end else begin
            m <= m + 7'd1;
          end
        end

        S_END: begin
          if (drained) begin
            if (region == 4'd11) begin
              state <= S_IDLE;
            end else begin
              region <= region + 4'd1;
              state <= S_REGION;
            end
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
