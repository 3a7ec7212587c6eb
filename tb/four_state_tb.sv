// Four-state reset check

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 0.8138;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int MAX_REPORTS = 20;

  // Two synchronizer edges, then one edge for the registers that the reset clears, then one edge of margin
  localparam int RESET_ACT_EDGES = 4;

  localparam int RESET_HOLD_RING_CYCLES = 20;
  localparam int CORE_RESET_CYCLES = 100;
  localparam int CORE_WATCH_CYCLES = 400;
  localparam int RING_WATCH_CYCLES = 80;

  // Ports
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic pilot_valid = 1'b0;
  logic pilot_ready;
  logic pilot_last = 1'b0;
  logic [31:0] pilot_data = '0;
  logic pass_in_valid = 1'b0;
  logic [511:0] pass_in_data = '0;
  logic est_valid;
  logic est_ready = 1'b1;
  logic est_last;
  logic [127:0] est_data;
  logic pass_out_valid;
  logic [511:0] pass_out_data;
  logic slot_valid = 1'b0;
  logic slot_ready;
  logic [63:0] slot_data = '0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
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
  bit skip_core_reset;
  bit check_data;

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

  // Sample counts and findings
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_samples = 0;
  int reports = 0;
  string phase = "resets from time 0";

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
  end

  function automatic void check_known(input string name, input logic [511:0] value, input int width,
                                      input string clock, input longint cycle);
    logic [511:0] mask;
    mask = width == 512 ? '1 : (512'd1 << width) - 1;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (reports < MAX_REPORTS) begin
        $display("four_state: X or Z on %s = %0h at %0t (%s cycle %0d, %s)", name, value & mask, $realtime, clock,
                 cycle, phase);
      end else if (reports == MAX_REPORTS) begin
        $display("four_state: further unknown samples are counted but not printed");
      end
      reports++;
    end
  endfunction

  // Core outputs, sampled mid-cycle
  always @(negedge clk_core) begin
    if (core_checking) begin
      core_samples++;
      check_known("pilot_ready", pilot_ready, 1, "clk_core", core_cycle);
      check_known("slot_ready", slot_ready, 1, "clk_core", core_cycle);
      check_known("est_valid", est_valid, 1, "clk_core", core_cycle);
      check_known("est_last", est_last, 1, "clk_core", core_cycle);
      check_known("pass_out_valid", pass_out_valid, 1, "clk_core", core_cycle);
      check_known("scan_out", scan_out, 17, "clk_core", core_cycle);
      if (check_data) begin
        check_known("est_data", est_data, 128, "clk_core", core_cycle);
        check_known("pass_out_data", pass_out_data, 512, "clk_core", core_cycle);
      end
    end
  end

  // Ring outputs, sampled mid-cycle
  // ring_out_data is checked too, because once the ring reset has sent the parser to idle, the forwarding register
  // copies the idle ring_in_data.
  always @(negedge clk_ring) begin
    if (ring_checking) begin
      ring_samples++;
      check_known("ring_out_frame", ring_out_frame, 1, "clk_ring", ring_cycle);
      check_known("ring_out_data", ring_out_data, 8, "clk_ring", ring_cycle);
    end
  end

  // Start checking each side once its reset has acted
  initial begin
    repeat (RESET_ACT_EDGES) @(posedge clk_core);
    core_checking = 1'b1;
    $display("four_state: checking clk_core outputs from %0t", $realtime);
  end

  initial begin
    repeat (RESET_ACT_EDGES) @(posedge clk_ring);
    ring_checking = 1'b1;
    $display("four_state: checking clk_ring outputs from %0t", $realtime);
  end

  // Reset phases
  initial begin
    $timeformat(-9, 3, " ns", 0);
    skip_core_reset = $test$plusargs("skip_core_reset");
    check_data = $test$plusargs("check_data");
    if (skip_core_reset) begin
      rst_core_n = 1'b1;
      $display("four_state: rst_core_n is never asserted in this run");
    end
    if (check_data) begin
      $display("four_state: est_data and pass_out_data are checked as well");
    end

    // Hold both resets from time 0
    $display("four_state: resets asserted from time 0 with idle inputs");
    repeat (RESET_HOLD_RING_CYCLES) @(posedge clk_ring);

    // Release both
    #0.3;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    phase = "after both resets";
    $display("four_state: both resets released at %0t", $realtime);
    repeat (CORE_WATCH_CYCLES) @(posedge clk_core);

    // Core reset alone
    if (!skip_core_reset) begin
      #0.3;
      rst_core_n = 1'b0;
      phase = "core reset alone";
      $display("four_state: rst_core_n asserted alone at %0t", $realtime);
      repeat (CORE_RESET_CYCLES) @(posedge clk_core);
      #0.3;
      rst_core_n = 1'b1;
      phase = "after core reset alone";
      $display("four_state: rst_core_n released at %0t", $realtime);
      repeat (CORE_WATCH_CYCLES) @(posedge clk_core);
    end

    // Ring reset alone
    #0.3;
    rst_ring_n = 1'b0;
    phase = "ring reset alone";
    $display("four_state: rst_ring_n asserted alone at %0t", $realtime);
    repeat (RESET_HOLD_RING_CYCLES) @(posedge clk_ring);
    #0.3;
    rst_ring_n = 1'b1;
    phase = "after ring reset alone";
    $display("four_state: rst_ring_n released at %0t", $realtime);
    repeat (RING_WATCH_CYCLES) @(posedge clk_ring);

    // Verdict
    @(negedge clk_ring);
    #0.1;
    $display("four_state: %0d clk_core samples, %0d clk_ring samples, %0d unknown", core_samples, ring_samples,
             unknown_samples);
    if (core_samples == 0 || ring_samples == 0) begin
      $fatal(1, "FOUR STATE FAIL: no samples were checked");
    end
    if (unknown_samples > 0) begin
      $fatal(1, "FOUR STATE FAIL: %0d unknown samples on the checked outputs", unknown_samples);
    end
    $display("FOUR STATE PASS: every control output known in %0d clk_core and %0d clk_ring samples", core_samples,
             ring_samples);
    $finish;
  end

endmodule
