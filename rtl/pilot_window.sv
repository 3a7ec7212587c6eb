// Pilot window
module pilot_window (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         queue_push,
  input  logic [6:0]   queue_pair,
  input  logic [127:0] queue_word0,
  input  logic [127:0] queue_word1,
  output logic         queue_space,
  output logic [15:0]  written_pairs,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  // write queue, one pair of words
  logic [1:0]   queue_count;
  logic [6:0]   queue_position;
  logic [127:0] queue_first_word;
  logic [127:0] queue_second_word;
  logic         queue_clock;

  clock_gate u_queue_gate (
    .clock       (clock),
    .enable      (queue_push),
    .test_enable (scan_enable),
    .gated_clock (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    queue_position <= queue_pair;
    queue_first_word <= queue_word0;
    queue_second_word <= queue_word1;
  end

  assign queue_space = queue_count == 2'd0;

  // drain the queue in cycles without a read
  logic drain;

  assign drain = !read_enable && queue_count != 2'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_count <= 2'd0;
    end else if (queue_push) begin
      queue_count <= 2'd2;
    end else if (drain) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      written_pairs <= '0;
    end else if (drain && queue_count == 2'd1) begin
      written_pairs <= written_pairs + 16'd1;
    end
  end

  // edge 0: macro inputs, the read has priority
  logic         stage0_enable;
  logic         stage0_write;
  logic [7:0]   stage0_address;
  logic [127:0] stage0_write_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage0_enable <= 1'b0;
      stage0_write <= 1'b0;
    end else begin
      stage0_enable <= read_enable | drain;
      stage0_write <= !read_enable & drain;
    end
  end

  always_ff @(posedge clock) begin
    if (read_enable) begin
      stage0_address <= read_address;
    end else begin
      stage0_address <= {queue_position, queue_count == 2'd1};
    end
    stage0_write_data <= queue_count == 2'd1 ? queue_second_word : queue_first_word;
  end

  // edge 1: macro read
  logic [127:0] memory_read_data;

  sram_256x128 u_memory (
    .clock        (clock),
    .chip_enable  (stage0_enable),
    .write_enable (stage0_write),
    .address      (stage0_address),
    .write_data   (stage0_write_data),
    .read_data    (memory_read_data)
  );

  // edge 2: read register, clocked only after a read
  // The macro output goes straight into the register, because the macro's late data leaves no room for logic.
  logic         stage1_read;
  logic         read_clock;
  logic [127:0] stage2_read_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage1_read <= 1'b0;
    end else begin
      stage1_read <= stage0_enable & !stage0_write;
    end
  end

  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (stage1_read),
    .test_enable (scan_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    stage2_read_data <= memory_read_data;
  end

  assign read_data = stage2_read_data;

  // check that a push never overwrites a queued pair
  always @(posedge clock) begin
    if (!reset) begin
      assert (!(queue_push && queue_count != 2'd0))
        else $error("pilot_window: pair pushed onto a full queue");
    end
  end

endmodule
