Granite-ATU floorplan, clocking and power grid
==============================================

The eight tiles stand in one column, ``u_tile_0`` at the north, with channels
of at most 10 um between them. The spine is a strip of standard cells along the
west edge of the die, and each tile faces it with its west edge, where all of
its signal pins are. Each tile's key and value slices enter the die on the west
edge directly opposite the tile and are captured in the spine beside it, so no
key or value wire runs along the unit. The quantizer, table builder, sequencer
and normalizer sit in the middle of the spine, beside tiles 3 and 4. The table
bus and the readout chain run north and south from there.

We chose this over a central spine between two rows of four tiles. Such a spine
carries about 2,200 key and value wires past its first column. On M4 and M6
(20.8 and 15.6 tracks per um) that needs 70 to 90 um of spine height at two
thirds to 85% of the tracks, and about a fifth more die area.

The derivations below start from estimated cell counts and an estimated
average cell area, and each section then gives what the layout measured. The
outlines are fixed at RTL freeze: the tile is 68.58 by 137.16 um and the top
die 102.92 by 1,168.74 um.

Tile outline
------------

We size the tile for 72% utilization as placed, with scan flops, the clock tree
and repair buffers in. The average cell area is taken as 0.144 um2, about ten
placement sites of 0.054 by 0.27 um. This figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Step
     - Area (um2)
   * - 36,000 cells as synthesized, 36,000 x 0.144
     - 5,184
   * - About 6,100 flops swapped for SDFHx1 (1.35 um wide against 1.08 um),
       6,100 x 0.073
     - 445
   * - Netlist with scan
     - 5,629
   * - Layout growth of 8, 16 or 24%
     - 6,079, 6,529 or 6,980
   * - Core at 72% placed
     - 8,443, 9,068 or 9,694

We take the middle case, about 9,000 um2, as a 2:1 rectangle of 67 by 134 um
(8,978 um2, 496 rows). It places at 68 to 78% across the growth range, and
72.7% in the middle case. An outline taken from the synthesized area alone
(7,200 um2) would end at 84 to 97%, which does not route on M1 to M6.

Tile pins
---------

All tile signal pins are on the west edge, which is 134 um long. The
specification's tile boundary table adds up as follows.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
   * - ``clk``, ``rst_n``, ``job_start``
     - 3
   * - Key slice (valid, beat, end, 128 data, 16 scale)
     - 147
   * - Value slice (the same)
     - 147
   * - Table write (``tbl_we``, ``tbl_pair``, ``tbl_entries``,
       ``tbl_head_we``, ``tbl_qsum``, ``tbl_qexp``)
     - 187
   * - Readout (``rd_sel``, ``rd_addr``, ``rd_data``)
     - 261
   * - ``score_ready``, ``busy``
     - 2
   * - Scan (``scan_en``, 8 ``scan_in``, 8 ``scan_out``)
     - 17
   * - Total
     - 764

A vertical edge takes its pins on the horizontal layers. In the ASAP7 technology
LEF the M4 pitch is 48 nm and the M6 pitch 64 nm, so the edge has 2,791 M4
tracks and 2,093 M6 tracks. Split over M4 and M6, the 764 pins need 382 a
layer, which is one M4 track in seven and one M6 track in five, leaving room for
the M6 power straps. M2 (36 nm, 3,722 tracks) is a third layer if pin groups
must bunch opposite their spine flops. On one layer alone a pin would be needed
every 175 nm, which we took to be too dense for pin access.

The tile as built has all 764 pins on M4, on the 137.16 um edge of the
final outline, one pin per 0.17 um. The router reached every one of them at
both levels with no violation, so we kept that rather than split them.

Spine and die
-------------

Beside each tile the spine holds the flops of that tile's boundary: the key and
value capture flops (2 x 147), the table-bus register (187), the request, reset
and status flops (9), and half of the 256-bit readout register that each pair of
tiles shares (128). That is 618 flops, or 225 um2 as SDFHx1. Over the 144 um of
spine beside a tile (tile and channel) they need only 2.6 um of width at 60%
density.

