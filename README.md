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

![Routed layout, run full-4](doc/layout_routed.png)

The picture shows the cells of the routed database of run full-4, without its
wires: the eight keystream banks north-east, the two write buffers on the
south edge facing one channel, and flops coloured by unit (round units blue,
key path purple, slot table orange, return path green, write ingress pink,
write buffer cyan). Logic cells are grey. It is drawn by
`flow/layout_picture.py` from `flow/layout_dump.tcl`.

## Status

Release 1.0 is marked at the figures of run full-4, and the block is not
signed off. Run full-4 went from a clean checkout of commit 668c1ad through
one `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`: the flow with its ECO
stage, the sign-off command, the project's own checks and the hand-off views
(runs/closure.rst, Section 11). The sign-off command ended with SIGNOFF FAIL:
26 checks passed, among them setup and hold at every corner and mode,
port-register skew, clock-pin slew, gate-level simulation, equivalence,
crossings, routing, DRC, LVS, IR drop and power. The electrical check failed
on data slew at FF: 12 loads of one net in the write ingress see 327.3 ps
against 320 ps. That item stands in `signoff/pending` with its cause, and
`signoff run --release` was not run. Every own check of the project passed
in the same invocation, 16 of 16: scan shift, four-state reset and the views,
each with its self-test, SLVT share, floorplan utilization, idle power, and
clock arrival in both modes at SS, TT and FF.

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

The figures below are from run full-4 (clean checkout of commit 668c1ad, one
`make signoff`), whose RTL is that of commit 9e89d39. Function figures are
from the sign-off command's bench, coverage and mutant checks in that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS, TT, FF (`func` and `shift`) | >= 0 | +18.3, +136.7, +196.8 ps | full-4 |
| Hold, SS, TT, FF | >= 0 | +21.7, +13.7, +1.7 ps | full-4 |
| Port-register skew | <= 47.2 ps | 38.0, 35.3, 33.0 ps at SS, TT, FF | full-4 |
| Clock-pin slew | <= 60 ps | 34.2 ps | full-4 |
| Data slew | <= 320 ps | 327.3 ps at FF on 12 pins (fail) | full-4 |
| Port buffers | every port | every port | full-4 |
| Static IR drop | <= 2% per rail | 1.38% VDD, 1.82% VSS | full-4 |
| DRC, LVS, routing | clean | 0, pass, 0 router violations | full-4 |
| Line interval x round units | <= 40 | 13.33 x 3 = 39.99 | full-4 |
| Round units | 3 to 5 | 3 | full-4 |
| Keystream late lines | 0 | 0 | full-4 |
| Return latency | <= 5 cycles | 4 cycles in every run | full-4 |
| Coverage, lines and branches | >= 90% | 100.0%, 99.5% | full-4 |
| Mutants, all and control | >= 26 of 30, >= 14 of 20 | 29, 19 | full-4 |
| SLVT share | <= 28% of cells | 16.6% | full-4 |
| Starting utilization | 54% | 54.6% at floorplan | full-2 |
| Planned size | about 100,000 placed cells (specification section 10.3) | 93,960 placed, 88,694 from synthesis | full-4 |
| Idle power / sustained power | <= 15% of cell power | 12.2% (4.85 of 39.60 mW) | full-4 |
| Sustained power | | 104.9 mW, 65.3 mW of it the macros | full-4 |
| Hand-off views read back | every view, model arcs within 5 ps | 11 of 11, worst arc 1.5 ps | full-4 |

The throughput of the block is one 64-byte line every 13.33 `core_clk`
cycles at three round units, which at 1.06 GHz is 79.5 million lines or
5.09 GB per second, shared between reads and writes. The workload that gives
it also passes in gate-level simulation of run full-4's final netlist. The
idle standard-cell power of run full-4 is 12.2% of the sustained workload's
(4.85 of 39.60 mW), from the command's power check on the workload's idle
and sustained windows.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the reference
model with the FIPS-197 vectors (`model/`, `tests/`), the RTL (`rtl/`), the
self-checking testbench with fourteen runs, twelve of them in the sign-off
command's list (`tb/`), the clock-gating check (`checks/gating/`), constraints
for `func` and `shift` (`constraints/`), the flow from synthesis through the
ECO stage to GDS and the hand-off views with their read-back check (`flow/`,
`Makefile`), the integration notes, and the project's own checks
(`checks/`): scan shift, four-state reset, SLVT share, floorplan
utilization, idle power, clock arrival and the views. In run full-4 setup,
hold, port-register skew, clock-pin slew, IR drop, DRC and LVS pass.

Open, listed in `signoff/pending` with its figure and cause: data slew at FF
on 12 loads of `net13099`, a net of 71 loads that a placement repair buffer
drives over 120 um of M2 to M4. No threshold-voltage swap on the routed
database brings it under the limit, so the fix is at placement and needs a
new run of the flow. Mutant 15 (a bank's write clock inverted) survives in
the sign-off command's score, with the reason why no port can show it in
runs/function.rst. Control mutant 109 also survives there, and the project's
gating check catches it. The `core_reset` term of the slot gate's enable
cannot be caught at the ports with a reset of legal length (design review,
Section 3).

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
minutes at commit 668c1ad beside a flow run.

`make signoff` builds everything to GDS from a clean checkout, with the ECO
stage, then runs the sign-off command and the project's own checks, the
hand-off views among them (flow/README.md, section Sign-off). It took 2 hours
and 23 minutes at 12 threads in run full-4 and runs outside CI.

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
