..
   ===========================================================================
   closure.rst                  Closure of run full-2's misses by class
   ===========================================================================

===============================
Run Record: Closure by Class
===============================

1. Starting point
=================

Run full-2 (frozen RTL 8e270ac, flow abdcb37) ended SIGNOFF OPEN with the
misses listed in the next table. Each class was traced to its cause in
full-2's reports and database, and the fixes went into one flow, tried on
full-2's placement (runs cts-3 to cts-7, clock tree only) and on a trial to
global route (run grt-2), before the closing run.

.. table:: Misses of run full-2

   ============================  ===============================  ===============
   Check                         Figure                           Limit
   ============================  ===============================  ===============
   setup, SS func                -8.6 ps, 2 endpoints             0
   hold, FF func and shift       -12.3 ps, 36 endpoints           0
   port-register skew            61.7 / 54.4 / 50.3 ps SS/TT/FF   47.2 ps
   clock-pin slew, TT            73.6 ps                          60 ps
   data slew, FF                 354 ps on scan_en SE pins        320 ps
   scan_out buffers              5 ports unbuffered               every port
   static IR drop                2.58% VDD, 2.48% VSS             2%
   idle power                    19.5% (7.70 of 39.45 mW)         15%
   ============================  ===============================  ===============

2. Hold buffers
===============

Full-2's tree and repair put in 10,830 hold buffers, one placed cell in ten.
``make report-hold`` classes them by the pins that their output reaches
through buffers. Shift links (a flop's QN to the next flop's SI) are classed
by where the two flops hang in the tree.

.. table:: Hold buffers of run full-2 by protected pins

   ==========================  =======
   Class                       Buffers
   ==========================  =======
   scan SI only                3,294
   scan SI and logic           867
   functional D only           1,832
   macro pins only             1,752
   logic and macro pins        174
   other logic                 2,889
   other                       22
   ==========================  =======

.. table:: Shift links of run full-2

   ==============================  =====  =======
   Link                            Links  Buffers
   ==============================  =====  =======
   both flops on one leaf          4,052  3
   one gate group, two leaves      7,198  2,084
   two gate groups                 1,104  2,056
   ==============================  =====  =======

The shift links are the largest class. The chains were stitched at
placement by location, before the tree existed, so a chain stepped between
clock-gate groups and leaves at random. Launch and capture of a link between
two groups part at the root gates, above about 300 ps of insertion, and the
5% derates on that non-common path (about 30 ps at FF) come on top of the
flop's hold time, the 8 ps uncertainty and the flow's 12 ps margin, against
a QN-to-SI path of about 25 ps. Within one leaf the common path runs to the
leaf buffer, and no buffer was needed.

The macro class follows from the macros' Liberty, which gives every input a
hold time of 50 ps at every corner. Sign-off timed full-2's macro clocks 30
to 60 ps after the registers that feed them (FF: banks 264 to 304 ps, write
buffers 286 and 298 ps, against about 235 ps at the flops), because the
bank pins hung on the nearest leaf and the write buffers' own buffers were
climbed to the mean. Setup into the macros had 98 ps or more to spare at SS
(banks' write data) and 471 ps (write buffers' data).

The functional D class is mostly port inputs (``wq_data``, ``rr_data``,
``wq_addr``, ``wq_version``) and the return path. The input budgets count
from the register nearest the mean with a minimum delay of 0, so every
capture register at or after the mean needs about one buffer.

The flow's hold after its repair at global route was at least +11.8 ps by
its own estimate, and sign-off read -12.3 ps on the banks' write data, so
the estimate was about 24 ps short on those paths and 14 to 17 ps on the
shift and D paths (-5.1 and -1.9 ps at sign-off). The 12 ps margin was
kept, and the ECO stage repairs what remains with extracted parasitics.

The fixes, in ``pre_cts.tcl``, ``post_cts.tcl`` and ``scan_reorder.tcl``:

* Chains are put in order of clock-gate group, leaf and stitched place after
  the tree (same flops on each chain). On full-2's tree, links between
  groups fell from 1,104 to 24 and links between leaves of one group from
  7,198 to 1,191.
* Every macro clock pin gets a buffer of its own, moved up the tree until it
  arrives ahead of the registers that feed it: banks 50 ps ahead of the
  register mean at SS, write buffers 80 ps ahead of the mean arrival of the
  registers in their inputs' fan-in, which sit on an early gated branch.
* Free port registers get leaves of their own at the mean (Section 4), so
  that the input budgets, which count from the register nearest the mean,
  no longer fall on registers that are far early or late.

The trials ran the clock-tree stage alone on full-2's placement and netlist
(before the slot gate), each with the flow's repair at both corners and the
12 ps hold margin. Runs cts-4 and grt-2 ran commit 07f073d with the delay
stages for early leaves added, which commit b6f2bd1 holds with the macro
change of cts-7. The next table gives the hold buffers after that repair.

.. table:: Hold buffers at the tree stage, trials on run full-2's placement

   ================  =====================================================  =======  =====  =====
   Run               Change                                                 Buffers  SI     Macro
   ================  =====================================================  =======  =====  =====
   full-2            as built (SI and macro from the final database)        10,086   4,161  1,926
   cts-3             chain order, macros 50 ps ahead of the mean, free       6,451    n/r    n/r
                     port leaves climbed only
   cts-4             and free port leaves delayed to the mean               7,156    240    1,520
   cts-7             and write buffers ahead of their fan-in registers      4,767    220    326
   ================  =====================================================  =======  =====  =====

