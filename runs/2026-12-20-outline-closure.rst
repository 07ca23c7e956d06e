Closure of the resized outlines
===============================

The frozen-RTL run (``2026-12-20-frozen-signoff.rst``) passed the whole
sign-off of both outlines, but the routed base sat at 46.2% utilization and
the strip at 50.3%, against 42% and 45.8%, and global routing left 309 and
323 gcell edges over the adjusted capacity. This record covers the runs that
closed both: ``make final`` at eight threads on the working tree, judged at
global route, then the whole sign-off run of each outline and the project's
own checks on the layouts of commit ``02d5ca0``. The views in ``views/``
were made from the same layouts at commit ``30f76ae``, which took M8 out of
the abstract's obstructions.

Outline
-------

``flow/outline.tcl`` now sizes the base core from the frozen-RTL run's
routed area, 7,340 um2 at 42%, which gives a die of 116.100 by 160.650 um
(18,651.47 um2, bound by ``die_area_um2`` at 19,200). The strip gives 48
rows (12.96 um, 8.07%) to the north. The floorplan follows from the outline
in ``flow/settings.tcl``: the intake row up to the macro limit, the staging
columns at the same share of the core width and phase of the M5 straps, the
pin bands below the intake row, the M8 straps below 0.90 H (25 pairs) and
the feed points (``scripts/power_sources.py``).

=============================== ============ ============ ============ ============
Utilization                     Base before  Base now     Strip before Strip now
=============================== ============ ============ ============ ============
After global placement          42.9%        39.4%        46.8%        42.9%
After placement repair          43.6%        40.1%        47.5%        43.6%
After routing (own check)       46.2%        41.8%        50.3%        45.8%
Target                          42.0%        42.0%        45.8%        45.8%
=============================== ============ ============ ============ ============

Congestion
----------

The first run of the new outline overflowed 306 gcell edges in the base and
759 in the strip, none of them short of real tracks. The congestion map and
the overflow report placed them in two groups:

* Vertical edges in the tracker's match logic in the west, at y 60 to
  100 um. Placement had packed it at its target density of 0.60 while the
  top right third of the core stayed empty, and the full M5 strap pattern
  with its M2 to M5 via stacks took M3 and M5 tracks there, where only
  standard cells draw current.
* Horizontal M6 edges at the staging macros' edges. Every write data bit
  crosses its own macro and every read data bit the columns east of it,
  only on M6, and the 45% of M6 that the flow held back over the macros
  pushed the overflow to their edges.

Each fix was judged at global route, base outline:

===== ========================================================== ========= ============ ========
Run   Change                                                     Overflow  M6 use over  WNS at
                                                                 (edges)   the macros   groute
===== ========================================================== ========= ============ ========
r1    new outline, flow as in the frozen-RTL run                 306       29.2%        +33.9
r2    density 0.45, routability-driven placement                 302       n/a          +17.2
r3    no M6 hold-back over the macros                            57        58.6%        +19.7
r4    M5 at the full pitch only across the staging columns,      56        57.4%        +37.0
      scan chains ordered by clock leaf
r5    share held back 0.15 on M5 to M7                           19        61.2%        +36.0
r6    0.25 held back on M6 over the macros only                  259       46.2%        +46.0
r7    0.25 on M6, 0.15 on M5 and M7                              30        57.4%        +42.6
r8    one site of padding in global placement, 0.20 on M6        4         62.7%        +40.9
r9    staging rows 17.3% of the core height apart, 0.25 on M6    11        54.4%        +37.0
r10   as r9 with 0.20 on M6                                      0         57.5%        +32.0
===== ========================================================== ========= ============ ========

r6 showed that withholding M6 over the macros only moves the overflow to
their edges, so the plan's earlier bound of 60% M6 use over the columns was
dropped (design review DR-9). The strip then needed 8 of the 9 M6 tracks of
a gcell at a few macro edges (5 edges over at 0.20, 289 with 0.10 held back
over the macros, none at 0.10 on M6), and after the RTL change below the
base needed the same (26 edges over at 0.20), so both now hold back 0.10 of
M6. Neither outline overflows any edge at global route, and detailed
routing ends with no marker:

