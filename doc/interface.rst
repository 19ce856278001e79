Interface
=========

THIES-AFD judges the packets of one 1.6 Tb/s egress pipe. Each of its four
ports presents a descriptor and receives a verdict (the handle and a drop
bit) exactly 18 cycles later. This document gives what is seen at the pins
and registers of ``afd_top``, fully enough to verify the block from, and in
section "Port partition" the pins of one port partition as the top drives
them. The algorithms behind the verdict are in the plan (section "Port
partition").

Cycles are counted on ``clk``. "Cycle n" is the interval that follows rising
edge n. A signal "in cycle n" is driven during that cycle and sampled at edge
n+1.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 10 30

   * - Interface
     - Pins
     - Edge
     - Clock
     - Budget
   * - Descriptors, P = 0 to 3
     - ``dscP_valid``, ``dscP_tuple[103:0]``, ``dscP_length[13:0]``,
       ``dscP_queue[3:0]``, ``dscP_handle[15:0]``
     - west
     - clk
     - input 300 ps
   * - Verdicts, P = 0 to 3
     - ``vrdP_valid``, ``vrdP_handle[15:0]``, ``vrdP_drop``
     - east
     - clk
     - output 420 ps
   * - Depth lanes, L = 0 to 3
     - ``depL_valid``, ``depL_queue[5:0]``, ``depL_depth[19:0]``
     - north
     - clk
     - input 450 ps
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - south
     - mgmt_clk
     - 1.6 ns each way
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``mgmt_clk``, ``mgmt_rst_n``
     - south
     -
     -
   * - Scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - both
     - shift: 4 ns each way

Every data input and output is registered in ``afd_top`` next to its pin,
with only a buffer between the pin and the flop. ``clk`` runs at 1.19 GHz
(0.840 ns) and ``mgmt_clk`` at 250 MHz. The two are asynchronous.

The port budgets count from the mean clock arrival at the block's registers.
The neighbouring blocks must see the same clock, so the clock latency that
the clock tree gives ``afd_top`` is binding on them. The integration notes
give the figure at each corner.

Descriptors
-----------

A descriptor is valid for the one cycle in which ``dscP_valid`` is high. It
carries the five-tuple of its flow, the packet length in bytes, the local
queue (0 to 15) and an opaque handle that comes back with the verdict.

Descriptors on one port are at least two cycles apart. At line rate there is
one every two cycles on every port. A descriptor that follows the previous
one on its port by one cycle is a protocol error. It gets a verdict with drop
0 at the normal latency, does not touch the flow table and is counted in
``PROTOCOL_ERRORS``. Each descriptor of a run of back-to-back cycles after
the first is an error.

A descriptor whose queue is at or above ``QUEUES_PER_PORT`` (16 in this
build) gets drop 0, does not touch the flow table and is counted in
``QUEUE_ERRORS``.

Verdicts
--------

A descriptor in cycle c gives a verdict in cycle c + 18 on the same port:
``vrdP_valid`` high for one cycle, the descriptor's handle and the drop bit.
While ``vrdP_valid`` is low, ``vrdP_drop`` is 0 and ``vrdP_handle`` is free.
The latency never varies. Verdicts leave in descriptor order. Every accepted
descriptor gets exactly one verdict, protocol errors and sweep bypasses
included. A descriptor that is in the pipeline when ``rst_n`` asserts gets no
verdict.

The drop bit is 1 only for a hit in the flow table whose updated byte count
(the rate) exceeds its queue's fair share, and then with probability
1 - fair/rate. The plan gives the rule to the bit.

Depth lanes
-----------

The traffic manager reports queue depths on four lanes. ``depL_queue`` is the
global queue number {port[1:0], local queue[3:0]}, and ``depL_depth`` the
depth in bytes. Each lane may carry one report in every cycle. A report for a
local queue at or above ``QUEUES_PER_PORT`` is ignored. When two lanes carry
the same queue in one cycle, the higher lane number wins. A report in cycle d
is read by loop visits issued at edge d + 4 or later.

Register port
-------------

The register port runs on ``mgmt_clk``. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and holds them
until ``reg_ack``. ``reg_ack`` is a one-cycle pulse, and ``reg_rdata`` carries
the read data in that cycle (0 for a write). The host may raise the next
request in the cycle after ``reg_ack``. Addresses are word addresses. An
unmapped address reads 0 and ignores writes. Accesses are served one at a
time, in the order of their requests.

An access crosses into the ``clk`` domain by a four-phase handshake, so a
read takes about 12 ``clk`` cycles plus 3 ``mgmt_clk`` cycles when its
target answers at once. A write takes effect, and a read samples its
register, at one ``clk`` edge between the request and ``reg_ack``. Which
edge is free.

An access to ``afd_fair`` waits for the loop's initialisation and, while the
loop is enabled, for the gap between two passes, up to one pass
(``LOOP_CYCLES`` cycles). The gap begins once the last visit of a pass has
been written back, and STATUS counts that pass from then.

Registers
---------

Addresses are hexadecimal. ``p`` is a port (0 to 3), ``w`` a way (0 to 3),
``q`` a local queue (0 to ``QUEUES_PER_PORT`` - 1) and ``g`` a global queue
{port, local queue}. Counters are 32 bits wide, wrap, and are cleared only by
``rst_n``. Writes to read-only registers are ignored. Bits above a register's
width read 0.

Top (base 0x0000)

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ID
     - RO
     - 0xAFD0_0110
     - {0xAFD0, version 0x01, ``QUEUES_PER_PORT``}
   * - 0x001
     - EPOCH_CYCLES
     - RW
     - 4096
     - cycles per epoch, 24 bits. A value below 1,024 is stored as 1,024.
       A write takes effect at the next epoch tick.
   * - 0x002
     - EPOCH
     - RO
     - 0
     - current epoch number, 12 bits
   * - 0x003
     - SAMPLE_PROBABILITY
     - RW
     - 0x0400
     - sample threshold, 16 bits. A miss is sampled when its 16-bit sample
       draw is below this value.
   * - 0x004 + p
     - SAMPLE_SEED[p]
     - RW
     - see below
     - seed of port p's sample LFSR; a write loads the LFSR. A write of 0 is
       ignored. A read returns the last seed loaded (the reset seed until
       then), not the LFSR's state.
   * - 0x008 + p
     - RANDOM_SEED[p]
     - RW
     - see below
     - seed of port p's drop LFSR; a write loads the LFSR. A write of 0 is
       ignored. A read returns the last seed loaded (the reset seed until
       then), not the LFSR's state.
   * - 0x010 + p
     - VERDICTS[p]
     - RO
     - 0
     - verdicts sent on port p
   * - 0x014 + p
     - DROPS[p]
     - RO
     - 0
     - verdicts with drop 1 on port p

The reset seeds are 0x13579BDF, 0x2468ACE1, 0x0F1E2D3C and 0x4B5A6978 for
the sample LFSRs of ports 0 to 3, and 0x9E3779B9, 0x7F4A7C15, 0x85EBCA6B and
0xC2B2AE35 for the drop LFSRs.

Port partition p (base 0x1000 + p x 0x1000)

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - STATUS
     - RO
     - 0
     - bit 0: the sweep has finished
   * - 0x004 + w
     - SCRUB_POSITION[w]
     - RO
     - 0
     - set that way w's scrubber visits next, 8 bits
   * - 0x008
     - PROTOCOL_ERRORS
     - RO
     - 0
     - descriptors one cycle after the previous one
   * - 0x009
     - QUEUE_ERRORS
     - RO
     - 0
     - descriptors with a queue at or above ``QUEUES_PER_PORT``
   * - 0x100 + q
     - FAIR_SHARE[q]
     - RO
     - 0xFFFFFF
     - fair share in use for queue q, 24 bits
   * - 0x200 + q
     - PACKETS[q]
     - RO
     - 0
     - verdicts for queue q
   * - 0x300 + q
     - DROPS[q]
     - RO
     - 0
     - verdicts with drop 1 for queue q

Fair-share partition (base 0x5000)

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - CONTROL
     - RW
     - 1
     - bit 0: loop enabled
   * - 0x001
     - LOOP_CYCLES
     - RW
     - 256
     - cycles from one pass start to the next, 16 bits. A write whose bits
       15:0 are below 128 stores 128.
   * - 0x002
     - KI
     - RW
     - 0
     - integral gain, 16 bits, in units of 2^-20 share per byte
   * - 0x003
     - KP
     - RW
     - 0
     - proportional gain, 16 bits, in the same units
   * - 0x004
     - SHARE_MIN
     - RW
     - 0
     - lowest share, 24 bits
   * - 0x005
     - SHARE_MAX
     - RW
     - 0xFFFFFF
     - highest share, 24 bits
   * - 0x006
     - STATUS
     - RO
     - 0
     - bit 0: loop state initialised, always 1 when read (section "Register
       port"); bits 31:16: passes completed
   * - 0x100 + g
     - TARGET[g]
     - RW
     - 0
     - target depth of queue g in bytes, 20 bits
   * - 0x200 + g
     - DEPTH[g]
     - RO
     - 0
     - latest reported depth of queue g
   * - 0x300 + g
     - LOOP_SHARE[g]
     - RW
     - 0xFFFFFF
     - share held in loop state. A write sets the share; the queue's next
       visit starts from it, with a zero fraction, and broadcasts its
       result.
   * - 0x400 + g
     - LOOP_PREVIOUS[g]
     - RO
     - 0
     - depth seen at the queue's last visit

Global queues whose local number is at or above ``QUEUES_PER_PORT`` are not
mapped. Every register of ``afd_fair`` except STATUS is applied by the loop
at the start of the next pass, so a pass always runs on one set of values.

Timing of internal events
-------------------------

These figures tie what the registers set to what the pins show. Edge r is the
first rising edge of ``clk`` at which ``rst_n`` is sampled high. EC is
EPOCH_CYCLES and LC is LOOP_CYCLES.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Cycle or edge
   * - first descriptor and first depth report accepted
     - cycle r + 3
   * - descriptors bypass the flow table (sweep), drop 0
     - cycles r + 3 to r + 256
   * - first descriptor that uses the flow table
     - cycle r + 257
   * - epoch of a descriptor in cycle c (EC unchanged since reset)
     - floor((c - r - 2) / EC), modulo 4,096
   * - loop state initialised
     - edges r + 5 to r + 68
   * - loop visit of active queue i (pass k, LC unchanged)
     - read issued at edge r + 69 + k x LC + i
   * - new share of that visit used by descriptors
     - in cycle r + 69 + k x LC + i + 6 or later
   * - depth report in cycle d used by a visit issued at edge v
     - if d + 4 is at most v

The active queues are visited in the order of their global numbers, skipping
local numbers at or above ``QUEUES_PER_PORT``. A pass visits 4 x
``QUEUES_PER_PORT`` queues in as many consecutive cycles. With the loop
disabled at a pass start, that pass is skipped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two descriptors of one flow 2 or 3 cycles apart
     - the second sees the first's update exactly, as if the table were
       written at once
   * - epoch increments between them
     - the second sees the first's counter halved once more for each
       increment. With EPOCH_CYCLES at 1,024 or more, at most one falls
       between them.
   * - the scrubber and a descriptor on one set
     - the descriptor's verdict does not change, because a stale way and an
       invalid way behave alike. Whether the scrubber has already removed a
       stale word decides only whether the descriptor writes that way.
   * - a port's descriptors keep one way of its flow table busy in every
       cycle
     - that way's scrubber waits for a free cycle. Every descriptor's write
       is made, so every update and every sampled insertion is seen by the
       flow's next packet, and a set that no descriptor looks up for two
       age periods reads as stale (section "Set ages")
   * - two depth lanes on one queue in one cycle
     - the higher lane number wins
   * - a share broadcast and a descriptor of its queue
     - the table above decides; there is no order left free
   * - a register write to ``afd_fair`` and a pass
     - the write waits for the gap, and the next pass uses it
   * - a register access to loop state and the loop engine
     - the access waits for the gap; it never meets a visit
   * - a seed write and a descriptor in the same cycle
     - the descriptor uses the old state, and the LFSR then holds the seed
   * - descriptors during the sweep
     - drop 0 at the normal latency; the table is untouched

Resets
------

``rst_n`` resets the core domain, and ``mgmt_rst_n`` the management side of
the register port. Both are asynchronous at the pins, and each passes two
cleared flops and two plain flops before it reaches the logic, so it both
asserts and releases on a clock edge. If a reset is first sampled low at
edge a of its clock, the logic behind it is in reset from edge a + 2 until
its release. Outputs in cycles a and a + 1 are still those of normal
operation: a verdict due in those cycles leaves, and a ``reg_ack`` in those
management cycles completes its access.

``rst_n`` alone: from cycle a + 2 no descriptor or depth report is accepted
and no verdict leaves until the release, and the descriptors in the pipeline
are lost. All configuration registers return to their reset values and all
counters clear. After the release every port partition clears its flow table
(the sweep) and the fair-share partition initialises its loop state, as the
table above gives. A register request that is waiting, or that arrives while
``rst_n`` is low, is not acknowledged until the core is out of reset, and is
then served once. An access that was in progress when ``rst_n`` asserted is
served again after the release, unless its acknowledge had already been
raised, in which case the acknowledge and its read data stand until the
request falls, and the access is not repeated.

``mgmt_rst_n`` alone: the management side returns to idle, and from cycle
a + 2 until the release ``reg_ack`` stays low and requests are ignored. An access that was in
progress completes in the core domain and may or may not take effect, but it
is never acknowledged. The first request after the release waits until the
core domain has finished that access, and is then served with its own data.
A request that is high at the release is served once, as a new request.
Configuration held in the core domain is not changed by ``mgmt_rst_n``.

Port partition
--------------

``afd_port`` holds one port's flow table, divider and per-queue state. The
top instantiates it four times (``u_port0`` to ``u_port3``) with the same
connections, apart from each port's own descriptor, verdict, broadcast valid
and request lines. This section gives its pins as the top drives them, so
that the partition can be verified alone. Cycle numbers here are counted at
the partition's pins. The top adds two registers before ``in_*`` and two
after ``out_*``, so cycle c at ``dscP_valid`` is cycle c + 2 at
``in_valid``. Every pin is registered inside the partition.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Pin
     - Direction
     - Function
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - reset, active low, synchronous to ``clk``
   * - ``scan_en``
     - in
     - shift mode, low in functional operation
   * - ``scan_in[3:0]``
     - in
     - chain inputs, not read in the RTL
   * - ``scan_out[3:0]``
     - out
     - chain outputs, tied to 0 in the RTL. After scan insertion each shows
       the last flop of its chain, so a functional testbench does not check
       them.
   * - ``in_valid``
     - in
     - a descriptor in this cycle
   * - ``in_tuple[103:0]``
     - in
     - five-tuple of the flow
   * - ``in_length[13:0]``
     - in
     - packet length in bytes
   * - ``in_queue[3:0]``
     - in
     - local queue
   * - ``in_handle[15:0]``
     - in
     - opaque handle, returned on ``out_handle``
   * - ``in_sample``
     - in
     - sample bit. A miss is inserted only when it is 1.
   * - ``in_random[15:0]``
     - in
     - drop draw
   * - ``in_epoch[11:0]``
     - in
     - current epoch number, valid in every cycle
   * - ``out_valid``
     - out
     - a verdict in this cycle
   * - ``out_handle[15:0]``
     - out
     - handle of the verdict
   * - ``out_drop``
     - out
     - drop bit of the verdict
   * - ``fs_valid``
     - in
     - a share broadcast for this port
   * - ``fs_queue[3:0]``
     - in
     - local queue of the broadcast
   * - ``fs_share[23:0]``
     - in
     - new fair share of that queue
   * - ``cfg_req``
     - in
     - register request
   * - ``cfg_write``
     - in
     - 1 for a write, 0 for a read
   * - ``cfg_addr[11:0]``
     - in
     - word offset in the port's register block (bits 11:0 of ``reg_addr``)
   * - ``cfg_wdata[31:0]``
     - in
     - write data, not used, since every register of the port is read-only
   * - ``cfg_ack``
     - out
     - answer to a request, one cycle
   * - ``cfg_rdata[31:0]``
     - out
     - read data, valid with ``cfg_ack``

In the rest of this section R is the first cycle in which ``rst_n`` is high
after a reset.

Descriptors at the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor is a cycle with ``in_valid`` high. The partition uses
``in_tuple``, ``in_length``, ``in_queue``, ``in_sample`` and ``in_random``
in that cycle only, and the value of ``in_epoch`` in that cycle is the
descriptor's epoch. The top computes
``in_sample`` (the sample draw is below SAMPLE_PROBABILITY) and
``in_random`` (the drop draw) from its LFSRs, but any values are legal here.

- The top passes descriptors on with the spacing they had at its pins, so
  ``in_valid`` may be high in consecutive cycles. The partition checks the
  spacing itself. A descriptor in a cycle after R whose previous cycle also
  had ``in_valid`` high is a protocol error.
- There is no length check. Every value of ``in_length``, 0 included, is a
  length.
- A queue at or above ``QUEUES_PER_PORT`` is a queue error. With 16 queues
  and a 4-bit ``in_queue`` none can occur, and QUEUE_ERRORS stays 0.

A table descriptor is one that is neither kind of error and comes in cycle
R + 256 or later. Only table descriptors read or write the flow table, and
any two of them are at least two cycles apart.

Verdicts at the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

The latency from ``in_valid`` to ``out_valid`` is 14 cycles. Outside the
reset window given below, the outputs in every cycle n are:

- ``out_valid`` equals ``in_valid`` in cycle n - 14. Every descriptor gets
  exactly one verdict, errors and sweep bypasses included.
- ``out_handle`` equals ``in_handle`` in cycle n - 14, whether or not
  ``in_valid`` was high, and through resets too, since the handle path has
  neither reset nor enable. It is therefore known from 14 cycles after the
  testbench first drives ``in_handle``.
- ``out_drop`` is 0 whenever ``out_valid`` is 0.

A table descriptor looks up and updates the table as the plan gives it
(sections "Flow table" and "Pipeline"), with its own ``in_epoch``,
``in_length`` and ``in_sample``, as if each table descriptor wrote
the table at once in its own cycle. For a hit, with rate the updated
counter and fair the share of its queue::

    drop = (rate > fair) and (in_random >= floor(fair x 2^16 / rate))

Misses, protocol errors, queue errors and sweep bypasses give drop 0.

An entry whose lag has once reached 24 never hits again, even when its
12-bit epoch field would later give a lag below 24, because of the set
ages (section "Set ages"). A reference model should therefore count epochs
without the modulo when it computes staleness.

Share broadcast
~~~~~~~~~~~~~~~

``fs_valid`` in cycle b sets the share of queue ``fs_queue`` to
``fs_share``. Descriptors in cycle b + 1 or later use the new share, and so
does a FAIR_SHARE read requested in cycle b + 1 or later. A descriptor of
that queue in cycle b itself still uses the old share. A broadcast to a
queue at or above ``QUEUES_PER_PORT`` is ignored. The top registers the
broadcast of ``afd_fair`` once in the spine and raises ``fs_valid`` only at
the port that owns the queue, at most once a cycle over all four ports, and
drives ``fs_queue`` and ``fs_share`` in common to all of them. The partition
itself accepts a broadcast in every cycle.

Configuration bus at the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_req`` is sampled in every cycle, together with ``cfg_write`` and
``cfg_addr``. A request in cycle t is answered by ``cfg_ack`` in cycle
t + 2. For a read, ``cfg_rdata`` comes with ``cfg_ack`` and holds the
register's value as it stood in cycle t + 1. A write changes nothing and
returns 0. ``cfg_rdata`` is 0 in every
cycle in which no read is acknowledged. Every request gets its own
acknowledge, so requests may come in consecutive cycles, although the top
raises ``cfg_req`` for one cycle and waits for ``cfg_ack`` before the next
access. ``cfg_addr`` is decoded in full. The registers are those of the
port partition's table under "Registers", at these offsets:

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - ``cfg_addr``
     - Register
     - Reset
     - A read requested in cycle t returns
   * - 0x000
     - STATUS
     - 0
     - 1 when t is R + 256 or later
   * - 0x004 + w
     - SCRUB_POSITION[w]
     - 0
     - the pointer in cycle t + 1
   * - 0x008, 0x009
     - PROTOCOL_ERRORS, QUEUE_ERRORS
     - 0
     - count of such verdicts up to cycle t + 1
   * - 0x100 + q
     - FAIR_SHARE[q]
     - 0xFFFFFF
     - share from the last broadcast up to cycle t - 1, or 0xFFFFFF if
       there was none since the reset
   * - 0x200 + q, 0x300 + q
     - PACKETS[q], DROPS[q]
     - 0
     - count of such verdicts up to cycle t + 1
   * - any other
     -
     -
     - 0

A verdict counts in the cycle in which it is on ``out_valid``. Queues q run
from 0 to ``QUEUES_PER_PORT`` - 1.

Epoch rule
~~~~~~~~~~

The set ages read ``in_epoch`` in every cycle, so it must be valid in
every cycle, whether or not a descriptor comes. The step of cycle n is
``in_epoch`` in cycle n minus ``in_epoch`` in cycle n - 1, modulo 4,096. A
step of k counts as k increments, and lag and decay follow the difference
modulo 4,096.

- From cycle R on, the steps of any L consecutive cycles must add up to at
  most ceil(L / 16) + 31.
- The fastest steady advance is therefore one increment in every 16
  cycles. A single step can be as large as 32 after a quiet stretch, and a
  step back (an advance of 4,096 minus its size) is never legal.

The top advances ``in_epoch`` by one every EPOCH_CYCLES cycles, at least
1,024, far inside this rule. The rule puts no limit on the descriptors.

Set ages
~~~~~~~~

A 12-bit epoch field cannot tell a lag of 5 from one of 4,101, so the
partition keeps an age for each of the 256 sets in registers, apart from
the memories. An age period starts in cycle n when ``in_epoch`` passes a
multiple of 1,024 between cycles n - 1 and n. Since no step exceeds 32,
every start is seen once.

- Each set has two flags, aged and dead. Reset clears them.
- A table descriptor of cycle c clears the flags of its set for the table
  descriptors of cycle c + 2 and later.
- A period start in cycle n counts for the table descriptors of cycle n and
  later. It sets aged in every set, and dead in every set that was aged
  before. A set whose last table descriptor came in cycle n - 2 or later
  keeps its flags clear, because that descriptor's clear is applied at the
  same time or after.
- A table descriptor that finds its set dead takes every valid word of the
  set as stale, whatever lag its epoch field gives. It does not hit, a
  sampled one inserts into its start way, and its write cycle invalidates
  every other valid way.

A set is thus dead for a table descriptor of cycle d exactly when two
period starts fall in cycles c + 3 to d, where c is the cycle of the set's
last table descriptor before d, or R - 3 when it has had none since reset.
Every valid word of a set was written by one of the set's table
descriptors, at or before the last one, and was live when that descriptor
looked at it, since that descriptor invalidates the stale ones. So:

- In a set that is not dead, at most two starts lie between the last
  descriptor's epoch and the present one, so every valid word is less than
  3 x 1,024 + 24 increments old and its 12-bit lag is its true lag.
- In a dead set, two starts lie after the last descriptor's epoch, so
  every valid word is more than 1,024 increments old and stale in any case.

An entry whose lag has once reached 24 therefore never hits again, under
any legal input, whatever the scrubbers have done.

Scrubbers
~~~~~~~~~

Each way has a scrubber that removes stale words from its memory in free
cycles, so that later lookups find invalid words there. A free cycle of way w
is one in which no table descriptor reads the table and no posted write goes
to way w. A table descriptor in cycle c reads all four ways in cycle c + 1
and writes in cycle c + 4, or in c + 5 if another table descriptor comes in
cycle c + 3. That write invalidates the stale ways of its set and stores its
new word, if it has one. The new word is not written when the table
descriptor two cycles before the write cycle has the same set and tag,
because that descriptor writes the merged word. A posted write goes to way
w when it stores a new word there or invalidates it. Every posted write is
made, and no scrubber ever uses a cycle that carries one.

The scrubber of way w works on the set p that its pointer names:

- In a free cycle n it skips p when p is the set of a table descriptor in
  cycle n - 4, n - 3 or n - 2, or of one in cycle n - 5 whose write falls in
  cycle n. A descriptor of cycle n - 5 that has no new word and no stale way
  writes nothing and holds no set. Otherwise the scrubber reads p.
- In the cycle after the read it checks the word. A word that is not valid,
  or whose lag against ``in_epoch`` of the read cycle is below 24, is left.
  The set's age flags play no part here.
- A stale word is written invalid in the next free cycle, unless a table
  descriptor has read set p since the scrubber's read.
- The pointer moves on (255 wraps to 0) at the end of the skip, check or
  write cycle. When the write is cancelled, the pointer moves at the end of
  the free cycle that would have carried it.

When no table descriptor has come and no word has been stale since the
sweep, the pointer in cycle n is floor((n - R - 257) / 2) modulo 256.

A set costs a scrubber at most two cycles when skipped, three when left and
five when written, as long as its way is free at least every other cycle.
That holds for any traffic in which descriptors do not write the way, at
full load as well, so a pass over 256 sets then takes at most 1,280 cycles
(1,024 at exactly one table descriptor every two cycles). A way that
descriptors write in every write cycle has no free cycle, and its scrubber
waits as long as that traffic lasts. Two flows of one way taking turns at
one table descriptor every two cycles are enough. No verdict depends on
the scrubber's progress, because a stale word and an
invalid one behave alike and the set ages keep a stale word from ever
hitting again.

For example, take a table that is empty after the sweep and a constant
``in_epoch``. Two sampled flows of sets 10 and 20, both with start way 0,
take turns at one table descriptor every two cycles from cycle t. They
insert into way 0 and then hit, so from cycle t + 3 way 0 has a read in
every odd cycle after t and a write in every even one, and scrubber 0 has no
free cycle. A sampled flow of set 30 with start way 0 that takes the place
of the descriptor of t + 64 inserts into way 0 of set 30, and its next
packet, in cycle t + 72, hits.

Reset and sweep at the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is sampled at every rising edge by one flop, and the logic acts on
that flop's output, so outputs follow ``rst_n`` two cycles later. Let A be
the first cycle in which ``rst_n`` is low. A reset of one cycle (R = A + 1)
is enough.

- ``out_valid``, ``out_drop``, ``cfg_ack`` and ``cfg_rdata`` are 0 from
  cycle A + 2 to R + 1. In cycles A and A + 1 they are still those of
  normal operation.
- Descriptors in cycles A - 12 to R - 1 get no verdict, so ``out_valid``
  stays low until cycle R + 14 at the earliest. A descriptor in cycle R is
  accepted and is never a protocol error.
- Requests in cycles A to R - 1 get no acknowledge. A request in cycle
  A - 1 is still answered in cycle A + 1, with the register values of
  cycle A.
- In cycle A + 2 the counters clear, every share returns to 0xFFFFFF, and
  STATUS and the scrubber pointers return to 0. Broadcasts before cycle R
  are lost.
- The sweep writes zeros to set i of all four ways in cycle R + 1 + i, 256
  cycles in all. Descriptors in cycles R to R + 255 bypass the table with
  drop 0 and are counted as usual. STATUS bit 0 is 1 from cycle R + 257,
  and the scrubbers start in that cycle with every pointer at 0. Every
  set's age flags are clear.

The top drives ``rst_n`` from its reset synchronizer, so it changes only
after a rising edge of ``clk`` and, once low, stays low for at least two
cycles. The top's own registers are reset from cycle A + 1, so it holds
``in_valid`` low from A + 1 to R + 1 and ``fs_valid`` and ``cfg_req`` low
from A + 1 to R. It may still present a descriptor, broadcast or request in
cycle A, which the partition loses. In the terms of the block's own
resets, A is cycle a + 1 and R is cycle r + 3.

Scan
----

In shift mode (``scan_en`` high) both clocks run at 100 MHz and each
``scan_in`` bit shifts through its chain to the same-numbered ``scan_out``.
Chains 0 to 14 are on ``clk`` and chain 15 on ``mgmt_clk``. The chains hold
every flop but those of the two reset synchronizers. ``scan_en`` must be low
in functional operation.
