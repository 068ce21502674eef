.. ==============================================================
.. runs.rst  Table of flow runs of cpr_top
.. ==============================================================

=================
cpr_top flow runs
=================

Each run is listed with the last stage it reached. Slack is at the slow
corner with scan, OCV and uncertainty, with ideal clocks before the tree
and propagated after it (r03). Overflow is the count of overflowed global
cells, and DRC the detailed router's final violation count. The r04 slack
is the final report's, with the flow SDC (test_mode and scan_enable free).
From r05 on, WNS and hold are sign-off's worst over both modes and all
three corners, r05 before its ECO and r06 and r08 to r19 after it (r16p
and r18p from sign-off's timing group alone). For r07 they
are the slacks that its ECO session read on sign-off's parasitics before
the repair, since its sign-off run was stopped.

=====  ==========  ========  ======  ============  ========  ===  ===========  ======================================
Run    Stage       WNS (ns)  TNS     Hold (ns)     Overflow  DRC  Cell area    Record
=====  ==========  ========  ======  ============  ========  ===  ===========  ======================================
r01    placement   -3.35     -1,402  not recorded  n/a       n/a  1,289,965    r01_trial_synthesis.rst (6 carriers)
r02    placement   0.00      0.00    -0.66         n/a       n/a  561,852      r02_four_carriers.rst (4 carriers)
r03    global rte  -0.92     -25.5   +0.05         7,555     n/a  561,852      r03_global_route.rst (stopped)
r04    GDS         -0.45     -0.59   +0.05         0         0    561,852      r04_edge_rows.rst (edge rows)
r05    sign-off    +0.014    0.00    -0.093        0         0    563,021      r05_full_pass.rst (stock tree)
r06    sign-off    +0.223    0.00    +0.045        0         0    563,021      r06_clock_trunk.rst (own trunk, ECO)
r07    own checks  -0.05     n/a     -0.01         0         0    563,769      r07_gate_enables.rst (gate enables)
r08    sign-off    +0.469    0.00    +0.044        0         0    562,275      r08_make_signoff.rst (make signoff)
r09    sign-off    +0.246    0.00    +0.042        0         0    562,275      r09_eco_design_repair.rst (ECO)
r10    sign-off    +0.469    0.00    +0.042        0         0    562,275      r10_eco_resize.rst (ECO resize)
r11    sign-off    +0.469    0.00    +0.042        0         0    562,275      r11_drc_reroute.rst (make signoff)
r12    sign-off    +0.469    0.00    +0.042        0         0    562,275      r12_make_signoff.rst (make signoff)
r13    sign-off    +0.469    0.00    +0.042        0         0    562,275      r13_make_signoff.rst (make signoff)
r14    sign-off    +0.469    0.00    +0.042        0         0    562,275      r14_make_signoff.rst (make signoff)
r15    sign-off    +0.282    0.00    +0.047        0         0    562,131      r15_make_signoff.rst (operand hold RTL)
r16p   timing      +0.274    0.00    +0.040        0         0    562,131      r16p_sram_trim.rst (SRAM window ECO)
r16    sign-off    +0.274    0.00    +0.040        0         0    562,131      r16_make_signoff.rst (release 1.0)
r17    sign-off    +0.274    0.00    +0.040        0         0    562,131      r17_make_signoff.rst (make signoff)
r18p   timing      +0.274    0.00    +0.040        0         0    562,131      r18p_macro_antenna.rst (antenna ECO)
r18    sign-off    +0.274    0.00    +0.040        0         0    562,131      r18_make_signoff.rst (release 1.1)
r19p   views       n/a       n/a     n/a           n/a       n/a  n/a          r19p_views.rst (models on r18 layout)
r19    sign-off    +0.274    0.00    +0.040        0         0    562,131      r19_make_signoff.rst (release 1.2)
r20    ECO         as r19    as r19  as r19        0         0    562,131      r20_rebuild.rst (DEF equal to r19's)
r21    ECO         as r19    as r19  as r19        0         0    562,131      r21_eco_again.rst (DEF equal to r19's)
d01a   global rte  -0.376    n/a     not recorded  8         n/a  715,255      d01_floorplan_trials.rst (cpr6_top, A)
d01b   global rte  -2.247    n/a     not recorded  0         n/a  715,255      d01_floorplan_trials.rst (cpr6_top, B)
d02    global rte  0.00      n/a     not recorded  0         n/a  720,157      d03_first_pass.rst (cpr6_top, stopped)
d03    sign-off    -4.159    -357.9  -1.131        0         0    720,157      d03_first_pass.rst (cpr6_top, first pass)
d04    sign-off    -0.126    -0.26   -0.008        0         0    720,157      d04_second_pass.rst (cpr6_top, clock by side)
d05    sign-off    +0.132    0.00    +0.044        0         0    720,157      d05_eco_rounds.rst (cpr6_top, two ECOs)
d06    sign-off    +0.130    0.00    +0.051        0         0    720,157      d06_sram_clock_rounds.rst (cpr6_top, ECOs 3, 4)
=====  ==========  ========  ======  ============  ========  ===  ===========  ======================================

Cell area is the synthesized logic area in um2, buffers and ties aside.
Runs named d are of the six-carrier level cpr6_top. The d01a slack is
after the tree with placement wires, since its global route stopped on
overflow, and the d01b slack is at global route before repair. The d02
slack is after placement. The d03 figures are sign-off's, on the routed
base database, since its ECO stopped. The d04 figures are sign-off's on
its ECO database, the d05 figures on its second ECO round's, and the
d06 figures on its fourth's. Run r20 made no sign-off run; its DEF files equal run
r19's at every stage. Run r21 ran cpr_top's ECO alone, and made no
sign-off run; its DEF equals run r19's.
