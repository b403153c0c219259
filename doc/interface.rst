.. ============================================================================
.. interface.rst : ports, registers and ordering rules
.. ============================================================================

=====================
Chertan-HZC interface
=====================

1 Block
=======

hzc_top culls the primitives of both eyes against a hierarchical depth store
and returns, for each super-tile step, the fine tiles that can still be
visible. Its ports are specified in sections 2 to 10. The partition hzc_part
is hardened and delivered with its own views, and its ports are specified in
section 11 for its own testbench. Section 12 gives the changes made by the two
ECOs. The design behind these rules is in Chertan-HZC specification.

All ports of hzc_top are synchronous to clk_core except the register port,
which is synchronous to clk_reg, and the reset and test inputs. A transfer on a
valid and ready pair happens at a rising edge at which both are high. Each
cycle in which a credit output is high returns one credit. Outputs are
undefined until the first reset of their clock domain.

2 Ports
=======

The ports of hzc_top are listed below by the edge on which they are placed.
N runs from 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - prim_valid
     - in
     - 1
     - core
     - primitive offered (west)
   * - prim_ready
     - out
     - 1
     - core
     - primitive can be taken
   * - prim_data
     - in
     - 192
     - core
     - primitive, section 3
   * - res_valid
     - out
     - 1
     - core
     - result offered (east)
   * - res_ready
     - in
     - 1
     - core
     - result can be taken
   * - res_mask0, res_mask1
     - out
     - 256 each
     - core
     - fine-tile survive masks of views 0 and 1, section 5
   * - res_accept0, res_accept1
     - out
     - 16 each
     - core
     - coarse-tile accept bits of views 0 and 1
   * - res_tag
     - out
     - 39
     - core
     - step and primitive tag
   * - updN_valid
     - in
     - 1
     - core
     - update sent on link N (south)
   * - updN_data
     - in
     - 48
     - core
     - update, section 6
   * - updN_credit
     - out
     - 1
     - core
     - credit returned on link N
   * - upd_link_up
     - out
     - 1
     - core
     - the four update links are open
   * - reg_req
     - in
     - 1
     - regclk
     - register request (north)
   * - reg_write
     - in
     - 1
     - regclk
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 8
     - regclk
     - byte address
   * - reg_wdata
     - in
     - 32
     - regclk
     - write data
   * - reg_ack
     - out
     - 1
     - regclk
     - register acknowledge
   * - reg_rdata
     - out
     - 32
     - regclk
     - read data
   * - clk_core
     - in
     - 1
     - 
     - core clock (west)
   * - clk_reg
     - in
     - 1
     - 
     - register clock, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - rst_reg_n
     - in
     - 1
     - async
     - register reset, active low
   * - scan_en
     - in
     - 1
     - 
     - scan shift enable, 0 in func mode
   * - test_mode
     - in
     - 1
     - 
     - test mode, selects the raw reset inputs, 0 in func mode
   * - scan_in, scan_out
     - in, out
     - 17 each
     - 
     - scan chains 0 to 15 on core, 16 on regclk

3 Primitive link
================

A primitive is taken at an edge at which prim_valid and prim_ready are both
high. prim_ready can be low in any cycle, for example while the walker works
through a primitive of several steps. The fields of prim_data are given
below. View v occupies bits [76v+75:76v], and the view fields are shown for
view 0.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Field
     - Bits
     - Meaning
   * - x0, x1
     - [10:0], [21:11]
     - first and last pixel column of the view's box
   * - y0, y1
     - [32:22], [43:33]
     - first and last pixel row of the view's box
   * - zmin
     - [59:44]
     - nearest depth of the primitive in the view
   * - zmax
     - [75:60]
     - farthest depth of the primitive in the view
   * - far
     - [167:152]
     - far-eye depth bound, used by the early test
   * - tag
     - [191:168]
     - returned in the primitive's results

A view whose box is empty (x0 > x1 or y0 > y1) covers no tile.

4 Results of a primitive
========================

4.1 Early test
--------------

The union box spans the boxes of the non-empty views, and its super-tile range
is sx from ux0 >> 8 to ux1 >> 8 and sy from uy0 >> 8 to uy1 >> 8. The early
test may reject a primitive only when far is greater than the true maximum of
every super-tile in the range. The true maximum is the largest stored fine
maximum of the super-tile over both eyes, for some value of each fine tile
that section 9.1 allows the primitive to see. A primitive that could be
rejected may also pass, except as section 9.3 states. A rejected primitive gives no result, and neither does
a primitive whose views are both empty.

