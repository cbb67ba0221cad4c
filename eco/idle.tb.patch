--- a/tb/u3a_tb.sv
+++ b/tb/u3a_tb.sv
@@ -738,9 +738,185 @@
     wait_state(STATE_RECOVERY, 400, "idle: wake by the hub");
     wait_state(STATE_U0, 400, "idle: Recovery after the hub's wake");
     drain(40000, "idle: traffic after the hub's wake");
+
+    // configuration reads around the idle request, against a running adapter
+    wake_sweeps();
     final_checks();
   endtask
 
+  // configuration replies at transport send, in order, by the CLK_TP edge that launches their last word
+  bit reply_open = 0;
+  bit reply_gap = 0;
+  longint reply_first_edge = -1;
+  longint reply_last[$];
+  bit reply_whole[$];
+
+  always @(negedge clk_tp) begin
+    if (reply_open && tp_tx_valid !== 1)
+      reply_gap = 1;
+    if (tp_tx_valid === 1 && tp_tx_start === 1 && tp_tx_data[2:0] == 3'(KIND_CONFIG_REPLY)) begin
+      reply_open = 1;
+      reply_gap = 0;
+      reply_first_edge = tp_cycle;
+    end
+    if (tp_tx_valid === 1 && tp_tx_end === 1 && reply_open) begin
+      reply_open = 0;
+      reply_last.push_back(tp_cycle);
+      reply_whole.push_back(!reply_gap && tp_cycle == reply_first_edge + 1);
+    end
+  end
+
+  // reply latencies of the running sweep, by step and read, and the worst excess of the idle sweep
+  int running_latency[64][2];
+  int running_phase[4] = '{-1, -1, -1, -1};
+  int idle_phases[4] = '{0, 0, 0, 0};
+  int extra_wake = -99;
+  int extra_second = -99;
+  int extra_step = 0;
+
+  // two PATH reads, the first taken at edge first_edge and the second offset edges later; the task resumes
+  // 0.1 ns after CLK_TP edges, so that tp_cycle has moved on and the router has not yet driven the cycle
+  task automatic read_pair(longint first_edge, int offset, string what, output int latency[2], output int phase[2]);
+    config_request requests[2];
+    down_item items[2];
+    longint edges[2];
+    longint limit;
+    int index;
+    latency = '{-1, -1};
+    phase = '{-1, -1};
+    edges = '{first_edge, first_edge + offset};
+    index = reply_last.size();
+    for (int r = 0; r < 2; r++) begin
+      while (tp_cycle < edges[r] - 1) begin
+        @(posedge clk_tp);
+        #(0.1);
+      end
+      if (tp_cycle != edges[r] - 1) begin
+        fail($sformatf("%s: read %0d due at edge %0d, bench already at edge %0d", what, r, edges[r], tp_cycle));
+        return;
+      end
+      requests[r] = tp_request(REG_PATH, 0, 0);
+      items[r] = router_queue[$];
+    end
+
+    limit = tp_cycle + 400;
+    while (!requests[0].done || !requests[1].done || reply_last.size() < index + 2) begin
+      if (tp_cycle > limit) begin
+        fail($sformatf("%s: no whole replies to requests %h and %h within 400 cycles", what, requests[0].word,
+                       requests[1].word));
+        return;
+      end
+      @(posedge clk_tp);
+      #(0.1);
+    end
+    for (int r = 0; r < 2; r++) begin
+      if (items[r].finished_cycle != edges[r]) begin
+        fail($sformatf("%s: router sent read %0d at edge %0d, not %0d", what, r, items[r].finished_cycle, edges[r]));
+        return;
+      end
+      check(reply_whole[index + r], $sformatf("%s: reply to request %h not whole", what, requests[r].word));
+      latency[r] = int'(reply_last[index + r] - (edges[r] + 1));
+      phase[r] = int'(((edges[r] + 1 - last_ll_edge) % 4 + 4) % 4);
+    end
+  endtask
+
+  // each step waits until the adapter counts as idle, wakes it with a read in phase step % 4 and sends a second
+  // read step + 2 edges after the first, while the first is served or its reply leaves
+  task automatic read_sweep(bit idle);
+    string mode = idle ? "idle" : "running";
+    string what;
+    longint due;
+    int latency[2];
+    int phase[2];
+    int extra;
+    for (int step = 0; step < 48; step++) begin
+      what = $sformatf("idle_wake: %s step %0d", mode, step);
+      due = (reply_last[$] > tp_cycle ? reply_last[$] : tp_cycle) + 128;
+      while (((due + 1 - last_ll_edge) % 4 + 4) % 4 != step % 4)
+        due++;
+      read_pair(due, step + 2, what, latency, phase);
+      if (latency[1] < 0)
+        return;
+      show($sformatf("%s: phases %0d %0d, latencies %0d %0d", what, phase[0], phase[1], latency[0], latency[1]));
+      if (!idle) begin
+        running_latency[step] = latency;
+        if (running_phase[phase[0]] < 0)
+          running_phase[phase[0]] = latency[0];
+        check(latency[0] == running_phase[phase[0]], $sformatf("%s: running latency %0d in phase %0d, earlier %0d", what,
+                                                               latency[0], phase[0], running_phase[phase[0]]));
+        continue;
+      end
+      idle_phases[phase[0]]++;
+      for (int r = 0; r < 2; r++) begin
+        extra = latency[r] - running_latency[step][r];
+        check(extra <= 3 + 4, $sformatf("%s: reply %0d left %0d CLK_TP cycles after its request in phase %0d, %0d over the running %0d",
+                                        what, r, latency[r], phase[r], extra, running_latency[step][r]));
+        if (r == 0 && extra > extra_wake)
+          extra_wake = extra;
+        if (r == 1 && extra > extra_second) begin
+          extra_second = extra;
+          extra_step = step;
+        end
+      end
+    end
+  endtask
+
+  task automatic wake_sweeps();
+    config_request request;
+    logic [31:0] entries;
+
+    // running reference in U2 with idle gating off
+    request = tp_request(REG_CONTROL, 1, 32'h07);
+    wait_done(request, "idle_wake: gating off");
+    request = tp_request(REG_COUNTERS + 31, 0, 0);
+    wait_done(request, "idle_wake: entries into idle");
+    entries = request.reply_data;
+    drain(20000, "idle_wake: before running U2");
+    hub_pm_request = LGO_U2;
+    wait_state(STATE_U2, 200, "idle_wake: running U2 entry");
+    wait_tp(20);
+    #(0.1);
+    read_sweep(0);
+    request = tp_request(REG_COUNTERS + 31, 0, 0);
+    wait_done(request, "idle_wake: entries into idle while running");
+    check(request.reply_data == entries, $sformatf("idle_wake: %0d entries into idle in U2 with CONTROL bit 4 clear",
+                                                   request.reply_data - entries));
+    queue_down(1, -1, -1, 100, 1);
+    wait_state(STATE_RECOVERY, 400, "idle_wake: exit from running U2");
+    wait_state(STATE_U0, 400, "idle_wake: Recovery after running U2");
+    drain(20000, "idle_wake: after running U2");
+
+    // the same steps in U2 with gating on
+    request = tp_request(REG_CONTROL, 1, 32'h17);
+    wait_done(request, "idle_wake: gating on");
+    request = tp_request(REG_COUNTERS + 31, 0, 0);
+    wait_done(request, "idle_wake: entries into idle before the sweep");
+    entries = request.reply_data;
+    drain(20000, "idle_wake: before idle U2");
+    hub_pm_request = LGO_U2;
+    wait_state(STATE_U2, 200, "idle_wake: idle U2 entry");
+    wait_tp(20);
+    #(0.1);
+    read_sweep(1);
+    request = tp_request(REG_COUNTERS + 31, 0, 0);
+    wait_done(request, "idle_wake: entries into idle after the sweep");
+    check(request.reply_data - entries >= 48, $sformatf("idle_wake: %0d entries into idle over 48 steps",
+                                                        request.reply_data - entries));
+    for (int p = 0; p < 4; p++) begin
+      check(idle_phases[p] == 12, $sformatf("idle_wake: %0d wake reads in phase %0d, not 12", idle_phases[p], p));
+      $display("FIGURE idle_wake_running_phase%0d_cycles %0d", p, running_phase[p]);
+    end
+    $display("FIGURE idle_wake_extra_wake_cycles %0d", extra_wake);
+    $display("FIGURE idle_wake_extra_second_cycles %0d", extra_second);
+    $display("FIGURE idle_wake_extra_second_step %0d", extra_step);
+    $display("FIGURE idle_wake_idle_entries %0d", request.reply_data - entries);
+
+    queue_down(1, -1, -1, 100, 1);
+    wait_state(STATE_RECOVERY, 400, "idle_wake: exit from idle U2");
+    wait_state(STATE_U0, 400, "idle_wake: Recovery after idle U2");
+    drain(20000, "idle_wake: after idle U2");
+  endtask
+
   task automatic run_header_errors();
     exact_counters(1);
     bring_up();
