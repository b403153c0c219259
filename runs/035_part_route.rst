.. ============================================================================
.. 035_part_route.rst : partition routed with the port hold and slew fixes
.. ============================================================================

035 Partition routed with the port hold and slew fixes
======================================================

Run 035 took run 033's placement through the tree, global and detailed
routing, fill and GDS on 6 threads, with the two flow changes made after
run 033: the port hold step after global routing keeps setup for each
buffer (RVT buffers while the endpoint keeps 60 ps of setup for each, else
SLVT buffers while it keeps 35 ps), and slew is repaired with a 10% margin
(SLEW_MARGIN). It then ran the sign-off command in full with --record.

The port hold step put buffers on 48 of the 74 endpoints under 3 ps at FF
and left hold at -1.6 ps on global-route parasitics::

    post_global_route: hold reset_n$_DFF_P_/D -12.3 ps, setup 74.3 ps, 2 of BUFx2_ASAP7_75t_SL
    post_global_route: hold rsp_valid$_SDFF_PN0_/D 2.0 ps, setup 21.8 ps, 0 of BUFx2_ASAP7_75t_SL

Detailed routing converged in eight iterations (12,655, 2,497, 1,643, 78,
7, 4, 4, 0) and 1 h 45 min. The table compares the sign-off runs.

=========================================  ==============  ==============
Figure                                     Run 033         Run 035
=========================================  ==============  ==============
Setup at SS (ps, endpoints)                -3.7 (5)        -21.3 (4)
Hold at FF (ps, endpoints)                 -3.8 (2)        -4.2 (3)
Pins over the slew limit at SS             36              19
Pins over the slew limit at FF             not read        43
Worst slew at SS (ps)                      336             327
Cell area (um2)                            4,681           4,682
Checks open                                2               2
=========================================  ==============  ==============

The report lines::

    fail setup/func/SS: -0.021345 ns (at least 0), u_bank0.compare_forward$_DFF_P_/QN to rsp_data[1]$_SDFF_PP0_/D; 4 of 9705 endpoints miss, by 0.03354 ns in all
    fail hold/func/FF: -0.004165 ns (at least 0), req_data[6] to request_data[6]$_DFF_P_/D; 3 of 9705 endpoints miss, by 0.009349 ns in all
    fail slew/func/SS: 19 pins over; worst _45091_/A 0.3265 ns (at most 0.32), _45092_/A1 0.3264 ns (at most 0.32)
    fail slew/func/FF: 43 pins over; worst _45091_/A 0.348 ns (at most 0.32), _45092_/A1 0.3478 ns (at most 0.32)
    SIGNOFF OPEN hzc_part (not signed off): 26 passed; open: slack, electrical

Every other check passed, DRC, LVS, equivalence, crossings, IR, gate-level
simulation, coverage and mutants among them.

Causes. The rst_n paths of run 033 are gone from the setup list. The worst
path now starts at the bank-0 forward register, whose output drives 149
loads through two BUFx10 placement buffers, and ends at the response
register after a NAND2x1 of 160 ps and a chain of OR4 and MAJ cells; the
same path family read -3.4 ps in run 033, so detailed routing, not the
changes, moved it. The hold misses are input ports (req_data[6] and
req_valid to their pin registers, scan_in[1] to a scan input), which the
port hold step left without a buffer. The slew misses
are the same data nets as in run 033, fewer and up to 7 ps over at SS; the
10% margin on global-route parasitics does not cover the rise on extracted
ones. Three attempts at the flow's settings have now missed slack and slew
by a few picoseconds each, so the last violations are to be repaired on the
routed database (run 037).
