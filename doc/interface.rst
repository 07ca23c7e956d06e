Dewberry-DME interface
======================

Dewberry-DME carries out demote hints for one core. The load-store unit
names a line that it will not need soon. The block asks the L2 controller
for the line, holds the answer in staging, and sends a write-through or a
data-less notice to the shared last-level cache (LLC) through the mesh
stop. L2 write-backs pass through the block on their way east. This
document gives what you see at the ports and registers, cycle by cycle
where the order of events matters, so that you can verify the block from it
alone.

All core-domain ports are sampled and driven on the rising edge of ``clk``.
Every input is captured in a register at the pins, and every output comes
straight from a register. A *cycle* below is one ``clk`` period, numbered
by the cycle in which a signal is seen at the pins. The address, tag,
opcode, identifier and flit outputs mean something only in a cycle in which
their valid is high, and can change in any other cycle, except that the flit
holds while the egress is idle (see `Mesh stop (east)`_). The AHB-Lite port
and ``irq`` are on ``fclk``.

Parameters
----------

=========== ======= ==========================================================
Name        Value   Meaning
=========== ======= ==========================================================
``ENTRIES`` 32      In-flight tracker entries. Tags 0 to ``ENTRIES``-1 are used.
=========== ======= ==========================================================

The tag field is five bits wide at every size.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================== ===== =====================================================
Port               Dir   Function
================== ===== =====================================================
``clk``            in    Core clock, 1.2 GHz (0.833 ns), or 1.0 GHz in the
                         1.0 GHz grade. Both grades behave the same cycle
                         for cycle.
``fclk``           in    Fabric clock, 400 MHz, asynchronous to ``clk``.
``rst_n``          in    Core reset, active low, asserted asynchronously.
``frst_n``         in    Fabric reset, active low, asserted asynchronously.
``scan_en``        in    Scan shift enable. Hold at 0 in functional use.
``test_mode``      in    Scan test mode. Hold at 0 in functional use.
``scan_in[16:0]``  in    Scan chain inputs. Chains 0 to 15 are on ``clk``,
                         chain 16 on ``fclk``.
``scan_out[16:0]`` out   Scan chain outputs.
================== ===== =====================================================

The outside delay at the ports is the neighbors' share of each cycle, as
given in the specification's Timing budgets section. At 1.2 GHz it is
333 ps for ``l2_*``, 458 ps for ``lsu_*`` and 375 ps for ``mesh_*``, in and
out. The 1.0 GHz grade keeps 400, 550 and 450 ps. ``ahb_*`` and ``irq``
have 1.1 ns of the ``fclk`` period in both grades.

L2 controller (west)
~~~~~~~~~~~~~~~~~~~~

===================== ===== ==================================================
Port                  Dir   Function
===================== ===== ==================================================
``l2_in_valid``       in    A line and header arrive this cycle.
``l2_in_hdr[63:0]``   in    Header, in the format of `Header`_.
``l2_in_line[575:0]`` in    Line, eight SEC-DED granules (see `Line and ECC`_).
``l2_req_valid``      out   Demote request.
``l2_req_addr[41:0]`` out   Line address of the request.
``l2_req_tag[4:0]``   out   Tag of the entry that made the request.
``l2_req_op``         out   Target state: 1 keeps a shared copy, 0 keeps none.
``l2_upd_valid``      out   State update.
``l2_upd_op[1:0]``    out   0 CANCEL, 1 COMMIT to shared, 2 COMMIT to invalid.
``l2_upd_addr[41:0]`` out   Line address of the update.
``l2_upd_tag[4:0]``   out   Tag of the update.
``l2_st_hit``         out   Store match result (see `Store match`_).
``l2_fill_hit``       out   Fill match result (see `Fill match`_).
``l2_snp_valid``      out   Snoop result for the L2 (see `Snoop match`_).
``l2_snp_hit``        out   The snoop hit a SENT entry, and this block
                            answers it from staging.
``l2_snp_id[3:0]``    out   ``mesh_snp_id`` of the snoop.
``l2_wb_credit``      out   One pulse grants one write-back credit.
``l2_ready``          in    The L2 counts write-back credits (see
                            `Credits`_).
===================== ===== ==================================================

The L2 accepts a request and an update in every cycle, so neither port has a
ready signal.

Load-store unit (west)
~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ===============================================
Port                     Dir   Function
======================== ===== ===============================================
``lsu_hint_valid``       in    A hint is offered.
``lsu_hint[47:0]``       in    Bits 41:0 line address, bit 42 target state
                               (1 keeps a shared copy), bits 47:43 reserved
                               and ignored.
