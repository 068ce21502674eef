.. ==============================================================
.. interface.rst  Ports, registers and protocols of cpr_top and cpr6_top
.. ==============================================================

====================================
Bushchat-CPR interface specification
====================================

1 Ports
=======

``cpr_top`` (four carriers) and its six-carrier derivative ``cpr6_top``
have the ports below. They differ only in the width of ``scan_in`` and
``scan_out``, which is C + 4, with C the carrier count (CARRIERS) of
section 1.1. Data ports are synchronous to the clock named in the table.
Either clock may stop, high or low, outside a reset: clk_reg between
requests, and clk_core at any time, a request already taken then being
made when clk_core runs again.

=================================  ===  =====  ========  ===============================================
Port                               Dir  Width  Clock     Function
=================================  ===  =====  ========  ===============================================
clk_core                           in   1                core clock, 117.5 MHz
rst_core_n                         in   1      async     core reset, active low
clk_reg                            in   1                register port clock, 25 to 50 MHz, asynchronous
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
scan_in                            in   C + 4  both      scan chain inputs (chain C + 3 on clk_reg)
scan_out                           out  C + 4  both      scan chain outputs
=================================  ===  =====  ========  ===============================================

1.1 Carrier count
-----------------

Every port and register that depends on the carrier count is given below
for both levels. Carrier c is numbered from 0 to C - 1.

======================================  ===================  ===================
Item                                    cpr_top              cpr6_top
======================================  ===================  ===================
C (CARRIERS)                            4                    6
``in_carrier`` tags of carriers         0 to 3               0 to 5
``in_carrier`` tags of no carrier       4 to 7               6 and 7
``out_carrier`` values                  0 to 3               0 to 5
``scan_in``, ``scan_out`` width         8                    10
chains on clk_core                      0 to 6               0 to 8
chain on clk_reg                        7                    9
CONFIG read value                       0x0004               0x0006
ENABLE, OVERRUN, LOCK_LOST bits         [3:0]                [5:0]
STATE bits                              [3:0] locked,        [5:0] locked,
                                        [11:8] draining      [13:8] draining
GAIN_c addresses                        0x10 to 0x13         0x10 to 0x15
PLS_c addresses                         0x18 to 0x1B         0x18 to 0x1D
unused addresses of the GAIN and        0x14 to 0x17,        0x16, 0x17,
PLS pages                               0x1C to 0x1F         0x1E, 0x1F
======================================  ===================  ===================

2 Symbol input
==============

A symbol is offered by holding ``in_valid`` high for one cycle with its
carrier and value. Every offered symbol is taken in that cycle. It is
dropped when its carrier is C or above, when the carrier is not enabled or
is draining, and while the core is in reset.

A tag of C or above (4 to 7 in ``cpr_top``, 6 and 7 in ``cpr6_top``) names
no carrier, whatever ENABLE holds. The tag is compared in all three bits,
so such a symbol is never taken as a symbol of a lower carrier. It reaches
no carrier front. It opens no carrier's clock gate, moves no write count,
ring, SOF search or frame timing, sets no status bit (OVERRUN included)
and gives no output. Only the input stage's pin registers take it, the
valid flag always and the tag and value while any carrier is enabled or
active. The symbol still uses the input cycle in which it is offered.

3 Symbol output
===============

``out_valid`` and ``out_ready`` form a valid/ready handshake. A symbol
moves when both are high at a clk_core edge. While ``out_valid`` is high and
``out_ready`` is low, every ``out_`` output holds. ``out_valid`` is low
while the core is in reset. The symbols of one carrier leave in input
order. The order between carriers is set by the derotator's arbitration and
is not specified. ``out_ready`` may be low for at most 300 cycles in any
window of 15,000 cycles at any load without an overrun.

