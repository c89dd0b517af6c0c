Top placement timing
====================

The first placement of the top missed the placed-timing target (WNS no worse
than -42 ps). On the two-lane tile of commit 54dcdc8, the top RTL of commit
f386abc placed at WNS -73.4 ps and TNS -5,468 ps at the slow corner. The
failing paths were of four kinds:

* stream inputs into wide logic: ``s_axis_value_tvalid`` into the sequencer's
  ``value_token`` count, ``s_axis_key_tlast`` into ``outstanding``, the query
  valid into ``query_count`` (-73 to -45 ps);
* ``m_axis_ctx_tready`` driving about 130 flop enables in the normalizer's
  output FIFO (-24 ps);
* the normalizer multiply, ``head_recip`` into the partial products (-51 ps);
* pure wire from the middle of the spine to the far tiles, which moved by
  about 100 ps between placements.

The port budgets leave an input only a few gates before its first flop, so the
sequencer now takes each handshake into a flop and updates its counters a
cycle later; the ready flops add the pending beat back from flops only, and the
live TVALID, TLAST and TREADY pick between prepared values at the last gate.
The read select is decoded before its flop, the context TREADY drives two
flops, and the normalizer multiply became a registered carry-save tree with a
split final add. Port behaviour changed only in latency.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal clocks (ps)
     - Synthesized cells
     - Placed cells
   * - f386abc RTL
     - -73.4
     - -5,468
     - -5.4
     - 43,912
     - 77,433
   * - 7ff968c RTL
     - +14.9
     - 0
     - -5.4
     - 45,550
     - 80,745

The worst remaining paths run inside the normalizer, from ``save_sum`` to
``product`` (+14.9 to +18.8 ps). Placed cells split 16.8% LVT, 79.1% RVT and
4.1% SLVT.

Left open: the central units are not held in the middle of the spine. The
query quantizer sits at the north end, the sequencer at the south, and the
normalizer spreads from 80 to 870 um, so wire-only paths vary from one
placement to the next and only about 15 ps is left for the clock tree and
routing. Placed cells are nearly twice the synthesized count: of 80,745, about
32,000 are buffers (20,404 BUFx2 alone) and 8,640 are taps. Where the buffers
sit, and why repair put them there, has not been read yet.
