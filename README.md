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

![Routed partition, run 035](runs/hzc_part_final.png)

The design is **not signed off**. The partition (picture above) is routed
to GDS on its 46% outline with no routing violation (run 035). Its whole
sign-off run misses setup by 21.3 ps on four endpoints, hold by 4.2 ps on
three, and the slew limit on 19 pins by up to 7 ps at SS, and passes every
other check, gate-level simulation, DRC and LVS included. The top is placed
with setup met, routed globally with no overflow, and detail-routed for two
passes only, to a first GDS with 7,835 routing violations (run 036). Its
first sign-off run (all groups but drc, bench, coverage and mutants) fails
in twelve groups, listed under open items; gate-level simulation, IR, power
and the SDC checks pass. The RTL is not frozen.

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
| Partition setup at SS, routed | no violation | -21.3 ps, 4 endpoints (bank-0 forward register, 149 loads, to response bits); best -3.7 ps (run 033) | sign-off run, run 035 |
| Partition hold at SS and FF, routed | no violation | -4.2 ps (FF), 3 endpoints, req_data[6], req_valid and scan_in[1] | sign-off run, run 035 |
| Partition slew at SS | within the library limit | 19 pins over 320 ps at SS (worst 327 ps), 43 at FF (worst 348 ps), on data nets | sign-off run, run 035 |
| Partition DRC, LVS, IR (own level), gate-level simulation | clean, within 1%, pass | pass, pass, pass, pass | sign-off run, run 035 |
| Partition port-register skew | within the command's limit | 34.2 ps (at most 46.9) | sign-off run, run 035 |
| SRAM clock ahead of the flops' mean | about 50 ps | 76 to 89 ps, with the buffer at the SRAMs' centre | runs 033 and 035 |
| Top setup at SS after placement | worst slack at least -47 ps | +1.3 ps, with the counts and register file gathered in strips (run 032: -607.8 ps) | run 036 |
| Top setup and hold at SS and FF after its tree | no violation | setup -41.8 ps, hold -34.1 ps after 6,144 hold buffers, on the routed partition's views | run 036 |
| Top setup and hold, SS and FF, routed | no violation | setup -155.2 ps at SS (195 endpoints, update link inputs, no repair after global routing), hold -9.8 ps at FF (56 endpoints), on a route with 7,835 violations | sign-off run, run 036 |
| Partition utilization at floorplan | 46% | 45.9% (45.7% after placement) | floorplan check, run 032 |
| Partition outline | 1.5:1 | 128.304 x 191.160 um die (runs up to 031: 123.984 x 184.950 um) | specification, section 10.1 |
| Top outline | about 1.4:1, channels at most 12 um | 596.754 x 424.710 um die (1.41), 10.4 um channels | specification, section 10.2 |
| SLVT share | at most 32% of cells | 9.1% (partition, placed), 9.3% (top, placed, run 024) | own check |
| ECO 1 reserve | at least 150 ps at SS | -32.4 ps on the worst field's write select with the ECO gate; bank read at least +247.9 ps and loop at least +111.2 ps through the compare | make eco1-reserve, run 035 |
| Static IR drop, partition plus top | at most 3% | 2.34% VDD, 2.14% VSS (top 1.58% and 1.62%, partition 0.76% and 0.52%), placed, default activity, 50 um bump array, first outline | own check, run 023 |
| Port budgets 610, 420, 375 ps and 5 ns | met at sign-off | partition port budgets pass (run 035); top update link inputs miss by up to 155.2 ps (run 036) | sign-off runs, runs 035 and 036 |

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

- Partition timing (run 035): setup misses by 21.3 ps on four endpoints,
  all from the bank-0 forward register, which drives 149 loads through two
  placement buffers, to response bits (the same family read -3.4 ps in
  run 033); hold misses by 4.2 ps on three input ports (req_data[6], req_valid and scan_in[1]); 19 pins exceed
  the slew limit at SS by up to 7 ps (43 at FF, up to 28 ps), although slew
  is repaired with a 10% margin on global-route parasitics. A repair round
  on the routed database with a new detailed route (run 037) gained no
  slack and lost nine M2 wires in its GDS, and was dropped. The forward
  register's fanout is an RTL cause, not yet changed.
- ECO 1 reserve: -32.4 ps on the routed partition against 150 ps (run 035;
  -119.9 ps in run 033). The bank-read path keeps at least +247.9 ps and
  the forwarding loop +111.2 ps.
- Top clock tree (run 036): the gates' taps leave the largest gate 104.3 ps
  off the flop mean after their second round (70.3 ps after the first, which
  the step does not keep), u_part3's clock is 78 ps late for want of an
  earlier tree net, and hold repair needed 6,144 buffers (-34.1 ps left,
  setup -41.8 ps).
- Top routing (run 036): the stock global-route step stops in its
  incremental routes (GRT-0183), so the top is routed globally once,
  without repair. Detailed routing takes 75 minutes a pass on 5 threads and
  was stopped after two passes with 7,835 violations, most over the
  gathered strips in the spine.
- Top sign-off (run 036) fails in twelve groups: size (47,048 cells against
  45,000), crossings (control and snapshot handshakes not yet listed, and
  the regclk chain ends on a reset synchronizer's first stage), structure
  (31 unread register-port inputs not listed), equiv and rtl (partition
  scan inputs stitched after synthesis), macros (the top was floorplanned
  with an earlier partition abstract), routing and lvs (the unfinished
  route), slack (-155.2 ps setup, -9.8 ps hold), clocks (port-register
  skew 91 ps at the update link registers, clock slew 139 ps at TT) and
  electrical (590 slew pins); goals because bench was not part of that run.
  DRC of the top was stopped after 168 of 516 windows (78 minutes).
- Flat timing across the routed levels (run 036) misses setup by 113.1 ps
  at SS (83.3 ps at an endpoint inside a partition) and hold by 22.0 ps at
  FF. The top has no views. The scan shift check (17
  chains) and the four-state check pass on its netlist after the tree (run
  036) with the routed partition of run 035, and not yet on the routed top.
  The RTL is not frozen.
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
  (storage at the chosen depths), and the partition's 32,714 above 24,000.
- Misses stand in signoff/pending with their figures. ECO 1, ECO 2 and the
  release are not started.
