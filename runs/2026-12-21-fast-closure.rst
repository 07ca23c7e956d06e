Closure of both outlines at 1.2 GHz
===================================

This record covers the layouts of both outlines at the 1.2 GHz grade,
built by ``make final`` and ``make handoff`` from the inputs of commit
``b3b0db9``, which commit ``10e0be1`` leaves unchanged but for the make
target of the sign-off. The base was built at eight threads and the strip
at four. A second build of the strip at eight threads gave the same DEF
and netlist, byte for byte. Each layout was judged by the whole sign-off
run with ``--record`` (``signoff/dme-fast.toml``), by the timing of the
1.0 GHz grade (``make signoff-slow-grade``) and by the project's own checks
and reports. The trial that came first is ``2026-12-21-fast-trial.rst``.
The release run that rebuilt both layouts from a clean clone is
``2026-12-21-release-2.0.rst``. Its layouts and views equal these byte for
byte.

The flow and its settings are those of release 1.1. Synthesis now maps for
833 ps, and each stage's repair works to that period. The first pass of
each outline through the flow met 833 ps, so no second attempt was needed.

Results
-------

Both whole sign-off runs ended with SIGNOFF PASS::

  SIGNOFF PASS dme-fast-base: 31 passed; not applicable: antenna, levels, record
  SIGNOFF PASS dme-fast-strip: 31 passed; not applicable: antenna, levels, record

``record`` is not applicable in these runs because they wrote the figures
into ``runs/signoff.csv`` for the first time. The timing of the 1.0 GHz
grade passed 8 of 8 checks on each outline.

=============================== ============= ============= =============
Figure                          Base 1.1      Base 2.0      Strip 2.0
=============================== ============= ============= =============
Setup at SS, 1.2 GHz            n/a           +32.9 ps      +23.2 ps
Setup at SS, 1.0 GHz            +29.6 ps      +190.7 ps     +187.9 ps
Hold at FF                      +11.1 ps      +11.5 ps      +9.8 ps
Shift setup, hold               +808.6, +11.1 +624.6, +11.5 +640.6, +9.8
Cells, no taps or fill          34,129        36,053        34,955
Cell area                       4,674.7 um2   4,807.0 um2   4,736.8 um2
SLVT share                      1.7%          14.9%         3.9%
Utilization                     42.7%         43.4%         46.9%
Power of the workload, TT       163.6 mW      196.0 mW      196.0 mW
IR drop, VDD and VSS            1.96%, 2.16%  2.34%, 2.58%  2.35%, 2.58%
Port registers from the mean    6.6 ps        11.0 ps       8.8 ps
Mutants, all and control        29/30, 19/20  29/30, 19/20  29/30, 19/20
Planted mutants caught          4 of 4        4 of 4        4 of 4
=============================== ============= ============= =============

The 1.0 GHz column of release 1.1 is its own setup slack at 1.0 GHz. The
strip of release 1.1 had +45.9 ps, +11.8 ps, 46.2% and 163.6 mW. Every
own check passed on both outlines::

  scan base: PASS, 17 chains shift 128 bits each after exactly their length, all 4993 scan flops on one chain each
  vt mix base: PASS, SLVT 5363 of 36053 cells (14.9%, limit 32%)
  clocks base: PASS, port registers within 11.0 ps of the mean (limit 30), TT clock-pin slew 34.1 ps (limit 60), worst skew clk 21.4 ps, fclk 6.5 ps
  utilization base: PASS, 43.4% of the core, release 1.1 42.7%
  spares base: 672 spares in 48 groups, 0 used, 672 unused: PASS
  utilization strip: PASS, 46.9% of the core, release 1.1 46.2%
  vt mix strip: PASS, SLVT 1369 of 34955 cells (3.9%, limit 32%)

The views check, the floorplan check, the supply feed points, the clock
gating report (4,012 of 4,997 flops gated, against 4,012 of 4,994 in
release 1.1, and 393 flops with a load enable and no gate, one more than
in release 1.1) and the repair classes passed on both, and ``make xcheck`` and
``make fourstate`` (12 of 12 at 833 ps, ``prot_irq`` at 1.0 ns) passed.

Slack by path class
-------------------

``make report-path-classes`` times each class on the sign-off's SS
parasitics. Cells and SLVT count the data cells of the class's worst path.