Run cts-4 left the write buffers' data inputs as the largest macro class,
which led to cts-7. The trial to global route (grt-2, RTL with the slot gate,
flow of cts-4) put in 8,540 hold buffers at the tree stage, 2,355 of them on
macro pins and 2,363 of those on the write buffers' data inputs, and 336 more
at global route, with no overflow and setup +5.3 ps after repair. Runs cts-5 and cts-6 were stopped in the macro step (an
SDC query missing from OpenROAD, and a fan-in count that did not hold for
the banks). "n/r" marks a class that was not reported for that run. In
cts-7 the remaining classes are functional D pins (2,892, mostly port
inputs) and logic (1,301). Setup after repair was +4.4 ps and hold +11.7 ps
at the flow's estimate.

3. Setup
========

Full-2's two failing endpoints were S-box registers of the key expansion,
at -8.6 ps. The path starts at ``key_start``, a free-running register whose
QN drives an INVx6 with 69 loads and a BUFx3 with 23, through 16 stages. Its
clock came through the builder's delay buffers and arrived at 424 ps, while
the key group's gated clock reached the S-box registers at 339 ps, so 85 ps
of the period was lost to skew. The path needs no RTL change. Free
registers more than 25 ps off the mean now get leaves of their own at the
mean with the port registers (Section 4), and whatever remains after the
tree goes to the ECO stage, which swaps flavours on the path.

The ECO stage was tried on full-2's routed database (``make eco`` on a copy):

.. table:: ECO stage on run full-2's routed database

   =====================  ========  ========
   Figure                 Before    After
   =====================  ========  ========
   setup WNS, SS (ps)     -8.6      +15.1
   setup TNS, SS (ps)     -11.8     0.0
   hold WNS, FF (ps)      -12.3     -0.8
   hold TNS, FF (ps)      -106.4    -2.1
   cells swapped                    212
   SLVT share             14.11%    14.10%
   =====================  ========  ========

Its own extraction and SDC gave full-2's sign-off figures to 0.1 ps before
the swaps. Three hold endpoints were left within 1 ps, on paths with no cell
that could change flavour without giving up setup. A repair with new
buffers was tried first on the same database and dropped: the detailed
route that it needs reroutes every net on this OpenROAD (the router reached
1.4 million violations and 40 GB a third of the way through with the old
wires kept, and ran at the length of a full route with them removed).

4. Clocks
=========

Port-register skew failed at ``u_slot_alloc.free_q[83]`` and seven others,
62 ps after the mean at SS. Those were free-running port registers that the
builder had hung on ungated leaves among gated groups, and that the flow
then moved up onto trunk nets to bring them forward, judged by the
placement estimate. The clock-pin slew of 73.6 ps at TT was on five pins of
``u_return_path.r0_data_q`` hung the same way on a long trunk net. Free
port registers, and free registers more than 25 ps off the mean, now get
leaves of their own: clusters of at most 16 within 12 um on a BUFx8 at
their centre, hung on the nearest ungated leaf net and moved up the tree
while late. The free leaves arrive 25 to 65 ps ahead of the gated groups,
which hold most registers and so set the mean, so a leaf still early gets
BUFx4 stages in front of it until it is within half a stage. No flop hangs
on a trunk net any more. The slot gate (Section 7) took the slot
allocator's free vector off the free clock as well.

The trials measured the leaves within 11 ps of the mean at SS by the
placement estimate (full-2's placement: 89 leaves, 176 stages; grt-2: 25
leaves, 58 stages). The closing run judges them after extraction with the
project's clock-arrival check at every corner and mode.

5. Electrical
=============

The data slew of 354 ps at FF was on a buffer that repair had given 43 to
85 SE pins of the write buffer's address array on the ``scan_en`` net. The
``scan_en`` tree is now built by region at placement (``scan_stitch.tcl``):
leaves of at most 24 loads in 16 um squares, branches of at most 12 leaves
in 48 um squares and trunks of at most 12 branches in 110 um squares, fed
from the port buffer. Placement's own buffers on the net are removed first
(476 in grt-2, for 12,370 pins through 578 leaves, 58 branches and 7
trunks). Repair keeps a 15% slew margin and a 10% capacitance margin,
since placement estimates read about 10% short of sign-off on full-2's
worst net. The ``scan_out`` ports have their own buffers since a309a02, and
the closing run is the first to take them through sign-off.

6. IR drop
==========

Full-2's static drop of 2.58% on VDD (bank 6) and 2.48% on VSS (bank 2) was
spread over the whole stack: at bank 6 on VDD 3.6 mV from M9 to M8, 5.0 mV
from M8 to M7, 4.0 mV from M7 to M6, 3.9 mV from M6 to M5 and 1.5 mV into
the M4 bars. ``checks/power/ir_map.py`` tables the worst nodes of a
sign-off IR folder and draws the map (full-2's is
``checks/power/ir_map_full-2.png``). The grid was sized for the current
that sign-off uses (Dunedin-IME Specification, Section 9.4): M8 became a
1.6 um mesh at 5.4 um, and every bank got four M5 straps of each net on its
M4 bars and two M7 straps up to M8. The project's estimate with sign-off's
currents, sources and resistances reproduced full-2's 2.58% and 2.48% on
the old grid and gave 1.08% and 1.22% on the new one, on full-2's
placement.

