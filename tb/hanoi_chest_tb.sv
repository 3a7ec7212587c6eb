// Hanoi-ChEst top-level testbench

`timescale 1ns/1ps

module hanoi_chest_tb;

  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_ERRORS = 8;
  localparam int RING_WAIT_CYCLES = 20;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RESET_ACT_SAMPLES = 4;
  localparam int STUCK_CYCLES = 200000;
  localparam int RATE_PILOTS = 960;
  localparam int RATE_IDLE_FIRST = 1536;
  localparam int RATE_MINIMUM_PERMILLE = 950;
  localparam int SETTINGS_ENTRIES = 3;
  localparam int HOLD_UPDATE_CYCLES = 20000;
  localparam int HOLD_AFTER_READS_CYCLES = 1000;

  // Ports
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n;
  logic rst_ring_n;
  logic pilot_valid;
  logic pilot_ready;
  logic pilot_last;
  logic [31:0] pilot_data;
  logic pass_in_valid;
  logic [511:0] pass_in_data;
  logic est_valid;
  logic est_ready;
  logic est_last;
  logic [127:0] est_data;
  logic pass_out_valid;
  logic [511:0] pass_out_data;
  logic slot_valid;
  logic slot_ready;
  logic [63:0] slot_data;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  hanoi_chest dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .pilot_valid(pilot_valid),
    .pilot_ready(pilot_ready),
    .pilot_last(pilot_last),
    .pilot_data(pilot_data),
    .pass_in_valid(pass_in_valid),
    .pass_in_data(pass_in_data),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_last(est_last),
    .est_data(est_data),
    .pass_out_valid(pass_out_valid),
    .pass_out_data(pass_out_data),
    .slot_valid(slot_valid),
    .slot_ready(slot_ready),
    .slot_data(slot_data),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  string cases_root;
  int unsigned seed;
  real core_period_ns;
  real ring_phase_ns;
  bit uses_case;
  bit steady_traffic;
  bit heavy_stalls;

  // Independent random streams
  int unsigned random_pass;
  int unsigned random_ready;
  int unsigned random_pilot;
  int unsigned random_slot;
  int unsigned random_ring;
  int unsigned random_cut;

  function automatic int unsigned advance(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned pick(ref int unsigned state, input int unsigned low, input int unsigned high);
    int unsigned value;
    value = advance(state);
    return low + value % (high - low + 1);
  endfunction

  // Failure reporting
  int error_count = 0;
  longint core_cycle = 0;

  task automatic finish_fail();
    error_count = error_count > 0 ? error_count : 1;
    $display("BENCH FAIL (%0d errors) at core cycle %0d", error_count, core_cycle);
    $finish;
  endtask

  function automatic void report_error(input string message);
    error_count++;
    $display("MISMATCH %s", message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL (stopped after %0d errors) at core cycle %0d", error_count, core_cycle);
      $finish;
    end
  endfunction

  // Vectors of every segment, concatenated
  logic [8:0] ring_lines[$];
  logic [63:0] slot_lines[$];
  logic [32:0] pilot_lines[$];
  logic [128:0] estimate_lines[$];
  logic [39:0] read_lines[$];
  logic [8:0] ringout_lines[$];
  logic [159:0] load_buffer[$];

  int segment_count = 0;
  int ring_base[MAX_SEGMENTS];
  int ring_count[MAX_SEGMENTS];
  int slot_base[MAX_SEGMENTS];
  int slot_count[MAX_SEGMENTS];
  int pilot_base[MAX_SEGMENTS];
  int pilot_count[MAX_SEGMENTS];
  int estimate_base[MAX_SEGMENTS];
  int estimate_count[MAX_SEGMENTS];
  int read_base[MAX_SEGMENTS];
  int read_count[MAX_SEGMENTS];
  int ringout_base[MAX_SEGMENTS];
  int ringout_count[MAX_SEGMENTS];
  logic [31:0] segment_flags[MAX_SEGMENTS];

  // Playback state shared by the processes
  bit slots_go[MAX_SEGMENTS];
  bit pilots_go[MAX_SEGMENTS];
  bit checks_go[MAX_SEGMENTS];
  bit slots_done[MAX_SEGMENTS];
  bit pilots_done[MAX_SEGMENTS];
  bit segment_done[MAX_SEGMENTS];
  bit segment_aborted[MAX_SEGMENTS];
  bit segment_cut[MAX_SEGMENTS];
  bit first_after_reset[MAX_SEGMENTS];
  int slots_taken[MAX_SEGMENTS];
  int pilots_taken[MAX_SEGMENTS];
  int prefix_beats[MAX_SEGMENTS];

  bit case_loaded = 1'b0;
  int estimate_pointer = 0;
  int estimate_limit = 0;
  int cut_request = -1;
  bit ring_busy = 1'b0;

  // Counters and figures
  longint last_activity_cycle = 0;
  longint cycle_limit = 0;
  int beats_checked = 0;
  int reads_checked = 0;
  int ringout_checked = 0;
  int ring_bytes_checked = 0;
  int pass_words_checked = 0;
  int pass_cycles_checked = 0;
  int pass_cycles_in_reset = 0;
  int reset_samples_checked = 0;
  int first_cycle_checks = 0;
  int held_beats = 0;
  int ring_resets_in_packet = 0;
  int ring_resets_in_slot = 0;
  int slots_accepted = 0;
  int slots_finished = 0;
  int held_segments = 0;
  logic [31:0] poll_value = 32'd0;
  longint first_slot_cycle = -1;
  longint first_last_cycle = -1;
  longint rate_start_cycle = -1;
  longint rate_end_cycle = -1;
  longint idle_rate_start_cycle = -1;
  longint idle_rate_end_cycle = -1;
  bit hold_output = 1'b0;

  // Ring stimulus tags, sampled together with the byte they describe
  logic [1:0] ring_tag_kind = 2'd0;
  logic [8:0] ring_tag_value = 9'd0;
  int ring_tag_segment = -1;
  int ring_tag_line = -1;
  int ring_tag_read = -1;
  int ring_tag_read_byte = -1;
  bit ring_tag_from_file = 1'b0;
  bit ring_previous_frame = 1'b0;
  int ring_byte_index = 0;
  logic [7:0] ring_header = 8'd0;

  // Read every line of one hex file
  function automatic int read_hex(input string name);
    int descriptor;
    logic [159:0] value;
    load_buffer.delete();
    descriptor = $fopen(name, "r");
    if (descriptor == 0) begin
      return -1;
    end
    while ($fscanf(descriptor, "%h", value) == 1) begin
      load_buffer.push_back(value);
    end
    $fclose(descriptor);
    return load_buffer.size();
  endfunction

  // Load one vector file of a segment into its list
  function automatic bit load_list(input string folder, input int segment, input string kind, input int lines,
                                    input int width);
    string name;
    int found;
    name = $sformatf("%s/seg%0d_%s.hex", folder, segment, kind);
    if (lines == 0) begin
      return 1'b1;
    end
    found = read_hex(name);
    if (found != lines) begin
      $display("ERROR %s: %0d lines, info says %0d", name, found, lines);
      return 1'b0;
    end
    foreach (load_buffer[index]) begin
      if ((load_buffer[index] >> width) != 0) begin
        $display("ERROR %s line %0d is wider than %0d bits", name, index + 1, width);
        return 1'b0;
      end
      case (kind)
        "ring": ring_lines.push_back(load_buffer[index][8:0]);
        "slots": slot_lines.push_back(load_buffer[index][63:0]);
        "pilots": pilot_lines.push_back(load_buffer[index][32:0]);
        "estimates": estimate_lines.push_back(load_buffer[index][128:0]);
        "reads": read_lines.push_back(load_buffer[index][39:0]);
        default: ringout_lines.push_back(load_buffer[index][8:0]);
      endcase
    end
    return 1'b1;
  endfunction

  // Load every segment of the case
  function automatic bit load_case();
    string folder;
    string name;
    int descriptor;
    int found;
    folder = {cases_root, "/", case_name};
    for (int segment = 0; segment < MAX_SEGMENTS; segment++) begin
      name = $sformatf("%s/seg%0d_info.hex", folder, segment);
      descriptor = $fopen(name, "r");
      if (descriptor == 0) begin
        break;
      end
      $fclose(descriptor);
      found = read_hex(name);
      if (found != 8) begin
        $display("ERROR %s has %0d lines, 8 expected", name, found);
        return 1'b0;
      end
      ring_count[segment] = int'(load_buffer[0]);
      slot_count[segment] = int'(load_buffer[1]);
      pilot_count[segment] = int'(load_buffer[2]);
      estimate_count[segment] = int'(load_buffer[3]);
      read_count[segment] = int'(load_buffer[4]);
      ringout_count[segment] = int'(load_buffer[5]);
      segment_flags[segment] = load_buffer[6][31:0];
      ring_base[segment] = ring_lines.size();
      slot_base[segment] = slot_lines.size();
      pilot_base[segment] = pilot_lines.size();
      estimate_base[segment] = estimate_lines.size();
      read_base[segment] = read_lines.size();
      ringout_base[segment] = ringout_lines.size();
      if (!load_list(folder, segment, "ring", ring_count[segment], 9)) return 1'b0;
      if (!load_list(folder, segment, "slots", slot_count[segment], 64)) return 1'b0;
      if (!load_list(folder, segment, "pilots", pilot_count[segment], 33)) return 1'b0;
      if (!load_list(folder, segment, "estimates", estimate_count[segment], 129)) return 1'b0;
      if (!load_list(folder, segment, "reads", read_count[segment], 40)) return 1'b0;
      if (!load_list(folder, segment, "ringout", ringout_count[segment], 9)) return 1'b0;
      if (segment_flags[segment][2] && (segment == 0 || !segment_flags[segment][0])) begin
        $display("ERROR %s: a cut needs a core reset and a previous segment", name);
        return 1'b0;
      end
      if (segment_flags[segment][2] && pilot_count[segment - 1] < 2) begin
        $display("ERROR %s: the cut segment has too few pilots to cut", name);
        return 1'b0;
      end
      if (segment_flags[segment][4]
          && (read_count[segment] == 0 || read_lines[read_base[segment]][39:32] != 8'h03)) begin
        $display("ERROR %s: a held segment's first read must be slot_count", name);
        return 1'b0;
      end
      $display("segment %0d: %0d ring lines, %0d slots, %0d pilots, %0d beats, %0d reads, %0d ring out lines, flags %b",
               segment, ring_count[segment], slot_count[segment], pilot_count[segment], estimate_count[segment],
               read_count[segment], ringout_count[segment], segment_flags[segment][4:0]);
      segment_count = segment + 1;
    end
    if (segment_count == 0) begin
      $display("ERROR no vectors in %s", folder);
      return 1'b0;
    end
    if (segment_flags[segment_count - 1][4]) begin
      $display("ERROR %s: a held segment needs a next segment whose descriptor waits", folder);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Core clock
  task automatic run_core_clock();
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  // Ring clock, own phase
  task automatic run_ring_clock();
    #(ring_phase_ns);
    forever begin
      #2.5;
      clk_ring = ~clk_ring;
    end
  endtask

  // Wait for clock edges, then leave room before driving
  // Inputs change a quarter period after the edge and outputs are sampled at the falling edge, so that no input
  // changes in the time step of an edge that samples it.
  task automatic core_step(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(core_period_ns / 4.0);
  endtask

  task automatic ring_step(input int cycles);
    repeat (cycles) @(posedge clk_ring);
    #1.0;
  endtask

  // Count core cycles and watch progress
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (cycle_limit > 0 && core_cycle > cycle_limit) begin
      $display("WATCHDOG core cycle %0d passed the limit of %0d", core_cycle, cycle_limit);
      finish_fail();
    end
    if (cycle_limit > 0 && core_cycle - last_activity_cycle > STUCK_CYCLES) begin
      $display("WATCHDOG no transfer for %0d core cycles (beat %0d of %0d expected so far)",
               STUCK_CYCLES, estimate_pointer, estimate_limit);
      finish_fail();
    end
  end

  // Drive the bus owner's traffic
  always @(posedge clk_core) begin
    logic [511:0] word;
    #(core_period_ns / 4.0);
    for (int part = 0; part < 16; part++) begin
      word[32 * part +: 32] = advance(random_pass);
    end
    pass_in_data = word;
    pass_in_valid = advance(random_pass) % 8 < 5;
  end

  // Drive est_ready
  int ready_phase = 0;
  int ready_phase_left = 0;

  always @(posedge clk_core) begin
    #(core_period_ns / 4.0);
    if (hold_output) begin
      est_ready = 1'b0;
    end else if (steady_traffic) begin
      est_ready = 1'b1;
    end else if (!heavy_stalls) begin
      est_ready = advance(random_ready) % 8 != 0;
    end else begin
      if (ready_phase_left == 0) begin
        ready_phase = pick(random_ready, 0, 2);
        case (ready_phase)
          0: ready_phase_left = pick(random_ready, 50, 2000);
          1: ready_phase_left = pick(random_ready, 200, 3000);
          default: ready_phase_left = pick(random_ready, 100, 1500);
        endcase
      end else begin
        ready_phase_left = ready_phase_left - 1;
      end
      case (ready_phase)
        0: est_ready = 1'b1;
        1: est_ready = 1'b0;
        default: est_ready = advance(random_ready) % 2 == 0;
      endcase
    end
  end

  // Core-side port checks, sampled mid-cycle
  int core_low_samples = 0;
  int core_high_samples = 0;
  int core_last_low_run = 0;
  bit core_reset_acted = 1'b0;
  logic previous_est_hold = 1'b0;
  logic [128:0] previous_beat;
  logic [511:0] pass_in_history[2];
  logic pass_valid_history[2];
  int pass_history_depth = 0;
  bit pass_word_seen = 1'b0;
  logic [511:0] previous_pass_out;

  always @(negedge clk_core) begin
    logic [128:0] beat;
    logic [128:0] expected;
    bit checked_reset;
    beat = {est_last, est_data};

    // Track the core reset pin
    if (!rst_core_n) begin
      core_low_samples++;
      core_high_samples = 0;
      core_last_low_run = core_low_samples;
    end else begin
      core_low_samples = 0;
      if (core_high_samples < 1000) core_high_samples++;
    end

    // Ready and valid low in reset and in the two cycles after it
    checked_reset = 1'b0;
    if (!rst_core_n && core_low_samples >= RESET_ACT_SAMPLES) begin
      checked_reset = 1'b1;
      core_reset_acted = 1'b1;
    end
    if (rst_core_n && core_high_samples <= 2 && core_last_low_run >= RESET_ACT_SAMPLES) begin
      checked_reset = 1'b1;
      if (core_high_samples == 1) first_cycle_checks++;
    end
    if (checked_reset) begin
      reset_samples_checked++;
      if (slot_ready || pilot_ready || est_valid) begin
        if (rst_core_n) begin
          report_error($sformatf("core reset: slot_ready %0d pilot_ready %0d est_valid %0d at core cycle %0d, %s %0d",
                                 slot_ready, pilot_ready, est_valid, core_cycle, "cycle after the release",
                                 core_high_samples));
        end else begin
          report_error($sformatf("core reset: slot_ready %0d pilot_ready %0d est_valid %0d at core cycle %0d, %s %0d",
                                 slot_ready, pilot_ready, est_valid, core_cycle, "cycle of the reset",
                                 core_low_samples));
        end
      end
    end

    // Cut the interrupted segment once the reset acts
    if (cut_request >= 0 && !rst_core_n && core_low_samples >= RESET_ACT_SAMPLES) begin
      prefix_beats[cut_request] = estimate_pointer - estimate_base[cut_request];
      $display("segment %0d cut by the core reset after %0d of %0d pilots and %0d of %0d beats",
               cut_request, pilots_taken[cut_request], pilot_count[cut_request],
               prefix_beats[cut_request], estimate_count[cut_request]);
      estimate_pointer = estimate_base[cut_request] + estimate_count[cut_request];
      estimate_limit = estimate_pointer;
      segment_cut[cut_request] = 1'b1;
      cut_request = -1;
    end

    // Held beats stay unchanged
    if (previous_est_hold && core_low_samples == 0) begin
      if (!est_valid || beat != previous_beat) begin
        report_error($sformatf("est beat changed while held at beat %0d: before %h now valid %0d %h",
                               estimate_pointer, previous_beat, est_valid, beat));
      end
    end
    previous_est_hold = est_valid && !est_ready && rst_core_n;
    previous_beat = beat;
    if (est_valid && !est_ready) held_beats++;

    // Count the slots in flight; a core reset ends all of them
    if (!rst_core_n) begin
      slots_finished = slots_accepted;
    end else if (est_valid && est_ready && est_last) begin
      slots_finished++;
    end

    // Compare each beat with the expected list, once the first reset has acted
    if (core_reset_acted && est_valid && est_ready) begin
      last_activity_cycle = core_cycle;
      if (estimate_pointer >= estimate_limit) begin
        report_error($sformatf("unexpected est beat %h at core cycle %0d (%0d beats expected so far)",
                               beat, core_cycle, estimate_limit));
      end else begin
        expected = estimate_lines[estimate_pointer];
        if (beat != expected) begin
          report_error($sformatf("beat %0d (segment %0d beat %0d) at core cycle %0d: expected %h got %h",
                                 estimate_pointer, segment_of_beat(estimate_pointer),
                                 estimate_pointer - estimate_base[segment_of_beat(estimate_pointer)],
                                 core_cycle, expected, beat));
        end
        beats_checked++;
        estimate_pointer++;
        if (est_last && first_last_cycle < 0) first_last_cycle = core_cycle;
        if (beats_checked % 8192 == 0) begin
          $display("%0d beats checked at core cycle %0d", beats_checked, core_cycle);
        end
      end
    end

    // Bus out equals bus in two cycles earlier
    if (pass_history_depth == 2) begin
      pass_cycles_checked++;
      if (!rst_core_n || !rst_ring_n) pass_cycles_in_reset++;
      if (pass_out_valid != pass_valid_history[1]) begin
        report_error($sformatf("pass_out_valid %0d, pass_in_valid two cycles earlier %0d, at core cycle %0d",
                               pass_out_valid, pass_valid_history[1], core_cycle));
      end else if (pass_valid_history[1]) begin
        pass_words_checked++;
        if (pass_out_data != pass_in_history[1]) begin
          report_error($sformatf("pass_out_data at core cycle %0d: expected %h got %h",
                                 core_cycle, pass_in_history[1], pass_out_data));
        end
      end else if (pass_word_seen && pass_out_data != previous_pass_out) begin
        report_error($sformatf("pass_out_data changed while pass_out_valid is low at core cycle %0d", core_cycle));
      end
      if (pass_valid_history[1]) pass_word_seen = 1'b1;
    end
    previous_pass_out = pass_out_data;
    pass_in_history[1] = pass_in_history[0];
    pass_valid_history[1] = pass_valid_history[0];
    pass_in_history[0] = pass_in_data;
    pass_valid_history[0] = pass_in_valid;
    if (pass_history_depth < 2) pass_history_depth++;

    // Scan out stays low in functional mode
    if (scan_out != 17'd0) begin
      report_error($sformatf("scan_out %h with scan_en low at core cycle %0d", scan_out, core_cycle));
    end
  end

  function automatic int segment_of_beat(input int pointer);
    int found;
    found = 0;
    for (int segment = 0; segment < segment_count; segment++) begin
      if (pointer >= estimate_base[segment]) found = segment;
    end
    return found;
  endfunction

  // Ring-side check, one ring cycle after each byte
  logic [1:0] ring_expect_kind = 2'd0;
  logic [8:0] ring_expect_value;
  int ring_expect_segment;
  int ring_expect_line;
  int ring_expect_read;
  int ring_expect_read_byte;
  bit ring_expect_from_file;
  bit read_bad = 1'b0;
  logic [31:0] read_got;
  logic [31:0] read_expected;

  always @(negedge clk_ring) begin
    logic [8:0] out_line;
    bit bad;
    out_line = {ring_out_frame, ring_out_data};
    bad = 1'b0;
    if (ring_expect_kind != 0) begin
      if (ring_out_frame != ring_expect_value[8]) bad = 1'b1;
      if (ring_expect_kind == 2 && ring_out_data != ring_expect_value[7:0]) bad = 1'b1;
      ring_bytes_checked++;

      // Register value of a read, whole
      if (ring_expect_read >= 0 && ring_expect_read_byte >= 2) begin
        if (ring_expect_read_byte == 2) read_bad = 1'b0;
        read_got = {read_got[23:0], ring_out_data};
        read_expected = {read_expected[23:0], ring_expect_value[7:0]};
        if (bad) read_bad = 1'b1;
        if (ring_expect_read_byte == 5) begin
          if (read_bad) begin
            report_error($sformatf("register read of address %02h at core cycle %0d: expected %08h got %08h",
                                   ring_expect_read[7:0], core_cycle, read_expected, read_got));
          end else if (ring_expect_read >= 256) begin
            poll_value = read_got;
          end else begin
            reads_checked++;
          end
        end
      end else if (bad) begin
        if (ring_expect_read >= 0) begin
          report_error($sformatf("read packet of address %02h, ring out byte %0d: expected %h got %h",
                                 ring_expect_read[7:0], ring_expect_read_byte, ring_expect_value, out_line));
        end else begin
          report_error($sformatf("ring out after segment %0d ring line %0d (%0s): expected %h got %h",
                                 ring_expect_segment, ring_expect_line, ring_expect_source(),
                                 ring_expect_value, out_line));
        end
      end
      if (!bad && ring_expect_from_file) ringout_checked++;
    end
    ring_expect_kind = ring_tag_kind;
    ring_expect_value = ring_tag_value;
    ring_expect_segment = ring_tag_segment;
    ring_expect_line = ring_tag_line;
    ring_expect_read = ring_tag_read;
    ring_expect_read_byte = ring_tag_read_byte;
    ring_expect_from_file = ring_tag_from_file;
  end

  function automatic string ring_expect_source();
    if (ring_expect_from_file) return "ring out of the case";
    if (ring_expect_segment < 0) return "bench packet";
    return "forwarding rule";
  endfunction

  // Present one ring byte for one ring cycle with its expected output
  task automatic ring_present(input logic [8:0] line, input bit has_expect, input logic [8:0] expect_value,
                              input int segment, input int line_index, input int read_address, input bit from_file);
    logic [1:0] kind;
    logic [8:0] value;
    if (!line[8]) begin
      kind = 2'd1;
      value = 9'h000;
      ring_previous_frame = 1'b0;
    end else begin
      if (!ring_previous_frame) begin
        ring_byte_index = 0;
        ring_header = line[7:0];
      end else begin
        ring_byte_index++;
      end
      ring_previous_frame = 1'b1;
      if (ring_byte_index == 0) begin
        kind = 2'd2;
        value = {1'b1, line[7:6], line[5:0] - 6'd1};
      end else if (ring_header == 8'h00 && ring_byte_index >= 2 && ring_byte_index <= 5) begin
        kind = 2'd1;
        value = 9'h100;
      end else begin
        kind = 2'd2;
        value = line;
      end
    end
    if (has_expect) begin
      kind = expect_value[8] ? 2'd2 : 2'd1;
      value = expect_value;
    end
    ring_in_frame = line[8];
    ring_in_data = line[7:0];
    ring_tag_kind = kind;
    ring_tag_value = value;
    ring_tag_segment = segment;
    ring_tag_line = line_index;
    ring_tag_read = read_address;
    ring_tag_read_byte = line[8] ? ring_byte_index : -1;
    ring_tag_from_file = from_file;
    ring_step(1);
    if (line[8]) last_activity_cycle = core_cycle;
  endtask

  task automatic ring_idle(input int cycles);
    for (int index = 0; index < cycles; index++) begin
      ring_present(9'h000, 1'b0, 9'h000, -1, -1, -1, 1'b0);
    end
  endtask

  task automatic ring_acquire();
    wait (!ring_busy);
    ring_busy = 1'b1;
    ring_step(1);
  endtask

  task automatic ring_release();
    ring_idle(1);
    ring_busy = 1'b0;
  endtask

  // Read one register with a hop-0 read packet
  task automatic ring_read(input logic [7:0] address, input logic [31:0] expected);
    logic [7:0] filler;
    ring_present({1'b1, 8'h00}, 1'b0, 9'h000, -1, -1, address, 1'b0);
    ring_present({1'b1, address}, 1'b0, 9'h000, -1, -1, address, 1'b0);
    for (int index = 0; index < 4; index++) begin
      filler = 8'(advance(random_ring));
      ring_present({1'b1, filler}, 1'b1, {1'b1, expected[31 - 8 * index -: 8]}, -1, -1, address, 1'b0);
    end
    ring_idle(2);
  endtask

  // Read one register without an expected value
  // The address is passed on as 256 + address, which tells the ring check to keep the value instead of comparing it.
  task automatic ring_poll(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] filler;
    ring_present({1'b1, 8'h00}, 1'b0, 9'h000, -1, -1, 256 + address, 1'b0);
    ring_present({1'b1, address}, 1'b0, 9'h000, -1, -1, 256 + address, 1'b0);
    for (int index = 0; index < 4; index++) begin
      filler = 8'(advance(random_ring));
      ring_present({1'b1, filler}, 1'b0, 9'h000, -1, -1, 256 + address, 1'b0);
    end
    ring_idle(2);
    value = poll_value;
  endtask

  // Write one register with a hop-0 write packet
  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    ring_present({1'b1, 8'h40}, 1'b0, 9'h000, -1, -1, -1, 1'b0);
    ring_present({1'b1, address}, 1'b0, 9'h000, -1, -1, -1, 1'b0);
    for (int index = 0; index < 4; index++) begin
      ring_present({1'b1, value[31 - 8 * index -: 8]}, 1'b0, 9'h000, -1, -1, -1, 1'b0);
    end
    ring_idle(2);
  endtask

  // Pulse the ring reset with the ring idle
  task automatic ring_reset_pulse();
    rst_ring_n = 1'b0;
    ring_idle(4);
    rst_ring_n = 1'b1;
    $display("ring reset pulsed at core cycle %0d", core_cycle);
  endtask

  // Play the ring lines of a segment
  task automatic play_ring(input int segment, input bit pulse_reset);
    int first;
    int length;
    int release_line;
    bit reset_in_packet;
    logic [8:0] line;
    bit has_expect;
    logic [8:0] expect_value;

    // Find the first packet and its length
    first = -1;
    length = 0;
    for (int index = 0; index < ring_count[segment]; index++) begin
      if (ring_lines[ring_base[segment] + index][8]) begin
        if (first < 0) first = index;
        length++;
      end else if (first >= 0) begin
        break;
      end
    end

    // Reset inside a packet for another node when the segment starts with one
    // The reset is held over bytes 1 to 3, so that the rest of the packet passes while the synchronizer still
    // holds the parser, and one idle cycle after the packet then lets the next packet in.
    reset_in_packet = pulse_reset && first >= 0 && length >= 6 && ring_lines[ring_base[segment] + first][5:0] != 6'd0;
    release_line = first + 4;
    if (pulse_reset && !reset_in_packet) begin
      ring_reset_pulse();
      ring_idle(4);
    end

    for (int index = 0; index < ring_count[segment]; index++) begin
      line = ring_lines[ring_base[segment] + index];
      if (reset_in_packet && index == first + 1) begin
        rst_ring_n = 1'b0;
      end
      if (reset_in_packet && index == release_line) begin
        rst_ring_n = 1'b1;
        ring_resets_in_packet++;
        $display("ring reset pulsed inside a packet for hop %0d, released before its byte %0d",
                 ring_lines[ring_base[segment] + first][5:0], release_line - first);
      end
      has_expect = index < ringout_count[segment];
      expect_value = has_expect ? ringout_lines[ringout_base[segment] + index] : 9'h000;
      ring_present(line, has_expect, expect_value, segment, index, -1, has_expect);
    end
    ring_idle(1);
    for (int index = 0; index < RING_WAIT_CYCLES; index++) begin
      ring_step(1);
    end
  endtask

  // Pilot gap before the next pilot
  function automatic int pilot_gap();
    int value;
    if (steady_traffic) return 0;
    value = int'(advance(random_pilot) % 1024);
    if (heavy_stalls && value == 0) return pick(random_pilot, 100, 1000);
    if (heavy_stalls && value < 128) return pick(random_pilot, 1, 8);
    if (value < 64) return pick(random_pilot, 1, 4);
    return 0;
  endfunction

  // Slot descriptor driver
  initial begin : slot_driver
    int gap;
    bit taken;
    slot_valid = 1'b0;
    slot_data = 64'd0;
    wait (case_loaded);
    for (int segment = 0; segment < segment_count; segment++) begin
      wait (slots_go[segment]);
      for (int index = 0; index < slot_count[segment]; index++) begin
        if (segment_aborted[segment]) break;
        gap = 0;
        if (!steady_traffic && !(index == 0 && first_after_reset[segment])) begin
          gap = pick(random_slot, 0, heavy_stalls ? 200 : 20);
        end
        if (gap > 0) begin
          slot_valid = 1'b0;
          core_step(gap);
        end
        slot_valid = 1'b1;
        slot_data = slot_lines[slot_base[segment] + index];
        taken = 1'b0;
        while (!taken) begin
          @(negedge clk_core);
          if (segment_aborted[segment]) begin
            slot_valid = 1'b0;
            break;
          end
          if (slot_ready) begin
            if (slots_accepted - slots_finished >= SETTINGS_ENTRIES) begin
              report_error($sformatf("segment %0d slot %0d taken at core cycle %0d with %0d slots in flight",
                                     segment, index, core_cycle, slots_accepted - slots_finished));
            end
            slots_accepted++;
            taken = 1'b1;
            slots_taken[segment]++;
            last_activity_cycle = core_cycle;
            if (first_slot_cycle < 0) first_slot_cycle = core_cycle;
            $display("segment %0d slot %0d accepted at core cycle %0d", segment, index, core_cycle);
          end
          core_step(1);
        end
        if (!taken) break;
      end
      slot_valid = 1'b0;
      slots_done[segment] = 1'b1;
    end
  end

  // Pilot driver
  initial begin : pilot_driver
    int gap;
    bit taken;
    pilot_valid = 1'b0;
    pilot_last = 1'b0;
    pilot_data = 32'd0;
    wait (case_loaded);
    for (int segment = 0; segment < segment_count; segment++) begin
      wait (pilots_go[segment]);
      for (int index = 0; index < pilot_count[segment]; index++) begin
        if (segment_aborted[segment]) break;
        gap = (index == 0 && first_after_reset[segment]) ? 0 : pilot_gap();
        if (gap > 0) begin
          pilot_valid = 1'b0;
          core_step(gap);
        end
        pilot_valid = 1'b1;
        {pilot_last, pilot_data} = pilot_lines[pilot_base[segment] + index];
        taken = 1'b0;
        while (!taken) begin
          @(negedge clk_core);
          if (segment_aborted[segment]) begin
            pilot_valid = 1'b0;
            break;
          end
          if (pilot_ready) begin
            taken = 1'b1;
            pilots_taken[segment]++;
            last_activity_cycle = core_cycle;
            if (segment == 0 && index == 0) rate_start_cycle = core_cycle;
            if (segment == 0 && index == RATE_PILOTS - 1) rate_end_cycle = core_cycle;
            if (segment == 0 && index == RATE_IDLE_FIRST) idle_rate_start_cycle = core_cycle;
            if (segment == 0 && index == RATE_IDLE_FIRST + RATE_PILOTS - 1) begin
              idle_rate_end_cycle = core_cycle;
              hold_output = 1'b0;
            end
          end
          core_step(1);
        end
        if (!taken) break;
      end
      pilot_valid = 1'b0;
      $display("segment %0d: %0d of %0d pilots taken by core cycle %0d",
               segment, pilots_taken[segment], pilot_count[segment], core_cycle);
      pilots_done[segment] = 1'b1;
    end
  end

  // Beat completion and register reads of each segment
  initial begin : segment_checker
    wait (case_loaded);
    for (int segment = 0; segment < segment_count; segment++) begin
      wait (checks_go[segment]);
      wait (segment_cut[segment] ||
            (estimate_pointer >= estimate_base[segment] + estimate_count[segment] &&
             slots_done[segment] && pilots_done[segment]));
      if (!segment_cut[segment]) begin
        $display("segment %0d: all %0d beats checked by core cycle %0d", segment, estimate_count[segment], core_cycle);
        if (read_count[segment] > 0 && !segment_flags[segment][4]) begin
          ring_step(RING_WAIT_CYCLES);
          read_segment_registers(segment);
          ring_step(2);
          $display("segment %0d: %0d register reads done", segment, read_count[segment]);
        end
      end
      segment_done[segment] = 1'b1;
    end
  end

  // Read a segment's registers and compare them with its read list
  task automatic read_segment_registers(input int segment);
    logic [39:0] read;
    ring_acquire();
    for (int index = 0; index < read_count[segment]; index++) begin
      read = read_lines[read_base[segment] + index];
      ring_read(read[39:32], read[31:0]);
    end
    ring_release();
  endtask

  // Hold the output over the last tracker update of a segment
  // The segment's first slot cannot end while est_ready is low, so once slot_count shows the last slot's status
  // update, that slot's tracker update has landed with every settings entry taken.
  task automatic hold_over_update(input int segment);
    logic [31:0] expected_count;
    logic [31:0] count;
    longint started;
    int polls;
    expected_count = read_lines[read_base[segment]][31:0];
    wait (pilots_done[segment]);
    started = core_cycle;
    $display("segment %0d: every pilot taken by core cycle %0d with the output held, polling slot_count for %0d",
             segment, core_cycle, expected_count);

    // Poll slot_count
    polls = 0;
    count = ~expected_count;
    while (count != expected_count && core_cycle - started < HOLD_UPDATE_CYCLES) begin
      ring_acquire();
      ring_poll(8'h03, count);
      ring_release();
      polls++;
    end
    $display("segment %0d: slot_count %0d after %0d polls at core cycle %0d, %0d slots in flight, est_valid %0d",
             segment, count, polls, core_cycle, slots_accepted - slots_finished, est_valid);
    if (count != expected_count) begin
      report_error($sformatf("segment %0d: slot_count is %0d, %0d expected, %0d core cycles after the last pilot",
                             segment, count, expected_count, core_cycle - started));
    end
    if (slots_accepted - slots_finished != SETTINGS_ENTRIES) begin
      report_error($sformatf("segment %0d: the tracker update landed with %0d slots in flight, %0d expected",
                             segment, slots_accepted - slots_finished, SETTINGS_ENTRIES));
    end

    // Read the segment's registers, still held
    read_segment_registers(segment);
    $display("segment %0d: %0d register reads done with the output held", segment, read_count[segment]);

    // Keep the next descriptor waiting a while longer
    core_step(HOLD_AFTER_READS_CYCLES);
    if (slots_taken[segment + 1] != 0) begin
      report_error($sformatf("segment %0d: a descriptor was taken with all %0d settings entries full",
                             segment + 1, SETTINGS_ENTRIES));
    end else if (!slot_valid) begin
      report_error($sformatf("segment %0d: its descriptor was not offered during the hold", segment + 1));
    end
    held_segments++;
    hold_output = 1'b0;
    $display("segment %0d: est_ready released at core cycle %0d, the next descriptor still waiting",
             segment, core_cycle);
  endtask

  // Held segments
  initial begin : output_holder
    wait (case_loaded);
    for (int segment = 0; segment < segment_count; segment++) begin
      if (segment_flags[segment][4]) begin
        wait (checks_go[segment]);
        hold_over_update(segment);
      end
    end
  end

  // Assert the core reset, cutting the previous segment if asked
  // The reset stays asserted over the segment's ring packets, and the wait lets the synchronized core-in-reset
  // flag reach the ring before the first of them.
  task automatic core_reset_begin(input int segment);
    core_step(1);
    rst_core_n = 1'b0;
    if (segment_flags[segment][2]) begin
      segment_aborted[segment - 1] = 1'b1;
      cut_request = segment - 1;
    end
    $display("core reset asserted at core cycle %0d", core_cycle);
    core_step(CORE_RESET_CYCLES);
    ring_step(8);
  endtask

  // Play every segment in order
  task automatic play_case();
    int cut_point;
    bit core_held;
    for (int segment = 0; segment < segment_count; segment++) begin

      // Wait for the previous segment
      if (segment > 0) begin
        if (segment_flags[segment][2]) begin
          cut_point = int'(pick(random_cut, pilot_count[segment - 1] / 4 + 1, (3 * pilot_count[segment - 1]) / 4));
          $display("segment %0d will be cut after %0d pilots", segment - 1, cut_point);
          wait (pilots_taken[segment - 1] >= cut_point || pilots_done[segment - 1]);
          if (pilots_done[segment - 1] && pilots_taken[segment - 1] < cut_point) begin
            report_error($sformatf("segment %0d ended before its cut point", segment - 1));
          end
        end else if (segment_flags[segment][3] || segment_flags[segment - 1][4]) begin
          wait (slots_done[segment - 1]);
        end else begin
          wait (segment_done[segment - 1]);
        end
      end
      $display("segment %0d started at core cycle %0d", segment, core_cycle);

      // Resets before the segment
      core_held = 1'b0;
      if (segment_flags[segment][0]) begin
        core_reset_begin(segment);
        core_held = 1'b1;
      end
      if (segment_flags[segment][1] && segment > 0 && !segment_done[segment - 1]) begin
        ring_resets_in_slot++;
        $display("ring reset while segment %0d still runs", segment - 1);
      end

      // Ring packets, then the streams
      ring_acquire();
      play_ring(segment, segment_flags[segment][1]);
      ring_release();
      core_step(1);
      if (core_held) begin
        rst_core_n = 1'b1;
        first_after_reset[segment] = 1'b1;
        $display("core reset released at core cycle %0d, descriptor and pilot presented in the first cycle",
                 core_cycle);
      end
      estimate_limit = estimate_base[segment] + estimate_count[segment];
      if (segment_flags[segment][4]) begin
        hold_output = 1'b1;
        $display("segment %0d: est_ready held low from core cycle %0d", segment, core_cycle);
      end
      slots_go[segment] = 1'b1;
      pilots_go[segment] = 1'b1;
      checks_go[segment] = 1'b1;
    end
    wait (segment_done[segment_count - 1]);
  endtask

  // Check that every expected item was seen
  task automatic final_accounting();
    int expected_beats;
    int expected_reads;
    int expected_ringout;
    int cut_segments;
    int expected_held;
    expected_beats = 0;
    expected_held = 0;
    expected_reads = 0;
    expected_ringout = 0;
    cut_segments = 0;
    for (int segment = 0; segment < segment_count; segment++) begin
      expected_ringout += ringout_count[segment] < ring_count[segment] ? ringout_count[segment] : ring_count[segment];
      if (segment_cut[segment]) begin
        cut_segments++;
        expected_beats += prefix_beats[segment];
      end else begin
        expected_beats += estimate_count[segment];
        expected_reads += read_count[segment];
        if (slots_taken[segment] != slot_count[segment]) begin
          report_error($sformatf("segment %0d: %0d of %0d descriptors taken",
                                 segment, slots_taken[segment], slot_count[segment]));
        end
        if (pilots_taken[segment] != pilot_count[segment]) begin
          report_error($sformatf("segment %0d: %0d of %0d pilots taken",
                                 segment, pilots_taken[segment], pilot_count[segment]));
        end
      end
      if (segment_flags[segment][4]) expected_held++;
      if (segment_flags[segment][2] && !segment_cut[segment - 1]) begin
        report_error($sformatf("segment %0d was to be cut but the core reset never acted", segment - 1));
      end
    end
    if (beats_checked != expected_beats) begin
      report_error($sformatf("%0d beats checked, %0d expected", beats_checked, expected_beats));
    end
    if (reads_checked != expected_reads) begin
      report_error($sformatf("%0d register reads checked, %0d expected", reads_checked, expected_reads));
    end
    if (held_segments != expected_held) begin
      report_error($sformatf("%0d segments held over a tracker update, %0d expected", held_segments, expected_held));
    end
    if (ringout_checked != expected_ringout) begin
      report_error($sformatf("%0d ring out lines of the case checked, %0d expected",
                             ringout_checked, expected_ringout));
    end
    $display("checked %0d beats, %0d register reads, %0d ring out lines of the case, %0d ring bytes, %0d cut segments",
             beats_checked, reads_checked, ringout_checked, ring_bytes_checked, cut_segments);
  endtask

  // Common checks at the end of every run
  task automatic final_port_checks();
    $display("checked %0d bus words over %0d cycles (%0d in a reset)",
             pass_words_checked, pass_cycles_checked, pass_cycles_in_reset);
    $display("checked %0d core reset samples, %0d first cycles after a core reset, %0d held beats",
             reset_samples_checked, first_cycle_checks, held_beats);
    if (pass_words_checked == 0) report_error("no bus word was checked");
    if (reset_samples_checked == 0) report_error("no core reset sample was checked");
  endtask

  // Registers after a ring reset, from the interface description
  task automatic check_register_defaults();
    ring_acquire();
    ring_read(8'h00, 32'h48430100);
    ring_read(8'h01, 32'h00000000);
    ring_read(8'h02, 32'h00000000);
    ring_read(8'h03, 32'h00000000);
    ring_read(8'h10, 32'h00000000);
    ring_read(8'h20, 32'h00C08040);
    ring_read(8'h21, 32'h00C08040);
    ring_read(8'h22, 32'h00000020);
    ring_release();
  endtask

  // Register writes, reserved bits and unlisted addresses
  task automatic check_register_writes();
    ring_acquire();
    ring_write(8'h10, 32'hFFFFFFFF);
    ring_write(8'h12, 32'hA5A5A5A5);
    ring_write(8'h05, 32'h12345678);
    ring_write(8'h00, 32'h00000000);
    ring_read(8'h10, 32'h0001FFFF);
    ring_read(8'h12, 32'h000000A5);
    ring_read(8'h05, 32'h00000000);
    ring_read(8'h00, 32'h48430100);
    ring_release();
  endtask

  // Ring reset inside a packet for the next node
  // The packet's tail is all zero bytes, so a parser that takes any of them as a header after its reset sees a
  // hop-0 read of identity and replaces the bytes that follow, which the forwarding check reports.
  task automatic ring_reset_in_foreign_packet();
    ring_acquire();
    ring_idle(2);
    for (int index = 0; index < 18; index++) begin
      if (index == 1) rst_ring_n = 1'b0;
      if (index == 4) rst_ring_n = 1'b1;
      ring_present({1'b1, index == 0 ? 8'h41 : 8'h00}, 1'b0, 9'h000, -1, index, -1, 1'b0);
    end
    ring_idle(4);
    ring_release();
    $display("ring reset pulsed inside a packet for hop 1 at core cycle %0d", core_cycle);
  endtask

  // Bus traffic through both resets
  task automatic play_pass_through();
    core_step(500);
    check_register_writes();

    // Core reset alone
    core_step(1);
    rst_core_n = 1'b0;
    core_step(pick(random_cut, 30, 300));
    rst_core_n = 1'b1;
    $display("core reset pulsed alone, released at core cycle %0d", core_cycle);
    core_step(500);

    // Ring reset alone, idle and inside a packet
    ring_step(1);
    rst_ring_n = 1'b0;
    ring_step(pick(random_cut, 4, 40));
    rst_ring_n = 1'b1;
    $display("ring reset pulsed alone, released at core cycle %0d", core_cycle);
    core_step(200);
    check_register_writes();
    ring_reset_in_foreign_packet();
    core_step(200);
    check_register_defaults();

    // Both at once, the core released last
    core_step(1);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_step(pick(random_cut, 30, 300));
    rst_ring_n = 1'b1;
    ring_step(8);
    ring_acquire();
    ring_read(8'h02, 32'h00000100);
    ring_release();
    core_step(1);
    rst_core_n = 1'b1;
    $display("both resets pulsed, core released at core cycle %0d", core_cycle);
    ring_step(8);
    ring_acquire();
    ring_read(8'h02, 32'h00000000);
    ring_release();
    core_step(1000);
    if (pass_cycles_in_reset == 0) report_error("no bus cycle was checked during a reset");
    if (reads_checked != 18) report_error($sformatf("%0d register reads checked, 18 expected", reads_checked));
  endtask

  // Run
  initial begin : main
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    est_ready = 1'b0;
    pass_in_valid = 1'b0;
    pass_in_data = '0;
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 17'd0;

    // Settings from the plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.8138;
      $display("no +period_ns given, clk_core runs at %0.4f ns", core_period_ns);
    end
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
    uses_case = 1'b1;
    steady_traffic = 1'b0;
    heavy_stalls = 1'b0;
    case (test_name)
      "workload": begin case_name = "workload"; steady_traffic = 1'b1; end
      "intake_rate": begin case_name = "workload"; steady_traffic = 1'b1; hold_output = 1'b1; end
      "stalls": begin case_name = "back_to_back"; heavy_stalls = 1'b1; end
      "back_to_back": case_name = "back_to_back";
      "pilot_length": case_name = "pilot_length";
      "absent_point": case_name = "absent_point";
      "core_reset": case_name = "core_reset";
      "ring_reset": case_name = "ring_reset";
      "settings_full": case_name = "settings_full";
      "short_packets": case_name = "short_packets";
      "pass_through": uses_case = 1'b0;
      default: begin
        $display("ERROR unknown test %s", test_name);
        finish_fail();
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    random_pass = 32'h9E3779B9 ^ (seed * 32'h01000193);
    random_ready = 32'h85EBCA6B ^ (seed * 32'h00010001);
    random_pilot = 32'hC2B2AE35 ^ (seed * 32'h00000101);
    random_slot = 32'h27D4EB2F ^ (seed * 32'h01010101);
    random_ring = 32'h165667B1 ^ (seed * 32'h10000001);
    random_cut = 32'hD3A2646C ^ (seed * 32'h00100011);
    ring_phase_ns = 0.1 + real'(pick(random_ring, 0, 4800)) / 1000.0;
    $display("test %s, seed %0d, clk_core %0.4f ns, clk_ring 5 ns from %0.3f ns, case %s",
             test_name, seed, core_period_ns, ring_phase_ns, uses_case ? case_name : "none");

    // Clear the playback state, which a gate-level run may fill at random
    for (int segment = 0; segment < MAX_SEGMENTS; segment++) begin
      slots_go[segment] = 1'b0;
      pilots_go[segment] = 1'b0;
      checks_go[segment] = 1'b0;
      slots_done[segment] = 1'b0;
      pilots_done[segment] = 1'b0;
      segment_done[segment] = 1'b0;
      segment_aborted[segment] = 1'b0;
      segment_cut[segment] = 1'b0;
      first_after_reset[segment] = 1'b0;
      slots_taken[segment] = 0;
      pilots_taken[segment] = 0;
      prefix_beats[segment] = 0;
    end

    // Vectors
    if (uses_case) begin
      if (!load_case()) begin
        $display("ERROR the vectors of case %s could not be loaded", case_name);
        finish_fail();
      end
      case_loaded = 1'b1;
      cycle_limit = 100000 + 8 * longint'(pilot_lines.size());
      cycle_limit += (heavy_stalls ? 40 : 8) * longint'(estimate_lines.size());
      cycle_limit += 8 * longint'(ring_lines.size()) + 100 * longint'(read_lines.size());
      cycle_limit += 20000 * longint'(segment_count);
    end else begin
      cycle_limit = 200000;
    end

    // Clocks and the first reset
    fork
      run_core_clock();
      run_ring_clock();
    join_none
    ring_step(12);
    core_step(1);
    rst_core_n = 1'b1;
    ring_step(1);
    rst_ring_n = 1'b1;
    ring_step(4);
    last_activity_cycle = core_cycle;

    // Stimulus
    if (uses_case) begin
      play_case();
      final_accounting();
    end else begin
      play_pass_through();
    end
    core_step(4);
    final_port_checks();

    // Figures
    if (test_name == "workload") begin
      if (first_slot_cycle < 0 || first_last_cycle < 0) begin
        report_error("no slot_cycles figure: the first slot never finished");
      end else begin
        $display("FIGURE slot_cycles %0d", first_last_cycle - first_slot_cycle);
      end
    end

    // Intake rate with the lanes idle
    // est_ready stays low until PRB 25 has entered, so the lanes stop once the estimate buffers hold 32
    // subcarriers (before PRB 16), and PRBs 16 to 25 then enter with no window read in the way. The first 10 PRBs,
    // with the lanes running, are reported for information.
    if (test_name == "intake_rate") begin
      if ((slot_lines[0][8:0] < 26 && slot_lines[0][8:0] != 0) || pilot_count[0] < RATE_IDLE_FIRST + RATE_PILOTS) begin
        report_error("the first slot of the case has fewer than 26 PRBs");
      end else if (rate_end_cycle < 0 || idle_rate_end_cycle < 0) begin
        report_error("the pilots of PRBs 0 to 25 were not all taken");
      end else begin
        longint permille;
        permille = (1000 * RATE_PILOTS) / (rate_end_cycle - rate_start_cycle + 1);
        $display("PRBs 0 to 9 with the lanes running: %0d pilots in %0d core cycles, %0d permille",
                 RATE_PILOTS, rate_end_cycle - rate_start_cycle + 1, permille);
        permille = (1000 * RATE_PILOTS) / (idle_rate_end_cycle - idle_rate_start_cycle + 1);
        $display("PRBs 16 to 25 with the lanes idle: %0d pilots in %0d core cycles",
                 RATE_PILOTS, idle_rate_end_cycle - idle_rate_start_cycle + 1);
        $display("FIGURE intake_rate_permille %0d", permille);
        if (permille < RATE_MINIMUM_PERMILLE) begin
          report_error($sformatf("intake rate %0d permille with the lanes idle, below %0d",
                                 permille, RATE_MINIMUM_PERMILLE));
        end
      end
    end
    if (test_name == "stalls" && held_beats == 0) report_error("est_ready never held a beat");
    if (test_name == "core_reset" && first_cycle_checks < 2) begin
      report_error("no first cycle after a mid-run core reset was checked");
    end
    if (test_name == "ring_reset" && (ring_resets_in_packet == 0 || ring_resets_in_slot == 0)) begin
      report_error("no ring reset fell inside a packet for the next node and inside a running slot");
    end

    // The calling process can run on after $finish, so the pass line is guarded
    if (error_count > 0) begin
      finish_fail();
    end else begin
      $display("test %s done at core cycle %0d", test_name, core_cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
