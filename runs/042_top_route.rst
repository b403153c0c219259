.. ============================================================================
.. 042_top_route.rst : top with fed clock branches, routed to GDS
.. ============================================================================

042 Top with fed clock branches, routed to GDS
==============================================

Run 042 takes the top from synthesis to global routing with the partitions
of run 041 (views of its routed database before the threshold swaps), on 8
threads. Its Yosys netlist is run 038's, since the top RTL and synthesis
settings have not changed since. It carries three flow changes, each from a
run record:

- the tree step feeds partition pins, gated branches and the leaves of
  ungated port registers from the tree in measured rounds, with two buffers
  ahead of the root (trial on run 038's placement at density 0.55);
- slew is repaired 30% inside the limit at the top;
- global routing is followed by a repair on its estimates (30 ps of setup
  margin, clock drivers of register pins over 70 ps at SS sized up) and a
  second global route (run 040).

Placement at density 0.55 with one site of padding met setup after
placement repair (worst and total slack 0). The tree step built 97 feeds in
eight rounds and kept the last::

    clock_feeds: round 0, flop mean 574.0 ps, pin target 347.0 ps, 0 feeds, 57 branches over 30 ps, score 4.36
    clock_feeds: round 8, flop mean 564.5 ps, pin target 337.5 ps, 97 feeds, 0 branches over 30 ps, score 0.51

After its repair the partition pins lay between -1.2 and +14.1 ps of their
target at SS (east column +13.2 and +14.0 ps) and between +2.2 and +25.9 ps
at FF, and no gated branch was more than 30 ps from the mean at either
corner. Setup was +5.2 ps and hold -6.1 ps after 1,906 hold buffers. The
table compares the tree stage with run 038's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item, after the tree (placement estimates)
     - Run 038 (density 0.42)
     - Run 042 (density 0.55)
   * - Setup and hold
     - -119.3 ps, -21.9 ps
     - +5.2 ps, -6.1 ps
   * - Hold buffers
     - 4,325
     - 1,906
   * - East partition pins against their target, SS
     - +96 ps
     - +13.2 and +14.0 ps
   * - Gated branches over 30 ps from the mean, SS
     - not measured
     - 0

Global routing. The first route ended with no overflow after extra
iterations (17 min 32 s) at -21.0 ps setup and -3.2 ps hold on its
estimates, -10.1 and -2.6 ps once read back from its SPEF. The repair
sized up three register clock drivers (one regclk buffer at 97.7 ps of
sink slew), inserted 281 buffers for 362 slew violations, resized 729 cells
(673 by threshold) until every endpoint kept 30 ps of setup, and added 42
hold buffers. The second route ended with no overflow (21 min 30 s)::

    worst slack max -10.21
    worst slack min 5.52
    tns max -35.04
    global_route_repair: 44 slew violations

The worst setup paths end at result outputs and one update request
register. The first starts at the output stage's head register, which
selects between the two skid entries for every result bit, through a
buffer tree to the port::

    res_mask1[17] (output)                        -10.21 (VIOLATED)
    part_upd_data[217]$_SDFF_PP0_/D                -7.22 (VIOLATED)
    res_mask1[25] (output)                         -4.56 (VIOLATED)

The repair had left these paths 30 ps clear on the first route's
estimates, so the second route moved them by about 40 ps. The database at
global route (5_1_grt.odb) was detail-routed in a later session.

Threshold swaps on the routed top. The swap step that fixed the
partition's last hold misses now also fixes setup, by moving the slowest
stage of each failing path one flavour faster while hold at its output
keeps 10 ps. It was tried on run 038's routed top (2 threads, not written
back): 590 setup swaps took setup from -169.0 to -79.9 ps on the in-flow
extraction, which read the same -169.0 ps as sign-off; 15 hold swaps left
hold at -13.8 ps, whose primitive-capture paths had no cell with 40 ps of
setup to spare. The top's final report applies the step from run 042 on.

