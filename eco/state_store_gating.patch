--- a/rtl/qdm_sram_512x32.sv
+++ b/rtl/qdm_sram_512x32.sv
@@ -1,9 +1,8 @@
 // SRAM macro wrapper
 
 module qdm_sram_512x32 (
-    input  logic        clk,
-
     // port 0, read and write
+    input  logic        clk0,
     input  logic        csb0,
     input  logic        web0,
     input  logic [3:0]  wmask0,
@@ -12,22 +11,24 @@
     output logic [31:0] dout0,
 
     // port 1, read only
+    input  logic        clk1,
     input  logic        csb1,
     input  logic [8:0]  addr1,
     output logic [31:0] dout1
 );
 
-    // Both ports run on the core clock. Read data settles after the falling
-    // edge, so only a flop clocked at the next rising edge may capture it.
+    // Each port gets the core clock through its own gate. Read data settles
+    // after the falling edge, so only a flop clocked at the next rising edge
+    // may capture it.
     sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-        .clk0   (clk),
+        .clk0   (clk0),
         .csb0   (csb0),
         .web0   (web0),
         .wmask0 (wmask0),
         .addr0  (addr0),
         .din0   (din0),
         .dout0  (dout0),
-        .clk1   (clk),
+        .clk1   (clk1),
         .csb1   (csb1),
         .addr1  (addr1),
         .dout1  (dout1)
--- a/rtl/qdm_state_store.sv
+++ b/rtl/qdm_state_store.sv
@@ -17,8 +17,11 @@
 );
 
     logic       write_select_n;
+    logic       write_select_last_n;
     logic [8:0] write_address;
     logic       capture_pending;
+    logic       port0_clock_enable;
+    logic       port1_clock_enable;
 
     // stage the write command
     always_ff @(posedge clk or negedge rst_n) begin
@@ -42,8 +45,26 @@
         end
     end
 
+    // remember the write select of the last edge
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            write_select_last_n <= 1'b1;
+        end else begin
+            write_select_last_n <= write_select_n;
+        end
+    end
+
+    // Each port's clock runs in its selected cycles and for one edge after
+    // the last, so that an edge with the select high closes the port. A port
+    // left without that edge keeps its word line on. The clocks also run in
+    // reset, which closes a port whose access a core reset cut short.
+    assign port0_clock_enable = !write_select_n || !write_select_last_n || !rst_n;
+    assign port1_clock_enable = ss_read_enable || capture_pending || !rst_n;
+
     for (genvar macro = 0; macro < 8; macro++) begin : g_macro
         logic        stage_clock;
+        logic        port0_clock;
+        logic        port1_clock;
         logic        capture_clock;
         logic [31:0] write_data;
         logic [31:0] read_data;
@@ -65,16 +86,32 @@
             end
         end
 
+        // gate each port's clock beside its pin
+        qdm_clock_gate u_port0_gate (
+            .clk       (clk),
+            .enable    (port0_clock_enable),
+            .scan_en   (scan_en),
+            .gated_clk (port0_clock)
+        );
+
+        qdm_clock_gate u_port1_gate (
+            .clk       (clk),
+            .enable    (port1_clock_enable),
+            .scan_en   (scan_en),
+            .gated_clk (port1_clock)
+        );
+
         // The read port is driven straight from the controller, because row 0
         // must be requested in the cycle of the retune command.
         qdm_sram_512x32 u_sram (
-            .clk    (clk),
+            .clk0   (port0_clock),
             .csb0   (write_select_n),
             .web0   (write_select_n),
             .wmask0 (4'hf),
             .addr0  (write_address),
             .din0   (write_data),
             .dout0  (),
+            .clk1   (port1_clock),
             .csb1   (!ss_read_enable),
             .addr1  (ss_read_address),
             .dout1  (read_data)
