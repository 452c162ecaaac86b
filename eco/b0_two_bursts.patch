diff --git a/doc/interface.rst b/doc/interface.rst
index bca74d7..5165f6a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -312,7 +312,7 @@ crosses a 4 KB boundary.
   edge, so bursts can be accepted on consecutive edges. Neither an error nor
   its drain withdraws an offered burst. Only ``core_rst_n`` clears
   ``m_axi_arvalid``, and the switch's port is reset with it.
-* **Outstanding bursts.** At most 4 bursts are accepted and not yet complete.
+* **Outstanding bursts.** At most 2 bursts are accepted and not yet complete.
   The engine counts a burst from the moment it is committed, before it reaches
   the address pins, so the limit also holds the bursts that wait on
   ``m_axi_arready``.
diff --git a/doc/spec.rst b/doc/spec.rst
index cb54f59..936e6d7 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -395,7 +395,7 @@ AXI read master
 The engine reads memory through an AXI4 read master with 64-bit data and a
 single ID. ARSIZE is always 8 bytes and ARBURST always INCR, so neither is a
 port. A burst is at most 16 beats (``m_axi_arlen`` at most 15) and never
-crosses a 4 KB boundary. Up to 4 bursts are outstanding, and data returns in
+crosses a 4 KB boundary. Up to 2 bursts are outstanding, and data returns in
 order.
 
 The list walker reads the plane's list in order, in bursts of at most 4
diff --git a/doc/testbench.rst b/doc/testbench.rst
index 53119f3..257e1c8 100644
--- a/doc/testbench.rst
+++ b/doc/testbench.rst
@@ -30,7 +30,7 @@ Models
      - Sends every plane's command words in order and holds ``cmd_valid`` and ``cmd_data`` until a word is taken. It checks that ``cmd_ready`` is 0 in the cycle after a descriptor's last word and stays 0 until the plane's last beat is written, and that ``cmd_done``, ``cmd_error`` and ``cmd_ready`` agree with how each plane ends.
    * - AXI read slave
      - ``core_rst_n``
-     - Answers over the case's 8 MiB memory image. It accepts up to 8 bursts, returns R beats in order after a first-beat latency and with random gaps, and answers SLVERR on the beat that reads the case's error word. It checks that ``m_axi_arlen`` is at most 15, that a burst is 8-byte aligned, stays inside 4 KB and inside the image, that at most 4 bursts are outstanding, and that the AR signals hold while ``m_axi_arvalid`` waits for ``m_axi_arready``. It takes each plane's list address and length from the case's descriptors and fails a burst that starts inside a list and ends past it, or that starts in the 256 bytes after a list, which the generator leaves unused.
+     - Answers over the case's 8 MiB memory image. It accepts up to 8 bursts, returns R beats in order after a first-beat latency and with random gaps, and answers SLVERR on the beat that reads the case's error word. It checks that ``m_axi_arlen`` is at most 15, that a burst is 8-byte aligned, stays inside 4 KB and inside the image, that no burst is accepted while 2 are outstanding, and that the AR signals hold while ``m_axi_arvalid`` waits for ``m_axi_arready``. It takes each plane's list address and length from the case's descriptors and fails a burst that starts inside a list and ends past it, or that starts in the 256 bytes after a list, which the generator leaves unused. At the end of every run it prints ``AXI bursts: N accepted, M accepted with one other outstanding, K core clocks with two outstanding``, counted over the whole run and through resets, so the log shows how often the limit is reached.
    * - composer sink
      - ``video_rst_n``
      - Drives ``out_ready`` always 1, at random, or with stalls of 100 to 600 video clocks. It checks that ``out_valid``, ``out_data``, ``out_last`` and ``out_first`` hold while a beat waits, and compares every beat with the expected beats.
diff --git a/rtl/axi_reader.v b/rtl/axi_reader.v
index b897dce..d5a8efc 100644
--- a/rtl/axi_reader.v
+++ b/rtl/axi_reader.v
@@ -74,7 +74,7 @@ module axi_reader (
   reg  [2:0]  skid_count;
 
   // burst arbitration
-  wire burst_free = !next_valid && queue_count != 3'd4 && !plane_abort;
+  wire burst_free = !next_valid && queue_count != 3'd2 && !plane_abort;
   wire list_turn = !tile_active || !last_was_list;
   assign list_request_ready = burst_free && list_turn;
   wire commit_list = list_request_valid && list_request_ready;
diff --git a/tb/remap_tb.sv b/tb/remap_tb.sv
index bd83be8..3d0471e 100644
--- a/tb/remap_tb.sv
+++ b/tb/remap_tb.sv
@@ -9,7 +9,7 @@ module remap_tb;
   localparam int PLANE_LIMIT = (META_DEPTH - 4) / 3;
   localparam int ENTRY_DEPTH = 256;
   localparam int BURST_DEPTH = 8;
-  localparam int BURST_LIMIT = 4;
+  localparam int BURST_LIMIT = 2;
   localparam int BLOCK_CYCLES_LIMIT = 528;
   localparam int WATCHDOG_CYCLES = 100000;
   localparam int COMMAND_ERROR_CYCLES = 64;
@@ -252,6 +252,11 @@ module remap_tb;
   reg [7:0]  burst_length [0:BURST_DEPTH-1];
   longint    burst_ready_cycle [0:BURST_DEPTH-1];
 
+  // burst figures of the whole run, kept through resets
+  int bursts_accepted = 0;
+  int bursts_behind_one = 0;
+  longint cycles_two_outstanding = 0;
+
   // cycle counter
 
   always @(posedge core_clk)
@@ -441,6 +446,11 @@ module remap_tb;
       if (longint'(address) >= list_end[l] && longint'(address) < list_end[l] + LIST_GUARD_BYTES)
         fail($sformatf("burst at %h starts after the end of the list at %h", address, list_start[l]));
     end
+
+    bursts_accepted = bursts_accepted + 1;
+    if (burst_count == 1)
+      bursts_behind_one = bursts_behind_one + 1;
+
     core_random = xorshift(core_random);
     latency = latency_min + int'(core_random % (latency_max - latency_min + 1));
     slot = (burst_head + burst_count) % BURST_DEPTH;
@@ -553,6 +563,8 @@ module remap_tb;
           burst_beat = burst_beat + 1;
         end
       end
+      if (burst_count == 2)
+        cycles_two_outstanding = cycles_two_outstanding + 1;
       if (!(m_axi_rvalid && !m_axi_rready))
         next_read_beat();
       core_random = xorshift(core_random);
@@ -1162,6 +1174,8 @@ module remap_tb;
     end
     if (block_cycles_max > BLOCK_CYCLES_LIMIT)
       fail($sformatf("block_cycles %0d above %0d", block_cycles_max, BLOCK_CYCLES_LIMIT));
+    $display("AXI bursts: %0d accepted, %0d accepted with one other outstanding, %0d core clocks with two outstanding",
+             bursts_accepted, bursts_behind_one, cycles_two_outstanding);
     $display("%0d beats checked in %0d core clocks", sink_beats_total, core_cycle);
     $display("BENCH PASS");
     $finish;
