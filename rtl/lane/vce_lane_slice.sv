// Kernel slice: one macro with its read, delay, term, update and capture registers.
module vce_lane_slice (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // MACRO PORTS
  input  logic             read_enable,
  input  logic [5:0]       read_address,
  input  logic [5:0]       write_address,

  // PIPELINE
  input  logic [6:1]       stage_load,      // load enable of the stage registers
  input  logic             write_update,    // update write-back at the next edge
  input  logic [3:0][2:0]  products,        // stage 0
  output logic [23:0]      pair_sum,
  output logic [23:0]      pair_carry,
  input  logic [12:0]      e_step,          // registered here at R+5
  output logic             saturated,

  // LOAD
  input  logic             load_select,
  input  logic [63:0]      load_data,

  // EXPORT
  input  logic             capture_write,
  input  logic             capture_read,
  input  logic             shift,
  input  logic [63:0]      shift_in,
  output logic [63:0]      capture_data
);

  // CLOCK GATES
  logic [6:1] stage_clk;
  logic       write_clk;
  logic       capture_clk;

  for (genvar s = 1; s < 7; s++) begin : g_stage_gate
    vce_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  vce_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_update | load_select | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  vce_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_write | capture_read | shift | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // MACRO
  logic [63:0] read_data;
  logic        write_enable_q;
  logic [63:0] write_data_q;

  vce_kernel_ram u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable_q),
    .write_address (write_address),
    .write_data    (write_data_q)
  );

  // PRODUCT PIPELINE AND DELAY LINE
  // Registers are named after the stage that loads them, R to R+5.
  logic [3:0][2:0] products_read;
  logic [3:0][2:0] products_data;
  logic [3:0][2:0] products_terms;
  logic [3:0][2:0] products_tree;
  logic [3:0][2:0] products_error;
  logic [3:0][2:0] products_step;
  logic [63:0]     read_data_q;
  logic [63:0]     coeff_terms;
  logic [63:0]     coeff_tree;
  logic [63:0]     coeff_error;
  logic [63:0]     coeff_step;

  always_ff @(posedge stage_clk[1]) begin
    products_read <= products;
  end

  always_ff @(posedge stage_clk[2]) begin
    products_data <= products_read;
    read_data_q   <= read_data;
  end

  always_ff @(posedge stage_clk[3]) begin
    products_terms <= products_data;
    coeff_terms    <= read_data_q;
  end

  always_ff @(posedge stage_clk[4]) begin
    products_tree <= products_terms;
    coeff_tree    <= coeff_terms;
  end

  always_ff @(posedge stage_clk[5]) begin
    products_error <= products_tree;
    coeff_error    <= coeff_tree;
  end

  always_ff @(posedge stage_clk[6]) begin
    products_step <= products_error;
    coeff_step    <= coeff_error;
  end

  // TERMS AND SLICE REDUCER
  logic [11:0][23:0] term_rows;
  logic [23:0]       term_sum;
  logic [23:0]       term_carry;

  for (genvar j = 0; j < 4; j++) begin : g_term
    logic [20:0] row_a;
    logic [17:0] row_b;
    logic [15:0] row_c;

    vce_lane_term u_term (
      .coeff   (read_data_q[16*j +: 16]),
      .product (products_data[j]),
      .row_a   (row_a),
      .row_b   (row_b),
      .row_c   (row_c)
    );

    assign term_rows[3*j]   = {3'd0, row_a};
    assign term_rows[3*j+1] = {6'd0, row_b};
    assign term_rows[3*j+2] = {8'd0, row_c};
  end

  // Twelve rows below 2^21 + 2^18 + 2^16 each never reach 2^24.
  vce_lane_reducer #(
    .ROWS  (12),
    .WIDTH (24)
  ) u_reducer (
    .rows  (term_rows),
    .sum   (term_sum),
    .carry (term_carry)
  );

  always_ff @(posedge stage_clk[3]) begin
    pair_sum   <= term_sum;
    pair_carry <= term_carry;
  end

  // UPDATE LANES
  logic [12:0] e_step_q;
  logic [63:0] update_data;
  logic [3:0]  update_saturated;

  always_ff @(posedge stage_clk[6]) e_step_q <= e_step;

  for (genvar j = 0; j < 4; j++) begin : g_update
    vce_lane_update u_update (
      .coeff     (coeff_step[16*j +: 16]),
      .e_step    (e_step_q),
      .product   (products_step[j]),
      .result    (update_data[16*j +: 16]),
      .saturated (update_saturated[j])
    );
  end

  // WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_update | load_select;
    end
  end

  always_ff @(posedge write_clk) begin
    write_data_q <= load_select ? load_data : update_data;
    saturated    <= |update_saturated;
  end

  // EXPORT CAPTURE
  always_ff @(posedge capture_clk) begin
    if (capture_write) begin
      capture_data <= write_data_q;
    end else if (capture_read) begin
      capture_data <= read_data_q;
    end else begin
      capture_data <= shift_in;
    end
  end

endmodule
