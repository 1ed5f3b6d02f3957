# =============================================================================
# dunedin_ime.py               Transaction-level model of Dunedin-IME
# =============================================================================

import argparse
import sys
from collections import deque, namedtuple

from model.aes128 import encrypt_block, expand_key

# -----------------------------------------------------------------------------
# Build parameters and register map
# -----------------------------------------------------------------------------

ROUND_UNITS      = 3
SLOTS            = 128
BUFFER_LINES     = 64
CREDIT_MAX       = 64
BLOCK_CYCLES     = 10
RETURN_LATENCY   = 4
DEADLINE         = 64
REGRANT_GAP      = 2
WRITE_MARGIN     = 2
ERROR_COUNT_MAX  = 0xFFFF

CAPABILITY       = 0x000
CONTROL          = 0x004
COMMAND          = 0x008
STATUS           = 0x00C
KEY0             = 0x010
ERROR_COUNT      = 0x020
SLOTS_USED       = 0x024
CREDITS          = 0x028
KEY_OFFSETS      = tuple(KEY0 + 4 * n for n in range(4))

KEY_VALID        = 1 << 0
CMD_BUSY         = 1 << 1
KEY_LOAD_REFUSED = 1 << 2
KEY_LOST         = 1 << 3
RELEASE_REFUSED  = 1 << 4
CREDIT_OVERFLOW  = 1 << 5
IDLE             = 1 << 6
CORE_RESET       = 1 << 7
STICKY_BITS      = KEY_LOAD_REFUSED | KEY_LOST | RELEASE_REFUSED | CREDIT_OVERFLOW

OKAY             = 0
SLVERR           = 2

# -----------------------------------------------------------------------------
# Counter blocks, keystream and byte order
# -----------------------------------------------------------------------------

def counter_block(version, address, chunk):
    """Return CB as the 16 AES input bytes, in[0] first."""
    value = ((version & (1 << 64) - 1) << 64
             | (address & (1 << 46) - 1) << 18
             | (chunk & 3))
    return value.to_bytes(16, "big")


def chunk_keystream(round_keys, version, address, chunk):
    return encrypt_block(round_keys, counter_block(version, address, chunk))


def keystream_beat(round_keys, version, address, beat):
    """Return the 256-bit keystream word of one beat as bus bits."""
    low = chunk_keystream(round_keys, version, address, 2 * beat)
    high = chunk_keystream(round_keys, version, address, 2 * beat + 1)
    return int.from_bytes(low + high, "little")


def line_to_beats(line):
    return [int.from_bytes(bytes(line[32 * b:32 * b + 32]), "little") for b in range(2)]


def beats_to_line(beats):
    return b"".join(beat.to_bytes(32, "little") for beat in beats)


def key_to_registers(key):
    return [int.from_bytes(bytes(key[4 * n:4 * n + 4]), "big") for n in range(4)]


def registers_to_key(words):
    return b"".join(word.to_bytes(4, "big") for word in words)

# -----------------------------------------------------------------------------
# Round units and the keystream deadline
# -----------------------------------------------------------------------------

class RoundUnits:
    """Block dispatch to the round units, read and write lines in turn."""

    def __init__(self, units=ROUND_UNITS, block_cycles=BLOCK_CYCLES):
        self.block_cycles = block_cycles
        self.unit_free = [0] * units
        self.waiting = {"read": deque(), "write": deque()}
        self.current = None
        self.last_kind = "write"
        self.written = {}

    def add(self, kind, tag, cycle):
        self.waiting[kind].append((tag, cycle + 1))

    def waiting_reads(self):
        count = len(self.waiting["read"])
        if self.current is not None and self.current[0] == "read":
            count += 1
        return count

    def step(self, cycle):
        """Dispatch at most one block in this cycle."""
        if self.current is None:
            self.current = self._next_line(cycle)
            if self.current is None:
                return

        unit = min(range(len(self.unit_free)), key=self.unit_free.__getitem__)
        if self.unit_free[unit] > cycle:
            return

        kind, tag, block = self.current
        self.unit_free[unit] = cycle + self.block_cycles
        self.written.setdefault(tag, []).append(cycle + self.block_cycles)
        self.current = None if block == 3 else (kind, tag, block + 1)

    def _next_line(self, cycle):
        ready = [kind for kind in ("read", "write")
                 if self.waiting[kind] and self.waiting[kind][0][1] <= cycle]
        if not ready:
            return None
        if len(ready) == 2:
            kind = "read" if self.last_kind == "write" else "write"
        else:
            kind = ready[0]
        self.last_kind = kind
        tag, _ = self.waiting[kind].popleft()
        return (kind, tag, 0)


