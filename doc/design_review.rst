.. ============================================================================
.. design_review.rst : review findings, fixes and coverage
.. ============================================================================

=========================
Chertan-HZC design review
=========================

The plan (Chertan-HZC architecture) was reviewed before any design work by
reviewers who had no part in it. They worked concrete cases through it and
showed nine faults (R1 to R9). A second reading of the plan's reset and
ordering rules, made while the interfaces were fixed, showed three more (S1 to
S3). The plan was fixed for all twelve and no requirement was eased. A later
change of the top's outline, which widened the west end zone and the spine
and placed the maxima table and the early test there, was reviewed the same
way and showed two more (T1 and T2). The table
below keeps each failing case, its fix and the test or run that covers it. A
row stays open until that test exists and passes, and is partial while only
some of its tests pass. The counterexamples of the pipeline model are
directed cases of the partition testbench, and all of them pass.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Super-tile s is stale at 0x8000. A clear to 0xFFFF raises M[s] at link
       capture but waits behind another update, and the refresh query for s
       overtakes it. All replies give 0x8000, M[s] is written below the true
       maximum, and a visible primitive with far bound 0x9000 is culled.
     - high
     - The router output is the one point where maxima are raised and
       updates folded into a refresh. A partition answers a query only after
       all older updates have reached its line buffer.
     - message model invariant (held maximum at least the true maximum),
       which passes, and the top testbench's review_r1 run, which passes
     - closed
   * - R2
     - The SRAM inputs need 55 ps of derated hold plus 8 ps of uncertainty
       against 33 to 43 ps of flop clock to output at FF. A late SRAM clock
       widens the gap to about 75 ps on 1,129 pins per partition, some 2,300
       hold buffers.
     - high
     - The SRAM clocks join the tree about 50 ps early. The address and
       write-data cycle pays for it and the read cycle gains it.
     - clock tree run records 012, 017 and 020: SRAM clocks 55 to 98 ps
       ahead of the flops' mean at SS, about 2,000 hold buffers at a 6 ps
       margin (most on scan inputs); on the routed partition (run 021) the
       sign-off run misses FF hold by up to 10.5 ps on 54 endpoints, shift
       paths in the merge unit and inputs of banks 2 and 3 and the coarse
       store (-8.2 ps worst at an SRAM); on the routed partitions of runs
       033 and 035 the SRAM clocks are 76 to 89 ps ahead and FF hold misses
       only on two or three port paths, by up to 4.2 ps, and on run 039 on
       seven port paths, by up to 6.8 ps
     - partial
   * - R3
     - Updates A (bank 0, word 5), B (bank 0, word 9) and C (bank 0, word 5,
       another field) on consecutive cycles. B's read takes A's write slot, C
       reads word 5 before A lands, and C's write restores A's field.
     - high
     - The shared merge unit writes each merged word in the cycle after its
       merge, when the bank takes no read, and a read whose address matches
       the merged-word register takes that register's word.
     - pipeline model, and the partition testbench's merge case and
       directed runs with this sequence, which pass
     - closed
   * - R4
     - ECO 1 needed a 16:1 old-field select and a 16-bit compare, 200 to 240
       cells and 230 to 350 ps at SS in series on the forwarding loop, over
       the 150-cell limit.
     - high
     - The base merge unit selects and compares the old field for the
       lowering report, so ECO 1 only gates the field write select. The base
       keeps 150 ps of slack at SS on both paths.
     - sketched ECO 1 netlist (33 cells added, 16 removed), and the slack
       on both paths after placement of the merge unit that decodes its
       field select early: +177.3 ps bank-read path, +360.2 ps forwarding
       loop, but 33 ps on the worst field's write select with ECO 1's gate
       (specification, section 13.1); on the routed partition (run 021,
       make eco1-reserve) +54.8 ps and +242.5 ps through the compare and
       -158.4 ps on the worst field's ECO path; on run 033 at least
       +252.0 ps and +116.1 ps, and -119.9 ps on the ECO path; on run 035
       at least +247.9 ps and +111.2 ps, and -32.4 ps on the ECO path; on
       run 039 at least +142.0 ps and +163.2 ps, and -107.1 ps on the ECO
       path, so the reserve is not met
     - open
   * - R5
     - A test needed all five memories in one cycle and updates had
       priority. Updates at one per cycle to banks 0 to 3 keep two banks busy
       in each cycle, so no test can start and both views stop.
     - high
     - Each memory serves a queued test in its own free cycle and keeps its
       part of the answer in a short queue, and the response leaves in order
       once all five parts are there.
     - partition testbench's throughput run (710 tests and 355 updates
       per 1000 cycles), which passes, and the top workload figure
       tiles_updates_per_kcycle, 260.4 with all four links busy
     - closed
   * - R6
     - A large primitive uses the coarse-store port in each cycle.
       Back-to-back refreshes with queries that allocate lines cost each
       partition one to four port cycles per query, 10 to 40% of steps.
     - medium
     - Queries never allocate, refreshes start at most once every 32 cycles,
       the line buffer holds one super-tile row, and the port is budgeted.
     - pipeline model with queries, which passes. A coarse-store stall
       count is not visible at the ports, so the workload run gives none
     - partial
   * - R7
     - With a toggle-qualified control crossing, a core reset alone after two
       CONTROL writes leaves the core on the default word while the register
       reads back the written value. After one write the same reset reloads it.
     - medium
     - Control and snapshots cross by four-phase handshakes, each side
       requests a transfer when its reset ends, and the core keeps its ports
       closed until the word has arrived.
     - top testbench reset runs of each reset alone after one and two
       CONTROL writes, in mid-traffic and in each cycle of a crossing,
       each followed by an access in the first cycle after the reset
       (runs reset_core, reset_reg and reset_crossing), which pass
     - closed
   * - R8
     - rst_core_n falls mid-cycle and prim_ready stays high until the next
       edge, where setup sees the primitive taken while the capture register
       resets. reg_ack on a register reset fails the same way.
     - medium
     - Ready, credit and acknowledge outputs drop with the synchronized
       reset, and the top opens its ports only after all partitions have
       granted its initial credits.
     - top testbench reset runs asserting each reset in the cycle of a
       handshake, checking that the sender sees no acceptance (runs
       reset_core and reset_reg), which pass
     - closed
   * - R9
     - At 8 lanes a bank word takes two cycles, which moved the result to
       cycle 13 and left no cycle for a repeater stage found at placement.
     - medium
     - The collector captures straight from the partition output registers,
       so latency is 11 cycles at 16 lanes and 12 at 8.
     - latency_cycles of the workload run, and the placed slack of the
       partition-to-collector hop in the top's placement. Latency is
       11 cycles, and every functional path of the placed top keeps
       107.9 ps (run 007). The routed hop is not measured yet.
     - partial
   * - S1
     - A core reset alone while the backend holds unused credits. The backend
       either sends into logic in reset or ends with 8 credits plus its
       leftover ones, and overruns a link queue.
     - high
     - The upd_link_up output is low during and after a core reset, the
       backend clears its count while it is low, and the initial credits
       follow its rise.
     - top testbench reset run with a core reset alone in mid-traffic,
       checking upd_link_up and that credits restart at the link depth
       (run reset_core), which passes
     - closed
   * - S2
     - Ready, credit and acknowledge outputs gated by an asynchronously
       asserted reset can fall just before an edge (prim_ready 300 ps before
       it), and the neighbour's synchronous input sees a runt.
     - medium
     - Reset assertion is synchronized too. The port flops clear one
       synchronized edge before the logic behind them, and the minimum reset
       lengths include these cycles.
     - top testbench reset runs at the minimum lengths, checking that the
       port outputs fall on a clock edge, and the crossing check of the
       reset synchronizers. The reset runs pass. The crossing check
       needs the final netlist and has not run.
     - partial
   * - S3
     - Updates scattered over more than eight super-tiles miss the line
       buffer and take up to four coarse-store cycles each. With updates
       first, they take all port cycles and tests are shut out.
     - high
     - Each memory serves its operations in age order. A test then waits
       only for older updates, and the update links slow through their
       credits.
     - pipeline model (no deadlock, responses in order), which passes,
       and the partition testbench's throughput run with updates, which
       passes
     - closed
   * - T1
     - The maxima table stands in the west zone (x below 45 um) and the
       refresh engine at the spine's centre (x about 400 um). The refresh
       value reaches the farthest entry over about 455 um, then a select,
       a 16-bit compare and the entry's write select with 68 loads a bit,
       656 to 907 ps at SS against 937 ps less setup and uncertainty.
     - medium
     - None in the outline. The path is repaired with the rest in the
       flow's placement, tree and global-route repairs.
     - placed slack +3.7 ps from refresh_max to the maxima (run 052),
       and the routed top's sign-off, which has not run
     - open
   * - T2
     - The move keeps each axis's order by rank, which spreads the cells
       evenly along each axis but not over the box. On run 051's positions
       bins of 5 x 6 um reached 109% near the box's west edge, beside the
       primitive capture flops.
     - low
     - None. The legalizer spreads the cells, with up to 2,000 sites of
       displacement allowed.
     - global route after placement, 1,534 overflow, none inside the box
       (run 052); the detailed route's last violations gathered at 78%
       cell density in a 10 x 10 um tile of the box beside the primitive
       queue (run 054)
     - open
