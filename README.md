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

![Placed layout, run place-4](doc/layout_placed.png)

The picture shows run place-4 (commit 137938d): the eight keystream banks
north-east, the two write buffers on the south edge facing one channel, and
flops coloured by unit (round units blue, key path purple, slot table orange,
return path green, write ingress pink, write buffer cyan). Logic cells are
grey. It is drawn by `flow/layout_picture.py` from `flow/layout_dump.tcl`.

## Status

The design is not signed off. The RTL, testbench, reference model,
constraints and the flow through placement are in place, and placed timing at
the slow corner meets the clock with ideal clocks. Clock tree, routing, GDS and
the full sign-off run have not been made yet, and every check that needs them
stands in `signoff/pending`. RTL freeze has not been declared, so the outline
below is not yet fixed.

The results below name the run that produced each figure. Bench, coverage and
mutant figures are from the function run, `make ci` on a clean clone of commit
77bc514, whose RTL and bench equal those of commit 137938d. Placement figures
are from run place-4 of commit 137938d, with ideal clocks and placement
parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, `func`, SS | 943 ps | WNS 0 ps, TNS 0 ps (placed, ideal clocks) | place-4 |
| Placed slack within 5% of the period | WNS >= -47 ps | met | place-4 |
| Hold, SS and FF | >= 0 | not judged before the clock tree (-2.2 ps at SS, unrepaired) | place-4 |
| Line interval x round units | <= 40 | 13.33 x 3 = 39.99 | `test=workload` |
| Round units | 3 to 5 | 3 | `test=workload` |
| Keystream late lines | 0 | 0 | `test=workload` |
| Return latency | <= 5 cycles | 4 cycles in every run | all bench runs |
| SLVT share | <= 28% of cells | 14.1% | place-4 |
| Starting utilization | 54% | 54.3% at floorplan | place-4 |
| Outline | about 1.5:1, tall | core 145.584 x 218.430 um (1.50) | place-4 |
| Planned size | about 50,000 placed cells | 87,571 placed, 91,242 synthesized | place-4, synth-u3 |
| Coverage, lines and branches | >= 90% | 100.0%, 99.5% | function run |
| Mutants, all and control | >= 85%, >= 70% | 93.3%, 100.0% | function run |
| Static IR drop | <= 2% per rail | not measured | open |
| Idle power / sustained power | <= 15% | not measured | open |
| DRC, LVS, antennas | clean | not run | open |

The cell count is about twice the plan's estimate at every round-unit count
(runs/trial_synthesis.rst gives the breakdown). Three round units were chosen
as the count nearest the planned size, which gives one line every 13.33 cycles
rather than 10.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the reference
model with the FIPS-197 vectors (`model/`, `tests/`), the full RTL (`rtl/`),
the self-checking testbench with twelve runs (`tb/`), constraints for `func`
and `shift` (`constraints/`), and the flow through placement with its CI
checks (`flow/`, `Makefile`).

Open, each listed in `signoff/pending`: clock trees, hold repair, routing,
GDS, the full sign-off run in both modes, gate-level simulation, equivalence,
crossings, power, IR drop and DRC/LVS. The project's own scripts for the scan
shift simulation, the four-state reset simulation, the idle-power ratio and
the port-register skew are not written yet. Two mutants survive, listed with
their analysis in runs/function.rst.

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
macros, unconnected supplies), the floorplan check and its refusal of a
deliberately wrong settings file, and `signoff run --early` on the placed
database. It takes about 15 minutes on 15 cores.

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
| `runs/` | table of runs and the records of runs that decided something |
