Tile clock tree and gates
=========================

Release 1.5 gates the tile's idle port registers and replaces its stock
clock tree with a trunk of fixed drivers and taps (floorplan and clocking
document, section Tile clock tree and routing; specification, section Tile
clock gates). This record gives the measurement that came first, the
estimate, the trials and the release figures.

Release 1.4's tree, measured
----------------------------

The routed tile of the release-1.4 release run (commit ffaca75) was walked
from the ``clk`` pin through every buffer and gate to its 7,331 registers,
with arrivals read at each pin on sign-off's own parasitics
(``build/signoff/atu_tile/parasitics``, one set of RC rules for SS and FF)
and the tile's functional constraints, midway between early and late
arrival, as sign-off takes them. The mean, minimum and maximum agree with
sign-off's own list of register arrivals to 0.02 ps. The constraints' BUFx2
driving cell on ``clk`` adds 31.7 ps at SS and 12.7 ps at FF to every
register; the tile's timing view leaves it out, which gives the 191.8 ps at
SS of the pending row ``clock_insertion``.

.. list-table:: Arrivals, ps (with the driving cell)
   :header-rows: 1

   * - Registers
     - SS mean
     - SS spread
     - FF mean
     - FF spread
   * - All 7,331
     - 223.5
     - 28.0
     - 125.0
     - 16.3
   * - Free, 2,733
     - 219.1
     - 13.8
     - 124.6
     - 8.8
   * - Gated, 4,598
     - 226.0 (mean +6.9, latest +19.1 from the free mean)
     - 28.0
     - 125.3 (+0.7, +7.3)
     - 16.3

The "about 44 ps" between registers that the release-1.4 notes gave is the
span between the timing view's least and greatest clock paths (171.1 to
214.9 ps at SS), which are the earliest register's early arrival over 0.95
and the latest register's late arrival over 1.05: two registers and two
analyses. On sign-off's parasitics the registers span 28.0 ps at SS, and the
free registers 13.8 ps.

