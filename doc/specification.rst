==========================
Sangeang-OFD Specification
==========================

1. Overview
===========

Sangeang-OFD is the occupancy flow decoder of the planning SoC. It is built as one
flat ASAP7 hard macro named ``ofd`` that holds about 50,000 placed cells and eight
SRAMs. The SoC carries two instances, one for each planning path.

A frame is one planning cycle. The block first loads the step-0 occupancy grid of
128 x 128 cells from its input stream. For each of eight future steps it then
backward-warps the previous step's grid by that step's predicted flow, multiplies
the result by the step's predicted occupancy and sends the product out on its
output stream. The product is also the source grid of the next step.

The core clock is 1.0 GHz at the SS corner (0.63 V, 100 C). With eight lanes the
block produces eight cells per cycle when a group of lanes shares a source patch,
and one cell per cycle at worst. Configuration and status use a register port on
its own 250 MHz clock.

The targets of the block are listed below with the planned figures. Measured
figures are given in the sections that derive them, with the run that made each.

=============================  ==========================================  ===========================================
Item                           Target                                      Planned
=============================  ==========================================  ===========================================
Core clock                     1.0 GHz at SS, 0.63 V, 100 C
Register-port clock            250 MHz, asynchronous to the core clock
Step period, uniform flow      step_cycles x LANES / 16,384 at most 1.01   2,061 cycles at LANES = 8 (ratio 1.006)
Latency, first-patch windows   at most 18 cycles                           16 cycles at LANES = 8, 17 at LANES = 4
Placed cells                   about 50,000                                52,000 to 57,000 at LANES = 8
Utilization at floorplan       52%
Outline                        rectangle, width to height 1.25:1           core of about 206 um x 165 um
Static IR drop                 3% per rail, with 3 mW per SRAM
Idle standard-cell power       at most 15% of full-load power
Vt mix after recovery          SLVT at most 28%, RVT at least 35%
=============================  ==========================================  ===========================================

2. Function and Formats
=======================

2.1 Frame and passes
--------------------

A frame is processed as nine passes in a fixed order. Pass G loads the step-0
grid, and passes S0 to S7 are the eight steps. The pass index P is 0 for G and
1 to 8 for S0 to S7, and the step number of pass P is n = P - 1. Each pass starts
only after the previous pass's last block has been written to its store
(section 4).

2.2 Arithmetic
--------------

Occupancy is 8-bit unsigned. Flow components are 12-bit two's complement with 6
fraction bits, in cells, so each lies in -32 to +31.984 cells. The cell at column
x and row y (both 0 to 127) of a step is sampled at a position in units of 1/64
cell, from which the window origin and the weights follow::

    px = 64*x + fx            py = 64*y + fy
    x0 = px >>> 6             y0 = py >>> 6
    wx = px & 63              wy = py & 63

The arithmetic shift ``>>>`` is a floor. Each interpolation is a signed
operation that rounds half up::

    lerp(a, b, w) = a + (((b - a)*w + 32) >>> 6)

The output cell is then::

    top    = lerp(G[y0][x0],   G[y0][x0+1],   wx)
    bottom = lerp(G[y0+1][x0], G[y0+1][x0+1], wx)
    out    = (lerp(top, bottom, wy)*q + 128) >> 8

G is the step's source grid and q is the cell's predicted occupancy. A cell of G
outside 0 to 127 in either coordinate reads as 0. Because w is at most 63, each
lerp lies between a and b, so every intermediate value is in 0 to 255 and the
output is in 0 to 254.

The ranges that set the datapath widths follow from these lines. px lies in
-2,048 to 10,175 (15 bits signed), and x0 in -32 to 158. Stage C1 clamps x0 and
y0 to -2 to 128. The clamp changes no result, because a window whose origin is at
or beyond -2 or 128 lies wholly outside the grid in that coordinate and reads
zeros either way.

2.3 Reference model
-------------------

The Python reference model, ``model/ofd_model.py``, implements exactly the lines
of section 2.2 and the layouts of section 3. It is the authority for every
result, and the block's output must match it bit for bit.

3. Block Order and Beat Layouts
===============================

Both streams use block order. The grid is divided into 32 x 32 blocks of 4 x 4
cells, taken in raster order. Block k has block row by = k >> 5 and block column
bx = k & 31, and its cell (r, c) is the grid cell at x = 4*bx + c and
y = 4*by + r. Cells within a block are also in raster order.

The beats of a frame are listed below. Pass G produces no egress beats, so a
frame has 16,896 ingress beats and 16,384 egress beats.

==================  ==========  ============  ==========================================================
Beat                Pass        Count         Contents
==================  ==========  ============  ==========================================================
Grid beat g         G           512           Blocks 2g (tdata[127:0]) and 2g + 1 (tdata[255:128])
Step beat b         S0 to S7    2,048 each    Rows 2*(b & 1) and 2*(b & 1) + 1 of block b >> 1
Egress beat b       S0 to S7    2,048 each    The eight output cells of step beat b
==================  ==========  ============  ==========================================================

Within each half of a grid beat, cell (r, c) of the block occupies bits
32r + 8c + 7 to 32r + 8c of that half, which is also the layout of an SRAM word.

Cell i (0 to 7) of a step beat is the cell at row 2*(b & 1) + i/4 and column
i % 4 of block b >> 1, and occupies tdata[32i + 31 : 32i] with the fields below.

=====================  =======  ==================================================
Bits of cell i         Field    Meaning
=====================  =======  ==================================================
32i + 11 : 32i         fx       Horizontal flow, 12-bit two's complement, 6 fraction bits
32i + 23 : 32i + 12    fy       Vertical flow, same format
32i + 31 : 32i + 24    q        Predicted occupancy, 8-bit unsigned
=====================  =======  ==================================================

Cell i of an egress beat is in m_axis_tdata[8i + 7 : 8i], in the same order as
the step beat. m_axis_tuser carries the step number n (0 to 7) and m_axis_tlast
is 1 on beat 2047 of each step.