=========== ========== ============= ==============
Outline     Overflow   M6 use over   Router markers
                       the macros
=========== ========== ============= ==============
base        0          65.7%         0
strip       0          71.9%         0
=========== ========== ============= ==============

``runs/dme-base-congestion.png`` and ``runs/dme-strip-congestion.png`` are
the maps of these global routes. Each gcell shows its busiest layer, from
blue (empty) through green (half) and yellow (80%) to red (full), and
macros are grey where less than half full. Red over the staging macros is
M6 at its full share, with no edge over it.

Repair cells
------------

``make reports`` classes every inserted cell of the final layout. Hold cells
by the endpoint that each chain serves, against the frozen-RTL run:

================================== ================ ============= =============
Class                              Frozen-RTL base  Base now      Strip now
================================== ================ ============= =============
Scan links                         1,703            279           331
Input ports, west, to flops        1,030            1,059         1,035
Register files, write data         891              1,029         1,059
Register to register in clk        74               72            98
Register to output port            0                0             294
Input ports, east and north        101              154           111
Other (scan inputs, register-file  121              110           112
address and enables, resets)
Total                              3,920 (271 um2)  2,703 (194)   3,040 (207)
================================== ================ ============= =============

* Scan links took hold cells where a link crossed between clock leaves or
  gates, with up to 120 ps of skew in shift: only 3 of 2,361 links within
  one leaf needed one. The chains are now ordered by leaf after the tree is
  built (``flow/scan_order.tcl``), which cut links between leaves from
  2,739 to 894 and their hold cells by 84%.
* Inputs have a minimum delay of 0 from the mean clock arrival, and the
  register files a 50 ps hold time. Both are the specification's and stay,
  and these two classes are what remains. Clocking the register files one
  buffer earlier would trade the write data's hold cells for setup margin
  on the same paths, and was not tried.
* The register files are on the register tree, not on a macro tree of
  their own: their clock pins arrive within 190 to 202 ps at SS, against a
  flip-flop mean of 193 ps, so that cause does not apply here. Clock wires
  are estimated on M5 already.
* Register to output port, strip only: outputs also have a minimum delay
  of 0 from the mean clock arrival, with 10 ps of hold uncertainty, and in
  the strip 294 output registers clocked ahead of the mean took one cell
  each. The base needed none.

Setup repair inserted 2,869 cells in the base (2,500 buffers and 369
remapped gates, 229 um2), against 1,637 in the frozen-RTL run: the larger,
more evenly spread outline has longer wires, and 204 of them build the
``scan_en`` tree. Input buffers stay at one a port (885), because every
input must drive one buffer.

Clock gating
------------

``make reports`` also writes the share of registers behind a clock gate.
4,012 of 4,900 flip-flops (81.9%) sit behind one of the 52 gates:

================ ============= =======
Unit             Gated         Share
================ ============= =======
``u_ingress``    1,298 / 1,335 97.2%
``u_egress``     731 / 782     93.5%
``u_tracker``    1,419 / 1,675 84.7%
``u_snoop``      212 / 276     76.8%
``u_regs``       352 / 545     64.6%
``u_intake``     0 / 175       0%
``u_l2_if``      0 / 108       0%
================ ============= =======

Every ungated group has a reason in the report: pin registers (294 flops),
registers that load in every cycle (190), synchronizers and reset
synchronizers (12), and 392 flops in 27 groups with a load enable and no
gate, the largest ``head_hint`` and ``spare_hint`` (43 bits each),
``turn_mask`` (32) and the AHB slave's held and read data (32 each). These
were not changed. Their clock pins load the tree with about 0.25 fF each,
so the 392 draw about 0.1 mW at 1 GHz and 0.7 V, under 0.1% of the
workload's 163 mW, while a gate for each group would add its own cell and
tree branch. The AHB slave's held data are kept off a gate on purpose,
because they cross to ``clk``.

RTL change
----------

