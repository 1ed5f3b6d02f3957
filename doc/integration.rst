..
   ===========================================================================
   integration.rst              Integration notes for the chip team
   ===========================================================================

================================
Dunedin-IME Integration Notes
================================

1. Design
=========

Dunedin-IME is the AES-128 counter-mode inline encryption engine of one
persistent-memory channel. It is delivered as one hardened block,
``dunedin_ime``, in ASAP7, with ``core_clk`` at 943 ps (1.06 GHz) and
``cfg_clk`` at half that rate. Reads are decrypted on their way from the DIMM
side to the host, and writes are encrypted into a 64-line buffer that drains
to the DIMM side against line credits. The ports, registers and behaviour are
given in the Dunedin-IME Interface, and the design in the Dunedin-IME
Specification. These notes give what the chip needs to place, supply, clock,
reset, time and test the block.

The figures in these notes are those of release 1.2, whose database is the
write-only key ECO of Section 13 made on a base database built with the
macro check derate of Section 12. Run full-11 signed off that base database
and the ECO database in one invocation, and ran the project's own checks and
wrote the views of Section 11 on the ECO database. Every figure that comes
from a run names it. The block is signed off with the setup and hold times
of the macro inputs at 55 ps, and Section 12 lists its limitations.

The main figures of the block are listed in the next table.

.. table:: Block figures

   =========================  ===============================================
   Item                       Value
   =========================  ===============================================
   Outline                    147.204 x 219.780 um (32,352.5 um2)
   Core                       145.044 x 217.620 um, 1.08 um inside the outline
   Placed cells               94,838 and ten SRAM macros (run full-11)
   Signal pins                1,452 on the west, east and north edges
   Supply pins                VDD and VSS, seven M9 straps each
   Layers used                M1 to M7 for signals, M1 to M9 for the supply grid
   Modes                      ``func`` and ``shift``
   Corners of the models      SS and FF
   =========================  ===============================================

2. Placement
============

The block is placed in R0, between the channel scheduler on its west side
and the PHY-side logic on its east side. The host-side ports (``ri_``,
``pt_``, ``wq_``) face the scheduler and the DIMM-side ports (``rr_``,
``cr_``, ``wo_``) face the PHY-side logic. AXI4-Lite, clocks, resets and scan
enter from the north edge. The south edge has no pins, and the two
write-buffer SRAMs lie along it inside the block. A mirrored or rotated
placement would put the port groups on the wrong neighbours and is not
supported.

The abstract obstructs every layer from M1 to M9 over the whole outline
except a strip 0.091 um high at the south edge, below the lowest shape of
the block. The chip must route around the block, and must not drop cells or
wires into it. The pins lie on the outline itself, so the neighbours' wires
end at the edge.

3. Pins
=======

The pins of each edge are spread over a fixed span in the order of the next
table, buses from the most significant bit down. Consecutive pins alternate
between the two layers of their edge. Positions are measured along the edge
from the south-west corner of the outline, and are those of the release 1.2
database of run full-11.

.. table:: Pin plan

   =====  ==================  ====  ==========  =====================
   Edge   Group               Pins  Layers      Span (um)
   =====  ==================  ====  ==========  =====================
   west   ``ri_*``            119   M4, M6      y 186.060 to 216.540
   west   ``pt_*``            266   M4, M6      y 109.884 to 182.800
   west   ``wq_*``            370   M4, M6      y 3.276 to 106.640
   east   ``rr_*``            265   M4, M6      y 120.780 to 216.540
   east   ``cr_return``       1     M6          y 116.432
   east   ``wo_*``            304   M4, M6      y 3.280 to 112.044
   north  ``s_axi_*``         106   M5, M7      x 5.436 to 67.792
   north  ``core_clk``        1     M5          x 73.596
   north  ``cfg_clk``         1     M7          x 76.496
   north  ``core_rst_n``      1     M5          x 82.284
   north  ``cfg_rst_n``       1     M7          x 88.080
   north  ``scan_en``         1     M5          x 93.900
   north  ``scan_in[7:0]``    8     M5, M7      x 96.912 to 117.852
   north  ``scan_out[7:0]``   8     M5, M7      x 120.848 to 141.756
   =====  ==================  ====  ==========  =====================

Every pin is a rectangle on its track, flush with the outline. Its size is
given in the next table.

