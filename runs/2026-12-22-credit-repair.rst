2026-12-22 egress credit repair
===============================

Two defects of the egress's flit and write-back credits were found in
release 2.1, and both were repaired in the RTL (commits ``12a31cd`` and
``46cf53c``). Both outlines were then laid out again with the unchanged
flow. This record gives the cause, the tests before and after, the review
of the repair, and the two layouts. The sign-off of the layouts is in
``runs/2026-12-22-credit-closure.rst``.

Lock-out with two flit credits
------------------------------

A grant was made whenever a flit credit was free and fewer than two grants
were unused, ahead of snoop responses and launches::

  assign grant = some_credit & !granted[1] & wb_credit_allowed;
  assign credit_ok = grant ? two_credits : some_credit;

A mesh stop that returns two flit credits had both reserved by the two
grants, and the L2 may hold its grants for as long as it has nothing to
write back. The test ``credit_floor`` gives the case: two flit credits, an
L2 that keeps its grants, one dirty demote, and a snoop to another line
40 cycles after the answer. On release 2.1's RTL it ended with 12 errors
(the entry never launched, the SNP_MISS never left, the snoop credit never
came back, and two grants were held). A grant is now made only while two
flit credits are free, so it never takes the last one, and a flit needs
one. ``credit_floor`` then sees the write-through and its COMMIT five
cycles after the answer, the SNP_MISS exactly four cycles after the snoop
and the snoop credit in the cycle after it.

Write-backs at one every two cycles
-----------------------------------

A grant held one of the two places from the cycle after it was decided
until its write-back was captured in I0. For an L2 that sends in the cycle
after each grant that is three cycles, and the place is free for a new
grant in the fourth, so two places carried two write-backs in four cycles.
The test ``wb_rate`` (15 flit credits, each returned 1 to 3 cycles after
its flit, an L2 that sends whenever it holds a credit) measured 0.500
write-backs a cycle over 3,500 cycles on release 2.1's RTL. With four
places it measures 1.000.

Review of the repair
--------------------

The repair was reviewed from the interface document and the RTL change,
with a Poppy testbench of the egress alone and 162 random runs of 2 to 15
flit credits, returns 1 to 3 cycles late, and ``l2_ready`` dropped every
few cycles. No credit was lost or counted twice, neither counter left its
range, and every write-back left exactly three cycles after it was
presented. The review found one fault of the repair itself (DR-27): with
two flit credits returned three cycles late and a snoop response waiting
every two cycles, each credit carried a response as it came back, a grant
never found two free, and the L2 got one grant in 3,250 cycles. Release
2.1 had given grants first and passed 732 write-backs there.

A flit now waits while the L2 holds no grant, ``l2_ready`` permits grants
and fewer than two flit credits are free, so the next returned credit
makes a grant. The test ``grant_starve`` gives the case over 3,000 cycles:

============================ ============ ============ ===================
RTL                          Grants       Write-backs  Longest grant gap
============================ ============ ============ ===================
``12a31cd`` (first repair)   0            1            none
``46cf53c`` (grant wait)     333          334          9 cycles
============================ ============ ============ ===================

The gap of nine cycles is the loop from a grant through the write-back's
capture and flit to the return of both credits, which the test asserts as
its bound. The review's other findings were to the documents (DR-28 to
DR-30 in the design review): a write-back in every cycle keeps flits
waiting, the rate depends on the flit credit count as (N - 1) / (6 + D),
and an L2 that sends without a credit is neither stopped nor reported.

The testbench's model now follows the rules exactly: a grant must come in
exactly the cycles in which two credits are free, fewer than four grants
are unused and ``l2_ready`` permits grants, a flit must wait exactly while
the grant-wait rule holds, and a flit with a free credit must leave
otherwise. Three expectations of older tests changed with the rules (the
first credits returned one at a time now make one grant, and the helper
that uses up every credit and the one that holds them back end as before
by other steps). Every run of the testbench passes on the repaired RTL in
Poppy and in Verilator, and every run fails on release 2.1's RTL at its
first grant.

Layouts
-------

The flow was not changed. Each outline was built at eight threads, first
from the first repair and then from the grant wait.

=================== ========== =========== =========== =========== ===========
Layout              Outline    SLVT before SLVT after  Setup, SS   Hold, FF
                               recovery    recovery    (sign-off)  (sign-off)
=================== ========== =========== =========== =========== ===========
First repair        base       6,540       2,371       +30.2 ps    +11.5 ps
First repair        strip      1,425       455         +16.3 ps    +11.0 ps
Grant wait          base       1,238       398         +27.3 ps    +11.5 ps
Grant wait          strip      1,290       496         +23.6 ps    +11.2 ps
=================== ========== =========== =========== =========== ===========

Slacks are from ``signoff run --only slack,electrical`` on each final
layout, which passed in all four. The first repair's base left 21.7% of its
cells SLVT after the repair that follows the clock tree, against 7.0% in
the strip, although both started from the tracker entries' clock gate
enables at about -220 to -250 ps. The recovery stage then stopped at its
floor of 20 ps with 2,371 SLVT cells. The grant wait changed the netlist
again, and its base came out like release 2.1's (1,298 SLVT cells before
recovery there). The cause of the first base's SLVT count was not found,
and a layout of the same flow can land either way after a small change of
the netlist.
