====================================
Sangeang-OFD Interface Specification
====================================

1. Overview
===========

The ``ofd`` macro is seen through three interfaces. A 256-bit AXI4-Stream ingress
carries the step-0 grid and, for each of eight steps, the flow and predicted
occupancy of every cell. A 64-bit AXI4-Stream egress carries the eight output
grids. Both streams run on core_clk. A four-phase register port on its own clock,
reg_clk, gives configuration and status. Each clock domain has its own reset.

The arithmetic that relates the egress to the ingress, and the reference model
that is its authority, are given in the Specification, section 2. Everything else
needed to verify the block from its ports is given here.

2. Ports
========

Every signal port is synchronous to the clock given in the table below and is
active high unless its name ends in ``_n``.

==================  =========  =====  ===========  =====
Port                Direction  Width  Clock        Edge
==================  =========  =====  ===========  =====
core_clk            in         1                   north
core_rst_n          in         1      none         north
s_axis_tdata        in         256    core_clk     west
s_axis_tvalid       in         1      core_clk     west
s_axis_tready       out        1      core_clk     west
s_axis_tlast        in         1      core_clk     west
m_axis_tdata        out        64     core_clk     east
m_axis_tvalid       out        1      core_clk     east
m_axis_tready       in         1      core_clk     east
m_axis_tlast        out        1      core_clk     east
m_axis_tuser        out        3      core_clk     east
reg_clk             in         1                   north
reg_rst_n           in         1      none         north
reg_req             in         1      reg_clk      north
reg_we              in         1      reg_clk      north
reg_addr            in         6      reg_clk      north
reg_wdata           in         32     reg_clk      north
reg_ack             out        1      reg_clk      north
reg_rdata           out        32     reg_clk      north
scan_en             in         1      both         north
scan_in             in         9      see below    north
scan_out            out        9      see below    north
==================  =========  =====  ===========  =====

The two reset ports are asynchronous and are synchronized inside the block
(section 8). Bit 8 of scan_in and scan_out belongs to the reg_clk chain and bits
0 to 7 to the core_clk chains. scan_en is held at 0 in functional operation and
at 1 in scan shift, where both clocks run at 100 MHz.

3. Ingress Stream
=================

3.1 Transfers
-------------

A beat is transferred at a rising edge of core_clk at which s_axis_tvalid and
s_axis_tready are both 1. The source must raise s_axis_tvalid without waiting for
s_axis_tready, because the block raises s_axis_tready only in answer to
s_axis_tvalid. Once raised, s_axis_tvalid, s_axis_tdata and s_axis_tlast must be
held until the transfer.

3.2 Acceptance
--------------

s_axis_tready can be 1 after an edge only if all of these held at that edge:

- s_axis_tvalid was 1,
- the ingress skid register had room for a beat,
- CTRL.ENABLE or CTRL.DISCARD was 1,
- the core was not in reset.

While the source keeps s_axis_tvalid at 1 and the block keeps up, one beat is
taken at every edge. A beat first offered after a cycle with s_axis_tvalid at 0
is taken at the first edge after the edge at which it is first offered, provided
the core clock is running. When the block is idle its clock is stopped, and a
beat offered then is taken at the second edge after the edge at which it is first
offered, as listed below.

=====  =====================  ===========================  ====================
Edge   s_axis_tvalid          Inside the block             s_axis_tready after
=====  =====================  ===========================  ====================
e0     0                      Clock stopped                0
e1     1, first offered       Wake register set            0
e2     1                      First edge through the gate  1
e3     1, transfer            Beat taken                   1 if a beat follows
=====  =====================  ===========================  ====================

The skid register has no room while it holds a beat that cannot move on. This
happens when the scheduler is still working on earlier beats, which is usual
under divergent flow, and when grid beat 0 of a frame waits for the previous
frame's S7 to write its last block (section 7).

3.3 Beat layouts
----------------

Both streams use block order. The grid of 128 x 128 cells is divided into 32 x 32
blocks of 4 x 4 cells in raster order. Block k has block row by = k >> 5 and
block column bx = k & 31, and its cell (r, c) is grid cell x = 4*bx + c,
y = 4*by + r. A frame has nine passes, G and then S0 to S7, whose beats are
listed below.

