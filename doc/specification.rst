..
   ===========================================================================
   specification.rst            Dunedin-IME block specification and plan
   ===========================================================================

===========================
Dunedin-IME Specification
===========================

1. Design
=========

Dunedin-IME is the AES-128 counter-mode inline encryption engine of one
persistent-memory channel. Reads get a keystream slot at issue, and their
keystream is made while the DIMM fetches the line. Each returning beat is
XORed with it in a fixed four-cycle pipeline on its way to the host. Writes
are encrypted on arrival into a 64-line buffer that drains to the DIMM side
against line credits. The ports, registers and visible behaviour are given
in the Dunedin-IME Interface, and this document does not repeat them.

The block is signed off flat in ASAP7 as one level, ``dunedin_ime``, whose
top module has the same name. It holds about 50,000 placed cells and ten
SRAM macros. ``core_clk`` runs at 943 ps (1.06 GHz). ``cfg_clk`` runs at
1886 ps, is divided from ``core_clk`` upstream, and is timed with it as one
domain. There are two modes. In ``func`` the scan enable is held at 0. In
``shift`` it is held at 1 and both clock pins run at 100 MHz in phase.

The round-unit count ``ROUND_UNITS`` (3 to 5, 3 in this build, set from the trial synthesis) sets most of
the area and the throughput.

2. Targets
==========

The targets of the block are listed in the next table. They stand as the
specification's limits, which sign-off checks (Section 12).

.. table:: Targets

   =====================  ==========================================================
   Item                   Target
   =====================  ==========================================================
   Corner                 SS, 0.63 V, 100 C, 5% OCV, hold also at FF
   ``core_clk``           943 ps, setup uncertainty 28 ps, hold uncertainty 8 ps
   ``cfg_clk``            1886 ps, setup uncertainty 57 ps, hold uncertainty 8 ps
   Shift mode             both clocks 10 ns, every port 2 ns each way
   ``ri_``, ``wq_``       380 ps outside the block, each way
   ``pt_``                420 ps outside the block
   ``rr_``, ``cr_``,      470 ps outside the block, each way
   ``wo_``
   ``s_axi_``             1000 ps outside the block, each way
   Clocks, resets, scan   50% of the clock in ``func``
   Vt mix                 SLVT at most 28% of cells, LVT unrestricted
   Outline                rectangle of about 1.5:1, long sides west and east,
                          54% starting utilization, fixed at RTL freeze
   Layers                 signals M1 to M7, power M8 and M9
   Static IR drop         at most 2% on each rail, with 1.2 mW for each
                          ``fakeregfile_128x64`` and 1.5 mW for each
                          ``fakeram7_64x256`` at full rate
   Idle power             standard-cell power with the key loaded and no traffic
                          at most 15% of that in the sustained workload
   Return latency         at most 5 cycles from ``rr_`` to ``pt_``
   Keystream deadline     complete within 64 cycles of issue
   Throughput             one line, read or write, every 40 / ``ROUND_UNITS``
                          cycles (13.33 cycles at 3 units, 10 at 4)
   =====================  ==========================================================

3. Units and Pipeline
=====================

3.1 Modules
-----------

The RTL has one module in each file. The modules are listed in the next
table, the hardest first.

.. table:: Modules

   ========================  ================================================================
   Module                    Function
   ========================  ================================================================
   ``ime_slot_alloc``        128-entry free vector, grant and release in one cycle,
                             registered ``ri_ready`` and ``ri_slot``
   ``ime_round_unit``        one AES round a cycle, a new block every 10 cycles
   ``ime_sbox``              AES S-box, used in the round units and the key expansion
   ``ime_dispatch``          arbiter between read and write lines, one block a cycle
   ``ime_key_store``         round keys 0 to 10, 1408 flops
   ``ime_key_expand``        AES-128 key schedule, one round key a cycle
   ``ime_issue_queue``       read lines waiting for dispatch (slot, address, version)
   ``ime_slot_table``        state of each slot: allocated, chunks written, beats recorded
   ``ime_return_path``       stages R0 to R3 from ``rr_`` to ``pt_``
   ``ime_write_ingress``     write beats, staging entries, buffer line allocation
   ``ime_write_buffer``      64-line ring, address array, drain and credit counter
   ``ime_csr``               AXI4-Lite slave and registers on ``cfg_clk``
   ``ime_sram_1r1w_128x64``  wrapper of one keystream bank
   ``ime_sram_1rw_64x256``   wrapper of one write-buffer SRAM
   ``ime_clock_gate``        wrapper of the kit's integrated clock gate
   ``dunedin_ime``           top
   ========================  ================================================================

3.2 Read path
-------------

A read is granted in the cycle in which ``ri_valid`` meets the registered
``ri_ready``. The allocator keeps the next two free slots precomputed from
its registers, so the late handshake only selects between them. The read's
line enters the issue queue, and its four blocks go one at a time to
whichever round units are free. A finished block writes its 128 bits into the
two banks of its chunk (banks 2c and 2c+1 for chunk c) at the slot's address,
and the slot table marks the chunk written.

A slot is freed once both of its beats have been recorded and all four of
its chunks have been written (Dunedin-IME Interface, Section 2.3). The free
vector takes the release in the same cycle as a grant, and the slot can be
granted again two cycles later.

``ri_ready`` is held low when the keystream of a read accepted now might not
be complete in time for a return 64 cycles after issue. A chunk counts as
complete for a beat two cycles after it is written, so every chunk must be
written by cycle 62 after issue. The hold assumes that one write line is
served ahead of each waiting read line and ahead of the new one, whether or
not a write waits, because writes can arrive after the read is accepted.

