.. ==============================================================
.. r21_eco_again.rst  cpr_top's ECO again with the window stage of c2002ef
.. ==============================================================

=========================================
r21 cpr_top's ECO again, unchanged
=========================================

1 Why
=====

Commit c2002ef changed flow/sram_clock_trim.tcl, which cpr_top's ECO
sources: a third stage under SRAM_TRIM_PIN_FILE, which leaves stages 1
and 2 out, and new buffers named after SRAM_TRIM_ROUND. cpr_top's
settings leave both unset, and the new file flow/sram_pin_delay.tcl is
read only by that stage. No other file that cpr_top's flow or ECO reads
changed after run r20 (files of commit 3ff2ffe). Run r21 shows that
cpr_top's ECO result is unchanged.

2 Run
=====

``make eco NUM_CORES=4`` on the routed base database of run r20 (whose
files after routing equal run r19's, runs/r20_rebuild.rst), with the
files of commit c2002ef, beside sign-off run d06 of the derivative. The
ECO's session took 51 min 42 s. It printed the lines of run r19's ECO,
among them::

    eco: 0 drivers resized for capacitance, 0 at their largest size
    sram_clock_trim: 4 SRAMs, 3 register delay buffers removed, 4 SRAM clock paths changed, 10 clock nets to route
    [INFO RSZ-0032] Inserted 45 hold buffers.
    eco: 315 nets rerouted
    eco drc: 0 markers on 0 nets in 380 s

3 Result
========

=================  =====================================
File               Against run r19
=================  =====================================
eco/6_final.def    equal
eco/6_final.v      equal
eco/6_final.spef   equal apart from its DATE line
=================  =====================================

The GDS was not compared (its header holds a time stamp). No views and
no sign-off run were made, so run r21 is no release run.
