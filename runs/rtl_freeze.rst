RTL freeze
==========

The RTL of both levels is frozen at commit fd34bdd, after the first full pass
of both levels through routing, GDS and sign-off. The outlines are fixed with
it.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Pins
   * - ``atu_tile``
     - 68.58 x 137.16
     - 9,406
     - 764 signal pins on M4 along the west edge, supply pins on M6
   * - ``atu_top``
     - 102.92 x 1,168.74
     - 120,291
     - 2,699 ports: key and value on the west edge level with their tiles,
       query and context in the three middle channels of the east edge,
       ``clk`` in the middle channel of the west edge, the rest at the south
       end

The last RTL changes before the freeze, each with the run that asked for it:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 9073ccc
     - ``m_axis_ctx_tlast`` is reset
     - the four-state reset check found it unknown after reset
   * - fd34bdd
     - the quantizer takes each beat's largest exponent a stage earlier
     - the top's global routing missed setup by 80 ps on that path (run
       record Top timing closure)

The first full sign-off of the top asked for no RTL change. Its failures were
in the layout (two drivers on each scan output, lockup latches with slow
clock edges) and in the sign-off configuration (the resets' crossings, unread
AXI4-Lite bits, the chain links through the tiles, the normalizer's recoded
registers), and were mended there (run record Top sign-off).

Noticed at the freeze and left alone, since none changes an output: the zero
arm of ``publish_cycles`` and the drain state's wait for ``busy`` in the
sequencer cannot be reached (Verification plan, Coverage), and four mutants
survive that no port can show (Verification plan, Mutants).

From here an RTL change needs a reason from a report, a review or a failing
test, written in its commit message.

Changes after the freeze
------------------------

Release 1.5 changes the tile's RTL, for power at the tile (run record Power
by unit and class, and run record Tile clock tree and gates):

* ``atu_tile_io``: the readout register ``rd_data`` behind two clock gates on
  one enable (the registered ``rd_sel``, the cycle after it, or reset), and
  the table inputs behind two gates on the write flags at the pins, with an
  assertion for each enable. The readout register loaded zeros in every
  cycle that its tile was not read, and the table inputs loaded the idle
  bus; together 0.60 mW a tile at virus activity.
* ``atu_value_accum``: the accumulators gated in groups of four instead of
  eight, on the same enables, so that each gate's clock tree is two levels
  deep rather than three.

The specification's section Tile clock gates gives the enables. ``make
lockstep`` shows the unit's ports unchanged against the release-1.0 RTL on
random traffic, and ``make lockstep-fault`` shows each new assertion firing
on a known fault.


Release 1.6 changes the RTL for four faults found at the unit's ports and in
its checks:

* ``atu_value_accum``: the value exponent ``B`` starts at 1 and follows
  ``p * vs``, the raise shifts the accumulators with the token's correction,
  and ``w`` is rounded half up without the clamp (the specification's Value
  scale; design review rows 48 to 53). A first token with a small value scale
  had clamped every later weight, up to 110% of the largest output off.
* ``atu_status``: busy is shown from a flop one ``clk`` edge behind the
  sequencer's, so that busy falls on the edge on which done shows. A read two
  edges after the last context beat had seen neither.
* Every module with checks: the checks are held off while ``scan_en`` is 1
  and for 16 edges after it, as after power-up. ``atu_activity_window``,
  ``atu_score_scale`` and ``atu_sequencer`` get a ``scan_en`` input for it.
  The checks had fired in scan shift and on the first edge after it.

``make lockstep`` shows the ports unchanged against the release-1.0 RTL apart
from these two planned differences (busy one edge later, and the value
path's arithmetic, which the frozen copy takes from a patch).
