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
   :widths: 12 11 41 9 9 9 9

   * - Level
     - Instances
     - Units
     - Cells (plan)
     - Cells synthesized (run 031)
     - Cells routed (run 031)
     - Memories
   * - ``afd_top``
     - 1
     - intake, epoch timer, register block and its clock crossing, verdict
       output, broadcast decode
     - 10,000
     - 7,926
     - 16,366
     - none
   * - ``afd_port``
     - ``u_port0`` to ``u_port3``
     - hash, flow table, compare and decay, forwarded select and increment,
       posted writes, sweep, scrubbers and set ages, divider, drop compare, per-queue
       shares and counters
     - 22,000 each
     - 15,505 each
     - 17,948 each
     - 4 x ``fakeram_256x64``
   * - ``afd_fair``
     - ``u_fair``
     - latest-depth array, loop engine, loop state, broadcast
     - 18,000
     - 16,048
     - 17,967
     - 1 x ``fakeregfile_64x64``

The specification's figure of 116,000 cells is an estimate.
``QUEUES_PER_PORT`` is at 16, the top of its range, and no logic is added to
reach a size. Run 031 routes 106,125 cells flat (four ``afd_port`` copies,
``afd_fair`` and the top's own), not counting memories, tap cells and
fillers.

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

Each port has two 32-bit Galois LFSRs with different primitive polynomials:
x^32 + x^22 + x^2 + x + 1 for sampling and x^32 + x^30 + x^26 + x^25 + 1 for
the drop draw. One step of an LFSR with state s and tap mask M (the
polynomial without its x^32 term) is::

    s' = (s << 1) ^ (s[31] ? M : 0)

Every valid descriptor in T0 advances both LFSRs of its port by 16 steps
through a leap-forward network, and its draw is bits 31:16 of the new state.
Successive draws therefore share no bits. A seed write loads the state; a
write of 0 is ignored, since an LFSR at zero stays there.

The epoch number is registered into T1 in every cycle, valid or not, and
reaches the port partition as ``in_epoch``. The set ages and the
scrubbers depend on that.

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
     - divider, two quotient bits a stage, each pair compared with the
       matching two bits of the draw as it is known
   * - 13
     - drop bit from the last stage's compare flags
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
its own epoch field, so every epoch increment between the two descriptors
halves the forwarded counter once more. The top's shortest epoch is 1,024
cycles, so at most one increment falls between them there, although the
partition's epoch rule allows a single step of up to 32. A flow's update is
thus visible to its next packet two cycles later.

A posted new word is dropped when, in its write cycle, the next descriptor
is in stage 3, touches the table and has the same set and tag. That
descriptor will hit the forwarded word and write the merged one.
Invalidations are never dropped for a merge. Every other posted write is
made, since no scrubber ever uses a cycle that carries one.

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
cycle. Only a way that every write cycle writes has no idle cycle, for
example when two flows of that way take turns at full rate, and its
scrubber then waits as long as that traffic lasts. The scrubbers keep the
table clean, but the rule that a dead entry never hits again does not rest
on them (next section).

Set ages
~~~~~~~~

A 12-bit epoch field wraps after 4,096 epochs, so an entry that no
descriptor and no scrubber reaches for that long would read as young again.
Each port therefore keeps two flags for each of its 256 sets in registers,
aged and dead. An age period starts whenever the epoch passes a multiple of
1,024. A start sets aged in every set and copies aged into dead. A table
descriptor clears its set's flags with its stage 4 register, in time for
the stage 3 of the next descriptor two cycles behind, and a start that
meets such a clear counts in the next period. Stage 3 reads the dead flag
of its set together with the SRAM data, and a dead set's valid words are
all taken as stale: no hit, free for insertion, and invalidated by the
descriptor's write.

Every valid word of a set was written by one of its descriptors and was
live when the set's last descriptor looked at it, since that descriptor
invalidates the stale ones. In a set that is not dead, at most two period
starts separate the last descriptor from the present one, so every word is
less than 3,096 epochs old and its lag is exact. In a dead set every word
is more than 1,024 epochs old. No stale entry can hit again, whatever the
traffic and however long a scrubber waits, and no posted write is ever
given up for a scrubber.

The flags take 512 registers in 16 groups of 16 sets, each group on a
clock gate that opens for reset, a period start or a descriptor of one of
its sets, and a 256-to-1 multiplexer in stage 3 selects the dead flag. A
period at the top is at least 1,024 x 1,024 cycles, so a group's gate opens
only for the descriptors of its own sets.

The cycle-by-cycle rules of the scrubbers and the set ages, and the epoch
rule at the partition's pins, are in the interface document (section "Port
partition", "Epoch rule", "Set ages" and "Scrubbers").

Divider and drop
~~~~~~~~~~~~~~~~

The quotient is q = min(floor(fair x 2^16 / rate), 2^16 - 1), with rate the
updated counter and fair the share of the descriptor's queue read in stage
2. It is computed by restoring division, two bits a stage over eight stages,
one division a cycle. The drop bit is::

    drop = hit and rate > fair and draw >= q

The compare of draw and q runs a digit at a time beside the division: each
stage compares its two new quotient bits with the same two bits of the
draw, and two flags keep whether the draw is already known to be below or
above q. Only those flags travel on, so the quotient itself is never
registered whole.

Misses, sweep bypasses, protocol errors and queue errors give drop 0. A
share of 2^24 - 1, the reset value, never drops.

Per-queue state
~~~~~~~~~~~~~~~

Each of the ``QUEUES_PER_PORT`` queues has its fair share (24 bits, reset to
2^24 - 1 so that nothing drops before the first broadcast), and PACKETS and
DROPS counters, which count in stage 14. PACKETS counts every verdict of an
in-range queue, protocol errors and sweep bypasses included. A descriptor
can count in both PROTOCOL_ERRORS and QUEUE_ERRORS. A broadcast writes the share two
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
The first condition that holds applies, so SHARE_MIN wins when it is above
SHARE_MAX: a total below SHARE_MIN x 2^20 then gives {SHARE_MIN, 0}, and any
other total {SHARE_MAX, 0}.
The state word {share[63:40], previous depth[39:20], fraction[19:0]} is
written back with the new share, the visit's depth and the new fraction, and
{queue, share} is broadcast from the partition six cycles after the read.
A pass ends well before the same queue is read again, so the engine has no
read-after-write hazard of its own.

After reset the engine writes {2^24 - 1, 0, 0} to all 64 words, then starts
its pass timer, which runs on whether passes are enabled or not. Register
accesses, loop-state accesses among them, are served only in the gap between
passes, so a pass always runs on one set of values. LOOP_CYCLES and the
enable bit are sampled at the pass start.

Floorplan
---------

The die holds two rows of port partitions around a horizontal spine. The
north row (``u_port0``, ``u_port1``) is placed R0 and the south row
(``u_port2``, ``u_port3``) MX, so every port faces the spine with its pin
edge. ``u_fair`` sits in the middle of the spine, and the top's own cells
fill the spine and the channels. Every outline and origin lies on the
routing grid, so that the top's wires meet the partitions' pins and free
tracks: widths and x origins are multiples of 0.048 um (M5), y origins of
R0 copies are multiples of 0.064 um (M6), and each partition height is
0.032 modulo 0.064, which puts the M6 tracks of an MX copy on the top's grid
too. The floorplan scripts check all three and stop otherwise.

Outlines
~~~~~~~~

A partition's outline follows from its netlist after the scan flops are
swapped in, and is sized for the routed design. The port buffers, the clock
tree, the timing repairs and the hold buffers all come after the floorplan
and add to the cell area, so the core is sized as::

   core area = (netlist cell area x growth + macro area) / 0.54

with one growth factor per level. We take it from the last routing with an
outline sized for the netlist alone (runs 005 and 013), as routed cell area
over the scan netlist's cell area:

- ``afd_port``: 2,508.2 / 2,272.6 um2 = 1.104
- ``afd_fair``: 2,825.0 / 2,599.8 um2 = 1.087

The die adds 1.08 um (four rows) on every side and has the planned aspect
ratio. The width is then rounded up to the M5 pitch, the height to the next
mirror-safe value, and the core down to whole sites and rows.
``afd_port``'s floorplan redoes this for every netlist, so its outline
moves with the RTL. ``afd_fair`` keeps the die that the same sizing gave it
at release 1.0, since its routed utilization has stayed inside the band
since; it is sized again when a routed result leaves the band. A growth
that is 1 % off its factor moves the routed utilization by 0.3 point in
``afd_port`` and 0.5 point in ``afd_fair``. The floorplan check accepts 53
to 55 % on the routed layout, and the factor is measured again when a
routed result leaves that band. The figures below are from the netlists
with ``QUEUES_PER_PORT`` = 16 (15,505 and 16,048 cells), routed in run 032;
``afd_port``'s routed cells came to 1.103 times its netlist's.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist cells x growth + macros (um2)
     - Die (um)
     - Core (um)
     - Routed cells (um2)
     - Routed utilization
   * - ``afd_port``
     - 2,525.2 x 1.104 + 4 x 702.2
     - 127.392 x 84.960
     - 125.226 x 82.620
     - 2,785.0
     - 54.07 % (54.46 % with taps)
   * - ``afd_fair``
     - 2,599.8 x 1.087 + 234.1 (release 1.0's netlist; 2,609.5 now)
     - 109.728 x 54.880
     - 107.568 x 52.650
     - 2,804.6
     - 53.65 % (54.03 % with taps)
   * - ``afd_top``
     - 
     - 266.784 x 248.800
     - 264.600 x 246.510
     - 2,181.8
     - 78.95 % (79.10 % with taps)

The top is derived from the partitions' abstracts:

- Width: 2 x 127.392 + 12.000 = 266.784 um. The east column starts at
  x = 127.392 + 12.000 = 139.392 um, a multiple of 0.048 um.
- Height: the south row stands on y = 0 (MX, 0 + 84.960 = 0.032 modulo
  0.064). The spine gaps above and below ``u_fair`` are the largest values
  up to 12 um that keep the next origin on the M6 grid, 12.000 um each.
  ``u_fair`` is then at y = 96.960 um and the north row at
  y = 96.960 + 54.880 + 12.000 = 163.840 um (2,560 M6 pitches), so the die
  is 163.840 + 84.960 = 248.800 um tall.
- ``u_fair`` is centred: x = 78.528 um, leaving 78.528 um of spine on each
  side for the intake (west) and the verdict logic (east).

Channels are 12.000 um between the columns and 12.000 um between
``u_fair`` and the rows. Placement blockages cover the five partitions, and
the rows are cut 1 um around them.

Inside ``afd_port`` the four SRAMs stand under the north edge in two
mirrored pairs, FN at the west end of a pair and N at its east end, so each
pair's pins face a channel for the compare and update logic. The outer SRAMs
are flush with the core, and the two middle ones stand back to back near the
centre line. The rows stop at the 2 um tap halo beside every SRAM, so an M5
strap pair that falls into that gap feeds no rail, and the rows at a pin
edge are fed along their rails from the last pair before it. The middle pair
is therefore moved by up to half a strap pitch so that this stretch of rail
is equally long at both inner pin edges. It is 2.8 um with the middle pair
2.112 um east of the centre, which leaves channels of 31.22 um (west) and
27.10 um (east). ``afd_fair`` has its register file in the south-west
corner, flipped so that its pins face east into the loop datapath.

Pins
~~~~

Partition pins are on M5 on the M5 track grid; the top's pins use M4 and M6
on the west and east edges, and M5 and M7 on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Placement
   * - ``afd_port``
     - south
     - 305
     - ``in_*`` (168) from 2 to 44 % of the width, ``fs_*`` (29) to 49 %,
       ``clk`` at the centre, ``rst_n`` and scan (10) to 55 %, ``cfg_*``
       (79) to 84 %, ``out_*`` (18) from 86 to 98 %
   * - ``afd_fair``
     - north
     - 108
     - ``dep*`` over 4 to 96 %
   * - ``afd_fair``
     - south
     - 121
     - ``fs_*`` (31) from 14 to 44 %, reset and scan (10), ``clk`` at the
       centre, ``cfg_*`` (79) from 52 to 96 %
   * - ``afd_top``
     - west
     - 556
     - ``dsc*`` in the spine band, y = 86.0 to 162.8 um
   * - ``afd_top``
     - east
     - 72
     - ``vrd*`` in the same band
   * - ``afd_top``
     - north
     - 108
     - ``dep*`` in the north channel, x = 133.0 to 138.8 um
   * - ``afd_top``
     - south
     - 120
     - register port (83), clocks, resets and scan (37) in the south
       channel, x = 127.9 to 138.8 um

The spine band, from the south row's edge to the north row's (y = 84.960
to 163.840 um), is 78.9 um long and holds 821 M4 and 616 M6 places at two
tracks apart, so 556 pins fit with room to spare. The 12 um channel
openings hold 125 M5 and 93 M7 places, which is enough for 108 and 120
pins. The pins keep release 1.1's sides, layers and order: each
partition's pins keep their fraction of the edge, and the top's their
distance from the middle of the channel or the spine band, so that they
move with the outlines.

Track reservation and straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition straps repeat every 5.376 um, which is 112 M5 pitches and 84
M6 pitches. Each period starts with a band of 15 M6 tracks that holds a
strap pair (0.288 um wide, 0.096 um apart, centred on band tracks 4 and 10).
A 0.288 um strap blocks three tracks on each side because wide metal needs
0.072 um of spacing, so the pair fills tracks 1 to 13 of the band. Of the
69 tracks outside the band, every third (band start + 3n + 1) belongs to the
top: 23 tracks a period, 4.3 tracks a micron, and 362 over each port copy.
The partitions have no M6 track on those positions, so their router cannot
use them. The band position, the period and the rule stand in one Tcl file
that both levels read, and the top converts the reserved tracks of each copy
into its own frame (mirrored for MX).

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Width / spacing (um)
     - Pitch (um)
   * - M1, M2
     - all
     - 0.018 rails
     - 0.54
   * - M5
     - all
     - 0.12 / 0.072
     - 5.376
   * - M6
     - all, supply pins of the partitions
     - 0.288 / 0.096
     - 5.376
   * - M7
     - top, over everything
     - 0.544 / 0.096
     - 5.376, phased from the placed ports
   * - M8
     - top
     - 1.6 / 1.0
     - 5.4
   * - M9
     - top, supply pins
     - 1.6 / 1.0
     - 5.4

The M7 pairs land on the partitions' M6 straps with 28-cut vias at a
0.078 um cut pitch. Their phase is chosen so that both nets land within
1.27 um of the middle of each port column, since the sign-off analysis
feeds each partition strap's current at the strap's middle. Over the
partitions the top's own M1 to M6 are blocked while its grid is built.

IR drop
~~~~~~~

We estimate at 0.7 V with sheet resistances from the kit's RC values (M1
1.27, M2 0.83, M5 0.46, M6 0.38, M7 0.40 and M9 0.4 ohm/square, 11.8 ohm a
V4 or V5 cut, 8.2 ohm a V6 cut). The budgets are 3.5 mV inside a partition
(0.5 %) and 17.5 mV for the top (2.5 %).

Inside a port partition, fed over its M6 straps:

- Logic at 2 W/mm2: the rails between M5 straps drop 0.08 mV and the M5
  straps between M6 pairs 0.21 mV.
- Each SRAM draws 5.0 mA. Its current passes about 48 V5 cuts (0.25 ohm,
  1.2 mV), three M5 straps over the macro (0.55 mV) and about 320 V4 cuts
  (0.2 mV), about 2.0 mV (0.3 %) in all.

In the top, the port partitions draw about 36 mW each in their own workload
run, against about 22 mW planned, so most of the top's power enters its
grid through the partitions' M6 straps (162 of 173 mW in run 022). The first grid (M7 every 10.752 um, M8
every 20 um and M9 every 10 um) dropped 3.96% on VDD, with the worst point
inside ``u_port2``:

- M6 strap from the nearest M7 landing to its middle: I r d (P - d) / P
  with r = 1.32 ohm/um, landings P = 10.752 um apart and d up to 5.8 um,
  about 12 mV;
- M8 and M9 mesh: one strap of each net under a 16 um pad and 2.5 to 5
  ohm/square, about 15 mV by I R / 2 pi x ln(a / (sqrt(pi) r)).

M7 pairs every strap period, phased as above, take the first term to about
4 mV, and M8 and M9 pairs every 5.4 um (1.35 ohm/square, two or three
straps under every pad) the second to about 3.5 mV. The sign-off analysis
with the bump feed points gives 1.63% on VDD and 1.62% on VSS (run 022),
within the top's 2.5%, with each partition copy drawing the power of its
own sign-off run. Each partition measures its own share: 0.41% and 0.47%
in ``afd_port``, 0.46% and 0.42% in ``afd_fair``.

Clocks and budgets
------------------

``clk`` runs at 0.840 ns, twice the minimum-size packet rate of a 400GbE port,
and ``mgmt_clk`` at 4.0 ns, asynchronous to it. In shift mode both run at
10 ns with ``scan_en`` high. Uncertainty is 25 ps for setup and 8 ps for hold
on every clock, and 5% on-chip variation is applied early and late to cells
and nets.

