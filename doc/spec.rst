.. ============================================================================
.. spec.rst : Chertan-HZC specification
.. ============================================================================

=========================
Chertan-HZC specification
=========================

1 Design
========

Chertan-HZC is the stereo hierarchical-Z cull block of an XR headset GPU. It
takes one primitive per cycle from setup, drops primitives that lie behind
everything drawn so far, and tells the rasterizer which 16 x 16 px fine tiles
of each eye can still be visible. It is built in ASAP7 for a 1.067 GHz core
clock (0.937 ns). The requirements are the customer's sheet, Chertan-HZC:
partition hand-off sheet. What is seen at the ports and registers is specified
in Chertan-HZC interface, and the integrator's view in Chertan-HZC integration
notes.

The block has two levels. The top, hzc_top, holds the register file, the early
test, the tile walker, the request fan-out, the result collector and the update
router. The partition, hzc_part, holds one quarter of one eye's depth store. It
is hardened once and placed eight times, as u_part0 to u_part3 for view 0 (left
eye) and u_part4 to u_part7 for view 1 (right eye).

A primitive flows west to east along a central spine. The early test compares
the far-eye depth bound of the primitive with 64 super-tile maxima held in
flops and rejects the primitive when it lies behind all the super-tiles it
covers. The walker
splits a survivor into steps of one super-tile per view. Each step is sent to
the four partitions of each view, which compare the primitive's depth with the
stored fine-tile maxima. The collector joins the eight responses of a step
into one result. Depth updates from the backend enter from the south on four
credit links and are routed to the partitions at the centre of the spine. The
register port enters from the north.

The units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Level
     - Function
   * - capture and early test
     - top, west
     - primitive capture register, union box, 64 compares, reject reduction
   * - super-tile maxima
     - top, west
     - M[s] for s = 0 to 63, 16 bits each, in flops, reset to 16'hFFFF
   * - walker and fan-out
     - top, west
     - steps, request credits, one spine register per row
   * - collector
     - top, east
     - response skids, step alignment, two-entry output stage
   * - link queues and router
     - top, centre
     - link capture and credit registers, four link queues, one update stream
       per partition, raise point
   * - refresh engine
     - top, centre
     - stale bits, maximum queries, fold, M[s] write
   * - register file
     - top, centre (regclk)
     - register port, control and snapshot crossings
   * - port registers and queues
     - partition
     - request buffer, update queue, answer queues, response register
   * - banks and compare lanes
     - partition
     - four 64x256 SRAMs, LANES compare lanes each
   * - merge unit
     - partition
     - read-modify-write of bank words, forwarding, lowering compare
   * - coarse unit
     - partition
     - 128x64 SRAM, eight-line buffer, accept bits, query replies

2 Screen and memory mapping
===========================

Each eye is 2048 x 2048 px with x to the east and y to the south. Depth is a
16-bit unsigned value, and a smaller value is nearer. The store follows three
tile sizes, given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 30 28

   * - Tile
     - Size
     - Per eye
     - Index
     - Held in
   * - super-tile
     - 256 x 256 px
     - 64
     - s = 8 sy + sx, sx = x >> 8, sy = y >> 8
     - M[s] in the top, over both eyes
   * - coarse tile
     - 64 x 64 px
     - 1024
     - (X, Y) = (x >> 6, y >> 6), cx = X & 3, cy = Y & 3
     - a bank word, and a minimum and maximum in the coarse store
   * - fine tile
     - 16 x 16 px
     - 16384
     - fx = (x >> 4) & 3, fy = (y >> 4) & 3, f = 4 fy + fx
     - field f of a bank word, bits [16f+15:16f]

Coarse tile (cx, cy) of super-tile s in view v is held by partition
p = (cx + cy) mod 4 of view v, in bank cy, at word address s. Partition p,
bank b therefore holds coarse column cx = (p - b) mod 4. A super-tile is
spread over the 16 banks of its view, so a step reads address s once in each
bank of the view's four partitions. For example, coarse tile (3, 2) of
super-tile 9 lies in partition 1, bank 2, word 9.

The coarse store of a partition holds the four coarse minima of super-tile s
in word s and the four coarse maxima in word 64 + s, with field b (bits
[16b+15:16b]) for bank b. A stored fine maximum is the farthest depth drawn in
its fine tile, and a coarse maximum is the largest of its 16 fine maxima. The
coarse minimum is lowered by fine updates and set by a clear, and it
gives the rasterizer its trivial-accept bit. M[s] is at least the largest
fine maximum of super-tile s over both eyes.

Each partition holds five macros, listed below. Their sizes are those of the
PDK's abstracts.

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 44

   * - Macro
     - Count
     - Size (um)
     - Use
   * - fakeram7_64x256
     - 4
     - 33.25 x 46.80
     - banks 0 to 3, word s holds the 16 fine maxima of one coarse tile
   * - fakeram7_128x64
     - 1
     - 16.72 x 21.60
     - coarse store, minima and maxima words

The PDK ships no behavioural model for either macro, so the testbench uses the
project's own. The macros have a typical-only timing view (clock to output
218 ps, setup and hold 50 ps at all corners). Their delay arcs carry a 10%
derate, their setup and hold checks are raised by 10% to 55 ps, and slack
through a macro is an estimate.

3 Top pipeline
==============

3.1 Stages
----------

The stages below assume no contention. Cycle 0 is the cycle in which the
primitive's handshake is high.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Cycle
     - Level
     - Stage
   * - 0
     - top
     - primitive accepted at the west port
   * - 1
     - top
     - capture register at the west pins
   * - 2
     - top
     - union box, super-tile range and 64 compares of the far bound with M[s]
   * - 3
     - top
     - reject reduction, and a survivor enters the walker
   * - 4
     - top
     - walker sends one step (one super-tile request per view)
   * - 5
     - top
     - spine register of each row
   * - 6
     - partition
     - request input register
   * - 7
     - partition
     - addresses to the four banks and the coarse store
   * - 8
     - partition
     - read data, compare lanes, answer queues
   * - 9
     - partition
     - response output register at the spine edge
   * - 10
     - top
     - collector captures the eight responses of the step
   * - 11
     - top
     - result output register

3.2 Early test, walker and collector
------------------------------------

The early test forms the union of the non-empty view boxes and its super-tile
range. It rejects the primitive when the far bound exceeds M[s] for all s in
that range. A primitive whose views are both empty has no range and is dropped
without a result. The early test has no other bypass in the base design (see
section 13 for ECO 2).

The walker takes each non-empty view's own super-tile range in raster order,
rows outer. A primitive takes max(n0, n1) steps, where n_v is the number of
super-tiles in view v's range. A view that has run out of super-tiles gets an
idle request, which reads no memory and returns an empty response, so all
partitions answer each step in order. The walker sends a step only when it
holds a request credit for all eight partitions and a step credit for the
collector's tag FIFO. A one-step primitive leaves
the walker in one cycle, so one-step primitives flow at one per cycle.

The collector captures straight from the partition output registers into a
skid per partition. It pops one aligned step per cycle when all eight
responses are present and the output stage can take it. The east ready input
is registered before use, so the output stage is a two-entry skid buffer.

3.3 Latency
-----------

