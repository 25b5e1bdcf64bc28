Run 018: clock trim after routing, the patch crash, and the tiles' edges
=========================================================================

This pass worked on run 015's routed top (its clock, its hold misses and
its router markers) and started run 018 with the changes that came out
of it. Run 018 reached the repair at global route and was stopped there
when the session's time ran out: it was not routed, so none of its
changes is judged by a detailed route or by sign-off yet.

Clock branches after routing
----------------------------

Run 015's branches, balanced on global-route wires, came apart once
routed. The flow's own timer on the routed database at SS (the sink
mean of each branch, the tiles' branches with the tile's 262.6 ps of
insertion added):

===========  ===================  ==================
branch       global route         routed
===========  ===================  ==================
west         532.6 ps             567.8 ps
ports        519.1 ps             544.7 ps
south        524.2 ps             498.9 ps
north        512.2 ps             479.6 ps
channels3    511.7 ps             494.8 ps
tile pins    254.4 to 264.9 ps    249.4 to 291.6 ps
===========  ===================  ==================

A comparison of each clock net's stage delay (driver input to its
latest load) between the global route's estimate and extraction, on
run 015, put the error in the nets with the clock rule: the trunk and
repeater nets, 130 um or more of M6, came out 6 to 27 ps a stage slower
once extracted (clkrepeat_west_net 53.6 against 80.6 ps,
clkrepeat_ports_net 54.3 against 72.6 ps), and the branch trees without
the rule up to 20 ps faster. The late branches are the ones fed by
those long nets (west, ports, the outer tiles' pins). The kit's
extraction rules give M6's resistance for one width, and the rule drew
the trunks at double width on M6 and M7; the rule now keeps the layers'
width and only doubles the spacing (run 018 is the first with it).

The ECO stage now trims the branches on the routed wires first: an
early branch gets its delay buffers swapped to the LVT flavour, which
keeps every wire, until it is within 8 ps of the tiles' port registers.
On run 015 that moved the south strip from 498.9 to 526.5 ps, channels3
from 494.8 to 526.4 ps and north from 479.6 to 507.3 ps (its six delay
buffers all swapped), against a target of 532.4 ps. The patch stage
then takes delay buffers out of late chains at the root's end (never the
first one, on the trunk's wire): two from the west chain and one each
from the outer tiles' branches (tiles_ch0 and tiles_ch4), at 17.4 to
19.4 ps a buffer at TT.

The patch's router crash
------------------------

With the trimmed clock the patch found 114 hold misses at FF (worst
-17.5 ps, u_cfg.second_data behind cfg_in_*, and cfg_out_data's scan
inputs), put a delay cell on each and routed 2,451 nets in 64 minutes
to 189 markers. The router then crashed in post-processing exactly as
in run 015 (signal 11 in odb::dbWireEncoder::newPath). Leaving the nets
with the clock rule out of the rerouted set did not change that.

Two one-cell patches (one delay cell on u_cfg.second_data[46], its nets
rerouted, two rounds) settled it: with the clock rule on the trunk nets
the router crashed in the same place; with the rule taken off every net
before the router, it routed and wrote the database. The patch stage now
takes the rule off before its router; the full patch has not been run
with it yet.

Router markers at the tiles' edges
----------------------------------

A reading of run 015's 205 markers against the routed database and its
guides (no routing) sorted them into four causes:

- 116: top wires along the configuration edge on the M7 tracks just
  inside the tile (5 of the 9 M7 tracks of that gcell column lie inside
  the tile), whose vias drop into the tile's M4 to M6 obstruction.
  Tile 3's east edge, whose column a power strap fills, has none.
- 39: tile 2's west edge, where a VSS M7 strap stands on the edge and
  its via stacks' M3 to M5 pads reach the tile every 0.54 um; a pin with
  a pad on its own track within 1 um has no legal exit.
- 31: descriptor pins on the lower tiles' north edges, 0.15 um from the
  M5 pad of a VDD stack on the first rail; stacks 0.42 um and more away
  left none.
- 17: crossings over the lower tiles' east edges, where the tile's
  abstract leaves a 0.75 um strip free of obstructions and the global
  router counted M7 there in full.

The configuration and M4/M5 pins all lie on the top's tracks, and the
cells near marked and unmarked pins stand at similar distances, so
neither pin tracks nor a placement band is indicated. The floorplan now
keeps 1,528 pin exits clear of the grid while pdngen runs (obstructions
on M3 to M6, 0.6 um out and 0.1 um to each side, taken off again), which
removed 160 vias at tile 2's west edge; closes each tile's strip on M1
to M6; and closes M7 0.45 um inside each configuration edge.

Run 018
-------

On the flow of this pass (the commit that lands it):

==========================  ====================  ====================
stage                       run 015               run 018
==========================  ====================  ====================
placement                   -65.9 ps              -65.9 ps
clock tree                  -188.4 ps, hold +3.0  -188.4 ps, hold +3.0
global route                -109.7 ps, no         -126.9 ps, no
                            overflow, 760 mm      overflow, 760 mm
tile pins at global route   254.4 to 264.9 ps     272.0 to 282.1 ps
after repair                +2.6 ps, hold -0.8    -13.3 ps, hold -1.7
==========================  ====================  ====================

With single-width trunks the estimate now reads the tile pins at 272.0
to 282.1 ps, over the 270 ps of the plan's split, where run 015's
estimate read 264.9 ps at most and its routed pins reached 291.6 ps by
the flow's timer (277.2 ps at sign-off). Run 018 was not routed.

The repair at global route runs without buffer removal from this pass:
run 016's repair stopped twice on GRT-0228 at a gcell in the channel
between tiles 2 and 4 that only one net used, right after repair took
out buffers it had just added on the reset fan-out; with
-skip_buffer_removal, run 016's clock tree went through the whole stage
(+0.9 ps, hold +2.3 ps after the repair). That proof ran with the
tapcell halo and south-strip straps of run 016, which are still not in
the flow.

Open from here: route run 018 and sign it off; the patch with the rule
taken off; the south-strip straps; the tile pins over 270 ps.
