--- a/rtl/common/metal_revision.sv
+++ b/rtl/common/metal_revision.sv
@@ -5,7 +5,7 @@
   output logic [7:0] revision
 );
 
-  localparam logic [7:0] REVISION = 8'h00;
+  localparam logic [7:0] REVISION = 8'h01;
 
   for (genvar index = 0; index < 8; index++) begin : g_bit
     logic high;
--- a/rtl/top/axil_regs.sv
+++ b/rtl/top/axil_regs.sv
@@ -2,6 +2,8 @@
 // reset, the configuration registers by the core reset, so an access that
 // meets a core reset still completes but its write has no effect. A COMMAND
 // write raises command_request for one axil cycle, which is two core cycles.
+// A write updates only the byte lanes whose strobe is set, and a COMMAND
+// write with wstrb[0] clear is ignored.
 module axil_regs #(
   parameter int ENCODER_LANES = 8
 ) (
@@ -16,6 +18,7 @@
   input  logic        wvalid,
   output logic        wready,
   input  logic [31:0] wdata,
+  input  logic [3:0]  wstrb,
   output logic        bvalid,
   input  logic        bready,
   output logic [1:0]  bresp,
@@ -107,10 +110,37 @@
       mode_base  <= 28'd0;
     end else if (write_fire) begin
       case (write_word)
-        CONTROL:    enable     <= write_value[0];
-        DEPTH_BASE: depth_base <= write_value[31:8];
-        MODE_BASE:  mode_base  <= write_value[31:4];
-        default:    ;
+        CONTROL: begin
+          if (wstrb[0]) begin
+            enable <= write_value[0];
+          end
+        end
+        DEPTH_BASE: begin
+          if (wstrb[1]) begin
+            depth_base[15:8] <= write_value[15:8];
+          end
+          if (wstrb[2]) begin
+            depth_base[23:16] <= write_value[23:16];
+          end
+          if (wstrb[3]) begin
+            depth_base[31:24] <= write_value[31:24];
+          end
+        end
+        MODE_BASE: begin
+          if (wstrb[0]) begin
+            mode_base[7:4] <= write_value[7:4];
+          end
+          if (wstrb[1]) begin
+            mode_base[15:8] <= write_value[15:8];
+          end
+          if (wstrb[2]) begin
+            mode_base[23:16] <= write_value[23:16];
+          end
+          if (wstrb[3]) begin
+            mode_base[31:24] <= write_value[31:24];
+          end
+        end
+        default: ;
       endcase
     end
   end
@@ -119,7 +149,7 @@
     if (!rst_n) begin
       counter_slice <= 3'd0;
       counter_index <= 3'd0;
-    end else if (write_fire && write_word == COUNTER_SEL) begin
+    end else if (write_fire && write_word == COUNTER_SEL && wstrb[0]) begin
       counter_slice <= write_value[2:0];
       counter_index <= write_value[6:4];
     end
@@ -130,12 +160,12 @@
     if (!rst_n) begin
       command_request <= 1'b0;
     end else begin
-      command_request <= write_fire && (write_word == COMMAND) && (write_value[1:0] != 2'b00);
+      command_request <= write_fire && (write_word == COMMAND) && wstrb[0] && (write_value[1:0] != 2'b00);
     end
   end
 
   always_ff @(posedge clk) begin
-    if (write_fire && write_word == COMMAND) begin
+    if (write_fire && write_word == COMMAND && wstrb[0]) begin
       command_bits <= write_value[1:0];
     end
   end
--- a/rtl/top/depth_codec.sv
+++ b/rtl/top/depth_codec.sv
@@ -289,6 +289,7 @@
     .wvalid          (axil_wvalid),
     .wready          (axil_wready),
     .wdata           (axil_wdata),
+    .wstrb           (axil_wstrb),
     .bvalid          (axil_bvalid),
     .bready          (axil_bready),
     .bresp           (axil_bresp),
