// Offset tracker
module offset_tracker
  import hanoi_chest_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  scan_enable,
  input  config_snapshot_t      snapshot,
  input  logic                  slot_start,
  input  logic [3:0]            slot_symbol0,
  input  logic [3:0]            slot_symbol1,
  input  logic [1:0]            slot_group_point,
  input  logic                  slot_end,
  output logic                  tracker_busy,
  input  logic                  correlate_valid,
  input  logic                  correlate_point,
  input  logic [1:0]            correlate_pair,
  input  logic                  correlate_frequency,
  input  logic                  correlate_symbol,
  input  logic [1:0][15:0]      correlate_values,
  input  logic                  pilot_length_error,
  input  logic                  descriptor_error,
  output logic [1:0][39:0]      timing_step,
  output logic [1:0][1:0][39:0] symbol_phase,
  output logic [1:0][1:0]       ds_class,
  output logic [1:0][1:0]       doppler_class,
  output logic                  status_request,
  output slot_status_t          status_data
);

  typedef enum logic [3:0] {
    TRACK_IDLE,
    TRACK_PHASE,
    TRACK_ADVANCE,
    TRACK_TIME_VECTOR,
    TRACK_TIME_TEST,
    TRACK_FREQUENCY_STEP,
    TRACK_FREQUENCY_VECTOR,
    TRACK_FREQUENCY_TEST,
    TRACK_TIMING_STEP,
    TRACK_STATUS
  } track_state_t;

  typedef enum logic [1:0] {
    WORK_LOAD,
    WORK_STEP,
    WORK_FINISH
  } work_state_t;

  track_state_t state;
  work_state_t  work_state;
  work_state_t  work_state_next;
  logic [1:0]   index;
  logic         point;
  logic         selected_point;

  // per-point offsets and classes
  logic [1:0][39:0] frequency_step;
  logic [1:0][39:0] frequency_phase;
  logic [1:0]       updated;
  logic             loaded;

  // slot values
  logic [3:0]  first_symbol;
  logic [3:0]  second_symbol;
  logic [16:0] reciprocal;
  logic [1:0]  present;
  logic        length_flag;
  logic        descriptor_flag;

  // R[d] = round(65536 / d), zero without a valid distance
  function automatic logic [16:0] distance_reciprocal(input logic [3:0] first, input logic [3:0] second);
    if (second <= first || second > 4'd13) begin
      return 17'd0;
    end
    case (second - first)
      4'd1: return 17'd65536;
      4'd2: return 17'd32768;
      4'd3: return 17'd21845;
      4'd4: return 17'd16384;
      4'd5: return 17'd13107;
      4'd6: return 17'd10923;
      4'd7: return 17'd9362;
      4'd8: return 17'd8192;
      4'd9: return 17'd7282;
      4'd10: return 17'd6554;
      4'd11: return 17'd5958;
      4'd12: return 17'd5461;
      default: return 17'd5041;
    endcase
  endfunction

  // correlators
  logic [1:0][31:0] time_real;
  logic [1:0][31:0] time_imaginary;
  logic [1:0][31:0] frequency_real;
  logic [1:0][31:0] frequency_imaginary;
  logic [1:0][31:0] power;

  offset_correlator u_correlator (
    .clock               (clock),
    .reset               (reset),
    .scan_enable         (scan_enable),
    .clear               (slot_start),
    .correlate_valid     (correlate_valid),
    .correlate_point     (correlate_point),
    .correlate_pair      (correlate_pair),
    .correlate_frequency (correlate_frequency),
    .correlate_symbol    (correlate_symbol),
    .correlate_values    (correlate_values),
    .time_real           (time_real),
    .time_imaginary      (time_imaginary),
    .frequency_real      (frequency_real),
    .frequency_imaginary (frequency_imaginary),
    .power               (power)
  );

  // angle and magnitude
  logic        vector_start;
  logic        vector_busy;
  logic [31:0] vector_real;
  logic [31:0] vector_imaginary;
  logic [34:0] magnitude;
  logic [15:0] angle;

  assign vector_start = (state == TRACK_TIME_VECTOR || state == TRACK_FREQUENCY_VECTOR) && work_state == WORK_LOAD;

  // Register the correlation one cycle ahead of the start, to keep the state decode off the CORDIC's
  // fold. A time vectoring follows the phase advance or point 0's timing step, which hands over to point 1,
  // and a frequency vectoring follows its point's frequency step.
  logic vector_operand_load;
  logic vector_operand_point;
  logic vector_operand_clock;

  assign vector_operand_load = state == TRACK_ADVANCE || state == TRACK_TIMING_STEP || state == TRACK_FREQUENCY_STEP;
  assign vector_operand_point = point || state == TRACK_TIMING_STEP;

  clock_gate u_vector_operand_gate (
    .clock       (clock),
    .enable      (vector_operand_load),
    .test_enable (scan_enable),
    .gated_clock (vector_operand_clock)
  );

  always_ff @(posedge vector_operand_clock) begin
    if (state == TRACK_FREQUENCY_STEP) begin
      vector_real <= frequency_real[point];
      vector_imaginary <= frequency_imaginary[point];
    end else begin
      vector_real <= time_real[vector_operand_point];
      vector_imaginary <= time_imaginary[vector_operand_point];
    end
  end

  vectoring_cordic u_cordic (
    .clock        (clock),
    .reset        (reset),
    .scan_enable  (scan_enable),
    .start        (vector_start),
    .real_in      (vector_real),
    .imaginary_in (vector_imaginary),
    .busy         (vector_busy),
    .magnitude    (magnitude),
    .angle        (angle)
  );

  // Shared Horner unit: work = 2 work + bit * operand, most significant bit first, then one finishing
  // add (store) or compare. The first bit of a signed multiplier has negative weight. Both operands
  // are registered when an operation loads, since they hold still until its finishing add.
  // Both addends and the carry of the next add are registered one cycle ahead, so that the adder starts
  // at registers; the work register holds the next first addend, shifted unless the next add finishes.
  logic [43:0] first_addend;
  logic [43:0] second_addend;
  logic        addend_carry;
  logic [22:0] multiplier;
  logic [4:0]  step_count;
  logic [23:0] multiplier_start;
  logic [4:0]  step_total;
  logic [43:0] step_start;
  logic [43:0] finish_start;
  logic [43:0] step_operand;
  logic [43:0] finish_operand;
  logic [43:0] work_sum;
  logic        finishing;
  logic        loading;
  logic        finish_next;
  logic        bit_next;
  logic        negative_next;
  logic [43:0] second_addend_next;
  logic        passes;
  logic [7:0]  threshold;
  logic [7:0]  ds_threshold;
  logic [7:0]  time_threshold;
  logic [3:0]  phase_symbol;

  // operands of the current operation
  assign selected_point = state == TRACK_PHASE ? index[1] : (state == TRACK_ADVANCE ? index[0] : point);
  assign ds_threshold = index[1] ? snapshot.ds_threshold[2]
                      : (index[0] ? snapshot.ds_threshold[1] : snapshot.ds_threshold[0]);
  assign time_threshold = index[1] ? (index[0] ? snapshot.doppler_threshold[2] : snapshot.doppler_threshold[1])
                        : (index[0] ? snapshot.doppler_threshold[0] : snapshot.update_threshold);
  assign threshold = state == TRACK_FREQUENCY_TEST ? ds_threshold : time_threshold;
  assign phase_symbol = index[0] ? second_symbol : first_symbol;

  always_comb begin
    multiplier_start = '0;
    step_total = 5'd4;
    step_start = 44'(frequency_step[selected_point]);
    finish_start = 44'(frequency_phase[selected_point]);
    case (state)
      TRACK_PHASE: begin
        multiplier_start = {phase_symbol, 20'd0};
      end
      TRACK_ADVANCE: begin
        multiplier_start = {4'd14, 20'd0};
      end
      TRACK_TIME_TEST, TRACK_FREQUENCY_TEST: begin
        multiplier_start = {threshold, 16'd0};
        step_total = 5'd8;
        step_start = 44'(signed'(power[selected_point]));
        finish_start = ~(44'(signed'(magnitude)) << 8);
      end
      TRACK_FREQUENCY_STEP: begin
        multiplier_start = {angle, 8'd0};
        step_total = 5'd24;
        step_start = 44'(reciprocal);
        finish_start = 44'(frequency_step[selected_point]);
      end
      TRACK_TIMING_STEP: begin
        multiplier_start = 24'h800000;
        step_total = 5'd23;
        step_start = 44'(signed'(angle));
        finish_start = 44'(timing_step[selected_point]);
      end
      default: begin
      end
    endcase
  end

  // operation of the next cycle
  // A negated step is only the first step of a frequency step, which follows its load.
  assign finishing = work_state == WORK_FINISH;
  assign loading = work_state == WORK_LOAD;
  assign finish_next = work_state_next == WORK_FINISH;
  assign bit_next = loading ? multiplier_start[23] : multiplier[22];
  assign negative_next = loading && state == TRACK_FREQUENCY_STEP;

  always_comb begin
    if (finish_next) begin
      second_addend_next = finish_operand;
    end else if (!bit_next) begin
      second_addend_next = '0;
    end else if (negative_next) begin
      second_addend_next = ~step_start;
    end else if (loading) begin
      second_addend_next = step_start;
    end else begin
      second_addend_next = step_operand;
    end
  end

  // one add a cycle
  assign work_sum = first_addend + second_addend + {43'd0, addend_carry};
  assign passes = work_sum[43];

  // The step registers also move in the finishing cycle; the next operation reloads them.
  always_ff @(posedge clock) begin
    if (loading) begin
      first_addend <= '0;
      multiplier <= multiplier_start[22:0];
      step_count <= step_total - 5'd1;
    end else begin
      first_addend <= finish_next ? work_sum : {work_sum[42:0], 1'b0};
      multiplier <= {multiplier[21:0], 1'b0};
      step_count <= step_count - 5'd1;
    end
    second_addend <= second_addend_next;
    addend_carry <= !finish_next && bit_next && negative_next;
  end

  logic operand_clock;

  clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (work_state == WORK_LOAD),
    .test_enable (scan_enable),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    step_operand <= step_start;
    finish_operand <= finish_start;
  end

  // update decision and class counts
  logic       update;
  logic [1:0] ds_count;
  logic [1:0] doppler_count;

  always_ff @(posedge clock) begin
    if (state == TRACK_TIME_VECTOR) begin
      ds_count <= '0;
      doppler_count <= '0;
    end else if (finishing && state == TRACK_TIME_TEST) begin
      if (index == 2'd0) begin
        update <= present[point] && power[point] != 32'd0 && passes;
      end else begin
        doppler_count <= doppler_count + 2'(!passes);
      end
    end else if (finishing && state == TRACK_FREQUENCY_TEST) begin
      ds_count <= ds_count + 2'(!passes);
    end
  end

  // Sequence. At the slot end the phase advance of both points comes first; it takes longer than the
  // four cycles that the correlators need after the last item, so the vectoring reads settled sums.
  always_comb begin
    work_state_next = work_state;
    case (state)
      TRACK_IDLE: begin
        work_state_next = WORK_LOAD;
      end
      TRACK_TIME_VECTOR, TRACK_FREQUENCY_VECTOR: begin
        if (work_state == WORK_LOAD) begin
          work_state_next = WORK_STEP;
        end else if (!vector_busy) begin
          work_state_next = WORK_LOAD;
        end
      end
      TRACK_STATUS: begin
      end
      default: begin
        if (work_state == WORK_LOAD) begin
          work_state_next = WORK_STEP;
        end else if (work_state == WORK_STEP) begin
          if (step_count == 5'd0) begin
            work_state_next = WORK_FINISH;
          end
        end else begin
          work_state_next = WORK_LOAD;
        end
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= TRACK_IDLE;
      work_state <= WORK_LOAD;
      index <= '0;
      point <= 1'b0;
    end else begin
      work_state <= work_state_next;
      case (state)
        TRACK_IDLE: begin
          index <= '0;
          point <= 1'b0;
          if (slot_start) begin
            state <= TRACK_PHASE;
          end else if (slot_end) begin
            state <= TRACK_ADVANCE;
          end
        end
        TRACK_TIME_VECTOR, TRACK_FREQUENCY_VECTOR: begin
          if (work_state != WORK_LOAD && !vector_busy) begin
            index <= '0;
            if (state == TRACK_TIME_VECTOR) begin
              state <= TRACK_TIME_TEST;
            end else begin
              state <= TRACK_FREQUENCY_TEST;
            end
          end
        end
        TRACK_STATUS: begin
          state <= TRACK_IDLE;
        end
        default: begin
          if (finishing) begin
            index <= index + 2'd1;
            case (state)
              TRACK_PHASE: begin
                if (index == 2'd3) begin
                  state <= TRACK_IDLE;
                end
              end
              TRACK_ADVANCE: begin
                if (index == 2'd1) begin
                  state <= TRACK_TIME_VECTOR;
                end
              end
              TRACK_TIME_TEST: begin
                if (index == 2'd3) begin
                  state <= TRACK_FREQUENCY_STEP;
                end
              end
              TRACK_FREQUENCY_STEP: begin
                state <= TRACK_FREQUENCY_VECTOR;
              end
              TRACK_FREQUENCY_TEST: begin
                if (index == 2'd2) begin
                  state <= TRACK_TIMING_STEP;
                end
              end
              default: begin
                point <= 1'b1;
                if (point) begin
                  state <= TRACK_STATUS;
                end else begin
                  state <= TRACK_TIME_VECTOR;
                end
              end
            endcase
          end
        end
      endcase
    end
  end

  assign tracker_busy = state != TRACK_IDLE;

  // offsets: loaded after reset or restart, written by the finishing adds
  always_ff @(posedge clock) begin
    if (reset) begin
      loaded <= 1'b0;
    end else if (state == TRACK_IDLE && slot_start) begin
      loaded <= 1'b1;
    end
  end

  logic slot_clock;

  clock_gate u_slot_gate (
    .clock       (clock),
    .enable      (state == TRACK_IDLE && slot_start),
    .test_enable (scan_enable),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    first_symbol <= slot_symbol0;
    second_symbol <= slot_symbol1;
    reciprocal <= distance_reciprocal(slot_symbol0, slot_symbol1);
    present[0] <= !slot_group_point[0] || !slot_group_point[1];
    present[1] <= slot_group_point[0] || slot_group_point[1];
  end

  always_ff @(posedge clock) begin
    if (state == TRACK_IDLE && slot_end) begin
      length_flag <= pilot_length_error;
      descriptor_flag <= descriptor_error;
    end
  end

  for (genvar q = 0; q < 2; q++) begin : gen_point
    logic        load;
    logic        write;
    logic [39:0] timing_init;
    logic [39:0] frequency_init;
    logic [1:0]  ds_class_init;
    logic [1:0]  doppler_class_init;

    assign timing_init = snapshot.point[q].timing_init;
    assign frequency_init = snapshot.point[q].frequency_init;
    assign ds_class_init = snapshot.point[q].ds_class_init;
    assign doppler_class_init = snapshot.point[q].doppler_class_init;

    assign load = state == TRACK_IDLE && slot_start && (!loaded || snapshot.restart);
    assign write = finishing && selected_point == 1'(q);

    // offsets on clock gates: loaded from the snapshot or written by a finishing add
    logic        timing_load;
    logic        frequency_load;
    logic        phase_load;
    logic        timing_clock;
    logic        frequency_clock;
    logic        phase_clock;
    logic [39:0] timing_value;
    logic [1:0]  ds_value;
    logic [1:0]  doppler_value;
    logic [39:0] frequency_value;
    logic [39:0] phase_value;

    assign timing_load = load || (write && state == TRACK_TIMING_STEP && update);
    assign frequency_load = load || (write && state == TRACK_FREQUENCY_STEP && update);
    assign phase_load = load || (write && state == TRACK_ADVANCE);

    clock_gate u_timing_gate (
      .clock       (clock),
      .enable      (timing_load),
      .test_enable (scan_enable),
      .gated_clock (timing_clock)
    );

    clock_gate u_frequency_gate (
      .clock       (clock),
      .enable      (frequency_load),
      .test_enable (scan_enable),
      .gated_clock (frequency_clock)
    );

    clock_gate u_phase_gate (
      .clock       (clock),
      .enable      (phase_load),
      .test_enable (scan_enable),
      .gated_clock (phase_clock)
    );

    always_ff @(posedge timing_clock) begin
      if (load) begin
        timing_value <= timing_init;
        ds_value <= ds_class_init;
        doppler_value <= doppler_class_init;
      end else begin
        timing_value <= work_sum[39:0];
        ds_value <= ds_count;
        doppler_value <= doppler_count;
      end
    end

    always_ff @(posedge frequency_clock) begin
      frequency_value <= load ? frequency_init : work_sum[39:0];
    end

    always_ff @(posedge phase_clock) begin
      phase_value <= load ? 40'd0 : work_sum[39:0];
    end

    assign timing_step[q] = timing_value;
    assign ds_class[q] = ds_value;
    assign doppler_class[q] = doppler_value;
    assign frequency_step[q] = frequency_value;
    assign frequency_phase[q] = phase_value;

    always_ff @(posedge clock) begin
      if (write && state == TRACK_TIMING_STEP) begin
        updated[q] <= update;
      end
    end

    for (genvar s = 0; s < 2; s++) begin : gen_symbol
      logic        symbol_clock;
      logic [39:0] symbol_value;

      clock_gate u_symbol_gate (
        .clock       (clock),
        .enable      (write && state == TRACK_PHASE && index[0] == 1'(s)),
        .test_enable (scan_enable),
        .gated_clock (symbol_clock)
      );

      always_ff @(posedge symbol_clock) begin
        symbol_value <= work_sum[39:0];
      end

      assign symbol_phase[q][s] = symbol_value;
    end
  end

  // status of both points
  point_status_t [1:0] point_status;

  for (genvar q = 0; q < 2; q++) begin : gen_status
    assign point_status[q] = {timing_step[q], frequency_step[q], ds_class[q], doppler_class[q], updated[q]};
  end

  assign status_data.point = point_status;
  assign status_data.pilot_length_error = length_flag;
  assign status_data.descriptor_error = descriptor_flag;

  assign status_request = state == TRACK_STATUS && !reset;

endmodule