.. table:: Pin shapes

   ======  ===============  ==============
   Layer   Along the edge   Into the block
   ======  ===============  ==============
   M4      0.024 um         0.084 um
   M5      0.024 um         0.084 um
   M6      0.032 um         0.070 um
   M7      0.032 um         0.070 um
   ======  ===============  ==============

4. Clocks
=========

4.1 Clock pins
--------------

``core_clk`` runs at 943 ps. ``cfg_clk`` is ``core_clk`` divided by two
upstream of the block, and runs at 1886 ps. Its rising edges must coincide at
the block's pins with every second rising edge of ``core_clk``. Every path
between the two clocks is a single-cycle path of 943 ps with no synchronizer,
and the block's timing assumes the two edges aligned at its pins. Skew
between them is budgeted only within the hold uncertainty of 8 ps. The setup
uncertainty is 28 ps on ``core_clk`` and 57 ps on ``cfg_clk``. In ``shift``
mode both pins run at 10 ns and in phase.

4.2 Insertion delay
-------------------

The port budgets of Section 6 count from the mean clock arrival at the
block's own registers. The chip's tree must therefore clock the neighbours'
registers at the same time as the block's registers, which means that it
reaches the block's clock pins earlier by the block's insertion delay. The
insertion delay measured on the release 1.2 database in run full-11 is given
in the next table, midway between early and late arrival at each register's
clock pin. The ``shift`` mode gives the same figures.

.. table:: Insertion delay from the clock pin to the registers (run full-11)

   ============  =========  ======  =====================  =====================  =====================
   Clock         Registers  Corner  Minimum (ps)           Mean (ps)              Maximum (ps)
   ============  =========  ======  =====================  =====================  =====================
   ``core_clk``  12,181     SS      334.1                  362.3                  411.9
   ``core_clk``  12,181     TT      243.3                  265.4                  307.4
   ``core_clk``  12,181     FF      192.3                  211.3                  248.7
   ``cfg_clk``   182        SS      389.3                  392.7                  396.9
   ``cfg_clk``   182        TT      286.1                  289.2                  292.9
   ``cfg_clk``   182        FF      225.0                  227.9                  231.4
   ============  =========  ======  =====================  =====================  =====================

The mean is the figure to balance. The ``cfg_clk`` tree ends 30 ps later than
the ``core_clk`` tree at SS, and 17 ps later at FF, because it is balanced to
``core_clk`` with whole buffer stages at its pin. The registers next to the
ports are within 41.7 ps of the mean at SS, 35.1 ps at TT and 32.1 ps at FF,
against the bound of 47.15 ps. The farthest is ``u_return_path.pt_data[217]``
at every corner.

5. Resets
=========

Both resets are synchronous and active low, and each is registered once at
its pin in its own clock. The clocks must run while a reset is asserted. The
minimum lengths are given in the next table.

.. table:: Reset lengths

   ===============  ========================  ===============================================
   Reset            Minimum length            Covers
   ===============  ========================  ===============================================
   ``core_rst_n``   16 ``core_clk`` cycles    pin register, clock-gate enables, key
                                              expansion and a full round, with margin
   ``cfg_rst_n``    8 ``cfg_clk`` cycles      pin register, AXI channels and one command
                                              handshake with the core logic
   ===============  ========================  ===============================================

The two resets may be asserted alone or together, in any order and with any
overlap. At power-up both can be asserted together and released in either
order. ``core_rst_n`` is the channel reset, and the scheduler and the
PHY-side logic must be reset with it. A core reset alone abandons every read and write in
flight, empties the write buffer, sets the credit counter to zero and clears
the key, so the key must be loaded again (Section 8). A configuration reset
alone clears the registers, which disables the engine, and leaves the key and
the traffic in flight as they are. The logic behind a reset is in reset from
the cycle after the pin is first sampled low until, and not including, the
cycle after it is first sampled high, and no port accepts a transfer in that
window.

6. Port Timing Budgets
======================

Each budget is the share of the period that is used outside the block, in
the neighbour's logic and the wires to the pin, and counts from the mean
clock arrival at the block's registers (Section 4.2). The block's own share
is timed with the uncertainties of Section 4.1 and an OCV derate of 5%. The
budgets of ``func`` mode are listed in the next table.

