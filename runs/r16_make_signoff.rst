.. ==============================================================
.. r16_make_signoff.rst  Release run of release 1.0
.. ==============================================================

======================================
r16 release run of commit 2c94377
======================================

1 What was run
==============

Run r16 is the release run of release 1.0, commit 2c94377. It built
cpr_top with one ``make signoff SIGNOFF_RELEASE=1 NUM_CORES=8`` from a
clean checkout placed beside the locked limits, so that sign-off's lock
check is judged. The flow, the ECO and the views ran at 4 threads, and
the own checks in three lanes beside the sign-off step. It is the first
whole run of the SRAM clock window stage of the ECO
(``flow/sram_clock_trim.tcl``) and of the timing models measured at the
pins (commit abcea22), and the first with sign-off's release bars.

The script's sign-off step ran ``signoff run signoff/cpr_top.toml
--record --release -j 8``, which the command refuses at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The two sign-off runs were then made by hand on the same build, side by
side at 7 threads each, in the order in which the corrected
scripts/signoff.sh now makes them one after the other: ``signoff run
signoff/cpr_top.toml --record -j 7`` into build/signoff/cpr_top, and
``signoff run signoff/cpr_top.toml --release -j 7 --out`` a folder of its
own. The release run therefore compared its figures with the record of
run r15 that commit 2c94377 holds.

2 Result
========

All 30 own steps of ``make signoff`` passed; the sign-off step failed as
above. The two sign-off runs gave:

.. code-block:: text

   release run (--release), 22 min:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 642 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, levels, faults

   recording run (--record), 60 min:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3593 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, levels, faults, record

The base layout of run r16 equals that of run r15's pre-run and the
final layout that of pre-run r16p, DEF for DEF with the date lines left
out, and the SRAM clock stage's report is the same as in r16p. The main
figures against run r15 are given below.

=================================  ==============  ==============
Figure                             r15             r16
=================================  ==============  ==============
setup WNS, slow (func)             +0.282 ns       +0.274 ns
hold WNS, fast                     +0.047 ns       +0.040 ns
logic cells (size check)           31,174          31,174
ECO nets rerouted                  328             315
ECO deck markers, round 0          0               0
wire length                        2,451,813 um    2,451,191 um
static drop, VDD / VSS             0.076 / 0.079%  0.075 / 0.079%
insertion / skew at slow           2.405 / 0.478   2.401 / 0.499 ns
SRAM window offsets at slow        -0.028..0.467   0.060..0.408 ns
views, worst model difference      21.0 ps         5.0 ps
full-load power, std cells         24.67 mW        24.55 mW
idle / two-carrier ratio           5.7 / 39.2%     5.8 / 39.2%
coverage, lines / branches         98.3 / 96.9%    98.3 / 96.9%
mutants, all / control             29/30, 19/20    29/30, 19/20
=================================  ==============  ==============

``make check-clock`` passed at every corner and mode. The SRAM windows at
slow (func) were:

.. code-block:: text

   PASS sram_window slow func g_carrier[0]...u_macro  offset 0.088 to 0.408 ns  registers  158
   PASS sram_window slow func g_carrier[1]...u_macro  offset 0.158 to 0.271 ns  registers  158
   PASS sram_window slow func g_carrier[2]...u_macro  offset 0.081 to 0.403 ns  registers  158
   PASS sram_window slow func g_carrier[3]...u_macro  offset 0.060 to 0.387 ns  registers  158

``make check-views`` passed 386 comparisons, worst 5.0 ps (transition of
``out_i[4]`` at 150 fF, fast), and sign-off's rebuilt check passed on the
committed models. ``make scan-shift`` passed on all eight chains (974 or
975 flops on clk_core, 50 on clk_reg), and ``make power`` gave 27.13 mW
at full load (24.55 mW of standard cells), 5.8% idle and 39.2% for two
carriers.

``make signoff`` took 2 hours 10 minutes up to its summary: the flow
3,191 s, the ECO 1,695 s, the views 368 s, and the own lanes beside the
failed sign-off step, of which ``make power`` took 1,148 s and
``check-header-wait-bad`` 880 s. The two sign-off runs by hand took
22 min (release) and 60 min (recording, with the kit's extra DRC rules). The worst paths, the
congestion and the route summary are in runs/r16_excerpts.txt, and the
routed picture is doc/cpr_top_routed.png.

3 Not met or not run
====================

The sign-off step of ``make signoff`` failed with SIGNOFF ERROR, as
above. scripts/signoff.sh now makes the recording run and then the
release run in a folder of its own, but no whole ``make signoff`` of the
corrected script has been made. At the release the kit's extra DRC rules
are not run (over 10,000 cells); the recording run runs them. Control
mutant 91 survives every bench run and is covered by the proof;
all-mutant 23 survives at the ports and is caught by
``make check-gate-quiet``. The occupancy model tests run in CI and not in
``make signoff``.
