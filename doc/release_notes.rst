..
   ===========================================================================
   release_notes.rst            Contents of releases 1.0 to 1.2
   ===========================================================================

=============================
Dunedin-IME Release Notes
=============================

1. Release 1.2
==============

Release 1.2 of ``dunedin_ime`` is the block as built by run full-11, one
``make signoff`` from an untouched clean checkout of commit 845cca2 with an
empty HOME, in a copy of run full-10b's build folder, whose stamps found
every stage up to the base final database unchanged in content. That
invocation signed off the base database built with the macro check derate:
SIGNOFF PASS, 28 checks passed, record 24 of 24 against run full-10b's
figures. It then made the write-only key ECO on that database and signed it
off with the ECO configuration: SIGNOFF PASS, 28 checks passed, frozen 12 of
12 unchanged, and the record written, since ``runs/signoff.csv`` held no
figures of the ECO on this database. Every own check passed on the ECO
database in the same invocation, 15 of 15, the views' read-back and its
self-test among them, and the comparison of the paths through the rerouted
nets passed. ``signoff run --release`` on the ECO configuration on the same
build, with its own output folder, ended with SIGNOFF PASS: 29 checks
passed, record 24 of 24 against the figures that run full-11 had just
written (runs/macro_check_derate.rst, Section 7).

What changed:

* The setup and hold checks of every macro input are derated by 10% in both
  mode SDCs and in the SDC views (55 ps in place of the Liberty's 50 ps,
  specification, Section 4). Releases 1.0 to 1.1 were timed with 50 ps.
  With the derate the worst macro input has +137.36 ps of setup at SS and
  +3.47 ps of hold at FF (``make report-macro-inputs``).
* The constraints are an input of synthesis, so the base database is built
  anew from release 1.0.1's RTL: new placement, clock tree and routing on the
  same floorplan, power grid and pin plan. The flow's ECO stage gained a
  branch step and a port-register skew step for the last hold and skew
  misses of that database.
* The write-only key ECO of release 1.1 is made on the new base database.
  Its detailed route clears the wires of a net at a pin that the router
  reports without an access point and routes again (specification, Section
  15).
* Function at the ports is release 1.1's: KEY0 to KEY3 are write-only.

What did not change: the RTL, testbench, model and ECO patches of release
1.1, the floorplan, the power grid and pin scripts, the ports, and the
limits.

2. Release 1.1
==============

Release 1.1 of ``dunedin_ime`` is the block as built by run full-9, one
plain ``make signoff`` from an untouched clean checkout of commit e24037f
with an empty HOME. That invocation rebuilt release 1.0.1's database byte
for byte and signed it off: SIGNOFF PASS, 28 checks passed, record 24 of 24
against ``runs/signoff.csv`` (run full-6's figures, which runs full-7 and
full-8 repeated). It then made the ECO and signed it off with
the ECO configuration: SIGNOFF PASS, 29 checks passed, frozen 12 of 12
unchanged and record 24 of 24 against the first figures that run full-8
recorded. Every own check passed on the ECO database in the same
invocation, 15 of 15, the views' read-back and its self-test among them,
and the comparison of the paths through the rerouted nets
passed.
``signoff run --release`` on the ECO configuration on the same build, with
its own output folder, ended with SIGNOFF PASS: 29 checks passed, record 24
of 24 (runs/eco_write_only_keys.rst, Section 4).

What changed:

* KEY0 to KEY3 are write-only. A read of any of them returns 0x00000000
  with OKAY. In release 1.0.1 and earlier a read returned the written value
  (Dunedin-IME Interface, Section 4.1).
* The change is a metal-only ECO on release 1.0.1's final database: 128
  inputs of the read-data multiplexer move from the key nets to existing tie
  cells, and the 131 touched nets are routed again. No cell is added,
  removed, moved or resized (specification, Section 15).
* The RTL, model and testbench changes are patches in ``eco/``, applied by
  ``make`` to a copy. ``make signoff`` builds and signs off both releases,
  and its own checks and views are those of the ECO database.
* The hand-off views are written from the ECO database by the same ``make
  views`` (integration notes, Section 13).

