Spare cells and the interrupt enable as a metal-only change
===========================================================

Release 1.0 had no spare cells, so a late functional change meant placing
the block again. This record covers the runs that put spare groups into
both outlines, closed them again, and then made ``CTRL.PROT_IRQ_EN`` as a
metal-only change on each routed layout. The layouts were built with
``make final`` at eight threads on the working tree, whose layout inputs
equal commit ``4377ef7``, and judged by the whole sign-off run (base before
and after the change), by ``--only`` runs (strip), and by the project's own
checks. The release run that rebuilt all four layouts from a clean clone is
``2026-12-20-release-1.1.rst``.

Spare cells
-----------

``flow/spares.tcl`` runs inside the global placement stage, before the
chains are stitched. It clusters the 4,900 placed flops by k-means and
places 47 groups of 14 spares and a tie cell in free sites at the
centres, fixed and kept from repair (see the specification's Spare cells
section)::

  spares: 27111 cells and 4900 registers, at least 47 groups of 14 spares
  spares: 47 groups reach every register within 16.2 um
  spares: 47 groups, 658 spare cells and 47 tie cells, 85.0 um2, 2.43% of 27111 cells
  spares: every register within 15.1 um of a spare cell
  spares: fclk flops in groups 43 44

The count came from the share of cells (2.4% of the cells at global
placement), not from the reach, which 47 groups met with 16.2 um to a
centre against 18. The strip gave the same count, 15.0 um at worst. The
658 spares are 1.9% of the 34,129 final cells of the base and 2.0% of the
33,179 of the strip.

The first equivalence run of the changed base (``signoff run
signoff/dme-eco.toml --only logic``) failed::

  FAIL  equiv  registers: 4 of 4953 registers' next states are undecided:
        u_tracker.live_entries[1], u_tracker.live_entries[2], u_tracker.live_entries[3],
        u_tracker.live_entries[4]

The changed RTL touches only ``dme_regs``, but its new synthesis built the
tracker's count of live entries another way than the frozen netlist, and
the proof could not pair the two. Synthesis now writes its choice of
structure for each operator, and the change's synthesis follows the frozen
run's file (``SYNTH_LIKE``). It built 21 of 22 operators as before, and
``equiv`` then passed 6 of 6 in 62 s.

Two of the project's reports failed on the first layout with spares, and
were mended:

* The floorplan check took a chain link for broken where repair had put a
  ``CKINVDCx20`` inverter on a flop output that also feeds the next flop's
  scan input. It now follows clock inverters as it follows other
  inverters.
* The clock gating report looked every flop up in the RTL and stopped at
  ``spare_g00_flop0``. Spare flops now form a group of their own, with a
  reason.

Layouts before the change
-------------------------

Against release 1.0 (run ``2026-12-20-outline-closure``), the base lost
18.8 ps of setup slack at SS and the strip 45.4 ps, and both still meet
timing with margin. The strip's IR drop and own-check figures come from
the release run (``2026-12-20-release-1.1.rst``), because no whole
sign-off of the strip ran here.

=============================== ============ ============ ============ ============
Figure                          Base 1.0     Base 1.1     Strip 1.0    Strip 1.1
=============================== ============ ============ ============ ============
Setup at SS, ``func`` (ps)      +48.4        +29.6        +91.3        +45.9
Hold at FF, ``func`` (ps)       +11.5        +11.1        +11.5        +11.8
Setup at SS, ``shift`` (ps)     +803.5       +809.1       +822.7       +814.0
Static IR drop, VDD and VSS     1.96%, 2.15% 1.96%, 2.16% 1.96%, 2.15% 1.96%, 2.15%
Utilization (own check)         41.8%        42.7%        45.8%        46.2%
Cells, no taps or fill          32,639       34,129       32,787       33,179
Clock skew at clk flops, SS     23.1 ps      19.6 ps      19.8 ps      30.3 ps
Port registers from the mean    13.9 ps      6.6 ps       7.2 ps       12.8 ps
Global-route overflow (edges)   0            0            0            0
M6 use over the staging macros  65.7%        64.8%        71.9%        72.0%
Router markers                  0            0            0            0
=============================== ============ ============ ============ ============

