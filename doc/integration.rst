Integration notes
=================

Dewberry-DME is delivered as a hard block named ``dme``, placed once beside
each core's L2 controller. Its west edge faces the L2 controller and the
load-store unit, its east edge the core's mesh stop, its north edge the AHB
fabric, and its south edge takes the clocks, resets and scan. It comes in
two outlines of one netlist. The ``base`` outline is the full block, and
the ``strip`` outline gives the top of the die to the trace block to the
north. This guide tells you how to place, feed, clock and reset the block
in the chip. The ports and their protocol are in the *Dewberry-DME
interface* document, and the floorplan in the *Dewberry-DME
specification*.

This guide is for release 2.2 of the 1.2 GHz grade, which repairs the
egress credits. Its pins, outlines, register-file places and supply straps
are those of releases 1.1 to 2.1, which the sign-off's frozen check holds
against release 1.1's layout of each outline. The ports behave as in
release 2.0 apart from the credit rules. What you must change is listed
in `Changes from release 2.0`_. Every figure below names the run that
produced it. Run 2026-12-22-credit-closure built the layouts of both
outlines from a clean clone of commit ``6873b0d`` and ran the whole
sign-off, the timing of the 1.0 GHz grade, the power and IR drop at SS and
FF and the project's own checks on both. Figures that name run
2026-12-20-outline-closure are of release 1.0 and were not measured
again.

Changes from release 2.0
------------------------

The pins, the outlines, the register-file places, the supply straps and
the timing budgets are those of release 2.0. The credit rules changed, and
the L2 controller and the mesh stop must follow them (see `Reset and
start-up`_ and the interface document's sections *Write-back
pass-through* and *Credits*).

* The mesh stop must return at least two flit credits after each core
  reset. The block never grants a write-back credit from the last free
  flit credit, so with one flit credit the L2 would never get a grant.
* The L2 must count up to four unused write-back credits, where release
  2.0 granted at most two. It may still hold them for as long as it has
  nothing to write back.
* A snoop response or demote can wait for a returned flit credit while the
  L2 holds no write-back credit and fewer than two flit credits are free,
  so that the L2 gets a grant.
* Swap in the new views and balance your clock tree to the new insertion
  delays (see `Clocks`_). The two outlines lie 13.0 ps apart at SS, so give
  each instance its own figure.

============================= ========= ========= ========= =========
Figure                        Base 2.0  Base 2.2  Strip 2.0 Strip 2.2
============================= ========= ========= ========= =========
``clk`` insertion, SS (ps)    270.9     200.4     203.0     213.4
``clk`` insertion, TT (ps)    199.1     148.5     149.0     158.0
``clk`` insertion, FF (ps)    157.9     119.6     118.7     126.8
Power, SS (mW)                193.1     190.0     192.8     190.3
Power, TT (mW)                196.0     192.6     196.0     193.0
Power, FF (mW)                201.8     197.4     201.8     197.8
Leakage, SS (uW)              707       462       465       472
Leakage, TT (uW)              96        51        55        53
Leakage, FF (uW)              58        29        32        30
============================= ========= ========= ========= =========

The figures of release 2.2 are from run 2026-12-22-credit-closure. Leakage
counts the standard cells. The power of the workload fell by 2.5 to 4.4 mW
against release 2.0, all of it in the standard cells, through the clock
gating, clock tree and leakage recovery of release 2.1. The worst setup
slack at SS is +27.3 ps (base) and +23.6 ps (strip), and the views check
passes against the unchanged port budgets. The valid pins of stores,
fills, hints and snoops (``lsu_st_valid``, ``lsu_fill_valid``,
``lsu_hint_valid``, ``mesh_snp_valid``) drive the enables of clock gates,
as ``l2_in_valid`` has since release 1.0, within the same budgets.

Changes from release 1.1
------------------------

These are the changes of release 2.0. A chip that still holds release 1.1
takes these and the changes from release 2.0 above.

