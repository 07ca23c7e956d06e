2026-12-21 power closure of the 1.2 GHz grade
=============================================

This run built release 2.1's layouts and renewed ``runs/signoff.csv``. It
was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit ``0348bf2`` with an empty build folder, and took 94 minutes. The
trials that chose the layout are in ``runs/2026-12-21-power-recovery.rst``
and the breakdown of release 2.0 in ``runs/2026-12-21-power-baseline.rst``.

Both outlines ended with SIGNOFF PASS at 1.2 GHz, the 1.0 GHz timing run
passed on the same layouts, and every own check and report passed::

  SIGNOFF PASS dme-fast-base: 31 passed; not applicable: antenna, levels, record
  SIGNOFF PASS dme-fast-strip: 31 passed; not applicable: antenna, levels, record
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL dme-base (not signed off): 8 passed; not run: lock, ...
  SIGNOFF PARTIAL dme-strip (not signed off): 8 passed; not run: lock, ...
  XCHECK PASS
  fourstate: 12 passed, 0 failed of 12

The views that the run built (abstract, timing models and constraints)
equal those committed under ``views/`` byte for byte.

Targets
-------

================================== ============ ============ ============ ======
Figure                             Limit        Base         Strip        Met
================================== ============ ============ ============ ======
Standard-cell power at TT          19.5 mW      16.62 mW     16.87 mW     yes
Standard-cell leakage at TT        60 uW        49.3 uW      54.0 uW      yes
SLVT share of cells                6%           0.9%         1.9%         yes
``clk`` mean insertion at SS       215 ps       214.2 ps     194.8 ps     yes
Outlines apart                     20 ps        19.4 ps                   yes
``clk`` tree buffers               480          348          283          yes
Setup repair cells                 below 2.0's  4,832        3,962        base no
                                                (2.0 4,271)  (2.0 4,084)
Hold cells, every class            2.0's        3,283        3,127        no
                                                (2.0 3,541)  (2.0 3,215)
Worst setup at SS, 1.2 GHz         +10 ps       +16.6 ps     +19.0 ps     yes
Worst hold at FF, 1.2 GHz                       +11.6 ps     +11.1 ps
Worst setup at SS, 1.0 GHz                      +148.2 ps    +175.2 ps
================================== ============ ============ ============ ======

Power and leakage are from the sign-off's power run and ``make
report-power-classes`` (which came within 0.03% of the sign-off's own
table), the insertion from the project's clock check (midway between early
and late arrival, flip-flops only), the buffers, repair cells and hold
classes from ``make report-repairs``, and the slacks from the sign-off
runs. The two targets that were missed are discussed below.

Power, leakage and IR drop by corner
------------------------------------

=========================== ============== ============== ============== ==============
Figure                      Base 2.0       Base 2.1       Strip 2.0      Strip 2.1
=========================== ============== ============== ============== ==============
Standard cells, SS          17.12 mW       13.95 mW       16.81 mW       14.19 mW
Standard cells, TT          20.02 mW       16.62 mW       19.98 mW       16.87 mW
Standard cells, FF          25.80 mW       21.38 mW       25.76 mW       21.68 mW
Leakage, SS                 707 uW         452 uW         465 uW         474 uW
Leakage, TT                 96 uW          49 uW          55 uW          54 uW
Leakage, FF                 58 uW          28 uW          32 uW          31 uW
Sign-off power, SS          193.1 mW       189.9 mW       192.8 mW       190.2 mW
Sign-off power, TT          196.0 mW       192.6 mW       196.0 mW       192.9 mW
Sign-off power, FF          201.8 mW       197.3 mW       201.8 mW       197.7 mW
IR drop VDD, VSS at SS      2.89%, 3.18%   2.89%, 3.18%   2.89%, 3.18%   2.89%, 3.17%
IR drop VDD, VSS at TT      2.34%, 2.58%   2.34%, 2.58%   2.35%, 2.58%   2.34%, 2.57%
IR drop VDD, VSS at FF      1.94%, 2.14%   1.94%, 2.14%   1.94%, 2.14%   1.94%, 2.13%
Idle window, TT             10.44 mW       6.93 mW        10.59 mW       7.07 mW
=========================== ============== ============== ============== ==============

Leakage is of the standard cells, at each corner with its own Liberty
files. The sign-off's power adds the register files' Liberty power
(125.7 mW) and the specification's assumed 50.4 mW for them, which is why
it moves less than the standard cells. The register files also draw most
of the current at the worst drop, under ``u_staging.g_line[0]``, so the IR
drop is unchanged. At SS it reads 3.18% on VSS, over the 3% that the
sign-off judges at TT (the SS and FF runs of ``make
signoff-power-corners`` print their verdicts and are not judged). The idle
window is ``make report-power-idle``: cycles 200 to 2,799 of the
``registers`` run, with the core side idle and 96 AHB transfers.

Where the power went
--------------------

Standard-cell power of the workload at TT by class, in mW:

