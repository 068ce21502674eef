.. ==============================================================
.. r18p_macro_antenna.rst  ECO with antenna diodes at SRAM and port inputs
.. ==============================================================

=====================================================
r18p ECO with antenna diodes at SRAM and port inputs
=====================================================

1 What was run
==============

Run r18p is the pre-run of run r18. ``make eco`` of commit e84cd36 (then
uncommitted) ran at 4 threads on a copy of the routed base layout of the
release run r16, which every 4-thread build of the frozen RTL and flow
settings repeats DEF for DEF. It was followed by ``make views
check-views``, ``make check-eco-drc``, ``make check-macro-antenna`` and
``make check-macro-antenna-bad``, and sign-off's timing group (``signoff
run --only timing``, 4 threads). The committed abstract and models come
from it. The kit's antenna deck was run by hand on the final GDS of run
r16 and of run r18p, in the stricter count described below. No whole
``make signoff`` was made of it.

The base results and the flow's object folder were copied from run r16,
and the copied KLayout technology file held LEF paths relative to the
other build folder, so the first stream of r18p drew the SRAMs at the
wrong place. The stream was made again with a technology file written
for its own folder, and every GDS figure below is from that stream. The
deck rounds inside the ECO write their own technology file and were not
affected.

2 Cause
=======

``signoff help closing`` notes that the kit's antenna deck counts a
diode on a net even where only a higher metal joins it to the gate. The
deck was therefore run on the final GDS of run r16 with the diode test
moved into each layer's ratio (a run-time copy of the kit's antenna.drc
with the two edits that the note gives; 10 minutes on one thread). It
reported Ant.b (cumulative ratio without a diode, limit 200) on two
nets:

.. code-block:: text

   Ant.b_Metal2  (621.845,161.205;621.975,162.19)   metal2 ratio 226.41  cumulative 227.31
   Ant.b_Metal3  (813.18,1168.78;813.31,1169.33)    metal2 176.25  metal3 23.70  cumulative 200.67

The first gate lies inside the SRAM of carrier 0 under pin A_ADDR[6]
(net15340), the second is the input buffer input6686 of port
reg_wdata[13]. ``check_antennas -net -verbose`` on the same database
passed both:

.. code-block:: text

   net15340       A_ADDR[6]  Layer Metal2  Cumulative area ratio  171.54  Required ratio 200.00
   reg_wdata[13]  input6686/A  Layer Metal3  Cumulative area ratio  199.95  Required ratio 200.00

The first difference is the SRAM's own metal on the pin, which its LEF
gives as ``ANTENNAPARTIALMETALAREA 10.9525 LAYER Metal2`` and
``ANTENNAMAXAREACAR 55.436893``, and which ``check_antennas`` leaves out
(171.54 + 55.44 = 226.98). The second is the pin shape of the port,
0.72 um by 0.20 um on Metal3 (0.144 um2 on a gate of 0.2 um2, 0.72 of
ratio), which ``check_antennas`` also leaves out. Neither the router's
repair nor sign-off's antenna check sees these areas.

3 The stage
===========

``flow/macro_antenna.tcl`` runs in the ECO after its routing and ahead
of the deck rounds. It judged 1,136 SRAM inputs and 59 cell inputs on
port nets and placed one sg13g2_antennanp beside each of the two inputs,
with every other cell locked (largest move 20.6 um, out of the SRAM's
halo). The two nets were routed again in an incremental global route of
their own, and the second check found none over the rule:

.. code-block:: text

   macro_antenna: 1136 macro inputs and 59 port net inputs checked, 2 over the rule
   macro_antenna: g_carrier\[0\]...u_macro/A_ADDR[6] on net15340, Metal2 ratio 227.0 against 200.0, diode macro_antenna_1
   macro_antenna: input6686/A on reg_wdata[13], Metal3 ratio 200.7 against 200.0, diode macro_antenna_2
   macro_antenna: 1136 macro inputs and 59 port net inputs checked, 0 over the rule
   eco drc: 0 markers on 0 nets in 266 s

The router took the long run of both nets to Metal4 and Metal3, so
their Metal2 ratios fell to 23.75 and 4.06. The ECO took 36 minutes
against 28 in run r16.

4 Result
========

The results before and after the stage are given below.

===================================================  ================  ===============
Figure                                               r16 final         r18p final
===================================================  ================  ===============
Stricter antenna count, Ant.b items                  22 on 2 nets      0
``make check-macro-antenna``                         2 over the rule   0 over the rule
Setup and hold, sign-off timing group                +0.274 / +0.040   +0.274 / +0.040
``make check-views``                                 386 passed        387 passed
``make check-eco-drc``                               0 markers         0 markers
Antenna diodes                                       173               175
===================================================  ================  ===============

``make check-macro-antenna-bad`` failed as it must on the base layout,
which holds both inputs. The abstract now carries antenna figures on its
119 signal pins, and check-views' new lef_antenna item accounts for the
387th pass.

Not run on r18p: sign-off's other groups, the kit's full DRC and LVS,
check-clock, power and scan, which run r18 covers as one ``make
signoff``.