7. Idle power
=============

Idle standard-cell power was broken down from full-2's per-instance power
of the idle window, with each clock buffer's power shared over the
registers below it. The largest groups are in the next table.

.. table:: Idle power of run full-2 by group

   ======================================  ======  ==========
   Group                                   Cells   Idle (mW)
   ======================================  ======  ==========
   slot table flops                        923     1.234
   slot table's share of the tree          195     1.604
   free vector flops and tree share        160     0.408
   R0 flops and tree share                 322     1.046
   hold buffers                            10,830  1.206
   input buffers                           813     0.459
   cfg_clk flops and tree                  226     0.252
   other                                           1.495
   total                                           7.704
   ======================================  ======  ==========

The slot table and the free vector were moved behind a seventh root gate,
``u_slot_gate`` (Dunedin-IME Specification, Section 13.1), an estimated 3.2
mW. R0 stays free, because ``rr_valid`` arrives too late for a root gate. R0
and the input buffers draw power in idle because the workload keeps
``rr_data`` toggling. The change went through a review of its own (design
review, Section 3), and the gating rule is judged on the RTL by the
project's gating check.

8. Closing run full-3
=====================

Run full-3 went from a clean clone of commit 7b85397 through ``make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record``. Its first sign-off found DRC and LVS
failing on the GDS: 196 wires missing from it and 21,197 markers in rules
that stock blocks keep clean (V1.M2.EN.2, M2.S.6, M3.S.6, V1.S.3). The ECO
stage had written its database from the session that extracted it, and the
extraction had rewritten the wires: on 3,000 nets compared, every wire had
fewer segments and a shorter length than in ORFS's routed database. Commit
6aa0d6d applies the swaps to the routed database as ORFS wrote it, and the
same clone was brought to that commit and ``make signoff`` run again. Only
the ECO stage's inputs had changed, so it restarted there (the same 33
swaps, the wires then equal to the route's on the 3,000 nets). Before the
sign-off step the clone was brought to commit 69f6ffa, whose pending list
held only the ``scan_in[7]`` row. The figures below are this second
sign-off's.

.. table:: Run full-3 against run full-2

   ==============================  ========================  ========================
   Figure                          full-2                    full-3
   ==============================  ========================  ========================
   setup WNS SS / TT / FF (ps)     -8.6 / +154.4 / +211.7    +13.3 / +132.1 / +186.7
   hold WNS SS / TT / FF (ps)      +14.3 / +8.0 / -12.3      +16.6 / +13.7 / +3.3
   port-register skew SS (ps)      61.7                      122.3 (fail)
   clock-pin slew (ps)             73.6 at TT                24.5
   data slew                       354 ps, 85 pins over      0 pins over
   port buffers                    5 scan_out ports          scan_in[7] (open)
   static IR drop                  2.58% VDD, 2.48% VSS      1.64% VDD, 1.67% VSS
   DRC, LVS, router violations     0, pass, 0                0, pass, 0
   hold buffers                    10,830                    5,785
   placed cells                    100,494                   95,665
   cell area (um2)                 12,880                    12,542
   utilization                     58.3%                     57.2%
   wire length (um)                682,016                   678,050
   sustained power (mW)            104.7                     105.4
   SLVT share                      14.1%                     16.6%
   ==============================  ========================  ========================

The ECO stage found setup at -1.9 ps (SS) and hold at -2.1 ps (FF), one
endpoint each, no slew or capacitance violation, and 32.5 ps of clock-pin
slew at SS. It swapped 14 cells for setup and 19 for hold, which gave
+13.3 ps and +3.3 ps, as sign-off then read. The tree stage put in 5,649
hold buffers and global route 136 more. The next table classes the 5,785
hold buffers of the final database by protected pins.

.. table:: Hold buffers by protected pins, full-2 and full-3

   ==========================  =======  =======
   Class                       full-2   full-3
   ==========================  =======  =======
   scan SI only                3,294    223
   scan SI and logic           867      24
   functional D only           1,832    2,934
   macro pins only             1,752    803
   logic and macro pins        174      20
   other logic                 2,889    1,763
   other                       22       18
   total                       10,830   5,785
   ==========================  =======  =======

Shift links between two gate groups fell from 1,104 to 27 (42 buffers), and
links between two leaves of a group from 7,198 to 1,261 (194 buffers). The
functional D class grew, since the free port registers are no longer early
and the input budgets' minimum delay of 0 counts from the register nearest
the mean. Hold at FF after the ECO is +3.3 ps in both modes.

The static drop now lands at a clock buffer in the pin channel west of
bank 2 (86.6, 187.7 um), 11.7 mV, where a row is fed by one M5 strap, as the
grid's estimate had put it, and the banks are below it. The map is
``checks/power/ir_map_full-3.png``.

Port-register skew failed. The free port registers' own leaves arrived
122 ps after the mean at SS (``u_write_ingress.ready_q`` at 485 ps against a
mean of 363 ps), and 283 of 2,012 port registers were over. The sign-off
path shows the cause::

    14   48.91   89.49   60.70  364.90 ^ clkbuf_2_1_0_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
     3    9.42   23.26   70.23  435.13 ^ clkbuf_leaf_34_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
     1    0.64   11.50   30.39  465.53 ^ clkbuf_port_delay_6/Y (BUFx4_ASAP7_75t_L)
     1    0.93   12.08   26.22  491.75 ^ clkbuf_port_delay_26/Y (BUFx4_ASAP7_75t_L)
     2    1.17   10.96   24.61  516.36 ^ clkbuf_port_6/Y (BUFx8_ASAP7_75t_L)

