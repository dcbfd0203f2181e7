--- a/rtl/lane/srp_lane_label.sv
+++ b/rtl/lane/srp_lane_label.sv
@@ -24,6 +24,8 @@
   localparam logic [3:0] STATUS_BINDING_SID = 4'd8;
   localparam logic [3:0] STATUS_RESERVED_TYPE = 4'd9;
 
+  localparam logic [1:0] SID_ADJACENCY = 2'd1;
+
   // ==========================================================================
   // Neighbor address stage
   // ==========================================================================
@@ -175,6 +177,7 @@
   // ==========================================================================
 
   logic [20:0] label_sum;
+  logic        adjacency;
   logic        out_of_range;
   logic [3:0]  status;
   logic        resolved;
@@ -182,11 +185,12 @@
   logic [15:0] next_hop;
   logic        srgb_corrected;
 
+  // An adjacency SID takes the index itself as its label, so the SRGB range
+  // does not apply to it
   assign label_sum = {1'b0, correct_base} + {1'b0, correct_index};
-  assign out_of_range = (correct_index >= correct_size) | label_sum[20];
+  assign adjacency = correct_sid_type == SID_ADJACENCY;
+  assign out_of_range = ~adjacency & ((correct_index >= correct_size) | label_sum[20]);
 
-  // The type bits are decoded here, in the last stage, so that a later
-  // change of the adjacency label stays combinational
   always_comb begin
     if (correct_sid_type == 2'd2) begin
       status = STATUS_BINDING_SID;
@@ -206,7 +210,7 @@
   end
 
   assign resolved = status == STATUS_OK;
-  assign label = resolved ? label_sum[19:0] : 20'd0;
+  assign label = !resolved ? 20'd0 : adjacency ? correct_index : label_sum[19:0];
   assign next_hop = resolved ? correct_next_hop : 16'd0;
   assign srgb_corrected = (correct_status == STATUS_OK) & correct_srgb_corrected;
 
