Hand-off views
==============

``make handoff`` (``scripts/handoff.mk``) builds the views of both levels into
``build/handoff``. Since release 1.0.1 the timing views and the hand-off SPEF
come from the parasitics that sign-off extracted of each level
(``build/signoff/LEVEL/parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``),
one corner a session, and the netlists are written from the DEF that sign-off
read. Before that the views were timed on the flow's own ``6_final.spef``.

The run that stands for release 1.0.1 was made from a clean checkout of
commit ccbe270, with ``build/`` linked to the build of the release-1.0 run
(the clean checkout of b119337, whose layout and sign-off runs release 1.0.1
keeps). ``make handoff`` and ``make handoff-check`` took 91 s together on 4
threads. The manifest reported::

    manifest: 60 files, 0 inputs not built, 0 differing from sign-off

and the read-back ended::

    PASS port timing atu_tile: 0 failures, tolerance 5 ps
    PASS abstract atu_top: 2701 pins, 0 failures
    FAIL sign-off func AXI4-Lite in FF hold: s_axil_wdata[4] sign-off 33.9 ps, layout 15.2 ps
    FAIL port timing atu_top: 10 failures, tolerance 5 ps

The ten failures are the five input checks of section Left over, each in
both modes.

The netlists that the layout tool wrote from its database held the same cells
and connections as sign-off's, but in another order (the wire declarations,
and the pins of each tile instance), so they were not the same files. The
hand-off now writes both netlists from the DEF in OpenROAD, as sign-off does.
The manifest marks ``atu_tile.v`` and ``atu_top.v`` identical to the netlists
that sign-off wrote from the same DEF and read
(``build/signoff/LEVEL/layout/final.v``), each SPEF as the file that sign-off
extracted, and the tile's LEF identical to the view that the top's sign-off
read. Sign-off extracts once, so the three SPEF files of a level are the same
file today. The top's views are still timed with the tile's final views
(``build/atu_tile/final``), because those are what the top's sign-off read.
The tile's own hand-off Liberty now comes from sign-off's extraction of the
tile, so it differs from those.

Each view session lists the drivers without parasitics. The top has 175 and
the tile 80. We looked each one up in sign-off's netlist once, by hand, and
none drives a load: they are unused inputs (35 AXI4-Lite and stream bits of
the top), outputs left open, and nets with a driver alone, such as spare
clock leaf buffers and unused carry and sum outputs. The sessions do not
fail on them.

Release 1.1
-----------

In the clone of the release-1.1 run (commit b8a69c7), after ``make
signoff``, ``make handoff`` and ``make handoff-check`` took 92 s together.
The manifest again listed 60 files with none differing from sign-off, and
the netlists, the abstracts and the tile's port timing passed. The top's
port timing failed in 10 checks, each in both modes, all on inputs, all with
the layout tool reading less slack than sign-off::

    FAIL sign-off func AXI4-Lite in SS setup: s_axil_arvalid sign-off 173.9 ps, layout 162.4 ps
    FAIL sign-off func value stream in SS setup: s_axis_value_tvalid sign-off 49.8 ps, layout 42.0 ps
    FAIL sign-off func key stream in SS hold: s_axis_key_tlast sign-off 95.6 ps, layout 88.5 ps
    FAIL sign-off func AXI4-Lite in FF hold: s_axil_arvalid sign-off 26.2 ps, layout 20.7 ps
    FAIL port timing atu_top: 20 failures, tolerance 5 ps

