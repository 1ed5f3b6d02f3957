# Dunedin-IME implementation flow

Dunedin-IME is implemented as one flat block in ASAP7, from the RTL in `rtl/` to a routed database and GDS, with OpenROAD-flow-scripts (ORFS) underneath and the project's own scripts at each step that decides the floorplan, the clock trees and the final views. Every run writes under `build/flow/`, and nothing it produces is kept in the repository.

## Running the flow

| target | runs | result |
|---|---|---|
| `make synth` | Yosys synthesis at the slow corner | `1_synth.odb`, netlist `1_2_yosys.v` |
| `make size` | cell counts and area of the synthesized netlist | the `cell_area` to enter in the floorplan settings |
| `make floorplan` | die, pins, scan swap, macros, taps, root clock gates, power grid | `2_floorplan.odb` |
| `make place` | global placement, scan stitching, repair, detailed placement | `3_place.odb` |
| `make report-place` | placed timing at the slow corner, functional mode | `place_key_paths.rpt` |
| `make cts` | clock trees, macro clock pins, cfg_clk balance, port budgets from the tree, timing repair | `4_cts.odb` |
| `make grt` | global routing with repair | `5_1_grt.odb` |
| `make route` | detailed routing and fill cells, then the ECO stage | `5_3_fillcell.odb`, `5_route.odb` |
| `make eco` | threshold-voltage swaps on the routed database for the last setup and hold misses and port-register skew: data path, capture leaf, capture branch or macro clock buffer, late port leaves, data path again, with extracted parasitics | `5_route.odb`, `5_4_eco.log` |
| `make final` | density fill, final report with extraction, net names clear of instance names, netlist, GDS | `6_final.odb`, `6_final.gds` |
| `make signoff` | `make final` and the sign-off command on the base database, then the write-only key ECO (below) and its sign-off beside the project's own checks and the hand-off views on the ECO database, then `check-eco_paths` | `build/signoff/`, `build/checks_eco/` |
| `make signoff-release` | `make final`, then the sign-off command and the project's own checks on the base database alone | `build/signoff/`, `build/checks/` |
| `make eco-source` | the patches of `eco/` applied to a copy of `rtl/`, `tb/`, `model/` and `tests/` | `build/eco/source/` |
| `make eco-synth` | synthesis of the patched RTL, the ECO configuration's synthesis netlist | `write_only_keys/1_2_yosys.v` |
| `make eco-route` | the ECO script on a copy of the final database: key inputs of the read-data multiplexer moved to tie nets, the touched nets routed again | `write_only_keys/6_1_fill.odb`, `6_0_eco_moves.txt` |
| `make eco-final` | ORFS's final report, net names and GDS on the ECO variant | `write_only_keys/6_final.odb`, `6_final.gds` |
| `make check-eco_paths` | worst setup and hold slack through every net whose routing the ECO changed, before and after, both modes at SS, TT and FF, with each database's sign-off parasitics | `build/checks_eco/eco_paths/table.txt` |
| `make views` | GDS, LEF abstract, netlists, SPEF at three corners, each mode's SDC at SS, TT and FF with its port budgets resolved from the final database (`views_sdc.tcl`), Liberty models at SS and FF with their minimum views of the earliest clock-to-output (`views_model.tcl`, `views_min_model.py`) | `build/flow/views/` |
| `make check-views` | every view read back; every port bit of each model and its minimum view against the block's own timing at SS and FF (5 ps), and every SDC view, read without the sign-off helper, against the sign-off SDC (0.1 ps) (`check-views-self-test` must fail on six bad views, each for its own reason) | `build/flow/views_check/` |
| `make report-hold` | hold buffers by the pins they protect, shift links by tree position, on `REPORT_ODB` (default `6_final.odb`) | `report_hold.log` |
| `make report-macro-inputs` | worst setup and hold slack at the timed macro inputs in both modes at SS, TT and FF with the sign-off parasitics, with the SDC and with its macro check derate at 1.0, and the checks of one bank's `wen_in`; fails where the SDC's hold time there is not 1.10 times the Liberty's | `build/reports/macro_inputs/` |
| `make gating-rule` | the clock-gating rule of the specification judged on the RTL by a bound monitor, and its self-test | `build/gating/` |
| `make ci-place` | the flow through global placement, then the gates below | `3_3_place_gp.odb` |
| `make check-floorplan` | floorplan check on `CHECK_ODB` (default `3_place.odb`) | pass or a list of failures |
| `make test-check-floorplan` | the floorplan check against a deliberately wrong settings file, which must fail with four messages | `check_floorplan_bad.log` |
| `make ci-chains` | the chains of `3_3_place_gp.odb` traced from each `scan_in` to its `scan_out` by `checks/scan/scan_trace.py` | `build/flow/ci_chains/` |
| `make ci` | model tests, sign-off function checks, the patched model's tests and the ECO configuration's lock, design and bench checks, `gating-rule`, `ci-place`, `ci-chains`, `test-check-floorplan` and the early check on `3_3_place_gp.odb` | |
| `make early` | `signoff run signoff/dunedin_ime.toml --early` on `3_place.odb` | `build/signoff/` |