4.2 Steps
---------

Each non-empty view v has its own super-tile range, sx from x0 >> 8 to
x1 >> 8 and sy from y0 >> 8 to y1 >> 8, taken in raster order with sy outer.
n_v is the number of super-tiles in that range, and 0 for an empty view. A
primitive that passes gives max(n0, n1) results, one per step. Step k carries
view v's k-th super-tile when k < n_v, and view v is idle otherwise. Results
leave in the order in which the primitives were taken, and in step order. For
example, a view 0 box from (300, 0) to (700, 100) with an empty view 1 gives
two steps, super-tiles 1 and 2 for view 0, with view 1 idle in both.

4.3 Tile outcome
----------------

In a step, a fine tile of the view's super-tile, with global fine coordinates
(gx, gy) = (x >> 4, y >> 4), survives when x0 >> 4 <= gx <= x1 >> 4,
y0 >> 4 <= gy <= y1 >> 4 and zmin <= its stored fine maximum. A coarse tile
(X, Y) is accepted when x0 >> 6 <= X <= x1 >> 6, y0 >> 6 <= Y <= y1 >> 6 and
zmax is below its coarse minimum. Tiles outside the box give 0, and an idle view gives all zero. The
stored values of a coarse tile are undefined until it has been cleared after
the last core reset, and so are the outcomes that depend on them.

5 Result link
=============

A result is taken at an edge at which res_valid and res_ready are both high.
Once res_valid is high it stays high with the result unchanged until it is
taken, unless a core reset intervenes. The result fields are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Meaning
   * - res_maskV
     - [255:0]
     - bit 16c + f survives, c = 4 cy + cx, f = 4 fy + fx
   * - res_acceptV
     - [15:0]
     - bit c is the accept bit of coarse tile c
   * - res_tag view 0 tile
     - [5:0]
     - view 0's super-tile, 0 when idle
   * - res_tag view 0 active
     - [6]
     - 1 when view 0 is not idle
   * - res_tag view 1 tile
     - [12:7]
     - view 1's super-tile, 0 when idle
   * - res_tag view 1 active
     - [13]
     - 1 when view 1 is not idle
   * - res_tag last
     - [14]
     - last step of the primitive
   * - res_tag tag
     - [38:15]
     - the primitive's tag

Here cx and cy index the coarse tile within the super-tile and fx and fy the
fine tile within the coarse tile, as in Chertan-HZC specification, section 2.

6 Update links
==============

6.1 Updates
-----------

Links upd0 and upd1 update view 0, and upd2 and upd3 view 1. An update is sent
by holding updN_valid high for one cycle with updN_data. Its fields are given
below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Field
     - Bits
     - Meaning
   * - op
     - [1:0]
     - operation, listed below
   * - X
     - [6:2]
     - coarse column, 0 to 31
   * - Y
     - [11:7]
     - coarse row, 0 to 31
   * - f
     - [15:12]
     - fine index in the coarse tile, 4 fy + fx
   * - max
     - [31:16]
     - new fine maximum
   * - min
     - [47:32]
     - minimum depth drawn in the fine tile

The operations act on coarse tile (X, Y) of the link's view as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - op
     - Name
     - Effect
   * - 0
     - fine update
     - field f becomes max, the coarse minimum becomes the lesser of itself
       and min, and the coarse maximum becomes the largest of the 16 fields
   * - 1
     - clear
     - all 16 fields and the coarse maximum become max, the coarse minimum
       becomes min
   * - 2, 3
     - reserved
     - taken and credited, no effect

6.2 Credits and link bring-up
-----------------------------

Each link has 8 entries in the block. The rules below hold on each link:

- While upd_link_up is low the backend sends nothing and sets its credit
  count to 0.
- After upd_link_up rises the block returns 8 credits on each link.
- updN_credit is high only in cycles in which upd_link_up is high.
- The backend sends an update only while it holds a credit, and spends one
  credit on each update.
- The credits after the first 8 return the link's updates in the order in
  which they were sent.
- Updates on one link are applied in the order in which they were sent.

upd_link_up falls only at a core reset. An update sent without a credit, or
while upd_link_up is low, is a protocol error with an undefined outcome.
Without contention the credit of an update sent in cycle U is returned in
cycle U + 4. Updates wait behind older tests, so while res_ready is low the
link credits stop once the partitions hold all the tests they can. res_ready
must not wait for an update credit.

7 Register port
===============

7.1 Protocol
------------

