// Builds the reference-level tables, one phase of one lane a visit, eight patterns a cycle.
module vce_table_builder
  import vce_pkg::*;
(
  input  logic         dsp_clk,
  input  logic         dsp_rst_n,
  input  logic         scan_en,

  // Export collector
  output logic         build_req,
  output logic [1:0]   build_lane,
  output logic [5:0]   build_phase,
  input  logic         build_issue,
  input  logic         build_done,
  input  logic         build_served,
  input  logic [63:0]  kernel [NUM_SLICES],

  input  logic [3:0]   load_taken,
  input  logic [3:0]   stream_running,
  input  logic [6:0]   sent_phases [4],

  output logic [3:0]   table_complete,
  output logic [3:0]   builder_visit,

  // Table stores
  output logic [3:0]   write_en,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data
);

  localparam int WIDTH  = 26;         // the largest window sum needs 25 bits
  localparam int MWIDTH = 22;         // sums over the d5 level alone

  // VISIT SEQUENCE
  typedef enum logic [2:0] {
    ST_SELECT,
    ST_REQUEST,
    ST_PREPARE,
    ST_EVALUATE,
    ST_FINISH
  } state_t;

  state_t      state;
  logic [1:0]  lane;
  logic [5:0]  next_phase [4];
  logic [63:0] written [4];          // phases built since the last clear
  logic        fresh;                // no load beat since the export was issued
  logic [2:0]  step;                 // {symbol 5 code, symbol 4 code MSB}
  logic        skip;
  logic        finish;

  logic        m_valid;
  logic [2:0]  m_step;
  logic        e1_valid;
  logic [2:0]  e1_step;
  logic        e2_valid;
  logic [2:0]  e2_step;
  logic        e3_valid;
  logic [2:0]  e3_step;

  assign skip   = stream_running[lane] && (sent_phases[lane] <= {1'b0, next_phase[lane]});
  assign finish = e3_valid && (e3_step == 3'd7);

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      state <= ST_SELECT;
      lane  <= 2'd0;
      step  <= 3'd0;
      fresh <= 1'b0;
      for (int index = 0; index < 4; index++) begin
        next_phase[index] <= 6'd0;
        written[index]    <= 64'd0;
      end
    end else begin
      case (state)
        ST_SELECT: begin
          if (skip) begin
            lane <= lane + 2'd1;
          end else begin
            state <= ST_REQUEST;
          end
        end

        ST_REQUEST: begin
          if (build_done) begin
            if (build_served) begin
              state <= ST_PREPARE;
            end else begin
              state            <= ST_SELECT;
              lane             <= lane + 2'd1;
              next_phase[lane] <= next_phase[lane] + 6'd1;
            end
          end
        end

        ST_PREPARE: begin
          state <= ST_EVALUATE;
          step  <= 3'd0;
        end

        ST_EVALUATE: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            state <= ST_FINISH;
          end
        end

        ST_FINISH: begin
          if (finish) begin
            state            <= ST_SELECT;
            lane             <= lane + 2'd1;
            next_phase[lane] <= next_phase[lane] + 6'd1;
          end
        end

        default: state <= ST_SELECT;
      endcase

      if (build_issue) begin
        fresh <= 1'b1;
      end else if (load_taken[lane]) begin
        fresh <= 1'b0;
      end

      // A load beat clears the lane's table state ahead of a phase finishing.
      for (int index = 0; index < 4; index++) begin
        if (load_taken[index]) begin
          written[index] <= 64'd0;
        end else if ((state == ST_FINISH) && finish && fresh && (lane == 2'(index))) begin
          written[index][next_phase[index]] <= 1'b1;
        end
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_lane
    assign table_complete[index] = &written[index];
    assign builder_visit[index]  = lane == 2'(index);
  end

  assign build_req   = state == ST_REQUEST;
  assign build_lane  = lane;
  assign build_phase = next_phase[lane];

  // WINDOW COEFFICIENTS
  // Coefficients past NUM_COEFFS read as zero.
  logic signed [15:0] coeff [32];

  for (genvar k = 0; k < 32; k++) begin : g_coeff
    if (k < NUM_COEFFS && (k == 3 || k == 4 || k == 5 || k >= 16)) begin : g_used
      assign coeff[k] = kernel[k / 4][16 * (k % 4) +: 16];
    end else begin : g_zero
      assign coeff[k] = '0;
    end
  end

  // COEFFICIENT MULTIPLES
  // Formed once a visit; the kernel buffer holds still until the next request.
  logic               prepare_clk;
  logic signed [17:0] times3 [32];
  logic signed [19:0] times9 [32];
  logic signed [20:0] times27 [32];

  vce_clock_gate u_prepare_gate (
    .clk         (dsp_clk),
    .enable      (state == ST_PREPARE),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    times3[5]   <= 18'(coeff[5]) * 18'sd3;
    times3[18]  <= 18'(coeff[18]) * 18'sd3;
    times3[21]  <= 18'(coeff[21]) * 18'sd3;
    times3[23]  <= 18'(coeff[23]) * 18'sd3;
    times3[25]  <= 18'(coeff[25]) * 18'sd3;
    times3[26]  <= 18'(coeff[26]) * 18'sd3;
    times3[30]  <= 18'(coeff[30]) * 18'sd3;
    times9[20]  <= 20'(coeff[20]) * 20'sd9;
    times9[24]  <= 20'(coeff[24]) * 20'sd9;
    times9[27]  <= 20'(coeff[27]) * 20'sd9;
    times9[31]  <= 20'(coeff[31]) * 20'sd9;
    times27[22] <= 21'(coeff[22]) * 21'sd27;
    times27[28] <= 21'(coeff[28]) * 21'sd27;
    times27[29] <= 21'(coeff[29]) * 21'sd27;
  end

  // STAGE M: SUMS OVER THE d5 LEVEL
  // For the word's d5 level x5 (code step[2:1]) each sum is the coefficient
  // of one power product of d3 and d4:
  //   m00 = c5*x5 + c20*x5^2 + c29*x5^3    m10 = c3 + c21*x5 + c31*x5^2
  //   m01 = c4 + c18*x5 + c27*x5^2         m20 = c19 + c30*x5
  //   m02 = c16 + c25*x5                   m11 = c17 + c23*x5
  // An inverted row owes +1, which the last row collects.
  logic big5;
  logic negative5;

  assign big5      = (step[2:1] == 2'd0) || (step[2:1] == 2'd3);
  assign negative5 = !step[2];

  // The sign is an argument so that every simulator sees it in the sensitivity.
  function automatic logic [MWIDTH-1:0] odd5(logic negative, logic [MWIDTH-1:0] value);
    return negative ? ~value : value;
  endfunction

  logic [MWIDTH-1:0] rows_m00 [4];
  logic [MWIDTH-1:0] rows_m10 [4];
  logic [MWIDTH-1:0] rows_m01 [4];
  logic [MWIDTH-1:0] rows_m20 [3];
  logic [MWIDTH-1:0] rows_m02 [3];
  logic [MWIDTH-1:0] rows_m11 [3];
  logic [MWIDTH-1:0] correction5;

  assign correction5 = MWIDTH'(negative5);

  assign rows_m00[0] = odd5(negative5, big5 ? MWIDTH'(times3[5]) : MWIDTH'(coeff[5]));
  assign rows_m00[1] = big5 ? MWIDTH'(times9[20]) : MWIDTH'(coeff[20]);
  assign rows_m00[2] = odd5(negative5, big5 ? MWIDTH'(times27[29]) : MWIDTH'(coeff[29]));
  assign rows_m00[3] = correction5 << 1;

  assign rows_m10[0] = MWIDTH'(coeff[3]);
  assign rows_m10[1] = odd5(negative5, big5 ? MWIDTH'(times3[21]) : MWIDTH'(coeff[21]));
  assign rows_m10[2] = big5 ? MWIDTH'(times9[31]) : MWIDTH'(coeff[31]);
  assign rows_m10[3] = correction5;

  assign rows_m01[0] = MWIDTH'(coeff[4]);
  assign rows_m01[1] = odd5(negative5, big5 ? MWIDTH'(times3[18]) : MWIDTH'(coeff[18]));
  assign rows_m01[2] = big5 ? MWIDTH'(times9[27]) : MWIDTH'(coeff[27]);
  assign rows_m01[3] = correction5;

  assign rows_m20[0] = MWIDTH'(coeff[19]);
  assign rows_m20[1] = odd5(negative5, big5 ? MWIDTH'(times3[30]) : MWIDTH'(coeff[30]));
  assign rows_m20[2] = correction5;

  assign rows_m02[0] = MWIDTH'(coeff[16]);
  assign rows_m02[1] = odd5(negative5, big5 ? MWIDTH'(times3[25]) : MWIDTH'(coeff[25]));
  assign rows_m02[2] = correction5;

  assign rows_m11[0] = MWIDTH'(coeff[17]);
  assign rows_m11[1] = odd5(negative5, big5 ? MWIDTH'(times3[23]) : MWIDTH'(coeff[23]));
  assign rows_m11[2] = correction5;

  logic [MWIDTH-1:0] sum_m [6];
  logic [MWIDTH-1:0] carry_m [6];
  logic [MWIDTH-1:0] m00;
  logic [MWIDTH-1:0] m10;
  logic [MWIDTH-1:0] m01;
  logic [MWIDTH-1:0] m20;
  logic [MWIDTH-1:0] m02;
  logic [MWIDTH-1:0] m11;

  vce_csa_tree #(.ROWS(4), .WIDTH(MWIDTH)) u_m00 (.rows(rows_m00), .sum(sum_m[0]), .carry(carry_m[0]));
  vce_csa_tree #(.ROWS(4), .WIDTH(MWIDTH)) u_m10 (.rows(rows_m10), .sum(sum_m[1]), .carry(carry_m[1]));
  vce_csa_tree #(.ROWS(4), .WIDTH(MWIDTH)) u_m01 (.rows(rows_m01), .sum(sum_m[2]), .carry(carry_m[2]));
  vce_csa_tree #(.ROWS(3), .WIDTH(MWIDTH)) u_m20 (.rows(rows_m20), .sum(sum_m[3]), .carry(carry_m[3]));
  vce_csa_tree #(.ROWS(3), .WIDTH(MWIDTH)) u_m02 (.rows(rows_m02), .sum(sum_m[4]), .carry(carry_m[4]));
  vce_csa_tree #(.ROWS(3), .WIDTH(MWIDTH)) u_m11 (.rows(rows_m11), .sum(sum_m[5]), .carry(carry_m[5]));

  always_ff @(posedge dsp_clk) begin
    m00 <= sum_m[0] + carry_m[0];
    m10 <= sum_m[1] + carry_m[1];
    m01 <= sum_m[2] + carry_m[2];
    m20 <= sum_m[3] + carry_m[3];
    m02 <= sum_m[4] + carry_m[4];
    m11 <= sum_m[5] + carry_m[5];
  end

  // STAGE 1: SUMS OVER THE d4 LEVEL
  // Branch 0 takes |x4| = 1 and branch 1 |x4| = 3, with the sign of x4 from
  // the cycle (step[0] low is negative). With the constant products
  // m30 = c28, m03 = c22, m21 = c26 and m12 = c24:
  //   A = m00 + m01*x4 + m02*x4^2 + m03*x4^3
  //   B = m10 + m11*x4 + m12*x4^2
  //   C = m20 + m21*x4
  logic negative4;

  assign negative4 = !m_step[0];

  function automatic logic [WIDTH-1:0] odd4(logic negative, logic [WIDTH-1:0] value);
    return negative ? ~value : value;
  endfunction

  function automatic logic [WIDTH-1:0] widen(logic [MWIDTH-1:0] value);
    return WIDTH'(signed'(value));
  endfunction

  logic [WIDTH-1:0] rows_a1 [5];
  logic [WIDTH-1:0] rows_b1 [4];
  logic [WIDTH-1:0] rows_c1 [3];
  logic [WIDTH-1:0] rows_a3 [7];
  logic [WIDTH-1:0] rows_b3 [5];
  logic [WIDTH-1:0] rows_c3 [3];
  logic [WIDTH-1:0] correction4;

  assign correction4 = WIDTH'(negative4);

  assign rows_a1[0] = widen(m00);
  assign rows_a1[1] = odd4(negative4, widen(m01));
  assign rows_a1[2] = widen(m02);
  assign rows_a1[3] = odd4(negative4, WIDTH'(coeff[22]));
  assign rows_a1[4] = correction4 << 1;

  assign rows_b1[0] = widen(m10);
  assign rows_b1[1] = odd4(negative4, widen(m11));
  assign rows_b1[2] = WIDTH'(coeff[24]);
  assign rows_b1[3] = correction4;

  assign rows_c1[0] = widen(m20);
  assign rows_c1[1] = odd4(negative4, WIDTH'(coeff[26]));
  assign rows_c1[2] = correction4;

  assign rows_a3[0] = widen(m00);
  assign rows_a3[1] = odd4(negative4, widen(m01));
  assign rows_a3[2] = odd4(negative4, widen(m01) << 1);
  assign rows_a3[3] = widen(m02);
  assign rows_a3[4] = widen(m02) << 3;
  assign rows_a3[5] = odd4(negative4, WIDTH'(times27[22]));
  assign rows_a3[6] = correction4 * WIDTH'(3);

  assign rows_b3[0] = widen(m10);
  assign rows_b3[1] = odd4(negative4, widen(m11));
  assign rows_b3[2] = odd4(negative4, widen(m11) << 1);
  assign rows_b3[3] = WIDTH'(times9[24]);
  assign rows_b3[4] = correction4 << 1;

  assign rows_c3[0] = widen(m20);
  assign rows_c3[1] = odd4(negative4, WIDTH'(times3[26]));
  assign rows_c3[2] = correction4;

  logic [WIDTH-1:0] tree_sum   [6];
  logic [WIDTH-1:0] tree_carry [6];

  vce_csa_tree #(.ROWS(5), .WIDTH(WIDTH)) u_a1 (.rows(rows_a1), .sum(tree_sum[0]), .carry(tree_carry[0]));
  vce_csa_tree #(.ROWS(4), .WIDTH(WIDTH)) u_b1 (.rows(rows_b1), .sum(tree_sum[1]), .carry(tree_carry[1]));
  vce_csa_tree #(.ROWS(3), .WIDTH(WIDTH)) u_c1 (.rows(rows_c1), .sum(tree_sum[2]), .carry(tree_carry[2]));
  vce_csa_tree #(.ROWS(7), .WIDTH(WIDTH)) u_a3 (.rows(rows_a3), .sum(tree_sum[3]), .carry(tree_carry[3]));
  vce_csa_tree #(.ROWS(5), .WIDTH(WIDTH)) u_b3 (.rows(rows_b3), .sum(tree_sum[4]), .carry(tree_carry[4]));
  vce_csa_tree #(.ROWS(3), .WIDTH(WIDTH)) u_c3 (.rows(rows_c3), .sum(tree_sum[5]), .carry(tree_carry[5]));

  logic [WIDTH-1:0] sum_a   [2];
  logic [WIDTH-1:0] carry_a [2];
  logic [WIDTH-1:0] sum_b   [2];
  logic [WIDTH-1:0] carry_b [2];
  logic [WIDTH-1:0] sum_c   [2];
  logic [WIDTH-1:0] carry_c [2];
  logic [WIDTH-1:0] coeff_d;
  logic [WIDTH-1:0] coeff_d27;

  always_ff @(posedge dsp_clk) begin
    for (int branch = 0; branch < 2; branch++) begin
      sum_a[branch]   <= tree_sum[3*branch];
      carry_a[branch] <= tree_carry[3*branch];
      sum_b[branch]   <= tree_sum[3*branch+1];
      carry_b[branch] <= tree_carry[3*branch+1];
      sum_c[branch]   <= tree_sum[3*branch+2];
      carry_c[branch] <= tree_carry[3*branch+2];
    end
  end

  assign coeff_d   = WIDTH'(coeff[28]);
  assign coeff_d27 = WIDTH'(times27[28]);

  // STAGE 2: POLYNOMIAL IN THE d3 LEVEL
  // acc = A + B*x + C*x^2 + D*x^3 for x = +-1 and +-3 gives
  // (A + C) +- (B + D) and (A + 9C) +- (3B + 27D). The rounding offset of
  // 128 goes into the even parts.
  localparam logic [WIDTH-1:0] ROUND = WIDTH'(128);

  logic [WIDTH-1:0] even1 [2];      // A + C + 128
  logic [WIDTH-1:0] even3 [2];      // A + 9C + 128
  logic [WIDTH-1:0] odd1  [2];      // B + D
  logic [WIDTH-1:0] odd3  [2];      // 3B + 27D

  for (genvar branch = 0; branch < 2; branch++) begin : g_stage2
    logic [WIDTH-1:0] rows_even1 [5];
    logic [WIDTH-1:0] rows_even3 [7];
    logic [WIDTH-1:0] rows_odd1  [3];
    logic [WIDTH-1:0] rows_odd3  [5];
    logic [WIDTH-1:0] even1_sum;
    logic [WIDTH-1:0] even1_carry;
    logic [WIDTH-1:0] even3_sum;
    logic [WIDTH-1:0] even3_carry;
    logic [WIDTH-1:0] odd1_sum;
    logic [WIDTH-1:0] odd1_carry;
    logic [WIDTH-1:0] odd3_sum;
    logic [WIDTH-1:0] odd3_carry;

    assign rows_even1[0] = sum_a[branch];
    assign rows_even1[1] = carry_a[branch];
    assign rows_even1[2] = sum_c[branch];
    assign rows_even1[3] = carry_c[branch];
    assign rows_even1[4] = ROUND;

    assign rows_even3[0] = sum_a[branch];
    assign rows_even3[1] = carry_a[branch];
    assign rows_even3[2] = sum_c[branch];
    assign rows_even3[3] = carry_c[branch];
    assign rows_even3[4] = sum_c[branch] << 3;
    assign rows_even3[5] = carry_c[branch] << 3;
    assign rows_even3[6] = ROUND;

    assign rows_odd1[0] = sum_b[branch];
    assign rows_odd1[1] = carry_b[branch];
    assign rows_odd1[2] = coeff_d;

    assign rows_odd3[0] = sum_b[branch];
    assign rows_odd3[1] = carry_b[branch];
    assign rows_odd3[2] = sum_b[branch] << 1;
    assign rows_odd3[3] = carry_b[branch] << 1;
    assign rows_odd3[4] = coeff_d27;

    vce_csa_tree #(.ROWS(5), .WIDTH(WIDTH)) u_even1 (
      .rows  (rows_even1),
      .sum   (even1_sum),
      .carry (even1_carry)
    );

    vce_csa_tree #(.ROWS(7), .WIDTH(WIDTH)) u_even3 (
      .rows  (rows_even3),
      .sum   (even3_sum),
      .carry (even3_carry)
    );

    vce_csa_tree #(.ROWS(3), .WIDTH(WIDTH)) u_odd1 (
      .rows  (rows_odd1),
      .sum   (odd1_sum),
      .carry (odd1_carry)
    );

    vce_csa_tree #(.ROWS(5), .WIDTH(WIDTH)) u_odd3 (
      .rows  (rows_odd3),
      .sum   (odd3_sum),
      .carry (odd3_carry)
    );

    always_ff @(posedge dsp_clk) begin
      even1[branch] <= even1_sum + even1_carry;
      even3[branch] <= even3_sum + even3_carry;
      odd1[branch]  <= odd1_sum + odd1_carry;
      odd3[branch]  <= odd3_sum + odd3_carry;
    end
  end

  // STAGE 3: LEVELS
  // Level of d3 code j: code 0 is -3, 1 is -1, 2 is +1 and 3 is +3.
  logic [7:0] level [2][4];

  for (genvar branch = 0; branch < 2; branch++) begin : g_stage3
    for (genvar code = 0; code < 4; code++) begin : g_code
      logic [WIDTH-1:0] base;
      logic [WIDTH-1:0] offset;
      // The low byte of the sum is dropped by the rounding.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [WIDTH-1:0] total;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [WIDTH-9:0] rounded;
      logic [7:0]       clamped;

      assign base   = (code == 1 || code == 2) ? even1[branch] : even3[branch];
      assign offset = (code == 1 || code == 2) ? odd1[branch] : odd3[branch];

      if (code >= 2) begin : g_add
        assign total = base + offset;
      end else begin : g_subtract
        assign total = base - offset;
      end

      assign rounded = total[WIDTH-1:8];
      assign clamped = (rounded[WIDTH-9:7] == '0 || rounded[WIDTH-9:7] == '1) ? rounded[7:0]
                     : (rounded[WIDTH-9] ? 8'h80 : 8'h7F);

      always_ff @(posedge dsp_clk) begin
        level[branch][code] <= clamped;
      end
    end
  end

  // PIPELINE CONTROL
  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      m_valid  <= 1'b0;
      m_step   <= 3'd0;
      e1_valid <= 1'b0;
      e1_step  <= 3'd0;
      e2_valid <= 1'b0;
      e2_step  <= 3'd0;
      e3_valid <= 1'b0;
      e3_step  <= 3'd0;
    end else begin
      m_valid  <= state == ST_EVALUATE;
      m_step   <= step;
      e1_valid <= m_valid;
      e1_step  <= m_step;
      e2_valid <= e1_valid;
      e2_step  <= e1_step;
      e3_valid <= e2_valid;
      e3_step  <= e2_step;
    end
  end

  // TABLE WORDS
  // The first half of a word (d4 codes 0 and 1) waits for the second. Branch 1
  // is d4 code 0 in the first half and code 3 in the second.
  logic [63:0] first_half;
  logic [63:0] current_half;

  assign current_half = {level[1][3], level[1][2], level[1][1], level[1][0],
                         level[0][3], level[0][2], level[0][1], level[0][0]};

  always_ff @(posedge dsp_clk) begin
    if (e3_valid && !e3_step[0]) begin
      first_half <= {current_half[31:0], current_half[63:32]};
    end
  end

  always_comb begin
    write_en = 4'd0;
    write_en[lane] = e3_valid && e3_step[0];
  end

  assign write_addr = {next_phase[lane], e3_step[2:1]};
  assign write_data = {current_half, first_half};

endmodule
