Release run of version 1.1
==========================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran on a clean clone of
commit ``8919eeb`` beside the project's other folders, with an empty build
folder. For each outline it rebuilt from synthesis the layout with spare
cells, made the metal-only change on it, built the hand-off views of both
layouts, and ran the whole sign-off of each with the release bars, the
floorplan check, the project's own checks and its reports. Then it ran the
four-state reset check and the four-state testbench runs. The whole command took 184
minutes on eight threads.

Three layouts ended with SIGNOFF PASS. The strip after the change failed
one check::

  FAIL  record  17 of 18 items passed
    fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
      excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
  SIGNOFF FAIL dme-strip-eco (not signed off): 31 passed; failed: record

The strip's row in ``runs/signoff.csv`` had been written by an ``--only``
run with ``--record`` that left out the checks that make these four
figures. Every other check of that layout passed, including the frozen
check, both equivalence checks, DRC, LVS, the four faults and the
comparison of the views. A ``--record`` run of the exception and
constraint checks of that layout then wrote the four figures
(``signoff run signoff/dme-eco.toml -D variant=strip --only
exceptions,constrained --record``). The whole sign-off of the strip after
the change, with the release bars, was not run again in this session.

The change stage ran twice for each outline. ``flow/change.tcl`` copies
``scan_chains.txt`` into the change's folder with the date of the
original, which is older than the change's database, so make ran the
stage again when the floorplan check asked for the listing, after the
sign-off run. The second run wrote identical files, as the byte-for-byte
comparisons below show, but with new dates, so the project's clock check
found the sign-off's parasitics older than the layout and extracted its
own. Its figures for the changed layouts (for example a mean ``clk``
insertion of 189.5 ps at SS in the base, against 194.3 ps on the sign-off's
parasitics before the change) therefore differ from the sign-off's, though
the check passed. The fix, to give the copy a new date, is not made yet.

Every layout, GDS, netlist and SPEF of the changed layouts equals that of
run ``2026-12-20-spares-and-change`` in the working tree, byte for byte, so
the checksums in the release notes hold.

Base before the change::

  PASS  slack     setup/func/SS 0.029634 ns  u_intake.capture_valid -> u_regs.g_counter[4].count[31]
  PASS  slack     hold/func/FF  0.011059 ns  spare_g26_flop1/QN -> spare_g26_flop0/SI
  PASS  ir        drop/VDD 1.9561 %, drop/VSS 2.156 % (at most 3)
  PASS  power     total 163.6 mW on the run test=workload, mode func, corner TT
  PASS  faults    22 of 22 items passed
  PASS  record    22 of 22 items passed
  SIGNOFF PASS dme-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Base after the change::

  PASS  slack     setup/func/SS 0.029587 ns  u_intake.capture_valid -> u_regs.g_counter[4].count[31]
  PASS  slack     hold/func/FF  0.011059 ns  spare_g26_flop1/QN -> spare_g26_flop0/SI
  PASS  frozen    base_layers 0 changes, placement 0 changes, pins 0 changes
  PASS  equiv     6 of 6 items passed
  PASS  rtl       7 of 7 items passed
  PASS  rebuilt   5 of 5 items passed
  PASS  faults    4 of 4 items passed
  PASS  record    22 of 22 items passed
  SIGNOFF PASS dme-base-eco: 32 passed; not applicable: antenna, levels

Strip before the change::

  PASS  slack     setup/func/SS 0.045871 ns  u_ingress.i1_kind[1] -> u_regs.g_counter[9].count[31]
  PASS  slack     hold/func/FF  0.011767 ns  u_tracker.phase[2][0] -> u_tracker.phase[1][0]/SI
  PASS  ir        drop/VDD 1.9586 %, drop/VSS 2.1473 % (at most 3)
  PASS  power     total 163.6 mW on the run test=workload, mode func, corner TT
  PASS  frozen    pins 0 changes, pin_order 0 changes, against build/base/final.def, north pins excepted
  PASS  faults    27 of 27 items passed
  PASS  record    22 of 22 items passed
  SIGNOFF PASS dme-strip: 31 passed; not applicable: antenna, rebuilt, levels

Strip after the change::

  PASS  slack     setup/func/SS 0.045942 ns  u_ingress.i1_kind[1] -> u_regs.g_counter[9].count[31]
  PASS  slack     hold/func/FF  0.011767 ns  u_tracker.phase[2][0] -> u_tracker.phase[1][0]/SI
  PASS  frozen    base_layers 0 changes, placement 0 changes, pins 0 changes
  PASS  equiv     6 of 6 items passed
  PASS  rtl       7 of 7 items passed
  PASS  rebuilt   5 of 5 items passed
  PASS  faults    4 of 4 items passed
  FAIL  record    17 of 18 items passed

Own checks of the layouts after the change::

  scan base: PASS, 17 chains shift 128 bits each after exactly their length, all 4990 scan flops on one chain each
  vt mix base: PASS, SLVT 589 of 34129 cells (1.7%, limit 32%)
  clocks base: PASS, port registers within 6.6 ps of the mean (limit 30), TT clock-pin slew 35.7 ps (limit 60)
  utilization base: PASS, 42.7% of the core, target 42.0% within 2.0 points
  spares base-eco: 658 spares in 47 groups, 9 used, 649 unused: PASS
  views base: PASS, 1712 port margins at SS and FF within +5/-10 ps of the flat block
  scan strip: PASS, 17 chains shift 128 bits each after exactly their length, all 4990 scan flops on one chain each
  vt mix strip: PASS, SLVT 352 of 33179 cells (1.1%, limit 32%)
  clocks strip: PASS, port registers within 13.3 ps of the mean (limit 30), TT clock-pin slew 37.9 ps (limit 60)
  utilization strip: PASS, 46.2% of the core, target 45.8% within 2.0 points
  spares strip-eco: 658 spares in 47 groups, 9 used, 649 unused: PASS
  views strip: PASS, 1712 port margins at SS and FF within +5/-10 ps of the flat block
  floorplan check: all 9 checks pass (each of the four layouts)
  clock gating: PASS, 4012 of 4994 flops gated (80.3%), 114 ungated groups explained (each layout)
  xcheck: PASS
  fourstate: 12 passed, 0 failed of 12

The layouts before the change passed the same checks (the spare check
with 0 spares used).
