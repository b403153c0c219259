# Chertan-HZC

Chertan-HZC is the stereo hierarchical-Z cull block of an XR headset GPU, built
in ASAP7 for a 1.067 GHz core clock (0.937 ns). It takes one primitive per
cycle from setup, rejects primitives that lie behind everything drawn in both
eyes, and gives the rasterizer, for each 256 x 256 px super-tile a primitive
covers, the 16 x 16 px fine tiles that can still be visible in each eye. The
top, hzc_top, holds the early test against 64 super-tile maxima, the tile
walker, the update router, the result collector and the register file. The
partition, hzc_part, holds a quarter of one eye's depth store in four 64x256
banks and one 128x64 coarse store, and is placed eight times.

![Routed top with its eight partitions, run 042](runs/hzc_top_final.png)

The design is **not signed off**: the partition and ECO 1 are, the top and
ECO 2 are not. The partition's SDCs derate the SRAMs' setup and hold checks
to 55 ps and time scan_en in shift (commit 660faf2). Rebuilt with them from
an empty build folder and routed with no violation, the partition gives
`SIGNOFF PASS hzc_part` with +1.6 ps setup at SS and +3.4 ps hold at FF
(run 049). ECO 1 runs as a script on that routed partition, adds 80 cells,
removes 64, moves none and routes every signal net again from its guide,
with no violation, and gives `SIGNOFF PASS hzc_part_eco1` with +3.9 ps
setup and +0.6 ps hold (run 053).

The top (picture above) was routed to GDS with earlier partitions in run
042, whose sign-off run met setup at every corner and missed hold by up to
6.0 ps at FF, clock slew at TT on 22 pins and signal slew on 222 pins. Run
042's layout is of the previous top RTL (commit 14388f1). The frozen top
RTL overflowed at global routing in the spine, where the super-tile maxima
table's wires ran beside the partition requests (run 051). The table and
the early test now stand in a wider west end zone, and the frozen top is
placed, through its tree and routed globally twice with no overflow, at
-9.3 ps setup and -30.0 ps hold on the router's estimates (run 052). It
has not been routed in detail or signed off, so the top's pending rows,
keyed by the items that failed, still carry run 042's figures, and the
top's shift constraints with scan_en timed have been run only in the early
check. ECO 2 (22 cells) has been tried on placed and routed copies of
earlier tops (run 046) and waits for the routed frozen top.

The RTL of both levels is frozen (specification, section 17): the
partition at commit 5ec5f41 with its 128.304 x 191.160 um outline, the top
at commit 47f49ea. The top's outline, 616.626 x 429.300 um, was widened
after the freeze and before the first layout of its frozen RTL (run 052).

## Targets and measured results

