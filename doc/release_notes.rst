..
   ===========================================================================
   release_notes.rst            Contents of release 1.0
   ===========================================================================

=============================
Dunedin-IME Release Notes
=============================

1. Release 1.0
==============

Release 1.0 of ``dunedin_ime`` is the block as built by run full-4, one
``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 668c1ad. That invocation ran the flow with its ECO stage, the
sign-off command, the project's own checks and the views, and its figures
are those of the README's target table and of the run record of the
closure. The block is not signed off: the sign-off command ended with
SIGNOFF FAIL on data slew at FF, on 12 loads of one net. The release goes on
from run full-4's routed database with this item open, and ``signoff run
--release`` was not run, since an item is open.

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
* An ECO stage swaps threshold-voltage flavours on the routed database.
* ``make views`` builds the hand-off views and ``make check-views`` reads
  them back.
* The clock-gating rule is judged on the RTL by a monitor bound into the
  design (``make gating-rule``), with two directed runs of the slot table's
  releases from an idle engine.

4. Open items
=============

The open item is listed in the next table, with its figure from run full-4.
It stands in the pending list with its cause.

.. table:: Open items of release 1.0

   ========================  =====================================  ==========
   Item                      Figure                                 Limit
   ========================  =====================================  ==========
   data slew                 327.3 ps at FF on 12 load pins of      320 ps
                             ``net13099`` in the write ingress
   ========================  =====================================  ==========

A placement repair buffer drives the net's 71 loads over 120 um of M2 to M4,
and no threshold-voltage swap on the routed database mends it. The net is to
be split at placement in the next run of the flow. Mutants 15 and 109
survive in the sign-off command's score, and the project's gating check
catches 109.
