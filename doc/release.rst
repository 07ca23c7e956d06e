Release notes
=============

Release 2.2
-----------

Release 2.2 repairs the egress's flit and write-back credits of release
2.1, whose power recovery it keeps. Its layouts keep release 1.1's die,
core, pins and pin order, which the sign-off's frozen check holds, the
register files' places and 48 unused spare groups in each outline. The
ports behave as in release 2.1 apart from the credit rules below, so the
L2 controller and the mesh stop must follow the new rules. Both outlines
were laid out again with release 2.1's flow, unchanged.

The record run ``2026-12-22-credit-closure`` (``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on a clean clone of commit ``6873b0d``, 43 minutes)
rebuilt both outlines from the RTL, and both ended with SIGNOFF PASS at
1.2 GHz, with the timing of the 1.0 GHz grade, the power and IR drop at SS
and FF and the project's own checks passing. The release run, ``make
signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of commit
``d7b3b10`` (record ``runs/2026-12-22-release-2.2.rst``), took 56 minutes
and ended with SIGNOFF PASS on both outlines, with all 32 faults caught in
each and all 22 figures within 2% of the record run's. Its layouts and
views equal those of the record run byte for byte, so the figures below
are the release's. Release 2.2 is signed off.

What changed
~~~~~~~~~~~~

* A write-back grant is made only while two flit credits are free, so it
  never takes the last one. With two flit credits and an L2 that held its
  two grants, release 2.1 sent no snoop response or demote again. The mesh
  stop must now return at least two flit credits.
* The L2 may hold four unused write-back credits instead of two. Two
  covered half of the loop from a grant to the capture of its write-back,
  so a stream of write-backs passed at one every two cycles, and now it
  passes at one a cycle when the mesh stop returns enough flit credits
  (the interface document's section *Write-back pass-through* gives the
  rate).
* While the L2 holds no write-back credit and fewer than two flit credits
  are free, a snoop response or launch waits, so that the next returned
  credit makes a grant. Without it, a stream of snoop responses with few
  flit credits kept the L2 from any grant.