The upper branch ``clkbuf_2_1_0`` drives 14 loads, among them the write
buffers' own clock buffer 140 um away, and reaches 89 ps of slew, so the
leaves below it are late. The post-tree script judged the port leaves by
the placement estimate with M5 wire, read them 25 to 65 ps early, and put
two BUFx4 stages in front of this one. The fix for a next run is to tap
the upper nets only through a buffer beside their driver, so that a long
wire does not load a branch, and to judge the port leaves after global
route with that route's parasitics, with no delay stage unless the routed
estimate asks for it.

The electrical check stays open on ``scan_in[7]``, which reaches the first
flop of its chain with no buffer: after reordering, that flop sits beside
the port, so placement repair added none, where full-2's chain heads had
reached their ports through repair buffers. Commit 5d32912 gives every
``scan_in`` port a buffer of its own at stitching. It has not been through
a flow run.

Not checked in this run: the first sign-off's figures other than DRC and
LVS were read from its log only, and the clone's later commits were not
rebuilt from synthesis.

9. Own checks of run full-3
===========================

The project's own checks ran after the sign-off command in the same
``make signoff`` invocation, except the views (below). Their results are in
the next table.

.. table:: Own checks of run full-3

   ==============================  =======  =========================================
   Check                           Result   Figure
   ==============================  =======  =========================================
   scan shift                      pass     8 chains flushed, 156 s
   scan shift self-test            pass     5 broken cases refused
   four-state reset                pass     RTL and final netlist
   four-state reset self-test      pass
   SLVT share                      pass     16.6% of 95,665 cells (limit 28%)
   floorplan utilization           pass     clean
   idle power                      pass     13.6% (5.47 of 40.14 mW, limit 15%)
   clock arrival, func SS/TT/FF    fail     +122.3 / +91.8 / +76.9 ps (bound 47.2)
   clock arrival, shift SS/TT/FF   pass
   ==============================  =======  =========================================

The views step of that invocation began to rebuild placement and was
stopped: the checkout had been brought to commit 69f6ffa for the pending
list, which also holds commit 5d32912's change to ``scan_stitch.tcl``, and
``make views`` follows the flow's stamps back to placement. The final
database and GDS were untouched. The views were then built from copies of
run full-3's ``6_final.odb`` and ``6_final.gds`` with ``make views
check-views check-views-self-test VIEWS_RESULTS=...``, which does not follow
the stamps.

All eleven views passed their read-back (``VIEWS PASS``, 68 s): the LEF with
1,452 signal pins on the outline and VDD and VSS on M9, both netlists linked
at three corners, three SPEF files, both mode SDCs, and the SS and FF models,
whose twelve arcs each were within 5 ps of the block's own timing (worst
1.5 ps at SS and 1.3 ps at FF). The self-test refused the truncated SS
model, the LEF without ``ri_valid`` and the FF model moved by 30 ps.

10. Port-register skew after run full-3
=======================================

Run full-3's own leaves for the free port registers were judged at the mean
by ``post_cts.tcl`` and came out 97 to 122 ps after it at sign-off. A fresh
session on full-3's clock-tree database (placement estimate, slow corner
alone) read them 72 to 106 ps after the mean, which is close to sign-off, so
the estimate was not the cause. The script read a pin's arrival as the
midpoint of ``arrival_min_rise`` and ``arrival_max_rise``. With both corners
loaded these properties take the fast corner's early rise and the slow
corner's late rise, and for ``clkbuf_port_5`` the midpoint was 403.8 ps
where the slow corner alone gave 499.8 ps (fast 294.2 ps). Every decision of
the climb and of the delay stages had been taken on that mixed figure. The
banks, meant to be 50 ps ahead of the mean, were 28 to 45 ps after it.

With the arrival taken from the slow corner's own paths (run cts-8), the
same climb moved leaves onto upper nets all at once, and the nets that they
loaded then slowed. The final choice of level per leaf was made from
figures taken with other leaves elsewhere, and left 196 port registers up to
87 ps late and banks from 89 ps ahead to 80 ps after.

Run cts-9 gives the macros and the port leaves branches of their own. A tap
buffer beside the driver of the register trunk (``clkbuf_regs_0_core_clk``)
feeds one branch buffer a quadrant, placed at the centre of its leaves, and
every leaf hangs on its quadrant's branch. The tap sits one stage ahead of
the register tree, so every leaf starts early, and BUFx4 delay stages beside
each leaf (about 26 ps each at SS) bring it to its target, measured again
after each round. The register tree's upper nets carry no new load. Banks
aim 20 ps ahead of the mean, which keeps most of their write data's setup
reserve, write buffers 80 ps ahead of their fan-in registers, and port
leaves 10 ps ahead, since run full-3's routed tree read its port leaves 3 to
16 ps later than the estimate after the tree.

