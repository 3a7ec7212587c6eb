// Filter lane
module filter_lane #(
  parameter int GROUP = 0
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         lane_valid,
  input  logic [2:0]   lane_tap,
  input  logic         lane_mask,
  input  logic [7:0]   lane_estimate_address,
  input  logic [127:0] window_word,
  input  logic [15:0]  coefficient,
  input  logic [15:0]  time_sum,
  input  logic [15:0]  time_difference,
  output logic         estimate_write,
  output logic [7:0]   estimate_address,
  output logic [63:0]  estimate_data
);

  localparam int OTHER = 1 - GROUP;

  // carry-save adder of three 52-bit rows: {sum, carry}
  function automatic logic [103:0] carry_save(input logic [51:0] first, input logic [51:0] second,
                                              input logic [51:0] third);
    logic [51:0] sum;
    logic [51:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    carry_save = {sum, carry};
  endfunction

  // Booth radix-4 digits of a 16-bit multiplier, three bits {negative, two, one} each
  function automatic logic [23:0] booth_digits(input logic [15:0] multiplier);
    logic [16:0] source;
    source = {multiplier, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      logic [2:0] bits;
      logic       negative;
      logic       two;
      logic       one;
      bits = source[2*digit +: 3];
      negative = bits[2] && !(bits[1] && bits[0]);
      two = bits == 3'b011 || bits == 3'b100;
      one = bits[0] ^ bits[1];
      booth_digits[3*digit +: 3] = {negative, two, one};
    end
  endfunction

  // Booth radix-4 product in carry-save form, sum + carry = multiplier * multiplicand modulo 2^52.
  // The multiplicand is sign-extended from width bits; each row's sign extension is replaced by an
  // inverted sign bit and one constant, which shares the last row with the negation carries.
  function automatic logic [103:0] booth_product(input logic [23:0] digits, input logic [35:0] multiplicand,
                                                 input int width);
    booth_product = booth_select_product(digits, multiplicand, 24'd0, 36'd0, width);
  endfunction

  // Booth product of one of two multiplicands: the digits of the other one are all zero, so each row
  // selects its magnitude without a separate multiplexer in front of the rows.
  function automatic logic [103:0] booth_select_product(input logic [23:0] first_digits,
                                                        input logic [35:0] first,
                                                        input logic [23:0] second_digits,
                                                        input logic [35:0] second, input int width);
    logic [51:0]  rows [9];
    logic [51:0]  last_row;
    logic [103:0] level1a;
    logic [103:0] level1b;
    logic [103:0] level1c;
    logic [103:0] level2a;
    logic [103:0] level2b;
    logic [103:0] level3;
    last_row = '0;
    for (int digit = 0; digit < 8; digit++) begin
      logic [2:0]  first_code;
      logic [2:0]  second_code;
      logic        negative;
      logic [36:0] magnitude;
      logic [36:0] row;
      first_code = first_digits[3*digit +: 3];
      second_code = second_digits[3*digit +: 3];
      negative = first_code[2] | second_code[2];
      magnitude = ({37{first_code[0]}} & {first[35], first}) | ({37{first_code[1]}} & {first, 1'b0})
                | ({37{second_code[0]}} & {second[35], second}) | ({37{second_code[1]}} & {second, 1'b0});
      row = negative ? ~magnitude : magnitude;
      rows[digit] = '0;
      for (int position = 0; position <= width; position++) begin
        rows[digit][2*digit+position] = position == width ? !row[position] : row[position];
      end
      last_row = last_row - (52'd1 << (2 * digit + width));
      last_row[2*digit] = negative;
    end
    rows[8] = last_row;
    level1a = carry_save(rows[0], rows[1], rows[2]);
    level1b = carry_save(rows[3], rows[4], rows[5]);
    level1c = carry_save(rows[6], rows[7], rows[8]);
    level2a = carry_save(level1a[103:52], level1a[51:0], level1b[103:52]);
    level2b = carry_save(level1b[51:0], level1c[103:52], level1c[51:0]);
    level3 = carry_save(level2a[103:52], level2a[51:0], level2b[103:52]);
    booth_select_product = carry_save(level3[103:52], level3[51:0], level2b[51:0]);
  endfunction

  // lane clock
  logic lane_enable;
  logic lane_clock;

  logic stage3_valid;
  logic stage3_first;
  logic stage3_last;
  logic stage4_valid;
  logic stage4_first;
  logic stage4_last;
  logic stage5_valid;
  logic stage5_first;
  logic stage5_last;
  logic stage6_done;
  logic stage7_valid;
  logic stage8_valid;
  logic stage9_valid;
  logic stage10_valid;
  logic stage11_write;

  assign lane_enable = reset | lane_valid | stage3_valid | stage4_valid | stage5_valid | stage6_done | stage7_valid
                     | stage8_valid | stage9_valid | stage10_valid | stage11_write;

  clock_gate u_lane_gate (
    .clock       (clock),
    .enable      (lane_enable),
    .test_enable (scan_enable),
    .gated_clock (lane_clock)
  );

  // valid bits
  always_ff @(posedge lane_clock) begin
    if (reset) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_done <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
      stage10_valid <= 1'b0;
      stage11_write <= 1'b0;
    end else begin
      stage3_valid <= lane_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_done <= stage5_valid & stage5_last;
      stage7_valid <= stage6_done;
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
      stage10_valid <= stage9_valid;
      stage11_write <= stage10_valid;
    end
  end

  // select the tap's group: taps 6 and 7 read the other group
  // The window word holds {symbol 1, symbol 0} per group, each {real, imaginary} of 16 bits.
  logic             cross_tap;
  logic [63:0]      group_field;
  logic [3:0][15:0] symbol_terms;

  assign cross_tap = lane_tap[2] & lane_tap[1];
  assign group_field = cross_tap ? window_word[64*OTHER +: 64] : window_word[64*GROUP +: 64];

  // symbol 0 real, symbol 0 imaginary, symbol 1 real, symbol 1 imaginary
  assign symbol_terms[0] = group_field[31:16];
  assign symbol_terms[1] = group_field[15:0];
  assign symbol_terms[2] = group_field[63:48];
  assign symbol_terms[3] = group_field[47:32];

  // edge 3: lane input register
  logic [3:0][15:0] stage3_terms;
  logic [23:0]      stage3_digits;
  logic [7:0]       stage3_address;

  always_ff @(posedge lane_clock) begin
    stage3_first <= lane_tap == 3'd0;
    stage3_last <= lane_tap == 3'd7;
    stage3_digits <= booth_digits(coefficient);
    stage3_terms <= lane_mask ? '0 : symbol_terms;
  end

  // Jobs end at least eight cycles apart, so the address taken with the last tap holds until stage 11 copies it.
  always_ff @(posedge lane_clock) begin
    if (lane_valid && lane_tap == 3'd7) begin
      stage3_address <= lane_estimate_address;
    end
  end

  // edge 4: tap products in carry-save form, the coefficient's Booth digits decoded at edge 3
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][103:0] tap_vectors;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0][31:0]  stage4_partial;
  logic [3:0][31:0]  stage4_carry;

  for (genvar term = 0; term < 4; term++) begin : gen_tap_product
    assign tap_vectors[term] = booth_product(stage3_digits, 36'($signed(stage3_terms[term])), 16);

    always_ff @(posedge lane_clock) begin
      stage4_partial[term] <= tap_vectors[term][83:52];
      stage4_carry[term] <= tap_vectors[term][31:0];
    end
  end

  always_ff @(posedge lane_clock) begin
    stage4_first <= stage3_first;
    stage4_last <= stage3_last;
  end

  // edge 5: tap products
  logic [3:0][31:0] stage5_products;

  always_ff @(posedge lane_clock) begin
    stage5_first <= stage4_first;
    stage5_last <= stage4_last;
    for (int term = 0; term < 4; term++) begin
      stage5_products[term] <= stage4_partial[term] + stage4_carry[term];
    end
  end

  // edge 6: accumulators G (real, imaginary) and D (real, imaginary), tap 0 restarts them
  // The symbol sum and difference are formed here, G += c v0 + c v1 and D += c v0 - c v1, in one
  // carry-save row ahead of the accumulator adder; c (v0 - v1) = c v0 + ~(c v1) + 1 exactly.
  logic [3:0][35:0] stage6_accumulators;

  for (genvar term = 0; term < 4; term++) begin : gen_accumulator
    localparam bit DIFFERENCE = term >= 2;

    logic [35:0] base;
    logic [35:0] symbol0_product;
    logic [35:0] symbol1_product;
    logic [35:0] row_sum;
    logic [35:0] row_carry;

    assign base = stage5_first ? 36'd0 : stage6_accumulators[term];
    assign symbol0_product = 36'($signed(stage5_products[term % 2]));
    assign symbol1_product = 36'($signed(stage5_products[2 + term % 2])) ^ {36{DIFFERENCE}};
    assign row_sum = base ^ symbol0_product ^ symbol1_product;
    assign row_carry = {(base[34:0] & symbol0_product[34:0]) | (base[34:0] & symbol1_product[34:0])
                        | (symbol0_product[34:0] & symbol1_product[34:0]), DIFFERENCE};

    always_ff @(posedge lane_clock) begin
      stage6_accumulators[term] <= row_sum + row_carry;
    end
  end

  // Time filter on two multipliers: the real parts at edges 7 to 9, the imaginary parts one edge later.
  // The imaginary accumulators are copied at edge 7, because a job starting right behind restarts them there.
  logic [1:0][35:0] stage7_imaginary;

  always_ff @(posedge lane_clock) begin
    stage7_imaginary <= {stage6_accumulators[3], stage6_accumulators[1]};
  end

  // Booth digits of TS and TD, registered with the operand choice of the next cycle
  // TS and TD change only while the lanes are idle, so the registered digits follow them in time.
  logic [23:0]      time_sum_digits;
  logic [23:0]      time_difference_digits;
  logic [1:0][23:0] stage6_real_digits;
  logic [1:0][23:0] stage7_imaginary_digits;

  assign time_sum_digits = booth_digits(time_sum);
  assign time_difference_digits = booth_digits(time_difference);

  always_ff @(posedge lane_clock) begin
    stage6_real_digits[0] <= stage6_done ? 24'd0 : time_sum_digits;
    stage6_real_digits[1] <= stage6_done ? 24'd0 : time_difference_digits;
    stage7_imaginary_digits[0] <= stage6_done ? time_sum_digits : 24'd0;
    stage7_imaginary_digits[1] <= stage6_done ? time_difference_digits : 24'd0;
  end

  // edges 7 and 8: TS G and TD D in carry-save form, real then imaginary
  logic [1:0][103:0] time_vectors;
  logic [1:0][51:0]  stage7_partial;
  logic [1:0][51:0]  stage7_carry;

  for (genvar term = 0; term < 2; term++) begin : gen_time_product
    assign time_vectors[term] = booth_select_product(stage6_real_digits[term], stage6_accumulators[2*term],
                                                     stage7_imaginary_digits[term], stage7_imaginary[term], 36);

    always_ff @(posedge lane_clock) begin
      stage7_partial[term] <= time_vectors[term][103:52];
      stage7_carry[term] <= time_vectors[term][51:0];
    end
  end

  // edges 8 and 9: time-filter products TS G and TD D
  logic [1:0][51:0] stage8_products;

  always_ff @(posedge lane_clock) begin
    for (int term = 0; term < 2; term++) begin
      stage8_products[term] <= stage7_partial[term] + stage7_carry[term];
    end
  end

  // edges 9 and 10: E0 = TS G + TD D and E1 = TS G - TD D, real then imaginary
  // Bits below 28 only reach the result through the carry, so the register keeps E[52:28].
  logic signed [52:0] filtered_sum;
  logic signed [52:0] filtered_difference;
  logic [1:0][24:0]   stage9_estimates;

  assign filtered_sum = 53'($signed(stage8_products[0]));
  assign filtered_difference = 53'($signed(stage8_products[1]));

  always_ff @(posedge lane_clock) begin
    stage9_estimates[0] <= 25'((filtered_sum + filtered_difference) >>> 28);
    stage9_estimates[1] <= 25'((filtered_sum - filtered_difference) >>> 28);
  end

  // round half up and saturate, (E + 2^28) >> 29 = ((E >> 28) + 1) >> 1
  function automatic logic [15:0] round_saturate(input logic signed [24:0] value);
    logic signed [25:0] rounded;
    rounded = (26'(value) + 26'sd1) >>> 1;
    if (rounded > 26'sd32767) begin
      round_saturate = 16'h7fff;
    end else if (rounded < -26'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = rounded[15:0];
    end
  endfunction

  // edge 10: real parts of E0 and E1, held while the imaginary parts round
  logic [1:0][15:0] stage10_real;

  always_ff @(posedge lane_clock) begin
    for (int estimate = 0; estimate < 2; estimate++) begin
      stage10_real[estimate] <= round_saturate(stage9_estimates[estimate]);
    end
  end

  // edge 11: estimate write register, {E1 real, E1 imaginary, E0 real, E0 imaginary}, imaginary parts rounded here
  logic [7:0]  stage11_address;
  logic [63:0] stage11_data;

  always_ff @(posedge lane_clock) begin
    stage11_address <= stage3_address;
    stage11_data <= {stage10_real[1], round_saturate(stage9_estimates[1]), stage10_real[0],
                     round_saturate(stage9_estimates[0])};
  end

  assign estimate_write = stage11_write;
  assign estimate_address = stage11_address;
  assign estimate_data = stage11_data;

  // check lane latency: a job's write comes eight edges after its last tap entered the lane input register
  logic [7:0] job_end_history;

  always @(posedge clock) begin
    if (reset) begin
      job_end_history <= '0;
    end else begin
      job_end_history <= {job_end_history[6:0], stage3_valid & stage3_last};
    end
  end

  always @(posedge clock) begin
    if (!reset) begin
      assert (stage11_write == job_end_history[7])
        else $error("filter_lane: estimate write not eight cycles after the last tap");
    end
  end

endmodule
