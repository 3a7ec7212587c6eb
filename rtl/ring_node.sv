// Configuration ring node
module ring_node
  import hanoi_chest_pkg::*;
(
  // ring side
  input  logic             ring_clock,
  input  logic             ring_reset,
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_frame,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_frame,
  // core side
  input  logic             clock,
  input  logic             reset,
  input  logic             snapshot_request,
  output logic             snapshot_done,
  output config_snapshot_t snapshot,
  input  logic             status_request,
  input  slot_status_t     status_data,
  output logic             coef_write_valid,
  output logic [7:0]       coef_write_address,
  output logic [127:0]     coef_write_data,
  input  logic             coef_write_accept,
  input  logic             coef_write_refuse
);

  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_COEFFICIENT = 2'd2;

  localparam logic [31:0] IDENTITY = 32'h4843_0100;

  localparam int PILOT_LENGTH_ERROR = 0;
  localparam int DESCRIPTOR_ERROR = 1;
  localparam int TABLE_BUSY_REFUSED = 2;
  localparam int CORE_WRITE_REFUSED = 3;
  localparam int TRANSFER_CUT = 4;

  // forwarding register
  logic [7:0] forward_data;
  logic       forward_frame;

  // parser state
  logic         header;
  logic         execute_header;
  logic         armed;
  logic         packet_active;
  logic [4:0]   byte_count;
  logic [1:0]   command;
  logic [7:0]   address;
  logic [119:0] data_shift;
  logic         packet_byte;
  logic         read_first;
  logic         read_rest;
  logic         register_write;
  logic         coefficient_write;
  logic         packet_last;
  logic [31:0]  write_value;
  logic [31:0]  read_value;

  // ring registers
  logic                restart;
  logic                restart_carried;
  logic [4:0]          status_bits;
  logic [4:0]          status_set;
  logic [4:0]          status_clear;
  logic [31:0]         slot_count;
  point_config_t [1:0] point_setting;
  logic [2:0][7:0]     ds_threshold;
  logic [2:0][7:0]     doppler_threshold;
  logic [7:0]          update_threshold;
  point_status_t [1:0] tracked;
  config_snapshot_t    settings;
  logic                read_point;

  // clock-domain crossings
  logic         core_in_reset;
  logic         snapshot_capture;
  logic         snapshot_complete;
  logic         snapshot_busy;
  logic         status_update;
  slot_status_t status_received;
  logic         status_busy;
  logic         coefficient_launch;
  logic         coefficient_busy;
  logic         coefficient_request;
  logic         coefficient_finish;
  logic         coefficient_refused;

  // Forward every byte, in and out of reset, so that a ring reset never cuts
  // a packet for another node. A header is a framed byte after an idle one.
  assign header = ring_in_frame && !forward_frame;

  always_ff @(posedge ring_clock) begin
    forward_frame <= ring_in_frame;
    if (header) begin
      forward_data <= {ring_in_data[7:6], ring_in_data[5:0] - 6'd1};
    end else if (read_first) begin
      forward_data <= read_value[31:24];
    end else if (read_rest) begin
      forward_data <= data_shift[23:16];
    end else begin
      forward_data <= ring_in_data;
    end
  end

  assign ring_out_data = forward_data;
  assign ring_out_frame = forward_frame;

  // decode packet
  assign execute_header = header && armed && ring_in_data[5:0] == 6'd0;
  assign packet_byte = packet_active && ring_in_frame && !ring_reset;
  assign read_first = packet_byte && command == COMMAND_READ && byte_count == 5'd2;
  assign read_rest = packet_byte && command == COMMAND_READ && byte_count >= 5'd3;
  assign register_write = packet_byte && command == COMMAND_WRITE && byte_count == 5'd5;
  assign coefficient_write = packet_byte && command == COMMAND_COEFFICIENT && byte_count == 5'd17;
  assign packet_last = command == COMMAND_COEFFICIENT ? byte_count == 5'd17 : byte_count == 5'd5;

  // After a ring reset the parser takes a packet only once it has seen an
  // idle byte, so it never starts in the middle of one.
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      armed <= 1'b0;
    end else if (!ring_in_frame) begin
      armed <= 1'b1;
    end
  end

  // A packet ends at its command's last byte or at the first idle cycle,
  // whichever comes first, so that a cut write is never completed by the
  // bytes that follow it.
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      packet_active <= 1'b0;
    end else if (header) begin
      packet_active <= execute_header;
    end else if (packet_active) begin
      packet_active <= ring_in_frame && !packet_last;
    end
  end

  // count bytes, capture command and address
  always_ff @(posedge ring_clock) begin
    if (header) begin
      byte_count <= 5'd1;
      command <= ring_in_data[7:6];
    end else if (packet_active) begin
      byte_count <= byte_count + 5'd1;
    end
    if (packet_active && byte_count == 5'd1) begin
      address <= ring_in_data;
    end
  end

  // The shift register takes a byte every cycle, since a packet's bytes are
  // consecutive. A read loads its value here and shifts it out.
  always_ff @(posedge ring_clock) begin
    data_shift[119:24] <= data_shift[111:16];
    if (read_first) begin
      data_shift[23:0] <= read_value[23:0];
    end else begin
      data_shift[23:0] <= {data_shift[15:0], ring_in_data};
    end
  end

  assign write_value = {data_shift[23:0], ring_in_data};

  // read registers
  assign read_point = address[3];

  always_comb begin
    case (address)
      8'h00: read_value = IDENTITY;
      8'h01: read_value = {31'd0, restart};
      8'h02: read_value = {23'd0, core_in_reset, 3'd0, status_bits};
      8'h03: read_value = slot_count;
      8'h10, 8'h18: read_value = {15'd0, point_setting[read_point].n_scid, point_setting[read_point].n_id};
      8'h11, 8'h19: read_value = point_setting[read_point].timing_init[31:0];
      8'h12, 8'h1a: read_value = {24'd0, point_setting[read_point].timing_init[39:32]};
      8'h13, 8'h1b: read_value = point_setting[read_point].frequency_init[31:0];
      8'h14, 8'h1c: read_value = {24'd0, point_setting[read_point].frequency_init[39:32]};
      8'h15, 8'h1d: read_value = {28'd0, point_setting[read_point].doppler_class_init, point_setting[read_point].ds_class_init};
      8'h20: read_value = {8'd0, ds_threshold};
      8'h21: read_value = {8'd0, doppler_threshold};
      8'h22: read_value = {24'd0, update_threshold};
      8'h30, 8'h38: read_value = tracked[read_point].timing_step[31:0];
      8'h31, 8'h39: read_value = {24'd0, tracked[read_point].timing_step[39:32]};
      8'h32, 8'h3a: read_value = tracked[read_point].frequency_step[31:0];
      8'h33, 8'h3b: read_value = {24'd0, tracked[read_point].frequency_step[39:32]};
      8'h34, 8'h3c: read_value = {27'd0, tracked[read_point].updated, tracked[read_point].doppler_class, tracked[read_point].ds_class};
      default: read_value = 32'd0;
    endcase
  end

  // write point settings
  for (genvar q = 0; q < 2; q++) begin : gen_point
    point_config_t setting;
    logic          selected;

    assign selected = register_write && address[7:4] == 4'h1 && address[3] == q[0];

    always_ff @(posedge ring_clock) begin
      if (ring_reset) begin
        setting <= '0;
      end else if (selected) begin
        case (address[2:0])
          3'd0: begin
            setting.n_id <= write_value[15:0];
            setting.n_scid <= write_value[16];
          end
          3'd1: setting.timing_init[31:0] <= write_value;
          3'd2: setting.timing_init[39:32] <= write_value[7:0];
          3'd3: setting.frequency_init[31:0] <= write_value;
          3'd4: setting.frequency_init[39:32] <= write_value[7:0];
          3'd5: begin
            setting.ds_class_init <= write_value[1:0];
            setting.doppler_class_init <= write_value[3:2];
          end
          default: ;
        endcase
      end
    end

    assign point_setting[q] = setting;
  end

  // write thresholds
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      ds_threshold <= {8'hc0, 8'h80, 8'h40};
      doppler_threshold <= {8'hc0, 8'h80, 8'h40};
      update_threshold <= 8'h20;
    end else if (register_write) begin
      case (address)
        8'h20: ds_threshold <= write_value[23:0];
        8'h21: doppler_threshold <= write_value[23:0];
        8'h22: update_threshold <= write_value[7:0];
        default: ;
      endcase
    end
  end

  // The restart request stays set until a snapshot that carried it has
  // completed. A write during the transfer asks for one more restart.
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      restart <= 1'b0;
      restart_carried <= 1'b0;
    end else if (register_write && address == 8'h01 && write_value[0]) begin
      restart <= 1'b1;
      restart_carried <= 1'b0;
    end else if (snapshot_capture) begin
      restart_carried <= restart;
    end else if (snapshot_complete && restart_carried) begin
      restart <= 1'b0;
      restart_carried <= 1'b0;
    end
  end

  // collect status events
  assign status_set[PILOT_LENGTH_ERROR] = status_update && status_received.pilot_length_error;
  assign status_set[DESCRIPTOR_ERROR] = status_update && status_received.descriptor_error;
  assign status_set[TABLE_BUSY_REFUSED] = coefficient_finish && coefficient_refused;
  assign status_set[CORE_WRITE_REFUSED] = coefficient_write && (core_in_reset || coefficient_busy);
  assign status_set[TRANSFER_CUT] = core_in_reset && (snapshot_busy || status_busy || coefficient_request);
  assign status_clear = register_write && address == 8'h02 ? write_value[4:0] : 5'd0;

  // A set in the same cycle as its clear wins, so no event is lost.
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      status_bits <= 5'd0;
    end else begin
      status_bits <= (status_bits & ~status_clear) | status_set;
    end
  end

  // count slots, copy tracked values
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      slot_count <= 32'd0;
      tracked <= '0;
    end else if (status_update) begin
      slot_count <= slot_count + 32'd1;
      tracked <= status_received.point;
    end
  end

  // synchronize the core reset
  bit_synchronizer u_core_reset_sync (
    .clock    (ring_clock),
    .data_in  (reset),
    .data_out (core_in_reset)
  );

  // answer snapshot requests
  assign settings.point = point_setting;
  assign settings.ds_threshold = ds_threshold;
  assign settings.doppler_threshold = doppler_threshold;
  assign settings.update_threshold = update_threshold;
  assign settings.restart = restart;

  ring_snapshot_handshake u_snapshot (
    .ring_clock       (ring_clock),
    .ring_reset       (ring_reset),
    .ring_settings    (settings),
    .ring_capture     (snapshot_capture),
    .ring_complete    (snapshot_complete),
    .ring_busy        (snapshot_busy),
    .clock            (clock),
    .reset            (reset),
    .snapshot_request (snapshot_request),
    .snapshot_done    (snapshot_done),
    .snapshot         (snapshot)
  );

  // take status updates
  ring_status_handshake u_status (
    .clock          (clock),
    .reset          (reset),
    .status_request (status_request),
    .status_data    (status_data),
    .ring_clock     (ring_clock),
    .ring_reset     (ring_reset),
    .ring_update    (status_update),
    .ring_status    (status_received),
    .ring_busy      (status_busy)
  );

  // launch coefficient writes
  assign coefficient_launch = coefficient_write && !core_in_reset && !coefficient_busy;

  ring_coefficient_handshake u_coefficient (
    .ring_clock         (ring_clock),
    .ring_reset         (ring_reset),
    .ring_core_in_reset (core_in_reset),
    .ring_launch        (coefficient_launch),
    .ring_address       (address),
    .ring_data          ({data_shift, ring_in_data}),
    .ring_busy          (coefficient_busy),
    .ring_request       (coefficient_request),
    .ring_finish        (coefficient_finish),
    .ring_refused       (coefficient_refused),
    .clock              (clock),
    .reset              (reset),
    .coef_write_valid   (coef_write_valid),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .coef_write_accept  (coef_write_accept),
    .coef_write_refuse  (coef_write_refuse)
  );

endmodule
