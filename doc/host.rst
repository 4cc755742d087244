Host software guide
===================

The host library ``rpdhost`` reads and writes the subsystem's registers and reads its trace
memory through the USB bridge. It is written in Python 3.11 with the standard library alone and
reaches the bridge through one of two transports: the bridge chip, through ``pyftdi``, or the
top-level testbench, through a Unix socket into its USB host model. Everything above the
transport is the same code in both cases. The command-line tool ``rpdhost`` gives a lab user the
library's operations. The layers, the register map, the trace file format and the command list
are specified in the Timing subsystem specification (Host software), and the bridge's commands
in USB command protocol.

Installation
------------

The library is kept in ``host/`` and runs from a checkout without installation, through the
script ``host/rpdctl``::

    host/rpdctl --sim build/host.sock status

It can also be installed with pip, which adds the ``rpdhost`` command. The second form adds
``pyftdi``, which only the hardware transport needs, and which in turn needs the libusb 1.0
library of the system::

    python3 -m pip install ./host
    python3 -m pip install './host[ftdi]'

pip builds the package in place and leaves ``host/build`` and ``host/rpdhost.egg-info`` behind,
which are not part of the checkout.

``python3 -m rpdhost`` runs the same tool. The register map ``host/rpdhost/regmap.py`` is
generated from ``regmap/registers.toml`` by ``scripts/gen_regmap.py`` and is committed, so the
library reads neither the TOML file nor the generator.

Connection
----------

The transport is chosen by the first option. Every command except ``decode`` needs one of them.

.. list-table::
   :header-rows: 1

   * - Option
     - Target
     - Notes
   * - ``--ftdi URL``
     - the bridge chip
     - A ``pyftdi`` URL, for example ``ftdi://ftdi:232h/1``. The chip's EEPROM must select 245
       FIFO mode for the channel, and the user must have access to the USB device. The
       transport sets synchronous FIFO mode, a latency timer of 1 ms and hardware flow control,
       and purges the chip's buffers.
   * - ``--sim PATH``
     - the top-level testbench
     - The socket on which a testbench run of ``t_host_link`` listens. A run serves one call of
       the tool after another, with simulated time stopped in between, until a call ends it.
   * - ``--simulator BINARY``
     - the testbench
     - starts the testbench binary on the ``--sim`` socket first, with a ``--plusarg`` option
       for each plusarg
   * - ``--end-run``
     - the testbench
     - ends the run after the command, with a failure when the command failed
   * - ``--timeout SECONDS``
     - either
     - time without an answer byte after which the line is recovered, 0.01 by default

The testbench is built with ``make -C tb build-ci`` and started from the top of the checkout,
which holds the images that the design reads. It ends at ``+limit_us`` of simulated time, 60 ms
by default, or when a call ends it::

    build/tb/ci/Vrpd_tb +test=t_host_link +host_socket=/tmp/rpd.sock +limit_us=100000 &
    host/rpdctl --sim /tmp/rpd.sock trace start 2
    host/rpdctl --sim /tmp/rpd.sock wait 0.0003
    host/rpdctl --sim /tmp/rpd.sock --end-run readout samples samples.trace

A run waits up to 600 s of wall time for the next call (``+host_reconnect_s``) and fails when
none comes. In this test the testbench follows the host's ``DELAY_TRIM`` writes, and it fails
the run on a write that changes ``LATENCY_NS`` or ``EARLY_LIMIT`` or sets ``SOFT_RESET`` bit 0,
1 or 2, which its scoreboard cannot follow.

