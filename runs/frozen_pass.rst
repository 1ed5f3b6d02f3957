..
   ===========================================================================
   frozen_pass.rst              Full run of the frozen RTL
   ===========================================================================

=======================================
Run Record: Frozen RTL to GDS (full-2)
=======================================

1. Run
======

Run full-2 is ``make final`` and ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone, with 6 threads, built with the frozen RTL (commit 8e270ac) and
the flow of commit abdcb37. The clone was started at 1eb5baa and pulled the
later commits before the stage that each one changed: the midpoint arrivals of
7f7d6b0 before the clock tree, and the net renaming of 2e5dea2 before the
final report. Sign-off ran with the configuration, pending list and checks of
commit b2946b8, whose flow differs from the built one only in the
``scan_out`` buffers of ``scan_stitch.tcl``. The own checks ran beside the
command, two or three at a time, instead of after it.

.. table:: Stage times, 6 threads

   ==========================  =========
   Stage                       Minutes
   ==========================  =========
   synthesis to placement      11
   clock tree and repair       9
   global route and repair     13
   detailed route              97
   final report and GDS        10
   sign-off command            20
   ==========================  =========

The clock tree needed 10,086 hold buffers, and after its repair the flow's own
figures were +9.7 ps of setup and +11.8 ps of hold. No port register was
more than 20 ps late by the placement estimate, so none was moved. Global
routing had no overflow (M2 43%, M3 51%, M6 17%), and detailed routing ended
with 0 violations after 31,320, 4,792 and 3,657 in its first passes.

2. Results by class
===================

The sign-off command ended with SIGNOFF OPEN: 23 checks passed, and ir,
slack, clocks and electrical failed, each on a row of the pending list. The
misses are listed in the next table.

.. table:: Misses of full-2

   ==============  =========================================================  ===========================
   Check           Miss                                                       Limit
   ==============  =========================================================  ===========================
   slack           setup -8.6 ps at SS (func), 2 endpoints, key_start to      0
                   the key expansion's S-box registers
   slack           hold -12.3 ps at FF (func and shift), 36 endpoints, round  0
                   unit results to ``wdata_in`` of keystream banks 0 and 1
   clocks          port skew 61.7 ps at SS, 54.4 at TT, 50.3 at FF,           47.2 ps (5% of 943 ps)
                   ``u_slot_alloc.free_q[83]`` and 7 others of 2,011
   clocks          clock-pin slew 73.6 ps at TT on 5 of 12,362 pins           60 ps
                   (``u_return_path.r0_data_q``)
   electrical      data slew 336 ps at SS (354 at FF) on 43 to 85 SE pins     320 ps (Liberty)
                   of the write buffer's address array, on the scan_en tree
   electrical      5 ``scan_out`` ports meet logic with no buffer between     a buffer at each port
   ir              2.58% on VDD at bank 6, 2.48% on VSS at bank 2              2%
   ==============  =========================================================  ===========================

Gate-level simulation, equivalence with the RTL, crossings, structure,
placement, macros, grid, routing, DRC (0 judged violations), LVS, corners,
parasitics, power, the SDC, constraint and exception checks and the goals
passed. Lines from the command's report::

    OPEN  slack        33 of 36 items passed
      fail setup/func/SS: -0.008599 ns, key_start$_SDFF_PP0_/QN to u_key_expand.g_sub[1].u_sbox.data_out[0]$_DFF_P_/D; 2 of 25898 endpoints miss
      fail hold/func/FF: -0.012268 ns, g_unit[0].u_round_unit.result[63]$_DFFE_PP_/QN to u_return_path.g_bank[1].u_bank.u_macro/wdata_in[7]; 36 of 25898 endpoints miss
    OPEN  clocks       11 of 16 items passed
      fail port_skew/func/SS/core_clk: 0.061665 ns (at most 0.04715), u_slot_alloc.free_q[83]$_SDFF_PP1_/CLK at 0.4324, mean 0.3708; 8 of 2011 port registers over
      fail slew/func/TT: 73.603 ps (at most 60), u_return_path.r0_data_q[124]$_DFF_P_/CLK; 5 of 12362 pins over
    OPEN  ir           0 of 2 items passed
      fail drop/VDD: 2.5807 % (at most 2), 18.1 mV at u_return_path.g_bank[6].u_bank.u_macro (129.944, 184.08)
    SIGNOFF OPEN dunedin_ime (not signed off): 23 passed; open: ir, slack, clocks, electrical

The gate-enable misses of the clock-tree trials are gone: no root gate's
enable appears among the failing paths at any corner.

.. table:: Main figures, full-1 and full-2

   ==========================  ==================  ==================
   Figure                      full-1              full-2
   ==========================  ==================  ==================
   setup slack, SS, TT, FF     -6.7, +128, +199    -8.6, +154, +212
   hold slack, SS, TT, FF      +25.6, +12.6, -7.7  +14.3, +8.0, -12.3
   port skew at SS             57.6 ps             61.7 ps
   clock-pin slew at TT        64.6 ps             73.6 ps
   placed cells                99,906              100,494
   standard-cell area          12,832 um2          12,880 um2
   utilization                 57.7%               58.3%
   wire length                 689,372 um          682,016 um
   sustained power             104.7 mW            104.7 mW
   IR drop                     2.56%               2.58%
   SLVT share                  12.6%               14.1%
   ==========================  ==================  ==================

The project's own checks are in the next table.

.. table:: Own checks of full-2

   ============================  =======  ==========================================================
   Check                         Result   Figure
   ============================  =======  ==========================================================
   scan shift                    pass     12,362 flops on 8 chains flushed at 100 MHz, 248 s
   scan shift self-test          pass     3 broken chains failed, intact and detour copies passed
   four-state reset              pass     RTL and final netlist, 5 reset orders
   four-state reset self-test    pass     both lost resets failed
   SLVT share                    pass     14.1% of 100,494 cells (limit 28%)
   floorplan utilization         pass     54.6% at floorplan (51% to 57%)
   idle power                    fail     19.5% of sustained cell power (7.70 of 39.45 mW)
   clock arrival, func           fail     core_clk port register +61.7, +54.4, +50.3 ps at SS, TT, FF
   clock arrival, shift          pass     within +61.7 ps at every corner (500 ps)
   ============================  =======  ==========================================================

3. Causes and next fixes
========================

The setup and hold misses are those of full-1, a little larger, on the same
paths, and are left to an ECO on the routed database. The port-skew miss moved
from the credit-return register to the slot allocator's free vector, which
also runs on the free clock among gated groups. ``post_cts.tcl`` judged it
by the placement estimate, which put it within 20 ps, while the extracted
tree clocks it 62 ps late, so the threshold must account for the estimate's
error or the move must be checked after routing. The data-slew misses moved
from the select net of full-1 to the scan-enable tree of the write buffer,
both long nets that the estimate did not see, so repair needs a slew margin.
The ``scan_out`` buffers are in the flow since commit a309a02. The IR drop is
unchanged, since the grid is the same (runs/first_pass.rst, section 3).

4. Not checked
==============

The DRC deck ran on a sample of windows. The macros have no layout and were
taken as their LEF pins in DRC and LVS, and power, IR drop and paths through
the macros rest on their typical views.