==============  ==========  ============  ==========================================================
Beat            Pass        Count         Contents
==============  ==========  ============  ==========================================================
Grid beat g     G           512           Block 2g in tdata[127:0], block 2g + 1 in tdata[255:128]
Step beat b     S0 to S7    2,048 each    Rows 2*(b & 1) and 2*(b & 1) + 1 of block b >> 1
==============  ==========  ============  ==========================================================

In each half of a grid beat, cell (r, c) of the block is the 8-bit occupancy in
bits 32r + 8c + 7 to 32r + 8c of that half.

Cell i (0 to 7) of a step beat is the cell at row 2*(b & 1) + i/4 and column
i % 4 of block b >> 1. It occupies s_axis_tdata[32i + 31 : 32i] with the fields
below.

=====================  =======  ==========================================================
Bits of cell i         Field    Meaning
=====================  =======  ==========================================================
32i + 11 : 32i         fx       Horizontal flow, 12-bit two's complement, 6 fraction bits
32i + 23 : 32i + 12    fy       Vertical flow, same format
32i + 31 : 32i + 24    q        Predicted occupancy, 8-bit unsigned
=====================  =======  ==========================================================

3.4 Framing
-----------

Framing is by count. A frame is 512 grid beats followed by 2,048 beats for each
of S0 to S7, 16,896 beats in all. s_axis_tlast must be 1 exactly on grid beat 511
and on step beat 2047 of each step. A tlast on any other beat, or a missing tlast
on one of those beats, sets ERROR bit 0, and the beat is processed as counted.
While CTRL.STOP_ON_ERROR is 1 the error also stops the ingress (section 3.5).
STATUS.PASS and STATUS.BEAT give the position of the next beat to be accepted.
While CTRL.DISCARD is 1 no framing is checked. The ingress takes DISCARD one
core_clk edge late, so a beat taken at the edge after the one at which a CTRL
write sets DISCARD is still counted and checked, and can still set ERROR bit 0.

3.5 Ingress control
-------------------

CTRL.ENABLE lets the ingress accept beats. Clearing it in mid-frame pauses the
frame, and the frame resumes with the next beat as counted when it is set again.
CTRL.DISCARD makes the ingress accept every offered beat and drop it, and holds
the pass and beat counters at grid beat 0. DISCARD wins over ENABLE. Setting
DISCARD in mid-frame abandons the frame at the ingress, and the beats accepted
before it still complete at the egress.

While CTRL.STOP_ON_ERROR is 1, a framing error clears ENABLE at the core_clk edge
at which it sets ERROR bit 0, also when that bit is already 1. Whether an error
clears ENABLE depends on the value that STOP_ON_ERROR holds before that edge. The
framing error and s_axis_tready both come from registers, so the ingress can
still take a beat at each of the two edges after the erroneous beat's handshake.
These beats are processed and checked as counted, and a framing error on one of
them clears ENABLE again. The edges are listed below, counted from the erroneous
beat's handshake (edge 0), for the case in which ENABLE is 1, DISCARD is 0 and
no CTRL write is performed at edges 0 to 2.

======  =========================================================  ==================================
Edge    Inside the block                                           s_axis_tready after
======  =========================================================  ==================================
0       Erroneous beat taken, its framing error registered         1 if the skid register has room
1       ERROR bit 0 set and ENABLE cleared. A beat is taken if     1 if s_axis_tvalid was 1 and the
        s_axis_tvalid and s_axis_tready are 1                      skid register has room
2       A beat is taken if s_axis_tvalid and s_axis_tready are 1   0
3 on    No beat taken                                              0 until a CTRL write sets ENABLE
                                                                   or DISCARD
======  =========================================================  ==================================

At most two beats therefore follow the erroneous one. With s_axis_tvalid at 1 at
edges 1 and 2 and room in the skid register at edges 0 and 1, exactly two follow,
at edges 1 and 2, and STATUS.PASS and STATUS.BEAT then give the third beat after
the erroneous one. No framing is checked while DISCARD is 1, so STOP_ON_ERROR has
no effect then. A frame stopped in this way is resumed or abandoned as section 9
gives.

4. Egress Stream
================

4.1 Beats and order
-------------------

