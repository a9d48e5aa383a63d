Design review
=============

The plan was reviewed against the requirements before design work began. The review worked concrete cases through the plan and recomputed its budgets. A second review of the plan added the cases DR-13 to DR-15. Each row gives the failing case, its severity, the fix now in the specification or the plan, and the test or run that covers it. Test names are bench runs (``+test=NAME``) as listed in the Verification plan, and run names are records in ``runs/``.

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