* The testbench is no longer locked. Its reference model checks the new
  rules in every cycle, and three tests were added (``credit_floor``,
  ``wb_rate`` and ``grant_starve``), each of which fails on release 2.1's
  RTL. Three expectations of older tests follow the new rules, none
  weakened (the specification's Testbench section).
* ``make dropin`` against release 2.1 now stops at the first write-back
  credit that release 2.1 granted from a single free flit credit.

The cause of each defect, the review of the repair and the two layouts are
in ``runs/2026-12-22-credit-repair.rst``.

Figures
~~~~~~~

Each outline, against release 2.1, from run ``2026-12-22-credit-closure``:

================================== ============ ============ ============ ============
Figure                             Base 2.1     Base 2.2     Strip 2.1    Strip 2.2
================================== ============ ============ ============ ============
Standard-cell power at TT          16.62 mW     16.67 mW     16.87 mW     16.97 mW
Standard-cell leakage at TT        49.3 uW      51.2 uW      54.0 uW      52.9 uW
SLVT share of cells                0.9%         1.1%         1.9%         1.4%
``clk`` mean insertion at SS       214.2 ps     200.4 ps     194.8 ps     213.4 ps
``clk`` tree buffers               348          316          283          319
Setup repair cells                 4,832        4,210        3,962        3,754
Hold cells                         3,283        3,170        3,127        3,707
Worst setup at SS                  +16.6 ps     +27.3 ps     +19.0 ps     +23.6 ps
Worst hold at FF                   +11.6 ps     +11.5 ps     +11.1 ps     +11.2 ps
Worst setup at SS, 1.0 GHz         +148.2 ps    +145.1 ps    +175.2 ps    +129.7 ps
================================== ============ ============ ============ ============

The power, leakage, insertion and repair figures moved with the new
layouts, not with the credit logic, which adds one flip-flop and a few
gates. The outlines' insertion delays at SS lie 13.0 ps apart, and the
base's is now the smaller. Release 2.1's limits for its power recovery
(19.5 mW and 60 uW at TT, 6% SLVT, 215 ps of insertion with the outlines
within 20 ps, 480 tree buffers) still hold in both outlines.

Open
~~~~

* Hold cells of the register files' write data: 1,077 in the base and
  1,135 in the strip, against release 2.0's 940 and 996. The strip's hold
  cells rose to 3,707 in all, 580 more than in release 2.1, most of them
  on west inputs (1,730 cells). The cause in the strip's new layout was not
  traced.
* IR drop at SS is 3.18% on VSS in the base and 3.17% in the strip. The
  sign-off judges 3% at TT, where the drop is 2.58% and 2.57%.
* An L2 that sends a write-back without a credit is neither stopped nor
  reported, and it stops the grants until ``l2_ready`` falls (DR-30).
* ``make check-clocks`` does not judge the clock gates behind the valid
  pins (DR-24).
* Carried over: the W1C windows of DR-18, ``prot_irq`` only at 1.0 ns, the
  register files' typical-only timing and assumed power, and one RC model
  for every corner.

Views
~~~~~

``views/base`` and ``views/strip`` hold the text views of both outlines,
each headed with its generator and the commit of the layout's inputs
(``8260e67``). The SHA-256 of the binary views, as built by ``make
signoff`` at eight threads in run ``2026-12-22-credit-closure``, are below.

======= ================ ================================================================
Outline File             SHA-256
======= ================ ================================================================
base    ``dme.gds``      1faf02dedea38ede26af0eff9d9880308f57a642c41ff2e50f7ba5e463980b68
base    ``dme.v``        e742b77dde7ebda4e466d762ff878546c62d6341ac872535853ca374ffe87c21
base    ``dme_SS.spef``  b5fd2d1086ef979ec4735468fa7ac53f8dc6b796a6a91c896c3bf3ee89d0877a
base    ``dme_TT.spef``  d0ab1dc46b95d3d3e993719fa96fda671567d4de268051f9886ac8f95409d69d
base    ``dme_FF.spef``  d8a9dacc4dd7a12c9148c10bf484821f50fdd0040cd311b9939a5af8d1172c6e
strip   ``dme.gds``      8e2b3bc6eef353595ef814b54eb71a289ace958efa5a93390c7565d2c7fc7d64
strip   ``dme.v``        9bf1eaf8014ae53cd01b887c53b59dfbe601d4d6c6f0f882a6c2c87a0b6af2ed
strip   ``dme_SS.spef``  5b2de570cc71cb7171fb3dc43b4c4c07b8a8d1e284aa0f55f9fb255bc2448f02
strip   ``dme_TT.spef``  5b2de570cc71cb7171fb3dc43b4c4c07b8a8d1e284aa0f55f9fb255bc2448f02
strip   ``dme_FF.spef``  5b2de570cc71cb7171fb3dc43b4c4c07b8a8d1e284aa0f55f9fb255bc2448f02
======= ================ ================================================================

One RC model serves every corner, so the strip's three SPEF files are
equal, and the base's differ only in the last digit of a few
capacitances.

Release 2.1
-----------

Release 2.1 recovers power in the 1.2 GHz grade of Dewberry-DME and drops
into the place of release 2.0. The ports behave the same cycle for cycle,
and each outline keeps release 1.1's die, core, pins and pin order, which
the sign-off's frozen check holds, the register files' places and 48
unused spare groups. The testbench is the locked one of release 2.0,
unchanged. Release 2.0 stays buildable from its release commit,
``d6c9205``.

The release run is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a
clean clone of the release commit. It rebuilds both outlines from the RTL
and judges each with the whole sign-off run at 1.2 GHz, the release bars,
the timing of the 1.0 GHz grade, the power and IR drop at SS and FF, and
the project's own checks and reports. The sign-off takes ``--record`` in a
run of its own, so run ``2026-12-21-power-closure`` renewed
``runs/signoff.csv`` first, on commit ``0348bf2``.

Release 2.1 was never signed off by a release run, and release 2.2
replaces it. Its release run of commit ``523f035`` (record
``runs/2026-12-21-release-2.1.rst``) ended with SIGNOFF FAIL on both
outlines in the faults check alone. Two faults of the new power classes
report could not run in the sign-off's copy of the project, which holds
none of the sign-off's own outputs that the report reads. Every other
check passed, and the layouts and views equal those of the closure run
byte for byte. The two faults were taken out in commit ``e1a2b24``, and
the report's failures on bad inputs were run by hand instead. Before a
release run of that commit was made, the credit defects that release 2.2
repairs were found.

What changed
~~~~~~~~~~~~

Each item gives the class of the power report (``make
report-power-classes``) that it moved. The breakdown of release 2.0 is in
``runs/2026-12-21-power-baseline.rst`` and the trials in
``runs/2026-12-21-power-recovery.rst``.

* Clock gates in the RTL (combinational logic, setup repair, flop clock
  pins). The store, fill and snoop address registers and the hint capture
  register load only in a cycle with their valid pin high, and the
  control, throttle and error position registers only on a write or an
  error. Their neighbours may drive a new value in every cycle, valid or
  not, and the match logic of every entry switched with it. Every reader
  is qualified by the valid bit. ``make dropin`` compares every port with
  release 2.0's RTL in every cycle and finds no difference, and the locked
  testbench, coverage, mutants and equivalence pass.
* The clock tree (``clk`` tree and its nets). It is built without regard to
  the data paths, from a BUFx16f root, and the tree builder copies a clock
  gate where its registers lie apart, as a tracker entry's do. The
  specification's Clock tree section gives the plan. Release 2.0's
  timing-driven tree gave the registers of late paths leaves of their own.
* Leakage recovery (leakage by flavour). A stage on the routed design swaps
  SLVT cells back to LVT where every path through them keeps 20 ps of
  setup in every mode and corner (the specification's Timing budgets
  section).
* Hold repair before routing pads 4 ps instead of 10 and 8, because the
  repair on the routed design holds the full 10 ps (hold repair cells).
* The spare rule keeps at least release 2.0's 48 groups, which the strip
  would otherwise have lost with the smaller netlist.
* Hand-inserted input buffers take no brackets in their names, since the
  sign-off's power analysis could not find ``scan_in[16]_input`` through
  the escaped names of the parasitics.
* New reports: ``make report-power-classes`` (power by cell class at SS, TT
  and FF), ``make report-power-idle`` (the same over an idle window of the
  ``registers`` run), ``make signoff-power-corners`` (the sign-off's power
  and IR drop at SS and FF) and ``make dropin``.

Closed
~~~~~~

Each outline, against release 2.0, from run ``2026-12-21-power-closure``:

================================== ============ ============ ============ ============
Figure                             Base 2.0     Base 2.1     Strip 2.0    Strip 2.1
================================== ============ ============ ============ ============
Standard-cell power at TT          20.02 mW     16.62 mW     19.98 mW     16.87 mW
Standard-cell leakage at TT        96.0 uW      49.3 uW      54.6 uW      54.0 uW
SLVT share of cells                14.9%        0.9%         3.9%         1.9%
``clk`` mean insertion at SS       270.9 ps     214.2 ps     203.0 ps     194.8 ps
``clk`` tree buffers               669          348          453          283
Setup repair cells                 4,271        4,832        4,084        3,962
Hold cells                         3,541        3,283        3,215        3,127
Worst setup at SS                  +32.9 ps     +16.6 ps     +23.2 ps     +19.0 ps
Worst hold at FF                   +11.5 ps     +11.6 ps     +9.8 ps      +11.1 ps
Worst setup at SS, 1.0 GHz         +190.7 ps    +148.2 ps    +187.9 ps    +175.2 ps
================================== ============ ============ ============ ============

The limits of release 2.1 were 19.5 mW, 60 uW, 6% SLVT, 215 ps of
insertion with the outlines within 20 ps of each other (19.4 ps apart),
480 buffers, fewer setup repair cells and no more hold cells in any class
than release 2.0, and +10 ps of setup. Power, leakage and IR drop at SS,
TT and FF are in the integration notes and in the record of run
``2026-12-21-power-closure``, which also gives the saving of each class.

Open
~~~~

* Setup repair cells in the base: 4,832 against release 2.0's 4,271.
  The tree of LVT buffers, which the leakage limit needed, costs the base
  about 1,080 of them against a tree of SLVT buffers. Removing repair
  buffers on paths with slack and the router's power recovery of repair
  were tried and not taken (``runs/2026-12-21-power-recovery.rst``).
* Hold cells by class. The totals fell, but the register files' write data
  take 1,050 cells in the base and 1,425 in the strip (release 2.0: 940
  and 996), register-to-register hold in the base 247 (65), and a few small
  classes up to 23 more. The register files' clock pins now lie near the
  mean arrival, so their 50 ps of hold gains less from an early clock. No
  attempt moved their clock pins.
* IR drop at SS is 3.18% on VSS in the base and 3.17% in the strip, as in
  release 2.0. The sign-off judges 3% at TT, where the drop is 2.58% and
  2.57%. The worst drop lies at a register file in the lowest staging row,
  whose power is assumed.
* The strip's standard cells leak 474 uW at SS, 2% more than in release
  2.0, while they leak less at TT. An LVT cell leaks 9.5 times its TT
  figure at SS and an SLVT cell 6.2 times, so the swaps to LVT save less
  there. Release 2.1 set its leakage limit at TT.
* ``make check-clocks`` does not judge the clock gates behind the valid
  pins, whose enables the sign-off times as clock gating checks (DR-24).
* Carried over from release 2.0: the W1C windows of DR-18, ``prot_irq``
  only at 1.0 ns, the register files' typical-only timing and assumed
  power, and one RC model for every corner.

Views
~~~~~

``views/base`` and ``views/strip`` hold the text views of both outlines,
each headed with its generator and the commit of the layout's inputs
(``a99b79f``). The SHA-256 of the binary views, as built by ``make
signoff`` at eight threads in run ``2026-12-21-power-closure``, are below.

======= ================ ================================================================
Outline File             SHA-256
======= ================ ================================================================
base    ``dme.gds``      759edb4aa6a21111903c4587d95a7ca876f5826ca446f3805c53714c009b3c52
base    ``dme.v``        d538def492e6ff5d032b44d6dbbc2fbde50b73746087995cdc07279aef4da825
base    ``dme_SS.spef``  d97b23325355a5ec890fa22c9805b679aad247789a136fd0cd10a87672763444
base    ``dme_TT.spef``  666fb328f6a17e04562f3abc483aa0d5aad9c3e42de324af29503bdaed071f1f
base    ``dme_FF.spef``  2710560727b9ea12768a7b929d77eeb1ff9ce8a070acf6d30efdcfcd3db68ac9
strip   ``dme.gds``      b20636bb7f426e4a638bce36ef22852e08e12fca22a57c0a3236d1790878359b
strip   ``dme.v``        1154f704e99eb0e736c09189716f79b482438b3dbced9519fd40d139308a7327
strip   ``dme_SS.spef``  1ebe436ae6386e20a675294c0c8eb1d1e06c597b414cc35325e8fa00927d085b
strip   ``dme_TT.spef``  bf5c4d924b064e9afefdfa15e1d58cac976be82d813e8fa335995f4ed0c02948
strip   ``dme_FF.spef``  962b74e3995673fc3df960345ad20aa6dfc2029e3becd45717e7e404a1bdc4c5
======= ================ ================================================================

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of Dewberry-DME. ``clk`` runs at 833 ps
at the same slow corner (SS, 0.63 V, 100 C), and the block drops into the
place of release 1.1. Its function is the same cycle for cycle, and each
outline keeps release 1.1's die, core, pins and register-file places,
which the sign-off's frozen check holds against release 1.1's layout of the
same outline. One layout of each outline serves both speed grades. It
passes the whole sign-off at 1.2 GHz and the timing of the 1.0 GHz grade.
Release 1.1 stays buildable from its release commit, ``4ec1ed5``.

The release run is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a
clean clone of the release commit. It rebuilds both outlines from the RTL
and judges each with the whole sign-off run at 1.2 GHz, the release bars,
the timing of the 1.0 GHz grade and the project's own checks. It ran on
commit ``d6c9205`` (record ``runs/2026-12-21-release-2.0.rst``) and took
123 minutes at eight threads. Both outlines ended with SIGNOFF PASS,
with all 31 faults caught in each, the timing of the 1.0 GHz grade passed
on both, and every own check and report passed. Its layouts and views
equal those of the closure runs byte for byte, so the figures below are
the release's.

What changed
~~~~~~~~~~~~

* ``CTRL.PROT_IRQ_EN`` is part of ``rtl/`` and ``tb/``. Release 1.1 made it
  as a metal-only change with a patch, and its change stage
  (``flow/change.tcl``, ``make ECO=1``, ``signoff/dme-eco.toml``) stays in
  release 1.1's commit. The testbench is that of release 1.1 with the
  change, unchanged.
* The constraints take the speed grade from ``DME_GRADE`` (1.2 by default,
  or 1.0). At 1.2 GHz the core-clock port budgets keep their share of the
  period (333, 458 and 375 ps), and every crossing and asynchronous reset
  is bounded by 833 ps in both grades (see the specification's Clocks and
  Timing budgets sections).
* Synthesis maps the RTL for 833 ps, and the layout's repair sizes it and
  swaps cells to SLVT within the budget of 32%. No RTL was retimed, and no
  placement bound, useful skew or timing exception was added. The trial
  record ``runs/2026-12-21-fast-trial.rst`` gives each path class's slack
  before and after.
* ``signoff/dme-fast.toml`` judges each outline at 1.2 GHz, with the pins,
  pin order and outline frozen against release 1.1's layout of the same
  outline (``signoff/pins``, written by ``scripts/pins_def.py``).
  ``make signoff-slow-grade`` judges the same layout's timing against the
  1.0 GHz limits (``signoff/dme.toml``).
* The testbench's ``prot_irq`` test runs only at a 1.0 ns core clock, so
  its run carries ``+period_ns=1.0``. Every other run is at 833 ps.
* The rule that sizes the spare cells gave 48 groups in each outline, one
  more than in release 1.1, because the netlist mapped for 833 ps has more
  cells. All are unused.
* The utilization check sets each outline's figure beside release 1.1's,
  because the outline, not a utilization target, bounds this grade. New
  reports give the slack of each path class, the spare groups against the
  critical cones (with a picture) and the power by threshold flavour.

Closed
~~~~~~

====================================== ============== ==============
Item                                   Base           Strip
====================================== ============== ==============
Sign-off at 1.2 GHz                    PASS           PASS
Setup at SS, ``func``, 1.2 GHz         +32.9 ps       +23.2 ps
Hold at FF, ``func``                   +11.5 ps       +9.8 ps
Setup at SS, ``func``, 1.0 GHz         +190.7 ps      +187.9 ps
Static IR drop, VDD and VSS            2.34%, 2.58%   2.35%, 2.58%
Power of the workload at TT            196.0 mW       196.0 mW
Utilization after routing              43.4%          46.9%
SLVT share of the cells                14.9%          3.9%
Cells, no taps or fill                 36,053         34,955
Hold repair cells                      3,541          3,215
Pins, pin order, die and core          as in 1.1      as in 1.1
DRC and LVS                            clean          clean
Own checks and reports                 all pass       all pass
====================================== ============== ==============

The spare maps ``runs/dme-base-spares.png`` and
``runs/dme-strip-spares.png`` show where the 48 spare groups of each
outline sit against the critical cones, the cells on every path with less
than 60 ps of setup slack.

The figures are from run ``2026-12-21-fast-closure``
(``runs/2026-12-21-fast-closure.rst``), the whole sign-off run of each
outline with ``--record``, the timing of the 1.0 GHz grade and the
project's own checks on the layouts of commit ``10e0be1``. Release 1.1's
figures are below, under Release 1.1.

Open
~~~~

The release run left nothing open. These limits of the release are known:

* The register files have typical timing views only and an assumed power
  of 2.4 or 3.6 mW each at 1.2 GHz, so every path through them and the
  power and IR-drop figures are estimates.
* The three SPEF files of each outline carry the same parasitics, because
  the kit has one set of extraction rules. There are no RC corners.
* The W1C windows one or two cycles from an error (DR-18) are specified but
  untested, and the testbench of release 1.1, which this release keeps
  unchanged, cannot be given a test of them.
* The testbench's ``prot_irq`` test runs only at a 1.0 ns core clock,
  because it aligns ``clk`` and ``fclk`` edges at 1.0 and 2.5 ns. Of the
  four planted mutants of the interrupt enable, the ``registers`` run at
  833 ps catches two (the read-back and the OR in place of the AND), and
  only the ``prot_irq`` run at 1.0 ns catches the other two (the enable
  stuck low and its lost reset). The enable's term of ``irq`` is therefore
  simulated at 1.2 GHz only where ``registers`` reaches it.
* The sign-off's draw of mutants still places none in the interrupt
  enable's logic, so the four planted mutants of release 1.1 stay, and all
  are caught.
* The base outline's ``clk`` tree is deeper than in release 1.1 (mean
  insertion 270.9 ps at SS against 194.3 ps), so the two outlines need
  different clock arrivals at the chip. A tree built without timing cut it
  to about 220 ps but cost 12.5 ps of setup slack, and was not taken.
