module mac_tx
  import rpd_regs_pkg::*;
#(
  // PHY reset held after the sys_clk reset, 10 ms
  parameter int PHY_RESET_CYCLES    = 500_000,
  // mean delay from the first byte after the SFD at TXD to the latched 1588 time
  parameter int TX_STAMP_LATENCY_NS = 21
) (
  input  logic        sys_clk,
  input  logic        rst_sys,
  input  logic        tx_clk,
  input  logic        rst_tx,
  input  logic        tx_reset_request,
  input  logic        tx_clk90,
  input  logic [47:0] tod_sec,
  input  logic [29:0] tod_ns,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        txc,
  output logic [3:0]  txd,
  output logic        tx_ctl,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in,
  output logic        phy_rst_n,
  input  logic        phy_int_n
);

  localparam int MIN_LENGTH = 14;
  localparam int MAX_LENGTH = 192;

  logic        access_write;
  logic        write;
  logic [31:0] register_value;

  reg_slave u_slave (
    .clk       (sys_clk),
    .rst       (rst_sys),
    .req       (reg_req),
    .we        (reg_we),
    .slow_read (1'b0),
    .read_data (register_value),
    .ack       (reg_ack),
    .rdata     (reg_rdata),
    .write     (access_write),
    .read      (),
    .late_read ()
  );

  assign write = access_write && reg_addr[1:0] == 2'd0;

  // crossing to tx_clk
  logic        tx_clear;
  logic        rd_clear;
  logic        fifo_write;
  logic [31:0] fifo_data;
  logic [6:0]  words_available;
  logic        fifo_read;
  logic [31:0] fifo_read_data;
  logic        sfd_toggle;
  logic        done_toggle;

  tx_bridge u_bridge (
    .sys_clk          (sys_clk),
    .sys_rst          (rst_sys),
    .tx_reset_request (tx_reset_request),
    .wr_clear         (tx_clear),
    .write_enable     (fifo_write),
    .write_data       (fifo_data),
    .tx_clk           (tx_clk),
    .tx_rst           (rst_tx),
    .rd_clear         (rd_clear),
    .words_available  (words_available),
    .read_enable      (fifo_read),
    .read_data        (fifo_read_data)
  );

  rgmii_tx u_rgmii (
    .clk             (tx_clk),
    .rst             (rst_tx),
    .clk90           (tx_clk90),
    .clear           (rd_clear),
    .words_available (words_available),
    .read_enable     (fifo_read),
    .read_data       (fifo_read_data),
    .txc             (txc),
    .txd             (txd),
    .tx_ctl          (tx_ctl),
    .sfd_toggle      (sfd_toggle),
    .done_toggle     (done_toggle)
  );

  // events from tx_clk
  (* async_reg = "true" *) logic [2:0] sfd_sync;
  (* async_reg = "true" *) logic [2:0] done_sync;
  logic sfd_event;
  logic done_event;

  always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys) begin
      sfd_sync  <= '0;
      done_sync <= '0;
    end else if (tx_clear) begin
      sfd_sync  <= '0;
      done_sync <= '0;
    end else begin
      sfd_sync  <= {sfd_sync[1:0], sfd_toggle};
      done_sync <= {done_sync[1:0], done_toggle};
    end

  assign sfd_event  = sfd_sync[2] != sfd_sync[1];
  assign done_event = done_sync[2] != done_sync[1];

  // frame buffer
  logic [7:0]  tx_length;
  logic        busy;
  logic        buffer_write;
  logic        buffer_read;
  logic [5:0]  buffer_read_addr;
  logic [31:0] buffer_read_data;

  assign buffer_write = write && reg_addr >= TX_DATA_OFFSET && !busy;

  rpd_ram_1r1w #(
    .DEPTH (64),
    .WIDTH (32)
  ) u_buffer (
    .write_clk    (sys_clk),
    .write_enable (buffer_write),
    .write_addr   (reg_addr[7:2] - TX_DATA_OFFSET[7:2]),
    .write_data   (reg_wdata),
    .read_clk     (sys_clk),
    .read_enable  (buffer_read),
    .read_addr    (buffer_read_addr),
    .read_data    (buffer_read_data)
  );

  // start and copy into the FIFO, a length word first
  logic       start_write;
  logic       start_accept;
  logic       header_pending;
  logic       copy_pending;
  logic       copying;
  logic [5:0] copy_last;

  assign start_write  = write && reg_addr == TX_START_OFFSET && reg_wdata[TX_START_START_LSB];
  assign start_accept = start_write && !busy && !tx_clear
                        && tx_length >= 8'(MIN_LENGTH) && tx_length <= 8'(MAX_LENGTH);
  assign buffer_read  = copying;
  assign fifo_write   = header_pending || copy_pending;
  assign fifo_data    = header_pending ? {24'd0, tx_length} : buffer_read_data;

  always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys) begin
      tx_length        <= '0;
      busy             <= 1'b0;
      header_pending   <= 1'b0;
      copy_pending     <= 1'b0;
      copying          <= 1'b0;
      copy_last        <= '0;
      buffer_read_addr <= '0;
    end else begin
      header_pending <= 1'b0;
      copy_pending   <= copying;

      if (write && reg_addr == TX_LENGTH_OFFSET && !busy)
        tx_length <= reg_wdata[TX_LENGTH_BYTES_LSB +: TX_LENGTH_BYTES_WIDTH];

      if (copying) begin
        buffer_read_addr <= buffer_read_addr + 6'd1;
        if (buffer_read_addr == copy_last)
          copying <= 1'b0;
      end

      if (start_accept) begin
        busy             <= 1'b1;
        header_pending   <= 1'b1;
        copying          <= 1'b1;
        buffer_read_addr <= '0;
        copy_last        <= 6'((tx_length + 8'd3) >> 2) - 6'd1;
      end

      if (done_event)
        busy <= 1'b0;

      if (tx_clear) begin
        busy           <= 1'b0;
        header_pending <= 1'b0;
        copy_pending   <= 1'b0;
        copying        <= 1'b0;
      end
    end

  // transmit timestamp, referred back to the pins
  localparam logic [30:0] LATENCY = 31'(TX_STAMP_LATENCY_NS);

  logic        ts_valid;
  logic [47:0] ts_sec;
  logic [29:0] ts_ns;
  logic [30:0] stamp_ns;

  assign stamp_ns = {1'b0, tod_ns} - LATENCY;

  always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys) begin
      ts_valid <= 1'b0;
      ts_sec   <= '0;
      ts_ns    <= '0;
    end else begin
      if (sfd_event) begin
        ts_valid <= 1'b1;
        ts_sec   <= tod_sec - 48'(stamp_ns[30]);
        ts_ns    <= stamp_ns[30] ? stamp_ns[29:0] + 30'd1_000_000_000 : stamp_ns[29:0];
      end
      if (start_accept || tx_clear)
        ts_valid <= 1'b0;
    end

  // PHY reset and interrupt
  localparam int HOLD_W = $clog2(PHY_RESET_CYCLES + 1);

  logic [HOLD_W-1:0] phy_hold;
  logic              phy_reset;
  logic [1:0]        phy_int_sync;

  always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys) begin
      phy_hold     <= HOLD_W'(PHY_RESET_CYCLES);
      phy_reset    <= 1'b0;
      phy_rst_n    <= 1'b0;
      phy_int_sync <= 2'b11;
    end else begin
      if (phy_hold != '0)
        phy_hold <= phy_hold - 1'b1;
      if (write && reg_addr == PHY_CONTROL_OFFSET)
        phy_reset <= reg_wdata[PHY_CONTROL_PHY_RESET_LSB];
      phy_rst_n    <= phy_hold <= HOLD_W'(1) && !phy_reset;
      phy_int_sync <= {phy_int_sync[0], phy_int_n};
    end

  // PHY management
  logic [MDIO_COMMAND_READ_LSB:0] mdio_command;
  logic        mdio_write;
  logic        mdio_start;
  logic        mdio_busy;
  logic        mdio_rejected;
  logic [15:0] mdio_read_data;

  assign mdio_write = write && reg_addr == MDIO_COMMAND_OFFSET;
  assign mdio_start = mdio_write && !mdio_busy && phy_rst_n;

  always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys) begin
      mdio_command  <= '0;
      mdio_rejected <= 1'b0;
    end else if (mdio_write) begin
      mdio_command  <= reg_wdata[MDIO_COMMAND_READ_LSB:0];
      mdio_rejected <= !mdio_start;
    end

  mdio_master u_mdio (
    .clk              (sys_clk),
    .rst              (rst_sys),
    .start            (mdio_start),
    .read             (reg_wdata[MDIO_COMMAND_READ_LSB]),
    .phy_address      (reg_wdata[MDIO_COMMAND_PHY_ADDRESS_LSB +: MDIO_COMMAND_PHY_ADDRESS_WIDTH]),
    .register_address (reg_wdata[MDIO_COMMAND_REGISTER_LSB +: MDIO_COMMAND_REGISTER_WIDTH]),
    .write_data       (reg_wdata[MDIO_COMMAND_DATA_LSB +: MDIO_COMMAND_DATA_WIDTH]),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_enable      (mdio_enable),
    .mdio_in          (mdio_in)
  );

  // counters: frames sent, rejected starts
  logic [31:0] tx_frames;
  logic [31:0] tx_rejects;
  logic        frame_sent;
  logic        start_reject;

  assign frame_sent   = done_event && !tx_clear;
  assign start_reject = start_write && !start_accept;

  // a clear and an event in the same cycle leave the counter at one
  always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys) begin
      tx_frames  <= '0;
      tx_rejects <= '0;
    end else begin
      if (write && reg_addr == TX_FRAMES_OFFSET)
        tx_frames <= {31'd0, frame_sent};
      else if (frame_sent && tx_frames != '1)
        tx_frames <= tx_frames + 1'b1;

      if (write && reg_addr == TX_REJECTS_OFFSET)
        tx_rejects <= {31'd0, start_reject};
      else if (start_reject && tx_rejects != '1)
        tx_rejects <= tx_rejects + 1'b1;
    end

  // register read
  always_comb
    case (reg_addr)
      TX_STATUS_OFFSET:    register_value = {29'd0, tx_clear, ts_valid, busy};
      TX_LENGTH_OFFSET:    register_value = {24'd0, tx_length};
      TX_TS_SEC_HI_OFFSET: register_value = {16'd0, ts_sec[47:32]};
      TX_TS_SEC_LO_OFFSET: register_value = ts_sec[31:0];
      TX_TS_NS_OFFSET:     register_value = {2'd0, ts_ns};
      TX_FRAMES_OFFSET:    register_value = tx_frames;
      PHY_CONTROL_OFFSET:  register_value = {22'd0, !phy_int_sync[1], !phy_rst_n, 7'd0, phy_reset};
      MDIO_COMMAND_OFFSET: register_value = {5'd0, mdio_command};
      MDIO_STATUS_OFFSET:  register_value = {14'd0, mdio_rejected, mdio_busy, mdio_read_data};
      TX_REJECTS_OFFSET:   register_value = tx_rejects;
      default:             register_value = '0;
    endcase

endmodule
