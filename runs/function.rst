..
   ===========================================================================
   function.rst                 Bench, coverage and mutants
   ===========================================================================

=================================
Run Record: Function Checks
=================================

1. Run
======

``make ci`` on a clean clone of commit 77bc514 (RTL and bench equal to those of
137938d), which runs ``signoff run signoff/dunedin_ime.toml --only
lock,design,bench,mutants,coverage``. The lock check was not applicable in the
clone, which has no locked folder beside it.

.. table:: Function checks

   ==========================  ==========  =========
   Figure                      Limit       Measured
   ==========================  ==========  =========
   bench runs passed           12 of 12    12
   lines covered               90%         100.0%
   branches covered            90%         99.5%
   mutants caught, all         85%         93.3%
   mutants caught, control     70%         100.0%
   line interval (cycles)                  13.33
   round units                 3 to 5      3
   keystream late lines        0           0
   return latency (cycles)     5           4
   ==========================  ==========  =========

2. Survivors and the tests that followed
========================================

An earlier draw let a lost reset of the slot table's write history survive.
The history delays the completion of a chunk by two cycles, which the
interface then stated only loosely, so no port outcome changed. The interface
now fixes the first cycle (issue + 16) in which beat 0 of a read from an idle
engine decrypts, and the ``test=deadline`` run sweeps the return across it.
The mutant is caught since.

An earlier draw also let ``~reset`` stuck at 1 in the key-load decision
survive, after the key store took its own delayed reset. Since the expansion
starts from a register (commit 137938d) it is caught.

Two mutants survive in the run above:

* Mutant 15 inverts the write clock of keystream bank 5. The bank is then
  written half a cycle early, with the same data. A beat never reads a bank in
  the cycle of its keystream write, because the slot table counts a chunk as
  written only two cycles later, so no port shows the change. No test was
  found that could.
* Mutant 28 holds the chunk-3 write flag of slot 67 on while any chunk 3 is
  written. It shows only when beat 1 of slot 67 arrives after its chunk 2 and
  before its own chunk 3 has been written. The deadline run now gives every
  slot early beats under load, with beat 1 swept from 8 to 63 cycles after
  issue in nine passes, and still misses that window for slot 67. It stays a
  listed miss of the bench.