* The timing models carry no arc from ``rst_n`` or ``frst_n``, and their
  clock-to-output arcs no derate for on-chip variation. The abstract
  declares no ``SYMMETRY``.
* Scan capture is timed in the ``shift`` mode but not simulated.
* In four states the testbench passes only with a power-up value of the
  generation bit, which has no reset by design.

The testbench's other known gaps are listed in the specification's Known
gaps section.

Views
~~~~~

``views/base`` and ``views/strip`` hold the text views of both outlines,
each headed with its generator and the commit of the layout's inputs
(``10e0be1``). ``make handoff`` builds these and the binary views into
``build/OUTLINE/handoff``. The SHA-256 of the binary views, as built by
``make handoff`` at four threads in run ``2026-12-21-fast-closure``, are
below. Release run ``2026-12-21-release-2.0`` built the same files at
eight threads, byte for byte.

======= ================ ================================================================
Outline File             SHA-256
======= ================ ================================================================
base    ``dme.gds``      444d3bb46a081af352a59440a23510e7fc385e32457562a524be966fce92fc75
base    ``dme.v``        de120964d70030d8aa425b8d9a6d5dac97f7e4bcfbf2a1ca8f91d86bf9d72af0
base    ``dme_SS.spef``  61305fbc0cae039d6f849c66d5f8656e313d30854326d55c994d71c2265e9a02
base    ``dme_TT.spef``  f0bd220f61da8e29d735860bd33163149e8c5bc297aff2462b07467e70e8169d
base    ``dme_FF.spef``  17f5fca6af8038e2b2d2a1bdccf9bda5e58a07f88cf2ab3098925c8a1296fbc9
strip   ``dme.gds``      a6a80cb6c5837fab41ed51b22fcd50286491c277a5892ed29177ae594b92fbbe
strip   ``dme.v``        5837eb62a29ababdee4ee6c9dddc0368ef1f88e5c6092003681b026564a230c6
strip   ``dme_SS.spef``  5b908e49b73b3c508bb74942bcb913bf6663cd30b01fb1ade00de8512ca72925
strip   ``dme_TT.spef``  2b80a4f350e1e24023f0db61285f10a8b6fb4fd98064736327122e0be4ea9409
strip   ``dme_FF.spef``  c9f40dc5189e2d9417757526ae29956c82c624b7f062acd9637e2914515f2a57
======= ================ ================================================================


