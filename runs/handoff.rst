Hand-off views
==============

``make handoff`` (``scripts/handoff.mk``) built the views of both levels from
their final databases into ``build/handoff`` in about 70 s on 4 threads, at
commit acd70f2 with uncommitted changes in the working tree. The databases
are those of the two sign-off runs: the manifest found ``6_final.def`` and
``6_final.gds`` of both levels equal to the files that sign-off read. The
tile's LEF and its three Liberty files written by the hand-off are byte for
byte the flow's final views, which the top's sign-off read. The manifest lists 44
files and reports::

    manifest: 44 files, 8 inputs not built, 1 differing from sign-off
    NOT BUILT build/ir/u_tile_0.rpt
    ...
    DIFFERS stimulus/atu_tb.sv

``make ir-tiles`` has not yet written the eight IR reports per tile
instance, so only its table ``ir_tiles.rst`` is in the hand-off, and the
manifest lists the reports as not built. The testbench in the working tree
had uncommitted changes and differs from the one that sign-off ran. The bump
feed points written from the final DEF equal those of the top's sign-off
configuration (230 a net).

Read-back
---------

``make handoff-check`` reads the top's LEF alone into an empty database and
compares it with ``build/atu_top/6_final.def``, then compares the top's SS and
FF Liberty with the layout's own timing and with the top's sign-off report.
It exits non-zero on any mismatch beyond 0.001 um or 5 ps. It took 24 s.

The abstract matched::

    width (um)          102.924    102.924  ok
    height (um)        1168.740   1168.740  ok
    pins                   2701       2701  ok
    pin layers         0 differ M4 1287, M5 63, M6 1286, M7 65, M8 2, M9 2  ok
    pin shapes         0 differ 3396 shapes  ok
    PASS abstract atu_top: 2701 pins, 0 failures

With one pin moved by 0.4 um in a copy of the LEF (``make handoff-check
HANDOFF_LEF=build/handoff/bad/atu_top.lef``) it failed::

    pin shapes         1 differ 3396 shapes  MISMATCH
        s_axis_key_tdata[0] M6 (0.000, 1162.544) (0.070, 1162.576)
    FAIL abstract atu_top: 2701 pins, 1 failures

Liberty against the layout
--------------------------

We first compared each port's Liberty figures directly with sign-off's port
slack, counting the budgets from the mean clock arrival. That failed in 20 of
22 interface groups, by up to 94 ps. Sign-off counts each budget from one
register's clock pin, whose early or late arrival and common clock path with
the port register are not in its report, so the slack cannot be turned back
into a figure at the pin. The check therefore times the layout itself, in
the layout tool, with the view's own constraints and every budget set to 0
from the edge at the clock pin, and compares that with the Liberty tables at
ideal transitions and 5 fF.

Inputs then agreed exactly, once the clock uncertainty was taken off the
layout's figure. Clock-to-output arcs were 5.0% short of the layout at SS and
5.0% long at FF in every group. The views leave the on-chip variation out of
delay arcs, for the chip's own derate to apply, while their setup and hold
arcs include it. With the 5% put back, every group agreed:

.. list-table::
   :header-rows: 1

   * - Group, corner
     - Liberty as written (ps)
     - With the 5% derate (ps)
     - Layout (ps)
   * - ``m_axis_ctx_tdata[96]``, SS, clock to output
     - 835.2
     - 877.0
     - 876.2
   * - ``m_axis_ctx_tdata[96]``, FF, clock to output
     - 466.3
     - 443.0
     - 443.0
   * - ``s_axis_key_tready``, SS, clock to output
     - 731.5
     - 768.1
     - 766.9
   * - ``s_axis_key_tdata[859]``, SS, setup
     - -195.8
     - -195.8
     - -195.8
   * - ``s_axis_key_tdata[354]``, FF, hold
     - 221.1
     - 221.1
     - 221.1