The new ``port_reset`` testbench run failed on the frozen RTL: a neighbour
that restarts its credit count while the block runs lost write-back or
snoop credits for good. Commit ``39a95ef`` gives them back, and all twelve
runs pass.

Pictures
--------

``runs/dme-OUTLINE-placed.png`` and ``runs/dme-OUTLINE-routed.png`` are
``build/OUTLINE/layout.png`` and ``build/OUTLINE/final.png`` of these
layouts, drawn by ``flow/picture.tcl`` at 0.1 um a pixel and reduced to 64
and 128 colours with ImageMagick's ``convert`` for the repository. Cells are
coloured by unit, and the legend east of the die gives the colours and
counts. ``runs/dme-OUTLINE.png`` are the small pictures of ``make
pictures``. The grey top right quarter of the earlier pictures was fill:
92% of that area held filler cells. The wider staging rows now reach into
it, and the register slave sits under the north pins.

Sign-off
--------

Whole sign-off runs on the layouts of commit ``02d5ca0``. ``record`` was the
only failure of each, because the outline, core and wire length moved
beyond 2% of ``runs/signoff.csv``, which the release run renews.

Base outline::

  PASS  slack     setup/func/SS    0.048412 ns  u_intake.capture_valid -> u_regs.g_counter[2].count[31]
  PASS  slack     hold/func/FF     0.01151 ns   u_tracker.store_addr[34] -> u_tracker.store_addr[36]/SI
  PASS  slack     setup/shift/SS   0.80349 ns   u_regs.held_data[4] -> u_regs.access_data[4]
  PASS  clocks    port_skew/func/SS/clk   13.9 ps (at most 50), 0 of 1600 port registers over
  PASS  ir        drop/VDD  1.9551 % (at most 3), 13.7 mV at u_staging.g_side[1].u_rf.u_macro
  PASS  ir        drop/VSS  2.1531 % (at most 3), 15.1 mV at u_staging.g_line[0].u_rf.u_macro
  PASS  power     total     163.1 mW on the run test=workload, mode func, corner TT
  PASS  rebuilt   5 of 5 views equal those just built
  PASS  goals     die_area_um2 18651 (at most 19200)
  FAIL  record    core_area_um2, die_area_um2, wire_length_um moved

Strip outline::

  PASS  slack     setup/func/SS    0.091276 ns  u_intake.capture_valid -> u_regs.g_counter[2].count[31]
  PASS  slack     hold/func/FF     0.011547 ns  u_tracker.phase[1][2] -> u_tracker.phase[9][1]/SI
  PASS  slack     setup/shift/SS   0.82272 ns   u_regs.held_data[18] -> u_regs.access_data[18]
  PASS  clocks    port_skew/func/SS/clk   7.2 ps (at most 50), 0 of 1595 port registers over
  PASS  ir        drop/VDD  1.9584 % (at most 3), 13.7 mV at u_staging.g_side[1].u_rf.u_macro
  PASS  ir        drop/VSS  2.1493 % (at most 3), 15 mV at u_staging.g_line[0].u_rf.u_macro
  PASS  power     total     163.5 mW on the run test=workload, mode func, corner TT
  PASS  frozen    pins and pin_order against build/base/final.def, 83 north pins excepted
  PASS  rebuilt   5 of 5 views equal those just built
  FAIL  record    core_area_um2, die_area_um2, setup_slack_ns, wire_length_um moved

Worst setup paths at SS, ``func``, in ps:

===================================================== ===================================== ======
Start                                                 End                                   Slack
===================================================== ===================================== ======
``u_intake.capture_valid`` (base)                     ``u_regs.g_counter[2].count[31]``     +48.4
``u_tracker.phase[1][0]`` (base)                      ``u_egress.turn_mask[25]``            +52.6
``u_regs.control[0]`` (base)                          ``u_regs.g_counter[4].count[31]``     +58.1
``u_tracker.store_addr[10]`` (base)                   ``u_tracker.phase[14][1]``            +58.6
``u_ingress.err_ue_count[0]`` (base)                  ``u_regs.g_counter[1].count[31]``     +59.1
``u_intake.capture_valid`` (strip)                    ``u_regs.g_counter[2].count[31]``     +91.3
``u_ingress.i1_kind[0]`` (strip)                      ``u_regs.g_counter[9].count[31]``     +97.7
``u_ingress.i1_kind[0]`` (strip)                      ``u_regs.g_counter[9].count[30]``     +100.6
``u_egress.ack_captured`` (strip)                     ``u_regs.g_counter[10].count[31]``    +101.5
``u_snoop.snoop_addr[11]`` (strip)                    ``u_tracker.phase[6][1]``             +106.1
===================================================== ===================================== ======

