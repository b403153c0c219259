.. ============================================================================
.. 024_top_gate_enable_rtl.rst : top placed and tree with flop-driven enables
.. ============================================================================

024 Top placement and tree with flop-driven gate enables
========================================================

Run 024 synthesized and placed the top with the RTL of run 022's fix (every
clock-gate enable a flop or a small AND/OR of flops, one set of segment
gates per counter) and the power grid of run 023, against the partition
views written after run 017's tree, and built its tree. Figures are at SS.

Synthesis gave 51,415 cells with 11,212 flops (46,885 and 10,975 before).
After placement and repair only three endpoints failed, all in one
counter::

    u_core_regs.g_counter[2].carry[3]$_SDFF_PN0_/D   -288.4
    u_core_regs.g_counter[2].count[23]$_SDFF_PN0_/D  -122.3
    u_core_regs.g_counter[2].carry[2]$_SDFF_PN0_/D   -106.3

The carry from segment 2 to segment 3 of that counter crosses the die
through six long-wire buffers, so the segments of one counter still land
apart. No gate enable appears among the failing paths any more (run 022:
-614.7 ps).

After the tree and setup repair, nine endpoints missed, the worst still the
counter carry (-225.6 ps). Hold repair then found 9,613 endpoints below the
6 ps margin, mostly scan paths into shift inputs, and stopped the stage::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 14549 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

with -179.4 ps and -24.8 ns of hold slack left. The clock arrivals at the
top's flops spread over about 300 ps (run 022), and a chain stitched by
location links flops of early and late branches. Hold is therefore left
alone in the top's flow until the tree is balanced, and run 025 continues
with setup repair only. The counter's placement and the tree's skew are the
two open causes at the top.
