// Packet-level reference model of the slice, from the interface document
package pws_reference_pkg;

  typedef byte unsigned byte_queue_t[$];

  // counter order in the register map
  localparam int RX_PACKETS = 0;
  localparam int TX_PACKETS = 1;
  localparam int DROP_MALFORMED = 2;
  localparam int DROP_TTL = 3;
  localparam int DROP_MISS = 4;
  localparam int DROP_PARITY = 5;
  localparam int DROP_SEQ = 6;
  localparam int DROP_REPACK = 7;
  localparam int SEQ_GAPS = 8;
  localparam int REPACK_PACKETS = 9;
  localparam int ENGINE_PACKETS = 10;
  localparam int FILLER_PAYLOADS = 11;
  localparam int COUNTERS = 12;

  // host register addresses
  localparam logic [19:0] ADDR_ID = 20'h00000;
  localparam logic [19:0] ADDR_CTRL = 20'h00004;
  localparam logic [19:0] ADDR_IRQ_STATUS = 20'h00008;
  localparam logic [19:0] ADDR_IRQ_ENABLE = 20'h0000C;
  localparam logic [19:0] ADDR_TS_RATE = 20'h00010;
  localparam logic [19:0] ADDR_MUT_MASK_LO = 20'h00014;
  localparam logic [19:0] ADDR_MUT_MASK_HI = 20'h00018;
  localparam logic [19:0] ADDR_STATUS = 20'h00100;
  localparam logic [19:0] ADDR_TS_NOW = 20'h00104;
  localparam logic [19:0] ADDR_COUNTERS = 20'h00110;
  localparam logic [19:0] ADDR_CHANNELS = 20'h02000;
  localparam logic [19:0] ADDR_LABEL = 20'h10000;
  localparam logic [19:0] ADDR_STATIC = 20'h20000;
  localparam logic [19:0] ADDR_MUTABLE = 20'h30000;
  localparam logic [31:0] ID_VALUE = 32'h50575301;

  // IRQ status bits
  localparam int IRQ_PARITY = 0;
  localparam int IRQ_TIMESTAMP = 1;
  localparam int IRQ_REPACK = 2;
  localparam int IRQ_SEQ = 3;

  typedef enum int {
    OUTCOME_EGRESS,
    OUTCOME_REPACK,
    OUTCOME_MALFORMED,
    OUTCOME_TTL,
    OUTCOME_MISS,
    OUTCOME_PARITY,
    OUTCOME_SEQ,
    OUTCOME_REPACK_DROP
  } outcome_t;

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      OUTCOME_EGRESS: return "egress";
      OUTCOME_REPACK: return "repacketized";
      OUTCOME_MALFORMED: return "drop_malformed";
      OUTCOME_TTL: return "drop_ttl";
      OUTCOME_MISS: return "drop_miss";
      OUTCOME_PARITY: return "drop_parity";
      OUTCOME_SEQ: return "drop_seq";
      default: return "drop_repack";
    endcase
  endfunction

  // parity as the slice stores it
  function automatic logic [1:0] entry_parity(logic [38:0] entry);
    return {^entry[36:19], ^entry[18:0]};
  endfunction

  function automatic bit parity_good(logic [38:0] entry);
    return entry[38:37] == entry_parity(entry);
  endfunction

  function automatic logic [38:0] with_parity(logic [38:0] entry, bit flip);
    logic [38:0] result;
    result = entry;
    result[38:37] = entry_parity(entry) ^ {1'b0, flip};
    return result;
  endfunction

  function automatic logic [10:0] way_index(logic [23:0] key, int way);
    logic [23:0] rotated;
    logic [47:0] doubled;
    doubled = {key, key} << (6 * way);
    rotated = doubled[47:24];
    return rotated[10:0] ^ rotated[21:11] ^ {9'b0, rotated[23:22]};
  endfunction

  function automatic logic [15:0] seq_successor(logic [15:0] value, bit full);
    if (value == 16'hffff)
      return full ? 16'h0000 : 16'h0001;
    return value + 16'd1;
  endfunction

  // successor steps from one number to another in either space
  function automatic int seq_steps(logic [15:0] from, logic [15:0] to, bit full);
    int a;
    int b;
    if (full)
      return int'(16'(to - from));
    if (from == 0)
      return (to == 0) ? 0 : int'(to);
    a = int'(from) - 1;
    b = int'(to) - 1;
    return ((b - a) % 65535 + 65535) % 65535;
  endfunction

  // one packet as it crosses a port
  class pws_packet;
    int tag;
    byte unsigned data[$];
    logic [63:0] meta;
    longint cycle_in;
    longint cycle_out;
    bit latency_checked;
    bit rtp;

    function int length();
      return data.size();
    endfunction
  endclass

  // one engine channel
  class pws_channel;
    bit enable;
    bit rtp_out;
    bit seq_full;
    byte unsigned filler;
    logic [6:0] pt;
    logic [19:0] out_label;
    logic [15:0] next_hop;
    logic [7:0] in_units;
    logic [5:0] out_units;
    logic [7:0] base_row;
    logic [4:0] slots;
    logic [31:0] ssrc;
    logic [15:0] tx_next;
    logic [15:0] next_in;
    bit synced;
    bit l_bit;
    bit r_bit;
    byte unsigned stream[$];
    int slot_left[$];
    pws_packet built[$];

    function void clear();
      enable = 0;
      rtp_out = 0;
      seq_full = 0;
      filler = 0;
      pt = 0;
      out_label = 0;
      next_hop = 0;
      in_units = 0;
      out_units = 0;
      base_row = 0;
      slots = 0;
      ssrc = 0;
      tx_next = 0;
      next_in = 0;
      empty();
      built.delete();
    endfunction

    function void empty();
      synced = 0;
      l_bit = 0;
      r_bit = 0;
      stream.delete();
      slot_left.delete();
    endfunction

    function int in_payload();
      return 8 * int'(in_units);
    endfunction

    function int out_payload();
      return 8 * int'(out_units);
    endfunction

    function int slots_used();
      return slot_left.size();
    endfunction

    function logic [31:0] ctrl_word();
      return {9'b0, pt, filler, 5'b0, seq_full, rtp_out, enable};
    endfunction

    function logic [31:0] size_word();
      return {3'b0, slots, base_row, 2'b0, out_units, in_units};
    endfunction
  endclass

  // prediction for one ingress packet, applied only when committed
  class pws_result;
    outcome_t outcome;
    pws_packet out;
    int context_index;
    bit mutable_write;
    logic [38:0] mutable_value;
    int seq_gap;
    int engine;
    int channel;
    logic [15:0] rx_seq;
    bit l_bit;
    bit r_bit;
    byte unsigned payload[$];
    bit payload_empty;
  endclass

  // host write of a table entry that packets may meet
  class pws_host_write;
    int table_kind;
    int index;
    logic [38:0] value_lo;
    logic [38:0] value_hi;
    longint cycle_start;
    longint cycle_done;
    bit flip;
    bit applied;
  endclass

  // mutable state after each change, for reads under traffic
  class pws_mutable_event;
    longint cycle;
    logic [38:0] value;
  endclass

  class pws_reference;
    localparam int TABLE_LABEL = 0;
    localparam int TABLE_STATIC = 1;
    localparam int TABLE_MUTABLE = 2;

    int engines;

    // tables as packets see them
    logic [38:0] label_table[4][2048];
    bit label_known[4][2048];
    logic [38:0] static_lo[4096];
    logic [38:0] static_hi[4096];
    bit static_known[4096];
    logic [38:0] mutable_table[4096];
    bit mutable_known[4096];

    // host registers
    bit parity_flip;
    logic [3:0] irq_status;
    logic [3:0] irq_enable;
    logic [31:0] ts_rate;
    logic [31:0] mask_lo;
    logic [6:0] mask_hi;

    // staged lower words
    logic [31:0] stage_label_word;
    logic [31:0] stage_static_word[3];
    logic [31:0] stage_mutable_word;

    int unsigned counters[COUNTERS];
    pws_channel channels[5][8];
    pws_host_write writes[$];
    pws_mutable_event history[int][$];
    longint last_cycle;
    int errors;

    function new(int engines_present);
      engines = engines_present;
      for (int w = 0; w < 4; w++)
        for (int i = 0; i < 2048; i++) begin
          label_table[w][i] = '0;
          label_known[w][i] = 0;
        end
      for (int c = 0; c < 4096; c++) begin
        static_lo[c] = '0;
        static_hi[c] = '0;
        static_known[c] = 0;
        mutable_table[c] = '0;
        mutable_known[c] = 0;
      end
      for (int e = 0; e < 5; e++)
        for (int c = 0; c < 8; c++) begin
          channels[e][c] = new();
          channels[e][c].clear();
        end
      host_reset();
      core_reset();
      errors = 0;
      last_cycle = 0;
    endfunction

    function void host_reset();
      parity_flip = 0;
      irq_status = 0;
      irq_enable = 0;
      ts_rate = 0;
      mask_lo = 32'hffffffff;
      mask_hi = 7'h7f;
    endfunction

    // counters and channels clear; tables stay
    function void core_reset();
      for (int i = 0; i < COUNTERS; i++)
        counters[i] = 0;
      for (int e = 0; e < 5; e++)
        for (int c = 0; c < 8; c++)
          channels[e][c].clear();
      foreach (writes[i])
        if (!writes[i].applied)
          apply_write(writes[i]);
      writes.delete();
    endfunction

    function bit irq_line();
      return |(irq_status & irq_enable);
    endfunction

    // host register map

    function bit mapped(logic [19:0] address);
      int engine;
      int offset;
      if (address[1:0] != 0)
        return 0;
      if (address <= ADDR_MUT_MASK_HI)
        return 1;
      if (address == ADDR_STATUS || address == ADDR_TS_NOW)
        return 1;
      if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 4 * COUNTERS)
        return 1;
      if (address >= ADDR_CHANNELS && address < ADDR_CHANNELS + 20'h500) begin
        engine = int'((address - ADDR_CHANNELS) >> 8);
        offset = int'(address[4:0]);
        return engine < engines && offset <= 5'h18;
      end
      if (address >= ADDR_LABEL && address < ADDR_MUTABLE)
        return 1;
      if (address >= ADDR_MUTABLE && address < ADDR_MUTABLE + 8 * 4096)
        return 1;
      return 0;
    endfunction

    function bit core_address(logic [19:0] address);
      return address >= 20'h00100;
    endfunction

    // host view of a register or table word; returns 0 where the value is not fixed
    function bit host_read_value(logic [19:0] address, output logic [31:0] value);
      int engine;
      int channel;
      int word;
      int index;
      pws_channel ch;
      logic [38:0] entry;
      value = 0;
      case (address)
        ADDR_ID: begin value = ID_VALUE; return 1; end
        ADDR_CTRL: begin value = {31'b0, parity_flip}; return 1; end
        ADDR_IRQ_STATUS: begin value = {28'b0, irq_status}; return 1; end
        ADDR_IRQ_ENABLE: begin value = {28'b0, irq_enable}; return 1; end
        ADDR_TS_RATE: begin value = ts_rate; return 1; end
        ADDR_MUT_MASK_LO: begin value = mask_lo; return 1; end
        ADDR_MUT_MASK_HI: begin value = {25'b0, mask_hi}; return 1; end
        default: ;
      endcase
      if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 4 * COUNTERS) begin
        value = counters[(address - ADDR_COUNTERS) >> 2];
        return 1;
      end
      if (address >= ADDR_CHANNELS && address < ADDR_CHANNELS + 20'h500) begin
        engine = int'((address - ADDR_CHANNELS) >> 8);
        channel = int'(address[7:5]);
        ch = channels[engine][channel];
        case (address[4:0])
          5'h00: value = ch.ctrl_word();
          5'h04: value = {12'b0, ch.out_label};
          5'h08: value = {16'b0, ch.next_hop};
          5'h0C: value = ch.size_word();
          5'h10: value = ch.ssrc;
          5'h14: begin
            value = {ch.next_in, ch.tx_next};
            if (!ch.synced)
              return 0;
          end
          5'h18: value = {23'b0, 5'(ch.slots_used()), 1'b0, ch.r_bit, ch.l_bit, ch.synced};
          default: return 0;
        endcase
        return 1;
      end
      if (address >= ADDR_LABEL && address < ADDR_STATIC) begin
        index = int'(address[13:3]);
        word = int'((address - ADDR_LABEL) >> 14);
        entry = host_label(word, index);
        value = address[2] ? {25'b0, entry[38:32]} : entry[31:0];
        return label_known[word][index];
      end
      if (address >= ADDR_STATIC && address < ADDR_MUTABLE) begin
        index = int'(address[15:4]);
        word = int'(address[3:2]);
        entry = host_static(index, word >= 2);
        value = word[0] ? {25'b0, entry[38:32]} : entry[31:0];
        return static_known[index];
      end
      return 0;
    endfunction

    // table entries with every write included, as the host sees them
    function logic [38:0] host_label(int way, int index);
      logic [38:0] entry;
      entry = label_table[way][index];
      foreach (writes[i])
        if (writes[i].table_kind == TABLE_LABEL && writes[i].index == way * 2048 + index)
          entry = writes[i].value_lo;
      return entry;
    endfunction

    function logic [38:0] host_static(int index, bit high);
      logic [38:0] entry;
      entry = high ? static_hi[index] : static_lo[index];
      foreach (writes[i])
        if (writes[i].table_kind == TABLE_STATIC && writes[i].index == index)
          entry = high ? writes[i].value_hi : writes[i].value_lo;
      return entry;
    endfunction

    // a host write as its address phase starts; a table commit waits in the pending list until it completes
    function void host_write(logic [19:0] address, logic [31:0] data, longint cycle_start, longint cycle_done);
      int engine;
      int channel;
      int index;
      int word;
      pws_channel ch;
      pws_host_write write;
      case (address)
        ADDR_CTRL: begin parity_flip = data[0]; return; end
        ADDR_IRQ_STATUS: begin irq_status &= ~data[3:0]; return; end
        ADDR_IRQ_ENABLE: begin irq_enable = data[3:0]; return; end
        ADDR_TS_RATE: begin ts_rate = data; return; end
        ADDR_MUT_MASK_LO: begin mask_lo = data; return; end
        ADDR_MUT_MASK_HI: begin mask_hi = data[6:0]; return; end
        default: ;
      endcase
      if (address >= ADDR_CHANNELS && address < ADDR_CHANNELS + 20'h500) begin
        engine = int'((address - ADDR_CHANNELS) >> 8);
        channel = int'(address[7:5]);
        ch = channels[engine][channel];
        case (address[4:0])
          5'h00: begin
            if (data[0] != ch.enable)
              ch.empty();
            ch.enable = data[0];
            ch.rtp_out = data[1];
            ch.seq_full = data[2];
            ch.filler = data[15:8];
            ch.pt = data[22:16];
          end
          5'h04: ch.out_label = data[19:0];
          5'h08: ch.next_hop = data[15:0];
          5'h0C: begin
            ch.in_units = data[7:0];
            ch.out_units = data[13:8];
            ch.base_row = data[23:16];
            ch.slots = data[28:24];
          end
          5'h10: ch.ssrc = data;
          5'h14: ch.tx_next = data[15:0];
          default: ;
        endcase
        return;
      end
      if (address >= ADDR_LABEL && address < ADDR_STATIC) begin
        if (!address[2]) begin
          stage_label_word = data;
          return;
        end
        write = new();
        write.table_kind = TABLE_LABEL;
        write.index = int'((address - ADDR_LABEL) >> 14) * 2048 + int'(address[13:3]);
        write.value_lo = with_parity({data[6:0], stage_label_word}, parity_flip);
      end
      else if (address >= ADDR_STATIC && address < ADDR_MUTABLE) begin
        word = int'(address[3:2]);
        if (word < 3) begin
          stage_static_word[word] = data;
          return;
        end
        write = new();
        write.table_kind = TABLE_STATIC;
        write.index = int'(address[15:4]);
        write.value_lo = with_parity({stage_static_word[1][6:0], stage_static_word[0]}, parity_flip);
        write.value_hi = with_parity({data[6:0], stage_static_word[2]}, parity_flip);
      end
      else if (address >= ADDR_MUTABLE) begin
        if (!address[2]) begin
          stage_mutable_word = data;
          return;
        end
        write = new();
        write.table_kind = TABLE_MUTABLE;
        write.index = int'(address[14:3]);
        write.value_lo = {data[6:0], stage_mutable_word};
        write.value_hi = {mask_hi, mask_lo};
      end
      else
        return;
      write.cycle_start = cycle_start;
      write.cycle_done = cycle_done;
      write.flip = parity_flip;
      write.applied = 0;
      writes.push_back(write);
    endfunction

    // the last write on the bus has completed, or failed and never happened
    function void write_finished(longint cycle_done, bit okay);
      if (writes.size() == 0 || writes[$].cycle_done >= 0)
        return;
      if (okay)
        writes[$].cycle_done = cycle_done;
      else
        void'(writes.pop_back());
    endfunction

    function void apply_write(pws_host_write write);
      int way;
      int index;
      logic [38:0] merged;
      pws_mutable_event event_entry;
      write.applied = 1;
      case (write.table_kind)
        TABLE_LABEL: begin
          way = write.index / 2048;
          index = write.index % 2048;
          label_table[way][index] = write.value_lo;
          label_known[way][index] = 1;
        end
        TABLE_STATIC: begin
          static_lo[write.index] = write.value_lo;
          static_hi[write.index] = write.value_hi;
          static_known[write.index] = 1;
        end
        default: begin
          // masked write, parity over the result
          merged = (mutable_table[write.index] & ~write.value_hi) | (write.value_lo & write.value_hi);
          mutable_table[write.index] = with_parity(merged, write.flip);
          mutable_known[write.index] = 1;
          event_entry = new();
          event_entry.cycle = write.cycle_start;
          event_entry.value = mutable_table[write.index];
          history[write.index].push_back(event_entry);
        end
      endcase
    endfunction

    // writes that completed before a packet entered are seen by it
    function void apply_due(longint cycle_in);
      foreach (writes[i])
        if (!writes[i].applied && writes[i].cycle_done >= 0 && writes[i].cycle_done < cycle_in)
          apply_write(writes[i]);
      prune_writes();
    endfunction

    function void apply_all();
      foreach (writes[i])
        if (!writes[i].applied)
          apply_write(writes[i]);
      prune_writes();
    endfunction

    // oldest write that a packet may or may not see
    function bit apply_next_open(longint cycle_in);
      foreach (writes[i])
        if (!writes[i].applied) begin
          if (writes[i].cycle_start > cycle_in)
            return 0;
          apply_write(writes[i]);
          return 1;
        end
      return 0;
    endfunction

    function bit open_write(longint cycle_in);
      foreach (writes[i])
        if (!writes[i].applied && writes[i].cycle_start <= cycle_in)
          return 1;
      return 0;
    endfunction

    function void prune_writes();
      while (writes.size() > 0 && writes[0].applied)
        void'(writes.pop_front());
    endfunction

    // lookup

    function bit lookup(logic [23:0] key, output int way, output logic [38:0] entry);
      int index;
      for (int w = 0; w < 4; w++) begin
        index = int'(way_index(key, w));
        if (label_known[w][index] && label_table[w][index][24] && label_table[w][index][23:0] == key) begin
          way = w;
          entry = label_table[w][index];
          return 1;
        end
      end
      way = -1;
      entry = '0;
      return 0;
    endfunction

    // the outcome of one ingress packet against the present state, without changing it
    function pws_result predict(pws_packet packet);
      pws_result result;
      int offset;
      int space;
      int length;
      int way;
      int context_index;
      int header;
      bit hit;
      bit context_valid;
      logic [38:0] entry;
      logic [38:0] lo;
      logic [38:0] hi;
      logic [38:0] mutable_value;
      logic [31:0] label_word;
      logic [31:0] control_word;
      logic [19:0] label;
      logic [7:0] ttl;
      logic [1:0] cw_mode;
      bit seq_check;
      bit seq_full;
      bit tdm;
      bit rtp;
      bit repack;
      bit cw_in;
      logic [15:0] seq;
      logic [15:0] tx_seq;
      logic [15:0] rx_expected;
      logic [15:0] tx_next;
      int steps;

      result = new();
      result.outcome = OUTCOME_EGRESS;
      result.mutable_write = 0;
      result.seq_gap = 0;
      result.context_index = -1;
      offset = int'(packet.meta[5:0]);
      space = int'(packet.meta[9:6]);
      length = int'(packet.meta[23:10]);

      // header fields
      if (offset[0] || offset > 44 || length < offset + 4) begin
        result.outcome = OUTCOME_MALFORMED;
        return result;
      end
      label_word = {packet.data[offset], packet.data[offset + 1], packet.data[offset + 2], packet.data[offset + 3]};
      label = label_word[31:12];
      ttl = label_word[7:0];

      // lookup and context
      hit = lookup({4'(space), label}, way, entry);
      context_index = int'(entry[36:25]);
      lo = static_lo[context_index];
      hi = static_hi[context_index];
      context_valid = hit && static_known[context_index] && lo[36];
      cw_mode = hi[1:0];
      seq_check = hi[2];
      seq_full = hi[3];
      tdm = hi[4];
      rtp = hi[5];
      repack = hi[6];
      cw_in = context_valid && (cw_mode == 2 || cw_mode == 3);
      header = offset + 4 + (cw_in ? 4 : 0) + ((cw_in && rtp) ? 12 : 0);

      // An insert that would take the outgoing length past the 14-bit field is malformed as well.
      if (context_valid && (length < header || (cw_mode == 1 && length + 4 > 16383))) begin
        result.outcome = OUTCOME_MALFORMED;
        return result;
      end
      if (ttl <= 1) begin
        result.outcome = OUTCOME_TTL;
        return result;
      end
      if (!context_valid) begin
        result.outcome = OUTCOME_MISS;
        return result;
      end
      mutable_value = mutable_table[context_index];
      if (!parity_good(entry) || !parity_good(lo) || !parity_good(hi) || !parity_good(mutable_value)) begin
        result.outcome = OUTCOME_PARITY;
        return result;
      end
      result.context_index = context_index;

      // receive check; a stored 0 counts as 1 in the RFC 4385 space
      rx_expected = mutable_value[15:0];
      tx_next = mutable_value[31:16];
      if (!seq_full && rx_expected == 0)
        rx_expected = 1;
      if (!seq_full && tx_next == 0)
        tx_next = 1;
      seq = 0;
      if (cw_in) begin
        control_word = {packet.data[offset + 4], packet.data[offset + 5], packet.data[offset + 6], packet.data[offset + 7]};
        seq = control_word[15:0];
        result.l_bit = control_word[27];
        result.r_bit = control_word[26];
        if (seq_check) begin
          if (!seq_full && seq == 0) begin
          end
          else if (!mutable_value[32]) begin
            mutable_value[15:0] = seq_successor(seq, seq_full);
            mutable_value[32] = 1;
          end
          else begin
            steps = seq_steps(rx_expected, seq, seq_full);
            if (steps >= 32768) begin
              result.outcome = OUTCOME_SEQ;
              return result;
            end
            result.seq_gap = steps > 0 ? 1 : 0;
            mutable_value[15:0] = seq_successor(seq, seq_full);
          end
        end
        if (tdm) begin
          mutable_value[33] = result.l_bit;
          mutable_value[34] = result.r_bit;
        end
      end
      result.rx_seq = seq;

      // repacketized segments
      if (tdm && repack && cw_in) begin
        result.outcome = OUTCOME_REPACK;
        result.engine = int'(hi[9:7]);
        result.channel = int'(hi[12:10]);
        for (int i = header; i < length; i++)
          result.payload.push_back(packet.data[i]);
        result.payload_empty = result.payload.size() == 0;
        result.mutable_write = 1;
        result.mutable_value = with_parity(mutable_value, 0);
        if (!admit_check(result))
          result.outcome = OUTCOME_REPACK_DROP;
        return result;
      end

      // transmit number
      tx_seq = tx_next;
      if (cw_mode == 1 || cw_mode == 3)
        mutable_value[31:16] = seq_successor(tx_next, seq_full);
      result.mutable_write = 1;
      result.mutable_value = with_parity(mutable_value, 0);

      // rewritten packet
      result.out = new();
      result.out.tag = packet.tag;
      result.out.cycle_in = packet.cycle_in;
      for (int i = 0; i < offset; i++)
        result.out.data.push_back(packet.data[i]);
      label_word = {lo[19:0], label_word[11:8], ttl - 8'd1};
      for (int i = 3; i >= 0; i--)
        result.out.data.push_back(label_word[8 * i +: 8]);
      case (cw_mode)
        2'd1: begin
          result.out.data.push_back(0);
          result.out.data.push_back(0);
          result.out.data.push_back(tx_seq[15:8]);
          result.out.data.push_back(tx_seq[7:0]);
          for (int i = offset + 4; i < length; i++)
            result.out.data.push_back(packet.data[i]);
        end
        2'd2: begin
          for (int i = offset + 8; i < length; i++)
            result.out.data.push_back(packet.data[i]);
        end
        2'd3: begin
          result.out.data.push_back(packet.data[offset + 4]);
          result.out.data.push_back(packet.data[offset + 5]);
          result.out.data.push_back(tx_seq[15:8]);
          result.out.data.push_back(tx_seq[7:0]);
          for (int i = offset + 8; i < length; i++)
            result.out.data.push_back(packet.data[i]);
        end
        default: begin
          for (int i = offset + 4; i < length; i++)
            result.out.data.push_back(packet.data[i]);
        end
      endcase
      result.out.meta = {packet.meta[63:40], lo[35:20], 14'(result.out.data.size()), packet.meta[9:0]};
      return result;
    endfunction

    // admission rules of the engine channel, without changing it
    function bit admit_check(pws_result result);
      pws_channel ch;
      int steps;
      logic [15:0] next_in;
      bit full;
      if (result.engine >= engines)
        return 0;
      ch = channels[result.engine][result.channel];
      full = static_hi[result.context_index][3];
      if (!ch.enable)
        return 0;
      if (!(result.payload.size() == ch.in_payload() || (result.payload_empty && result.l_bit)))
        return 0;
      next_in = ch.synced ? ch.next_in : result.rx_seq;
      steps = seq_steps(next_in, result.rx_seq, full);
      if (steps >= 32768)
        return 0;
      if (steps >= int'(ch.slots))
        steps = 0;
      return steps + 1 <= int'(ch.slots) - ch.slots_used();
    endfunction

    function void commit(pws_result result, longint cycle_in);
      pws_mutable_event event_entry;
      counters[RX_PACKETS]++;
      case (result.outcome)
        OUTCOME_MALFORMED: counters[DROP_MALFORMED]++;
        OUTCOME_TTL: counters[DROP_TTL]++;
        OUTCOME_MISS: counters[DROP_MISS]++;
        OUTCOME_PARITY: begin
          counters[DROP_PARITY]++;
          irq_status[IRQ_PARITY] = 1;
        end
        OUTCOME_SEQ: begin
          counters[DROP_SEQ]++;
          irq_status[IRQ_SEQ] = 1;
        end
        OUTCOME_REPACK_DROP: begin
          counters[DROP_REPACK]++;
          irq_status[IRQ_REPACK] = 1;
        end
        default: ;
      endcase
      // a refusal at the TDM buffer comes after the segment state was updated
      if (result.outcome == OUTCOME_EGRESS || result.outcome == OUTCOME_REPACK || result.outcome == OUTCOME_REPACK_DROP) begin
        counters[SEQ_GAPS] += result.seq_gap;
        if (result.mutable_write) begin
          mutable_table[result.context_index] = result.mutable_value;
          event_entry = new();
          event_entry.cycle = cycle_in;
          event_entry.value = result.mutable_value;
          history[result.context_index].push_back(event_entry);
        end
      end
      if (result.outcome == OUTCOME_REPACK)
        admit(result);
    endfunction

    function void admit(pws_result result);
      pws_channel ch;
      int steps;
      bit full;
      ch = channels[result.engine][result.channel];
      full = static_hi[result.context_index][3];
      if (!ch.synced) begin
        ch.synced = 1;
        ch.next_in = result.rx_seq;
      end
      steps = seq_steps(ch.next_in, result.rx_seq, full);
      if (steps >= int'(ch.slots))
        steps = 0;
      for (int i = 0; i < steps; i++)
        push_slot(ch, 1);
      push_slot(ch, result.payload_empty);
      if (!result.payload_empty)
        foreach (result.payload[i])
          ch.stream[ch.stream.size() - ch.in_payload() + i] = result.payload[i];
      counters[FILLER_PAYLOADS] += steps + (result.payload_empty ? 1 : 0);
      counters[REPACK_PACKETS]++;
      ch.next_in = seq_successor(result.rx_seq, full);
      ch.l_bit = result.l_bit;
      ch.r_bit = result.r_bit;
      build(result.engine, result.channel);
    endfunction

    function void push_slot(pws_channel ch, bit filler);
      for (int i = 0; i < ch.in_payload(); i++)
        ch.stream.push_back(ch.filler);
      ch.slot_left.push_back(ch.in_payload());
    endfunction

    // outgoing packets while the channel holds enough bytes
    function void build(int engine, int channel);
      pws_channel ch;
      pws_packet packet;
      logic [15:0] seq;
      int take;
      ch = channels[engine][channel];
      while (ch.stream.size() >= ch.out_payload() && ch.out_payload() > 0) begin
        // a stored 0 counts as 1 in the RFC 4385 space, for the number sent and for its successor
        seq = ch.tx_next;
        if (!ch.seq_full && seq == 0)
          seq = 1;
        packet = new();
        packet.tag = 0;
        packet.data.push_back(ch.out_label[19:12]);
        packet.data.push_back(ch.out_label[11:4]);
        packet.data.push_back({ch.out_label[3:0], 4'b0001});
        packet.data.push_back(8'hff);
        packet.data.push_back({4'b0, ch.l_bit, ch.r_bit, 2'b0});
        packet.data.push_back(0);
        packet.data.push_back(seq[15:8]);
        packet.data.push_back(seq[7:0]);
        if (ch.rtp_out) begin
          packet.data.push_back(8'h80);
          packet.data.push_back({1'b0, ch.pt});
          packet.data.push_back(seq[15:8]);
          packet.data.push_back(seq[7:0]);
          repeat (4) packet.data.push_back(0);
          for (int i = 3; i >= 0; i--)
            packet.data.push_back(ch.ssrc[8 * i +: 8]);
        end
        for (int i = 0; i < ch.out_payload(); i++)
          packet.data.push_back(ch.stream.pop_front());
        take = ch.out_payload();
        while (take > 0) begin
          if (ch.slot_left[0] <= take) begin
            take -= ch.slot_left[0];
            void'(ch.slot_left.pop_front());
          end
          else begin
            ch.slot_left[0] -= take;
            take = 0;
          end
        end
        packet.meta = {24'b0, ch.next_hop, 14'(packet.data.size()), 10'b0};
        packet.rtp = ch.rtp_out;
        ch.tx_next = seq_successor(seq, ch.seq_full);
        ch.built.push_back(packet);
        counters[ENGINE_PACKETS]++;
      end
    endfunction

    // the mutable values that a read between two cycles may return
    function bit mutable_read_ok(int index, logic [38:0] value, logic [38:0] mask, longint cycle_start, longint cycle_done);
      logic [38:0] earlier;
      bit found_earlier;
      found_earlier = 0;
      earlier = '0;
      if (!history.exists(index))
        return 0;
      for (int i = 0; i < history[index].size(); i++) begin
        if (history[index][i].cycle < cycle_start) begin
          earlier = history[index][i].value;
          found_earlier = 1;
        end
        else if (history[index][i].cycle <= cycle_done && (history[index][i].value & mask) == (value & mask))
          return 1;
      end
      return found_earlier && (earlier & mask) == (value & mask);
    endfunction

  endclass
  typedef struct {
    int context_index;
    logic [3:0] space;
    logic [19:0] label;
    int way;
    logic [19:0] out_label;
    logic [15:0] next_hop;
    logic [1:0] cw_mode;
    bit seq_check;
    bit seq_full;
    bit tdm;
    bit rtp;
    bit repack;
    int engine;
    int channel;
    logic [15:0] seq;
  } segment_t;

  // segments, label owners and packet builders of the testbench
  class pws_stimulus;
    segment_t segments[int];
    int label_owner[4][2048];
    int channel_of_label[int];
    int next_tag;
    pws_reference model;

    function new(pws_reference reference);
      model = reference;
      next_tag = 1;
      for (int w = 0; w < 4; w++)
        for (int i = 0; i < 2048; i++)
          label_owner[w][i] = -1;
    endfunction

    function logic [23:0] key_of(int id);
      return {segments[id].space, segments[id].label};
    endfunction

    function bit label_free(logic [23:0] key, int way);
      return label_owner[way][way_index(key, way)] < 0;
    endfunction

    function logic [38:0] static_lo_of(int id, bit valid);
      return {2'b0, valid, segments[id].next_hop, segments[id].out_label};
    endfunction

    function logic [38:0] static_hi_of(int id);
      segment_t s;
      s = segments[id];
      return {2'b0, 24'b0, 3'(s.channel), 3'(s.engine), s.repack, s.rtp, s.tdm, s.seq_full, s.seq_check, s.cw_mode};
    endfunction

    function pws_packet raw_packet(logic [3:0] space, logic [19:0] label, int offset, logic [7:0] ttl,
                                   int length, bit with_cw, logic [31:0] control_word, bit with_rtp);
      pws_packet packet;
      packet = new();
      packet.tag = next_tag++;
      if (next_tag >= 24'hffffff)
        next_tag = 1;
      for (int i = 0; i < offset; i++)
        packet.data.push_back(8'($urandom()));
      packet.data.push_back(label[19:12]);
      packet.data.push_back(label[11:4]);
      packet.data.push_back({label[3:0], 4'($urandom())});
      packet.data.push_back(ttl);
      if (with_cw)
        for (int i = 3; i >= 0; i--)
          packet.data.push_back(control_word[8 * i +: 8]);
      if (with_cw && with_rtp)
        for (int i = 0; i < 12; i++)
          packet.data.push_back(8'($urandom()));
      while (packet.data.size() < length)
        packet.data.push_back(8'($urandom()));
      while (packet.data.size() > length)
        void'(packet.data.pop_back());
      packet.meta = {24'(packet.tag), 16'($urandom()), 14'(length), space, 6'(offset)};
      return packet;
    endfunction

    function int header_of(int id, int offset);
      segment_t s;
      s = segments[id];
      if (s.cw_mode < 2)
        return offset + 4;
      return offset + 8 + (s.rtp ? 12 : 0);
    endfunction

    // next packet of a segment, with its sequence number advanced
    function pws_packet segment_packet(int id, int length, int offset = -1, logic [7:0] ttl = 0,
                                       bit l_bit = 0, bit r_bit = 0);
      segment_t s;
      logic [31:0] control_word;
      pws_packet packet;
      s = segments[id];
      if (offset < 0)
        offset = 2 * $urandom_range(6);
      if (ttl == 0)
        ttl = 8'($urandom_range(255, 2));
      control_word = {4'b0, s.tdm ? {l_bit, r_bit, 2'b0} : 4'($urandom()), 2'($urandom()), 6'($urandom()), s.seq};
      packet = raw_packet(s.space, s.label, offset, ttl, length, s.cw_mode >= 2, control_word, s.rtp);
      if (s.cw_mode >= 2)
        segments[id].seq = seq_successor(s.seq, s.seq_full);
      return packet;
    endfunction

    // a TDM packet that carries exactly one incoming payload of its channel
    function pws_packet tdm_packet(int id, bit l_bit = 0, bit r_bit = 0, bit empty = 0);
      pws_channel channel;
      int length;
      channel = model.channels[segments[id].engine][segments[id].channel];
      length = header_of(id, 0) + (empty ? 0 : channel.in_payload());
      return segment_packet(id, length, 0, 0, l_bit, r_bit);
    endfunction

    // a random packet of a segment, long enough for its header
    function pws_packet random_packet(int id, int max_length = 300);
      int offset;
      int header;
      if (segments[id].repack)
        return tdm_packet(id);
      offset = 2 * $urandom_range(22);
      header = header_of(id, offset);
      if (header > max_length)
        offset = 0;
      header = header_of(id, offset);
      return segment_packet(id, $urandom_range(max_length, header), offset);
    endfunction

    // unknown label, not in any way the tests use
    function pws_packet unknown_packet(int length = 64);
      logic [3:0] space;
      logic [19:0] label;
      bit used;
      do begin
        space = 4'($urandom());
        label = 20'($urandom());
        used = 0;
        for (int w = 0; w < 4; w++)
          if (label_owner[w][way_index({space, label}, w)] >= 0)
            used = 1;
      end while (used);
      return raw_packet(space, label, 2 * $urandom_range(10), 8'($urandom_range(255, 2)), length, 0, 0, 0);
    endfunction

    // a key that shares a label way index with another
    function logic [23:0] colliding_key(logic [23:0] key, int way);
      logic [23:0] other;
      do
        other = 24'($urandom());
      while (other == key || way_index(other, way) != way_index(key, way));
      return other;
    endfunction

  endclass

endpackage
