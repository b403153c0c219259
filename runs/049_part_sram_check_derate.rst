.. ============================================================================
.. 049_part_sram_check_derate.rst : partition with derated SRAM checks
.. ============================================================================

049 Partition with derated SRAM checks and a timed scan_en
==========================================================

The partition SDCs derated the fakeram7 cells with -cell_delay only. OpenSTA
applies that to delay arcs and not to setup and hold checks, so every SRAM
input had been judged against the library's 50 ps, without the 10% that
the specification gives the typical-only views. The shift SDC also held
scan_en at 1 by case analysis, so its paths to the SE pins and clock gates
were never timed. Commit 660faf2 adds -cell_check 1.10 early and late on the
fakeram7 cells in both partition SDCs and in flat timing, and leaves scan_en
free in shift with its 700 ps budget. Run 049 rebuilds the partition from an
empty build folder with these constraints (make part-gds, part-abstract, 12
threads, now the flow's default).

1 Flow
------

Synthesis to GDS took 2 h 06 min. The tree's hold repair found 2,817
endpoints under its margin, inserted 111 buffers and left hold at -14.1 ps,
and the repair after global routing reached +2.4 ps. Detailed routing ended
with no violation after eight passes in 1 h 28 min::

    13162 2478 1760 59 6 1 1 0

The threshold swap step read -17.2 ps setup (rsp_data[7]) and -7.9 ps hold
(scan_in[1] to an update entry's SI) on its own extraction and made 31
swaps (run 041v: 67). In an own sta session on the final database and its
SPEF at FF, the SRAM input hold check reads 55.0 ps and the worst of the
1,129 SRAM inputs keeps 19.3 ps::

    55.0  193.4   library hold time
          19.3   slack (MET)

In shift at FF, scan_en keeps 27.6 ps of hold at the request queue's SE pins
and 8.7 ns of setup.

2 Sign-off
----------

The whole sign-off run passed every group but record, which failed only on
the figures that the constraints move: one exception instead of two, since
shift no longer holds scan_en, and 25,454 timed endpoints instead of 20,799,
since shift now times the functional paths as well::

    fail exceptions: 1, recorded as 2 (within 0.02)
    fail timed_endpoints: 25454, recorded as 20799 (within 416)
    SIGNOFF FAIL hzc_part (not signed off): 28 passed; failed: record; ...

The run was repeated with --record, which writes runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item, routed partition at sign-off
     - Run 041v (50 ps SRAM checks)
     - Run 049 (55 ps)
   * - Setup at SS (func)
     - +5.6 ps
     - +1.6 ps (merged[237] to u_merge.group_max[50])
   * - Hold at FF (func and shift)
     - +2.3 ps
     - +3.4 ps
   * - Setup at SS (shift)
     - not recorded
     - +8,292 ps
   * - Threshold swaps
     - 67
     - 31
   * - Port-register skew (func, SS)
     - 31.3 ps
     - 24.3 ps
   * - First-pass router violations, passes, time
     - 12,009, 5, 1 h 35 min (6 threads)
     - 13,162, 8, 1 h 28 min (12 threads)
   * - IR drop (own level)
     - 0.52%
     - 0.52%

Figures through the SRAMs rest on their typical-only views and are
estimates. The partition's views for the top were written from this
database, one corner per session. The
partition's picture (runs/hzc_part_final.png) was drawn from it by make
part-final-report.
