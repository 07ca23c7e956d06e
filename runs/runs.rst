Runs
====

Each row is one run of the flow that decided something. WNS and hold are
the worst setup and hold slack of the ``func`` mode at SS and FF, TNS the
total negative setup slack, overflow the global-route tracks over the
router's adjusted capacity (none of them short of tracks), and DRC the
router's markers. Cell area counts standard cells without taps or fill.

========== ======= ================== ========= ===== ======== ========= ===== ========== ======================================
Date       Outline Stage              WNS (ps)  TNS   Hold     Overflow  DRC   Cell area  Record
                                                      (ps)                     (um2)
========== ======= ================== ========= ===== ======== ========= ===== ========== ======================================
2026-12-19 both    synthesis          (+3 est.) 0     n/a      n/a       n/a   n/a        ``2026-12-19-first-synthesis.rst``
2026-12-19 base    detailed placement +28.0     0     n/a      29        n/a   n/a        ``2026-12-19-first-placement.rst``
2026-12-19 strip   detailed placement +36.2     0     n/a      37        n/a   n/a        ``2026-12-19-first-placement.rst``
2026-12-20 base    routed, first      n/a       n/a   n/a      n/a       382   n/a        ``2026-12-20-first-route.rst``
2026-12-20 base    routed, ECO        +184.9    0     +10.6    34        0     4,705.9    ``2026-12-20-first-route.rst``
2026-12-20 strip   routed, ECO        +155.9    0     +10.2    53        0     4,711.1    ``2026-12-20-first-route.rst``
2026-12-20 base    detailed placement +72.5     0     n/a      n/a       n/a   n/a        ``2026-12-20-first-signoff.rst``
2026-12-20 strip   detailed placement +10.1     0     n/a      n/a       n/a   n/a        ``2026-12-20-first-signoff.rst``
2026-12-20 base    whole sign-off     +60.6     0     +10.3    34        0     4,713.8    ``2026-12-20-first-signoff.rst``
2026-12-20 base    whole sign-off     +35.0     0     +8.6     309       0     4,563.6    ``2026-12-20-frozen-signoff.rst``
2026-12-20 strip   whole sign-off     +49.7     0     +11.2    323       0     4,573.6    ``2026-12-20-frozen-signoff.rst``
2026-12-20 base    global route, r1   +33.9     0     n/a      306       n/a   n/a        ``2026-12-20-outline-closure.rst``
2026-12-20 strip   global route, r1   +64.3     0     n/a      759       n/a   n/a        ``2026-12-20-outline-closure.rst``
2026-12-20 base    global route, r3   +19.7     0     n/a      57        n/a   n/a        ``2026-12-20-outline-closure.rst``
2026-12-20 base    global route, r6   +46.0     0     n/a      259       n/a   n/a        ``2026-12-20-outline-closure.rst``
2026-12-20 base    global route, r10  +32.0     0     n/a      0         n/a   n/a        ``2026-12-20-outline-closure.rst``
2026-12-20 base    global route, r14  +22.4     0     n/a      26        n/a   n/a        ``2026-12-20-outline-closure.rst``
2026-12-20 base    whole sign-off     +48.4     0     +11.5    0         0     4,526.6    ``2026-12-20-outline-closure.rst``
2026-12-20 strip   whole sign-off     +91.3     0     +11.5    0         0     4,563.4    ``2026-12-20-outline-closure.rst``
2026-12-20 base    release sign-off   +48.4     0     +11.5    0         0     4,526.6    ``2026-12-20-release-signoff.rst``
2026-12-20 strip   release sign-off   +91.3     0     +11.5    0         0     4,563.4    ``2026-12-20-release-signoff.rst``
2026-12-20 base    spares, whole      +29.6     0     +11.1    0         0     4,674.7    ``2026-12-20-spares-and-change.rst``
2026-12-20 strip   spares, record     +45.9     0     +11.8    0         0     4,623.0    ``2026-12-20-spares-and-change.rst``
2026-12-20 base    change, whole      +29.6     0     +11.1    0         0     4,674.7    ``2026-12-20-spares-and-change.rst``
2026-12-20 strip   change, --only     +45.9     0     +11.8    0         0     4,623.0    ``2026-12-20-spares-and-change.rst``
2026-12-20 base    release 1.1        +29.6     0     +11.1    0         0     4,674.7    ``2026-12-20-release-1.1.rst``
2026-12-20 base    release 1.1, chg.  +29.6     0     +11.1    0         0     4,674.7    ``2026-12-20-release-1.1.rst``
2026-12-20 strip   release 1.1        +45.9     0     +11.8    0         0     4,623.0    ``2026-12-20-release-1.1.rst``
2026-12-20 strip   release 1.1, chg.  +45.9     0     +11.8    0         0     4,623.0    ``2026-12-20-release-1.1.rst``
2026-12-21 base    release 1.1        +29.6     0     +11.1    0         0     4,674.7    ``2026-12-21-release-1.1.rst``
2026-12-21 base    release 1.1, chg.  +29.6     0     +11.1    0         0     4,674.7    ``2026-12-21-release-1.1.rst``
2026-12-21 strip   release 1.1        +45.9     0     +11.8    0         0     4,623.0    ``2026-12-21-release-1.1.rst``
2026-12-21 strip   release 1.1, chg.  +45.9     0     +11.8    0         0     4,623.0    ``2026-12-21-release-1.1.rst``
2026-12-21 base    1.1 layout, 833 ps -137.5    n/a   n/a      n/a       n/a   4,674.7    ``2026-12-21-fast-trial.rst``
2026-12-21 base    1.0 map, placement -21.0     -143  n/a      n/a       n/a   n/a        ``2026-12-21-fast-trial.rst``
2026-12-21 base    1.0 map, gl. route +14.8     0     +7.3     1         n/a   4,686.7    ``2026-12-21-fast-trial.rst``
2026-12-21 base    1.2 map, placement +5.0      0     n/a      n/a       n/a   n/a        ``2026-12-21-fast-trial.rst``
2026-12-21 base    1.2 map, gl. route +12.6     0     +2.7     0         n/a   4,761.3    ``2026-12-21-fast-trial.rst``
2026-12-21 base    1.2 GHz, whole     +32.9     0     +11.5    0         0     4,807.0    ``2026-12-21-fast-closure.rst``
2026-12-21 strip   1.2 GHz, whole     +23.2     0     +9.8     1         0     4,736.8    ``2026-12-21-fast-closure.rst``
2026-12-21 base    release 2.0        +32.9     0     +11.5    0         0     4,807.0    ``2026-12-21-release-2.0.rst``
2026-12-21 strip   release 2.0        +23.2     0     +9.8     1         0     4,736.8    ``2026-12-21-release-2.0.rst``
2026-12-21 base    2.0, power classes +32.9     0     +11.5    0         0     4,807.0    ``2026-12-21-power-baseline.rst``
2026-12-21 strip   2.0, power classes +23.2     0     +9.8     1         0     4,736.8    ``2026-12-21-power-baseline.rst``
2026-12-21 base    LVT tree, routed   +12.9     0     +12.1    n/a       n/a   4,840.1    ``2026-12-21-power-recovery.rst``
2026-12-21 strip   LVT tree, routed   +12.5     0     +11.7    n/a       n/a   4,773.1    ``2026-12-21-power-recovery.rst``
2026-12-21 base    2.1, record        +16.6     0     +11.6    1         0     4,840.1    ``2026-12-21-power-closure.rst``
2026-12-21 strip   2.1, record        +19.0     0     +11.1    1         0     4,773.1    ``2026-12-21-power-closure.rst``
2026-12-21 base    release 2.1, fail  +16.6     0     +11.6    1         0     4,840.1    ``2026-12-21-release-2.1.rst``
2026-12-21 strip   release 2.1, fail  +19.0     0     +11.1    1         0     4,773.1    ``2026-12-21-release-2.1.rst``
2026-12-22 base    credit, 1st repair +30.2     0     +11.5    n/a       n/a   4,813.5    ``2026-12-22-credit-repair.rst``
2026-12-22 strip   credit, 1st repair +16.3     0     +11.0    n/a       n/a   4,785.5    ``2026-12-22-credit-repair.rst``
2026-12-22 base    2.2, record        +27.3     0     +11.5    1         0     4,807.2    ``2026-12-22-credit-closure.rst``
2026-12-22 strip   2.2, record        +23.6     0     +11.2    1         0     4,835.1    ``2026-12-22-credit-closure.rst``
2026-12-22 base    release 2.2        +27.3     0     +11.5    1         0     4,807.2    ``2026-12-22-release-2.2.rst``
2026-12-22 strip   release 2.2        +23.6     0     +11.2    1         0     4,835.1    ``2026-12-22-release-2.2.rst``
========== ======= ================== ========= ===== ======== ========= ===== ========== ======================================

Rows of release 1.1 marked "chg." are the layouts after the metal-only
change.

Placement slack is at SS with ideal clocks, scan flops, clock gates,
derates and uncertainty. Routed slack is from the sign-off command's own
extraction.

Rows "LVT tree, routed" give the flow's own timing of the layout that
release 2.1 adopted, the last of the trials in
``runs/2026-12-21-power-recovery.rst``.

Rows "release 2.1, fail" are the release run of commit ``523f035``, which
failed in the faults check alone.

Rows "credit, 1st repair" are the layouts of the first credit repair
(commit ``12a31cd``), judged by ``signoff run --only slack,electrical``
alone and replaced once the review of the repair changed the RTL again.
Their cell area is the flow's own count after the final stage.
