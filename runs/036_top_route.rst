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

Detailed routing. A first detailed route on 5 threads with at most 20
passes took 75 minutes for its first pass (31,629 violations) and was
stopped in its second. A second copy on 9 threads, stopped after two passes
by DETAILED_ROUTE_END_ITERATION = 1, gave the same first pass and ended at
7,835 violations after 1 h 23 min. Most lie in the spine over the gathered
strips, on M2 to M4:

=================================  ==========
Violation type                     Count
=================================  ==========
Lef58EolKeepOut                    3,390
Short                              1,203
Metal Spacing                      1,136
Recheck                            904
Lef58SpacingEndOfLine              773
Lef58CutSpacingTable               400
Cut Short                          29
=================================  ==========

The 50 um squares at x = 300 and 250 um, y = 200 um, hold 2,331 and 1,901 of
them. The route went on through fill, the final report and the GDS (with the
partition GDS of run 035) as the first top GDS, dirty as it is.

Net names. Each tap and delay buffer of the tree drove a net of its own
name. The final report's SPEF read 833 of them as pins (STA-1652), and the
sign-off command's Yosys refused the netlist (cannot add cell, a signal of
the same name exists). The 67 nets of the routed database were renamed with
the suffix _clock before sign-off, which the tree step now gives them.

Sign-off. The first sign-off run of the top ran every group but drc,
bench, coverage and mutants (bench, coverage and mutants run in CI on the
RTL). Its drc group, run on its own with four jobs, had checked 168 of 516
windows after 78 minutes and was stopped::

    SIGNOFF FAIL hzc_top (not signed off): 12 passed; failed: size, equiv, rtl, structure, crossings, macros, routing, lvs, slack, clocks, electrical, goals; open: levels

Design, placement, grid, parasitics, corners, power, exceptions,
constrained, sdc, ir and gate-level simulation pass. The failing classes
and their causes, as far as read:

==============  =================================================================
Group           Failure and cause
==============  =================================================================
size            47,048 cells without buffers and ties, against at most 45,000
                (storage at the chosen queue and skid depths)
crossings       166 control and snapshot crossings not listed under [[crossing]];
                the regclk chain ends on the reset synchronizer's first stage
                (scan_out[16])
structure       31 register-port inputs unread (reg_wdata bits), not listed
equiv, rtl      the 16 partition scan_in pins differ from synthesis (chains
                stitched after it); rtl also leaves u_refresh.pick_tile[4]
                undecided
macros          12 differences between the partition's LEF and the one the top
                was floorplanned with (an earlier abstract)
routing, lvs    the 7,835 open detailed-route violations; 470 shorts
slack           setup -155.2 ps at SS (update link inputs, 195 endpoints, no
                repair after global routing); hold -9.8 ps at FF (56 endpoints)
clocks          port-register skew 91 ps against 46.9 ps at the update link
                capture registers; clock slew 139 ps at TT on 22 pins
electrical      590 slew pins at SS, worst 4.465 ns on a cloned gate enable, and
                one output of 175 fF
goals           bench figures not measured, since bench was left out of this run
levels          the partition's own sign-off is open (run 035)
==============  =================================================================

Flat timing (make flat-timing: both routed netlists, each partition's
extracted SPEF by path) fails at every functional corner and at FF in
shift. The partition column is the worst endpoint inside a partition::

    mode     corner check      wns (ps)     tns (ps)  endpoints   top wns (ps)  part wns (ps)
    func     slow   setup        -113.1      -5462.7        218         -113.1          -83.3  FAIL
    func     slow   hold          -15.0       -140.6         25          -15.0           27.2  FAIL
    func     fast   hold          -22.0      -2018.4        269          -22.0            4.8  FAIL
    shift    slow   setup         693.1          0.0          0          693.1         9094.7  PASS
    shift    slow   hold            2.3          0.0          0            2.3           31.7  PASS
    shift    fast   hold           -9.5        -15.1          3           -9.5            4.8  FAIL

Not run on this database: drc to its end, detailed routing to no
violation, timing repair after global or detailed routing, the top's views,
and the scan shift and four-state checks on the routed top (both pass on
its netlist after the tree).
