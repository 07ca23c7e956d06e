Dewberry-DME specification
==========================

Dewberry-DME is the cache-line demote engine that sits beside a server
core's private L2. The chip has 128 cores and one instance of the block per
core. A demote hint from the load-store unit names a line that the core will
not need soon. The block pushes that line to the shared last-level cache
(LLC) while the core keeps a shared copy or none, and so does the core's
self-downgrade ahead of time. L2 write-backs pass through the block on their
way to the core's mesh stop.

The block follows the self-downgrade rules of *The Effects of Granularity and
Adaptivity on Private/Shared Classification for Coherence* (sections 2.1 and
3):

* A dirty line is written through to the LLC.
* A clean line demoted to invalid sends a data-less eviction notice, so the
  LLC's count of sharers stays exact.
* A clean line demoted to shared sends a data-less downgrade notice.

The block is built in ASAP7 and hardened flat, as one level named ``dme``.
It is closed in two outlines of one netlist. The ``base`` outline comes
first. The ``strip`` outline then gives the top 8% of the height to the
trace block to the north.

Release 2.0 is the 1.2 GHz speed grade, timed at the same slow corner (SS,
0.63 V, 100 C) as the 1.0 GHz block of release 1.1. It drops into the place
of that block, because the function is the same cycle for cycle and the
outlines, die, core, pins and register-file places are unchanged. One
layout of each outline serves both grades. The sign-off judges it at
1.2 GHz (``signoff/dme-fast.toml``, runs ``dme-fast-base`` and
``dme-fast-strip``) and again, for timing alone, against the 1.0 GHz limits
(``signoff/dme.toml``). Release 2.1 recovers power in the 1.2 GHz grade
and drops into the place of release 2.0 in the same way. It adds clock
gates on the address and hint registers at the pins (see Clocks), builds
the clock tree without regard to timing (see Clock tree) and swaps SLVT
cells back to LVT after routing (see Timing budgets). Release 2.2 repairs
the egress credits, with the rules of the interface document's sections
*Write-back pass-through* and *Credits*. The mesh stop must return at
least two flit credits, and the L2 may hold up to four write-back credits.
Apart from these rules the ports behave as in release 2.1, and the
outlines, pins and register-file places are unchanged.

The ports, header formats, match rules and registers are specified in the
*Dewberry-DME interface* document, which you need beside this one.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Unit
     - Contents
     - Planned placed cells
   * - intake
     - Hint capture, 512-entry queue in four 128x64 register files (bank
       from pointer bits 8:7), throttle
     - 800
   * - tracker
     - ``ENTRIES`` line addresses (42 bits) and phases in flip-flops,
       match ports for stores, snoops, fills and new hints, allocation
     - 16,000
   * - ingress
     - 641-bit capture, eight SEC-DED (72,64) decoders, corrected-line
       register
     - 7,500
   * - staging
     - 32 lines in fifteen 32x46 register files, 13 for the line and 2 for
       the side word
     - 600
   * - egress
     - Launch pick and register, 640-bit flit select and register, flit and
       write-back credits, acknowledgment decode
     - 3,500
   * - L2 interface
     - Requests and updates west, store and fill hit outputs
     - 1,500
   * - snoop
     - Snoop capture, match, four-deep response queue
     - 1,500
   * - registers
     - AHB-Lite slave on ``fclk``, handshake into ``clk``, control, counters,
       ECC status, interrupt
     - 4,500
   * - other
     - Clock gates, scan, clock tree, repair buffers
     - 12,000

The register files sit behind the wrappers ``dme_rf_128x64`` and
``dme_rf_32x46`` around the kit's ``fakeregfile_128x64`` and
``fakeregfile_32x46``. Both have separate read and write clocks, which are
both tied to ``clk``. The kit gives them a typical Liberty view only (218 ps
from clock to output, 50 ps setup and hold), so their timing carries a 10%
derate and every figure that rests on them is an estimate. Their shipped
simulation models have the wrong ports, so the project has its own in
``sim/``.

Pipelines
---------

Every input is registered at the pins and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Path
     - Stages
     - Bound
   * - Write-back pass-through
     - West pins, I0 capture, I1 corrected line, E0 flit register, east pins
     - 3 cycles (at most 4)
   * - Store match
     - ``lsu_st_addr`` into S0, compare with every entry into S1,
       ``l2_st_hit`` and the egress block from S1
     - One cycle, register to register
   * - Fill match
     - ``lsu_fill_addr`` into F0, compare into F1, ``l2_fill_hit`` from F1
     - One cycle
   * - Demote
     - Hint capture, queue write, queue read into a register, compare and
       allocate, request west, answer into I0 and I1, staging write, pick,
       staging read and launch, E0, east pins
     - Throughput below
   * - Snoop
     - Capture, compare, response queue, staging read, E0
     - One response a snoop

The write-back bound leaves one spare cycle for wire. The placed design
crosses the block in one cycle, so the spare cycle is not used.

The store match is the known hard path. Its hit vector comes from 32
comparators of 42 bits, and in the next cycle it blocks the launch, which
steers the select of 640 flit bits. The launch also compares the S0 store
and snoop addresses with the registered launch address in the same cycle.
The allocation compares a queue read with every entry, so the queue read is
registered first, because the register file alone spends 240 ps of the
cycle with its derate.

Entry life and races
--------------------

An entry goes through REQ, STAGED and SENT, with the cancelled phases
REQ_CANCELLED and CANCEL_PENDING on the way. The *Dewberry-DME interface*
document gives every transition, each match table and the races at the
launch. The rules that close the design review's findings are these.

* The launch entry is picked one cycle ahead into a register. A store or
  snoop in S0 that matches its address, or an S1 hit on it, blocks the
  launch and COMMIT (DR-1).
* The L2 can answer absent, which frees the entry with no message (DR-2).
* A snoop hit on a SENT entry holds the entry until the response has read
  staging, and a clean entry is answered without data (DR-3).
* An entry cancelled in REQ waits for the answer before it sends CANCEL
  (DR-4).
* A generation bit, flipped at each core reset, guards the acknowledgment
  (DR-6).
* COMMIT takes the update port in its launch cycle, and CANCELs wait in
  their entries (DR-10).

Throughput
----------

Sustained demote throughput is ``ENTRIES`` divided by the entry's occupancy,
which the requirements set at 64 cycles for the LLC loop. The occupancy runs
from the allocation cycle to the first cycle in which the entry can be
allocated again. The block's own cycles in it are fixed by the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Owner
     - Cycles
   * - Allocation to request at the pins
     - block
     - 1
   * - Request to answer at the pins
     - L2 (testbench)
     - 8
   * - Answer to flit at the pins (I0, I1 and staging write, pick, launch)
     - block
     - 5
   * - Flit to acknowledgment at the pins
     - LLC (testbench)
     - 48
   * - Acknowledgment to reuse (capture, free)
     - block
     - 2
   * - Entry occupancy
     -
     - 64

With 32 entries that is one line every two cycles, 500 lines in 1,000
cycles. The answer-to-flit latency is odd on purpose. A write-back takes
three cycles from the west pins to the east pins, so when answers take every
other ingress cycle and write-backs fill the rest, their flits fall on
opposite egress cycles and do not delay each other.

