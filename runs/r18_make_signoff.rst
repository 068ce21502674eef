.. ==============================================================
.. r18_make_signoff.rst  Release run of release 1.1
.. ==============================================================

======================================
r18 release run of commit e84cd36
======================================

1 What was run
==============

Run r18 is the release run of release 1.1, commit e84cd36. It built
cpr_top with one ``make signoff SIGNOFF_RELEASE=1 NUM_CORES=8`` from a
clean checkout placed beside the locked limits, so that sign-off's lock
check is judged. The flow, the ECO and the views ran at 4 threads, then
the recording sign-off run and the release sign-off run one after the
other at 8 threads, beside the own checks in three lanes. It is the
first whole run of the ECO's antenna stage (``flow/macro_antenna.tcl``,
spec section 9.2) and of the abstract with antenna figures. Run r17
(``make signoff`` of commit e6c3ece) ran beside it until r18's sign-off
runs began.

2 Result
========

All 34 steps of ``make signoff`` passed, the two sign-off runs among
them:

.. code-block:: text

   recording run (--record), 69 min:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed, 1374 s
   PASS  drc          3 of 3 items passed, 4131 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, levels, faults, record

   release run (--release), 20 min:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 577 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, levels, faults

   34 passed, 0 failed

The base layout of run r18 equals that of run r16, and its final layout
that of pre-run r18p, DEF for DEF with the date lines left out. The
committed abstract and models equal the built ones byte for byte. The
ECO's antenna stage found the two inputs of runs/r18p_macro_antenna.rst
and placed one diode at each:

.. code-block:: text

   macro_antenna: 1136 macro inputs and 59 port net inputs checked, 2 over the rule
   macro_antenna: g_carrier\[0\]...u_macro/A_ADDR[6] on net15340, Metal2 ratio 227.0 against 200.0, diode macro_antenna_1
   macro_antenna: input6686/A on reg_wdata[13], Metal3 ratio 200.7 against 200.0, diode macro_antenna_2
   macro_antenna: 1136 macro inputs and 59 port net inputs checked, 0 over the rule

The main figures against run r16 are given below.

=================================  ==============  ==============
Figure                             r16             r18
=================================  ==============  ==============
setup WNS, slow (func)             +0.274 ns       +0.274 ns
hold WNS, fast                     +0.040 ns       +0.040 ns
logic cells (size check)           31,174          31,174
antenna diodes                     173             175
inputs over the antenna rule       2               0
with SRAM and pin areas counted
wire length                        2,451,191 um    2,451,196 um
static drop, VDD / VSS             0.075 / 0.079%  0.075 / 0.079%
insertion / skew at slow           2.401 / 0.499   2.401 / 0.499 ns
SRAM window offsets at slow        0.060..0.408    0.060..0.408 ns
views, passed / worst difference   386 / 5.0 ps    387 / 5.0 ps
full-load power, std cells         24.55 mW        24.55 mW
idle / two-carrier ratio           5.8 / 39.2%     5.8 / 39.2%
coverage, lines / branches         98.3 / 96.9%    98.3 / 96.9%
mutants, all / control             29/30, 19/20    29/30, 19/20
=================================  ==============  ==============

``make check-macro-antenna`` passed on the final layout and failed as it
must on the base layout (the two inputs above). ``make check-clock``
passed at every corner and mode, ``make scan-shift`` on all eight chains
(974 or 975 flops on clk_core, 50 on clk_reg), and ``make power`` gave
27.13 mW at full load (24.55 mW of standard cells), 5.8% idle and 39.2%
for two carriers.

``make signoff`` took 3 hours 8 minutes: the flow 3,394 s and the ECO
2,190 s (both beside run r17), the views 379 s, then the two sign-off
runs (4,138 s and 1,195 s) beside the own lanes, whose longest steps were
``make power`` (1,161 s) and ``check-header-wait-bad`` (1,009 s). The worst paths, the congestion and the route summary are in
runs/r18_excerpts.txt, and the routed picture is doc/cpr_top_routed.png.

3 Not met or not run
====================

Nothing failed. Control mutant 91 survives every bench run and is covered by
its proof; all-mutant 23 survives at the ports and is caught by ``make
check-gate-quiet``. At the release the kit's extra DRC rules are not
run (over 10,000 cells); the recording run runs them. The stricter
antenna count of runs/r18p_macro_antenna.rst was made by hand on the
layout of r18p, which equals r18's, and is not a step of ``make
signoff``. The occupancy model tests run in CI and not in ``make
signoff``.