Results are in `build/flow/results/asap7/dunedin_ime/base/`, with logs and reports in the matching `logs/` and `reports/` folders. A stage is redone when the content of its inputs changes, not their dates. Each stage keeps a digest of its inputs in `build/flow/stamps/`, and a stage whose digest changed starts clean and is run by ORFS's `do-` targets, which do not look back at earlier stages. The clock tree and later stages take their settings from `backend.mk`, so a change there restarts the flow at the clock tree. Reports, checks and `make early` take the databases as they stand and build them only when they are missing. `NUM_CORES` (default 12) sets the thread count. The release was built at 12, and placement, the clock tree and routing give another database at another count, so a plain `make signoff` repeats a run of the same commit and a run at another count does not; the ECO stage runs on four threads whatever the count. and `RTL_FILES` and `WORK` can point the flow at another top for script tests.

## Floorplan

### Core size

The core holds the standard cells and the ten macros at a starting utilization of 54%, and is 1.5 times as tall as it is wide:

    core_area   = (cell_area + macro_area) / 0.54
    core_width  = sqrt(core_area / 1.5)
    core_height = 1.5 * core_width

`cell_area` is the synthesized standard-cell area with each flop counted at the area of its SDFH scan twin, because the swap comes after synthesis. The macro area is 8 x 8.36 x 33.60 um2 for the keystream banks and 2 x 33.25 x 46.80 um2 for the write buffers, 5,359.4 um2 in all. The width is rounded to the 0.054 um site and the height to the 0.270 um row, and the die adds a 1.08 um margin on every side for the pins. All of this is computed in `floorplan_settings.tcl`, which ORFS, the floorplan scripts and the check read alike.

| netlist | cell area, scan flops (um2) | core (um) | die (um) |
|---|---|---|---|
| first estimate | 7,500.0 | 125.982 x 189.000 | 128.142 x 191.160 |
| RTL, four round units | 13,445.6 | 152.388 x 228.690 | 154.548 x 230.850 |
| RTL, three round units | 11,806.3 | 145.584 x 218.430 | 147.744 x 220.590 |
| frozen RTL (8e270ac) | 11,676.4 | 145.044 x 217.620 | 147.204 x 219.780 |

`make size` prints the utilization that a new netlist would start at in the current core. The value in the settings must be updated when that is outside 54% +/- 3 points, or the floorplan check fails.

### Regions

The west strip holds the host side: slot allocation and the issue queue to the north, the plaintext output registers in the middle and write ingress to the south. The round units and the key store take the centre, with dispatch beside them. The keystream banks stand in the east centre and north as four columns of two, pins facing west, each column with a 10 um channel on its west side for the return XOR. The two write buffers sit side by side on the south edge, the west one mirrored, so that both face one 15 um channel that holds the ciphertext write registers and the drain mux. The east strip (12 um) holds the read-return and write-out port registers, and the north strip (18 um) holds the AXI4-Lite slave, the CSRs, key expansion and the clock entry. Only the macros and the root clock gates are fixed. The other logic is pulled into these regions by its pins and macros during timing-driven placement.

| macro | master | orientation | place |
|---|---|---|---|
| keystream bank k | `fakeregfile_128x64` | R0 | column k/2 from the west, even bank on top, under the north strip |
| write buffer 0 | `fakeram7_64x256` | MY | south edge, west of the channel |
| write buffer 1 | `fakeram7_64x256` | R0 | south edge, east of the channel, against the east strip |