What did not change: the RTL, testbench, model, constraints and flow of
release 1.0.1 in the repository at e24037f, from which ``make`` rebuilds
its database byte for byte, the floorplan, placement, clock tree, power grid,
ports and pins, and the limits.

3. Release 1.0.1
================

Release 1.0.1 of ``dunedin_ime`` is the block as built by run full-7, one
plain ``make signoff`` from an untouched clean checkout of commit 267e2e5
with an empty HOME. That invocation ran the flow with its ECO stage at the
default of 12 threads, the sign-off command, the project's own checks and
the views. The sign-off command ended with SIGNOFF PASS: 28 checks passed,
the record check among them (its 24 items equal to ``runs/signoff.csv``, so
nothing was recorded anew), and lock, frozen, antenna, rebuilt, levels and
faults were not applicable. Every own check passed in the same invocation,
16 of 16, the views and their self-test among them. ``signoff run
--release`` on the same build, with its own output folder, ended with
SIGNOFF PASS: 28 checks passed, record 24 of 24, the same six not
applicable.

What changed:

* The mode SDC views stand alone. ``make views`` writes each mode's SDC for
  SS, TT and FF from the final database, with each port budget counted from
  the sign-off's reference register's clock arrival written as a number, in
  place of the sign-off command's SDC helper (integration notes, Section
  11.2). The two files of release 1.0, copies of ``constraints/``, are gone.
* Each timing model has a minimum view, ``dunedin_ime_func_SS_min.lib`` and
  ``dunedin_ime_func_FF_min.lib``, in which every output has its earliest
  clock-to-output, so that hold at the chip is judged on the earliest path
  (Section 11.3), and the latest and earliest clock-to-output of every
  output are handed over in ``dunedin_ime_func_CORNER_c2o.txt``.
* The read-back compares every port bit with the block at SS and FF: input
  setup and hold, output maximum and minimum clock-to-output, within 5 ps,
  and every SDC view with the sign-off SDC within 0.1 ps, in a session that
  refuses the helper. Its self-test refuses six bad views, among them a
  minimum view of the latest paths and an SDC that sources the helper
  (Section 11.4).
* The views and their read-back time the clock gates as the sign-off
  command does, with run-time copies of the kit's sequential libraries
  (Section 11.2).
* ``make signoff`` runs at 12 threads by default, the count the release is
  built at, so that a plain ``make signoff`` rebuilds it.

What did not change: the RTL, constraints, floorplan, clock tree, power
grid, flow scripts up to the final database, the ECO stage and the limits
are those of release 1.0. Run full-7's routed, ECO and final databases,
final DEF and netlist are byte for byte those of run full-6, its SPEF
differs only in its date line and its GDS only in its time stamps, and of
the sign-off command's 115 figures only the time of its RTL simulation
differs. The timing models, the LEF and both netlists of the views are
those of release 1.0, byte for byte.

4. Release 1.0
==============

Release 1.0 of ``dunedin_ime`` is the block as built by run full-6, one
``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit a4bdfc2, moved on to commit b5e06aa (two files of the views check)
while its flow ran. That invocation ran the flow with its ECO stage, the
sign-off command, the project's own checks and the views, and its figures
are those of the README's target table and of the run record of the closure.
The block is signed off: the sign-off command ended with SIGNOFF PASS and no
item pending, and every own check passed. ``signoff run --release`` on the
same build ended with SIGNOFF PASS: 28 checks passed, the record check among
them (its 24 items against ``runs/signoff.csv``), and lock, frozen, antenna,
rebuilt, levels and faults were not applicable.

5. Contents
===========

A release contains the sources and scripts of the repository at the
release commit, and the views that ``make views`` builds from the final
database of the same build. The views are built, not committed. Those of
release 1.0.1 are listed in the next table.