``clk`` enters on the south edge, climbs the channel between ``u_port2`` and
``u_port3`` and runs along the spine channels to the partitions' clock pins
and the top's registers. Every sink gets about 450 ps of insertion delay at
SS against the limit of 595 ps, and the skew over all sinks, measured flat,
must stay within 100 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Latency inside the level
     - Clock pin reached at
   * - ``afd_port``, west column (``u_port0``, ``u_port2``)
     - 200 ps, SRAM clock pins on the register tree
     - 250 ps
   * - ``afd_port``, east column (``u_port1``, ``u_port3``)
     - 200 ps
     - 280 ps
   * - ``afd_fair``
     - 170 ps
     - 300 ps
   * - ``afd_top`` registers
     -
     - 460 ps

The east ports are clocked 30 ps later because they sit farthest from the
descriptor pins on the west edge, and a descriptor wire that detours round
``u_fair`` needs that time (run 019). Their own outputs travel a short way
east to the verdict pins.

Every partition port is registered next to its pin. All port delays, at
both levels, count from the mean clock arrival at the level's own registers,
so the budgets follow the built tree at every corner. A partition's budget
is the share of the period that it leaves to the top, and the levels'
budget check holds each share to what the top's routed layout needs (runs
020 and 022).

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Late budget (top's share)
     - Early budget
   * - ``afd_port`` ``in_*``, ``fs_*``
     - 0.58 T (487 ps)
     - -40 ps
   * - ``afd_port`` ``cfg_*`` inputs, ``rst_n``, scan inputs
     - 0.62 T (521 ps)
     - -40 ps
   * - ``afd_port`` ``cfg_ack``, ``cfg_rdata``
     - 0.70 T (588 ps)
     - -40 ps
   * - ``afd_port`` ``out_*``
     - 0.55 T (462 ps)
     - -80 ps
   * - ``afd_port`` scan outputs
     - 0.62 T (521 ps)
     - -40 ps
   * - ``afd_fair`` inputs other than scan
     - 0.55 T
     - -40 ps
   * - ``afd_fair`` scan inputs
     - 0.58 T (487 ps)
     - -40 ps
   * - ``afd_fair`` ``fs_*``
     - 0.55 T
     - -80 ps
   * - ``afd_fair`` ``cfg_ack``, ``cfg_rdata``, scan outputs
     - 0.62 T (521 ps)
     - -40 ps

Release 1.2 widened the scan budgets and ``afd_fair``'s read data, once the
levels' budget check read the scan pins and ``afd_fair``'s clock pin came
20 ps later in the top (run 029).

An early input budget of -40 ps leaves 40 ps of latency mismatch at the
fast corner for the receiving partition to repair locally. A negative early
output budget makes the partition hold its output that long past its mean
edge. The top's registers beside the pins take the verdict and the share
broadcast up to 58 ps after the partition's mean edge at SS, since the 5 %
derates on both clock paths part them by about 45 ps there. The partitions' timing views are written from
constraints without a driving cell, one corner per session.

Scan
----

All flops except the reset synchronizers become scan flops after the
floorplan. Each partition has four chains, stitched by location after the
first global placement. The top stitches the partition segments and its own
flops into 16 chains of at most 3,000 flops: chains 0 to 14 on ``clk`` and
chain 15 on ``mgmt_clk``, so no chain crosses a clock domain and no lockup
latch is needed. ``scan_en`` drives a buffer tree and is never registered.
Scan ports stand in the RTL at every level with their outputs tied low until
the flow stitches them.

Power
-----

Release 1.2 keeps the function, pins, outlines and timing of release 1.1
and brings the engine's workload power from 173.5 mW to at most 156.0 mW.
The power figure counts each partition copy with its own sign-off run and
adds the specification's macro estimates (3.5 mW per SRAM, 1.5 mW for the
register file) to what the macros' Liberty models draw.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.1 (run 028, tables in ``runs/power/release_1.1.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - mW
     - ``afd_port`` (x4)
     - ``afd_fair``
     - top's own cells
     - engine
   * - Macro estimates of the specification
     - 14.00
     - 1.50
     -
     - 57.50
   * - Macro clock pins (Liberty)
     - 13.37
     - 6.54
     -
     - 60.02
   * - Flops
     - 3.90
     - 5.34
     - 5.13
     - 26.07
   * - Logic
     - 2.67
     - 0.49
     - 0.61
     - 11.78
   * - Clock-tree buffers
     - 1.47
     - 1.91
     - 1.67
     - 9.46
   * - Repair, hold and port buffers
     - 1.01
     - 1.16
     - 3.24
     - 8.43
   * - Total
     - 36.48
     - 16.93
     - 10.65
     - 173.51