The largest difference left is 1.3 ps (``scan_out[3]`` at SS). A copy of the
SS Liberty with one value of ``m_axis_ctx_tdata[71]`` raised by 30 ps failed::

    FAIL view context stream out SS clock to output: m_axis_ctx_tdata[71] Liberty 800.3 ps, layout 770.1 ps

Layout tool against sign-off
----------------------------

The last part times the layout in the layout tool under sign-off's own
constraints (its ``effective.sdc`` with the derates of the constraints) and
compares the slack at every port with sign-off's. Sign-off's report gives
one start for each endpoint, so an input whose worst endpoint is listed with
another start cannot be compared there. At first the check took that as a
mismatch (``s_axil_wvalid``, 127 ps: its worst path ends at
``u_axil_regs.enable``, which sign-off lists with a path from
``u_status.clear_ack``). It now finds each input's worst endpoint and leaves
out the 43 figures where sign-off lists another start. It still fails in 20
of 22 groups, so ``make handoff-check`` exits non-zero::

    AXI4-Lite out      SS  setup    37  12.4 s_axil_rdata[21]      415.1  393.7  -21.4  MISMATCH
    context stream out SS  setup   130  67.5 m_axis_ctx_tdata[70]  190.4  116.5  -73.9  MISMATCH
    key stream in      SS  setup  1153   9.8 s_axis_key_tdata[410]  87.7  111.9   24.1  MISMATCH
    key stream in      FF  hold   1154   3.3 s_axis_key_tuser[114]  25.7   39.9   14.2  MISMATCH
    FAIL port timing: 20 failures, tolerance 5 ps

Outside the target we ran the same probe on sign-off's own extraction
(``build/signoff/atu_top/parasitics``) in place of the flow's
``6_final.spef`` (``build/handoff/diag``). The two causes then separate:

.. list-table::
   :header-rows: 1

   * - Group, check
     - Median, worst with the flow's SPEF (ps)
     - Median, worst with sign-off's SPEF (ps)
   * - Key inputs, SS setup
     - 9.8, 24.1
     - 0.1, 0.7
   * - Key inputs, FF hold
     - 3.3, 14.2
     - 0.0, 0.1
   * - Query inputs, SS setup
     - 15.2, 27.3
     - 0.1, 0.2
   * - Context outputs, SS setup
     - 67.5, 73.9
     - 53.8, 53.9
   * - Context outputs, FF hold
     - 12.5, 40.9
     - 11.4, 32.8
   * - Stream TREADY outputs, SS setup
     - 66.1 to 70.3
     - 53.7 to 53.8

The inputs agree once both timers read the same parasitics, so the flow's
extraction, which the views and the hand-off SPEF use, differs from
sign-off's by up to 27 ps at a port. The outputs keep a near-constant gap:
the layout tool reads 53.8 ps less slack than sign-off at SS and 11.3 to
17.9 ps less at FF on the stream outputs, and up to 33 ps less at FF on some
context and scan outputs. That looks like the two timers taking the
reference register's clock arrival for an output budget at different
derates, or with different common-path credit, but we have not shown it.
One AXI4-Lite input (``s_axil_wdata[4]``, FF hold) also still differs by
18 ps. Building the views from sign-off's extraction would close the input
part. We kept the flow's SPEF, which the hand-off also delivers.

Not checked
-----------

* The TT Liberty and the tile's views were not read back.
* The GDS was not compared with the LEF or the DEF, and no DRC or LVS ran on
  the hand-off.
* The hand-off netlists were not simulated or proved equal to the RTL or to
  the flow's ``6_final.v``.
* Shift-mode port timing was not compared.
* The grid DEF was read back into OpenROAD once by hand (VDD 60,816 and VSS
  69,014 shapes on the top) and is not part of the check.

Picture
-------

``make handoff-picture`` draws ``doc/images/atu_top_detail.png`` (400 px,
176 KB) from the final DEF with M7 to M9 hidden. M7 had to go as well: its
straps and the spine's vertical buses covered every cell in every region we
tried.
