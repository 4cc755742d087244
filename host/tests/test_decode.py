import csv
import os
import subprocess
import sys
import tempfile
import unittest

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(HOST)
sys.path.insert(0, HOST)

from rpdhost import AnswerTimeoutError, Device, NotAvailableError, TraceError, tracefile  # noqa: E402

SCRATCH = os.environ.get("RPD_HOST_SCRATCH", os.path.join(ROOT, "build", "host-unit"))

SAMPLES = 1
RECORDS = 2
NO_PORT = 0xFF

SAMPLE_COLUMNS = ["index", "time_ns", "i", "q"]
RECORD_COLUMNS = ["capture", "mode", "locked", "ptp_locked", "phase_error_ns", "ratio_offset", "ratio_ppm",
                  "level0", "level1", "level2", "level3"]
MODES = ["acquire", "track", "holdover", "recover"]

# default division of the SDRAM, SPLIT = 0x7800
RING_BASE = 30720 * 1024
MEMORY_BYTES = 1 << 25


def header_bytes(contents, length, address=0, split=30720, status=0, pointer=0, lost=0, port=NO_PORT,
                 version=1, magic=b"RPDTRACE", spare=bytes(27)):
    return (magic + version.to_bytes(2, "big") + contents.to_bytes(2, "big") + length.to_bytes(4, "big")
            + address.to_bytes(4, "big") + split.to_bytes(4, "big") + status.to_bytes(4, "big")
            + pointer.to_bytes(4, "big") + lost.to_bytes(4, "big") + bytes([port]) + spare)


def record_bytes(capture, mode, locked, ptp_locked, error, ratio, levels):
    bits = capture << 112 | mode << 110 | int(locked) << 109 | int(ptp_locked) << 108
    bits |= (error & 0xFFFFFF) << 84 | (ratio & 0xFFFFFFF) << 56
    for port, level in enumerate(levels):
        bits |= level << (14 * port)
    return bits.to_bytes(16, "big")


def sample_bytes(i, q):
    return (i & 0xFFFF).to_bytes(2, "big") + (q & 0xFFFF).to_bytes(2, "big")


def flag(text):
    if text.strip().lower() in ("1", "true"):
        return True
    if text.strip().lower() in ("0", "false"):
        return False
    raise ValueError(f"not a flag: {text!r}")


# registers of the interface reference
ID = 0x0000
IDENTITY = 0x52504431
TRACE_CONTROL = 0x0B00
TRACE_COMMAND = 0x0B04
TRACE_STATUS = 0x0B08
SPLIT = 0x0B0C
SAMPLE_POINTER = 0x0B10
RECORD_POINTER = 0x0B14
LOST_SAMPLES = 0x0B18
LOST_RECORDS = 0x0B1C
READ_ADDRESS = 0x0B20

READY, CAPTURE, WRAPPED = 1 << 0, 1 << 1, 1 << 4
RECORD_ENABLE, STOP = 1 << 0, 1 << 1
TRACE_RATE = 20e6