The macros' Liberty models charge 1.345 pJ on each edge of every macro
clock pin, whatever the enables do. The SRAMs' chip enables are high on
98.9 % of cycles, since lookups take every second cycle and the scrubbers
take the idle ones, so their clocks stay free. The register file's read and
write clocks run on every cycle, but its enables are high on 25 % and 26 %
of cycles. Of the flops that no gate holds, most change on fewer than one
cycle in ten: 2,157 of 3,589 in ``afd_fair`` change on fewer than 1 %, and a
port partition's pipeline data registers load on every cycle although a
port carries one descriptor in two.

Budget
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 11 11 12 46

   * - Level
     - 1.1 (mW)
     - 1.2 budget (mW)
     - 1.2 measured (mW, run 029)
     - Measures
   * - ``afd_port``
     - 36.48
     - 33.5
     - 32.79
     - pipeline data registers on clocks gated by the stage's valid; divider
       compare a digit at a time; configuration, broadcast and sweep
       registers gated by their loads
   * - ``afd_fair``
     - 16.93
     - 9.0
     - 6.40
     - register file read and write clocks gated by their enables; a gate
       for each port's targets and each group of four depth entries; loop
       datapath on a gate open while a pass is in the pipeline; settings
       registers gated by their writes; hold repair with delay cells
   * - Top's own cells
     - 10.65
     - 11.0
     - 8.02
     - intake registers and LFSRs gated by the descriptor's valid or a seed
       write; settings, configuration bus, crossing data, verdict counters
       and epoch timer gated by their loads
   * - Engine
     - 173.51
     - 154.0
     - 145.56
     - 4 x ``afd_port`` + ``afd_fair`` + top

