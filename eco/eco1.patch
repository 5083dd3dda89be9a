diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -19,6 +19,7 @@
     "rtl/mbist_march.v",
     "rtl/nms_unit.v",
     "rtl/payload_store.v",
+    "rtl/reset_copy.v",
     "rtl/reset_gate.v",
     "rtl/reset_sync.v",
     "rtl/score_unit.v",
diff -ruN a/models/DFFHQNx1_ASAP7_75t_R.v b/models/DFFHQNx1_ASAP7_75t_R.v
--- a/models/DFFHQNx1_ASAP7_75t_R.v
+++ b/models/DFFHQNx1_ASAP7_75t_R.v
@@ -0,0 +1,11 @@
+// simulation model of the kit cell, qn only
+module DFFHQNx1_ASAP7_75t_R (
+  input      CLK,
+  input      D,
+  output reg QN
+);
+
+  always @(posedge CLK)
+    QN <= ~D;
+
+endmodule
diff -ruN a/rtl/dethead.v b/rtl/dethead.v
--- a/rtl/dethead.v
+++ b/rtl/dethead.v
@@ -52,19 +52,55 @@
   wire scan_mode;
   wire core_rst_sync_n;
   wire cfg_rst_sync_n;
+  wire core_rst_settled_n;
+  wire cfg_rst_settled_n;
+  wire core_rst_west_n;
+  wire core_rst_east_n;
+  wire cfg_rst_north_n;
+  wire cfg_rst_bvalid_n;
 
   reset_sync u_core_reset_sync (
-    .clk       (core_clk),
-    .rst_n_in  (core_rst_n),
-    .scan_mode (scan_mode),
-    .rst_n_out (core_rst_sync_n)
+    .clk           (core_clk),
+    .rst_n_in      (core_rst_n),
+    .scan_mode     (scan_mode),
+    .rst_n_out     (core_rst_sync_n),
+    .rst_n_settled (core_rst_settled_n)
   );
 
   reset_sync u_cfg_reset_sync (
-    .clk       (cfg_clk),
-    .rst_n_in  (cfg_rst_n),
-    .scan_mode (scan_mode),
-    .rst_n_out (cfg_rst_sync_n)
+    .clk           (cfg_clk),
+    .rst_n_in      (cfg_rst_n),
+    .scan_mode     (scan_mode),
+    .rst_n_out     (cfg_rst_sync_n),
+    .rst_n_settled (cfg_rst_settled_n)
+  );
+
+  // the handshake gates take the reset state from copies of the third stage
+  // beside them: s_axis_tready (west), m_axis_tvalid (east) and the AXI4-Lite
+  // ready and valid outputs (north). the bvalid register stands apart from the
+  // other AXI4-Lite registers, so its gate has a copy of its own
+  reset_copy u_core_reset_west (
+    .clk           (core_clk),
+    .rst_n_settled (core_rst_settled_n),
+    .rst_n_out     (core_rst_west_n)
+  );
+
+  reset_copy u_core_reset_east (
+    .clk           (core_clk),
+    .rst_n_settled (core_rst_settled_n),
+    .rst_n_out     (core_rst_east_n)
+  );
+
+  reset_copy u_cfg_reset_north (
+    .clk           (cfg_clk),
+    .rst_n_settled (cfg_rst_settled_n),
+    .rst_n_out     (cfg_rst_north_n)
+  );
+
+  reset_copy u_cfg_reset_bvalid (
+    .clk           (cfg_clk),
+    .rst_n_settled (cfg_rst_settled_n),
+    .rst_n_out     (cfg_rst_bvalid_n)
   );
 
   // chains are stitched after placement
@@ -149,34 +185,36 @@
 
   // handshake outputs held low while their domain is in reset. the flops
   // clear one edge after the synchronized reset falls, and the gate keeps a
-  // handshake from completing on that edge.
+  // handshake from completing on that edge. each gate takes the reset state
+  // from the copy of the third stage beside it, which falls and rises on the
+  // same edge as the domain's reset.
   reset_gate u_gate_s_axil_awready (
     .a     (awready_q),
-    .rst_n (cfg_rst_sync_n),
+    .rst_n (cfg_rst_north_n),
     .y     (s_axil_awready)
   );
 
   reset_gate u_gate_s_axil_wready (
     .a     (wready_q),
-    .rst_n (cfg_rst_sync_n),
+    .rst_n (cfg_rst_north_n),
     .y     (s_axil_wready)
   );
 
   reset_gate u_gate_s_axil_bvalid (
     .a     (bvalid_q),
-    .rst_n (cfg_rst_sync_n),
+    .rst_n (cfg_rst_bvalid_n),
     .y     (s_axil_bvalid)
   );
 
   reset_gate u_gate_s_axil_arready (
     .a     (arready_q),
-    .rst_n (cfg_rst_sync_n),
+    .rst_n (cfg_rst_north_n),
     .y     (s_axil_arready)
   );
 
   reset_gate u_gate_s_axil_rvalid (
     .a     (rvalid_q),
-    .rst_n (cfg_rst_sync_n),
+    .rst_n (cfg_rst_north_n),
     .y     (s_axil_rvalid)
   );
 
