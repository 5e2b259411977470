// RV32IM and machine-mode system instruction decoder
module gable_core_decode (
  input  wire [31:0] instr,
  output wire [4:0]  rs1,
  output wire [4:0]  rs2,
  output wire [4:0]  rd,
  output reg         rs1_used,
  output reg         rs2_used,
  output reg         rd_write,
  output reg  [31:0] imm,
  output reg  [3:0]  alu_op,
  output reg         alu_imm,
  output reg         alu_pc,
  output reg         alu_zero,
  output reg         is_branch,
  output reg         is_jal,
  output reg         is_jalr,
  output reg         is_load,
  output reg         is_store,
  output reg         is_mul,
  output reg         is_div,
  output reg         is_csr,
  output reg         is_mret,
  output reg         is_fence,
  output reg         is_ecall,
  output reg         is_ebreak,
  output reg  [3:0]  csr_index,
  output reg         csr_write,
  output reg         illegal
);

  // ALU operations, {instr[30], funct3} of the register form
  localparam [3:0] ALU_ADD = 4'b0000;

  wire [6:0]  opcode = instr[6:0];
  wire [2:0]  funct3 = instr[14:12];
  wire [6:0]  funct7 = instr[31:25];
  wire [11:0] csr_address = instr[31:20];

  wire [31:0] imm_i = {{20{instr[31]}}, instr[31:20]};
  wire [31:0] imm_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
  wire [31:0] imm_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
  wire [31:0] imm_u = {instr[31:12], 12'd0};
  wire [31:0] imm_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};

  assign rs1 = instr[19:15];
  assign rs2 = instr[24:20];
  assign rd  = instr[11:7];

  // CSRs that read 0 and ignore writes
  // mstatush, mvendorid, marchid, mimpid, mconfigptr, the event counters and
  // their selectors, and the protection registers of zero PMP entries. They
  // share mtval's index.
  wire read_zero = (csr_address == 12'h310) ||
                   (csr_address >= 12'hF11 && csr_address <= 12'hF15) ||
                   (csr_address >= 12'hB03 && csr_address <= 12'hB1F) ||
                   (csr_address >= 12'hB83 && csr_address <= 12'hB9F) ||
                   (csr_address >= 12'h323 && csr_address <= 12'h33F) ||
                   (csr_address >= 12'h3A0 && csr_address <= 12'h3EF);

  // CSR address to local index
  reg       csr_known;
  reg [3:0] csr_lookup;

  always @(*) begin
    csr_known = 1'b1;
    case (csr_address)
      12'h300: csr_lookup = 4'd0;
      12'h301: csr_lookup = 4'd1;
      12'h304: csr_lookup = 4'd2;
      12'h305: csr_lookup = 4'd3;
      12'h340: csr_lookup = 4'd4;
      12'h341: csr_lookup = 4'd5;
      12'h342: csr_lookup = 4'd6;
      12'h343: csr_lookup = 4'd7;
      12'h344: csr_lookup = 4'd8;
      12'hB00: csr_lookup = 4'd9;
      12'hB02: csr_lookup = 4'd10;
      12'hB80: csr_lookup = 4'd11;
      12'hB82: csr_lookup = 4'd12;
      12'hF14: csr_lookup = 4'd13;
      default: begin
        csr_lookup = 4'd7;
        csr_known = read_zero;
      end
    endcase
  end

  always @(*) begin
    rs1_used = 1'b0;
    rs2_used = 1'b0;
    rd_write = 1'b0;
    imm = imm_i;
    alu_op = ALU_ADD;
    alu_imm = 1'b0;
    alu_pc = 1'b0;
    alu_zero = 1'b0;
    is_branch = 1'b0;
    is_jal = 1'b0;
    is_jalr = 1'b0;
    is_load = 1'b0;
    is_store = 1'b0;
    is_mul = 1'b0;
    is_div = 1'b0;
    is_csr = 1'b0;
    is_mret = 1'b0;
    is_fence = 1'b0;
    is_ecall = 1'b0;
    is_ebreak = 1'b0;
    csr_index = csr_lookup;
    csr_write = 1'b0;
    illegal = 1'b0;

    case (opcode)
      7'b0110111: begin
        rd_write = 1'b1;
        imm = imm_u;
        alu_imm = 1'b1;
        alu_zero = 1'b1;
      end

      7'b0010111: begin
        rd_write = 1'b1;
        imm = imm_u;
        alu_imm = 1'b1;
        alu_pc = 1'b1;
      end

      7'b1101111: begin
        rd_write = 1'b1;
        imm = imm_j;
        is_jal = 1'b1;
      end

      7'b1100111: begin
        rs1_used = 1'b1;
        rd_write = 1'b1;
        is_jalr = 1'b1;
        illegal = (funct3 != 3'b000);
      end

      7'b1100011: begin
        rs1_used = 1'b1;
        rs2_used = 1'b1;
        imm = imm_b;
        is_branch = 1'b1;
        illegal = (funct3 == 3'b010) || (funct3 == 3'b011);
      end

      7'b0000011: begin
        rs1_used = 1'b1;
        rd_write = 1'b1;
        is_load = 1'b1;
        illegal = (funct3 == 3'b011) || (funct3[2:1] == 2'b11);
      end

      7'b0100011: begin
        rs1_used = 1'b1;
        rs2_used = 1'b1;
        imm = imm_s;
        is_store = 1'b1;
        illegal = (funct3[2] || funct3[1:0] == 2'b11);
      end

      7'b0010011: begin
        rs1_used = 1'b1;
        rd_write = 1'b1;
        alu_imm = 1'b1;
        alu_op = {1'b0, funct3};
        if (funct3 == 3'b001)
          illegal = (funct7 != 7'b0000000);
        if (funct3 == 3'b101) begin
          alu_op = {instr[30], funct3};
          illegal = (funct7 != 7'b0000000) && (funct7 != 7'b0100000);
        end
      end

      7'b0110011: begin
        rs1_used = 1'b1;
        rs2_used = 1'b1;
        rd_write = 1'b1;
        alu_op = {instr[30], funct3};
        if (funct7 == 7'b0000001) begin
          is_mul = !funct3[2];
          is_div = funct3[2];
        end else if (funct7 == 7'b0100000) begin
          illegal = (funct3 != 3'b000) && (funct3 != 3'b101);
        end else begin
          illegal = (funct7 != 7'b0000000);
        end
      end

      7'b0001111: begin
        is_fence = (funct3 == 3'b000);
        illegal = (funct3[2:1] != 2'b00);
      end

      7'b1110011: begin
        if (funct3 == 3'b000) begin
          // ecall, ebreak, mret and wfi only, with every other field zero
          case (instr)
            32'h0000_0073: is_ecall = 1'b1;
            32'h0010_0073: is_ebreak = 1'b1;
            32'h3020_0073: is_mret = 1'b1;
            32'h1050_0073: ;
            default: illegal = 1'b1;
          endcase
        end else if (funct3 == 3'b100) begin
          illegal = 1'b1;
        end else begin
          is_csr = 1'b1;
          rs1_used = !funct3[2];
          rd_write = 1'b1;
          csr_write = (funct3[1:0] == 2'b01) || (rs1 != 5'd0);
          illegal = !csr_known || (csr_write && csr_address[11:10] == 2'b11);
        end
      end

      default: illegal = 1'b1;
    endcase

    if (rd == 5'd0)
      rd_write = 1'b0;
  end

endmodule