Runs cts-8 and cts-9 ran the clock-tree stage on the placement of commit
38d6ad2 at 8 threads, with ``post_cts.tcl`` as changed. The next table gives
their figures from a fresh session on each tree-stage database (placement
estimate, slow corner, signoff's mean).

.. table:: Port registers and macros after the tree, SS

   ===============================  ==============  ==============  ==============
   Figure                           full-3          cts-8           cts-9
   ===============================  ==============  ==============  ==============
   port registers over 47.2 ps      283 of 2,010    196 of 2,010    0 of 2,010
   port registers from the mean     -22.0 / +106.1  -18.8 / +87.4   -17.5 / +43.8
   own port leaves from the mean    +72.3 / +106.1  -10.7 / +87.4   -17.5 / -0.1
   banks from the mean (ps)         +28 / +45       -89 / +80       -21 / -17
   write buffers from the mean      -84 / -9        +5              -45
   hold buffers at the tree stage   5,649           n/r             3,980
   setup WNS after repair (ps)      -2.9            n/r             +5.1
   ===============================  ==============  ==============  ==============

The worst port register of cts-9 is ``u_write_buffer.credits[1]`` at
+43.8 ps, on a leaf of the buffer group's gated tree, not on an own leaf. On
run full-3 the same register went from +42.3 ps after the tree to +28.6 ps
at sign-off, and the buffer group's leaves moved 6 to 21 ps earlier. The
return group's leaves moved up to 40 ps later, and its port registers stand
at -16.7 to -1.9 ps in cts-9.

11. Closing run full-4
======================

Run full-4 went from a clean clone of commit 668c1ad through ``make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record`` in one invocation: the flow with its
ECO stage, the sign-off command, the project's own checks and the views.
The pending list of that commit was empty. The command ended with SIGNOFF
FAIL: 26 checks passed and the electrical check failed.

.. table:: Run full-4 against run full-3

   ==============================  ========================  ========================
   Figure                          full-3                    full-4
   ==============================  ========================  ========================
   setup WNS SS / TT / FF (ps)     +13.3 / +132.1 / +186.7   +18.3 / +136.7 / +196.8
   hold WNS SS / TT / FF (ps)      +16.6 / +13.7 / +3.3      +21.7 / +13.7 / +1.7
   port-register skew SS/TT/FF     122.3 / 91.8 / 76.9 ps    38.0 / 35.3 / 33.0 ps
   clock skew, all registers (ps)  153.9                     65.4
   clock-pin slew (ps)             24.5                      34.2
   data slew                       0 pins over               12 pins over at FF, 327.3 ps
   port buffers                    ``scan_in[7]`` missing    every port
   static IR drop                  1.64% VDD, 1.67% VSS      1.38% VDD, 1.82% VSS
   DRC, LVS, router violations     0, pass, 0                0, pass, 0
   hold buffers                    5,785                     4,115
   placed cells                    95,665                    93,960
   cell area (um2)                 12,542                    12,421
   utilization                     57.2%                     56.9%
   wire length (um)                678,050                   672,328
   sustained power (mW)            105.4                     104.9
   ==============================  ========================  ========================

Every port register now stands within 38.0 ps of the mean at SS (limit
47.2 ps). The farthest is ``u_write_buffer.credits[1]``, on a leaf of the
buffer group's gated tree, 43.8 ps after the mean after the tree and 38.0 ps
at sign-off. The own port leaves, the banks and the write buffers keep the
places that run cts-9 gave them (Section 10), and the tree stage and global
route gave the same figures as cts-9 and its global route.

The ECO stage read setup at -10.2 ps (SS) and hold at -8.4 ps (FF, 101.9 ps
in all), and swapped 32 cells for setup and 160 for hold. The data-slew
figure that it prints counted 12 violations before and after, and the
stage does not act on slew. Those are the electrical check's failure:

   fail slew/func/FF: 12 pins over; worst _108549_/C 0.3273 ns (at most 0.32)

The 12 pins are loads of ``net13099``, which a placement repair buffer
(``place13101``, BUFx10) drives to 71 AND3 inputs of the write ingress. The
router took it over 61 um of M3, 50 um of M2 and 9 um of M4 with 301 vias,
and the extracted wire gives 14 ps of slew at the driver and 327 ps at the
farthest loads. The placement estimate of the same net on the final
database, with the same wire capacitance (19.6 fF against 20.6 fF), reads
175 ps at those loads, far under the 272 ps that repair aims for with its
15% margin, so the resistance of the routed net (M2 and M3 with 301 vias)
is what the flow did not see. A faster threshold voltage on the driver gave
325 ps, so no swap can mend it on the routed database. The fix is at
placement, where a fanout bound would have split the net's 71 loads, and it
needs a new run of the flow. It stands in ``signoff/pending``.

The static drop moved to the two branch taps beside the register trunk's
driver (12.7 mV on VSS at 86.5, 160.4 um), in the channel west of the banks
(``checks/power/ir_map_full-4.png``).

The project's own checks ran in the same invocation, after the sign-off
command, and all passed, as the next table shows.

.. table:: Own checks of run full-4

   ==============================  =======  =========================================
   Check                           Result   Figure
   ==============================  =======  =========================================
   scan shift                      pass     8 chains flushed (1,997 cycles), 166 s
   scan shift self-test            pass     5 broken cases refused, 528 s
   four-state reset                pass     RTL and final netlist, 50 s
   four-state reset self-test      pass
   SLVT share                      pass     16.6% of 93,960 cells (limit 28%)
   floorplan utilization           pass     clean
   idle power                      pass     12.2% (4.85 of 39.60 mW, limit 15%)
   clock arrival, func SS/TT/FF    pass     +38.0 / +35.3 / +33.0 ps (bound 47.2)
   clock arrival, shift SS/TT/FF   pass
   hand-off views                  pass     11 of 11, model arcs within 1.5 ps
                                            (SS) and 1.3 ps (FF), 70 s
   hand-off views self-test        pass     three bad views refused
   ==============================  =======  =========================================

The run took 2 hours and 23 minutes at 12 threads, from 12:18 to 14:41 on
the machine's clock. The sign-off command gave 22 figures to
``runs/signoff.csv`` with ``--record``, and ``signoff run --release`` was not
run, since the electrical check is open.

12. Run full-5: fanout bound
============================

Run full-4's data-slew miss (Section 11) was on one net of 71 loads whose
routed resistance the placement estimate did not see. Reading run full-4's
final database with its FF extraction and a 240 ps bound (an own session,
not the sign-off command) listed twelve nets over 240 ps: the two worst had
71 and 85 loads (327.3 and 298.1 ps), and 180 nets of the design had more
than 48 loads. Commit 229bfce sets ``set_max_fanout 48`` in the flow's
``implementation.sdc``; sign-off's mode files set no fanout limit, and no
other setting changed.

Run full-5 went from a clean clone of commit aa17086 (the fix, with the
pending list emptied) through ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record``, from 15:37 to about 18:10. Timing-driven placement
found 415 fanout violations and inserted 3,933 buffers in 761 nets (full-4:
4,342 in 712), and no signal net of the placed database had more than 48
loads. The ECO stage's extraction counted 0 slew violations before its swaps
(full-4: 12). The electrical check passed at every corner and mode: the worst
data slew was 296.6 ps at SS on a scan input of the write buffer's address
array, and 260.8 ps at FF.

The command ended with SIGNOFF FAIL, 26 checks passed and the slack check
failed on hold at FF in both modes::

   fail hold/func/FF: -0.00104 ns (at least 0), rr_data[148] to u_return_path.r0_data_q[148]$_DFF_P_/D; 5 of 25901 endpoints miss, by 0.003013 ns in all

The five endpoints are return-path registers that take ``rr_data`` through
an input buffer and three hold buffers, all four RVT, the slowest flavour,
so the ECO's data-path swaps had nothing left to give (its own figure: -5.4
ps before, -0.9 ps after, 261 hold and 41 setup swaps, a second round with
none). Their clock comes from a port leaf (``clkbuf_port_19``, BUFx8 LVT) at
250.6 ps at FF, 53 ps after the reference register of the port budget, and
the return-path registers are the latest port registers at TT and FF
(``r0_data_q[57]`` +32.9 ps after the mean at FF). The fix (commit a4bdfc2)
gives the ECO stage a step after its data-path rounds: where a hold miss
under its 3 ps margin is left, the leaf buffer that clocks the endpoint goes
one flavour faster, once, if it drives registers alone and every register
on it has 16 ps of setup slack at its inputs and 11 ps of hold slack at its
outputs. On a copy of full-5's routed database (run eco-2) the stage
swapped 11 port leaves to SLVT, ten in its first round and one in its
second, and its hold figure at FF went from -0.9 to +1.9 ps, with setup
+5.4 ps at SS unchanged. The final stage and ``signoff run --only
slack,clocks,electrical`` on that database, with its own output folder,
passed all three groups: hold +1.9 ps at FF in both modes (the same
``rr_data[148]`` path, 2.9 ps better), setup +5.4 ps at SS, and port-register
skew 36.7, 29.8 and 29.9 ps at SS, TT and FF, lower than full-5's at TT and
FF, since the return-path registers were the latest port registers there.

