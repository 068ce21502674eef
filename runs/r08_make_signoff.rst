.. ==============================================================
.. r08_make_signoff.rst  First end-to-end make signoff
.. ==============================================================

=================================
r08 First end-to-end make signoff
=================================

1 What was run
==============

Commit 3e69ac7 (RTL of commit 61b768e) was cloned into a clean folder
and built with one ``make signoff`` at 8 threads: synthesis to GDS, the
ECO stage, the gating proofs, every own check with its failing input and
``signoff run signoff/cpr_top.toml --record``. The sign-off step was
stopped after 38 minutes, once its electrical check had failed and the
ECO script had been changed (section 3), and run r09 repeated the ECO and
the sign-off run on this run's routed database. Up to then the run had
taken 2 hours 36 minutes.

2 Cause and fix
===============

Run r07 had shown the power of the new clock gate enables, but the hold
proof of the shared units then found the header decoder's
``complete_flag`` left at 1 while the shared gate was closed after a
result or a clear (runs/r07_gate_enables.rst). Commit 61b768e clears
the flag with ``done_flag`` and drain. The layout of r08 follows from
the same scripts as r07.

The figures of the two runs are given below.

======================================  ==============  ==============
Figure                                  r07 after ECO   r08 after ECO
======================================  ==============  ==============
logic cells                             31,209          31,260
logic area (um2)                        563,769         562,275
setup WNS at global route, flow (ns)    +0.267          +0.170
setup WNS routed, flow (ns)             +0.53           +0.72
setup WNS routed, sign-off RC (ns)      -0.05           +0.43
hold WNS routed, sign-off RC (ns)       -0.01           -0.03
ECO: resized, hold buffers, nets        1, 45, 213      0, 26, 146
hold delay cells in the netlist         769             604
detailed route time (s, 8 threads)      1,761           1,937
clk_core insertion / skew, slow (ns)    2.432 / 0.470   2.397 / 0.500
full load, standard cells (mW)          24.52           24.76
two carriers against full load          39.4%           39.3%
sign-off setup / hold WNS (ns)          not run         +0.469 / +0.044
======================================  ==============  ==============

The routed slacks before the ECO are those that the ECO session read on
sign-off's parasitics. With the flow's setup margin, sign-off's
maximum-RC corner no longer needed setup repair, and the ECO only added
hold buffers.

Of the sign-off checks that ended before the stop, 26 passed (slack in
both modes at all three corners, clocks, crossings, equivalence, bench,
gatesim, coverage, mutants, routing, antenna, grid, power, ir and lvs
among them). The electrical check failed at the slow corner in both
modes:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output6759/X 308.2 fF (at most 300)

The driver is a sg13g2_buf_1 on an SRAM write-data net, which the flow
had left within its limit with nominal extraction. The drc, record and
goals checks had not ended.

3 Not met or not run
====================

The ECO stage repaired only setup and hold on sign-off's parasitics.
From commit e24756a it runs repair_design first, and it counts a resized
cell's nets as touched. Run r09 applied that stage to this run's routed
database.
``make check-gating-shared`` failed, because the derotator's hold proof
from reset leaves 72 of its 127 registers undecided at the limit. The
header decoder, the estimator and carrier control's drain rules were
proven. The miss stands in signoff/pending. The failing input of the
gating proof ran every proof of the bad copy in this run and took 20
minutes, and the target was then limited to the carrier proof. The
testbench and own checks of the landing commit were changed after this
run (commit 524d282), so its bench, coverage and mutant figures are
those of the landing commit's CI run.