# bridge and trace unit at the byte level of the USB command protocol
class BridgeModel:
    def __init__(self):
        self.memory = bytearray(MEMORY_BYTES)
        self.registers = {ID: IDENTITY, TRACE_STATUS: READY, SPLIT: 30720}
        self.read_pointer = 0
        self.time = 0.0
        self.next_record = None
        self.capture = 0
        self.fail_after = None
        self.trace_bytes = 0
        self.stop_time = None
        self.stop_pointer = None
        self.silent_from_read = None
        self.silent = False
        self.trace_ends = []
        self.in_flight = []
        self.taken = 0
        self.pointer_reads = []
        self.ring_image = None
        self.commands = bytearray()
        self.answers = bytearray()
        self.log = []

    # ring controller

    def ring_start(self):
        return self.registers[SPLIT] * 1024

    def start_ring(self, pointer, capture, wrapped):
        self.registers[TRACE_CONTROL] = self.registers.get(TRACE_CONTROL, 0) | RECORD_ENABLE
        self.registers[RECORD_POINTER] = pointer
        self.capture = capture
        if wrapped:
            self.registers[TRACE_STATUS] |= WRAPPED
        self.next_record = self.time + 1e-3

    def advance(self, seconds):
        self.time += seconds
        if self.stop_time is not None and self.time >= self.stop_time:
            self.registers[TRACE_STATUS] &= ~CAPTURE
            self.registers[SAMPLE_POINTER] = self.stop_pointer
            self.stop_time = None
        while self.next_record is not None and self.time >= self.next_record:
            pointer = self.registers[RECORD_POINTER]
            self.memory[pointer:pointer + 16] = record_bytes(self.capture & 0xFFFF, 1, True, True, 0, 0, (0,) * 4)
            self.capture += 1
            pointer += 16
            if pointer == MEMORY_BYTES:
                pointer = self.ring_start()
                self.registers[TRACE_STATUS] |= WRAPPED
            self.registers[RECORD_POINTER] = pointer
            self.next_record += 1e-3

    # bridge

    def write(self, data):
        self.commands += data
        while self.commands:
            code = self.commands[0]
            size = {0x01: 7, 0x02: 3, 0x10: 1, 0x11: 5}.get(code, 1)
            if len(self.commands) < size:
                return
            command, self.commands = bytes(self.commands[:size]), self.commands[size:]
            self.execute(command)

    def execute(self, command):
        code = command[0]
        if self.silent:
            self.log.append(("unanswered", code))
            return
        if code == 0x01:
            address, value = int.from_bytes(command[1:3], "big"), int.from_bytes(command[3:7], "big")
            self.log.append(("write", address, value))
            self.register_write(address, value)
            self.answers += b"\x00"
        elif code == 0x02:
            address = int.from_bytes(command[1:3], "big")
            self.log.append(("read", address))
            if address == RECORD_POINTER:
                if not self.pointer_reads:
                    self.ring_image = bytes(self.memory[self.ring_start():])
                self.pointer_reads.append(self.registers[RECORD_POINTER])
            self.answers += b"\x00" + self.registers.get(address, 0).to_bytes(4, "big")
        elif code == 0x10:
            self.answers += b"\x00" + self.registers[TRACE_STATUS].to_bytes(4, "big")
        elif code == 0x11:
            count = int.from_bytes(command[1:5], "big") & ~3
            self.log.append(("trace", self.read_pointer, count))
            self.in_flight.append(1 + sum(end > self.taken for end in self.trace_ends))
            if len(self.trace_ends) + 1 == self.silent_from_read:
                self.answers += b"\x00" + bytes(count // 2)
                self.silent = True
                return
            if not self.registers[TRACE_STATUS] & READY:
                self.answers += b"\x02"
                return
            self.answers += b"\x00"
            final = 0x00
            for offset in range(0, count, 4096):
                size = min(4096, count - offset)
                self.advance(size / TRACE_RATE)
                if self.fail_after is not None and self.trace_bytes + size > self.fail_after:
                    self.registers[TRACE_STATUS] &= ~READY
                if self.registers[TRACE_STATUS] & READY:
                    start = self.read_pointer
                    chunk = bytes(self.memory[start:start + size])
                    chunk += bytes(self.memory[:size - len(chunk)])
                    self.trace_bytes += size
                else:
                    chunk, final = bytes(size), 0x02
                self.answers += chunk
                self.read_pointer = (self.read_pointer + size) % MEMORY_BYTES
            self.answers.append(final)
            self.trace_ends.append(self.taken + len(self.answers))
        else:
            self.answers += b"\x01"

    def register_write(self, address, value):
        if address == TRACE_COMMAND and value & STOP:
            if self.stop_pointer is None:
                self.registers[TRACE_STATUS] &= ~CAPTURE
            elif self.stop_time is None:
                self.stop_time = self.time + 50e-6
        elif address == READ_ADDRESS:
            self.registers[READ_ADDRESS] = value
            self.read_pointer = value & 0x1FFFFFC
        elif address == TRACE_CONTROL:
            if value & RECORD_ENABLE and not self.registers.get(TRACE_CONTROL, 0) & RECORD_ENABLE:
                self.start_ring(self.ring_start(), self.capture, False)
                self.registers[TRACE_STATUS] &= ~WRAPPED
            elif not value & RECORD_ENABLE:
                self.next_record = None
            self.registers[TRACE_CONTROL] = value
        elif address not in (TRACE_STATUS, SAMPLE_POINTER, RECORD_POINTER, LOST_SAMPLES):
            self.registers[address] = value

    # transport

    def read(self, count, timeout):
        if not self.answers:
            self.advance(timeout)
            return b""
        data, self.answers = bytes(self.answers[:count]), self.answers[count:]
        self.taken += len(data)
        return data

    def wait(self, seconds):
        self.advance(seconds)

    def close(self):
        pass


class TraceFileCase(unittest.TestCase):
    def setUp(self):
        os.makedirs(SCRATCH, exist_ok=True)
        self.folder = tempfile.TemporaryDirectory(dir=SCRATCH, prefix="decode-")
        self.addCleanup(self.folder.cleanup)

    def trace(self, data, name="readout.trace"):
        path = os.path.join(self.folder.name, name)
        with open(path, "wb") as trace_file:
            trace_file.write(data)
        return path

    def decode(self, data):
        path = self.trace(data)
        csv_path = os.path.join(self.folder.name, "readout.csv")
        header, count = tracefile.decode(path, csv_path)
        with open(csv_path, newline="") as csv_file:
            rows = list(csv.reader(csv_file))
        return header, count, rows

    def decode_records(self, body, **header):
        _, count, rows = self.decode(header_bytes(RECORDS, len(body), **header) + body)
        self.assertEqual(rows[0], RECORD_COLUMNS)
        self.assertEqual(count, len(body) // 16)
        self.assertEqual(len(rows), 1 + len(body) // 16)
        return [dict(zip(rows[0], row)) for row in rows[1:]]

    def decode_samples(self, body, **header):
        _, count, rows = self.decode(header_bytes(SAMPLES, len(body), port=header.pop("port", 0), **header)
                                     + body)
        self.assertEqual(rows[0], SAMPLE_COLUMNS)
        self.assertEqual(count, len(body) // 4)
        self.assertEqual(len(rows), 1 + len(body) // 4)
        return [[int(value) for value in row] for row in rows[1:]]

    def assertRecord(self, row, capture, mode, locked, ptp_locked, error_ns, ratio, levels):
        self.assertEqual(int(row["capture"]), capture)
        self.assertEqual(row["mode"], mode)
        self.assertIs(flag(row["locked"]), locked)
        self.assertIs(flag(row["ptp_locked"]), ptp_locked)
        self.assertAlmostEqual(float(row["phase_error_ns"]), error_ns, places=4)
        self.assertEqual(int(row["ratio_offset"]), ratio)
        self.assertAlmostEqual(float(row["ratio_ppm"]), ratio * 1e6 / 2 ** 38, places=5)
        self.assertEqual([int(row[f"level{port}"]) for port in range(4)], list(levels))

    def assertRefused(self, data):
        path = self.trace(data)
        csv_path = os.path.join(self.folder.name, "refused.csv")
        with self.assertRaises(TraceError):
            tracefile.decode(path, csv_path)
        self.assertFalse(os.path.exists(csv_path))


class RecordTests(TraceFileCase):
    def test_record_typed_bytes(self):
        # worked by hand from the record bit table
        body = bytes.fromhex("1234afff fff00000 01001000 30008001"
                             "ffffd800 0007ffff ffffffff ffffffff"
                             "000037ff fff80000 00680000 005c3fff")
        rows = self.decode_records(body)

        self.assertRecord(rows[0], 0x1234, "holdover", True, False, -0.0625, 1, (1, 2, 3, 4))
        self.assertRecord(rows[1], 65535, "recover", False, True, -524288.0, 2 ** 27 - 1, (16383,) * 4)
        self.assertRecord(rows[2], 0, "acquire", True, True, 524287.9375, -2 ** 27, (16383, 368, 0, 6656))

    def test_ratio_extremes_in_ppm(self):
        body = record_bytes(1, 1, True, True, 0, 2 ** 27 - 1, (0,) * 4)
        body += record_bytes(2, 1, True, True, 0, -2 ** 27, (0,) * 4)
        body += record_bytes(3, 1, True, True, 0, 274878, (0,) * 4)
        rows = self.decode_records(body)

        self.assertAlmostEqual(float(rows[0]["ratio_ppm"]), 488.28125, places=5)
        self.assertAlmostEqual(float(rows[1]["ratio_ppm"]), -488.28125, places=6)
        self.assertAlmostEqual(float(rows[2]["ratio_ppm"]), 1.0, places=5)

    def test_every_mode_and_flag(self):
        cases = [(capture, mode, bool(capture & 1), bool(capture & 2))
                 for capture, mode in enumerate([0, 1, 2, 3, 3, 2, 1, 0])]
        body = b"".join(record_bytes(capture, mode, locked, ptp, 0, 0, (0,) * 4)
                        for capture, mode, locked, ptp in cases)
        rows = self.decode_records(body)

        for row, (capture, mode, locked, ptp) in zip(rows, cases):
            self.assertRecord(row, capture, MODES[mode], locked, ptp, 0.0, 0, (0,) * 4)

    def test_error_steps_of_one_sixteenth_ns(self):
        errors = [-2 ** 23, -2 ** 23 + 1, -16, -1, 0, 1, 16, 1600, 2 ** 23 - 1]
        body = b"".join(record_bytes(index, 1, True, True, error, 0, (0,) * 4)
                        for index, error in enumerate(errors))
        rows = self.decode_records(body)

        self.assertEqual([float(row["phase_error_ns"]) for row in rows],
                         [-524288.0, -524287.9375, -1.0, -0.0625, 0.0, 0.0625, 1.0, 100.0, 524287.9375])

    def test_each_level_in_its_own_bits(self):
        body = b""
        for port in range(4):
            levels = [0] * 4
            levels[port] = 0x3FFF
            body += record_bytes(port, 0, False, False, 0, 0, levels)
            levels[port] = 1
            body += record_bytes(port, 0, False, False, -1, -1, levels)
        rows = self.decode_records(body)

        for port in range(4):
            for row, value in ((rows[2 * port], 0x3FFF), (rows[2 * port + 1], 1)):
                self.assertEqual([int(row[f"level{other}"]) for other in range(4)],
                                 [value if other == port else 0 for other in range(4)])
        self.assertEqual(int(rows[1]["ratio_offset"]), -1)
        self.assertEqual(float(rows[1]["phase_error_ns"]), -0.0625)

    def test_header_fields(self):
        body = record_bytes(7, 1, True, True, 5, -5, (1, 2, 3, 4)) * 3
        data = header_bytes(RECORDS, len(body), address=RING_BASE + 0x40, split=30720, status=0x31,
                            pointer=RING_BASE + 0x70, lost=0x01020304) + body
        header, read_body = tracefile.read_trace(self.trace(data))

        self.assertEqual((header.contents, header.length, header.address, header.split, header.status,
                          header.pointer, header.lost, header.port, header.version),
                         (RECORDS, 48, RING_BASE + 0x40, 30720, 0x31, RING_BASE + 0x70, 0x01020304, NO_PORT, 1))
        self.assertEqual(read_body, body)

    def test_written_header_layout(self):
        body = sample_bytes(-2, 3) * 5
        path = os.path.join(self.folder.name, "written.trace")
        header = tracefile.Header(contents=SAMPLES, length=0, address=0, split=0x7800, status=0x05,
                                  pointer=0x14, lost=0xA0B0C0D0, port=2)
        tracefile.write_trace(path, header, body)
        with open(path, "rb") as trace_file:
            data = trace_file.read()

        self.assertEqual(data, header_bytes(SAMPLES, 20, address=0, split=0x7800, status=0x05, pointer=0x14,
                                            lost=0xA0B0C0D0, port=2) + body)


class SampleTests(TraceFileCase):
    def test_sample_typed_bytes(self):
        body = bytes.fromhex("80007fff 7fff8000 ffff0001 1234fedc 00000000")
        rows = self.decode_samples(body)

        self.assertEqual(rows, [[0, 0, -32768, 32767], [1, 40, 32767, -32768], [2, 80, -1, 1],
                                [3, 120, 4660, -292], [4, 160, 0, 0]])

    def test_time_column_of_a_long_capture(self):
        values = [(index * 37 % 65536 - 32768, 32767 - index * 91 % 65536) for index in range(3000)]
        rows = self.decode_samples(b"".join(sample_bytes(i, q) for i, q in values), port=3, pointer=12000)

        self.assertEqual(rows[-1][:2], [2999, 2999 * 40])
        for index, (row, (i, q)) in enumerate(zip(rows, values)):
            self.assertEqual(row, [index, index * 40, i, q])

    def test_empty_readout(self):
        header, count, rows = self.decode(header_bytes(SAMPLES, 0, port=1))

        self.assertEqual(count, 0)
        self.assertEqual(rows, [SAMPLE_COLUMNS])
        self.assertEqual(header.port, 1)


class RingReadoutTests(TraceFileCase):
    def ring_image(self, split, written):
        slots = (MEMORY_BYTES - split * 1024) // 16
        memory = [None] * slots
        for capture in range(written):
            memory[capture % slots] = record_bytes(capture & 0xFFFF, 1, True, True, capture % 977 - 488,
                                                   capture * 1013 % 4096 - 2048, (capture % 6657, 0, 1, 2))
        return memory

    def test_start_mid_ring(self):
        split = 32767
        memory = self.ring_image(split, 40)
        start, end = 12, 40
        body = b"".join(memory[start:end])
        rows = self.decode_records(body, address=split * 1024 + start * 16, split=split,
                                   pointer=split * 1024 + end * 16)

        self.assertEqual([int(row["capture"]) for row in rows], list(range(start, end)))
        self.assertEqual(int(rows[0]["level0"]), 12)
        self.assertEqual(float(rows[0]["phase_error_ns"]), (12 - 488) / 16)

    def test_wrapped_ring_read_in_two_parts(self):
        # one page of 64 records, written 74 times, so slots 0 to 9 hold the newest
        split = 32767
        memory = self.ring_image(split, 74)
        body = b"".join(memory[10:]) + b"".join(memory[:10])
        rows = self.decode_records(body, address=split * 1024 + 10 * 16, split=split, status=0x31,
                                   pointer=split * 1024 + 10 * 16)

        self.assertEqual([int(row["capture"]) for row in rows], list(range(10, 74)))
        self.assertEqual([int(row["ratio_offset"]) for row in rows],
                         [capture * 1013 % 4096 - 2048 for capture in range(10, 74)])
        self.assertEqual(tracefile.capture_gaps(tracefile.records(body)), [])

    def test_capture_number_wraps(self):
        captures = [65533, 65534, 65535, 0, 1, 2]
        body = b"".join(record_bytes(capture, 1, True, True, 0, 0, (0,) * 4) for capture in captures)
        rows = self.decode_records(body, address=RING_BASE + 0x1000)

        self.assertEqual([int(row["capture"]) for row in rows], captures)
        self.assertEqual(tracefile.capture_gaps(tracefile.records(body)), [])

    def test_lost_record_is_a_gap(self):
        captures = [65534, 65535, 1, 2]
        body = b"".join(record_bytes(capture, 1, True, True, 0, 0, (0,) * 4) for capture in captures)
        gaps = tracefile.capture_gaps(tracefile.records(body))

        self.assertEqual(len(gaps), 1)
        for value in (2, 65535, 1):
            self.assertIn(value, gaps[0])

    def test_readout_ends_mid_record(self):
        body = record_bytes(1, 1, True, True, 0, 0, (0,) * 4) * 3
        self.assertRefused(header_bytes(RECORDS, 40, address=RING_BASE) + body[:40])

    def test_readout_ends_mid_sample(self):
        body = sample_bytes(1, -1) * 3
        self.assertRefused(header_bytes(SAMPLES, 10, port=0) + body[:10])


class BadFileTests(TraceFileCase):
    body = record_bytes(3, 1, True, True, 0, 0, (0,) * 4) * 2

    def test_good_file_as_control(self):
        rows = self.decode_records(self.body)
        self.assertEqual(len(rows), 2)

    def test_wrong_magic(self):
        self.assertRefused(header_bytes(RECORDS, 32, magic=b"RPDTRACF") + self.body)

    def test_wrong_version(self):
        self.assertRefused(header_bytes(RECORDS, 32, version=2) + self.body)

    def test_unknown_contents(self):
        for contents in (0, 3):
            with self.subTest(contents=contents):
                self.assertRefused(header_bytes(contents, 32) + self.body)

    def test_reserved_bytes_set(self):
        self.assertRefused(header_bytes(RECORDS, 32, spare=bytes(26) + b"\x01") + self.body)

    def test_file_shorter_than_header(self):
        self.assertRefused(header_bytes(RECORDS, 32)[:63])

    def test_short_read_against_header(self):
        # a readout cut off after the header was written
        self.assertRefused(header_bytes(RECORDS, 48) + self.body)

    def test_data_beyond_header_count(self):
        self.assertRefused(header_bytes(RECORDS, 16) + self.body)

    def test_kept_part_of_a_failed_readout(self):
        # header counts only the good trace reads, so the shorter file is valid
        rows = self.decode_records(self.body[:16], status=0x01)
        self.assertEqual(len(rows), 1)
        self.assertRecord(rows[0], 3, "track", True, True, 0.0, 0, (0,) * 4)


class ReadoutTests(TraceFileCase):
    def readout(self, model, contents):
        device = Device.open(model)
        path = os.path.join(self.folder.name, f"{contents}.trace")
        getattr(device, f"readout_{contents}")(path)
        return tracefile.read_trace(path)

    def test_sample_area_after_a_stop(self):
        model = BridgeModel()
        body = b"".join(sample_bytes(index - 500, 32767 - index) for index in range(1000))
        model.memory[:4000] = body
        model.registers.update({TRACE_STATUS: READY | CAPTURE, SAMPLE_POINTER: 4000, LOST_SAMPLES: 7,
                                TRACE_CONTROL: 2 << 4})
        header, data = self.readout(model, "samples")

        stop = model.log.index(("write", TRACE_COMMAND, STOP))
        first_read = next(index for index, entry in enumerate(model.log) if entry[0] == "trace")
        self.assertLess(stop, first_read)
        self.assertEqual(data, body)
        self.assertEqual((header.contents, header.length, header.address, header.split, header.pointer,
                          header.lost, header.port), (SAMPLES, 4000, 0, 30720, 4000, 7, 2))

    def test_sample_area_waits_for_the_stop(self):
        # the last samples reach the SDRAM in shorter bursts after the STOP
        model = BridgeModel()
        body = b"".join(sample_bytes(index, -index) for index in range(1100))
        model.memory[:4400] = body
        model.registers.update({TRACE_STATUS: READY | CAPTURE, SAMPLE_POINTER: 4096, TRACE_CONTROL: 1 << 4})
        model.stop_pointer = 4400
        header, data = self.readout(model, "samples")

        self.assertEqual(header.pointer, 4400)
        self.assertEqual(data, body)

    def test_record_ring_before_it_wraps(self):
        model = BridgeModel()
        for slot in range(500):
            model.memory[RING_BASE + 16 * slot:RING_BASE + 16 * slot + 16] = record_bytes(slot, 1, True, True,
                                                                                      slot, -slot, (0,) * 4)
        model.start_ring(RING_BASE + 16 * 500, 500, wrapped=False)
        header, data = self.readout(model, "records")

        pointer = model.pointer_reads[0]
        self.assertEqual((header.contents, header.address, header.pointer, header.port),
                         (RECORDS, RING_BASE, pointer, NO_PORT))
        self.assertEqual(data, model.ring_image[:pointer - RING_BASE])
        self.assertEqual([record.capture for record in tracefile.records(data)][:500], list(range(500)))

    def wrapped_readout(self, slot):
        # the default ring of 2 MB, written once over and then up to the slot
        slots = (MEMORY_BYTES - RING_BASE) // 16
        model = BridgeModel()
        for index in range(slots):
            capture = index + slots if index < slot else index
            model.memory[RING_BASE + 16 * index:RING_BASE + 16 * index + 16] = record_bytes(
                capture & 0xFFFF, 1, True, True, 0, 0, (index & 0x3FFF, 0, 0, 0))
        # the ring starts once the session is open, so that its drain writes no record
        device = Device.open(model)
        model.start_ring(RING_BASE + 16 * slot, slots + slot, wrapped=True)
        model.registers[LOST_RECORDS] = 3
        path = os.path.join(self.folder.name, "records.trace")
        device.readout_records(path)
        header, data = tracefile.read_trace(path)
        return model, model.ring_image, header, data

    def test_wrapped_ring_from_mid_ring(self):
        slots = (MEMORY_BYTES - RING_BASE) // 16
        model, image, header, data = self.wrapped_readout(1000)
        pointer = model.pointer_reads[0]
        slot = (pointer - RING_BASE) // 16
        start = slot + 1

        self.assertEqual((header.contents, header.address, header.length, header.split, header.pointer,
                          header.lost, header.port),
                         (RECORDS, RING_BASE + 16 * start, 16 * (slots - 1), 30720, pointer, 3, NO_PORT))
        self.assertTrue(header.status & WRAPPED)
        self.assertEqual(data, image[16 * start:] + image[:16 * slot])
        self.assertEqual(tracefile.capture_gaps(tracefile.records(data)), [])

        # two parts, because the readout pointer wraps to 0 and not to the ring
        reads = [entry[1:] for entry in model.log if entry[0] == "trace"]
        self.assertTrue(all(count <= 65536 for _, count in reads))
        self.assertEqual(max(model.in_flight), 2)
        covered = []
        for address, count in reads:
            if covered and covered[-1][1] == address:
                covered[-1][1] += count
            else:
                covered.append([address, address + count])
        self.assertEqual(covered, [[RING_BASE + 16 * start, MEMORY_BYTES], [RING_BASE, pointer]])

    def test_wrapped_ring_start_past_the_ring_end(self):
        # the next slot is the last of the ring, so the read starts at the ring's first slot
        slots = (MEMORY_BYTES - RING_BASE) // 16
        model, image, header, data = self.wrapped_readout(slots - 1)
        pointer = model.pointer_reads[0]
        slot = (pointer - RING_BASE) // 16
        start = slot + 1 - slots

        self.assertEqual(header.address, RING_BASE + 16 * start)
        self.assertEqual(data, image[16 * start:16 * slot])
        self.assertEqual(tracefile.capture_gaps(tracefile.records(data)), [])

    def failed_readout(self):
        model = BridgeModel()
        model.memory[:400000] = bytes(range(256)) * 1562 + bytes(128)
        model.registers.update({SAMPLE_POINTER: 400000, TRACE_CONTROL: 1 << 4})
        model.fail_after = 100000
        device = Device.open(model)
        path = os.path.join(self.folder.name, "failed.trace")
        return device, path

    def test_unavailable_trace_unit_ends_the_readout(self):
        device, path = self.failed_readout()
        with self.assertRaises(NotAvailableError):
            device.readout_samples(path)

    def test_failed_readout_keeps_its_good_reads(self):
        # host software guide, Trace capture and readout
        device, path = self.failed_readout()
        with self.assertRaises(NotAvailableError):
            device.readout_samples(path)
        header, data = tracefile.read_trace(path)

        self.assertEqual(header.length, 65536)
        self.assertEqual(data, bytes(range(256)) * 256)

    def test_failed_readout_leaves_a_valid_shorter_file(self):
        # specification, Host software, Operations
        device, path = self.failed_readout()
        with self.assertRaises(NotAvailableError):
            device.readout_samples(path)
        header, count = tracefile.decode(path, os.path.join(self.folder.name, "failed.csv"))

        self.assertEqual((header.contents, header.length, header.pointer), (SAMPLES, 65536, 400000))
        self.assertEqual(count, 65536 // 4)

    def test_answer_lost_mid_read(self):
        # host software guide: a trace read is never sent again, and the good reads are kept
        device, path = self.failed_readout()
        device.bridge.transport.fail_after = None
        device.bridge.transport.silent_from_read = 3
        with self.assertRaises(AnswerTimeoutError):
            device.readout_samples(path)
        header, data = tracefile.read_trace(path)

        self.assertEqual(header.length, 131072)
        self.assertEqual(data, bytes(range(256)) * 512)
        # the cut read and at most one behind it, none sent again
        log = device.bridge.transport.log
        sent = [entry for entry in log if entry[0] == "trace" or entry == ("unanswered", 0x11)]
        self.assertLessEqual(len(sent), 4)

    def test_trace_unit_not_ready(self):
        model = BridgeModel()
        model.registers.update({TRACE_STATUS: 0, SAMPLE_POINTER: 4000})
        with self.assertRaises(NotAvailableError):
            self.readout(model, "samples")


class CommandLineTests(TraceFileCase):
    def run_tool(self, *arguments):
        return subprocess.run([sys.executable, os.path.join(HOST, "rpdctl"), *arguments], capture_output=True,
                              text=True, timeout=60)

    def test_decode_needs_no_transport(self):
        body = record_bytes(9, 2, False, True, -32, 274878, (10, 20, 30, 40))
        path = self.trace(header_bytes(RECORDS, 16) + body)
        csv_path = os.path.join(self.folder.name, "tool.csv")
        result = self.run_tool("decode", path, csv_path)

        self.assertEqual(result.returncode, 0, result.stderr)
        with open(csv_path, newline="") as csv_file:
            rows = list(csv.DictReader(csv_file))
        self.assertEqual(len(rows), 1)
        self.assertRecord(rows[0], 9, "holdover", False, True, -2.0, 274878, (10, 20, 30, 40))

    def test_decode_of_a_bad_file_exits_with_a_message(self):
        path = self.trace(header_bytes(RECORDS, 32, version=3) + record_bytes(0, 0, False, False, 0, 0, (0,) * 4))
        result = self.run_tool("decode", path, os.path.join(self.folder.name, "tool.csv"))

        self.assertEqual(result.returncode, 1)
        self.assertIn(path, result.stderr)
        self.assertNotIn("Traceback", result.stderr)


if __name__ == "__main__":
    unittest.main()
