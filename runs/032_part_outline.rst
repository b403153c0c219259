.. ============================================================================
.. 032_part_outline.rst : partition outline for the split merge unit
.. ============================================================================

032 Partition outline for the split merge unit
==============================================

The merge unit of run 029 added about 700 um2 of standard cells, and the
floorplan check of a clean build failed on the partition's starting
utilization::

    FAIL  utilization         49.1% at the floorplan (target 46.0 +- 3.0), 48.8% after placement

Run 032 placed the run 029 netlist in an outline derived again at 46%
(specification, section 10.1) and built the top floorplan around it.

===========================================  ==================  ==================
Figure                                       First outline       Run 032
===========================================  ==================  ==================
Partition die (um)                           123.984 x 184.950   128.304 x 191.160
Utilization at floorplan, after placement    49.1%, 48.8%        45.9%, 45.7%
Bank channel (um)                            55.3                59.6
Top die (um)                                 579.474 x 412.290   596.754 x 424.710
Top aspect                                   1.41                1.41
===========================================  ==================  ==================

The partition floorplan check passes on the placed run 032 database in all
eight targets (SLVT 9.2%). The top floorplan keeps the 25.272 and 25.002 um
end zones, the 10.368 um channels and the 40.230 um spine, and the bump
sources were generated again from its power grid (96 bumps of each rail,
864 source points each). Partition runs 029 and 031 and top run 030 used the
first outline, and none of the layouts was rebuilt on the new one.

The top was then placed on the new outline with the views of the placed
partition (estimates) and the changed clean-up, which moved 776 cells to the
spine and left the port cells in the channel mouths. Setup after placement
misses only on event counters, by up to -607.8 ps::

    u_core_regs.g_counter[0].count[23]$_SDFF_PN0_/D   880.81  1488.62  -607.80 (VIOLATED)

so the drift of the counts (run 030) remains the one placement problem of
the top. No tree was built on this placement, since the placed partition's
views carry no clock tree arcs.