.. table:: Port budgets in func mode

   =================================================  ==========  ==================  ======================  ==========
   Ports                                              Clock       Input budget (ps)   Output budget (ps)      Load (fF)
   =================================================  ==========  ==================  ======================  ==========
   ``ri_*``, ``wq_*``                                 core_clk    380                 380                     4
   ``pt_*``                                           core_clk                        420                     4
   ``rr_*``, ``cr_return``                            core_clk    470
   ``wo_*``                                           core_clk                        470                     10
   ``s_axi_*``                                        cfg_clk     1000                1000                    4
   ``core_rst_n``, ``scan_en``, ``scan_in[7:1]``      core_clk    471.5
   ``scan_out[7:1]``                                  core_clk                        471.5                   4
   ``cfg_rst_n``, ``scan_in[0]``                      cfg_clk     943
   ``scan_out[0]``                                    cfg_clk                         943                     4
   =================================================  ==========  ==================  ======================  ==========

The block was timed with a BUFx2_ASAP7_75t_R driving each input and with the
loads in the table on its outputs. The minimum delay is 0 in each
direction, so data from a neighbour may change at the clock edge at the
block's registers but not before it. In ``shift`` mode every port has 2 ns
each way on its clock.

7. Line Credits
===============

The block and the DIMM side share 64 line credits, which is the size of the
write buffer (CREDIT_MAX, readable in CAPABILITY). Each ``core_clk`` cycle
in which ``cr_return`` is high returns one credit. The DIMM side may hold at
most 64 credits outstanding, and the block's counter holds 0 to 64. A line
leaves on ``wo_`` only when a credit is held, and it uses one. A complete
line that waits only for a credit starts on ``wo_`` at the latest 4 cycles
after the cycle in which the credit arrived, and its two beats follow on
consecutive cycles with no backpressure.

After a core reset the counter is zero, and the DIMM side must grant its full
count of 64 again. A credit that would take the count past 64 is dropped and
sets STATUS.CREDIT_OVERFLOW, which means that the two sides disagree on the
count.

8. Key Load
===========

The key is written over AXI4-Lite. KEY0 holds key bytes 0 to 3 with byte 0
in bits [31:24], and KEY1 to KEY3 follow. The load sequence after reset is
as follows:

1. Release both resets, with CONTROL.ENABLE clear.
2. Write KEY0 to KEY3.
3. Write COMMAND with KEY_LOAD (bit 0) set.
4. Read STATUS until CMD_BUSY is clear, which takes at most 24 ``core_clk``
   cycles, and check that KEY_LOAD_REFUSED is clear. CMD_BUSY clears once
   the load is accepted or refused, before the key is expanded.
5. Read STATUS until KEY_VALID is set, which takes at most 14 ``core_clk``
   cycles from the ``cfg_clk`` edge that takes the COMMAND write.
6. Set CONTROL.ENABLE. ``ri_ready`` and ``wq_ready`` may rise from then on.

A load is accepted only while CONTROL.ENABLE is clear, ``ri_ready`` and
``wq_ready`` are low, and no read line or write block waits for the round
units and no round unit is busy. Otherwise it is refused, KEY_LOAD_REFUSED
is set (write 1 to clear it), and the old key stays in use. To change the
key in service, clear CONTROL.ENABLE, wait for STATUS.IDLE, and run steps 2
to 6. Reads and writes accepted before the load complete with the old key.
After a core reset alone STATUS.KEY_LOST is set, and CONTROL and KEY0 to
KEY3 keep their values. Software then clears CONTROL.ENABLE and runs steps 3
to 6.

9. Supply and Power
===================

9.1 Supply pins
---------------

The supply pins are the block's M9 straps, 1.6 um wide. In run full-11 they
run from y = 1.071 um to y = 219.180 um for VDD and to y = 218.709 um for
VSS. The chip's bump grid must feed each strap along its length. Their
positions are listed in the next table.

.. table:: M9 supply straps, left edges (um)

   ======  ====================================================
   Pin     Straps
   ======  ====================================================
   VSS     4.28, 25.88, 47.48, 69.08, 90.68, 112.28, 133.88
   VDD     7.48, 29.08, 50.68, 72.28, 93.88, 115.48, 137.08
   ======  ====================================================

9.2 Drop and power
------------------

