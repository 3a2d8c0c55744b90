--- a/rtl/top/mltc_apb_slave.sv
+++ b/rtl/top/mltc_apb_slave.sv
@@ -37,8 +37,10 @@
     .data_out (acknowledge_synced)
   );
 
-  // Decode the address as soon as the transfer is selected
-  assign remote = apb_paddr[11:10] == 2'b01 || apb_paddr[11:4] == 8'h01 || apb_paddr[11:4] == 8'h02;
+  // Decode the address as soon as the transfer is selected. Match 0x030 on every word bit, so that
+  // 0x034 to 0x03C stay local and read zero.
+  assign remote = apb_paddr[11:10] == 2'b01 || apb_paddr[11:4] == 8'h01 || apb_paddr[11:4] == 8'h02
+               || apb_paddr[11:2] == 10'h00C;
 
   always_comb begin
     local_data = 32'd0;
--- a/rtl/top/mltc_register_port.sv
+++ b/rtl/top/mltc_register_port.sv
@@ -12,7 +12,11 @@
   input  logic [63:0] error_count,
   input  logic [3:0]  error_sticky,
   input  logic [63:0] firing_count,
+  input  logic [15:0] stall_count,
+  input  logic [14:0] wait_count,
+  input  logic        stall_sticky,
   output logic [3:0]  error_clear,
+  output logic        status_clear,
   output logic        table_request,
   output logic        table_write,
   output logic [7:0]  table_address,
@@ -29,6 +33,7 @@
   logic        table_wait;
   logic        register_done;
   logic        error_write;
+  logic        status_address;
   logic [7:0]  address;
   logic        write;
   logic [31:0] write_data;
@@ -87,12 +92,16 @@
   assign beam = address[1:0];
 
   // Select the status register
+  assign status_address = address == 8'h0C;
+
   always_comb begin
     register_value = 32'd0;
     if (address[3:2] == 2'b01) begin
       register_value = {error_sticky[beam], 15'd0, error_count[16 * beam +: 16]};
     end else if (address[3:2] == 2'b10) begin
       register_value = {16'd0, firing_count[16 * beam +: 16]};
+    end else if (status_address) begin
+      register_value = {stall_sticky, wait_count, stall_count};
     end
   end
 
@@ -105,6 +114,9 @@
     end
   end
 
+  // Clear the output status
+  assign status_clear = register_done && write && write_data[31] && status_address;
+
   // Load the read data before the acknowledge rises
   always_ff @(posedge clk) begin
     if (register_done) begin
--- a/rtl/top/mltc_status.sv
+++ b/rtl/top/mltc_status.sv
@@ -7,15 +7,29 @@
   input  logic [3:0]  join_errors,
   input  logic [3:0]  firing_done,
   input  logic [3:0]  error_clear,
+  input  logic        sc_valid,
+  input  logic        sc_ready,
+  input  logic [3:0]  head_valid,
+  input  logic [3:0]  head_start,
+  input  logic        pop,
+  input  logic        status_clear,
   output logic [63:0] error_count,
   output logic [3:0]  error_sticky,
-  output logic [63:0] firing_count
+  output logic [63:0] firing_count,
+  output logic [15:0] stall_count,
+  output logic [14:0] wait_count,
+  output logic        stall_sticky
 );
 
   logic [1:0]  increment [4];
   logic [15:0] base [4];
   logic [16:0] sum [4];
 
+  logic        output_stall;
+  logic        credit_wait;
+  logic [15:0] stall_base;
+  logic [14:0] wait_base;
+
   // Clear first, then count this cycle's errors
   always_comb begin
     for (int beam = 0; beam < 4; beam++) begin
@@ -41,5 +55,37 @@
       end
     end
   end
+
+  // Find the stall at the output port
+  assign output_stall = sc_valid && !sc_ready;
+
+  // Find a wait for credit. Valid heads that agree on the firing start are popped unless they are of the
+  // compound half and the merger has no credit. The flag is formed here because a change inside the join
+  // renumbers its unnamed cells, a register among them.
+  assign credit_wait = (&head_valid) && (head_start == 4'b0000 || head_start == 4'b1111) && !pop;
+
+  // Clear the output status first, then count this cycle's stall and wait
+  assign stall_base = status_clear ? 16'd0 : stall_count;
+  assign wait_base = status_clear ? 15'd0 : wait_count;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stall_count <= 16'd0;
+      stall_sticky <= 1'b0;
+      wait_count <= 15'd0;
+    end else begin
+      if (output_stall && stall_base != 16'hFFFF) begin
+        stall_count <= stall_base + 16'd1;
+      end else begin
+        stall_count <= stall_base;
+      end
+      stall_sticky <= (stall_sticky && !status_clear) || output_stall;
+      if (credit_wait && wait_base != 15'h7FFF) begin
+        wait_count <= wait_base + 15'd1;
+      end else begin
+        wait_count <= wait_base;
+      end
+    end
+  end
 
 endmodule
--- a/rtl/top/mltc_top.sv
+++ b/rtl/top/mltc_top.sv
@@ -78,6 +78,10 @@
   logic [3:0]   error_sticky;
   logic [63:0]  firing_count;
   logic [3:0]   error_clear;
+  logic [15:0]  stall_count;
+  logic [14:0]  wait_count;
+  logic         stall_sticky;
+  logic         status_clear;
 
   logic         request;
   logic [8:0]   hold_address;
@@ -341,9 +345,18 @@
     .join_errors   (join_errors),
     .firing_done   (firing_done),
     .error_clear   (error_clear),
+    .sc_valid      (sc_valid),
+    .sc_ready      (sc_ready),
+    .head_valid    (head_valid),
+    .head_start    ({head_tag[22], head_tag[16], head_tag[10], head_tag[4]}),
+    .pop           (pop),
+    .status_clear  (status_clear),
     .error_count   (error_count),
     .error_sticky  (error_sticky),
-    .firing_count  (firing_count)
+    .firing_count  (firing_count),
+    .stall_count   (stall_count),
+    .wait_count    (wait_count),
+    .stall_sticky  (stall_sticky)
   );
 
   mltc_register_port u_register_port (
@@ -358,7 +371,11 @@
     .error_count      (error_count),
     .error_sticky     (error_sticky),
     .firing_count     (firing_count),
+    .stall_count      (stall_count),
+    .wait_count       (wait_count),
+    .stall_sticky     (stall_sticky),
     .error_clear      (error_clear),
+    .status_clear     (status_clear),
     .table_request    (access_request),
     .table_write      (access_write),
     .table_address    (access_address),
