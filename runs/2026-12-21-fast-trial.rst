Trial of the 1.2 GHz grade
==========================

The 1.2 GHz grade shortens ``clk`` to 833 ps at the same slow corner and
scales the core-clock port budgets with it (333, 458 and 375 ps). Before
anything was changed for it, three layouts of the base outline were timed
at the new clock and budgets, with scan flops, clock gates, 5% OCV and the
30 ps setup uncertainty included. Each class of path was timed on its own
at the slow corner in functional mode (``make report-path-classes``,
``scripts/path_classes.tcl``). The layouts were:

* Release 1.1's routed base (run ``2026-12-21-release-1.1``, before the
  metal-only change), unchanged, on the sign-off's extracted parasitics.
* The current RTL (with ``CTRL.PROT_IRQ_EN``) synthesized for 1.0 GHz
  (``DME_GRADE=1.0 make synth``), then placed and globally routed by the
  unchanged flow at 833 ps with four threads.
* The current RTL synthesized and placed at 833 ps (``make place`` and
  the global route of the inputs of commit ``07940df``) with eight threads.

The layout flow and its settings are those of release 1.1, and only the
constraints were changed.

Release 1.1's layout at 833 ps
------------------------------

Release 1.1 met 1.0 GHz with +29.6 ps. At 833 ps every class inside the
block misses, by 73 to 138 ps, and 499 ends fail. The ports meet, because
their budgets shrank with the period. Cells and SLVT count the data cells
of each class's worst path.

================================ ========= ====== ===== ==== =========================================
Class                            Slack ps  Fails  Cells SLVT Worst end
================================ ========= ====== ===== ==== =========================================
Store match into the tracker     -88.3     93     21    0    ``u_tracker.phase[14][1]``
Tracker phase, any start         -99.8     94     17    0    ``u_tracker.phase[13][1]``
Event counters of ``u_regs``     -137.5    60     26    10   ``u_regs.g_counter[4].count[31]``
Egress turn mask                 -96.9     10     23    15   ``u_egress.turn_mask[31]``
Ingress correction               -99.0     75     17    6    ``u_ingress.i1_err_syndrome[7]``
Register-file inputs             -73.4     74     20    4    ``u_staging.g_side[1]`` ``raddr_in[3]``
Register-file outputs            +195.1    0      4     0    ``u_intake.head_hint[9]``
West inputs, L2 controller       +31.2     0      4     0    ``u_ingress.u_i0_gate`` enable
West outputs, L2 controller      +179.1    0      3     0    ``l2_upd_tag[3]``
West inputs, load-store unit     +127.9    0      4     0    ``u_intake.capture_hint[33]``
West outputs, load-store unit    +118.0    0      3     0    ``lsu_hint_ready``
East inputs, mesh stop           +227.1    0      3     0    ``u_snoop.snoop_addr[34]``
East outputs, mesh stop          +200.4    0      1     0    ``mesh_snp_credit``
================================ ========= ====== ===== ==== =========================================

The classes are those that the 1.0 GHz release found worst. The counter
path, from a unit's event register through the 32-bit increment of
``u_regs.g_counter[*].count``, is the longest, as it was at 1.0 GHz. The
store match (``u_tracker.store_addr`` to ``u_tracker.phase``) and the turn
mask were about 100 ps short.

Cause
-----

Each failing path is the 1.0 GHz netlist at its 1.0 GHz sizes. Synthesis
had mapped it for 1,000 ps and then recovered area down to 6 ps of
estimated slack, and the layout's repair had stopped at the 1.0 GHz
period. The store match has no SLVT cell on its worst path, and the
counters have ten of 26. No class is long by structure. At 1.0 GHz each met
with 30 to 60 ps of margin, and the slack missing at 833 ps is what the
shorter period took away. The fix for every class is therefore to map and
size the same logic for the new period, not to retime it.

The same RTL, mapped again
--------------------------

Synthesis reads the functional constraints and maps for the clock that
they give, and the layout's repair (sizing, buffering and the swap between
LVT and SLVT) works to the same period, within the SLVT budget of 32% of
cells. Both netlists were taken through the unchanged flow at 833 ps.

============================== ============= ============= ============= =============
Stage                          1.0 GHz map,  1.0 GHz map,  833 ps map,   833 ps map,
                               placement     global route  placement     global route
============================== ============= ============= ============= =============
Store match into the tracker   +33.4         +23.2         +32.1         +16.6
Tracker phase, any start       -19.5         +16.6         +32.1         +12.6
Event counters of ``u_regs``   -16.3         +14.8         +35.3         +29.0
Egress turn mask               +13.3         +36.1         +30.4         +32.3
Ingress correction             +12.1         +29.4         +5.0          +32.8
Register-file inputs           +30.5         +34.0         +46.4         +55.4
Worst, all paths               -21.0         +14.8         +5.0          +12.6
Failing ends                   16            0             0             0
Cells                          n/a           33,647        n/a           35,265
SLVT share                     n/a           7.0%          n/a           15.2%
============================== ============= ============= ============= =============

Placement is timed with ideal clocks and wires estimated from placement,
the global route with the built tree and wires estimated from the global
routes. Synthesis at 833 ps gave 25,541 cells (1,502 SLVT), against 25,076
(603 SLVT) at 1,000 ps. Its log gave 25,560 cells, 4,901 of them
registers, and an area of 5942.8, and estimated that the 833 ps clock is met
with 2 ps to spare.

Both netlists meet 833 ps after the global route's repair, the 1.0 GHz map
with less SLVT (7.0% against 15.2%) and 2 ps more slack. The grade keeps
the 833 ps map, because synthesis then reads the grade's own constraints
and the placement already meets without repair (+5.0 ps against -21.0 ps
at 16 ends). The port classes keep 77 ps or more at every stage.

Fixes by class
--------------

* The store match and the tracker phase are fixed by sizing and SLVT on
  the match compare and the phase update, in synthesis and repair. The
  match stays one cycle, register to register.
* The event counters are fixed in the same way. The carry chain of the
  increment takes SLVT cells (18 of 21 on the worst path after routing),
  and no counter is retimed.
* The egress turn mask, ingress correction and register-file inputs are
  fixed in the same way.
* The ports need nothing. Each edge keeps over 75 ps in every stage.

No RTL change, placement bound, region or useful skew was needed, and no
multicycle or false path was added. The RTL is that of commit ``07940df``,
which only takes release 1.1's interrupt enable into ``rtl/``.

Not checked here
----------------

The trial layouts are of the base outline only. Hold, power and the rest of
the sign-off are judged on the routed layouts (see *Runs*).
