.. ==============================================================
.. r07_gate_enables.rst  Clock gate enables that follow the work
.. ==============================================================

===========================================
r07 Clock gate enables that follow the work
===========================================

1 What was run
==============

Commit 2291b0e was cloned into a clean folder and built with
``make signoff`` at 8 threads: the flow from synthesis to GDS, the ECO
stage and the own checks of that commit. The sign-off step was stopped
by hand after it had started, because the hold proof of the shared units
had meanwhile found a fault in the header decoder (section 3), and run
r08 rebuilt the corrected RTL. No sign-off figures were therefore taken
from this run.

2 Cause and fix
===============

In run r06 two carriers on a third of the cycles took 50.5% of the
full-load power against 45%, because the carrier and shared gates were
enabled by the carrier enables and stayed open in every cycle. From
commit 2291b0e each gate is enabled only by the register outputs that
show work below it (spec section 8). In the RTL testbench the carrier
gates of the two-carrier run are open on 37.6% of the cycles and the
shared gate on 45.6%, against 100% before. The same commit gave the
flow's repair after the tree and after global routing a setup margin of
0.3 ns, since sign-off's maximum-RC slow corner had read the long nets of
r06 0.53 ns worse than the flow.

The figures of the two runs are given below. Power is at typical from
testbench activity on the final netlist, standard cells only.

======================================  ==============  ==============
Figure                                  r06 after ECO   r07 after ECO
======================================  ==============  ==============
logic cells                             31,209          31,209
logic area (um2)                        563,021         563,769
utilization at first placement          53.03%          53.06%
setup WNS at global route, flow (ns)    -0.093          +0.267
setup WNS routed, flow (ns)             +0.25           +0.53
setup WNS routed, sign-off RC (ns)      -0.280          -0.05
hold WNS routed, sign-off RC (ns)       -0.010          -0.01
ECO: resized, hold buffers, nets        2, 9, 130       1, 45, 213
hold delay cells in the netlist         567             769
detailed route time (s, 8 threads)      1,098           1,761
clk_core insertion / skew, slow (ns)    2.394 / 0.518   2.432 / 0.470
flops behind clock gates                99.33%          99.34%
full load, standard cells (mW)          27.72           24.52
idle against full load                  5.0%            5.8%
two carriers against full load          50.5%           39.4%
======================================  ==============  ==============

Global routing had no overflow (Metal2 38.3%, Metal3 43.0%), and the
detailed router ended with no violation. The sign-off slacks before the
ECO are those that the ECO session read on sign-off's parasitics. The
setup margin took the maximum-RC miss from -0.28 to -0.05 ns, but the
ECO stage is still needed.

3 Not met or not run
====================

The sign-off run of this commit was stopped, so none of its checks
stand. The scan shift, clock, gating, power, power source and view
checks of ``make signoff`` passed on this layout. The hold proof of the
shared units (``make check-gating-shared``), written after this commit,
found that the header decoder's ``complete_flag`` could stay at 1 while
the shared gate was closed after a result or a clear, so the next header
of that carrier was picked as complete in the first cycle after the gap.
Commit 61b768e clears the flag with ``done_flag`` and drain. The hold
delay cells rose from 567 to 769 with the setup margin, and detailed
routing took 60% longer than in r06. Neither cause was analysed.
