Shift-mode hold on the stream inputs
====================================

In release 1.5's flow the shift stage (``flow/route_shift.tcl``) read the key
and value capture registers at -0.1 ps of hold and put 4,626 buffers on the
top's inputs to mend two endpoints. Three of them slowed the sequencer's
inputs by up to 25.4 ps at SS, and the guard stage (``flow/shift_guard.tcl``)
was added to undo that. The records had the same registers at 17.5 ps in
functional mode, and the 18 ps between the two was left unexplained (run
record Tile clock tree and gates). We measured it on the baseline layout of
commit 7112764, whose shift stage repeats the release's figures exactly
(-0.112 ps, 4,626 buffers, 981 of 7,192 hold cells taken out by the hold
recovery before it).

Cause
-----

The two modes do not differ. We timed the shift stage's input
(``5_3_eco.odb``) with both constraint files on one extraction, at FF:

* In the layout tool with its own extraction, as the shift stage reads it,
  both files give the same report line for line. The worst stream endpoint
  is ``g_tile[3].u_kv_ingress.val_data_capture[24]`` at -0.11 ps in both
  modes, the endpoint that the shift stage repaired.
* In the open tools' extraction and OpenSTA, the worst key input reads
  5.83 ps in functional and 5.18 ps in shift mode. Only the reference
  register differs. OpenSTA passes no rising edge through an ICG whose SE is
  held at 1, so in shift mode 9,597 gated registers see only a falling edge
  and drop out of the mean (5,940 of 15,537 registers count). The mean moves
  by 0.8 ps (335.6 to 334.8 ps) and another register is nearest to it.
  The layout tool passes the rising edge in both modes, and so does sign-off,
  which read the stream inputs at 5.80 ps in both modes on the baseline's
  final layout (table below).

The same path in the layout tool, identical in both modes:

.. code-block:: text

   273.59 ^ u_query_quant.g_slot[7].slot_data[104]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.00  273.59 v input external delay
    11.58  286.10 v input338849/Y (BUFx2_ASAP7_75t_R)
    41.77  327.93 v hold385206/Y (HB4xp67_ASAP7_75t_R)
    14.49  342.48 v hold385207/Y (BUFx2_ASAP7_75t_R)
           342.51   data arrival time
   328.81 ^ g_tile[3].u_kv_ingress.key_data_capture[112]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     8.00  336.81   clock uncertainty
     4.65  341.46   library hold time
             1.06   slack (MET)

The 18 ps came from two readings of two layouts. The 17.5 ps is the routed
repair's last round (``RCX-0911 Round 2 kept: ... hold slack 17.536``), on
that repair's working parasitics and before the hold recovery took out 981
hold cells. The -0.1 ps is the shift stage's own extraction of the layout
after the recovery. The shift stage also reads its constraints before any
extraction, as the routed repair stage does, so its port budgets count from
a reference register picked on the layout tool's estimates (a mean of
153.7 ps at FF, against 308.9 ps once extracted). That register,
``u_query_quant.g_slot[7].slot_data[104]``, arrives 14.4 ps before the
extracted mean at FF, and every input reads about that much less hold there,
in either mode. The final reports and sign-off pick the register again on
their own parasitics.

The shift check at these registers guards nothing. All 2,314 endpoints
behind the key and value inputs are D pins of SDFHx1 scan flops, which load
SI with ``scan_en`` at 1. The kit's SDFH has two hold arcs on D with the
condition ``!SE`` and a third with none, so shift mode still checks hold
there.

Fix
---

The shift constraints give the key and value inputs a minimum input delay
equal to their maximum (375 ps) and say why. The ports keep their hold check,
with no false path and no input delay removed, and functional mode still
times the same paths from 0 ps. The project's sign-off configuration holds
the shift SDC to that minimum. With its old entry (a minimum of at most 0)
sign-off's sdc check on the new layout failed ``input_delay/shift`` on the
2,308 key and value inputs, 20 of 21 items passed; with the new entry it
passed 21 of 21. The guard stage is out of the flow (SHIFT_GUARD
unset in ``flow/atu_top/config.mk``), and its script stays in the tree.

