..
   ===========================================================================
   release_notes.rst            Contents of release 1.0
   ===========================================================================

=============================
Dunedin-IME Release Notes
=============================

1. Release 1.0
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

2. Contents
===========

The release contains the sources and scripts of the repository at the
release commit, and the views that ``make views`` builds from the final
database of the same build. The views are built, not committed, and are
listed in the next table.

.. table:: Views of the release

   ================================  ==================================================
   File (``build/flow/views/``)      Contents
   ================================  ==================================================
   ``dunedin_ime.gds``               layout with fill
   ``dunedin_ime.lef``               abstract: pins by edge and layer, M9 supply
                                     straps as supply pins, obstructions M1 to M9
   ``dunedin_ime.v``                 netlist without taps, fill and decap
   ``dunedin_ime_physical.v``        netlist with every cell and the supply pins
   ``dunedin_ime_func_SS.lib``       timing model, functional mode, SS
   ``dunedin_ime_func_FF.lib``       timing model, functional mode, FF
   ``dunedin_ime_SS.spef``           parasitics, SS
   ``dunedin_ime_TT.spef``           parasitics, TT
   ``dunedin_ime_FF.spef``           parasitics, FF
   ``dunedin_ime_func.sdc``          constraints of functional mode
   ``dunedin_ime_shift.sdc``         constraints of shift mode
   ================================  ==================================================

The documents of the release are the Dunedin-IME Specification, the
Dunedin-IME Interface, the design review, the integration notes and the run
records.

3. Changes since run full-2
===========================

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

4. Open items
=============

No item of the sign-off command is open. Mutants 15 and 109 survive in the
sign-off command's score (runs/function.rst), and the project's gating check
catches 109. Hold at FF passes with +1.9 ps to spare on return-path
registers fed from ``rr_data`` (integration notes, Section 12).