Release 1.1
-----------

Release 1.1 keeps both outlines of release 1.0 and their netlist, and adds
two things. Both outlines now carry 47 groups of spare cells, placed after
global placement near the registers and stitched into the scan chains, so
that a late functional change can be made in metal. The first such change
is made in this release: ``CTRL.PROT_IRQ_EN`` (bit 3), which lets a
protocol error of a neighbor raise ``irq`` (*Dewberry-DME interface*,
Registers). It uses nine spares in each outline and changes only metal and
vias. Release 1.0 stays buildable from its release commit, ``1c528ba``.

=================================== ================ ================
Spare cells                         Base             Strip
=================================== ================ ================
Groups                              47               47
Spares (14 a group)                 658              658
Tie cells                           47               47
Area of spares and ties             87.0 um2         87.0 um2
Share of the final cells            1.9%             2.0%
Used by the change                  9                9
=================================== ================ ================

The release run is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a
clean clone of the release commit. It rebuilds from the RTL both outlines
with their spares, the layouts before the change, then the change on
each, and judges all four layouts with the whole sign-off run, the release
bars and the project's own checks. It ran on commit ``4ec1ed5`` (record
``runs/2026-12-21-release-1.1.rst``) and took 164 minutes at eight
threads. All four layouts ended with SIGNOFF PASS, and every own check and
report passed on all four.

