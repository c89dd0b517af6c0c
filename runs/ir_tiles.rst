IR drop of each tile instance from its own activity
===================================================

The earlier IR table per tile instance added the same tile run to all
eight instances: the tile's own sign-off, whose activity comes from the
tile-level bench. ``make ir-tiles`` now solves each instance with the
activity that it sees in the top-level power-virus run, and adds the top's
drop at that instance's pins. The limit is the specification's, 3% per rail
at 1.25 times power-virus power, shared as 2.5% for the top and 0.5% for a
tile at that power (Granite-ATU floorplan, clocking and power grid, section
Power grid and IR drop).

Method
------

Activity
   The bench runs ``+test=power_virus`` on the gate netlists of both
   levels: the top's ``6_final.odb`` and the tile's, written without
   fillers, decaps and taps, with the kit's cell models. The whole run must
   print ``BENCH PASS`` and gives the window from its own figures
   ``virus_start_ns`` and ``virus_end_ns``. A second run of the same files
   counts the toggles of every net under ``atu_tb.dut`` from the window's
   start and is cut at its end, so the SAIF file covers exactly the window.
   The bench goes first in the file list under a 1 ns/1 ps unit, because
   behind the cell models it took their 10 ps precision and ran the clock at
   0.84 ns.

Tile session
   One session per instance and rail (``scripts/ir_tile.tcl``) reads the
   tile's ``6_final.odb`` and ``6_final.spef`` with the typical-corner
   libraries (TT, 0.7 V, as sign-off's power check uses), and the SAIF file
   under the scope ``atu_tb/dut/u_tile_N``. Each cell's power is set to 1.25
   times its computed power with ``set_pdnsim_inst_power``, and
   ``analyze_power_grid`` solves the rail fed at the tile's M6 pins, where the
   top's M7 straps land. Source types and bump settings left the result
   unchanged, which shows that the solver feeds a block at its pins. M1 to M6
   and V1 to V5 take their resistances from the technology LEF (M1
   1.268 ohm a square, M6 0.3796, V1 to V3 17.2 ohm a cut), and the session
   fails if one has none.

Annotation
   Every cell pin of the tile has a net of the simulated netlist, so all
   signal pins should be annotated. The check fails an instance under 98%
   of its signal pins annotated (clock pins take the clock's activity and
   are not counted), with no nets in the SAIF file, or with nets unknown for
   more than 1% of the window.

Sum
   ``scripts/ir_tiles.py`` adds the tile's worst drop to the top's drop at
   the instance, read from sign-off's top map (``build/signoff/atu_top/ir``)
   at virus power and scaled by 1.25. Each level must stay within its share,
   and the sum within 3%. It writes ``INSTANCE.rpt`` for each instance and
   the table ``ir_tiles.rst``.

The commands were::

    make ir-tiles IR_DIR=build/ir_inst SIM_THREADS=4
    make ir-tiles IR_DIR=build/ir IR_SAIF=build/ir_inst/activity/virus.saif \
        IR_WINDOW=build/ir_inst/activity/window

The first took 48 minutes, nearly all of it in the counting run,
which runs on one thread. The second reused its SAIF file and took about
two and a half minutes for the 16 sessions on 4 threads.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Input
     - Made by
   * - ``build/atu_tile/6_final.odb``, ``6_final.spef``
     - the tile's layout signed off in ``runs/tile_signoff.rst``
   * - ``build/atu_top/6_final.odb``
     - the top's layout of run 4 in ``runs/top_signoff.rst`` (layout of
       commit 45bb496)
   * - ``build/signoff/atu_top/ir/VDD.voltage.csv``, ``VSS.voltage.csv``
     - that sign-off run of the top, at virus power
   * - ``tb/atu_tb.sv``
     - the working tree at the time (sha256 e4492c86d1a4), which adds checks
       of the virus beats to the committed bench

The DEF beside each database is the one that sign-off judged (the same
sha256 as in its ``report.json``). The gate-level run gave the window 101.747 ns to 13,806.869 ns, cycles 121
to 16,554. Sign-off's Verilator run of the top's netlist with the tile's RTL
gave 100.913 ns to 13,806.035 ns, one cycle earlier and of the same length.

Results
-------

Every instance passes. The reports end like this one (``u_tile_3.rpt``)::

    pins            clock 3362, saif 187210
    annotated       100.00% of the signal pins (at least 98%)
    power           18.062 mW, 22.578 mW at 1.25x, 42904 cells
    tile VDD        build/ir/u_tile_3/VDD.log: worst 3.370 mV
    top VDD         build/signoff/atu_top/ir/VDD.voltage.csv: 5.364 mV at 1.0x
    tile VSS        build/ir/u_tile_3/VSS.log: worst 2.740 mV
    top VSS         build/signoff/atu_top/ir/VSS.voltage.csv: 5.349 mV at 1.0x

