<!-- ======================================================================
     README.md                  Dunedin-IME block overview
     ====================================================================== -->

# Dunedin-IME

Dunedin-IME is an AES-128 counter-mode inline encryption engine for one
persistent-memory channel, implemented as one flat block (`dunedin_ime`) in
ASAP7 at 1.06 GHz. Reads get a keystream slot at issue and their returning
data is decrypted in a four-cycle pipeline on its way to the host. Writes are
encrypted on arrival into a 64-line buffer that drains to the DIMM side
against line credits. The key is loaded over AXI4-Lite.

![Routed layout, run full-10b](doc/layout_routed.png)

The picture shows the cells of the base database of run full-10b, without
its wires. The write-only key ECO of release 1.2 moves no cell. It shows
the eight keystream banks north-east, the two write buffers on the south
edge facing one channel, and flops coloured by unit (round units
blue, key path purple, slot table orange, return path green, write ingress
pink, write buffer cyan). Logic cells are grey. It is drawn by
`flow/layout_picture.py` from `flow/layout_dump.tcl`.

## Status

Release 1.2 (run full-11, commit 845cca2) is the last release. It is
release 1.1's function, KEY0 to KEY3 write-only, made by the same
write-only key ECO on a new base database that was built and signed off
with the macro checks derated by 10% (55 ps of setup and hold time at every
macro input, specification Section 4). Releases 1.0 to 1.1 were timed with
the Liberty's 50 ps.