The register port is a four-phase request and acknowledge port on clk_reg. The
requester raises reg_req with reg_write, reg_addr and reg_wdata, and holds
them stable while reg_req is high. The block performs the access and raises
reg_ack. The requester then drops reg_req, the block drops reg_ack, and only
then may reg_req rise again. While reg_ack is high reg_rdata holds the read
data of a read and 0 on a write. reg_rdata is undefined while reg_ack is low.
The number of cycles from reg_req to reg_ack is not fixed.

7.2 Register map
----------------

Registers are 32 bits wide at the byte addresses given below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 32'h485A_4301
     - block identifier
   * - 0x04
     - CONTROL
     - RW
     - 32'h0000_0001
     - bit 0 refresh_enable, bits 31 to 1 read 0
   * - 0x08
     - STATUS
     - RO
     - 0
     - bit 0 core_ready, bits 31 to 1 read 0
   * - 0x10
     - PRIM_COUNT
     - RO
     - 0
     - primitives taken at the west port
   * - 0x14
     - REJECT_COUNT
     - RO
     - 0
     - primitives rejected by the early test
   * - 0x18
     - STEP_COUNT
     - RO
     - 0
     - steps sent by the walker, one per result
   * - 0x1C
     - UPDATE_COUNT
     - RO
     - 0
     - updates that have left the four link queues, reserved operations included
   * - 0x20
     - REFRESH_COUNT
     - RO
     - 0
     - refreshes completed

Every other address, unaligned ones included, reads 0, ignores writes and is
acknowledged. Writes to read-only registers and to bits that read 0 are
ignored and acknowledged. CONTROL bit 1 is kept for ECO 2 (section 12).
refresh_enable allows the core to start refreshes of the super-tile maxima.
Clearing it stops new refreshes, and a refresh already started completes and
is counted. core_ready is 1 once the core has finished bring-up after its
reset (section 10.1).

7.3 Counts
----------

The counts are 32 bits wide and wrap. They are held in the core, are cleared
by a core reset and are not affected by a register reset. A primitive whose
views are both empty is counted in PRIM_COUNT only.

7.4 Crossing timing
-------------------

STATUS and the counts are read from the latest snapshot that has crossed from
the core. A read whose reg_req rises at least 20 regclk cycles after an event
in the core returns a snapshot that includes the event. Until the first
snapshot after a register reset has arrived, STATUS and the counts read 0.
A core reset counts as an event at the rise of rst_core_n. Until then a read
can return the last snapshot from before the reset, which can lack the events
of the 20 regclk cycles before rst_core_n fell. After a register reset the
rule holds for reads whose reg_req rises at least 20 regclk cycles after
rst_reg_n rises, and an earlier read returns 0 or the last snapshot from
before the reset.
The core acts on a CONTROL value from 12 regclk cycles after the reg_ack of
its write rises. A read of CONTROL returns the written value at once.

8 Performance
=============

The block's performance is measured by the top testbench's workload run, which
prints the figures below. Without contention means res_ready held high, no
update traffic and no older primitive holding the walker. Latency counts from
the cycle in which a primitive's handshake is high to the cycle in which
res_valid first carries its first result.

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - Figure
     - Condition
     - Bound
   * - prims_per_kcycle
     - primitives taken per 1000 cycles, one super-tile each, no updates
     - at least 990
   * - tiles_per_kcycle
     - steps per 1000 cycles, large primitives, no updates
     - at least 990
   * - latency_cycles
     - largest latency without contention
     - at most 13
   * - tiles_updates_per_kcycle
     - steps per 1000 cycles, large primitives, all four links busy
     - reported

9 Order and shared resources
============================

9.1 Visibility of updates
-------------------------

An update is seen by all steps of a primitive taken in or after the cycle
in which its credit is returned, in the masks, the accept bits and the early
test. For a primitive taken earlier the order is free. Each fine tile's
survive bit, and each coarse tile's accept bit, may then follow either the
value before or the value after the update. Once a step has followed the value
after an update, every later step does.

9.2 Meeting cases
-----------------