Macros are found by master name, and each index is the last number in the instance name. Each macro has a 2 um halo, and the cell rows are cut 2 um around it. Taps follow the kit's script (every 25 um, end caps on every row).

### Pins

Each edge spreads its groups evenly over the stated span of the core edge, in the order below and with buses from the most significant bit down. Consecutive pins alternate between the two layers of the edge.

| edge | layers | order (first end to last) |
|---|---|---|
| west | M4, M6 | north to south: `ri_*` (1% to 15%), `pt_*` (16.5% to 50%), `wq_*` (51.5% to 99%) |
| east | M4, M6 | north to south: `rr_*` (1% to 45%), `cr_return` (47%), `wo_*` (49% to 99%) |
| north | M5, M7 | west to east: `s_axi_*` (3% to 46%), `core_clk` and `cfg_clk` (50% to 52%), resets (56% to 60%), `scan_en`, `scan_in`, `scan_out` (64% to 97%) |

The clocks enter at the middle of the north edge. Every clock gate whose clock pin sits on a clock port's net is a root gate, and is fixed on the nearest free legal site, at most 12 um from its clock pin.

### Power grid

| layer | use | width (um) | pitch (um) |
|---|---|---|---|
| M1, M2 | cell rails | 0.018 | 0.54 |
| M5 | vertical straps, also over the macros' M4 supply bars | 0.120 | 5.4 |
| M6 | horizontal straps | 0.288 | 5.4 |
| M7 | vertical mesh | 0.544 | 10.8 |
| M8 | horizontal mesh | 1.600 | 21.6 |
| M9 | vertical mesh, the block's supply pins | 1.600 | 21.6 |

The M6-M7 vias are laid at a cut pitch of 0.34 x 0.08 um and the M8-M9 vias at 0.114 um, because the default arrays break the via spacing and GDS wire rules. The mesh is sized for a drop of 14 mV (2% of 0.7 V) at 1.2 mW for each bank and 1.5 mW for each write buffer. M8 and M9 have no resistance in the kit's database, so `supply_rc.tcl` gives both the extraction rules' values ahead of the final report, where the drop analysis runs.

## Settings by stage

| stage | setting | value |
|---|---|---|
| all | `SDC_FILE` | `implementation.sdc`, which is `func.sdc` with `scan_en` left free |
| all | libraries | LVT, RVT and SLVT, LVT first (flops and clock buffers) |
| all | `CORNERS` | slow (SS) and fast (FF), macros' typical view in both |
| synthesis | `CORNER` | WC |
| synthesis | `SYNTH_HDL_FRONTEND` | slang |
| synthesis | `SYNTH_ARGS` | `-noabc`, so that only the delay-driven ABC run maps |
| synthesis | `ABC_AREA` | 1 (its script maps for delay) |
| synthesis | `ADDER_MAP_FILE` | empty, so adders are mapped by ABC |
| synthesis | `ABC_CLOCK_PERIOD_IN_PS` | 943 |
| synthesis | `DONT_USE_CELLS` | the platform's list and `DFFHQx4`, on ORFS's command line |
| floorplan | `DIE_AREA`, `CORE_AREA` | from `floorplan_settings.tcl` |
| floorplan | `FOOTPRINT_TCL` | `pins.tcl` |
| floorplan | `POST_FLOORPLAN_TCL` | `scan_swap.tcl` |
| floorplan | `MACRO_PLACEMENT_TCL` | `macros.tcl` |
| floorplan | `MACRO_ROWS_HALO_X`, `_Y` | 2 um |
| floorplan | `POST_TAPCELL_TCL` | `clock_entry.tcl` |
| floorplan | `PDN_TCL` | `pdn.tcl` |
| placement | `PLACE_DENSITY` | 0.60 |
| placement | `GPL_TIMING_DRIVEN`, `GPL_ROUTABILITY_DRIVEN` | 1 |
| placement | `POST_GLOBAL_PLACE_TCL` | `scan_stitch.tcl` |
| placement | `POST_RESIZE_TCL`, `POST_DETAIL_PLACE_TCL` | `supplies.tcl` |
| routing | signal layers | M2 to M7 (clocks from M4), the last entry of `signal_layers` in the settings |
| clock tree | `PRE_CTS_TCL` | `pre_cts.tcl` (clock wires estimated on M5, macro clock pins taken off the ports) |
| clock tree | `CTS_BUF_LIST` | `BUFx12`, `BUFx8` and `BUFx4`, LVT |
| clock tree | `SKIP_CTS_REPAIR_TIMING` | 1, repair runs in `post_cts.tcl` |
| clock tree | `POST_CTS_TCL` | `post_cts.tcl` |
| clock tree and later | `IME_SDC` | `post_cts.sdc`, which is `implementation.sdc` without setup from `scan_en` |
| clock tree and later | `SETUP_SLACK_MARGIN`, `HOLD_SLACK_MARGIN` | 5 ps, 12 ps |
| final report | `PRE_FINAL_REPORT_TCL` | `supply_rc.tcl` |

