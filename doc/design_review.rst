Design review
=============

The plan was reviewed before design work, from the requirements and the
plan alone. Each finding below was shown with a concrete failing case, and
the plan was changed before the RTL was written. A second reading of the
plan, made later in the same way, gave DR-12 to DR-17; where the
specification or the RTL already covered a case, the fix column says so.
The spare cells and the interrupt enable of release 1.1 were reviewed the
same way, from the requirements, the specification and the interface
document, and gave DR-18 to DR-23. They were found after the layouts of
the release had been built, so their fixes are to the documents. The clock
gates that release 2.1 adds were reviewed the same way, from the
specification, the interface document and the RTL change, and gave DR-24.
DR-25 and DR-26 are defects of the egress credits found in release 2.1,
and the repair of release 2.2 was reviewed the same way, from the
interface document and the RTL change, which gave DR-27 to DR-30.
The last column names the
test or run that covers the finding. Release 2.0 takes the interrupt enable
into the RTL and keeps the testbench of release 1.1 as it stands, so the
findings of release 1.1 keep their fixes, and the last column says where
release 2.0 changed what covers them. Test names are runs of the top-level
testbench (``+test=NAME``) unless another check is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A store or snoop compared in the launch cycle still sees the entry
       STAGED, so the L2 gets a store hit in the same cycle as COMMIT, or a
       snoop gets a miss from both the block and the committed L2.
     - high
     - The launch entry is picked one cycle ahead into a register. The
       launch and COMMIT are blocked by an S1 hit on it and by a compare of
       the S0 store and snoop against its address. The L2 applies an update
       before a result that it takes later.
     - Pipeline model. ``races`` (store and snoop in S0 and in S1 of the
       launch cycle).
   * - DR-2
     - Two hints for one clean line far apart in the queue, or a hint after
       a write-back of the line, send a second eviction notice and the LLC
       loses a sharer that another core still has.
     - high
     - The L2 may answer absent, which frees the entry with no LLC message
       and no update.
     - Message model. ``hints`` (repeated hints far apart, hint after a
       write-back).
   * - DR-3
     - A snoop answered from staging on a clean entry sends an older line
       left in the slot, and a queued response can outlive its entry and
       read the next owner's line.
     - high
     - Each entry keeps its dirty bit, and a clean hit is answered without
       data. A hit sets snoop-pending, which holds the entry until the
       response has read staging. Snoop responses go ahead of launches.
     - Pipeline model. ``races`` (snoop hit on a clean SENT entry) and
       ``credits`` (response held back across the acknowledgment).
   * - DR-4
     - CANCEL, sent two cycles after a request on the separate update port,
       reaches the L2 before the request, and the line stays demote-pending.
     - high
     - An entry cancelled in REQ waits for the answer, discards it, and
       only then sends CANCEL. The L2 answers every request.
     - Message model. ``races`` (store right after the request, slow
       answer).
   * - DR-5
     - With a 64-cycle loop from request pin to acknowledgment pin, 32
       entries give 478 to 485 lines per 1,000 cycles, short of 500.
     - high
     - The loop is the entry's occupancy from allocation to reuse. The
       specification lists the block's eight cycles in it and the
       testbench's answer and acknowledgment latencies (8 and 48).
     - ``workload`` figures against the throughput goals.
   * - DR-6
     - After a core reset alone, an acknowledgment of an old tag retires a
       new entry with the same tag, which then never sends COMMIT or CANCEL.
     - high
     - A generation bit in each demote header and acknowledgment flips at
       every core reset. Acknowledgments of the other generation are
       dropped.
     - ``reset_core`` (reset in mid-traffic with old acknowledgments after
       it).
   * - DR-7
     - With ``scan_en`` held in both modes, sign-off's constrained check
       fails and half the flops get no hold repair in shift.
     - high
     - In ``shift`` only ``test_mode`` is held. ``scan_en`` is free and
       timed as a scan port.
     - ``signoff run`` in mode ``shift``, and the scan shift simulation.
   * - DR-8
     - A gated register keeps its state through a core reset, and a fabric
       reset just after an AHB write clears the held data before the core
       side samples it.
     - medium
     - The synchronized reset forces every clock gate's enable. Only
       control and valid bits are reset.
     - ``reset_core`` and ``reset_fabric`` (each reset alone in
       mid-traffic, access in the first cycle after). Four-state reset
       check.
   * - DR-9
     - Only M6 crosses the staging macros horizontally, with about 1,130
       free tracks for about 1,100 nets.
     - high
     - Rows of staging macros are 10 um apart under soft blockages, so M2
       and M4 cross between them. The plan first also kept M6 use over the
       columns under 60%, which moved the overflow to the macros' edges,
       and the resized outline drops that bound (57.5% in the base, 72.5%
       in the strip, with no overflow).
     - Global-route congestion of every layout, with no edge over the
       adjusted capacity before detailed routing. Floorplan check in CI.
   * - DR-10
     - A store hit, a snoop hit and a launch in one cycle all want the
       single update port.
     - medium
     - COMMIT takes the port in its launch cycle. Each CANCEL waits in its
       entry and goes in a free cycle, and the tag is not reused before.
     - Pipeline model. ``races`` (store hit, snoop hit and launch in one
       cycle).
   * - DR-11
     - M8 supply straps above 0.92 H disappear in the strip outline, so the
       pin diff shows west and east changes.
     - medium
     - M8 straps lie below 0.90 H, with pitch and offset counted from the
       bottom of the core. The top band is fed through M5 and M6.
     - Pin-location diff between the outlines, supply pins included.
       Floorplan check in CI.
   * - DR-12
     - The egress picks a STAGED entry one cycle ahead. A store that cancels
       it in the pick cycle leaves the stale choice in the launch register,
       which then sends the old line and COMMIT while the L2 keeps the line
       modified.
     - high
     - Already handled. A store or snoop cancels at the end of its S0 cycle,
       and the launch also requires its entry to be STAGED in the launch
       cycle. An entry in the launch register is never picked again.
     - Pipeline model (launch needs STAGED). ``races`` (store and snoop at
       every offset around the pick).
   * - DR-13
     - The L2 answers some snoops itself, but got no snoop result from the
       block, so its lookup and the block's match of one snoop were not
       ordered against COMMIT. Both could answer with data, or both miss
       while the only current data are in flight.
     - high
     - Fixed. ``l2_snp_valid``, ``l2_snp_hit`` and ``l2_snp_id`` give the
       L2 each snoop's result two cycles after the snoop, timed like
       ``l2_st_hit``, and the L2 looks up the snoop in the cycle in which it
       takes the result.
     - ``races`` (snoops at every offset around a launch, with an L2 model
       that looks up snoops only on the result).
   * - DR-14
     - An absent answer retires the entry with no COMMIT or CANCEL, so an
       L2 built to the written rule keeps the line demote-pending for ever,
       and the set's other ways fill up with such lines.
     - high
     - Fixed in the specification. An absent answer ends the L2's mark at
       once, and no COMMIT or CANCEL follows it.
     - ``hints`` (absent answers, with and without a store cancel in REQ,
       and a set hinted twice, against an L2 model that holds the mark
       until it ends by the written rule).
   * - DR-15
     - A snoop to a SENT entry in S0 or S1 while the acknowledgment
       retires the entry, or two queued snoops to one entry, let a response
       read a staging slot that a new line has taken.
     - high
     - Already handled. A snoop that matches in S0 holds the entry in that
       cycle, and the snoop queue marks every entry that a queued response
       still has to read, so the entry waits for the last of them.
     - Pipeline model. ``credits`` (acknowledgment around a snoop in S0,
       two responses held back, tag reused).
   * - DR-16
     - A fabric reset just after an AHB write forces every clock gate on,
       and the held crossing registers load new values while the core side
       is still to sample them.
     - medium
     - Already handled. The held request data have no reset and no clock
       gate, and load only in the slave's wait state, which the reset
       leaves.
     - ``reset_fabric`` (fabric reset at several offsets after a write).
   * - DR-17
     - The block, the L2 and the mesh stop leave a core reset in different
       cycles, so credits that one side returns while the other is still in
       reset are lost for good.
     - high
     - Fixed. Each credit link has a ready level from the side that counts
       the credits (``mesh_credit_ready``, ``mesh_stop_ready``,
       ``l2_ready``), and credits are sent only after it is seen high.
     - ``credits`` (the three sides released in each order).
   * - DR-18
     - A write of 1 to a ``PROT_ERR`` bit one or two ``clk`` cycles away
       from a new error of that bit leaves the bit, and the enabled term,
       set or clear for one or two cycles, so ``irq`` may miss the change
       or show it for one ``fclk`` cycle, and the interface gave no outcome.
     - medium
     - The interface document states both outcomes as allowed, as for the
       ECC terms.
     - Not covered. Listed in the specification's Known gaps. The
       testbench of release 2.0 is that of release 1.1, unchanged, so no
       test of these windows could be added.
   * - DR-19
     - The four-cycle bound on ``irq`` left out the path from the pin
       register to the pin, and claimed a fifth cycle for a metastable
       first stage that the bound already counts.
     - low
     - The interface document gives the bound at the pin register, with
       the pin behind it by the AHB-Lite output budget, and drops the
       fifth cycle.
     - ``prot_irq`` (edges 2.45 to 2.85 ``fclk`` cycles after the change).
   * - DR-20
     - A spare flop ends the strip's ``fclk`` chain, so it drives
       ``scan_out[16]``, against the specification's word that a spare
       flop feeds only the next scan input.
     - low
     - The specification says so, and that a change that used that flop
       would show it on ``scan_out[16]`` in functional mode. The scan
       outputs are not compared in functional mode.
     - Scan shift simulation and equivalence in the release run. In the
       layouts of release 2.0 neither ``fclk`` chain ends on a spare flop
       (the strip's ends on ``u_regs.u_irq_sync.q``).
   * - DR-21
     - The 20 um reach of the spares is a straight line to a spare of any
       kind, while each group has one gate of each AND-OR and OR-AND kind.
     - low
     - The specification says so and gives the farthest spare that the
       change took (13.4 um).
     - Change stage logs of both outlines, in release 1.1. Release 2.0
       has no change on its spares.
   * - DR-22
     - The timing budget gave 5.97 ns inside the block to both scan chains,
       where the ``fclk`` chain gets 5.925 ns for its larger uncertainty.
     - low
     - The budget table gives both figures.
     - Sign-off in the ``shift`` mode.
   * - DR-23
     - The specification said that 21 nets were routed again, where the
       frozen check of the base counted 22.
     - low
     - The specification gives each outline's count and why they differ.
     - Frozen check of both changed layouts.
   * - DR-24
     - The valid pins of stores, fills, hints and snoops now end at the
       enables of clock gates, whose clock comes up to 148 ps before the
       mean arrival at the registers. The rule that registers on port
       paths lie within 30 ps of the mean does not cover them, and the
       clock check judges only flip-flops. The store gate of the base
       keeps 70.8 ps of setup at SS, the least of these enables.
     - low
     - The specification names the gates behind valid pins (the ingress
       capture's since release 1.0, and the four new ones) and says that
       the sign-off times their enables as clock gating checks. The clock
       check is not extended, which the specification lists as a known
       gap.
     - Sign-off slack in ``func`` at SS and FF (gating checks) on both
       outlines, and ``make dropin``.
   * - DR-25
     - A mesh stop returns two flit credits and the L2 holds the two
       write-back credits that the block grants from them. A hint's dirty
       answer then never launches, and a snoop's SNP_MISS never leaves,
       because grants took every flit credit ahead of responses and
       launches.
     - high
     - A grant is made only while two flit credits are free, so it never
       takes the last one. The documents give two as the least flit
       credit count.
     - ``credit_floor``, and the reference model's check that no grant
       takes the last free credit.
   * - DR-26
     - With 15 flit credits and an L2 that sends in the cycle after each
       grant, write-backs pass at one every two cycles, because each of
       the two grant places is held for three cycles and freed in the
       fourth.
     - medium
     - Four grant places, and the documents give the L2 up to four
       unused credits.
     - ``wb_rate`` (one write-back a cycle, against 0.5 before).
   * - DR-27
     - Two flit credits, each returned three cycles after its flit, and a
       snoop response waiting every two cycles. Each credit carries a
       response as it returns, a grant never finds two free, and the L2
       gets one grant in 3,250 cycles.
     - medium
     - A flit waits while the L2 holds no write-back credit and fewer than
       two flit credits are free, so the next returned credit makes a
       grant.
     - ``grant_starve``.
   * - DR-28
     - An L2 that sends a write-back in every cycle takes every egress
       slot, so a snoop response or launch waits until it leaves a cycle
       free. With two grant places it got every other slot.
     - low
     - None in the RTL, since a write-back must leave three cycles after it
       is presented. The interface document states the wait.
     - ``wb_rate`` measures the write-back rate. No test times a waiting
       response against a write-back stream.
   * - DR-29
     - The interface document gave one write-back a cycle without a
       condition on the flit credit count, and said that a grant is
       counted for four cycles, where it is three.
     - low
     - The document gives the counted cycles and the rate
       (N - 1) / (6 + D), with full rate from N = 7 + D.
     - ``wb_rate`` at 15 credits.
   * - DR-30
     - An L2 that breaks the rules and sends a write-back without a credit
       makes the count of granted credits wrap from 0 to 7, so the block
       grants none until ``l2_ready`` falls, and the flit leaves on a
       credit that was not reserved.
     - low
     - None. The interface forbids such a write-back, and the block does
       not report it.
     - Not tested.
