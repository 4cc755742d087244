def open_transport(sim=None, ftdi=None, simulator=None, **options):
    """Open the testbench socket at sim or the bridge chip at the pyftdi URL ftdi. Given a
    simulator binary, the testbench is started on the socket first, and options such as plusargs
    and log_path go to SimTransport."""
    if (sim is None) == (ftdi is None):
        raise ValueError("name exactly one of a simulation socket and an FTDI URL")
    if sim is not None:
        from .transport_sim import SimTransport
        return SimTransport(sim, simulator=simulator, **options)
    if simulator is not None or options:
        raise ValueError("a simulator and its options go with a simulation socket")
    from .transport_ft245 import FT245Transport
    return FT245Transport(ftdi)


# the classes load on first use, so that pyftdi is needed only for the hardware
def __getattr__(name):
    if name == "SimTransport":
        from .transport_sim import SimTransport
        return SimTransport
    if name == "FT245Transport":
        from .transport_ft245 import FT245Transport
        return FT245Transport
    raise AttributeError(f"module {__name__} has no attribute {name}")