An egress beat carries the eight output cells of one step beat, cell i in
m_axis_tdata[8i + 7 : 8i], in the same cell order as the step beat. Pass G
produces no egress beats. Beats leave in the order of the step beats that
produced them, beat 0 to 2047 of S0, then of S1 and so on to S7, 16,384 beats per
frame. Each beat is sent exactly once. Only a core reset removes beats from the
egress, and only a frame abandoned by DISCARD or a core reset ends a step early.
The sideband of each beat is listed below.

=============  ===============================================================
Port           Value
=============  ===============================================================
m_axis_tuser   Step number n, 0 for S0 to 7 for S7
m_axis_tlast   1 on beat 2047 of each step, 0 on every other beat
=============  ===============================================================

A step cut short by DISCARD or a core reset ends without a beat that has tlast
at 1.

4.2 Flow control
----------------

A beat is transferred at a rising edge of core_clk at which m_axis_tvalid and
m_axis_tready are both 1. m_axis_tvalid rises without waiting for m_axis_tready,
and m_axis_tdata, m_axis_tlast and m_axis_tuser are held until the transfer. The
sink may hold m_axis_tready low for any time, and the block then stops starting
new work once its 20 egress credits are in use. No beat is lost or repeated
because of it. The block keeps its clock running while a beat waits at the
egress, so a beat left waiting at the end of a frame is sent once the sink takes
it.

4.3 Latency
-----------

A beat offered to an idle pipeline within a step, with every window in the first
patch, reaches the egress handshake 16 cycles after its ingress handshake at
LANES = 8 and 17 at LANES = 4 (planned), with m_axis_tready at 1. The limit is 18
cycles.

5. Register Port
================

5.1 Handshake
-------------

The register port is a four-phase handshake on reg_clk. The requester raises
reg_req with reg_we, reg_addr and reg_wdata, and holds all four until reg_ack is
1. It then drops reg_req, and the block drops reg_ack. The requester raises
reg_req again only after it has seen reg_ack at 0. reg_rdata is valid while
reg_ack is 1, and is 0 after a write. Its value while reg_ack is 0 is not
specified.

The steps of one access are listed below. reg_clk edges are numbered from R1, the
first edge that samples reg_req at 1 with the register side idle and the returned
acknowledge at 0. reg_req has no input register. The core-side steps take at most
four core_clk cycles and fall within one reg_clk cycle. Where a signal reaches a
synchronizer too close to an edge it is taken one edge later, which moves every
later row by one reg_clk edge.

=====================  ===========  ==========================================================================
Edge                   Side         Event
=====================  ===========  ==========================================================================
before R1              requester    reg_req raised with reg_we, reg_addr and reg_wdata stable
R1                     register     reg_req sampled at 1. Held address, write enable and write data loaded,
                                    request level raised
2 core_clk edges       core         Request level through the core's synchronizer
next core_clk edge     core         Access performed, read data (0 for a write) held, acknowledge raised
R2, R3                 register     Acknowledge through the register side's synchronizer
R4                     register     reg_rdata loaded from the core's held read data, reg_ack raised
R5                     requester    reg_ack sampled at 1, reg_req dropped
R6                     register     First edge that samples reg_req at 0. reg_ack and the request level
                                    dropped
2 core_clk edges       core         Falling request through the core's synchronizer
next core_clk edge     core         Acknowledge dropped
R7, R8                 register     Falling acknowledge through the register side's synchronizer
R9                     register     Earliest load of the next access
=====================  ===========  ==========================================================================

An access therefore takes 8 reg_clk cycles (32 ns) from one R1 to the next at the
shortest, and one cycle more for each crossing taken late. reg_ack rises 3 cycles
after R1, and one cycle later for each crossing taken late.

5.2 Access rules
----------------

The core performs an access once, at one core_clk edge, on the register at
reg_addr. Reads have no side effects. A write repeated after a reset leaves the
state that one write leaves, unless the block has changed the register in
between. Section 7 gives the two cases, a CTRL write after a framing error has
cleared ENABLE and a clearing write to ERROR after a new framing error. A read
returns the register's value at the edge at which it is performed.

6. Registers
============

6.1 Map
-------

