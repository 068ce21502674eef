.. ==============================================================
.. gating.rst  Proposal for clock gate enables that follow work
.. ==============================================================

=============================================
Bushchat-CPR clock gates that follow the work
=============================================

Status: implemented in ``rtl/`` with one shared gate (section 4.2) from
commit 2291b0e on, without the ``rel_load`` term, and described in section
8 of the specification. The split of section 4.3 was not taken. The text
below is the proposal as it was worked out on a scratch copy of the RTL
(section 8), so every power figure here is an estimate. The figures of the
built design are those of run r07 in runs/.

1 Design
========

Today a carrier's gate is enabled while the carrier is enabled, draining
or clearing, and the shared gate while any carrier is enabled or draining,
any unit is busy or ``out_valid`` is high. Both are therefore on in every
cycle of the two-carrier run, although a carrier receives a symbol on
about one cycle in six and the derotator works on fewer than half of the
cycles. This proposal enables each gate only in the cycles in which a
register below it must see an edge.

A carrier's gate is enabled while a symbol of the carrier is in the input
register, while one of its one-cycle pulse registers is set, while a
buffer read of it is requested or captured, while the decoder's result for
it is on the bus, while its reference record is on offer, and while it
drains or clears. The shared gate is enabled while the header decoder, the
reference estimator or the derotator has work, each term being formed from
registers that are already present. Every term is a flop output or an OR
of flop outputs, so the enable of a cycle is known at the edge that starts
it and no gate opens late.

Optionally, the shared gate is split into one gate for each of the three
units (section 4.3). This saves about 1.3 mW more in the two-carrier run
and 2.8 mW more at full load, at the cost of two more top-level gates on
the hub.

2 Measured starting point
=========================

The figures below are taken from the domain and instance reports of the
power script on the routed run r05 (``build/power``, typical corner,
testbench activity). The root, carrier and shared rows hold the flops,
clock buffers and child gate clock pins charged to that gate.

====================================  ===========  ========
Domain                                two_carrier  workload
====================================  ===========  ========
shared gate (254 flops, 71 gates)     5.047        5.164
carrier 0 gate (151 flops, 7 gates)   2.150        2.149
carrier 1 gate                        2.172        2.178
carrier 2 gate                        0.000        2.116
carrier 3 gate                        0.002        2.246
root, ungated (37 flops)              1.730        1.753
finer gates, clk_reg and logic        4.877        14.184
standard cells, total (mW)            15.977       29.791
two_carrier against workload          53.6%
====================================  ===========  ========

The clock buffers are most of each coarse domain. The shared domain holds
171 buffers (3.606 mW) for 325 sinks, and each carrier domain 67 to 71
buffers (about 1.45 mW). Delay buffers of the tree builder (``delaybuf_*``)
account for 2.921 mW of the two-carrier figure and 3.737 mW of the
full-load figure, and most of them are removed in the next run.

The flops of these domains draw clock power only. A carrier flop whose
data never changes (``u_frame_table.short_frame``) takes 0.0045 mW, and the
151 flops of a carrier domain take 0.674 mW, which is 0.0045 mW each.

3 Registers under the gates
===========================

3.1 Carrier gate
----------------

The flops under each carrier gate change only on the events in the table
below. In any other cycle the original design reloads every one of them
with its own value, so that edge can be removed.

=============================================  ======================================
Registers                                      Change on
=============================================  ======================================
``wp``, ``written``, ``write_address``,        an accepted symbol (``sym_valid``)
lane registers, correlator taps,
``metric_primed``, ``history_full``,
``block_index``, ``in_block``, ``seg_start``
``write_req``, ``metric_valid``, ``overrun``   the edge after a symbol, back to 0
macro clock, ``read_issued``                   a header or derotator read (grant cycle)
``cap_data``                                   the cycle after a grant (``read_issued``)
``release_count``                              a symbol in search (``trail``), the
                                               first record taken (``ref_ready``),
                                               ``rel_load`` from the derotator
``held_metric``, ``held_slip``,                the metric cycle (``metric_valid``)
``window_done``, search hit
``hdr_pending``, ``hdr_start``, ``slip``,      the decision cycle (``window_done``)
``close_start``, ``frame_load``
``next_start``                                 ``frame_load`` or ``segment_load``
``pilot_wait``, ``pilot_check``,               the two cycles after the last pilot
``pilot_strong``, record load, ``flush_req``   symbol
``state``, ``pls_code``, ``confirmed``,        the decoder's result (``dec_done``)
``miss_count``, sum registers
``ref_valid``                                  record load, and ``ref_ready``
every carrier register                         ``clear``
=============================================  ======================================

