// AHB-Lite register slave on fab_clk and the fabric end of register accesses.
module vce_ahb_regs
  import vce_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_xing_rst_n,
  input  logic        fab_dsp_rst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Command crossing
  output logic        launch,
  output logic [2:0]  launch_op,
  output logic [19:0] launch_arg,
  output logic [63:0] launch_data,
  input  logic        busy,
  input  logic        resp_valid,
  input  logic [31:0] resp_data
);

  // COMMANDS
  localparam logic [2:0] OP_CTL  = 3'd0;
  localparam logic [2:0] OP_KLD  = 3'd1;
  localparam logic [2:0] OP_XP   = 3'd2;
  localparam logic [2:0] OP_TBL  = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;

  localparam logic [31:0] ID_VALUE = 32'h5643_4501;

  typedef enum logic [2:0] {
    ST_READY,
    ST_ERROR1,
    ST_ERROR2,
    ST_CTL_WAIT,
    ST_WDATA,
    ST_SEND,
    ST_ACK
  } state_t;

  state_t      state;
  logic [5:0]  word;              // registered haddr[7:2]
  logic        write_pending;     // fabric write in its last data-phase cycle
  logic [2:0]  cmd_op;
  logic [19:0] cmd_arg;
  logic        adapt [4];
  logic [3:0]  step [4];
  logic [31:0] kld_data_lo;
  logic [31:0] kld_data_hi;
  logic [3:0]  ctl_pending;

  // ADDRESS DECODE
  logic        accept;
  logic [6:0]  addr_word;
  logic        addr_ok;
  logic        is_fab;
  logic        is_fab_rw;
  logic        is_dsp_wo;
  logic        is_dsp_ro;
  logic [31:0] fab_read_value;

  // SEQ is taken as NONSEQ, so only htrans[1] is looked at.
  assign accept    = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign addr_word = ahb_haddr[8:2];
  assign addr_ok   = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00) && (ahb_haddr[15:9] == 7'd0);

  always_comb begin
    is_fab    = 1'b0;
    is_fab_rw = 1'b0;
    is_dsp_wo = 1'b0;
    is_dsp_ro = 1'b0;
    if (addr_word[6]) begin
      is_dsp_ro = addr_word[5:4] == 2'b00;
    end else begin
      case (addr_word[5:0])
        6'h00, 6'h01, 6'h02: is_fab = 1'b1;
        6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09: begin
          is_fab    = 1'b1;
          is_fab_rw = 1'b1;
        end
        6'h0A, 6'h0C, 6'h10: is_dsp_wo = 1'b1;
        6'h0D, 6'h0E, 6'h0F, 6'h11: is_dsp_ro = 1'b1;
        default: ;
      endcase
    end
  end

  // A read right behind a write to the same register sees the new value.
  logic bypass;

  assign bypass = write_pending && (word == addr_word[5:0]);

  always_comb begin
    fab_read_value = '0;
    case (addr_word[3:0])
      4'h0: fab_read_value = ID_VALUE;
      4'h1: fab_read_value = {20'd0, 4'd4, 2'd0, 6'(NUM_COEFFS)};
      4'h2: fab_read_value = {30'd0, (busy | (ctl_pending != 4'd0)), !fab_dsp_rst_n};
      4'h4, 4'h5, 4'h6, 4'h7: fab_read_value = {24'd0, step[addr_word[1:0]], 3'd0, adapt[addr_word[1:0]]};
      4'h8: fab_read_value = kld_data_lo;
      4'h9: fab_read_value = kld_data_hi;
      default: ;
    endcase
    if (bypass) begin
      fab_read_value = word[3] ? ahb_hwdata : {24'd0, ahb_hwdata[7:4], 3'd0, ahb_hwdata[0]};
    end
  end

  // WRITE CHECKS
  logic       kld_refused;
  logic       slice_too_big;
  logic       ctl_launch;
  logic       bus_launch;
  logic [1:0] ctl_lane;

  assign slice_too_big = ahb_hwdata[19:16] >= 4'(NUM_SLICES);
  assign kld_refused   = adapt[ahb_hwdata[1:0]] | slice_too_big;

  // Control values go ahead of a waiting bus command because they were issued first.
  always_comb begin
    ctl_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (ctl_pending[lane]) begin
        ctl_lane = 2'(lane);
      end
    end
  end

  assign ctl_launch = fab_xing_rst_n && !busy && (ctl_pending != 4'd0);
  assign bus_launch = fab_xing_rst_n && !busy && (ctl_pending == 4'd0) && (state == ST_SEND) && fab_dsp_rst_n;
  assign launch     = ctl_launch | bus_launch;

  always_comb begin
    if (ctl_launch) begin
      launch_op  = OP_CTL;
      launch_arg = {10'd0, ctl_lane, step[ctl_lane], 3'd0, adapt[ctl_lane]};
    end else begin
      launch_op  = cmd_op;
      launch_arg = cmd_arg;
    end
  end

  assign launch_data = {kld_data_hi, kld_data_lo};

  // TRANSFER STATE
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      state         <= ST_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
      word          <= '0;
      write_pending <= 1'b0;
      cmd_op        <= OP_READ;
      cmd_arg       <= '0;
    end else begin
      write_pending <= 1'b0;

      case (state)
        ST_READY, ST_ERROR2: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          state         <= ST_READY;
          if (accept) begin
            word       <= addr_word[5:0];
            cmd_op     <= OP_READ;
            cmd_arg    <= {13'd0, addr_word};
            ahb_hrdata <= '0;
            if (!addr_ok || !(is_fab || is_dsp_wo || is_dsp_ro)) begin
              state         <= ST_ERROR1;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if ((is_dsp_wo || is_dsp_ro) && !fab_dsp_rst_n) begin
              state         <= ST_ERROR1;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (is_fab && !ahb_hwrite) begin
              ahb_hrdata <= fab_read_value;
            end else if (is_fab_rw && ahb_hwrite) begin
              if (!addr_word[3] && busy) begin
                state         <= ST_CTL_WAIT;
                ahb_hreadyout <= 1'b0;
              end else begin
                write_pending <= 1'b1;
              end
            end else if (is_dsp_wo && ahb_hwrite) begin
              state         <= ST_WDATA;
              ahb_hreadyout <= 1'b0;
            end else if (is_dsp_ro && !ahb_hwrite) begin
              state         <= ST_SEND;
              ahb_hreadyout <= 1'b0;
            end
          end
        end

        ST_ERROR1: begin
          state         <= ST_ERROR2;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end

        ST_CTL_WAIT: begin
          if (!busy) begin
            state         <= ST_READY;
            ahb_hreadyout <= 1'b1;
          end
        end

        ST_WDATA: begin
          cmd_arg <= ahb_hwdata[19:0];
          case (word)
            6'h0A: cmd_op <= OP_KLD;
            6'h0C: cmd_op <= OP_XP;
            default: cmd_op <= OP_TBL;
          endcase
          if (!fab_dsp_rst_n
              || ((word == 6'h0A) && kld_refused)
              || ((word == 6'h0C) && slice_too_big)) begin
            state     <= ST_ERROR1;
            ahb_hresp <= 1'b1;
          end else begin
            state <= ST_SEND;
          end
        end

        ST_SEND: begin
          if (!fab_dsp_rst_n) begin
            state     <= ST_ERROR1;
            ahb_hresp <= 1'b1;
          end else if (bus_launch) begin
            state <= ST_ACK;
          end
        end

        ST_ACK: begin
          if (!fab_dsp_rst_n) begin
            state     <= ST_ERROR1;
            ahb_hresp <= 1'b1;
          end else if (resp_valid) begin
            state         <= ST_READY;
            ahb_hreadyout <= 1'b1;
            if (cmd_op == OP_READ) begin
              ahb_hrdata <= resp_data;
            end
          end
        end

        default: begin
          state         <= ST_READY;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
        end
      endcase
    end
  end

  // FABRIC REGISTERS
  // A lane control write lands at the end of its data phase, or at the end of
  // its wait when a command was in flight.
  logic       ctl_write;
  logic [1:0] write_lane;

  assign write_lane = word[1:0];
  assign ctl_write  = (write_pending && (word[3:2] == 2'b01)) || ((state == ST_CTL_WAIT) && !busy);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        adapt[lane] <= 1'b0;
        step[lane]  <= 4'd0;
      end
    end else if (ctl_write) begin
      adapt[write_lane] <= ahb_hwdata[0];
      step[write_lane]  <= ahb_hwdata[7:4];
    end
  end

  logic data_lo_clk;
  logic data_hi_clk;

  vce_clock_gate u_data_lo_gate (
    .clk         (fab_clk),
    .enable      ((write_pending && (word == 6'h08)) || !fab_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_lo_clk)
  );

  vce_clock_gate u_data_hi_gate (
    .clk         (fab_clk),
    .enable      ((write_pending && (word == 6'h09)) || !fab_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_hi_clk)
  );

  always_ff @(posedge data_lo_clk) begin
    if (!fab_rst_n) begin
      kld_data_lo <= '0;
    end else begin
      kld_data_lo <= ahb_hwdata;
    end
  end

  always_ff @(posedge data_hi_clk) begin
    if (!fab_rst_n) begin
      kld_data_hi <= '0;
    end else begin
      kld_data_hi <= ahb_hwdata;
    end
  end

  // Every control value is sent again when the crossing leaves reset.
  always_ff @(posedge fab_clk) begin
    if (!fab_xing_rst_n) begin
      ctl_pending <= 4'b1111;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (ctl_write && (write_lane == 2'(lane))) begin
          ctl_pending[lane] <= 1'b1;
        end else if (ctl_launch && (ctl_lane == 2'(lane))) begin
          ctl_pending[lane] <= 1'b0;
        end
      end
    end
  end

endmodule
