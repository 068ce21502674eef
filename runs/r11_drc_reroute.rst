.. ==============================================================
.. r11_drc_reroute.rst  DRC reroute in the ECO, make signoff
.. ==============================================================

===========================================
r11 DRC reroute in the ECO and make signoff
===========================================

1 What was run
==============

Two runs were made with the ECO stage of commit 3c90daa. Run r11q copied
the routed base database of run r10 (and so of run r08) into a clean
checkout of that commit and took it through ``make eco`` at 8 threads and
``signoff run signoff/cpr_top.toml --record`` at 4 threads. Run r11 built
cpr_top with one ``make signoff`` at 8 threads from a clean checkout of
the same commit: synthesis to GDS, the ECO stage, the gating proofs,
every own check with its failing input and the sign-off run. Its
signoff/pending was replaced by that of commit df7bdbd before the
sign-off step started, because run r11q had shown the M2.b row to be
stale (section 2).

2 Cause and fix
===============

The only miss of run r10's sign-off was one marker of the kit's Metal2
space or notch rule:

.. code-block:: text

   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1390.08, 737.77) in cpr_top

The marker lies on net ``g_carrier[1].u_carrier.hdr_start[8]``, which is
routed the same way in the base layout of run r08. The detailed router
joined a Via1 and a Via2 of the net, both centred at x = 1390.080 um,
with a Metal2 wire at x = 1390.075 um. The pads and the wire then form
one shape with 5 nm steps on both sides, and a corner of it lies
0.2099 um from the opposite step, under the 0.21 um rule. The router's
own rules accept the shape. The design holds 967 Metal2 jogs of 20 nm or
less, and this is the only one that the deck flags.

The ECO stage now reads a list of nets to reroute (flow/eco_reroute.txt,
each with its rule, marker and run) and removes their routing together
with that of the nets the repair touched, so that its detailed route
draws them again. The new route of the net uses a Via2 at y = 737.52 um
with a 10 nm jog. Before the full sign-off run, the kit's own DRC runner
was used as a judge with the tables metaln, via1 and vian (flat mode):
on a 40 x 35 um clip of r10's layout it reproduced the marker, and on
the whole layout of run r11q it found none (307 s).

.. code-block:: text

   eco: output6759 sg13g2_buf_1 -> sg13g2_buf_2
   eco: 1 nets rerouted for DRC markers
   eco: 149 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.

Run r11q's sign-off passed every DRC item and failed only on the stale
row in signoff/pending:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5241 s
           fail pending/rule/M2.b: nothing fails under the pending row cpr_top:drc:rule/M2.b: remove the row

Commit df7bdbd removed the row. The DEF files of run r11, with the date
lines left out, are the same as those of run r11q for both the base and
the ECO layout, and the base is the same as that of run r08. The flow
repeats exactly at 8 threads.

The figures of run r11 are given below against run r10. Only the
rerouted nets changed, so the timing, clock, power and drop figures are
those of run r10.

======================================  ==============  ==============
Figure                                  r10             r11
======================================  ==============  ==============
sign-off DRC markers                    1 (M2.b)        0
nets rerouted by the ECO                148             149
sign-off setup WNS (ns)                 +0.469          +0.469
sign-off hold WNS (ns)                  +0.042          +0.042
clk_core insertion / skew, slow (ns)    2.397 / 0.500   2.397 / 0.500
flops behind clock gates                99.34%          99.34%
two carriers against full load          39.3%           39.3%
sign-off workload power (mW)            26.36           26.36
sign-off verdict                        SIGNOFF FAIL    SIGNOFF PASS
======================================  ==============  ==============

The whole ``make signoff`` of run r11 took 3 hours 28 minutes at 8
threads, with the sign-off run of r11q, a CI run and proof runs sharing
the machine: the flow 4,867 s, the ECO 851 s and the sign-off run
4,763 s, of which DRC took 4,756 s. Its last line was:

.. code-block:: text

   SIGNOFF PASS cpr_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst paths, the congestion and the layout checks of the run are in
runs/r11_excerpts.txt, and the run renewed runs/signoff.csv.

3 Not met or not run
====================

One own script failed in run r11. ``make check-gating-shared`` of commit
3c90daa left the derotator undecided, as in run r08. Commit 3ee1548
proves the derotator with lemmas on its carrier tags. Its proof and the
failing inputs of ``make check-gating-shared-bad`` were run on their own
(about one and five minutes on 4 threads) and the proof in the CI run of
commit df7bdbd, but not inside a ``make signoff`` run.

The lock check had nothing to compare in the clean checkout, and
``signoff lock`` was run on its own. Two control mutants (91 and 101)
survive every bench run. The kit's DRC runner was used only to judge
the reroute before the sign-off run, and its result is not a sign-off
figure.
