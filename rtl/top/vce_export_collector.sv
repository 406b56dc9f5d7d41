// Serves one kernel export at a time, for the table builder or a readback.
module vce_export_collector
  import vce_pkg::*;
(
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        scan_en,

  // Table builder
  input  logic        build_req,
  input  logic [1:0]  build_lane,
  input  logic [5:0]  build_phase,
  output logic        build_issue,
  output logic        build_done,
  output logic        build_served,
  output logic [63:0] kernel [NUM_SLICES],

  // Readback
  input  logic        read_req,
  input  logic [1:0]  read_lane,
  input  logic [5:0]  read_phase,
  input  logic [3:0]  read_slice,
  output logic        read_done,
  output logic        read_served,
  output logic [63:0] read_data,

  // Kernel I/O and lanes
  output logic [3:0]  export_req,
  output logic [5:0]  export_phase,
  input  logic [3:0]  export_issue,
  input  logic [3:0]  export_withdrawn,
  input  logic [3:0]  kxp_valid,
  input  logic [3:0]  kxp_slice [4],
  input  logic [63:0] kxp_data [4]
);

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_ISSUE,
    ST_WAIT
  } state_t;

  state_t     state;
  logic       for_read;
  logic [1:0] lane;
  logic [3:0] slice;

  logic        beat_valid;
  logic [3:0]  beat_slice;
  logic [63:0] beat_data;
  logic        last_beat;
  logic        withdrawn;

  assign beat_valid = kxp_valid[lane];
  assign beat_slice = kxp_slice[lane];
  assign beat_data  = kxp_data[lane];
  assign last_beat  = beat_valid && (beat_slice == 4'(NUM_SLICES - 1));
  assign withdrawn  = export_withdrawn[lane];

  // SEQUENCE
  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      state        <= ST_IDLE;
      for_read     <= 1'b0;
      lane         <= 2'd0;
      slice        <= 4'd0;
      export_phase <= 6'd0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (read_req) begin
            state        <= ST_ISSUE;
            for_read     <= 1'b1;
            lane         <= read_lane;
            slice        <= read_slice;
            export_phase <= read_phase;
          end else if (build_req) begin
            state        <= ST_ISSUE;
            for_read     <= 1'b0;
            lane         <= build_lane;
            export_phase <= build_phase;
          end
        end

        ST_ISSUE: begin
          if (export_issue[lane]) begin
            state <= ST_WAIT;
          end
        end

        ST_WAIT: begin
          if (last_beat || withdrawn) begin
            state <= ST_IDLE;
          end
        end

        default: state <= ST_IDLE;
      endcase
    end
  end

  always_comb begin
    export_req = 4'd0;
    if (state == ST_ISSUE) begin
      export_req[lane] = 1'b1;
    end
  end

  assign build_issue  = (state == ST_ISSUE) && !for_read && export_issue[lane];
  assign build_done   = (state == ST_WAIT) && !for_read && (last_beat || withdrawn);
  assign build_served = last_beat;
  assign read_done    = (state == ST_WAIT) && for_read && (last_beat || withdrawn);
  assign read_served  = last_beat;

  // KERNEL BUFFER
  for (genvar index = 0; index < NUM_SLICES; index++) begin : g_slice
    logic slice_clk;

    vce_clock_gate u_gate (
      .clk         (dsp_clk),
      .enable      ((state == ST_WAIT) && !for_read && beat_valid && (beat_slice == 4'(index))),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    logic [63:0] word;

    always_ff @(posedge slice_clk) begin
      word <= beat_data;
    end

    assign kernel[index] = word;
  end

  // READBACK DATA
  logic read_clk;

  vce_clock_gate u_read_gate (
    .clk         (dsp_clk),
    .enable      (((state == ST_WAIT) && for_read && beat_valid && (beat_slice == slice)) || !dsp_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!dsp_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= beat_data;
    end
  end

endmodule
