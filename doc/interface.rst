..
   ===========================================================================
   interface.rst                Ports, registers and visible behaviour
   ===========================================================================

===========================
Dunedin-IME Interface
===========================

Dunedin-IME is the AES-128 counter-mode inline encryption engine of one
persistent-memory channel. It sits between the channel scheduler (host side,
west edge) and the DIMM-side PHY logic (east edge). Reads are given a
keystream slot at issue and their returning data is decrypted on the way to
the host. Writes are encrypted on arrival, held in a 64-line buffer and sent
to the DIMM side against line credits. Software loads the key over an
AXI4-Lite port.

This document gives everything that is seen at the ports and registers. The
testbench and the reference model are written from it.

1. Conventions
==============

1.1 Clocks and cycles
---------------------

All ports are on ``core_clk`` except the AXI4-Lite port, which is on
``cfg_clk``. ``cfg_clk`` runs at half the frequency of ``core_clk`` and its
rising edges coincide with every second rising edge of ``core_clk``. Signals
are sampled on rising edges. A "cycle" is a ``core_clk`` cycle unless stated
otherwise. An event "in cycle t" means that the signals are high during cycle
t and are sampled at the edge that ends it.

.. table:: Clock parameters

   ============  ===========  =============================================
   Clock         Period       Notes
   ============  ===========  =============================================
   ``core_clk``  943 ps       1.06 GHz
   ``cfg_clk``   1886 ps      divided by two upstream, synchronous
   ============  ===========  =============================================

1.2 Byte and bit order
----------------------

A line is 64 bytes, numbered 0 to 63. It moves as two 256-bit beats. Beat b
carries line bytes 32b to 32b+31, and byte 32b+i is on bits [8i+7:8i] of the
data bus (``rr_data``, ``pt_data``, ``wq_data``, ``wo_data``).

