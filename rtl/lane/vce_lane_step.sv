// Step unit: 16 * err scaled by 2^-step, rounded half away from zero.
module vce_lane_step (
  input  logic [8:0]  error,
  input  logic [3:0]  step,
  output logic [12:0] e_step
);

  // A negative value takes one less than half, which rounds its magnitude
  // half up under the arithmetic shift.
  logic        [15:0] bias;
  logic signed [15:0] rounded;

  assign bias    = step == 4'd0 ? 16'd0 : (16'd1 << (step - 4'd1)) - {15'd0, error[8]};
  assign rounded = {{3{error[8]}}, error, 4'd0} + bias;
  assign e_step  = 13'(rounded >>> step);

endmodule