``lsu_hint_ready``       out   The hint is taken in a cycle with valid and
                               ready both high.
``lsu_st_valid``         in    A store address is presented.
``lsu_st_addr[41:0]``    in    Line address of the store.
``lsu_fill_valid``       in    A fill address is presented.
``lsu_fill_addr[41:0]``  in    Line address of the fill.
======================== ===== ===============================================

Mesh stop (east)
~~~~~~~~~~~~~~~~

======================== ===== ===============================================
Port                     Dir   Function
======================== ===== ===============================================
``mesh_tx_valid``        out   A flit leaves this cycle.
``mesh_tx_flit[639:0]``  out   Bits 63:0 header, bits 639:64 line.
``mesh_tx_credit``       in    One pulse returns one flit credit.
``mesh_credit_ready``    out   This block counts flit credits (see
                               `Credits`_).
``mesh_snp_valid``       in    A snoop arrives. The mesh stop sends one only
                               with a snoop credit.
``mesh_snp_addr[41:0]``  in    Line address of the snoop.
``mesh_snp_id[3:0]``     in    Identifier that the response echoes.
``mesh_snp_credit``      out   One pulse returns one snoop credit.
``mesh_stop_ready``      in    The mesh stop counts snoop credits.
``mesh_ack_valid``       in    An LLC acknowledgment arrives.
``mesh_ack[15:0]``       in    Bits 4:0 tag, bit 5 generation, bits 15:6
                               reserved and ignored.
======================== ===== ===============================================

The flit register is loaded only for a flit that leaves or waits to leave,
so that it does not toggle while the egress is idle. If no entry is STAGED
and no snoop response is owed in cycles c-1 and c, ``mesh_tx_flit`` keeps
in cycle c+1 the value that it had in cycle c, unless a flit leaves in c+1.
This holds from the first cycle in which ``lsu_hint_ready`` is high after a
core reset. Before that cycle the reset holds the register's clock gate
open, so ``mesh_tx_flit`` can change in every cycle.
A snoop response is owed from the cycle after its snoop until the response
leaves. A flit that waits for a credit or an egress slot can load the
register while ``mesh_tx_valid`` is low, and the bits mean nothing then.

