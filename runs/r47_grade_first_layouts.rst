r47 to r49: first layouts of the 1.40 GHz grade
===============================================

Release 1.2's flow was rebuilt with ``clk_link`` at 714.2 ps, the crossing and reset-wire bounds
derived from it, and the routed and recovery stages' margins derived again for the grade's goals of
setup and hold at 0 or better (routed-stage setup margin 3.6 ps and no hold target at SS, recovery
floors of 5 ps setup and 1 ps hold). All runs used ``make finish THREADS=8`` from the same synthesized
netlist (76,856 cells, 19,343.0 um2 by synthesis's estimate, as in the trial of run r43). Run r48 is the
bench at the new period (``make bench``): ``lock``, ``design`` and ``bench`` passed, 125 frames per 1000
cycles at the 112-cycle flight, NAK to replay 7 cycles and last ACK to release 6.

Run r47: release 1.2's clock-tree stage
---------------------------------------

The tree met every offset after two builds, with the group means judged on eight sampled registers as
before. Its figures are those of run r50 below to the buffer, since r50's stage built the same tree.

- Global route closed setup at +16.3 ps (``func`` SS) with 3,656 hold buffers (1.83% of cell area).
  The 40 overflowed gcells lie 21 on the west PHY edge, 8 on the south trace strip, 9 in the core and
  2 on the north strip, each over its adjusted capacity by one track, with none beyond all tracks.
- Detailed routing left setup at +2.9 ps and hold at -8.1 ps (SS) and -6.5 ps (FF, ``shift``), which the
  routed stage repaired in one round with 3 hold buffers and 10 resized cells.
- Once that round's 8 nets were routed and extracted, a scan link ended at -0.7 ps (``func``) and
  -1.9 ps (``shift``) of hold at FF. The flow had one round, so the layout failed hold.
- Recovery took 11,335 cells to RVT and 1,200 to LVT (414 s), and SLVT fell from 8.9% to 4.4% of cells.

Run r49: every register of a group measured
-------------------------------------------

The trial's layout (run r43) had ended its clock-tree stage with the PHY registers of links 0 to 3 at
-25 ps for -50 ps, under two level-5 branches, and those of links 5 to 9 at -51 to -57 ps, while the
stage's sampled mean for its last tree read -48.5 ps. A first version of the fix measured every register
and took the correction from the mean of all of them. Its second tree differed from r47's by 0.2 to
0.8 ps in what it asked, and the tree builder answered with a very different tree:

=============================================== ================= =================
Figure                                          r47               r49
=============================================== ================= =================
tree buffers, insertion / skew at CTS (ps)      2,126, 372.2/23.1 1,463, 346.7/31.7
hold buffers at the clock-tree stage            3,419 (1.71%)     1,687 (0.85%)
setup ``func`` SS at global route (ps)          +16.3             -18.8
setup ``func`` SS routed, before repair (ps)    +2.9              -27.6
=============================================== ================= =================

Global route could not close r49's setup. The failing classes were the fabric inputs into the
receive store and the receive checker's CRC paths, with the skew running against them. On the routed
layout ``report_failing_paths`` put link 7's ``crc[14]`` to ``crc[1]`` at -27.6 ps with 35 ps of skew
against it, and ``fab_rx_ready[2]`` to its store's ``fab_rx_valid`` at -17.9 ps, with four hold buffers
that add 126 ps at SS and leave +39.7 ps of hold at FF. The routed stage inserted 326 buffers and ended
at -9.0 ps. Its second round then changed one cell. The repair had removed the wires of 13 nets that it
tried and put back, the incremental session those of 4 more, and the round routed nothing, since it
counted only nets whose pins had changed. Extraction stopped on 17 open nets (``RCX-0577``).

The tree builder was tried at the clock-tree stage alone with ``-useful_skew 0``, which built the same
tree as r49, and with ``-max_skew 0``, whose second tree reached 407 ps of insertion. Neither was taken.

What changed
------------

- The clock-tree stage keeps release 1.2's sampled mean for the correction and adds the check of every
  register, so that the trial's half-built group fails the tree. On this netlist the check passes r47's
  second tree, which is built again exactly.
- The routed stage runs a second round on the first round's database and parasitics (``flow/eco_2.tcl``),
  and routes every signal net of two or more pins that has no wires. In run r50 the first round found
  28 such nets where it had changed 8, and the second found 3.

Not run
-------

No sign-off ran on these layouts, and r47 and r49 were not carried past their failures. The
hold-buffer figures of r49 come from the flow's own summaries, not from ``make hold-classes``.