We reran the shift stage from the baseline's ``5_3_eco.odb`` with each
shift SDC, 2 threads each, and built ``6_final`` from the new one without the
guard stage (4 threads). Sign-off's slack check (``--only slack``) ran on
the baseline's final layout and on the new one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old shift SDC, guard stage
     - New shift SDC, no guard
   * - Shift stage's hold before repair (layout tool)
     - -0.112 ps, 2 endpoints
     - +3.235 ps
   * - Cells that the shift stage adds
     - 4,626 (4,472 on key and value inputs, 106 on the query, 3 on
       ``m_axis_ctx_tready``, 11 on AXI4-Lite inputs, 34 on register paths)
     - 0
   * - Guard stage
     - 3 pins moved, 2 cells out
     - not run
   * - Flow's final reports: setup, hold (both modes)
     - 0.0 ps, 14.4 ps
     - 0.0 ps, 12.9 ps
   * - Key and value capture hold at FF, functional, on the flow's final
       extraction (layout tool)
     - 14.39 ps (value), 21.44 ps (key)
     - 13.79 ps (value), 14.96 ps (key)
   * - Same, shift mode
     - as functional
     - 388.79 ps
   * - Sign-off, key and value inputs at FF, functional
     - 5.80 ps (``val_data_capture[77]``)
     - 5.83 ps (``key_data_capture[38]``)
   * - Sign-off, key and value inputs at FF, shift mode
     - 5.80 ps
     - 380.83 ps
   * - Sign-off's slack check
     - 36 of 36, setup 0.0 ps, hold 5.8 ps
     - 36 of 36, setup 0.0 ps, hold 4.2 ps
   * - Cell area
     - 87,308 um2
     - 86,936 um2

Setup at SS is 0.0 ps in both, at a lockup latch (``scan_lockup_2_19``), so
no sequencer input misses any more. The worst hold after the change is
``s_axis_query_tdata[62]`` into ``u_query_quant.port_data[62]`` at 4.2 ps
(FF), where the query inputs had kept 22.4 ps with the shift stage's cells.
The query, context and AXI4-Lite inputs keep a minimum of 0 in shift mode.
With no key or value input below 0, the shift repair found nothing to mend
and left those alone too.

Release 1.6
-----------

On release 1.6's layout (new value path in the tile) the shift stage read the
key and value inputs at +7.47 ps with the old shift constraints too, in a
working tree at commit da2b80f, and added no cell: the 4,626 cells of release
1.5 answered two endpoints 0.1 ps short. The release run at commit 9c3e579,
with the new constraints, added none either. Its figures against release
1.5's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (4ee321b)
     - Release 1.6 (9c3e579)
   * - Cells from the shift stage
     - 4,626
     - 0
   * - Top hold cells in all (key and value ports)
     - 10,835
     - 6,425 (5,065)
   * - Top hold at FF (sign-off)
     - 5.8 ps
     - 5.4 ps, at ``g_tile[5].u_kv_ingress.val_data_capture[93]``
   * - Top IR hot spots at the west edge (window mean)
     - VDD 4.702 mV, VSS 4.840 mV
     - VDD 4.811 mV, VSS none

The VDD window stays, with 200 functional hold cells of the stream inputs in
it (run record IR hot spots, section Release 1.6).

Not checked
-----------

Only sign-off's slack and sdc checks ran, on the top, and no whole sign-off.
Flat timing across the levels, the equivalence check and the scan shift
simulation were not run on the new layout. The flow's routed stages still
count port budgets from a reference register picked before extraction, in
both modes. That was measured for the shift stage and not changed, and for
the routed repair stage it was not measured.
