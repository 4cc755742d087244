module cpu_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,

  output logic [12:0] mem_addr,
  output logic [3:0]  mem_write,
  output logic [31:0] mem_wdata,
  input  logic [31:0] mem_rdata,

  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,

  output logic        running,
  output logic        halted,
  output logic [3:0]  cause,
  output logic [31:0] pc
);

  typedef enum logic [2:0] {FETCH, DECODE, EXECUTE, LOAD, MULTIPLY, DIVIDE, BUS, HALT} state_t;

  localparam logic [6:0] OP_LUI    = 7'b0110111;
  localparam logic [6:0] OP_AUIPC  = 7'b0010111;
  localparam logic [6:0] OP_JAL    = 7'b1101111;
  localparam logic [6:0] OP_JALR   = 7'b1100111;
  localparam logic [6:0] OP_BRANCH = 7'b1100011;
  localparam logic [6:0] OP_LOAD   = 7'b0000011;
  localparam logic [6:0] OP_STORE  = 7'b0100011;
  localparam logic [6:0] OP_IMM    = 7'b0010011;
  localparam logic [6:0] OP_REG    = 7'b0110011;
  localparam logic [6:0] OP_FENCE  = 7'b0001111;
  localparam logic [6:0] OP_SYSTEM = 7'b1110011;

  localparam logic [3:0] CAUSE_FETCH_MISALIGNED = 4'd0;
  localparam logic [3:0] CAUSE_FETCH_FAULT      = 4'd1;
  localparam logic [3:0] CAUSE_ILLEGAL          = 4'd2;
  localparam logic [3:0] CAUSE_BREAKPOINT       = 4'd3;
  localparam logic [3:0] CAUSE_LOAD_MISALIGNED  = 4'd4;
  localparam logic [3:0] CAUSE_LOAD_FAULT       = 4'd5;
  localparam logic [3:0] CAUSE_STORE_MISALIGNED = 4'd6;
  localparam logic [3:0] CAUSE_STORE_FAULT      = 4'd7;
  localparam logic [3:0] CAUSE_ECALL            = 4'd11;

  state_t      state;
  logic [31:0] instruction;
  logic [31:0] rs1_value, rs2_value;
  logic [63:0] cycle_count, retired;

  // register file
  logic [31:0] registers [32];
  logic        rd_write;
  logic [31:0] rd_value;

  always_ff @(posedge clk)
    if (rd_write && instruction[11:7] != 5'd0)
      registers[instruction[11:7]] <= rd_value;

  // fields
  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [4:0]  rs1_field;
  logic [11:0] csr;
  logic [31:0] imm_i, imm_s, imm_b, imm_u, imm_j;

  assign opcode    = instruction[6:0];
  assign funct3    = instruction[14:12];
  assign funct7    = instruction[31:25];
  assign rs1_field = instruction[19:15];
  assign csr       = instruction[31:20];
  assign imm_i     = {{20{instruction[31]}}, instruction[31:20]};
  assign imm_s     = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
  assign imm_b     = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25],
                      instruction[11:8], 1'b0};
  assign imm_u     = {instruction[31:12], 12'd0};
  assign imm_j     = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20],
                      instruction[30:21], 1'b0};

  // legal encodings of RV32IM
  logic is_muldiv, is_csr_read, is_ecall, is_ebreak, legal;

  assign is_muldiv = opcode == OP_REG && funct7 == 7'b0000001;
  assign is_ecall  = instruction == 32'h0000_0073;
  assign is_ebreak = instruction == 32'h0010_0073;

  always_comb begin
    is_csr_read = 1'b0;
    if (opcode == OP_SYSTEM && (csr == 12'hC00 || csr == 12'hC80 || csr == 12'hC02 || csr == 12'hC82))
      is_csr_read = rs1_field == 5'd0 && (funct3 == 3'b010 || funct3 == 3'b011 || funct3 == 3'b110 ||
                                          funct3 == 3'b111);
  end

  always_comb begin
    legal = 1'b0;
    if (instruction[1:0] == 2'b11)
      case (opcode)
        OP_LUI, OP_AUIPC, OP_JAL: legal = 1'b1;
        OP_JALR:   legal = funct3 == 3'b000;
        OP_BRANCH: legal = funct3 != 3'b010 && funct3 != 3'b011;
        OP_LOAD:   legal = funct3 != 3'b011 && funct3 != 3'b110 && funct3 != 3'b111;
        OP_STORE:  legal = funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010;
        OP_IMM:
          if (funct3 == 3'b001)
            legal = funct7 == 7'b0000000;
          else if (funct3 == 3'b101)
            legal = funct7 == 7'b0000000 || funct7 == 7'b0100000;
          else
            legal = 1'b1;
        OP_REG:
          if (funct7 == 7'b0000000 || funct7 == 7'b0000001)
            legal = 1'b1;
          else if (funct7 == 7'b0100000)
            legal = funct3 == 3'b000 || funct3 == 3'b101;
        OP_FENCE:  legal = funct3 == 3'b000;
        OP_SYSTEM: legal = is_ecall || is_ebreak || is_csr_read;
        default:   legal = 1'b0;
      endcase
  end

  // arithmetic
  logic [31:0] operand_b, alu_result, sum, difference;
  logic        less_signed, less_unsigned, equal;
  logic        subtract;

  assign operand_b     = opcode == OP_IMM ? imm_i : rs2_value;
  assign subtract      = opcode == OP_REG && funct7[5];
  assign sum           = rs1_value + operand_b;
  assign difference    = rs1_value - operand_b;
  assign equal         = rs1_value == operand_b;
  assign less_unsigned = rs1_value < operand_b;
  assign less_signed   = $signed(rs1_value) < $signed(operand_b);

  always_comb
    case (funct3)
      3'b000:  alu_result = subtract ? difference : sum;
      3'b001:  alu_result = rs1_value << operand_b[4:0];
      3'b010:  alu_result = {31'd0, less_signed};
      3'b011:  alu_result = {31'd0, less_unsigned};
      3'b100:  alu_result = rs1_value ^ operand_b;
      3'b101:  alu_result = funct7[5] ? 32'($signed(rs1_value) >>> operand_b[4:0])
                                      : rs1_value >> operand_b[4:0];
      3'b110:  alu_result = rs1_value | operand_b;
      default: alu_result = rs1_value & operand_b;
    endcase

  // branches and jumps
  logic        taken;
  logic [31:0] pc_next, target, address;

  // The branch compare has its own comparator on rs1 and rs2, and the kind of compare is
  // decoded from the instruction word in decode, so that only the compare lies between the
  // operand registers and the memory address.
  logic compare_equal, compare_invert, compare_signed;
  logic branch_equal, branch_less;

  assign branch_equal = rs1_value == rs2_value;
  assign branch_less  = {compare_signed ^ rs1_value[31], rs1_value[30:0]} <
                        {compare_signed ^ rs2_value[31], rs2_value[30:0]};
  assign taken        = compare_invert ^ (compare_equal ? branch_equal : branch_less);

  assign pc_next = pc + 32'd4;

  always_comb
    case (opcode)
      OP_JAL:  target = pc + imm_j;
      OP_JALR: target = (rs1_value + imm_i) & 32'hFFFF_FFFE;
      default: target = pc + imm_b;
    endcase

  // loads and stores
  logic        is_memory, is_bus, misaligned;
  logic [3:0]  byte_mask;

  assign address    = rs1_value + (opcode == OP_STORE ? imm_s : imm_i);
  assign is_memory  = address[31:15] == 17'd0;
  assign is_bus     = address[31:16] == 16'h8000 && funct3[1:0] == 2'b10;
  assign misaligned = (funct3[1:0] == 2'b01 && address[0]) || (funct3[1:0] == 2'b10 && address[1:0] != 2'b00);

  always_comb
    case (funct3[1:0])
      2'b00:   byte_mask = 4'b0001 << address[1:0];
      2'b01:   byte_mask = address[1] ? 4'b1100 : 4'b0011;
      default: byte_mask = 4'b1111;
    endcase

  logic [1:0]  load_offset;
  logic [2:0]  load_funct3;
  logic [31:0] load_word, load_shifted, load_value;

  assign load_shifted = load_word >> {load_offset, 3'b000};

  always_comb
    case (load_funct3)
      3'b000:  load_value = {{24{load_shifted[7]}}, load_shifted[7:0]};
      3'b001:  load_value = {{16{load_shifted[15]}}, load_shifted[15:0]};
      3'b100:  load_value = {24'd0, load_shifted[7:0]};
      3'b101:  load_value = {16'd0, load_shifted[15:0]};
      default: load_value = load_word;
    endcase

  assign load_word = state == BUS ? bus_rdata : mem_rdata;

  // multiplier, four 17 x 17 partial products of the 33-bit signed operands
  logic               signed_a, signed_b;
  logic signed [32:0] factor_a, factor_b;
  logic signed [33:0] product_hh, product_hl, product_lh, product_ll;
  logic signed [65:0] product;

  assign signed_a = funct3 == 3'b001 || funct3 == 3'b010;
  assign signed_b = funct3 == 3'b001;
  assign factor_a = {signed_a & rs1_value[31], rs1_value};
  assign factor_b = {signed_b & rs2_value[31], rs2_value};

  always_ff @(posedge clk) begin
    product_hh <= $signed(factor_a[32:16]) * $signed(factor_b[32:16]);
    product_hl <= $signed(factor_a[32:16]) * $signed({1'b0, factor_b[15:0]});
    product_lh <= $signed({1'b0, factor_a[15:0]}) * $signed(factor_b[32:16]);
    product_ll <= $signed({1'b0, factor_a[15:0]}) * $signed({1'b0, factor_b[15:0]});
  end

  assign product = (66'(product_hh) <<< 32) + ((66'(product_hl) + 66'(product_lh)) <<< 16) + 66'(product_ll);

  // divider, one quotient bit per cycle on the magnitudes
  logic [31:0] quotient, remainder, divisor;
  logic [4:0]  divide_count;
  logic        negate_quotient, negate_remainder, divide_by_zero, divide_done;
  logic [32:0] trial;
  logic [31:0] divide_result;

  assign trial = {remainder, quotient[31]} - {1'b0, divisor};

  always_comb
    if (funct3[1])
      divide_result = divide_by_zero ? rs1_value : negate_remainder ? -remainder : remainder;
    else
      divide_result = divide_by_zero ? 32'hFFFF_FFFF : negate_quotient ? -quotient : quotient;

  // result of the instruction that completes in this cycle
  logic [31:0] csr_value;

  always_comb
    case ({csr[7], csr[1]})
      2'b00:   csr_value = cycle_count[31:0];
      2'b10:   csr_value = cycle_count[63:32];
      2'b01:   csr_value = retired[31:0];
      default: csr_value = retired[63:32];
    endcase

  always_comb begin
    rd_write = 1'b0;
    rd_value = alu_result;
    case (state)
      EXECUTE: begin
        rd_write = legal && opcode != OP_BRANCH && opcode != OP_LOAD && opcode != OP_STORE &&
                   opcode != OP_FENCE && !is_muldiv && !is_ecall && !is_ebreak &&
                   !((opcode == OP_JAL || opcode == OP_JALR) && target[1]);
        case (opcode)
          OP_LUI:          rd_value = imm_u;
          OP_AUIPC:        rd_value = pc + imm_u;
          OP_JAL, OP_JALR: rd_value = pc_next;
          OP_SYSTEM:       rd_value = csr_value;
          default:         rd_value = alu_result;
        endcase
      end
      LOAD: begin
        rd_write = 1'b1;
        rd_value = load_value;
      end
      BUS: begin
        rd_write = bus_ack && !bus_we;
        rd_value = load_value;
      end
      MULTIPLY: begin
        rd_write = 1'b1;
        rd_value = funct3 == 3'b000 ? product[31:0] : product[63:32];
      end
      DIVIDE: begin
        rd_write = divide_done;
        rd_value = divide_result;
      end
      default: ;
    endcase
  end

  // next fetch formed in decode
  // Both fetch addresses that execute can present are added in decode, from the instruction
  // word and the register file values that execute will see, and execute only chooses.
  logic [31:0] decode_word;
  logic [14:0] decode_rs1;
  logic [14:0] decode_imm_i, decode_imm_s, decode_imm_b, decode_imm_j;
  logic [14:0] decode_branch, decode_other;
  logic [12:0] fetch_branch, fetch_other;
  logic        branch_execute;

  assign decode_word  = mem_rdata;
  assign decode_rs1   = decode_word[19:15] == 5'd0 ? 15'd0 : registers[decode_word[19:15]][14:0];
  assign decode_imm_i = {{3{decode_word[31]}}, decode_word[31:20]};
  assign decode_imm_s = {{3{decode_word[31]}}, decode_word[31:25], decode_word[11:7]};
  assign decode_imm_b = {{3{decode_word[31]}}, decode_word[7], decode_word[30:25], decode_word[11:8], 1'b0};
  assign decode_imm_j = {decode_word[14:12], decode_word[20], decode_word[30:21], 1'b0};

  assign decode_branch = pc[14:0] + decode_imm_b;

  always_comb
    case (decode_word[6:0])
      OP_JAL:   decode_other = pc[14:0] + decode_imm_j;
      OP_JALR:  decode_other = decode_rs1 + decode_imm_i;
      OP_LOAD:  decode_other = decode_rs1 + decode_imm_i;
      OP_STORE: decode_other = decode_rs1 + decode_imm_s;
      default:  decode_other = pc[14:0] + 15'd4;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_branch   <= '0;
      fetch_other    <= '0;
      compare_equal  <= 1'b0;
      compare_invert <= 1'b0;
      compare_signed <= 1'b0;
      branch_execute <= 1'b0;
    end else begin
      branch_execute <= 1'b0;
      if (state == DECODE) begin
        fetch_branch   <= decode_branch[14:2];
        fetch_other    <= decode_other[14:2];
        compare_equal  <= decode_word[14:13] == 2'b00;
        compare_invert <= decode_word[12] || decode_word[14:13] == 2'b01;
        compare_signed <= decode_word[14:13] == 2'b10;
        branch_execute <= !hold && pc[31:15] == 17'd0 && decode_word[6:0] == OP_BRANCH;
      end
    end

  // sequencer
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state            <= FETCH;
      pc               <= '0;
      instruction      <= '0;
      rs1_value        <= '0;
      rs2_value        <= '0;
      cause            <= '0;
      halted           <= 1'b0;
      cycle_count      <= '0;
      retired          <= '0;
      bus_req          <= 1'b0;
      bus_we           <= 1'b0;
      bus_addr         <= '0;
      bus_wdata        <= '0;
      load_offset      <= '0;
      load_funct3      <= '0;
      quotient         <= '0;
      remainder        <= '0;
      divisor          <= '0;
      divide_count     <= '0;
      divide_done      <= 1'b0;
      negate_quotient  <= 1'b0;
      negate_remainder <= 1'b0;
      divide_by_zero   <= 1'b0;
    end else if (hold) begin
      state       <= FETCH;
      pc          <= '0;
      cause       <= '0;
      halted      <= 1'b0;
      cycle_count <= '0;
      retired     <= '0;
      bus_req     <= 1'b0;
      divide_done <= 1'b0;
    end else begin
      if (state != HALT)
        cycle_count <= cycle_count + 64'd1;

      case (state)
        FETCH:
          state <= DECODE;

        DECODE:
          if (pc[31:15] != 17'd0) begin
            cause  <= CAUSE_FETCH_FAULT;
            halted <= 1'b1;
            state  <= HALT;
          end else begin
            instruction <= mem_rdata;
            rs1_value   <= mem_rdata[19:15] == 5'd0 ? 32'd0 : registers[mem_rdata[19:15]];
            rs2_value   <= mem_rdata[24:20] == 5'd0 ? 32'd0 : registers[mem_rdata[24:20]];
            state       <= EXECUTE;
          end

        EXECUTE:
          if (!legal) begin
            cause  <= CAUSE_ILLEGAL;
            halted <= 1'b1;
            state  <= HALT;
          end else if (is_ecall || is_ebreak) begin
            cause  <= is_ecall ? CAUSE_ECALL : CAUSE_BREAKPOINT;
            halted <= 1'b1;
            state  <= HALT;
          end else if ((opcode == OP_JAL || opcode == OP_JALR || (opcode == OP_BRANCH && taken)) && target[1]) begin
            cause  <= CAUSE_FETCH_MISALIGNED;
            halted <= 1'b1;
            state  <= HALT;
          end else if (opcode == OP_LOAD || opcode == OP_STORE) begin
            load_offset <= address[1:0];
            load_funct3 <= funct3;
            if (misaligned) begin
              cause  <= opcode == OP_LOAD ? CAUSE_LOAD_MISALIGNED : CAUSE_STORE_MISALIGNED;
              halted <= 1'b1;
              state  <= HALT;
            end else if (is_bus) begin
              bus_req   <= 1'b1;
              bus_we    <= opcode == OP_STORE;
              bus_addr  <= address[15:0];
              bus_wdata <= rs2_value;
              state     <= BUS;
            end else if (!is_memory) begin
              cause  <= opcode == OP_LOAD ? CAUSE_LOAD_FAULT : CAUSE_STORE_FAULT;
              halted <= 1'b1;
              state  <= HALT;
            end else if (opcode == OP_LOAD) begin
              state <= LOAD;
            end else begin
              pc      <= pc_next;
              retired <= retired + 64'd1;
              state   <= FETCH;
            end
          end else if (is_muldiv && !funct3[2]) begin
            state <= MULTIPLY;
          end else if (is_muldiv) begin
            quotient         <= funct3[0] || !rs1_value[31] ? rs1_value : -rs1_value;
            remainder        <= '0;
            divisor          <= funct3[0] || !rs2_value[31] ? rs2_value : -rs2_value;
            divide_count     <= '0;
            divide_done      <= 1'b0;
            negate_quotient  <= !funct3[0] && (rs1_value[31] ^ rs2_value[31]);
            negate_remainder <= !funct3[0] && rs1_value[31];
            divide_by_zero   <= rs2_value == 32'd0;
            state            <= DIVIDE;
          end else begin
            pc      <= (opcode == OP_JAL || opcode == OP_JALR || (opcode == OP_BRANCH && taken)) ? target : pc_next;
            retired <= retired + 64'd1;
            state   <= DECODE;
          end

        LOAD, MULTIPLY: begin
          pc      <= pc_next;
          retired <= retired + 64'd1;
          state   <= DECODE;
        end

        DIVIDE:
          if (divide_done) begin
            pc          <= pc_next;
            retired     <= retired + 64'd1;
            divide_done <= 1'b0;
            state       <= DECODE;
          end else begin
            if (trial[32]) begin
              remainder <= {remainder[30:0], quotient[31]};
              quotient  <= {quotient[30:0], 1'b0};
            end else begin
              remainder <= trial[31:0];
              quotient  <= {quotient[30:0], 1'b1};
            end
            divide_count <= divide_count + 5'd1;
            divide_done  <= divide_count == 5'd31;
          end

        BUS:
          if (bus_ack) begin
            bus_req <= 1'b0;
            pc      <= pc_next;
            retired <= retired + 64'd1;
            state   <= DECODE;
          end

        default: ;
      endcase
    end

  // memory port: the next instruction is fetched in the cycle that completes the present one
  logic [12:0] fetch_default;

  always_comb
    case (state)
      EXECUTE:                     fetch_default = fetch_other;
      LOAD, MULTIPLY, DIVIDE, BUS: fetch_default = pc_next[14:2];
      default:                     fetch_default = pc[14:2];
    endcase

  assign mem_addr = branch_execute && taken ? fetch_branch : fetch_default;

`ifndef SYNTHESIS
  // the address chosen in execute against the same choice made from the execute values
  logic [31:0] fetch_address;
  logic        reference_taken;

  always_comb
    case (funct3)
      3'b000:  reference_taken = equal;
      3'b001:  reference_taken = !equal;
      3'b100:  reference_taken = less_signed;
      3'b101:  reference_taken = !less_signed;
      3'b110:  reference_taken = less_unsigned;
      default: reference_taken = !less_unsigned;
    endcase

  always_comb begin
    fetch_address = pc;
    case (state)
      EXECUTE:
        if ((opcode == OP_JAL || opcode == OP_JALR || (opcode == OP_BRANCH && reference_taken)))
          fetch_address = target;
        else if (opcode == OP_LOAD || opcode == OP_STORE)
          fetch_address = address;
        else
          fetch_address = pc_next;
      LOAD, MULTIPLY, DIVIDE, BUS:
        fetch_address = pc_next;
      default:
        fetch_address = pc;
    endcase
  end

  always_ff @(posedge clk)
    assert (mem_addr == fetch_address[14:2])
      else $error("cpu_core: fetch at %04x, %04x due in state %0d", {mem_addr, 2'b00},
                  fetch_address[14:0], state);
`endif

  assign mem_write = state == EXECUTE && opcode == OP_STORE && legal && !misaligned && is_memory ? byte_mask : 4'b0000;
  assign mem_wdata = rs2_value << {address[1:0], 3'b000};

  assign running = !halted && !hold;

endmodule
