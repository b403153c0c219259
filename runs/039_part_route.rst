.. ============================================================================
.. 039_part_route.rst : partition with per-field forward selects
.. ============================================================================

039 Partition with per-field forward selects
============================================

Run 039 built the partition from synthesis with one RTL change and one flow
change, both taken from the sign-off run of run 035.

Cause. The four worst setup paths of run 035 (-21.3 ps) started at the
bank-0 forward-select register, which drove all 256 select bits of the
compare lanes, 149 loads through two BUFx10, on to response bits::

    u_bank0.compare_forward$_DFF_P_/QN to rsp_data[1]$_SDFF_PP0_/D   -0.021345 ns

Nineteen pins were up to 7 ps over the 320 ps slew limit at SS after
extraction, on nets that slew repair with a 10% margin on global-route
parasitics had left inside the limit.

Changes:

- hzc_bank registers the forward select once per field (16 copies per bank),
  each in an always_ff with the keep attribute so that synthesis keeps them
  apart; the netlist holds 64 copies. The partition and top benches,
  coverage and mutants pass on the change (signoff --only
  lock,design,bench,coverage,mutants on each level).
- SLEW_MARGIN 10 to 20 (commit 35ed5ab).

Flow. Floorplan, placement and tree took 12 minutes on 6 threads. After
placement setup had no violation; after the tree and its repair setup was
+17.7 ps and hold -21.4 ps (146 hold buffers; run 033: +21.0 and -10.4 ps).
Global routing with the stock 30 congestion iterations stopped with 28
overflow, 17 of them on M6::

    M6              398076         34895            8.77%             1 /  0 / 17
    Total          2480279        546596           22.04%             5 /  2 / 28
    [ERROR GRT-0116] Global routing finished with congestion.

With 100 iterations it reached no overflow after 48 (commit 290e498), and
repair on its parasitics left setup at +15.3 ps and hold at -5.7 ps after the
port hold step. Detailed routing on 6 threads went from 12,500 violations
after the first pass to 2,417 after the second.
The route ended with no violation after seven passes in 2 h 6 min. Fill,
the final report and the GDS followed.

Sign-off. The whole run (signoff run signoff/hzc_part.toml --record) passes
26 groups, gate-level simulation, DRC, LVS and IR included::

    SIGNOFF FAIL hzc_part (not signed off): 26 passed; failed: electrical; open: slack

electrical failed only because its pending row had nothing left to cover,
and the row was removed. Slack stays open on setup at SS in the merge unit's
coarse maximum tree and on hold at FF at three ports::

    setup/func/SS: -0.003985 ns, merged[73]$_DFF_P_/QN to u_merge.group_max[29]$_DFF_P_/D; 2 of 9825 endpoints miss
    hold/func/FF:  -0.006761 ns, req_data[3] to request_data[3]$_DFF_P_/D; 7 of 9825 endpoints miss

The port hold step gives a pin buffers only while its setup slack at SS
keeps 35 ps for each, and req_data[3], req_valid and rst_n had less.

The table compares the sign-off figures with run 035.

=============================  ====================  ====================
Figure                         Run 035               Run 039
=============================  ====================  ====================
Setup at SS                    -21.3 ps, 4 endpoints -4.0 ps, 2 endpoints
Hold at FF                     -4.2 ps, 3 endpoints  -6.8 ps, 7 endpoints
Slew pins over at SS / FF      19 / 43               0 / 0
Port-register skew at SS       34.2 ps               29.5 ps
Detailed route                 8 passes, 1 h 45 min  7 passes, 2 h 6 min
=============================  ====================  ====================

The project's own checks on this database: the scan shift simulation (2
chains, longest 2,143 flops) and the four-state reset run pass. The ECO 1
reserve fails at -107.1 ps in field 13 (run 035: -32.4 ps in field 10), and
the bank-read path through the compares keeps only 142.0 ps in field 3,
under the 150 ps that the specification asks::

    field       bank       loop  below arr select req  load fF  span um    gate        eco  select driver
       13      277.7      336.3     1060.1     1043.1      9.8      7.2    90.0     -107.1  _38480_/Y (NAND2x1_ASAP7_75t_SL, named)
    eco1 reserve: minimum -107.1 ps (field 13, ECO gate), limit 150 ps  FAIL

The new placement put the field compares later (980 to 1080 ps after the
edge) than run 035's, which reused run 033's placement.

Not run on this database: the top with this partition (the top of run 038
was floorplanned with run 035's abstract, whose LEF differs from this one on
the implant layers). Its timing views were written, one corner a session,
for the next top run.
