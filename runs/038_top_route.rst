.. ============================================================================
.. 038_top_route.rst : top with link registers in the spine, lower density
.. ============================================================================

038 Top with link registers in the spine and lower density
==========================================================

Run 038 placed the top again from its floorplan, with the routed partition
views of run 035, after the first top sign-off run (run 036) had traced its
main failures to the placement and the tree.

Causes read in run 036. The update-link inputs missed setup by up to
155.2 ps because each carried a chain of up to 15 hold buffers. Their
capture registers stood at the die edge in the channel mouths, clocked about
90 ps after the port registers' mean, and hold repair against input delays
counted from that mean put the buffers in. The worst slew (4.465 ns) was on
clock gates that timing repair had cloned, whose enables were never
buffered. Most detailed-route violations lay where the spine's edges held 75
to 86% of their area in cells after the tree (10 x 5 um bins, read on the
database after the tree).

Changes (commit 5f96f91):

=====================================  =========================================
Step                                   Change
=====================================  =========================================
move_off_partitions                    link registers in the channel mouths go
                                       to the spine end of the channel
gate_taps                              gates of port registers (prim, res, upd)
                                       tapped when more than 15 ps off the mean
                                       either way; four rounds, best kept
configuration                          SKIP_GATE_CLONING = 1; repair_design
                                       before repair_timing after the tree
configuration                          PLACE_DENSITY 0.55 to 0.42; one site of
                                       padding at legalization
scan_stitch                            regclk chain's synchronizer first stages
                                       at its head (the match had been made on
                                       object handles and never hit)
=====================================  =========================================

Placement (8 threads, 30 minutes of global placement). The link capture
registers now lie along the spine's edges (g_link[0] at y = 194 to 202 um,
where run 036 had them from y = 3 um). Setup after placement is -143.2 ps on
one path family, from the walker's credit counters to prim_ready. The
counters sit near the middle of the spine (x = 337 um), pulled there by the
eight partitions' credit pins, and the path crosses the spine twice::

    _48384_/Y   (AND2x2)   338.2 214.4 um
    _48386_/Y   (AO32x2)    49.0 215.7 um
    _48387_/Y   (OR3x1)    336.2 216.8 um
    prim_ready  (SDFHx1)    47.2 212.8 um

In run 036 the same path passed after placement with the counters at
x = 301 um.

Tree (8 threads, 29 minutes). The gate taps left the largest gate 92.2 ps
off the mean after the first round, and 246.8, 232.2 and 193.6 ps after the
next three, so every gate kept its first round. Hold repair found 3,555
endpoints (run 036: 4,749) and inserted 4,325 hold buffers (6,144), the worst
at the primitive box registers, whose gated branch reaches 735 ps against a
mean of 549 ps. The partition clock pins came within 8 ps of their target in
the west and middle columns, and u_part3 and u_part7 142 ps late for want of
an early enough tree net near the east end. After repair, setup is -119.3 ps
(the prim_ready path) and hold -21.9 ps.

Two trials of the east column's feed, each a tree step on one thread from
this placement, were not adopted. Letting the tap reach 400 um for an early
net left u_part3 at +197 ps, since a long unbuffered tap wire is slower than
its estimate. A chain of buffers every 60 um from an early tree net, tried
on pins still over 40 ps late after a round, missed its estimate by 60 to
80 ps and left four columns 44 to 70 ps late. The east column needs its own
branch of the tree, planned before the tree is built.

Global routing (8 threads, 22 minutes). The one-pass script reached no
overflow after 26 extra iterations::

    M6             1257397        262241           20.86%             0 /  0 /  0
    Total          9577856       1732466           18.09%             0 /  0 /  0

It read setup -12.1 ps and hold -8.2 ps on global-route parasitics, against
-129.8 ps and +1.2 ps in run 036.

Detailed routing (8 threads). The first pass took 53 minutes and ended at
29,696 violations (run 036: 31,629). The route reached no violation after
31 passes in 5 h 12 min. Pass 10 spent about 30 minutes on one worker
thread, and passes 20 to 29 held at 4 violations, about three minutes each.

