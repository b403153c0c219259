.. ============================================================================
.. 041_part_route.rst : partition with the ECO 1 reserve met
.. ============================================================================

041 Partition with the ECO 1 reserve met
========================================

Run 041 built the partition from synthesis with one RTL change and two flow
changes, taken from run 039's reports, and then fixed its last hold misses
by threshold swaps on the routed database.

Cause. On run 039 the ECO 1 gate into field 13's write select had -107.1 ps
against the 150 ps that the specification reserves. The latest arrival at
below[13] did not come from the banks but from the merge stage's new-value
register, which drove about 176 loads a bit through five buffers::

    u_merge.merge_op[24]$_DFF_P_ (SDFHx4_ASAP7_75t_R)   410.8
    place5048/Y (BUFx2_ASAP7_75t_L)                      663.0
    place5047/Y (BUFx2_ASAP7_75t_L)                      761.6
    ...
    u_merge.lower_fields[13]$_SDFF_PN0_/D               1073.4

The paths through the compares kept about 110 ps of setup slack to their
only endpoint, so no repair step had reason to speed them up. Seven port
endpoints missed hold at FF by up to 6.8 ps, because the port hold step
after global routing gave a pin SLVT buffers only while setup kept 35 ps
for each, and from global route to sign-off those paths lost about 7 ps of
hold and gained about 30 ps of setup (request_data[3]: +0.3 to -6.8 ps,
34.4 to 65.8 ps).

Changes:

- hzc_merge keeps a register copy of the new value for each field (16 x 16
  flops, kept), from which the field compares and its write select read.
  The partition bench, coverage and mutants pass on it.
- The floorplan writes a 600 ps cycle through the compare nets into the
  implementation SDC (flow/hzc_part/eco1_budget.tcl), so placement and
  repair speed the compares up. Sign-off and the views read the project
  SDC alone.
- The port hold step aims at 8 ps at FF and takes a buffer while setup
  keeps 50 ps (RVT) or 25 ps (SLVT) for it.

Flow. Synthesis to global routing took about 30 minutes on 6 threads.
After the tree and its repair setup was +15.3 ps (with the compare budget)
and hold -28.8 ps before the port step. Global routing ended with no
overflow, and repair on its parasitics left setup at +15.0 ps. Detailed
routing ended with no violation after five passes (12,009, 2,242, 1,705,
61, 0) in 1 h 35 min.

Sign-off of the routed partition (run 041 as routed). The whole run passed
27 groups, gate-level simulation, DRC, LVS and IR included. Setup passed at
every corner (+5.6 ps at SS, on upd_data[38]), and hold missed at FF by
0.7 ps on two endpoints::

    SIGNOFF FAIL hzc_part (not signed off): 27 passed; failed: record; open: slack
    fail hold/func/FF: -0.00072 ns (at least 0), rst_n to pmx_reply_valid$_SDFF_PN0_/D; 2 of 10305 endpoints miss

record failed because the figures had changed since run 039's record. The
ECO 1 reserve passed for the first time::

    eco1 reserve: minimum 204.3 ps (field 7, ECO gate), limit 150 ps  PASS

The compares now arrive 768 to 800 ps after the edge (1,042 to 1,082 ps on
run 039); the bank-read and loop paths through them keep at least 365.7 ps.

Threshold swaps. The LVT, RVT and SLVT flavours of a cell share one layout,
so moving a cell to a slower flavour fixes hold without another route. A
step between fill and the final report (flow/common/final_vt_swap.tcl)
extracts the routed partition, takes every endpoint under 3 ps of hold and,
on its path, moves the cell with the most setup slack one flavour slower,
in up to eight rounds, and writes the list that the final report applies
(apply_vt_swaps.tcl). The in-flow extraction read the rst_n path 10 ps worse
than sign-off (-10.4 against -0.7 ps). Three attempts:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Attempt
     - Swaps
     - Sign-off
   * - swaps in the final report's session, setup kept at 15 ps
     - 220
     - hold met; setup -3.5 ps at SS on rst_n to req_credit, whose input
       buffer had 34.2 ps of in-flow setup slack; LVS failed on 5 M2 wires
       missing from the GDS
   * - same, setup kept at 40 ps
     - 67
     - stopped for the LVS fault
   * - swaps chosen in a session of their own, applied by the final report
     - 67
     - every group passed but the pending row that slack no longer needed

The LVS fault was the one that stopped run 037: a DEF written after
extraction in the same session lost nearly all its patch shapes (66,649
RECT lines to 214), and the GDS is streamed from that DEF. With the swaps
chosen in their own session, the final report writes the DEF as the stock
step does. The last sign-off run of the swapped partition passed lock,
design, bench, coverage, mutants, gatesim, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, IR (0.52%), drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and goals, and wrote its figures to runs/signoff.csv::

    FAIL  slack        36 of 37 items passed, 866 s
            fail pending/*: nothing fails under the pending row hzc_part:slack: remove the row
    SIGNOFF FAIL hzc_part (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row was removed, and with the ECO 1 reserve met its row went too. The
whole run was repeated on the same database with the row gone (5 jobs,
27 min) and gave the partition's first pass::

    SIGNOFF PASS hzc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +5.6 ps at SS, hold +2.3 ps at FF, port-register skew 31.3 ps,
clock-pin slew 21.4 ps at TT and IR drop 0.52% (SRAM power from the
configuration, an estimate). The ECO 1 reserve, scan shift (2 chains,
2,263 flops in the longest) and the four-state run pass on the swapped
database as well. The partition's views for the top come from it, one
corner per session; their LEF equals run 041's.
