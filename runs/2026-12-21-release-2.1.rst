Release run of 2.1
==================

The release run of release 2.1 was ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` on a clean clone of commit ``523f035``, in a
folder beside the project's with an empty build folder. It took
99 minutes and ended with SIGNOFF FAIL on both outlines, in the
faults check alone. Release 2.1 is therefore not signed off by a release
run.

It synthesized the RTL, built both outlines to GDS with their views, then
ran for both outlines side by side the whole sign-off at 1.2 GHz with the
release bars (``signoff/dme-fast.toml``), and beside each the timing of the
1.0 GHz grade (``signoff/dme.toml``, ``--only timing``) and the power and
IR drop at SS and FF (``signoff/dme-fast-corner.toml``), then the
floorplan check, the project's own checks and reports and the spare map,
and last ``make xcheck`` and ``make fourstate``.

Verdicts
--------

::

  ERROR faults       32 of 34 items passed, 1356 s
        error power_classes_no_activity: the command fails without the fault: ...
        error power_classes_unknown_cell: the command fails without the fault: ...
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL dme-fast-base (not signed off): 31 passed; failed: faults; not applicable: antenna, levels
  ERROR faults       32 of 34 items passed, 1174 s
        error power_classes_no_activity: the command fails without the fault: ...
        error power_classes_unknown_cell: the command fails without the fault: ...
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL dme-fast-strip (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

Every other check of the whole sign-off passed on both outlines, and so
did the record check (all 22 figures within their bounds) and the 1.0 GHz
timing runs. The power and IR runs at SS and FF gave the closure run's
figures, with 3.18% (base) and 3.17% (strip) of drop on VSS at SS, which
is printed and not judged. The two faults that
failed are the power classes report's. Their clean command failed in the
sign-off's copy of the project, which holds no ``build/signoff`` folder
although the faults' needs name its parasitics, activity and power table::

  power classes base: FAIL, build/signoff/dme-fast-base/parasitics/SS.spef is missing; ...
  no activity: build/signoff/dme-fast-base/activity/activity.tcl is missing or empty; ...

The report reads nothing else, so no planted fault can reach it. The two
faults are taken out of ``signoff/dme-fast.toml`` after this run, and the
report's failures stand as they were run by hand on the base's built
files of the run before (commands from the project's root, on copies of
``build/base`` and ``build/signoff/dme-fast-base``)::

  $ rm build/signoff/dme-fast-base/activity/activity.tcl
  $ make report-power-classes VARIANT=base POWER_OUTPUT=build/power-fault/reports
  power classes base: FAIL, no activity: build/signoff/dme-fast-base/activity/activity.tcl is missing or empty

  $ sed -i "s/ rebuffer1 / resize_rebuffer1 /" build/base/final.def
  $ make report-power-classes VARIANT=base POWER_DB=build/base/final.def POWER_OUTPUT=build/power-fault/reports
  power classes base: FAIL, SS: 1 cell of no class: resize_rebuffer1 (BUFx6f_ASAP7_75t_L, no class for its name)

The same commands on the undamaged files passed, from the ODB and from the
DEF alike (16.62 mW at TT). The idle window fault, rewritten in the same
commit, was caught on both outlines. A release run of the commit after
this one was not made in this session.

Layouts and views
-----------------

The final DEF and netlist of both outlines, and every view in
``build/OUTLINE/handoff`` (GDS, netlist, the three SPEF files, the
abstract, the timing models and the constraints), are byte for byte those
of run ``2026-12-21-power-closure``. The figures of that record therefore
stand for this run, and the SHA-256 of the binary views in
``doc/release.rst`` are those of this run's files.

Every own check and report passed on both outlines::

  floorplan check: all 9 checks pass
  power sources: signoff/dme-common.toml matches, 25 strap pairs
  scan base: PASS, 17 chains shift 128 bits each after exactly their length, all 4993 scan flops on one chain each
  vt mix base: PASS, SLVT 304 of 35501 cells (0.9%, limit 32%)
  vt mix strip: PASS, SLVT 656 of 34762 cells (1.9%, limit 32%)
  clocks base: PASS, port registers within 8.8 ps of the mean (limit 30), ...
  clocks strip: PASS, port registers within 8.9 ps of the mean (limit 30), ...
  utilization base: PASS, 43.6% of the core, release 1.1 42.7%
  utilization strip: PASS, 47.1% of the core, release 1.1 46.2%
  spares strip: 672 spares in 48 groups, 0 used, 672 unused: PASS
  repair classes base: PASS, 3283 hold cells in 2171 chains classified (227.9 um2), 4832 setup repair cells, 884 input buffers
  repair classes strip: PASS, 3127 hold cells in 1880 chains classified (218.1 um2), 3962 setup repair cells, 883 input buffers
  power classes base: PASS, standard cells 13.95, 16.62, 21.38 mW at SS, TT, FF; ...
  power classes strip: PASS, standard cells 14.19, 16.87, 21.68 mW at SS, TT, FF; ...
  XCHECK PASS
  fourstate: 12 passed, 0 failed of 12

The scan, views, spares and clock gating lines of the other outline read
the same.

The first release run
---------------------

A release run of commit ``085931d`` an hour earlier took 105 minutes and
ended with SIGNOFF FAIL on both outlines, in the faults check alone::

  ERROR faults       31 of 34 items passed, 1477 s
        error power_classes_no_activity: the command fails without the fault: ...
        error power_idle_busy_window: a fault needs a patch or a build (or both), and one of fails and command
        error power_classes_unknown_cell: the command fails without the fault: ...
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL dme-fast-base (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

The three faults of the new power reports had not been run before, since
the sign-off plants faults only at a release. Two of them named inputs
that only their own build made, so their command failed on the clean copy
as well, and the third had no build. Commit ``523f035`` rewrote them to
damage a file of the copy and to run the command as it runs on a clean
copy, and each was run by hand on the base's built files, clean and
damaged. In the run above the idle window fault was then caught, but the
two power class faults failed again, because the copy lacks the sign-off's
folder. Every other check of that run passed on both outlines, and its
layouts and views equal this run's byte for byte.

Not run
-------

Power at the slow, hot corner with a derate for the chip's 128 instances.
Timing of the views at the chip's level beyond the project's views check.
