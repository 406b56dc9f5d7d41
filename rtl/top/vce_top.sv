// Top level: register slave, crossing, table builder and four lanes.
module vce_top
  import vce_pkg::*;
(
  // Clocks and resets
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // Burst type and protection are ignored by this slave.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  // The top's own chains 16 to 19 are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,

  // Lane 0
  input  logic        lane0_smp_valid,
  input  logic [7:0]  lane0_smp_sample,
  input  logic [5:0]  lane0_smp_phase,
  input  logic [31:0] lane0_smp_symbols,
  output logic        lane0_tbl_valid,
  input  logic        lane0_tbl_ready,
  output logic [63:0] lane0_tbl_data,
  output logic        lane0_tbl_last,

  // Lane 1
  input  logic        lane1_smp_valid,
  input  logic [7:0]  lane1_smp_sample,
  input  logic [5:0]  lane1_smp_phase,
  input  logic [31:0] lane1_smp_symbols,
  output logic        lane1_tbl_valid,
  input  logic        lane1_tbl_ready,
  output logic [63:0] lane1_tbl_data,
  output logic        lane1_tbl_last,

  // Lane 2
  input  logic        lane2_smp_valid,
  input  logic [7:0]  lane2_smp_sample,
  input  logic [5:0]  lane2_smp_phase,
  input  logic [31:0] lane2_smp_symbols,
  output logic        lane2_tbl_valid,
  input  logic        lane2_tbl_ready,
  output logic [63:0] lane2_tbl_data,
  output logic        lane2_tbl_last,

  // Lane 3
  input  logic        lane3_smp_valid,
  input  logic [7:0]  lane3_smp_sample,
  input  logic [5:0]  lane3_smp_phase,
  input  logic [31:0] lane3_smp_symbols,
  output logic        lane3_tbl_valid,
  input  logic        lane3_tbl_ready,
  output logic [63:0] lane3_tbl_data,
  output logic        lane3_tbl_last
);

  // RESETS AND CROSSING
  logic        dsp_reset_n;
  logic        fab_reset_n;
  logic        fab_dsp_reset_n;
  logic        fab_xing_reset_n;
  logic        launch;
  logic [2:0]  launch_op;
  logic [19:0] launch_arg;
  logic [63:0] launch_data;
  logic        cmd_busy;
  logic        resp_valid;
  logic [31:0] resp_data;
  logic        cmd_valid;
  logic [2:0]  cmd_op;
  logic [19:0] cmd_arg;
  logic [63:0] cmd_data;
  logic        cmd_done;
  logic [31:0] cmd_resp;

  vce_cdc u_cdc (
    .dsp_clk        (dsp_clk),
    .fab_clk        (fab_clk),
    .dsp_rst_n_in   (dsp_rst_n),
    .fab_rst_n_in   (fab_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .dsp_rst_n      (dsp_reset_n),
    .fab_rst_n      (fab_reset_n),
    .fab_dsp_rst_n  (fab_dsp_reset_n),
    .fab_xing_rst_n (fab_xing_reset_n),
    .launch         (launch),
    .launch_op      (launch_op),
    .launch_arg     (launch_arg),
    .launch_data    (launch_data),
    .busy           (cmd_busy),
    .resp_valid     (resp_valid),
    .resp_data      (resp_data),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_arg        (cmd_arg),
    .cmd_data       (cmd_data),
    .cmd_done       (cmd_done),
    .cmd_resp       (cmd_resp)
  );

  // REGISTER SLAVE
  vce_ahb_regs u_ahb_regs (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_reset_n),
    .fab_xing_rst_n (fab_xing_reset_n),
    .fab_dsp_rst_n  (fab_dsp_reset_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .launch         (launch),
    .launch_op      (launch_op),
    .launch_arg     (launch_arg),
    .launch_data    (launch_data),
    .busy           (cmd_busy),
    .resp_valid     (resp_valid),
    .resp_data      (resp_data)
  );

  // LANE-SIDE SIGNALS
  logic        smp_valid     [4];
  logic [7:0]  smp_sample    [4];
  logic [5:0]  smp_phase     [4];
  logic [31:0] smp_symbols   [4];
  logic        tbl_valid     [4];
  logic        tbl_ready     [4];
  logic [63:0] tbl_data      [4];
  logic        tbl_last      [4];
  logic [3:0]  kxp_valid;
  logic [3:0]  kxp_slice     [4];
  logic [63:0] kxp_data      [4];
  logic [3:0]  upd_valid;
  logic [8:0]  upd_error     [4];
  logic [3:0]  upd_saturated;
  logic [3:0]  upd_hazard;

  assign smp_valid[0]        = lane0_smp_valid;
  assign smp_sample[0]       = lane0_smp_sample;
  assign smp_phase[0]        = lane0_smp_phase;
  assign smp_symbols[0]      = lane0_smp_symbols;
  assign tbl_ready[0]        = lane0_tbl_ready;
  assign lane0_tbl_valid     = tbl_valid[0];
  assign lane0_tbl_data      = tbl_data[0];
  assign lane0_tbl_last      = tbl_last[0];
  assign smp_valid[1]        = lane1_smp_valid;
  assign smp_sample[1]       = lane1_smp_sample;
  assign smp_phase[1]        = lane1_smp_phase;
  assign smp_symbols[1]      = lane1_smp_symbols;
  assign tbl_ready[1]        = lane1_tbl_ready;
  assign lane1_tbl_valid     = tbl_valid[1];
  assign lane1_tbl_data      = tbl_data[1];
  assign lane1_tbl_last      = tbl_last[1];
  assign smp_valid[2]        = lane2_smp_valid;
  assign smp_sample[2]       = lane2_smp_sample;
  assign smp_phase[2]        = lane2_smp_phase;
  assign smp_symbols[2]      = lane2_smp_symbols;
  assign tbl_ready[2]        = lane2_tbl_ready;
  assign lane2_tbl_valid     = tbl_valid[2];
  assign lane2_tbl_data      = tbl_data[2];
  assign lane2_tbl_last      = tbl_last[2];
  assign smp_valid[3]        = lane3_smp_valid;
  assign smp_sample[3]       = lane3_smp_sample;
  assign smp_phase[3]        = lane3_smp_phase;
  assign smp_symbols[3]      = lane3_smp_symbols;
  assign tbl_ready[3]        = lane3_tbl_ready;
  assign lane3_tbl_valid     = tbl_valid[3];
  assign lane3_tbl_data      = tbl_data[3];
  assign lane3_tbl_last      = tbl_last[3];

  // DSP-SIDE REGISTERS AND COUNTERS
  logic [3:0]  ctl_req;
  logic        ctl_adapt_value;
  logic [3:0]  ctl_step_value;
  logic [3:0]  ctl_ack;
  logic [3:0]  load_req;
  logic [5:0]  load_phase;
  logic [3:0]  load_slice;
  logic [3:0]  load_taken;
  logic        read_req;
  logic [1:0]  read_lane;
  logic [5:0]  read_phase;
  logic [3:0]  read_slice;
  logic        read_done;
  logic        read_served;
  logic [63:0] read_data;
  logic [3:0]  stream_req;
  logic [3:0]  stream_state;
  logic [3:0]  stream_running;
  logic [6:0]  sent_phases [4];
  logic [3:0]  table_complete;
  logic [3:0]  builder_visit;

  vce_status u_status (
    .dsp_clk        (dsp_clk),
    .dsp_rst_n      (dsp_reset_n),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_arg        (cmd_arg),
    .cmd_done       (cmd_done),
    .cmd_resp       (cmd_resp),
    .ctl_req        (ctl_req),
    .ctl_adapt      (ctl_adapt_value),
    .ctl_step       (ctl_step_value),
    .ctl_ack        (ctl_ack),
    .load_req       (load_req),
    .load_phase     (load_phase),
    .load_slice     (load_slice),
    .load_taken     (load_taken),
    .read_req       (read_req),
    .read_lane      (read_lane),
    .read_phase     (read_phase),
    .read_slice     (read_slice),
    .read_done      (read_done),
    .read_served    (read_served),
    .read_data      (read_data),
    .stream_req     (stream_req),
    .stream_state   (stream_state),
    .table_complete (table_complete),
    .upd_valid      (upd_valid),
    .upd_error      (upd_error),
    .upd_saturated  (upd_saturated),
    .upd_hazard     (upd_hazard)
  );

  // EXPORT COLLECTOR
  logic        build_req;
  logic [1:0]  build_lane;
  logic [5:0]  build_phase;
  logic        build_issue;
  logic        build_done;
  logic        build_served;
  logic [63:0] kernel [NUM_SLICES];
  logic [3:0]  export_req;
  logic [5:0]  export_phase;
  logic [3:0]  export_issue;
  logic [3:0]  export_withdrawn;

  vce_export_collector u_export_collector (
    .dsp_clk          (dsp_clk),
    .dsp_rst_n        (dsp_reset_n),
    .scan_en          (scan_en),
    .build_req        (build_req),
    .build_lane       (build_lane),
    .build_phase      (build_phase),
    .build_issue      (build_issue),
    .build_done       (build_done),
    .build_served     (build_served),
    .kernel           (kernel),
    .read_req         (read_req),
    .read_lane        (read_lane),
    .read_phase       (read_phase),
    .read_slice       (read_slice),
    .read_done        (read_done),
    .read_served      (read_served),
    .read_data        (read_data),
    .export_req       (export_req),
    .export_phase     (export_phase),
    .export_issue     (export_issue),
    .export_withdrawn (export_withdrawn),
    .kxp_valid        (kxp_valid),
    .kxp_slice        (kxp_slice),
    .kxp_data         (kxp_data)
  );

  // TABLE BUILDER
  logic [3:0]   write_en;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  vce_table_builder u_table_builder (
    .dsp_clk        (dsp_clk),
    .dsp_rst_n      (dsp_reset_n),
    .scan_en        (scan_en),
    .build_req      (build_req),
    .build_lane     (build_lane),
    .build_phase    (build_phase),
    .build_issue    (build_issue),
    .build_done     (build_done),
    .build_served   (build_served),
    .kernel         (kernel),
    .load_taken     (load_taken),
    .stream_running (stream_running),
    .sent_phases    (sent_phases),
    .table_complete (table_complete),
    .builder_visit  (builder_visit),
    .write_en       (write_en),
    .write_addr     (write_addr),
    .write_data     (write_data)
  );

  // LANE 0
  logic         ctl_adapt_0;
  logic [3:0]   ctl_step_0;
  logic         kld_valid_0;
  logic         kld_ready_0;
  logic         kxp_req_0;
  logic         read_req_0;
  logic [7:0]   read_addr_0;
  logic         read_grant_0;
  logic [127:0] read_word_0;

  vce_kernel_io u_kernel_io0 (
    .dsp_clk          (dsp_clk),
    .dsp_rst_n        (dsp_reset_n),
    .ctl_req          (ctl_req[0]),
    .ctl_adapt_in     (ctl_adapt_value),
    .ctl_step_in      (ctl_step_value),
    .ctl_ack          (ctl_ack[0]),
    .load_req         (load_req[0]),
    .load_taken       (load_taken[0]),
    .export_req       (export_req[0]),
    .export_issue     (export_issue[0]),
    .export_withdrawn (export_withdrawn[0]),
    .table_complete   (table_complete[0]),
    .ctl_adapt        (ctl_adapt_0),
    .ctl_step         (ctl_step_0),
    .kld_valid        (kld_valid_0),
    .kld_ready        (kld_ready_0),
    .kxp_req          (kxp_req_0),
    .kxp_valid        (kxp_valid[0])
  );

  vce_lane u_lane0 (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_reset_n),
    .smp_valid     (smp_valid[0]),
    .smp_sample    (smp_sample[0]),
    .smp_phase     (smp_phase[0]),
    .smp_symbols   (smp_symbols[0]),
    .ctl_adapt     (ctl_adapt_0),
    .ctl_step      (ctl_step_0),
    .kld_valid     (kld_valid_0),
    .kld_ready     (kld_ready_0),
    .kld_phase     (load_phase),
    .kld_slice     (load_slice),
    .kld_data      (cmd_data),
    .kxp_req       (kxp_req_0),
    .kxp_phase     (export_phase),
    .kxp_valid     (kxp_valid[0]),
    .kxp_slice     (kxp_slice[0]),
    .kxp_data      (kxp_data[0]),
    .upd_valid     (upd_valid[0]),
    .upd_error     (upd_error[0]),
    .upd_saturated (upd_saturated[0]),
    .upd_hazard    (upd_hazard[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  vce_table_store u_table_store0 (
    .dsp_clk    (dsp_clk),
    .write_en   (write_en[0]),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_req   (read_req_0),
    .read_addr  (read_addr_0),
    .read_grant (read_grant_0),
    .read_data  (read_word_0)
  );

  vce_table_port u_table_port0 (
    .dsp_clk        (dsp_clk),
    .dsp_rst_n      (dsp_reset_n),
    .scan_en        (scan_en),
    .stream_req     (stream_req[0]),
    .table_complete (table_complete[0]),
    .builder_visit  (builder_visit[0]),
    .stream_state   (stream_state[0]),
    .running        (stream_running[0]),
    .sent_phases    (sent_phases[0]),
    .read_req       (read_req_0),
    .read_addr      (read_addr_0),
    .read_grant     (read_grant_0),
    .read_data      (read_word_0),
    .tbl_valid      (tbl_valid[0]),
    .tbl_ready      (tbl_ready[0]),
    .tbl_data       (tbl_data[0]),
    .tbl_last       (tbl_last[0])
  );

  // LANE 1
  logic         ctl_adapt_1;
  logic [3:0]   ctl_step_1;
  logic         kld_valid_1;
  logic         kld_ready_1;
  logic         kxp_req_1;
  logic         read_req_1;
  logic [7:0]   read_addr_1;
  logic         read_grant_1;
  logic [127:0] read_word_1;

  vce_kernel_io u_kernel_io1 (
    .dsp_clk          (dsp_clk),
    .dsp_rst_n        (dsp_reset_n),
    .ctl_req          (ctl_req[1]),
    .ctl_adapt_in     (ctl_adapt_value),
    .ctl_step_in      (ctl_step_value),
    .ctl_ack          (ctl_ack[1]),
    .load_req         (load_req[1]),
    .load_taken       (load_taken[1]),
    .export_req       (export_req[1]),
    .export_issue     (export_issue[1]),
    .export_withdrawn (export_withdrawn[1]),
    .table_complete   (table_complete[1]),
    .ctl_adapt        (ctl_adapt_1),
    .ctl_step         (ctl_step_1),
    .kld_valid        (kld_valid_1),
    .kld_ready        (kld_ready_1),
    .kxp_req          (kxp_req_1),
    .kxp_valid        (kxp_valid[1])
  );

  vce_lane u_lane1 (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_reset_n),
    .smp_valid     (smp_valid[1]),
    .smp_sample    (smp_sample[1]),
    .smp_phase     (smp_phase[1]),
    .smp_symbols   (smp_symbols[1]),
    .ctl_adapt     (ctl_adapt_1),
    .ctl_step      (ctl_step_1),
    .kld_valid     (kld_valid_1),
    .kld_ready     (kld_ready_1),
    .kld_phase     (load_phase),
    .kld_slice     (load_slice),
    .kld_data      (cmd_data),
    .kxp_req       (kxp_req_1),
    .kxp_phase     (export_phase),
    .kxp_valid     (kxp_valid[1]),
    .kxp_slice     (kxp_slice[1]),
    .kxp_data      (kxp_data[1]),
    .upd_valid     (upd_valid[1]),
    .upd_error     (upd_error[1]),
    .upd_saturated (upd_saturated[1]),
    .upd_hazard    (upd_hazard[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  vce_table_store u_table_store1 (
    .dsp_clk    (dsp_clk),
    .write_en   (write_en[1]),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_req   (read_req_1),
    .read_addr  (read_addr_1),
    .read_grant (read_grant_1),
    .read_data  (read_word_1)
  );

  vce_table_port u_table_port1 (
    .dsp_clk        (dsp_clk),
    .dsp_rst_n      (dsp_reset_n),
    .scan_en        (scan_en),
    .stream_req     (stream_req[1]),
    .table_complete (table_complete[1]),
    .builder_visit  (builder_visit[1]),
    .stream_state   (stream_state[1]),
    .running        (stream_running[1]),
    .sent_phases    (sent_phases[1]),
    .read_req       (read_req_1),
    .read_addr      (read_addr_1),
    .read_grant     (read_grant_1),
    .read_data      (read_word_1),
    .tbl_valid      (tbl_valid[1]),
    .tbl_ready      (tbl_ready[1]),
    .tbl_data       (tbl_data[1]),
    .tbl_last       (tbl_last[1])
  );

  // LANE 2
  logic         ctl_adapt_2;
  logic [3:0]   ctl_step_2;
  logic         kld_valid_2;
  logic         kld_ready_2;
  logic         kxp_req_2;
  logic         read_req_2;
  logic [7:0]   read_addr_2;
  logic         read_grant_2;
  logic [127:0] read_word_2;

  vce_kernel_io u_kernel_io2 (
    .dsp_clk          (dsp_clk),
    .dsp_rst_n        (dsp_reset_n),
    .ctl_req          (ctl_req[2]),
    .ctl_adapt_in     (ctl_adapt_value),
    .ctl_step_in      (ctl_step_value),
    .ctl_ack          (ctl_ack[2]),
    .load_req         (load_req[2]),
    .load_taken       (load_taken[2]),
    .export_req       (export_req[2]),
    .export_issue     (export_issue[2]),
    .export_withdrawn (export_withdrawn[2]),
    .table_complete   (table_complete[2]),
    .ctl_adapt        (ctl_adapt_2),
    .ctl_step         (ctl_step_2),
    .kld_valid        (kld_valid_2),
    .kld_ready        (kld_ready_2),
    .kxp_req          (kxp_req_2),
    .kxp_valid        (kxp_valid[2])
  );

  vce_lane u_lane2 (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_reset_n),
    .smp_valid     (smp_valid[2]),
    .smp_sample    (smp_sample[2]),
    .smp_phase     (smp_phase[2]),
    .smp_symbols   (smp_symbols[2]),
    .ctl_adapt     (ctl_adapt_2),
    .ctl_step      (ctl_step_2),
    .kld_valid     (kld_valid_2),
    .kld_ready     (kld_ready_2),
    .kld_phase     (load_phase),
    .kld_slice     (load_slice),
    .kld_data      (cmd_data),
    .kxp_req       (kxp_req_2),
    .kxp_phase     (export_phase),
    .kxp_valid     (kxp_valid[2]),
    .kxp_slice     (kxp_slice[2]),
    .kxp_data      (kxp_data[2]),
    .upd_valid     (upd_valid[2]),
    .upd_error     (upd_error[2]),
    .upd_saturated (upd_saturated[2]),
    .upd_hazard    (upd_hazard[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  vce_table_store u_table_store2 (
    .dsp_clk    (dsp_clk),
    .write_en   (write_en[2]),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_req   (read_req_2),
    .read_addr  (read_addr_2),
    .read_grant (read_grant_2),
    .read_data  (read_word_2)
  );

  vce_table_port u_table_port2 (
    .dsp_clk        (dsp_clk),
    .dsp_rst_n      (dsp_reset_n),
    .scan_en        (scan_en),
    .stream_req     (stream_req[2]),
    .table_complete (table_complete[2]),
    .builder_visit  (builder_visit[2]),
    .stream_state   (stream_state[2]),
    .running        (stream_running[2]),
    .sent_phases    (sent_phases[2]),
    .read_req       (read_req_2),
    .read_addr      (read_addr_2),
    .read_grant     (read_grant_2),
    .read_data      (read_word_2),
    .tbl_valid      (tbl_valid[2]),
    .tbl_ready      (tbl_ready[2]),
    .tbl_data       (tbl_data[2]),
    .tbl_last       (tbl_last[2])
  );

  // LANE 3
  logic         ctl_adapt_3;
  logic [3:0]   ctl_step_3;
  logic         kld_valid_3;
  logic         kld_ready_3;
  logic         kxp_req_3;
  logic         read_req_3;
  logic [7:0]   read_addr_3;
  logic         read_grant_3;
  logic [127:0] read_word_3;

  vce_kernel_io u_kernel_io3 (
    .dsp_clk          (dsp_clk),
    .dsp_rst_n        (dsp_reset_n),
    .ctl_req          (ctl_req[3]),
    .ctl_adapt_in     (ctl_adapt_value),
    .ctl_step_in      (ctl_step_value),
    .ctl_ack          (ctl_ack[3]),
    .load_req         (load_req[3]),
    .load_taken       (load_taken[3]),
    .export_req       (export_req[3]),
    .export_issue     (export_issue[3]),
    .export_withdrawn (export_withdrawn[3]),
    .table_complete   (table_complete[3]),
    .ctl_adapt        (ctl_adapt_3),
    .ctl_step         (ctl_step_3),
    .kld_valid        (kld_valid_3),
    .kld_ready        (kld_ready_3),
    .kxp_req          (kxp_req_3),
    .kxp_valid        (kxp_valid[3])
  );

  vce_lane u_lane3 (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_reset_n),
    .smp_valid     (smp_valid[3]),
    .smp_sample    (smp_sample[3]),
    .smp_phase     (smp_phase[3]),
    .smp_symbols   (smp_symbols[3]),
    .ctl_adapt     (ctl_adapt_3),
    .ctl_step      (ctl_step_3),
    .kld_valid     (kld_valid_3),
    .kld_ready     (kld_ready_3),
    .kld_phase     (load_phase),
    .kld_slice     (load_slice),
    .kld_data      (cmd_data),
    .kxp_req       (kxp_req_3),
    .kxp_phase     (export_phase),
    .kxp_valid     (kxp_valid[3]),
    .kxp_slice     (kxp_slice[3]),
    .kxp_data      (kxp_data[3]),
    .upd_valid     (upd_valid[3]),
    .upd_error     (upd_error[3]),
    .upd_saturated (upd_saturated[3]),
    .upd_hazard    (upd_hazard[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  vce_table_store u_table_store3 (
    .dsp_clk    (dsp_clk),
    .write_en   (write_en[3]),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_req   (read_req_3),
    .read_addr  (read_addr_3),
    .read_grant (read_grant_3),
    .read_data  (read_word_3)
  );

  vce_table_port u_table_port3 (
    .dsp_clk        (dsp_clk),
    .dsp_rst_n      (dsp_reset_n),
    .scan_en        (scan_en),
    .stream_req     (stream_req[3]),
    .table_complete (table_complete[3]),
    .builder_visit  (builder_visit[3]),
    .stream_state   (stream_state[3]),
    .running        (stream_running[3]),
    .sent_phases    (sent_phases[3]),
    .read_req       (read_req_3),
    .read_addr      (read_addr_3),
    .read_grant     (read_grant_3),
    .read_data      (read_word_3),
    .tbl_valid      (tbl_valid[3]),
    .tbl_ready      (tbl_ready[3]),
    .tbl_data       (tbl_data[3]),
    .tbl_last       (tbl_last[3])
  );

  // TOP SCAN CHAINS
  // The flow stitches the top's own chains, so their outputs are tied here.
  assign scan_out[19:16] = 4'd0;

endmodule