Without contention the result register is loaded for cycle 11 at 16 lanes,
and simulation of the top RTL gives the same 11 cycles. At 8 lanes a bank
word is compared in two cycles and the count would be 12. The latency limit is
given in Chertan-HZC interface, section 8, and leaves two cycles free. One of
them is kept for a repeater stage on the hop from the partition output
registers to the collector, which is up to about 520 um long and takes about
450 ps at SS. The top testbench's workload run measures latency_cycles as 11.

3.4 Compare lanes
-----------------

The lane count LANES is 16. The hand-off sheet accepts 8 to 16, but at 8 lanes
a step takes two bank cycles, so the step rate halves and the targets of at
least 990 primitives and 990 steps per 1000 cycles (Chertan-HZC interface,
section 8) cannot be met. The partition was placed at 16 lanes in run 005 with
a worst setup slack of +50.3 ps at SS (ideal clocks).

4 Partition pipeline
====================

4.1 Age order
-------------

Each operation that enters a partition (test, fine update, clear, maximum
query) is ordered by its entry cycle. When an update and a test enter in the
same cycle, the update is older. Each memory (the four banks, and the coarse
store with its line buffer) serves the operations that use it strictly in age
order. A test therefore sees all updates that entered the partition before it
or in the same cycle, which is stronger than the hand-off sheet's six-cycle
rule. The memory cycles that each operation takes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Operation
     - Banks
     - Coarse unit
   * - test
     - one read of word s in each bank
     - one service cycle, plus one read of word s on a line miss
   * - idle request
     - one service cycle in each bank, no read
     - one service cycle, no read
   * - fine update
     - one read and one write of word s in bank b
     - one line update, after a line fill of four service cycles on a miss
       (six when the victim line is dirty)
   * - clear
     - one write of word s in bank b
     - as a fine update
   * - maximum query
     - none
     - one service cycle, plus one read of word 64 + s on a line miss

A test is served by each of its five memories in that memory's own free
cycle. Each memory keeps its part of the answer in an answer queue of
ANSWER_DEPTH = 6 entries, and the response leaves in request order once all
five parts are present. A memory reserves its queue entry when it serves the
test, so a memory that has run six tests ahead of the slowest one waits.
Only test reads wait for answer space, and update reads never do, so the
stall cannot block the updates that the slower memory is serving. The queues
are bypassed when empty, which gives the stages 6 to 9 of section 3.1. The
RTL decides each memory's next operation one cycle before it drives the
address, which shifts all memory paths by one cycle alike.

The coarse unit serves one operation per cycle. A fine update or clear whose
line holds s still takes one service cycle for the line update.

4.2 Merge unit and forwarding
-----------------------------

The partition has one merge unit and one merged-word register, shared by the
four banks. Updates leave the update queue in entry order, at most one per
cycle, and an update waits until its bank has served every older test and is
not in its write slot. The update credit is returned when the update leaves
the queue. The coarse part of the update is held in a separate queue of
COARSE_DEPTH = 6 entries until the coarse unit serves it.

A fine update reads word s of bank b in its address cycle A. In cycle A + 1
the merge unit replaces field f and loads the merged-word register. In cycle
A + 2 the word is written, and the bank takes no other address in that
cycle, so the next read of that bank waits one cycle. A merged word is
therefore always written in the cycle after its merge, and at most one write
is pending in the partition.

In the data cycle of every read, of a test or an update, the word address is
compared with the merged-word register, and on a match the register replaces
the SRAM data. In a bank, the match is registered once per field beside that
field's compare lane, since one register driving all 256 select bits set the
partition's worst setup path (run 035). Under the rule above this covers every read issued in the
merge cycle of an older update to the same word. Without forwarding, updates
A (bank 0, word 5), B (bank 0, word 9) and C (bank 0, word 5, another field)
on consecutive cycles would lose A.

A clear reads nothing. It loads the merged-word register with all 16 fields
set to max, and the word is written in the next cycle like a fine update,
with the same forwarding. A clear written in its own cycle would be
overwritten one cycle later by the pending write of an older fine update to
the same word.

The merge unit also compares each field of the old word with the new value.
Every field is compared with all five possible sources of the word (the four
bank read words and the merged-word register), and the result for the
word's own source is selected after the compares. A fine update whose new
value is below the old field is reported as lowering on pmx_lower, and so is
each clear. Each field compares and writes from its own register copy of
the new value. A single register drove about 176 loads a bit through a
buffer tree, which gave the compares their latest arrival (run 039). The write of a field is driven by four selects of four bits each,
so that ECO 1 (section 13.1) can gate them with a small load. The coarse
maximum of the merged word is a two-stage tree, and the coarse unit can use
it from cycle A + 4. The coarse minimum becomes the lesser of the old minimum
and the update's minimum.

4.3 Line buffer and queries
---------------------------

The coarse store has one port and no bit mask, so coarse values are changed
in a write-back line buffer of eight lines. A line is chosen by s[2:0] with
tag s[5:3] and holds the minima and maxima words of one super-tile and a
dirty bit, so one row of super-tiles fits.

An update at the head of the coarse unit's order first waits until its
coarse maximum exists. If its line holds another super-tile, it then writes a
dirty victim back (minima, then maxima), reads both words of s and fills the
line, and nothing else enters the coarse unit meanwhile. It then writes the
new minimum and maximum into the line and marks it dirty. A clear writes its
minimum and maximum into the line without waiting for the bank. Younger tests
and queries wait behind the update, so they see its coarse values.

Tests and queries take their coarse values from the line in their service
cycle when it holds s. On a miss they read word s (tests) or word 64 + s
(queries) from the store, with the data one cycle later, and they never
allocate. A maximum query is answered when it reaches the head of the coarse
unit's order, after all older updates have reached the line. The reply is
the largest of the four coarse maxima of s.

5 Updates and super-tile maxima
===============================

5.1 Routing
-----------

Each link has a queue in the top. An update (X, Y, f) on a link of view v goes
to partition p = ((X & 3) + (Y & 3)) mod 4 of view v, with
s = 8 (Y >> 2) + (X >> 2) and bank b = Y & 3. The router keeps one update
stream per partition and picks for it, round robin, between the heads of the
view's two links. The router output register is the one point at which the
top watches updates. A link credit is returned when its queue entry leaves
the router. Reserved operations leave the router at once and are dropped.

Each link is captured where its channel meets the spine, in a register fed
only by the pins, and the credit pulse is registered once at the queue and
once more beside the capture register. Without contention an update taken at
the link in cycle U leaves its queue in cycle U + 2, has its link credit
returned in cycle U + 4, raises M[s] by cycle U + 4, and enters its partition
in cycle U + 4.

5.2 Raise and refresh
---------------------

A fine update or clear that leaves the router with a maximum above M[s]
raises M[s] to that value within two cycles. Lowering is done by a refresh.
A lowering report from a partition sets stale[s]. When refresh_enable is set
and at least 32 cycles have passed since the last injection, the engine picks
a stale super-tile s round robin, clears stale[s], and injects a maximum query
for s into all eight streams in one cycle. The injection waits until every
partition stream holds a credit, and no stream takes an update in that cycle.
The engine folds the maximum of each update to s that leaves the router after
the injection, lowering ones included, into a running maximum. When all eight
replies are in, it writes M[s] as the larger of the fold and the replies. One
refresh runs at a time.

