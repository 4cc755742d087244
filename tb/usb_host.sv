`timescale 1ns/1fs
// verilator coverage_off

// bridge chip in synchronous 245 FIFO mode with the host behind it
module usb_host #(
  parameter real CHIP_OUTPUT_MIN_NS = 1.0,
  parameter real CHIP_OUTPUT_MAX_NS = 7.15,
  parameter real CHIP_ENABLE_NS     = 9.5,
  parameter real FPGA_OUTPUT_NS     = 4.8,
  parameter int  QUIET_CYCLES       = 65536
) (
  input  logic       usb_clkout,
  inout  wire  [7:0] usb_d,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  // observed inside the design: the data output enable and the bridge's own reset
  input  logic       fpga_drive,
  input  logic       bridge_reset
);

  localparam logic [7:0] COMMAND_WRITE        = 8'h01;
  localparam logic [7:0] COMMAND_READ         = 8'h02;
  localparam logic [7:0] COMMAND_TRACE_STATUS = 8'h10;
  localparam logic [7:0] COMMAND_TRACE_READ   = 8'h11;
  localparam logic [7:0] STATUS_DONE          = 8'h00;

  int    errors = 0;
  string first_error = "";

  function automatic void error(input string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 20)
      $display("ERROR [%12.3f ns] usb host: %s", $realtime, text);
  endfunction

  // +usb_fault= spoils what the chip sees, so that each check can be seen to fail: oe_late delays
  // OE# by a cycle, slow_release keeps usb_d driven 3 us after OE# rises, drive_unseen hides the
  // FPGA's data enable, reset_unseen takes the bridge to be in reset throughout
  bit fault_oe_late = 1'b0, fault_slow_release = 1'b0, fault_drive_unseen = 1'b0, fault_reset_unseen = 1'b0;

  initial begin
    string fault;
    if ($value$plusargs("usb_fault=%s", fault)) begin
      fault_oe_late      = fault == "oe_late";
      fault_slow_release = fault == "slow_release";
      fault_drive_unseen = fault == "drive_unseen";
      fault_reset_unseen = fault == "reset_unseen";
    end
  end

  // FPGA outputs as they arrive at the chip, after clock to output and board
  logic       rd_seen, wr_seen, oe_pin, oe_late, oe_seen, drive_pin, drive_seen;
  logic [7:0] data_seen;

  assign #(FPGA_OUTPUT_NS) rd_seen   = usb_rd_n;
  assign #(FPGA_OUTPUT_NS) wr_seen   = usb_wr_n;
  assign #(FPGA_OUTPUT_NS) oe_pin    = usb_oe_n;
  assign #(FPGA_OUTPUT_NS) drive_pin = fpga_drive;
  assign #(FPGA_OUTPUT_NS) data_seen = usb_d;
  assign #(1000.0 / 60.0) oe_late    = oe_pin;
  assign oe_seen    = fault_oe_late ? oe_late : oe_pin;
  assign drive_seen = fault_drive_unseen ? 1'b0 : drive_pin;

  // chip data outputs follow OE# within the assumed enable time
  logic       chip_drive, chip_enable, chip_hold;
  logic [7:0] chip_data = '0;

  assign #(CHIP_ENABLE_NS) chip_enable = oe_seen === 1'b0;
  assign chip_drive = chip_enable || chip_hold;

  initial
    chip_hold = 1'b0;

  always @(negedge chip_enable)
    if (fault_slow_release) begin
      chip_hold = 1'b1;
      #(3000.0);
      chip_hold = 1'b0;
    end
  assign usb_d = chip_drive ? chip_data : 8'hzz;

  logic in_reset;

  assign in_reset = fault_reset_unseen || bridge_reset !== 1'b0;

  always @(chip_drive, drive_seen)
    if (chip_drive && drive_seen === 1'b1)
      error("usb_d driven by the FPGA and the chip at once");

  // host traffic and the chip's flow control
  byte unsigned to_device[$];
  byte unsigned from_device[$];
  int  gap_per_mille = 30;
  int  gap_max = 8;
  int  busy_per_mille = 20;
  int  busy_max = 48;
  bit  hold_answers = 1'b0;
  int  gap = 0;
  int  busy = 0;
  longint bytes_read = 0;
  longint bytes_written = 0;
  longint reset_transfers = 0;
  realtime last_activity = 0.0;
  logic oe_before = 1'b1;

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  always @(posedge usb_clkout) begin : chip
    real delay;

    if (rd_seen === 1'b0 && !(oe_seen === 1'b0 && oe_before === 1'b0))
      error("RD# low without OE# low at this edge and the one before");

    if (usb_rxf_n === 1'b0 && oe_seen === 1'b0 && rd_seen === 1'b0) begin
      if (in_reset) begin
        error("byte read while the bridge is in reset");
        reset_transfers++;
      end
      if (to_device.size() == 0)
        error("byte read with nothing to read");
      else
        void'(to_device.pop_front());
      bytes_read++;
      last_activity = $realtime;
    end

    if (usb_txe_n === 1'b0 && wr_seen === 1'b0) begin
      if (in_reset) begin
        error("byte written while the bridge is in reset");
        reset_transfers++;
      end
      if (drive_seen !== 1'b1)
        error("WR# low while the FPGA does not drive usb_d");
      from_device.push_back(data_seen);
      bytes_written++;
      last_activity = $realtime;
    end
    oe_before = oe_seen;

    // random pauses of the host's data and of the chip's room for answers
    if (gap > 0)
      gap--;
    else if ($urandom_range(999) < gap_per_mille)
      gap = 1 + $urandom_range(gap_max - 1);
    if (busy > 0)
      busy--;
    else if ($urandom_range(999) < busy_per_mille)
      busy = 1 + $urandom_range(busy_max - 1);

    delay = CHIP_OUTPUT_MIN_NS + (CHIP_OUTPUT_MAX_NS - CHIP_OUTPUT_MIN_NS) * real'($urandom_range(1000)) / 1000.0;
    #(delay);
    usb_rxf_n = to_device.size() == 0 || gap > 0;
    usb_txe_n = busy > 0 || hold_answers;
    chip_data = to_device.size() != 0 ? to_device[0] : 8'($urandom);
  end

  // The bridge drops every byte until the chip has stayed empty for QUIET_CYCLES after
  // its reset, so the host sends nothing new until then.
  bit ready = 1'b0;
  int quiet_cycles = 0;
  int flushes = 0;

  always @(posedge usb_clkout or posedge bridge_reset)
    if (bridge_reset !== 1'b0) begin
      ready = 1'b0;
      quiet_cycles = 0;
    end else if (usb_rxf_n === 1'b0) begin
      quiet_cycles = 0;
    end else if (!ready) begin
      quiet_cycles++;
      if (quiet_cycles >= QUIET_CYCLES + 32) begin
        ready = 1'b1;
        flushes++;
      end
    end

  // one command and its answer at a time
  bit  command_busy = 1'b0;
  real timeout_ns = 100000.0;

  task automatic send(input byte unsigned bytes[$]);
    foreach (bytes[i])
      to_device.push_back(bytes[i]);
  endtask

  task automatic transact(input byte unsigned command[$], input int answer_length, output byte unsigned answer[$],
                          output bit complete);
    realtime start;
    while (command_busy || !ready)
      @(posedge usb_clkout);
    command_busy = 1'b1;
    if (from_device.size() != 0) begin
      error($sformatf("%0d answer bytes with no command waiting", from_device.size()));
      from_device.delete();
    end
    send(command);
    start = $realtime;
    while (from_device.size() < answer_length && $realtime - start < timeout_ns)
      @(posedge usb_clkout);
    complete = from_device.size() >= answer_length;
    answer.delete();
    while (answer.size() < answer_length && from_device.size() != 0)
      answer.push_back(from_device.pop_front());
    command_busy = 1'b0;
  endtask

  function automatic void write_command(input logic [15:0] address, input logic [31:0] data,
                                        output byte unsigned bytes[$]);
    bytes.delete();
    bytes.push_back(COMMAND_WRITE);
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
    for (int i = 3; i >= 0; i--)
      bytes.push_back(data[8*i +: 8]);
  endfunction

  function automatic void read_command(input logic [15:0] address, output byte unsigned bytes[$]);
    bytes.delete();
    bytes.push_back(COMMAND_READ);
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
  endfunction

  // the write's status byte is returned, and one other than expected is an error
  task automatic register_write(input logic [15:0] address, input logic [31:0] data, output bit done,
                                output logic [7:0] status, input logic [7:0] expected = STATUS_DONE);
    byte unsigned bytes[$];
    byte unsigned answer[$];
    write_command(address, data, bytes);
    transact(bytes, 1, answer, done);
    status = done ? answer[0] : 8'hxx;
    if (done && answer[0] != expected)
      error($sformatf("write of %08x to %04x answered with status %02x, %02x expected", data, address, answer[0],
                      expected));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data, output bit done);
    byte unsigned bytes[$];
    byte unsigned answer[$];
    read_command(address, bytes);
    transact(bytes, 5, answer, done);
    data = 'x;
    if (done && answer[0] != STATUS_DONE) begin
      error($sformatf("read of %04x answered with status %02x", address, answer[0]));
      done = 1'b0;
    end else if (done)
      data = {answer[1], answer[2], answer[3], answer[4]};
  endtask

  // a string of commands sent in one write, with the total length of their answers
  task automatic raw_command(input byte unsigned command[$], input int answer_length, output byte unsigned answer[$],
                             output bit done);
    transact(command, answer_length, answer, done);
  endtask

  // trace commands: the answer is the status byte 0x02 alone when the trace unit is not ready,
  // otherwise the status byte and the given number of bytes
  task automatic trace_transact(input byte unsigned command[$], input int length, output byte unsigned answer[$],
                                output bit complete);
    realtime start;
    real     limit = timeout_ns + 60.0 * real'(length);
    while (command_busy || !ready)
      @(posedge usb_clkout);
    command_busy = 1'b1;
    if (from_device.size() != 0) begin
      error($sformatf("%0d answer bytes with no command waiting", from_device.size()));
      from_device.delete();
    end
    send(command);
    start = $realtime;
    while ((from_device.size() == 0 || from_device[0] == STATUS_DONE && from_device.size() < 1 + length)
           && $realtime - start < limit)
      @(posedge usb_clkout);
    complete = from_device.size() != 0 && (from_device[0] != STATUS_DONE || from_device.size() >= 1 + length);
    answer = from_device;
    from_device.delete();
    command_busy = 1'b0;
  endtask

  task automatic trace_status(output logic [31:0] status, output bit available, output bit done);
    byte unsigned bytes[$];
    byte unsigned answer[$];
    bytes.push_back(COMMAND_TRACE_STATUS);
    trace_transact(bytes, 4, answer, done);
    available = done && answer[0] == STATUS_DONE;
    status = available ? {answer[1], answer[2], answer[3], answer[4]} : '0;
    if (done && answer.size() != (available ? 5 : 1))
      error($sformatf("trace status answered with %0d bytes", answer.size()));
  endtask

  // count is rounded down to whole words of 4 bytes by the bridge; data holds them, then the final status
  task automatic trace_read(input int count, output byte unsigned data[$], output byte unsigned final_status,
                            output bit available, output bit done);
    byte unsigned bytes[$];
    byte unsigned answer[$];
    int           length = count / 4 * 4;
    bytes.push_back(COMMAND_TRACE_READ);
    for (int i = 3; i >= 0; i--)
      bytes.push_back(8'(count >> (8 * i)));
    trace_transact(bytes, length + 1, answer, done);
    available = done && answer[0] == STATUS_DONE;
    data.delete();
    final_status = 8'hff;
    if (available) begin
      for (int i = 1; i <= length; i++)
        data.push_back(answer[i]);
      final_status = answer[length + 1];
    end
    if (done && answer.size() != (available ? length + 2 : 1))
      error($sformatf("trace read of %0d bytes answered with %0d bytes", length, answer.size()));
  endtask

  // raw byte streams for host software outside the testbench, which frames its own commands
  function automatic void raw_write(input byte unsigned value);
    to_device.push_back(value);
  endfunction

  function automatic int raw_available();
    return from_device.size();
  endfunction

  function automatic byte unsigned raw_read();
    return from_device.pop_front();
  endfunction

  // waits until no byte has moved for quiet_ns, then drops what the host still holds
  task automatic discard(input real quiet_ns);
    do
      @(posedge usb_clkout);
    while ($realtime - last_activity < quiet_ns);
    to_device.delete();
    from_device.delete();
  endtask

endmodule
