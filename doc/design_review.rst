..
   ===========================================================================
   design_review.rst            Review findings, fixes and covers
   ===========================================================================

===========================
Dunedin-IME Design Review
===========================

1. Review of the Plan
=====================

The plan was reviewed against the requirements before design work started.
Each finding was worked through the plan as a failing case, and the plan was
fixed. Severity is high where a requirement fails, data is silently wrong or
the block hangs. The status is "passes" where the named bench or flow run
meets the case on the committed design, "fails" where the named run misses
the target, and "planned" while the run does not exist yet.
The findings are listed in the next table.

.. table:: Findings of the plan review

   ===  ==================================================  ========  ================================================  ==============================  =======
   No.  Failing case                                        Severity  Fix, or reason for none                           Cover                           Status
   ===  ==================================================  ========  ================================================  ==============================  =======
   1    Dispatch sends a line's four blocks on four         high      Each block goes to any free unit, one block a     ``test=workload`` line          passes 
        consecutive cycles. A unit stays busy for 10                  cycle, tagged with its slot or staging entry and  interval at 3 units (the     
        cycles, so with 3 units no line ever starts and               its chunk.                                        build); 4 and 5 not run
        the block hangs, and with 5 units lines start 9
        cycles apart (45 > 40).
   2    When idle, a key load gets no clock edge, a core    high      The enable of each root gate ORs the group's      ``test=workload`` (first key)   passes
        reset never reaches the gated key store, and a                busy state, waiting upstream work and the         ``test=core_reset`` (old key
        single read opens the round-unit gate for one edge            registered reset, and for request-side groups     gone), ``test=deadline``      
        and loses its block.                                          the port valid.                                   read after idle)
   3    After a core reset alone the credit counter and     high      ``core_rst_n`` is the channel reset, shared with  ``test=core_reset``             passes 
        the DIMM side disagree, so the buffer stalls or               the scheduler and the DIMM side. Reads in flight
        overruns, and reads in flight return into slots               are abandoned, and the credit counter restarts
        granted again, with wrong data and no error.                  at zero while the DIMM side grants its full
                                                                      count.
   4    Beat 0 arrives before its keystream and leaves as   high      Every beat to an allocated slot is recorded,      ``test=errors``                 passes 
        an error, so beat 1 is the only good beat and the             early ones included. Software can release a slot
        slot is never freed. After 128 such reads                     whose beat was lost.
        ``ri_ready`` stays low.
   5    Software clears ENABLE and writes KEY_LOAD back to  medium    The load is accepted only when the core logic     ``test=registers``              passes 
        back. A read accepted in the last ready cycle is              sees the engine disabled, both readys low, no
        still queued when the load is accepted, and its               queued read, no undispatched write block and no
        keystream mixes two keys with no error.                       busy round unit. Dispatch is held during
                                                                      expansion.
   6    A write of line A waits in the buffer for credits   high      ``wq_done`` pulses as each line leaves on         ``test=buffered_read``          passes 
        while a read of A is issued. The DIMM still holds             ``wo_``, in acceptance order, so the scheduler
        the old line, and the scheduler cannot tell when              can hold the read back. Its stated outcome was
        the write has left.                                           corrected later (Section 2, case 3).
   7    The second beat frees slot S at the bank read, and  high      A slot is freed no earlier than the cycle in      ``test=reads``                  passes 
        S is granted again two cycles later while the old             which its last beat leaves on ``pt_`` from R3.
        beat still leaves on ``pt_`` as slot S.
   8    The load XOR needs round key 0 in the cycle in      medium    Round key 0 reaches the load XOR from its own     ``test=workload`` line          passes 
        which round 10 needs round key 10. With one 11:1              flops, and the select covers round keys 1 to 10.  interval
        select a block takes 11 cycles, and 44 > 40.
   9    A root gate sees its edge about 270 ps before the   high      R0 and a ``cr_return`` register run on the free   runs cts-2 and grt-1 found      passes
        registers. ``cr_return`` from about 130 um away               clock and enable the groups behind them one       ``wq_valid`` 49 ps and the
        then misses the gate's setup after its 470 ps                 cycle later. The built tree showed 340 ps, and    buffer's busy term 10 ps
        budget, and ``rr_valid`` keeps less than the 5%               ``wq_valid`` now opens its gate a cycle later     late at their gates; in run
        placed margin.                                                too, from a register. Only ``ri_valid`` reaches   full-2 (frozen RTL) no gate
                                                                      a root gate from a port.                          enable fails at any corner
   10   The throughput goal passed two units at a 20-cycle  medium    The limits bound the unit count to 3 to 5, the    the bench's FIGURE lines and    passes 
        interval, the latency came from the workload run              worst latency to 5 and the late keystream lines   the goals check
        alone, and the 64-cycle target had no figure.                 to 0. The cell ceiling was kept at twice the
                                                                      estimate, since the unit count is set from the
                                                                      measured count.
   11   With both buffer SRAMs facing west and the drain    medium    The west SRAM is mirrored, so both face one       global route of runs grt-1,     passes
        to the east, about 1,030 nets cross the macros on             channel that holds the write registers and the    full-1, full-2: no overflow on
        M6, against about 450 usable tracks.                          drain multiplexer, fed from the north.            any layer, M6 at 16 to 17%
   12   At about 1.6 W/mm2, feeding the mesh at single      medium    The M9 straps are the block's supply pins, and    ir check of run full-6: 1.58%   passes
        points on thin M9 straps gives a drop of about                the analysis feeds the grid over them. The grid   (full-1 and full-2 failed at
        2.7%, over the 2% target.                                     is sized for the sign-off current, with a grid    up to 2.58%)
                                                                      of its own over each bank (Specification,
                                                                      Section 9.4).
   13   The flops of the plan, as scan flops, take about    medium    The outline comes from a trial synthesis that     runs synth-u3 and synth-fz      passes
        3,200 um2, which leaves too little for the logic              counts scan flops and macro hold buffers, and     (trial synthesis and RTL
        in a cell estimate of 5,500 um2.                              the crossings, pin spacing and grid are derived   freeze records)
                                                                      again from it.
   ===  ==================================================  ========  ================================================  ==============================  =======

