// Repacketizer engine with eight channels.
// A walker turns a channel's stream position into 16-byte buffer reads or filler at 8 bytes a
// cycle, and the data lands in the fill area in 8-byte units. Both staging areas are cut into four
// beat slots, and a packet takes one, two or all four of them by its payload size, so up to eight
// short packets wait at once, each with its own header and its own gap marker. A ring of eight
// entries keeps them in fill order: a landed packet moves to the same slots of the send area once
// those are free, and the send area is read out a beat at a time while the unit top puts the
// header in front.
module pws_repack_engine
  import pws_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  input  logic                 config_access,
  input  logic                 config_write,
  input  logic [7:0]           config_channel_select,
  input  logic [5:0]           config_register_select,
  input  logic [2:0]           config_channel,
  input  logic [2:0]           config_register,
  input  logic [31:0]          config_wdata,
  output logic [31:0]          config_rdata,
  input  logic                 clear_valid,

  output logic [7:0]           channel_enable,
  output logic [7:0][7:0]      channel_in_units,
  output logic [7:0][4:0]      channel_slots,
  output logic [7:0][7:0]      channel_base_row,

  input  logic                 event_valid,
  input  logic [7:0]           event_channel,
  input  logic [15:0]          event_range,
  input  logic [15:0]          event_filler,
  input  logic [11:0]          event_units,
  input  logic                 event_l,
  input  logic                 event_r,

  output logic                 read_valid,
  output logic [1:0]           read_macro,
  output logic [7:0]           read_row,
  input  logic                 read_grant,
  input  logic [3:0][127:0]    read_data,
  output logic                 release_valid,
  output logic [2:0]           release_channel,

  input  logic [31:0]          ts_now,

  output logic                 request_valid,
  output logic [2:0]           request_beats,
  output logic                 request_next_valid,
  output logic [2:0]           request_next_beats,
  input  logic                 marker_grant,

  output logic                 packet_valid,
  output logic                 packet_first,
  output logic                 packet_last,
  output logic [6:0]           packet_last_bytes,
  output logic [63:0]          packet_meta,
  output logic                 packet_rtp,
  output logic [159:0]         packet_header,
  output logic [BEAT_BITS-1:0] packet_window,
  input  logic                 packet_shift,

  output logic                 active
);

  typedef struct packed {
    logic [2:0] channel;
    logic [2:0] entry;
    logic       filler;
    logic [7:0] filler_byte;
    logic [1:0] macro;
    logic [7:0] row;
    logic       low_only;
    logic       two;
    logic [4:0] position;
    logic       slot_end;
    logic       fill_end;
  } operation_t;

  // channel registers
  logic [7:0]       ch_enable;
  logic [7:0]       ch_rtp;
  logic [7:0]       ch_seq_full;
  logic [7:0][7:0]  ch_filler;
  logic [7:0][6:0]  ch_pt;
  logic [7:0][19:0] ch_label;
  logic [7:0][15:0] ch_next_hop;
  logic [7:0][7:0]  ch_in_units;
  logic [7:0][5:0]  ch_out_units;
  logic [7:0][7:0]  ch_base_row;
  logic [7:0][4:0]  ch_slots;
  logic [7:0][31:0] ch_ssrc;
  logic [7:0][15:0] ch_tx_next;

  // In the RFC 4385 space a stored 0 is sent as 1, so that 0 never goes out as a number.
  logic [7:0][15:0] ch_tx_sent;

  for (genvar c = 0; c < 8; c++) begin : g_tx_sent
    assign ch_tx_sent[c] = {ch_tx_next[c][15:1], ch_tx_next[c][0] | ((ch_tx_next[c] == 16'd0) & ~ch_seq_full[c])};
  end

  // ring read side of each channel
  logic [7:0][15:0] ch_filler_slots;
  logic [7:0][3:0]  ch_read_slot;
  logic [7:0][6:0]  ch_read_offset;
  logic [7:0][7:0]  ch_read_row;
  logic [7:0][7:0]  ch_slot_row;
  logic [7:0][11:0] ch_available;
  logic [7:0]       ch_l;
  logic [7:0]       ch_r;
  logic [7:0]       ch_ready;

  // L and R of the latest admitted payload, for the control word. A clear leaves them,
  // because a fill whose last read is out still lands after it and keeps the old stream's bits.
  logic [7:0]       ch_last_l;
  logic [7:0]       ch_last_r;

  assign channel_enable = ch_enable;
  assign channel_in_units = ch_in_units;
  assign channel_slots = ch_slots;
  assign channel_base_row = ch_base_row;

  // a clear names its channel with the one-hot select of the register access
  function automatic logic cleared(input logic [2:0] channel, input logic valid,
                                   input logic [7:0] target);
    cleared = valid && target[channel];
  endfunction

  // beat slots of each channel's packet (0 one, 1 two, 2 all four) and its beats, kept in
  // registers a cycle behind the channel registers, long before a newly written channel fills
  logic [7:0][1:0] ch_width;
  logic [7:0][2:0] ch_out_beats;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      ch_width[c] <= (ch_out_units[c] <= 6'd8) ? 2'd0 : (ch_out_units[c] <= 6'd16) ? 2'd1 : 2'd2;
      ch_out_beats[c] <= 3'(((ch_rtp[c] ? 9'd19 : 9'd7) + {ch_out_units[c], 3'b000}) >> 6) + 3'd1;
    end
  end

  // walker
  logic        walk_active;
  logic [2:0]  walk_channel;
  logic [2:0]  walk_entry;
  logic [3:0]  walk_slot;
  logic [6:0]  walk_offset;
  logic [7:0]  walk_row;
  logic [7:0]  walk_slot_row;
  logic [5:0]  walk_remaining;
  logic [4:0]  walk_position;
  logic        walk_skip;
  logic [15:0] walk_filler_slots;
  logic [7:0]  walk_in_units;
  logic [4:0]  walk_slots;
  logic [7:0]  walk_base_row;

  // Six entries, so that the walker keeps going while row writes hold every macro. One
  // 256-byte incoming payload blocks reads for four cycles of its six, which leaves room for
  // two reads where the walker makes three, so each payload of a back-to-back run leaves the
  // queue one entry fuller. Four payloads back to back need six entries.
  localparam int QUEUE_DEPTH = 6;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  operation_t            queue [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] queue_count;
  operation_t  tag [3];
  logic [2:0]  tag_valid;

  logic        walk_kill;
  logic        emit;
  logic        walk_handover;
  logic [7:0]  units_left;
  logic        filler_now;
  logic        two;
  logic        slot_end;
  logic        fill_end;
  logic        row_cross;
  logic        last_slot;
  logic [3:0]  following_slot;
  logic [7:0]  following_slot_row;
  logic [6:0]  following_offset;
  logic [7:0]  following_row;
  operation_t  operation;

  assign walk_kill = cleared(walk_channel, clear_valid, config_channel_select);
  assign emit = walk_active && !walk_skip && (queue_count != COUNT_BITS'(QUEUE_DEPTH)) && !walk_kill;
  assign units_left = walk_in_units - {1'b0, walk_offset};
  assign filler_now = walk_filler_slots[walk_slot];
  assign two = (filler_now || !walk_offset[0]) && (units_left >= 8'd2) && (walk_remaining >= 6'd2);
  assign slot_end = two ? (units_left == 8'd2) : (units_left == 8'd1);
  assign fill_end = two ? (walk_remaining == 6'd2) : (walk_remaining == 6'd1);
  assign row_cross = two ? (walk_offset[2:1] == 2'd3) : (walk_offset[2:0] == 3'd7);
  assign last_slot = ({1'b0, walk_slot} + 5'd1 == walk_slots);
  assign following_slot = last_slot ? 4'd0 : walk_slot + 4'd1;
  assign following_slot_row = last_slot ? walk_base_row : walk_slot_row + 8'd1;
  assign following_offset = slot_end ? 7'd0 : walk_offset + (two ? 7'd2 : 7'd1);
  assign following_row = slot_end ? following_slot_row :
                         (row_cross ? walk_row + {3'b000, walk_slots} : walk_row);

  // A last op of one unit needs no skip cycle after it, so the next fill starts in its cycle.
  // One unit left means a single-unit op, so no arithmetic of the walker sits in front of start.
  assign walk_handover = emit && (walk_remaining == 6'd1);

  assign operation.channel = walk_channel;
  assign operation.entry = walk_entry;
  assign operation.filler = filler_now;
  assign operation.filler_byte = ch_filler[walk_channel];
  assign operation.macro = walk_offset[2:1];
  assign operation.row = walk_row;
  assign operation.low_only = walk_offset[0] && !filler_now;
  assign operation.two = two;
  assign operation.position = walk_position;
  assign operation.slot_end = slot_end;
  assign operation.fill_end = fill_end;

  // packet entries in fill order
  localparam int ENTRIES = 8;

  logic [3:0]              alloc_ptr;
  logic [3:0]              copy_ptr;
  logic [3:0]              mark_ptr;
  logic [3:0]              out_ptr;
  logic [3:0]              entry_count;
  logic [ENTRIES-1:0]      entry_used;
  logic [ENTRIES-1:0]      entry_assured;
  logic [ENTRIES-1:0]      entry_landed;
  logic [ENTRIES-1:0]      entry_dead;
  logic [ENTRIES-1:0][1:0] entry_base;
  logic [ENTRIES-1:0][3:0] entry_slots;
  logic [ENTRIES-1:0][2:0] entry_channel;
  logic [ENTRIES-1:0][2:0] entry_beats;
  logic [3:0]              fill_busy;

  // Fill slots of the entry that moves to the send area next, which later fills have already
  // claimed. They stay busy when that entry moves, because they now hold the later fills.
  logic [3:0]              through_claimed;
  logic [3:0]              send_busy;
  logic [1:0]              alloc_base;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++)
      entry_used[k] = {1'b0, 3'(k) - out_ptr[2:0]} < entry_count;
  end

  // fill start
  logic        start_room;
  logic [7:0]  start_candidates;
  logic        start;
  logic        pick_valid;
  logic [2:0]  pick_channel;
  logic        start_valid;
  logic [2:0]  start_channel;
  logic [1:0]  start_width;
  logic [2:0]  start_turn;
  logic [1:0]  start_base;
  logic [3:0]  start_slots;
  logic [1:0]  start_step;
  logic        start_same;
  logic        copy_open;
  logic        copy_through;
  logic [2:0]  copy_entry;
  logic [3:0]  copy_slots;

  // A two-slot packet starts at an even slot and a four-slot one at slot 0, so a slot may be
  // skipped for one round.
  always_comb begin
    case (start_width)
      2'd0: begin
        start_base = alloc_base;
        start_slots = 4'b0001 << alloc_base;
        start_step = 2'd1;
      end
      2'd1: begin
        start_base = {alloc_base[1] ^ alloc_base[0], 1'b0};
        start_slots = alloc_base[1] ^ alloc_base[0] ? 4'b1100 : 4'b0011;
        start_step = 2'd2;
      end
      default: begin
        start_base = 2'd0;
        start_slots = 4'b1111;
        start_step = 2'd0;
      end
    endcase
  end

  // A fill may also start on the slots of the next entry to move to the send area, once that
  // entry's send slots are free: its last op lands ahead of this fill's first, and it moves out
  // at the edge at which that first op is written.
  assign copy_through = copy_open && (entry_dead[copy_entry] || ((send_busy & copy_slots) == '0));
  assign start_room = ((fill_busy & start_slots & ~(copy_through ? (copy_slots & ~through_claimed) : 4'd0)) == '0) &&
                      !entry_count[3];
  assign start = start_valid && ch_ready[start_channel] && (!walk_active || walk_handover) && start_room &&
                 !clear_valid;
  assign start_same = walk_active && (walk_channel == start_channel);

  // The next channel is picked a cycle ahead: the lowest ready one at or above the turn,
  // else the lowest below it. Its ready bit is checked again at the start, because the
  // pick may predate the fill that used up its payload. The turn moves with a start in
  // this cycle, so that back-to-back starts still go round the channels.
  // Both picks, for the turn after a start in this cycle and for the turn as it stands, are
  // made from registers, and start only selects one of them, because start comes late.
  function automatic logic [2:0] pick_from(input logic [7:0] candidates, input logic [2:0] turn);
    logic [2:0] picked;
    picked = '0;
    for (int c = 7; c >= 0; c--) begin
      if (candidates[c] && 3'(c) < turn)
        picked = 3'(c);
    end
    for (int c = 7; c >= 0; c--) begin
      if (candidates[c] && 3'(c) >= turn)
        picked = 3'(c);
    end
    return picked;
  endfunction

  logic [2:0] pick_after_start;
  logic [2:0] pick_standing;

  always_comb begin
    start_candidates = ch_ready & ~(clear_valid ? config_channel_select : 8'd0);
    pick_valid = start_candidates != '0;
    pick_after_start = pick_from(start_candidates, start_channel + 3'd1);
    pick_standing = pick_from(start_candidates, start_turn);
    pick_channel = start ? pick_after_start : pick_standing;
  end

  always_ff @(posedge clk) begin
    if (reset)
      start_valid <= 1'b0;
    else
      start_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    start_channel <= pick_channel;
    start_width <= start ? ch_width[pick_after_start] : ch_width[pick_standing];
  end

  // Cycles that the walker has lost while a channel holds data: a cycle held on a full read
  // queue, and a cycle in which a fill could start but does not, because the staging slots or
  // the packet ring are taken or the pick has gone stale. Each is made up by a 16-byte op
  // without its skip cycle, so that the walker keeps 8 bytes a cycle on average over row
  // writes and staging waits. Writing the whole buffer takes 256 cycles of row writes, and
  // nine bits leave as much again for staging waits. Once no channel holds data and the walker
  // is idle, the engine has caught up with its input and the count starts again from zero, so
  // cycles lost where the start slots bind never speed up later traffic.
  logic [8:0] walk_lag;
  logic       walk_stall;
  logic       walk_start_lost;
  logic       walk_catch_up;

  assign walk_stall = walk_active && !walk_skip && !walk_kill && (queue_count == COUNT_BITS'(QUEUE_DEPTH));
  assign walk_start_lost = (!walk_active || walk_handover) && start_valid && (ch_ready != '0) && !start;
  assign walk_catch_up = emit && two && !fill_end && (walk_lag != '0);

  always_ff @(posedge clk) begin
    if (reset || (!walk_active && (ch_ready == '0)))
      walk_lag <= '0;
    else if ((walk_stall || walk_start_lost) && (walk_lag != '1))
      walk_lag <= walk_lag + 9'd1;
    else if (walk_catch_up)
      walk_lag <= walk_lag - 9'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      walk_skip <= 1'b0;
      start_turn <= '0;
    end else if (start) begin
      walk_active <= 1'b1;
      walk_skip <= 1'b0;
      start_turn <= start_channel + 3'd1;
    end else begin
      if (walk_kill || (emit && fill_end))
        walk_active <= 1'b0;
      walk_skip <= emit && two && !walk_catch_up;
    end
  end

  // A start that follows the same channel's last op takes the position that op leaves,
  // because the channel's read position is written at the same edge.
  always_ff @(posedge clk) begin
    if (start) begin
      walk_channel <= start_channel;
      walk_entry <= alloc_ptr[2:0];
      walk_slot <= start_same ? (slot_end ? following_slot : walk_slot) : ch_read_slot[start_channel];
      walk_offset <= start_same ? following_offset : ch_read_offset[start_channel];
      walk_row <= start_same ? following_row : ch_read_row[start_channel];
      walk_slot_row <= start_same ? (slot_end ? following_slot_row : walk_slot_row) : ch_slot_row[start_channel];
      walk_remaining <= ch_out_units[start_channel];
      walk_position <= {start_base, 3'b000};
      walk_filler_slots <= ch_filler_slots[start_channel];
      walk_in_units <= ch_in_units[start_channel];
      walk_slots <= ch_slots[start_channel];
      walk_base_row <= ch_base_row[start_channel];
    end else if (emit) begin
      walk_offset <= following_offset;
      walk_row <= following_row;
      walk_remaining <= walk_remaining - (two ? 6'd2 : 6'd1);
      walk_position <= walk_position + (two ? 5'd2 : 5'd1);
      if (slot_end) begin
        walk_slot <= following_slot;
        walk_slot_row <= following_slot_row;
      end
    end
  end

  // Operation queue; the head is the read request. An op of a channel that is cleared while it
  // waits is marked and leaves at the head without a read, so that the clear reaches each entry
  // on its own and no compaction sits behind the clear.
  logic                   pop;
  logic [QUEUE_DEPTH-1:0] queue_killed;
  operation_t             queue_next [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_killed_next;
  logic [COUNT_BITS-1:0]  queue_count_next;

  assign pop = (queue_count != '0) && (queue[0].filler || queue_killed[0] || read_grant);
  assign read_valid = (queue_count != '0) && !queue[0].filler && !queue_killed[0];
  assign read_macro = queue[0].macro;
  assign read_row = queue[0].row;

  always_comb begin
    logic [COUNT_BITS-1:0] kept_count;
    kept_count = queue_count - COUNT_BITS'(pop);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop && i + 1 < QUEUE_DEPTH) begin
        queue_next[i] = queue[i + 1];
        queue_killed_next[i] = queue_killed[i + 1] || cleared(queue[i + 1].channel, clear_valid, config_channel_select);
      end else if (pop) begin
        queue_next[i] = queue[i];
        queue_killed_next[i] = 1'b0;
      end else begin
        queue_next[i] = queue[i];
        queue_killed_next[i] = queue_killed[i] || cleared(queue[i].channel, clear_valid, config_channel_select);
      end
      if (emit && COUNT_BITS'(i) == kept_count) begin
        queue_next[i] = operation;
        queue_killed_next[i] = 1'b0;
      end
    end
    queue_count_next = kept_count + COUNT_BITS'(emit);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      queue_killed <= '0;
    end else begin
      queue_count <= queue_count_next;
      queue_killed <= queue_killed_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      queue[i] <= queue_next[i];
  end

  // Ops follow the buffer read latency, then land in the fill area. A clear no longer
  // stops an op once it has read the buffer, so a fill whose last read is out is
  // certain to finish and may ask for its gap.
  logic pop_kept;
  logic assure;

  assign pop_kept = pop && !queue_killed[0] && !cleared(queue[0].channel, clear_valid, config_channel_select);
  assign assure = pop_kept && queue[0].fill_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
      release_valid <= 1'b0;
    end else begin
      tag_valid[0] <= pop_kept;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
      release_valid <= pop_kept && queue[0].slot_end;
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= queue[0];
    tag[1] <= tag[0];
    tag[2] <= tag[1];
    release_channel <= queue[0].channel;
  end

  // fill area, 32 units of 8 bytes
  logic                 land;
  logic [127:0]         chunk;
  logic [63:0]          filler_word;
  logic [63:0]          first_unit;
  logic [63:0]          second_unit;
  logic [63:0]          lane_even;
  logic [63:0]          lane_odd;
  logic [31:0]          unit_enable;
  logic [31:0][63:0]    fill_unit;

  assign land = tag_valid[2];
  assign chunk = read_data[tag[2].macro];
  assign filler_word = {8{tag[2].filler_byte}};
  assign first_unit = tag[2].filler ? filler_word : (tag[2].low_only ? chunk[63:0] : chunk[127:64]);
  assign second_unit = tag[2].filler ? filler_word : chunk[63:0];
  assign lane_even = tag[2].position[0] ? second_unit : first_unit;
  assign lane_odd = tag[2].position[0] ? first_unit : second_unit;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      unit_enable[k] = land && ((5'(k) == tag[2].position) ||
                                (tag[2].two && (5'(k) == tag[2].position + 5'd1)));
    end
  end

  for (genvar k = 0; k < 32; k++) begin : u_unit
    logic        unit_clk;
    logic [63:0] unit_data;

    pws_clock_gate u_gate (
      .clk(clk),
      .enable(unit_enable[k]),
      .test_enable(test_enable),
      .gated_clk(unit_clk)
    );

    always_ff @(posedge unit_clk) begin
      unit_data <= (k % 2 == 0) ? lane_even : lane_odd;
    end

    assign fill_unit[k] = unit_data;
  end

  // Header values of each entry are taken when the fill's last read is granted. A clear after
  // that no longer discards the packet, so a disabling write that also changes the channel's
  // settings must not reach it, and its last ops still land three cycles later.
  logic       fill_done;
  logic [2:0] done_entry;
  logic [2:0] assure_channel;

  assign fill_done = land && tag[2].fill_end;
  assign done_entry = tag[2].entry;
  assign assure_channel = queue[0].channel;

  typedef struct packed {
    logic [8:0]  length;
    logic [15:0] seq;
    logic [31:0] time_stamp;
    logic        l;
    logic        r;
    logic [19:0] label;
    logic [6:0]  pt;
    logic [31:0] ssrc;
    logic        rtp;
    logic [15:0] next_hop;
  } header_t;

  header_t fill_header;
  header_t header [ENTRIES];

  assign fill_header = '{
    length: (ch_rtp[assure_channel] ? 9'd20 : 9'd8) + {ch_out_units[assure_channel], 3'b000},
    seq: ch_tx_sent[assure_channel],
    time_stamp: ts_now,
    l: ch_last_l[assure_channel],
    r: ch_last_r[assure_channel],
    label: ch_label[assure_channel],
    pt: ch_pt[assure_channel],
    ssrc: ch_ssrc[assure_channel],
    rtp: ch_rtp[assure_channel],
    next_hop: ch_next_hop[assure_channel]
  };

  for (genvar k = 0; k < ENTRIES; k++) begin : u_header
    logic    header_clk;
    header_t header_data;

    pws_clock_gate u_gate (
      .clk(clk),
      .enable(assure && (queue[0].entry == 3'(k))),
      .test_enable(test_enable),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_data <= fill_header;
    end

    assign header[k] = header_data;
  end

  // entry bookkeeping
  logic [2:0] mark_entry;
  logic [2:0] mark_following;
  logic [2:0] out_entry;
  logic       copy;
  logic       copy_skip;
  logic       mark_open;
  logic       mark_skip;
  logic       out_open;
  logic       out_skip;
  logic       send_done;

  assign copy_entry = copy_ptr[2:0];
  assign mark_entry = mark_ptr[2:0];
  assign mark_following = mark_ptr[2:0] + 3'd1;
  assign out_entry = out_ptr[2:0];

  // Entries pass to the send area in order, and an entry whose fill a clear stopped is passed
  // over by every pointer in turn.
  assign copy_open = copy_ptr != alloc_ptr;
  assign copy_slots = entry_slots[copy_entry];
  assign copy_skip = copy_open && entry_dead[copy_entry];
  assign copy = copy_open && !entry_dead[copy_entry] && entry_landed[copy_entry] &&
                ((send_busy & copy_slots) == '0);

  assign mark_open = mark_ptr != alloc_ptr;
  assign mark_skip = mark_open && entry_dead[mark_entry];
  assign request_valid = mark_open && entry_assured[mark_entry] && !entry_dead[mark_entry];
  assign request_beats = entry_beats[mark_entry];
  assign request_next_valid = request_valid && (mark_ptr + 4'd1 != alloc_ptr) &&
                              entry_assured[mark_following] && !entry_dead[mark_following];
  assign request_next_beats = entry_beats[mark_following];

  assign out_open = out_ptr != copy_ptr;
  assign out_skip = out_open && (out_ptr != mark_ptr) && entry_dead[out_entry];
  assign send_done = packet_shift && packet_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_ptr <= '0;
      copy_ptr <= '0;
      mark_ptr <= '0;
      out_ptr <= '0;
      alloc_base <= '0;
      entry_count <= '0;
      fill_busy <= '0;
      through_claimed <= '0;
      send_busy <= '0;
      entry_assured <= '0;
      entry_landed <= '0;
      entry_dead <= '0;
    end else begin
      if (start) begin
        alloc_ptr <= alloc_ptr + 4'd1;
        alloc_base <= start_base + start_step;
      end
      if (copy || copy_skip)
        copy_ptr <= copy_ptr + 4'd1;
      if (marker_grant || mark_skip)
        mark_ptr <= mark_ptr + 4'd1;
      if (send_done || out_skip)
        out_ptr <= out_ptr + 4'd1;
      entry_count <= entry_count + 4'(start) - 4'(send_done || out_skip);

      fill_busy <= (fill_busy & ~((copy || copy_skip) ? (copy_slots & ~through_claimed) : 4'd0)) |
                   (start ? start_slots : 4'd0);
      if (copy || copy_skip)
        through_claimed <= '0;
      else if (start && copy_through)
        through_claimed <= through_claimed | (start_slots & copy_slots);
      send_busy <= (send_busy & ~(send_done ? entry_slots[out_entry] : 4'd0)) | (copy ? copy_slots : 4'd0);

      for (int k = 0; k < ENTRIES; k++) begin
        if (start && alloc_ptr[2:0] == 3'(k)) begin
          entry_assured[k] <= 1'b0;
          entry_landed[k] <= 1'b0;
          entry_dead[k] <= 1'b0;
        end else begin
          if (assure && queue[0].entry == 3'(k))
            entry_assured[k] <= 1'b1;
          if (fill_done && done_entry == 3'(k))
            entry_landed[k] <= 1'b1;
          if (entry_used[k] && !entry_assured[k] &&
              cleared(entry_channel[k], clear_valid, config_channel_select))
            entry_dead[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (start && alloc_ptr[2:0] == 3'(k)) begin
        entry_base[k] <= start_base;
        entry_slots[k] <= start_slots;
        entry_channel[k] <= start_channel;
        entry_beats[k] <= ch_out_beats[start_channel];
      end
    end
  end

  // send area, four slots of one payload beat each
  logic [3:0][511:0] send_data;

  // The send area holds the payload inverted. The kit's flops have only an inverted
  // output, so this saves an inverter per bit on the copy and on the beat select.
  for (genvar j = 0; j < 4; j++) begin : u_send
    logic         send_clk;
    logic [511:0] slot_data;

    pws_clock_gate u_gate (
      .clk(clk),
      .enable(copy && copy_slots[j]),
      .test_enable(test_enable),
      .gated_clk(send_clk)
    );

    always_ff @(posedge send_clk) begin
      slot_data <= ~{fill_unit[8*j], fill_unit[8*j + 1], fill_unit[8*j + 2], fill_unit[8*j + 3],
                     fill_unit[8*j + 4], fill_unit[8*j + 5], fill_unit[8*j + 6], fill_unit[8*j + 7]};
    end

    assign send_data[j] = slot_data;
  end

  // Head packet, the oldest entry in the send area. Its header and window index are registered a
  // cycle behind the pointer, because the select of eight headers in front of the output register
  // was the slice's latest path. The unit top loads the first beat of a packet two cycles after the
  // last beat of the one before at the earliest, and the head is held invalid for the cycle after
  // the pointer moves, so the registers are always up to date when a beat is taken.
  header_t     out_header;
  logic        out_moved;
  logic [2:0]  head_beat;
  logic [2:0]  head_beat_next;
  logic [8:0]  length_less;
  logic [2:0]  window_index;
  logic [31:0] label_entry;
  logic [31:0] control_word;
  logic [95:0] rtp_header;

  assign head_beat_next = packet_shift ? (packet_last ? 3'd0 : head_beat + 3'd1) : head_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_beat <= '0;
      out_moved <= 1'b0;
    end else begin
      head_beat <= head_beat_next;
      out_moved <= send_done || out_skip;
    end
  end

  always_ff @(posedge clk) begin
    out_header <= header[out_entry];
    window_index <= {1'b0, entry_base[out_entry]} + head_beat_next;
  end

  assign length_less = out_header.length - 9'd1;
  assign label_entry = {out_header.label, 3'b000, 1'b1, 8'hff};
  assign control_word = {4'b0000, out_header.l, out_header.r, 2'b00, 2'b00, 6'b000000, out_header.seq};
  assign rtp_header = {8'h80, 1'b0, out_header.pt, out_header.seq, out_header.time_stamp, out_header.ssrc};

  assign packet_valid = out_open && !entry_dead[out_entry] && !out_moved;
  assign packet_first = (head_beat == 3'd0);
  assign packet_last = (head_beat == length_less[8:6]);
  assign packet_last_bytes = {1'b0, length_less[5:0]} + 7'd1;
  assign packet_meta = {24'd0, out_header.next_hop, 5'd0, out_header.length, 4'd0, 6'd0};
  assign packet_rtp = out_header.rtp;
  assign packet_header = {label_entry, control_word, rtp_header};

  // A beat past the packet's own slots carries only the tail of the one before, so its window
  // is a don't-care, and the fifth beat of a 276-byte packet gets zeros.
  always_comb begin
    case (window_index)
      3'd0: packet_window = ~send_data[0];
      3'd1: packet_window = ~send_data[1];
      3'd2: packet_window = ~send_data[2];
      3'd3: packet_window = ~send_data[3];
      default: packet_window = '0;
    endcase
  end

  // An event's payload count is added a cycle after its filler bits, from local flops,
  // so a fill can never start on slots whose kind is not yet known.
  logic        count_valid;
  logic [7:0]  count_channel;
  logic [11:0] count_units;

  always_ff @(posedge clk) begin
    if (reset)
      count_valid <= 1'b0;
    else
      count_valid <= event_valid && !(clear_valid && config_channel_select == event_channel);
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      count_channel <= event_channel;
      count_units <= event_units;
    end
  end

  // channel updates; a clear comes last and wins
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      logic [11:0] added;
      logic [11:0] kept_sum;
      logic [11:0] taken_sum;
      added = (count_valid && count_channel[c]) ? count_units : 12'd0;
      kept_sum = ch_available[c] + added;
      taken_sum = ch_available[c] + added - {6'd0, ch_out_units[c]};
      if (reset) begin
        ch_enable[c] <= 1'b0;
        ch_rtp[c] <= 1'b0;
        ch_seq_full[c] <= 1'b0;
        ch_filler[c] <= '0;
        ch_pt[c] <= '0;
        ch_label[c] <= '0;
        ch_next_hop[c] <= '0;
        ch_in_units[c] <= '0;
        ch_out_units[c] <= '0;
        ch_base_row[c] <= '0;
        ch_slots[c] <= '0;
        ch_ssrc[c] <= '0;
        ch_tx_next[c] <= '0;
        ch_filler_slots[c] <= '0;
        ch_read_slot[c] <= '0;
        ch_read_offset[c] <= '0;
        ch_read_row[c] <= '0;
        ch_slot_row[c] <= '0;
        ch_available[c] <= '0;
        ch_l[c] <= 1'b0;
        ch_r[c] <= 1'b0;
        ch_last_l[c] <= 1'b0;
        ch_last_r[c] <= 1'b0;
        ch_ready[c] <= 1'b0;
      end else begin
        // A start on the channel in this cycle is taken off only at this edge, so the next
        // start right behind it must find two packets' worth.
        ch_ready[c] <= ch_enable[c] && (ch_out_units[c] != '0) &&
                       ((start && start_channel == 3'(c)) ? (ch_available[c] >= {5'd0, ch_out_units[c], 1'b0}) :
                                                            (ch_available[c] >= {6'd0, ch_out_units[c]}));
        ch_available[c] <= (start && start_channel == 3'(c)) ? taken_sum : kept_sum;

        if (event_valid && event_channel[c]) begin
          ch_filler_slots[c] <= (ch_filler_slots[c] & ~event_range) | event_filler;
          ch_l[c] <= event_l;
          ch_r[c] <= event_r;
          ch_last_l[c] <= event_l;
          ch_last_r[c] <= event_r;
        end

        if (emit && fill_end && walk_channel == 3'(c)) begin
          ch_read_slot[c] <= slot_end ? following_slot : walk_slot;
          ch_read_offset[c] <= following_offset;
          ch_read_row[c] <= following_row;
          ch_slot_row[c] <= slot_end ? following_slot_row : walk_slot_row;
        end

        if (assure && assure_channel == 3'(c))
          ch_tx_next[c] <= seq_next(ch_tx_sent[c], ch_seq_full[c]);

        if (config_write && config_channel_select[c]) begin
          if (config_register_select[0]) begin
            ch_enable[c] <= config_wdata[0];
            ch_rtp[c] <= config_wdata[1];
            ch_seq_full[c] <= config_wdata[2];
            ch_filler[c] <= config_wdata[15:8];
            ch_pt[c] <= config_wdata[22:16];
          end
          if (config_register_select[1])
            ch_label[c] <= config_wdata[19:0];
          if (config_register_select[2])
            ch_next_hop[c] <= config_wdata[15:0];
          if (config_register_select[3]) begin
            ch_in_units[c] <= config_wdata[7:0];
            ch_out_units[c] <= config_wdata[13:8];
            ch_base_row[c] <= config_wdata[23:16];
            ch_slots[c] <= config_wdata[28:24];
          end
          if (config_register_select[4])
            ch_ssrc[c] <= config_wdata;
          if (config_register_select[5])
            ch_tx_next[c] <= config_wdata[15:0];
        end

        if (clear_valid && config_channel_select[c]) begin
          ch_filler_slots[c] <= '0;
          ch_read_slot[c] <= '0;
          ch_read_offset[c] <= '0;
          ch_read_row[c] <= ch_base_row[c];
          ch_slot_row[c] <= ch_base_row[c];
          ch_available[c] <= '0;
          ch_l[c] <= 1'b0;
          ch_r[c] <= 1'b0;
          ch_ready[c] <= 1'b0;
        end
      end
    end
  end

  // register read, registered here; the buffer adds the receive side of CH_SEQ and CH_STATUS
  logic [31:0] read_value;

  always_comb begin
    case (config_register)
      3'd0: read_value = {9'd0, ch_pt[config_channel], ch_filler[config_channel], 5'd0,
                            ch_seq_full[config_channel], ch_rtp[config_channel],
                            ch_enable[config_channel]};
      3'd1: read_value = {12'd0, ch_label[config_channel]};
      3'd2: read_value = {16'd0, ch_next_hop[config_channel]};
      3'd3: read_value = {3'd0, ch_slots[config_channel], ch_base_row[config_channel], 2'd0,
                            ch_out_units[config_channel], ch_in_units[config_channel]};
      3'd4: read_value = ch_ssrc[config_channel];
      3'd5: read_value = {16'd0, ch_tx_next[config_channel]};
      3'd6: read_value = {29'd0, ch_r[config_channel], ch_l[config_channel], 1'b0};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (config_access)
      config_rdata <= read_value;
  end

  assign active = walk_active || (ch_ready != '0) || start_valid || count_valid || (queue_count != '0) || (tag_valid != '0) ||
                  release_valid || (alloc_ptr != out_ptr);

endmodule
