Release checks
==============

``make signoff`` is the release run. It builds both levels to GDS with the
tile's final views (``make layout``), signs off the tile and then the top,
and then runs the project's own checks on the databases that sign-off just
read: the floorplan and scan check of each level, the scan shift simulation
through the routed netlists, the four-state reset check, flat timing on
sign-off's parasitics, the IR table per tile instance, and the targets that
sign-off doesn't measure (``make targets``, scripts/targets.tcl). Every
check runs to its end whatever the others give. The summary in
build/release/summary.txt has one line a check, and the run fails if any
line does. A sign-off line passes only with a zero exit code, ``"verdict":
"PASS"`` in the level's report.json, and every input that the report names
unchanged since.

``make release SIGNOFF_RUN=`` runs the same steps with the sign-off runs
left out, reading the reports already in build/signoff. That is how the
release was tried here, on the databases signed in the run record Top
sign-off. Its summary took 2 minutes 12 seconds.

Target rules
------------

Utilization is taken on the tile's final database as the area of cells and
taps over the area of the rows, with fillers and decaps left out, as the
floorplan check counts it at placement. We hold it to 72% within 2 points.
The specification (section Targets) sets 72% for die cost, and the outline
was sized for 72% with the clock tree and hold buffers in (run record Tile
outline). One step of the outline's 0.27 um grid in width moves the figure
by about 0.6 points, so a tile outside 70 to 74% is three steps or more off
its size. The floorplan check's wider window of 66 to 74% applies before
the clock tree, which added 2.9 points here (70.4% placed, 73.3% final).

The SLVT share counts every cell with a function (not fillers, decaps or
taps) whose master is of the SL flavour, at each level and for the whole
design with eight tile instances. A channel is the gap between two tiles
that face each other with no tile between them, from the top's final
database.

The tile's insertion delay is its mean clock arrival at its 7,331 registers,
midway between early and late, with an ideal clock at its pin, on
sign-off's parasitics, one corner a session. The port budgets of the tile
count from that mean. We compare it twice. The first comparison takes the
value that the top assumed for the tile. At first that was the larger clock
tree path of the tile's Liberty view, which the tree builder reads, after
checking that the view is the file whose hash the top's clock tree stage
recorded. Since commit c76c2d2 the top aligns each tile to the tile's mean
insertion, which the tile's final views write for each corner
(``atu_tile_slow.insertion``, ``atu_tile_fast.insertion``), so the check now
takes that file, after checking that it is the one the top's routed clock
step read. The second comparison takes what the tree built, on the top's
final database with sign-off's parasitics: for each tile, the mean arrival
at the top's registers that exchange data with it, less the arrival at its
clock pin.

The alignment of ``axil_clk`` is measured as the clock script does it, on
the top's final database with sign-off's parasitics: the mean arrival of
``axil_clk`` at its 66 registers against the mean arrival of ``clk`` at the
81 ``clk`` registers that exchange data with them.

The first runs below held all three comparisons to 8 ps, the hold
uncertainty. The insertion value that the top assumed keeps that bound,
since it is a measurement of one database by two extractions. The two
alignments (each tile against the top's registers, ``axil_clk`` against
``clk``) are now held to 25 ps, the skew that the tree builder may leave
between two registers of one tree (``CTS_MAX_SKEW``). Sign-off times the
actual arrivals, so an offset within that bound costs margin but hides no
miss. The delay buffers that set these alignments move a gap by 24.6 ps at
SS and 14.2 ps at FF, and the clock trees' own delay scales less between
the corners (0.65) than a buffer's (0.58), so no count of buffers gives
8 ps at both corners.

Results before the clock fixes
------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Figure on today's databases
     - Limit
     - Result
   * - Tile utilization
     - 73.33% (6,575 of 8,967 um2)
     - 70 to 74%
     - pass
   * - SLVT, tile / top / design
     - 8.26% / 3.71% / 7.32% (31,655 of 432,165 cells)
     - 32%
     - pass
   * - Channels between tiles
     - 7 channels, each 9.912 um
     - 10 um
     - pass
   * - View against the tile, SS
     - 206.5 ps against a mean of 188.9 ps (+17.6 ps)
     - 8 ps
     - fail
   * - View against the tile, FF
     - 120.9 ps against a mean of 111.0 ps (+9.9 ps)
     - 8 ps
     - fail
   * - Tree against the tile, SS
     - 188.7 to 231.0 ps for the eight tiles, worst u_tile_6 +42.1 ps
     - 8 ps
     - fail
   * - Tree against the tile, FF
     - 107.7 to 146.2 ps, worst u_tile_6 +35.2 ps
     - 8 ps
     - fail
   * - ``axil_clk`` to ``clk``, SS
     - 458.3 ps against 516.9 ps (-58.6 ps)
     - 8 ps
     - fail
   * - ``axil_clk`` to ``clk``, FF
     - 275.0 ps against 336.2 ps (-61.1 ps)
     - 8 ps
     - fail