When the session opens, the library reads and drops bytes until the line has been quiet for
2 ms, which covers the bridge's flush of 1.09 ms after a reset and the rest of an answer that an
earlier session left behind, for example a trace read cut short by Ctrl-C. It then reads ``ID``
and stops with ``ProtocolError`` unless it is 0x52504431. Commands are sent in closed batches
of up to 16 (the depth of the bridge's command FIFO) and two trace reads, each batch in one
write, and the next batch only after every answer of the one before has arrived. A command sent
while an answer is missing could be carried out after a reset had dropped earlier ones, and its
answer taken for theirs. The answers of the writes and reads of a batch are asked for in one
transport read. A status other than 0x00 is raised after the whole batch has been answered, so
the stream never falls out of step on a refused write.

.. list-table::
   :header-rows: 1

   * - Status or fault
     - Exception
   * - 0x01, unknown command
     - ``UnknownCommandError``
   * - 0x02, not available, or a trace read whose final status is 0x02
     - ``NotAvailableError``
   * - 0x03, write refused while the CPU runs
     - ``RefusedError``
   * - no answer byte within the time-out
     - ``AnswerTimeoutError``
   * - an answer that cannot belong to its command
     - ``ProtocolError``
   * - an ``ID`` other than 0x52504431 at session open
     - ``ProtocolError``
   * - a write to a read-only register, a read of a write-only one, a value outside its field,
       a write of a firmware register without ``HOLD``
     - ``AccessError``, raised before anything is sent
   * - ``HOLD`` found clear after a recovery during a memory access
     - ``HoldLostError``
   * - readback mismatch after a firmware load
     - ``VerifyError``

When an answer is missing, the library follows the recovery of the USB command protocol. It
reads and drops bytes until the line has been quiet for 2 ms, and sends again the commands of
the batch that were not answered, twice at most. It does not resend an access that acts when it
is carried out: a ``TOD_CTRL`` write with ``SET`` or ``STEP``, a ``TRACE_COMMAND`` write with
``START``, any ``SOFT_RESET`` or ``MDIO_COMMAND`` write, a write of ``PTP_RELEASE`` or
``TX_START``, any access of ``MEM_DATA`` (each moves ``MEM_ADDR`` on) and a trace read (the
readout pointer has moved). It raises ``AnswerTimeoutError`` instead, which carries the answers
received, the bytes of the incomplete answer and the commands not answered, and whose message
names the access. A recovery also makes the library forget whether ``HOLD`` is set, because a
``sys_clk`` reset clears it unseen. Every failing command exits with status 1 and a message that
names the command and its register.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``status``
     - reads the system, DPLL, DAC, CPU and trace registers, every counter, the 1588 time and
       each port's level and trim in batches of 16, and prints them by name with their
       fields, then the DPLL mode, lock, ratio offset in ppm and phase error in ns
   * - ``read NAME [--port P] [--index I]``
     - reads a register, or one field as ``NAME.FIELD``. ``--port`` is needed for a port
       register, and a word of ``PTP_DATA`` is selected with ``--index`` or as
       ``PTP_DATA[I]``. ``TOD_SEC_LO`` and ``TOD_NS`` are read with a warning, because they hold
       the snapshot of the last ``TOD_SEC_HI`` read or the last value written.
   * - ``time``
     - reads ``TOD_SEC_HI``, ``TOD_SEC_LO`` and ``TOD_NS`` in one batch and prints the time
   * - ``memory ADDRESS [COUNT]``
     - reads words of the CPU memory from a byte address, with the CPU held
   * - ``write NAME VALUE [--port P] [--force]``
     - writes a register or a field. A field is written by a read, a change of its bits and a
       write back. ``VALUE`` takes the prefixes 0x and 0b and a sign.
   * - ``dump``
     - reads every readable register, every port and array word included, with its address.
       ``MEM_DATA`` is left out, because a read of it moves ``MEM_ADDR``. ``TOD_SEC_HI`` is read
       just before ``TOD_SEC_LO`` and ``TOD_NS``, so the three show one snapshot, which replaces
       the host's copies of the time.
   * - ``hold``, ``release``
     - sets or clears ``HOLD`` and prints ``CPU_STATUS``. ``hold`` also writes ``CONTROL`` to 0.
   * - ``load IMAGE [--release]``
     - loads a firmware image (the ``firmware.hex`` format of ``firmware/elf2hex.py``, or an
       ELF file) and reads it back
   * - ``trim PORT VALUE [--ns]``
     - sets a port's delay trim in input samples, or in ns with ``--ns``
   * - ``trace start PORT``, ``trace stop``, ``trace records on|off``, ``trace status``
     - trace control, each followed by the trace status, read as registers. ``trace start``
       first prints ``LOST_SAMPLES`` as it was before the start.
   * - ``readout samples|records FILE``
     - reads the sample area or the record ring into a trace file
   * - ``decode FILE CSV``
     - writes the CSV of a trace file, with no transport
   * - ``levels``
     - committed words and descriptors of every queue
   * - ``wait SECONDS``
     - lets time pass, in real time on the hardware and in simulated time in the testbench
   * - ``batch FILE``
     - runs the commands of a file, one a line, in one session, and stops at the first
       failure. Lines starting with ``#`` are skipped.

Examples::

    rpdhost --ftdi ftdi://ftdi:232h/1 status
    rpdhost --ftdi ftdi://ftdi:232h/1 read STATUS.DPLL_MODE
    rpdhost --ftdi ftdi://ftdi:232h/1 write LATENCY_NS 4200
    rpdhost --ftdi ftdi://ftdi:232h/1 read LATE_DROPS --port 2
    rpdhost --ftdi ftdi://ftdi:232h/1 trim 1 -12.5 --ns
    rpdhost --ftdi ftdi://ftdi:232h/1 load build/timing-model/firmware/firmware.elf --release

Register access
~~~~~~~~~~~~~~~

Registers are named as in the interface reference, with the trace unit's ``TRACE_CONTROL``,
``TRACE_COMMAND`` and ``TRACE_STATUS`` and the DAC transmitter's ``DAC_TX_STATUS`` as the
register map gives them. A write of a register whose owner is ``firmware`` or ``either`` is
refused by the library until it has seen ``HOLD`` set in this session, by its own write or by a
read of ``CPU_CONTROL``, which it makes when it does not know. ``--force`` sends such a write
anyway. The bus then carries out a write of an ``either`` register, and refuses one of the three
``firmware`` registers with status 0x03. The host's own copies of the time and step registers
(``TOD_SEC_HI``, ``TOD_SEC_LO``, ``TOD_NS``, ``STEP_SEC``, ``STEP_NS``) are written at any time,
because the firmware never sees them. They take effect only through ``TOD_CTRL``, which needs
``HOLD``.

A field is written by a read, a change of its bits and a write back, which is not atomic
against the firmware. A field of a write-only register (``SOFT_RESET``, ``TRACE_COMMAND``,
``TOD_CTRL``, ``PTP_RELEASE``, ``TX_START``) and the field of ``TOD_SEC_HI`` are written with
every other bit zero and no read, because a read of ``TOD_SEC_HI`` takes a snapshot over the
host's copies of ``TOD_SEC_LO`` and ``TOD_NS``. Signed registers and fields (``CAL_NS``,
``RATE_ADJ``, ``STEP_SEC``, ``STEP_NS``, ``DELAY_TRIM.TRIM``) take negative values and are shown
signed.

