Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases
through it and reported faults they could show. A second review of the plan
followed with six more cases. Each row gives the failing case, its severity,
the fix now in the plan or the interface document, and the test or run that
covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - ``mgmt_rst_n`` pulses while a loop-state write waits for the gap. The
       core finishes the write later and raises the acknowledge, which the
       management side takes for its next access, so that access is lost.
     - high
     - The core acknowledges only while the request is still high. A busy
       level goes back with the acknowledge, and the management side
       raises a request only while it sees both low.
     - ``mgmt_reset``: mgmt_rst_n in the middle of a loop-state write, then
       an access in the first cycle after the release
   * - 2
     - ``rst_n`` asserts while the core holds the acknowledge of a read. The
       acknowledge clears, ``reg_ack`` pulses with 0, and the read is served
       again after the reset and acknowledged to the next request.
     - high
     - The acknowledge level and its read data are cleared by ``rst_n`` only
       while the synchronized request is low.
     - ``core_reset``: rst_n in the acknowledge window of a read, then a
       second access at once
   * - 3
     - A sampled insert picks stale way 2. The scrubber reads the set
       between the descriptor's read and write and writes the way invalid
       after the descriptor's write, so the new entry is lost.
     - high
     - The scrubber skips a set held by a descriptor in stages 2 to 5, and
       drops its write if a descriptor reads or writes the set in between.
     - ``aging``: inserts and a hit at lag 23 across a tick against the
       scrubber, checked by the model; ``scrub``: a new flow in a stale way
       that the scrubber has read and must still write
   * - 4
     - At line rate every SRAM edge is taken, so the scrubber never runs,
       and an idle flow's 8-bit epoch wraps to lag 0 with its old count.
     - high
     - 12-bit epoch and 27-bit tag, one scrubber per way in that SRAM's
       idle cycles, a hash-chosen start way, posted writes dropped when the
       next descriptor writes the merged word.
     - ``workload`` and ``aging``: an idle flow left over 24 epochs comes
       back as a miss; SCRUB_POSITION is read back
   * - 5
     - One LFSR step per descriptor makes successive 16-bit draws share 15
       bits, so a drop at probability 0.25 is followed by another at 0.5.
     - medium
     - Leap-forward networks advance each LFSR 16 steps per descriptor, and
       the sample and drop LFSRs use different polynomials.
     - ``workload``: drop rate after a drop against the unconditional rate;
       the model matches every draw
   * - 6
     - A seed write of 0 stops an LFSR at zero, so the drop draw is always
       0 and a flow at four times its share is never dropped.
     - medium
     - Seed writes of 0 are ignored.
     - ``seeds``: a write of 0 to every seed, read-back and drops unchanged
   * - 7
     - ``scan_en`` registered at its pin becomes a scan flop and shifts a 0
       into its own enable in the second shift cycle.
     - medium
     - Clocks, resets and scan ports are exempt from the pin-register rule;
       ``scan_en`` drives a buffer tree.
     - the scan shift simulation through every chain
   * - 8
     - The east column, the north row and the mirrored south row lie off
       the M5 and M6 grids, and the M6 strap pairs cover reserved tracks.
     - medium
     - Outlines and origins in steps of the pitches, strap pairs on a
       5.376 um pitch, reserved tracks defined in one file for both levels.
     - the floorplan check in CI; the top's first global route
   * - 9
     - The SRAM rows at the north and south edges draw about 4 W/mm2, and a
       bump there uses up the top's 2.5% IR share.
     - medium
     - A denser M8 and M9 mesh over those rows.
     - the first ``ir`` check of the top with the macro powers and the bump
       feed points

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 10
     - Port budgets taken from the ``clk`` pin leave a verdict register
       clocked at 450 ps no time to meet its 420 ps output delay, and give
       every input 450 ps of hold to repair.
     - high
     - Every level's port delays count from the mean clock arrival at its
       registers (``at_mean_arrival``). That latency is stated in the
       integration notes as binding on the neighbouring blocks.
     - sign-off ``sdc`` and ``clocks`` checks; the integration notes
   * - 11
     - A loop-state read waits for the gap when ``rst_n`` asserts. Busy
       stays high while the request is high, the access is lost, and the
       register port hangs.
     - high
     - ``rst_n`` always clears busy and the access in flight; only a raised
       acknowledge and its data survive. After the reset a request that is
       high without an acknowledge is started.
     - ``core_reset``: rst_n during a loop-state read that waits for the gap
   * - 12
     - A flow at line rate keeps its set in stages 2 to 5, so the scrubber
       skips the set for ever and a dead entry in another way of that set
       wraps to lag 0 after 4,096 epochs.
     - high
     - Every descriptor that touches the table also writes invalid to the
       other ways of its set that are stale, in its write cycle.
     - ``aging``: an idle flow in the set of a line-rate flow comes back as
       a miss; the partition bench's ``wrap``: stale flows still miss after
       4,096 epochs, also in a way that every write of the port lands in
       (row 16)
   * - 13
     - The reset synchronizer's output falls asynchronously into
       synchronous logic, on paths that timing does not check.
     - medium
     - ``afd_reset_sync`` follows its two cleared flops with two plain
       flops, so the reset asserts and releases on a clock edge and every
       reset path is timed.
     - sign-off ``crossings`` and ``slack``; ``core_reset``
   * - 14
     - The scrubbers learn the epoch only from the descriptor, so on an
       idle port the epoch freezes and nothing becomes stale.
     - high
     - ``in_epoch`` is valid in every cycle, and the port partition
       registers it without an enable.
     - ``aging``: an idle port across more than 24 epochs, then the old flow
       returns as a miss; the partition bench's ``wrap``: an idle port's
       last set is scrubbed before its epoch wraps
   * - 15
     - A matching tag in a stale way either hits or misses depending on
       whether the scrubber reached it, so verdicts depend on the scrubber.
     - medium
     - A hit needs a valid way, an equal tag and a lag below 24. A stale
       way is treated exactly as an invalid one.
     - ``aging``: a stale tag never hits; the model has no scrubber

