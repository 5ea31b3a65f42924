--- a/rtl/top/cluster_in.sv
+++ b/rtl/top/cluster_in.sv
@@ -214,13 +214,15 @@
              || |{lane_result, lane_cut, lane_window, lane_merged, lane_peaks, lane_lookup};
 
   // COUNTS FOR THE STATUS REGISTERS
+  // A pair is counted only with the run bit that came with it from the pins,
+  // the same one that gates its result.
   logic [1:0] miss_lanes;
   logic [1:0] abort_newer;
   logic [1:0] abort_older_lanes;
 
-  assign miss_lanes = frame_range ? 2'b00 : lane_in;
-  assign abort_newer = abort ? lane_stage[2] : 2'b00;
-  assign abort_older_lanes = abort_older ? lane_stage[3] : 2'b00;
+  assign miss_lanes = (frame_range || !run_pin) ? 2'b00 : lane_in;
+  assign abort_newer = (abort && run_stage[2]) ? lane_stage[2] : 2'b00;
+  assign abort_older_lanes = (abort_older && run_stage[3]) ? lane_stage[3] : 2'b00;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