The longest chain after a symbol is the SOF decision. A symbol accepted in
cycle t sets ``metric_valid`` at the end of t, ``window_done`` at the end of
t + 1, ``frame_load`` and ``flush_req`` at the end of t + 2, and the last of
them returns to 0 at the end of t + 3. The pilot test has the same length.
Each of these pulse flops must see the edge that clears it, or it stays
set while the clock is stopped and acts again when the clock returns.

``pilot_strong`` is loaded in every cycle, but it is read only in the
``pilot_check`` cycle, which follows an edge on which it was loaded.

3.2 Shared gate
---------------

The 254 flops on the shared gate belong to three units, as the table below
shows. None of them has work in a cycle in which no header is pending or
being decoded, no reference record waits or is processed, and the
derotator holds no segment, word, symbol or output.

=================  =====  =====  ==============================================
Unit               Flops  Gates  Registers
=================  =====  =====  ==============================================
header decoder     83     15     pick and take, state, ``step``, read pipeline,
                                 ``hdr_rd_req``, ``hdr_rd_addr``, ``done_flag``,
                                 Booth selects
reference          66     22     choice, ``carrier``, recursion schedule,
estimator                        ``count``, queue valid flags, lane flags
derotator          105    34     requests, read and capture selects, buffer
                                 pointers, stage valids, output queue and port
                                 register, busy flags
=================  =====  =====  ==============================================

