Mutants at both levels
======================

``signoff run --only lock,design,bench,mutants`` at both levels, as CI runs
it, on the commit that adds this record. The tile is tested where it stands,
by the top-level bench with ``u_tile0`` named as its instance.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Time
   * - agu_tile
     - 29 caught, 1 survivor
     - 20 caught
     - 153 s
   * - agu
     - 28 caught, 2 survivors
     - 19 caught, 1 proved equivalent
     - 712 s

The first top-level run had five survivors. Two got better tests: three arith
queries whose largest transform output has 21 bits now reach the quantizer's
one-leading-zero normalization (``rtl/quant.v``, the ``7'b01?????`` arm), and
the config run sets a sticky bit while a clear is in flight and checks the
ring's copy (``rtl/ring_core_port.v``, the status data enable). Both mutants
fail the bench on a mutated copy of the RTL.

The survivors left, and why no functional test catches them:

- ``rtl/quant.v``: bit 2 of the level-7 threshold margin stuck at 0. The
  threshold is 13 x Ms x 2^E with E of at least 4, so its low bits are always
  0, and a SAT proof in Yosys shows the pass bit unchanged under that fact.
  Signoff's own proof does not use it, so the mutant is a survivor.
- ``rtl/ring_core_port.v``: the clear request's enable inverted. The mutant
  takes the clear bit one ``clk`` cycle before the landing edge. The ring holds
  that bit from before it raises its request, and the core lands only after
  its two-flop synchronizer has seen the request, so both edges see the same
  bit. A monitor saw no difference in 293 landed transfers; a formal proof with
  ``ring_clk`` at least three ``clk`` cycles a phase did not finish in 20
  minutes. This rests on reasoning, not a proof.
- ``rtl/clock_gate.v`` in the tile: the clock inverted at one row's shadow
  clock gate. The shadows then capture at the falling edge in the middle of
  the dump cycle, when their inputs already hold the value that the rising
  edge would take, and they are read only at rising edges at least 128 cycles
  later. Only static timing (a half-cycle path) or a scan shift shows it.

A fourth first-run survivor, ``rtl/cache_wr.v`` ``beat_end`` stuck at 1 for
``query3``, was proved equivalent by signoff in this run.