Ingress framing is by count. s_axis_tlast must be 1 exactly on the last beat of
each pass (grid beat 511 and step beat 2047). A tlast on any other beat, or a
missing one, sets bit 0 of the ERROR register, and the beat is processed as
counted. While CTRL.STOP_ON_ERROR is 1 the error also stops the ingress
(section 4).

4. Pass Sequencing and Drain Interlock
======================================

The two grid stores are used in turn, as listed below. Step n reads store n mod 2
and writes store (n + 1) mod 2.

========  ===  ==============  ==============
Pass      P    Reads           Writes
========  ===  ==============  ==============
G         0    ingress         store 0
S0        1    store 0         store 1
S1        2    store 1         store 0
S2        3    store 0         store 1
S3        4    store 1         store 0
S4        5    store 0         store 1
S5        6    store 1         store 0
S6        7    store 0         store 1
S7        8    store 1         store 0
========  ===  ==============  ==============

During a pass each store is only read or only written, so the single SRAM port
never sees a conflict within a pass. Ordering between passes rests on one rule.
The first read of a pass is issued no earlier than the cycle after the previous
pass's last block write. The rule covers the cycle of the last write itself,
because the SRAM returns the old word on a read in the cycle of a write.

Pass G of the next frame writes store 0, which S7 also writes. Grid beat 0 of a
frame is therefore written only after the previous frame's S7 has written its
last block. The beat may wait in the ingress skid register, with s_axis_tready
low, until then. A frame abandoned by CTRL.DISCARD has no S7, and grid beat 0 of
the next frame is then written only after the beats that were accepted before
the DISCARD have been written. After a core reset the pipeline is empty and no
wait applies.

Acceptance at the ingress is controlled by CTRL.ENABLE, CTRL.DISCARD and
CTRL.STOP_ON_ERROR. While ENABLE is 0, acceptance pauses and the frame resumes
with the next beat when ENABLE is set again. While DISCARD is 1, the ingress
accepts every offered beat and drops it, checks no framing and holds the pass and
beat counters at grid beat 0. DISCARD wins over ENABLE. Setting DISCARD in
mid-frame abandons the frame at the ingress, and beats already accepted still
complete at the egress.

While STOP_ON_ERROR is 1, a framing error clears ENABLE in the core cycle in
which it sets ERROR bit 0, so the ingress stops taking beats of a misframed frame
instead of processing the rest as counted. The bit is added in release 1.2
because a fault on the NoC bridge that feeds the ingress would otherwise send a
whole misframed frame through the block. The error flag and the ingress ready are
both registered, so the beats offered right after the erroneous one can still be
accepted and processed. No framing is checked while DISCARD is 1, so
STOP_ON_ERROR has no effect then. The rules at the ports, the beats still
accepted and the meeting of a CTRL write with a clearing are given in the
Interface Specification, sections 3 and 7, and the recovery of a stopped frame in
its section 9.

5. Units and Pipeline
=====================

5.1 Units
---------

The units are listed below in data-flow order. Each is one module in a file of
the same name. SRAMs, clock gates and synchronizers are instantiated only through
the wrappers ``ofd_sram_bank``, ``ofd_clock_gate`` and ``ofd_sync``.

=======================  ===================================  ==========================================================
Unit                     Module                               Function
=======================  ===================================  ==========================================================
Ingress                  ``ofd_ingress``                      Wake register, skid register, pass and beat counters,
                                                              tlast check, grid writes to store 0
Coordinate generator     ``ofd_coord``                        px and py, clamp of x0 and y0, weights, fit matrix
Patch scheduler          ``ofd_sched``                        One patch per cycle, lane retirement, credits, interlock
Grid store (two)         ``ofd_store``                        Four ``ofd_sram_bank``, bank address and write registers
Patch assembly           ``ofd_patch``                        Store select, out-of-grid zeroing, 8 x 8 patch register
Crossbar                 ``ofd_xbar``                         Row select, then column select into each lane's window
Lanes (LANES of them)    ``ofd_lane``                         Two horizontal lerps, one vertical lerp, product
Write collector          ``ofd_collect``                      Beats in stream order, blocks to the destination store
Egress                   ``ofd_egress``                       Egress FIFO, credit counter, stream output register
Registers                ``ofd_reg_port``, ``ofd_regs``       Register-clock side of the handshake, register file
Clock control            ``ofd_clock_ctrl``                   Core reset synchronizer, root clock gate and its enable
=======================  ===================================  ==========================================================

5.2 Stage budget and latency
----------------------------

The budget below follows one ingress beat whose windows all fit the first patch,
offered to an idle pipeline within a step at LANES = 8. Edges are counted from
the ingress handshake (edge 0), and each row gives what is registered at that
edge.

=====  =====  ===========================================================================
Edge   Stage  Registered at the edge
=====  =====  ===========================================================================
0      I      The beat, in the ingress skid register (ingress handshake)
1      C1     Sample positions, clamped x0 and y0, weights
2      C2     The LANES x LANES fit matrix
3      GR     The lane group, waiting for the scheduler
4      S      The scheduler's issue (patch anchor, retire mask, window offsets)
5      A      The word address of each bank, in a register beside the SRAM
6      M      The address in the SRAM (read)
7      P      The 8 x 8 patch, after store select and out-of-grid zeroing
8      X1     Rows dy and dy + 1 of the patch for each lane
9      X2     Columns dx and dx + 1 of those rows, the lane's 2 x 2 window
10     L1     The two horizontal lerps
11     L2     The vertical lerp
12     L3     The product
13     L4     The rounded product
14     W      The output beat in the collector, presented to the egress
15     E      The egress output register (the FIFO is passed by when empty)
16            The egress handshake, with m_axis_tready at 1
=====  =====  ===========================================================================

The egress handshake is therefore 16 cycles after the ingress handshake, against
the limit of 18. At LANES = 4 the second half of a beat is issued one cycle after
the first, which adds one cycle (17). The bench measured 16 cycles at LANES = 8
(``+test=latency``, commit f0ba6f6).