A write of a counter (``rc``) clears it. A write of ``SPLIT`` is refused while a sample capture
runs or ``RECORD_ENABLE`` is set. A write of ``SOFT_RESET`` with bit 4 (``USB``) resets the
bridge that carries it and is never answered, so the library sends it alone, waits 1.2 ms and
then recovers the line as after a missing answer.

The settings that a lab user changes are the DPLL's ``LATENCY_NS``, ``CAL_NS``, ``KP``, ``KI``,
``STEP_LIMIT`` and ``EARLY_LIMIT``, the trace unit's ``SPLIT``, ``PHY_CONTROL`` and
``SOFT_RESET``, all written with ``write``, and the delay trim.

Firmware load
~~~~~~~~~~~~~

``load`` sets ``HOLD`` and clears ``CONTROL``, writes ``MEM_ADDR`` to 0 and the 8,192 words of
the image through ``MEM_DATA``, then writes ``MEM_ADDR`` to 0 again and reads every word back. A
word that differs fails the load with its address. ``MEM_ADDR`` must also have wrapped to 0
after the 8,192 reads, which shows that no access was lost. Words that an ELF file does not fill
are written as zero, because the memory keeps its contents through every reset. The core stays
held unless ``--release`` is given.

Clearing ``CONTROL`` tells the DPLL that PTP is lost, so that it enters holdover while the PTP
slave is stopped. The firmware reports PTP again once it runs and locks.

When an answer is missing during the writes or the readback, the library recovers the line,
reads ``CPU_CONTROL`` and, with ``HOLD`` still set, writes ``MEM_ADDR`` to the first word whose
answer is missing and goes on from there. A clear ``HOLD`` means a ``sys_clk`` reset, which let
the core run from address 0, and the load starts again from the hold. ``Device.read_memory`` and
``Device.write_memory`` give the same accesses to a script, and ``memory`` the reads to the
command line.

Delay trim
~~~~~~~~~~

``trim`` rounds the value to 2^-16 input sample (about 2.44 ps) and refuses values outside -0.5
to +0.49998 samples (-80 to +79.998 ns, 160 ns per input sample). It prints the trim that was
set. A trim is lowered only while the port's next burst is due more than about 1.2 us later, and
changed only between bursts at least 23 sample periods apart (interface reference, Ports). The
library cannot see the bursts and does not check either rule.