The worst setup path of the base is still
``u_intake.capture_valid`` to ``u_regs.g_counter[4].count[31]``. The worst
hold path at FF is now the scan link between the two spare flops of group
26 (+11.1 ps), which sit side by side on one leaf.

Hold cells by the endpoint that each chain serves (``make reports``):

================================== ============= ============= ============= =============
Class                              Base 1.0      Base 1.1      Strip 1.0     Strip 1.1
================================== ============= ============= ============= =============
Input ports, west, to flops        1,059         1,351         1,035         876
Register files, write data         1,029         1,088         1,059         1,052
Scan links                         279           374           331           438
Register to register in clk        72            123           98            41
Register to output port            0             0             294           124
Input ports, east and north        154           154           111           129
Other                              110           164           112           138
Total                              2,703 (194)   3,254 (228)   3,040 (207)   2,798 (193)
================================== ============= ============= ============= =============

Setup repair put in 2,865 cells in the base (2,869 in 1.0) and 2,608 in the
strip. The hold cells of the west inputs grew by 292 in the base and fell
by 159 in the strip, with the new placement. Why was not looked into.

The change
----------

``flow/change.tcl`` made the change on each routed layout in 21 s. It
found its nets by tracing from named registers, took the nearest free
spares and routed the nets that it touched again::

  change: CTRL bit 2 loads through _36429_, inputs A1 reset A2 other A3 bit B1 reset B2 other B3 data
  change: reset net2065, enable _15718_ and _15717_, decode _14301_
  change: read bit 3 loads through _35047_, value _14334_ on A1
  change: spare_g40_flop0, 12.3 um from its loads
  change: 9 spares used, 21 nets routed again
  route check: 0 design rule markers, 0 wiring faults

========================= ===================== =====================
Function                  Base                  Strip
========================= ===================== =====================
``CTRL`` bit 3            ``spare_g40_flop0``   ``spare_g34_flop0``
bit 3, data bit 3         ``spare_g40_inv0``,   ``spare_g34_inv1``,
                          ``spare_g39_inv1``    ``spare_g34_inv0``
write or hold             ``spare_g40_ao220``   ``spare_g34_ao220``
reset                     ``spare_g40_oa210``   ``spare_g34_oa210``
read of bit 3             ``spare_g39_ao210``   ``spare_g42_ao210``
either error              ``spare_g39_nand21``  ``spare_g43_nand20``
enabled error             ``spare_g39_oa220``   ``spare_g34_oa220``
next ``irq_core``         ``spare_g44_ao210``   ``spare_g43_ao210``
Farthest spare from loads 12.3 um               13.4 um
========================= ===================== =====================

The sign-off's frozen check of each changed layout against its layout
before the change::

  PASS  frozen  base_layers 0 changes, placement 0 changes, pins 0 changes
  figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
           nets_rerouted 22 (base), 21 (strip)

Equivalence of the changed layouts passed against the changed RTL
(``equiv`` against its synthesis, ``rtl`` against the RTL with 64 random
runs where the proof rests on them), and of the layouts before the change
against the frozen RTL.

New paths, from the change stage's own timing on extracted wires, base:

============================================== ======== ========= =========
Endpoint                                       Corner   Setup     Hold
============================================== ======== ========= =========
``spare_g40_flop0/D`` (``CTRL`` bit 3)         SS, FF   +549.9    +52.0
``u_regs.read_data[3]/D``                      SS, FF   +342.7    +32.0
``u_regs.irq_core/D``                          SS, FF   +558.2    +50.9
``u_regs.u_irq_sync.first_stage/D``, from      SS       +886.6    n/a
``irq_core`` (maximum delay 1.0 ns)
============================================== ======== ========= =========

In the strip the same endpoints had +530.7/+60.1, +327.7/+33.4 and
+523.9/+49.9 ps. No path needed a buffer. The worst slacks of the whole
layouts did not move: +29.6 and +45.9 ps setup at SS and +11.1 and
+11.8 ps hold at FF, by the sign-off.

Sign-off
--------