5.3 Throughput and step boundaries
----------------------------------

Under uniform flow the scheduler retires one group per cycle, so a step of
16,384 cells takes 2,048 issue cycles at LANES = 8 and 4,096 at LANES = 4. At
each step boundary the drain interlock of section 4 exposes the pipeline. The
last group of a step is issued at stage S and its block is written by the
collector after stage W. The first group of the next step is issued only after
that write, so the scheduler issues nothing for about 13 cycles. A step at
LANES = 8 therefore takes about 2,048 + 13 = 2,061 cycles, against the limit of
2,068 (1.01 x 16,384 / 8). At LANES = 4 it takes about 4,109 cycles against
4,136. A whole frame at LANES = 8 takes about 17,000 cycles (17 us), of which
pass G takes 512. The bench measured 2,060 cycles per step at LANES = 8
(``+test=throughput``, commit f0ba6f6), a ratio of 1.006.

6. Patch Scheduler and Fit Rule
===============================

A lane's window is the 2 x 2 cells with origin (x0, y0). The patch anchored at
block (bx, by) covers cells 4*bx to 4*bx + 7 in x and 4*by to 4*by + 7 in y,
which are four blocks. Anchors run from -1 to 32, so the blocks read run from -1
to 33, and a block outside 0 to 31 reads as zero. Lane j fits the patch of lane i
when::

    0 <= x0[j] - 4*floor(x0[i]/4) <= 6
    0 <= y0[j] - 4*floor(y0[i]/4) <= 6

The two differences are lane j's window offsets dx and dy in that patch. The
rule is applied to x0 and y0 after the clamp of stage C1. A lane always fits its
own patch, so every issue retires at least one lane.

Stage C2 computes the whole LANES x LANES fit matrix in advance. The one-cycle
loop in stage S, which cannot be pipelined, is then only a priority pick of the
lowest pending lane i, followed by::

    retire  = pending & fit[i]
    pending = pending & ~fit[i]

The issue carries the anchor (floor(x0[i]/4), floor(y0[i]/4)), the retire mask
and the offsets, weights and q of every lane.

A lane group is the next LANES cells of the stream. LANES is 4 or 8, so a group is
one or two rows of one block (half or all of one step beat) and never spans a
beat or a pass. Lane j of a group is cell LANES*h + j of the beat, where h is 0
for the first half and 1 for the second half at LANES = 4, and always 0 at
LANES = 8. When a retire empties pending, the next group is loaded in the same
cycle if it can start. A group that starts an egress beat needs a free egress
credit. Uniform flow retires a whole group in one cycle, and at worst each lane
needs its own patch, which gives one cell per cycle.

7. Grid Stores and Memories
===========================

Each store holds one grid in four banks. A bank is one ``ofd_sram_bank`` around
one ``fakeram_256x128`` (256 words of 128 bits), and a word is one block. Block k
is held in bank {by[0], bx[0]} at word address {by[4:1], bx[4:1]}, with cell
(r, c) in bits 32r + 8c + 7 to 32r + 8c. The banks are selected by block parity as
listed below.

======  =======  =======
Bank    by[0]    bx[0]
======  =======  =======
0       0        0
1       0        1
2       1        0
3       1        1
======  =======  =======

The four blocks of a patch have the four combinations of parity, so a patch reads
each bank of the store exactly once. Blocks outside 0 to 31 are replaced by zeros
in stage P. The two blocks of a grid beat differ in bx[0], so pass G writes one
word into each of two banks for every beat, at one beat per cycle. The collector
writes one block every two beats.

A bank is enabled only for a patch read or a block write. Every issue of the
scheduler reads the four banks of the step's source store at one edge, one word
from each. The only writes are the grid writes of pass G (two banks for each
grid beat) and the collector's block writes (one bank for each block), so every
pass writes exactly 1,024 words. Step n therefore reads its source store exactly
4 x N times, where N is the number of patches that the pick loop of section 6
issues over the step's lane groups. No bank is read in pass G, while every
accepted beat has had its patches, or after edge e3 of a core reset (section
9.2) until the reset ends. Under uniform flow N is 2,048 at LANES = 8 (8,192
reads a step) and 4,096 at LANES = 4.

The macro returns the old word on a read in the cycle of a write, and a write
replaces the whole word. The kit's behavioural model of the macro ORs each write
into the old word, so simulation uses the project's own model,
``tb/models/fakeram_256x128.v``. It replaces the word on a write, returns the old
word on a read in the cycle of a write, and gives an unknown read output after
any edge with ce_in low. The patch register must therefore take the read data at
the edge right after the read.

The SRAM has only a typical Liberty view. It is derated by 10% instead of 5% at
both corners, so every figure that rests on it is an estimate. These include the
SRAM's clock-to-output of 218 ps (240 ps derated) in stage M and the setup and
hold at the SRAM pins.

8. Crossbar, Lanes, Collector and Egress
========================================

8.1 Crossbar and lanes
----------------------

The patch register holds 512 bits. For each lane the crossbar first selects rows
dy and dy + 1 of the patch (two rows of 64 bits) and then columns dx and dx + 1 of
those rows (four taps of 8 bits), with a register after each selection. The patch
register is duplicated so that each copy drives four lanes. Each lane computes
the two horizontal lerps, the vertical lerp and the rounded product in stages L1
to L4, together with the lane's weights and q, which travel beside the issue from
stage S.

8.2 Collector
-------------

Results carry their lane index and group tag to the collector, which releases
beats in stream order and assembles each block from its two beats. Completed
blocks are written straight to the destination store and never wait, because the
destination store is not read during the step. The pipeline after stage S never
stalls.

8.3 Egress and credits
----------------------

The egress holds a 20-entry FIFO and the stream output register. A beat presented
by the collector reaches the output register at the next edge when the egress is
empty. The scheduler owns 20 credits. It takes one when it starts a group that
starts an egress beat, and one is returned when a beat leaves at the m_axis
handshake.

