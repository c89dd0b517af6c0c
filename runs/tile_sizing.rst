Tile sizing: two key lanes
==========================

The plan sets LANES after the first synthesis to the value in its accepted
range (2 to 4) that comes nearest 36,000 cells a tile. We synthesized the tile
alone with the project's synthesis script at the slow corner, once for each
value, from the RTL of commit 49e0485 (the weight clamp included). The counts
include about one inverter per flop, because every flop of the kit has only an
inverted output and synthesis keeps register polarity.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - LANES = 2
     - LANES = 3
     - LANES = 4
   * - key lanes (each)
     - 2,032
     - 2,114
     - 2,086
   * - value path (atu_value_accum)
     - 24,313
     - 23,955
     - 24,327
   * - softmax
     - 2,984
     - 2,985
     - 3,006
   * - score scale
     - 1,799
     - 1,770
     - 1,832
   * - subset table
     - 1,515
     - 1,515
     - 1,515
   * - boundary registers
     - 1,848
     - 1,839
     - 1,847
   * - tile glue
     - 562
     - 927
     - 725
   * - **tile**
     - **37,082**
     - **39,331**
     - **41,601**

The value path came to about 24,300 cells against the plan's 15,000. The
accumulators alone are 2,048 flops with their inverters, and the 32 shifters
and the in-place correction of each idle half add about 10,000 more. The key
lanes came close to the plan's 2,500 each. With the value path that large,
two lanes is the nearest to 36,000 (1,082 over), so we set
``atu_pkg::TILE_LANES`` to 2 in commit 2725909. The unit then takes one token
every four cycles. The throughput goal is written per lane
(cycles_per_token times lanes at most 8.16), so it holds as before.

An earlier synthesis of the tile, at four lanes and before the weight clamp,
gave 40,834 cells, with the same conclusion.

What was not tried: a smaller value path. Sharing the shifters between the two
halves would cut it by several thousand cells, but the six-cycle rule then
needs the correction of both halves within six cycles of the compare, which is
why each half is shifted on its own.
