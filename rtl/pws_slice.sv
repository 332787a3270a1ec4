// Pseudowire stitcher slice
module pws_slice
  import pws_pkg::*;
#(
  parameter int REPACK_ENGINES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [6:0]   in_bytes,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_meta,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_sop,
  output logic         out_eop,
  output logic [6:0]   out_bytes,
  output logic [511:0] out_data,
  output logic [63:0]  out_meta,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [19:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  input  logic         ts_clk,
  input  logic         ts_rst_n,
  input  logic         ts_sync,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // The descriptor queue holds at most one descriptor per first beat in the
  // FIFO (16 rows and the exit register) and the engines' markers, less the
  // head register. An engine may have nine markers outstanding, but a marker
  // takes a slot like a first beat, and the egress debt withholds slots while
  // the egress runs behind. That this keeps the markers here within two per
  // engine is argued, not proved.
  localparam int DESC_DEPTH = 16 + 2 * REPACK_ENGINES;

  // clocks and resets
  logic                      core_clk_root;
  logic                      hclk_root;
  logic                      ts_clk_root;
  logic                      clk_ingress;
  logic                      clk_lookup;
  logic                      clk_context;
  logic                      clk_fifo;
  logic                      clk_egress;
  logic                      clk_table;
  logic                      clk_buffer;
  logic [REPACK_ENGINES-1:0] clk_engine;
  logic                      core_reset_active;
  logic                      core_reset;
  logic                      host_reset_active;
  logic                      host_reset;
  logic                      ts_reset_active;
  logic                      ts_reset;
  logic                      core_reset_hclk;
  logic                      busy_ingress;
  logic                      busy_lookup;
  logic                      busy_context;
  logic                      busy_fifo;
  logic                      busy_egress;
  logic                      busy_table;
  logic                      busy_buffer;
  logic [REPACK_ENGINES-1:0] busy_engine;

  // ingress register
  logic         slot_phase;
  logic         s0_beat_valid;
  logic [511:0] s0_data;
  logic [6:0]   s0_bytes;
  logic         s0_sop;
  logic         s0_eop;
  logic [63:0]  s0_meta;
  op_t          s0_op;
  logic         s0_launch;
  logic [4:0]   fifo_free;
  logic         gap_req;
  logic [2:0]   gap_beats;
  logic         gap_ack;

  // header path
  op_t          s1_op;
  logic [23:0]  s1_key;
  logic [15:0]  s1_seq;
  logic         s1_l_bit;
  logic         s1_r_bit;
  logic         s1_malformed;
  logic         s1_ttl_expired;
  logic         s1_short_cw;
  logic         s1_short_rtp;
  logic [5:0]   s1_label_offset;
  logic [13:0]  s1_length;
  logic [23:0]  s1_tag;
  logic [13:0]  s1_room;
  logic         s3_valid;
  op_t          s4_op;
  logic         s4_hit;
  logic [11:0]  s4_index;
  op_t          s5_op;
  logic         s5_hit;
  logic         s5_label_parity_error;
  logic [11:0]  s5_index;
  logic [15:0]  s5_seq;
  logic         s5_l_bit;
  logic         s5_r_bit;
  logic         s5_malformed;
  logic         s5_ttl_expired;
  logic         s5_short_cw;
  logic         s5_short_rtp;
  logic [5:0]   s5_label_offset;
  logic [3:0]   s5_label_space;
  logic [13:0]  s5_length;
  logic [23:0]  s5_tag;
  logic [13:0]  s5_room;
  logic         desc_valid;
  descriptor_t  desc;

  // FIFO exit
  logic         exit_valid;
  logic [511:0] exit_data;
  logic [6:0]   exit_bytes;
  logic         exit_sop;
  logic         exit_eop;
  logic [63:0]  exit_meta;
  logic         exit_next_valid;
  logic         exit_pop;
  logic         head_valid;
  descriptor_t  head_desc;
  logic         head_pop;

  // repacketizer
  logic         rp_valid;
  logic [511:0] rp_data;
  logic [6:0]   rp_bytes;
  logic         rp_sop;
  logic         rp_eop;
  descriptor_t  rp_desc;
  logic         egress_stall;
  logic         egress_stall_now;
  logic         eng_valid;
  logic [511:0] eng_data;
  logic [6:0]   eng_bytes;
  logic         eng_sop;
  logic         eng_eop;
  logic [63:0]  eng_meta;
  logic         eng_ready;

  // host accesses in the core
  logic         lk_host_req;
  logic         lk_host_write;
  logic [1:0]   lk_host_way;
  logic [10:0]  lk_host_index;
  logic [38:0]  lk_host_wdata;
  logic         lk_host_done;
  logic [38:0]  lk_host_rdata;
  logic         st_host_req;
  logic         st_host_write;
  logic [11:0]  st_host_index;
  logic [77:0]  st_host_wdata;
  logic         st_host_done;
  logic [77:0]  st_host_rdata;
  logic         mu_host_req;
  logic         mu_host_write;
  logic [11:0]  mu_host_index;
  logic [38:0]  mu_host_wdata;
  logic [38:0]  mu_host_wmask;
  logic         mu_host_parity_flip;
  logic         mu_host_done;
  logic [38:0]  mu_host_rdata;
  logic         eng_cfg_req;
  logic         eng_cfg_write;
  logic [2:0]   eng_cfg_engine;
  logic [2:0]   eng_cfg_channel;
  logic [2:0]   eng_cfg_register;
  logic [31:0]  eng_cfg_wdata;
  logic         eng_cfg_done;
  logic [31:0]  eng_cfg_rdata;

  // counters and events
  logic         count_rx;
  logic         count_tx;
  logic         count_drop;
  drop_t        drop_reason;
  logic         count_drop_repack;
  logic         count_seq_gap;
  logic         count_repack;
  logic         count_engine_packet;
  logic [4:0]   filler_count;
  logic         parity_error;

  // host crossing and timestamp
  logic         host_req;
  logic         host_write;
  logic [19:0]  host_addr;
  logic [77:0]  host_wdata;
  logic [31:0]  host_data;
  logic [38:0]  host_wmask;
  logic         host_parity_flip;
  logic         host_ack;
  logic [31:0]  host_rdata;
  logic [3:0]   irq_toggle;
  logic         ts_rate_req;
  logic [31:0]  ts_rate;
  logic         ts_rate_ack;
  logic         ts_ready;
  logic [31:0]  ts_gray;
  logic [31:0]  ts_now;
  logic         ts_valid;

  pws_clocking #(
    .REPACK_ENGINES(REPACK_ENGINES)
  ) u_clocking (
    .core_clk(core_clk),
    .hclk(hclk),
    .ts_clk(ts_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .ts_rst_n(ts_rst_n),
    .busy_ingress(busy_ingress),
    .busy_lookup(busy_lookup),
    .busy_context(busy_context),
    .busy_fifo(busy_fifo),
    .busy_egress(busy_egress),
    .busy_table(busy_table),
    .busy_buffer(busy_buffer),
    .busy_engine(busy_engine),
    .core_clk_root(core_clk_root),
    .hclk_root(hclk_root),
    .ts_clk_root(ts_clk_root),
    .clk_ingress(clk_ingress),
    .clk_lookup(clk_lookup),
    .clk_context(clk_context),
    .clk_fifo(clk_fifo),
    .clk_egress(clk_egress),
    .clk_table(clk_table),
    .clk_buffer(clk_buffer),
    .clk_engine(clk_engine),
    .core_reset_active(core_reset_active),
    .core_reset(core_reset),
    .host_reset_active(host_reset_active),
    .host_reset(host_reset),
    .ts_reset_active(ts_reset_active),
    .ts_reset(ts_reset),
    .core_reset_hclk(core_reset_hclk)
  );

  pws_ingress u_ingress (
    .core_clk_root(core_clk_root),
    .clk_ingress(clk_ingress),
    .core_reset(core_reset),
    .core_reset_active(core_reset_active),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_bytes(in_bytes),
    .in_data(in_data),
    .in_meta(in_meta),
    .fifo_free(fifo_free),
    .gap_req(gap_req),
    .gap_beats(gap_beats),
    .gap_ack(gap_ack),
    .egress_stall(egress_stall),
    .egress_stall_now(egress_stall_now),
    .mu_host_req(mu_host_req),
    .mu_host_done(mu_host_done),
    .slot_phase(slot_phase),
    .s0_beat_valid(s0_beat_valid),
    .s0_data(s0_data),
    .s0_bytes(s0_bytes),
    .s0_sop(s0_sop),
    .s0_eop(s0_eop),
    .s0_meta(s0_meta),
    .s0_op(s0_op),
    .s0_launch(s0_launch),
    .count_rx(count_rx),
    .busy_ingress(busy_ingress)
  );

  pws_extract u_extract (
    .clk_lookup(clk_lookup),
    .core_reset(core_reset),
    .s0_op(s0_op),
    .s0_data(s0_data),
    .s0_meta(s0_meta),
    .s1_op(s1_op),
    .s1_key(s1_key),
    .s1_seq(s1_seq),
    .s1_l_bit(s1_l_bit),
    .s1_r_bit(s1_r_bit),
    .s1_malformed(s1_malformed),
    .s1_ttl_expired(s1_ttl_expired),
    .s1_short_cw(s1_short_cw),
    .s1_short_rtp(s1_short_rtp),
    .s1_label_offset(s1_label_offset),
    .s1_length(s1_length),
    .s1_tag(s1_tag),
    .s1_room(s1_room)
  );

  pws_lookup u_lookup (
    .clk_lookup(clk_lookup),
    .core_reset(core_reset),
    .slot_phase(slot_phase),
    .s0_launch(s0_launch),
    .s0_op(s0_op),
    .s1_op(s1_op),
    .s1_key(s1_key),
    .s1_seq(s1_seq),
    .s1_l_bit(s1_l_bit),
    .s1_r_bit(s1_r_bit),
    .s1_malformed(s1_malformed),
    .s1_ttl_expired(s1_ttl_expired),
    .s1_short_cw(s1_short_cw),
    .s1_short_rtp(s1_short_rtp),
    .s1_label_offset(s1_label_offset),
    .s1_length(s1_length),
    .s1_tag(s1_tag),
    .s1_room(s1_room),
    .mu_host_index(mu_host_index),
    .lk_host_req(lk_host_req),
    .lk_host_write(lk_host_write),
    .lk_host_way(lk_host_way),
    .lk_host_index(lk_host_index),
    .lk_host_wdata(lk_host_wdata),
    .lk_host_done(lk_host_done),
    .lk_host_rdata(lk_host_rdata),
    .s3_valid(s3_valid),
    .s4_op(s4_op),
    .s4_hit(s4_hit),
    .s4_index(s4_index),
    .s5_op(s5_op),
    .s5_hit(s5_hit),
    .s5_label_parity_error(s5_label_parity_error),
    .s5_index(s5_index),
    .s5_seq(s5_seq),
    .s5_l_bit(s5_l_bit),
    .s5_r_bit(s5_r_bit),
    .s5_malformed(s5_malformed),
    .s5_ttl_expired(s5_ttl_expired),
    .s5_short_cw(s5_short_cw),
    .s5_short_rtp(s5_short_rtp),
    .s5_label_offset(s5_label_offset),
    .s5_label_space(s5_label_space),
    .s5_length(s5_length),
    .s5_tag(s5_tag),
    .s5_room(s5_room),
    .busy_lookup(busy_lookup)
  );

  pws_context u_context (
    .clk_context(clk_context),
    .core_reset(core_reset),
    .slot_phase(slot_phase),
    .s3_valid(s3_valid),
    .s4_op(s4_op),
    .s4_hit(s4_hit),
    .s4_index(s4_index),
    .s5_op(s5_op),
    .s5_hit(s5_hit),
    .s5_label_parity_error(s5_label_parity_error),
    .s5_index(s5_index),
    .s5_seq(s5_seq),
    .s5_l_bit(s5_l_bit),
    .s5_r_bit(s5_r_bit),
    .s5_malformed(s5_malformed),
    .s5_ttl_expired(s5_ttl_expired),
    .s5_short_cw(s5_short_cw),
    .s5_short_rtp(s5_short_rtp),
    .s5_label_offset(s5_label_offset),
    .s5_label_space(s5_label_space),
    .s5_length(s5_length),
    .s5_tag(s5_tag),
    .s5_room(s5_room),
    .st_host_req(st_host_req),
    .st_host_write(st_host_write),
    .st_host_index(st_host_index),
    .st_host_wdata(st_host_wdata),
    .st_host_done(st_host_done),
    .st_host_rdata(st_host_rdata),
    .mu_host_write(mu_host_write),
    .mu_host_wdata(mu_host_wdata),
    .mu_host_wmask(mu_host_wmask),
    .mu_host_parity_flip(mu_host_parity_flip),
    .mu_host_done(mu_host_done),
    .mu_host_rdata(mu_host_rdata),
    .desc_valid(desc_valid),
    .desc(desc),
    .count_seq_gap(count_seq_gap),
    .parity_error(parity_error),
    .busy_context(busy_context)
  );

  pws_packet_fifo #(
    .DESC_DEPTH(DESC_DEPTH)
  ) u_packet_fifo (
    .clk_fifo(clk_fifo),
    .core_clk_root(core_clk_root),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .slot_phase(slot_phase),
    .s0_op(s0_op),
    .s0_beat_valid(s0_beat_valid),
    .s0_data(s0_data),
    .s0_bytes(s0_bytes),
    .s0_sop(s0_sop),
    .s0_eop(s0_eop),
    .s0_meta(s0_meta),
    .fifo_free(fifo_free),
    .desc_valid(desc_valid),
    .desc(desc),
    .exit_valid(exit_valid),
    .exit_data(exit_data),
    .exit_bytes(exit_bytes),
    .exit_sop(exit_sop),
    .exit_eop(exit_eop),
    .exit_meta(exit_meta),
    .exit_next_valid(exit_next_valid),
    .exit_pop(exit_pop),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .head_pop(head_pop),
    .busy_fifo(busy_fifo)
  );

  // stall at the coming edge, from the east edge to the slot decision at the west edge
  assign egress_stall_now = out_valid & ~out_ready;

  pws_egress u_egress (
    .core_clk_root(core_clk_root),
    .clk_egress(clk_egress),
    .core_reset(core_reset),
    .core_reset_active(core_reset_active),
    .busy_fifo(busy_fifo),
    .exit_valid(exit_valid),
    .exit_data(exit_data),
    .exit_bytes(exit_bytes),
    .exit_sop(exit_sop),
    .exit_eop(exit_eop),
    .exit_meta(exit_meta),
    .exit_next_valid(exit_next_valid),
    .exit_pop(exit_pop),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .head_pop(head_pop),
    .rp_valid(rp_valid),
    .rp_data(rp_data),
    .rp_bytes(rp_bytes),
    .rp_sop(rp_sop),
    .rp_eop(rp_eop),
    .rp_desc(rp_desc),
    .eng_valid(eng_valid),
    .eng_data(eng_data),
    .eng_bytes(eng_bytes),
    .eng_sop(eng_sop),
    .eng_eop(eng_eop),
    .eng_meta(eng_meta),
    .eng_ready(eng_ready),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_bytes(out_bytes),
    .out_data(out_data),
    .out_meta(out_meta),
    .egress_stall(egress_stall),
    .count_tx(count_tx),
    .count_engine_packet(count_engine_packet),
    .count_drop(count_drop),
    .drop_reason(drop_reason),
    .busy_egress(busy_egress)
  );

  pws_repack #(
    .REPACK_ENGINES(REPACK_ENGINES)
  ) u_repack (
    .core_clk_root(core_clk_root),
    .clk_buffer(clk_buffer),
    .clk_engine(clk_engine),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .busy_buffer(busy_buffer),
    .busy_engine(busy_engine),
    .desc_valid(desc_valid),
    .desc(desc),
    .rp_valid(rp_valid),
    .rp_data(rp_data),
    .rp_bytes(rp_bytes),
    .rp_sop(rp_sop),
    .rp_eop(rp_eop),
    .rp_desc(rp_desc),
    .count_repack(count_repack),
    .count_drop_repack(count_drop_repack),
    .filler_count(filler_count),
    .gap_req(gap_req),
    .gap_beats(gap_beats),
    .gap_ack(gap_ack),
    .eng_valid(eng_valid),
    .eng_data(eng_data),
    .eng_bytes(eng_bytes),
    .eng_sop(eng_sop),
    .eng_eop(eng_eop),
    .eng_meta(eng_meta),
    .eng_ready(eng_ready),
    .ts_now(ts_now),
    .ts_valid(ts_valid),
    .eng_cfg_req(eng_cfg_req),
    .eng_cfg_write(eng_cfg_write),
    .eng_cfg_engine(eng_cfg_engine),
    .eng_cfg_channel(eng_cfg_channel),
    .eng_cfg_register(eng_cfg_register),
    .eng_cfg_wdata(eng_cfg_wdata),
    .eng_cfg_done(eng_cfg_done),
    .eng_cfg_rdata(eng_cfg_rdata)
  );

  pws_host_port #(
    .REPACK_ENGINES(REPACK_ENGINES)
  ) u_host_port (
    .clk(hclk_root),
    .reset(host_reset),
    .reset_active(host_reset_active),
    .core_reset_hclk(core_reset_hclk),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .host_req(host_req),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_data(host_data),
    .host_wmask(host_wmask),
    .host_parity_flip(host_parity_flip),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .irq_toggle(irq_toggle),
    .ts_rate_req(ts_rate_req),
    .ts_rate(ts_rate),
    .ts_rate_ack(ts_rate_ack),
    .ts_ready(ts_ready)
  );

  pws_table_port u_table_port (
    .clk(clk_table),
    .clk_root(core_clk_root),
    .reset(core_reset),
    .busy_table(busy_table),
    .host_req(host_req),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_data(host_data),
    .host_wmask(host_wmask),
    .host_parity_flip(host_parity_flip),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .lk_host_req(lk_host_req),
    .lk_host_write(lk_host_write),
    .lk_host_way(lk_host_way),
    .lk_host_index(lk_host_index),
    .lk_host_wdata(lk_host_wdata),
    .lk_host_done(lk_host_done),
    .lk_host_rdata(lk_host_rdata),
    .st_host_req(st_host_req),
    .st_host_write(st_host_write),
    .st_host_index(st_host_index),
    .st_host_wdata(st_host_wdata),
    .st_host_done(st_host_done),
    .st_host_rdata(st_host_rdata),
    .mu_host_req(mu_host_req),
    .mu_host_write(mu_host_write),
    .mu_host_index(mu_host_index),
    .mu_host_wdata(mu_host_wdata),
    .mu_host_wmask(mu_host_wmask),
    .mu_host_parity_flip(mu_host_parity_flip),
    .mu_host_done(mu_host_done),
    .mu_host_rdata(mu_host_rdata),
    .eng_cfg_req(eng_cfg_req),
    .eng_cfg_write(eng_cfg_write),
    .eng_cfg_engine(eng_cfg_engine),
    .eng_cfg_channel(eng_cfg_channel),
    .eng_cfg_register(eng_cfg_register),
    .eng_cfg_wdata(eng_cfg_wdata),
    .eng_cfg_done(eng_cfg_done),
    .eng_cfg_rdata(eng_cfg_rdata),
    .count_rx(count_rx),
    .count_tx(count_tx),
    .count_drop(count_drop),
    .drop_reason(drop_reason),
    .count_drop_repack(count_drop_repack),
    .count_seq_gap(count_seq_gap),
    .count_repack(count_repack),
    .count_engine_packet(count_engine_packet),
    .filler_count(filler_count),
    .parity_error(parity_error),
    .ts_now(ts_now),
    .ts_valid(ts_valid),
    .irq_toggle(irq_toggle)
  );

  pws_timestamp u_timestamp (
    .clk(ts_clk_root),
    .reset(ts_reset),
    .ts_sync(ts_sync),
    .ts_rate_req(ts_rate_req),
    .ts_rate(ts_rate),
    .ts_rate_ack(ts_rate_ack),
    .ts_ready(ts_ready),
    .ts_gray(ts_gray)
  );

  pws_ts_receiver u_ts_receiver (
    .clk(core_clk_root),
    .reset(core_reset),
    .ts_gray(ts_gray),
    .ts_ready(ts_ready),
    .ts_now(ts_now),
    .ts_valid(ts_valid)
  );

  // the layout flow stitches the scan chains
  assign scan_out = '0;

endmodule
