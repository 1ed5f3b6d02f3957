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

3. Later runs
=============

Two later runs of ``signoff run signoff/dunedin_ime.toml --only
bench,mutants,coverage`` with their own output folders followed bench and RTL
changes. The first ran on commit 12ae726's bench (RTL of 137938d), after the
deadline run gained a sweep that places beat 1 of every slot between its
chunk 2 and chunk 3 writes while another line's chunk 3 is written. The
second ran on the RTL of commit 8e270ac, whose write ingress opens its clock
gate a cycle after ``wq_valid``, with a bench that checks the new ``wq_ready``
rule in every cycle.

.. table:: Function checks after the bench and RTL changes

   ==========================  ==========  ==========  ==========
   Figure                      Limit       12ae726     8e270ac
   ==========================  ==========  ==========  ==========
   bench runs passed           12 of 12    12          12
   lines covered               90%         100.0%      100.0%
   branches covered            90%         99.5%       99.5%
   mutants caught, all         26 of 30    29          29
   mutants caught, control     14 of 20    20          19
   ==========================  ==========  ==========  ==========

Mutant 28 (the chunk-3 flag of slot 67) is caught by the sweep since 12ae726::

    BENCH FAIL cycle 25424 (23974.932 ns): pt_data wrong on slot 67 beat 1: 2b63...605d expected f023...605d

Mutant 15 still survives. It inverts the write clock of keystream bank 5,
which is then written half a cycle early with the same address and data. A
beat's bank read comes at least four cycles after the slot table has seen
the chunk written, and the word is not written again until the slot is
granted to a new read, which clears its written flags. No sequence at the
ports can tell the two designs apart.

Control mutant 109 survives on 8e270ac. It holds ``lines_next != 0`` at 1 in
the write buffer's ``waiting_q``, which only feeds the root gate's enable, so
the buffer's control clock runs whenever credits are held. Every register
behind that gate holds its state on a clock edge without an event, so the
extra edges change no port. The sign-off command's equivalence proof did not
settle it within its time, and no test at the ports can.

The wq_ready check was seen to fail on a copy of the RTL with
``wq_ready = ready_q & ~reset``, in all 12 runs::

    BENCH FAIL cycle 83 (78.369 ns): wq_ready high after a cycle with wq_valid low, every line done (0 taken, 0 wq_done, 0 dropped by reset)

No mutant of the new open register was drawn. Six single changes to it were
run by hand through all 12 runs. Stuck-at values on its ``wq_valid`` and
staging-busy terms were caught. Removing its ``store_valid`` term, its
``store_done`` term or its reset changed no port, because ``store_done``
implies ``store_valid``, a partial store leaves its entry valid, and in the
first cycle after a core reset ``wq_ready`` is low in either design.


4. Slot gate and the gating rule
================================

The RTL with ``u_slot_gate`` (commit 9e89d39) ran ``signoff run
signoff/dunedin_ime.toml --only lock,design,bench,mutants,coverage`` with its
own output folder. All five groups passed: 12 of 12 bench runs, the same
coverage, and mutants 29 of 30 over all modules and 19 of 20 in control
logic, with mutants 15 and 109 surviving as before.

The clock-gating rule of the specification (Section 11) is judged by the
project's own gating check (``make gating-rule``), which simulates the RTL
with the unchanged testbench and a monitor bound into the design. The
sign-off command rejects a testbench that refers to signals inside the
design, and it simulates mutants on a flattened netlist, so the rule cannot
be checked by the sign-off bench. On the RTL of commit 9e89d39 all 12 runs
passed. 2,861 cycles were judged in all, 2,136 of them in the idle window of
the workload run. The reads, errors, buffered_read, core_reset and cfg_reset
runs never meet the idle conditions and judge no cycle. The self-test edits
two copies of the RTL, and the check failed on both. With the write buffer's
waiting term held at 1 (mutant 109 made by hand), the ``u_buffer_gate``
enable and gated clock were reported in 7 of the 12 runs::

    GATING VIOLATION cycle 5567 (5250.153 ns): u_buffer_gate enable high in an idle cycle

With the ``u_slot_gate`` enable ORed with 1, ``u_slot_gate`` was reported in
the same 7 runs. Mutant 109 is therefore caught by the gating check, though
it still counts as a survivor in the sign-off command's mutant score, which
only the sign-off bench decides.
