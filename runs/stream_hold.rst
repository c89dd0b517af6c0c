Stream input hold
=================

Each of the 2,304 key and value bits (``s_axis_key_tdata``,
``s_axis_key_tuser``, ``s_axis_value_tdata``, ``s_axis_value_tuser``) goes
from its pin through an input buffer to one capture register in
``g_tile[*].u_kv_ingress``. In the release layout these inputs carried 7,362 of the top's 10,958 hold cells. We
read their worst hold paths at FF, tried to clock the capture registers
earlier within their setup slack, and ran the top from the clock tree to GDS
with the best version of that change. It removed 3% of the stream hold cells
and added more hold cells elsewhere, so the change was not kept.

Cause
-----

The specification's input delay of 0 ps counts from the clock pin of a
reference register that the constraints pick near the mean arrival. The timer
takes that arrival early (x0.95) and the capture register's late (x1.05), and
credits no common path between a reference pin and a capture clock. The worst
path at FF on sign-off's parasitics of the release layout:

.. code-block:: text

     324.7883 ^ u_normalize.save_sum[6][21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       0.0000  324.7883 ^ input external delay
      18.8937  344.4845 ^ input327828/Y (HB2xp67_ASAP7_75t_R)
      35.4168  379.9014 ^ hold374856/Y (HB4xp67_ASAP7_75t_R)
      13.1914  393.0927 ^ hold374857/Y (BUFx2_ASAP7_75t_R)
      18.2621  411.3548 ^ hold387902/Y (HB2xp67_ASAP7_75t_R)
     394.1926 ^ g_tile[2].u_kv_ingress.key_data_capture[94]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       8.0000  402.1926   clock uncertainty
       0.0000  402.1926   clock reconvergence pessimism
      -4.7662  397.4264   library hold time
                13.9587   slack (MET)

The two clock edges stand 69.4 ps apart. Midway between early and late, the
reference register's clock arrives at the mean (346.8 ps) and the capture
register's 24.1 ps later, the latest of all port registers. The other 45.3 ps
is the spread between the early and the late clock paths, mostly the 5%
derates on about 350 ps of insertion delay. The two registers lie in
different halves of the tree, which splits right below ``clkbuf_0_clk``, but
sharing it would not help: on the clock tree stage's estimates, a reference
and a capture register that share the tree down to ``clkbuf_11_26__f_clk``
got 0.0 ps of reconvergence credit. With 8 ps of uncertainty and
the flop's hold time (-4.8 ps for a rising input, about +7 ps for a falling one)
a bit needs 40 to 75 ps of data delay at FF, and the pin and input buffer give
13 to 20 ps. The cause is the one named in the run record Top repair buffers.

Two further findings bear on the count:

* Hold repair ratchets between views. The clock tree stage repairs on
  placement estimates and put in 4,591 stream hold cells (about 575 a tile).
  Global routing, whose estimate put tile 3's capture registers about 10 ps
  later against the mean than the tree stage did, added 2,767 more, most of
  them on tiles 2 and 3 (552 and 603) and 7 on tile 5. Sign-off puts tile
  3's capture registers at the mean, where its inputs keep 40 ps of hold
  slack at the least. Over all stream inputs the hold slack at FF is 14 ps
  at the least and 42 ps at the median, against the flow's margin of 6 ps.
* The inputs have little setup slack left. The hold cells are 2.5 to 3 times
  slower at SS than at FF, and the top's worst setup path at sign-off
  (6.4 ps) is ``s_axis_key_tdata[551]`` into tile 4, through five hold cells
  with 330 ps of data delay. Among the 2,304 inputs, a tenth have less than
  25 ps of setup slack at SS.

Why the capture registers can't move far
----------------------------------------

Sign-off holds every register on a port path within 41.7 ps (5% of the
period) of the mean arrival, at every corner. The tree's delay is mostly in
its buffers, which are 1.6 to 2 times slower at SS, so each picosecond gained
at FF costs about two at SS, and SS sets the limit. The capture registers'
offsets also move between views, tile by tile: against the clock tree
stage's estimates, sign-off puts tile 7 about 17 ps earlier and tile 1 about
6 ps later at SS. The release layout has them at -17.4 to +17.2 ps from the
mean at SS and -16 to +24 ps at FF. Leaving room for that drift, they can
move about 20 ps earlier at SS, which is 10 ps at FF, or a fifth of a bit's
need at best.

We tried these structures after the tree was built, on the release tree at
the clock tree stage's estimates (capture offsets from the mean of all clk
registers, median and range):

