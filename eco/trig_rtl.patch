diff --git a/rtl/chirp_ctl.sv b/rtl/chirp_ctl.sv
index c7eb7b1..647c332 100644
--- a/rtl/chirp_ctl.sv
+++ b/rtl/chirp_ctl.sv
@@ -3,6 +3,7 @@ module chirp_ctl (
   input  logic       rst_n,
   input  logic       core_rst_n,
   input  logic       chirp_trig,
+  input  logic       trig_falling,
   input  logic [1:0] slot,
   input  logic       run,
   input  logic       pass_done,
@@ -15,12 +16,12 @@ module chirp_ctl (
   output logic [7:0] update_cycles
 );
 
-  // edge E samples the trigger high in u_trigger_sync.stage1 and the rise shows in cycle
-  // E + 1. The taking rule for edge E + 3 is decided there, from the state that cycle E + 2
-  // will hold, so that a swap at E + 3 still comes from a register.
+  // edge E samples the new trigger level in u_trigger_sync.stage1 and the edge shows in
+  // cycle E + 1. The taking rule for edge E + 3 is decided there, from the state that
+  // cycle E + 2 will hold, so that a swap at E + 3 still comes from a register.
   logic trigger_sync;
   logic trigger_previous;
-  logic trigger_rise;
+  logic trigger_edge;
   logic run_previous;
   logic run_rise;
   logic run_request;
@@ -32,7 +33,7 @@ module chirp_ctl (
   logic measure_start;
   logic measuring;
 
-  // trigger edge, kept running through a core reset so that a trigger held high across
+  // trigger edge, kept running through a core reset so that a trigger level held across
   // the release is not seen as a new edge
   sync_bit u_trigger_sync (
     .clk      (clk),
@@ -49,7 +50,9 @@ module chirp_ctl (
     end
   end
 
-  assign trigger_rise = trigger_sync && !trigger_previous;
+  // Both samples pass through the polarity, so a change of trig_falling while the line
+  // is steady gives no edge.
+  assign trigger_edge = (trigger_sync ^ trig_falling) && !(trigger_previous ^ trig_falling);
 
   // taking rule
   assign run_rise = run && !run_previous;
@@ -58,7 +61,7 @@ module chirp_ctl (
                 || pending
                 || run_request
                 || run_rise;
-  assign take = trigger_rise && run && !blocked;
+  assign take = trigger_edge && run && !blocked;
   assign swap_next = (take || pending) && slot == 2'd2;
 
   // a pass for RUN set, or for the release of a core reset with RUN at 1, waits for a
@@ -88,7 +91,7 @@ module chirp_ctl (
       end
       pass_start <= swap_next || run_go;
       pass_busy <= pass_start || (pass_busy && !pass_done);
-      overrun <= trigger_rise && run && blocked;
+      overrun <= trigger_edge && run && blocked;
     end
   end
 
diff --git a/rtl/ramie_core.sv b/rtl/ramie_core.sv
index ee96a48..afb8dce 100644
--- a/rtl/ramie_core.sv
+++ b/rtl/ramie_core.sv
@@ -52,6 +52,7 @@ module ramie_core
   logic                core_reset;
   logic                adc_reset;
   logic                dac_reset;
+  logic                trig_falling;
   logic [4:0]          output_shift;
   logic [15:0]         beat_slope;
 
@@ -320,6 +321,7 @@ module ramie_core
     .core_reset            (core_reset),
     .adc_reset             (adc_reset),
     .dac_reset             (dac_reset),
+    .trig_falling          (trig_falling),
     .output_shift          (output_shift),
     .beat_slope            (beat_slope),
     .fifo_error            ({dac_overflow, dac_underflow, adc_overflow, adc_underflow}),
@@ -373,6 +375,7 @@ module ramie_core
     .rst_n               (core_rst_n),
     .core_rst_n          (datapath_rst_n),
     .chirp_trig          (chirp_trig),
+    .trig_falling        (trig_falling),
     .slot                (slot),
     .run                 (run),
     .pass_done           (pass_done),
diff --git a/rtl/regs.sv b/rtl/regs.sv
index 19623e3..55f1c98 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -17,6 +17,7 @@ module regs
   output logic        core_reset,
   output logic        adc_reset,
   output logic        dac_reset,
+  output logic        trig_falling,
   output logic [4:0]  output_shift,
   output logic [15:0] beat_slope,
 
@@ -254,7 +255,7 @@ module regs
   always_comb begin
     case (held_address[3:0])
       4'd0: global_value = ID_VALUE;
-      4'd1: global_value = {28'd0, dac_reset, adc_reset, core_reset, run};
+      4'd1: global_value = {27'd0, trig_falling, dac_reset, adc_reset, core_reset, run};
       4'd2: global_value = {27'd0, output_shift};
       4'd3: global_value = {16'd0, beat_slope};
       4'd4: global_value = {21'd0, dac_fifo_running, adc_fifo_running, pass_busy, 2'd0,
@@ -343,6 +344,7 @@ module regs
       core_reset <= 1'b0;
       adc_reset <= 1'b0;
       dac_reset <= 1'b0;
+      trig_falling <= 1'b0;
       output_shift <= 5'd13;
       beat_slope <= 16'd0;
       status_sticky <= 6'd0;
@@ -351,7 +353,7 @@ module regs
       update_cycles_q <= 8'd0;
     end else begin
       if (global_write && held_address[3:0] == 4'd1) begin
-        {dac_reset, adc_reset, core_reset, run} <= held_data[3:0];
+        {trig_falling, dac_reset, adc_reset, core_reset, run} <= held_data[4:0];
       end
       if (global_write && held_address[3:0] == 4'd2) begin
         output_shift <= held_data[4:0];
