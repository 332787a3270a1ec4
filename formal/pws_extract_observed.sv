// pws_extract with its header fields unknown (x) while the S1 op is idle
module pws_extract_observed
  import pws_pkg::*;
(
  input  logic          clk_lookup,
  input  logic          core_reset,

  input  op_t           s0_op,
  input  logic [511:0]  s0_data,
  input  logic [63:0]   s0_meta,

  output op_t           s1_op,
  output logic [23:0]   s1_key,
  output logic [15:0]   s1_seq,
  output logic          s1_l_bit,
  output logic          s1_r_bit,
  output logic          s1_malformed,
  output logic          s1_ttl_expired,
  output logic          s1_short_cw,
  output logic          s1_short_rtp,
  output logic [5:0]    s1_label_offset,
  output logic [13:0]   s1_length,
  output logic [23:0]   s1_tag,
  output logic [13:0]   s1_room
);

  logic [23:0] key;
  logic [15:0] seq;
  logic        l_bit;
  logic        r_bit;
  logic        malformed;
  logic        ttl_expired;
  logic        short_cw;
  logic        short_rtp;
  logic [5:0]  label_offset;
  logic [13:0] length;
  logic [23:0] tag;
  logic [13:0] room;
  logic        valid;

  pws_extract u_extract (
    .clk_lookup(clk_lookup),
    .core_reset(core_reset),
    .s0_op(s0_op),
    .s0_data(s0_data),
    .s0_meta(s0_meta),
    .s1_op(s1_op),
    .s1_key(key),
    .s1_seq(seq),
    .s1_l_bit(l_bit),
    .s1_r_bit(r_bit),
    .s1_malformed(malformed),
    .s1_ttl_expired(ttl_expired),
    .s1_short_cw(short_cw),
    .s1_short_rtp(short_rtp),
    .s1_label_offset(label_offset),
    .s1_length(length),
    .s1_tag(tag),
    .s1_room(room)
  );

  assign valid = (s1_op != OP_IDLE);

  assign s1_key = valid ? key : 'x;
  assign s1_seq = valid ? seq : 'x;
  assign s1_l_bit = valid ? l_bit : 1'bx;
  assign s1_r_bit = valid ? r_bit : 1'bx;
  assign s1_malformed = valid ? malformed : 1'bx;
  assign s1_ttl_expired = valid ? ttl_expired : 1'bx;
  assign s1_short_cw = valid ? short_cw : 1'bx;
  assign s1_short_rtp = valid ? short_rtp : 1'bx;
  assign s1_label_offset = valid ? label_offset : 'x;
  assign s1_length = valid ? length : 'x;
  assign s1_tag = valid ? tag : 'x;
  assign s1_room = valid ? room : 'x;

endmodule