The registers are 32 bits wide, live in the core domain and are word-addressed by
reg_addr. They are listed below with their reset values, which they take at a
core reset. A register-port reset changes no register. The map is that of
release 1.2, which adds CTRL bit 2 to the map of release 1.1.

=============  ========  ========  ==============================================
Address        Name      Access    Reset value
=============  ========  ========  ==============================================
0x00           ID        RO        0x4F464408 at LANES = 8, 0x4F464404 at LANES = 4
0x01           CTRL      RW        0x00000000
0x02           STATUS    RO        0x00000000
0x03           ERROR     RW1C      0x00000000
0x04           FRAMES    RO        0x00000000
0x05 to 0x3F   none      RO        0x00000000
=============  ========  ========  ==============================================

A write to a read-only register or to an unmapped address is ignored. A bit
marked reserved reads 0, and a write to it is ignored.

6.2 ID (0x00)
-------------

ID identifies the design and its lane count. Its fields are listed below.

=====  ========  ==========  ======================================
Bits   Field     Value       Meaning
=====  ========  ==========  ======================================
31:8   DESIGN    0x4F4644    The design code, ``OFD`` in ASCII
7:0    LANES     4 or 8      Number of interpolation lanes
=====  ========  ==========  ======================================

6.3 CTRL (0x01)
---------------

CTRL controls the ingress. Its fields are listed below.

=====  =============  =====  ==================================================================
Bits   Field          Reset  Meaning
=====  =============  =====  ==================================================================
0      ENABLE         0      The ingress accepts beats while this bit is 1
1      DISCARD        0      The ingress accepts and drops every beat, checks no framing and
                             holds the counters at grid beat 0. Wins over ENABLE
2      STOP_ON_ERROR  0      A framing error clears ENABLE while this bit is 1 (section 3.5)
31:3   reserved       0
=====  =============  =====  ==================================================================

A write to CTRL sets all three fields from reg_wdata[2:0]. In release 1.1 bit 2
is reserved, and with bit 2 at 0 the block acts as release 1.1 does.

6.4 STATUS (0x02)
-----------------

STATUS shows the progress of the frame. Its fields are listed below.

======  ========  =====  =================================================================
Bits    Field     Reset  Meaning
======  ========  =====  =================================================================
0       BUSY      0      1 from the first accepted grid beat of a frame until S7's last
                         block is written, and while the pipeline holds data
3:1     reserved  0
7:4     PASS      0      Pass of the next ingress beat, 0 for G, 1 to 8 for S0 to S7
18:8    BEAT      0      Index of the next ingress beat in its pass, 0 to 511 in G and
                         0 to 2047 in a step
23:19   reserved  0
28:24   HELD      0      Egress beats held in the FIFO and the output register, 0 to 20
31:29   reserved  0
======  ========  =====  =================================================================

A frame abandoned by DISCARD or by a core reset ends at that point, and BUSY then
stays 1 only while the pipeline holds data. Every beat of a frame has left the
block when BUSY and HELD are both 0.

6.5 ERROR (0x03)
----------------

ERROR records framing errors. Its fields are listed below.

=====  ========  =====  ===================================================================
Bits   Field     Reset  Meaning
=====  ========  =====  ===================================================================
0      FRAMING   0      Set by a framing error (section 3.4) and held until a write of 1
                        clears it. A framing error in the core cycle of the clearing write
                        wins, so the bit stays 1
31:1   reserved  0
=====  ========  =====  ===================================================================

6.6 FRAMES (0x04)
-----------------

FRAMES counts completed frames. Its field is listed below.

=====  ========  =====  ===================================================================
Bits   Field     Reset  Meaning
=====  ========  =====  ===================================================================
31:0   FRAMES    0      Frames whose S7 has written its last block, wrapping after
                        0xFFFFFFFF to 0
=====  ========  =====  ===================================================================

FRAMES counts when S7's last block is written, at the latest at the edge at which
the last beat of S7 leaves the egress.

7. Requests That Meet
=====================

Every case in which two requests can meet on one register or resource is listed
below with its outcome, or with the statement that the order is free.