================================ ===================== =====================
Class                            Base: slack ps        Strip: slack ps
                                 (cells, SLVT)         (cells, SLVT)
================================ ===================== =====================
Store match into the tracker     +39.1 (15, 5)         +40.9 (17, 1)
Tracker phase, any start         +36.9 (16, 9)         +39.3 (16, 6)
Event counters of ``u_regs``     +32.8 (21, 18)        +23.1 (18, 6)
Egress turn mask                 +44.6 (23, 17)        +63.0 (16, 7)
Ingress correction               +52.0 (15, 6)         +42.9 (17, 7)
Register-file inputs             +67.1 (18, 17)        +46.7 (16, 4)
Register-file outputs            +206.4                +244.6
West inputs, L2 controller       +92.2                 +98.1
West outputs, L2 controller      +179.1                +166.1
West inputs, load-store unit     +133.1                +109.0
West outputs, load-store unit    +107.3                +145.8
East inputs, mesh stop           +150.1                +158.3
East outputs, mesh stop          +197.7                +188.8
================================ ===================== =====================

Against release 1.1's base layout timed at 833 ps (trial record), every
class of the base inside the block gained 127 to 170 ps. In the base the
counter increment and the turn mask take most of their cells in SLVT. The strip met with far
fewer (3.9% of its cells against 14.9%), and the worst path of each
outline is still the counter of ``u_regs``, as it was at 1.0 GHz.

Hold repair
-----------

``make report-repairs`` sorts every hold cell by the end that its chain
serves. Release 1.1's figures are from its release run.

================================= ========== ========== ========== ==========
Class                             Base 1.1   Base 2.0   Strip 1.1  Strip 2.0
================================= ========== ========== ========== ==========
Input port (west) to flop         1,351      1,517      876        1,386
Register file, write data         1,088      940        1,052      996
Scan link                         374        526        438        430
Register to output port           0          222        124        61
Input port (east) to flop         76         92         78         78
Other                             365        244        230        264
All hold cells                    3,254      3,541      2,798      3,215
================================= ========== ========== ========== ==========

Hold does not depend on the period, yet both outlines took more hold cells
on the west inputs (166 more in the base, 510 in the strip). Those inputs
lost 75 to 100 ps of their inside setup budget with the period, and
repair sized their cones for it, which shortens the shortest paths through
the same cells as well. The reports do not separate this from the other
change in the base, its longer clock insertion: budgets count from the
mean arrival, and the capture register's arrival carries the 5% late
derate, so every input needs more hold delay as the insertion grows (5% of
270.9 ps is 13.5 ps, against 9.7 ps in release 1.1). The launch arrival's
early derate works the same way on paths to the output ports, which took
222 cells in the base where they took none in release 1.1, while the
strip, whose insertion did not change, took fewer than before. The base's
smaller clock leaves also put more scan links between leaves, and its
chains took 152 more cells. Hold at FF passes at +11.5 ps (base) and
+9.8 ps (strip).

Clock tree
----------

The strip's tree is close to release 1.1's (453 buffers on ``clk``
against 372, and a mean insertion of 203.0 ps at SS in both releases). The
base's is not. The
tree builder times the data paths while it clusters the registers, and on
the base's placement of the 833 ps netlist it built smaller leaves (9.4
registers over 24 um a leaf, against 13.3 over 34 um in release 1.1) in
eight levels instead of six: 669 buffers, and a mean insertion of 270.9 ps
at SS against 194.3 ps.

============================= ============ ============ ============
Figure at SS                  Base 1.1     Base 2.0     Strip 2.0
============================= ============ ============ ============
``clk`` tree buffers          414          669          453
Levels                        6            8            7
Mean insertion (ps)           194.3        270.9        203.0
Flip-flop arrivals (ps)       184.9-204.5  260.2-281.6  195.1-213.2
Port registers from the mean  6.6          11.0         8.8
============================= ============ ============ ============

One trial outside the flow built the base's tree on the same placement
without timing (``-no_timing``) and took it through to the routed layout:
365 buffers, 214 to 227 ps of insertion, 4.3% SLVT instead of 14.9%, but
12.5 ps less setup slack by the flow's own timing (+14.1 against
+26.6 ps). The grade keeps the timing-driven tree for that margin. Its
price is the base's longer insertion, which the chip's tree must allow for
(integration notes, Clocks), and the port hold cells of the section
above.

