Top repair buffers
==================

The top signed off at commit 140d033 with 88,933 placed cells against the
30,000 planned, and 40,935 of them were buffers put in by repair. Hold buffers
on 2,048 stream bits switch with the data in the power virus, so we sorted
the buffers by what they connect, found the cause of each large class in the
clock arrivals of its paths, and fixed what could be fixed without giving
margin away. ``make repair-buffers`` writes the census of a routed top
(scripts/repair_buffers.tcl walks each repair buffer's chain to the pins at
both ends; scripts/repair_buffers.py sorts them).

Hold buffers
------------

The worst and the median path of each large class were read at FF on
sign-off's parasitics of the commit 140d033 layout.

Stream inputs. Each key and value bit feeds one capture register beside its
tile. The specification's input delay of 0 ps counts from the clock arrival
at the reference register that the constraints pick at the mean, and that
arrival is taken early (x0.95) while the capture register's is taken late
(x1.05), with no common path credited between them. On the worst path the
reference register had its clock at 307.7 ps and the capture register at
363.7 ps, so with 8 ps of uncertainty and 6.9 ps of hold time the path needed
71 ps of delay at FF, which took eight BUFx2 and BUFx4 of about 11 ps each.
The derate is about 33 ps of that, the rest is where the capture register
sits on the tree. The port delays are the specification's and stay.

Tile to spine. A tile's outputs start inside the tile's timing model, whose
insertion delay carries the early derate, and the capturing readout flops
share little of the tree with the tile's clock pin (8.7 ps of common path
credited). The tree also gave each tile's clock pin the view's latest
register's insertion delay, 18 ps more than the tile's mean, and the routed
tree left the tiles 0 to 42 ps early against the top's registers.

Scan and spine to spine. Short paths from one flop's output to the next
flop's scan input, with the clock arrivals of two leaves apart; the common
path is credited here (37 to 41 ps), and each needs a buffer or two.

Fixes
-----

* Hold repair may use the kit's HB delay cells, which the kit bars for every
  other use (``HOLD_CELLS``, commit 3faa73c). One HB3xp67 gives the delay of
  three or four BUFx2.
* The flow's repair stages time the same constraints as sign-off, and the
  final report reads extracted parasitics at each corner (commit 871b0c7).
* The ``axil_clk`` chain and each tile's clock pin are aligned to the
  registers they exchange data with, at the clock tree stage and again on
  extracted parasitics after routing (commits 3faa73c, c76c2d2, d351413).

Not fixed: the stream inputs still need about 50 to 70 ps each. Clocking
their capture registers earlier than the mean would remove most of that,
but it is useful skew against the port budget and was not tried. The
setup, slew and length buffers below were not changed.

Setup, slew and length buffers
------------------------------

Nearly all of them sit on nets that span one tile pitch (146 um) or more of
the spine: the readout chain's stages and pin registers, the table bus from
the table builder to the tiles, the tiles' ``rd_data`` outputs and the scan
enable tree, each a long net on M2 to M7 whose slew and wire delay need a
repeater every 60 to 100 um. Setup repair at placement aims for 80 ps
(``PLACE_SETUP_MARGIN``) because placement cannot see the tree's skew and
derates, and it left 15,610 rebuffers at placement, of which 10,850 stayed.
We did not find a change that keeps the setup margin and removes them, so
they stand as the cost of the spine's distances.

Results
-------

Before is the layout signed off at commit 140d033; after is the release
run's layout at commit 7371a4b (run record Release runs). The flop-to-flop
figures come from ``make targets`` on each layout with sign-off's
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Placed cells of the top
     - 88,933
     - 80,816
   * - Repair buffers
     - 40,935
     - 31,936
   * - Hold buffers: stream inputs
     - 13,696 (BUFx2, BUFx4)
     - 7,362 (5,927 HB delay cells, 1,426 BUFx2)
   * - Hold buffers: tile to spine
     - 2,054
     - 1,441
   * - Hold buffers: scan
     - 1,730
     - 1,320
   * - Hold buffers: spine to spine
     - 482
     - 427
   * - Hold buffers: query and context ports
     - 96
     - 227
   * - Hold buffers: spine to tile
     - 0
     - 121
   * - Hold buffers: clk and axil_clk
     - 42
     - 43
   * - Setup (rebuffer), slew and length buffers
     - 20,209
     - 18,427
   * - Power at virus activity (sign-off)
     - 190.1 mW
     - 184.1 mW
   * - Setup at SS (sign-off; between edge-triggered registers alone)
     - 0.0 ps at a lockup latch (16.7 ps)
     - 6.9 ps (21.8 ps)
   * - Hold at FF (sign-off), top / tile
     - 9.2 / 8.2 ps
     - 11.6 / 9.2 ps
   * - ``axil_clk`` against its ``clk`` partners, SS / FF (sign-off's parasitics)
     - -58.6 / -61.1 ps
     - -20.4 / -25.4 ps
   * - Worst tile against the top's registers, SS / FF (sign-off's parasitics)
     - +42.1 / +35.2 ps
     - -15.8 / +19.2 ps