.. table:: Views of the release

   ================================  ==================================================
   File (``build/flow/views/``)      Contents
   ================================  ==================================================
   ``dunedin_ime.gds``               layout with fill
   ``dunedin_ime.lef``               abstract: pins by edge and layer, M9 supply
                                     straps as supply pins, obstructions M1 to M9
   ``dunedin_ime.v``                 netlist without taps, fill and decap
   ``dunedin_ime_physical.v``        netlist with every cell and the supply pins
   ``dunedin_ime_func_SS.lib``       timing model, functional mode, SS, latest
                                     clock-to-output
   ``dunedin_ime_func_SS_min.lib``   its minimum view, earliest clock-to-output
   ``dunedin_ime_func_FF.lib``       timing model, functional mode, FF, latest
                                     clock-to-output
   ``dunedin_ime_func_FF_min.lib``   its minimum view, earliest clock-to-output
   ``dunedin_ime_func_SS_c2o.txt``   latest and earliest clock-to-output of each
   ``dunedin_ime_func_FF_c2o.txt``   output, SS and FF
   ``dunedin_ime_SS.spef``           parasitics, SS
   ``dunedin_ime_TT.spef``           parasitics, TT
   ``dunedin_ime_FF.spef``           parasitics, FF
   ``dunedin_ime_func_SS.sdc``       constraints of functional mode at SS, TT and FF,
   ``dunedin_ime_func_TT.sdc``       each reading alone
   ``dunedin_ime_func_FF.sdc``
   ``dunedin_ime_shift_SS.sdc``      constraints of shift mode at SS, TT and FF,
   ``dunedin_ime_shift_TT.sdc``      each reading alone
   ``dunedin_ime_shift_FF.sdc``
   ================================  ==================================================

The documents of the release are the Dunedin-IME Specification, the
Dunedin-IME Interface, the design review, the integration notes and the run
records.

6. Changes from run full-2 to release 1.0
=========================================

* The slot table and the slot allocator's free vector run behind a seventh
  root clock gate, ``u_slot_gate``, for idle power.
* Macro clock pins and free port registers hang on clock branches of their
  own, fed one stage ahead of the register tree's trunk and brought to their
  targets by delay stages judged at the slow corner alone, and the scan
  chains are ordered by clock leaf after the tree.
* ``scan_en`` is distributed by a tree built by region, repair keeps a slew
  margin, and every scan port has a buffer.
* The power grid has a macro grid over every keystream bank and a denser
  M8 mesh.
* An ECO stage swaps threshold-voltage flavours on the routed database, on
  the data path and, for hold that the data path cannot mend, on the leaf
  buffer that clocks the endpoint.
* Repair bounds every net at 48 loads, which mended run full-4's data-slew
  miss.
* ``make views`` builds the hand-off views and ``make check-views`` reads
  them back.
* The clock-gating rule is judged on the RTL by a monitor bound into the
  design (``make gating-rule``), with two directed runs of the slot table's
  releases from an idle engine.

7. Open items
=============

Releases 1.0 to 1.1 were signed off with the setup and hold checks of every
macro input at the Liberty's 50 ps, where the specification (Section 4)
asks for 10% more. Their databases were not built again under the corrected
constraints, so the slack of their macro inputs with 55 ps is not known.
Release 1.2 carries the derate.

No item of the sign-off command is open on release 1.2 (run full-11, one
invocation, both configurations). Mutants 15 and 109 survive in the sign-off
command's score of both configurations (runs/function.rst), and the
project's gating check catches 109. The margins that are small in release
1.2 are hold at FF, +0.6 ps from ``core_rst_n`` to the core reset register,
setup at SS, +6.8 ps, the hold of the macro inputs at FF, +3.47 ps,
port-register skew at SS, 41.7 ps against 47.15 ps, and the static drop on
VSS, 1.92% against 2% (integration notes, Section 12). Run full-11 reused
run full-10b's build folder for the stages up to the base final database,
and no single ``make signoff`` from an empty build folder has been run at
845cca2.

In releases 1.1 and 1.2 the zeros of the ECO share the nets of the constant response
bits ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, and the ones a TIEHIx1 of a
macro pin, since the block has no spare cells (integration notes, Section
13). Every net that the ECO touched was routed again in full, which changed
wires on M2 to M7. A KEYn read during the expansion phase of a load is
placed by cycle count in the testbench, since the ports do not show the
phase (runs/eco_write_only_keys.rst, Section 6). A scan shift unloads the
key registers and the round-key store (integration notes, Section 10).

