Layout pictures
===============

The pictures in this folder are generated and committed with their
generators, so they are made again rather than edited.
flow/picture_cells.tcl reads a database in OpenROAD and writes each
cell's outline with the part of the design it belongs to.
flow/pictures.py draws that table, or a router's marker report over the
block outline, with the klayout module. The legend's lettering is in
capitals because klayout's only built-in font has no lower case.

A tile register belongs to the unit in its instance name. Registers
named after a wire between units belong to the unit that drives the
wire, and the tile's own port registers form a class of their own. Every
other cell, repair and hold buffers included, takes the class of the
nearest register that it feeds. A top cell takes its placement group
from the cluster's floorplan database (2_floorplan.odb), because later
stages drop the groups. Cells added after the floorplan take the group
of the nearest grouped cell that they feed.

Unit and strip pictures
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - picture
     - what it shows
     - source
   * - ppr_tile_units.png
     - The tile's cells coloured by unit, with clock tree buffers, port
       buffers and fill in their own colours and the M5 and M6 straps as
       one-pixel lines. The window entries sit in the south-east, the
       comparators in the south-west and the select chain along the
       west edge. The register file and rule table are in the north
       middle, and the extractor's cells are spread thin over the
       north-east. The ingress port registers lie along the south edge.
     - build/ppr_tile/final.odb of run 014, the signed-off tile
   * - ppr_cluster_regions.png
     - The top's cells coloured by strip and channel, and the eight tiles
       as outlined boxes with their orientation. The ingress crossing
       drivers sit in the east half of each column's south strip, under
       the upper tile's pins. Each tile's configuration stage is in the
       channel beside its configuration pins. The shared request register
       and reply merge are in the channel between the rows. Tile 0's
       stage belongs to the west strip's group.
     - 6_eco.odb and 2_floorplan.odb of run 015

Router pictures
---------------

Each marker is drawn at least 5 pixels wide, so markers close together
merge into one spot.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - picture
     - what it shows
     - source
   * - ppr_tile_route_markers.png
     - The 984 markers left by the tile's detailed route after three
       rounds. Of these, 757 lie within x 40 to 60 um and y 80 to 120 um,
       where the register file's gated clock nets run, and 401 name one
       of those nets.
     - build/ppr_tile/5_route_drc.rpt of run 010
   * - ppr_tile_congestion.png
     - The 92 gcells that the tile's global route left over capacity
       after its repair, 84 of them vertical. All lie in the same area as
       the markers (x 44 to 57 um, y 86 to 111 um).
     - build/ppr_tile/5_1_congestion.rpt of run 010
   * - ppr_cluster_route_markers.png
     - The 205 markers left by the top's detailed route after 30
       rounds, 128 of them shorts. They lie along the tiles' edges: the
       lower tiles' west edges and the upper tiles' east edges, where
       the configuration and scan pins are, the lower tiles' north edges
       at the descriptor pins. The two long bars are three M7 shorts,
       107 to 126 um long, each between two ingress crossings over the
       east edge of u_tile2 or u_tile6.
     - 5_route_drc.rpt of run 015
   * - ppr_cluster_congestion.png
     - The 142 gcells that the top's global route left over capacity.
       139 are horizontal gcells of zero capacity, and 130 of these lie
       over the lower tiles, near the edges of u_tile2, u_tile4 and
       u_tile6.
     - build/ppr_cluster/5_1_congestion.rpt of run 011

Signal metal and placement pictures
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - picture
     - what it shows
     - source
   * - ppr_tile_routed.png
     - Signal metals M2 to M7 of the tile's top cell, drawn by
       flow/layout_image.py.
     - final.gds of run 011
   * - ppr_cluster_routed.png
     - Signal metals M2 to M7 of the top cell and of the tiles one level
       down, drawn by flow/layout_image.py at a depth of 1
       (``layout_image.py final.gds OUT 1000 520 1``). The M7 crossings
       (violet) run over the lower tiles from the south strip to the
       upper tiles' pins; the strips and channels are dark with wire.
     - final.gds of run 028, whose top passes sign-off
   * - ppr_tile_placed.png
     - The placed tile, drawn by flow/image.py.
     - 3_place.def of run 004
   * - ppr_cluster_placed.png
     - The placed cluster at the frozen outline, drawn by flow/image.py.
     - 3_place.def of run 010

Drop map
--------

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - picture
     - what it shows
     - source
   * - ppr_cluster_ir.png
     - The top's static drop on VDD (above) and VSS (below), the worst
       cell pin in each 2-pixel square, with the tile outlines and the
       feed points under the bumps, drawn by scripts/ir_picture.py
       (``make ir-table``), with every tile drawing its 23.76 mW.
     - sign-off's ir folder of run 028
