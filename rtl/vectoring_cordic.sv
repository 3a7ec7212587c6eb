// Vectoring CORDIC
module vectoring_cordic (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        start,
  input  logic [31:0] real_in,
  input  logic [31:0] imaginary_in,
  output logic        busy,
  output logic [34:0] magnitude,
  output logic [15:0] angle
);

  typedef enum logic [1:0] {
    STEP_SHIFT_Y,
    STEP_ADD_X,
    STEP_ADD_Y
  } step_t;

  logic signed [34:0] x;
  logic signed [34:0] y;
  logic [15:0]        angle_sum;
  logic [3:0]         iteration;
  step_t              step;
  logic signed [34:0] x_start;
  logic signed [34:0] y_start;
  logic signed [34:0] shifted;
  logic signed [34:0] shift_source;
  logic signed [34:0] add_source;
  logic               subtract;
  logic signed [34:0] add_result;
  logic               rotate_down;
  logic [15:0]        arctangent;
  logic               adding_x;

  assign x_start = 35'(signed'(real_in));
  assign y_start = 35'(signed'(imaginary_in));

  // atan(2^-i) in units of 2^-16 turn
  always_comb begin
    case (iteration)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      4'd11: arctangent = 16'd5;
      4'd12: arctangent = 16'd3;
      4'd13: arctangent = 16'd1;
      4'd14: arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  end

  // An iteration takes three cycles: y >> i, then x += (y >> i) while x >> i is shifted, then
  // y -= (x >> i). One shifter and one adder serve both, and no path holds both.
  // adding_x is step == STEP_ADD_X kept in a register of its own, so that the adder's operand select
  // starts at a flip-flop and not at a decoder.
  assign rotate_down = y >= 0;
  assign shift_source = step == STEP_SHIFT_Y ? y : x;
  assign add_source = adding_x ? x : y;
  assign subtract = adding_x ? !rotate_down : rotate_down;
  assign add_result = subtract ? add_source - shifted : add_source + shifted;

  always_ff @(posedge clock) begin
    shifted <= shift_source >>> iteration;
  end

  // fold the left half plane, then rotate towards the x axis
  logic x_load;
  logic y_load;
  logic x_clock;
  logic y_clock;

  assign x_load = start || (busy && adding_x);
  assign y_load = start || (busy && step == STEP_ADD_Y);

  clock_gate u_x_gate (
    .clock       (clock),
    .enable      (x_load),
    .test_enable (scan_enable),
    .gated_clock (x_clock)
  );

  clock_gate u_y_gate (
    .clock       (clock),
    .enable      (y_load),
    .test_enable (scan_enable),
    .gated_clock (y_clock)
  );

  always_ff @(posedge x_clock) begin
    if (!start) begin
      x <= add_result;
    end else if (x_start < 0) begin
      x <= -x_start;
    end else begin
      x <= x_start;
    end
  end

  always_ff @(posedge y_clock) begin
    if (!start) begin
      y <= add_result;
      angle_sum <= rotate_down ? angle_sum + arctangent : angle_sum - arctangent;
    end else if (x_start < 0) begin
      y <= -y_start;
      angle_sum <= 16'd32768;
    end else begin
      y <= y_start;
      angle_sum <= 16'd0;
    end
  end

  // sixteen iterations
  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
      step <= STEP_SHIFT_Y;
      adding_x <= 1'b0;
      iteration <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= STEP_SHIFT_Y;
      adding_x <= 1'b0;
      iteration <= '0;
    end else if (busy) begin
      case (step)
        STEP_SHIFT_Y: begin
          step <= STEP_ADD_X;
          adding_x <= 1'b1;
        end
        STEP_ADD_X: begin
          step <= STEP_ADD_Y;
          adding_x <= 1'b0;
        end
        default: begin
          step <= STEP_SHIFT_Y;
          adding_x <= 1'b0;
          iteration <= iteration + 4'd1;
          busy <= iteration != 4'd15;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (adding_x == (step == STEP_ADD_X))
        else $error("vectoring_cordic: adding_x differs from the step");
    end
  end

  assign magnitude = x;
  assign angle = angle_sum;

endmodule
