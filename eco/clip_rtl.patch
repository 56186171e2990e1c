diff --git a/design.json b/design.json
index bfaf176..b18d903 100644
--- a/design.json
+++ b/design.json
@@ -22,6 +22,7 @@
     "rtl/reset_sync.sv",
     "rtl/signed_mult.sv",
     "rtl/spi_slave.sv",
+    "rtl/sticky_flag.sv",
     "rtl/sync_bit.sv",
     "rtl/upd_engine.sv"
   ],
diff --git a/rtl/combiner.sv b/rtl/combiner.sv
index 19bdc62..d763faa 100644
--- a/rtl/combiner.sv
+++ b/rtl/combiner.sv
@@ -9,7 +9,8 @@ module combiner
   input  logic signed [30:0] sum_im [LANES],
   output logic               word_valid,
   output logic [13:0]        word_i,
-  output logic [13:0]        word_q
+  output logic [13:0]        word_q,
+  output logic               word_clipped
 );
 
   localparam int TOTAL_WIDTH = 31 + $clog2(LANES);
@@ -65,15 +66,21 @@ module combiner
     return value[13:0];
   endfunction
 
+  function automatic logic clipped(logic signed [TOTAL_WIDTH:0] value);
+    return value > 8191 || value < -8192;
+  endfunction
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       word_valid <= 1'b0;
       word_i <= '0;
       word_q <= '0;
+      word_clipped <= 1'b0;
     end else begin
       word_valid <= total_valid;
       word_i <= saturate(rounded_re);
       word_q <= saturate(rounded_im);
+      word_clipped <= total_valid && (clipped(rounded_re) || clipped(rounded_im));
     end
   end
 
diff --git a/rtl/ramie_core.sv b/rtl/ramie_core.sv
index 4aa487b..ee96a48 100644
--- a/rtl/ramie_core.sv
+++ b/rtl/ramie_core.sv
@@ -113,6 +113,7 @@ module ramie_core
   logic signed [30:0]  sum_im [LANES];
   logic                word_valid;
   logic [13:0]         word_i;
+  logic                word_clipped;
   logic [13:0]         word_q;
 
   // reset synchronizers
@@ -241,7 +242,8 @@ module ramie_core
     .sum_im       (sum_im),
     .word_valid   (word_valid),
     .word_i       (word_i),
-    .word_q       (word_q)
+    .word_q       (word_q),
+    .word_clipped (word_clipped)
   );
 
   // dac side
@@ -326,6 +328,7 @@ module ramie_core
     .pass_busy             (pass_busy),
     .swap                  (swap),
     .overrun               (overrun),
+    .output_clipped        (word_clipped),
     .update_cycles_valid   (update_cycles_valid),
     .update_cycles         (update_cycles),
     .reflector_read        (reflector_read),
diff --git a/rtl/regs.sv b/rtl/regs.sv
index 27d5041..19623e3 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -27,6 +27,7 @@ module regs
   input  logic        pass_busy,
   input  logic        swap,
   input  logic        overrun,
+  input  logic        output_clipped,
   input  logic        update_cycles_valid,
   input  logic [7:0]  update_cycles,
 
@@ -106,6 +107,8 @@ module regs
   logic [31:0] field_value;
   logic [31:0] read_value;
   logic [31:0] table_word;
+  logic        status_read;
+  logic        answer_bit6;
 
   logic [5:0]  status_sticky;
   logic [5:0]  status_clear;
@@ -304,6 +307,22 @@ module regs
     endcase
   end
 
+  // STATUS.OUTPUT_CLIPPED, release 1.2
+  // The flag has its own module and joins the answer after the read multiplexer, so that
+  // the ECO on the release 1.1 database leaves that multiplexer as it is.
+  assign status_read = state != STATE_SINE && state != STATE_RCS && is_global
+                       && held_address[3:0] == 4'd4;
+
+  sticky_flag u_output_clipped (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .set         (output_clipped),
+    .clear       (global_write && held_address[3:0] == 4'd4 && held_data[6]),
+    .read_select (status_read),
+    .read_in     (read_value[6]),
+    .read_out    (answer_bit6)
+  );
+
   assign answer_load = finish && !held_write;
 
   gated_register #(33) u_answer (
@@ -311,7 +330,7 @@ module regs
     .rst_n    (rst_n),
     .scan_en  (scan_en),
     .enable   (answer_load),
-    .data_in  ({refuse, read_value}),
+    .data_in  ({refuse, read_value[31:7], answer_bit6, read_value[5:0]}),
     .data_out ({answer_refused, answer_data})
   );
 
diff --git a/b/rtl/sticky_flag.sv b/rtl/sticky_flag.sv
new file mode 100644
index 0000000..0bb9518
--- /dev/null
+++ b/rtl/sticky_flag.sv
@@ -0,0 +1,26 @@
+module sticky_flag (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic set,
+  input  logic clear,
+  input  logic read_select,
+  input  logic read_in,
+  output logic read_out
+);
+
+  logic flag;
+
+  // an event in the clearing cycle stays set
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flag <= 1'b0;
+    end else begin
+      flag <= (flag && !clear) || set;
+    end
+  end
+
+  assign read_out = read_in || (read_select && flag);
+
+  assert property (@(posedge clk) disable iff (!rst_n) set |=> flag);
+
+endmodule