The differences are 5.2 to 11.5 ps, smaller than release 1.0.1's 37.2 ps,
and on the same kind of input paths (control inputs into multi-input
gates). We timed the worst path of each in the functional mode at each
corner on the release-1.1 build, in OpenSTA on sign-off's database and in
the layout tool on its own, both with sign-off's extraction and effective
constraints, and each timer gave its own figure to 0.1 ps. Each path passes
the same pins with the same loads in both timers, and the same slews up to
the one cell that holds the difference, whose input on the path carries the
same signal as other inputs of that cell. At SS, with 4.4 to 7.3 ps in the
same cells at TT and FF (input on the path first, ps)::

    s_axil_arvalid setup       u_axil_regs._231_   OA332x1  A1 = B1 = C1      sign-off 74.4  layout 85.7
    s_axil_arvalid hold        u_axil_regs._265_   AO32x1   A2, A3 buffered,  sign-off 25.7  layout 17.5
                                                            B2 inverted       and 0.6 in the hold time
    s_axis_value_tvalid setup  u_sequencer._1859_  OA332x1  A2 = B3 = C2      sign-off 38.6  layout 46.3
    s_axis_key_tlast hold      u_sequencer._1833_  OA331x1  A1 = B3           sign-off 27.5  layout 20.4

The layout tool's delay report gives these arcs OpenSTA's table values plus
a term that times the inputs carrying one signal as switching together
(+10.8 ps on the OA332's A1 and -8.6 ps on the AO32's A2 at SS, before the
derate), and no term on six inputs with a signal of their own that we looked
at, in these cells and the OA33x2 below. With that term turned off in a
scratch copy of the check's port probe, all 138 sign-off lines of the top
agreed in both modes, to 0.7 ps. For ``s_axis_key_tlast`` the check compares
at the layout tool's worst endpoint (``s_axis_key_tready``), while at
sign-off's own worst one (``key_valid``, through input B3 of an OA33x2,
which shares no signal) the two read 92.0 and 91.7 ps at SS.

Release 1.1.1
-------------

Release 1.1.1 (commit dedce4b) changes the hand-off only: the view sessions
and the check's port probe time each input of a cell alone, as sign-off's
timer does. From a clean checkout of dedce4b, with ``build/`` linked to the
build of the release-1.1 run (whose layouts and sign-off runs release 1.1.1
keeps), ``make handoff`` and ``make handoff-check`` took 90 s together and
passed::

    manifest: 60 files, 0 inputs not built, 0 differing from sign-off
    PASS port timing atu_tile: 0 failures, tolerance 5 ps
    PASS abstract atu_top: 2701 pins, 0 failures
    PASS port timing atu_top: 0 failures, tolerance 5 ps

The largest difference left between the layout tool and sign-off at a port
of the top is 0.7 ps (``scan_in[3]``, shift mode, TT setup).

Release 1.4
-----------

``make handoff`` and ``make handoff-check`` ran in the clone of the release
run at commit ffaca75, after ``make signoff``, and passed::

    manifest: 60 files, 0 inputs not built, 0 differing from sign-off
    PASS abstract atu_tile: 766 pins, 0 failures
    PASS port timing atu_tile: 0 failures, tolerance 5 ps
    PASS abstract atu_top: 2701 pins, 0 failures
    PASS port timing atu_top: 0 failures, tolerance 5 ps

Release 1.3
-----------

``make handoff`` and ``make handoff-check`` ran in the clone of the release
run at commit 9786a8c, after ``make signoff``, and passed in about 90 s::

    manifest: 60 files, 0 inputs not built, 0 differing from sign-off
    PASS port timing atu_tile: 0 failures, tolerance 5 ps
    PASS abstract atu_top: 2701 pins, 0 failures
    PASS port timing atu_top: 0 failures, tolerance 5 ps

Release 1.2
-----------

``make handoff`` and ``make handoff-check`` ran in the clone of the release
run at commit 618fecb, after ``make signoff``, and passed in 78 s::

    manifest: 60 files, 0 inputs not built, 0 differing from sign-off
    PASS port timing atu_tile: 0 failures, tolerance 5 ps
    PASS abstract atu_top: 2701 pins, 0 failures
    PASS port timing atu_top: 0 failures, tolerance 5 ps

Read-back
---------

