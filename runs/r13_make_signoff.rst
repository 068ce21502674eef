.. ==============================================================
.. r13_make_signoff.rst  make signoff of the header wait commit
.. ==============================================================

====================================
r13 make signoff of commit 7073fba
====================================

1 What was run
==============

Run r13 built cpr_top with one ``make signoff`` at 8 threads from a clean
checkout of commit 7073fba: synthesis to GDS, the ECO stage, the gating
proofs, every own check with its failing input and
``signoff run signoff/cpr_top.toml --record``. Its RTL, constraints, flow
and ECO scripts are those of run r12. It is the first ``make signoff``
run whose bench holds the ``header_wait`` run of specification section
4.1, with the ten passes of commit c77cc75.

2 Result
========

The sign-off run passed, and so did all 21 steps of ``make signoff`` (the
flow, the ECO, the sign-off run and 18 own checks):

.. code-block:: text

   SIGNOFF PASS cpr_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   21 passed, 0 failed

The DEF files of run r13, with the date lines left out, are the same as
those of run r12 for the base and the ECO layout, and every layout,
timing, clock, power and drop figure of run r13 is that of run r12
(setup WNS +0.469 ns, hold WNS +0.042 ns, 0 DRC markers, 31,255 logic
cells). The ``header_wait`` run passed on RTL and, under gatesim, on the
synthesized and final netlists from all four start states:

.. code-block:: text

   header_wait: 10 headers, worst first output after 201 cycles (limit 206), worst 1718 symbols stored
   PASS  gatesim      24 of 24 items passed

Coverage (98.3% of lines, 96.8% of branches) and the mutant draw (29 of
30, 19 of 20 control) are those of run r12.

The whole ``make signoff`` took 2 hours 40 minutes, with bench and
proof work of up to 8 threads beside it: the flow 2,229 s, the
ECO 505 s, the own checks 2,030 s and the sign-off run 4,850 s, of which
DRC took 4,843 s.

Run r13b then checked out commit 8aec531 beside the build of run r13 and
ran ``signoff run signoff/cpr_top.toml --only design,bench,gatesim`` at 4
threads. Commits 0904f42 to 8aec531 add bench passes, a proof and
documents and change no RTL, constraint or flow script, so the netlists
of run r13 are those of commit 8aec531. The new ``header_wait`` passes
and the ``pilot_wait`` run passed on RTL and on the synthesized and final
netlists from all four start states:

.. code-block:: text

   header_wait: 17 headers, worst first output after 202 cycles (limit 206), worst 1718 symbols stored
   header_wait: peak stored symbols, carrier 1 1635, carrier 2 2003 (limit 2048, occupancy model 1996), out_ready low at most 300 cycles in 15000
   pilot_wait: 34 pilot blocks, worst first output after 136 cycles (limit 138), 165 beside a header segment (limit 182), worst 1559 symbols stored
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 62 s
   PASS  gatesim      24 of 24 items passed, 1270 s

3 Not met or not run
====================

The lock check had nothing to compare in the clean checkout, and
``signoff lock`` passes on the project's checkout. Control mutant 91
survives every bench run, and all-mutant 23 survives at the ports and is
caught by ``make check-gate-quiet``. The occupancy model tests run in CI
(``make model-test``), and ``make signoff`` does not run them.
