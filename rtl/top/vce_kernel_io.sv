// Ordered path of control values, load beats and export requests for one lane.
module vce_kernel_io (
  input  logic       dsp_clk,
  input  logic       dsp_rst_n,

  // Requests, each held until taken
  input  logic       ctl_req,
  input  logic       ctl_adapt_in,
  input  logic [3:0] ctl_step_in,
  output logic       ctl_ack,
  input  logic       load_req,
  output logic       load_taken,
  input  logic       export_req,
  output logic       export_issue,
  output logic       export_withdrawn,

  input  logic       table_complete,

  // Lane side
  output logic       ctl_adapt,
  output logic [3:0] ctl_step,
  output logic       kld_valid,
  input  logic       kld_ready,
  output logic       kxp_req,
  input  logic       kxp_valid
);

  localparam int WAIT_LIMIT     = 256;
  localparam int GUARD_ANSWERED = 2;
  localparam int GUARD_WITHDRAWN = 16;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_LOAD,
    ST_EXPORT,
    ST_GUARD
  } state_t;

  state_t     state;
  logic       adapt;
  logic [7:0] timer;
  logic       answered;

  assign ctl_ack      = (state == ST_IDLE) && ctl_req;
  assign export_issue = (state == ST_IDLE) && !ctl_req && !load_req && export_req;
  assign load_taken   = kld_valid && kld_ready;

  assign export_withdrawn = (state == ST_GUARD) && (timer == 8'd0) && !answered && !kxp_valid;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      state     <= ST_IDLE;
      adapt     <= 1'b0;
      ctl_step  <= 4'd0;
      kld_valid <= 1'b0;
      kxp_req   <= 1'b0;
      timer     <= 8'd0;
      answered  <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (ctl_req) begin
            adapt    <= ctl_adapt_in;
            ctl_step <= ctl_step_in;
          end else if (load_req) begin
            state     <= ST_LOAD;
            kld_valid <= 1'b1;
          end else if (export_req) begin
            state    <= ST_EXPORT;
            kxp_req  <= 1'b1;
            timer    <= 8'd0;
            answered <= 1'b0;
          end
        end

        // A beat dropped by a reset of the crossing is withdrawn from the lane.
        ST_LOAD: begin
          if (kld_ready || !load_req) begin
            state     <= ST_IDLE;
            kld_valid <= 1'b0;
          end
        end

        ST_EXPORT: begin
          timer <= timer + 8'd1;
          if (kxp_valid) begin
            state    <= ST_GUARD;
            kxp_req  <= 1'b0;
            answered <= 1'b1;
            timer    <= 8'(GUARD_ANSWERED - 1);
          end else if (timer == 8'(WAIT_LIMIT - 1)) begin
            state   <= ST_GUARD;
            kxp_req <= 1'b0;
            timer   <= 8'(GUARD_WITHDRAWN - 1);
          end
        end

        // Beats that start here answer the withdrawn request.
        ST_GUARD: begin
          timer <= timer - 8'd1;
          if (kxp_valid) begin
            answered <= 1'b1;
          end
          if (timer == 8'd0) begin
            state <= ST_IDLE;
          end
        end

        default: state <= ST_IDLE;
      endcase
    end
  end

  assign ctl_adapt = adapt & table_complete;

endmodule
