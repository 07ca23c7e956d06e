2026-12-21 power recovery of the 1.2 GHz grade
===============================================

This record follows ``runs/2026-12-21-power-baseline.rst`` and gives the
trials that decided release 2.1's layout. Every trial started from a saved
stage of ``make final`` and ran the same stages on both outlines, with four
or three threads each. Figures are from the flow's own extraction and its
reports (``final.rpt``, ``final_clocks.rpt``), not from the sign-off,
unless the row says so. "Insertion" is the mean clock arrival at the
registers at SS.

Clock tree
----------

On release 2.0's placement of the base, the tree alone (figures of the
tree builder at the clock tree stage):

======================================================= ======= ===========
Tree builder options                                    Buffers Latency (ps)
======================================================= ======= ===========
For timing (release 2.0)                                669     264 to 282
For timing, no skew on purpose (``-may_skew 0``)        669     264 to 282
For timing, leaves of 20 over 24 um                     884     216 to 233
For timing, leaves of 32 over 40 um                     674     200 to 225
Without timing                                          365     214 to 227
Without timing, leaves of 20 over 24 um                 943     234 to 250
Without timing, leaves of 24 over 60 um                 593     228 to 243
Without timing, leaves of 40 over 60 um                 543     247 to 263
Without timing, leaves of 64 over 80 um                 509     237 to 254
Without timing, BUFx12f tree buffers                    344     213 to 228
Without timing, BUFx24 root and BUFx16f tree buffers    373     205 to 222
======================================================= ======= ===========

``-may_skew 0`` changed nothing, so the skew that the timing-driven tree
spends is not that option's. Every fixed leaf size or span made the
builder split the leaves further, to medians of four or five registers,
so the plan gives none. Without timing, the leaves took a median of 13
registers.

Routed, on the netlist of release 2.0 (without the new clock gates):

============================== ========= ========= ======= ====== ====== =====
Tree                           Insertion Setup at  clk     Hold   Setup  SLVT
                               (ps)      SS (ps)   buffers cells  cells
============================== ========= ========= ======= ====== ====== =====
Without timing, base           216.0     +14.3     365     3,390  4,684  1.9%
Without timing, strip          208.7     +21.0     366     3,270  3,921  2.0%
BUFx24 root, x16f tree, base   206.3     +14.0     373     3,486  4,896  2.3%
BUFx24 root, x16f tree, strip  224.8     +13.0     371     3,590  3,852  1.6%
============================== ========= ========= ======= ====== ====== =====

The tree without timing met the buffer bar and came close to 215 ps in the
base, but the two outlines moved apart by up to 18 ps with each change of
root cell, and setup repair in the base stayed above release 2.0's. The
sign-off's power of the base was 20.03 mW at TT, the same as release 2.0:
the tree's buffers draw little against its nets and the flops' clock pins.

The gated RTL (below) changed the placement, and the same tree then took
524 buffers in the base. Most of them were subtrees under the clock gates
of the 32 tracker entries, whose 43 registers each lie far apart (up to
ten buffers each). The builder's copies of clock gates cure that:

============================== ========= ========= ======= ====== ====== =====
Tree, gated RTL                Insertion Setup at  clk     Hold   Setup  SLVT
                               (ps)      SS (ps)   buffers cells  cells
============================== ========= ========= ======= ====== ====== =====
Without timing, base           202.8     +20.6     524     3,219  4,246  6.3%
Without timing, strip          224.9     +20.2     526     3,438  4,743  5.0%
Slew aim 65 ps, base           201.1     +20.8     513     3,597  4,903  5.4%
Slew aim 65 ps, strip          225.6     +15.0     392     3,571  4,273  1.2%
Gate copies, base              182.6     +20.0     307     3,342  4,444  2.2%
Gate copies, strip             213.3     +21.6     308     3,438  4,127  1.4%
Copies, BUFx16f root, base     185.2     +20.0     310     3,674  3,645  2.4%
Copies, BUFx16f root, strip    203.5     +13.2     280     3,483  3,820  1.3%
Copies, BUFx24 root, base      189.3     +20.0     303     3,320  4,178  1.5%
Copies, BUFx24 root, strip     219.7     +21.9     353     3,445  4,330  1.7%
Copies, x16f root, 4 ps, base  185.0     +24.1     310     3,337  3,645  2.5%
Copies, x16f root, 4 ps, strip 206.8     +12.5     272     3,333  3,981  1.7%
The same, LVT buffers, base    214.4     +12.9     348     3,283  4,832  0.9%
The same, LVT buffers, strip   196.3     +12.5     283     3,127  3,962  1.9%
============================== ========= ========= ======= ====== ====== =====

The rows marked 4 ps pad hold by 4 ps before routing (see Hold cells), and
their strip has 48 spare groups (see Spare groups). Setup cells count the
``rebuffer`` and ``remap`` cells, and in the last two rows also the gate
copies of setup repair (``clone``, 108 and 113), which ``make
report-repairs`` counts with them.

With copies of the gates and no given root, the builder took a BUFx8 for
the strip's root, 55 ps slow, and the outlines were 30.7 ps apart. A
BUFx16f root in both brought them within 18.3 ps. With the 48 spare groups
the strip moved to 206.8 ps and the outlines 21.8 ps apart, and the base's
standard cells leaked 60.8 uW at TT (sign-off power run, ``make
report-power-classes``). The cause of both was the same: left to choose
its cells, the builder had built the base's tree of 229 SLVT buffers and
the strip's of LVT ones. A list of LVT buffers for both outlines, the plan
of release 2.1, put them 18.1 ps apart, took the base's tree to LVT, and
cut the hold cells in both. It cost the base 11 ps of setup slack in the
flow and about 1,080 setup repair cells more than with the SLVT tree. The
``-clone_clock_gates`` copies are proved with the rest of the netlist by
the sign-off's equivalence check (it passed on both outlines).