=============================== ======================= =======================
Item                            Release 1.1             Release 2.0
=============================== ======================= =======================
``clk`` period                  1.0 ns                  833 ps
Outside delay, ``l2_*``         400 ps                  333 ps
Outside delay, ``lsu_*``        550 ps                  458 ps
Outside delay, ``mesh_*``       450 ps                  375 ps
Crossings and reset nets        1.0 ns                  833 ps
Mean ``clk`` insertion at SS    194.3 ps (base),        270.9 ps (base),
                                203.0 ps (strip)        203.0 ps (strip)
Register files' assumed power   2 and 3 mW              2.4 and 3.6 mW
Power of the workload at TT     163.6 mW                196.0 mW
=============================== ======================= =======================

* Give your neighbours of ``clk`` the budgets of the new period. The
  ``fclk`` budgets, scan shift and the scan budgets are unchanged.
* Bound the reset nets and any path that crosses between ``clk`` and
  ``fclk`` at the chip by 833 ps (see `Timing at the chip`_).
* Balance your clock tree to the new insertion delays (see `Clocks`_). The
  base outline's grew by 76.6 ps at SS, and the strip's is unchanged.
* Take the new views, whose headers name commit ``10e0be1``. The abstract
  equals release 1.1's but for its header.
* ``CTRL.PROT_IRQ_EN`` behaves as in release 1.1. Nothing in the register
  map changed.

