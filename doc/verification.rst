Verification
============

The top-level testbench ``afd_tb`` drives ``afd_top`` at its pins and checks
it against a bit-exact reference model written from the interface document.
The model (package ``afd_model_pkg``) holds the whole engine as the pins see
it: the intake LFSRs with their 16-step draws, the epoch timer, the flow
table of every port with lag, decay, staleness, insertion and invalidation,
the divider and drop rule, the per-queue shares, the fair-share loop with its
pass schedule, depth array and arithmetic, the share broadcast timing, and
every register and counter.

The table is modelled as if every descriptor wrote it at once. The interface
promises exactly that for descriptors two or three cycles apart, and states
that scrubbing never changes a verdict, so the model has no posted writes,
forwarding or scrubber of its own. Any departure of the pipeline from the
atomic table shows up as a wrong verdict.

How the bench checks
--------------------

The model steps once per ``clk`` cycle with the pin values of that cycle.
Every expected verdict carries its cycle, handle and drop bit, and the bench
compares ``vrdP_valid``, ``vrdP_handle`` and ``vrdP_drop`` in every cycle
after the first reset, so a missing, extra, late or wrong verdict fails at
once. Unknown values on ``vrdP_valid`` and ``reg_ack`` fail too, which keeps
the four-state run honest.

Register reads are checked against the model as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register kind
     - Check
   * - counters, ``EPOCH``
     - between the model's value at the request (counted at the verdict)
       and at the acknowledge (counted at the descriptor); exact once the
       traffic has stopped
   * - loop registers (base 0x5000)
     - equal to the model at the acknowledge, since the access is served
       in the gap after the pass it was issued in
   * - ``SCRUB_POSITION``
     - 8 bits, and moving under traffic
   * - all others
     - equal to the model at the request or at the acknowledge

The register host follows the protocol at its tightest: the next request
starts in the cycle after ``reg_ack``, with ``reg_req`` held high across.
Every ``reg_ack`` must answer exactly one request, and a write must return 0.

Where the interface leaves the landing cycle of a write free, the bench
makes it deterministic instead of weakening a check:

- loop registers are issued at least 90 cycles before the next pass start
  and must be acknowledged before it, so they land in the gap of the pass
  in progress and the next pass uses them;
- seeds and ``SAMPLE_PROBABILITY`` are written with every port idle;
- ``EPOCH_CYCLES`` is written at least 200 cycles before the next tick.

Two physical allowances are made. Verdicts due in the four cycles after
``rst_n`` asserts may still leave (if they do, they must be right), because
the reset reaches the verdict flops through the synchronizer. For the same
reason an acknowledge already on its way may still pulse in the mgmt cycle
in which ``mgmt_rst_n`` asserts, and in the next three.

Runs
----

Each run starts with both resets low and releases them. Runs that need epoch
ticks set ``EPOCH_CYCLES`` to 1,024. The figures are from Verilator on the
full RTL, each the best of three on a shared machine. The twelve runs
take 6.5 s together there, and all pass in both simulators.

