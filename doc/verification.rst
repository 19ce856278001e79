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

The table is modelled as if every descriptor wrote it at once, so the model
has no posted writes, forwarding or scrubber of its own. The interface
promises exactly that for descriptors two or three cycles apart: every
posted write is made, a stale way behaves as an invalid one, and the set
ages keep a stale word from hitting again whatever the scrubbers have done
(interface document, sections "Set ages" and "Scrubbers"). The bench still
follows the reads and posted writes of each way, from the descriptors and
the model's table with the timing that the interface gives them, and
reports the longest stretch in which a way had no free cycle for its
scrubber; the ``busy_way`` bench below keeps one way busy for good on
purpose. The model also invalidates stale ways that a scrubber may already have
cleared, so the count can only run high. The partition bench steps the
scrubbers and the set ages and is the reference for them. Any departure of
the pipeline from the atomic table shows up as a wrong verdict.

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
full RTL on a shared machine; ``registers`` and ``core_reset`` are from the
sign-off bench run of run 023, the others each the best of three. The
twelve runs take about 6 s together there, and all pass in both
simulators.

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
       ``TARGET`` written with its own value and read back, one unmapped
       alias of every target written and every target read again, a
       ``LOOP_SHARE`` write after a full-scale depth report with
       ``LOOP_PREVIOUS`` read back, unmapped inactive queues, counters under
       traffic
     -
     - 25,900
     - 0.9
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
       gap; every ``TARGET`` written 12 cycles before a four-cycle ``rst_n``
       and read back as 0
     - 2, 11, 13
     - 22,000
     - 0.7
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
       described below. The scrubbed way is never busy for more than 43
       cycles in a row
     - 3
     - 31,100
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

A scrubber only matters where it meets a descriptor on the same set, and at
random such meetings are rare. The ``scrub`` run arranges them. Way p of
port p is filled in every set but five, and the fill is left to go stale.
Just before it does, four blocker flows in four of those sets take turns at
line rate, each writing way p, so that way p has a read or a write in every
cycle and its scrubber waits. An opener, a flow in a blocker set that writes
another way, then gives way p exactly one free cycle. Openers come often
enough that way p is never busy for 63 cycles in a row, which the bench's
busy-way guard asks for. After a free cycle the scrubber has either read its
set (its pointer stays) or written it (its pointer moves on), so the bench
reads ``SCRUB_POSITION`` after each opener until the pointer stays. At that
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

Port partition bench
--------------------

``afd_port_tb`` drives one ``afd_port`` alone, as the interface's section
"Port partition" specifies its pins, and is the bench of the partition's
sign-off. Its model (package ``afd_port_model_pkg``) takes the flow table,
hashes and verdict type of the top-level model, counts epochs without the
12-bit wrap, and steps the four scrubbers cycle by cycle in the free cycles
of their ways, so every ``SCRUB_POSITION`` read has one right value. It
also counts the period starts that each set has seen since its last
lookup, and fails where those set ages and the unwrapped ages would give
different verdicts. A word that the unwrapped age retires while its 12-bit
lag has come round again still stands in memory, in a dead set, so the
model counts it as invalidated by that descriptor's write. The bench drives
``in_epoch``, ``in_sample``, ``in_random`` and the share broadcast
directly.

