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

The picture shows the cells of the routed database of run full-6, without its
wires: the eight keystream banks north-east, the two write buffers on the
south edge facing one channel, and flops coloured by unit (round units blue,
key path purple, slot table orange, return path green, write ingress pink,
write buffer cyan). Logic cells are grey. It is drawn by
`flow/layout_picture.py` from `flow/layout_dump.tcl`.

## Status

The block is signed off. Release 1.0 is marked at the figures of run full-6,
which went from a clean checkout of commit a4bdfc2 through one `make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record`: the flow with its ECO stage, the
sign-off command, the project's own checks and the hand-off views
(runs/closure.rst, Section 13). While its flow ran, the checkout was moved
on to commit b5e06aa, which changes only two files of the project's views
check (a flush of the GDS session's result, and a bad GDS in its self-test),
so the views check ran from b5e06aa and every other step from files equal to
a4bdfc2's. The sign-off command ended with SIGNOFF PASS, 27 checks passing
and none pending, and every own check of the project passed in the same
invocation, 16 of 16: scan shift, four-state reset and
the views, each with its self-test, SLVT share, floorplan utilization, idle
power, and clock arrival in both modes at SS, TT and FF. `signoff run
signoff/dunedin_ime.toml --release` on the same build ended with SIGNOFF
PASS: 28 checks passed, the record check among them (its 24 items against
`runs/signoff.csv`), and lock, frozen, antenna, rebuilt, levels and faults
were not applicable.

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

The figures below are from run full-6 (clean checkout of commit a4bdfc2, one
`make signoff`), whose RTL is that of commit 9e89d39. Function figures are
from the sign-off command's bench, coverage and mutant checks in that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS, TT, FF (`func` and `shift`) | >= 0 | +5.4, +164.5, +222.9 ps | full-6 |
| Hold, SS, TT, FF | >= 0 | +18.7, +11.2, +1.9 ps | full-6 |
| Port-register skew | <= 47.2 ps | 36.7, 29.8, 29.9 ps at SS, TT, FF | full-6 |
| Clock-pin slew | <= 60 ps | 37.9 ps | full-6 |
| Data slew | <= 320 ps | 296.6 ps at SS | full-6 |
| Port buffers | every port | every port | full-6 |
| Static IR drop | <= 2% per rail | 1.42% VDD, 1.58% VSS | full-6 |
| DRC, LVS, routing | clean | 0, pass, 0 router violations | full-6 |
| Line interval x round units | <= 40 | 13.33 x 3 = 39.99 | full-6 |
| Round units | 3 to 5 | 3 | full-6 |
| Keystream late lines | 0 | 0 | full-6 |
| Return latency | <= 5 cycles | 4 cycles in every run | full-6 |
| Coverage, lines and branches | >= 90% | 100.0%, 99.5% | full-6 |
| Mutants, all and control | >= 26 of 30, >= 14 of 20 | 29, 19 | full-6 |
| SLVT share | <= 28% of cells | 16.6% | full-6 |
| Starting utilization | 54% | 54.6% at floorplan | full-2 |
| Planned size | about 100,000 placed cells (specification section 10.3) | 94,881 placed, 88,694 from synthesis | full-6 |
| Idle power / sustained power | <= 15% of cell power | 12.8% (5.11 of 40.03 mW) | full-6 |
| Sustained power | | 105.3 mW, 65.3 mW of it the macros | full-6 |
| Hand-off views read back | every view, model arcs within 5 ps | 11 of 11, worst arc 1.2 ps | full-6 |

The throughput of the block is one 64-byte line every 13.33 `core_clk`
cycles at three round units, which at 1.06 GHz is 79.5 million lines or
5.09 GB per second, shared between reads and writes. The workload that gives
it also passes in gate-level simulation of run full-6's final netlist. The
idle standard-cell power of run full-6 is 12.8% (5.11 of 40.03 mW) of the sustained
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
sign-off command passes in run full-6, and `signoff/pending` is empty.

Open: mutant 15 (a bank's write clock inverted) survives in the sign-off
command's score, with the reason why no port can show it in
runs/function.rst. Control mutant 109 also survives there, and the project's
gating check catches it. The `core_reset` term of the slot gate's enable
cannot be caught at the ports with a reset of legal length (design review,
Section 3). Hold at FF passes with +1.9 ps to spare on return-path
registers fed from `rr_data`, whose leaves the ECO stage swapped to SLVT
(runs/closure.rst, Sections 12 and 13).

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
flow run.

`make signoff` builds everything to GDS from a clean checkout, with the ECO
stage, then runs the sign-off command and the project's own checks, the
hand-off views among them (flow/README.md, section Sign-off). It took
3 hours at 12 threads in run full-6 (2 hours 20 minutes to the sign-off
verdict; its own checks then shared the machine with other runs) and runs
outside CI.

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