Two other loads set the width. The central units (quantizer 4,000, table
builder 2,700, sequencer 2,000 and normalizer 10,000 cells) take about
3,100 um2 of cells after 16% layout growth, or 4,800 um2 of spine at 65%
density. With the boundary flops of tiles 3 and 4 they need about 19 um of
width over the 288 um beside those tiles. The table bus and readout chain put
about 460 wires through each cross-section of the spine. At 30% of the M3
tracks and half of the M5 and M7 tracks (26.6 tracks per um) they need 17 um.
We first made the spine 20 um wide on that estimate. It was short by half.
Each pair stage of the readout chain has both its input and its output
256-bit word crossing the spine between two tiles, and each table-bus stage
likewise both its input and its two tiles' feeds, so the placed layout has
900 to 1,250 nets across most cross-sections even with every bus register
in its place (run record Top global routing). The vertical layers M3, M5 and
M7 give about 46 tracks per um after the routing adjustments and the power
straps, or 920 at 20 um. The spine is therefore 30 um wide. Beside the outer
tiles its spare area takes the bus pipeline registers, repeaters and the
clock trunk.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - um
   * - Die width
     - 30 spine + 68.6 tile + 4.3 for core margins and the tile halo
     - 102.9
   * - Die height
     - 8 x 137.2 tiles + 7 x 9.9 channels + 2.2 for core margins
     - 1,169.4
   * - Die area
     - 102.9 x 1,169.4
     - 120,356 um2

On the west edge of the die, the key and value slices of a tile (288 pins)
enter level with the tile pins that they feed, on M4 and M6 in turn. The stream valid, last
and ready pins sit beside the sequencer. The query and context pins (262) are
on the east edge in the three middle channels, about 88 a channel, and their
wires run west through those channels. They can't cross the tiles, because
above a tile the top has only M7, which is vertical. The handshakes of both
streams take the middle one of the three channels, nearest the sequencer and
the normalizer. ``clk`` enters on the west edge in the middle channel, beside
the key and value handshakes. The AXI4-Lite pins, ``axil_clk``, both resets
and the scan pins are at the south end. The AXI4-Lite slave and the reset
synchronizers sit there too, so the AXI4-Lite port registers stay together
beside their pins.

The specification estimates 30,000 cells in the top. Synthesis gives
46,529 with the clock gates of release 1.1 (45,595 before), with the
normalizer the largest unit, and the routed top holds about 79,000 placed
cells (79,023 in the release-1.3 run, 84,341 at release 1.2, 80,803 at
release 1.0), of which 28,605 are buffers put in by repair. 10,945 of those
are for hold: 6,800 at the 2,304 stream inputs, whose budgets count from the
mean clock arrival with the full 5% derate on both clock paths, and most of
the rest on scan and spine paths. About 15,000 are repeaters for setup, slew
and length, most on nets that span a tile pitch (146 um) or more of the
spine, and 2,600 are port buffers. Setup repair at placement sizes cells
before it buffers, which took its rebuffers from about 12,000 to 1,437 at
release 1.3 (run record Top repair buffers). We therefore plan the top at
about 80,000 placed cells.

Central units in the spine
--------------------------

A first placement with no guide spreads the small central units along the
whole spine. The quantizer ends near the north end, 450 um from its query pins
in the middle channels, and the sequencer and status registers at the south
end, 560 um from the stream handshake pins. Their wire-only paths then change
by about 100 ps from one placement to the next.

We therefore guide the second global placement of the top. Its script takes
the sequencer, quantizer, table builder, normalizer and status registers by
instance name and moves them into a band around the middle channel, keeping
their order along the spine. The band is as tall as these cells need at 80%
density on top of the spine's average load of other cells, which is 216 um
on the 30 um spine (197 um on the first spine of 20 um, without the
normalizer). Placement
then goes on from there as usual, so the guide is soft and repair buffers may
go anywhere.

The normalizer was first left out of the guide and spread from 100 to 950 um
along the spine. Its internal nets and the 256-bit word that feeds it then
crossed most of the spine. It now joins the band. The readout chain's stages
were pulled up to 700 um from their places by it at that time, which is why
the guide now also holds the bus registers, as described next.

Bus registers
-------------

Left to the placer, the registers of the buses smeared along the spine. The
pin registers of tile 3's table bus sat 260 um north of the tile, and the
readout chain's ``north_near`` stage spread from 315 to 1,065 um. The
crossing counts in the run record Top global routing show what that cost. The guide
therefore holds these registers through the second global placement and
frees them for scan stitching and repair:

* each key and value register, the tile's table-bus register and the readout
  pin register at the height of the tile pin that it feeds or reads, capture
  flops on the west side of the spine and tile-side flops on the east side;
