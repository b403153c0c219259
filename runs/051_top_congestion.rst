.. ============================================================================
.. 051_top_congestion.rst : where the frozen top's global route overflows
.. ============================================================================

051 Where the frozen top's global route overflows
=================================================

Run 047's global route of the frozen top had not cleared its overflow after
29 extra iterations and was cut off before it wrote a congestion map. Run
051 finds where the overflow lies. It takes the frozen top through the
committed flow to its tree (make top-synth, top-place, top-cts, 4 threads)
on views of run 049's placed partition, whose abstract has the routed
partition's outline, pins and obstructions and whose timing is an estimate,
and then routes it globally once with three extra iterations and a
congestion report. Its timing figures are not the design's.

1 Overflow
----------

The route ended with 87,038 overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1651716        443997           26.88%            16 /  2 / 39184
    M3             2097618        603618           28.78%             2 /  7 / 22231
    M4             1804265        483344           26.79%            12 /  0 / 13334
    M5             1739545        167842            9.65%             1 /  4 / 2925
    M6             1308590        286534           21.90%            12 /  0 / 9230
    M7             1352524          7122            0.53%             0 /  2 / 134
    Total          9954258       1992457           20.02%            43 / 15 / 87038

The report lists its first 20,000 cells, which hold 46,755 of the
overflow. Summed in bins of 50 x 25 um they put nearly all of it between
x = 100 and 250 um and y = 125 and 275 um, that is in the spine between
the first two partition columns and, for 36,800 of it, within 30 um of the
spine inside the partitions on either side. 42,381 lies in cells whose
capacity is 0, over the partitions' obstructions. The spine's
own cells there carry 20 to 29 horizontal tracks each and are full, and the
router spills the rest across the partitions' edges.

2 Nets
------

1,881 nets cross x = 200 um inside the spine in the route guides. Traced
back through buffers to their first driver, they are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Driver
     - Nets
   * - logic gates (synthesized names)
     - 586
   * - super-tile maxima flops (maxima[*])
     - 543
   * - maxima table link hit flops (u_max_table.link_hit[*])
     - 506
   * - clock tree from clk_core, and the table's gated clocks
     - 80
   * - register file snapshot, tag and other registers
     - 166

Global placement spread the 1,024 maxima flops from x = 100 to 250 um and
the 256 link hit flops at x = 200 to 250 um, between the early test at the
west end (x = 0 to 50 um) and the update links at the spine's centre (x =
250 to 400 um). The table's own wiring, the maxima's 1,024 outputs to the
early test and the link hit flops' fanout to the entries, therefore runs
along a spine 40 um high, beside the requests to the eastern partitions.

3 Trial
-------

A trial gathered the table (5,361 cells, 1,478 flops) into one block of 70%
of the spine's height at 35% density after global placement, with the
gathering step of flow/hzc_top/gather_logic.tcl. The block's anchor, the
mean of its outside pins, lay at x = 185.5 um, where the table already was.
Global routing of the trial, with the same three extra iterations, ended
with 289,385 overflow, over three times run 051's, on every layer::

    M2             1652281        513049           31.05%            30 /  1 / 96722
    M3             2097618        681803           32.50%             2 / 17 / 76633
    Total          9954823       2324693           23.35%            75 / 36 / 289385

A denser table at the same place adds demand where the spine is already
full, so the trial was not kept. What the spine needs is fewer wires along
it at x = 100 to 250 um, which means moving the table's wiring out of the
spine's path or widening the spine, and neither has been tried.

4 Not done
----------

No change of the committed flow followed from this run, and the frozen top
has not been routed in detail or signed off. Timing of the run rests on
placed partition views and is not compared with other runs.
