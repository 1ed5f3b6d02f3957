..
   ===========================================================================
   macro_check_derate.rst       Macro setup and hold checks derated, runs full-10 and full-11
   ===========================================================================

======================================================
Run Record: Macro Check Derate (full-10 and full-11)
======================================================

1. Cause and Fix
================

The Liberty of both macro masters is typical-only, and the specification
(Section 4) derates timing through them by 10%. Up to commit 87ef2eb the
mode SDCs did so with ``set_timing_derate -cell_delay`` alone. That factor
scales delay arcs only, so the macros' clock-to-output carried the 10% and
the setup and hold checks of their inputs kept the Liberty's 50 ps at every
corner. Every setup and hold check at the inputs of the ten macros of
releases 1.0 to 1.1 was signed off without the margin that the documents
claimed.

Commit 4e0e711 adds ``set_timing_derate -cell_check`` for both masters to
``constraints/func.sdc`` and ``constraints/shift.sdc``, 1.10 late (setup)
and 1.10 early (hold). An early factor of 0.90 would cut the hold time to
45 ps, so both are 1.10. The flow reads ``func.sdc`` through
``flow/implementation.sdc``, so placement, repair, the ECO stage, sign-off
and the SDC views, which copy the mode SDCs' text, all take the margin. The
change is an input of synthesis, so run full-10 built the block again from
synthesis, on the same RTL, floorplan and flow scripts, and made the
write-only key ECO of release 1.1 on the new database.

The check was first tried in OpenSTA on one ``fakeregfile_128x64`` with
``wclk`` on a 943 ps clock and ``wen_in`` driven from an input delay:

.. code-block:: text

   -cell_delay lines only        -50.00  893.00   library setup time
                                  50.00   50.00   library hold time
   with the -cell_check lines    -55.00  888.00   library setup time
                                  55.00   55.00   library hold time

2. First Pass (full-10a)
========================

Run full-10a went from an untouched clean checkout of 4e0e711 with an empty
HOME through ``make signoff SIGNOFF_FLAGS=--record
ECO_SIGNOFF_FLAGS=--record``, started at 22:33. The flow reached its final
database in 1 hour 41 minutes. Global-route repair inserted 491 hold
buffers, the first at ``wdata_in`` of the keystream banks, and the detailed
route ended with no violation after 52 minutes at a peak of 31.9 GB. The
ECO stage found the routed block at -13.6 ps of setup at SS and -12.8 ps of
hold at FF (728.7 ps of hold TNS), and left it at +6.4 and -1.2 ps. The
sign-off command on the base configuration ended with SIGNOFF FAIL on two
checks:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 251 s
   FAIL  clocks       15 of 16 items passed, 1053 s
           fail port_skew/func/SS/core_clk: 0.04852 ns (at most 0.04715),
           u_return_path.pt_data[217]$_SDFF_PN0_/CLK at 0.4106, mean 0.3621; 4 of 2010 port registers over

The five hold misses at FF, in both modes, were these:

.. table:: Hold misses of run full-10a at FF

   ==============================================  ==========================================  ==========
   Startpoint                                      Endpoint                                    Slack (ps)
   ==============================================  ==========================================  ==========
   ``rr_data[0]``                                  ``u_return_path.r0_data_q[0]``              -1.2
   ``rr_data[15]``                                 ``u_return_path.r0_data_q[15]``             -0.4
   ``rr_data[27]``                                 ``u_return_path.r0_data_q[27]``             -0.3
   ``u_write_ingress.store_data[215]``             ``g_sram[0]`` write buffer, ``wd_in[215]``  -0.3
   ``core_rst_n``                                  ``core_reset``                              -0.2
   ==============================================  ==========================================  ==========

The return-path registers hang on port leaves that the ECO stage had made
SLVT already, below one port branch buffer, and their data paths were three
RVT buffers, so neither of the stage's steps had anything left to give. The
core reset register hangs on a leaf below a delay stage. The write-buffer
input lost its hold when the leaf of its staging register was swapped. The
plaintext registers that broke the skew bound hang on four leaves of the
gated return-path tree, 46.7 to 48.5 ps after the mean at SS. Every other
check passed, among them DRC, LVS, routing, IR drop (1.92%, 13.4 mV),
electrical and power (105.2 mW). The run was stopped after this sign-off,
before its write-only key ECO.

3. ECO Steps (eco-4)
====================

