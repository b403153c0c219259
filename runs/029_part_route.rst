.. ============================================================================
.. 029_part_route.rst : partition from synthesis with the split merge unit
.. ============================================================================

029 Partition from synthesis with the split merge unit
======================================================

Run 029 built the partition from synthesis to GDS on 8 threads with every
change made since run 021: the merge unit of run 028 (each field compared
with all five word sources, four write selects per field), the output flops
that clear on the rst_n pin, a buffer on each scan_out port, global routing
by resistance with timing repair on its parasitics, and a hold margin of
12 ps. It then ran the sign-off command in full with --record.

Synthesis gave 32,714 cells (29,097 in run 017). The tree put the SRAM
clock pins 57 to 88 ps ahead of the flop mean of 320.6 ps at SS::

    sram_clock: u_bank0.u_ram.u_ram/clk       252.2 ps,  68.4 ps before the flop mean of 320.6 ps
    sram_clock: u_coarse.u_store.u_ram/clk    232.6 ps,  88.0 ps before the flop mean of 320.6 ps

Global routing needed extra iterations but ended without overflow, and
detailed routing converged in seven iterations and 1 h 29 min.

===========  ==========  ==========
Iteration    Run 021     Run 029
===========  ==========  ==========
0            11,744      12,988
1            2,182       2,443
2            1,726       1,934
3            51          53
4 to 6       8 to 6      1
last         0           0
===========  ==========  ==========

The sign-off run left three checks open, each on a handful of pins. The
table compares them with run 021.

=========================================  ==============  ==============
Figure                                     Run 021         Run 029
=========================================  ==============  ==============
Setup at SS (ps, endpoints)                -176.6 (100)    -11.9 (3)
Hold at FF (ps, endpoints)                 -10.5 (54)      -14.3 (3)
Pins over the slew limit at SS             126             11
scan_out without a port buffer             2               0
Gate-level simulation                      fails           see below
=========================================  ==============  ==============

The report lines::

    fail setup/func/SS: -0.011925 ns (at least 0), merged[98]$_DFF_P_/QN to u_merge.group_max[20]$_DFF_P_/D; 3 of 9705 endpoints miss
    fail hold/func/FF: -0.014328 ns (at least 0), rst_n to reset_n$_DFF_P_/D; 3 of 9705 endpoints miss
    fail slew/func/SS: 11 pins over; worst sram_clock_buffer_3/A 0.3663 ns (at most 0.32), sram_clock_buffer_1/A 0.3601 ns (at most 0.32)

Causes. The setup misses are the coarse maximum tree behind the merged-word
register. The hold miss is the port path from rst_n to its pin register,
which repair after the tree and after global routing both left (RSZ-0064),
because the register's clock arrives about 27 ps after the register that
the port delays are referred to. The slew misses are the SRAM clock trunk,
one wire of about 300 um from the port buffer to the five SRAM buffers, and
seven data pins 2 ps over the limit.

ECO 1 reserve on the routed database (make eco1-reserve): the bank-read
path through the compare keeps +122.2 ps in the worst field (run 021:
+54.8), the forwarding loop +192.9 ps (+242.5), and the ECO margin is
-74.7 ps in field 10 (-158.4). The reserve of 150 ps is not met.
