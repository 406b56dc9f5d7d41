// DSP end of register commands, readback status and the per-lane counters.
module vce_status (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,

  // Commands from the crossing
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] cmd_arg,        // bits 15:14 are never used by a command
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cmd_done,
  output logic [31:0] cmd_resp,

  // Kernel I/O
  output logic [3:0]  ctl_req,
  output logic        ctl_adapt,
  output logic [3:0]  ctl_step,
  input  logic [3:0]  ctl_ack,
  output logic [3:0]  load_req,
  output logic [5:0]  load_phase,
  output logic [3:0]  load_slice,
  input  logic [3:0]  load_taken,

  // Readback
  output logic        read_req,
  output logic [1:0]  read_lane,
  output logic [5:0]  read_phase,
  output logic [3:0]  read_slice,
  input  logic        read_done,
  input  logic        read_served,
  input  logic [63:0] read_data,

  // Tables
  output logic [3:0]  stream_req,
  input  logic [3:0]  stream_state,
  input  logic [3:0]  table_complete,

  // Lane updates
  input  logic [3:0]  upd_valid,
  input  logic [8:0]  upd_error [4],
  input  logic [3:0]  upd_saturated,
  input  logic [3:0]  upd_hazard
);

  localparam logic [2:0] OP_CTL  = 3'd0;
  localparam logic [2:0] OP_KLD  = 3'd1;
  localparam logic [2:0] OP_XP   = 3'd2;
  localparam logic [2:0] OP_TBL  = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;

  // COMMAND DECODE
  logic [1:0] cmd_lane;
  logic       is_ctl;
  logic       is_kld;
  logic       is_xp;
  logic       is_tbl;
  logic       is_read;
  logic       xp_busy;
  logic       xp_done;
  logic       xp_withdrawn;

  assign is_ctl  = cmd_valid && (cmd_op == OP_CTL);
  assign is_kld  = cmd_valid && (cmd_op == OP_KLD);
  assign is_xp   = cmd_valid && (cmd_op == OP_XP);
  assign is_tbl  = cmd_valid && (cmd_op == OP_TBL);
  assign is_read = cmd_valid && (cmd_op == OP_READ);

  assign cmd_lane   = is_ctl ? cmd_arg[9:8] : cmd_arg[1:0];
  assign ctl_adapt  = cmd_arg[0];
  assign ctl_step   = cmd_arg[7:4];
  assign load_phase = cmd_arg[13:8];
  assign load_slice = cmd_arg[19:16];

  always_comb begin
    ctl_req  = 4'd0;
    load_req = 4'd0;
    ctl_req[cmd_lane]  = is_ctl;
    load_req[cmd_lane] = is_kld;
  end

  assign stream_req = is_tbl ? cmd_arg[3:0] : 4'd0;

  assign cmd_done = (is_ctl && ctl_ack[cmd_lane])
                  | (is_kld && load_taken[cmd_lane])
                  | (is_xp && !xp_busy)
                  | is_tbl
                  | is_read;

  // READBACK
  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      xp_busy      <= 1'b0;
      xp_done      <= 1'b0;
      xp_withdrawn <= 1'b0;
      read_lane    <= 2'd0;
      read_phase   <= 6'd0;
      read_slice   <= 4'd0;
    end else if (is_xp && !xp_busy) begin
      xp_busy      <= 1'b1;
      xp_done      <= 1'b0;
      xp_withdrawn <= 1'b0;
      read_lane    <= cmd_arg[1:0];
      read_phase   <= cmd_arg[13:8];
      read_slice   <= cmd_arg[19:16];
    end else if (read_done) begin
      xp_busy      <= 1'b0;
      xp_done      <= read_served;
      xp_withdrawn <= !read_served;
    end
  end

  assign read_req = xp_busy;

  // COUNTERS
  logic [31:0] counter [4][4];    // lane, then UPD, HAZ, SAT, ERR_SUM

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic       writeback;
    logic       hazard;
    logic       saturated;
    logic [8:0] magnitude;
    logic [8:0] error_abs;
    logic [32:0] error_sum;

    assign error_abs = upd_error[lane][8] ? 9'(-upd_error[lane]) : upd_error[lane];

    // Registered once so the 32-bit adds start from flops.
    always_ff @(posedge dsp_clk) begin
      if (!dsp_rst_n) begin
        writeback <= 1'b0;
        hazard    <= 1'b0;
        saturated <= 1'b0;
        magnitude <= 9'd0;
      end else begin
        writeback <= upd_valid[lane] && !upd_hazard[lane];
        hazard    <= upd_valid[lane] && upd_hazard[lane];
        saturated <= upd_valid[lane] && !upd_hazard[lane] && upd_saturated[lane];
        magnitude <= (upd_valid[lane] && !upd_hazard[lane]) ? error_abs : 9'd0;
      end
    end

    assign error_sum = {1'b0, counter[lane][3]} + {24'd0, magnitude};

    always_ff @(posedge dsp_clk) begin
      if (!dsp_rst_n) begin
        counter[lane][0] <= '0;
        counter[lane][1] <= '0;
        counter[lane][2] <= '0;
        counter[lane][3] <= '0;
      end else begin
        if (writeback && (counter[lane][0] != '1)) begin
          counter[lane][0] <= counter[lane][0] + 32'd1;
        end
        if (hazard && (counter[lane][1] != '1)) begin
          counter[lane][1] <= counter[lane][1] + 32'd1;
        end
        if (saturated && (counter[lane][2] != '1)) begin
          counter[lane][2] <= counter[lane][2] + 32'd1;
        end
        counter[lane][3] <= error_sum[32] ? '1 : error_sum[31:0];
      end
    end
  end

  // READ SNAPSHOT
  // The crossing registers this value when the read is acknowledged.
  always_comb begin
    cmd_resp = '0;
    if (cmd_arg[6]) begin
      cmd_resp = counter[cmd_arg[3:2]][cmd_arg[1:0]];
    end else begin
      case (cmd_arg[5:0])
        6'h0D: cmd_resp = {29'd0, xp_busy, xp_withdrawn, xp_done};
        6'h0E: cmd_resp = read_data[31:0];
        6'h0F: cmd_resp = read_data[63:32];
        6'h11: cmd_resp = {24'd0, stream_state, table_complete};
        default: ;
      endcase
    end
  end

endmodule
