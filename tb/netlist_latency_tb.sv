// RTL against netlist, cycle by cycle

`timescale 1ns/1ps

module netlist_latency_tb;

  localparam real CORE_PERIOD_NS = 0.8138;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int MAX_SEGMENTS = 16;
  localparam int MAX_REPORTS = 12;
  localparam int RESET_CYCLES = 24;
  localparam int RING_WAIT_CYCLES = 20;
  localparam longint CYCLE_LIMIT = 400000;

  // Inputs of both designs
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic pilot_valid = 1'b0;
  logic pilot_last = 1'b0;
  logic [31:0] pilot_data = '0;
  logic pass_in_valid = 1'b0;
  logic [511:0] pass_in_data = '0;
  logic est_ready = 1'b0;
  logic slot_valid = 1'b0;
  logic [63:0] slot_data = '0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;

  // Netlist inputs, which a bad-input run delays by one cycle
  logic net_pilot_valid;
  logic net_pilot_last;
  logic [31:0] net_pilot_data;
  logic net_pass_in_valid;
  logic [511:0] net_pass_in_data;
  logic net_est_ready;
  logic net_slot_valid;
  logic [63:0] net_slot_data;

  // RTL outputs
  logic rtl_pilot_ready;
  logic rtl_est_valid;
  logic rtl_est_last;
  logic [127:0] rtl_est_data;
  logic rtl_pass_out_valid;
  logic [511:0] rtl_pass_out_data;
  logic rtl_slot_ready;
  logic [7:0] rtl_ring_out_data;
  logic rtl_ring_out_frame;
  logic [16:0] rtl_scan_out;

  // Netlist outputs
  logic net_pilot_ready;
  logic net_est_valid;
  logic net_est_last;
  logic [127:0] net_est_data;
  logic net_pass_out_valid;
  logic [511:0] net_pass_out_data;
  logic net_slot_ready;
  logic [7:0] net_ring_out_data;
  logic net_ring_out_frame;
  logic [16:0] net_scan_out;

  hanoi_chest rtl (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .pilot_valid(pilot_valid),
    .pilot_ready(rtl_pilot_ready),
    .pilot_last(pilot_last),
    .pilot_data(pilot_data),
    .pass_in_valid(pass_in_valid),
    .pass_in_data(pass_in_data),
    .est_valid(rtl_est_valid),
    .est_ready(est_ready),
    .est_last(rtl_est_last),
    .est_data(rtl_est_data),
    .pass_out_valid(rtl_pass_out_valid),
    .pass_out_data(rtl_pass_out_data),
    .slot_valid(slot_valid),
    .slot_ready(rtl_slot_ready),
    .slot_data(slot_data),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(rtl_ring_out_data),
    .ring_out_frame(rtl_ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(rtl_scan_out)
  );

  hanoi_chest_netlist netlist (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .pilot_valid(net_pilot_valid),
    .pilot_ready(net_pilot_ready),
    .pilot_last(net_pilot_last),
    .pilot_data(net_pilot_data),
    .pass_in_valid(net_pass_in_valid),
    .pass_in_data(net_pass_in_data),
    .est_valid(net_est_valid),
    .est_ready(net_est_ready),
    .est_last(net_est_last),
    .est_data(net_est_data),
    .pass_out_valid(net_pass_out_valid),
    .pass_out_data(net_pass_out_data),
    .slot_valid(net_slot_valid),
    .slot_ready(net_slot_ready),
    .slot_data(net_slot_data),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(net_ring_out_data),
    .ring_out_frame(net_ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(net_scan_out)
  );

  // Run settings
  string case_folder;
  int segment_limit;
  int unsigned random_pass = 32'h1234_5678;
  bit delay_pass;
  bit delay_streams;

  // Clocks
  // The ring clock starts 1.3 ns late, so its edges never share a time step with the core clock's.
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // Cycle counts
  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Failure reporting
  int mismatches = 0;

  function automatic void mismatch(input string message);
    mismatches++;
    if (mismatches <= MAX_REPORTS) begin
      $display("netlist_latency: MISMATCH at core cycle %0d: %s", core_cycle, message);
    end else if (mismatches == MAX_REPORTS + 1) begin
      $display("netlist_latency: further mismatches are counted but not printed");
    end
  endfunction

  // Netlist input copies, delayed by one cycle on request
  logic delayed_pilot_valid = 1'b0;
  logic delayed_pilot_last = 1'b0;
  logic [31:0] delayed_pilot_data = '0;
  logic delayed_pass_in_valid = 1'b0;
  logic [511:0] delayed_pass_in_data = '0;
  logic delayed_est_ready = 1'b0;
  logic delayed_slot_valid = 1'b0;
  logic [63:0] delayed_slot_data = '0;

  // The copies are taken an eighth of a period after the edge, before the inputs change at a quarter period.
  always @(posedge clk_core) begin
    #(CORE_PERIOD_NS / 8.0);
    delayed_pilot_valid = pilot_valid;
    delayed_pilot_last = pilot_last;
    delayed_pilot_data = pilot_data;
    delayed_pass_in_valid = pass_in_valid;
    delayed_pass_in_data = pass_in_data;
    delayed_est_ready = est_ready;
    delayed_slot_valid = slot_valid;
    delayed_slot_data = slot_data;
  end

  assign net_pilot_valid = delay_streams ? delayed_pilot_valid : pilot_valid;
  assign net_pilot_last = delay_streams ? delayed_pilot_last : pilot_last;
  assign net_pilot_data = delay_streams ? delayed_pilot_data : pilot_data;
  assign net_est_ready = delay_streams ? delayed_est_ready : est_ready;
  assign net_slot_valid = delay_streams ? delayed_slot_valid : slot_valid;
  assign net_slot_data = delay_streams ? delayed_slot_data : slot_data;
  assign net_pass_in_valid = delay_pass ? delayed_pass_in_valid : pass_in_valid;
  assign net_pass_in_data = delay_pass ? delayed_pass_in_data : pass_in_data;

  // Vectors of the case
  logic [159:0] load_buffer[$];
  logic [8:0] ring_lines[$];
  logic [63:0] slot_lines[$];
  logic [32:0] pilot_lines[$];
  logic [128:0] estimate_lines[$];
  int segment_count = 0;
  int ring_base[MAX_SEGMENTS];
  int ring_count[MAX_SEGMENTS];
  int slot_base[MAX_SEGMENTS];
  int slot_count[MAX_SEGMENTS];
  int pilot_base[MAX_SEGMENTS];
  int pilot_count[MAX_SEGMENTS];
  int estimate_base[MAX_SEGMENTS];
  int estimate_count[MAX_SEGMENTS];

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

  function automatic bit load_list(input int segment, input string kind, input int lines);
    string name;
    name = $sformatf("%s/seg%0d_%s.hex", case_folder, segment, kind);
    if (lines == 0) begin
      return 1'b1;
    end
    if (read_hex(name) != lines) begin
      $display("netlist_latency: ERROR %s does not have the %0d lines that its info file gives", name, lines);
      return 1'b0;
    end
    foreach (load_buffer[index]) begin
      case (kind)
        "ring": ring_lines.push_back(load_buffer[index][8:0]);
        "slots": slot_lines.push_back(load_buffer[index][63:0]);
        "pilots": pilot_lines.push_back(load_buffer[index][32:0]);
        default: estimate_lines.push_back(load_buffer[index][128:0]);
      endcase
    end
    return 1'b1;
  endfunction

  // Load the segments, which must carry no reset or overlap flags
  function automatic bit load_case();
    string name;
    for (int segment = 0; segment < segment_limit; segment++) begin
      name = $sformatf("%s/seg%0d_info.hex", case_folder, segment);
      if (read_hex(name) < 0) begin
        break;
      end
      if (load_buffer.size() != 8) begin
        $display("netlist_latency: ERROR %s has %0d lines, 8 expected", name, load_buffer.size());
        return 1'b0;
      end
      if (load_buffer[6][3:0] != 4'd0) begin
        $display("netlist_latency: ERROR %s has flags %b, and this bench plays only segments without them", name,
                 load_buffer[6][3:0]);
        return 1'b0;
      end
      ring_count[segment] = int'(load_buffer[0]);
      slot_count[segment] = int'(load_buffer[1]);
      pilot_count[segment] = int'(load_buffer[2]);
      estimate_count[segment] = int'(load_buffer[3]);
      ring_base[segment] = ring_lines.size();
      slot_base[segment] = slot_lines.size();
      pilot_base[segment] = pilot_lines.size();
      estimate_base[segment] = estimate_lines.size();
      if (!load_list(segment, "ring", ring_count[segment])) return 1'b0;
      if (!load_list(segment, "slots", slot_count[segment])) return 1'b0;
      if (!load_list(segment, "pilots", pilot_count[segment])) return 1'b0;
      if (!load_list(segment, "estimates", estimate_count[segment])) return 1'b0;
      $display("netlist_latency: segment %0d has %0d ring lines, %0d slots, %0d pilots and %0d beats", segment,
               ring_count[segment], slot_count[segment], pilot_count[segment], estimate_count[segment]);
      segment_count = segment + 1;
    end
    return segment_count > 0;
  endfunction

  // Step to a quarter period after a clock edge, where inputs change
  task automatic core_step();
    @(posedge clk_core);
    #(CORE_PERIOD_NS / 4.0);
  endtask

  task automatic ring_step();
    @(posedge clk_ring);
    #1.0;
  endtask

  // Pass-through traffic, random words at about 60% valid
  function automatic int unsigned advance(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  always @(posedge clk_core) begin
    logic [511:0] word;
    #(CORE_PERIOD_NS / 4.0);
    for (int part = 0; part < 16; part++) begin
      word[32 * part +: 32] = advance(random_pass);
    end
    pass_in_data = word;
    pass_in_valid = advance(random_pass) % 8 < 5;
  end

  // Pass-through check on the netlist against its own input two cycles earlier
  logic [511:0] pass_data_history[2];
  logic pass_valid_history[2];
  logic [511:0] previous_pass_out;
  int pass_history = 0;
  int pass_words = 0;
  int pass_cycles = 0;
  int pass_errors = 0;
  bit checking = 1'b0;

  always @(negedge clk_core) begin
    logic [511:0] expected_data;
    if (checking && pass_history >= 3) begin
      pass_cycles++;
      expected_data = pass_valid_history[1] ? pass_data_history[1] : previous_pass_out;
      if (net_pass_out_valid !== pass_valid_history[1]) begin
        pass_errors++;
        mismatch($sformatf("netlist pass_out_valid %b, pass_in_valid two cycles earlier %b", net_pass_out_valid,
                           pass_valid_history[1]));
      end else if (net_pass_out_data !== expected_data) begin
        pass_errors++;
        mismatch("netlist pass_out_data is not pass_in_data of two cycles earlier");
      end else if (net_pass_out_valid) begin
        pass_words++;
      end
    end
    previous_pass_out = net_pass_out_data;
    pass_data_history[1] = pass_data_history[0];
    pass_valid_history[1] = pass_valid_history[0];
    pass_data_history[0] = pass_in_data;
    pass_valid_history[0] = pass_in_valid;
    pass_history++;
  end

  // Core-side ports of both, every cycle
  int core_samples = 0;
  int port_errors = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      core_samples++;
      if (net_pilot_ready !== rtl_pilot_ready) begin
        port_errors++;
        mismatch($sformatf("pilot_ready RTL %b netlist %b", rtl_pilot_ready, net_pilot_ready));
      end
      if (net_slot_ready !== rtl_slot_ready) begin
        port_errors++;
        mismatch($sformatf("slot_ready RTL %b netlist %b", rtl_slot_ready, net_slot_ready));
      end
      if (net_est_valid !== rtl_est_valid || net_est_last !== rtl_est_last) begin
        port_errors++;
        mismatch($sformatf("est_valid and est_last RTL %b%b netlist %b%b", rtl_est_valid, rtl_est_last,
                           net_est_valid, net_est_last));
      end
      if (rtl_est_valid && net_est_data !== rtl_est_data) begin
        port_errors++;
        mismatch($sformatf("est_data RTL %h netlist %h", rtl_est_data, net_est_data));
      end
      if (net_pass_out_valid !== rtl_pass_out_valid || net_pass_out_data !== rtl_pass_out_data) begin
        port_errors++;
        mismatch("pass_out differs between RTL and netlist");
      end
      if (net_scan_out !== rtl_scan_out) begin
        port_errors++;
        mismatch($sformatf("scan_out RTL %h netlist %h", rtl_scan_out, net_scan_out));
      end
    end
  end

  // Ring outputs of both, every ring cycle
  int ring_samples = 0;

  always @(negedge clk_ring) begin
    if (checking) begin
      ring_samples++;
      if (net_ring_out_frame !== rtl_ring_out_frame || net_ring_out_data !== rtl_ring_out_data) begin
        port_errors++;
        mismatch($sformatf("ring_out RTL %b %h netlist %b %h", rtl_ring_out_frame, rtl_ring_out_data,
                           net_ring_out_frame, net_ring_out_data));
      end
    end
  end

  // Beat traces of both, as transfer cycle, est_last and est_data
  longint rtl_beat_cycles[$];
  logic [128:0] rtl_beats[$];
  longint net_beat_cycles[$];
  logic [128:0] net_beats[$];
  longint descriptor_cycles[$];

  always @(negedge clk_core) begin
    if (checking && rtl_est_valid && est_ready) begin
      rtl_beat_cycles.push_back(core_cycle);
      rtl_beats.push_back({rtl_est_last, rtl_est_data});
    end
    if (checking && net_est_valid && net_est_ready) begin
      net_beat_cycles.push_back(core_cycle);
      net_beats.push_back({net_est_last, net_est_data});
    end
  end

  // Watchdog
  always @(posedge clk_core) begin
    if (core_cycle > CYCLE_LIMIT) begin
      $fatal(1, "NETLIST LATENCY FAIL: core cycle %0d passed the limit of %0d", core_cycle, CYCLE_LIMIT);
    end
  end

  // Ring bytes of a segment, one a ring cycle
  task automatic play_ring(input int segment);
    for (int index = 0; index < ring_count[segment]; index++) begin
      {ring_in_frame, ring_in_data} = ring_lines[ring_base[segment] + index];
      ring_step();
    end
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
    repeat (RING_WAIT_CYCLES) ring_step();
  endtask

  // Descriptors, held until the RTL takes them
  task automatic play_slots(input int segment);
    bit taken;
    for (int index = 0; index < slot_count[segment]; index++) begin
      slot_valid = 1'b1;
      slot_data = slot_lines[slot_base[segment] + index];
      taken = 1'b0;
      while (!taken) begin
        @(negedge clk_core);
        taken = rtl_slot_ready;
        core_step();
      end
      descriptor_cycles.push_back(core_cycle);
    end
    slot_valid = 1'b0;
    slot_data = '0;
  endtask

  // Pilots, back to back, each held until the RTL takes it
  task automatic play_pilots(input int segment);
    bit taken;
    for (int index = 0; index < pilot_count[segment]; index++) begin
      pilot_valid = 1'b1;
      {pilot_last, pilot_data} = pilot_lines[pilot_base[segment] + index];
      taken = 1'b0;
      while (!taken) begin
        @(negedge clk_core);
        taken = rtl_pilot_ready;
        core_step();
      end
    end
    pilot_valid = 1'b0;
    pilot_last = 1'b0;
    pilot_data = '0;
  endtask

  // Wait for the RTL's beats of a segment
  task automatic wait_beats(input int segment);
    while (rtl_beats.size() < estimate_base[segment] + estimate_count[segment]) begin
      core_step();
    end
  endtask

  // Compare the two beat traces and the RTL's beats with the model's
  int beats_matched = 0;
  int beat_errors = 0;
  string first_beat_error = "none";

  task automatic compare_traces();
    int count;
    string message;
    count = rtl_beats.size() > net_beats.size() ? rtl_beats.size() : net_beats.size();
    for (int index = 0; index < count; index++) begin
      if (index >= rtl_beats.size() || index >= net_beats.size()) begin
        message = $sformatf("beat %0d is missing from the %s trace", index,
                            index >= rtl_beats.size() ? "RTL" : "netlist");
      end else if (rtl_beat_cycles[index] != net_beat_cycles[index] || rtl_beats[index] !== net_beats[index]) begin
        message = $sformatf("beat %0d, RTL at cycle %0d %h, netlist at cycle %0d %h", index, rtl_beat_cycles[index],
                            rtl_beats[index], net_beat_cycles[index], net_beats[index]);
      end else begin
        message = "";
        beats_matched++;
      end
      if (message != "") begin
        if (beat_errors == 0) begin
          first_beat_error = message;
        end
        beat_errors++;
        mismatch(message);
      end
      if (index < rtl_beats.size() && index < estimate_lines.size() && rtl_beats[index] !== estimate_lines[index]) begin
        beat_errors++;
        mismatch($sformatf("beat %0d of the RTL is not the model's, so the stimulus is wrong", index));
      end
    end
    if (rtl_beats.size() != estimate_lines.size()) begin
      beat_errors++;
      mismatch($sformatf("the RTL gave %0d beats, the model %0d", rtl_beats.size(), estimate_lines.size()));
    end
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "NETLIST LATENCY FAIL: +case=FOLDER is required");
    end
    if (!$value$plusargs("segments=%d", segment_limit)) begin
      segment_limit = MAX_SEGMENTS;
    end
    delay_pass = $test$plusargs("delay_netlist_pass");
    delay_streams = $test$plusargs("delay_netlist_streams");
    if (delay_pass) begin
      $display("netlist_latency: the netlist's pass_in_* is delayed by one cycle in this run");
    end
    if (delay_streams) begin
      $display("netlist_latency: the netlist's slot_*, pilot_* and est_ready are delayed by one cycle in this run");
    end
    if (!load_case()) begin
      $fatal(1, "NETLIST LATENCY FAIL: the case did not load");
    end

    // Reset both designs
    repeat (RESET_CYCLES) core_step();
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // Wait for both synchronizers, and for the idle ring byte that the parser needs after its reset
    repeat (4) core_step();
    checking = 1'b1;
    repeat (RING_WAIT_CYCLES) ring_step();
    est_ready = 1'b1;
    $display("netlist_latency: resets released, comparing from core cycle %0d", core_cycle);

    // Play each segment
    for (int segment = 0; segment < segment_count; segment++) begin
      play_ring(segment);
      core_step();
      $display("netlist_latency: segment %0d ring bytes sent by core cycle %0d", segment, core_cycle);
      fork
        play_slots(segment);
        play_pilots(segment);
      join
      wait_beats(segment);
      $display("netlist_latency: segment %0d complete at core cycle %0d, %0d beats so far, %0d mismatches", segment,
               core_cycle, rtl_beats.size(), mismatches);
    end
    repeat (64) core_step();
    checking = 1'b0;

    // Verdict
    compare_traces();
    for (int index = 0; index < descriptor_cycles.size(); index++) begin
      $display("netlist_latency: slot %0d taken at core cycle %0d", index, descriptor_cycles[index]);
    end
    if (rtl_beats.size() > 0) begin
      $display("netlist_latency: beats from core cycle %0d to %0d", rtl_beat_cycles[0],
               rtl_beat_cycles[rtl_beats.size() - 1]);
    end
    $display("netlist_latency: lane check, %0d beats in the same cycle with the same data, %0d beat mismatches",
             beats_matched, beat_errors);
    $display("netlist_latency: first beat mismatch: %s", first_beat_error);
    $display("netlist_latency: pass-through check, %0d words and %0d cycles, %0d mismatches", pass_words,
             pass_cycles, pass_errors);
    $display("netlist_latency: ports, %0d core and %0d ring samples, %0d mismatches", core_samples, ring_samples,
             port_errors);
    if (mismatches > 0 || beats_matched == 0 || pass_words == 0) begin
      $fatal(1, "NETLIST LATENCY FAIL: %0d mismatches, %0d beats and %0d pass-through words compared", mismatches,
             beats_matched, pass_words);
    end else begin
      $display("NETLIST LATENCY PASS: %0d beats and %0d pass-through words cycle-exact", beats_matched, pass_words);
    end
    $finish;
  end

endmodule