.. list-table:: Drop at 1.25 times virus power
   :header-rows: 1

   * - Instance
     - Rail
     - Top (mV)
     - Tile (mV)
     - Sum (mV)
     - Sum (%)
   * - ``u_tile_0``
     - VDD
     - 7.61
     - 3.37
     - 10.98
     - 1.569
   * - ``u_tile_0``
     - VSS
     - 6.30
     - 2.73
     - 9.04
     - 1.291
   * - ``u_tile_1``
     - VDD
     - 6.19
     - 3.37
     - 9.56
     - 1.366
   * - ``u_tile_1``
     - VSS
     - 6.85
     - 2.72
     - 9.57
     - 1.367
   * - ``u_tile_2``
     - VDD
     - 6.63
     - 3.36
     - 9.99
     - 1.427
   * - ``u_tile_2``
     - VSS
     - 6.27
     - 2.69
     - 8.96
     - 1.279
   * - ``u_tile_3``
     - VDD
     - 6.70
     - 3.37
     - 10.07
     - 1.439
   * - ``u_tile_3``
     - VSS
     - 6.69
     - 2.74
     - 9.43
     - 1.347
   * - ``u_tile_4``
     - VDD
     - 6.60
     - 3.37
     - 9.97
     - 1.424
   * - ``u_tile_4``
     - VSS
     - 6.62
     - 2.70
     - 9.32
     - 1.332
   * - ``u_tile_5``
     - VDD
     - 6.59
     - 3.36
     - 9.95
     - 1.421
   * - ``u_tile_5``
     - VSS
     - 6.55
     - 2.62
     - 9.17
     - 1.310
   * - ``u_tile_6``
     - VDD
     - 6.31
     - 3.37
     - 9.68
     - 1.382
   * - ``u_tile_6``
     - VSS
     - 6.56
     - 2.73
     - 9.29
     - 1.327
   * - ``u_tile_7``
     - VDD
     - 7.64
     - 3.37
     - 11.01
     - 1.572
   * - ``u_tile_7``
     - VSS
     - 6.39
     - 2.72
     - 9.11
     - 1.301

The worst sum is 11.01 mV (1.572%) on VDD at ``u_tile_7``, the south tile,
where the top's own drop is largest. The top's own cells drop 8.61 mV
(1.230%) on VDD and 8.16 mV (1.166%) on VSS against the top's share of 2.5%.
The solver prints each drop to three digits, so the tile's part is known to
10 uV.

.. list-table:: Activity and power of each instance in the virus window
   :header-rows: 1

   * - Instance
     - Toggles
     - Pins annotated
     - Power at virus (mW)
   * - ``u_tile_0``
     - 142,078,101
     - 100.00%
     - 18.073
   * - ``u_tile_1``
     - 143,665,040
     - 100.00%
     - 18.152
   * - ``u_tile_2``
     - 142,930,545
     - 100.00%
     - 18.176
   * - ``u_tile_3``
     - 141,773,707
     - 100.00%
     - 18.062
   * - ``u_tile_4``
     - 140,624,239
     - 100.00%
     - 17.984
   * - ``u_tile_5``
     - 140,810,734
     - 100.00%
     - 17.959
   * - ``u_tile_6``
     - 144,990,516
     - 100.00%
     - 18.291
   * - ``u_tile_7``
     - 141,793,124
     - 100.00%
     - 18.023

The tile's own sign-off put 17.86 mW into a tile. Against the table that
reused it for every instance, the tile's part of the drop rose:

.. list-table:: Tile's part at 1.25 times virus power, and the worst sum
   :header-rows: 1

   * - Tile run
     - VDD (mV)
     - VSS (mV)
     - Worst sum
   * - the tile's sign-off, the same for every instance
     - 3.16
     - 2.20
     - 10.80 mV (1.543%), ``u_tile_7`` VDD
   * - each instance's own activity
     - 3.36 to 3.37
     - 2.62 to 2.74
     - 11.01 mV (1.572%), ``u_tile_7`` VDD

The worst VSS node is the same in both, the clock buffers at
(14.90, 127.44) um, at 1.76 mV at virus power in the tile's sign-off and
2.19 mV in ``u_tile_3`` here. We did not find out why more current flows
there.
The lane clock gates may be open for more of the time in the top-level run
than in the tile's bench, but that was not checked.

Bad inputs
----------

Two altered copies of the SAIF file were run with ``IR_SAIF`` and
``IR_DIR`` set, and both failed. The file they came from is a first counting
run by hand with the same files and options, whose output has the same
sha256 as the one that make wrote.

* With ``u_tile_5`` renamed (``build/ir_inst/bad_input``) the tile session
  stopped at ``read_saif``::

      [ERROR STA-0169] ... the file has no instance atu_tb/dut/u_tile_5

* With the nets under ``u_tile_5`` removed (``build/ir_inst/bad_empty``)
  the sessions ran on propagated activity, at 75.3 mW for the tile, and the
  table failed::

      ir_tiles: FAIL: u_tile_5: no nets in build/ir_inst/bad_empty/virus_u_tile_5_empty.saif;
      u_tile_5: 0.0% of 187210 signal pins annotated, under 98%;
      u_tile_5: nets unknown for 100.00% of the window

  Its drop (21.0 mV on VDD, 3.94% in all) was over the limit as well.

Not checked
-----------

* The top's drop is read from sign-off's map, which writes one row per tile
  instance. For the lumped check that row was the worst of the tile's M6 pin
  nodes (``runs/top_grid_lumped.rst``), but we did not check this for
  sign-off's map. The top's run counted each tile at the tile's sign-off
  power, 17.86 mW, where this run gives 17.96 to 18.29 mW.
* The sum adds each level's worst wherever it lies, so it is an upper bound.
  The tile is solved with its M6 pins held at the supply.
* Nets that are unknown count no toggles. In ``u_tile_0``, 92 nets of the
  softmax unit stay unknown until 43 ns before the window ends, and 16,790
  others are unknown for less than 1 us at its start. That is the 0.24% of
  net time in each tile in the table. We did not find out whether the 92
  nets are unknown only in the four-state simulation.
* The counting run takes 45 to 48 minutes on one thread. ``make ir-tiles``
  keeps its SAIF file and redoes it only when a database or the bench
  changes.
* Current density and dynamic drop are not judged.