The ECO stage had two levers, a slower flavour on the data path and a faster
leaf buffer at the capture register, and run full-10a used both up. Commit
7cbf4d9 adds a lever one level up the tree. For an endpoint that still
misses hold by the margin, the buffer that drives its leaf (a branch buffer
or a delay stage), or for a macro input the buffer beside the macro's clock
pin, goes one flavour faster. Such a buffer moves every register below it,
so each swap is timed at once and kept only if the hold shortfall below the
3 ps margin at FF shrinks, the worst hold slack does not fall and the worst
setup slack at SS stays at the margin or where it was. A port register
within 3 ps of the skew bound after the mean then has its leaf made one
flavour faster under the hold step's leaf rule, and the data-path rounds run
again, since an earlier leaf launches earlier.

Run eco-4 ran that stage on a copy of full-10a's build (1,281 s, four
threads). Its lines:

.. code-block:: text

   eco: branch clkbuf_port_branch_en to BUFx12_ASAP7_75t_SL: hold worst -1.2 -> -0.3, shortfall 61.1 -> 12.8, setup worst 6.4 -> 6.4, kept
   eco: branch clkbuf_macro_16 to BUFx12_ASAP7_75t_SL: hold worst -0.3 -> -0.2, shortfall 12.8 -> 9.6, setup worst 6.4 -> 6.4, kept
   eco: branch clkbuf_delay_6 to BUFx4_ASAP7_75t_SL: hold worst -0.2 -> 1.1, shortfall 9.6 -> 8.3, setup worst 6.4 -> 6.4, kept
   eco: branch clkbuf_macro_17 to BUFx12_ASAP7_75t_SL: hold worst 1.1 -> 1.1, shortfall 8.3 -> 1.9, setup worst 6.4 -> 6.4, kept
   eco: skew leaf clkbuf_leaf_29_return_clock to BUFx12_ASAP7_75t_SL
   eco: skew round 1 found 22 late port registers, swapped 1 leaf buffers
   eco: swaps skew=1, 2189 port registers, farthest +48.9 ps of 47.2 at u_return_path.pt_data[217]$_SDFF_PN0_/CLK

Hold was mended, but the skew step swapped one of the four late leaves.
Leaves 27 and 30 of the return-path tree each carry a dummy load of the tree
builder (a BUFx4 that drives nothing), which the leaf rule refuses as a load
that is not a register. Commit e9f03ca passes over such loads in the skew
step alone, and leaves the hold step's rule as it was. The run was stopped
after the stage, and run full-10b took the ECO from that commit.

4. Macro Inputs Before and After
================================

``make report-macro-inputs`` times the 1,168 macro data inputs that have a
path (512 write-mask inputs are tied to a constant) with the sign-off
command's parasitics, once with the SDC and once with the check derate of
both masters set back to 1.0, which is the SDC of 87ef2eb. The database of
release 1.1 is not on this machine and was not built again, so the figures
before the change are those of the new databases timed without the check
derate. The worst slacks over the macro inputs, in ps, are given in the
next table (the ``shift`` mode gives the same hold figures).

.. table:: Worst slack at the macro inputs, func mode

   ================================  ===========  ===========  ============  ============
   Database                          Setup SS,    Setup SS,    Hold FF,      Hold FF,
                                     check 1.0    check 1.10   check 1.0     check 1.10
   ================================  ===========  ===========  ============  ============
   full-10a base (before eco-4)      +142.98      +137.98      +4.70         -0.30
   full-10b base                     +142.98      +137.98      +8.00         +3.00
   full-11 ECO (release 1.2)         +142.36      +137.36      +8.47         +3.47
   ================================  ===========  ===========  ============  ============

In full-10a the worst hold input was ``wd_in[215]`` of write buffer 0, and
in full-10b and full-11 it is ``wdata_in[43]`` of keystream bank 0. The
full-11 row is ``make report-macro-inputs`` on the ECO database of run
full-11 with that configuration's sign-off parasitics (Section 7), run from
the project's root with ``CHECK_RESULTS``, ``SIGNOFF_OUT``, ``SIGNOFF_NAME``
and ``MACRO_REPORTS`` pointed at that build; its ``wen_in`` lines read 55.00
and 50.00 ps as below. The worst setup
input is ``wdata_in[50]`` of bank 6 in all three. The report's check lines for
``wen_in`` of bank 0 in full-10b's base database, at SS for setup and at FF
for hold, read:

.. code-block:: text

   check 1.0    SS  -50.00 1229.38   library setup time      270.87   slack (MET)
   check 1.10   SS  -55.00 1224.38   library setup time      265.87   slack (MET)
   check 1.0    FF   50.00  305.05   library hold time        59.64   slack (MET)
   check 1.10   FF   55.00  310.05   library hold time        54.64   slack (MET)

The sign-off command's effective SDC of each mode and corner carries the
four ``-cell_check`` lines, for example at FF in ``func``:

.. code-block:: text

   set_timing_derate -cell_check -early 1.100000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
   set_timing_derate -cell_check -late 1.100000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
   set_timing_derate -cell_check -early 1.100000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
   set_timing_derate -cell_check -late 1.100000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]

The report fails when the hold time of its named pin under the SDC is not
1.10 times the Liberty's. On full-10a's placed database it refused the
``func`` SDC of 87ef2eb with a ratio of 1.000, as it must.

5. Sign-Off of Run full-10b
===========================

Run full-10b started at 01:17 from an untouched clean checkout of e9f03ca in
a copy of full-10a's build folder. Its stamps found only the ECO stage's
script changed (``eco.sha: inputs changed``), so it redid the ECO stage (26.5
minutes at four threads), the final database, and everything after it. The
ECO stage's lines:

.. code-block:: text

   eco: before corner=slow setup_ws=-13.6 setup_tns=-13.6 hold_ws=16.4 hold_tns=0.0
   eco: before corner=fast setup_ws=222.4 setup_tns=0.0 hold_ws=-12.8 hold_tns=-728.7
   eco: swaps setup=8 hold=750
   eco: swaps clock=13
   eco: swaps branch=4
   eco: skew round 1 found 22 late port registers, swapped 3 leaf buffers
   eco: swaps skew=3, 2189 port registers, farthest +41.0 ps of 47.2 at u_return_path.pt_data[217]$_SDFF_PN0_/CLK
   eco: after  corner=slow setup_ws=6.4 setup_tns=0.0 hold_ws=18.4 hold_tns=0.0
   eco: after  corner=fast setup_ws=223.1 setup_tns=0.0 hold_ws=1.1 hold_tns=0.0
   eco: after slvt=15807 logic=94838 share=16.67%
   eco: 778 swaps written, 1593 s

The base configuration (``signoff/dunedin_ime.toml``) ended, 01:51 to
02:12, with

.. code-block:: text

   SIGNOFF PASS dunedin_ime: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

where record was written, not compared, since the run recorded. Its main
figures are given in the next table beside those of full-10a.

.. table:: Base configuration, runs full-10a and full-10b

   ===========================================  ========================  ========================
   Figure                                       full-10a                  full-10b
   ===========================================  ========================  ========================
   Setup SS, TT, FF (ps)                        +6.4, +157.3, +223.1      +6.4, +157.3, +223.2
   Hold SS, TT, FF (ps)                         +17.5, +11.7, -1.2        +17.2, +11.4, +0.9
   Worst hold at FF                             ``r0_data_q[0]``          ``core_rst_n`` to ``core_reset``
   Port-register skew SS (ps, limit 47.15)      48.5                      41.0
   IR drop VDD, VSS                             n/r, 1.92%                1.48%, 1.92% (13.5 mV)
   Data slew SS (ps, limit 320)                 n/r                       296.7
   Placed cells, cell area (um2)                94,838, 12,468            94,838, 12,468
   Power (mW), macros                           105.2, 65.3               105.2, 65.3
   DRC, LVS, routing                            0, pass, 0                0, pass, 0
   ===========================================  ========================  ========================

6. Write-Only Key ECO on the New Base
=====================================

After the base sign-off, run full-10b applied the release 1.1 patches and ran
``eco/write_only_keys.tcl`` on a copy of its base final database, 02:13 to
02:23. The script found the cone and the tie cells as in release 1.1:

.. code-block:: text

   write_only_keys: 32 read-data registers, 452 cells in their cone
   write_only_keys: 128 cone inputs carry 128 key bits
   write_only_keys: _162753__1 (TIELOx1_ASAP7_75t_L) takes 80 inputs
   write_only_keys: _162754__2 (TIELOx1_ASAP7_75t_L) takes 45 inputs
   write_only_keys: u_return_path.g_bank\[0\].u_bank.u_macro_67 (TIEHIx1_ASAP7_75t_L) takes 3 inputs
   write_only_keys: cells left without loads: none
   write_only_keys: 131 nets routed again

Its detailed route of the routed block then stopped in the first iteration,
at 32 GB:

.. code-block:: text

       Completing 60% with 171 violations.
       elapsed time = 00:07:08, memory = 32666.24 (MB).
   [ERROR DRT-1231] Pin u_return_path.r2_data_q\[0\]$_DFF_P_/SE does not have access point
   Error: write_only_keys.tcl, 295 DRT-1231

The register was not swapped by the ECO stage, its SE pin has the same
shape in the three flavours of ``SDFHx1`` in the kit's LEF, and
``pin_access`` on a copy of the base final database gave that pin one
preferred access point, with the fill cells in place and with them removed.
Run eco-5 (commit ec7ada4, ``make eco-signoff`` from a clean checkout in a
copy of full-10b's build, 02:43 to 02:55) set the 778 cells that the ECO
stage had swapped back to the masters that the flow's route saw, for the
ECO's detailed route only, and the route stopped at the same point with the
same line. The swaps are not the cause, and commit aaa6d61 reverts that
change. Run drt-1 then loaded a copy of full-10b's base final database in
the ECO's session settings, made no change at all, and ran the same
incremental global route and detailed route (12 threads, 02:57 to 03:12).
It stopped at the same point with the same line, so the stop does not come
from the key rewiring either: this OpenROAD cannot route the finished base
database of full-10b again, while it did so for release 1.0.1's. Its script
was a scratch file and is not kept. The cause was not found. The detailed route of the flow itself, on the
database before fill and before the ECO stage's swaps, ended with no
violation. Without an ECO database, the ECO configuration's sign-off, the
own checks, the views and ``check-eco_paths`` did not run, and ``make
signoff`` ended with

.. code-block:: text

   signoff dunedin_ime              PASS
   signoff dunedin_ime_write_only_keys not run
   (every own check) FAIL (not run)
   eco_paths                        FAIL (exit 2)

7. Run full-11: Release 1.2
===========================

OpenROAD's detailed route of a routed block can stop in this way on nets
that an ECO did not touch, and routes once those nets' wires are destroyed
as well. Commit cbf6ff5 makes that a step of the make recipe (``eco/eco.mk``).
Each round runs ``eco/write_only_keys.tcl`` from the start on a copy of the
base final database; a round that stops with DRT-1231 adds the pin from its
log to ``6_0_eco_clear_pins.txt``, and the next round destroys the wires of
every listed pin's net beside the touched ones, so that the router takes
them from their guides. Any other failure, or a sixth failing round, stops
the build. The lookup of a listed pin was tried alone on full-10b's base
database: it found ``scan_en_leaf_423_net`` (25 pins) for the pin of
Section 6 and refused ``bogus.inst/SE`` with no instance. Commit 845cca2
removed the ECO configuration's rows of release 1.1 from
``runs/signoff.csv``, so that the first full run on the new base records
them.

Run full-11 is ``make signoff`` from an untouched clean checkout of 845cca2
with an empty HOME, in a copy of run full-10b's build folder (03:57 to
06:08). Its stamps found every stage up to the base final database
unchanged in content. The base configuration ended, 03:57 to 04:16, with

.. code-block:: text

   SIGNOFF PASS dunedin_ime: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with record 24 of 24 against run full-10b's figures. The ECO route then ran
two rounds at 12 threads:

.. code-block:: text

   [ERROR DRT-1231] Pin u_return_path.r2_data_q\[0\]$_DFF_P_/SE does not have access point
   eco-route: round 1 stopped at u_return_path.r2_data_q\[0\]$_DFF_P_/SE; clearing its net and routing again
   write_only_keys: wires of scan_en_leaf_423_net destroyed for pin u_return_path.r2_data_q\[0\]$_DFF_P_/SE
   write_only_keys: 131 nets routed again, 1 more for pins without access
   [INFO DRT-0199]   Number of violations = 378.
   [INFO DRT-0199]   Number of violations = 126.
   [INFO DRT-0199]   Number of violations = 116.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

Round 1 took 13 minutes and stopped at 70% of the first iteration, as in
Section 6. Round 2 took 29.5 minutes, 24 of them in the detailed route, at
a peak of 34 GB, and its antenna check found no violation. The ECO's cone,
ties and moves were those of Section 6. After ORFS's final report and GDS,
the ECO configuration ended, 05:05 to 05:27, with

.. code-block:: text

   SIGNOFF PASS dunedin_ime_write_only_keys: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

