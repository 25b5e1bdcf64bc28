Run 007: cluster clock tree
===========================

The top's tree was built by the stock builder from the clock pin at the
middle of the south edge, with the tiles' clock pins as macro sinks whose
insertion (285 ps at SS, from the tile views written after the tile's own
tree) the builder adds to their pin latency. Latency at SS, read from the
tree before repair, by register group::

    u_tile0/clk 303.3   u_tile1/clk 269.9   u_tile2/clk 269.0   u_tile3/clk 297.1
    u_tile4/clk 296.5   u_tile5/clk 267.0   u_tile6/clk 268.7   u_tile7/clk 301.4
    tile_ing_data[N]        4096 min 497.0 max 676.3
    descN_data[N]            768 min 548.6 max 707.9
    request_tile_data[N]     256 min 513.1 max 650.1
    u_cfg                    820 min 514.9 max 527.2

The tile pins lie within 36 ps of each other and at most 303 ps from the
cluster pin (plan: 30 ps and 270 ps). The top's own flops were balanced
to the tiles' pins plus their insertion, as planned, but spread over
211 ps, and the latest descriptor registers are 708 ps from the pin,
above the limit of 595 ps. The register tree is one H-tree over three
thin strips (15 um south, 10 um north, 30 um west). Its leaf nets in the
north strip reach 170 ps of delay (one BUFx8 leaf: 171.9 ps behind a
BUFx16f wire buffer driving 57.7 fF), so the strip's far flops come last.

Three other settings of the builder were tried on the same placement,
with the same result within 30 ps:

.. list-table::
   :header-rows: 1

   * - options
     - ingress registers (ps)
     - descriptor registers (ps)
   * - stock
     - 497 to 676
     - 549 to 708
   * - -balance_levels, -sink_clustering_levels 2
     - 497 to 676
     - 549 to 708
   * - -obstruction_aware, buffers every 60 um
     - 496 to 663
     - 530 to 692
   * - clusters of 12 within 15 um, buffers every 40 um
     - 498 to 695
     - 535 to 675

With the ingress registers up to 120 ps after the mean arrival, every
ingress input missed hold at FF (worst -177 ps before repair). Hold repair
stopped at its share of 20% new buffers (7,173 buffers, worst -91 ps
left), and the top came to 31,755 cells against its ceiling of 28,000.
Setup after repair was -32 ps (TNS -167 ps).

The fix is a tree of our own for the top: a trunk from the pin up the
central channel, one branch per strip with its own balanced spine along
the strip, and the tiles' pins taken from the trunk at a latency that
leaves the strips at the tiles' port-register latency. It is not built
yet; this run goes on to routing and sign-off so that every miss is
known.