* each readout stage (``north_far``, ``north_near``, ``south_near``,
  ``south_far``) centred on the readout pins of the two tiles it serves, and
  ``middle`` and ``word`` at the middle channel;
* each table-bus stage (``near`` and ``far`` of both halves) centred on the
  table pins of its two tiles.

The one-bit request and status flops of each tile stay free. Held beside
tile 0 they missed setup by up to 98 ps against the sequencer in the middle.
The key and value pins on the die's west edge now lie level with the tile
pins that they feed, so each slice crosses the spine on horizontal tracks.

We tried a placement region first. The placer keeps every cell that is not a
member out of a region, so the boundary flops of the middle tiles and the
repair buffers were pushed to its edges, and one output path grew to 3.4 ns.

The spine is 30.02 um wide (556 sites), and the die 102.92 um. At 19.98 um
the vertical wires did not fit (see the next section), and at 16.2 um the
cells alone filled 76% of the rows. At 30 um the rows are 34% full, so the
floorplan check allows 30 to 75%.

The table gives the median position (north of the die's south edge) of each
unit after placement, with the positions that hold 90% of its cells, and the
placed setup slack of the top at the slow corner on estimated wires. Both
runs are ``make top`` from the same netlist and floorplan, the first with the
guide switched off (``PLACE_GUIDE=``).

.. list-table::
   :header-rows: 1

   * - Unit
     - No guide (um)
     - Guided (um)
   * - Query quantizer
     - 1,054 (977 to 1,080)
     - 813 (698 to 886)
   * - Sequencer
     - 23 (12 to 488)
     - 451 (436 to 529)
   * - Status registers
     - 15 (11 to 18)
     - 364 (157 to 435)
   * - Table builder
     - 908 (204 to 1,017)
     - 678 (313 to 1,099)
   * - Normalizer (not guided)
     - 510 (158 to 811)
     - 480 (119 to 929)
   * - Setup WNS / TNS at placement
     - -123.8 ps / -12,009 ps
     - +23.2 ps / 0 ps

The middle channel lies at 584 um. Without the guide the worst paths were the
table builder's hop from its near to its far entries, the query inputs into
the quantizer and the stream handshakes of the sequencer.

Timing across the tile boundary
-------------------------------

Every tile input is registered directly behind its pin, every output comes from
a flop, and the spine registers the other side beside the tile. The tile's
constraints put 40% of the period (0.4 x 833.3 = 333 ps) outside the tile on
each side, counted from the mean clock arrival at the tile's registers. The
tile keeps 833.3 - 333.3 - 25 = 475 ps for its side, less the flop's setup.

Both budgets are generous. A path between the levels is a clock-to-output (80
to 120 ps for a flop into a few fF in the kit's slow-corner Liberty), a few
micrometres of wire and a setup, which is well under half of one side's budget.
The longest such wires are those of the readout. The register that a pair of
tiles shares sits between the two, so its wires from either tile run up to
about 140 um and need a repeater, which still fits in 333 ps (estimate). ``scan_en`` is the exception to the rule. It passes no flop and is
constrained only in the shift mode.

Clocks
------

``clk`` enters at the middle channel, between tiles 3 and 4, and is
distributed by a trunk of fixed drivers that halves the column of tiles at
each level. The root drives one branch north and one south, each 294 um
long with a repeater halfway. Each branch ends in a driver at the middle of
its four tiles, which feeds two drivers at the middles of the tile pairs,
147 um away, and each of those feeds the taps of its two tiles, 74 um away,
beside the middle of each tile. Every tap therefore lies 514 um of wire and
four drivers from the root, north and south alike, and the taps see the
same trunk delay by construction rather than by the tree builder's choice.
The trunk stands in the middle of the spine (x = 16 um), its drivers are
BUFx16f, and it is routed on M7 at the layer's own width. A rule of twice
the width and spacing was tried, but the router draws such wires at the
least width in this kit, since the kit's wider widths need cuts as wide as
the metal, so the rule gained nothing. The script
(flow/atu_top/clock_trunk.tcl) finds the tiles, the spine and the port by
query and builds the trunk before the tree builder runs.

.. figure:: images/atu_top_trunk.png
   :width: 20%

   The routed ``clk`` trunk of the top (red), its drivers (black), the
   delay buffers ahead of the taps (green) and the tiles' clock drivers
   (blue), beside the tiles' outlines (``make trunk-picture``).

Beside the middle of each tile stand two taps fed from the pair driver's
net. One drives the free registers and lockup latches of that stretch of
spine, which is the tile's height and half of each channel beside it. The
other drives the clock gates of the same stretch alone. A gated register
sits one gate and the gate's own tree below the gate's pin, so the gates
must be reached near the top of the local tree. In a shared tree the
builder put them among the registers' leaf clusters, and the middle taps'
trees came out eight levels deep. The tree builder builds the gates' own
trees first, then a tree below every tap, with leaf clusters of at most 24
registers within 30 um (16 within 20 um at release 1.3), for fewer
levels. Below a gate tap each gate is a sink with the insertion delay of
its own tree, so the builder balances the gates against one another there.

Placement leaves a gate beside the flops that make its enable. For the
tiles' table payload and the far stages of the readout and table buses
that was up to 280 um from the registers it clocks, so each gate moves to
the median of its registers before the trees are built, and the enable takes
the long wire. A register more than 150 um from the rest of its gate's
registers moves to the gate as well, since the tree would otherwise stretch
for it alone. A trial placement had two such registers, one of them 380 um
from the other 184 behind its gate, whose registers then came 140 ps late.

Delay buffers ahead of each tap except the latest bring the mean arrival of
its registers to that of the latest tap, at SS and at FF, first on placement
estimates and again on the routed layout. The routed layout needs the
second pass, since the trunk's and the crowded middle taps' wires come out
slower than their estimates, and unevenly.

Each tile's ``clk`` pin has a driver of its own (BUFx6f) beside the pin,
fed from the pair driver's net, since the tile's insertion delay (191.8 ps
at SS, 112.3 ps at FF in its timing view) is longer than a top tap's tree.
The flops on both sides of the boundary then see the same edge. Delay
buffers between the driver and the pin bring each tile's mean register
arrival to that of the top's registers that exchange data with it, at both
corners, first on placement estimates and again on the routed layout.
Feeding the tile drivers one level higher, from the pair driver's input,
would leave room to move a tile either way, but it put four more loads and
440 um more wire on each branch net, and every register came out about
50 ps later in a trial.

The insertion estimate below was made before the build, from a trial on
placement estimates (mean of early and late arrival, ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - SS
     - FF
   * - Port to the root's input
     - 17
     - 9
   * - Root and 147 um to the repeater
     - 52
     - 32
   * - Repeater and 147 um to the branch driver
     - 48
     - 31
   * - Branch driver and 147 um to the pair driver
     - 53
     - 35
   * - Pair driver and 74 um to the tap
     - 44
     - 26
   * - Tap
     - 26
     - 15
   * - Local tree below a middle tap, to the registers
     - 196
     - 116
   * - Mean register arrival
     - 436
     - 265
   * - Pair driver to a tile's pin, with its driver
     - about 40
     - about 22
   * - Tile's own insertion (timing view)
     - 192
     - 112

The aim for this release was 420 ps at SS, and the estimate says otherwise.
A tile's registers cannot come earlier than the pair driver's output
(207 ps), its own driver and wire (about 40 ps) and the tile's insertion
(192 ps), or about 440 ps, and the top's registers must come as late for
the flops on both sides of the boundary to see one edge. The estimate was
therefore 440 to 460 ps at SS and about 275 ps at FF, against 541.7 ps and
345.5 ps in release 1.3. The routed figures are in the run record The
top's clock trunk. In short, the routed trunk's wires carry two to three
times their estimated delay, which no per-layer estimate within the tree
stage corrected without also re-pricing the local trees.

Units that hold still while keys and values stream have their clocks gated
(release 1.1): the readout chain, the normalizer's lanes, divider,
reciprocal and FIFO, the table builder, and the table payload of each tile's
spine registers, about 8,700 flops behind 53 gates of the kit's ICG. Each
gate sits at the median of its registers and is a sink of its stretch's gate
tap, and the tree builder builds a small tree below it. A gate opens either on the load condition that
its registers already have, or in a window from the request that reaches
them until the zeros behind the data have passed, so a closed gate never
holds a value that the ungated register would have changed. Every enable
comes from flops of the gate's own unit. Since the gates stand among their
registers, an enable from the central units crosses up to about 500 um to
a gate beside an outer tile, and it has the cycle less the gate's lead over
its registers (about 525 ps at SS) to do so. Every gate is open during a
reset and in shift mode (its test enable is ``scan_en``). Port registers and
flops with a reset are not gated.

The registers behind each gate must arrive, on average, within 10 ps of the
free registers' mean at SS and at FF, and their latest within 25 ps of it.
A hop from a free register into a gated one that comes later by that much
needs about half a hold cell more at FF (an HB2xp67 gives about 20 ps), and
25 ps is the skew that the tree builder may leave between any two registers
of one tree. The free registers themselves must lie within 25 ps of one
another at SS and at FF. ``make signoff`` measures both on sign-off's
parasitics (``make targets``). On the routed layout the repair stage
balances the gates as a last trim on the open tools' extraction, which
reproduces sign-off's clock arrivals, in up to four rounds: a gate further
than 8 ps off takes a size, a delay buffer beside it or another tap, first
higher up its own branch (run record Clock gates, hold cells and the top's
clock tree).

The scan chains keep each gate's flops together. Each gate's flops go
whole to one chain, and the free flops fill each chain up to its share, so
only about 100 of 15,500 shift paths pass from one gate's subtree to
another's or to the free tree. Those two clock paths part at the stretch's
pair net. The chains run along the spine in columns, so about 300 shift
paths pass from one tap's stretch to another's, where the clock paths share
only the trunk above their taps. Hold repair covers both kinds. Chains cut
in bands along the spine took the hops between taps from 304 to 194 at
placement, but the chain from the southern tile into a northern band then
failed setup through its lockup latch, so the columns stay (run record The
top's clock trunk).

The ``axil_clk`` tree is small and local to the AXI4-Lite slave. We balance its
arrival to that of ``clk`` at the registers that it exchanges data with, by a
chain of buffers at its root, at the slow corner. The two
clocks share no path inside the unit, so the 5% derate applies to both trees in
full on those paths. Those paths have a whole ``clk`` period, which leaves
ample room for the derate. In shift mode both clock ports run at 100 MHz with aligned
edges, and a lockup latch sits wherever a chain passes from one clock tree to
another. A latch behind a tile hangs on the net of that tile's clock pin, so
it is transparent in the low phase of the tile's own clock, which reaches the
tile's last scan flop one insertion delay after the pin. Flat timing across both levels checks the boundary and the balance.

Tile clock tree and routing
---------------------------

The tile's ``clk`` reaches 7,340 registers, 5,039 of them behind the 73
clock gates of the specification's section Tile clock gates. A gated register sits
a gate and the gate's own tree below the point where the gate is fed, where
a free register sits a tree below its tap, so the gates are fed from the
trunk, not from the leaves of a shared tree. The structure follows the data
flow: the key lanes and the table fill the north half, the value
accumulators and the readout the south half, and the softmax's 32 gated
entries crowd the north-east quarter.

``flow/atu_tile/clock_trunk.tcl`` builds the trunk by query before the tree
builder runs:

* A root driver (BUFx16f) at the centre of the core, fed from the ``clk`` pin
  on the middle of the west edge over about 34 um of wire.
* In each quarter of the core a register tap (BUFx16f) at the median of the
  quarter's free registers, and gate taps (BUFx16f) for its clock gates,
  all on the root's net. A quarter's gates are halved by place until no
  group holds more than GATE_TAP_SIZE (9), and each group gets a gate tap at
  its median: four in the north-east quarter (8 and 9 gates), four in the
  north-west (5 and 6), one in each southern quarter, ten gate taps and 14
  taps in all. With one gate tap of 22 gates in the north-west, that tap drew
  54 uW, the most of any cell in the tile, and sign-off's static IR check put
  the tile's worst VSS drop under it (0.436% against the tile's share of
  0.4%); with taps of up to 18 gates a tap of four lane gates in ICGx8DC
  still drew 50 to 55 uW and 0.40 to 0.47%.
* Every trunk driver stands midway between a VSS strap and the VDD strap
  next to it (1.35 um from each at the 5.4 um pitch of M5), FIRM while the
  other cells are legalized, since its current runs along the 18 nm M1 and
  M2 rails to the via stacks under the straps; a driver in the middle of the
  gap between two VSS straps carries it twice as far. It takes the nearest
  row in which it covers no tap cell and no other driver, since the detailed
  placer moves no fixed cell.
* The root, which drives all 14 taps (about 49 uW), has a strap pair of its
  own over the core's centre (``flow/atu_tile/power_grid.tcl``,
  PDN_ROOT_STRAP_OFFSET), so that both its rails reach a via stack within
  its own width.
* Each clock gate takes the kit's ICGx2 in LVT in place of the RTL's ICGx1 in
  RVT, and moves to the median of its registers, then towards its gate tap
  until it is within GATE_TAP_REACH (12 um) of it. The gate tap's own net
  stays short, and the gate's tree takes the rest of the way.

The tree builder then builds each gate's tree, and the four register taps'
trees, with leaves of at most 40 flops within 30 um and a slew aim of 50 ps
at the slow corner (sign-off's limit is 60 ps at the typical corner), within
a skew bound of 20 ps. It gives a gate of 22 flops one level of buffers, one
of 80 to 144 flops two, and some of the accumulators' gates of 128 flops
three; a free tap's tree has three.

The taps and gates are then evened on placement estimates, at both corners:

#. The register taps take delay buffers (TAP_DELAY_CELLS) until their
   registers' mean arrival lies within 5 ps of the mean of the ten gate
   taps' (TAP_TARGET = gates). The gate taps take none.
#. Each gate is then set against the free registers' mean: a gate later by
   more than GATE_TOLERANCE (3 ps) takes the larger cell of GATE_SIZE_CELLS
   that brings it nearest, and, if it is still late, loses the tree
   builder's root buffer below it where that brings it nearer
   (GATE_COLLAPSE); an early gate takes delay buffers of GATE_DELAY_CELLS
   ahead of its clock pin. A larger gate loads its gate tap and makes the
   other gates on it later, so the gates are evened in GATE_PASSES (2)
   passes. The routed layout moves each gate by a few ps from this estimate
   (in one trial by -8 to +9 ps at SS, 3.8 ps standard deviation), and the
   routed rounds below mend a late gate only where it has a delay buffer to
   give up, so the estimate's tolerance is half the routed one: at 6 ps the
   routed gates ended up to 11.3 and 11.6 ps from the free mean in two
   trials (run record Tile clock tree and gates).

Two of the tile's gated groups are port registers: the readout register
``rd_data`` and the table inputs. Sign-off holds every port register within
30 ps of the mean arrival, which the gates' balance keeps them within, and
the table inputs' gate takes its enable from the write flags at the pins,
with the period less its lead over its registers to arrive (setup at the
gate is timed like any other path).

On the routed layout, before the repair on extracted parasitics, each gate
further than 6 ps from the free mean takes a delay buffer more or fewer, in
up to three rounds on the open tools' extraction
(``flow/atu_tile/route_eco.tcl``). It takes no other size there: a larger
gate loads its gate tap, and in a trial every other gate on that tap came
17 ps later in the next round. Nor does it move to another tap: a gate moved
onto the root's net in a trial loaded the root and made every other branch
later.

The tile's eight scan chains are cut across rows as before, but each chain
walks its flops unit by unit, a unit being the flops behind one gate or the
free flops of one half of the core, so that a shift path shares the branch
below its gate or tap, and only the 157 hops between units (3,715 when the
chains ran straight along the rows) part near the root. The hold cells
toward scan inputs fell from 1,003 to 83 in the trial that showed it.

Insertion delay as estimated at the clock tree stage, by stage, in ps, with
the view's constraints (no driving cell at the pin), from the layout of the
tile of commit c96bb5e, which had one gate tap a quarter (run record Tile
clock tree and gates gives the run):

.. list-table::
   :header-rows: 1

   * - Stage
     - Free register, SS / FF
     - Gated register (accumulators), SS / FF
   * - Pin to the root's input
     - 5.2 / 5.7
     - 5.2 / 5.7
   * - Root driver
     - 30.1 / 16.9
     - 30.1 / 16.9
   * - Wire to the tap
     - 8.6 / 8.3
     - 8.8 / 8.7
   * - Delay buffer ahead of the tap
     - 38.0 / 21.6
     - none
   * - Tap
     - 21.1 / 12.3
     - 37.7 / 20.9
   * - Wire to the gate, gate
     - none
     - 2.8 + 29.4 / 3.3 + 15.2
   * - Tree builder's levels
     - 23.7 + 28.6 / 13.6 + 17.4
     - 36.9 / 22.9
   * - Leaf buffer and its net
     - 31.7 / 17.9
     - 29.6 / 16.3
   * - Register
     - 187.1 / 116.2
     - 181.5 / 110.0

The aim of the release was a mean insertion of at most 150 ps at SS. The
estimate above is about 185 ps, and the routed tile measures less (run
record Tile clock tree and gates). What holds it there is the gated
registers: a gate tap that drives 20 to 40 gates takes 38 ps, the gate 29,
and the tree builder puts its own root buffer below every gate and tap, so
that a gated register sits five cells below the pin, and the free registers
wait for them behind a delay buffer.

Clock wires are estimated on M5 and routed on M4 to M6. The large buffers
(BUFx8 and BUFx12f) of the local trees are moved apart by 2.7 um where two
would stand closer in x and y, and every clock buffer and trunk driver keeps
two free sites on either side, so that the leaf buffers, larger than release
1.4's, do not draw their current from one short stretch of rail in the lane
rows.

After the tree the constraints are read again with the tree marked as
built, so that the port budgets count from the propagated mean arrival. Setup
is then repaired at the slow corner and hold at both corners, with 6 ps of
hold margin for the difference between the tile alone and flat timing at the
top. Global routing uses layer adjustments of 0.5 on M2, 0.3 on M3, 0.2 on
M4 and 0.15 on M5 and M6, and repairs again on its estimates. Detailed
routing uses M2 to M6 with M1 for pin access only. Every row is then filled
with decaps and filler cells.

The stage figures below are those of release 1.0's tile, from ``make
layout-tile``, the flow's own reports in ``build/atu_tile/reports``. Slack is at the slow corner for setup and at the
fast corner for hold, with the 5% derates and the uncertainties of the
constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - TNS (ps)
     - Cell area (um2)
     - Other
   * - Placement
     - 55.2
     - not timed
     - 0
     - 6,310
     - 70.4% of the rows
   * - Clock tree
     - 25.5
     - 7.4
     - 0
     - 6,539
     - 1,457 hold buffers
   * - Global route
     - 20.7
     - 9.3
     - 0
     - 6,575
     - 5 tracks of overflow before the last pass, none after
   * - Detailed route and fill
     - 54.4
     - 3.2
     - 0
     - 6,575
     - 0 router violations

Release 1.0's tree had 780 buffers (340 BUFx4, 297 BUFx6f, 39 BUFx8 and 104
BUFx12f, all LVT) on seven levels and 14,268 um of wire. Release 1.5's trunk
and local trees have 472 clock cells, with 73 gates, and a mean insertion of
172.4 ps at SS in the tile's timing view (run record Tile clock tree and
gates).

The tile's sign-off in the release run at commit 7371a4b measured release
1.0's routed tile as follows, after the IR hot spots were cleared (run
record IR hot spots); release 1.5's figures are in the run record Tile
clock tree and gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - 33.5 ps
   * - Hold slack, fast corner
     - 9.2 ps
   * - Mean clock latency, slow corner
     - 223 ps
   * - Clock skew, port skew
     - 28.0 ps, 9.7 ps
   * - Largest clock slew
     - 25.1 ps at the typical corner
   * - Power at virus activity
     - 17.8 mW, 2.7 mW of it in the clock tree
   * - Static IR drop
     - 0.32% (2.3 mV) against the tile share of 0.4%
   * - Utilization
     - 73.3%, 42,691 cells

