IR hot spots at power-virus activity
====================================

We looked for IR hot spots in both levels with the definition of the
specification, section IR-drop hot spots: 5.4 um windows whose mean drop is at
least 2.5 times the median window drop of the level and rail.
``scripts/ir_map.py`` reads the voltage file of each net from a sign-off IR
run, draws the drop map and lists each hot spot with the cells under it, taken
from the DEF of the layout that the run read. With ``--at`` it measures the
hot spots of an earlier run again and keeps that run's threshold.

The runs before the fix are the whole sign-off runs of the tile and the top
that ``runs/signoff.csv`` records (run records Tile sign-off and Top
sign-off). Every drop below is at power-virus power and in percent of 0.7 V,
as sign-off reports it. The tile's share of the limit is 0.4% and the top's
2.0% at that power.

Hot spots
---------

The tile had seven hot spots in three places. The top had none. Its worst
windows were 5.90 mV on VDD and 6.00 mV on VSS, 2.24 and 2.23 times the median
of 2.63 and 2.70 mV, against a threshold of 2.5 times. The end tiles see
6.09 mV (``u_tile_0``) and 6.11 mV (``u_tile_7``) on VDD at their pins against
4.96 to 5.36 mV at the other tiles, which is the end of the bump array and
well inside the top's share. We left the top's grid as it was.

The tile's thresholds were 1.084 mV on VDD (median 0.434 mV) and 1.047 mV on
VSS (median 0.419 mV). Window is the mean of the worst window, worst is the
worst supply pin in the hot spot. Both are given before and after the fix,
the after figures in the same box.

.. list-table::
   :header-rows: 1

   * - Hot spot
     - Rail
     - Box (um)
     - Window (mV, %)
     - Worst pin (mV, %)
     - Under it
     - Fix
   * - T1
     - VDD
     - x 32.4 to 37.8, y 37.8 to 43.2
     - 1.098 (0.157) to 1.007 (0.144)
     - 1.882 (0.269) to 2.253 (0.322)
     - 145 cells, 39 flops, the eight clock gates of the value accumulator
       groups, 7 BUFx12f roots of their trees, the BUFx12f leaf
       ``clkbuf_leaf_1_clk`` and 3 BUFx4 leaves
     - large clock buffers spread
   * - T5
     - VSS
     - same as T1
     - 1.049 (0.150) to 0.965 (0.138)
     - 1.474 (0.211) to 1.452 (0.207)
     - as T1
     - large clock buffers spread
   * - T2
     - VDD
     - x 0 to 5.4, y 43.2 to 54.0
     - 1.098 (0.157) to 0.467 (0.067)
     - 2.106 (0.301) to 0.819 (0.117)
     - 282 cells, 66 flops, 59 port buffers, 53 hold buffers, 5 BUFx4 leaves
     - port strap pair
   * - T3
     - VDD
     - x 0 to 13.5, y 56.7 to 70.2
     - 1.546 (0.221) to 0.724 (0.103)
     - 2.400 (0.343) to 1.874 (0.268)
     - 939 cells, 177 flops, 75 port buffers, 96 hold buffers, 2 BUFx8 of the
       main tree's fifth level, 2 BUFx8 leaves of gated trees, 12 BUFx4
       leaves
     - port strap pair, large clock buffers spread
   * - T6
     - VSS
     - x 0 to 8.1, y 59.4 to 64.8
     - 1.102 (0.157) to 0.736 (0.105)
     - 1.519 (0.217) to 1.248 (0.178)
     - 225 cells, 52 flops, 28 port buffers, 1 BUFx8, 4 BUFx4
     - port strap pair
   * - T4
     - VDD
     - x 0 to 5.4, y 113.4 to 135.0
     - 1.306 (0.187) to 0.600 (0.086)
     - 2.526 (0.361) to 1.026 (0.147)
     - 623 cells, 150 flops, 118 port buffers, 236 hold buffers, 41 cells of
       the key lanes, 11 BUFx4 leaves
     - port strap pair
   * - T7
     - VSS
     - x 0 to 8.1, y 129.6 to 137.2
     - 1.216 (0.174) to 0.765 (0.109)
     - 1.655 (0.236) to 0.972 (0.139)
     - 229 cells, 51 flops, 35 port buffers, 99 hold buffers, 21 cells of the
       key lanes, 7 BUFx4 leaves
     - port strap pair

