# Dunedin-IME scan shift check

## 1 Function

The check takes a gate-level netlist of `dunedin_ime`, finds its eight scan chains from the connections alone, and then shifts a pattern through every chain at once in a simulation of the netlist itself. It is meant for the final netlist, and it runs on any stage from placement on, because chains are stitched during placement.

Every flop is an SDFH scan flop with only a QN output, so data inverts at each flop. Chain 0 holds the cfg_clk flops and chains 1 to 7 the core_clk flops. With `scan_en` high, every flop takes SI and every clock gate is open.

## 2 Running

The check is run from the repository with the commands below.

| command | does |
|---|---|
| `checks/scan/run.sh NETLIST [OUTDIR]` | trace and shift of one netlist |
| `checks/scan/run.sh --self-test NETLIST [OUTDIR]` | the check on NETLIST and on four edited copies, which must pass or fail as listed in section 6 |
| `checks/scan/run.sh --reference CHAINS NETLIST [OUTDIR]` | the same check, with the shift expecting the chains in CHAINS (a `chains.json` of another netlist) |

OUTDIR defaults to `build/scan/<netlist name>` (or `build/scan/self_test_<netlist name>`). The last line is `SCAN CHECK PASS` or `SCAN CHECK FAIL` with the reasons, and the exit status is nonzero on a fail. A missing netlist, a netlist line that cannot be parsed, a cell with no model, a build error or warning, a simulator crash and a time-out all end in a fail.

A check uses one core (Python, then Icarus Verilog, which is single-threaded). The self-test runs two checks at a time. On the placed development netlist (87k cells, 12,360 flops) a check takes about 2 minutes, 100 s of it in the shift, and the self-test about 6.5 minutes.

The files in OUTDIR are listed below.

| file | contents |
|---|---|
| `chains.rpt` | chain table, first and last flop of each chain, errors, trace verdict |
| `chains.json` | every chain in order from scan_in to scan_out, for the self-test and for debug |
| `cells.v` | zero-delay models of the cells in the netlist |
| `scan_shift_tb.v`, `stimulus.mem` | testbench and the scan_in pattern |
| `compile.log`, `shift.log` | Icarus Verilog build and run |

## 3 Chain trace

Each chain is followed backwards from `scan_out[k]`: through buffers, inverters and assigns to a flop QN, from there to the SI of that flop, and so on until a port is reached. A cell is taken as a buffer or inverter when the kit Liberty gives it one input and one output with function `A` or `!A`, so clock-tree, repair and hold buffers are all passed. The parity of a chain counts every QN and every inverter. The clock of each flop is followed back through buffers, inverters and clock gates (GCLK to CLK) to a port, and SE of every flop and clock gate through buffers to `scan_en`.

The trace fails on any of the conditions below.

| condition | message names |
|---|---|
| chain does not start at its own `scan_in[k]` (constant, undriven net, logic cell, other port) | the chain and the flop whose SI is wrong |
| flop reached from two chains, or a loop | the chain and the flop |
| scan flop on no chain, or a non-scan sequential cell | the flops |
| chain with flops on more than one clock, or a clock other than cfg_clk (chain 0) or core_clk (chains 1 to 7), or an inverted clock | the chain |
| SE of a flop or clock gate not from `scan_en` with even inversion | the flop or clock gate |
| net with two drivers, a second module, or a cell in no library | the net, line or cell |

Flops with `sync` in their name within four places of a `scan_out` are listed, because a chain that ends on a synchronizer's first stage is a tester hazard. No such flop exists in the current RTL.

## 4 Shift simulation

The netlist is simulated with the ports held as listed below.

| port | value |
|---|---|
| `cfg_clk`, `core_clk` | 10 ns period, in phase |
| `scan_en` | 1 |
| `cfg_rst_n`, `core_rst_n` | 1 |
| `scan_in[7:0]` | pattern, changed on the falling edge |
| other inputs | 0 |

Every chain gets its own pattern of L + 256 bits, where L is the longest chain. Each pattern is pseudo-random from a fixed seed, with a 16-bit `0011` run every 128 bits, phased differently on each chain so that a chain crossing is seen. On falling edge n, `scan_out[k]` must equal bit n - Lk of its pattern, inverted when the chain parity is odd, for every n from Lk on. The 256 extra cycles give the longest chain 256 compared bits and the shorter ones more. A mismatch, X or Z on any compared bit fails the chain, and a chain that could not be traced fails without a comparison.

## 5 Models

Icarus Verilog is used because it is four-state, so an X or Z reaching a `scan_out` is reported as such. Verilator, used by the RTL testbench, is two-state and would hide it.

The kit Verilog models are not used. They exist only under RVT names, their specify blocks draw `sorry` messages from Icarus Verilog, and their flops are UDPs, which change in the same scheduling region as the clock buffers, so a flop on a longer clock branch could sample its neighbour's new value. Models are generated instead for the cells that the netlist uses, from the function of each output pin in the kit Liberty (TT corner, the LVT, RVT or SLVT library of each cell's own flavour). SDF and DFF flops are written with a non-blocking assignment on the clock edge, and clock gates as a latch that is open while CLK is low, so every flop samples before any flop changes, however its clock is buffered or gated. The macros use the project's own models in `rtl/macros/`.

## 6 Self-test

The self-test traces the given netlist, derives the copies below with `edit_chain.py`, and runs the full check on all five. Broken copies are simulated against the chains of the intact netlist, so the shift result does not depend on the trace.

| copy | edit | required |
|---|---|---|
| intact | none | pass |
| detour | chain 4, middle flop: CLK through a buffer and two inverters, SI through an inverter | pass, with one more inverter and the parity of chain 4 flipped |
| tie-si | chain 3, middle flop: SI tied low | fail, trace and shift both on chain 3 only |
| skip | chain 5, middle flop: SI moved to the SI of the flop before, which drops off the chain | fail, trace and shift both on chain 5 only |
| tie-se | chain 6, middle flop: SE tied low | fail, trace and shift both on chain 6 only |

## 7 Limits

The simulation is zero-delay and reads no SDF, so it shows that every chain is connected, clocked and enabled, not that shift meets setup and hold at 100 MHz. That is left to static timing in shift mode. Capture mode, the reset and the macros are not exercised. The synchronizer search goes by instance name only.
