..
   ===========================================================================
   macro_check_derate.rst       Macro setup and hold checks derated, run full-10
   ===========================================================================

==============================================
Run Record: Macro Check Derate (full-10)
==============================================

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
   full-10b base (release 1.2)       +142.98      +137.98      +8.00         +3.00
   ================================  ===========  ===========  ============  ============

In full-10a the worst hold input was ``wd_in[215]`` of write buffer 0, and
in full-10b it is ``wdata_in[43]`` of keystream bank 0. The worst setup
input is ``wdata_in[50]`` of bank 6 in both. The report's check lines for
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

7. Open Items
=============

* Release 1.1, the last release, was signed off with the macro checks at the
  Liberty's 50 ps. Its database was not built again here, so the slack of
  its macro inputs with the derate is not known.
* The write-only key ECO stops in its detailed route on the new base
  database (Section 6), so no database with write-only keys has been signed
  off with the derate, and ``make signoff`` fails. The cause of the error
  was not found.
* Hold at FF on the base database is +0.9 ps (``core_rst_n`` to the core
  reset register) and setup at SS +6.4 ps. Port-register skew at SS is
  41.0 ps against 47.15 ps, and the static drop on VSS 1.92% against 2%.
* The figures before the change are those of the new databases timed
  without the check derate (Section 4), since release 1.1's database was not
  rebuilt.
* Run full-10b redid the flow from the ECO stage on in a copy of run
  full-10a's build. No single ``make signoff`` from a clean checkout of
  e9f03ca was run, though the stamps showed every input of the earlier
  stages unchanged in content.
* Analysis sessions read run full-10a's build folder while it ran, and one
  of them wrote a log into its log folder. The flow's elapsed-time summary
  printed one line about that log, which was deleted afterwards. No result
  file of the run was touched.