.. table:: Run full-5 against run full-4

   ==============================  ========================  ========================
   Figure                          full-4                    full-5
   ==============================  ========================  ========================
   setup WNS SS / TT / FF (ps)     +18.3 / +136.7 / +196.8   +5.4 / +163.9 / +223.1
   hold WNS SS / TT / FF (ps)      +21.7 / +13.7 / +1.7      +18.3 / +11.9 / -1.0
   port-register skew SS/TT/FF     38.0 / 35.3 / 33.0 ps     36.6 / 34.1 / 32.9 ps
   clock skew, all registers (ps)  65.4                      71.5
   clock-pin slew (ps)             34.2                      37.9
   data slew, worst                327.3 ps at FF (fail)     296.6 ps at SS
   static IR drop                  1.38% VDD, 1.82% VSS      1.42% VDD, 1.58% VSS
   DRC, LVS, router violations     0, pass, 0                0, pass, 0
   hold buffers                    4,115                     4,751
   repair buffers                  3,685                     3,956
   placed cells                    93,960                    94,881
   cell area (um2)                 12,421                    12,472
   utilization                     56.9%                     57.0%
   wire length (um)                672,328                   679,257
   sustained power (mW)            104.9                     105.3
   ==============================  ========================  ========================

Setup at SS is +5.4 ps, from a round unit's result tag to the slot table's
write-back release register; the flow's global-route repair had ended at
+5.0 ps with its 5 ps margin, and its hold repair inserted 559 buffers
against full-4's 135. The own checks ran in the same invocation: scan shift
and its self-test, four-state reset and its self-test, SLVT share (16.6% of
94,881 cells), floorplan utilization, idle power (12.7%, 5.08 of 40.01 mW)
and clock arrival at SS, TT and FF in both modes passed. The hand-off views
check failed on one item::

   VIEW gds                FAIL  session ended with status 0 and no result, see .../views_check/gds.log