From cycle 2 on the bench compares ``out_valid``, ``out_drop``,
``cfg_ack`` and ``cfg_rdata`` in every cycle, and ``out_handle`` with
``in_handle`` 14 cycles earlier, valid or not and through resets.
``cfg_rdata`` must be 0 in every cycle without an acknowledged read, and
every read must return its exact value: counters as of the cycle after the
request, the scrubber pointers, ``FAIR_SHARE`` and ``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 14 70 9 7

   * - Run
     - Covers
     - Cycles
     - Seconds
   * - ``workload``
     - one descriptor every two cycles with elephants and mice, a share pass
       every 256 cycles, epoch ticks and register reads under traffic; 500
       verdicts per 1,000 cycles at a latency of 14. Its activity gives the
       partition's power
     - 10,628
     - 0.12
   * - ``forward``
     - a full set, one flow at spacings of 2, 3 and 4 cycles, ticks at every
       phase, steps of 2 to 14 increments between two packets of a flow,
       single steps of 13, 23, 24 and 32 after a quiet stretch with the
       decayed counter probed at q - 1 and q and a flow sent on both sides
       of the step, in each way a stale insert followed two or three cycles
       later by a miss in its set that must leave the new word, near twins
       on all 35 hash bits, 240 quotient edges with the draw at q - 1, q and
       q + 1
     - 16,756
     - 0.14
   * - ``aging``
     - saturation, lag 23 against 24, stale tags that miss, stale inserts
       read before a scrubber reaches them, live words that keep hitting
       after the scrubbers pass, an idle port across epochs
     - 27,274
     - 0.18
   * - ``wrap``
     - the epoch at one increment every 16 cycles, with period starts both
       by single steps and by one step of 16. The scrubbers clear 96 stale
       flows under traffic and the four words of an idle port's last set.
       Then two flows of one way take turns at line rate for over 60,000
       cycles, and that way's ``SCRUB_POSITION`` must not move. Victims in
       that way of 246 sets reach the wrap of their epoch field with their
       sets dead: they miss, are invalidated or taken by a sampled insert,
       and hit again after the next start. One victim loses a start to its
       own lookup, and one set is named by a protocol error just before.
       Edge flows looked up from four cycles before a start to three after,
       in sets that have seen one or two starts, still hit at lag 23
     - 82,726
     - 0.57
   * - ``sweep``
     - descriptors from R, the bypass and table boundary at R + 255 and
       R + 256, ``STATUS`` and the pointers read in every cycle around
       R + 256, resets of one and two cycles, no table content surviving a
       reset
     - 2,329
     - 0.02
   * - ``errors``
     - descriptors in consecutive cycles, errors that would have hit, all
       16 queues, lengths 0 and 16,383
     - 4,703
     - 0.04
   * - ``registers``
     - the whole map and its aliases, writes that return 0 and change
       nothing, 40 requests in consecutive cycles under traffic
     - 2,739
     - 0.03
   * - ``reset``
     - 24 resets of one to four cycles in mid-traffic, requests from A - 2
       to R + 1, broadcasts and descriptors in the cycles around each
       release
     - 12,654
     - 0.10
   * - ``shares``
     - a broadcast used from the next cycle in both directions,
       ``FAIR_SHARE`` read in the cycles around it, a broadcast every cycle
     - 4,568
     - 0.04
   * - ``random`` (seeds 1 and 2)
     - random gaps, early descriptors, share passes and register traffic
     - 12,429
     - 0.13, 0.12
   * - ``scrub``
     - pointers that wrap while idle and skip a held set, collision rounds
       on all four ways, a table read in the scrubber's check cycle. Then
       flows of sets 10 and 20 write way 0 in every write cycle while 32 new
       flows are inserted and hit, K takes 20 updates of 16,000 bytes,
       unsampled misses invalidate 19 stale words and Y merges three times.
       With the epoch standing still, K, Y, F and G are then probed at q - 1
       and q. Ways 0 and 1 are busy together, and in each way a flow takes
       the only free way of a set, which the set's next flow must find
       taken. The pointer of a busy way must not move between reads
     - 18,993
     - 0.08

The runs take 1.4 s together in Verilator. Release 1.1's sign-off run of
the partition (run 024) gives coverage of 98.6 % of lines and 97.1 % of
branches. Of the four points left, one is the queue-error count, which 16
queues cannot reach, one is a ``default`` arm of the scrubber's phase, and
two are the conflict arm named under "Known weaknesses".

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
   * - ``afd_port_hash.sv``: bit 25 of a tag-hash mask inverted in port 0,
       so one tag bit takes tuple bit 25 in or out
     - stored and looked-up tags change alike, and tags are only compared for
       equality; the near-twin test catches a real mask error
   * - ``afd_fair_config.sv``: ``access_read`` stuck at 1 in the wait state
     - an extra ``cfg_ack`` the cycle after each access, when the top has
       stopped listening; the top never starts the next access that soon

