import csv
import struct
from dataclasses import dataclass

from .errors import TraceError

MAGIC = b"RPDTRACE"
VERSION = 1
SAMPLES = 1
RECORDS = 2
NO_PORT = 0xFF
HEADER = struct.Struct(">8sHHIIIIIIB27s")
SAMPLE_BYTES = 4
RECORD_BYTES = 16
SAMPLE_PERIOD_NS = 40
RATIO_NOMINAL = 1 << 38
ERROR_LSB_NS = 1 / 16
PORTS = 4
LEVEL_BITS = 14
MODES = ("acquire", "track", "holdover", "recover")

SAMPLE_COLUMNS = ["index", "time_ns", "i", "q"]
RECORD_COLUMNS = (["capture", "mode", "locked", "ptp_locked", "phase_error_ns", "ratio_offset",
                   "ratio_ppm"] + [f"level{port}" for port in range(PORTS)])


@dataclass
class Header:
    contents: int
    length: int
    address: int
    split: int
    status: int
    pointer: int
    lost: int
    port: int = NO_PORT
    version: int = VERSION

    def pack(self):
        return HEADER.pack(MAGIC, self.version, self.contents, self.length, self.address,
                           self.split, self.status, self.pointer, self.lost, self.port, bytes(27))

    @classmethod
    def unpack(cls, data, path="trace file"):
        if len(data) < HEADER.size:
            raise TraceError(f"{path}: shorter than its {HEADER.size}-byte header")
        magic, version, contents, length, address, split, status, pointer, lost, port, spare = \
            HEADER.unpack_from(data)
        if magic != MAGIC:
            raise TraceError(f"{path}: not a trace file")
        if version != VERSION:
            raise TraceError(f"{path}: format version {version}, this decoder reads {VERSION}")
        if contents not in (SAMPLES, RECORDS):
            raise TraceError(f"{path}: unknown contents {contents}")
        if any(spare):
            raise TraceError(f"{path}: reserved header bytes are not zero")
        return cls(contents, length, address, split, status, pointer, lost, port, version)


@dataclass
class Record:
    capture: int
    mode: int
    locked: bool
    ptp_locked: bool
    error: int
    ratio: int
    levels: tuple

    @property
    def mode_name(self):
        return MODES[self.mode]

    @property
    def phase_error_ns(self):
        return self.error * ERROR_LSB_NS

    @property
    def ratio_ppm(self):
        return self.ratio / RATIO_NOMINAL * 1e6


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def decode_record(data):
    bits = int.from_bytes(data, "big")
    return Record(
        capture=bits >> 112,
        mode=(bits >> 110) & 3,
        locked=bool((bits >> 109) & 1),
        ptp_locked=bool((bits >> 108) & 1),
        error=signed((bits >> 84) & 0xFFFFFF, 24),
        ratio=signed((bits >> 56) & 0xFFFFFFF, 28),
        levels=tuple((bits >> (LEVEL_BITS * port)) & ((1 << LEVEL_BITS) - 1) for port in range(PORTS)),
    )


def decode_sample(data):
    return struct.unpack(">hh", data)


def read_trace(path):
    with open(path, "rb") as trace_file:
        data = trace_file.read()
    header = Header.unpack(data, path)
    body = data[HEADER.size:]
    if len(body) != header.length:
        raise TraceError(f"{path}: header gives {header.length} bytes of data, the file holds {len(body)}")
    unit = SAMPLE_BYTES if header.contents == SAMPLES else RECORD_BYTES
    if header.length % unit:
        raise TraceError(f"{path}: {header.length} bytes is not a whole number of {unit}-byte entries")
    return header, body


def write_trace(path, header, body):
    header.length = len(body)
    with open(path, "wb") as trace_file:
        trace_file.write(header.pack())
        trace_file.write(body)


def samples(body):
    for offset in range(0, len(body), SAMPLE_BYTES):
        yield decode_sample(body[offset:offset + SAMPLE_BYTES])


def records(body):
    for offset in range(0, len(body), RECORD_BYTES):
        yield decode_record(body[offset:offset + RECORD_BYTES])


def capture_gaps(entries):
    """Places where the capture number does not follow the one before, modulo 2^16."""
    gaps = []
    previous = None
    for index, record in enumerate(entries):
        if previous is not None and record.capture != (previous + 1) & 0xFFFF:
            gaps.append((index, previous, record.capture))
        previous = record.capture
    return gaps


def decode(path, csv_path):
    """Write the CSV of a trace file and return its header and the number of lines."""
    header, body = read_trace(path)
    with open(csv_path, "w", newline="") as csv_file:
        writer = csv.writer(csv_file)
        if header.contents == SAMPLES:
            writer.writerow(SAMPLE_COLUMNS)
            count = 0
            for index, (i, q) in enumerate(samples(body)):
                writer.writerow([index, index * SAMPLE_PERIOD_NS, i, q])
                count += 1
        else:
            writer.writerow(RECORD_COLUMNS)
            count = 0
            for record in records(body):
                writer.writerow([record.capture, record.mode_name, int(record.locked),
                                 int(record.ptp_locked), f"{record.phase_error_ns:.4f}", record.ratio,
                                 f"{record.ratio_ppm:.6f}", *record.levels])
                count += 1
    return header, count
