.. ============================================================================
.. 052_top_west_zone.rst : maxima table and early test in a wider west zone
.. ============================================================================

052 Maxima table and early test in a wider west zone
=====================================================

Run 051 found the frozen top's global-route overflow in the spine between
the first two partition columns, where the super-tile maxima table's 1,024
outputs and 256 link hit lines ran along the spine beside the partition
requests. The table reads only the links' raise words and the refresh
engine, and its outputs go to the early test, so both belong in the west
end zone next to the primitive capture, as the plan has it. Run 052 moves
them there after global placement (flow/hzc_top/maxima_table.tcl): the
table's flops, the logic that only they use and the early test's logic up
to its flops go into a box that fills the zone's width, centred on the
spine, at 40% density. The cells keep their order from global placement by
rank on each axis, with the spine's length turned into the box's height.

1 Trials at global routing
--------------------------

Each trial takes one global placement, applies the move or not, legalizes
and routes globally with three extra iterations and no repair or tree, on 2
threads. The first three used run 051's views of the placed partition and
the old outline. The fourth is the committed flow (make top-place on 4
threads, views of run 049's routed partition), taken from its 3_3_place_gp
database.

.. list-table::
   :header-rows: 1
   :widths: 44 18 14 12 12

   * - Trial
     - Box
     - Overflow
     - M3
     - M4
   * - no move, 25.272 um west zone
     - none
     - 186,633
     - 18,688
     - 78,819
   * - table only, 25.272 um zone
     - 22.0 x 180.7 um
     - 236,447
     - 40,387
     - 74,741
   * - table and early test, 25.272 um zone
     - 22.0 x 230.6 um
     - 361,900
     - 151,528
     - 32,844
   * - table and early test, 45.144 um zone, 44.820 um spine
     - 41.9 x 113.1 um
     - 1,534
     - 192
     - 0

In the 25 um zone the table alone left the early test's compares where
global placement had put them, at x = 100 to 250 um, so the maxima still ran
along the spine. With the early test moved too, horizontal overflow fell
(M4 from 78,819 to 32,844) but the box's own vertical wires overflowed M3,
M5 and M7 inside the 22 um zone. The committed outline widens the west zone
to 45.144 um and the spine to 44.820 um (die 616.626 x 429.300 um, 1.44:1),
which halves the box's height. Its global route ended with 1,534 overflow,
all of it in cells of capacity 0 over the partitions' edges::

    M2             1912496        380596           19.90%             1 /  0 / 1342
    M3             2437031        511819           21.00%             0 /  1 / 192
    M4             2100074        473186           22.53%             0 /  0 /  0
    Total         11566632       1893267           16.37%             1 /  1 / 1534

The grid grew by 16% with the outline, so the fourth trial's resources are
not those of the first three, and its views differ from theirs.

2 Placement
-----------

The move took 12,600 cells (1,478 flops, 3,175 early test cells, 1,896
um2). The floorplan picture runs/hzc_top_place.png (make top-place-report)
shows the new outline::

    [INFO FLW-0982] Moved 12600 maxima table and early test cells (1478 flops, 3175 early test cells, 1896 um2) into a 41.9 x 113.1 um box at (2.2, 158.1) um.

After the placement repair the worst path was -44.0 ps on 9 endpoints, and
after legalization -162.0 ps on the same endpoints, from a link's reset copy
(g_link[0].u_link.rst_n) to the event counts' synchronous reset. Its
buffer tree runs from the link at x = 365 um to the die's north-east corner
(x = 592, y = 418 um) and back to the counts at x = 248 um, with up to 407
ps of slew between repair buffers. The buffer in the corner stood there
before legalization, so the detour is the repair's. The table's own paths
met on placement estimates with little margin: link hit to maxima +1.3 ps,
refresh_max to maxima +3.7 ps, raise tile to link hit +1.9 ps.

3 Tree and global route
-----------------------

The tree (make top-cts, 8 threads, 37 min) hung the partition pins on 138
feeds at a pin target of 368.8 ps against a flop mean of 596.1 ps, and
its repair left setup at -54.3 ps and hold at -57.8 ps after 912 delay
cells, with 23 endpoints whose hold had no setup room.

The first try of make top-grt stopped after its first global route, in
the clock leaf split, on insert_buffer::

    [ERROR EST-0104] inconsistent parasitics state

The split had never run on a netlist that the clock-driver sizing just
before it had changed, while the parasitics came from the first route's
SPEF. The split now works on placement estimates
(flow/hzc_top/global_route_repair.tcl), and the second try ran through.
Both global routes ended with no overflow after their extra iterations.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - First route
     - Second route
   * - overflow
     - 0 (20 min 35 s)
     - 0 (17 min 4 s)
   * - setup at SS on estimates
     - -38.0 ps
     - -9.3 ps (TNS -41.4 ps)
   * - hold on estimates
     - -20.2 ps
     - -30.0 ps
   * - M2 and M4 usage
     -
     - 22.8% and 22.2%

Between them the repair upsized one clock driver, split one register
clock leaf net with two buffers, added 393 slew buffers and 17 setup
buffers, resized 1,245 cells (974 of them to another threshold flavour) and
mended hold with 7,070 delay cells at the 18 ps margin, 34 endpoints
having no setup room for them. 37 pins remain over the slew limit.

4 Review
--------

The outline and the move were reviewed against the requirements and the
specification by a reviewer with no part in them (specification, section
10.2, and the design review's rows T1 and T2). Its findings are kept
there.

5 Not done
----------

Detailed routing of this database ran on 14 threads for two passes and
was then stopped, with no routed database, because the session's time
was up. The first pass took 38 min and left 41,462 violations (10,443 of
them end-of-line keep-outs on M2), the second 50 min and 14,532. Run 038
had 29,696 and 7,835 after its first two, and run 042 needed 20 passes. The 7,070 hold delay cells are nearly eight
times what the tree step needed and have not been traced to their endpoints.
The rank map keeps each axis uniform but not both at once, and a test of
it on run 051's positions gave local densities up to 109% in bins of 5 x 6
um, which the legalizer spreads.