Base before the change (whole run, ``make signoff-run``)::

  PASS  slack     setup/func/SS 0.029634 ns, hold/func/FF 0.011059 ns
  PASS  ir        drop/VDD 1.9561 %, drop/VSS 2.156 % (at most 3)
  PASS  power     total 163.6 mW on the run test=workload, mode func, corner TT
  FAIL  record    fail cell_area_um2: 4674.7, recorded as 4526.6 (within 90.5)

The record failed because the spares and the new placement moved the
figures of release 1.0. ``--record`` runs of the placement, routing, slack
and size checks renewed them for both layouts before the change.

Base after the change (whole run with ``--record``)::

  PASS  frozen    3 of 3 items passed
  PASS  equiv     6 of 6 items passed
  PASS  rtl       7 of 7 items passed
  PASS  drc       3 of 3 items passed
  PASS  lvs       7 of 7 items passed
  PASS  faults    4 of 4 items passed
  SIGNOFF PASS dme-base-eco: 31 passed; not applicable: antenna, levels, record

The four faults are mutants of the new logic, which the sign-off's own draw
of mutants does not reach: the enable stuck at 0, its reset lost, the read
of bit 3 stuck at 0 and the interrupt term's AND made an OR. The testbench
failed on each. The strip after the change was judged by an ``--only``
run with ``--record`` (bench, size, slack, power, routing, placement,
frozen, equiv), which passed every check that it ran. The strip before
the change had only the ``--record`` run of placement, routing, slack and
size here. Both strip layouts were judged in full by the release run.

Own checks, base after the change::

  scan base: PASS, 17 chains shift 128 bits each after exactly their length, all 4990 scan flops on one chain each
  vt mix base: PASS, SLVT 589 of 34129 cells (1.7%, limit 32%)
  clocks base: PASS, port registers within 6.6 ps of the mean (limit 30), TT clock-pin slew 35.7 ps (limit 60)
  utilization base: PASS, 42.7% of the core, target 42.0% within 2.0 points
  spares base-eco: 658 spares in 47 groups, 9 used, 649 unused: PASS
  views base: PASS, 1720 pins equal the DEF's; 1712 port margins at SS and FF within +5/-10 ps of the flat block
  floorplan check: all 9 checks pass

``make check-spares`` failed as it should on a DEF in which a spare
inverter's output joined its group's tie net::

  spares test: spare_g00_inv0 drives net spare_g00_tie_low
  spares test: 658 spares in 47 groups, 0 used, 658 unused: FAIL

Testbench in four states
------------------------

The stated cause of the four-state failure was confirmed. The egress
``generation`` flop has no reset, starts unknown and stays so, because its
only assignment is its own inverse as the core reset ends. It reaches bit
51 of the demote and snoop-hit headers, and the acknowledgment compare.
All twelve runs failed, not only ``ecc``; with the bit given a power-up
value from the testbench side (``tests/fourstate/dme_powerup.sv``,
``make fourstate``) all twelve pass, with 0 and with 1.

============== ===================================== ======= =======
Run            Without a power-up value              With 0  With 1
============== ===================================== ======= =======
workload       cycle 133: flit header unknown        pass    pass
reset_core     cycle 111: flit header unknown        pass    pass
reset_fabric   cycle 111: flit header unknown        pass    pass
ecc            cycle 2654: flit header unknown       pass    pass
races          cycle 197: flit header unknown        pass    pass
hints          cycle 110: flit header unknown        pass    pass
credits        cycle 250: flit header unknown        pass    pass
registers      cycle 2469: flit header unknown       pass    pass
port_reset     cycle 163: flit header unknown        pass    pass
random, 1      cycle 117: flit header unknown        pass    pass
random, 2      cycle 121: flit header unknown        pass    pass
random, 3      cycle 114: flit header unknown        pass    pass
============== ===================================== ======= =======

Not run or open
---------------

* The strip layouts had no whole sign-off run of their own before the
  release run.
* The sign-off's draw of mutants places none in the new logic. The four
  planted mutants and 14 hand mutants of the new logic, tried on the
  testbench during its writing, stand in for it.
* The change stage's path report uses the flow's own timer on the kit's
  extraction rules, not the sign-off's.
