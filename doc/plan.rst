Plan
====

THIES-AFD is the approximate fair dropping (AFD) engine of one 1.6 Tb/s
switch egress pipe, four 400GbE ports, in ASAP7 at 1.19 GHz. A 51.2 Tb/s
switch carries 32 of them. Every packet's descriptor is judged against its
flow's recent byte count, kept in an elephant-trap flow table, and the flow
is dropped with probability 1 - fair/rate when it sends more than its
queue's fair share. A proportional-integral loop for each queue steers the
fair share toward a target queue depth. The pins, registers and timing seen
from outside are in the interface document.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 50 12 12

   * - Level
     - Instances
     - Units
     - Cells (plan)
     - Memories
   * - ``afd_top``
     - 1
     - intake, epoch timer, register block and its clock crossing, verdict
       output, broadcast decode
     - 10,000
     - none
   * - ``afd_port``
     - ``u_port0`` to ``u_port3``
     - hash, flow table, compare and decay, forwarded select and increment,
       posted writes, sweep and scrubbers, divider, drop compare, per-queue
       shares and counters
     - 22,000 each
     - 4 x ``fakeram_256x64``
   * - ``afd_fair``
     - ``u_fair``
     - latest-depth array, loop engine, loop state, broadcast
     - 18,000
     - 1 x ``fakeregfile_64x64``

``afd_port`` and ``afd_fair`` are hardened partitions. The four port
partitions are one layout, instantiated without parameter overrides. The
package ``afd_pkg`` holds ``QUEUES_PER_PORT`` (8 to 16), which sizes the
per-queue arrays and the number of active loops. Every memory, clock gate and
synchronizer sits behind a wrapper: ``afd_sram_256x64``, ``afd_rf_64x64``,
``afd_clock_gate``, ``afd_sync`` and ``afd_reset_sync``.

Throughput is one verdict per port every two cycles, 4 x 1.19 GHz / 2 = 2.38
Gpps per pipe. The core clock is twice the minimum-size packet rate of a
400GbE port (84 bytes on the wire, 595 Mpps).

Top
---

Intake
~~~~~~

Each port's descriptor goes through the pin register (T0) and the intake
register (T1), which adds three fields:

- the sample bit, high when the sample draw is below SAMPLE_PROBABILITY;
- the 16-bit random number for the drop compare (the drop draw);
- the epoch number in the cycle the descriptor spends in T0.

Each port has two 32-bit Galois LFSRs, one for sampling and one for the drop
draw, with different polynomials (x^32 + x^22 + x^2 + x + 1 and x^32 + x^30
+ x^26 + x^25 + 1, both primitive). One step of an LFSR with state s and tap
mask M (the polynomial without its x^32 term) is::

    s' = (s << 1) ^ (s[31] ? M : 0)

Every valid descriptor in T0 advances both LFSRs of its port by 16 steps
through a leap-forward network, and its draw is bits 31:16 of the new state.
Successive draws therefore share no bits. A seed write loads the state; a
write of 0 is ignored, since an LFSR at zero stays there.

The epoch number is registered into T1 in every cycle, valid or not, and
reaches the port partition as ``in_epoch``. The scrubbers depend on that.

Epoch timer
~~~~~~~~~~~

A counter runs from 0 to EC - 1 and the 12-bit epoch number increments when
it wraps. EC is taken from EPOCH_CYCLES at each tick, so a write changes the
length of the epoch after the next tick.

Register block and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The management side registers the host's request at the pins and raises a
request level toward the core once it sees the core's acknowledge and busy
levels both low. The core synchronizes the level, raises busy, decodes the
address and either serves a top register or sends the access on the
configuration bus to one partition. A partition answers every access with a
one-cycle ``cfg_ack`` carrying ``cfg_rdata``. When the access is done the core
raises the acknowledge level with the read data held, if the request is
still high, and drops busy. The management side then pulses ``reg_ack`` with
the data and drops its request, and the core drops the acknowledge level.