The GDS session's script ends with ``os._exit``, which skips Python's own
flush, and under the run's empty environment (no ``PYTHONUNBUFFERED``) its
result line never reached the log. Run full-4 had been started from a shell
that set it. Commit 922f0f2 flushes before the exit; on full-5's views the
check then passed, 11 of 11, in the same empty environment. The self-test
never tried a bad GDS, so commit b5e06aa adds a truncated copy, which the
check now refuses with the reader's own error and its result line. The views
self-test of full-5 was not reached, since ``make`` stops the pair at the
first failure.

13. Closing run full-6
======================

Run full-6 went from a clean clone of commit a4bdfc2 (the ECO stage's
capture-leaf step, with an empty pending list) through ``make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record`` in one invocation, from 18:03 to
21:03 on the machine's clock. At 18:37, while its global route ran, its
checkout was moved on to commit b5e06aa, which changes only
``checks/views/gds.py`` and ``checks/views/run.sh`` (Section 12); the views
check therefore ran from b5e06aa, and every other step read files equal to
a4bdfc2's. The flow repeated run full-5 up to the ECO stage, at the same
thread count, and the ECO stage repeated run eco-2.

The ECO stage's own figures, as its log printed them::

   eco: before corner=fast setup_ws=223.0 setup_tns=0.0 hold_ws=-5.4 hold_tns=-106.1
   eco: swaps setup=41 hold=261
   eco: clock round 1 swapped 10 leaf buffers, 0 endpoints without a leaf to give
   eco: clock round 2 swapped 1 leaf buffers, 0 endpoints without a leaf to give
   eco: after  corner=slow setup_ws=5.4 setup_tns=0.0 hold_ws=19.0 hold_tns=0.0
   eco: after  corner=fast setup_ws=223.0 setup_tns=0.0 hold_ws=1.9 hold_tns=0.0
   eco: after slvt=15785 logic=94881 share=16.64%

The sign-off command's figures were within 0.1 ps of the stage's: hold
+1.9 ps at FF in both modes, on ``rr_data[148]`` to
``u_return_path.r0_data_q[148]``, and setup +5.4 ps at SS, from a round
unit's result tag to the slot table's write-back release register.

The sign-off command ended with SIGNOFF PASS: 27 checks passed, none failed,
and lock, frozen, antenna, rebuilt, levels, faults and record were not
applicable to this run::

   SIGNOFF PASS dunedin_ime: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. table:: Run full-6 against runs full-4 and full-5

   ==============================  ========================  ========================  ========================
   Figure                          full-4                    full-5                    full-6
   ==============================  ========================  ========================  ========================
   setup WNS SS / TT / FF (ps)     +18.3 / +136.7 / +196.8   +5.4 / +163.9 / +223.1    +5.4 / +164.5 / +222.9
   hold WNS SS / TT / FF (ps)      +21.7 / +13.7 / +1.7      +18.3 / +11.9 / -1.0      +18.7 / +11.2 / +1.9
   port-register skew SS/TT/FF     38.0 / 35.3 / 33.0 ps     36.6 / 34.1 / 32.9 ps     36.7 / 29.8 / 29.9 ps
   clock skew, all registers (ps)  65.4                      71.5                      71.5
   clock-pin slew (ps)             34.2                      37.9                      37.9
   data slew, worst                327.3 ps at FF (fail)     296.6 ps at SS            296.6 ps at SS
   static IR drop                  1.38% VDD, 1.82% VSS      1.42% VDD, 1.58% VSS      1.42% VDD, 1.58% VSS
   DRC, LVS, router violations     0, pass, 0                0, pass, 0                0, pass, 0
   hold buffers                    4,115                     4,751                     4,751
   placed cells                    93,960                    94,881                    94,881
   cell area (um2)                 12,421                    12,472                    12,472
   utilization                     56.9%                     57.0%                     57.0%
   wire length (um)                672,328                   679,257                   679,257
   sustained power (mW)            104.9                     105.3                     105.3
   ==============================  ========================  ========================  ========================

Both data-slew and hold now pass. The electrical check's worst data slew is
296.6 ps at SS, on a scan input of the write buffer's address array; the
fanout bound of commit 229bfce left no net of the placed database above 48
loads. The ECO stage's capture-leaf step swapped 11 of the 23 port-register
leaves to SLVT, which moved the return-path registers, the latest port
registers at TT and FF, towards the mean: port-register skew fell from 34.1
to 29.8 ps at TT and from 32.9 to 29.9 ps at FF, and stayed at 36.7 ps at SS.

The project's own checks ran in the same invocation, after the sign-off
command, and all passed, as the next table shows.

.. table:: Own checks of run full-6

   ==============================  =======  =========================================
   Check                           Result   Figure
   ==============================  =======  =========================================
   scan shift                      pass     8 chains flushed (1,997 cycles), 190 s
   scan shift self-test            pass     5 broken cases refused
   four-state reset                pass     RTL and final netlist
   four-state reset self-test      pass
   SLVT share                      pass     16.6% of 94,881 cells (limit 28%)
   floorplan utilization           pass     clean
   idle power                      pass     12.8% (5.11 of 40.03 mW, limit 15%)
   clock arrival, func SS/TT/FF    pass     +36.7 / +29.8 / +29.9 ps (bound 47.2)
   clock arrival, shift SS/TT/FF   pass
   hand-off views                  pass     11 of 11, model arcs within 1.2 ps
                                            (SS) and 1.1 ps (FF), 93 s
   hand-off views self-test        pass     four bad views refused, the truncated
                                            GDS among them
   ==============================  =======  =========================================

