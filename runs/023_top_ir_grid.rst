.. ============================================================================
.. 023_top_ir_grid.rst : top power grid and static IR drop
.. ============================================================================

023 Top power grid and static IR drop
=====================================

Run 023 analysed the static IR drop of the top on a copy of run 019's
placed database, with the partition's tree database (run 020) for its own
drop, at the typical corner and 0.70 V, with the IR check's default
activity (0.1 transitions per cycle at every input, propagated). Each
64x256 macro was taken at 4 mW and each 128x64 at 2 mW.

The drop came from two rails. The partition grid's halo across the spine
(2.16 um) equalled the rows' halo, so the outermost rail on each side of the
spine sat on the halo's edge. The grid generator gave it no via stack and
stopped the M5 straps at the next rail, and each of those rails was fed only
from the channels, 134 um apart. A search of every M2 rail for the longest
stretch to a via stack found them::

    VDD worst 64.80 um  rail y=188.190 x=1.08..578.39
    VSS worst 64.80 um  rail y=224.100 x=1.08..578.39

and the drop analysis put every worst node on them::

    place13532,VDD,M1,477.9540,188.1900,0.567031
    place13991,VSS,M1,478.2780,224.1000,0.137854

The halo is now 1.08 um. With sources only at bumps the M8 and M9 straps
at 20 um a net still left 3.6%, so they now stand at 6.25 um a net (1.6 um
wide), eight straps to the 50 um bump pitch. The bumps form a checkerboard,
88 a rail, each feeding the nine crossings of its net under a 16 um pad.

The table gives the top's worst drop for each grid.

====================  ==============  ==========  ==========
Grid                  Sources         VDD         VSS
====================  ==============  ==========  ==========
Run 019               every M9 strap  19.00%      19.69%
Run 019               bumps           21.93%      20.48%
Halo 1.08 um          every M9 strap  2.10%       2.07%
Halo, M8/M9 at 20 um  bumps           3.62%       --
Halo, M8/M9 at 10 um  bumps           2.54%       --
Halo, M8/M9 at 6.25   bumps           1.58%       1.62%
====================  ==============  ==========  ==========

The partition drops 0.76% VDD and 0.52% VSS at its M6 pins, so partition
plus top drop 2.34% and 2.14% against 3%, and each level stays within its
share (1% and 2%). These are placed figures with default activity. The new
mesh was not run through DRC here, and the routed figures and the sign-off
command's own IR check are still to come.