Trace capture and readout
-------------------------

A sample capture is started with ``trace start PORT``, which writes the port into
``TRACE_CONTROL`` and ``START`` into ``TRACE_COMMAND``, and ended with ``trace stop`` or when the
sample area is full. The record ring is switched on and off with ``trace records on|off``, and
each switch-on restarts it at its first record.

``LOST_SAMPLES`` is never cleared by a write, so ``trace start`` prints it as it was before the
start, to be compared with the value in the trace file. ``readout`` and ``decode`` warn when a
sample file's header gives a value other than zero. The port in the header is
``TRACE_CONTROL.PORT`` at the readout, which is the captured port unless ``PORT`` was written
after the ``START``.

``readout samples FILE`` stops a running capture and waits for ``CAPTURE`` to clear, then reads
from byte address 0 up to ``SAMPLE_POINTER``. ``readout records FILE`` reads the records from the
start of the ring up to the ``RECORD_POINTER`` read at its start. When ``WRAPPED`` is set, it
reads the whole ring, oldest first, except the slot at the pointer, which the controller writes
next. The readout moves on at about 1,250 records per millisecond and the controller writes one,
so no other record is overwritten before it is read unless the host reads more slowly than
16 kB/s. The ring's end lies at the end of the memory, where the readout pointer wraps to 0, so a
wrapped ring is read in two parts. The second part's ``READ_ADDRESS`` write is
sent only after the first part has been answered in full, because the bus would otherwise carry
it out while the first part's last trace read still runs. After the read the tool prints how many
records were written during it and every place where the capture number does not follow the one
before. Such a break means a lost record, a restart of the ring, or an overwritten record at the
old end when the host read slower than 20 MB/s.

Each part is read in trace reads of 64 KB, two to a batch. A trace read is kept only when its
final status is 0x00. When a trace read finds the trace unit not ready, ends with the final
status 0x02 or times out, the readout stops, the trace file is closed with the data of the good
trace reads before it and a header that counts them, and the tool exits with status 1 and the
number of bytes kept. The file is then a valid, shorter trace file.

Trace files and decoding
------------------------

A trace file holds a 64-byte header and the bytes read, oldest first, in the layout of the
specification (Host software, Trace file). The header records the contents (samples or records),
the byte count, the address of the first byte, and ``SPLIT``, ``TRACE_STATUS``, the pointer, the
loss counter and the port as read at the start of the readout. ``decode`` checks the header,
the byte count against the file and whole entries, and writes one CSV line per entry.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
     - Unit
   * - ``index``, ``time_ns``
     - sample number from the first, and its time at 40 ns per output sample
     - ns
   * - ``i``, ``q``
     - the sample, signed 16 bits
     -
   * - ``capture``
     - capture number, counted from the ``sys_clk`` reset, modulo 65,536
     -
   * - ``mode``, ``locked``, ``ptp_locked``
     - DPLL mode by name, DPLL lock and ``PTP_LOCKED``
     -
   * - ``phase_error_ns``
     - phase error ``e``, saturated at 24 bits of 1/16 ns
     - ns
   * - ``ratio_offset``, ``ratio_ppm``
     - ``r - 2^38``, saturated at 28 bits, in units of 2^-38 of the nominal ratio and in ppm
     - 2^-38, ppm
   * - ``level0`` to ``level3``
     - committed words of each queue when the record was taken
     - words

The decoder is also a library function, ``rpdhost.tracefile.decode(path, csv_path)``, and
``read_trace``, ``samples`` and ``records`` give the header and the decoded entries to a script.

Use from Python
---------------

::

    from rpdhost import Device, open_transport

    device = Device.open(open_transport(ftdi="ftdi://ftdi:232h/1"))
    try:
        status = device.status()
        print(status.mode, status.ratio_ppm, status.seconds, status.nanoseconds)
        device.registers.write("KP", 2684)
        device.trim(0, 0.25)
        device.trace_records(True)
        device.readout_records("records.trace")
    finally:
        device.close()

``device.registers`` reads and writes by name, port and field, and ``device.bridge.execute``
sends a list of commands from ``rpdhost.protocol`` in closed batches and returns their answers.
``device.bridge.send_raw(code)`` sends a one-byte command, for example an unknown one, and
returns its answer. ``device.trace_status()`` returns the trace registers by name, with the
fields of ``TRACE_STATUS`` and ``TRACE_CONTROL`` also given by name and as attributes
(``status["READY"]``, ``status.capture``, ``status.samples``). ``device.time()`` returns the
1588 seconds and nanoseconds of one snapshot. The transport is any object with ``write``,
``read``, ``wait`` and ``close``, so the library runs against a byte-level model of the bridge as
well.

