import contextlib
import heapq
import io
import itertools
import os
import shutil
import socket
import struct
import sys
import tempfile
import threading
import unittest
from collections import deque

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(HOST)
sys.path.insert(0, HOST)

from rpdhost import AccessError, Device, HostError, NotAvailableError, RefusedError, tracefile  # noqa: E402
from rpdhost import cli  # noqa: E402
from rpdhost.transport_sim import SimTransport  # noqa: E402

SCRATCH = os.environ.get("RPD_HOST_SCRATCH", os.path.join(ROOT, "build", "host-unit"))

USB_CYCLE = 1 / 60e6
FLUSH = 65536 * USB_CYCLE
TRACE_RATE = 20e6
SDRAM_INIT = 200e-6
MEMORY_BYTES = 1 << 25
CPU_WORDS = 8192
IDENTITY = 0x52504431

# register addresses typed from the interface reference
ID, CONTROL, STATUS, SOFT_RESET = 0x0000, 0x0004, 0x0008, 0x000C
TOD_SEC_HI, TOD_SEC_LO, TOD_NS, TOD_CTRL = 0x0100, 0x0104, 0x0108, 0x010C
RATE_ADJ, STEP_SEC, STEP_NS = 0x0110, 0x0114, 0x0118
LATENCY_NS, CAL_NS, KP, KI, STEP_LIMIT, EARLY_LIMIT = 0x0200, 0x0204, 0x0208, 0x020C, 0x0210, 0x0214
RATIO_LO, RATIO_HI, ERROR_LO, ERROR_HI = 0x0218, 0x021C, 0x0220, 0x0224
DELAY_TRIM = 0x0420
PTP_RELEASE, PTP_DATA = 0x0914, 0x0940
TX_LENGTH, TX_START, MDIO_COMMAND = 0x0A04, 0x0A08, 0x0A20
TRACE_CONTROL, TRACE_COMMAND, TRACE_STATUS, SPLIT = 0x0B00, 0x0B04, 0x0B08, 0x0B0C
SAMPLE_POINTER, RECORD_POINTER, LOST_SAMPLES, LOST_RECORDS, READ_ADDRESS = 0x0B10, 0x0B14, 0x0B18, 0x0B1C, 0x0B20
CPU_CONTROL, CPU_STATUS, MEM_ADDR, MEM_DATA = 0x0C00, 0x0C04, 0x0C0C, 0x0C10

FIRMWARE_OWNED = {CONTROL, TOD_CTRL, RATE_ADJ}
HOLD = 1
SET, SNAPSHOT, STEP = 1 << 0, 1 << 1, 1 << 2
READY, CAPTURE, WRAPPED = 1 << 0, 1 << 1, 1 << 4
START, STOP = 1 << 0, 1 << 1
USB_RESET = 1 << 4
SDRAM_RESET = 1 << 3

RESETS = {ID: IDENTITY, CONTROL: 0, TOD_SEC_HI: 0, TOD_SEC_LO: 0, TOD_NS: 0, RATE_ADJ: 0, STEP_SEC: 0, STEP_NS: 0,
          LATENCY_NS: 4000, CAL_NS: 0xFFFFFFF0, KP: 2684, KI: 10737, STEP_LIMIT: 13744, EARLY_LIMIT: 12500,
          RATIO_LO: 0, RATIO_HI: 0x40, TRACE_CONTROL: 0, TRACE_STATUS: READY, SPLIT: 0x7800, SAMPLE_POINTER: 0,
          RECORD_POINTER: 0x7800 * 1024, LOST_SAMPLES: 0, LOST_RECORDS: 0, READ_ADDRESS: 0, CPU_CONTROL: 0,
          CPU_STATUS: 1, MEM_ADDR: 0}
READ_ONLY = {ID, STATUS, RATIO_LO, RATIO_HI, ERROR_LO, ERROR_HI, TRACE_STATUS, SAMPLE_POINTER, RECORD_POINTER,
             LOST_SAMPLES, CPU_STATUS}


class Answer:
    def __init__(self, data):
        self.data = bytes(data)


class TraceRead:
    def __init__(self, count, epoch):
        self.count = count
        self.epoch = epoch
        self.done = 0
        self.pointer = None
        self.cancelled = False
        self.failed = False


class Chunk:
    def __init__(self, emitted, visible, data):
        self.emitted = emitted
        self.visible = visible
        self.data = bytearray(data)
        self.size = len(data)


