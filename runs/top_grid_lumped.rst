Top power grid with lumped tiles
================================

Before the top's outline is frozen we checked its grid for static IR drop with
each tile as one lumped load. We first ran it on the global route of the
second routing trial of the top (``build/top_route2/5_1_grt.odb``), and then
on the flow's global route at commit 3f478ed (``build/atu_top/5_1_grt.odb``,
die 102.92 by 1,168.74 um with the 30 um spine), which is the outline that
is frozen. The tables give the second run; the first differed by at most
0.02 points at any instance. Its grid is the one
of Granite-ATU floorplan, section Power grid and IR drop: M5 and M6 in the
spine, M7 straps landing on the tiles' M6 pins, and M8 and M9 straps of 1.6 um
at 8 um. The bumps are 2 by 23 at 50 um. ``scripts/bump_sources.py`` gave 230
feed points a net from this database's DEF, five points on each of two M9
straps under each 16 um pad.

The run is ``make top-grid-check TILE_SIGNOFF=build/signoff_full/atu_tile`` (``scripts/ir.mk``,
``flow/atu_top/grid_check.tcl``), one solver session a net. It takes about
15 s on 4 threads.

Method
------

The limit is 3% per rail at 1.25 times power-virus power, so every load is
scaled by 1.25 and the drops are compared with the shares at that power: 2.5%
for the top and 0.5% for a tile.

* Each tile instance gets its own sign-off power at virus activity, 17.86 mW,
  times 1.25, which is 22.33 mW, through ``set_pdnsim_inst_power``. The solver
  spreads an instance's power evenly over the nodes of its supply pin shapes.
  The SPICE deck of the network shows this: 5,175 current sinks of 6.16 uA on
  the 25 M6 VDD pins of each tile, 31.9 mA in all.
* The top's cells have no workload yet. Each takes the tile's power per area
  of logic (17.86 mW over 6,531 um2, or 2.74 uW/um2) times its own area and
  1.25. Taps take nothing. That is 41.6 mW in all, or 33.3 mW at virus power.
* The bumps are fed through a source file at 0.7 V (VDD) and 0 V (VSS). Each
  point feeds the M9 nodes within a square of 1.6 um, the strap width.
* The kit leaves M8 and M9 without resistance. We set them with
  ``set_layer_rc`` to 0.401 ohm a square, the value that sign-off uses for
  them. The run log lists every layer, and M1 to M7 and the vias already
  equal sign-off's values (M1 1.268, M7 0.401 ohm a square, V6 and V7 8.2,
  V8 6.3 ohm a cut).

The solver writes one row per tile instance in ``NET.voltage.csv``, placed at
the middle of the tile. We solved the same deck again with ngspice
(``build/ir/spice_check``). Each tile's row equals the worst of its M6 pin
nodes in that solution within 1 uV, and so does the worst drop of each net.

Results
-------

The run reported::

    Net              : VDD
    Total power      : 2.21e-01 W
    Worstcase IR drop: 9.30e-03 V
    Percentage drop  : 1.33 %

    Net              : VSS
    Worstcase IR drop: 5.90e-03 V
    Percentage drop  : 0.84 %

The worst VDD drop is at the pins of ``u_tile_7``, the south tile, at its
south-east corner, where the nearest VDD bump is furthest away. In the first run
the worst VSS drop was at a normalizer cell in the spine, 45 um south of the
middle channel; we did not locate it in the second. The table gives the
top's drop at each instance's pins, with ``scripts/ir_tiles.py`` adding the
tile's own sign-off drop (0.36% on VDD and 0.25% on VSS at virus power), all
at 1.25 times virus power.

.. list-table::
   :header-rows: 1

   * - Instance
     - Top VDD (%)
     - Top VSS (%)
     - Sum VDD (%)
     - Sum VSS (%)
   * - ``u_tile_0``
     - 1.283
     - 0.739
     - 1.735
     - 1.054
   * - ``u_tile_1``
     - 0.750
     - 0.713
     - 1.201
     - 1.027
   * - ``u_tile_2``
     - 0.762
     - 0.744
     - 1.214
     - 1.058
   * - ``u_tile_3``
     - 0.788
     - 0.734
     - 1.240
     - 1.048
   * - ``u_tile_4``
     - 0.773
     - 0.753
     - 1.225
     - 1.068
   * - ``u_tile_5``
     - 0.744
     - 0.749
     - 1.195
     - 1.063
   * - ``u_tile_6``
     - 0.767
     - 0.722
     - 1.219
     - 1.036
   * - ``u_tile_7``
     - 1.328
     - 0.728
     - 1.780
     - 1.042
   * - Top's own cells
     - 0.916
     - 0.843
     - 0.916
     - 0.843

Every instance is within the top's share of 2.5% and within 3% with its own
drop added. The worst sum is 1.78% (12.5 mV) on VDD at ``u_tile_7``.
The sign-off configuration's bump feed points were generated again from this
grid's DEF for the new die width.

The end tiles see about 0.5 points more VDD drop than the others. A tile
there has bumps on one side only, and the bumps nearest the die's east
corners are VSS bumps.

For the top's sign-off, ``make ir-tiles TOP_IR=DIR TILE_IR=DIR`` writes the
same table from the two levels' ``ir`` folders, with the top's run taken at
virus power (``TOP_IR_SCALE=1.0``). It fails on a missing file, a line that it
can't parse, a missing instance or a drop over the limit. We saw each of these
fail once on altered copies of this run's files (``build/ir/bad``), and the
vectorless run below failed on its drops.

Cross-checks
------------

.. list-table::
   :header-rows: 1

   * - Run
     - VDD worst (%)
     - VSS worst (%)
     - Tile pins VDD (%)
     - Tile pins VSS (%)
   * - As above, first database
     - 1.33
     - 0.82
     - 0.744 to 1.330
     - 0.712 to 0.752
   * - OpenROAD 26Q2 from the DEF, same loads, sources and resistances
     - 1.08
     - 0.95
     - 0.865 to 1.076
     - 0.871 to 0.950
   * - Source squares of 0.4 um
     - 1.36
     - 0.84
     - 0.776 to 1.356
     - 0.733 to 0.778
   * - Vectorless power for the top's cells (267 mW)
     - 8.48
     - 9.03
     - 0.796 to 2.493
     - 0.882 to 3.010

OpenROAD is the solver that sign-off runs. Its mesh is finer (1.31 million
resistors in its VDD deck against 0.68 million), and it reads the end tiles'
VDD about 0.25 points better and the other tiles up to 0.24 points worse. It writes the
tiles' rows in the same form, and ``scripts/ir_tiles.py`` read its output
unchanged (``build/ir/openroad_check``).

The vectorless estimate puts 214 mW into the top's cells at virus power, 93 mW
of it in the normalizer and 79 mW in the cells that repair and the clock
tree added, against
17.9 mW for a whole tile. We don't take it as the virus's power, because the
normalizer works only between jobs, but it shows that the result rests on the
top's power. With it, the top's cells beside tiles 3 and 4 drop 8.5% on VDD
and 9.0% on VSS.

Not checked
-----------

* The top's power under the power virus. The area estimate takes 0.82 mW for
  each tile's key and value capture, where the vectorless estimate with every
  stream bit inverting each cycle gives 2.8 mW. The figures here hold only
  until the top's own power run replaces the estimate.
* The cross-checks below were run on the first database only.
* Current density and dynamic drop. The current files are in
  ``build/ir/top_grid``, but nothing judges them.
* The sum adds the worst of each level wherever it lies, so it is an upper
  bound. The tile's own drop was measured with its 25 M6 pins held ideal.
