=============================
Sangeang-OFD Design Review
=============================

1. Review
=========

The plan was reviewed before design work by readers who had no part in it and
who had only the requirements and the plan. They worked concrete cases through it
step by step, recomputed its budgets and reported only faults that they could
show, each with its failing case. Every finding was checked against the plan,
and the plan was fixed. The table below was made before design work began. Rows DR-8
to DR-10 come from a second reading of the plan and were fixed in the same way.
Rows DR-11 to DR-17 come from one reading of the release 1.1 plan (clock tree
and hold recovery), made with the requirements, the plan and the run records of
release 1.0. Rows DR-18 to DR-22 come from one reading of the release 1.2 plan
(spare cells and a metal-only functional ECO), made in the same way with the run
records of release 1.1.

2. Findings
===========

The findings are listed below with the test or run that covers each. Bench runs
are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 7 9 38 26 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - High
     - The root gate's enable came straight from s_axis_tvalid. At SS the path
       from the west pins to the root clock gate had +35 ps of slack with a
       330 ps tree and about -115 ps with a stock 480 ps tree, and the gate's
       clock pin sat about 300 ps from the mean arrival. With a registered
       tvalid instead, an s_axis_tready held high while the clock was stopped
       accepted beat 0 of a frame on a gated edge, and every later pass was one
       beat off.
     - A free-running wake register samples s_axis_tvalid. s_axis_tready is low
       while the gated clock is stopped and rises only after an edge that passes
       the gate. Port registers hold by multiplexer, not by synthesized clock
       gates.
     - ``+test=idle`` (a frame started from idle, every beat checked once
       against the model). Setup and port-skew checks of the sign-off run on the
       wake and root-enable paths.
   * - DR-2
     - High
     - BUSY fell with S7's last bank write. The last beat then waited in the
       egress output register with the FIFO empty, the edge that would complete
       its handshake was gated, and the sink took the same tlast beat again at
       every later edge.
     - The gate's enable has the term "egress holds a beat" (FIFO not empty or
       m_axis_tvalid).
     - ``+test=idle`` (exactly 2,048 beats per step and none after the last
       tlast, for every frame followed by idle time). ``+test=backpressure +seed=3``.
   * - DR-3
     - High
     - A register write while idle opened the gate and the core acknowledged.
       The requester dropped reg_req, and no enable term was left to clock the
       acknowledge low, so reg_ack stayed high and the next access hung.
     - The gate's enable has the term "handshake not at rest" (synchronized
       request differs from acknowledge).
     - ``+test=registers`` (back-to-back reads and writes while idle, with a
       watchdog).
   * - DR-4
     - High
     - A core reset 0.2 ns after the acknowledge was set cleared the acknowledge
       and the read data. The register side had already sampled the acknowledge,
       so ID read as 0 and was acknowledged during the reset, and the access was
       then performed again after it.
     - The request synchronizer has no reset. The acknowledge and the read-data
       hold register are cleared by the core reset only while the synchronized
       request is low. The minimum lengths are 16 core_clk and 8 reg_clk cycles.
     - ``+test=reset_core +seed=4`` (a core reset started in each cycle of a
       register read and of a write, with one outcome per access).
   * - DR-5
     - Medium
     - A synchronous reset cleared s_axis_tready at the same edge at which a
       beat was handshaken, so a transfer completed at the edge where the reset
       took effect. reg_ack did the same at a register-port reset.
     - s_axis_tready, m_axis_tvalid and reg_ack are the AND of their register
       with the domain's synchronized reset, which is seen at the second edge
       after the port falls.
     - ``+test=reset_core +seed=4`` and ``+test=reset_reg +seed=5`` (each reset
       alone in mid-traffic and in every phase of a handshake, with an access in
       the first cycle after it ends). Four-state Icarus check of the control
       outputs after reset.
   * - DR-6
     - High
     - With LANES = 6, 16,384 mod 6 = 4, so the last group of S0 held two cells
       of S1, whose reads wait for the last S0 write in that same group, and the
       block deadlocked. Uniform flow also split some groups over two patches,
       for a ratio of 1.125 to 1.25 against the throughput limit of 1.01.
     - LANES is 4 or 8 only.
     - ``make check-lanes`` (an elaboration with LANES = 6 must fail).
       ``+test=throughput`` (FIGURE step_cycles and FIGURE lanes against the
       throughput goal).
   * - DR-7
     - Medium
     - The sizing rule was applied to synthesized cells, while the requirement
       counts placed cells. Hold buffers at the SRAM inputs and on scan paths,
       the clock tree and repair add about 6,000 to 11,000 cells, so a synthesis
       of 50,000 places at 56,000 to 61,000. The estimate also had no row for
       the lane sideband from stage S to L1 (about 1,100 flops).
     - LANES is chosen from placed cells after one trial placement. The estimate
       has the sideband row.
     - Trial placement record ``runs/trial-lanes.rst`` (synthesized and placed
       cells at the chosen LANES, with the choice).
   * - DR-8
     - High
     - After a core reset in mid-frame the source kept offering a stale beat of
       the abandoned frame. The beat became grid beat 0 of the next frame and
       shifted every later pass by one beat.
     - CTRL.DISCARD makes the ingress accept and drop beats with the counters
       held at grid beat 0, and software recovers with it after a core reset.
     - ``+test=stale``
   * - DR-9
     - High
     - A register-port reset cleared the register side's address and data while
       the core still saw the request, so the core could perform a write to a
       mixed address.
     - The held address, write-enable and write-data registers have no reset and
       are loaded only when a new request is raised.
     - ``+test=reset_reg +seed=5`` (the original write performed).
       ``+test=reset_both +seed=6`` (both outcomes, no write and the original
       write, for every core reset length)
   * - DR-10
     - Medium
     - The outcome of a write of 1 to ERROR bit 0 in the core cycle of a new
       framing error was not defined, so the error could be lost.
     - The error wins, and the bit stays 1.
     - ``+test=framing``
   * - DR-11
     - High
     - Release 1.1 was to be accepted only with no sign-off slack below 1.0's.
       The channel branches fail that rule by design, since lower skew takes
       hold slack at SS (+19.5 ps against +35.4 ps after detailed routing in
       run cts-channels) that no ECO round gives back. Hold at FF (+9.3 ps) is
       only the last ECO margin less the reroute.
     - Floors with reasons. Setup in func at SS stays at +20.5 ps or more, hold
       at FF at +5 ps or more in func and shift, and every other slack is held
       to the sign-off check. Hold buffers, placed cells, cell area, core_clk
       skew at SS and standard-cell power in the throughput run must all fall.
     - The clean release 1.1 run and its before-and-after table against
       release-4 (``runs/release-1.1.rst``).
   * - DR-12
     - High
     - Setup repair stopped at zero slack. Release 1.0's +20.5 ps came from
       routing (+2.7 ps at global route, +16.7 ps routed). With the channel
       branches routing added nothing (+3.8 ps and +4.0 ps), so the margin
       would end near +4 ps.
     - Setup repair after the tree and on global routes keeps 20 ps in hand.
     - Global-route and detailed-route figures of every 1.1 run in ``runs/``.
   * - DR-13
     - High
     - A route-stage hold margin taken from 1.0's correlation would be about
       27 ps (+10.0 ps estimated against -16.9 ps extracted at FF), which
       costs buffers, while the channel-branch trial showed a gap of 6.7 ps.
       How 1.0's 6,016 hold buffers divide by endpoint class had never been
       counted.
     - Count 1.0's buffers by class and stage first. Measure estimated against
       extracted hold slack by class on the 1.1 layout, and set the margins
       from that, with no saving credited in advance.
     - Hold-buffer count by class and stage for 1.0 (``runs/hold-buffers-1.0.rst``)
       and for 1.1 in its run record.
   * - DR-14
     - High
     - Re-stitching by clock leaf kept only chain membership, length and
       domain. A channel register on its own branch, 68.5 ps after the mean at
       SS, could end a chain against the 50 ps port-skew check of the scan
       ports, and synchronizer pairs could be split.
     - Chain ends are chosen by measured arrival, within 23.6 ps of the mean,
       near the north test pins and never in a channel. Synchronizer pairs stay
       units. Leaves follow each other by position or by falling arrival.
     - Sign-off clock, port-skew and crossings checks, and the scan shift
       simulation.
   * - DR-15
     - Medium
     - After re-stitching, the scan shift check would read the old chain order,
       and the new SI wires would reach hold repair unrepaired.
     - The chain list is written again at re-stitch. Slew is repaired on the
       new SI wires with the shift paths open, and hold repair runs after it.
     - Scan shift simulation on the re-stitched netlist with the rewritten
       chain list.
   * - DR-16
     - Medium
     - The channel-branch code of run cts-channels was not in the repository,
       its global route ran at 3 threads against the pinned 8, and its repair
       "until no miss is left" had no bound while clock nets kept misses.
     - The code is written again on main and run first at 8 threads. Repair
       on global routes runs at most three rounds, and the stage then fails
       with the list of what is left.
     - The first 1.1 run record at global route.
   * - DR-17
     - Medium
     - The mean insertion delay moves with the new tree (+5.6 ps at SS in the
       trial), and the chip balances against it. The committed views and the
       recorded sign-off figures would then fail the rebuilt and record checks.
     - Views, the latency table of both instances and the recorded figures are
       issued again.
     - The rebuilt and record checks of the release 1.1 run.
   * - DR-18
     - High
     - A used spare flop renamed to its RTL register (spare_17_flop_0 becoming
       u_regs.stop_on_error) counts in the frozen check as one cell removed and
       one added, although neither master nor place changed, so the ECO's goal
       of no cell added or removed fails.
     - Used spares keep their instance names. The output nets of the two new
       registers take the RTL names, and crossings, equivalence and the chain
       list find the registers by them.
     - ECO sign-off: frozen check with cells_added, cells_removed and
       cells_moved at 0, and equivalence and crossings on the ECO netlist.
   * - DR-19
     - Medium
     - The base's post-route rounds repaired setup only below 20 ps. A base
       that ends its rounds at +20.2 ps is left alone and fails the +20.5 ps
       floor, and the metal-only ECO can add load but cannot repair setup.
     - Both post-route rounds repair setup to 22 ps at SS on extracted
       parasitics, so that at least 21 ps remain after each round's reroute.
     - Base run record: setup at SS after each post-route round and at
       sign-off, and ECO sign-off setup at SS.
   * - DR-20
     - Medium
     - Spare scan flops with SI and SE tied low stop stitching, re-stitching
       counts fewer chained flops than placed, and after the ECO the chain
       check finds scan flops on no chain.
     - Spares carry the prefix spare\_. Stitching, re-stitching and the chain
       checks leave unused spares out and print their count, and every other
       flop is on a chain.
     - Scan shift simulation and chain-order check on the base and on the ECO
       netlist, with the count of unused spares printed.
   * - DR-21
     - Medium
     - Recovery writes of 0x2 and then 0x1 leave STOP_ON_ERROR at 0 and ERROR
       at 1, so the next misframed frame runs as counted, and a CTRL write
       repeated after a register-port reset sets ENABLE again after a
       clearing.
     - A CTRL write sets all three bits. The recovery writes keep bit 2 (0x6,
       then 0x5) and clear ERROR. The interface lists a CTRL write performed
       or repeated after a clearing with its outcome, and software reads ERROR
       before it repeats one.
     - Patched bench: recovery with STOP_ON_ERROR kept and ERROR cleared, and a
       CTRL write repeated after a register-port reset that follows a
       clearing.
   * - DR-22
     - Medium
     - A 30 um grid over the rows (about 22,500 um2 once the SRAMs and halos
       are taken from 35,491 um2 of core) gives about 25 clusters, not 40.
     - The pitch is derived from the row area, sqrt(area / 40), about 24 um.
     - Base run record: spare cluster count, pitch and cells, with placed
       cells and area with and without spares.
