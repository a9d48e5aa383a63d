Design review
=============

The plan was reviewed against the requirements before design work began. The review worked concrete cases through the plan and recomputed its budgets. A second review of the plan added the cases DR-13 to DR-15. The revision after release 1.0 added DR-16 to DR-20, and a review of the revised plan and its RTL, which worked the cuts, the long hop and the gated clocks on the placed netlist, added DR-21 to DR-25. The review of ECO 1, the overflow-queue clock gating after release 1.2, added DR-26 to DR-28. Each row gives the failing case, its severity, the fix now in the specification or the plan, and the test or run that covers it. Test names are bench runs (``+test=NAME``) as listed in the Verification plan, and run names are records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A grant in cycle 10 alone gave a beat in cycle 14 on the bypass path and in cycle 15 on the queue path, so one path broke the ready latency of five and a beat was lost.
     - Three grant registers G1, G2 and G3. G2 starts the queue read and G3 selects the source of S3, so both paths land five cycles after the grant. A granted cycle may carry no beat, and the top's shadow uses the same grants.
     - Bench assertion in every cycle of every run that no beat is driven in an ungranted cycle; ``grants`` with single-cycle grant pulses, with the overflow queue empty and holding entries.
   * - DR-2
     - high
     - Twenty-four lanes make three lane groups, so a four-vector lookup needs two beats with one tag each and delivers 2,048 bits per cycle instead of 3,072.
     - ``LANES`` may be 32 or 16 only. This revision is built at 32.
     - ``workload`` prints the throughput and the lane count, which the throughput goals judge.
   * - DR-3
     - medium
     - With 16 lanes the second beat of a four-vector lookup reaches T3 seven cycles after T0, against the claimed six.
     - The six-cycle figure is stated for the first beat. The build has 32 lanes and one beat per lookup.
     - Bench latency check of every uncontended beat in ``workload`` and ``function``.
   * - DR-4
     - high
     - Writes to a lane mask (0, 1, 0) and then a ring reset alone left the ``clk`` copy at the old mask while the ring read back the reset value. After ``rst_n`` alone the opposite happened. The outcome depended on the parity of earlier writes.
     - The ring reset is carried into ``clk`` and reloads every copy while it is asserted. The copies are not reset by ``rst_n``. After either reset alone the copies equal the ring registers.
     - ``reset`` and ``ring_reset``, each after an even and an odd number of writes, with a read-back and a lookup that checks the mask in effect.
   * - DR-5
     - high
     - A ring packet started in the first ring cycle after ``ring_rst_n`` ended lost its header in the two-stage reset synchronizer, and the address byte was taken as a header.
     - ``ring_in`` passes two plain registers ahead of the top's node, as deep as the synchronizer.
     - ``ring_reset``, with a write and a read in the first ring cycle after the reset ends; ``reset`` with a lookup in the first cycle after the reset ends.
   * - DR-6
     - high
     - A counter read through a handshake inside its own packet took about four ring cycles and returned the previous snapshot.
     - Every ``clk`` counter has a ring copy refreshed by a free-running handshake loop, and a read returns the copy. The specification states an age of at most six ring cycles.
     - ``ring``, reading every counter after the events that change it and waiting exactly the stated age.
   * - DR-7
     - high
     - A 45 um top strip gave about 1,056 horizontal tracks across the operand-queue row against about 1,100 wires, and its centre held about 4,900 flops in 2,900 um2.
     - The strip is about 70 um tall and the die about 540 x 270 um. The western queue macros are mirrored so that every pin side faces the centre.
     - Placement of the top: density of the strip centre and the congestion estimate, in the top's placement record.
   * - DR-8
     - medium
     - With four slices of 120 um and three channels of 10 um in 510 um, the outer slices' ring pins lay on the die boundary.
     - The slice ring pins are on the north edge near the corners, and the top keeps at least 5 um at each end.
     - The floorplan check in CI (pin sides) and a routed top with no unrouted net.
   * - DR-9
     - medium
     - One budget set from the farthest slice left the nearest slice about 18 ps of flat hold slack on the index and table-write ports.
     - Each port group's maximum delay comes from the farthest instance and its minimum from the nearest.
     - Flat timing at SS and FF across both levels in both modes, with the table of budget, slack alone and flat slack for every port group of every instance (``make flat-timing``, Project checks, section Flat timing; run record ``flat-timing-1``).
   * - DR-10
     - medium
     - A lane disabled over the ring kept its last word, so a lookup on the other table returned the first table's data in that lane.
     - The lane result register is loaded with zero when the new mask takes effect and is not clocked after that.
     - ``lanes``, changing the mask in mid-traffic between lookups on different tables and checking zero in the disabled lanes.
   * - DR-11
     - low
     - ``rst_n`` falling in traffic left the ready and valid outputs high for about three cycles, so "low while ``rst_n`` is low" could not be met.
     - A domain enters reset at a stated edge after its pin falls, and transfers before that edge are dropped.
     - ``reset`` checks the stated edge and that nothing accepted before it survives.
   * - DR-12
     - low
     - One refused grant stopped issue until the overflow queue drained and left the port idle for about six cycles.
     - The cost is stated in the specification for the register file's scheduler.
     - ``grants`` checks the beats edge by edge around one refused grant against the stated outcome (five lookups queued, Interface of lutx_top, section Latency) and reports the idle cycles (FIGURE refused_grant_idle_cycles).
   * - DR-13
     - high
     - With the ``clk`` copies reset by ``rst_n``, a reset of ``clk`` alone returned the lane masks and thresholds to their defaults until the ring node sent an update 27 to 40 cycles later, and a reset shorter than one ring cycle was never seen by the node.
     - The ``clk`` copies are reset only by the ring reset carried into ``clk``, so a reset of ``clk`` alone leaves them equal to the ring registers from its first cycle on.
     - ``reset``, with disabled lanes before the reset, a reset pulse of five cycles, and a lookup in the first cycle after the reset ends.
   * - DR-14
     - medium
     - A counter read sent its two bytes from a copy that could be refreshed between them, so 0x00F0 followed by 0x0120 read as 0x0020.
     - The node takes the whole value at one edge when it receives the address byte and sends both bytes from it.
     - ``opq``, reading the full-cycle counter while it counts every cycle and checking that the value is one the counter held.
   * - DR-15
     - high
     - A ready threshold of 64 with the ready computed from the current count let two operands in after the queue was full, and an issue limit of 0 blocked every lookup.
     - The ready registers are computed from the state after the coming edge, so no more operands are held than the threshold. Both ring values are clamped (1 to 64 and 1 to 16).
     - ``opq`` with threshold 64 behind a full queue and a stalled register file, and 0 written; ``grants`` writes 0 and 100 to the issue limit; ``ring`` writes out-of-range values and reads back the clamped ones.
   * - DR-16
     - high
     - The cut count left out the queue's read data. The routed top of release 1.0 crossed x = 277.6 um with 2,013 nets against about 2,781 tracks (1,893 without M2), because each bank sent 64 read bits to T1 at the centre beside the 64 bypass bits, and five netlists stalled in detailed routing beside register file 7.
     - The bypass and head choice, the tail and the 64 bits of T1 of each bank sit beside its register file, and the crossbar is split into two halves over the slices they feed, so that the centre cut carries about 1,000 operand wires. The T1 to T2 hop is kept off M2.
     - The cut table of the placed top against the tracks left at each cut (``runs/top-restructure-1.rst``), the trial global route with no overflow, detailed routes with no marker for two stitchings, and the hop's routed wire by layer (``make top-hop-layers``: 0.2% on M2 in ``runs/top-layers-1.rst``).
   * - DR-17
     - high
     - One slice Liberty per corner serves both modes, and the scan flop's setup arc at its scan input is not conditioned by ``scan_en``, so case analysis alone leaves the scan hop from slice 3's ``scan_out`` to the top's first flop timed at the full clock in ``func``.
     - Setup-only false paths in the top's ``func`` mode through ``u_slice_*/scan_out[*]`` and to ``u_slice_*/scan_in[*]``, with hold checked in both modes and setup in ``shift``, and a proof that the scan inputs reach nothing with ``scan_en`` low.
     - Sign-off's ``equiv``, ``rtl`` and ``exceptions`` at the top with the slices' scan inputs as the RTL wires them, the equivalence of the routed top with ``scan_en`` tied low, and the shift simulation through every chain.
   * - DR-18
     - medium
     - Synthesis read the whole SDC of the top, so moving the ring-reset bound, which only flat timing can match, changed the synthesized netlist, and every such netlist failed to route.
     - At the top, synthesis reads the clocks, case analysis, derates and the crossing and reset bounds, and leaves out only the lines that need the layout or the flat netlist. The slice's constraints stay.
     - Two syntheses that differ only in a layout-only line give identical netlists, and sign-off's ``exceptions`` check matches every exception in each mode.
   * - DR-19
     - medium
     - The counted macro power is the Liberty clock-pin energy plus the locked figure, so it depends on the workload: 6.74 mW for a free-running overflow-queue SRAM, and near 1.5 mW for a gated register file only because the workload never queues.
     - The plan and the limits call it an upper bound on the specification's figure. A drop that passes on it passes at the specification's figures, so no own drop check is kept beside sign-off's. The overflow-queue clocks are gated at the next change of the slice.
     - Sign-off's ``power`` and ``ir`` at both levels, with the power by macro before and after the gating in ``runs/top-restructure-1.rst``.
   * - DR-20
     - low
     - A register file's clock gate can't stand beside its clock pins, because the tap-cell halos leave no rows there. The nearest site is about 27.6 um away, and an ``ICGx1`` over that wire gives about 225 ps of slew against the pin's 60 ps.
     - Each file's two gates stand in the first row below it and are placed as four times the wrapper's drive. The 32 gated clock nets run in the files' pin channels.
     - Sign-off's ``electrical`` check at the top and the latency of each file's clock pins in the top's stage reports.
   * - DR-21
     - high
     - The file clock gates were hung on the tree at 0.4 of the registers' mean latency, about 175 ps at SS, so the read enable had to reach bank 0's gate by about 838 ps. On the placed netlist it arrived at 912.5 ps (-74 ps), and a gate that misses its enable skips a read and leaves a stale head that T1 issues as a wrong operand.
     - The gates' enables are timed after the clock tree with the tree's real latencies and repaired with the rest, and the gates are hung later on the tree, because the read data now has a short local path to T1 with about 590 ps to spare.
     - Sign-off's ``slack`` at SS and FF on the gate enables and the files' control pins, and the bench's reads after idle gaps.
   * - DR-22
     - medium
     - The plan's cut table gave about 1,000 wires at the slice boundaries and omitted the busiest cuts. The placed netlist crossed 1,808 nets at x = 274 um (bank 8's pin channel), 1,778 over bank 8 and 1,685 at bank 7, because the eastern table-write register was placed in the centre gap, and the track counts ignored the M6 straps (518 and 406 M6 tracks are left, not 624 and 437).
     - The cut table is taken from the placed netlist and its trial global route, per layer, with the grid's straps taken off and the bank channel cuts included. Keeping the eastern table-write register over the boundary of its slices made bank 8's cut worse (1,971 nets against 1,793), because slice 2's table-write pins lie west of bank 8, so both registers stay in their halves' regions. The global router's M2 capacity in the row of register files is cut by the share that the cells' shapes and pin access take, which leaves 6 cuts over 70%, all at banks 7 and 8, where more wires cross than 70% of all three layers' tracks; holding the T2 registers over their slices' pins did not lower that (``runs/top-layers-1.rst``). Those cuts stay over, as the plan states.
     - The cut table of each placed top in its run record, against 70% of the tracks left on each layer.
   * - DR-23
     - low
     - The plan gave about 280 ps for the T1 to T2 hop at SS, but the worst placed path took 542 ps from the T1 flop's output to the T2 flop's input, with 68 ps in the crossbar's gate.
     - The plan quotes the placed figure and its slack.
     - The T1 to T2 path report at placement (+53.6 ps with ideal clocks) and sign-off's setup at SS.
   * - DR-24
     - low
     - The eastern half's table-write copy needs all of operand bits 511 to 0, but slices 2 and 3 use only 480 of them for their index fields, so 32 wires cross the centre for the copy alone.
     - The plan counts them. The copy is kept, because a table-write bus from the western half would cross the same cut with 512 wires.
     - The cut table of the placed top.
   * - DR-25
     - low
     - The plan referred to a run record of the restructured top's placement that did not exist.
     - The record is written with the cut table and the placed timing of the long hop.
     - ``runs/top-restructure-1.rst``.
   * - DR-26
     - high (claimed)
     - The lock check was said to fail on an ECO configuration that includes the level's locked limits rather than a limits file of its own name, and the ECO's power targets were said to belong under the lock.
     - Not a fault. ``signoff run --only lock`` on ``lutx_slice-eco1`` and ``lutx_top-eco1``, each including its level's locked limits unchanged, passes 2 of 2 items. The power bounds are the ECO's own targets and stand as goals in its configuration.
     - ``signoff run --only lock`` on both ECO configurations in CI.
   * - DR-27
     - medium
     - Repairing the ECO as the top's repair stage does (every filler removed, setup and hold repair with a 10 ps margin, then a whole-block detailed placement) moves start cells. A write-data path into a macro with 12 ps of hold at FF falls to 7 ps when the macro's clock arrives 5 ps later, a hold buffer goes into the 8 um pin channel, and legalizing shifts a start cell. Setup repair can also remove a start buffer, and the leaf buffer that fed each macro's ``clk`` drives nothing once the gate takes its clock from above it.
     - Every start cell is locked before the stage, fillers are put back wherever no new cell stands, and repair runs only where an end misses its margin, with buffer removal and cell moves off and sizes kept within their footprint. Each leaf buffer stays as its gate's driver, so no buffer is removed.
     - ``frozen`` in the whole run of ``lutx_slice-eco1``, and the counts of cells added, resized, moved and removed in the ECO's run record.
   * - DR-28
     - low
     - The plan said that the macro clocks stop in reset. At the first edge of the slice's reset a write or read can still complete on the old values, because the enable is registered logic.
     - The plan states it, and that the ring reset does not reach the queue.
     - The ECO bench's reset runs with the overflow queue holding entries and an access in the first cycle after each reset.