2. Later Review
===============

A later review of the plan found the cases in the next table.

.. table:: Findings of the later review

   ===  ==================================================  ========  ================================================  ==============================  =======
   No.  Failing case                                        Severity  Fix, or reason for none                           Cover                           Status
   ===  ==================================================  ========  ================================================  ==============================  =======
   1    Both beats of a line return early, and the slot is  high      A slot is freed only when both beats are          ``test=errors``                 passes 
        freed while its blocks are pending. A late                    recorded and all four chunks are written.
        keystream write then marks a chunk of the reused
        slot complete, and the new read's beat leaves with
        wrong plaintext and no error.
   2    A software release frees a slot whose line is       high      A release is accepted only while the engine is    ``test=errors``                 passes 
        still in flight. Its beats then land in a slot                disabled and idle (Dunedin-IME Interface,
        that was granted to another read.                             Section 4.3).
   3    The plan said that a read of a buffered line        medium    Keeping the order of requests to one line is the  ``test=buffered_read``          passes 
        returns the DIMM's previous contents, but that                scheduler's duty, and the plaintext is undefined
        line is decrypted with the read's version, which              otherwise (Dunedin-IME Interface, Section 3.3).
        does not match. A write accepted while a read of
        its line is outstanding fails the same way.
   4    Writes that arrive after a read is accepted are     high      ``ri_ready`` reserves one write line ahead of     ``test=deadline``               passes 
        served in turn ahead of its blocks and push its               each waiting read line and ahead of the new one.
        keystream past 64 cycles.
   5    No maximum credit count was agreed with the DIMM    high      CREDIT_MAX is 64 and the counter holds 0 to 64.   ``test=writes``                 passes 
        side, so the counter can overflow and lose                    A credit above that is dropped and sets
        credits.                                                      STATUS.CREDIT_OVERFLOW.
   ===  ==================================================  ========  ================================================  ==============================  =======