The testbench's workload run measures this. It sets ``THROTTLE.GAP`` to 1,
so that allocations are two cycles apart, and prints
``FIGURE demote_per_kcycle``, ``FIGURE tracker_entries`` and
``FIGURE entry_loop_cycles`` over a steady window of at least 12,800 cycles.
Write-backs in that run use at most half the egress slots.

Resets
------

Each clock domain has its own reset, and either can be applied alone.

A core reset (``rst_n``) clears the tracker, the queues and all credits, and
resets the registers and counters. It is applied with the reset of the L2
controller and of the mesh stop's port, which drop their pending snoops with
it. During the reset and until ``lsu_hint_ready`` rises, no core-domain port
takes a transfer and every valid output is low. AHB accesses during a core
reset end with ERROR. The generation bit flips as the reset ends. The three
sides can leave the reset in different cycles, since each credit link waits
for a ready level from the side that counts its credits
(``mesh_credit_ready``, ``mesh_stop_ready`` and ``l2_ready``).

A fabric reset (``frst_n``) resets the AHB slave alone. An access in flight
across the handshake is completed on the core side and discarded on the
fabric side. While the fabric is in reset, the slave takes no transfer.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. All other flip-flops reset synchronously
from the synchronized reset. Only control and valid bits are reset, so a
reset never changes a line, an address or held crossing data that the other
domain may still sample. The synchronized reset also forces the enable of
every clock gate, so registers behind a gate see it. In test mode the
synchronizers are bypassed, so that scan controls the reset.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 24 18 46

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Loads
   * - ``clk``
     - 0.833 ns (1.0 ns in the 1.0 GHz grade, 10 ns in shift)
     - 30 ps, 10 ps
     - About 7,000 flip-flops and the 19 register files
   * - ``fclk``
     - 2.5 ns (10 ns in shift)
     - 75 ps, 10 ps
     - The AHB slave's fabric side

``clk`` enters at the south centre. Its tree drives the flip-flops and the
register files' clock pins from one register tree, with no separate macro
tree. The west and east port registers hang on balanced branches, because
port delays count from the mean clock arrival and registers on port paths
must lie within 30 ps of it. Clock gates with a test enable sit at the root
of every wide register group: the ingress line, the corrected line, the flit
register, each tracker entry, the snoop queue and the counters. ``fclk``
drives a small tree for the AHB slave.

Since release 2.1, clock gates also hold the store, fill and snoop address
registers and the hint capture register, which load only in a cycle with
their valid pin high, and the control, throttle and error position
registers, which load only on a register write or a reported error. The
neighbours may change an address or hint in every cycle whether it is valid
or not, and before the gates those registers, and the match logic of every
entry behind them, switched with it. Every reader of these registers is
qualified by the valid bit, so the gates change nothing at the ports. Each
gate's enable also takes the synchronized core reset, as every gate's does.

The enables of the gates behind valid pins (``l2_in_valid`` since release
1.0, and ``lsu_st_valid``, ``lsu_fill_valid``, ``lsu_hint_valid`` and
``mesh_snp_valid``) come straight from the pins, so those port paths end at
a clock gate and not at a register. A clock gate's clock comes 26 to
115 ps before the registers' mean arrival at SS, and the rule that
registers on port paths lie within 30 ps of the mean does not cover it.
The sign-off times these enables as clock gating checks. In release 2.2
they keep at least 59.6 ps of setup at SS
(``runs/2026-12-22-credit-closure.rst``).

Clock tree
~~~~~~~~~~

The tree is built the same way in both outlines, without regard to the data
paths, from a BUFx16f root at the south centre, and of LVT buffers only.
Left to choose, the builder took SLVT buffers in the base and LVT buffers
in the strip, which put the outlines' insertion delays 22 ps apart and the
base's leakage over 60 uW at TT. Each leaf takes as many
registers as its buffer drives within the 50 ps slew aim at SS, at most 64.
At 0.25 to 0.29 registers per um2 (100 to 115 in a 20 um square) that is
about 16 registers over some 40 um. Built for timing, the tree gave the
registers of late paths leaves of their own so that it could spend skew on
them, which in release 2.0 halved the base's leaves and added two levels
(see ``runs/2026-12-21-power-baseline.rst``). The tree builder copies a
clock gate where its registers lie apart, as those of a tracker entry do, so
that each copy drives one leaf near its registers rather than a subtree of
its own. A fixed leaf size or span given to the builder split the leaves
into four to nine registers and added buffers, so none is given.

The plan keeps none of the skew that the timing-driven tree spent on late
paths. With all of release 2.1's changes, the base's worst setup slack at
SS fell from +32.9 to +16.6 ps and the strip's from +23.2 to +19.0 ps,
both above the +10 ps that the release keeps (run
``2026-12-21-power-closure``). The layouts of release 2.2 give +27.3 and
+23.6 ps (run ``2026-12-22-credit-closure``).

The two clocks are asynchronous. Each crossing is a four-phase request and
acknowledge handshake through two-flop synchronizers, and the held address,
write data and read data are qualified by it. The core reset state and the
interrupt cross into ``fclk`` through synchronizers, and the interrupt is
registered in ``fclk`` before the pin. Every crossing and asynchronous input
(the two resets) is bounded by ``set_max_delay`` of 833 ps, one period of the
faster clock, in both grades. It was 1.0 ns before release 2.0.

Timing budgets
--------------

Port delays are the specification's and count from the mean clock arrival at
the registers. The internal budget is what is left of the period after the
outside delay and the setup uncertainty. The table gives the budgets of the
1.2 GHz grade, for which the layouts are built.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Ports
     - Clock
     - Outside delay
     - Inside budget
   * - ``l2_*`` (west)
     - ``clk``
     - 333 ps
     - 470 ps
   * - ``lsu_*`` (west)
     - ``clk``
     - 458 ps
     - 345 ps
   * - ``mesh_*`` (east)
     - ``clk``
     - 375 ps
     - 428 ps
   * - ``ahb_*``, ``irq`` (north)
     - ``fclk``
     - 1.1 ns
     - 1.325 ns
   * - ``scan_*`` of chains 0 to 15 (south, functional mode)
     - ``clk``
     - 416 ps
     - 387 ps
   * - ``scan_*`` (south, shift)
     - both, 10 ns
     - 4.0 ns
     - 5.97 ns on ``clk``, 5.925 ns on ``fclk``

Each core-clock budget keeps the share of the period that it had at
1.0 GHz: 40% for the L2 controller, 55% for the load-store unit and 45% for
the mesh stop, in and out. In functional mode the scan ports of the ``clk``
chains get half a core period, and those of the ``fclk`` chain half an
``fclk`` period (1.25 ns). The ``fclk`` budgets and scan shift are the same
in both grades.