### Constraints

Sign-off reads `constraints/func.sdc` and `constraints/shift.sdc`, one for each mode. The flow reads `implementation.sdc`, which sources `func.sdc` and then releases the case analysis on `scan_en`. Held at 0, `scan_en` would be a constant net that repair never buffers, although it reaches every SE pin, and the shift paths would get no hold repair after the clock tree is built. Both mode files are read unchanged by the CI checks, by `make report-place` and by `signoff run --early`.

`implementation.sdc` also bounds every net at 48 loads (`set_max_fanout`), so that repair splits long high-fanout nets at placement. Run full-4 missed the data-slew limit on one net of 71 loads, whose routed resistance the placement estimate did not see (175 ps estimated, 327 ps extracted at FF); `runs/closure.rst` gives the diagnosis. Sign-off's mode files set no fanout limit.

### Scan

ORFS's `scan_replace` fails on this kit, so `scan_swap.tcl` replaces every `DFFHQNxN` by `SDFHxN` of the same flavour and ties SE to `scan_en`. After global placement `scan_stitch.tcl` builds eight chains: chain 0 holds the `cfg_clk` flops, and chains 1 to 7 take equal west-to-east strips of the `core_clk` flops, so no chain crosses a clock. Each chain runs down the west half of its strip and back up the east half in 10 um bands, so that both of its ends lie at the north edge beside the scan pins, where the functional-mode budget of `scan_in` and `scan_out` is met. The ties that hold `scan_out` low in the RTL are removed as each chain reaches its port, and each port gets a BUFx2 of its own, because the last flop of a chain also drives logic and the sign-off command wants a buffer at every switching port. SDFH has only QN, so data inverts at each flop of a chain.

## Checks

`make ci-place` fails on any of the following, in both modes:

- an object query in the SDC that matches nothing (OpenSTA only warns),
- any finding of `check_setup`: unconstrained endpoints, unclocked registers, ports without a delay, loops,
- a macro that is not fixed, lies outside the core, is off the manufacturing grid, overlaps another macro, a row or a fixed cell,
- an unconnected supply pin, or a finding of `check_power_grid` on VDD or VSS (fixed instances only before detailed placement).

In shift mode OpenSTA passes no clock edge through a gate whose SE is held at 1, so the registers behind the gates would look unclocked. The CI check opens those gates by ENA instead, and leaves shift timing to sign-off.

`check_floorplan.tcl` then compares the floorplan and the placed database with the settings: utilization, core size, macro orientations, halos and cut rows, pin edges, layers and order, signal layers against the limits file, supply pins on M9, scan ports and scan flops, and root clock gates at the clock entry. `tests/cases/bad_floorplan_settings.tcl` departs from the plan in four ways, and `make test-check-floorplan` passes only when the check refuses it.

## Clock trees

The tree builder makes one tree for each clock port, with the seven root gates at its top, since they are fixed beside the clock pins. Before it runs, `pre_cts.tcl` takes the 18 macro clock pins off `core_clk`, because the builder would give them a tree of their own with an insertion delay unrelated to the registers'. After it, `post_cts.tcl` gives every macro clock pin a BUFx12 beside it. Every macro input has a 50 ps hold time at every corner, so a keystream bank is clocked 20 ps ahead of the registers' mean at the slow corner and a write buffer 80 ps ahead of the registers that feed it. A bank's write data keeps most of its setup reserve at 20 ps, and the macros' outputs launch 218 ps after the clock.