A lowering report that arrives during a refresh sets stale[s] again. If the
bit were cleared at the end of the refresh instead, that report would be lost
and M[s] would stay above the true maximum for good. When a raise and a
refresh write reach M[s] in the same cycle, M[s] takes the larger value.

The result is never below the true maximum. Each query stands at the same
point in its partition's stream as the updates the top watched. Updates ahead
of the query are in that partition's reply, because the partition answers
only after all older updates have reached its line buffer, and updates behind
it are in the fold. Once no update is in flight and no super-tile is stale,
M[s] equals the true maximum.

The 64 maxima are held in flops, and the four links write them through one
compare each. When several links raise the same super-tile in one cycle, only
the largest raise is kept, so at most one link writes an entry. The kept
raises are registered with the decode of their super-tiles, one select bit
per link and entry. In the next cycle each link reads the entry of its
super-tile through a 64:1 select, compares its raise with that value, or with
the refresh value if the refresh writes the same super-tile in that cycle,
and offers the larger one to the entry. An entry therefore holds no
comparator, only its flops and the choice among the values offered to it.
With a comparator in every entry the maxima took 16,795 logic cells, against
9,819 in this form (section 10.2).

After a core reset M[s] is 16'hFFFF, no super-tile is stale, and the depth
store is undefined until it is cleared by coarse-tile clears. Since a clear is
reported as lowering, clearing the screen marks all super-tiles stale. In
simulation refreshes then start every 35 cycles, so the 64 refreshes bring
M[s] to the true maxima in about 2,240 cycles. The bound given to verification
(Chertan-HZC interface, section 9.3) is 4,096 cycles. Test traffic can start
during this time, but the refresh queries then take coarse unit cycles from
it.

6 Flow control
==============

The boundaries inside the block are flow-controlled by credits, and each
partition port is a flop on both sides. A receiver grants its depth as credit
pulses after reset, and returns one pulse when it frees an entry. A credit
loop is the number of cycles from the edge at which a credit is spent, where
the receiver samples the valid, to the first edge at which the credit
returned for that entry can be spent again, without backpressure. Every cycle
of a loop is one register. In the partition RTL req_credit is returned in the
cycle of rsp_valid at the earliest, and upd_credit 3 cycles after upd_valid
when the update leaves the queue at once (Chertan-HZC interface, section
11.4).

The loops are listed below with the registers that make them up, in order
from the sender. The spare is the depth less the loop.

.. list-table::
   :header-rows: 1
   :widths: 20 10 46 12 12

   * - Credit
     - Depth
     - Loop registers
     - Cycles
     - Spare
   * - request (REQ_DEPTH)
     - 16
     - walker spine register (req_valid), partition input register, bank
       address register, bank SRAM read, response and credit output
       registers (rsp_valid, req_credit), walker credit count
     - 6
     - 10
   * - response (RSP_DEPTH)
     - 6
     - response output register (rsp_valid), collector skid and step-ready
       flag, rsp_credit register, partition input register, response credit
       count
     - 5
     - 1
   * - partition update (UPD_DEPTH)
     - 4
     - router output register (upd_valid), partition input register, update
       queue entry, upd_credit register, router credit count
     - 5
     - -1
   * - link (UPD_LINK_DEPTH)
     - 8
     - link capture register, link queue entry, credit register at the queue,
       credit register at the pin (updN_credit), then the backend
     - 4 + b
     - 4 - b
   * - step (TAG_DEPTH)
     - 16
     - walker tag register (tag_valid), the four registers of the request
       path to the partition's response, collector skid and step-ready flag,
       step return register, walker step credit count
     - 8
     - 8

In the link row b is the number of cycles from the cycle in which updN_credit
is high to the cycle in which the backend drives updN_valid with that credit.
A backend that sends in the cycle of the pulse has b = 0, and one that
registers the pulse first has b = 1.

The loops are counted from the RTL registers. They were also measured once
in an RTL simulation of hzc_top that is not kept in the repository. The
sender under test was held to one credit and offered a transfer in every
cycle, so each transfer waited for the return of the one before it, and the
spacing of the transfers gave the cycles in the table. The same runs with the
full depth gave the rates below.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Credit
     - Traffic
     - Transfers per 1000 cycles
   * - request
     - a step offered in every cycle
     - 1000
   * - response
     - a step offered in every cycle
     - 1000
   * - partition update
     - both links of a view send only to one partition
     - 800
   * - link, b = 0 to 4
     - one link sends in every cycle it holds a credit, spread over the
       four partitions of its view
     - 1000
   * - link, b = 5
     - as above
     - 889
   * - link, b = 6
     - as above
     - 800

At one step per cycle six request credits are always in the loop, and the
other ten cover tests that a partition holds back, for example behind
updates at one of its banks. The response depth covers its loop with one
entry to spare, and the skids can take every response in flight when
res_ready falls. The partition update loop is one cycle longer than its
depth, so one partition takes at most four updates in five cycles (0.8 per
cycle). The view's two links deliver at most 0.5 per partition per cycle when
their updates are spread over the four partitions, so the limit binds only on
bursts to one partition. A link sustains one update per cycle when b is at
most 4, which means that the backend must send with a returned credit no
later than four cycles after its pulse.

7 Throughput and memory budgets
===============================

Each bank can serve one read or one write per cycle. A step takes one read,
a fine update a read and a write, and a clear a write. The coarse unit serves
one operation per cycle, and its store port is shared in the same way. The
budget of the store port per 1000 cycles is given below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - User
     - Port cycles
     - Bound
   * - tests
     - one per step, none on a line hit
     - 1000 with large primitives and no line hits
   * - refresh queries
     - one, none on a line hit
     - 31, one start every 32 cycles
   * - update misses
     - two reads, plus two writes if dirty
     - four per miss

Without updates and once the refreshes after a clear have ended, tests alone
use the coarse unit and the step rate stays at one per cycle. With updates,
let u_b be the updates per cycle to one bank and u the updates per cycle to
one partition. A partition then sustains a step rate t with t + 2 u_b <= 1 at
each bank and t + q + u + m u <= 1 at the coarse unit, where q is the query
rate and m the mean number of miss cycles per update. Every step takes one
coarse cycle, including an idle step and a test that hits the line buffer,
and age order does not let a test and an update-port operation share a cycle.
The term u is the line update that every fine update and clear takes. A miss
holds the coarse unit for four cycles before its line update, or six when the
victim line is dirty, and m is 0 when all updates hit a line. The store port
is used in only some of these cycles and does not limit the rate. With all
four links busy and their updates spread evenly, u = 0.5 and u_b = 0.125, so
the banks allow t = 0.75 and the coarse unit t = 0.5 on line hits. Age order
divides the memory cycles between tests and updates by arrival, and the
update links slow through their credits.

Scattered updates that miss the line buffer take up to seven coarse cycles
each, which at u = 0.5 asks for 3.5 times the coarse unit. With age order a
test waits only for the updates that entered before it, and those are limited
by the update credits, so tests keep moving while the links slow down.

