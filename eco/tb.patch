diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -120,6 +120,14 @@
                                             is held, the AXI4-Lite reset alone in mid-traffic
                                             with the base addresses surviving it, accesses in
                                             the first cycle after it
+``+test=strobes``                           byte strobes, also run at the end of
+                                            ``+test=axil_reset``: ``CONTROL``, ``DEPTH_BASE``,
+                                            ``MODE_BASE`` and ``COUNTER_SELECT`` written with
+                                            each single strobe, none and all four, each over
+                                            the complement of its pattern; ``COMMAND`` writes
+                                            over dirty tiles that start a flush or an
+                                            invalidate only with ``wstrb[0]``; ``ID`` of
+                                            revision 0x01, also after byte writes to it
 ``+test=bist``                              TAP instructions, Pause states and scans that shift
                                             nothing, capture mode's
                                             reset bypass, the TAP reset in mid-traffic with
@@ -279,6 +287,8 @@
 register map, unlisted addresses, OKAY         ``axil_reset``
 responses held until ready, no second read or  ``axil_reset``
 write lost while a response waits
+byte lanes by ``wstrb``, ``COMMAND`` only      ``strobes``, ``axil_reset``
+with ``wstrb[0]``, ``ID`` of the revision
 configuration reset by the core reset only,    ``core_reset``, ``axil_reset``
 writes in core reset without effect
 flush, invalidate, ``STATUS[8]``, command      ``flush``; flushes in every run
diff -ruN a/tb/axil_master.sv b/tb/axil_master.sv
--- a/tb/axil_master.sv
+++ b/tb/axil_master.sv
@@ -37,6 +37,7 @@
     int          hold;
     logic [7:0]  address;
     logic [31:0] data;
+    logic [3:0]  strobe;
     logic [7:0]  second_address;
     logic [31:0] second_data;
   } access_t;
@@ -76,21 +77,21 @@
     arvalid = 0;
     araddr = '0;
     rready = 0;
-    current = '{0, 0, 0, '0, '0, '0, '0};
+    current = '{0, 0, 0, '0, '0, '0, '0, '0};
   end
 
   // Accesses run one at a time in the order they are asked for. For a write,
   // the edge that completes both handshakes is when it lands.
-  task automatic write(input logic [7:0] address, input logic [31:0] data);
+  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
     int ticket;
