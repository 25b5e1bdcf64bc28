Run 006: cluster chains through the tiles
=========================================

The cluster's 16 chains now run through the tiles: chain 2t + h enters
tile t at its scan_in[4h], goes through the tile's chains 4h to 4h + 3 in
order, and takes an even share of the top's own flops. The floorplan
check follows each chain through the tile pins and was shown to fail on a
database in which chain 0 enters tile 0's chain 2 before chain 1::

    FAIL: chain 0 enters u_tile0 scan_in[2], not u_tile0 scan_in[1]

In the first order, each chain took its share of the top's flops first
(dealt out by x, so that a chain's share lies under and over its tile's
column) and ended at the tile. Placement met timing (WNS -0.6 ps), but
after the clock tree the scan outputs missed in mode func::

    0* | ... | -103.577 | -376.7 | -4894.4 | 164 | scan_out[14]

The tile's scan_out comes from a register about 280 ps into the tile's
own tree, and tile 7's pins are about 450 um from the west edge, where
scan_out[14] leaves with 40% of the period outside. The chains now take
the top's flops in two parts: the share east of the west strip before the
tile, and an even share of the west strip's flops after it, so every
chain ends on a register next to its scan_out pin. The long wires are
then register to register, with the whole period.

.. list-table::
   :header-rows: 1

   * - order
     - placed WNS (ps)
     - after the tree (ps)
   * - top share, then tile
     - -0.6
     - -103.6 (scan_out[14])
   * - east share, tile, west share
     - +2.5
     - see the run table