Detailed routing. The router ran from the saved global route on 14 threads
(the top RTL at commit 14388f1) and ended with no violation after 20
passes in 4 h 47 min, with 970,275 um of wire and 793,544 vias, and no
antenna violation. The violation counts after each pass were::

    31664 8070 6694 899 441 234 212 154 123 79 69 47 24 14 14 14 1 1 1 0

Two passes on guide tiles (the 10th and 11th) ran on one thread for 1 h 46
min in all, on fewer than 80 violations. The report written after the 10th
pass puts all 69 of them in the spine centre (x 300 to 347 um, y 215 to
228 um), half of them shorts and end-of-line spacing on M2 to M4 beside a
VDD strap::

    violation type: Short
            srcs: net:net18072 net:VDD
            bbox = (330.9200, 221.6640) - (331.0240, 221.6820) on Layer M4

Run 038 took 5 h 12 min on 8 threads for the same kind of tail.

Final report. The swap step read the routed database at -61.7 ps setup
(update data registers of the router, part_upd_data) and -6.0 ps hold at
SS on its own extraction, and chose 155 threshold swaps (146 for setup,
9 for hold). The final report applied them, extracted again and reads::

    Routed hzc_top at the slow corner (SS, 0.63 V, 100 C), extracted parasitics
    worst slack max 5.6
    tns max 0.0
    worst slack min 8.1

The swap session's own timing after the swaps (-1342.7 ps) is not a
figure of the design: that session changes masters after reading its
SPEF, and its last report was not repeated with parasitics read again.
The merged GDS holds the partition of run 041v. The layout picture
(runs/hzc_top_final.png) is this run's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item, routed top (own extraction, SS)
     - Run 038
     - Run 042
   * - Setup, hold at SS
     - -169.0 ps, -16.5 ps (sign-off, FF hold)
     - +5.6 ps, +8.1 ps
   * - Detailed routing
     - 5 h 12 min, 8 threads, 31 passes
     - 4 h 47 min, 14 threads, 20 passes
   * - Threshold swaps
     - none
     - 155

Sign-off. The whole sign-off run (from a checkout of the routed commit,
14388f1) meets setup at SS, TT and FF in both modes, and passes bench,
coverage, mutants, equivalence, RTL comparison, gate-level simulation,
crossings, LVS, IR, routing, power, grid and the port-register skew. Four
groups stay open::

    OPEN  size         1 of 2 items passed
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        26 of 30 items passed
    OPEN  clocks       14 of 16 items passed

Size is the RTL of this run (47,048 cells), since changed. Slack misses
hold only, -6.0 ps at FF on 41 endpoints and -1.8 ps at SS on one::

    fail hold/func/FF: -0.006011 ns (at least 0), u_front.u_queue.push_data[137]$_DFF_P_/QN
         to u_front.u_queue.g_entry[2].stored[137]$_DFF_P_/D; 41 of 23314 endpoints miss
    fail hold/func/SS: -0.001817 ns (at least 0), upd0_data[6] to g_link[0].u_link.capture_data[6]$_DFF_P_/D

The second global route had read +5.5 ps of hold, so routed hold at FF
came out 11.5 ps below the estimate. The repair after global routing now
keeps 18 ps of hold margin instead of 6.

Clocks misses slew at TT on 22 regclk pins (124.2 ps at the register file's
control_request register, limit 60 ps). Electrical misses signal slew on
222 pins at SS. Two causes were read from the worst pins. test_mode is
driven by its port over 500 um to the eight partitions (108 fF, 858 ps),
because the SDC holds it at 0 and the repair left it unbuffered; the repair
now lifts the case for its slew pass. The other worst pins are repeater
inputs on nets from the register file's snapshot registers to the register
read select (up to 792 ps), whose gates global placement had left in the
north corners of the end zones (x 3.5 and 587 um), since gathering moved
the snapshot registers into the spine but not the gates that they feed::

    wire17875/A   0.320000    0.792000   -0.472000 (VIOLATED)
    net21547: driver wire21548 BUFx12f at (155.8, 318.9) um, load wire17875 at (22.8, 359.4) um,
              48.3 fF of wire

