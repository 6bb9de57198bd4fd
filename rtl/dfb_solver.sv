// Weight solver that factors each loaded covariance bank region and writes the Q4.12 weights of eight steered solves.
module dfb_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        dft_only,
  input  logic [11:0] trained,
  input  logic [31:0] load_factor,
  input  logic [31:0] load_floor,
  output logic        busy,
  output logic        cov_rd_en,
  output logic [8:0]  cov_rd_addr,
  input  logic [31:0] cov_rd_re,
  input  logic [31:0] cov_rd_im,
  output logic        wt_wr_en,
  output logic        wt_wr_macro,
  output logic [8:0]  wt_wr_addr,
  output logic [31:0] wt_wr_data,
  output logic        scr_en0,
  output logic        scr_we0,
  output logic [7:0]  scr_addr0,
  output logic [31:0] scr_din0,
  input  logic [31:0] scr_dout0,
  output logic        scr_en1,
  output logic [7:0]  scr_addr1,
  input  logic [31:0] scr_dout1,
  input  logic        status_clear,
  output logic [15:0] solve_cycles_max,
  output logic        weight_sat_pulse,
  output logic        solve_fail_pulse
);

  // Stages after issue are 1 scratch address, 2 operand read, 3 to 8 FMA, 9 writeback and 10 weight conversion
  localparam int STAGES = 10;

  // SEQUENCER
  logic        issue;
  logic        fail;
  logic        load_idle;
  logic        pipe_idle;
  logic [3:0]  region;
  logic        region_start;
  logic        load_valid;
  logic        load_read;
  logic [5:0]  load_entry;
  logic        load_imag;
  logic [5:0]  load_dest;
  logic        dft_valid;
  logic [5:0]  dft_index;
  logic        inst_valid;
  logic [1:0]  inst_a_sel;
  logic        inst_a_seed;
  logic [5:0]  inst_a_index;
  logic [1:0]  inst_b_sel;
  logic [7:0]  inst_b_index;
  logic [2:0]  inst_c_sel;
  logic [7:0]  inst_c_index;
  logic [2:0]  inst_imm;
  logic        inst_negate;
  logic [1:0]  inst_dest_kind;
  logic [9:0]  inst_dest;

  dfb_solver_seq u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .dft_only       (dft_only),
    .trained        (trained),
    .issue          (issue),
    .fail           (fail),
    .load_idle      (load_idle),
    .pipe_idle      (pipe_idle),
    .busy           (busy),
    .region         (region),
    .region_start   (region_start),
    .fail_pulse     (solve_fail_pulse),
    .load_valid     (load_valid),
    .load_read      (load_read),
    .load_entry     (load_entry),
    .load_imag      (load_imag),
    .load_dest      (load_dest),
    .dft_valid      (dft_valid),
    .dft_index      (dft_index),
    .inst_valid     (inst_valid),
    .inst_a_sel     (inst_a_sel),
    .inst_a_seed    (inst_a_seed),
    .inst_a_index   (inst_a_index),
    .inst_b_sel     (inst_b_sel),
    .inst_b_index   (inst_b_index),
    .inst_c_sel     (inst_c_sel),
    .inst_c_index   (inst_c_index),
    .inst_imm       (inst_imm),
    .inst_negate    (inst_negate),
    .inst_dest_kind (inst_dest_kind),
    .inst_dest      (inst_dest)
  );

  // STAGE TAGS
  logic [STAGES:1] stage_valid;
  logic [1:0]      stage_kind [1:STAGES];
  logic [9:0]      stage_dest [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issue};
    end
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_tag
    logic       gclk;
    logic       enable;
    logic [1:0] kind;
    logic [9:0] dest;

    if (stage == 1) begin : g_first
      assign enable = issue;

      always_ff @(posedge gclk) begin
        kind <= inst_dest_kind;
        dest <= inst_dest;
      end
    end else begin : g_next
      assign enable = stage_valid[stage - 1];

      always_ff @(posedge gclk) begin
        kind <= stage_kind[stage - 1];
        dest <= stage_dest[stage - 1];
      end
    end

    dfb_clock_gate u_gate (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(gclk));

    assign stage_kind[stage] = kind;
    assign stage_dest[stage] = dest;
  end

  // HAZARDS
  // Flop file words are read in stage 2, one cycle after a stage 8 writer has
  // written them. A scratch word is addressed in stage 1, so a stage 8 writer
  // of that word still blocks it (a read and a write of one word at the same
  // edge is a macro hazard).
  logic [8:0] source_a;
  logic [8:0] source_b;
  logic [8:0] source_c;
  logic       uses_a;
  logic       uses_b;
  logic       uses_c;
  logic       scratch_b;
  logic       scratch_c;
  logic       hazard;
  logic       port0_busy;

  assign uses_a = (inst_a_sel == 2'd0) || (inst_a_sel == 2'd1);
  assign uses_b = (inst_b_sel == 2'd0) || (inst_b_sel == 2'd1);
  assign uses_c = (inst_c_sel == 3'd1) || (inst_c_sel == 3'd2);
  assign scratch_b = (inst_b_sel == 2'd0);
  assign scratch_c = (inst_c_sel == 3'd1);
  assign source_a = (inst_a_sel == 2'd1) ? {4'b1000, inst_a_index[4:0]} : {3'b000, inst_a_index};
  assign source_b = (inst_b_sel == 2'd1) ? {4'b1000, inst_b_index[4:0]} : {1'b0, inst_b_index};
  assign source_c = (inst_c_sel == 3'd2) ? {4'b1000, inst_c_index[4:0]} : {1'b0, inst_c_index};

  always_comb begin
    hazard = 1'b0;
    for (int stage = 1; stage <= 8; stage++) begin
      if (stage_valid[stage] && (stage_kind[stage] == 2'd1)) begin
        if ((uses_a && (stage < 8) && (stage_dest[stage][8:0] == source_a))
            || (uses_b && ((stage < 8) || scratch_b) && (stage_dest[stage][8:0] == source_b))
            || (uses_c && ((stage < 8) || scratch_c) && (stage_dest[stage][8:0] == source_c))) begin
          hazard = 1'b1;
        end
      end
    end
  end

  // Port 0 takes the stage 8 write address in this cycle, so a scratch addend waits
  assign port0_busy = (inst_c_sel == 3'd1) && stage_valid[8] && (stage_kind[8] == 2'd1) && !stage_dest[8][8];
  assign issue = inst_valid && !hazard && !port0_busy;

  // OPERAND FIELDS, STAGES 1 AND 2
  logic [1:0] op1_a_sel;
  logic       op1_a_seed;
  logic [5:0] op1_a_index;
  logic [1:0] op1_b_sel;
  logic [4:0] op1_b_index;
  logic [2:0] op1_c_sel;
  logic [4:0] op1_c_index;
  logic [2:0] op1_imm;
  logic       op1_negate;

  logic [1:0] op2_a_sel;
  logic       op2_a_seed;
  logic [5:0] op2_a_index;
  logic [1:0] op2_b_sel;
  logic [4:0] op2_b_index;
  logic [2:0] op2_c_sel;
  logic [4:0] op2_c_index;
  logic [2:0] op2_imm;
  logic       op2_negate;

  always_ff @(posedge g_tag[1].gclk) begin
    op1_a_sel <= inst_a_sel;
    op1_a_seed <= inst_a_seed;
    op1_a_index <= inst_a_index;
    op1_b_sel <= inst_b_sel;
    op1_b_index <= inst_b_index[4:0];
    op1_c_sel <= inst_c_sel;
    op1_c_index <= inst_c_index[4:0];
    op1_imm <= inst_imm;
    op1_negate <= inst_negate;
  end

  always_ff @(posedge g_tag[2].gclk) begin
    op2_a_sel <= op1_a_sel;
    op2_a_seed <= op1_a_seed;
    op2_a_index <= op1_a_index;
    op2_b_sel <= op1_b_sel;
    op2_b_index <= op1_b_index;
    op2_c_sel <= op1_c_sel;
    op2_c_index <= op1_c_index;
    op2_imm <= op1_imm;
    op2_negate <= op1_negate;
  end

  // COVARIANCE LOAD PATH
  logic [5:1] load_stage_valid;
  logic [2:1] load_stage_read;
  logic [3:1] load_stage_imag;
  logic [5:0] load_stage_dest [1:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_stage_valid <= '0;
      load_stage_read <= '0;
      load_stage_imag <= '0;
      cov_rd_en <= 1'b0;
    end else begin
      load_stage_valid <= {load_stage_valid[4:1], load_valid};
      load_stage_read <= {load_stage_read[1], load_valid && load_read};
      load_stage_imag <= {load_stage_imag[2:1], load_imag};
      cov_rd_en <= load_valid && load_read;
    end
  end

  assign load_idle = (load_stage_valid == '0);

  logic load_gclk;

  dfb_clock_gate u_load_gate (.clk(clk), .enable(load_valid || (load_stage_valid[4:1] != '0)),
                              .scan_en(scan_en), .gclk(load_gclk));

  always_ff @(posedge load_gclk) begin
    load_stage_dest[1] <= load_dest;
    for (int stage = 2; stage <= 5; stage++) begin
      load_stage_dest[stage] <= load_stage_dest[stage - 1];
    end
  end

  logic cov_addr_gclk;

  dfb_clock_gate u_cov_addr_gate (.clk(clk), .enable(load_valid && load_read), .scan_en(scan_en),
                                  .gclk(cov_addr_gclk));

  always_ff @(posedge cov_addr_gclk) begin
    cov_rd_addr <= {region, 5'd0} + {3'd0, region, 2'd0} + {3'd0, load_entry};
  end

  logic [31:0] cov_re;
  logic [31:0] cov_im;
  logic        cov_gclk;

  dfb_clock_gate u_cov_gate (.clk(clk), .enable(load_stage_read[2]), .scan_en(scan_en), .gclk(cov_gclk));

  always_ff @(posedge cov_gclk) begin
    cov_re <= cov_rd_re;
    cov_im <= cov_rd_im;
  end

  logic [31:0] converted;
  logic        converted_valid;

  dfb_itof u_itof (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (load_stage_valid[3]),
    .value     (load_stage_imag[3] ? cov_im : cov_re),
    .negate    (load_stage_imag[3]),
    .out_valid (converted_valid),
    .result    (converted)
  );

  // REGISTER FILES
  logic [31:0] fma_result;
  logic        fma_valid;
  logic        wb_valid;
  logic [8:0]  wb_dest;
  logic [31:0] wb_data;

  // Converted covariance words and FMA results never meet at writeback
  assign wb_valid = converted_valid || (stage_valid[9] && (stage_kind[9] == 2'd1));
  assign wb_dest = converted_valid ? {3'd0, load_stage_dest[5]} : stage_dest[9][8:0];
  assign wb_data = converted_valid ? converted : fma_result;

  logic [2:0][31:0] reg_read;
  logic [0:0][31:0] factor_read;

  dfb_solver_regfile #(.WORDS(24), .INDEX_BITS(5), .READS(3)) u_regs (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (wb_valid && wb_dest[8]),
    .write_index  (wb_dest[4:0]),
    .write_data   (wb_data),
    .read_index   ({op2_c_index, op2_b_index, op2_a_index[4:0]}),
    .read_data    (reg_read)
  );

  dfb_solver_regfile #(.WORDS(64), .INDEX_BITS(6), .READS(1)) u_factor (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (wb_valid && (wb_dest[8:6] == 3'b000)),
    .write_index  (wb_dest[5:0]),
    .write_data   (wb_data),
    .read_index   (op2_a_index),
    .read_data    (factor_read)
  );

  // SCRATCH PORTS
  logic       write_fma;
  logic       write_load;
  logic       read_addend;
  logic       port0_gclk;
  logic       port1_gclk;

  assign write_fma = stage_valid[8] && (stage_kind[8] == 2'd1) && !stage_dest[8][8];
  assign write_load = load_stage_valid[4];
  assign read_addend = issue && (inst_c_sel == 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scr_en0 <= 1'b0;
      scr_we0 <= 1'b0;
      scr_en1 <= 1'b0;
    end else begin
      scr_en0 <= write_fma || write_load || read_addend;
      scr_we0 <= write_fma || write_load;
      scr_en1 <= issue && (inst_b_sel == 2'd0);
    end
  end

  dfb_clock_gate u_port0_gate (.clk(clk), .enable(write_fma || write_load || read_addend),
                               .scan_en(scan_en), .gclk(port0_gclk));
  dfb_clock_gate u_port1_gate (.clk(clk), .enable(issue && (inst_b_sel == 2'd0)),
                               .scan_en(scan_en), .gclk(port1_gclk));

  always_ff @(posedge port0_gclk) begin
    if (write_fma) begin
      scr_addr0 <= stage_dest[8][7:0];
    end else if (write_load) begin
      scr_addr0 <= {2'd0, load_stage_dest[4]};
    end else begin
      scr_addr0 <= inst_c_index;
    end
  end

  always_ff @(posedge port1_gclk) begin
    scr_addr1 <= inst_b_index;
  end

  assign scr_din0 = wb_data;

  // OPERAND READ
  logic [31:0] immediate;
  logic [31:0] a_source;
  logic [31:0] a_value;
  logic [31:0] b_value;
  logic [31:0] c_value;
  logic [31:0] seed;
  logic        seed_ok;

  always_comb begin
    case (op2_imm)
      3'd1: immediate = 32'h3F800000;
      3'd2: immediate = 32'hBF800000;
      3'd3: immediate = 32'h3F3504F3;
      3'd4: immediate = 32'hBF3504F3;
      3'd5: immediate = 32'h3F000000;
      3'd6: immediate = 32'h3E000000;
      3'd7: immediate = 32'h3FC00000;
      default: immediate = 32'h00000000;
    endcase
  end

  assign a_source = (op2_a_sel == 2'd0) ? factor_read[0] : reg_read[0];

  dfb_rsqrt_seed u_seed (
    .value           (a_source),
    .seed            (seed),
    .positive_finite (seed_ok)
  );

  always_comb begin
    case (op2_a_sel)
      2'd2: a_value = immediate;
      2'd3: a_value = load_factor;
      default: a_value = op2_a_seed ? seed : a_source;
    endcase
    case (op2_b_sel)
      2'd0: b_value = scr_dout1;
      2'd1: b_value = reg_read[1];
      default: b_value = immediate;
    endcase
    case (op2_c_sel)
      3'd1: c_value = scr_dout0;
      3'd2: c_value = reg_read[2];
      3'd3: c_value = immediate;
      3'd4: c_value = load_floor;
      default: c_value = 32'd0;
    endcase
  end

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        operand_negate;

  always_ff @(posedge g_tag[3].gclk) begin
    operand_a <= a_value;
    operand_b <= b_value;
    operand_c <= c_value;
    operand_negate <= op2_negate;
  end

  // A failed check stays set until the next region
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (region_start) begin
      fail <= 1'b0;
    end else if (stage_valid[2] && op2_a_seed && !seed_ok) begin
      fail <= 1'b1;
    end
  end

  // FMA, STAGES 3 TO 8
  dfb_fma u_fma (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid[3]),
    .a         (operand_a),
    .b         (operand_b),
    .c         (operand_c),
    .negate    (operand_negate),
    .out_valid (fma_valid),
    .result    (fma_result)
  );

  assign pipe_idle = (stage_valid == '0) && load_idle;

  // WEIGHT CONVERSION
  logic [15:0] fixed;
  logic        saturated;

  dfb_ftox u_ftox (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (fma_valid && stage_kind[9][1]),
    .value     (fma_result),
    .fixed     (fixed),
    .saturated (saturated)
  );

  logic [15:0] weight_i;
  logic        weight_i_gclk;

  dfb_clock_gate u_weight_i_gate (.clk(clk), .enable(stage_valid[10] && (stage_kind[10] == 2'd2)),
                                  .scan_en(scan_en), .gclk(weight_i_gclk));

  always_ff @(posedge weight_i_gclk) begin
    weight_i <= fixed;
  end

  // WEIGHT WRITE PORT
  logic       write_solved;
  logic [2:0] dft_angle;
  logic [2:0] dft_filter;
  logic [2:0] dft_tap;
  logic [15:0] dft_cos;
  logic [15:0] dft_sin;
  logic       weight_gclk;

  assign write_solved = stage_valid[10] && (stage_kind[10] == 2'd3);
  assign dft_filter = dft_index[5:3];
  assign dft_tap = dft_index[2:0];
  assign dft_angle = 3'(dft_filter * dft_tap);

  // Unit-gain DFT weights, 512 cos and 512 sin of 2 pi f t / 8
  always_comb begin
    case (dft_angle)
      3'd0: begin dft_cos = 16'd512; dft_sin = 16'd0; end
      3'd1: begin dft_cos = 16'd362; dft_sin = 16'd362; end
      3'd2: begin dft_cos = 16'd0; dft_sin = 16'd512; end
      3'd3: begin dft_cos = -16'sd362; dft_sin = 16'd362; end
      3'd4: begin dft_cos = -16'sd512; dft_sin = 16'd0; end
      3'd5: begin dft_cos = -16'sd362; dft_sin = -16'sd362; end
      3'd6: begin dft_cos = 16'd0; dft_sin = -16'sd512; end
      default: begin dft_cos = 16'd362; dft_sin = -16'sd362; end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_wr_en <= 1'b0;
      weight_sat_pulse <= 1'b0;
    end else begin
      wt_wr_en <= write_solved || dft_valid;
      weight_sat_pulse <= stage_valid[10] && stage_kind[10][1] && saturated;
    end
  end

  dfb_clock_gate u_weight_gate (.clk(clk), .enable(write_solved || dft_valid), .scan_en(scan_en),
                                .gclk(weight_gclk));

  always_ff @(posedge weight_gclk) begin
    if (write_solved) begin
      wt_wr_macro <= stage_dest[10][9];
      wt_wr_addr <= stage_dest[10][8:0];
      wt_wr_data <= {weight_i, fixed};
    end else begin
      wt_wr_macro <= dft_filter[2];
      wt_wr_addr <= {region, dft_filter[1:0], dft_tap};
      wt_wr_data <= {dft_cos, dft_sin};
    end
  end

  // SOLVE TIME
  // The count of a region starts at its first covariance read or, for an
  // unsolved region, at its first weight write.
  logic        region_active;
  logic [15:0] region_cycles;
  logic [15:0] cycles_now;
  logic        counting;
  logic        new_max;
  logic        cycles_gclk;
  logic        max_gclk;

  assign cycles_now = region_active ? region_cycles : 16'd1;
  assign counting = !region_start && (region_active || cov_rd_en || wt_wr_en);
  assign new_max = status_clear || (wt_wr_en && (cycles_now > solve_cycles_max));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_active <= 1'b0;
    end else if (region_start) begin
      region_active <= 1'b0;
    end else if (counting) begin
      region_active <= 1'b1;
    end
  end

  dfb_clock_gate u_cycles_gate (.clk(clk), .enable(counting), .scan_en(scan_en), .gclk(cycles_gclk));
  dfb_clock_gate u_max_gate (.clk(clk), .enable(new_max), .scan_en(scan_en), .gclk(max_gclk));

  always_ff @(posedge cycles_gclk or negedge rst_n) begin
    if (!rst_n) begin
      region_cycles <= 16'd1;
    end else begin
      region_cycles <= (cycles_now == 16'hFFFF) ? cycles_now : cycles_now + 16'd1;
    end
  end

  always_ff @(posedge max_gclk or negedge rst_n) begin
    if (!rst_n) begin
      solve_cycles_max <= '0;
    end else begin
      solve_cycles_max <= status_clear ? 16'd0 : cycles_now;
    end
  end

endmodule
