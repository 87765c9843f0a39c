diff -ruN a/rtl/davangere_map.sv b/rtl/davangere_map.sv
--- a/rtl/davangere_map.sv
+++ b/rtl/davangere_map.sv
@@ -63,6 +63,10 @@
   logic [1:0]  rx_status_address [4];
   logic [3:0]  rx_status_acknowledge;
   logic [31:0] rx_status_data [4];
+  logic [3:0]  lock_loss_toggle;
+  logic [3:0]  rx_lost_held;
+  logic [31:0] register_rdata;
+  logic [7:0]  lane_alarm_reply;
 
   // Synchronize every reset pin into clk_otn
   reset_synchronizer #(.STAGES(3)) u_reset_otn (
@@ -243,7 +247,9 @@
     .rx_status_request(rx_status_request[0]),
     .rx_status_address(rx_status_address[0]),
     .rx_status_acknowledge(rx_status_acknowledge[0]),
-    .rx_status_data(rx_status_data[0]));
+    .rx_status_data(rx_status_data[0]),
+    .lock_loss_toggle(lock_loss_toggle[0]),
+    .rx_lost_held(rx_lost_held[0]));
 
   // Receive and map lane 1
   lane #(.LANE(1)) u_lane1 (
@@ -274,7 +280,9 @@
     .rx_status_request(rx_status_request[1]),
     .rx_status_address(rx_status_address[1]),
     .rx_status_acknowledge(rx_status_acknowledge[1]),
-    .rx_status_data(rx_status_data[1]));
+    .rx_status_data(rx_status_data[1]),
+    .lock_loss_toggle(lock_loss_toggle[1]),
+    .rx_lost_held(rx_lost_held[1]));
 
   // Receive and map lane 2
   lane #(.LANE(2)) u_lane2 (
@@ -305,7 +313,9 @@
     .rx_status_request(rx_status_request[2]),
     .rx_status_address(rx_status_address[2]),
     .rx_status_acknowledge(rx_status_acknowledge[2]),
-    .rx_status_data(rx_status_data[2]));
+    .rx_status_data(rx_status_data[2]),
+    .lock_loss_toggle(lock_loss_toggle[2]),
+    .rx_lost_held(rx_lost_held[2]));
 
   // Receive and map lane 3
   lane #(.LANE(3)) u_lane3 (
@@ -336,7 +346,9 @@
     .rx_status_request(rx_status_request[3]),
     .rx_status_address(rx_status_address[3]),
     .rx_status_acknowledge(rx_status_acknowledge[3]),
-    .rx_status_data(rx_status_data[3]));
+    .rx_status_data(rx_status_data[3]),
+    .lock_loss_toggle(lock_loss_toggle[3]),
+    .rx_lost_held(rx_lost_held[3]));
 
   // Share the south port between the lanes
   output_calendar u_calendar (
@@ -361,7 +373,7 @@
     .cfg_write(cfg_write),
     .cfg_addr(cfg_addr),
     .cfg_wdata(cfg_wdata),
-    .cfg_rdata(cfg_rdata),
+    .cfg_rdata(register_rdata),
     .cfg_ack(cfg_ack),
     .otn_config_request(otn_config_request),
     .otn_config_data(otn_config_data),
@@ -376,7 +388,13 @@
     .rx_status_request(rx_status_request),
     .rx_status_address(rx_status_address),
     .rx_status_acknowledge(rx_status_acknowledge),
-    .rx_status_data(rx_status_data));
+    .rx_status_data(rx_status_data),
+    .lock_loss_toggle(lock_loss_toggle),
+    .rx_lost_held(rx_lost_held),
+    .lane_alarm_reply(lane_alarm_reply));
+
+  // Merge the lane alarms into ALARM's read data
+  assign cfg_rdata = {register_rdata[31:16], register_rdata[15:8] | lane_alarm_reply, register_rdata[7:0]};
 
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
+  output logic              rx_lost_held);
 
   // Steps of the Cm computation after the frame pulse
   localparam logic [5:0] STEP_LATENCY = 6'd4;
@@ -252,6 +253,17 @@
 
   assign rx_lost = lost_count[5];
 
