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

![Routed partition, run 039](runs/hzc_part_final.png)

The design is **not signed off**. The partition (picture above) is routed
to GDS on its 46% outline with no routing violation (run 039). Its whole
sign-off run misses setup by 4.0 ps on two endpoints and hold by 6.8 ps on
seven port endpoints at FF, and passes every other check, gate-level
simulation, DRC, LVS and IR included. The top's first sign-off run (run 036,
two detailed-route passes only) failed in twelve groups; with its crossings,
reserved bits and partition scan inputs now listed in its configuration,
structure, equiv and rtl pass on that layout. The top was placed again with
its link registers in the spine and a lower density (run 038), and routed
to GDS with no router violation. A sign-off run of the groups that this
layout changes misses setup by 169.0 ps and hold by 16.5 ps, port-register
skew by 51.5 ps and the slew limit on 545 pins; structure, crossings and
routing pass. The RTL is not frozen.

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
| Partition setup at SS, routed | no violation | -4.0 ps, 2 endpoints (merged word to the coarse maximum tree); run 035: -21.3 ps from the single forward register | sign-off run, run 039 |
| Partition hold at SS and FF, routed | no violation | -6.8 ps (FF), 7 endpoints, req_data[3], req_valid and rst_n to their pin registers; SS passes | sign-off run, run 039 |
| Partition slew at SS | within the library limit | no pin over at any corner (run 035: 19 at SS) | sign-off run, run 039 |
| Partition DRC, LVS, IR (own level), gate-level simulation | clean, within 1%, pass | pass, pass, 0.52%, pass | sign-off run, run 039 |
| Partition port-register skew | within the command's limit | 29.5 ps (at most 46.9) | sign-off run, run 039 |
| SRAM clock ahead of the flops' mean | about 50 ps | 76 to 89 ps, with the buffer at the SRAMs' centre | runs 033 and 035 |
| Top setup at SS after placement | worst slack at least -47 ps | -143.2 ps on the walker-credit to prim_ready path at density 0.42 (run 036: +1.3 ps at 0.55) | run 038 |
| Top setup and hold at SS and FF after its tree | no violation | setup -119.3 ps, hold -21.9 ps after 4,325 hold buffers (run 036: -41.8 and -34.1 ps after 6,144); -12.1 and -8.2 ps on global-route parasitics | run 038 |
| Top setup and hold, SS and FF, routed | no violation | setup -169.0 ps at SS (308 endpoints, event counters, no repair after global routing), hold -16.5 ps at FF (193 endpoints, primitive capture registers) | sign-off run (subset), run 038 |
| Partition utilization at floorplan | 46% | 45.9% (45.7% after placement) | floorplan check, run 032 |
| Partition outline | 1.5:1 | 128.304 x 191.160 um die (runs up to 031: 123.984 x 184.950 um) | specification, section 10.1 |
| Top outline | about 1.4:1, channels at most 12 um | 596.754 x 424.710 um die (1.41), 10.4 um channels | specification, section 10.2 |
| SLVT share | at most 32% of cells | 9.1% (partition, placed), 9.3% (top, placed, run 024) | own check |
| ECO 1 reserve | at least 150 ps at SS | -107.1 ps on the worst field's write select with the ECO gate; bank read at least +142.0 ps and loop at least +163.2 ps through the compare (run 035: -32.4 ps) | make eco1-reserve, run 039 |
| Static IR drop, partition plus top | at most 3% | 2.34% VDD, 2.14% VSS (top 1.58% and 1.62%, partition 0.76% and 0.52%), placed, default activity, 50 um bump array, first outline | own check, run 023 |
| Port budgets 610, 420, 375 ps and 5 ns | met at sign-off | partition port budgets pass (run 039); top primitive inputs miss hold at FF by up to 16.5 ps (run 038) | sign-off runs, runs 039 and 038 |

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
`signoff run --early` on both levels, and the floorplan and scan target check
with its bad cases. CI runs it through `.ci/run`.

`make signoff` builds both levels to GDS, runs the sign-off command on each
level and then the project's own checks, each of which fails on a miss: a
scan shift simulation through every chain (`scan-shift`), a four-state reset
simulation (`xprop`), flat timing across the hierarchy (`flat-timing`), the
SLVT share (`slvt-share`), a clock skew and insertion report
(`clock-report`), the IR drop of partition plus top against a 50 um bump
array (`ir-sum`), the partition's timing reserve for ECO 1 (`eco1-reserve`)
and the floorplan checks. `make views` writes GDS, LEF, Liberty, netlist, SPEF and
SDC of both levels to build/views. Other targets: `make cases` regenerates
the bench cases, `make model` runs the Murphi models, and `part-STAGE` and
`top-STAGE` take each level through one stage (`synth`, `place`, `cts`,
`grt`, `route`, `final`, `gds`). The top is routed globally in one pass
without repair, since the installed router's incremental routes stopped on
it (runs 034 and 036).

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

