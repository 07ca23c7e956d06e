First whole sign-off run of the base outline
============================================

``signoff run signoff/dme.toml -D variant=base`` ran on the routed base
outline, rebuilt after the crossing bound was changed, in 54 minutes on
eight threads (``build/signoff/dme-base/report.json``). Every check passed
except the static IR drop, and the run was not recorded. The strip outline
had only the partial runs of ``2026-12-20-first-route.rst``.

::

  PASS  slack     setup/func/SS   +0.0606 ns  u_tracker.phase[1][2] -> u_egress.turn_mask[31]
  PASS  slack     hold/func/FF    +0.0103 ns  u_intake.spare_hint[16] -> u_intake.spare_hint[15]/SI
  PASS  slack     setup/shift/SS  +0.8237 ns  u_regs.held_data[0] -> u_regs.access_data[0]
  PASS  clocks    port_skew/func/SS/clk  7.4 ps (at most 50), 0 of 1583 port registers over
  PASS  clocks    slew/func/TT           38.0 ps (at most 60)
  PASS  gatesim   every run on the synthesized and the final netlist, from three seeds and all ones
  PASS  mutants   28 of 30 caught; control 18 of 20
  PASS  coverage  99.2% of lines, 99.1% of branches
  PASS  equiv, rtl, structure, crossings, placement, macros, grid, routing, drc, lvs
  OPEN  ir        drop/VDD 8.691% (at most 3), 60.8 mV at u_staging.g_line[6] (83.04, 58.464)
  OPEN  ir        drop/VSS 10.26% (at most 3), 71.8 mV at u_staging.g_side[0] (68.96, 12.096)

The placed-and-routed timing is 60.6 ps of setup slack at SS against the
184.9 ps of the earlier quick read, because the rebuild with the new crossing
bound placed and repaired again and its worst path now runs from the
tracker's phase into the egress's round-robin mask. Both are positive, and
the difference is within what a new placement moves.

Figures
-------

======================================= ==================
Figure                                  Base
======================================= ==================
Setup slack, SS / TT / FF (func)        +60.6 / +284.1 /
                                        +315.8 ps
Hold slack, FF (func and shift)         +10.3 ps
Clock insertion at SS, skew             184.7 ps, 16.5 ps
Placed cells, cell area                 34,180, 4,713.8 um2
Utilization                             47.1%
Power (TT, workload)                    163.2 mW, of which
                                        147.1 mW in the
                                        register files
Static IR drop VDD / VSS                8.69% / 10.26%
Router violations, DRC markers          0, 0
Throughput, loop, efficiency            500 per 1,000
                                        cycles, 64 cycles,
                                        1.00
======================================= ==================

IR drop
-------

The drop is worst at the staging register files. The power check counts
each register file's Liberty power (1.345 pJ for each edge of each of its
two clock pins, about 5.5 mW at 1 GHz) and adds the specification's
assumed 2 mW (32x46) or 3 mW (128x64) on top, so the nineteen register
files draw 147 mW, where the specification's assumption gives 42 mW. The
logic draws 16 mW. Scaling the drop by the current, 42 mW of register
files would still leave about 3.6% (an estimate, not a run), so the
register files need a stronger grid as well. The next steps are M5 straps
at a finer pitch over the staging columns, more M5 to M4 vias onto the
register files' supply stripes, and a check of how the M8 straps reach the
columns. The item stands in ``signoff/pending`` with these figures.

Not run: the whole sign-off of the strip outline, and ``--record``.
