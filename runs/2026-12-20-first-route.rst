First routed layouts of both outlines
=====================================

Both outlines were taken from detailed placement through the clock tree,
hold and setup repair, global and detailed routing, the ECO stage and the
GDS merge. Each deciding read below used the sign-off command with
``--only`` on the database of the time.

Router markers at the intake register files
-------------------------------------------

The first detailed route of the base outline left 382 M4 markers, all on
the pin edge of ``u_intake.g_bank[2]``. An M5 track lay over its pins, so
the router dropped a via onto each pin, and the via's M4 pad came within
0.024 um of the register file's own VDD stripes. M5 is now kept 0.1 um off
each register file's pin edge while routing and released afterwards. The
next route had no marker.

Unbuffered inputs
-----------------

The first read of ``electrical`` failed on 50 inputs that drove logic with
no buffer at the port, and hold at FF was +7.0 ps. Every input now gets a
buffer at placement, ``scan_en`` and ``test_mode`` by hand because they are
held by case analysis, and the buffers are kept from the ECO's setup
repair, which had dissolved the ``test_mode`` buffer in the strip outline.

Clock slew at the ingress clock gates
-------------------------------------

In the strip outline two clock-gate pins on the root net
(``u_ingress.u_i0_gate``, ``u_i1_gate``) reached 76 ps of slew at SS. A
60 ps limit on every clock net while the tree is built brought them to 47 ps
with 8.7 ps of skew and a 5.4 ps port offset. A 50 ps limit gave 27 ps of
skew and a 16 ps offset, and was not taken.

The register files' clock pins stay on the tree while it is built. Hanging
them on finished leaves afterwards gave 466 ps of slew and 204 ps of skew,
because each register file adds 50 fF to its leaf. The tree builder gives
them leaf buffers of their own on the register branches instead, within -3
to +9 ps of the mean arrival.

Hold margin
-----------

The second read gave +4.6 ps of hold at FF on the base outline, from
``l2_in_line[427]`` into its capture register. The ECO's hold margin went
from 5 to 10 ps, which covers the 4 to 6 ps that flat timing at the chip can
lose.

Figures
-------

=============================== =================== ===================
Figure                          Base                Strip
=============================== =================== ===================
Setup WNS at SS / TT / FF       +184.9 / +294.1 /   +155.9 / +267.8 /
                                +324.7 ps           +304.2 ps
Setup TNS (func)                0                   0
Worst hold (FF)                 +10.6 ps            +10.2 ps
Global-route edges over the     34, none short      53, none short
adjusted capacity
Router markers                  0                   0
Cells (no taps or fill)         34,421              34,458
Cell area                       4,705.9 um2         4,711.1 um2
SLVT share                      14.8%               12.0%
Utilization                     47.0%               51.3%
Clock skew, port offset         16 ps, 5.1 ps       8.7 ps, 5.1 ps
Clock-pin slew at TT            39 ps               32 ps
=============================== =================== ===================

The shift mode failed one item in both outlines: ``rst_n`` into the fabric
side's synchronizer of the core reset state missed by 3.33 ns at SS,
because the crossing bound of 1 ns also caught the bypassed reset, which
carries the 4 ns scan budget in shift. The bound now starts at registers.

The utilization grows from 42.6% after placement to 47.0% because of about
5,400 hold buffers (about 900 inputs with a minimum input delay of 0, and
about 700 register-file write pins that need 50 ps of hold), 889 input
buffers and about 300 clock buffers. The platform's delay cells are barred
by the cell list that synthesis and repair share, and freeing them for hold
repair is the next step to try.

The intake register files ``g_bank[1]`` and ``g_bank[2]`` abut. The router
warns that a checker may fail this, and the sign-off macro and DRC checks
passed.