After the fix no window of the tile reaches either threshold. The worst
pin of the tile went from 2.526 mV (0.361%) to 2.253 mV (0.322%) on VDD and
from 1.756 mV (0.251%) to 1.853 mV (0.265%) on VSS.

The top, rebuilt on the new tile, still has no hot spot. Its worst windows
are 5.87 mV on VDD and 6.21 mV on VSS (2.22 and 2.31 times the median),
against thresholds of 6.58 and 6.74 mV. Its worst pins rose, from 6.89 to
7.30 mV on VDD and from 6.53 to 6.87 mV on VSS, at clock buffers of the top's
own tree (``clkbuf_5_0__f_clk``, a BUFx12f at (29.1, 179.0) um, and
``clkbuf_leaf_955_clk`` at the north end). That tree was built again on the
tile's new timing views. The drop at the tile pins fell by 0.01 to 0.04 mV
at every instance. ``make ir-tiles`` on the two new runs gives a worst sum
of 1.486% at ``u_tile_0`` and ``u_tile_7`` on VDD at 1.25 times virus power,
against 1.543% before and the limit of 3%. The spine's cells are at 1.303%
against 1.230% before and the top's share of 2.5%.

Cause and fix
-------------

Five of the hot spots lie along the west edge, where every tile pin is
registered right behind its pin and the power virus inverts the key and value
pins on every beat. The port buffers, the hold buffers on the port paths and
the capture flops make this column the busiest in the tile. The regular M5
straps start with VSS at x = 1.38 um and VDD at 4.08 um, so the VDD rails of
the column ran 3 um beyond their first strap. Averaged over each column of
0.54 um across the whole height, VDD dropped 0.87 to 0.93 mV at x < 3.2 um
against 0.4 to 0.6 mV inside the tile.

``flow/atu_tile/power_grid.tcl`` adds one M5 strap pair over the port column,
VDD at x = 2.28 um and VSS at 3.18 um, with the same M2 to M6 vias as the
regular straps. It first checks that every signal pin lies on the west edge,
since the offset counts from there. The pins stay on M4, the tile's LEF is
unchanged (its M6 pins and blanket obstructions are the same), and the router
reached every pin with no violation.

The other two hot spots (T1, T5) are over the eight clock gates of the value
accumulator groups, which placement puts together in the middle of the tile,
with the BUFx12f roots of their trees beside them. T3 also holds four BUFx8.
``flow/atu_tile/clock_tree.tcl`` now moves every BUFx8 and BUFx12f of the tree
that stands within 2.7 um of another, in x and in y, to the nearest free place
on rings of 2.7 um, before the flow pads and legalizes the clock buffers. It moved 69 of the 143 large buffers. T1's window
then held 5 clock buffers instead of 11.

The worst single pin of T1 rose, from 1.882 to 2.253 mV, at
``clkbuf_leaf_1_clk``, a BUFx12f leaf that did not move and sits 2.1 um from
the nearest VDD strap. It is now the worst VDD pin of the tile. The worst VSS
pin moved to ``clkbuf_leaf_177_clk``, a BUFx4 leaf at (31.0, 113.4) um,
1.853 mV. Both are single pins, below the hot-spot threshold as
windows and below the tile's share.

We also tried putting every large clock buffer on a lattice of 2.7 um whose
columns lie midway between a VDD and a VSS strap. That gave a lower worst pin
on VDD (2.032 mV) but 2.094 mV on VSS, left T5 at 1.053 mV (a hot spot still),
and hold at the fast corner fell to 6.0 ps. We kept the first scheme, and the
tile rebuilt with it gave the same DEF and GDS as its first build.

Timing and routing
------------------

