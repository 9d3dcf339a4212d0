diff -ruN a/rtl/fbc_packet_decode.sv b/rtl/fbc_packet_decode.sv
--- a/rtl/fbc_packet_decode.sv
+++ b/rtl/fbc_packet_decode.sv
@@ -22,11 +22,13 @@
   output logic [LANES-1:0][COMPONENTS-1:0][SEGMENT_ADDRESS_BITS-1:0] frame_base,
   output logic [LANES-1:0][LINE_PITCH_BITS-1:0]                      line_pitch,
   output logic [LANES-1:0][FRAME_SEGMENT_COUNT_BITS-1:0]             frame_segments,
-  output logic [LANES-1:0]                                           rotation_error
+  output logic [LANES-1:0]                                           rotation_error,
+  output logic [LANES-1:0]                                           error_clear
 );
 
   localparam int BASE_LOW_BITS = WORD_BITS - 6;
   localparam int BASE_HIGH_BITS = SEGMENT_ADDRESS_BITS - BASE_LOW_BITS;
+  localparam logic [7:0] REG_ERROR_CLEAR = 8'h01;
 
   for (genvar k = 0; k < LANES; k++) begin : g_lane
     logic                                reset_n;
@@ -130,6 +132,9 @@
       end
     end
 
+    // error clear, a command that acts as its word is taken
+    assign error_clear[k] = write_valid && write_address == REG_ERROR_CLEAR && head_word[0];
+
     always_ff @(posedge clk) begin
       if (config_take && word_index == 2'd0) begin
         register_address <= head_word[7:0];
diff -ruN a/rtl/fbc_status.sv b/rtl/fbc_status.sv
--- a/rtl/fbc_status.sv
+++ b/rtl/fbc_status.sv
@@ -12,6 +12,7 @@
   input  logic [LANES-1:0]                               drop_error,
   input  logic                                           response_error,
   input  logic                                           unmatched_error,
+  input  logic [LANES-1:0]                               error_clear,
 
   output logic [LANES-1:0]                               sts_frame_done,
   output logic                                           sts_error
@@ -45,12 +46,25 @@
     end
   end
 
+  logic error_cause;
+
+  assign error_cause = |rotation_error || |drop_error || response_error || unmatched_error;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sts_error <= 1'b0;
-    end else if (|rotation_error || |drop_error || response_error || unmatched_error) begin
+    end else if (error_cause) begin
       sts_error <= 1'b1;
+    end else if (|error_clear) begin
+      sts_error <= 1'b0;
     end
   end
 
+  // a cause in the cycle of a clear sets the flag
+  property cause_wins;
+    @(posedge clk) disable iff (!rst_n) error_cause && |error_clear |=> sts_error;
+  endproperty
+
+  assert property (cause_wins);
+
 endmodule
diff -ruN a/rtl/fbc_top.sv b/rtl/fbc_top.sv
--- a/rtl/fbc_top.sv
+++ b/rtl/fbc_top.sv
@@ -87,6 +87,7 @@
   logic [LANES-1:0]                                   lane_idle;
   logic [LANES-1:0]                                   rotation_error;
   logic [LANES-1:0]                                   drop_error;
+  logic [LANES-1:0]                                   error_clear;
 
   logic [LANES-1:0][COMPONENTS-1:0]                   quarter_request;
   logic [LANES-1:0][COMPONENTS-1:0][1:0]              quarter_index;
@@ -238,7 +239,8 @@
     .frame_base(frame_base),
     .line_pitch(line_pitch),
     .frame_segments(frame_segments),
-    .rotation_error(rotation_error)
+    .rotation_error(rotation_error),
+    .error_clear(error_clear)
   );
 
   fbc_segment_assembly u_segment_assembly (
@@ -369,6 +371,7 @@
     .drop_error(drop_error),
     .response_error(response_error),
     .unmatched_error(unmatched_error),
+    .error_clear(error_clear),
     .sts_frame_done(sts_frame_done),
     .sts_error(sts_error)
   );