Release 1.1
-----------

The clock gates of release 1.1 changed the census. Release 1.0 is the
release run at commit b119337 and release 1.1 the release run at commit
b8a69c7, both counted with ``make repair-buffers`` on the run's routed top.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
   * - Hold buffers: key and value ports
     - 7,362
     - 5,773
   * - Hold buffers: scan
     - 1,338
     - 4,818
   * - Hold buffers: spine to spine
     - 441
     - 2,329
   * - Hold buffers: tile to spine
     - 1,441
     - 957
   * - Hold buffers: query and context ports
     - 229
     - 115
   * - Hold buffers: spine to tile
     - 78
     - 0
   * - Hold buffers: clk, axil_clk and AXI4-Lite ports
     - 69
     - 56
   * - Hold buffers, all
     - 10,958
     - 14,048
   * - Setup (rebuffer), slew, length and port buffers
     - 20,962
     - 19,568
   * - Repair buffers, all
     - 31,920
     - 33,616
   * - Placed cells of the top
     - 80,803
     - 83,884

The gates put a gate and a subtree between the trunk and about 8,700 flops.
We read from the classes of the new hold cells, not from the tree's arrivals,
that those leaves come later than the free ones, so that a hop from a free
flop into a gated flop wants more delay at FF: the scan chains, which
run through gated and free flops alike, took 3,480 more hold cells, and the
paths between spine registers (into the table bus stages and the readout pin
registers) 1,888 more. The key and value inputs took 1,589 fewer, as the
tiles' alignment and the mean arrival moved. We did not bound the lateness of
the gated leaves in the tree, which is where these cells would go.


Release 1.2
-----------

