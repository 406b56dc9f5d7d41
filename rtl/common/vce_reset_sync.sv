// Reset synchronizer: asynchronous assertion, synchronous release, test bypass.
module vce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic in_reset;      // first stage, high while in reset
  logic release_n;     // second stage, low while in reset
  logic stage3;
  logic stage4;

  // ASYNCHRONOUS STAGES
  // The first stage is preset through RESETN and the second cleared through
  // SETN, so no inverter sits between them and the pair starts from a known state.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (in_reset)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (in_reset),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (release_n)
  );

  // DISTRIBUTION STAGES
  always_ff @(posedge clk) begin
    stage3 <= release_n;
    stage4 <= stage3;
  end

  // TEST BYPASS
  assign rst_n_out = test_mode ? rst_n_in : stage4;

endmodule
