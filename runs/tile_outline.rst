Tile outline for two lanes
==========================

The tile outline is sized from a trial layout, so that the placed utilization,
with scan flops and repair buffers in, is 72% once the clock tree and hold
buffers are added.

At the four-lane outline (71.82 x 143.64 um) the two-lane tile of commit
2725909 placed at 63.2% of its rows, and the floorplan check failed its
utilization window of 66 to 74%::

    FAIL utilization      63.2% of 9855 um2 of rows, allowed 66 to 74%

The placed cell area was 6,228 um2. With about 250 um2 for the clock tree and
hold buffers, 72% needs 8,997 um2 of rows. With a core margin of 1.08 um on
each side, a 2:1 outline of width W has (W - 2.16)(2W - 2.16) um2 of rows,
which gives W = 68.69 um. Width and height must both fall on the 0.27 um grid
(the site is 0.054 um wide and a row 0.27 um high), so we took 68.58 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Rows (um2)
     - Placed cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - 2725909, four-lane outline
     - 71.82 x 143.64
     - 9,855
     - not read
     - 63.2%
     - not read
     - not read
   * - 54dcdc8
     - 68.58 x 137.16
     - 8,967
     - 39,479
     - 69.7%
     - +52.8
     - 0

The second run passed every floorplan and scan target (eight chains of 916 or
917 flops). Its worst setup path runs from the value path's data stage into an
accumulator through the multiply-add. Hold shows -9.4 ps at the input pins,
which is expected with ideal clocks and is repaired after the clock tree.
SLVT cells are 7.9% of the placed tile (limit 32%).
