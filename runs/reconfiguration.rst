Channel reconfiguration with traffic in flight
==============================================

Until now the testbench reconfigured an engine channel only after its
traffic had drained. Two steps at the end of the ``buffer`` run now disable
channel 0 of engine 0 while its packets are in flight, send it two more
packets while it is disabled, optionally write a new label, new sizes and a
new ``pt``, and enable it again with a new stream three numbers further on.
Channel 1 of the same engine and plain insert-mode packets run throughout.
The disabling write is placed in nine states of the channel's traffic: with
most of a burst of 12 packets still in the pipeline, with the ring full and a
fill half done, with a finished packet waiting for its gap, and with a fill
whose last read is out. Three of the rounds hold ``out_ready`` low while the
host rewrites the channel.

The checks come from the interface document (section Engine channels), which
now also states what happens to traffic caught by the disabling write.
Channel 1's packets must match the reference exactly. Old packets of
channel 0 that still leave must be exactly the reference's first ones, with
the old label, L, R and number. ``CH_STATUS`` must read 0 once the channel is
disabled, ``tx_next`` must continue without a gap, the new stream must match
the reference from its first packet, and every counter must equal the
reference's, except that the packets refused at the disable may move from
``repack_packets`` to ``drop_repack``. The reference now also empties a
channel at the disabling write, as the document says.

Two faults in the engine
------------------------

The steps failed on the RTL of run 18:

::

  BENCH ERROR 11711.6 ns: engine packet of engine 0 channel 0 differs
  BENCH ERROR 14296.4 ns: engine packet of engine 0 channel 0 differs
  BENCH FAIL buffer

A fill whose last read is out still lands after a clear, two cycles after
the disabling write in the traced round, and it took L and R from the
channel's registers, which the clear had just zeroed. The packet left with
the old payload and number but control word bits ``00`` in place of ``0c``.
A finished packet that waited in the fill area while the egress was stalled
had its header built only when it moved to the send area, from the channel
registers at that moment. By then the host had written the new label and
``pt``, so the old payload left under label ``00dfc`` and ``pt`` ``37``
instead of ``7f93d`` and ``2f``, which is old traffic leaking into the
reconfigured stream.

The engine now takes every header value (label, ``pt``, SSRC, the RTP flag,
``next_hop``, L and R) when the fill ends, and L and R come from two
registers per channel that each admitted payload loads and a clear leaves.
The status bits that ``CH_STATUS`` reads are still cleared. This is DR-27 of
the design review. The engine gains 92 flops (76 header bits and 16 L and R
bits) and loses the three that held the fill's channel, and synthesis gives
29,309 registers against 29,220.

=============================== ================ ================
run                             before           after
=============================== ================ ================
``buffer``                      FAIL, 2 packets  pass
every other bench run           pass             pass
``make xcheck``                 pass             pass
=============================== ================ ================

Checks of the check
-------------------

With the reference made to expect ``tx_next`` one higher after each
reconfiguration, the run failed with 61 errors, the first at 8155 ns in a
round that otherwise passes (sequence ``fffc`` expected, ``fffb`` seen).

Not covered
-----------

The steps keep L and R constant within a burst. The reference takes a
packet's L and R when its last payload is admitted, and the engine when its
fill ends, so the two differ when L changes among payloads that arrive
while a fill waits. The interface document says "as last stored in the
channel" and does not name the moment. Rewriting a channel while it is
enabled is outside the interface, and the steps do not try it.