An earlier release run, on commit ``8919eeb`` (record
``runs/2026-12-20-release-1.1.rst``), gave the same figures, but the strip
after the change failed the record check there: four of its figures
(``timed_endpoints``, ``exceptions``, ``excepted_endpoints``,
``max_delays_ns``) had not been recorded. The same run showed two make
faults that ran the change stage a second time after the sign-off, so
that the clock check of the changed layouts used an extraction of its own.
The figures were recorded and both faults mended before the run above
(see What changed).

What changed
~~~~~~~~~~~~

* Spare cells in both outlines (``flow/spares.tcl``), with
  ``make check-spares``, which lists every spare with its state and fails
  on a spare that drives a net the change does not list. The utilization,
  clock gating and repair reports count the spares on their own rows.
* The change itself: ``eco/prot_irq.patch`` (RTL and testbench, applied to
  a copy by ``make eco-source``), ``flow/change.tcl`` (the metal-only edit
  of each routed layout, ``make ECO=1 final``) and
  ``signoff/dme-eco.toml``, whose frozen check holds each changed layout to
  the base layers, placement and pins of the layout before it.
* The testbench tests the new bit in the ``registers`` run and a new
  ``prot_irq`` test in the same run, because the sign-off allows twelve
  runs.
* ``make fourstate`` runs all twelve testbench runs in four states with a
  power-up value of the generation bit given from the testbench side. All
  pass.
