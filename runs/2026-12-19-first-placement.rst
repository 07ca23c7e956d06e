First placement of the base outline
===================================

The first floorplan put the intake register files between the ingress and
the staging columns, as the plan's sketch shows. In the outline that the
smaller netlist gives, that position blocked the line's path east.

========================================= =========== ===============
Trial                                     Worst setup GR overflow
                                          (ps)        (tracks)
========================================= =========== ===============
Intake between ingress and staging, low   not judged  1,394
Intake between ingress and staging, high  not judged  126
Ingress and flit register fenced          -59         1,756 to 3,024
Intake in the upper west corner           +28.0       29 (M6 28, M4 1)
========================================= =========== ===============

The corner position was kept. The west and east pins were moved below the
intake row (below 104.4 um, 0.68 H), and the fences were dropped because
they pushed cells into the channels between the staging rows. M6 use over
the staging columns is 30.9% at most (limit 60%), and every overflowing
gcell edge still has free tracks.

The worst paths after detailed placement, at SS with ideal clocks, scan
flops, clock gates, derates and uncertainty:

::

  +28.0 ps  u_ingress.i0_line[126] -> u_ingress.i1_ue_count[0]
  +38.3 ps  u_ingress.i0_line[126] -> u_ingress.i1_ue_count[1]
  +60.0 ps  u_ingress.i1_ce_count[1] -> u_regs.g_counter[0].count[31]

The first two run from the captured line through a syndrome tree into an
adder chain that counted the corrected and uncorrectable granules in the
same cycle. The RTL now keeps the per-granule masks in I1 and counts them
one stage later, which takes the adder chain off the decode stage. The strip
outline placed at +36.2 ps with 37 tracks of M6 overflow.