The tile was rebuilt with ``make layout-tile THREADS=4`` and the top with
``make layout-top THREADS=4``. The top's floorplan and placement did not run
again, since the tile's placed LEF did not change; its clock tree and all
later stages did, on the tile's new timing views. Sign-off timing is from
``signoff run ... --only power,ir,parasitics,slack`` on the tile and
``--only parasitics,slack`` on the top, with extracted parasitics. The tile's
GDS also passed ``--only power,drc`` (no violation, 17,393 markers in the rules
that stock blocks break, against 17,141 before), and that run gave the tile's
power to the top's power and IR run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - Setup, func, SS (ps)
     - 28.9
     - 33.5
     - 0.0
     - 11.6
   * - Hold, func, FF (ps)
     - 8.2
     - 9.2
     - 9.2
     - 9.3
   * - Setup, shift, SS (ps)
     - 5,679
     - 5,689
     - 4,330
     - 4,293
   * - Hold, shift, FF (ps)
     - 8.2
     - 9.2
     - 9.2
     - 9.3
   * - Global route overflow (tracks), last pass and final report
     - 5 and 0
     - 1 and 0
     - 3 and 3
     - 11 and 11
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Power at virus activity (mW)
     - 17.86
     - 17.77
     - 190.1
     - 189.7
   * - Static IR drop, worst rail
     - 0.361% (2.53 mV)
     - 0.322% (2.25 mV)
     - 0.984% (6.89 mV)
     - 1.042% (7.30 mV)

The tile's global router left one track over on M5 after its last pass
against five before, and its final congestion report shows none. M5 lost
0.9% of its track resources to the new straps, and the tightest area moved to
the port column at (5.7, 47.9) um, 92% full against 91% before. The top's
overflow changed with its repair on the new tile views, not with its grid,
which is the same.

Drop maps
---------

The pictures are in ``runs/images``, written by ``scripts/ir_map.py`` with
``--pixel 0.54 --zoom 2 --scale-mv 2.6`` for the tile and ``--pixel 1.08
--scale-mv 7`` for the top. Each pixel shows the worst drop of the supply pins
in it, from dark blue (none) through green and yellow to red at the scale
(2.6 mV in the tile, 7 mV at the top). Grey has no supply pin. A white box is
a hot spot of that run, a black box one of the run before. At the top each
tile is filled with the drop at its pins. North is up.

.. list-table::
   :header-rows: 1

   * - Tile VDD before
     - Tile VDD after
     - Tile VSS before
     - Tile VSS after
   * - .. image:: images/hotspots_tile_VDD_before.png
     - .. image:: images/hotspots_tile_VDD_after.png
     - .. image:: images/hotspots_tile_VSS_before.png
     - .. image:: images/hotspots_tile_VSS_after.png

.. list-table::
   :header-rows: 1

   * - Top VDD before
     - Top VDD after
     - Top VSS before
     - Top VSS after
   * - .. image:: images/hotspots_top_VDD_before.png
     - .. image:: images/hotspots_top_VDD_after.png
     - .. image:: images/hotspots_top_VSS_before.png
     - .. image:: images/hotspots_top_VSS_after.png

Release 1.1
-----------

The clock gates of release 1.1 took the top's own power from 41.9 to
24.9 mW, and the tile did not change. We ran the search again, with
``scripts/ir_map.py --factor 2.5`` as above, on the IR runs of sign-off of
the release-1.1 layouts (``make signoff`` at commit b8a69c7; the top's DEF is
the same file as that of the run that made the pictures below).

The top's median window fell from 2.384 to 1.772 mV on VDD and from 2.481 to
1.934 mV on VSS, while the windows beside the tiles' pins, which carry the
tiles' current, kept their drop. VDD has no hot spot. On VSS one window now
reaches 2.52 times the median, at the north-west corner of the die beside
``u_tile_0``'s key and value pins (x 0.0 to 5.4 um, y 1,152.9 to 1,161.0 um):

.. code-block:: text

    VSS: 227341 cell pins, worst 5.482 mV (0.783%), median window 1.934 mV, hot spot from 4.834 mV (5.4 um windows)
    VSS: hot spot x 0.0-5.4 y 1152.9-1161.0 um: window mean 4.880 mV (0.697%), worst 5.382 mV (0.769%) at clkbuf_leaf_256_clk, 168 cells, 32 flops, 3 clock buffers

Measured with ``--at`` on the release-1.0 run, the same window read 4.857 mV
and its worst pin 5.373 mV, so its drop did not change. It counts as a hot
spot now only because the rest of the top draws less. It lies 20 um west and
15 um north of the nearest VSS bump, over the port buffers, hold cells and
capture flops of the key and value inputs. The grid there is the regular
one: M5 straps at x = 1.38 and 4.08 um and M6 straps every 2.7 um, as read
from the final DEF, so a strap pair over the port column like the tile's
would add little; we take the drop to come from the path up to the bumps, which
we did not analyse further. We did not
change M7 to M9 for it: the fix would cost another layout and sign-off of the
top, and its drop is 0.70% at virus power against the top's share of 2.0%.
It stays open.

