.. ============================================================================
.. 055_top_route_snapshots.rst : top detailed route saved after every pass
.. ============================================================================

055 Detailed route of the frozen top, saved after every pass
=============================================================

Run 054's detailed route of the frozen top reached one violation after its
44th pass and was cut off in its 47th, after 8 h 43 min, by the machine's
stop. Nothing was saved, since the router writes its database only when it
ends, and the route is longer than a run on this machine may last. Run
055 routes the same database again with the router saving its state.

1 Snapshots and resume
----------------------

pre_detail_route.tcl (PRE_DETAIL_ROUTE_TCL) turns on the router's snapshot
debug level, under which it writes the whole database after every pass
that leaves violations (drt_snapshots/<chain>/drt_iter<N>.odb, 158 MB on
the top). make top-route-resume reads the newest snapshot back, skipping
one that fails read_db (a file cut off while written does), and runs the
flow's detail_route.tcl on it through detail_route_resume.tcl. A database
whose nets carry wires is routed incrementally: the router's first three
passes rip up no net that has wires, and the later ones work on the
violations as usual.

The resume was tried on the flow's own small design (gcd), stopped after
two passes::

    from global route:  63 9                 (stopped, snapshot of pass 1)
    resumed:            13 13 13 0

A truncated copy of a snapshot failed the read-back and was skipped, and
the target stops with an error when no snapshot reads back. A snapshot of
the top's first pass read back with 62,209 of 62,245 signal nets wired
and guided.

2 Route
-------

Run 055 starts from run 052's 5_1_grt.odb on 14 threads, as run 054 did.
The snapshots do not change the route or its pace: each of the first 32
passes gave exactly run 054's count, and the 32nd ended 6 h 33 min after
the start, about as in run 054::

    41462 14532 13223 3346 1676 1038 802 653 594 558
    422 342 203 178 149 142 133 199 99 59
    43 34 34 32 29 29 29 11 10 9
    9 9

The snapshot folder of this run is drt_snapshots/ itself, since the hook
in use when it started had no chain folder; a link from_grt to the folder
lets make top-route-resume find it.

3 Not done
----------

The route was still running after its 32nd pass (9 violations, all in the
west-zone tile) when this record was written, and will be cut off by the
machine's stop. The next step is make top-route-resume from the newest
snapshot, then the final stages, the top's sign-off with the corrected
constraints, flat timing and ECO 2's layout and sign-off. The resume has
not been run on the top, only on the small design above.
