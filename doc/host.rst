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
       transport sets synchronous FIFO mode, a latency timer of 2 ms and hardware flow control,
       and purges the chip's buffers.
   * - ``--sim PATH``
     - the top-level testbench
     - The socket on which a testbench run of ``t_host_link`` listens. A run serves one
       connection and ends when the tool closes it, so several steps against one run are given
       as a ``batch`` file.
   * - ``--timeout SECONDS``
     - either
     - time without an answer byte after which the line is recovered, 0.01 by default

The testbench is built with ``make -C tb build-ci`` and started from the top of the checkout,
which holds the images that the design reads. It ends at ``+limit_us`` of simulated time, 60 ms
by default::

    build/tb/ci/Vrpd_tb +test=t_host_link +host_socket=/tmp/rpd.sock +limit_us=100000 &
    host/rpdctl --sim /tmp/rpd.sock batch session.txt

When the session opens, the library reads and drops bytes until the line has been quiet for
2 ms, which covers the bridge's flush of 1.09 ms after a reset and the rest of an answer that an
earlier session left behind, for example a trace read cut short by Ctrl-C. Each batch of
commands is sent in as few writes as the window allows, with up to 16 commands in flight (the
depth of the bridge's command FIFO), and the answers are matched to the commands in order. The
answers of every write and read in flight are asked for in one transport read. A status other
than 0x00 is raised after the whole batch has been answered, so the stream never falls out of
step on a refused write.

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
   * - a write to a read-only register, a read of a write-only one, a value outside its field,
       a write of a firmware register without ``HOLD``
     - ``AccessError``, raised before anything is sent
   * - readback mismatch after a firmware load
     - ``VerifyError``

When an answer is missing, the library follows the recovery of the USB command protocol. It
stops sending, reads and drops bytes until the line has been quiet for 2 ms, and sends again the
commands that were not answered, twice at most. It does not resend a batch that holds an access
whose repetition would do harm: a ``TOD_CTRL`` write with ``SET`` or ``STEP``, any access of
``MEM_DATA`` (each moves ``MEM_ADDR`` on), a write of ``PTP_RELEASE`` or ``TX_START``, and a
trace read (the readout pointer has moved). It then raises ``AnswerTimeoutError``, which carries
the answers received, the bytes of the incomplete answer and the commands not answered. Every
failing command exits with status 1 and a message that names the command and its register.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``status``
     - reads the system, DPLL, DAC, CPU and trace registers, every counter, the 1588 time and
       each port's level and trim in one pipelined batch, and prints them by name with their
       fields, then the DPLL mode, lock, ratio offset in ppm and phase error in ns
   * - ``read NAME [--port P] [--index I]``
     - reads a register, or one field as ``NAME.FIELD``. ``--port`` is needed for a port
       register, ``--index`` selects a word of ``PTP_DATA``.
   * - ``write NAME VALUE [--port P] [--force]``
     - writes a register or a field. A field is written by a read, a change of its bits and a
       write back. ``VALUE`` takes the prefixes 0x and 0b and a sign.
   * - ``dump``
     - reads every readable register, every port and array word included, with its address.
       ``MEM_DATA`` is left out, because a read of it moves ``MEM_ADDR``.
   * - ``hold``, ``release``
     - sets or clears ``HOLD`` and prints ``CPU_STATUS``
   * - ``load IMAGE [--release]``
     - loads a firmware image (the ``firmware.hex`` format of ``firmware/elf2hex.py``, or an
       ELF file) and reads it back
   * - ``trim PORT VALUE [--ns]``
     - sets a port's delay trim in input samples, or in ns with ``--ns``
   * - ``trace start PORT``, ``trace stop``, ``trace records on|off``, ``trace status``
     - trace control, each followed by the trace status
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
refused by the library until it has seen ``HOLD`` set, and the library reads ``CPU_CONTROL``
once to find out. ``--force`` sends such a write anyway. The bus then carries out a write of
an ``either`` register, and refuses one of the three ``firmware`` registers with status 0x03.
A read-modify-write is not atomic against the firmware, which can change the register between
the read and the write.

A write of a counter (``rc``) clears it. A write of ``SPLIT`` is refused while a sample capture
runs or ``RECORD_ENABLE`` is set. A write of ``SOFT_RESET`` with bit 4 (``USB``) resets the
bridge that carries it and is never answered, so the library sends it alone, waits 1.2 ms and
then recovers the line as after a missing answer.

The settings that a lab user changes are the DPLL's ``LATENCY_NS``, ``CAL_NS``, ``KP``, ``KI``,
``STEP_LIMIT`` and ``EARLY_LIMIT``, the trace unit's ``SPLIT``, ``PHY_CONTROL`` and
``SOFT_RESET``, all written with ``write``, and the delay trim.

Firmware load
~~~~~~~~~~~~~

``load`` sets ``HOLD``, writes ``MEM_ADDR`` to 0 and the 8,192 words of the image through
``MEM_DATA``, then writes ``MEM_ADDR`` to 0 again and reads every word back. A word that differs
fails the load with its address. ``MEM_ADDR`` must also have wrapped to 0 after the 8,192 reads,
which shows that no access was lost. Words that an ELF file does not fill are written as zero,
because the memory keeps its contents through every reset. The core stays held unless
``--release`` is given.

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
sample area is full. ``LOST_SAMPLES`` is never cleared by a write, so it is read with ``trace
status`` before the start and compared with the value in the trace file. The record ring is
switched on and off with ``trace records on|off``, and each switch-on restarts it at its first
record.

``readout samples FILE`` stops a running capture and waits for ``CAPTURE`` to clear, then reads
from byte address 0 up to ``SAMPLE_POINTER``. ``readout records FILE`` reads the records from the
start of the ring up to the ``RECORD_POINTER`` read at its start. When ``WRAPPED`` is set, it
reads the whole ring, oldest first, except the oldest records that the controller overwrites
during the read: one per millisecond of the read at 20 MB/s, plus 16. That is 121 records for
the default ring of 2 MB. The ring's end lies at the end of the memory, where the readout pointer
wraps to 0, so a wrapped ring is read in two parts. The second part's ``READ_ADDRESS`` write is
sent only after the first part has been answered in full, because the bus would otherwise carry
it out while the first part's last trace read still runs. After the read the tool prints how many
records were written during it and every place where the capture number does not follow the one
before. Such a break means a lost record, a restart of the ring, or an overwritten record at the
old end when the host read slower than 20 MB/s.

Each part is read in trace reads of 64 KB, with two in flight. A trace read is kept only when its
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
sends a list of commands from ``rpdhost.protocol`` pipelined and returns their answers. The
transport is any object with ``write``, ``read``, ``wait`` and ``close``, so the library runs
against a byte-level model of the bridge as well.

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

The unit tests in ``host/tests`` check the decoder and the register map from the documents, and
the host-level tests in ``host/tests/sim`` (``make host-test``) run the library against the RTL
through ``t_host_link``.

The tool itself was run against ``t_host_link`` on the CI simulator of commit d2df433, with the
library of commit e5291ae and this batch file (paths shortened), in 103 s of wall time:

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