Where requests can meet on one address or resource, the outcome is as given
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - update, and a primitive taken in or after the cycle of its credit
     - the primitive sees the update
   * - update, and a primitive taken before the cycle of its credit
     - free, per tile (section 9.1)
   * - two updates to one coarse tile on one link
     - applied in the order sent, so different fields both change and on one
       field the later value stands
   * - two updates to one fine tile on two links, the second sent before the
       cycle of the first's credit
     - applied in either order, and the field ends with either value
   * - the same, the second sent in or after that cycle
     - the first is applied first
   * - clear and fine update to one coarse tile
     - as for two updates, with the outcome of applying them one after the
       other in an allowed order
   * - update to a super-tile while it is being refreshed
     - the early test stays within section 4.1
   * - update raising a super-tile above its held maximum
     - seen by the early test as in section 9.1
   * - update links while res_ready is low
     - credits can stop until results are taken
   * - reserved operation on a link
     - taken, credited and counted, with no other effect
   * - access to an unmapped register address
     - reads 0, writes ignored, acknowledged
   * - CONTROL write while a crossing round runs
     - the core takes the new value in a later round (section 7.4)
   * - refresh_enable cleared during a refresh
     - the refresh completes and is counted, and no new one starts
   * - primitive and update in flight at a core reset
     - both discarded (section 10.1)

9.3 Settled maxima
------------------

Once the core has held refresh_enable at 1, and no update has been sent on
any link, for a time in which res_ready was high in 4,096 core cycles, the
early test rejects every primitive whose far bound exceeds the true maximum of
every super-tile in its union range. This holds for super-tiles whose coarse
tiles in both eyes have all been cleared since the last core reset. After
ECO 1 it holds only for super-tiles in which every fine update at or above the
stored field was followed by a clear in the super-tile sent after that
update's credit returned.

10 Resets
=========

10.1 Core reset
---------------

The core ports close at the third core edge after rst_core_n falls, or the
fourth when the fall lands in the synchronizer's setup window. From that edge
prim_ready, res_valid, updN_credit and upd_link_up are low. Transfers
completed at earlier edges stand, so a result taken is delivered, and a
primitive or update taken is discarded with the rest of the block's contents.
A transfer at the closing edge itself completes like one at an earlier edge.
A core reset alone has the following effects:

- All primitives, results and updates inside the block are discarded.
- The depth store is undefined until it is cleared again.
- The super-tile maxima return to 16'hFFFF and the counts to 0.
- CONTROL keeps its value, and the core receives it again after the reset.

After rst_core_n rises, prim_ready and upd_link_up stay low until a control
word has arrived and all partitions have granted their initial credits. Then
core_ready is set, prim_ready may rise, upd_link_up rises and the link credits
follow. With rst_reg_n high from at least 2 regclk cycles before rst_core_n
rises, this takes at most 16 regclk cycles from that rise. If the register
side is in reset, the core waits for the control word that follows its
release.

10.2 Register reset
-------------------

reg_ack is low from the third regclk edge after rst_reg_n falls, or the fourth
when the fall lands in the setup window. An access in progress is abandoned.
If reg_req is still high when the register side leaves reset, the access is
performed then and acknowledged, and a write lands on the reset values. A
register reset alone has the following effects:

- CONTROL returns to its reset value, which reaches the core within the
  bound of section 7.4 after the reset ends.
- Until then the core keeps its previous control word.
- Primitives, results, updates and counts are not affected.
- STATUS and the counts read 0 until the first snapshot after the reset.

10.3 Both resets
----------------

The two resets may be asserted and released in any order and may overlap.
The effects are those of each reset alone, and after both have ended CONTROL
holds its reset value and the counts start from 0.

10.4 First access after a reset
-------------------------------

A primitive offered in the first cycle after rst_core_n rises is taken once
prim_ready rises. An update can be sent once upd_link_up is high and a credit
has arrived. A register access whose reg_req rises in the first regclk cycle
after rst_reg_n rises is performed once the synchronized reset releases. The
minimum reset lengths are given in Chertan-HZC integration notes, section 3.

11 Partition
============

11.1 Ports
----------

hzc_part has one parameter, LANES, and the ports listed below. Each output is
driven from a flop and each input is captured in a flop, so each port adds a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - clk_core
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low
   * - req_part_index
     - in
     - 2
     - the partition's index p, constant
   * - req_valid, req_data
     - in
     - 1, 55
     - test request
   * - req_credit
     - out
     - 1
     - request credit
   * - rsp_valid, rsp_data
     - out
     - 1, 68
     - test response
   * - rsp_credit
     - in
     - 1
     - response credit
   * - upd_valid, upd_data
     - in
     - 1, 46
     - update, clear or maximum query
   * - upd_credit
     - out
     - 1
     - update credit
   * - pmx_reply_valid, pmx_reply_max
     - out
     - 1, 16
     - maximum query reply
   * - pmx_lower_valid, pmx_lower_tile
     - out
     - 1, 6
     - lowering report and its super-tile
   * - scan_en, test_mode
     - in
     - 1, 1
     - test controls
   * - scan_in, scan_out
     - in, out
     - 2, 2
     - scan chains, scan_out tied to 0 in RTL

