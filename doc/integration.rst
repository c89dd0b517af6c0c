Granite-ATU integration notes
=============================

Granite-ATU, the decode attention unit of the NPU, is delivered as one
hardened block, ``atu_top``, which contains eight instances of the hardened
tile ``atu_tile`` (``u_tile_0`` to ``u_tile_7``). The chip sees only
``atu_top``. Its ports and registers are given in Granite-ATU interface, its
clocks, resets and modes in the Granite-ATU specification, section "Clocks,
resets and modes", and its outline, pin sides and grid in Granite-ATU
floorplan, clocking and power grid. This note gives what the chip must do
around the block and what it gets.

Views and corners
-----------------

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder a level, from each level's final database and from the parasitics
that sign-off extracted of it, so the chip gets the extraction that was
signed off. ``build/handoff/MANIFEST.rst`` lists every file with its size,
SHA-256 and where it came from, and marks the files that are the same as
those that sign-off read. The chip needs the ``atu_top`` folder. The tile's
views serve flat timing of the block.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``atu_top.gds``
     - The whole block, with the tile's layout in each instance
   * - Abstract
     - ``atu_top.lef``
     - Outline of 102.924 by 1,168.74 um, 2,701 pins, obstructions on M1 to M9
       over the whole outline
   * - Timing
     - ``atu_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - One timing model a corner, each written in a session of its own on
       sign-off's extraction at that corner
   * - Netlist
     - ``atu_top.v``, ``atu_top.physical.v``
     - Routed netlist with the scan chains stitched, without and with fillers,
       decaps, taps and supply connections. Both are written from the DEF that
       sign-off read, and ``atu_top.v`` is the netlist that sign-off read.
   * - Parasitics
     - ``atu_top_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Sign-off's extraction of the routed layout at each corner. Sign-off
       extracts once, so the three files are the same today.
   * - Constraints
     - ``atu_top.func.sdc``, ``atu_top.shift.sdc``, ``atu_top.final.sdc``
     - The block's constraints of each mode, and those that the flow wrote after
       routing
   * - Database
     - ``atu_top.def``, ``atu_top.odb``
     - The final layout as DEF, which sign-off read and OpenROAD reads, and
       the layout tool's own database of it, which OpenROAD cannot read
   * - Grid
     - ``grid/``
     - The grid script and its settings, a DEF of the supply pins and special
       nets, and the bump feed points

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries
     - Used for
   * - SS
     - ASAP7 SS, 0.63 V, 100 C
     - Setup, and the insertion delay that the chip balances against
   * - TT
     - ASAP7 TT, 0.70 V, 25 C
     - Power and IR drop
   * - FF
     - ASAP7 FF, 0.77 V, 0 C
     - Hold

The abstract has the signal pins on M4 to M7 (1,287 on M4, 63 on M5, 1,286 on
M6 and 65 on M7) and VDD and VSS on M8 and M9. Its obstructions cover the
whole outline on every metal layer, so the chip routes no wire over the block.

Each arc of the timing models comes twice: the early copy is the group with
an ``sdf_cond``, the late copy the group without. The clock-to-output arcs
leave out on-chip variation, so the chip's own 5% derate must apply to them
as to any cell. The setup and hold arcs at the inputs already hold the
block's 5% derates, and no arc holds clock uncertainty. The capacitance of an
output pin is the port's own wire inside the block, and the load index of its
arcs counts it. The models give the clock insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path``.

Clocks
------

The chip's clock tree must reach the block's ``clk`` pin earlier than its own
flops by the block's insertion delay, as the top does for its tiles. The
top's sign-off run of release 1.4 measured the mean arrival at the block's
``clk`` port registers, midway between early and late, as 544 ps at SS,
424 ps at TT and 356 ps at FF (542, 416 and 345 ps at release 1.3), with
every port register within 11 ps of that mean at each corner. Inside the block, a chain of buffers at the
root of ``axil_clk`` balances its registers to those of ``clk`` (Granite-ATU
floorplan, section Clocks), so the chip feeds both pins with the same latency.

``axil_clk`` must come from a divider of ``clk`` whose rising edges coincide
with every second rising edge of ``clk`` at the pins. The constraints declare
it as generated from the ``clk`` pin with no offset, so any difference
between the two pins adds directly to the paths between the clocks. In the
top's sign-off run (run record Top sign-off) the worst endpoint paths between
the clocks leave:

.. list-table::
   :header-rows: 1

   * - ``axil_clk`` at its pin
     - Path that loses
     - Slack in sign-off
   * - Later than ``clk``
     - ``clk`` to ``axil_clk``, hold (``u_status`` to ``u_axil_regs.s_axil_rdata``)
     - 88 ps at FF
   * - Earlier than ``clk``
     - ``axil_clk`` to ``clk``, hold (``u_axil_regs.clear_request`` to ``u_status.clear_ack``)
     - 53 ps at FF
   * - Earlier than ``clk``
     - ``clk`` to ``axil_clk``, setup (``u_status.clear_ack`` to ``u_axil_regs.enable``)
     - 148 ps at SS

