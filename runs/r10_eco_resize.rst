.. ==============================================================
.. r10_eco_resize.rst  ECO with capacitance resizing, sign-off
.. ==============================================================

==============================================
r10 ECO with capacitance resizing and sign-off
==============================================

1 What was run
==============

The routed base database of run r08 (commit 3e69ac7, RTL of commit
61b768e) was copied into a clean checkout of commit f423672 and taken
through ``make eco`` at 8 threads, the own layout checks of
``make signoff`` (clock with SRAM windows, gating share, scan shift,
power, power sources, views, each with its failing input) at 4 threads,
and ``signoff run signoff/cpr_top.toml --record``. The stages were run one
target at a time, not as one ``make signoff``, and the gating proofs,
which read only the RTL, were taken from run r08.

2 Cause and fix
===============

Runs r08 and r09 missed sign-off's capacitance limit at the slow corner,
which takes the maximum RC (runs/r09_eco_design_repair.rst). The ECO
stage now reads the drivers over their limit from report_check_types on
sign-off's slow parasitics and gives each the next drive strength of its
function. On r08's database it resized one driver and then repaired hold
as before:

.. code-block:: text

   eco: output6759 sg13g2_buf_1 -> sg13g2_buf_2
   eco: 1 drivers resized for capacitance
   [INFO RSZ-0032] Inserted 26 hold buffers.
   eco: 148 nets rerouted

The figures of the final layout are given below against run r08.

======================================  ==============  ==============
Figure                                  r08             r10
======================================  ==============  ==============
pins over their capacitance limit       1               0
sign-off setup WNS (ns)                 +0.469          +0.469
sign-off hold WNS (ns)                  +0.044          +0.042
clk_core insertion / skew, slow (ns)    2.397 / 0.500   2.397 / 0.500
SRAM offsets at slow (ns)               0.042 to 0.398  0.041 to 0.399
flops behind clock gates                99.34%          99.34%
two carriers against full load          39.3%           39.3%
static drop VDD (%)                     0.074           0.074
static drop VSS (%)                     0.108           0.108
======================================  ==============  ==============

The sign-off run ended with SIGNOFF FAIL: 27 checks passed, electrical
included, and drc failed on one marker of the kit's deck:

.. code-block:: text

   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1390.08, 737.77) in cpr_top

The detailed router of the ECO had ended with no violation, and run
r06's layout had passed the same deck. The marker was not analysed, and
no ECO round to remove it was run. It stands in signoff/pending. The
run renewed runs/signoff.csv with its figures (setup +0.469 ns, hold
+0.042 ns, sign-off workload power 26.36 mW).

3 Not met or not run
====================

The layout of this run was not made by one ``make signoff``. The ECO
stage was changed after run r08, and a clean ``make signoff`` with it has
not been run. ``make check-gating-shared`` still fails on the
derotator. The hold delay cells of the netlist (604) and the setup
margin's cost in routing time were not analysed.
