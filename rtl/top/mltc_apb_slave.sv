// APB slave

module mltc_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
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

  logic        access;
  logic        remote;
  logic        acknowledge_synced;
  logic        busy;
  logic        done;
  logic        start;
  logic        finish;
  logic [31:0] local_data;
  logic [31:0] remote_data;

  bit_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // Decode the address
  assign access = apb_psel && apb_penable;
  assign remote = apb_paddr[11:10] == 2'b01 || apb_paddr[11:4] == 8'h01 || apb_paddr[11:4] == 8'h02;

  always_comb begin
    local_data = 32'd0;
    if (apb_paddr[11:2] == 10'd0) begin
      local_data = mltc_pkg::IDENTIFICATION;
    end else if (apb_paddr[11:2] == 10'd1) begin
      local_data = {16'd0, 8'(mltc_pkg::BEAM_LATENCY), 8'(mltc_pkg::ROTATOR_STAGES)};
    end
  end

  // Start only once the previous handshake is back to idle, also after presetn
  assign start = access && remote && clk_alive && !busy && !done && !request && !acknowledge_synced;
  assign finish = busy && acknowledge_synced;

  // Track the access
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (!clk_alive) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (done && access) begin
        done <= 1'b0;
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
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_address <= apb_paddr[10:2];
      hold_write <= apb_pwrite;
      hold_write_data <= apb_pwdata;
    end
  end

  // Capture the read data
  always_ff @(posedge pclk) begin
    if (finish) begin
      remote_data <= read_data;
    end
  end

  // Complete the transfer
  assign apb_pready = presetn && access && (!remote || !clk_alive || done);
  assign apb_pslverr = presetn && access && remote && !clk_alive;
  assign apb_prdata = remote ? remote_data : local_data;

endmodule
