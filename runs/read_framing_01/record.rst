read_framing_01: late cache-read framing error
==============================================

Commits 2d8c21f and 698d7a5, RTL and bench only. No layout was run.

Cause
-----

Status bit 5 (``cache_rd_last`` on the wrong beat) was computed in
``cache_rd`` when the beat in the boundary register was written into the key
memory, with the write-side beat count. A beat that is taken while both
key-memory slots are full waits in that register, and its check waited with
it. With no further query block the error was never reported, a core reset
dropped it, and a status clear during the wait was followed by the bit as
though a new error had come.

Fix
---

The check now runs in the cycle after each port transfer (``cache_rd_ready``
registered and the boundary register valid), with a two-bit transfer count
of its own, as ``proj_ingest`` checks ``proj_last``. The bit is in the core's
byte two cycles after the transfer. The other status bits were read for the
same fault: bit 4 is taken at the transfer already, bits 0 to 2 at
quantization and bit 3 at the score, as the interface states them.

Test
----

The read framing test (``+test=read_framing`` alone, and inside the bench run
``test=arith`` after the older framing test and a core reset) sends key blocks
0 and 1 at one beat a cycle with ``key_blocks`` = 3 and no query, then beat 0
of key block 2 with ``cache_rd_last`` = 1. The unit takes that beat and holds
the stream. The status is read through the ring at the bound (4 ``clk`` cycles
and 13 ``ring_clk`` cycles after the transfer) and again 1,000 cycles later,
and must read 0x20 both times. A core reset then clears it.

Run alone on the previous ``cache_rd`` (Verilator, the bench's own build,
seed 10)::

   progress: 129 cache-read beats taken in cycles 679 to 807, the last with its last flag on beat 0
   ERROR t=1223.217 ns cycle 1297: status at the bound after the wrong last: read 00, expected 20
   ERROR t=2663.217 ns cycle 2824: status 1000 cycles later: read 00, expected 20
   BENCH FAIL

On commit 2d8c21f::

   progress: status at the bound after the wrong last reads 20 as expected, cycle 1297
   progress: status 1000 cycles later reads 20 as expected, cycle 2824
   progress: status after the core reset reads 00 as expected, cycle 3492
   BENCH PASS

Seeds 11 to 13 pass too. A thirteenth bench run failed the sign-off's
design check in CI (``bench/runs: 13 runs (at most 12)``), so commit 698d7a5
runs the test inside ``test=arith``. ``signoff run signoff/agu.toml --only
bench`` on a copy of 698d7a5 with the previous ``cache_rd`` fails that run::

   ERROR t=35613.217 ns cycle 37766: status at the bound after the wrong last: read 00, expected 20
   ERROR t=37053.217 ns cycle 39293: status 1000 cycles later: read 00, expected 20
   BENCH FAIL

and on 698d7a5 itself all 16 bench items pass, ``test=arith`` with::

   progress: status at the bound after the wrong last reads 20 as expected, cycle 37766
   progress: status 1000 cycles later reads 20 as expected, cycle 39293
   BENCH PASS

A probe copy of the bench, not kept, saw the event one edge after the
transfer and the sticky bit one edge later, and no other status bit set. Throughput stays 8000 scores a kcycle. ``--only
coverage,mutants`` on the mended RTL, run before the new bench run was
added, passed with the two RTL survivors of mutants_02.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - status at the bound
     - 0x00
     - 0x20
   * - status 1,000 cycles later, beat still waiting
     - 0x00
     - 0x20
   * - ``test=arith`` with the read framing test
     - BENCH FAIL
     - BENCH PASS
