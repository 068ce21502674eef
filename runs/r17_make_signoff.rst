.. ==============================================================
.. r17_make_signoff.rst  Whole make signoff of release 1.0
.. ==============================================================

=========================================
r17 make signoff of commit e6c3ece
=========================================

1 What was run
==============

Run r17 is one ``make signoff SIGNOFF_RELEASE=1 NUM_CORES=8`` of commit
e6c3ece (release 1.0 with the record of run r16) from a clean checkout
placed beside the locked limits, so that sign-off's lock check is
judged. It is the first whole run of the corrected scripts/signoff.sh,
whose sign-off lane makes the recording run (``--record``) and then the
release run (``--release``) in a folder of its own. The flow, the ECO and
the views ran at 4 threads and sign-off at 8, beside the own checks in
three lanes. The flow of run r18 ran beside it from its ECO on.

2 Result
========

All 32 steps passed, the two sign-off runs among them:

.. code-block:: text

   signoff    pass  3752 s
   release    pass  1282 s
   32 passed, 0 failed

   recording run (--record):
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3747 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, levels, faults, record

   release run (--release):
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 751 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, levels, faults

The record that it wrote equals runs/signoff.csv of run r16 line for line
(setup +0.27424 ns, hold +0.040487 ns, 31,174 cells in the size check,
wire length 2,451,191 um), as the 4-thread flow builds the same layout.
``make signoff`` took 2 hours 54 minutes: the flow 3,260 s, the ECO
1,757 s, the views 375 s, then the two sign-off runs one after the
other (84 minutes) beside the own lanes, whose longest steps were
``make power`` (1,172 s) and ``check-header-wait-bad`` (952 s).

3 Not met or not run
====================

Nothing failed. The same items as in run r16 stay open: control mutant
91 survives every bench run and is covered by its proof, all-mutant 23
survives at the ports and is caught by ``make check-gate-quiet``, and
the release run leaves out the kit's extra DRC rules (over 10,000
cells), which the recording run runs.