11.2 Fields
-----------

The request fields are given below. The fine-tile range is the view's box
clipped to super-tile s, in fine units 0 to 15 within the super-tile.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Field
     - Bits
     - Meaning
   * - idle
     - [0]
     - idle request, reads no memory and returns rsp_data = 0
   * - s
     - [6:1]
     - super-tile
   * - zmin, zmax
     - [22:7], [38:23]
     - nearest and farthest depth of the primitive in the view
   * - fx0, fx1
     - [42:39], [46:43]
     - first and last fine column
   * - fy0, fy1
     - [50:47], [54:51]
     - first and last fine row

rsp_data bit 16b + f ([63:0]) is the survive bit of field f in bank b, and
bit 64 + b the accept bit of bank b. Bank b holds the coarse tile with
cy = b and cx = (p - b) mod 4, so field f is the fine tile at column
4 cx + (f & 3) and row 4 b + (f >> 2). It survives when it lies in the range
and zmin is at most its stored maximum. The accept bit is set when the coarse
tile meets the range and zmax is below its coarse minimum.

The update fields are given below.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Field
     - Bits
     - Meaning
   * - op
     - [1:0]
     - 0 fine update, 1 clear, 2 maximum query, 3 no effect
   * - s
     - [7:2]
     - super-tile, the bank word address
   * - b
     - [9:8]
     - bank
   * - f
     - [13:10]
     - field
   * - max, min
     - [29:14], [45:30]
     - as for the update links (section 6.1)

11.3 Credits
------------

After rst_n rises the partition grants REQ_DEPTH request credits and
UPD_DEPTH update credits as pulses, and the top grants RSP_DEPTH response
credits. The depths are given in Chertan-HZC specification, section 6. A
sender sends one request, update or response per credit, and each pulse
returns one credit when the receiver frees an entry. The pmx ports have no
flow control.

11.4 Order and results
----------------------

An operation enters the partition in the cycle in which the partition samples
its valid input high. Operations are ordered by entry, and an update entering
in the same cycle as a test is older. The partition gives the results below:

- A test sees all updates and clears that entered before it or in its cycle.
- One response per request, in request order.
- One reply per maximum query, in query order, holding the largest of the
  four coarse maxima of s after all updates that entered before the query.
- One lowering report per fine update whose max is below the old field, and
  one per clear, in any order among themselves.
- Operation 3 is credited and has no other effect.

The port timing without older work is given below. A cycle count runs from
the cycle in which the input valid is high to the cycle in which the output is
high.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Output
     - Cycles
     - Condition
   * - rsp_valid after req_valid
     - 4 for a test at LANES = 16, 5 at LANES = 8, 3 for an idle request
     - a response credit held
   * - req_credit after req_valid
     - as rsp_valid
     - in the cycle of rsp_valid at the earliest
   * - upd_credit after upd_valid
     - 3
     - the update leaves the update queue at once (2 for operation 3)
   * - pmx_lower_valid after upd_valid
     - 6
     - lowering fine update or clear
   * - pmx_reply_valid after upd_valid
     - 11
     - maximum query whose super-tile is held in the line buffer

The update credit is returned when the update leaves the update queue, before
the memories have served it. With no updates the partition serves at least
990 tests per 1000 cycles at LANES = 16 and 495 at LANES = 8, and its
testbench reports
part_tests_per_kcycle_updates with updates.

11.5 Reset
----------

rst_n is held low for at least 7 cycles, which the top guarantees. The
credit and valid output flops (req_credit, upd_credit, rsp_valid,
pmx_reply_valid and pmx_lower_valid) clear at the first edge at which rst_n
is sampled low, whatever their power-up state, so they are low as sampled at
the second edge and stay low for the rest of the reset. The rest of the
partition registers rst_n at the pin and resets one edge later, at which all
operations inside the partition are discarded. The depth store is then
undefined until cleared, the line buffer is empty, and the partition grants
its initial credits after rst_n rises.

12 ECO revisions
================

The ECO revisions change the base behaviour as follows:

- ECO 1 makes a fine update (op 0) replace field f only when max is below the
  old field. The coarse rules and the lowering reports are unchanged. Two
  fine updates to one fine tile then leave the smallest of the old value and
  both new values, whatever their order, and section 9.3 holds only as it
  states for ECO 1.
- ECO 2 makes CONTROL bit 1 early_test_override, read and write, reset 0.
  While the core holds it at 1 the early test rejects no primitive, and the
  core takes it with the timing of section 7.4.
