// Segment-context stage (S5 to S8): static context and mutable state of each segment.
// The label lookup's index reads both tables on an even edge, and in S7 we select the bank, take
// the pending write instead when the op ahead writes the same index, and compare the received
// sequence number. In S8 we decide the drop, build the new mutable word (the pending write, which
// lands on the next odd edge) and register the descriptor. Host static accesses use the odd
// edges, and the host slot makes its masked write through the same pipeline.
module pws_context
  import pws_pkg::*;
(
  input  logic         clk_context,
  input  logic         core_reset,
  input  logic         slot_phase,

  // lookup stages
  input  logic         s3_valid,
  input  op_t          s4_op,
  input  logic         s4_hit,
  input  logic [11:0]  s4_index,
  input  op_t          s5_op,
  input  logic         s5_hit,
  input  logic         s5_label_parity_error,
  input  logic [11:0]  s5_index,
  input  logic [15:0]  s5_seq,
  input  logic         s5_l_bit,
  input  logic         s5_r_bit,
  input  logic         s5_malformed,
  input  logic         s5_ttl_expired,
  input  logic         s5_short_cw,
  input  logic         s5_short_rtp,
  input  logic [5:0]   s5_label_offset,
  input  logic [3:0]   s5_label_space,
  input  logic [13:0]  s5_length,
  input  logic [23:0]  s5_tag,
  input  logic [13:0]  s5_room,

  // host static port
  input  logic         st_host_req,
  input  logic         st_host_write,
  input  logic [11:0]  st_host_index,
  input  logic [77:0]  st_host_wdata,
  output logic         st_host_done,
  output logic [77:0]  st_host_rdata,

  // host slot
  input  logic         mu_host_write,
  input  logic [38:0]  mu_host_wdata,
  input  logic [38:0]  mu_host_wmask,
  input  logic         mu_host_parity_flip,
  output logic         mu_host_done,
  output logic [38:0]  mu_host_rdata,

  output logic         desc_valid,
  output descriptor_t  desc,
  output logic         count_seq_gap,
  output logic         parity_error,
  output logic         busy_context
);

  op_t         s6_op;
  op_t         s7_op;
  logic [11:0] s7_index;
  logic        pending_valid;
  logic [38:0] pending_word;
  logic        write_enable;
  logic [38:0] new_word;

  // S5 table reads
  logic packet_read;
  logic mutable_read;

  assign packet_read = (s4_op == OP_PACKET) & s4_hit;
  assign mutable_read = packet_read | (s4_op == OP_HOST);

  // host static access, registered on an even edge so that the macros latch it on an odd one
  logic host_start;
  logic host_busy;
  logic host_latched;
  logic host_bank;

  assign host_start = st_host_req & ~host_busy & ~slot_phase;

  always_ff @(posedge clk_context) begin
    if (core_reset) begin
      host_busy <= 1'b0;
      host_latched <= 1'b0;
      st_host_done <= 1'b0;
    end else begin
      host_busy <= host_start | (host_busy & ~host_latched);
      host_latched <= host_busy & ~host_latched;
      st_host_done <= host_latched;
    end
  end

  always_ff @(posedge clk_context) begin
    if (host_start) begin
      host_bank <= st_host_index[11];
    end
  end

  // static context, u_static[0..3] = bank 0 lo, bank 0 hi, bank 1 lo, bank 1 hi
  logic [3:0]        static_request;
  logic [3:0][10:0]  static_address;
  logic [3:0][38:0]  static_write_data;
  logic [3:0][38:0]  static_read_data;
  logic [10:0]       static_row;

  assign static_row = slot_phase ? s4_index[10:0] : st_host_index[10:0];

  for (genvar half = 0; half < 4; half++) begin : g_static_port
    localparam bit BANK = 1'(half / 2);
    localparam bit HIGH = 1'(half % 2);

    assign static_request[half] = (packet_read & (s4_index[11] == BANK)) |
                                  (host_start & (st_host_index[11] == BANK));
    assign static_address[half] = static_row;
    assign static_write_data[half] = HIGH ? st_host_wdata[77:39] : st_host_wdata[38:0];
  end

  pws_sram_2048x39 u_static [3:0] (
    .clk(clk_context),
    .request(static_request),
    .write(host_start & st_host_write),
    .address(static_address),
    .write_data(static_write_data),
    .read_data(static_read_data)
  );

  always_ff @(posedge clk_context) begin
    if (host_latched) begin
      st_host_rdata <= host_bank ? {static_read_data[3], static_read_data[2]}
                                 : {static_read_data[1], static_read_data[0]};
    end
  end

  // mutable state, reads registered on odd edges and pending writes on even edges
  logic [1:0]        mutable_request;
  logic [1:0][10:0]  mutable_address;
  logic [1:0][38:0]  mutable_write_data;
  logic [1:0][38:0]  mutable_read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_mutable_port
    assign mutable_request[bank] = (mutable_read & (s4_index[11] == bank)) |
                                   (write_enable & (s7_index[11] == bank));
    assign mutable_address[bank] = slot_phase ? s4_index[10:0] : s7_index[10:0];
    assign mutable_write_data[bank] = new_word;
  end

  pws_sram_2048x39 u_mutable [1:0] (
    .clk(clk_context),
    .request(mutable_request),
    .write(write_enable),
    .address(mutable_address),
    .write_data(mutable_write_data),
    .read_data(mutable_read_data)
  );

  // S6 index compare with the op ahead, received number prepared
  logic        s6_static_read;
  logic        s6_mutable_read;
  logic        s6_same_index;
  logic [11:0] s6_index;
  logic        s6_label_parity_error;
  logic [15:0] s6_seq;
  logic [15:0] s6_seq_plus1;
  logic        s6_seq_plus1_parity;
  logic        s6_seq_ones;
  logic        s6_seq_zero;
  logic        s6_seq_one;
  logic        s6_seq_far;
  logic        s6_l_bit;
  logic        s6_r_bit;
  logic        s6_malformed;
  logic        s6_ttl_expired;
  logic        s6_short_cw;
  logic        s6_short_rtp;
  logic [5:0]  s6_label_offset;
  logic [3:0]  s6_label_space;
  logic [13:0] s6_length;
  logic [23:0] s6_tag;
  logic [13:0] s6_room;

  always_ff @(posedge clk_context) begin
    if (core_reset) begin
      s6_op <= OP_IDLE;
      s6_static_read <= 1'b0;
      s6_mutable_read <= 1'b0;
    end else begin
      s6_op <= s5_op;
      s6_static_read <= (s5_op == OP_PACKET) & s5_hit;
      s6_mutable_read <= ((s5_op == OP_PACKET) & s5_hit) | (s5_op == OP_HOST);
    end
  end

  always_ff @(posedge clk_context) begin
    s6_same_index <= (s5_index == s7_index);
    s6_index <= s5_index;
    s6_label_parity_error <= s5_label_parity_error;
    s6_seq <= s5_seq;
    s6_seq_plus1 <= s5_seq + 16'd1;
    s6_seq_plus1_parity <= ^(s5_seq + 16'd1);
    s6_seq_ones <= &s5_seq;
    s6_seq_zero <= (s5_seq == 16'd0);
    s6_seq_one <= (s5_seq == 16'd1);
    s6_seq_far <= (s5_seq > 16'h8000);
    s6_l_bit <= s5_l_bit;
    s6_r_bit <= s5_r_bit;
    s6_malformed <= s5_malformed;
    s6_ttl_expired <= s5_ttl_expired;
    s6_short_cw <= s5_short_cw;
    s6_short_rtp <= s5_short_rtp;
    s6_label_offset <= s5_label_offset;
    s6_label_space <= s5_label_space;
    s6_length <= s5_length;
    s6_tag <= s5_tag;
    s6_room <= s5_room;
  end

  // S7 bank select and bypass in one AND-OR level. The selects come from registers, so only the
  // macro data is late, and an unread bank selects nothing, which keeps its X out of the pipe.
  logic        bypass;
  logic        take_pending;
  logic        take_bank0;
  logic        take_bank1;
  logic [38:0] old_word;
  logic [38:0] static_low_word;
  logic [38:0] static_high_word;

  assign bypass = s6_same_index & pending_valid;
  assign take_pending = s6_mutable_read & bypass;
  assign take_bank0 = s6_mutable_read & ~bypass & ~s6_index[11];
  assign take_bank1 = s6_mutable_read & ~bypass & s6_index[11];

  assign old_word = ({39{take_pending}} & pending_word) |
                    ({39{take_bank0}} & mutable_read_data[0]) |
                    ({39{take_bank1}} & mutable_read_data[1]);

  assign static_low_word = ({39{s6_static_read & ~s6_index[11]}} & static_read_data[0]) |
                           ({39{s6_static_read & s6_index[11]}} & static_read_data[2]);
  assign static_high_word = ({39{s6_static_read & ~s6_index[11]}} & static_read_data[1]) |
                            ({39{s6_static_read & s6_index[11]}} & static_read_data[3]);

  // Sequence compare without a full subtract. Bit 15 of s - e is the late flag of the full
  // space. In the RFC space a wrap (s < e) takes one step off d, so d = 32768 there is ahead.
  mutable_t    old_state;
  logic [15:0] received;
  logic        distance_zero;
  logic        late_full;
  logic        late_rfc;

  // The compare runs on the pending word and on the macro word side by side, and the bypass
  // picks one result, so the bypass select does not fan out ahead of the compare. The field
  // rx_expected is bits 15:0 of the word.
  logic [15:0] pending_expected;
  logic [15:0] macro_expected;
  logic [2:0]  pending_compare;
  logic [2:0]  macro_compare;

  function automatic logic [2:0] sequence_compare(input logic [15:0] seq, input logic [15:0] expected);
    logic less;
    logic equal;
    logic late;
    less = seq[14:0] < expected[14:0];
    equal = seq[14:0] == expected[14:0];
    late = seq[15] ^ expected[15] ^ less;
    sequence_compare = {equal & (seq[15] == expected[15]), late, late & ~(expected[15] & ~seq[15] & equal)};
  endfunction

  assign old_state = old_word;
  assign received = s6_seq;
  assign pending_expected = pending_word[15:0];
  assign macro_expected = ({16{s6_mutable_read & ~s6_index[11]}} & mutable_read_data[0][15:0]) |
                          ({16{s6_mutable_read & s6_index[11]}} & mutable_read_data[1][15:0]);
  assign pending_compare = sequence_compare(received, pending_expected);
  assign macro_compare = sequence_compare(received, macro_expected);
  assign {distance_zero, late_full, late_rfc} = bypass ? pending_compare : macro_compare;

  // An increment flips bits 0 to t of tx_next, t being its count of trailing ones. Of these, bits 3
  // and up lie in the upper parity half, an odd number of them when t is odd and at least 3, or
  // when all 16 bits flip. The carries are the incrementer's own.
  logic tx_high_flip;
  logic tx_carry;

  always_comb begin
    tx_high_flip = 1'b0;
    tx_carry = 1'b1;
    for (int t = 0; t < 16; t++) begin
      if ((t >= 3) && (t % 2 == 1)) begin
        tx_high_flip = tx_high_flip | (tx_carry & ~old_state.tx_next[t]);
      end
      tx_carry = tx_carry & old_state.tx_next[t];
    end
    tx_high_flip = tx_high_flip | tx_carry;
  end

  // S7 registers
  logic        s7_static_read;
  logic        s7_label_parity_error;
  mutable_t    s7_old;
  static_lo_t  s7_static_low;
  static_hi_t  s7_static_high;
  logic        s7_distance_zero;
  logic        s7_late_full;
  logic        s7_late_rfc;
  logic        s7_expected_zero;
  logic [15:0] s7_tx_plus1;
  logic        s7_tx_ones;
  logic        s7_tx_high_flip;
  logic        s7_seq_plus1_parity;
  logic        s7_tx_zero;
  logic [15:0] s7_seq;
  logic [15:0] s7_seq_plus1;
  logic        s7_seq_ones;
  logic        s7_seq_zero;
  logic        s7_seq_one;
  logic        s7_seq_far;
  logic        s7_l_bit;
  logic        s7_r_bit;
  logic        s7_malformed;
  logic        s7_ttl_expired;
  logic        s7_short_cw;
  logic        s7_short_rtp;
  logic [5:0]  s7_label_offset;
  logic [3:0]  s7_label_space;
  logic [13:0] s7_length;
  logic        s7_length_full;
  logic [23:0] s7_tag;
  logic [13:0] s7_room;

  always_ff @(posedge clk_context) begin
    if (core_reset) begin
      s7_op <= OP_IDLE;
      s7_static_read <= 1'b0;
    end else begin
      s7_op <= s6_op;
      s7_static_read <= s6_static_read;
    end
  end

  always_ff @(posedge clk_context) begin
    s7_index <= s6_index;
    s7_label_parity_error <= s6_label_parity_error;
    s7_old <= old_state;
    s7_static_low <= static_low_word;
    s7_static_high <= static_high_word;
    s7_distance_zero <= distance_zero;
    s7_late_full <= late_full;
    s7_late_rfc <= late_rfc;
    s7_expected_zero <= (old_state.rx_expected == 16'd0);
    s7_tx_plus1 <= old_state.tx_next + 16'd1;
    s7_tx_ones <= &old_state.tx_next;
    s7_tx_high_flip <= tx_high_flip;
    s7_seq_plus1_parity <= s6_seq_plus1_parity;
    s7_tx_zero <= (old_state.tx_next == 16'd0);
    s7_seq <= s6_seq;
    s7_seq_plus1 <= s6_seq_plus1;
    s7_seq_ones <= s6_seq_ones;
    s7_seq_zero <= s6_seq_zero;
    s7_seq_one <= s6_seq_one;
    s7_seq_far <= s6_seq_far;
    s7_l_bit <= s6_l_bit;
    s7_r_bit <= s6_r_bit;
    s7_malformed <= s6_malformed;
    s7_ttl_expired <= s6_ttl_expired;
    s7_short_cw <= s6_short_cw;
    s7_short_rtp <= s6_short_rtp;
    s7_label_offset <= s6_label_offset;
    s7_label_space <= s6_label_space;
    s7_length <= s6_length;
    s7_length_full <= &s6_length[13:2];
    s7_tag <= s6_tag;
    s7_room <= s6_room;
  end

  // S8 segment rules
  logic full_space;
  logic incoming_cw;
  logic numbered;
  logic stores_flags;
  logic sequenced;
  logic expected_as_one;
  logic in_order;
  logic late;

  assign full_space = s7_static_high.seq_full;
  assign incoming_cw = s7_static_high.cw_mode[1];
  // A repacketized segment leaves with its engine channel's numbers and uses no tx_next.
  assign numbered = s7_static_high.cw_mode[0] & ~s7_static_high.repack;
  assign stores_flags = s7_static_high.tdm & incoming_cw;
  assign sequenced = incoming_cw & s7_static_high.seq_check & ~(s7_seq_zero & ~full_space);

  // A stored 0 in the RFC space is taken as 1, so that 0 never leaves as a number.
  assign expected_as_one = ~full_space & s7_expected_zero;
  assign in_order = expected_as_one ? s7_seq_one : s7_distance_zero;
  assign late = full_space ? s7_late_full : (expected_as_one ? s7_seq_far : s7_late_rfc);

  // drop reason, first that applies
  logic  context_valid;
  logic  malformed;
  logic  miss;
  logic  parity_bad;
  logic  late_drop;
  drop_t reason;
  logic  accept;

  assign context_valid = s7_static_read & s7_static_low.valid;
  // An insert on 16380 bytes or more would leave a length that the 14-bit field cannot hold.
  assign malformed = s7_malformed |
                     (context_valid & incoming_cw & (s7_short_cw | (s7_static_high.rtp & s7_short_rtp))) |
                     (context_valid & (s7_static_high.cw_mode == CW_INSERT) & s7_length_full);
  assign miss = ~context_valid;
  assign parity_bad = s7_label_parity_error |
                      (entry_parity(s7_static_low[36:0]) != s7_static_low.parity) |
                      (entry_parity(s7_static_high[36:0]) != s7_static_high.parity) |
                      (entry_parity(s7_old[36:0]) != s7_old.parity);
  assign late_drop = sequenced & s7_old.rx_sync & late;

  always_comb begin
    if (s7_op != OP_PACKET) begin
      reason = DROP_NONE;
    end else if (malformed) begin
      reason = DROP_MALFORMED;
    end else if (s7_ttl_expired) begin
      reason = DROP_TTL;
    end else if (miss) begin
      reason = DROP_MISS;
    end else if (parity_bad) begin
      reason = DROP_PARITY;
    end else if (late_drop) begin
      reason = DROP_SEQ;
    end else begin
      reason = DROP_NONE;
    end
  end

  assign accept = (s7_op == OP_PACKET) & ~malformed & ~s7_ttl_expired & ~miss & ~parity_bad & ~late_drop;

  // successors in the segment's space, a stored 0 in the RFC space sent as 1
  logic [15:0] rx_successor;
  logic        tx_from_zero;
  logic [15:0] tx_sent;
  logic [15:0] tx_successor;

  assign rx_successor = {s7_seq_plus1[15:1], s7_seq_plus1[0] | (s7_seq_ones & ~full_space)};
  assign tx_from_zero = s7_tx_zero & ~full_space;
  assign tx_sent = {s7_old.tx_next[15:1], s7_old.tx_next[0] | tx_from_zero};
  assign tx_successor = {s7_tx_plus1[15:2],
                         s7_tx_plus1[1] | tx_from_zero,
                         (s7_tx_plus1[0] | (s7_tx_ones & ~full_space)) & ~tx_from_zero};

  // Parity of the new word from the old word's parity and the bits that change, which keeps the
  // parity trees off the path to the write. An old word with bad parity drops the packet, so the
  // shortcut never writes a wrong parity.
  logic [1:0] packet_parity;
  logic [2:0] tx_low_new;
  logic       rx_successor_parity;

  assign tx_low_new = numbered ? tx_successor[2:0] : s7_old.tx_next[2:0];
  assign rx_successor_parity = s7_seq_plus1_parity ^ (s7_seq_ones & ~full_space);
  assign packet_parity[1] = s7_old.parity[1] ^ (sequenced & ~s7_old.rx_sync) ^
                            (stores_flags & (s7_old.l_bit ^ s7_l_bit ^ s7_old.r_bit ^ s7_r_bit)) ^
                            (numbered & s7_tx_high_flip);
  assign packet_parity[0] = sequenced ? (rx_successor_parity ^ (^tx_low_new))
                                      : (s7_old.parity[0] ^ (^(tx_low_new ^ s7_old.tx_next[2:0])));

  // New word of an accepted packet. The field selects use the static context only, because a
  // packet that is not accepted never writes.
  mutable_t packet_word;

  always_comb begin
    packet_word = s7_old;
    if (sequenced) begin
      packet_word.rx_expected = rx_successor;
      packet_word.rx_sync = 1'b1;
    end
    if (numbered) begin
      packet_word.tx_next = tx_successor;
    end
    if (stores_flags) begin
      packet_word.l_bit = s7_l_bit;
      packet_word.r_bit = s7_r_bit;
    end
    packet_word.parity = packet_parity;
  end

  // host slot masked write, parity regenerated and optionally spoiled
  logic [36:0] host_fields;
  logic [38:0] host_word;

  assign host_fields = (s7_old[36:0] & ~mu_host_wmask[36:0]) | (mu_host_wdata[36:0] & mu_host_wmask[36:0]);
  assign host_word = {entry_parity(host_fields) ^ {1'b0, mu_host_parity_flip}, host_fields};

  assign new_word = (s7_op == OP_HOST) ? host_word : packet_word;
  assign write_enable = ((s7_op == OP_HOST) & mu_host_write) |
                        (accept & (sequenced | numbered | stores_flags));

  // pending write, the bypass source for the op behind
  always_ff @(posedge clk_context) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_enable;
    end
  end

  always_ff @(posedge clk_context) begin
    pending_word <= new_word;
  end

  // descriptor and events
  logic [4:0] header_bytes;

  assign header_bytes = s7_static_high.rtp ? 5'd20 : 5'd8;

  always_ff @(posedge clk_context) begin
    if (core_reset) begin
      desc_valid <= 1'b0;
      count_seq_gap <= 1'b0;
      parity_error <= 1'b0;
      mu_host_done <= 1'b0;
    end else begin
      desc_valid <= (s7_op == OP_PACKET) | (s7_op == OP_MARKER);
      count_seq_gap <= accept & sequenced & s7_old.rx_sync & ~in_order;
      parity_error <= (reason == DROP_PARITY);
      mu_host_done <= (s7_op == OP_HOST);
    end
  end

  always_ff @(posedge clk_context) begin
    desc.op <= s7_op;
    desc.drop <= reason;
    desc.repack <= s7_static_high.repack;
    desc.cw_mode <= s7_static_high.cw_mode;
    desc.out_label <= s7_static_low.out_label;
    desc.next_hop <= s7_static_low.next_hop;
    desc.tx_seq <= tx_sent;
    desc.label_offset <= s7_label_offset;
    desc.label_space <= s7_label_space;
    desc.length <= s7_length;
    desc.tag <= s7_tag;
    desc.engine <= s7_static_high.engine;
    desc.channel <= s7_static_high.channel;
    desc.rx_seq <= s7_seq;
    desc.seq_full <= full_space;
    desc.l_bit <= s7_l_bit;
    desc.r_bit <= s7_r_bit;
    desc.payload_start <= {1'b0, s7_label_offset} + {2'b0, header_bytes};
    desc.payload_bytes <= s7_room - {9'b0, header_bytes};
  end

  always_ff @(posedge clk_context) begin
    if (s7_op == OP_HOST) begin
      mu_host_rdata <= s7_old;
    end
  end

  // clock gate, one cycle ahead of every load in the group
  assign busy_context = s3_valid | (s4_op != OP_IDLE) | (s5_op != OP_IDLE) | (s6_op != OP_IDLE) |
                        (s7_op != OP_IDLE) | st_host_req | host_busy | host_latched;

endmodule