The tree was seven levels deep: a BUFx12f root 33.5 um from the pin, four
level-2 buffers, and 780 buffers in all (340 BUFx4, 297 BUFx6f, 39 BUFx8, 104
BUFx12f, all LVT) for 61 ICGx1 gates in RVT. Every free register sat six
cells below the pin, gated registers six or seven. By stage at SS: pin to
root 23.1 ps (the driving cell's), root 32.2, the split levels 105.7 on
average (ICG cells 23.1 of the gated registers' share), the leaf buffer
31.1, the leaf net 0.6. Leaf nets add almost nothing: every picosecond of
spread is set at or above the leaf buffers. The free registers' 13.8 ps are
mostly a north-south step (the southern branches 3.8 to 7.0 ps later), and
the gated registers set both ends: the RVT ICGx1 took 31.6 to 43.6 ps at SS,
and slowed 2.07 times from FF to SS against 1.8 times for the LVT buffers,
so a gate balanced at FF was late at SS (the softmax's +10.0 ps at SS,
+2.2 ps at FF). Clock wire: 14.33 mm, 1,996 um on M2, 3,669 on M3, 3,235 on
M4, 3,587 on M5 and 1,842 on M6; 626 leaf nets of 11.7 flops and 13.5 um on
average.

Power, split before building
----------------------------

From sign-off's power table of the release-1.4 tile at virus activity (TT),
per tile, and a session of our own that recomputed the flops' power with
every pin but ``CLK`` held still, which reproduced sign-off's flop power to
the last digit first:

.. list-table:: Clock power of one tile at virus activity (mW)
   :header-rows: 1

   * - Part
     - mW
   * - Flops' clock pins (internal)
     - 4.618 (free flops 3.798, gated 0.820)
   * - Clock nets' switching
     - 1.657 (wire 0.478, flop ``CLK`` pins 0.941, buffer and gate inputs
       0.238)
   * - Tree buffers, internal and leakage
     - 1.032
   * - Clock gates
     - 0.032
   * - Total
     - 7.338 of the tile's 17.772

A smaller tree can save at most its wire and buffers, 1.51 mW a tile. An
idle free flop costs 1.452 uW at virus activity, almost all of it its clock
pin. Of the register groups, two are idle as a whole outside known cycles
and so can take a gate: the readout register ``rd_data`` (256 flops,
372 uW a tile at both activities) and the table inputs (185 flops, 268 uW).
Others idle at virus activity are idle bit by bit, by their data, and no
enable helps: the high bits of the running sum and of the softmax's counters,
exponent bits of the lanes' key scales, the top bits of ``weight_pos``. The
accumulators' ``group_acc`` (483 idle flops, 294 uW) already sit behind
gates that are open in 26.5% of cycles at virus activity; the idle bits are
their sign extensions and three accumulators that stay zero.

Registers that load every cycle but are read only in known cycles (the
accumulators' shift amounts ``pair_amount``, the value pipeline's
``stage_data``, the score scale's stages, ``weight_pos`` and
``weight_neg``) take about 1.27 mW a tile at both activities; a gate on
their load conditions would leave them holding older data between uses.
They were left as they are.

The estimate written from this, for the unit at virus activity: the two
gates save about 0.64 mW a tile less the gates' own power, the smaller tree
about 0.4 to 0.6 mW a tile, so about 8 to 10 mW for the unit, from 168.0 to
158 to 160 mW.

Trials
------

Each trial ran the tile's flow from the clock tree on (about two minutes at
the tree, three to five to the final views). Insertion is the tile's timing
view at SS, on the flow's own extraction of the routed tile (release 1.4:
191.8 ps); gates and free registers are the release check's figures on the
same extraction. Estimates are at the tree stage, with the constraints'
driving cell.

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion SS (ps)
     - Finding
   * - The new RTL on release 1.4's tree
     - 200.2
     - the first two gates alone; the base for the trials
   * - A root at the centre, two half drivers, eight register taps, a gate
       tap for each half
     - 224.7
     - the gated registers came 278 ps late on estimates; every register
       tap took two or three delay buffers to wait for them
   * - A register tap and a gate tap in each quarter
     - 213.5
     - the accumulators' gates, 256 flops each, had three levels of the
       tree builder's buffers below an ICGx1 of 38 ps
   * - ICGx2 in LVT, leaves of 40 flops within 30 um, taps at their sinks'
       median, slew aim 50 ps
     - 187.9
     - 381 buffers where there were 780; the builder had aimed its leaves at
       33 ps and 20 flops without the slew aim
   * - Leaves of 64 flops
     - tree stage only
     - no fewer levels below a gate of 256 flops
   * - Accumulators gated in fours, readout and table inputs in halves
     - 175.1
     - a gate of 128 flops took two levels; the gated registers still 20 to
       30 ps behind the free ones on estimates
   * - Gates in groups of 8 or 16 a tap
     - 191.8, 181.0
     - the root, driving 18 or 12 taps, slowed every branch
   * - A second root for the gate taps
     - tree stage only
     - no gain: the gate tap's own net (38 to 50 ps) held the gates
   * - The builder's root buffers taken out behind every tap and gate
     - 197.9
     - the free registers came earlier, the ICGx2 driving a tree's level
       directly later
   * - Gates at the median of their registers
     - (as 175.1)
     - 101 ps of slew at a gate's clock pin at SS on estimates, from one gate
       tap's net over 20 to 40 gates (design review row 37); gates moved
       within 12 um of their tap: 53 ps
   * - Each gate evened at the tree stage and on the routed layout
     - 176.3
     - free registers 11.1 ps apart at SS; all gates within 10 ps but one
       group of accumulators at +16.2 ps, late on a gate tap that waited
       with a delay buffer for the others
   * - Gate taps split by the depth of their gates' trees
     - 207.1
     - the split taps loaded the root, and the routed rounds moved gates
       onto buffers of the free trees nearby; free registers 39.5 ps apart
   * - Late gates allowed onto the buffers ahead of their gate tap, up to
       the root, on the routed layout; no taps on the free trees
     - 176.3
     - no such move came within the tolerance, so nothing changed
   * - The same, with leaves of 64 flops
     - 191.8
     - the rounds moved gates onto the root's net; each loaded the root and
       made the other branches later, and the gates' worst mean rose from
       32 to 59 ps over three rounds
   * - The same, accumulators gated in twos
     - 178.3
     - gates' worst mean +29.0 ps, free registers 29.3 ps apart; the moves
       onto the trunk were then taken out of the flow
   * - Every tap evened to its latest gate
     - 230.6
     - gates within 10.9 ps but 55 ps more insertion
   * - Register taps evened to the gate taps' mean, gate taps left alone
     - 174.1
     - gates' worst mean +10.6 ps at SS, +11.1 at FF
   * - The same, a gate still late after sizing losing the builder's root
       buffer below it
     - 174.0
     - gates' worst mean +9.3 ps at SS, free registers 11.5 ps apart, and
       +9.1 ps on sign-off's parasitics; but 2,568 hold cells (release 1.4:
       1,672), 1,003 of them toward scan inputs
   * - Scan chains walked by clock branch
     - 177.9
     - shift hops between gates 3,715 to 157, hold cells toward scan inputs
       1,003 to 124; a lane gate +31.9 ps after the routed rounds, whose
       sizes loaded its gate tap and moved every gate on it by 17 ps
   * - The same, the routed rounds with delay buffers only
     - 172.4
     - gates within 9.6 ps at SS and 7.2 ps at FF, free registers 12.5 and
       10.6 ps apart, 1,500 hold cells, 472 clock cells; kept (commit d1000b9)

