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
its wires: the eight keystream banks north-east, the two write buffers on
the south edge facing one channel, and flops coloured by unit (round units
blue, key path purple, slot table orange, return path green, write ingress
pink, write buffer cyan). Logic cells are grey. It is drawn by
`flow/layout_picture.py` from `flow/layout_dump.tcl`.

## Status

Release 1.1 (run full-9, commit e24037f) is the last release. It was signed
off with constraints that derated the macros' delay arcs alone, so the setup
and hold checks of every macro input were timed with the Liberty's 50 ps.
The mode SDCs now derate those checks by 10% as well (55 ps, specification
Section 4). The constraints are an input of synthesis, so `make signoff`
builds a new base database from the RTL of release 1.0.1 and makes the
write-only key ECO of release 1.1 on it (runs/macro_check_derate.rst).

With the corrected constraints the base database signs off, but the
write-only key ECO does not complete on it, so no release carries the
derate yet and `make signoff` fails:

* Run full-10a, an untouched clean checkout of 4e0e711 with an empty HOME,
  built the new base database and failed its sign-off on hold at FF by
  1.2 ps and on port-register skew at SS by 1.4 ps. The ECO stage gained
  steps for both (commits 7cbf4d9 and e9f03ca).
* Run full-10b, `make signoff SIGNOFF_FLAGS=--record
  ECO_SIGNOFF_FLAGS=--record` from an untouched clean checkout of e9f03ca
  with an empty HOME in a copy of full-10a's build folder, redid the flow
  from the ECO stage on. The base configuration (`signoff/dunedin_ime.toml`)
  ended with SIGNOFF PASS: 27 checks passed, and lock, frozen, antenna,
  rebuilt, levels, faults and record (written, not compared) were not
  applicable. Its macro inputs have +137.98 ps of setup at SS and +3.00 ps
  of hold at FF with the derate (`make report-macro-inputs`).
* The write-only key ECO on that database stopped in its detailed route
  with `[ERROR DRT-1231] Pin u_return_path.r2_data_q\[0\]$_DFF_P_/SE does
  not have access point`. The ECO configuration, the own checks, the views
  and `check-eco_paths` therefore did not run, and the summary of `make
  signoff` reports them as not run. Run eco-5 routed with the ECO stage's
  swaps undone, and run drt-1 routed the base database again with no change
  at all, and both stopped at the same error. The cause is neither the
  swaps nor the rewiring, and it was not found (runs/macro_check_derate.rst,
  Section 6).

Release 1.1 and its figures are rebuilt by `make signoff` from a clean
checkout of e24037f. Run full-10a took 1 hour 41 minutes to the final
database, and run full-10b 26.5 minutes for the ECO stage, 21 minutes for
the base sign-off and 10 minutes for the write-only key ECO until it
stopped.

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

