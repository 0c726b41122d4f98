diff --git a/rtl/npe_decoder.sv b/rtl/npe_decoder.sv
index b9ae6f9..3221d47 100644
--- a/rtl/npe_decoder.sv
+++ b/rtl/npe_decoder.sv
@@ -21,7 +21,10 @@ module npe_decoder
   input  logic [PARTITIONS-1:0]      cmd_ready,
 
   output logic [14:0]                now,
-  output logic [5:0]                 engine
+  output logic [5:0]                 engine,
+
+  output logic                       enable_write,   // spike enable packet acted on
+  output logic [PARTITIONS-1:0]      enable_data
 );
 
   // PACKET FIELDS
@@ -50,11 +53,13 @@ module npe_decoder
   logic is_event;
   logic is_config;
   logic is_engine;
+  logic is_enable;
   logic forward;
 
   assign is_event = (packet_type == PKT_EVENT) && (delay != 4'd0);
   assign is_config = (packet_type == PKT_CONFIG) && (target != 2'b11);
   assign is_engine = (packet_type == PKT_ENGINE) && (target == 2'b00);
+  assign is_enable = (packet_type == PKT_ENGINE) && (target == 2'b01);
   assign forward = is_event || is_config;
 
   // COMMAND
@@ -119,6 +124,8 @@ module npe_decoder
   assign head_ready = !step_due && (!forward || free);
   assign issue_packet = head_valid && !step_due && forward && free;
   assign engine_write = head_valid && !step_due && is_engine;
+  assign enable_write = head_valid && !step_due && is_enable;
+  assign enable_data = head_data[PARTITIONS-1:0];
 
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/rtl/npe_spine.sv b/rtl/npe_spine.sv
index e29ae0d..fe74674 100644
--- a/rtl/npe_spine.sv
+++ b/rtl/npe_spine.sv
@@ -5,6 +5,11 @@ module npe_spine
   input  logic                            clk,
   input  logic                            reset,
   input  logic                            partition_reset_n,
+  input  logic                            scan_en,
+
+  // SPIKE ENABLE
+  input  logic                            enable_write,
+  input  logic [PARTITIONS-1:0]           enable_data,
 
   // CENTRE SIDE
   input  logic [PARTITIONS-1:0]           cmd_valid,
@@ -34,6 +39,19 @@ module npe_spine
   logic [PARTITIONS-1:0] spike_near_valid;  // stage next to the partition
   logic [PARTITIONS-1:0] spike_far_valid;   // stage next to the merge
 
+  // SPIKE ENABLE
+  // Shift sets every bit as the reset does, since the bits are on no scan
+  // chain and the captures behind them would otherwise be unknown.
+  logic [PARTITIONS-1:0] spike_enable;
+
+  always_ff @(posedge clk) begin
+    if (reset || scan_en) begin
+      spike_enable <= '1;
+    end else if (enable_write) begin
+      spike_enable <= enable_data;
+    end
+  end
+
   for (genvar i = 0; i < PARTITIONS; i++) begin : gen_bus
 
     // COMMAND BUS
@@ -64,15 +82,22 @@ module npe_spine
     );
 
     // SPIKE BUS
+    // A disabled partition's spikes are taken at the partition end of the
+    // link and never enter the spine.
+    logic       spike_link_valid;
+    logic       spike_link_ready;
     logic [7:0] spike_mid_neuron;
     logic       spike_mid_ready;
 
+    assign spike_link_valid = part_spk_valid[i] && spike_enable[i];
+    assign part_spk_ready[i] = spike_link_ready || !spike_enable[i];
+
     npe_spine_stage #(.WIDTH(8)) u_spike_first (
       .clk       (clk),
       .reset     (reset),
-      .in_valid  (part_spk_valid[i]),
+      .in_valid  (spike_link_valid),
       .in_data   (part_spk_neuron[i]),
-      .in_ready  (part_spk_ready[i]),
+      .in_ready  (spike_link_ready),
       .out_valid (spike_near_valid[i]),
       .out_data  (spike_mid_neuron),
       .out_ready (spike_mid_ready)
diff --git a/rtl/pawnee_npe.sv b/rtl/pawnee_npe.sv
index e6a2a46..d52509f 100644
--- a/rtl/pawnee_npe.sv
+++ b/rtl/pawnee_npe.sv
@@ -84,6 +84,8 @@ module pawnee_npe
   logic [PARTITIONS-1:0] cmd_ready;
   logic [14:0]           now;
   logic [5:0]            engine;
+  logic                  enable_write;
+  logic [PARTITIONS-1:0] enable_data;
 
   npe_decoder u_decoder (
     .clk           (clk_core),
@@ -99,7 +101,9 @@ module pawnee_npe
     .cmd_data      (cmd_data),
     .cmd_ready     (cmd_ready),
     .now           (now),
-    .engine        (engine)
+    .engine        (engine),
+    .enable_write  (enable_write),
+    .enable_data   (enable_data)
   );
 
   // SPINE
@@ -121,6 +125,9 @@ module pawnee_npe
     .clk               (clk_core),
     .reset             (core_reset),
     .partition_reset_n (partition_reset_n),
+    .scan_en           (scan_en),
+    .enable_write      (enable_write),
+    .enable_data       (enable_data),
     .cmd_valid         (cmd_valid),
     .cmd_data          (cmd_data),
     .cmd_ready         (cmd_ready),
