..
   ===========================================================================
   eco_write_only_keys.rst      Release 1.1 ECO on the release 1.0.1 database
   ===========================================================================

=========================================================
Run Record: Write-Only Key ECO (eco-3, full-8, full-9)
=========================================================

1. Change
=========

Release 1.1 makes KEY0 to KEY3 write-only: a read returns zero with OKAY,
and writes, strobes, the key load and the retention through a core reset
are unchanged (Dunedin-IME Interface, Sections 4.1 and 6). Release 1.0.1 is
signed off, so the change is an ECO on its final database, with the RTL,
model and testbench changes as patches in ``eco/`` (specification, Section
15).

The patched testbench was run once on the RTL of release 1.0.1, with
``tb/run.sh`` (14 runs). It failed, as it must, in 6 runs, with these lines:

.. code-block:: text

   test=core_reset      BENCH FAIL cycle 991 (934.613 ns): read of 014 returned 04050607, expected zero
   test=cfg_reset       BENCH FAIL cycle 777 (732.811 ns): read of 014 returned 12345678, expected zero
   test=resets          BENCH FAIL cycle 321 (302.282 ns): key load after one cut by a core reset, key read
                        during the load: register 010 reads 1b39896a, expected 00000000 under mask ffffffff
   test=registers       BENCH FAIL cycle 269 (253.246 ns): KEY after a full write: register 010 reads
                        a5c35a3c, expected 00000000 under mask ffffffff
   test=random,seed=1   BENCH FAIL cycle 2331 (2197.712 ns): key kept through a core reset, key read during
                        the load: register 010 reads 65d587d7, expected 00000000 under mask ffffffff
   test=random,seed=2   BENCH FAIL cycle 2331 (2197.712 ns): key kept through a core reset, key read during
                        the load: register 010 reads f2a0b1ec, expected 00000000 under mask ffffffff

With the RTL and model patches applied, all 14 runs passed. Six mutants of
the patched read path were made in copies and run with the 14 runs: a KEY1
read that returns the key, a KEY read answered with SLVERR, a key write lost
when a read of the same register is taken in the same cycle, a key write
lost while a read response waits, a cfg reset that keeps the key, and a key
read that returns the key while CMD_BUSY is high. Each was caught. The
copies are not kept.

2. Netlist Cone and Choice
==========================

The fan-in of the 32 ``u_csr.s_axi_rdata`` registers in release 1.0.1's
final netlist was traced back to registers and ports. It holds 449 cells.
Each of the 128 key registers reaches it through exactly one multiplexer
input: 125 through an INVx1 that also drives the key expansion, and 3 from
QN straight into an OAI22. The
decode terms are shared with the arms of other registers.

The RTL change removes the KEYn arms, which equals reading each key bit as
0 at those 128 inputs and nowhere else. Each input can take a constant
without any new cell, so the change was made metal-only: 125 inputs to a
constant 0 and 3 to a constant 1. The block has no spare cells, and its
only constants are the two TIELOx1 cells of ``s_axi_bresp[0]`` and
``s_axi_rresp[0]`` at the north edge and the TIEHIx1 cells of the macros'
constant pins. The script shares the zeros over the two TIELOx1 cells, at
most 80 on the nearer one, and takes the nearest TIEHIx1. No cell loses all its
loads: every inverter and key register keeps its other loads, so no cell is
left unused, and none is listed.

The script's lines from run full-8 are these:

.. code-block:: text

   write_only_keys: 32 read-data registers, 449 cells in their cone
   write_only_keys: 128 cone inputs carry 128 key bits
   write_only_keys: _162753__1 (TIELOx1_ASAP7_75t_L) takes 80 inputs
   write_only_keys: _162754__2 (TIELOx1_ASAP7_75t_L) takes 45 inputs
   write_only_keys: u_return_path.g_bank\[0\].u_bank.u_macro_70 (TIEHIx1_ASAP7_75t_L) takes 3 inputs
   write_only_keys: cells left without loads: none
   write_only_keys: 131 nets routed again

3. Routing
==========

The wires of the 131 touched nets (125 inverter outputs, 3 key register
outputs and three tie nets) were destroyed, the nets were routed again by
the incremental global router, and the detailed router was run on the
routed block. It sweeps the whole block in its first three iterations
however small the change, which took most of the stage's time.

