.. ==============================================================
.. r15_make_signoff.rst  make signoff of the operand hold RTL
.. ==============================================================

====================================
r15 make signoff of commit 259d420
====================================

1 What was run
==============

Run r15 built cpr_top with one ``make signoff`` from a clean checkout of
commit 259d420, placed beside the locked limits so that sign-off's lock
check is judged. The flow, the ECO and the views ran at 4 threads and the
sign-off command at 8, with the own checks in three lanes beside it. It
is the first run of the RTL of commit 85d6fef, which guards the loads of
seven operand registers of the header decoder and the recursion because
the new operand hold check failed on them (specification section 10.1).
It is also the first run of the ECO stage that finds its reroute nets
from the kit's DRC deck, of the views at each sign-off corner, and of
the operand hold, collide, short-header, pin table and ECO deck checks.
A flow and ECO of the same RTL at 4 threads (the pre-run) had drawn the
views and the pin table committed in 259d420.

2 Result
========

The sign-off run passed, with the lock and the rebuilt views judged for
the first time. Of the 31 steps of ``make signoff`` 29 passed, and two own
checks failed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, levels, faults, record
   === views: FAIL (178 s)
   === clock: FAIL (172 s)

The base and ECO layouts of run r15 are those of the pre-run, DEF for
DEF with the date lines left out. The main figures against run r14 are
given below.

=================================  ==============  ==============
Figure                             r14             r15
=================================  ==============  ==============
setup WNS, slow (func)             +0.469 ns       +0.282 ns
hold WNS, fast                     +0.042 ns       +0.047 ns
logic cells (size check)           31,255          31,174
flip-flops                         6,864           6,870
ECO nets rerouted                  148             328
ECO deck markers, round 0          1 net listed    0
wire length                        2,475,951 um    2,451,813 um
static drop, VDD / VSS             0.074 / 0.108%  0.076 / 0.079%
insertion / skew at slow           2.397 / 0.500   2.405 / 0.478 ns
coverage, lines / branches         98.3 / 96.8%    98.3 / 96.9%
mutants, all / control             29/30, 19/20    29/30, 19/20
=================================  ==============  ==============

``make check-views`` failed at the fast corner. The model's setup slack at
``scan_out[6]`` differed from the netlist's by 21.0 ps against the
check's 20 ps, because ``write_timing_model`` keeps none of the 746 ohm of
the port net between its driver and the pin (integration notes, section
8.4). Commit abcea22 measures the models' output tables at the pins, and
on the final database of run r15 its views pass the unchanged check
(worst setup difference 1.3 / 0.8 / 0.6 ps at slow / typical / fast) and
sign-off's rebuilt check. Commit b59f7b4 commits those models.

``make check-clock`` failed its SRAM clock windows. Insertion delay and
skew pass at every corner, but three of the four SRAM clock pins leave
the 0 to 0.45 ns window of their own registers at slow:

.. code-block:: text

   FAIL sram_window slow func g_carrier[0]...u_macro  offset -0.020 to 0.385 ns
   FAIL sram_window slow func g_carrier[1]...u_macro  offset 0.271 to 0.467 ns
   FAIL sram_window slow func g_carrier[2]...u_macro  offset -0.028 to 0.378 ns
   PASS sram_window slow func g_carrier[3]...u_macro  offset 0.038 to 0.450 ns

On the pre-run's layout the window was already missed on the routed base
layout before the ECO, and carrier 2 missed it at placement (-0.057 ns).
The post-CTS step judges each SRAM pin against the latest register of
the whole design at placement parasitics and never looks at the low end.
Routing then moved the SRAM pins 0.23 to 0.28 ns earlier and the shared
branch of the header decoder's read address only 0.17 to 0.18 ns, which
moved the window ends by up to 0.115 ns. The high end is set by
``hdr_rd_addr`` on the shared gate and the low ends by ``write_data`` and
``write_address`` registers on other sub-branches of the same carrier
gate. A fix that judges each pin against its own registers at both ends
and re-centres the pins on the routed database was drafted but not run
to a routed layout, so it is not in the flow. Sign-off's hold check
passes, and after the ECO every SRAM data and address pin has at least
+0.05 ns of hold at slow and fast (pre-run layout), so the miss costs
hold buffers rather than slack.

The whole ``make signoff`` took 2 hours 47 minutes: the flow 3,624
s, the ECO 1,392 s (one deck round of 267 s, no marker), the views 178
s, and the sign-off run 4,087 s beside the own checks, of which DRC took
about 4,080 s. The worst paths, the congestion and the route summary are
in runs/r15_excerpts.txt.

3 Not met or not run
====================

``make check-views`` and ``make check-clock`` failed as above. The views
fix of commit abcea22 was checked on the database of run r15, but no
whole ``make signoff`` of it has been made, and the SRAM window miss
stays open. Commit 80ed520 builds the gate-quiet and operand hold
simulations at -O0 after this run, which ran them at the default level.
Control mutant 91 survives every bench run and is covered by the proof;
all-mutant 23 survives at the ports and is caught by
``make check-gate-quiet``. The occupancy model tests run in CI and not in
``make signoff``. ``signoff run --release`` was not run.
