// Lane partition: LMS adaptation of one lane's Volterra kernels.
module vce_lane (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,

  input  logic        smp_valid,
  input  logic [7:0]  smp_sample,
  input  logic [5:0]  smp_phase,
  input  logic [31:0] smp_symbols,

  input  logic        ctl_adapt,
  input  logic [3:0]  ctl_step,

  input  logic        kld_valid,
  output logic        kld_ready,
  input  logic [5:0]  kld_phase,
  input  logic [3:0]  kld_slice,
  input  logic [63:0] kld_data,

  input  logic        kxp_req,
  input  logic [5:0]  kxp_phase,
  output logic        kxp_valid,
  output logic [3:0]  kxp_slice,
  output logic [63:0] kxp_data,

  output logic        upd_valid,
  output logic [8:0]  upd_error,
  output logic        upd_saturated,
  output logic        upd_hazard,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,    // used by the scan flow only
  input  logic [3:0]  scan_in,      // chains are stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  import vce_pkg::*;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    ADAPT = 2'd1,
    DRAIN = 2'd2
  } lane_state_t;

  assign scan_out = '0;

  // RESET AND ENTRY REGISTERS
  logic        rst_n;
  logic        smp_valid_q;
  logic [7:0]  smp_sample_q;
  logic [5:0]  smp_phase_q;
  logic [31:0] smp_symbols_q;
  logic        ctl_adapt_q;
  logic [3:0]  ctl_step_q;
  logic        kld_valid_q;
  logic        kld_ready_q;     // kld_ready as seen with kld_valid_q
  logic [5:0]  kld_phase_q;
  logic [3:0]  kld_slice_q;
  logic [63:0] kld_data_q;
  logic        kxp_req_q;
  logic [5:0]  kxp_phase_q;
  logic        load_clk;

  always_ff @(posedge dsp_clk) rst_n <= dsp_rst_n;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      ctl_adapt_q <= 1'b0;
      ctl_step_q  <= 4'd0;
      kld_valid_q <= 1'b0;
      kld_ready_q <= 1'b0;
      kxp_req_q   <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      ctl_adapt_q <= ctl_adapt;
      ctl_step_q  <= ctl_step;
      kld_valid_q <= kld_valid;
      kld_ready_q <= kld_ready;
      kxp_req_q   <= kxp_req;
    end
  end

  always_ff @(posedge dsp_clk) begin
    smp_sample_q  <= smp_sample;
    smp_phase_q   <= smp_phase;
    smp_symbols_q <= smp_symbols;
    kxp_phase_q   <= kxp_phase;
  end

  vce_clock_gate u_load_gate (
    .clk         (dsp_clk),
    .enable      (kld_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    kld_phase_q <= kld_phase;
    kld_slice_q <= kld_slice;
    kld_data_q  <= kld_data;
  end

  // LOAD BEATS
  logic                  kld_fire;
  logic                  load_write_q;   // a load beat is in the write registers
  logic [NUM_SLICES-1:0] load_select;

  assign kld_fire = kld_valid_q & kld_ready_q;

  for (genvar m = 0; m < NUM_SLICES; m++) begin : g_load_select
    assign load_select[m] = kld_fire && kld_slice_q == 4'(m);
  end

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      load_write_q <= 1'b0;
    end else begin
      load_write_q <= |load_select;
    end
  end

  // LANE STATE
  lane_state_t state;
  lane_state_t state_next;
  logic [2:0]  drain_count;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        // kld_ready already low, so no beat can arrive behind the check
        if (ctl_adapt_q && !kld_ready && !kld_fire && !load_write_q) begin
          state_next = ADAPT;
        end
      end
      ADAPT: begin
        if (!ctl_adapt_q) begin
          state_next = DRAIN;
        end
      end
      default: begin
        if (drain_count == 3'd7) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      drain_count <= 3'd0;
      kld_ready   <= 1'b0;
    end else begin
      state       <= state_next;
      drain_count <= state == DRAIN ? drain_count + 3'd1 : 3'd0;
      kld_ready   <= state_next == IDLE && !ctl_adapt_q;
    end
  end

  // PIPELINE CONTROL
  // Stage j is loaded at edge R-1+j: 0 input, 1 read, 2 read data, 3 terms,
  // 4 tree, 5 error, 6 step, 7 update. The macro writes at R+7.
  logic [7:0] stage_valid;
  logic [7:0] stage_write;
  logic [5:0] stage_phase [0:6];
  logic [5:0] write_address_q;
  logic       read_enable_q;
  logic [5:0] read_address_q;
  logic       admit;
  logic       hazard;
  logic       sample_read;
  logic       export_read;
  logic [2:0] export_read_q;

  assign admit       = smp_valid_q && ctl_adapt_q && state == ADAPT;
  assign sample_read = admit & ~hazard;

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_write   <= '0;
      read_enable_q <= 1'b0;
    end else begin
      stage_valid   <= {stage_valid[6:0], admit};
      stage_write   <= {stage_write[6:0], sample_read};
      read_enable_q <= sample_read | export_read;
    end
  end

  always_ff @(posedge dsp_clk) begin
    stage_phase[0]  <= smp_phase_q;
    for (int j = 1; j < 7; j++) begin
      stage_phase[j] <= stage_phase[j-1];
    end
    read_address_q  <= sample_read ? smp_phase_q : kxp_phase_q;
    write_address_q <= stage_write[6] ? stage_phase[6] : kld_phase_q;
  end

  // HAZARD CHECK
  // The samples read in the seven cycles before this one write back at
  // edges R to R+6, so they are exactly the pipeline stages 0 to 6.
  always_comb begin
    hazard = 1'b0;
    for (int j = 0; j < 7; j++) begin
      hazard = hazard | (stage_write[j] && stage_phase[j] == smp_phase_q);
    end
  end

  // INPUT STAGE
  logic [NUM_COEFFS-1:0][2:0] products;
  logic [NUM_COEFFS-1:0][2:0] input_products;
  logic [7:0]                 input_sample;
  logic [3:0]                 input_step;
  logic [7:0]                 sample_q [1:3];
  logic [3:0]                 step_q [1:5];
  logic                       input_clk;

  vce_lane_products u_products (
    .symbols  (smp_symbols_q),
    .products (products)
  );

  vce_clock_gate u_input_gate (
    .clk         (dsp_clk),
    .enable      (sample_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_products <= products;
    input_sample   <= smp_sample_q;
    input_step     <= ctl_step_q;
  end

  always_ff @(posedge dsp_clk) begin
    sample_q[1] <= input_sample;
    sample_q[2] <= sample_q[1];
    sample_q[3] <= sample_q[2];
    step_q[1]   <= input_step;
    for (int j = 2; j < 6; j++) begin
      step_q[j] <= step_q[j-1];
    end
  end

  // SLICES
  logic [NUM_SLICES-1:0][23:0] slice_sum;
  logic [NUM_SLICES-1:0][23:0] slice_carry;
  logic [NUM_SLICES-1:0]       slice_saturated;
  logic [63:0]                 slice_capture [0:NUM_SLICES];
  logic [12:0]                 e_step;
  logic                        capture_write;
  logic                        capture_read;
  logic [6:1]                  stage_load;

  assign stage_load = {stage_write[5:2], stage_write[1] | export_read_q[1], stage_write[0]};

  assign slice_capture[NUM_SLICES] = '0;

  for (genvar m = 0; m < NUM_SLICES; m++) begin : g_slice
    vce_lane_slice u_slice (
      .clk           (dsp_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read_enable   (read_enable_q),
      .read_address  (read_address_q),
      .write_address (write_address_q),
      .stage_load    (stage_load),
      .write_update  (stage_write[6]),
      .products      (input_products[4*m +: 4]),
      .pair_sum      (slice_sum[m]),
      .pair_carry    (slice_carry[m]),
      .e_step        (e_step),
      .saturated     (slice_saturated[m]),
      .load_select   (load_select[m]),
      .load_data     (kld_data_q),
      .capture_write (capture_write),
      .capture_read  (capture_read),
      .shift         (kxp_valid),
      .shift_in      (slice_capture[m+1]),
      .capture_data  (slice_capture[m])
    );
  end

  // SUMMING TREE, ERROR AND STEP
  logic [ACC_BITS-1:0]   tree_sum;
  logic [ACC_BITS-1:0]   tree_carry;
  logic [ACC_BITS-1:0]   tree_sum_q;
  logic [ACC_BITS-1:0]   tree_carry_q;
  logic [ERROR_BITS-1:0] error;
  logic [ERROR_BITS-1:0] error_q [5:7];
  logic                  tree_clk;

  vce_lane_tree u_tree (
    .slice_sum   (slice_sum),
    .slice_carry (slice_carry),
    .sample      (sample_q[3]),
    .sum         (tree_sum),
    .carry       (tree_carry)
  );

  vce_clock_gate u_tree_gate (
    .clk         (dsp_clk),
    .enable      (stage_write[3] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_sum_q   <= tree_sum;
    tree_carry_q <= tree_carry;
  end

  vce_lane_error u_error (
    .sum   (tree_sum_q),
    .carry (tree_carry_q),
    .error (error)
  );

  always_ff @(posedge dsp_clk) begin
    error_q[5] <= error;
    error_q[6] <= error_q[5];
    error_q[7] <= error_q[6];
  end

  vce_lane_step u_step (
    .error  (error_q[5]),
    .step   (step_q[5]),
    .e_step (e_step)
  );

  // UPDATE OUTPUTS
  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      upd_valid     <= 1'b0;
      upd_error     <= '0;
      upd_saturated <= 1'b0;
      upd_hazard    <= 1'b0;
    end else begin
      upd_valid     <= stage_valid[7];
      upd_error     <= stage_write[7] ? error_q[7] : '0;
      upd_saturated <= stage_write[7] & |slice_saturated;
      upd_hazard    <= stage_valid[7] & ~stage_write[7];
    end
  end

  // KERNEL EXPORT
  // A request is served by the next update write of its phase, or by a read
  // of its own when the read port is free and no write of the phase is due.
  logic export_armed;
  logic export_busy;
  logic export_pending;
  logic export_hit;

  always_comb begin
    export_hit = stage_write[7] && write_address_q == kxp_phase_q;
    for (int j = 0; j < 7; j++) begin
      export_hit = export_hit | (stage_write[j] && stage_phase[j] == kxp_phase_q);
    end
  end

  assign export_busy    = |export_read_q | kxp_valid;
  assign export_pending = kxp_req_q & export_armed & ~export_busy;
  assign capture_write  = export_pending && stage_write[7] && write_address_q == kxp_phase_q;
  assign export_read    = export_pending & ~export_hit & ~sample_read & ~kld_fire;
  assign capture_read   = export_read_q[2];
  assign kxp_data       = slice_capture[0];

  always_ff @(posedge dsp_clk) begin
    if (!rst_n) begin
      export_armed  <= 1'b1;
      export_read_q <= '0;
      kxp_valid     <= 1'b0;
      kxp_slice     <= 4'd0;
    end else begin
      export_read_q <= {export_read_q[1:0], export_read};
      if (!kxp_req_q) begin
        export_armed <= 1'b1;
      end else if (capture_write || export_read) begin
        export_armed <= 1'b0;
      end
      if (capture_write || capture_read) begin
        kxp_valid <= 1'b1;
        kxp_slice <= 4'd0;
      end else if (kxp_valid) begin
        kxp_valid <= kxp_slice != 4'(NUM_SLICES - 1);
        kxp_slice <= kxp_slice + 4'd1;
      end
    end
  end

endmodule