A read line waits in the issue queue until its last block is dispatched.
With Q read lines waiting and U round units, the new line's last block is
behind 8(Q+1) blocks in all, its own included. The units are all busy in the
worst case, so the first frees within 10 cycles of the grant, and after that
U blocks are dispatched every 10 cycles. The last block is therefore
dispatched by cycle 10 * ceil(8(Q+1) / U), and its chunk is written 11
cycles later. A line is accepted when that is at most cycle 62, which holds
when 8(Q+1) <= 5U. The results are given in the next table.

.. table:: Keystream completion of a new read line

   =====  =====  ======  =========================  =========================  =========
   Units  Q      Blocks  Last block dispatched      Last chunk written         Accepted
   =====  =====  ======  =========================  =========================  =========
   3      0      8       30                         41                         yes
   3      1      16      60                         71                         no
   4      0      8       20                         31                         yes
   4      1      16      40                         51                         yes
   4      2      24      60                         71                         no
   5      0      8       20                         31                         yes
   5      1      16      40                         51                         yes
   5      2      24      50                         61                         yes
   5      3      32      70                         81                         no
   =====  =====  ======  =========================  =========================  =========

A read is therefore accepted while no earlier read line waits at 3 units,
while at most one waits at 4 units and while at most two wait at 5 units.
The issue queue holds the waiting lines and the new one, so it has one
entry at 3 units, two at 4 and three at 5.

3.3 Return path
---------------

The return path has four register stages, and a beat on ``rr_`` in cycle t
leaves on ``pt_`` in cycle t+4. Its stages are listed in the next table.

.. table:: Return stages

   =====  ===================  =====================================================
   Stage  Place                Work in the cycle that ends with the stage's register
   =====  ===================  =====================================================
   R0     east edge            port register of ``rr_``
   R1     bank pin channels    slot table check, bank read address, data moves west
   R2     bank pin channels    bank output XORed with the data
   R3     west edge            crossing of about 100 um, output register of ``pt_``
   =====  ===================  =====================================================

The stage count follows from the port budgets and the bank. An input
budget of 470 ps leaves 445 ps inside the block after uncertainty, and an
output budget of 420 ps leaves 495 ps, so both ends need a register at the
edge. The bank's clock-to-output is 218 ps, or 240 ps with the derate of
Section 4, which leaves room for the XOR but not for the crossing, so the
crossing from the bank channels to the west edge gets its own cycle. Four
stages meet the 5-cycle latency target, and the fifth cycle is kept in
reserve for one repeater stage should the crossing not close.

A beat to a free slot, a beat whose keystream is incomplete, and a repeated
beat leave with ``pt_error`` high and zero data. Every beat to an allocated
slot that is not a repeat is recorded, early ones included, so the second
beat can free the slot whatever its error state.

3.4 Write path
--------------

A write line is accepted into a free staging entry and a free buffer line.
Its address goes into the buffer's address array, and its four blocks are
queued for dispatch once beat 0 is in. A staging entry accumulates the
plaintext and the keystream by XOR, so either may come first. When both
chunks of a beat are complete and the beat is in, the 256-bit ciphertext word
is written into that beat's SRAM (SRAM b holds beat b of every line).

The oldest complete line drains when a credit is held. Both SRAMs are read
in one cycle, beat 1 waits in a register, and the line leaves as two ``wo_``
beats on consecutive cycles. A buffer write takes an SRAM ahead of a drain
read, and the drain waits for a cycle in which both are free.

An entry is held from beat 0 until both words are written. At the full write
rate that is about 10 * ceil(4 / U) + 14 cycles (34 cycles at 3 units, 24 at
4 and 5), which spans 2.6, 2.4 and 3.0 line intervals. Four staging entries
cover it with one to spare for a beat 1 that arrives late.

The buffer holds 64 lines, which is also the line credit count agreed with
the DIMM side (CREDIT_MAX). The credit counter must hold 0 to 64, which is
65 values, so it has 7 bits. A credit is taken into the ``cr_return``
register, then the counter, and can start a drain in the next cycle, which is
within the 4 cycles allowed by the Dunedin-IME Interface, Section 2.5.

3.5 Round units and dispatch
----------------------------

A round unit loads the counter block XORed with round key 0, runs rounds 1
to 10, and captures round 10 into its output register in the cycle in which
it loads the next block. Round key 0 reaches the load XOR from its own flops,
because the unit's select is supplying round key 10 in that cycle. The round
key of each round comes from a 10:1 select over round keys 1 to 10, driven by
the unit's round counter, beside the S-box path and not after it.

Dispatch sends each block to any free unit, tagged with its slot or staging
entry and its chunk. It issues at most one block a cycle, so at most one
block finishes each cycle, and the writeback to the banks or to the staging
entries takes one block a cycle. When read and write lines both wait, they
are served line by line in turn, starting with the other side than the last
line served since the core reset (the write side if there was none).

3.6 Key path
------------

Software writes the key into KEY0 to KEY3 and sets COMMAND.KEY_LOAD. The
load is accepted only under the conditions of the Dunedin-IME Interface,
Section 3.4. Dispatch is held while the expansion writes round keys 1 to 10,
one a cycle. The key store keeps its
contents through a ``cfg_clk`` reset and is cleared by a ``core_clk`` reset.

