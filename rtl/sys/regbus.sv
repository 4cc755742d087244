module regbus #(
  parameter int SLAVES = 14
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    usb_req,
  input  logic                    usb_we,
  input  logic [15:0]             usb_addr,
  input  logic [31:0]             usb_wdata,
  output logic                    usb_ack,
  output logic [31:0]             usb_rdata,

  input  logic                    cpu_req,
  input  logic                    cpu_we,
  input  logic [15:0]             cpu_addr,
  input  logic [31:0]             cpu_wdata,
  output logic                    cpu_ack,
  output logic [31:0]             cpu_rdata,

  output logic [SLAVES-1:0]       slave_req,
  output logic                    slave_we,
  output logic [7:0]              slave_addr,
  output logic [31:0]             slave_wdata,
  input  logic [SLAVES-1:0]       slave_ack,
  input  logic [SLAVES-1:0][31:0] slave_rdata
);

  // slave index of a byte address, with window 0x08 split between the DAC clock
  // monitor (offsets 0x00 to 0x7F) and the DAC transmitter (0x80 to 0xFF), so the
  // windows from 0x0A on take the index after it
  localparam int DAC_TX = 10;
  localparam int NONE   = SLAVES;

  function automatic int slave_of(input logic [15:7] address);
    if (address[15:8] == 8'h08 && address[7])
      return DAC_TX;
    else if (address[15:8] < 8'h0A)
      return int'(address[15:8]);
    else if (int'(address[15:8]) + 1 < SLAVES)
      return int'(address[15:8]) + 1;
    else
      return NONE;
  endfunction

  typedef enum logic [1:0] {IDLE, BUSY, DONE} state_t;

  state_t          state;
  logic            grant_cpu;
  logic [3:0]      target;
  logic [31:0]     rdata;

  // fixed priority: the USB bridge is granted before the CPU
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= IDLE;
      grant_cpu   <= 1'b0;
      target      <= '0;
      slave_req   <= '0;
      slave_we    <= 1'b0;
      slave_addr  <= '0;
      slave_wdata <= '0;
      rdata       <= '0;
      usb_ack     <= 1'b0;
      cpu_ack     <= 1'b0;
    end else begin
      usb_ack <= 1'b0;
      cpu_ack <= 1'b0;

      case (state)
        IDLE:
          if (usb_req || cpu_req) begin
            grant_cpu   <= !usb_req;
            target      <= 4'(slave_of(usb_req ? usb_addr[15:7] : cpu_addr[15:7]));
            slave_we    <= usb_req ? usb_we : cpu_we;
            slave_addr  <= usb_req ? usb_addr[7:0] : cpu_addr[7:0];
            slave_wdata <= usb_req ? usb_wdata : cpu_wdata;
            if (slave_of(usb_req ? usb_addr[15:7] : cpu_addr[15:7]) != NONE)
              slave_req[slave_of(usb_req ? usb_addr[15:7] : cpu_addr[15:7])] <= 1'b1;
            state <= BUSY;
          end

        BUSY:
          if (int'(target) == NONE) begin
            rdata   <= '0;
            usb_ack <= !grant_cpu;
            cpu_ack <= grant_cpu;
            state   <= DONE;
          end else if (slave_ack[target]) begin
            rdata     <= slave_we ? '0 : slave_rdata[target];
            slave_req <= '0;
            usb_ack   <= !grant_cpu;
            cpu_ack   <= grant_cpu;
            state     <= DONE;
          end

        default:
          state <= IDLE;
      endcase
    end

  assign usb_rdata = rdata;
  assign cpu_rdata = rdata;

endmodule
