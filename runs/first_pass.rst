..
   ===========================================================================
   first_pass.rst               First full run to GDS and sign-off
   ===========================================================================

=====================================
Run Record: First Full Pass (full-1)
=====================================

1. Run
======

Run full-1 is ``make final`` on a clean clone of commit 65ce61c with 8
threads, which carries the RTL of 137938d (before RTL freeze). The netlist
that the final report wrote did not read back into Yosys, because each
cfg_clk balance buffer and its output net had the same name. The net renaming
of commit 2e5dea2 (``flow/final_names.tcl``) was therefore run once by hand on
the final database, and then ``signoff run signoff/dunedin_ime.toml --record``
and the project's own checks ran with the configuration and scripts of
commit 30a85fb. The stages took the times in the next table.

.. table:: Stage times, 8 threads

   ==========================  =========
   Stage                       Minutes
   ==========================  =========
   synthesis to placement      18
   clock tree and repair       8
   global route and repair     13
   detailed route              74
   final report and GDS        10
   sign-off command            18
   ==========================  =========

Global routing was judged on the trial grt-1 (runs/clock_tree.rst) before
this run's detailed routing started, and full-1's own global route also had
no overflow, with M2 at 42%, M3 at 51% and M6 at 16% of their resource.
Detailed routing went from 32,165 violations after its first pass to 4,965,
3,817 and, after its last pass, 0.

2. Results by class
===================

The sign-off command ended with SIGNOFF FAIL. Most of its failures were
pending rows written before the run, for checks that now pass, and the rows
were taken out. The real misses are listed by class in the next table.