The static drop inside the block was analysed at 0.7 V with every M9 strap
held at the supply along its whole length, so the chip's own drop to the
straps comes on top of it. The limit for the block is 2% of each rail. The
results of run full-11 are given in the next table.

.. table:: Static drop inside the block (run full-11)

   =====  ====================  ===========  ==========================================================
   Rail   Drop                  Limit        Worst place
   =====  ====================  ===========  ==========================================================
   VDD    1.48% (10.3 mV)       2% (14 mV)   ``clkbuf_2_3_0_core_clk_regs``, west of keystream bank 2
   VSS    1.92% (13.5 mV)       2% (14 mV)   ``clkbuf_macro_tap``, west of keystream bank 3
   =====  ====================  ===========  ==========================================================

The analysis takes the power of the sustained workload at TT, 105.2 mW in
run full-11. The standard cells drew 39.9 mW of it, and 5.1 mW when idle
with the key loaded. The macros drew 65.3 mW, which is the power of their
Liberty with 1.2 mW added for each of the eight keystream banks
(``fakeregfile_128x64``) and 1.5 mW for each of the two write-buffer SRAMs
(``fakeram7_64x256``), the figures that the specification assumes at full
rate. The macros are the kit's abstract views, so their share is an estimate.

10. Scan
========

Every flop is a scan flop, and the flops are stitched into eight chains by
placement. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Each chain's
last flop drives its port through a buffer of its own, and each
``scan_in`` port drives a buffer of its own. The chains of run full-11, as
traced in the netlist of the release 1.2 database, are listed in the next
table.

.. table:: Scan chains (run full-11)

   ======  ============  ==========
   Chain   Clock         Flops
   ======  ============  ==========
   0       ``cfg_clk``   182
   1 to 6  ``core_clk``  1,740 each
   7       ``core_clk``  1,741
   ======  ============  ==========

The kit's scan flop (SDFH) has only an inverted output, so the data inverts at
each flop of a chain. A bit read at ``scan_out[k]`` has been inverted once
for each flop it has passed. Chain 7 has an odd number of flops, and a
pattern shifted through it whole comes out inverted. A shift simulation of
the same netlist in run full-11 (1,997 cycles at 10 ns) passed on all eight
chains.

In ``func`` mode ``scan_en`` must be held low. In ``shift`` mode it is held
high, every flop takes its scan input, every clock gate is open, and both
clock pins run at 100 MHz in phase. A full load of the longest chain takes
1,741 shifts, 17.41 us at 100 MHz. The mode is timed with its own SDC
(Section 11.1).

A scan shift unloads the key. Chain 0 holds the 128 flops of KEY0 to KEY3,
and the round-key store on chains 1 to 7 holds the key itself as round key
0, which a ``cfg_clk`` reset leaves in place. Both leave at ``scan_out``
when ``scan_en`` is high, so the chip must keep scan access out of reach in
the field.

11. Views
=========

11.1 Files
----------

The views are written from the final database of one build by ``make
views`` and read back by ``make check-views``. They are listed in the next
table.

.. table:: Hand-off views

   ====================================  ==============================================================
   File                                  Content
   ====================================  ==============================================================
   ``dunedin_ime.gds``                   layout with fill, a copy of the flow's final GDS
   ``dunedin_ime.lef``                   abstract: outline, signal pins by edge and layer as placed,
                                         VDD and VSS on the M9 straps, obstructions on M1 to M9
   ``dunedin_ime.v``                     netlist without taps, fill and decap
   ``dunedin_ime_physical.v``            netlist with taps, fill and decap and the supply connections
   ``dunedin_ime_func_SS.lib``           timing model at SS, ``func`` mode, latest clock-to-output
   ``dunedin_ime_func_SS_min.lib``       its minimum view, earliest clock-to-output (Section 11.3)
   ``dunedin_ime_func_FF.lib``           timing model at FF, ``func`` mode, latest clock-to-output
   ``dunedin_ime_func_FF_min.lib``       its minimum view, earliest clock-to-output (Section 11.3)
   ``dunedin_ime_func_CORNER_c2o.txt``   latest and earliest clock-to-output of each output at SS and
                                         FF, without derate or port load, in ps
   ``dunedin_ime_CORNER.spef``           parasitics of the final database for SS, TT and FF
   ``dunedin_ime_MODE_CORNER.sdc``       constraints of ``func`` and ``shift`` at SS, TT and FF, in ps
                                         and fF, each reading alone (Section 11.2)
   ====================================  ==============================================================

