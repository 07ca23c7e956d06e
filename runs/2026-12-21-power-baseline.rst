2026-12-21 power baseline of release 2.0
=========================================

This record breaks down the power of release 2.0's routed layouts before
any change for release 2.1. The layouts are those of runs
``2026-12-21-fast-closure`` and ``2026-12-21-release-2.0``, which are byte
for byte the same.

What was run
------------

* ``make report-power-classes`` on each outline's final layout, with the
  whole sign-off run's parasitics and workload activity (the steady window
  of ``+test=workload``, 1,355 to 12,018 ns), at SS, TT and FF, each corner
  in a session of its own. At TT the standard cells come within 0.02% of
  the sign-off's own per-instance table in both outlines.
* ``make report-power-idle``: the routed netlist runs ``+test=registers``,
  and the activity of cycles 200 to 2,799 is dumped. In that window the
  core side carries no hint, store, fill, L2 answer, snoop or mesh credit
  (the window module watched every valid and credit port), and the bench
  makes 96 register transfers over AHB.
* ``make signoff-power-corners``: the sign-off's power and IR drop checks at
  SS and FF (``signoff/dme-fast-corner.toml``), in a worktree of commit
  ``2b4bce4`` with that configuration copied in.

Standard-cell power at TT
-------------------------

The workload at 1.2 GHz, all but the register files, in mW.

============================= ======= ======= ==========
Class                         Base    Strip   Idle, base
============================= ======= ======= ==========
``clk`` tree and its nets     3.43    3.33    2.34
``fclk`` tree                 0.06    0.05    0.06
Clock gates                   0.12    0.14    0.05
Flop clock pins               3.51    3.53    1.36
Flops, other                  2.48    2.49    0.55
Combinational logic           4.84    4.88    2.15
Setup repair cells            2.85    2.84    1.71
Hold repair cells             1.02    0.90    0.46
Port buffers                  1.54    1.65    1.61
Spares and ties               0.14    0.14    0.14
All standard cells            20.02   19.98   10.44
============================= ======= ======= ==========

======================= ======================== ========================
Corner                  Base                     Strip
======================= ======================== ========================
SS, standard cells      17.12 mW, leakage 707 uW 16.81 mW, leakage 465 uW
TT, standard cells      20.02 mW, leakage 96 uW  19.98 mW, leakage 55 uW
FF, standard cells      25.80 mW, leakage 58 uW  25.76 mW, leakage 32 uW
SLVT leakage at TT      61.6 uW in 5,363 cells   16.9 uW in 1,369 cells
Sign-off power, SS      193.1 mW                 192.8 mW
Sign-off power, TT      196.0 mW                 196.0 mW
Sign-off power, FF      201.8 mW                 201.8 mW
IR drop, SS (VDD, VSS)  2.89%, 3.18%             2.89%, 3.18%
IR drop, TT             2.34%, 2.58%             2.35%, 2.58%
IR drop, FF             1.94%, 2.14%             1.94%, 2.14%
======================= ======================== ========================

The sign-off's figures add the register files' Liberty power (125.7 mW) and
the specification's assumed 50.4 mW for them. The kit's SS Liberty is at
100 C, so SS leakage is seven times TT's. The register files draw most of
the current near the staging columns, and at SS the same power at 0.63 V
takes 11% more current than at 0.70 V, so the worst drop, at
``u_staging.g_line[0]``, reads 20.0 mV or 3.18% of the supply. The
sign-off judges IR drop at TT, where it passes.

The idle figure is half the workload's. Most of it is the clock tree and
the flop clock pins, as expected, but 2.15 mW of logic and 1.71 mW of
setup repair cells switch with no traffic at all: the testbench drives new
values on the address and data ports while their valid bits are low, as a
neighbour may, and the store, fill and snoop address registers and the
hint capture register took them in every cycle, so the match logic of all
32 entries followed.

Findings of the review of release 2.0
-------------------------------------

R1, the base's clock tree. The timing-driven tree builder gave registers on
late paths leaves of their own, so that it could spend skew on them within
the 25 ps bound (``CTS-0911``: 39 ps held back for a tree with skew on
purpose). The base's placement had less slack when the tree was built
(+5.0 ps at detailed placement, against +10.5 ps in the strip), so more of
its registers were split off: 507 leaf nets with a median of 8 registers
over 20 um, against 326 leaves with a median of 13 over 33 um in the
strip. The smaller leaves took two more levels and 669 buffers. The same
placement built without timing gave 297 leaves with a median of 13 and
365 buffers.

R2, leakage. Repair swaps cells to SLVT while paths are short and never
swaps them back once the period is met. Of the base's 5,363 SLVT cells,
1,502 came from synthesis and 2,749 from the repair during placement. A
trial of the new recovery stage on the 2.0 base kept setup at +20 ps and
swapped 3,574 of them back to LVT (1,789 left).

R3, setup repair. Of the base's 4,271 setup repair cells, 2,560 were
already in place after placement, added by the timing-driven placement's
repair. On the final layout 2,148 of the 3,731 repair buffers lie on paths
with more than 100 ps of setup slack at SS, and only 181 on paths with less
than 50 ps (strip: 1,720 and 301). Their own power is small (0.44 mW
internal); most of the class's 2.85 mW is the switching of the long nets
that they drive, which the logic would drive without them.

R4, corners. The table above gives SS, TT and FF. SS is the corner that
the chip budgets leakage at, and it is also the one whose IR drop is over
3%.

R5, the 393 flops with a load enable and no clock gate. Their clock pins
take 0.50 mW at TT in the base (1.5 uW a flop on ``clk``, 0.5 on ``fclk``).
The largest groups are the hint stages (86 flops), the held register
access (39), the read data (32), the turn mask (32) and the tracker's
acknowledged and dirty bits (64, one bit an entry). The gain of a gate
depends on how often its enable is high: the register groups idle in the
workload, and the hint stages and the turn mask load about every other
cycle.

What followed
-------------

The largest avoidable class was the logic behind the ungated pin
registers, so release 2.1 gates those first (record
``2026-12-21-power-recovery.rst``).
