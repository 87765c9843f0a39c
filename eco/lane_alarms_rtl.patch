diff -ruN a/rtl/davangere_map.sv b/rtl/davangere_map.sv
--- a/rtl/davangere_map.sv
+++ b/rtl/davangere_map.sv
@@ -63,6 +63,8 @@
   logic [1:0]  rx_status_address [4];
   logic [3:0]  rx_status_acknowledge;
   logic [31:0] rx_status_data [4];
+  logic [3:0]  lock_loss_toggle;
+  logic [3:0]  rx_lost_toggle;
 
   // Synchronize every reset pin into clk_otn
   reset_synchronizer #(.STAGES(3)) u_reset_otn (
@@ -243,7 +245,9 @@
     .rx_status_request(rx_status_request[0]),
     .rx_status_address(rx_status_address[0]),
     .rx_status_acknowledge(rx_status_acknowledge[0]),
-    .rx_status_data(rx_status_data[0]));
+    .rx_status_data(rx_status_data[0]),
+    .lock_loss_toggle(lock_loss_toggle[0]),
+    .rx_lost_toggle(rx_lost_toggle[0]));
 
   // Receive and map lane 1
   lane #(.LANE(1)) u_lane1 (
@@ -274,7 +278,9 @@
     .rx_status_request(rx_status_request[1]),
     .rx_status_address(rx_status_address[1]),
     .rx_status_acknowledge(rx_status_acknowledge[1]),
-    .rx_status_data(rx_status_data[1]));
+    .rx_status_data(rx_status_data[1]),
+    .lock_loss_toggle(lock_loss_toggle[1]),
+    .rx_lost_toggle(rx_lost_toggle[1]));
 
   // Receive and map lane 2
   lane #(.LANE(2)) u_lane2 (
@@ -305,7 +311,9 @@
     .rx_status_request(rx_status_request[2]),
     .rx_status_address(rx_status_address[2]),
     .rx_status_acknowledge(rx_status_acknowledge[2]),
-    .rx_status_data(rx_status_data[2]));
+    .rx_status_data(rx_status_data[2]),
+    .lock_loss_toggle(lock_loss_toggle[2]),
+    .rx_lost_toggle(rx_lost_toggle[2]));
 
   // Receive and map lane 3
   lane #(.LANE(3)) u_lane3 (
@@ -336,7 +344,9 @@
     .rx_status_request(rx_status_request[3]),
     .rx_status_address(rx_status_address[3]),
     .rx_status_acknowledge(rx_status_acknowledge[3]),
-    .rx_status_data(rx_status_data[3]));
+    .rx_status_data(rx_status_data[3]),
+    .lock_loss_toggle(lock_loss_toggle[3]),
+    .rx_lost_toggle(rx_lost_toggle[3]));
 
   // Share the south port between the lanes
   output_calendar u_calendar (
@@ -376,7 +386,9 @@
     .rx_status_request(rx_status_request),
     .rx_status_address(rx_status_address),
     .rx_status_acknowledge(rx_status_acknowledge),
-    .rx_status_data(rx_status_data));
+    .rx_status_data(rx_status_data),
+    .lock_loss_toggle(lock_loss_toggle),
+    .rx_lost_toggle(rx_lost_toggle));
 
   // Tie the scan outputs until the chains are stitched
   assign scan_out = 10'd0;
diff -ruN a/rtl/gmp_mapper.sv b/rtl/gmp_mapper.sv
--- a/rtl/gmp_mapper.sv
+++ b/rtl/gmp_mapper.sv
@@ -23,7 +23,8 @@
   output logic              word_double,
   output logic              word_count,
   output logic [36:0]       count_field,
-  output logic [3:0][31:0]  status);
+  output logic [3:0][31:0]  status,
+  output logic              rx_lost_toggle);
 
   // Steps of the Cm computation after the frame pulse
   localparam logic [5:0] STEP_LATENCY = 6'd4;
@@ -116,6 +117,7 @@
   logic [5:0]  lost_count;
   logic        toggle_last;
   logic        rx_lost;
+  logic        rx_lost_held;
   logic        full_last;
   logic [15:0] latency;
   logic [13:0] slots_last;
@@ -252,6 +254,21 @@
 
   assign rx_lost = lost_count[5];
 
+  // Hold a lost clock until its divide-by-2 moves again. A lane reset with
+  // the clock still stopped makes rx_lost fall and rise, and the held level
+  // stays high through both, so the loss flips the toggle once.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      rx_lost_held <= 1'b0;
+      rx_lost_toggle <= 1'b0;
+    end else begin
+      rx_lost_held <= rx_lost | (rx_lost_held & (rx_toggle == toggle_last));
+      if (rx_lost && !rx_lost_held) begin
+        rx_lost_toggle <= ~rx_lost_toggle;
+      end
+    end
+  end
+
   // Measure the fraction of the block under way
   assign cycles_since = fifo_arrival ? 4'd0 : since_arrival;
   assign fraction_now = fraction(cycles_since);
diff -ruN a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -32,7 +32,9 @@
   input  logic        rx_status_request,
   input  logic [1:0]  rx_status_address,
   output logic        rx_status_acknowledge,
-  output logic [31:0] rx_status_data);
+  output logic [31:0] rx_status_data,
+  output logic        lock_loss_toggle,
+  output logic        rx_lost_toggle);
 
   // Handshake ends and the FIFO ends are held by either domain's reset
   logic rx_handshake_reset;