Release 1.1 review
------------------

Release 1.1 changed how the port partition keeps a stale word from hitting
again under a way that is busy in every cycle (row 16). That change was read
before its RTL by a reviewer who had no part in it, and rows 17 to 25 are
that reader's findings. The fix that stands today is the set ages of
release 1.3 (row 31, interface document, section "Set ages"), and each row
gives what holds for it now. Partition bench runs are marked as such.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 16
     - Two flows of one way take turns at line rate, so every write cycle
       of the port writes that way and its scrubber stops. A stale word of
       that way in a set that the traffic leaves alone hits again with a
       dead flow's count once its epoch field comes round.
     - high
     - Each set has an age in registers. A set that no descriptor has
       looked up for two periods of 1,024 epochs reads as stale, whatever
       its epoch fields give, and no scrubber is needed for it.
     - partition bench ``wrap``: a way kept busy for over 60,000 cycles,
       with a victim in that way of each of 246 untouched sets, which
       misses after the wrap and hits again after the next period start;
       top-level ``ages_tb``: flows across two period starts on every port
   * - 17
     - Verdicts that depend on the scrubbers would need a scrubber in the
       top-level model, which has none.
     - high
     - No scrubber uses a cycle that carries a posted write, so no verdict
       depends on the scrubbers, and the top-level model needs none. The
       partition model steps the scrubbers to check ``SCRUB_POSITION``.
     - every partition run; the top-level ``busy_way`` runs
   * - 18
     - The partition bench stepped ``in_epoch`` once a cycle, which the
       partition's epoch rule forbids.
     - medium
     - The bench's epoch monitor holds every run to the window rule, and
       the wrap runs at one increment per 16 cycles.
     - epoch monitor in every partition run, seen to fail on a step of 33
       and on two steps of 20 in 103 cycles
   * - 19
     - A bound on the time between two visits of a set cannot rest on a
       scrubber that a busy way stops.
     - medium
     - The bound rests on the set ages: a set that is not dead holds only
       words less than 3,096 increments old, so their 12-bit lag is exact.
     - partition bench ``wrap``: its victims, and its edge flows looked up
       from four cycles before a period start to three after
   * - 20
     - Whether a descriptor invalidates a stale word depends on whether the
       scrubber cleared it first.
     - medium
     - The interface says so; only that descriptor's write mask changes,
       never a verdict. The partition model keeps stale and invalid words
       apart and steps the scrubbers exactly.
     - partition bench ``scrub`` and ``wrap`` (``SCRUB_POSITION`` against
       the model)
   * - 21
     - A scrubber's turn could be read two ways around a cancelled write.
     - low
     - A turn is a free cycle of its read or write phase; a cancelled write
       moves the pointer at the end of the free cycle that would have
       carried it.
     - partition bench ``scrub``
   * - 22
     - The documents gave no reason why a merged word is always written.
     - low
     - The merge drops the new word only when the next descriptor writes
       the merged one, and no scrubber takes that write.
     - partition bench ``scrub``: a scrubber beside a merge
   * - 23
     - A step of up to 32 can make an entry first stale at 55 increments
       after its last write.
     - low
     - No bound uses the scrubbers any more, and a step of 32 is far below
       an age period of 1,024, so every period start is seen once.
     - partition bench ``forward``: single steps of 13 to 32 after a quiet
       stretch; ``wrap``: three period starts reached by a step of 16
   * - 24
     - The verification notes listed no run for a way that is never free.
     - low
     - The partition bench keeps a way busy far past 63 cycles and checks
       that every write is kept and ``SCRUB_POSITION`` waits.
     - partition bench ``scrub`` and ``wrap``
   * - 25
     - Passages on the scrubber's idle cycles and on epoch steps did not
       match the partition's rules.
     - low
     - Text fixed.
     - none (documents)

