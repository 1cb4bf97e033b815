--- a/tb/dmdn_tb.sv
+++ b/tb/dmdn_tb.sv
@@ -257,7 +257,7 @@
   // REGISTER MIRROR
   function automatic logic [31:0] writable_mask(logic [7:0] address);
     case (address)
-      REG_CTRL:   return 32'h0000_0003;
+      REG_CTRL:   return 32'h0000_0007;
       REG_HEIGHT: return 32'h0000_01FF;
       REG_NOISE:  return 32'hFFFF_FFFF;
       8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24: return 32'h00FF_FFFF;
@@ -1418,7 +1418,7 @@
         fail("read did not meet the later write handshake");
       end
       if (value !== old_value) fail($sformatf("write acted before its later handshake (order %0d)", order));
-      expect_register(REG_CTRL, ~old_value & 32'h3, "after split write");
+      expect_register(REG_CTRL, ~old_value & writable_mask(REG_CTRL), "after split write");
     end
 
     // STATUS and ERROR wait for core reset, the other registers do not
@@ -1485,6 +1485,116 @@
     end
   endtask
 
+  // Beats in which red and blue differ, where a swap of the two shows
+  function automatic int beats_with_colour(dmdn_frame_model model);
+    int count = 0;
+    foreach (model.beat[index]) begin
+      if (model.beat[index][71:60] != model.beat[index][47:36]) count++;
+    end
+    return count;
+  endfunction
+
+  task automatic run_order();
+    logic [23:0] gains [6] = '{24'h141210, 24'h100E0C, 24'h100E0C, 24'h0C0A08, 24'h0A0808, 24'h0A0808};
+    int expected_order [6] = '{1, 0, 1, 0, 1, 0};
+    frame_record records [6];
+    longint next_sof;
+    longint released;
+
+    // Feature probe
+    expect_register(REG_CTRL, 32'h0, "CTRL before the ORDER probe");
+    axi_write(REG_CTRL, 32'h4);
+    expect_register(REG_CTRL, 32'h4, "ORDER written alone");
+
+    // Frame 0 from idle on an even cycle, so that cfg writes can meet later starts of frame
+    write_parameters(1, 4, 2000, 600, gains);
+    axi_write(REG_CTRL, 32'h5);
+    align_phase(1);
+    for (int frame = 0; frame < 6; frame++) send_image(0, 32, frame == 0 ? core_cycle + 1 : 0);
+    wait_frame_started(0);
+    records[0] = frame_queue[$];
+    if (sof_cycles[0] % 2 != 0) fail("frame 0 did not start on a cfg edge");
+
+    // Written before frame 0's priming pass, so its back set must still take ORDER 1
+    wait_until(sof_cycles[0] + 3000);
+    axi_write(REG_CTRL, 32'h2);
+    wait_frame_started(1);
+    records[1] = frame_queue[$];
+
+    // Written while frame 1 leaves the RGB stage
+    wait_until(sof_cycles[1] + 12000);
+    axi_write(REG_CTRL, 32'h7);
+    wait_frame_started(2);
+    records[2] = frame_queue[$];
+
+    // One cfg cycle ahead of the first beat reaches the frame
+    next_sof = sof_cycles[2] + ROW_BEATS * (32 + BLANK_ROWS);
+    wait_until(next_sof - 3);
+    axi_write(REG_CTRL, 32'h0);
+    wait_frame_started(3);
+    records[3] = frame_queue[$];
+    if (last_write_cycle != sof_cycles[3] - 2) begin
+      fail($sformatf("CTRL write at cycle %0d, not one cfg cycle before the start of frame at %0d",
+                     last_write_cycle, sof_cycles[3]));
+    end
+
+    // A write with the first beat acts from the next frame
+    wait_until(sof_cycles[3] + 5000);
+    axi_write(REG_CTRL, 32'h5);
+    next_sof = sof_cycles[3] + ROW_BEATS * (32 + BLANK_ROWS);
+    wait_until(next_sof - 1);
+    axi_write(REG_CTRL, 32'h2);
+    wait_frame_started(4);
+    records[4] = frame_queue[$];
+    if (last_write_cycle != sof_cycles[4]) begin
+      fail($sformatf("CTRL write at cycle %0d did not meet the start of frame at %0d",
+                     last_write_cycle, sof_cycles[4]));
+    end
+
+    // A cfg reset before frame 4's priming pass clears CTRL but not the frame's own ORDER
+    wait_until(sof_cycles[4] + 2000);
+    axi_write(REG_CTRL, 32'h6);
+    expect_register(REG_CTRL, 32'h6, "ORDER before cfg reset");
+    wait_until(sof_cycles[4] + 6000);
+    align_phase(0);
+    mark_stalled();
+    no_stall_mode = 0;
+    cfg_rst_n = 1'b0;
+    wait_cycles(8);
+    cfg_rst_n = 1'b1;
+    released = core_cycle;
+    expect_ready_on_release = 1;
+
+    // HEIGHT is back at 1,080 rows, so it is rewritten before frame 5's first beat
+    wait_until(cfg_release_edge(released) + 1);
+    axi_write(REG_HEIGHT, 32'd4);
+    expect_ready_on_release = 0;
+    no_stall_mode = 1;
+    expect_register(REG_CTRL, 32'h0, "ORDER after cfg reset");
+    expect_mirror("registers after cfg reset");
+    wait_frame_started(5);
+    records[5] = frame_queue[$];
+    wait_drain();
+
+    // Each frame's ORDER and its start at the minimum blanking
+    for (int frame = 0; frame < 6; frame++) begin
+      int colour = beats_with_colour(records[frame].model);
+      $display("order frame %0d: ORDER %0d, %0d of %0d beats with red and blue apart", frame,
+               records[frame].model.params.order, colour, records[frame].model.beat.size());
+      if (records[frame].model.params.order != expected_order[frame]) begin
+        fail($sformatf("frame %0d took ORDER %0d, not %0d", frame,
+                       records[frame].model.params.order, expected_order[frame]));
+      end
+      if (colour < records[frame].model.beat.size() / 2) fail($sformatf("frame %0d is too grey to show ORDER", frame));
+      if (frame > 0 && sof_cycles[frame] - last_beat_cycles[frame - 1] != ROW_BEATS * BLANK_ROWS + 1) begin
+        fail($sformatf("start of frame %0d taken %0d cycles after the last beat of frame %0d", frame,
+                       sof_cycles[frame] - last_beat_cycles[frame - 1], frame - 1));
+      end
+    end
+    wait_cycles(20);
+    expect_register(REG_STATUS, 32'h0006_0000, "after the ORDER frames");
+  endtask
+
   // IDENTIFIER
   task automatic read_identifier();
     logic [31:0] identifier;
@@ -1506,6 +1616,7 @@
       "cfa":        watchdog_limit = 150000;
       "reset_core": watchdog_limit = 160000;
       "regs":       watchdog_limit = 20000;
+      "order":      watchdog_limit = 170000;
       default:      watchdog_limit = 120000;
     endcase
 
@@ -1531,6 +1642,7 @@
       "reset_both": run_reset_both();
       "regs":       run_regs();
       "extreme":    run_extreme();
+      "order":      run_order();
       default:      fail({"unknown test ", test_name});
     endcase
     finish_pass();