``make handoff-check`` now reads back both levels (``handoff-check-atu_tile``
and ``handoff-check-atu_top``), in 48 s for both:

* The netlists against sign-off's. ``LEVEL.v`` must be the same file as
  sign-off's ``final.v``. ``LEVEL.physical.v`` must hold the same statements
  as sign-off's ``final.pg.v`` once its fillers, decaps and taps are taken
  out.
* The abstract (LEF) of each level, read into an empty database, against the
  level's final DEF.
* The Liberty of each level at SS, TT and FF, setup and hold arcs and both
  copies of the clock-to-output arcs, against the layout tool's timing of
  the layout under the view's own constraints with every budget 0 from the
  clock pin.
* The layout tool's port slacks against sign-off's report, in the functional
  and the shift mode, at SS, TT and FF, setup and hold.

Every figure that sign-off has at a port is compared, with a tolerance of
5 ps. The tile passed every line (54 Liberty and 108 sign-off lines). The
top passed all 66 Liberty lines and 128 of its 138 sign-off lines (see Left
over).

Output budgets
--------------

The old check with only its SPEF changed to sign-off's still failed in 14 of
22 groups. The stream and scan inputs agreed, but every output group kept a
gap, 35.9 to 63.4 ps at SS and 8.5 to 36.8 ps at FF (13.2 and 8.0 ps on the
AXI4-Lite outputs).