``rst_n`` always clears busy and the access in flight. It clears the
acknowledge level and the held read data only while the synchronized request
is low, so an acknowledge that is up survives the reset until the request
falls. After the reset the core starts any request that is high without an
acknowledge. ``mgmt_rst_n`` returns the management side to idle, and the
management side raises no request until it sees acknowledge and busy low.

The configuration bus is registered at both ends. ``cfg_req`` is a one-cycle
pulse with ``cfg_write``, ``cfg_addr[11:0]`` and ``cfg_wdata`` valid, and the
top waits for ``cfg_ack`` before the next access.

Broadcast and verdicts
~~~~~~~~~~~~~~~~~~~~~~

The top registers each broadcast {queue, share} from ``afd_fair`` once in the
spine and passes it to the port that owns the queue (queue bits 5:4), with the
local queue number. Each port's verdict goes through a retime register in the
spine and the pin register at the east edge. VERDICTS and DROPS count at the
pin register.

Port partition
--------------

Flow table
~~~~~~~~~~

The table has 256 sets of 4 ways. Each way is a single-port 256 x 64 SRAM.
The word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:51
     - epoch of the last update
   * - 50:27
     - byte counter, saturating at 2^24 - 1
   * - 26:0
     - tag

The set index is the CRC-8 (polynomial 0x07) and the tag bits 26:0 of the
CRC-32 (polynomial 0x04C11DB7) of the 104-bit five-tuple, both taken most
significant bit first from an initial value of 0 with no final inversion.
CRC-32 bits 28:27 give the way at which a search for a free way starts. Both
CRCs are fixed XOR matrices.

The lag of a way is the descriptor's epoch minus the stored epoch, modulo
4,096. A valid way with a lag of 24 or more is stale. A stale way is treated
exactly like an invalid one: it never hits and it is free for insertion. The
decayed counter of a way is its counter shifted right by the lag, one
halving per epoch.

Pipeline
~~~~~~~~

Stage n is the register loaded at edge c + 2 + n for a descriptor in cycle c
at the top's pins. The logic of stage n works in the cycle before.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - input register (descriptor, sample bit, drop draw, epoch); the
       protocol error bit (valid in the previous cycle too) and the queue
       range check
   * - 2
     - hash; the share of the descriptor's queue is read; the four SRAM
       reads are issued at the end of the cycle
   * - 3
     - SRAM data: tag compare, lag, stale test and decay in all four ways;
       set and tag compare against the in-flight word, whose lag and decay
       are computed too
   * - 4
     - forwarded select and counter increment in one cycle; the new word
       and the write mask are registered
   * - 5
     - posted SRAM writes
   * - 5 to 12
     - divider, two quotient bits a stage
   * - 13
     - drop compare
   * - 14
     - output register

A descriptor touches the table when it is not a protocol error, its queue
is in range and the sweep has finished. Stage 4 then decides, on the four
ways as forwarded:

- Hit: a way that is valid, not stale and holds the tag. Its new word is
  {1, epoch, min(decayed counter + length, 2^24 - 1), tag}, and the rate is
  the new counter.
- Sampled miss: the first free way in the order s, s + 1, s + 2, s + 3
  (modulo 4), where s is the start way. Its new word is {1, epoch, length,
  tag}. Without a free way nothing is inserted.
- Other misses write no new word.
- Every valid way of the set that is stale and not written with a new word
  is written invalid (all zeros) in the same cycle. Those SRAMs are idle
  then, since the descriptor writes at most one new word.

Posted writes and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads and writes share each SRAM port, and a read wins. The writes of
stage 5 are posted. A write that meets the next descriptor's read waits one
cycle. With descriptors at least two cycles apart a write waits at most one
cycle, so the next descriptor, two or three cycles behind, never reads it
from the SRAM and no later descriptor misses it.

The in-flight register holds the posted word, its set, its way and the
invalidate mask until they are written. Stage 3 of the next descriptor
compares its set with the in-flight set. When they are equal, stage 4 uses
the in-flight word in place of the SRAM data of that way, and treats the ways
in the invalidate mask as invalid. The in-flight word's lag is computed from
its own epoch field, so an epoch tick between the two descriptors halves the
forwarded counter once more. The shortest epoch is 1,024 cycles, so at most
one tick falls between them. A flow's update is thus visible to its next
packet two cycles later.