``open_transport(sim=PATH, simulator=BINARY, plusargs=[...])`` starts the testbench and connects
to it. Such a transport ends the run when it is closed, and ``transport.passed`` then tells
whether the testbench passed. ``close(end=False)`` leaves the run for another session, and a
transport that only connected takes ``close(end=True)`` to end it.

Comparison with the loop model
------------------------------

The decoded DPLL records are not compared with the bit-exact model from the host. The model's
loop tool (``model/tools/loop.cpp``) runs its own grandmaster, network and firmware servo and
prints a text summary per trace interval (mode, lock, error in ns, ratio in ppm), not trace
records, and a run on the board or in the testbench is never the same run as a loop case. The
top-level testbench compares every trace record that the RTL forms with the model's record in
its scoreboard, where the model is driven with the RTL's own captures.

Verification
------------

The unit tests in ``host/tests`` check the decoder, the register map and the cases of the host
software review from the documents, the last against a byte-level model of the bridge, its
resets and the trace unit (``test_review.py``). The host-level tests in ``host/tests/sim``
(``make host-test``) run the library against the RTL through ``t_host_link``.

The session handling of ``t_host_link`` and its watch of host writes were run on the testbench
of commit c244748 with the library of commit d216f6b, one run per case, each driven from Python
through ``open_transport``. The planted case ran on a copy of the checkout in which the two
announcements of a ``DELAY_TRIM`` write had been removed.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - three sessions on one run: ``SPLIT`` written in the first and read back in the second,
       ``ID`` read in the third, which ends the run
     - PASS, 3 sessions
   * - the host closes the socket without ``X`` or ``Q``
     - FAIL, "host link closed without Q or X"
   * - ``Q`` with the host's failure
     - FAIL, "the host software reported a failure"
   * - ``DELAY_TRIM`` of port 1 set to -0.25 sample while the streams run
     - PASS, 1 write followed, 8 launches with the trim, 13,707 pin samples compared
   * - the same with the announcements removed (planted)
     - FAIL, "port 1: the scheduler uses a trim of -16384, which was never written"
   * - ``LATENCY_NS`` written to 4200, ``EARLY_LIMIT`` to 1000, ``SOFT_RESET.RX`` to 1
     - FAIL in each run, naming the write
   * - ``LATENCY_NS`` written to 4000, its value
     - PASS

The tool itself was run against ``t_host_link`` on the CI simulator of commit d2df433, with the
library of commit e5291ae and this batch file (paths shortened), in 103 s of wall time. That
library still skipped 16 records more than the records written during a wrapped ring's read,
and sent commands as answers arrived:

::

    status
    hold
    load rtl/cpu/firmware.hex
    write LATENCY_NS 4000
    read LATENCY_NS
    read STATUS.DPLL_MODE
    levels
    trace records on
    trace start 3
    wait 0.0003
    trace stop
    trace records off
    readout samples samples.trace
    readout records records.trace
    trace status
    dump
    write SPLIT 32767
    trace records on
    wait 0.0032
    readout records wrapped.trace
    trace records off
    write SPLIT 30720

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - firmware load
     - 8,192 words written and read back equal
   * - sample readout, port 3, 0.3 ms
     - 30,704 bytes, decoded to 7,676 samples
   * - record ring
     - 128 bytes, decoded to 8 records with capture numbers 244 to 251
   * - wrapped ring of one page (64 records)
     - 17 oldest records skipped, 752 bytes read in two parts from 0x1FFFE10, decoded to 47
       records with capture numbers 346 to 392 and no break
   * - testbench
     - PASS, 395 DPLL captures, messages and trace records equal to the model, no USB pin or
       protocol error

The hardware transport has never been run against a bridge chip, because the machines of the
project have none. With ``pyftdi`` 0.57.2 installed it was imported, its calls were checked
against the ``Ftdi`` class, and it was constructed around a stand-in for the ``Ftdi`` object.
Opening a real URL there fails with ``No backend available``, because no libusb library is
installed. Its mode setting, latency timer, flow control and time-out handling are therefore
unproven on hardware, and so is the readout rate of 20 MB/s on a real USB host.