* The notes on the three SPEF files: they carry the same RC (see below).
* Two make faults of the change stage are mended. ``flow/change.tcl``
  writes the chain listing anew instead of copying it with the original's
  date, and ``flow/layout.mk`` keeps the change stage's database and
  listings, which make had removed as intermediate files. Either made
  make run the change stage again after the sign-off, with identical files
  but new dates.

Closed
~~~~~~

================================ ============ ============ ============ ============
Item                             Base         Base,        Strip        Strip,
                                              changed                   changed
================================ ============ ============ ============ ============
Sign-off with the release bars   PASS         PASS         PASS         PASS
Setup at SS, ``func``            +29.6 ps     +29.6 ps     +45.9 ps     +45.9 ps
Hold at FF, ``func``             +11.1 ps     +11.1 ps     +11.8 ps     +11.8 ps
Static IR drop, VDD and VSS      1.96%, 2.16% 1.96%, 2.16% 1.96%, 2.15% 1.96%, 2.15%
Power of the workload at TT      163.6 mW     163.6 mW     163.6 mW     163.6 mW
Utilization after routing        42.7%        42.7%        46.2%        46.2%
Global-route overflow            0 edges      0 edges      0 edges      0 edges
DRC and LVS                      clean        clean        clean        clean
Cells, no taps or fill           34,129       34,129       33,179       33,179
Faults of own checks caught      22 of 22     n/a          27 of 27     n/a
Mutants of the change caught     n/a          4 of 4       n/a          4 of 4
Cells added, removed, moved      n/a          0, 0, 0      n/a          0, 0, 0
Nets rerouted by the change      n/a          22           n/a          21
Own checks and reports           all pass     all pass     all pass     all pass
================================ ============ ============ ============ ============