The kit's extraction rules hold one RC corner, so the three SPEF files come
from one extraction and differ only in name.

11.2 Mode constraints
---------------------

The block was signed off with the SDCs of ``constraints/``, which count each
port budget of Section 6 from the clock arrival at the register that lies
nearest the block's mean register arrival, through the sign-off command's
SDC helper (``at_mean_arrival``, which sets ``-reference_pin``). A chip team
has no such helper, and the arrival differs by corner, so ``make views``
writes each mode's SDC once for each corner (``flow/views_sdc.tcl``). Each
session loads one corner, reads the final database with that corner's SPEF,
lets the helper choose the reference register as the sign-off command does,
and writes the mode's SDC with that register's clock arrival as a number:
its late arrival under each ``-max`` budget and its early arrival under each
``-min`` budget, as the timer reads a reference pin. The rest is the text of
``constraints/``: the same clocks, uncertainty, derates, case analysis,
driving cell and loads, with ``set_units`` for the project's
``set_cmd_units``, the clocks propagated, and a banner that names the
generator. The files hold for this layout only.

The kit's clock gates carry the condition ``(ENA) + (!ENA * SE)`` on their
clock arc, and OpenSTA then passes no clock through a gate whose test enable
is held at 1, so that in ``shift`` mode every gated register would lose its
clock and the mean would move. The sign-off command times those registers.
The views are therefore written, and read back, with run-time copies of the
kit's sequential libraries in which that condition is removed from the
gates' combinational arcs (``flow/icg_liberty.sh``); nothing else in them
changes. A chip team that reads the ``shift`` SDC in OpenSTA needs the same
copies; a timer that passes the clock through an enabled gate does not.

The reference registers and their arrivals of run full-11 are given in the
next table, in ps with the derates of the SDC. The ``shift`` files take the
same registers and arrivals as the ``func`` files of the same corner. In
both modes and at each corner they are the registers that the sign-off
command's own effective SDC of run full-11 names as reference pins (compared
once, outside the read-back, which compares each view with the sign-off SDC
timed in a session of its own, Section 11.4).

.. table:: Reference arrivals of the mode SDCs (run full-11)

   ======  ============  ================================================================  ======  =======  ======
   Corner  Clock         Reference register (its clock pin)                                Mean    Early    Late
   ======  ============  ================================================================  ======  =======  ======
   SS      ``core_clk``  ``u_write_ingress.store_address[17]$_DFFE_PP_``                   362.3   336.9    387.6
   SS      ``cfg_clk``   ``u_csr.command_slot[5]$_DFFE_PP_``                               392.7   367.8    417.5
   TT      ``core_clk``  ``u_key_store.round_keys[115]$_SDFF_PP0_``                        265.4   247.5    283.3
   TT      ``cfg_clk``   ``u_csr.command_slot[3]$_DFFE_PP_``                               289.2   271.3    307.2
   FF      ``core_clk``  ``u_write_buffer.address_q[2781]$_DFFE_PP_``                      211.3   197.1    225.6
   FF      ``cfg_clk``   ``u_csr.s_axi_rdata[9]$_SDFFE_PP0P_``                             227.9   214.2    241.8
   ======  ============  ================================================================  ======  =======  ======

11.3 Timing models
------------------

The Liberty models are written by OpenROAD's ``write_timing_model`` from the
release 1.2 database in run full-11, each in a session of its own with one
corner loaded. With two corners loaded, the fast model takes the slow corner's
clock-to-output and hides hold misses at the top. Their conditions are
given in the next table.

.. table:: Conditions of the timing models

   ======================  =====================================================================
   Item                    Value
   ======================  =====================================================================
   Corners                 SS (0.63 V, 100 C) and FF (0.77 V, 0 C), the kit's NLDM libraries
                           in LVT, RVT and SLVT, and the macros' typical Liberty at both
   Mode                    ``func``, ``scan_en`` held at 0
   Constraints             the ``func`` SDC without ``set_driving_cell`` and ``set_load``
   Clocks                  propagated through the block's tree
   Parasitics              the SPEF of the same corner
   Derates, uncertainty    none, the chip applies its own
   Source                  release 1.2 database, run full-11
   ======================  =====================================================================