The 1.0 GHz grade keeps the budgets of release 1.1: 400, 550 and 450 ps
outside, which leave 570, 420 and 520 ps inside, and 500 ps on the scan
ports of the ``clk`` chains in functional mode. ``constraints/dme_func.sdc``
takes the grade from the environment variable ``DME_GRADE``. The default is
``1.2``. With ``1.0``, the sign-off judges the same layouts against the
1.0 GHz limits (``signoff/dme.toml``, ``make signoff-slow-grade``). Any
other value stops the constraints with an error.

The inside budget pays for the setup time or clock-to-output of the port
register, the port buffer and the wire to the edge. The slow corner is SS at
0.63 V and 100 C. Setup is checked there and hold at SS and FF, with 5%
on-chip variation on cells and nets, early and late, and 10% on the register
files. Cells are LVT, with SLVT where timing needs it, and SLVT stays at or
below 32% of cells.

Repair swaps cells to SLVT while their paths are short and does not swap
them back once the period is met. The recovery stage of the layout, on the
routed and repaired design, swaps each SLVT cell back to LVT when every
path through it keeps more than 20 ps of setup slack in every mode and
corner after the swap, or the design's own worst slack less 0.5 ps where
that is lower. It takes the cells of most slack first, in passes above 150,
100, 70, 45 and 20 ps, times the design after each pass, and takes back the
swaps on paths that fell below the floor. The clock tree, the clock gates,
the spares and fixed cells are left alone. A swap keeps the cell's outline
and pins, so the wires stay as they are. Hold can only gain, and a swap
whose net breaks a slew or load limit is taken back.

Scan
----

Every flip-flop except the reset synchronizers' becomes a scan flip-flop
after the floorplan. The chains are stitched by location after the first
global placement: 16 chains on ``clk`` and one on ``fclk``, from
``scan_in[i]`` to ``scan_out[i]``, with no chain crossing a clock and none
ending on a synchronizer's first stage. Once the clock tree is built, each
chain is ordered again so that it visits the flops of one leaf clock net
after another, keeping its ports and its last flop. A link between leaves
or clock gates sees up to 120 ps of skew in shift, and in the resized base
such links fell from 2,739 to 894 and their hold cells from 1,491 to 471. The kit's scan flip-flops have only
an inverted output, so a chain inverts at every stage it passes. The clock
gates' test enable is ``scan_en``. In ``func``, ``scan_en`` and
``test_mode`` are held at 0. In ``shift``, ``test_mode`` is held at 1 and
``scan_en`` is left free and timed as a scan port, so that its tree and the
shift paths through the clock gates are timed and repaired for hold.

Spare cells
-----------

Spare cells let a late functional change be made in metal alone. Release
1.1 made its change, ``CTRL.PROT_IRQ_EN``, on them
(see `Metal-only change`_). That change is now part of the RTL, so since
release 2.0 all groups of each outline are unused, and they stay in both
outlines for the next metal-only change. Each outline has 48 groups.

The spares are placed in groups after the first global placement, before
the chains are stitched, and every later stage leaves them alone: they are
fixed in place, and all but the flops may not be touched by repair. The
flops are freed only while the clock tree is built and the chains are
ordered, since the tree builder stops on a flop that may not be touched,
and are held again after that.

Each group holds 14 spares and one tie cell.

========================== ===== ==============================================
Cell                       Count Use
========================== ===== ==============================================
``INVx2``                  2     inverter, or a mux with an AND-OR gate
``BUFx2``                  2     buffer, also for hold or a long wire
``NAND2x1``, ``NOR2x1``    2 + 2 two-input gates
``AO21x1``, ``AO22x1``     1 + 1 AND-OR
``OA21x2``, ``OA22x2``     1 + 1 OR-AND, also an AND2 with one input tied
``SDFHx1``                 2     scan flip-flop, on a ``clk`` leaf
``TIELOx1``                1     ties every input of the group low
========================== ===== ==============================================

The kit has no two-input mux, so an AO22 and an inverter stand in for one.
All cells are LVT. Every input is tied low through the group's tie cell,
and no output is connected, except that each spare flop is stitched into
its chain like any other flop, so that a flop taken by a change stays
scanned. Its clock pin is on the clock net before the tree is built, so
the tree gives it a leaf of ``clk``. One flop in each of the two groups
nearest the fabric registers is on ``fclk`` instead, and sits in the
``fclk`` chain.

The groups follow the registers. Lloyd's k-means over the placed flops,
from a farthest-point start, puts the group centres where the registers
are dense, so the tracker and the ingress get more groups than the north
band. The count is the larger of two figures: the groups needed to keep
every register within 18 um of a centre, and the groups needed for spares
of 2.4% of the cells at global placement, which is about 2% of the final
cells once repair and the clock tree have added theirs, and at least the
48 groups of release 2.0, so that a change planned on it finds as many. 18 um to the
centre leaves every register within about 20 um of the nearest spare, as
a straight line to a spare of any kind. Each group has one gate of each
AND-OR and OR-AND kind, so a change that needs two of a kind takes the
second from a neighbouring group, and its wire is longer. The change of
release 1.1 took no spare farther than 13.4 um from its loads, and its
new paths kept over 300 ps of setup slack. The
cells of a group are put in the free sites nearest the centre, one site
apart.

=========================================== ============ ============
Figure                                      Base         Strip
=========================================== ============ ============
Groups                                      47           47
Spare cells                                 658          658
Tie cells                                   47           47
Area of spares and ties (um2)               87.0         87.0
Spare cells in the final cells              1.9%         2.0%
Worst register distance to a spare (um)     15.1         15.0
``fclk`` spare flops                        2            2
=========================================== ============ ============

The spares count in the utilization. ``make check-spares`` lists every
spare with its place and state, and fails if a spare drives a net (for a
flop, a net beyond its scan chain), has an input off its tie cell or is no
longer fixed, so with no change on the layouts no spare may be in use.
Both equivalence checks pass with the spares in the netlist. An unused
spare reaches no output or register in functional mode, since a spare flop
feeds only the next scan input, which ``scan_en`` at 0 deselects, so the
proofs have nothing in it to compare. A spare flop that ends a chain drives that
chain's ``scan_out`` buffer instead, as ``spare_g43_flop0`` does for the
``fclk`` chain of the strip. The scan outputs are not compared in
functional mode, so equivalence holds, but a change that uses such a flop
shows its value on that ``scan_out`` pin in functional mode too.

Floorplan
---------

The block is a rectangle 116.100 um wide and 160.650 um tall, 1.38 times
taller than wide. The line runs from west to east in horizontal slices. It
enters on the west edge, is captured and corrected in the ingress, is
written to the staging macros in the middle of the lower band and leaves
from the flit register on the east edge at the height at which it came in.
The intake queue sits in the upper west corner next to the hint pins, and
the tracker, the L2 interface and the snoop unit take the west half below
it. The registers sit under the north pins. The top 12.96 um holds no
macro and no west or east pin, so that the strip outline can give it away.

All lengths are in microns, and all coordinates count from the lower left
corner of the die.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

Utilization counts cells, taps and macros over the core, after routing.
The outline is sized from the routed area of the frozen RTL in the first
closed outline (run ``2026-12-20-frozen-signoff``), where the clock tree,
hold and setup repair and the port buffers had added 525 um2 since global
placement, and about 750 um2 since synthesis.

