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
full-7 rebuilt byte for byte, without its wires: the eight keystream banks north-east, the two write buffers on the
south edge facing one channel, and flops coloured by unit (round units blue,
key path purple, slot table orange, return path green, write ingress pink,
write buffer cyan). Logic cells are grey. It is drawn by
`flow/layout_picture.py` from `flow/layout_dump.tcl`.

## Status

The block is signed off. Release 1.0.1 is marked at run full-7, one plain
`make signoff` from an untouched clean checkout of commit 267e2e5 with an
empty HOME: the flow with its ECO stage at the default of 12 threads, the
sign-off command, the project's own checks and the hand-off views
(runs/closure.rst, Section 14). The sign-off command ended with SIGNOFF
PASS, 28 checks passing, the record check among them (every figure of
`runs/signoff.csv` repeated, so nothing was recorded anew), and lock,
frozen, antenna, rebuilt, levels and faults were not applicable. Every own
check of the project passed in the same invocation, 16 of 16: scan shift,
four-state reset and the views, each with its self-test, SLVT share,
floorplan utilization, idle power, and clock arrival in both modes at SS,
TT and FF.
`signoff run signoff/dunedin_ime.toml --release` on the same build, with
its own output folder, ended with SIGNOFF PASS: 28 checks passed, record
24 of 24, and the same six not applicable. It started at 03:51, after the
invocation's sign-off verdict and while its own checks ran.

Run full-7 rebuilt release 1.0's database: its routed, ECO and final
databases, DEF and netlist are byte for byte those of run full-6, its SPEF
differs only in its date line and its GDS only in its time stamps (the same
201 cells and equal geometry in KLayout's comparison). Release 1.0.1
changes the hand-off views and their read-back, not the block: the mode
SDC views read alone at SS, TT and FF, each timing model has a minimum view
of the earliest clock-to-output, and the read-back compares every port bit
(doc/release_notes.rst).

The one command that rebuilds the release is `make signoff` from a clean
checkout. In run full-7 on 15 cores it took 2 hours 42 minutes to the
sign-off verdict and 3 hours 40 minutes in all, beside a `make ci` in its
first 22 minutes, and a second `make ci` and the release run during its own
checks, which they slowed.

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

The figures below are from run full-7 (untouched clean checkout of commit
267e2e5, one plain `make signoff`), whose RTL is that of commit 9e89d39, and
equal those of run full-6 (release 1.0), whose database it rebuilt. Function
figures are from the sign-off command's bench, coverage and mutant checks in
that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS, TT, FF (`func` and `shift`) | >= 0 | +5.4, +164.5, +222.9 ps | full-7 |
| Hold, SS, TT, FF | >= 0 | +18.7, +11.2, +1.9 ps | full-7 |
| Port-register skew | <= 47.2 ps | 36.7, 29.8, 29.9 ps at SS, TT, FF | full-7 |
| Clock-pin slew | <= 60 ps | 37.9 ps | full-7 |
| Data slew | <= 320 ps | 296.6 ps at SS | full-7 |
| Port buffers | every port | every port | full-7 |
| Static IR drop | <= 2% per rail | 1.42% VDD, 1.58% VSS | full-7 |
| DRC, LVS, routing | clean | 0, pass, 0 router violations | full-7 |
| Line interval x round units | <= 40 | 13.33 x 3 = 39.99 | full-7 |
| Round units | 3 to 5 | 3 | full-7 |
| Keystream late lines | 0 | 0 | full-7 |
| Return latency | <= 5 cycles | 4 cycles in every run | full-7 |
| Coverage, lines and branches | >= 90% | 100.0%, 99.5% | full-7 |
| Mutants, all and control | >= 26 of 30, >= 14 of 20 | 29, 19 | full-7 |
| SLVT share | <= 28% of cells | 16.6% | full-7 |
| Starting utilization | 54% | 54.6% at floorplan | full-2 |
| Planned size | about 100,000 placed cells (specification section 10.3) | 94,881 placed, 88,694 from synthesis | full-7 |
| Idle power / sustained power | <= 15% of cell power | 12.8% (5.11 of 40.03 mW) | full-7 |
| Sustained power | | 105.3 mW, 65.3 mW of it the macros | full-7 |
| Hand-off views read back | every view; every port bit of the models within 5 ps of the block at SS and FF; SDC views equal to the sign-off SDC | 16 of 16; models within 3.9 ps (SS) and 4.5 ps (FF) on 11,576 slacks a corner; SDC views within 0.01 ps | full-7 |

The throughput of the block is one 64-byte line every 13.33 `core_clk`
cycles at three round units, which at 1.06 GHz is 79.5 million lines or
5.09 GB per second, shared between reads and writes. The workload that gives
it also passes in gate-level simulation of run full-7's final netlist. The
idle standard-cell power of run full-7 is 12.8% (5.11 of 40.03 mW) of the sustained
workload's, from the command's power check on the workload's idle and
sustained windows.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the reference
model with the FIPS-197 vectors (`model/`, `tests/`), the RTL (`rtl/`), the
self-checking testbench with fourteen runs, twelve of them in the sign-off
command's list (`tb/`), the clock-gating check (`checks/gating/`), constraints
for `func` and `shift` (`constraints/`), the flow from synthesis through the
ECO stage to GDS and the hand-off views with their read-back check (`flow/`,
`Makefile`), the integration notes, and the project's own checks
(`checks/`): scan shift, four-state reset, SLVT share, floorplan
utilization, idle power, clock arrival and the views. Every check of the
sign-off command passes in run full-7, and `signoff/pending` is empty.

Open: mutant 15 (a bank's write clock inverted) survives in the sign-off
command's score, with the reason why no port can show it in
runs/function.rst. Control mutant 109 also survives there, and the project's
gating check catches it. The `core_reset` term of the slot gate's enable
cannot be caught at the ports with a reset of legal length (design review,
Section 3). Hold at FF passes with +1.9 ps to spare on return-path
registers fed from `rr_data`, whose leaves the ECO stage swapped to SLVT
(runs/closure.rst, Sections 12 and 13). Setup at SS passes with +5.4 ps. In the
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
run full-7.

`make signoff` builds everything to GDS from a clean checkout, with the ECO
stage, then runs the sign-off command and the project's own checks, the
hand-off views among them (flow/README.md, section Sign-off). It runs at
12 threads unless `NUM_CORES` says otherwise, and at another count it builds
another database. It took 3 hours 40 minutes in run full-7 (2 hours 42
minutes to the sign-off verdict; its own checks shared the machine with
other runs) and runs outside CI.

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
