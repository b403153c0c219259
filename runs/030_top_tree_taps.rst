.. ============================================================================
.. 030_top_tree_taps.rst : top tree with taps, overflow cause, counters
.. ============================================================================

030 Top tree with taps, the overflow cause and the counters
===========================================================

Run 030 rebuilt the top from synthesis (held counter segments without clock
gates) on the first partition outline, with the routed views of run 029,
and changed the tree, the scan order and the placement clean-up in three
placements. No placement was detail-routed.

Tree. With the partitions on the clock net the tree builder put them and
all 214 clock gates on one macro tree, clustered 370 um wide::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 222 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 369.9 um.

Trials on run 024's placement took the partition clock pins off the net,
built the tree with -no_insertion_delay and hung each partition on a tap:
the flops then spread from 613 to 784 ps (10th to 90th percentile) against
900 to 1191 ps in run 025, with the gated branches late by up to 170 ps.
Moving gates up the tree by levels made the spread worse (the added wire
slowed the upper nets), so gates with at least 32 flops that lie more than
40 ps late, and the primitive capture gates, get taps of their own. The
flow now does this after the tree (specification, section 11.2).

The table gives the hold repair after the tree on the first two placements.

===========================================  ============  ============
Figure at the tree stage                     Placement 1   Placement 2
===========================================  ============  ============
Gates tapped                                 47            52
Hold endpoints before repair (FF)            6,576         2,618
Hold TNS before repair (ns)                  -161.3        not read
Hold buffers inserted                        14,453        3,696
Hold after repair (ps)                       +6.0          -4.9
Setup after repair (ps)                      -63.4         -379.9
===========================================  ============  ============

Most of placement 1's hold endpoints were shift paths between flops of
different gated branches, which the stitch joined in plain location order.
Placement 2 stitched each chain with the flops of one clock net together
(101 clock-net changes in 2,347 flops of one column, against 1,679).

Overflow. Global routing of placement 1 overflowed again. Of 10,013
congested gcells, 9,847 had no horizontal capacity: they lie over the
partitions, on nets such as::

    net290: input291/Y(BUFx2)@155,26  g_link[0].u_link.capture_data[34]/D@24,34

The link capture flops, whose port buffers sit in a channel mouth, had been
moved by the placement clean-up to the west end zone at their own height,
so their nets ran along the bottom of a partition row. The same happened to
counter flops moved to the north-west corner. The clean-up now moves cells
out of channels and off partitions straight to the spine, and leaves cells
on a port net or behind a port buffer in the channel mouths. This is the
overflow that runs 025 and 027 put down to the spine size and to tree
buffers in the channels.

Counters. One count's segments still land apart. In placement 3 the bits of
segment 0 of count 1 sat at the centre of the spine, those of segment 1 in
the north-west corner and at (67, 223), and segments 2 and 3 in the
north-east corner, about 560 um apart::

    u_core_regs.g_counter[1].count[9]  -> count[11]: -219.0 ps after placement

A count is tied to the rest of the design only through its increment and
its held word, so global placement lets it drift into the empty corners of
the end zones. A placement region for the counter flops stopped global
placement (GPL-0307, divergence) and was withdrawn. Placement blockages over
the empty end-zone corners, or a region with other placer settings, are the
next candidates.

Not done: no global or detailed routing of placements 2 and 3, no top
sign-off run. The tree of placement 3 was stopped when the partition
outline changed (run 032).
