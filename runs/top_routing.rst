Top global routing
==================

The first ``make top-grt`` stopped with GRT-0116. The congestion report had
overflow on 28% of the die, up to 1,455% of capacity near (22.8, 904) um,
which is the first gcells of tile 1 behind its west pins:

.. code-block:: text

   M3              1059167        960609           90.69%   ...  214290
   M5               903971        725321           80.24%   ...  107333
   Total           5578600       3353816           60.12%   ...  542654
   [WARNING GRT-1285] 3528 nets must cross the edge of the area from (0.0, 736.4)
   to (22.2, 839.0) um, but at these settings the router counts 1878 tracks across it

The vertical layers of the spine (M3, M5, M7) were the ones short. The tile's
LEF blocks M1 to M6 over the whole tile and leaves M7 free, but a wire can
only reach M7 over a tile through a channel, since no horizontal layer is
left there. The horizontal overflow over the tiles is demand that the
router pushed out of the full spine. The tile's 764 signal pins are all on
M4 (0.17 um apart), not split over M4 and M6 as the floorplan planned. That
did not cause this overflow, and changing it is a tile change.

Cause
-----

We counted, at every 10 um along the die, the nets whose pins lie on both
sides (scratch scripts on the placed databases, not in the repository).
Each such net needs at least one vertical track in the spine. The 19.98 um
spine has about 920 vertical tracks after the layer adjustments and the
power straps. The placed top of the failing run had up to 2,044 such nets,
and 1,181 on average between 100 and 1,100 um.

.. list-table::
   :header-rows: 1

   * - Nets across the cut at
     - 650 um
     - 850 um
     - 950 um
     - Largest
   * - Failing run (older netlist), 19.98 um spine
     - 874
     - 1,944
     - 1,958
     - 2,044
   * - Bus registers held, 19.98 um spine
     - 1,117
     - 824
     - 1,082
     - 1,313
   * - Bus registers held, 30.02 um spine
     - 1,248
     - 526
     - 826
     - 1,345

The placer had spread the bus registers along the spine. Tile 3's table-bus
pin registers had their median at 990 um, 260 um north of the tile
(589 to 726 um). ``north_near`` ran from 315 to 1,065 um and ``middle`` from
97 to 1,061 um, and the normalizer from 100 to 950 um. Its timing-driven
placement also swelled cells in the crowded strip, which could only push
them further along it. The buffers follow from this. Of the 40,743 in
``build/atu_top/3_place.def`` (the placement of 09:57, which we read; the
failing route ran on the clock tree of an earlier one), 38,139 were
``rebuffer`` cells of the timing-driven global placement, about one per net,
most of them put in while the cells were still bunched. The rest were port
buffers (1,672) and repair's (932). By the net that they carry, about 7,000
sat on the normalizer's nets, 10,000 on the readout chain and the tile read
pins, 3,000 on the table bus and 1,451 in the ``scan_en`` tree.

With every register in place, each readout pair stage still has its input
and its output word across the spine between its two tiles, and so does
each table-bus stage. That is 512 readout and 375 table-bus nets on many
cuts. The floorplan's estimate of 460 wires missed this, and 920 tracks
cannot take it.

Fixes
-----

* ``flow/atu_top/place_guide.tcl`` holds 10,448 bus registers at the height
  of their tile pins or between the two tiles that a stage serves, fixed
  through the second global placement and freed before scan stitching. The
  one-bit request and status flops stay free: held beside tile 0 they
  missed setup by 98 ps against the sequencer.
* The normalizer joins the central band.
* The key and value pins lie level with the tile pins that they feed.
* The spine is 30.02 um (556 sites), the die 102.92 um wide, 10.8% more
  area. The floorplan check now allows 30 to 75% row use.
* ``PLACE_REPAIR_OVERFLOW = 0`` passes ``-keep_resize_below_overflow 0`` to
  the timing-driven placements, so they leave the netlist alone and repair
  after placement buffers it. The tile does not set it, so its placement
  commands are unchanged.
* ``axil_clk`` gets a chain of BUFx4 at its root after the trees are built,
  until its registers arrive within 10 ps of the mean ``clk`` latency of the
  81 core registers that they exchange data with.

The M7 straps over the tiles, the layer adjustments and the tile's pin
layers were left as they were. M7 was 16% used after the fixes.

Results
-------

Overflow is global routing's, at the settings of ``flow/route_global.tcl``.
Rows 2 and 3 are ``global_route -allow_congestion`` on the placed database,
before the clock tree; row 4 is the flow's stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS / TNS (ps)
     - Buffers placed
     - Overflow (tracks)
     - Die over 100%
   * - ``build/atu_top``, failing run
     - +23.2 / 0
     - 40,743
     - 544,613
     - 28%
   * - ``build/top_route1``, held, 19.98 um
     - -98.1 / -973
     - 33,722
     - 190,865
     - 17%
   * - ``build/top_route1w``, held, 30.02 um
     - -25.7 / -31
     - 34,289
     - 3,194
     - 2.6%
   * - ``build/top_route2``, all fixes
     - -38.3 / -233
     - 30,073
     - 6, then 35 after repair
     - 1.6%

Run ``build/top_route2`` by stage, slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Other
   * - Placement
     - -38.3
     - -233
     - not timed
     - 87,002 cells, 34.3% of the spine rows
   * - Clock tree
     - -106.8
     - -1,467
     - +6.0
     - 1,514 clock buffers, 22 of them on ``axil_clk``
   * - Global route
     - -79.9
     - -5,647
     - +6.3
     - 34 gcell edges over, 1,262,112 um of wire

Clocks at the clock-tree stage on estimated wires: ``clk`` 466 to 757 ps
(the earliest are tile clock pins, by design), ``axil_clk`` 662 to 749 ps,
its registers' mean 698 ps against 699 ps for the ``clk`` registers it talks
to. Before the fix ``axil_clk`` sat at 94 ps.

The failing paths at global routing are the query handshake
(``s_axis_query_tvalid`` into the sequencer, -75 ps), the quantizer's
``stage_data`` (-80 ps), and the AXI4-Lite outputs (-77 ps). The top's own
``clk`` latency spreads over about 100 ps among neighbouring spine flops
(651 ps at the sequencer, 747 ps at ``north_far``), which the port budgets,
counted from the mean arrival, pay for.

Not done in this record
-----------------------

The run record Top timing closure continues from here, to a routed top whose
own timing signs off. At the time of this record:

Detailed routing was not started, because setup misses by 80 ps after
global routing and 35 tracks of overflow remain in the central band at
(9 to 21, 560 to 660) um. The ``scan_en`` buffer tree still crosses each
cut about 190 times. No picture of the congestion was made. The failing
run's crossing counts come from the netlist before the last RTL change,
the others from the current one. Nothing here was checked by sign-off.
