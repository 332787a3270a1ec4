// TDM buffer: admission, payload rows into the channel rings, and engine reads.
// A repacketized packet is admitted in four stages after its first beat (sample the
// channel, sequence distance, decision, ring slot) while its beats are rotated so that the
// payload starts at byte 0 of a row. Once its last row is written, its engine gets one
// event naming the slots it may now read. Row r of ring slot k is at base_row + k + r * slots,
// and row writes take the macros first, leaving the rest to engine reads.
module pws_tdm_buffer
  import pws_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                              clk,
  input  logic                              reset,

  input  logic                              rp_valid,
  input  logic [BEAT_BITS-1:0]              rp_data,
  input  logic                              rp_sop,
  input  logic                              rp_eop,
  // only the repacketizing fields of the descriptor are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t                       rp_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [ENGINES*8-1:0]              channel_enable,
  input  logic [ENGINES*8-1:0][7:0]         channel_in_units,
  input  logic [ENGINES*8-1:0][4:0]         channel_slots,
  input  logic [ENGINES*8-1:0][7:0]         channel_base_row,
  input  logic                              clear_valid,
  input  logic [5:0]                        clear_index,

  input  logic [ENGINES-1:0]                read_valid,
  input  logic [ENGINES-1:0][1:0]           read_macro,
  input  logic [ENGINES-1:0][7:0]           read_row,
  output logic [ENGINES-1:0]                read_grant,
  output logic [3:0][127:0]                 read_data,
  input  logic [ENGINES-1:0]                release_valid,
  input  logic [ENGINES-1:0][2:0]           release_channel,

  output logic                              event_next,
  output logic [2:0]                        event_next_engine,
  output logic [ENGINES-1:0]                event_valid,
  output logic [7:0]                        event_channel,
  output logic [15:0]                       event_range,
  output logic [15:0]                       event_filler,
  output logic [11:0]                       event_units,
  output logic                              event_l,
  output logic                              event_r,

  output logic                              count_repack,
  output logic                              count_drop_repack,
  output logic [4:0]                        filler_count,

  input  logic                              status_read,
  input  logic [5:0]                        status_index,
  output logic                              status_sync,
  output logic [15:0]                       status_next,
  output logic [4:0]                        status_used,

  output logic                              busy
);

  localparam int CHANNELS = ENGINES * 8;
  localparam logic [3:0] ENGINE_COUNT = 4'(ENGINES);

  typedef struct packed {
    logic       late;
    logic       beyond;
    logic [4:0] low;
  } distance_t;

  // steps from one sequence number to another, in either space
  function automatic distance_t classify(input logic [15:0] steps, input logic [4:0] slots);
    classify.late = steps[15];
    classify.beyond = (steps[14:5] != '0) || (steps[4:0] >= slots);
    classify.low = steps[4:0];
  endfunction

  // Distance from one number to another in the segment's space. In the RFC space a wrap takes
  // one step off. Both differences are built and classified side by side, and the carry out,
  // which comes last, picks one.
  function automatic distance_t distance_of(input logic [15:0] from, input logic [15:0] to,
                                            input logic full_space, input logic [4:0] slots);
    logic [16:0] forward;
    logic [15:0] wrapped;
    distance_t   plain_distance;
    distance_t   wrapped_distance;
    forward = {1'b0, to} + {1'b0, ~from} + 17'd1;
    wrapped = to + ~from;
    plain_distance = classify(forward[15:0], slots);
    wrapped_distance = classify(wrapped, slots);
    distance_of = (full_space || forward[16]) ? plain_distance : wrapped_distance;
  endfunction

  // value mod slots for value < 2 * slots
  function automatic logic [3:0] wrap_slot(input logic [5:0] value, input logic [4:0] slots);
    if (value >= {1'b0, slots})
      wrap_slot = 4'(value - {1'b0, slots});
    else
      wrap_slot = value[3:0];
  endfunction

  function automatic logic clear_hit(input logic [5:0] index, input logic valid,
                                     input logic [5:0] cleared);
    clear_hit = valid && (index == cleared);
  endfunction

  // per-channel admission state
  logic [CHANNELS-1:0]       ring_sync;
  logic [CHANNELS-1:0][15:0] ring_next;
  logic [CHANNELS-1:0][4:0]  ring_used;
  logic [CHANNELS-1:0][3:0]  ring_write_slot;

  // slots that the engines hand back in this cycle
  logic [CHANNELS-1:0]       ring_freed;

  always_comb begin
    for (int i = 0; i < CHANNELS; i++)
      ring_freed[i] = release_valid[i / 8] && (release_channel[i / 8] == 3'(i % 8)) && (ring_used[i] != '0);
  end

  // incoming beats
  logic       sop_take;
  logic       packet_take;
  logic       beat_in;
  logic [4:0] beat_count;
  logic [5:0] sop_index;
  logic       sop_engine_ok;
  logic [5:0]  sop_tail;
  logic       in_packet;

  assign sop_take = rp_valid && rp_sop && (rp_desc.drop == DROP_NONE);
  assign beat_in = rp_valid && (rp_sop ? sop_take : packet_take);
  assign sop_index = {rp_desc.engine, rp_desc.channel};
  assign sop_engine_ok = {1'b0, rp_desc.engine} < ENGINE_COUNT;
  assign sop_tail = rp_desc.payload_bytes[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_take <= 1'b0;
      in_packet <= 1'b0;
    end else if (rp_valid) begin
      if (rp_sop)
        packet_take <= sop_take;
      in_packet <= beat_in && !rp_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (rp_valid)
      beat_count <= rp_sop ? 5'd0 : beat_count + 5'd1;
  end

  // beat registers: R1 holds the newest beat, R2 the one whose row is formed
  logic                 r1_valid;
  logic [BEAT_BITS-1:0] r1_data;
  logic                 r1_eop;
  logic [4:0]           r1_beat;
  logic [4:0]           r1_shift;
  logic                 r1_skip_beat;
  logic [4:0]           r1_rows;
  logic [3:0]           r1_last_mask;

  logic                 r2_fresh;
  logic [BEAT_BITS-1:0] r2_data;
  logic [4:0]           r2_beat;
  logic [4:0]           r2_shift;
  logic                 r2_skip_beat;
  logic [4:0]           r2_rows;
  logic [3:0]           r2_last_mask;

  logic advance;

  assign advance = beat_in || (r1_valid && r1_eop);

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      r2_fresh <= 1'b0;
    end else begin
      r2_fresh <= advance && r1_valid;
      if (advance)
        r1_valid <= beat_in;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r2_data <= r1_data;
      r2_beat <= r1_beat;
      r2_shift <= r1_shift;
      r2_skip_beat <= r1_skip_beat;
      r2_rows <= r1_rows;
      r2_last_mask <= r1_last_mask;
    end
    if (beat_in) begin
      r1_data <= rp_data;
      r1_eop <= rp_eop;
      r1_beat <= rp_sop ? 5'd0 : beat_count + 5'd1;
    end
    if (beat_in && rp_sop) begin
      r1_shift <= rp_desc.payload_start[5:1];
      r1_skip_beat <= rp_desc.payload_start[6];
      r1_rows <= rp_desc.payload_bytes[10:6] + 5'(rp_desc.payload_bytes[5:0] != '0);
      r1_last_mask <= {sop_tail == '0 || sop_tail > 6'd48, sop_tail == '0 || sop_tail > 6'd32,
                       sop_tail == '0 || sop_tail > 6'd16, 1'b1};
    end
  end

  // rotation into a row
  logic [4:0]           row_index;
  logic                 row_valid;
  logic                 row_last;
  logic [2*BEAT_BITS-1:0] row_window;
  logic [BEAT_BITS-1:0] row_data;

  assign row_index = r2_beat - 5'(r2_skip_beat);
  assign row_valid = r2_fresh && (r2_beat >= 5'(r2_skip_beat)) && (row_index < r2_rows);
  assign row_last = (row_index == r2_rows - 5'd1);
  assign row_window = {r2_data, r1_data};
  assign row_data = row_window[2*BEAT_BITS-1 - 16*r2_shift -: BEAT_BITS];

  logic                 rotated_valid;
  logic                 rotated_last;
  logic [3:0]           rotated_mask;
  logic [BEAT_BITS-1:0] rotated_data;
  logic                 write_valid;
  logic                 write_last;
  logic [3:0]           write_mask;
  logic [BEAT_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      rotated_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      rotated_valid <= row_valid;
      write_valid <= rotated_valid;
    end
  end

  always_ff @(posedge clk) begin
    rotated_data <= row_data;
    rotated_last <= row_last;
    rotated_mask <= row_last ? r2_last_mask : 4'hf;
    write_data <= rotated_data;
    write_last <= rotated_last;
    write_mask <= rotated_mask;
  end

  // stage 1: sample the channel
  logic        p1_valid;
  logic        p1_killed;
  logic [5:0]  p1_index;
  logic        p1_same_as_ahead;
  logic [5:0]  p2_index;
  logic        p1_engine_ok;
  logic [15:0] p1_seq;
  logic        p1_full;
  logic        p1_l;
  logic        p1_r;
  logic [13:0] p1_bytes;
  logic [4:0]  p1_rows;
  logic        p1_enable;
  logic [7:0]  p1_in_units;
  logic [4:0]  p1_slots;
  logic [7:0]  p1_base_row;
  logic        p1_sync;
  logic [15:0] p1_next;
  logic [4:0]  p1_used;
  logic        p1_freed;

  logic        sample_enable;
  logic [7:0]  sample_in_units;
  logic [4:0]  sample_slots;
  logic [7:0]  sample_base_row;
  logic        sample_sync;
  logic [15:0] sample_next;
  logic [4:0]  sample_used;
  logic        sample_freed;

  always_comb begin
    sample_enable = 1'b0;
    sample_in_units = '0;
    sample_slots = '0;
    sample_base_row = '0;
    sample_sync = 1'b0;
    sample_next = '0;
    sample_used = '0;
    sample_freed = 1'b0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (sop_index == 6'(i)) begin
        sample_enable = channel_enable[i];
        sample_in_units = channel_in_units[i];
        sample_slots = channel_slots[i];
        sample_base_row = channel_base_row[i];
        sample_sync = ring_sync[i];
        sample_next = ring_next[i];
        sample_used = ring_used[i];
        sample_freed = ring_freed[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      p1_valid <= 1'b0;
    else
      p1_valid <= sop_take;
  end

  always_ff @(posedge clk) begin
    if (sop_take) begin
      p1_killed <= clear_hit(sop_index, clear_valid, clear_index);
      p1_index <= sop_index;
      p1_same_as_ahead <= (p2_index == sop_index);
      p1_engine_ok <= sop_engine_ok;
      p1_seq <= rp_desc.rx_seq;
      p1_full <= rp_desc.seq_full;
      p1_l <= rp_desc.l_bit;
      p1_r <= rp_desc.r_bit;
      p1_bytes <= rp_desc.payload_bytes;
      p1_rows <= rp_desc.payload_bytes[10:6] + 5'(rp_desc.payload_bytes[5:0] != '0);
      p1_enable <= sample_enable;
      p1_in_units <= sample_in_units;
      p1_slots <= sample_slots;
      p1_base_row <= sample_base_row;
      p1_sync <= sample_sync;
      p1_next <= sample_next;
      p1_used <= sample_used;
      p1_freed <= sample_freed;
    end
  end

  // stage 2: distances, with the packet decided one edge earlier forwarded
  logic        p2_valid;
  logic        p2_killed;
  logic        p2_ok;
  logic [15:0] p2_seq;
  logic [15:0] p2_seq_next;
  logic        p2_l;
  logic        p2_r;
  logic        p2_empty;
  logic [4:0]  p2_rows;
  logic [7:0]  p2_in_units;
  logic [4:0]  p2_slots;
  logic [7:0]  p2_base_row;
  logic        p2_sync;
  logic [4:0]  p2_free;
  logic        p2_late_freed;
  logic        p2_ahead_same;
  distance_t   p2_from_state;
  distance_t   p2_from_ahead;
  distance_t   p2_from_ahead_next;

  // stage 3 outputs, used for forwarding
  logic        p3_valid;
  logic [5:0]  p3_index;
  logic        p3_admit;
  logic        p3_resync_drop;
  logic [15:0] p3_next;
  logic [4:0]  p3_free;

  logic        decided_same;
  logic        forward_sync;
  logic [4:0]  forward_free;
  distance_t   from_sampled;
  distance_t   from_decided;
  logic [4:0]  sampled_free;
  logic        late_freed;
  logic        size_ok;

  assign decided_same = p3_valid && (p3_admit || p3_resync_drop) && p1_same_as_ahead;
  assign sampled_free = (p1_used >= p1_slots) ? 5'd0 : p1_slots - p1_used;
  assign forward_sync = decided_same ? 1'b1 : p1_sync;
  assign from_sampled = distance_of(p1_next, p1_seq, p1_full, p1_slots);
  assign from_decided = distance_of(p3_next, p1_seq, p1_full, p1_slots);
  assign forward_free = decided_same ? p3_free : sampled_free;

  // The free count comes from a sample or from the packet ahead, and neither sees a slot
  // handed back while this packet is taken or in stage 1. Those slots are added here, or a
  // run of packets on one channel never sees the engine's releases and drops with room left.
  always_comb begin
    late_freed = 1'b0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (p1_index == 6'(i))
        late_freed = ring_freed[i];
    end
  end

  assign size_ok = (p1_bytes == {3'b000, p1_in_units, 3'b000}) || ((p1_bytes == '0) && p1_l);

  always_ff @(posedge clk) begin
    if (reset)
      p2_valid <= 1'b0;
    else
      p2_valid <= p1_valid;
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_killed <= p1_killed || clear_hit(p1_index, clear_valid, clear_index);
      p2_ok <= p1_enable && p1_engine_ok && size_ok;
      p2_index <= p1_index;
      p2_seq <= p1_seq;
      p2_seq_next <= seq_next(p1_seq, p1_full);
      p2_l <= p1_l;
      p2_r <= p1_r;
      p2_empty <= (p1_bytes == '0);
      p2_rows <= p1_rows;
      p2_in_units <= p1_in_units;
      p2_slots <= p1_slots;
      p2_base_row <= p1_base_row;
      p2_sync <= forward_sync;
      p2_free <= forward_free + 5'(p1_freed) + 5'(late_freed);
      p2_late_freed <= late_freed;
      p2_ahead_same <= p2_valid && (p2_index == p1_index);
      p2_from_state <= decided_same ? from_decided : from_sampled;
      p2_from_ahead <= distance_of(p2_seq, p1_seq, p1_full, p1_slots);
      p2_from_ahead_next <= distance_of(p2_seq_next, p1_seq, p1_full, p1_slots);
    end
  end

  // stage 3: admission decision; the packet one ahead is now in the stage 3 outputs
  logic        ahead_admit;
  logic        ahead_resync;
  distance_t   distance;
  logic        decide_sync;
  logic [4:0]  decide_free;
  logic        decide_kill;
  logic        decide_resync;
  logic [4:0]  decide_gap;
  logic        decide_fits;
  logic        decide_admit;
  logic        decide_resync_drop;
  logic [4:0]  decide_add;

  assign ahead_admit = p2_ahead_same && p3_admit;
  assign ahead_resync = p2_ahead_same && p3_resync_drop;
  assign distance = ahead_admit ? p2_from_ahead_next : (ahead_resync ? p2_from_ahead : p2_from_state);
  assign decide_sync = (ahead_admit || ahead_resync) ? 1'b1 : p2_sync;
  assign decide_free = ahead_admit ? p3_free + 5'(p2_late_freed) : p2_free;
  assign decide_kill = p2_killed || clear_hit(p2_index, clear_valid, clear_index);
  assign decide_resync = !decide_sync || (!distance.late && distance.beyond);
  assign decide_gap = decide_resync ? 5'd0 : distance.low;
  assign decide_fits = decide_gap < decide_free;
  assign decide_admit = p2_valid && p2_ok && !decide_kill && !(decide_sync && distance.late) && decide_fits;
  assign decide_resync_drop = p2_valid && p2_ok && !decide_kill && decide_resync && !decide_fits;
  assign decide_add = decide_gap + 5'd1;

  logic [3:0]  p3_wslot_sample;
  logic [3:0]  sample_wslot;
  logic        p3_l;
  logic        p3_r;
  logic        p3_empty;
  logic [4:0]  p3_gap;
  logic [4:0]  p3_rows;
  logic [7:0]  p3_in_units;
  logic [4:0]  p3_slots;
  logic [7:0]  p3_base_row;

  always_comb begin
    sample_wslot = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (p2_index == 6'(i))
        sample_wslot = ring_write_slot[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p3_valid <= 1'b0;
      p3_admit <= 1'b0;
      p3_resync_drop <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_admit <= decide_admit;
      p3_resync_drop <= decide_resync_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      p3_index <= p2_index;
      p3_next <= decide_admit ? p2_seq_next : p2_seq;
      p3_free <= decide_admit ? decide_free - decide_add : decide_free;
      p3_wslot_sample <= sample_wslot;
      p3_l <= p2_l;
      p3_r <= p2_r;
      p3_empty <= p2_empty;
      p3_gap <= decide_gap;
      p3_rows <= p2_rows;
      p3_in_units <= p2_in_units;
      p3_slots <= p2_slots;
      p3_base_row <= p2_base_row;
    end
  end

  assign count_repack = p3_valid && p3_admit;
  assign count_drop_repack = p3_valid && !p3_admit;

  // the filler count goes out a cycle after the decision
  always_ff @(posedge clk) begin
    if (reset)
      filler_count <= '0;
    else
      filler_count <= count_repack ? p3_gap + 5'(p3_empty) : 5'd0;
  end

  // stage 4: ring slot of the payload; its result is the write context
  logic        context_fresh;
  logic        context_admit;
  logic        context_pending;
  logic [5:0]  context_index;
  logic [7:0]  context_base_row;
  logic [3:0]  context_slot;
  logic [3:0]  context_start;
  logic [3:0]  context_write_slot;
  logic [4:0]  context_count;
  logic [4:0]  context_slots;
  logic [7:0]  context_in_units;
  logic [4:0]  context_rows;
  logic        context_empty;
  logic        context_l;
  logic        context_r;
  logic [7:0]  row_offset;

  logic        slot_forward;
  logic [3:0]  slot_start;
  logic [3:0]  payload_slot;
  logic [3:0]  following_slot;
  logic        context_load;
  logic        context_kill;

  assign slot_forward = context_fresh && context_admit && (context_index == p3_index);
  assign slot_start = slot_forward ? context_write_slot : p3_wslot_sample;
  assign payload_slot = wrap_slot({2'b00, slot_start} + {1'b0, p3_gap}, p3_slots);
  assign following_slot = wrap_slot({2'b00, slot_start} + {1'b0, p3_gap} + 6'd1, p3_slots);
  assign context_load = p3_valid;
  assign context_kill = clear_hit(context_index, clear_valid, clear_index);

  // row writes
  logic [3:0] row_write;
  logic [7:0] row_address;
  logic       fire;

  assign row_write = (write_valid && context_admit) ? write_mask : 4'b0000;
  assign row_address = context_base_row + {4'b0000, context_slot} + row_offset;

  // admission event, sent once the payload rows are in the buffer
  assign fire = context_pending &&
                ((write_valid && write_last) || (context_rows == '0) || context_load);

  always_ff @(posedge clk) begin
    if (reset) begin
      context_fresh <= 1'b0;
      context_admit <= 1'b0;
      context_pending <= 1'b0;
    end else if (context_load) begin
      context_fresh <= 1'b1;
      context_admit <= p3_admit && !clear_hit(p3_index, clear_valid, clear_index);
      context_pending <= p3_admit && !clear_hit(p3_index, clear_valid, clear_index);
    end else begin
      context_fresh <= 1'b0;
      if (context_kill)
        context_admit <= 1'b0;
      if (fire || context_kill)
        context_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (context_load) begin
      context_index <= p3_index;
      context_base_row <= p3_base_row;
      context_slot <= payload_slot;
      context_start <= slot_start;
      context_write_slot <= following_slot;
      context_count <= p3_gap + 5'd1;
      context_slots <= p3_slots;
      context_in_units <= p3_in_units;
      context_rows <= p3_rows;
      context_empty <= p3_empty;
      context_l <= p3_l;
      context_r <= p3_r;
    end
    if (context_load)
      row_offset <= '0;
    else if (write_valid)
      row_offset <= row_offset + {3'b000, context_slots};
  end

  logic [31:0] range_run;
  logic [31:0] range_keep;
  logic [15:0] range_mask;

  assign range_run = ((32'd1 << context_count) - 32'd1) << context_start;
  assign range_keep = (32'd1 << context_slots) - 32'd1;
  assign range_mask = 16'((range_run & range_keep) | (range_run >> context_slots));

  // the clock look-ahead leaves out the clear, which only removes an event
  assign event_next = fire;
  assign event_next_engine = context_index[5:3];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (reset)
        event_valid[e] <= 1'b0;
      else
        event_valid[e] <= fire && !context_kill && (context_index[5:3] == 3'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      event_channel <= 8'd1 << context_index[2:0];
      event_range <= range_mask;
      event_filler <= context_empty ? range_mask : range_mask & ~(16'd1 << context_slot);
      event_units <= 12'(context_count * context_in_units);
      event_l <= context_l;
      event_r <= context_r;
    end
  end

  // channel state updates
  always_ff @(posedge clk) begin
    for (int i = 0; i < CHANNELS; i++) begin
      logic       is_decided;
      logic       is_placed;
      logic       is_released;
      logic [4:0] used_released;
      is_decided = p2_valid && (p2_index == 6'(i));
      is_placed = p3_valid && p3_admit && (p3_index == 6'(i));
      is_released = release_valid[i / 8] && (release_channel[i / 8] == 3'(i % 8));
      used_released = (is_released && ring_used[i] != '0) ? ring_used[i] - 5'd1 : ring_used[i];
      if (reset || clear_hit(6'(i), clear_valid, clear_index)) begin
        ring_sync[i] <= 1'b0;
        ring_next[i] <= '0;
        ring_used[i] <= '0;
        ring_write_slot[i] <= '0;
      end else begin
        if (is_decided && (decide_admit || decide_resync_drop)) begin
          ring_sync[i] <= 1'b1;
          ring_next[i] <= decide_admit ? p2_seq_next : p2_seq;
        end
        if (is_decided && decide_admit)
          ring_used[i] <= used_released + decide_add;
        else
          ring_used[i] <= used_released;
        if (is_placed)
          ring_write_slot[i] <= following_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_read) begin
      status_sync <= 1'b0;
      status_next <= '0;
      status_used <= '0;
      for (int i = 0; i < CHANNELS; i++) begin
        if (status_index == 6'(i)) begin
          status_sync <= ring_sync[i];
          status_next <= ring_next[i];
          status_used <= ring_used[i];
        end
      end
    end
  end

  // read arbitration, rotating among engines each cycle
  logic [2:0]                  read_turn;
  logic [3:0][ENGINES-1:0]     macro_grant;
  logic [3:0]                  macro_read;
  logic [3:0][7:0]             macro_read_row;
  logic                        read_pending;

  // lowest requester at or above the turn, else the lowest below it
  always_comb begin
    macro_grant = '0;
    for (int m = 0; m < 4; m++) begin
      logic taken;
      taken = row_write[m];
      for (int e = 0; e < ENGINES; e++) begin
        if (!taken && read_valid[e] && (read_macro[e] == 2'(m)) && 3'(e) >= read_turn) begin
          macro_grant[m][e] = 1'b1;
          taken = 1'b1;
        end
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (!taken && read_valid[e] && (read_macro[e] == 2'(m)) && 3'(e) < read_turn) begin
          macro_grant[m][e] = 1'b1;
          taken = 1'b1;
        end
      end
    end
  end

  always_comb begin
    read_grant = '0;
    macro_read = '0;
    macro_read_row = '0;
    for (int m = 0; m < 4; m++) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (macro_grant[m][e]) begin
          read_grant[e] = 1'b1;
          macro_read[m] = 1'b1;
          macro_read_row[m] = macro_read_row[m] | read_row[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_turn <= '0;
      read_pending <= 1'b0;
    end else begin
      read_turn <= (int'(read_turn) == ENGINES - 1) ? 3'd0 : read_turn + 3'd1;
      read_pending <= |macro_read;
    end
  end

  // buffer macros, 16 bytes of each row in each
  logic [3:0]        bank_request;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_write_data;
  logic [3:0][127:0] bank_data;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      bank_request[m] = row_write[m] || macro_read[m];
      bank_address[m] = row_write[m] ? row_address : macro_read_row[m];
      bank_write_data[m] = write_data[BEAT_BITS-1 - 128*m -: 128];
    end
  end

  pws_sram_256x128 u_bank [3:0] (
    .clk(clk),
    .request(bank_request),
    .write(row_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_data)
  );

  always_ff @(posedge clk) begin
    read_data <= bank_data;
  end

  assign busy = in_packet || r1_valid || r2_fresh || rotated_valid || write_valid ||
                p1_valid || p2_valid || p3_valid || context_fresh || context_pending || (filler_count != '0) ||
                (event_valid != '0) || read_pending;

endmodule
