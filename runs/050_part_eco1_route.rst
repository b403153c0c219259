.. ============================================================================
.. 050_part_eco1_route.rst : ECO 1 routed with every net ordinary
.. ============================================================================

050 ECO 1 routed with every net ordinary
========================================

Run 048's route of ECO 1 held every untouched net as a special wire, and
the router applies no corner spacing or end-of-line rule against special
wires, so its sign-off found 59 router violations. Routes that kept the
nets ordinary had stopped on DRT-1231, no access point at an unchanged
register's pin, in the router's first pass. Run 050 runs ECO 1 on run 049's
partition with a script that routes every net as an ordinary routed net and
keeps the pin access stored by the partition's route. Where the router
stops on DRT-1231, make lists the pin that it names, and the script runs
again from the signed-off database with that pin's net routed afresh
together with the changed nets (flow/eco.mk, at most eight tries).

The edit itself is run 048's: 80 cells added, 64 removed, none moved, 176
nets to route.

1 Route
-------

The first try ran on 4 threads, was stopped in its second pass and was
started again on 10 threads, with the same count after the first pass. On
10 threads the router's passes read::

    [INFO DRT-0199]   Number of violations = 1118.
    [INFO DRT-0199]   Number of violations = 721.
    [ERROR DRT-1231] Pin u_coarse.u_lines.tag\[1\]\[1\]$_DFFE_PP_/D does not have access point

The error came 3 min into the third pass, 52 min after the start, at
a line buffer register of the coarse unit that the ECO does not touch.
The first pass reads every routed net into the router's model (about 19 GB)
and finds 1,118 violations on a database that the partition's own route
had left with none, so a pass here costs about 25 minutes where run 048's
held route took 12 minutes in all.

2 State
-------

The second try, with the line buffer register's D net routed afresh,
repeated the first try's counts (1,118 and 721) and stopped at the same
point on the next bit of the same tag::

    [ERROR DRT-1231] Pin u_coarse.u_lines.tag\[1\]\[0\]$_DFFE_PP_/D does not have access point

Both pins belong to the coarse unit's line buffer, which the ECO does not
touch. A third try with both nets released stopped in the same pass at two
more untouched coarse-unit pins::

    [ERROR DRT-1231] Pin u_coarse.reply_pair\[20\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_coarse.reserved\[1\]$_SDFF_PN0_/SE does not have access point

Releasing the named nets one try at a time does not reach the cause. make
now adds every pin named in a try's log. A fourth try, with all four nets
released, repeated the counts of the first two passes and stopped in the
third on reserved[1] SE again, already on the list, which ended the step.
ECO 1 therefore has no routed layout on run 049's partition, and its
timing, DRC and sign-off on that partition have not been run. Each try
costs about an hour before the pass in which the first two stopped.