Run eco-3 was a development run of the script on a copy of run full-7's
final database, at 8 threads, with all 125 zeros on the TIELOx1 of
``s_axi_bresp[0]``. Its detailed route ended with 0 violations after 5
iterations (300, 124, 115, 4, 0) in 57 minutes, and it rerouted 199 nets:
the 130 of that version and 69 neighbours, on M2 to M7, since the long
inverter outputs run from the configuration registers to the key
expansion. The slack through the 130 nets in release 1.0.1, read before the
patch with the sign-off parasitics, was +31.5 ps hold at FF and +1441 ps
setup at SS at worst in both modes, far from the block's margins, so the
full reroute was kept.

The sign-off command on eco-3's database (development configuration of
commit df3f370, without ``--record``) passed 26 checks, equivalence, RTL,
gate simulation, DRC, LVS, slack, goals and structure among them, and failed
three:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 394 s
           fail slew/func/FF: 44 pins over; worst _125535_/B1 0.3413 ns (at most 0.32), _125535_/A1 0.3413 ns (at most 0.32)
   FAIL  frozen       12 of 13 items passed, 634 s
           fail layer/M1: 153 changes: _000694_ (VIA12 new at 100.449 164.619), _006859_ (VIA12 new at 12.933 168.939), ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dunedin_ime_write_only_keys: run once with --record, and commit it

The slew miss is on the far pins of the tie net: a tie cell has no timing
arc, so those pins see the wire's slew alone. The zeros are now shared over
both TIELOx1 cells, at most 80 on the nearer one; placement estimates of
the far-pin slew were 178 ps for one net and 118 and 109 ps for an 80 and
45 split (341 ps routed for the one net). The frozen check counts the vias
down to M1 pins on M1, so M1 is no longer held: the configuration holds M8,
M9 and the vias above M7. The record check needs the first figures, which
``make signoff`` records when ``runs/signoff.csv`` has none for the
configuration. The worst block slacks of eco-3 were +5.6 ps setup and
+1.8 ps hold (against +5.4 and +1.9 ps in release 1.0.1).

In run full-8 the stage ran at 12 threads from 09:39 to 10:10, 26 minutes
of it the detailed route (peak 34.3 GB), and the final report and GDS took
another 9 minutes. In run full-9, with nothing else running, it took 22
minutes (14:29 to 14:51), 18 of them in the detailed route (peak 34.1 GB),
and the final report and GDS 6 minutes; its ECO database, final DEF and
netlist are byte for byte run full-8's. The router's lines:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 298 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 110 violations.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 109 violations.
   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 0 violations.
   [INFO DRT-0267] cpu time = 04:15:07, elapsed time = 00:26:23, memory = 30969.74 (MB), peak = 34301.22 (MB)
   Total wire length = 679260 um.

``eco/route_diff.py`` compares the nets of release 1.0.1's final DEF with
the ECO's. It found 188 nets changed, the 131 touched ones and 57
neighbours, with changes on these layers:

.. code-block:: text

   layer M2   186 nets   layer V1   173 nets
   layer M3   186 nets   layer V2   185 nets
   layer M4   137 nets   layer V3   136 nets
   layer M5    68 nets   layer V4    67 nets
   layer M6    12 nets   layer V5    12 nets
   layer M7    11 nets   layer V6    11 nets

Release 1.0.1's database of run full-8 is byte for byte that of run full-7
(routed, ECO and final databases, final DEF and netlist), and its wire
length was 679,257 um.

4. Frozen Figures and Sign-Off
==============================

Run full-9, release 1.1, is one plain ``make signoff`` from an untouched
clean checkout of commit e24037f with an empty HOME, 12:02 to 15:46. Since
commit c10efd1 the Makefile runs the two sign-off runs one after the other.
Release 1.0.1's database (5_route, 6_final odb, DEF and netlist) and the
ECO's final database, DEF and netlist are byte for byte those of run full-8,
and every figure of the table below came out again as shown.

.. code-block:: text

   SIGNOFF PASS dunedin_ime: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dunedin_ime_write_only_keys: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.0.1's sign-off ran from 14:10 to 14:29, its record check 24 of 24
against ``runs/signoff.csv``. The ECO configuration's ran from 14:57 to
15:12, beside the own checks; frozen 12 of 12 unchanged, goals 12 of 12
(cells added, removed, resized and moved 0, nets rerouted 188), record 24
of 24 against the figures that run full-8 recorded. The own checks on the
ECO database passed 15 of 15 (14:57 to 15:34), and ``check-eco_paths``
passed (Section 5). ``make``'s summary:

.. code-block:: text

   signoff dunedin_ime              PASS
   signoff dunedin_ime_write_only_keys PASS
   scan_shift                       PASS
   scan_shift_self_test             PASS
   reset_four_state                 PASS
   reset_four_state_self_test       PASS
   slvt_share                       PASS
   floorplan_utilization            PASS
   idle_power                       PASS
   clock_arrival_func_slow          PASS
   clock_arrival_func_typical       PASS
   clock_arrival_func_fast          PASS
   clock_arrival_shift_slow         PASS
   clock_arrival_shift_typical      PASS
   clock_arrival_shift_fast         PASS
   handoff_views                    PASS
   handoff_views_self_test          PASS
   eco_paths                        PASS

``signoff run signoff/dunedin_ime_write_only_keys.toml --release`` on the
same build, with its own output folder and an empty HOME, 15:21 to 15:37,
ended with SIGNOFF PASS: 29 checks passed, record 24 of 24, and lock,
antenna, rebuilt, levels and faults were not applicable.

The views of run full-9 equal run full-8's byte for byte except in their
dates: the SPEF files differ only in their ``*DATE`` line, and the GDS only
in the dates of its library and structure records (200 records of
14,747,693, read by record type).

The equivalence check of the ECO configuration proves the next state of
12,363 of 12,363 registers against the patched synthesis, and compares
clocks and resets on 12,349, against 12,363 in release 1.0.1's
configuration. The patched synthesis holds 12,348 flops, 15 fewer than
release 1.0.1's. It ties ``u_csr.s_axi_rdata`` bits 16, 17, 19 to 25 and 27
to 31 to zero and removes those 14 registers, since no register but KEY0 to
KEY3 had data there, and it drives bit 26, which CAPABILITY.CREDIT_MAX (64,
bits 27:20) sets, from the bit 18 register, which has the same function
(BUFFER_LINES, 64, bits 19:12). The ECO keeps the 14 registers and their
multiplexer logic, now fed with zeros, as a metal-only change must, and its
bit 26 register still loads the CAPABILITY term. The check proves their next
state equal to the patched synthesis.
Why it compares clocks and resets on 12,349 registers rather than 12,348
was not traced.

Run full-8 is one plain ``make signoff`` from an untouched clean checkout of
commit b94c795 with an empty HOME. It rebuilt release 1.0.1, made the ECO,
ran the sign-off command on both configurations side by side, and ran the
own checks and the views on the ECO database.

The ECO configuration ended with SIGNOFF PASS: 28 checks passed, and lock,
antenna, rebuilt, levels, faults and record were not applicable (its 22
first figures were written to ``runs/signoff.csv`` by the ``--record`` that
``make`` adds while the file holds none of this configuration). Its frozen
figures and the main figures are given in the next table against release
1.0.1's sign-off in the same invocation. The command of this run reports
setup at TT and FF on a ``wq_valid`` path with more slack than the README
of run full-7 gave for the same database (+164.5 and +222.9 ps); the
comparison below is within one run.

.. table:: Release 1.0.1 and the ECO

   ==============================  ==========================  ==================================
   Figure                          Release 1.0.1 (full-8)      ECO (full-8)
   ==============================  ==========================  ==================================
   cells added, removed            n/a                         0, 0
   cells resized, moved            n/a                         0, 0
   nets rerouted                   n/a                         188 (at most 260)
   frozen items changed            n/a                         0 of 12
   setup SS, TT, FF (ps)           +5.4, +168.9, +242.7        +5.6, +169.5, +242.7
   hold SS, TT, FF (ps)            +18.7, +11.2, +1.9          +19.2, +11.8, +1.8
   port-register skew SS (ps)      36.7                        36.9
   data slew, worst (ps)           296.6 at SS                 296.6 at SS
   IR drop VDD, VSS                1.42%, 1.58%                1.42%, 1.58%
   wire length (um)                679,257                     679,260
   power (mW)                      105.3                       105.3
   equivalence, registers          12,363 with its synthesis   12,363 with the patched synthesis
   mutants, all and control        29 of 30, 19 of 20          29 of 30, 19 of 20
   ==============================  ==========================  ==================================

The worst hold path at FF is the same in both, ``rr_data[148]`` to
``u_return_path.r0_data_q[148]``, far from the configuration registers.

