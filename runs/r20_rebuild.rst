.. ==============================================================
.. r20_rebuild.rst  cpr_top built again with the derivative's files
.. ==============================================================

==================================
r20 cpr_top built again, unchanged
==================================

1 Why
=====

The commits after release 1.2 (commit 1b8fcc8) change files that
cpr_top's flow and ECO read: rtl/cpr_top.v, flow/cpr_top.sdc,
flow/macros.tcl, flow/clock_trunk.tcl, flow/fastroute.tcl,
flow/wire_rc.tcl, flow/eco.tcl, flow/sram_clock_trim.tcl and the
Makefile. Each change for the six-carrier derivative is selected by
CARRIERS or by a variable that cpr_top's settings leave unset. Run r20
shows that cpr_top's result is unchanged at every stage of the flow and
the ECO.

2 Run
=====

The files were those of commit 3ff2ffe. Run r19's folder of release 1.2
held the reference results. cpr_top's build folder was cleared and run
r19's databases up to the clock tree copied in, and ``make finish
NUM_CORES=4`` then made every stage again from synthesis, since the RTL
files are newer than those copies. ``make eco NUM_CORES=4`` followed on the routed base
database, with sign-off's parasitics of it. The flow took 69 min and the
ECO 50 min, beside runs of the derivative.

3 Result
========

======================================  =====================================
File                                    Against run r19
======================================  =====================================
base/1_2_yosys.v (synthesized netlist)  equal apart from source line attributes
base/6_final.def                        equal
base/6_final.v                          equal
base/6_final.spef                       equal apart from its DATE line
eco/6_final.def                         equal
eco/6_final.v                           equal
eco/6_final.spef                        equal apart from its DATE line
======================================  =====================================

The ECO printed the lines of run r19's ECO, among them::

    eco: 0 drivers resized for capacitance, 0 at their largest size
    sram_clock_trim: 4 SRAMs, 3 register delay buffers removed, 4 SRAM clock paths changed, 10 clock nets to route
    [INFO RSZ-0032] Inserted 45 hold buffers.
    eco: 315 nets rerouted
    eco drc: 0 markers on 0 nets in 372 s

The GDS files differ in their header's time stamp; they were not compared
further. No views and no sign-off run were made in run r20, so it is no
release run.
