The top's clock trunk
=====================

Release 1.4 replaces the top's ``clk`` tree, which one call of the tree
builder had built from the middle channel with stock settings, by a trunk
of fixed drivers that halves the column of tiles, with taps beside each
tile (floorplan and clocking document, Clocks). This record gives what the
old tree was, the trials that led to the trunk as built, and the release
figures.

What the stock tree built
-------------------------

Read on sign-off's parasitics of the release-1.3 top (release run at
9786a8c), with a walk from the ``clk`` port through every buffer
(``arrival`` is the mean of early and late at each level's inputs, ps).

The tree had 776 buffers between the port and the registers and gates
(553 BUFx4, 89 BUFx6f, 55 BUFx8, 79 BUFx12f), on twelve levels below the
root, and the free registers sat at depth 12 (1,120) or 13 (4,756). The
buffers' input nets held 4,206 um of M7, 1,361 um of M6, 1,657 um of M5,
898 um of M4 and under 100 um below.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Arrival SS
     - Arrival FF
     - Wire into the level
   * - Root
     - 1
     - 18.4
     - 9.2
     - 25 um
   * - 1
     - 2
     - 80.0
     - 51.2
     - 202 um M7
   * - 2
     - 3
     - 138.0
     - 92.6
     - 134 um M7
   * - 3
     - 5
     - 206.6
     - 143.7
     - 384 um M7
   * - 4
     - 8
     - 259.8
     - 178.4
     - 480 um M7
   * - 5 to 8
     - 60
     - 293 to 398
     - 200 to 263
     - mostly M7
   * - 9 to 12
     - 697
     - 427 to 504
     - 280 to 329
     - M4 to M7
   * - Free registers
     - 5,876
     - 541.7 (507.1 to 568.1)
     - 345.5 (322.7 to 370.1)
     -

Every level cost 31 to 38 ps of cell at SS, and the wires between the upper
levels another 20 to 60 ps. Of the 61.0 ps spread at SS, 31.4 ps lay
between the two halves below the first split: the north half's 2,421 free
registers averaged 523.2 ps (507.1 to 539.2) and the south half's 3,455,
which hold the central units, 554.6 ps (540.6 to 568.1). The rest lay
within each half. At FF the halves averaged 332.5 and 354.7 ps.

Trials
------

Each trial ran the top from the tree stage to the final database on the
release-1.3 placement (``4_cts`` onwards), and was read on the open tools'
extraction of the final DEF (``flow/extract.tcl``, which reproduces
sign-off's clock arrivals) with the gates session of ``make targets``.
Figures are mean free register arrival and spread, ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - SS
     - FF
     - Result
   * - 1
     - Trunk of BUFx16f, one tap a tile, tile pins on the pair nets, local
       trees with stock clusters, taps trimmed at SS on estimates
     - not routed
     - 
     - The routed stage stopped on a net that it had destroyed itself (two
       tile delay buffers removed in one step); fixed. On estimates the
       taps lay 40 ps apart after trimming, since whole buffers of 30 ps
       overshot.
   * - 2
     - Clusters of 24 within 30 um, taps trimmed at both corners with a
       choice of cells, each tile pin with a driver of its own
     - 518.4, 59.0
     - 338.4, 42.0
     - The middle taps came out 30 to 45 ps later than the outer ones when
       routed; the gates 34 ps late at SS, 53 ps at FF.
   * - 3
     - Tile drivers fed one level higher; taps trimmed again on the routed
       layout
     - 577, 31.6
     - 383.9, 15.8
     - Four more loads and 440 um more wire on each branch net made every
       register about 50 ps later. Not kept.
   * - 4
     - Scan chains cut in bands along the spine (hops between taps 154 to
       53 at stitching, 304 to 194 at placement)
     -
     -
     - Setup failed (-127.5 ps) where the chain from the southern tile
       runs to a northern band through its lockup latch. Not kept.
   * - 5
     - Gates moved to the median of their registers, and registers more
       than 150 um from the rest of their gate's to the gate; gates on taps
       of their own
     - 506.2, 39.9
     - 326.9, 34.7
     - One tap 35 ps late: two gates had taken their clock from its delay
       chain in the routed gate balancing, which is no longer allowed.
   * - 6
     - As 5 on the columns placement, with the routed trim allowed one
       buffer of another cell
     - 534.1, 22.4
     - 348.5, 18.7
     - Gates within 6.6 ps (SS) and 7.4 ps (FF) of the free mean.
       ``axil_clk`` came 30.3 ps early at FF: its chain's LVT buffers scale
       1.72 times between the corners, the wire-laden clk trunk about 1.5.
   * - 7
     - As 6, with the ``axil_clk`` chain of SLVT buffers and its last step
       allowed one buffer of another cell (commit 4acee93)
     - 545.1, 19.6
     - 355.8, 18.8
     - ``axil_clk`` +2.1 / -9.4 ps; gates within -8.1 / -9.8 ps; no gated
       register moved (none lay 150 um from its gate's others on this
       placement); the flow's final report 0.0 ps setup at a lockup latch,
       +18.6 ps hold at FF; SLVT 4.9% of the top's cells.

The tap trim sets the mean: the latest tap is a gate tap, whose registers
sit one gate and a subtree below the gate, and every register tap takes
three or four delay buffers (75 to 100 ps at SS) to meet it. Trial 2
without the routed trim came out 27 ps lower at SS, with its taps 45 ps
apart.

Trunk estimates against the extraction
--------------------------------------

Trunk stages on the placement estimates of trial 3's tree stage and on the
open tools' extraction of its routed layout (SS, ps, wire delay of each
stage from the driver's output to the next driver's input):

.. list-table::
   :header-rows: 1

   * - Stage
     - Kit's layer values
     - 0.040 kilohm, 0.17 fF a um on M4 to M7
     - Extracted
   * - Root to repeater (147 um)
     - 14.5
     - 34.0
     - 39.2
   * - Repeater to branch driver (147 um)
     - 12.2
     - 30.5
     - 32.1
   * - Branch driver to pair driver (147 um)
     - 35.4
     - 87.8
     - 72.4
   * - Pair driver to tap (74 um)
     - 5.6
     - 11.9
     - 12.4
   * - Port to a middle tap's input
     - 241.4
     - 351.4
     - 338.5

The kit's layer values put the trunk's wires at a third of their extracted
delay. The fitted values come within 4% at the tap's input and within 21%
stage by stage, but in the tree stage they also re-price the local trees:
with them the first tap's registers came out at 779 ps at SS on estimates,
and the trial was stopped. The flow keeps the kit's values and trims the
taps again on the routed layout. The aim of estimates within 10% of the
extraction at every trunk stage is not met.

On the release layout (commit 4acee93's flow, trial 7, whose final DEF is
the release run's), the trunk's wires came out 14 to 19% later than their
estimates up to the pair drivers at SS and 19 to 25% at FF:

.. list-table::
   :header-rows: 1

   * - Stage (north half)
     - Estimated SS
     - Extracted SS
     - Estimated FF
     - Extracted FF
   * - Port to the root's input
     - 18.5
     - 15.3
     - 9.4
     - 7.6
   * - Root and its wire to the repeater
     - 60.9
     - 77.9
     - 42.0
     - 59.1
   * - Repeater and its wire to the branch driver
     - 59.1
     - 75.1
     - 42.6
     - 55.2
   * - Branch driver and its wire to the pair drivers
     - 65.4
     - 64.5 and 73.7
     - 46.4
     - 44.2 and 53.0
   * - Port to the pair drivers' inputs
     - 204
     - 233 and 242
     - 140
     - 166 and 175

Release figures
---------------

The release run at commit ffaca75 (run record Release runs), on sign-off's
parasitics (``make targets``) and in sign-off's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Aim
   * - Free registers' spread, SS / FF
     - 61.0 / 47.4 ps
     - 20.3 / 18.8 ps
     - at most 25 ps (met)
   * - Mean insertion at SS (free registers)
     - 541.7 ps
     - 545.5 ps
     - at most 420 ps, or the written estimate of 440 to 460 ps (missed)
   * - Gated registers' worst mean, SS / FF
     - -9.3 / -9.8 ps
     - -8.1 / -9.5 ps
     - within 10 ps (met)
   * - Gates moved by the routed balancing
     - 16 delay buffers, 11 taps
     - 4 sizes in one round
     - at most 5 of 53 (met)
   * - ``axil_clk`` against its partners, SS / FF
     - +14.3 / -21.5 ps
     - +2.2 / -9.3 ps
     - within 25 ps
   * - Port skew at SS
     - 34.9 of 41.7 ps
     - 10.9 ps
     - at most 20.8 ps (met)
   * - Setup between edge-triggered registers at SS
     - 18.2 ps
     - 24.7 ps
     - at least 24.8 ps (missed by 0.1 ps)
   * - Hold at FF (sign-off)
     - 6.0 ps
     - 6.8 ps
     - at least 11.8 ps (missed)
   * - Hold cells; repair buffers
     - 10,945; 28,605
     - 8,408; 25,363
     - at most 8,000 (missed); fewer than 28,605 (met)
   * - Unit power at virus activity
     - 167.87 mW
     - 168.03 mW
     - at most 167.9 mW (missed by 0.13 mW)
   * - Top's SLVT share; leakage
     - 15.39%; 0.209 mW
     - 5.02%; 0.139 mW
     -
   * - IR hot spots at the top
     - none
     - none
     - none (met)

The mean insertion is held where it was by three things. The trunk's
routed wires carry 14 to 25% more delay than their estimates, and the kit's
M7 under the extraction rules is about three times the resistance that its
layer values give. Every register tap waits three or four delay buffers for
the gate taps, whose registers sit one gate and its tree (80 to 140 ps)
below the gate. And the tiles' own insertion (191.8 ps at SS) behind the
pair drivers puts a floor of about 440 ps under the top's registers. The
trunk's estimates were not brought within 10% of the extraction in the
flow, and the trunk is routed with the rest, not before the local trees.

The hold at FF is set by the key and value inputs, whose budgets count from
one reference register while their capture registers stand under every
tap; the recovery of hold cells leaves them 20 ps in the flow's own reading,
which sign-off reads lower. The SLVT share fell without a stage of its own:
the repairs after the tree left 3,784 SLVT cells, against 6,256 at
placement and 11,734 after release 1.3's tree stage. A stage that swaps
SLVT cells to higher thresholds where slack allows was not written.
