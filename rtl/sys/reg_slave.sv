module reg_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        req,
  input  logic        we,
  input  logic        slow_read,
  input  logic [31:0] read_data,
  output logic        ack,
  output logic [31:0] rdata,

  output logic        write,
  output logic        read,
  output logic        late_read
);

  logic access;

  assign access = req & ~ack & ~late_read;
  assign write  = access & we;
  assign read   = access & ~we;

  // A slow read takes read_data one cycle later, in the cycle of late_read, so that a unit can
  // answer from a block RAM. Every other access is acknowledged in the cycle after it starts.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      late_read <= 1'b0;
      ack       <= 1'b0;
      rdata     <= '0;
    end else begin
      late_read <= read & slow_read;
      ack       <= (access & ~(read & slow_read)) | late_read;
      if ((read && !slow_read) || late_read)
        rdata <= read_data;
    end

endmodule