# bridge chip, bridge, register bus and trace unit, timed at the byte level of the USB command protocol
class Link:
    def __init__(self, latency=0.0, bridge_ready=-1.0, chunk=4096):
        self.now = 0.0
        self.latency = latency
        self.chunk = chunk
        self.flush_until = bridge_ready + FLUSH
        self.events = []
        self.order = itertools.count()
        self.pending = bytearray()
        self.answers = deque()
        self.streaming = None
        self.outgoing = deque()
        self.registers = dict(RESETS)
        self.memory = bytearray(MEMORY_BYTES)
        self.cpu_memory = [0] * CPU_WORDS
        self.read_pointer = 0
        self.ready_from = 0.0
        self.sdram_epoch = 0
        self.pointer_lead = 0
        self.host_time = [0, 0, 0]
        self.host_step = [0, 0]
        self.clock_offset = 1_700_000_000 * 10 ** 9
        self.clock_moves = []
        self.bus = []
        self.sent = []
        self.dropped = []
        self.resets = []
        self.hooks = []
        self.capture_end = None
        self.trace_reads = 0
        self.cut = None

    # time

    def at(self, time, action):
        heapq.heappush(self.events, (time, next(self.order), action))

    def advance(self, time):
        while self.events and self.events[0][0] <= time:
            event_time, _, action = heapq.heappop(self.events)
            self.now = max(self.now, event_time)
            action()
        self.now = max(self.now, time)

    def running_ns(self):
        return self.clock_offset + round(self.now * 1e9)

    def ready(self):
        return self.now >= self.ready_from

    # hooks on bus accesses, each fired once

    def after(self, match, action):
        self.hooks.append([match, action])

    def fire(self, entry):
        for hook in list(self.hooks):
            if hook[0](entry):
                self.hooks.remove(hook)
                hook[1]()

    # register bus

    def bus_read(self, address):
        value = self.registers.get(address, 0)
        held = self.registers[CPU_CONTROL] & HOLD
        if address == MEM_DATA:
            value = 0
            if held:
                value = self.cpu_memory[self.registers[MEM_ADDR] // 4]
                self.registers[MEM_ADDR] = (self.registers[MEM_ADDR] + 4) & 0x7FFC
        elif address == TOD_SEC_HI:
            seconds, nanoseconds = divmod(self.running_ns(), 10 ** 9)
            self.host_time = [seconds >> 32 & 0xFFFF, seconds & 0xFFFFFFFF, nanoseconds]
            value = self.host_time[0]
        elif address == TOD_SEC_LO:
            value = self.host_time[1]
        elif address == TOD_NS:
            value = self.host_time[2]
        elif address == STATUS:
            value = self.registers.get(STATUS, 1)
        elif address == CPU_STATUS:
            value = 0 if held else 1
        elif address == TRACE_STATUS:
            value = self.registers[TRACE_STATUS] & ~READY | (READY if self.ready() else 0)
        self.bus.append((self.now, "read", address, value))
        return value

    def bus_write(self, address, value):
        held = self.registers[CPU_CONTROL] & HOLD
        if address in FIRMWARE_OWNED and not held:
            self.bus.append((self.now, "refused", address, value))
            return 0x03
        self.bus.append((self.now, "write", address, value))
        if address == CPU_CONTROL:
            self.registers[CPU_CONTROL] = value & HOLD
        elif address == MEM_ADDR:
            self.registers[MEM_ADDR] = value & 0x7FFC
        elif address == MEM_DATA:
            if held:
                self.cpu_memory[self.registers[MEM_ADDR] // 4] = value
                self.registers[MEM_ADDR] = (self.registers[MEM_ADDR] + 4) & 0x7FFC
        elif address in (TOD_SEC_HI, TOD_SEC_LO, TOD_NS):
            self.host_time[(address - TOD_SEC_HI) // 4] = value
        elif address in (STEP_SEC, STEP_NS):
            self.host_step[(address - STEP_SEC) // 4] = value
        elif address == TOD_CTRL:
            self.tod_control(value)
        elif address == SOFT_RESET:
            for bit, domain in enumerate(("rx", "res", "tx", "sdram")):
                if value >> bit & 1:
                    self.resets.append((self.now, domain))
            if value & SDRAM_RESET:
                self.sdram_reset()
        elif address == TRACE_COMMAND:
            self.trace_command(value)
        elif address == READ_ADDRESS:
            self.registers[READ_ADDRESS] = value & 0x1FFFFFC
            self.read_pointer = value & 0x1FFFFFC
        elif address not in READ_ONLY:
            self.registers[address] = value
        return 0x00

    def tod_control(self, value):
        high, low, nanoseconds = self.host_time
        if value & SET:
            self.clock_offset = ((high << 32 | low) * 10 ** 9 + nanoseconds) - round(self.now * 1e9)
            self.clock_moves.append((self.now, "set"))
        elif value & STEP:
            seconds = self.host_step[0] - (1 << 32 if self.host_step[0] >> 31 else 0)
            nanoseconds = self.host_step[1] - (1 << 32 if self.host_step[1] >> 31 else 0)
            self.clock_offset += seconds * 10 ** 9 + nanoseconds
            self.clock_moves.append((self.now, "step"))
        if value & SNAPSHOT:
            seconds, nanoseconds = divmod(self.running_ns(), 10 ** 9)
            self.host_time = [seconds >> 32 & 0xFFFF, seconds & 0xFFFFFFFF, nanoseconds]

    def trace_command(self, value):
        if not self.ready():
            return
        status = self.registers[TRACE_STATUS]
        if value & START:
            self.registers[TRACE_STATUS] = status | CAPTURE
            self.registers[SAMPLE_POINTER] = 0
        elif value & STOP and status & CAPTURE and self.capture_end is None:
            self.capture_end = self.now + 20e-6
            self.at(self.capture_end, self.end_capture)

    def end_capture(self):
        self.registers[TRACE_STATUS] &= ~CAPTURE
        self.capture_end = None

    # resets

    def sdram_reset(self):
        self.sdram_epoch += 1
        self.ready_from = self.now + SDRAM_INIT
        self.read_pointer = 0
        self.memory = bytearray(MEMORY_BYTES)
        self.registers[LOST_SAMPLES] = 0

    def usb_reset(self, lost=None):
        """A reset of the usb_clk side alone. The last lost answers that the host has not taken are
        lost with it, or every answer still in the answer FIFO when lost is None."""
        self.resets.append((self.now, "usb"))
        queued = list(self.answers)
        self.answers.clear()
        if lost is not None:
            kept = max(0, len(queued) - lost)
            lost -= len(queued) - kept
            for answer in queued[:kept]:
                if isinstance(answer, Answer):
                    self.emit(answer.data)
            while lost > 0 and self.outgoing and len(self.outgoing[-1].data) == self.outgoing[-1].size:
                self.outgoing.pop()
                lost -= 1
        if self.streaming is not None:
            read = self.streaming
            read.cancelled = True
            self.read_pointer = (read.pointer + self.pointer_lead) % MEMORY_BYTES
            self.streaming = None
        if self.pending:
            self.dropped.append((self.now, bytes(self.pending)))
            self.pending.clear()
        self.flush_until = self.now + FLUSH

    def sys_reset(self):
        self.resets.append((self.now, "sys"))
        self.registers = dict(RESETS)
        self.host_time = [0, 0, 0]
        self.host_step = [0, 0]
        self.sdram_reset()
        self.usb_reset()

    # bridge

    def emit(self, data):
        self.outgoing.append(Chunk(self.now, self.now + self.latency, data))

    def pump(self):
        while self.answers and self.streaming is None:
            answer = self.answers.popleft()
            if isinstance(answer, Answer):
                self.emit(answer.data)
            else:
                self.streaming = answer
                self.start_trace(answer)

    def start_trace(self, read):
        if read.cancelled:
            return
        if not self.ready() and read.epoch == self.sdram_epoch:
            self.at(self.ready_from, lambda: self.start_trace(read))
            return
        read.pointer = self.read_pointer
        read.epoch = self.sdram_epoch
        if self.cut and self.cut[0] == read.number and self.cut[1] == 0:
            action, self.cut = self.cut[2], None
            action()
            if read.cancelled:
                return
        self.emit(b"\x00")
        self.next_chunk(read)

    def next_chunk(self, read):
        size = min(self.chunk, read.count - read.done)
        self.at(self.now + size / TRACE_RATE, lambda: self.stream(read, size))

    def stream(self, read, size):
        if read.cancelled:
            return
        if self.ready() and read.epoch == self.sdram_epoch and not read.failed:
            start = read.pointer
            data = bytes(self.memory[start:start + size])
            data += bytes(self.memory[:size - len(data)])
        else:
            data, read.failed = bytes(size), True
        read.pointer = (read.pointer + size) % MEMORY_BYTES
        self.read_pointer = read.pointer
        read.done += size
        self.emit(data)
        if self.cut and self.cut[0] == read.number and read.done >= self.cut[1]:
            action, self.cut = self.cut[2], None
            action()
            if read.cancelled:
                return
        if read.done < read.count:
            self.next_chunk(read)
            return
        self.emit(b"\x02" if read.failed else b"\x00")
        self.streaming = None
        self.pump()

    def execute(self, command):
        logged = len(self.bus)
        self.carry_out(command)
        for entry in self.bus[logged:]:
            self.fire(entry)

    def carry_out(self, command):
        code = command[0]
        if code == 0x01:
            address, value = int.from_bytes(command[1:3], "big"), int.from_bytes(command[3:7], "big")
            status = self.bus_write(address, value)
            if address == SOFT_RESET and value & USB_RESET:
                self.usb_reset(lost=0)
                return
            self.answers.append(Answer([status]))
        elif code == 0x02:
            value = self.bus_read(int.from_bytes(command[1:3], "big"))
            self.answers.append(Answer(b"\x00" + value.to_bytes(4, "big")))
        elif code == 0x10:
            if self.ready():
                self.answers.append(Answer(b"\x00" + self.bus_read(TRACE_STATUS).to_bytes(4, "big")))
            else:
                self.answers.append(Answer(b"\x02"))
        elif code == 0x11:
            count = int.from_bytes(command[1:5], "big") & ~3
            self.bus.append((self.now, "trace", None, count))
            self.trace_reads += 1
            if self.ready():
                read = TraceRead(count, self.sdram_epoch)
                read.number = self.trace_reads
                self.answers.append(read)
            else:
                self.answers.append(Answer(b"\x02"))
        else:
            self.answers.append(Answer(b"\x01"))

    # transport

    def write(self, data):
        self.sent.append((self.now, bytes(data)))
        if self.now < self.flush_until:
            self.dropped.append((self.now, bytes(data)))
            self.flush_until = max(self.flush_until, self.now + FLUSH)
            return
        self.pending += data
        while self.pending:
            size = {0x01: 7, 0x02: 3, 0x11: 5}.get(self.pending[0], 1)
            if len(self.pending) < size:
                break
            command = bytes(self.pending[:size])
            del self.pending[:size]
            self.execute(command)
            if self.now < self.flush_until:
                break
        self.pump()

    def visible(self):
        count = 0
        for chunk in self.outgoing:
            if chunk.visible > self.now:
                break
            count += len(chunk.data)
        return count

    def read(self, count, timeout):
        deadline = self.now + timeout
        while self.visible() < count:
            upcoming = [self.events[0][0]] if self.events else []
            upcoming += [chunk.visible for chunk in self.outgoing if chunk.visible > self.now][:1]
            if not upcoming or min(upcoming) > deadline:
                self.advance(deadline)
                break
            self.advance(min(upcoming))
        data = bytearray()
        while self.outgoing and len(data) < count and self.outgoing[0].visible <= self.now:
            chunk = self.outgoing[0]
            taken = chunk.data[:count - len(data)]
            data += taken
            del chunk.data[:len(taken)]
            if not chunk.data:
                self.outgoing.popleft()
        return bytes(data)

    def wait(self, seconds):
        self.advance(self.now + seconds)

    def close(self):
        pass

    # views for the checks

    def accesses(self, kind=None, address=None):
        return [entry for entry in self.bus if (kind is None or entry[1] == kind)
                and (address is None or entry[2] == address)]


def image(words=CPU_WORDS, seed=0x1234567):
    values = []
    state = seed
    for _ in range(words):
        state = (state * 1103515245 + 12345) & 0xFFFFFFFF
        values.append(state)
    return values


class ReviewCase(unittest.TestCase):
    def setUp(self):
        os.makedirs(SCRATCH, exist_ok=True)
        self.folder = tempfile.TemporaryDirectory(dir=SCRATCH, prefix="review-")
        self.addCleanup(self.folder.cleanup)

    def path(self, name):
        return os.path.join(self.folder.name, name)

    def open(self, link, **options):
        return Device.open(link, **options)


def pattern(length, seed=0):
    # no period of 16 or of a power of two, so an offset read shows
    return bytes((index * 131 + (index >> 8) * 7 + (index >> 16) * 3 + seed) & 0xFF for index in range(length))


class TraceReadResetTests(ReviewCase):
    length = 6 * 65536 + 4000

    def sample_link(self):
        link = Link(chunk=1000)
        link.memory[:self.length] = pattern(self.length)
        link.registers[SAMPLE_POINTER] = self.length
        link.registers[TRACE_CONTROL] = 1 << 4
        return link

    def assertKeptPrefix(self, link, path, memory):
        header, body = tracefile.read_trace(path)
        self.assertEqual(header.address, 0)
        self.assertEqual(len(body), header.length)
        self.assertEqual(body, memory[:header.length])
        return header

    def test_h01_cut_trace_read_is_not_resent(self):
        # usb_clk alone after 20,000 bytes of the second read, readout pointer 2,306 bytes further on
        link = self.sample_link()
        memory = bytes(link.memory[:self.length])
        link.pointer_lead = 2306
        link.cut = (2, 20000, link.usb_reset)
        device = self.open(link)
        path = self.path("samples.trace")
        with self.assertRaises(HostError):
            device.readout_samples(path)
        reset_time = next(when for when, domain in link.resets if domain == "usb")

        header = self.assertKeptPrefix(link, path, memory)
        self.assertEqual(header.length, 65536)
        self.assertEqual([entry for entry in link.accesses("trace") if entry[0] > reset_time], [])

    def test_h01_trace_read_after_sys_reset_is_not_kept(self):
        # sys_clk reset: READ_ADDRESS and the readout pointer clear and the SDRAM contents are lost
        link = self.sample_link()
        memory = bytes(link.memory[:self.length])
        link.cut = (2, 20000, link.sys_reset)
        device = self.open(link)
        path = self.path("samples.trace")
        with self.assertRaises(HostError):
            device.readout_samples(path)
        reset_time = next(when for when, domain in link.resets if domain == "sys")

        header = self.assertKeptPrefix(link, path, memory)
        self.assertEqual(header.length, 65536)
        self.assertEqual([entry for entry in link.accesses("trace") if entry[0] > reset_time], [])


def nth(kind, address, count):
    seen = [0]

    def match(entry):
        if entry[1] == kind and entry[2] == address:
            seen[0] += 1
        return seen[0] == count
    return match


class ResendTests(ReviewCase):
    def held_link(self):
        link = Link()
        link.registers[CPU_CONTROL] = HOLD
        return link

    def test_h02_firmware_load_survives_lost_answers(self):
        # words 100 to 107 carried out, answers of 104 to 107 lost with a usb_clk reset
        link = Link()
        words = image()
        link.after(nth("write", MEM_DATA, 108), lambda: link.usb_reset(lost=4))
        self.open(link).load(words)
        self.assertEqual(link.cpu_memory, words)
        self.assertEqual(len(link.resets), 1)

    def test_h02_firmware_readback_survives_lost_answers(self):
        # reads carried out but not answered have moved MEM_ADDR on
        link = Link()
        words = image()
        link.after(nth("read", MEM_DATA, 3000), lambda: link.usb_reset(lost=6))
        device = self.open(link)
        device.load(words)
        self.assertEqual(link.cpu_memory, words)

    def test_h02_unrepeatable_writes_are_not_resent(self):
        cases = [("TOD_CTRL", TOD_CTRL, SET), ("TRACE_COMMAND", TRACE_COMMAND, START),
                 ("SOFT_RESET", SOFT_RESET, 1 << 0), ("SOFT_RESET", SOFT_RESET, SDRAM_RESET),
                 ("PTP_RELEASE", PTP_RELEASE, 1), ("TX_START", TX_START, 1),
                 ("MDIO_COMMAND", MDIO_COMMAND, 1 << 26 | 1 << 21 | 2 << 16)]
        for name, address, value in cases:
            with self.subTest(register=name, value=value):
                link = self.held_link()
                link.after(nth("write", address, 1), link.usb_reset)
                device = self.open(link)
                with self.assertRaises(HostError) as raised:
                    device.registers.write(name, value, force=True)
                self.assertIn(name, str(raised.exception))
                self.assertEqual(len(link.accesses("write", address)), 1)

    def test_h02_repeatable_write_is_resent(self):
        link = Link()
        link.after(nth("write", LATENCY_NS, 1), link.usb_reset)
        device = self.open(link)
        device.registers.write("LATENCY_NS", 4200)
        self.assertEqual(link.registers[LATENCY_NS], 4200)
        self.assertEqual(len(link.accesses("write", LATENCY_NS)), 2)


def ring_link():
    # the default ring of 2 MB, stopped after it has wrapped, next slot 5,000
    link = Link()
    ring = 0x7800 * 1024
    slots = (MEMORY_BYTES - ring) // 16
    slot = 5000
    for index in range(slots):
        capture = index + slots if index < slot else index
        link.memory[ring + 16 * index:ring + 16 * index + 16] = (
            (capture & 0xFFFF) << 112 | 1 << 110 | (index & 0x3FFF)).to_bytes(16, "big")
    link.registers[RECORD_POINTER] = ring + 16 * slot
    link.registers[TRACE_STATUS] = READY | WRAPPED
    return link, ring, slot


class AnswerStreamTests(ReviewCase):
    def test_h03_answers_drained_after_error(self):
        # SOFT_RESET.SDRAM from elsewhere during a trace read, with the next trace read already parsed
        link, _, _ = ring_link()
        link.cut = (1, 30000, link.sdram_reset)
        device = self.open(link)
        with self.assertRaises(NotAvailableError):
            device.readout_records(self.path("records.trace"))
        self.assertGreaterEqual(link.trace_reads, 2)

        self.assertEqual(device.registers.read("ID"), IDENTITY)
        self.assertEqual(device.registers.read("LATENCY_NS"), 4000)

    def test_h03_refused_write_in_a_batch(self):
        link = Link()
        device = self.open(link)
        registers = device.registers
        commands = [registers.write_command("RATE_ADJ", 5)]
        commands += [registers.read_command(name) for name in ("KP", "KI", "STEP_LIMIT", "EARLY_LIMIT")]
        with self.assertRaises(RefusedError):
            device.bridge.execute(commands)
        self.assertEqual(registers.read("ID"), IDENTITY)
        self.assertEqual(registers.read("KP"), 2684)

    def test_h03_session_opens_after_a_cut_readout(self):
        # the previous session left a 64 KB trace read running
        link, ring, _ = ring_link()
        link.write(bytes([0x01]) + READ_ADDRESS.to_bytes(2, "big") + ring.to_bytes(4, "big")
                   + bytes([0x11]) + (65536).to_bytes(4, "big"))
        link.wait(0.5e-3)
        device = self.open(link)
        self.assertEqual(device.registers.read("LATENCY_NS"), 4000)
        self.assertEqual(device.registers.read("ID"), IDENTITY)

    def test_h03_session_checks_the_identity(self):
        link = Link()
        link.registers[ID] = 0x00FF00FF
        with self.assertRaises(HostError):
            self.open(link).registers.read("LATENCY_NS")


class LatencyTests(ReviewCase):
    names = ["LATENCY_NS", "CAL_NS", "KP", "KI", "STEP_LIMIT", "EARLY_LIMIT", "RATIO_LO", "RATIO_HI",
             "SPLIT", "READ_ADDRESS", "TRACE_CONTROL", "MEM_ADDR", "TX_LENGTH", "TOD_SEC_LO", "TOD_NS",
             "STEP_SEC", "STEP_NS", "RATE_ADJ"]
    addresses = [LATENCY_NS, CAL_NS, KP, KI, STEP_LIMIT, EARLY_LIMIT, RATIO_LO, RATIO_HI, SPLIT, READ_ADDRESS,
                 TRACE_CONTROL, MEM_ADDR, TX_LENGTH, TOD_SEC_LO, TOD_NS, STEP_SEC, STEP_NS, RATE_ADJ]

    def test_h04_answers_held_by_the_latency_timer(self):
        # answers wait 2 ms in the chip, reads 25 on are dropped by a reset after read 24
        link = Link(latency=2e-3)
        items = [self.names[index % len(self.names)] for index in range(48)]
        values = {}
        for index, address in enumerate(self.addresses):
            values[address] = 0x5A000000 | index << 8 | address & 0xFF
        link.registers.update(values)
        link.host_time = [0, values[TOD_SEC_LO], values[TOD_NS]]
        device = self.open(link)
        link.after(nth("read", items_address(items[23]), items[:24].count(items[23])), link.usb_reset)

        read = device.registers.read_many(items)
        expected = [values[items_address(name)] for name in items]
        self.assertEqual(read, expected)


    def test_h04_trace_read_sent_after_a_dropped_one(self):
        # the third read is dropped as it becomes due, after its first burst left the pointer 512 bytes on
        link = Link(latency=2e-3)
        length = 6 * 65536
        link.memory[:length] = pattern(length)
        link.registers.update({SAMPLE_POINTER: length, TRACE_CONTROL: 0})
        link.pointer_lead = 512
        link.cut = (3, 0, link.usb_reset)
        device = self.open(link)
        path = self.path("samples.trace")
        with self.assertRaises(HostError):
            device.readout_samples(path)
        header, body = tracefile.read_trace(path)
        self.assertEqual(body, bytes(link.memory[:header.length]))


def items_address(name):
    return LatencyTests.addresses[LatencyTests.names.index(name)]


class RingTests(ReviewCase):
    def ring_bytes(self, link, ring, address, length):
        data = bytearray()
        while len(data) < length:
            step = min(length - len(data), MEMORY_BYTES - address)
            data += link.memory[address:address + step]
            address = ring if address + step == MEMORY_BYTES else address + step
        return bytes(data)

    def test_h05_second_part_waits_for_the_first(self):
        link, ring, slot = ring_link()
        device = self.open(link)
        path = self.path("records.trace")
        device.readout_records(path)
        header, body = tracefile.read_trace(path)

        self.assertGreater(header.address, ring + 16 * slot)
        self.assertEqual(header.address + header.length - (MEMORY_BYTES - ring), ring + 16 * slot)
        self.assertEqual(body, self.ring_bytes(link, ring, header.address, header.length))
        self.assertEqual(tracefile.capture_gaps(tracefile.records(body)), [])

    def test_h14_wrapped_ring_skips_one_record(self):
        link, ring, slot = ring_link()
        device = self.open(link)
        path = self.path("records.trace")
        device.readout_records(path)
        header, body = tracefile.read_trace(path)

        self.assertEqual(header.address, ring + 16 * (slot + 1))
        self.assertEqual(header.length, MEMORY_BYTES - ring - 16)
        captures = [record.capture for record in tracefile.records(body)]
        self.assertEqual(captures[0], slot + 1)
        self.assertEqual(tracefile.capture_gaps(tracefile.records(body)), [])


class SystemResetTests(ReviewCase):
    def test_h06_load_restarts_after_sys_reset(self):
        # PLL A unlock after 4,000 words: HOLD clears and the core runs
        link = Link()
        words = image()
        link.after(nth("write", MEM_DATA, 4000), link.sys_reset)
        device = self.open(link)
        device.load(words)
        self.assertEqual(link.cpu_memory, words)
        self.assertTrue(link.registers[CPU_CONTROL] & HOLD)
        self.assertEqual([domain for _, domain in link.resets], ["sys", "usb"])

        # the library must know whether HOLD is still set
        refused = len(link.accesses("refused"))
        try:
            device.registers.write("RATE_ADJ", 5)
        except AccessError:
            pass
        except RefusedError:
            self.fail("the library took HOLD as set after the sys_clk reset")
        self.assertEqual(len(link.accesses("refused")), refused)


class SessionStartTests(ReviewCase):
    def test_h07_first_command_after_the_flush(self):
        # the bridge leaves reset 0.1 ms after the host opens the session
        link = Link(bridge_ready=0.1e-3)
        device = self.open(link)
        self.assertEqual(device.registers.read("LATENCY_NS"), 4000)

        self.assertEqual(link.dropped, [])
        self.assertEqual(link.accesses()[0][1:3], ("read", ID))
        self.assertLess(link.now, 5e-3)

    def test_h07_bridge_leaving_reset_during_the_drain(self):
        # the ID read falls in the flush and is sent again after a recovery
        link = Link(bridge_ready=1.5e-3)
        device = self.open(link)
        self.assertEqual(device.registers.read("LATENCY_NS"), 4000)

        self.assertNotEqual(link.dropped, [])
        self.assertEqual([entry[1:3] for entry in link.accesses()], [("read", ID), ("read", LATENCY_NS)])


class HoldTests(ReviewCase):
    def locked_link(self):
        link = Link()
        link.registers[CONTROL] = 3
        return link

    def assertPtpDropped(self, link):
        writes = [entry for entry in link.bus if entry[1] != "read"]
        hold = next(index for index, entry in enumerate(writes)
                    if entry[1:3] == ("write", CPU_CONTROL) and entry[3] & HOLD)
        self.assertEqual([entry[1:] for entry in writes[hold + 1:hold + 2]], [("write", CONTROL, 0)])
        self.assertEqual(link.registers[CONTROL], 0)

    def test_h08_hold_clears_ptp_locked(self):
        link = self.locked_link()
        self.open(link).hold()
        self.assertPtpDropped(link)

    def test_h08_load_clears_ptp_locked(self):
        link = self.locked_link()
        self.open(link).load(image())
        self.assertPtpDropped(link)
        self.assertEqual(link.cpu_memory, image())


class FieldWriteTests(ReviewCase):
    def held_link(self):
        link = Link()
        link.registers[CPU_CONTROL] = HOLD
        return link

    def test_h09_write_only_fields_need_no_read(self):
        cases = [("SOFT_RESET.SDRAM", SOFT_RESET, SDRAM_RESET), ("TRACE_COMMAND.STOP", TRACE_COMMAND, STOP),
                 ("TOD_CTRL.SET", TOD_CTRL, SET), ("PTP_RELEASE.RELEASE", PTP_RELEASE, 1)]
        for name, address, value in cases:
            with self.subTest(field=name):
                link = self.held_link()
                self.open(link).registers.write(name, 1)
                self.assertEqual(link.accesses("read", address), [])
                self.assertEqual([entry[3] for entry in link.accesses("write", address)], [value])

    def test_h09_time_field_write_takes_no_snapshot(self):
        # the running clock is far from the time set, so a snapshot would show
        link = self.held_link()
        registers = self.open(link).registers
        registers.write("TOD_SEC_LO", 0x12345678)
        registers.write("TOD_NS", 999_000_123)
        registers.write("TOD_SEC_HI.SECONDS", 0x0009)
        registers.write("TOD_CTRL.SET", 1)

        self.assertEqual(link.accesses("read", TOD_SEC_HI), [])
        set_time = link.clock_moves[-1][0]
        expected = (0x0009 << 32 | 0x12345678) * 10 ** 9 + 999_000_123
        self.assertEqual(link.clock_offset + round(set_time * 1e9), expected)

    def test_h09_time_read_in_order(self):
        link = Link()
        link.wait(0.25)
        device = self.open(link)
        seconds, nanoseconds = device.time()

        reads = [entry for entry in link.bus if entry[2] in (TOD_SEC_HI, TOD_SEC_LO, TOD_NS)]
        self.assertEqual([entry[2] for entry in reads], [TOD_SEC_HI, TOD_SEC_LO, TOD_NS])
        self.assertEqual(len({entry[0] for entry in reads}), 1)
        running = link.clock_offset + round(reads[0][0] * 1e9)
        self.assertEqual(seconds * 10 ** 9 + nanoseconds, running)

    def test_h09_dump_has_no_read_side_effect(self):
        link = self.held_link()
        link.registers[MEM_ADDR] = 0x0400
        device = self.open(link)
        out = io.StringIO()
        cli.run(cli.build_parser().parse_args(["--sim", "-", "dump"]), device, out)

        self.assertEqual(link.accesses("read", MEM_DATA), [])
        self.assertEqual(link.registers[MEM_ADDR], 0x0400)
        reads = [entry[2] for entry in link.accesses("read")]
        for index, address in enumerate(reads):
            if address == TOD_SEC_HI:
                self.assertEqual(reads[index:index + 3], [TOD_SEC_HI, TOD_SEC_LO, TOD_NS])


class SignedTests(ReviewCase):
    def test_h10_signed_register_written_negative(self):
        link = Link()
        device = self.open(link)
        device.registers.write("CAL_NS", -20)
        self.assertEqual(link.registers[CAL_NS], 0xFFFFFFEC)
        self.assertEqual(device.registers.number("CAL_NS", link.registers[CAL_NS]), -20)

    def test_h10_signed_reset_value(self):
        from rpdhost import regmap
        registers = self.open(Link()).registers
        self.assertEqual(registers.number("CAL_NS", regmap.REGISTERS["CAL_NS"].reset & 0xFFFFFFFF), -16)
        with open(os.path.join(ROOT, "doc", "interface.rst")) as text:
            row = text.read().split("``CAL_NS``", 1)[1].split("\n     - ")
        self.assertEqual(row[1:3], ["RW", "-16"])

    def test_h10_command_line_writes_negative(self):
        link = Link()
        device = self.open(link)
        cli.run(cli.build_parser().parse_args(["--sim", "-", "write", "CAL_NS", "-20"]), device, io.StringIO())
        self.assertEqual(link.registers[CAL_NS], 0xFFFFFFEC)

    def test_h10_trim_of_minus_a_quarter_sample(self):
        link = Link()
        trim = self.open(link).trim(0, -0.25)
        self.assertEqual(trim, -0.25)
        self.assertEqual(link.registers[DELAY_TRIM] & 0xFFFF, 0xC000)

    def test_h10_phase_error_is_one_signed_value(self):
        errors = {}
        for name, high, low in [("minus", 0xFFFFFFFF, 0xFFFFFFF0), ("plus", 0, 0x10),
                                ("carry", 1, 0), ("below", 0, 0xFFFFFFFF)]:
            link = Link()
            link.registers[ERROR_HI], link.registers[ERROR_LO] = high, low
            errors[name] = self.open(link).status().phase_error_ns
        self.assertLess(errors["minus"], 0)
        self.assertAlmostEqual(errors["minus"], -errors["plus"])
        self.assertGreater(errors["carry"], errors["below"])
        self.assertGreater(errors["below"], errors["plus"])


class OwnerTests(ReviewCase):
    def test_h11_hold_without_force(self):
        link = Link()
        self.open(link).hold()
        self.assertEqual(link.registers[CPU_CONTROL], HOLD)

    def test_h11_time_copies_written_while_cpu_runs(self):
        link = Link()
        registers = self.open(link).registers
        for name, address in (("TOD_SEC_LO", TOD_SEC_LO), ("STEP_NS", STEP_NS)):
            registers.write(name, 77)
            self.assertEqual([entry[3] for entry in link.accesses("write", address)], [77])

    def test_h11_trace_start_while_cpu_runs(self):
        link = Link()
        self.open(link).trace_start(2)
        self.assertEqual(link.registers[TRACE_CONTROL] >> 4 & 3, 2)
        self.assertTrue(link.registers[TRACE_STATUS] & CAPTURE)

    def test_h11_hold_seen_by_a_later_session(self):
        link = Link()
        self.open(link).hold()
        registers = self.open(link).registers
        registers.write("RATE_ADJ", 5)
        self.assertEqual(link.registers[RATE_ADJ], 5)
        self.assertEqual(link.accesses("refused"), [])

    def test_h11_exclusive_register_refused_while_cpu_runs(self):
        link = Link()
        registers = self.open(link).registers
        with self.assertRaises(AccessError):
            registers.write("TX_LENGTH", 60)
        self.assertEqual(link.accesses("write", TX_LENGTH), [])


class SampleReadoutTests(ReviewCase):
    def test_h13_pointer_read_after_the_stop(self):
        link = Link()
        body = pattern(4400)
        link.memory[:4400] = body
        link.registers.update({TRACE_STATUS: READY | CAPTURE, SAMPLE_POINTER: 4096, TRACE_CONTROL: 1 << 4})
        ended = link.end_capture

        def end_capture():
            ended()
            link.registers[SAMPLE_POINTER] = 4400
        link.end_capture = end_capture
        path = self.path("samples.trace")
        self.open(link).readout_samples(path)
        header, data = tracefile.read_trace(path)

        self.assertEqual(header.pointer, 4400)
        self.assertFalse(header.status & CAPTURE)
        self.assertEqual(data, body)


class NotReadyTests(ReviewCase):
    def test_h16_trace_status_of_an_sdram_not_ready(self):
        link = Link()
        link.ready_from = 1.0
        device = self.open(link)
        status = device.trace_status()
        self.assertFalse(status["READY"])
        device.status()
        out = io.StringIO()
        cli.run(cli.build_parser().parse_args(["--sim", "-", "trace", "status"]), device, out)
        self.assertNotIn(0x10, [data[0] for _, data in link.sent if data])


class ArrayTests(ReviewCase):
    def test_h17_array_and_port_words(self):
        from rpdhost import regmap
        self.assertEqual(regmap.REGISTERS["PTP_DATA"].count, 48)
        link = Link()
        link.registers[PTP_DATA + 4 * 47] = 0xA5A5
        registers = self.open(link).registers
        self.assertEqual(registers.read("PTP_DATA", index=47), 0xA5A5)
        self.assertEqual(registers.read("PTP_DATA[47]"), 0xA5A5)

    def test_h17_dump_reaches_every_word(self):
        link = Link()
        device = self.open(link)
        cli.run(cli.build_parser().parse_args(["--sim", "-", "dump"]), device, io.StringIO())
        reads = {entry[2] for entry in link.accesses("read")}
        for index in range(48):
            self.assertIn(PTP_DATA + 4 * index, reads)
        for port in range(4):
            self.assertIn(DELAY_TRIM + 0x100 * port, reads)


# testbench side of the simulation link, recording each message until the host goes
class LinkServer:
    def __init__(self):
        # a Unix socket path must stay below 108 bytes
        self.folder = tempfile.mkdtemp(prefix="rpd-review-")
        self.path = os.path.join(self.folder, "tb.sock")
        self.listener = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.listener.bind(self.path)
        self.listener.listen(1)
        self.messages = []
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    def serve(self):
        peer, _ = self.listener.accept()
        with peer:
            while True:
                header = self.exactly(peer, 5)
                if header is None:
                    return
                length = struct.unpack("<I", header[1:])[0]
                payload = self.exactly(peer, length) if length else b""
                self.messages.append((header[:1], payload))
                if header[:1] == b"C":
                    peer.sendall(b"K" + struct.pack("<I", 0))
                if header[:1] == b"Q":
                    return

    @staticmethod
    def exactly(peer, count):
        data = b""
        while len(data) < count:
            chunk = peer.recv(count - len(data))
            if not chunk:
                return None
            data += chunk
        return data

    def finish(self):
        self.thread.join(10)
        self.listener.close()
        shutil.rmtree(self.folder, ignore_errors=True)
        return [kind for kind, _ in self.messages]


class SimulationLinkTests(ReviewCase):
    def test_h12_close_leaves_the_run_going(self):
        server = LinkServer()
        transport = SimTransport(server.path)
        transport.control("status")
        transport.close()
        kinds = server.finish()
        self.assertEqual(kinds, [b"C", b"X"])

    def test_h15_end_of_run_carries_the_verdict(self):
        for passed, verdicts in ((True, (b"", b"\x00")), (False, (b"\x01",))):
            with self.subTest(passed=passed):
                server = LinkServer()
                transport = SimTransport(server.path)
                transport.close(end=True, passed=passed)
                server.finish()
                self.assertEqual([kind for kind, _ in server.messages], [b"Q"])
                self.assertIn(server.messages[0][1], verdicts)


class WindowOverlapTests(ReviewCase):
    def generate(self, source):
        import subprocess
        root = self.path("root")
        for folder in ("regmap", "doc"):
            os.makedirs(os.path.join(root, folder), exist_ok=True)
        with open(os.path.join(root, "regmap", "registers.toml"), "w") as text:
            text.write(source)
        shutil.copy(os.path.join(ROOT, "doc", "interface.rst"), os.path.join(root, "doc", "interface.rst"))
        command = [sys.executable, os.path.join(ROOT, "scripts", "gen_regmap.py"), "--root", root,
                   "--out", self.path("out")]
        return subprocess.run(command, capture_output=True, text=True, timeout=60)

    def test_h17_window_on_a_later_port(self):
        from test_regmap import edit
        with open(os.path.join(ROOT, "regmap", "registers.toml")) as text:
            source = text.read()
        self.assertEqual(self.generate(source).returncode, 0)
        for base in ("0x0500", "0x0600"):
            with self.subTest(base=base):
                result = self.generate(edit(source, "window", "dac", "base", base))
                self.assertNotEqual(result.returncode, 0, result.stdout)
                self.assertNotIn("Traceback", result.stderr)
                self.assertIn("dac", result.stderr)


def run_tool(device, *words):
    out, err = io.StringIO(), io.StringIO()
    with contextlib.redirect_stderr(err):
        cli.run(cli.build_parser().parse_args(["--sim", "-", *words]), device, out)
    return out.getvalue(), err.getvalue()


class CommandLineTests(ReviewCase):
    def test_h09_time_word_read_alone_warns(self):
        device = self.open(Link())
        for name in ("TOD_SEC_LO", "TOD_NS"):
            with self.subTest(register=name):
                _, err = run_tool(device, "read", name)
                self.assertIn("warning", err)
        _, err = run_tool(device, "read", "TOD_SEC_HI")
        self.assertNotIn("warning", err)

    def test_h13_trace_start_shows_lost_samples(self):
        link = Link()
        link.registers[LOST_SAMPLES] = 4321
        out, _ = run_tool(self.open(link), "trace", "start", "2")
        self.assertIn("LOST_SAMPLES", out)
        self.assertIn("4321", out)
        reads = [entry[2] for entry in link.accesses()]
        self.assertLess(reads.index(LOST_SAMPLES), reads.index(TRACE_COMMAND))

    def test_h13_decode_warns_on_lost_samples(self):
        body = b"\x00\x01\xff\xfe" * 4
        for lost, warned in ((0, False), (9, True)):
            with self.subTest(lost=lost):
                path = self.path(f"lost{lost}.trace")
                tracefile.write_trace(path, tracefile.Header(contents=tracefile.SAMPLES, length=0, address=0,
                                                             split=0x7800, status=0, pointer=16, lost=lost,
                                                             port=1), body)
                out, err = io.StringIO(), io.StringIO()
                with contextlib.redirect_stderr(err):
                    self.assertEqual(cli.main(["decode", path, self.path(f"lost{lost}.csv")], out), 0)
                self.assertEqual("warning" in err.getvalue(), warned, err.getvalue())

    def test_h17_word_of_an_array_by_index(self):
        link = Link()
        link.registers[PTP_DATA + 4 * 5] = 0x1234ABCD
        out, _ = run_tool(self.open(link), "read", "PTP_DATA[5]")
        self.assertIn("0x1234abcd", out.lower())
        self.assertEqual([entry[2] for entry in link.accesses("read")][-1], PTP_DATA + 20)


class RecoveryHoldTests(ReviewCase):
    def test_h06_hold_forgotten_at_a_recovery(self):
        # a recovery may hide a sys_clk reset, so HOLD is read again before a firmware register
        link = Link()
        device = self.open(link)
        device.hold()
        link.after(nth("read", LATENCY_NS, 1), link.usb_reset)
        self.assertEqual(device.registers.read("LATENCY_NS"), 4000)
        reset_time = link.resets[-1][0]
        device.registers.write("RATE_ADJ", 5)

        after = [entry[1:3] for entry in link.bus if entry[0] > reset_time]
        self.assertIn(("read", CPU_CONTROL), after)
        self.assertLess(after.index(("read", CPU_CONTROL)), after.index(("write", RATE_ADJ)))


# stands in for pyftdi's Ftdi, which needs the chip
class ChipStandIn:
    class BitMode:
        RESET = 0x00
        SYNCFF = 0x40

    def __init__(self):
        self.calls = []

    def __getattr__(self, name):
        return lambda *arguments: self.calls.append((name, *arguments))


class HardwareTransportTests(ReviewCase):
    def test_h04_latency_timer_and_purge(self):
        from rpdhost.transport_ft245 import FT245Transport
        chip = ChipStandIn()
        FT245Transport("ftdi://ftdi:232h/1", ftdi=chip)
        names = [call[0] for call in chip.calls]

        self.assertIn(("set_latency_timer", 1), chip.calls)
        self.assertIn(("set_bitmode", 0xFF, ChipStandIn.BitMode.SYNCFF), chip.calls)
        self.assertIn("purge_buffers", names)
        self.assertGreater(names.index("purge_buffers"), names.index("set_bitmode"))