The credit loop sets the number of credits. A credit taken at edge 4 of the count
in section 5.2 comes back at the egress handshake at edge 16 at the earliest, and
the scheduler can spend it on a group started at edge 17. A credit is therefore
out for at least 13 cycles. At the peak rate of one beat per cycle (LANES = 8),
13 credits are out at once, so 20 credits cover the loop with 7 to spare and the
scheduler never waits for a credit while m_axis_tready is 1. At LANES = 4 a beat
needs two issue cycles and the loop takes one more, so about 7 credits are out.

Because the FIFO and the output register have room for 21 beats, every beat that
holds a credit has a place, and the pipeline never waits for the egress however
long m_axis_tready stays low. While it is low the credits run out and the
scheduler stops starting groups.

9. Clocks, Resets and Crossings
===============================

9.1 Clocks
----------

The block has two clocks, listed below.

==========  ===================  ===========  ================================================================
Clock       func                 shift        Use
==========  ===================  ===========  ================================================================
core_clk    1.0 GHz              100 MHz      Free-running branch (clk_free) and the gated core clock (clk)
reg_clk     250 MHz              100 MHz      Register-port side of the handshake
==========  ===================  ===========  ================================================================

The two clocks are asynchronous to each other. In scan shift both are driven at
100 MHz from their own ports. The gated clock comes from one clock gate at the
root of core_clk (section 11).

The core_clk tree is built below the root gate from SLVT buffers, with SLVT
clock gates. Each of the four channels between the SRAMs of a pair has a
branch of its own. A BUFx12f at the channel top drives the channel's registers
on the gated clock, and every clock gate whose registers all lie in the channel
stands at the channel top, so that its branch runs down the channel. Each SRAM
has a clock buffer of its own beside its clock pin. Its input is taken from the
tree net, of those from the input of the leaf buffer nearest the pin up to the
gate that drives the branch, that clocks the SRAM earliest at FF without
clocking it before the earliest register at either corner. Each of those nets
is measured once the tree is built, since the tree's delay chains, and with
them the best net, shift with small changes of placement.

9.2 Reset synchronization
-------------------------

Each reset port is an asynchronous, active-low input that feeds a two-flop
synchronizer (``ofd_sync``, without reset) in its own domain, so the synchronized
reset rst is the inverted port after two edges. If the port falls before edge e1,
rst is 1 after edge e2, and the reset is seen at e2. From e2 on, s_axis_tready and
m_axis_tvalid (core) or reg_ack (register port) are low, because each is the AND
of its register with ~rst. A transfer can therefore complete at e2 at the latest.
Registers take their reset values at e3 and at every later edge while rst is 1.
Release is synchronized the same way. If the port rises before r1, rst is 0 after
r2, and normal operation starts with the edge r3.

Every register uses its domain's synchronized reset synchronously, because the
ASAP7 scan flops have no asynchronous reset. Datapath registers that need no
reset have none. The root clock gate's enable includes rst, so the gated clock
runs during a core reset.

9.3 Minimum reset lengths
-------------------------

Each reset must be long enough for every clock, pipeline and handshake that it
has to clear. core_rst_n must be low for at least 16 core_clk cycles, made up as
listed below.

===========================================================================  ===========
Part                                                                         core_clk
===========================================================================  ===========
Port synchronizer (rst is 1 after e2, ready and valid forced low)            2
Root gate opening on rst, first edge with reset values (e3)                  1
Pipeline from the scheduler's issue register to the last block write         13
Total                                                                        16
===========================================================================  ===========

The pipeline term is the 13-cycle drain of section 5.3. It keeps the reset
asserted until no stage could still hold work issued before it, including the
data registers that have no reset of their own.

When both resets are low together, as at power-up, the register side must also
have cleared its request level before the core leaves its reset, because the
core performs a request that it sees as soon as its own reset has ended. The
register side clears the request level at its e3, at most 3 reg_clk cycles after
reg_rst_n is low with reg_clk running, and the core's synchronizer must take it
at 0 at the core's r1. core_rst_n must therefore also be low for longer than 3
reg_clk cycles, counted from the time at which both clocks run.

reg_rst_n must be low for at least 8 reg_clk cycles (32 ns), and for longer than
2 reg_clk cycles plus 3 core_clk cycles. The second term is the return of the
core's acknowledge, so that the register side is idle, with the returned
acknowledge low, by the time the reset ends. Its parts, counted from e1, the first
reg_clk edge after the port falls, to r1, the first reg_clk edge after it rises,
are listed below.

=====  =======  ========  ====================================================================
Part   reg_clk  core_clk  Event
=====  =======  ========  ====================================================================
1      2                  Port synchronizer, rst is 1 after e2 and reg_ack forced low. Register
                          side to idle, request level cleared at e3
2               3         The core takes the request level at 1 at its last edge before e3,
                          performs the access and raises its acknowledge two edges later, and
                          drops it at the next edge. An acknowledge raised earlier is dropped
                          by then as well
3                         Falling acknowledge taken by the register side's synchronizer at r1,
                          so that the returned acknowledge reads 0 from r3 on
Total  2        3
=====  =======  ========  ====================================================================

With the worst phase of the two clocks, 16 core_clk cycles and 8 reg_clk cycles
therefore clear the register handshake while the core_clk frequency lies between
one half and 16/3 times the reg_clk frequency: core_clk above 125 MHz with reg_clk
at 250 MHz, and reg_clk above 187.5 MHz with core_clk at 1 GHz. The rated clocks
of both modes lie in that range. Outside it, each port is held low for the longer
of its two terms. With a core_clk period of 3 reg_clk periods or more, the
acknowledge of an access that the core took just before the clearing can rise
after r1, and the register side then takes it as the answer to the next access.

9.4 Core reset
--------------

A core reset alone drops s_axis_tready and m_axis_tvalid and abandons the frame.
The pass and beat counters return to grid beat 0, the pipeline and the egress FIFO
are emptied and the credits are restored. CTRL, ERROR and FRAMES are cleared, and
the contents of both stores become undefined.