The figures are from release run ``2026-12-21-release-1.1``. Pins of the
strip match the base's but for the 83 north pins, by the frozen check and
by the pin diff.

Open
~~~~

The release run left nothing open. These limits of the release are known:

* The register files have typical timing views only and an assumed power
  of 2 or 3 mW each, so every path through them and the power and IR-drop
  figures are estimates.
* The three SPEF files of each outline carry the same parasitics, equal up
  to rounding in a few values and the order of some nodes, because the kit
  has one set of extraction rules and every corner is extracted with it.
  The timing models and the sign-off assume this nominal RC at SS, TT and
  FF alike. There are no RC corners.
* The timing models carry no arc from ``rst_n`` or ``frst_n``, and their
  clock-to-output arcs carry no derate for on-chip variation, which the
  chip must apply. The views check compares every budgeted port with the
  flat block within +5 and -10 ps, but does not time the TT model.
* The abstract declares no ``SYMMETRY``, so a mirrored (MY) instance must
  be set by hand, and no run placed the block mirrored.
* Scan capture is timed in the ``shift`` mode but not simulated. The scan
  check shifts every chain with ``scan_en`` held high.
* 392 flip-flops in 27 groups have a load enable and no clock gate, as in
  release 1.0.
* In four states the testbench passes only with a power-up value of the
  generation bit, which has no reset by design. The specification's Known
  gaps section says what its power-up value means for the LLC.
* The sign-off's draw of mutants places none in the new logic. Four
  planted mutants of it, which the testbench catches, stand in.
* M6 use over the staging macros reaches 64.8% (base) and 72.0% (strip).

The testbench's other known gaps are listed in the specification's Known
gaps section.

Views
~~~~~

``views/base`` and ``views/strip`` hold the text views of the layouts after
the change, each headed with its generator and the commit of the layout's
inputs (``b7e0ede``). ``make handoff ECO=1`` builds these and the binary
views into ``build/OUTLINE/eco/handoff``. The SHA-256 of the binary views,
as built at eight threads, are below. Release run
``2026-12-21-release-1.1`` built the same files, byte for byte.

======= ================ ================================================================
Outline File             SHA-256
======= ================ ================================================================
base    ``dme.gds``      8a2b3910952b2457a735d9cb04883f633558c2117331fe1bedcea55fae36519b
base    ``dme.v``        50aee2384649632c372aec7fa8a61551e22744c79b250ac50950c6caa3d60048
base    ``dme_SS.spef``  8d26cb9385ef95e1cdf40eeecaffe4ab6e0cfe75eb56f1039ac65ab3603bfb76
base    ``dme_TT.spef``  583e459090b1386b4447ed62dac76686cebd1b44925ca961a8450d6c8ec0f346
base    ``dme_FF.spef``  4120a51bc47b4a0c9de2dda8c9cd9f2421a420ee60a4e1efd561fcdfe2b86361
strip   ``dme.gds``      5651766289929fbe8df940a757ba50908b04a1c155d03979c3720c5c00b4d891
strip   ``dme.v``        4702e0d33461047f4417de9d87854c2d7ead33414ee6c3a05cbb30b87c46826c
strip   ``dme_SS.spef``  49b24ea55b0f9550caa1658f265182cc1ee94fada1c2c1ad476700fa643bea31
strip   ``dme_TT.spef``  b57e5c30b56563f09caed341c0613dc0d64c37ef868624d22d244a2439bcd4b5
strip   ``dme_FF.spef``  131081eb6b05ad44e874532ae3b43419b94b7b72972b3348c26b561a5f7808c7
======= ================ ================================================================

Release 1.0
-----------

Release 1.0 delivers Dewberry-DME in both outlines of one netlist: ``base``,
116.100 by 160.650 um, and ``strip``, 116.100 by 147.690 um, which gives the
top 12.96 um to the trace block to the north. Both pass the whole sign-off
run with SIGNOFF PASS, and every check that the project writes passes on
both. The release run is ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone of the release commit: it rebuilds both outlines from the RTL and
applies the release bars, which also plant a fault for each of the
project's own checks and expect it to fail, and compare the main figures
with ``runs/signoff.csv``. It ran on commit ``93c10ba``. The strip passed
with all 25 faults caught. The base's five faults that need the strip's
layout could not run before the strip was built, so commit ``d14313b``
moved them to the strip's configuration, and the base's sign-off run,
repeated on the same clone and build, passed with 20 of 20 caught. Both
layouts equal those of run ``2026-12-20-outline-closure``, and so do the
checksums below. The record is ``runs/2026-12-20-release-signoff.rst``.