===================================================== ===========
Item                                                  Area (um2)
===================================================== ===========
Routed cells, taps and macros                           7,340
Core at 42%                                            17,476
===================================================== ===========

A core of 17,476 um2 at 1.4 times its width is 111.7 um wide.
``flow/outline.tcl`` rounds it to 111.780 um (1,035 steps of 0.108 um, a
multiple of both the site width and the M1 and M3 pitch) and 156.330 um
(579 rows of 0.270 um), and it sits 2.160 um inside the die on each side
(8 rows, 20 steps of 0.108 um), which gives the die of 116.100 by
160.650 um (18,651.47 um2). Rows are ASAP7 rows of 2,070 sites of 0.054 by
0.270 um. Routing tracks take the pitch of each layer from the technology
LEF, with the first track half a minimum width from the origin, and M2 has
six tracks inside each row and one on its rail.

The plan's estimate was 48,000 placed cells in about 125 by 175 um. The
first synthesis gave 24,519 cells at 32 entries, 21,124 at 24 and 17,598 at
16, about 430 cells an entry, so no size from 16 to 32 comes near 48,000.
``ENTRIES`` stays at 32, which the throughput needs, and the planned size is
corrected to about 33,000 placed cells after the clock tree and repair, in
the outline above.

================================== ============ ============
Figure                             Base         Strip
================================== ============ ============
Die (um)                           116.100 x    116.100 x
                                   160.650      147.690
Core (um)                          111.780 x    111.780 x
                                   156.330      143.370
Rows                               579          531
Utilization after global placement 39.4%        42.9%
Utilization after placement repair 40.1%        43.6%
Utilization after routing          41.8%        45.8%
================================== ============ ============

With the spare cells of release 1.1 the routed utilization is 42.7% in
the base and 46.2% in the strip (run ``2026-12-21-release-1.1``). The
table's figures are from ``make final`` at eight threads on commit
``2d9e9a6`` (``runs/2026-12-20-outline-closure.rst``).

The 1.2 GHz grade keeps these outlines, so the outline, not a utilization
target, bounds it. Its routed utilization is 43.4% in the base and 47.5% in
the strip in release 2.2 (run ``2026-12-22-credit-closure``), against 43.4%
and 46.9% in release 2.0. The utilization check of
the routed design reports each outline's figure beside release 1.1's and
fails only on a core that is not the outline's own or is full. The
floorplan check in CI still judges the placed design against the target of
42% in the base and 45.8% in the strip (42% scaled by the loss of core
height), less the 525 um2 that layout adds after global placement (39.0%
and 42.5%), within 2 points.

Pin plan
~~~~~~~~

West and east pins alternate between M4 and M6 on the routing tracks of
their layer, and north and south pins are on M5. Every pin is a stub of
0.200 um into the die, as wide as its layer. Side pins avoid the M6 tracks
under the straps of the power grid.

======= ===== ======================================= ================== ============
Edge    Pins  Ports                                   Span (um)          Pitch (um)
======= ===== ======================================= ================== ============
West    640   ``l2_in_hdr``, ``l2_in_line``           y 2.700 to 80.263  0.121
West    246   ``l2_in_valid``, ``l2_wb_credit``,      y 80.263 to        0.121
              ``l2_req_*``, ``l2_upd_*``, hits,       110.076
              ``l2_snp_*``, ``l2_ready``,
              ``lsu_*`` (hints last)
East    640   ``mesh_tx_flit``                        y 2.700 to 80.263  0.121
East    69    ``mesh_tx_valid``, ``mesh_tx_credit``,  y 80.263 to        0.432
              ``mesh_credit_ready``, ``mesh_snp_*``,  110.076
              ``mesh_stop_ready``, ``mesh_ack*``
North   83    ``ahb_*``, ``irq``                      x 29.025 to 87.075 0.699
South   40    clocks, resets, scan                    x 4.644 to 111.456
======= ===== ======================================= ================== ============

The west and east bands are set by the intake macros. The control band ends
0.9 um below them, and the west edge's 886 pins share one pitch from 2.7 um
up to there, so the line band takes 640/886 of the height.
The *Dewberry-DME pin tables* document lists every pin of both outlines.

The line band holds the flit in bit order from the bottom. Flit bit f
enters on ``l2_in_hdr[f]`` (f below 64) or ``l2_in_line[f-64]`` and leaves on
``mesh_tx_flit[f]`` at the same height and on the same layer, so each
SEC-DED granule (line bits 72g to 72g+71) forms a slice 8.7 um tall and the
pass-through runs straight across. The header slice at the bottom is
7.75 um tall. The west control pins sit above the line band with the hint
pins at the top, right below the intake macros. All west and east pins stay
below 110.1 um, well under 0.80 of the base height (128.520 um) and under
the top tenth of the strip outline (132.921 um).

``clk`` enters at the south centre (x 58.050), with ``fclk`` 1.06 um east of
it and the resets, ``scan_en`` and ``test_mode`` within 3.3 um. The south
edge is cut into sixteen equal strips, and ``scan_in[i]`` and ``scan_out[i]``
stand under the left and right halves of strip i. The ``fclk`` chain has its
pins 4.3 and 5.4 um east of the centre.

Macro plan
~~~~~~~~~~

The fifteen staging macros stand in three columns of five, in the bit order
of the flit from the bottom. Each row holds three consecutive macros from
west to east. The bottom row holds line bits 0 to 45 and the two macros of
the side word, which holds the demote header, at its east end. All staging
macros are mirrored (MY), so their pins face east, where the read data
leaves for the flit register. The write data comes from the west and crosses
its macro on M6 or in the channel below it.

The four intake macros stand in one row in the upper west corner, right
above the hint pins and below the macro limit. They face each other in pairs
(MY and R0) across a channel that holds their pins. The plan had placed them
between the ingress and the staging columns, but in the smaller outline
there they overflowed global routing (1,394 tracks low, 126 high, against 26
in the corner).

================ ============ ============================ ==========
Macros           Orientation  Lower left corners (um)      Top (um)
================ ============ ============================ ==========
Staging columns  MY           x 54.540, 68.620, 82.700     129.024
Staging rows                  y 4.320, 31.296, 58.272,
                              85.248, 112.224
Intake           MY, R0, MY,  x 2.160, 16.240, 24.600,     144.576
                 R0           38.680 at y 110.976
================ ============ ============================ ==========

``flow/settings.tcl`` derives these places from the outline. The intake row
is the highest on the M4 tracks below the macro limit. The first staging
column keeps the share of the core width west of it that it had in the
first closed outline (46.9%), rounded to the same phase of the M5 straps,
and the row pitch is 17.3% of the core height. The rows were 15.2% apart in
the first outline, and at that pitch the crossings over the macros
overflowed M6 at the macros' edges (``runs/2026-12-20-outline-closure.rst``).

Every macro lies below 0.90 of the base height (144.585 um), so the strip
outline keeps the same macro placement. Macro y coordinates are multiples of
0.048 um, which puts the macro pins on the M4 tracks. Rows are cut 1.08 um
beside and 0.54 um above and below each macro.