These were seen active in a probed copy of the RTL and are reasoned, not
proved, to be invisible at the pins.

The port partition's sign-off draws its own 30 and 20 mutants from the
modules of ``afd_port``, and since run 021 it runs the partition's own bench
(section "Port partition bench"). The top-level bench, with the partition
where it stands, caught 24 of 30 and 20 of 20 there. The partition bench
catches 27 of 30 and 20 of 20 (bars 26 and 14, run 032). Its one-cycle
resets catch a lost reset of ``s3_valid``, its exact ``SCRUB_POSITION``
checks catch a wrong set compare in the scrubber's hold, ``forward`` sends
a stale insert followed two or three cycles later by another descriptor of
that set in every way, and the victims of ``wrap``, one in every free set,
catch every mutant drawn in ``afd_port_age.sv`` (ten in run 032's draw),
since each such mutant acts on single sets. The three mutants below
survive run 032's draw; run 031's draw of the same RTL set the third aside
by the sign-off command's rule and drew another in its place:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no pin shows it
   * - ``afd_port_queues.sv``: bit 28 of a ``PACKETS`` increment stuck at 0
     - needs 2^28 verdicts of one queue, about 537 million cycles at line
       rate, and the counter cannot be preset
   * - ``afd_port_scrub.sv``: ``~stage2_on_set`` stuck at 1 in the write
       enable
     - the scrubber then invalidates the stale word in the cycle after a
       descriptor read it. That descriptor's own write, two or three cycles
       later, stores its new word in that way or writes the same word
       invalid, and lookups in between see the forwarded word. The pointer
       moves at the end of the same cycle in both cases
   * - ``afd_port_scrub.sv``: the posted-write term of ``conflict`` stuck
       at 0
     - a descriptor that read the set before the scrubber is covered by the
       skip rule unless its write has already landed, and one that reads it
       later is caught by the stage-2 term, so this term never cancels a
       write alone

These are reasoned from the interface and the probed runs, not proved.

The fair-share partition is tested where it stands, by the top-level bench.
Its draw caught 26 of 30 and 18 of 20 (bars 26 and 14), and every survivor
that a pin can show then got a better test. The bench now catches 29 of 30
and 20 of 20. The target mutants each sit in the copy of the target write
for one queue (25, 50, 44 and 36 in this draw), so the new checks cover
every queue.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Check
   * - ``afd_rf_64x64.sv``: bit 20 of the loop-state write mask stuck at 1
     - a ``LOOP_SHARE`` write then clears bit 0 of the previous depth.
       ``registers`` reports a depth with every bit set on one queue of
       each port, lets a visit store it, and in the gap after that pass
       writes ``LOOP_SHARE`` and reads ``LOOP_PREVIOUS`` back
   * - ``afd_fair_config.sv``: ``queue_mapped`` stuck at 1 in the target
       write
     - a write to an unmapped alias of a target (0x140 + g, 0x180 + g or
       0x1C0 + g) lands in ``TARGET[g]``. ``registers`` writes one alias
       of every target and then reads every target again
   * - ``afd_fair_config.sv``: ``serve && pending_write`` inverted in the
       target write, alone and with the group compare
     - the target takes the data of every access to its address other than
       a served write, reads included, and the data of the last access
       once ``rst_n`` ends. ``registers`` reads every target a second time,
       and ``core_reset`` writes every target just before a four-cycle
       ``rst_n`` and reads it as 0 after the release
   * - ``afd_fair_config.sv``: ``serve`` stuck at 1 in the target write
     - a target write lands when it arrives rather than in the gap, and
       lands again from the last access once ``rst_n`` ends. The
       ``core_reset`` check above catches it
   * - ``afd_fair_datapath.sv``: bit 0 of ``valid`` stuck at 0 in ``busy``
     - no pin shows it. The gap then opens one cycle early only when stage
       0 alone holds a visit, which is the cycle after the first visit of
       a pass. A pass visits its 4 x ``QUEUES_PER_PORT`` queues in
       consecutive cycles, so the second visit is being issued in that
       cycle and keeps the gap closed. A model check of the partition from
       reset, with the register file's read data left free, proves that a
       visit is being issued whenever stage 0 alone holds one. That
       property check was run once outside the repository, with a
       counter-property that fails as a guard against a vacuous proof, and
       is not kept. In run 025 the sign-off command proved this mutant
       equivalent itself and drew another in its place, so that run's
       draw of the partition caught 30 of 30 and 20 of 20

Release 1.2
-----------

Release 1.2 puts registers behind clock gates and changes no value at the
pins, so it is judged on the same locked benches. Gating adds two kinds of
mutant that no output can show: an enable held high only opens a gate more
often, and a gate's test enable held low only matters in shift. The mutants
check proves such mutants equivalent and draws others in their place, as
long as its prover can model the design.

``afd_fair``'s draw falls on the latest-depth array, whose entries are now
loaded in groups behind their own gates. The locked bench does not report
and read back the depth of every queue, and caught 23 of 30. A bench of its
own, ``depth_tb`` (``tests/depth/depth_tb.sv``, one run ``+test=lanes``,
16,958 cycles), drives ``afd_top`` and:

- reads ``DEPTH[g]`` of all 64 queues after reset and expects 0;
- has each lane be the highest valid lane on every queue once, then two to
  four lanes report one queue in a cycle with lower lanes sending other
  depths, and then values that set and clear every bit, reading all 64
  registers back after each phase;
- asserts ``rst_n`` again while all four lanes report, and expects every
  ``DEPTH[g]`` to read 0.

It was seen failing on three faulty copies of ``afd_fair_depth.sv``: a
queue resetting to 0x80, lane 2 ignored for four queues, and the lowest
lane winning. With it the draw catches 28 of 30 and 20 of 20 (run 029); on
the locked bench alone, which is what a release run counts, 26 of 30 and
19 of 20. Two survive:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no pin shows it
   * - ``afd_fair_depth.sv``: the reset stuck at 1 in one entry's reset
       arm
     - the entry can then take a lane's report at the array's first reset
       edge only; the top's reset synchronizer holds the reset for at least
       two more edges and the top drops reports from the reset on, so the
       next edge clears it. Proved on the synchronizer, the depth
       registers and the partition's reset flop, outside the repository.
   * - ``afd_fair_datapath.sv``: ``valid[0]`` stuck at 0 in ``busy``
     - stage 0 alone holds a visit only while the next visit is being
       issued, which keeps the gate open anyway (proved outside the
       repository on release 1.2's RTL).

``afd_port``'s draw catches 27 of 30 and 19 of 20 (run 029). Its survivors
are bit 28 of a packet counter, which no short run reaches, two scrubber
terms that release 1.1 also left, and, in the control draw, a read request
held in an SRAM's enable, which only adds reads that nothing uses.
``afd_top``'s draw catches 27 of 30 and 18 of 20 with every bench (CI at ``290f355``), and
27 of 30 and 16 of 20 by the locked bench alone, which binds at a release (run 031). Its
survivors in the set ages are described with ``ages_tb`` below. One survivor of its control
draw lies in release 1.2's new code: ``below[2]`` of ``u_port1``'s divider
held at 1 where it clears ``above``. In the mutated netlist that term
compares bits [3:2] of its stage's draw register, which only the seventh
digit's stage keeps, so the index counts from the last stage and the fault
cuts the seventh digit's ``above`` term (read from the netlist, not run on
a faulty copy). It changes the drop bit only when the draw and the
quotient agree in their top twelve bits, the draw's seventh digit is the
larger and its eighth the smaller, about one candidate in 30,000, and no
run reaches that case on port 1.

A further bench, ``divider_tb`` (``tests/divider/divider_tb.sv``, one run,
14,080 cycles), drives ``afd_top`` with eight flows a port against six
loop shares and checks every verdict against the model. It counts the
verdicts whose draw meets the quotient in its top two digits and passes it
at the third with a later digit the other way, and fails below 20 a port
(run 030: 67 to 92). It was seen failing on three faulty copies of
``afd_port_divider.sv`` (the third digit's ``above`` term cut in every
port and in port 1 alone, and the fifth digit's). It counts for the
sign-off draw but does not catch the survivor, which stays open. The test
it calls for steers each packet's length from the predicted draw and the
flow's counter so that the quotient falls where the seventh digit decides,
and was not written.

``busy_way_tb`` (``tests/busy_way/busy_way_tb.sv``, runs ``insert`` and
``update``, about 4,400 cycles each) keeps way 0 of port 0 busy in every
cycle with two flows of sets 10 and 20 that take turns from cycle
r + 4,110, far past the 63 busy cycles after which release 1.2's
scrubber took a write, and checks
every verdict against the model. ``insert`` puts a sampled flow of set 30
in the slots of t + 64 and t + 72 with a loop share of 0, so its second
packet must hit and drop. ``update`` sizes a later packet of one flow, from
the model's counter and drop draw, so that it drops at the full count and
not at a count 1,000 bytes lower. Both failed on release 1.2, whose
scrubbers took a write cycle of a busy way and lost that write
(``runs/excerpts/031_busy_way_fail.txt``), and both pass on release 1.3.
They are extra benches of ``afd_top_lp``, so they run under its coverage
and mutant checks.

``ages_tb`` (``tests/ages/ages_tb.sv``) checks the set ages at the pins of
every port, every verdict against the model, on a queue with a loop share
of 0 where a hit always drops and every miss is inserted. ``group`` (1,472
cycles) has four flows whose sets lie in one group of 16 take turns, with a
flow of another group between rounds, and no period start. ``period``
(2,110,196 cycles, about 32 s) sets EPOCH_CYCLES to its minimum of 1,024
and runs to epoch 2,057, past the period starts at 1,024 and 2,048. A flow
of group 7 is looked up every 8 epochs and around both starts, each lookup
followed by a protocol error that names another set, and must always hit.
Four flows a port are first looked up from four cycles before to three
after each start and must hit 40 cycles later, and one flow, looked up
before the first start and after the second, must miss and then hit. The
model counts epochs modulo 4,096, which decides every verdict below a wrap
as the set ages do. It was written for four survivors of run 031's first
top-level draw, all in the set ages. It fails on hand-made copies of the
RTL with the period start's condition inverted in ``u_port1``,
``period_bit_q`` held at 0 in ``u_port3`` and ``s3_touch`` inverted in group
7 of ``u_port2`` (``runs/excerpts/031_ages_bench.txt``), and the draw that
runs every bench (CI at ``290f355``) catches the last two. Two survive:

- ``reset || touched`` held at 1 in ``u_port1`` keeps every set from dying,
  which changes a verdict only after an epoch wrap, at least 4,194,304
  cycles at the top. The partition bench's ``wrap`` fails on the same
  fault (a copy whose dead flag never sets, 253 errors).
- The period start's condition inverted in ``u_port1``: the draw's mutant
  acts on one set's dead flag, where the hand-made copy inverted it for
  every flag. That set then dies after one start and one lookup of another
  set of its group. Catching it takes every set looked up shortly before a
  start and again after it, with another set of its group first. Such a
  sweep of all 256 sets was written, but its compilation in the simulator
  had not finished after ten minutes, and it was not kept. This survivor
  stays open.

Register table
--------------

The model imports the design's package (``rtl/afd_pkg.sv``), so it takes
the register map, the reset values, the lower bounds of ``EPOCH_CYCLES``
and ``LOOP_CYCLES``, the hash and LFSR polynomials and the stale lag from
the same constants as the RTL. A wrong constant there changes the design
and the model alike, and no comparison with the model can show it: the
locked bench passes with the reset seed of port 1's sample LFSR at
0x2468ACE0 instead of 0x2468ACE1.

``register_table_tb`` (``tests/register_table/register_table_tb.sv``, one
run ``+test=reset``, 20,467 cycles) keeps the register tables of the
interface document (section "Registers") apart from the package: every
address and value is a literal in the bench, and only ``QUEUES_PER_PORT``
comes from the package (the ID's low byte and the number of queues read).
After both resets, with no descriptor or depth report sent, it reads at the
register port and compares all 32 bits of:

- every top register (``EPOCH`` before the first tick), the eight seeds
  among them;
- ``PROTOCOL_ERRORS``, ``QUEUE_ERRORS`` and every ``FAIR_SHARE``,
  ``PACKETS`` and ``DROPS`` of each port;
- every scalar register of ``afd_fair`` and its ``TARGET``, ``DEPTH``,
  ``LOOP_SHARE`` and ``LOOP_PREVIOUS`` of every active queue. Of
  ``STATUS`` it compares bits 15:0, since its pass count runs;
- unmapped addresses in each block and outside them, which read 0;
- ``EPOCH_CYCLES`` after writes of 5, 1,023 and 1,025, and ``LOOP_CYCLES``
  after writes of 3, 127 and 129.

That is 537 reads. The ports' ``STATUS`` and ``SCRUB_POSITION`` are left
out, since the sweep ends and the scrubbers move while the reads run; the
model checks them in ``sweep`` and ``aging``. The bench also fails on a
verdict, since none may leave, and on a ``reg_ack`` that is unknown, that
answers no request or that does not come within 2,000 cycles.

It is an extra bench of ``afd_top_lp``, so it runs under the coverage and
mutant checks but not at a release. Run 033 ran it on hand-made copies of
the package (``runs/033_register_table.rst``). It fails on that seed, on
bit 0 of port 2's drop seed, on ``SAMPLE_SEED`` moved to 0x005, on bit 0 of
the share reset value, on the ID's version 0x03 and on ``EPOCH_CYCLES``'
and ``LOOP_CYCLES``' lower bounds raised by one, and it passes on the
design. The locked bench passes on four of those copies, the two seeds and
the two lower bounds; it was not run on the other three.

Known weaknesses
----------------

- No top-level run reaches an epoch wrap, which takes at least 4,194,304
  cycles at the top. ``ages_tb`` reaches two age-period starts, but a dead
  set whose words' 12-bit lag has wrapped, and the invalidation of such
  words, are shown only by the partition bench's ``wrap`` run.
- An age period of 256 or 512 epochs would behave as one of 1,024 under
  every legal ``in_epoch``, so no test can tell those periods apart. Only
  the bounds on a word's age differ, and all three keep them.
- Three constants of the design's package have no check apart from the
  model, which shares them. Copies with one bit changed in each pass every
  top-level bench, the extra ones included (run 033): the sample LFSR's
  polynomial (0x00400005 for 0x00400007), the drop LFSR's (0x46000003 for
  0x46000001) and the stale lag (25 epochs for 24). A test of each would
  compare draws or a staleness edge at the pins with values worked out
  outside the package, and none was written. Of the hash polynomials, a
  changed tag CRC stops ``forward`` and ``scrub``, which find no tuple for
  a hash bit, and a changed set CRC stops ``busy_way``, whose flows name
  their sets as literals.
- The ``if (conflict)`` arm of the scrubber's check cycle is never taken in
  any run. The partition model counts the cancelled scrubber writes in
  ``scrub``, and the RTL's pointer matches each of them, so those writes are
  cancelled by the hold or stage-2 terms before the conflict check is
  reached.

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