The core side of the register handshake is not disturbed. The request
synchronizer has no reset, and the acknowledge register and the read-data hold
register are cleared by the core reset only while the synchronized request is
low. A request that has been seen but not yet performed is held during the reset
and performed once after it ends, on the registers' reset values. An access that
the core has already acknowledged completes with its data.

After a core reset in mid-frame the source still holds a beat of the abandoned
frame. The recovery procedure, with CTRL.DISCARD, is given in the Interface
Specification, section 9.

9.5 Register-port reset
-----------------------

A register-port reset alone drops reg_ack from e2 and returns the register side
to idle, which clears the request level to the core. The held address,
write-enable and write-data registers of the register side have no reset. They
are loaded only when a new request is raised, which happens only after the
returned acknowledge has been seen low, so the core never sees them change under
a request. The core keeps its registers and the frame in progress, sees the
request fall and drops its acknowledge. The core therefore performs either the
original access or none, and the requester repeats the access after the reset.
Reads have no side effects. A repeated write leaves the state that one write
leaves unless the block has changed the register in between, as STOP_ON_ERROR
does to CTRL.ENABLE. The outcomes are listed in the Interface Specification,
section 7.

9.6 Crossings
-------------

The only crossings are the two reset ports and the register handshake, listed
below.

=============================  ===========  ===========  ===========================================================
Signal                         From         To           Method
=============================  ===========  ===========  ===========================================================
core_rst_n                     port         core_clk     ``ofd_sync`` on the free-running branch
reg_rst_n                      port         reg_clk      ``ofd_sync`` in ``ofd_reg_port``
Request level                  reg_clk      core_clk     ``ofd_sync`` on the free-running branch, no reset
Acknowledge                    core_clk     reg_clk      ``ofd_sync`` in ``ofd_reg_port``, no reset
Address, write, write data     reg_clk      core_clk     Held for the whole handshake, used under the synchronized request
Read data                      core_clk     reg_clk      Held from the acknowledge, sampled while the synchronized acknowledge is 1
=============================  ===========  ===========  ===========================================================

Each crossing path is bounded to one period of the capturing clock by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, and each
such exception carries its reason in the constraints.

10. Register Map
================

The registers are 32 bits wide, live in the core domain and are word-addressed by
reg_addr. The map is that of release 1.2, which adds CTRL bit 2 (STOP_ON_ERROR)
to the map of release 1.1, and is listed below. Fields, reset values and the
outcome of every access are given in the Interface Specification, section 6.