========  ==========  ========  ==========  ========  ==========
Pass      Violations  Pass      Violations  Pass      Violations
========  ==========  ========  ==========  ========  ==========
0         29,696      7         132         14        14
1         6,946       8         112         15        10
2         5,756       9         91          16 to 18  9
3         925         10        64          19        5
4         367         11        53          20 to 29  4
5         211         12        29          30        0
6         201         13        14
========  ==========  ========  ==========  ========  ==========

Fill, the final report and the GDS (with the partition GDS of run 035)
followed (runs/hzc_top_final.png). The project's scan shift simulation (17
chains, longest 2,801 flops) and four-state reset run pass on its
global-route database with the routed partition of run 035.

Sign-off. A run of the groups that this layout changes (size, structure,
crossings, routing, slack, clocks, electrical) was made at the end of the
session; equiv, rtl, macros, lvs, ir, gatesim, drc and the others were not
run on it. Structure and routing pass, and crossings passes once its
pending row is removed, since the regclk chain no longer ends on a
synchronizer's first stage; the routing row was removed too. The others:

==============  ==============================  ==============================
Group           Run 036                         Run 038
==============  ==============================  ==============================
slack, setup    -155.2 ps at SS, 195 endpoints  -169.0 ps at SS, 308 endpoints
                (update link inputs)            (event counters in the strip)
slack, hold     -9.8 ps at FF, 56 endpoints     -16.5 ps at FF, 193 endpoints
                                                (primitive capture registers)
port skew, SS   91.1 ps, 1,500 of 1,567 over    98.4 ps, 179 of 1,566 over
                                                (upd_link_up early)
clock slew, TT  139 ps, 22 pins                 112 ps, 12 pins
slew pins, SS   590, worst 4.465 ns             545, worst 1.035 ns
==============  ==============================  ==============================

The setup miss moved from the update links to the event counters in the
gathered strip (u_core_regs.g_counter[4].count to carry), and 545 pins over
the slew limit show that nets changed after global routing went unrepaired
here too; the global-route estimate of -12.1 ps did not hold. The hold
misses at FF are the primitive capture registers, whose gate is tapped to
the mean, against the minimum input delay of 0.

Density. A copy of this run's placement at the former density of 0.55, with
the same padding and link registers in the spine (6 threads), placed with
setup met (+0.5 ps after placement repair, against -143.2 ps at 0.42). After
its tree and repair (same steps) setup was +3.7 ps and hold -5.2 ps, with
5,332 hold buffers, and the east column's pins were again 141 to 142 ps late.
The walker-credit path is therefore a result of the lower density, and the
flow places at 0.55 again (commit bb5f102), with the padding kept.

Second sign-off run. A later run of every group except drc, bench, coverage
and mutants on the same layout (7 jobs, 25 min) passed lock, design,
structure, placement, crossings, equiv, rtl, grid, parasitics, corners,
power, gatesim (24 items), constrained, sdc, routing and ir. macros and lvs
passed as well, so their pending rows from run 036 were removed::

    PASS  ir           2 of 2 items passed, 1485 s
    PASS  gatesim      24 of 24 items passed, 1063 s
    FAIL  macros       7 of 8 items passed, 733 s
            fail pending/*: nothing fails under the pending row hzc_top:macros: remove the row
    FAIL  levels       0 of 1 items passed, 0 s
            fail hzc_part: build/signoff/hzc_part_035/report.json says OPEN, but changed since: rtl/part/hzc_bank.sv, rtl/part/hzc_merge.sv

size, slack, clocks and electrical stayed open with the figures above.
levels fails because the partition under this top (run 035) is not signed
off and its RTL has changed since, and goals needs the bench figures of the
same run. drc was started separately.

DRC. The drc group ran on its own afterwards (5 jobs, 2 h 34 min) and
passed on the 516 windows that it draws from the die's 2,580, so the
pending row from run 036 was removed::

    FAIL  drc          3 of 4 items passed, 9248 s
            fail pending/*: nothing fails under the pending row hzc_top:drc: remove the row
            note: the deck ran on 516 of the die's 2580 windows; --seed draws others
            note: 299155 markers lie in 16 rules that stock blocks break too, and are not judged