Top clock tree and routing
--------------------------

The top reads the tile's final timing views from the clock tree on, so each
tile's clock pin has the insertion delay of its view. The ``clk`` trunk,
its taps and the tile drivers are described under Clocks above.

The ``axil_clk`` tree is small. With ``clk`` still entering at the south it
came out at 94 ps of latency against 477 to 692 ps for ``clk``, which cost
404 ps of setup on the paths between the two clocks. After the trees are
built, the clock script finds the ``clk`` registers that exchange data with
the ``axil_clk`` registers (about 80 of them), takes their mean latency at
the slow corner, and puts a chain of BUFx4 at the ``axil_clk`` root until
its registers arrive within 10 ps of that mean. The routed repair stage sets
the chain's length again for both corners on extracted parasitics.

After the repair on extracted parasitics, the hold cells that the routed
clock steps left with more hold than they need come out, judged on a fresh
extraction of the repaired layout, where the hold through each stays 12 ps
above the 16 ps margin (``flow/hold_recovery.tcl``). Shift mode then repairs
hold only where it is missed (SHIFT_HOLD_MARGIN = 0). With ``scan_en`` at 1
every register behind the key and value inputs is a scan flop that loads its
scan input, yet the kit's SDFH still checks hold at D by an arc with no
condition on SE. The shift constraints therefore count those inputs' hold
from a minimum input delay equal to the maximum (375 ps), and functional mode
times the same paths from 0 ps. On the layout of commit 7112764 the shift
stage then adds no cells, where a minimum of 0 had made it add 4,626, three of
which made the sequencer's inputs miss setup at SS by up to 25.4 ps. The two
modes read these paths alike on one layout and one extraction (run record
Shift-mode hold on the stream inputs). The guard stage that took such cells
off failing functional paths (``flow/shift_guard.tcl``) is out of the flow,
and SHIFT_GUARD is no longer set.

