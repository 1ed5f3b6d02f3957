# =============================================================================
# test_model.py                Directed tests of the reference model
# =============================================================================

import json
import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.aes128 import encrypt, expand_key
from model.dunedin_ime import (
    BUFFER_LINES, CAPABILITY, COMMAND, CONTROL, CREDIT_OVERFLOW, CREDITS,
    CORE_RESET, ERROR_COUNT, IDLE, KEY_LOAD_REFUSED, KEY_LOST, KEY_OFFSETS,
    KEY_VALID, OKAY, RELEASE_REFUSED, SLOTS_USED, SLVERR, STATUS, Engine,
    ProtocolError, RoundUnits, beats_to_line, chunk_keystream, counter_block,
    key_to_registers, keystream_beat, line_to_beats, max_waiting_reads,
    worst_case_completion,
)

CASES = pathlib.Path(__file__).resolve().parent / "cases"
FIPS = json.loads((CASES / "fips197.json").read_text())
INTERFACE = json.loads((CASES / "interface.json").read_text())

KEY = bytes.fromhex(FIPS["appendix_c1"]["key"])
OTHER_KEY = bytes.fromhex(FIPS["appendix_b"]["key"])

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def running_engine(key=KEY):
    engine = Engine()
    for offset, word in zip(KEY_OFFSETS, key_to_registers(key)):
        engine.write_register(offset, word)
    engine.write_register(COMMAND, 1)
    engine.write_register(CONTROL, 1)
    return engine


def register(engine, offset):
    value, response = engine.read_register(offset)
    assert response == OKAY
    return value


def dimm_beat(plaintext, key, version, address, beat):
    return plaintext ^ keystream_beat(expand_key(key), version, address, beat)


def write_line(engine, address, version, line, cycle):
    beats = line_to_beats(line)
    engine.write_beat(False, beats[0], cycle, address=address, version=version)
    return engine.write_beat(True, beats[1], cycle + 1)

# -----------------------------------------------------------------------------
# AES-128 and byte order
# -----------------------------------------------------------------------------

