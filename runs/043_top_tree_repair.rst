.. ============================================================================
.. 043_top_tree_repair.rst : frozen top placed, tree repair stalled
.. ============================================================================

043 Frozen top placed, its tree repair stalled
===============================================

Run 043 takes the frozen top RTL (commit 47f49ea, 39,969 logic cells)
through synthesis, floorplan and placement with the partitions of run 041v,
on 8 threads. Placement pulled the gates that lay more than 100 um from
their nets back to them (67 and then 4 gates) and met setup within 12.6 ps
at SS on two endpoints (-13.3 ps in all). The run was stopped in the tree
step and continued as run 044, because the tree step's timing repair did
not converge in useful time and because the event count strip lay on
denser rows than in run 042 (below).

Tree step. The tree and its partition feeds came out as in run 042 (135
feeds, flop mean 584.7 ps at SS, partition pins within 14.8 ps of their
target). The repair then made 30 moves in 20 minutes, twice, and was
stopped both times::

       0* | ... | -151.640 |  -178175.2 |   -30675.7 |   1022 | u_collector.step_ready$_SDFF_PN0_/D
      30* | ... |  -49.407 |  -177608.4 |   -22478.7 |   1022 | maxima\[500\]$_DFF_P_/D

Run 042's repair had made 472 moves in about 150 s. The timer was read on
the tree step's database before repair (saved since then by the tree
step), on 2 threads.

The following table compares the timer's work on run 042's tree and run
043's tree before repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 042
     - Run 043
     - Run 043, no removal
   * - full timing update
     - 36.5 s
     - 166.3 s
     - 24.6 s
   * - path tags
     - 5.1 M
     - 17.9 M
     - 1.6 M
   * - clock records
     - 44,898
     - 45,322
     - 18
   * - worst setup slack at SS
     - not read
     - -151.6 ps
     - -175.9 ps

With clock reconvergence pessimism removal, every register's clock path
is kept apart, and the frozen maxima, which select among the 1,024 maxima
flops once per link and feed the result back to all of them, carry about
a thousand such paths on every net of the loop. A single resize updated
in 23 ms, but the repair's own update after each move took about 40 s.

The repair was tried on that database in three ways, each time on a
resumed session (the script was kept outside the repository and only its
figures are used here). The first resume lacked the tree step's M5 clock
wire setting and is void. With the removal off and the clock paths
underated for both setup and hold, setup read +5 ps in the repair and
-32.3 ps afterwards with sign-off's derates, and hold took 6,960 buffers
and still read -34.3 ps. The two timings were then compared endpoint by
endpoint on the unrepaired tree: without removal, hold reads up to 15 ps
worse where launch and capture share their branch (the early and late
slews differ from the clock port on, 337.8 against 349.8 ps at one common
buffer) and up to 57 ps better where they split early, so 6,552 endpoints
fell under the 6 ps margin against 892 with it, and a repair to that
timing would have left 523 of the 605 true misses. Setup differs less
(-133.1 ps without removal against -151.6 ps with it).

The tree step and the repair after global routing therefore repair setup
without the removal, clock paths underated and 40 ps more setup margin,
which took 336 s on run 043's tree (+15.8 ps on that timing), and hold
with the removal, which added about 28 buffers a minute there. Run 044
uses this.

Strip placement. Run 042's detailed routing spent two single-threaded
passes of 64 and 42 minutes on violations that all lay at two M5 strap
pairs inside the event count strip (62 of 69 markers after the 10th pass,
5_route_drc.rpt-10.rpt), where cells filled 74 to 75% after the tree and
hold repair against 37% for the spine's strap columns on average, with 17
to 19 pins per um2 against 8.7. In run 043 the other cells under the same
strip already filled 47% before gathering (39% in run 042). The gathering
now moves each strip up to 60 um along the spine to rows that other cells
fill at most 30%, or else to the emptiest place in reach; in run 044 the
event count strip moved 60 um east (26%) and the register file strip 30 um
west (49%).

Also made on this run's evidence, before its global route: partition
views with max_transition 160 ps on data inputs (flat timing of run 042),
and clock leaf buffers in the repair after global routing (register clock
slew of run 042). Nothing of run 043 was routed.