A posted new word is dropped when, in its write cycle, the next descriptor
is in stage 3, touches the table and has the same set and tag. That
descriptor will hit the forwarded word and write the merged one.
Invalidations are never dropped.

Sweep and scrubbers
~~~~~~~~~~~~~~~~~~~

After reset the sweep writes zeros to set i of all four SRAMs in its i-th
cycle, 256 cycles in all. Descriptors that reach stage 2 during the sweep
bypass the table and get drop 0.

The sweep engine then stays on as four scrubbers, one pointer a way. A
scrubber reads its set in a cycle when its SRAM has neither a read nor a
write. In a later such cycle it writes the word invalid if it was valid and
stale. It skips a set held by a descriptor in stages 2 to 5, and drops its
write if a descriptor reads or writes that set between the scrubber's read
and write. The pointer then moves on. SCRUB_POSITION gives the pointers.

A descriptor writes one way with a new word, so three SRAMs are idle in
every write cycle, and every SRAM is idle in every read-free, write-free
cycle. A scrubber can stall only while every write cycle of its port writes
its own way. That way is then the one being refreshed, and each write to a
set also invalidates the set's other stale ways, so a dead entry in a set
that a busy flow holds is cleared by that flow's own writes. An entry that is
neither written nor scrubbed would read as young again after 4,096 epochs
(3.5 ms at the shortest epoch); the two mechanisms together leave no such
case.

Divider and drop
~~~~~~~~~~~~~~~~

The quotient is q = min(floor(fair x 2^16 / rate), 2^16 - 1), with rate the
updated counter and fair the share of the descriptor's queue read in stage
2. It is computed by restoring division, two bits a stage over eight stages,
one division a cycle. The drop bit is::

    drop = hit and rate > fair and draw >= q

Misses, sweep bypasses, protocol errors and queue errors give drop 0. A
share of 2^24 - 1, the reset value, never drops.

Per-queue state
~~~~~~~~~~~~~~~

Each of the ``QUEUES_PER_PORT`` queues has its fair share (24 bits, reset to
2^24 - 1 so that nothing drops before the first broadcast), and PACKETS and
DROPS counters, which count in stage 14. A broadcast writes the share two
cycles after it leaves the top's spine register.

Fair-share partition
--------------------

Depth reports land in the latest-depth array of 4 x ``QUEUES_PER_PORT``
entries of 20 bits, written in the cycle after the partition's input
register.

The loop engine starts a pass every LC cycles, LC taken from LOOP_CYCLES at
the pass start, and visits one active queue a cycle. A visit reads the
queue's state word from the 1R1W SRAM, its latest depth and its target, and
computes in a short pipeline::

    e_integral     = target - depth               (21 bits, signed)
    e_proportional = depth - previous depth       (21 bits, signed)
    total          = {share, fraction} + KI x e_integral - KP x e_proportional

``{share, fraction}`` is a 44-bit number with 20 fraction bits. When total is
below SHARE_MIN x 2^20 the result is {SHARE_MIN, 0}; when it is at or above
(SHARE_MAX + 1) x 2^20 the result is {SHARE_MAX, 0}; otherwise it is total.
The state word {share[63:40], previous depth[39:20], fraction[19:0]} is
written back with the new share, the visit's depth and the new fraction, and
{queue, share} is broadcast from the partition six cycles after the read.
A pass ends well before the same queue is read again, so the engine has no
read-after-write hazard of its own.

After reset the engine writes {2^24 - 1, 0, 0} to all 64 words, then starts
its pass timer. Register accesses, loop-state accesses among them, are served
in the gap between passes, and all registers the loop reads are copied at
the pass start.

Latency
-------

The path from a descriptor pin to its verdict pin holds 18 registers: the pin
register and the intake register in the top, the 14 stages of the port
partition, and the retime and pin registers in the top. The latency is 18
cycles against the specification's limit of 27.