========================================================  ===========================================================
Case                                                      Outcome
========================================================  ===========================================================
Clearing write to ERROR bit 0 with a new framing error    In the same core cycle the error wins and the bit stays 1
Clearing write to ERROR repeated after a new framing      The repeated write clears the new error as well
error
CTRL write with a framing error that clears ENABLE        In the same core cycle the error wins for ENABLE, which
                                                          becomes 0. DISCARD and STOP_ON_ERROR take the written
                                                          values, and the written STOP_ON_ERROR applies to errors
                                                          at later edges
CTRL write performed or repeated after a framing error    The write takes effect as written. With ENABLE at 1 the
has cleared ENABLE                                        ingress accepts beats again and the misframed frame
                                                          continues as counted, with ERROR bit 0 still 1. Software
                                                          therefore reads ERROR before it repeats a CTRL write, and
                                                          recovers as in section 9 if bit 0 is 1
CTRL written with ENABLE and DISCARD both 1               DISCARD wins. Beats are accepted and dropped, and the
                                                          counters stay at grid beat 0
CTRL.ENABLE cleared in mid-frame                          Acceptance pauses. No beat is accepted after reg_ack of
                                                          the write has risen. Whether a beat offered during the
                                                          access is taken is free. Setting ENABLE resumes the frame
                                                          with the next beat as counted
CTRL.DISCARD set in mid-frame                             The frame is abandoned at the ingress and the counters
                                                          return to grid beat 0. Beats accepted before the write
                                                          complete at the egress. Every beat offered after reg_ack
                                                          of the write has risen is dropped. Whether a beat taken
                                                          during the access is processed or dropped is free
CTRL.DISCARD cleared with the source in mid-frame         The next accepted beat is counted as grid beat 0.
                                                          Software avoids this (section 9)
Grid beat 0 while the previous frame's S7 is writing      The beat waits in the skid register with s_axis_tready
                                                          low until S7's last block is written. After a frame
                                                          abandoned by DISCARD it waits until the accepted beats
                                                          have been written
Read of STATUS, ERROR or FRAMES during an update          The read returns the value before or after the update.
                                                          The order is free
Framing mismatch while DISCARD is 1                       Not checked. ERROR and ENABLE are unchanged, whatever
                                                          STOP_ON_ERROR holds
Write to a read-only or unmapped address                  Ignored, and acknowledged as usual with reg_rdata at 0
Register access while the block is idle                   The core clock runs while the core performs the access and
                                                          while it drops its acknowledge, and is stopped in between.
                                                          A beat offered meanwhile is taken as for an idle block
                                                          (section 3.2). reg_ack rises and falls as in section 5
Last egress beat of a frame waiting on m_axis_tready      The beat stays valid until it is taken and is sent once
Register access during a core reset                       If the core has not acknowledged it when the reset
                                                          starts, it is performed once after the reset ends, on the
                                                          reset values. If it has, the access completes with its
                                                          data
Register-port reset during an access                      The core performs the original access or none, never one
                                                          with a mixed address or data. reg_ack is 0 from e2. The
                                                          requester repeats the access. A repeated CTRL write or
                                                          clearing write to ERROR has the outcome given above
Core reset during an ingress or egress transfer           A transfer can complete at e2 at the latest. From e2 on,
                                                          s_axis_tready and m_axis_tvalid are 0
Core and register-port resets together                    Each acts as alone. An access in progress is performed
                                                          once or not at all, and never after both resets have
                                                          ended
========================================================  ===========================================================

8. Resets
=========

8.1 Reset timing
----------------

Each reset port feeds a two-flop synchronizer in its own domain, and the domain's
clock must run while the port is low. The edges of a reset, counted in the
domain's clock, are listed below.

=====  ========================================================================================
Edge   Event
=====  ========================================================================================
e1     First edge after the port falls
e2     The reset is seen. The last edge at which a transfer on the domain's ports can complete.
       From e2 on, s_axis_tready and m_axis_tvalid (core) or reg_ack (register port) are 0
e3     Registers take their reset values, and again at every edge while the reset is seen
r1     First edge after the port rises
r2     Last edge at which registers take their reset values. The reset is not seen after it
r3     First edge of normal operation
=====  ========================================================================================

No transfer completes after the edge at which the reset is seen. The minimum
lengths are listed below, each as two terms of which the longer counts. A shorter
pulse is outside this specification.