The partition testbench measures the rates below (throughput run, updates to
eight super-tiles over the four banks). The run queues all its tests and
updates at the start and sends each stream as fast as its credits allow.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Condition
     - Tests per 1000 cycles
     - Updates per 1000 cycles
   * - tests only (2,000 tests in 2,003 cycles)
     - 998
     - 0
   * - tests and updates sent together (2,000 tests and 765 updates in
       2,813 cycles)
     - 710
     - 271

The window ends at the last response, and the other 234 updates of the run
enter after it. Counted from the coarse unit's signals in a copy of the
bench (seed 2), the coarse unit serves 2,000 tests and 758
line updates, spends 48 cycles on eight dirty misses and is idle in 7 cycles,
which accounts for all 2,813 cycles. In steady state it serves 728 tests and
272 updates per 1000 cycles, so t + u = 1 holds with equality. The split
follows age order, because an update is issued only when its bank has passed
every older test, and its credit returns only then. The top testbench's
workload run measures tiles_updates_per_kcycle as 260.4 with all four links
busy.

8 Clocks, resets and crossings
==============================

8.1 Domains and modes
---------------------

Clock core (port clk_core) runs everything but the register file. Clock regclk
(port clk_reg) runs the register file and is asynchronous to core. The modes
are func and shift. Periods and uncertainty are given in Chertan-HZC
integration notes, section 2.

8.2 Reset structure
-------------------

Each reset input (rst_core_n, rst_reg_n) is asserted asynchronously at the
port and passes a two-flop synchronizer in its own domain for both assertion
and release. All flops reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Only control state is reset (valid bits, pointers,
counters), never wide data. In each domain the flops that drive ready, credit
and acknowledge ports clear at the first edge k of the synchronized reset.
The partitions' rst_n pins follow from a pipelined copy PART_RESET_STAGES = 2
cycles later, one copy per partition. The copies are kept through
synthesis, which would otherwise merge them into one flop. Each partition registers rst_n once
more before it fans out to its control flops, because the pin arrives late in
the cycle from the spine. Its five credit and valid output flops also clear on
the pin itself, so that they are low at the second low edge from any power-up
state. The top's own zones take one extra stage to match,
so the rest of the top and all partitions reset at edge k + 3, in the same
cycle as each other. No port completes a transfer while the logic behind it
is in reset, and no asynchronous edge reaches a neighbour's synchronous
input. test_mode selects the raw reset port in place of the synchronizer.

After a core reset the top keeps prim_ready and upd_link_up low until a
control word has arrived and all partitions have returned their initial
request and update credits. core_ready is then set, prim_ready may rise,
upd_link_up rises in the next cycle and the link credits follow. The logic
leaves reset at most six core edges after rst_core_n rises. The partitions'
credits arrive about 25 core cycles later, within the crossing holdoff of
section 8.3. After the holdoff the control word takes at most two phases of
the loop, or four when the register side's request is already high, so
bring-up ends at most about 155 ns after the rise. Chertan-HZC interface,
section 10.1 allows 16 regclk cycles.

8.3 Control and snapshot crossings
----------------------------------

Control values cross from regclk to core as a held word under a continuous
four-phase request and acknowledge loop. Counter snapshots cross back the same
way, with the core capturing its status and counters into its held word at the
start of each round. hzc_sync synchronizes only req and ack, and no data bit
passes a synchronizer. The rules below keep the held words stable while the
other side may capture them:

- The register side loads its held word only in the cycle in which it raises
  its request. The core loads its word over the four cycles that end with the
  one in which it raises its request (section 8.4). The held words are not
  reset.
- The acknowledging side captures the word when its synchronized request is
  high and its acknowledge is low, and raises the acknowledge in that cycle.
- After a core reset the core ignores both crossings for CROSSING_HOLDOFF = 64
  core cycles. It neither acknowledges a control request nor raises a
  snapshot request in that time.
- After the holdoff the core takes a control word only from a round whose
  rising request it has seen. A request that is already high when the
  holdoff ends is acknowledged without taking its word.
- Until the first snapshot after a register reset has arrived, STATUS and the
  counters read 0.

The holdoff is set by both resets falling together at their minimum lengths.
The register side clears its flops at most six regclk edges (60 ns) after
rst_reg_n falls, and until then its request, acknowledge and held word are
whatever it powered up with. After a minimum-length core reset the logic
first runs at least 12.2 ns after the fall. The synchronized request that the
core sees when the holdoff ends was sampled 61 cycles later, at least 69 ns
after the fall, which leaves 9 ns of margin. The holdoff also covers a
core reset alone in mid-round, where the register side can still capture the
interrupted snapshot up to two regclk periods (20 ns) after the core's
request falls. The register side needs no holdoff, because its minimum reset
is far longer than the core's three-cycle capture window.

The second rule keeps a random word out of the core when the holdoff ends in
the middle of a round. The extra round that it can cost is the only deadlock
hazard, and it cannot stall, because the core acknowledges every request
that it sees after the holdoff. Each side's rule is then enabled in exactly
one phase of the loop, so the loop keeps turning for any reset combination.

A phase of the loop takes at most four edges of the receiving clock (one
lost to setup, two synchronizer stages and the answering flop). The four
phases alternate between the clocks, so a round takes at most eight edges of
each, about 88 ns in func mode. A snapshot round takes four more core edges
for its segment loads. A core event reaches its count three core cycles
later, then waits at most one snapshot round for the next round to start and
four regclk edges to be captured, about 14 regclk cycles in all. A CONTROL
write waits at most one round and four core edges, about 9 regclk cycles.
Chertan-HZC interface, section 7.4 allows 20 and 12. In simulation of the
top RTL a round takes 6 regclk cycles.

8.4 Event counters
------------------

The five counts of the register map are kept in the core. Each event is
registered beside the unit that raises it and again beside the counters,
because the two can stand several hundred micrometres apart along the spine.
A count is held as four 8-bit segments with a registered carry between
neighbours (COUNT_SEGMENT_W = 8). The longest increment path is then one
segment wide. A carry out of segment k reaches segment k + 1 one cycle
later. The core loads segment k of every count into the held word k cycles
after segment 0 and raises its request with the last segment, so the word
holds the exact counts of one cycle.

The held segments load through enable multiplexers and have no clock gates.
In the first top tree a single gate per segment served all five counts, and
its clock net drew segment k of every count together, so each count was
spread over the die (carries at -126 ps, gate enables at up to -615 ps). A
gate per count and segment then left its eight held flops up to 100 um
apart, because each flop lies between its count bit and the snapshot
crossing, and the gate's branch reached them about 200 ps after the mean of
the tree (run 029). The start of a snapshot round is registered before
segment 0 loads, so every load enable comes from a flop of the load
sequence.

9 Test
======

All functional flops are scan flops. Flops are swapped to SDFH cells after
floorplan and stitched by location after global placement, by the project's
own odb scripts, because the flow's scan insertion fails on this PDK. SDFHx1
has only a QN output, so shift data inverts at each flop. No chain ends on a
synchronizer's first stage. The chains are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Chain
     - Clock
     - Content
   * - 0 to 15
     - core
     - chain c = 2j + k is a top segment followed by chain k of u_part<j>
   * - 16
     - regclk
     - the register file