The tile's layout and IR run are those of release 1.0. The same search on its
release-1.0 and release-1.1 runs finds one VSS window at 1.008 mV against a
threshold of 1.003 mV (2.51 times the median) at x 27.0 to 32.4 um and y 56.7
to 62.1 um, over a BUFx8 and three BUFx4 clock buffers. The fix above reported no
window at the threshold, on its own run of the tile; the IR of both release
runs puts this one just over it. It too stays open.

.. list-table::
   :header-rows: 1

   * - Top VDD, release 1.1
     - Top VSS, release 1.1
   * - .. image:: images/hotspots_top_VDD_release11.png
     - .. image:: images/hotspots_top_VSS_release11.png

Release 1.2
-----------

The search itself had a fault. It cut pin positions into half-window steps
by floating division, so a pin on a step's edge (27.0 um gives 9.999...
steps) fell into the step below, and every window took the supply rails on
its far edge instead of its near one. ``scripts/ir_map.py`` now rounds the
positions before the cut. All figures in this section come from the
corrected search; on the release-1.1 runs it reads the top's window at
4.862 mV (threshold 4.818 mV, 2.52 times the median) and finds no window of
the tile at 2.5 times.

Top corner
~~~~~~~~~~

We read the release-1.1 IR run of the top by layer: sign-off's VSS script,
run again on the same layout, gave the same voltage file, and OpenROAD's IR
map of that run gave the drop of each layer's nodes. At the hot-spot window
and at the median window of the spine, in mV:

.. list-table::
   :header-rows: 1

   * - Window
     - On M9
     - M9 to M7
     - M7 to M6
     - M6 to M5
     - M5 to M2
     - At the cells
   * - North-west corner
     - 4.20
     - 0.02
     - 0.14
     - 0.24
     - 0.38
     - 4.98
   * - Median window
     - 1.73
     - 0.03
     - 0.02
     - 0.07
     - 0.11
     - 1.96

Of the corner's 3.02 mV above the median, 2.47 mV is already on M9. The
grid is regular there (VSS straps on M9 at x = 3.08 and 11.08 um, on M8 at
y = 1,155.08 and 1,163.08 um, with vias at every crossing), and the window
draws 159 uW, close to the busiest windows of the spine (173 uW). The cause
is the bump array: its checkerboard puts a VDD bump at both west corners,
and the nearest VSS bumps lie about 77 um from the window, at (26.46,
1,084.37) and (76.46, 1,134.37) um. The cells' own stack below the corner
(0.78 mV) is above the median but not what makes the window stand out.

``flow/atu_top/power_grid.tcl`` now fills the gaps of the regular M8 and M9
straps between each west corner and the outermost VSS pads with 0.28 um VSS
straps: five on M9 west of the first column of VSS pads, 19 on M8 beyond the
column's last pad and 18 below its first, kept inside the core. The step
finds their place from the die and core, the bump pitch and pad, and the
grid's own settings, takes its vias from the grid's connect rules with
their cut pitches, and stops if a strap cannot keep the kit's spacing to the
regular ones (pdngen drops a strap silently within about 1.05 um). M8 and
M9 still carry power alone. Before the flow was run, the grid alone was
rebuilt on the release-1.1 layout and IR run again: the window fell from
4.880 to 4.523 mV on the old search, and VDD did not change.

Tile window
~~~~~~~~~~~

The tile's layout is that of release 1.1. Its one VSS window (1.008 mV
against 1.003 mV) came from the search's fault above: measured with the
corrected search, it reads 0.972 mV against a threshold of 1.002 mV, and the
tile has no window at 2.5 times its median on either rail. Its worst windows
are 1.012 mV on VDD (2.44 times) and 0.972 mV on VSS (2.42 times), in the
band of the value accumulators' stage flops at y 56.7 to 64.8 um.