The table gives each target of the requirements against the latest
measurement, with the run or check that made it. Runs are recorded in
[runs/](runs/runs.csv). Bench figures come from `signoff run --only bench`
on the commit that carries them; figures through macros rest on the SRAMs'
typical-only views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Primitives per 1000 cycles, one super-tile each | at least 990 | 1000.0 | top bench, workload |
| Super-tile steps per view per 1000 cycles | at least 990 | 1000.0 | top bench, workload |
| Latency, primitive in to first result | at most 13 cycles | 11 | top bench, workload |
| Steps per 1000 cycles, all update links busy | reported | 259.7 | top bench, workload |
| Partition tests per 1000 cycles, no updates | at least 990 | 998 | partition bench, throughput |
| Coverage, lines and branches | at least 90% | 100% and 100% (partition), 100% and 100% (top, scan reset arm excluded) | signoff coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | pass on both levels; survivors listed under open items | signoff mutants |
| Partition setup at SS, routed | no violation | +1.6 ps with the SRAM checks at 55 ps (run 041v: +5.6 ps with 50 ps) | sign-off run, run 049 |
| Partition hold at SS and FF, routed | no violation | +3.4 ps at FF after 31 threshold swaps (run 041v: +2.3 ps with 50 ps SRAM checks) | sign-off run, run 049 |
| SRAM input hold, derated by 10% | 55 ps check met at FF | +19.3 ps at the worst of 1,129 inputs | own sta session on the final SPEF, run 049 |
| scan_en in shift, partition | setup and hold met at SS and FF | hold +27.6 ps and setup 8.7 ns at FF | sign-off run (shift) and own sta session, run 049 |
| Partition slew at SS | within the library limit | no pin over at any corner (run 035: 19 at SS) | sign-off run, run 049 |
| Partition DRC, LVS, IR (own level), gate-level simulation | clean, within 1%, pass | pass, pass, 0.52%, pass | sign-off run, run 049 |
| Partition port-register skew | within the command's limit | 24.3 ps (at most 46.9) | sign-off run, run 049 |
| Top port-register skew and clock slew | within the command's limits, clock slew 60 ps at TT | skew within the limit at every corner (run 038: 98.4 ps against 46.9); clock slew 124.2 ps at TT on 22 of 11,212 clock pins (regclk, register file) | sign-off run, run 042 |
| SRAM clock ahead of the flops' mean | about 50 ps | 76 to 89 ps, with the buffer at the SRAMs' centre | runs 033 and 035 |
| Top setup at SS after placement | worst slack at least -47 ps | 0.0 ps, no endpoint missed, at density 0.55 (run 038: -143.2 ps at 0.42) | run 042 |
| Top setup and hold at SS and FF after its tree | no violation | setup +5.2 ps, hold -6.1 ps after 1,906 hold buffers (run 038: -119.3 and -21.9 ps after 4,325); after repair on global-route estimates and a second global route -10.2 ps setup (result outputs), +5.5 ps hold | run 042 |
| Top setup and hold, SS and FF, routed | no violation | run 042: +5.6 ps setup and +8.1 ps hold at SS on the final report's extraction after 155 threshold swaps, sign-off not finished; run 038 at sign-off: setup -169.0 ps at SS, hold -16.5 ps at FF | final report, run 042; sign-off run, run 038 |
| Top size after synthesis | at most 45,000 logic cells (buffers and ties aside) | 39,969 (was 47,048 in runs up to 042) | Yosys statistics, commit 47f49ea |
| Partition utilization at floorplan | 46% | 45.9% (45.7% after placement) | floorplan check, run 032 |
| Partition outline | 1.5:1 | 128.304 x 191.160 um die (runs up to 031: 123.984 x 184.950 um) | specification, section 10.1 |
| Top outline | about 1.4:1, channels at most 12 um | 616.626 x 429.300 um die (1.44), 10.4 um channels (runs up to 051: 596.754 x 424.710 um) | specification, section 10.2 |
| SLVT share | at most 32% of cells | 9.1% (partition, placed), 9.3% (top, placed, run 024) | own check |
| ECO 1 reserve | at least 150 ps at SS | +204.3 ps on the worst field's write select with the ECO gate; bank read and loop at least +365.7 ps through the compare (run 039: -107.1 ps) | make eco1-reserve, run 041 |
| Static IR drop, partition plus top | at most 3% | 1.50% VDD, 1.51% VSS (top 1.03% and 1.03%, partition 0.47% and 0.47%) with the top testbench's workload activity over 8,192 cycles, set at the flops and propagated between them; the timer's default activity had read 3.14% and 3.67% | own check (make ir-sum), runs 042 and 041v |
| ECO 1 size | at most 150 cells added, 500 moved | 80 added, 64 removed, none moved | sign-off frozen check, run 053 |
| ECO 2 size | at most 150 cells added, 500 moved | 22 added, none moved, on a placed copy of run 044 | sign-off frozen check, run 046 |
| Port budgets 610, 420, 375 ps and 5 ns | met at sign-off | partition port budgets pass (run 049); top primitive inputs miss hold at FF by up to 16.5 ps (run 038) | sign-off runs, runs 041v and 038 |

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
`SIGNOFF PASS` counts as signed off. It also needs OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and Python 3. `make model` needs Debian's `rumur`.

## Use

`make test` is the test command. It runs the reference model's unit tests,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
partition flow through placement with its own checks (no unconstrained
endpoint, no constraint that matches nothing, legal macros, connected
supplies), the partition's timing views and the top's synthesis,
`signoff run --early` on both levels, the floorplan and scan target check
with its bad cases, and `exception-paths`, which finds a timed path for each
set_max_delay through a port in the top's shift SDC and fails on its bad
case. CI runs it through `.ci/run`.

