run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,hzc_part,global place,,,,,,10648,stopped by the placement check: two unconstrained endpoints
002,hzc_part,timing repair,-127.8,-332020,,,,,stopped: scan_en timed at the core period
003,hzc_part,detailed place,-36.2,-214.2,-6.2,0,,10611,rst_n paths short of a 209 ps budget
004,hzc_part,detailed place,10.2,0.0,-6.7,0,,10607,rst_n budget 200 ps outside
005,hzc_part,detailed place,50.3,0.0,-6.3,0,,10599,later partition RTL revision
006,hzc_top,global place,,,,,,,stopped in the resizer: RSZ-2008 on the scan_en port buffer (10951 loads)
007,hzc_top,detailed place,-1414.3,,,0,,,chain ends to west scan_out pins; functional paths also failing to -363.6 (see 009)
008,hzc_part,detailed place,50.3,0.0,-6.3,0,,10599,rst_n registered in the partition; common 700 ps budget
009,hzc_top,detailed place,-1414.3,-15161,,,,191702,305 logic cells legalized into the channels; scan_en bounded by the shift period
010,hzc_top,detailed place,-976.5,-26865,,,,191706,scan corridors; cells moved off the partitions after repair broke repaired wires
011,hzc_top,detailed place,-524.1,-7072,,,,191777,cells moved after global placement; functional worst -210.7 (u_core_regs counters); floorplan check PASS
012,hzc_part,detailed route,8.1,0.0,4.9,0,,,stopped by DRT-0255 at the east banks' pin edge; M5 strap via stacks 1.7 um from the pins; tree stage +8.1/+4.9 ps beyond 5/12 ps margins
013,hzc_part,detailed route,7.4,0.0,1.1,0,,,same DRT-0255 boxes with the M5 straps 3.2 um from the pin edges; cause is the east banks' M5 track offset
014,hzc_top,clock tree,-803.3,,,,,,"run 011 placement with placed partition views: 595 delay buffers, 1.96 ns to a partition clock pin (808 fF clock pin in the placed view); stopped"
016,hzc_top,detailed place,-543.6,-1937.3,11.6,,,191954,link ends registered; functional worst -78.2 (counter segments 570 um apart); scan heads on dead repeater chains
015,hzc_part,global route,5.2,0.0,-0.5,0,,,east banks on the M5 track grid; stopped by DPL-0036 on long-wire buffers placed over the west banks in repair after global routing
017,hzc_part,detailed route,8.0,0.0,0.2,0,42714,,"from synthesis with the early-decoded merge unit; no repair after global routing; detailed routing stopped after three iterations (53533, 43211, 42714): SRAM pins 6 nm off the M4 tracks"
018,hzc_top,clock tree,-663.9,-22040.1,11.7,,,,"counter flops moved to the spine centre, logic left behind; no scan failures; tree stopped in repair at -657.7"
019,hzc_top,clock tree,-102.8,-180761.4,,,,,run 016 placement flow without the counter move; tree against post-tree partition views; repair still running at -102.8 when the runs ended
020,hzc_part,detailed route,7.8,0.0,2.3,0,11744,,macros on the M4 track grid: no DRT-0419; 11744 violations after iteration 0 against 53533 in run 017; still routing when the runs ended
022,hzc_top,clock tree,-614.7,-19130.7,-202.3,,,,"run 019 placement; tree without repair: gate enables fail (clocked 140 to 250 ps early, ICG setup 80 ps); gate sizing and -balance_levels changed nothing; flop arrivals 938 to 1249 ps"
023,hzc_top,power grid,,,,,,,"IR on run 019 placement: spine outer rails unfed (halo 2.16 um); halo 1.08 um and M8/M9 at 6.25 um: top 1.58%/1.62%, with partition 2.34%/2.14% VDD/VSS"
021,hzc_part,gds,-176.6,-3004.5,-10.5,0,0,4222,"run 020 database routed: 0 violations after 8 iterations (1 h 54 min); sign-off FAIL on slack (long nets on M2/M3), electrical (slew, scan_out port buffers) and gatesim (outputs in reset with flops at one)"
024,hzc_top,clock tree,-225.6,-410.9,-179.4,,,,"RTL with flop-driven gate enables: placed -288.4 ps on one counter carry, 3 endpoints; hold repair stopped by RSZ-0060 after 14549 buffers (flop arrivals spread about 300 ps)"
026,hzc_part,global route,5.1,,0.2,0,,,"run 021 netlist: resistance-aware global routing and repair on its parasitics; no overflow, no DPL-0036; scan_out port buffers; not routed"
025,hzc_top,global route,-225.6,-410.9,,0,,,views of the routed partition; setup-only repair; global routing cleared overflow only after 30 extra iterations (42 min); repair after it stalled in incremental rerouting and was stopped
027,hzc_top,global route,-412.1,,,,,,trials: spine 60 um did not reduce overflow (clock nets from buffers legalized in channels cross partitions); leaf delay balancing made hold worse (-302.6 to -481.7 ns TNS)
028,hzc_part,clock tree,,,,,,,"merge unit trial (split selects, parallel compares): ECO path -141.7 to -14.2 ps at the tree with placement estimates, +2900 cells; not adopted"
029,hzc_part,gds,-11.9,-23.4,-14.3,0,0,4679,"from synthesis with the split merge unit, resistance-aware global routing and repair after it: routed in 7 iterations (1 h 29 min); sign-off open on 3 setup and 3 hold endpoints and 11 slew pins (SRAM clock trunk); gatesim passes"
030,hzc_top,clock tree,-379.9,,-4.9,,,,"taps for partitions and late gates: hold repair 3,696 buffers (14,453 before scan chains kept clock nets together); overflow over the partitions traced to the placement clean-up moving link registers to the end zones; one count drifted to the die corners (-219.0 ps placed)"
032,hzc_part,place,,,,,,,"outline 128.304 x 191.160 um for the split merge unit: 45.9% at floorplan (49.1% in the first outline), floorplan check passes; top floorplan on the new outline and its bump sources"
032,hzc_top,place,-607.8,,,,,,"new outline, placed partition views: setup misses only on event counters whose segments drift apart; 776 cells moved to the spine, port cells kept in the channel mouths"
033,hzc_part,gds,-3.7,-13.3,-3.8,0,0,4681,"run 032 placement on the 46% outline with the SRAM centre buffer, setup margin 15 ps and port hold buffers after global routing: routed in 5 iterations (1 h 27 min); sign-off open on 5 setup endpoints (rst_n behind a port hold buffer), 2 hold endpoints (scan_in[1]) and 36 slew pins up to 16 ps over"
034,hzc_top,global route,-662.6,,-45.1,201,,,"counts and register file gathered in the spine (placed -0.9 ps), partition taps fed through delay buffers (-8.4 to +76.3 ps), short clock nets without the wide rule; after the tree -32.8 ps setup and -16.0 ps hold after 6,275 hold buffers; global route once with overflow allowed and no repair (201 on M6 over the gathered blocks)"
035,hzc_part,gds,-21.3,-33.5,-4.2,0,0,4682,"run 033 placement with the port hold step keeping setup per buffer and slew repaired with a 10% margin: routed in 8 iterations (1 h 45 min); sign-off open on 4 setup endpoints (bank-0 forward register to response bits), 3 hold endpoints (request ports) and 19 slew pins at SS (43 at FF) up to 7 ps over"
037,hzc_part,gds,-22.9,,-4.0,0,0,,"repair round on run 035's routed database (slew, setup 10 ps and hold 5 ps margins, 28 cells), then every signal net detail-routed again (1 h 15 min): no slack gained, slew cleared on its own extraction, GDS missing 9 M2 wires at sign-off LVS; dropped"
036,hzc_top,gds,-155.2,-6276,-9.8,0,7835,9455,"counts and register file gathered as flat strips a quarter of the spine high at 20% (placed +1.3 ps); after the tree -41.8 ps setup and -34.1 ps hold after 6,144 hold buffers; stock global route stopped on GRT-0183 in repair_design, so routed once without repair (no overflow); detailed route stopped after two passes (31,629 then 7,835 violations), GDS; first top sign-off FAIL in 12 groups"
039,hzc_part,gds,-4.0,-4.7,-6.8,0,0,4732,"from synthesis with the forward select registered once per field and slew repaired 20% inside the limit; global route needed 48 congestion iterations (28 overflow after the stock 30); routed in 7 iterations (2 h 6 min); sign-off open on 2 setup endpoints (merged word to the coarse maximum tree) and 7 hold endpoints (request and reset ports), no slew pin over; ECO 1 reserve -107.1 ps"
038,hzc_top,gds,-169.0,-6561,-16.5,0,0,,"link registers moved to the spine, port-register gate taps with best rounds, no gate cloning, density 0.42 with one site of padding: placed -143.2 ps (walker credits to prim_ready); after the tree -119.3 ps setup and -21.9 ps hold after 4,325 hold buffers, east partition pins 142 ps late; global route no overflow after 26 extra iterations, -12.1 ps setup and -8.2 ps hold on its parasitics; detailed route from 29,696 violations to none in 31 passes (5 h 12 min), GDS; sign-off subset: setup -169.0 ps (event counters), hold -16.5 ps at FF, port skew 98.4 ps, 545 slew pins, crossings, structure and routing pass; the same placement at density 0.55 placed with setup met (+0.5 ps, +3.7 ps after its tree)"
040,hzc_top,detailed route (stopped),-123.4,-1543,-3.6,,,,"repair round on run 038's routed database on its own extraction: setup -169.0 to -123.4 ps, hold -13.8 to -3.6 ps, slew pins 545 to 145, 472 cells changed; incremental global routing from the database's guides stopped on GRT-0228, and detailed routing in a new session routed every net again (232,266 violations a tenth into the first pass), so the round was stopped without a database"
041,hzc_part,gds,5.6,0,-0.7,0,0,4808,"from synthesis with a copy of the new value per field, the compares repaired to a 600 ps budget and the port hold step aiming at 8 ps: no overflow, routed in five passes (1 h 35 min); sign-off: 27 groups pass, setup +5.6 ps, hold -0.7 ps at FF on rst_n to pmx_reply_valid; ECO 1 reserve +204.3 ps (run 039: -107.1)"
041v,hzc_part,gds,5.6,0,2.3,0,0,4808,"run 041's routed database with 67 threshold swaps chosen in their own session and applied by the final report: every sign-off group passes but the pending row that slack no longer needed (swaps in the final report's session lost 5 M2 wires from the GDS, and with 15 ps of setup kept left -3.5 ps at SS)"
042,hzc_top,gds,5.6,0,8.1,0,0,,"partitions of run 041; tree with fed partition pins, gated branches and port leaves (1,906 hold buffers); global route, repair on its estimates, second global route with no overflow (-10.2 ps setup on estimates); detailed route from that database on 14 threads, 20 passes, 4 h 47 min, no violation; 155 threshold swaps chosen on the routed extraction (-61.7 ps setup, -6.0 ps hold) and applied by the final report: +5.6 ps setup, +8.1 ps hold at SS on its own extraction; top RTL of commit 14388f1"
043,hzc_top,clock tree,-151.6,-30675.7,-97.4,,,,"frozen top RTL (47f49ea) with the partitions of run 041v; placed -12.6 ps on 2 endpoints after pulling 71 outlying gates; tree as in run 042 (135 feeds), then its repair made 30 moves in 20 min twice and was stopped: reconvergence removal kept 45,322 clock records and 17.9 M path tags (full timing 166 s against 36.5 s for run 042); figures are the tree before repair at SS (setup) and FF (hold); continued as run 044"
048,hzc_part,gds (ECO 1),5.6,0,2.3,,28,4810,"ECO 1 by script on run 041v's routed database, rebuilt from an empty build folder with the same sign-off figures: 80 cells added, 64 removed, none moved; patched bench passes and fails on the frozen RTL; sign-off passes every group but routing and DRC (59 router violations, 28 DRC markers: corner spacing between the rerouted nets and untouched nets held as special wires) and record; ECO paths +212.8 ps setup at SS"
044,hzc_top,clock tree,-29.1,,3.0,,,,"run 043's placement with the strips moved to emptier rows; the resizer's hold repair after the tree churned at up to 30 s per pass on scan inputs and primitive capture registers and was replaced by a delay cell at each failing endpoint (1,273 cells); build folder lost before global routing"
047,hzc_top,clock tree,-28.5,,3.0,,,,"run 044's flow from synthesis on the partitions of run 041v rebuilt: placed -26.0 ps on one endpoint (core reset synchronizer to upd3_credit); tree with 119 feeds, 1,323 hold delay cells, setup -28.5 ps and hold +3.0 ps on placement parasitics"
049,hzc_part,gds,1.6,0,3.4,0,0,4807,"constraints of commit 660faf2 (SRAM setup and hold checks derated to 55 ps, scan_en timed in shift) from an empty build folder on 12 threads: detailed routing 13,162 to 0 in eight passes (1 h 28 min), 31 threshold swaps; whole sign-off passed every group but record, whose exceptions and timed endpoints moved with the constraints; figures are sign-off setup at SS and hold at FF"
050,hzc_part,detailed route (ECO 1),,,,,,,"ECO 1 on run 049's partition with every net ordinary and the pin access of the partition's route kept: first pass 1,118 router violations on 10 threads, second 721, stopped in the third on DRT-1231 at u_coarse.u_lines.tag[1][1] D (untouched), a second try with that net rerouted stopped at tag[1][0] D and a third at reply_pair[20] SI and reserved[1] SE"
051,hzc_top,global route,,,,87038,,,"frozen top through its tree on views of run 049's placed partition (timing not the design's), one global route with three extra iterations: overflow in the spine between the first two partition columns and the partitions' edges beside it, where 1,881 nets cross, 1,049 of them from the super-tile maxima table; a trial gathering the table into a denser block there gave 289,385 and was not kept"
053,hzc_part,gds (ECO 1),3.9,0,0.6,0,0,4810,"ECO 1 on run 049's partition with every signal net's wires destroyed and its guide kept: routed from 12,895 violations to none in eight passes (1 h 36 min, 10 threads), 11 threshold swaps; SIGNOFF PASS hzc_part_eco1 (29 passed), 80 cells added, 64 removed, none moved; port-register skew 44.1 ps (run 049: 24.3)"
052,hzc_top,global route,-9.3,-41.4,-30.0,0,,,"frozen top RTL on run 049's views with the maxima table and early test moved into a box in a 45.144 um west zone and a 44.820 um spine (die 616.626 x 429.300 um): global route after placement 1,534 overflow (186,633 without the move on the old outline); tree -54.3 ps setup and -57.8 ps hold after 912 delay cells; both global routes with no overflow, repair with 7,070 hold delay cells; figures on the second route's estimates, 37 slew pins; detailed route stopped after two passes (41,462 then 14,532 violations, 1 h 28 min on 14 threads)"
054,hzc_top,detailed route (stopped),,,,0,1,,"run 052's global route routed in detail on 14 threads, repeating run 052's first two passes exactly: 41,462 to 3 violations in 35 passes and 1 after the 44th to 46th, gathered in one 10 x 10 um tile of the west zone at 78% cell density (maxima table box, primitive queue, the table's clock gates and hold delay cells); cut off by the machine's stop in the 47th pass (8 h 43 min) with no database saved; ECO 2 trial on run 052's placed top: 22 cells added, none moved, equivalence and frozen checks pass, crossings pass once the handshake entries name shift mode too"
055,hzc_top,detailed route,,,,0,9,,"run 052's global route routed in detail again on 14 threads with the database saved after every pass (pre_detail_route.tcl) for make top-route-resume: the first 32 passes repeat run 054's counts exactly (41,462 to 9, 6 h 33 min); still running when recorded, to be resumed from its newest snapshot"