The eight partitions are identical, so top segments of equal length keep the
16 core chains within one flop of each other. A core chain holds one sixteenth
of the top's core flops and half of one partition's flops. The partition
has 4,129 scan flops after placement (run 005), so its two chains hold about
2,065 flops each. Synthesis of the top gives 11,212 flops (run 024), the regclk flops
of chain 16 included. The stitched chain lengths are to be measured.
Shift runs both clocks at 10 ns.

Clock gates are ICG cells behind hzc_clock_gate, with SE driven by scan_en.
The SRAM wrappers hold the SRAM enables off while scan_en is high. In RTL the
scan ports are declared and scan_out is tied to 0.

10 Floorplan
============

10.1 Partition
--------------

The partition outline follows from its cell and macro area at 46%
utilization, as an upright 1.5:1 rectangle. The plan estimated 24,000 cells
of about 0.14 um2. The outline was first fixed from the first synthesis and
was enlarged after the merge unit of section 13.1 (run 029) added about 10%
of standard cells, which filled the first outline to 49.1%. The table gives
both derivations.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - First synthesis
     - Run 029 synthesis
   * - standard cells
     - 3,644 um2
     - 4,348 um2
   * - four banks and the coarse store
     - 6,586 um2
     - 6,586 um2
   * - core at 46%
     - 22,240 um2
     - 23,770 um2
   * - core at 1.5:1
     - 121.824 x 182.790 um (2,256 sites by 677 rows)
     - 126.144 x 189.000 um (2,336 sites by 700 rows)
   * - die with 1.08 um margin
     - 123.984 x 184.950 um
     - 128.304 x 191.160 um

The present outline is the second. Runs up to 030 used the first. The
synthesized partition of run 029 has 32,714 cells, more than the hand-off
sheet's estimate of 24,000 (run 005 had 29,636, of which 4,129 flops and 124
clock gates).

The macro pins all lie on the west edge on M4. The four banks stand in two
columns of two, 93.6 um high, with their pin edges facing a central channel.
The right column stands in R0 and the left column is mirrored (MY). The
columns stand against the west and east core edges, so the channel is the
core width less two bank widths, 126.144 - 2 x 33.25 = 59.6 um (55.3 um in
the first outline). The plan
assumed 45 um for a 120 um core with keep-outs between the columns and the
edges, and the wider channel gives the compare lanes and the merge unit more
room. The compare lanes sit beside each bank's pins and the merge unit at the
centre of the channel between the four banks. The coarse store stands at the
channel's south end, level with the lower banks, beside the line buffer. The
port registers and queues form a strip along the south edge, which faces the
spine, and all 209 signal pins lie on that edge. The partition routes on M1
to M6 and carries its supply pins on M6.

The SRAM pins are 24 nm squares on M4 at the 48 nm track pitch, so every
macro is placed on the routing grid rather than the row grid. Each macro is
lowered until its pin centres lie on M4 tracks, and the east column and the
coarse store are moved until their pin edge stands 2 nm from an M5 track,
as the west column's does. Without either, detailed routing found no access
to the east banks' pins or left tens of thousands of violations at the pin
fields (runs 012, 013 and 017). The M5 supply straps are spread evenly
across the channel, 3.2 um clear of both pin edges.

The paths through the field compares are repaired to a 600 ps cycle from
the floorplan on, which puts below[f] about 780 ps after the edge and keeps
the ECO 1 reserve of section 13.1. The budget lives in the implementation
SDC only. Hold misses left on the routed partition are fixed by moving cells
on their paths to a slower threshold flavour, which shares the layout, so no
wire changes. The swaps are chosen on the routed database between fill and
the final report, where a cell is swapped only while it keeps 40 ps of
setup slack. On run 041 67 swaps, nearly all on input buffers of request
and update pins, cleared a 0.7 ps miss at FF.

10.2 Top
--------

The partitions stand in two rows of four on either side of a horizontal
spine. Column j holds u_part<j> north of the spine in R0 and u_part<j+4> south
of it mirrored (MX), so both rows face the spine with their pin edges. The
outline is derived below from the partition die of 128.304 x 191.160 um, with
1.08 um from die to core on each side. Partition origins lie on a 0.432 um
grid common to the sites and the M5 tracks of the partition pins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - width
     - 2 x 1.08 + 45.144 (west zone) + 4 x 128.304 + 3 x 10.368 (channels)
       + 25.002 (east zone) = 616.626 um
   * - height
     - 2 x 1.08 + 2 x 191.160 + 44.820 (spine) = 429.300 um
   * - aspect
     - 616.626 / 429.300 = 1.44

The west end zone holds the primitive capture, the early test, the super-tile
maxima, the walker and the request fan-out. The east end zone holds the
collector and the output stage. The update router, the refresh engine and the
register file sit at the centre of the spine.

The maxima table and the early test are placed as one block in the west end
zone. The table's four 64:1 read selects tap all 1,024 stored bits, and the
early test compares every maximum with the far-eye bound, so these wires stay
inside the block, and only the raise words of the four links and the refresh
engine's about 100 lines cross the spine to reach it. Global placement had
spread the table along the spine between the early test and the update
links, where its 1,024 maxima and 256 link hit lines ran beside the partition
requests, and global routing overflowed by 87,038 between the first two
partition columns (run 051). After global placement the table's flops, the
logic that only they use and the early test's logic up to its flops are
therefore moved into a box that fills the zone's width, centred on the spine,
at 40% density (41.9 x 113.1 um for 12,600 cells, run 052). The cells keep
their order from global placement, with the spine's length turned into the
box's height. The zone is 45 um wide for this block. In a 25 um zone the box
was 230 um high, and the vertical wires inside it overflowed (run 052). The
spine is 44.820 um high.

The event counts and the register file are tied to the rest only by a few
wires, and global placement spreads them over the empty corners of the end
zones. They are therefore moved after global placement, with the logic that
only they use, into one strip each near the spine's centre, a quarter of the
spine high at 20% density and side by side along it (run 036). Square
blocks at 30% density took 62% of the spine's height at one column, and
global routing kept about 200 overflow on M6 there (run 034).

The channels are 10.368 um wide and hold repeaters only. The update links reach the spine through the
south ends of the three channels of the south row, and the register port
through the north end of the centre channel. Their capture and output
registers stand at the spine end of the channel with the rest of the logic.
Placed at the die edge they were clocked about 90 ps after the port mean,
and hold repair put chains of up to 15 buffers on each update input (run
036).

The cells are placed at a target density of 55%, and every cell keeps one
site free on each side at legalization, for pin access on M2. The spine's
edges held 75 to 86% of their area in cells after the tree, and detailed
routing left most of its violations there (run 036). A density of 42% left
about as many after two passes and put the walker's credit counters in the
middle of the spine, 143 ps short of setup after placement (run 038).

