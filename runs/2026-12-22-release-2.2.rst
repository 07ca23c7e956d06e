Release run of 2.2
==================

The release run of release 2.2 was ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` on a clean clone of commit ``d7b3b10``, in a
folder beside the project's with an empty build folder. It took 56
minutes and ended with SIGNOFF PASS on both outlines. Release 2.2 is
signed off.

It synthesized the RTL, built both outlines to GDS with their views, then
ran for both outlines side by side the whole sign-off at 1.2 GHz with the
release bars (``signoff/dme-fast.toml``), and beside each the timing of the
1.0 GHz grade (``signoff/dme.toml``, ``--only timing``) and the power and
IR drop at SS and FF (``signoff/dme-fast-corner.toml``), then the
floorplan check, the project's own checks and reports and the spare map,
and last ``make xcheck`` and ``make fourstate``.

Verdicts
--------

::

  PASS  faults       32 of 32 items passed, 762 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dme-fast-base: 32 passed; not applicable: antenna, levels
  PASS  faults       32 of 32 items passed, 734 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dme-fast-strip: 32 passed; not applicable: antenna, levels
  SIGNOFF PARTIAL dme-base (not signed off): 8 passed; not run: lock, ...
  SIGNOFF PARTIAL dme-strip (not signed off): 8 passed; not run: lock, ...
  XCHECK PASS
  fourstate: 12 passed, 0 failed of 12

Every fault of ``signoff/dme-fast.toml`` was caught in both outlines: the
four planted mutants of ``CTRL.PROT_IRQ_EN`` and the 28 faults of the
project's own checks. The record check found every figure within 2% of
``runs/signoff.csv``, which the record run ``2026-12-22-credit-closure``
had written. The 1.0 GHz timing runs passed on both outlines. The power
and IR runs at SS gave 3.18% (base) and 3.17% (strip) of drop on VSS,
which is printed and not judged, since the limit holds at TT.

Layouts and views
-----------------

The GDS, netlist and SPEF files of both outlines have the SHA-256 that the
record run gave (``doc/release.rst``), and the rebuilt check found the
committed text views equal to those built. Every figure of the record
run's report lines came out the same, for example::

  repair classes base: PASS, 3170 hold cells in 2040 chains classified (219.0 um2), 4210 setup repair cells, 877 input buffers
  power classes base: PASS, standard cells 14.01, 16.67, 21.44 mW at SS, TT, FF; register files 50.4 mW assumed (125.7 mW Liberty); TT +0.02% from the sign-off
  vt mix strip: PASS, SLVT 496 of 35187 cells (1.4%, limit 32%)

The figures of release 2.2 are therefore those of
``runs/2026-12-22-credit-closure.rst``.

Not run
-------

``make dropin`` is not part of the release run. Run by hand against
release 2.1 (``DROPIN_REF=e1a2b24``), it stops at the first write-back
credit that release 2.1 grants from one free flit credit, as the credit
repair intends::

  dropin: FAIL, at 15.995 ns, fclk edge, core cycle 19, port l2_wb_credit is 'h0 in the copy under test and 'h1 in e1a2b24

``make model`` was not run. The pipeline model has no write-back grants,
so it does not cover the repair.