From release 1.1 the key registers are write-only. Their arms are left out
of the read-data multiplexer of ``ime_csr``, so a read of KEY0 to KEY3 falls
to the default arm and returns zero with OKAY. The registers still drive the
key expansion, so writes, byte strobes, the load and the retention through a
core reset are unchanged, and no read over ``s_axi_`` returns the key. Scan
still reaches it. Chain 0 holds the 128 flops of KEY0 to KEY3, and the
round-key store holds the key itself as round key 0 and keeps it through a
``cfg_clk`` reset, so a shift with ``scan_en`` high unloads both at
``scan_out``. In the database the change is made by rewiring (Section 15).

4. Memories
===========

The memories are the kit's abstract macros behind the two wrappers. They are
listed in the next table.

.. table:: Macros

   ======================  =====  ==============  ===========================================
   Macro                   Count  Size (um)       Use
   ======================  =====  ==============  ===========================================
   ``fakeregfile_128x64``  8      8.36 x 33.60    keystream banks, 1R1W with write mask,
                                                  bank k holds 64-bit slice k of every slot
   ``fakeram7_64x256``     2      33.25 x 46.80   write buffer, single port, one SRAM a beat
   ======================  =====  ==============  ===========================================

The macros take 8 x 8.36 x 33.60 = 2,247 um2 and 2 x 33.25 x 46.80 =
3,112 um2, which is 5,359 um2 together. Both have every pin on the left edge
on M4. ``fakeregfile_128x64`` is the only 128x64 memory of the kit with
separate read and write ports. Its read and write clocks are both tied to
``core_clk``.

Neither macro ships a usable simulation model, so the project writes its
own. In the bank model a read of the address written in the same cycle
returns the old contents. The design never uses such data, because a chunk
counts as complete only two cycles after its write. In the buffer model a
write leaves the read output unchanged.