The constraints count each port budget from a reference register that
``at_mean_arrival`` picks (the helper that they source from sign-off), the
register whose arrival is nearest the mean, with each arrival taken midway
between early and late. The two timers read that register's arrival
differently. Sign-off's timer (OpenSTA) takes it on the same side as the data
path, late for setup and early for hold, with no common-path credit. The
layout tool takes it on the capture side, early for setup and late for hold,
and gives back the common path with the launching register as clock
reconvergence pessimism. We timed the setup path of ``s_axis_value_tready``
at SS in both timers, on sign-off's extraction and effective constraints
(OpenSTA on sign-off's database, the layout tool on its own final database
of the same layout). In OpenSTA, with the same slack as sign-off's report
(0.154921), the capture side reads::

       0.0514    1.4251 ^ clkbuf_leaf_29_clk/Y (BUFx4_ASAP7_75t_L)
       0.0008    1.4259 ^ u_query_quant.quant_emax[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -0.0250    1.4009   clock uncertainty
       0.0000    1.4009   clock reconvergence pessimism
      -0.3750    1.0259   output external delay
                 0.1549   slack (MET)

and in the layout tool::

       0.0428    1.3491 ^ clkbuf_leaf_29_clk/Y (BUFx4_ASAP7_75t_L)
       0.0006    1.3497 ^ u_query_quant.quant_emax[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -0.0250    1.3247   clock uncertainty
       0.0130    1.3377   clock reconvergence pessimism
      -0.3750    0.9627   output external delay
                 0.0917   slack (MET)

The launching register's clock arrives at 598.7 ps in both, and sign-off's
report gives the reference's midway arrival as 554.4 ps (``reference clk
u_query_quant.quant_emax[2]$_DFF_P_/CLK 0.554430``). Sign-off read the
reference at 592.6 ps, the layout tool at 516.4 ps plus 13.0 ps of common
path (the clock root to ``clkbuf_1_0_0_clk``). The gap at each output is
therefore the 76 ps between the late and early arrival at the reference less
the common-path credit of that output's register, which is why it looked
nearly constant within a group. The AXI4-Lite registers share the delay
chain at the root of ``axil_clk`` with their reference, so their credit is
larger and their gap smaller. At FF hold the sides swap: sign-off read
324.8 ps and the layout tool 368.8 ps less its credit, around a mean of
346.8 ps. For the inputs both timers take the reference on the data side, so
they agreed.

The constraints mean the budget to count from the mean arrival. That is what
``at_mean_arrival`` measures, and the specification's budgets are what lies
outside the block, where the chip's flops share no clock path with the
block's own tree. The port path's own clock latency then carries the 5%
derate in full (Granite-ATU floorplan, clocking and power grid, section
Clocks), with no common-path credit against the reference. Neither timer
reads it that way. Sign-off's reading gives each output half the spread
(38.2 ps at SS, 21.9 ps at FF on ``clk``) more than the mean reading, and
each input as much less. All
outputs still meet it: the worst are ``s_axis_value_tready`` at 116.7 ps
(setup, SS) and ``scan_out[0]`` at 33.2 ps (hold, FF) in the top, and
``rd_data[119]`` at 169.2 ps and ``scan_out[0]`` at 36.2 ps in the tile.

The timing views need no change for this. Their arcs count from the clock
pin and hold the block's whole insertion delay, on which the chip's own
derate falls in full. The check now follows the mean reading. The layout
tool gets each output delay against the clock edge less sign-off's mean for
the reference register. Sign-off's output slack is brought to the same
reading by the late (setup) or early (hold) arrival at the reference, which
the layout tool also reports. Its midway point must match sign-off's mean
within the tolerance, and it did to 0.2 ps at every corner and mode.

Before and after
----------------

Worst difference between the layout tool's port slack and sign-off's in each
group of the top, functional mode (ps). Before is ``make handoff-check`` at
commit 60c5b96 on the release-1.0 hand-off, which was timed on the flow's
extraction. After is the same build at commit 60c5b96 with uncommitted
changes.

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup, before
     - SS setup, after
     - FF hold, before
     - FF hold, after
   * - Key inputs
     - -17.8
     - -0.2
     - 15.8
     - -3.5
   * - Key TREADY
     - -60.6
     - 0.0
     - -34.1
     - 0.0
   * - Value inputs
     - -17.9
     - -0.2
     - 16.0
     - 0.1
   * - Value TREADY
     - -62.2
     - 0.0
     - -33.3
     - 0.0
   * - Query inputs
     - 16.0
     - 0.2
     - -8.7
     - 0.2
   * - Query TREADY
     - -35.2
     - -0.2
     - -8.7
     - 0.0
   * - Context outputs
     - -64.5
     - -0.2
     - -37.4
     - -0.1
   * - Context TREADY
     - 2.5
     - -0.1
     - -0.2
     - -0.2
   * - AXI4-Lite inputs
     - -17.0
     - -6.8
     - -20.1
     - -18.7
   * - AXI4-Lite outputs
     - -19.6
     - 0.2
     - -5.5
     - 0.1
   * - ``scan_out``
     - -68.5
     - 0.1
     - -32.0
     - 0.0

Before, 20 of these 22 groups failed. After, 2 fail. The inputs closed by
timing on sign-off's extraction, and the outputs by the mean reading. TT and
the shift mode were not compared before.

Left over
---------

Five checks of the top still fail, each in both modes, so ``make
handoff-check`` exits non-zero with 10 failures:

.. list-table::
   :header-rows: 1

   * - Group, check
     - Port
     - Sign-off (ps)
     - Layout tool (ps)
   * - AXI4-Lite inputs, SS setup
     - ``s_axil_araddr[4]``
     - 198.8
     - 191.9
   * - AXI4-Lite inputs, SS hold
     - ``s_axil_wdata[4]``
     - 89.9
     - 52.7
   * - AXI4-Lite inputs, TT hold
     - ``s_axil_wdata[4]``
     - 53.5
     - 27.8
   * - AXI4-Lite inputs, FF hold
     - ``s_axil_wdata[4]``
     - 33.9
     - 15.2
   * - Key inputs, SS hold
     - ``s_axis_key_tlast``
     - 47.4
     - 42.3

In each the two timers' paths pass the same pins with the same slews and
loads, and the whole difference sits in one or two complex cells that have
two inputs on the path's own net. The layout tool gives such a cell a shorter
early and a longer late delay than sign-off's timer. We take it that the
layout tool times the two inputs as switching together, which OpenSTA does
not, but we have not shown that. At FF, on ``s_axil_wdata[4]``::

    sign-off   0.0303  0.3642 v u_axil_regs._313_/Y (AO32x2_ASAP7_75t_R)   A2 and A3 on net327523
               0.0212  0.3882 v u_axil_regs._314_/Y (AO32x1_ASAP7_75t_R)   A1 and A3 on u_axil_regs._132_
    layout     0.0200  0.3540 v u_axil_regs._313_/Y
               0.0129  0.3697 v u_axil_regs._314_/Y

``s_axil_araddr[4]`` passes ``u_axil_regs._260_`` (OA332x1, B2 and B3 on one
net, 70.9 ps against 64.3 ps), and ``s_axis_key_tlast`` passes
``u_sequencer._1839_`` (OA331x1, A1 and B2 on one net, 19.1 ps against
24.0 ps). In all five the layout tool is the more pessimistic, so the views
that it wrote ask more of the chip at these ports than sign-off does.

Bad inputs
----------

Each part of the check was seen to fail on a copy with one fault, given on
the command line (``make handoff-check-LEVEL VARIABLE=FILE``):

.. list-table::
   :header-rows: 1

   * - Fault
     - Variable
     - Result
   * - Input A of ``u_axil_regs._297_`` moved to another net in ``atu_top.v``
     - ``HANDOFF_NETLIST_atu_top``
     - ``FAIL netlist: the files differ``
   * - One inverter removed from ``atu_tile.physical.v``
     - ``HANDOFF_PHYSICAL_NETLIST_atu_tile``
     - ``FAIL netlist: 0 statements only in the hand-off, 1 only in sign-off's``
   * - ``key_data[0]`` of the tile's LEF moved by 0.4 um
     - ``HANDOFF_LEF_atu_tile``
     - ``FAIL abstract atu_tile: 766 pins, 1 failures``
   * - Late clock to ``rd_data[17]`` raised by 30 ps in the tile's TT Liberty
     - ``HANDOFF_LIB_atu_tile_tt``
     - ``FAIL view readout out TT clock to output, late: rd_data[17] Liberty 336.5 ps, layout 304.8 ps``
   * - The flow's extraction in place of sign-off's at SS
     - ``HANDOFF_SPEF_atu_tile_ss``
     - ``FAIL view readout out SS clock to output, late: rd_data[8] Liberty 475.9 ps, layout 489.9 ps``
       and 4 more
   * - Late arrival at the tile's SS reference register raised by 20 ps in a
       copy of the probe's table, with ``scripts/handoff_port_timing.py`` run
       by hand on the copies
     - none
     - ``FAIL func SS: reference u_table.g_group[12].group_entries[18]$_DFF_P_/CLK at 233.5 ps in the layout tool, 223.5 ps in sign-off``
       and 3 more

Not checked
-----------

* The GDS was not compared with the LEF or the DEF, and no DRC or LVS ran on
  the hand-off.
* The netlists were not simulated or proved equal to the RTL here. They are
  the files that sign-off read, and sign-off ran its own checks on them.
* The database ``LEVEL.odb`` is the layout tool's own, and was not read back.
* The Liberty is compared at ideal transitions and 5 fF only, one point of
  each table.
* Input figures whose worst endpoint sign-off lists under another start are
  not compared (261 across both modes and three corners of the top).
* The grid DEF was read back into OpenROAD once by hand at release 1.0 (VDD
  60,816 and VSS 69,014 shapes on the top) and is not part of the check.

Picture
-------

``make handoff-picture`` draws ``doc/images/atu_top_detail.png`` (400 px,
176 KB) from the final DEF with M7 to M9 hidden. M7 had to go as well: its
straps and the spine's vertical buses covered every cell in every region we
tried.
