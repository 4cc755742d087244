import argparse
import shlex
import sys

from . import firmware, tracefile
from .device import Device
from .errors import HostError
from .protocol import ANSWER_TIMEOUT
from .registers import SNAPSHOT_WORDS
from .transport import open_transport


def number(text):
    return int(text, 0)


def build_parser():
    parser = argparse.ArgumentParser(prog="rpdhost", description="Host tool of the timing subsystem.")
    link = parser.add_mutually_exclusive_group()
    link.add_argument("--sim", metavar="PATH", help="Unix socket of the top-level testbench")
    link.add_argument("--ftdi", metavar="URL", help="pyftdi URL of the bridge chip, e.g. ftdi://ftdi:232h/1")
    parser.add_argument("--simulator", metavar="BINARY",
                        help="start this testbench binary in t_host_link on the --sim socket first")
    parser.add_argument("--plusarg", action="append", default=[], metavar="ARG",
                        help="plusarg for a simulator started with --simulator, may be repeated")
    parser.add_argument("--end-run", action="store_true",
                        help="end the testbench run after the command instead of leaving it for the next one")
    parser.add_argument("--timeout", type=float, default=ANSWER_TIMEOUT, metavar="SECONDS",
                        help=f"time without an answer byte before recovery (default {ANSWER_TIMEOUT})")
    commands = parser.add_subparsers(dest="command", required=True, metavar="COMMAND")

    commands.add_parser("status", help="status summary")

    read = commands.add_parser("read", help="read a register, NAME[INDEX] or NAME.FIELD")
    read.add_argument("name")
    read.add_argument("--port", type=int)
    read.add_argument("--index", type=int, default=0, help="word of an array register")

    commands.add_parser("time", help="read the 1588 time as one snapshot")

    memory = commands.add_parser("memory", help="read words of the CPU memory, the CPU held")
    memory.add_argument("address", type=number)
    memory.add_argument("count", type=number, nargs="?", default=1)

    write = commands.add_parser("write", help="write a register or NAME.FIELD")
    write.add_argument("name")
    write.add_argument("value", type=number)
    write.add_argument("--port", type=int)
    write.add_argument("--force", action="store_true", help="write past the owner check")

    commands.add_parser("dump", help="read every readable register")
    commands.add_parser("hold", help="hold the CPU in reset")
    commands.add_parser("release", help="release the CPU from address 0")

    load = commands.add_parser("load", help="load a firmware image (hex or ELF) and read it back")
    load.add_argument("image")
    load.add_argument("--release", action="store_true", help="release the CPU after the check")

    trim = commands.add_parser("trim", help="delay trim of a port, in input samples")
    trim.add_argument("port", type=int)
    trim.add_argument("value", type=float)
    trim.add_argument("--ns", action="store_true", help="the value is in ns")

    trace = commands.add_parser("trace", help="trace control")
    actions = trace.add_subparsers(dest="action", required=True, metavar="ACTION")
    start = actions.add_parser("start", help="start a sample capture of a port")
    start.add_argument("port", type=int)
    actions.add_parser("stop", help="stop the sample capture")
    records = actions.add_parser("records", help="switch the record ring on or off")
    records.add_argument("state", choices=["on", "off"])
    actions.add_parser("status", help="trace status")

    readout = commands.add_parser("readout", help="read the sample area or the record ring into a trace file")
    readout.add_argument("area", choices=["samples", "records"])
    readout.add_argument("file")

    decode = commands.add_parser("decode", help="decode a trace file to CSV")
    decode.add_argument("file")
    decode.add_argument("csv")

    commands.add_parser("levels", help="queue levels of every port")

    wait = commands.add_parser("wait", help="let time pass, simulated time in the testbench")
    wait.add_argument("seconds", type=float)

    batch = commands.add_parser("batch", help="run the commands of a file, one a line, in one session")
    batch.add_argument("file")
    return parser


def fields_text(fields):
    return "  ".join(f"{name}={value}" for name, value in fields.items())


def register_line(name, value, fields=None, shown=None):
    line = f"{name:24} 0x{value:08x} {value if shown is None else shown:>11}"
    if fields:
        line += "  " + fields_text(fields)
    return line


def show_status(device, out):
    status = device.status()
    registers = device.registers
    for name, value in status.values.items():
        out.write(register_line(name, value, status.fields.get(name), registers.number(name, value)) + "\n")
    for port, values in enumerate(status.ports):
        for name, value in values.items():
            fields = registers.decode(name, value) if registers.register(name).fields else None
            out.write(register_line(f"{name} of port {port}", value, fields, registers.number(name, value)) + "\n")
    system = status.fields["STATUS"]
    control = status.fields["CONTROL"]
    out.write(f"DPLL          {status.mode}, {'locked' if system['DPLL_LOCKED'] else 'not locked'}, "
              f"ratio {status.ratio_ppm:+.6f} ppm, phase error {status.phase_error_ns:+.3f} ns\n")
    out.write(f"PTP           {'valid' if control['PTP_VALID'] else 'not valid'}, "
              f"{'locked' if control['PTP_LOCKED'] else 'not locked'}\n")
    out.write(f"1588 time     {status.seconds}.{status.nanoseconds:09d} s\n")
    out.write(f"DAC clock     {'lost' if system['DAC_LOST'] else 'present'}, ports "
              f"{'held' if system['PORTS_HELD'] else 'running'}\n")


def show_trace_status(device, out):
    values = device.trace_status()
    registers = device.registers
    for name, value in values.items():
        fields = registers.decode(name, value) if registers.register(name).fields else None
        out.write(register_line(name, value, fields) + "\n")