Hold cells
----------

With the tree of copies and a BUFx16f root the hold cells rose to 3,674
and 3,483. The register files'
write data took most of the rise: their clock pins now arrive 2 ps before
to 6 ps after the mean, where release 2.0's timing-driven tree had them up
to 12 ps before it, and the register files need 50 ps of hold. Hold repair
before routing padded 10 ps after the tree and 8 ps on the global routes,
and the repair on the routed design holds 10 ps anyway. With 4 ps before
routing the cells fell to 3,337 and 3,310, and hold at FF stayed +12.1 and
+11.7 ps in the flow. The tree of LVT buffers then gave 3,283 and 3,127.

By class (``make report-repairs``) the totals fell, but not every class:

============================================= ======= ======= ======= =======
Hold cells by the endpoint they serve         Base    Base    Strip   Strip
                                              2.0     2.1     2.0     2.1
============================================= ======= ======= ======= =======
Register file, write data                     940     1,050   996     1,425
Input port (west) to flop                     1,517   1,294   1,386   922
Scan link                                     526     386     430     410
Register in ``clk``                           65      247     67      39
Input port (east) to flop                     92      67      78      76
Input port (north) through logic to flop      75      51      60      78
Register to output port                       222     35      61      56
Scan-in port to first flop                    39      40      46      33
Register file, write and read address         29      46      52      53
Input port (north) to flop                    2       25      1       0
Input port (south) to scan enable             5       12      7       5
Other classes                                 29      30      31      30
All                                           3,541   3,283   3,215   3,127
============================================= ======= ======= ======= =======

The register files' write data rose in both outlines, and register-to-
register hold rose in the base (247 cells). At SS the register files'
clock pins lie 9.2 ps before to 5.4 ps after the mean in the base and 3.9
before to 5.6 after in the strip, against 12.2 before to 3.2 after and 8.3
before to 5.1 after in release 2.0, so the write data, which need 50 ps of
hold at the macro, gain less from an early clock.
The endpoints of the register-to-register chains were not sorted further.
The west inputs fell. No attempt was made
to move the register files' clock pins, which would take skew on purpose
that the plan of the tree leaves out.

Setup repair
------------

Removing the repair buffers whose paths kept over 80 ps on the global
routes (773 in the base) left nets of high fanout on a single driver, and
setup fell to -35 ns: slack through a buffer says nothing about its load.
``repair_timing -recover_power`` after repair on the global routes did
nothing, since the design's worst slack was under its 25 ps margin, and
its second hold repair then added 779 cells. Neither was taken. The fall
in setup repair cells came instead from the gated RTL, whose match logic
no longer switches with every new address, and from the tree.

Leakage recovery
----------------

The recovery stage on release 2.0's routed base, with a 20 ps floor:

======================= ====== ====== ====== ====== ====== ============
Pass, cells above       150 ps 100 ps 70 ps  45 ps  20 ps  After
======================= ====== ====== ====== ====== ====== ============
Swapped to LVT          411    866    1,954  342    1      3,574
Taken back              0      44     269    944    1,755
======================= ====== ====== ====== ====== ====== ============

SLVT fell from 5,363 to 1,789 cells and the leakage at SS from 580 to
451 uW, with setup at +20.0 ps. The first run stopped on a tolerance: a
swap changes its neighbours' loads, and a worst path that held no swapped
cell moved by 0.03 ps, under the floor when the floor was the design's own
slack. The stage now allows 0.5 ps below the design's slack and widens the
band of swaps that it takes back in each round.

Clock gates in the RTL
----------------------

The baseline showed the logic behind the ungated pin registers as the
largest avoidable class. The gated RTL, on the strip layout built before
the gate copies (sign-off power run at TT, classes by
``make report-power-classes``):

==================== =========== =========
Class, mW at TT      Release 2.0 Gated RTL
==================== =========== =========
Combinational logic  4.88        2.83
Setup repair cells   2.84        1.72
Flop clock pins      3.53        3.32
``clk`` tree         3.33        3.19
Flops, other         2.49        2.28
All standard cells   19.98       16.38
==================== =========== =========

``make dropin`` compared the gated RTL with release 2.0's at every port in
every cycle, over 200,000 cycles on seeds 1 to 9 and 1,000,000 on seed 10,
and found no difference. A copy with a wrong store enable fails it at cycle
4,053 on ``l2_st_hit``.

Spare groups
------------

The gated netlist has fewer cells at global placement, and the strip's
share rule gave 47 spare groups. The rule now keeps at least release
2.0's 48 in each outline.

Not done
--------

The 393 flops of release 2.0 with a load enable and no gate were gated
only where the enable is a write or an error (control, throttle and error
position, 23 flops). The hint stages, the turn mask and the intake
pointers load about every other cycle in the workload and their enables
come from the tracker's allocation and the egress pick, both on the
slowest paths of the 1.2 GHz grade, so they keep their load enables. The
held register access and read data cross between the clocks, and the
tracker's acknowledged and dirty bits are one bit an entry.
The clock gating report of the final layouts counts 370 flops with a load
enable and no gate in each outline.

The layout of the last rows of the clock tree tables was built from a
clean clone and signed off in run ``2026-12-21-power-closure``.
