Top back 06: a new tree on the lane's run 15 views
==================================================

Top run 24's placement was taken through a new tree and a global route with repair on
the views of lane run 15, whose registers are clocked 260.6 to 332.4 ps after the lane
pin at SS, about 85 ps later than the views of lane route 02 that back 05 was balanced
to. Every stage ran by its script with the settings of ``flow/frag_resolver_back.mk``
(commits 5138117 and 907c592), from a copy of the scripts taken at the start. Timing
inside the lanes rests on the abstract SRAM models and is an estimate.

Trunk
-----

Back 05's extracted trunk reached the lane pins at 518 to 547 ps. Its double-width M6
segments were extracted at 12 ohm per um, M6's single-width value (a 136 um segment of
``clk_trunk_east_3_clk`` reads 1,616 ohm), although the GDS holds them 64 nm wide: the
extractor does not read a non-default rule's width, so a wider trunk gains nothing in the
figures. The sign-off deck also forbids a width that is an even multiple of the minimum
(M6.W.3 and M7.W.3), and the first windows of a sign-off DRC trial on back 05 showed
M6.W.3 markers along the trunk. The trunk is now three times the minimum width.

The clock wire estimate now takes M6's own resistance. The tree stage's insertion
(845 ps at SS) then lies near back 05's extracted figure (891 ps), where the old estimate
at half that resistance read 708 ps. BUFx24 trunk buffers were slower than BUFx16f in the
estimate (lane pins at 463 ps against 430 ps) and were not taken.

Register taps and clock gates
-----------------------------

Back 05's column taps each drove a tree over a whole column: the top's registers spread
over 180 ps, and the 31 ungated registers of column 3 hung on a BUFx6f leaf of 49.5 fF
whose clock pins reached 149.9 ps of slew at TT. Each column's ungated registers now hang
on four taps (spine side and column half), each padded on its own, under a BUFx12f root.
The nine egress gates sat at the east edge while their registers spread over 280 um (x 706
to 984 um); each gate now moves to the centre of its registers.

.. code-block:: text

    trial                              insertion SS   skew SS   setup SS after repair
    c1b  one tap a column              824.5 ps       102.5 ps  -1.4 ps
    c1c  four taps a column            799.5 ps        77.5 ps  +5.0 ps
    c1d  and gate copies of 150        799.5 ps        81.0 ps  -10.4 ps

(c1b to c1d carried BUFx24 trunk buffers and the old clock wire estimate.) Copies of the
clock gates gave no gain in skew and cost setup on the enables (-56.9 ps against -42.0 ps
after the tree's repair on the final settings), so the flow makes none.

Global route and repair
-----------------------

With the new tree the first global route had no overflow, -87.7 ps of setup at SS and
-25.2 ps of hold at FF, and read 797.8 ps of insertion and 106.6 ps of skew over both
levels at SS. Repair on the global routes took three tries:

- On live global-route parasitics, repair_design took 15 minutes (1,065 buffers on 647
  nets over the slew limit) and hold repair had not ended after 12 more, so it was stopped.
- With hold repair on placement estimates, the router's incremental mode crashed in its
  callback (segfault in ``GlobalRouter::addDirtyNet`` during detailed_placement) on the
  repaired nets.
- Cells locked during repair: setup repair tried to move a locked hold buffer (ODB-0359).

The stage now writes the global routes' parasitics as SPEF and reads them back, so that
repair works on fixed parasitics (-83.7 ps read back against -87.7 ps live), repairs
without locks, legalizes and routes the top again from scratch. With repair_design left
out to fit the run into the round (TOP_GROUTE_REPAIR_DESIGN = 0 on the command line;
the committed setting keeps it), setup repair resized 61 cells and hold repair added 42
buffers:

.. code-block:: text

    6_groute_repaired SS: worst setup slack 0.2 ps, TNS 0.0 ps, worst hold slack 28.6 ps
    6_groute_repaired FF: worst setup slack 195.4 ps, TNS 0.0 ps, worst hold slack 5.0 ps

The second global route, from scratch on the repaired placement, again had no overflow,
but its wires differ from the first ones that repair priced:

.. code-block:: text

    6_groute SS: worst setup slack -67.7 ps, TNS -114.9 ps, worst hold slack 22.5 ps
    6_groute FF: worst setup slack 169.0 ps, TNS 0.0 ps, worst hold slack -5.5 ps
    6_groute SS: clock insertion 789.5 ps, skew 108.2 ps over both levels
    6_groute FF: clock insertion 537.3 ps, skew 88.1 ps over both levels

At the same stage back 05 read 803.7 ps of insertion and 181.1 ps of skew at SS. The
split taps, the lane's new views and the new clock wire estimate all changed between the
two, so the 73 ps less skew is not the taps' alone. The insertion is set by the trunk and
the lane's own tree and stays far above 595 ps.

Detailed route
--------------

The detailed route on eight threads converged much more slowly than back 05's, and was
stopped after its fifth pass so that the round could end with a signed database:

.. code-block:: text

    pass          0      1      2      3      4
    back 06       58688  22669  19869  10685  9385
    back 05       45602  11519  8939   1874   1126

After pass 4 most markers were ``eolKeepOut`` and shorts on M2 to M4 (3,402 and 2,437 of
9,385). The cause was not looked into. The route started from 72,957 cells against
back 05's 69,237 and from the second global route, and the trunk's wider rule takes more
tracks; each is a candidate. No final database, extraction or sign-off exists for this
run, so its clock figures stand only at global route.

Not run: detailed route to its end, fill, extraction, GDS and sign-off of back 06.