.. table:: Misses of full-1

   ==============  =========================================================  ===========================
   Check           Miss                                                       Limit
   ==============  =========================================================  ===========================
   slack           setup -6.7 ps at SS (func), 2 endpoints, key_start to      0
                   the key expansion's S-box registers
   slack           hold -7.7 ps at FF (func and shift), 10 endpoints, round   0
                   unit results to ``wdata_in`` of keystream bank 0
   clocks          port skew 57.6 ps at SS, ``u_write_buffer.credit_return``  47.2 ps (5% of 943 ps)
                   and one other of 2,009 port registers
   clocks          clock-pin slew 64.6 ps at TT on 3 of 12,360 pins           60 ps
                   (``u_return_path.r0_data_q``)
   electrical      data slew 356 ps at SS (372 at FF) on 71 to 93 pins, all   320 ps (Liberty)
                   on one net of fanout 113 from a placement buffer
   electrical      7 ``scan_out`` ports meet logic with no buffer between     a buffer at each port
   ir              2.52% on VDD, 2.56% on VSS, at keystream bank 2            2%
   structure       ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` constant         listed under allow
   ==============  =========================================================  ===========================

Lines from the command's report of full-1 (paths shortened)::

    OPEN  slack        33 of 36 items passed
      fail setup/func/SS: -0.006651 ns, key_start$_SDFF_PP0_/QN to u_key_expand.g_sub[3].u_sbox.data_out[1]$_DFF_P_/D; 2 of 25894 endpoints miss
      fail hold/func/FF: -0.007721 ns, g_unit[0].u_round_unit.result[111]$_DFFE_PP_/QN to u_return_path.g_bank[0].u_bank.u_macro/wdata_in[23]; 10 of 25894 endpoints miss
    OPEN  clocks       13 of 16 items passed
      fail port_skew/func/SS/core_clk: 0.057563 ns (at most 0.04715), u_write_buffer.credit_return$_SDFF_PP0_/CLK at 0.4264, mean 0.3688
      fail slew/func/TT: 64.598 ps (at most 60), u_return_path.r0_data_q[119]$_DFF_P_/CLK; 3 of 12360 pins over
    OPEN  electrical   6 of 13 items passed
      fail slew/func/FF: 93 pins over; worst _094723_/A3 0.3724 ns (at most 0.32)
      fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2], ...
    OPEN  ir           0 of 2 items passed
      fail drop/VSS: 2.5647 % (at most 2), 18 mV at u_return_path.g_bank[2].u_bank.u_macro (93.764, 184.512)

The following passed: gate-level simulation of all 12 runs on the synthesized
and final netlists, equivalence with the RTL, crossings, placement, macros,
grid, routing (0 router violations, no opens or shorts), antennas (the kit
has none), DRC (0 judged violations on 69 of 345 windows), LVS, corners,
parasitics, power, the SDC, constraint and exception checks, and the goals.

.. table:: Main figures of full-1

   ==========================  ==================
   Figure                      Value
   ==========================  ==================
   setup slack, func SS        -6.7 ps
   setup slack, func TT, FF    +128.4, +198.7 ps
   hold slack, SS, TT, FF      +25.6, +12.6, -7.7 ps
   clock latency, mean         395 ps
   clock skew, all registers   114 ps
   placed cells                99,906
   standard-cell area          12,832 um2
   utilization                 57.7%
   wire length                 689,372 um
   power, sustained workload   104.7 mW (65.3 mW of it the macros)
   IR drop                     2.56%
   ==========================  ==================

The project's own checks ran on the same database with the scripts of commit
30a85fb, and the clock arrival checks with those of commit adf8f65, whose
shift mode times the clock gates through their enables. Their results are in
the next table.

.. table:: Own checks of full-1

   ============================  =======  ==========================================================
   Check                         Result   Figure
   ============================  =======  ==========================================================
   scan shift                    pass     12,360 flops on 8 chains flushed at 100 MHz, 171 s
   scan shift self-test          pass     3 broken chains failed, intact and detour copies passed
   four-state reset              pass     RTL and final netlist, 5 reset orders, 52 s
   four-state reset self-test    pass     both lost resets failed
   SLVT share                    pass     12.6% of 99,906 cells (limit 28%)
   floorplan utilization         pass     54.3% at floorplan (51% to 57%)
   idle power                    fail     19.5% of sustained cell power (7.67 of 39.43 mW)
   clock arrival, func SS        fail     core_clk port register +57.6 ps from the mean (47.2 ps)
   clock arrival, func TT, FF    pass     +43.5 ps and +36.3 ps, cfg_clk within 5 ps
   clock arrival, shift          pass     within +57.6 ps at every corner (500 ps)
   ============================  =======  ==========================================================

The mean insertion delay was 369 ps for core_clk and 395 ps for cfg_clk at
SS. The idle window's cell power splits into the free-running clock trunk and
ungated trees (2.7 mW), the slot table's free-running flops (1.2 mW), hold
buffers (1.1 mW), other logic (1.4 mW) and R0 (0.7 mW).

3. Causes and next fixes
========================

The hold misses end on the banks' write-data pins, which the macros' typical
view alone times, and the setup miss is the key-start path that placement
had already made critical. Both are small enough for an ECO on the routed
database with the extracted parasitics.

The port-skew miss is the free-running credit-return register, which hangs on
a distant ungated leaf. ``post_cts.tcl`` moves such registers up the tree
since commit fee38de, after this run was built.

The slew misses sit on one select net that a placement buffer drives across a
wide multiplexer, whose long wire the flow's estimate did not see. The
``scan_out`` ports are driven by the last flop of each chain, which also
drives logic, so ``scan_stitch.tcl`` must put a buffer in front of each port.

The IR drop lands on the keystream banks. The mesh was sized for 1.2 mW a
bank, but the banks' Liberty views give the ten macros 65 mW at full rate,
and the eight banks sit together in the north-east. The command's voltage map
puts the four lowest nodes on the banks' supply pins (682 to 683 mV), while
cells around them stay at 684 to 692 mV, so both the local stack from the
M4 bars through M5 and the mesh over the bank region need more metal: denser
M5 straps over the macros in the macro grid, and denser M8 and M9 over the
banks (review finding 12).

Idle power misses because the free-running parts of the design (the trunk,
the slot table and allocator, R0) draw nearly as much in idle as under load.
Gating the slot table's flags with a local enable and R0 with ``rr_valid``,
and swapping idle hold buffers to higher Vt, are the next candidates.

4. Not checked
==============

The DRC deck ran on a sample of windows, as the command draws them. The
macros have no layout and were taken as their LEF pins in DRC and LVS. Power
and IR drop rest on the macros' typical, estimated views. The RTL of this run
is not the frozen RTL.
