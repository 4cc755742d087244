import time

LATENCY_MS = 1
CHUNK_BYTES = 1 << 16
IDLE_SLEEP = 0.0002


class FT245Transport:
    """The bridge chip in synchronous 245 FIFO mode through pyftdi."""

    def __init__(self, url, ftdi=None):
        if ftdi is None:
            from pyftdi.ftdi import Ftdi
            ftdi = Ftdi()
        self.ftdi = ftdi
        self.ftdi.open_from_url(url)
        modes = type(self.ftdi).BitMode
        self.ftdi.set_bitmode(0xFF, modes.RESET)
        self.ftdi.set_bitmode(0xFF, modes.SYNCFF)
        self.ftdi.set_latency_timer(LATENCY_MS)
        self.ftdi.set_flowctrl("hw")
        self.ftdi.read_data_set_chunksize(CHUNK_BYTES)
        self.ftdi.write_data_set_chunksize(CHUNK_BYTES)
        self.ftdi.purge_buffers()

    def write(self, data):
        written = self.ftdi.write_data(data)
        if written != len(data):
            raise OSError(f"the bridge chip took {written} of {len(data)} bytes")

    def read(self, count, timeout):
        data = bytearray()
        deadline = time.monotonic() + timeout
        while len(data) < count:
            chunk = self.ftdi.read_data_bytes(count - len(data), attempt=1)
            data += chunk
            if len(data) < count and time.monotonic() >= deadline:
                break
            if not chunk:
                time.sleep(IDLE_SLEEP)
        return bytes(data)

    def wait(self, seconds):
        time.sleep(seconds)

    def close(self):
        self.ftdi.close()