``signoff run signoff/dunedin_ime.toml --release`` then ran on the same
build with its own output folder and ended with SIGNOFF PASS: 28 checks
passed, the record check among them, which compared its 24 items with the
figures that ``--record`` had just written to ``runs/signoff.csv``. The
lock check was not applicable in the run's clone, whose folder holds no
lock to compare; the project's checkout compares it.


14. Release run full-7
======================

Run full-7 built release 1.0.1. It went from an untouched clean clone of
commit 267e2e5 (the stand-alone views, their read-back of every port bit
and 12 threads by default) with an empty HOME through one plain ``make
signoff``, from 00:46:40 on the machine's clock. The flow, the ECO stage and
the sign-off command ended at 03:28, 2 hours 42 minutes in, and the own
checks at 04:26:33, 3 hours 40 minutes in. The summary printed every
check as PASS. The machine also ran a ``make ci`` on commit d478a67 until
01:08 and another on commit 267e2e5 from 03:29 to 04:05, and the release run
below from 03:51.

The ECO stage repeated run full-6's, as its log printed::

   eco: before corner=slow setup_ws=-8.4 setup_tns=-17.8 hold_ws=18.9 hold_tns=0.0
   eco: before corner=fast setup_ws=223.0 setup_tns=0.0 hold_ws=-5.4 hold_tns=-106.1
   eco: swaps setup=41 hold=261
   eco: swaps clock=11
   eco: after  corner=slow setup_ws=5.4 setup_tns=0.0 hold_ws=19.0 hold_tns=0.0
   eco: after  corner=fast setup_ws=223.0 setup_tns=0.0 hold_ws=1.9 hold_tns=0.0

The databases of the two runs were compared file by file. The floorplan,
placement, tree, global-route, routed, ECO and final databases, the swap
list, the final DEF and the final netlist are equal byte for byte. The
synthesis netlist differs only in the source paths of its attributes (the
clones' folders), the final SPEF only in its date line, and the GDS in 1,600
bytes of time stamps: KLayout's layout comparison found the same 201 cells
and equal geometry. Of the sign-off command's 115 figures, only the time
taken by its RTL simulation differs.

The sign-off command ended with SIGNOFF PASS: 28 checks passed, the record
check among them, whose 24 items equalled run full-6's figures in
``runs/signoff.csv``, so nothing was recorded anew::

   SIGNOFF PASS dunedin_ime: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures are run full-6's: setup +5.4 / +164.5 / +222.9 ps and hold
+18.7 / +11.2 / +1.9 ps at SS / TT / FF, port-register skew 36.7 / 29.8 /
29.9 ps, clock skew 71.5 ps, clock-pin slew 37.9 ps, worst data slew
296.6 ps at SS, static drop 1.42% VDD and 1.58% VSS, DRC 0, LVS pass,
94,881 placed cells, 12,472 um2, 105.3 mW.

The project's own checks ran in the same invocation, after the sign-off
command, and all passed, as the next table shows.

.. table:: Own checks of run full-7

   ==============================  =======  ===================================================
   Check                           Result   Figure
   ==============================  =======  ===================================================
   scan shift                      pass     8 chains flushed, 318 s
   scan shift self-test            pass     5 broken cases refused
   four-state reset                pass     RTL and final netlist
   four-state reset self-test      pass
   SLVT share                      pass     16.6% of 94,881 cells (limit 28%)
   floorplan utilization           pass     clean
   idle power                      pass     12.8% (5.11 of 40.03 mW, limit 15%)
   clock arrival, func SS/TT/FF    pass     +36.7 / +29.8 / +29.9 ps (bound 47.2)
   clock arrival, shift SS/TT/FF   pass
   hand-off views                  pass     16 of 16: every port bit of the models within
                                            3.9 ps (SS) and 4.5 ps (FF) of the block, 11,576
                                            slacks a corner; the six SDC views read without the
                                            helper and within 0.01 ps of the sign-off SDC,
                                            5,788 slacks each; 270 s
   hand-off views self-test        pass     six bad views refused, each for its own reason,
                                            and nothing else; the FF minimum view of the
                                            latest paths with 2,458 minimum slacks beyond
                                            5 ps (worst ``ri_ready``, 128.8 ps), the SDC
                                            that sources the helper as not found
   ==============================  =======  ===================================================

The models and the LEF, both netlists and the GDS's geometry of run full-7
are those of run full-6; the minimum views, the clock-to-output files and
the six SDC views are new. The SDC views of each corner take the reference
registers that the command's own effective SDC of the same run names, in
both modes (integration notes, Section 11.2).

``signoff run signoff/dunedin_ime.toml --release`` ran on the same build
with its own output folder and an empty HOME of its own, from 03:51 to
04:18 (26 minutes 40 seconds), while the invocation's own checks ran; those
write only under ``build/checks``, ``build/signoff/idle`` and
``build/flow/views*``. It ended with SIGNOFF PASS::

   SIGNOFF PASS dunedin_ime: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record check's 24 items passing. The lock check was not applicable
in the run's clone, whose folder holds no lock to compare.