A line is encrypted in four 16-byte chunks. Chunk c covers line bytes 16c to
16c+15, so beat 0 carries chunks 0 and 1 and beat 1 carries chunks 2 and 3.
The keystream of chunk c is the AES-128 encryption (FIPS-197) of the counter
block

    CB = {version[63:0], address[45:0], 16'h0000, c[1:0]}

where CB is a 128-bit value and byte j of the AES input (``in[j]`` in the
byte numbering of FIPS-197, Section 3.4) is CB[127-8j -: 8]. The version thus
fills input bytes 0 to 7, most significant byte first. Byte j of the AES
output (``out[j]``) is the keystream of line byte 16c+j.

As a result, the keystream word of beat b is a 256-bit vector whose bits
[8i+7:8i] hold ``out[i mod 16]`` of chunk 2b + (i div 16). Note that the
FIPS-197 output byte 0 lands on the least significant byte of its half of the
bus, so the hexadecimal string of an AES output reads byte-reversed on the
bus.

The key is 16 bytes, numbered as in FIPS-197 (``key[0]`` to ``key[15]``).
Register KEY0 holds bytes 0 to 3 with byte 0 in bits [31:24], KEY1 holds
bytes 4 to 7, and so on. With the key of FIPS-197 Appendix C.1
(000102030405060708090a0b0c0d0e0f), KEY0 is written with 0x00010203 and KEY3
with 0x0c0d0e0f. The key registers are write-only (Section 4.1).

Ciphertext is plaintext XOR keystream, bit for bit, for every byte of the
line.

2. Ports
========

The port groups below are listed by edge. Budgets are the share of the
period that is used outside the block.

.. table:: Port groups

   ==========  ========================  ======  =========================
   Prefix      Interface                 Edge    Budget each way
   ==========  ========================  ======  =========================
   ``ri_``     read issue                west    380 ps
   ``pt_``     plaintext output          west    420 ps
   ``wq_``     write request             west    380 ps
   ``rr_``     read return               east    470 ps
   ``cr_``     credit return             east    470 ps
   ``wo_``     write out                 east    470 ps
   ``s_axi_``  AXI4-Lite slave           north   1000 ps
   others      clocks, resets, scan      north   50% of the clock
   ==========  ========================  ======  =========================

The signals are listed in the next table.

.. table:: Port list

   ===================  =====  ====  ==============================================
   Port                 Width  Dir   Description
   ===================  =====  ====  ==============================================
   ``core_clk``         1      in    core clock
   ``cfg_clk``          1      in    configuration clock
   ``core_rst_n``       1      in    channel reset, synchronous, active low
   ``cfg_rst_n``        1      in    configuration reset, synchronous, active low
   ``ri_valid``         1      in    read issue request
   ``ri_ready``         1      out   read issue accepted, from a register
   ``ri_addr``          46     in    line address of the read
   ``ri_version``       64     in    version counter of the read
   ``ri_slot``          7      out   slot given to the read, from a register
   ``pt_valid``         1      out   plaintext beat
   ``pt_beat``          1      out   beat number of the plaintext beat
   ``pt_error``         1      out   the beat was not decrypted, data is zero
   ``pt_slot``          7      out   slot of the plaintext beat
   ``pt_data``          256    out   plaintext
   ``wq_valid``         1      in    write beat request
   ``wq_ready``         1      out   write beat accepted, from a register
   ``wq_last``          1      in    second beat of the line
   ``wq_addr``          46     in    line address, sampled with the first beat
   ``wq_version``       64     in    version counter, sampled with the first beat
   ``wq_data``          256    in    plaintext beat
   ``wq_done``          1      out   a buffered line has left on ``wo_``
   ``rr_valid``         1      in    returned ciphertext beat
   ``rr_beat``          1      in    beat number
   ``rr_slot``          7      in    slot of the read
   ``rr_data``          256    in    ciphertext beat
   ``cr_return``        1      in    one line credit for each cycle it is high
   ``wo_valid``         1      out   ciphertext beat to the DIMM side
   ``wo_last``          1      out   second beat of the line
   ``wo_addr``          46     out   line address, on both beats
   ``wo_data``          256    out   ciphertext beat
   ``s_axi_*``                       AXI4-Lite slave (Section 2.6)
   ``scan_en``          1      in    scan shift enable, 0 in functional mode
   ``scan_in``          8      in    scan chain inputs
   ``scan_out``         8      out   scan chain outputs
   ===================  =====  ====  ==============================================

2.1 Read issue
--------------

A read is accepted in a cycle in which ``ri_valid`` and ``ri_ready`` are both
high. ``ri_slot`` names the slot given to it in that same cycle. ``ri_ready``
and ``ri_slot`` come straight from registers and never depend on
``ri_valid`` in the same cycle. The scheduler may drop ``ri_valid`` or change
the request while ``ri_ready`` is low.

``ri_ready`` is high only when all of these hold:

* the core logic is out of reset, a key has been expanded (KEY_VALID) and the
  engine is enabled (CONTROL.ENABLE),
* a free slot exists after the grants and releases of the current cycle,
* the keystream of a read accepted now is certain to be complete within 64
  cycles of its issue (Section 3.2).

The choice among free slots is free. A slot that is freed in cycle t can be
given to a new read in cycle t+2 at the earliest.

2.2 Read return and plaintext
-----------------------------

The DIMM side returns each read as two beats on ``rr_``, in any order and
interleaved with other reads, with no backpressure. Each beat is tagged with
the slot and its beat number. A beat on ``rr_`` in cycle t leaves on ``pt_``
in cycle t+4, with the same ``pt_slot`` and ``pt_beat``. The latency is the
same for every beat, good or in error, and beats leave in the order in which
they arrived.

A beat leaves with ``pt_error`` low and its plaintext on ``pt_data`` when its
slot is allocated, the keystream of both of its chunks is complete, and the
beat has not been returned before for this line. Otherwise it leaves with
``pt_error`` high and ``pt_data`` zero, and ERROR_COUNT counts it. The cases
are listed in the next table.

.. table:: Outcome of a returned beat

   ==============================================  ========  ===============  =================
   Case                                            pt_error  Recorded         Slot
   ==============================================  ========  ===============  =================
   slot allocated, keystream complete, first time  0         yes              may be freed
   slot allocated, keystream incomplete (early)    1         yes              may be freed
   slot allocated, beat already returned           1         no               unchanged
   slot not allocated                              1         no               stays free
   ==============================================  ========  ===============  =================

A recorded beat marks its beat number as returned for the line, whether or
not it was in error.

The keystream of a chunk counts as complete for a beat on ``rr_`` in cycle t
if it was written by cycle t-2. A chunk written in cycle t-1 or later is
incomplete for that beat. The writing cycle is not visible at the ports, so
the testbench treats a beat that arrives within 2 cycles of the completion of
its keystream, as computed by the reference model, as free to go either way.

From an idle engine (STATUS.IDLE set), the keystream of beat 0 of a read
issued in cycle t is complete for a beat on ``rr_`` in cycle t+16 or later,
and a beat 0 in cycle t+15 or earlier is an early beat. The keystream of
beat 1 is complete for a beat in cycle t+25 or later with 3 round units, and
t+18 or later with 4 or 5. These figures do not hold when a write line's
beat 0 is taken in the same cycle t and the write line is served first
(Sections 3.1 and 6).

2.3 Slot release
----------------

A slot is freed once both of its beats have been recorded and all four of
its chunks have been written, and in no other way except a software release
(Section 4.3). When the keystream is complete first, the slot is freed in the
cycle in which the second recorded beat leaves on ``pt_``. When both beats
were recorded first (early beats), the slot is freed in the cycle after its
last chunk is written. The keystream of a slot thus never outlives the read
that owns it, and a late keystream write can never land in a slot that has
been given to another read.

2.4 Write request and write out
-------------------------------

A write line arrives as two beats on ``wq_``, beat 0 first with ``wq_last``
low and beat 1 with ``wq_last`` high. ``wq_addr`` and ``wq_version`` are
sampled with beat 0. A beat is accepted in a cycle in which ``wq_valid`` and
``wq_ready`` are both high. The beats of one line may be separated by idle
cycles, and two lines may follow back to back.

``wq_ready`` comes from a register. Once beat 0 of a line has been accepted,
``wq_ready`` stays high until its beat 1 is accepted, unless the core logic
is reset. Otherwise ``wq_ready`` is high only when the core logic is out of
reset, KEY_VALID and CONTROL.ENABLE are set, and a free staging entry and a
free buffer line exist. The staging clock opens one cycle after
``wq_valid``, so ``wq_ready`` may be low in a cycle that follows a cycle in
which ``wq_valid`` was low, and is low in such a cycle from the cycle after
the ``wq_done`` pulse of every accepted line. A write to an idle engine is
therefore accepted no earlier than the second cycle of ``wq_valid``. As on
``ri_``, the scheduler may drop ``wq_valid`` or change the beat while
``wq_ready`` is low.

Each accepted line is encrypted with its own address and version and kept in
the write buffer of 64 lines. Lines leave on ``wo_`` in the order in which
they were accepted. A line leaves only when a line credit is held, and it
uses one credit. It leaves as two beats on consecutive cycles: beat 0 with
``wo_last`` low, then beat 1 with ``wo_last`` high, with ``wo_addr`` on both.
There is no backpressure on ``wo_``.

``wq_done`` is high for one cycle, in the cycle of the line's beat 1 on
``wo_``. There is one pulse for each line, in acceptance order.

2.5 Credits
-----------

Each cycle in which ``cr_return`` is high gives one line credit. The DIMM
side holds at most 64 outstanding line credits (CREDIT_MAX), and the block's
credit counter holds 0 to 64. A core reset sets it to zero, and the DIMM side
then grants its full count again. A credit that would take the count past 64
is dropped and sets STATUS.CREDIT_OVERFLOW, since it means that the DIMM side
and the block disagree on the count. A core reset window that starts within
3 cycles after a credit above 64 may leave CREDIT_OVERFLOW clear. A complete
line that waits only for a credit starts on ``wo_`` at the latest 4 cycles
after the cycle in which the credit arrived.

2.6 AXI4-Lite
-------------

The slave has a 12-bit address and 32-bit data on ``cfg_clk``. It serves one
transaction at a time on each of the write and read sides.

* The slave waits for both ``s_axi_awvalid`` and ``s_axi_wvalid``, as AXI
  allows. In the ``cfg_clk`` cycle after one in which both are high, no write
  response is waiting (``s_axi_bvalid`` low) and the readies are low, it
  asserts ``s_axi_awready`` and ``s_axi_wready`` together for that cycle
  only, and the write is taken.
  The readies come from a register, because a path from a valid to a ready
  cannot meet the 1000 ps budgets on both sides of a 1886 ps cycle.
  ``s_axi_bvalid`` rises in the next cycle and stays high until
  ``s_axi_bready``.
* A read is taken in a cycle in which ``s_axi_arvalid`` and ``s_axi_arready``
  are both high. ``s_axi_arready`` is high whenever no read response is
  waiting. ``s_axi_rvalid`` rises in the next cycle with the data, and stays
  high until ``s_axi_rready``.
* ``s_axi_wstrb`` selects the bytes written. An unmapped address, or one
  that is not word aligned, gives SLVERR (2'b10) and reads as zero. Every
  other access gives OKAY.

3. Operation
============

3.1 Throughput
--------------

The engine has ``ROUND_UNITS`` round units (CAPABILITY.ROUND_UNITS, 3 to 5,
3 in this build). Each finishes one AES block every 10 cycles and a line needs
four, so the engine can finish one line, read or write, every 40 /
``ROUND_UNITS`` cycles (13.33 cycles with 3 units, 10 with 4). When read and write lines
both wait for the round units, they are served line by line in turn. The
first line goes to the other side than the last line served since the last
core reset, however long the engine was idle since, and to the write side
when no line was served since the core reset.

3.2 Keystream deadline
----------------------

The keystream of every accepted read is complete within 64 cycles of its
issue. ``ri_ready`` enforces this. It assumes that one write line can be
served ahead of each read line that waits for the round units and ahead of
the new one, whether or not any write is waiting, because writes can arrive
after the read was accepted. A read line waits for the round units until its
last block is dispatched. With 3 round units, a read is accepted only while
no earlier read line waits (at most one with 4 units, at most two with 5). A
DIMM side that returns a read no earlier than 64 cycles after its issue never
sees an early-beat error.

3.3 Reads and writes of one line
--------------------------------

The block does not compare addresses. The scheduler must keep the order of
requests to one line: a read of a line must not be issued before ``wq_done``
of every earlier write of that line, and a write of a line must not be
accepted before the last ``pt_`` beat of every earlier read of that line.
Otherwise the plaintext of the read is undefined, and ``pt_error`` may be
low. Note that a read of a line that is still in the write buffer returns
what the DIMM holds, decrypted with the read's version, which is not the
plaintext of any write.

3.4 Key load
------------

Software writes KEY0 to KEY3, then writes COMMAND.KEY_LOAD. The core logic
accepts the load only when CONTROL.ENABLE is clear, ``ri_ready`` and
``wq_ready`` are low, and no read line or write block waits for the round
units and no round unit is busy. Otherwise the load is refused and
STATUS.KEY_LOAD_REFUSED is set, and the old key stays in use. When the load is
accepted, KEY_VALID is cleared, the key is expanded in 10 cycles starting
one cycle after the acceptance (a load accepted while an earlier expansion
runs restarts it with the new key), and KEY_VALID is set again.
STATUS.CMD_BUSY is high from the write until the load is accepted or
refused, which takes at most 24 cycles, and is clear while the key is
expanded. After a load that is accepted at once, a read of STATUS shows
KEY_VALID from the ``cfg_clk`` edge 14 cycles after the one that takes the
COMMAND write. Keystream that was made before the load keeps the old key,
so reads and writes accepted before the load complete with the old key.

3.5 Idle
--------

With a key loaded and no traffic, the round units, key store, queues and
buffer control are clock-gated. STATUS.IDLE is set when no read line or write
block waits, no round unit is busy, the return pipeline is empty and no line
is being staged.

4. Registers
============

4.1 Register map
----------------

The registers are listed in the next table. Offsets are byte addresses.
Reserved bits read as zero and ignore writes.

KEY0 to KEY3 are write-only, so that no agent on the register bus can read the
key back. They stay mapped, so a read of any of them is answered with OKAY and
the data 0x00000000. Byte strobes, the key load and the retention of the key
through a core reset act on the written value, which no register read shows.
Release 1.0.1 and earlier returned the written value on a read.

``ri_ready`` and ``wq_ready`` follow a write of CONTROL.ENABLE within 4
cycles of the ``cfg_clk`` edge that takes it (2 in this design), except that
a line whose beat 0 was accepted still takes its beat 1.

.. table:: Register map

   ======  ============  ======  ===========  =============================================
   Offset  Name          Access  Reset        Fields
   ======  ============  ======  ===========  =============================================
   0x000   CAPABILITY    RO      see fields   [3:0] ROUND_UNITS, [11:4] SLOTS (128),
                                              [19:12] BUFFER_LINES (64),
                                              [27:20] CREDIT_MAX (64)
   0x004   CONTROL       RW      0            [0] ENABLE
   0x008   COMMAND       WO      0            [0] KEY_LOAD, [1] SLOT_RELEASE,
                                              [14:8] SLOT; reads as zero
   0x00C   STATUS        RO/W1C  see fields   Section 4.2
   0x010   KEY0          WO      0            key bytes 0 to 3, byte 0 in [31:24];
                                              reads as zero
   0x014   KEY1          WO      0            key bytes 4 to 7; reads as zero
   0x018   KEY2          WO      0            key bytes 8 to 11; reads as zero
   0x01C   KEY3          WO      0            key bytes 12 to 15; reads as zero
   0x020   ERROR_COUNT   RO/WC   0            [15:0] beats that left with pt_error,
                                              saturating; any write clears it
   0x024   SLOTS_USED    RO      0            [7:0] slots allocated
   0x028   CREDITS       RO      0            [6:0] line credits held
   ======  ============  ======  ===========  =============================================

4.2 Status bits
---------------

The status bits are listed in the next table. W1C bits are cleared by
writing 1.

.. table:: STATUS fields

   ===  ================  ======  ===========================================================
   Bit  Name              Access  Set when
   ===  ================  ======  ===========================================================
   0    KEY_VALID         RO      a key has been expanded and the core logic is out of reset
   1    CMD_BUSY          RO      a command has been written and its outcome is not yet known
   2    KEY_LOAD_REFUSED  W1C     a key load was refused
   3    KEY_LOST          W1C     a core reset has cleared the key
   4    RELEASE_REFUSED   W1C     a software slot release was refused
   5    CREDIT_OVERFLOW   W1C     a credit was dropped above CREDIT_MAX
   6    IDLE              RO      the engine holds no work (Section 3.5)
   7    CORE_RESET        RO      the core logic is in reset
   ===  ================  ======  ===========================================================

The fields that show the core logic reach the register port through
registers. The next table gives the number of cycles from the ``core_clk``
edge that samples the event to the ``cfg_clk`` edge from which a read shows
the new value. The first figure holds when the event's edge is also a
``cfg_clk`` edge, the second when it falls between two.

.. table:: Cycles from an event to a read that shows it

   =========================  ==================================================  ========
   Field                      Event                                               Cycles
   =========================  ==================================================  ========
   KEY_VALID set              ``cfg_clk`` edge that takes an accepted key load    14
   KEY_VALID clear            ``core_rst_n`` first sampled low                    2 / 3
   IDLE clear                 beat on ``rr_`` or read accepted on ``ri_``         2 / 3
   IDLE set                   last ``pt_`` beat of the engine's work              2 / 3
   CORE_RESET set or clear    ``core_rst_n`` first sampled low or high            2 / 1
   KEY_LOST set               ``core_rst_n`` first sampled low                    4 / 3
   ERROR_COUNT                beat on ``rr_`` that leaves with ``pt_error``       6 / 5
   SLOTS_USED                 read accepted on ``ri_``                            2 / 3
   CREDITS                    ``cr_return`` sampled high                          2 / 3
   =========================  ==================================================  ========

A read taken in the first cycle of a core reset window can therefore show
CORE_RESET and KEY_VALID both set.

4.3 Commands
------------

A write to COMMAND with bit 0 set is a key load (Section 3.4). A write with
bit 1 set and bit 0 clear is a software release of slot SLOT. A write with
neither bit set does nothing. Bytes of COMMAND that ``s_axi_wstrb`` leaves
out are taken as zero. The refusal rules below come first, so a
release of a slot that is not allocated is still refused while the engine is
enabled. A command written while CMD_BUSY is high, or
while the core logic is in reset, is refused: the refused bit of its kind is
set and nothing else happens.

A software release frees a slot whose beat was lost. It is accepted only
while CONTROL.ENABLE is clear, ``ri_ready`` is low, STATUS.IDLE is set and no
beat is on ``rr_``. A beat on ``rr_`` in any cycle from 3 cycles before to 1
cycle after the ``cfg_clk`` edge that takes the COMMAND write refuses it.
Otherwise it is refused and RELEASE_REFUSED is set.
Software must disable the engine and wait out the longest return time of the
DIMM side before it releases the slots that are still allocated. An accepted
release of a slot that is not allocated has no effect.

5. Resets
=========

5.1 Reset window
----------------

Both resets are synchronous and active low, and each is registered once at
its pin in its own clock. The logic behind a reset is in reset from the
cycle after the pin is first sampled low until, and not including, the cycle
after the pin is first sampled high. That window is what the ports show. No port accepts a
transfer while the logic behind it is in reset, and every port accepts
transfers again from the first cycle after the window. An AXI write that is
presented in that first cycle is taken in the next one, by the rule of
Section 2.6.

.. table:: Minimum reset lengths

   ===============  ========================  ===============================================
   Reset            Minimum length            Covers
   ===============  ========================  ===============================================
   ``core_rst_n``   16 ``core_clk`` cycles    pin register, clock-gate enables, the key
                                              expansion and a full round (11 cycles), with margin
   ``cfg_rst_n``    8 ``cfg_clk`` cycles      pin register, the AXI channels and a command
                                              handshake with the core logic
   ===============  ========================  ===============================================

The clocks must run during a reset. The two resets may be asserted alone or
together, in any order and overlap.

5.2 Core reset alone
--------------------

``core_rst_n`` is the channel reset. The scheduler and the DIMM side are
reset with it. During the window ``ri_ready``, ``wq_ready``, ``pt_valid``,
``wo_valid`` and ``wq_done`` are low, and ``rr_valid`` and ``cr_return`` are
ignored. All reads and writes in flight are abandoned: every slot is freed,
the write buffer is emptied, the credit counter is zero, ERROR_COUNT is zero
and the key is cleared. The DIMM side returns no beat for a read issued
before the reset. After the window KEY_VALID is clear, so ``ri_ready`` and
``wq_ready`` stay low until a key is loaded again.

The AXI4-Lite port keeps working. STATUS.CORE_RESET is set during the window,
STATUS.KEY_LOST is set when the window starts, and a pending command is
refused. KEY_LOST is set only when the configuration logic is out of reset
at that time, so it stays clear after both resets are asserted together.
CONTROL and KEY0 to KEY3 keep their values, so software must clear
CONTROL.ENABLE, write COMMAND.KEY_LOAD and set CONTROL.ENABLE again.

5.3 Configuration reset alone
-----------------------------

During the window the AXI4-Lite port is idle: the ready and valid outputs are
low and a transaction in progress is abandoned. CONTROL, KEY0 to KEY3 and the
W1C bits of STATUS return to their reset values, which disables the engine.
KEY_VALID, IDLE, CORE_RESET, ERROR_COUNT, SLOTS_USED and CREDITS show the
core logic and keep their values. A pending command that the core
logic has not yet accepted is dropped, and a key expansion that was accepted
completes. The core logic is not reset: the key stays loaded and KEY_VALID
stays set, reads and writes in flight complete, and returns keep being
decrypted. ``ri_ready`` and ``wq_ready`` fall within 4 cycles of the start of
the window, except that a line whose beat 0 was accepted still takes its beat
1. Software resumes by setting CONTROL.ENABLE.

6. Requests that meet
=====================

The next table gives the outcome, or states that the order is free, wherever
two requests can meet on one address or resource.

.. table:: Meeting requests

   ===============================================  ============================================================
   Case                                             Outcome
   ===============================================  ============================================================
   read of a line still in the write buffer         scheduler's fault, plaintext undefined (Section 3.3)
   write of a line with a read outstanding          scheduler's fault, plaintext of the read undefined
   return for a free slot                           error beat, not recorded, slot stays free
   return in the cycle in which its slot is         error beat, not recorded, and from the next cycle the
   granted                                          beat counts for the new read
   early beat (keystream incomplete)                error beat, recorded, slot freed after its keystream
   repeated beat                                    error beat, not recorded
   lost beat                                        slot stays allocated until a software release
   grant in the cycle after a release               not possible, the earliest grant is 2 cycles after
   keystream write and beat read of one slot        the beat is an error, since the chunk counts as written
   in one cycle                                     2 cycles later (Section 2.2)
   buffer write against drain read of one SRAM      the write goes first, the drain waits, order of lines kept
   key load against traffic                         refused unless disabled and idle (Section 3.4)
   software release against traffic                 refused unless disabled and idle (Section 4.3)
   credit above CREDIT_MAX                          dropped, CREDIT_OVERFLOW set
   read and write of one register taken in one      the read returns the value before the write
   cycle
   read and write of one KEYn taken in one cycle    the read returns zero with OKAY, the write lands
   read of KEYn during a key load                   zero with OKAY, the load goes on with the written key
   read of KEYn in the first cycle after a reset    taken in that cycle (Section 5.1), zero with OKAY
   read and write lines waiting for round units     served line by line in turn (Section 3.1)
   read and a write line's beat 0 taken in one      the write line is served first unless the last line served
   cycle t by an idle engine                        since the core reset was a write line (Section 3.1).
                                                    Served after it, the read's beat 0 is complete for a
                                                    beat in cycle t+27 or later and beat 1 in t+36 or later
                                                    with 3 round units, t+26 and t+28 with 4, t+25 and t+27
                                                    with 5. Served first, it keeps the figures of Section 2.2
   ===============================================  ============================================================
