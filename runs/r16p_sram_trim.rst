.. ==============================================================
.. r16p_sram_trim.rst  ECO with the SRAM clock window stage
.. ==============================================================

=========================================
r16p ECO with the SRAM clock window stage
=========================================

1 What was run
==============

Run r16p is the pre-run of the release run r16. It is a 4-thread build of
the flow at the RTL and flow settings of commit 259d420 (the base layout
is DEF for DEF that of run r15, whose pre-run it reuses) followed by
``make eco`` with the new stage ``flow/sram_clock_trim.tcl``, ``make
check-clock``, ``make views check-views``, ``make release-views`` and
``make pin-table PIN_TABLE_RUN=r16``. The committed views and
doc/pins.rst come from it, since the release run builds the same layout
at the same thread count. Sign-off was run with ``--only timing`` at 4
threads. No whole ``make signoff`` was made of it.

2 Cause of the window miss of run r15
=====================================

On the routed base layout with sign-off's slow parasitics, the window of
each SRAM (pin 0 to 0.45 ns ahead of every clk_core register on its pins)
had 0.026 to 0.035 ns of room at three SRAMs:

.. code-block:: text

   g_carrier[0] ... u_macro  A_CLK 2.036 ns  offset -0.027 to 0.388 ns  spread 0.416  room 0.034 ns
   g_carrier[1] ... u_macro  A_CLK 1.949 ns  offset 0.267 to 0.476 ns  spread 0.209  room 0.241 ns
   g_carrier[2] ... u_macro  A_CLK 2.044 ns  offset -0.034 to 0.380 ns  spread 0.415  room 0.035 ns
   g_carrier[3] ... u_macro  A_CLK 1.965 ns  offset 0.035 to 0.459 ns  spread 0.424  room 0.026 ns

The high end of every window was the same four registers,
``g_carrier[0].u_carrier.hdr_rd_addr`` bits 0, 1, 2 and 5, which
synthesis shares between the four carriers' read addresses. They sat
about 0.1 ns after the other five bits of the same counter, behind
``delaybuf_13_clk_core`` and ``delaybuf_11_clk_core``, balance buffers of
the tree builder. The low end was each carrier's write data or write
address registers. With 0.03 ns of room, no placement of the pin on
placement estimates survives routing, which moved the SRAM pins by up to
0.12 ns against the other branches in run r15.

3 The stage
===========

``flow/sram_clock_trim.tcl`` runs in the ECO, after the capacitance
resizing and ahead of the timing repair, on sign-off's routed parasitics
of the base layout. Stage 1 removed ``delaybuf_11``, ``delaybuf_13`` and,
in a second round, ``delaybuf_16`` (the nearest delay buffer above a
register more than 0.33 ns above an SRAM's earliest register). Stage 2
moved each pin outside the middle third of its room:

.. code-block:: text

   g_carrier[0]  delaybuf_95_clk_core removed  shift -0.098 ns for -0.100 ns (room 0.146 ns, 12 candidates)
   g_carrier[1]  cpr_clk_22618632 sg13g2_buf_16 -> sg13g2_buf_4  shift +0.100 ns for +0.097 ns (room 0.340 ns, 12 candidates)
   g_carrier[2]  delaybuf_65_clk_core removed  shift -0.097 ns for -0.108 ns (room 0.147 ns, 22 candidates)
   g_carrier[3]  delaybuf_46_clk_core removed, delaybuf_44_clk_core sg13g2_buf_16 -> sg13g2_buf_4  shift -0.017 ns for -0.034 ns (room 0.138 ns, 22 candidates)

The stage took about 4 minutes at 4 threads; the ECO rerouted 315 nets
(328 in run r15) and its deck round 0 had no marker.

4 Result
========

``make check-clock`` on the finished layout passed at every corner and
mode, with the windows:

.. code-block:: text

   PASS clock_tree slow func clk_core insertion 2.401 ns  skew 0.499 ns  sinks  6824
   PASS sram_window slow func g_carrier[0]...  offset 0.088 to 0.408 ns  registers  158  pin 1.902 ns  (window 0 / 0.450 ns)
   PASS sram_window slow func g_carrier[1]...  offset 0.158 to 0.271 ns  registers  158  pin 2.038 ns  (window 0 / 0.450 ns)
   PASS sram_window slow func g_carrier[2]...  offset 0.081 to 0.403 ns  registers  158  pin 1.906 ns  (window 0 / 0.450 ns)
   PASS sram_window slow func g_carrier[3]...  offset 0.060 to 0.387 ns  registers  158  pin 1.922 ns  (window 0 / 0.450 ns)
   PASS sram_window typ func all 4 SRAMs  (window 0 / 0.297 ns, scale 0.659)
   PASS sram_window fast func all 4 SRAMs  (window 0 / 0.207 ns, scale 0.460)

At typical the offsets were 0.039 to 0.273 ns and at fast 0.024 to
0.193 ns. Sign-off's timing group (``--only timing``, 8 checks) passed
with setup +0.274 ns and hold +0.040 ns (run r15: +0.282 and +0.047).
``make check-views`` passed 386 comparisons, worst 5.0 ps (slew at
150 fF, fast), and the Liberty models and the pin table were renewed
from this layout. The LEF abstract did not change.