The figures below are from run full-10b (untouched clean checkout of commit
e9f03ca, in a copy of run full-10a's build), from the sign-off command on
the base configuration with the corrected constraints. The write-only key
ECO did not complete on that database (Status), so the rows of the ECO, the
own checks and the views have no figure of run full-10b. Release 1.1's
figures, with the macro checks at 50 ps, are in runs/eco_write_only_keys.rst,
Section 4. Function figures are from the command's bench, coverage and
mutant checks on the RTL of release 1.0.1.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS, TT, FF (`func` and `shift`) | >= 0 | +6.4, +157.3, +223.2 ps | full-10b |
| Hold, SS, TT, FF | >= 0 | +17.2, +11.4, +0.9 ps | full-10b |
| Macro inputs with the 10% check derate, setup SS and hold FF | >= 0 | +137.98, +3.00 ps (+142.98, +8.00 without it) | full-10b |
| Port-register skew | <= 47.15 ps | 41.0, 34.5, 31.6 ps at SS, TT, FF | full-10b |
| Clock-pin slew | <= 60 ps | 23.7 ps | full-10b |
| Data slew | <= 320 ps | 296.7 ps at SS | full-10b |
| Port buffers | every port | every port | full-10b |
| Static IR drop | <= 2% per rail | 1.48% VDD, 1.92% VSS | full-10b |
| DRC, LVS, routing | clean | 0, pass, 0 router violations | full-10b |
| ECO cells added, removed, resized, moved; nets rerouted; frozen items | 0 each; <= 260; unchanged | not built (detailed route stopped) | full-10b |
| Line interval x round units | <= 40 | 13.33 x 3 = 39.99 | full-10b |
| Round units | 3 to 5 | 3 | full-10b |
| Keystream late lines | 0 | 0 | full-10b |
| Return latency | <= 5 cycles | 4 cycles in every run | full-10b |
| Coverage, lines and branches | >= 90% | 100.0%, 99.5% | full-10b |
| Mutants, all and control | >= 26 of 30, >= 14 of 20 | 29, 19 | full-10b |
| SLVT share | <= 28% of cells | 16.67% (the ECO stage's count; the own check did not run) | full-10b |
| Hand-off views read back | every view within 5 ps | not run | full-10b |
| Idle power / sustained power | <= 15% of cell power | not run | full-10b |
| Starting utilization | 54% | 54.6% at floorplan | full-2 |
| Planned size | about 100,000 placed cells (specification section 10.3) | 94,838 placed, 88,694 from synthesis | full-10b |
| Sustained power | | 105.2 mW, 65.3 mW of it the macros | full-10b |

The throughput of the block is one 64-byte line every 13.33 `core_clk`
cycles at three round units, which at 1.06 GHz is 79.5 million lines or
5.09 GB per second, shared between reads and writes. The workload that gives
it also passes in gate-level simulation of run full-10b's base netlist.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the reference
model with the FIPS-197 vectors (`model/`, `tests/`), the RTL (`rtl/`), the
self-checking testbench with fourteen runs, twelve of them in the sign-off
command's list (`tb/`), the clock-gating check (`checks/gating/`), constraints
for `func` and `shift` (`constraints/`), the flow from synthesis through the
ECO stage to GDS and the hand-off views with their read-back check (`flow/`,
`Makefile`), the integration notes, and the project's own checks
(`checks/`): scan shift, four-state reset, SLVT share, floorplan
utilization, idle power, clock arrival and the views. The write-only key
ECO of release 1.1 is closed on release 1.0.1's database (run full-9) as
patches in `eco/`, its script and make stages (`eco/eco.mk`), its sign-off
configuration and the comparison of the paths through the rerouted nets. The macro check derate is closed in both mode
SDCs, with `make report-macro-inputs` for the slack at the macro inputs.
The base configuration passes every check of the sign-off command in run
full-10b, and `signoff/pending` is empty. The write-only key ECO on the
base database built with the corrected constraints is open (Status).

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
A simulation of the RTL accepted a software slot release with a beat on
`rr_` 4 cycles before the COMMAND edge, while a read of STATUS still showed
IDLE clear; the window of the Interface, Section 4.3, gives the outcome, and
no test of the bench covers it. Mutant 15 (a bank's write clock inverted) survives in the sign-off
command's score, with the reason why no port can show it in
runs/function.rst. Control mutant 109 also survives there, and the project's
gating check catches it. The `core_reset` term of the slot gate's enable
cannot be caught at the ports with a reset of legal length (design review,
Section 3). On the base database of run full-10b, hold at FF passes with
+0.9 ps (`core_rst_n` to the core reset register), setup at SS with
+6.4 ps, port-register skew with 41.0 ps against 47.15 ps, and the static
drop on VSS with 1.92% against 2%. Release 1.1 was signed off with the
macro checks at 50 ps, and its macro-input slack with the derate is not
known, since its database was not built again. In release 1.1's views, the
models' clock-to-output on `scan_out[0]` is 4.5 ps short of the block's at
FF, within the read-back's 5 ps but close to it. OpenSTA reads the `shift` SDC views with gated
registers timed only with the run-time libraries of the integration notes,
Section 11.2. The stages of run full-10b before the ECO stage were built
by run full-10a from commit 4e0e711, whose inputs to those stages have the
same content as e9f03ca's (the stamps of run full-10b found only the ECO
stage's script changed), and no single `make signoff` from a clean checkout
of e9f03ca was run.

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
of 0496a47, beside run drt-1 for its first 16 minutes.

`make signoff` builds the base database to GDS from a clean checkout, with
its ECO stage, and signs it off; then it applies the write-only key patches,
makes the ECO on that database and signs it off, and runs the project's own
checks, the hand-off views and the comparison of the paths through the
rerouted nets on the ECO database (flow/README.md, sections Sign-off and
Release 1.1 ECO). On the base database built with the macro check derate
the ECO's detailed route stops, so the command fails (Status). It runs at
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
