.. ============================================================================
.. 028_part_merge_split_selects.rst : merge unit trial for the ECO 1 reserve
.. ============================================================================

028 Merge unit trial for the ECO 1 reserve
==========================================

Run 028 placed the partition and built its tree with a trial merge unit,
to see how far the ECO 1 reserve moves. The trial split each field's write
select into four selects of four bits, compared each field against all five
word sources (four banks and the merged word) in parallel and picked the
result afterwards, and kept the compare tree's nodes in alternating
polarity. The function, the rate and the forwarding loop were unchanged, and
the partition bench, coverage (100%) and mutants passed on it.

The table gives make eco1-reserve after the tree, with placement
parasitics, for the current merge unit (run 020's database) and the trial.

===========================================  ==========  ==========
Figure at SS (ps)                            Current     Trial
===========================================  ==========  ==========
Bank read through the compare, worst field   +86.0       +120.0
Forwarding loop through the compare          +298.8      +274.3
ECO path, worst field                        -141.7      -14.2
Select load, worst field (fF)                12.7        8.4
Standard cells                               28,545      about 31,400
===========================================  ==========  ==========

The trial is not adopted. It still misses 150 ps, costs about 2,900 cells
(10%), and its ECO patch grows to 80 cells. The check also needs to find
four selects per field. The placement-stage figures put the bank SRAMs'
clock about 80 ps after the merge registers (383 against 304 ps), while the
routed partition of run 021 has it 30 ps before them (250 against 280 ps),
because the check's placement estimate gives clock wires the platform's
resistance and not that of M5, where the tree is routed. The check is to
estimate clock wires on M5, and the merge unit is to be changed with that
figure in hand.