Global routing first failed with overflow on 28% of the die, in the spine
and over the tiles next to their west edges. The cause and the fixes are in
the run record Top global routing, and the timing closure that followed in
the run record Top timing closure. The top now routes with no violation
and signs off (run record Top sign-off).

.. figure:: images/atu_tile_routed.png
   :width: 40%

   The routed tile (``make layout-tile``).

.. figure:: images/atu_tile_trunk.png
   :width: 40%

   The tile's clock trunk (red), its delay buffers (green), drivers (black),
   clock gates (blue) and the local trees' wires (orange)
   (``make tile-trunk-picture``).

.. figure:: images/atu_top_detail.png
   :width: 40%

   Spine cells of the routed top and the key wires that cross it to tile 0's pins (x 20 to 36 um, y 1,140 to 1,156 um, M7 to M9 hidden, ``make handoff-picture``).

Power grid and IR drop
----------------------

A tile has M1 and M2 rails, M5 vertical straps and M6 horizontal straps, and
its M6 straps are its power pins. Two extra M5 strap pairs run over the
port column on the west edge and over the clock trunk's root at the core's
centre. The top has M7 vertical straps over the spine
and the tiles, landing on the tiles' M6, then M8 horizontal and M9 vertical
straps. M8 and M9 carry power only. The bump array has a 50 um pitch over the
whole outline with VDD and VSS in a checkerboard. On the estimated die that is
2 columns by 23 rows, or 23 bumps a rail. The grid scripts take a strap pitch
for each region, so straps can be added over the lane arrays, and clock buffers
in the lanes are spread by placement padding.

