import csv
import os
import struct
import unittest

from simulation import SimulationCase

from rpdhost import tracefile

TRACE_PORT = 1
# SPLIT in 1 KB pages; a smaller sample area gives the same run cut short
PAGES = int(os.environ.get("RPD_TRACE_PAGES", "30720"))
POLL_SECONDS = 1e-3


def seen_bytes(path):
    """The testbench's dump of samples as the trace memory holds them, 4 bytes big-endian each."""
    with open(path) as dump:
        return bytes.fromhex("".join(line.strip() for line in dump))


def runs_of(seen, stored, probe=4096):
    head = stored[:probe]
    starts = []
    position = seen.find(head)
    while position >= 0:
        if position % 4 == 0 and seen[position:position + len(stored)] == stored:
            starts.append(position // 4)
        position = seen.find(head, position + 1)
    return starts


class FullTraceTest(SimulationCase):

    limit_us = 4000000
    connect_early = False

    def test_whole_sample_area(self):
        device = self.start()
        capture_seconds = PAGES * 1024 / 4 * 40e-9
        device.set("SPLIT", PAGES)
        self.control("streams start")
        device.wait(200e-6)

        self.control(f"observe {TRACE_PORT}")
        device.trace_records(True)
        device.trace_start(TRACE_PORT)
        polls = 0
        while device.registers.read("TRACE_STATUS.CAPTURE"):
            self.assertLess(polls * POLL_SECONDS, capture_seconds + 0.01, "the capture never ended")
            device.wait(POLL_SECONDS)
            polls += 1
        self.control("observe stop")
        self.control("streams stop")
        status = device.registers.decode("TRACE_STATUS", device.registers.read("TRACE_STATUS"))
        self.assertEqual((status["FULL"], status["INTERRUPTED"]), (1, 0))

        # the readout is placed in the build folder beside the logs, because it holds 30 MB
        output = self.log_path.with_suffix("")
        output.mkdir(exist_ok=True)
        samples_path = output / "samples.trace"
        records_path = output / "records.trace"
        readout = device.readout_samples(str(samples_path))
        device.trace_records(False)
        records = device.readout_records(str(records_path))
        self.control(f"dump samples {output / 'seen_samples.txt'}")
        self.control(f"dump records {output / 'seen_records.txt'}")
        ended = self.finish()

        # samples, raw and through the decoder
        header, body = tracefile.read_trace(str(samples_path))
        self.assertEqual((header.port, header.lost, header.pointer), (TRACE_PORT, 0, PAGES * 1024))
        self.assertEqual(len(body), readout.requested)
        self.assertEqual(len(runs_of(seen_bytes(output / "seen_samples.txt"), body)), 1,
                         "the sample area is not exactly one run of the port's output")
        csv_path = output / "samples.csv"
        header, lines = tracefile.decode(str(samples_path), str(csv_path))
        with open(csv_path, newline="") as table:
            rows = csv.reader(table)
            next(rows)
            for row, (i, q) in zip(rows, struct.iter_unpack(">hh", body)):
                if (int(row[2]), int(row[3])) != (i, q):
                    self.fail(f"sample {row[0]} decodes as {row[2]}, {row[3]}, the memory holds {i}, {q}")
        self.assertEqual(lines, len(body) // 4)

        # records
        header, body = tracefile.read_trace(str(records_path))
        self.assertEqual((header.lost, records.gaps), (0, []))
        with open(output / "seen_records.txt") as dump:
            seen = bytes.fromhex("".join(line.strip() for line in dump))
        starts = []
        position = seen.find(body[:16])
        while position >= 0:
            if position % 16 == 0 and seen[position:position + len(body)] == body:
                starts.append(position)
            position = seen.find(body[:16], position + 1)
        self.assertEqual(len(starts), 1, "the records read are not exactly one run of those given")
        print(f"full trace: {len(body) // 16} records, {lines} samples read and decoded, "
              f"{ended['compared']} pin samples compared, {ended['time_ns'] / 1e6:.1f} ms simulated")


if __name__ == "__main__":
    unittest.main()
