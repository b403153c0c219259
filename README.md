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

![Routed top with its eight partitions, run 042 (previous top RTL)](runs/hzc_top_final.png)

The design is **not signed off**. The partition and ECO 1 are: the
partition gives `SIGNOFF PASS hzc_part` (run 049) and ECO 1, a script on
that routed partition, gives `SIGNOFF PASS hzc_part_eco1` (run 053). Both
runs use the constraints in which the SRAMs' setup and hold checks carry
the 10% derate (55 ps) and scan_en is timed in shift mode.

The top and ECO 2 are not signed off. The frozen top RTL is placed with
the super-tile maxima table and the early test in a 45 um west end zone,
built through its tree and routed globally twice with no overflow, at -9.3
ps setup and -30.0 ps hold at SS on the router's estimates (run 052). Its
detailed route (run 054) fell from 41,462 violations to one in 44 passes,
all in one crowded tile of that zone, and was cut off by the machine's
stop in the 47th pass without a saved database. The route now writes its
database after every pass and `make top-route-resume` continues from the
newest one (run 055, at 9 violations after 32 passes when this was written). There is no routed database of the frozen
top yet, so the top has not been through sign-off,
flat timing or ECO 2's layout, and its pending rows carry the figures of
run 042, whose routed layout (picture above) is of the previous top RTL.
ECO 2 (22 cells added, none moved) has run on the placed frozen top, where
sign-off's equivalence, RTL, structure, crossings and frozen checks pass.

The RTL of both levels is frozen (specification, section 17): the
partition at commit 5ec5f41, the top at commit 47f49ea.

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
| Coverage, lines and branches | at least 90% | 100% and 100% on both levels (top: scan reset arm excluded) | signoff coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | pass on both levels | signoff mutants |
| Partition setup at SS, routed | no violation | +1.6 ps | sign-off, run 049 |
| Partition hold at SS and FF, routed | no violation | +3.4 ps at FF | sign-off, run 049 |
| SRAM input hold, derated by 10% | 55 ps check met at FF | +19.3 ps at the worst of 1,129 inputs | own sta session, run 049 |
| scan_en in shift, partition | setup and hold met at SS and FF | hold +27.6 ps, setup 8.7 ns | sign-off (shift), run 049 |
| Partition slew, DRC, LVS, IR (own level), gate-level simulation | clean, clean, clean, within 1%, pass | no pin over, pass, pass, 0.52%, pass | sign-off, run 049 |
| Partition port-register skew | within the command's limit | 24.3 ps (at most 46.9) | sign-off, run 049 |
| ECO 1 setup and hold, routed | no violation | +3.9 ps at SS, +0.6 ps at FF | sign-off, run 053 |
| ECO 1 size | at most 150 cells added, 500 moved | 80 added, 64 removed, none moved | sign-off frozen check, run 053 |
| ECO 1 reserve | at least 150 ps at SS | +204.3 ps on the worst field's write select with the ECO gate | make eco1-reserve, run 041 |
| Top setup and hold at SS, hold at FF | no violation | frozen top: -9.3 ps setup, -30.0 ps hold at SS on the second global route's estimates; not routed | run 052 |
| Top clocks, slew and port budgets at sign-off | within the limits | frozen top not signed off; run 042 (previous RTL): hold -6.0 ps at FF, clock slew 124.2 ps at TT on 22 regclk pins, 222 slew pins at SS | sign-off, run 042 |
| Flat timing across the hierarchy | no violation | frozen top not measured; run 042 with run 041v's partitions: setup -224.3 ps at SS, hold -11.1 ps at FF | make flat-timing, run 042 |
| Static IR drop, partition plus top | at most 3% | 1.50% VDD, 1.51% VSS on run 042's top and run 041v's partition | make ir-sum, run 042 |
| ECO 2 size | at most 150 cells added, 500 moved | 22 added, none moved, on the placed frozen top | sign-off frozen check, run 054 trial |
| Top size after synthesis | at most 45,000 logic cells (buffers and ties aside) | 39,969 | Yosys statistics, commit 47f49ea |
| Partition utilization at floorplan | 46% | 45.9% | floorplan check, run 032 |
| Partition outline | 1.5:1 | 128.304 x 191.160 um die | specification, section 10.1 |
| Top outline | about 1.4:1, channels at most 12 um | 616.626 x 429.300 um die (1.44), 10.4 um channels | specification, section 10.2 |
| SLVT share | at most 32% of cells | 8.9% (partition, placed) | floorplan check, CI |
| SRAM clock ahead of the flops' mean | about 50 ps | 76 to 89 ps | runs 033 and 035 |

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
array under the top testbench's workload activity (`ir-sum`), the
partition's timing reserve for ECO 1 (`eco1-reserve`) and the floorplan
checks. `make views` writes GDS, LEF, Liberty, netlist, SPEF and SDC of both
levels to build/views. Other targets: `make cases` regenerates the bench
cases, `make model` runs the Murphi models, and `part-STAGE` and `top-STAGE`
take each level through one stage (`synth`, `place`, `cts`, `grt`, `route`,
`final`, `gds`). `make top-route-resume` continues a stopped detailed
route of the top from its newest snapshot. Neither `make signoff` nor `make views` has yet run from a
clean checkout to its end.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, shared wrappers in rtl/common, partition in rtl/part, top in rtl/top |
| tb/ | top and partition benches, scan shift and four-state benches, SRAM behavioural models |
| model/ | Python reference model and case generator |
| formal/murphi/ | message and pipeline models |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configurations and Tcl hooks by level, ECO scripts, Make fragments of the own checks |
| eco/ | RTL and bench patches of the ECOs |
| scripts/ | floorplan, scan, four-state, flat timing, SLVT, clock and IR checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, model checking |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | generated bench cases and the own checks' good and bad cases |