Channels
~~~~~~~~

================================ ========== =====================================
Channel                          Width (um) Use
================================ ========== =====================================
Between staging rows             10.176     Soft blockage, M2 and M4 across the
                                            column
Between staging columns          8.000      Macro pins, cells in 5.8 um row
                                            pieces
Between intake macros that face  5.720      Macro pins
Intake row to first column       7.500      Halos and cells
================================ ========== =====================================

Row pieces shorter than 14 um beside the macros are kept and get a tap at
each end, so every cell lies within 25 um of a tap in its own row (30 um
allowed).

M6 budget
~~~~~~~~~

Over a staging macro only M6 runs east to west, because M4 is obstructed and
M5 and M7 run north to south. Each macro row of a column is crossed by the
corrected line on its way to the flit register (138 bits a row) and by the
read data of the columns to its west (46 bits a macro), which makes about
1,100 to 1,300 crossings a column. The five macros of a column are 84 um
tall and have 1,312 M6 tracks, of which 92% are clear of the grid's M6
straps. The 10 um channels between rows add M2 and M4 tracks across the
column.

M6 use over the macros is the share of clear M6 tracks, gcell by gcell, that
carry a global route. The first closed outline held back 45% of the M6
capacity over the macros to push crossings into the channels, and global
routing then overflowed at the macros' edges. Holding back more capacity
there only moves the overflow, because every write data bit crosses its own
macro and every read data bit the columns east of its own. Global routing
now holds back the same share of M6 over the macros as elsewhere.

Power grid
~~~~~~~~~~

============= ========== ========== ============ ========================
Layer         Width (um) Pair pitch Offset (um)  Extent
                         (um)
============= ========== ========== ============ ========================
M1 and M2     0.018      rails      rows         Every row
M5            0.312      5.400      0.594        Whole core, over macros
M5, between   0.312      5.400      3.294 plus   Nine pairs from x 48.654,
                                    5.400 n      across the staging columns
M6            0.288      10.800     2.700        Whole core, over macros
M7            0.288      2.700      2.700        Whole core
M8 (pins)     1.600      5.400      4.000        25 pairs, below 139.26
============= ========== ========== ============ ========================

Pitches are for a VDD and VSS pair, with VSS half a pitch above or right of
VDD, and offsets count from the lower left corner of the core to the centre
of the first VDD strap. The macros' supply pins are M4 stripes, which the M5
straps reach through M4 to M5 vias. The register files draw most of the
current and only M5 reaches them, so across the staging columns M5 and M7
run at a quarter of the M6 pitch and every staging macro gets two or three
straps of each rail. West of the columns, where only standard cells draw
current, every other M5 pair is left out, which gives the tracker's match
logic vertical tracks back (its drop was 0.6% in the frozen-RTL run). M6
keeps its pitch because the side pins are placed clear of its straps. The
M5 offset keeps every strap that crosses a staging macro on its M4 stripes,
since a strap that overhangs the stripes' ends at a macro edge gets no
vias. The rail vias up to M5 take at most two cuts across a strap, which
keeps their M3 pads narrow under the wide M5 straps. M6 to M7 vias take a cut pitch of 0.340
by 0.080 um and M7 to M8 vias 0.080 um, which keeps the 45 nm cut spacing of
the rule deck. M8 and M9 get the resistance of the kit's extraction rules,
since the platform gives them none. Signals stop at M7.

The M8 straps are the block's supply pins. They lie only below 0.90 of the
base height, counted from the bottom of the core, so the strip outline keeps
every one of them and its pin diff shows no supply change. The top band is
fed through M5, M6 and M7 from the top M8 pair.

The static IR drop may take 3% of the supply on each rail. Because the drops
of the levels add, the budget is shared between the block, from its M8 pins
to the cells, and the chip's M9 grid and bumps above it. The register
files' assumed power scales with the clock, because it is mostly switching.
It is 2.4 mW for each 32x46 macro and 3.6 mW for each 128x64 macro at
1.2 GHz, against 2 and 3 mW at 1.0 GHz. The plan of release 1.0 took the
1.0 GHz figures and about 11 mW for the logic (an estimate at the typical
corner with 10% activity before the clock tree), which gave each rail
about 76 mA. The sign-off run measures the block's drop from the feed
points where the chip's M9 grid crosses the M8 straps. At 1.2 GHz in
release 2.2 the workload draws 192.6 mW at TT in the base and 193.0 mW in
the strip, and the worst drop is 2.58% on VSS (run
``2026-12-22-credit-closure``).

Strip outline
-------------

The strip outline keeps the netlist, the macros and the west, east and south
pins. The die loses its top 48 rows (12.96 um, 8.07% of the height), so it
is 147.690 um tall. The north pins move down with the edge by 12.96 um, in
the same order and at the same x. The core keeps its margin, so it loses the
same 48 rows. Cells, scan chains, the tree and the routes are made again.

When you compare the pins of the final strip outline with those of the
final base, the diff lists 83 moved pins, all on the north edge, each
straight down by 12.96 um, and no change on the west, east or south edges
or to the supply pins. ``make handoff`` of the strip writes this diff
(``build/strip/handoff/pin_diff.txt``). Since release 2.0, the sign-off run
of each outline (``dme-fast-base``, ``dme-fast-strip``) holds its outline,
pins and pin order with its frozen check to release 1.1's layout of the same
outline (``signoff/pins/dme-base-1.1.def`` and
``signoff/pins/dme-strip-1.1.def``).

Protocol models
---------------

The demote protocol and the tracker's pipeline were checked in two Murphi
models before the tracker's RTL was trusted. ``make model`` builds and runs
both, outside CI, and fails on any violated invariant, deadlock, unexpected
message or a run over five minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Model
     - Covers
     - Leaves out
   * - Messages (``models/dme_messages.m``)
     - The L2 (M, S or I per line, demote-pending, one store waiting, miss
       and fill states), this block's entries in all six phases with the
       generation, and the LLC (sharer record, data up to date, snoop
       collection). Stores, loads and fills with the retry after a fill
       hit, write-backs, repeated hints, invalidating snoops, and a core
       reset with acknowledgments in flight. Two entries and two lines.
     - No E state, so no DOWNGRADE. Other cores only as snoops. One miss
       and one snoop outstanding. No queue, throttle, enable, credits or
       ECC. A core reset only with nothing in flight to the LLC.
   * - Pipeline (``models/dme_pipeline.m``)
     - Cycle by cycle: S0 and S1 for stores and snoops, I0 and I1 for
       answers, the acknowledgment stage, the pick and launch register
       with its S0 and S1 blocks, the update port (COMMIT first, CANCEL
       lowest tag first), the ordered snoop response queue ahead of
       launches, flit credits, the generation and core reset. Two entries
       and two lines.
     - No line data. One flit credit and two snoop credits. A credit is
       usable one cycle after its return. No write-back grants, so no flit
       credit is ever held for the L2. No intake queue and no ready delay
       after reset.