=========  =========  ========  =============================================================
Address    Name       Access    Contents
=========  =========  ========  =============================================================
0x00       ID         RO        {24'h4F4644, LANES[7:0]}
0x01       CTRL       RW        Bit 0 ENABLE, bit 1 DISCARD, bit 2 STOP_ON_ERROR, other bits
                                read 0, reset 0
0x02       STATUS     RO        [0] BUSY, [7:4] PASS and [18:8] BEAT of the next ingress beat,
                                [28:24] HELD egress beats, other bits 0
0x03       ERROR      RW1C      Bit 0 framing error, sticky
0x04       FRAMES     RO        Completed frames, 32 bits, wraps
others     none       RO        Read 0, writes ignored
=========  =========  ========  =============================================================

BUSY is 1 from the first accepted grid beat of a frame until S7's last block is
written, and while the pipeline holds data. A frame abandoned by DISCARD or by a
core reset ends at that point. HELD counts the beats in the egress FIFO and the
output register (0 to 20). A framing error in the same core cycle as a write of 1
to ERROR bit 0 wins, so the bit stays 1. A CTRL write sets all three CTRL bits.
Reads have no side effects, and the outcome of a repeated write is given in
section 9.5.

11. Clock Gating and Idle Power
===============================

The block idles through most of each planning cycle, and the SoC's thermal budget
counts the idle clock tree. Most of the tree therefore stops at its root. One
clock gate (``ofd_clock_gate``, an ICGx1_ASAP7_75t_R) sits at the root of core_clk,
right after the port buffer. Its enable is the OR of five terms, each taken from
registers:

- the wake register, a free-running flop beside the ingress pins that samples
  s_axis_tvalid at every edge,
- BUSY,
- a register handshake that is not at rest (synchronized request differs from
  acknowledge),
- the egress holding a beat (FIFO not empty or m_axis_tvalid),
- the synchronized core reset.

s_axis_tready comes from a register on the gated clock. That register can be 1
after an edge only if s_axis_tvalid was 1 at that edge, which sets the wake
register and lets the next edge through the gate, and only if there is room and
ENABLE or DISCARD is 1. While the gated clock is stopped s_axis_tready is
therefore low, and no beat can be accepted on a gated edge. A beat offered to an
idle block is taken at the second edge after the edge at which it is first
offered.

Only the enable logic, the wake register, the core reset synchronizer and the
core side of the request synchronizer stay on the free-running branch, about 20
flops. Below the root, synthesis adds a clock gate for every group of at least
four registers with a common enable. Registers that capture a port or drive one
hold their value by a multiplexer instead, so their clock pins stay at the mean
clock arrival that the port budgets count from. The test enable of every clock
gate is scan_en. reg_clk has no root gate, and synthesis gates its enabled
registers in the same way.

Idle means that core_clk runs and no step is in progress. Idle standard-cell power
must stay at or below 15% of the standard-cell power in the throughput run.
Both figures are taken at the typical corner, at which the SRAM's power is given,
with the routed parasitics. The kit's extraction rules have one corner, so the
SPEF that the views write for SS equals the one that the sign-off command
extracts for TT (the files compare equal in run pass-3), and reading it with the
typical Liberty views leaves the ratio unchanged.

12. Test
========

Full scan replaces every flop with an SDFH scan flop. Nine chains are stitched in
placement order after placement, as listed below, and chains 0 to 7 are balanced
in length. Once the clock tree is built, each chain is stitched again with the
same flops in clock-leaf order. Flops on one leaf buffer follow each other, and
the leaves are toured so that an SI path from one leaf to the next launches no
earlier than it captures wherever no long detour results. Each chain starts and
ends on a single flop whose clock arrives within 23.6 ps of the mean arrival at
SS and FF, near the test pins on the north edge and outside the SRAM channels.

=========  ===========  ==========================================================
Chains     Clock        Flops
=========  ===========  ==========================================================
0 to 7     core_clk     Every core_clk flop, free-running and gated branches
8          reg_clk      Every reg_clk flop of the register side
=========  ===========  ==========================================================

No chain crosses a clock domain, each synchronizer's first stage is followed in
its chain by its own second stage, and no chain ends on either stage. The scan ports scan_en, scan_in[8:0] and scan_out[8:0] are declared
in the RTL, with the outputs tied low until stitching. Mode func holds scan_en at
0. Mode shift holds it at 1, with both clocks at 100 MHz, and every clock gate
then passes its clock.

13. Size
========

13.1 Lane count
---------------

Lane count moves the size most. LANES is 4 or 8, planned at 8, and peak
throughput equals it. Values 5 to 7 are excluded because a group of that size
spans two beats. Uniform flow would then need two patches for some groups,
which gives a step of 1.125 to 1.25 times the ideal against the limit of 1.01.
The last group of a step would also hold cells of the next pass, whose reads wait
for the last write of that same group (at LANES = 6, 16,384 mod 6 = 4), and the
block would deadlock. An elaboration with any other value fails.

13.2 Cell estimate
------------------

The estimate at synthesis is listed below.

=========================================================  ========  ==========
Unit                                                       Cells     Flops
=========================================================  ========  ==========
Ingress and coordinate generator                           6,500     1,400
Scheduler, stores and patch assembly                       5,000     1,900
Crossbar                                                   14,000    1,300
Lane sideband from stage S to L1 (weights, q, tag)         2,000     1,100
Lanes, 8 of them                                           12,000    700
Collector, egress and registers                            6,500     1,900
Total at synthesis                                         46,000    8,300
=========================================================  ========  ==========

The requirement counts placed cells. Placement adds hold buffers at the SRAM
inputs and on scan paths, the clock tree and timing repair, about 6,000 to 11,000
cells, so 46,000 synthesized cells are expected to place at 52,000 to 57,000. At
LANES = 4 the crossbar, the lanes and the sideband halve, which gives about
32,000 synthesized and 38,000 to 43,000 placed cells. All of these are planned.

The trial runs measured 42,115 logic cells at synthesis and 45,505 placed cells
before the clock tree at LANES = 8 (run place-1, commit adcd72c), and 26,842 and
29,130 at LANES = 4 (``runs/trial-lanes.rst``). LANES = 8 is therefore kept.

The first synthesis at LANES = 8 is placed once, and LANES is then set to
whichever of 4 and 8 brings placed cells nearest 50,000. The choice is made from
the placed cells of that trial placement, not from synthesis. If the design is
still more than 10% off, the planned size in this section is corrected, and the
function is neither padded nor cut. The trial placement, its cell counts and the
choice are recorded in ``runs/trial-lanes.rst``.

14. Floorplan
=============

14.1 Core size
--------------

The core is sized so that standard cells and macros fill 52% of it at the
floorplan stage, after scan replacement and before buffering, with a width to
height of 1.25:1. The planned size follows from the estimate, as listed below.
The outline is fixed at RTL freeze from the measured area.

=============================================  ====================
Quantity                                       Planned
=============================================  ====================
Standard cells after scan replacement          6,500 um2
SRAMs, 8 of 16.72 um x 84 um                   11,236 um2
Total                                          17,736 um2
Core area at 52%                               34,108 um2
Core height, sqrt(34,108 / 1.25)               165.2 um
Core width, 1.25 x height                      206.5 um
Free area for standard cells                   22,872 um2
=============================================  ====================

The first placement (run place-1, commit adcd72c) sized the core from the
measured cell area at 210.65 um x 168.48 um, with a starting utilization of
51.82%. This outline is fixed at RTL freeze, as listed below.

=============================================  ====================
Quantity                                       Frozen
=============================================  ====================
Die                                            214.974 um x 172.800 um
Core                                           210.654 um x 168.480 um
Core margin                                    2.16 um on each side
Starting utilization                           51.82%
=============================================  ====================

14.2 Macros
-----------

Every SRAM pin lies on one long side of the macro in M4, with the read data at
one end of that side and the address, control and clock pins at the other. The
eight SRAMs stand along the south edge in four bank pairs, pair k holding bank k
of store 0 and bank k of store 1. The two macros of a pair are mirrored so that
their pin sides face a shared channel of about 12 um, and both are flipped in y
so that the read-data pins lie nearest the logic. The west macro of each pair is
therefore placed at R180 and the east one at MX. A pair is 45.4 um wide, and the
four pairs take 181.8 um of the 206.5 um width, leaving about 24.7 um for the
gaps between pairs and at the core's ends. The bank address and write registers
and the store select sit in the channel, beside the pins.

14.3 Logic and pins
-------------------

The logic band above the SRAMs, about 81 um high, carries data from west to east.
Ingress and the coordinate generator sit at the west end and the scheduler next to
them. The patch registers and the crossbar sit in the centre above the bank
pairs, followed by the lanes, the collector and the egress at the east end. The
register block sits at the north edge beside its pins. The pin sides are listed
below.

========  ====================================================  ======
Edge      Ports                                                 Pins
========  ====================================================  ======
West      Ingress (s_axis_*)                                    259
East      Egress (m_axis_*)                                     70
North     core_clk, core_rst_n, register port, reg_clk,         96
          reg_rst_n, scan_en, scan_in, scan_out
South     none (SRAMs)                                          0
========  ====================================================  ======

core_clk enters at the middle of the north edge. The floorplan script places
macros, pins and blockages by query. The floorplan is judged at global placement
and global route on the congestion map around the crossbar.

15. Power Grid
==============

The grid is built by layer as listed below. Signal routing uses M1 to M7 only.

=========  ====================================================================
Layer      Use
=========  ====================================================================
M1, M2     Standard-cell rails
M4         SRAM supply stripes, inside each macro
M5, M6     Straps over the core, and on M5 the macro grid to the SRAM stripes
M7         Sparse straps, because M7 also carries signals
M8, M9     Top mesh, with the M9 straps as the macro's supply pins
=========  ====================================================================

Static drop must stay within 3% of the supply on each rail, with 3 mW for every
SRAM. The SRAM figure is assumed, so the drop computed with it is an estimate.

16. Timing and Modes
====================

16.1 Modes and corners
----------------------

The modes are func and shift. Both are timed at SS and at FF, each with the kit's
one extraction corner, with 5% OCV derates on cells and nets, early and late. The SRAM's
typical view is derated by 10%. Setup uncertainty is 30 ps and hold uncertainty is
8 ps on every clock in every mode.

16.2 Port budgets
-----------------

Port budgets in func are counted from the mean clock arrival at the registers.
They are listed below.

=================  =================  ==================  =====  ==========  ======
Interface          Input delay max    Output delay max    Min    Driver      Load
=================  =================  ==================  =====  ==========  ======
Ingress            400 ps             400 ps (tready)     0      BUFx2 RVT   4 fF
Egress             450 ps (tready)    450 ps              0      BUFx2 RVT   10 fF
Register port      2.0 ns, reg_clk    2.0 ns, reg_clk     0      BUFx2 RVT   4 fF
Scan ports         50% of period      50% of period       0      BUFx2 RVT   4 fF
Every port, shift  5 ns               5 ns                0      BUFx2 RVT   4 fF
Clocks                                                           BUFx4 RVT
=================  =================  ==================  =====  ==========  ======

Every output comes from a register. s_axis_tready, m_axis_tvalid and reg_ack
are the AND of their register with the inverted synchronized reset, which is
itself a register. The data, address, framing and test inputs are registered in
the first stage, behind the input buffer and the hold multiplexer only. The three
handshake inputs are not, because each one decides which registers load in the
cycle of a transfer. The logic that each drives before its first registers is
listed below, with the figures of run pass-3 at SS (cell stages counted from the
port, input buffer included).

=================  ==================================================  =========  ======  ===========
Input              Logic before the first registers                    Registers  Stages  Worst setup
=================  ==================================================  =========  ======  ===========
s_axis_tvalid      Wake register directly. Handshake term (AND with    21         9       +62.6 ps
                   the ready register) into the beat count, the write
                   slot, the ready register, the framing error and
                   the status counters
m_axis_tready      Output-free and handshake terms: load enables of    105        11      +27.7 ps
                   the output register, the FIFO read select and
                   write pointer, the held count and the credit
                   counter
reg_req            Start and finish terms: load enable of the held     11         4       +1,700 ps
                   access (write, address, write data) and the
                   request and answered registers
=================  ==================================================  =========  ======  ===========

These paths are timed from the port budgets above like any other input path,
so the sign-off setup and hold checks hold them. A neighbour that drives a
handshake input later than its budget takes the slack of these paths first. The root gate's
enable comes from registers only. The port registers hold by multiplexer, so
their clock pins sit at the mean arrival, and the sign-off port-skew check holds
them there. The wake register and the path from it to the root gate's enable are
timed by the sign-off setup check.

16.3 Closure and leakage recovery
---------------------------------

The trial target is placed setup within 50 ps of 1.0 ns at SS, with scan flops,
clock gates, OCV and uncertainty in. After closure the netlist moves to at most
28% SLVT and at least 35% RVT cells while every setup and hold check still passes.
Cells are counted over placed standard cells other than fill, tap and decap.
Synthesis therefore maps to RVT and LVT first, timing repair brings in SLVT only
on the paths that need it, and cells with slack are swapped to RVT after routing.

The routed layout already meets the mix without a swap (84.9% RVT, 13.1% LVT
and 2.0% SLVT of the 49,259 cells other than spares in the own check of run
release-6, release 1.2), because synthesis maps to RVT first and repair added few SLVT
cells. No Vt swap stage is therefore run.

17. Verification
================

17.1 Testbench
--------------

The reference model and this specification come before the RTL. The top-level
testbench, ``tb/ofd_tb.sv``, is self-checking against the model's results and is
written from this specification by someone other than the RTL's author. It reads
LANES from the ID register and runs at the design's own LANES. Its runs are listed
below. Every run checks each egress beat against the model and has a watchdog.

==================================  ======================================================================
Run                                 Content
==================================  ======================================================================
``+test=throughput``                Whole frames with uniform translation flow and m_axis_tready at 1.
                                    Prints FIGURE lanes and FIGURE step_cycles, and gives the activity
                                    for power.
``+test=latency``                   Single beats whose windows fit the first patch, offered to an idle
                                    pipeline within a step. Prints FIGURE latency_cycles.
``+test=divergent +seed=1``         Flow that splits groups over several patches, down to one patch
                                    per lane.
``+test=extreme +seed=2``           Flow at the ends of its range, windows partly and wholly outside
                                    the grid, weights of 0 and 63, q of 0 and 255.
``+test=backpressure +seed=12``     Random gaps in s_axis_tvalid and random m_axis_tready. Order,
                                    tuser and tlast, with no beat lost or repeated. Seed 3 runs as a
                                    further bench run of the sign-off configuration, since the
                                    sign-off bench takes at most twelve runs.
``+test=framing``                   tlast early, late, missing and extra in each pass, and a clearing
                                    write to ERROR in the cycle of a new framing error.
``+test=registers``                 Every register and field with its reset value, unmapped and
                                    read-only writes, ENABLE and DISCARD together and in mid-frame,
                                    back-to-back accesses while idle.
``+test=reset_core +seed=4``        Core reset alone at its minimum length in mid-traffic and in each
                                    cycle of a register read and of a write, with one outcome per
                                    access, no transfer after the edge at which the reset is seen and
                                    an access in the first cycle after it ends.
``+test=reset_reg +seed=5``         Register-port reset alone at its minimum length in each phase of
                                    the handshake, with the original access or none performed and an
                                    access in the first cycle after it ends.
``+test=reset_both +seed=6``        Both resets together at their minimum lengths, from random traffic
                                    states and in each cycle of a crossing transfer. For each core
                                    reset length, a write swept over the reset's start must go
                                    exactly once from no write to written.
``+test=idle``                      Frames separated by idle time, each started from a stopped clock,
                                    with exactly 2,048 beats per step and none after the last tlast.
``+test=stale``                     Core reset in mid-frame with the source holding its beat, then
                                    recovery with DISCARD and a checked frame.
==================================  ======================================================================

The figures that the sign-off goals read are listed below.

===========================  ==========================================================  ==============================
Figure line                  Meaning                                                     Goal
===========================  ==========================================================  ==============================
FIGURE lanes N               LANES, read from the ID register
FIGURE step_cycles N         Mean cycles between the first egress beats of consecutive   step_cycles x lanes / 16,384
                             steps, S1 to S7                                             at most 1.01
FIGURE latency_cycles N      Largest count of cycles from the ingress handshake of a     at most 18
                             single beat to the egress handshake of its cells
===========================  ==========================================================  ==============================

17.2 Sign-off and own checks
----------------------------

The sign-off command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, timing in both modes at both
corners, electrical rules, placement, routing, antennas, the power grid and
static drop, DRC and LVS. The macro is flat, so no timing across a hierarchy
applies. The project's own scripts cover the rest, as listed below.

===================================  ========================================================================
Check                                Pass condition
===================================  ========================================================================
Scan shift simulation                A pattern shifted through each of the nine chains on the stitched
                                     netlist in mode shift arrives intact at its scan_out
Scan chain order                     Each chain traced in the final netlist equals the chain list, flop
                                     by flop
Four-state simulation (Icarus)       No control output is unknown after reset
Clock-pin slew                       Not run, because the constraints set no clock-path slew limit. The
                                     sign-off command holds every register clock pin to 60 ps
Utilization                          52% at the floorplan stage
Vt mix                               SLVT at most 28% and RVT at least 35% of placed standard cells
Idle power ratio                     Idle standard-cell power at most 15% of the throughput run's, from
                                     routed parasitics and testbench activity
Lane count                           ``make check-lanes``, in which an elaboration with LANES = 6 must fail
===================================  ========================================================================

Every run also checks the SRAM enables at the model's ports against the rule of
section 7: zero or four banks read at one edge, no read in pass G, during a core
reset or with no patch owed, and exactly four reads for each issued patch in
every step up to the first DISCARD.

Results are recorded in runs/ as the runs are made. The design review and the
test or run that covers each finding are in the Design Review.

18. Flow
========

The flow runs as the stages listed below. Each stage writes a database, and the
Makefile restarts from the first stage whose inputs changed.

=====================  ===================================================================================
Stage                  Work
=====================  ===================================================================================
Synthesis              OpenROAD-flow-scripts with Yosys, with the project's clock gating and
                       DFFHQx4 excluded because it has no scan twin
Floorplan              Outline, macro placement, pins and blockages, by query
Scan replacement       Every flop swapped for its scan flop
Power grid             The layers of section 15
Placement              Global and detailed placement, timing repair
Scan stitching         Nine chains by placement order
Clock tree             Clock gates by region, channel branches, tree below the root gate
Scan re-stitching      Chains in clock-leaf order, chain list written again, SI slew repair
Tree repair            Constraints read again, setup repair with 20 ps in hand, hold repair
Global routing         Routing, slew and capacitance repair in at most three rounds, setup
                       with 20 ps in hand, hold repair
Detailed routing       Decap and fill, detailed routing, extraction
ECO                    Two rounds on the routed layout, each from extracted parasitics. The first
                       buffers slow register clock pins and repairs slew, setup with 22 ps in
                       hand and hold; the second splits the nets whose extracted slew still
                       exceeds 280 ps and repairs setup with 22 ps in hand and hold with a
                       10 ps margin. Each round is routed in a session of its own, in which
                       the router runs on the whole block and may move a neighbour to meet a
                       rule, and which starts again from the round's global routes after a
                       DRT-1231. A violation that the router leaves is written with the
                       route and counted in the round's report, and the sign-off run judges it
Fill and views         Fill, GDS, LEF, late and early Liberty at SS and FF with the
                       sign-off derates, netlist, SPEF. The LEF and the four Liberty
                       views are also committed in ``views/``, and the sign-off run
                       compares them with the ones just built
=====================  ===================================================================================

18.1 RTL freeze
---------------

The RTL is frozen at the content of ``rtl/`` in commit f0ba6f6, with the
outline of section 14.1. A later RTL change needs a reason from a report, a
review finding or a failing test, and that reason is given with the change.

18.2 Sign-off and CI
--------------------

The sign-off configuration is ``signoff/ofd.toml``, which includes the locked
limits in ``signoff/ofd.limits.toml``. CI runs the lock, design and bench checks
of the sign-off command on every landing, with mutants from the first landing
whose testbench passes and coverage from RTL freeze on. It also runs the flow
through global placement, the early sign-off on the placed design, and a script
that holds the placed design and the flow's settings to the floorplan and scan
targets. ``make signoff`` rebuilds the macro from a clean
checkout to GDS and runs the sign-off command and the project's own scripts.

The design is signed off at release 1.2, commit 2f9ee50, at both levels, the
base and the STOP_ON_ERROR ECO. Run release-6, ``make signoff`` in a fresh
clone of commit 164c477 with empty build folders, built both levels to their
views, and every own check passed. Once the ECO level's views and the
sign-off record of that build were committed, the release run of the
sign-off command on the same build gave SIGNOFF PASS with nothing pending for
each level. The earlier releases are 1.1, commit 04297ca (run release-5), and
1.0, commit db9dab6 (run release-4).