The same layouts meet the 1.0 GHz grade's timing as well (`Timing at the
chip`_), so a chip that keeps ``clk`` at 1.0 GHz can take release 2.0 with
the budgets of release 1.1.

Views
-----

``make VARIANT=base handoff`` and ``make VARIANT=strip handoff`` build
the views of each outline from its routed database into
``build/base/handoff`` and ``build/strip/handoff``, and ``make signoff``
builds them.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - ``dme.gds``
     - Layout, with the kit's cells merged. The register files have no
       layout and stay black boxes, referenced by name.
   * - ``dme.lef``
     - Abstract with the outline, the signal pins, the supply pins on M8
       and an obstruction over the whole die on every layer from M1 to M7.
   * - ``dme_SS.lib``, ``dme_TT.lib``, ``dme_FF.lib``
     - Timing models at SS, TT and FF. Each is written in a session of its
       own, from constraints without the clock port's driving cell, so the
       clock-to-output times are the block's own.
   * - ``dme.v``
     - Netlist of the routed block, with scan stitched.
   * - ``dme_SS.spef``, ``dme_TT.spef``, ``dme_FF.spef``
     - Parasitics of the routed block, one file for each corner's model,
       all with the same RC (see `Parasitics`_).
   * - ``dme.sdc``, ``dme_shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes.
   * - ``pin_diff.txt``
     - Strip outline only. Pin-location diff against the base outline.

The abstract, the timing models and ``dme.sdc`` of each outline are also
kept in the repository under ``views/base`` and ``views/strip``. Each file
names in its header the commit of the layout's inputs, which is ``8260e67``
for the current set. Run 2026-12-22-credit-closure built the same files,
byte for byte.

``make checks VARIANT=base`` and ``make checks VARIANT=strip`` run the
project's check of the views as you would use them
(``scripts/check_views.py`` and ``scripts/check_views.tcl``). It compares
every pin of the abstract with the final DEF and the GDS, checks that M1 to
M7 are closed over the core and that the M8 straps are the supply pins, and
times every port through the timing models at the top level against the
flat block at SS and FF. A port margin may differ from the flat block's by
at most +5 ps (better) and -10 ps (worse). The 1,712 ports with a budget
were compared, 18 of which neither side times. The clocks, the resets,
``scan_en`` and ``test_mode`` have no budget and were not compared.

======= ==================== ==================== ==================== ======
Outline SS setup (ps)        SS hold (ps)         FF hold (ps)         Result
======= ==================== ==================== ==================== ======
base    +1.48 to -2.37       +1.62 to -2.01       +1.69 to -2.14       pass
strip   +1.86 to -2.80       +1.93 to -2.27       +1.93 to -2.31       pass
======= ==================== ==================== ==================== ======

The table gives the largest differences of the port margins through the
models from those of the flat block, in run 2026-12-22-credit-closure.

Outlines
--------

``flow/outline.tcl`` sets the size of both outlines, and the layout
settings in ``flow/settings.tcl`` read it. The base core is sized for 42%
utilization after routing. The core sits 2.160 um inside every die edge,
its width is a whole number of 0.108 um steps and its height a whole number
of 0.270 um rows. The strip outline keeps the width and gives whole rows,
at least 8% of the base height, to the block to the north. Its core loses
the same rows.

====================== ==================== ====================
Figure                 Base                 Strip
====================== ==================== ====================
Die (um)               116.100 x 160.650    116.100 x 147.690
Die area (um2)         18,651.47            17,146.81
Core (um)              111.780 x 156.330    111.780 x 143.370
Core lower left (um)   2.160, 2.160         2.160, 2.160
Rows                   579                  531
Rows given away                             48 (12.960 um)
====================== ==================== ====================

The figures are those of ``flow/outline.tcl`` in run
2026-12-20-outline-closure, and the sign-off runs of that run measured the
same die and core in the final layouts.

Both outlines hold the same netlist and the same macro placement. Every
macro and every M8 supply strap lies below 0.90 of the base height
(144.585 um), and every west and east pin below 0.80 of it (128.520 um),
so none of them is in the band that the strip outline gives away. Cells,
scan chains, the clock tree and the routes are made again for each
outline.

Pins
----

The *Dewberry-DME pin tables* document lists every pin by edge, with its
layer and its coordinate along the edge in both outlines, and marks the
pins that the strip outline moves. It also gives the supply straps and the
scan chains. ``make pin-table RUN=name`` writes it from the final DEF of
both outlines and names the run in it.

======= ============================================= =============
Edge    Pins                                          Layers
======= ============================================= =============
West    ``l2_*`` and ``lsu_*``. The header and line   M4 and M6,
        bits from the bottom in flit order, then the  alternating
        control pins, with the hint pins at the top
East    ``mesh_*``. Flit bit f at the height of the   M4 and M6,
        west pin that carries it, then the control    alternating
        pins
North   ``ahb_*`` and ``irq``                         M5
South   ``clk``, ``fclk``, the resets, ``scan_en``,   M5
        ``test_mode`` and the scan chain pins
======= ============================================= =============

Every pin is a stub of 0.200 um into the die, as wide as its layer. Flit
bit f enters on ``l2_in_hdr[f]`` or ``l2_in_line[f-64]`` and leaves on
``mesh_tx_flit[f]`` at the same height and on the same layer. A few bits of
the wide buses are swapped with their neighbours where a pin gave way to a
supply strap, and the pin tables list them.

The strip outline moves only the north pins. They move straight down with
the north edge, in the same order and at the same x. West, east and south
pins keep their exact coordinates and layers. In run
2026-12-20-outline-closure the pin diff of the strip outline showed 83 north
pins moved down by 12.960 um and nothing else.

Placement and orientation
-------------------------

Place the block in R0, or mirrored about the y axis (MY, FN in DEF) where
the core itself is mirrored and its L2 controller lies to the east.

=========== ======= ==========================================================
Orientation Allowed Effect
=========== ======= ==========================================================
R0 (N)      yes     As built.
MY (FN)     yes     West and east pins change edges. The L2 and load-store
                    pins face east and the mesh pins west, each pin at its own
                    height, so the bit order from the bottom stays. North and
                    south pins keep their edge and run in the reverse order,
                    with x becoming the die width less x.
MX (FS)     no      North and south change edges. The AHB pins would face
                    south and the clock and scan pins north, and the strip
                    outline would give away its bottom band instead of the
                    top one facing the trace block.
R180 (S)    no      Both mirrorings at once.
R90, R270   no      Rows, routing directions and the M8 supply straps no
                    longer match the chip's.
=========== ======= ==========================================================

The abstract of run 2026-12-20-outline-closure declares no ``SYMMETRY``, so
a placer that follows it strictly offers R0 alone. Set MY on the mirrored
instances yourself.

Mirroring changes no timing inside the block. For an MY instance, mirror
the chip's M9 supply straps with it, so that the feed points stay where the
IR-drop check put them (see `Power`_).

Routing over the block
----------------------

The block routes its signals on M2 to M7 and its clock tree on M4 to M7.
Its supply grid uses M1 and M2 rails, straps on M5, M6 and M7, and the M8
straps that are its supply pins. M5 runs at its full pitch only across the
staging register files and at twice the pitch elsewhere. Nothing of the
block is on M9.

========= =====================================================================
Layers    What the chip may route over the block
========= =====================================================================
M1 to M7  Nothing. The abstract obstructs each of these layers with one
          rectangle over the whole die, so no routing blockage of your own is
          needed.
M8        Only between the block's 25 VDD and 25 VSS supply straps, which
          are pins of the abstract, at the rule spacing from them. The
          abstract has no M8 obstruction, so that the chip's M9 vias can
          land on the straps.
M9        Anything, apart from the chip's own M9 supply straps that feed the
          block (see `Power`_).
========= =====================================================================

The abstract also covers the whole die on the implant layers LVTN, LVTP,
SLVTN and SLVTP. These statements hold for the abstracts of run
2026-12-20-outline-closure.

Power
-----

The block's supplies are VDD and VSS, and its supply pins are horizontal M8
straps across the full width of the core.

=========================== ==================================================
Setting                     Value
=========================== ==================================================
Width                       1.600 um
Pair pitch                  5.400 um, VSS 2.700 um above each VDD strap
First VDD strap             Centre 4.000 um above the bottom of the core
Number of pairs             25, all that lie below 0.90 of the base height
=========================== ==================================================

The settings come from ``flow/settings.tcl``, and the pin tables give the
resulting straps of each outline. Both outlines have the same straps, so the
strip outline changes nothing in the supply. The band above the highest
strap is fed inside the block through M5, M6 and M7.

The chip's M9 grid must cross the M8 straps and feed them at the crossings.
The static IR-drop check of the sign-off run assumes vertical M9 straps in
VDD and VSS pairs at a pair pitch of 21.6 um, with a VDD strap 5.4 um right
of the core's left edge and the VSS straps 10.8 um right of each VDD strap.
Each rail is fed where an M9 strap of the rail crosses one of its M8
straps. In run 2026-12-20-outline-closure that gave five feed points on
every M8 strap and 125 for each rail, at x 7.560 to 93.960 um for VDD and
18.360 to 104.760 um for VSS. ``scripts/power_sources.py`` writes these
points from the settings. Another M9 pitch or alignment was not checked.

The drops of the block and of the chip add. The specification allows 3% of
the supply on each rail in all, and the chip's M9 grid and bumps must stay
within what the block leaves.

===== ====================== ====================== ===========================
Rail  Base                   Strip                  Left for the chip
===== ====================== ====================== ===========================
VDD   2.35% (16.4 mV)        2.34% (16.4 mV)        0.65% (4.6 mV)
VSS   2.58% (18.0 mV)        2.57% (18.0 mV)        0.42% (3.0 mV)
===== ====================== ====================== ===========================

The drops are from run 2026-12-22-credit-closure, static, at TT with
0.70 V, with the power of the workload below. What is left for the chip
counts from the larger drop of the two outlines. In both outlines the worst
drop of each rail lies at a register file in the lowest staging row, and
the drops are release 2.0's within 0.01 points, because the register
files' assumed power sets them.

The sign-off judges power and IR drop at TT. ``make signoff-power-corners``
runs the same checks at SS (0.63 V, 100 C) and FF, where the drops are
2.89% on VDD and 3.18% on VSS (base, 3.17% in the strip) at SS and 1.94%
and 2.13% at FF. At SS the block alone thus takes more than
the 3% that the specification allows at TT, and a chip that budgets drop
at SS must allow for it.

======= ======== ============ ============== ============ ============
Corner  Outline  Total (mW)   Register files Other cells  Of which
                              (mW)           (mW)         leakage (uW)
======= ======== ============ ============== ============ ============
SS      base     190.0        176.0          14.0         462
SS      strip    190.3        176.0          14.3         472
TT      base     192.6        176.0          16.7         51
TT      strip    193.0        176.0          17.0         53
FF      base     197.4        176.0          21.4         29
FF      strip    197.8        176.0          21.8         30
======= ======== ============ ============== ============ ============

The totals are the sign-off's. The other cells and their leakage come
from ``make report-power-classes``, which came within 0.03% of the
sign-off's table at TT and was not compared at SS and FF, and the register
files' share is the rest. Of that share, 2.45 mW is their Liberty leakage.
The figures are from run 2026-12-22-credit-closure, in the ``func`` mode at
1.2 GHz, over the steady window of the testbench's workload run (1,355 to
12,018 ns), with the activity of a simulation without cell delays, so
glitch power is left out. The register files' share is their typical
Liberty power plus the specification's assumed 2.4 mW for each 32x46 and
3.6 mW for each 128x64 macro at 1.2 GHz. Their Liberty views are typical
only, so every power, IR-drop and timing figure that rests on them is an
estimate. Release 2.0 drew 196.0 mW at TT, and release 1.1 163.6 mW at
1.0 GHz.

Clocks
------

``clk`` runs at 1.2 GHz (833 ps) and ``fclk`` at 400 MHz, with no phase
relation between them. In scan shift both run at 100 MHz. Both enter at the
south centre. The port delays of the specification's timing budgets count
from the mean arrival of the clock at the block's flip-flops, so the chip's
tree must reach the block's clock pin earlier than the neighbours'
registers by the block's mean insertion delay.

====== ====== ========================== ==========================
Clock  Corner Base, mean (range) in ps   Strip, mean (range) in ps
====== ====== ========================== ==========================
clk    SS     200.4 (190.7 to 210.6)     213.4 (204.6 to 226.7)
clk    TT     148.5 (141.1 to 156.6)     158.0 (150.7 to 168.5)
clk    FF     119.6 (111.8 to 126.2)     126.8 (119.2 to 135.8)
fclk   SS     138.3 (137.2 to 143.6)     130.8 (129.1 to 132.0)
fclk   TT     107.1 (106.1 to 110.7)     99.5 (98.0 to 100.5)
fclk   FF     89.2 (88.2 to 91.8)        81.9 (80.4 to 82.9)
====== ====== ========================== ==========================

The insertion delays are from the project's clock check in run
2026-12-22-credit-closure, on the sign-off run's parasitics. The check
measures from the pin to each flip-flop's clock pin, midway between the
early and late arrival, and the range gives the earliest and the latest
flip-flop. The port registers lie within 7.9 ps of the mean in the base
outline and 7.7 ps in the strip outline, at every corner. The timing
models carry their own minimum and maximum clock tree paths against the
slew at the clock pin.

Both outlines build the ``clk`` tree the same way, without regard to the
data paths, so their insertion delays at SS lie 13.0 ps apart, against
67.9 ps in release 2.0. They still differ, so give each instance its own
arrival. The clock gates get the clock 95.7 to 172.3 ps after the pin at
SS in the base and 98.8 to 187.5 ps in the strip, ahead of the
flip-flops. The enables of those behind the valid pins are timed against
the same budgets as the rest of their ports, as clock gating checks, and
kept at least 59.6 ps of setup at SS in that run (``lsu_st_valid`` to the
store gate of the strip, by the path classes report on the sign-off's
parasitics).

Reset and start-up
------------------

``rst_n`` and ``frst_n`` are active low. Each is asserted asynchronously and
released through a two-flop synchronizer in its own clock domain, and either
may be applied alone. The *Dewberry-DME interface* document gives the
details in its sections *Core reset*, *Fabric reset* and *Credits*.

A core reset runs as follows.

1. Assert ``rst_n`` together with the resets of the L2 controller and of
   the mesh stop's port, which drop their pending snoops. Hold it low for at
   least 16 ``fclk`` cycles, so that the fabric side sees it.
2. While ``rst_n`` is low and for two to four ``clk`` cycles after it rises,
   every valid, ready, hit and credit output of the core domain is low and
   no core-domain input is taken. An AHB access during the core reset ends
   with ERROR.
3. In the first cycle with ``lsu_hint_ready`` high, every core input is
   taken and ``mesh_credit_ready`` rises.
4. Each credit link then starts when the side that counts its credits
   raises its ready level, so the three sides can leave the reset in any
   order and in different cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 24 16

   * - Credits
     - Sent by
     - Counted by
     - Ready level
     - Amount
   * - Flit
     - Mesh stop, on ``mesh_tx_credit``
     - This block
     - ``mesh_credit_ready`` (out)
     - 2 to 15
   * - Snoop
     - This block, on ``mesh_snp_credit``
     - Mesh stop
     - ``mesh_stop_ready`` (in)
     - 4
   * - Write-back
     - This block, on ``l2_wb_credit``
     - L2
     - ``l2_ready`` (in)
     - At most 4 unused

The mesh stop returns its flit credits after each core reset once it has
seen ``mesh_credit_ready`` high. The block may send a snoop or write-back
credit from two cycles after it sees the matching ready level high, and
sends none in a cycle two cycles after the level was low. Each write-back
credit reserves one flit credit, and the block grants one only while two
flit credits are free, so credits that the L2 holds never stop snoop
responses and demotes. The mesh stop must therefore return at least two
flit credits. The L2 may hold up to four write-back credits. An L2 that
sends in the cycle after each credit passes one write-back a cycle once
the mesh stop returns 7 + D flit credits, where D is the cycles from a
flit to its returned credit (10 for D = 3), and fewer in proportion below
that. The interface document gives the rate in its section *Write-back
pass-through*.

The L2 or the mesh stop may also restart the count of its own link while
the block runs, in a reset of its port alone. It drops the link's ready
level in the cycle in which its count restarts and sends no write-back or
snoop while the level is low. The block voids every credit of that link
that the neighbour has not used, takes it back, and sends the link's credits
again from two cycles after the level is high again, as after a core reset.
No credit is lost or sent twice, the other links run on, and snoops taken
before the fall are answered as usual. The flit credits restart only with a
core reset. The *Dewberry-DME interface* document gives the cycles in its
section *Credits*.

The testbench's ``port_reset`` run drops ``l2_ready``, ``mesh_stop_ready``
or both for 1 to 8 cycles in mid-traffic, with the neighbour's count
restarting at the fall. It requires every credit back, none twice, and
every line complete. In run 2026-12-20-outline-closure it passed on the
RTL and in simulation of the synthesized and the final netlist of each
outline.

Two core resets must be further apart than the LLC's longest
acknowledgment latency, and after a core reset the L2 must send no miss to
the LLC until that time has passed. The reset clears the tracker, which can
then no longer protect a line whose demote flit is still on the mesh.

A fabric reset resets the AHB slave alone, and the core side keeps running.

Snoop results and the L2
------------------------

Each snoop from the mesh stop gets one response on the mesh. Its result
also goes west to the L2, which must look the snoop up in the cycle in
which it takes that result.

=========== ==================================================================
Cycle       Event
=========== ==================================================================
c           ``mesh_snp_valid`` with address and id at the east pins
c+1         Compared with every tracker entry
c+2         ``l2_snp_valid``, ``l2_snp_id`` and ``l2_snp_hit`` at the west
            pins
c+4 or more Response flit at the east pins, in the order of the snoops. The
            snoop credit returns in the cycle after it.
=========== ==================================================================

The L2 controller must keep these rules, which the *Dewberry-DME interface*
document gives in its sections *Snoop match*, *Races at the launch* and
*What the block expects of its neighbors*.

* It takes a store or snoop result before a request of the same cycle, and
  applies every update before a result that it takes in a later cycle.
* It looks up each snoop in the cycle in which it takes the snoop's result
  on ``l2_snp_*``, and by no other path.
* With ``l2_snp_hit`` low it answers the snoop from its own state. With it
  high it has already applied the entry's COMMIT, holds the line clean and
  shared at most, and sends no data, because this block sends the line.
* An absent answer ends its demote-pending mark for the request, and no
  COMMIT or CANCEL follows.

The mesh stop must send a snoop only with a snoop credit, and the mesh must
deliver this block's flits for one line in the order in which they leave.
The LLC must keep its fills and acknowledgments to one core in order, echo
the generation bit of each demote header and acknowledge every demote flit
once.

Scan and test mode
------------------

Every flip-flop except the four of the reset synchronizers is a scan
flip-flop. There are 17 chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 15 are on ``clk`` and chain 16 on ``fclk``, and no chain
crosses a clock. The pin tables give the length of each chain in each
outline. The kit's scan flip-flops have only an inverted output, so a chain
inverts once for every flip-flop it passes, and a chain of odd length
delivers its data inverted. ``build/V/scan_chains.txt`` lists the
flip-flops of each chain in outline V.

=============== ============== ===============================================
Mode            ``test_mode``  ``scan_en``
=============== ============== ===============================================
Functional      0              0
Scan            1              1 to shift and 0 to capture
=============== ============== ===============================================

In test mode the reset synchronizers are bypassed, so the tester controls
both resets directly. ``scan_en`` is also the test enable of every clock
gate. The ``shift`` mode leaves ``scan_en`` free, so shift and capture are
both timed at the shift clocks, and the scan ports have 4.0 ns of the
10 ns period outside the block, as the specification's timing budgets
give. In run 2026-12-20-outline-closure the project's scan check shifted
128 bits through every chain of both final netlists. Capture was not
simulated.

Timing at the chip
------------------

The block is hardened flat as one level, so no timing across a hierarchy
inside it arises. At the chip, time the block with its timing models, or
flat with ``dme.v`` and the SPEF of the matching corner.

Parasitics
~~~~~~~~~~

The three SPEF files carry the same parasitics. The kit has one set of
extraction rules, with a single RC model and no minimum or maximum corner,
and each corner's session extracts with it, as the sign-off command does
for its own SS, TT and FF timing. The files differ only in the last digit
of a few values and in the order of some nodes, from extraction in separate
sessions. Two of them can even be byte for byte equal, as the strip's SS
and TT files of release 1.0 were. Do not take them for corner-specific RC.
Every timing model, and every slack in this document, assumes this one
nominal RC at SS, TT and FF alike, with the cells of each corner's library
and the 5% derate of the sign-off. Add your own RC corners at the chip if
its method asks for them.

The clock-to-output arcs of the timing models carry no derate for on-chip
variation, while their setup and hold arcs carry the block's own. Apply the
chip's derates to the clock-to-output arcs as to the chip's own paths.

The models carry no delay arc from ``rst_n`` or ``frst_n``. Each reset has
only a setup check of its rising edge against its own clock. The block's
own constraints treat both resets as asynchronous. They bound each path
from the reset pin with a maximum delay of 833 ps that ignores clock
latency, and drop its hold check, because the synchronizers retime the
release. Time the reset nets of the chip the same way, with a maximum delay
and no hold check.

Every setup, hold, recovery, removal, pulse-width and period check of both
modes passed at SS, TT and FF in both outlines, at 1.2 GHz and again with
the 1.0 GHz grade's period and budgets. The worst slacks in the ``func``
mode were these:

======= ============ ============ ============ ============
Outline Setup at SS  Hold at FF   Setup at SS  Hold at FF
        1.2 GHz (ps) 1.2 GHz (ps) 1.0 GHz (ps) 1.0 GHz (ps)
======= ============ ============ ============ ============
base    +27.3        +11.5        +145.1       +11.5
strip   +23.6        +11.2        +129.7       +11.2
======= ============ ============ ============ ============

The slacks are from the sign-off runs of run 2026-12-22-credit-closure
(``signoff/dme-fast.toml``, and ``signoff/dme.toml`` with timing alone),
timed flat on the extracted parasitics. Paths through the register files
rest on their typical-only timing views and are estimates.