These are taken from the worst path at each endpoint, so a path between the
clocks that is not the worst at its endpoint is not counted. The chip should
therefore keep the two pins well inside 53 ps of each other at every corner.
In shift mode the tester drives both pins at 100 MHz with aligned edges.

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and may be asserted and released
at any time, alone or together, because each passes a two-flop synchronizer
inside. The chip must keep each reset's clock running while the reset is
asserted, and hold it for at least the minimum length that the specification
gives in section "Clocks, resets and modes". At the functional clocks that is:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock that must run
     - Minimum length at 1.2 GHz and 600 MHz
   * - ``rst_n``
     - ``clk``
     - 6.7 ns
   * - ``axil_rst_n``
     - ``axil_clk``
     - 13.3 ns

The block bounds each reset's paths from its pin to two periods of its own
clock and does not time hold on them, so the chip needs only a reset free of
glitches. No port takes a transfer while the logic behind it is in reset or
in the first cycle after it (Granite-ATU interface, section Ports). After
scan shift, both resets must be asserted for their minimum lengths before the
block is used.

Port timing
-----------

The budgets outside the block are the specification's input and output
delays. They count from the mean clock arrival at the block's registers,
midway between the early and the late arrival, and the block keeps the rest
of the period, less the 25 ps setup uncertainty. The minimum delay outside is
0 ps on every port. The chip's flops share no part of the block's own
clock tree, so the 5% derate falls in full on the block's clock latency of a
port path, with no common-path credit against the mean.

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Clock
     - Outside, in and out
     - Left to the block
   * - Key and value streams
     - west
     - ``clk``
     - 375 ps
     - 458 ps
   * - Query and context streams
     - east
     - ``clk``
     - 330 ps
     - 503 ps
   * - AXI4-Lite
     - south
     - ``axil_clk``
     - 830 ps
     - 837 ps
   * - ``scan_out`` (functional mode)
     - south
     - ``clk``
     - 333 ps
     - 500 ps

Each input is taken as driven by a BUFx2_ASAP7_75t_R and each output as loaded
with 5 fF. In functional mode the chip must hold ``scan_en`` and every
``scan_in`` low.

At the pins, measured from the edge at ``clk`` or ``axil_clk``, the timing
models give the following for the worst port of each interface, with the
derates in, no uncertainty and an ideal transition at the clock pin (the
models add the effect of the chip's own transition there). The figures are
from ``make handoff-check`` of release 1.4, in the clone of its release run
at commit ffaca75 (run record Hand-off views).

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup at SS
     - Hold at FF
     - Clock to output, latest at SS
     - Clock to output, earliest at FF
   * - Key and value inputs
     - -262 ps
     - 287 ps
     -
     -
   * - Query input, context TREADY
     - -264 ps
     - 304 ps
     -
     -
   * - Context output
     -
     -
     - 765 ps
     - 426 ps
   * - Stream TREADY outputs
     -
     -
     - 779 ps
     - 403 ps
   * - AXI4-Lite
     - -101 ps
     - 293 ps
     - 912 ps
     - 457 ps
   * - ``scan_out`` (functional mode)
     -
     -
     - 733 ps
     - 396 ps

These figures include the block's own insertion delay. A context output,
for example, changes 765 ps after the edge at the ``clk`` pin at SS. With the
chip's tree reaching that pin 544 ps before its own flops (the block's mean
arrival at SS), the output changes 221 ps after the chip's edge, which leaves
833.3 - 221 - 25 = 587 ps outside, more than the 330 ps budget. In the same
way a value input needs 287 ps of hold after the edge at the pin at FF. With
the pin fed 356 ps early, that hold ends 69 ps before the chip's own edge, so
data that the chip's flops launch on that edge meets it.

Sign-off's report takes the reference register of each budget at the same
derate as the data path, late for setup and early for hold. Against the mean
that gives every output half the spread between the late and the early
arrival (36 ps at SS and 22 ps at FF on ``clk`` at release 1.1) more slack,
and every input as much less. Counted from the mean, the outputs still meet
their budgets; at release 1.0 the worst had 117 ps (``s_axis_value_tready``,
setup at SS) and 33 ps (``scan_out[0]``, hold at FF). The timing models follow the mean reading,
because their arcs start at the clock pin and the chip's derate falls on
their whole insertion delay.

The models were written by the layout tool on sign-off's extraction, with
each input of a cell timed alone, as sign-off's timer does. Under sign-off's
constraints, with the output budgets counted from the mean, the layout tool's
port slacks agree with sign-off's report within 0.7 ps at every port of the
tile and of the top, in both modes and at every corner. Before the inputs
were timed alone (release 1.1), a few control inputs whose path passes a
cell with several inputs on one signal read up to 11.5 ps less slack in the
models than in sign-off's report.

