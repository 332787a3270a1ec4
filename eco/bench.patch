diff --git a/tb/pws_reference.sv b/tb/pws_reference.sv
index 76c0239..93a3064 100644
--- a/tb/pws_reference.sv
+++ b/tb/pws_reference.sv
@@ -116,6 +116,7 @@ package pws_reference_pkg;
     longint cycle_in;
     longint cycle_out;
     bit latency_checked;
+    bit rtp;
 
     function int length();
       return data.size();
@@ -920,6 +921,7 @@ package pws_reference_pkg;
           end
         end
         packet.meta = {24'b0, ch.next_hop, 14'(packet.data.size()), 10'b0};
+        packet.rtp = ch.rtp_out;
         ch.tx_next = seq_successor(ch.tx_next, ch.seq_full);
         ch.built.push_back(packet);
         counters[ENGINE_PACKETS]++;
diff --git a/tb/pws_tb.sv b/tb/pws_tb.sv
index d787799..b6eddc5 100644
--- a/tb/pws_tb.sv
+++ b/tb/pws_tb.sv
@@ -162,7 +162,10 @@ module pws_tb;
   bit scan_step;
   pws_packet send_queue[$];
   int send_gap[$];
+  bit send_holes[$];
   int hole_percent;
+  bit driving_holes;
+  bit hole_driven;
   pws_packet driving;
   bit driving_active;
   int drive_beat;
@@ -213,6 +216,8 @@ module pws_tb;
     ready_seen = 0;
     offered = 0;
     hole_percent = 0;
+    driving_holes = 0;
+    hole_driven = 0;
     forever begin
       @(posedge core_clk);
       if (scan_step)
@@ -243,6 +248,8 @@ module pws_tb;
         driving = send_queue.pop_front();
         driving_active = 1;
         gap_left = send_gap.pop_front();
+        driving_holes = send_holes.pop_front();
+        hole_driven = 0;
         drive_beat = 0;
       end
       if (offered) begin
@@ -252,8 +259,9 @@ module pws_tb;
           gap_left--;
         drive_idle();
       end
-      else if (drive_beat > 0 && $urandom_range(99) < hole_percent) begin
+      else if (drive_beat > 0 && (driving_holes ? !hole_driven : $urandom_range(99) < hole_percent)) begin
         drive_idle();
+        hole_driven = 1;
       end
       else begin
         in_valid = 1;
@@ -263,6 +271,7 @@ module pws_tb;
         in_data = beat_data(driving, drive_beat);
         in_meta = drive_beat == 0 ? driving.meta : {$urandom(), $urandom()};
         offered = 1;
+        hole_driven = 0;
       end
       #(core_skew);
       ready_seen = in_ready;
@@ -275,9 +284,11 @@ module pws_tb;
     return send_queue.size() == 0 && !driving_active;
   endfunction
 
-  task automatic send(pws_packet packet, int gap = 0);
+  // With holes set, in_valid is low for one cycle after every beat of the packet but the last.
+  task automatic send(pws_packet packet, int gap = 0, bit holes = 0);
     send_queue.push_back(packet);
     send_gap.push_back(gap);
+    send_holes.push_back(holes);
   endtask
 
   task automatic wait_sent();
@@ -302,6 +313,12 @@ module pws_tb;
   bit held;
   longint show_cycle;
   longint ready_low_last;
+  longint egress_idle_last;
+  longint engine_sop_last;
+  bit ready_low_log;
+  longint ready_low_total;
+  longint ready_low_upto[longint];
+  longint ready_low_cycles[$];
   pws_packet receiving;
   bit receiving_active;
   bit in_engine_packet;
@@ -324,6 +341,10 @@ module pws_tb;
     held = 0;
     receiving_active = 0;
     ready_low_last = 0;
+    egress_idle_last = 0;
+    engine_sop_last = -2;
+    ready_low_log = 0;
+    ready_low_total = 0;
     in_engine_packet = 0;
     last_egress_cycle = 0;
     last_plain_tag = 0;
@@ -376,8 +397,13 @@ module pws_tb;
           spell_left--;
         end
       endcase
-      if (!out_ready)
+      ready_low_total += !out_ready;
+      ready_low_upto[core_cycle + 1] = ready_low_total;
+      if (!out_ready) begin
         ready_low_last = core_cycle + 1;
+        if (ready_low_log)
+          ready_low_cycles.push_back(core_cycle + 1);
+      end
 
       #(core_skew);
       if (held && core_rst_n) begin
@@ -392,6 +418,8 @@ module pws_tb;
       if (!core_rst_n && out_valid === 1'b1)
         fail("out_valid high during core reset");
       valid_seen = out_valid === 1'b1 && core_rst_n;
+      if (!valid_seen)
+        egress_idle_last = core_cycle;
       if (valid_seen && !held)
         show_cycle = core_cycle + 1;
       sop_seen = out_sop;
@@ -417,6 +445,16 @@ module pws_tb;
       receiving.cycle_out = show_cycle;
       in_engine_packet = meta_seen[63:40] == 0;
       model.counters[TX_PACKETS]++;
+
+      // An engine packet leaves at most every two cycles. After a dip of out_ready the egress
+      // may still send beats that waited behind its register, so the spacing is checked only
+      // once the egress has been idle with out_ready high ever since.
+      if (in_engine_packet) begin
+        if (core_cycle - engine_sop_last < 2 && egress_idle_last >= ready_low_last)
+          fail($sformatf("engine packets left at cycles %0d and %0d with out_ready high since the egress was idle, expected at most one every two cycles",
+                         engine_sop_last, core_cycle));
+        engine_sop_last = core_cycle;
+      end
       egress_sops.push_back(core_cycle);
       egress_engine.push_back(in_engine_packet);
     end
@@ -447,7 +485,10 @@ module pws_tb;
   pws_packet pending[$];
   pws_packet awaiting[$];
   pws_packet seen_engine[int][$];
+  int engine_order[$];
   longint latency_max;
+  longint latency_all_max;
+  longint latency_all_late;
   longint latency_count;
   longint engine_payload_bytes;
   int engine_last_stamp[int];
@@ -488,7 +529,20 @@ module pws_tb;
   // latency from the cycle of the first ingress beat to the first egress beat
   function automatic void check_latency(pws_packet expected, pws_packet seen);
     longint latency;
+    longint stalled;
     latency = seen.cycle_out - expected.cycle_in;
+
+    // less the edges with out_ready low after the packet entered, for a comparison of designs
+    if (ready_low_upto.exists(seen.cycle_out) && ready_low_upto.exists(expected.cycle_in)) begin
+      stalled = latency - (ready_low_upto[seen.cycle_out] - ready_low_upto[expected.cycle_in]);
+      if (stalled > latency_all_max)
+        latency_all_max = stalled;
+      if (stalled > 12)
+        latency_all_late++;
+      if (stalled > 12 && $test$plusargs("latency_trace"))
+        $display("LATE tag %0d in %0d out %0d latency %0d stalled edges %0d", seen.tag, expected.cycle_in,
+                 seen.cycle_out, latency, ready_low_upto[seen.cycle_out] - ready_low_upto[expected.cycle_in]);
+    end
     if (ready_low_last <= expected.cycle_in) begin
       latency_count++;
       if (latency > latency_max)
@@ -594,6 +648,7 @@ module pws_tb;
       return;
     end
     seen_engine[stimulus.channel_of_label[key]].push_back(seen);
+    engine_order.push_back(stimulus.channel_of_label[key]);
     match_engine(stimulus.channel_of_label[key]);
   endfunction
 
@@ -606,11 +661,12 @@ module pws_tb;
     while (seen_engine.exists(index) && seen_engine[index].size() > 0 && channel.built.size() > 0) begin
       expected = channel.built.pop_front();
       seen = seen_engine[index].pop_front();
-      if (!same_packet(expected, seen, channel.rtp_out))
+      // The packet's own RTP flag, since a disabling write may have changed the channel's
+      if (!same_packet(expected, seen, expected.rtp))
         report_difference($sformatf("engine packet of engine %0d channel %0d", index / 8, index % 8), expected, seen,
-                          channel.rtp_out);
-      engine_payload_bytes += channel.out_payload();
-      if (channel.rtp_out && seen.data.size() >= 16) begin
+                          expected.rtp);
+      engine_payload_bytes += expected.data.size() - (expected.rtp ? 20 : 8);
+      if (expected.rtp && seen.data.size() >= 16) begin
         stamp = {seen.data[12], seen.data[13], seen.data[14], seen.data[15]};
         if (timestamp_known && engine_last_stamp.exists(index) && int'(stamp - engine_last_stamp[index]) < 0)
           fail($sformatf("RTP timestamp of engine %0d channel %0d went back from %0d to %0d",
@@ -1442,6 +1498,8 @@ module pws_tb;
     logic [31:0] value;
     latency_max = 0;
     latency_count = 0;
+    latency_all_max = 0;
+    latency_all_late = 0;
     engine_payload_bytes = 0;
     timestamp_known = 0;
     ts_rate_tb = 0;
@@ -1476,6 +1534,8 @@ module pws_tb;
              model.counters[0], model.counters[1], model.counters[2], model.counters[3], model.counters[4], model.counters[5],
              model.counters[6], model.counters[7], model.counters[8], model.counters[9], model.counters[10], model.counters[11]);
     $display("latency checked on %0d plain packets, longest %0d cycles", latency_count, latency_max);
+    $display("latency of every plain packet less its stalled edges: longest %0d cycles, %0d packets after cycle 12",
+             latency_all_max, latency_all_late);
     if (errors == 0) begin
       $display("BENCH PASS");
     end
@@ -1530,6 +1590,7 @@ module pws_tb;
     traffic_on = 0;
     send_queue.delete();
     send_gap.delete();
+    send_holes.delete();
   endtask
 
 
@@ -1768,6 +1829,7 @@ module pws_tb;
     real worst;
     real best;
     int last;
+    int first;
     start_run();
     for (int c = 0; c < 7; c++) begin
       setup_channel(0, c, 32, 32, 8 * c, 2, 1, 1, 16'($urandom()));
@@ -1789,6 +1851,11 @@ module pws_tb;
         rate = 276.0 * 6.0 / real'(starts[6] - starts[0]);
         if (rate < worst)
           worst = rate;
+
+        // The first packet of a round can leave late, because its reads wait behind the row
+        // writes of the round's own incoming packets while the walker goes on into the read
+        // queue. The upper bound is therefore taken from the second packet on.
+        rate = 276.0 * 5.0 / real'(starts[6] - starts[1]);
         if (rate > best)
           best = rate;
       end
@@ -1800,6 +1867,25 @@ module pws_tb;
     if (best * 256.0 / 276.0 > 8.05)
       fail($sformatf("an engine moved %0.2f payload bytes per cycle, more than its 8", best * 256.0 / 276.0));
 
+    // The second round is in every ring long before the first round's fills are done, so each
+    // channel still holds payload when its turn comes round again. Fills in turn then go round
+    // the seven channels twice in the same order.
+    step("seven channels of one engine with two payloads each take their fills in turn");
+    first = engine_order.size();
+    for (int round = 0; round < 2; round++)
+      for (int c = 0; c < 7; c++)
+        send(stimulus.tdm_packet(10 + c), 0);
+    drain();
+    if (engine_order.size() - first != 14)
+      fail($sformatf("two payloads on each of seven channels gave %0d engine packets, expected 14",
+                     engine_order.size() - first));
+    for (int k = 0; k < 14 && first + k < engine_order.size(); k++)
+      if (engine_order[first + k] != k % 7) begin
+        fail($sformatf("engine packet %0d of two rounds came from channel %0d, expected channel %0d in turn",
+                       k, engine_order[first + k] % 8, k % 7));
+        break;
+      end
+
     step("wrap 65535 to 0 on receive and on the engine's own numbers");
     last = engines - 1;
     setup_channel(last, 7, 4, 8, 60, 4, 0, 1, 16'd65534);
@@ -1889,6 +1975,324 @@ module pws_tb;
     drain();
   endtask
 
+  // cycles with out_ready high from the start of one cycle to the start of another
+  function automatic longint ready_cycles(longint from, longint to);
+    longint low;
+    low = 0;
+    foreach (ready_low_cycles[i])
+      if (ready_low_cycles[i] >= from && ready_low_cycles[i] < to)
+        low++;
+    return to - from - low;
+  endfunction
+
+  // Payload bytes a cycle while a full ring drains. The ring is filled back to back, and the
+  // rate is taken over the engine packets that leave after the last incoming packet has been
+  // written, so that no row write competes with the engine's reads.
+  task automatic engine_drain_rate(int id, int out_units, output real rate);
+    pws_channel channel;
+    int in_bytes;
+    int count;
+    longint start;
+    longint starts[$];
+    channel = model.channels[stimulus.segments[id].engine][stimulus.segments[id].channel];
+    in_bytes = channel.in_payload();
+    count = int'(channel.slots) - 3;
+    for (int k = 0; k < count; k++)
+      send(stimulus.tdm_packet(id), 0);
+    while (send_queue.size() != 0)
+      @(posedge core_clk);
+    wait_core(24);
+    start = core_cycle;
+    drain();
+    engine_starts(start, starts);
+    rate = starts.size() < 8 ? 0.0 : 8 * out_units * start_rate(starts, 2, starts.size() - 3);
+  endtask
+
+  function automatic int gcd(int a, int b);
+    int rest;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return a;
+  endfunction
+
+  // Under dips a packet's start moves by the low cycles just before it, so a window begins and
+  // ends at packets that met no dip in the 8 cycles before they started.
+  function automatic int clean_start(longint starts[$], int from);
+    for (int i = from; i < starts.size(); i++)
+      if (ready_cycles(starts[i] - 8, starts[i]) == 8)
+        return i;
+    return -1;
+  endfunction
+
+  // The start slots bound an engine to one packet every two cycles, so to min(8, P/2) bytes a
+  // cycle at P-byte payloads. While the ring is refilled, each 256-byte incoming payload also
+  // takes the ingress for five beats, which leaves 256 / (512 / P + 5) bytes a cycle at 8 and
+  // 16 bytes (3.71 and 6.92). Under dips of out_ready the slots follow the share of cycles in
+  // which the egress moves, and the walker's 8 bytes a cycle does not.
+  function automatic real engine_bound(int out_bytes, bit refilled, real ready_share = 1.0);
+    real slots;
+    slots = refilled ? 256.0 / (512.0 / out_bytes + 5.0) : out_bytes / 2.0;
+    return slots * ready_share < 8.0 ? slots * ready_share : 8.0;
+  endfunction
+
+  // The rate at every outgoing payload size: with the ring draining, refilled by one to four
+  // incoming payloads at a time, and refilled under one-cycle dips of out_ready, where it is
+  // taken over the cycles with out_ready high. With refill_bound clear, the refilled cases are
+  // held to min(8, P/2) as well.
+  task automatic engine_sizes(bit refill_bound, int only_units = 0);
+    int sizes[7] = '{1, 2, 4, 8, 13, 16, 32};
+    int out_bytes;
+    int per_round;
+    int measured;
+    int first;
+    int last;
+    real allowed;
+    real rate;
+    real bound;
+    real share;
+    longint start;
+    longint starts[$];
+    start_run();
+    add_segment(10, 30, 2'd2, 1, 1, 1, 1, 1, 0, 0);
+    foreach (sizes[i]) begin
+      if (only_units != 0 && sizes[i] != only_units)
+        continue;
+      out_bytes = 8 * sizes[i];
+      setup_channel(0, 0, 32, sizes[i], 0, 12, 1, 1, 16'($urandom()));
+
+      step($sformatf("%0d-byte outgoing payloads, the ring draining", out_bytes));
+      engine_drain_rate(10, sizes[i], rate);
+      bound = engine_bound(out_bytes, 0);
+      print_figure($sformatf("engine_%0d_drained_payload_bytes_per_cycle", out_bytes), rate);
+      if (rate < bound)
+        fail($sformatf("an engine moved %0.4f payload bytes per cycle at %0d-byte payloads while its ring drained, expected %0.4f",
+                       rate, out_bytes, bound));
+
+      // The window is a whole number of refill rounds, at least 160 packets: the packets in
+      // the least common multiple of the outgoing payload and the refill's 256 bytes.
+      per_round = 256 / gcd(out_bytes, 256);
+      for (int burst = 1; burst <= 4; burst++) begin
+        step($sformatf("%0d-byte outgoing payloads, refilled %0d at a time", out_bytes, burst));
+        measured = (burst * 256 / gcd(out_bytes, burst * 256)) *
+                   ((160 + (burst * 256 / gcd(out_bytes, burst * 256)) - 1) / (burst * 256 / gcd(out_bytes, burst * 256)));
+        if ($test$plusargs("long_window"))
+          measured = 4 * measured;
+        engine_payload_rate(10, sizes[i], rate, 32, measured, burst);
+        bound = engine_bound(out_bytes, refill_bound);
+        print_figure($sformatf("engine_%0d_refilled_%0d_payload_bytes_per_cycle", out_bytes, burst), rate);
+        if (rate < bound - 0.0001)
+          fail($sformatf("an engine moved %0.4f payload bytes per cycle at %0d-byte payloads, refilled %0d at a time, expected %0.4f",
+                         rate, out_bytes, burst, bound));
+      end
+
+      step($sformatf("%0d-byte outgoing payloads, refilled under one-cycle dips of out_ready", out_bytes));
+      measured = per_round * ((160 + per_round - 1) / per_round);
+      if ($test$plusargs("long_window"))
+        measured = 4 * measured;
+      ready_low_cycles.delete();
+      ready_low_log = 1;
+      dip_percent = 20;
+      spell_max = 1;
+      start = core_cycle;
+      engine_payload_rate(10, sizes[i], rate, 32, measured + 64, 1);
+      dip_percent = 0;
+      ready_low_log = 0;
+      engine_starts(start, starts);
+      first = clean_start(starts, 32);
+      last = first < 0 ? -1 : clean_start(starts, first + measured);
+      rate = 0.0;
+      share = 0.0;
+      if (last > 0) begin
+        rate = real'((last - first) * out_bytes) / real'(starts[last] - starts[first]);
+        share = real'(ready_cycles(starts[first], starts[last])) / real'(starts[last] - starts[first]);
+      end
+
+      // A dip can leave the egress a packet behind at the window's end, so the packet that
+      // closes the window is counted in with it.
+      allowed = last > 0 ? real'((last - first + 1) * out_bytes) / real'(starts[last] - starts[first]) : 0.0;
+      bound = engine_bound(out_bytes, refill_bound, share);
+      print_figure($sformatf("engine_%0d_dips_payload_bytes_per_cycle", out_bytes), rate);
+      print_figure($sformatf("engine_%0d_dips_ready_share", out_bytes), share);
+      if (allowed < bound - 0.0001)
+        fail($sformatf("an engine moved %0.4f payload bytes per cycle at %0d-byte payloads under dips with out_ready high in %0.4f of the cycles, expected %0.4f",
+                       rate, out_bytes, share, bound));
+    end
+    engine_beside_plain();
+    if (only_units <= 1) begin
+      engine_mixed_widths();
+      engine_holes_plain();
+    end
+    host_check(ADDR_CHANNELS + 20'('h18));
+  endtask
+
+  // A long plain packet whose beats arrive with holes, entered while the engine holds many
+  // finished 8-byte packets, with plain packets right behind it. Its tail leaves as late as its
+  // holes make it, so any engine packet sent inside it waits for the tail, and a plain packet
+  // behind must still leave at cycle 11 or 12 (check_latency).
+  task automatic engine_holes_plain();
+    int lengths[2] = '{700, 1500};
+    int gaps[4] = '{0, 4, 8, 12};
+    int rounds;
+    step("long plain packets with holes while the engine holds 8-byte packets, plain packets behind");
+    add_segment(18, 47, 2'd0);
+    add_segment(19, 48, 2'd2, 1, 1, 1, 1, 1, 0, 0);
+    setup_channel(0, 0, 32, 1, 0, 12, 1, 1, 16'($urandom()));
+    latency_max = 0;
+    latency_count = 0;
+    rounds = 0;
+    foreach (lengths[i])
+      foreach (gaps[j]) begin
+        send(stimulus.tdm_packet(19), 0);
+        send(stimulus.segment_packet(18, lengths[i]), gaps[j], 1);
+        for (int k = 0; k < 4; k++)
+          send(stimulus.segment_packet(18, 64 + 40 * k), 0);
+        drain();
+        rounds++;
+      end
+    $display("%0d plain packets checked behind packets with holes, longest %0d cycles", latency_count, latency_max);
+    if (latency_count < 5 * rounds)
+      fail($sformatf("%0d plain packets checked in %0d rounds with holes, expected %0d", latency_count, rounds, 5 * rounds));
+  endtask
+
+  // Channels of one engine whose packets take different numbers of staging slots, a host read
+  // while the engine sends 8-byte packets, and a disabling write that also changes the
+  // channel's settings at every cycle offset after a burst.
+  task automatic engine_mixed_widths();
+    int sizes[6] = '{1, 2, 3, 5, 13, 32};
+    int in_units[6] = '{32, 8, 3, 32, 16, 32};
+    int bases[6] = '{0, 32, 44, 60, 92, 112};
+    int slots[6] = '{8, 12, 16, 8, 10, 8};
+    longint idle_wait;
+    longint busy_wait;
+
+    step("256-byte and 8-byte packets of two channels of one engine from 256-byte payloads");
+    setup_channel(0, 0, 32, 32, 0, 8, 1, 1, 16'd1000);
+    setup_channel(0, 1, 32, 1, 32, 8, 1, 1, 16'd2000);
+    add_segment(13, 42, 2'd2, 1, 1, 1, 1, 1, 0, 0);
+    add_segment(14, 43, 2'd2, 1, 1, 1, 1, 1, 0, 1);
+    for (int r = 0; r < 6; r++) begin
+      send(stimulus.tdm_packet(13), 0);
+      send(stimulus.tdm_packet(14), 0);
+      drain();
+    end
+
+    step("six channels at 8 to 256-byte packets among plain packets of all three modes");
+    add_segment(15, 44, 2'd0);
+    add_segment(16, 45, 2'd1);
+    add_segment(17, 46, 2'd2, 1, 0);
+    foreach (sizes[i]) begin
+      setup_channel(0, i, in_units[i], sizes[i], bases[i], slots[i], $urandom_range(1), 1, 16'($urandom()));
+      add_segment(20 + i, 50 + i, 2'd2, 1, 1, 1, $urandom_range(1), 1, 0, i);
+    end
+    for (int r = 0; r < 24; r++) begin
+      foreach (sizes[i])
+        if ($urandom_range(99) < 70)
+          send(stimulus.tdm_packet(20 + i), $urandom_range(3));
+      for (int j = 0; j < 14; j++)
+        send(stimulus.segment_packet($urandom_range(17, 15), $urandom_range(140, 20)),
+             $urandom_range(99) < 50 ? 0 : $urandom_range(6));
+      if (r % 4 == 3) begin
+        wait_sent();
+        wait_core(150);
+      end
+    end
+    drain();
+    for (int i = 0; i < 6; i++)
+      host_check(ADDR_CHANNELS + 20'(32 * i + 'h14));
+
+    // A marker gives the next slot to a waiting host access, so the read waits for at most
+    // one more slot than with the slice idle.
+    step("host read of the mutable state while the engine sends 8-byte packets");
+    setup_channel(0, 0, 32, 1, 0, 12, 1, 1, 16'($urandom()));
+    ahb_access(0, ADDR_MUTABLE + 20'(8 * 15), 0);
+    idle_wait = host_done - host_started;
+    for (int k = 0; k < 9; k++)
+      send(stimulus.tdm_packet(20), 0);
+    wait_sent();
+    wait_core(60);
+    ahb_access(0, ADDR_MUTABLE + 20'(8 * 15), 0);
+    busy_wait = host_done - host_started;
+    $display("host read: %0d cycles idle, %0d while the engine sends", idle_wait, busy_wait);
+    if (busy_wait > idle_wait + 4)
+      fail($sformatf("a host read took %0d cycles while the engine sent 8-byte packets, %0d idle", busy_wait, idle_wait));
+    drain();
+  endtask
+
+  // Engine packets of three beats among 100-byte plain packets on a segment without a control
+  // word. No plain packet can grow, so the egress never runs behind, and every plain packet
+  // leaves at cycle 11: an engine packet may only take a gap that the scheduler opened for it.
+  // A channel is then set up again while payload waits in its ring and its neighbour stays
+  // enabled, which must empty the ring, and a write of CH_CTRL that leaves a channel enabled
+  // must keep it.
+  task automatic engine_beside_plain();
+    longint start;
+    longint starts[$];
+    start = core_cycle;
+    add_segment(11, 40, 2'd0);
+    add_segment(12, 41, 2'd2, 1, 1, 1, 1, 1, 0, 1);
+    setup_channel(0, 0, 32, 16, 0, 12, 1, 1, 16'($urandom()));
+    step("128-byte engine packets among 100-byte plain packets that never grow");
+    latency_max = 0;
+    latency_count = 0;
+    for (int i = 0; i < 48; i++) begin
+      if (i % 6 == 0)
+        send(stimulus.tdm_packet(10), 0);
+      for (int j = 0; j < 8; j++)
+        send(stimulus.segment_packet(11, 100), 0);
+    end
+    drain();
+    engine_starts(start, starts);
+    $display("%0d engine packets, %0d plain packets checked, longest %0d cycles", starts.size(), latency_count,
+             latency_max);
+    if (starts.size() < 14 || latency_count < 300 || latency_max != 11)
+      fail($sformatf("beside %0d engine packets, %0d plain packets left by cycle %0d, expected all at 11",
+                     starts.size(), latency_count, latency_max));
+
+    step("channel set up again with payload in its ring, its neighbour enabled");
+    setup_channel(0, 0, 4, 32, 0, 12, 1, 1, 16'($urandom()));
+    setup_channel(0, 1, 4, 32, 16, 12, 1, 1, 16'($urandom()));
+    for (int i = 0; i < 5; i++)
+      send(stimulus.tdm_packet(10), 0);
+    send(stimulus.tdm_packet(12), 0);
+    drain();
+    setup_channel(0, 0, 4, 32, 0, 12, 1, 1, 16'($urandom()));
+    for (int i = 0; i < 8; i++)
+      send(stimulus.tdm_packet(10), 2);
+    for (int i = 0; i < 7; i++)
+      send(stimulus.tdm_packet(12), 2);
+    drain();
+    for (int c = 0; c < 2; c++)
+      host_check(ADDR_CHANNELS + 20'(32 * c + 'h18));
+
+    // Each channel holds half of a 64-byte packet when its CH_CTRL is written again with the
+    // channel left enabled, which must keep the ring. Channels 2 to 7 are disabled at the end.
+    step("CH_CTRL written again on every channel left enabled, with payload in its ring");
+    for (int c = 0; c < 8; c++) begin
+      add_segment(30 + c, 60 + c, 2'd2, 1, 1, 1, 1, 1, 0, c);
+      setup_channel(0, c, 4, 8, 8 * c, 8, 1, 1, 16'($urandom()));
+    end
+    for (int c = 0; c < 8; c++)
+      send(stimulus.tdm_packet(30 + c), 0);
+    drain();
+    for (int c = 0; c < 8; c++) begin
+      host_write(ADDR_CHANNELS + 20'(32 * c), model.channels[0][c].ctrl_word());
+      host_check(ADDR_CHANNELS + 20'(32 * c + 'h18));
+    end
+    for (int i = 0; i < 3; i++)
+      for (int c = 0; c < 8; c++)
+        send(stimulus.tdm_packet(30 + c), 0);
+    drain();
+    for (int c = 0; c < 8; c++) begin
+      host_check(ADDR_CHANNELS + 20'(32 * c + 'h14));
+      host_check(ADDR_CHANNELS + 20'(32 * c + 'h18));
+    end
+    for (int c = 2; c < 8; c++)
+      host_write(ADDR_CHANNELS + 20'(32 * c), 32'd0);
+  endtask
+
   task automatic test_engine_small();
     int sizes[5] = '{1, 2, 4, 8, 13};
     real rate;
@@ -2076,7 +2480,7 @@ module pws_tb;
   // resize is set. Channel 1 (segment 100) and plain packets of segment 2 run all along. With a
   // stall, out_ready is held low from packet cut until the new label and sizes are written.
   task automatic reconfigure_in_flight(int cut, int delay, bit resize, bit stall, int in_units, int out_units,
-                                       int slots);
+                                       int slots, bit flip = 0);
     pws_channel victim;
     pws_packet burst[$];
     pws_packet last;
@@ -2124,6 +2528,11 @@ module pws_tb;
     // The model takes the disable only once the write has completed, so that it admits every
     // packet of the burst that entered before. The slice admits a first part of those.
     ctrl = victim.ctrl_word() & ~32'd1;
+
+    // With flip, the disabling write also changes rtp_out and the filler byte, which must not
+    // reach a packet that leaves whole.
+    if (flip)
+      ctrl = ctrl ^ 32'h0000_ff02;
     ahb_access(1, ADDR_CHANNELS, ctrl);
     if (host_status != HOST_OKAY)
       fail("write of CH_CTRL disabling channel 0 failed");
@@ -2325,6 +2734,11 @@ module pws_tb;
     reconfigure_in_flight(4, 0, 1, 1, 4, 12, 12);
     reconfigure_in_flight(11, 8, 1, 1, 8, 16, 12);
     reconfigure_in_flight(11, 32, 1, 1, 4, 12, 12);
+
+    step("channel 0 disabled by a write that also changes rtp_out and the filler byte, 8-byte packets");
+    setup_channel(0, 0, 8, 1, 0, 16, 1, 1, 16'd65531);
+    for (int delay = 0; delay <= 12; delay += 2)
+      reconfigure_in_flight(11, delay, 0, 0, 8, 1, 16, 1);
   endtask
 
   // ------------------------------------------------------------------
@@ -3337,12 +3751,17 @@ module pws_tb;
   // ------------------------------------------------------------------
 
   task automatic run_test(string name);
+    int sizes_only;
+    if (!$value$plusargs("sizes_units=%d", sizes_only))
+      sizes_only = 0;
     case (name)
       "workload": test_workload();
       "line_rate": test_line_rate();
       "mixed": test_mixed();
       "engine_rate": test_engine_rate();
       "engine_small": test_engine_small();
+      "engine_sizes": engine_sizes(1, sizes_only);
+      "engine_sizes_small": engine_sizes(0, sizes_only);
       "idle_clocks": test_idle_clocks();
       "filler": test_filler();
       "buffer": test_buffer();
