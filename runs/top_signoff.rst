Top sign-off
============

The top was taken through the clock tree, routing, the repair on extracted
parasitics, fill and GDS (``make layout-top``, about 5 minutes on 8 threads
from the tile's views) and then through the whole sign-off with ``signoff run
signoff/atu_top.toml -j 8 --record``. The tiles enter as their final LEF,
Liberty views (one corner a session) and GDS; each tile instance counts with
the power of the tile's own sign-off run. It took four runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - What failed, and the fix
   * - 1, layout of commit 3f478ed
     - FAIL, 24 passed
     - structure: two drivers on each scan output (a dead buffer left by the
       stitch; removed in the stitch script), unread AXI4-Lite inputs and
       constant OKAY responses (listed with the interface's reasons);
       crossings: the two resets (listed as reset crossings); equiv and rtl:
       the tiles' scan inputs, and the normalizer's recoded carry-save
       registers (listed as retimed); clocks: 47 lockup latches at up to
       228 ps of clock slew at TT (moved beside their tile's clock buffer)
   * - 2, layout of commit 00447c1
     - stopped
     - electrical: 59 scan enable pins at up to 519 ps of slew at SS against
       320 ps, since the flow's timer saw no slew on a net held by case
       analysis (the repair stage now lifts it)
   * - 3, layout of commit 45bb496
     - FAIL, 26 passed
     - equiv and rtl refused ``[[inserted]]`` ports on the tiles' pins (the
       comparisons now hold the tiles' scan inputs low, as a tile does not
       read them with ``scan_en`` low); levels and power: the tile's own run
       was being repeated in the same folder, so the top found none and
       counted the tiles at no power
   * - 4, the same layout, configuration of commit 140d033
     - SIGNOFF PASS, 29 passed
     - nothing; frozen, antenna, rebuilt, faults and record had nothing to
       judge (record wrote the figures)

The last run ended::

    PASS  structure    7 of 7 items passed, 41 s
    PASS  slack        36 of 36 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  rtl          7 of 7 items passed, 795 s
    PASS  power        4 of 4 items passed, 796 s
    PASS  ir           2 of 2 items passed, 1066 s
    PASS  clocks       16 of 16 items passed, 2442 s
    PASS  drc          3 of 3 items passed, 2480 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS atu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

Timing figures are from run 4 (``runs/signoff.csv``); run 3 read the same
layout and constraints and gave the same slacks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - setup slack, func, SS (a lockup latch borrowing time)
     - 0.0 ps
     - 0
   * - setup slack, func, TT and FF
     - +117 ps, +183 ps
     - 0
   * - hold slack, func, FF / SS
     - +9.2 ps / +25.8 ps
     - 0
   * - setup slack, shift, SS
     - +4,330 ps
     - 0
   * - clock latency at SS (clk, axil_clk mean)
     - 516 ps, 464 ps
     -
   * - port skew, clock slew at TT
     - 14.9 ps, 29.1 ps
     - 41.7 ps (5%), 60 ps
   * - placed cells of the top, with the tiles
     - 88,933 (3.7% SLVT); 342,155 with the tiles
     - 32% SLVT
   * - routing
     - 0 router violations, 0 DRC violations, 1,097,494 um of wire
     - 0
   * - power at virus activity (the unit)
     - 190.1 mW, of which the tiles 142.9 mW (8 x 17.86 mW)
     -
   * - static IR drop, top grid at virus power
     - 0.98% VDD (6.9 mV), 0.93% VSS
     - 2.0% (the top's share)

IR drop for each tile instance
------------------------------

``make ir-tiles`` adds to the top's drop at each instance the tile's own
drop from its run, both scaled to 1.25 times virus power, against 3% per
rail. On run 4's results:

=========  ====  =======  ========  =======  ========  =========  ======
Instance   Rail  Top (%)  Tile (%)  Sum (%)  Sum (mV)  Limit (%)  Result
=========  ====  =======  ========  =======  ========  =========  ======
u_tile_0   VDD   1.087    0.452     1.539    10.77     3          pass
u_tile_0   VSS   0.901    0.314     1.215    8.50      3          pass
u_tile_1   VDD   0.885    0.452     1.337    9.36      3          pass
u_tile_1   VSS   0.978    0.314     1.293    9.05      3          pass
u_tile_2   VDD   0.947    0.452     1.399    9.79      3          pass
u_tile_2   VSS   0.895    0.314     1.209    8.46      3          pass
u_tile_3   VDD   0.958    0.452     1.410    9.87      3          pass
u_tile_3   VSS   0.955    0.314     1.269    8.89      3          pass
u_tile_4   VDD   0.943    0.452     1.394    9.76      3          pass
u_tile_4   VSS   0.946    0.314     1.261    8.82      3          pass
u_tile_5   VDD   0.941    0.452     1.393    9.75      3          pass
u_tile_5   VSS   0.935    0.314     1.250    8.75      3          pass
u_tile_6   VDD   0.901    0.452     1.353    9.47      3          pass
u_tile_6   VSS   0.937    0.314     1.251    8.76      3          pass
u_tile_7   VDD   1.091    0.452     1.543    10.80     3          pass
u_tile_7   VSS   0.913    0.314     1.227    8.59      3          pass
top cells  VDD   1.230              1.230    8.61      2.5        pass
top cells  VSS   1.166              1.166    8.16      2.5        pass
=========  ====  =======  ========  =======  ========  =========  ======

The worst sum is 1.54% on VDD at ``u_tile_7`` and ``u_tile_0``, the end
tiles, against 3%. No hot spot needed straps or vias beyond the planned grid:
the worst drop of the top grid is under half of its share.

Notes
-----

* The top's cells are 88,933, against 30,000 planned. About 41,000 are
  buffers: 18,103 from hold repair, 10,850 from setup repair, 8,140 from
  slew repair and 2,462 at the input ports (run record Top timing closure).
  The synthesized netlist has 45,595 cells, under the 90,000 that the limit
  allows.
* The RTL check rests 2 of 50,971 compare points (``u_normalize.head_bias``)
  on 20,000 random cycles; the normalizer's carry-save and product
  registers are listed as retimed, and the equivalence check of the routed
  netlist proves them.
* Run 3's power and IR figures (47.1 mW, 0.86%) leave the tiles out and are
  not used.
