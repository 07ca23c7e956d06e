Integration notes
=================

Dewberry-DME is delivered as a hard block named ``dme``, placed once beside
each core's L2. This document tells you what the chip must provide around
it. The ports and their protocol are in the *Dewberry-DME interface*
document, and the floorplan in the *Dewberry-DME specification*.

Views
-----

``make VARIANT=base handoff`` and ``make VARIANT=strip handoff`` build the
views of each outline from its routed database into ``build/base/handoff``
and ``build/strip/handoff``, and ``make signoff`` builds both.

=================== ==========================================================
View                Contents
=================== ==========================================================
``dme.gds``         Layout, with the kit's cells merged. The register files
                    have no layout and stay black boxes, referenced by name.
``dme.lef``         Abstract: outline, pins, supply pins on M8, obstructions
                    up to M7.
``dme_SS.lib``,     Timing models at SS, TT and FF. Each is written in a
``dme_TT.lib``,     session of its own, from constraints without the clock
``dme_FF.lib``      port's driving cell, so the clock-to-output times are the
                    block's own.
``dme.v``           Netlist of the routed block, with scan stitched.
``dme_SS.spef``,    Parasitics of the routed block at each corner.
``dme_TT.spef``,
``dme_FF.spef``
``dme.sdc``,        The constraints of the ``func`` and ``shift`` modes.
``dme_shift.sdc``
=================== ==========================================================

The two outlines have the same netlist and the same west, east and south
pins. The strip outline is 12.42 um lower, and its north pins have moved
down with the edge in the same order and at the same x.
``build/strip/pin_diff.txt`` lists the difference.

Clocks and resets
-----------------

``clk`` and ``fclk`` enter at the south centre. ``clk`` runs at 1.0 GHz and
``fclk`` at 400 MHz, with no phase relation between them. In scan shift
both run at 100 MHz. Port delays count from the block's mean clock arrival,
so the chip's clock tree must balance to the insertion delay given in the
timing models.

``rst_n`` and ``frst_n`` are active low and may be asserted at any time. Hold
each low for at least 16 ``fclk`` cycles. The core reset must be applied
together with the reset of the L2 controller and of the mesh stop port. Two
core resets must be further apart than the LLC's longest acknowledgment
latency, and after a core reset the L2 must send no miss to the LLC until
that time has passed, because the cleared tracker can no longer protect a
line whose demote flit is still on the mesh.

Neighbors
---------

The block relies on these orders outside it.

* The L2 takes a store or snoop result before a request of the same cycle,
  and applies every update before a result that it takes later.
* The L2 looks up each snoop in the cycle in which it takes the snoop's
  result on ``l2_snp_*``, and by no other path.
* An absent answer ends the L2's demote-pending mark for its request. No
  COMMIT or CANCEL follows it.
* The mesh delivers this block's flits for one line in the order in which
  they leave.
* The LLC keeps its fills and acknowledgments to one core in order, echoes
  the generation bit of each demote header, and acknowledges every demote
  flit exactly once.
* The mesh stop sends a snoop only with a snoop credit, and returns its
  flit credits after each core reset once it has seen
  ``mesh_credit_ready`` high. The mesh stop raises ``mesh_stop_ready``, and
  the L2 raises ``l2_ready``, when each counts the credits that this block
  sends it.

Power
-----

The block's supplies are VDD and VSS. Its supply pins are horizontal M8
straps, 1.6 um wide, 24 pairs at a pitch of 5.4 um, all below 0.90 of
the base height. The chip's M9 grid must cross them. The static IR-drop
check feeds the block where an M9 strap of each rail crosses an M8 strap of
the same rail. It assumes vertical M9 straps with a pair pitch of 21.6 um,
so that each rail is fed at five columns along every strap. The drops of
the two levels add. The specification allows 3% of the supply on each rail
in all, and the chip's M9 grid and bumps must stay within what the block
leaves of it.

The register files are assumed to draw 2 mW each (32x46) and 3 mW each
(128x64), as the specification states. Their Liberty views are typical
only, so every power and timing figure that rests on them is an estimate.

Scan
----

There are 17 chains: ``scan_in[i]`` to ``scan_out[i]`` for i from 0 to 15 on
``clk``, and chain 16 on ``fclk``. Hold ``test_mode`` at 1 during scan, and
drive ``scan_en`` as the shift enable. The kit's scan flip-flops have only an
inverted output, so each chain inverts once for every flip-flop it passes.
The chain listing of each outline is ``build/V/scan_chains.txt``. In
functional use, hold ``scan_en`` and ``test_mode`` at 0.

Hierarchy
---------

The block is hardened flat as one level, so timing across a hierarchy
inside it does not arise. At the chip, time the block by its timing models,
or flat with ``dme.v`` and the SPEF of the matching corner.
