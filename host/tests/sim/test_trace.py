import csv
import unittest

from simulation import SimulationCase

from rpdhost import NotAvailableError
from rpdhost import tracefile
from rpdhost.protocol import trace_read_command

TRACE_PORT = 2
CAPTURE_SECONDS = 150e-6
SAMPLE_NS = 40


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


def seen_samples(path):
    with open(path) as lines:
        words = [int(line, 16) for line in lines if line.strip()]
    return [(signed(word >> 16, 16), signed(word & 0xFFFF, 16)) for word in words]


# record layout of the interface reference (Trace records)
def seen_records(path):
    records = []
    with open(path) as lines:
        for line in lines:
            if not line.strip():
                continue
            bits = int(line, 16)
            records.append((bits >> 112, bits >> 110 & 3, bool(bits >> 109 & 1), bool(bits >> 108 & 1),
                            signed(bits >> 84 & 0xFFFFFF, 24), signed(bits >> 56 & 0xFFFFFFF, 28),
                            tuple(bits >> 14 * port & 0x3FFF for port in range(4))))
    return records


def find_run(seen, stored):
    """Every position at which stored lies in seen as one unbroken run."""
    return [start for start in range(len(seen) - len(stored) + 1)
            if seen[start] == stored[0] and seen[start:start + len(stored)] == stored]


class TraceTest(SimulationCase):

    limit_us = 30000

    def test_status_while_sdram_not_ready(self):
        device = self.start()
        bridge = device.bridge
        registers = device.registers
        self.assertEqual(registers.read("TRACE_STATUS.READY"), 1)

        self.control("sdram hold")
        device.wait(2e-6)
        with self.assertRaises(NotAvailableError) as unavailable:
            bridge.trace_status()
        self.assertEqual(unavailable.exception.status, 0x02)
        answers = bridge.execute([trace_read_command(64)], check=False)
        self.assertEqual((answers[0].status, answers[0].payload), (0x02, None))
        self.assertEqual(registers.read("TRACE_STATUS"), 0)
        with self.assertRaises(NotAvailableError):
            device.trace_start(TRACE_PORT)
        self.assertEqual(registers.read("ID"), 0x52504431)

        # the controller initializes the SDRAM again in 200 us
        self.control("sdram release")
        device.wait(250e-6)
        self.assertEqual(bridge.trace_status() & 1, 1)
        self.finish()

    def test_capture_read_out_and_decoded(self):
        self.connect_early = False
        device = self.start()
        self.control("streams start")
        # bursts launch 150 us after the streams start and reach the pins 4 us later
        device.wait(200e-6)

        self.control(f"observe {TRACE_PORT}")
        device.trace_records(True)
        device.trace_start(TRACE_PORT)
        device.wait(CAPTURE_SECONDS)
        device.trace_stop()
        self.control("observe stop")

        samples_path = self.scratch / "samples.trace"
        records_path = self.scratch / "records.trace"
        device.readout_samples(str(samples_path))
        device.readout_records(str(records_path))
        device.trace_records(False)
        self.control("streams stop")
        self.control(f"dump samples {self.scratch / 'seen_samples.txt'}")
        self.control(f"dump records {self.scratch / 'seen_records.txt'}")
        status = self.finish()
        self.assertGreater(status["compared"], 1000, "pin samples compared with the model")

        # samples: one unbroken run of the port's resampler output
        csv_path = self.scratch / "samples.csv"
        header, lines = tracefile.decode(str(samples_path), str(csv_path))
        self.assertEqual((header.contents, header.port, header.lost), (tracefile.SAMPLES, TRACE_PORT, 0))
        with open(csv_path, newline="") as table:
            rows = list(csv.DictReader(table))
        stored = [(int(row["i"]), int(row["q"])) for row in rows]
        self.assertEqual(lines, len(stored))
        self.assertEqual(len(stored), header.pointer // 4)
        self.assertGreater(len(stored), CAPTURE_SECONDS * 1e9 / SAMPLE_NS - 250)
        self.assertEqual([int(row["time_ns"]) for row in rows[:3]], [0, SAMPLE_NS, 2 * SAMPLE_NS])
        self.assertTrue(any(stored), "only zero samples stored")
        seen = seen_samples(self.scratch / "seen_samples.txt")
        self.assertEqual(len(find_run(seen, stored)), 1,
                         f"{len(stored)} stored samples are not exactly one run of the {len(seen)} seen")

        # records: a run of those the DPLL gave, field by field
        header, body = tracefile.read_trace(str(records_path))
        self.assertEqual((header.contents, header.lost), (tracefile.RECORDS, 0))
        stored = [(record.capture, record.mode, record.locked, record.ptp_locked, record.error, record.ratio,
                   record.levels) for record in tracefile.records(body)]
        self.assertGreaterEqual(len(stored), 4)
        seen = seen_records(self.scratch / "seen_records.txt")
        self.assertEqual(len(find_run(seen, stored)), 1,
                         f"{len(stored)} stored records are not exactly one run of the {len(seen)} given")


if __name__ == "__main__":
    unittest.main()
