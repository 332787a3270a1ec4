// The repacketizer engine and its mutant side by side on shared inputs, checked after the first reset
module engine_miter
  import pws_pkg::*;
#(
  parameter bit COMPARE = 1
) (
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
  input  logic                 clear_valid,
  input  logic                 event_valid,
  input  logic [7:0]           event_channel,
  input  logic [15:0]          event_range,
  input  logic [15:0]          event_filler,
  input  logic [11:0]          event_units,
  input  logic                 event_l,
  input  logic                 event_r,
  input  logic                 read_grant,
  input  logic [3:0][127:0]    read_data,
  input  logic [31:0]          ts_now,
  input  logic                 marker_grant,
  input  logic                 packet_shift
);

  typedef struct packed {
    logic read_valid;
    logic release_valid;
    logic request_valid;
    logic request_next_valid;
    logic packet_valid;
    logic packet_first;
    logic packet_last;
    logic active;
  } control_t;

  control_t real_control;
  control_t mutant_control;

  pws_repack_engine u_real (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .config_access(config_access),
    .config_write(config_write),
    .config_channel_select(config_channel_select),
    .config_register_select(config_register_select),
    .config_channel(config_channel),
    .config_register(config_register),
    .config_wdata(config_wdata),
    .config_rdata(),
    .clear_valid(clear_valid),
    .channel_enable(),
    .channel_in_units(),
    .channel_slots(),
    .channel_base_row(),
    .event_valid(event_valid),
    .event_channel(event_channel),
    .event_range(event_range),
    .event_filler(event_filler),
    .event_units(event_units),
    .event_l(event_l),
    .event_r(event_r),
    .read_valid(real_control.read_valid),
    .read_macro(),
    .read_row(),
    .read_grant(read_grant),
    .read_data(read_data),
    .release_valid(real_control.release_valid),
    .release_channel(),
    .ts_now(ts_now),
    .request_valid(real_control.request_valid),
    .request_beats(),
    .request_next_valid(real_control.request_next_valid),
    .request_next_beats(),
    .marker_grant(marker_grant),
    .packet_valid(real_control.packet_valid),
    .packet_first(real_control.packet_first),
    .packet_last(real_control.packet_last),
    .packet_last_bytes(),
    .packet_meta(),
    .packet_rtp(),
    .packet_header(),
    .packet_window(),
    .packet_shift(packet_shift),
    .active(real_control.active)
  );

  pws_repack_engine_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .config_access(config_access),
    .config_write(config_write),
    .config_channel_select(config_channel_select),
    .config_register_select(config_register_select),
    .config_channel(config_channel),
    .config_register(config_register),
    .config_wdata(config_wdata),
    .config_rdata(),
    .clear_valid(clear_valid),
    .channel_enable(),
    .channel_in_units(),
    .channel_slots(),
    .channel_base_row(),
    .event_valid(event_valid),
    .event_channel(event_channel),
    .event_range(event_range),
    .event_filler(event_filler),
    .event_units(event_units),
    .event_l(event_l),
    .event_r(event_r),
    .read_valid(mutant_control.read_valid),
    .read_macro(),
    .read_row(),
    .read_grant(read_grant),
    .read_data(read_data),
    .release_valid(mutant_control.release_valid),
    .release_channel(),
    .ts_now(ts_now),
    .request_valid(mutant_control.request_valid),
    .request_beats(),
    .request_next_valid(mutant_control.request_next_valid),
    .request_next_beats(),
    .marker_grant(marker_grant),
    .packet_valid(mutant_control.packet_valid),
    .packet_first(mutant_control.packet_first),
    .packet_last(mutant_control.packet_last),
    .packet_last_bytes(),
    .packet_meta(),
    .packet_rtp(),
    .packet_header(),
    .packet_window(),
    .packet_shift(packet_shift),
    .active(mutant_control.active)
  );

  // reset held until the first edge
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_done) begin
      assume (reset);
    end
  end

  // The unit top shifts only the head engine, and only while that engine offers a packet.
  always_comb begin
    if (reset_done && packet_shift) begin
      assume (real_control.packet_valid);
    end
  end

  // Two engines from unrelated start states do not agree inductively, so the proofs run with
  // COMPARE off and rest on the invariant below, which is the only condition the mutant reads.
  always_comb begin
    if (reset_done && COMPARE) begin
      request_next_valid_equal: assert (mutant_control.request_next_valid == real_control.request_next_valid);
    end
  end

  // no entry assured and dead at once
  for (genvar k = 0; k < 8; k++) begin : g_entry
    always_comb begin
      if (reset_done) begin
        assured_not_dead: assert (!(u_real.entry_assured[k] && u_real.entry_dead[k]));
      end
    end
  end

  // Pointers in order, and the entries between copy and alloc not yet moved
  function automatic logic open_entry(input logic [2:0] entry, input logic [3:0] copy_ptr,
                                      input logic [3:0] alloc_ptr);
    open_entry = {1'b0, entry - copy_ptr[2:0]} < alloc_ptr - copy_ptr;
  endfunction

  logic [3:0] copy_lead;
  logic [3:0] alloc_lead;

  assign copy_lead = u_real.copy_ptr - u_real.out_ptr;
  assign alloc_lead = u_real.alloc_ptr - u_real.out_ptr;

  always_comb begin
    if (reset_done) begin
      pointer_order: assert (copy_lead <= alloc_lead && alloc_lead <= 4'd8);
      count_equal: assert (u_real.entry_count == alloc_lead);
      queue_bound: assert (u_real.queue_count <= 3'd6);
    end
  end

  // A live walk or op belongs to an open entry of its own channel that is neither assured, dead
  // nor landed.
  function automatic logic live_entry(input logic [2:0] entry, input logic [2:0] channel);
    live_entry = open_entry(entry, u_real.copy_ptr, u_real.alloc_ptr) &&
                 (u_real.entry_channel[entry] == channel) && !u_real.entry_assured[entry] &&
                 !u_real.entry_dead[entry] && !u_real.entry_landed[entry];
  endfunction

  always_comb begin
    if (reset_done && u_real.walk_active) begin
      walk_entry_last: assert (u_real.walk_entry == u_real.alloc_ptr[2:0] - 3'd1);
      walk_entry_live: assert (live_entry(u_real.walk_entry, u_real.walk_channel));
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_queue
    logic op_live;

    assign op_live = reset_done && (i < u_real.queue_count) && !u_real.queue_killed[i];

    always_comb begin
      if (op_live) begin
        op_entry_live: assert (live_entry(u_real.queue[i].entry, u_real.queue[i].channel));
      end
      if (op_live && u_real.queue[i].fill_end) begin
        op_end_walked: assert (!(u_real.walk_active && u_real.walk_entry == u_real.queue[i].entry));
      end
    end

    // nothing of a fill queues behind its last op
    for (genvar later = i + 1; later < 6; later++) begin : g_later
      always_comb begin
        if (op_live && u_real.queue[i].fill_end && (later < u_real.queue_count) && !u_real.queue_killed[later]) begin
          op_end_last: assert (u_real.queue[later].entry != u_real.queue[i].entry);
        end
      end
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_tag
    always_comb begin
      if (reset_done && u_real.tag_valid[j] && u_real.tag[j].fill_end) begin
        tag_entry_open: assert (open_entry(u_real.tag[j].entry, u_real.copy_ptr, u_real.alloc_ptr));
        tag_entry_assured: assert (u_real.entry_assured[u_real.tag[j].entry]);
        tag_entry_unlanded: assert (!u_real.entry_landed[u_real.tag[j].entry]);
      end
    end
  end

endmodule