+  // Hold a lost clock until its divide-by-2 moves again. A lane reset with
+  // the clock still stopped makes rx_lost fall and rise, and this level
+  // then stays high, so the loss is reported once.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      rx_lost_held <= 1'b0;
+    end else begin
+      rx_lost_held <= rx_lost | (rx_lost_held & (rx_toggle == toggle_last));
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
+  output logic        rx_lost_held);
 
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
@@ -174,6 +178,16 @@
     end
   end
 
+  // Carry each lock loss to clk_cfg as a toggle. Only the register file's
+  // reset moves it, while clk_cfg holds its own end in reset.
+  always_ff @(posedge clk_rx) begin
+    if (rx_cfg_reset) begin
+      lock_loss_toggle <= 1'b0;
+    end else if (lock_loss) begin
+      lock_loss_toggle <= ~lock_loss_toggle;
+    end
+  end
+
   // Answer the rx status reads
   always_comb begin
     case (rx_status_select)
@@ -239,7 +253,8 @@
     .word_double(word_double),
     .word_count(word_count),
     .count_field(count_field),
-    .status(otn_status));
+    .status(otn_status),
+    .rx_lost_held(rx_lost_held));
 
   // Hold the blocks between FIFO and gearbox
   lane_buffer u_buffer (
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -26,7 +26,10 @@
   output logic [3:0]  rx_status_request,
   output logic [1:0]  rx_status_address [4],
   input  logic [3:0]  rx_status_acknowledge,
-  input  logic [31:0] rx_status_data [4]);
+  input  logic [31:0] rx_status_data [4],
+  input  logic [3:0]  lock_loss_toggle,
+  input  logic [3:0]  rx_lost_held,
+  output logic [7:0]  lane_alarm_reply);
 
   localparam logic [31:0] ID_VALUE = 32'h4D41_5034;
   localparam logic [5:0] TIMER_LAST = 6'(HANDSHAKE_TIMEOUT - 1);
@@ -53,6 +56,14 @@
   logic        timed_out;
   logic        issue;
   logic [7:0]  alarm;
+  logic        alarm_access;
+  logic [3:0]  lock_loss_seen;
+  logic [3:0]  lock_loss_reference;
+  logic [3:0]  rx_lost_seen;
+  logic [3:0]  rx_lost_reference;
+  logic [7:0]  lane_event;
+  logic [7:0]  lane_clear;
+  logic [7:0]  lane_alarm;
 
   otn_config_t otn_config [4];
   rx_config_t  rx_config [4];
@@ -169,6 +180,45 @@
     end
   end
 
+  // Bring the lock-loss toggles and the lost-clock levels into clk_cfg
+  synchronizer #(.STAGES(3), .WIDTH(4)) u_sync_lock_loss (
+    .clk(clk),
+    .d(lock_loss_toggle),
+    .q(lock_loss_seen));
+
+  synchronizer #(.STAGES(2), .WIDTH(4)) u_sync_rx_lost (
+    .clk(clk),
+    .d(rx_lost_held),
+    .q(rx_lost_seen));
+
+  // Follow the far ends in reset too, so that no reset makes an event
+  always_ff @(posedge clk) begin
+    lock_loss_reference <= lock_loss_seen;
+    rx_lost_reference <= rx_lost_seen;
+  end
+
+  // Set the lane alarms; an event wins over a clearing write
+  assign alarm_access = accept && global_page && offset == 8'h03;
+  assign lane_event = {rx_lost_seen & ~rx_lost_reference, lock_loss_seen ^ lock_loss_reference};
+  assign lane_clear = (alarm_access && cfg_write) ? cfg_wdata[15:8] : 8'd0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      lane_alarm <= 8'd0;
+    end else begin
+      lane_alarm <= (lane_alarm & ~lane_clear) | lane_event;
+    end
+  end
+
+  // Return ALARM[15:8] beside cfg_rdata, loaded at the taking edge of a read
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      lane_alarm_reply <= 8'd0;
+    end else begin
+      lane_alarm_reply <= (alarm_access && !cfg_write) ? lane_alarm : 8'd0;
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
