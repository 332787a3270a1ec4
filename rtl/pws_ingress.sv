// Ingress register (S0) and start-of-packet scheduler.
// A slot is every cycle whose closing edge is even. In the cycle before a slot the scheduler
// gives the slot to the host slot, an engine marker or a first beat, in that order, except that a
// waiting first beat goes ahead of a marker when the last slot taken went to a marker. A first
// beat gets in_ready only when the FIFO has room and the egress debt is at most one beat at the
// slot. The debt is charged in the cycle after a start, from the ingress register.
// out_ready reaches the slot decision straight from the port, so that a stall at the edge that
// grants a slot is counted in the debt it is judged on.
module pws_ingress
  import pws_pkg::*;
(
  input  logic          core_clk_root,
  input  logic          clk_ingress,
  input  logic          core_reset,
  input  logic          core_reset_active,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic          in_sop,
  input  logic          in_eop,
  input  logic [6:0]    in_bytes,
  input  logic [511:0]  in_data,
  input  logic [63:0]   in_meta,

  input  logic [4:0]    fifo_free,
  input  logic          gap_req,
  input  logic [2:0]    gap_beats,
  output logic          gap_ack,
  input  logic          egress_stall,
  input  logic          egress_stall_now,
  input  logic          mu_host_req,
  input  logic          mu_host_done,

  output logic          slot_phase,
  output logic          s0_beat_valid,
  output logic [511:0]  s0_data,
  output logic [6:0]    s0_bytes,
  output logic          s0_sop,
  output logic          s0_eop,
  output logic [63:0]   s0_meta,
  output op_t           s0_op,
  output logic          s0_launch,
  output logic          count_rx,
  output logic          busy_ingress
);

  logic ready;
  logic expect_first;
  logic transfer;
  logic marker_slot;
  logic host_slot;

  assign in_ready = ready;
  assign transfer = in_valid & in_ready;

  // slot counter
  always_ff @(posedge core_clk_root) begin
    if (core_reset) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= ~slot_phase;
    end
  end

  // ingress register
  always_ff @(posedge clk_ingress) begin
    if (core_reset) begin
      s0_beat_valid <= 1'b0;
      s0_op <= OP_IDLE;
    end else begin
      s0_beat_valid <= transfer;
      if (marker_slot) begin
        s0_op <= OP_MARKER;
      end else if (host_slot) begin
        s0_op <= OP_HOST;
      end else if (transfer & expect_first) begin
        s0_op <= OP_PACKET;
      end else begin
        s0_op <= OP_IDLE;
      end
    end
  end

  always_ff @(posedge clk_ingress) begin
    s0_data <= in_data;
    s0_bytes <= in_bytes;
    s0_sop <= in_sop;
    s0_eop <= in_eop;
    s0_meta <= in_meta;
  end

  assign count_rx = (s0_op == OP_PACKET);

  // charge of the op in the ingress register, less the one beat that every cycle pays off
  logic [7:0] length_high;
  logic       insert_extra;
  logic [2:0] marker_beats;
  logic       charging;
  logic [8:0] addend;
  logic       addend_carry;
  logic       hole;
  logic       hole_last;

  assign length_high = s0_meta[META_LENGTH_LSB + 6 +: 8];
  assign insert_extra = (s0_meta[META_LENGTH_LSB +: 6] >= 6'd61);

  // A packet is charged length / 64 + 1 beats, + 1 more for 61 to 63 mod 64. A length of
  // 0 mod 64 gets its insert beat from the +1 already. A marker is charged one beat more
  // than its engine packet, because the slot after it may only open once the engine packet
  // is sure to be out. The one beat of slack in the slot rule is for packets that grow.
  // A cycle inside a packet without a beat (in_valid low) is charged one beat, because the
  // packet's tail, and any marker taken meanwhile, leaves that much later. It never meets a
  // packet's own charge, which comes in the cycle after its first beat.
  assign hole = ~expect_first & ~in_valid;

  always_comb begin
    charging = 1'b1;
    addend_carry = hole_last;
    if (s0_op == OP_PACKET) begin
      addend = {1'b0, length_high};
      addend_carry = insert_extra;
    end else if (s0_op == OP_MARKER) begin
      addend = {6'd0, marker_beats};
    end else begin
      addend = 9'h1ff;
      charging = 1'b0;
    end
  end

  // Egress debt. A cycle in which the egress register waited for out_ready
  // pays nothing off, so a backlog left by backpressure keeps its slots withheld.
  logic [8:0] debt;

  always_ff @(posedge core_clk_root) begin
    if (core_reset) begin
      debt <= 9'd0;
    end else if (charging | (debt != 9'd0)) begin
      debt <= debt + addend + {8'd0, addend_carry} + {8'd0, egress_stall};
    end
  end

  // The debt at the slot is over one exactly when debt + charge >= 4 in the cycle before it.
  // We split both terms at 4 so that the decision does not wait for the adder.
  logic       charge_large;
  logic [1:0] charge_low;
  logic       debt_high;
  logic [3:0] backlog;

  always_comb begin
    if (s0_op == OP_PACKET) begin
      charge_large = (length_high[7:2] != 6'd0) | (length_high[1:0] == 2'd3) |
                     ((length_high[1:0] == 2'd2) & insert_extra);
      charge_low = length_high[1:0] + 2'd1 + {1'b0, insert_extra};
    end else if (s0_op == OP_MARKER) begin
      charge_large = marker_beats[2] | (marker_beats[1:0] == 2'd3);
      charge_low = marker_beats[1:0] + 2'd1;
    end else begin
      charge_large = 1'b0;
      charge_low = 2'd0;
    end
  end

  // egress_stall_now is the stall at the edge that loads in_ready, which the debt only counts
  // a cycle later. Without it, a packet that entered just after a dip of out_ready found a
  // backlog of three beats and left at cycle 14. It comes from out_ready across the die, so
  // a marker's and a first beat's slot are decided for both of its values, and the stall selects
  // between them last. Synthesis would otherwise fold it into the sum.
  assign backlog = {2'd0, debt[1:0]} + {2'd0, charge_low} + {3'd0, egress_stall} + {3'd0, hole_last};
  assign debt_high = (debt[8:2] != 7'd0) | charge_large | (backlog > 4'd3);

  // FIFO room for the beats that can still arrive, which are the one in the ingress register,
  // the one transferring now and the one that in_ready would admit next. The slot decision
  // assumes a transfer, which keeps in_valid out of it.
  logic slot_room;

  assign slot_room = (fifo_free > {4'd0, s0_beat_valid} + 5'd1);

  // slot decision, in the cycle before the slot
  logic marker_last;
  logic marker_take;
  logic host_idle;
  logic host_take;
  logic packet_grant;
  logic first_next;

  // An engine may ask for a gap at every slot, so a first beat that waits takes every other
  // slot from it, as it did when an engine could ask only every fourth cycle. A host access goes
  // first, so that it never waits for the engine, and its slot needs nothing from out_ready.
  // A hole in this cycle is charged only in the next, so no marker is taken in it.
  assign first_next = transfer ? in_eop : expect_first;
  logic slot_open_calm;
  logic slot_open_stall;
  logic host_block;
  logic marker_want;
  logic grant_want;
  logic grant_first_want;
  assign slot_open_calm = slot_phase & ~core_reset & slot_room & ~debt_high;
  assign slot_open_stall = slot_open_calm & (backlog != 4'd3);
  assign host_block = mu_host_req & host_idle;
  assign host_take = slot_phase & ~core_reset & host_block;

  // in_valid and in_eop come from the port, as late as out_ready, so the wishes are formed from
  // registers for each of their values and the ports select among them last. With in_valid low
  // the cycle is a hole unless a first beat is expected, and nothing yields to a beat. With it
  // high, in_ready decides the transfer, and first_next is ready ? in_eop : expect_first.
  logic first_eop;
  logic first_mid;
  assign first_eop = ready | expect_first;
  assign first_mid = ~ready & expect_first;
  (* keep *) logic want_idle;
  (* keep *) logic want_eop;
  (* keep *) logic want_mid;
  (* keep *) logic grant_eop;
  (* keep *) logic grant_mid;
  (* keep *) logic grant_first_eop;
  (* keep *) logic grant_first_mid;
  assign want_idle = gap_req & expect_first & ~host_block;
  assign want_eop = gap_req & ~(marker_last & first_eop) & ~host_block;
  assign want_mid = gap_req & ~(marker_last & first_mid) & ~host_block;
  assign grant_eop = (~gap_req | (marker_last & first_eop)) & ~host_block;
  assign grant_mid = (~gap_req | (marker_last & first_mid)) & ~host_block;
  assign grant_first_eop = grant_eop & first_eop;
  assign grant_first_mid = grant_mid & first_mid;
  assign marker_want = in_valid ? (in_eop ? want_eop : want_mid) : want_idle;
  assign grant_want = in_valid & (in_eop ? grant_eop : grant_mid);
  assign grant_first_want = in_valid & (in_eop ? grant_first_eop : grant_first_mid);

  // The terms below are kept as nets, so that synthesis cannot fold the late stall back into the
  // logic ahead of them. A marker and a first beat never share a slot, nor does either share one
  // with a host access.
  (* keep *) logic marker_calm;
  (* keep *) logic marker_stall;
  (* keep *) logic grant_calm;
  (* keep *) logic grant_stall;
  (* keep *) logic grant_first_calm;
  (* keep *) logic grant_first_stall;
  logic grant_first;
  assign marker_calm = slot_open_calm & marker_want;
  assign marker_stall = slot_open_stall & marker_want;
  assign grant_calm = slot_open_calm & grant_want;
  assign grant_stall = slot_open_stall & grant_want;
  assign grant_first_calm = slot_open_calm & grant_first_want;
  assign grant_first_stall = slot_open_stall & grant_first_want;
  assign marker_take = egress_stall_now ? marker_stall : marker_calm;
  assign packet_grant = egress_stall_now ? grant_stall : grant_calm;
  assign grant_first = egress_stall_now ? grant_first_stall : grant_first_calm;

  // FIFO room for in_ready after a beat that is not a first beat, for each value of in_valid.
  (* keep *) logic room_beat;
  (* keep *) logic room_idle;
  assign room_beat = ready ? slot_room : (fifo_free > {4'd0, s0_beat_valid});
  assign room_idle = fifo_free > {4'd0, s0_beat_valid};

  // in_ready comes straight from this register. The reset synchronizer clears it at once,
  // which refuses the port during a core reset without a gate behind the register.
  always_ff @(posedge core_clk_root or posedge core_reset_active) begin
    if (core_reset_active) begin
      ready <= 1'b0;
    end else if (core_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= first_next ? packet_grant : (in_valid ? room_beat : room_idle);
    end
  end

  always_ff @(posedge core_clk_root) begin
    if (core_reset) begin
      expect_first <= 1'b1;
      marker_last <= 1'b0;
      marker_slot <= 1'b0;
      hole_last <= 1'b0;
      host_slot <= 1'b0;
      host_idle <= 1'b1;
    end else begin
      expect_first <= first_next;
      hole_last <= hole;
      marker_slot <= marker_take;
      if (marker_take) begin
        marker_last <= 1'b1;
      end else if (grant_first | host_take) begin
        marker_last <= 1'b0;
      end
      host_slot <= host_take;
      if (host_take) begin
        host_idle <= 1'b0;
      end else if (mu_host_done) begin
        host_idle <= 1'b1;
      end
    end
  end

  // The size is taken at every slot that an engine asks for, so that its enable waits for no
  // port. It is read only while the marker is in the ingress register, two cycles after the slot
  // decision that took it, and the next slot decision loads it only at the end of that cycle.
  always_ff @(posedge core_clk_root) begin
    if (slot_phase & gap_req) begin
      marker_beats <= gap_beats;
    end
  end

  assign gap_ack = marker_slot;

  // clock gates, the lookup group loading S1 after any op enters S0
  assign s0_launch = (ready & expect_first) | marker_slot | host_slot;
  assign busy_ingress = in_valid | ~expect_first | mu_host_req | gap_req | marker_slot | host_slot;

endmodule
