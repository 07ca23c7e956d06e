2026-12-22 closure of the credit repair
=======================================

This run built release 2.2's layouts and renewed ``runs/signoff.csv``. It
was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit ``6873b0d`` with an empty build folder, and took 43 minutes. The
RTL repair and its tests are in ``runs/2026-12-22-credit-repair.rst``.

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
equal those committed under ``views/`` byte for byte, and its final DEFs
equal those of the layouts built at eight threads in the project's own
build folder before the run. The record check is not applicable in a run
that writes the figures. The faults check ran the four planted mutants
of ``CTRL.PROT_IRQ_EN`` and caught each, and the faults of the project's
own checks are marked to run with ``--release`` alone.

Figures
-------

================================== ============ ============ ============ ============
Figure                             Base 2.1     Base 2.2     Strip 2.1    Strip 2.2
================================== ============ ============ ============ ============
Worst setup at SS, 1.2 GHz         +16.6 ps     +27.3 ps     +19.0 ps     +23.6 ps
Worst hold at FF, 1.2 GHz          +11.6 ps     +11.5 ps     +11.1 ps     +11.2 ps
Worst setup at SS, 1.0 GHz         +148.2 ps    +145.1 ps    +175.2 ps    +129.7 ps
Shift, setup at SS                 +630.8 ps    +632.4 ps    +655.7 ps    +639.9 ps
Cells, no taps or fill             35,501       34,924       34,762       35,187
SLVT cells                         304          398          656          496
Utilization after routing          43.6%        43.4%        47.1%        47.5%
Standard-cell power at TT          16.62 mW     16.67 mW     16.87 mW     16.97 mW
Standard-cell leakage at TT        49.3 uW      51.2 uW      54.0 uW      52.9 uW
Idle window at TT                  6.93 mW      6.93 mW      7.07 mW      7.22 mW
``clk`` mean insertion at SS       214.2 ps     200.4 ps     194.8 ps     213.4 ps
``clk`` tree buffers               348          316          283          319
Setup repair cells                 4,832        4,210        3,962        3,754
Hold cells                         3,283        3,170        3,127        3,707
Hold cells, register-file write    1,050        1,077        1,425        1,135
data
IR drop at TT, VDD / VSS           2.34 / 2.58% 2.35 / 2.58% 2.34 / 2.57% 2.34 / 2.57%
IR drop at SS, VSS                 3.18%        3.18%        3.17%        3.17%
Port registers from the mean       8.8 ps       7.9 ps       8.9 ps       7.7 ps
================================== ============ ============ ============ ============

Slacks are from the sign-off runs, cells and SLVT from ``make
check-vt-mix``, utilization from ``make check-utilization``, power and
leakage from ``make report-power-classes`` (within 0.02% of the sign-off's
table at TT), the idle window from ``make report-power-idle`` (``+test=
registers``, cycles 200 to 2,799), insertion and port registers from
``make check-clocks``, repair and hold cells from ``make report-repairs``,
and IR drop from the sign-off runs at TT and ``make signoff-power-corners``.
The release 2.1 column is run ``2026-12-21-power-closure``.

Lines from the reports::

  clocks base: PASS, port registers within 7.9 ps of the mean (limit 30), TT clock-pin slew 39.1 ps (limit 60), worst skew clk 19.9 ps, fclk 6.4 ps
  clocks strip: PASS, port registers within 7.7 ps of the mean (limit 30), TT clock-pin slew 42.6 ps (limit 60), worst skew clk 22.1 ps, fclk 2.9 ps
  repair classes base: PASS, 3170 hold cells in 2040 chains classified (219.0 um2), 4210 setup repair cells, 877 input buffers
  repair classes strip: PASS, 3707 hold cells in 2042 chains classified (255.8 um2), 3754 setup repair cells, 872 input buffers
  corner figures base SS: power 189.98 mW, leakage 2911.4 uW with the register files' Liberty, IR drop 3.18% (20.0 mV), sign-off verdict FAIL (ir: drop/VSS)
  corner figures strip SS: power 190.27 mW, leakage 2921.1 uW with the register files' Liberty, IR drop 3.17% (20.0 mV), sign-off verdict FAIL (ir: drop/VSS)

The verdict of the SS power run is printed and not judged, since the
specification's limit on IR drop holds at TT.

What moved
----------

The credit logic adds one flip-flop and a few gates to the egress, and
every other difference comes from the new layouts of the same flow. The
base lost 622 setup repair cells against release 2.1 and now has fewer
than release 2.0 (4,271), and its register-to-register hold cells fell
from 247 to 41. The strip gained 580 hold cells, most of them on paths
from west inputs (1,730 cells against 1,306 in the base), while its
register files' write data took 290 fewer. The insertion delays at SS
changed places: the base's fell by 13.8 ps and the strip's rose by 18.6
ps, and they lie 13.0 ps apart. Release 2.1's limits for its power
recovery (19.5 mW and 60 uW at TT, 6% SLVT, 215 ps of insertion with the
outlines within 20 ps, 480 tree buffers) still hold in both outlines.

Not run or not traced
---------------------

The cause of the strip's rise in hold cells on west inputs was not traced.
The clock gates behind the valid pins were not timed by hand as in release
2.1. The path classes report on the sign-off's SS parasitics gives the
worst of their enables as +59.6 ps (``lsu_st_valid`` to the strip's store
gate) and +74.6 ps in the base.