* Run full-10a, an untouched clean checkout of 4e0e711 with an empty HOME,
  built the base database with the corrected constraints, and run full-10b
  (e9f03ca, in a copy of full-10a's build) redid it from the flow's ECO
  stage on, whose branch and port-skew steps mended the last hold and skew
  misses. The base configuration ended with SIGNOFF PASS.
* Run full-11 is `make signoff` from an untouched clean checkout of 845cca2
  with an empty HOME, in a copy of run full-10b's build folder, whose stamps
  found every stage up to the base final database unchanged in content. The
  base configuration (`signoff/dunedin_ime.toml`) ended with SIGNOFF PASS,
  28 checks passed with record 24 of 24, and lock, frozen, antenna,
  rebuilt, levels and faults not applicable. The write-only key ECO's
  detailed route stopped in its first round with DRT-1231 at
  `u_return_path.r2_data_q[0]/SE`, on a scan-enable net that the edit does
  not touch; the second round destroyed that net's wires too and routed
  with no violation (flow/README.md, Write-only key ECO). The ECO
  configuration (`signoff/dunedin_ime_write_only_keys.toml`) ended with
  SIGNOFF PASS, 28 checks passed, frozen 12 of 12, and the record written.
  The 15 own checks, the views' read-back among them, and `check-eco_paths`
  passed on the ECO database in the same invocation.
* `signoff run --release` on the ECO configuration on run full-11's build,
  with its own output folder, ended with SIGNOFF PASS, 29 checks passed,
  record 24 of 24.

Run full-11 took 19 minutes for the base sign-off, 43 minutes for the ECO's
two route rounds, and 68 minutes for the ECO's final stage, sign-off, own
checks and path comparison. Run full-10a took 1 hour 41 minutes to the
base final database and run full-10b 26.5 minutes for the flow's ECO stage
(runs/macro_check_derate.rst).

### RTL

The RTL was frozen at commit 8e270ac, with three round units. One change
followed, with its reason from run full-2's idle-power report: the slot table
and the slot allocator's free vector run behind a seventh root clock gate
(commit 9e89d39, specification section 13.1), reviewed in the design review's
Section 3. The outline is a locked goal, from the synthesis of the frozen RTL
at 54% utilization and 1.5:1, as the next table shows.

| Item | Value |
|---|---|
| Cell area at scan-flop area (run synth-fz) | 11,676.4 um2 |
| Macro area | 5,359.4 um2 |
| Core | 145.044 x 217.620 um, 31,564.5 um2 |
| Die | 147.204 x 219.780 um, 32,352.5 um2 |

### Targets

The figures below are from run full-11 (untouched clean checkout of commit
845cca2, in a copy of run full-10b's build), from the sign-off command on
the ECO configuration, that is the database of release 1.2, and from the
own checks on that database in the same invocation. The macro-input row is
`make report-macro-inputs` on the same database with that configuration's
parasitics. Function figures are from the command's bench, coverage and
mutant checks on the patched RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS, TT, FF (`func` and `shift`) | >= 0 | +6.8, +157.5, +222.6 ps | full-11 |
| Hold, SS, TT, FF | >= 0 | +17.7, +11.9, +0.6 ps | full-11 |
| Macro inputs with the 10% check derate, setup SS and hold FF | >= 0 | +137.36, +3.47 ps (+142.36, +8.47 without it) | full-11 |
| Port-register skew | <= 47.15 ps | 41.7, 35.1, 32.1 ps at SS, TT, FF | full-11 |
| Clock-pin slew | <= 60 ps | 23.7 ps | full-11 |
| Data slew | <= 320 ps | 296.7 ps at SS | full-11 |
| Port buffers | every port | every port | full-11 |
| Static IR drop | <= 2% per rail | 1.48% VDD, 1.92% VSS | full-11 |
| DRC, LVS, routing | clean | 0, pass, 0 router violations | full-11 |
| ECO cells added, removed, resized, moved; nets rerouted; frozen items | 0 each; <= 260; unchanged | 0 each; 202; 12 of 12 | full-11 |
| Line interval x round units | <= 40 | 13.33 x 3 = 39.99 | full-11 |
| Round units | 3 to 5 | 3 | full-11 |
| Keystream late lines | 0 | 0 | full-11 |
| Return latency | <= 5 cycles | 4 cycles in every run | full-11 |
| Coverage, lines and branches | >= 90% | 100.0%, 99.5% | full-11 |
| Mutants, all and control | >= 26 of 30, >= 14 of 20 | 29, 19 | full-11 |
| SLVT share | <= 28% of cells | 16.7% of 94,838 | full-11 |
| Hand-off views read back | every view within 5 ps | models 3.81 ps at SS, 4.74 ps at FF; SDC views 0.00 ps | full-11 |
| Idle power / sustained power | <= 15% of cell power | 12.7% (5.07 of 39.91 mW) | full-11 |
| Starting utilization | 54% | 54.6% at floorplan | full-2 |
| Planned size | about 100,000 placed cells (specification section 10.3) | 94,838 placed, 88,674 from synthesis of the patched RTL | full-11 |
| Sustained power | | 105.2 mW, 65.3 mW of it the macros | full-11 |

The throughput of the block is one 64-byte line every 13.33 `core_clk`
cycles at three round units, which at 1.06 GHz is 79.5 million lines or
5.09 GB per second, shared between reads and writes. The workload that gives
it also passes in gate-level simulation of run full-11's ECO netlist.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the reference
model with the FIPS-197 vectors (`model/`, `tests/`), the RTL (`rtl/`), the
self-checking testbench with fourteen runs, twelve of them in the sign-off
command's list (`tb/`), the clock-gating check (`checks/gating/`), constraints
for `func` and `shift` with the macro check derate (`constraints/`), the flow
from synthesis through the ECO stage to GDS and the hand-off views with their
read-back check (`flow/`, `Makefile`), the integration notes, and the
project's own checks (`checks/`): scan shift, four-state reset, SLVT share,
floorplan utilization, idle power, clock arrival and the views. The
write-only key ECO is closed as patches in `eco/`, its script and make
stages (`eco/eco.mk`), its sign-off configuration and the comparison of the
paths through the rerouted nets. `make report-macro-inputs` gives the slack
at the macro inputs. Both configurations pass every check of the sign-off
command in run full-11, and `signoff/pending` is empty.

Open: the zeros of the ECO share the nets of the constant response bits
`s_axi_bresp[0]` and `s_axi_rresp[0]`, and the ones a TIEHI of a macro pin,
since the block has no spare cells (design review, Section 4); the ECO
routes each touched net again in full, so it changes M2 to M7 where
trimming the moved branch alone would have held more layers; and a KEYn
read during the expansion phase of a load is placed by cycle count, since
the ports do not show the phase. The ECO keeps the 14 read-data registers
of `s_axi_rdata` bits 16, 17, 19 to 25 and 27 to 31, which only KEYn used
and which now load zeros, and a synthesis of the patched RTL ties them to
zero. The bit 26 register still loads the CAPABILITY term (CREDIT_MAX,
64, sets it), where that synthesis drives bit 26 from the bit 18 register,
which has the same function (runs/eco_write_only_keys.rst, Section 4).
The ECO's detailed route cannot route the finished base database again as
it stands: the router finds no access point for the scan-enable pin of
`u_return_path.r2_data_q[0]` until that net's wires are destroyed, and the
cause in the router was not found (runs/macro_check_derate.rst, Section 6).
A simulation of the RTL accepted a software slot release with a beat on
`rr_` 4 cycles before the COMMAND edge, while a read of STATUS still showed
IDLE clear; the window of the Interface, Section 4.3, gives the outcome, and
no test of the bench covers it. Mutant 15 (a bank's write clock inverted) survives in the sign-off
command's score, with the reason why no port can show it in
runs/function.rst. Control mutant 109 also survives there, and the project's
gating check catches it. The `core_reset` term of the slot gate's enable
cannot be caught at the ports with a reset of legal length (design review,
Section 3). On release 1.2's database hold at FF passes with +0.6 ps
(`core_rst_n` to the core reset register), setup at SS with +6.8 ps, the
hold of the macro inputs at FF with +3.47 ps, port-register skew with
41.7 ps against 47.15 ps, and the static drop on VSS with 1.92% against 2%.
In its views, the models' clock-to-output on `scan_out[0]` is 4.74 ps short
of the block's at FF, within the read-back's 5 ps but close to it. OpenSTA
reads the `shift` SDC views with gated registers timed only with the
run-time libraries of the integration notes, Section 11.2. Releases 1.0 to
1.1 were signed off with the macro checks at 50 ps, and their macro-input
slack with 55 ps is not known, since their databases were not built again.
Run full-11 reused run full-10b's build folder, and run full-10b reused run
full-10a's, for the stages whose inputs had the same content (the stamps
found them unchanged), so no single `make signoff` from an empty build
folder has been run at 845cca2.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3. The layout picture also
needs Pillow, which is not used by any check.

## Test command

    make ci

This runs the model tests, `signoff run signoff/dunedin_ime.toml --only
lock,design,bench,mutants,coverage`, the clock-gating check and its
self-test, the flow through global placement with
its checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), a trace of the eight scan chains, the
floorplan check and its refusal of a deliberately wrong settings file, and
`signoff run --early` on the placed database. It takes about 21 minutes on
15 cores (a clean clone of commit 7b85397 with an empty HOME), and took 26
minutes at commit 668c1ad and 25 minutes at commit aa17086, each beside a
flow run. Since commit d478a67 it places at 12 threads, the release's
count; it took 31 minutes at d478a67 and 36 minutes at 267e2e5, both beside
run full-7. Since commit 6fa4c9a it also applies the ECO patches, runs the
patched model's tests, and runs `signoff run
signoff/dunedin_ime_write_only_keys.toml --only lock,design,bench` on the
patched copy (`make eco-model-tests eco-function`). With those it took 35
minutes at b94c795 beside run full-8, 29 minutes (1,721 s) in the landing
check of e24037f, 18 minutes for `.ci/run` on a clean clone of 3ea14d3
with an empty HOME and nothing else running, and 29 minutes (1,731 s) for
`.ci/run` on a clean clone of 49ac979 with an empty HOME beside the
detailed route of run full-10a, and 28 minutes (1,690 s) on a clean clone
of 0496a47, beside run drt-1 for its first 16 minutes, and 29 minutes
(1,726 s) on a clean clone of 845cca2, beside the ECO's final stage and
sign-off in run full-11, 23 minutes (1,390 s) on a clean clone of
2a30c2f with nothing else running, and 28 minutes (1,708 s) on a clean
clone of ee193bd with nothing else running.

`make signoff` builds the base database to GDS from a clean checkout, with
its ECO stage, and signs it off; then it applies the write-only key patches,
makes the ECO on that database and signs it off, and runs the project's own
checks, the hand-off views and the comparison of the paths through the
rerouted nets on the ECO database (flow/README.md, sections Sign-off and
Write-only key ECO). It runs at
12 threads unless `NUM_CORES` says otherwise, and at another count it
builds another database. It runs outside CI, and
its time is given under Status. `make signoff-release` signs off the base
configuration alone with its own checks. `make report-macro-inputs` reports
the setup and hold slack at the macro inputs on a signed-off build.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, layout picture |
| `rtl/` | RTL, one module a file, and the macro simulation models in `rtl/macros/` |
| `tb/` | top-level testbench and its AES reference |
| `model/`, `tests/` | reference model and its tests, test inputs in `tests/cases/` |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | flow scripts and settings by stage (see `flow/README.md`) |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `checks/` | the project's own checks: scan shift, four-state reset, clock gating, layout figures, idle power, views |
| `runs/` | table of runs and the records of runs that decided something |
