.. ============================================================================
.. 054_top_route.rst : detailed route of the frozen top
.. ============================================================================

054 Detailed route of the frozen top
====================================

Run 054 routes run 052's global-routed database of the frozen top RTL
(5_1_grt.odb, make top-steps with the route, fill-cell and route-output
steps) on 14 threads, the thread count of run 052's two passes, which it
repeats exactly.

1 Route
-------

The violation count after each pass was::

    41462 14532 13223 3346 1676 1038 802 653 594 558
    422 342 203 178 149 142 133 199 99 59
    43 34 34 32 29 29 29 11 10 9
    9 9 19 19 3 3 13 3 3 3
    3 3 3 1 1 1

The first passes fell as in run 042 (31,664, 8,070, 6,694, 899). From the
sixth pass on, most of what was left lay in one 10 x 10 um tile of the
west end zone (x 30 to 40 um, y 210 to 220 um), at the spine's centre
line on the east side of the maxima table's box. After the 15th pass 109
of 141 violations were there, mostly end-of-line keep-outs and shorts on
M2 to M4::

    ('Lef58EolKeepOut', 'M2') 36
    ('Short', 'M2') 19
    ('Metal Spacing', 'M3') 18
    ('Lef58EolKeepOut', 'M4') 15

2 Cause
-------

The cells in that tile and the 30 x 30 um around it were counted on the
global-routed database (standard cells, taps and fillers aside)::

    box 30 210 40 220: 405 cells, 77.6 um2 of 100 (78%)
    box 20 200 50 230: 3792 cells, 607.4 um2 of 900 (67%)
    box 30 150 40 160: 41 cells, 4.4 um2 of 100 (4%)

The maxima table's box was filled to 40% by the move, but the primitive
queue (u_front.u_queue, 310 cells in the 30 x 30 um), the table's clock
gates and their tree buffers (clkbuf_0_u_max_table and its level below,
45 cells) and the hold delay cells of the queue's entries (351 HB4 cells)
were placed or legalized into the same rows, where the primitive capture
stands at the west pins on the spine's centre line. The same box 60 um
further south holds 4%. This is the local density that the design
review's row T2 had predicted from the rank map, raised by the cells that
the move does not count.

The hold delay cells of the global-routed database (7,982 in all, 912
from the tree step and 7,070 from the repair after global routing) were
traced to the pins that they drive: 6,799 stand at scan-in pins of scan
flops (SDFHx1 to x4), 863 at data pins, 299 in chains behind another delay
cell, 12 at buffer inputs and 9 at partition pins (rst_n and upd_valid). A
scan-in path runs from the previous flop's output with no logic, so at FF
most of them lie under the 18 ps hold margin of the repair.

3 ECO 2 on the placed frozen top
--------------------------------

ECO 2's script ran on a copy of run 052's placed database (make
eco2-trial, stage place, 2 threads), on the netlist of the patched RTL
synthesized again (make eco2-synth)::

    [INFO FLW-1215] ECO 2: override gated behind u_front.verdict_hidden[22]$_DFF_P_, setup slack 404.0 ps.
    [INFO FLW-1218] ECO 2: 22 cells added, 0 removed, 0 existing cells moved, 51 nets touched.

Sign-off's logic checks on that database, with the copy as the frozen
start, gave::

    PASS  size         2 of 2 items passed, 65 s
    PASS  frozen       7 of 7 items passed, 81 s
    PASS  structure    7 of 7 items passed, 94 s
    FAIL  crossings    7 of 8 items passed, 282 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  rtl          6 of 6 items passed, 324 s

The crossings check failed in shift mode::

    fail unlisted/shift: 167 crossings with no [[crossing]] entry: control_ack (core) to
         u_reg_file.u_control_sync.stage1 (regclk), ...

Since the shift SDC leaves scan_en free, the control and snapshot
handshakes are timed in shift mode too, and the [[crossing]] entries named
only the functional mode. The synchronizer and the two qualified entries
now name both modes, in the top's configuration and in ECO 2's; the reset
entry stays functional only, since shift holds both resets. The crossings
check then passed 8 of 8 items on the same database. The goals group
failed only on the bench figures, as the bench was not part of that run.

4 Not done
----------

The route was cut off by the machine's stop in its 47th pass, after 8 h
43 min, with one violation left (the M2 short between net16642 and
net16408 at x 32.5, y 212.7 um, in the same tile) and no database
saved, since the router writes one only when it ends. The top therefore
has no routed database from its frozen RTL, and its sign-off, flat
timing, the scan shift and four-state checks, the IR sum and ECO 2's
layout and sign-off have not run on it. The crowded tile points at the
move of the maxima table (flow/hzc_top/maxima_table.tcl), whose box
density does not count the cells that stay in the box's rows or that the
tree and the repairs add there. That was not changed, since a new
placement would start the top's layout again.