============================= ========= ========= ========= =========
Class                         Base 2.0  Base 2.1  Strip 2.0 Strip 2.1
============================= ========= ========= ========= =========
``clk`` tree and its nets     3.43      3.56      3.33      3.31
``fclk`` tree                 0.06      0.06      0.05      0.07
Clock gates                   0.12      0.30      0.14      0.51
Flop clock pins               3.51      3.31      3.53      3.31
Flops, other                  2.48      2.32      2.49      2.27
Combinational logic           4.84      2.83      4.88      2.97
Setup repair cells            2.85      1.59      2.84      1.77
Hold repair cells             1.02      0.90      0.90      0.92
Port buffers                  1.54      1.59      1.65      1.59
Spares and ties               0.14      0.14      0.14      0.14
All standard cells            20.02     16.62     19.98     16.87
============================= ========= ========= ========= =========

The combinational logic (-2.0 mW) and the setup repair cells (-1.3 and
-1.1 mW) gave most of the saving. Both follow from the clock gates on the
store, fill, snoop and hint registers, since the match logic of the 32
entries and the repair buffers on it no longer switch with addresses that
arrive with their valid pin low. The flop clock pins fell by 0.20 and
0.22 mW with the flops behind the new gates, and the flops' other power by
0.16 and 0.22 mW. The clock gates rose by 0.18 and 0.37 mW. The class now
holds 191 and 195 cells, with the tree builder's copies of the gates and
their enable buffers. The ``clk`` tree has half of release 2.0's buffers
in the base, but its power stayed within 4%, because 2.37 of its 3.56 mW
is the switching of its nets, which reach the same 4,901 clock pins as
before. The tree met the insertion and buffer targets but saved no power.

Leakage fell by half in the base because 304 SLVT cells are left of
release 2.0's 5,363. Their leakage at TT fell from 61.6 to 5.8 uW, while
the LVT cells' rose from 34.4 to 43.5 uW. Repair of the gated netlist
with the LVT tree left 1,298 SLVT cells in the base and 1,538 in the
strip, and the recovery stage swapped 994 and 882 of them back::

  recover: before, setup 13.0 ps, hold 12.1 ps, leakage 414.1 uW at the slow corner, 1298 SLVT cells, 1262 may swap
  recover: pass above 150 ps swapped 397 cells and took back 0, setup 12.9 ps
  recover: pass above 45 ps swapped 226 cells and took back 43, setup 12.9 ps
  recover: pass above 20 ps swapped 16 cells and took back 227, setup 12.9 ps
  recover: after, setup 12.9 ps, hold 12.1 ps, leakage 380.3 uW at the slow corner, 304 SLVT cells

These are the flow's own figures (base), with the flow's extraction. The
stage cost 0.1 ps of setup slack.

At SS the strip's standard cells leak 474 uW, 2% more than release 2.0's
465 uW, although they leak less at TT. In this run an LVT cell leaks 9.5
times its TT figure at SS (399.8 against 41.9 uW in the strip) and an SLVT
cell 6.2 times (74.5 against 12.1 uW), so moving leakage from SLVT to LVT
cells saves less at SS than at TT.

What was missed
---------------

Setup repair cells in the base, 4,832 against 4,271. Three attempts were
made, each in ``runs/2026-12-21-power-recovery.rst``: removing the repair
buffers on paths with slack (setup fell to -35 ns, so not taken),
``repair_timing -recover_power`` after the repair on the global routes
(no change, and 779 more hold cells), and the gated RTL with a tree of
SLVT buffers, which gave 3,645 rebuffer and remap cells (about 3,750
with the gate copies of repair) but leaked 60.8 uW. The LVT tree that the
leakage target needed costs the base about 1,080 setup repair cells, and
the base's figure stays open. The strip met the target.

Hold cells by class. The totals fell in both outlines, but the register
files' write data rose from 940 to 1,050 (base) and from 996 to 1,425
(strip), register-to-register hold in the base from 65 to 247, and a few
small classes by 1 to 23 cells. In the clock check at SS the register
files' clock pins arrive 8.0 ps before to 5.6 ps after the flip-flops'
mean in the base and 2.7 ps before to 7.5 ps after it in the strip, so
their write data, which need 50 ps of hold at the macro, gain little from
an early clock (the recovery record compares this with release 2.0's
tree). The two attempts on hold, a smaller pad before routing and the LVT
tree, lowered the totals. No attempt moved the register files' clock pins,
so this target stays open with fewer than three attempts.

Clock gates behind valid pins
-----------------------------

The enables of the gates behind the valid pins come from the pins. They
were timed once by hand with the router's own timer on the final
databases and the sign-off's SS parasitics, outside the project's checks.
Their clocks arrive 27 to 111 ps before the flip-flops' mean in the base
(230.0 ps, latest arrival) and 30 to 148 ps before it in the strip
(209.8 ps), and the worst enable keeps +70.8 ps of setup at SS
in the base (``lsu_st_valid`` to ``u_tracker.u_store_gate``) and +80.2 ps
in the strip (``mesh_snp_valid`` to a copy of ``u_snoop.u_address_gate``).
The sign-off's slack check times them as clock gating checks.

Not run
-------

Power at the slow, hot corner with a derate for the 128 instances of the
chip. The timing of the views at the chip's level beyond the project's
views check.
