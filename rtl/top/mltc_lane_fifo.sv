// Lane FIFO

module mltc_lane_fifo #(
  parameter int WIDTH = 38
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room,
  output logic             room_next
);

  logic [WIDTH-1:0] entries [4];
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [2:0]       count;
  logic [2:0]       count_next;

  // Count the entries
  always_comb begin
    count_next = count;
    if (flush) begin
      count_next = 3'd0;
    end else if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_data = entries[read_index];
  assign room = count != 3'd4;
  assign room_next = count_next != 3'd4;

  // Advance the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      count <= count_next;
      if (flush) begin
        write_index <= 2'd0;
        read_index <= 2'd0;
      end else begin
        if (push) begin
          write_index <= write_index + 2'd1;
        end
        if (pop) begin
          read_index <= read_index + 2'd1;
        end
      end
    end
  end

  // Write the entry
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

endmodule