Sign-off holds the synthesized top to 45,000 logic cells, buffers and ties
aside, which is 1.5 times the planned 30,000. The top synthesizes to 39,969
logic cells (44,017 in all) with 11,318 flops, against the hand-off sheet's
estimate of 15,000. The difference is storage at the depths that the
interfaces and credit loops fix. The table below gives the logic cells of
each unit, flops included, from a synthesis that keeps the hierarchy. It was
taken before the reset copies were kept (section 8.2), and its total differs
from the flat count by a few hundred cells.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Logic cells
     - Flops
   * - super-tile maxima
     - 9,819
     - 1,429
   * - response skids (8 x 6 entries of 68 bits)
     - 8,112
     - 3,336
   * - capture, early test and primitive queue
     - 6,140
     - 1,324
   * - link capture and queues
     - 4,864
     - 1,800
   * - refresh engine
     - 2,721
     - 294
   * - output stage
     - 2,422
     - 1,197
   * - router
     - 2,102
     - 512
   * - tag FIFO, step assembly and response credits
     - 1,995
     - 638
   * - core registers and event counts
     - 1,234
     - 367
   * - walker
     - 792
     - 197
   * - register file
     - 479
     - 203
   * - resets
     - 18
     - 8
   * - total
     - 40,698
     - 11,305

The storage depths stay as they are. The link queues hold the eight credits
that the interface grants. Because prim_ready is registered, at one
primitive per cycle it must count four primitives still on their way to the
walker, so the primitive queue needs five entries. The response skids are
sized by the response loop (section 6), and the tag FIFO holds one tag for
each of the 16 steps that the step credits let into flight. The maxima
were rebuilt with one compare per link instead (section 5.2), which took
6,976 logic cells off that unit.

The spine is sized by the wires that cross it. Just west of the centre, a
section carries the responses of the four western partitions (4 x 70), the
requests of the four eastern ones (4 x 57, counting one bus per partition),
the updates and reports of the western partitions (4 x 72), two update
links (2 x 50) and the raise and refresh lines of the maxima table (about
100), about 1,000 wires in all. A 44.820 um spine has 2,878 horizontal
tracks on M2, M4 and M6 (1,245, 933 and 700), so the section uses about 35%
of them. The spine was 40.230 um high (2,569 tracks) while the maxima table
stood in it, and 1,881 wires crossed that section (run 051). It was raised
by 17 rows with the west zone, to keep the die near 1.4:1.

The top routes signals on M1 to M7 and power on M8 and M9. Its placed area
and utilization are to be measured.

Routed wires at the top are slower than the global router's estimates. On
run 038, which was not repaired after global routing, the event counters'
carry chain read +3.9 ps of setup on the estimates and -169.0 ps routed,
and 545 pins were over the slew limit. The top is therefore routed globally
once, repaired on those estimates with 30 ps of setup margin and slew 30%
inside the limit, legalized and routed globally again. The repair reads the
first route's estimates back from its SPEF and estimates the nets it
changes from placement, because the router's incremental mode stopped the
top three times (GRT-0116, GRT-0183 and GRT-0228). A repair on the routed
database was no cheaper in run 040, where detailed routing in a new session
routed every net again. What stays on the routed top is fixed by
threshold swaps as in the partition (section 10.1), with setup misses
moved to faster flavours where hold keeps 10 ps.

The top's detailed route takes longer than a run on this machine may last
(over seven hours on 14 threads, run 054). The router therefore writes its
database after every pass that leaves violations, and `make
top-route-resume` continues from the newest one that reads back whole. The
router keeps the wires of such a database. Its first three passes route
only nets without wires, and the later ones rip up nets around violations
as usual.

11 Clocking
===========

Each partition has its own core tree, built inside the hardened block. The top
tree drives the top's registers and the eight partition clock pins, and is
balanced to the partitions' registers by the clock tree path latency in their
timing views. Clock regclk has a small tree in the register file.

11.1 Partition tree
-------------------

The tree is built in four steps, which are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Action
   * - SRAM pins off
     - The five SRAM clock pins leave the core clock net before clock tree
       synthesis, so the tree builder balances the flops and clock gates alone.
   * - Tree
     - LVT buffers of drive 4, 8 and 12, wires estimated and routed on M5 and
       M6, the low-resistance layers of the partition.
   * - SRAM branch
     - A trunk buffer beside the clock pin feeds one BUFx12f beside each SRAM
       clock pin. The branch has fewer stages than the flop tree, so the SRAMs
       are clocked early.
   * - Repair
     - The constraints are read again with the tree built, and setup and hold
       are repaired with margins of 15 ps and 12 ps. Hold inside the partition
       reads a few ps worse in flat timing than alone, which the margin covers.

The SRAM clock offset is derived below for one partition, whose SRAMs have
1,129 input pins.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - SRAM input hold, derated by 10%
     - 55 ps
   * - hold uncertainty
     - 8 ps
   * - SDFHx1 clock to output at FF
     - 33 to 43 ps
   * - hold shortfall at zero skew
     - about 25 ps on each input
   * - shortfall with the SRAM clock 50 ps early
     - none, about 25 ps spare

Without the offset each SRAM input would need hold buffers. The address and
write-data cycle pays the offset out of short flop-to-pin paths, and leaves
937 - 28 - 55 - 50 = 804 ps. The read cycle gains it and leaves
937 - 28 - 240 + 50 = 719 ps from the derated clock-to-output to the answer
queue flops. The offsets as built are given in the run records.

11.2 Top tree
-------------

The top tree drives about 11,000 top flops, about 200 clock gates and the
eight partition clock pins from clk_core at the west edge. It is built in
three steps.

1. The partition clock pins are taken off the clock net before the tree is
   built, and hard placement blockages cover each channel except 25 um at
   either end. The tree builder is run with -no_insertion_delay, so that the
   clock gates stay on the register tree. With the partitions on the clock
   net it puts them and every clock gate on a macro tree clustered up to
   370 um wide, and the top's flops spread from 900 to 1191 ps (run 025).
   Tree buffers that the legalizer placed halfway up a channel drove nets
   across the partitions (run 027), which the blockages prevent.
2. Two BUFx12f stages are put in front of the root buffer (about 31 ps at
   SS). The partitions must see the clock one partition insertion delay
   before the top's flops, and the east pins lie about 360 um from the
   nearest tree net that is early enough, so the top's flops are made later
   instead. A further stage is added in any round in which a partition pin
   is late on its earliest feed.
3. Partition clock pins, gated branches and the leaf buffers of ungated port
   registers are then fed from the tree together. A feed is a BUFx8 beside
   the driver of a tree net, BUFx12f repeaters every 100 um, BUFx2 delay
   buffers of about 30 ps each and, for a partition, a BUFx12f beside the
   pin. At most six feeds hang on one tree net, because taps on the trunk
   loaded the root buffer by about 70 ps (run 038). A partition pin aims at
   the flop mean less the partition's insertion delay, the mean of the
   minimum and maximum clock tree path arcs of the slow view. A gate with at
   least 16 flops is fed when its flops lie more than 25 ps from the mean,
   a gate of port registers when they lie more than 15 ps from it, and a
   leaf buffer of ungated port registers likewise, because every port
   register must lie within 5% of the period (46.9 ps) of the mean. Four
   flops in five sit below a gate, so with the gates on the mean the
   ungated leaves were about 85 ps early. Every round measures the mean,
   the tree nets and every fed pin again, midway between the early and the
   late arrival as sign-off does, and the best of up to eight whole rounds
   is kept. On the placement of run 038 at density 0.55 this put the
   partition pins within -18.9 and +15.2 ps of their target at SS, and the
   port registers within 37.6 ps of the mean at SS and 37.4 ps at FF, with
   2,052 hold buffers (earlier steps: 101.9 ps and 5,332).