Each partition's budget is held by its own sign-off run; the engine's by
the top's run against the goal of 156.0 mW. Run 029 gives what each
measure saved, and ``runs/power/release_1.2.txt`` the breakdown of release
1.2 in the same form as release 1.1's.

Clock gates
~~~~~~~~~~~

Every gate is an ``afd_clock_gate`` (ICGx1 with its test enable on
``scan_en``), and a bank with a reset value takes it through the gate's
enable (the enable is the reset or the load). Banks without a reset value,
such as the pipeline's data, keep their contents through a reset, and a
valid that the reset clears qualifies each of them. The rules that keep the
gates out of the function and out of test:

- In shift mode ``scan_en`` holds every gate open, so each chain shifts on
  the free clock, and the scan shift run passes through every gated flop.
  The gate latches its test enable with its enable, so a ``scan_en`` edge
  cannot glitch a gated clock.
- The gate's latch is open while the clock is low, and the gate's Liberty
  check times its enable to the rising edge, at both corners in both
  modes. Most enables come from registers. Three port gates take theirs
  from the partition's pins (``in_valid``, ``cfg_req`` and ``fs_valid``):
  their clocks arrive about 105 ps ahead of the registers, which that input
  budget then has to cover. Some enables come from registers behind other
  gates, such as the divider's first gate (a 24-bit compare) and
  ``afd_fair``'s settings and target gates, whose 64 entry gates are
  themselves behind a gate.
- A gate adds its own delay to its bank's clock. The tree builder balances
  the banks behind gates with the free registers, within the partitions'
  insertion budgets and the 100 ps skew limit.
- During reset a bank with a reset value has its gate open, so it takes
  its reset value as the free registers do. The sweep clears the SRAMs
  after reset on their free clocks.
- The SRAMs keep free clocks. The register file's two clocks are gated by
  its read and write enables: an edge with the enable low does nothing in
  the macro, so the gated clocks only take away edges that change nothing.
  The clock-tree step leaves these macro pins on their gates.
- The register port's crossing keeps its synchronizers on free clocks;
  only the core-side data registers that load on a synchronized request
  are gated by that load.

Latency
-------

The path from a descriptor pin to its verdict pin holds 18 registers: the pin
register and the intake register in the top, the 14 stages of the port
partition, and the retime and pin registers in the top. The latency is 18
cycles against the specification's limit of 27.

RTL freeze
----------

The RTL is frozen at commit ``3afad3d``, once every bench run passed, coverage
reached its bar and the mutation run passed at the top. An RTL change after
it needs a reason from a report, a review or a failing test, given in its
commit and in a run record.
