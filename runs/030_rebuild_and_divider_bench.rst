030: release 1.2 rebuilt on a replaced machine, and a divider bench
==================================================================

Release 1.2 was built again from its committed files on a machine that
had none of run 029's build folders, and a further bench was written for
the survivor of ``afd_top``'s control draw in the divider.

Rebuild
-------

One ``make signoff THREADS=4`` in a fresh clone at ``e030767`` with an
empty build folder, without ``--record``, so the sign-off command's record
check compared every figure with run 029's (``runs/signoff.csv``). The
layouts took about 20 minutes and the three sign-off runs about two hours.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Record check
   * - ``afd_port_lp``
     - SIGNOFF PASS, 29 passed
     - 17 of 17 figures equal to run 029's
   * - ``afd_fair_lp``
     - SIGNOFF PASS, 29 passed
     - 17 of 17
   * - ``afd_top_lp``
     - SIGNOFF PASS, 30 passed, the power goal among them
     - 20 of 20

The figures are run 029's to the printed digit: engine power 145.56 mW,
``afd_port`` 32.785 mW, ``afd_fair`` 6.4012 mW, setup at SS +6.2, +24.6
and +41.4 ps, hold at FF +12.8, +11.6 and +6.7 ps. Every own check
passed (none of the ``own check ... failed`` lines), with flat timing met
at SS and FF, insertion 546.8 ps and flat skew 97.0 ps, hold buffers 6.01 %
of the flat cell area and no SLVT cell. The lines are in
``runs/excerpts/030_rebuild.txt``.

Divider bench
-------------

``tests/divider/divider_tb.sv`` drives ``afd_top`` with eight flows a
port, one descriptor every two cycles, against six loop shares written
through the register port, and checks every verdict against the
reference model. For each hit it rebuilds the draw, rate, share and
quotient from the model and counts the verdicts whose draw meets the
quotient in its top two digits and passes it at the third with a later
digit the other way. It reached 67 to 92 such verdicts a port in 14,080
cycles (0.6 s in Verilator, 4 s in the four-state simulator, both BENCH
PASS). It fails on three faulty copies of ``afd_port_divider.sv``: the
third digit's ``above`` term cut in every port, the same in port 1 alone,
and the fifth digit's term cut in every port.

It is listed as an extra bench of ``afd_top_lp``. ``signoff run
signoff/afd_top_lp.toml --only lock,design,bench,coverage,mutants`` with it
gave PASS on each (``runs/excerpts/030_divider_mutants.txt``), but the
survivor it was written for still survives: the bench passes on that
mutant with 92 third-digit verdicts on port 1.

The mutated netlist shows why. The mutated term compares bits [3:2] of
its stage's draw register, which only the seventh digit's stage keeps, so
the array index in the mutant's name counts from the other end and the
fault cuts the seventh digit's ``above`` term, not the third's. It then
changes a verdict only when the draw and the quotient agree in their top
twelve bits, the seventh digit of the draw is the larger and the eighth
the smaller, about one candidate in 30,000. This is read from the netlist
and was not run on a faulty copy. The verification notes said the top
four bits, which was wrong, and are corrected.

What was not done
-----------------

- A test that reaches the seventh-digit case: it has to pick each
  packet's length from the predicted draw and the flow's counter so that
  the quotient lands in the wanted interval. It was not written, and the
  survivor stays open.
- CI ran after this record was written, at ``867ef4c``, which adds the bench: 14 steps
  passed, 0 failed.
- The whole sign-off was not run again with the extra bench. It changes
  only the bench, coverage and mutant checks, which the ``--only`` run
  judged.
