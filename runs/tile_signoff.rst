Tile sign-off
=============

The tile was taken from placement through the clock tree, routing, fill and
GDS (``make layout-tile``, 75 s on 8 threads) and then run through the whole
sign-off with ``signoff run signoff/atu_tile.toml --record -j 8``. The run at
commit 9073ccc took 13 minutes and ended::

    PASS  slack        30 of 30 items passed, 125 s
    PASS  clocks       10 of 10 items passed, 557 s
    PASS  drc          3 of 3 items passed, 613 s
    PASS  gatesim      20 of 20 items passed, 670 s
    PASS  mutants      2 of 2 items passed, 744 s
    PASS  ir           2 of 2 items passed, 792 s
    SIGNOFF PASS atu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures are in ``runs/signoff.csv``. The tile's layout has not changed
since. The whole run was repeated at commit 45bb496, with the bench's
``key_end_late`` run added, and again gave SIGNOFF PASS with the same
figures in 27 minutes (record 18 of 18 items); that run is the one the top's
levels check reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - setup slack, func, SS
     - +28.9 ps
     - 0
   * - hold slack, func, FF
     - +8.2 ps
     - 0
   * - setup slack, shift, SS
     - +5,679 ps
     - 0
   * - clock latency (SS) and skew
     - 221 ps, 17.5 ps
     -
   * - port skew, clock slew at TT
     - 6.6 ps, 25.0 ps
     - 30 ps (5%), 60 ps
   * - placed cells, utilization
     - 42,904, 73.3%
     - 72% planned
   * - SLVT share (placed)
     - 8.3%
     - 32%
   * - power at virus activity
     - 17.9 mW
     -
   * - static IR drop, own grid
     - 0.36% (2.53 mV)
     - 0.4%

Two earlier runs failed. The first, on a routed tile without port buffers,
failed the electrical check::

    fail port_buffers: 16 ports meet logic with no buffer or pad between: job_start, key_end, key_valid, rd_sel, scan_out[0] and 11 more

Placement now buffers every port. The second failed only ``record``, since
``runs/signoff.csv`` had no row yet; this run wrote it.

What the run says it left out: ASAP7 has no LVS deck, so the GDS's metal and
vias were traced to the cells' pins and no device was extracted; one set of
RC rules serves both corners; the rtl check rests 72 of 22,251 compare points
(in the score scale's partial products) on 20,000 random cycles instead of a
proof; activity for power comes from a simulation without cell delays, so
glitch power is left out; the IR drop is the tile's own grid from its M6 pins,
with the top's share still to be added per instance. The hold margin inside
the tile is 8 ps at FF, and flat timing across the levels has not been run.