``write_timing_model`` counts the driving cell of the clock port into every
arc, which moved the ``core_clk`` arcs by 15 to 25 ps at SS in run full-2.
It also counts the SDC's output loads into the clock-to-output tables, to
which the chip's own loads are then added again (12 ps on ``pt_valid`` at SS
for the 4 fF of the SDC). Both are therefore left out of the SDC that the
models are made from, and the chip's SDC must give its own drivers and
loads.

Each input has a setup and a hold constraint against its clock, and each
registered output a clock-to-output table against its load. The clock pins
carry the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
as listed in the next table for a rising edge.

.. table:: Clock-tree arcs of the models (run full-11)

   ============  ======  ============  ============
   Clock         Model   Minimum (ps)  Maximum (ps)
   ============  ======  ============  ============
   ``core_clk``  SS      309.8         399.5
   ``core_clk``  FF      181.5         243.9
   ``cfg_clk``   SS      377.6         394.7
   ``cfg_clk``   FF      219.6         230.4
   ============  ======  ============  ============

These arcs carry no derate and are the tool's own summary of the tree. The
register figures of Section 4.2 are the ones to balance to. In run full-11
the models' minimum lay 24 ps below the registers' minimum at SS for
``core_clk``, and their maximum 12 ps below the registers' maximum.

Each model gives each output one ``rising_edge`` arc, the latest path at its
corner. Hold at the chip is judged on the earliest clock-to-output, and on
outputs fed by many registers or by logic after them the two differ by tens
of ps. Each model therefore comes with a minimum view (``_min.lib``): the
same cell, with the library's name ending in ``_min``, the same constraint
and clock-tree arcs, and each output's ``cell_rise`` and ``cell_fall``
tables moved by that output's earliest minus its latest clock-to-output,
measured without derate on the final database at the same corner in the
session that writes the model (``flow/views_model.tcl``,
``flow/views_min_model.py``). The measured figures are in
``dunedin_ime_func_CORNER_c2o.txt``.

A chip reads the model for late (max) analysis and its minimum view for
early (min) analysis at the same corner, and judges hold on the FF pair.
In OpenSTA that is ``read_liberty -max dunedin_ime_func_FF.lib`` and
``read_liberty -min dunedin_ime_func_FF_min.lib``; a timer with separate
early and late libraries takes the minimum view as the early one (for
example ``set_min_library dunedin_ime_func_FF.db -min_version
dunedin_ime_func_FF_min.db``). Read alone, the minimum view gives setup at
the top against the earliest paths, which is optimistic.

The spread of the block's own clock-to-output, latest minus earliest of one
output bit, is given by output group in the next table, from the read-back
of run full-11 with the SDC's output loads and without derate. Outputs with
a spread of 60 ps or more are driven through logic from several registers.

.. table:: Clock-to-output spread by output group (run full-11)

   ==================  ====  ================  ================  ========================
   Group               Bits  Spread SS (ps)    Spread FF (ps)    Earliest, latest FF (ps)
   ==================  ====  ================  ================  ========================
   ``pt_beat``         1     15.4              7.6               316.4, 324.2
   ``pt_data``         256   18.8              9.7               297.2, 379.3
   ``pt_error``        1     15.3              7.8               314.4, 322.9
   ``pt_slot``         7     32.4              16.5              305.8, 377.1
   ``pt_valid``        1     161.5             108.4             319.5, 432.4
   ``ri_ready``        1     190.0             114.0             305.0, 421.1
   ``ri_slot``         7     31.9              14.5              319.8, 347.4
   ``s_axi_arready``   1     169.4             79.8              294.8, 374.6
   ``s_axi_awready``   1     154.7             79.0              301.6, 384.1
   ``s_axi_bresp``     1     16.9              8.0               282.3, 290.5
   ``s_axi_bvalid``    1     141.1             71.7              283.1, 357.7
   ``s_axi_rdata``     32    17.3              7.9               280.3, 306.9
   ``s_axi_rresp``     1     16.8              7.9               285.4, 293.4
   ``s_axi_rvalid``    1     125.7             62.4              293.9, 358.8
   ``s_axi_wready``    1     154.6             78.9              299.7, 382.0
   ``scan_out``        8     18.4              9.6               275.4, 342.6
   ``wo_addr``         46    19.2              9.5               247.7, 303.2
   ``wo_data``         256   17.1              8.5               257.9, 347.7
   ``wo_last``         1     23.4              11.8              327.9, 340.9
   ``wo_valid``        1     119.4             92.2              318.9, 415.6
   ``wq_done``         1     114.0             83.0              363.0, 456.5
   ``wq_ready``        1     173.5             110.2             314.8, 434.1
   ==================  ====  ================  ================  ========================