The check of the free registers failed on the split-by-depth trial (39.5 ps
at SS) and on the accumulators in twos (29.3 ps); the check of the gates
failed on most trials before the last, the earliest of them at +16.2 ps.

The top on the new tile
-----------------------

The top's flow is release 1.4's. Its trials on the new tile, each from the
top's clock tree on (about 16 minutes), read on the flow's own final
extraction unless sign-off is named:

.. list-table::
   :header-rows: 1

   * - Trial
     - Finding
   * - Release 1.4's top on the tile before the scan order changed
     - setup +14.4 ps, hold +15.3 ps in the flow; sign-off's timing run on
       it: setup +29.4 ps, hold +9.3 ps, clocks 16 of 16; on sign-off's
       parasitics the free registers' mean 533.7 ps at SS (545.5 at 1.4),
       22.3 and 23.5 ps apart at SS and FF, gates within 9.0 ps at SS but
       +11.9 ps at FF (one of the table builder's); 8,689 hold cells
   * - The same, gates in LVT ICGx2
     - register taps 11 ps earlier as routed, 5,180 hold cells, setup
       +21.2 ps; a normalizer gate +16.0 ps at FF after the routed rounds
   * - The same, register taps evened to the gate taps' mean, each gate
       evened at the tree stage
     - register taps 29 ps earlier as routed, but gates up to +16.5 ps after
       the routed rounds; 6,949 hold cells
   * - Release 1.4's top on the final tile
     - gates within 8.6 ps, but setup -72.2 ps at SS from
       ``s_axis_key_tvalid`` into the sequencer: the shift stage read the
       key and value capture registers at 1.8 ps of hold and put 4,894
       hold buffers on those inputs and the sequencer's to reach the
       functional 16 ps. Gates in LVT or RVT ICGx2 gave -40.5 and
       -58.3 ps the same way.
   * - Shift mode's own hold margin, 6, 2 and 0 ps
     - 3,140, 2,697 and no shift hold buffers; setup -17.0, -1.2 and
       0.0 ps; hold +4.1 ps at a key input with 0
   * - The hold recovery on a fresh extraction
     - hold +6.9 ps at the key inputs (the recovery had read 20 ps on the
       repair's working parasitics)
   * - The recovery's guard at 12 ps
     - setup 0.0 ps (at a lockup latch, as at release 1.4), hold +10.6 ps,
       601 of 7,322 hold cells removed; the release's flow

The shift-mode hold at the key and value capture registers fell from
17.6 ps (release 1.4) to 1.8 ps with the new tile, the top unchanged. The cause is taken to be the
port budgets' reference, the mean arrival of all
registers, the tiles' included, which the tile's lower insertion moves
earlier; this was not measured apart. The top's
own gates in LVT and the taps evened to the gates' mean lowered its
insertion and its hold cells, but left gates outside the 10 ps bound after
the routed rounds, so the release keeps the top's clock tree of release
1.4.

Release figures
---------------

The release run at commit c96bb5e (run record Release runs) signed off
every check of the tile but its IR drop; the run at commit 4ee321b, with
the gate taps split, signed off both levels. The targets' tile sessions
(``scripts/targets.tcl``, ``TARGET=gates LEVEL=atu_tile``, the view's
constraints, on each run's sign-off parasitics; by hand for c96bb5e, in
``make signoff`` for 4ee321b), sign-off's tables and the final DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Run at c96bb5e
     - Run at 4ee321b
     - Aim
   * - Mean insertion at SS
     - 191.8 ps
     - 172.4 ps
     - 173.3 ps
     - at most 150 ps (missed; the floorplan document gives the estimate)
   * - Free registers' spread, SS / FF
     - 13.8 / 8.8 ps
     - 13.0 / 11.3 ps
     - 11.2 / 16.7 ps
     - within 25 ps (met)
   * - Gated registers' worst mean from the free mean, SS / FF
     - +10.0 / -8.5 ps
     - +9.4 / +7.8 ps
     - -7.7 / -9.6 ps
     - within 10 ps (met)
   * - Gated registers' latest from the free mean, SS / FF
     - +19.1 / +7.3 ps
     - +10.5 / +10.0 ps
     - +9.4 / +11.5 ps
     - within 25 ps (met)
   * - Clock cells
     - 780 buffers, 61 gates
     - 472 drivers and buffers, 73 gates
     - 478 drivers and buffers, 73 gates
     - fewer than 780 (met)
   * - Clock tree's power at virus activity
     - 2.679 mW
     - 2.463 mW
     - 2.595 mW
     - less than 2.68 mW (met)
   * - Hold cells
     - 1,672
     - 1,500
     - 1,721
     - fewer than 1,672 (missed at 4ee321b)
   * - Setup at SS, hold at FF
     - 33.5 ps, 9.2 ps
     - 29.0 ps, 8.0 ps
     - 29.4 ps, 7.7 ps
     - at least 25 ps (met), at least 9.2 ps (missed)
   * - Port skew at SS, clock slew at TT
     - 9.7 ps, 25.1 ps
     - 10.2 ps, 32.9 ps
     - 11.4 ps, 32.3 ps
     - 41.7 ps, 60 ps
   * - Power at virus activity
     - 17.772 mW
     - 17.211 mW
     - 17.430 mW
     - the unit at most 161.0 mW (166.8 at 4ee321b: missed)
   * - IR drop, VDD / VSS
     - 0.32% worst
     - 0.355% / 0.436%
     - 0.368% / 0.368%
     - within the 0.4% share (met at 4ee321b in sign-off; not per instance)

The release-1.4 gated figures are from the walk of its tree on sign-off's
parasitics above, with the driving cell; the later ones with the view's
constraints, which move every register alike. The clock tree's power
counts the trunk's drivers, the tree builder's buffers and the delay
buffers in sign-off's power table; at c96bb5e the flops' power fell from
7.320 to 6.741 mW.

The tile's IR drop after the release run
----------------------------------------

Two trials on the release run's tile, each sign-off's IR check alone
(``signoff run signoff/atu_tile.toml --only ir``) on a working tree of
commit c96bb5e:

.. list-table::
   :header-rows: 1

   * - Trial
     - VSS drop
     - Worst at
   * - Release run (trunk drivers padded by 2 sites)
     - 0.436%
     - ``clk_trunk_nw0_gates`` (14.31, 107.46)
   * - Trunk drivers and delay buffers padded by 8 sites
     - 0.430%
     - ``clk_trunk_nw0_gates`` (14.42, 107.46)
   * - Trunk drivers in BUFx12f, not BUFx16f
     - 0.474%
     - ``clk_trunk_nw0_gates`` (13.93, 106.92)

Neither mends it: the drop sits at the gate tap of the north-west quarter,
which drives the lanes' and the table's 22 gates, and a smaller driver made
it worse. What is left to try is the tap's place and load (splitting its
gates over two taps, or placing it under a supply strap), which was not
done.

The tile's IR drop mended
-------------------------

Sign-off's power table of that run gives ``clk_trunk_nw0_gates`` 53.7 uW
(44.1 uW of it switching its net and the 22 gates' clock pins), the most of
any cell in the tile; the next trunk driver drew 41.8 uW, a leaf buffer
about 20 uW. Its VSS pin sat between two VSS straps of M5, 2.1 and 3.3 um
away along the 18 nm M1 and M2 rails, with a VDD strap at its edge. The
drop follows a driver's current and how far along the rails it runs. Each
trial below is ``make layout-tile`` in a working tree from the release
run's placement, then ``signoff run signoff/atu_tile.toml --only ir``; the
current is the driver's total in sign-off's power table of the same run.
GATE_TAP_SIZE is the most gates on one gate tap; "midway" puts every trunk
driver's centre midway between a VSS strap and the next VDD strap.

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD / VSS drop
     - Worst at (driver's current)
   * - GATE_TAP_SIZE 64, gate tolerance 6 ps (the release run)
     - 0.355% / 0.436%
     - north-west gate tap, 22 gates (53.7 uW)
   * - The same, midway
     - 0.362% / 0.421%
     - the same tap
   * - GATE_TAP_SIZE 18
     - 0.337% / 0.331%
     - by a north-west gate tap (37.8 uW)
   * - GATE_TAP_SIZE 18, midway
     - 0.314% / 0.344%
     - the root (39.8 uW)
   * - GATE_TAP_SIZE 18, tolerance 3 ps, two passes
     - 0.472% on VSS
     - a north-west gate tap of four lane gates in ICGx8DC (53.5 uW)
   * - The same, midway
     - 0.404% on VSS
     - the same tap (49.6 uW)
   * - GATE_TAP_SIZE 12, tolerance 3 ps, two passes, midway
     - 0.404% / 0.425%
     - a north-west gate tap (54.5 uW)
   * - GATE_TAP_SIZE 9, tolerance 3 ps, two passes
     - 0.396% / 0.430%
     - a north-west gate tap on a VDD strap, in the middle of the VSS gap (33.8 uW)
   * - GATE_TAP_SIZE 6, the same
     - 0.476% / 0.434%
     - the root, now driving 20 taps (58.1 uW)
   * - GATE_TAP_SIZE 9, the same, midway
     - 0.418% / 0.397%
     - the root (48.9 uW)
   * - GATE_TAP_SIZE 9, midway, a strap pair over the root (kept)
     - 0.368% / 0.347%
     - a north-west gate tap (34.0 uW)

The gates' balance (below) sizes the lane gates up to ICGx8DC, whose clock
pins load their gate tap, so a tap's current follows the gates' cells as
much as their number. Taps of at most nine gates keep each under 35 uW; the
root that drives them all then draws about 49 uW, and sits on a strap pair
of its own (``flow/atu_tile/power_grid.tcl``); placing each driver midway
between straps took 0.02 to 0.07% off its drop.

The gates' balance
------------------

Each change of the taps moved the gates' balance. The figure is the worst
gate's mean from the free registers' mean at SS as the routed rounds leave
it (the flow's extraction) and, where measured, the targets' gates session
at SS and FF on sign-off's parasitics (``signoff run ... --only
parasitics``, then ``scripts/targets.tcl`` with ``TARGET=gates``), against
the bound of 10 ps:

.. list-table::
   :header-rows: 1

   * - Trial
     - Routed, flow
     - Sign-off's parasitics, SS / FF
   * - GATE_TAP_SIZE 18, tolerance 6 ps
     - 11.6 ps
     - 11.6 ps at SS on the flow's parasitics
   * - GATE_TAP_SIZE 18, tolerance 3 ps
     - 9.9 ps
     - +10.1 / 7.3 ps (fails)
   * - GATE_TAP_SIZE 18, routed rounds may also size a gate (ICGx3)
     - 13.7 ps
     - not run
   * - GATE_TAP_SIZE 18, tolerance 3 ps, aimed 3 and 4 ps early
     - 26.3 and 17.5 ps
     - not run
   * - The same, the root buffer below a gate taken out only where that helps
     - 14.2 and 13.6 ps
     - not run
   * - GATE_TAP_SIZE 18, tolerance 6 ps, two passes
     - 11.3 ps
     - 11.3 ps at SS on the flow's parasitics
   * - GATE_TAP_SIZE 18, tolerance 4 ps, aimed 2 ps early, two passes
     - 11.5 ps
     - 11.2 ps at SS on the flow's parasitics
   * - GATE_TAP_SIZE 18, tolerance 3 ps, two passes
     - 9.2 ps
     - 9.3 / 8.2 ps
   * - The same, without ICGx8DC among the gate sizes
     - 18.5 ps
     - not run
   * - GATE_TAP_SIZE 9 and 6, the same
     - 9.5 and 9.8 ps
     - 9.6 / 9.9 ps and 8.9 / 9.8 ps
   * - GATE_TAP_SIZE 18, 12 and 9, the same, midway
     - 10.3, 12.2, 9.3 ps
     - -10.1 / -8.4 (fails), 12.4 / 10.3 (fails), -8.9 / -9.4 ps
   * - GATE_TAP_SIZE 9 and 12, midway, gate taps in BUFx8 (BUFx12f)
     - 17.0 and 27.8 ps (11.9 ps)
     - not run
   * - A routed step that gave the register taps smaller drivers to make the
       free registers later
     - 20.8 ps
     - not run
   * - GATE_TAP_SIZE 9, midway, a strap pair over the root (kept)
     - 9.4 ps
     - -7.7 / -9.6 ps, latest +9.4 / +11.5 ps, free registers 11.2 / 16.7 ps apart

What the trials showed:

* A gate's estimate at the clock tree stage and its routed arrival differ by
  -8 to +9 ps at SS (standard deviation 3.8 ps, mean +1.5) and -5 to +4 ps
  at FF. The routed rounds mend an early gate with a delay buffer, and a
  late one only by giving up a delay buffer that it has, or by a larger
  cell, which loads its gate tap and moves every gate on it later (13.7 ps
  in the trial that allowed it). So the estimate's tolerance decides much of
  the late side.
* Aiming the gates early made many of them late against the aim, and each
  late gate took a larger cell, which made the others on its tap later.
  The flow also took the tree builder's root buffer out below any gate that
  stayed late, without checking the result: below a gate of 128 registers
  that was 4.6 ps late it made the gate 22.6 ps late. It now takes the
  buffer out only where the gate comes nearer.
* A second pass evens each gate again after its neighbours' new cells.
* Smaller gate-tap drivers (BUFx8) made the value accumulators' gates late
  at SS only (+13 to +17 ps against about +2 at FF), which no single move
  mends at both corners.
* The routed step that slowed the register taps was priced on the free
  registers alone; the smaller drivers also unloaded the root and made
  every gate earlier, so the step's estimate was wrong and it was dropped.

The release keeps GATE_TAP_SIZE 9, the drivers midway between straps, the
root's strap pair, tolerance 3 ps, two passes and the checked root-buffer
removal. The margin to the bound is thin: 0.4 ps at FF on sign-off's
parasitics in the kept trial, whose layout the release builds byte for
byte.

The top on the tile with ten gate taps
--------------------------------------

The top's flow, rerun from its clock tree on the mended tile (``make
layout`` at 8 threads in the working tree, the release's settings):

.. list-table::
   :header-rows: 1

   * - Trial
     - Finding
   * - The release's top flow as at commit c96bb5e
     - the shift stage read the key and value capture registers at -0.1 ps
       of hold in shift mode (17.5 ps in functional mode; at c96bb5e 10.6 ps
       in shift mode) and, repairing to 0 ps, put 4,626 hold cells on those
       inputs, three of them on input nets that also feed the sequencer:
       setup -25.4 ps at SS into ``u_sequencer.key_valid`` and two more
       registers of the sequencer
   * - A guard stage after it (``flow/shift_guard.tcl``): on a fresh
       extraction and the functional constraints, each path that misses
       setup through the shift stage's cells takes its load pin around them
     - three pins moved; the flow read setup 0.0 ps and hold 14.4 ps in both
       modes, but sign-off's slack check read ``u_normalize.beat_data[0]``
       2.1 ps short, behind two shift-stage cells right ahead of that
       register
   * - The guard then letting the layout tool's routed repair size the rest
       of such paths (do-not-touch on the shift stage's cells, 6 ps margin)
     - it worked on the lockup latches, mended nothing and added 194 hold
       cells; setup -0.9 ps in the flow; dropped
   * - The guard taking out, of the cells right ahead of such a register, the
       one with the most shift hold to spare (recorded by the shift stage)
     - ``hold422299`` (38.2 ps to spare) and ``hold422438`` (19.1 ps) out;
       sign-off's slack check (``--only slack``) passed 36 of 36, setup
       0.0 ps, hold 5.8 ps; the release's flow

The shift stage's cells are mostly the layout tool's own padding of
endpoints that meet hold narrowly: the spares it recorded reach 38 ps. Why
the capture registers read about 18 ps less hold in shift mode than in
functional mode was not measured here. The run record Shift-mode hold on the
stream inputs found that the two figures come from different layouts and
parasitics, and that the modes read alike.