The port registers on free leaves, and any other free register more than 25 ps from the mean, get leaves of their own: clusters of at most 16 within 12 um, each on a BUFx8 at its centre. The builder had hung them on whatever ungated leaf was near, among gated groups. Leaf buffers left without loads are removed.

The macro buffers and the port leaves hang on branches of their own. A tap buffer beside the driver of the register trunk (`clkbuf_regs_0_core_clk`), on the trunk's input net, feeds one branch buffer a quadrant at the centre of its leaves, so every leaf starts early and the register tree's upper nets take no new load. A leaf that is still late moves to the tap. BUFx4 delay stages beside each leaf, about 26 ps each at SS, then bring it to its target, measured again after each round. Port leaves aim 10 ps ahead of the mean, since the routed tree read them later than the estimate after the tree. Every arrival is read from the slow corner's own paths, because with both corners loaded a pin's `arrival_min_rise` is the fast corner's.

`scan_reorder.tcl` then puts each scan chain in order of clock-gate group, clock leaf and stitched place. The chains are stitched at placement, before the tree exists, and in run full-2 a shift link between two groups needed 1.9 hold buffers, and one between two leaves of a group 0.3, against none within a leaf.

The cfg_clk tree is much smaller than the core_clk tree, while paths between the two clocks are single-cycle. `post_cts.tcl` therefore adds BUFx4 stages at the cfg_clk port until the mean register arrival of cfg_clk is within half a stage of core_clk's at the slow corner. It then sets `clock_tree_built`, sources `post_cts.sdc`, so that every port budget counts from the built tree, and repairs setup and hold at both corners before detailed placement.

`post_cts.sdc` leaves out setup from `scan_en`. With the port free, `func.sdc` gives it half a period ahead of a tree to every SE pin, which became the worst setup path and took repair's effort. Its shift-mode timing is signed off with `shift.sdc`, and hold from it stays timed in the flow.

After the final report, `final_names.tcl` gives every net that shares an instance's name a `_net` suffix and writes the database, DEF, netlist and SPEF again. `post_cts.tcl` names each cfg_clk balance buffer and its output net alike, and Verilog keeps nets and instances in one namespace, so the netlist of the first full run did not read back into Yosys. Only names change, so the GDS stands.

## ECO

The ECO stage reads ORFS's routed and filled `5_3_fillcell.odb`, extracts it with the platform's rules, reads the post-tree SDC, and swaps the threshold-voltage flavour of cells on the paths that miss setup or hold by less than 3 ps to spare: one flavour faster (RVT to LVT to SLVT) on setup paths where the pin has hold slack, one slower on hold paths where it has setup slack, and never above the 28% SLVT share. The kit's three flavours share one layout, so no cell moves and no wire changes. A detailed route after a moved or added cell reroutes every net on this OpenROAD, which takes as long as the route stage. A hold miss that is left after those rounds, on a path with no cell left to slow, is mended by capturing earlier: the leaf buffer that clocks the endpoint register goes one flavour faster, once, where it drives registers alone and every register on it has at least 16 ps of setup slack at its inputs and 11 ps of hold slack at its outputs (twice the margin plus 10 and plus 5 ps, as for the data-path swaps). Run full-5 missed hold at FF by 1.0 ps on five `rr_data` paths whose four buffers were all RVT already; on a copy of its routed database this step swapped 11 port leaves to SLVT and the stage's hold figure at FF went from -0.9 to +1.9 ps. A miss that is still left goes one level up: the buffer that drives the endpoint's leaf (a branch buffer or a delay stage), or for a macro input the buffer beside the macro's clock pin, goes one flavour faster. Such a buffer moves every register below it, so each swap is timed at once and kept only if the hold shortfall below the margin at FF shrinks, the worst hold slack does not fall and the worst setup slack at SS stays at the margin or where it was. A register on a port path whose clock arrives at SS within 3 ps of the skew bound after the mean (5% of the period, at least 30 ps) then has its leaf go one flavour faster under the leaf rule, and the data-path rounds run once more, since an earlier leaf launches earlier. The first pass of run full-10 (with the macro check derate) needed these steps: it missed hold at FF by 1.2 ps and port-register skew at SS by 1.4 ps (runs/macro_check_derate.rst). The stage prints its figures before and after on lines that begin with `eco:`. Its extraction gave run full-2's sign-off slacks to 0.1 ps. Extraction rewrites the wires of the database it runs on, and run full-3's first GDS lost wire segments that way, so `eco.tcl` writes only the list of swaps (`5_4_eco_swaps.txt`), and `eco_apply.tcl` makes them on `5_3_fillcell.odb` as ORFS wrote it and writes `5_route.odb`, which `make final` takes.

