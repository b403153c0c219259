.. ============================================================================
.. 022_top_gate_enables.rst : top clock-gate enables after the tree
.. ============================================================================

022 Top clock-gate enables after the tree
=========================================

Run 022 rebuilt the top's tree on run 019's placement, with the constraints
read again after the tree and without timing repair, to see the failing
paths by family before repair spends its time on them. Figures are at SS
with placement parasitics.

The worst paths all ended at the enable pins of the top's clock gates::

    clone_2_u_core_regs.g_segment[2].u_gate.u_icg/ENA   -614.7
    u_router.g_output[4].u_gate.u_icg/ENA                -269.5
    u_collector.u_out.g_entry[1].u_gate.u_icg/ENA        -242.9
    u_max_table.g_entry[11].u_gate.u_icg/ENA             -181.5
    u_front.u_capture_gate.u_icg/ENA                     -145.0
    u_core_regs.count[151]$_SDFF_PN0_/D                  -126.2

A gate is clocked ahead of its own flops by its delay and the buffers that
the tree builder puts under it, 140 to 250 ps here, and the ICG needs about
80 ps of setup at SS with a slow enable. An enable computed in the cycle
(a value compare in the maxima table, the router's pick, prim_valid from its
port) therefore had about 600 ps where a flop's D has 900. The counters'
segment gates were shared by all five counters, so one gate drove flops at
both ends of the die and was cloned twice by repair.

Two tree settings were tried on the same placement and changed nothing.
Sizing the gates up (ICGx3 and ICGx5) and leaving their nets of up to 48
sinks unbuffered gave -576.4 ps, with the gates still clocked as early, and
-balance_levels gave a database identical to the stock tree.

The clock arrivals at the top's flops spread from 938 to 1249 ps, with the
partitions' clock pins at 641 to 697 ps (their views add 236 to 338 ps).
The latest groups are the counters, the snapshot word, the maxima and some
link capture flops, all behind clock gates.

The fix is in the RTL. Every gate enable is now a flop or a small AND/OR of
flops, compares and picks moved to the data side, and each counter has its
own segment gates. The top bench passes with the same figures. Run 023
places and builds the tree with it. Hold before repair was -202.3 ps on
scan paths into the link capture flops, which the same skew explains; it
was not repaired here.
