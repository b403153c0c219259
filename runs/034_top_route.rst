.. ============================================================================
.. 034_top_route.rst : top with gathered logic, taps and a first route
.. ============================================================================

034 Top with gathered logic, delay-fed taps and a first route
=============================================================

Run 034 placed the top on the 46% outline, built its tree against the views
of the routed partition of run 033, and took it through global routing,
which overflowed. It is the first top to reach detailed routing since the
placement clean-up was fixed.

Placement. The event counts, and with them the register file, drifted over
the empty end-zone corners in global placement (-607.8 ps in run 032). Both
groups are now moved after global placement, with the logic that only they
use, into one block each in the spine next to the logic that they connect
to (flow/hzc_top/gather_logic.tcl)::

    [INFO FLW-0988] Gathered 1017 event count cells (335 flops) in a 24.7 um block at (322.6, 217.1) um.
    [INFO FLW-0988] Gathered 345 register file cells (168 flops) in a 15.2 um block at (344.5, 221.9) um.

Setup after placement went from -607.8 ps to -0.9 ps (three endpoints on
crossing paths into the register file). A trial that put the blocks at the
north end of the west end zone instead left part of one count's increment
logic at the spine centre (-327.6 ps after placement) and was dropped.

Partition taps. The tree nets near a partition's clock pin gave arrivals in
steps of up to 240 ps, so a tap alone left the partitions -66.6 to +111.4 ps
off their target in a trial with the partition's views from after its
tree. A tap is now fed from the
latest tree net that is early enough, through delay buffers (BUFx2, about
25 ps each), and four rounds correct their number. Against the routed views
(insertion 214.9 ps, target 374.8 ps at SS)::

    partition_clock: final u_part0/clk_core 366.4 ps (-8.4 ps)
    partition_clock: final u_part3/clk_core 451.2 ps (+76.3 ps)
    partition_clock: final u_part4/clk_core 404.7 ps (+29.9 ps)

u_part3 has no earlier tree net within reach. After the tree the flop mean
is 589.7 ps at SS. Repair left setup at -32.8 ps (three endpoints at the
collector's step_ready) and hold at -16.0 ps (u_front.capture_data) after
6,275 hold buffers, against 3,696 and -4.9 ps in run 030. The collector's
two output gates stay 165 ps behind the flop mean after their taps, and
the collector's skid flops arrive up to 860 ps::

    446.49 setup skew  (u_collector.g_skid[3] ... stored[2] at 859.9 ps against u_part3/clk_core at 400.1 ps)

Global routing. A first global route, on a placement with the blocks at 50%
density and the partition's views from after its tree, had 1,003 overflow, 909 of it on one net::

    violation type: Horizontal congestion
        srcs: net:clknet_0__47736_
        comment: capacity:17 usage:200 overflow:183

This is the root net of a clock gate, four buffers inside 5 um, which the
tree builder gives double width and spacing. Clock nets that span under
50 um now keep default rules (389 nets). The rest of the overflow lay at
the gathered blocks, which were then spread to 30% density. On the final
placement the global route still ended with 295 overflow after 30 extra
iterations, 291 of it on M6 around x = 320 to 340 um across the spine,
that is over the gathered blocks::

    M6             1308590        225866           17.26%             5 /  0 / 291
    Total          9955058       1614908           16.22%             7 /  0 / 295
    [ERROR GRT-0116] Global routing finished with congestion.

With -allow_congestion, the stock step's incremental route after repair ran
for over 30 minutes and was stopped, and without repair its last
incremental route stopped on the same error. This run therefore routed
globally once with the overflow allowed and no repair after it
(make top-grt-congested at the time, now the top's global-route step,
flow/hzc_top/global_route_once.tcl) and went on to detailed routing with at most 20
iterations. That route ended with 201 overflow, 198 of it on M6::

    M6             1308590        220727           16.87%             5 /  0 / 198
    Total          9955058       1614908           16.22%             8 /  0 / 201

Without repair on its parasitics, setup read -662.6 ps and hold -45.1 ps at
global route. The worst path is an update link input, whose port buffer
drives 81 fF to its capture register::

    1   81.3  394.1   83.1 1196.9 ^ input406/Y (BUFx2_ASAP7_75t_L)
             1952.8  649.8 1846.7 ^ g_link[2].u_link.capture_data[6]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)

Not run on this placement: detailed routing to its end, the final report,
the GDS and the sign-off command.
