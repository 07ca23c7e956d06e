Release run of 2.0
==================

The release run of the 1.2 GHz grade was ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` on a clean clone of commit ``d6c9205``, in a
folder beside the project's with an empty build folder. It took
123 minutes and ended without an error (exit 0).

It synthesized the RTL, built both outlines to GDS with their views, then
ran for each outline the whole sign-off at 1.2 GHz with the release bars
(``signoff/dme-fast.toml``), the timing of the 1.0 GHz grade beside it
(``signoff/dme.toml``, ``--only timing``), the floorplan check, the
project's own checks and reports and the spare map, and last
``make xcheck`` and ``make fourstate``.

Verdicts
--------

::

  PASS  faults       31 of 31 items passed, 988 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dme-fast-base: 32 passed; not applicable: antenna, levels
  SIGNOFF PARTIAL dme-base (not signed off): 8 passed; not run: lock, ...
  PASS  faults       31 of 31 items passed, 803 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dme-fast-strip: 32 passed; not applicable: antenna, levels
  SIGNOFF PARTIAL dme-strip (not signed off): 8 passed; not run: lock, ...

The PARTIAL lines are the 1.0 GHz timing runs, which run the timing group
alone and passed its 8 checks on each outline, with setup at SS of
+190.7 ps (base) and +187.9 ps (strip). In each outline the 31 faults are
the 27 that show the project's own checks failing (scan, four-state reset,
Vt mix, clocks, utilization, floorplan, spares, supply feed, clock gating,
repair classes, the views check and the pin diff) and the four planted
mutants of the interrupt enable. Every one was caught. The record check
found all 22 recorded figures of each outline within their bounds.

Layouts and views
-----------------

The final DEF and netlist of both outlines, and every view in
``build/OUTLINE/handoff`` (GDS, netlist, the three SPEF files, the
abstract, the timing models and the constraints), are byte for byte those
of the closure run (``2026-12-21-fast-closure.rst``). The figures of that
record therefore stand for this run, and the SHA-256 of the binary views
in ``doc/release.rst`` are those of this run's files.

Every own check and report passed on both outlines::

  floorplan check: all 9 checks pass
  power sources: signoff/dme-common.toml matches, 25 strap pairs
  scan strip: PASS, 17 chains shift 128 bits each after exactly their length, all 4993 scan flops on one chain each
  utilization base: PASS, 43.4% of the core, release 1.1 42.7%
  utilization strip: PASS, 46.9% of the core, release 1.1 46.2%
  spares strip: 672 spares in 48 groups, 0 used, 672 unused: PASS
  repair classes base: PASS, 3541 hold cells in 2292 chains classified (240.8 um2), 4271 setup repair cells, 882 input buffers
  repair classes strip: PASS, 3215 hold cells in 2035 chains classified (218.2 um2), 4084 setup repair cells, 875 input buffers
  XCHECK PASS
  fourstate: 12 passed, 0 failed of 12

The scan, Vt mix, clocks, spares, views and clock gating lines of both
outlines equal those of the closure record.

Not run
-------

Power and leakage at SS and FF. Timing of the views at the chip's level
beyond the project's views check.