Before we found the fault we tried a fix in the tile: spreading BUFx4 clock
buffers away from the large ones (104 of 340 moved) and one more M5 strap
pair through that band. It took the window to 0.642 mV and the tile's worst
pins to 1.736 (VDD) and 1.654 mV (VSS), and setup at SS to 35.1 ps, but hold
at FF fell from 9.2 to 8.0 ps, and its strap stood at a fixed offset rather
than one found by query. It was not kept.

Release run
~~~~~~~~~~~

The release run at commit e1e47dc (run record Release runs) finds no hot
spot in either level:

.. code-block:: text

    top VDD: worst 6.076 mV (0.868%), median window 1.811 mV, hot spot from 4.527 mV
    top VSS: worst 5.105 mV (0.729%), median window 1.872 mV, hot spot from 4.679 mV
    top VSS: earlier hot spot x 0.0-5.4 y 1152.9-1161.0 um: window mean 4.862 -> 4.516 mV (0.645%),
             worst 5.382 -> 5.028 mV (0.718%)
    tile VDD: worst 2.253 mV (0.322%), median window 0.414 mV, hot spot from 1.034 mV
    tile VSS: worst 1.853 mV (0.265%), median window 0.401 mV, hot spot from 1.002 mV

The top's highest VSS window is now the corner's, at 4.520 mV (2.41 times
the median), and its highest VDD window lies below 2.3 times. The worst pin
of the top fell from 6.961 to 6.076 mV on VDD and from 5.482 to 5.105 mV on
VSS. The VDD drop at the pins of the end tiles (6.0 mV against 4.8 to
5.2 mV at the others) is the mirror of the ground corner, where the east
corners hold VSS bumps; it is not a hot spot and was left as it is.

.. list-table::
   :header-rows: 1

   * - Top VDD, release 1.2
     - Top VSS, release 1.2
     - Tile VDD, release 1.2
     - Tile VSS, release 1.2
   * - .. image:: images/hotspots_top_VDD_release12.png
     - .. image:: images/hotspots_top_VSS_release12.png
     - .. image:: images/hotspots_tile_VDD_release12.png
     - .. image:: images/hotspots_tile_VSS_release12.png

Release 1.3
-----------

Release 1.3 changed the top's placement and clock tree, not its grid or
bumps, and left the tile as it was. The same search with ``--factor 2.5`` on
the top's IR runs of the release run at commit 9786a8c finds no hot spot:

.. code-block:: text

    top VDD: worst 6.093 mV (0.870%), median window 1.828 mV, hot spot from 4.569 mV
    top VSS: worst 5.316 mV (0.759%), median window 1.878 mV, hot spot from 4.695 mV

Against release 1.2 the worst pins moved from 6.076 to 6.093 mV on VDD and
from 5.105 to 5.316 mV on VSS. The tile's search stands as in release 1.2,
on the same layout.

.. list-table::
   :header-rows: 1

   * - Top VDD, release 1.3
     - Top VSS, release 1.3
   * - .. image:: images/hotspots_top_VDD_release13.png
     - .. image:: images/hotspots_top_VSS_release13.png

Release 1.4
-----------

Release 1.4 replaced the top's clock tree by a trunk of BUFx16f drivers
along the middle of the spine, with register and gate taps beside each
tile, and left the grid, the bumps and the tile as they were. The trunk's
drivers and the taps' delay buffers keep two free sites on either side,
as the clock buffers do. The same search with ``--factor 2.5`` on the top's
IR runs of the release run at commit ffaca75 finds no hot spot:

.. code-block:: text

    VDD: 218697 cell pins, worst 5.703 mV (0.815%), median window 1.839 mV, hot spot from 4.596 mV (5.4 um windows)
    VSS: 218697 cell pins, worst 5.201 mV (0.743%), median window 1.889 mV, hot spot from 4.722 mV (5.4 um windows)

Against release 1.3 the worst pins moved from 6.093 to 5.703 mV on VDD and
from 5.316 to 5.201 mV on VSS.

.. list-table::
   :header-rows: 1

   * - Top VDD, release 1.4
     - Top VSS, release 1.4
   * - .. image:: images/hotspots_top_VDD_release14.png
     - .. image:: images/hotspots_top_VSS_release14.png

Release 1.5
-----------

