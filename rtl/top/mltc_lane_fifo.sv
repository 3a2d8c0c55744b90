// Lane FIFO

module mltc_lane_fifo #(
  parameter int WIDTH = 38,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room,
  output logic             spare_next
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [DEPTH-1:0]      entry_clk;

  // Count the entries
  always_comb begin
    count_next = count;
    if (flush) begin
      count_next = '0;
    end else if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  assign head_valid = count != '0;
  assign head_data = entries[read_index];
  assign room = count != COUNT_BITS'(DEPTH);
  assign spare_next = count_next <= COUNT_BITS'(DEPTH - 2);

  // Advance the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (flush) begin
        write_index <= '0;
        read_index <= '0;
      end else begin
        if (push) begin
          write_index <= write_index + 1'b1;
        end
        if (pop) begin
          read_index <= read_index + 1'b1;
        end
      end
    end
  end

  // Write the free entry whenever there is one, so that the enable waits for no push decision
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (room && write_index == INDEX_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entries[entry] <= push_data;
    end
  end

endmodule