Release 1.2 review
------------------

Release 1.2 puts registers that load rarely, and the register file's two
clocks, behind clock gates (plan, section "Power"). The power section and
the gating RTL were read by a reviewer who had no part in them, hunting
faults at limits and mode changes: scan shift and its transitions, the
gating checks, hold into gated banks, reset and the sweep, insertion and
skew, the macro clocks and the register port's crossing. Rows 26 to 30 are
that reader's findings; the areas where no fault could be shown are listed
after the table.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 26
     - With the register file's clocks behind their gates, no macro clock
       pin of ``afd_fair`` sits on ``clk``, and the clock-tree stage stops
       on "no macro clock pin on clk", so no layout of release 1.2 builds
       from the checkout. Widening the detach step to every clock net would
       reattach the pins to an ungated leaf copy and silently drop both
       gates, about 3.3 mW.
     - high
     - The clock-tree step leaves a macro clock pin that a clock gate drives
       on its gate, stops on any macro clock pin that is neither on
       ``clk`` nor gated, and reports the latency of every macro clock pin
       by query.
     - ``afd_fair``'s clock-tree log ("0 macro clock pins detached, 2
       behind clock gates") in run 029's clean build, and the partition's
       power check
   * - 27
     - Three port gates take their enable straight from partition pins
       (``in_valid``, ``cfg_req``, ``fs_valid``), while the plan said every
       enable comes from a register. The gate's clock arrives about 105 ps
       ahead of the registers, which takes that much from the pin's input
       budget.
     - low
     - The plan names the pin-fed gates and the budget that they leave.
     - partition sign-off timing (gating setup at SS, hold at FF) in run
       029
   * - 28
     - Some enables come from registers behind other gates through long
       logic (the divider's first gate, a 24-bit compare; ``afd_fair``'s
       settings and target gates, whose 64 entry gates are themselves
       clocked through a gate).
     - low
     - The plan states it; the gating checks time these paths like any
       other.
     - partition sign-off timing in run 029
   * - 29
     - The plan said the enable settles before the falling edge opens the
       gate's latch. The ICGx1 latch is open while the clock is low and the
       check is to the rising edge, so a later enable is legal.
     - low
     - Text fixed.
     - none (documents)
   * - 30
     - Gated banks without a reset keep their values through a reset (the
       pipeline data banks, ``afd_fair``'s broadcast queue and share),
       where release 1.1's followed the datapath and read 0 a few cycles
       after reset. Every such bank is qualified by a valid that the reset
       clears, so no pin changes.
     - low
     - The plan says that only banks with a reset value take it through the
       gate.
     - ``xprop`` four-state reset run and the benches' reset runs in run 029

Where no fault could be shown: every gate's test enable is ``scan_en``,
which opens it in shift whatever its enable, and the gate latches its test
enable too, so a ``scan_en`` edge cannot glitch a gated clock; hold into
gated banks meets at FF with hold buffers at about 6 % of cell area in both
partitions; every bank with a reset value has the reset in its enable, and
the reset window, the sweep and the register file's initialization keep
release 1.1's cycles; an edge of the register file's clocks with its enable
low changes nothing in its model, and its read data hold. Flat insertion
and skew were estimated before the top was rebuilt, at about 525 ps and
86 ps against 595 ps and 100 ps; run 029 measures them.

Release 1.3 review
------------------

Release 1.3 removes the scrubbers' use of busy cycles and adds the set
ages (plan, section "Set ages"). Row 31 is the failing case that called for
it, shown against release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 31
     - A scrubber that had waited 63 busy cycles took the next cycle with a
       posted write to its way, and the table dropped that way's part of
       the write for good. With flows of sets 10 and 20 taking turns on way
       0 of port 0, a sampled flow of set 30 that came in the slot of
       t + 64 was not inserted and missed again at t + 72; an update of one
       of two such flows was lost, so its counter stayed 1,000 bytes short
       and a packet sized to drop at the full count did not.
     - high
     - Scrubbers use free cycles only, and every posted write is made. The
       set ages keep a stale word from hitting again under any traffic.
     - top-level ``busy_way`` runs ``insert`` and ``update`` (each fails on
       release 1.2); partition bench ``scrub``: inserts, updates,
       invalidations and merges on a way written in every write cycle, each
       of which fails on release 1.2

