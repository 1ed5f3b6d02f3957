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

![Routed layout, run full-2](doc/layout_routed.png)

The picture shows the cells of the routed database of run full-2, without its
wires: the eight keystream banks north-east, the two write buffers on the
south edge facing one channel, and flops coloured by unit (round units blue,
key path purple, slot table orange, return path green, write ingress pink,
write buffer cyan). Logic cells are grey. It is drawn by
`flow/layout_picture.py` from `flow/layout_dump.tcl`.

## Status

The design is not signed off. The flow runs from synthesis through clock
trees, routing, fill and GDS to `make signoff`, which runs the sign-off command
and the project's own checks. Run full-2 built the frozen RTL from a clean
clone to GDS and through `make signoff` (runs/frozen_pass.rst). Its sign-off
command ended with SIGNOFF OPEN: 23 checks passed, among them gate-level
simulation, equivalence, crossings, routing, DRC and LVS, and the four that
failed (slack, clocks, electrical, ir) stand in `signoff/pending` with their
figures, as do the own checks that failed (idle power and port-register
skew). The first full run, full-1, was made before RTL freeze
(runs/first_pass.rst).

### RTL freeze

The RTL is frozen at commit 8e270ac, with three round units. The last RTL
changes opened the write-ingress clock gate a cycle after `wq_valid` and gave
the write buffer's busy term a register of its own, because the clock-tree
trials (runs/clock_tree.rst) showed both gate enables failing. A later RTL
change needs a reason from a report, a review or a failing test. Coverage and
mutants run in CI on every landing. The outline is fixed from the synthesis
of the frozen RTL at 54% utilization and 1.5:1, as the next table shows.

| Item | Value |
|---|---|
| Cell area at scan-flop area (run synth-fz) | 11,676.4 um2 |
| Macro area | 5,359.4 um2 |
| Core | 145.044 x 217.620 um, 31,564.5 um2 |
| Die | 147.204 x 219.780 um, 32,352.5 um2 |

### Targets

The figures below name their run. Function figures are from the sign-off
command's bench, coverage and mutant checks on the frozen RTL. Layout figures
are from run full-2 (frozen RTL 8e270ac, flow of abdcb37, sign-off
configuration and checks of b2946b8).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func`, SS, TT, FF | >= 0 | -8.6, +154.4, +211.7 ps | full-2 |
| Hold, SS, TT, FF | >= 0 | +14.3, +8.0, -12.3 ps | full-2 |
| Port-register skew | <= 47.2 ps | 61.7 ps at SS | full-2 |
| Clock-pin slew at TT | <= 60 ps | 73.6 ps | full-2 |
| Data slew | <= 320 ps | 354 ps on the write buffer's scan-enable net | full-2 |
| Static IR drop | <= 2% per rail | 2.58% VDD, 2.48% VSS | full-2 |
| DRC, LVS, routing | clean | 0, clean, 0 router violations | full-2 |
| Line interval x round units | <= 40 | 13.33 x 3 = 39.99 | bench, 8e270ac |
| Round units | 3 to 5 | 3 | bench, 8e270ac |
| Keystream late lines | 0 | 0 | bench, 8e270ac |
| Return latency | <= 5 cycles | 4 cycles in every run | bench, 8e270ac |
| Coverage, lines and branches | >= 90% | 100.0%, 99.5% | 8e270ac |
| Mutants, all and control | >= 26 of 30, >= 14 of 20 | 29, 19 | 8e270ac |
| SLVT share | <= 28% of cells | 14.1% | full-2 |
| Starting utilization | 54% | 54.6% at floorplan | full-2 |
| Planned size | about 50,000 placed cells | 100,494 placed | full-2 |
| Idle power / sustained power | <= 15% of cell power | 19.5% (7.70 of 39.45 mW) | full-2 |
| Sustained power | | 104.7 mW, 65.3 mW of it the macros | full-2 |

The cell count is about twice the plan's estimate at every round-unit count
(runs/trial_synthesis.rst gives the breakdown). Three round units were chosen
as the count nearest the planned size, which gives one line every 13.33 cycles
rather than 10.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the reference
model with the FIPS-197 vectors (`model/`, `tests/`), the frozen RTL (`rtl/`),
the self-checking testbench with twelve runs (`tb/`), constraints for `func`
and `shift` (`constraints/`), the flow from synthesis to GDS with its CI
checks (`flow/`, `Makefile`), and the project's own checks (`checks/`): scan
shift, four-state reset, SLVT share, floorplan utilization, idle power and
clock arrival.

Open, each listed in `signoff/pending` with its figure: setup (-8.6 ps) and
hold (-12.3 ps) on a few paths, for which an ECO on the routed database is
planned; port-register skew and clock-pin slew; data slew on long nets that
the flow's estimate misses; IR drop over the keystream banks; and idle power.
The `scan_out` ports are buffered since commit a309a02, which has not been
through sign-off yet. Mutant 15 (a bank's write clock inverted) and control
mutant 109 (the buffer gate's waiting term) survive, with the reasons why no
port can show them in runs/function.rst.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3. The layout picture also
needs Pillow, which is not used by any check.

## Test command

    make ci

This runs the model tests, `signoff run signoff/dunedin_ime.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with
its checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), a trace of the eight scan chains, the
floorplan check and its refusal of a deliberately wrong settings file, and
`signoff run --early` on the placed database. It takes about 20 minutes on
15 cores (18 minutes for a clean clone of commit 0b7a4a7).

`make signoff` builds everything to GDS from a clean checkout, then runs the
sign-off command and the project's own checks (flow/README.md, section
Sign-off). It takes about three hours and runs outside CI.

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
| `checks/` | the project's own checks: scan shift, four-state reset, layout figures, idle power |
| `runs/` | table of runs and the records of runs that decided something |
