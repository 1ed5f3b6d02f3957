..
   ===========================================================================
   placement.rst                Placed timing of the trial netlist
   ===========================================================================

================================
Run Record: Trial Placement
================================

1. Runs
=======

Each run is ``make place`` followed by ``make report-place`` (the flow's
placed timing report, slow corner, functional mode, ideal clocks, placement
parasitics), with 8 threads. The floorplan is the same in every run: core
145.584 x 218.430 um from the scan-priced cell area of synthesis run synth-u3
at 54%, die 147.744 x 220.590 um. Each run fixed the worst group of the one
before it in the RTL, and the next worst group then came to the top.

.. table:: Placed timing by run

   =======  =======  =========  ==========  =======  ===========================================
   Run      Commit   WNS (ps)   TNS (ps)    SLVT     Worst group (start to end)
   =======  =======  =========  ==========  =======  ===========================================
   place-1  71bd42a  -57.5      -3,633      7.7%     core reset to the key expansion S-boxes
   place-2  68c3cb0  -61.2      -3,773      9.8%     write ingress to the issue queue
   place-3  dea65bb  -75.0      -1,382      11.2%    core reset to the key expansion S-boxes
   place-4  137938d  0.0        0.0         14.1%    none
   =======  =======  =========  ==========  =======  ===========================================

2. Causes and fixes
===================

place-1 had four failing groups. The core reset register fanned out to every
flop's reset gating, and reached the key store's S-box inputs through that
tree (-57.5 ps). ``wq_valid`` and ``wq_last``, 380 ps into the cycle, selected
the 512 bits of every staging entry (-28.5 ps). ``ri_valid`` cleared the flags
of the granted slot (-11.0 ps). Commit 68c3cb0 gave the key store a local copy
of the reset, held the write beat in a port register for a cycle, and cleared
the slot flags a cycle after the grant.

place-2 then showed the issue queue, whose entries shifted on a pop, so the
dispatch decision (from the write ingress's waiting count through the unit
arbitration) selected the entry data::

    Startpoint: u_write_ingress.pending_q[1]$_SDFF_PP0_
    Endpoint: u_issue_queue.entries_q[64]$_DFFE_PP_
     102.1  448.9 v _137994_/Y (NAND2x2_ASAP7_75t_R)
     104.9  857.7 v place13761/Y (BUFx5_ASAP7_75t_L)
             953.1   data arrival time
             -61.2   slack (VIOLATED)

Commit dea65bb made the queue a ring with its own write pointer.

place-3 showed that the key path was not yet fixed. Synthesis folds the top
round-key register into the S-box tables (the endpoints are named after the
S-box outputs), so the expansion's start select sits ahead of the S-boxes,
and the start came from the core reset through the load decision::

    Startpoint: core_reset$_DFF_P_
    Endpoint: u_key_expand.g_sub[0].u_sbox.data_out[3]$_DFF_P_
      87.9  542.6 ^ _089668_/Y (NOR2x2_ASAP7_75t_SL)
     108.3  801.7 v _093177_/Y (NOR2x1_ASAP7_75t_R)
             966.1   data arrival time

Commit 137938d starts the expansion from a register, one cycle after the
load is accepted. place-4 has no failing endpoint.

3. Key paths in place-4
=======================

The paths that the plan named as setting the clock are listed in the next
table, with the worst slack of each from the place-4 report.

.. table:: Key paths, place-4

   ================================================  ================
   Path                                              Worst slack (ps)
   ================================================  ================
   slot grant loop, ``ri_valid`` to the slot table   80.9
   ``ri_ready`` output (380 ps budget)               68.3
   AES round, S-box stage                            75.2
   return crossing, R2 to R3                         316.4
   root clock-gate enables (ideal clocks)            135.9
   ================================================  ================

The gate enables are timed here with ideal clocks. The root gates sit within
12 um of the clock entry, so once the tree is built they see their edge ahead
of the registers and their margin shrinks by about the insertion delay. That
is to be judged in the first routed run.

4. Not checked
==============

Hold was not repaired and is not judged before the clock tree (-2.2 ps at SS
with ideal clocks). Global routing was not run on the three-unit netlist. A
global route of an earlier four-unit placement on the same floorplan, from RTL
that was never committed, ended with no overflow, and is not counted as a
cover. Shift-mode timing was not reported.