`make signoff` builds both levels to GDS, runs the sign-off command on each
level and then the project's own checks, each of which fails on a miss: a
scan shift simulation through every chain (`scan-shift`), a four-state reset
simulation (`xprop`), flat timing across the hierarchy (`flat-timing`), the
SLVT share (`slvt-share`), a clock skew and insertion report
(`clock-report`), the IR drop of partition plus top against a 50 um bump
array under the top testbench's workload activity (`ir-sum`), the partition's timing reserve for ECO 1 (`eco1-reserve`)
and the floorplan checks. `make views` writes GDS, LEF, Liberty, netlist, SPEF and
SDC of both levels to build/views. Other targets: `make cases` regenerates
the bench cases, `make model` runs the Murphi models, and `part-STAGE` and
`top-STAGE` take each level through one stage (`synth`, `place`, `cts`,
`grt`, `route`, `final`, `gds`). The top is routed globally, repaired on
those estimates and routed globally again, since the installed router's
incremental routes stopped on it (runs 034, 036 and 040). The partition's
last hold misses are fixed by threshold swaps chosen on the routed database
before its final report.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, shared wrappers in rtl/common, partition in rtl/part, top in rtl/top |
| tb/ | top and partition benches, scan shift and four-state benches, SRAM behavioural models |
| model/ | Python reference model and case generator |
| formal/murphi/ | message and pipeline models |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configurations and Tcl hooks by level, Make fragments of the own checks |
| scripts/ | floorplan, scan, four-state, flat timing, SLVT, clock and IR checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, model checking |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | generated bench cases and the own checks' good and bad cases |

## Open items

- Top layout: run 042 (previous top RTL) is routed to GDS and its
  sign-off run is complete. The scan shift (17 chains) and four-state
  checks pass on it and its LEF and Liberty views (one corner per session)
  were written. The frozen top RTL was placed in run 043, whose tree
  repair stalled on the timer's reconvergence path tags (run 043 record),
  and was taken through its tree in run 044 with the changes made for run
  042's misses: partition views with an input slew limit, the buffered
  test_mode net, clock leaf buffers for the register clock, outlying gates
  pulled back, 18 ps of hold margin after global routing, the gathered
  strips moved to emptier rows, and hold mended by a delay cell at each
  failing endpoint. Its build folder was lost before global routing, and
  run 047 rebuilds it from the committed flow (placed -26.0 ps, tree -28.5
  ps setup and +3.0 ps hold after 1,323 delay cells). Its global route had
  not removed its overflow after 29 extra congestion iterations when it was
  cut off. Run 051 found the overflow in the spine between the first two
  partition columns, where about 1,900 nets cross, half of them from the
  super-tile maxima table. Run 052 moves the table and the early test
  into a box in a west end zone widened to 45 um, with the spine at 45 um
  (die 616.626 x 429.300 um): global routing then ends with no overflow
  twice, at -9.3 ps setup and -30.0 ps hold on its estimates after 7,070
  hold delay cells, whose number has not been explained, and 37 slew
  pins. Its detailed route was stopped after two passes (41,462, then
  14,532 violations, 1 h 28 min on 14 threads), so it has no routed
  database. Detailed routing of the top took 4 h 47 min on 14 threads in
  run 042.
- The top's timing repair after the tree and after global routing runs
  setup without reconvergence removal and with 40 ps more margin, which
  over-repairs paths whose launch and capture share their clock branch.
  The resizer's hold repair churned for hours on the frozen top (run 044),
  so hold is mended by an HB delay cell at each failing endpoint, sized to
  keep the setup margin.
