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

![Routed layout, run full-6](doc/layout_routed.png)

The picture shows the cells of the routed database of run full-6, which run
full-7 rebuilt byte for byte and on which release 1.1's ECO (run full-9)
moved, added or removed no cell, without its wires: the eight keystream banks north-east, the two write buffers on the
south edge facing one channel, and flops coloured by unit (round units blue,
key path purple, slot table orange, return path green, write ingress pink,
write buffer cyan). Logic cells are grey. It is drawn by
`flow/layout_picture.py` from `flow/layout_dump.tcl`.

## Status

Release 1.1 (run full-9) is the signed-off release. It makes KEY0 to KEY3
write-only by a metal-only ECO on release 1.0.1's database (run full-7),
which stays signed off and is rebuilt byte for byte by the same command.

Run full-9 is one plain `make signoff` from an untouched clean checkout of
commit e24037f with an empty HOME, started at 12:02. It rebuilt release
1.0.1's database byte for byte (routed and final databases, final DEF and
netlist equal to runs full-7 and full-8), signed it off, made the ECO
(runs/eco_write_only_keys.rst), signed the ECO off, and ran the own checks,
the views and the comparison of the paths through the rerouted nets on the
ECO database. Its ECO database, DEF and netlist are byte for byte those of
run full-8.

* Release 1.0.1's configuration (`signoff/dunedin_ime.toml`) ended with
  SIGNOFF PASS: 28 checks passed, its record check among them (24 of 24
  against the figures in `runs/signoff.csv`, so nothing was recorded anew),
  and lock, frozen, antenna, rebuilt, levels and faults were not
  applicable.
* The ECO configuration (`signoff/dunedin_ime_write_only_keys.toml`) ended
  with SIGNOFF PASS: 29 checks passed, frozen (12 of 12 unchanged), goals,
  equivalence with the patched synthesis, the RTL check with the patched RTL
  and the record check (24 of 24 against the first figures that run full-8
  recorded) among them, and lock, antenna, rebuilt, levels and faults were
  not applicable.
* Own checks on the ECO database, in the same invocation, 15 of 15: scan
  shift through all eight chains and its self-test, four-state reset on the
  patched RTL and the ECO netlist and its self-test, SLVT share (16.6%),
  floorplan utilization, idle power (12.8%, 5.11 of 40.03 mW), clock
  arrival in both modes at SS, TT and FF (+36.9, +30.0, +30.0 ps of
  port-register margin), the hand-off views (16 of 16 read back, models
  within 3.88 ps at SS and 4.49 ps at FF, SDC views within 0.01 ps) and the
  views' self-test. The comparison of the paths through the 188 rerouted
  nets (`check-eco_paths`), the last step, passed: worst setup through them
  +15.0 to +13.9 ps at SS, worst hold +19.1 to +19.6 ps at FF.
* `signoff run signoff/dunedin_ime_write_only_keys.toml --release` on the
  same build, with its own output folder and an empty HOME, 15:21 to 15:37,
  ended with SIGNOFF PASS: 29 checks passed, record 24 of 24, and lock,
  antenna, rebuilt, levels and faults not applicable. It ran beside the
  invocation's own checks.

The one command that builds both releases is `make signoff` from a clean
checkout. In run full-9 it took 3 hours 44 minutes on 15 cores, with nothing else
running until its ECO sign-off had ended: the flow of release 1.0.1 to its
final database 2 hours 6 minutes, the patched synthesis 2 minutes, release
1.0.1's sign-off 18 minutes, the ECO stage 22 minutes and its final report
and GDS 6 minutes, the ECO's sign-off 15 minutes beside the own checks (37
minutes), and `check-eco_paths` 12 minutes. The two sign-off runs go one after the other,
since side by side with the own checks the kernel killed a routing check
for memory in run full-8 (runs/eco_write_only_keys.rst, Section 4).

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