.. list-table::
   :header-rows: 1
   :widths: 12 54 18 8 8

   * - Run
     - Covers
     - Review finding
     - Cycles
     - Seconds
   * - ``workload``
     - four ports at line rate with elephants and mice, depth lanes on
       every cycle, the loop running with nonzero gains and limits,
       register reads under traffic, exact counters at the end. Prints
       ``verdicts_per_kcycle`` (2,000), ``latency_cycles`` (18) and the
       drop rate after a drop against the overall rate, and checks that
       draws of 0xC000 or more follow each other one time in four
     - 4, 5
     - 14,800
     - 0.6
   * - ``forward``
     - unsampled misses with ``SAMPLE_PROBABILITY`` at 0; five flows of one
       set two cycles apart, four inserted and one finding the set full;
       one set's flows at spacings of 2, 3 and 4 cycles; a flow on both
       sides of a tick at spacings 2, 3 and 4; a fresh insert just before a
       tick and hit just after it; sampled and unsampled misses at one half;
       near twins, described below
     -
     - 9,600
     - 0.4
   * - ``aging``
     - a counter saturating at 2^24 - 1 in epoch 0; four flows filling a
       set, two kept alive and two left idle for exactly 24 epochs, then a
       stale tag missing and new flows taking the stale ways and finding the
       set full; the saturated flow back at lag 23, where one remaining byte
       decides the drop; line-rate traffic on two ports, one flow of the
       watched set at line rate on the third and an idle fourth port;
       ``SCRUB_POSITION`` read every four epochs; 16 pairs of neighbouring
       sets on every port, four flows left to go stale in the first set and
       four kept alive in the second, the live ones hit on a queue with
       share 1 after the scrubbers have passed the stale ones
     - 3, 4, 12, 14, 15
     - 32,700
     - 1.4
   * - ``sweep``
     - descriptors from r + 1 with the watched flow placed on a sampled draw
       at r + 256 (last bypass) or r + 257 (first table use); port
       ``STATUS`` before and after the sweep; register accesses during it;
       a second reset with traffic while ``rst_n`` is low and the first
       descriptors at r + 2 and r + 4
     - 13
     - 6,000
     - 0.2
   * - ``errors``
     - runs of back-to-back descriptors, errors that would have hit or
       inserted, queues at or above ``QUEUES_PER_PORT`` where the build has
       them, a descriptor that is both errors at once, random gaps with 15%
       early descriptors, exact error counters
     -
     - 14,100
     - 0.5
   * - ``registers``
     - reset values of the map, widths and lower limits, writes to read-only
       and unmapped addresses and to aliases of mapped ones, every active
       ``TARGET`` written with its own value and read back, unmapped
       inactive queues, counters under traffic
     -
     - 19,500
     - 0.5
   * - ``depth``
     - the share used from visit + 6 and the old one up to visit + 5 in both
       directions; a report used from d + 4; two and four lanes on one queue
       in one cycle; reports to inactive queues; both limits of the loop;
       ``LOOP_CYCLES`` at its minimum and above 16 bits; a disabled loop
       skipping its passes
     -
     - 12,200
     - 0.4
   * - ``seeds``
     - writes of 0 to every seed (read-back and drops unchanged), new
       seeds, the same seed written twice
     - 5, 6
     - 10,200
     - 0.4
   * - ``core_reset``
     - ``rst_n`` in mid-traffic with the loop running; ``rst_n`` at 24
       points of a read and of a write, covering both the kept acknowledge
       and the repeated access, each followed by an access in the first mgmt
       cycle after the release; a request raised while ``rst_n`` is low;
       ``rst_n`` while a loop-state write and a loop-state read wait for the
       gap
     - 2, 11, 13
     - 8,900
     - 0.3
   * - ``mgmt_reset``
     - ``mgmt_rst_n`` in mid-traffic; in the middle of a loop-state write,
       and at 12 points of seed writes and reads, each followed by an access
       in the first mgmt cycle after the release that must return its own
       data; the cut write resolved by read-back
     - 1
     - 5,800
     - 0.2
   * - ``random``
     - random gaps and early descriptors, random loop gains and targets,
       depth lanes, random register traffic (``+seed=N`` varies the test
       program)
     -
     - 18,100
     - 0.7
   * - ``scrub``
     - ``SCRUB_POSITION`` of every way during the sweep (0), also after a
       second reset; every pointer read back to back on idle ports until
       it has wrapped past 255, and under a line-rate flow that holds one
       set, each step bounded by the cycles between the reads; quotient
       edges; collisions of a scrubber with new flows in its own set,
       described below
     - 3
     - 33,200
     - 0.8

Near twins
----------

The set index and the tag never leave the port, so a hash that reads one
tuple bit wrongly shows only when two flows meet in one set with one tag.
Both CRCs start from zero, which makes the hash of A xor D the xor of the
hashes of A and D. By Gaussian elimination over GF(2) the bench finds, for
each of the 35 hash bits (8 of the set index, 27 of the tag), a tuple that
maps to that bit alone, and from these draws random differences D whose
hash is exactly one chosen bit.

A flow A is inserted on a queue with share 1, and its twin A xor D follows
2, 5 or 8 cycles later, so that it meets the forwarded word or the memory.
The model says the twin misses. A design whose hash bit reads a tuple bit of
D wrongly finds A's entry instead, and the hit is dropped with a
probability above 99.9%. Differences are drawn for each hash bit until they
cover all 104 tuple bits between them.

Scrubber collisions
-------------------

A scrubber only matters where it meets a descriptor on the same set, and
at random such meetings are rare. The ``scrub`` run arranges them. Way p
of port p is filled in every set but five, and the fill is left to go
stale. Just before it does, four blocker flows in four of those sets take
turns at line rate, each writing way p, so that way p has a read or a
write in every cycle and its scrubber stands still. An opener, a flow in
a blocker set that writes another way, then gives way p exactly one free
cycle. After a free cycle the scrubber has either read its set (its
pointer stays) or written it (its pointer moves on), so the bench reads
``SCRUB_POSITION`` after each opener until the pointer stays. At that
point the scrubber has read a stale word and must still write it.

A new flow is then inserted into that stale way, and the scrubber must
drop its write at the next free cycle. That cycle comes one to four slots
later from a second opener or, in alternate rounds, from a gap that moves
the stream by one cycle, so that it falls on either phase of the
scrubber's wait. A flow in the next set sits in stage 2 at the free cycle
of a third opener, so the scrubber must skip that set, and the pointer must
read two sets further on. Both flows come back later on a queue with
share 1, where a hit is dropped with a probability above 99.5% and a lost
entry gives drop 0. Each port does this six times.

Quotient edges
--------------

