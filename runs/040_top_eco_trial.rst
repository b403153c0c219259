.. ============================================================================
.. 040_top_eco_trial.rst : repair round on the routed top, stopped
.. ============================================================================

040 Repair round on the routed top
==================================

Run 038's routed top missed setup by 169.0 ps and the slew limit on 545 pins
at sign-off, with no repair after global routing. Run 040 tried one repair
round on its routed database (5_route.odb, partitions of run 035) on 8
threads, to measure what repair on extracted wires gains and whether the
changed nets can be routed without a full detailed route. The round
extracted the database with the kit's rules, sized up the drivers of
register clock pins over 80 ps at SS, repaired slew, setup (5 ps margin)
and hold (6 ps margin), legalized only new and resized cells with every
other cell locked, and removed the wires of every net whose pins or cells
changed.

The extraction in the flow read the same worst paths as sign-off::

    eco_repair before
    worst slack max -169.0
    worst slack min -13.8
    tns max -6702.1
    eco_repair before: 545 slew and 0 capacitance violations

With the router's incremental mode started from the database's guides, the
repair stopped in its first setup pass::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net _13551_. The following pins are not covered: place13516/A .
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (86, 378) usage=65535 limit=3300

With the changed nets estimated from placement instead, the repair ran to
the end. The table gives the state before and after it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - Before
     - After repair
   * - Setup at SS (worst, total)
     - -169.0 ps, -6,702 ps
     - -123.4 ps, -1,543 ps
   * - Setup endpoints missed
     - 367
     - 22
   * - Hold (worst)
     - -13.8 ps
     - -3.6 ps
   * - Slew pins over at SS
     - 545
     - 145
   * - Register clock pins over 80 ps at SS
     - 11
     - two drivers sized up

The repair inserted 222 slew buffers and 42 hold buffers, removed 40
buffers and resized 121 cells, 472 cells in all, which touched 694 nets. The
22 setup endpoints left end at prim_ready, on the walker's credit counters
that placement put in the middle of the spine (run 038). The event-counter
path that set the sign-off figure was repaired by slew alone.

The changed nets were routed globally afresh and detailed routing started.
It routed every net again, as in run 037 on the partition::

    [INFO DRT-0184] Done with 301711 vertical wires in 21 frboxes and 230383 horizontal wires in 15 frboxes.
        Completing 10% with 232266 violations.

A full detailed route of the top took 5 h 12 min in run 038, so the round
was stopped there and no database was written. The result for the flow is
that the top must be repaired before detailed routing, on the global
router's estimates: the next top run repairs after a first global route,
with the changed nets estimated from placement and the estimates of every
other net read back from the router's SPEF, and then routes globally again
(flow/hzc_top/global_route_repair.tcl). Nothing from this run was signed
off.