3. Review of the Slot Gate
==========================

The move of the slot table and the free vector behind ``u_slot_gate``
(Dunedin-IME Specification, Section 13.1) was reviewed from the
specification and the change alone. The findings are listed in the next
table.

.. table:: Findings of the slot-gate review

   ===  ==================================================  ========  ================================================  ==============================  =======
   No.  Failing case                                        Severity  Fix, or reason for none                           Cover                           Status
   ===  ==================================================  ========  ================================================  ==============================  =======
   1    ``ri_valid`` reaches a second root gate through an  high      The other enable terms are registers, so          setup at SS in run full-6       passes
        OR of eight terms. Late in its budget it misses               ``ri_valid`` has the OR's last stage. The flow    (+5.4 ps worst, every gate
        setup at the gate, and in a grant cycle the free              places the gate at the clock entry with the       enable met)
        vector and the allocated flags keep the old                   others. If the path fails, ``free_q`` goes back
        values while the offer register moves on, so one              to the free clock.
        slot is offered twice.
   2    The grant loop (``free_q`` to the offer and group   medium    The tree and the routed timing decide it. The     setup and hold of run full-6    passes
        registers and back) now parts at the root, so no              loop had 47 ps of reserve.                        (+5.4 and +1.9 ps worst)
        common path removes the 5% derate on the shared
        tree.
   3    The idle-power gain is an estimate only.            medium    The idle window is measured by the closing run,   ``idle_power`` of run full-6:   passes
                                                                      and Section 13.1 gets the measured figure.        12.8%
   4    No test isolates an enable term: a missing          medium    Two directed runs judge each release from an      ``test=slot_release`` and       passes
        software-release, write-back-release or history               idle engine with 120 quiet cycles around it.      ``test=slot_events`` in the
        term would lose a release or hold a chunk                     Dropping one enable term at a time, 7 of 8 drops  gating check of ``make ci``,
        incomplete.                                                   fail. A dropped core_reset term passes every      14 of 14 runs pass
                                                                      run, because slot_searching is high from the
                                                                      second cycle of any reset of legal length.
   5    The rule of Section 11 left out ``scan_en``: in     low       The rule now requires ``scan_en`` low and names   Section 11                      passes
        shift mode every gated clock rises with all                   the edge that ends the cycle.
        enables low.
   6    "Every line taken has left on ``wo_``" was          low       Reworded: every line whose beat 0 was accepted    Section 11                      passes
        ambiguous for a line whose beat 1 is late.                    has had its ``wq_done``.
   7    With all 128 slots held by lost beats the gate      low       None. It costs power only, in a state that        none                            open
        stays open, because "no slot offered" keeps it                software must clear by releases.
        open.
   8    The table left out the release one cycle after a    low       Added to the table.                               Section 11                      passes
        last chunk write.
   9    ``ri_valid`` held high while ``ri_ready`` is low    low       None. It costs power only, as for                 none                            open
        keeps the gate open.                                          ``u_queue_gate``.
   ===  ==================================================  ========  ================================================  ==============================  =======

The sign-off command takes at most 12 bench runs, so the two slot runs are
run by ``tb/run.sh`` and by the gating check of ``make ci``, and not by the
sign-off's bench, coverage or mutant scores. The cover of finding 4 was
judged by dropping one term at a time from the enable of ``u_slot_gate`` in
a copy of the RTL, with the 14 runs of ``tb/run.sh``. The results are given
in the next table. The copies are not kept.

.. table:: Enable terms of the slot gate dropped one at a time

   ====================  ================================================================
   Term dropped          Runs that fail
   ====================  ================================================================
   ``ri_valid``          13 of 14 (all but writes)
   ``slot_searching``    12 of 14 (all but writes and buffered_read)
   ``table_busy``        errors, deadline, buffered_read, resets, slot_release, slot_events
   ``lookup_valid``      12 of 14 (all but writes and random seed 2)
   ``keystream_valid``   13 of 14 (all but writes)
   ``software_release``  errors, slot_release
   ``return_release``    reads, errors, deadline, slot_release, slot_events
   ``core_reset``        none
   ====================  ================================================================

