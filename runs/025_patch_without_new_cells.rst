A patch without new cells on run 023's ECO database; the machine lost
=====================================================================

Run 024's record left run 023's top open on hold (-2.5 ps at FF on 4
endpoints), one clock leaf's pin slew, an LVS short, 11 router markers
and 5 slew pins, because every patch that put new cells into the
routed rows came back with more markers than it mended. The patch was
rewritten to mend what it can without new cells (commits 1b82791,
e1c87f7, dbb34df and 4fe86a8) and tried on run 023's ECO database.
The machine was replaced while the third and fourth tries and a full
sign-off of the second were running; their results are lost, and what
follows is what was read before that.

What the patch does now (flow/eco_fixes.tcl)
--------------------------------------------

* Hold misses take the next slower flavour on their path's cells (SLVT
  to LVT to RVT, same footprint, so no wire moves) while setup through
  the cell keeps 20 ps at SS; delay cells only for misses left below
  ``hold_patch_cell_limit`` (0 at the top). The swaps come before the
  router's incremental mode, which would cut the swapped cells' wires.
* Nets over the slew limit (read per corner from report_check_types)
  lose their wires and get a global route of their own on
  ``patch_slew_layers`` (M6 to M7 at the top) after the incremental
  route.
* M7 supply straps that end within 0.5 um below a tile's lower edge are
  cut back to their last via plus a quarter of their width; supply via
  stacks at spacing markers with nets of more than 8 pins are taken out;
  wire edits named in the settings are applied through a DEF round trip.
* The nets of markers left by the patch's route, of at most 8 pins,
  lose their wires and are routed again, ``patch_marker_rounds`` times.
* The tile's settings leave all of this off, so its patch is the one
  signed off in run 014.

Geometry on run 023's ECO database
----------------------------------

The trims (232 strap ends, from y 15.12 to 14.647 um), the removal of
2 via stacks (7 shapes each) beside the scan-enable nets and the wire
edit of u_ingress5.out_valid (its M6 jog inside u_tile4 moved down to
y 14.928 um) were applied, and ``check_drc`` was run in boxes round all
11 routed markers: none left. The edit's own check (FLW-0084, an old
statement missing) was seen to stop the stage when run a second time on
the edited database.

Patch tries
-----------

Try 1 (commit 1b82791): 22 swaps (the 4 sign-off misses, and 18
capture registers of reply_mid_data on paths from the tiles, to RVT,
with setup through them 169 ps or more), no delay cell, one clock leaf
copy for the reset synchronizer's two flops (65.4 and 68.2 ps of clock
slew at TT before). The route left no marker, but the 4 nets over the
slew limit (net38595, net38592, net31681, net32590) came out with no
wire: the incremental global route had given them no guides. The
sign-off run on it was stopped. The patch now routes those nets in a
global route of their own after the incremental one, and stops when a
net of two pins or more has no wire (FLW-0089: 4 nets on that
database, none on run 023's ECO database).

The finish of try 1 stopped at check_setup (FLW-0031): the swapped
registers' RVT cells had no Liberty in that session. Finish, hand-off
views, stage views and the flat sessions now read RVT where the patch
swaps to it (commit e1c87f7).

Try 2 (commit dbb34df): in the patch's own session hold +1.0 ps at FF
and setup +5.8 ps at SS, no net over the slew limit, and 8 router
markers, all on the rerouted slew nets: 7 on net38592 in the middle
channel (M6 at y about 146.4 um, x 331 to 419 um, and M7 at x 432 um)
and 1 on net32590 at (569.6, 151.6) on M7. A full ``signoff run`` on it
was started; its result was lost with the machine.

Try 3 (commit 4fe86a8, two rounds of routing the markers' nets again)
and try 4 (the same with the slew nets on M4 to M7) were started from
the same ECO database; their results were lost with the machine.

A study, not in the flow: swapping the drivers of the slew nets to a
faster flavour moved their far-end slew by about 3 ps (net32590 would
pass by 2.1 ps, net38592 would stay 8.5 ps over), so the slew nets need
their wires moved, or a repeater, not a stronger driver.

What changed for the next top run
---------------------------------

The machine had to rebuild both levels from the repository. The top's
floorplan now cuts the south strip strap ends back itself (settings
``strap_trim_layer`` and ``strap_trim_reach``), so that the detailed
route sees them; the patch's trim then finds nothing to cut on such a
database. Run 023's wire edit is taken out of the settings, since it
names statements of that route only.

Open
----

* Whether the slew nets rerouted on the upper layers can be routed
  without markers (tries 3 and 4), and the sign-off figures of a
  patched top: not known, to be run on the next routed top.
* Everything listed open after run 023 (run 024's record) stands until
  the next top is routed and signed off.
