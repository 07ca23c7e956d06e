Whole sign-off runs of the frozen RTL
=====================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit ``4b46120``, the first commit with the RTL frozen. It rebuilt both
outlines from synthesis to GDS and hand-off views, ran the whole sign-off
of each with ``--record`` (``runs/signoff.csv``), and then the project's
own checks. The whole command took 68 minutes on eight threads. Both
sign-off runs end with SIGNOFF PASS. Of the project's own checks, only
utilization fails, on both outlines.

Base outline::

  PASS  slack     setup/func/SS    0.035007 ns  u_tracker.phase[0][2] -> u_egress.turn_mask[31]
  PASS  slack     hold/func/FF     0.008581 ns  mesh_snp_addr[30] -> u_snoop.snoop_addr[30]
  PASS  slack     setup/shift/SS   0.82168 ns   u_regs.held_data[1] -> u_regs.access_data[1]
  PASS  clocks    port_skew/func/SS/clk   7.1 ps (at most 50), 0 of 1594 port registers over
  PASS  clocks    slew/func/TT            34.8 ps (at most 60), 0 of 4897 pins over
  PASS  ir        drop/VDD  2.1863 % (at most 3), 15.3 mV at u_staging.g_line[6].u_rf.u_macro
  PASS  ir        drop/VSS  2.3044 % (at most 3), 16.1 mV at u_staging.g_line[0].u_rf.u_macro
  PASS  power     total     162.3 mW on the run test=workload, mode func, corner TT
  PASS  coverage  lines 100 %, branches 100 %, one reasoned exclusion
  PASS  mutants   28 of 30 caught; control 18 of 20
  PASS  gatesim   every run on the synthesized and the final netlist
  PASS  equiv, rtl, structure, crossings, placement, macros, grid, routing, drc, lvs
  SIGNOFF PASS dme-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Strip outline::

  PASS  slack     setup/func/SS    0.049702 ns  u_ingress.err_ue_count[0] -> u_regs.g_counter[1].count[31]
  PASS  slack     hold/func/FF     0.011177 ns  u_egress.mesh_tx_flit[207] -> u_egress.mesh_tx_flit[214]/SI
  PASS  slack     setup/shift/SS   0.83752 ns   u_regs.held_data[4] -> u_regs.access_data[4]
  PASS  clocks    port_skew/func/SS/clk   6.0 ps (at most 50), 0 of 1591 port registers over
  PASS  ir        drop/VDD  2.188 % (at most 3), 15.3 mV at u_staging.g_line[6].u_rf.u_macro
  PASS  ir        drop/VSS  2.3046 % (at most 3), 16.1 mV at u_staging.g_line[0].u_rf.u_macro
  PASS  power     total     162.5 mW on the run test=workload, mode func, corner TT
  SIGNOFF PASS dme-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks and the pin diff::

  scan base: PASS, 17 chains shift 128 bits each after exactly their length
  vt mix base: PASS, SLVT 532 of 32677 cells (1.6%, limit 32%)
  clocks base: PASS, port registers within 7.1 ps of the mean (limit 30)
  utilization base: FAIL, 46.2% of the core, target 42.0% within 2.0 points
  scan strip: PASS, 17 chains shift 128 bits each after exactly their length
  vt mix strip: PASS, SLVT 558 of 32842 cells (1.7%, limit 32%)
  clocks strip: PASS, port registers within 6.0 ps of the mean (limit 30)
  utilization strip: FAIL, 50.3% of the core, target 45.8% within 2.0 points
  XCHECK PASS
  Moved pins by edge: west 0, east 0, north 83, south 0, inside 0

What changed since the first whole run
--------------------------------------

The first whole run (``2026-12-20-first-signoff.rst``) failed the static
IR drop with 8.69% on VDD and 10.26% on VSS. A map of the drop by layer at
the worst register files showed where it built up. At ``g_line[6]`` the
current reached the macro's M4 supply stripes through a single 0.12 um M5
strap of each rail, and the drop grew from 27 mV at M6 to 74 mV along that
strap and the stripes. At ``g_side[0]`` no VSS M7 strap crossed the
column, so M6 carried the current sideways for 6.75 um. M5 is now 0.312 um
wide at a pair pitch of 2.7 um, with an offset that keeps every strap over
a staging macro on its stripes, M7 runs at the same pitch, and the M8
supply straps double to 24 pairs at 5.4 um. The rail vias to M5 take at
most two cuts, which gave back most of the M3 capacity that the wider M5
straps had cost. M6 keeps its pitch, because the side pins are placed
clear of its straps.

Hold repair could use only buffers, because the synthesis list bars the
kit's delay cells with the other weak cells. It now frees them for hold
repair alone. Hold cells fell from 5,329 (457 um2) to 3,920 (271 um2).

The RTL gained the snoop result for the L2 and the ready levels of the
credit links (DR-13, DR-17), which add seven ports.

================================ ================ ================
Figure (base outline)            First whole run  This run
================================ ================ ================
Static IR drop, VDD / VSS        8.69% / 10.26%   2.19% / 2.30%
Setup slack at SS                +60.6 ps         +35.0 ps
Hold slack at FF                 +10.3 ps         +8.6 ps
Power on the workload            163.2 mW         162.3 mW
Placed cells                     34,180           32,677
Cell area                        4,713.8 um2      4,563.6 um2
Utilization after routing        47.1%            46.2%
Global-route edges over the      34               309
adjusted capacity (none short)
Router violations, DRC markers   0, 0             0, 0
================================ ================ ================

The setup slack fell by 25 ps. The worst path still runs from the
tracker's phase into the egress's round-robin mask, and the wider M5
straps take some of the M5 tracks that it used.

Both IR figures count the register files' Liberty power (5.5 mW each)
plus the specification's assumed 2 or 3 mW, 147 mW in all. With only the
assumed 42 mW, the router's own analysis of the same grid and feed points
gives 0.80% on VDD and 0.81% on VSS (an estimate, not a sign-off run).

Open and not checked
--------------------

The project's utilization check fails: 46.2% of the core against 42% with
2 points allowed, and 50.3% against 45.8% in the strip outline. Placement
ends at 43.6% (47.5%), and hold repair, the clock tree and the port
buffers add the rest. The routed base outline's standard cells, by the
names that each step gives them:

====================================== ========= ==========
Cells                                  Count     Area (um2)
====================================== ========= ==========
Synthesized logic and scan flops       25,827    3,986.8
Hold delay cells and buffers           3,920     271.3
Setup repair buffers and rebuilt logic 1,637     177.4
Input port buffers                     886       64.6
Clock tree                             386       63.7
====================================== ========= ==========

The check would pass at about 7,000 um2 of cells, taps and macros, 300 um2
below the 7,300 that routing ends with, which is more than all the hold
cells together. Three attempts have missed it: the outline sized to 42% at
placement, the delay cells for hold repair (47.0% to 46.2%), and area
recovery after repair at global route (``repair_timing -recover_power
100``, a trial on the base outline that gave 46.2% again). The outline is
frozen with the RTL, so it stays in ``signoff/pending``.

The DRC deck ran on a sample of 39 of the die's 192 windows, as the
command draws them. The register files have no layout, so DRC and LVS
take them as their LEF pins.