Two weaknesses remain. The ``core_reset`` term cannot be caught at the
ports, because ``slot_searching`` keeps the clock running through any core
reset of two cycles or more, and the minimum is 16. A copy of slot_events
with a one-cycle reset caught it, but that reset is outside the
specification, so the run was not added. Inside ``table_busy``, the
write-back release register alone can also be dropped without a failure,
since the chunk-write history is still high in that cycle.

4. Review of the Write-Only Key ECO
===================================

The ECO plan of release 1.1 (Section 15 of the specification) was given,
with the requirements, to a reviewer who had no part in it, after the RTL
patch was written and before the ECO was run on a database. The reviewer
reported five faults. They are listed in the next table, each with the fix
and the run or test that covers it.

.. table:: Findings of the ECO plan review

   ===  ==================================================  ========  ================================================  ==============================  =======
   No.  Failing case                                        Severity  Fix, or reason for none                           Cover                           Status
   ===  ==================================================  ========  ================================================  ==============================  =======
   1    The 128 key and inverter nets are rerouted in       high      The slack through every one of them was read in   ``check-eco_paths``: every      passes
        full. A shorter or longer wire moves hold on the              release 1.0.1 before the patch, with the sign-    net whose routing changed,
        key registers' other loads (shift links among                 off parasitics: hold +31.5 ps at FF and setup     before and after, both modes,
        them) against +1.9 ps at FF, and with no cell                 +1441 ps at SS at worst, in both modes, so a      SS, TT and FF; SIGNOFF PASS
        allowed to be added or resized, a miss could not              full reroute was kept. Every rerouted net is      of the ECO configuration
        be repaired.                                                  timed again after the ECO.
   2    The held metal layers were to be read from the      medium    The layers were set in the configuration before   [frozen] layers of the ECO      passes
        routed result, so the frozen check could not                  the recorded run, from development run eco-3,     configuration in run full-8;
        fail.                                                         and the recorded run is checked against them.     in eco-3 it failed on M1
                                                                      Only M8, M9 and the vias above M7 are held,
                                                                      since the rerouted key nets use M1 to M7.
   3    The constants are existing tie cells whose nets     medium    The zeros are shared over both TIELOx1 cells,     sign-off electrical (slew),     open
        reach the block's ports or a macro pin: one                   at most 80 on each. Run eco-3 had put all 125 on  structure and LVS of the ECO
        TIELOx1 gets 126 loads, the net of                            one and missed the 320 ps slew limit at its far   configuration; integration
        ``s_axi_bresp[0]``, and a TIEHI of an SRAM pin                pins (341 ps at FF). No other constant exists in  notes, Section 13
        gets 3 more. A glitch coupled onto the port net at            the block, so the port nets stay shared, which
        the chip reaches every KEYn input of the read                 the integration notes state.
        multiplexer.
   4    Antenna repair after rerouting would add diodes     medium    The kit has no antenna rules (the sign-off        ``cells_added`` goal;           passes
        (a cell added) or leave violations.                           antenna check is not applicable), so no repair    ``check_antennas`` log of the
                                                                      is run and no diode is added.                     ECO stage
   5    The tests as planned do not meet a read and a       low       The patched testbench takes a read and a write    patched ``test=registers``,     passes
        write of one KEYn in one cycle, a read during a               of one KEYn in one cycle, reads a key register    ``test=resets``,
        key load or a read in the first cycle after a                 during every load and in the first cycle after    ``test=core_reset`` and
        reset, and keys whose bits are rarely 1 would not             each reset, and checks each key loaded without    ``test=cfg_reset``, on the RTL
        catch a key input tied at the wrong gate.                     new writes through the keystream, with the        and in gate simulation of the
                                                                      FIPS-197 key, the all-zero key and random keys.   ECO's final netlist
   ===  ==================================================  ========  ================================================  ==============================  =======