Each checks ownership (the LLC's record of the core agrees with the L2 once
messages have landed), data (a write-through carries the latest line, and a
response reads a slot that still holds its line), order (CANCEL after its
answer, never a store hit together with COMMIT, a tag reused only after its
CANCEL) and progress (every entry frees and every snoop gets exactly one
response). The message model explores about 6.0 million states in 214 s,
and the pipeline model 0.59 million in 267 s, each on two threads.

What the models found is now part of the *Dewberry-DME interface* document.

* Two snoop hits on one SENT entry, with the acknowledgment between their
  responses, freed the slot under the second response when one
  snoop-pending bit was kept. The entry now stays snoop-pending until the
  last queued response has read staging.
* With the S0 compare against the launch address removed, a store got a
  hit in the same cycle as COMMIT (DR-1). With CANCEL sent as soon as a
  store hit an entry in REQ, CANCEL reached the L2 ahead of the request's
  answer (DR-4). Both guards stay.
* A core reset clears the tracker while demote flits may still be on the
  mesh. A snoop or a new miss for such a line then finds no entry, and two
  resets close together let an old acknowledgment match the one-bit
  generation again. The specification therefore asks the neighbors to keep
  two core resets further apart than the LLC's longest acknowledgment
  latency, and the L2 to send no miss to the LLC until that time has
  passed after a reset.
* The message model passes each snoop to the L2 through this block, in
  order with the updates. The first RTL had no such path, so the L2 could
  look up a snoop out of order with the block's match and COMMIT (DR-13).
  ``l2_snp_valid``, ``l2_snp_hit`` and ``l2_snp_id`` now carry each
  snoop's result west, and the L2 looks up the snoop when it takes them.
* The models needed the L2 to take a store result before a request of the
  same cycle, the mesh to keep this block's flits for one line in order,
  and the LLC to keep its fills and acknowledgments to one core in order.
  The interface document lists these as expectations of the neighbors.

Each of these sequences is a directed test of the testbench.

Verification
------------

The testbench (``tb/``) is written from the *Dewberry-DME interface*
document by someone who did not write the RTL. Its reference model predicts
the block's outputs transaction by transaction, checks every cycle that the
interface fixes, and checks the invariants where the order is free. Each run
has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - ``workload``
     - Sustained demotes at ``THROTTLE.GAP`` 1 with write-backs in the free
       ingress cycles. Prints the throughput figures and gives the activity
       for power.
   * - ``reset_core``
     - Core reset alone in mid-traffic, acknowledgments of the old
       generation after it, AHB accesses during it, and a transfer in the
       first cycle after it (DR-6, DR-8).
   * - ``reset_fabric``
     - Fabric reset alone during AHB accesses, at several times after a
       write's data have been held, and the first access after it (DR-8,
       DR-16).
   * - ``ecc``
     - Single, double and check-bit errors in write-backs and demote data,
       poison, ``ECC_STATUS``, the counters and ``irq``.
   * - ``races``
     - Stores, snoops and fills against every phase, in S0 and S1 of the
       launch cycle and at every offset around the pick, snoop hits on
       clean and dirty SENT entries with the L2 model looking up each snoop
       on its result, a store right after the request with a slow answer,
       and a store hit, a snoop hit and a launch in one cycle (DR-1, DR-3,
       DR-4, DR-10, DR-12, DR-13).
   * - ``hints``
     - Duplicates back to back and far apart, a hint after a write-back,
       absent answers with and without a store cancel in REQ and every line
       of one set hinted twice, the queue full, every entry busy, and
       ``DEMOTE_EN`` and ``THROTTLE`` changed under traffic (DR-2, DR-14).
   * - ``credits``
     - Flit and snoop credits withheld and returned late, an acknowledgment
       around a snoop in S0, two snoop responses held back across the
       acknowledgment before the tag is reused, and the block, the L2 and
       the mesh stop leaving a core reset in each order (DR-3, DR-15,
       DR-17).
   * - ``credit_floor``
     - A mesh stop that returns two flit credits and an L2 that keeps every
       grant. The block must grant one credit and keep the other for flits.
       A demote's write-through and its COMMIT leave five cycles after the
       dirty answer, and a snoop of another line gets SNP_MISS four cycles
       after it and gives its snoop credit back in the next cycle.
   * - ``wb_rate``
     - Write-backs in every cycle in which the L2 holds a grant, with each
       flit credit returned one to three cycles after its flit. The run
       fails below 0.95 write-backs a cycle over 3,500 cycles and prints the
       rate it measured.
   * - ``grant_starve``
     - A mesh stop that returns two flit credits, each three cycles after
       its flit, a snoop of an idle line every two cycles as the snoop
       credits allow, and an L2 that sends a write-back in every cycle in
       which it holds a grant. Once a write-back has been captured, flits
       wait until both credits are back, so grants must come at most nine
       cycles apart. Over 3,000 cycles the run fails below 332 grants, and
       every snoop must get its response and its snoop credit back. It
       prints the grant and write-back rates.
   * - ``port_reset``
     - ``l2_ready``, ``mesh_stop_ready`` or both low for 1 to 8 cycles in
       mid-traffic, 1 to 5 cycles after a write-back or a snoop, with the
       neighbour's credit count restarting at the fall. Every credit must
       come back, none twice, and all lines must complete.
   * - ``registers``
     - Every register's reset value, access type, W1C bits, wrong sizes and
       unlisted offsets.
   * - ``prot_irq``
     - ``CTRL.PROT_IRQ_EN``: bit 3 read back and cleared by a core reset,
       both ``PROT_ERR`` bits set with the enable clear and ``irq`` low, the
       enable set and cleared with the bits set, each bit alone raising
       ``irq`` and a write of 1 clearing it, a write of 1 that meets a new
       error of that bit in the same core cycle or one cycle after it, and
       the ECC terms left off by bit 3. Each edge of ``irq`` is timed in
       ``fclk`` cycles from the ``clk`` edge that caused it. It runs only
       with a core period of 1.0 ns (see below).
   * - ``random`` (three seeds)
     - Mixed traffic of every kind against the reference model.

The sign-off's bench runs the testbench twelve times, the most that the
sign-off allows, with the tests and arguments that ``design.json`` lists.
A run can name several tests, which then run one after another.

=== ========================================================= ===========
Run Arguments in ``design.json``                              Core period
=== ========================================================= ===========
1   ``+test=workload``                                        0.833 ns
2   ``+test=reset_core``                                      0.833 ns
3   ``+test=reset_fabric``                                    0.833 ns
4   ``+test=ecc``                                             0.833 ns
5   ``+test=races``                                           0.833 ns
6   ``+test=hints,credits,credit_floor,wb_rate,grant_starve`` 0.833 ns
7   ``+test=registers``                                       0.833 ns
8   ``+test=prot_irq +period_ns=1.0``                         1.0 ns
9   ``+test=port_reset``                                      0.833 ns
10  ``+test=random +seed=1``                                  0.833 ns
11  ``+test=random +seed=2``                                  0.833 ns
12  ``+test=random +seed=3``                                  0.833 ns
=== ========================================================= ===========

