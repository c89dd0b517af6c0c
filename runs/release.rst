Release runs
============

The design counts as signed off when one ``make signoff`` run from a clean
checkout of one commit gives SIGNOFF PASS at both levels and every project
check passes (run record Release checks gives the checks and their rules).
Each run below was made in a fresh clone of the repository, next to the
locked limits, with an empty build folder, an empty HOME and
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, so that sign-off wrote its
figures into the clone's ``runs/signoff.csv``.

Release history
---------------

Release 1.4 is signed off, and every line of its release run passed. The
release run (``make signoff`` from a clean checkout of commit ffaca75,
section Release 1.4 below) gave SIGNOFF PASS at both levels, the tile
(``atu_tile``) on its own and the top (``atu_top``) with its eight tiles as
hardened blocks, and all 32 of its lines passed. Release 1.4 replaces the
top's ``clk`` tree, which the tree builder had built with stock settings, by
a trunk of fixed drivers that halves the column of tiles, with a tap for the
registers and one for the clock gates beside each tile, the gates moved to
their registers, and the taps evened out on the routed layout (floorplan
and clocking document, Clocks; run record The top's clock trunk). The free
registers now lie within 20.3 ps of one another at SS and 18.8 ps at FF (61.0
and 47.4 at release 1.3), the port registers within 10.9 ps of their mean
(34.9), and the routed balancing moved 4 of the 53 gates. The mean insertion
at SS stayed at 545.5 ps (541.7), against the aim of 420 ps and the written
estimate of 440 to 460 ps. Hold cells fell to 8,408 (10,945; aim 8,000) and
repair buffers to 25,363 (28,605), the top's SLVT share to 5.02% (15.39%).
Setup between edge-triggered registers at SS is 24.7 ps (18.2), hold at FF
6.8 ps (6.0), and the unit draws 168.0 mW at power-virus activity against
the specification's goal of at most 172.0 mW (167.9 at release 1.3). The
tile is the layout of releases 1.0 to 1.3.

Release 1.3 ordered the top's setup repair at placement so that sizes come
before buffers and balanced the top's clock gates on the routed layout.
Release 1.2 reordered the scan chains by clock gate, mended hold before
routing only where it missed, timed and repaired shift mode in the flow and
cleared the IR hot spots. Release 1.1 gated the clocks of the top's units
that hold still while keys and values stream (184.1 to 167.0 mW, run record
Power by unit and class). Releases 1.0.1 and 1.1.1 changed the hand-off
only: its timing views and SPEF come from the parasitics that sign-off
extracted, each input of a cell is timed alone as sign-off does, and
``make handoff-check`` reads back both levels (run record Hand-off views).
The commits after ffaca75 change records, documents, pictures and the
pending list only.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Run that stands for it
   * - 1.0
     - 470e1a8
     - ``make signoff`` from a clean checkout of b119337 (this record)
   * - 1.0.1
     - ccbe270
     - The 1.0 release run for sign-off; ``make handoff`` and ``make
       handoff-check`` from a clean checkout of ccbe270 (Hand-off views)
   * - 1.1
     - b8a69c7
     - ``make signoff``, then ``make handoff`` and ``make handoff-check``,
       from a clean checkout of b8a69c7 (this record, Hand-off views)
   * - 1.1.1
     - dedce4b
     - The 1.1 release run for sign-off; ``make handoff`` and ``make
       handoff-check`` from a clean checkout of dedce4b, which passed
       (Hand-off views)
   * - 1.2
     - 618fecb
     - ``make signoff``, then ``make handoff`` and ``make handoff-check``,
       from a clean checkout of 618fecb (this record, Hand-off views)
   * - 1.3
     - 9786a8c
     - ``make signoff``, then ``make handoff`` and ``make handoff-check``,
       from a clean checkout of 9786a8c (this record, Hand-off views)
   * - 1.4
     - ffaca75
     - ``make signoff``, then ``make handoff`` and ``make handoff-check``,
       from a clean checkout of ffaca75 (this record, Hand-off views)
   * - 1.5
     - 4ee321b
     - ``make signoff``, then ``make handoff`` and ``make handoff-check``,
       from a clean checkout of 4ee321b; incomplete, one release line over
   * - 1.6
     - 9c3e579
     - ``make signoff``, then ``make handoff`` and ``make handoff-check``,
       from a clean checkout of 9c3e579; incomplete, six release lines over

The RTL was frozen at commit fd34bdd, and the outlines with it: the tile is
68.58 by 137.16 um and the top die 102.92 by 1,168.74 um (run record RTL
freeze). A later RTL change needs a reason from a report, a review or a
failing test, written in its commit. The one since is the clock gates of
release 1.1 (commit 444326a and the two after it), for sign-off's power
report, after the review of rows 18 to 26 of the design review; the lockstep
run and the bench show the function unchanged at the ports.

Releases 1.1 to 1.4 closed these items:

* Release 1.1: the clock gates with their review, assertions and the
  lockstep run against the release-1.0 RTL (``make lockstep``). The bench
  is held fixed during the power work of release 1.1, so a bench test that
  kills the two surviving mutants (``total_known`` stuck at 0 in the
  softmax, and the lost reset of ``u_io.tbl_head_we_q`` in the tile) waits
  for a later release.
* Release 1.2: the clock arrivals by class and the bound on the gated
  registers checked in the release run (``make targets``), the scan chains
  ordered by clock gate (101 hops between gates, 4,030 at release 1.1), the
  flow's shift-mode timing and repair with its check that every register
  sees a clock edge, and the IR hot spots of both levels (run records Clock
  gates, hold cells and the top's clock tree, and IR hot spots).
* Release 1.3: the setup repair at placement sized before it buffers, the
  clock gates balanced on the routed layout to their bound, and the
  repair-buffer and hold-cell aims of release 1.2 met (run records Top
  repair buffers, and Clock gates, hold cells and the top's clock tree).
* Release 1.4: the top's clock trunk with its review (rows 27 to 36 of the
  design review), the free registers within 25 ps checked in the release
  run, the port skew and the repair buffers below release 1.3's, and no IR
  hot spot under the trunk's drivers (run records The top's clock trunk,
  Top repair buffers, IR hot spots).

CI (``make ci``) at release 1.4 took 36 minutes from a clean checkout of
commit f8443a2 with an empty HOME on 6 threads beside a release run (14
passed, and its final DEF files of both levels equal that run's), and 35
minutes from a clean checkout of b2e9123 on 6 threads beside the release's
power run (14 passed, its top's final DEF equal to the release run's).

Release 1.6 run at commit 9c3e579 (signed off, six lines over)
--------------------------------------------------------------

Release 1.6 carries four repairs and one new layout of both levels: the value
path's exponent ``B`` follows ``p * vs`` and ``w`` is rounded half up
(specification, Value scale; design review rows 48 to 53), STATUS shows busy
from a flop one edge later so that busy falls as done rises, every check in
the RTL is held off in shift mode and for 16 edges after it, and the shift
constraints give the key and value inputs a minimum delay equal to their
maximum, so that the shift stage adds no hold cells there and the guard stage
leaves the flow (run records RTL freeze, Shift-mode hold on the stream
inputs).

The first layout in a working tree stopped in the tile's clock tree stage on
DPL-0033: the trunk driver ``clk_trunk_se1_gates``, fixed in place, stood on a
tap cell, which the detailed placer does not move. The trunk drivers now take
the nearest row with no fixed cell under them (commit 785ce4a), and both
levels then routed (runs table).

``make signoff`` from a clean checkout of commit 0fc7fa7 (empty HOME, 7
threads, 104 minutes) gave SIGNOFF PASS at the tile and SIGNOFF FAIL at the
top on one check: the gate-level run of ``reset_both`` stopped in its new
scan shift, where the real chains shift the context outputs and the bench's
context collector judged them as a waiting transfer (``context data changed
under a waiting TVALID``). The collector now skips that rule while
``scan_en`` is 1 (commit 9c3e579), and sign-off's gate-level check on that
run's netlists then passed 24 of 24. ``make signoff`` from a clean checkout
of commit 9c3e579, in the same way, gave the figures of the README; its
layouts are those of the run at 0fc7fa7, file for file (both levels' final
DEF and GDS compared)::

SUMMARY16B

IR per tile instance, at 1.25 times virus power (``build/ir/ir_tiles.rst``)::

    Instance   Rail  Top (mV)  Tile (mV)  Sum (mV)  Top (%)  Tile (%)  Sum (%)  Limit (%)  Result
    u_tile_0   VDD   7.22      3.88       11.10     1.032    0.554     1.586    3          over
    u_tile_4   VSS   6.07      4.51       10.58     0.868    0.644     1.512    3          over
    u_tile_7   VDD   7.26      4.07       11.33     1.038    0.581     1.619    3          over
    top cells  VDD   7.43                 7.43      1.062              1.062    2.5        pass

As at release 1.5 every instance stays within 3% (worst sum 1.619%), but
each tile's own part, 0.55 to 0.64%, is over its share of 0.5%. The worst pin
is now the gate tap ``clk_trunk_se0_gates`` in the south-east quarter. In
sign-off's own IR check of the tile it reads 2.612 mV (0.373%, the tile's
worst), a spike along the driver's M1 rail that falls to about 1 mV within
3 um; the project's model reads the same pin about 1.37 times higher from
nearly the same power (17.16 to 17.44 mW a tile from the top's activity,
17.09 mW in the tile's sign-off). No fix was tried.

The four failing target lines are clock bounds of the new layouts:

* The tile's gate ``u_value.g_acc_group[2]`` lies -11.4 ps from the free
  registers' mean at FF (bound 10). The routed balancing read it at -7.3 ps
  (SS) and -11.3 ps (FF) and left it: its one delay cell would have put the
  slow corner 10.7 ps late, which is not 1 ps better than before, and no size
  or tap came nearer (``build/atu_tile/5_3_eco.log``).
* The top's free registers lie 26.8 ps apart at SS and 27.3 ps at FF (bound
  25; 23.2 and 18.7 at release 1.5), and its gate ``u_readout_chain.g_pin[3]``
  lies +11.3 ps from their mean at FF (bound 10). These were not analysed.

Other figures of the run, against release 1.5's (commit 4ee321b):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Tile setup at SS, hold at FF
     - 29.4, 7.7 ps
     - 30.1, 8.8 ps
   * - Tile power at virus activity, clock tree
     - 17.430, 2.595 mW
     - 17.088, 2.558 mW
   * - Tile hold cells, utilization as routed
     - 1,721, 73.6%
     - 2,148, 73.0%
   * - Tile mean insertion at SS
     - 173.3 ps
     - 172.6 ps
   * - Top setup at SS (edge-triggered), hold at FF
     - 0.0 (25.9), 5.8 ps
     - 0.0 (18.8), 5.4 ps
   * - Top hold cells (of them from the shift stage)
     - 10,835 (4,626)
     - 6,425 (0)
   * - Top mean clk insertion at SS, port skew
     - 518.1, 14.1 ps
     - 536.1, 17.9 ps
   * - Top's own cells, unit, at virus activity
     - 27.333, 166.776 mW
     - 25.380, 162.087 mW
   * - Unit at the sustained workload (``make power-sustained``)
     - 138.578 mW
     - 135.817 mW (the top's own cells 20.042, the tiles 13.419 to
       15.102), in the clone of the run at 0fc7fa7, whose layouts are
       these
   * - Top IR (sign-off), hot spots
     - 0.85%, one window a rail
     - 0.85%, one VDD window
   * - Flat timing: setup, hold
     - 0.0, 6.5 ps
     - 0.0, 6.0 ps

Mutants: the tile's two survivors and the top's two, as at release 1.5, all
named in the Verification plan or the pending list. The RTL check rests 76 of
22,176 compare points of the tile and 5 of 51,046 of the top on random
cycles.

HANDOFF16B

Release 1.5 run at commit 4ee321b (signed off, IR per tile instance over)
--------------------------------------------------------------------------

After the run at c96bb5e the tile's gate taps were split to at most nine
gates each, every trunk driver placed midway between a VSS and a VDD strap
with a strap pair over the root, the gates evened to 3 ps in two passes
(run record Tile clock tree and gates), and the top's flow got a guard
stage after its shift stage (``flow/shift_guard.tcl``; the same record,
section The top on the tile with ten gate taps). ``make signoff`` from a
clean checkout of commit 4ee321b, with an empty HOME and
``SIGNOFF_ARGS=--record`` on 7 threads, took 88 minutes. Both levels signed
off; one release line failed::

    signoff atu_tile               PASS     SIGNOFF PASS, setup 29.4 ps, hold 7.7 ps, IR 0.37%, power 17.4 mW
    signoff atu_top                PASS     SIGNOFF PASS, setup 0.0 ps, hold 5.8 ps, IR 0.85%, power 166.8 mW
    ir-activity                    PASS     exit code 0
    check atu_tile                 PASS     utilization 70.5% of 8967 um2 of rows, allowed 66 to 74%, 8 of 8 lines pass
    check atu_top                  PASS     utilization 33.5% of 33925 um2 of rows, allowed 30 to 75%, 9 of 9 lines pass
    scan-shift                     PASS     scan-shift: 32 passed, 0 failed, shifted 8 tile and 8 top chains
    reset-x                        PASS     reset-x: 13 passed, 0 failed
    flat-timing                    PASS     flat WNS setup 0.0 ps (func slow), hold 6.5 ps (func fast), flat-timing: 12 passed, 0 failed
    ir-tiles                       FAIL     ir_tiles: FAIL: over the limit or a level's share: u_tile_0 VDD, u_tile_0 VSS, ... u_tile_7 VSS
    target insertion assumed SS    PASS     top assumed 173.9 ps against the mean 173.3 ps of 7340 registers on sign-off's parasitics (149.0 early to 201.0 late, view 158.5 to 194.8), error +0.5 ps, allowed 8
    target insertion assumed FF    PASS     top assumed 110.8 ps against the mean 110.9 ps of 7340 registers on sign-off's parasitics (90.8 early to 134.1 late, view 97.5 to 131.3), error -0.1 ps, allowed 8
    target alignment SS            PASS     axil_clk 512.0 ps at 66 registers, clk 510.2 ps at 81 partners, offset +1.8 ps, allowed 25
    target alignment FF            PASS     axil_clk 325.8 ps at 66 registers, clk 334.7 ps at 81 partners, offset -8.9 ps, allowed 25
    target insertion tree SS       PASS     tree leaves 159.6 to 185.8 ps for 8 tiles against the tile's own 173.3 ps, worst u_tile_2 -13.7 ps, allowed 25
    target insertion tree FF       PASS     tree leaves 96.1 to 112.2 ps for 8 tiles against the tile's own 110.9 ps, worst u_tile_2 -14.8 ps, allowed 25
    target gated leaves SS         PASS     53 gates, leaves' mean -7.6 ps from the free mean at u_normalize.u_divide_gate.u_icg (allowed 10), latest +7.1 ps at u_normalize.g_lane\[6\].u_gate.u_icg (allowed 25)
    target free registers SS       PASS     5876 registers from 503.8 to 527.0 ps, 23.2 ps apart (allowed 25)
    target gated leaves FF         PASS     53 gates, leaves' mean +8.1 ps from the free mean at u_normalize.g_entry\[1\].u_gate.u_icg (allowed 10), latest +14.7 ps at u_normalize.g_entry\[1\].u_gate.u_icg (allowed 25)
    target free registers FF       PASS     5876 registers from 327.0 to 345.7 ps, 18.7 ps apart (allowed 25)
    target gated leaves SS         PASS     73 gates, leaves' mean -7.7 ps from the free mean at u_softmax.g_entry\[10\].u_gate.u_icg (allowed 10), latest +9.4 ps at g_lane\[1\].u_lane.u_low_gate.u_icg (allowed 25)
    target free registers SS       PASS     2301 registers from 167.0 to 178.2 ps, 11.2 ps apart (allowed 25)
    target gated leaves FF         PASS     73 gates, leaves' mean -9.6 ps from the free mean at u_value.g_acc_group\[6\].u_gate.u_icg (allowed 10), latest +11.5 ps at g_lane\[1\].u_lane.u_high_gate.u_icg (allowed 25)
    target free registers FF       PASS     2301 registers from 102.7 to 119.4 ps, 16.7 ps apart (allowed 25)
    targets (sessions)             PASS     targets: 23 passed, 0 failed
    repair-buffers                 PASS     exit code 0
    power-split                    PASS     exit code 0
    mutant-proofs                  PASS     exit code 0

    Top at SS: worst setup between edge-triggered registers 25.9 ps (lockup latches apart), worst hold 42.3 ps.
    Top at FF: worst setup between edge-triggered registers 393.8 ps (lockup latches apart), worst hold 6.5 ps.
    RELEASE FAIL: 35 of 36 checks passed, failed: ir-tiles

(the utilization, SLVT, channel and file lines of the summary passed as at
release 1.4 and are left out here; the SLVT share is 7.18% in the tile,
13.51% at the top, 8.40% for the design.) The summary names 4 changed files
in the working tree: the three layout pictures and ``runs/signoff.csv``,
which the run itself writes.

IR per tile instance, at 1.25 times virus power, each tile instance from
its own activity in the top's gate-level run, with the top's drop at its
pins added (``build/ir/ir_tiles.rst``)::

    Instance   Rail  Top (mV)  Tile (mV)  Sum (mV)  Top (%)  Tile (%)  Sum (%)  Limit (%)  Result
    u_tile_0   VDD   7.38      4.44       11.82     1.055    0.634     1.689    3          over
    u_tile_6   VDD   6.04      4.60       10.64     0.863    0.657     1.520    3          over
    u_tile_7   VDD   7.42      4.31       11.73     1.061    0.616     1.676    3          over
    top cells  VDD   7.33                 7.33      1.047              1.047    2.5        pass

Every instance stays within the 3% limit (worst sum 1.689%), but each
tile's own part, 0.59 to 0.66% at 1.25x (0.47 to 0.53% at virus power), is
over the tile's share of 0.5% at 1.25x, on both rails. The worst pin of
each is the north-west gate tap ``clk_trunk_nw3_gates`` (13.55, 127.6 um),
beside the key input registers, the same place as sign-off's own IR check
of the tile, which read 2.58 mV (0.368%) there from the tile's bench
activity; the instances read about 3.5 mV at virus power from their
activity in the top's run (17.5 to 17.8 mW a tile against 17.43 mW in the
tile's sign-off). The activity is not the cause: a diagnostic session with
the check's own power setup (``scripts/ir_tile.tcl`` up to its loads, for
``u_tile_0``) gives the 459 cells within 6 um of the tap 405.9 uW, against
399.4 uW for the same cells in sign-off's power table of the tile. The
check's IR model (wire and via resistances from the technology LEF) reads
that spot, where one driver's current runs along the M1 and M2 rails to the
straps, about a third higher than sign-off's own IR check; at release 1.4,
whose worst spot was not one driver's, the two differed by 14%. The line
stays failed, and release 1.5 is not complete.

