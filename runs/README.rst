..
   ===========================================================================
   README.rst                   Table of implementation runs
   ===========================================================================

==================
Dunedin-IME Runs
==================

Every run of the flow that decided something is listed in the next table.
Timing is the functional mode at the slow corner (SS, 0.63 V, 100 C) with the
constraints' 5% derates and 28 ps uncertainty. Placement runs use ideal clocks
and placement parasitics, so hold is shown before any repair. Clock-tree and
global-route runs use propagated clocks and placement parasitics, with hold
at either corner after repair. Overflow and
DRC are given only where global or detailed routing was run. Area is the
standard-cell area without macros.

.. table:: Runs

   ==========  =======  ===========  =========  ==========  =========  ========  ===  ==========  =====================
   Run         Commit   Stage        WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC  Area (um2)  Record
   ==========  =======  ===========  =========  ==========  =========  ========  ===  ==========  =====================
   synth-u4    415809c  synthesis    n/a        n/a         n/a        n/a       n/a  12,157      trial_synthesis.rst
   synth-u3    71bd42a  synthesis    n/a        n/a         n/a        n/a       n/a  10,925      trial_synthesis.rst
   place-1     71bd42a  placement    -57.5      -3,633      -1.8       n/a       n/a  11,841      placement.rst
   place-2     68c3cb0  placement    -61.2      -3,773      -1.0       n/a       n/a  11,725      placement.rst
   place-3     dea65bb  placement    -75.0      -1,382      -0.0       n/a       n/a  11,786      placement.rst
   place-4     137938d  placement    0.0        0.0         -2.2       n/a       n/a  11,685      placement.rst
   cts-1       137938d  clock tree   -47.5      -12,204     10.6       n/a       n/a  not read    clock_tree.rst
   cts-2       137938d  clock tree   -48.4      -66         10.5       n/a       n/a  not read    clock_tree.rst
   grt-1       137938d  global rte   -49.4      -60         18.9       0         n/a  12,976      clock_tree.rst
   synth-fz    8e270ac  synthesis    n/a        n/a         n/a        n/a       n/a  10,775      trial_synthesis.rst
   full-1      65ce61c  sign-off     -6.7       -11         -7.7       0         0    12,832      first_pass.rst
   full-2      abdcb37  sign-off     -8.6       -12         -12.3      0         0    12,880      frozen_pass.rst
   cts-3       07f073d  clock tree   n/r        n/r         n/r        n/a       n/a  n/r         closure.rst
   cts-4       07f073d  clock tree   +3.1       0           +11.7      n/a       n/a  n/r         closure.rst
   cts-7       b6f2bd1  clock tree   +4.4       0           +11.6      n/a       n/a  n/r         closure.rst
   grt-2       07f073d  global rte   +5.3       0           n/r        0         n/a  n/r         closure.rst
   eco-1       7b85397  ECO          +15.1      0           -0.8       n/a       n/a  n/r         closure.rst
   full-3      6aa0d6d  sign-off     +13.3      0           +3.3       0         0    12,542      closure.rst
   cts-8       38d6ad2  clock tree   n/r        n/r         n/r        n/a       n/a  n/r         closure.rst
   cts-9       e8bb160  clock tree   +5.1       0           +10.4      n/a       n/a  n/r         closure.rst
   full-4      668c1ad  sign-off     +18.3      0           +1.7       0         0    12,421      closure.rst
   full-5      aa17086  sign-off     +5.4       0           -1.0       0         0    12,472      closure.rst
   eco-2       a4bdfc2  ECO          +5.4       0           +1.9       n/a       n/a  n/r         closure.rst
   full-6      a4bdfc2  sign-off     +5.4       0           +1.9       0         0    12,472      closure.rst
   full-7      267e2e5  sign-off     +5.4       0           +1.9       0         0    12,472      closure.rst
   eco-3       6fa4c9a  ECO          +5.6       0           +1.8       n/a       0    12,472      eco_write_only_keys.rst
   full-8      b94c795  sign-off     +5.6       0           +1.8       0         0    12,472      eco_write_only_keys.rst
   full-9      e24037f  sign-off     +5.6       0           +1.8       0         0    12,472      eco_write_only_keys.rst
   full-10a    4e0e711  sign-off     +6.4       0           -1.2       0         0    12,468      macro_check_derate.rst
   eco-4       7cbf4d9  ECO          +6.4       0           +1.1       n/a       n/a  n/r         macro_check_derate.rst
   full-10b    e9f03ca  sign-off     +6.4       0           +0.9       0         0    12,468      macro_check_derate.rst
   eco-5       ec7ada4  ECO          n/r        n/r         n/r        n/a       n/a  n/r         macro_check_derate.rst
   drt-1       aaa6d61  detail rte   n/r        n/r         n/r        n/a       n/r  n/r         macro_check_derate.rst
   full-11     845cca2  sign-off     +6.8       0           +0.6       0         0    12,468      macro_check_derate.rst
   ==========  =======  ===========  =========  ==========  =========  ========  ===  ==========  =====================

