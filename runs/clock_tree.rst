..
   ===========================================================================
   clock_tree.rst               Clock tree and global-route trials
   ===========================================================================

=====================================
Run Record: Clock Tree Trials
=====================================

1. Runs
=======

The trials started from the placed database of run place-4 (commit 137938d)
and ran ``make cts`` and then ORFS's global route with 8 threads (4 for the
route). The hook scripts were those of commit 65ce61c, except where the
table says otherwise. Figures are the flow's own, functional mode, both
corners loaded, placement parasitics, taken before and after the repair that
``post_cts.tcl`` runs once the tree is built.

.. table:: Clock tree trials

   =======  =============================================  ===========  ===========  ===========  ===========  ============
   Run      Difference from 65ce61c                        Setup        Setup        Hold         Hold         Hold buffers
                                                           before (ps)  after (ps)   before (ps)  after (ps)
   =======  =============================================  ===========  ===========  ===========  ===========  ============
   cts-1    setup from ``scan_en`` timed, write-buffer     -207.6       -47.5        -104.1       10.6         8,407
            clocks fed from a level-4 net
   cts-2    write-buffer clocks fed from a level-4 net     -198.5       -48.4        -104.1       10.5         11,280
   grt-1    global route of cts-2                          -49.4        -49.4        n/a          18.9         512 more
   =======  =============================================  ===========  ===========  ===========  ===========  ============

2. Causes and fixes
===================

In cts-1 the worst setup paths ran from ``scan_en``. The flow leaves the port
free so that repair buffers its tree and times shift hold, and ``func.sdc``
gives it half a period ahead of a tree of 12,000 SE pins::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_csr.key[8]$_SDFFE_PP0P_
    -266.9   slack (VIOLATED)

Repair spent itself on SE pins and stopped at -47.5 ps on them. Shift timing of
``scan_en`` is judged with ``shift.sdc``, where it has 2 ns of a 10 ns cycle,
so ``post_cts.sdc`` now leaves out setup from ``scan_en`` for every stage
after the tree. Hold from it stays timed.

In cts-2 the write buffers, which have no ungated leaf within 83 um because
the flops beside them are gated, were clocked from their own buffer fed by a
level-4 net. The long wire clocked them 125 ps after the registers' mean, so
every ``wd_in`` pin failed hold by up to 104 ps::

    0 |  0 |  0 |  0 | +0.0% | -104.084 | -72827.984 | u_write_buffer.g_sram[0].u_sram.u_macro/wd_in[130]

``post_cts.tcl`` now moves such a buffer's input up the tree a level at a time
and keeps the level nearest the mean. In the trial this left the two write
buffers 17 ps and 27 ps late, and the first clean run (commit 65ce61c) fixed
hold with 8,801 buffers in place of 11,280.

The cfg_clk tree came out 266 ps shorter than the core_clk tree at the slow
corner. Twelve BUFx4 stages at the cfg_clk port bring its mean register
arrival to 3.2 ps of core_clk's in every trial.

After global routing only two enables of root clock gates still failed (run
grt-1, ``make report-place`` on ``5_1_grt.odb`` with its own SDC)::

    u_ingress_gate.u_cell/ENA (ICGx2_ASAP7_75t_L)  940.10  989.50  -49.40 (VIOLATED)
    u_buffer_gate.u_cell/ENA (ICGx2_ASAP7_75t_L)   926.76  936.97  -10.21 (VIOLATED)
    u_unit_gate.u_cell/ENA (ICGx2_ASAP7_75t_L)     993.89  986.82    7.07 (MET)
    u_queue_gate.u_cell/ENA (ICGx2_ASAP7_75t_L)   1068.43 1022.14   46.29 (MET)

The root gates see their edge about 340 ps before the registers, not the
270 ps that the specification's budget assumed. ``wq_valid`` arrives 380 ps
into the cycle and crosses from the west edge to the clock entry, and the
write buffer's busy term compared two counts before reaching its gate. Both
are RTL changes, recorded with the RTL freeze in the specification: the write
ingress gate now opens one cycle after ``wq_valid`` from a register on the
free clock, and the buffer's busy term is a register of its own.

The same database, measured by ``checks/layout/clock_arrival.tcl`` with
placement parasitics, had two core_clk port registers about 80 ps after the
mean (``u_write_ingress.ready_q`` and ``u_write_buffer.credit_return``), both
free-running flops among gated groups that hang on a distant ungated leaf.
Every other port register was within 30 ps. ``post_cts.tcl`` now moves any
port register that is more than 20 ps late up the tree in the same way as the
write buffers' clock buffers.

Global routing of grt-1 had no overflow on any layer, with M2 at 43%, M3 at
52% and M6 at 17% of its resource.

3. Not checked
==============

These trials used placement parasitics only and were not routed in detail.
Port-register arrival and hold are judged on the extracted database of the
first full run.
