USB command protocol
--------------------

The USB FIFO bridge gives the host access to the register bus through the bridge chip's
synchronous 245 FIFO mode. The host writes commands into the chip, and the bridge reads them,
carries each register access out as a master of the register bus and writes one answer back per
command. Answers come back in the order of the commands. The host may send several commands
without waiting for their answers. Fields of more than one byte are sent most significant byte
first.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command byte
     - Command
     - Bytes that follow
     - Answer
   * - 0x01
     - register write
     - address (2), data (4)
     - status
   * - 0x02
     - register read
     - address (2)
     - status, data (4)
   * - 0x10
     - trace status
     - none
     - status, data (4)
   * - 0x11
     - trace read
     - byte count (4)
     - status, trace data, final status
   * - any other
     - unknown
     - none
     - status

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - done, the access has been acknowledged on the register bus
   * - 0x01
     - unknown command byte, which is taken as a command of one byte
   * - 0x02
     - not available, because the SDRAM is not ready or the trace unit is in reset
   * - 0x03
     - refused, a register write that the bus did not carry out because the firmware owns the
       register while the CPU runs (interface reference, "Register bus")

The address is the 16-bit byte address of the register bus. The bus acknowledges every address,
so an unused address reads as zero and ignores a write, as described under "Register bus", and
no status reports it. The one write that the bus refuses, to a register that the firmware owns while
the CPU runs, is answered with 0x03 instead of 0x00. A write is answered only after its acknowledgement, so a received answer
means that the register has been written.

Trace commands
~~~~~~~~~~~~~~

Both trace commands are answered in their place in the order. When the bridge parses one while
the trace unit's ``readout_ready`` is low, its answer is the single status byte 0x02, and the byte
count of a trace read is ignored.

The trace status command is carried out as a register read of ``STATUS`` in the trace unit's
window (address 0x0B08). Its answer is 0x00 followed by the four bytes of that register.

The trace read command reads from the trace unit's readout pointer, which a register write of
``READ_ADDRESS`` (0x0B20) sets. Bits 1:0 of the byte count are ignored, so ``N`` is the count
rounded down to a multiple of 4. The answer is the status byte 0x00, then exactly ``N`` bytes of
the SDRAM in address order, then a final status byte:

.. list-table::
   :header-rows: 1

   * - Final status
     - Meaning
   * - 0x00
     - every byte was read from the SDRAM
   * - 0x02
     - the trace unit became unavailable during the read, and every byte from that point on was
       sent as 0x00

An ``N`` of zero gives the two status bytes alone. The bridge asks the trace unit for the data
when the answer's first byte is due, so every command sent before the trace read, a write of
``READ_ADDRESS`` included, has been carried out by then. Trace data leave at one byte every three
``usb_clk`` cycles, 20 MB/s. While the bridge waits for trace data it goes on reading commands
from the chip. Only read, trace status and trace read answers carry data.

The bridge is the first of the two masters of the register bus, so its request is granted
before the CPU's when both arrive in the same cycle. It makes one access at a time and holds
``req``, ``we``, ``addr`` and ``wdata`` until ``ack``.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Use
   * - ``usb_clkout``
     - in
     - 60 MHz from the bridge chip, reaches PLL C through fabric and becomes ``usb_clk``
   * - ``usb_d[7:0]``
     - in and out
     - data, driven by the chip while ``usb_oe_n`` is low and by the FPGA only while writing
   * - ``usb_rxf_n``
     - in
     - low while the chip holds bytes from the host
   * - ``usb_txe_n``
     - in
     - low while the chip can take bytes for the host
   * - ``usb_oe_n``
     - out
     - low to let the chip drive ``usb_d``
   * - ``usb_rd_n``
     - out
     - low to take a byte at each rising edge
   * - ``usb_wr_n``
     - out
     - low to hand the byte on ``usb_d`` to the chip at the next rising edge

Every pin is registered in ``usb_clk``. The input registers and the registers of the strobes and
of the data outputs carry ``syn_useioff``, so that nextpnr places them in the I/O cells and stops
with an error if it cannot. The data enable stays in the fabric, because the tristate buffer takes
it through an inverter. It rises one cycle before the first ``usb_wr_n`` strobe of an answer and
falls one cycle before ``usb_oe_n`` can go low, so its route and the buffer's turn-on have a whole
cycle more than the data.

A byte is read at a rising edge at which ``usb_oe_n``, ``usb_rd_n`` and ``usb_rxf_n`` are all low,
and ``usb_oe_n`` goes low one cycle before ``usb_rd_n``. The FPGA sees ``usb_rxf_n`` one edge late,
so up to three bytes can arrive after it decides to stop. A receive buffer of eight bytes takes
them, and reading stops while it holds more than five.

A byte is written at a rising edge at which ``usb_wr_n`` and ``usb_txe_n`` are both low. The
FPGA also sees ``usb_txe_n`` one edge late, so it strobes ``usb_wr_n`` at every second edge and
shows the next byte only after it has seen whether the last one was taken. This limits answers
to 30 MB/s, but it assumes nothing about how long ``usb_txe_n`` stays high. A write that starts
from the idle bus drives ``usb_d`` with its first byte for one cycle before the first strobe, so
each such start takes one cycle more. Reads run at one byte per clock.

The bus turns around through one idle cycle. ``usb_d`` is driven by the FPGA no sooner than one
cycle after ``usb_oe_n`` has gone high, and ``usb_oe_n`` goes low no sooner than one cycle after
the FPGA has released ``usb_d``. While an answer is waiting and the chip can take it, a read is
ended and the answer is written first.

