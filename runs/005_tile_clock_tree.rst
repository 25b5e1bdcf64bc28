Run 005: tile clock tree and hold repair
========================================

The first tree on the placed tile (122.5 um side) was built with SLVT
buffers (BUFx24 root, BUFx4 to BUFx12), clock wires estimated on M5, and
sink clusters of 20 within 30 um. Latency at SS, by the clock gate that
each flop sits behind, read from the tree before repair::

    free                     707  min 263.3  max 297.1
    u_compare.u_start_gate   344  min 256.4  max 268.5
    u_window.g_entry[0]      768  min 279.2  max 294.0
    u_select.g_records[3]    343  min 272.0  max 274.5
    u_regs.g_keypos[2]        10  min 296.8  max 297.4

So every flop lies between 256 and 298 ps at SS (42 ps of skew against
the plan's 40, and 8 ps over the plan's 290 ps of insertion), and between
163 and 201 ps at FF. The builder balanced the ungated flops against the
gated groups with a chain of five delay buffers at the root of the free
tree, so the ingress registers (ungated, on one 120 um row) are the last
to be clocked.

Setup was met after the tree (WNS -0.9 ps, within the repair's rounding).
Hold needed 4,224 buffers at FF (delay cells HB1 to HB4 freed for it,
margin 5 ps). Of the paths that missed before repair, the largest groups
were scan shifts between window entries behind different gates (1,011
SI pins) and the 512 ingress data inputs, whose registers are clocked
55 ps after the mean arrival that the port budget counts from (early
launch against late capture, with 5% derating on both clock paths).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - cells
     - utilization
   * - placed, ideal clock
     - -2.9
     - 10.9
     - 44,391
     - 51.4%
   * - tree and repair
     - -0.9
     - 3.3 (with the 5 ps margin)
     - 49,778
     - 56.6%

The hold buffers take the tile to 56.6%, above the 52% that the side was
sized for, and to 49,778 cells against the ceiling of 50,000. Two causes
are open: scan chains stitched by location alone cross between gated
groups, so restitching after the tree by clock leaf would remove most of
the scan hold buffers; and the ingress registers sit late in the tree.

Scan order along the tree
-------------------------

To test the first cause, the chains of the unrepaired tree were stitched
again in the order of the tree's leaf nets (each leaf at the centre of its
flops, a serpentine over the leaves, a leaf's flops in a row) and the hold
endpoints counted at FF below 5 ps of slack::

    before: 2165 endpoints below 5 ps hold slack
    chains 1211 1212 1211 1212 1212 1211 1212 1212 removed 19
    after: 719 endpoints below 5 ps hold slack

The clock stage now restitches the tile's chains this way right after the
tree is built (run 006). Most of the 719 that are left are the ingress
inputs: with the input's minimum delay at 0 from the mean arrival, and 5%
derating on the early launch and the late capture, an input needs about
20 ps of delay at FF even when its register sits at the mean.
