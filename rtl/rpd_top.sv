module rpd_top
  import rpd_pkg::*;
#(
  parameter int SLOTS_PER_CAPTURE = rpd_pkg::SLOTS_PER_CAPTURE,
  // 0 leaves out the queues, schedulers and resamplers, for a simulation of the timing path alone
  parameter bit WITH_PORTS = 1'b1
) (
  // board
  input  logic        osc_clk,
  input  logic        board_rst_n,

  // SDRAM
  output logic        sdram_ck,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq,

  // USB FIFO bridge
  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  // RGMII PHY
  input  logic        rx_clk,
  input  logic [3:0]  rxd,
  input  logic        rx_ctl,
  output logic        txc,
  output logic [3:0]  txd,
  output logic        tx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_rst_n,
  input  logic        phy_int_n,

  // DAC card, positive side of each LVDS pair
  input  logic        dac_ref_clk,
  output logic [7:0]  dac_d,
  output logic        dac_frame,
  output logic        dac_clk_out
);

  localparam int SLAVES = 14;
  // slot to rs_slot in the scheduler, then the resampler
  localparam int SCHEDULER_LATENCY = 5;
  localparam int MARK_DELAY = SCHEDULER_LATENCY + resampler_pkg::RES_LATENCY;
  // gearbox load of a sample to its first bit at the pins, two dac_clk cycles
  localparam int TX_PIN_DELAY_NS = 20;

  // clocks
  logic sys_clk, tx_clk, tx_clk90, sdram_clk, res_clk, eclk, dac_clk, usb_clk;
  logic sys_locked, dac_locked, usb_locked, eclk_ready;
  logic rst_sys, rst_tx, rst_sdram, rst_rx, rst_usb, rst_res, rst_dac, rst_ref;
  logic usb_port_rst;
  logic res_running, phy_clk_present;

  clock_ctrl #(
    .USB_CLOCK_ADVANCE (28)
  ) u_clocks (
    .osc_clk     (osc_clk),
    .dac_ref_clk (dac_ref_clk),
    .usb_clkout  (usb_clkout),
    .eclk_hold   (rst_res),
    .sys_clk     (sys_clk),
    .tx_clk      (tx_clk),
    .tx_clk90    (tx_clk90),
    .sdram_clk   (sdram_clk),
    .res_clk     (res_clk),
    .eclk        (eclk),
    .dac_clk     (dac_clk),
    .usb_clk     (usb_clk),
    .sys_locked  (sys_locked),
    .dac_locked  (dac_locked),
    .usb_locked  (usb_locked),
    .eclk_ready  (eclk_ready)
  );

  // resets
  logic       dac_lost;
  logic [4:0] soft_reset;

  reset_ctrl u_resets (
    .board_reset     (!board_rst_n),
    .plla_locked     (sys_locked),
    .pllb_locked     (dac_locked),
    .pllc_locked     (usb_locked),
    .sys_clk         (sys_clk),
    .tx_clk          (tx_clk),
    .sdram_clk       (sdram_clk),
    .rx_clk          (rx_clk),
    .usb_clk         (usb_clk),
    .res_clk         (res_clk),
    .dac_clk         (dac_clk),
    .dac_ref_clk     (dac_ref_clk),
    .dac_lost        (dac_lost),
    .soft_reset      (soft_reset),
    .rst_sys         (rst_sys),
    .rst_tx          (rst_tx),
    .rst_sdram       (rst_sdram),
    .rst_rx          (rst_rx),
    .rst_usb         (rst_usb),
    .rst_res         (rst_res),
    .rst_dac         (rst_dac),
    .rst_ref         (rst_ref),
    .res_running     (res_running),
    .phy_clk_present (phy_clk_present)
  );

  // register bus
  logic                    usb_req, usb_we, usb_ack, usb_err;
  logic                    cpu_hold;
  logic [15:0]             usb_addr;
  logic [31:0]             usb_wdata, usb_rdata;
  logic [SLAVES-1:0]       slave_req;
  logic [SLAVES-1:0]       slave_we;
  logic [SLAVES-1:0][7:0]  slave_addr;
  logic [SLAVES-1:0][31:0] slave_wdata;
  logic [SLAVES-1:0]       slave_master;
  logic [SLAVES-1:0]       slave_ack;
  logic [SLAVES-1:0][31:0] slave_rdata;

  logic        cpu_req, cpu_we, cpu_ack;
  logic [15:0] cpu_addr;
  logic [31:0] cpu_wdata, cpu_rdata;

  logic        core_req, core_we, core_ack;
  logic [15:0] core_addr;
  logic [31:0] core_wdata, core_rdata;

  assign cpu_req    = core_req;
  assign cpu_we     = core_we;
  assign cpu_addr   = core_addr;
  assign cpu_wdata  = core_wdata;
  assign core_ack   = cpu_ack;
  assign core_rdata = cpu_rdata;

  regbus #(.SLAVES(SLAVES)) u_regbus (
    .clk          (sys_clk),
    .rst          (rst_sys),
    .usb_req      (usb_req),
    .usb_we       (usb_we),
    .usb_addr     (usb_addr),
    .usb_wdata    (usb_wdata),
    .usb_ack      (usb_ack),
    .usb_err      (usb_err),
    .usb_rdata    (usb_rdata),
    .cpu_req      (cpu_req),
    .cpu_we       (cpu_we),
    .cpu_addr     (cpu_addr),
    .cpu_wdata    (cpu_wdata),
    .cpu_ack      (cpu_ack),
    .cpu_rdata    (cpu_rdata),
    .cpu_hold     (cpu_hold),
    .slave_req    (slave_req),
    .slave_we     (slave_we),
    .slave_addr   (slave_addr),
    .slave_wdata  (slave_wdata),
    .slave_master (slave_master),
    .slave_ack    (slave_ack),
    .slave_rdata  (slave_rdata)
  );

  // control processor
  rpd_cpu u_cpu (
    .clk       (sys_clk),
    .rst       (rst_sys),
    .bus_req   (core_req),
    .bus_we    (core_we),
    .bus_addr  (core_addr),
    .bus_wdata (core_wdata),
    .bus_ack   (core_ack),
    .bus_rdata (core_rdata),
    .reg_req   (slave_req[13]),
    .reg_we    (slave_we[13]),
    .reg_addr  (slave_addr[13]),
    .reg_wdata (slave_wdata[13]),
    .reg_ack   (slave_ack[13]),
    .reg_rdata (slave_rdata[13]),
    .hold      (cpu_hold)
  );

  // system registers
  logic [1:0] dpll_mode;
  logic       dpll_locked;
  logic       ptp_valid, ptp_locked;
  logic       msg_hold;

  sysregs u_sysregs (
    .clk         (sys_clk),
    .rst         (rst_sys),
    .reg_req     (slave_req[0]),
    .reg_we      (slave_we[0]),
    .reg_addr    (slave_addr[0]),
    .reg_wdata   (slave_wdata[0]),
    .reg_ack     (slave_ack[0]),
    .reg_rdata   (slave_rdata[0]),
    .dpll_mode   (dpll_mode),
    .dpll_locked (dpll_locked),
    .dac_lost    (dac_lost),
    .res_running (res_running),
    .ports_held  (msg_hold),
    .ptp_valid   (ptp_valid),
    .ptp_locked  (ptp_locked),
    .soft_reset  (soft_reset)
  );

  // 1588 clock
  logic [47:0] tod_sec;
  logic [29:0] tod_ns;
  logic        tod_step;

  ptp_clock u_ptp_clock (
    .clk        (sys_clk),
    .rst        (rst_sys),
    .reg_req    (slave_req[1]),
    .reg_master (slave_master[1]),
    .reg_we     (slave_we[1]),
    .reg_addr   (slave_addr[1]),
    .reg_wdata  (slave_wdata[1]),
    .reg_ack    (slave_ack[1]),
    .reg_rdata  (slave_rdata[1]),
    .tod_sec    (tod_sec),
    .tod_ns     (tod_ns),
    .tod_frac   (),
    .tod_step   (tod_step)
  );

  // DPLL and timebase
  logic        cap_toggle;
  stime_t      cap_time;
  logic [1:0]  cap_k;
  ratio_t      msg_ratio;
  stime_t      msg_step;
  logic        msg_toggle, msg_ack_toggle;
  logic [31:0] early_limit;
  logic        trace_valid;
  logic [71:0] trace_dpll;

  dpll #(
    .SLOTS_PER_CAPTURE (SLOTS_PER_CAPTURE),
    .TX_PIN_DELAY_NS   (TX_PIN_DELAY_NS)
  ) u_dpll (
    .clk            (sys_clk),
    .rst            (rst_sys),
    .reg_req        (slave_req[2]),
    .reg_we         (slave_we[2]),
    .reg_addr       (slave_addr[2]),
    .reg_wdata      (slave_wdata[2]),
    .reg_ack        (slave_ack[2]),
    .reg_rdata      (slave_rdata[2]),
    .tod_sec        (tod_sec),
    .tod_ns         (tod_ns),
    .tod_step       (tod_step),
    .ptp_valid      (ptp_valid),
    .ptp_locked     (ptp_locked),
    .res_running    (res_running),
    .tx_clk         (tx_clk),
    .rst_tx         (rst_tx),
    .cap_toggle     (cap_toggle),
    .cap_time       (cap_time),
    .cap_k          (cap_k),
    .msg_ratio      (msg_ratio),
    .msg_step       (msg_step),
    .msg_hold       (msg_hold),
    .msg_toggle     (msg_toggle),
    .msg_ack_toggle (msg_ack_toggle),
    .mode           (dpll_mode),
    .locked         (dpll_locked),
    .early_limit    (early_limit),
    .trace_valid    (trace_valid),
    .trace_dpll     (trace_dpll)
  );

  logic        slot;
  stime_t      tb_time;
  ratio_t      tb_ratio;
  logic        tb_hold;
  logic [31:0] tb_slot_count;
  logic        tx_mark;
  logic [1:0]  tx_k;

  dac_timebase #(
    .SLOTS_PER_CAPTURE (SLOTS_PER_CAPTURE),
    .MARK_DELAY        (MARK_DELAY)
  ) u_timebase (
    .clk            (res_clk),
    .rst            (rst_res),
    .msg_ratio      (msg_ratio),
    .msg_step       (msg_step),
    .msg_hold       (msg_hold),
    .msg_toggle     (msg_toggle),
    .msg_ack_toggle (msg_ack_toggle),
    .slot           (slot),
    .tb_time        (tb_time),
    .tb_ratio       (tb_ratio),
    .tb_hold        (tb_hold),
    .tb_slot_count  (tb_slot_count),
    .cap_time       (cap_time),
    .cap_k          (cap_k),
    .tx_mark        (tx_mark),
    .tx_k           (tx_k)
  );

  // Ethernet receive
  logic [3:0] rxd_rise, rxd_fall;
  logic       rx_ctl_rise, rx_ctl_fall;

  // the eye calibration moves the data delays together
  logic [3:0] rxd_delayed;
  logic       rx_ctl_delayed;
  logic       rx_delay_load_n, rx_delay_move;

  rpd_io_delay #(
    .OUTPUT  (1'b0),
    .TAPS    (0),
    .DYNAMIC (1'b1),
    .WIDTH   (4)
  ) u_rxd_delay (
    .a         (rxd),
    .z         (rxd_delayed),
    .load_n    (rx_delay_load_n),
    .move      (rx_delay_move),
    .direction (1'b0)
  );

  for (genvar i = 0; i < 4; i++) begin : g_rxd

    rpd_iddr u_iddr (
      .clk    (rx_clk),
      .reset  (1'b0),
      .d      (rxd_delayed[i]),
      .q_rise (rxd_rise[i]),
      .q_fall (rxd_fall[i])
    );
  end

  rpd_io_delay #(
    .OUTPUT  (1'b0),
    .TAPS    (0),
    .DYNAMIC (1'b1)
  ) u_rx_ctl_delay (
    .a         (rx_ctl),
    .z         (rx_ctl_delayed),
    .load_n    (rx_delay_load_n),
    .move      (rx_delay_move),
    .direction (1'b0)
  );

  rpd_iddr u_rx_ctl_iddr (
    .clk    (rx_clk),
    .reset  (1'b0),
    .d      (rx_ctl_delayed),
    .q_rise (rx_ctl_rise),
    .q_fall (rx_ctl_fall)
  );

  logic       frame_start, byte_valid, frame_end, frame_good;
  logic [7:0] byte_data;
  logic       sfd_toggle;
  logic [1:0] sfd_tag;
  logic       rx_accept_normal, rx_accept_swapped;
  logic       attempt_start, attempt_end, attempt_good, frame_swapped;

  // The calibration keeps its result through a reset of rx_clk alone and a stop of RXC, because
  // the eye depends on the PHY and the board only, so it leaves reset with sys_clk. The receiver
  // shares that reset and sees rst_rx through rx_clk flops, because the calibration samples it.
  logic        rst_rx_cal;
  logic        rx_clear;
  logic [31:0] rx_calibration;
  logic        rx_calibration_toggle;

  reset_sync u_rx_cal_reset (
    .clk         (rx_clk),
    .async_reset (rst_sys),
    .rst         (rst_rx_cal)
  );

  clear_sync u_rx_clear (
    .clk         (rx_clk),
    .rst         (rst_rx_cal),
    .async_clear (rst_rx),
    .pending     (),
    .clear       (rx_clear)
  );

  rgmii_rx u_mac_rx (
    .clk         (rx_clk),
    .rst         (rst_rx_cal),
    .clear       (rx_clear),
    .rxd_rise    (rxd_rise),
    .rxd_fall    (rxd_fall),
    .rx_ctl_rise    (rx_ctl_rise),
    .rx_ctl_fall    (rx_ctl_fall),
    .accept_normal  (rx_accept_normal),
    .accept_swapped (rx_accept_swapped),
    .frame_start    (frame_start),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .frame_end      (frame_end),
    .frame_good     (frame_good),
    .sfd_toggle     (sfd_toggle),
    .sfd_tag        (sfd_tag),
    .attempt_start  (attempt_start),
    .attempt_end    (attempt_end),
    .attempt_good   (attempt_good),
    .frame_swapped  (frame_swapped)
  );

  rgmii_rx_cal u_rx_cal (
    .clk            (rx_clk),
    .rst            (rst_rx_cal),
    .attempt_start  (attempt_start),
    .attempt_end    (attempt_end),
    .attempt_good   (attempt_good),
    .frame_swapped  (frame_swapped),
    .accept_normal  (rx_accept_normal),
    .accept_swapped (rx_accept_swapped),
    .delay_load_n   (rx_delay_load_n),
    .delay_move     (rx_delay_move),
    .result         (rx_calibration),
    .result_toggle  (rx_calibration_toggle)
  );

  logic        bridge_clear, word_valid, word_ready;
  logic [1:0]  word_kind, word_bytes;
  logic [31:0] word_data;

  rx_bridge u_rx_bridge (
    .rx_clk      (rx_clk),
    .rx_rst      (rst_rx),
    .frame_start (frame_start),
    .sfd_tag     (sfd_tag),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .frame_end   (frame_end),
    .frame_good  (frame_good),
    .sys_clk     (sys_clk),
    .sys_rst     (rst_sys),
    .rd_clear    (bridge_clear),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_kind   (word_kind),
    .word_bytes  (word_bytes),
    .word_data   (word_data)
  );

  // payload parser
  logic [PORTS-1:0]       q_accept, q_write, q_rewind, q_commit, q_full_drop;
  logic [PORTS-1:0][13:0] q_level_words;
  logic [PORTS-1:0][7:0]  q_level_descs;
  logic [31:0]            q_data;
  stime_t                 q_time;
  logic [8:0]             q_count;
  logic [15:0]            q_sequence;

  payload_parser #(
    .RX_STAMP_LATENCY_NS (46),
    .WITH_RX_CALIBRATION (1'b1)
  ) u_parser (
    .clk           (sys_clk),
    .rst           (rst_sys),
    .res_running   (res_running),
    .tod_sec       (tod_sec),
    .tod_ns        (tod_ns),
    .sfd_toggle    (sfd_toggle),
    .sfd_tag       (sfd_tag),
    .rx_calibration        (rx_calibration),
    .rx_calibration_toggle (rx_calibration_toggle),
    .bridge_clear  (bridge_clear),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_kind     (word_kind),
    .word_bytes    (word_bytes),
    .word_data     (word_data),
    .q_accept      (q_accept),
    .q_level_words (q_level_words),
    .q_level_descs (q_level_descs),
    .q_write       (q_write),
    .q_data        (q_data),
    .q_rewind      (q_rewind),
    .q_commit      (q_commit),
    .q_time        (q_time),
    .q_count       (q_count),
    .q_sequence    (q_sequence),
    .q_full_drop   (q_full_drop),
    .reg_req       (slave_req[3]),
    .reg_we        (slave_we[3]),
    .reg_addr      (slave_addr[3]),
    .reg_wdata     (slave_wdata[3]),
    .reg_ack       (slave_ack[3]),
    .reg_rdata     (slave_rdata[3]),
    .ptp_req       (slave_req[9]),
    .ptp_we        (slave_we[9]),
    .ptp_addr      (slave_addr[9]),
    .ptp_wdata     (slave_wdata[9]),
    .ptp_ack       (slave_ack[9]),
    .ptp_rdata     (slave_rdata[9])
  );

  // ports
  logic [PORTS-1:0][2*SAMPLE_W-1:0] tx_sample;
  logic [PORTS-1:0]                 out_valid;

  for (genvar p = 0; p < (WITH_PORTS ? PORTS : 0); p++) begin : g_port
    rpd_port u_port (
      .sys_clk        (sys_clk),
      .sys_rst        (rst_sys),
      .res_clk        (res_clk),
      .res_rst        (rst_res),
      .wr_accept      (q_accept[p]),
      .wr_level_words (q_level_words[p]),
      .wr_level_descs (q_level_descs[p]),
      .wr_valid       (q_write[p]),
      .wr_data        (q_data),
      .wr_rewind      (q_rewind[p]),
      .wr_commit      (q_commit[p]),
      .wr_time        (q_time),
      .wr_count       (q_count),
      .wr_sequence    (q_sequence),
      .wr_full_drop   (q_full_drop[p]),
      .early_limit    (early_limit),
      .reg_req        (slave_req[4+p]),
      .reg_we         (slave_we[4+p]),
      .reg_addr       (slave_addr[4+p]),
      .reg_wdata      (slave_wdata[4+p]),
      .reg_ack        (slave_ack[4+p]),
      .reg_rdata      (slave_rdata[4+p]),
      .slot           (slot),
      .tb_time        (tb_time),
      .tb_ratio       (tb_ratio),
      .tb_hold        (tb_hold),
      .out_valid      (out_valid[p]),
      .out_sample     (tx_sample[p])
    );
  end

  // Without the ports, the transmitter still needs the slot strobe of port 0 for the capture
  // toggle, so it is rebuilt from the slot with the scheduler and resampler latency. The
  // queue windows answer every access with zero.
  if (!WITH_PORTS) begin : g_no_ports
    logic [MARK_DELAY-1:0] valid_pipe;

    always_ff @(posedge res_clk or posedge rst_res)
      if (rst_res)
        valid_pipe <= '0;
      else
        valid_pipe <= {valid_pipe[MARK_DELAY-2:0], slot};

    assign out_valid     = PORTS'(valid_pipe[MARK_DELAY-1]);
    assign tx_sample     = '0;
    assign q_accept      = '0;
    assign q_level_words = '0;
    assign q_level_descs = '0;

    for (genvar p = 0; p < PORTS; p++) begin : g_window
      always_ff @(posedge sys_clk or posedge rst_sys)
        if (rst_sys)
          slave_ack[4+p] <= 1'b0;
        else
          slave_ack[4+p] <= slave_req[4+p] && !slave_ack[4+p];

      assign slave_rdata[4+p] = '0;
    end
  end

  // DAC transmitter and clock monitor
  dac_tx u_dac_tx (
    .res_clk     (res_clk),
    .res_rst     (rst_res),
    .tx_valid    (out_valid[0]),
    .tx_sample   (tx_sample),
    .tx_mark     (tx_mark),
    .tx_k        (tx_k),
    .dac_clk     (dac_clk),
    .dac_rst     (rst_dac),
    .eclk        (eclk),
    .cap_toggle  (cap_toggle),
    .aligned     (),
    .clk         (sys_clk),
    .rst         (rst_sys),
    .dac_running (res_running),
    .reg_req     (slave_req[10]),
    .reg_we      (slave_we[10]),
    .reg_addr    (slave_addr[10]),
    .reg_wdata   (slave_wdata[10]),
    .reg_ack     (slave_ack[10]),
    .reg_rdata   (slave_rdata[10]),
    .dac_d       (dac_d),
    .dac_frame   (dac_frame),
    .dac_clk_out (dac_clk_out)
  );

  dac_monitor u_dac_monitor (
    .ref_clk   (dac_ref_clk),
    .ref_rst   (rst_ref),
    .clk       (sys_clk),
    .rst       (rst_sys),
    .reg_req   (slave_req[8]),
    .reg_we    (slave_we[8]),
    .reg_addr  (slave_addr[8]),
    .reg_wdata (slave_wdata[8]),
    .reg_ack   (slave_ack[8]),
    .reg_rdata (slave_rdata[8]),
    .dac_lost  (dac_lost)
  );

  // trace and SDRAM
  logic [15:0] sdram_dq_out;
  logic        sdram_dq_enable;
  logic        readout_ready, readout_start, readout_valid, readout_pop;
  logic [29:0] readout_count;
  logic [15:0] readout_data;

  trace_unit u_trace (
    .sys_clk         (sys_clk),
    .rst_sys         (rst_sys),
    .res_clk         (res_clk),
    .rst_res         (rst_res),
    .sdram_clk       (sdram_clk),
    .rst_sdram       (rst_sdram),
    .usb_clk         (usb_clk),
    .rst_usb         (usb_port_rst),
    .sample_valid    (out_valid),
    .sample_data     (tx_sample),
    .trace_valid     (trace_valid),
    .trace_dpll      (trace_dpll),
    .queue_level     (q_level_words),
    .reg_req         (slave_req[12]),
    .reg_we          (slave_we[12]),
    .reg_addr        (slave_addr[12]),
    .reg_wdata       (slave_wdata[12]),
    .reg_ack         (slave_ack[12]),
    .reg_rdata       (slave_rdata[12]),
    .readout_ready   (readout_ready),
    .readout_start   (readout_start),
    .readout_count   (readout_count),
    .readout_valid   (readout_valid),
    .readout_data    (readout_data),
    .readout_pop     (readout_pop),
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
    .sdram_dq_in     (sdram_dq)
  );

  assign sdram_dq = sdram_dq_enable ? sdram_dq_out : 'z;

  logic [7:0] usb_d_out;
  logic       usb_d_enable;

  usb_bridge u_usb_bridge (
    .usb_clk      (usb_clk),
    .rst_usb      (rst_usb),
    .sys_clk      (sys_clk),
    .rst_sys      (rst_sys),
    .port_rst     (usb_port_rst),
    .usb_d_in     (usb_d),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_d_out    (usb_d_out),
    .usb_d_enable (usb_d_enable),
    .bus_req      (usb_req),
    .bus_we       (usb_we),
    .bus_addr     (usb_addr),
    .bus_wdata    (usb_wdata),
    .bus_ack       (usb_ack),
    .bus_err       (usb_err),
    .bus_rdata     (usb_rdata),
    .readout_ready (readout_ready),
    .readout_start (readout_start),
    .readout_count (readout_count),
    .readout_valid (readout_valid),
    .readout_data  (readout_data),
    .readout_pop   (readout_pop)
  );

  assign usb_d = usb_d_enable ? usb_d_out : 'z;

  logic mdio_out, mdio_enable;

  mac_tx u_mac_tx (
    .sys_clk          (sys_clk),
    .rst_sys          (rst_sys),
    .tx_clk           (tx_clk),
    .rst_tx           (rst_tx),
    .tx_reset_request (soft_reset[2]),
    .tx_clk90         (tx_clk90),
    .tod_sec          (tod_sec),
    .tod_ns           (tod_ns),
    .reg_req          (slave_req[11]),
    .reg_we           (slave_we[11]),
    .reg_addr         (slave_addr[11]),
    .reg_wdata        (slave_wdata[11]),
    .reg_ack          (slave_ack[11]),
    .reg_rdata        (slave_rdata[11]),
    .txc              (txc),
    .txd              (txd),
    .tx_ctl           (tx_ctl),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_enable      (mdio_enable),
    .mdio_in          (mdio),
    .phy_rst_n        (phy_rst_n),
    .phy_int_n        (phy_int_n)
  );

  assign mdio = mdio_enable ? mdio_out : 1'bz;

  // inputs of units not built
  logic unused_inputs;
  assign unused_inputs = ^{eclk_ready, phy_clk_present, tb_slot_count};

endmodule