-    requests.push_back('{1, 0, 0, address, data, '0, '0});
+    requests.push_back('{1, 0, 0, address, data, strobe, '0, '0});
     ticket = ++issued;
     wait (completed >= ticket);
   endtask
 
   task automatic read(input logic [7:0] address, output logic [31:0] data);
     int ticket;
-    requests.push_back('{0, 0, 0, address, '0, '0, '0});
+    requests.push_back('{0, 0, 0, address, '0, '0, '0, '0});
     ticket = ++issued;
     wait (completed >= ticket);
     data = results[ticket];
@@ -102,7 +103,7 @@
   task automatic read_pair(input logic [7:0] first, input logic [7:0] second, input int hold,
                            output logic [31:0] first_value, output logic [31:0] second_value);
     int ticket;
-    requests.push_back('{0, 1, hold, first, '0, second, '0});
+    requests.push_back('{0, 1, hold, first, '0, '0, second, '0});
     ticket = ++issued;
     wait (completed >= ticket);
     first_value = results[-ticket];
@@ -117,7 +118,7 @@
   task automatic write_pair(input logic [7:0] first, input logic [31:0] first_value, input logic [7:0] second,
                             input logic [31:0] second_value, input int hold);
     int ticket;
-    requests.push_back('{1, 1, hold, first, first_value, second, second_value});
+    requests.push_back('{1, 1, hold, first, first_value, 4'hF, second, second_value});
     ticket = ++issued;
     wait (completed >= ticket);
   endtask
@@ -162,7 +163,7 @@
               awaddr <= #HOLD current.address;
               wvalid <= #HOLD 1'b1;
               wdata <= #HOLD current.data;
-              wstrb <= #HOLD 4'hF;
+              wstrb <= #HOLD current.strobe;
               bready <= #HOLD !current.pair;
               address_done = 0;
               data_done = 0;
diff -ruN a/tb/depth_codec_tb.sv b/tb/depth_codec_tb.sv
--- a/tb/depth_codec_tb.sv
+++ b/tb/depth_codec_tb.sv
@@ -70,6 +70,8 @@
   localparam logic [31:0] COMMAND_FLUSH = 32'h1;
   localparam logic [31:0] COMMAND_INVALIDATE = 32'h2;
 
+  localparam logic [31:0] ID_VALUE = 32'h0DC0_0101;
+
   // ---------------------------------------------------------------------
   // Clocks and resets
 
@@ -965,9 +967,9 @@
     power_on();
 
     // registers
-    u_axil.expect_read(REG_ID, 32'h0DC0_0100);
+    u_axil.expect_read(REG_ID, ID_VALUE);
     u_axil.write(REG_ID, 32'h1234_5678);
-    u_axil.expect_read(REG_ID, 32'h0DC0_0100);
+    u_axil.expect_read(REG_ID, ID_VALUE);
     u_axil.expect_read(REG_COMMAND, 32'h0);
     read_register(REG_CONFIG, lanes);
     if (lanes != 32'd8 && lanes != 32'd4) fail($sformatf("axil: CONFIG reads %h, not 4 or 8 encoder lanes", lanes));
@@ -994,7 +996,7 @@
     for (int hold = 1; hold < 8; hold += 3) begin
       logic [31:0] second;
       u_axil.read_pair(REG_DEPTH_BASE, REG_ID, hold, value, second);
-      if (value != memory_image::depth_base || second != 32'h0DC0_0100) begin
+      if (value != memory_image::depth_base || second != ID_VALUE) begin
         fail($sformatf("axil: reads of DEPTH_BASE and ID with the first held %0d cycles give %h and %h", hold, value,
                        second));
       end
@@ -1036,6 +1038,107 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Byte strobes: the writable registers lane by lane, and COMMAND, which
+  // acts only on a write that sets wstrb[0]
+
+  localparam logic [3:0] STROBES [6] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0000, 4'b1111};
+
+  function automatic logic [31:0] lane_mask(input logic [3:0] strobe);
+    logic [31:0] mask;
+    for (int k = 0; k < 4; k++) mask[8 * k +: 8] = {8{strobe[k]}};
+    return mask;
+  endfunction
+
+  // Each write lands over the complement of its own pattern, so every lane
+  // that it should not reach still shows the old byte
+  task automatic check_strobes(input string name, input logic [7:0] address, input logic [31:0] readable);
+    logic [31:0] patterns [2] = '{32'h8E6B_3D19, 32'h7194_C2E6};
+    logic [31:0] written;
+    logic [31:0] expected;
+    logic [31:0] value;
+
+    foreach (patterns[p]) begin
+      written = patterns[1 - p];
+      foreach (STROBES[i]) begin
+        u_axil.write(address, patterns[p]);
+        u_axil.write(address, written, STROBES[i]);
+        expected = (written & lane_mask(STROBES[i])) | (patterns[p] & ~lane_mask(STROBES[i]));
+        read_register(address, value);
+        if ((value & readable) !== (expected & readable)) begin
+          fail($sformatf("axil: %s reads %h after %h over %h with wstrb %b, expected %h", name, value & readable,
+                         written, patterns[p], STROBES[i], expected & readable));
+        end
+      end
+    end
+  endtask
+
+  // A COMMAND write over 32 dirty tiles. Whatever command starts is settled
+  // as the one in byte 0, so a command that should not have started costs
+  // one error here and leaves the later checks in step.
+  task automatic command_strobe(input logic [31:0] data, input logic [3:0] strobe);
+    logic [31:0] status;
+    int          writes_before;
+    bit          expected;
+
+    for (int i = 0; i < 32; i++) push(i % 2, 1, tile_of(i % 8, 70 + i / 8), random_tile());
+    wait_quiet();
+    writes_before = fabric_writes;
+    expected = strobe[0] && data[1:0] != 2'b00;
+    u_axil.write(REG_COMMAND, data, strobe);
+    read_register(REG_STATUS, status);
+    if (status[8] != expected) begin
+      if (status[8]) fail($sformatf("axil: COMMAND write of %h with wstrb %b started a command", data, strobe));
+      else fail($sformatf("axil: COMMAND write of %h with wstrb %b started nothing", data, strobe));
+    end
+
+    if (status[8]) begin
+      wait_command_done("strobed command");
+      check_quiet_fabric();
+      if (data[0]) scoreboard::settle_flushed(64'h7FFF_FFFF_FFFF_FFFF);
+      if (data[1]) begin
+        scoreboard::settle_dropped(0);
+        counter_model::clear_cache();
+      end
+    end else begin
+      core_cycles(200);
+      if (fabric_writes != writes_before) begin
+        fail($sformatf("axil: COMMAND write of %h with wstrb %b wrote %0d beats", data, strobe,
+                       fabric_writes - writes_before));
+      end
+    end
+
+    // the tiles still hit unless an invalidate ran
+    for (int i = 0; i < 32; i++) push((i + 1) % 2, 0, tile_of(i % 8, 70 + i / 8));
+    wait_quiet();
+    check_counters();
+  endtask
+
+  task automatic test_strobes();
+    power_on();
+    u_axil.expect_read(REG_ID, ID_VALUE);
+
+    // a flush in byte 0 and invalidates in the others, then the reverse
+    foreach (STROBES[i]) command_strobe(32'h0202_0201, STROBES[i]);
+    command_strobe(32'h0101_0102, 4'b1110);
+    command_strobe(32'h0101_0102, 4'b0001);
+
+    // byte lanes of the configuration registers
+    check_strobes("CONTROL", REG_CONTROL, 32'h0000_0001);
+    check_strobes("DEPTH_BASE", REG_DEPTH_BASE, 32'hFFFF_FF00);
+    check_strobes("MODE_BASE", REG_MODE_BASE, 32'hFFFF_FFF0);
+    check_strobes("COUNTER_SELECT", REG_COUNTER_SELECT, 32'h0000_0077);
+
+    // ID stays as it is under byte writes
+    foreach (STROBES[i]) u_axil.write(REG_ID, 32'hFFFF_FFFF, STROBES[i]);
+    u_axil.expect_read(REG_ID, ID_VALUE);
+
+    configure();
+    flush_and_check();
+    check_counters();
+    check_status_idle();
+  endtask
+
+  // ---------------------------------------------------------------------
   // TAP: instructions, its reset in mid-traffic, BIST between functional
   // traffic, and a BIST run aborted by the TAP reset
 
@@ -1122,7 +1225,7 @@
     @(negedge core_clk);
     axil_rst_n = 1;
     core_cycles(8);
-    u_axil.expect_read(REG_ID, 32'h0DC0_0100);
+    u_axil.expect_read(REG_ID, ID_VALUE);
     u_jtag.instruction(IR_TEST_CTRL);
     u_jtag.shift_dr(2, 32'b00, value);
     reset_to_link_down(func_latency);
@@ -1603,7 +1706,11 @@
       "ports":       test_ports();
       "evict":       test_evict();
       "core_reset":  test_core_reset();
-      "axil_reset":  test_axil_reset();
+      "axil_reset": begin
+        test_axil_reset();
+        test_strobes();
+      end
+      "strobes":     test_strobes();
       "bist": begin
         test_bist();
         test_bist_reset();
