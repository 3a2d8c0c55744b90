// APB slave

module mltc_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        clk_alive,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [8:0]  hold_address,
  output logic        hold_write,
  output logic [31:0] hold_write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic        waiting;
  logic        busy;
  logic        remote;
  logic        begin_transfer;
  logic        complete;
  logic        start;
  logic        finish;
  logic        abort;
  logic        acknowledge_synced;
  logic [31:0] local_data;
  logic        local_read;
  logic        hold_clk;
  logic        read_data_clk;

  bit_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // Decode the address as soon as the transfer is selected. Match 0x030 on every word bit, so that
  // 0x034 to 0x03C stay local and read zero.
  assign remote = apb_paddr[11:10] == 2'b01 || apb_paddr[11:4] == 8'h01 || apb_paddr[11:4] == 8'h02
               || apb_paddr[11:2] == 10'h00C;

  always_comb begin
    local_data = 32'd0;
    if (apb_paddr[11:2] == 10'd0) begin
      local_data = mltc_pkg::IDENTIFICATION;
    end else if (apb_paddr[11:2] == 10'd1) begin
      local_data = {16'd0, 8'(mltc_pkg::BEAM_LATENCY), 8'(mltc_pkg::ROTATOR_STAGES)};
    end
  end

  // Normally the setup phase begins the transfer. After presetn it can be the access phase.
  assign begin_transfer = apb_psel && !apb_pready && !waiting;
  assign complete = apb_psel && apb_penable && apb_pready;

  // Start only once the previous handshake is back to idle, also after presetn
  assign start = ((begin_transfer && remote) || waiting) && clk_alive && !busy && !request && !acknowledge_synced;
  assign finish = busy && acknowledge_synced;
  assign abort = ((begin_transfer && remote) || waiting) && !clk_alive;

  // Track the transfer and drive the response from flops
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      waiting <= 1'b0;
      busy <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (complete) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (begin_transfer) begin
        waiting <= remote;
        apb_pready <= !remote;
      end
      if (abort) begin
        waiting <= 1'b0;
        busy <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        waiting <= 1'b0;
        busy <= 1'b0;
        apb_pready <= 1'b1;
      end
    end
  end

  // Keep the request through presetn so that the clk side always sees a whole handshake
  always_ff @(posedge pclk) begin
    if (!clk_alive) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // Hold the access without reset, so that presetn never changes one the clk side is still using
  clock_gate u_gate_hold (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= apb_paddr[10:2];
    hold_write <= apb_pwrite;
    hold_write_data <= apb_pwdata;
  end

  // Register the read data, from the decode or from the crossing
  assign local_read = begin_transfer && !remote;

  clock_gate u_gate_read_data (
    .clk         (pclk),
    .enable      (local_read || finish),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (local_read) begin
      apb_prdata <= local_data;
    end else begin
      apb_prdata <= read_data;
    end
  end

endmodule