=============  ==========================  ========================================================
Port           Minimum time low            and longer than
=============  ==========================  ========================================================
core_rst_n     16 core_clk cycles (16 ns)  3 reg_clk cycles, while reg_rst_n is low with it
reg_rst_n      8 reg_clk cycles (32 ns)    2 reg_clk cycles plus 3 core_clk cycles
=============  ==========================  ========================================================

The first term is the longer one while the core_clk frequency lies between one
half and 16/3 times the reg_clk frequency, as at the rated clocks of both modes
(Specification, section 9.3).

8.2 Core reset alone
--------------------

A core reset alone abandons the frame in progress. s_axis_tready and m_axis_tvalid
are 0 from e2. The pass and beat counters return to grid beat 0, beats in the
pipeline and in the egress are dropped and the egress credits are restored. CTRL,
ERROR and FRAMES are cleared, STATUS reads 0, and the contents of both grid
stores become undefined, so the next frame must begin with its pass G. After the
reset CTRL is 0, so no beat is accepted until CTRL is written.

The register port keeps working. A register access in progress has the outcome
given in section 7, and reg_ack of an access that the core has not yet performed
rises only after the reset has ended.

8.3 Register-port reset alone
-----------------------------

A register-port reset alone makes reg_ack 0 from e2 and returns the register side
to idle. The core keeps its registers and the frame in progress, and both streams
continue undisturbed. The core performs either the original access or none. The
held address, write-enable and write-data registers of the register side have no
reset and are loaded only for a new request, so no access is performed with a
mixed address or data.

8.4 Both resets
---------------

When both resets are asserted together, each domain acts as it does alone, and
each port must meet its own minimum length. At power-up each length counts from
the time at which both clocks run. The order in which the two are released is
free. A request raised after the register-port reset has ended,
while the core is still in reset, is held and performed once after the core reset
ends.

8.5 First access after a reset
------------------------------

After a core reset ends, a register access raised in the first cycle, or held
through the reset, is performed at the core at r3 at the earliest and sees the
reset values. A beat offered in the first cycle after the reset is taken only
after CTRL.ENABLE or CTRL.DISCARD has been written, and then as section 3.2
gives.

After a register-port reset ends, the register side is idle with the returned
acknowledge at 0. A request raised in the first cycle, or held through the reset,
is loaded at r3 at the earliest and then proceeds as in section 5.

9. Recovery After a Core Reset or a Framing Error
=================================================

A core reset in mid-frame leaves the source holding a beat of the abandoned frame,
with the rest of that frame behind it. Taken as it is, that stale beat would
become grid beat 0 of the next frame and shift every later pass by one beat. A
framing error that has cleared ENABLE (section 3.5) leaves the source in the same
state, holding the first beat that was not accepted. Software recovers from
either in these steps:

1. Write CTRL with DISCARD at 1, ENABLE at 0 and STOP_ON_ERROR at 1
   (0x00000006). Every offered beat is then accepted and dropped.
2. Wait until the source has delivered the rest of the abandoned frame. The block
   counts and checks nothing while DISCARD is 1, so the end of that frame is known
   from the source.
3. Clear ERROR bit 0 with a write of 0x00000001 to ERROR.
4. Clear DISCARD and set ENABLE, with STOP_ON_ERROR kept at 1. One write of
   0x00000005 to CTRL does this. The next accepted beat is grid beat 0 of a new
   frame.

Because a CTRL write sets all three of its bits (section 6.3), the writes of
steps 1 and 4 carry STOP_ON_ERROR. Software that runs with STOP_ON_ERROR at 0
writes 0x00000002 and 0x00000001 to CTRL instead. ERROR reads 0 after these
steps. The same steps abandon a frame without a reset or a framing error. There
the accepted beats of the abandoned frame still leave the egress, and STATUS
reads BUSY and HELD at 0 once they have.

A frame whose ingress a framing error has stopped can be resumed instead of
abandoned. A write of 0x00000005 to CTRL, with STOP_ON_ERROR kept, sets ENABLE
again, and the frame resumes with the next beat as counted. ERROR bit 0 stays 1
until a write clears it, and a later framing error clears ENABLE again.
