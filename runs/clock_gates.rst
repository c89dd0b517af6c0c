Clock gates, hold cells and the top's clock tree
================================================

Release 1.1 put 45 clock gates into the top beside the eight of the query
quantizer, and the top's hold cells rose from 10,958 to 14,048: the scan
class from 1,338 to 4,818 and the paths between spine registers from 441 to
2,329. We measured the clock arrivals by class, read the paths that grew,
and changed the scan order, the hold repair before routing and the routed
hold margin. The arrivals of the gated registers stay outside the bound
that we set for them.

Measurement
-----------

``make targets`` now has a session per corner (``TARGET=gates`` in
``scripts/targets.tcl``) that reads the routed top with sign-off's
parasitics and sorts every register of ``clk`` by the clock gate in front of
it, walking its clock net up through buffers. It prints the mean and range
of the arrival (midway between early and late) of the free registers, of the
registers behind each gate with the arrival at the gate's own clock pin, of
the tiles' clock pins plus the tile's own mean insertion, of the lockup
latches by clock, and of the ``axil_clk`` registers. It stops on a clock net
without a driver, a gate behind another gate or a pin without an arrival.

Release 1.1 (sign-off's parasitics of the release run at b8a69c7):

.. list-table::
   :header-rows: 1

   * - Class
     - SS mean (range), ps
     - FF mean (range), ps
   * - Free registers (5,876)
     - 539.1 (519.2 to 557.0)
     - 343.0 (327.8 to 356.9)
   * - Registers behind the 53 gates, each gate's mean against the free mean
     - -7.8 to +14.0
     - -10.5 to +10.9
   * - The same, each gate's latest against the free mean
     - up to +25.0
     - up to +16.4
   * - The gates' own clock pins
     - 353.1 to 485.1
     - 234.7 to 313.9
   * - Tiles' clock pins plus 191.8 / 112.3 ps inside
     - 532.6 (515.3 to 558.9)
     - 337.5 (324.7 to 354.2)
   * - Lockup latches on ``clk`` (64)
     - 339.6 (321.8 to 366.2)
     - 223.9 (210.1 to 240.9)
   * - Lockup latches on ``axil_clk`` (8)
     - 555.5
     - 329.1
   * - ``axil_clk`` registers (66)
     - 557.8 (555.8 to 560.4)
     - 331.0 (329.6 to 334.0)

So the gated registers were not late as a class. Their means lay on both
sides of the free mean, within the free registers' own range. The gates
themselves sat 60 to 190 ps ahead of their registers, each with a subtree of
two or three levels below it.

What the paths show
-------------------

We read hold paths at FF on the same parasitics. Two chained scan hops into
gated registers:

.. code-block:: text

    u_query_quant.g_slot[4].slot_data[118] -> u_readout_chain.north_near[162]/SI
      launch clock 312.0 ps (early), capture 368.9 ps (late), common path credit 3.7 ps
      the two clock paths part at the first level below the root; 4 hold cells, slack 55.5 ps
    u_normalize.head_recip[7][2] -> u_normalize.g_lane[7].lane_magnitude[4]/SI
      launch 321.5 ps (behind the reciprocal gate), capture 366.7 ps (behind lane 7's gate),
      common path credit 14.6 ps, parting at the third level; 3 hold cells

The worst and the median path of the two classes that grew, among the ends
that took hold cells:

.. list-table::
   :header-rows: 1

   * - Path
     - Launch / capture clock (ps)
     - Common path credit (ps)
     - Capture behind
   * - Scan, worst (slack 15.8 ps)
     - 324.5 / 378.0
     - 33.8
     - free (a key capture flop)
   * - Scan, median (31.4 ps)
     - 322.6 / 365.3
     - 31.6
     - ``u_normalize.g_lane[7]``
   * - Spine to spine, worst (24.2 ps)
     - 319.8 / 361.5
     - 3.7
     - ``u_table_build.g_stage[0]`` near gate, launched behind the source gate
   * - Spine to spine, median (49.4 ps)
     - 318.7 / 362.5
     - 43.8
     - ``u_normalize.g_entry[1]``

A hop between two registers behind different gates, or between a gated and
a free register, shares only the trunk's first levels, since each gate is
one sink of the tree and its subtree is its own. The 5% derates on the rest
of the two clock paths, about 340 ps at FF, then leave 25 to 35 ps to cover
with delay. Two things made many such hops:

* The scan chains ran through the flops in the order in which they lay, so
  4,030 of the 15,536 shift paths crossed from one gate's subtree to
  another's or to the free tree.
* The stage at global route padded every hold end to the 6 ps margin on its
  own estimates. It put 5,162 hold cells into one trial layout, and on that
  layout's extraction most key and value inputs then had 40 to 70 ps of hold
  slack. Its constraints had been read before any parasitics existed, so the
  register that the port budgets count from was picked on arrivals without
  wires.

Changes
-------

* Scan order (``SCAN_GATE_GROUPS``, ``flow/scan_stitch.tcl``): the flops
  behind each gate go whole to one chain, walked out and back from their
  south end, and the free flops fill each chain to its share by columns. The
  chains now cross from one gate to another 101 times, against 4,030.
* Global route (``flow/route_global.tcl``): the top reads its constraints
  again on the routed estimates and mends hold there only where it misses
  (``HOLD_MARGIN_ESTIMATED = -1``). The tile keeps its release-1.1 settings
  and layout.
* Routed hold margin 16 ps (``HOLD_MARGIN``). With less padding before
  routing, the stream inputs come to the routed repair close to their
  margin, and sign-off read them 4.5 and 10.1 ps below the flow's own figure
  on two trial layouts (0.9 and -0.3 ps at 6 and 10 ps). The register that
  their budgets count from is picked again on each extraction, and the
  layout tool's extraction leaves out via resistance.

Bound on the gated registers
----------------------------

We set the bound before changing the tree: at SS and FF, each gate's
registers must arrive on average within 10 ps of the free registers' mean,
half the delay of one hold cell at FF (an HB2xp67 gives about 20 ps), and
their latest within 25 ps of it, the skew limit that the tree builder has
for all registers. Release 1.1 fails it (+14.0 ps at SS, at tile 3's table
gate). It is checked in ``make signoff`` (``GATED_MEAN_BOUND``,
``GATED_LATEST_BOUND`` in ``scripts/release.mk``).

No attempt met it at both corners. On placement estimates right after the
tree, every gate's mean lies within 9 ps of the free mean at both corners
(the tree builder balances through the gates there), but routed, the free registers
alone spread over 40 to 59 ps at SS against 12 ps on the estimates, and the gates
moved by up to 27 ps. The gates whose registers spread furthest (the
normalizer's FIFO entries, over 220 um) came out late at SS in every trial.
The offsets also differ between corners, by up to 16 ps for one gate
(+16.0 ps at SS, -0.4 ps at FF), so no single change of a gate's clock meets
both.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst mean offset, SS / FF (ps)
     - Hold cells
     - Kept
   * - Tree as built, new scan order and repair before routing, routed
       margin 6 ps, release 1.1's grid (trial)
     - +27.0 / -16.9
     - 7,719
     - the settings, not the margin
   * - The same with the new grid and a routed margin of 16 ps (the release
       runs at commits e1e47dc and 618fecb, one layout)
     - +15.8 / -8.7
     - 10,175
     - yes
   * - On the routed layout, one or two delay buffers ahead of an early
       gate, or its clock from one buffer up for a late one, chosen on the
       open tools' extraction
     - +27.9 / -21.4
     - 8,460
     - no: the raised gates moved by twice the predicted amount and the
       routed repair after the edits moved others
   * - Each gate copied per leaf cluster (646 copies at the registers), so
       that the tree reaches every copy as a leaf
     - +26.5 / +17.1
     - 9,703
     - no: the tree builder hung the copies at levels up to 78 ps apart
   * - A copy of each gate for every 60 um band of its registers along the
       spine (37 copies), for the gates that spread furthest
     - +16.1 / -11.6
     - not read
     - no: no better, and the free registers' mean rose by 54 ps at SS
   * - Clock nets on M5 to M7 in place of M4 to M7
     - +26.7 / +15.6 (at detailed route)
     - not read
     - no: the free spread fell from 59 to 42 ps, the latency rose by 70 ps
   * - On the routed layout, each gate off by more than 5 ps takes its
       clock from the free net within 40 um whose arrival brings it nearest,
       routed repair then told to leave the tree alone
     - +31.7 / +15.1
     - 9,480
     - no: once their new wires were routed, the gates landed up to 30 ps
       from where the arrivals at the chosen nets put them
   * - On the routed layout, each gate off by more than 5 ps takes the size
       and threshold among ICGx1 to ICGx3 in RVT and LVT that brings it
       nearest at both corners, in two rounds (release run of commit
       7327c7c, stopped during sign-off; its layout was the same as the
       trial's)
     - -10.1 / -9.0
     - 11,680
     - no: the late gates came within 6 ps, but no cell slows an early
       gate, and the routed repair after the new wires took 1,141 more hold
       cells on the key and value inputs, above release 1.0's count

The release run's layout (commits e1e47dc and 618fecb, the same DEF) meets
the bound at FF (means -8.7 to +2.1 ps, latest +9.0 ps) and misses it at SS:
three gates lie beyond 10 ps, the worst the normalizer FIFO's first entry at
+15.8 ps, and the latest register is +24.1 ps, within 25. The bound stays unmet and is listed
in the pending items with its figure.

.. list-table:: Clock arrivals of the release run's top (sign-off's parasitics)
   :header-rows: 1

   * - Class
     - SS mean (range), ps
     - FF mean (range), ps
   * - Free registers (5,876)
     - 516.8 (496.1 to 535.7)
     - 332.7 (323.8 to 347.4)
   * - Each gate's mean against the free mean
     - -9.3 to +15.8
     - -8.7 to +2.1
   * - Each gate's latest against the free mean
     - up to +24.1
     - up to +9.0
   * - The gates' own clock pins
     - 376.1 to 450.2
     - 248.8 to 296.3
   * - Tiles' clock pins plus 191.8 / 112.3 ps inside
     - 517.9 (496.6 to 532.6)
     - 330.1 (322.2 to 343.1)
   * - Lockup latches on ``clk`` (64)
     - 322.8 (306.1 to 339.1)
     - 214.7 (205.3 to 229.3)
   * - Lockup latches on ``axil_clk`` (8)
     - 543.9
     - 322.0
   * - ``axil_clk`` registers (66)
     - 547.4 (543.7 to 551.3)
     - 323.9 (321.2 to 326.9)

Shift mode
----------

The flow's own timer, unlike OpenSTA, passes the clock through a gate whose
test enable is held at 1 (``tools/README.rst``). Each level now has a stage
after routing that loads the shift constraints and runs the routed hold
repair (``flow/route_shift.tcl``), and the final report times shift mode as
well. Both reports stop if an edge-triggered register sees no rising edge at
either corner; a copy of the shift constraints with the gates' timing arcs
disabled failed it at all 9,597 gated registers. In the trial layouts the
stage found nothing to mend.

Release 1.3: the gates balanced after routing
---------------------------------------------

What routing does to the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read the clock path to the normalizer FIFO's gates at SS on a trial
layout of commit 8dbc79e (the placement change of run record Top repair
buffers), once on the tree stage's placement estimates and once on
sign-off's parasitics of the routed layout. The trunk's nets run on M7, and
each level's wire delay grew from the estimate to the routed extraction by
about 1.7 times: 18.8 against 32.6 ps on one level-3 net (input slew 68.6
against 114.7 ps), 18.1 against 30.3 ps one level below, 10.3 against 18.8 ps
at a leaf. The growth differs from branch to branch. The free registers'
mean moved from 479.6 to 538.7 ps, and the registers of FIFO entries 1 and 3,
whose gates hang on another branch of the trunk than those of entries 0 and
2 (their clock pins 11 ps later on the estimates, 36 ps later routed), from
+3.4 ps on the estimates to +39.9 and +41.5 ps routed, +34.8 ps at FF. This is
what moves the gates after the tree builder has balanced them, and a
different placement moves different gates: the release-1.2 layout had three
gates between +11 and +16 ps at SS, this one had two near +40 ps and others
from -17 to +25 ps.

Estimates that foretell the layout tool's own extraction at the tree stage
(trial on the same placement) left the gates between -21.8 and +22.9 ps at
SS, no better, and took 12,331 hold cells; that tool's extraction leaves out
via resistance and reads ``clk`` about 18 ps early itself.

Balancing on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed repair stage (``flow/atu_top/route_eco.tcl``) now balances the
gates in four rounds on the open tools' extraction (``flow/extract.tcl``),
which reproduces sign-off's clock arrivals. In each round every gate
further than 8 ps from the free registers' mean at either corner takes the
move that brings its worse corner nearest (``balance_gates`` in
``flow/clock_alignment.tcl``):

* a size and threshold among ICGx1 to ICGx3 in RVT and LVT, priced by the
  timer;
* one delay buffer more beside the gate (BUFx2 to BUFx12f), priced by the
  buffer's own delay into the gate's pin, or one fewer;
* where neither comes within 8 ps and not in the last round, another tap on
  the tree: first higher up the gate's own branch, the lowest that
  suffices, then any buffer of the free tree within 40 um, priced by the
  arrival at the tap's driver and 5 ps for the new wire.

Every move of a round is priced on the same layout and they go in together,
since a new connection leaves a net without its extracted parasitics (the
extraction is read again after each delay-buffer try). The new wires are
routed and extracted before the next round. We found in one trial that the
prices of later gates in a round were off by up to 12 ps when the earlier
gates' moves were put in first.

Trials, all but the first on the placement of commit 8dbc79e, each read
with sign-off's parasitics (``signoff run --only parasitics,slack``) and the
targets' gates session:

.. list-table::
   :header-rows: 1

   * - Moves allowed
     - Worst gate mean, SS / FF (ps)
     - Latest, SS / FF (ps)
     - Hold cells
     - Repair buffers
   * - Sizes alone, one round plus one on the layout as routed, on the
       release-1.2 layout (the reverted change of 7327c7c, tolerance 8 ps)
     - -9.6 / -8.6
     - +13.8 / +8.5
     - 11,528
     - 36,168
   * - None (the layout of commit 8dbc79e)
     - +41.5 / +34.8
     - +44.8 / +38.7
     - 10,025
     - 27,687
   * - Sizes, delay buffers and one level up the tree, three rounds
     - +11.4 / +22.1
     - +17.9 / +26.2
     - 10,952
     - 28,627
   * - Sizes, delay buffers and any tap of the free tree within 40 um
     - -8.4 / -9.6
     - +18.5 / +11.7
     - 11,715
     - 29,384
   * - Sizes, delay buffers and taps up the gate's own branch only
     - +11.4 / +22.0
     - +17.8 / +26.1
     - 10,960
     - 28,622
   * - Sizes, delay buffers, own branch first, then the free tree nearby,
       four rounds (commit 9786a8c)
     - -9.3 / -9.8
     - +18.5 / +11.1
     - 10,945
     - 28,605

FIFO entries 1 and 3 decided the choice. One level up their branch, their
gates hang on a net with 27.7 ps of wire to them, and their registers came
out +10 ps at SS but +21 ps at FF: wire delay does not scale with the
corner as cell delay does, so no size meets both corners there. A tap on a
leaf buffer of the free tree nearby met both. The same freedom for every
gate cost hold cells: two table builder gates moved to another branch lost
common clock path with the registers that feed them, and the paths into
them took 756 more hold cells. Looking up the own branch first, and taking
the lowest tap that suffices, kept those gates on their branch.

The release run of commit 9786a8c built the trial's layout again, byte for
byte, and meets the bound at both corners:

.. list-table:: Clock arrivals of the release-1.3 top (sign-off's parasitics)
   :header-rows: 1

   * - Class
     - SS mean (range), ps
     - FF mean (range), ps
   * - Free registers (5,876)
     - 541.7 (507.1 to 568.1)
     - 345.5 (322.7 to 370.1)
   * - Each gate's mean against the free mean
     - -9.3 to +7.3
     - -9.8 to +8.9
   * - Each gate's latest against the free mean
     - up to +18.5
     - up to +11.1
   * - The gates' own clock pins
     - 379.3 to 495.7
     - 251.3 to 325.8
   * - Tiles' clock pins plus 191.8 / 112.3 ps inside
     - 544.5 (526.4 to 562.7)
     - 346.5 (330.4 to 356.1)
   * - Lockup latches on ``clk`` (64)
     - 351.5 (332.5 to 370.5)
     - 232.9 (215.8 to 243.9)
   * - Lockup latches on ``axil_clk`` (8)
     - 568.7
     - 336.6
   * - ``axil_clk`` registers (66)
     - 572.2 (570.2 to 575.1)
     - 338.6 (336.9 to 341.1)

Its balancing put 16 delay buffers beside early gates (14 BUFx12f in SLVT,
2 BUFx6f) and gave 11 gates another tap. The free registers still spread
over 61 ps at SS (47 at FF): the balancing moves the gates to the free mean
and leaves the free tree as routed.

On the layout of commit 9786a8c the hold cells (10,945) are within release
1.0's 10,958 by 13, which is no margin: the key and value inputs' hold cells
alone varied between 6,061 and 8,211 over these trials, with the register
that the port budgets count from (``at_mean_arrival`` picks it on each
extraction).

Not done
--------

* Release 1.2's layout did not meet the bound; release 1.3 meets it by
  balancing after routing (see above), with the release run's figures in
  run record Release runs.
* The balancing works on the layout as routed and moves gates by taps and
  delay buffers, not by a tree built to the routed wire delays: the tree
  builder's estimates stay 1.7 times short on the trunk.
* Ordering the chains so that neighbouring groups join where their clocks
  arrive closest was not done: the order is fixed before the tree exists.
* The flow's extraction still leaves out via resistance; the routed hold
  margin stands in for the difference.
