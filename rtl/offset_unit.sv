// Offset unit
module offset_unit (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  scan_enable,
  input  logic                  slot_start,
  input  logic [1:0][39:0]      timing_step,
  input  logic [1:0][1:0][39:0] symbol_phase,
  input  logic                  derotate_valid,
  input  logic                  derotate_hold,
  input  logic                  derotate_point,
  input  logic                  derotate_symbol,
  input  logic                  derotate_restart,
  input  logic                  derotate_new_prb,
  input  logic [17:0]           derotate_real,
  input  logic [17:0]           derotate_imaginary,
  output logic                  derotated_valid,
  output logic [15:0]           derotated_real,
  output logic [15:0]           derotated_imaginary
);

  // Every stage keeps its contents while the intake holds, so the latency counts advancing cycles.
  // The stages sit on a clock gate instead of a hold multiplexer per bit; the gate stays open in reset.
  logic advance;
  logic advance_clock;

  assign advance = !derotate_hold || reset;

  clock_gate u_advance_gate (
    .clock       (clock),
    .enable      (advance),
    .test_enable (scan_enable),
    .gated_clock (advance_clock)
  );

  // Timing ramp k T per point, stepped on every pilot of either point. A group restarts from the PRB
  // base, and the first pilot of a later PRB continues the ramp and moves the base there.
  // The ramp is kept as two 20-bit halves so that the one-cycle loop holds a 20-bit add: the carry out
  // of the low half enters the high half one cycle later, and the value is high 2^20 + carry 2^20 + low.
  logic [1:0][19:0] ramp_low;
  logic [1:0][19:0] ramp_high;
  logic [1:0]       ramp_carry;
  logic [1:0][19:0] base_low;
  logic [1:0][19:0] base_high;
  logic [1:0]       base_carry;
  logic             step;
  logic             reload;
  logic             base_load;
  logic             ramp_clock;
  logic             base_clock;

  assign step = derotate_valid && !derotate_hold;
  assign reload = derotate_restart && !derotate_new_prb;
  assign base_load = slot_start || (step && derotate_restart && derotate_new_prb);

  clock_gate u_ramp_gate (
    .clock       (clock),
    .enable      (step),
    .test_enable (scan_enable),
    .gated_clock (ramp_clock)
  );

  clock_gate u_base_gate (
    .clock       (clock),
    .enable      (base_load),
    .test_enable (scan_enable),
    .gated_clock (base_clock)
  );

  for (genvar point = 0; point < 2; point++) begin : gen_ramp
    logic [20:0] low_sum;
    logic [19:0] high_sum;

    assign low_sum = {1'b0, ramp_low[point]} + {1'b0, timing_step[point][19:0]};
    assign high_sum = ramp_high[point] + timing_step[point][39:20] + 20'(ramp_carry[point]);

    always_ff @(posedge ramp_clock) begin
      ramp_low[point] <= reload ? base_low[point] : low_sum[19:0];
      ramp_carry[point] <= reload ? base_carry[point] : low_sum[20];
      ramp_high[point] <= reload ? base_high[point] : high_sum;
    end

    always_ff @(posedge base_clock) begin
      base_low[point] <= slot_start ? 20'd0 : low_sum[19:0];
      base_carry[point] <= slot_start ? 1'b0 : low_sum[20];
      base_high[point] <= slot_start ? 20'd0 : high_sum;
    end
  end

  // stage 1: offset Phi + l F and the carry of the low phase half
  // Only the carry count (0 to 2) of the phase's low half goes on: the ramp's low half plus the step's,
  // or on a reload the base's low half and delayed carry, plus the offset's low half. The ramp's new high
  // half already holds the ramp's delayed carry, so stage 2 adds the count to it.
  logic               ramp_valid;
  logic               ramp_point;
  logic [19:0]        ramp_offset_high;
  logic [1:0]         ramp_low_carry;
  logic signed [17:0] ramp_real;
  logic signed [17:0] ramp_imaginary;
  logic [19:0]        offset_high;
  logic [1:0][1:0]    stepped_low_carry;
  logic [1:0][1:0]    reloaded_low_carry;
  logic [1:0]         point_low_carry;

  assign offset_high = derotate_point ? (derotate_symbol ? symbol_phase[1][1][39:20] : symbol_phase[1][0][39:20])
                                      : (derotate_symbol ? symbol_phase[0][1][39:20] : symbol_phase[0][0][39:20]);

  // Slot-constant low sums and reload counts
  // The tracker writes the step and the symbol offsets only between slots, before the settings entry that
  // opens intake, so their low halves are added a cycle ahead and a stepped count takes one add.
  // A base loaded by a pilot holds that pilot's stepped low sum, so its reload count is the pilot's stepped
  // count. A base cleared at slot start gives zero for any offset.
  logic [1:0][1:0][1:0] expected_stepped;
  logic [1:0][1:0][1:0] expected_reloaded;

  // Each point and symbol has carry counts of its own, and the pilot picks one after the adders, so that
  // the point and symbol selects stay off the adders' inputs.
  for (genvar point = 0; point < 2; point++) begin : gen_low_carry
    logic [1:0][1:0] stepped_counts;
    logic [1:0][1:0] reloaded_counts;

    for (genvar symbol = 0; symbol < 2; symbol++) begin : gen_symbol
      logic [20:0] offset_step_low;

      always_ff @(posedge clock) begin
        offset_step_low <= {1'b0, timing_step[point][19:0]} + {1'b0, symbol_phase[point][symbol][19:0]};
      end

      assign stepped_counts[symbol] = 2'(({2'd0, ramp_low[point]} + {1'b0, offset_step_low}) >> 20);

      always_ff @(posedge base_clock) begin
        reloaded_counts[symbol] <= slot_start ? 2'd0 : stepped_counts[symbol];
      end

      // three-operand sums for the check below
      assign expected_stepped[point][symbol] = 2'(({2'd0, ramp_low[point]} + {2'd0, timing_step[point][19:0]}
                                                   + {2'd0, symbol_phase[point][symbol][19:0]}) >> 20);
      assign expected_reloaded[point][symbol] = 2'(({2'd0, base_low[point]} + {2'd0, symbol_phase[point][symbol][19:0]}
                                                    + {1'b0, base_carry[point], 20'd0}) >> 20);
    end

    assign stepped_low_carry[point] = derotate_symbol ? stepped_counts[1] : stepped_counts[0];
    assign reloaded_low_carry[point] = derotate_symbol ? reloaded_counts[1] : reloaded_counts[0];
  end

  assign point_low_carry = reload ? reloaded_low_carry[derotate_point] : stepped_low_carry[derotate_point];

  // check the registered sums against the offsets of every pilot
  logic [1:0][1:0] expected_point_stepped;
  logic [1:0][1:0] expected_point_reloaded;
  logic [1:0]      expected_low_carry;

  assign expected_point_stepped = derotate_point ? expected_stepped[1] : expected_stepped[0];
  assign expected_point_reloaded = derotate_point ? expected_reloaded[1] : expected_reloaded[0];
  assign expected_low_carry = reload ? (derotate_symbol ? expected_point_reloaded[1] : expected_point_reloaded[0])
                                     : (derotate_symbol ? expected_point_stepped[1] : expected_point_stepped[0]);

  always @(posedge clock) begin
    if (!reset && step) begin
      assert (point_low_carry == expected_low_carry)
        else $error("offset_unit: low carry count %0d where the offsets give %0d", point_low_carry,
                    expected_low_carry);
    end
  end

  always_ff @(posedge advance_clock) begin
    if (reset) begin
      ramp_valid <= 1'b0;
    end else begin
      ramp_valid <= derotate_valid;
    end
  end

  always_ff @(posedge advance_clock) begin
    ramp_point <= derotate_point;
    ramp_offset_high <= offset_high;
    ramp_low_carry <= point_low_carry;
    ramp_real <= derotate_real;
    ramp_imaginary <= derotate_imaginary;
  end

  // stage 2: carry of the phase's low ten bits
  // The phase's top ten bits take two stages, so that neither holds the point select and a 20-bit add.
  logic               split_valid;
  logic [9:0]         split_ramp_high;
  logic [9:0]         split_offset_high;
  logic [1:0]         split_carry;
  logic signed [17:0] split_real;
  logic signed [17:0] split_imaginary;
  logic [19:0]        ramp_high_value;
  logic [1:0]         low_carry;

  assign ramp_high_value = ramp_point ? ramp_high[1] : ramp_high[0];
  assign low_carry = 2'(({2'd0, ramp_high_value[9:0]} + {2'd0, ramp_offset_high[9:0]} + 12'(ramp_low_carry)) >> 10);

  always_ff @(posedge advance_clock) begin
    if (reset) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= ramp_valid;
    end
  end

  always_ff @(posedge advance_clock) begin
    split_ramp_high <= ramp_high_value[19:10];
    split_offset_high <= ramp_offset_high[19:10];
    split_carry <= low_carry;
    split_real <= ramp_real;
    split_imaginary <= ramp_imaginary;
  end

  // stage 3: phase = k T + Phi + l F, top ten bits
  logic               angle_valid;
  logic [9:0]         angle;
  logic [7:0]         angle_mirror;
  logic signed [17:0] angle_real;
  logic signed [17:0] angle_imaginary;
  logic [9:0]         phase_top;

  assign phase_top = split_ramp_high + split_offset_high + 10'(split_carry);

  always_ff @(posedge advance_clock) begin
    if (reset) begin
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= split_valid;
    end
  end

  always_ff @(posedge advance_clock) begin
    angle <= phase_top;
    angle_mirror <= ~phase_top[7:0];
    angle_real <= split_real;
    angle_imaginary <= split_imaginary;
  end

  // stage 4: Booth digits of cosine and sine
  // Two tables in quadrant 0 give W[i] and, from the mirrored index 255 - i, W[255 - i], each from a
  // register of its own to halve the index fan-out. The quadrant swaps them, and its signs negate the
  // Booth digits, so no negation follows the tables. The digits are registered here, so that stage 5
  // starts at the row selects.
  logic [15:0]        table_falling;
  logic [15:0]        table_rising;
  logic [15:0]        unused_rising_cosine;
  logic [15:0]        unused_falling_cosine;
  logic [1:0]         quadrant;
  logic [15:0]        cosine;
  logic [15:0]        sine;
  logic               cosine_negative;
  logic               sine_negative;
  logic               rotation_valid;
  logic [23:0]        cosine_digits;
  logic [23:0]        sine_digits;
  logic [23:0]        negated_sine_digits;
  logic signed [17:0] rotation_real;
  logic signed [17:0] rotation_imaginary;

  // Booth radix-4 digits of (negate ? -1 : 1) multiplier, three bits {negative, two, one} each
  function automatic logic [23:0] booth_digits(input logic [15:0] multiplier, input logic negate);
    logic [16:0] source;
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic        negative;
    source = {multiplier, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      bits = source[2 * digit +: 3];
      one = bits[0] ^ bits[1];
      two = bits == 3'b011 || bits == 3'b100;
      negative = (bits[2] && !(bits[1] && bits[0])) ^ negate;
      booth_digits[3 * digit +: 3] = {negative, two, one};
    end
  endfunction

  assign quadrant = angle[9:8];

  phase_to_iq u_rising_table (
    .phase  ({2'd0, angle[7:0]}),
    .cosine (unused_rising_cosine),
    .sine   (table_rising)
  );

  phase_to_iq u_falling_table (
    .phase  ({2'd0, angle_mirror}),
    .cosine (unused_falling_cosine),
    .sine   (table_falling)
  );

  assign cosine = quadrant[0] ? table_rising : table_falling;
  assign sine = quadrant[0] ? table_falling : table_rising;
  assign cosine_negative = quadrant[1] ^ quadrant[0];
  assign sine_negative = quadrant[1];

  always_ff @(posedge advance_clock) begin
    if (reset) begin
      rotation_valid <= 1'b0;
    end else begin
      rotation_valid <= angle_valid;
    end
  end

  always_ff @(posedge advance_clock) begin
    cosine_digits <= booth_digits(cosine, cosine_negative);
    sine_digits <= booth_digits(sine, sine_negative);
    negated_sine_digits <= booth_digits(sine, !sine_negative);
    rotation_real <= angle_real;
    rotation_imaginary <= angle_imaginary;
  end

  // stage 5: y = d exp(-j phase) + 2^15 in carry-save form, modulo 2^32
  // Radix-4 Booth rows of both products and one constant row are reduced by carry-save adders to a sum
  // and a carry word. Each row's sign extension is folded into the constant, and the one of a negated
  // row enters the next row (the last one its own row).
  localparam int ROWS = 18;

  // constant row: 2^15 minus 2^(18 + 2 digit) for every digit of both products
  localparam logic [31:0] ROUND_CONSTANT = 32'h5558_8000;

  function automatic logic [31:0] carry_save_sum(input logic [31:0] first, input logic [31:0] second,
                                                 input logic [31:0] third);
    return first ^ second ^ third;
  endfunction

  function automatic logic [31:0] carry_save_carry(input logic [31:0] first, input logic [31:0] second,
                                                   input logic [31:0] third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Booth rows of the digits times the multiplicand; row 8 holds the last digit's one
  function automatic logic [8:0][31:0] booth_rows(input logic [23:0] digits,
                                                  input logic signed [17:0] multiplicand);
    logic         one;
    logic         two;
    logic         negative;
    logic [18:0]  magnitude;
    logic [18:0]  row;
    logic [31:0]  placed;
    logic [287:0] rows;
    rows = '0;
    for (int digit = 0; digit < 8; digit++) begin
      {negative, two, one} = digits[3 * digit +: 3];
      magnitude = one ? {multiplicand[17], multiplicand} : (two ? {multiplicand, 1'b0} : 19'd0);
      row = negative ? ~magnitude : magnitude;
      placed = 32'({!row[18], row[17:0]}) << (2 * digit);
      rows[32 * digit +: 32] = rows[32 * digit +: 32] | placed;
      rows[32 * digit + 32 + 2 * digit] = negative;
    end
    return rows;
  endfunction

  // carry-save reduction of ROWS rows to two, three rows at a time in arrival order
  function automatic logic [1:0][31:0] reduce_rows(input logic [ROWS - 1:0][31:0] rows);
    logic [3 * ROWS - 5:0][31:0] queue;
    queue = '0;
    for (int row = 0; row < ROWS; row++) begin
      queue[row] = rows[row];
    end
    for (int adder = 0; adder < ROWS - 2; adder++) begin
      queue[ROWS + 2 * adder] = carry_save_sum(queue[3 * adder], queue[3 * adder + 1], queue[3 * adder + 2]);
      queue[ROWS + 2 * adder + 1] = carry_save_carry(queue[3 * adder], queue[3 * adder + 1], queue[3 * adder + 2]);
    end
    reduce_rows = {queue[3 * ROWS - 5], queue[3 * ROWS - 6]};
  endfunction

  logic             partial_valid;
  logic [31:0]      real_sum;
  logic [31:0]      real_carry;
  logic [31:0]      imaginary_sum;
  logic [31:0]      imaginary_carry;
  logic [8:0][31:0] real_cosine_rows;
  logic [8:0][31:0] imaginary_sine_rows;
  logic [8:0][31:0] imaginary_cosine_rows;
  logic [8:0][31:0] real_sine_rows;
  logic [1:0][31:0] real_words;
  logic [1:0][31:0] imaginary_words;

  assign real_cosine_rows = booth_rows(cosine_digits, rotation_real);
  assign imaginary_sine_rows = booth_rows(sine_digits, rotation_imaginary);
  assign imaginary_cosine_rows = booth_rows(cosine_digits, rotation_imaginary);
  assign real_sine_rows = booth_rows(negated_sine_digits, rotation_real);

  // the last digit's one of the first product shares the constant row, whose bit 14 is clear
  assign real_words = reduce_rows({real_cosine_rows[7:0], imaginary_sine_rows[7:0],
                                   real_cosine_rows[8] | ROUND_CONSTANT, imaginary_sine_rows[8]});
  assign imaginary_words = reduce_rows({imaginary_cosine_rows[7:0], real_sine_rows[7:0],
                                        imaginary_cosine_rows[8] | ROUND_CONSTANT, real_sine_rows[8]});

  always_ff @(posedge advance_clock) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= rotation_valid;
    end
  end

  always_ff @(posedge advance_clock) begin
    real_sum <= real_words[0];
    real_carry <= real_words[1];
    imaginary_sum <= imaginary_words[0];
    imaginary_carry <= imaginary_words[1];
  end

  // stage 6: y >> 16
  // For every 16-bit pilot, scrambling sign and table entry the result lies within -32767 to 32767,
  // so the clamp to 16 bits never acts and is left out.
  logic [15:0] full_real;
  logic [15:0] full_imaginary;

  assign full_real = 16'((real_sum + real_carry) >> 16);
  assign full_imaginary = 16'((imaginary_sum + imaginary_carry) >> 16);

  always_ff @(posedge advance_clock) begin
    if (reset) begin
      derotated_valid <= 1'b0;
    end else begin
      derotated_valid <= partial_valid;
    end
  end

  always_ff @(posedge advance_clock) begin
    derotated_real <= full_real;
    derotated_imaginary <= full_imaginary;
  end

endmodule