The spread is the largest of the group's bits. ``s_axi_bresp[0]`` and
``s_axi_rresp[0]`` are tied to 0 and have no arc.

11.4 Read-back check
--------------------

``checks/views/run.sh`` reads every view back and prints one PASS or FAIL
line for each. The GDS is read in KLayout and must hold the single top cell
``dunedin_ime`` within the abstract's outline. The LEF is read with the kit's
technology LEF in OpenROAD and must have every port of the netlist as a pin
on the outline, VDD and VSS on M9 and obstructions on M1 to M9. Both
netlists must link in OpenSTA, every cell of the logical netlist with a
Liberty view, and every SPEF must annotate every driver that has a load.

Each model is read for max with its minimum view for min, placed in a top
of its own, and timed in OpenSTA against the block itself (logical netlist,
SPEF and Liberty of the same corner), both with the clocks, loads and case
analysis of the ``func`` SDC, no derate or driving cell, and a port delay of
0 on every port against each clock in turn. For every port bit but the two
clock pins the check compares, at SS and at FF, the slacks of input setup
and hold and of output maximum and minimum clock-to-output, each for a rise
and a fall, 11,576 slacks a corner. Each must agree within 5 ps, and a path
that only one side has fails. The check prints the worst difference by port
group and the block's clock-to-output spread (Section 11.3). The outputs
differ by the wire of the port net between the port buffer and the pin,
whose resistance the model leaves out. In run full-11 the largest
difference at FF was 4.74 ps, on ``scan_out[0]``, whose port net holds
15.5 fF and 2.4 kohm of wire in the SPEF. At SS the largest was 3.81 ps, on
``wo_data[237]`` with its 10 fF load. On each such output bit the model's
latest and earliest clock-to-output fall short of the block's by the same
amount, as a delay after the port buffer would. Inputs agreed within
0.01 ps at both corners. The 5 ps still catch a driving cell
counted into the model, a double-counted load, the other corner's delays or
a minimum view that gives the latest path.

Each mode SDC view is read in OpenSTA with the netlist, the Liberty and the
SPEF of its corner, in a session that refuses to source any file, so that a
view that still needs the helper fails. It must read without a warning,
create the two clocks, propagate them and hold ``scan_en``. The block is
then timed under it, and in a second session under the SDC of
``constraints/`` with the helper, in OpenROAD on the final database as the
sign-off command reads it. The slacks of setup and hold at every port bit
must agree within 0.1 ps. In run full-11 the worst difference was below
0.01 ps (printed as 0.00 ps), over 5,788 slacks at each corner in each mode.

``run.sh --self-test`` builds six bad views beside the good ones: a truncated
SS model, an abstract without ``ri_valid``, a truncated GDS, an FF model
whose ``ri_valid`` setup is moved by 30 ps, an FF minimum view that is the FF
model itself (each output's latest clock-to-output in place of its
earliest), and a ``func`` SDC at SS that still sources the helper. It passes
only when the check fails on those views, each with its own result line and
reason, and on no other. In run full-11 it refused all six. The minimum
view of the latest paths failed with 2,456 minimum clock-to-output slacks
beyond 5 ps (worst ``ri_ready``, 112.9 ps at FF), the moved model with 4
setup slacks beyond 5 ps (worst ``ri_valid``, 30.0 ps) and the SDC view
because the helper was not found beside the views.

12. Limitations and Open Items
==============================

The block is signed off under the mode SDCs of its release, which derate
the setup and hold checks of both macro masters by 10%, so every macro input
is timed with 55 ps in place of the Liberty's 50 ps, as the specification
(Section 4) asks. Releases 1.0 to 1.1 were timed with 50 ps. In run full-11
the release 1.2 database met setup and hold at every corner and mode (+6.8,
+157.5 and +222.6 ps of setup and +17.7, +11.9 and +0.6 ps of hold at SS,
TT and FF), port-register skew, the slew, capacitance and static-drop
limits and the idle-power limit, and its sign-off command ended with
SIGNOFF PASS with 28 checks passed and no item pending. The margins that
are small are these:

