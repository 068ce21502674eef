.. ==============================================================
.. r14_make_signoff.rst  make signoff with the wait runs and proof
.. ==============================================================

====================================
r14 make signoff of commit ae34b3b
====================================

1 What was run
==============

Run r14 built cpr_top with one ``make signoff`` at 8 threads from a clean
checkout of commit ae34b3b: synthesis to GDS, the ECO stage, the gating
proofs, every own check with its failing input and
``signoff run signoff/cpr_top.toml --record``. Its RTL, constraints, flow
and ECO scripts are those of runs r12 and r13. It is the first
``make signoff`` run that holds the ``header_wait`` passes of commit
0904f42, the proof for control mutant 91 of commit 504ae11 and the
``pilot_wait`` run of commit ae34b3b, with the failing inputs of all
three (22 own checks in all).

2 Result
========

The sign-off run passed, and 23 of the 25 steps of ``make signoff``
(the flow, the ECO, the sign-off run and 20 of 22 own checks) passed:

.. code-block:: text

   === power: FAIL (69 s), see build/signoff-own/power.log
   === power_bad: FAIL (74 s), see build/signoff-own/power_bad.log
   SIGNOFF PASS cpr_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   23 passed, 2 failed

The new checks passed: the mutant 91 proof and its failing input, the
failing inputs of ``header_wait`` and ``pilot_wait``, and both runs on RTL
and, under gatesim, on the synthesized and final netlists from all four
start states:

.. code-block:: text

   header_wait: 17 headers, worst first output after 202 cycles (limit 206), worst 1718 symbols stored
   pilot_wait: 34 pilot blocks, worst first output after 136 cycles (limit 138), 165 beside a header segment (limit 182), worst 1559 symbols stored
   === confirmed: pass (13 s)
   === confirmed_bad: pass (12 s)
   === header_wait_bad: pass (477 s)
   === pilot_wait_bad: pass (57 s)

``make power`` and ``make power-bad`` failed before any power figure,
because Verilator 5.046 stopped with an internal error while it built
the netlist simulation with ``--trace-saif``:

.. code-block:: text

   POWER FAIL  Verilator build failed (see build/power/sim/build.log)
   %Error: Internal Error: tb/cpr_tb.sv:2014:9: ../V3Localize.cpp:210: AstVarRef not under function

The line is the forked task of the ``header_wait`` run that counts the
stored symbols in every cycle. The sign-off bench, gatesim and the other
own checks build the testbench without SAIF tracing and were not
affected. Commit c62d765 turns the task into an always block that samples
while the run is watching, and the twelve sign-off bench runs of that
commit print the same lines as those of commit 74d59b2. Run r14p then
checked out commit c62d765 beside the build of run r14 and ran
``make power`` and ``make power-bad`` on its final netlist. Both passed,
with the figures of run r13:

.. code-block:: text

   workload     100 to 1700         99.91   27.338   24.761   2.578 11.003  100.0  100.0  full load
   idle         20 to 170           99.91    1.473    1.471   0.002  1.132    5.9    5.4  PASS (limit 15.0%)
   two_carrier  100 to 1000         99.91   10.355    9.727   0.627  4.785   39.3   37.9  PASS (limit 45.0%)
   POWER PASS
   power-bad: PASS, run.sh rejected every damaged input

The DEF files of run r14, with the date lines left out, are the same as
those of runs r12 and r13 for the base and the ECO layout, and every
layout, timing, clock and drop figure is theirs (setup WNS +0.469 ns,
hold WNS +0.042 ns, 0 DRC markers, 31,255 logic cells). Coverage (98.3%
of lines, 96.8% of branches) and the mutant draw (29 of 30, 19 of 20
control) are unchanged.

The whole ``make signoff`` took about 3 hours, with CI runs and bench
work beside it: the flow 2,853 s, the ECO 626 s, the own checks 2,648 s
and the sign-off run 4,646 s, of which DRC took 4,640 s. The worst paths,
the congestion and the layout checks are in runs/r14_excerpts.txt.

3 Not met or not run
====================

``make power`` and ``make power-bad`` failed in run r14 itself and passed
only in run r14p, on commit c62d765. The lock check had nothing to
compare in the clean checkout, and ``signoff lock`` passes on the
project's checkout. Control mutant 91 survives every bench run and is
covered by the proof, whose decoder bound section 4.1 states for the
fullest carrier only. All-mutant 23 survives at the ports and is caught
by ``make check-gate-quiet``. The occupancy model tests run in CI
(``make model-test``), and ``make signoff`` does not run them.
