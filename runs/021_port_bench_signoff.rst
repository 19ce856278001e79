021: the port partition's own bench, and both partitions signed off
===================================================================

The port partition had been judged by the top-level bench with the
partition where it stands. Its mutation draw over the modules of
``afd_port`` caught 24 of 30 there, below the bar of 26, and the verification
notes reasoned the six survivors invisible at the top's pins. Three of them
were only invisible at the top: a scrubber that skips the idle port's last
set shows only after an epoch wrap, which the top's epoch timer reaches in
4.2 million cycles at the earliest; a lost reset of ``s3_valid`` shows only
under a one-cycle reset, which the top's synchronizer never gives; and a
wrong set compare in the scrubber's hold shows only in the exact scrubber
pointer.

The partition's interface was written down pin by pin first (interface,
section "Port partition"). It allows ``in_epoch`` to advance in every
cycle, since a scrubber pass over 256 sets takes at most 1,280 cycles, and
one cycle of ``rst_n`` low. A bench of the partition's own, ``afd_port_tb``,
was then written from that section by an author other than the RTL's, and
is now the bench of ``designs/afd_port.json``. Its ``wrap`` run passes 4,096
epochs in about 12,000 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-level bench (run 016)
     - Partition bench
   * - Mutants over all modules
     - 24 of 30 (80 %)
     - 27 of 30 (90 %)
   * - Control mutants
     - 20 of 20
     - 20 of 20
   * - Lines / branches covered
     - as the top's bench
     - 98.5 % / 97.0 %
   * - Bench time, all runs (Verilator)
     - 6.5 s
     - under 1 s
   * - Partition power in the workload (mW)
     - 35.38 (four ports at line rate)
     - 36.18 (one descriptor every two cycles)

The survivors are a bit of a 32-bit packet counter, which needs 2^28
verdicts of one queue, and two scrubber conflict terms that each duplicate
another check (verification notes, section "Mutants").

Writing the interface section also showed a weakness that the plan had
ruled out: a scrubber stalls while every table write of its port lands in
its own way, and a stale word of that way in another set then hits again
once the stall has lasted 4,096 epochs. A bench run outside the epoch rule
returned such a word as a hit with drop 1. The plan and the verification
notes now list it; the RTL stays frozen.

Whole sign-off runs with ``--record`` on the layouts of commit ``71a4d00``
(the routed partitions are byte-identical to those of run 016):

.. code-block:: text

   SIGNOFF PASS afd_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afd_fair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The full item lists are in ``runs/excerpts/021_afd_port_signoff.txt`` and
``runs/excerpts/021_afd_fair_signoff.txt``. Setup at SS is +29.3 ps and
+40.9 ps, hold at FF +8.3 ps and +13.3 ps, IR drop 0.45 % and 0.43 %.