- Top sign-off (run 042): slack (hold -6.0 ps at FF on 41 endpoints),
  clocks (clock slew 124.2 ps at TT on 22 regclk pins) and electrical (222
  slew pins at SS: the unbuffered test_mode net and repeater chains to the
  register read select, which placement left in the end zones' corners)
  miss, and size stays open for its RTL (47,048 cells). The causes and the
  flow changes made for them are in signoff/pending and the run record.
- A repair round on a routed database costs a full detailed route with the
  installed router, which routes every net again in a new session (runs
  037 and 040), so the top is repaired after global routing instead.
- Flat timing across run 042's top and run 041v's partitions misses setup
  by 224.3 ps at SS on partition request inputs, whose pins the top left
  at up to 1,464 ps of slew because the partition views had no input slew
  limit (they now carry 160 ps), and hold by 11.1 ps at FF in the top. The
  scan shift and four-state checks pass on run 042's top and on run 041's
  partition.
- The own IR sum takes its activity from the top testbench's workload at
  RTL (make ir-activity, a Verilator build of about 15 minutes). The
  activity is set at flops, clock gates, macro outputs and ports and
  propagated by the timer in between, and the window is all busy traffic,
  so the top's cells draw 19.8 mW there against 9.8 mW over the sign-off
  run's whole workload. The timer's default activity had read 3.14% and
  3.67% on the same layouts.
- The power-up holdoff of the control crossing assumes that rst_reg_n falls
  no more than about 9 ns after rst_core_n at power-up.
- Surviving mutants judged equivalent under the specification: a line
  buffer valid bit stuck at 1 on a test hit, a dirty bit stuck at 1 in the
  miss sequence (extra store cycles after reset only), the coarse store's
  test serve stuck at 1 (unused extra reads), and a bank's SRAM enable reset
  value. The top case top_lower_fields covers each field and word source
  with two of the compare's eight bit groups, not all eight.
- The top bench's raise_links run now raises every super-tile on each link
  with values that clear each bit in turn and probes the settled maxima,
  since a mutant of the rebuilt maxima (bit 13 of a link write into entry
  48 stuck at 1) had survived; the mutant group then caught it (30 of 30).
  The run took 6 s longer.
- The partition bench's throughput run had counted updates past its
  window (999 instead of 765), which made tests and updates seem to exceed
  the coarse unit's one operation per cycle. Counted over the window it gives
  710 tests and 271 updates per 1000 cycles (specification, section 7).
- The scan shift check passes every chain of both placed netlists in
  Verilator. An Icarus run of one earlier top netlist gave two unknown bits
  at the head of chain 15's output where Verilator passes; it is not
  explained.
- The top bench's runs take 71 to 82 s in all, over the 40 s at which the
  sign-off command notes that gate-level and mutant runs slow down.
- Top cell count (44,017 after synthesis, 39,969 without buffers and ties)
  is above the hand-off sheet's estimate of 15,000 (storage at the depths
  that the interfaces and credit loops fix, specification section 10.2),
  and the partition's 32,921 above 24,000.
- ECO 1 routes every signal net again from its guide (run 053), about 1 h
  36 min on 10 threads, where the routes that kept untouched wires stopped
  on DRT-1231 (run 050) or left spacing violations against held wires
  (run 048). Every clock net is routed again too, so the tree's wires are
  new and the port-register skew reads 44.1 ps against 24.3 ps before the
  ECO, within the command's limit. Hold at FF keeps 0.6 ps.
- ECO 2 (run 046): the script, the patched bench (which passes, with
  coverage and mutants, on the patched RTL and fails on the frozen RTL) and
  the equivalence and frozen checks on a placed copy of run 044 are done;
  the ECO on the routed frozen top, its GDS and its sign-off wait for that
  top.
- The top's shift SDC times scan_en against core and against regclk with
  its 5 ns budget, so each launch also reaches the other clock's registers.
  Those pairs are bounded at the 10 ns shift period, which breaks the
  sign-off limit of 0.937 ns on any set_max_delay, taken from the
  functional core period. A bound of 0.937 ns cannot hold a 5 ns input
  delay, and false paths there leave the pairs unbounded, which the
  constrained check fails. The item stands in signoff/pending. The sign-off
  command also reports these two exceptions as matching no path, although
  its constrained check passes only with them and sta finds their paths;
  that row starts with 'tool:', and `make exception-paths` stands in.
- Misses stand in signoff/pending with their figures. The release is not
  started.