The draw of each descriptor is known to the model, so the bench can size
a hit to land the quotient on it. A fresh flow is inserted with 16,383
bytes on a queue with share 16,383, and its next packet is given the
length that makes the quotient equal the coming draw, taking only draws
whose last radix-4 digit is 0 or 1. The drop is then decided by the
lowest quotient bits, and an error of one or two in them flips it.

Mutants
-------

The top's sign-off mutation run draws 30 mutants over all modules and 20
in control logic. On the current bench it catches 27 of 30 and 20 of 20 (the
bars are 26 and 14). Two survivors of the first draw got better tests: a
scrubber writing the set after the stale one (``aging`` now checks that
live neighbours of stale sets keep hitting) and a target register that never
loads (``registers`` now writes and reads back every target). Three survive
because nothing they change reaches a pin:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no pin shows it
   * - ``afd_port_lookup.sv``: reset value of ``s3_select`` bit 3
     - one cycle of a stage-4 candidate with its valid low after each reset;
       the verdict's drop is qualified by its valid and counters count only
       valid verdicts
   * - ``afd_port_hash.sv``: a constant 1 XORed into tag bit 24 of port 0
     - stored and looked-up tags change alike, and tags are only compared for
       equality; the near-twin test catches a real mask error
   * - ``afd_fair_config.sv``: ``access_read`` stuck at 1 in the wait state
     - an extra ``cfg_ack`` the cycle after each access, when the top has
       stopped listening; the top never starts the next access that soon

These were seen active in a probed copy of the RTL and are reasoned, not
proved, to be invisible at the pins.

The port partition's sign-off draws its own 30 and 20 mutants from the
modules of ``afd_port`` and runs the same bench, with the partition where
it stands in the top. Before the ``scrub`` run it caught 21 of 30 and 12 of
20. With it the bench catches 24 of 30 and 20 of 20, so the draw over all
modules is still below its bar of 26. Most of the scrubber survivors sit in
logic that guards the same hazard twice. A descriptor that reads the set
before the scrubber does holds it in stages 2 to 5, and one that reads it
later is seen in stage 2 or by its posted write while the scrubber waits to
write. Either check alone cancels the write. Six survive:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no pin shows it
   * - ``afd_port_queues.sv``: bit 28 of a ``PACKETS`` increment stuck at 0
     - needs 2^28 packets of one queue, about 540 million cycles at line
       rate, far beyond any run
   * - ``afd_port.sv``: ``flight_held`` of way 0 stuck at 1
     - way 0 also skips the last descriptor's set while the port idles. A
       stale word left there reads as invalid to every lookup and would only
       show when its epoch wraps, 4,096 epochs (4.2 million cycles) later
   * - ``afd_port_scrub.sv``: the stage-2 term of the write enable stuck at 1
     - the scrubber may then write in the cycle after a descriptor has read
       the set. That descriptor's own write comes later and rewrites the
       way, or invalidates the same stale word
   * - ``afd_port_scrub.sv``: the posted-write term of ``conflict`` stuck at 0
       (way 0)
     - a descriptor that writes the set after the scrubber's read either
       held the set at the read or was in stage 2 after it, and both are
       still checked
   * - ``afd_port_scrub.sv``: bit 0 of the stage-3 set inverted in ``held``
       (way 0)
     - the scrubber may read a set whose descriptor is in stage 3. That
       descriptor's posted write (the new word or the invalidation of the
       same stale word) falls in the scrubber's wait and cancels it; a write
       dropped by a merge is cancelled by the merging descriptor in stage 2
   * - ``afd_port_lookup.sv``: ``s3_valid`` without reset
     - the top's reset synchronizer holds the partition in reset for at
       least two cycles, and the second reloads ``s3_valid`` from the
       stage-2 valid, which is reset; stage 4 is reset in both

Known weaknesses
----------------

- An entry that is neither written nor scrubbed reads as young again once
  its 12-bit epoch wraps, 4,096 epochs (4.2 million cycles at the shortest
  epoch) after its last update. Two mechanisms prevent that: the per-way
  scrubbers and the invalidation of a set's stale ways in every descriptor
  write. A stale way already behaves like an invalid one, so neither shows
  at the pins before the wrap, and no run of the bench's length reaches it.
  The runs exercise both paths, but a design without either would pass
  them.
- The same holds for an idle port's epoch: ``in_epoch`` is registered in
  every cycle, and only a run past the wrap would show a frozen copy.

Running
-------

The simulators read ``tb/afd_tb.f`` (``+incdir+tb`` and the files in order).
The clock gate is a kit cell, so the kit's sequential cells are given as a
library. With Verilator::

    verilator --binary --timing -f tb/afd_tb.f --top-module afd_tb \
        -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    obj_dir/Vafd_tb +test=workload +period_ns=0.84

The four-state run takes the same list and plusargs with the simulator
named in ``tools/``. Every run passes there too.

The test program is a class inside the bench module. Verilator then compiles
each task once, where it would otherwise inline every call into one
coroutine and take a quarter of an hour to build.