* Hold at FF is +0.6 ps, from ``core_rst_n`` to its pin register
  (``core_reset``), in both modes. The chip must keep the minimum delay of
  ``core_rst_n`` at 0 or more, as Section 6 states.
* Setup at SS is +6.8 ps, from ``key_start`` to the S-box output register
  ``u_key_expand.g_sub[3].u_sbox.data_out[7]`` of the key expansion, inside
  the block.
* Port-register skew at SS is 41.7 ps against the bound of 47.15 ps, at
  ``u_return_path.pt_data[217]`` (Section 4.2).
* The static drop on VSS is 1.92% (13.5 mV) against the limit of 2%, at
  ``clkbuf_macro_tap`` (Section 9.2).

The following limitations apply to the views themselves:

* The macros have a typical view only. Both mode SDCs, and the SDC views
  written from them (Section 11.2), derate their clock-to-output by 10% each
  way at every corner and the setup and hold times of their inputs by 10%
  (55 ps). On the release 1.2 database the worst macro input has +137.36 ps
  of setup at SS (``wdata_in[50]`` of keystream bank 6) and +3.47 ps of hold
  at FF (``wdata_in[43]`` of keystream bank 0), +142.36 and +8.47 ps with
  the checks at 50 ps (runs/macro_check_derate.rst, Section 4). The models
  carry no derate, so no macro margin is in them.
* Each model gives the latest clock-to-output of each output, and its
  minimum view the earliest (Section 11.3). The minimum view moves each
  output's whole table by one offset, measured with no port load; at the
  SDC's loads it agreed with the block within the read-back's 5 ps on every
  output bit in run full-11 (Section 11.4).
* The models leave out the resistance of the port net's wire. It is largest
  on ``scan_out[0]``, whose port buffer stands away from its pin (15.5 fF of
  wire). The model differs from the block there by 4.74 ps at FF in run
  full-11, within the read-back's 5 ps but close to it.
* The three SPEF files come from one RC corner.
* Each mode SDC holds for this layout at its own corner (Section 11.2). In
  OpenSTA the ``shift`` files need the run-time libraries of Section 11.2, in
  which a clock gate with its test enable held passes the clock.

13. Release 1.2
===============

Release 1.2 has the function of release 1.1 at its ports, which differs
from release 1.0.1 in one respect. KEY0 to KEY3 are write-only, so a read of
offsets 0x010 to 0x01C on ``s_axi_`` completes with OKAY and
``s_axi_rdata`` of 0x00000000. Software that read the key back to check a
write must check the keystream instead, for example by loading the key and
reading one line of known ciphertext. Writes, strobes, the key load
(Section 8) and the resets behave as in release 1.0.1. The change closes the
register bus only, and a scan shift still unloads the key (Section 10).

Release 1.1 made the change by rewiring alone on release 1.0.1's database.
Release 1.2 is the same ECO made on a base database built again from
release 1.0.1's RTL with the mode SDCs of Section 12, so its placement,
clock tree and routing differ from those of release 1.1, while the outline,
pin positions, M9 straps and port budgets are the same. The ECO adds,
removes, moves and resizes no cell. The sign-off of run full-11 found the
ports, pins, outline, clock tree, placement and the layers from V7 up as in
the base database, and 202 nets routed again (at most 260 allowed). The views
of release 1.2 are written from the ECO database by the same ``make views``,
and the chip must take all of them again. In run full-11 every view read
back (Section 11.4), the models within 3.81 ps at SS and 4.74 ps at FF of
the block on every port bit and the SDC views within 0.01 ps.

The block carries no spare cells. A later metal-only change can use only
what is placed: the two TIELOx1 cells of ``s_axi_bresp[0]`` and
``s_axi_rresp[0]`` at the north edge, the TIEHIx1 cells beside the macros'
constant pins, and the inputs and outputs of the logic as it stands. Since
release 1.1, the nets of ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` also
drive 80 and 45 inputs of the read-data multiplexer, and the TIEHIx1 of one
pin of the bank 0 macro drives three. The chip must leave both outputs
driven by the block alone, as any output, and should keep aggressor wires
off them near the block's edge, since a glitch coupled onto them reaches the
KEYn arms of the multiplexer.
