// Beat merger

module mltc_merger (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   lane_valid,
  input  logic [127:0] lane_data,
  input  logic [23:0]  lane_tag,
  input  logic         out_ready,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [5:0]   out_tag,
  output logic         credit,
  output logic         busy
);

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [5:0]   beat_tag;
  logic [7:0]   next_position;
  logic [7:0]   beat_position;
  logic         line_start;

  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic [8:0]   write_pointer_next;
  logic [8:0]   read_pointer_next;
  logic [8:0]   buffer_address;
  logic         buffer_empty;
  logic         bypass;
  logic         write;
  logic         read;

  logic         read_pending;
  logic         capture_valid;
  logic         capture_load;
  logic         capture_take;
  logic [127:0] capture_data;
  logic [5:0]   pending_tag;
  logic [5:0]   capture_tag;

  logic [1:0][8:0] tag_address;
  logic [1:0][5:0] tag_value;
  logic [1:0]   tag_push_index;
  logic [1:0]   tag_pop_index;
  logic         tag_push;
  logic         tag_match;
  logic [3:0]   current_line;
  logic [5:0]   read_tag;
  logic [1:0]   tag_clk;

  // Check that the four partitions made one beat
  always_ff @(posedge clk) begin
    assert (lane_valid == {4{lane_valid[0]}});
    if (lane_valid[0]) begin
      assert (lane_tag[11:6] == lane_tag[5:0]);
      assert (lane_tag[17:12] == lane_tag[5:0]);
      assert (lane_tag[23:18] == lane_tag[5:0]);
    end
  end

  // Register the input beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= lane_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= lane_data;
    beat_tag <= lane_tag[5:0];
  end

  // Find line starts
  assign beat_position = beat_tag[4] ? 8'd0 : next_position;
  assign line_start = beat_position == 8'd0;

  // Choose bypass, write or read
  assign buffer_empty = write_pointer == read_pointer;
  assign capture_take = capture_valid && out_ready;

  // Let the macro output hold a read until the capture register is free. The macro
  // keeps its last read data, so it acts as a second slot.
  assign capture_load = read_pending && (!capture_valid || capture_take);
  assign bypass = beat_valid && buffer_empty && !read_pending && !capture_valid && out_ready;
  assign write = beat_valid && !bypass;
  assign read = !write && !buffer_empty && (!read_pending || capture_load);
  assign write_pointer_next = write ? write_pointer + 9'd1 : write_pointer;
  assign read_pointer_next = read ? read_pointer + 9'd1 : read_pointer;
  assign buffer_address = write ? write_pointer : read_pointer;

  sram_1p_512x64 u_buffer_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (read),
    .write      (write),
    .address    (buffer_address),
    .write_data (beat_data[63:0]),
    .capture    (capture_load),
    .read_data  (capture_data[63:0])
  );

  sram_1p_512x64 u_buffer_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (read),
    .write      (write),
    .address    (buffer_address),
    .write_data (beat_data[127:64]),
    .capture    (capture_load),
    .read_data  (capture_data[127:64])
  );

  // Look up the tag of each read
  assign tag_push = write && (line_start || buffer_empty);
  assign tag_match = tag_push_index != tag_pop_index && tag_address[tag_pop_index[0]] == read_pointer;
  assign read_tag = tag_match ? tag_value[tag_pop_index[0]] : {2'b00, current_line};

  // Advance pointers and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= 8'd0;
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      credit <= 1'b1;
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
      tag_push_index <= 2'd0;
      tag_pop_index <= 2'd0;
      current_line <= 4'd0;
    end else begin
      if (beat_valid) begin
        next_position <= beat_position + 8'd1;
      end
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      // Grant credit only while the buffer is empty. Admission then stops at the first
      // buffered beat, so the buffer never holds more than the 45 beats in flight.
      credit <= write_pointer_next == read_pointer_next;
      read_pending <= read || (read_pending && !capture_load);
      capture_valid <= capture_load || (capture_valid && !capture_take);
      if (tag_push) begin
        tag_push_index <= tag_push_index + 2'd1;
      end
      if (read && tag_match) begin
        tag_pop_index <= tag_pop_index + 2'd1;
        current_line <= read_tag[3:0];
      end
    end
  end

  // Store two line tags, which is all that 45 buffered beats can span
  for (genvar slot = 0; slot < 2; slot++) begin : g_tag
    clock_gate u_gate_tag (
      .clk         (clk),
      .enable      (tag_push && tag_push_index[0] == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[slot])
    );

    always_ff @(posedge tag_clk[slot]) begin
      tag_address[slot] <= write_pointer;
      tag_value[slot] <= beat_tag;
    end
  end

  // Carry the tag of each read along with its data
  always_ff @(posedge clk) begin
    if (read) begin
      pending_tag <= read_tag;
    end
    if (capture_load) begin
      capture_tag <= pending_tag;
    end
  end

  // Check buffer and tag FIFO bounds
  always_ff @(posedge clk) begin
    assert (!(write && write_pointer_next == read_pointer));
    assert (!(tag_push && tag_push_index[1] != tag_pop_index[1] && tag_push_index[0] == tag_pop_index[0]));
  end

  // Report a beat to pass or the buffer not yet drained
  assign busy = beat_valid || !buffer_empty || read_pending || capture_valid;

  // Send the beat on
  assign out_valid = bypass || capture_take;
  assign out_data = bypass ? beat_data : capture_data;
  assign out_tag = bypass ? beat_tag : capture_tag;

endmodule
