// Estimate output
module estimate_output
  import hanoi_chest_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    scan_enable,
  input  logic [LANES-1:0]        lane_write,
  input  logic [LANES-1:0][7:0]   lane_write_address,
  input  logic [LANES-1:0][63:0]  lane_write_data,
  input  logic                    lane_buffer_swap,
  input  logic                    output_settings_valid,
  // The output takes only its own fields of the slot entry.
  // verilator lint_off UNUSEDSIGNAL
  input  slot_settings_t          output_settings,
  // verilator lint_on UNUSEDSIGNAL
  output logic                    output_slot_done,
  output logic                    subcarrier_read,
  output logic                    est_valid,
  input  logic                    est_ready,
  output logic                    est_last,
  output logic [127:0]            est_data
);

  localparam int PAIRS = LANES / 2;

  // lane writes by group
  logic [1:0]       group_write;
  logic [1:0][7:0]  group_address;
  logic [1:0][63:0] group_data;
  logic             any_write;

  for (genvar group = 0; group < 2; group++) begin : gen_group
    logic [PAIRS-1:0]       writes;
    logic [PAIRS-1:0][7:0]  addresses;
    logic [PAIRS-1:0][63:0] words;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
      assign writes[pair] = lane_write[2*pair+group];
      assign addresses[pair] = writes[pair] ? lane_write_address[2*pair+group] : 8'd0;
      assign words[pair] = writes[pair] ? lane_write_data[2*pair+group] : 64'd0;
    end

    always_comb begin
      logic [7:0]  address;
      logic [63:0] word;
      address = '0;
      word = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        address = address | addresses[pair];
        word = word | words[pair];
      end
      group_address[group] = address;
      group_data[group] = word;
    end

    assign group_write[group] = |writes;

    // check that lanes of one group never write in the same cycle
    always @(posedge clock) begin
      if (!reset) begin
        assert ($countones(writes) <= 1)
          else $error("estimate_output: two lanes of group %0d write in one cycle", group);
      end
    end
  end

  assign any_write = |lane_write;

  // completed subcarriers: eight pair writes each, in order
  logic [2:0] pair_write_count;
  logic [5:0] completed_count;

  always_ff @(posedge clock) begin
    if (reset) begin
      pair_write_count <= '0;
      completed_count <= '0;
    end else if (group_write[0]) begin
      pair_write_count <= pair_write_count + 3'd1;
      if (pair_write_count == 3'd7) begin
        completed_count <= completed_count + 6'd1;
      end
    end
  end

  // output slot
  typedef enum logic [1:0] {
    OUTPUT_IDLE = 2'd0,
    OUTPUT_RUN  = 2'd1,
    OUTPUT_END  = 2'd2
  } output_state_t;

  output_state_t output_state;
  logic          slot_load;
  logic          output_swap;
  logic [8:0]    slot_prb_count;
  logic [11:0]   last_subcarrier;
  logic          last_transfer;

  assign slot_load = output_state == OUTPUT_IDLE && output_settings_valid && !output_slot_done;

  always_ff @(posedge clock) begin
    if (slot_load) begin
      output_swap <= output_settings.group_point[0] & !output_settings.group_point[1];
      slot_prb_count <= output_settings.prb_count;
    end
  end

  // The last subcarrier follows the PRB count one cycle later, to keep the queue select off its adder. The
  // slot's first block ends four cycles after the load at the earliest, so no old value is ever used.
  always_ff @(posedge clock) begin
    last_subcarrier <= 12'({slot_prb_count, 3'd0}) + 12'({slot_prb_count, 2'd0}) - 12'd1;
  end

  // Stream 0 reads group 0 (ports 0 and 1) and stream 1 reads group 1 (ports 2 and 3) one block of four
  // reads later, so the two beats that complete together are always next to each other in the beat order.
  logic [1:0]       stream_active;
  logic [1:0][11:0] stream_subcarrier;
  logic [1:0]       stream_symbol;
  logic [1:0]       stream_index;
  logic [1:0]       stream_space;
  logic [1:0][1:0]  phase_step;
  logic [1:0]       read_antenna;
  logic             block_open;
  logic [5:0]       taken_count;
  logic             new_subcarrier;
  logic             lead_final;
  logic             block_start;
  logic             block_begin;
  logic             block_end;
  logic             read_go;

  assign new_subcarrier = stream_active[0] && !stream_symbol[0] && !stream_index[0];
  assign lead_final = stream_subcarrier[0] == last_subcarrier && stream_symbol[0] && stream_index[0];
  assign block_start = output_state == OUTPUT_RUN && !block_open && stream_active != 2'b00
                    && (!new_subcarrier || completed_count != taken_count) && &stream_space;
  assign read_go = !any_write && (block_open || block_start);
  assign block_begin = read_go && !block_open;
  assign block_end = read_go && read_antenna == 2'd3;

  always_ff @(posedge clock) begin
    if (reset) begin
      output_state <= OUTPUT_IDLE;
      stream_active <= '0;
      read_antenna <= '0;
      block_open <= 1'b0;
      taken_count <= '0;
    end else begin
      case (output_state)
        OUTPUT_IDLE: begin
          if (slot_load) begin
            output_state <= OUTPUT_RUN;
            stream_active <= 2'b01;
          end
        end
        OUTPUT_RUN: begin
          if (read_go) begin
            read_antenna <= read_antenna + 2'd1;
            block_open <= !block_end;
          end
          if (block_begin && new_subcarrier) begin
            taken_count <= taken_count + 6'd1;
          end
          if (block_end) begin
            stream_active <= {stream_active[0], stream_active[0] & !lead_final};
            if (!stream_active[0]) begin
              output_state <= OUTPUT_END;
            end
          end
        end
        default: begin
          if (last_transfer) begin
            output_state <= OUTPUT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (slot_load) begin
      stream_subcarrier[0] <= '0;
      stream_symbol[0] <= 1'b0;
      stream_index[0] <= 1'b0;
    end else if (block_end) begin
      stream_subcarrier[1] <= stream_subcarrier[0];
      stream_symbol[1] <= stream_symbol[0];
      stream_index[1] <= stream_index[0];
      stream_subcarrier[0] <= stream_subcarrier[0] + 12'(stream_symbol[0] & stream_index[0]);
      stream_symbol[0] <= stream_symbol[0] ^ stream_index[0];
      stream_index[0] <= !stream_index[0];
    end
  end

  // a subcarrier leaves the buffers with stream 1's last read
  assign subcarrier_read = phase_step[1][1];

  // buffer ports: a lane write has the buffer in its cycle
  logic [1:0]       buffer_enable;
  logic [1:0]       buffer_write;
  logic [1:0][7:0]  buffer_address;
  logic [1:0][63:0] buffer_write_data;
  logic [1:0][63:0] buffer_read_data;
  logic [1:0][7:0]  stream_address;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_buffer
    logic write_group;
    logic read_stream;

    assign write_group = 1'(buffer) ^ lane_buffer_swap;
    assign read_stream = 1'(buffer) ^ output_swap;
    assign buffer_write[buffer] = group_write[write_group];
    assign buffer_enable[buffer] = buffer_write[buffer] | (read_go & stream_active[read_stream]);
    assign buffer_write_data[buffer] = group_data[write_group];
    assign buffer_address[buffer] = buffer_write[buffer] ? group_address[write_group] : stream_address[read_stream];
  end

  sram_256x64 u_estimate0 (
    .clock        (clock),
    .chip_enable  (buffer_enable[0]),
    .write_enable (buffer_write[0]),
    .address      (buffer_address[0]),
    .write_data   (buffer_write_data[0]),
    .read_data    (buffer_read_data[0])
  );

  sram_256x64 u_estimate1 (
    .clock        (clock),
    .chip_enable  (buffer_enable[1]),
    .write_enable (buffer_write[1]),
    .address      (buffer_address[1]),
    .write_data   (buffer_write_data[1]),
    .read_data    (buffer_read_data[1])
  );

  // read and rotation pipeline clock, running while a read is in flight
  logic [1:0] read1_valid;
  logic [1:0] read2_valid;
  logic       read3_valid;
  logic [1:0] rotate1_valid;
  logic [1:0] rotate2_valid;
  logic       rotate_enable;
  logic       rotate_clock;

  assign rotate_enable = read_go | (|read1_valid) | (|read2_valid) | read3_valid | (|rotate1_valid);

  clock_gate u_rotate_gate (
    .clock       (clock),
    .enable      (rotate_enable),
    .test_enable (scan_enable),
    .gated_clock (rotate_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      read1_valid <= '0;
      read2_valid <= '0;
      read3_valid <= 1'b0;
      rotate1_valid <= '0;
      rotate2_valid <= '0;
    end else begin
      read1_valid <= read_go ? stream_active : 2'b00;
      read2_valid <= read1_valid;
      read3_valid <= read2_valid[1];
      rotate1_valid <= {read3_valid, read2_valid[0]};
      rotate2_valid <= rotate1_valid;
    end
  end

  logic [1:0]      read1_antenna;
  logic [1:0]      read2_antenna;
  logic [1:0]      read3_antenna;
  logic [1:0][1:0] rotate1_antenna;
  logic [1:0][1:0] rotate2_antenna;

  always_ff @(posedge rotate_clock) begin
    read1_antenna <= read_antenna;
    read2_antenna <= read1_antenna;
    read3_antenna <= read2_antenna;
    rotate1_antenna <= {read3_antenna, read2_antenna};
    rotate2_antenna <= rotate1_antenna;
  end

  // Each symbol phase of each stream has a table of its own, read in quadrant 0 for W[i] and W[255 - i], so
  // that the stream, symbol and antenna selects come after the tables and start at registers. The phase is
  // constant over a block's four reads, so stream 0 takes its value for even antennas and stream 1 for odd
  // ones, and stream 1 rotates one cycle behind stream 0. The quadrant then swaps W[i] and W[255 - i], and
  // its signs negate the Booth digits of the rotation, so no negation follows the tables.
  logic [1:0][1:0]       phase_quadrant;
  logic [1:0]            table_quadrant;
  logic [1:0][1:0][15:0] phase_rising;
  logic [1:0][1:0][15:0] phase_falling;
  logic [1:0][15:0]      stream_rising;
  logic [1:0][15:0]      stream_falling;
  logic [15:0]           table_rising;
  logic [15:0]           table_falling;
  logic [1:0]      read1_quadrant;
  logic [15:0]     read1_rising;
  logic [15:0]     read1_falling;
  logic [15:0]     table_cosine;
  logic [15:0]     table_sine;
  logic [23:0]     table_cosine_digits;
  logic [23:0]     table_sine_digits;

  // Booth radix-4 digits of (negate ? -1 : 1) multiplier, three bits {negative, two, one} each
  function automatic logic [23:0] booth_digits(input logic [15:0] multiplier, input logic negate);
    logic [16:0] source;
    source = {multiplier, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      logic [2:0] bits;
      logic       negative;
      logic       two;
      logic       one;
      bits = source[2*digit +: 3];
      negative = (bits[2] && !(bits[1] && bits[0])) ^ negate;
      two = bits == 3'b011 || bits == 3'b100;
      one = bits[0] ^ bits[1];
      booth_digits[3*digit +: 3] = {negative, two, one};
    end
  endfunction

  assign table_quadrant = read_antenna[0] ? phase_quadrant[1] : phase_quadrant[0];
  assign table_rising = read_antenna[0] ? stream_rising[1] : stream_rising[0];
  assign table_falling = read_antenna[0] ? stream_falling[1] : stream_falling[0];

  always_ff @(posedge rotate_clock) begin
    read1_quadrant <= table_quadrant;
    read1_rising <= table_rising;
    read1_falling <= table_falling;
  end

  assign table_cosine = read1_quadrant[0] ? read1_rising : read1_falling;
  assign table_sine = read1_quadrant[0] ? read1_falling : read1_rising;
  assign table_cosine_digits = booth_digits(table_cosine, read1_quadrant[1] ^ read1_quadrant[0]);
  assign table_sine_digits = booth_digits(table_sine, read1_quadrant[1]);

  // saturate to 16 bits
  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // carry-save adder of three 33-bit rows: {sum, carry}
  function automatic logic [65:0] carry_save(input logic [32:0] first, input logic [32:0] second,
                                             input logic [32:0] third);
    logic [32:0] sum;
    logic [32:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    carry_save = {sum, carry};
  endfunction

  // Booth radix-4 product of two 16-bit values in carry-save form, sum + carry = product modulo 2^33.
  // Each row's sign extension is replaced by an inverted sign bit and one constant, which shares the
  // last row with the negation carries.
  function automatic logic [65:0] booth_product(input logic [23:0] digits, input logic [15:0] multiplicand);
    logic [32:0] rows [9];
    logic [32:0] last_row;
    logic [65:0] level1a;
    logic [65:0] level1b;
    logic [65:0] level1c;
    logic [65:0] level2a;
    logic [65:0] level2b;
    logic [65:0] level3;
    last_row = '0;
    for (int digit = 0; digit < 8; digit++) begin
      logic [2:0]  code;
      logic [16:0] magnitude;
      logic [16:0] row;
      code = digits[3*digit +: 3];
      magnitude = code[0] ? {multiplicand[15], multiplicand} : (code[1] ? {multiplicand, 1'b0} : 17'd0);
      row = code[2] ? ~magnitude : magnitude;
      rows[digit] = 33'({!row[16], row[15:0]}) << (2 * digit);
      last_row = last_row - (33'd1 << (2 * digit + 16));
      last_row[2*digit] = code[2];
    end
    rows[8] = last_row;
    level1a = carry_save(rows[0], rows[1], rows[2]);
    level1b = carry_save(rows[3], rows[4], rows[5]);
    level1c = carry_save(rows[6], rows[7], rows[8]);
    level2a = carry_save(level1a[65:33], level1a[32:0], level1b[65:33]);
    level2b = carry_save(level1b[32:0], level1c[65:33], level1c[32:0]);
    level3 = carry_save(level2a[65:33], level2a[32:0], level2b[65:33]);
    booth_product = carry_save(level3[65:33], level3[32:0], level2b[32:0]);
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = slot == 2'd2 ? 2'd0 : slot + 2'd1;
  endfunction

  // beat order: ports 0 and 1 from stream 0, ports 2 and 3 from stream 1, symbol 0 then 1
  logic [2:0]  emit_phase;
  logic [11:0] emit_subcarrier;
  logic        emit_stream;
  logic        emit;
  logic        emit_last;
  logic        skid_valid;

  logic [1:0][2:0][3:0][31:0] slot_data;
  logic [1:0][2:0]            slot_full;
  logic [1:0][1:0]            emit_slot;

  logic [1:0][39:0]      point_timing_step;
  logic [1:0][1:0][39:0] point_symbol_phase;

  assign point_timing_step = output_settings.timing_step;
  assign point_symbol_phase = output_settings.symbol_phase;

  // per stream: phase, read, rotation and beat slots
  for (genvar stream = 0; stream < 2; stream++) begin : gen_stream
    logic             point;
    logic [39:0]      timing_step;
    logic [1:0][39:0] point_phases;
    logic [1:0][39:0] phase;
    logic [39:0]      stream_timing_step;
    logic [1:0]       write_slot;
    logic [1:0]       slots_used;
    logic             stream_emit;

    assign point = output_settings.group_point[stream];
    assign timing_step = point_timing_step[point];
    assign point_phases = point_symbol_phase[point];
    assign phase_quadrant[stream] = stream_symbol[stream] ? phase[1][39:38] : phase[0][39:38];
    assign stream_rising[stream] = stream_symbol[stream] ? phase_rising[stream][1] : phase_rising[stream][0];
    assign stream_falling[stream] = stream_symbol[stream] ? phase_falling[stream][1] : phase_falling[stream][0];

    for (genvar symbol = 0; symbol < 2; symbol++) begin : gen_table
      phase_to_iq u_phase_to_iq (
        .phase  ({2'd0, phase[symbol][37:30]}),
        .cosine (phase_falling[stream][symbol]),
        .sine   (phase_rising[stream][symbol])
      );
    end
    assign stream_address[stream] = {stream_subcarrier[stream][4:0], stream_index[stream], read_antenna};
    assign stream_emit = emit && emit_stream == 1'(stream);
    assign stream_space[stream] = !stream_active[stream] || slots_used != 2'd3;

    // phase accumulators, k T + Phi_s of the group's point for each DMRS symbol
    // Each symbol's phase steps one cycle after the stream's last block that reads it in a subcarrier, in a stage
    // of its own; the next block that reads it comes two blocks later.
    always_ff @(posedge clock) begin
      if (reset) begin
        phase_step[stream] <= '0;
      end else begin
        phase_step[stream][0] <= block_end && stream_active[stream] && !stream_symbol[stream] && stream_index[stream];
        phase_step[stream][1] <= block_end && stream_active[stream] && stream_symbol[stream] && stream_index[stream];
      end
    end

    always_ff @(posedge clock) begin
      if (slot_load) begin
        stream_timing_step <= timing_step;
      end
    end

    always_ff @(posedge clock) begin
      if (slot_load) begin
        phase <= point_phases;
      end else begin
        for (int symbol = 0; symbol < 2; symbol++) begin
          if (phase_step[stream][symbol]) begin
            phase[symbol] <= phase[symbol] + stream_timing_step;
          end
        end
      end
    end

    // read stage 1: macro read
    logic       read1_symbol;
    logic [1:0] read1_slot;

    always_ff @(posedge rotate_clock) begin
      read1_symbol <= stream_symbol[stream];
      read1_slot <= write_slot;
    end

    // read stage 2: estimate half of the word; cosine and sine of the stream's block from the shared table
    logic [63:0]        read_word;
    logic [1:0]         read2_slot;
    logic [31:0]        read2_estimate;
    logic [23:0]        block_cosine_digits;
    logic [23:0]        block_sine_digits;

    assign read_word = buffer_read_data[1'(stream) ^ output_swap];

    always_ff @(posedge rotate_clock) begin
      read2_slot <= read1_slot;
      read2_estimate <= read1_symbol ? read_word[63:32] : read_word[31:0];
    end

    always_ff @(posedge rotate_clock) begin
      if (read1_antenna[0] == 1'(stream)) begin
        block_cosine_digits <= table_cosine_digits;
        block_sine_digits <= table_sine_digits;
      end
    end

    // read stage 3 of stream 1, waiting for its table value
    logic [1:0]  rotate_slot;
    logic [31:0] rotate_estimate;

    if (stream == 0) begin : gen_direct
      assign rotate_slot = read2_slot;
      assign rotate_estimate = read2_estimate;
    end else begin : gen_delay
      logic [1:0]  read3_slot;
      logic [31:0] read3_estimate;

      always_ff @(posedge rotate_clock) begin
        read3_slot <= read2_slot;
        read3_estimate <= read2_estimate;
      end

      assign rotate_slot = read3_slot;
      assign rotate_estimate = read3_estimate;
    end

    // rotate stage 1: er C, ei S, er S and ei C in carry-save form
    logic [15:0]      estimate_real;
    logic [15:0]      estimate_imaginary;
    logic [3:0][65:0] product_vectors;
    logic [1:0]       rotate1_slot;
    logic [3:0][32:0] rotate1_partial;
    logic [3:0][32:0] rotate1_carry;

    assign estimate_real = rotate_estimate[31:16];
    assign estimate_imaginary = rotate_estimate[15:0];
    assign product_vectors[0] = booth_product(block_cosine_digits, estimate_real);
    assign product_vectors[1] = booth_product(block_sine_digits, estimate_imaginary);
    assign product_vectors[2] = booth_product(block_sine_digits, estimate_real);
    assign product_vectors[3] = booth_product(block_cosine_digits, estimate_imaginary);

    always_ff @(posedge rotate_clock) begin
      rotate1_slot <= rotate_slot;
    end

    for (genvar product = 0; product < 4; product++) begin : gen_product
      always_ff @(posedge rotate_clock) begin
        rotate1_partial[product] <= product_vectors[product][65:33];
        rotate1_carry[product] <= product_vectors[product][32:0];
      end
    end

    // rotate stage 2: er C - ei S and er S + ei C with the rounding constant, bits 32:15 kept
    // Each subtracted vector is inverted and its missing one added to the constant.
    logic [65:0]        real_first;
    logic [65:0]        real_second;
    logic [65:0]        real_third;
    logic [65:0]        imaginary_first;
    logic [65:0]        imaginary_second;
    logic [65:0]        imaginary_third;
    logic signed [32:0] real_sum;
    logic signed [32:0] imaginary_sum;
    logic [1:0]         rotate2_slot;
    logic signed [17:0] rotate2_real;
    logic signed [17:0] rotate2_imaginary;

    assign real_first = carry_save(rotate1_partial[0], rotate1_carry[0], ~rotate1_partial[1]);
    assign real_second = carry_save(real_first[65:33], real_first[32:0], ~rotate1_carry[1]);
    assign real_third = carry_save(real_second[65:33], real_second[32:0], 33'd16386);
    assign real_sum = real_third[65:33] + real_third[32:0];
    assign imaginary_first = carry_save(rotate1_partial[2], rotate1_carry[2], rotate1_partial[3]);
    assign imaginary_second = carry_save(imaginary_first[65:33], imaginary_first[32:0], rotate1_carry[3]);
    assign imaginary_third = carry_save(imaginary_second[65:33], imaginary_second[32:0], 33'd16384);
    assign imaginary_sum = imaginary_third[65:33] + imaginary_third[32:0];

    always_ff @(posedge rotate_clock) begin
      rotate2_slot <= rotate1_slot;
      rotate2_real <= 18'(real_sum >>> 15);
      rotate2_imaginary <= 18'(imaginary_sum >>> 15);
    end

    // beat slots, three a stream, each antenna word on its own clock gate
    logic [31:0] rotated;

    assign rotated = {saturate(rotate2_real), saturate(rotate2_imaginary)};

    for (genvar slot = 0; slot < 3; slot++) begin : gen_slot
      for (genvar antenna = 0; antenna < 4; antenna++) begin : gen_antenna
        logic        word_enable;
        logic        word_clock;
        logic [31:0] word;

        assign word_enable = rotate2_valid[stream] && rotate2_slot == 2'(slot)
                          && rotate2_antenna[stream] == 2'(antenna);

        clock_gate u_word_gate (
          .clock       (clock),
          .enable      (word_enable),
          .test_enable (scan_enable),
          .gated_clock (word_clock)
        );

        always_ff @(posedge word_clock) begin
          word <= rotated;
        end

        assign slot_data[stream][slot][antenna] = word;
      end

      always_ff @(posedge clock) begin
        if (reset) begin
          slot_full[stream][slot] <= 1'b0;
        end else if (rotate2_valid[stream] && rotate2_slot == 2'(slot)
                     && rotate2_antenna[stream] == 2'd3) begin
          slot_full[stream][slot] <= 1'b1;
        end else if (stream_emit && emit_slot[stream] == 2'(slot)) begin
          slot_full[stream][slot] <= 1'b0;
        end
      end
    end

    // slots reserved at a block's first read, freed when the beat leaves
    always_ff @(posedge clock) begin
      if (reset) begin
        write_slot <= '0;
        slots_used <= '0;
        emit_slot[stream] <= '0;
      end else begin
        if (block_end && stream_active[stream]) begin
          write_slot <= next_slot(write_slot);
        end
        slots_used <= slots_used + 2'(block_begin && stream_active[stream]) - 2'(stream_emit);
        if (stream_emit) begin
          emit_slot[stream] <= next_slot(emit_slot[stream]);
        end
      end
    end
  end

  // emission
  logic [2:0]            emit_full;
  logic [1:0]            emit_index;
  logic [2:0][3:0][31:0] emit_slots;
  logic [127:0]          emit_data;
  logic                  emit_ready;

  assign emit_stream = emit_phase[1];
  assign emit_full = slot_full[emit_stream];
  assign emit_index = emit_slot[emit_stream];
  assign emit_slots = slot_data[emit_stream];
  assign emit_ready = emit_full[emit_index];
  assign emit_data = emit_slots[emit_index];
  assign emit = emit_ready && !skid_valid;
  assign emit_last = emit_subcarrier == last_subcarrier && emit_phase == 3'd7;

  always_ff @(posedge clock) begin
    if (reset) begin
      emit_phase <= '0;
    end else if (emit) begin
      emit_phase <= emit_phase + 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (slot_load) begin
      emit_subcarrier <= '0;
    end else if (emit && emit_phase == 3'd7) begin
      emit_subcarrier <= emit_subcarrier + 12'd1;
    end
  end

  // output register and skid register
  logic         output_valid;
  logic         output_free;
  logic         output_load;
  logic         skid_load;
  logic         skid_clock;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         output_last;

  assign output_free = !output_valid || est_ready;
  assign output_load = output_free & (skid_valid | emit);
  assign skid_load = emit & !output_free;

  always_ff @(posedge clock) begin
    if (reset) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= skid_valid | emit;
      skid_valid <= 1'b0;
    end else if (emit) begin
      skid_valid <= 1'b1;
    end
  end

  clock_gate u_skid_gate (
    .clock       (clock),
    .enable      (skid_load),
    .test_enable (scan_enable),
    .gated_clock (skid_clock)
  );

  // The output registers drive est_data and est_last at the block's edge, so their clock arrival must lie near the
  // mean of the port registers. Behind a clock gate of their own they arrived up to 61 ps late after routing (two
  // gated tree levels below the gate), so they load through an enable on the free clock instead.
  always_ff @(posedge clock) begin
    if (output_load) begin
      if (skid_valid) begin
        est_data <= skid_data;
        output_last <= skid_last;
      end else begin
        est_data <= emit_data;
        output_last <= emit_last;
      end
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= emit_data;
    skid_last <= emit_last;
  end

  // The top holds the port low in reset with a reset copy of its own.
  assign est_valid = output_valid;
  assign est_last = output_valid & output_last;
  assign last_transfer = output_valid && est_ready && output_last;

  always_ff @(posedge clock) begin
    if (reset) begin
      output_slot_done <= 1'b0;
    end else begin
      output_slot_done <= last_transfer;
    end
  end

endmodule
