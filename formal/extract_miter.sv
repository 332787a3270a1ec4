// The extractor and its mutant side by side on shared inputs, compared after the first reset
module extract_miter
  import pws_pkg::*;
#(
  parameter bit EVERY_CYCLE = 0
) (
  input  logic          clk_lookup,
  input  logic          core_reset,
  input  op_t           s0_op,
  input  logic [511:0]  s0_data,
  input  logic [63:0]   s0_meta
);

  typedef struct packed {
    op_t         op;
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
  } s1_t;

  s1_t real_s1;
  s1_t mutant_s1;

  pws_extract u_real (
    .clk_lookup(clk_lookup),
    .core_reset(core_reset),
    .s0_op(s0_op),
    .s0_data(s0_data),
    .s0_meta(s0_meta),
    .s1_op(real_s1.op),
    .s1_key(real_s1.key),
    .s1_seq(real_s1.seq),
    .s1_l_bit(real_s1.l_bit),
    .s1_r_bit(real_s1.r_bit),
    .s1_malformed(real_s1.malformed),
    .s1_ttl_expired(real_s1.ttl_expired),
    .s1_short_cw(real_s1.short_cw),
    .s1_short_rtp(real_s1.short_rtp),
    .s1_label_offset(real_s1.label_offset),
    .s1_length(real_s1.length),
    .s1_tag(real_s1.tag),
    .s1_room(real_s1.room)
  );

  pws_extract_mutant u_mutant (
    .clk_lookup(clk_lookup),
    .core_reset(core_reset),
    .s0_op(s0_op),
    .s0_data(s0_data),
    .s0_meta(s0_meta),
    .s1_op(mutant_s1.op),
    .s1_key(mutant_s1.key),
    .s1_seq(mutant_s1.seq),
    .s1_l_bit(mutant_s1.l_bit),
    .s1_r_bit(mutant_s1.r_bit),
    .s1_malformed(mutant_s1.malformed),
    .s1_ttl_expired(mutant_s1.ttl_expired),
    .s1_short_cw(mutant_s1.short_cw),
    .s1_short_rtp(mutant_s1.short_rtp),
    .s1_label_offset(mutant_s1.label_offset),
    .s1_length(mutant_s1.length),
    .s1_tag(mutant_s1.tag),
    .s1_room(mutant_s1.room)
  );

  // reset held until the first edge
  logic reset_done = 1'b0;

  always_ff @(posedge clk_lookup) begin
    if (core_reset) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_done) begin
      assume (core_reset);
    end
  end

  // Every port, or the op at every cycle and the fields while the op is not idle
  logic fields_seen;

  assign fields_seen = EVERY_CYCLE || (real_s1.op != OP_IDLE);

  always_comb begin
    if (reset_done) begin
      op_equal: assert (mutant_s1.op == real_s1.op);
      if (fields_seen) begin
        key_equal: assert (mutant_s1.key == real_s1.key);
        seq_equal: assert (mutant_s1.seq == real_s1.seq);
        l_bit_equal: assert (mutant_s1.l_bit == real_s1.l_bit);
        r_bit_equal: assert (mutant_s1.r_bit == real_s1.r_bit);
        malformed_equal: assert (mutant_s1.malformed == real_s1.malformed);
        ttl_expired_equal: assert (mutant_s1.ttl_expired == real_s1.ttl_expired);
        short_cw_equal: assert (mutant_s1.short_cw == real_s1.short_cw);
        short_rtp_equal: assert (mutant_s1.short_rtp == real_s1.short_rtp);
        label_offset_equal: assert (mutant_s1.label_offset == real_s1.label_offset);
        length_equal: assert (mutant_s1.length == real_s1.length);
        tag_equal: assert (mutant_s1.tag == real_s1.tag);
        room_equal: assert (mutant_s1.room == real_s1.room);
      end
    end
  end

endmodule
