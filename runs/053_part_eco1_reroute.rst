.. ============================================================================
.. 053_part_eco1_reroute.rst : ECO 1 with every signal net routed again
.. ============================================================================

053 ECO 1 with every signal net routed again
============================================

The routes of run 050 kept the wires of every untouched net, and the router
stopped on DRT-1231 in its third pass at untouched coarse-unit pins, four
times. The router's first pass had read 1,118 violations on a database that
its own route had left clean, 253 of them metal spacing on M1, where the
partition has no wire. That points at the kept wires' vias against the
access points that the router chose again, but the cause was not traced
further. The
script (flow/eco/eco1_part.tcl) now destroys the wires of every signal net
after the edit and keeps the supply wires and every net's guide, and the
changed nets get new guides from the incremental global route. The router
then works as in the partition's own route.

1 Route
-------

The edit is that of runs 048 and 050::

    eco1: 80 cells added, 64 removed
    eco1: 0 existing cells moved
    eco1: 37782 signal nets to route, 176 of them changed

On 10 threads the router went from 12,895 violations to none in eight
passes, in 1 h 36 min, with no DRT-1231 stop::

    [INFO DRT-0199]   Number of violations = 12895.
    [INFO DRT-0199]   Number of violations = 2357.
    [INFO DRT-0199]   Number of violations = 1841.
    [INFO DRT-0199]   Number of violations = 38.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    eco1: 0 nets break the antenna rules

The threshold swap step then made 11 swaps (one for setup, ten for hold),
and the final report and the GDS followed as for the base partition.

2 Sign-off
----------

The first whole sign-off run (signoff/hzc_part_eco1.toml) passed every
group but routing and DRC, which failed only because their pending rows no
longer had a miss under them, and record, which had no row yet. With the
three rows removed it was run again with --record. The table compares it
with the partition's own sign-off (run 049).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 049
     - Run 053
   * - setup at SS
     - +1.6 ps
     - +3.9 ps
   * - hold at FF
     - +3.4 ps
     - +0.6 ps
   * - port-register skew
     - 24.3 ps
     - 44.1 ps
   * - router violations
     - 0
     - 0
   * - cells added, removed, resized, moved
     -
     - 80, 64, 11, 0
   * - nets rerouted (frozen check)
     -
     - 18,003
   * - IR drop, own level
     - 0.52%
     - 0.52%

The frozen check passes with the macros, pins, pin order, outline, clock
tree and placement unchanged but for the 64 excepted gates. Every clock
net was routed again with the rest, so the tree's cells and connections
are those of the signed-off partition, but its wires are new, which is why
the port-register skew moved from 24.3 to 44.1 ps within the command's
limit.

3 Not done
----------

Hold at FF keeps only 0.6 ps. The held and the ordinary routes of runs 048
and 050 stay in the tree's history (commits 496b182 and 974052c).
