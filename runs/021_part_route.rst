.. ============================================================================
.. 021_part_route.rst : partition routed to GDS and first sign-off run
.. ============================================================================

021 Partition routed to GDS and its first sign-off run
======================================================

Run 021 continued run 020 (macros on the M4 track grid) from its global
routing, on 8 threads, through detailed routing, fill, the final report and
GDS, and then ran the sign-off command on it in full.

Detailed routing converged in eight iterations and 1 h 54 min, and the
final database has no routing violation. Most of the first iteration's
violations were end-of-line keep-outs and shorts on M2, which the later
iterations cleared. The table gives the router's count after each
iteration.

===========  ==========
Iteration    Violations
===========  ==========
0            11,744
1            2,182
2            1,726
3            51
4            8
5, 6         6
7            0
===========  ==========

The sign-off run ended in SIGNOFF FAIL with three failing checks. DRC,
LVS, routing, IR drop, equivalence, crossings, coverage and mutants passed::

    FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 126 pins over; worst place4279/A 0.6896 ns (at most 0.32)
        fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    FAIL  slack        29 of 36 items passed
        fail setup/func/SS: -0.17655 ns (at least 0), u_bank1.compare_forward$_DFF_P_/QN to rsp_data[30]$_SDFF_PP0_/D; 100 of 9579 endpoints miss
        fail hold/func/FF: -0.010533 ns (at least 0), u_merge.group_max[50]$_DFF_P_/QN to merged[13]$_DFF_P_/SI; 54 of 9579 endpoints miss
    FAIL  gatesim      0 of 24 items passed
        fail synth/test=basic: fails from seed2, ones: ERROR edge 2: output active in reset: req_credit 1 upd_credit 1 rsp_valid 1 pmx_reply_valid 1 pmx_lower_valid 1

Setup and slew. The tree stage ended 7.8 ps beyond the setup margin with
placement parasitics, and the routed slack is -176.6 ps. The worst paths
leave the compare lanes in the bank channel for the response register at
the south edge, about 125 um away. The router laid that net (net3203) on M2
and M3, where it has 10.5 kOhm and 45 fF, and its wire alone takes about
300 ps. The flow had no repair after global routing (run 015 stopped in
legalization after it), so nothing saw the routed layers. The next
partition run routes globally with resistance-aware layer assignment and
repairs after global routing, with the legalizer's wider reach.

Port buffers. The scan stitch removes the tie and port buffer of the RTL's
constant scan_out and joins the port to the chain's last flop, whose output
also feeds logic. The stitch is to give each scan_out a buffer of its own.

Gate-level reset. With every flop started at one, the partition's valid and
credit outputs are still high when sampled at the second edge at which
rst_n is low: rst_n is registered at the pin and the output flops clear one
edge after that register. The specification (interface, section 11.5)
promises them low from that edge. The output flops are to clear on the
pin's rst_n directly. RTL simulation starts the flops at zero and did not
show it.

A repair of the routed database (extraction, timing repair, detailed
placement and incremental routing) was tried and stopped in the resizer
(RSZ-0074 with global routes read back, a crash without them), so it is
not part of the flow.

The routed partition's views (SS clock tree path 157.6 to 275.9 ps, against
236 to 338 ps in the views written after the tree) serve the top from run
025 on.
