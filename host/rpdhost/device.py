from dataclasses import dataclass, field

from . import firmware, tracefile
from .errors import (AccessError, AnswerTimeoutError, HoldLostError, NotAvailableError, TraceError,
                     VerifyError)
from .protocol import Bridge, trace_read_command
from .registers import Registers, signed

MODES = ("acquire", "track", "holdover", "recover")

SAMPLE_NS = 160
TRIM_SCALE = 1 << 16
TRIM_MIN = -(1 << 15)
TRIM_MAX = (1 << 15) - 1
TIME_FRACTION = 1 << 40
RATIO_NOMINAL = 1 << 38

RESET_DOMAINS = ("RX", "RES", "TX", "SDRAM", "USB")

MEMORY_END = 1 << 25
PAGE_BYTES = 1024
READ_BLOCK = 1 << 16
STOP_POLLS = 100
STOP_POLL_WAIT = 20e-6

MEMORY_RESUMES = 4
LOAD_ATTEMPTS = 3

STATUS_REGISTERS = ("ID", "STATUS", "CONTROL", "LATENCY_NS", "CAL_NS", "KP", "KI", "STEP_LIMIT",
                    "EARLY_LIMIT", "RATIO_LO", "RATIO_HI", "ERROR_LO", "ERROR_HI", "DAC_STATUS",
                    "MONITOR_PERIOD", "DAC_TX_STATUS", "CPU_CONTROL", "CPU_STATUS", "CPU_PC",
                    "TRACE_STATUS")
TIME_REGISTERS = ("TOD_SEC_HI", "TOD_SEC_LO", "TOD_NS")
TRACE_REGISTERS = ("TRACE_STATUS", "TRACE_CONTROL", "SPLIT", "SAMPLE_POINTER", "RECORD_POINTER", "LOST_SAMPLES",
                   "LOST_RECORDS")


@dataclass
class Status:
    values: dict
    ports: list
    fields: dict = field(default_factory=dict)

    @property
    def mode(self):
        return MODES[self.fields["STATUS"]["DPLL_MODE"]]

    @property
    def seconds(self):
        return (self.values["TOD_SEC_HI"] & 0xFFFF) << 32 | self.values["TOD_SEC_LO"]

    @property
    def nanoseconds(self):
        return self.values["TOD_NS"] & 0x3FFFFFFF

    @property
    def ratio(self):
        return (self.values["RATIO_HI"] & 0xFF) << 32 | self.values["RATIO_LO"]

    @property
    def ratio_ppm(self):
        return (self.ratio / RATIO_NOMINAL - 1) * 1e6

    @property
    def phase_error_ns(self):
        error = signed(self.values["ERROR_HI"] << 32 | self.values["ERROR_LO"], 64)
        return error * SAMPLE_NS / TIME_FRACTION


class TraceStatus(dict):
    """The trace registers by name, read as registers, with their fields decoded as attributes."""

    def __init__(self, values, fields):
        super().__init__(values)
        self.fields = fields
        for name, value in fields.get("TRACE_STATUS", {}).items():
            setattr(self, name.lower(), bool(value))
        self.port = fields.get("TRACE_CONTROL", {}).get("PORT")
        self.record_enable = bool(fields.get("TRACE_CONTROL", {}).get("RECORD_ENABLE"))
        self.lost_before = None

    def __missing__(self, name):
        for fields in self.fields.values():
            if name in fields:
                return fields[name]
        raise KeyError(name)

    @property
    def sample_bytes(self):
        return self["SAMPLE_POINTER"]

    @property
    def samples(self):
        return self["SAMPLE_POINTER"] // tracefile.SAMPLE_BYTES

    @property
    def ring_start(self):
        return (self["SPLIT"] & 0x7FFF) * PAGE_BYTES

    @property
    def records(self):
        """Records in the ring, all of its slots once it has wrapped."""
        if self.wrapped:
            return (MEMORY_END - self.ring_start) // tracefile.RECORD_BYTES
        return (self["RECORD_POINTER"] - self.ring_start) // tracefile.RECORD_BYTES


@dataclass
class Readout:
    path: str
    header: tracefile.Header
    requested: int
    gaps: list = field(default_factory=list)
    written_during: int = 0
    skipped: int = 0


