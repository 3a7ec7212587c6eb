// Pilot intake
module pilot_intake
  import hanoi_chest_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  scan_enable,

  input  logic                  slot_valid,
  output logic                  slot_ready,
  // Bits 63:37 of a descriptor are reserved.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]           slot_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  pilot_valid,
  output logic                  pilot_ready,
  input  logic                  pilot_last,
  input  logic [31:0]           pilot_data,

  output logic                  snapshot_request,
  input  logic                  snapshot_done,
  // The intake takes only the scrambling identities of the snapshot.
  // verilator lint_off UNUSEDSIGNAL
  input  config_snapshot_t      snapshot,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                  settings_free,
  output logic                  settings_write,
  output slot_settings_t        settings,
  input  logic [1:0][1:0]       ds_class,
  input  logic [1:0][1:0]       doppler_class,
  input  logic [1:0][39:0]      timing_step,
  input  logic [1:0][1:0][39:0] symbol_phase,

  output logic [3:0]            queue_push,
  output logic [6:0]            queue_pair,
  output logic [127:0]          queue_word0,
  output logic [127:0]          queue_word1,
  input  logic [3:0]            queue_space,
  input  logic [15:0]           oldest_pair,
  input  logic                  oldest_pair_valid,

  output logic                  derotate_valid,
  output logic                  derotate_hold,
  output logic                  derotate_point,
  output logic                  derotate_symbol,
  output logic                  derotate_restart,
  output logic                  derotate_new_prb,
  output logic [17:0]           derotate_real,
  output logic [17:0]           derotate_imaginary,
  input  logic                  derotated_valid,
  input  logic [15:0]           derotated_real,
  input  logic [15:0]           derotated_imaginary,

  output logic                  slot_start,
  output logic [3:0]            slot_symbol0,
  output logic [3:0]            slot_symbol1,
  output logic [1:0]            slot_group_point,
  output logic                  slot_end,
  input  logic                  tracker_busy,
  output logic                  correlate_valid,
  output logic                  correlate_point,
  output logic [1:0]            correlate_pair,
  output logic                  correlate_frequency,
  output logic                  correlate_symbol,
  output logic [1:0][15:0]      correlate_values,

  output logic                  pilot_length_error,
  output logic                  descriptor_error
);

  typedef enum logic [3:0] {
    STATE_WAKE,
    STATE_IDLE,
    STATE_REQUEST,
    STATE_SNAPSHOT,
    STATE_START,
    STATE_PREPARE,
    STATE_RUN,
    STATE_PAD,
    STATE_DROP,
    STATE_FINISH,
    STATE_END
  } state_t;

  state_t state;
  state_t state_next;

  // The hold stops every stage between the pilot input and the pair register, the offset unit included.
  logic hold;
  logic hold_next;

  // descriptor
  logic       slot_accept;
  logic [8:0] prb_count;
  logic [8:0] start_prb;
  logic [7:0] slot_number;
  logic [3:0] symbol0;
  logic [3:0] symbol1;
  logic       table_select;
  logic [1:0] group_point;
  logic       descriptor_flag;
  logic       length_flag;

  // Ready is a register for the port budget. While intake is idle, a queue entry can only be freed and the
  // tracker can only finish, so conditions seen one cycle early still hold. The top gates the port with a
  // reset copy of its own, which is high exactly when reset is.
  logic slot_ready_register;

  assign slot_ready = slot_ready_register;
  assign slot_accept = slot_valid && slot_ready_register && !reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_ready_register <= 1'b0;
    end else begin
      slot_ready_register <= state == STATE_IDLE && !slot_accept && settings_free && !tracker_busy;
    end
  end

  always_ff @(posedge clock) begin
    if (slot_accept) begin
      prb_count <= slot_data[8:0];
      start_prb <= slot_data[17:9];
      slot_number <= slot_data[25:18];
      symbol0 <= slot_data[29:26];
      symbol1 <= slot_data[33:30];
      table_select <= slot_data[34];
      group_point <= slot_data[36:35];
    end else if (state == STATE_REQUEST) begin
      prb_count <= prb_count == 9'd0 ? 9'd1 : (prb_count > 9'd273 ? 9'd273 : prb_count);
    end
  end

  // clamp and check
  always_ff @(posedge clock) begin
    if (state == STATE_REQUEST) begin
      descriptor_flag <= prb_count == 9'd0 || prb_count > 9'd273 || symbol1 <= symbol0 || symbol1 > 4'd13;
    end
  end

  // seed multipliers 14 n_s + l + 1
  logic [1:0][11:0] seed_multiplier;

  always_ff @(posedge clock) begin
    if (state == STATE_REQUEST) begin
      seed_multiplier[0] <= {slot_number, 4'd0} - {3'd0, slot_number, 1'b0} + {8'd0, symbol0} + 12'd1;
      seed_multiplier[1] <= {slot_number, 4'd0} - {3'd0, slot_number, 1'b0} + {8'd0, symbol1} + 12'd1;
    end else if (state == STATE_PREPARE) begin
      seed_multiplier[0] <= {seed_multiplier[0][10:0], 1'b0};
      seed_multiplier[1] <= {seed_multiplier[1][10:0], 1'b0};
    end
  end

  // sequence preparation: 12 seed steps, then 133 + start_prb steps of twelve bits
  logic [9:0] prepare_count;
  logic       seeding;
  logic       sequence_ready;
  logic       settings_written;

  always_ff @(posedge clock) begin
    if (reset) begin
      prepare_count <= '0;
      seeding <= 1'b0;
      sequence_ready <= 1'b0;
    end else if (state == STATE_START) begin
      prepare_count <= 10'd11;
      seeding <= 1'b1;
      sequence_ready <= 1'b0;
    end else if (state == STATE_PREPARE && !sequence_ready) begin
      if (prepare_count != 10'd0) begin
        prepare_count <= prepare_count - 10'd1;
      end else if (seeding) begin
        prepare_count <= 10'd132 + {1'b0, start_prb};
        seeding <= 1'b0;
      end else begin
        sequence_ready <= 1'b1;
      end
    end
  end

  // settings entry once the tracker has the slot's offsets
  assign settings_write = state == STATE_PREPARE && !settings_written && !tracker_busy && !reset;

  always_ff @(posedge clock) begin
    if (reset || state == STATE_START) begin
      settings_written <= 1'b0;
    end else if (settings_write) begin
      settings_written <= 1'b1;
    end
  end

  // pair positions since reset
  logic [15:0] pair_base;

  always_comb begin
    settings.prb_count = prb_count;
    settings.table_select = table_select;
    settings.group_point = group_point;
    settings.ds_class = ds_class;
    settings.doppler_class = doppler_class;
    settings.first_pair = pair_base;
    settings.timing_step = timing_step;
    settings.symbol_phase = symbol_phase;
  end

  // slot handshakes
  assign snapshot_request = state == STATE_REQUEST && !reset;
  assign slot_start = state == STATE_START && !reset;
  assign slot_end = state == STATE_END && !reset;
  assign slot_symbol0 = symbol0;
  assign slot_symbol1 = symbol1;
  assign slot_group_point = group_point;
  assign pilot_length_error = slot_end && length_flag;
  assign descriptor_error = slot_end && descriptor_flag;

  // Pilot arrival register: the transfer takes one gate after the pins, and every decision on the pilot
  // is made one cycle later. The ready register cannot see that cycle's decision, so a pilot that arrives
  // while the intake stops waits in a two-entry skid queue; the arrival register itself never holds.
  logic        ready_register;
  logic        pilot_transfer;
  logic        arrival_valid;
  logic        arrival_last;
  logic [31:0] arrival_data;
  logic        arrival_clock;

  assign pilot_ready = ready_register;
  assign pilot_transfer = pilot_valid && ready_register && !reset;

  clock_gate u_arrival_gate (
    .clock       (clock),
    .enable      (pilot_transfer),
    .test_enable (scan_enable),
    .gated_clock (arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    arrival_data <= pilot_data;
    arrival_last <= pilot_last;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= pilot_transfer;
    end
  end

  // skid queue, oldest entry first; the queue is older than the arrival register
  logic [1:0]       skid_valid;
  logic [1:0]       skid_last;
  logic [1:0][31:0] skid_data;
  logic             head_valid;
  logic             head_last;
  logic [31:0]      head_data;
  logic             pilot_take;
  logic [1:0]       waiting_count;
  logic [1:0]       waiting_next;

  assign head_valid = skid_valid[0] || arrival_valid;
  assign head_last = skid_valid[0] ? skid_last[0] : arrival_last;
  assign head_data = skid_valid[0] ? skid_data[0] : arrival_data;
  assign waiting_count = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]} + {1'b0, arrival_valid};
  assign waiting_next = waiting_count - {1'b0, pilot_take};

  always_ff @(posedge clock) begin
    if (reset) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= {waiting_next == 2'd2, waiting_next != 2'd0};
    end
  end

  // Every pilot left over after the take moves into the queue. The ready rule keeps at most two waiting.
  always_ff @(posedge clock) begin
    if (skid_valid[1] && pilot_take) begin
      skid_data[0] <= skid_data[1];
      skid_last[0] <= skid_last[1];
    end else if (arrival_valid && skid_valid[0] == pilot_take) begin
      skid_data[0] <= arrival_data;
      skid_last[0] <= arrival_last;
    end
    if (arrival_valid && skid_valid[0] && !pilot_take) begin
      skid_data[1] <= arrival_data;
      skid_last[1] <= arrival_last;
    end
  end

  // input position of the next pilot
  logic [3:0] input_subcarrier;
  logic       input_symbol;
  logic [1:0] input_antenna;
  logic [8:0] input_prbs_left;
  logic       input_first_prb;
  logic       input_final;
  logic       pad_enter;
  logic       pilot_enter;

  assign input_final = input_subcarrier == 4'd11 && input_symbol && input_antenna == 2'd3 && input_prbs_left == 9'd0;
  assign pilot_take = head_valid && ((state == STATE_RUN && !hold) || state == STATE_DROP);
  assign pad_enter = state == STATE_PAD && !hold;
  assign pilot_enter = (pilot_take && state == STATE_RUN) || pad_enter;

  always_ff @(posedge clock) begin
    if (reset) begin
      input_subcarrier <= '0;
      input_symbol <= 1'b0;
      input_antenna <= '0;
      input_prbs_left <= '0;
      input_first_prb <= 1'b0;
    end else if (state == STATE_START) begin
      input_subcarrier <= '0;
      input_symbol <= 1'b0;
      input_antenna <= '0;
      input_prbs_left <= prb_count - 9'd1;
      input_first_prb <= 1'b1;
    end else if (pilot_enter) begin
      if (input_subcarrier != 4'd11) begin
        input_subcarrier <= input_subcarrier + 4'd1;
      end else begin
        input_subcarrier <= '0;
        input_symbol <= !input_symbol;
        if (input_symbol) begin
          input_antenna <= input_antenna + 2'd1;
          if (input_antenna == 2'd3) begin
            input_prbs_left <= input_prbs_left - 9'd1;
            input_first_prb <= 1'b0;
          end
        end
      end
    end
  end

  // slot sequence
  logic output_done;
  logic item_active;

  always_comb begin
    state_next = state;
    case (state)
      STATE_WAKE: begin
        state_next = STATE_IDLE;
      end
      STATE_IDLE: begin
        if (slot_accept) begin
          state_next = STATE_REQUEST;
        end
      end
      STATE_REQUEST: begin
        state_next = STATE_SNAPSHOT;
      end
      STATE_SNAPSHOT: begin
        if (snapshot_done) begin
          state_next = STATE_START;
        end
      end
      STATE_START: begin
        state_next = STATE_PREPARE;
      end
      STATE_PREPARE: begin
        if (sequence_ready && settings_written) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (pilot_take && input_final && head_last) begin
          state_next = STATE_FINISH;
        end else if (pilot_take && input_final) begin
          state_next = STATE_DROP;
        end else if (pilot_take && head_last) begin
          state_next = STATE_PAD;
        end
      end
      STATE_PAD: begin
        if (pad_enter && input_final) begin
          state_next = STATE_FINISH;
        end
      end
      STATE_DROP: begin
        if (pilot_take && head_last) begin
          state_next = STATE_FINISH;
        end
      end
      STATE_FINISH: begin
        if (output_done && !item_active) begin
          state_next = STATE_END;
        end
      end
      STATE_END: begin
        state_next = STATE_IDLE;
      end
      default: begin
        state_next = STATE_WAKE;
      end
    endcase
  end

  // Ready assumes a transfer in this cycle, so that the next cycle's transfer still finds room. The open
  // condition repeats the RUN and DROP transitions without the descriptor input.
  logic       intake_open;
  logic [1:0] waiting_worst;

  assign intake_open = (state == STATE_PREPARE && sequence_ready && settings_written)
                    || ((state == STATE_RUN || state == STATE_DROP) && !(pilot_take && head_last));
  assign waiting_worst = waiting_next + {1'b0, ready_register};

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= STATE_WAKE;
      ready_register <= 1'b0;
    end else begin
      state <= state_next;
      ready_register <= intake_open && waiting_worst <= 2'd1;
    end
  end

  // pilot count error
  always_ff @(posedge clock) begin
    if (state == STATE_START) begin
      length_flag <= 1'b0;
    end else if (state == STATE_RUN && pilot_take && input_final != head_last) begin
      length_flag <= 1'b1;
    end
  end

  // Scrambling bits of the next pilot, from its position alone. The sequences step when a PRB's last
  // pilot leaves the input register, so a pilot taken while it is still there uses the next PRB's bits.
  logic [1:0][1:0][11:0] prb_bits;
  logic [1:0][1:0][11:0] next_prb_bits;
  logic [1:0][1:0][11:0] input_prb_bits;
  logic                  input_point;
  logic [11:0]           input_bits;
  logic [3:0]            bit_index;
  logic                  received_valid;
  logic                  received_prb_end;
  logic                  sequence_advance;

  assign input_prb_bits = received_valid && received_prb_end ? next_prb_bits : prb_bits;
  assign input_point = group_point[input_subcarrier[0]];
  assign input_bits = input_point ? (input_symbol ? input_prb_bits[1][1] : input_prb_bits[1][0])
                                  : (input_symbol ? input_prb_bits[0][1] : input_prb_bits[0][0]);
  assign bit_index = {input_subcarrier[3:1], 1'b0};
  assign sequence_advance = (state == STATE_PREPARE && !seeding && !sequence_ready)
                         || (received_valid && !hold && received_prb_end);

  gold_sequence u_gold_sequence (
    .clock             (clock),
    .scan_enable       (scan_enable),
    .load              (state == STATE_START),
    .seed              (state == STATE_PREPARE && seeding),
    .seed_bit          ({seed_multiplier[1][11], seed_multiplier[0][11]}),
    .scrambling_id     ({snapshot.point[1].n_id, snapshot.point[0].n_id}),
    .scrambling_select ({snapshot.point[1].n_scid, snapshot.point[0].n_scid}),
    .advance           (sequence_advance),
    .prb_bits          (prb_bits),
    .next_prb_bits     (next_prb_bits)
  );

  // The stages up to the offset unit sit on a clock gate instead of a hold multiplexer per bit; the gate
  // stays open in reset.
  logic advance_clock;

  clock_gate u_advance_gate (
    .clock       (clock),
    .enable      (!hold || reset),
    .test_enable (scan_enable),
    .gated_clock (advance_clock)
  );

  // pilot register with its position and scrambling bits
  logic [31:0] received_data;
  logic        received_point;
  logic        received_symbol;
  logic        received_restart;
  logic        received_new_prb;
  logic        negate_first;
  logic        negate_second;

  always_ff @(posedge advance_clock) begin
    if (reset) begin
      received_valid <= 1'b0;
    end else begin
      received_valid <= pilot_enter;
    end
  end

  always_ff @(posedge advance_clock) begin
    received_data <= state == STATE_PAD ? 32'd0 : head_data;
    received_point <= input_point;
    received_symbol <= input_symbol;
    received_restart <= input_subcarrier == 4'd0;
    received_new_prb <= input_subcarrier == 4'd0 && !input_symbol && input_antenna == 2'd0 && !input_first_prb;
    received_prb_end <= input_subcarrier == 4'd11 && input_symbol && input_antenna == 2'd3;
    negate_first <= input_bits[bit_index];
    negate_second <= input_bits[bit_index + 4'd1];
  end

  // descramble: d = x sqrt(2) conj(r)
  // A negation is an inversion plus one, and both ones of a sum enter as a two-bit addend.
  logic [17:0] pilot_real;
  logic [17:0] pilot_imaginary;
  logic [17:0] real_by_first;
  logic [17:0] imaginary_by_first;
  logic [17:0] real_by_second;
  logic [17:0] imaginary_by_second;
  logic [17:0] real_carry;
  logic [17:0] imaginary_carry;

  assign pilot_real = 18'(signed'(received_data[31:16]));
  assign pilot_imaginary = 18'(signed'(received_data[15:0]));
  assign real_by_first = pilot_real ^ {18{negate_first}};
  assign imaginary_by_first = pilot_imaginary ^ {18{negate_first}};
  assign real_by_second = pilot_real ^ {18{!negate_second}};
  assign imaginary_by_second = pilot_imaginary ^ {18{negate_second}};
  assign real_carry = {16'd0, negate_first && negate_second, negate_first ^ negate_second};
  assign imaginary_carry = {16'd0, negate_first && !negate_second, negate_first ^ !negate_second};

  always_ff @(posedge advance_clock) begin
    if (reset) begin
      derotate_valid <= 1'b0;
    end else begin
      derotate_valid <= received_valid;
    end
  end

  always_ff @(posedge advance_clock) begin
    derotate_real <= real_by_first + imaginary_by_second + real_carry;
    derotate_imaginary <= imaginary_by_first + real_by_second + imaginary_carry;
    derotate_point <= received_point;
    derotate_symbol <= received_symbol;
    derotate_restart <= received_restart;
    derotate_new_prb <= received_new_prb;
  end

  assign derotate_hold = hold;

  // output position of the next derotated pilot
  logic [3:0] output_subcarrier;
  logic       output_symbol;
  logic [1:0] output_antenna;
  logic [8:0] output_prbs_left;
  logic [3:0] output_subcarrier_next;
  logic       output_symbol_next;
  logic       output_process;

  assign output_process = derotated_valid && !hold;

  always_comb begin
    output_subcarrier_next = output_subcarrier;
    output_symbol_next = output_symbol;
    if (state == STATE_START) begin
      output_subcarrier_next = '0;
      output_symbol_next = 1'b0;
    end else if (output_process) begin
      if (output_subcarrier != 4'd11) begin
        output_subcarrier_next = output_subcarrier + 4'd1;
      end else begin
        output_subcarrier_next = '0;
        output_symbol_next = !output_symbol;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      output_subcarrier <= '0;
      output_symbol <= 1'b0;
      output_antenna <= '0;
      output_prbs_left <= '0;
      output_done <= 1'b0;
      pair_base <= '0;
    end else begin
      output_subcarrier <= output_subcarrier_next;
      output_symbol <= output_symbol_next;
      if (state == STATE_START) begin
        output_antenna <= '0;
        output_prbs_left <= prb_count - 9'd1;
        output_done <= 1'b0;
      end else if (output_process && output_subcarrier == 4'd11 && output_symbol) begin
        output_antenna <= output_antenna + 2'd1;
        if (output_antenna == 2'd3) begin
          output_prbs_left <= output_prbs_left - 9'd1;
          pair_base <= pair_base + 16'd3;
          if (output_prbs_left == 9'd0) begin
            output_done <= 1'b1;
          end
        end
      end
    end
  end

  // despread: w = (y0 +- y1 + 1) >> 1
  // The derotated parts lie within -32767 to 32767, so w always fits 16 bits and needs no clamp.
  function automatic logic [15:0] half_sum(input logic signed [15:0] first, input logic signed [15:0] second);
    return 16'((18'(first) + 18'(second) + 18'sd1) >>> 1);
  endfunction

  function automatic logic [15:0] half_difference(input logic signed [15:0] first,
                                                  input logic signed [15:0] second);
    return 16'((18'(first) - 18'(second) + 18'sd1) >>> 1);
  endfunction

  logic [1:0][31:0]   first_value;
  logic               output_group;
  logic [31:0]        first_pilot;
  logic signed [15:0] first_real;
  logic signed [15:0] first_imaginary;
  logic signed [15:0] second_real;
  logic signed [15:0] second_imaginary;
  logic [31:0]        sum_value;
  logic [31:0]        difference_value;

  assign output_group = output_subcarrier[0];
  assign first_pilot = output_group ? first_value[1] : first_value[0];
  assign first_real = first_pilot[31:16];
  assign first_imaginary = first_pilot[15:0];
  assign second_real = derotated_real;
  assign second_imaginary = derotated_imaginary;
  assign sum_value = {half_sum(first_real, second_real), half_sum(first_imaginary, second_imaginary)};
  assign difference_value = {half_difference(first_real, second_real),
                             half_difference(first_imaginary, second_imaginary)};

  // Symbol-0 values wait in a three-entry shift register, one entry a pair position:
  // {group 1 j 1, group 1 j 0, group 0 j 1, group 0 j 0}. Group 0 waits one cycle in group_zero.
  logic [63:0]       group_zero;
  logic [2:0][127:0] held;
  logic [127:0]      held_oldest;
  logic [1:0]        first_load;
  logic              group_zero_load;
  logic              held_load;
  logic [1:0]        first_clock;
  logic              group_zero_clock;
  logic              held_clock;

  assign held_oldest = held[2];
  assign first_load[0] = output_process && !output_subcarrier[1] && !output_group;
  assign first_load[1] = output_process && !output_subcarrier[1] && output_group;
  assign group_zero_load = output_process && output_subcarrier[1] && !output_group;
  assign held_load = output_process && output_subcarrier[1] && output_group;

  // despread registers on clock gates, loaded one pilot in four
  for (genvar group = 0; group < 2; group++) begin : gen_first
    clock_gate u_first_gate (
      .clock       (clock),
      .enable      (first_load[group]),
      .test_enable (scan_enable),
      .gated_clock (first_clock[group])
    );

    always_ff @(posedge first_clock[group]) begin
      first_value[group] <= {derotated_real, derotated_imaginary};
    end
  end

  clock_gate u_group_zero_gate (
    .clock       (clock),
    .enable      (group_zero_load),
    .test_enable (scan_enable),
    .gated_clock (group_zero_clock)
  );

  always_ff @(posedge group_zero_clock) begin
    group_zero <= {difference_value, sum_value};
  end

  clock_gate u_held_gate (
    .clock       (clock),
    .enable      (held_load),
    .test_enable (scan_enable),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held[0] <= {difference_value, sum_value, group_zero};
    held[1] <= held[0];
    held[2] <= held[1];
  end

  // pair register: the queue words and the correlator items
  logic        pair_complete;
  logic        pair_valid;
  logic        pair_valid_next;
  logic [1:0]  pair_window;
  logic [15:0] pair_position;
  logic [15:0] pair_position_next;
  logic        pair_full;
  logic [3:0]  push;
  logic [3:0]  push_next;
  logic        completing_next;

  assign pair_complete = output_process && output_symbol && output_subcarrier[1:0] == 2'd3;
  assign pair_valid_next = pair_complete || (pair_valid && !(|push));
  assign pair_position_next = pair_complete ? pair_base + {14'd0, output_subcarrier[3:2]} : pair_position;

  logic pair_clock;

  clock_gate u_pair_gate (
    .clock       (clock),
    .enable      (pair_complete),
    .test_enable (scan_enable),
    .gated_clock (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    queue_word0 <= {sum_value, held_oldest[95:64], group_zero[31:0], held_oldest[31:0]};
    queue_word1 <= {difference_value, held_oldest[127:96], group_zero[63:32], held_oldest[63:32]};
    pair_window <= output_antenna;
  end

  always_ff @(posedge clock) begin
    pair_position <= pair_position_next;
  end

  // window full: the lanes still need pair positions from oldest_pair on
  always_ff @(posedge clock) begin
    pair_full <= oldest_pair_valid && pair_position_next - oldest_pair >= 16'd128;
  end

  // A pair is pushed from the cycle after it arrives, once its queue was empty in the cycle before.
  // A queue fills only by a push, so the space seen one cycle early is still there.
  always_comb begin
    for (int window = 0; window < 4; window++) begin
      push_next[window] = pair_valid && !(|push) && pair_window == 2'(window) && !pair_full && queue_space[window];
    end
  end

  // Hold the stages when the pilot at the offset output would complete a pair while the pair register
  // is still taken. The next output position is enough to decide, so the hold is a register.
  assign completing_next = output_symbol_next && output_subcarrier_next[1:0] == 2'd3;
  assign hold_next = pair_valid_next && !(|push_next) && completing_next;

  always_ff @(posedge clock) begin
    if (reset) begin
      pair_valid <= 1'b0;
      push <= '0;
      hold <= 1'b0;
    end else begin
      pair_valid <= pair_valid_next;
      push <= push_next;
      hold <= hold_next;
    end
  end

  assign queue_push = push & {4{!reset}};
  assign queue_pair = pair_position[6:0];

  // correlator items: four a pair, each (j, group); the third pair of a PRB adds two frequency steps an item
  logic [1:0] item_index;
  logic [1:0] item_step;
  logic [1:0] item_pair;
  logic       item_last;

  assign item_last = item_index == 2'd3 && (item_pair != 2'd2 || item_step == 2'd2);

  always_ff @(posedge clock) begin
    if (reset) begin
      item_active <= 1'b0;
      item_index <= '0;
      item_step <= '0;
      item_pair <= '0;
    end else if (pair_complete) begin
      item_active <= 1'b1;
      item_index <= '0;
      item_step <= '0;
      item_pair <= output_subcarrier[3:2];
    end else if (item_active) begin
      if (item_pair == 2'd2 && item_step != 2'd2) begin
        item_step <= item_step + 2'd1;
      end else begin
        item_step <= '0;
        item_index <= item_index + 2'd1;
        item_active <= !item_last;
      end
    end
  end

  // the correlators take z = w >> 8 of each part
  function automatic logic [15:0] reduced(input logic [127:0] word, input logic [1:0] field);
    return {word[32 * field + 24 +: 8], word[32 * field + 8 +: 8]};
  endfunction

  logic [127:0] item_word;

  assign item_word = item_index[1] ? queue_word1 : queue_word0;
  assign correlate_valid = item_active && !reset;
  assign correlate_point = group_point[item_index[0]];
  assign correlate_pair = item_pair;
  assign correlate_frequency = item_step != 2'd0;
  assign correlate_symbol = item_step == 2'd2;
  assign correlate_values[0] = reduced(item_word, {item_index[0], 1'b0});
  assign correlate_values[1] = reduced(item_word, {item_index[0], 1'b1});

  // checks
  always @(posedge clock) begin
    if (!reset) begin
      assert (!(|(queue_push & ~queue_space)))
        else $error("pilot_intake: pair pushed onto a full window queue");
      assert (!(pair_complete && item_active && !item_last))
        else $error("pilot_intake: pair completed while its correlator items were still running");
      assert (!(arrival_valid && skid_valid[1] && !pilot_take))
        else $error("pilot_intake: pilot arrived with the skid queue full");
    end
  end

endmodule
