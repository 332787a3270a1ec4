// Repacketizer: the TDM buffer and REPACK_ENGINES engines at the east end.
// A finished engine packet asks the scheduler for a gap; once granted, its engine is
// queued in marker order and the packet is streamed to the egress when its marker
// reaches the FIFO exit, with its 8 or 20 header bytes put in front of the payload here.
// Host accesses to the channel registers are taken on the root clock so that the group
// clocks can be opened for them: writes land a cycle later, reads return a cycle after
// that.
module pws_repack
  import pws_pkg::*;
#(
  parameter int REPACK_ENGINES = 4
) (
  input  logic                          core_clk_root,
  input  logic                          clk_buffer,
  input  logic [REPACK_ENGINES-1:0]     clk_engine,
  input  logic                          core_reset,
  input  logic                          scan_en,
  output logic                          busy_buffer,
  output logic [REPACK_ENGINES-1:0]     busy_engine,

  input  logic                          desc_valid,
  // only the fields that mark a repacketized packet are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t                   desc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                          rp_valid,
  input  logic [BEAT_BITS-1:0]          rp_data,
  // rp_bytes is not needed, because the descriptor gives the payload length
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]                    rp_bytes,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          rp_sop,
  input  logic                          rp_eop,
  input  descriptor_t                   rp_desc,
  output logic                          count_repack,
  output logic                          count_drop_repack,
  output logic [4:0]                    filler_count,

  output logic                          gap_req,
  output logic [2:0]                    gap_beats,
  input  logic                          gap_ack,

  output logic                          eng_valid,
  output logic [BEAT_BITS-1:0]          eng_data,
  output logic [6:0]                    eng_bytes,
  output logic                          eng_sop,
  output logic                          eng_eop,
  output logic [META_BITS-1:0]          eng_meta,
  input  logic                          eng_ready,

  input  logic [31:0]                   ts_now,
  // the RTP timestamp is sent as it is, whether valid or not
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          ts_valid,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                          eng_cfg_req,
  input  logic                          eng_cfg_write,
  input  logic [2:0]                    eng_cfg_engine,
  input  logic [2:0]                    eng_cfg_channel,
  input  logic [2:0]                    eng_cfg_register,
  input  logic [31:0]                   eng_cfg_wdata,
  output logic                          eng_cfg_done,
  output logic [31:0]                   eng_cfg_rdata
);

  localparam int ENGINES = REPACK_ENGINES;
  localparam int CHANNELS = ENGINES * 8;
  localparam logic [3:0] ENGINE_COUNT = 4'(ENGINES);

  // host access, captured on the root clock
  logic        config_pending;
  logic        config_reading;
  logic        config_write;
  logic [ENGINES-1:0] config_engine_select;
  logic [7:0]  config_channel_select;
  logic [5:0]  config_register_select;
  logic [2:0]  config_engine;
  logic [2:0]  config_channel;
  logic [2:0]  config_register;
  logic [31:0] config_wdata;
  logic        config_mapped;
  logic        config_clear;
  logic        request_enabled;
  logic        request_mapped;
  logic [CHANNELS-1:0] channel_enable;

  // a write of CH_CTRL that does not leave the channel enabled clears its ring
  always_comb begin
    request_enabled = 1'b0;
    for (int i = 0; i < CHANNELS; i++) begin
      if ({eng_cfg_engine, eng_cfg_channel} == 6'(i))
        request_enabled = channel_enable[i];
    end
  end

  assign request_mapped = {1'b0, eng_cfg_engine} < ENGINE_COUNT;

  always_ff @(posedge core_clk_root) begin
    if (core_reset) begin
      config_pending <= 1'b0;
      config_reading <= 1'b0;
      config_clear <= 1'b0;
    end else begin
      config_pending <= eng_cfg_req;
      config_reading <= config_pending;
      config_clear <= eng_cfg_req && eng_cfg_write && request_mapped && (eng_cfg_register == 3'd0) &&
                      !(request_enabled && eng_cfg_wdata[0]);
    end
  end

  always_ff @(posedge core_clk_root) begin
    if (eng_cfg_req) begin
      config_write <= eng_cfg_write;
      config_engine <= eng_cfg_engine;
      config_channel <= eng_cfg_channel;
      config_register <= eng_cfg_register;
      config_wdata <= eng_cfg_wdata;
      config_channel_select <= 8'd1 << eng_cfg_channel;
      for (int r = 0; r < 6; r++)
        config_register_select[r] <= eng_cfg_register == 3'(r);
      for (int e = 0; e < ENGINES; e++)
        config_engine_select[e] <= eng_cfg_engine == 3'(e);
    end
  end

  assign config_mapped = {1'b0, config_engine} < ENGINE_COUNT;

  // repacketized packets on their way to the FIFO exit, so the buffer clock is open
  // in the cycle before their first beat
  logic       repack_ahead;
  logic [4:0] repack_waiting;

  assign repack_ahead = desc_valid && (desc.op == OP_PACKET) && desc.repack && (desc.drop == DROP_NONE);

  logic       repack_arrives;

  assign repack_arrives = rp_valid && rp_sop && (rp_desc.drop == DROP_NONE);

  always_ff @(posedge core_clk_root) begin
    if (core_reset)
      repack_waiting <= '0;
    else if (repack_ahead && !repack_arrives)
      repack_waiting <= repack_waiting + 5'd1;
    else if (!repack_ahead && repack_arrives && repack_waiting != '0)
      repack_waiting <= repack_waiting - 5'd1;
  end

  // engines and buffer
  logic [CHANNELS-1:0][7:0]     channel_in_units;
  logic [CHANNELS-1:0][4:0]     channel_slots;
  logic [CHANNELS-1:0][7:0]     channel_base_row;

  logic [ENGINES-1:0]           read_valid;
  logic [ENGINES-1:0][1:0]      read_macro;
  logic [ENGINES-1:0][7:0]      read_row;
  logic [ENGINES-1:0]           read_grant;
  logic [3:0][127:0]            read_data;
  logic [ENGINES-1:0]           release_valid;
  logic [ENGINES-1:0][2:0]      release_channel;

  logic                         event_next;
  logic [2:0]                   event_next_engine;
  logic [ENGINES-1:0]           event_valid;
  logic [7:0]                   event_channel;
  logic [15:0]                  event_range;
  logic [15:0]                  event_filler;
  logic [11:0]                  event_units;
  logic                         event_l;
  logic                         event_r;

  logic [ENGINES-1:0]           engine_write;
  logic [ENGINES-1:0]           engine_access;
  logic [ENGINES-1:0][31:0]     engine_rdata;
  logic                         clear_valid;
  logic [5:0]                   clear_index;
  logic [ENGINES-1:0]           engine_clear;

  logic [ENGINES-1:0]           request_valid;
  logic [ENGINES-1:0][2:0]      request_beats;
  logic [ENGINES-1:0]           request_next_valid;
  logic [ENGINES-1:0][2:0]      request_next_beats;
  logic [ENGINES-1:0]           marker_grant;
  logic [ENGINES-1:0]           packet_valid;
  logic [ENGINES-1:0]           packet_first;
  logic [ENGINES-1:0]           packet_last;
  logic [ENGINES-1:0][6:0]      packet_last_bytes;
  logic [ENGINES-1:0][63:0]     packet_meta;
  logic [ENGINES-1:0]           packet_rtp;
  logic [ENGINES-1:0][159:0]    packet_header;
  logic [ENGINES-1:0][BEAT_BITS-1:0] packet_window;
  logic [ENGINES-1:0]           packet_shift;
  logic [ENGINES-1:0]           engine_active;

  logic                         buffer_busy;
  logic                         status_sync;
  logic [15:0]                  status_next;
  logic [4:0]                   status_used;

  assign clear_valid = config_clear;
  assign clear_index = {config_engine, config_channel};

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_write[e] = config_pending && config_write && config_engine_select[e];
      engine_access[e] = config_pending && config_engine_select[e];
      engine_clear[e] = clear_valid && config_engine_select[e];
    end
  end

  pws_tdm_buffer #(
    .ENGINES(ENGINES)
  ) u_tdm_buffer (
    .clk(clk_buffer),
    .reset(core_reset),
    .rp_valid(rp_valid),
    .rp_data(rp_data),
    .rp_sop(rp_sop),
    .rp_eop(rp_eop),
    .rp_desc(rp_desc),
    .channel_enable(channel_enable),
    .channel_in_units(channel_in_units),
    .channel_slots(channel_slots),
    .channel_base_row(channel_base_row),
    .clear_valid(clear_valid),
    .clear_index(clear_index),
    .read_valid(read_valid),
    .read_macro(read_macro),
    .read_row(read_row),
    .read_grant(read_grant),
    .read_data(read_data),
    .release_valid(release_valid),
    .release_channel(release_channel),
    .event_next(event_next),
    .event_next_engine(event_next_engine),
    .event_valid(event_valid),
    .event_channel(event_channel),
    .event_range(event_range),
    .event_filler(event_filler),
    .event_units(event_units),
    .event_l(event_l),
    .event_r(event_r),
    .count_repack(count_repack),
    .count_drop_repack(count_drop_repack),
    .filler_count(filler_count),
    .status_read(config_pending),
    .status_index(clear_index),
    .status_sync(status_sync),
    .status_next(status_next),
    .status_used(status_used),
    .busy(buffer_busy)
  );

  pws_repack_engine u_engine [ENGINES-1:0] (
    .clk(clk_engine),
    .reset(core_reset),
    .test_enable(scan_en),
    .config_access(engine_access),
    .config_write(engine_write),
    .config_channel_select(config_channel_select),
    .config_register_select(config_register_select),
    .config_channel(config_channel),
    .config_register(config_register),
    .config_wdata(config_wdata),
    .config_rdata(engine_rdata),
    .clear_valid(engine_clear),
    .channel_enable(channel_enable),
    .channel_in_units(channel_in_units),
    .channel_slots(channel_slots),
    .channel_base_row(channel_base_row),
    .event_valid(event_valid),
    .event_channel(event_channel),
    .event_range(event_range),
    .event_filler(event_filler),
    .event_units(event_units),
    .event_l(event_l),
    .event_r(event_r),
    .read_valid(read_valid),
    .read_macro(read_macro),
    .read_row(read_row),
    .read_grant(read_grant),
    .read_data(read_data),
    .release_valid(release_valid),
    .release_channel(release_channel),
    .ts_now(ts_now),
    .request_valid(request_valid),
    .request_beats(request_beats),
    .request_next_valid(request_next_valid),
    .request_next_beats(request_next_beats),
    .marker_grant(marker_grant),
    .packet_valid(packet_valid),
    .packet_first(packet_first),
    .packet_last(packet_last),
    .packet_last_bytes(packet_last_bytes),
    .packet_meta(packet_meta),
    .packet_rtp(packet_rtp),
    .packet_header(packet_header),
    .packet_window(packet_window),
    .packet_shift(packet_shift),
    .active(engine_active)
  );

  // register read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (config_engine_select[e])
        read_value = engine_rdata[e];
    end
    if (config_mapped) begin
      if (config_register == 3'd5)
        read_value[31:16] = status_next;
      if (config_register == 3'd6) begin
        read_value[0] = status_sync;
        read_value[8:4] = status_used;
      end
    end
  end

  // The read word takes two registers on its way from the engines to the table port, because the
  // engines lie too far apart for the select and the wire in one cycle.
  logic        config_returning;
  logic [31:0] read_hold;

  always_ff @(posedge clk_buffer) begin
    if (core_reset) begin
      config_returning <= 1'b0;
      eng_cfg_done <= 1'b0;
    end else begin
      config_returning <= config_reading;
      eng_cfg_done <= config_returning;
    end
  end

  always_ff @(posedge clk_buffer) begin
    if (config_reading)
      read_hold <= read_value;
    if (config_returning)
      eng_cfg_rdata <= read_hold;
  end

  // Gap requests, one engine at a time until the scheduler takes it. Each engine offers the
  // oldest of its finished packets without a marker, and the one behind it.
  logic                      gap_taken;
  logic [2:0]                gap_engine;
  logic [2:0]                gap_turn;
  logic [ENGINES-1:0]        gap_wanted;
  logic [ENGINES-1:0][2:0]   gap_wanted_beats;
  logic                      gap_pick_valid;
  logic [2:0]                gap_pick;
  logic [2:0]                gap_pick_beats;

  assign gap_taken = gap_req && gap_ack;

  // lowest engine at or above the turn, else the lowest below it
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      if (gap_taken && gap_engine == 3'(e)) begin
        gap_wanted[e] = request_next_valid[e];
        gap_wanted_beats[e] = request_next_beats[e];
      end else begin
        gap_wanted[e] = request_valid[e];
        gap_wanted_beats[e] = request_beats[e];
      end
      marker_grant[e] = gap_taken && gap_engine == 3'(e);
    end
    gap_pick_valid = gap_wanted != '0;
    gap_pick = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (gap_wanted[e] && 3'(e) < gap_turn)
        gap_pick = 3'(e);
    end
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (gap_wanted[e] && 3'(e) >= gap_turn)
        gap_pick = 3'(e);
    end
    gap_pick_beats = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (gap_pick == 3'(e))
        gap_pick_beats = gap_wanted_beats[e];
    end
  end

  // Markers in the order the scheduler took them: eight finished packets per engine, and
  // one more whose last beat waits in the output register.
  localparam int MARKERS = 9 * ENGINES;
  localparam int MARKER_BITS = $clog2(MARKERS + 1);

  logic [MARKERS-1:0][2:0]  marker_engine;
  logic [MARKER_BITS-1:0]   marker_count;
  logic [2:0]               head;
  logic                     marker_push;
  logic                     marker_pop;

  assign head = marker_engine[0];
  assign marker_push = gap_taken;

  // The scheduler takes a marker only in a slot and acknowledges it in the cycle after,
  // which is never a slot. The next request is registered at that edge, so gap_req may
  // stay high from one slot to the next without the same packet being taken twice.
  always_ff @(posedge clk_buffer) begin
    if (core_reset) begin
      gap_req <= 1'b0;
      gap_turn <= '0;
      gap_engine <= '0;
      gap_beats <= '0;
    end else if (!gap_req || gap_ack) begin
      gap_req <= gap_pick_valid;
      if (gap_pick_valid) begin
        gap_turn <= (int'(gap_pick) == ENGINES - 1) ? 3'd0 : gap_pick + 3'd1;
        gap_engine <= gap_pick;
        gap_beats <= gap_pick_beats;
      end
    end
  end

  // Output beat, loaded from the head engine's send area. It is offered as soon as it is
  // loaded, and the egress takes it only once its marker is at the FIFO exit.
  logic       out_loaded;
  logic       head_valid;
  logic       take;
  logic       load;

  assign eng_valid = out_loaded;
  assign take = eng_valid && eng_ready;
  assign load = (marker_count != '0) && head_valid && (!out_loaded || (take && !eng_eop));
  assign marker_pop = take && eng_eop;

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      packet_shift[e] = load && (head == 3'(e));
  end

  always_ff @(posedge clk_buffer) begin
    if (core_reset) begin
      marker_count <= '0;
      out_loaded <= 1'b0;
    end else begin
      marker_count <= marker_count + MARKER_BITS'(marker_push) - MARKER_BITS'(marker_pop);
      if (load)
        out_loaded <= 1'b1;
      else if (take)
        out_loaded <= 1'b0;
    end
  end

  logic [MARKERS:0][2:0]   marker_shifted;

  assign marker_shifted = {3'd0, marker_engine};

  always_ff @(posedge clk_buffer) begin
    for (int i = 0; i < MARKERS; i++) begin
      if (marker_push && (MARKER_BITS'(i) == marker_count - MARKER_BITS'(marker_pop)))
        marker_engine[i] <= gap_engine;
      else if (marker_pop)
        marker_engine[i] <= marker_shifted[i + 1];
    end
  end

  logic [BEAT_BITS-1:0] head_window;
  logic                 head_first;
  logic                 head_last;
  logic [6:0]           head_last_bytes;
  logic [63:0]          head_meta;
  logic                 head_rtp;
  logic [159:0]         head_header;

  always_comb begin
    head_valid = 1'b0;
    head_window = '0;
    head_first = 1'b0;
    head_last = 1'b0;
    head_last_bytes = '0;
    head_meta = '0;
    head_rtp = 1'b0;
    head_header = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (head == 3'(e)) begin
        head_valid = packet_valid[e];
        head_window = packet_window[e];
        head_first = packet_first[e];
        head_last = packet_last[e];
        head_last_bytes = packet_last_bytes[e];
        head_meta = packet_meta[e];
        head_rtp = packet_rtp[e];
        head_header = packet_header[e];
      end
    end
  end

  // Each beat starts with the header (first beat) or the tail of the previous payload
  // beat, 20 bytes with RTP and 8 without, followed by the start of this payload beat.
  logic [159:0]         carry;
  logic [BEAT_BITS-1:0] beat;

  always_comb begin
    if (head_rtp)
      beat = {head_first ? head_header : carry, head_window[BEAT_BITS-1 -: BEAT_BITS-160]};
    else
      beat = {head_first ? head_header[159 -: 64] : carry[63:0], head_window[BEAT_BITS-1 -: BEAT_BITS-64]};
  end

  always_ff @(posedge clk_buffer) begin
    if (load) begin
      eng_data <= beat;
      eng_sop <= head_first;
      eng_eop <= head_last;
      eng_bytes <= head_last ? head_last_bytes : 7'd64;
      eng_meta <= head_meta;
      carry <= head_window[159:0];
    end
  end

  // group clocks, one cycle ahead
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      busy_engine[e] = engine_active[e] ||
                       (event_next && event_next_engine == 3'(e)) || event_valid[e] ||
                       (eng_cfg_req && eng_cfg_engine == 3'(e)) ||
                       (config_pending && config_engine_select[e]);
    end
  end

  assign busy_buffer = buffer_busy || (busy_engine != '0) || repack_ahead || (repack_waiting != '0) ||
                       eng_cfg_req || config_pending || config_reading || config_returning || eng_cfg_done ||
                       gap_req || (marker_count != '0) || out_loaded;

endmodule