Worst hold paths at FF, ``func``, in ps:

===================================================== ===================================== ======
Start                                                 End                                   Slack
===================================================== ===================================== ======
``u_tracker.store_addr[34]`` (base)                   ``u_tracker.store_addr[36]``, SI      +11.5
``u_ingress.i1_line[16]`` (base)                      ``u_ingress.i1_line[25]``, SI         +11.8
``u_intake.capture_hint[42]`` (base)                  ``u_intake.capture_hint[40]``, SI     +12.0
``u_intake.head_hint[30]`` (base)                     ``u_intake.head_hint[29]``, SI        +12.2
``u_ingress.i1_hdr[0]`` (base)                        ``u_ingress.i1_hdr[3]``, SI           +12.3
``u_tracker.phase[1][2]`` (strip)                     ``u_tracker.phase[9][1]``, SI         +11.5
``ahb_hwdata[17]`` (strip)                            ``u_regs.held_data[17]``              +11.7
``u_ingress.i1_line[183]`` (strip)                    ``u_ingress.i1_line[169]``, SI        +11.7
``ahb_hwdata[14]`` (strip)                            ``u_regs.held_data[14]``              +11.9
``u_ingress.i1_line[311]`` (strip)                    ``u_ingress.i1_line[307]``, SI        +12.0
===================================================== ===================================== ======

Clock insertion of ``clk`` at the flip-flops, from the clocks check, in ps:

======= ====== ============== ===== ===== ==============
Outline Corner Min to max     Mean  Skew  Port offsets
======= ====== ============== ===== ===== ==============
base    SS     184.3 to 207.4 193.2 23.1  -6.3 to +13.9
base    TT     135.1 to 153.4 141.8 18.3  -5.9 to +11.4
base    FF     105.6 to 124.5 113.2 18.8  -5.9 to +10.0
strip   SS     184.3 to 204.1 193.3 19.8  -6.3 to +7.2
strip   TT     133.9 to 149.8 141.7 15.9  -6.0 to +6.2
strip   FF     105.8 to 120.5 112.9 14.7  -6.0 to +5.9
======= ====== ============== ===== ===== ==============

Own checks::

  scan base: PASS, 17 chains shift 128 bits each after exactly their length
  vt mix base: PASS, SLVT 389 of 32639 cells (1.2%, limit 32%)
  clocks base: PASS, port registers within 13.9 ps of the mean (limit 30)
  utilization base: PASS, 41.8% of the core, target 42.0% within 2.0 points
  views base: PASS, 1720 pins equal the DEF's; M1 to M7 closed over the core; 1712 port margins within +5/-10 ps
  floorplan check: all 9 checks pass (base)
  scan strip: PASS, 17 chains shift 128 bits each after exactly their length
  vt mix strip: PASS, SLVT 570 of 32787 cells (1.7%, limit 32%)
  clocks strip: PASS, port registers within 7.2 ps of the mean (limit 30)
  utilization strip: PASS, 45.8% of the core, target 45.8% within 2.0 points
  views strip: PASS, 1720 pins equal the DEF's; M1 to M7 closed over the core; 1712 port margins within +5/-10 ps
  floorplan check: all 9 checks pass (strip)
  power sources: signoff/dme.toml matches, 25 strap pairs
  XCHECK PASS
  Moved pins by edge: west 0, east 0, north 83, south 0, inside 0

The faults, which run only at a release, were run once on the base with
``release`` set to false in a scratch copy of the configuration: 25 of 25
were caught in 651 s. Not checked here: the flat timing of a chip that
places the block.