- Partition timing (run 039): setup misses by 4.0 ps on two endpoints in
  the merge unit's coarse maximum tree, and hold by 6.8 ps at FF on seven
  port endpoints (req_data[3], req_valid, rst_n), where the port hold step
  gives a pin buffers only while its setup slack keeps 35 ps a buffer. A
  repair round on a routed database with a new detailed route (run 037)
  gained no slack and lost nine M2 wires in its GDS, and was dropped.
- ECO 1 reserve: -107.1 ps on the routed partition against 150 ps (run 039;
  -32.4 ps in run 035 on another placement), and the bank-read path through
  the compares keeps only 142.0 ps in one field.
- Top clock tree (run 038): the gates' taps keep their best round, but the
  later rounds do not converge (92.2 ps off the mean after the first, up to
  246.8 ps after the next), the primitive box registers' gated branch
  reaches 735 ps against a mean of 549 ps, and hold repair needed 4,325
  buffers. The east column's clock pins are 142 ps late for want of an
  early tree net near them; a longer tap reach and a buffered chain, each
  tried once, did worse. The east column needs its own branch, planned
  before the tree is built.
- Top placement (run 038, density 0.42): the walker's credit counters sit
  near the middle of the spine, and their path to prim_ready crosses it
  twice (-143.2 ps after placement, -12.1 ps on global-route parasitics).
  A copy at 0.55 placed with setup met (+3.7 ps after its tree), and the
  flow places at 0.55 again.
- Top routing: the stock global-route step stops in its incremental routes
  (GRT-0183), so the top is routed globally once, without repair, and
  nothing repairs the nets that change after it: run 038 read -12.1 ps
  setup on global-route parasitics and -169.0 ps at sign-off, with 545 slew
  pins. Detailed routing took 31 passes and 5 h 12 min on 8 threads.
- Top sign-off: run 038 (size, structure, crossings, routing, slack, clocks
  and electrical only) misses size (47,048 cells against 45,000), slack
  (-169.0 ps setup at SS on the event counters, -16.5 ps hold at FF on the
  primitive capture registers), clocks (port-register skew 98.4 ps with 179
  registers over, clock slew 112 ps at TT on 12 pins) and electrical (545
  slew pins, 1.035 ns worst). Run 036, the last top signed off in more
  groups, also failed macros (an earlier partition abstract) and lvs (its
  unfinished route); equiv and rtl pass on it with the present
  configuration. DRC of the top was stopped after 168 of 516 windows (78
  minutes) on run 036 and was not run on run 038.
- Flat timing across the routed levels (run 036) misses setup by 113.1 ps
  at SS (83.3 ps at an endpoint inside a partition) and hold by 22.0 ps at
  FF. The top has no views. The scan shift check (17 chains) and the
  four-state check pass on run 038's top after global routing, with the
  routed partition of run 035. The RTL is not frozen.
- Synthesis merges the top's per-partition reset copies into one flop, so
  two partitions share one reset driver; the specification's one copy per
  partition is not in the netlist.
- The power-up holdoff of the control crossing assumes that rst_reg_n falls
  no more than about 9 ns after rst_core_n at power-up.
- Surviving mutants judged equivalent under the specification: a line
  buffer valid bit stuck at 1 on a test hit, a dirty bit stuck at 1 in the
  miss sequence (extra store cycles after reset only), the coarse store's
  test serve stuck at 1 (unused extra reads), and a bank's SRAM enable reset
  value. The top case top_lower_fields covers each field and word source
  with two of the compare's eight bit groups, not all eight.
- Measured partition throughput with updates (710 tests per 1000 cycles with
  355 updates) is higher than the specification's coarse-store bound allows;
  the difference is not explained yet.
- The scan shift check passes every chain of both placed netlists in
  Verilator. An Icarus run of one earlier top netlist gave two unknown bits
  at the head of chain 15's output where Verilator passes; it is not
  explained.
- The top bench's runs take about 58 s in all, over the 40 s at which the
  sign-off command notes that gate-level and mutant runs slow down.
- Top cell count (51,415 after synthesis) is above the plan's 15,000
  (storage at the chosen depths), and the partition's 32,921 above 24,000.
- Misses stand in signoff/pending with their figures. ECO 1, ECO 2 and the
  release are not started.
