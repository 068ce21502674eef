.. ==============================================================
.. runs.rst  Table of flow runs of cpr_top
.. ==============================================================

=====================
cpr_top flow runs
=====================

Each run is listed with the last stage it reached. Slack is at the slow
corner with scan, OCV and uncertainty, before the clock tree (ideal
clocks). Overflow and DRC counts need global and detailed routing, which
no run has reached yet.

=====  ==========  ========  ======  ============  ========  ===  ===========  ======================================
Run    Stage       WNS (ns)  TNS     Hold (ns)     Overflow  DRC  Cell area    Record
=====  ==========  ========  ======  ============  ========  ===  ===========  ======================================
r01    placement   -3.35     -1,402  not recorded  n/a       n/a  1,289,965    r01_trial_synthesis.rst (6 carriers)
r02    placement   0.00      0.00    -0.66         n/a       n/a  561,852      r02_four_carriers.rst (4 carriers)
=====  ==========  ========  ======  ============  ========  ===  ===========  ======================================

Cell area is the synthesized logic area in um2, buffers and ties aside.
