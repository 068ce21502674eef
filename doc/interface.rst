.. ==============================================================
.. interface.rst  Ports, registers and protocols of cpr_top
.. ==============================================================

====================================
Bushchat-CPR interface specification
====================================

1 Ports
=======

``cpr_top`` has the ports below. Data ports are synchronous to the clock
named in the table.

=================================  ===  =====  ========  ===============================================
Port                               Dir  Width  Clock     Function
=================================  ===  =====  ========  ===============================================
clk_core                           in   1                core clock, 117.5 MHz
rst_core_n                         in   1      async     core reset, active low
clk_reg                            in   1                register port clock, 50 MHz, asynchronous
rst_reg_n                          in   1      async     register port reset, active low
in_valid                           in   1      clk_core  symbol valid, no back-pressure
in_carrier                         in   3      clk_core  carrier of the symbol
in_i, in_q                         in   8, 8   clk_core  symbol, two's complement
out_valid                          out  1      clk_core  output symbol valid
out_ready                          in   1      clk_core  demapper ready
out_carrier                        out  3      clk_core  carrier of the output symbol
out_i, out_q                       out  10,10  clk_core  rotated data symbol, two's complement
out_frame_start                    out  1      clk_core  first data symbol of a frame
out_slot_start                     out  1      clk_core  first data symbol of a slot
out_pls_code                       out  7      clk_core  PLS code of the symbol's frame
reg_req                            in   1      clk_reg   register request
reg_write                          in   1      clk_reg   1 write, 0 read
reg_addr                           in   8      clk_reg   register address
reg_wdata                          in   16     clk_reg   write data
reg_ack                            out  1      clk_reg   register acknowledge
reg_rdata                          out  16     clk_reg   read data, valid while reg_ack is high
test_mode                          in   1      static    test mode
scan_enable                        in   1      static    scan shift enable
scan_in                            in   8      both      scan chain inputs (chain 7 on clk_reg)
scan_out                           out  8      both      scan chain outputs
=================================  ===  =====  ========  ===============================================

2 Symbol input
==============

A symbol is offered by holding ``in_valid`` high for one cycle with its
carrier and value. Every offered symbol is taken in that cycle. It is
dropped when its carrier is CARRIERS or above, when the carrier is not
enabled or is draining, and while the core is in reset.

3 Symbol output
===============

``out_valid`` and ``out_ready`` form a valid/ready handshake. A symbol
moves when both are high at a clk_core edge. While ``out_valid`` is high and
``out_ready`` is low, every ``out_`` output holds. ``out_valid`` is low
while the core is in reset. The symbols of one carrier leave in input
order. The order between carriers is set by the derotator's arbitration and
is not specified. ``out_ready`` may be low for at most 300 cycles in any
window of 15,000 cycles at full load without an overrun.

The derotator serves the carrier with the most stored symbols first, so
the delay of a carrier that sends slowly or stops is not bounded by the
latencies of specification section 4. A carrier that stops after a pilot
block while the others share the full input rate can hold its last
segment for about 0.5 ms (specification section 4.2), so the demapper
must not expect a bounded delay for each carrier.

4 Register port
===============

4.1 Handshake
-------------

The register port uses a four-phase handshake on clk_reg. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held. The
block raises ``reg_ack``, with ``reg_rdata`` valid for a read. The master
then lowers ``reg_req`` and the block lowers ``reg_ack``. The command must
be held from the rise of ``reg_req`` to the rise of ``reg_ack``. A new
request may be raised in any cycle after ``reg_ack`` has fallen.

The command is registered in clk_reg, crosses to clk_core as a level
through a two-stage synchronizer, and the access is made in clk_core.
The acknowledge returns the same way. A read returns the register value at
the clk_core edge where the access is made.

4.2 Resets
----------

Either reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Each reset also reaches the other domain
through a two-stage synchronizer, which clears that side's handshake state
synchronously. The outcome is given below.

======================  ===============================================================
Event                   Outcome
======================  ===============================================================
rst_core_n low          all core state is cleared at once (registers to their reset
                        values, carriers disabled, no output). Within three clk_reg
                        edges reg_ack is low and the clk_reg side is idle. A request
                        that has not reached the core is abandoned. An access that
                        the core made before the reset may still be acknowledged in
                        those three edges; its effect is then cleared by the reset.
rst_reg_n low           the clk_reg side is cleared at once (reg_ack low). Within
                        three clk_core edges the core side of the handshake is idle.
                        Carriers, registers and output continue. A write whose request
                        had reached the core before this may have been made.
both resets released    reg_ack stays low until both synchronizers have released.
                        After rst_reg_n rises, a request is taken no earlier than the
                        5th clk_reg edge and reg_ack rises no earlier than the 8th.
                        ``reg_req`` found high then is a new request and is served
                        from the start.
======================  ===============================================================

Each reset must be held low for at least 120 ns, which covers three edges
of each clock in every mode (the shift clocks run at 25 MHz). No port accepts a
transfer while the logic behind it is in reset.

5 Register map
==============

Registers are 16 bits wide and live in clk_core. Unused addresses read 0 and
ignore writes. Unused bits read 0. The map is given below.

=======  ===============  ======  ==========  ==============================================
Address  Name             Access  Reset       Fields
=======  ===============  ======  ==========  ==============================================
0x00     ID               RO      0xC960      block identifier
0x01     CONFIG           RO      CARRIERS    [2:0] carrier count
0x02     ENABLE           RW      0           [C-1:0] carrier enable
0x03     SOF_THRESHOLD    RW      0x0014      [15:0] SOF search threshold (metric 0 to 26)
0x04     LOCK_MISSES      RW      3           [2:0] consecutive misses that end lock
                                              (0 counts as 1)
0x05     OVERRUN          RW1C    0           [C-1:0] overrun seen, sticky
0x06     LOCK_LOST        RW1C    0           [C-1:0] loss of lock seen, sticky
0x07     STATE            RO      0           [C-1:0] locked, [C+7:8] draining
0x08     PLS_THRESHOLD    RW      0x1000      [15:0] PLS winner metric threshold
0x09     PILOT_THRESHOLD  RW      0x0800      [15:0] first pilot metric threshold
0x0A     SOF_TRACK_THR    RW      0x000C      [15:0] SOF track threshold (SOF_TRACK_THRESHOLD)
0x10+c   GAIN_c           RW      0x0102      [3:0] Kp, [8:4] Kf (reset Kp 2, Kf 16)
0x18+c   PLS_c            RO      0           [6:0] PLS code, [7] code valid
=======  ===============  ======  ==========  ==============================================

A write to GAIN_c takes effect at the carrier's next reference. A write to
SOF_THRESHOLD or LOCK_MISSES takes effect at the next symbol, and a write
to SOF_TRACK_THRESHOLD when the next track window closes. PLS_THRESHOLD
is read at the last symbol of a header and PILOT_THRESHOLD at the last
symbol of a pilot block. Setting an
ENABLE bit of an idle carrier starts it in search at its next symbol.
Clearing an ENABLE bit drains the carrier. Setting it again while the
carrier drains takes effect when the drain ends. A status bit set by the
core in the same cycle as a write of 1 to it stays set.

6 Test
======

In test mode (``test_mode`` high) every clock gate is transparent, both
reset synchronizers are bypassed, and the SRAMs are not enabled.
``scan_enable`` selects shift. The functional mode has both low.
