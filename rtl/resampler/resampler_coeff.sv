`ifndef RPD_COEFF_DIR
`define RPD_COEFF_DIR "rtl/coeff"
`endif

module resampler_coeff #(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               tap_select,
  input  logic [7:0]         branch,
  input  logic [7:0]         mu,
  output logic signed [17:0] coeff
);

  // memory image name; Icarus binds only an untyped value to the wrapper's string parameter
  localparam logic [7:0] TENS = 8'h30 + 8'(INDEX / 10);
  localparam logic [7:0] ONES = 8'h30 + 8'(INDEX % 10);
  localparam INIT_FILE = {`RPD_COEFF_DIR, "/coeff_e", TENS, ONES, ".hex"};

  logic [35:0] rom_word;

  rpd_rom #(
    .DEPTH(512),
    .WIDTH(36),
    .INIT_FILE(INIT_FILE)
  ) u_rom (
    .clk(clk),
    .read_enable(1'b1),
    .read_addr({tap_select, branch}),
    .read_data(rom_word)
  );

  // the block ram output is slow, so it is registered before the interpolation
  logic signed [17:0] h;
  logic signed [17:0] d;

  always_ff @(posedge clk) begin
    h <= rom_word[35:18];
    d <= rom_word[17:0];
  end

  // d * mu as shifted partial products, kept out of the hard multipliers
  logic signed [25:0] partial [8];

  always_comb
    for (int i = 0; i < 8; i++)
      partial[i] = mu[i] ? 26'(d) <<< i : '0;

  // Three groups of three and their sum, in the cycle before the tap loads the weight. The
  // groups are kept because yosys otherwise merges the nine terms into a larger carry-save tree.
  (* keep *) logic signed [26:0] group [3];
  logic signed [26:0] total;

  assign group[0] = 27'(partial[0]) + 27'(partial[1]) + 27'(partial[2]);
  assign group[1] = 27'(partial[3]) + 27'(partial[4]) + 27'(partial[5]);
  assign group[2] = 27'(partial[6]) + 27'(partial[7]) + (27'(h) <<< 8);
  assign total = group[0] + group[1] + group[2];
  assign coeff = total[25:8];

`ifndef SYNTHESIS
  // the pipeline starts with random contents, so the check waits for it to fill from the memory
  int unsigned age;

  initial age = 0;

  always_ff @(posedge clk)
    if (age < 16)
      age <= age + 1;

  always_ff @(posedge clk)
    if (age >= 16 && !$isunknown(total))
      assert (total[26] == total[25])
      else $error("resampler_coeff %0d: interpolated coefficient exceeds 18 bits", INDEX);
`endif

endmodule
