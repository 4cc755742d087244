package usb_pkg;

  // command bytes
  localparam logic [7:0] COMMAND_WRITE        = 8'h01;
  localparam logic [7:0] COMMAND_READ         = 8'h02;
  localparam logic [7:0] COMMAND_TRACE_STATUS = 8'h10;
  localparam logic [7:0] COMMAND_TRACE_READ   = 8'h11;

  // status bytes
  localparam logic [7:0] STATUS_DONE          = 8'h00;
  localparam logic [7:0] STATUS_UNKNOWN       = 8'h01;
  localparam logic [7:0] STATUS_NOT_AVAILABLE = 8'h02;
  localparam logic [7:0] STATUS_REFUSED       = 8'h03;

  // kind of a command or answer on its way through the crossings
  typedef enum logic [2:0] {
    KIND_WRITE       = 3'd0,
    KIND_READ        = 3'd1,
    KIND_UNKNOWN     = 3'd2,
    KIND_UNAVAILABLE = 3'd3,
    KIND_TRACE_READ  = 3'd4,
    KIND_REFUSED     = 3'd5
  } kind_t;

  typedef struct packed {
    kind_t       kind;
    logic [15:0] address;
    logic [31:0] data;
  } command_t;

  typedef struct packed {
    kind_t       kind;
    logic [31:0] data;
  } answer_t;

  // a host pause of 2^16 usb_clk cycles (1.09 ms) ends a flush or a partial command
  localparam int QUIET_CYCLES = 65536;

endpackage