class Device:
    def __init__(self, bridge, registers=None):
        self.bridge = bridge
        self.registers = registers or Registers(bridge)

    @classmethod
    def open(cls, transport, **options):
        return cls(Bridge(transport, **options))

    def close(self, **options):
        """Close the session. A simulation transport takes end=True to end the testbench run."""
        self.bridge.close(**options)

    def wait(self, seconds):
        self.bridge.transport.wait(seconds)

    # status

    def status(self):
        registers = self.registers
        items = list(TIME_REGISTERS) + list(STATUS_REGISTERS)
        counters = [name for name, register in registers.map.items()
                    if register.access == "rc" and not registers.per_port(register)]
        items += counters
        port_names = ["LEVEL", "DELAY_TRIM"] + [name for name, register in registers.map.items()
                                                if register.access == "rc" and registers.per_port(register)]
        port_items = [(name, port) for port in range(registers.ports) for name in port_names]

        values = registers.read_many(items + port_items)
        named = dict(zip(items, values))
        ports = []
        for port in range(registers.ports):
            start = len(items) + port * len(port_names)
            ports.append(dict(zip(port_names, values[start:start + len(port_names)])))
        decoded = {name: registers.decode(name, named[name]) for name in named
                   if registers.register(name).fields}
        return Status(named, ports, decoded)

    def levels(self):
        registers = self.registers
        values = registers.read_many([("LEVEL", port) for port in range(registers.ports)])
        return [registers.decode("LEVEL", value) for value in values]

    def time(self):
        high, low, nanoseconds = self.registers.read_many(TIME_REGISTERS)
        return (high & 0xFFFF) << 32 | low, nanoseconds & 0x3FFFFFFF

    # CPU

    # CONTROL goes to 0 in the command after HOLD, where the bus always takes it, so that the DPLL
    # sees PTP lost and enters holdover instead of tracking a clock that nothing disciplines.
    def hold(self):
        registers = self.registers
        cpu_control = registers.register("CPU_CONTROL")
        hold = 1 << cpu_control.fields["HOLD"].lsb
        self.bridge.execute([registers.write_command("CPU_CONTROL", hold),
                             registers.write_command("CONTROL", 0)])
        registers.note_hold(cpu_control, hold)
        return self.cpu_status()

    def release(self):
        self.registers.write("CPU_CONTROL", 0)
        return self.cpu_status()

    def cpu_status(self):
        value = self.registers.read("CPU_STATUS")
        return self.registers.decode("CPU_STATUS", value)

    def load(self, words, release=False):
        """Write a memory image through MEM_DATA with the CPU held, read it back and compare.

        A load that finds HOLD cleared after a recovery, the mark of a sys_clk reset, starts
        again from the hold."""
        if len(words) != firmware.MEMORY_WORDS:
            raise ValueError(f"an image has {firmware.MEMORY_WORDS} words, not {len(words)}")
        for attempt in range(LOAD_ATTEMPTS):
            self.hold()
            try:
                self.write_memory(0, words)
                readback = self.read_memory(0, len(words))
                end = self.registers.read("MEM_ADDR")
                break
            except HoldLostError:
                if attempt == LOAD_ATTEMPTS - 1:
                    raise

        mismatches = [(4 * index, expected, found)
                      for index, (expected, found) in enumerate(zip(words, readback)) if expected != found]
        if mismatches:
            address, expected, found = mismatches[0]
            raise VerifyError(f"readback differs in {len(mismatches)} words, first at {address:#06x}: "
                              f"{found:#010x} read, {expected:#010x} written", mismatches)
        if end != 0:
            raise VerifyError(f"MEM_ADDR ends at {end:#06x} instead of wrapping to 0, "
                              "so the accesses did not all reach the memory")

        if release:
            return self.release()
        return self.cpu_status()

    # memory through MEM_ADDR and MEM_DATA

    def _check_memory(self, address, count):
        if address % 4 or not 0 <= address < firmware.MEMORY_BYTES:
            raise AccessError(f"memory address {address:#x} is not a word address below {firmware.MEMORY_BYTES:#x}")
        if address + 4 * count > firmware.MEMORY_BYTES:
            raise AccessError(f"{count} words from {address:#06x} pass the end of the memory")
        if not self.registers.known_hold() and not self.registers.read_hold():
            raise AccessError("the memory is reached only while the CPU is held")

    def _hold_kept(self):
        if not self.registers.read_hold():
            raise HoldLostError("HOLD was cleared during a memory access, so a sys_clk reset came "
                                "between the commands")

    # Every access moves MEM_ADDR on, so after a lost answer MEM_ADDR is written again with the
    # address of the first unanswered access before the rest is sent.
    def _memory_batches(self, address, count, access):
        registers = self.registers
        done = 0
        values = []
        for _ in range(MEMORY_RESUMES + 1):
            commands = [registers.write_command("MEM_ADDR", address + 4 * done)]
            commands += [access(index) for index in range(done, count)]
            try:
                answers = self.bridge.execute(commands)
                return values + [answer.data for answer in answers[1:]]
            except AnswerTimeoutError as error:
                answered = error.answers[1:]
                values += [answer.data for answer in answered]
                done += len(answered)
                self._hold_kept()
        raise AnswerTimeoutError(f"memory access from {address:#06x} gave up after {MEMORY_RESUMES} "
                                 f"resumes, {done} of {count} words done")

    def write_memory(self, address, words):
        """Write words into the CPU memory from a byte address, the CPU held."""
        words = list(words)
        self._check_memory(address, len(words))
        registers = self.registers
        self._memory_batches(address, len(words),
                             lambda index: registers.write_command("MEM_DATA", words[index]))

    def read_memory(self, address, count):
        """Read count words of the CPU memory from a byte address, the CPU held."""
        self._check_memory(address, count)
        command = self.registers.read_command("MEM_DATA")
        return self._memory_batches(address, count, lambda index: command)

    # settings

    def trim(self, port, value, unit="samples"):
        """Set the delay trim of a port, given in input samples or ns, and return the trim set
        in samples."""
        samples = value / SAMPLE_NS if unit == "ns" else value
        code = round(samples * TRIM_SCALE)
        if not TRIM_MIN <= code <= TRIM_MAX:
            raise AccessError(f"trim {value} {unit} is outside -0.5 to +0.49998 input samples "
                              f"(-80 to +79.998 ns)")
        self.registers.write("DELAY_TRIM", code & 0xFFFF, port)
        return code / TRIM_SCALE

    def set(self, name, value, port=None, force=False):
        """Write a register or field by name, the soft resets and SPLIT with their own rules."""
        register, field = self.registers.resolve(name)
        if register.name == "SOFT_RESET":
            if field is not None:
                value = value << field.lsb if 0 <= value <= 1 else -1
            if not 0 <= value < 1 << 32:
                raise AccessError(f"{name} takes 0 or 1")
            return self.soft_reset([domain for domain in RESET_DOMAINS
                                    if value >> register.fields[domain].lsb & 1])
        if register.name == "SPLIT":
            self._check_trace_stopped()
        return self.registers.write(name, value, port, force=force)

    def soft_reset(self, domains):
        register = self.registers.register("SOFT_RESET")
        value = 0
        for domain in domains:
            value |= 1 << self.registers.resolve(f"SOFT_RESET.{domain}")[1].lsb
        if not value:
            raise AccessError("no domain named for the soft reset")
        command = self.registers.write_command("SOFT_RESET", value)
        if value >> register.fields["USB"].lsb & 1:
            self.bridge.send_unanswered(command)
        else:
            self.bridge.execute([command])

    # trace control

    def _check_trace_stopped(self):
        status, control = self.registers.read_many(["TRACE_STATUS", "TRACE_CONTROL"])
        status = self.registers.decode("TRACE_STATUS", status)
        control = self.registers.decode("TRACE_CONTROL", control)
        if status["CAPTURE"] or control["RECORD_ENABLE"]:
            raise AccessError("SPLIT is written only while the sample capture is stopped and "
                              "RECORD_ENABLE is 0")

    def _trace_ready(self):
        status = self.registers.decode("TRACE_STATUS", self.registers.read("TRACE_STATUS"))
        if not status["READY"]:
            raise NotAvailableError("the trace unit is not ready (SDRAM not initialized or in reset)")
        return status

    def trace_start(self, port):
        """Start a sample capture of a port. The status returned holds LOST_SAMPLES as read
        before the start in lost_before, because a write never clears it."""
        self._trace_ready()
        lost = self.registers.read("LOST_SAMPLES")
        self.registers.write_fields("TRACE_CONTROL", {"PORT": port})
        self.registers.write_fields("TRACE_COMMAND", {"START": 1})
        status = self.trace_status()
        status.lost_before = lost
        return status

    def trace_stop(self):
        self._trace_ready()
        self.registers.write_fields("TRACE_COMMAND", {"STOP": 1})
        for _ in range(STOP_POLLS):
            status = self.registers.decode("TRACE_STATUS", self.registers.read("TRACE_STATUS"))
            if not status["CAPTURE"]:
                return status
            self.wait(STOP_POLL_WAIT)
        raise TraceError(f"the capture did not end within {STOP_POLLS * STOP_POLL_WAIT * 1e3:g} ms of STOP")

    def trace_records(self, enable):
        self.registers.write_fields("TRACE_CONTROL", {"RECORD_ENABLE": int(bool(enable))})
        return self.trace_status()

    def trace_status(self):
        """The trace registers in one batch, TRACE_STATUS read as a register so that a trace unit
        that is not ready shows READY clear instead of raising."""
        registers = self.registers
        values = dict(zip(TRACE_REGISTERS, registers.read_many(TRACE_REGISTERS)))
        fields = {name: registers.decode(name, values[name]) for name in ("TRACE_STATUS", "TRACE_CONTROL")}
        return TraceStatus(values, fields)

    # readout

    def readout_samples(self, path):
        status = self._trace_ready()
        if status["CAPTURE"]:
            self.trace_stop()
        names = ["TRACE_STATUS", "SPLIT", "SAMPLE_POINTER", "LOST_SAMPLES", "TRACE_CONTROL"]
        status, split, pointer, lost, control = self.registers.read_many(names)
        port = self.registers.decode("TRACE_CONTROL", control)["PORT"]
        header = tracefile.Header(tracefile.SAMPLES, 0, 0, split, status, pointer, lost, port)
        return self._read_area(path, header, [(0, pointer)])

    def readout_records(self, path):
        self._trace_ready()
        names = ["TRACE_STATUS", "SPLIT", "RECORD_POINTER", "LOST_RECORDS"]
        status, split, pointer, lost = self.registers.read_many(names)
        pointer &= MEMORY_END - 1
        ring_start = (split & 0x7FFF) * PAGE_BYTES
        wrapped = self.registers.decode("TRACE_STATUS", status)["WRAPPED"]
        if not ring_start <= pointer < MEMORY_END or (pointer - ring_start) % tracefile.RECORD_BYTES:
            raise TraceError(f"RECORD_POINTER {pointer:#x} is not a record slot of the ring at {ring_start:#x}")

        # The readout runs oldest first at 20 MB/s and the ring is written at one record per ms,
        # so the writer can only catch up with it below 16 kB/s. Only the slot at the pointer,
        # the next to be written, is skipped.
        skipped = 0
        if not wrapped:
            parts = [(ring_start, pointer - ring_start)]
        else:
            skipped = 1
            start = pointer + tracefile.RECORD_BYTES
            if start >= MEMORY_END:
                start = ring_start
            parts = [(start, MEMORY_END - start), (ring_start, pointer - ring_start)]
            if start == ring_start:
                parts = parts[1:]
            parts = [(address, length) for address, length in parts if length > 0]

        first = parts[0][0] if parts else ring_start
        header = tracefile.Header(tracefile.RECORDS, 0, first, split, status, pointer, lost)
        result = self._read_area(path, header, parts)
        result.skipped = skipped

        after = self.registers.read("RECORD_POINTER") & (MEMORY_END - 1)
        ring_bytes = MEMORY_END - ring_start
        result.written_during = ((after - pointer) % ring_bytes) // tracefile.RECORD_BYTES
        with open(path, "rb") as trace_file:
            trace_file.seek(tracefile.HEADER.size)
            result.gaps = tracefile.capture_gaps(tracefile.records(trace_file.read()))
        return result

    def _read_area(self, path, header, parts):
        """Read the parts into a trace file. Only trace reads that ended with the final status
        0x00 are kept, so the file stays valid when the readout stops early."""
        registers = self.registers
        batches = []
        for start, length in parts:
            commands = [registers.write_command("READ_ADDRESS", start)]
            for offset in range(0, length, READ_BLOCK):
                commands.append(trace_read_command(min(READ_BLOCK, length - offset)))
            batches.append(commands)
        requested = sum(length for _, length in parts)

        kept = 0
        failure = []

        with open(path, "wb") as trace_file:
            trace_file.write(header.pack())

            def on_answer(answer):
                nonlocal kept
                if not answer.ok:
                    failure.append(answer)
                    return True
                if answer.payload is not None:
                    trace_file.write(answer.payload)
                    kept += len(answer.payload)
                return False

            # Each part is read on its own, because the bus carries out a write that follows a
            # trace read while the read still runs, and READ_ADDRESS must not change under a read.
            try:
                for commands in batches:
                    self.bridge.execute(commands, check=False, trace_depth=2, on_answer=on_answer)
                    if failure:
                        break
            except AnswerTimeoutError as error:
                failure.append(error)
            finally:
                header.length = kept
                trace_file.seek(0)
                trace_file.write(header.pack())

        if failure:
            problem = failure[0]
            if isinstance(problem, AnswerTimeoutError):
                raise AnswerTimeoutError(f"{problem}; {path} keeps the first {kept} of {requested} bytes",
                                         problem.answers, problem.received, problem.unanswered)
            error = problem.error()
            raise type(error)(f"{error}; {path} keeps the first {kept} of {requested} bytes",
                              problem.command)
        return Readout(path, header, requested)