@@ -57,6 +59,7 @@
   logic [15:0] disparity_errors;
   logic [7:0]  lock_losses;
   logic [7:0]  hyperframes;
+  logic        lock_loss;
   logic        fifo_write_valid;
   logic [FIFO_WIDTH-1:0] fifo_write_word;
   logic [15:0] dropped_count;
@@ -128,6 +131,7 @@
     .code_violations(code_violations),
     .disparity_errors(disparity_errors),
     .lock_losses(lock_losses),
+    .lock_loss(lock_loss),
     .hyperframes(hyperframes));
 
   // Transcode eight symbols into a block
@@ -174,6 +178,15 @@
     end
   end
 
+  // Carry each lock loss to clk_cfg as a toggle
+  always_ff @(posedge clk_rx) begin
+    if (rx_reset) begin
+      lock_loss_toggle <= 1'b0;
+    end else if (lock_loss) begin
+      lock_loss_toggle <= ~lock_loss_toggle;
+    end
+  end
+
   // Answer the rx status reads
   always_comb begin
     case (rx_status_select)
@@ -239,7 +252,8 @@
     .word_double(word_double),
     .word_count(word_count),
     .count_field(count_field),
-    .status(otn_status));
+    .status(otn_status),
+    .rx_lost_toggle(rx_lost_toggle));
 
   // Hold the blocks between FIFO and gearbox
   lane_buffer u_buffer (
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -26,7 +26,9 @@
   output logic [3:0]  rx_status_request,
   output logic [1:0]  rx_status_address [4],
   input  logic [3:0]  rx_status_acknowledge,
-  input  logic [31:0] rx_status_data [4]);
+  input  logic [31:0] rx_status_data [4],
+  input  logic [3:0]  lock_loss_toggle,
+  input  logic [3:0]  rx_lost_toggle);
 
   localparam logic [31:0] ID_VALUE = 32'h4D41_5034;
   localparam logic [5:0] TIMER_LAST = 6'(HANDSHAKE_TIMEOUT - 1);
@@ -53,6 +55,14 @@
   logic        timed_out;
   logic        issue;
   logic [7:0]  alarm;
+  logic [3:0]  lock_loss_seen;
+  logic [3:0]  lock_loss_reference;
+  logic [3:0]  rx_lost_seen;
+  logic [3:0]  rx_lost_reference;
+  logic [7:0]  lane_held;
+  logic [7:0]  lane_event;
+  logic [7:0]  lane_clear;
+  logic [7:0]  lane_alarm;
 
   otn_config_t otn_config [4];
   rx_config_t  rx_config [4];
@@ -88,7 +98,7 @@
         8'h00: local_data = ID_VALUE;
         8'h01: local_data = {27'd0, 5'(FIFO_ENTRIES)};
         8'h02: local_data = {27'd0, rx_in_reset, otn_in_reset};
-        8'h03: local_data = {24'd0, alarm};
+        8'h03: local_data = {16'd0, lane_alarm, alarm};
         default: local_data = '0;
       endcase
     end
@@ -169,6 +179,40 @@
     end
   end
 
+  // Bring the lock-loss and lost-clock toggles into clk_cfg
+  synchronizer #(.STAGES(3), .WIDTH(4)) u_sync_lock_loss (
+    .clk(clk),
+    .d(lock_loss_toggle),
+    .q(lock_loss_seen));
+
+  synchronizer #(.STAGES(3), .WIDTH(4)) u_sync_rx_lost (
+    .clk(clk),
+    .d(rx_lost_toggle),
+    .q(rx_lost_seen));
+
+  // Follow the far ends at every edge, in reset too
+  always_ff @(posedge clk) begin
+    lock_loss_reference <= lock_loss_seen;
+    rx_lost_reference <= rx_lost_seen;
+  end
+
+  // Take no event while this end or the far end is in reset. A far end's
+  // reset moves its toggle, and the move reaches the compare no earlier than
+  // the fourth clk_cfg edge after the pin falls, where the reset holds this
+  // end already.
+  assign lane_held = {{4{otn_in_reset}}, rx_in_reset} | {8{reset}};
+  assign lane_event = {rx_lost_seen ^ rx_lost_reference, lock_loss_seen ^ lock_loss_reference} & ~lane_held;
+  assign lane_clear = (write_enable && global_page && offset == 8'h03) ? cfg_wdata[15:8] : 8'd0;
+
+  // Set the lane alarms; an event wins over a clearing write
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      lane_alarm <= 8'd0;
+    end else begin
+      lane_alarm <= (lane_alarm & ~lane_clear) | lane_event;
+    end
+  end
+
   // Hold the configuration copies
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ruN a/rtl/rx_front.sv b/rtl/rx_front.sv
--- a/rtl/rx_front.sv
+++ b/rtl/rx_front.sv
@@ -21,6 +21,7 @@
   output logic [15:0] code_violations,
   output logic [15:0] disparity_errors,
   output logic [7:0]  lock_losses,
+  output logic        lock_loss,
   output logic [7:0]  hyperframes);
 
   localparam logic [1:0] HUNT = 2'd0;
@@ -462,6 +463,7 @@
   end
 
   assign lock_state = state;
+  assign lock_loss = lock_loss_event;
   assign los = los_search;
 
 endmodule