where record was written, not compared. Its goals read 0 cells added,
removed, resized and moved and 202 nets rerouted (at most 260), and frozen
passed 12 of 12 items unchanged. The own checks on the ECO database, beside
that sign-off, passed 15 of 15 (05:05 to 05:55): scan shift of 12,363 flops
on 8 chains and its self-test, four-state reset and its self-test, SLVT
16.7% of 94,838 cells, floorplan utilization, idle power 12.7% (5.07 of
39.91 mW), clock arrival in both modes at SS, TT and FF (farthest
``core_clk`` port register +41.7, +35.1 and +32.1 ps against 47.2 ps), the
views' read-back (models within 3.81 ps at SS, on ``wo_data[237]``, and
4.74 ps at FF, on ``scan_out[0]``, SDC views within 0.00 ps) and its
self-test. Each of the six SDC views written from the ECO database carries
the four ``-cell_check`` lines of its mode SDC. ``check-eco_paths`` (05:55 to 06:08) timed the 202 nets
whose routing differs from the base in both databases and passed:

.. code-block:: text

   202 nets, worst slack through them before -> after, in ps
   func   SS   setup    +11.28 ->    +10.42  (largest loss -2.17)   hold  +42.04 ->  +41.69  (largest loss -24.45)
   func   FF   setup   +397.19 ->   +396.38  (largest loss -1.52)   hold   +6.81 ->   +7.37  (largest loss -10.26)
   ECO PATHS PASS

The summary of ``make signoff`` printed PASS for both configurations and
for each of the 16 own checks. ``signoff run --release`` on the ECO configuration
on the same build, with its own output folder (05:33 to 05:55), ended with

.. code-block:: text

   SIGNOFF PASS dunedin_ime_write_only_keys: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with record 24 of 24 against the figures just written. The ECO database
against its base is given in the next table.

.. table:: Base database (full-10b) and ECO database (full-11)

   ===========================================  ========================  ========================
   Figure                                       full-10b base             full-11 ECO (release 1.2)
   ===========================================  ========================  ========================
   Setup SS, TT, FF (ps)                        +6.4, +157.3, +223.2      +6.8, +157.5, +222.6
   Hold SS, TT, FF (ps)                         +17.2, +11.4, +0.9        +17.7, +11.9, +0.6
   Worst hold at FF                             ``core_rst_n`` to         ``core_rst_n`` to
                                                ``core_reset``            ``core_reset``
   Macro inputs, setup SS and hold FF (ps)      +137.98, +3.00            +137.36, +3.47
   Port-register skew SS (ps, limit 47.15)      41.0                      41.7
   IR drop VDD, VSS                             1.48%, 1.92%              1.48%, 1.92%
   Data slew SS (ps, limit 320)                 296.7                     296.7
   Placed cells, cell area (um2)                94,838, 12,468            94,838, 12,468
   Wire length (um)                             678,760                   678,744
   Power (mW), macros                           105.2, 65.3               105.2, 65.3
   DRC, LVS, routing                            0, pass, 0                0, pass, 0
   ===========================================  ========================  ========================

The router changed neighbours of the touched nets too, which moved the port
skew by 0.7 ps and hold at FF by 0.3 ps, all within the limits.

8. Open Items
=============

* Releases 1.0 to 1.1 were signed off with the macro checks at the
  Liberty's 50 ps. Their databases were not built again, so the slack of
  their macro inputs with the derate is not known, and the figures before
  the change in Section 4 are those of the new databases timed without the
  check derate.
* The router's stop at ``u_return_path.r2_data_q[0]/SE`` on the finished
  base database is worked around by clearing that net, and its cause in the
  router was not found.
* Hold at FF on release 1.2's database is +0.6 ps (``core_rst_n`` to the
  core reset register), setup at SS +6.8 ps and the hold of the macro
  inputs at FF +3.47 ps. Port-register skew at SS is 41.7 ps against
  47.15 ps, the static drop on VSS 1.92% against 2%, and the views' model of
  ``scan_out[0]`` differs from the block by 4.74 ps at FF against 5 ps.
* Run full-10b redid the flow from the ECO stage on in a copy of run
  full-10a's build, and run full-11 reused full-10b's build for the stages up
  to the base final database. No single ``make signoff`` from an empty build
  folder was run at 845cca2, though the stamps showed every input of the
  reused stages unchanged in content.
* Analysis sessions read run full-10a's build folder while it ran, and one
  of them wrote a log into its log folder. The flow's elapsed-time summary
  printed one line about that log, which was deleted afterwards. No result
  file of the run was touched.