Runs cts-3 to cts-7 ran the clock-tree stage alone on full-2's placed
database, and eco-1 ran the ECO stage on a copy of full-2's routed database
with the ECO's own extraction, which gave full-2's sign-off slacks to 0.1 ps.
Run grt-2 ran the flow of cts-4 on the RTL with the slot gate to global
route. Runs cts-8 and cts-9 ran the clock-tree stage on the placement of
commit 38d6ad2, cts-8 with the slow-corner arrival alone and cts-9 with the
own branches of commit e8bb160. Run eco-2 ran the ECO stage of commit
a4bdfc2 and the final stage on a copy of full-5's routed database, then
``signoff run --only slack,clocks,electrical`` with its own output folder.
Run eco-3 ran the release 1.1 ECO script, as committed in 6fa4c9a without
its listing of unloaded cells, on a copy of full-7's final database at 8
threads, with ORFS's final steps, then the sign-off command with the ECO
configuration of df3f370 and its own output folder.
"n/r" marks a figure that was not read.

Runs full-1 and full-2 went from a clean checkout to GDS and through the
sign-off command, full-2 with the frozen RTL. Run full-3 went from a clean
checkout of 7b85397 to route, and its ECO, final stage and sign-off ran
again at 6aa0d6d after the ECO stage's fix (closure.rst, Section 8). Run
full-4 went from a clean checkout of 668c1ad through one ``make signoff``
(closure.rst, Section 11), full-5 from a clean checkout of aa17086 (Section
12) and full-6 from a clean checkout of a4bdfc2 (Section 13), whose
checkout was moved on to b5e06aa, two files of the views check, while its
flow ran. Run full-7, release 1.0.1, went from an untouched clean checkout
of 267e2e5 through one plain ``make signoff`` (Section 14) and rebuilt
full-6's database byte for byte. Run full-8 went from an untouched clean
checkout of b94c795 through one plain ``make signoff``, rebuilt full-7's
database byte for byte and made the release 1.1 ECO on it; its row gives the
ECO configuration's figures (eco_write_only_keys.rst, where the release
1.0.1 configuration's routing check, killed for memory, is recorded). Run
full-9, release 1.1, went from an untouched clean checkout of e24037f
through one plain ``make signoff``, which since c10efd1 runs the two
sign-off runs one after the other; it rebuilt full-8's release 1.0.1 and
ECO databases byte for byte, and both configurations passed. The rows of
full-8 and full-9 give the ECO configuration's figures. Run full-10a, with
the macro check derate, went from an untouched clean checkout of 4e0e711
through the sign-off of the base configuration, which failed on hold and
port-register skew, and was stopped there. Run eco-4 ran the ECO stage of
7cbf4d9 on full-10a's routed database in a copy of its build, and was
stopped after the stage. Run full-10b is one ``make signoff
SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record`` from an untouched clean
checkout of e9f03ca in a copy of full-10a's build, so that it redid the flow
from the ECO stage on, whose script was the only flow input that differed.
Its base configuration passed, and its write-only key ECO stopped in the
detailed route (macro_check_derate.rst). Run eco-5 ran ``make
eco-signoff`` from a clean checkout of ec7ada4 in a copy of full-10b's build
and stopped at the same error. Run drt-1 ran the ECO's detailed route on a
copy of full-10b's base final database with no change made, and stopped at
the same error. Run full-11, release 1.2, is one ``make signoff`` from an
untouched clean checkout of 845cca2 in a copy of full-10b's build, whose
stamps found every stage up to the base final database unchanged. It signed
off the base database again, made the write-only key ECO in two route
rounds (the first stopped at the same error, the second cleared that net
and routed) and signed the ECO off. The rows of full-10a, eco-4 and full-10b
give the base configuration's figures, and that of full-11 the ECO
configuration's. Their
figures are the command's
own (extracted parasitics, each mode and corner in its own session). Their
hold figure is the fast corner's, and their DRC count is of the judged rules.

The function run (bench, coverage and mutants through sign-off) is recorded in
function.rst. ``signoff.csv`` holds the main figures of the last full run, as written
by ``signoff run signoff/dunedin_ime.toml --record``, for the command's record
check. The rows of ``dunedin_ime`` are run full-10b's, written by its
``--record`` run, which run full-11 repeated (record 24 of 24). Those of
``dunedin_ime_write_only_keys`` are run full-11's, written by its first full
run of the ECO on the base database built with the macro check derate
(``eco/eco.mk``), and ``signoff run --release`` on the same build compared
them (record 24 of 24).