Placement now pulls every gate that lies more than 100 um from the mean of
its nets' centres back to it (71 gates on run 043's global placement).

DRC (516 sampled windows), macros, levels (the partition's PASS of run
041v) and goals pass as well. The verdict line is::

    SIGNOFF FAIL hzc_top (not signed off): 25 passed; failed: record; open: size, slack, clocks, electrical

record failed because the run was made without --record, so
runs/signoff.csv holds no row for this top; the run took 1 h 48 min on 13
threads beside other runs. After it, the scan shift check passed through
all 17 chains (longest 2,951 flops) and the four-state reset run passed
(667 core and 62 regclk edges, no failure), and the top's LEF and Liberty
views were written, one corner per session.

Flat timing across the routed top and the partitions of run 041v
(make flat-timing, both netlists, each partition's SPEF by -path) misses
where the top's own sign-off passes::

    mode     corner check      wns (ps)     tns (ps)  endpoints   top wns (ps)  part wns (ps)
    func     slow   setup        -224.3       -550.1         19           -3.2         -224.3  FAIL
    func     fast   hold          -11.1       -296.4         67          -11.1           -0.8  FAIL
    shift    fast   hold           -2.6        -12.0          8           -2.6           -0.8  FAIL

The worst setup path runs from the spine register req_data[21] to the
request register of u_part3. A BUFx5 drives three partition pins over
378 um of routed wire, mostly M2 to M4 with 206 vias through the spine
(79.7 fF, 12.0 kohm to the u_part3 pin), so the pin sees 1,464 ps of slew
and the partition's first buffer takes 225 ps. The top alone, with the
partition's Liberty view, reads the same slew and wire delay and +8.4 ps
of slack at the pin: the view's setup value at each input is one number
taken at an ideal edge, and it had no max_transition, so neither the
top's repair nor its sign-off could see the slew. In flat timing 201
partition input buffers are over 320 ps. The flat stitching itself was
checked: the net's wire capacitance there is the top's 79.7 fF plus the
partitions' port nets, and the top's SPEF is the sign-off extraction byte
for byte. The views now carry max_transition 160 ps on every data input.
On run 042's clock tree database a repair to it took the pins over 160 ps
from 274 to 8 with 282 buffers (placement estimates).

The FF hold misses are the top's own (primitive queue entries, as in
sign-off) and its refresh reply registers, which are fed straight from
partition output buffers. The view gives those outputs a minimum
clock-to-output 7 ps later than flat timing reads, so flat timing is the
exact figure there.

The regclk clock slew comes from its leaf nets: the tree builder left
nets that span up to 200 um of the spine behind one BUFx16f (control_request
and control_word at 124.2 ps, TT), where driver sizing had nothing larger
to give. The repair after global routing now puts a buffer at each group
of sinks (30 um squares) more than 20 um from the driver; on run 042's
global route that took the register clock pins over 70 ps at SS from 20
(worst 198 ps) to none, with 11 buffers.

IR sum. The own IR check (make ir-sum) read 3.14% on VDD and 3.67% on VSS
for run 042 and run 041v's partition with the timer's default activity of
0.1 transitions per cycle at every input, which gave the top's cells 97.3
mW, most of it in the spine's placement buffers. It now takes the top
testbench's workload at RTL over 8,192 cycles (97.6% of the top's register
outputs and 99.9% of the partition's set from the file) and reads::

    level       power (mW)  VDD (mV)  VDD %  VSS (mV)  VSS %
    hzc_part         27.61      3.30   0.47      3.32   0.47
    hzc_top         240.72      7.20   1.03      7.23   1.03

so the sum is 1.50% and 1.51%, each level within its share.
