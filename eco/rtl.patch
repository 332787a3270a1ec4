diff --git a/rtl/pws_ingress.sv b/rtl/pws_ingress.sv
index 7256f4c..e257457 100644
--- a/rtl/pws_ingress.sv
+++ b/rtl/pws_ingress.sv
@@ -1,6 +1,7 @@
 // Ingress register (S0) and start-of-packet scheduler.
 // A slot is every cycle whose closing edge is even. In the cycle before a slot the scheduler
-// gives the slot to an engine marker, the host slot or a first beat, in that order, and a first
+// gives the slot to the host slot, an engine marker or a first beat, in that order, except that a
+// waiting first beat goes ahead of a marker when the last slot taken went to a marker. A first
 // beat gets in_ready only when the FIFO has room and the egress debt is at most one beat at the
 // slot. The debt is charged in the cycle after a start, from the ingress register.
 // out_ready reaches the slot decision straight from the port, so that a stall at the edge that
@@ -97,6 +98,8 @@ module pws_ingress
   logic       charging;
   logic [8:0] addend;
   logic       addend_carry;
+  logic       hole;
+  logic       hole_last;
 
   assign length_high = s0_meta[META_LENGTH_LSB + 6 +: 8];
   assign insert_extra = (s0_meta[META_LENGTH_LSB +: 6] >= 6'd61);
@@ -105,9 +108,14 @@ module pws_ingress
   // 0 mod 64 gets its insert beat from the +1 already. A marker is charged one beat more
   // than its engine packet, because the slot after it may only open once the engine packet
   // is sure to be out. The one beat of slack in the slot rule is for packets that grow.
+  // A cycle inside a packet without a beat (in_valid low) is charged one beat, because the
+  // packet's tail, and any marker taken meanwhile, leaves that much later. It never meets a
+  // packet's own charge, which comes in the cycle after its first beat.
+  assign hole = ~expect_first & ~in_valid;
+
   always_comb begin
     charging = 1'b1;
-    addend_carry = 1'b0;
+    addend_carry = hole_last;
     if (s0_op == OP_PACKET) begin
       addend = {1'b0, length_high};
       addend_carry = insert_extra;
@@ -136,6 +144,7 @@ module pws_ingress
   logic       charge_large;
   logic [1:0] charge_low;
   logic       debt_high;
+  logic [3:0] backlog;
 
   always_comb begin
     if (s0_op == OP_PACKET) begin
@@ -153,32 +162,94 @@ module pws_ingress
 
   // egress_stall_now is the stall at the edge that loads in_ready, which the debt only counts
   // a cycle later. Without it, a packet that entered just after a dip of out_ready found a
-  // backlog of three beats and left at cycle 14.
-  assign debt_high = (debt[8:2] != 7'd0) | charge_large |
-                     ({2'd0, debt[1:0]} + {2'd0, charge_low} + {3'd0, egress_stall} + {3'd0, egress_stall_now} > 4'd3);
+  // backlog of three beats and left at cycle 14. It comes from out_ready across the die, so
+  // a marker's and a first beat's slot are decided for both of its values, and the stall selects
+  // between them last. Synthesis would otherwise fold it into the sum.
+  assign backlog = {2'd0, debt[1:0]} + {2'd0, charge_low} + {3'd0, egress_stall} + {3'd0, hole_last};
+  assign debt_high = (debt[8:2] != 7'd0) | charge_large | (backlog > 4'd3);
 
   // FIFO room for the beats that can still arrive, which are the one in the ingress register,
   // the one transferring now and the one that in_ready would admit next. The slot decision
   // assumes a transfer, which keeps in_valid out of it.
-  logic room;
   logic slot_room;
 
   assign slot_room = (fifo_free > {4'd0, s0_beat_valid} + 5'd1);
-  assign room = transfer ? slot_room : (fifo_free > {4'd0, s0_beat_valid});
 
   // slot decision, in the cycle before the slot
-  logic slot_open;
+  logic marker_last;
   logic marker_take;
   logic host_idle;
   logic host_take;
   logic packet_grant;
   logic first_next;
 
-  assign slot_open = slot_phase & ~core_reset & slot_room & ~debt_high;
-  assign marker_take = slot_open & gap_req;
-  assign host_take = slot_phase & ~core_reset & mu_host_req & host_idle & ~marker_take;
-  assign packet_grant = slot_open & ~gap_req & ~(mu_host_req & host_idle) & in_valid;
+  // An engine may ask for a gap at every slot, so a first beat that waits takes every other
+  // slot from it, as it did when an engine could ask only every fourth cycle. A host access goes
+  // first, so that it never waits for the engine, and its slot needs nothing from out_ready.
+  // A hole in this cycle is charged only in the next, so no marker is taken in it.
   assign first_next = transfer ? in_eop : expect_first;
+  logic slot_open_calm;
+  logic slot_open_stall;
+  logic host_block;
+  logic marker_want;
+  logic grant_want;
+  logic grant_first_want;
+  assign slot_open_calm = slot_phase & ~core_reset & slot_room & ~debt_high;
+  assign slot_open_stall = slot_open_calm & (backlog != 4'd3);
+  assign host_block = mu_host_req & host_idle;
+  assign host_take = slot_phase & ~core_reset & host_block;
+
+  // in_valid and in_eop come from the port, as late as out_ready, so the wishes are formed from
+  // registers for each of their values and the ports select among them last. With in_valid low
+  // the cycle is a hole unless a first beat is expected, and nothing yields to a beat. With it
+  // high, in_ready decides the transfer, and first_next is ready ? in_eop : expect_first.
+  logic first_eop;
+  logic first_mid;
+  assign first_eop = ready | expect_first;
+  assign first_mid = ~ready & expect_first;
+  (* keep *) logic want_idle;
+  (* keep *) logic want_eop;
+  (* keep *) logic want_mid;
+  (* keep *) logic grant_eop;
+  (* keep *) logic grant_mid;
+  (* keep *) logic grant_first_eop;
+  (* keep *) logic grant_first_mid;
+  assign want_idle = gap_req & expect_first & ~host_block;
+  assign want_eop = gap_req & ~(marker_last & first_eop) & ~host_block;
+  assign want_mid = gap_req & ~(marker_last & first_mid) & ~host_block;
+  assign grant_eop = (~gap_req | (marker_last & first_eop)) & ~host_block;
+  assign grant_mid = (~gap_req | (marker_last & first_mid)) & ~host_block;
+  assign grant_first_eop = grant_eop & first_eop;
+  assign grant_first_mid = grant_mid & first_mid;
+  assign marker_want = in_valid ? (in_eop ? want_eop : want_mid) : want_idle;
+  assign grant_want = in_valid & (in_eop ? grant_eop : grant_mid);
+  assign grant_first_want = in_valid & (in_eop ? grant_first_eop : grant_first_mid);
+
+  // The terms below are kept as nets, so that synthesis cannot fold the late stall back into the
+  // logic ahead of them. A marker and a first beat never share a slot, nor does either share one
+  // with a host access.
+  (* keep *) logic marker_calm;
+  (* keep *) logic marker_stall;
+  (* keep *) logic grant_calm;
+  (* keep *) logic grant_stall;
+  (* keep *) logic grant_first_calm;
+  (* keep *) logic grant_first_stall;
+  logic grant_first;
+  assign marker_calm = slot_open_calm & marker_want;
+  assign marker_stall = slot_open_stall & marker_want;
+  assign grant_calm = slot_open_calm & grant_want;
+  assign grant_stall = slot_open_stall & grant_want;
+  assign grant_first_calm = slot_open_calm & grant_first_want;
+  assign grant_first_stall = slot_open_stall & grant_first_want;
+  assign marker_take = egress_stall_now ? marker_stall : marker_calm;
+  assign packet_grant = egress_stall_now ? grant_stall : grant_calm;
+  assign grant_first = egress_stall_now ? grant_first_stall : grant_first_calm;
+
+  // FIFO room for in_ready after a beat that is not a first beat, for each value of in_valid.
+  (* keep *) logic room_beat;
+  (* keep *) logic room_idle;
+  assign room_beat = ready ? slot_room : (fifo_free > {4'd0, s0_beat_valid});
+  assign room_idle = fifo_free > {4'd0, s0_beat_valid};
 
   // in_ready comes straight from this register. The reset synchronizer clears it at once,
   // which refuses the port during a core reset without a gate behind the register.
@@ -188,19 +259,27 @@ module pws_ingress
     end else if (core_reset) begin
       ready <= 1'b0;
     end else begin
-      ready <= first_next ? packet_grant : room;
+      ready <= first_next ? packet_grant : (in_valid ? room_beat : room_idle);
     end
   end
 
   always_ff @(posedge core_clk_root) begin
     if (core_reset) begin
       expect_first <= 1'b1;
+      marker_last <= 1'b0;
       marker_slot <= 1'b0;
+      hole_last <= 1'b0;
       host_slot <= 1'b0;
       host_idle <= 1'b1;
     end else begin
       expect_first <= first_next;
+      hole_last <= hole;
       marker_slot <= marker_take;
+      if (marker_take) begin
+        marker_last <= 1'b1;
+      end else if (grant_first | host_take) begin
+        marker_last <= 1'b0;
+      end
       host_slot <= host_take;
       if (host_take) begin
         host_idle <= 1'b0;
@@ -210,8 +289,11 @@ module pws_ingress
     end
   end
 
+  // The size is taken at every slot that an engine asks for, so that its enable waits for no
+  // port. It is read only while the marker is in the ingress register, two cycles after the slot
+  // decision that took it, and the next slot decision loads it only at the end of that cycle.
   always_ff @(posedge core_clk_root) begin
-    if (marker_take) begin
+    if (slot_phase & gap_req) begin
       marker_beats <= gap_beats;
     end
   end
diff --git a/rtl/pws_repack.sv b/rtl/pws_repack.sv
index 8d2fb08..1faddf9 100644
--- a/rtl/pws_repack.sv
+++ b/rtl/pws_repack.sv
@@ -177,10 +177,12 @@ module pws_repack
   logic [5:0]                   clear_index;
   logic [ENGINES-1:0]           engine_clear;
 
+  logic [ENGINES-1:0]           request_valid;
+  logic [ENGINES-1:0][2:0]      request_beats;
+  logic [ENGINES-1:0]           request_next_valid;
+  logic [ENGINES-1:0][2:0]      request_next_beats;
+  logic [ENGINES-1:0]           marker_grant;
   logic [ENGINES-1:0]           packet_valid;
-  logic [ENGINES-1:0][2:0]      packet_beats;
-  logic [ENGINES-1:0]           waiting_valid;
-  logic [ENGINES-1:0][2:0]      waiting_beats;
   logic [ENGINES-1:0]           packet_first;
   logic [ENGINES-1:0]           packet_last;
   logic [ENGINES-1:0][6:0]      packet_last_bytes;
@@ -282,10 +284,12 @@ module pws_repack
     .release_valid(release_valid),
     .release_channel(release_channel),
     .ts_now(ts_now),
+    .request_valid(request_valid),
+    .request_beats(request_beats),
+    .request_next_valid(request_next_valid),
+    .request_next_beats(request_next_beats),
+    .marker_grant(marker_grant),
     .packet_valid(packet_valid),
-    .packet_beats(packet_beats),
-    .waiting_valid(waiting_valid),
-    .waiting_beats(waiting_beats),
     .packet_first(packet_first),
     .packet_last(packet_last),
     .packet_last_bytes(packet_last_bytes),
@@ -338,29 +342,30 @@ module pws_repack
       eng_cfg_rdata <= read_hold;
   end
 
-  // Gap requests, one engine at a time until the scheduler takes it. An engine has up
-  // to two finished packets (send area, then fill area), and either may hold a marker.
-  logic                      gap_hold;
+  // Gap requests, one engine at a time until the scheduler takes it. Each engine offers the
+  // oldest of its finished packets without a marker, and the one behind it.
+  logic                      gap_taken;
   logic [2:0]                gap_engine;
   logic [2:0]                gap_turn;
-  logic [ENGINES-1:0][1:0]   marked;
   logic [ENGINES-1:0]        gap_wanted;
   logic [ENGINES-1:0][2:0]   gap_wanted_beats;
   logic                      gap_pick_valid;
   logic [2:0]                gap_pick;
-
   logic [2:0]                gap_pick_beats;
 
+  assign gap_taken = gap_req && gap_ack;
+
   // lowest engine at or above the turn, else the lowest below it
   always_comb begin
     for (int e = 0; e < ENGINES; e++) begin
-      if (marked[e] == 2'd0) begin
-        gap_wanted[e] = packet_valid[e] || waiting_valid[e];
-        gap_wanted_beats[e] = packet_valid[e] ? packet_beats[e] : waiting_beats[e];
+      if (gap_taken && gap_engine == 3'(e)) begin
+        gap_wanted[e] = request_next_valid[e];
+        gap_wanted_beats[e] = request_next_beats[e];
       end else begin
-        gap_wanted[e] = (marked[e] == 2'd1) && packet_valid[e] && waiting_valid[e];
-        gap_wanted_beats[e] = waiting_beats[e];
+        gap_wanted[e] = request_valid[e];
+        gap_wanted_beats[e] = request_beats[e];
       end
+      marker_grant[e] = gap_taken && gap_engine == 3'(e);
     end
     gap_pick_valid = gap_wanted != '0;
     gap_pick = '0;
@@ -379,37 +384,32 @@ module pws_repack
     end
   end
 
-  // Markers in the order the scheduler took them: two finished packets per engine, and
+  // Markers in the order the scheduler took them: eight finished packets per engine, and
   // one more whose last beat waits in the output register.
-  localparam int MARKERS = 2 * ENGINES + 1;
+  localparam int MARKERS = 9 * ENGINES;
+  localparam int MARKER_BITS = $clog2(MARKERS + 1);
 
-  logic [MARKERS-1:0][2:0] marker_engine;
-  logic [3:0]              marker_count;
-  logic [2:0]              head;
-  logic                    marker_push;
-  logic                    marker_pop;
+  logic [MARKERS-1:0][2:0]  marker_engine;
+  logic [MARKER_BITS-1:0]   marker_count;
+  logic [2:0]               head;
+  logic                     marker_push;
+  logic                     marker_pop;
 
   assign head = marker_engine[0];
-  assign marker_push = gap_req && gap_ack;
+  assign marker_push = gap_taken;
 
-  // gap_req stays low for a cycle after each gap_ack, so a scheduler that looks at a
-  // registered copy of it never takes the same packet twice
+  // The scheduler takes a marker only in a slot and acknowledges it in the cycle after,
+  // which is never a slot. The next request is registered at that edge, so gap_req may
+  // stay high from one slot to the next without the same packet being taken twice.
   always_ff @(posedge clk_buffer) begin
     if (core_reset) begin
       gap_req <= 1'b0;
-      gap_hold <= 1'b0;
       gap_turn <= '0;
       gap_engine <= '0;
       gap_beats <= '0;
-    end else if (gap_req) begin
-      if (gap_ack) begin
-        gap_req <= 1'b0;
-        gap_hold <= 1'b1;
-      end
-    end else begin
-      gap_hold <= 1'b0;
-      if (!gap_hold && gap_pick_valid) begin
-        gap_req <= 1'b1;
+    end else if (!gap_req || gap_ack) begin
+      gap_req <= gap_pick_valid;
+      if (gap_pick_valid) begin
         gap_turn <= (int'(gap_pick) == ENGINES - 1) ? 3'd0 : gap_pick + 3'd1;
         gap_engine <= gap_pick;
         gap_beats <= gap_pick_beats;
@@ -437,17 +437,9 @@ module pws_repack
   always_ff @(posedge clk_buffer) begin
     if (core_reset) begin
       marker_count <= '0;
-      for (int e = 0; e < ENGINES; e++)
-        marked[e] <= 2'd0;
       out_loaded <= 1'b0;
     end else begin
-      marker_count <= marker_count + 4'(marker_push) - 4'(marker_pop);
-      for (int e = 0; e < ENGINES; e++) begin
-        if (marker_push && gap_engine == 3'(e) && !(packet_shift[e] && packet_last[e]))
-          marked[e] <= marked[e] + 2'd1;
-        else if (!(marker_push && gap_engine == 3'(e)) && packet_shift[e] && packet_last[e])
-          marked[e] <= marked[e] - 2'd1;
-      end
+      marker_count <= marker_count + MARKER_BITS'(marker_push) - MARKER_BITS'(marker_pop);
       if (load)
         out_loaded <= 1'b1;
       else if (take)
@@ -461,7 +453,7 @@ module pws_repack
 
   always_ff @(posedge clk_buffer) begin
     for (int i = 0; i < MARKERS; i++) begin
-      if (marker_push && (4'(i) == marker_count - 4'(marker_pop)))
+      if (marker_push && (MARKER_BITS'(i) == marker_count - MARKER_BITS'(marker_pop)))
         marker_engine[i] <= gap_engine;
       else if (marker_pop)
         marker_engine[i] <= marker_shifted[i + 1];
@@ -534,6 +526,6 @@ module pws_repack
 
   assign busy_buffer = buffer_busy || (busy_engine != '0) || repack_ahead || (repack_waiting != '0) ||
                        eng_cfg_req || config_pending || config_reading || config_returning || eng_cfg_done ||
-                       gap_req || gap_hold || (marker_count != '0) || out_loaded;
+                       gap_req || (marker_count != '0) || out_loaded;
 
 endmodule
diff --git a/rtl/pws_repack_engine.sv b/rtl/pws_repack_engine.sv
index 9e677c3..b2b3c18 100644
--- a/rtl/pws_repack_engine.sv
+++ b/rtl/pws_repack_engine.sv
@@ -1,9 +1,11 @@
 // Repacketizer engine with eight channels.
-// A walker turns a channel's stream position into 16-byte buffer reads or filler at
-// 8 bytes a cycle, and the data lands in the fill area in 8-byte units. A finished fill
-// moves with its header to the send area, which is read out a beat at a time while the
-// unit top puts the header in front. Both areas' packets may hold gap markers, so the
-// next fill goes on while a finished packet waits for its gap.
+// A walker turns a channel's stream position into 16-byte buffer reads or filler at 8 bytes a
+// cycle, and the data lands in the fill area in 8-byte units. Both staging areas are cut into four
+// beat slots, and a packet takes one, two or all four of them by its payload size, so up to eight
+// short packets wait at once, each with its own header and its own gap marker. A ring of eight
+// entries keeps them in fill order: a landed packet moves to the same slots of the send area once
+// those are free, and the send area is read out a beat at a time while the unit top puts the
+// header in front.
 module pws_repack_engine
   import pws_pkg::*;
 (
@@ -44,10 +46,13 @@ module pws_repack_engine
 
   input  logic [31:0]          ts_now,
 
+  output logic                 request_valid,
+  output logic [2:0]           request_beats,
+  output logic                 request_next_valid,
+  output logic [2:0]           request_next_beats,
+  input  logic                 marker_grant,
+
   output logic                 packet_valid,
-  output logic [2:0]           packet_beats,
-  output logic                 waiting_valid,
-  output logic [2:0]           waiting_beats,
   output logic                 packet_first,
   output logic                 packet_last,
   output logic [6:0]           packet_last_bytes,
@@ -62,7 +67,9 @@ module pws_repack_engine
 
   typedef struct packed {
     logic [2:0] channel;
+    logic [2:0] entry;
     logic       filler;
+    logic [7:0] filler_byte;
     logic [1:0] macro;
     logic [7:0] row;
     logic       low_only;
@@ -114,9 +121,22 @@ module pws_repack_engine
     cleared = valid && target[channel];
   endfunction
 
+  // beat slots of each channel's packet (0 one, 1 two, 2 all four) and its beats, kept in
+  // registers a cycle behind the channel registers, long before a newly written channel fills
+  logic [7:0][1:0] ch_width;
+  logic [7:0][2:0] ch_out_beats;
+
+  always_ff @(posedge clk) begin
+    for (int c = 0; c < 8; c++) begin
+      ch_width[c] <= (ch_out_units[c] <= 6'd8) ? 2'd0 : (ch_out_units[c] <= 6'd16) ? 2'd1 : 2'd2;
+      ch_out_beats[c] <= 3'(((ch_rtp[c] ? 9'd19 : 9'd7) + {ch_out_units[c], 3'b000}) >> 6) + 3'd1;
+    end
+  end
+
   // walker
   logic        walk_active;
   logic [2:0]  walk_channel;
+  logic [2:0]  walk_entry;
   logic [3:0]  walk_slot;
   logic [6:0]  walk_offset;
   logic [7:0]  walk_row;
@@ -129,11 +149,11 @@ module pws_repack_engine
   logic [4:0]  walk_slots;
   logic [7:0]  walk_base_row;
 
-  // Four entries, so that the walker keeps going while row writes hold every macro. One
-  // 256-byte incoming payload blocks reads for four cycles, and two back to back block them
-  // for four, leave two free and block four more. With two entries the walker lost two cycles
-  // at each payload, and with three it lost two at each pair.
-  localparam int QUEUE_DEPTH = 4;
+  // Six entries, so that the walker keeps going while row writes hold every macro. One
+  // 256-byte incoming payload blocks reads for four cycles of its six, which leaves room for
+  // two reads where the walker makes three, so each payload of a back-to-back run leaves the
+  // queue one entry fuller. Four payloads back to back need six entries.
+  localparam int QUEUE_DEPTH = 6;
   localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
 
   operation_t            queue [QUEUE_DEPTH];
@@ -143,6 +163,7 @@ module pws_repack_engine
 
   logic        walk_kill;
   logic        emit;
+  logic        walk_handover;
   logic [7:0]  units_left;
   logic        filler_now;
   logic        two;
@@ -171,8 +192,14 @@ module pws_repack_engine
   assign following_row = slot_end ? following_slot_row :
                          (row_cross ? walk_row + {3'b000, walk_slots} : walk_row);
 
+  // A last op of one unit needs no skip cycle after it, so the next fill starts in its cycle.
+  // One unit left means a single-unit op, so no arithmetic of the walker sits in front of start.
+  assign walk_handover = emit && (walk_remaining == 6'd1);
+
   assign operation.channel = walk_channel;
+  assign operation.entry = walk_entry;
   assign operation.filler = filler_now;
+  assign operation.filler_byte = ch_filler[walk_channel];
   assign operation.macro = walk_offset[2:1];
   assign operation.row = walk_row;
   assign operation.low_only = walk_offset[0] && !filler_now;
@@ -181,12 +208,36 @@ module pws_repack_engine
   assign operation.slot_end = slot_end;
   assign operation.fill_end = fill_end;
 
+  // packet entries in fill order
+  localparam int ENTRIES = 8;
+
+  logic [3:0]              alloc_ptr;
+  logic [3:0]              copy_ptr;
+  logic [3:0]              mark_ptr;
+  logic [3:0]              out_ptr;
+  logic [3:0]              entry_count;
+  logic [ENTRIES-1:0]      entry_used;
+  logic [ENTRIES-1:0]      entry_assured;
+  logic [ENTRIES-1:0]      entry_landed;
+  logic [ENTRIES-1:0]      entry_dead;
+  logic [ENTRIES-1:0][1:0] entry_base;
+  logic [ENTRIES-1:0][3:0] entry_slots;
+  logic [ENTRIES-1:0][2:0] entry_channel;
+  logic [ENTRIES-1:0][2:0] entry_beats;
+  logic [3:0]              fill_busy;
+
+  // Fill slots of the entry that moves to the send area next, which later fills have already
+  // claimed. They stay busy when that entry moves, because they now hold the later fills.
+  logic [3:0]              through_claimed;
+  logic [3:0]              send_busy;
+  logic [1:0]              alloc_base;
+
+  always_comb begin
+    for (int k = 0; k < ENTRIES; k++)
+      entry_used[k] = {1'b0, 3'(k) - out_ptr[2:0]} < entry_count;
+  end
+
   // fill start
-  logic [QUEUE_DEPTH+2:0] landing_ends;
-  logic        landing_any;
-  logic        landing_two;
-  logic        fill_area_full;
-  logic        send_valid;
   logic        start_room;
   logic [7:0]  start_candidates;
   logic        start;
@@ -194,42 +245,78 @@ module pws_repack_engine
   logic [2:0]  pick_channel;
   logic        start_valid;
   logic [2:0]  start_channel;
+  logic [1:0]  start_width;
   logic [2:0]  start_turn;
-
-  // last operations of earlier fills that are still on their way to the fill area
+  logic [1:0]  start_base;
+  logic [3:0]  start_slots;
+  logic [1:0]  start_step;
+  logic        start_same;
+  logic        copy_open;
+  logic        copy_through;
+  logic [2:0]  copy_entry;
+  logic [3:0]  copy_slots;
+
+  // A two-slot packet starts at an even slot and a four-slot one at slot 0, so a slot may be
+  // skipped for one round.
   always_comb begin
-    for (int i = 0; i < QUEUE_DEPTH; i++)
-      landing_ends[i] = (COUNT_BITS'(i) < queue_count) && queue[i].fill_end;
-    for (int i = 0; i < 3; i++)
-      landing_ends[QUEUE_DEPTH + i] = tag_valid[i] && tag[i].fill_end;
-    landing_any = landing_ends != '0;
-    landing_two = 1'b0;
-    for (int i = 0; i < QUEUE_DEPTH + 3; i++) begin
-      for (int j = i + 1; j < QUEUE_DEPTH + 3; j++)
-        landing_two = landing_two || (landing_ends[i] && landing_ends[j]);
-    end
+    case (start_width)
+      2'd0: begin
+        start_base = alloc_base;
+        start_slots = 4'b0001 << alloc_base;
+        start_step = 2'd1;
+      end
+      2'd1: begin
+        start_base = {alloc_base[1] ^ alloc_base[0], 1'b0};
+        start_slots = alloc_base[1] ^ alloc_base[0] ? 4'b1100 : 4'b0011;
+        start_step = 2'd2;
+      end
+      default: begin
+        start_base = 2'd0;
+        start_slots = 4'b1111;
+        start_step = 2'd0;
+      end
+    endcase
   end
 
-  // A fill may start while an earlier one still lands only if the send area is free,
-  // because that earlier fill must move out of the fill area before this one writes.
-  assign start_room = landing_any ? (!landing_two && !fill_area_full && !send_valid) :
-                                    (!fill_area_full || !send_valid);
+  // A fill may also start on the slots of the next entry to move to the send area, once that
+  // entry's send slots are free: its last op lands ahead of this fill's first, and it moves out
+  // at the edge at which that first op is written.
+  assign copy_through = copy_open && (entry_dead[copy_entry] || ((send_busy & copy_slots) == '0));
+  assign start_room = ((fill_busy & start_slots & ~(copy_through ? (copy_slots & ~through_claimed) : 4'd0)) == '0) &&
+                      !entry_count[3];
+  assign start = start_valid && ch_ready[start_channel] && (!walk_active || walk_handover) && start_room &&
+                 !clear_valid;
+  assign start_same = walk_active && (walk_channel == start_channel);
 
   // The next channel is picked a cycle ahead: the lowest ready one at or above the turn,
   // else the lowest below it. Its ready bit is checked again at the start, because the
-  // pick may predate the fill that used up its payload.
-  always_comb begin
-    start_candidates = ch_ready & ~(clear_valid ? config_channel_select : 8'd0);
-    pick_valid = start_candidates != '0;
-    pick_channel = '0;
+  // pick may predate the fill that used up its payload. The turn moves with a start in
+  // this cycle, so that back-to-back starts still go round the channels.
+  // Both picks, for the turn after a start in this cycle and for the turn as it stands, are
+  // made from registers, and start only selects one of them, because start comes late.
+  function automatic logic [2:0] pick_from(input logic [7:0] candidates, input logic [2:0] turn);
+    logic [2:0] picked;
+    picked = '0;
     for (int c = 7; c >= 0; c--) begin
-      if (start_candidates[c] && 3'(c) < start_turn)
-        pick_channel = 3'(c);
+      if (candidates[c] && 3'(c) < turn)
+        picked = 3'(c);
     end
     for (int c = 7; c >= 0; c--) begin
-      if (start_candidates[c] && 3'(c) >= start_turn)
-        pick_channel = 3'(c);
+      if (candidates[c] && 3'(c) >= turn)
+        picked = 3'(c);
     end
+    return picked;
+  endfunction
+
+  logic [2:0] pick_after_start;
+  logic [2:0] pick_standing;
+
+  always_comb begin
+    start_candidates = ch_ready & ~(clear_valid ? config_channel_select : 8'd0);
+    pick_valid = start_candidates != '0;
+    pick_after_start = pick_from(start_candidates, start_channel + 3'd1);
+    pick_standing = pick_from(start_candidates, start_turn);
+    pick_channel = start ? pick_after_start : pick_standing;
   end
 
   always_ff @(posedge clk) begin
@@ -241,10 +328,9 @@ module pws_repack_engine
 
   always_ff @(posedge clk) begin
     start_channel <= pick_channel;
+    start_width <= start ? ch_width[pick_after_start] : ch_width[pick_standing];
   end
 
-  assign start = start_valid && ch_ready[start_channel] && !walk_active && start_room && !clear_valid;
-
   always_ff @(posedge clk) begin
     if (reset) begin
       walk_active <= 1'b0;
@@ -261,15 +347,18 @@ module pws_repack_engine
     end
   end
 
+  // A start that follows the same channel's last op takes the position that op leaves,
+  // because the channel's read position is written at the same edge.
   always_ff @(posedge clk) begin
     if (start) begin
       walk_channel <= start_channel;
-      walk_slot <= ch_read_slot[start_channel];
-      walk_offset <= ch_read_offset[start_channel];
-      walk_row <= ch_read_row[start_channel];
-      walk_slot_row <= ch_slot_row[start_channel];
+      walk_entry <= alloc_ptr[2:0];
+      walk_slot <= start_same ? (slot_end ? following_slot : walk_slot) : ch_read_slot[start_channel];
+      walk_offset <= start_same ? following_offset : ch_read_offset[start_channel];
+      walk_row <= start_same ? following_row : ch_read_row[start_channel];
+      walk_slot_row <= start_same ? (slot_end ? following_slot_row : walk_slot_row) : ch_slot_row[start_channel];
       walk_remaining <= ch_out_units[start_channel];
-      walk_position <= '0;
+      walk_position <= {start_base, 3'b000};
       walk_filler_slots <= ch_filler_slots[start_channel];
       walk_in_units <= ch_in_units[start_channel];
       walk_slots <= ch_slots[start_channel];
@@ -286,44 +375,50 @@ module pws_repack_engine
     end
   end
 
-  // operation queue; the head is the read request
-  logic       pop;
-  operation_t            queue_next [QUEUE_DEPTH];
-  logic [COUNT_BITS-1:0] queue_count_next;
-
-  assign pop = (queue_count != '0) && (queue[0].filler || read_grant);
-  assign read_valid = (queue_count != '0) && !queue[0].filler;
+  // Operation queue; the head is the read request. An op of a channel that is cleared while it
+  // waits is marked and leaves at the head without a read, so that the clear reaches each entry
+  // on its own and no compaction sits behind the clear.
+  logic                   pop;
+  logic [QUEUE_DEPTH-1:0] queue_killed;
+  operation_t             queue_next [QUEUE_DEPTH];
+  logic [QUEUE_DEPTH-1:0] queue_killed_next;
+  logic [COUNT_BITS-1:0]  queue_count_next;
+
+  assign pop = (queue_count != '0) && (queue[0].filler || queue_killed[0] || read_grant);
+  assign read_valid = (queue_count != '0) && !queue[0].filler && !queue_killed[0];
   assign read_macro = queue[0].macro;
   assign read_row = queue[0].row;
 
   always_comb begin
-    operation_t            kept [QUEUE_DEPTH + 1];
-    logic [COUNT_BITS-1:0] count;
-    for (int i = 0; i < QUEUE_DEPTH; i++)
-      kept[i] = queue[i];
-    kept[QUEUE_DEPTH] = operation;
-    count = '0;
+    logic [COUNT_BITS-1:0] kept_count;
+    kept_count = queue_count - COUNT_BITS'(pop);
     for (int i = 0; i < QUEUE_DEPTH; i++) begin
-      if (COUNT_BITS'(i) < queue_count && !(pop && i == 0) &&
-          !cleared(queue[i].channel, clear_valid, config_channel_select)) begin
-        kept[count] = queue[i];
-        count = count + 1'b1;
+      if (pop && i + 1 < QUEUE_DEPTH) begin
+        queue_next[i] = queue[i + 1];
+        queue_killed_next[i] = queue_killed[i + 1] || cleared(queue[i + 1].channel, clear_valid, config_channel_select);
+      end else if (pop) begin
+        queue_next[i] = queue[i];
+        queue_killed_next[i] = 1'b0;
+      end else begin
+        queue_next[i] = queue[i];
+        queue_killed_next[i] = queue_killed[i] || cleared(queue[i].channel, clear_valid, config_channel_select);
+      end
+      if (emit && COUNT_BITS'(i) == kept_count) begin
+        queue_next[i] = operation;
+        queue_killed_next[i] = 1'b0;
       end
     end
-    if (emit) begin
-      kept[count] = operation;
-      count = count + 1'b1;
-    end
-    for (int i = 0; i < QUEUE_DEPTH; i++)
-      queue_next[i] = kept[i];
-    queue_count_next = count;
+    queue_count_next = kept_count + COUNT_BITS'(emit);
   end
 
   always_ff @(posedge clk) begin
-    if (reset)
+    if (reset) begin
       queue_count <= '0;
-    else
+      queue_killed <= '0;
+    end else begin
       queue_count <= queue_count_next;
+      queue_killed <= queue_killed_next;
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -335,8 +430,10 @@ module pws_repack_engine
   // stops an op once it has read the buffer, so a fill whose last read is out is
   // certain to finish and may ask for its gap.
   logic pop_kept;
+  logic assure;
 
-  assign pop_kept = pop && !cleared(queue[0].channel, clear_valid, config_channel_select);
+  assign pop_kept = pop && !queue_killed[0] && !cleared(queue[0].channel, clear_valid, config_channel_select);
+  assign assure = pop_kept && queue[0].fill_end;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -370,7 +467,7 @@ module pws_repack_engine
 
   assign land = tag_valid[2];
   assign chunk = read_data[tag[2].macro];
-  assign filler_word = {8{ch_filler[tag[2].channel]}};
+  assign filler_word = {8{tag[2].filler_byte}};
   assign first_unit = tag[2].filler ? filler_word : (tag[2].low_only ? chunk[63:0] : chunk[127:64]);
   assign second_unit = tag[2].filler ? filler_word : chunk[63:0];
   assign lane_even = tag[2].position[0] ? second_unit : first_unit;
@@ -401,149 +498,242 @@ module pws_repack_engine
     assign fill_unit[k] = unit_data;
   end
 
-  // header values taken when the fill ends
-  logic        fill_done;
-  logic        copy;
-  logic [8:0]  fill_length;
-  logic [15:0] fill_seq;
-  logic [31:0] fill_time;
-  logic        fill_l;
-  logic        fill_r;
-  logic [19:0] fill_label;
-  logic [6:0]  fill_pt;
-  logic [31:0] fill_ssrc;
-  logic        fill_rtp;
-  logic [15:0] fill_next_hop;
+  // Header values of each entry are taken when the fill's last read is granted. A clear after
+  // that no longer discards the packet, so a disabling write that also changes the channel's
+  // settings must not reach it, and its last ops still land three cycles later.
+  logic       fill_done;
+  logic [2:0] done_entry;
+  logic [2:0] assure_channel;
 
   assign fill_done = land && tag[2].fill_end;
-  assign copy = fill_area_full && !send_valid;
+  assign done_entry = tag[2].entry;
+  assign assure_channel = queue[0].channel;
 
-  always_ff @(posedge clk) begin
-    if (reset)
-      fill_area_full <= 1'b0;
-    else
-      fill_area_full <= (fill_area_full && !copy) || fill_done;
-  end
+  typedef struct packed {
+    logic [8:0]  length;
+    logic [15:0] seq;
+    logic [31:0] time_stamp;
+    logic        l;
+    logic        r;
+    logic [19:0] label;
+    logic [6:0]  pt;
+    logic [31:0] ssrc;
+    logic        rtp;
+    logic [15:0] next_hop;
+  } header_t;
+
+  header_t fill_header;
+  header_t header [ENTRIES];
+
+  assign fill_header = '{
+    length: (ch_rtp[assure_channel] ? 9'd20 : 9'd8) + {ch_out_units[assure_channel], 3'b000},
+    seq: ch_tx_next[assure_channel],
+    time_stamp: ts_now,
+    l: ch_last_l[assure_channel],
+    r: ch_last_r[assure_channel],
+    label: ch_label[assure_channel],
+    pt: ch_pt[assure_channel],
+    ssrc: ch_ssrc[assure_channel],
+    rtp: ch_rtp[assure_channel],
+    next_hop: ch_next_hop[assure_channel]
+  };
+
+  for (genvar k = 0; k < ENTRIES; k++) begin : u_header
+    logic    header_clk;
+    header_t header_data;
 
-  always_ff @(posedge clk) begin
-    if (fill_done) begin
-      fill_length <= (ch_rtp[tag[2].channel] ? 9'd20 : 9'd8) + {ch_out_units[tag[2].channel], 3'b000};
-      fill_seq <= ch_tx_next[tag[2].channel];
-      fill_time <= ts_now;
-      fill_l <= ch_last_l[tag[2].channel];
-      fill_r <= ch_last_r[tag[2].channel];
-      fill_label <= ch_label[tag[2].channel];
-      fill_pt <= ch_pt[tag[2].channel];
-      fill_ssrc <= ch_ssrc[tag[2].channel];
-      fill_rtp <= ch_rtp[tag[2].channel];
-      fill_next_hop <= ch_next_hop[tag[2].channel];
-    end
-  end
+    pws_clock_gate u_gate (
+      .clk(clk),
+      .enable(assure && (queue[0].entry == 3'(k))),
+      .test_enable(test_enable),
+      .gated_clk(header_clk)
+    );
 
-  // send area: the payload, read out a beat at a time
-  logic [31:0]   label_entry;
-  logic [31:0]   control_word;
-  logic [95:0]   rtp_header;
-  logic [2047:0] payload;
-  logic          copy_rtp;
-  logic [8:0]    length_less;
-  logic [2047:0] send_data;
-  logic          send_clk;
-  logic [2:0]    send_left;
-  logic [2:0]    send_beat;
-
-  assign label_entry = {fill_label, 3'b000, 1'b1, 8'hff};
-  assign control_word = {4'b0000, fill_l, fill_r, 2'b00, 2'b00, 6'b000000, fill_seq};
-  assign rtp_header = {8'h80, 1'b0, fill_pt, fill_seq, fill_time, fill_ssrc};
-  assign copy_rtp = fill_rtp;
-  assign length_less = fill_length - 9'd1;
+    always_ff @(posedge header_clk) begin
+      header_data <= fill_header;
+    end
 
-  always_comb begin
-    for (int k = 0; k < 32; k++)
-      payload[2047 - 64*k -: 64] = fill_unit[k];
+    assign header[k] = header_data;
   end
 
-  pws_clock_gate u_send_gate (
-    .clk(clk),
-    .enable(copy),
-    .test_enable(test_enable),
-    .gated_clk(send_clk)
-  );
-
-  // The send area holds the payload inverted. The kit's flops have only an inverted
-  // output, so this saves an inverter per bit on the copy and on the beat select.
-  always_ff @(posedge send_clk) begin
-    send_data <= ~payload;
-  end
+  // entry bookkeeping
+  logic [2:0] mark_entry;
+  logic [2:0] mark_following;
+  logic [2:0] out_entry;
+  logic       copy;
+  logic       copy_skip;
+  logic       mark_open;
+  logic       mark_skip;
+  logic       out_open;
+  logic       out_skip;
+  logic       send_done;
+
+  assign copy_entry = copy_ptr[2:0];
+  assign mark_entry = mark_ptr[2:0];
+  assign mark_following = mark_ptr[2:0] + 3'd1;
+  assign out_entry = out_ptr[2:0];
+
+  // Entries pass to the send area in order, and an entry whose fill a clear stopped is passed
+  // over by every pointer in turn.
+  assign copy_open = copy_ptr != alloc_ptr;
+  assign copy_slots = entry_slots[copy_entry];
+  assign copy_skip = copy_open && entry_dead[copy_entry];
+  assign copy = copy_open && !entry_dead[copy_entry] && entry_landed[copy_entry] &&
+                ((send_busy & copy_slots) == '0);
+
+  assign mark_open = mark_ptr != alloc_ptr;
+  assign mark_skip = mark_open && entry_dead[mark_entry];
+  assign request_valid = mark_open && entry_assured[mark_entry] && !entry_dead[mark_entry];
+  assign request_beats = entry_beats[mark_entry];
+  assign request_next_valid = request_valid && (mark_ptr + 4'd1 != alloc_ptr) &&
+                              entry_assured[mark_following] && !entry_dead[mark_following];
+  assign request_next_beats = entry_beats[mark_following];
+
+  assign out_open = out_ptr != copy_ptr;
+  assign out_skip = out_open && (out_ptr != mark_ptr) && entry_dead[out_entry];
+  assign send_done = packet_shift && packet_last;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      send_valid <= 1'b0;
-    end else if (copy) begin
-      send_valid <= 1'b1;
-    end else if (packet_shift && send_left == 3'd1) begin
-      send_valid <= 1'b0;
+      alloc_ptr <= '0;
+      copy_ptr <= '0;
+      mark_ptr <= '0;
+      out_ptr <= '0;
+      alloc_base <= '0;
+      entry_count <= '0;
+      fill_busy <= '0;
+      through_claimed <= '0;
+      send_busy <= '0;
+      entry_assured <= '0;
+      entry_landed <= '0;
+      entry_dead <= '0;
+    end else begin
+      if (start) begin
+        alloc_ptr <= alloc_ptr + 4'd1;
+        alloc_base <= start_base + start_step;
+      end
+      if (copy || copy_skip)
+        copy_ptr <= copy_ptr + 4'd1;
+      if (marker_grant || mark_skip)
+        mark_ptr <= mark_ptr + 4'd1;
+      if (send_done || out_skip)
+        out_ptr <= out_ptr + 4'd1;
+      entry_count <= entry_count + 4'(start) - 4'(send_done || out_skip);
+
+      fill_busy <= (fill_busy & ~((copy || copy_skip) ? (copy_slots & ~through_claimed) : 4'd0)) |
+                   (start ? start_slots : 4'd0);
+      if (copy || copy_skip)
+        through_claimed <= '0;
+      else if (start && copy_through)
+        through_claimed <= through_claimed | (start_slots & copy_slots);
+      send_busy <= (send_busy & ~(send_done ? entry_slots[out_entry] : 4'd0)) | (copy ? copy_slots : 4'd0);
+
+      for (int k = 0; k < ENTRIES; k++) begin
+        if (start && alloc_ptr[2:0] == 3'(k)) begin
+          entry_assured[k] <= 1'b0;
+          entry_landed[k] <= 1'b0;
+          entry_dead[k] <= 1'b0;
+        end else begin
+          if (assure && queue[0].entry == 3'(k))
+            entry_assured[k] <= 1'b1;
+          if (fill_done && done_entry == 3'(k))
+            entry_landed[k] <= 1'b1;
+          if (entry_used[k] && !entry_assured[k] &&
+              cleared(entry_channel[k], clear_valid, config_channel_select))
+            entry_dead[k] <= 1'b1;
+        end
+      end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (copy) begin
-      send_left <= length_less[8:6] + 3'd1;
-      send_beat <= '0;
-      packet_beats <= length_less[8:6] + 3'd1;
-      packet_first <= 1'b1;
-      packet_last_bytes <= {1'b0, length_less[5:0]} + 7'd1;
-      packet_meta <= {24'd0, fill_next_hop, 5'd0, fill_length, 4'd0, 6'd0};
-      packet_rtp <= copy_rtp;
-      packet_header <= {label_entry, control_word, rtp_header};
-    end else if (packet_shift) begin
-      send_left <= send_left - 3'd1;
-      send_beat <= send_beat + 3'd1;
-      packet_first <= 1'b0;
+    for (int k = 0; k < ENTRIES; k++) begin
+      if (start && alloc_ptr[2:0] == 3'(k)) begin
+        entry_base[k] <= start_base;
+        entry_slots[k] <= start_slots;
+        entry_channel[k] <= start_channel;
+        entry_beats[k] <= ch_out_beats[start_channel];
+      end
     end
   end
 
-  // A fill may ask for its gap once its last read is out, while the send area is still
-  // taken, because it lands within three cycles and its marker takes longer to come back.
-  // With two fills landing, the older one (later stage) is the one to be marked.
-  logic       landing_last;
-  logic [2:0] landing_channel;
-  logic [2:0] landing_beats;
+  // send area, four slots of one payload beat each
+  logic [3:0][511:0] send_data;
 
-  always_comb begin
-    landing_last = 1'b0;
-    landing_channel = tag[0].channel;
-    for (int i = 0; i < 3; i++) begin
-      if (tag_valid[i] && tag[i].fill_end) begin
-        landing_last = 1'b1;
-        landing_channel = tag[i].channel;
-      end
+  // The send area holds the payload inverted. The kit's flops have only an inverted
+  // output, so this saves an inverter per bit on the copy and on the beat select.
+  for (genvar j = 0; j < 4; j++) begin : u_send
+    logic         send_clk;
+    logic [511:0] slot_data;
+
+    pws_clock_gate u_gate (
+      .clk(clk),
+      .enable(copy && copy_slots[j]),
+      .test_enable(test_enable),
+      .gated_clk(send_clk)
+    );
+
+    always_ff @(posedge send_clk) begin
+      slot_data <= ~{fill_unit[8*j], fill_unit[8*j + 1], fill_unit[8*j + 2], fill_unit[8*j + 3],
+                     fill_unit[8*j + 4], fill_unit[8*j + 5], fill_unit[8*j + 6], fill_unit[8*j + 7]};
     end
+
+    assign send_data[j] = slot_data;
   end
 
-  // Beats of each channel's outgoing packet, kept in registers so that the gap request
-  // only selects one. They follow the channel registers a cycle later, long before a fill
-  // of a newly written channel can land.
-  logic [7:0][2:0] ch_out_beats;
+  // Head packet, the oldest entry in the send area. Its header and window index are registered a
+  // cycle behind the pointer, because the select of eight headers in front of the output register
+  // was the slice's latest path. The unit top loads the first beat of a packet two cycles after the
+  // last beat of the one before at the earliest, and the head is held invalid for the cycle after
+  // the pointer moves, so the registers are always up to date when a beat is taken.
+  header_t     out_header;
+  logic        out_moved;
+  logic [2:0]  head_beat;
+  logic [2:0]  head_beat_next;
+  logic [8:0]  length_less;
+  logic [2:0]  window_index;
+  logic [31:0] label_entry;
+  logic [31:0] control_word;
+  logic [95:0] rtp_header;
+
+  assign head_beat_next = packet_shift ? (packet_last ? 3'd0 : head_beat + 3'd1) : head_beat;
 
   always_ff @(posedge clk) begin
-    for (int c = 0; c < 8; c++) begin
-      ch_out_beats[c] <= 3'(((ch_rtp[c] ? 9'd19 : 9'd7) + {ch_out_units[c], 3'b000}) >> 6) + 3'd1;
+    if (reset) begin
+      head_beat <= '0;
+      out_moved <= 1'b0;
+    end else begin
+      head_beat <= head_beat_next;
+      out_moved <= send_done || out_skip;
     end
   end
 
-  assign landing_beats = ch_out_beats[landing_channel];
-  assign waiting_valid = fill_area_full || landing_last;
-  assign waiting_beats = fill_area_full ? length_less[8:6] + 3'd1 : landing_beats;
-  assign packet_valid = send_valid;
-  assign packet_last = (send_left == 3'd1);
-  // the fifth beat of a 276-byte packet carries only the tail of the fourth
+  always_ff @(posedge clk) begin
+    out_header <= header[out_entry];
+    window_index <= {1'b0, entry_base[out_entry]} + head_beat_next;
+  end
+
+  assign length_less = out_header.length - 9'd1;
+  assign label_entry = {out_header.label, 3'b000, 1'b1, 8'hff};
+  assign control_word = {4'b0000, out_header.l, out_header.r, 2'b00, 2'b00, 6'b000000, out_header.seq};
+  assign rtp_header = {8'h80, 1'b0, out_header.pt, out_header.seq, out_header.time_stamp, out_header.ssrc};
+
+  assign packet_valid = out_open && !entry_dead[out_entry] && !out_moved;
+  assign packet_first = (head_beat == 3'd0);
+  assign packet_last = (head_beat == length_less[8:6]);
+  assign packet_last_bytes = {1'b0, length_less[5:0]} + 7'd1;
+  assign packet_meta = {24'd0, out_header.next_hop, 5'd0, out_header.length, 4'd0, 6'd0};
+  assign packet_rtp = out_header.rtp;
+  assign packet_header = {label_entry, control_word, rtp_header};
+
+  // A beat past the packet's own slots carries only the tail of the one before, so its window
+  // is a don't-care, and the fifth beat of a 276-byte packet gets zeros.
   always_comb begin
-    case (send_beat)
-      3'd0: packet_window = ~send_data[2047 -: BEAT_BITS];
-      3'd1: packet_window = ~send_data[1535 -: BEAT_BITS];
-      3'd2: packet_window = ~send_data[1023 -: BEAT_BITS];
-      3'd3: packet_window = ~send_data[511 -: BEAT_BITS];
+    case (window_index)
+      3'd0: packet_window = ~send_data[0];
+      3'd1: packet_window = ~send_data[1];
+      3'd2: packet_window = ~send_data[2];
+      3'd3: packet_window = ~send_data[3];
       default: packet_window = '0;
     endcase
   end
@@ -603,8 +793,11 @@ module pws_repack_engine
         ch_last_r[c] <= 1'b0;
         ch_ready[c] <= 1'b0;
       end else begin
+        // A start on the channel in this cycle is taken off only at this edge, so the next
+        // start right behind it must find two packets' worth.
         ch_ready[c] <= ch_enable[c] && (ch_out_units[c] != '0) &&
-                       (ch_available[c] >= {6'd0, ch_out_units[c]});
+                       ((start && start_channel == 3'(c)) ? (ch_available[c] >= {5'd0, ch_out_units[c], 1'b0}) :
+                                                            (ch_available[c] >= {6'd0, ch_out_units[c]}));
         ch_available[c] <= (start && start_channel == 3'(c)) ? taken_sum : kept_sum;
 
         if (event_valid && event_channel[c]) begin
@@ -622,7 +815,7 @@ module pws_repack_engine
           ch_slot_row[c] <= slot_end ? following_slot_row : walk_slot_row;
         end
 
-        if (fill_done && tag[2].channel == 3'(c))
+        if (assure && assure_channel == 3'(c))
           ch_tx_next[c] <= seq_next(ch_tx_next[c], ch_seq_full[c]);
 
         if (config_write && config_channel_select[c]) begin
@@ -689,6 +882,6 @@ module pws_repack_engine
   end
 
   assign active = walk_active || (ch_ready != '0) || start_valid || count_valid || (queue_count != '0) || (tag_valid != '0) ||
-                  release_valid || fill_area_full || send_valid;
+                  release_valid || (alloc_ptr != out_ptr);
 
 endmodule
diff --git a/rtl/pws_slice.sv b/rtl/pws_slice.sv
index 7876be9..4bc0119 100644
--- a/rtl/pws_slice.sv
+++ b/rtl/pws_slice.sv
@@ -49,8 +49,11 @@ module pws_slice
 );
 
   // The descriptor queue holds at most one descriptor per first beat in the
-  // FIFO (16 rows and the exit register) and one marker per finished engine
-  // packet (two staging areas per engine), less the head register.
+  // FIFO (16 rows and the exit register) and the engines' markers, less the
+  // head register. An engine may have nine markers outstanding, but a marker
+  // takes a slot like a first beat, and the egress debt withholds slots while
+  // the egress runs behind. That this keeps the markers here within two per
+  // engine is argued, not proved.
   localparam int DESC_DEPTH = 16 + 2 * REPACK_ENGINES;
 
   // clocks and resets
