.. ============================================================================
.. 025_top_global_route.rst : top tree with routed partition views, routing
.. ============================================================================

025 Top tree against the routed partition and global routing
============================================================

Run 025 continued run 024's placement with the partition views written from
the routed partition (run 021), one corner per session. The tree stage
repaired setup only, and global routing assigned layers by resistance.
Figures are at SS.

Tree. The top's flops reach a mean clock arrival of 854.2 ps by the flow's
measure, with the partitions' clock pins at 518 to 615 ps and 158 to 276 ps
inside them. The top's own flops still spread from 899.8 to 1190.9 ps. The
latest are the update link flops at the south pins (upd2_credit,
upd3_credit and upd_link_up at about 1155 ps) and the counters (up to
1190.9 ps), the earliest some maxima and collector flops (about 900 ps).
Setup repair left nine endpoints, the worst the same counter carry as in
run 024 (-225.6 ps).

Global routing. The first pass overflowed, mostly horizontally in the spine
(x 320 to 480 um) and over the partitions, where no horizontal layer is
free, on nets between cells in different channels or in the end zones. The
router needed all 30 extra iterations and 42 minutes to clear it::

    congestion-5.rpt    106,370 overflow
    congestion-10.rpt    61,875
    congestion-15.rpt     9,470
    congestion-25.rpt     7,340
    final                     0   (M2 23.1%, M4 24.1%, M6 27.4% used)

A copy routed without the resistance-aware assignment overflowed too, so
that setting is not the cause.

Repair after global routing then stalled. Each repaired net reroutes
incrementally, and with the spine at its capacity the router searched for
congested neighbours after every net. The stack after 20 minutes without a
line of progress showed::

    grt::FastRouteCore::findNetsNearPosition
    grt::FastRouteCore::getCongestionNets
    grt::GlobalRouter::updateDirtyRoutes
    rsz::RepairDesign::repairNet

and the run was stopped there. The top was not detail-routed. The spine
(40 um, sized in the specification from about 900 crossing wires) also
holds 48,300 of the top's cells, and its horizontal tracks are the only
way between the channels, the end zones and the south pins. A taller spine,
fewer cells in the channels, and the clock and counter fixes of runs 022
and 024 are the inputs of the next top run.