## Sign-off

`make signoff` runs `make final`, then `signoff run signoff/dunedin_ime.toml` and the project's own checks, whatever any of them gives, and ends with a summary that fails unless the command says SIGNOFF PASS and every own check passed. Each check writes a log and an exit status in `build/checks/`, and a missing status counts as a failure.

| check | script | judges |
|---|---|---|
| `scan_shift` | `checks/scan/run.sh` | a pattern flushed through every chain of `6_final.v` at 100 MHz |
| `scan_shift_self_test` | `checks/scan/run.sh --self-test` | the same check on a copy of the netlist with a broken chain, which must fail |
| `reset_four_state` | `checks/reset/run.sh` | no unknown control output after reset, RTL and `6_final.v`, in Icarus |
| `reset_four_state_self_test` | `checks/reset/run.sh --self-test` | the same check on RTL copies with a lost reset, which must fail |
| `slvt_share` | `checks/layout/cells.tcl` | SLVT at most 28% of the logic cells of `6_final.odb` |
| `floorplan_utilization` | `check_floorplan.tcl` | utilization and the floorplan rules on `2_floorplan.odb` |
| `idle_power` | `checks/power/idle_ratio.py` | idle standard-cell power at most 15% of the sustained workload's |
| `clock_arrival_MODE_CORNER` | `checks/layout/clock_arrival.tcl` | insertion delay, and port registers within 5% of the period or 30 ps of the clock's mean |
| `handoff_views` | `make views`, `checks/views/run.sh` | every hand-off view built from `6_final.odb` and read back: each model and its minimum view against the block on every port bit at SS and FF, each mode SDC at SS, TT and FF read without the sign-off helper and against the sign-off SDC |
| `handoff_views_self_test` | `checks/views/run.sh --self-test` | the same check on six bad views, which must each fail for its own reason and nothing else |

The idle power comes from the command's own power check, run on `signoff/dunedin_ime_idle.toml`, which differs from the block's configuration only in the window of the workload that it reads. The SDC sets no limit on clock-path slew, so no slew check of the project's own is needed; the command judges the clock pins' slew itself.

## Write-only key ECO

The write-only key change (releases 1.1 and 1.2) is an ECO on the base final database, whose sources stay as they are (`eco/eco.mk`, specification Section 15): release 1.1 made it on release 1.0.1's database, release 1.2 on the base database built with the macro check derate. `make eco-route` makes it on the base final database of the same build. The ECO's results are in `build/flow/results/asap7/dunedin_ime/write_only_keys/`. `eco/write_only_keys.tcl` traces the fan-in of the `s_axi_rdata` registers, moves each multiplexer input that carries a key bit to a tie net of the value that the bit's net has with a zero key, destroys the wires of the touched nets, and routes them with the incremental global router and a detailed route of the routed block at a fixed 12 threads. Its detailed route sweeps the whole block in its first iterations however small the change, so nothing heavy runs beside it: in run full-9 the stage took 22 minutes, 18 of them in the detailed route, and in run full-11 43 minutes in two rounds, at a peak of 34 GB. On the base database of run full-10b the router stops in its first iteration with DRT-1231 (a pin without an access point) on a scan-enable net that the edit does not touch, and it does so too with no edit at all (runs/macro_check_derate.rst, Section 6). The make recipe then adds the pin named in the log to `6_0_eco_clear_pins.txt` and runs the script again from the start; each round destroys the wires of the listed pins' nets as well, and the router routes them again from their guides. A round that fails for another reason, or a sixth failing round, stops the build. In run full-11 the second round, with one net cleared, routed with no violation. The zeros are shared over the two TIELOx1 cells, at most 80 on each, because a tie net's far pins see the wire's slew alone. The ECO's sign-off configuration is `signoff/dunedin_ime_write_only_keys.toml`, which records its figures in its first full run, when `runs/signoff.csv` holds none for it.