``make handoff`` and ``make handoff-check`` then passed in the same clone:
both netlists the same as signed off, the abstracts (766 and 2,701 pins)
and the port timing of the views against sign-off's (0 failures at 5 ps
tolerance), and the bump feed points (230 a rail).

Other figures of the run, against the aims of release 1.5 (run record Tile
clock tree and gates gives the tile's):

* Tile: setup 29.4 ps at SS (at least 25: met), hold 7.7 ps at FF (9.2:
  missed), port skew 11.4 ps, clock slew 32.3 ps at TT, power 17.430 mW
  (17.772 at release 1.4), IR 0.368% (share 0.4%: met, but see above),
  478 clock cells (fewer than 780: met), clock tree 2.595 mW in sign-off's
  power table (less than 2.68: met), 1,721 hold cells (fewer than 1,672:
  missed; 1,500 at c96bb5e), mean insertion 173.3 ps at SS on sign-off's
  parasitics (150: missed), 73.6% utilization.
* Top: mean insertion 518.1 ps at SS in sign-off's clock table (545.5 at
  release 1.4, down 27.4 ps against the tile's own fall of 18.5 ps: met),
  port skew 14.1 ps (at most 20.8: met), setup between edge-triggered
  registers 25.9 ps at SS (24.7: met), hold 5.8 ps at FF (6.8: missed),
  10,835 hold cells (at most 8,000: missed; the shift stage alone added
  4,626), free registers 23.2 ps apart at SS (25: met), its own cells
  27.333 mW (25.85 at release 1.4).
* Unit: 138.578 mW at the sustained workload (``make power-sustained`` in
  the same clone: the top's own cells 20.778 mW, the tiles 13.511 to
  15.430 mW; 141.7 at release 1.4: lower, met); 166.776 mW at virus
  activity (aim 161.0: missed; 168.0 at release 1.4); the eight tiles draw 2.7 mW less and the top's own cells 1.5 mW
  more, its 10,835 hold cells 3.561 mW of them.
* Mutants: the tile's two survivors in control logic as at c96bb5e, the
  top's one (``total_known``), all named in the Verification plan or the
  pending list.

Release 1.5 run at commit c96bb5e (not signed off)
--------------------------------------------------

Release 1.5 gates the tile's readout register and table inputs and
replaces its stock clock tree with a trunk of fixed drivers and taps (run
record Tile clock tree and gates). ``make signoff`` from a clean checkout of
commit c96bb5e, with an empty HOME on 7 threads, built both levels and ran
the tile's sign-off, which failed on one item::

    FAIL  ir           1 of 2 items passed, 1023 s
            fail drop/VSS: 0.43557 % (at most 0.4), 3.05 mV at clk_trunk_nw0_gates (14.31, 107.46)
    SIGNOFF FAIL atu_tile (not signed off): 26 passed; failed: ir; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every other check of the tile passed: setup 29.0 ps at SS, hold 8.0 ps at
FF, port skew 10.2 ps at SS (41.7 allowed), the largest clock slew 32.9 ps
at TT (60 allowed), power 17.211 mW at virus activity (17.772 at release
1.4), VDD drop 0.355%, 36,985 synthesized cells, 6,520 um2 of cells. The
mutants passed their bars with two survivors in control logic: the known
one of ``u_io.tbl_head_we_q``'s reset, and a new one, the enable of table
group 14's clock gate stuck at 1 (pending row ``mutant_table_gate``). The
worst VSS drop stands at a BUFx16f gate tap of the new trunk, which drives
the north-west quarter's gates; the design review's row 43 named the risk.
The top's sign-off was still running at the stop of the session. By then
21 of its checks had passed, among them slack (36 of 36), power and IR; its
own timing reports read setup 0.0 ps at SS (at a lockup latch, as at
release 1.4) and hold 2.0 ps at FF, and its power table 25.443 mW for the
top's own cells (25.85 at release 1.4), so the unit comes to about
163.1 mW with the eight tiles' 17.211 mW (168.0), against the aim of
161.0 mW. The release checks (flat timing, scan shift, IR per tile
instance, targets, power split) did not run. The layouts of both levels
equal those of the working tree from which the flow figures of the run
record Tile clock tree and gates come.

Release 1.4, commit ffaca75
---------------------------

Release 1.4 replaces the top's clock tree by a trunk of fixed drivers that
halves the column of tiles, with a register tap and a gate tap beside each
tile, moves the clock gates to their registers, evens the taps out on the
routed layout, and after the routed repair takes out the hold cells that
the routed clock steps left with more hold than they need (run record The
top's clock trunk). The tile is the layout of release 1.0, byte for byte.
The run took 79 minutes on 7 threads::

    signoff atu_tile               PASS     SIGNOFF PASS, setup 33.5 ps, hold 9.2 ps, IR 0.32%, power 17.8 mW
    signoff atu_top                PASS     SIGNOFF PASS, setup 0.0 ps, hold 6.8 ps, IR 0.86%, power 168.0 mW
    ir-activity                    PASS     exit code 0
    check atu_tile                 PASS     utilization 70.4% of 8967 um2 of rows, allowed 66 to 74%, 8 of 8 lines pass
    check atu_top                  PASS     utilization 31.2% of 33925 um2 of rows, allowed 30 to 75%, 9 of 9 lines pass
    scan-shift                     PASS     scan-shift: 32 passed, 0 failed, shifted 8 tile and 8 top chains
    reset-x                        PASS     reset-x: 13 passed, 0 failed
    flat-timing                    PASS     flat WNS setup 0.0 ps (func slow), hold 6.7 ps (func fast), flat-timing: 12 passed, 0 failed
    ir-tiles                       PASS     ir_tiles: PASS: 8 instances, 2 rails
    target utilization atu_tile    PASS     73.28% (6571 of 8967 um2 of rows), target 72%, allowed 70 to 74%
    target slvt atu_tile           PASS     8.19% (3495 of 42691 cells), limit 32%
    target slvt atu_top            PASS     5.02% (3784 of 75381 cells), limit 32%
    target slvt design             PASS     7.61% (31744 of 416909 cells, with 8 tiles), limit 32%
    target channels atu_top        PASS     7 channels, 9.912 to 9.912 um, widest between u_tile_6/u_tile_7, limit 10 um
    target tile view SS            PASS     build/atu_tile/final/atu_tile.lib is the view of the top's clock tree (build/atu_top/4_cts.sig)
    target tile insertion file SS  PASS     build/atu_tile/final/atu_tile_slow.insertion is the one that the top's routed clock step read (build/atu_top/5_3_eco.sig)
    target insertion assumed SS    PASS     top assumed 192.7 ps against the mean 191.8 ps of 7331 registers on sign-off's parasitics (162.5 early to 224.8 late, view 171.1 to 214.9), error +1.0 ps, allowed 8
    target tile view FF            PASS     build/atu_tile/final/atu_tile_fast.lib is the view of the top's clock tree (build/atu_top/4_cts.sig)
    target tile insertion file FF  PASS     build/atu_tile/final/atu_tile_fast.insertion is the one that the top's routed clock step read (build/atu_top/5_3_eco.sig)
    target insertion assumed FF    PASS     top assumed 112.4 ps against the mean 112.3 ps of 7331 registers on sign-off's parasitics (94.6 early to 128.5 late, view 100.0 to 124.1), error +0.1 ps, allowed 8
    target alignment SS            PASS     axil_clk 550.0 ps at 66 registers, clk 547.8 ps at 81 partners, offset +2.2 ps, allowed 25
    target insertion tree SS       PASS     tree leaves 175.8 to 197.9 ps for 8 tiles against the tile's own 191.8 ps, worst u_tile_6 -16.0 ps, allowed 25
    target alignment FF            PASS     axil_clk 348.9 ps at 66 registers, clk 358.2 ps at 81 partners, offset -9.3 ps, allowed 25
    target insertion tree FF       PASS     tree leaves 105.0 to 118.6 ps for 8 tiles against the tile's own 112.3 ps, worst u_tile_0 -7.3 ps, allowed 25
    target gated leaves SS         PASS     53 gates, leaves' mean -8.1 ps from the free mean at u_table_build.u_qsum_gate.u_icg (allowed 10), latest +8.5 ps at g_tile\[0\].u_spine.u_table_gate.u_icg (allowed 25)
    target free registers SS       PASS     5876 registers from 535.7 to 556.0 ps, 20.3 ps apart (allowed 25)
    target gated leaves FF         PASS     53 gates, leaves' mean -9.5 ps from the free mean at u_table_build.g_stage\[0\].u_far_gate.u_icg (allowed 10), latest +12.0 ps at u_normalize.u_recip_gate.u_icg (allowed 25)
    target free registers FF       PASS     5876 registers from 346.5 to 365.3 ps, 18.8 ps apart (allowed 25)
    targets (sessions)             PASS     targets: 19 passed, 0 failed
    repair-buffers                 PASS     exit code 0
    power-split                    PASS     exit code 0
    mutant-proofs                  PASS     exit code 0
    Top at SS: worst setup between edge-triggered registers 24.7 ps (lockup latches apart), worst hold 19.8 ps.
    Top at FF: worst setup between edge-triggered registers 369.3 ps (lockup latches apart), worst hold 6.7 ps.
    RELEASE PASS: 32 of 32 checks passed

Every line passed. Against release 1.3 the free registers of ``clk`` lie
within 20.3 ps of one another at SS (61.0) and 18.8 ps at FF (47.4), the
port registers within 10.9 ps of their mean at SS (34.9 of 41.7 allowed),
and the setup between edge-triggered registers at SS is 24.7 ps (18.2).
The top's hold at FF is 6.8 ps (6.0), at the key and value inputs; flat
timing reads 6.7 ps. The mean insertion at SS is 544 ps at the port
registers (542). The top holds 25,363 repair buffers (28,605), 8,408 of
them for hold (10,945), and its SLVT share fell from 15.39% to 5.02%, its
leakage from 0.209 to 0.139 mW. The unit draws 168.0 mW at power-virus
activity (167.9 mW at 1.3): the top's own cells 25.85 mW (25.69), the
eight tiles 142.18 mW. The search for IR hot spots finds none at the top
(run record IR hot spots). ``make handoff`` and ``make handoff-check`` ran
in the same clone afterwards and passed at both levels (run record Hand-off
views). The working tree's two changed files are the routed picture and
``runs/signoff.csv``, which the run writes.

The first run of this release, at commit f8443a2, built the same layout
without the hold-cell recovery and signed off the tile, but sign-off read
the top's setup at SS 5.1 ps short at 37 key and value inputs of tiles 6
and 7, which had 76 ps of hold at FF (RELEASE FAIL, 29 of 32 lines: the
top's sign-off, flat timing at -5.9 ps, and the targets tally, which still
counted 17 lines). Commit ffaca75 added the recovery and the tally. CI
(``.ci/run``) passed from a clean clone of f8443a2 on 6 threads beside that
run (14 passed, 36 minutes, with final DEF files of both levels equal to
its own).

Its IR table per tile instance (mV at 1.25 times power, top + tile, and the
sum in % of the supply):

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD top + tile (mV)
     - VDD (%)
     - VSS top + tile (mV)
     - VSS (%)
   * - u_tile_0
     - 7.51 + 3.21
     - 1.531
     - 5.74 + 2.82
     - 1.223
   * - u_tile_1
     - 6.02 + 3.21
     - 1.319
     - 6.56 + 2.83
     - 1.342
   * - u_tile_2
     - 6.46 + 3.21
     - 1.381
     - 5.99 + 2.84
     - 1.262
   * - u_tile_3
     - 6.45 + 3.21
     - 1.381
     - 6.40 + 2.81
     - 1.316
   * - u_tile_4
     - 6.35 + 3.21
     - 1.365
     - 6.31 + 2.85
     - 1.309
   * - u_tile_5
     - 6.40 + 3.18
     - 1.369
     - 6.29 + 2.82
     - 1.302
   * - u_tile_6
     - 6.16 + 3.21
     - 1.338
     - 6.32 + 2.79
     - 1.301
   * - u_tile_7
     - 7.57 + 3.21
     - 1.540
     - 5.76 + 2.84
     - 1.229
   * - top cells
     - 7.13 + 7.13
     - 2.5
     - 6.50 + 6.50
     - 2.5

Release 1.3, commit 9786a8c
---------------------------

Release 1.3 changes the order of the top's setup repair at placement (sizes
first, then buffers) and balances the top's clock gates on the routed
layout (run records Top repair buffers, and Clock gates, hold cells and the
top's clock tree). The tile is the layout of release 1.0, byte for byte.
The run took 86 minutes on 8 threads::

    signoff atu_tile               PASS     SIGNOFF PASS, setup 33.5 ps, hold 9.2 ps, IR 0.32%, power 17.8 mW
    signoff atu_top                PASS     SIGNOFF PASS, setup 0.0 ps, hold 6.0 ps, IR 0.87%, power 167.9 mW
    scan-shift                     PASS     scan-shift: 32 passed, 0 failed, shifted 8 tile and 8 top chains
    flat-timing                    PASS     flat WNS setup 0.0 ps (func slow), hold 6.5 ps (func fast), flat-timing: 12 passed, 0 failed
    ir-tiles                       PASS     ir_tiles: PASS: 8 instances, 2 rails
    target alignment SS            PASS     axil_clk 572.2 ps at 66 registers, clk 557.9 ps at 81 partners, offset +14.3 ps, allowed 25
    target insertion tree SS       PASS     tree leaves 180.6 to 201.6 ps for 8 tiles against the tile's own 191.8 ps, worst u_tile_6 -11.2 ps, allowed 25
    target alignment FF            PASS     axil_clk 338.6 ps at 66 registers, clk 360.1 ps at 81 partners, offset -21.5 ps, allowed 25
    target insertion tree FF       PASS     tree leaves 103.9 to 116.2 ps for 8 tiles against the tile's own 112.3 ps, worst u_tile_3 -8.4 ps, allowed 25
    target gated leaves SS         PASS     53 gates, leaves' mean -9.3 ps from the free mean at u_readout_chain.u_south_near_gate.u_icg (allowed 10), latest +18.5 ps at u_normalize.u_beat_gate.u_icg (allowed 25)
    target gated leaves FF         PASS     53 gates, leaves' mean -9.8 ps from the free mean at g_tile\[1\].u_spine.u_table_gate.u_icg (allowed 10), latest +11.1 ps at u_normalize.g_entry\[0\].u_gate.u_icg (allowed 25)
    targets (sessions)             PASS     targets: 17 passed, 0 failed
    repair-buffers                 PASS     exit code 0
    power-split                    PASS     exit code 0
    mutant-proofs                  PASS     exit code 0
    Top at SS: worst setup between edge-triggered registers 18.2 ps (lockup latches apart), worst hold 43.0 ps.
    Top at FF: worst setup between edge-triggered registers 348.9 ps (lockup latches apart), worst hold 6.5 ps.
    RELEASE PASS: 30 of 30 checks passed

Every line passed. Against release 1.2 the top's repair buffers fell from
34,809 to 28,605 and its placed cells from 84,341 to 79,023, while its hold
cells rose from 10,175 to 10,945 (release 1.0: 10,958). Margins fell: the
top's hold at FF from 11.8 to 6.0 ps (a value input; flat timing 6.5 ps), its
setup between edge-triggered registers at SS from 24.8 to 18.2 ps, and
sign-off's port skew at SS from 20.8 to 34.9 ps of the 41.7 allowed (a key
capture register 34.9 ps before the mean). Its worst setup is 0.0 ps at a
lockup latch that borrows, as before. The top's SLVT share rose from 6.70%
to 15.39% (the design's from 7.89% to 9.54%, limit 32%). The unit draws
167.9 mW at power-virus activity (167.5 mW at 1.2): the top's own cells
25.7 mW (25.3 mW), the eight tiles 142.2 mW. The gated registers meet their
bound at both corners, and the IR search finds no hot spot at the top (run
record IR hot spots). ``make handoff`` and ``make handoff-check`` ran in the
same clone afterwards and passed (run record Hand-off views).

The layout is the one of the trial at the same commit, byte for byte, as is
the tile's of release 1.2. CI (``.ci/run``) passed from a clean clone of
9786a8c on 6 threads beside the release run (14 passed, 42 minutes, with final DEF files of both levels equal to the release run's).

Its IR table per tile instance (mV at 1.25 times power, top + tile, and the
sum in % of the supply):

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD top + tile (mV)
     - VDD (%)
     - VSS top + tile (mV)
     - VSS (%)
   * - u_tile_0
     - 7.50 + 3.21
     - 1.531
     - 5.74 + 2.82
     - 1.222
   * - u_tile_1
     - 6.03 + 3.21
     - 1.319
     - 6.56 + 2.83
     - 1.341
   * - u_tile_2
     - 6.46 + 3.21
     - 1.381
     - 6.00 + 2.84
     - 1.262
   * - u_tile_3
     - 6.46 + 3.21
     - 1.382
     - 6.41 + 2.81
     - 1.317
   * - u_tile_4
     - 6.35 + 3.21
     - 1.366
     - 6.32 + 2.85
     - 1.310
   * - u_tile_5
     - 6.40 + 3.18
     - 1.368
     - 6.29 + 2.82
     - 1.302
   * - u_tile_6
     - 6.15 + 3.21
     - 1.337
     - 6.30 + 2.79
     - 1.299
   * - u_tile_7
     - 7.56 + 3.21
     - 1.538
     - 5.75 + 2.84
     - 1.227
   * - top cells
     - 7.62
     - 1.088
     - 6.65
     - 0.949

Release 1.2, commit 618fecb
---------------------------

Release 1.2 changes the top's scan order, its hold repair before routing,
its routed hold margin and its grid at the west corners, adds the flow's
shift-mode stage and report and the check on the gated registers' clock
arrivals, and corrects the hot-spot search (run records Clock gates, hold
cells and the top's clock tree, and IR hot spots). The tile is the layout of
release 1.0. The run took 84 minutes on 8 threads::

    signoff atu_tile               PASS     SIGNOFF PASS, setup 33.5 ps, hold 9.2 ps, IR 0.32%, power 17.8 mW
    signoff atu_top                PASS     SIGNOFF PASS, setup 0.0 ps, hold 11.8 ps, IR 0.87%, power 167.5 mW
    scan-shift                     PASS     scan-shift: 32 passed, 0 failed, shifted 8 tile and 8 top chains
    flat-timing                    PASS     flat WNS setup 0.0 ps (func slow), hold 9.2 ps (func fast), flat-timing: 12 passed, 0 failed
    ir-tiles                       PASS     ir_tiles: PASS: 8 instances, 2 rails
    target alignment SS            PASS     axil_clk 547.4 ps at 66 registers, clk 527.4 ps at 81 partners, offset +20.0 ps, allowed 25
    target alignment FF            PASS     axil_clk 323.9 ps at 66 registers, clk 339.5 ps at 81 partners, offset -15.6 ps, allowed 25
    target gated leaves SS         FAIL     53 gates, leaves' mean +15.8 ps from the free mean at u_normalize.g_entry\[0\].u_gate.u_icg (allowed 10), latest +24.1 ps at u_normalize.g_entry\[0\].u_gate.u_icg (allowed 25)
    target gated leaves FF         PASS     53 gates, leaves' mean -8.7 ps from the free mean at g_tile\[5\].u_spine.u_table_gate.u_icg (allowed 10), latest +9.0 ps at u_normalize.u_recip_gate.u_icg (allowed 25)
    targets (sessions)             FAIL     targets: 16 passed, 1 failed
    repair-buffers                 PASS     exit code 0
    power-split                    PASS     exit code 0
    mutant-proofs                  PASS     exit code 0
    Top at SS: worst setup between edge-triggered registers 24.8 ps (lockup latches apart), worst hold 41.7 ps.
    Top at FF: worst setup between edge-triggered registers 378.3 ps (lockup latches apart), worst hold 11.5 ps.
    RELEASE FAIL: 28 of 30 checks passed, failed: target gated leaves SS, targets (sessions)

Both levels signed off. The two failing lines are one miss: three gates'
registers lie 11.0 to 15.8 ps after the free registers' mean at SS, against
the bound of 10 ps, and the targets step fails with its one line. Against
release 1.1 the top's hold at FF went from 8.7 to 11.8 ps and its setup
between edge-triggered registers at SS from 18.5 to 24.8 ps; its worst setup
is 0.0 ps at a lockup latch that borrows, as before. The top holds 84,341
placed cells (83,884 at 1.1), 34,809 of them repair buffers (33,616), with
10,175 for hold (14,048). The unit draws 167.5 mW at power-virus activity
(167.0 mW at 1.1): the top's own cells 25.3 mW (24.8 mW) and the eight tiles
142.2 mW, and 141.2 mW at the sustained workload (140.9 mW). ``make
handoff`` and ``make handoff-check`` ran in the same clone afterwards (run
record Hand-off views).

The first run of this release, at commit e1e47dc, built the same layouts
and gave the same sign-off figures, but its scan check could not read the
chain report's new hop counts; commit a54b524 taught it to. A second run at
commit 7327c7c, which sized the clock gates on the routed layout, was
stopped in sign-off once its layout showed 11,680 hold cells, and that
change was reverted (618fecb).

Its IR table per tile instance (mV at 1.25 times power, top + tile, and the
sum in % of the supply):

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD top + tile (mV)
     - VDD (%)
     - VSS top + tile (mV)
     - VSS (%)
   * - u_tile_0
     - 7.50 + 3.21
     - 1.531
     - 5.73 + 2.82
     - 1.222
   * - u_tile_1
     - 6.02 + 3.21
     - 1.319
     - 6.56 + 2.83
     - 1.341
   * - u_tile_2
     - 6.45 + 3.21
     - 1.380
     - 5.99 + 2.84
     - 1.262
   * - u_tile_3
     - 6.45 + 3.21
     - 1.381
     - 6.40 + 2.81
     - 1.316
   * - u_tile_4
     - 6.35 + 3.21
     - 1.366
     - 6.32 + 2.85
     - 1.310
   * - u_tile_5
     - 6.40 + 3.18
     - 1.369
     - 6.29 + 2.82
     - 1.302
   * - u_tile_6
     - 6.16 + 3.21
     - 1.338
     - 6.31 + 2.79
     - 1.300
   * - u_tile_7
     - 7.54 + 3.21
     - 1.536
     - 5.73 + 2.84
     - 1.225
   * - top cells
     - 7.59
     - 1.085
     - 6.38
     - 0.912

Release 1.1, commit b8a69c7
---------------------------

Release 1.1 adds the clock gates of the top's idle units (run record Power
by unit and class). Its run took 70 minutes, and every line passed, 28 of
them now that the power split and the mutant proofs are part of the run::

    signoff atu_tile               PASS     SIGNOFF PASS, setup 33.5 ps, hold 9.2 ps, IR 0.32%, power 17.8 mW
    signoff atu_top                PASS     SIGNOFF PASS, setup 0.0 ps, hold 8.7 ps, IR 0.99%, power 167.0 mW
    scan-shift                     PASS     scan-shift: 32 passed, 0 failed, shifted 8 tile and 8 top chains
    flat-timing                    PASS     flat WNS setup 0.0 ps (func slow), hold 8.7 ps (func fast), flat-timing: 12 passed, 0 failed
    ir-tiles                       PASS     ir_tiles: PASS: 8 instances, 2 rails
    target alignment SS            PASS     axil_clk 557.8 ps at 66 registers, clk 542.5 ps at 81 partners, offset +15.3 ps, allowed 25
    target insertion tree SS       PASS     tree leaves 184.4 to 211.3 ps for 8 tiles against the tile's own 191.8 ps, worst u_tile_7 +19.5 ps, allowed 25
    target alignment FF            PASS     axil_clk 331.0 ps at 66 registers, clk 348.7 ps at 81 partners, offset -17.7 ps, allowed 25
    target insertion tree FF       PASS     tree leaves 102.9 to 123.2 ps for 8 tiles against the tile's own 112.3 ps, worst u_tile_1 +10.9 ps, allowed 25
    power-split                    PASS     exit code 0
    mutant-proofs                  PASS     exit code 0
    Top at SS: worst setup between edge-triggered registers 18.5 ps (lockup latches apart), worst hold 28.2 ps.
    Top at FF: worst setup between edge-triggered registers 366.1 ps (lockup latches apart), worst hold 8.7 ps.
    RELEASE PASS: 28 of 28 checks passed

The tile is the layout of release 1.0, and its figures are the same. Against
release 1.0 the top's hold at FF went from 11.6 to 8.7 ps and its setup
between edge-triggered registers at SS from 21.4 to 18.5 ps; its worst setup
is 0.0 ps at a lockup latch that borrows, as before. The top holds 83,884
placed cells (80,803 at 1.0), 33,616 of them repair buffers (31,920), with
14,048 for hold (10,958). The IR table per tile instance gives a worst of
1.536% (``u_tile_7`` VDD) against 1.539% at release 1.0, and the top's own
cells 1.243% against 1.262%: the tiles' current still sets the top's drop.
``make handoff`` and ``make handoff-check`` ran in the same clone afterwards
(run record Hand-off views).

Its IR table per tile instance (mV at 1.25 times power, top + tile, and the
sum in % of the supply):

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD top + tile (mV)
     - VDD (%)
     - VSS top + tile (mV)
     - VSS (%)
   * - u_tile_0
     - 7.50 + 3.21
     - 1.531
     - 6.18 + 2.82
     - 1.286
   * - u_tile_1
     - 6.02 + 3.21
     - 1.319
     - 6.60 + 2.83
     - 1.348
   * - u_tile_2
     - 6.47 + 3.21
     - 1.382
     - 6.03 + 2.84
     - 1.267
   * - u_tile_3
     - 6.45 + 3.21
     - 1.380
     - 6.42 + 2.81
     - 1.318
   * - u_tile_4
     - 6.34 + 3.21
     - 1.364
     - 6.35 + 2.85
     - 1.314
   * - u_tile_5
     - 6.39 + 3.18
     - 1.367
     - 6.31 + 2.82
     - 1.305
   * - u_tile_6
     - 6.14 + 3.21
     - 1.335
     - 6.34 + 2.79
     - 1.305
   * - u_tile_7
     - 7.54 + 3.21
     - 1.536
     - 6.26 + 2.84
     - 1.300
   * - top cells
     - 8.70
     - 1.243
     - 6.85
     - 0.979

Second run, commit b119337
--------------------------

After the routed clock step was moved to the open tools' extraction (commit
b119337), the run took 84 minutes and every line passed::

    signoff atu_tile               PASS     SIGNOFF PASS, setup 33.5 ps, hold 9.2 ps, IR 0.32%, power 17.8 mW
    signoff atu_top                PASS     SIGNOFF PASS, setup 6.4 ps, hold 11.6 ps, IR 1.01%, power 184.1 mW
    scan-shift                     PASS     scan-shift: 32 passed, 0 failed, shifted 8 tile and 8 top chains
    flat-timing                    PASS     flat WNS setup 0.0 ps (func slow), hold 9.2 ps (func fast), flat-timing: 12 passed, 0 failed
    ir-tiles                       PASS     ir_tiles: PASS: 8 instances, 2 rails
    target alignment SS            PASS     axil_clk 552.1 ps at 66 registers, clk 548.8 ps at 81 partners, offset +3.3 ps, allowed 25
    target insertion tree SS       PASS     tree leaves 174.8 to 201.4 ps for 8 tiles against the tile's own 191.8 ps, worst u_tile_7 -17.0 ps, allowed 25
    target alignment FF            PASS     axil_clk 329.0 ps at 66 registers, clk 340.6 ps at 81 partners, offset -11.6 ps, allowed 25
    target insertion tree FF       PASS     tree leaves 98.0 to 131.5 ps for 8 tiles against the tile's own 112.3 ps, worst u_tile_1 +19.2 ps, allowed 25
    RELEASE PASS: 26 of 26 checks passed

Its IR table per tile instance on VDD (mV at 1.25 times power, top + tile,
and the sum in %); the README gives the worst of both rails:

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD top + tile (mV)
     - VDD (%)
   * - u_tile_0
     - 7.53 + 3.21
     - 1.534
   * - u_tile_1
     - 6.13 + 3.21
     - 1.334
   * - u_tile_2
     - 6.56 + 3.21
     - 1.396
   * - u_tile_3
     - 6.65 + 3.21
     - 1.408
   * - u_tile_4
     - 6.54 + 3.21
     - 1.392
   * - u_tile_5
     - 6.51 + 3.18
     - 1.384
   * - u_tile_6
     - 6.24 + 3.21
     - 1.350
   * - u_tile_7
     - 7.56 + 3.21
     - 1.539

``make handoff`` built every view in that clone afterwards.

First run, commit 7371a4b
-------------------------

It took 72 minutes. One target check failed, and with it the line of its
target session, so 24 of 26 lines passed::

    signoff atu_tile               PASS     SIGNOFF PASS, setup 33.5 ps, hold 9.2 ps, IR 0.32%, power 17.8 mW
    signoff atu_top                PASS     SIGNOFF PASS, setup 6.9 ps, hold 11.6 ps, IR 1.01%, power 184.1 mW
    target alignment SS            PASS     axil_clk 528.1 ps at 66 registers, clk 548.5 ps at 81 partners, offset -20.4 ps, allowed 25
    target alignment FF            FAIL     axil_clk 315.1 ps at 66 registers, clk 340.4 ps at 81 partners, offset -25.4 ps, allowed 25
    target insertion tree SS       PASS     tree leaves 176.0 to 206.5 ps for 8 tiles against the tile's own 191.8 ps, worst u_tile_2 -15.8 ps, allowed 25
    target insertion tree FF       PASS     tree leaves 104.2 to 131.5 ps for 8 tiles against the tile's own 112.3 ps, worst u_tile_1 +19.2 ps, allowed 25
    RELEASE FAIL: 24 of 26 checks passed, failed: target alignment FF, targets (sessions)

The top's routed clock step had set the ``axil_clk`` chain on the layout
tool's own extraction, where it read -2.0 ps at SS and -7.5 ps at FF (two
buffers added). On sign-off's parasitics the same layout read -20.4 and
-25.4 ps: ``clk``, whose tree spans the spine, came out about 18 ps later
there. One more chain buffer (24.5 ps at SS, 14.2 ps at FF) would give about
+4 and -11 ps on sign-off's parasitics.

We looked for the difference in the via resistances. The kit gives them
(17.2 ohm a cut on V1 to V3, down to 6.3 ohm on V8) to the wire estimates
alone, and sign-off's extraction sets them in the technology first. A trial
that set them in the technology before every extraction of the flow gave a
top whose routed clock step, repair and final report read exactly the same
figures as before, so the layout tool's extraction does not take them from
there. The trial was not kept. Correlating the flow's extraction with
sign-off's on the clock trees, or setting the chain on a second extraction
by the open tools, is the next step; neither was tried.

Everything else passed in this run: the scan shift through all 16 chains of
the routed netlists, the reset check, flat timing (setup 0.0 ps at a lockup
latch, hold 9.2 ps), the IR table of the eight tile instances (worst 1.539%
at ``u_tile_7`` VDD against 3%), utilization 73.28%, SLVT 8.19% in the tile
and 7.62% at the top, channels 9.912 um, and the tile insertion delay that
the top assumed, within 1.0 ps at SS and 0.1 ps at FF of the tile's own.
``make handoff`` then built every view in that clone in 43 s.
Its hand-off check (``make handoff-check``) failed as in the run record
Hand-off views: the top's LEF matches its DEF and its Liberty matches the
layout's own timing, but the layout tool's port slacks differ from
sign-off's by up to 74 ps in 21 groups.

The run wrote the clone's ``runs/signoff.csv`` and the layout pictures,
which were then committed. Its IR table per tile instance (``make
ir-tiles`` from each instance's own activity in the gate-level power-virus
run, at 1.25 times power):

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD top + tile (mV)
     - VDD (%)
     - VSS top + tile (mV)
     - VSS (%)
   * - u_tile_0
     - 7.53 + 3.21
     - 1.534
     - 6.20 + 2.82
     - 1.288
   * - u_tile_1
     - 6.13 + 3.21
     - 1.334
     - 6.76 + 2.83
     - 1.371
   * - u_tile_2
     - 6.56 + 3.21
     - 1.396
     - 6.20 + 2.84
     - 1.291
   * - u_tile_3
     - 6.65 + 3.21
     - 1.408
     - 6.62 + 2.81
     - 1.348
   * - u_tile_4
     - 6.54 + 3.21
     - 1.392
     - 6.56 + 2.85
     - 1.345
   * - u_tile_5
     - 6.51 + 3.18
     - 1.384
     - 6.47 + 2.82
     - 1.328
   * - u_tile_6
     - 6.24 + 3.21
     - 1.350
     - 6.48 + 2.79
     - 1.324
   * - u_tile_7
     - 7.56 + 3.21
     - 1.539
     - 6.31 + 2.84
     - 1.307
   * - top's own cells
     - 8.83
     - 1.262
     - 6.72
     - 0.959

The limit is 3% for each sum and 2.5% for the top's cells. The hot spots
of the run record IR hot spots were cleared before this run; their table and
drop maps stand there.

Not checked in this run: current density in the grids, dynamic drop, and
the comparison of the hand-off views with a chip's own timer.
