// Self-checking top-level testbench of the slice
module pws_tb;
  import pws_reference_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic         in_sop;
  logic         in_eop;
  logic [6:0]   in_bytes;
  logic [511:0] in_data;
  logic [63:0]  in_meta;
  logic         out_valid;
  logic         out_ready;
  logic         out_sop;
  logic         out_eop;
  logic [6:0]   out_bytes;
  logic [511:0] out_data;
  logic [63:0]  out_meta;
  logic         hclk;
  logic         hresetn;
  logic         ahb_hsel;
  logic [19:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         ts_clk;
  logic         ts_rst_n;
  logic         ts_sync;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  pws_slice dut (.*);

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // run settings
  string test_name;
  int seed;
  int errors = 0;
  int engines;
  real core_period;
  real core_skew;
  real hclk_skew;
  real ts_skew;
  longint core_cycle;
  longint hclk_cycle;
  longint ts_cycle;
  realtime deadline;
  pws_reference model;

  // error reporting
  int error_kinds[string];

  function automatic void fail(string message);
    string kind;
    errors++;
    kind = "";
    for (int i = 0; i < message.len() && kind.len() < 90; i++)
      if (!(message[i] inside {["0":"9"]}))
        kind = {kind, string'(message[i])};
    if (error_kinds.exists(kind))
      error_kinds[kind]++;
    else
      error_kinds[kind] = 1;
    if (error_kinds[kind] <= 4)
      $display("BENCH ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    core_clk = 0;
    hclk = 0;
    ts_clk = 0;
    scan_clk = 0;
    core_cycle = 0;
    hclk_cycle = 0;
    ts_cycle = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.7407;
    core_skew = core_period * 0.15;
    hclk_skew = 0.3;
    ts_skew = 1.0;
  end

  initial begin
    #(0.013);
    forever begin
      #(core_period / 2.0);
      core_cycle++;
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    #(0.407);
    forever begin
      #(1.25);
      hclk_cycle++;
      hclk = 1;
      #(1.25);
      hclk = 0;
    end
  end

  initial begin
    #(1.931);
    forever begin
      #(4.0);
      ts_cycle++;
      ts_clk = 1;
      #(4.0);
      ts_clk = 0;
    end
  end

  // scan_clk_held stops scan_clk low after its next falling edge
  bit scan_clk_held;
  longint scan_cycle;

  initial begin
    scan_clk_held = 0;
    scan_cycle = 0;
    forever begin
      #(5.0);
      if (scan_clk)
        scan_clk = 0;
      else if (!scan_clk_held) begin
        scan_cycle++;
        scan_clk = 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // segments and channels of the tests


  pws_stimulus stimulus;
  int contexts_used[$];

  // ------------------------------------------------------------------
  // ingress driver

  bit scan_step;
  pws_packet send_queue[$];
  int send_gap[$];
  bit send_holes[$];
  int hole_percent;
  bit driving_holes;
  bit hole_driven;
  pws_packet driving;
  bit driving_active;
  int drive_beat;
  int gap_left;
  bit ready_seen;
  bit offered;
  longint ingress_sops[$];

  function automatic int beats_of(pws_packet packet);
    return (packet.data.size() + 63) / 64;
  endfunction

  function automatic logic [511:0] beat_data(pws_packet packet, int beat);
    logic [511:0] data;
    int count;
    data = {16{$urandom()}};
    count = beat_bytes(packet, beat);
    for (int i = 0; i < count; i++)
      data[511 - 8 * i -: 8] = packet.data[beat * 64 + i];
    return data;
  endfunction

  function automatic int beat_bytes(pws_packet packet, int beat);
    int left;
    left = packet.data.size() - 64 * beat;
    return left > 64 ? 64 : left;
  endfunction

  task automatic drive_idle();
    in_valid = 0;
    in_sop = $urandom_range(1);
    in_eop = $urandom_range(1);
    in_bytes = 7'($urandom());
    in_meta = {$urandom(), $urandom()};
    in_data[31:0] = $urandom();
  endtask

  initial begin : ingress_driver
    in_valid = 0;
    in_sop = 0;
    in_eop = 0;
    in_bytes = 0;
    in_data = 0;
    in_meta = 0;
    driving_active = 0;
    drive_beat = 0;
    gap_left = 0;
    ready_seen = 0;
    offered = 0;
    hole_percent = 0;
    driving_holes = 0;
    hole_driven = 0;
    forever begin
      @(posedge core_clk);
      if (scan_step)
        continue;

      // transfer at this edge
      if (in_valid && ready_seen) begin
        if (trace)
          $display("ingress %0d: sop %0d eop %0d bytes %0d meta %016h", core_cycle, in_sop, in_eop, in_bytes, in_meta);
        if (!core_rst_n)
          fail("ingress beat accepted during core reset");
        if (drive_beat == 0)
          ingress_start(driving);
        drive_beat++;
        offered = 0;
        if (drive_beat == beats_of(driving))
          driving_active = 0;
      end

      // a packet cut by a core reset is lost
      if (!core_rst_n && driving_active && drive_beat > 0) begin
        driving_active = 0;
        offered = 0;
      end

      #(core_skew);
      if (!driving_active && !offered && send_queue.size() > 0) begin
        driving = send_queue.pop_front();
        driving_active = 1;
        gap_left = send_gap.pop_front();
        driving_holes = send_holes.pop_front();
        hole_driven = 0;
        drive_beat = 0;
      end
      if (offered) begin
      end
      else if (!driving_active || gap_left > 0) begin
        if (gap_left > 0)
          gap_left--;
        drive_idle();
      end
      else if (drive_beat > 0 && (driving_holes ? !hole_driven : $urandom_range(99) < hole_percent)) begin
        drive_idle();
        hole_driven = 1;
      end
      else begin
        in_valid = 1;
        in_sop = drive_beat == 0;
        in_eop = drive_beat == beats_of(driving) - 1;
        in_bytes = 7'(beat_bytes(driving, drive_beat));
        in_data = beat_data(driving, drive_beat);
        in_meta = drive_beat == 0 ? driving.meta : {$urandom(), $urandom()};
        offered = 1;
        hole_driven = 0;
      end
      #(core_skew);
      ready_seen = in_ready;
      if (!core_rst_n && in_ready === 1'b1)
        fail("in_ready high during core reset");
    end
  end

  function automatic bit ingress_idle();
    return send_queue.size() == 0 && !driving_active;
  endfunction

  // With holes set, in_valid is low for one cycle after every beat of the packet but the last.
  task automatic send(pws_packet packet, int gap = 0, bit holes = 0);
    send_queue.push_back(packet);
    send_gap.push_back(gap);
    send_holes.push_back(holes);
  endtask

  task automatic wait_sent();
    while (!ingress_idle())
      @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // egress monitor

  int ready_mode;        // 0 high, 1 random, 2 low, 3 spells
  int ready_percent;
  int spell_left;
  int spell_max;
  int dip_percent;
  bit valid_seen;
  bit sop_seen;
  bit eop_seen;
  logic [6:0] bytes_seen;
  logic [511:0] data_seen;
  logic [63:0] meta_seen;
  bit held;
  longint show_cycle;
  longint ready_low_last;
  longint egress_idle_last;
  longint engine_sop_last;
  bit ready_low_log;
  longint ready_low_total;
  longint ready_low_upto[longint];
  longint ready_low_cycles[$];
  pws_packet receiving;
  bit receiving_active;
  bit in_engine_packet;
  longint egress_sops[$];
  bit egress_engine[$];
  longint last_egress_cycle;
  int last_plain_tag;
  bit trace;
  bit egress_keep;
  pws_packet egress_kept[$];

  initial begin : egress_monitor
    out_ready = 1;
    ready_mode = 0;
    ready_percent = 70;
    spell_left = 0;
    if (!$value$plusargs("spell_max=%d", spell_max))
      spell_max = 60;
    if (!$value$plusargs("dip_percent=%d", dip_percent))
      dip_percent = 0;
    valid_seen = 0;
    held = 0;
    receiving_active = 0;
    ready_low_last = 0;
    egress_idle_last = 0;
    engine_sop_last = -2;
    ready_low_log = 0;
    ready_low_total = 0;
    in_engine_packet = 0;
    last_egress_cycle = 0;
    last_plain_tag = 0;
    egress_keep = 0;
    trace = $test$plusargs("trace");
    show_cycle = 0;
    sop_seen = 0;
    eop_seen = 0;
    bytes_seen = 0;
    data_seen = 0;
    meta_seen = 0;
    forever begin
      @(posedge core_clk);
      if (scan_step)
        continue;

      // transfer at this edge
      if (valid_seen && out_ready) begin
        if (!core_rst_n)
          fail("egress beat sent during core reset");
        egress_beat();
      end
      held = valid_seen && !out_ready;
      if (!core_rst_n) begin
        receiving_active = 0;
        in_engine_packet = 0;
        held = 0;
      end

      #(core_skew);
      // +dip_percent=N turns the steady high into spells of up to spell_max cycles, N percent of them low
      case (ready_mode)
        0: begin
          if (dip_percent == 0)
            out_ready = 1;
          else begin
            if (spell_left == 0) begin
              spell_left = $urandom_range(spell_max, 1);
              out_ready = $urandom_range(99) >= dip_percent;
            end
            spell_left--;
          end
        end
        1: out_ready = $urandom_range(99) < ready_percent;
        2: out_ready = 0;
        default: begin
          if (spell_left == 0) begin
            spell_left = $urandom_range(spell_max, 1);
            out_ready = $urandom_range(99) < ready_percent;
          end
          spell_left--;
        end
      endcase
      ready_low_total += !out_ready;
      ready_low_upto[core_cycle + 1] = ready_low_total;
      if (!out_ready) begin
        ready_low_last = core_cycle + 1;
        if (ready_low_log)
          ready_low_cycles.push_back(core_cycle + 1);
      end

      #(core_skew);
      if (held && core_rst_n) begin
        if (out_valid !== 1'b1)
          fail("out_valid fell before out_ready took the beat");
        else if (out_sop !== sop_seen || out_eop !== eop_seen || out_bytes !== bytes_seen
                 || out_data !== data_seen || (sop_seen && out_meta !== meta_seen))
          fail("egress beat changed while out_valid waited for out_ready");
      end
      if (core_rst_n && in_engine_packet && out_ready && out_valid !== 1'b1)
        fail("out_valid fell inside an engine packet while out_ready was high");
      if (!core_rst_n && out_valid === 1'b1)
        fail("out_valid high during core reset");
      valid_seen = out_valid === 1'b1 && core_rst_n;
      if (!valid_seen)
        egress_idle_last = core_cycle;
      if (valid_seen && !held)
        show_cycle = core_cycle + 1;
      sop_seen = out_sop;
      eop_seen = out_eop;
      bytes_seen = out_bytes;
      data_seen = out_data;
      meta_seen = out_meta;
    end
  end

  task automatic egress_beat();
    if (trace)
      $display("egress %0d: sop %0d eop %0d bytes %0d meta %016h data %032h", core_cycle, sop_seen, eop_seen,
               bytes_seen, meta_seen, data_seen[511:384]);
    last_egress_cycle = core_cycle;
    if (sop_seen) begin
      if (receiving_active)
        fail("out_sop inside a packet");
      receiving = new();
      receiving_active = 1;
      receiving.meta = meta_seen;
      receiving.tag = int'(meta_seen[63:40]);
      receiving.cycle_out = show_cycle;
      in_engine_packet = meta_seen[63:40] == 0;
      model.counters[TX_PACKETS]++;

      // An engine packet leaves at most every two cycles. After a dip of out_ready the egress
      // may still send beats that waited behind its register, so the spacing is checked only
      // once the egress has been idle with out_ready high ever since.
      if (in_engine_packet) begin
        if (core_cycle - engine_sop_last < 2 && egress_idle_last >= ready_low_last)
          fail($sformatf("engine packets left at cycles %0d and %0d with out_ready high since the egress was idle, expected at most one every two cycles",
                         engine_sop_last, core_cycle));
        engine_sop_last = core_cycle;
      end
      egress_sops.push_back(core_cycle);
      egress_engine.push_back(in_engine_packet);
    end
    else if (!receiving_active) begin
      fail("egress beat outside a packet");
      return;
    end
    if (bytes_seen == 0 || bytes_seen > 64 || (!eop_seen && bytes_seen != 64))
      fail($sformatf("out_bytes %0d on a beat with out_eop %0d", bytes_seen, eop_seen));
    for (int i = 0; i < int'(bytes_seen) && i < 64; i++)
      receiving.data.push_back(data_seen[511 - 8 * i -: 8]);
    if (eop_seen) begin
      in_engine_packet = 0;
      if (receiving.data.size() != int'(receiving.meta[23:10]))
        fail($sformatf("egress packet tag %0d has %0d bytes, its metadata says %0d",
                       receiving.tag, receiving.data.size(), receiving.meta[23:10]));
      if (egress_keep)
        egress_kept.push_back(receiving);
      if (receiving.tag != 0)
        observe_plain(receiving);
      else
        observe_engine(receiving);
      receiving_active = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // scoreboard

  pws_packet pending[$];
  pws_packet awaiting[$];
  pws_packet seen_engine[int][$];
  int engine_order[$];
  longint latency_max;
  longint latency_all_max;
  longint latency_all_late;
  longint latency_count;
  longint engine_payload_bytes;
  longint channel_payload_bytes[int];
  longint channel_starts[int][$];
  int engine_last_stamp[int];

  function automatic string packet_text(pws_packet packet);
    string text;
    text = $sformatf("meta %016h, %0d bytes:", packet.meta, packet.data.size());
    for (int i = 0; i < packet.data.size() && i < 24; i++)
      text = {text, $sformatf(" %02h", packet.data[i])};
    return text;
  endfunction

  function automatic bit same_packet(pws_packet expected, pws_packet seen, bit stamp_masked);
    if (expected.meta !== seen.meta || expected.data.size() != seen.data.size())
      return 0;
    foreach (expected.data[i])
      if (!(stamp_masked && i >= 12 && i < 16) && expected.data[i] != seen.data[i])
        return 0;
    return 1;
  endfunction

  function automatic void report_difference(string what, pws_packet expected, pws_packet seen, bit stamp_masked = 0);
    fail($sformatf("%s differs\n    expected %s\n    seen     %s", what, packet_text(expected), packet_text(seen)));
    for (int i = 0; i < expected.data.size() && i < seen.data.size(); i++)
      if (!(stamp_masked && i >= 12 && i < 16) && expected.data[i] != seen.data[i]) begin
        $display("    first differing byte %0d: expected %02h, seen %02h", i, expected.data[i], seen.data[i]);
        break;
      end
  endfunction

  task automatic ingress_start(pws_packet packet);
    packet.cycle_in = core_cycle;
    ingress_sops.push_back(core_cycle);
    pending.push_back(packet);
    settle();
  endtask

  // latency from the cycle of the first ingress beat to the first egress beat
  function automatic void check_latency(pws_packet expected, pws_packet seen);
    longint latency;
    longint stalled;
    latency = seen.cycle_out - expected.cycle_in;

    // less the edges with out_ready low after the packet entered, for a comparison of designs
    if (ready_low_upto.exists(seen.cycle_out) && ready_low_upto.exists(expected.cycle_in)) begin
      stalled = latency - (ready_low_upto[seen.cycle_out] - ready_low_upto[expected.cycle_in]);
      if (stalled > latency_all_max)
        latency_all_max = stalled;
      if (stalled > 12)
        latency_all_late++;
      if (stalled > 12 && $test$plusargs("latency_trace"))
        $display("LATE tag %0d in %0d out %0d latency %0d stalled edges %0d", seen.tag, expected.cycle_in,
                 seen.cycle_out, latency, ready_low_upto[seen.cycle_out] - ready_low_upto[expected.cycle_in]);
    end
    if (ready_low_last <= expected.cycle_in) begin
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      if ((latency < 11 || latency > 12) && expected.cycle_in - ready_low_last < 64)
        fail($sformatf("plain packet tag %0d left %0d cycles after it entered, out_ready high since but low %0d cycles before",
                       seen.tag, latency, expected.cycle_in - ready_low_last));
      else if (latency < 11 || latency > 12)
        fail($sformatf("plain packet tag %0d left %0d cycles after it entered, with out_ready high since", seen.tag, latency));
    end
  endfunction

  function automatic void compare_plain(pws_packet expected, pws_packet seen);
    if (!same_packet(expected, seen, 0))
      report_difference($sformatf("plain packet tag %0d", seen.tag), expected, seen);
    check_latency(expected, seen);
  endfunction

  // one ingress packet through the model; seen is its egress, absent says it never left
  function automatic void process_one(pws_packet packet, pws_packet seen, bit have_seen, bit absent);
    pws_result result;
    model.apply_due(packet.cycle_in);
    result = model.predict(packet);
    if (model.open_write(packet.cycle_in)) begin
      if (have_seen) begin
        while ((result.outcome != OUTCOME_EGRESS || !same_packet(result.out, seen, 0)) && model.apply_next_open(packet.cycle_in))
          result = model.predict(packet);
      end
      else if (absent) begin
        while (result.outcome == OUTCOME_EGRESS && model.apply_next_open(packet.cycle_in))
          result = model.predict(packet);
      end
    end
    model.commit(result, packet.cycle_in);
    if (result.outcome == OUTCOME_EGRESS) begin
      if (have_seen)
        compare_plain(result.out, seen);
      else if (absent)
        fail($sformatf("packet tag %0d of context %0d never left the egress (expected: %s)", packet.tag, result.context_index, packet_text(result.out)));
      else
        awaiting.push_back(result.out);
    end
    else begin
      if (have_seen)
        fail($sformatf("packet tag %0d left the egress; the model has it as %s", packet.tag, outcome_name(result.outcome)));
      if (result.outcome == OUTCOME_REPACK)
        match_engine(result.engine * 8 + result.channel);
    end
  endfunction

  // process in order while no host write leaves the outcome open
  function automatic void settle();
    while (pending.size() > 0) begin
      model.apply_due(pending[0].cycle_in);
      if (model.open_write(pending[0].cycle_in))
        break;
      process_one(pending.pop_front(), null, 0, 0);
    end
  endfunction

  function automatic void observe_plain(pws_packet seen);
    int found;
    if (seen.tag <= last_plain_tag)
      fail($sformatf("plain packet tag %0d left after tag %0d", seen.tag, last_plain_tag));
    last_plain_tag = seen.tag;
    found = -1;
    foreach (awaiting[i])
      if (awaiting[i].tag == seen.tag) begin
        found = i;
        break;
      end
    if (found >= 0) begin
      for (int i = 0; i < found; i++)
        fail($sformatf("packet tag %0d never left the egress; tag %0d came after it", awaiting[i].tag, seen.tag));
      for (int i = 0; i < found; i++)
        void'(awaiting.pop_front());
      compare_plain(awaiting.pop_front(), seen);
      return;
    end
    foreach (pending[i])
      if (pending[i].tag == seen.tag) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("unexpected or repeated packet at the egress: %s", packet_text(seen)));
      return;
    end
    foreach (awaiting[i])
      fail($sformatf("packet tag %0d never left the egress; tag %0d came after it", awaiting[i].tag, seen.tag));
    awaiting.delete();
    for (int i = 0; i < found; i++)
      process_one(pending.pop_front(), null, 0, 1);
    process_one(pending.pop_front(), seen, 1, 0);
    settle();
  endfunction

  function automatic void observe_engine(pws_packet seen);
    int key;
    key = int'(seen.data.size() >= 3 ? {seen.data[0], seen.data[1], seen.data[2][7:4]} : 0);
    if (!stimulus.channel_of_label.exists(key)) begin
      fail($sformatf("engine packet with an unknown label: %s", packet_text(seen)));
      return;
    end
    seen_engine[stimulus.channel_of_label[key]].push_back(seen);
    engine_order.push_back(stimulus.channel_of_label[key]);
    match_engine(stimulus.channel_of_label[key]);
  endfunction

  function automatic void match_engine(int index);
    pws_channel channel;
    pws_packet expected;
    pws_packet seen;
    logic [31:0] stamp;
    channel = model.channels[index / 8][index % 8];
    while (seen_engine.exists(index) && seen_engine[index].size() > 0 && channel.built.size() > 0) begin
      expected = channel.built.pop_front();
      seen = seen_engine[index].pop_front();
      // The packet's own RTP flag, since a disabling write may have changed the channel's
      if (!same_packet(expected, seen, expected.rtp))
        report_difference($sformatf("engine packet of engine %0d channel %0d", index / 8, index % 8), expected, seen,
                          expected.rtp);
      engine_payload_bytes += expected.data.size() - (expected.rtp ? 20 : 8);
      channel_payload_bytes[index] += expected.data.size() - (expected.rtp ? 20 : 8);
      channel_starts[index].push_back(seen.cycle_out);
      if (expected.rtp && seen.data.size() >= 16) begin
        stamp = {seen.data[12], seen.data[13], seen.data[14], seen.data[15]};
        if (timestamp_known && engine_last_stamp.exists(index) && int'(stamp - engine_last_stamp[index]) < 0)
          fail($sformatf("RTP timestamp of engine %0d channel %0d went back from %0d to %0d",
                         index / 8, index % 8, engine_last_stamp[index], stamp));
        if (timestamp_known && (int'(stamp - timestamp_now) > 1 || int'(timestamp_now - stamp) > 64))
          fail($sformatf("RTP timestamp %0d of engine %0d channel %0d is far from the count %0d",
                         stamp, index / 8, index % 8, timestamp_now));
        engine_last_stamp[index] = stamp;
      end
    end
  endfunction

  // everything in flight is lost at a core reset
  function automatic void flush_for_reset();
    driving_active = 0;
    offered = 0;
    in_valid = 0;
    pending.delete();
    awaiting.delete();
    seen_engine.delete();
    engine_last_stamp.delete();
    model.core_reset();
  endfunction

  function automatic int outstanding();
    int count;
    count = pending.size() + awaiting.size();
    for (int e = 0; e < engines; e++)
      for (int c = 0; c < 8; c++)
        count += model.channels[e][c].built.size();
    foreach (seen_engine[i])
      count += seen_engine[i].size();
    return count;
  endfunction

  task automatic do_drain(int limit = 30000);
    longint start;
    int mode;
    mode = ready_mode;
    ready_mode = 0;
    start = core_cycle;
    wait_sent();
    forever begin
      @(posedge core_clk);
      if (outstanding() == 0 && core_cycle - last_egress_cycle > 40)
        break;
      if (pending.size() > 0 && core_cycle - last_egress_cycle > 200) begin
        model.apply_all();
        while (pending.size() > 0)
          process_one(pending.pop_front(), null, 0, 1);
      end
      if (core_cycle - start > limit) begin
        fail($sformatf("drain timed out with %0d packets pending, %0d awaited at the egress", pending.size(), awaiting.size()));
        foreach (awaiting[i])
          if (i < 4)
            $display("    awaited tag %0d: %s", awaiting[i].tag, packet_text(awaiting[i]));
        for (int e = 0; e < engines; e++)
          for (int c = 0; c < 8; c++)
            if (model.channels[e][c].built.size() > 0)
              $display("    engine %0d channel %0d: %0d engine packets expected", e, c, model.channels[e][c].built.size());
        foreach (seen_engine[i])
          if (seen_engine[i].size() > 0)
            $display("    engine %0d channel %0d: %0d engine packets seen, none expected", i / 8, i % 8, seen_engine[i].size());
        pending.delete();
        awaiting.delete();
        seen_engine.delete();
        for (int e = 0; e < engines; e++)
          for (int c = 0; c < 8; c++)
            model.channels[e][c].built.delete();
        break;
      end
    end
    model.apply_all();
    ready_mode = mode;
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master

  bit bus_busy;
  bit ahb_error_seen;
  int host_status;
  logic [31:0] host_data;
  longint host_started;
  longint host_done;

  localparam int HOST_OKAY = 0;
  localparam int HOST_ERROR = 1;
  localparam int HOST_LOST = 2;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 0;
    ahb_hwdata = 0;
    bus_busy = 0;
  end

  // hreadyout stays low through a host reset
  always @(posedge hclk)
    if (!hresetn && ahb_hreadyout === 1'b1 && hclk_cycle > 1)
      fail("ahb_hreadyout high during host reset");

  // one process drives the bus; callers queue a request and wait for it
  localparam int BUS_PLAIN = 0;
  localparam int BUS_WRITE = 1;
  localparam int BUS_READ = 2;
  localparam int BUS_ERROR = 3;

  bit bus_request;
  int bus_request_kind;
  logic [31:0] bus_request_mask;
  bit bus_request_write;
  logic [19:0] bus_request_address;
  logic [31:0] bus_request_data;
  logic [2:0] bus_request_size;

  initial begin : bus_master
    bit ready;
    bit response;
    bit error_first;
    logic [31:0] rdata;
    bus_request = 0;
    forever begin
      @(posedge hclk);
      if (bus_request) begin
        host_status = HOST_LOST;
        host_data = 'x;
        #(hclk_skew);
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = bus_request_address;
        ahb_hwrite = bus_request_write;
        ahb_hsize = bus_request_size;
        ahb_hwdata = $urandom();
        host_started = core_cycle;
        if (bus_request_kind == BUS_WRITE)
          model.host_write(bus_request_address, bus_request_data, host_started, -1);

        // address phase
        forever begin
          #(hclk_skew);
          ready = ahb_hreadyout === 1'b1;
          @(posedge hclk);
          if (!hresetn || ready)
            break;
          #(hclk_skew);
        end
        #(hclk_skew);
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_haddr = 20'($urandom());
        ahb_hwrite = $urandom_range(1);
        ahb_hwdata = bus_request_write ? bus_request_data : $urandom();

        // data phase
        error_first = 0;
        response = 0;
        while (hresetn) begin
          #(hclk_skew);
          ready = ahb_hreadyout === 1'b1;
          response = ahb_hresp === 1'b1;
          rdata = ahb_hrdata;
          @(posedge hclk);
          if (!hresetn)
            break;
          if (ready) begin
            host_done = core_cycle;
            if (response && !error_first)
              fail($sformatf("ERROR response to 0x%05h without its first cycle", bus_request_address));
            host_status = response ? HOST_ERROR : HOST_OKAY;
            host_data = rdata;
            if (!bus_request_write && !response && ^rdata === 1'bx)
              fail($sformatf("read of 0x%05h returned unknown bits %08h", bus_request_address, rdata));
            break;
          end
          if (response)
            error_first = 1;
          else if (error_first)
            fail($sformatf("ERROR response to 0x%05h dropped hresp after its first cycle", bus_request_address));
          #(hclk_skew);
        end
        bus_judge();
        bus_request = 0;
      end
    end
  end

  // outcome of a request against what its kind asks for
  function automatic void bus_judge();
    logic [31:0] expected;
    string name;
    name = $sformatf("%s of 0x%05h", bus_request_write ? "write" : "read", bus_request_address);
    case (bus_request_kind)
      BUS_WRITE: begin
        model.write_finished(host_done, host_status == HOST_OKAY);
        if (host_status != HOST_OKAY)
          fail($sformatf("%s (%08h) got %s", name, bus_request_data, host_status == HOST_ERROR ? "ERROR" : "no response"));
      end
      BUS_READ: begin
        if (host_status != HOST_OKAY)
          fail($sformatf("%s got %s", name, host_status == HOST_ERROR ? "ERROR" : "no response"));
        else if (model.host_read_value(bus_request_address, expected) && ((host_data ^ expected) & bus_request_mask) != 0)
          fail($sformatf("%s returned %08h, expected %08h", name, host_data, expected));
      end
      BUS_ERROR: begin
        if (host_status != HOST_ERROR)
          fail($sformatf("%s with size %0d got no ERROR response", name, bus_request_size));
      end
      default: ;
    endcase
  endfunction

  task automatic bus_call(int kind, bit write, logic [19:0] address, logic [31:0] wdata,
                          logic [2:0] size = 3'd2, logic [31:0] mask = '1);
    while (bus_busy)
      @(posedge hclk);
    bus_busy = 1;
    bus_request_kind = kind;
    bus_request_write = write;
    bus_request_address = address;
    bus_request_data = wdata;
    bus_request_size = size;
    bus_request_mask = mask;
    bus_request = 1;
    while (bus_request)
      @(posedge hclk);
    bus_busy = 0;
  endtask

  task automatic ahb_access(bit write, logic [19:0] address, logic [31:0] wdata, logic [2:0] size = 3'd2);
    bus_call(BUS_PLAIN, write, address, wdata, size);
  endtask

  // a write that must succeed; the model follows it
  task automatic host_write(logic [19:0] address, logic [31:0] data);
    bus_call(BUS_WRITE, 1, address, data);
  endtask

  // a read that must succeed and match the model where it is fixed
  task automatic host_read(logic [19:0] address, output logic [31:0] data);
    bus_call(BUS_READ, 0, address, 0);
    data = host_data;
  endtask

  task automatic host_read_masked(logic [19:0] address, output logic [31:0] data, input logic [31:0] mask);
    bus_call(BUS_READ, 0, address, 0, 3'd2, mask);
    data = host_data;
  endtask

  task automatic host_expect_error(bit write, logic [19:0] address, logic [2:0] size = 3'd2);
    bus_call(BUS_ERROR, write, address, $urandom(), size);
  endtask

  task automatic host_check(logic [19:0] address);
    bus_call(BUS_READ, 0, address, 0);
  endtask

  // ------------------------------------------------------------------
  // tables

  logic [31:0] mask_lo_now;
  logic [6:0] mask_hi_now;



  task automatic do_write_label(int way, logic [23:0] key, bit valid, int context_index);
    logic [38:0] entry;
    logic [19:0] base;
    entry = {2'($urandom()), 12'(context_index), valid, key};
    base = ADDR_LABEL + 20'(way * 'h4000) + 20'(8 * int'(way_index(key, way)));
    host_write(base, entry[31:0]);
    host_write(base + 4, {25'b0, entry[38:32]});
  endtask

  task automatic do_write_static(int context_index, logic [38:0] lo, logic [38:0] hi);
    logic [19:0] base;
    base = ADDR_STATIC + 20'(16 * context_index);
    host_write(base, lo[31:0]);
    host_write(base + 4, {25'b0, 2'($urandom()), lo[36:32]});
    host_write(base + 8, hi[31:0]);
    host_write(base + 12, {25'b0, 2'($urandom()), hi[36:32]});
  endtask

  task automatic do_set_masks(logic [31:0] lo, logic [6:0] hi);
    if (lo != mask_lo_now)
      host_write(ADDR_MUT_MASK_LO, lo);
    if (hi != mask_hi_now)
      host_write(ADDR_MUT_MASK_HI, {25'b0, hi});
    mask_lo_now = lo;
    mask_hi_now = hi;
  endtask

  task automatic do_write_mutable(int context_index, logic [38:0] value);
    logic [19:0] base;
    base = ADDR_MUTABLE + 20'(8 * context_index);
    host_write(base, value[31:0]);
    host_write(base + 4, {25'b0, 2'($urandom()), value[36:32]});
  endtask

  task automatic read_entry(logic [19:0] base, output logic [38:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    host_read(base, low);
    host_read(base + 4, high);
    if (high[31:7] != 0)
      fail($sformatf("word 1 of 0x%05h has reserved bits set: %08h", base, high));
    entry = {high[6:0], low};
  endtask



  // a segment with its label entry, static context and mutable state
  task automatic do_add_segment(int id, int context_index, logic [1:0] cw_mode, bit seq_check = 0, bit seq_full = 0,
                             bit tdm = 0, bit rtp = 0, bit repack = 0, int engine = 0, int channel = 0,
                             int way = 0, logic [15:0] rx_expected = 0, logic [15:0] tx_next = 0, bit rx_sync = 0);
    segment_t s;
    logic [23:0] key;
    int chosen;
    do begin
      s.space = 4'($urandom());
      s.label = 20'($urandom());
      key = {s.space, s.label};
      chosen = -1;
      for (int w = way; w < 4; w++)
        if (stimulus.label_free(key, w)) begin
          chosen = w;
          break;
        end
    end while (chosen < 0);
    s.context_index = context_index;
    s.way = chosen;
    s.out_label = 20'($urandom());
    s.next_hop = 16'($urandom());
    s.cw_mode = cw_mode;
    s.seq_check = seq_check;
    s.seq_full = seq_full;
    s.tdm = tdm;
    s.rtp = rtp;
    s.repack = repack;
    s.engine = engine;
    s.channel = channel;
    s.seq = rx_sync ? rx_expected : 16'($urandom_range(60000, 1));
    stimulus.segments[id] = s;
    stimulus.label_owner[chosen][way_index(key, chosen)] = id;
    do_write_label(chosen, key, 1, context_index);
    do_write_static(context_index, stimulus.static_lo_of(id, 1), stimulus.static_hi_of(id));
    do_set_masks(32'hffffffff, 7'h7f);
    do_write_mutable(context_index, {2'b0, 2'b0, 1'b0, 1'b0, rx_sync, tx_next, rx_expected});
    contexts_used.push_back(context_index);
  endtask

  task automatic do_setup_channel(int engine, int channel, int in_units, int out_units, int base_row, int slots,
                               bit rtp_out = 1, bit seq_full = 1, logic [15:0] tx_next = 0);
    logic [19:0] base;
    logic [19:0] out_label;
    logic [31:0] ctrl;
    base = ADDR_CHANNELS + 20'(256 * engine + 32 * channel);
    do
      out_label = 20'($urandom());
    while (stimulus.channel_of_label.exists(int'(out_label)));
    foreach (stimulus.channel_of_label[key])
      if (stimulus.channel_of_label[key] == engine * 8 + channel)
        stimulus.channel_of_label.delete(key);
    stimulus.channel_of_label[int'(out_label)] = engine * 8 + channel;
    ctrl = {9'b0, 7'($urandom()), 8'($urandom()), 5'b0, seq_full, rtp_out, 1'b0};
    host_write(base, ctrl);
    host_write(base + 'h04, {12'b0, out_label});
    host_write(base + 'h08, {16'b0, 16'($urandom())});
    host_write(base + 'h0C, {3'b0, 5'(slots), 8'(base_row), 2'b0, 6'(out_units), 8'(in_units)});
    host_write(base + 'h10, $urandom());
    host_write(base + 'h14, {16'b0, tx_next});
    host_write(base, ctrl | 1);
    for (int offset = 0; offset <= 'h10; offset += 4)
      host_check(base + 20'(offset));
  endtask


  // ------------------------------------------------------------------
  // setup commands, run by one process so that their code stands once

  localparam int COMMAND_WRITE_LABEL = 1;
  localparam int COMMAND_WRITE_STATIC = 2;
  localparam int COMMAND_SET_MASKS = 3;
  localparam int COMMAND_WRITE_MUTABLE = 4;
  localparam int COMMAND_ADD_SEGMENT = 5;
  localparam int COMMAND_SETUP_CHANNEL = 6;
  localparam int COMMAND_DRAIN = 7;

  bit command_request;
  bit command_busy;
  int command;
  int command_int[14];
  logic [38:0] command_value[2];

  initial begin : command_server
    command_request = 0;
    command_busy = 0;
    forever begin
      @(posedge core_clk);
      if (command_request) begin
        case (command)
          COMMAND_WRITE_LABEL: do_write_label(command_int[0], command_value[0][23:0], command_int[1][0], command_int[2]);
          COMMAND_WRITE_STATIC: do_write_static(command_int[0], command_value[0], command_value[1]);
          COMMAND_SET_MASKS: do_set_masks(command_value[0][31:0], command_value[1][6:0]);
          COMMAND_WRITE_MUTABLE: do_write_mutable(command_int[0], command_value[0]);
          COMMAND_ADD_SEGMENT: do_add_segment(command_int[0], command_int[1], 2'(command_int[2]), command_int[3][0],
                                              command_int[4][0], command_int[5][0], command_int[6][0], command_int[7][0],
                                              command_int[8], command_int[9], command_int[10], 16'(command_int[11]),
                                              16'(command_int[12]), command_int[13][0]);
          COMMAND_SETUP_CHANNEL: do_setup_channel(command_int[0], command_int[1], command_int[2], command_int[3],
                                                  command_int[4], command_int[5], command_int[6][0], command_int[7][0],
                                                  16'(command_int[8]));
          default: do_drain(command_int[0]);
        endcase
        command_request = 0;
      end
    end
  end

  task automatic command_lock();
    while (command_busy)
      @(posedge core_clk);
    command_busy = 1;
  endtask

  task automatic command_run(int which);
    command = which;
    command_request = 1;
    while (command_request)
      @(posedge core_clk);
    command_busy = 0;
  endtask

  task automatic write_label(int way, logic [23:0] key, bit valid, int context_index);
    command_lock();
    command_int[0] = way;
    command_value[0] = 39'(key);
    command_int[1] = int'(valid);
    command_int[2] = context_index;
    command_run(COMMAND_WRITE_LABEL);
  endtask

  task automatic write_static(int context_index, logic [38:0] lo, logic [38:0] hi);
    command_lock();
    command_int[0] = context_index;
    command_value[0] = lo;
    command_value[1] = hi;
    command_run(COMMAND_WRITE_STATIC);
  endtask

  task automatic set_masks(logic [31:0] lo, logic [6:0] hi);
    command_lock();
    command_value[0] = 39'(lo);
    command_value[1] = 39'(hi);
    command_run(COMMAND_SET_MASKS);
  endtask

  task automatic write_mutable(int context_index, logic [38:0] value);
    command_lock();
    command_int[0] = context_index;
    command_value[0] = value;
    command_run(COMMAND_WRITE_MUTABLE);
  endtask

  task automatic add_segment(int id, int context_index, logic [1:0] cw_mode, bit seq_check = 0, bit seq_full = 0,
                             bit tdm = 0, bit rtp = 0, bit repack = 0, int engine = 0, int channel = 0,
                             int way = 0, logic [15:0] rx_expected = 0, logic [15:0] tx_next = 0, bit rx_sync = 0);
    command_lock();
    command_int = '{id, context_index, int'(cw_mode), int'(seq_check), int'(seq_full), int'(tdm), int'(rtp),
                    int'(repack), engine, channel, way, int'(rx_expected), int'(tx_next), int'(rx_sync)};
    command_run(COMMAND_ADD_SEGMENT);
  endtask

  task automatic setup_channel(int engine, int channel, int in_units, int out_units, int base_row, int slots,
                               bit rtp_out = 1, bit seq_full = 1, logic [15:0] tx_next = 0);
    command_lock();
    command_int[0:8] = '{engine, channel, in_units, out_units, base_row, slots, int'(rtp_out), int'(seq_full), int'(tx_next)};
    command_run(COMMAND_SETUP_CHANNEL);
  endtask

  task automatic drain(int limit = 30000);
    command_lock();
    command_int[0] = limit;
    command_run(COMMAND_DRAIN);
  endtask





  // ------------------------------------------------------------------
  // resets and the timestamp

  bit timestamp_known;
  logic [31:0] timestamp_now;
  logic [31:0] ts_accumulator;
  logic [31:0] ts_rate_tb;

  // our own view of the count, for loose checks of the engine timestamp
  initial begin
    timestamp_now = 0;
    ts_accumulator = 0;
  end

  always @(posedge ts_clk) begin
    logic [32:0] sum;
    sum = {1'b0, ts_accumulator} + {1'b0, ts_rate_tb};
    if (!ts_rst_n) begin
      timestamp_now <= 0;
      ts_accumulator <= 0;
    end
    else if (ts_sync) begin
      ts_accumulator <= 0;
    end
    else begin
      ts_accumulator <= sum[31:0];
      if (sum[32])
        timestamp_now <= timestamp_now + 1;
    end
  end

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(core_skew);
    core_rst_n = 0;
    flush_for_reset();
    repeat (cycles)
      @(posedge core_clk);
    #(core_skew);
    core_rst_n = 1;
  endtask

  task automatic host_reset(int cycles);
    @(posedge hclk);
    #(hclk_skew);
    hresetn = 0;
    model.host_reset();
    mask_lo_now = 32'hffffffff;
    mask_hi_now = 7'h7f;
    repeat (cycles)
      @(posedge hclk);
    #(hclk_skew);
    hresetn = 1;
    // The counter keeps the old rate until the host port sends 0 after its reset, as it does
    // after a TS_RATE write, so our count stops here rather than when the reset starts.
    ts_rate_tb = 0;
  endtask

  task automatic ts_reset(int cycles);
    engine_last_stamp.delete();
    @(posedge ts_clk);
    #(ts_skew);
    ts_rst_n = 0;
    repeat (cycles)
      @(posedge ts_clk);
    #(ts_skew);
    ts_rst_n = 1;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  // the core's timestamp comes back valid within a microsecond
  task automatic wait_timestamp_valid();
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      host_read(ADDR_STATUS, status);
      if (status[0]) begin
        engine_last_stamp.delete();
        break;
      end
      if ($realtime - start > 1000.0) begin
        fail("timestamp not valid 1 us after it was set up");
        break;
      end
    end
  endtask

  // the timestamp advances at the programmed rate
  task automatic check_timestamp_rate(logic [31:0] rate, real window_ns = 400.0);
    logic [31:0] first;
    logic [31:0] last;
    realtime t0;
    realtime t1;
    real expected;
    host_read(ADDR_TS_NOW, first);
    t0 = $realtime;
    #(window_ns);
    host_read(ADDR_TS_NOW, last);
    t1 = $realtime;
    expected = (t1 - t0) / 8.0 * real'(rate) / 4294967296.0;
    if (real'(last - first) < expected - 3.0 || real'(last - first) > expected + 3.0)
      fail($sformatf("TS_NOW advanced by %0d in %0.1f ns, expected about %0.1f at rate %08h",
                     last - first, t1 - t0, expected, rate));
  endtask

  task automatic set_ts_rate(logic [31:0] rate);
    host_write(ADDR_TS_RATE, rate);
    ts_rate_tb = rate;
  endtask

  task automatic pulse_ts_sync();
    @(posedge ts_clk);
    #(ts_skew);
    ts_sync = 1;
    @(posedge ts_clk);
    #(ts_skew);
    ts_sync = 0;
  endtask

  // Read TS_NOW only while our accumulator is near half way, so that no carry can fall inside
  // the read. The rate must then be small enough that the middle band spans the read.
  task automatic read_ts_now_settled(output logic [31:0] value);
    do
      @(posedge ts_clk);
    while (ts_accumulator < 32'h70000000 || ts_accumulator > 32'h90000000);
    host_read(ADDR_TS_NOW, value);
  endtask

  // TS_NOW follows our count exactly over several carries once ts_sync has cleared both
  // accumulators. The rate goes to the slice ahead of the pulse, so both phases start at 0.
  task automatic check_timestamp_exact(logic [31:0] rate, int carries);
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] reference_first;
    logic [31:0] reference_last;
    set_ts_rate(rate);
    wait_ns(200.0);
    pulse_ts_sync();
    read_ts_now_settled(first);
    reference_first = timestamp_now;
    repeat (carries) begin
      reference_last = timestamp_now;
      wait (timestamp_now != reference_last);
    end
    read_ts_now_settled(last);
    reference_last = timestamp_now;
    if (last - first != reference_last - reference_first)
      fail($sformatf("TS_NOW advanced by %0d at rate %08h after ts_sync, expected exactly %0d",
                     last - first, rate, reference_last - reference_first));
  endtask

  // the mutable state after a core reset is taken from the slice
  task automatic resync_mutable();
    logic [38:0] entry;
    foreach (contexts_used[i]) begin
      read_entry(ADDR_MUTABLE + 20'(8 * contexts_used[i]), entry);
      model.mutable_table[contexts_used[i]] = entry;
      model.history.delete(contexts_used[i]);
    end
  endtask

  task automatic reset_irq();
    host_write(ADDR_IRQ_STATUS, 32'hf);
    model.irq_status = 0;
  endtask

  // ------------------------------------------------------------------
  // checks at the end of a run

  string counter_names[COUNTERS] = '{"rx_packets", "tx_packets", "drop_malformed", "drop_ttl", "drop_miss",
                                     "drop_parity", "drop_seq", "drop_repack", "seq_gaps", "repack_packets",
                                     "engine_packets", "filler_payloads"};

  task automatic check_counters();
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      ahb_access(0, ADDR_COUNTERS + 20'(4 * i), 0);
      value = host_data;
      if (host_status != HOST_OKAY)
        fail($sformatf("read of counter %s failed", counter_names[i]));
      else if (value != model.counters[i])
        fail($sformatf("counter %s reads %0d, expected %0d", counter_names[i], value, model.counters[i]));
    end
  endtask

  task automatic check_irq();
    logic [31:0] status;
    logic [3:0] fixed;
    fixed = 4'b1101;
    host_read_masked(ADDR_IRQ_STATUS, status, {28'b0, fixed});
    host_write(ADDR_IRQ_ENABLE, 32'hf);
    wait_ns(20.0);
    if (ahb_irq !== |status[3:0])
      fail($sformatf("ahb_irq is %b with IRQ_STATUS %h and all enabled", ahb_irq, status[3:0]));
    host_write(ADDR_IRQ_ENABLE, 32'h0);
    wait_ns(20.0);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high with every enable clear");
    host_write(ADDR_IRQ_STATUS, status);
    model.irq_status &= ~status[3:0];
    host_read_masked(ADDR_IRQ_STATUS, status, {28'b0, fixed});
  endtask


  // tables read back as written
  task automatic check_tables();
    logic [38:0] entry;
    foreach (stimulus.segments[id]) begin
      segment_t s;
      s = stimulus.segments[id];
      read_entry(ADDR_LABEL + 20'(s.way * 'h4000) + 20'(8 * int'(way_index({s.space, s.label}, s.way))), entry);
      read_entry(ADDR_STATIC + 20'(16 * s.context_index), entry);
      read_entry(ADDR_STATIC + 20'(16 * s.context_index) + 8, entry);
    end
  endtask

  // mutable reads are judged against every value the state held while the read was open
  typedef struct {
    int context_index;
    logic [38:0] value;
    logic [38:0] mask;
    longint issue;
    longint done;
  } mutable_read_t;
  mutable_read_t mutable_reads[$];

  task automatic read_mutable(int context_index, output logic [38:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    mutable_read_t record;
    longint issue;
    // each word is read afresh, so each is judged in its own window
    ahb_access(0, ADDR_MUTABLE + 20'(8 * context_index), 0);
    low = host_data;
    record.context_index = context_index;
    record.value = {7'b0, low};
    record.mask = {7'b0, 32'hffffffff};
    record.issue = host_started;
    record.done = host_done;
    mutable_reads.push_back(record);
    ahb_access(0, ADDR_MUTABLE + 20'(8 * context_index) + 4, 0);
    high = host_data;
    record.value = {high[6:0], 32'b0};
    record.mask = {7'h7f, 32'b0};
    record.issue = host_started;
    record.done = host_done;
    mutable_reads.push_back(record);
    entry = {high[6:0], low};
  endtask

  function automatic void check_mutable_reads();
    foreach (mutable_reads[i])
      if (!model.mutable_read_ok(mutable_reads[i].context_index, mutable_reads[i].value, mutable_reads[i].mask,
                                 mutable_reads[i].issue, mutable_reads[i].done))
        fail($sformatf("mutable state %0d read as %010h (bits %010h), a value it never held while the read was open",
                       mutable_reads[i].context_index, mutable_reads[i].value, mutable_reads[i].mask));
    mutable_reads.delete();
  endfunction

  task automatic check_mutable_now();
    logic [38:0] entry;
    foreach (contexts_used[i]) begin
      read_mutable(contexts_used[i], entry);
      if (entry != model.mutable_table[contexts_used[i]])
        fail($sformatf("mutable state %0d reads %010h, expected %010h", contexts_used[i], entry, model.mutable_table[contexts_used[i]]));
    end
    mutable_reads.delete();
  endtask

  task automatic finish_run();
    drain();
    check_mutable_reads();
    check_counters();
    check_irq();
    check_tables();
    check_mutable_now();
  endtask

  // ------------------------------------------------------------------
  // start of a run

  task automatic power_up(int core_cycles, int host_cycles, int ts_cycles);
    core_rst_n = 0;
    hresetn = 0;
    ts_rst_n = 0;
    ts_sync = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        #(core_skew);
        core_rst_n = 1;
      end
      begin
        repeat (host_cycles) @(posedge hclk);
        #(hclk_skew);
        hresetn = 1;
      end
      begin
        repeat (ts_cycles) @(posedge ts_clk);
        #(ts_skew);
        ts_rst_n = 1;
      end
    join
  endtask

  // engines present: an engine at or above the parameter is unmapped
  task automatic find_engines();
    engines = 0;
    for (int e = 0; e < 5; e++) begin
      ahb_access(0, ADDR_CHANNELS + 20'(256 * e), 0);
      if (host_status == HOST_OKAY)
        engines = e + 1;
      else
        break;
    end
    for (int e = engines; e < 5; e++)
      host_expect_error(0, ADDR_CHANNELS + 20'(256 * e) + 20'h14);
    if (engines == 0)
      fail("no repacketizer engine answers on the host port");
    $display("repacketizer engines: %0d", engines);
  endtask

  task automatic start_run(int core_cycles = 40, int host_cycles = 16, int ts_cycles = 12);
    logic [31:0] value;
    latency_max = 0;
    latency_count = 0;
    latency_all_max = 0;
    latency_all_late = 0;
    engine_payload_bytes = 0;
    channel_payload_bytes.delete();
    channel_starts.delete();
    timestamp_known = 0;
    ts_rate_tb = 0;
    mask_lo_now = 32'hffffffff;
    mask_hi_now = 7'h7f;
    power_up(core_cycles, host_cycles, ts_cycles);
    wait_ns(40.0);
    find_engines();
    model = new(engines < 1 ? 1 : engines);
    stimulus = new(model);

    // reset values
    host_check(ADDR_ID);
    host_check(ADDR_CTRL);
    host_check(ADDR_IRQ_ENABLE);
    host_check(ADDR_TS_RATE);
    host_check(ADDR_MUT_MASK_LO);
    host_check(ADDR_MUT_MASK_HI);
    for (int i = 0; i < COUNTERS; i++)
      host_check(ADDR_COUNTERS + 20'(4 * i));

    // the timestamp runs at one count in four ts_clk cycles
    set_ts_rate(32'h40000000);
    wait_timestamp_valid();
    reset_irq();
    timestamp_known = 1;
  endtask

  task automatic end_run();
    finish_run();
    $display("counters: rx %0d tx %0d malformed %0d ttl %0d miss %0d parity %0d seq %0d repack %0d gaps %0d admitted %0d engine %0d filler %0d",
             model.counters[0], model.counters[1], model.counters[2], model.counters[3], model.counters[4], model.counters[5],
             model.counters[6], model.counters[7], model.counters[8], model.counters[9], model.counters[10], model.counters[11]);
    $display("latency checked on %0d plain packets, longest %0d cycles", latency_count, latency_max);
    $display("latency of every plain packet less its stalled edges: longest %0d cycles, %0d packets after cycle 12",
             latency_all_max, latency_all_late);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      foreach (error_kinds[kind])
        $display("%6d x %s", error_kinds[kind], kind);
      $display("%0d errors", errors);
      $display("BENCH FAIL %s", test_name);
    end
    $finish;
  endtask

  task automatic step(string name);
    $display("%0.1f ns: %s", $realtime, name);
  endtask

  // ------------------------------------------------------------------
  // rates

  // starts per cycle over the middle of a list of start cycles
  function automatic real start_rate(longint starts[$], int first, int last);
    if (last <= first || last >= starts.size())
      return 0.0;
    return real'(last - first) / real'(starts[last] - starts[first]);
  endfunction

  // ------------------------------------------------------------------
  // tests

  // ------------------------------------------------------------------
  // traffic helpers

  bit traffic_on;
  int traffic_ids[$];
  int traffic_max_length;
  int traffic_gap_max;


  initial begin : traffic_generator
    traffic_on = 0;
    traffic_max_length = 300;
    traffic_gap_max = 3;
    forever begin
      @(posedge core_clk);
      if (traffic_on && core_rst_n && send_queue.size() < 3 && traffic_ids.size() > 0)
        send(stimulus.random_packet(traffic_ids[$urandom_range(traffic_ids.size() - 1)], traffic_max_length),
             $urandom_range(traffic_gap_max));
    end
  end

  task automatic stop_traffic();
    traffic_on = 0;
    send_queue.delete();
    send_gap.delete();
    send_holes.delete();
  endtask



  task automatic print_figure(string name, real value);
    $display("FIGURE %s %0.4f", name, value);
  endtask

  // engine packet starts after a cycle
  function automatic void engine_starts(longint from, output longint starts[$]);
    starts.delete();
    foreach (egress_sops[i])
      if (egress_engine[i] && egress_sops[i] >= from)
        starts.push_back(egress_sops[i]);
  endfunction

  // after a core reset: tables kept, counters clear, channels off, mutable state taken back
  task automatic after_core_reset();
    logic [31:0] value;
    wait_ns(30.0);
    for (int e = 0; e < engines; e++)
      for (int c = 0; c < 8; c += 7)
        host_check(ADDR_CHANNELS + 20'(256 * e + 32 * c));
    resync_mutable();
    check_tables();
    wait_timestamp_valid();
    reset_irq();
  endtask

  // ------------------------------------------------------------------
  // sustained workload: rate, repacketized rate and the power windows

  task automatic test_workload();
    longint phase_start;
    longint phase_end;
    int first_sop;
    longint starts[$];
    real rate;
    int tdm_every;
    int tdm_next;
    real repack_bytes;
    realtime load_start;
    realtime load_end;
    realtime idle_start;

    start_run();
    add_segment(1, 1, 2'd0);
    add_segment(2, 2, 2'd1);
    add_segment(3, 3, 2'd2, 1, 0);
    add_segment(4, 4, 2'd3, 1, 1);
    for (int e = 0; e < engines; e++) begin
      setup_channel(e, 0, 8, 32, 8 * e, 8, 1, 1, 16'($urandom()));
      add_segment(10 + e, 10 + e, 2'd2, 1, 1, 1, 1, 1, e, 0);
    end

    step("one-beat plain packets offered in every cycle");
    load_start = $realtime;
    first_sop = egress_sops.size();
    for (int i = 0; i < 1500; i++)
      send(stimulus.random_packet($urandom_range(4, 1), 64), 0);
    wait_sent();
    rate = start_rate(egress_sops, first_sop + 100, first_sop + 1400);
    print_figure("packets_per_cycle", rate);
    if (rate < 0.5)
      fail($sformatf("%0.4f packets per cycle at the egress, below one every two cycles", rate));

    step("plain packets with TDM packets for every engine");
    tdm_every = engines >= 2 ? 3 : 6;
    tdm_next = 0;
    phase_start = core_cycle;
    for (int i = 0; i < 1200; i++) begin
      if (i % tdm_every == 0) begin
        send(stimulus.tdm_packet(10 + tdm_next), 0);
        tdm_next = (tdm_next + 1) % engines;
      end
      else
        send(stimulus.random_packet($urandom_range(4, 1), 64), 0);
    end
    wait_sent();
    phase_end = core_cycle;
    load_end = $realtime;
    engine_starts(phase_start, starts);
    repack_bytes = 0;
    foreach (starts[i])
      if (starts[i] <= phase_end)
        repack_bytes += 256.0;
    print_figure("repack_bytes_per_cycle", repack_bytes / real'(phase_end - phase_start));
    print_figure("load_start_ns", load_start);
    print_figure("load_end_ns", load_end);

    step("idle window");
    drain();
    wait_core(200);
    idle_start = $realtime;
    wait_core(2700);
    print_figure("idle_start_ns", idle_start);
    print_figure("idle_end_ns", $realtime);
    for (int e = 0; e < engines; e++)
      host_check(ADDR_CHANNELS + 20'(256 * e + 'h18));
  endtask

  // ------------------------------------------------------------------
  // 125 to 128-byte insert-mode packets at line rate

  task automatic test_line_rate();
    int first;
    real rate;
    real line_rate;
    line_rate = 1.0 / 3.915;
    start_run();
    add_segment(1, 5, 2'd1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 16'd65530);
    add_segment(2, 6, 2'd3, 1, 0);
    add_segment(3, 7, 2'd1, 0, 0);

    step("growing by a beat, back to back");
    first = ingress_sops.size();
    for (int i = 0; i < 600; i++)
      send(stimulus.segment_packet(1, $urandom_range(128, 125)), 0);
    wait_sent();
    rate = start_rate(ingress_sops, first + 50, first + 580);
    print_figure("insert_125_128_packets_per_cycle", rate);
    if (rate < line_rate)
      fail($sformatf("insert-mode 125 to 128-byte packets accepted at %0.4f per cycle, below 1/3.915", rate));
    drain();

    step("125 bytes without growth");
    first = ingress_sops.size();
    for (int i = 0; i < 400; i++)
      send(stimulus.segment_packet(2, 125), 0);
    wait_sent();
    rate = start_rate(ingress_sops, first + 50, first + 380);
    print_figure("packets_125_per_cycle", rate);
    if (rate < line_rate)
      fail($sformatf("125-byte packets accepted at %0.4f per cycle, below 1/3.915", rate));
    drain();

    step("up to 60 bytes with an insert, one every two cycles");
    first = ingress_sops.size();
    for (int i = 0; i < 400; i++)
      send(stimulus.segment_packet(3, $urandom_range(60, 16), 2 * $urandom_range(6)), 0);
    wait_sent();
    rate = start_rate(ingress_sops, first + 50, first + 380);
    print_figure("insert_short_packets_per_cycle", rate);
    if (rate < 0.4999)
      fail($sformatf("short insert-mode packets accepted at %0.4f per cycle, below one every two cycles", rate));

    step("mixed lengths across the insert margin");
    for (int i = 0; i < 400; i++)
      send(stimulus.segment_packet($urandom_range(3, 1), $urandom_range(200, 56)), 0);
    wait_sent();

    // Each packet is far longer than the packet FIFO, so the stall must stop the ingress
    // inside it. A short packet follows each one to check the latency once the egress runs.
    step("packets of 5000 to 8000 bytes with the egress stalled mid-packet");
    for (int i = 0; i < 4; i++) begin
      pws_packet long_packet;
      int beats;
      long_packet = stimulus.segment_packet($urandom_range(3, 1), $urandom_range(8000, 5000));
      send(long_packet, 0);
      send(stimulus.segment_packet($urandom_range(3, 1), 64), 0);
      while (!(driving_active && driving == long_packet && drive_beat > 2 + 5 * i))
        @(posedge core_clk);
      ready_mode = 2;
      wait_core(150);
      beats = drive_beat;
      wait_core(100);
      if (!driving_active || driving != long_packet || drive_beat != beats)
        fail($sformatf("in_ready did not stay low inside a %0d-beat packet with out_ready low for 250 cycles",
                       beats_of(long_packet)));
      ready_mode = 0;
      wait_sent();
    end
  endtask

  // ------------------------------------------------------------------
  // repacketized and plain traffic together

  task automatic test_mixed();
    int other;
    other = engines > 1 ? 1 : 0;
    start_run();
    add_segment(1, 6, 2'd3, 1, 0);
    add_segment(2, 7, 2'd1);
    setup_channel(0, 0, 32, 8, 0, 8, 1, 1);
    add_segment(3, 20, 2'd2, 1, 1, 1, 1, 1, 0, 0);
    setup_channel(other, 2, 32, 8, 32, 4, 0, 1);
    add_segment(4, 21, 2'd3, 1, 1, 1, 1, 1, other, 2);
    setup_channel(other, 1, 128, 32, 48, 2, $urandom_range(1), 1);
    add_segment(5, 22, 2'd2, 1, 1, 1, 0, 1, other, 1);

    step("two 276-byte TDM packets ahead of a 64-byte plain one");
    for (int i = 0; i < 40; i++) begin
      send(stimulus.tdm_packet(3), 0);
      send(stimulus.tdm_packet(4), 0);
      send(stimulus.segment_packet(1, 64), 0);
      for (int j = 0; j < 12; j++)
        send(stimulus.segment_packet($urandom_range(2, 1), $urandom_range(128, 20)), 0);
      send(stimulus.segment_packet(1, 64), 40);
    end
    drain();

    step("a large TDM packet, its engine packets among insert-mode packets");
    for (int i = 0; i < 6; i++) begin
      send(stimulus.tdm_packet(5), 0);
      for (int j = 0; j < 40; j++)
        send(stimulus.segment_packet(2, $urandom_range(128, 125)), 0);
      send(stimulus.segment_packet(1, 64), 200);
    end
    drain();

    step("engine packets after spells of backpressure");
    ready_mode = 3;
    ready_percent = 60;
    for (int i = 0; i < 300; i++) begin
      if (i % 25 == 0)
        send(stimulus.tdm_packet(3), 0);
      else
        send(stimulus.segment_packet($urandom_range(2, 1), $urandom_range(200, 20)), $urandom_range(2));
    end
    wait_sent();
    ready_mode = 0;
    for (int i = 0; i < 100; i++)
      send(stimulus.segment_packet($urandom_range(2, 1), $urandom_range(130, 20)), 0);
  endtask

  // ------------------------------------------------------------------
  // engine rate, and the full sequence space on TDM segments

  task automatic test_engine_rate();
    int refilled_units[2] = '{16, 32};
    string pattern;
    string refill;
    longint round_start;
    longint starts[$];
    real rate;
    real worst;
    real best;
    int last;
    int first;
    start_run();
    for (int c = 0; c < 7; c++) begin
      setup_channel(0, c, 32, 32, 8 * c, 2, 1, 1, 16'($urandom()));
      add_segment(10 + c, 30 + c, 2'd2, 1, 1, 1, 0, 1, 0, c);
    end

    step("seven full channels of one engine drain back to back");
    worst = 100.0;
    best = 0.0;
    for (int round = 0; round < 3; round++) begin
      round_start = core_cycle;
      for (int c = 0; c < 7; c++)
        send(stimulus.tdm_packet(10 + c), 0);
      drain();
      engine_starts(round_start, starts);
      if (starts.size() != 7)
        fail($sformatf("round %0d gave %0d engine packets, expected 7", round, starts.size()));
      else begin
        rate = 276.0 * 6.0 / real'(starts[6] - starts[0]);
        if (rate < worst)
          worst = rate;

        // The first packet of a round can leave late, because its reads wait behind the row
        // writes of the round's own incoming packets while the walker goes on into the read
        // queue. The upper bound is therefore taken from the second packet on.
        rate = 276.0 * 5.0 / real'(starts[6] - starts[1]);
        if (rate > best)
          best = rate;
      end
    end
    print_figure("engine_bytes_per_cycle", worst);
    print_figure("engine_payload_bytes_per_cycle", worst * 256.0 / 276.0);
    if (worst < 7.5)
      fail($sformatf("an engine moved %0.2f bytes per cycle, expected 8", worst));
    if (best * 256.0 / 276.0 > 8.05)
      fail($sformatf("an engine moved %0.2f payload bytes per cycle, more than its 8", best * 256.0 / 276.0));

    // The second round is in every ring long before the first round's fills are done, so each
    // channel still holds payload when its turn comes round again. Fills in turn then go round
    // the seven channels twice in the same order.
    step("seven channels of one engine with two payloads each take their fills in turn");
    first = engine_order.size();
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < 7; c++)
        send(stimulus.tdm_packet(10 + c), 0);
    drain();
    if (engine_order.size() - first != 14)
      fail($sformatf("two payloads on each of seven channels gave %0d engine packets, expected 14",
                     engine_order.size() - first));
    for (int k = 0; k < 14 && first + k < engine_order.size(); k++)
      if (engine_order[first + k] != k % 7) begin
        fail($sformatf("engine packet %0d of two rounds came from channel %0d, expected channel %0d in turn",
                       k, engine_order[first + k] % 8, k % 7));
        break;
      end

    step("wrap 65535 to 0 on receive and on the engine's own numbers");
    last = engines - 1;
    setup_channel(last, 7, 4, 8, 60, 4, 0, 1, 16'd65534);
    add_segment(20, 40, 2'd2, 1, 1, 1, 1, 1, last, 7, 0, 16'd65532, 0, 1);
    add_segment(21, 41, 2'd3, 1, 1, 0, 0, 0, 0, 0, 0, 16'd65533, 16'd65534, 1);
    for (int i = 0; i < 14; i++) begin
      send(stimulus.tdm_packet(20), 30);
      send(stimulus.segment_packet(21, $urandom_range(100, 20)), 0);
    end
    drain();
    for (int c = 0; c < 7; c++)
      host_check(ADDR_CHANNELS + 20'(32 * c + 'h18));
    host_check(ADDR_CHANNELS + 20'(256 * last + 32 * 7 + 'h14));
    host_check(ADDR_CHANNELS + 20'(256 * last + 32 * 7 + 'h18));

    // Rows 64 to 159 are free after the steps above. The rate is taken over 400 engine packets
    // after 32, long enough that the refill's row writes have hit every phase of the fill.
    // In pairs, the two incoming packets go back to back, so their row writes take four
    // cycles, leave two free and take four more.
    step("one channel kept refilled, singly and in pairs, 128 and 256-byte outgoing payloads");
    setup_channel(0, 0, 32, 16, 64, 12, 1, 1, 16'($urandom()));
    setup_channel(0, 1, 32, 32, 112, 12, 1, 1, 16'($urandom()));
    for (int burst = 1; burst <= 2; burst++) begin
      pattern = burst == 1 ? "refilled" : "paired";
      refill = burst == 1 ? "refilled" : "refilled in pairs";
      foreach (refilled_units[i]) begin
        engine_payload_rate(10 + i, refilled_units[i], rate, 32, 400, burst);
        print_figure($sformatf("engine_%0d_%s_payload_bytes_per_cycle", 8 * refilled_units[i], pattern), rate);
        if (rate < 8.0)
          fail($sformatf("an engine moved %0.4f payload bytes per cycle at %0d-byte payloads while %s, expected 8",
                         rate, 8 * refilled_units[i], refill));
      end
    end

    // One-unit fills start every other cycle, so while the refill's row writes hold the reads
    // back, the read queue carries the ends of two fills and a third must wait. Only the data
    // is checked here, because the rate at 8 bytes is a known miss of engine_small.
    step("one channel kept refilled, 8-byte outgoing payloads");
    setup_channel(0, 0, 32, 1, 64, 12, 1, 1, 16'($urandom()));
    engine_payload_rate(10, 1, rate, 16, 64);
    for (int c = 0; c < 2; c++)
      host_check(ADDR_CHANNELS + 20'(32 * c + 'h18));
  endtask

  // ------------------------------------------------------------------
  // engine rate at small outgoing payloads

  // One channel of engine 0 is kept full from 256-byte incoming payloads, and its outgoing
  // payload rate is taken over the engine packets after the first few. The incoming packets
  // are paced by what has left, so that the ring never refuses one: the model frees a slot
  // as soon as it has built from it, the slice only once the engine has read it. With a burst
  // of more than one, that many incoming packets are queued together once the ring has room
  // for all of them.
  task automatic engine_payload_rate(int id, int out_units, output real rate, input int settle = 16,
                                     input int measured = 160, input int burst = 1);
    pws_channel channel;
    int out_bytes;
    int in_bytes;
    int limit;
    int sent;
    longint base;
    longint start;
    longint starts[$];

    out_bytes = 8 * out_units;
    channel = model.channels[stimulus.segments[id].engine][stimulus.segments[id].channel];
    in_bytes = channel.in_payload();
    limit = (int'(channel.slots) - 3) * in_bytes;
    base = engine_payload_bytes;
    start = core_cycle;
    sent = 0;
    while ((engine_payload_bytes - base) / out_bytes < settle + measured + 1) begin
      if (send_queue.size() == 0 && sent - int'(engine_payload_bytes - base) + burst * in_bytes <= limit) begin
        for (int k = 0; k < burst; k++)
          send(stimulus.tdm_packet(id), 0);
        sent += burst * in_bytes;
      end
      @(posedge core_clk);
      if (core_cycle - start > 40000) begin
        fail($sformatf("%0d-byte payloads: %0d engine packets in 40000 cycles", out_bytes,
                       (engine_payload_bytes - base) / out_bytes));
        break;
      end
    end
    engine_starts(start, starts);
    rate = out_bytes * start_rate(starts, settle, settle + measured);
    drain();
  endtask

  // cycles with out_ready high from the start of one cycle to the start of another
  function automatic longint ready_cycles(longint from, longint to);
    longint low;
    low = 0;
    foreach (ready_low_cycles[i])
      if (ready_low_cycles[i] >= from && ready_low_cycles[i] < to)
        low++;
    return to - from - low;
  endfunction

  // Payload bytes a cycle while a full ring drains. The ring is filled back to back, and the
  // rate is taken over the engine packets that leave after the last incoming packet has been
  // written, so that no row write competes with the engine's reads.
  task automatic engine_drain_rate(int id, int out_units, output real rate);
    pws_channel channel;
    int in_bytes;
    int count;
    longint start;
    longint starts[$];
    channel = model.channels[stimulus.segments[id].engine][stimulus.segments[id].channel];
    in_bytes = channel.in_payload();
    count = int'(channel.slots) - 3;
    for (int k = 0; k < count; k++)
      send(stimulus.tdm_packet(id), 0);
    while (send_queue.size() != 0)
      @(posedge core_clk);
    wait_core(24);
    start = core_cycle;
    drain();
    engine_starts(start, starts);
    rate = starts.size() < 8 ? 0.0 : 8 * out_units * start_rate(starts, 2, starts.size() - 3);
  endtask

  function automatic int gcd(int a, int b);
    int rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // Under dips a packet's start moves by the low cycles just before it, so a window begins and
  // ends at packets that met no dip in the 8 cycles before they started.
  function automatic int clean_start(longint starts[$], int from);
    for (int i = from; i < starts.size(); i++)
      if (ready_cycles(starts[i] - 8, starts[i]) == 8)
        return i;
    return -1;
  endfunction

  // The start slots bound an engine to one packet every two cycles, so to min(8, P/2) bytes a
  // cycle at P-byte payloads. While the ring is refilled, each 256-byte incoming payload also
  // takes the ingress for five beats, which leaves 256 / (512 / P + 5) bytes a cycle at 8 and
  // 16 bytes (3.71 and 6.92). Under dips of out_ready the slots follow the share of cycles in
  // which the egress moves, and the walker's 8 bytes a cycle does not.
  function automatic real engine_bound(int out_bytes, bit refilled, real ready_share = 1.0);
    real slots;
    slots = refilled ? 256.0 / (512.0 / out_bytes + 5.0) : out_bytes / 2.0;
    return slots * ready_share < 8.0 ? slots * ready_share : 8.0;
  endfunction

  // The rate at every outgoing payload size: with the ring draining, refilled by one to four
  // incoming payloads at a time, and refilled under one-cycle dips of out_ready, where it is
  // taken over the cycles with out_ready high. With refill_bound clear, the refilled cases are
  // held to min(8, P/2) as well.
  task automatic engine_sizes(bit refill_bound, int only_units = 0);
    int sizes[7] = '{1, 2, 4, 8, 13, 16, 32};
    int out_bytes;
    int per_round;
    int measured;
    int first;
    int last;
    real allowed;
    real rate;
    real bound;
    real share;
    longint start;
    longint starts[$];
    start_run();
    add_segment(10, 30, 2'd2, 1, 1, 1, 1, 1, 0, 0);
    foreach (sizes[i]) begin
      if (only_units != 0 && sizes[i] != only_units)
        continue;
      out_bytes = 8 * sizes[i];
      setup_channel(0, 0, 32, sizes[i], 0, 12, 1, 1, 16'($urandom()));

      step($sformatf("%0d-byte outgoing payloads, the ring draining", out_bytes));
      engine_drain_rate(10, sizes[i], rate);
      bound = engine_bound(out_bytes, 0);
      print_figure($sformatf("engine_%0d_drained_payload_bytes_per_cycle", out_bytes), rate);
      if (rate < bound)
        fail($sformatf("an engine moved %0.4f payload bytes per cycle at %0d-byte payloads while its ring drained, expected %0.4f",
                       rate, out_bytes, bound));

      // The window is a whole number of refill rounds, at least 160 packets: the packets in
      // the least common multiple of the outgoing payload and the refill's 256 bytes.
      per_round = 256 / gcd(out_bytes, 256);
      for (int burst = 1; burst <= 4; burst++) begin
        step($sformatf("%0d-byte outgoing payloads, refilled %0d at a time", out_bytes, burst));
        measured = (burst * 256 / gcd(out_bytes, burst * 256)) *
                   ((160 + (burst * 256 / gcd(out_bytes, burst * 256)) - 1) / (burst * 256 / gcd(out_bytes, burst * 256)));
        if ($test$plusargs("long_window"))
          measured = 4 * measured;
        engine_payload_rate(10, sizes[i], rate, 32, measured, burst);
        bound = engine_bound(out_bytes, refill_bound);
        print_figure($sformatf("engine_%0d_refilled_%0d_payload_bytes_per_cycle", out_bytes, burst), rate);
        if (rate < bound - 0.0001)
          fail($sformatf("an engine moved %0.4f payload bytes per cycle at %0d-byte payloads, refilled %0d at a time, expected %0.4f",
                         rate, out_bytes, burst, bound));
      end

      step($sformatf("%0d-byte outgoing payloads, refilled under one-cycle dips of out_ready", out_bytes));
      measured = per_round * ((160 + per_round - 1) / per_round);
      if ($test$plusargs("long_window"))
        measured = 4 * measured;
      ready_low_cycles.delete();
      ready_low_log = 1;
      dip_percent = 20;
      spell_max = 1;
      start = core_cycle;
      engine_payload_rate(10, sizes[i], rate, 32, measured + 64, 1);
      dip_percent = 0;
      ready_low_log = 0;
      engine_starts(start, starts);
      first = clean_start(starts, 32);
      last = first < 0 ? -1 : clean_start(starts, first + measured);
      rate = 0.0;
      share = 0.0;
      if (last > 0) begin
        rate = real'((last - first) * out_bytes) / real'(starts[last] - starts[first]);
        share = real'(ready_cycles(starts[first], starts[last])) / real'(starts[last] - starts[first]);
      end

      // A dip can leave the egress a packet behind at the window's end, so the packet that
      // closes the window is counted in with it.
      allowed = last > 0 ? real'((last - first + 1) * out_bytes) / real'(starts[last] - starts[first]) : 0.0;
      bound = engine_bound(out_bytes, refill_bound, share);
      print_figure($sformatf("engine_%0d_dips_payload_bytes_per_cycle", out_bytes), rate);
      print_figure($sformatf("engine_%0d_dips_ready_share", out_bytes), share);
      if (allowed < bound - 0.0001)
        fail($sformatf("an engine moved %0.4f payload bytes per cycle at %0d-byte payloads under dips with out_ready high in %0.4f of the cycles, expected %0.4f",
                       rate, out_bytes, share, bound));
    end
    engine_beside_plain();
    if (only_units <= 1) begin
      engine_mixed_widths();
      engine_holes_plain();
    end
    host_check(ADDR_CHANNELS + 20'('h18));
  endtask

  // A long plain packet whose beats arrive with holes, entered while the engine holds many
  // finished 8-byte packets, with plain packets right behind it. Its tail leaves as late as its
  // holes make it, so any engine packet sent inside it waits for the tail, and a plain packet
  // behind must still leave at cycle 11 or 12 (check_latency).
  task automatic engine_holes_plain();
    int lengths[2] = '{700, 1500};
    int gaps[4] = '{0, 4, 8, 12};
    int rounds;
    step("long plain packets with holes while the engine holds 8-byte packets, plain packets behind");
    add_segment(18, 47, 2'd0);
    add_segment(19, 48, 2'd2, 1, 1, 1, 1, 1, 0, 0);
    setup_channel(0, 0, 32, 1, 0, 12, 1, 1, 16'($urandom()));
    latency_max = 0;
    latency_count = 0;
    rounds = 0;
    foreach (lengths[i])
      foreach (gaps[j]) begin
        send(stimulus.tdm_packet(19), 0);
        send(stimulus.segment_packet(18, lengths[i]), gaps[j], 1);
        for (int k = 0; k < 4; k++)
          send(stimulus.segment_packet(18, 64 + 40 * k), 0);
        drain();
        rounds++;
      end
    $display("%0d plain packets checked behind packets with holes, longest %0d cycles", latency_count, latency_max);
    if (latency_count < 5 * rounds)
      fail($sformatf("%0d plain packets checked in %0d rounds with holes, expected %0d", latency_count, rounds, 5 * rounds));
  endtask

  // Channels of one engine whose packets take different numbers of staging slots, a host read
  // while the engine sends 8-byte packets, and a disabling write that also changes the
  // channel's settings at every cycle offset after a burst.
  task automatic engine_mixed_widths();
    int sizes[6] = '{1, 2, 3, 5, 13, 32};
    int in_units[6] = '{32, 8, 3, 32, 16, 32};
    int bases[6] = '{0, 32, 44, 60, 92, 112};
    int slots[6] = '{8, 12, 16, 8, 10, 8};
    longint idle_wait;
    longint busy_wait;

    step("256-byte and 8-byte packets of two channels of one engine from 256-byte payloads");
    setup_channel(0, 0, 32, 32, 0, 8, 1, 1, 16'd1000);
    setup_channel(0, 1, 32, 1, 32, 8, 1, 1, 16'd2000);
    add_segment(13, 42, 2'd2, 1, 1, 1, 1, 1, 0, 0);
    add_segment(14, 43, 2'd2, 1, 1, 1, 1, 1, 0, 1);
    for (int r = 0; r < 6; r++) begin
      send(stimulus.tdm_packet(13), 0);
      send(stimulus.tdm_packet(14), 0);
      drain();
    end

    step("six channels at 8 to 256-byte packets among plain packets of all three modes");
    add_segment(15, 44, 2'd0);
    add_segment(16, 45, 2'd1);
    add_segment(17, 46, 2'd2, 1, 0);
    foreach (sizes[i]) begin
      setup_channel(0, i, in_units[i], sizes[i], bases[i], slots[i], $urandom_range(1), 1, 16'($urandom()));
      add_segment(20 + i, 50 + i, 2'd2, 1, 1, 1, $urandom_range(1), 1, 0, i);
    end
    for (int r = 0; r < 24; r++) begin
      foreach (sizes[i])
        if ($urandom_range(99) < 70)
          send(stimulus.tdm_packet(20 + i), $urandom_range(3));
      for (int j = 0; j < 14; j++)
        send(stimulus.segment_packet($urandom_range(17, 15), $urandom_range(140, 20)),
             $urandom_range(99) < 50 ? 0 : $urandom_range(6));
      if (r % 4 == 3) begin
        wait_sent();
        wait_core(150);
      end
    end
    drain();
    for (int i = 0; i < 6; i++)
      host_check(ADDR_CHANNELS + 20'(32 * i + 'h14));

    // A marker gives the next slot to a waiting host access, so the read waits for at most
    // one more slot than with the slice idle.
    step("host read of the mutable state while the engine sends 8-byte packets");
    setup_channel(0, 0, 32, 1, 0, 12, 1, 1, 16'($urandom()));
    ahb_access(0, ADDR_MUTABLE + 20'(8 * 15), 0);
    idle_wait = host_done - host_started;
    for (int k = 0; k < 9; k++)
      send(stimulus.tdm_packet(20), 0);
    wait_sent();
    wait_core(60);
    ahb_access(0, ADDR_MUTABLE + 20'(8 * 15), 0);
    busy_wait = host_done - host_started;
    $display("host read: %0d cycles idle, %0d while the engine sends", idle_wait, busy_wait);
    if (busy_wait > idle_wait + 4)
      fail($sformatf("a host read took %0d cycles while the engine sent 8-byte packets, %0d idle", busy_wait, idle_wait));
    drain();
  endtask

  // Engine packets of three beats among 100-byte plain packets on a segment without a control
  // word. No plain packet can grow, so the egress never runs behind, and every plain packet
  // leaves at cycle 11: an engine packet may only take a gap that the scheduler opened for it.
  // A channel is then set up again while payload waits in its ring and its neighbour stays
  // enabled, which must empty the ring, and a write of CH_CTRL that leaves a channel enabled
  // must keep it.
  task automatic engine_beside_plain();
    longint start;
    longint starts[$];
    start = core_cycle;
    add_segment(11, 40, 2'd0);
    add_segment(12, 41, 2'd2, 1, 1, 1, 1, 1, 0, 1);
    setup_channel(0, 0, 32, 16, 0, 12, 1, 1, 16'($urandom()));
    step("128-byte engine packets among 100-byte plain packets that never grow");
    latency_max = 0;
    latency_count = 0;
    for (int i = 0; i < 48; i++) begin
      if (i % 6 == 0)
        send(stimulus.tdm_packet(10), 0);
      for (int j = 0; j < 8; j++)
        send(stimulus.segment_packet(11, 100), 0);
    end
    drain();
    engine_starts(start, starts);
    $display("%0d engine packets, %0d plain packets checked, longest %0d cycles", starts.size(), latency_count,
             latency_max);
    if (starts.size() < 14 || latency_count < 300 || latency_max != 11)
      fail($sformatf("beside %0d engine packets, %0d plain packets left by cycle %0d, expected all at 11",
                     starts.size(), latency_count, latency_max));

    step("channel set up again with payload in its ring, its neighbour enabled");
    setup_channel(0, 0, 4, 32, 0, 12, 1, 1, 16'($urandom()));
    setup_channel(0, 1, 4, 32, 16, 12, 1, 1, 16'($urandom()));
    for (int i = 0; i < 5; i++)
      send(stimulus.tdm_packet(10), 0);
    send(stimulus.tdm_packet(12), 0);
    drain();
    setup_channel(0, 0, 4, 32, 0, 12, 1, 1, 16'($urandom()));
    for (int i = 0; i < 8; i++)
      send(stimulus.tdm_packet(10), 2);
    for (int i = 0; i < 7; i++)
      send(stimulus.tdm_packet(12), 2);
    drain();
    for (int c = 0; c < 2; c++)
      host_check(ADDR_CHANNELS + 20'(32 * c + 'h18));

    // Each channel holds half of a 64-byte packet when its CH_CTRL is written again with the
    // channel left enabled, which must keep the ring. Channels 2 to 7 are disabled at the end.
    step("CH_CTRL written again on every channel left enabled, with payload in its ring");
    for (int c = 0; c < 8; c++) begin
      add_segment(30 + c, 60 + c, 2'd2, 1, 1, 1, 1, 1, 0, c);
      setup_channel(0, c, 4, 8, 8 * c, 8, 1, 1, 16'($urandom()));
    end
    for (int c = 0; c < 8; c++)
      send(stimulus.tdm_packet(30 + c), 0);
    drain();
    for (int c = 0; c < 8; c++) begin
      host_write(ADDR_CHANNELS + 20'(32 * c), model.channels[0][c].ctrl_word());
      host_check(ADDR_CHANNELS + 20'(32 * c + 'h18));
    end
    for (int i = 0; i < 3; i++)
      for (int c = 0; c < 8; c++)
        send(stimulus.tdm_packet(30 + c), 0);
    drain();
    for (int c = 0; c < 8; c++) begin
      host_check(ADDR_CHANNELS + 20'(32 * c + 'h14));
      host_check(ADDR_CHANNELS + 20'(32 * c + 'h18));
    end
    for (int c = 2; c < 8; c++)
      host_write(ADDR_CHANNELS + 20'(32 * c), 32'd0);
  endtask

  task automatic test_engine_small();
    int sizes[5] = '{1, 2, 4, 8, 13};
    real rate;
    start_run();
    foreach (sizes[i]) begin
      setup_channel(0, i, 32, sizes[i], 48 * i, 12, 1, 1, 16'($urandom()));
      add_segment(10 + i, 30 + i, 2'd2, 1, 1, 1, 1, 1, 0, i);
    end

    foreach (sizes[i]) begin
      step($sformatf("one channel kept full, %0d-byte outgoing payloads", 8 * sizes[i]));
      engine_payload_rate(10 + i, sizes[i], rate);
      print_figure($sformatf("engine_%0d_payload_bytes_per_cycle", 8 * sizes[i]), rate);
      if (i == 0 && rate < 8.0)
        fail($sformatf("an engine moved %0.2f payload bytes per cycle at 8-byte payloads, expected 8", rate));
    end
    for (int c = 0; c < 5; c++)
      host_check(ADDR_CHANNELS + 20'(32 * c + 'h18));
  endtask


  // ------------------------------------------------------------------
  // several engines at once

  // Engines 0 to 3 (or the first +rate_engines of them) each convert one channel from 1024-byte
  // incoming payloads with an RTP header to 256-byte outgoing payloads without one. Every two
  // cycles the source looks at the next channel in turn and offers it its next incoming packet,
  // when none of its packets waits at the ingress and its ring has a free slot. We count a slot
  // free only once the egress has sent all of its payload, which is later than the engine hands
  // it back, so the ring never refuses a packet. Each engine's rate is taken over its packets
  // in a window of 12,000 cycles, after its first eight. Each ring has +rate_slots slots of 16
  // rows (4, or 3 beside more than four engines). The buffer carries at most 32 payload bytes a
  // cycle, so each engine is held to min(8, 32 / engines).
  task automatic test_four_engines();
    int used;
    int slots;
    int turn;
    int first;
    int last;
    int index;
    real bound;
    real rate;
    real total;
    longint start;
    longint starts[$];
    longint sent[int];
    pws_packet waiting[int];
    pws_packet packet;
    start_run();
    if (!$value$plusargs("rate_engines=%d", used))
      used = 4;
    if (engines < used) begin
      fail($sformatf("the run needs %0d engines, the slice has %0d", used, engines));
      used = engines;
    end
    if (!$value$plusargs("rate_slots=%d", slots))
      slots = used > 4 ? 3 : 4;
    for (int e = 0; e < used; e++) begin
      setup_channel(e, 0, 128, 32, 16 * slots * e, slots, 0, 1, 16'($urandom()));
      add_segment(10 + e, 30 + e, 2'd2, 1, 1, 1, 1, 1, e, 0);
      sent[8 * e] = 0;
      waiting[8 * e] = null;
      channel_payload_bytes[8 * e] = 0;
    end

    step($sformatf("%0d engines, one channel each, 1024-byte to 256-byte payloads", used));
    start = core_cycle;
    turn = 0;
    while (core_cycle - start < 12000) begin
      index = 8 * turn;
      if ((waiting[index] == null || waiting[index].cycle_in >= 0)
          && sent[index] - channel_payload_bytes[index] <= 1024 * (slots - 1)) begin
        packet = stimulus.tdm_packet(10 + turn);
        packet.cycle_in = -1;
        send(packet, 0);
        waiting[index] = packet;
        sent[index] += 1024;
      end
      turn = (turn + 1) % used;
      wait_core(2);
    end

    total = 0.0;
    bound = used > 4 ? 32.0 / used : 8.0;
    for (int e = 0; e < used; e++) begin
      index = 8 * e;
      starts.delete();
      if (channel_starts.exists(index))
        starts = channel_starts[index];
      first = 8;
      last = -1;
      foreach (starts[i])
        if (starts[i] < start + 12000)
          last = i;
      rate = last > first ? 256.0 * (last - first) / real'(starts[last] - starts[first]) : 0.0;
      total += rate;
      print_figure($sformatf("four_engines_engine_%0d_payload_bytes_per_cycle", e), rate);
      if (rate < bound - 0.0001)
        fail($sformatf("engine %0d moved %0.4f payload bytes per cycle beside %0d other engines, expected %0.4f",
                       e, rate, used - 1, bound));
    end
    print_figure("four_engines_total_payload_bytes_per_cycle", total);
    drain();
    for (int e = 0; e < used; e++)
      host_check(ADDR_CHANNELS + 20'(256 * e + 'h18));
  endtask

  // One engine converts incoming payloads of 512, 640, 768, 896 and 1024 bytes, each size on a
  // channel of its own with a ring of four slots, to 256-byte outgoing payloads, one size after
  // the other. The ring is refilled as in four_engines, so a long incoming payload holds every
  // buffer macro for up to 16 cycles while the engine reads out the ones before it. Each size
  // must reach the engine's 8 bytes a cycle, taken over its packets in 6,000 cycles after its
  // first eight.
  task automatic test_engine_long_payloads();
    int units[5] = '{64, 80, 96, 112, 128};
    int base;
    int first;
    int last;
    real rate;
    longint start;
    longint sent;
    longint starts[$];
    pws_packet waiting;
    pws_packet packet;
    start_run();
    base = 0;
    foreach (units[i]) begin
      setup_channel(0, i, units[i], 32, base, 4, 0, 1, 16'($urandom()));
      add_segment(10 + i, 30 + i, 2'd2, 1, 1, 1, 1, 1, 0, i);
      channel_payload_bytes[i] = 0;
      base += 4 * units[i] / 8;
    end

    foreach (units[i]) begin
      step($sformatf("one engine, %0d-byte to 256-byte payloads", 8 * units[i]));
      start = core_cycle;
      sent = 0;
      waiting = null;
      while (core_cycle - start < 6000) begin
        if ((waiting == null || waiting.cycle_in >= 0)
            && sent - channel_payload_bytes[i] <= 8 * units[i] * 3) begin
          packet = stimulus.tdm_packet(10 + i);
          packet.cycle_in = -1;
          send(packet, 0);
          waiting = packet;
          sent += 8 * units[i];
        end
        wait_core(2);
      end

      starts.delete();
      if (channel_starts.exists(i))
        starts = channel_starts[i];
      first = 8;
      last = -1;
      foreach (starts[k])
        if (starts[k] < start + 6000)
          last = k;
      rate = last > first ? 256.0 * (last - first) / real'(starts[last] - starts[first]) : 0.0;
      print_figure($sformatf("engine_%0d_byte_payloads_payload_bytes_per_cycle", 8 * units[i]), rate);
      if (rate < 8.0 - 0.0001)
        fail($sformatf("an engine moved %0.4f payload bytes per cycle from %0d-byte incoming payloads, expected 8",
                       rate, 8 * units[i]));
      drain();
      host_check(ADDR_CHANNELS + 20'(32 * i + 'h18));
    end
  endtask

  // One engine converts 1024-byte incoming payloads with an RTP header to 256-byte outgoing
  // payloads without one, on +burst_channels channels (1, 2 or 4) that share 16 slots of 16
  // rows. The source works in rounds of +burst payloads, spread evenly over the channels: once
  // every channel's ring has room for its share and none of the source's packets waits at the
  // ingress, it offers the round back to back, channel by channel. A slot counts as free once
  // the egress has sent all of its payload, so the ring never runs dry and never refuses a
  // packet. The engine must keep 8 bytes a cycle over a whole number of rounds, about 8,500
  // cycles, after its first 96 engine packets.
  task automatic test_engine_bursts();
    int burst;
    int spread;
    int share;
    int slots;
    int per_round;
    int count;
    int first;
    real rate;
    longint start;
    longint sent[int];
    longint starts[$];
    pws_packet waiting;
    pws_packet packet;
    bit room;
    start_run();
    if (!$value$plusargs("burst=%d", burst))
      burst = 4;
    if (!$value$plusargs("burst_channels=%d", spread))
      spread = 1;
    if (burst < 1 || spread < 1 || 16 % spread != 0 || burst % spread != 0 || burst / spread > 16 / spread - 1) begin
      fail($sformatf("a burst of %0d payloads cannot be spread over %0d channels of one engine", burst, spread));
      return;
    end
    share = burst / spread;
    slots = 16 / spread;
    for (int c = 0; c < spread; c++) begin
      setup_channel(0, c, 128, 32, 16 * slots * c, slots, 0, 1, 16'($urandom()));
      add_segment(10 + c, 30 + c, 2'd2, 1, 1, 1, 1, 1, 0, c);
      sent[c] = 0;
      channel_payload_bytes[c] = 0;
    end
    per_round = 4 * burst;
    count = per_round * ((266 + per_round / 2) / per_round);
    first = 96;

    step($sformatf("one engine, rounds of %0d 1024-byte payloads over %0d channels, 256-byte payloads out",
                   burst, spread));
    start = core_cycle;
    waiting = null;
    forever begin
      starts.delete();
      for (int c = 0; c < spread; c++)
        if (channel_starts.exists(c))
          foreach (channel_starts[c][k])
            starts.push_back(channel_starts[c][k]);
      if (starts.size() > first + count || core_cycle - start > 40000)
        break;
      room = 1;
      if (waiting != null)
        room = waiting.cycle_in >= 0;
      for (int c = 0; c < spread; c++)
        if (sent[c] - channel_payload_bytes[c] > 1024 * (slots - share))
          room = 0;
      if (room)
        for (int c = 0; c < spread; c++)
          for (int p = 0; p < share; p++) begin
            packet = stimulus.tdm_packet(10 + c);
            packet.cycle_in = -1;
            send(packet, 0);
            waiting = packet;
            sent[c] += 1024;
          end
      wait_core(1);
    end

    starts.sort();
    if (starts.size() <= first + count) begin
      fail($sformatf("only %0d engine packets left in %0d cycles, the window needs %0d",
                     starts.size(), core_cycle - start, first + count + 1));
      rate = 0.0;
    end else
      rate = 256.0 * count / real'(starts[first + count] - starts[first]);
    print_figure($sformatf("engine_bursts_%0d_over_%0d_channels_payload_bytes_per_cycle", burst, spread), rate);
    if (rate < 8.0 - 0.0001)
      fail($sformatf("an engine moved %0.4f payload bytes per cycle from rounds of %0d 1024-byte payloads over %0d channels, expected 8",
                     rate, burst, spread));
    drain();
    for (int c = 0; c < spread; c++)
      host_check(ADDR_CHANNELS + 20'(32 * c + 'h18));
  endtask

  // ------------------------------------------------------------------
  // gated clocks at idle

  // filled by tb/pws_gate_watch.sv, which the idle clock bench adds
  bit gate_watching;
  int gate_edges[string];

  function automatic string gate_label(string name);
    string label;
    label = name;
    if (label.len() > 11 && label.substr(0, 10) == "pws_tb.dut.")
      label = label.substr(11, label.len() - 1);
    return label;
  endfunction

  function automatic bit is_root_gate(string name);
    for (int i = 0; i + 10 <= name.len(); i++)
      if (name.substr(i, i + 9) == "u_clocking")
        return 1;
    return 0;
  endfunction

  task automatic watch_gates(int cycles);
    foreach (gate_edges[name])
      gate_edges[name] = 0;
    gate_watching = 1;
    wait_core(cycles);
    gate_watching = 0;
  endtask

  // The slice is quiet at its ports from here: every packet has left and every host access
  // has been answered. A group's gate closes one edge after its busy term falls, and the
  // four-phase host crossing takes a few cycles more, so 64 cycles are left to settle.
  task automatic check_idle(string after);
    int roots;
    wait_core(64);
    watch_gates(256);
    roots = 0;
    foreach (gate_edges[name]) begin
      roots += is_root_gate(name);
      if (gate_edges[name] != 0)
        fail($sformatf("gated clock %s passed %0d edges at idle after %s", gate_label(name), gate_edges[name], after));
    end
    $display("idle after %s: %0d clock gates watched, %0d of them root gates", after, gate_edges.size(), roots);
    if (roots < 7 + engines)
      fail($sformatf("%0d root clock gates seen, expected %0d", roots, 7 + engines));
  endtask

  task automatic test_idle_clocks();
    logic [31:0] value;
    logic [38:0] entry;
    int id;
    start_run();
    add_segment(1, 1, 2'd0);
    add_segment(2, 2, 2'd1);
    add_segment(3, 3, 2'd3, 1, 0);
    setup_channel(0, 0, 8, 16, 0, 8, 1, 1);
    add_segment(4, 4, 2'd2, 1, 1, 1, 1, 1, 0, 0);

    step("idle after the tables were written");
    check_idle("table writes");

    step("every root gate runs under traffic");
    fork
      watch_gates(600);
      for (int i = 0; i < 120; i++)
        send(i % 4 == 0 ? stimulus.tdm_packet(4) : stimulus.random_packet($urandom_range(3, 1), 200), 0);
    join
    foreach (gate_edges[name])
      if (is_root_gate(name) && gate_edges[name] == 0)
        fail($sformatf("gated clock %s never ran under traffic", gate_label(name)));
    drain();
    check_idle("traffic");

    step("idle after each kind of host access");
    id = 3;
    read_entry(ADDR_LABEL + 20'(stimulus.segments[id].way * 'h4000)
               + 20'(8 * int'(way_index({stimulus.segments[id].space, stimulus.segments[id].label}, stimulus.segments[id].way))), entry);
    check_idle("a label read");
    write_label(3, 24'h5a5a5a, 0, 9);
    check_idle("a label write");
    read_entry(ADDR_STATIC + 20'(16 * 3), entry);
    check_idle("a static context read");
    read_mutable(3, entry);
    check_mutable_reads();
    check_idle("a mutable state read");
    host_check(ADDR_CHANNELS + 'h0C);
    check_idle("a channel register read");
    host_check(ADDR_COUNTERS);
    check_idle("a counter read");
    host_read(ADDR_TS_NOW, value);
    check_idle("a timestamp read");
  endtask

  // ------------------------------------------------------------------
  // filler for lost and dropped payloads, and payloads left out with L

  task automatic test_filler();
    longint start;
    longint starts[$];
    int other;
    other = engines > 1 ? 1 : 0;
    start_run();
    setup_channel(0, 0, 8, 32, 0, 5, 1, 1);
    add_segment(1, 50, 2'd2, 1, 1, 1, 1, 1, 0, 0, 0, 16'd100, 0, 1);
    setup_channel(other, 1, 4, 8, 8, 3, 0, 1);
    add_segment(2, 51, 2'd2, 1, 1, 1, 0, 1, other, 1, 0, 16'd0, 0, 1);
    setup_channel(0, 2, 8, 16, 12, 3, 1, 1);
    add_segment(3, 52, 2'd2, 0, 1, 1, 0, 1, 0, 2, 0, 16'd10, 0, 1);

    step("102 lost upstream, 104 dropped in the slice for its size");
    start = core_cycle;
    for (int k = 0; k < 40; k++) begin
      if (k == 2)
        stimulus.segments[1].seq = seq_successor(stimulus.segments[1].seq, 1);
      else if (k == 4)
        send(stimulus.segment_packet(1, stimulus.header_of(1, 0) + 56, 0), 40);
      else
        send(stimulus.tdm_packet(1, 0, k % 7 == 0), 40);
    end
    drain();
    engine_starts(start, starts);
    if (starts.size() != 10)
      fail($sformatf("40 incoming payloads with two missing gave %0d outgoing packets, expected 10", starts.size()));

    step("payloads left out with L set");
    for (int k = 0; k < 16; k++)
      send(stimulus.tdm_packet(2, k == 3 || k == 7 || k == 8, k >= 10, k == 3 || k == 7), 40);
    drain();

    step("late number on a channel, then a gap of more than its slots");
    stimulus.segments[3].seq = 10;
    send(stimulus.tdm_packet(3), 40);
    send(stimulus.tdm_packet(3), 40);
    stimulus.segments[3].seq = 5;
    send(stimulus.tdm_packet(3), 40);
    stimulus.segments[3].seq = 12;
    send(stimulus.tdm_packet(3), 40);
    send(stimulus.tdm_packet(3), 40);
    stimulus.segments[3].seq = 18;
    send(stimulus.tdm_packet(3), 40);
    send(stimulus.tdm_packet(3), 40);
    drain();
    for (int c = 0; c < 3; c++) begin
      host_check(ADDR_CHANNELS + 20'(256 * (c == 1 ? other : 0) + 32 * c + 'h14));
      host_check(ADDR_CHANNELS + 20'(256 * (c == 1 ? other : 0) + 32 * c + 'h18));
    end
  endtask

  // ------------------------------------------------------------------
  // engine channel reconfigured with its packets in flight

  task automatic read_counters(output logic [31:0] values[COUNTERS]);
    for (int i = 0; i < COUNTERS; i++) begin
      ahb_access(0, ADDR_COUNTERS + 20'(4 * i), 0);
      values[i] = host_data;
      if (host_status != HOST_OKAY)
        fail($sformatf("read of counter %s failed", counter_names[i]));
    end
  endtask

  // Channel 0 of engine 0 carries segment 1. It is disabled when packet cut of a burst of twelve
  // has entered, plus delay cycles, and enabled again, with a new label and the given sizes when
  // resize is set. Channel 1 (segment 100) and plain packets of segment 2 run all along. With a
  // stall, out_ready is held low from packet cut until the new label and sizes are written.
  task automatic reconfigure_in_flight(int cut, int delay, bit resize, bit stall, int in_units, int out_units,
                                       int slots, bit flip = 0);
    pws_channel victim;
    pws_packet burst[$];
    pws_packet last;
    logic [31:0] ctrl;
    logic [31:0] value;
    logic [31:0] now[COUNTERS];
    logic [19:0] old_label;
    logic [19:0] new_label;
    logic [15:0] first_next;
    logic [15:0] unsent_next;
    longint disabled_cycle;
    int stream_before;
    int in_before;
    int out_before;
    int model_admitted;
    int unsent;
    int sent;
    int refused;
    int engine_seen;
    longint drops;

    victim = model.channels[0][0];
    first_next = victim.tx_next;
    stream_before = victim.stream.size();
    in_before = victim.in_payload();
    out_before = victim.out_payload();
    old_label = victim.out_label;
    traffic_ids = '{2, 100};
    traffic_gap_max = 8;
    traffic_on = 1;

    // L and R are set on the whole burst, so that CH_STATUS shows them if the disable keeps
    // them. They stay the same throughout, because the model takes them when a payload completes
    // an engine packet and the slice takes them when the fill ends.
    for (int k = 0; k < 12; k++) begin
      burst.push_back(stimulus.tdm_packet(1, 1, 1));
      send(burst[k], 0);
    end
    while (burst[cut].cycle_in == 0)
      @(posedge core_clk);
    if (stall)
      ready_mode = 2;
    wait_core(delay);

    // The model takes the disable only once the write has completed, so that it admits every
    // packet of the burst that entered before. The slice admits a first part of those.
    ctrl = victim.ctrl_word() & ~32'd1;

    // With flip, the disabling write also changes rtp_out and the filler byte, which must not
    // reach a packet that leaves whole.
    if (flip)
      ctrl = ctrl ^ 32'h0000_ff02;
    ahb_access(1, ADDR_CHANNELS, ctrl);
    if (host_status != HOST_OKAY)
      fail("write of CH_CTRL disabling channel 0 failed");
    disabled_cycle = core_cycle;
    model.host_write(ADDR_CHANNELS, ctrl, disabled_cycle, -1);
    model_admitted = 0;
    foreach (burst[k])
      if (burst[k].cycle_in > 0 && burst[k].cycle_in <= disabled_cycle)
        model_admitted++;

    // new label and sizes straight away
    if (resize) begin
      do
        new_label = 20'($urandom());
      while (stimulus.channel_of_label.exists(int'(new_label)));
      stimulus.channel_of_label[int'(new_label)] = 0;
      ctrl[22:16] = 7'($urandom());
      host_write(ADDR_CHANNELS, ctrl);
      host_write(ADDR_CHANNELS + 'h04, {12'b0, new_label});
      host_write(ADDR_CHANNELS + 'h0C, {3'b0, 5'(slots), 8'd0, 2'b0, 6'(out_units), 8'(in_units)});
    end
    ready_mode = 0;

    // packets of the disabled channel
    send(stimulus.tdm_packet(1, 1, 1), 0);
    last = stimulus.tdm_packet(1, 0, 1);
    send(last, 4);
    while (last.cycle_in == 0)
      @(posedge core_clk);
    wait_core(200);

    // The old engine packets that left have matched the model's first ones exactly, with their old
    // label, L and R. The others must never leave, and they take neither a number nor a count.
    unsent = victim.built.size();
    unsent_next = unsent > 0 ? {victim.built[0].data[6], victim.built[0].data[7]} : victim.tx_next;
    sent = seq_steps(first_next, unsent_next, victim.seq_full);
    victim.built.delete();
    victim.tx_next = unsent_next;
    model.counters[ENGINE_PACKETS] -= 32'(unsent);
    if (seen_engine.exists(0) && seen_engine[0].size() > 0) begin
      fail($sformatf("%0d engine packets of channel 0 left after the disable beyond what its stream could build",
                     seen_engine[0].size()));
      seen_engine[0].delete();
    end
    if (resize)
      stimulus.channel_of_label.delete(int'(old_label));

    // disabled and empty, tx_next kept
    host_check(ADDR_CHANNELS);
    host_check(ADDR_CHANNELS + 'h18);
    host_read(ADDR_CHANNELS + 'h14, value);
    if (value[15:0] != unsent_next)
      fail($sformatf("tx_next of channel 0 reads %0d after the disable, expected %0d with %0d engine packets sent and %0d discarded",
                     value[15:0], unsent_next, sent, unsent));

    // enable, then a new stream three numbers on
    host_write(ADDR_CHANNELS, ctrl | 1);
    host_check(ADDR_CHANNELS + 'h18);
    host_read(ADDR_CHANNELS + 'h14, value);
    if (value[15:0] != unsent_next)
      fail($sformatf("tx_next of channel 0 reads %0d after the enable, expected %0d", value[15:0], unsent_next));
    stimulus.segments[1].seq += 16'd3;
    for (int k = 0; k < 3 * victim.out_payload() / victim.in_payload(); k++)
      send(stimulus.tdm_packet(1), 8);
    traffic_on = 0;
    drain();
    host_check(ADDR_CHANNELS + 'h14);
    host_check(ADDR_CHANNELS + 'h18);

    // counters, the refused packets moved to drop_repack
    read_counters(now);
    refused = int'(model.counters[REPACK_PACKETS] - now[REPACK_PACKETS]);
    if (refused < 0 || refused > model_admitted)
      fail($sformatf("repack_packets reads %0d, expected %0d less up to %0d refused at the disable",
                     now[REPACK_PACKETS], model.counters[REPACK_PACKETS], model_admitted));
    else begin
      model.counters[REPACK_PACKETS] -= 32'(refused);
      model.counters[DROP_REPACK] += 32'(refused);
      if (sent * out_before > stream_before + (model_admitted - refused) * in_before)
        fail($sformatf("channel 0 sent %0d engine packets after %0d of its burst were refused, more than its ring held",
                       sent, refused));
    end
    for (int i = 0; i < COUNTERS; i++)
      if (now[i] != model.counters[i]) begin
        fail($sformatf("counter %s reads %0d, expected %0d", counter_names[i], now[i], model.counters[i]));
        model.counters[i] = now[i];
      end

    // every packet in counted once
    engine_seen = 0;
    foreach (egress_engine[i])
      engine_seen += egress_engine[i];
    drops = 0;
    for (int i = DROP_MALFORMED; i <= DROP_REPACK; i++)
      drops += now[i];
    if (longint'(now[RX_PACKETS]) != longint'(now[TX_PACKETS]) - engine_seen + drops + longint'(now[REPACK_PACKETS])
        || now[ENGINE_PACKETS] != 32'(engine_seen))
      fail($sformatf("counters do not add up: rx %0d, tx %0d with %0d engine packets seen, drops %0d, admitted %0d, engine %0d",
                     now[RX_PACKETS], now[TX_PACKETS], engine_seen, drops, now[REPACK_PACKETS], now[ENGINE_PACKETS]));
  endtask

  // ------------------------------------------------------------------
  // buffer rings: one free slot, 32 to 256 bytes in 9 slots, 18 channels

  task automatic test_buffer();
    int channels;
    int engine;
    int channel;
    int base_row;
    int slots;
    start_run();
    setup_channel(0, 0, 4, 32, 0, 9, 1, 1);
    add_segment(1, 60, 2'd2, 0, 1, 1, 0, 1, 0, 0);

    step("nine slots free but for one: a gap of 8 does not fit, a gap of 7 does");
    stimulus.segments[1].seq = 0;
    send(stimulus.tdm_packet(1), 40);
    stimulus.segments[1].seq = 9;
    send(stimulus.tdm_packet(1), 40);
    stimulus.segments[1].seq = 8;
    send(stimulus.tdm_packet(1), 40);
    stimulus.segments[1].seq = 10;
    send(stimulus.tdm_packet(1), 40);
    drain();
    host_check(ADDR_CHANNELS + 'h18);
    host_check(ADDR_CHANNELS + 'h14);

    step("every slot of the ring in use keeps producing");
    for (int k = 0; k < 64; k++)
      send(stimulus.tdm_packet(1), 12);
    drain();

    step("channel 0 reconfigured to 64 and 128-byte payloads in 16 slots and back, with traffic after each");
    setup_channel(0, 0, 8, 16, 0, 16, 1, 1);
    for (int k = 0; k < 20; k++)
      send(stimulus.tdm_packet(1), 12);
    drain();
    host_check(ADDR_CHANNELS + 'h18);
    host_check(ADDR_CHANNELS + 'h14);
    setup_channel(0, 0, 4, 32, 0, 9, 1, 1);
    for (int k = 0; k < 16; k++)
      send(stimulus.tdm_packet(1), 12);
    drain();
    host_check(ADDR_CHANNELS + 'h18);
    host_check(ADDR_CHANNELS + 'h14);

    // Channel 0 shares engine 0 with channels that all fill in the same round, so its own fill
    // can wait behind seven others while more of its payloads arrive. Nine slots leave room for
    // one arrival, and its ring has been seen to hold 12 payloads, so it restarts here empty in
    // 16 slots. Starting empty also keeps the step apart from what earlier steps left in its ring.
    step("as many channels as the engines have, up to 18, over most of the buffer");
    setup_channel(0, 0, 4, 32, 0, 16, 1, 1);
    channels = engines * 8 - 1;
    if (channels > 18)
      channels = 18;
    $display("ring test over %0d channels", channels);
    for (int k = 0; k < channels; k++) begin
      engine = (k + 1) / 8;
      channel = (k + 1) % 8;
      setup_channel(engine, channel, 2, 16, 16 + 13 * k, 13, $urandom_range(1), 1);
      add_segment(100 + k, 100 + k, 2'd2, 1, 1, 1, 0, 1, engine, channel);
    end
    for (int round = 0; round < 20; round++)
      for (int k = 0; k < channels; k++) begin
        send(stimulus.tdm_packet(100 + k), 2);
        if (k % 6 == 0)
          send(stimulus.tdm_packet(1), 2);
      end
    drain();
    for (int k = 0; k < channels; k++)
      host_check(ADDR_CHANNELS + 20'(256 * ((k + 1) / 8) + 32 * ((k + 1) % 8) + 'h18));

    // Packets of one channel every second cycle, two more than the ring has slots. The engine
    // hands back two or three slots meanwhile, so every packet fits only if each admission
    // counts the slots freed since the packet ahead of it was decided.
    step("a back-to-back run on one channel while its engine frees slots");
    base_row = 16 + 13 * channels;
    slots = 256 - base_row < 16 ? 256 - base_row : 16;
    setup_channel(0, 0, 8, 16, base_row, slots, 1, 1);
    for (int k = 0; k < slots + 2; k++)
      send(stimulus.tdm_packet(1), 0);
    drain();
    host_check(ADDR_CHANNELS + 'h18);

    // The disable lands with the burst still in the pipeline, with the ring full and a fill under
    // way, with a packet waiting for its gap, and with a fill whose last read is out. tx_next
    // starts near the end of the sequence space so that it wraps on the way.
    step("channel 0 disabled and enabled again with its packets in flight, channel 1 running beside it");
    setup_channel(0, 0, 8, 16, 0, 16, 1, 1, 16'd65531);
    add_segment(2, 61, 2'd1);
    reconfigure_in_flight(0, 0, 0, 0, 8, 16, 16);
    reconfigure_in_flight(4, 0, 0, 0, 8, 16, 16);
    reconfigure_in_flight(11, 0, 0, 0, 8, 16, 16);
    reconfigure_in_flight(11, 8, 0, 0, 8, 16, 16);
    reconfigure_in_flight(11, 20, 0, 0, 8, 16, 16);
    reconfigure_in_flight(11, 32, 0, 0, 8, 16, 16);

    step("channel 0 given a new label and new sizes right after the disable, out_ready held low meanwhile");
    reconfigure_in_flight(4, 0, 1, 1, 4, 12, 12);
    reconfigure_in_flight(11, 8, 1, 1, 8, 16, 12);
    reconfigure_in_flight(11, 32, 1, 1, 4, 12, 12);

    step("channel 0 disabled by a write that also changes rtp_out and the filler byte, 8-byte packets");
    setup_channel(0, 0, 8, 1, 0, 16, 1, 1, 16'd65531);
    for (int delay = 0; delay <= 12; delay += 2)
      reconfigure_in_flight(11, delay, 0, 0, 8, 1, 16, 1);
  endtask

  // ------------------------------------------------------------------
  // lookup, drops, parity and the sequence rules

  task automatic test_lookup();
    logic [23:0] key;
    logic [23:0] other_key;
    logic [38:0] entry;
    pws_packet packet;
    start_run();
    add_segment(0, 0, 2'd3, 1, 0, 0, 0, 0, 0, 0, 0);

    step("unknown labels between packets of segment 0");
    for (int i = 0; i < 120; i++) begin
      send(stimulus.segment_packet(0, $urandom_range(120, 12)), 0);
      send(stimulus.unknown_packet($urandom_range(120, 8)), 0);
    end
    drain();

    step("a label entry written with its parity flipped");
    host_write(ADDR_CTRL, 1);
    host_check(ADDR_CTRL);
    add_segment(1, 0, 2'd3, 1, 0);
    host_write(ADDR_CTRL, 0);
    for (int i = 0; i < 40; i++) begin
      send(stimulus.segment_packet(1, 64), 0);
      send(stimulus.segment_packet(0, 80), 0);
    end
    drain();
    read_entry(ADDR_LABEL + 20'(stimulus.segments[1].way * 'h4000) + 20'(8 * int'(way_index(stimulus.key_of(1), stimulus.segments[1].way))), entry);

    step("static context and mutable state written with flipped parity");
    add_segment(2, 8, 2'd0);
    host_write(ADDR_CTRL, 1);
    write_static(8, stimulus.static_lo_of(2, 1), stimulus.static_hi_of(2));
    host_write(ADDR_CTRL, 0);
    add_segment(3, 9, 2'd1);
    host_write(ADDR_CTRL, 1);
    write_mutable(9, {2'b0, 2'b0, 3'b0, 16'd77, 16'd0});
    host_write(ADDR_CTRL, 0);
    for (int i = 0; i < 10; i++) begin
      send(stimulus.segment_packet(2, 64), 0);
      send(stimulus.segment_packet(3, 64), 0);
    end
    drain();
    write_static(8, stimulus.static_lo_of(2, 1), stimulus.static_hi_of(2));
    set_masks(32'hffff0000, 7'h00);
    write_mutable(9, {2'b0, 2'b0, 3'b0, 16'd1000, 16'hffff});
    set_masks(32'hffffffff, 7'h7f);
    for (int i = 0; i < 10; i++) begin
      send(stimulus.segment_packet(2, 64), 0);
      send(stimulus.segment_packet(3, 64), 0);
    end
    drain();

    step("invalid static context, invalid label entry");
    add_segment(4, 11, 2'd0);
    write_static(11, stimulus.static_lo_of(4, 0), stimulus.static_hi_of(4));
    add_segment(5, 10, 2'd0);
    write_label(stimulus.segments[5].way, stimulus.key_of(5), 0, 10);
    for (int i = 0; i < 6; i++) begin
      send(stimulus.segment_packet(4, 64), 0);
      send(stimulus.segment_packet(5, 64), 0);
    end

    step("every way; the lowest way that hits wins; a different key in a lower way is passed over");
    add_segment(6, 12, 2'd0, 0, 0, 0, 0, 0, 0, 0, 1);
    add_segment(7, 13, 2'd0, 0, 0, 0, 0, 0, 0, 0, 2);
    add_segment(8, 14, 2'd0, 0, 0, 0, 0, 0, 0, 0, 3);
    key = stimulus.key_of(7);
    if (stimulus.label_free(key, 3)) begin
      stimulus.label_owner[3][way_index(key, 3)] = 7;
      add_segment(9, 15, 2'd0);
      write_label(3, key, 1, 15);
    end
    other_key = stimulus.colliding_key(stimulus.key_of(0), 0);
    if (stimulus.label_free(other_key, 1)) begin
      add_segment(10, 16, 2'd1);
      stimulus.label_owner[stimulus.segments[10].way][way_index(stimulus.key_of(10), stimulus.segments[10].way)] = -1;
      stimulus.segments[10].space = other_key[23:20];
      stimulus.segments[10].label = other_key[19:0];
      stimulus.segments[10].way = 1;
      write_label(1, other_key, 1, 16);
      stimulus.label_owner[1][way_index(other_key, 1)] = 10;
    end
    for (int round = 0; round < 30; round++)
      for (int id = 6; id <= 10; id++)
        if (stimulus.segments.exists(id))
          send(stimulus.segment_packet(id, $urandom_range(200, 20)), 0);
    drain();

    step("TTL");
    for (int ttl = 0; ttl < 4; ttl++)
      send(stimulus.segment_packet(6, 64, 0, 8'(ttl == 0 ? 8'd1 : ttl)), 0);
    send(stimulus.raw_packet(stimulus.segments[6].space, stimulus.segments[6].label, 0, 8'd0, 64, 0, 0, 0), 0);

    step("malformed, ahead of TTL and miss");
    add_segment(11, 17, 2'd2, 1, 0);
    add_segment(12, 18, 2'd3, 1, 1, 0, 1);
    send(stimulus.raw_packet(stimulus.segments[6].space, stimulus.segments[6].label, 3, 8'd9, 64, 0, 0, 0), 0);
    send(stimulus.raw_packet(stimulus.segments[6].space, stimulus.segments[6].label, 46, 8'd9, 64, 0, 0, 0), 0);
    send(stimulus.raw_packet(stimulus.segments[6].space, stimulus.segments[6].label, 0, 8'd9, 3, 0, 0, 0), 0);
    send(stimulus.raw_packet(stimulus.segments[6].space, stimulus.segments[6].label, 40, 8'd0, 43, 0, 0, 0), 0);
    send(stimulus.segment_packet(11, 6, 0), 0);
    send(stimulus.segment_packet(11, 8, 0), 0);
    send(stimulus.segment_packet(12, 19, 0), 0);
    send(stimulus.segment_packet(12, 20, 0), 0);
    send(stimulus.segment_packet(12, 44, 24), 0);
    send(stimulus.segment_packet(11, 51, 44), 0);
    send(stimulus.segment_packet(11, 52, 44), 0);
    packet = stimulus.unknown_packet(64);
    packet.data[packet.meta[5:0] + 3] = 8'd1;
    send(packet, 0);
    drain();

    step("RFC 4385 space: 65535 is followed by 1, 0 is unsequenced");
    add_segment(13, 19, 2'd2, 1, 0);
    begin
      logic [15:0] numbers[$] = '{16'd65534, 16'd65535, 16'd1, 16'd0, 16'd2, 16'd5, 16'd4, 16'd5, 16'd6, 16'd0, 16'd7};
      foreach (numbers[i]) begin
        stimulus.segments[13].seq = numbers[i];
        send(stimulus.segment_packet(13, 70), 0);
      end
    end

    step("full space: 0 is an ordinary number, on receive and transmit");
    add_segment(14, 20, 2'd3, 1, 1, 0, 0, 0, 0, 0, 0, 16'd65534, 16'd65534, 1);
    begin
      logic [15:0] numbers[$] = '{16'd65534, 16'd65535, 16'd0, 16'd1, 16'd2, 16'd32770, 16'd3, 16'd32771, 16'd32770};
      foreach (numbers[i]) begin
        stimulus.segments[14].seq = numbers[i];
        send(stimulus.segment_packet(14, 70), 0);
      end
    end

    step("insert mode in the RFC 4385 space skips 0");
    add_segment(15, 21, 2'd1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 16'd65534);
    for (int i = 0; i < 4; i++)
      send(stimulus.segment_packet(15, 64), 0);

    step("a stored 0 leaves as 1 in the RFC 4385 space, also after a change of space");
    add_segment(18, 24, 2'd1, 0, 0, 0, 0, 0, 0, 0, 0, 16'd5, 16'd0);
    send(stimulus.segment_packet(18, 64), 0);
    add_segment(19, 25, 2'd3, 0, 1, 1, 0, 0, 0, 0, 0, 16'd3, 16'd65535);
    send(stimulus.segment_packet(19, 64), 0);
    drain();
    stimulus.segments[19].seq_full = 0;
    write_static(25, stimulus.static_lo_of(19, 1), stimulus.static_hi_of(19));
    send(stimulus.segment_packet(19, 64), 0);
    send(stimulus.segment_packet(18, 64), 0);
    drain();

    step("checking turned off and on again, with rx_sync cleared in between");
    add_segment(20, 26, 2'd2, 1, 0);
    stimulus.segments[20].seq = 100;
    send(stimulus.segment_packet(20, 64), 0);
    drain();
    stimulus.segments[20].seq_check = 0;
    write_static(26, stimulus.static_lo_of(20, 1), stimulus.static_hi_of(20));
    send(stimulus.segment_packet(20, 64), 0);
    stimulus.segments[20].seq = 40100;
    send(stimulus.segment_packet(20, 64), 0);
    drain();
    set_masks(32'h0, 7'h01);
    write_mutable(26, 39'h0);
    set_masks(32'hffffffff, 7'h7f);
    stimulus.segments[20].seq_check = 1;
    write_static(26, stimulus.static_lo_of(20, 1), stimulus.static_hi_of(20));
    send(stimulus.segment_packet(20, 64), 0);
    send(stimulus.segment_packet(20, 64), 0);

    step("the edges of the late window and of the loss bridge, in both spaces");
    add_segment(21, 27, 2'd2, 1, 0);
    add_segment(22, 28, 2'd2, 1, 1);
    add_segment(23, 29, 2'd2, 1, 0);
    add_segment(24, 30, 2'd2, 1, 0);
    begin
      int ids[$] = '{21, 21, 21, 22, 22, 22, 23, 23, 24, 24};
      logic [15:0] numbers[$] = '{16'd40000, 16'd7234, 16'd7233, 16'd40000, 16'd7233, 16'd7232,
                                  16'd100, 16'd32868, 16'd100, 16'd32869};
      foreach (numbers[i]) begin
        stimulus.segments[ids[i]].seq = numbers[i];
        send(stimulus.segment_packet(ids[i], 64), 0);
      end
    end

    step("contexts 0 and 2048 share a bank index, in consecutive slots");
    add_segment(25, 2048, 2'd1);
    for (int i = 0; i < 30; i++) begin
      send(stimulus.segment_packet(0, 64), 0);
      send(stimulus.segment_packet(25, 64), 0);
    end

    step("no receive check, and L and R stored on a TDM segment that is not repacketized");
    add_segment(16, 22, 2'd3, 0, 0);
    add_segment(17, 23, 2'd2, 1, 1, 1, 0, 0);
    for (int i = 0; i < 12; i++) begin
      stimulus.segments[16].seq = 16'($urandom());
      send(stimulus.segment_packet(16, 64), 0);
      send(stimulus.segment_packet(17, 64, -1, 0, i[0], i[1]), 0);
    end
  endtask

  // ------------------------------------------------------------------
  // random traffic: bursts, single packets, holes and backpressure

  task automatic test_random();
    int id;
    int other;
    int gap;
    pws_packet packet;
    other = engines > 1 ? 1 : 0;
    start_run();
    add_segment(1, 1, 2'd0);
    add_segment(2, 2, 2'd1, 0, $urandom_range(1));
    add_segment(3, 3, 2'd2, 1, $urandom_range(1));
    add_segment(4, 4, 2'd3, 1, $urandom_range(1));
    add_segment(5, 5, 2'd3, 0, 1, 1, 1);
    add_segment(6, 6, 2'd2, 1, 1, 1);
    setup_channel(0, 0, 8, 16, 0, 16, 1, 1);
    add_segment(7, 7, 2'd2, 1, 1, 1, 1, 1, 0, 0);
    setup_channel(other, 1, 16, 8, 16, 8, 0, 0);
    add_segment(8, 8, 2'd2, 1, 1, 1, 0, 1, other, 1);
    hole_percent = 15;
    ready_mode = 3;
    ready_percent = 80;
    for (int i = 0; i < 2500; i++) begin
      gap = $urandom_range(99) < 30 ? $urandom_range(24, 1) : 0;
      case ($urandom_range(99)) inside
        [0:2]: packet = stimulus.unknown_packet($urandom_range(200, 8));
        [3:4]: packet = stimulus.segment_packet($urandom_range(6, 1), 64, 0, 8'($urandom_range(1)) + 8'd0);
        [5:6]: begin
          id = $urandom_range(6, 3);
          stimulus.segments[id].seq = stimulus.segments[id].seq + 16'($urandom_range(3, 1));
          packet = stimulus.random_packet(id, 400);
        end
        [7:8]: begin
          id = $urandom_range(6, 3);
          stimulus.segments[id].seq = stimulus.segments[id].seq - 16'd1;
          packet = stimulus.random_packet(id, 400);
        end
        [9:18]: packet = stimulus.tdm_packet($urandom_range(8, 7));
        default: packet = stimulus.random_packet($urandom_range(6, 1), $urandom_range(99) < 10 ? 700 : 200);
      endcase
      send(packet, gap);
    end
    wait_sent();
    hole_percent = 0;
    ready_mode = 0;
    for (int i = 0; i < 40; i++)
      send(stimulus.random_packet($urandom_range(6, 1), 100), $urandom_range(30));
  endtask

  // ------------------------------------------------------------------
  // scan mode clocking

  // In scan mode scan_clk alone clocks all three trees. The ports are driven just after a rising
  // scan_clk edge and core_clk, hclk and ts_clk keep running, so any output that moves while
  // scan_clk is low was clocked by something else (a functional clock or a falling edge). The
  // chains are not stitched in RTL, so the flops take their D inputs and the step only watches
  // when outputs move, not what they carry.
  bit scan_watch;
  int scan_core_changes;
  int scan_host_changes;

  always @(in_ready or out_valid or out_sop or out_eop or out_bytes or out_data or out_meta)
    if (scan_watch) begin
      scan_core_changes++;
      if (scan_clk !== 1'b1)
        fail("a core_clk port output moved while scan_clk was low in scan mode");
    end

  always @(ahb_hreadyout or ahb_hrdata or ahb_hresp or ahb_irq)
    if (scan_watch) begin
      scan_host_changes++;
      if (scan_clk !== 1'b1)
        fail("an hclk port output moved while scan_clk was low in scan mode");
    end

  task automatic scan_clocking();
    power_up(40, 16, 12);
    wait_ns(40.0);
    scan_step = 1;
    out_ready = 0;
    scan_core_changes = 0;
    scan_host_changes = 0;

    // Enter scan mode while scan_clk is low, so that the switch itself makes no rising edge.
    @(negedge scan_clk);
    #(1.0);
    scan_mode = 1;
    scan_en = 1;
    scan_watch = 1;

    // one-beat packets for in_ready, then an ID read and a counter read over the core crossing
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge scan_clk);
      #(1.0);
      in_valid = cycle < 8;
      in_sop = 1;
      in_eop = 1;
      in_bytes = 7'd64;
      in_data = {16{32'h5ca5c10c}};
      in_meta = 64'(cycle);
      ahb_hsel = cycle == 10 || cycle == 14;
      ahb_htrans = ahb_hsel ? 2'b10 : 2'b00;
      ahb_haddr = cycle == 14 ? ADDR_COUNTERS : ADDR_ID;
      ahb_hwrite = 0;
      ahb_hsize = 3'd2;
    end
    scan_watch = 0;

    $display("scan mode: %0d core_clk and %0d hclk output changes over 40 scan_clk cycles",
             scan_core_changes, scan_host_changes);
    if (scan_core_changes == 0)
      fail("no core_clk port output moved in scan mode, so their clocking went unchecked");
    if (scan_host_changes == 0)
      fail("no hclk port output moved in scan mode, so their clocking went unchecked");

    // back to functional operation through a full power-up
    in_valid = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    scan_step = 0;
  endtask

  // ------------------------------------------------------------------
  // timestamp clocking in scan mode

  // The ts_clk domain has no port, so we watch it through TS_NOW and STATUS read over the host
  // port, which scan_clk clocks too. ts_clk keeps running faster than scan_clk, and scan_clk
  // stops for a while, so a count that followed ts_clk would run ahead of the scan_clk edges. The
  // port watch of the step above stays on, so no output may move while scan_clk stands still.
  // Register accesses need capture (scan_en low): with scan_en high the netlist's flops shift.
  longint scan_access_edge;
  longint scan_access_ts_edge;
  int scan_access_edges;

  // one AHB transfer on scan_clk, driven 1 ns after its rising edges
  task automatic scan_host_access(bit write, logic [19:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    bit ready;
    bit response;
    int waited;
    string name;
    name = $sformatf("%s of 0x%05h", write ? "write" : "read", address);
    rdata = 'x;
    @(posedge scan_clk);
    #(1.0);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;

    // address phase
    waited = 0;
    forever begin
      ready = ahb_hreadyout === 1'b1;
      @(posedge scan_clk);
      waited++;
      if (ready || waited == 64)
        break;
      #(1.0);
    end
    scan_access_edge = scan_cycle;
    scan_access_ts_edge = ts_cycle;
    #(1.0);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    if (!ready) begin
      fail($sformatf("%s in scan mode: address not taken in 64 scan_clk cycles", name));
      return;
    end

    // data phase
    scan_access_edges = 0;
    forever begin
      ready = ahb_hreadyout === 1'b1;
      response = ahb_hresp === 1'b1;
      rdata = ahb_hrdata;
      @(posedge scan_clk);
      scan_access_edges++;
      if (ready || scan_access_edges == 64)
        break;
      #(1.0);
    end
    if (!ready)
      fail($sformatf("%s in scan mode: no response in 64 scan_clk cycles", name));
    else if (response)
      fail($sformatf("%s in scan mode got ERROR", name));
    if (!ready || response)
      rdata = 'x;
  endtask

  // At rate 0xFFFFFFFF the accumulator carries on every edge but one in 2^32, so the count goes
  // up by one per edge of the clock that really drives it.
  function automatic void check_scan_advance(string span, logic [31:0] from, logic [31:0] to,
                                             longint scan_edges, longint ts_edges);
    if (^{from, to} === 1'bx)
      fail($sformatf("TS_NOW %s in scan mode not read", span));
    else if (to - from != 32'(scan_edges))
      fail($sformatf("TS_NOW advanced by %0d %s in scan mode, expected %0d for %0d scan_clk edges (%0d ts_clk edges)",
                     to - from, span, scan_edges, scan_edges, ts_edges));
  endfunction

  task automatic scan_timestamp();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    longint first_edge;
    longint second_edge;
    longint third_edge;
    longint first_ts_edge;
    longint second_ts_edge;
    longint third_ts_edge;
    int first_latency;
    int polls;

    // Start from a functional power-up, since the shift of the step above leaves the netlist's
    // flops holding chain data, and enter capture while scan_clk is low.
    power_up(40, 16, 12);
    wait_ns(40.0);
    @(negedge scan_clk);
    #(1.0);
    scan_mode = 1;
    scan_en = 0;
    scan_step = 1;
    scan_watch = 1;

    // rate over the host port on scan_clk
    scan_host_access(1, ADDR_TS_RATE, 32'hffffffff, value);
    scan_host_access(0, ADDR_TS_RATE, 0, value);
    if (value !== 32'hffffffff)
      fail($sformatf("TS_RATE reads %08h in scan mode after a write of ffffffff", value));

    // The rate handshake and 4 consistent samples take a few tens of edges, far less than the
    // 20 reads allowed here.
    polls = 0;
    do begin
      scan_host_access(0, ADDR_STATUS, 0, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 20);
    if (value[0] !== 1'b1)
      fail("timestamp not valid after 20 STATUS reads in scan mode");

    // clear any earlier fall
    scan_host_access(1, ADDR_IRQ_STATUS, 32'(1) << IRQ_TIMESTAMP, value);

    // A core access waits until the four-phase handshake of the one before it is idle again,
    // which takes about six edges. We leave 8 idle edges before each timed read, so that all of
    // them take equally long and sample the count at the same distance from their address edge.
    repeat (8)
      @(posedge scan_clk);
    scan_host_access(0, ADDR_TS_NOW, 0, first);
    first_edge = scan_access_edge;
    first_ts_edge = scan_access_ts_edge;
    first_latency = scan_access_edges;
    repeat (8)
      @(posedge scan_clk);
    scan_host_access(0, ADDR_TS_NOW, 0, second);
    second_edge = scan_access_edge;
    second_ts_edge = scan_access_ts_edge;
    if (scan_access_edges != first_latency)
      fail($sformatf("TS_NOW reads in scan mode took %0d and %0d scan_clk edges", first_latency, scan_access_edges));
    check_scan_advance("between two reads", first, second, second_edge - first_edge, second_ts_edge - first_ts_edge);

    // scan_clk stopped for 200 ns, 25 ts_clk cycles
    scan_clk_held = 1;
    wait_ns(200.0);
    scan_clk_held = 0;
    repeat (8)
      @(posedge scan_clk);
    scan_host_access(0, ADDR_TS_NOW, 0, third);
    third_edge = scan_access_edge;
    third_ts_edge = scan_access_ts_edge;
    if (scan_access_edges != first_latency)
      fail($sformatf("TS_NOW reads in scan mode took %0d and %0d scan_clk edges", first_latency, scan_access_edges));
    check_scan_advance("across a scan_clk stop", second, third, third_edge - second_edge, third_ts_edge - second_ts_edge);

    // still valid, and no fall on the way
    scan_host_access(0, ADDR_STATUS, 0, value);
    if (value[0] !== 1'b1)
      fail("timestamp invalid in scan mode after scan_clk stopped");
    scan_host_access(0, ADDR_IRQ_STATUS, 0, value);
    if (value[IRQ_TIMESTAMP] !== 1'b0)
      fail("IRQ_STATUS shows the timestamp falling invalid in scan mode");
    $display("scan mode: TS_NOW %0d, %0d, %0d at scan_clk edges %0d, %0d, %0d and ts_clk edges %0d, %0d, %0d",
             first, second, third, first_edge, second_edge, third_edge, first_ts_edge, second_ts_edge, third_ts_edge);
    scan_watch = 0;
    scan_step = 0;
  endtask

  // ------------------------------------------------------------------
  // host accesses meeting packets, registers and error responses

  task automatic test_host_meet();
    logic [31:0] value;
    logic [38:0] entry;
    logic [23:0] key_a;
    logic [23:0] key_b;
    int index;
    step("outputs follow scan_clk alone in scan mode");
    scan_clocking();
    step("the timestamp counts scan_clk edges alone in scan mode");
    scan_timestamp();
    start_run();

    step("registers");
    host_write(ADDR_CTRL, 32'hffffffff);
    host_check(ADDR_CTRL);
    host_write(ADDR_CTRL, 0);
    host_write(ADDR_IRQ_ENABLE, 32'hffffffff);
    host_check(ADDR_IRQ_ENABLE);
    host_write(ADDR_IRQ_ENABLE, 0);
    host_write(ADDR_MUT_MASK_LO, 32'h12345678);
    host_write(ADDR_MUT_MASK_HI, 32'hffffff55);
    host_check(ADDR_MUT_MASK_LO);
    host_check(ADDR_MUT_MASK_HI);
    host_write(ADDR_MUT_MASK_LO, 32'hffffffff);
    host_write(ADDR_MUT_MASK_HI, 32'h7f);
    host_write(ADDR_TS_RATE, 32'h40000001);
    host_check(ADDR_TS_RATE);
    set_ts_rate(32'h40000000);
    ahb_access(1, ADDR_ID, 32'h0);
    host_check(ADDR_ID);
    ahb_access(1, ADDR_COUNTERS, 32'h55);
    ahb_access(1, ADDR_STATUS, 32'h0);
    host_check(ADDR_COUNTERS);
    wait_timestamp_valid();

    step("timestamp rates that carry through the middle bits of the accumulator");
    check_timestamp_exact(32'h00800000, 3);
    check_timestamp_exact(32'h01234567, 3);
    check_timestamp_exact(32'h00fff800, 2);
    set_ts_rate(32'h40000000);
    wait_ns(200.0);
    check_timestamp_rate(32'h40000000);

    step("error responses, with no effect");
    host_expect_error(1, ADDR_CTRL, 3'd0);
    host_expect_error(1, ADDR_CTRL, 3'd1);
    host_expect_error(0, ADDR_ID, 3'd3);
    host_expect_error(1, ADDR_CTRL + 2);
    host_expect_error(0, ADDR_COUNTERS + 1);
    host_expect_error(0, ADDR_LABEL + 2, 3'd1);
    host_check(ADDR_CTRL);
    begin
      logic [19:0] unmapped[$] = '{20'h0001C, 20'h00020, 20'h000FC, 20'h00108, 20'h0010C, 20'h00140, 20'h001FC,
                                    20'h01000, 20'h38000, 20'h3FFFC, 20'h40000, 20'h80000, 20'hFFFFC};
      foreach (unmapped[i]) begin
        host_expect_error(0, unmapped[i]);
        host_expect_error(1, unmapped[i]);
      end
    end

    step("a label entry that switches between two keys while both keys arrive");
    add_segment(1, 30, 2'd0);
    add_segment(2, 31, 2'd0);
    add_segment(3, 32, 2'd0);
    add_segment(4, 33, 2'd3, 1, 0);
    key_a = stimulus.key_of(1);
    key_b = stimulus.colliding_key(key_a, stimulus.segments[1].way);
    stimulus.label_owner[stimulus.segments[2].way][way_index(stimulus.key_of(2), stimulus.segments[2].way)] = -1;
    write_label(stimulus.segments[2].way, stimulus.key_of(2), 0, 31);
    stimulus.segments[2].space = key_b[23:20];
    stimulus.segments[2].label = key_b[19:0];
    stimulus.segments[2].way = stimulus.segments[1].way;
    traffic_ids = '{1, 2, 3, 4};
    traffic_max_length = 150;
    traffic_gap_max = 0;
    traffic_on = 1;
    for (int i = 0; i < 6; i++) begin
      wait_core(150);
      write_label(stimulus.segments[1].way, i[0] ? key_a : key_b, 1, i[0] ? 30 : 31);
    end
    wait_core(100);
    stop_traffic();
    drain();

    step("a static context that changes both halves while its packets arrive");
    add_segment(5, 34, 2'd0);
    traffic_ids = '{5, 3, 4};
    traffic_on = 1;
    for (int i = 0; i < 6; i++) begin
      wait_core(120);
      stimulus.segments[5].out_label = 20'($urandom());
      stimulus.segments[5].next_hop = 16'($urandom());
      stimulus.segments[5].cw_mode = i[0] ? 2'd0 : 2'd1;
      write_static(34, stimulus.static_lo_of(5, 1), stimulus.static_hi_of(5));
    end
    wait_core(100);
    stop_traffic();
    drain();
    stimulus.segments[5].cw_mode = 2'd0;
    write_static(34, stimulus.static_lo_of(5, 1), stimulus.static_hi_of(5));

    step("a static context switching between renumber in the RFC 4385 space and strip in the full space");
    add_segment(6, 35, 2'd3, 1, 0);
    stimulus.segments[6].seq = 1000;
    traffic_ids = '{6, 6, 3};
    traffic_on = 1;
    for (int i = 0; i < 6; i++) begin
      wait_core(120);
      stimulus.segments[6].cw_mode = i[0] ? 2'd3 : 2'd2;
      stimulus.segments[6].seq_full = !i[0];
      write_static(35, stimulus.static_lo_of(6, 1), stimulus.static_hi_of(6));
    end
    wait_core(100);
    stop_traffic();
    drain();

    step("masked writes of tx_next while packets advance rx_expected, and reads in between");
    traffic_ids = '{4, 4, 4, 3};
    traffic_on = 1;
    for (int i = 0; i < 4; i++) begin
      wait_core(100);
      set_masks(32'hffff0000, 7'h00);
      write_mutable(33, {2'b0, 2'b0, 3'b101, 16'h4000 + 16'(i * 'h100), 16'($urandom())});
      set_masks(32'hffffffff, 7'h7f);
      for (int j = 0; j < 3; j++)
        read_mutable(33, entry);
    end

    step("writes to every table at full traffic");
    for (int i = 0; i < 8; i++) begin
      add_segment(10 + i, 40 + i, 2'($urandom()), $urandom_range(1), $urandom_range(1));
      traffic_ids.push_back(10 + i);
    end
    wait_core(300);
    stop_traffic();
    drain();

    step("interrupt from a parity drop");
    host_write(ADDR_IRQ_ENABLE, 32'h1);
    host_write(ADDR_CTRL, 1);
    add_segment(20, 50, 2'd0);
    host_write(ADDR_CTRL, 0);
    wait_ns(20.0);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high before any enabled event");
    send(stimulus.segment_packet(20, 64), 0);
    drain();
    wait_ns(30.0);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low after a parity drop with its enable set");
    host_check(ADDR_IRQ_STATUS);
    host_write(ADDR_IRQ_STATUS, 32'h1);
    wait_ns(20.0);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq still high after its status bit was cleared");
    host_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic traffic_setup();
    add_segment(1, 1, 2'd0);
    add_segment(2, 2, 2'd1);
    add_segment(3, 3, 2'd2, 1, 0);
    add_segment(4, 4, 2'd3, 1, 1);
    add_segment(5, 5, 2'd0);
    setup_channel(0, 0, 8, 16, 0, 8, 1, 1);
    add_segment(6, 6, 2'd2, 1, 1, 1, 1, 1, 0, 0);
    traffic_ids = '{1, 2, 3, 4, 6};
    traffic_max_length = 260;
    traffic_gap_max = 3;
  endtask

  task automatic channels_again();
    setup_channel(0, 0, 8, 16, 0, 8, 1, 1);
  endtask

  // a stateless packet offered during the reset or in its first cycle after
  task automatic reset_probe(bit during, int core_cycles);
    logic [31:0] value;
    stop_traffic();
    @(posedge core_clk);
    #(core_skew);
    core_rst_n = 0;
    flush_for_reset();
    if (during)
      send(stimulus.segment_packet(5, 64), 0);
    repeat (core_cycles)
      @(posedge core_clk);
    #(core_skew);
    core_rst_n = 1;
    if (!during)
      send(stimulus.segment_packet(5, 64), 0);
    drain();
    after_core_reset();
    check_counters();
  endtask

  task automatic test_reset_traffic();
    logic [31:0] value;
    logic [31:0] first;
    logic [38:0] entry;
    int waited;
    start_run();
    traffic_setup();
    traffic_on = 1;
    wait_core(1500);

    step("core reset in mid-traffic, a packet waiting through it");
    reset_probe(1, 24);
    channels_again();
    traffic_on = 1;
    wait_core(1500);

    step("a packet in the first cycle after the core reset, and a host access then");
    fork
      reset_probe(0, 20);
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        ahb_access(0, ADDR_LABEL + 20'(stimulus.segments[1].way * 'h4000) + 20'(8 * int'(way_index(stimulus.key_of(1), stimulus.segments[1].way))), 0);
        if (host_status == HOST_OKAY && host_data !== model.label_table[stimulus.segments[1].way][way_index(stimulus.key_of(1), stimulus.segments[1].way)][31:0])
          fail("label entry read in the first cycle after a core reset returned a wrong value");
        if (host_status == HOST_LOST)
          fail("access in the first cycle after a core reset got no response");
      end
    join
    channels_again();

    step("core reset with the FIFO full and out_ready low");
    ready_mode = 2;
    traffic_on = 1;
    waited = 0;
    while (waited < 64) begin
      @(posedge core_clk);
      waited = in_ready === 1'b1 ? 0 : waited + 1;
    end
    stop_traffic();
    reset_probe(0, 16);
    ready_mode = 0;
    channels_again();
    traffic_on = 1;
    wait_core(1500);
    stop_traffic();
    drain();

    step("core reset while a host write waits for the core");
    read_entry(ADDR_MUTABLE + 20'(8 * 5), entry);
    host_write(ADDR_MUTABLE + 20'(8 * 5), 32'h12345678);
    fork
      ahb_access(1, ADDR_MUTABLE + 20'(8 * 5) + 4, 32'h0);
      begin
        wait (ahb_htrans == 2'b10);
        repeat (3) @(posedge core_clk);
        core_reset(16);
      end
    join
    if (host_status != HOST_ERROR)
      fail("a host write waiting for the core through a core reset got no ERROR response");
    after_core_reset();
    channels_again();
    check_counters();

    step("host reset in mid-traffic; traffic goes on");
    traffic_on = 1;
    wait_core(600);
    host_read(ADDR_TS_NOW, first);
    host_reset(10);
    host_check(ADDR_ID);
    host_read(ADDR_TS_NOW, value);
    if (value < first)
      fail($sformatf("TS_NOW went from %0d back to %0d at a host reset; the count should stop, not clear", first, value));
    host_check(ADDR_CTRL);
    host_check(ADDR_IRQ_STATUS);
    host_check(ADDR_IRQ_ENABLE);
    host_check(ADDR_TS_RATE);
    host_check(ADDR_MUT_MASK_LO);
    host_check(ADDR_MUT_MASK_HI);
    host_read(ADDR_TS_NOW, first);
    wait_ns(300.0);
    host_read(ADDR_TS_NOW, value);
    if (value != first)
      fail($sformatf("TS_NOW moved from %0d to %0d with TS_RATE back at 0", first, value));
    set_ts_rate(32'h20000000);
    check_timestamp_rate(32'h20000000);
    wait_core(600);

    step("timing-card reset in mid-traffic, with a sync pulse and a rate write right after it");
    timestamp_known = 0;
    fork
      ts_reset(10);
      begin
        wait (ts_rst_n === 1'b0);
        wait (ts_rst_n === 1'b1);
        @(posedge ts_clk);
        #(ts_skew);
        ts_sync = 1;
        @(posedge ts_clk);
        #(ts_skew);
        ts_sync = 0;
      end
      begin
        wait (ts_rst_n === 1'b0);
        wait (ts_rst_n === 1'b1);
        set_ts_rate(32'h40000000);
      end
    join
    wait_timestamp_valid();
    host_read(ADDR_TS_NOW, value);
    if (value > 100)
      fail($sformatf("TS_NOW is %0d soon after a timing-card reset", value));
    model.irq_status[IRQ_TIMESTAMP] = 1;
    host_read(ADDR_IRQ_STATUS, value);
    if (!value[IRQ_TIMESTAMP])
      fail("IRQ_STATUS does not show the timestamp falling invalid at a timing-card reset");
    check_timestamp_rate(32'h40000000);
    reset_irq();
    timestamp_known = 1;
    wait_core(600);
    stop_traffic();
  endtask

  // minimum-length resets, alone and together, and swept across crossings
  task automatic test_reset_sweep();
    logic [31:0] value;
    logic [38:0] entry;
    logic [38:0] old_entry;
    logic [38:0] new_entry;
    logic [38:0] original;
    logic [19:0] address;
    int index;
    int outcome_error;
    int outcome_okay;
    longint normal;
    realtime t0;

    step("power-up at the minimum lengths together");
    start_run(16, 8, 8);
    traffic_setup();
    traffic_on = 1;
    wait_core(800);

    step("each alone at its minimum, in mid-traffic");
    reset_probe(1, 16);
    channels_again();
    traffic_on = 1;
    wait_core(800);
    host_reset(8);
    host_check(ADDR_CTRL);
    host_check(ADDR_TS_RATE);
    set_ts_rate(32'h40000000);
    wait_core(500);
    timestamp_known = 0;
    ts_reset(8);
    wait_timestamp_valid();
    reset_irq();
    timestamp_known = 1;
    wait_core(500);

    step("all three together at their minimums");
    stop_traffic();
    timestamp_known = 0;
    fork
      core_reset(16);
      host_reset(8);
      ts_reset(8);
    join
    host_check(ADDR_ID);
    set_ts_rate(32'h40000000);
    after_core_reset();
    timestamp_known = 1;
    check_counters();
    channels_again();
    traffic_on = 1;
    wait_core(800);
    stop_traffic();
    drain();

    step("a core reset swept across a host read crossing to the core");
    index = int'(way_index(stimulus.key_of(1), stimulus.segments[1].way));
    address = ADDR_LABEL + 20'(stimulus.segments[1].way * 'h4000) + 20'(8 * index);
    ahb_access(0, address, 0);
    normal = host_done - host_started;
    $display("a host read of a table takes %0d core cycles", normal);
    outcome_error = 0;
    outcome_okay = 0;
    for (int k = 0; k <= normal + 2; k++) begin
      fork
        ahb_access(0, address, 0);
        begin
          wait (ahb_htrans == 2'b10);
          repeat (k) @(posedge core_clk);
          core_reset(16);
        end
      join
      if (host_status == HOST_ERROR)
        outcome_error++;
      else if (host_status == HOST_OKAY) begin
        outcome_okay++;
        if (host_data !== model.label_table[stimulus.segments[1].way][index][31:0])
          fail($sformatf("read cut by a core reset %0d cycles in returned %08h", k, host_data));
      end
      else
        fail($sformatf("read cut by a core reset %0d cycles in got no response", k));
      wait_ns(25.0);
      host_check(address);
    end
    if (outcome_error == 0 || outcome_okay == 0)
      fail($sformatf("the core reset sweep gave %0d ERROR and %0d OKAY responses; both were expected", outcome_error, outcome_okay));

    step("a core reset swept across the write that commits a label entry");
    read_entry(address, original);
    for (int k = 0; k <= normal + 2; k++) begin
      read_entry(address, old_entry);
      new_entry = old_entry ^ {2'b0, 12'(k + 1), 25'b0};
      host_write(address, new_entry[31:0]);
      fork
        ahb_access(1, address + 4, {25'b0, new_entry[38:32]});
        begin
          wait (ahb_htrans == 2'b10);
          repeat (k) @(posedge core_clk);
          core_reset(16);
        end
      join
      wait_ns(25.0);
      read_entry_raw(address, entry);
      if (entry[36:0] != old_entry[36:0] && entry[36:0] != new_entry[36:0])
        fail($sformatf("label entry is %010h after a write cut %0d cycles in; it was %010h, the write %010h",
                       entry, k, old_entry, new_entry));
      model.apply_all();
      model.label_table[stimulus.segments[1].way][index] = entry;
    end
    host_write(address, old_entry[31:0]);
    host_write(address + 4, {25'b0, old_entry[38:32]});

    step("a host reset swept across the same write");
    for (int k = 0; k <= 12; k++) begin
      read_entry_raw(address, old_entry);
      if (k > 0 && old_entry != model.label_table[stimulus.segments[1].way][index])
        fail($sformatf("label entry changed from %010h to %010h after its read-back that followed a host reset %0d cycles into a write",
                       model.label_table[stimulus.segments[1].way][index], old_entry, k - 1));
      new_entry = old_entry ^ {2'b0, 12'(k + 1), 25'b0};
      host_write(address, new_entry[31:0]);
      fork
        ahb_access(1, address + 4, {25'b0, new_entry[38:32]});
        begin
          wait (ahb_htrans == 2'b10);
          repeat (k) @(posedge hclk);
          host_reset(8);
        end
      join
      host_check(ADDR_ID);
      read_entry_raw(address, entry);
      if (entry[36:0] != old_entry[36:0] && entry[36:0] != new_entry[36:0])
        fail($sformatf("label entry is %010h after a host reset %0d cycles into its write", entry, k));
      model.apply_all();
      model.label_table[stimulus.segments[1].way][index] = entry;
    end
    host_write(address, old_entry[31:0]);
    host_write(address + 4, {25'b0, old_entry[38:32]});

    host_write(address, original[31:0]);
    host_write(address + 4, {25'b0, original[38:32]});

    step("a timing-card reset swept across the rate crossing to ts_clk");
    for (int k = 0; k <= 12; k++) begin
      timestamp_known = 0;
      value = k[0] ? 32'h40000000 : 32'h20000000;
      fork
        set_ts_rate(value);
        begin
          wait (ahb_htrans == 2'b10);
          repeat (k) @(posedge hclk);
          ts_reset(8);
        end
      join
      wait_timestamp_valid();
      check_timestamp_rate(value, 300.0);
    end
    set_ts_rate(32'h40000000);
    reset_irq();
    timestamp_known = 1;

    step("clean traffic afterwards");
    after_core_reset();
    channels_again();
    traffic_on = 1;
    wait_core(1000);
    stop_traffic();
  endtask

  // a table entry read back after a reset, once the host port sees the core again
  task automatic read_entry_raw(logic [19:0] base, output logic [38:0] entry);
    logic [31:0] low;
    int tries;
    tries = 0;
    do begin
      ahb_access(0, base, 0);
      low = host_data;
      if (host_status == HOST_OKAY)
        ahb_access(0, base + 4, 0);
      tries++;
      if (host_status != HOST_OKAY)
        wait_ns(10.0);
    end while (host_status != HOST_OKAY && tries < 20);
    if (host_status != HOST_OKAY)
      fail($sformatf("table entry 0x%05h cannot be read back after a reset", base));
    entry = {host_data[6:0], low};
  endtask

  // ------------------------------------------------------------------
  // engine numbers in the RFC 4385 space from a stored tx_next of 0

  // Channel c of engine 0, 64-byte payloads in and out, three slots. CH_SEQ is left alone,
  // so after a core reset the channel starts from the stored 0.
  task automatic seq_channel(int channel, bit seq_full, logic [19:0] label);
    logic [19:0] base;
    base = ADDR_CHANNELS + 20'(32 * channel);
    stimulus.channel_of_label[int'(label)] = channel;
    host_write(base + 'h0C, {3'b0, 5'd3, 8'd0, 2'b0, 6'd8, 8'd8});
    host_write(base + 'h04, {12'b0, label});
    host_write(base + 'h08, {16'b0, 16'($urandom())});
    host_write(base, {29'b0, seq_full, 2'b01});
  endtask

  // disabled, CH_SEQ written, enabled again
  task automatic seq_restart(int channel, bit seq_full, logic [15:0] tx_next);
    logic [19:0] base;
    base = ADDR_CHANNELS + 20'(32 * channel);
    host_write(base, {29'b0, seq_full, 2'b00});
    host_write(base + 'h14, {16'b0, tx_next});
    host_write(base, {29'b0, seq_full, 2'b01});
  endtask

  // Four incoming payloads 100 cycles apart give four engine packets, whose numbers and the
  // tx_next left behind are held to the expected ones.
  task automatic seq_four(int id, int channel, logic [15:0] expected[4], logic [15:0] tx_after,
                          output int first, output logic [15:0] tx_seen);
    logic [31:0] value;
    logic [15:0] number;
    string numbers;
    int count;
    egress_kept.delete();
    egress_keep = 1;
    for (int k = 0; k < 4; k++)
      send(stimulus.tdm_packet(id), 100);
    drain();
    egress_keep = 0;

    numbers = "";
    count = 0;
    first = -1;
    foreach (egress_kept[i]) begin
      if (egress_kept[i].tag != 0 || egress_kept[i].data.size() < 8)
        continue;
      number = {egress_kept[i].data[6], egress_kept[i].data[7]};
      numbers = {numbers, $sformatf(" %0d", number)};
      if (count == 0)
        first = int'(number);
      if (count < 4 && number != expected[count])
        fail($sformatf("engine packet %0d of channel %0d carries seq %0d, expected %0d", count, channel, number, expected[count]));
      count++;
    end
    if (count != 4)
      fail($sformatf("four incoming payloads gave %0d engine packets, expected 4", count));
    $display("engine numbers:%s", numbers);

    host_read_masked(ADDR_CHANNELS + 20'(32 * channel + 'h14), value, 32'h0000ffff);
    tx_seen = value[15:0];
    $display("CH_SEQ tx_next %0d", tx_seen);
    if (tx_seen != tx_after)
      fail($sformatf("CH_SEQ of channel %0d reads tx_next %0d after four engine packets, expected %0d", channel, tx_seen, tx_after));
  endtask

  task automatic test_seq_zero();
    int channel;
    int first;
    logic [31:0] value;
    logic [15:0] tx_seen;
    logic [19:0] label;
    channel = 3;
    label = 20'($urandom());
    start_run();
    add_segment(10, 30, 2'd2, 1, 1, 1, 0, 1, 0, channel);

    step("RFC 4385 channel from the CH_SEQ of the power-up reset");
    host_read_masked(ADDR_CHANNELS + 20'(32 * channel + 'h14), value, 32'h0);
    if (value[15:0] != 0)
      fail($sformatf("CH_SEQ reads tx_next %0d after the reset, expected 0", value[15:0]));
    seq_channel(channel, 0, label);
    seq_four(10, channel, '{16'd1, 16'd2, 16'd3, 16'd4}, 16'd5, first, tx_seen);
    print_figure("seq_zero_first_number", real'(first));
    print_figure("seq_zero_tx_next_after", real'(tx_seen));

    step("RFC 4385 channel from tx_next 65534");
    seq_restart(channel, 0, 16'd65534);
    seq_four(10, channel, '{16'd65534, 16'd65535, 16'd1, 16'd2}, 16'd3, first, tx_seen);

    // 0 is an ordinary number in the full space, so the stored 0 is sent as it is
    step("full-space channel from tx_next 0");
    seq_restart(channel, 1, 16'd0);
    seq_four(10, channel, '{16'd0, 16'd1, 16'd2, 16'd3}, 16'd4, first, tx_seen);

    step("RFC 4385 channel again after a core reset");
    core_reset(20);
    after_core_reset();
    host_read_masked(ADDR_CHANNELS + 20'(32 * channel + 'h14), value, 32'h0);
    if (value[15:0] != 0)
      fail($sformatf("CH_SEQ reads tx_next %0d after a core reset, expected 0", value[15:0]));
    seq_channel(channel, 0, label);
    seq_four(10, channel, '{16'd1, 16'd2, 16'd3, 16'd4}, 16'd5, first, tx_seen);
    host_check(ADDR_CHANNELS + 20'(32 * channel + 'h18));
  endtask

  // ------------------------------------------------------------------
  // control-word insert at the top of the length range

  // one packet of an insert segment, returned as it left or null
  task automatic insert_one(int length, int offset, logic [7:0] ttl, output pws_packet seen);
    pws_packet packet;
    packet = stimulus.segment_packet(20, length, offset, ttl);
    egress_kept.delete();
    egress_keep = 1;
    send(packet, 0);
    drain();
    egress_keep = 0;
    seen = null;
    foreach (egress_kept[i])
      if (egress_kept[i].tag == packet.tag)
        seen = egress_kept[i];
  endtask

  // an accepted insert leaves 4 bytes longer, with the next number of the segment
  function automatic void insert_expect(int length, int offset, logic [15:0] number, pws_packet seen);
    logic [15:0] carried;
    if (seen == null) begin
      fail($sformatf("insert on %0d bytes never left the egress", length));
      return;
    end
    $display("insert on %0d bytes left with %0d bytes, length field %0d", length, seen.data.size(), seen.meta[23:10]);
    if (int'(seen.meta[23:10]) != length + 4 || seen.data.size() != length + 4)
      fail($sformatf("insert on %0d bytes left with %0d bytes and length field %0d, expected %0d",
                     length, seen.data.size(), seen.meta[23:10], length + 4));
    if (seen.data.size() >= offset + 8) begin
      carried = {seen.data[offset + 6], seen.data[offset + 7]};
      if (carried != number)
        fail($sformatf("insert on %0d bytes carries seq %0d, expected %0d", length, carried, number));
    end
  endfunction

  // an insert past 16383 bytes out is counted once as drop_malformed and raises no interrupt
  task automatic insert_dropped(int length, logic [7:0] ttl, inout int left);
    logic [31:0] counts_before[COUNTERS];
    logic [31:0] counts_after[COUNTERS];
    logic [31:0] status;
    pws_packet seen;
    string what;
    what = ttl == 0 ? $sformatf("insert on %0d bytes", length) : $sformatf("insert on %0d bytes with TTL %0d", length, ttl);
    read_counters(counts_before);
    insert_one(length, 0, ttl, seen);
    read_counters(counts_after);
    if (seen != null) begin
      left++;
      fail($sformatf("%s left the egress with %0d bytes and length field %0d, expected a drop",
                     what, seen.data.size(), seen.meta[23:10]));
    end
    for (int i = 0; i < COUNTERS; i++)
      if (counts_after[i] - counts_before[i] != ((i == RX_PACKETS || i == DROP_MALFORMED) ? 1 : 0))
        fail($sformatf("%s moved %s by %0d", what, counter_names[i], counts_after[i] - counts_before[i]));
    host_read_masked(ADDR_IRQ_STATUS, status, 32'h0000000d);
    if ((status & 32'hd) != 0)
      fail($sformatf("IRQ_STATUS reads %h after %s", status[3:0], what));
  endtask

  task automatic test_insert_length();
    pws_packet seen;
    int left;
    int longest;
    left = 0;
    start_run();
    add_segment(20, 40, 2'd1, 0, 0, 0, 0, 0, 0, 0, 0, 16'd0, 16'd100);

    step("insert on 16379 bytes leaves with the largest length, 16383");
    insert_one(16379, 0, 0, seen);
    insert_expect(16379, 0, 16'd100, seen);
    longest = seen == null ? 0 : int'(seen.meta[23:10]);

    step("inserts on 16380 and 16383 bytes are dropped as drop_malformed");
    insert_dropped(16380, 0, left);
    insert_dropped(16383, 0, left);

    // malformed is the first reason in the drop order, ahead of the TTL
    step("insert on 16381 bytes with TTL 1 is counted as drop_malformed");
    insert_dropped(16381, 8'd1, left);

    step("a normal packet after the drops takes the next number");
    insert_one(300, 6, 0, seen);
    insert_expect(300, 6, 16'd101, seen);

    step("16380 and 16383 bytes back to back with packets right behind");
    egress_kept.delete();
    egress_keep = 1;
    send(stimulus.segment_packet(20, 16380, 0), 0);
    send(stimulus.segment_packet(20, 16383, 0), 0);
    send(stimulus.segment_packet(20, 64, 0), 0);
    send(stimulus.segment_packet(20, 16379, 0), 0);
    drain();
    egress_keep = 0;
    foreach (egress_kept[i])
      if (egress_kept[i].data.size() > 16383)
        left++;
    if (egress_kept.size() != 2)
      fail($sformatf("four inserts back to back gave %0d packets at the egress, expected 2", egress_kept.size()));

    print_figure("insert_longest_length", real'(longest));
    print_figure("insert_over_length_left", real'(left));
  endtask

  // ------------------------------------------------------------------

  task automatic run_test(string name);
    int sizes_only;
    if (!$value$plusargs("sizes_units=%d", sizes_only))
      sizes_only = 0;
    case (name)
      "workload": test_workload();
      "line_rate": test_line_rate();
      "mixed": test_mixed();
      "engine_rate": test_engine_rate();
      "engine_small": test_engine_small();
      "engine_sizes": engine_sizes(1, sizes_only);
      "engine_sizes_small": engine_sizes(0, sizes_only);
      "four_engines": test_four_engines();
      "engine_long_payloads": test_engine_long_payloads();
      "engine_bursts": test_engine_bursts();
      "idle_clocks": test_idle_clocks();
      "filler": test_filler();
      "buffer": test_buffer();
      "lookup": test_lookup();
      "random": test_random();
      "host_meet": test_host_meet();
      "reset_traffic": test_reset_traffic();
      "reset_sweep": test_reset_sweep();
      "seq_zero": test_seq_zero();
      "insert_length": test_insert_length();
      default: fail($sformatf("unknown test %s", name));
    endcase
    end_run();
  endtask

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("BENCH ERROR watchdog: the run did not finish in %0.0f us of simulated time", limit_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    run_test(test_name);
  end

endmodule
