Release run of version 1.0
==========================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit ``93c10ba``, with an empty build folder. It rebuilt both outlines
from synthesis to GDS and hand-off views, ran the whole sign-off of each
with the release bars, which plant the 25 faults of the project's own
checks and compare the main figures with ``runs/signoff.csv``, and then the
project's own checks and reports. The whole command took 87 minutes on
eight threads.

The strip outline ended with SIGNOFF PASS. The base outline failed one
check, faults, with 20 of 25 caught and 5 that could not run::

  ERROR faults  20 of 25 items passed
    error utilization_wrong_outline: the fault's build failed, which is no catch:
      cp: cannot stat 'build/strip/final.def': No such file or directory
    error pin_diff_west: the command fails without the fault:
      make[2]: *** [flow/layout.mk:160: build/strip/handoff/pin_diff.txt] Error 1
    (the same for pin_diff_east, pin_diff_south and pin_diff_no_pins)
  SIGNOFF FAIL dme-base (not signed off): 30 passed; failed: faults

``make signoff`` builds and judges the base before it builds the strip, so
these five faults, which need both layouts, had no strip layout in the
base's run. An earlier trial had run them with both outlines built.
Commit ``d14313b`` moved them into the strip's configuration, where they
ran and were caught in this same release run. Only ``signoff/`` changed,
which no layout reads, so the base's whole sign-off run was repeated on
the same clone and build at ``d14313b`` with
``make VARIANT=base signoff-run SIGNOFF_ARGS=--release``:

::

  PASS  faults       20 of 20 items passed, 514 s
  PASS  record       22 of 22 items passed
  SIGNOFF PASS dme-base: 31 passed; not applicable: frozen, antenna, levels

All other checks gave the same results as in the first base run.

Base outline::

  PASS  slack     setup/func/SS    0.048412 ns  u_intake.capture_valid -> u_regs.g_counter[2].count[31]
  PASS  slack     hold/func/FF     0.01151 ns   u_tracker.store_addr[34] -> u_tracker.store_addr[36]/SI
  PASS  ir        drop/VDD  1.9551 %, drop/VSS  2.1531 % (at most 3)
  PASS  power     total     163.1 mW on the run test=workload, mode func, corner TT
  PASS  rebuilt   5 of 5 views equal those just built
  PASS  record    22 of 22 figures within 2% of runs/signoff.csv

Strip outline::

  PASS  slack     setup/func/SS    0.091276 ns  u_intake.capture_valid -> u_regs.g_counter[2].count[31]
  PASS  slack     hold/func/FF     0.011547 ns  u_tracker.phase[1][2] -> u_tracker.phase[9][1]/SI
  PASS  ir        drop/VDD  1.9584 %, drop/VSS  2.1493 % (at most 3)
  PASS  power     total     163.5 mW on the run test=workload, mode func, corner TT
  PASS  frozen    pins and pin_order against build/base/final.def, 83 north pins excepted
  PASS  rebuilt   5 of 5 views equal those just built
  PASS  faults    25 of 25 items passed
  PASS  record    22 of 22 figures within 2% of runs/signoff.csv
  SIGNOFF PASS dme-strip: 32 passed; not applicable: antenna, levels

Own checks and reports::

  scan base: PASS, 17 chains shift 128 bits each after exactly their length
  vt mix base: PASS, SLVT 389 of 32639 cells (1.2%, limit 32%)
  clocks base: PASS, port registers within 13.9 ps of the mean (limit 30)
  utilization base: PASS, 41.8% of the core, target 42.0% within 2.0 points
  views base: PASS, 1720 pins equal the DEF's; 1712 port margins within +5/-10 ps
  floorplan check: all 9 checks pass (base and strip)
  scan strip: PASS, 17 chains shift 128 bits each after exactly their length
  vt mix strip: PASS, SLVT 570 of 32787 cells (1.7%, limit 32%)
  clocks strip: PASS, port registers within 7.2 ps of the mean (limit 30)
  utilization strip: PASS, 45.8% of the core, target 45.8% within 2.0 points
  views strip: PASS, 1720 pins equal the DEF's; 1712 port margins within +5/-10 ps
  clock gating base and strip: PASS, 4012 of 4900 flops gated (81.9%)
  repair classes base: PASS, 2703 hold cells; strip: PASS, 3040 hold cells
  XCHECK PASS
  Moved pins by edge: west 0, east 0, north 83, south 0, inside 0

Every figure equals that of run ``2026-12-20-outline-closure`` on the
working tree, and the SHA-256 of each GDS, netlist and SPEF that this run
built equals the one in the release notes, so the layouts were rebuilt bit
for bit from the committed files.