def warn(text):
    print(f"rpdhost: warning: {text}", file=sys.stderr)


def run(args, device, out):
    registers = device.registers
    command = args.command

    if command == "status":
        show_status(device, out)
    elif command == "read":
        register, field = registers.resolve(args.name)
        if register.name in SNAPSHOT_WORDS:
            warn(f"{register.name} shows the snapshot of the last TOD_SEC_HI read or the last value "
                 "written, not the running time, which the time command reads")
        name, index = registers.split_index(args.name)
        index = args.index if index is None else index
        value = registers.read(name, args.port, index)
        if field is None:
            out.write(register_line(registers.label(register, args.port, index), value,
                                    registers.decode(register.name, value),
                                    registers.number(register.name, value)) + "\n")
        else:
            out.write(f"{register.name}.{field.name} {value} (0x{value & ((1 << field.width) - 1):x})\n")
    elif command == "time":
        seconds, nanoseconds = device.time()
        out.write(f"1588 time     {seconds}.{nanoseconds:09d} s\n")
    elif command == "memory":
        for offset, word in enumerate(device.read_memory(args.address, args.count)):
            out.write(f"0x{args.address + 4 * offset:04x} 0x{word:08x}\n")
    elif command == "write":
        device.set(args.name, args.value, args.port, args.force)
    elif command == "dump":
        items = registers.readable()
        for (name, port, index), value in zip(items, registers.read_many(items)):
            register = registers.register(name)
            out.write(f"0x{registers.address(register, port, index):04x} "
                      + register_line(registers.label(register, port, index), value,
                                      shown=registers.number(name, value)) + "\n")
    elif command in ("hold", "release"):
        status = device.hold() if command == "hold" else device.release()
        out.write(f"CPU_STATUS {fields_text(status)}\n")
    elif command == "load":
        words = firmware.load_image(args.image)
        status = device.load(words, release=args.release)
        out.write(f"{len(words)} words written and read back equal, CPU_STATUS {fields_text(status)}\n")
    elif command == "trim":
        samples = device.trim(args.port, args.value, "ns" if args.ns else "samples")
        out.write(f"port {args.port} trim {samples:+.6f} samples ({samples * 160:+.4f} ns)\n")
    elif command == "trace":
        if args.action == "start":
            status = device.trace_start(args.port)
            out.write(f"LOST_SAMPLES before the start {status.lost_before}\n")
        elif args.action == "stop":
            device.trace_stop()
        elif args.action == "records":
            device.trace_records(args.state == "on")
        show_trace_status(device, out)
    elif command == "readout":
        if args.area == "samples":
            result = device.readout_samples(args.file)
        else:
            result = device.readout_records(args.file)
        out.write(f"{result.header.length} bytes from 0x{result.header.address:07x} written to {args.file}\n")
        if args.area == "samples" and result.header.lost:
            warn(f"LOST_SAMPLES is {result.header.lost}, so unless it had that value before the start, "
                 "samples are missing and the time column is wrong after the first gap")
        if args.area == "records":
            if result.skipped:
                out.write(f"{result.skipped} oldest records skipped, {result.written_during} written during the read\n")
            for index, before, after in result.gaps:
                out.write(f"warning: record {index} has capture {after} after {before}\n")
    elif command == "wait":
        device.wait(args.seconds)
    elif command == "batch":
        parser = build_parser()
        with open(args.file) as batch_file:
            lines = batch_file.read().splitlines()
        for number, line in enumerate(lines, 1):
            words = shlex.split(line, comments=True)
            if not words:
                continue
            if words[0] in ("batch", "decode") or words[0].startswith("-"):
                raise HostError(f"{args.file}:{number}: {words[0]} cannot be given in a batch")
            out.write(f"> {line.strip()}\n")
            run(parser.parse_args(["--sim", "-"] + words), device, out)
    elif command == "levels":
        out.write("port    words  descriptors\n")
        for port, level in enumerate(device.levels()):
            out.write(f"{port:4} {level['WORDS']:8} {level['DESCRIPTORS']:12}\n")


def main(argv=None, out=None):
    out = out or sys.stdout
    parser = build_parser()
    args = parser.parse_args(argv)

    try:
        if args.command == "decode":
            header, count = tracefile.decode(args.file, args.csv)
            kind = "samples" if header.contents == tracefile.SAMPLES else "records"
            out.write(f"{count} {kind} written to {args.csv}\n")
            if header.contents == tracefile.SAMPLES and header.lost:
                warn(f"the header gives LOST_SAMPLES {header.lost}, so unless it had that value before the "
                     "start, samples are missing and the time column is wrong after the first gap")
            return 0

        if args.sim is None and args.ftdi is None:
            parser.error("give --sim PATH or --ftdi URL")
        if args.simulator and args.sim is None:
            parser.error("--simulator needs --sim PATH")
        options = {}
        if args.simulator:
            options = {"simulator": args.simulator, "plusargs": args.plusarg}
        transport = open_transport(args.sim, args.ftdi, **options)
        passed = False
        try:
            device = Device.open(transport, timeout=args.timeout)
            run(args, device, out)
            passed = True
        finally:
            if args.sim is not None:
                transport.close(end=args.end_run, passed=passed)
            else:
                transport.close()
    except HostError as error:
        print(f"rpdhost: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"rpdhost: {error}", file=sys.stderr)
        return 1
    except KeyboardInterrupt:
        print("rpdhost: interrupted", file=sys.stderr)
        return 130
    return 0