.. list-table::
   :header-rows: 1

   * - Bridge chip figure
     - Value
     - Source
   * - outputs (``usb_d``, ``usb_rxf_n``, ``usb_txe_n``) change after CLKOUT
     - 1.0 to 7.15 ns
     - assumed
   * - ``usb_d`` driven or released after ``usb_oe_n`` changes
     - under 10 ns
     - assumed
   * - ``usb_oe_n`` low before ``usb_rd_n`` low
     - one clock
     - assumed

The input and output margins at the pins are derived in Budgets (USB 245 synchronous FIFO,
60 MHz).

Crossings
~~~~~~~~~

Commands cross from ``usb_clk`` to ``sys_clk``, and answers back, through two FIFOs of 16
entries with Gray-coded pointers in distributed RAM. A command entry holds its kind, address and
data (51 bits), an answer entry its kind and data (35 bits). A trace read takes this path too,
with its byte count as data and no bus access, so that its answer keeps its place. Trace data
come from the trace unit's own readout FIFO in ``usb_clk``. A handshake with held values would
carry one command per round trip of about 150 ns and leave the bus idle in between. The FIFOs
let the host keep commands outstanding, and each pointer moves by one entry at a time, so its
Gray code changes in one bit.

Both ends of both FIFOs are reset by a reset of either clock domain. The reset is asserted
asynchronously in both domains and released through two flops of each domain's clock, because
a pointer reset on one side alone would look to the other side like a jump of many entries.

Resets and partial commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After every reset of the bridge the parser drops every byte it reads until the chip's receive
FIFO has stayed empty for 65,536 ``usb_clk`` cycles (1.09 ms). This flush keeps the rest of a
command cut by the reset from being parsed as a new command. The same pause in the middle of a
command drops the bytes received so far, without an answer. The host must therefore send each
command in one write, so that its bytes never pause that long, and must wait 1.09 ms after
power-up before its first command.

.. list-table::
   :header-rows: 1

   * - Reset
     - ``usb_clk`` side
     - ``sys_clk`` side
   * - ``usb_clk`` alone (``SOFT_RESET`` bit 4, PLL C unlock)
     - reset at once, held until both FIFOs have been emptied, then flush
     - The reset is seen through two ``sys_clk`` flops, and from the third edge after it
       begins the master takes no command. An access already on the bus runs to its ``ack`` and
       its answer is dropped, and the master returns to IDLE. Both ends of both FIFOs are then
       emptied together. Registers keep their values.
   * - ``sys_clk``
     - held in reset until at least two ``usb_clk`` cycles after the ``sys_clk`` reset ends,
       then flush
     - reset, together with the register bus, which abandons an access in progress

While CLKOUT is absent, PLL C stays unlocked, so the ``usb_clk`` side stays in reset and the
``sys_clk`` side keeps both FIFOs empty until the clock returns.

In either case the commands that were carried out form a prefix of those sent, in order. A
partly read command, the commands waiting in the command FIFO and every command sent before the
flush ends are dropped without an answer. The answers waiting in the answer FIFO are lost, and
an answer that was being written can end early. The host therefore receives the answers to a
prefix of its commands, the last one possibly incomplete, and then nothing. No byte is read,
and no new access is started, while either side is in reset.

The host recovers by resending. When an answer is missing for 10 ms, it stops sending, waits
until nothing has arrived for 2 ms and at least 2 ms have passed since its last byte, discards an
incomplete answer, and sends again the commands that were not answered. A write among them may
already have been carried out. Repeating it is harmless for most registers, but a repeated
``TOD_STEP`` steps the 1588 clock twice, so the host must read such state back before it writes
again. A write of ``SOFT_RESET`` bit 4 resets
the bridge that carries it and is never answered.

Verification
~~~~~~~~~~~~

The testbench in ``tests/unit/usb`` runs the bridge against a model of the bridge chip with the
assumed output delays, a host with a reference register file, and a register file on the bus,
with ``sys_clk`` at 50 MHz and CLKOUT at 60 MHz and ±400 ppm. ``make -C tests/unit/usb test``
runs it. ``make -C tests/unit/usb mutants`` plants bugs in copies of the bridge and checks that
the named check of the testbench reports each one. The testbench leaves the trace readout port
unconnected, so it checks the trace commands only in their 0x02 form. The answers that carry
trace data are checked by the top-level test ``t_trace_capture``, which reads both trace areas
through the bridge.

.. list-table::
   :header-rows: 1

   * - Check
     - Condition
   * - ``answer``
     - answer bytes equal the reference, or after a reset are a prefix of it
   * - ``access``
     - bus accesses follow the commands in order, none missing, repeated or added
   * - ``bus_protocol``
     - the request is held unchanged until ``ack`` and never raised in the ``sys_clk`` reset
   * - ``register_file``
     - the bus register file equals the reference at the end
   * - ``gray``
     - each FIFO pointer changes in at most one bit per clock
   * - ``contention``
     - ``usb_d`` is never driven by the FPGA while ``usb_oe_n`` is low or the chip drives it
   * - ``pin_sequence``
     - ``usb_rd_n`` is low only at an edge where ``usb_oe_n`` was also low at the edge before
   * - ``enable_lead``
     - every fall of ``usb_wr_n`` at the pins follows a whole cycle in which ``usb_d`` was driven
   * - ``reset_transfer``
     - no byte moves, and every strobe is inactive, while either side is in reset
   * - ``back_pressure``
     - with the chip full, the bridge stops taking commands
   * - ``receive_buffer``
     - the receive buffer never holds more than its eight bytes
   * - ``refused``
     - a write that the bus refuses is answered 0x03, and one right after the write that sets
       ``HOLD`` is carried out
   * - ``watchdog``
     - the run ends within 40 ms of simulated time
   * - RTL assertions
     - no receive buffer overflow and no ``usb_d`` enable with ``usb_oe_n`` low, in any testbench
