ECO 1 on release 1.0 (release 1.1): the UNDERFLOW_POS register at 0x038, ID revision 0x02,
and an assertion that each reset synchronizer's output falls with its input.
make applies it with patch -p1 to a copy of rtl/, model/, tb/ and design.json under build/eco1/src.

--- a/rtl/spu.sv
+++ b/rtl/spu.sv
@@ -252,6 +252,7 @@
     logic [11:0] window_line;
     logic        window_parity;
     logic        underflow;
+    logic [11:0] underflow_line;
 
     // Frame control
     logic        frame_start;
@@ -651,7 +652,8 @@
         .head_line     (head_line),
         .head_first    (head_first),
         .head_remove   (head_remove),
-        .underflow     (underflow)
+        .underflow     (underflow),
+        .underflow_line (underflow_line)
     );
 
     spu_position u_position (
@@ -750,6 +752,7 @@
         .frame_toggle        (frame_toggle),
         .underflow_toggle    (underflow_toggle),
         .object_error_toggle (object_error_toggle),
+        .underflow_line      (underflow_line),
         .active_enable       (active_enable),
         .decode_max          (decode_max),
         .decode_clear_toggle (decode_clear_toggle),
--- a/rtl/spu_blend.sv
+++ b/rtl/spu_blend.sv
@@ -45,7 +45,8 @@
     output logic        head_remove,
 
     // Event to spu_position
-    output logic        underflow
+    output logic        underflow,
+    output logic [11:0] underflow_line
 );
 
     // ========================================================================
@@ -166,6 +167,16 @@
         end
     end
 
+    // Held until the next underflow, so the register domain reads it with the
+    // event that follows
+    always_ff @(posedge clk_pix) begin
+        if (!pix_rst_n) begin
+            underflow_line <= '0;
+        end else if (line_fail) begin
+            underflow_line <= window_line;
+        end
+    end
+
     // ========================================================================
     // Stage 3: sample
     // ========================================================================
--- a/rtl/spu_regs.sv
+++ b/rtl/spu_regs.sv
@@ -52,6 +52,7 @@
     input  logic        frame_toggle,
     input  logic        underflow_toggle,
     input  logic        object_error_toggle,
+    input  logic [11:0] underflow_line,
     input  logic        active_enable,
     input  logic [15:0] decode_max,
     output logic        decode_clear_toggle,
@@ -88,8 +89,9 @@
     localparam logic [11:2] ADDR_PHASE      = 10'h00B;
     localparam logic [11:2] ADDR_CONFIG     = 10'h00C;
     localparam logic [11:2] ADDR_DECODE_MAX = 10'h00D;
+    localparam logic [11:2] ADDR_UNDERFLOW  = 10'h00E;
 
-    localparam logic [31:0] BLOCK_ID        = 32'h5350_5501;
+    localparam logic [31:0] BLOCK_ID        = 32'h5350_5502;
     localparam logic [1:0]  RESP_OKAY       = 2'b00;
     localparam logic [1:0]  RESP_SLVERR     = 2'b10;
 
@@ -473,6 +475,36 @@
         end
     end
 
+    // First underflowed line and underflow count
+    logic        underflow_valid;
+    logic [11:0] underflow_first;
+    logic [11:0] underflow_count;
+    logic [31:0] underflow_image;
+
+    assign underflow_image = {underflow_valid, 3'd0, underflow_count, 4'd0, underflow_first};
+
+    // The line register in the pixel domain holds its value from the
+    // underflow until the next one, so it is stable when the event arrives.
+    always_ff @(posedge clk_axil) begin
+        if (!axil_rst_n) begin
+            underflow_valid <= 1'b0;
+            underflow_first <= '0;
+            underflow_count <= '0;
+        end else if (irq_clear[2]) begin
+            underflow_valid <= events[2];
+            underflow_first <= events[2] ? underflow_line : 12'd0;
+            underflow_count <= {11'd0, events[2]};
+        end else if (events[2]) begin
+            underflow_valid <= 1'b1;
+            if (!underflow_valid) begin
+                underflow_first <= underflow_line;
+            end
+            if (underflow_count != 12'hFFF) begin
+                underflow_count <= underflow_count + 12'd1;
+            end
+        end
+    end
+
     // Staged settings, one gated bank each
     logic video_size_clk;
     logic obj_pos_clk;
@@ -709,6 +741,7 @@
                 ADDR_PHASE:      read_value = phase_image;
                 ADDR_CONFIG:     read_value = 32'(H_TAPS);
                 ADDR_DECODE_MAX: read_value = (decode_clear_wait == 2'd0) ? {16'd0, decode_max_sample} : 32'd0;
+                ADDR_UNDERFLOW:  read_value = underflow_image;
                 default:         read_value = 32'd0;
             endcase
         end
--- a/rtl/spu_reset_sync.sv
+++ b/rtl/spu_reset_sync.sv
@@ -26,4 +26,11 @@
     // The tester drives the reset port directly in scan modes.
     assign sync_rst_n = test_mode ? async_rst_n : stage2;
 
+    // The output must fall with the input, before the next clock edge. A
+    // second stage without its own clear would take the reset from the first
+    // stage's clearing edge, possibly metastable, and reach only part of its
+    // loads.
+    reset_asserts: assert property (@(posedge clk) !async_rst_n |-> !sync_rst_n)
+        else $error("%m: reset output still high at a clock edge with the reset input low");
+
 endmodule