The figures below are from run full-9 (untouched clean checkout of commit
e24037f, one plain `make signoff`), from the sign-off command on the ECO
configuration of release 1.1 and the own checks on its database. Run full-8
gave the same figures on the same databases. Release 1.0.1's figures in the
same invocation stand beside them in runs/eco_write_only_keys.rst, Section
4. Function figures are from the command's bench, coverage and
mutant checks on the patched RTL and testbench.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS, TT, FF (`func` and `shift`) | >= 0 | +5.6, +169.5, +242.7 ps | full-9 |
| Hold, SS, TT, FF | >= 0 | +19.2, +11.8, +1.8 ps (release 1.0.1: +1.9 at FF) | full-9 |
| Port-register skew | <= 47.2 ps | 36.9, 30.0, 30.0 ps at SS, TT, FF | full-9 |
| Clock-pin slew | <= 60 ps | 37.9 ps | full-9 |
| Data slew | <= 320 ps | 296.6 ps at SS | full-9 |
| Port buffers | every port | every port | full-9 |
| Static IR drop | <= 2% per rail | 1.42% VDD, 1.58% VSS | full-9 |
| DRC, LVS, routing | clean | 0, pass, 0 router violations | full-9 |
| ECO cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | full-9 |
| ECO nets rerouted | <= 260 | 188 (131 rewired, 57 neighbours) | full-9 |
| ECO frozen: ports, pins, pin order, outline, clock tree, base layers, placement, M8, M9 | unchanged | unchanged | full-9 |
| Line interval x round units | <= 40 | 13.33 x 3 = 39.99 | full-9 |
| Round units | 3 to 5 | 3 | full-9 |
| Keystream late lines | 0 | 0 | full-9 |
| Return latency | <= 5 cycles | 4 cycles in every run | full-9 |
| Coverage, lines and branches | >= 90% | 100.0%, 99.5% | full-9 |
| Mutants, all and control | >= 26 of 30, >= 14 of 20 | 29, 19 | full-9 |
| SLVT share | <= 28% of cells | 16.6% | full-9 |
| Hand-off views read back | every view; every port bit of the models within 5 ps of the block at SS and FF; SDC views equal to the sign-off SDC | 16 of 16; models within 3.9 ps (SS) and 4.5 ps (FF) on 11,576 slacks a corner; SDC views within 0.01 ps | full-9 |
| Idle power / sustained power | <= 15% of cell power | 12.8% (5.11 of 40.03 mW) | full-9 |
| Starting utilization | 54% | 54.6% at floorplan | full-2 |
| Planned size | about 100,000 placed cells (specification section 10.3) | 94,881 placed, 88,674 from synthesis of the patched RTL | full-9 |
| Sustained power | | 105.3 mW, 65.3 mW of it the macros | full-9 |

The throughput of the block is one 64-byte line every 13.33 `core_clk`
cycles at three round units, which at 1.06 GHz is 79.5 million lines or
5.09 GB per second, shared between reads and writes. The workload that gives
it also passes in gate-level simulation of run full-9's ECO netlist. The
idle standard-cell power of the ECO database is 12.8% (5.11 of 40.03 mW) of
the sustained workload's, from the command's power check on the workload's
idle and sustained windows.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the reference
model with the FIPS-197 vectors (`model/`, `tests/`), the RTL (`rtl/`), the
self-checking testbench with fourteen runs, twelve of them in the sign-off
command's list (`tb/`), the clock-gating check (`checks/gating/`), constraints
for `func` and `shift` (`constraints/`), the flow from synthesis through the
ECO stage to GDS and the hand-off views with their read-back check (`flow/`,
`Makefile`), the integration notes, and the project's own checks
(`checks/`): scan shift, four-state reset, SLVT share, floorplan
utilization, idle power, clock arrival and the views. The release 1.1 ECO
is closed as patches in `eco/`, its script and make stages (`eco/eco.mk`),
its sign-off configuration and the comparison of the paths through the
rerouted nets. Every check of the sign-off command passes on release 1.0.1
and on the ECO in the same invocation of run full-9, and `signoff/pending`
is empty.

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
Section 3). Hold at FF passes with +1.9 ps to spare on return-path
registers fed from `rr_data`, whose leaves the ECO stage swapped to SLVT
(runs/closure.rst, Sections 12 and 13); on the ECO database it is +1.8 ps
on the same path. Setup at SS passes with +5.4 ps (+5.6 ps on the ECO). In the
views, the models' clock-to-output on `scan_out[0]` is 4.5 ps short of the
block's at FF, within the read-back's 5 ps but close to it, since its port
buffer stands away from its pin; and OpenSTA reads the `shift` SDC views
with gated registers timed only with the run-time libraries of the
integration notes, Section 11.2.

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
check of e24037f, and 18 minutes for `.ci/run` on a clean clone of 3ea14d3
with an empty HOME and nothing else running.

`make signoff` builds release 1.0.1 to GDS from a clean checkout, with its
ECO stage, and signs it off; then it applies the release 1.1 patches, makes
the write-only key ECO on that database and signs it off, and runs the
project's own checks, the hand-off views and the comparison of the paths
through the rerouted nets on the ECO database (flow/README.md, sections
Sign-off and Release 1.1 ECO). It runs at 12 threads unless `NUM_CORES`
says otherwise, and at another count it builds another database. It took 3
hours 44 minutes in run full-9 (see Status) and runs outside CI. `make
signoff-release` signs off release 1.0.1 alone with its own checks, as
before release 1.1.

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