The derotator serves the carrier with the most stored symbols first, so
the delay of a carrier that sends slowly or stops is not bounded by the
latencies of specification section 4. In ``cpr_top`` a carrier that stops
after a pilot block while the three others share the full input rate can
hold its last segment for about 0.5 ms (specification section 4.2), so
the demapper must not expect a bounded delay for each carrier.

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
through a two-stage synchronizer, and the access is made in clk_core. The
acknowledge returns the same way. Edges are rising edges. A request raised
four or more clk_reg cycles after ``reg_ack`` fell is taken at the first
clk_reg edge that samples ``reg_req`` high. The access is made at the third
clk_core edge after that clk_reg edge (the access edge), or one edge later
when the synchronizer resolves late in silicon. ``reg_ack`` rises at the
third clk_reg edge after the access edge, or one edge later when the
acknowledge's synchronizer resolves late. A write takes effect at the
access edge. A read returns the value that the register holds in the
clk_core cycle that ends at the access edge, and a write returns 0 on
``reg_rdata``.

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
ignore writes. Unused bits read 0. Both levels have the map below, with C
the carrier count of section 1.1.

=======  ===============  ======  ==========  ==============================================
Address  Name             Access  Reset       Fields
=======  ===============  ======  ==========  ==============================================
0x00     ID               RO      0xC960      block identifier
0x01     CONFIG           RO      C           [2:0] carrier count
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
0x18+c   PLS_c            RO      0           [6:0] PLS code of the last accepted header
                                              (0 after the carrier's clear), [7] code
                                              valid, from the first accepted header
                                              until a flush or the carrier's clear
=======  ===============  ======  ==========  ==============================================

The registers and bits of carrier c exist only for c below C. The bits of
ENABLE, OVERRUN and LOCK_LOST from C up, the locked bits of STATE from C up
and its draining bits from C + 8 up are unused bits. GAIN_c and PLS_c with
c from C to 7 are unused addresses. ID reads 0xC960 in both levels, and
CONFIG tells them apart.

Kp of GAIN_c is read in the 16th cycle and Kf in the 26th cycle after the
CORDIC takes a reference of the carrier. SOF_THRESHOLD is compared with
the metric of every symbol, and LOCK_MISSES is read when a miss is
decided. SOF_TRACK_THRESHOLD is read when a track window closes,
PLS_THRESHOLD when the decoder finishes a header, and PILOT_THRESHOLD in
the cycle after the last symbol of a pilot block. Setting an ENABLE bit
of an idle carrier starts it in search, and clearing it drains the
carrier. Section 6 gives the outcome of these writes when they meet the
carrier's own traffic.

6 Requests that meet
====================

The register port serves one access at a time, and one symbol enters per
cycle, so two symbols or two accesses never meet. Requests meet where an
access falls on an edge at which the core changes the same state, and
where two carriers wait for one shared unit or one carrier's macro is
asked for two accesses. The outcome of each case is given below. The
cycle relations refer to the access edge of section 4.1 and, for
symbols, to the clk_core edge that samples them at the pins. Where the
order is free, the table says what can be relied on. The outcomes are
the same at both levels. A rule that orders carriers orders carriers 0 to
C - 1, and every tie goes to the lower carrier. The last column names the
runs of the testbench at four carriers (``cpr_top``) that show the
outcome, and the ``collide`` run drives each of its cases in the same
cycle. The six-carrier testbench (cpr6_top.json) runs ``collide`` as well.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Case
     - Outcome
     - Testbench run
   * - Read of OVERRUN, LOCK_LOST, STATE or PLS_c at the edge where the
       core updates it
     - The read returns the value before the update, and the next read
       returns the new value. The map holds no counters and no register
       that is cleared by a read.
     - ``collide`` (OVERRUN, overrun symbol sampled 1 to 4 cycles
       ahead of the access edge)
   * - Write of 1 to an OVERRUN or LOCK_LOST bit at the edge where the
       core sets it
     - The bit stays set. A write of 1 clears exactly the bits that a
       read at the same access edge would return as set.
     - ``collide`` (OVERRUN). LOCK_LOST uses the same logic and is not
       driven at the edge.
   * - ENABLE bit set while symbols of the carrier arrive
     - The first symbol taken is the one sampled at the first clk_core
       edge after the access edge. Symbols sampled at or before the access
       edge are dropped.
     - ``collide`` (first header symbol sampled from 1 cycle before to
       2 cycles after the access edge)
   * - ENABLE bit cleared while symbols of the carrier arrive
     - The last symbol taken is the one sampled at the access edge. The
       drain then drops every symbol of the carrier that has not reached
       the output queue, so the cut is not seen at the ports.
     - ``enable`` (disable in mid-segment, not at the edge)
   * - ENABLE bit set again while the carrier drains
     - The drain and its clear cycle complete, and the carrier then starts
       in search. Only the ENABLE value of the clear cycle counts, so a
       bit cleared and set again within one drain restarts the carrier.
     - ``collide`` (drain held by an ``out_ready`` stall)
   * - ENABLE bit cleared at the edge of an overrun, a loss of lock or a
       flush
     - The status bit is set, the carrier drains once, and it then stays
       idle.
     - not driven
   * - Threshold or LOCK_MISSES write while the carrier runs
     - Every compare uses the value held in its own cycle (section 5).
       Which symbol, window, header or pilot block is the first to see a
       new value is free. A value written while the carrier is disabled
       applies to all of its traffic.
     - not driven at the edge
   * - GAIN_c write while a reference of the carrier is in the CORDIC or
       recursion
     - Which reference is the first to use a new Kp or Kf is free. A write
       that lands between the two reads of section 5 gives one reference
       the old Kp and the new Kf. This is a weakness, because the two
       fields of one write are applied together only if GAIN_c is written
       while the carrier is disabled.
     - not driven
   * - Symbol write and header or derotator read of one macro in one cycle
     - The write is made. A header read goes before a derotator read, and
       a refused read is asked again in the next cycle (specification
       section 3.2).
     - ``header_wait`` (writes refuse the decoder's reads and a segment's
       first read)
   * - Two headers waiting for the decoder
     - One symbol arrives per cycle, so two headers never complete in the
       same cycle. They meet at the decoder's registered pick, which takes
       a complete header first, then the carrier with the most stored
       symbols, then the lower carrier. A complete header preempts one
       that is still arriving.
     - ``collide`` (carriers 3 and 1 complete behind carrier 0 with equal
       occupancy, carrier 1 decoded first), ``header_order``,
       ``header_wait``
   * - Two references waiting for the CORDIC
     - At the end of a pass the carrier with the most stored symbols goes
       first, and the lower carrier on a tie. References offered to an
       idle CORDIC in one cycle are ordered the same way. One offered a
       cycle later waits for the pass of the first.
     - ``collide`` (pilot blocks of carriers 3 and 1 behind carrier 0 with
       equal occupancy, carrier 1 first), ``pilot_wait``
   * - Two carriers with an open segment at the derotator's pick
     - Descriptors of two carriers that arrive in one cycle meet here.
       The carrier with the most stored symbols goes first, and the lower
       carrier on a tie. A carrier whose read was refused keeps its turn
       for one retry.
     - ``collide`` (carriers 3 and 1 with equal occupancy after an
       ``out_ready`` stall, carrier 1 first), ``pilot_wait``
   * - Descriptor stored and taken in one cycle, or stored in the first
       cycle of a drain
     - Both take effect, since each carrier has its own queue of two. A
       descriptor of a draining carrier is dropped.
     - not seen at the ports
   * - Decoder result in the first cycle of the carrier's drain
     - The result is dropped.
     - not driven
   * - Symbol at a full ring in the cycle of a read grant or the cycle
       after it
     - The symbol is an overrun. The word of a read granted in cycle k
       counts as free from cycle k + 2.
     - not driven
   * - Access or symbol in the first cycle after a reset
     - As section 4.2 gives. Carriers are disabled after a core reset, so
       a symbol is dropped until ENABLE is written.
     - ``resets`` (each reset alone and both, in every cycle of a read and
       a write)

7 Test
======

In test mode (``test_mode`` high) every clock gate is transparent, both
reset synchronizers are bypassed, and the SRAMs are not enabled.
``scan_enable`` selects shift. The functional mode has both low.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to C + 2
hold the clk_core flip-flops and chain C + 3 the clk_reg flip-flops
(section 1.1), so no chain crosses a clock.