Wires are estimated and routed on M5 to M7. Clock regclk has its own small
tree in the register file. The constraints are read again with the tree
built, and setup and hold are repaired with margins of 5 ps and 6 ps.

A timing view written before the partition's tree carries the partition's
whole clock net as the capacitance of its clock pin, 808 fF, and no insertion
delay. The top tree built against such views (run 014) reached one partition
clock pin 1.96 ns after the edge at SS and was stopped, so the top tree is
built only once routed views exist.

11.3 Top clock gates
--------------------

A top clock gate is clocked 140 to 250 ps ahead of the flops that it drives,
by its own delay and by the buffers that the tree builder places under it. The
ICG needs about 80 ps of enable setup at SS, so an enable has about 600 ps of
the cycle where a flop's data input has about 900 ps. In the first top tree,
built on the placement of run 019, the worst setup paths ended on gate enables
that carried a compare, an arbitration result or the prim_valid port (up to
-615 ps). Every top gate enable is therefore a flop output, or an AND or OR of
a few flop outputs, and value conditions are evaluated on the data side. The
gates whose enables were changed are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Gate
     - Enable
     - Data side
   * - primitive capture
     - prim_ready (registered)
     - loads the pins in every ready cycle, and capture_valid is prim_valid
       and prim_ready
   * - entry s of M[s]
     - raise decode or refresh decode of s, registered one cycle ahead
     - the larger of the raise and the held value, or of the raise and the
       refresh value in a refresh cycle
   * - router output j
     - a link queue of the view may hold a head, or a query waits
     - the picked head or the query, and upd_valid marks a send
   * - raise register
     - any link queue may hold a head
     - raise_valid marks the updates that leave the router
   * - result entry i
     - step ready (registered), output space and tail = i
     - the assembled step
   * - held segment k of each count
     - load stage k (registered)
     - segment k of that count

The table decodes its entries from the raise register and from the refresh
engine's combine stage, one cycle ahead of the write. A raise therefore
reaches M[s] by cycle U + 4 (section 5.1), and the refresh write keeps its
cycle. The queue flag that opens the router gates is registered from the
queue's head and its capture register, so it is high in every cycle with a
head and one cycle longer. The primitive capture register and the router
outputs also load in cycles without a transfer, which costs clock and spine
power while the links are busy.

Note that a register under these gates must not hold its value through a data
mux whose select is the late condition alone, because synthesis turns such a
mux into a second ICG with that condition as its enable. An M[s] entry takes
an AND-OR of the values that the links and the refresh offer it, each already
compared with the held value, and synthesis keeps it as data.

12 Timing budgets
=================

12.1 Top ports
--------------

Port budgets are measured from the mean clock arrival at the port registers.
The hand-off sheet gives the external delay of each link, and the time left
inside after setup uncertainty is derived below.

.. list-table::
   :header-rows: 1
   :widths: 24 26 20 30

   * - Link
     - External delay
     - Inside
     - Structure
   * - primitive (prim_*)
     - 610 ps (65%)
     - 299 ps
     - capture flops at the west pins, nothing before them
   * - result (res_*)
     - 420 ps (45%)
     - 489 ps
     - output stage in the east zone
   * - update (upd*)
     - 375 ps (40%)
     - 534 ps
     - capture flops at the spine end of the channels, nothing before them
   * - register (reg_*)
     - 5 ns
     - 4.97 ns
     - register file at the centre

Each update link input feeds one capture flop and nothing else, and each
credit output and upd_link_up is driven by a flop whose only load is its pin.
The pin wire is then the whole path inside, about 190 um and 165 ps at SS
with repeaters when the flops stand at the spine end of the channel. The
capture and credit registers add two cycles to the link credit loop
(section 6).

The result outputs are driven from the two entries of the output stage
through one select per bit. The select is the head register, corrected by a
transfer seen one cycle late (shown and ready_seen). One head register drove
about 580 selects through a buffer tree, and on the placed top the result
outputs missed setup by about 10 ps through it. The select is therefore
formed nine times, each from its own copies of the three registers, which
are kept through synthesis and updated alike. Each select drives one group
of bits whose pins lie together on the east edge, namely eight groups of 64
mask bits and one of the 71 accept and tag bits at the spine. res_ready then
drives ten flops, ready_seen and its nine copies.

12.2 Partition ports
--------------------

Each partition port has a flop on both sides, so the partition's budgets
follow from the top's side of the hop. A hop along the spine runs up to about
520 um, between the end zones and the farthest partition, and takes about
450 ps at SS with repeaters. The core period less 28 ps of setup uncertainty
leaves 909 ps per hop, which is shared as given below.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Ports
     - External delay
     - Inside
     - Path inside the partition
   * - inputs, rst_n included
     - 700 ps
     - 209 ps
     - pin to input flop
   * - outputs
     - 650 ps
     - 259 ps
     - output flop to pin

The external delay covers the 450 ps wire and about 80 ps of flop clock to
output and setup on the top's side. It leaves 170 ps on inputs and 120 ps on
outputs for the skew between the top's tree and the partition's. The
partition constraints set these budgets in both modes, with a BUFx2 driver
and a 5 fF load on every port. rst_n has the common input budget. It reaches
the pin register and, through one AND gate, the five output flops. req_part_index is a constant and is
bounded by one period.

13 Late changes designed in
===========================

13.1 ECO 1
----------

ECO 1 replaces a fine field only when the update's value is below the old
field. In the base merge unit the compare result of each field (below[f]) is
a kept net, and each field is written through four kept selects of four bits
each (write_select[4f + q] drives bits 4q to 4q + 3 of field f). Every select
has its own gate and its own copy of the decoded field register, so that a
gate added on the select drives four bits only. The register copies carry the
keep attribute because synthesis merges registers with equal inputs
otherwise. ECO 1 gates each of the 64 selects with the compare of its field,
which in the RTL is one line of hzc_merge.sv::

   assign write_select[f][q] = select_clear[f] || (select_field[f][q] && below[f]);

In the netlist the select registers have inverting outputs and each select
is a NAND2 of them. The ECO therefore replaces the 64 NAND2 gates with 64
OAI21 gates, whose second input is the inverted compare from one new
inverter per field. It adds 80 cells and removes 64, against the limit of
150. Sign-off's equivalence check proves the changed netlist equal to the
synthesized patched RTL (run 048).

The gate puts the compare in series with the field write, so the base design
must keep at least 150 ps at SS on three paths: from the bank read data
through the compare, from the merged-word register through the compare, and
the ECO margin. The ECO margin is the required time at a select driver, less
the arrival at below[f], less the delay of an AO21 gate into the select's
load. The project's check (make eco1-reserve) reports all three per field.

The compare is built to arrive early. Each field is compared with all five
possible sources of the word (80 comparators), and the result for the word's
source is selected after the compares, so the word select no longer lies
between the SRAM outputs and the compare. The carry tree nodes are kept as
nets in alternating polarity, because synthesis sees no late arrival at the
SRAM outputs and would otherwise map a ripple chain. The compare select is
split over two kept groups and an OR2, so that below[f] is driven by a logic
gate. A buffer there would be removed at global placement, and the net would
lose its name.

