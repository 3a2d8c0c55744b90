// Register port, clk side

module mltc_register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [8:0]  hold_address,
  input  logic        hold_write,
  input  logic [31:0] hold_write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic [63:0] error_count,
  input  logic [3:0]  error_sticky,
  input  logic [63:0] firing_count,
  input  logic [15:0] stall_count,
  input  logic [14:0] wait_count,
  input  logic        stall_sticky,
  output logic [3:0]  error_clear,
  output logic        status_clear,
  output logic        table_take,
  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic        table_grant,
  input  logic        table_done,
  input  logic [31:0] table_read_data
);

  logic        request_synced;
  logic        armed;
  logic        take;
  logic        busy;
  logic        table_wait;
  logic        register_done;
  logic        error_write;
  logic        status_address;
  logic [7:0]  address;
  logic        write;
  logic [31:0] write_data;
  logic [1:0]  beam;
  logic [31:0] register_value;
  logic        access_clk;
  logic        read_data_clk;

  bit_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Take a request only after it has been seen low since reset
  assign take = request_synced && armed && !busy;
  assign table_take = take && hold_address[8];

  // Keep the handshake on the free-running clock. It must see the request fall while no access is open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      table_wait <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_synced) begin
        armed <= 1'b1;
        acknowledge <= 1'b0;
      end else if (take) begin
        armed <= 1'b0;
      end
      if (take) begin
        busy <= 1'b1;
        table_wait <= hold_address[8];
      end else if (register_done || table_done) begin
        busy <= 1'b0;
        table_wait <= 1'b0;
        acknowledge <= 1'b1;
      end
    end
  end

  // Clear the table request at an edge, since it drives the weight table's macro
  always_ff @(posedge clk) begin
    if (!rst_n || table_grant) begin
      table_request <= 1'b0;
    end else if (take) begin
      table_request <= hold_address[8];
    end
  end

  // Copy the access once the request is seen
  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    address <= hold_address[7:0];
    write <= hold_write;
    write_data <= hold_write_data;
  end

  // Finish status accesses in one cycle
  assign register_done = busy && !table_wait;
  assign beam = address[1:0];

  // Select the status register
  assign status_address = address == 8'h0C;

  always_comb begin
    register_value = 32'd0;
    if (address[3:2] == 2'b01) begin
      register_value = {error_sticky[beam], 15'd0, error_count[16 * beam +: 16]};
    end else if (address[3:2] == 2'b10) begin
      register_value = {16'd0, firing_count[16 * beam +: 16]};
    end else if (status_address) begin
      register_value = {stall_sticky, wait_count, stall_count};
    end
  end

  // Clear error counts
  assign error_write = register_done && write && write_data[31] && address[3:2] == 2'b01;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      error_clear[lane] = error_write && beam == lane[1:0];
    end
  end

  // Clear the output status
  assign status_clear = register_done && write && write_data[31] && status_address;

  // Load the read data before the acknowledge rises
  clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (register_done || table_done),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (register_done) begin
      read_data <= register_value;
    end else begin
      read_data <= table_read_data;
    end
  end

  // Pass table accesses on
  assign table_write = write;
  assign table_address = address;
  assign table_write_data = write_data;

endmodule
