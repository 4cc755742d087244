module trace_unit
  import rpd_pkg::*;
  import gray_pkg::*;
  import rpd_regs_pkg::*;
#(
  parameter int INIT_CYCLES = 20000
) (
  input  logic                       sys_clk,
  input  logic                       rst_sys,
  input  logic                       res_clk,
  input  logic                       rst_res,
  input  logic                       sdram_clk,
  input  logic                       rst_sdram,
  input  logic                       usb_clk,
  input  logic                       rst_usb,

  input  logic [PORTS-1:0]           sample_valid,
  input  logic [PORTS-1:0][31:0]     sample_data,
  input  logic                       trace_valid,
  input  logic [71:0]                trace_dpll,
  input  logic [PORTS-1:0][13:0]     queue_level,

  input  logic                       reg_req,
  input  logic                       reg_we,
  input  logic [7:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  output logic                       readout_ready,
  input  logic                       readout_start,
  input  logic [29:0]                readout_count,
  output logic                       readout_valid,
  output logic [15:0]                readout_data,
  input  logic                       readout_pop,

  output logic                       sdram_ck,
  output logic                       sdram_cke,
  output logic                       sdram_cs_n,
  output logic                       sdram_ras_n,
  output logic                       sdram_cas_n,
  output logic                       sdram_we_n,
  output logic [1:0]                 sdram_ba,
  output logic [12:0]                sdram_a,
  output logic [1:0]                 sdram_dqm,
  output logic [15:0]                sdram_dq_out,
  output logic                       sdram_dq_enable,
  input  logic [15:0]                sdram_dq_in
);

  // crossing clears
  // Each clear that logic of its clock reads, and that the same resets do not clear, changes
  // only on edges of that clock. A FIFO's pointers are cleared at the read end first, and the
  // write end follows the read end's clear, so that no running end sees the other's pointers
  // jump. The registers that feed a write end are cleared with their own domain's reset, so a
  // write end can take one partial step as that reset begins, which reaches the read end's
  // logic only through three of its flops, after its clear.
  logic sys_side_rst, sys_sample_rst, sample_rst, readout_rst, usb_side_rst;
  logic res_side_rst, res_write_rst;

  clear_sync u_sys_side_clear (
    .clk         (sys_clk),
    .rst         (rst_sys),
    .async_clear (rst_sdram),
    .pending     (),
    .clear       (sys_side_rst)
  );

  clear_sync u_sys_sample_clear (
    .clk         (sys_clk),
    .rst         (rst_sys),
    .async_clear (rst_sdram | rst_res),
    .pending     (),
    .clear       (sys_sample_rst)
  );

  clear_sync u_sample_clear (
    .clk         (sdram_clk),
    .rst         (rst_sdram),
    .async_clear (rst_res),
    .pending     (),
    .clear       (sample_rst)
  );

  reset_sync u_res_side_reset (
    .clk         (res_clk),
    .async_reset (rst_res | sample_rst),
    .rst         (res_side_rst)
  );

  reset_sync u_res_write_reset (
    .clk         (res_clk),
    .async_reset (sample_rst),
    .rst         (res_write_rst)
  );

  clear_sync u_usb_side_clear (
    .clk         (usb_clk),
    .rst         (rst_usb),
    .async_clear (rst_sdram),
    .pending     (),
    .clear       (usb_side_rst)
  );

  // Set by rst_sys rather than rst_sdram, so that the write end waits for the usb_clk end.
  // usb_side_rst outlasts rst_sys, so the release of rst_sys changes no flop here.
  clear_sync u_readout_clear (
    .clk         (sdram_clk),
    .rst         (rst_sys),
    .async_clear (usb_side_rst),
    .pending     (),
    .clear       (readout_rst)
  );

  // register slave
  logic        write;
  logic [31:0] register_value;
  logic        record_enable;
  logic [1:0]  port;
  logic [14:0] split;
  logic [24:2] read_address;
  logic [31:0] lost_records;
  logic        start_toggle, stop_toggle, load_toggle;
  logic        capture_seen, capture_lost;

  // status copies from sdram_clk
  logic        ready, capturing, full, interrupted, wrapped, recording;
  logic [23:0] sample_count, record_pointer;
  logic [31:0] lost_samples;

  reg_slave u_slave (
    .clk       (sys_clk),
    .rst       (rst_sys),
    .req       (reg_req),
    .we        (reg_we),
    .slow_read (1'b0),
    .read_data (register_value),
    .ack       (reg_ack),
    .rdata     (reg_rdata),
    .write     (write),
    .read      (),
    .late_read ()
  );

  always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys) begin
      record_enable <= 1'b0;
      port          <= '0;
      split         <= 15'd30720;
      read_address  <= '0;
    end else if (write)
      case (reg_addr)
        TRACE_CONTROL_OFFSET: begin
          record_enable <= reg_wdata[TRACE_CONTROL_RECORD_ENABLE_LSB];
          port          <= reg_wdata[TRACE_CONTROL_PORT_LSB +: TRACE_CONTROL_PORT_WIDTH];
        end
        SPLIT_OFFSET:        split        <= reg_wdata[SPLIT_PAGE_LSB +: SPLIT_PAGE_WIDTH];
        READ_ADDRESS_OFFSET: read_address <= reg_wdata[READ_ADDRESS_ADDRESS_LSB +: READ_ADDRESS_ADDRESS_WIDTH];
        default: ;
      endcase

  // toggles towards sdram_clk, cleared with the crossing
  always_ff @(posedge sys_clk or posedge sys_side_rst)
    if (sys_side_rst) begin
      start_toggle <= 1'b0;
      stop_toggle  <= 1'b0;
      load_toggle  <= 1'b0;
    end else if (write) begin
      if (reg_addr == TRACE_COMMAND_OFFSET && reg_wdata[TRACE_COMMAND_START_LSB])
        start_toggle <= !start_toggle;
      else if (reg_addr == TRACE_COMMAND_OFFSET && reg_wdata[TRACE_COMMAND_STOP_LSB])
        stop_toggle <= !stop_toggle;
      if (reg_addr == READ_ADDRESS_OFFSET)
        load_toggle <= !load_toggle;
    end

  always_comb
    case (reg_addr)
      TRACE_CONTROL_OFFSET:  register_value = {26'd0, port, 3'd0, record_enable};
      TRACE_STATUS_OFFSET:   register_value = {26'd0, recording, wrapped, interrupted | (capture_lost & !sys_side_rst),
                                               full, capturing, ready};
      SPLIT_OFFSET:          register_value = {17'd0, split};
      SAMPLE_POINTER_OFFSET: register_value = {6'd0, sample_count, 2'd0};
      RECORD_POINTER_OFFSET: register_value = {7'd0, record_pointer, 1'b0};
      LOST_SAMPLES_OFFSET:   register_value = lost_samples;
      LOST_RECORDS_OFFSET:   register_value = lost_records;
      READ_ADDRESS_OFFSET:   register_value = {7'd0, read_address, 2'd0};
      default:               register_value = '0;
    endcase

  // A reset of sdram_clk clears the controller's own record of an interrupted capture,
  // so the register side keeps one.

  always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys) begin
      capture_seen <= 1'b0;
      capture_lost <= 1'b0;
    end else if (sys_side_rst) begin
      if (capture_seen)
        capture_lost <= 1'b1;
      capture_seen <= 1'b0;
    end else begin
      capture_seen <= capturing;
      if (write && reg_addr == TRACE_COMMAND_OFFSET && reg_wdata[TRACE_COMMAND_START_LSB])
        capture_lost <= 1'b0;
    end

  // records
  // The held record changes only after the controller has taken the last one, and a
  // record that finds it still taken, or the SDRAM not ready, is counted lost.
  logic [127:0] record_held;
  logic         record_request, record_ack;
  logic [1:0]   record_ack_sync;
  logic         record_free;

  assign record_free = !sys_side_rst && ready && record_request == record_ack_sync[1];

  always_ff @(posedge sys_clk or posedge sys_side_rst)
    if (sys_side_rst) begin
      record_request  <= 1'b0;
      record_ack_sync <= '0;
      record_held     <= '0;
    end else begin
      record_ack_sync <= {record_ack_sync[0], record_ack};
      if (trace_valid && record_enable && record_free) begin
        record_held    <= {trace_dpll, queue_level};
        record_request <= !record_request;
      end
    end

  // a clear by the bus wins over a loss in the same cycle
  always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys)
      lost_records <= '0;
    else if (write && reg_addr == LOST_RECORDS_OFFSET)
      lost_records <= '0;
    else if (trace_valid && record_enable && !record_free && lost_records != '1)
      lost_records <= lost_records + 1'b1;

  // sdram_clk side of the control crossings
  logic [2:0]  start_sync, stop_sync, load_sync;
  logic [1:0]  enable_sync, record_sync;
  logic        record_take;
  logic        initialized;

  always_ff @(posedge sdram_clk or posedge rst_sdram)
    if (rst_sdram) begin
      start_sync  <= '0;
      stop_sync   <= '0;
      load_sync   <= '0;
      enable_sync <= '0;
      record_sync <= '0;
      record_ack  <= 1'b0;
    end else begin
      start_sync  <= {start_sync[1:0], start_toggle};
      stop_sync   <= {stop_sync[1:0], stop_toggle};
      load_sync   <= {load_sync[1:0], load_toggle};
      enable_sync <= {enable_sync[0], record_enable};
      record_sync <= {record_sync[0], record_request};
      if (record_take)
        record_ack <= !record_ack;
    end

  // state copies towards sys_clk, refreshed by a request and acknowledge loop
  localparam int STATUS_W = 6 + 24 + 24;

  logic [STATUS_W-1:0] status_held, status_now;
  logic                status_request, status_ack;
  logic [1:0]          status_ack_sync, status_request_sync;
  logic                sdram_capturing, sdram_full, sdram_interrupted, sdram_wrapped, sdram_recording;
  logic [23:0]         sdram_sample_count, sdram_record_pointer;

  assign status_now = {initialized, sdram_capturing, sdram_full, sdram_interrupted, sdram_wrapped,
                       sdram_recording, sdram_sample_count, sdram_record_pointer};

  always_ff @(posedge sdram_clk or posedge rst_sdram)
    if (rst_sdram) begin
      status_request  <= 1'b0;
      status_ack_sync <= '0;
      status_held     <= '0;
    end else begin
      status_ack_sync <= {status_ack_sync[0], status_ack};
      if (status_ack_sync[1] == status_request) begin
        status_held    <= status_now;
        status_request <= !status_request;
      end
    end

  always_ff @(posedge sys_clk or posedge sys_side_rst)
    if (sys_side_rst) begin
      status_request_sync <= '0;
      status_ack          <= 1'b0;
      {ready, capturing, full, interrupted, wrapped, recording, sample_count, record_pointer} <= '0;
    end else begin
      status_request_sync <= {status_request_sync[0], status_request};
      if (status_request_sync[1] != status_ack) begin
        {ready, capturing, full, interrupted, wrapped, recording, sample_count, record_pointer} <= status_held;
        status_ack <= status_request_sync[1];
      end
    end

  // samples, res_clk side
  logic [1:0]  capture_tag, write_tag;
  logic [1:0]  tag_sync [2];
  logic [1:0]  tag;
  logic [1:0]  sample_port;
  logic        sample_write, sample_ready;
  logic [31:0] sample_word;
  logic [31:0] lost_binary, lost_gray;

  assign tag = tag_sync[1];

  always_ff @(posedge res_clk or posedge res_side_rst)
    if (res_side_rst) begin
      tag_sync[0]  <= '0;
      tag_sync[1]  <= '0;
      sample_port  <= '0;
      sample_write <= 1'b0;
      sample_word  <= '0;
      write_tag    <= '0;
      lost_binary  <= '0;
      lost_gray    <= '0;
    end else begin
      tag_sync[0] <= capture_tag;
      tag_sync[1] <= tag_sync[0];
      // the port is a held value, written before the start that raises the tag
      if (tag == 2'd0)
        sample_port <= port;
      sample_write <= tag != 2'd0 && sample_valid[sample_port];
      sample_word  <= sample_data[sample_port];
      write_tag    <= tag;
      if (sample_write && !sample_ready && lost_binary != '1) begin
        lost_binary <= lost_binary + 1'b1;
        lost_gray   <= gray_encode(lost_binary + 1'b1);
      end
    end

  // A reset clears lost_gray at once and lost_sync up to three sys_clk cycles later, so a third
  // flop keeps the jump of lost_gray from ever reaching LOST_SAMPLES.
  logic [31:0] lost_sync [3];

  always_ff @(posedge sys_clk or posedge sys_sample_rst)
    if (sys_sample_rst) begin
      lost_sync[0] <= '0;
      lost_sync[1] <= '0;
      lost_sync[2] <= '0;
    end else begin
      lost_sync[0] <= lost_gray;
      lost_sync[1] <= lost_sync[0];
      lost_sync[2] <= lost_sync[1];
    end

  assign lost_samples = gray_decode(lost_sync[2]);

  logic        fifo_sample_valid, fifo_sample_pop;
  logic [33:0] fifo_sample_entry;
  logic [9:0]  fifo_sample_level;

  async_fifo #(
    .WIDTH      (34),
    .DEPTH      (512),
    .LEVELS     (1'b1),
    .OUTPUT_REG (1'b1)
  ) u_sample_fifo (
    .write_clk   (res_clk),
    .write_rst   (res_write_rst),
    .write_valid (sample_write),
    .write_data  ({write_tag, sample_word}),
    .write_ready (sample_ready),
    .write_level (),
    .read_clk    (sdram_clk),
    .read_rst    (sample_rst),
    .read_valid  (fifo_sample_valid),
    .read_data   (fifo_sample_entry),
    .read_pop    (fifo_sample_pop),
    .read_level  (fifo_sample_level)
  );

  // readout request, usb_clk side
  logic        request_toggle;
  logic [29:0] request_count;
  logic [1:0]  ready_sync;

  always_ff @(posedge usb_clk or posedge usb_side_rst)
    if (usb_side_rst) begin
      request_toggle <= 1'b0;
      request_count  <= '0;
      ready_sync     <= '0;
    end else begin
      ready_sync <= {ready_sync[0], initialized};
      if (readout_start && readout_ready) begin
        request_toggle <= !request_toggle;
        request_count  <= readout_count;
      end
    end

  assign readout_ready = ready_sync[1] && !usb_side_rst;

  logic [2:0] request_sync;

  always_ff @(posedge sdram_clk or posedge readout_rst)
    if (readout_rst)
      request_sync <= '0;
    else
      request_sync <= {request_sync[1:0], request_toggle};

  logic        readout_write;
  logic [15:0] readout_word;
  logic [10:0] readout_level;

  async_fifo #(
    .WIDTH      (16),
    .DEPTH      (1024),
    .LEVELS     (1'b1),
    .OUTPUT_REG (1'b1)
  ) u_readout_fifo (
    .write_clk   (sdram_clk),
    .write_rst   (readout_rst),
    .write_valid (readout_write),
    .write_data  (readout_word),
    .write_ready (),
    .write_level (readout_level),
    .read_clk    (usb_clk),
    .read_rst    (usb_side_rst),
    .read_valid  (readout_valid),
    .read_data   (readout_data),
    .read_pop    (readout_pop),
    .read_level  ()
  );

  // scheduler and controller
  logic        request_valid, request_write, request_taken;
  logic [23:0] request_address;
  logic [9:0]  request_length;
  logic [15:0] write_data, read_data;
  logic        write_valid, write_take, read_valid;

  trace_scheduler u_scheduler (
    .clk             (sdram_clk),
    .rst             (rst_sdram),
    .sample_rst      (sample_rst),
    .readout_rst     (readout_rst),
    .initialized     (initialized),
    .start           (start_sync[2] != start_sync[1]),
    .stop            (stop_sync[2] != stop_sync[1]),
    .record_enable   (enable_sync[1]),
    .split           (split),
    .address_load    (load_sync[2] != load_sync[1]),
    .address         ({read_address, 1'b0}),
    .record_offer    (record_sync[1] != record_ack),
    .record          (record_held),
    .record_take     (record_take),
    .capture_tag     (capture_tag),
    .sample_valid    (fifo_sample_valid),
    .sample_entry    (fifo_sample_entry),
    .sample_level    (fifo_sample_level),
    .sample_pop      (fifo_sample_pop),
    .readout_request (request_sync[2] != request_sync[1]),
    .readout_count   (request_count),
    .readout_write   (readout_write),
    .readout_data    (readout_word),
    .readout_level   (readout_level),
    .capturing       (sdram_capturing),
    .full            (sdram_full),
    .interrupted     (sdram_interrupted),
    .wrapped         (sdram_wrapped),
    .recording       (sdram_recording),
    .sample_count    (sdram_sample_count),
    .record_pointer  (sdram_record_pointer),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_length  (request_length),
    .request_taken   (request_taken),
    .write_data      (write_data),
    .write_valid     (write_valid),
    .write_take      (write_take),
    .read_valid      (read_valid),
    .read_data       (read_data)
  );

  sdram_ctrl #(
    .INIT_CYCLES (INIT_CYCLES)
  ) u_ctrl (
    .clk             (sdram_clk),
    .rst             (rst_sdram),
    .initialized     (initialized),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_length  (request_length),
    .request_taken   (request_taken),
    .write_data      (write_data),
    .write_valid     (write_valid),
    .write_take      (write_take),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .sdram_ck        (sdram_ck),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq_out    (sdram_dq_out),
    .sdram_dq_enable (sdram_dq_enable),
    .sdram_dq_in     (sdram_dq_in)
  );

endmodule