@@ -316,7 +354,7 @@
 
   reset_gate u_gate_s_axis_tready (
     .a     (s_axis_tready_q),
-    .rst_n (core_rst_sync_n),
+    .rst_n (core_rst_west_n),
     .y     (s_axis_tready)
   );
 
@@ -636,7 +674,7 @@
 
   reset_gate u_gate_m_axis_tvalid (
     .a     (m_axis_tvalid_q),
-    .rst_n (core_rst_sync_n),
+    .rst_n (core_rst_east_n),
     .y     (m_axis_tvalid)
   );
 
diff -ruN a/rtl/reset_copy.v b/rtl/reset_copy.v
--- a/rtl/reset_copy.v
+++ b/rtl/reset_copy.v
@@ -0,0 +1,22 @@
+// copy of a domain's third reset stage, placed beside a group of handshake
+// gates (first ECO on release 1.0). a plain flop of the handshake register's
+// drive on its clock net, and an inverter, so that the cells from the copy to
+// the gate match those from the handshake register to the gate. not scanned:
+// the plain kit cell stays out of the scan swap
+module reset_copy (
+  input  clk,
+  input  rst_n_settled,
+  output rst_n_out
+);
+
+  wire qn;
+
+  DFFHQNx1_ASAP7_75t_R u_flop (
+    .CLK (clk),
+    .D   (rst_n_settled),
+    .QN  (qn)
+  );
+
+  assign rst_n_out = ~qn;
+
+endmodule
diff -ruN a/rtl/reset_sync.v b/rtl/reset_sync.v
--- a/rtl/reset_sync.v
+++ b/rtl/reset_sync.v
@@ -2,15 +2,17 @@
   input  clk,
   input  rst_n_in,
   input  scan_mode,
-  output rst_n_out
+  output rst_n_out,
+  output rst_n_settled
 );
 
   wire first_qn;
   wire second_qn;
+  wire third_qn;
 
   // the pin enters at D, so the domain enters and leaves reset on one timed
-  // edge. both cells have qn only, and the second restores the polarity. the
-  // kit cell with set and reset tied off stays out of the scan swap.
+  // edge. all three cells have qn only, and the second restores the polarity.
+  // the kit cell with set and reset tied off stays out of the scan swap.
   DFFASRHQNx1_ASAP7_75t_R u_first (
     .CLK    (clk),
     .D      (rst_n_in),
@@ -27,7 +29,23 @@
     .QN     (second_qn)
   );
 
+  // third stage (first ECO on release 1.0): the root of the domain's reset
+  // tree. it samples the settled second stage, inverted so that its qn has
+  // the pin's polarity. the copies beside the handshake gates sample the same
+  // value on the same edge, so gates and domain agree on every edge
+  DFFASRHQNx1_ASAP7_75t_R u_third (
+    .CLK    (clk),
+    .D      (~second_qn),
+    .RESETN (1'b1),
+    .SETN   (1'b1),
+    .QN     (third_qn)
+  );
+
   // scan mode hands the pin straight to the domain
-  assign rst_n_out = scan_mode ? rst_n_in : second_qn;
+  assign rst_n_out = scan_mode ? rst_n_in : third_qn;
+
+  // the copies' D input: the settled second stage, or the pin in scan mode,
+  // where the tester holds the reset pins still
+  assign rst_n_settled = scan_mode ? rst_n_in : second_qn;
 
 endmodule
diff -ruN a/tb/dethead_tb.sv b/tb/dethead_tb.sv
--- a/tb/dethead_tb.sv
+++ b/tb/dethead_tb.sv
@@ -48,7 +48,7 @@
   // many flops on the domain's clock, for assertion and release alike. A handshake sampled at an edge
   // sees the reset state left by the edge before, so one can still complete on this many edges after
   // the pin falls, and none from the next edge until this many edges after the release.
-  localparam int RESET_SYNC_EDGES = 2;
+  localparam int RESET_SYNC_EDGES = 3;
 
   // Scan mode hands the pin straight to the domain. The gates then take it through the stages after
   // the second, which scan mode leaves in place.
