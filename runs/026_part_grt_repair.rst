.. ============================================================================
.. 026_part_grt_repair.rst : partition repaired on global-routing parasitics
.. ============================================================================

026 Partition repaired on global-routing parasitics
===================================================

Run 026 took run 021's netlist and floorplan through placement, the tree
and global routing with three changes that follow from run 021: global
routing assigns layers by resistance, timing is repaired on the global
routes' parasitics (with the legalizer's wider reach), and the scan stitch
gives each scan_out port a buffer of its own. It stopped after global
routing, on 3 threads, to judge the changes before a detailed route.

Global routing had no overflow, and the resistance-aware assignment moved
some wire up (M5 from 16.3 to 18.1% of its resources, M6 from 6.2 to
8.0%). Repair after global routing found 46 setup and 167 hold endpoints
and ended at +5.1 ps setup and +0.2 ps hold beyond its margins, with no
legalization failure (runs 015 and 017 stopped there with DPL-0036). Both
scan_out ports now have their own BUFx2 next to the pin.

The table gives the slack at SS after each stage of run 021 and run 026.

=======================================  ==========  ==========
Slack at SS (ps)                         Run 021     Run 026
=======================================  ==========  ==========
After the tree, placement parasitics     +7.8        +8.0
After global routing                     not timed   +5.1
Routed, extracted                        -176.6      not routed
=======================================  ==========  ==========

Whether the repaired nets keep their slack once routed is not known until
the next partition run is routed; that run also carries the new reset
outputs.
