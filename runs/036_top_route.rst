.. ============================================================================
.. 036_top_route.rst : top with flat gathered strips, routed once
.. ============================================================================

036 Top with flat gathered strips, routed once
==============================================

Run 036 placed the top again with the gathered event counts and register
file laid out as flat strips, built its tree against the routed partition
views of run 033, routed it globally and took it through detailed routing.

Placement. In run 034 the two gathered blocks were squares at 30% density
(24.7 and 15.2 um) near the spine centre, and global routing kept about 200
overflow on M6 in the column of the larger one, which took 62% of the
spine's height there. Each group is now a strip a quarter of the spine high
at 20% density, filled column by column so that a count stays within a few
microns, and the strips stand side by side along the spine::

    [INFO FLW-0988] Gathered 1013 event count cells (335 flops) in a 91.0 x 10.1 um strip at (330.7, 224.4) um.
    [INFO FLW-0988] Gathered 345 register file cells (168 flops) in a 34.5 x 10.1 um strip at (265.9, 224.4) um.

Setup after placement is +1.3 ps (run 034: -0.9 ps), hold +11.8 ps.

Tree (2 threads). The gates' taps left the largest gate offset at 70.3 ps
after the first round and 104.3 ps after the second, which the step keeps.
The partition clock pins came -26.9 to +77.8 ps off their target, u_part3
late again for want of an earlier tree net. Repair left setup at -41.8 ps
and hold at -34.1 ps after 6,144 hold buffers. A trial with the tree
builder's -balance_levels gave the same gate offsets in its log and was
stopped.

Global routing. The stock step (3 threads) reached no overflow after about
eight extra iterations, and then stopped inside repair_design::

    M6             1308590        257916           19.71%             0 /  0 /  0
    Total          9955150       1726547           17.34%             0 /  0 /  0
    [ERROR GRT-0183] Net net16627: heap underflow during 3D maze routing.

This is a fault of the installed router's incremental 3D maze routing. The
OpenROAD project has since changed it to recover the edge instead of
stopping (pull request "grt: recover edge instead of failing on maze3D").
A copy of the step without resistance-aware routing got through
repair_design but spent over 370 repair_timing iterations on one update
link input at -56.4 ps and was stopped. The top's global-route stage is now
the one-pass script (flow/hzc_top/global_route_once.tcl, with
resistance-aware routing added), which routed with no overflow and read
setup -129.8 ps and hold +1.2 ps on global-route parasitics, with no repair.
