.. ==============================================================
.. r12_make_signoff.rst  make signoff with every own script
.. ==============================================================

=======================================
r12 make signoff with every own script
=======================================

1 What was run
==============

Run r12 built cpr_top with one ``make signoff`` at 8 threads from a clean
checkout of commit 300c395: synthesis to GDS, the ECO stage, the gating
proofs, every own check with its failing input and
``signoff run signoff/cpr_top.toml --record``. Its RTL, flow and ECO
scripts are those of run r11 (commit 3c90daa). It is the first
``make signoff`` run that holds the shared gating proof of commit 3ee1548
and the ``header_order`` bench run.

Run r12b then checked out commit bf3f354 beside the build of run r12 and
ran ``signoff run signoff/cpr_top.toml --only design,bench,gatesim`` at 8
threads. That commit adds the ``header_wait`` bench run (specification
section 4.1) and changes no RTL, constraint or flow script, so the final
netlist of run r12 is the netlist of that commit.

2 Result
========

The sign-off run passed, and so did all 21 own scripts:

.. code-block:: text

   === gating_shared: pass (153 s)
   === gating_shared_bad: pass (230 s)
   SIGNOFF PASS cpr_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   21 passed, 0 failed

The DEF files of run r12, with the date lines left out, are the same as
those of run r11 for both the base and the ECO layout, and so is the
layout picture. The flow repeats exactly at 8 threads, and every layout,
timing, clock, power and drop figure of run r12 is that of run r11. The
mutant draw of run r12 caught 19 of 20 control mutants, since mutant 101
now fails the ``header_order`` run.

The figures of run r12 are given below against run r11.

======================================  ==============  ==============
Figure                                  r11             r12
======================================  ==============  ==============
own scripts passed                      19 of 20        21 of 21
control mutants caught                  18 of 20        19 of 20
all mutants caught                      29 of 30        29 of 30
lines, branches covered                 98.3%, 96.8%    98.3%, 96.8%
sign-off setup WNS (ns)                 +0.469          +0.469
sign-off hold WNS (ns)                  +0.042          +0.042
clk_core insertion / skew, slow (ns)    2.397 / 0.500   2.397 / 0.500
flops behind clock gates                99.34%          99.34%
idle, two carriers against full load    5.9%, 39.3%     5.9%, 39.3%
sign-off DRC markers                    0               0
sign-off verdict                        SIGNOFF PASS    SIGNOFF PASS
======================================  ==============  ==============

The whole ``make signoff`` took 2 hours 49 minutes, with two CI runs
and two model and bench studies sharing the machine: the flow 2,963 s,
the ECO 658 s and the sign-off run 4,246 s, of which DRC took 4,240 s.
The worst paths, the congestion and the layout checks are in
runs/r12_excerpts.txt. The run's ``--record`` wrote the same
runs/signoff.csv as run r11.

Run r12b passed its three checks, and the ``header_wait`` run passed on
RTL and on the synthesized and final netlists of run r12 from all four
start states:

.. code-block:: text

   header_wait: 6 headers, worst first output after 188 cycles (limit 206), worst 1718 symbols stored
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  gatesim      24 of 24 items passed, 608 s

Run r12c repeated run r12b for commit c77cc75, whose ``header_wait`` run
has four more passes in which the other header's carrier keeps sending.
All three checks passed again, on RTL and on both netlists:

.. code-block:: text

   header_wait: 10 headers, worst first output after 201 cycles (limit 206), worst 1718 symbols stored
   PASS  gatesim      24 of 24 items passed, 620 s

3 Not met or not run
====================

The lock check had nothing to compare in the clean checkout, and
``signoff lock`` passes on the project's checkout. Control mutant 91
(carrier 1's ``confirmed`` never reset) survives every bench run, and
all-mutant 23 survives at the ports and is caught by
``make check-gate-quiet``. The occupancy model test of commit bf3f354 ran
in CI, not in run r12.
