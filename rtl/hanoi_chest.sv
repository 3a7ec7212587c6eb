// Hanoi-ChEst top
module hanoi_chest
  import hanoi_chest_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic         pilot_valid,
  output logic         pilot_ready,
  input  logic         pilot_last,
  input  logic [31:0]  pilot_data,

  input  logic         pass_in_valid,
  input  logic [511:0] pass_in_data,

  output logic         est_valid,
  input  logic         est_ready,
  output logic         est_last,
  output logic [127:0] est_data,

  output logic         pass_out_valid,
  output logic [511:0] pass_out_data,

  input  logic         slot_valid,
  output logic         slot_ready,
  input  logic [63:0]  slot_data,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int PAIRS = LANES / 2;

  // Scan chains are stitched after placement, which rewires scan_out.
  assign scan_out = '0;

  // resets
  logic core_reset_request;
  logic core_reset;
  logic port_enable;
  logic ring_reset;

  reset_synchronizer u_core_reset (
    .clock         (clk_core),
    .reset_n_async (rst_core_n),
    .test_mode     (test_mode),
    .reset         (core_reset_request)
  );

  // The units take the core reset from a register one cycle after the synchronizer, so that the reset tree
  // starts at a register and the synchronizer drives only this register and the port gate below.
  always_ff @(posedge clk_core) begin
    core_reset <= core_reset_request;
  end

  // The core ports are gated by a low-fanout copy of core_reset, which keeps the reset tree off the port
  // paths. The copy is active low, so that synthesis can't merge it with core_reset.
  always_ff @(posedge clk_core) begin
    port_enable <= !core_reset_request;
  end

  reset_synchronizer u_ring_reset (
    .clock         (clk_ring),
    .reset_n_async (rst_ring_n),
    .test_mode     (test_mode),
    .reset         (ring_reset)
  );

  // ring
  logic             snapshot_request;
  logic             snapshot_done;
  config_snapshot_t snapshot;
  logic             status_request;
  slot_status_t     status_data;
  logic             coef_write_valid;
  logic [7:0]       coef_write_address;
  logic [127:0]     coef_write_data;
  logic             coef_write_accept;
  logic             coef_write_refuse;

  ring_node u_ring_node (
    .ring_clock         (clk_ring),
    .ring_reset         (ring_reset),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .clock              (clk_core),
    .reset              (core_reset),
    .snapshot_request   (snapshot_request),
    .snapshot_done      (snapshot_done),
    .snapshot           (snapshot),
    .status_request     (status_request),
    .status_data        (status_data),
    .coef_write_valid   (coef_write_valid),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .coef_write_accept  (coef_write_accept),
    .coef_write_refuse  (coef_write_refuse)
  );

  // intake
  logic                  intake_slot_ready;
  logic                  intake_pilot_ready;
  logic                  settings_free;
  logic                  settings_write;
  slot_settings_t        settings;
  logic [3:0]            queue_push;
  logic [6:0]            queue_pair;
  logic [127:0]          queue_word0;
  logic [127:0]          queue_word1;
  logic [3:0]            queue_space;
  logic [15:0]           oldest_pair;
  logic                  oldest_pair_valid;
  logic                  derotate_valid;
  logic                  derotate_hold;
  logic                  derotate_point;
  logic                  derotate_symbol;
  logic                  derotate_restart;
  logic                  derotate_new_prb;
  logic [17:0]           derotate_real;
  logic [17:0]           derotate_imaginary;
  logic                  derotated_valid;
  logic [15:0]           derotated_real;
  logic [15:0]           derotated_imaginary;
  logic                  slot_start;
  logic [3:0]            slot_symbol0;
  logic [3:0]            slot_symbol1;
  logic [1:0]            slot_group_point;
  logic                  slot_end;
  logic                  tracker_busy;
  logic                  correlate_valid;
  logic                  correlate_point;
  logic [1:0]            correlate_pair;
  logic                  correlate_frequency;
  logic                  correlate_symbol;
  logic [1:0][15:0]      correlate_values;
  logic                  pilot_length_error;
  logic                  descriptor_error;
  logic [1:0][39:0]      timing_step;
  logic [1:0][1:0]       ds_class;
  logic [1:0][1:0]       doppler_class;
  logic [1:0][1:0][39:0] symbol_phase;

  pilot_intake u_pilot_intake (
    .clock                (clk_core),
    .reset                (core_reset),
    .scan_enable          (scan_en),
    .slot_valid           (slot_valid),
    .slot_ready           (intake_slot_ready),
    .slot_data            (slot_data),
    .pilot_valid          (pilot_valid),
    .pilot_ready          (intake_pilot_ready),
    .pilot_last           (pilot_last),
    .pilot_data           (pilot_data),
    .snapshot_request     (snapshot_request),
    .snapshot_done        (snapshot_done),
    .snapshot             (snapshot),
    .settings_free        (settings_free),
    .settings_write       (settings_write),
    .settings             (settings),
    .ds_class             (ds_class),
    .doppler_class        (doppler_class),
    .timing_step          (timing_step),
    .symbol_phase         (symbol_phase),
    .queue_push           (queue_push),
    .queue_pair           (queue_pair),
    .queue_word0          (queue_word0),
    .queue_word1          (queue_word1),
    .queue_space          (queue_space),
    .oldest_pair          (oldest_pair),
    .oldest_pair_valid    (oldest_pair_valid),
    .derotate_valid       (derotate_valid),
    .derotate_hold        (derotate_hold),
    .derotate_point       (derotate_point),
    .derotate_symbol      (derotate_symbol),
    .derotate_restart     (derotate_restart),
    .derotate_new_prb     (derotate_new_prb),
    .derotate_real        (derotate_real),
    .derotate_imaginary   (derotate_imaginary),
    .derotated_valid      (derotated_valid),
    .derotated_real       (derotated_real),
    .derotated_imaginary  (derotated_imaginary),
    .slot_start           (slot_start),
    .slot_symbol0         (slot_symbol0),
    .slot_symbol1         (slot_symbol1),
    .slot_group_point     (slot_group_point),
    .slot_end             (slot_end),
    .tracker_busy         (tracker_busy),
    .correlate_valid      (correlate_valid),
    .correlate_point      (correlate_point),
    .correlate_pair       (correlate_pair),
    .correlate_frequency  (correlate_frequency),
    .correlate_symbol     (correlate_symbol),
    .correlate_values     (correlate_values),
    .pilot_length_error   (pilot_length_error),
    .descriptor_error     (descriptor_error)
  );

  offset_unit u_offset_unit (
    .clock               (clk_core),
    .reset               (core_reset),
    .scan_enable         (scan_en),
    .slot_start          (slot_start),
    .timing_step         (timing_step),
    .symbol_phase        (symbol_phase),
    .derotate_valid      (derotate_valid),
    .derotate_hold       (derotate_hold),
    .derotate_point      (derotate_point),
    .derotate_symbol     (derotate_symbol),
    .derotate_restart    (derotate_restart),
    .derotate_new_prb    (derotate_new_prb),
    .derotate_real       (derotate_real),
    .derotate_imaginary  (derotate_imaginary),
    .derotated_valid     (derotated_valid),
    .derotated_real      (derotated_real),
    .derotated_imaginary (derotated_imaginary)
  );

  offset_tracker u_offset_tracker (
    .clock                (clk_core),
    .reset                (core_reset),
    .scan_enable          (scan_en),
    .snapshot             (snapshot),
    .slot_start           (slot_start),
    .slot_symbol0         (slot_symbol0),
    .slot_symbol1         (slot_symbol1),
    .slot_group_point     (slot_group_point),
    .slot_end             (slot_end),
    .tracker_busy         (tracker_busy),
    .correlate_valid      (correlate_valid),
    .correlate_point      (correlate_point),
    .correlate_pair       (correlate_pair),
    .correlate_frequency  (correlate_frequency),
    .correlate_symbol     (correlate_symbol),
    .correlate_values     (correlate_values),
    .pilot_length_error   (pilot_length_error),
    .descriptor_error     (descriptor_error),
    .timing_step          (timing_step),
    .symbol_phase         (symbol_phase),
    .ds_class             (ds_class),
    .doppler_class        (doppler_class),
    .status_request       (status_request),
    .status_data          (status_data)
  );

  // pilot windows
  logic [3:0][15:0]  written_pairs;
  logic [3:0]        window_read_enable;
  logic [3:0][7:0]   window_read_address;
  logic [3:0][127:0] window_read_data;

  pilot_window u_window0 (
    .clock         (clk_core),
    .reset         (core_reset),
    .scan_enable   (scan_en),
    .queue_push    (queue_push[0]),
    .queue_pair    (queue_pair),
    .queue_word0   (queue_word0),
    .queue_word1   (queue_word1),
    .queue_space   (queue_space[0]),
    .written_pairs (written_pairs[0]),
    .read_enable   (window_read_enable[0]),
    .read_address  (window_read_address[0]),
    .read_data     (window_read_data[0])
  );

  pilot_window u_window1 (
    .clock         (clk_core),
    .reset         (core_reset),
    .scan_enable   (scan_en),
    .queue_push    (queue_push[1]),
    .queue_pair    (queue_pair),
    .queue_word0   (queue_word0),
    .queue_word1   (queue_word1),
    .queue_space   (queue_space[1]),
    .written_pairs (written_pairs[1]),
    .read_enable   (window_read_enable[1]),
    .read_address  (window_read_address[1]),
    .read_data     (window_read_data[1])
  );

  pilot_window u_window2 (
    .clock         (clk_core),
    .reset         (core_reset),
    .scan_enable   (scan_en),
    .queue_push    (queue_push[2]),
    .queue_pair    (queue_pair),
    .queue_word0   (queue_word0),
    .queue_word1   (queue_word1),
    .queue_space   (queue_space[2]),
    .written_pairs (written_pairs[2]),
    .read_enable   (window_read_enable[2]),
    .read_address  (window_read_address[2]),
    .read_data     (window_read_data[2])
  );

  pilot_window u_window3 (
    .clock         (clk_core),
    .reset         (core_reset),
    .scan_enable   (scan_en),
    .queue_push    (queue_push[3]),
    .queue_pair    (queue_pair),
    .queue_word0   (queue_word0),
    .queue_word1   (queue_word1),
    .queue_space   (queue_space[3]),
    .written_pairs (written_pairs[3]),
    .read_enable   (window_read_enable[3]),
    .read_address  (window_read_address[3]),
    .read_data     (window_read_data[3])
  );

  // lane control
  logic [PAIRS-1:0]             lane_valid;
  logic [PAIRS-1:0][2:0]        lane_tap;
  logic [PAIRS-1:0]             lane_mask;
  logic [PAIRS-1:0][7:0]        lane_estimate_address;
  logic [PAIRS-1:0][1:0]        lane_window_select;
  logic                         lane_buffer_swap;
  logic [1:0][1:0]              lane_doppler_class;
  logic                         coef_fetch;
  logic [1:0][7:0]              coef_fetch_address;
  logic                         coef_staged;
  logic                         time_fetch;
  logic [7:0]                   time_fetch_address;
  logic                         time_staged;
  logic                         coef_load_working;
  logic [2:0]                   coef_tap;
  logic [1:0]                   table_busy;
  logic                         subcarrier_read;
  logic                         output_settings_valid;
  slot_settings_t               output_settings;
  logic                         output_slot_done;
  logic [1:0][15:0]             time_sum;
  logic [1:0][15:0]             time_difference;
  logic [PAIRS-1:0][1:0][15:0]  broadcast_coefficient;

  lane_sequencer #(
    .LANES (LANES)
  ) u_lane_sequencer (
    .clock                 (clk_core),
    .reset                 (core_reset),
    .settings_free         (settings_free),
    .settings_write        (settings_write),
    .settings              (settings),
    .written_pairs         (written_pairs),
    .oldest_pair           (oldest_pair),
    .oldest_pair_valid     (oldest_pair_valid),
    .window_read_enable    (window_read_enable),
    .window_read_address   (window_read_address),
    .lane_valid            (lane_valid),
    .lane_tap              (lane_tap),
    .lane_mask             (lane_mask),
    .lane_estimate_address (lane_estimate_address),
    .lane_window_select    (lane_window_select),
    .lane_buffer_swap      (lane_buffer_swap),
    .lane_doppler_class    (lane_doppler_class),
    .coef_fetch            (coef_fetch),
    .coef_fetch_address    (coef_fetch_address),
    .coef_staged           (coef_staged),
    .time_fetch            (time_fetch),
    .time_fetch_address    (time_fetch_address),
    .time_staged           (time_staged),
    .coef_load_working     (coef_load_working),
    .coef_tap              (coef_tap),
    .table_busy            (table_busy),
    .subcarrier_read       (subcarrier_read),
    .output_settings_valid (output_settings_valid),
    .output_settings       (output_settings),
    .output_slot_done      (output_slot_done)
  );

  coef_path #(
    .LANES (LANES)
  ) u_coef_path (
    .clock                 (clk_core),
    .reset                 (core_reset),
    .scan_enable           (scan_en),
    .coef_fetch            (coef_fetch),
    .coef_fetch_address    (coef_fetch_address),
    .coef_staged           (coef_staged),
    .time_fetch            (time_fetch),
    .time_fetch_address    (time_fetch_address),
    .time_staged           (time_staged),
    .lane_doppler_class    (lane_doppler_class),
    .time_sum              (time_sum),
    .time_difference       (time_difference),
    .coef_load_working     (coef_load_working),
    .coef_tap              (coef_tap),
    .broadcast_coefficient (broadcast_coefficient),
    .table_busy            (table_busy),
    .coef_write_valid      (coef_write_valid),
    .coef_write_address    (coef_write_address),
    .coef_write_data       (coef_write_data),
    .coef_write_accept     (coef_write_accept),
    .coef_write_refuse     (coef_write_refuse)
  );

  // filter lanes
  logic [LANES-1:0]       lane_write;
  logic [LANES-1:0][7:0]  lane_write_address;
  logic [LANES-1:0][63:0] lane_write_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam int PAIR = lane / 2;
    localparam int GROUP = lane % 2;

    logic [127:0] pair_word;

    // select the pair's window
    assign pair_word = window_read_data[lane_window_select[PAIR]];

    filter_lane #(
      .GROUP (GROUP)
    ) u_filter_lane (
      .clock                 (clk_core),
      .reset                 (core_reset),
      .scan_enable           (scan_en),
      .lane_valid            (lane_valid[PAIR]),
      .lane_tap              (lane_tap[PAIR]),
      .lane_mask             (lane_mask[PAIR]),
      .lane_estimate_address (lane_estimate_address[PAIR]),
      .window_word           (pair_word),
      .coefficient           (broadcast_coefficient[PAIR][GROUP]),
      .time_sum              (time_sum[GROUP]),
      .time_difference       (time_difference[GROUP]),
      .estimate_write        (lane_write[lane]),
      .estimate_address      (lane_write_address[lane]),
      .estimate_data         (lane_write_data[lane])
    );
  end

  // estimates
  logic output_est_valid;

  estimate_output #(
    .LANES (LANES)
  ) u_estimate_output (
    .clock                 (clk_core),
    .reset                 (core_reset),
    .scan_enable           (scan_en),
    .lane_write            (lane_write),
    .lane_write_address    (lane_write_address),
    .lane_write_data       (lane_write_data),
    .lane_buffer_swap      (lane_buffer_swap),
    .output_settings_valid (output_settings_valid),
    .output_settings       (output_settings),
    .output_slot_done      (output_slot_done),
    .subcarrier_read       (subcarrier_read),
    .est_valid             (output_est_valid),
    .est_ready             (est_ready),
    .est_last              (est_last),
    .est_data              (est_data)
  );

  // gate the core ports in reset
  assign slot_ready = intake_slot_ready && port_enable;
  assign pilot_ready = intake_pilot_ready && port_enable;
  assign est_valid = output_est_valid && port_enable;

  // demapper-to-equalizer bus
  pass_through u_pass_through (
    .clock       (clk_core),
    .scan_enable (scan_en),
    .in_valid    (pass_in_valid),
    .in_data     (pass_in_data),
    .out_valid   (pass_out_valid),
    .out_data    (pass_out_data)
  );

endmodule
