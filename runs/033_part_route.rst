.. ============================================================================
.. 033_part_route.rst : partition routed on the 46% outline
.. ============================================================================

033 Partition routed on the 46% outline
=======================================

Run 033 took the run 032 placement (the run 029 netlist in the outline of
128.304 x 191.160 um) through the tree, global and detailed routing, fill
and GDS on 8 threads, with the flow fixes made after run 029: a buffer at
the centre of the five SRAM clock buffers, a setup margin of 15 ps, and
hold buffers after global routing on port paths that repair leaves
(RSZ-0064). It then ran the sign-off command in full with --record.

The SRAM clock pins came 76 to 89 ps ahead of the flop mean of 324.0 ps::

    sram_clock: u_bank1.u_ram.u_ram/clk       248.1 ps,  75.9 ps before the flop mean of 324.0 ps
    sram_clock: u_bank2.u_ram.u_ram/clk       235.1 ps,  88.9 ps before the flop mean of 324.0 ps

Hold repair after the tree inserted 329 buffers and left rst_n to its pin
register at -10.4 ps, as in run 029. After global routing (no overflow)
repair met setup with its 15 ps margin, and the port hold step put one
buffer on each of 74 endpoints under 3 ps at FF, which left the worst hold
endpoint at +2.99 ps. Detailed routing converged in five iterations
(12,523, 2,566, 1,883, 107, 0) and 1 h 27 min.

The table compares the sign-off runs.

=========================================  ==============  ==============
Figure                                     Run 029         Run 033
=========================================  ==============  ==============
Setup at SS (ps, endpoints)                -11.9 (3)       -3.7 (5)
Hold at FF (ps, endpoints)                 -14.3 (3)       -3.8 (2)
Pins over the slew limit at SS             11              36
Worst slew at SS (ps)                      366             336
Cell area (um2)                            4,679           4,681
Checks open                                3               2
=========================================  ==============  ==============

The report lines::

    fail setup/func/SS: -0.003655 ns (at least 0), rst_n to upd_credit$_SDFF_PN0_/D; 5 of 9705 endpoints miss, by 0.01327 ns in all
    fail hold/func/FF: -0.00382 ns (at least 0), scan_in[1] to u_updates.g_entry[0].u_entry.d[23]$_DFF_P_/SI; 2 of 9705 endpoints miss
    fail slew/func/SS: 36 pins over; worst _45125_/A 0.3363 ns (at most 0.32), _45078_/A 0.3363 ns (at most 0.32)
    SIGNOFF OPEN hzc_part (not signed off): 26 passed; open: slack, electrical

Every other check passed, DRC, LVS, equivalence, crossings, IR, gate-level
simulation, coverage and mutants among them. The SRAM clock trunk is off
the slew list.

Causes. Two of the five setup misses are rst_n to the credit registers. Each
took a port hold buffer after global routing (46 ps at SS) on a path that
had about 42 ps of setup without it, and the step now uses an RVT buffer
only while the endpoint keeps 60 ps of setup for each, and otherwise SLVT
buffers while it keeps 35 ps for each. The other three are the bank-0
forward register to two response bits (-3.4 ps) and the merged word to the
coarse maximum tree (-3.2 ps). The hold misses are scan_in[1] to a scan
input (-3.8 ps) and req_valid to its pin register (-1.2 ps). The slew misses
are data nets, the worst an INVx13 driving 77 pins, up to 16 ps over at SS
once extracted, where repair on global-route parasitics had left them inside
the limit. The partition flow now repairs slew with a margin of 10%
(SLEW_MARGIN). A trial from this placement through global routing with both
changes (run 035) put SLVT buffers on 48 of the 74 port endpoints and none
on 26, which left hold at -1.6 ps at FF on global-route parasitics (RVT
buffers alone: -4.9 ps), with setup repaired to its 15 ps margin. It was not
routed, and no ECO was tried on this database.

ECO 1 reserve (make eco1-reserve on this database): the bank-read path
keeps at least +252.0 ps (run 029: +122.2), the forwarding loop at least
+116.1 ps (+192.9), and the ECO margin is -119.9 ps in field 2 (-74.7 in
field 10), against 150 ps.

The partition views of this database (one session a corner, from the SDC
without set_driving_cell) give the top a clock insertion of 214.9 ps at SS.