Release 1.0.1's configuration in the same invocation ended with SIGNOFF
FAIL: 27 checks passed, its record check among them (24 of 24 against run
full-7's figures), and its routing check ended in ERROR:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 1244 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 72 STEP 3042 ;;
           see .../signoff/dunedin_ime/routing/tile21-1.log

The kernel's log gives the cause: ``Out of memory: Killed process 18127
(openroad.bin) ... anon-rss:12961176kB``. Both sign-off runs and the own
checks shared the 47 GB machine at that time. The database is run full-7's,
byte for byte, whose routing check passed. Run alone on the same build afterwards (10:48 to 11:02), ``signoff run
signoff/dunedin_ime.toml --only routing`` with its own output folder
passed: 6 of 6 items, 0 rule violations, 0 shorts, 0 opens. Since commit
c10efd1 ``make signoff`` runs the two sign-off runs one after the other;
no full run has tried that order yet.

``signoff run signoff/dunedin_ime_write_only_keys.toml --release`` on the
same build, with its own output folder and an empty HOME, 10:52 to 11:17,
ended with SIGNOFF PASS: 29 checks passed, the record check among them (24
of 24 against the figures written by run full-8), and lock, antenna,
rebuilt, levels and faults were not applicable.

5. Paths Through the Rerouted Nets
==================================

``check-eco_paths`` times every net whose routing changed, 188 in runs
full-8 and full-9, in release 1.0.1's database and in the ECO's, each with
its own sign-off parasitics, in both modes at SS, TT and FF. In run full-9
the make step ran from 15:34 to 15:46, after the own checks, and passed with
the lines below. In run full-8 the make step started at 11:24 and was cut
off by the end of that session; the same scripts (``eco/route_diff.py``,
``eco/eco_timing.tcl``, ``eco/eco_paths.py``) were run on the same build
and parasitics from 10:53 to 11:30 outside make, with their own output
folder, and gave the same lines:

.. code-block:: text

   188 nets, worst slack through them before -> after, in ps
   func   SS   setup    +15.03 ->    +13.90  (largest loss -1.87)   hold  +46.15 ->  +47.00  (largest loss -21.52)
   func   TT   setup   +238.67 ->   +237.47  (largest loss -1.26)   hold  +29.18 ->  +29.93  (largest loss -13.61)
   func   FF   setup   +362.66 ->   +361.44  (largest loss -1.22)   hold  +19.12 ->  +19.57  (largest loss -9.80)
   shift  SS   setup  +7232.58 ->  +7309.07  (largest loss -1.87)   hold  +46.15 ->  +47.00  (largest loss -21.52)
   shift  TT   setup  +7475.78 ->  +7520.29  (largest loss -1.26)   hold  +29.18 ->  +29.93  (largest loss -13.61)
   shift  FF   setup  +7609.11 ->  +7635.73  (largest loss -1.22)   hold  +19.12 ->  +19.57  (largest loss -9.80)
   ECO PATHS PASS

The worst setup through a rerouted net is on a neighbour (``net16206``),
which lost 1.1 ps. The largest hold losses are on inverter outputs that no
longer reach the multiplexer (``_060348_``: +166.2 to +144.6 ps at SS),
whose shortest path now runs elsewhere. The block's worst hold at FF moved
from +1.9 to +1.8 ps on ``rr_data[148]``, in the return path away from the
configuration registers. Which change of the ECO moved it was not traced.

6. Open Items
=============

* The zeros share the nets of ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``
  (80 and 45 loads on the two TIELOx1 cells) and the ones a TIEHIx1 of a
  bank 0 macro pin. No other constant exists in
  the block, so a metal-only change has no other choice (design review,
  Section 4, finding 3).
* The rerouted inverter outputs change M6 and M7 as well as the lower
  layers, since each touched net is routed again in full. Trimming only the
  branch to the moved input would hold more layers, and was not done.
* The read of a KEYn during the expansion phase of a load is placed by cycle
  count only, since the ports do not show the phase. No KEYn read is made
  during a refused load or a load restarted by a second one.
* Mutants 15 and 109 survive in the ECO configuration's score as in release
  1.0.1's.
* The ECO keeps the 14 read-data registers of ``s_axi_rdata`` bits 16, 17,
  19 to 25 and 27 to 31, and their multiplexer logic, which now load zeros,
  and the bit 26 register, which loads the CAPABILITY term that the patched
  synthesis takes from the bit 18 register (Section 4). The equivalence check compares
  clocks and resets on 12,349 registers, and why not 12,348 was not traced.
* The own clock-arrival check on the ECO database writes its OpenROAD log
  copy under the ``base`` variant's log folder, beside release 1.0.1's; the
  check's record is its log in ``build/checks_eco/``, which names the ECO
  database it read only through the Makefile's ``CHECK_ODB``.
