// Repacketizer engine with eight channels.
// A walker turns a channel's stream position into 16-byte buffer reads or filler at
// 8 bytes a cycle, and the data lands in the fill area in 8-byte units. A finished fill
// moves with its header to the send area, which is read out a beat at a time while the
// unit top puts the header in front. Both areas' packets may hold gap markers, so the
// next fill goes on while a finished packet waits for its gap.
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

  output logic                 packet_valid,
  output logic [2:0]           packet_beats,
  output logic                 waiting_valid,
  output logic [2:0]           waiting_beats,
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
    logic       filler;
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

  // walker
  logic        walk_active;
  logic [2:0]  walk_channel;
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

  // Four entries, so that the walker keeps going while row writes hold every macro. One
  // 256-byte incoming payload blocks reads for four cycles, and two back to back block them
  // for four, leave two free and block four more. With two entries the walker lost two cycles
  // at each payload, and with three it lost two at each pair.
  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  operation_t            queue [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] queue_count;
  operation_t  tag [3];
  logic [2:0]  tag_valid;

  logic        walk_kill;
  logic        emit;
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

  assign operation.channel = walk_channel;
  assign operation.filler = filler_now;
  assign operation.macro = walk_offset[2:1];
  assign operation.row = walk_row;
  assign operation.low_only = walk_offset[0] && !filler_now;
  assign operation.two = two;
  assign operation.position = walk_position;
  assign operation.slot_end = slot_end;
  assign operation.fill_end = fill_end;

  // fill start
  logic [QUEUE_DEPTH+2:0] landing_ends;
  logic        landing_any;
  logic        landing_two;
  logic        fill_area_full;
  logic        send_valid;
  logic        start_room;
  logic [7:0]  start_candidates;
  logic        start;
  logic        pick_valid;
  logic [2:0]  pick_channel;
  logic        start_valid;
  logic [2:0]  start_channel;
  logic [2:0]  start_turn;

  // last operations of earlier fills that are still on their way to the fill area
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      landing_ends[i] = (COUNT_BITS'(i) < queue_count) && queue[i].fill_end;
    for (int i = 0; i < 3; i++)
      landing_ends[QUEUE_DEPTH + i] = tag_valid[i] && tag[i].fill_end;
    landing_any = landing_ends != '0;
    landing_two = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH + 3; i++) begin
      for (int j = i + 1; j < QUEUE_DEPTH + 3; j++)
        landing_two = landing_two || (landing_ends[i] && landing_ends[j]);
    end
  end

  // A fill may start while an earlier one still lands only if the send area is free,
  // because that earlier fill must move out of the fill area before this one writes.
  assign start_room = landing_any ? (!landing_two && !fill_area_full && !send_valid) :
                                    (!fill_area_full || !send_valid);

  // The next channel is picked a cycle ahead: the lowest ready one at or above the turn,
  // else the lowest below it. Its ready bit is checked again at the start, because the
  // pick may predate the fill that used up its payload.
  always_comb begin
    start_candidates = ch_ready & ~(clear_valid ? config_channel_select : 8'd0);
    pick_valid = start_candidates != '0;
    pick_channel = '0;
    for (int c = 7; c >= 0; c--) begin
      if (start_candidates[c] && 3'(c) < start_turn)
        pick_channel = 3'(c);
    end
    for (int c = 7; c >= 0; c--) begin
      if (start_candidates[c] && 3'(c) >= start_turn)
        pick_channel = 3'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      start_valid <= 1'b0;
    else
      start_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    start_channel <= pick_channel;
  end

  assign start = start_valid && ch_ready[start_channel] && !walk_active && start_room && !clear_valid;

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
      walk_skip <= emit && two;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_channel <= start_channel;
      walk_slot <= ch_read_slot[start_channel];
      walk_offset <= ch_read_offset[start_channel];
      walk_row <= ch_read_row[start_channel];
      walk_slot_row <= ch_slot_row[start_channel];
      walk_remaining <= ch_out_units[start_channel];
      walk_position <= '0;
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

  // operation queue; the head is the read request
  logic       pop;
  operation_t            queue_next [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] queue_count_next;

  assign pop = (queue_count != '0) && (queue[0].filler || read_grant);
  assign read_valid = (queue_count != '0) && !queue[0].filler;
  assign read_macro = queue[0].macro;
  assign read_row = queue[0].row;

  always_comb begin
    operation_t            kept [QUEUE_DEPTH + 1];
    logic [COUNT_BITS-1:0] count;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      kept[i] = queue[i];
    kept[QUEUE_DEPTH] = operation;
    count = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (COUNT_BITS'(i) < queue_count && !(pop && i == 0) &&
          !cleared(queue[i].channel, clear_valid, config_channel_select)) begin
        kept[count] = queue[i];
        count = count + 1'b1;
      end
    end
    if (emit) begin
      kept[count] = operation;
      count = count + 1'b1;
    end
    for (int i = 0; i < QUEUE_DEPTH; i++)
      queue_next[i] = kept[i];
    queue_count_next = count;
  end

  always_ff @(posedge clk) begin
    if (reset)
      queue_count <= '0;
    else
      queue_count <= queue_count_next;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      queue[i] <= queue_next[i];
  end

  // Ops follow the buffer read latency, then land in the fill area. A clear no longer
  // stops an op once it has read the buffer, so a fill whose last read is out is
  // certain to finish and may ask for its gap.
  logic pop_kept;

  assign pop_kept = pop && !cleared(queue[0].channel, clear_valid, config_channel_select);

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
  assign filler_word = {8{ch_filler[tag[2].channel]}};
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

  // header values taken when the fill ends
  logic        fill_done;
  logic        copy;
  logic [8:0]  fill_length;
  logic [15:0] fill_seq;
  logic [31:0] fill_time;
  logic        fill_l;
  logic        fill_r;
  logic [19:0] fill_label;
  logic [6:0]  fill_pt;
  logic [31:0] fill_ssrc;
  logic        fill_rtp;
  logic [15:0] fill_next_hop;

  assign fill_done = land && tag[2].fill_end;
  assign copy = fill_area_full && !send_valid;

  always_ff @(posedge clk) begin
    if (reset)
      fill_area_full <= 1'b0;
    else
      fill_area_full <= (fill_area_full && !copy) || fill_done;
  end

  always_ff @(posedge clk) begin
    if (fill_done) begin
      fill_length <= (ch_rtp[tag[2].channel] ? 9'd20 : 9'd8) + {ch_out_units[tag[2].channel], 3'b000};
      fill_seq <= ch_tx_next[tag[2].channel];
      fill_time <= ts_now;
      fill_l <= ch_last_l[tag[2].channel];
      fill_r <= ch_last_r[tag[2].channel];
      fill_label <= ch_label[tag[2].channel];
      fill_pt <= ch_pt[tag[2].channel];
      fill_ssrc <= ch_ssrc[tag[2].channel];
      fill_rtp <= ch_rtp[tag[2].channel];
      fill_next_hop <= ch_next_hop[tag[2].channel];
    end
  end

  // send area: the payload, read out a beat at a time
  logic [31:0]   label_entry;
  logic [31:0]   control_word;
  logic [95:0]   rtp_header;
  logic [2047:0] payload;
  logic          copy_rtp;
  logic [8:0]    length_less;
  logic [2047:0] send_data;
  logic          send_clk;
  logic [2:0]    send_left;
  logic [2:0]    send_beat;

  assign label_entry = {fill_label, 3'b000, 1'b1, 8'hff};
  assign control_word = {4'b0000, fill_l, fill_r, 2'b00, 2'b00, 6'b000000, fill_seq};
  assign rtp_header = {8'h80, 1'b0, fill_pt, fill_seq, fill_time, fill_ssrc};
  assign copy_rtp = fill_rtp;
  assign length_less = fill_length - 9'd1;

  always_comb begin
    for (int k = 0; k < 32; k++)
      payload[2047 - 64*k -: 64] = fill_unit[k];
  end

  pws_clock_gate u_send_gate (
    .clk(clk),
    .enable(copy),
    .test_enable(test_enable),
    .gated_clk(send_clk)
  );

  // The send area holds the payload inverted. The kit's flops have only an inverted
  // output, so this saves an inverter per bit on the copy and on the beat select.
  always_ff @(posedge send_clk) begin
    send_data <= ~payload;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      send_valid <= 1'b0;
    end else if (copy) begin
      send_valid <= 1'b1;
    end else if (packet_shift && send_left == 3'd1) begin
      send_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      send_left <= length_less[8:6] + 3'd1;
      send_beat <= '0;
      packet_beats <= length_less[8:6] + 3'd1;
      packet_first <= 1'b1;
      packet_last_bytes <= {1'b0, length_less[5:0]} + 7'd1;
      packet_meta <= {24'd0, fill_next_hop, 5'd0, fill_length, 4'd0, 6'd0};
      packet_rtp <= copy_rtp;
      packet_header <= {label_entry, control_word, rtp_header};
    end else if (packet_shift) begin
      send_left <= send_left - 3'd1;
      send_beat <= send_beat + 3'd1;
      packet_first <= 1'b0;
    end
  end

  // A fill may ask for its gap once its last read is out, while the send area is still
  // taken, because it lands within three cycles and its marker takes longer to come back.
  // With two fills landing, the older one (later stage) is the one to be marked.
  logic       landing_last;
  logic [2:0] landing_channel;
  logic [2:0] landing_beats;

  always_comb begin
    landing_last = 1'b0;
    landing_channel = tag[0].channel;
    for (int i = 0; i < 3; i++) begin
      if (tag_valid[i] && tag[i].fill_end) begin
        landing_last = 1'b1;
        landing_channel = tag[i].channel;
      end
    end
  end

  // Beats of each channel's outgoing packet, kept in registers so that the gap request
  // only selects one. They follow the channel registers a cycle later, long before a fill
  // of a newly written channel can land.
  logic [7:0][2:0] ch_out_beats;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      ch_out_beats[c] <= 3'(((ch_rtp[c] ? 9'd19 : 9'd7) + {ch_out_units[c], 3'b000}) >> 6) + 3'd1;
    end
  end

  assign landing_beats = ch_out_beats[landing_channel];
  assign waiting_valid = fill_area_full || landing_last;
  assign waiting_beats = fill_area_full ? length_less[8:6] + 3'd1 : landing_beats;
  assign packet_valid = send_valid;
  assign packet_last = (send_left == 3'd1);
  // the fifth beat of a 276-byte packet carries only the tail of the fourth
  always_comb begin
    case (send_beat)
      3'd0: packet_window = ~send_data[2047 -: BEAT_BITS];
      3'd1: packet_window = ~send_data[1535 -: BEAT_BITS];
      3'd2: packet_window = ~send_data[1023 -: BEAT_BITS];
      3'd3: packet_window = ~send_data[511 -: BEAT_BITS];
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
        ch_ready[c] <= ch_enable[c] && (ch_out_units[c] != '0) &&
                       (ch_available[c] >= {6'd0, ch_out_units[c]});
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

        if (fill_done && tag[2].channel == 3'(c))
          ch_tx_next[c] <= seq_next(ch_tx_next[c], ch_seq_full[c]);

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
                  release_valid || fill_area_full || send_valid;

endmodule