The IR limit is 3% per rail at 1.25 times power-virus power. Static drop is
linear in current, so this is 2.4% at power-virus power, which is where
sign-off measures it.

.. list-table::
   :header-rows: 1

   * - Share
     - At virus power
     - At 1.25 times
   * - A tile's own grid, from its pins
     - 0.4%
     - 0.5%
   * - The top, from the bumps to the tile pins and the top's cells
     - 2.0%
     - 2.5%
   * - Total
     - 2.4%
     - 3.0%

The checkerboard puts a VDD bump at both west corners of the die, so the
spine's ground current there runs about 77 um over M8 and M9 to the nearest
VSS bump. At release 1.1 the north-west corner's VSS window, over
``u_tile_0``'s stream inputs, read 2.52 times the median, with 4.2 of its
5.0 mV already on M9. Narrow VSS straps (0.28 um) now fill the gaps of the
regular M8 and M9 straps between each west corner and the outermost VSS pads
(``flow/atu_top/power_grid.tcl``).

The sign-off configuration of the top feeds each bump at points 4 um apart
along the M9 straps of its net that cross a 16 um pad, five points on each of
two straps. ``scripts/bump_sources.py`` writes these points from the DEF of
the grid, and fails where a bump meets no strap of its net.

The report for each tile instance adds the top's drop at that instance's pins
to the instance's drop under its own activity.

The top's share is the harder one. At an estimated 1.6 W/mm2 under the virus
the die draws 171 mW, about 244 mA at the typical 0.7 V, or 11 mA a VDD
bump. If each bump feeds the grid at one point, all of that current enters through one via stack
and spreads out through thin M9. The drop of such spreading grows with the log
of the ratio of the outer to the inner radius, and a via stack makes the inner
radius tiny. The design review worked this case at 2.7 to 3% for the top alone
(Granite-ATU design review, row 4). We therefore feed each bump over its pad
footprint on wide M8 and M9 straps under it, which makes the inner radius that
of the pad. The top grid is checked with lumped tile currents before the
outline is frozen.