The parallel compares add about 2,900 standard cells (10 %) to the
partition. The table below gives the worst field of each figure at SS on
the routed partition, before the change (run 041, make eco1-reserve) and
after it (run 048, the ECO's final extraction).

================================================  ==========  ==========
Figure                                            Run 041     Run 048
================================================  ==========  ==========
ECO margin, or slack through the new gates (ps)   +204.3      +212.8
Bank read and loop through the compare (ps)       +365.7      n/a
Hold through the new gates at FF (ps)             n/a         +104.2
================================================  ==========  ==========

After ECO 1 the router still raises M[s] for a fine update at or above the
stored field, which then changes nothing and is not reported as lowering. M[s]
then stays above the true maximum until that super-tile is lowered again. The
early test stays conservative but rejects less.

13.2 ECO 2
----------

ECO 2 adds CONTROL bit 1, early_test_override, which forces the early test
to pass. The base map keeps the bit free for it, and the base design has no
other way to disable the early test. The bit is written and read back on the
register side, rides the existing control crossing as bit 1 of the held
word, and is taken by the core together with refresh_enable. The core's
register stands at the control crossing, at the other end of the spine from
the early test. The verdict register therefore loads one more bit in cycle
2, verdict_pass, which is the override ANDed with the present bits of the
bounds register, and the reject term of cycle 3 becomes the AND of the 64
hidden bits and the inverted verdict_pass. A primitive with both views empty
is still dropped, because the walker has no step for it.

In the netlist the reject term is a reduction tree over the inverted outputs
of the 64 verdict_hidden registers. The ECO leaves the tree as it is and
clears one of its inputs, that of the hidden bit with the most setup slack,
through an inverter and a NAND2 with the inverted verdict_pass. The held
word and the core register take copies of the next-state gates of their bit
0 neighbours, with the data and their own output replaced, and share the
load enables. The write strobe of bit 1 is decoded again from the address
ports and the access strobe, because the base netlist merges the decode of
CONTROL into the gates of bit 0. The table below lists the cells that the
ECO adds. It removes none.

==============================================  =========  =====
Function                                        Registers  Gates
==============================================  =========  =====
CONTROL bit 1, write and read-back (regclk)     1          9
Held word bit 1 (regclk)                        1          2
Core register                                   1          3
verdict_pass and reject gate                    1          4
Total                                           4          18
==============================================  =========  =====

The 22 cells lie well inside the limit of 150. Each new register joins the
clock net and the scan chain of the register that it copies, so four chains
grow by one flop each, and verdict_pass stays on the verdict register's
gated branch. The figures below were measured on a copy of the placed
frozen top of run 052, with placement parasitics and ideal clocks at SS
(run 054). Legalization with every existing cell locked moved no existing
cell, and sign-off's equivalence check proved every register and output of
the changed netlist equal to the synthesized patched RTL. The placed top's
own worst setup path (-162.0 ps) is a link's reset copy, which the ECO does
not touch. The routed figures are taken when the ECO runs on the routed
top.

==============================================  ==========  ==========
Figure                                          Base        ECO 2
==============================================  ==========  ==========
Worst setup slack of the top (ps)               -162.0      -162.0
Reject path through the gated hidden bit (ps)   +404.0      +366.1
Reject path from verdict_pass (ps)              n/a         +386.8
Input of verdict_pass, setup (ps)               n/a         +423.2
Input of verdict_pass, hold (ps)                n/a         +64.4
Worst hold slack of the top (ps)                -0.2        -0.2
==============================================  ==========  ==========

13.3 Rules for both
-------------------

Macros, pins and the clock tree are frozen. Each ECO adds at most 150 cells
per level and moves at most 500 existing instances, and new flops join
existing clock leaves and scan chains. Each ECO is a script on the routed
database, proved equivalent to the changed RTL and signed off again.

14 Power
========

The hand-off sheet allows 3% static IR drop per rail. The drops of the two
levels add, so the limit is shared as given below. The millivolt figures are
at the 0.70 V typical supply.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Level
     - Share
     - Drop
     - Path
   * - partition
     - 1%
     - 7 mV
     - from the M6 supply pins to the cells and macro pins
   * - top
     - 2%
     - 14 mV
     - from the bump sites over M9 and M8 to the partition pins and top cells

For IR each 64x256 macro draws 4 mW and each 128x64 macro 2 mW, so the macros
of one partition draw 18 mW (25.7 mA) and those of all eight 144 mW. The cell
power comes from the workload run and is to be measured.

The partition grid has rails on M1 and straps up to M6, with straps over the
macros, whose supply pins are on M4. The top has a mesh on M8 and M9 fed from
the bump sites given to sign-off, via stacks through M7 to the partitions' M6
pins, and rails in the spine, end zones and channels.

15 Cell mix
===========

SLVT cells may be at most 32% of the cells on each level, which is about
9,300 cells of the placed partition and 15,000 of the top after synthesis.
LVT and RVT are free. Synthesis maps to LVT, RVT and SLVT. The partition's
SLVT share is 17.1% after synthesis and 10.5% after placement (run 005). The
shares of the routed levels are to be measured.

16 Verification
===============

A Python reference model gives the results, the depth store and the
super-tile maxima for a stream of primitives and updates, and writes the case
files for both testbenches. Two Murphi models check the update links, the
router and the refresh, and the partition's memory pipeline cycle by cycle.
What they found and what they leave out is described in the model checking
document. The top and partition testbenches check all results against the
model and report the figures listed in Chertan-HZC interface, section 8. Each
counterexample that the models found is a directed case of the partition or
top testbench. The partition testbench passes its case files, its directed
cases and its throughput run. The top testbench passes its twelve runs
(the number that the sign-off command allows). The refresh run plays
top_refresh, then top_lower_fields, then a directed check that raising fine
updates in every partition, bank and field, read from a bank or from the
merged word, leave REFRESH_COUNT unchanged, since only lowering reports mark
a super-tile stale (section 5.2). The lowering case and that check kill two
merge-unit mutants of the compare tree that the other runs left alive. The
top runs take about 58 s in all, above the 40 s that the sign-off command
aims at.

17 RTL freeze
=============

Both levels' RTL is frozen. The outlines that the ECOs keep are listed
below. The top's outline was widened after the freeze and before the first
layout of its frozen RTL, with the RTL, the pin order and the pin edges
unchanged (section 10.2, run 052).

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Commit
     - Die
     - Core
   * - hzc_part
     - 5ec5f41
     - 128.304 x 191.160 um (section 10.1)
     - 126.144 x 189.000 um
   * - hzc_top
     - 47f49ea
     - 616.626 x 429.300 um (section 10.2)
     - 614.466 x 427.140 um

The partition's routed layout passes every sign-off group with its frozen
RTL (run 049), and so does ECO 1 on it (run 053). The frozen top is placed
and routed globally with no overflow (run 052). Its detailed route, its
sign-off and ECO 2 on it are open (runs 054 and 055).

From the freeze on, a change to frozen RTL needs a reason from a report, a
review or a failing test. ECO 1 is applied to the frozen partition and
ECO 2 to the frozen top, each as a script on the routed database.
