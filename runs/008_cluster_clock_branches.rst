Run 008: a clock tree of our own for the top
============================================

Run 007 showed the stock builder spreading the top's flops over 211 ps
and reaching 708 ps. The top's clock is now built by flow/clock_branches.tcl:

* a root buffer at the clock pin drives the roots of the south strip and
  of the tiles, and a buffer at the die's centre, which drives the roots
  of the north strip, the west strip and the channels (with a repeater
  half way where a root is more than 150 um away);
* each branch is a balanced binary tree: its sinks are split into halves
  of equal count across the longer side of their box, down to leaves of
  20 flops (2 tile pins for the tiles' branch), with each buffer at the
  centre of its sinks, so every leaf is at the same depth;
* the channels' flops form one branch for each vertical channel, so that
  no node lands over a tile;
* the branches are then balanced by BUFx4 delay buffers ahead of their
  roots, to the tiles' pin latency plus the tiles' own insertion
  (max_clock_tree_path in the tile's SS view, 284.9 ps).

Each step was judged on the placed cluster at SS with estimated
parasitics (latency at the flops' clock pins, ps):

.. list-table::
   :header-rows: 1

   * - tree
     - tile pins
     - south strip
     - north strip
     - channels
     - west strip
   * - stock builder (run 007)
     - 267 to 303
     - 497 to 676
     - 549 to 708
     - 513 to 650
     - 515 to 527
   * - builder on each branch
     - 304 to 341
     - 540 to 764
     - 550 to 687
     - 539 to 729
     - 623 to 647
   * - balanced trees, port net as trunk
     - 385 to 395
     - 684 to 690
     - 834 to 837
     - 708 to 950
     - 707 to 725
   * - own trunk, tiles fed from the pin buffer
     - 295 to 298
     - 587 to 593
     - 590 to 592
     - 535 to 808
     - 584 to 602
   * - channels split by vertical channel
     - 295 to 298
     - 587 to 593
     - 577 to 580
     - 570 to 633
     - 576 to 594

The tile pins are now within 3 ps of each other and the strips within
6 ps inside each strip. What is left: the pins sit at 298 ps against the
plan's 270 (the trunk to the far tiles is about 480 um of M5 estimate,
and the wire, not the buffers, takes most of it), so a tile's latest
flop comes to about 596 ps against the limit of 595; and the channels'
request and reply stages spread over 63 ps because they lie in uneven
groups along each channel. Delay buffers ahead of the roots balance the
branches at SS only; how they track at FF is measured by the insertion
script at every corner.

Hold at the inputs
------------------

With the tree balanced, hold repair after the tree still found 4,475
endpoints (worst -63 ps at FF, mostly ingress and configuration inputs)
and stopped at its share of 7,275 buffers with -55.9 ps left. This is the
derating, not the tree: an input's delay counts from the mean arrival, so
at FF about a tenth of a register's 370 ps is pessimism on each input.
We tried clocking the south and west strips 40 ps earlier than the tiles'
port registers, so that the inputs would gain what the crossings to the
tiles can spare. It made things worse (6,080 endpoints), since the mean
arrival that the inputs count from is mostly the south strip's own flops
and moved with them; the offsets were taken out again.
