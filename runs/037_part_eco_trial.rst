.. ============================================================================
.. 037_part_eco_trial.rst : repair round on the routed partition, dropped
.. ============================================================================

037 Repair round on the routed partition
========================================

Run 037 tried one repair round on run 035's routed database, to clear the
last slack and slew misses where they are measured. The round read
6_final.odb with the functional SDC and the tree built, extracted it with
the kit's rules, repaired slew (10% margin), setup (10 ps margin) and hold
(5 ps margin), legalized only the new and resized cells with every other
cell locked, routed globally in incremental mode and detail-routed, placed
fill again and wrote the result for the stock final report and GDS steps.
It ran on 9 threads.

On its own extraction the repair met what it saw::

    eco_timing: before
    worst slack max -21.3
    worst slack min -4.8
    [INFO RSZ-0038] Inserted 4 buffers in 7 nets.
    [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
    [INFO RSZ-0032] Inserted 16 hold buffers.

Rerouting only the nets on the 28 new or resized cells left the old wires of
every other net under the new routes that incremental global routing gave
all nets, and the first pass of detailed routing passed 600,000 violations
at 30% and was stopped. With every signal wire removed and the new guides
kept, detailed routing converged in seven iterations (12,482, 2,265, 1,752,
74, 2, 2, 0) and 1 h 15 min. A new route moves every path, so the slack
came out where the routed partition had been::

    eco_timing: after
    worst slack max -22.9
    worst slack min -4.0

No slew miss remained on the round's own extraction. The sign-off command
then failed LVS on the result, before its timing groups ran::

    fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 3.357 um, on M2 at 70.674 7.443 um, ...

The DEF that the final report wrote is half the size of run 035's, and the
cause of the missing wires was not found. The round gained no slack, lost
LVS, and was dropped; the sign-off run was stopped and not recorded, and the
partition stays at run 035. A repair round that keeps the untouched wires
needs detailed routing limited to the changed nets, which was not reached
here.
