033: the register tables held apart from the design's package
=============================================================

The reference model imports the design's package, ``rtl/afd_pkg.sv``, and
takes the register map, reset values, lower bounds, polynomials and stale
lag from the same constants as the RTL. A copy of the design with port 1's
sample seed at 0x2468ACE0 instead of 0x2468ACE1 (line 43 of the package)
therefore passes the locked bench, and passed every bench before this
run: the seed reads back wrong at the register port, but the model reads
back the same wrong value.

What changed
------------

``tests/register_table/register_table_tb.sv`` is a new extra bench of
``afd_top_lp``, ``register_table_tb`` with the run ``+test=reset``
(verification notes, section "Register table"). It holds the register
tables of the interface document (section "Registers") as literals, so no
address or value comes from the package, and it uses no model. After both
resets, with no descriptor or depth report sent, it reads every register
whose value holds still (537 reads with the lower bounds below, 20,467
cycles, 0.25 s in the coverage check) and compares all 32 bits with the
table. The one value it takes from the package is ``QUEUES_PER_PORT``, the
ID's low byte as the table gives it and the number of queues it reads. It
then writes 5, 1,023 and 1,025 to ``EPOCH_CYCLES`` and 3, 127 and 129 to
``LOOP_CYCLES`` and reads each back, since the table stores values below
1,024 and 128 as those bounds. The ports' ``STATUS`` and ``SCRUB_POSITION``
and the pass count of ``afd_fair``'s ``STATUS`` change while the reads run
and are left out.

No RTL, constraint or layout changed, and neither did the locked bench
or model. The layouts and every other check of release 1.3 are run
032's.

Faults by hand
--------------

Every copy is commit ``b46b17e`` with one line of the package changed
(``runs/excerpts/033_register_table.txt``).

- With the filed seed fault, the sign-off command's ``bench`` check (the
  locked bench) passes 16 of 16 items and its ``coverage`` check, which
  runs every bench, fails on ``register_table_tb``: "SAMPLE_SEED[1] at
  0005 reads 2468ace0, the register table gives 2468ace1".
- The bench alone, built by hand, fails on six further copies: bit 0 of
  port 2's drop seed, ``SAMPLE_SEED`` moved from 0x004 to 0x005, bit 0 of
  the share reset value, the ID's version 0x03, and ``EPOCH_CYCLES``' and
  ``LOOP_CYCLES``' lower bounds raised by one. It passes on the design.
  The locked bench passes on the drop-seed and both lower-bound copies; it
  was not run on the other three.
- Five more constants were tried with every bench, as weaknesses of the
  shared package rather than for this bench. The sample LFSR's polynomial
  (0x00400005), the drop LFSR's (0x46000003) and the stale lag (25) pass
  every top-level bench, the extra ones included. A set CRC of 0x05 fails
  ``busy_way``, whose flows name their sets as literals, and a tag CRC of
  0x04C11DB6 fails ``forward`` and ``scrub`` of the locked bench. The three
  that pass stay open (verification notes, section "Known weaknesses").

Checks at ``b46b17e``
---------------------

``signoff run signoff/afd_top_lp.toml --only lock,design,bench,coverage,mutants``
in the working tree at ``b46b17e``:

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed (lines 99.0 % and branches 98.6 % by the locked bench alone)
    PASS  mutants      2 of 2 items passed, 813 s
    SIGNOFF PARTIAL afd_top_lp (not signed off): 5 passed

The mutant draw is run 032's: 27 of 30 and 18 of 20 with every bench,
27 of 30 and 16 of 20 by the locked bench alone, with the same five
survivors (``reset || touched`` and the period start in ``u_port1``'s set
ages, the tag-hash mask bit, ``access_read`` in ``afd_fair``'s wait state
and ``below[2]`` of ``u_port1``'s divider). None of the drawn mutants lies
in the package's constants, so the new bench adds no catch to the draw.
