.. Placeholder until the final sign-off run. make ir-table RUN=NNN replaces
   this file with the table that scripts/ir_table.tcl generates.

Per-instance IR drop
====================

This page will give the static IR drop of each of the eight tile instances
at its place over the bump array, at 1.25 times the peak workload's power.
For VDD and VSS it lists the top's drop at the instance, the tile's own
drop and their sum against the specification's limit of 3% per rail, and
it names the worst instance. The table comes from the final sign-off run
and has not been made yet, so this page gives no figures.

The table is made by ``make ir-table RUN=NNN`` once both levels have been
through sign-off. scripts/ir_instances.tcl solves the top's grid from
sign-off's cluster IR run and adds each tile's own drop, and
scripts/ir_table.tcl writes this page from its report, with how each
figure is taken and what it leaves out. Run 011's cluster run cannot give
the table, because the tiles drew no current in it (the check stops with
"no current in u_tile0"), and run 012 did not route the top.

.. image:: images/ppr_cluster_ir.png
   :width: 100%

The picture is sign-off's cluster drop map of run 011, VDD above VSS, with
the tile outlines and the feed points under the bumps. It holds the top's
own current alone, since the tiles drew none in that run, and it shows that
run's grid, before the M8 and M9 straps were widened. It is not a result of
the per-instance check.