Power
-----

The block has one supply domain, VDD and VSS, with no power switch. M8 and M9
carry power only, and no signal of the block is above M7. The block's
sign-off assumes a bump array over the whole outline at a 50 um pitch with
VDD and VSS in a checkerboard: 2 columns at x = 26.46 and 76.46 um by 23 rows
from y = 34.37 to 1,134.37 um, with VDD at (26.46, 34.37) and the nets
alternating along rows and columns, 23 bumps a net. Each bump lands on the
block's M9 straps over a 16 um pad, and sign-off feeds it at 10 points along
two M9 straps of its net (``grid/bump_sources.toml``, which the hand-off
checks equal to the sign-off configuration). Another bump pattern must be
checked again for IR drop.

The specification limits static IR drop to 3% per rail at 1.25 times
power-virus power, in every tile instance and in the top. The sign-off limits
share that out, at virus power, as 0.4% for a tile's own grid and 2.0% for
the top from the bumps to the tile pins and its own cells, which is 2.4% or
3% at 1.25 times. The block takes its whole 3% from the bump feed points
down, so the chip's grid must hold every bump at the nominal supply: drop in
the package, the bumps and the chip's own grid above M9 is outside the
block's budget and must be budgeted by the chip.

.. list-table::
   :header-rows: 1

   * - Figure, at virus activity
     - Value
   * - Power of the block (top's sign-off run)
     - 184 mW, about 263 mA at 0.7 V, 11.4 mA a VDD bump
   * - Drop in the top (sign-off, against 2.0%)
     - 1.01% (7.1 mV)
   * - Drop in a tile's own grid (sign-off, against 0.4%)
     - 0.32% (2.3 mV)
   * - Worst tile instance, top and tile added, at 1.25 times
       (``make ir-tiles``, each instance from its own activity)
     - 1.54% (10.8 mV, ``u_tile_7`` VDD), against 3%

The power-virus stimulus is the testbench run ``+test=power_virus``
(Granite-ATU verification plan), which the hand-off carries with its expected
results.

Scan
----

The block has eight scan chains, which shift at 100 MHz with ``scan_en`` at
1. Chain c enters at ``scan_in[c]`` at the south end, passes chain c of
``u_tile_0`` to ``u_tile_7`` from north to south, then the top's own
``axil_clk`` flops and its ``clk`` flops, and leaves at ``scan_out[c]`` at the
south end. A lockup latch (DLLx1, on the launching clock) sits after each
tile and between the top's two clocks, 9 on each chain. Reset synchronizer
flops are not scanned. The lengths below are the chain reports of the
delivered layout (``scan_chains.txt`` of each level).

.. list-table::
   :header-rows: 1

   * - Chain
     - Tile chain (flops)
     - Top's own (``axil_clk`` + ``clk``)
     - Whole chain (flops)
   * - 0
     - 916
     - 8 + 1,928
     - 9,264
   * - 1
     - 916
     - 8 + 1,929
     - 9,265
   * - 2
     - 917
     - 8 + 1,928
     - 9,272
   * - 3
     - 916
     - 8 + 1,929
     - 9,265
   * - 4
     - 916
     - 8 + 1,929
     - 9,265
   * - 5
     - 917
     - 8 + 1,928
     - 9,272
   * - 6
     - 916
     - 8 + 1,929
     - 9,265
   * - 7
     - 917
     - 8 + 1,929
     - 9,273

The longest chain takes 92.7 us to load at 100 MHz. The flops are SDFH
cells, which have only a QN output, so a chain inverts when its flops and
inverters add up to an odd number. The pattern generator must take each
chain's length and polarity from the stitched netlist (``atu_top.v``). In
shift mode the constraints keep the functional port delays and give
``scan_in`` and ``scan_out`` 40% of the shift period outside. The key and
value inputs are the exception: with ``scan_en`` at 1 no register loads them,
so their minimum input delay in shift mode equals their maximum (375 ps).

``scan_en`` is not registered. It reaches every scan enable and the clock
gates' test enables through a buffer tree in each level. Both modes hold it
constant in the constraints, so its own paths are not timed, and the tester
must change it only while both clocks are stopped.

Sign-off state
--------------

The release run of ``make signoff`` from a clean checkout of commit ffaca75
(release 1.4) gave SIGNOFF PASS at both levels and passed every project
check, the bounds on the top's gated and free registers included (README,
Targets and results). Its hand-off was built from the databases that the
run signed, and ``make handoff-check`` passed at both levels; the port
figures above are from it.

Open for the hand-off itself:

* Sign-off extracts once, so the three corners' SPEF files are one
  extraction.