def worst_case_completion(waiting_reads, units=ROUND_UNITS, block_cycles=BLOCK_CYCLES):
    """Cycles from issue until the last chunk of a new read is written."""
    model = RoundUnits(units, block_cycles)

    # every unit took a block in one of the last cycles before the issue
    model.unit_free = [block_cycles - n for n in range(units)]

    # one write line ahead of each waiting read and of the new one
    model.last_kind = "read"
    for index in range(waiting_reads):
        model.add("write", ("write", index), 0)
        model.add("read", ("read", index), 0)
    model.add("write", ("write", waiting_reads), 0)
    model.add("read", "new", 0)

    cycle = 0
    while len(model.written.get("new", ())) < 4:
        cycle += 1
        model.step(cycle)
    return max(model.written["new"])


def max_waiting_reads(units=ROUND_UNITS, deadline=DEADLINE):
    """Earlier waiting read lines that still let a new read be accepted."""
    if worst_case_completion(0, units) > deadline:
        return -1
    count = 0
    while worst_case_completion(count + 1, units) <= deadline:
        count += 1
    return count

# -----------------------------------------------------------------------------
# Engine state records
# -----------------------------------------------------------------------------

class ProtocolError(Exception):
    """The observed behaviour breaks a rule of the interface."""


class Read:
    def __init__(self, slot, address, version, round_keys, cycle, undefined):
        self.slot          = slot
        self.address       = address
        self.version       = version
        self.round_keys    = round_keys
        self.issue_cycle   = cycle
        self.undefined     = undefined
        self.chunk_written = [None] * 4
        self.recorded      = [None] * 2
        self.free_cycle    = None

    def outstanding(self, cycle):
        if None in self.recorded:
            return True
        return cycle < max(self.recorded) + RETURN_LATENCY


class WriteLine:
    def __init__(self, sequence, address, version, round_keys):
        self.sequence   = sequence
        self.address    = address
        self.version    = version
        self.round_keys = round_keys
        self.plaintext  = []
        self.ciphertext = []
        self.done_cycle = None


Outcome = namedtuple("Outcome", "slot beat pt_cycle error data case recorded undefined")

# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Engine:
    def __init__(self, round_units=ROUND_UNITS):
        self.round_units   = round_units
        self.waiting_limit = max_waiting_reads(round_units)
        self.control       = 0
        self.key_words     = [0] * 4
        self.status        = 0
        self.in_core_reset = False
        self.now           = 0
        self._clear_core()

    def _clear_core(self):
        self.round_keys      = None
        self.slots           = {}
        self.freed_at        = {}
        self.staging         = None
        self.buffer          = deque()
        self.leaving         = None
        self.credits         = 0
        self.error_count     = 0
        self.last_beat_cycle = None
        self.accepted_lines  = 0
        self.done_order      = []

    def advance(self, cycle):
        if cycle < self.now:
            raise ValueError(f"event in cycle {cycle} after cycle {self.now}")
        self.now = cycle
        for slot, read in list(self.slots.items()):
            if read.free_cycle is not None and read.free_cycle < cycle:
                del self.slots[slot]
                self.freed_at[slot] = read.free_cycle

    # ready and idle conditions

    @property
    def key_valid(self):
        return self.round_keys is not None and not self.in_core_reset

    def _running(self):
        return self.key_valid and bool(self.control & 1)

    def read_ready(self, waiting_reads=0):
        return (self._running()
                and len(self.slots) < SLOTS
                and waiting_reads <= self.waiting_limit)

    def write_ready(self):
        if self.in_core_reset:
            return False
        if self.staging is not None:
            return True
        return self._running() and len(self._pending_writes()) < BUFFER_LINES

    def keystream_pending(self):
        return any(None in read.chunk_written for read in self.slots.values())

    def idle(self):
        pipeline_busy = (self.last_beat_cycle is not None
                         and self.now <= self.last_beat_cycle + RETURN_LATENCY)
        return not (self.keystream_pending() or pipeline_busy or self.staging is not None)

    # read issue and keystream

    def _pending_writes(self):
        lines = list(self.buffer)
        if self.staging is not None:
            lines.append(self.staging)
        if self.leaving is not None and self.leaving.done_cycle > self.now:
            lines.append(self.leaving)
        return lines

    def issue_read(self, address, version, slot, cycle, waiting_reads=0):
        self.advance(cycle)
        if not self.read_ready(waiting_reads):
            raise ProtocolError("read accepted while ri_ready is low")
        if not 0 <= slot < SLOTS:
            raise ProtocolError(f"slot {slot} out of range")
        if slot in self.slots:
            raise ProtocolError(f"slot {slot} granted while allocated")
        if cycle < self.freed_at.get(slot, -REGRANT_GAP) + REGRANT_GAP:
            raise ProtocolError(f"slot {slot} granted {cycle - self.freed_at[slot]} cycle after its release")

        # a read of a line still in the write buffer is the scheduler's fault
        undefined = any(line.address == address for line in self._pending_writes())
        read = Read(slot, address, version, self.round_keys, cycle, undefined)
        self.slots[slot] = read
        return read

    def keystream_written(self, slot, chunks, cycle, read=None):
        """Record the cycle in which round units wrote chunks of a slot."""
        self.advance(cycle)
        owner = self.slots.get(slot)
        if owner is None or owner.free_cycle is not None or (read is not None and owner is not read):
            raise ProtocolError(f"keystream write to slot {slot}, which its read no longer owns")
        for chunk in chunks:
            if owner.chunk_written[chunk] is not None:
                raise ProtocolError(f"chunk {chunk} of slot {slot} written twice")
            owner.chunk_written[chunk] = cycle
        self._schedule_free(owner)

    def _schedule_free(self, read):
        if read.free_cycle is not None or None in read.chunk_written or None in read.recorded:
            return
        last_write = max(read.chunk_written)
        last_beat = max(read.recorded)

        # early beats wait for the keystream, otherwise the second pt beat frees it
        if last_write >= last_beat:
            read.free_cycle = last_write + 1
        else:
            read.free_cycle = last_beat + RETURN_LATENCY

    # read return

    def return_beat(self, slot, beat, data, cycle):
        self.advance(cycle)
        if self.in_core_reset:
            return None
        self.last_beat_cycle = cycle
        read = self.slots.get(slot)

        if read is None:
            case = "free"
        elif read.recorded[beat] is not None:
            case = "repeat"
        else:
            read.recorded[beat] = cycle
            written = read.chunk_written[2 * beat:2 * beat + 2]
            complete = all(w is not None and w <= cycle - WRITE_MARGIN for w in written)
            case = "good" if complete else "early"
            self._schedule_free(read)

        error = case != "good"
        if error:
            self.error_count = min(self.error_count + 1, ERROR_COUNT_MAX)
            plaintext = 0
        else:
            plaintext = data ^ keystream_beat(read.round_keys, read.version, read.address, beat)

        return Outcome(slot, beat, cycle + RETURN_LATENCY, error, plaintext,
                       case, case in ("good", "early"),
                       read is not None and read.undefined)

    # write request, credits and write out

    def write_beat(self, last, data, cycle, address=None, version=None):
        self.advance(cycle)
        if not self.write_ready():
            raise ProtocolError("write beat accepted while wq_ready is low")

        if self.staging is None:
            if last:
                raise ProtocolError("wq_last on the first beat of a line")
            for read in self.slots.values():
                if read.address == address and read.outstanding(cycle):
                    read.undefined = True
            self.staging = WriteLine(self.accepted_lines, address, version, self.round_keys)
            self.accepted_lines += 1
            self.staging.plaintext.append(data)
            return None

        if not last:
            raise ProtocolError("wq_last low on the second beat of a line")
        line, self.staging = self.staging, None
        line.plaintext.append(data)
        line.ciphertext = [text ^ keystream_beat(line.round_keys, line.version, line.address, beat)
                           for beat, text in enumerate(line.plaintext)]
        self.buffer.append(line)
        return line

    def credit_return(self, cycle):
        self.advance(cycle)
        if self.in_core_reset:
            return
        if self.credits == CREDIT_MAX:
            self.status |= CREDIT_OVERFLOW
        else:
            self.credits += 1

    def write_out(self, cycle):
        """Take the next line for wo_, beat 0 in this cycle and beat 1 after."""
        self.advance(cycle)
        if not self.buffer:
            raise ProtocolError("write out with an empty buffer")
        if self.credits == 0:
            raise ProtocolError("write out without a line credit")
        self.credits -= 1
        line = self.buffer.popleft()
        line.done_cycle = cycle + 1
        self.leaving = line
        self.done_order.append(line.sequence)
        return line

    def drain(self, cycle):
        lines = []
        while self.buffer and self.credits:
            lines.append(self.write_out(cycle))
            cycle += 2
        return lines

    # commands

    def key_load(self, round_units_busy=False):
        accepted = (not self.in_core_reset
                    and not self.control & 1
                    and not self.write_ready()
                    and not self.keystream_pending()
                    and not round_units_busy)
        if not accepted:
            self.status |= KEY_LOAD_REFUSED
            return False

        # reads and writes already accepted keep the round keys they hold
        self.round_keys = expand_key(registers_to_key(self.key_words))
        return True

    def release_slot(self, slot):
        accepted = not self.in_core_reset and not self.control & 1 and self.idle()
        if not accepted:
            self.status |= RELEASE_REFUSED
            return False
        if self.slots.pop(slot, None) is not None:
            self.freed_at[slot] = self.now
        return True

    def command(self, value):
        if value & 1:
            return self.key_load()
        if value & 2:
            return self.release_slot((value >> 8) & 0x7F)
        return None

    # resets

    def core_reset(self, asserted, cycle):
        self.advance(cycle)
        if asserted and not self.in_core_reset:
            self.status |= KEY_LOST
            self._clear_core()
        self.in_core_reset = asserted

    def cfg_reset(self):
        self.control = 0
        self.key_words = [0] * 4
        self.status = 0

    # registers

    def status_value(self):
        # Commands take effect at once in this model, so CMD_BUSY is never set.
        value = self.status
        if self.key_valid:
            value |= KEY_VALID
        if self.idle():
            value |= IDLE
        if self.in_core_reset:
            value |= CORE_RESET
        return value

    def read_register(self, offset):
        values = {
            CAPABILITY:  self.round_units | SLOTS << 4 | BUFFER_LINES << 12 | CREDIT_MAX << 20,
            CONTROL:     self.control,
            COMMAND:     0,
            STATUS:      self.status_value(),
            ERROR_COUNT: self.error_count,
            SLOTS_USED:  len(self.slots),
            CREDITS:     self.credits,
        }
        values.update(zip(KEY_OFFSETS, self.key_words))
        if offset not in values:
            return 0, SLVERR
        return values[offset], OKAY

    def write_register(self, offset, value, strobe=0xF):
        mask = sum(0xFF << 8 * n for n in range(4) if strobe >> n & 1)
        if offset == CONTROL:
            self.control = (self.control & ~mask | value & mask) & 1
        elif offset in KEY_OFFSETS:
            index = KEY_OFFSETS.index(offset)
            self.key_words[index] = self.key_words[index] & ~mask | value & mask
        elif offset == STATUS:
            self.status &= ~(value & mask & STICKY_BITS)
        elif offset == ERROR_COUNT:
            self.error_count = 0
        elif offset == COMMAND:
            self.command(value & mask)
        elif offset not in (CAPABILITY, SLOTS_USED, CREDITS):
            return SLVERR
        return OKAY

# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def _hex(text):
    return int(text, 16)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.dunedin_ime")
    commands = parser.add_subparsers(dest="command", required=True)
    keystream = commands.add_parser("keystream", help="print keystream in hex")
    keystream.add_argument("--key", required=True, help="32 hex digits, key[0] first")
    keystream.add_argument("--version", type=_hex, required=True)
    keystream.add_argument("--addr", type=_hex, required=True, help="46-bit line address")
    where = keystream.add_mutually_exclusive_group(required=True)
    where.add_argument("--beat", type=int, choices=(0, 1), help="256-bit bus word, bit 255 first")
    where.add_argument("--chunk", type=int, choices=range(4), help="AES output, out[0] first")
    arguments = parser.parse_args(argv)

    round_keys = expand_key(bytes.fromhex(arguments.key))
    if arguments.beat is not None:
        word = keystream_beat(round_keys, arguments.version, arguments.addr, arguments.beat)
        print(f"{word:064x}")
    else:
        print(chunk_keystream(round_keys, arguments.version, arguments.addr, arguments.chunk).hex())
    return 0


if __name__ == "__main__":
    sys.exit(main())