Closed in 1.0
~~~~~~~~~~~~~

=============================== ================================ ================================
Item                            Base                             Strip
=============================== ================================ ================================
Setup at SS, ``func``           +48.4 ps                         +91.3 ps
Hold at FF, ``func``            +11.5 ps                         +11.5 ps
Static IR drop, VDD and VSS     1.96%, 2.15%                     1.96%, 2.15%
Utilization after routing       41.8% (target 42%)               45.8% (target 45.8%)
Global-route overflow           0 edges                          0 edges
DRC and LVS                     clean                            clean
Pins against the final base     n/a                              only the 83 north pins moved
Own checks                      all pass                         all pass
=============================== ================================ ================================

The figures are from run ``2026-12-20-outline-closure`` on the layouts of
commit ``02d5ca0``, which the release run rebuilt.

Open in 1.0
~~~~~~~~~~~

Nothing was pending in the sign-off of 1.0. These limits of the release
are known:

* The register files have typical timing views only and an assumed power
  of 2 or 3 mW each, so every path through them and the power and IR-drop
  figures are estimates.
* The timing models carry no arc from ``rst_n`` or ``frst_n``, and their
  clock-to-output arcs carry no derate for on-chip variation, which the
  chip must apply. The views check compares every budgeted port with the
  flat block within +5 and -10 ps, but does not time the TT model.
* The abstract declares no ``SYMMETRY``, so a mirrored (MY) instance must
  be set by hand, and no run placed the block mirrored.
* Scan capture is timed in the ``shift`` mode but not simulated. The scan
  check shifts every chain with ``scan_en`` held high.
* 392 flip-flops in 27 groups have a load enable and no clock gate. Gating
  them was judged not worth a change, at about 0.1 mW.
* The four-state simulator fails the ``ecc`` run on the testbench unless
  unknown initial values are set to 0 (``flit header unknown``). The
  sign-off runs the testbench in two states, and the four-state reset
  check passes. The cause was not looked into.
* M6 use over the staging macros reaches 65.7% (base) and 71.9% (strip),
  above the 60% that the plan first set. Global routing has no edge over
  its adjusted capacity, and detailed routing has no marker.

The testbench's known gaps are listed in the specification's Known gaps
section: the L2 model applies a store to its line state when the store is
presented, one snoop check runs only in the directed sweeps, the fabric
reset sweep does not report which offsets gave which value, and two
mutants survive that no functional input reaches.

Views in 1.0
~~~~~~~~~~~~

``views/base`` and ``views/strip`` hold the text views that an integrator
reads: the abstract, the timing models at SS, TT and FF, and the
functional SDC, each headed with its generator and the commit of the
layout's inputs (``30f76ae``). ``make handoff`` builds these and the binary
views into ``build/OUTLINE/handoff``: the GDS, the netlist and the SPEF at
each corner, whose SHA-256 are below, as built at eight threads from the
layouts of commit ``02d5ca0``. The release run built the same files.

======= ================ ================================================================
Outline File             SHA-256
======= ================ ================================================================
base    ``dme.gds``      9075dafe1af0a769dc1aa6407880357c0b2215e2ddeee11428e7ca2db27cf2ba
base    ``dme.v``        6d2830e4eaad1803fe1be6bdfc9aef2c7cf51e4fc13200150e3e68831f146ed5
base    ``dme_SS.spef``  7b337b1a6e275f723f0da49170d19e121ffd7212fc8d4b48a97d8118d9722c26
base    ``dme_TT.spef``  46b07e33609617891bcc9b94c9a26f72dc7e636689e0d4e4554ce906f5624009
base    ``dme_FF.spef``  d7f2e5e550e19c30e4c8a233ae34a6bf581eca0064f79479356f3d6ab2d03593
strip   ``dme.gds``      d17b1595c1df4b4c6884029a7e70505889cb77219844e3f3260431ec1858c076
strip   ``dme.v``        bed9737e0db41e0d26dc475314d91679989784919e351bd7b4a861318ade7b59
strip   ``dme_SS.spef``  3c0b51c6891d7d78bbce2da2be58994a9e0b6efe65f9c57b91cd88e56e3c655c
strip   ``dme_TT.spef``  3c0b51c6891d7d78bbce2da2be58994a9e0b6efe65f9c57b91cd88e56e3c655c
strip   ``dme_FF.spef``  006e007d71f95322c5d4c626ff328c4779f050fc344336c1974f643ae04ee395
======= ================ ================================================================
