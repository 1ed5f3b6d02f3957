..
   ===========================================================================
   release_notes.rst            Contents of release 1.0
   ===========================================================================

=============================
Dunedin-IME Release Notes
=============================

1. Release 1.0
==============

Release 1.0 of ``dunedin_ime`` is the block as built by run full-3. The run
went from a clean checkout of commit 7b85397 to the routed database at 12
threads, and its ECO stage, final stage and ``make signoff`` ran again in the
same checkout at commit 6aa0d6d after a fix of the ECO stage. Its figures are
those of the README's target table and of the run record of the closure.
The block is not signed off: the sign-off command ended with SIGNOFF FAIL on
port-register skew, and the electrical check stayed open on one port buffer.
The release goes on from run full-3's routed database with these items open,
and ``signoff run --release`` was not run, since items are open.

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
* Macro clock pins get buffers of their own, placed ahead of the registers
  that feed them, free port registers get leaves of their own at the mean
  arrival, and the scan chains are ordered by clock leaf after the tree.
* ``scan_en`` is distributed by a tree built by region, and repair keeps a
  slew margin.
* The power grid has a macro grid over every keystream bank and a denser
  M8 mesh.
* An ECO stage swaps threshold-voltage flavours on the routed database.
* ``make views`` builds the hand-off views and ``make check-views`` reads
  them back.
* The clock-gating rule is judged on the RTL by a monitor bound into the
  design (``make gating-rule``).

4. Open items
=============

The open items are listed in the next table, with their figures from run
full-3. Each stands in the pending list with its cause.

.. table:: Open items of release 1.0

   ========================  =====================================  ==========
   Item                      Figure                                 Limit
   ========================  =====================================  ==========
   port-register skew        122.3 ps at SS, 91.8 ps at TT and      47.2 ps
                             76.9 ps at FF on ``core_clk``, 283 of
                             2,012 port registers over
   ``scan_in[7]`` buffer     the port drives the first flop of its  a buffer
                             chain with no buffer between
   ========================  =====================================  ==========

The port-register leaves hang below an upper branch that the flow's taps
loaded after the tree was built, and were judged by the placement estimate.
The fix is planned in the flow. The ``scan_in`` buffers are in the flow since
commit 5d32912, which has not been through a run. Mutants 15 and 109 survive
in the sign-off command's score, and the project's gating check catches 109.
