// Command crossing from fab_clk to dsp_clk with held data, and the reset synchronizers.
module vce_cdc #(
  parameter int OP_BITS   = 3,
  parameter int ARG_BITS  = 20,
  parameter int DATA_BITS = 64,
  parameter int RESP_BITS = 32
) (
  input  logic                 dsp_clk,
  input  logic                 fab_clk,
  input  logic                 dsp_rst_n_in,
  input  logic                 fab_rst_n_in,
  input  logic                 test_mode,
  input  logic                 scan_en,

  // Synchronized resets
  output logic                 dsp_rst_n,
  output logic                 fab_rst_n,
  output logic                 fab_dsp_rst_n,    // DSP reset seen on fab_clk
  output logic                 fab_xing_rst_n,   // fabric end of the crossing

  // Fabric end
  input  logic                 launch,
  input  logic [OP_BITS-1:0]   launch_op,
  input  logic [ARG_BITS-1:0]  launch_arg,
  input  logic [DATA_BITS-1:0] launch_data,
  output logic                 busy,
  output logic                 resp_valid,
  output logic [RESP_BITS-1:0] resp_data,

  // DSP end
  output logic                 cmd_valid,
  output logic [OP_BITS-1:0]   cmd_op,
  output logic [ARG_BITS-1:0]  cmd_arg,
  output logic [DATA_BITS-1:0] cmd_data,
  input  logic                 cmd_done,
  input  logic [RESP_BITS-1:0] cmd_resp
);

  logic dsp_fab_rst_n;
  logic dsp_xing_rst_n;

  // RESET SYNCHRONIZERS
  vce_reset_sync u_dsp_rst_dsp (
    .clk       (dsp_clk),
    .rst_n_in  (dsp_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (dsp_rst_n)
  );

  vce_reset_sync u_fab_rst_dsp (
    .clk       (dsp_clk),
    .rst_n_in  (fab_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (dsp_fab_rst_n)
  );

  vce_reset_sync u_fab_rst_fab (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_n)
  );

  vce_reset_sync u_dsp_rst_fab (
    .clk       (fab_clk),
    .rst_n_in  (dsp_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (fab_dsp_rst_n)
  );

  // Both ends are held while either reset is asserted. The DSP end leaves
  // reset after four dsp_clk edges and the fabric end after four fab_clk
  // edges, so the receiving end of the command is always released first.
  assign dsp_xing_rst_n = dsp_rst_n & dsp_fab_rst_n;
  assign fab_xing_rst_n = fab_rst_n & fab_dsp_rst_n;

  // FABRIC END
  logic                 req_toggle;
  logic                 ack_toggle;
  logic                 ack_synced;
  logic                 ack_seen;
  logic [OP_BITS-1:0]   source_op;
  logic [ARG_BITS-1:0]  source_arg;
  logic [DATA_BITS-1:0] source_data;
  logic                 source_clk;

  vce_clock_gate u_source_gate (
    .clk         (fab_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_op   <= launch_op;
    source_arg  <= launch_arg;
    source_data <= launch_data;
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_xing_rst_n) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= !req_toggle;
    end
  end

  vce_sync u_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_xing_rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_xing_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
    end
  end

  assign resp_valid = ack_synced != ack_seen;
  assign busy       = req_toggle != ack_seen;

  // DSP END
  logic                 req_synced;
  logic                 req_seen;
  logic                 new_cmd;
  logic                 cmd_clk;
  logic                 resp_clk;
  logic [RESP_BITS-1:0] resp_held;

  vce_sync u_req_sync (
    .clk   (dsp_clk),
    .rst_n (dsp_xing_rst_n),
    .d     (req_toggle),
    .q     (req_synced)
  );

  assign new_cmd = req_synced != req_seen;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_xing_rst_n) begin
      req_seen   <= 1'b0;
      cmd_valid  <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (new_cmd) begin
      req_seen  <= req_synced;
      cmd_valid <= 1'b1;
    end else if (cmd_valid && cmd_done) begin
      cmd_valid  <= 1'b0;
      ack_toggle <= req_seen;
    end
  end

  // The source registers hold still while the toggle is in flight, so the
  // command is captured only on the synchronized toggle. The captured fields
  // have no reset: a load beat offered to a lane keeps its data through a
  // reset of the crossing until the lane path withdraws it, so a reset can
  // never turn it into a beat of zeros.
  vce_clock_gate u_cmd_gate (
    .clk         (dsp_clk),
    .enable      (new_cmd),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_op   <= source_op;
    cmd_arg  <= source_arg;
    cmd_data <= source_data;
  end

  vce_clock_gate u_resp_gate (
    .clk         (dsp_clk),
    .enable      (cmd_valid & cmd_done),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_held <= cmd_resp;
  end

  assign resp_data = resp_held;

endmodule