The sign-off adds ``+period_ns=0.833``, the period of ``clk`` in
``design.json``, to every run, and ``make fourstate`` adds the same period
last to each of its runs. The bench takes the first ``+period_ns`` that it
finds. The ``prot_irq`` test aligns the edges of ``clk`` and ``fclk`` at 1.0
and 2.5 ns to hit its W1C windows, and refuses any other core period, so its
run names 1.0 ns ahead of the sign-off's argument and runs at 1.0 ns, while
every other run runs at 0.833 ns. Sharing the run of ``prot_irq`` would
run ``registers`` at 1.0 ns too, so ``registers`` runs alone at 0.833 ns,
and ``hints``, ``credits``, ``credit_floor``, ``wb_rate`` and
``grant_starve`` share a run to keep the count at twelve.

An assertion in every run checks that each write-back leaves the east pins
at most four cycles after it reached the west pins, and the reference model
checks the exact three. The reference model also checks in every run that
at most four write-back grants are unused and that no grant takes the last
free flit credit, counted in the cycle in which the block decides it. It
rebuilds the block's flit credits and unused grants at each decision, and
checks that a grant is made exactly when two flit credits are free, fewer
than four grants are unused and ``l2_ready`` permits grants. While the L2
holds no grant and fewer than two flit credits are free, a snoop response
or demote must wait for the grant, and at any other time one with a free
credit must leave.

The four-state reset check (``tests/xcheck/dme_xcheck_tb.sv``) resets the
block from an unknown state and checks that no valid, ready, hit, credit,
response or interrupt output is unknown after the reset.

``make dropin`` compares the RTL with an earlier release's. It renames the
modules of that release's RTL (``DROPIN_REF``, by default release 2.0's
commit ``2b4bce4``), runs both copies side by side on the same random
inputs with the valid bits mostly low and the data changing while they are
low, through core, fabric and joint resets, and compares every output bit
at every ``clk`` and ``fclk`` edge. Both copies start with every register
at zero. Release 2.1 passed it against release 2.0. Release 2.2 changes the
credit rules, so against release 2.1 (``DROPIN_REF=e1a2b24``) it stops at
core cycle 19 of seed 1, where ``l2_wb_credit`` is low in release 2.2 and
high in release 2.1: release 2.1 granted a write-back credit from the
first returned flit credit, and release 2.2 waits for a second.

Coverage counts every run together: 100% of lines and 227 of 228
branches (99.6%). The branch not reached is the hold arm of the ECC error
position registers, whose clock gate gives them an edge only in a cycle
with an error or the reset. The runs of release 2.1 reached it, and which
run did so was not traced. The only point left out is the default arm of
the AHB slave's state, which no input reaches, since its six states take
six of eight codes. Mutation catches 29
of 30 mutants in all modules and 19 of 20 in control logic, with one more
proved equivalent.

Known gaps
~~~~~~~~~~

The testbench is weak in these places, so do not rely on it there.

* The L2 model applies a store to its line state when the store is
  presented, not when it takes the store result, so the check of
  ``l2_snp_hit`` against the L2 covers only its demote-pending mark.
* That every snoop gets at least one answer with data, where one is due,
  is asserted only in the directed snoop sweeps of ``races``. That none
  gets two is checked in every run.
* The fabric reset sweep checks that the register ends with the written or
  the old value, and does not report which offsets gave which.
* The egress generation bit has no reset, so that it keeps its value over
  a core reset. In a four-state simulation it stays unknown from power-up,
  and every testbench run fails at its first demote (``flit header
  unknown``), then with ``request of tag N while lower tag 0 was free``,
  because the unknown acknowledgment compare holds entry 0 in SENT.
  ``make fourstate`` gives the bit a power-up value from the testbench side
  only, and all twelve runs pass with 0 and with 1. The sign-off runs the
  testbench in two states, and the four-state reset check passes.

  In the chip the bit powers up as 0 or 1 and flips as the first core
  reset ends. Either value is safe, because the block drops only
  acknowledgments of the other generation, and at power-up the LLC owes
  this core none: no demote flit has left the block, and the LLC only
  echoes the generation of a flit that it has received. This holds only if
  the LLC keeps no outstanding demote of this core across the core's power
  cycle. If the core powers up again while the LLC runs on, the LLC must
  first acknowledge the core's last demote flits, as for two close core
  resets (*Dewberry-DME interface*, What the block expects of its
  neighbors). Otherwise an old acknowledgment matches the power-up value
  with a chance of one half, and either retires a new entry of the same
  tag early or sets ``PROT_ERR.ACK``.
* The ``prot_irq`` run finds the core cycle that carries out an access
  from reads that start at a given phase of ``fclk`` against ``clk``, and
  takes a write that starts at that phase to be carried out in the same
  cycle, which the interface document does not state. The bench's clocks
  give only two such phases, so ``irq`` is timed only there, where its
  edges come 2.45 to 2.85 ``fclk`` cycles after the change, against the
  bound of four. The run needs a core period of 1.0 ns, so these edges are
  not timed at 0.833 ns, the period of the 1.2 GHz grade.
* A write of 1 to a ``PROT_ERR`` bit that meets a new error of that bit
  one or two ``clk`` cycles apart leaves the bit, and so the enabled term,
  set or clear for only one or two ``clk`` cycles. The interface document
  gives the outcome (no change on ``irq``, or one ``fclk`` cycle of it),
  but the ``prot_irq`` run tests neither window.
* In release 1.1 the sign-off's draw of mutants ran on the RTL without
  the change, so it placed none in the change's logic, and four mutants of
  that logic were planted as faults of the change's sign-off configuration
  instead (the enable stuck at 0, the enable's reset lost, the read of bit 3
  stuck at 0, and the AND of the interrupt term made an OR). That
  configuration stays in release 1.1's commit. The logic is now in
  ``rtl/``, but the draw of the 1.2 GHz grade's sign-off still places none
  of its 50 mutants there, so ``signoff/dme-fast.toml`` plants the same
  four in ``rtl/dme_regs.sv``, and the testbench catches each. The
  ``registers`` run catches the read of bit 3 and the OR, and only the
  ``prot_irq`` run, at 1.0 ns, catches the enable stuck at 0 and its lost
  reset.
* Two mutants survive that no functional input reaches, by the arguments
  below. They were made by hand and not proved by a tool.

  - The CANCEL choice leaves out tag 15 whenever ``l2_upd_tag`` is 15,
    instead of only when a CANCEL of tag 15 is on the port. The two differ
    only in a cycle with a COMMIT of tag 15 on ``l2_upd`` while entry 15 is
    CANCEL_PENDING. Outside a core reset, ``l2_upd_tag`` is 15 only with a
    COMMIT or CANCEL of tag 15 on the port, and such a COMMIT follows a
    launch of entry 15 in the cycle before. A launch needs the entry STAGED
    and no S0 store or snoop on ``launch_addr``. The entry's address
    register loads only at allocation, so it equals ``launch_addr`` while
    the entry is STAGED, and the S0 match that would move the entry to
    CANCEL_PENDING blocks the launch instead. The entry is therefore SENT in
    the cycle of its COMMIT. In a core reset ``l2_upd_tag`` can be 15 with
    ``l2_upd_valid`` low, but every entry is FREE then. The argument holds
    for every tag. With ``scan_en`` high the address registers reload in
    every cycle and it fails, but functional use holds ``scan_en`` at 0.
  - The snoop-hit strobe of ``SNOOP_HIT_COUNT`` (``snoop_hit_event``) loses
    its reset. The strobe is the registered AND of ``snoop_valid`` and the
    tracker's hit. The synchronized core reset is low for at least two
    ``clk`` edges, because its synchronizer releases through two stages.
    The first edge clears ``snoop_valid``, so the strobe can be high only
    until the second edge, at which the counter is still held in reset and
    the strobe loads 0. ``snoop_valid`` stays low until ``core_run`` rises
    after the reset. In test mode the pin bypasses the synchronizer, so a
    reset over one edge could count the strobe, but functional use holds
    ``test_mode`` at 0.

