Release run of version 1.1, repeated
====================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit ``4ec1ed5`` beside the project's other folders, with an empty build
folder. For each outline it rebuilt from synthesis the layout with spare
cells, made the metal-only change on it, built the hand-off views of both
layouts, and ran the whole sign-off of each with the release bars, the
floorplan check, the project's own checks and its reports. Then it ran the
four-state reset check and the four-state testbench runs. The whole
command took 164 minutes on eight threads and ended without an error.

The run repeats run ``2026-12-20-release-1.1``, whose strip after the change
had failed the record check for four figures missing from
``runs/signoff.csv``. Between the two runs:

* ``runs/signoff.csv`` gained those four figures (commit ``2ab3aa9``).
* ``flow/change.tcl`` writes the chain listing of the changed layout anew
  instead of copying it with the old date (commit ``dd340c5``).
* ``flow/layout.mk`` keeps the change stage's database and listings by
  name (commit ``b7e0ede``). Make had removed
  ``build/OUTLINE/eco/final.odb`` as an intermediate file after the
  hand-off views, and a later step that read it ran the change stage again.
  Both faults made the change stage run twice in the earlier run.
* The views' header names commit ``b7e0ede`` (commit ``4ec1ed5``). Their
  bodies did not change.

In this run the change stage ran once for each outline, and the clock
check of each changed layout used the sign-off run's parasitics
(``clocks: using the sign-off parasitics in
build/signoff/dme-base-eco/parasitics``, and the same for the strip).

All four layouts ended with SIGNOFF PASS::

  SIGNOFF PASS dme-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS dme-base-eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS dme-strip: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS dme-strip-eco: 32 passed; not applicable: antenna, levels

Every layout, netlist and GDS of the four layouts equals that of the
working tree, byte for byte, and the GDS, netlists and SPEF of the
changed layouts' hand-off views match the SHA-256 in the release notes.
Every figure below equals that of run ``2026-12-20-release-1.1``.

Excerpts of the sign-off reports (``build/signoff/NAME/report.json``).
Base before the change::

  PASS  slack     setup/func/SS 0.029634 ns  u_intake.capture_valid -> u_regs.g_counter[4].count[31]
  PASS  slack     hold/func/FF  0.011059 ns  spare_g26_flop1/QN -> spare_g26_flop0/SI
  PASS  ir        drop/VDD 1.9561 %, drop/VSS 2.156 % (at most 3)
  PASS  power     total 163.6 mW on the run test=workload, mode func, corner TT
  PASS  equiv 6 of 6, rtl 7 of 7, drc 3 of 3, lvs 7 of 7
  PASS  faults    22 of 22 items passed
  PASS  record    22 of 22 items passed

Base after the change::

  PASS  slack     setup/func/SS 0.029587 ns  u_intake.capture_valid -> u_regs.g_counter[4].count[31]
  PASS  slack     hold/func/FF  0.011059 ns  spare_g26_flop1/QN -> spare_g26_flop0/SI
  PASS  ir        drop/VDD 1.9561 %, drop/VSS 2.156 % (at most 3)
  PASS  frozen    base_layers 0 changes, placement 0 changes, pins 0 changes
  PASS  equiv 6 of 6, rtl 7 of 7, drc 3 of 3, lvs 7 of 7, rebuilt 5 of 5
  PASS  faults    4 of 4 items passed
  PASS  record    22 of 22 items passed
        cells added, removed, resized, moved 0, 0, 0, 0; nets rerouted 22

Strip before the change::

  PASS  slack     setup/func/SS 0.045871 ns  u_ingress.i1_kind[1] -> u_regs.g_counter[9].count[31]
  PASS  slack     hold/func/FF  0.011767 ns  u_tracker.phase[2][0] -> u_tracker.phase[1][0]/SI
  PASS  ir        drop/VDD 1.9586 %, drop/VSS 2.1473 % (at most 3)
  PASS  frozen    pins 0 changes, pin_order 0 changes, against build/base/final.def, north pins excepted
  PASS  equiv 6 of 6, rtl 7 of 7, drc 3 of 3, lvs 7 of 7
  PASS  faults    27 of 27 items passed
  PASS  record    22 of 22 items passed

Strip after the change::

  PASS  slack     setup/func/SS 0.045942 ns  u_ingress.i1_kind[1] -> u_regs.g_counter[9].count[31]
  PASS  slack     hold/func/FF  0.011767 ns  u_tracker.phase[2][0] -> u_tracker.phase[1][0]/SI
  PASS  ir        drop/VDD 1.9586 %, drop/VSS 2.1473 % (at most 3)
  PASS  frozen    base_layers 0 changes, placement 0 changes, pins 0 changes
  PASS  equiv 6 of 6, rtl 7 of 7, drc 3 of 3, lvs 7 of 7, rebuilt 5 of 5
  PASS  faults    4 of 4 items passed
  PASS  record    22 of 22 items passed
        cells added, removed, resized, moved 0, 0, 0, 0; nets rerouted 21

Own checks of the layouts after the change::

  scan base: PASS, 17 chains shift 128 bits each after exactly their length, all 4990 scan flops on one chain each
  vt mix base: PASS, SLVT 589 of 34129 cells (1.7%, limit 32%)
  clocks base: PASS, port registers within 6.6 ps of the mean (limit 30), TT clock-pin slew 35.7 ps (limit 60), worst skew clk 19.6 ps, fclk 8.4 ps
  utilization base: PASS, 42.7% of the core, target 42.0% within 2.0 points
  spares base-eco: 658 spares in 47 groups, 9 used, 649 unused: PASS
  views base: PASS, 1712 port margins at SS and FF within +5/-10 ps of the flat block
  repair classes base: PASS, 3254 hold cells in 1983 chains classified (227.9 um2), 2865 setup repair cells, 885 input buffers
  scan strip: PASS, 17 chains shift 128 bits each after exactly their length, all 4990 scan flops on one chain each
  vt mix strip: PASS, SLVT 352 of 33179 cells (1.1%, limit 32%)
  clocks strip: PASS, port registers within 12.8 ps of the mean (limit 30), TT clock-pin slew 45.5 ps (limit 60), worst skew clk 30.3 ps, fclk 3.3 ps
  utilization strip: PASS, 46.2% of the core, target 45.8% within 2.0 points
  spares strip-eco: 658 spares in 47 groups, 9 used, 649 unused: PASS
  views strip: PASS, 1712 port margins at SS and FF within +5/-10 ps of the flat block
  repair classes strip: PASS, 2798 hold cells in 2011 chains classified (193.1 um2), 2608 setup repair cells, 880 input buffers
  floorplan check: all 9 checks pass (each of the four layouts)
  clock gating: PASS, 4012 of 4994 flops gated (80.3%), 114 ungated groups explained (each layout)
  xcheck: PASS
  fourstate: 12 passed, 0 failed of 12

The layouts before the change passed the same checks (the spare check
with 0 spares used). The clock figures of the changed layouts, on the
sign-off's parasitics, are those of the integration notes' Clocks section.

CI: ``.ci/run`` on a clean clone of ``4ec1ed5`` with an empty ``HOME``
passed 8 of 8 steps in 27 minutes.