Release 1.5 replaced the tile's clock tree by a trunk of BUFx16f drivers
with a register tap and up to four gate taps a quarter (run record Tile
clock tree and gates). The same search with ``--factor 2.5`` on the tile's
IR run of the release run at commit 4ee321b finds one VDD and three VSS hot
spots, all in the north-west corner over the key lanes, the key input
registers and the gate tap ``clk_trunk_nw3_gates``, and one VSS window in
the middle of the lanes:

.. code-block:: text

    VDD: 75503 cell pins, worst 2.579 mV (0.368%), median window 0.391 mV, hot spot from 0.977 mV (5.4 um windows)
    VDD: hot spot x 5.4-16.2 y 121.5-129.6 um: window mean 1.257 mV (0.180%), worst 2.579 mV (0.368%) at clk_trunk_nw3_gates, 390 cells, 119 flops, 8 clock buffers
    VSS: 75503 cell pins, worst 2.574 mV (0.368%), median window 0.365 mV, hot spot from 0.913 mV (5.4 um windows)
    VSS: hot spot x 21.6-27.0 y 99.9-105.3 um: window mean 0.916 mV (0.131%), worst 1.515 mV (0.216%) at g_lane[0].u_lane._2345_, 111 cells, 34 flops, 1 clock buffers
    VSS: hot spot x 8.1-16.2 y 124.2-129.6 um: window mean 1.054 mV (0.151%), worst 2.574 mV (0.368%) at clk_trunk_nw3_gates, 249 cells, 47 flops, 5 clock buffers
    VSS: hot spot x 2.7-8.1 y 132.3-137.2 um: window mean 0.934 mV (0.133%), worst 1.158 mV (0.165%) at hold10103, 122 cells, 31 flops, 1 clock buffers
    VSS: hot spot x 16.2-27.0 y 132.3-137.2 um: window mean 1.075 mV (0.154%), worst 1.521 mV (0.217%) at clkbuf_leaf_13_clk_trunk_nw_tap_net, 166 cells, 62 flops, 3 clock buffers

The run at commit c96bb5e, with one gate tap a quarter, had one hot spot on
each rail in the same corner (VDD window mean 1.111 mV, VSS 1.003 mV). The
windows' means are 0.13 to 0.18% of the supply, against medians of 0.37 and
0.39 mV; they count as hot spots because the corner draws two to three
times the tile's typical current, not because their drop nears the share.
They stay open (pending row ``tile_hotspots``); no fix was tried.

.. list-table::
   :header-rows: 1

   * - Tile VDD, release 1.5 run
     - Tile VSS, release 1.5 run
   * - .. image:: images/hotspots_tile_VDD_release15.png
     - .. image:: images/hotspots_tile_VSS_release15.png

The same search on the top's IR run of that release (``--blocks`` for the
eight tiles) finds one hot spot on each rail, both at the west edge beside
the key and value inputs, where the release-1.1 VSS window stood:

.. code-block:: text

    VDD: 221406 cell pins, worst 5.864 mV (0.838%), median window 1.862 mV, hot spot from 4.656 mV (5.4 um windows)
    VDD: hot spot x 0.0-5.4 y 394.2-399.6 um: window mean 4.702 mV (0.672%), worst 5.864 mV (0.838%) at FILLER_1458_2, 133 cells, 37 flops, 2 clock buffers
    VSS: 221406 cell pins, worst 5.450 mV (0.779%), median window 1.914 mV, hot spot from 4.784 mV (5.4 um windows)
    VSS: hot spot x 0.0-8.1 y 1150.2-1163.7 um: window mean 4.840 mV (0.691%), worst 5.450 mV (0.779%) at clkbuf_leaf_3_clk_trunk_north_0_0_tap_net, 431 cells, 68 flops, 5 clock buffers

Both windows hold the key and value inputs' hold cells (the VDD one 87 of
its 133 cells). They
are 0.67 and 0.69% against the top's share of 2.0% and stay open (pending
row ``tile_hotspots`` names both levels); no picture of the top was kept.

Release 1.6
-----------

Release 1.6 changes the tile's value path and lays out both levels again,
and the top's shift stage no longer adds hold cells on the key and value
inputs (run record Shift-mode hold on the stream inputs). The same search
with ``--factor 2.5`` on the IR runs of the release run at commit 9c3e579
finds one VDD and three VSS hot spots in the tile, against one and four at
release 1.5. The north-west corner keeps one VSS window, and the others lie
at the south-west gate tap's leaf buffers and in the north-west row of key
input registers:

