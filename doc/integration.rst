.. ============================================================================
.. integration.rst : clocks, resets, scan, views and pins
.. ============================================================================

=============================
Chertan-HZC integration notes
=============================

1 Block
=======

Chertan-HZC is delivered as the hard block hzc_top, which contains eight
copies of the hardened partition hzc_part and 40 SRAM macros. It has one
supply domain. Its die of 616.626 x 429.300 um is derived in Chertan-HZC
specification, section 10.2, and its ports and their rules are specified in
Chertan-HZC interface. The partition die is 128.304 x 191.160 um.

2 Clocks
========

The block takes the two clocks listed below. Uncertainty is the same in both
modes.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 14 16 28

   * - Clock
     - Port
     - func period
     - shift period
     - Uncertainty
     - Relation
   * - core
     - clk_core
     - 0.937 ns
     - 10 ns
     - 28 ps setup, 8 ps hold
     - runs all but the register file
   * - regclk
     - clk_reg
     - 10 ns
     - 10 ns
     - 28 ps setup, 8 ps hold
     - asynchronous to core

The block is timed for setup and hold at SS (0.63 V, 100 C) and for hold at
FF as well. Both clocks must run while a reset is asserted, because all flops
reset synchronously. The port budgets are derived in Chertan-HZC
specification, section 12.1.

3 Resets
========

Each reset input is active low and asynchronous, and is synchronized in its
own domain for assertion and release. The minimum lengths are given below.

.. list-table::
   :header-rows: 1
   :widths: 18 14 24 44

   * - Reset
     - Domain
     - Minimum low
     - Clears
   * - rst_core_n
     - core
     - 8 core cycles
     - the top's core logic, the partitions and the link credits
   * - rst_reg_n
     - regclk
     - 4 regclk cycles
     - the register file and reg_ack

A reset pulse keeps its length through the synchronizer and the reset
pipeline, less the one edge that a fall inside the setup window can lose.
Each reset flop needs one edge with its reset asserted, so two cycles would
reach them all. The core minimum leaves six edges over that. The snapshot
crossing does not rely on the core reset's length, because the core waits
after its reset instead (Chertan-HZC specification, section 8.3). The
register minimum of 40 ns is far longer than the three core cycles in which
the core can still capture a control word after the register side's request
falls. A shorter pulse on either input is not allowed.

The resets may be asserted and released in any order and may overlap. While
test_mode is high the raw reset inputs drive the logic in place of the
synchronizers.

4 Update link bring-up
======================

The backend brings up its four update links with upd_link_up, in the steps
below. The credit rules are those of Chertan-HZC interface, section 6.2.

#. While upd_link_up is low, the backend sends nothing and holds its credit
   count at 0 on all links. upd_link_up falls early in each core reset.
#. After a core reset the block raises upd_link_up once it has its control
   word and its partitions are ready.
#. The block then returns the initial credits on each link, and the backend
   sends with them.

A core reset alone therefore leaves no stale credit at the backend. To keep a
link at one update per cycle, the backend must send with a returned credit
no later than four cycles after its pulse (Chertan-HZC specification,
section 6).

5 Register port
===============

The register port is synchronous to clk_reg, with 5 ns of the 10 ns period
outside the block. The requester follows the four-phase protocol of
Chertan-HZC interface, section 7.1, and must not assume a fixed latency.

6 Scan
======

The block has 17 scan chains. Chains 0 to 15 are on clk_core and chain 16 on
clk_reg. Each core chain runs through a segment of the top and then through one
of the two chains of a partition. Shift runs both clocks at 10 ns with scan_en
high, and test_mode high holds the resets under the control of the raw reset
inputs. The SRAMs are disabled and the clock gates are open while scan_en is
high. The scan flops have only an inverting output, so shift data inverts at
each flop. Each partition chain holds about 2,065 flops. The stitched chain
lengths are to be measured. In func mode scan_en and test_mode must be held
at 0. The shift SDC leaves scan_en free and gives it 5 ns of the shift period
outside the block against each clock, so its paths to every SE pin and clock
gate are timed for setup and hold.

7 Hand-off views
================

The views below are delivered for each level (hzc_part and hzc_top) and each
revision (base, ECO 1 and ECO 2). Figures that rest on the typical-only SRAM
views are estimates. ``make views`` builds them from a clean checkout into
build/views.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the routed layout
   * - LEF
     - the abstract with pins and obstructions
   * - Liberty
     - timing models at SS, TT and FF, each written in a session of its own
       from the SDC without its driving cell. Each data input carries
       max_transition 160 ps, because its setup and hold values are single
       figures taken at an ideal input edge.
   * - netlist
     - the gate-level Verilog with the stitched scan chains
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for the func and shift modes

8 Pin order
===========

The top's pins lie on the edges given below. Groups are listed from south to
north on the west and east edges and from west to east on the north and south
edges, with bit 0 first in each bus. The west and east pins are on M4, the
north and south pins on M5.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - west
     - scan_in and scan_out (20 to 80 um), prim_data bits 0 to 95, then
       prim_valid, prim_ready, clk_core, clk_reg, rst_core_n, rst_reg_n,
       scan_en and test_mode within 6 um of the spine centre, then prim_data
       bits 96 to 191 (to 85 um below the north edge)
   * - east
     - res_mask1 and res_accept1, then res_tag, res_valid and res_ready
       within 12 um of the spine centre, then res_accept0 and res_mask0
   * - south
     - upd0, upd1, upd2 and upd3 (valid, data, credit each) and upd_link_up,
       in three equal groups at the mouths of the channels between u_part4
       and u_part5, u_part5 and u_part6, and u_part6 and u_part7
   * - north
     - reg_req, reg_write, reg_addr, reg_wdata, reg_ack and reg_rdata at the
       mouth of the centre channel, between u_part1 and u_part2

All 209 signal pins of the partition lie on its spine edge on M5. The groups
are given below from west to east in R0, as fractions of the die width. The
south row is mirrored in y (MX), which keeps this order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Span
     - Pins
   * - 0 to 3%
     - scan_in[0], scan_out[0]
   * - 3 to 36%
     - req_valid, req_data, req_credit
   * - 36 to 42%
     - req_part_index, rst_n, clk_core, scan_en, test_mode
   * - 42 to 62%
     - upd_valid, upd_data, upd_credit
   * - 62 to 70%
     - pmx_reply_valid, pmx_reply_max, pmx_lower_valid, pmx_lower_tile
   * - 70 to 97%
     - rsp_credit, rsp_valid, rsp_data
   * - 97 to 100%
     - scan_in[1], scan_out[1]

Chain 0 of the partition covers its west half and chain 1 its east half.

9 Power
=======

The block has one supply pair (VDD, VSS). The top carries power on M8 and M9,
fed from bump sites over the block, and each partition has its supply pins on
M6. The static IR drop of 3% per rail is shared as 1% inside the partitions
and 2% in the top (Chertan-HZC specification, section 14). The M8 and M9
straps are 1.6 um wide at 6.25 um a net. The IR check and the sign-off
configuration assume bumps at 50 um per rail, with the VSS array offset by
half a pitch from the VDD array, each bump a 16 um pad over the crossings of
its own net's straps. The chip's bump map is to be agreed with chip
integration, and the sites are regenerated from the grid by the flow's bump
script. The block's power at the workload is to be measured.