AHB-Lite and interrupt (north, on ``fclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ==================================================
Port                  Dir   Function
===================== ===== ==================================================
``ahb_hsel``          in    Slave select from the fabric's decoder.
``ahb_haddr[7:0]``    in    Byte address within the register window.
``ahb_htrans[1:0]``   in    Transfer type. NONSEQ and SEQ start an access.
``ahb_hwrite``        in    1 for a write.
``ahb_hsize[2:0]``    in    Transfer size. Only word accesses (2) are served.
``ahb_hwdata[31:0]``  in    Write data, in the data phase.
``ahb_hready``        in    The previous transfer on the bus has ended.
``ahb_hreadyout``     out   This slave's data phase ends.
``ahb_hresp``         out   1 for ERROR.
``ahb_hrdata[31:0]``  out   Read data.
``irq``               out   Level interrupt, synchronous to ``fclk``.
===================== ===== ==================================================

Header
------

One 64-bit header format is used on ``l2_in_hdr`` and in bits 63:0 of
``mesh_tx_flit``.

======= ============ =========================================================
Bits    Field        Meaning
======= ============ =========================================================
3:0     opcode       See the tables below.
45:4    address      Line address.
50:46   tag          Entry tag of a demote answer, notice or snoop hit.
51      generation   Generation of the tag (see `Generation`_).
55:52   snoop id     ``mesh_snp_id`` of the snoop that a response answers.
63:56   poison       Bit g marks granule g as uncorrectable.
======= ============ =========================================================

Ingress opcodes. The L2 sends only these four values. The block decodes
bit 3 for the kind of transfer and bits 1:0 for the kind of answer, and
ignores bit 2. So a value with bit 3 clear is a write-back, and with bit 3
set, bits 1:0 of 0 give ANS_DIRTY, 1 gives ANS_CLEAN, and 2 or 3 give
ANS_ABSENT.

====== ============= =========================================================
Value  Name          Meaning
====== ============= =========================================================
0x0    WB            Write-back with a line. Needs a write-back credit.
0x8    ANS_DIRTY     Answer to a request, with the dirty line.
0x9    ANS_CLEAN     Answer to a request. The line is clean, so no data.
0xA    ANS_ABSENT    Answer to a request. The L2 does not hold the line, or
                     holds it already in the target state.
====== ============= =========================================================

Egress opcodes.

====== ============= =========================================================
Value  Name          Meaning
====== ============= =========================================================
0x0    WB            L2 write-back, passed through.
0x1    WT_INV        Demote write-through. The core keeps no copy.
0x2    WT_SHR        Demote write-through. The core keeps a shared copy.
0x3    EVICT         Data-less eviction notice of a clean line.
0x4    DOWNGRADE     Data-less downgrade notice of a clean line.
0x5    SNP_DATA      Snoop hit on a dirty line in flight, with the line.
0x6    SNP_CLEAN     Snoop hit on a clean line in flight, without data.
0x7    SNP_MISS      Snoop miss, without data.
====== ============= =========================================================

A write-back leaves with the header that the L2 gave it, except that the
poison field is the OR of the incoming poison field and the granules found
uncorrectable on the way. A write-through's poison field is likewise the OR
of the dirty answer's poison field and the granules found uncorrectable in
it. The block builds every other header itself. Its
fields are the entry's address, tag and generation for a demote message, and
the snoop's address and id for a snoop response, with the entry's tag and
generation on a hit. Fields that a message does not use are zero. The line
field of a data-less flit is not defined, and the LLC ignores it.

Line and ECC
------------

A line is eight granules. Granule g occupies bits 72g+71 to 72g of the line
field, with data bits d0 to d63 in bits 72g+63 to 72g, check bits c0 to c6
in bits 72g+70 to 72g+64, and c7 in bit 72g+71.

The code is an extended Hamming code. Number the codeword positions 1 to 71.
Check bit c\ :sub:`i` (i = 0 to 6) sits at position 2\ :sup:`i`, and the data
bits d0 to d63 fill the other positions in increasing order (d0 at 3, d1 at
5, d2 at 6, d3 at 7, d4 at 9, and so on up to d63 at 71). Check bit
c\ :sub:`i` is the XOR of the data bits whose position has bit i set. c7 is
the XOR of all 64 data bits and c0 to c6.

The block decodes each granule on ingress. The syndrome s is the 7-bit
position code recomputed from the received data XOR the received c0 to c6,
and p is the XOR of all 72 received bits.

========================= ================ ===================================
Case                      Outcome          Counted as
========================= ================ ===================================
s = 0, p = 0              unchanged        no error
p = 1, s = 0              c7 is flipped    corrected error
p = 1, 1 <= s <= 71       bit at position  corrected error
                          s is flipped
p = 1, s > 71             unchanged,       uncorrectable error
                          poisoned
p = 0, s != 0             unchanged,       uncorrectable error
                          poisoned
========================= ================ ===================================

A corrected granule leaves as a valid codeword, check bits included. A
poisoned granule leaves exactly as it came, and its poison bit is set in
the header of the write-back, the write-through or the snoop response that
carries it. Every write-back and every dirty answer is decoded and counted
in ``CE_COUNT``, ``UE_COUNT`` and ``ECC_STATUS``, including a dirty answer
that its entry discards or ignores. The line of a clean or absent answer is
ignored.

Write-back pass-through
-----------------------

The block grants write-back credits on ``l2_wb_credit``, at most one a
cycle. It counts a credit from the cycle in which ``l2_wb_credit`` is high
until the cycle after the write-back that uses it is presented, and grants
only while it counts fewer than four. The L2 may hold its credits for as
long as it has nothing to write back. The L2 sends a write-back
(``l2_in_valid`` with a WB opcode) only while it holds a credit, and the
write-back uses it up.

Each grant reserves one flit credit (see `Credits`_). An L2 that sends in
the cycle after it sees each credit has each one counted for three cycles,
so four credits let it pass one write-back a cycle. Let N be the flit
credits that the mesh stop returns and D the cycles from a flit to the
return of its credit. A credit then takes 6 + D cycles from one grant to
the next, and one credit is always kept free, so such an L2 passes
(N - 1) / (6 + D) write-backs a cycle, and one a cycle from N = 7 + D.
While the L2 sends a write-back in every cycle, it takes every egress slot,
and snoop responses and launches wait until it leaves a cycle free.

A write-back presented in cycle c leaves on the mesh in cycle c+3, always.
Nothing else can delay it. The write-back bound of the specification is four
cycles.

Demote hints
------------

Hint intake
~~~~~~~~~~~

A hint taken at the pins joins the intake queue, which holds 512 hints in
arrival order. A hint counts from the second cycle after it is taken
through the cycle in which it leaves the queue, and ``STATUS`` bits 25:16
show this count. ``lsu_hint_ready`` is high in cycle c when at most 509
hints are counted in cycle c-1, so the queue takes exactly 512 hints while
none leaves. It is low during and right after a core reset (see `Core
reset`_).
While ``CTRL.DEMOTE_EN`` is 0, hints are taken and discarded, and each is
counted in ``DROP_COUNT``. Hints already in the queue are still carried out.

Hints leave the queue in order. A hint leaves the queue to be compared with
every live entry. If its line address equals a live entry's, it is dropped
and counted in ``DUP_COUNT``. Otherwise it is allocated to the free entry
with the lowest tag. An entry is live from its allocation until it is free
again, whatever its phase. A hint waits at the head of the queue while no
entry is free, and while ``THROTTLE.GAP`` holds it back. Two allocations are
at least GAP+1 cycles apart, with the GAP of the earlier allocation's cycle. A duplicate at the head is dropped even while
the throttle holds allocations back.

Entry phases
~~~~~~~~~~~~

=============== ==============================================================
Phase           Meaning
=============== ==============================================================
FREE            Not in use.
REQ             Requested. Waits for the L2's answer.
REQ_CANCELLED   Cancelled while in REQ. Waits for the answer, to discard it.
STAGED          Answered dirty (line in staging) or clean. Waits to launch.
CANCEL_PENDING  Cancelled. Waits for ``l2_upd`` to send CANCEL.
SENT            Launched and committed. Waits for the LLC acknowledgment.
=============== ==============================================================

Each entry also keeps its line address, target state, dirty bit (set by a
dirty answer), an acknowledged bit, and whether a snoop response for it is
still waiting to read staging (snoop-pending).

Life of an entry
~~~~~~~~~~~~~~~~

1. Allocation in cycle A. The request leaves on ``l2_req_*`` in cycle A+1,
   with the hint's address, the entry's tag and the target state. The entry
   is in REQ from cycle A+1.
2. The L2 answers every request once, in an ingress cycle R with an answer
   opcode and the tag in the header. The entry leaves REQ in cycle R+3.

   ========== ================================================================
   Answer     Effect on an entry in REQ
   ========== ================================================================
   ANS_DIRTY  The corrected line is written to the entry's staging slot, the
              dirty bit is set, and the entry is STAGED from R+3.
   ANS_CLEAN  STAGED from R+3, not dirty.
   ANS_ABSENT FREE from R+3. No LLC message and no state update. Counted in
              ``ABSENT_COUNT``.
   ========== ================================================================

   The answer is matched with the phase of its tag's entry in cycle R+1.
   An entry in REQ_CANCELLED discards a dirty or clean answer and is in
   CANCEL_PENDING from R+3. An absent answer frees it with no CANCEL. An
   answer whose tag is in any other phase is ignored and sets
   ``PROT_ERR.ANSWER``.

   The L2 marks the line demote-pending when it takes the request. A dirty
   or clean answer leaves the mark in place until COMMIT or CANCEL for that
   tag arrives on ``l2_upd``. An absent answer ends the mark in the L2 at
   once, and no COMMIT or CANCEL ever follows it, whether or not the entry
   was cancelled in REQ.
3. Launch. The egress picks one STAGED entry a cycle, a cycle ahead of its
   launch. An entry that becomes STAGED in cycle R+3 is picked in R+3 at the
   earliest and launched in R+4. A launch in cycle t needs a flit credit and
   a free egress slot, and is blocked by a store or snoop match (see
   `Races at the launch`_). The flit leaves on the mesh in cycle t+1, and in
   the same cycle COMMIT goes west on ``l2_upd``, to shared or to invalid as
   the target state says. The entry is SENT from t+1. The order in which
   STAGED entries launch is free.

   ====================== ========= =============================================
   Entry                  Target    Flit
   ====================== ========= =============================================
   dirty                  invalid   WT_INV with the staged line
   dirty                  shared    WT_SHR with the staged line
   clean                  invalid   EVICT
   clean                  shared    DOWNGRADE
   ====================== ========= =============================================

4. The LLC acknowledges every demote flit once. An acknowledgment presented
   in cycle K for a SENT entry of the current generation frees it in cycle
   K+2, and the tag can be allocated again in K+2, so its next request leaves
   in K+3 at the earliest. Each such entry is counted in ``DEMOTE_COUNT``. If
   a snoop response for the entry is still waiting to read staging, the
   entry is marked acknowledged and is freed once the response has read
   staging. A second acknowledgment of an entry already marked acknowledged
   is dropped and sets ``PROT_ERR.ACK``.

Snoop responses go ahead of demote launches. A launch may wait for a flit
credit, an egress slot or a snoop response, and never waits for anything
else.

Store match
~~~~~~~~~~~

A store presented in cycle c is compared in cycle c+1 with every entry, in
its phase of cycle c+1. ``l2_st_hit`` is high in cycle c+2 if the store's
line matches an entry in REQ, REQ_CANCELLED, STAGED or CANCEL_PENDING. An
entry in REQ or REQ_CANCELLED gives a hit even while an absent answer to it
is on its way, until the answer frees the entry in R+3. The L2 takes no
action on a hit for a line whose mark its absent answer has ended.

=============== ============== ===============================================
Phase in c+1    l2_st_hit      Effect from c+2
=============== ============== ===============================================
FREE            0              none
REQ             1              REQ_CANCELLED
REQ_CANCELLED   1              none
STAGED          1              CANCEL_PENDING
CANCEL_PENDING  1              none
SENT            0              none
=============== ============== ===============================================

A store that hits keeps the L2 copy modified. A store that arrives after
COMMIT finds the L2 already committed, and does not hit.

Snoop match
~~~~~~~~~~~

The block grants four snoop credits on ``mesh_snp_credit`` after each core
reset, one a cycle from cycle c+2, where c is the first cycle in which
``lsu_hint_ready`` and ``mesh_stop_ready`` are both high. It returns one for
each response in the cycle after the response leaves. A snoop
presented in cycle c is compared in cycle c+1 with every entry, in its phase
of cycle c+1, and gets exactly one response.

=============== ============================ =================================
Phase in c+1    Effect from c+2              Response
=============== ============================ =================================
SENT, dirty     snoop-pending                SNP_DATA with the staged line
SENT, clean     snoop-pending                SNP_CLEAN
REQ             REQ_CANCELLED                SNP_MISS
STAGED          CANCEL_PENDING               SNP_MISS
other           none                         SNP_MISS
=============== ============================ =================================

The result of each snoop also goes west. ``l2_snp_valid`` is high in cycle
c+2 with ``l2_snp_id``, and ``l2_snp_hit`` is high if the snoop found its
entry SENT in c+1. The L2 must look up the snoop in the cycle in which it
takes this result, after every update that it took in an earlier cycle.
With ``l2_snp_hit`` low, this block's response is SNP_MISS, and the L2
answers the snoop from its own state. With it high, the L2 has already
applied the entry's COMMIT, holds the line clean and shared at most, and
sends no data, since this block sends the line.

A snoop that cancels an entry gets a miss from this block, because the L2
still owns the line and answers the snoop itself. A snoop hit on a SENT
entry is counted in ``SNOOP_HIT_COUNT``. Responses leave in the order of
their snoops, at the earliest in cycle c+4. Several snoops to one line each
get their response, and the entry stays snoop-pending until the last of
them has read staging. A single pending bit would not do: with two hits
queued, the first response would clear it and the acknowledgment could then
free the slot under the second.

Fill match
~~~~~~~~~~

A fill presented in cycle c is compared in cycle c+1 with every entry.
``l2_fill_hit`` is high in cycle c+2 if the line matches an entry in SENT.
The L2 then presents the fill again later, since the LLC could otherwise
return data older than the write-through. Fills change no entry.

Races at the launch
~~~~~~~~~~~~~~~~~~~

The block guarantees that no store or snoop gets both a hit and a COMMIT for
one line. With a launch in cycle t and COMMIT in t+1:

======================================= ======================================
Store or snoop at the pins              Outcome
======================================= ======================================
cycle t-2 or earlier                    hits the STAGED entry and cancels it,
                                        the launch does not happen
cycle t-1                               hits, and blocks the launch in t
cycle t or later                        finds the entry SENT. A store gets no
                                        hit, a snoop gets a response from
                                        staging.
======================================= ======================================

The L2 applies an update before a store or snoop result that it takes in a
later cycle. A store or snoop presented in cycle t has its result in t+2,
after the COMMIT of t+1, so the L2 already holds the committed state when it
takes the result, and it looks up the snoop in that state. A snoop
presented in t-1 or earlier has blocked or cancelled the launch, so no
COMMIT comes for that entry and the L2 answers the snoop as the owner.

State updates
~~~~~~~~~~~~~

``l2_upd`` carries one update a cycle. COMMIT takes it in its launch's
cycle. CANCEL goes in a cycle without a COMMIT, and its tag is chosen a
cycle ahead: the CANCEL in cycle u goes to the lowest tag that was
CANCEL_PENDING in cycle u-1 and has not sent its CANCEL. A store in cycle c
that cancels a STAGED entry therefore gives its CANCEL in c+3 at the
earliest. The entry is counted in ``CANCEL_COUNT`` and is FREE from the
cycle after its CANCEL. A tag is never reused before its CANCEL has gone, and a CANCEL never
leaves before the answer to its request has arrived.

Generation
~~~~~~~~~~

A one-bit generation goes out in every demote header and comes back in the
acknowledgment. It flips at the end of each core reset and has no other
reset, because the LLC is not reset with the core. An acknowledgment of the
other generation is dropped and counted in ``STALE_ACK_COUNT``. One of the
current generation whose tag is not SENT is dropped and sets
``PROT_ERR.ACK``. The LLC echoes the generation that it received, whatever
it is, so its power-up value does not matter.

What the block expects of its neighbors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol models showed that the rules above are safe only if the L2,
the mesh and the LLC keep these orders.

* The L2 takes a store or snoop result before a request of the same cycle,
  and applies an update before any result that it takes in a later cycle.
* The L2 looks up each snoop in the cycle in which it takes the snoop's
  result on ``l2_snp_*``, never earlier by another path.
* An absent answer ends the L2's demote-pending mark for its request.
* The mesh delivers this block's flits for one line to the LLC in the
  order in which they leave, so a snoop response never overtakes the
  write-through or notice of the same line.
* The LLC's fills and acknowledgments to one core stay in order, so a fill
  that the block has asked the L2 to present again cannot meet a freed
  entry.
* Two core resets are further apart than the LLC's longest acknowledgment
  latency, and after a core reset the L2 sends no miss to the LLC until
  that time has passed. The tracker is cleared by the reset, so it can no
  longer hold back a fill or answer a snoop for a line whose demote flit is
  still on its way, and a one-bit generation tells apart only two
  consecutive generations.

Credits
~~~~~~~

The block sends a flit only with a flit credit. It counts up to 15 credits,
and the mesh stop returns them after each core reset on ``mesh_tx_credit``.
The mesh stop must return at least two, because one credit cannot serve a
held write-back grant and a snoop response at once. A credit returned in
cycle c can be used for a flit in c+2.

Write-back grants take credits first, snoop responses next, launches last,
with two exceptions. A grant is made only while two credits are free, so
it never takes the last one, and credits that the L2 holds never hold back
a snoop response or a launch. While the block counts no write-back credit
(see `Write-back pass-through`_), ``l2_ready`` permits grants and fewer
than two credits are free, snoop
responses and launches wait, so that the next returned credit makes a
grant. Without this, a stream of flits could take each credit as it
returns and leave the L2 without a grant.

Every credit link has a ready level from the side that counts its credits,
so that the block, the L2 and the mesh stop can leave a core reset in any
order and in different cycles without losing a credit.

===================== ======================== ================================
Credits               Sent by                  Sent only after seeing high
===================== ======================== ================================
``mesh_tx_credit``    mesh stop                ``mesh_credit_ready``
``mesh_snp_credit``   this block               ``mesh_stop_ready``
``l2_wb_credit``      this block               ``l2_ready``
===================== ======================== ================================

``mesh_credit_ready`` is low during a core reset and rises in the first
cycle in which ``lsu_hint_ready`` is high. The mesh stop returns no flit
credit in a cycle unless it saw ``mesh_credit_ready`` high in an earlier
cycle since its own reset. The block samples ``mesh_stop_ready`` and
``l2_ready`` like any input. If one of them is high in cycle c, the block
may send that link's credit from c+2, and it sends none in a cycle two
cycles after the level was low. The four snoop credits then leave one a
cycle, and write-back credits as mesh credits allow.

The L2 or the mesh stop can also restart its count of one link's credits
while the block runs, in a reset of its own port. The neighbor drops that
link's ready level in the cycle in which its count restarts, and sends no
write-back or snoop while the level is low. If the block sees the level low
in cycle c, every credit of that link that it sent up to cycle c+1 and that
the neighbor has not used is void. The block takes a void write-back credit
back together with the flit credit that it reserved, which can carry a flit
from c+3, and a void snoop credit back as owed, so no credit is lost or sent
twice.

Let r be the first cycle in which the level is high again. The neighbor
holds no credit of that link in cycle r and counts only the credits that it
sees after r. The block sends the link's credits again from r+2, as after a
core reset. The L2 gets write-back credits until it holds four unused ones.
The mesh stop gets one snoop credit a cycle for each of the four that no
unanswered snoop holds, and then one for each later response. Snoops taken
before the fall are answered as usual.

A restart concerns only its link. The L2 still answers every request and
takes every update and result, and the mesh stop still takes every flit and
returns flit credits. The flit credits restart only with a core reset.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` resets everything in the core domain: the tracker (all entries
FREE), the intake queue, the snoop queue, all credits, the registers and the
counters. It is applied together with the reset of the L2 controller and of
the mesh stop port, which also drop their pending snoops. Line, address and
held data registers are not reset.

While ``rst_n`` is low, and for two to four ``clk`` cycles after it rises,
``lsu_hint_ready``, ``l2_req_valid``, ``l2_upd_valid``, ``l2_st_hit``,
``l2_fill_hit``, ``l2_snp_valid``, ``l2_snp_hit``, ``l2_wb_credit``,
``mesh_tx_valid``, ``mesh_credit_ready`` and ``mesh_snp_credit`` are low,
and the block takes no input of the core domain. The first cycle in which
``lsu_hint_ready`` is high is the first in which every core input is taken,
so a transfer in that cycle counts. The mesh stop returns its flit credits
after it sees ``mesh_credit_ready``, and the block grants its snoop and
write-back credits after it sees the neighbors' ready levels (see
`Credits`_).

An AHB access that meets a core reset ends with an ERROR response. An access
that starts while the core is in reset gets ERROR, and one already in flight
across the handshake when the core reset arrives gets ERROR too and is not
carried out on the core side. The reset state reaches the fabric side
through synchronizers, so the edges of this window are blurred by a few
cycles. An access that the core side carried out just before ``rst_n`` fell
can still end OKAY up to three ``fclk`` cycles after the fall, and the reset
then clears its effect. An access that starts within four ``fclk`` cycles
after ``rst_n`` rises can still get ERROR. Hold ``rst_n`` low for at least
16 ``fclk`` cycles, so that the fabric side can see the reset.

Fabric reset
~~~~~~~~~~~~

``frst_n`` resets the AHB slave alone. The core side, with its registers and
counters, keeps running. While ``frst_n`` is low, and for two ``fclk``
cycles after it rises, the slave holds ``ahb_hreadyout`` high, ``ahb_hresp``
low and ``irq`` low, and takes no transfer. A transfer in those cycles ends
at once with OKAY and has no effect, and the read data of such a transfer
are not defined. The slave raises its request to the core side at the
second ``fclk`` edge after the address phase, or later while the previous
access's handshake is still closing. A fabric reset that arrives before
then discards the access, and a write has no effect. One that arrives later
finds the access in flight across the handshake: it is completed on the
core side, so a write takes effect, and discarded on the fabric side. The first access after the reset may wait
until that handshake has closed, and is then served normally.

Registers
---------

Registers are 32 bits wide at word offsets. Only word accesses are served,
and any other size gets an ERROR response. Address bits 1:0 are ignored. Offsets that are not listed read
as zero and ignore writes. Each access crosses into the core domain by a
four-phase handshake, so it takes several ``fclk`` cycles of wait states.
All registers are in the core domain and are reset by ``rst_n``. Bits that
the table does not list read as zero and ignore writes.

====== ================= ===== ===============================================
Offset Name              Type  Contents
====== ================= ===== ===============================================
0x00   CTRL              RW    Bit 0 DEMOTE_EN, bit 1 UE_IRQ_EN, bit 2
                               CE_IRQ_EN, bit 3 PROT_IRQ_EN. Reset 0.
0x04   THROTTLE          RW    Bits 7:0 GAP. Reset 0.
0x08   STATUS            RO    Bits 5:0 live entries, bits 25:16 hints in the
                               intake queue.
0x0C   ECC_STATUS        W1C   Bit 0 CE, bit 1 UE (sticky), bits 4:2 the
                               lowest granule with an error in the last
                               transfer that had one, bits 15:8 that
                               granule's syndrome {p, s[6:0]}. Bits 4:2
                               and 15:8 ignore writes.
0x10   CE_COUNT          RW    Granules corrected.
0x14   UE_COUNT          RW    Granules found uncorrectable.
0x18   HINT_COUNT        RW    Hints taken into the queue.
0x1C   DUP_COUNT         RW    Hints dropped as duplicates.
0x20   DROP_COUNT        RW    Hints dropped while DEMOTE_EN was 0.
0x24   DEMOTE_COUNT      RW    Acknowledgments taken for SENT entries.
0x28   CANCEL_COUNT      RW    CANCEL updates sent.
0x2C   ABSENT_COUNT      RW    Absent answers to entries in REQ or
                               REQ_CANCELLED.
0x30   SNOOP_HIT_COUNT   RW    Snoops answered from staging.
0x34   WB_COUNT          RW    Write-backs passed through.
0x38   STALE_ACK_COUNT   RW    Acknowledgments of the other generation.
0x3C   PROT_ERR          W1C   Bit 0 ANSWER, bit 1 ACK (sticky).
====== ================= ===== ===============================================

Counters are 32 bits, wrap at 2\ :sup:`32`, and reset to 0. A write to a
counter sets it to the written value. A write that meets an increment in
the same cycle wins. A read returns the value in the core domain's cycle
that carries out the access. Writing 1 to a sticky bit clears it, and an
event in the same cycle sets it again.

``irq`` is high while (``ECC_STATUS.UE`` and ``CTRL.UE_IRQ_EN``) or
(``ECC_STATUS.CE`` and ``CTRL.CE_IRQ_EN``) or ((``PROT_ERR.ANSWER`` or
``PROT_ERR.ACK``) and ``CTRL.PROT_IRQ_EN``), so a protocol error of a
neighbor reaches software without polling. The three terms are combined in
one core-domain register, which follows the sticky bits and the enables one
``clk`` cycle later and is synchronized to ``fclk`` through two flip-flops
and registered again at the pin. So the ``irq`` pin register follows a
change of any of these bits within four ``fclk`` cycles of the ``clk`` edge
that makes the change: one ``clk`` cycle, at most one ``fclk`` cycle to the
next ``fclk`` edge and two more. That is 3.33 ``fclk`` cycles at 1.2 GHz
(3.4 in the 1.0 GHz grade) and leaves 1.67 ns (1.5 ns) for the crossing,
whose delay is bounded at 833 ps in both grades. A first synchronizer
stage that goes metastable only moves the change to the next ``fclk`` edge,
which the bound already counts. The pin follows its register by the output
delay of the AHB-Lite budget. A term that holds for less than one ``fclk``
period gives either no change on ``irq`` or a change of exactly one
``fclk`` cycle.

A write carried out in cycle c changes a register from cycle c+1, and a
read carried out in cycle c returns the values of cycle c. An answer in
cycle R that sets ``PROT_ERR.ANSWER`` sets it from cycle R+3, and an
acknowledgment in cycle K that sets ``PROT_ERR.ACK`` sets it from K+3. So
such an answer or acknowledgment two cycles before the cycle in which a
write of 1 to that bit is carried out meets the write in the same cycle:
the bit stays set, and ``irq``, if ``CTRL.PROT_IRQ_EN`` is 1, stays high
without a gap. An answer or acknowledgment one cycle earlier sets the bit
in cycle c alone, and the write clears it. One cycle later, the bit is
clear for one cycle and then set again. In both cases ``irq`` may or may
not change for one ``fclk`` cycle.

A part built from release 1.0 has no ``CTRL.PROT_IRQ_EN`` and no protocol
error term of ``irq``. It reads ``CTRL`` bit 3 as zero and ignores writes
to it.

AHB-Lite behavior
~~~~~~~~~~~~~~~~~

A transfer starts in an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans`` NONSEQ or SEQ. The data phase holds ``ahb_hreadyout`` low
until the core side has carried out the access, then ends with
``ahb_hreadyout`` high, ``ahb_hresp`` low and, for a read, the data. An ERROR
takes the usual two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low,
then both high. IDLE and BUSY transfers get a zero-wait OKAY.

Meeting on one address or resource
----------------------------------

=============================================== ==============================
Event                                           Outcome
=============================================== ==============================
Two hints to one line, back to back or far      The second is dropped while
apart                                           the first's entry is live,
                                                and allocated once it is free.
Hint compared in the cycle before its line's    Dropped. An entry that is
entry is free                                   FREE in the compare cycle
                                                counts as free.
Hint after a write-back of that line            Allocated. The L2 answers
                                                absent if it no longer holds
                                                the line.
Store, snoop or fill against each phase         See the match tables above.
Store or snoop at the launch                    See `Races at the launch`_.
Store and snoop hit on two entries and a        All three act in that cycle.
launch of a third in one cycle                  COMMIT takes ``l2_upd``, and
                                                the CANCELs follow one a
                                                cycle.
CANCEL against its request                      CANCEL leaves after the
                                                answer to the request.
Acknowledgment of the other generation          Dropped.
Acknowledgment while a snoop response waits     The entry frees after the
                                                response has read staging.
Answer and write-back in one cycle              Impossible: one ingress
                                                transfer a cycle.
Write-back and launch for one egress slot       The write-back goes first.
Snoop response and launch for one egress slot   The snoop response goes first.
AHB access against each reset                   See `Resets`_.
=============================================== ==============================

Throughput
----------

An entry is busy from its allocation to the first cycle in which it can be
allocated again. With the request in cycle A+1, the answer R cycles after
the request and the acknowledgment K cycles after the flit, an entry that
launches as soon as it is staged is busy for 8 + R + K cycles: one cycle from
allocation to request, five from answer to flit, and two from
acknowledgment to reuse. The testbench answers 8 cycles after each request
and acknowledges 48 cycles after each flit, which makes the 64-cycle LLC
loop, so 32 entries carry one line every two cycles.