.. list-table::
   :header-rows: 1

   * - Structure
     - SS (ps)
     - FF (ps)
   * - Release tree
     - +1.5 (-5.9 to +7.1)
     - +0.3 (-3.7 to +11.5)
   * - Each leaf's capture registers on a BUFx12f of their own, on the leaf's parent net
     - -3.1 (-27.5 to +8.9)
     - -1.9 (-15.5 to +14.7)
   * - The same with BUFx8
     - +0.1 (-17.1 to +9.6)
     - -0.5 (-9.6 to +14.3)
   * - Capture registers straight on the leaf's parent net
     - -9.4 (-52.8 to +48.8)
     - -3.7 (-30.1 to +68.8)
   * - Each leaf's capture registers on a BUFx4 two nets up
     - -31.4 (-63.3 to -0.2)
     - -15.0 (-36.5 to +13.9)
   * - The same, with delay buffers to no earlier than -22 ps at SS and -12 ps at FF
     - -9.4 (-22.0 to +6.7)
     - -1.2 (-11.9 to +16.0)
   * - One branch (a BUFx12f and BUFx4 leaves) for the registers under each net three levels up
     - +7.6 (-15.0 to +42.4)
     - +5.7 (-6.0 to +29.4)
   * - One branch for each tile from the net that all its leaves share
     - up to +173
     - up to +101

The extra loads on the upper nets also made every register later (the mean
rose by 12 to 16 ps at SS), and the one-branch-a-tile version hung tiles 2
and 4 from the root net with one long unbuffered wire. We ran the flow with
the delay-buffered version, which was the only one inside the limit.

Run
---

The change was a section of ``flow/atu_top/clock_tree.tcl`` ahead of the
``axil_clk`` and tile alignment: the capture registers of each leaf moved to
a BUFx4 of their own on the net two levels up, at the middle of the group,
and one delay buffer a round (at most six rounds) went ahead of each group
that was earlier than 22 ps before the mean at the slow corner or 12 ps at
the fast one. It added 259 group buffers and 322 delay buffers to the tree.
The top then ran from the clock tree to GDS (``make -f flow/stages.mk
LEVEL=atu_top gds``, 6 minutes on 8 threads); the tile was not touched.

Before is the release layout; after is this run. Hold cells come from
``make repair-buffers``, slacks from the flow's final report (extracted
parasitics, both corners), and the sign-off rows from the timing facts of
``signoff run signoff/atu_top.toml --only timing`` on each layout (the
release run for before).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold cells: key/value ports
     - 7,362
     - 7,152
   * - Hold cells: scan
     - 1,338
     - 1,926
   * - Hold cells: spine to spine
     - 441
     - 1,120
   * - Hold cells: tile to spine
     - 1,441
     - 1,267
   * - Hold cells: query and context ports
     - 229
     - 295
   * - Hold cells: spine to tile, clocks, AXI4-Lite ports
     - 147
     - 104
   * - Hold cells, all
     - 10,958
     - 11,864
   * - Placed cells (tile instances included)
     - 80,811
     - 82,414
   * - Setup WNS / TNS at SS
     - 0.0 / 0.0 ps
     - -1.7 / -2.0 ps
   * - Hold WNS at SS / FF
     - 32.1 / 11.8 ps
     - 27.6 / 11.0 ps
   * - Capture registers from the mean at the clock tree stage, SS
     - -5.9 to +7.1 ps
     - -22.0 to +6.0 ps (groups)
   * - The same, FF
     - -3.7 to +11.5 ps
     - -12.0 to +15.5 ps (groups)
   * - Capture registers from the mean at sign-off, SS
     - -17.4 to +17.2 ps, median +1.2
     - -33.0 to +15.9 ps, median -13.6
   * - The same, FF
     - -16.0 to +24.1 ps, median +0.2
     - -23.4 to +14.3 ps, median -2.8
   * - Stream inputs at sign-off: least setup slack at SS
     - 6.4 ps
     - 1.0 ps
   * - Stream inputs at sign-off: hold slack at FF, least and median
     - 14.0 / 42.0 ps
     - 24.3 / 50.7 ps
   * - Mean clock arrival at sign-off, SS / FF
     - 554.4 / 346.8 ps
     - 571.8 / 356.9 ps

At the clock tree stage the worst stream input needed as much as before
(-68.1 ps against -65.5 ps before repair), and 2,697 endpoints failed hold
there against 2,435. The new ones are the paths from the capture registers,
which now launch earlier, into their pin registers (spine to spine) and into
the next flop's scan input.

Sign-off saw the capture registers move: the latest at FF came 10 ps earlier
and the median 3 ps, while the earliest at SS reached -33.0 ps, 8.7 ps inside
the limit. The hold cells had already been placed by the estimates at the
clock tree and global routing stages, though, so the gain shows only as more
hold slack at sign-off (median 50.7 ps), and the stream inputs lost another
5 ps of setup slack at SS.

Sign-off's timing groups (``--only timing``, 40 minutes on 8 cores) passed
on this layout: setup slack 1.0 ps at SS (6.4 ps in the release run), hold
slack 10.7 ps at FF (11.6 ps), and port skew of 33.0, 27.6 and 23.4 ps at
SS, TT and FF against 41.7 ps, all three at
``g_tile[7].u_kv_ingress.val_scale_capture[3]``.

Not checked
-----------

No other sign-off group was run on this layout, and the power at virus
activity, the IR drop and the scan shift simulation were not run either. The
build was put back to the release layout afterwards.

Flops with a smaller hold time for a falling input (SDFHx4, about 2 ps less
than SDFHx1 at FF at small slews in the kit's tables) were not tried.
Larger levers, also not tried, are a shorter insertion delay (the derate
alone is about a tenth of it at FF) and a single hold repair of these inputs
on extracted parasitics, which would avoid the ratchet above.
