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

![Routed layout, run full-3](doc/layout_routed.png)

The picture shows the cells of the routed database of run full-3, without its
wires: the eight keystream banks north-east, the two write buffers on the
south edge facing one channel, and flops coloured by unit (round units blue,
key path purple, slot table orange, return path green, write ingress pink,
write buffer cyan). Logic cells are grey. It is drawn by
`flow/layout_picture.py` from `flow/layout_dump.tcl`.

## Status

Release 1.0 is marked at the figures of run full-3, and the block is not
signed off. Run full-3 built the RTL with the slot gate from a clean clone of
commit 7b85397 to the routed database, and its ECO stage, final stage and
`make signoff` ran again in that clone at commit 6aa0d6d after a fix of the
ECO stage (runs/closure.rst, Section 8). The sign-off command ended with
SIGNOFF FAIL: 25 checks passed, among them setup and hold at every corner and
mode, gate-level simulation, equivalence, crossings, routing, DRC, LVS, IR
drop and power. Port-register skew failed (122.3 ps at SS against 47.2 ps),
and the electrical check stayed open on one `scan_in` port without a buffer.
Both stand in `signoff/pending` with their causes. The verdict is FAIL rather
than OPEN because the port-skew row had been taken out of the pending list
before the run, on the strength of the placement estimate. The project's own
checks passed except clock arrival in functional mode, which fails with the
same figure. The hand-off views were built and read back from copies of the
run's final database after the `make signoff` invocation was stopped in its
views step (runs/closure.rst, Section 9).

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

The figures below name their run. Function figures are from the sign-off
command's bench, coverage and mutant checks in run full-3 (RTL of 9e89d39).
Layout figures are from run full-3 (flow of 7b85397 to route, ECO and
sign-off at 6aa0d6d, pending list of 69f6ffa).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS, TT, FF (`func` and `shift`) | >= 0 | +13.3, +132.1, +186.7 ps | full-3 |
| Hold, SS, TT, FF | >= 0 | +16.6, +13.7, +3.3 ps | full-3 |
| Port-register skew | <= 47.2 ps | 122.3 ps at SS (fail) | full-3 |
| Clock-pin slew | <= 60 ps | 24.5 ps | full-3 |
| Data slew | <= 320 ps | 0 pins over | full-3 |
| Port buffers | every port | `scan_in[7]` unbuffered (open) | full-3 |
| Static IR drop | <= 2% per rail | 1.64% VDD, 1.67% VSS | full-3 |
| DRC, LVS, routing | clean | 0, pass, 0 router violations | full-3 |
| Line interval x round units | <= 40 | 13.33 x 3 = 39.99 | full-3 |
| Round units | 3 to 5 | 3 | full-3 |
| Keystream late lines | 0 | 0 | full-3 |
| Return latency | <= 5 cycles | 4 cycles in every run | full-3 |
| Coverage, lines and branches | >= 90% | 100.0%, 99.5% | full-3 |
| Mutants, all and control | >= 26 of 30, >= 14 of 20 | 29, 19 | full-3 |
| SLVT share | <= 28% of cells | 16.6% | full-3 |
| Starting utilization | 54% | 54.6% at floorplan | full-2 |
| Planned size | about 100,000 placed cells (specification section 10.3) | 95,665 placed, 88,694 from synthesis | full-3 |
| Idle power / sustained power | <= 15% of cell power | 13.6% (5.47 of 40.14 mW) | full-3 |
| Sustained power | | 105.4 mW, 65.3 mW of it the macros | full-3 |
| Hand-off views read back | every view, model arcs within 5 ps | 11 of 11, worst arc 1.5 ps | full-3 |

The throughput of the block is one 64-byte line every 13.33 `core_clk`
cycles at three round units, which at 1.06 GHz is 79.5 million lines or
5.09 GB per second, shared between reads and writes. The workload that gives it also passes in gate-level
simulation of run full-3's final netlist. The idle standard-cell power of
run full-3 is 13.6% of the sustained workload's (5.47 of 40.14 mW), from the
command's power check on the workload's idle and sustained windows.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the reference
model with the FIPS-197 vectors (`model/`, `tests/`), the RTL (`rtl/`), the
self-checking testbench with twelve runs (`tb/`), the clock-gating check
(`checks/gating/`), constraints for `func` and `shift` (`constraints/`), the
flow from synthesis through the ECO stage to GDS and the hand-off views with
their read-back check (`flow/`, `Makefile`), the integration notes, and the
project's own checks (`checks/`): scan shift, four-state reset, SLVT share,
floorplan utilization, idle power, clock arrival and the views. In run
full-3 setup, hold, clock-pin slew, data slew, IR drop, DRC and LVS pass.

Open, each listed in `signoff/pending` with its figure and cause:
port-register skew, where the free port registers' own leaves hang below an
upper branch that the flow's taps loaded after the tree was built, and the
buffer of `scan_in[7]`, which commit 5d32912 adds at stitching and which has
not been through a flow run. The project's clock-arrival check fails in functional mode at all three corners with the same figures. Mutant 15 (a bank's write clock
inverted) survives in the sign-off command's score, with the reason why no
port can show it in runs/function.rst. Control mutant 109 also survives
there, and the project's gating check catches it.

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
15 cores (a clean clone of commit 7b85397 with an empty HOME).

`make signoff` builds everything to GDS from a clean checkout, with the ECO
stage, then runs the sign-off command and the project's own checks, the
hand-off views among them (flow/README.md, section Sign-off). It took about
two hours at 12 threads in run full-3 and runs outside CI.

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