Spare cells and the critical cones
----------------------------------

Each outline keeps its spare groups fixed and out of repair. The rule that
sizes them (2.4% of the cells at global placement, every register within
18 um of a group's centre) gave 48 groups of 14 spares and a tie cell,
720 cells, against 47 in release 1.1, because the netlist mapped for
833 ps has 465 more cells. ``make check-spares`` found all 672 spares
unused in both outlines.

``make report-spare-cones`` takes the worst path of every end with less
than 60 ps of setup slack and measures the gaps between the cells on those
paths (the critical cones) and the spare groups. ``make spare-map`` draws
them, cones red and spares lime:

.. image:: dme-base-spares.png
   :width: 300
   :alt: Base outline with the critical cones in red and the spare groups
         in lime

.. image:: dme-strip-spares.png
   :width: 300
   :alt: Strip outline with the critical cones in red and the spare groups
         in lime

========================================= ============ ============
Figure                                    Base         Strip
========================================= ============ ============
Critical ends below 60 ps                 89           159
Cells on their paths                      848          1,318
Spare cells on those paths                0            0
Cone cells within 5 um of a spare cell    271 (32%)    476 (36%)
Cone cells within 10 um of a spare cell   644 (76%)    1,161 (88%)
Gap from a group to the cones, median     3.5 um       2.8 um
Gap from a group to the cones, largest    26.4 um      40.0 um
========================================= ============ ============

The cones lie mostly in the north half, over the tracker and the counters,
where groups g39, g41, g44 and g47 sit among them. In the base the worst
path (the counter, +32.8 ps) passes within 0.9 um of group g46, and each
of the ten worst paths passes within 6.2 um of a group. In release 1.1 the
base's setup slack fell from +48.4 to +29.6 ps when the spares went in
(``2026-12-20-spares-and-change.rst``). The grade keeps the spares where
the rule puts them, and repair met 833 ps around them. No layout without
spares was built at 833 ps, so what they cost at this grade was not
measured.

Power and IR drop
-----------------

The sign-off's power check runs the workload at TT with the activity of
the testbench, at the grade's period, and adds the register files'
assumed power (2.4 mW for each 32x46 and 3.6 mW for each 128x64, 50.4 mW
in all) to their Liberty power. ``make report-power-vt`` sums the same
run's power of each instance by threshold flavour.

=================================== ============ ============ ============
Figure at TT                        Base 1.1     Base 2.0     Strip 2.0
=================================== ============ ============ ============
Power of the workload               163.6 mW     196.0 mW     196.0 mW
Register files, with assumed power  147.1 mW     176.0 mW     176.0 mW
Other cells                         16.4 mW      20.0 mW      20.0 mW
Standard-cell leakage               46.4 uW      96.0 uW      54.6 uW
Of it SLVT                          8.7 uW       61.6 uW      16.9 uW
SLVT cells                          589          5,363        1,369
=================================== ============ ============ ============

Power rose by 20%, as the clock did, because nearly all of it is switching
and internal power, and the register files' assumed power was scaled with
the clock.
SLVT leaks about ten times as much as LVT for each cell, so in the base the
SLVT cells draw two thirds of the standard-cell leakage. That is still
under 0.1 mW at TT. Leakage at SS is about seven times that at TT and was
not run.

The static IR drop follows the power:

===== ============ ============ ============
Rail  Base 1.1     Base 2.0     Strip 2.0
===== ============ ============ ============
VDD   1.96%        2.34%        2.35%
VSS   2.16%        2.58%        2.58%
===== ============ ============ ============

The worst drop of each rail lies at a register file in the lowest staging
row, as in release 1.1. The 3% limit leaves 0.42% of the supply for the
chip's grid.

Not checked
-----------

* Power and leakage at SS and FF were not run, and the register files'
  power is assumed.
* The base outline's tree without timing was tried once, outside the flow,
  and judged only by the flow's own timing, not by the sign-off.
* The strip outline was not timed at 833 ps in its release 1.1 layout, so
  the trial's gains by class are of the base alone.
* The reports do not show why the register files' write data needed fewer
  hold cells in the base.