The other lines of the summary::

    signoff atu_tile  FAIL  SIGNOFF PASS, setup 28.9 ps, hold 8.2 ps, IR 0.36%, power 17.9 mW, not run here, report of 2026-12-24 17:41, inputs changed since: tb/atu_tb.sv
    signoff atu_top   FAIL  SIGNOFF PASS, setup 0.0 ps, hold 9.2 ps, IR 0.98%, power 190.1 mW, not run here, report of 2026-12-24 18:51, inputs changed since: tb/atu_tb.sv
    check atu_tile    PASS  utilization 70.4% of 8967 um2 of rows, allowed 66 to 74%, 8 of 8 lines pass
    check atu_top     PASS  utilization 34.1% of 33925 um2 of rows, allowed 30 to 75%, 9 of 9 lines pass
    scan-shift        PASS  scan-shift: 32 passed, 0 failed, shifted 8 tile and 8 top chains
    reset-x           PASS  reset-x: 13 passed, 0 failed
    flat-timing       PASS  flat WNS setup 0.0 ps (func slow), hold 8.3 ps (func fast), flat-timing: 12 passed, 0 failed
    ir-tiles          PASS  worst tile instance 1.543% (u_tile_7 VDD, limit 3%), ir_tiles: PASS: 8 instances, 2 rails

The sign-off lines fail because the testbench was changed in the working
tree after those runs, so their reports no longer describe this checkout.
Both reports say SIGNOFF PASS.

Clock findings
--------------

The chain of 12 delay buffers at the root of ``axil_clk`` was set at the
clock tree stage on placement estimates. Measured the same way on the clock
tree database, the offset is +4.5 ps (the clock script printed 462 ps
against 461 ps). After routing, ``clk`` reaches the partner registers about
55 ps later than estimated while ``axil_clk`` stays put. The offset is
-36.1 ps on the flow's own parasitics of the final database and -58.6 ps on
sign-off's, and -61.1 ps at FF. So the balance is lost at both corners, not
only at FF. Sign-off's own figures show the same (``axil_clk`` 464 ps, ``clk``
516 ps at SS). Timing still closes on these paths, since they have a whole
``clk`` period.

The tile's view gives the tree the latest register's late arrival, 17.6 ps
above the mean at SS. The tree as built leaves 188.7 to 231.0 ps per tile,
so on average each tile's registers are clocked 0 to 42 ps before the top's
registers that feed them. Flat timing still passes at the boundary, with
hold slack of 39.2 ps into the tiles and 19.0 ps out of them at FF on
sign-off's parasitics.

Failing inputs
--------------

Each new check was run once on a bad input, each time with its own
``TARGETS_DIR`` below build/targets (since cleared by later runs).

.. list-table::
   :header-rows: 1

   * - Command
     - Failing line
   * - ``make targets UTILIZATION_TOLERANCE=1``
     - FAIL utilization atu_tile: 73.33% (6575 of 8967 um2 of rows), target 72%, allowed 71 to 73%
   * - ``make targets SLVT_LIMIT=5``
     - FAIL slvt atu_tile: 8.26% (3544 of 42904 cells), limit 5%, and FAIL slvt design: 7.32% (31655 of 432165 cells, with 8 tiles), limit 5%
   * - ``make targets TARGETS_TOP_DB=COPY``, where COPY is the top's final
       database with u_tile_3 moved 1 um south (``setLocation`` and
       ``write_db`` in a layout session, kept outside the repository)
     - FAIL channels atu_top: 7 channels, 8.912 to 10.912 um, widest between u_tile_2/u_tile_3, limit 10 um
   * - ``make targets TARGETS_VIEW_SS=build/atu_tile/views/atu_tile.lib``
       (the placed view, which the tree did not read)
     - FAIL tile view SS: build/atu_tile/views/atu_tile.lib is not the view of the top's clock tree, and FAIL insertion view SS: view 0.0 ps
   * - ``make targets TARGETS_TOP_SPEF_FF=build/targets/none.spef``
     - FAIL clocks atu_top: STA-1640, and targets: 7 passed, 5 failed
   * - ``make targets INSERTION_TOLERANCE=45 ALIGNMENT_TOLERANCE=65``
     - none: all 13 lines pass, so the clock checks can pass

The clock checks fail on today's databases, which is their failing case.
The summary was also run on a copy of the release folder with one status
file removed (``ir-tiles FAIL did not run``) and with the scan shift log
naming the routed database before the final one (``scan-shift FAIL ...
databases: build/atu_tile/5_2_route.odb``).

Not run
-------

The sign-off runs of the release (about 27 and 42 minutes at 8 threads)
were not run here, so ``make signoff`` as a whole has not been run. The
floorplan and scan check reads the placed databases, which is what it is
written for, not the final ones. Flat timing takes sign-off's SS parasitics
for both corners, which is right only while sign-off extracts the same file
for every corner (it does today). Which value the layout tool's tree builder reads
from the tile's view was not confirmed; the tree comparison does not depend
on it.

The release run
---------------

The first whole release run, at commit 7371a4b, is in the run record
Release runs. All the clock comparisons passed there except the alignment
of ``axil_clk`` at FF (-25.4 ps against 25 ps); the tile insertion that the
top assumed was within 1.0 ps of the tile's own at SS and 0.1 ps at FF.

The second release run, at commit b119337, passed every line, the
alignment of ``axil_clk`` at +3.3 ps at SS and -11.6 ps at FF.
