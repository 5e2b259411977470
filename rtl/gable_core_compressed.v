// Expands an RV32C instruction into its 32-bit equivalent
module gable_core_compressed (
  input  wire [15:0] half,
  output reg  [31:0] instr,
  output reg         illegal
);

  localparam [6:0] OP_LOAD   = 7'b0000011;
  localparam [6:0] OP_STORE  = 7'b0100011;
  localparam [6:0] OP_IMM    = 7'b0010011;
  localparam [6:0] OP_REG    = 7'b0110011;
  localparam [6:0] OP_LUI    = 7'b0110111;
  localparam [6:0] OP_JAL    = 7'b1101111;
  localparam [6:0] OP_JALR   = 7'b1100111;
  localparam [6:0] OP_BRANCH = 7'b1100011;

  function [31:0] itype;
    input [11:0] imm;
    input [4:0]  rs1;
    input [2:0]  funct3;
    input [4:0]  rd;
    input [6:0]  opcode;
    begin
      itype = {imm, rs1, funct3, rd, opcode};
    end
  endfunction

  function [31:0] stype;
    input [11:0] imm;
    input [4:0]  rs2;
    input [4:0]  rs1;
    begin
      stype = {imm[11:5], rs2, rs1, 3'b010, imm[4:0], OP_STORE};
    end
  endfunction

  function [31:0] btype;
    input [12:0] imm;
    input [4:0]  rs1;
    input [2:0]  funct3;
    begin
      btype = {imm[12], imm[10:5], 5'd0, rs1, funct3, imm[4:1], imm[11], OP_BRANCH};
    end
  endfunction

  function [31:0] jtype;
    input [20:0] imm;
    input [4:0]  rd;
    begin
      jtype = {imm[20], imm[10:1], imm[11], imm[19:12], rd, OP_JAL};
    end
  endfunction

  function [31:0] rtype;
    input [6:0] funct7;
    input [4:0] rs2;
    input [4:0] rs1;
    input [2:0] funct3;
    input [4:0] rd;
    begin
      rtype = {funct7, rs2, rs1, funct3, rd, OP_REG};
    end
  endfunction

  // Register fields
  wire [4:0] rd_full   = half[11:7];
  wire [4:0] rs2_full  = half[6:2];
  wire [4:0] rd_short  = {2'b01, half[4:2]};
  wire [4:0] rs1_short = {2'b01, half[9:7]};

  // Immediates
  wire [11:0] imm_addi4spn = {2'b00, half[10:7], half[12:11], half[5], half[6], 2'b00};
  wire [11:0] imm_word     = {5'd0, half[5], half[12:10], half[6], 2'b00};
  wire [11:0] imm_addi     = {{7{half[12]}}, half[6:2]};
  wire [11:0] imm_addi16sp = {{3{half[12]}}, half[4:3], half[5], half[2], half[6], 4'd0};
  wire [19:0] imm_lui      = {{15{half[12]}}, half[6:2]};
  wire [20:0] imm_jump     = {{10{half[12]}}, half[8], half[10:9], half[6], half[7], half[2], half[11], half[5:3], 1'b0};
  wire [12:0] imm_branch   = {{5{half[12]}}, half[6:5], half[2], half[11:10], half[4:3], 1'b0};
  wire [11:0] imm_lwsp     = {4'd0, half[3:2], half[12], half[6:4], 2'b00};
  wire [11:0] imm_swsp     = {4'd0, half[8:7], half[12:9], 2'b00};
  wire [11:0] imm_shift    = {7'd0, half[6:2]};

  always @(*) begin
    instr = 32'd0;
    illegal = 1'b0;
    case ({half[1:0], half[15:13]})

      // Quadrant 0
      5'b00_000: begin
        instr = itype(imm_addi4spn, 5'd2, 3'b000, rd_short, OP_IMM);
        illegal = (half[12:5] == 8'd0);
      end
      5'b00_010: instr = itype(imm_word, rs1_short, 3'b010, rd_short, OP_LOAD);
      5'b00_110: instr = stype(imm_word, rd_short, rs1_short);

      // Quadrant 1
      5'b01_000: instr = itype(imm_addi, rd_full, 3'b000, rd_full, OP_IMM);
      5'b01_001: instr = jtype(imm_jump, 5'd1);
      5'b01_010: instr = itype(imm_addi, 5'd0, 3'b000, rd_full, OP_IMM);
      5'b01_011: begin
        if (rd_full == 5'd2)
          instr = itype(imm_addi16sp, 5'd2, 3'b000, 5'd2, OP_IMM);
        else
          instr = {imm_lui, rd_full, OP_LUI};
        illegal = ({half[12], half[6:2]} == 6'd0);
      end
      5'b01_100: begin
        case (half[11:10])
          2'b00: begin
            instr = itype(imm_shift, rs1_short, 3'b101, rs1_short, OP_IMM);
            illegal = half[12];
          end
          2'b01: begin
            instr = itype({7'b0100000, half[6:2]}, rs1_short, 3'b101, rs1_short, OP_IMM);
            illegal = half[12];
          end
          2'b10: instr = itype(imm_addi, rs1_short, 3'b111, rs1_short, OP_IMM);
          default: begin
            illegal = half[12];
            case (half[6:5])
              2'b00:   instr = rtype(7'b0100000, rd_short, rs1_short, 3'b000, rs1_short);
              2'b01:   instr = rtype(7'b0000000, rd_short, rs1_short, 3'b100, rs1_short);
              2'b10:   instr = rtype(7'b0000000, rd_short, rs1_short, 3'b110, rs1_short);
              default: instr = rtype(7'b0000000, rd_short, rs1_short, 3'b111, rs1_short);
            endcase
          end
        endcase
      end
      5'b01_101: instr = jtype(imm_jump, 5'd0);
      5'b01_110: instr = btype(imm_branch, rs1_short, 3'b000);
      5'b01_111: instr = btype(imm_branch, rs1_short, 3'b001);

      // Quadrant 2
      5'b10_000: begin
        instr = itype(imm_shift, rd_full, 3'b001, rd_full, OP_IMM);
        illegal = half[12];
      end
      5'b10_010: begin
        instr = itype(imm_lwsp, 5'd2, 3'b010, rd_full, OP_LOAD);
        illegal = (rd_full == 5'd0);
      end
      5'b10_100: begin
        if (!half[12]) begin
          if (rs2_full == 5'd0) begin
            instr = itype(12'd0, rd_full, 3'b000, 5'd0, OP_JALR);
            illegal = (rd_full == 5'd0);
          end else begin
            instr = rtype(7'b0000000, rs2_full, 5'd0, 3'b000, rd_full);
          end
        end else begin
          if (rs2_full == 5'd0 && rd_full == 5'd0)
            instr = 32'h0010_0073;
          else if (rs2_full == 5'd0)
            instr = itype(12'd0, rd_full, 3'b000, 5'd1, OP_JALR);
          else
            instr = rtype(7'b0000000, rs2_full, rd_full, 3'b000, rd_full);
        end
      end
      5'b10_110: instr = stype(imm_swsp, rs2_full, 5'd2);

      default: illegal = 1'b1;
    endcase
  end

endmodule