Release 1.2 keeps every gate and changes the scan order, the hold repair
before routing and the routed hold margin (run record Clock gates, hold
cells and the top's clock tree). Release 1.1 is the release run at commit
b8a69c7; release 1.2 is the routed top of the release run at commit e1e47dc,
counted with ``make repair-buffers``.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Hold buffers: key and value ports
     - 7,362
     - 5,773
     - 6,159
   * - Hold buffers: scan
     - 1,338
     - 4,818
     - 1,475
   * - Hold buffers: spine to spine
     - 441
     - 2,329
     - 1,834
   * - Hold buffers: tile to spine
     - 1,441
     - 957
     - 308
   * - Hold buffers: query and context ports
     - 229
     - 115
     - 293
   * - Hold buffers: spine to tile
     - 78
     - 0
     - 23
   * - Hold buffers: clk, axil_clk and AXI4-Lite ports
     - 69
     - 56
     - 74
   * - Hold buffers, all
     - 10,958
     - 14,048
     - 10,175
   * - Setup (rebuffer), slew, length and port buffers
     - 20,962
     - 19,568
     - 24,634
   * - Repair buffers, all
     - 31,920
     - 33,616
     - 34,809

The hold cells are below release 1.0's count with every gate kept. The
repair buffers in all are not below release 1.1's: the setup repair at
placement put in 11,965 rebuffers against 7,167 at release 1.1. That count
is set at placement, before the clock tree, and it came out between 8,741
and 11,968 on trial layouts whose placement settings did not differ; we did
not find what moves it, and did not trade setup margin for it. The
routed hold margin of 16 ps (10 ps more than at release 1.1) pads scan and
spine paths with BUFx2 cells. At margins of 6 and 10 ps the trials had
7,512 and 8,028 hold cells, and sign-off read the stream inputs' hold at 0.9
and -0.3 ps.


Release 1.3
-----------

The rebuffers of release 1.2 came from the order of the setup repair at
placement, not from the placement. We read its table on the release-1.2
layout and on trials:

* In one call, the repair took one round of sizes and one of rebuilt logic
  and then a buffering pass with 417 ends still missing the 80 ps target by
  up to 62 ps; that pass added 13,224 buffers. Release 1.1's run had closed
  all but 207 ends by sizes first and added 4,396.
* Scan chains stitched after the last global placement, so that the chains
  cannot pull cells (our first guess, since release 1.2 had changed the scan
  order): 14,319 buffers added and 1,361 taken out, no better.
* A placement margin of 50 ps in place of 80: 13,495 added; routed, 33,758
  repair buffers and 9,192 hold cells, still above the aim.
* Sizes first (``PLACE_SIZE_FIRST``, commit 8dbc79e): a repair call without
  buffering, then the full call. The first met the same 80 ps target on
  placement estimates with 1,656 buffers, and the second found nothing
  to do. Routed, 27,687 repair buffers (1,435 rebuffers, 11,833 slew
  buffers, 10,025 hold cells).

Release 1.2 is the routed top of the release run at commit 618fecb (the
layout of e1e47dc); release 1.3 is that of the release run at commit
9786a8c, which also balances the clock gates after routing (16 delay
buffers of its own, run record Clock gates, hold cells and the top's clock
tree). Both counted with ``make repair-buffers``.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
   * - Hold buffers: key and value ports
     - 6,159
     - 6,800
   * - Hold buffers: scan
     - 1,475
     - 1,909
   * - Hold buffers: spine to spine
     - 1,834
     - 1,597
   * - Hold buffers: tile to spine
     - 308
     - 218
   * - Hold buffers: query and context ports
     - 293
     - 328
   * - Hold buffers: spine to tile
     - 23
     - 2
   * - Hold buffers: clk, axil_clk and AXI4-Lite ports
     - 83
     - 91
   * - Hold buffers, all
     - 10,175
     - 10,945
   * - Rebuffers (setup)
     - 11,965
     - 1,437
   * - Slew, length and port buffers
     - 12,669
     - 16,223
   * - Repair buffers, all
     - 34,809
     - 28,605
   * - Placed cells of the top
     - 84,341
     - 79,023

The repair buffers fell by 6,204, to 28,605 against the aim of fewer than
release 1.1's 33,616, and the hold cells (10,945) stay within release 1.0's
10,958, by 13 cells. Without rebuffers, 3,400 more slew buffers stand on
the long nets that the rebuffers used to drive. The key and value inputs took
641 more hold cells: their count follows the register that the port budgets
count from, which ``at_mean_arrival`` picks again on each extraction (6,061
to 8,211 over the trial layouts of this release). The sizes that did the
work of the rebuffers took the top from 6.70% to 15.39% SLVT cells (limit
32%).

Release 1.4
-----------

Release 1.4 replaced the top's clock tree by a trunk with taps (run record
The top's clock trunk) on the same placement, and after the routed repair
takes out hold cells where the hold slack through them, less their own
delay at FF, stays 4 ps above the 16 ps margin. In the release run at
commit ffaca75 that took out 2,286 of 10,694 hold cells (``make
repair-buffers``; the first run at f8443a2, without it, is the middle
column).

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3
     - f8443a2, before recovery
     - Release 1.4
   * - Hold, key and value ports
     - 6,800
     - 8,713
     - 7,176
   * - Hold, scan
     - 1,909
     - 933
     - 752
   * - Hold, spine to spine
     - 1,597
     - 591
     - 270
   * - Hold, query and context ports
     - 328
     - 355
     - 157
   * - Hold, other
     - 311
     - 102
     - 53
   * - Hold buffers, all
     - 10,945
     - 10,694
     - 8,408
   * - Rebuffers (setup)
     - 1,437
     - 5,059
     - 5,059
   * - Slew, length and port buffers
     - 16,223
     - 11,896
     - 11,896
   * - Repair buffers, all
     - 28,605
     - 27,649
     - 25,363

The repair buffers fell to 25,363 against the aim of fewer than 28,605, and
the hold cells to 8,408 against the aim of at most 8,000, which is missed by
408. The scan and spine classes fell most, since the taps now arrive within
20 ps of one another; the key and value inputs, whose budgets count from one
reference register and whose capture registers lie under every tap, keep
7,176. The routed repair put in 3,600 more rebuffers than at release 1.3
and 4,300 fewer slew buffers.
