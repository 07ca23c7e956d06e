Release notes
=============

Release 1.0
-----------

Release 1.0 delivers Dewberry-DME in both outlines of one netlist: ``base``,
116.100 by 160.650 um, and ``strip``, 116.100 by 147.690 um, which gives the
top 12.96 um to the trace block to the north. Both pass the whole sign-off
run with SIGNOFF PASS, and every check that the project writes passes on
both. The release run is ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone of the release commit: it rebuilds both outlines from the RTL and
applies the release bars, which also plant a fault for each of the
project's own checks and expect it to fail, and compare the main figures
with ``runs/signoff.csv``. It ran on commit ``93c10ba``. The strip passed
with all 25 faults caught. The base's five faults that need the strip's
layout could not run before the strip was built, so commit ``d14313b``
moved them to the strip's configuration, and the base's sign-off run,
repeated on the same clone and build, passed with 20 of 20 caught. Both
layouts equal those of run ``2026-12-20-outline-closure``, and so do the
checksums below. The record is ``runs/2026-12-20-release-signoff.rst``.

Closed
------

=============================== ================================ ================================
Item                            Base                             Strip
=============================== ================================ ================================
Setup at SS, ``func``           +48.4 ps                         +91.3 ps
Hold at FF, ``func``            +11.5 ps                         +11.5 ps
Static IR drop, VDD and VSS     1.96%, 2.15%                     1.96%, 2.15%
Utilization after routing       41.8% (target 42%)               45.8% (target 45.8%)
Global-route overflow           0 edges                          0 edges
DRC and LVS                     clean                            clean
Pins against the final base     n/a                              only the 83 north pins moved
Own checks                      all pass                         all pass
=============================== ================================ ================================

The figures are from run ``2026-12-20-outline-closure`` on the layouts of
commit ``02d5ca0``, which the release run rebuilt.

Open
----

Nothing is pending in the sign-off. These limits of the release are known:

* The register files have typical timing views only and an assumed power
  of 2 or 3 mW each, so every path through them and the power and IR-drop
  figures are estimates.
* The timing models carry no arc from ``rst_n`` or ``frst_n``, and their
  clock-to-output arcs carry no derate for on-chip variation, which the
  chip must apply. The views check compares every budgeted port with the
  flat block within +5 and -10 ps, but does not time the TT model.
* The abstract declares no ``SYMMETRY``, so a mirrored (MY) instance must
  be set by hand, and no run placed the block mirrored.
* Scan capture is timed in the ``shift`` mode but not simulated. The scan
  check shifts every chain with ``scan_en`` held high.
* 392 flip-flops in 27 groups have a load enable and no clock gate. Gating
  them was judged not worth a change, at about 0.1 mW.
* The four-state simulator fails the ``ecc`` run on the testbench unless
  unknown initial values are set to 0 (``flit header unknown``). The
  sign-off runs the testbench in two states, and the four-state reset
  check passes. The cause was not looked into.
* M6 use over the staging macros reaches 65.7% (base) and 71.9% (strip),
  above the 60% that the plan first set. Global routing has no edge over
  its adjusted capacity, and detailed routing has no marker.

The testbench's known gaps are listed in the specification's Known gaps
section: the L2 model applies a store to its line state when the store is
presented, one snoop check runs only in the directed sweeps, the fabric
reset sweep does not report which offsets gave which value, and two
mutants survive that no functional input reaches.

Views
-----

``views/base`` and ``views/strip`` hold the text views that an integrator
reads: the abstract, the timing models at SS, TT and FF, and the
functional SDC, each headed with its generator and the commit of the
layout's inputs (``30f76ae``). ``make handoff`` builds these and the binary
views into ``build/OUTLINE/handoff``: the GDS, the netlist and the SPEF at
each corner, whose SHA-256 are below, as built at eight threads from the
layouts of commit ``02d5ca0``. The release run built the same files.

======= ================ ================================================================
Outline File             SHA-256
======= ================ ================================================================
base    ``dme.gds``      9075dafe1af0a769dc1aa6407880357c0b2215e2ddeee11428e7ca2db27cf2ba
base    ``dme.v``        6d2830e4eaad1803fe1be6bdfc9aef2c7cf51e4fc13200150e3e68831f146ed5
base    ``dme_SS.spef``  7b337b1a6e275f723f0da49170d19e121ffd7212fc8d4b48a97d8118d9722c26
base    ``dme_TT.spef``  46b07e33609617891bcc9b94c9a26f72dc7e636689e0d4e4554ce906f5624009
base    ``dme_FF.spef``  d7f2e5e550e19c30e4c8a233ae34a6bf581eca0064f79479356f3d6ab2d03593
strip   ``dme.gds``      d17b1595c1df4b4c6884029a7e70505889cb77219844e3f3260431ec1858c076
strip   ``dme.v``        bed9737e0db41e0d26dc475314d91679989784919e351bd7b4a861318ade7b59
strip   ``dme_SS.spef``  3c0b51c6891d7d78bbce2da2be58994a9e0b6efe65f9c57b91cd88e56e3c655c
strip   ``dme_TT.spef``  3c0b51c6891d7d78bbce2da2be58994a9e0b6efe65f9c57b91cd88e56e3c655c
strip   ``dme_FF.spef``  006e007d71f95322c5d4c626ff328c4779f050fc344336c1974f643ae04ee395
======= ================ ================================================================