Several of these flops load in every cycle today (the decoder's pick
registers, ``complete_flag`` and Booth selects, the recursion's ``shift``,
the derotator's ``take_descriptor`` and ``take_carrier``). Each is read
only in cycles in which its unit has work, and it is loaded on the edge
before.

3.3 Registers that count cycles
-------------------------------

The RTL has no watchdog, no out_ready allowance counter and no latency
counter. The allowance and the latency are limits on the environment and
measures of the testbench. The registers that count cycles are listed
below.

=======================================  =============  ==================================
Register                                 Clock          Behaviour with the proposal
=======================================  =============  ==================================
``drain_count`` (carrier control)        free           unchanged
``step``, ``tick_count`` (decoder)       shared         counts only while ``dec_busy``,
                                                        which enables the gate
``count`` (recursion)                    shared         counts only while the engine is
                                                        active, which enables the gate
=======================================  =============  ==================================

Every other counter counts symbols (``wp``, ``block_index``), blocks
(``pilot_count``) or headers (``miss_count``), so none breaks.

4 Proposed enables
==================

4.1 Carrier gate
----------------

The carrier gate of carrier c is enabled by the OR of the terms below.
Every term is a flop output. ``pending`` is formed inside ``cpr_carrier``
and brought out as one port.

====================  =======================  ===========================================
Term                  Source                   Edge it provides
====================  =======================  ===========================================
``arrive[c]``         input stage, new flop    the edge that accepts the symbol
``pending[c]``        carrier, OR of 11 flops  the edge that clears each pulse
``hdr_rd_req[c]``     header decoder           the macro read in the grant cycle
``rot_rd_req[c]``     derotator                the macro read in the grant cycle
``rel_load[c]``       derotator                the release index update
``done_flag[c]``      header decoder           the result taken by the tracker
``ref_valid[c]``      carrier                  ``ref_ready`` clearing the record
``drain[c]``          carrier control          drain and the clear cycle
====================  =======================  ===========================================

The new input stage flop is

    arrive[c] <= in_valid & (in_carrier == c) & (enable[c] | active[c])

A carrier can be active in a cycle only if it was enabled or active in the
one before, so ``arrive[c]`` is high in every cycle in which ``sym_valid[c]``
is, and it is set on the same edge as the input register. The qualifier
keeps the gate closed for symbols of disabled carriers, as in the idle run.

``pending`` is ``metric_valid | write_req | read_issued | window_done |
pilot_wait | pilot_check | frame_load | segment_load | flush_req | overrun
| lock_lost``. ``rel_load[c]`` is implied by ``read_issued``, because a
derotator grant always sets both, and it can be left out (section 8).

4.2 Shared gate
---------------

The shared gate is enabled by the OR of the three unit terms below. Each
is an OR of existing flops. The decoder and the estimator form their terms
inside and bring them out as one port each, and the decoder also brings
out ``done_flag`` (``dec_done`` before its drain mask) for the carrier
gates.

=============  ===================================================================
Unit           Term
=============  ===================================================================
decoder        ``|dec_busy | |done_flag | pick_valid | |hdr_pending | |drain``
estimator      ``candidate | busy | |(ref_valid & ~queue_full) | |desc_pop | |drain``
derotator      ``derotator_busy | |desc_valid | |drain``
=============  ===================================================================

``derotator_busy`` is the registered flag that already covers segments,
requests, read and capture selects, words in the buffers, stage valids,
``desc_pop`` and the output queue level including ``out_valid``. A record
that waits for room in a full queue needs no clock, and the ``desc_pop``
that makes room is itself a term. ``|drain`` keeps all three units clocked
while a carrier drains and clears, so that the queue flush, the engine
abort, the decoder drop and the estimator's lane flags behave as today.

The present ``gate_on`` flops, ``running`` and the ``shared_clock_enable``
flop in ``cpr_carrier_control`` are no longer used.

4.3 Split of the shared gate
----------------------------

Each unit term of section 4.2 can enable a top-level gate of its own
(``u_decoder_gate``, ``u_estimator_gate``, ``u_derotator_gate``) in place of
``u_shared_gate``. The decoder and estimator are then clocked on 1 to 2%
of the cycles rather than with the derotator. The hub would then drive ten
top gates against a fanout limit of eight. ``clock_trunk.tcl`` would cluster
them behind one more buffer level, and the slow-corner insertion delay of
r05 is already 2.910 ns against 2.7 ns. The split is therefore proposed
only with two hub buffers side by side, each driving at most eight gates,
so that the depth from the pin stays the same.

4.4 RTL changes
---------------

The files below change. No register of the datapath changes.

===========================  ==============================================================
File                         Change
===========================  ==============================================================
cpr_input_stage.v            ``arrive`` flops and output port
cpr_buffer_port.v            ``read_issued`` brought out
cpr_frame_tracker.v          OR of its eight pulse flops brought out
cpr_carrier.v                ``pending`` output
cpr_header_decoder.v         ``done_flag`` and the decoder term brought out
cpr_estimator.v              estimator term brought out
cpr_carrier_control.v        new enables, ``gate_on`` and ``shared_clock_enable`` removed
cpr_top.v                    new nets, and three gates if the split is taken
===========================  ==============================================================

The gating rule of spec section 8 and architecture section 5 changes with
this proposal, so both are rewritten before the RTL is.

5 Hazards
=========

The hazards below were checked against the RTL.

* A gate that opens late loses a symbol. ``arrive[c]`` is a superset of
  ``sym_valid[c]`` and is loaded on the same edge as the input register,
  so the accepting edge always passes.
* A pulse flop left set while the clock is stopped acts again when the
  clock returns. Every one-cycle flop of the carrier is a term of
  ``pending``. The decoder's ``done_flag``, the derotator's ``rel_load`` and
  the busy flags are terms, or are cleared by an edge that a term covers.
* Requests between domains complete only if both sides are clocked. The
  carrier is clocked by the requests themselves (``hdr_rd_req``,
  ``rot_rd_req``), by ``ref_valid`` for ``ref_ready`` and by ``done_flag``
  for ``dec_done``. The grants are combinational from ``write_req``, which
  is 0 whenever the carrier gate is closed.
* The out_ready allowance. ``out_valid`` high implies ``derotator_busy`` high
  in the same cycle, so the output register is clocked in every cycle in
  which ``out_ready`` can complete a transfer. No enable depends on
  ``out_ready``, which arrives 4.3 ns into the cycle.
* Registers that hold across a gap. ``written``, ``occupancy``,
  ``hdr_start``, the record fields and the descriptors are read by other
  units while their own gate is closed. They hold the values that the
  original design would reload, so the readers see no difference.
* Counters. Section 3.3 shows that no counter timed in cycles runs outside
  its own enable.
* Reset. Every term is a flop with an asynchronous reset, so every gate is
  closed out of reset, as today. In test mode every gate is transparent.
* Timing. Each enable is an OR of flop outputs, some of them across the
  block (decoder in the spine, derotator and trackers in the south
  channel), ending at a gate at the hub. The clock gating check sees the
  gate's early clock against the late leaf clock of the launching flop,
  so these paths must be timed at the slow corner in the next run. If one
  fails, a duplicate of its launching flop can be placed beside the hub.

6 Worked cases
==============

In the tables, the gate column is the proposed carrier gate in that cycle,
and the last column is what the edge at the end of the cycle does. Pins
means a symbol of that carrier offered at the input pins in that cycle.

6.1 One symbol every third cycle
--------------------------------

Carrier 0 is in track and receives data symbols at the pins in cycles 0,
3 and 6. The symbol of cycle 3 fills lane 3 of a word.

=====  ======  ====================  ====  ==========================================
Cycle  Pins    Terms                 Gate  Edge at the end of the cycle
=====  ======  ====================  ====  ==========================================
0      A       none                  off   input register, ``arrive[0]`` set
1              ``arrive``            on    A accepted: ``wp``, lane, taps,
                                           ``metric_valid`` set
2              ``metric_valid``      on    metric of A tested, ``metric_valid`` cleared
3      B       none                  off   input register, ``arrive[0]`` set
4              ``arrive``            on    B accepted, ``write_req``, ``written``
5              ``metric_valid``,     on    macro writes the word, both pulses
               ``write_req``               cleared
6      C       none                  off   input register, ``arrive[0]`` set
=====  ======  ====================  ====  ==========================================

The gate is on in four cycles of six. In cycles 3 and 6 every pulse flop
is 0 and nothing arrives, so the original edge would reload every register
unchanged. A derotator read of carrier 0 in such a cycle opens the gate
through ``rot_rd_req`` and, in the next cycle, ``read_issued``.

6.2 Header decision and result in a gap
---------------------------------------

Carrier 0 is in track. Its symbol accepted in cycle t is the last of the
SOF window (offset +2), and its next symbols arrive much later. The decoder
answers in cycle d.

=====  =========================  ====  ================================================
Cycle  Terms                      Gate  Edge at the end of the cycle
=====  =========================  ====  ================================================
t      ``arrive``                 on    symbol accepted, ``metric_valid`` set
t+1    ``metric_valid``           on    last window metric, ``window_done`` set
t+2    ``window_done``            on    hit: ``hdr_pending``, ``hdr_start``, ``slip``,
                                        ``close_start``, ``frame_load`` set
t+3    ``frame_load``             on    ``next_start`` loaded, ``frame_load`` cleared.
                                        Decoder gate opens on ``hdr_pending``
t+4    none                       off   decoder takes the header
k      ``hdr_rd_req``             on    macro reads a header word
k+1    ``read_issued``            on    capture register loads the word
d      ``done_flag``              on    result taken: ``hdr_pending`` cleared,
                                        ``pls_code``, record loaded, ``ref_valid`` set
d+1    ``ref_valid``              on    estimator registers its choice
d+2    ``ref_valid``              on    ``ref_ready``: ``ref_valid`` cleared
d+3    none                       off
=====  =========================  ====  ================================================

If the decoder rejects the header, ``frame_load`` is set at the end of d
and keeps the gate on in d + 1, as does ``flush_req`` when the miss ends
lock. The carrier then drains from d + 2 on ``drain``.

6.3 Carrier disabled in mid-frame
---------------------------------

Software clears ENABLE bit 0 in cycle w, while a segment of carrier 0 is
in the derotator and one of its pilot records waits for the estimator.

=====  ========================  ====  ================================================
Cycle  Terms                     Gate  Edge at the end of the cycle
=====  ========================  ====  ================================================
w      traffic terms             some  ``cfg_enable[0]`` cleared
w+1    traffic terms             some  state goes to DRAIN, a symbol in the input
                                       register is still accepted (``active`` is 1)
w+2    ``drain``                 on    derotator drops the segment and words, queue
                                       flushed, engine or decoder entry dropped.
                                       All three unit terms include ``|drain``
w+3    ``drain``                 on    ``drain_count`` counts on the free clock
w+5    ``drain``                 on    busy flags 0 and count 3: state goes to CLEAR
w+6    ``drain`` (clear)         on    packer, tracker, record, release index and
                                       estimator lane flags cleared
w+7    none                      off   idle. Carrier 0 words already in the output
                                       queue leave on ``derotator_busy``
=====  ========================  ====  ================================================

No read can be in flight at the clear, because ``rot_busy`` and
``dec_busy`` cover requests and selects and hold the drain until they are
0. A flush (overrun, lock loss) behaves the same from the cycle in which
``flush_req`` is set, which is itself a term.

6.4 Both carriers idle for 200 cycles, then a symbol
----------------------------------------------------

Carriers 0 and 1 are enabled. Their last symbols were accepted by cycle
n - 204 and their pulse flops were cleared by n - 201. The derotator has
emptied its queue and the decoder and estimator have no work.

=============  ==========  ====================  =======================================
Cycle          Pins        Terms                 Edge at the end of the cycle
=============  ==========  ====================  =======================================
n-200 to n-1               none, all gates off   none below the gates. Input stage, reg
                                                 file and carrier control on free clock
n              carrier 1   none                  input register, ``arrive[1]`` set
n+1                        ``arrive[1]``         symbol accepted by carrier 1
n+2                        ``metric_valid``      metric tested, pulse cleared
n+3                        none                  all gates off again
=============  ==========  ====================  =======================================

During the gap ``wp``, ``release_count``, ``occupancy`` and the tracker state
hold, and nothing counts time. If the symbol is the last of a pilot block,
the chain of section 3.1 keeps the gate on to n + 4 and ``ref_valid`` then
opens the estimator's gate.

7 Expected power
================

The estimate scales the power of each coarse domain by the fraction of
cycles in which its proposed enable is high. The fractions were measured
in the RTL simulation of section 8 over the power script's windows. The
finer gated domains, the root and the logic are kept as measured, since
their enables do not change. This assumes that the flops and buffers of
the coarse domains draw clock power only (section 2), and that the next
tree spends the same buffer power per sink. For the split, the shared
domain's buffers are divided among the three units by their sink counts
(98, 88 and 139).

The fractions of cycles with the enable high are given below.

=================  ===========  ========
Enable             two_carrier  workload
=================  ===========  ========
carrier 0          0.376        0.564
carrier 1          0.376        0.565
carrier 2 and 3    0            0.568
shared (union)     0.456        0.987
decoder            0.012        0.012
estimator          0.007        0.022
derotator          0.446        0.982
=================  ===========  ========

The resulting figures are given below. Full load falls as well, because a
carrier at a quarter of the cycles still leaves its gate off on 44% of
them, so the ratio improves less than the two-carrier figure.

=====================================  ===========  ========  =====
Case (standard cells, mW)              two_carrier  workload  Ratio
=====================================  ===========  ========  =====
r05 as measured                        15.98        29.79     53.6%
proposal, one shared gate              10.53        25.96     40.6%
proposal, split shared gate            9.23         23.16     39.8%
r05 without delay buffers              13.06        26.05     50.1%
same, proposal, one shared gate        8.67         22.92     37.8%
same, proposal, split shared gate      7.63         20.71     36.8%
=====================================  ===========  ========  =====

The carrier domains fall from 4.32 to 1.63 mW in the two-carrier run and
the shared domain from 5.05 to 2.30 mW. The idle figure is unchanged apart
from the four ``arrive`` flops (about 0.02 mW), which is 7.6% of the new
full load. With 50 of about 6,870 flops on the free clock, the share
behind gates stays above 99%.

8 What was run
==============

The enables of section 4 were written into a copy of ``rtl/`` outside the
repository, in two variants: one shared gate, and the split of section
4.3. The checks below were run on RTL with Verilator and the project's
testbench.

====================================================  ==========================================
Run                                                   Result
====================================================  ==========================================
all 12 bench runs of design.json, each variant        BENCH PASS, all 24
original RTL in lockstep with the proposal, 65        0 mismatches in 2,033,974 cycles, each
inter-unit buses and ports compared every cycle       variant
duty of each enable, power windows                    section 7
proposal without the tracker pulses in ``pending``    BENCH PASS in all 12, lockstep mismatches
                                                      in 8 (records offered late)
proposal without ``rel_load`` in the carrier gate     no mismatch (implied by ``read_issued``)
proposal without ``desc_valid`` in the derotator      BENCH FAIL in 10 of 12
gate
====================================================  ==========================================

The last three rows show that the testbench alone does not catch a
missing pulse term. A record offered late is still measured within the
latency budget when the next symbol of the carrier follows at once. A
directed case with a gap of 200 cycles after the last symbol of a pilot
block, with the 47-cycle latency checked, is expected to fail on that
variant and should be added with the change. It was not written or run.

The following were not run: synthesis, scan insertion, placement, clock
tree and routing with the proposal, timing of the enable paths, the
gate-level simulation and power script on a new netlist, the four-state
simulation, the reset-length tests and sign-off. The power figures of
section 7 are therefore estimates from the r05 reports and RTL activity.
