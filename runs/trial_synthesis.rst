..
   ===========================================================================
   trial_synthesis.rst          Cell counts and the round-unit count
   ===========================================================================

=====================================
Run Record: Trial Synthesis
=====================================

1. Runs
=======

Both runs are ``make synth size`` with the flow's synthesis settings (SS
Liberty, LVT first, DFFHQx4 kept out) on a clean work folder. The counts come
from the flow's size report, which prices every flop as its scan twin.

.. table:: Trial synthesis runs

   =========  ========  ===========  ==========  =========  ============  =============
   Run        Commit    ROUND_UNITS  Cells       Flops      Logic cells   Cell area,
                                                                          scan (um2)
   =========  ========  ===========  ==========  =========  ============  =============
   synth-u4   415809c   4            103,551     12,621     90,924        13,077
   synth-u3   71bd42a   3            91,242      12,087     79,149        11,806
   synth-fz   8e270ac   3            88,622      12,362     76,254        11,676
   =========  ========  ===========  ==========  =========  ============  =============

2. Cause
========

The planned size was about 50,000 placed cells. Both counts are about twice
that. The round units are not the main term: one unit costs about 12,300
cells (16 S-boxes of about 380 cells as mapped tables, the key select and
MixColumns). The rest comes from about 12,100 flops, each with its enable or
reset gating, the 64-line address array with its read multiplexer, the
staging entries and the 128-entry slot table.

A tower-field S-box was tried as a smaller circuit. It mapped to 172 cells but
took 657 ps at SS against 312 ps for the table, so it cannot fit an AES round
in one 943 ps cycle, and the table was kept.

3. Decision
===========

The round-unit count was set to 3, the count within 3 to 5 that comes nearest
the planned size. The line interval becomes 40 / 3 cycles (13.33 in the
``test=workload`` run of commit 45330ad), which meets the specification's limit
on the interval times the unit count, and the 64-cycle rule then lets no read
wait behind another (Dunedin-IME Specification, the derivation of the issue
rule). The outline is derived from the scan-priced cell area of ``synth-u3``.

4. Open
=======

Runs at 4 and 5 units through the workload were not made, and the placed cell
count is given in the placement record.

5. Frozen RTL
=============

Run synth-fz is ``make synth size`` on the frozen RTL (commit 8e270ac, both
clock-gate enable changes). The placement fixes since synth-u3 (a local key
reset, a port register for the write beat, late slot-flag clearing, the ring
issue queue and a registered key start) removed about 2,900 logic cells and
added 275 flops. Its cell area at scan-flop area, 11,676.4 um2, sets the
outline that the specification fixes at RTL freeze: a core of 145.044 x
217.620 um and a die of 147.204 x 219.780 um. An earlier synthesis of the
write-ingress change alone gave 11,700.3 um2, so ABC's result moves by about
0.2% between runs of nearly the same RTL.

