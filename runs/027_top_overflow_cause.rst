.. ============================================================================
.. 027_top_overflow_cause.rst : trials on the top's overflow and skew
.. ============================================================================

027 Trials on the top's overflow and skew
=========================================

Run 027 tried two ideas on the top after run 025, in scratch copies that
are not part of the flow. Neither is adopted.

Taller spine. The top was placed again from run 024's netlist with the
spine raised from 40 to 60.5 um (die 579.5 x 432.5 um), and routed globally
without repair. The overflow was no smaller::

    spine 40 um (run 025)   congestion-5 106,370   congestion-10 61,875
    spine 60 um (run 027)   congestion-5 137,991   congestion-10 60,382

The largest overflow lay over the north partitions at mid-height, and the
nets there were clock nets, for example::

    net16783  wire16783 (BUFx12f) at 159,357 um  ->  max_length16784 (BUFx12f) at 286,326 um
    net16776  clkbuf_0_clk_reg (BUFx8) at 291,326 um  ->  wire16777 (BUFx6f) at 159,323 um

The clock tree's buffers and its long-wire repeaters were legalized into
the channels halfway up the partitions, so their nets, which carry the
tree's double-spaced rule, run across a partition where no horizontal layer
is free. The spine's height is therefore not the cause. Keeping buffers out
of the channels away from the spine, or steering the tree along the spine,
is the next step, and the spine stays at 40 um.

Leaf delays. On run 025's tree, delay buffers were put ahead of every
clock leaf whose flops arrive more than 30 ps before the 90th percentile of
the leaves (1055.6 ps), 3,318 buffers in all. The leaves' 10th to 90th
percentile spread fell from 105 to 40 ps, but the latest leaf moved from
1190.6 to 1301.8 ps and the hold slack got worse (total -302.6 ns before,
-481.7 ns after, worst -244.2 and -336.6 ps), because many hold paths end
on the leaves that were delayed. A balance has to follow the hold paths
between leaves, not the leaves' own arrival.