class CipherTests(unittest.TestCase):

    def test_appendix_c1(self):
        case = FIPS["appendix_c1"]
        result = encrypt(bytes.fromhex(case["key"]), bytes.fromhex(case["plaintext"]))
        self.assertEqual(result.hex(), case["ciphertext"])

    def test_appendix_b(self):
        case = FIPS["appendix_b"]
        result = encrypt(bytes.fromhex(case["key"]), bytes.fromhex(case["plaintext"]))
        self.assertEqual(result.hex(), case["ciphertext"])

    def test_appendix_a1_expansion(self):
        case = FIPS["appendix_a1"]
        round_keys = expand_key(bytes.fromhex(case["key"]))
        self.assertEqual(len(round_keys), 11)
        for number, expected in case["round_keys"].items():
            self.assertEqual(round_keys[int(number)].hex(), expected, f"round key {number}")

    def test_key_registers(self):
        case = INTERFACE["key_registers"]
        words = key_to_registers(bytes.fromhex(case["key"]))
        self.assertEqual(words[0], int(case["KEY0"], 16))
        self.assertEqual(words[3], int(case["KEY3"], 16))

        engine = running_engine(bytes.fromhex(case["key"]))
        self.assertEqual(register(engine, KEY_OFFSETS[0]), int(case["KEY0"], 16))
        self.assertEqual(engine.round_keys, expand_key(KEY))

    def test_counter_block(self):
        case = INTERFACE["counter_block"]
        block = counter_block(int(case["version"], 16), int(case["address"], 16), case["chunk"])
        self.assertEqual(block.hex(), case["block"])

    def test_keystream_beat_layout(self):
        round_keys = expand_key(KEY)
        version, address = 0x1122334455667788, 0x2ABCDEF01234
        for beat in range(2):
            word = keystream_beat(round_keys, version, address, beat)
            for index in range(32):
                chunk = chunk_keystream(round_keys, version, address, 2 * beat + index // 16)
                self.assertEqual((word >> 8 * index) & 0xFF, chunk[index % 16])

        # out[0] of chunk 0 is the least significant bus byte
        chunk = chunk_keystream(round_keys, version, address, 0)
        word = keystream_beat(round_keys, version, address, 0)
        self.assertEqual(f"{word:064x}"[32:], chunk[::-1].hex())

    def test_write_encryption(self):
        engine = running_engine()
        line = bytes(range(64))
        written = write_line(engine, 0x1234, 99, line, 0)
        ciphertext = beats_to_line(written.ciphertext)
        for index in range(64):
            chunk = chunk_keystream(expand_key(KEY), 99, 0x1234, index // 16)
            self.assertEqual(ciphertext[index], line[index] ^ chunk[index % 16])

    def test_command_line(self):
        arguments = ["--key", KEY.hex(), "--version", "5", "--addr", "3ff", "--beat", "1"]
        result = subprocess.run([sys.executable, "-m", "model.dunedin_ime", "keystream"] + arguments,
                                cwd=ROOT, capture_output=True, text=True, check=True)
        expected = keystream_beat(expand_key(KEY), 5, 0x3FF, 1)
        self.assertEqual(result.stdout.strip(), f"{expected:064x}")

# -----------------------------------------------------------------------------
# Returned beat outcome
# -----------------------------------------------------------------------------

class OutcomeTests(unittest.TestCase):

    def setUp(self):
        self.engine = running_engine()
        self.read = self.engine.issue_read(0x40, 17, 3, 0)

    def test_good_beat(self):
        self.engine.keystream_written(3, range(4), 20)
        plaintext = 0x0123456789ABCDEF << 100
        outcome = self.engine.return_beat(3, 1, dimm_beat(plaintext, KEY, 17, 0x40, 1), 64)
        self.assertEqual((outcome.error, outcome.case, outcome.recorded), (False, "good", True))
        self.assertEqual(outcome.data, plaintext)
        self.assertEqual(outcome.pt_cycle, 68)
        self.assertEqual(self.engine.error_count, 0)

    def test_early_beat(self):
        self.engine.keystream_written(3, (0, 1), 20)
        outcome = self.engine.return_beat(3, 1, 0xFFFF, 30)
        self.assertEqual((outcome.error, outcome.case, outcome.recorded, outcome.data),
                         (True, "early", True, 0))
        self.assertEqual(self.engine.error_count, 1)
        self.assertEqual(register(self.engine, SLOTS_USED), 1)

    def test_repeated_beat(self):
        self.engine.keystream_written(3, range(4), 20)
        self.engine.return_beat(3, 0, 0, 30)
        outcome = self.engine.return_beat(3, 0, 0, 31)
        self.assertEqual((outcome.error, outcome.case, outcome.recorded), (True, "repeat", False))
        self.assertEqual(self.read.recorded, [30, None])
        self.assertEqual(self.engine.error_count, 1)

    def test_beat_for_free_slot(self):
        outcome = self.engine.return_beat(4, 0, 0, 10)
        self.assertEqual((outcome.error, outcome.case, outcome.recorded), (True, "free", False))
        self.assertEqual(register(self.engine, SLOTS_USED), 1)
        self.engine.issue_read(0x41, 1, 4, 11)

    def test_write_margin(self):
        self.engine.keystream_written(3, (0, 1), 20)
        self.engine.keystream_written(3, (2, 3), 21)
        self.assertFalse(self.engine.return_beat(3, 0, 0, 22).error)
        self.assertTrue(self.engine.return_beat(3, 1, 0, 22).error)

        # a keystream write in the cycle of the beat is too late for it
        other = running_engine()
        other.issue_read(0x40, 17, 3, 0)
        other.keystream_written(3, (0, 1), 25)
        self.assertTrue(other.return_beat(3, 0, 0, 25).error)

    def test_error_count(self):
        self.engine.error_count = 0xFFFE
        for cycle in range(3):
            self.engine.return_beat(100, 0, 0, 10 + cycle)
        self.assertEqual(register(self.engine, ERROR_COUNT), 0xFFFF)
        self.engine.write_register(ERROR_COUNT, 0, strobe=0)
        self.assertEqual(register(self.engine, ERROR_COUNT), 0)

    def test_release_after_second_beat(self):
        self.engine.keystream_written(3, range(4), 20)
        self.engine.return_beat(3, 1, 0, 40)
        self.engine.return_beat(3, 0, 0, 50)
        self.engine.advance(54)
        self.assertEqual(register(self.engine, SLOTS_USED), 1)
        self.engine.advance(55)
        self.assertEqual(register(self.engine, SLOTS_USED), 0)
        with self.assertRaises(ProtocolError):
            self.engine.issue_read(0x80, 1, 3, 55)
        self.engine.issue_read(0x80, 1, 3, 56)

# -----------------------------------------------------------------------------
# Slot ownership (case a)
# -----------------------------------------------------------------------------

class SlotOwnershipTests(unittest.TestCase):

    def setUp(self):
        self.engine = running_engine()
        self.first = self.engine.issue_read(0x100, 7, 5, 0)
        self.engine.keystream_written(5, (0, 1), 10)
        self.assertTrue(self.engine.return_beat(5, 0, 0, 11).error)
        self.assertTrue(self.engine.return_beat(5, 1, 0, 12).error)

    def test_early_beats_hold_slot(self):
        self.engine.keystream_written(5, (2,), 20)
        self.engine.advance(100)
        self.assertEqual(register(self.engine, SLOTS_USED), 1)
        with self.assertRaises(ProtocolError):
            self.engine.issue_read(0x200, 8, 5, 100)

        self.engine.keystream_written(5, (3,), 120)
        self.engine.advance(122)
        self.assertEqual(register(self.engine, SLOTS_USED), 0)
        with self.assertRaises(ProtocolError):
            self.engine.issue_read(0x200, 8, 5, 122)
        self.engine.issue_read(0x200, 8, 5, 123)

    def test_late_write_misses_new_owner(self):
        self.engine.keystream_written(5, (2, 3), 20)
        second = self.engine.issue_read(0x200, 8, 5, 30)
        with self.assertRaises(ProtocolError):
            self.engine.keystream_written(5, (3,), 31, read=self.first)
        self.assertEqual(second.chunk_written, [None] * 4)

        outcome = self.engine.return_beat(5, 0, 0, 40)
        self.assertEqual((outcome.error, outcome.case), (True, "early"))

# -----------------------------------------------------------------------------
# Software release (case b)
# -----------------------------------------------------------------------------

class ReleaseTests(unittest.TestCase):

    def test_refused_unless_disabled_and_idle(self):
        engine = running_engine()
        engine.issue_read(0x40, 1, 9, 0)

        engine.advance(1)
        self.assertFalse(engine.release_slot(9))
        self.assertTrue(register(engine, STATUS) & RELEASE_REFUSED)
        engine.write_register(STATUS, RELEASE_REFUSED)
        self.assertFalse(register(engine, STATUS) & RELEASE_REFUSED)

        # disabled, keystream still pending
        engine.write_register(CONTROL, 0)
        self.assertFalse(engine.release_slot(9))

        # beat 1 is lost, beat 0 still in the return pipeline
        engine.keystream_written(9, range(4), 5)
        engine.return_beat(9, 0, 0, 20)
        engine.advance(24)
        self.assertFalse(engine.release_slot(9))

        engine.advance(25)
        self.assertTrue(register(engine, STATUS) & IDLE)
        engine.write_register(CONTROL, 1)
        self.assertFalse(engine.release_slot(9))
        engine.write_register(CONTROL, 0)
        engine.write_register(STATUS, RELEASE_REFUSED)
        self.assertEqual(engine.write_register(COMMAND, 2 | 9 << 8), OKAY)
        self.assertFalse(register(engine, STATUS) & RELEASE_REFUSED)
        self.assertEqual(register(engine, SLOTS_USED), 0)

    def test_refused_while_line_staged(self):
        engine = running_engine()
        engine.issue_read(0x40, 1, 9, 0)
        engine.keystream_written(9, range(4), 5)
        engine.write_beat(False, 0, 6, address=0x80, version=1)
        engine.write_register(CONTROL, 0)
        engine.advance(10)
        self.assertFalse(engine.release_slot(9))

        engine.write_beat(True, 0, 11)
        self.assertTrue(engine.release_slot(9))

    def test_free_slot_not_refused(self):
        engine = running_engine()
        engine.write_register(CONTROL, 0)
        self.assertTrue(engine.release_slot(50))
        self.assertFalse(register(engine, STATUS) & RELEASE_REFUSED)

# -----------------------------------------------------------------------------
# Reads and writes of one line (case c)
# -----------------------------------------------------------------------------

class OrderingTests(unittest.TestCase):

    def test_read_before_wq_done(self):
        engine = running_engine()
        write_line(engine, 0x80, 3, bytes(64), 0)
        early = engine.issue_read(0x80, 3, 0, 2)
        elsewhere = engine.issue_read(0x81, 3, 1, 2)
        self.assertTrue(early.undefined)
        self.assertFalse(elsewhere.undefined)

        engine.credit_return(5)
        line = engine.write_out(10)
        self.assertEqual(line.done_cycle, 11)
        self.assertTrue(engine.issue_read(0x80, 3, 2, 10).undefined)
        self.assertFalse(engine.issue_read(0x80, 3, 3, 11).undefined)

        engine.keystream_written(0, range(4), 20)
        self.assertTrue(engine.return_beat(0, 0, 0, 80).undefined)

    def test_write_with_read_outstanding(self):
        engine = running_engine()
        read = engine.issue_read(0x200, 4, 7, 0)
        engine.keystream_written(7, range(4), 20)
        engine.return_beat(7, 0, 0, 64)
        engine.return_beat(7, 1, 0, 65)
        write_line(engine, 0x200, 5, bytes(64), 69)
        self.assertFalse(read.undefined)

        late = engine.issue_read(0x300, 4, 8, 80)
        write_line(engine, 0x300, 5, bytes(64), 81)
        self.assertTrue(late.undefined)

# -----------------------------------------------------------------------------
# Keystream deadline (case d)
# -----------------------------------------------------------------------------

def reads_then_writes(limit, reads=5):
    units = RoundUnits()
    pending = list(range(reads))
    issued = {}
    for cycle in range(400):
        if pending and units.waiting_reads() <= limit:
            tag = ("read", pending.pop(0))
            issued[tag] = cycle
            units.add("read", tag, cycle)
        if cycle % 2:
            units.add("write", ("write", cycle), cycle)
        units.step(cycle)
    assert all(len(units.written[tag]) == 4 for tag in issued)
    return max(max(units.written[tag]) - cycle for tag, cycle in issued.items())


class DeadlineTests(unittest.TestCase):

    def test_worst_case(self):
        case = INTERFACE["deadline"]
        units = case["round_units"]
        allowed = case["waiting_reads"]
        self.assertEqual(max_waiting_reads(units), allowed)
        self.assertEqual(worst_case_completion(allowed, units), case["worst_case_allowed"])
        self.assertEqual(worst_case_completion(allowed + 1, units), case["worst_case_refused"])
        self.assertLessEqual(case["worst_case_allowed"], 64)
        self.assertGreater(case["worst_case_refused"], 64)

        engine = running_engine()
        engine.issue_read(0, 0, 0, 0, waiting_reads=allowed)
        with self.assertRaises(ProtocolError):
            engine.issue_read(1, 0, 1, 1, waiting_reads=allowed + 1)

    def test_reads_then_continuous_writes(self):
        limit = Engine().waiting_limit
        self.assertLessEqual(reads_then_writes(limit), 64)
        self.assertGreater(reads_then_writes(1000), 64)

# -----------------------------------------------------------------------------
# Credits and write out (case e)
# -----------------------------------------------------------------------------

class CreditTests(unittest.TestCase):

    def test_full_grant_then_overflow(self):
        engine = running_engine()
        for cycle in range(64):
            engine.credit_return(cycle)
        self.assertEqual(register(engine, CREDITS), 64)
        self.assertFalse(register(engine, STATUS) & CREDIT_OVERFLOW)

        engine.credit_return(64)
        self.assertEqual(register(engine, CREDITS), 64)
        self.assertTrue(register(engine, STATUS) & CREDIT_OVERFLOW)

        write_line(engine, 0x10, 1, bytes(64), 70)
        engine.write_out(72)
        self.assertEqual(register(engine, CREDITS), 63)
        self.assertTrue(register(engine, STATUS) & CREDIT_OVERFLOW)
        engine.write_register(STATUS, CREDIT_OVERFLOW)
        self.assertFalse(register(engine, STATUS) & CREDIT_OVERFLOW)

    def test_drain_order(self):
        engine = running_engine()
        lines = [bytes([n]) * 64 for n in range(3)]
        for index, line in enumerate(lines):
            write_line(engine, 0x100 + index, index, line, 2 * index)
        engine.credit_return(10)
        engine.credit_return(11)
        first = engine.drain(12)
        self.assertEqual([line.address for line in first], [0x100, 0x101])
        self.assertEqual(first[1].done_cycle, 15)
        with self.assertRaises(ProtocolError):
            engine.write_out(20)

        engine.credit_return(30)
        last = engine.drain(31)
        self.assertEqual(engine.done_order, [0, 1, 2])
        self.assertEqual(last[0].address, 0x102)
        self.assertEqual(last[0].done_cycle, 32)
        expected = [dimm_beat(beat, KEY, 2, 0x102, index)
                    for index, beat in enumerate(line_to_beats(lines[2]))]
        self.assertEqual(last[0].ciphertext, expected)

    def test_buffer_full(self):
        engine = running_engine()
        for index in range(BUFFER_LINES):
            write_line(engine, index, 0, bytes(64), 2 * index)
        self.assertFalse(engine.write_ready())
        with self.assertRaises(ProtocolError):
            engine.write_beat(False, 0, 200, address=99, version=0)

        engine.credit_return(200)
        engine.write_out(201)
        self.assertFalse(engine.write_ready())
        engine.advance(202)
        self.assertTrue(engine.write_ready())

# -----------------------------------------------------------------------------
# Key load, resets and registers
# -----------------------------------------------------------------------------

class ControlTests(unittest.TestCase):

    def test_key_load_rules(self):
        engine = running_engine()
        for offset, word in zip(KEY_OFFSETS, key_to_registers(OTHER_KEY)):
            engine.write_register(offset, word)

        self.assertFalse(engine.key_load())
        self.assertTrue(register(engine, STATUS) & KEY_LOAD_REFUSED)
        self.assertEqual(engine.round_keys, expand_key(KEY))
        engine.write_register(STATUS, KEY_LOAD_REFUSED)

        engine.issue_read(0x40, 1, 0, 0)
        engine.write_register(CONTROL, 0)
        self.assertFalse(engine.key_load())
        engine.keystream_written(0, range(4), 10)

        engine.write_register(CONTROL, 1)
        engine.write_beat(False, 0, 11, address=0x80, version=1)
        engine.write_register(CONTROL, 0)
        self.assertFalse(engine.key_load())
        engine.write_beat(True, 0, 12)

        self.assertTrue(engine.key_load())
        self.assertEqual(engine.round_keys, expand_key(OTHER_KEY))

    def test_earlier_reads_keep_old_key(self):
        engine = running_engine()
        engine.issue_read(0x40, 1, 0, 0)
        engine.keystream_written(0, range(4), 10)

        engine.write_register(CONTROL, 0)
        for offset, word in zip(KEY_OFFSETS, key_to_registers(OTHER_KEY)):
            engine.write_register(offset, word)
        self.assertTrue(engine.key_load())
        engine.write_register(CONTROL, 1)

        plaintext = 0xA5 << 200
        outcome = engine.return_beat(0, 0, dimm_beat(plaintext, KEY, 1, 0x40, 0), 70)
        self.assertEqual(outcome.data, plaintext)

    def test_core_reset(self):
        engine = running_engine()
        engine.issue_read(0x40, 1, 0, 0)
        write_line(engine, 0x80, 1, bytes(64), 1)
        engine.credit_return(3)
        engine.return_beat(1, 0, 0, 4)

        engine.core_reset(True, 10)
        status = register(engine, STATUS)
        self.assertTrue(status & CORE_RESET and status & KEY_LOST)
        self.assertFalse(status & KEY_VALID)
        engine.credit_return(11)
        self.assertIsNone(engine.return_beat(0, 0, 0, 12))
        self.assertEqual(engine.write_register(COMMAND, 1), OKAY)
        self.assertTrue(register(engine, STATUS) & KEY_LOAD_REFUSED)

        engine.core_reset(False, 30)
        for offset in (SLOTS_USED, CREDITS, ERROR_COUNT):
            self.assertEqual(register(engine, offset), 0)
        self.assertEqual(len(engine.buffer), 0)
        self.assertEqual(register(engine, CONTROL), 1)
        self.assertEqual(register(engine, KEY_OFFSETS[3]), key_to_registers(KEY)[3])
        self.assertFalse(engine.read_ready() or engine.write_ready())

        self.assertFalse(engine.key_load())
        engine.write_register(CONTROL, 0)
        self.assertTrue(engine.key_load())
        engine.write_register(CONTROL, 1)
        self.assertTrue(engine.read_ready())

    def test_cfg_reset(self):
        engine = running_engine()
        read = engine.issue_read(0x40, 1, 0, 0)
        engine.write_beat(False, 0, 1, address=0x80, version=1)
        self.assertFalse(engine.release_slot(0))

        engine.cfg_reset()
        self.assertEqual(register(engine, CONTROL), 0)
        self.assertEqual(register(engine, KEY_OFFSETS[0]), 0)
        status = register(engine, STATUS)
        self.assertTrue(status & KEY_VALID)
        self.assertFalse(status & RELEASE_REFUSED)
        self.assertFalse(engine.read_ready())

        engine.write_beat(True, 0, 2)
        self.assertFalse(engine.write_ready())
        engine.keystream_written(0, range(4), 20)
        plaintext = 0x5A
        outcome = engine.return_beat(0, 0, dimm_beat(plaintext, KEY, 1, 0x40, 0), 64)
        self.assertEqual((outcome.error, outcome.data), (False, plaintext))
        self.assertIs(engine.slots[0], read)

    def test_register_map(self):
        engine = Engine()
        self.assertEqual(register(engine, CAPABILITY), int(INTERFACE["capability"], 16))
        self.assertEqual(engine.read_register(0x02C), (0, SLVERR))
        self.assertEqual(engine.write_register(0x100, 1), SLVERR)
        self.assertEqual(engine.write_register(CAPABILITY, 0), OKAY)

        engine.write_register(KEY_OFFSETS[1], 0xAABBCCDD, strobe=0b0101)
        self.assertEqual(register(engine, KEY_OFFSETS[1]), 0x00BB00DD)
        engine.write_register(CONTROL, 1)
        self.assertEqual(register(engine, COMMAND), 0)
        self.assertFalse(engine.read_ready())


if __name__ == "__main__":
    unittest.main()