.. code-block:: text

    VDD: 73464 cell pins, worst 2.284 mV (0.326%), median window 0.374 mV, hot spot from 0.934 mV (5.4 um windows)
    VDD: hot spot x 27.0-32.4 y 56.7-62.1 um: window mean 0.988 mV (0.141%), worst 1.582 mV (0.226%) at clkbuf_leaf_15_clk_trunk_sw_tap_net, 166 cells, 43 flops, 4 clock buffers
    VSS: 73464 cell pins, worst 2.612 mV (0.373%), median window 0.355 mV, hot spot from 0.888 mV (5.4 um windows)
    VSS: hot spot x 24.3-32.4 y 56.7-64.8 um: window mean 0.948 mV (0.135%), worst 1.699 mV (0.243%) at clkbuf_leaf_21_clk_trunk_sw_tap_net, 368 cells, 67 flops, 7 clock buffers
    VSS: hot spot x 13.5-27.0 y 129.6-137.2 um: window mean 1.162 mV (0.166%), worst 1.784 mV (0.255%) at clkbuf_2_0__f_clk_trunk_nw_tap_net, 284 cells, 115 flops, 7 clock buffers
    VSS: hot spot x 0.0-8.1 y 132.3-137.2 um: window mean 0.964 mV (0.138%), worst 1.210 mV (0.173%) at hold8331, 164 cells, 33 flops, 1 clock buffers

The tile's worst pin, 2.612 mV (0.373%), is now the gate tap
``clk_trunk_se0_gates`` in the south-east quarter, on a spike along its M1
rail that falls to about 1 mV within 3 um, so it counts in no window.

.. list-table::
   :header-rows: 1

   * - Tile VDD, release 1.6 run
     - Tile VSS, release 1.6 run
   * - .. image:: images/hotspots_tile_VDD_release16.png
     - .. image:: images/hotspots_tile_VSS_release16.png

At the top (``--blocks`` for the eight tiles, ``--block-size 68.58
137.16``) the VSS window beside ``u_tile_0``'s key and value pins is gone
and one VDD window remains at the west edge, beside the stream inputs of
``u_tile_5``:

.. code-block:: text

    VDD: 214786 cell pins, worst 5.948 mV (0.850%), median window 1.765 mV, hot spot from 4.413 mV (5.4 um windows)
    VDD: hot spot x 0.0-10.8 y 383.4-394.2 um: window mean 4.811 mV (0.687%), worst 5.716 mV (0.817%) at PHY_EDGE_ROW_1432_1_Left_5751, 521 cells, 139 flops, 7 clock buffers
    VSS: 214786 cell pins, worst 5.371 mV (0.767%), median window 1.835 mV, hot spot from 4.588 mV (5.4 um windows)

.. list-table::
   :header-rows: 1

   * - Top hot spot
     - Release 1.5 (4ee321b)
     - Release 1.6 (9c3e579)
   * - VDD, west edge
     - 4.702 mV window mean (0.672%), 133 cells, 87 of them hold cells
     - 4.811 mV (0.687%), 521 cells in a 10.8 um window, 200 hold cells
   * - VSS, west edge at ``u_tile_0``
     - 4.840 mV (0.691%)
     - none (no window over 4.588 mV)

The top's hold cells fell from 10,835 to 6,425, the 4,626 of the shift
stage among them, but the VDD window at the west edge stayed, with the functional hold cells of the key and value inputs in
it. Both levels' hot spots stay open (pending row ``tile_hotspots``); no fix
was tried.

Not checked
-----------

* Only the checks named above were run on the new layouts: power, ir,
  parasitics, slack and drc on the tile, and parasitics, slack, power and ir
  on the top. Clocks (port skew and clock slew), electrical, the top's DRC,
  equivalence, gate simulation and the rest of sign-off were not, and neither
  level has a whole sign-off run on them yet. The top's levels check needs
  the tile's whole run.
* Flat timing across the levels was not run.
* Current density in the new straps, of the tile and of the top's corners,
  was not judged.
* The hot-spot windows count supply pins, so a window's drop weighs every
  cell alike whatever its current.