The Liberty of both macros is typical-only, so both mode SDCs derate them
by 10% at every corner. Their clock-to-output is taken 10% short for hold
and 10% long for setup, and the setup and hold times of every input 10%
long (55 ps each in place of the Liberty's 50 ps). Every timing and power
figure that rests on them is an estimate.

5. Clocking
===========

``cfg_clk`` is divided by two upstream, and its rising edges coincide with
every second rising edge of ``core_clk``. Every path between the two clocks
is a normal single-cycle path of 943 ps in either direction, with no
synchronizer and no exception. A signal that ``core_clk`` logic raises for
``cfg_clk`` logic is a level or is held for two ``core_clk`` cycles. The
``cfg_clk`` tree is balanced to the ``core_clk`` tree at the registers, so
the paths between them need no hold buffering.

Root clock gates, placed in the north strip near the clock entry, stop the
idle groups of Section 11. A gate near the root sees its edge about 340 ps
before the registers (run cts-2), so its enable is timed against a shorter
cycle. Only ``ri_valid`` reaches a root gate from a port. The east ports and
``wq_valid`` leave too little time, so R0, a one-bit register on
``cr_return`` and the write ingress's open register run on the free clock and
enable the groups behind them one cycle later. This costs no latency on the
east side, and delays the first write beat after an idle cycle by one cycle.
Every clock gate takes ``scan_en`` on its test-enable pin.

5.1 Clock tree as built
-----------------------

The trees of release 1.0 (run full-6) are built by the tree builder from the
two clock pins, with the seven root gates at the top of the ``core_clk``
tree, and are then edited by the flow as the next table lists.

.. table:: Clock-tree cells of run full-6

   ==============================  =====  ================================================
   Cells                           Count  Role
   ==============================  =====  ================================================
   root clock gates                7      ``u_unit_gate`` to ``u_slot_gate``, at the clock
                                          entry on the north edge (69.98 to 77.06 um)
   upper branch buffers            217    BUFx12, BUFx8 and BUFx4, from the pins to the
                                          leaves
   leaf buffers                    1,082  one per cluster of registers
   latency delay buffers           22     builder's balance between gated and free
                                          branches
   dummy loads                     976    builder's load balance
   branch taps                     2      BUFx12 beside the register trunk's driver
                                          (``clkbuf_regs_0_core_clk``), one for the macros
                                          and one for the port registers
   branch buffers                  6      BUFx12, one a quadrant that holds macros or
                                          port leaves, at the centre of the leaves that it
                                          feeds (two for the macros, four for the port
                                          registers)
   macro clock buffers             18     BUFx12, one beside each macro clock pin
   port-register leaves            23     BUFx8, free port registers in clusters of
                                          at most 16 within 12 um; the ECO stage made
                                          11 of them SLVT for hold
   delay stages                    11     BUFx4 beside a macro buffer or port leaf
   ``cfg_clk`` balance stages      12     BUFx4 at the ``cfg_clk`` pin
   ==============================  =====  ================================================

The macro clock pins and the free port registers hang on branches of their
own, fed one stage ahead of the register tree's trunk so that every leaf
starts early. Delay stages beside each leaf then bring it to its target at
SS: each keystream bank 20 ps ahead of the register mean, each write buffer
80 ps ahead of the mean arrival of the staging registers that feed it, and
each port-register leaf 10 ps ahead of the mean. The banks and write buffers
are early because every macro input has a 55 ps hold time with the derate of
Section 4. The ``cfg_clk``
tree is balanced to the ``core_clk`` tree with whole BUFx4 stages at its pin.

The insertion delay of run full-6, from the clock pin to the registers'
clock pins midway between early and late arrival, is given in the next
table with the spread and the worst port register, from the project's
clock-arrival check on the final database and its extraction.

.. table:: Insertion delay of run full-6, functional mode

   ============  ======  ========  =========  ========  ======================
   Clock         Corner  Min (ps)  Mean (ps)  Max (ps)  Worst port register
   ============  ======  ========  =========  ========  ======================
   ``core_clk``  SS      335.3     361.5      406.8     +36.7 ps
   ``core_clk``  TT      244.7     265.3      303.3     +29.8 ps
   ``core_clk``  FF      193.9     211.5      245.6     +29.9 ps
   ``cfg_clk``   SS      391.2     395.1      400.3     +5.2 ps
   ``cfg_clk``   TT      287.5     291.2      295.6     +4.4 ps
   ``cfg_clk``   FF      226.0     229.7      233.7     +4.0 ps
   ============  ======  ========  =========  ========  ======================

The worst port register at SS and TT is ``u_return_path.r2_error_q``, the
last register of scan chain 4, 36.7 ps after the mean at SS, and every port
register is within the bound of 47.2 ps.

6. Resets
=========

Both resets are synchronous and active low, and each is registered once at
its pin in its own clock. The reset window and what each reset alone does at
the ports are given in the Dunedin-IME Interface, Section 5. The minimum
lengths are 16 ``core_clk`` cycles and 8 ``cfg_clk`` cycles. The core reset
must cover the pin register (1 cycle), the opening of the root gates (1) and
a key expansion with its round (11), which is 13 cycles, and 16 leaves
margin. The configuration reset covers the pin register, the AXI channels
and one command handshake with the core logic.

Every root clock gate is held open while the registered reset of its domain
is asserted, so the synchronous reset reaches every flop. A core reset alone
clears the slots, the buffer, the credit counter and the key store, and
leaves the registers on ``cfg_clk`` as they are. A configuration reset alone
clears the registers, which disables the engine, and leaves the core logic
running with its key.

7. Scan
=======

Every flop is replaced by a scan flop after synthesis, since no ASAP7 scan
flop has a reset and the resets are synchronous. Eight chains are stitched
by placement. Chain 0 holds the ``cfg_clk`` registers, and chains 1 to 7
hold the ``core_clk`` registers. The kit's scan flop (SDFH) has only an
inverted output, so each flop inverts the data that passes it, and the shift
simulation expects a chain's output to be inverted once for each flop.

With about 11,300 flops (Section 10.2), of which about 250 are on
``cfg_clk``, each core chain holds about 1,580 flops. A full load at 100 MHz
takes about 16 us, and chain 0 is much shorter.

8. Timing Budgets
=================

The paths that set the clock are listed in the next table. Each is worked in
the RTL before layout until its placed slack at the slow corner, with scan
flops, clock gates, OCV and uncertainty, is at least 5% of the period
(47 ps), which is kept for routing.

.. table:: Clock-setting paths

   ====================  ==================================================================
   Path                  Budget
   ====================  ==================================================================
   slot grant loop       find-first-two over 128 bits from registers in a full cycle, then
                         a 2:1 select by the handshake, which leaves 943 - 380 - 28 =
                         535 ps after ``ri_valid`` arrives
   AES round             S-box, MixColumns and AddRoundKey in one cycle, SLVT only where
                         needed
   round-key fan-out     1280 flops of round keys 1 to 10 to the 10:1 select of every
                         unit, in parallel with the S-box, and round key 0 to every
                         load XOR
   bank read             240 ps derated clock-to-output, then XOR into R2
   return crossing       R2 to R3, about 100 um in one cycle
   clock-gate enables    ``ri_valid`` to a gate that sees its edge about 340 ps early,
                         943 - 340 - 380 - 28 = 195 ps for the wire and the gate's setup
   cfg/core crossings    single-cycle, 943 ps both ways, trees balanced at the registers
   ====================  ==================================================================

LVT is used for the flops and the clock buffers. SLVT goes only on the paths
above, within the 28% share.

9. Floorplan
============

9.1 Regions
-----------

Data crosses the die both ways, with reads returning from east to west and
writes going from west to east. The regions follow that flow and are listed
in the next table.

.. table:: Regions

   ======================  =============================================================
   Region                  Contents
   ======================  =============================================================
   west strip              ``ri_`` registers, slot allocator and issue queue in the
                           north part, ``pt_`` output registers in the middle, ``wq_``
                           registers and staging in the south
   centre                  round units around the key store, dispatch beside it
   east centre and north   the eight banks in four columns of two, pins facing west,
                           each column with a pin channel on its west side that holds
                           R1, R2 and the return XOR
   south and south-east    the two buffer SRAMs side by side on the south edge, the west
                           one mirrored so both face one channel of about 15 um that
                           holds the ciphertext write registers and the drain
                           multiplexer, fed from the north on vertical layers
   east strip              ``rr_`` port registers (R0) and ``wo_`` output registers
   north strip             AXI4-Lite and registers, key expansion, clock entry and the
                           root clock gates
   ======================  =============================================================

9.2 Pins
--------

The pins are ordered from north to south as ``ri_``, ``pt_``, ``wq_`` on
the west edge and ``rr_``, ``cr_``, ``wo_`` on the east edge. AXI4-Lite,
clocks, resets and scan are on the north edge. West and east pins use M4 and
M6, and north pins use M5 and M7.

The west edge carries 755 signal pins and the east edge 570. Over about
190 um on two layers that is one pin every 0.5 um on each layer in the west,
about ten M4 tracks, so the edge length is not a constraint.

9.3 Routing and power grid
--------------------------

Signals route on M1 to M7 and may cross the macros on M5 to M7. The power
grid has M1 and M2 rails, M5 and M6 straps that also reach the macros' M4
supply pins, a grid of its own over each keystream bank, and a mesh on M8
and M9. The M9 straps are the block's supply pins, and the IR analysis feeds
the grid over them, as the bump grid above would. The limit is 14 mV, which
is 2% of 0.7 V at the typical corner where power is measured.

9.4 Power grid sizing
---------------------

The grid is sized for the sustained workload at the typical corner. Each
macro draws its Liberty power plus the power of its internal activity, which
is 1.2 mW for a keystream bank and 1.5 mW for a write buffer, as the next
table lists (figures of run full-2).

.. table:: Supply current

   ====================  =====  =============  =======  =======  ===========
   Load                  Count  Liberty power  Added    Current  Density
   ====================  =====  =============  =======  =======  ===========
   fakeregfile_128x64    8      5.84 mW        1.2 mW   10.1 mA  36 uA/um2
   fakeram7_64x256       2      2.99 mW        1.5 mW   6.4 mA   4.1 uA/um2
   standard cells        n/a    39.4 mW        n/a      56.4 mA  2.2 uA/um2
   ====================  =====  =============  =======  =======  ===========

A keystream bank draws 16 times the current density of the standard-cell
area, so the banks set the grid. The budget is 11.2 mV (1.6% of 0.7 V), which
leaves 0.4% of the limit for changes of placement. The resistances are those
of the sign-off extraction: 0.487, 0.463 and 0.380 ohm a square on M4, M5
and M6, 0.401 on M7 to M9, 11.8 ohm a cut on V4 and V5, 8.2 on V6 and V7 and
6.3 on V8.

Every bank has a grid of its own. Four M5 straps of each net (0.12 um at a
2.09 um pitch) tap the 44 M4 supply bars of that net, and two M7 straps of
each net (0.544 um at a 4.18 um pitch) take the current from the core M6
straps (0.288 um at 5.4 um) up to M8. This grid replaces the core M5 and M7
straps over the bank and its 2 um halo. M8 carries no signals, so its straps
are 1.6 um wide at a 5.4 um pitch over the whole block. M9 stays at 1.6 um on
a 21.6 um pitch. The path from M9 to a bank is estimated stage by stage in
the next table. A strap fed every p um with a load of j per um drops
j p^2 r / 8.

.. table:: Drop of a keystream bank

   ==============  ====================================================  ======
   Stage           Sizing                                                Drop
   ==============  ====================================================  ======
   M4 bars to M5   176 crossings of two V4 cuts (5.9 ohm)                0.3 mV
   M5 straps       3.9 ohm/um, 75 uA/um, fed by M6 every 5.4 um          1.1 mV
   M5 to M6        24 crossings of 16 V5 cuts (0.74 ohm)                 0.3 mV
   M6 to M7        12 crossings of six V6 cuts (1.37 ohm)                1.1 mV
   M6 straps       at most 1.3 um from an M5 to an M7 strap              0.3 mV
   M7 straps       0.74 ohm/um, 150 uA/um, fed by M8 every 5.4 um        0.4 mV
   M8 mesh         1.6 mA a strap, 7.7 and 13.9 um from the M9 straps    2.0 mV
   total                                                                 5.5 mV
   ==============  ====================================================  ======

The V6 spacing rule needs a cut pitch of 0.34 by 0.08 um, which allows six
cuts a crossing. The M6-M7 step is therefore held down by two M7 straps a
bank rather than by wider M6, because M6 is the only horizontal signal layer
across the bank field. A write buffer spreads 6.4 mA over 33.25 by 46.8 um,
and the six core M5 straps of each net across its 61 bars keep it at about
2.7 mV without a grid of its own.

With the sign-off currents, sources and resistances, the layout of run
full-2 dropped 18.1 mV on VDD and 17.4 mV on VSS, at keystream banks 6 and 2,
spread over the whole stack from M9 to the M4 bars. The same placement with
this grid is estimated at 7.5 mV (1.08%) on VDD and 8.5 mV (1.22%) on VSS,
at a standard cell in the pin channel beside bank 3, where a 6 um row is fed
by one M5 strap, and at 5.1 and 5.5 mV at bank 6. Outside the macros the
grid blocks the same M5 to M7 tracks as before (7%, 14% and 12%). Over the
banks it blocks 17% of the M5 tracks and 28% of the M7 tracks, against 7% and
13% before, and M6 is unchanged.

9.5 Floorplan as built
----------------------

The floorplan of release 1.0 (run full-6) is shown below, with the cells of
the routed database and no wires. Flops are coloured by unit: round units
blue, key path purple, slot table orange, return path green, write ingress
pink and write buffer cyan. Logic cells are grey.

.. image:: layout_routed.png
   :width: 60%

The die is 147.204 by 219.780 um and the core 145.044 by 217.620 um, 1.08 um
inside it. The regions are those of Section 9.1 and the pins those of
Section 9.2. The macros are placed as the next table gives, in um from the
die's lower left corner.

.. table:: Macro placement

   ==================  ====================  ===========  ======================
   Instance            Master                Orientation  Lower left, upper right
   ==================  ====================  ===========  ======================
   bank 0              fakeregfile_128x64    R0           70.684 167.136, 79.044 200.736
   bank 1              fakeregfile_128x64    R0           70.684 132.432, 79.044 166.032
   bank 2              fakeregfile_128x64    R0           89.044 167.136, 97.404 200.736
   bank 3              fakeregfile_128x64    R0           89.044 132.432, 97.404 166.032
   bank 4              fakeregfile_128x64    R0           107.404 167.136, 115.764 200.736
   bank 5              fakeregfile_128x64    R0           107.404 132.432, 115.764 166.032
   bank 6              fakeregfile_128x64    R0           125.764 167.136, 134.124 200.736
   bank 7              fakeregfile_128x64    R0           125.764 132.432, 134.124 166.032
   write buffer 0      fakeram7_64x256       MY           52.624 1.104, 85.874 47.904
   write buffer 1      fakeram7_64x256       R0           100.874 1.104, 134.124 47.904
   ==================  ====================  ===========  ======================

The seven root clock gates stand in one row at the clock entry on the north
edge, between x = 69.98 and 77.06 um at y = 218.43 um.

10. Size
========

10.1 Outline
------------

The outline was first derived from the estimate below. The final outline
comes from the synthesis of the frozen RTL, counting scan flops, and is fixed
(Section 13). Crossing distances, pin spacing and the grid are then
derived again. The figures are listed in the next table.

.. table:: Outline

   ========================  ===========================  ===============================
   Item                      Estimate                     Trial synthesis
   ========================  ===========================  ===============================
   Flops                     11,300                       12,362 (synth-fz)
   Scan flop area            4,100 um2                    in 11,676 um2 of cells
   Logic area                3,500 um2                    7,169 um2 (76,254 cells)
   Macro area                5,359 um2                    5,359 um2
   Utilization               54%                          54%
   Core                      127 x 190 um                 145.044 x 217.620 um
   ========================  ===========================  ===============================

10.2 Flop count
---------------

The flop estimate is built up in the next table.

.. table:: Flop estimate

   ===========================  ======================================  ======
   Group                        Size                                    Flops
   ===========================  ======================================  ======
   round-key store              11 x 128                                1,408
   round units                  4 x (128 state + 128 output + 24 tag)   1,120
   write-buffer address array   64 x 46                                 2,944
   staging entries              4 x (512 data + 110 address and         2,544
                                version + 14 flags)
   slot table and free vector   128 x 7 + 128                           1,024
   return path                  4 x about 270                           1,080
   issue queue                  2 x about 120                           240
   drain and ``wo_`` registers  256 + 304                               560
   dispatch, key expansion,     control                                 150
   counters
   registers (``cfg_clk``)      128 key + about 120                     250
   total                                                                11,320
   ===========================  ======================================  ======

As scan flops (SDFHx1, 0.3645 um2) they take about 4,100 um2. The other
38,700 cells of the 50,000 are taken at an average of 0.09 um2, between a
NAND2xp5 (0.058 um2) and an XOR2xp5 (0.131 um2), which gives 3,500 um2. With
5,359 um2 of macros the core needs (4,100 + 3,500 + 5,359) / 0.54 =
24,000 um2, which at 1.5:1 is about 127 um by 190 um. The macros take 22% of
it.

10.3 Planned size
-----------------

The plan's estimate of 50,000 placed cells was about half of what the design
takes. The flops came out close to the estimate (12,362 against 11,320), but
the logic between them takes about 69,000 cells rather than 38,700, and
layout adds about 19,000 more. The corrected planned size is about 90,000
cells from synthesis and about 100,000 placed cells at three round units.
The next table gives where the cells of run full-2 went, with the flops by
group from their instance names.

.. table:: Placed cells of run full-2

   ==============================  =======  ==========================================
   Cells                           Count    Notes
   ==============================  =======  ==========================================
   logic                           68,851   S-boxes of 3 round units and the key
                                            expansion, selects, control
   flops                           12,362   write buffer 3,655, write ingress 3,393,
                                            key store 1,408, round units 1,245,
                                            return path 1,066, slot table 923,
                                            other 672
   hold buffers                    10,830   fewer in later runs (Section 13.1)     
   repair buffers                  4,214    placement and tree repair
   clock tree                      2,286    buffers, dummy loads, balance stages
   port buffers                    1,431
   ties, clock gates, macros       530
   total                           100,504
   ==============================  =======  ==========================================

Synthesis of the frozen RTL gave 88,622 cells (run synth-fz), and of the RTL
with the slot gate 88,694. The hold buffers come from the tree and the chain
order rather than from the design, and the closing run sets them against
these figures. Neither padding nor cutting the design changes the outline,
which is fixed.

11. Power and Clock Gating
==========================

Idle standard-cell power must be at most 15% of that in the sustained
workload, so every group that only works on traffic is behind a root clock
gate. The enable of a group is its registered busy state, ORed with any work
waiting for it upstream, with the registered reset, and for the groups
behind the request ports with the port's valid. The gates are listed in the
next table.

.. table:: Clock gates

   ==================  ========================  ================================================
   Gate                Group                     Enable
   ==================  ========================  ================================================
   ``u_unit_gate``     round units               a unit busy, read or write blocks undispatched,
                                                 reset
   ``u_key_gate``      key store and expansion   key load pending, expansion running, reset
   ``u_queue_gate``    issue queue               queue not empty, ``ri_valid``, reset
   ``u_ingress_gate``  write ingress, staging    open register (``wq_valid`` or staging in use,
                                                 one cycle earlier), reset
   ``u_buffer_gate``   write-buffer control      lines held with credits (a register), a line on
                                                 ``wo_``, a finished staging word, ``cr_return``
                                                 register, reset
   ``u_return_gate``   return stages R1 to R3    a valid beat in R0 to R3, reset
   ``u_slot_gate``     slot table, slot          ``ri_valid``, no slot offered, a grant in the
                       allocator's free vector   last cycle, a round-unit result, a chunk write
                                                 in the last two cycles, a release one cycle
                                                 after a last chunk write, a valid beat in R0, a
                                                 release from R3, a software release command,
                                                 reset
   ==================  ========================  ================================================

The registers that stay on free clocks are R0, the ``cr_return`` register,
the write ingress's open and ready registers, the slot allocator's registers
other than the free vector, the core control, the reset and key-start
registers, and every ``cfg_clk`` register. On ``core_clk`` they are about 330
flops. The SRAM chip enables are low when idle. At full rate the macros draw
8 x 1.2 + 2 x 1.5 = 12.6 mW, which the IR analysis adds to the cell power of
the sustained workload.

The gating is checked at the ``enable`` pin of each gate instance. In a
``core_clk`` cycle that meets all of the following conditions, the enables
of all seven gates in the table are low and no gated clock rises on the edge
that ends the cycle:

* ``scan_en`` is low (functional mode).
* ``core_rst_n`` has been high, and ``ri_valid``, ``wq_valid`` and
  ``rr_valid`` low, in this cycle and the 100 cycles before it.
* ``cr_return`` has been low in this cycle and the one before.
* Neither a key load nor a slot release has been written to the command
  register in the last 100 cycles.
* Every write line whose beat 0 was accepted on ``wq_`` has had its
  ``wq_done`` pulse in an earlier cycle.
* Fewer than 128 slots are allocated (grants less releases).

The rule is judged by the project's clock-gating check, which simulates the
RTL with the unchanged testbench and a monitor bound into the design, and not
by the sign-off testbench, which may not look inside the design.

12. Sign-off
============

Sign-off checks the specification's limits in both modes at the slow and
fast corners. The testbench prints the figures in the next table, and the
goals bound them.

.. table:: Bench figures and goals

   =========================  ===================================  ================================
   FIGURE line                Figure                               Goal
   =========================  ===================================  ================================
   ``line_interval_cycles``   ``bench_line_interval_cycles``       times ``bench_round_units`` at
                                                                   most 40
   ``round_units``            ``bench_round_units``                3 to 5
   ``keystream_late_lines``   ``bench_keystream_late_lines``       0
   ``return_latency_cycles``  ``bench_max_return_latency_cycles``  at most 5, worst over all runs
   =========================  ===================================  ================================

The workload run prints the first three, and every run that returns data
prints the latency. The round-unit count is read from CAPABILITY. The line
interval is measured in steady state between two marked completions, since
four units leave no margin. The workload also marks a sustained window and
an idle window, and power is measured over each.

The project's own scripts measure the rest: the idle-power ratio, the SLVT
share, utilization, skew at the port registers, a shift simulation through
every chain, and a four-state simulation in which no control output is
unknown after reset.

13. RTL Freeze
==============

The RTL is frozen at commit 8e270ac, with ``ROUND_UNITS`` at 3. Its last
changes were the two clock-gate enables of Section 5, which the clock-tree
trials showed failing (runs cts-2 and grt-1). A later RTL change needs a
reason from a report, a review or a failing test, and is recorded with it.
Coverage and mutants are checked in CI on every landing.

The outline is fixed from the synthesis of the frozen RTL (run synth-fz)
at 54% utilization and 1.5:1, as derived in Section 10. The figures are given
in the next table.

.. table:: Outline at RTL freeze

   ==========================  ============================
   Item                        Value
   ==========================  ============================
   Flops                       12,362
   Synthesized cells           88,622
   Cell area, scan flops       11,676.4 um2
   Macro area                  5,359.4 um2
   Utilization                 54.0%
   Core                        145.044 x 217.620 um
   Core area                   31,564.5 um2
   Die (1.08 um margin)        147.204 x 219.780 um
   Die area                    32,352.5 um2
   Aspect ratio                1.500
   ==========================  ============================

13.1 Changes after the freeze
-----------------------------

The slot table and the slot allocator's free vector were moved behind a new
root gate, ``u_slot_gate`` (Section 11), because of the idle-power report of
run full-2. That run drew 7.70 mW of standard-cell power in the idle window
against 39.45 mW in the sustained window, which is 19.5% and over the 15%
limit. The slot table's 923 flops ran on the free clock with nothing to do
and drew 1.23 mW of clock-pin power. The 1,312 clock buffers drew 2.3 mW,
and the branches of the tree that fed the table took about 1.6 mW of that
and of the tree's loads. The free vector took 0.17 mW in its flops and about
0.24 mW in its branches.

The gate's enable comes from registers and ``ri_valid``, as the other root
gates' enables do, and the function at the ports is unchanged. From the same
report the change was estimated to remove about 3 mW from the idle window.
Run full-3 measured 5.47 mW of standard-cell power in the idle window
against 40.14 mW in the sustained window, which is 13.6% (39.45 mW
sustained in full-2). Run full-4, whose tree has fewer hold buffers and its
own branches for the macros and port registers, measured 4.85 of 39.60 mW,
which is 12.2%, and run full-6 (release 1.0) measured 5.11 of 40.03 mW, which is
12.8%. R0 stays on the free clock, because ``rr_valid``
arrives too late for a root gate (Section 5).

Synthesis of the changed RTL gives 88,694 cells and 11,695.1 um2 at
scan-flop area, against 88,622 cells and 11,676.4 um2 for synth-fz. The
difference is within the spread of ABC between runs, so the outline above
stands.

14. Releases
============

Release 1.0 is the block as built by run full-6, one ``make signoff`` from
a clean checkout of commit a4bdfc2, with the RTL of commit 9e89d39. It is
signed off: the sign-off command ended with SIGNOFF PASS and no item
pending, and every check of the project passed in the same invocation. Its
contents are listed in the release notes.

Release 1.0.1 is the block as built by run full-7, one plain ``make
signoff`` from an untouched clean checkout of commit 267e2e5. Its database
is release 1.0's, rebuilt byte for byte; its hand-off views read alone, add
a minimum view of each timing model, and are read back on every port bit.
The sign-off command ended with SIGNOFF PASS and every check of the project
passed in the same invocation.

Release 1.1 is the ECO of Section 15 on release 1.0.1's database, as
built by run full-9, one plain ``make signoff`` from an untouched clean
checkout of commit e24037f. That invocation rebuilt release 1.0.1's
database byte for byte and signed it off (SIGNOFF PASS), made the ECO and
signed it off with its own configuration (SIGNOFF PASS), and every check of
the project passed on the ECO database in the same invocation, the views'
read-back among them. A checkout of e24037f rebuilds it.

Release 1.2 is the ECO of Section 15 on a base database built and signed
off with the macro check derate of Section 4, as built by run full-11,
``make signoff`` from an untouched clean checkout of commit 845cca2 in a
copy of run full-10b's build folder. That invocation signed off the base
database (SIGNOFF PASS), made the ECO and signed it off with its own
configuration (SIGNOFF PASS), and every check of the project passed on the
ECO database in the same invocation, the views' read-back among them.
Releases 1.0 to 1.1 were timed with the setup and hold checks of the macros
at the Liberty's 50 ps, since their SDCs derated the macros' delay arcs
alone.

15. Write-Only Key ECO
======================

Releases 1.1 and 1.2 make KEY0 to KEY3 write-only (Section 3.6 and the
Dunedin-IME Interface, Section 4.1). The RTL, testbench and model of release
1.0.1 stay as they are, and ``make`` builds the base database from them. The
change is made as an ECO on that database, in release 1.1 on release
1.0.1's and in release 1.2 on the base database built with the macro check
derate.

15.1 Sources
------------

The RTL, model and testbench changes are patches in ``eco/``
(``rtl.patch``, ``model.patch``, ``tb.patch``). ``make eco-source`` applies
them to a copy in ``build/eco/source``, and ``make eco-synth`` synthesises
the patched RTL with the flow's own synthesis settings. That netlist is what
the ECO's final netlist must equal, and the ECO's sign-off configuration,
``signoff/dunedin_ime_write_only_keys.toml``, takes it as its synthesis
netlist. The configuration includes the same limits file as release 1.0.1.

15.2 Read-data cone
-------------------

The 32 ``s_axi_rdata`` registers of ``ime_csr`` are fed by a cone of 449
cells in release 1.0.1's database and of 452 cells in release 1.2's base
database. Its leaves are the 128 key registers, the
other register values, ``s_axi_araddr``, ``s_axi_arvalid`` and the reset
registers. A key bit enters the cone in one of two ways, which are listed in
the next table.

.. table:: Key bits at the read-data multiplexer of release 1.0.1

   ==========  =======================================================  ==============================
   Key bits    Path into the multiplexer                                Other loads of the path
   ==========  =======================================================  ==============================
   125         register QN, an INVx1, one input of an AO22, AO221 or    the INVx1 also drives the key
               AO32 cell                                                expansion
   3           register QN straight into one input of an OAI22 cell     the QN net also drives the key
                                                                        expansion and the scan chain
   ==========  =======================================================  ==============================

The KEYn decode terms are shared with the arms of other registers, so no
decode net can be tied off alone.

15.3 Metal-only change
----------------------

Removing the KEYn arms is the same as reading each key bit as 0 at the
multiplexer and nowhere else. Each of the 128 multiplexer inputs that
carries a key bit is therefore moved from its key net to a constant net with
the value that the net has when the bit is 0: 0 behind an inverter, 1 on a
QN. No cell is added, removed, moved or resized, and no cell loses all its
loads, since every inverter and key register keeps its other loads. The
change is metal-only for that reason.

The block has no spare cells, so the constants are the tie cells that are
already placed. The zeros go to the two TIELOx1 cells, which drive the
constant response bits ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` at the
north edge, at most 80 on each, and the ones to the nearest TIEHIx1, which
ties a pin of the bank 0 macro high. A tie net has no driver arc, so its far
pins see the wire's slew alone: with all 125 zeros on one TIELOx1 the
development run missed the 320 ps slew limit by 21 ps at FF. The ECO script
(``eco/write_only_keys.tcl``, run by ``make eco-route``) finds the cone, the
key registers and the tie cells by query, stops if a moved input's cell
drives anything outside the read data, destroys the wires of the 131
touched nets and routes them again (incremental global route, then detailed
route on the routed block). The fill cells stand. ORFS's final report and
GDS steps then run on the result.

On release 1.2's base database the detailed route stops in its first
iteration with DRT-1231, no access point for the scan-enable pin of
``u_return_path.r2_data_q[0]``, whose net the change does not touch, and a
detailed route of that database with no change stops the same way. The make
recipe therefore reads the pin from the log, and runs the script again with
the wires of that pin's net destroyed as well, up to six rounds. In run
full-11 the second round routed with no violation, and the ECO rerouted 202
nets in all.

15.4 Checks of the ECO
----------------------

The ECO's sign-off configuration freezes the base final database of the
same build:
ports, pins, pin order, outline, the clock tree, the base layers and the
placement, and M8, M9 and the vias above M7, which the change does not use.
Its goals bound the cells added, removed, resized and moved to 0 and the
rerouted nets to 260. Equivalence compares the ECO's final netlist with the patched
synthesis, and the RTL check compares it with the patched RTL.
``check-eco_paths`` times every net whose routing differs from the
release, in both databases with each one's sign-off parasitics, in both
modes at SS, TT and FF. The project's own checks and the hand-off views run
on the ECO database.