## Open items

Every miss stands in signoff/pending with its figure and cause.

- Top layout: the frozen top has no routed database yet. Its detailed
  route takes over eight hours on 14 threads and is resumed from the
  snapshot of its last pass (run 055). Its last violations lie where the primitive queue,
  the table's clock gates and the queue's hold delay cells share rows with
  the maxima table's box, at 78% cell density in a 10 x 10 um tile (design
  review row T2). Sign-off, flat timing, the scan shift and four-state
  checks, the IR sum and ECO 2's layout and sign-off of the frozen top wait
  for its routed database.
- The top's timing repair after the tree and after global routing runs
  setup without clock reconvergence pessimism removal and with 40 ps more
  margin, because with it each repair move took about 40 s. Paths whose
  launch and capture share a clock branch are over-repaired.
- Hold at the top is mended by an HB delay cell at each endpoint under the
  18 ps margin, sized to keep the setup margin, because the resizer's hold
  repair churned for hours. Of the 7,982 delay cells on run 052's global-routed
  top, 6,799 sit at scan-in pins, whose paths from the previous flop's
  output carry no logic (run 054 record).
- A repair round on a routed database cost a full detailed route in run
  040, where the router routed every net again, and ECO 1 routes every
  signal net from its guide (about 1 h 36 min on 10 threads) because the
  router stopped on pin access with the wires kept (run 050). The top is
  therefore repaired after global routing and by threshold swaps on the
  routed database, not by buffering after detailed routing.
- ECO 1 routes the clock nets again, so the partition's port-register skew
  reads 44.1 ps after it against 24.3 ps before, within the command's limit.
- The top's shift SDC times scan_en against core and against regclk with
  its 5 ns budget. Its pairs between the two clocks are bounded at the 10 ns
  shift period, which breaks the sign-off limit of 0.937 ns on any
  set_max_delay, taken from the functional core period (pending row
  hzc_top*:sdc:limits/shift). The sign-off command reports these two
  exceptions as matching no path, although its constrained check passes
  only with them and sta finds their paths; that row starts with 'tool:',
  and `make exception-paths` stands in.
- The IR sum takes its activity from the top testbench's workload at RTL
  (make ir-activity), set at flops, clock gates, macro outputs and ports and
  propagated by the timer in between, over an all-busy window.
- The power-up holdoff of the control crossing assumes that rst_reg_n falls
  no more than about 9 ns after rst_core_n at power-up.
- Surviving mutants judged equivalent under the specification: a line
  buffer valid bit stuck at 1 on a test hit, a dirty bit stuck at 1 in the
  miss sequence (extra store cycles after reset only), the coarse store's
  test serve stuck at 1 (unused extra reads), and a bank's SRAM enable reset
  value. The top case top_lower_fields covers each field and word source
  with two of the compare's eight bit groups, not all eight.
- An Icarus run of one earlier top netlist gave two unknown bits at the
  head of scan chain 15's output where Verilator passes. It is not
  explained.
- The top bench's runs take 71 to 82 s in all, over the 40 s at which the
  sign-off command notes that gate-level and mutant runs slow down.
- The top's cell count (44,017 after synthesis, 39,969 without buffers and
  ties) is above the hand-off sheet's estimate of 15,000 (storage at the
  depths that the interfaces and credit loops fix, specification section
  10.2), and the partition's 32,921 above 24,000.
