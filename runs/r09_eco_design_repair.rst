.. ==============================================================
.. r09_eco_design_repair.rst  ECO with design repair, sign-off
.. ==============================================================

============================================
r09 ECO with capacitance repair and sign-off
============================================

1 What was run
==============

The routed base database of run r08 (commit 3e69ac7, RTL of commit
61b768e) was copied into a clean checkout of commit e24756a and taken
through ``make eco`` at 8 threads, the own layout checks of
``make signoff`` (clock, gating share, scan shift, power, power sources,
views, each with its failing input) at 4 threads, and
``signoff run signoff/cpr_top.toml --record``. The stages were run one
target at a time, not as one ``make signoff``. The sign-off run and the
own checks were stopped once the electrical check had failed again
(section 3).

2 Cause and fix
===============

Sign-off's electrical check in run r08 found one sg13g2_buf_1 on an SRAM
write-data net at 308.2 fF against 300 fF at the slow corner, which
takes the maximum RC. The ECO stage now runs repair_design on sign-off's
parasitics ahead of the timing repair. On r08's database it found one
capacitance and six fanout violations and inserted 7 buffers, found no
setup violation, and inserted 30 hold buffers. It rerouted 157 nets, and
the flow's own read after the ECO was setup +0.34 ns and hold +0.05 ns.

The figures of the sign-off run before it was stopped are given below
against run r08.

======================================  ==============  ==============
Figure                                  r08             r09
======================================  ==============  ==============
sign-off setup WNS, func slow (ns)      +0.469          +0.246
sign-off hold WNS, fast (ns)            +0.044          +0.042
pins over their capacitance limit       1               2
worst capacitance, slow (fF)            308.2           345.7
======================================  ==============  ==============

3 Not met or not run
====================

The electrical check failed again, and worse:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout19609/X 345.7 fF (at most 300), output6759/X 308.2 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout19609/X 311.4 fF (at most 300)

repair_design judged capacitance on its own estimate of the routed nets,
so it did not see the 308.2 fF driver, and it buffered six nets whose
fanout it counted with their antenna diodes, one of them into a new
345.7 fF net. Commit f423672 replaces it with a resize of every driver
that report_check_types finds over its limit on sign-off's slow
parasitics (run r10). Of the sign-off checks, 26 had passed when the
run was stopped during drc. Of the own checks, the clock, gating share
and scan shift checks passed with their failing inputs, and the power,
power source and view checks were not run.
