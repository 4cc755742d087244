import math
from dataclasses import dataclass, field

from . import firmware, tracefile
from .errors import AccessError, AnswerTimeoutError, NotAvailableError, TraceError, VerifyError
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
READ_BYTES_PER_MS = 20000
RING_MARGIN = 16
STOP_POLLS = 100
STOP_POLL_WAIT = 20e-6

STATUS_REGISTERS = ("ID", "STATUS", "CONTROL", "LATENCY_NS", "CAL_NS", "KP", "KI", "STEP_LIMIT",
                    "EARLY_LIMIT", "RATIO_LO", "RATIO_HI", "ERROR_LO", "ERROR_HI", "DAC_STATUS",
                    "MONITOR_PERIOD", "DAC_TX_STATUS", "CPU_CONTROL", "CPU_STATUS", "CPU_PC",
                    "TRACE_STATUS")
TIME_REGISTERS = ("TOD_SEC_HI", "TOD_SEC_LO", "TOD_NS")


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

    def close(self):
        self.bridge.close()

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

    def hold(self):
        self.registers.write_fields("CPU_CONTROL", {"HOLD": 1})
        return self.cpu_status()

    def release(self):
        self.registers.write_fields("CPU_CONTROL", {"HOLD": 0})
        return self.cpu_status()

    def cpu_status(self):
        value = self.registers.read("CPU_STATUS")
        return self.registers.decode("CPU_STATUS", value)

    def load(self, words, release=False):
        """Write a memory image through MEM_DATA with the CPU held, read it back and compare."""
        if len(words) != firmware.MEMORY_WORDS:
            raise ValueError(f"an image has {firmware.MEMORY_WORDS} words, not {len(words)}")
        registers = self.registers
        self.hold()

        commands = [registers.write_command("MEM_ADDR", 0)]
        commands += [registers.write_command("MEM_DATA", word) for word in words]
        self.bridge.execute(commands)

        commands = [registers.write_command("MEM_ADDR", 0)]
        commands += [registers.read_command("MEM_DATA") for _ in words]
        commands.append(registers.read_command("MEM_ADDR"))
        answers = self.bridge.execute(commands)
        readback = [answer.data for answer in answers[1:-1]]
        mismatches = [(4 * index, expected, found)
                      for index, (expected, found) in enumerate(zip(words, readback)) if expected != found]
        if mismatches:
            address, expected, found = mismatches[0]
            raise VerifyError(f"readback differs in {len(mismatches)} words, first at {address:#06x}: "
                              f"{found:#010x} read, {expected:#010x} written", mismatches)
        if answers[-1].data != 0:
            raise VerifyError(f"MEM_ADDR ends at {answers[-1].data:#06x} instead of wrapping to 0, "
                              "so the accesses did not all reach the memory")

        if release:
            return self.release()
        return self.cpu_status()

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
        self._trace_ready()
        self.registers.write_fields("TRACE_CONTROL", {"PORT": port})
        self.registers.write_fields("TRACE_COMMAND", {"START": 1})
        return self.trace_status()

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
        """Trace status through the bridge's own command, with the pointers and loss counts."""
        status = self.bridge.trace_status()
        names = ["TRACE_CONTROL", "SPLIT", "SAMPLE_POINTER", "RECORD_POINTER", "LOST_SAMPLES", "LOST_RECORDS"]
        values = dict(zip(names, self.registers.read_many(names)))
        values["TRACE_STATUS"] = status
        return values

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

        skipped = 0
        if not wrapped:
            parts = [(ring_start, pointer - ring_start)]
        else:
            ring_bytes = MEMORY_END - ring_start
            skipped = math.ceil(ring_bytes / READ_BYTES_PER_MS) + RING_MARGIN
            start = pointer + skipped * tracefile.RECORD_BYTES
            if skipped * tracefile.RECORD_BYTES >= ring_bytes:
                parts = []
            elif start < MEMORY_END:
                parts = [(start, MEMORY_END - start), (ring_start, pointer - ring_start)]
            else:
                start -= ring_bytes
                parts = [(start, pointer - start)]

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

            # Each part is a batch of its own, because the bus carries out a write that follows a
            # trace read while the read still runs, and READ_ADDRESS must not change under a read.
            try:
                for commands in batches:
                    self.bridge.execute(commands, check=False, depth=2, on_answer=on_answer)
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