* ``make check-clocks`` measures the offset from the mean arrival of the
  flip-flops on port paths only. The clock gates behind the valid pins
  (see Clocks) are timed by the sign-off's clock gating checks alone, so a
  longer outside delay on those pins shows there and not in the clock
  check.
* ``make dropin`` compares every port with release 2.0's RTL in
  functional mode, from a start of zeros in both copies. It does not
  cover scan mode, and the four-state runs cover unknown values instead.

Every run asserts the interface document's rule that the flit register
holds while the egress is idle, which catches the mutant that loads the
flit register in every cycle. Flit bits are still not checked while a flit
waits for a credit or a slot, since the interface leaves them free there.

RTL freeze
----------

The RTL was frozen at commit ``b7daeac``, after the first whole sign-off run
and the second review of the plan. A later change to ``rtl/`` needs a reason
from a sign-off report, a review finding or a failing test, and the commit
that makes it names that reason.

Four changes have been made since. The ``port_reset`` run, which restarts the
credit count of the L2 or the mesh stop alone, failed on the frozen RTL in
all seven cases: the block went on counting the write-back credits that it
had granted before the fall, so the L2 got none again and the flit credits
that those grants reserved were lost, and the snoop credits that the mesh
stop held at the fall were lost the same way. Both links stalled until a
core reset. The egress now gives the reserved flit credits back and clears
its count of granted write-back credits while ``l2_ready`` is seen low, and
the snoop unit counts the credits that it has given and not seen used and
adds them back to those owed while ``mesh_stop_ready`` is seen low. All
twelve runs then pass.

The second change, of release 1.1, adds ``CTRL.PROT_IRQ_EN`` (bit 3) and
its term of ``irq``, so that a protocol error of a neighbor that sets
``PROT_ERR`` reaches software without polling (see the Registers section of
the interface document). A part built from release 1.0 reads ``CTRL`` bit 3
as zero and ignores writes to it. The ``prot_irq`` run covers the change.
Release 1.1 kept it out of ``rtl/`` as a patch and made it on the layouts
in metal alone (see `Metal-only change`_). Since release 2.0 it is part of
``rtl/dme_regs.sv`` and ``tb/`` (commit ``07940df``), and ``make`` builds it
from the RTL like any other logic.

The third change, of release 2.1 (commit ``e465aad``), puts clock gates on
the address, hint and setting registers, for the power that the breakdown
of release 2.0 showed (see Clocks). It leaves the ports the same cycle for
cycle.

The fourth change, of release 2.2 (commits ``12a31cd`` and ``46cf53c``),
repairs the egress credits. A mesh stop that returned two flit credits
had both reserved by write-back grants that the L2 held, so no snoop
response or demote could leave, and two grant places let a stream of
write-backs pass at one every two cycles. The rules are now those of the
interface document's sections *Write-back pass-through* and *Credits*,
and the ``credit_floor``, ``wb_rate`` and ``grant_starve`` tests cover
them.

The outline was frozen with the RTL at 110.268 by 154.440 um, sized from the
synthesized netlist, and routed to 46.2% against 42%. It was then sized
again from the routed area (see `Outline and utilization`_), and the
sign-off configuration holds the base die to 18,651.47 um2
(``die_area_um2``).

Metal-only change
-----------------

This section describes release 1.1, which made ``CTRL.PROT_IRQ_EN`` and
its term of ``irq`` (see *Dewberry-DME interface*, Registers) as a
metal-only change on the spare cells. Since release 2.0 the change is part
of ``rtl/`` and ``tb/`` (see `RTL freeze`_), and the main line has no change
stage. The ``eco/`` directory, ``flow/change.tcl``, the ``ECO=1`` paths of
``make`` and the change's sign-off configuration have been removed from it. Release 1.1's commit,
``4ec1ed5``, keeps them and still builds release 1.1. The spares stay in
both outlines, all unused, for the next metal-only change.

In release 1.1, ``rtl/`` and ``tb/`` kept the frozen design, from which
``make`` built both outlines with their spare cells, the layouts before the
change. The change of RTL and testbench was ``eco/prot_irq.patch``.
``make eco-source`` applied it to a copy in ``build/eco/src``, which
``eco/design.json`` named, and ``make eco-synth`` synthesized that copy,
following the frozen netlist's choice of structure for each operator, so
that logic outside the change kept its form and the two could be proved
equal.

``flow/change.tcl`` then edited each routed layout (``make ECO=1 final``).
It found the nets that it needed by tracing from named registers: the
synchronized reset, the write enable of ``CTRL`` in both polarities and the
decode of its address at the data gate of ``CTRL`` bit 2, the read value of
bit 3 at the data gate of ``read_data[3]``, and the inverted outputs of the
two ``PROT_ERR`` bits. It stopped if the logic there did not have the form
that it expected. It took the nearest free spare of each kind and wired
this logic.

============================= =================== =============================
Function                      Spare               Inputs
============================= =================== =============================
``CTRL`` bit 3                ``SDFHx1``          data below, ``clk`` leaf
bit 3 and data bit 3          two ``INVx2``       their flops' inverted outputs
write or hold                 ``AO22x1``          enable and data, enable low
                                                  and bit 3
reset                         ``OA21x2``          that, and the reset
read of bit 3                 ``AO21x1``          decode and bit 3, or the old
                                                  read value
either error                  ``NAND2x1``         both inverted ``PROT_ERR``
                                                  bits
enabled error                 ``OA22x2``          that, and bit 3
next ``irq_core``             ``AO21x1``          reset and enabled error, or
                                                  the old term
============================= =================== =============================

Nine spares and their wires served the change, and the change stage routed
21 nets again. The sign-off's frozen check counted 22 nets rerouted in the
base, where the router also moved one net that the change did not touch,
and 21 in the strip. No cell was added, removed or moved, fill included,
and the sign-off's frozen check held the changed layout to the base layers,
placement and pins of the layout before it. The strip outline's pins were
judged against the base before the change, and its change against the
strip before the change, so the two comparisons formed a chain. The spare
flop stayed in its scan chain, and ``make check-spares`` with ``ECO=1``
accepted exactly the spares that the change listed in
``build/OUTLINE/eco/spares_used.txt``. Every new path had hundreds of
picoseconds of setup slack at SS and over 30 ps of hold slack at FF, so no
buffer was needed.
