// Release 1.1's text of rtl/gable_core.v (commit ed094be), the reference of make check-unit-equiv; do not edit
// RV32IMC core with five stages, a write-back register and a commit cycle.
// Every result waits in the write-back register for one cycle, in which the
// canaries of the ALU, branch target, multiplier and load return groups are
// compared. A mismatch holds the commit enables in that cycle, so the
// architectural state stays at the last instruction boundary. The pipeline is
// flushed in the next cycle and restarts at the oldest uncommitted
// instruction, which runs alone and at half speed with its compares ignored.
module gable_core #(
  parameter HART_ID = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  output wire        imem_req,
  output wire [10:0] imem_addr,
  output wire        imem_repeat,
  input  wire        imem_gnt,
  input  wire [63:0] imem_rdata,

  output wire        dmem_req,
  output wire [10:0] dmem_addr,
  output wire        dmem_write,
  output wire [63:0] dmem_wdata,
  output wire [7:0]  dmem_wmask,
  output wire        dmem_repeat,
  input  wire        dmem_gnt,
  input  wire [63:0] dmem_rdata,

  input  wire        irq_ext,
  input  wire [2:0]  window,
  input  wire [3:0]  inject,
  output wire [3:0]  capture,
  output wire        predict,
  output wire        retire
);

  // Trap causes
  localparam [4:0] CAUSE_FETCH_FAULT = 5'd1;
  localparam [4:0] CAUSE_ILLEGAL     = 5'd2;
  localparam [4:0] CAUSE_BREAKPOINT  = 5'd3;
  localparam [4:0] CAUSE_LOAD_ALIGN  = 5'd4;
  localparam [4:0] CAUSE_LOAD_FAULT  = 5'd5;
  localparam [4:0] CAUSE_STORE_ALIGN = 5'd6;
  localparam [4:0] CAUSE_STORE_FAULT = 5'd7;
  localparam [4:0] CAUSE_ECALL       = 5'd11;
  localparam [4:0] CAUSE_EXTERNAL    = 5'd11;

  // Stage registers

  // Flush and replay
  reg        flush_q;
  reg        compare_off_q;
  reg        replay_q;
  reg        replay_issued_q;
  reg        moved_q;
  reg [31:0] restart_pc_q;

  // ID/EX
  reg        ex_valid_q;
  reg [31:0] ex_pc_q;
  reg        ex_wide_q;
  reg [4:0]  ex_rs1_q;
  reg [4:0]  ex_rs2_q;
  reg [4:0]  ex_rd_q;
  reg        ex_rs1_used_q;
  reg        ex_rs2_used_q;
  reg        ex_rd_write_q;
  reg [31:0] ex_operand1_q;
  reg [31:0] ex_operand2_q;
  reg [31:0] ex_imm_q;
  reg [3:0]  ex_alu_op_q;
  reg        ex_alu_imm_q;
  reg        ex_alu_pc_q;
  reg        ex_alu_zero_q;
  reg        ex_branch_q;
  reg        ex_jal_q;
  reg        ex_jalr_q;
  reg        ex_load_q;
  reg        ex_store_q;
  reg        ex_mul_q;
  reg        ex_div_q;
  reg        ex_csr_q;
  reg        ex_csr_write_q;
  reg [3:0]  ex_csr_index_q;
  reg        ex_mret_q;
  reg [2:0]  ex_funct3_q;
  reg        ex_trap_q;
  reg [4:0]  ex_cause_q;
  reg        ex_interrupt_q;
  reg        ex_serial_q;
  reg        ex_redirected_q;
  reg        div_owned_q;

  // Operand sources of the instruction in EX, one-hot per operand
  reg        ex_from_mem1_q;
  reg        ex_from_wb1_q;
  reg        ex_from_mul1_q;
  reg        ex_from_wbreg1_q;
  reg        ex_from_reg1_q;
  reg        ex_from_mem2_q;
  reg        ex_from_wb2_q;
  reg        ex_from_mul2_q;
  reg        ex_from_wbreg2_q;
  reg        ex_from_reg2_q;

  // EX/MEM
  reg        mem_valid_q;
  reg [31:0] mem_pc_q;
  reg [4:0]  mem_rd_q;
  reg        mem_rd_write_q;
  reg [31:0] mem_result_q;
  reg [31:0] mem_aux_q;
  reg        mem_load_q;
  reg        mem_store_q;
  reg        mem_mul_q;
  reg [2:0]  mem_funct3_q;
  reg        mem_csr_write_q;
  reg [3:0]  mem_csr_index_q;
  reg        mem_mret_q;
  reg        mem_trap_q;
  reg [4:0]  mem_cause_q;
  reg        mem_interrupt_q;
  reg        mem_serial_q;
  reg        mem_requested_q;

  // MEM/WB and the multiplier result register
  reg        wb_valid_q;
  reg [31:0] wb_pc_q;
  reg [4:0]  wb_rd_q;
  reg        wb_rd_write_q;
  reg [31:0] wb_result_q;
  reg [31:0] wb_aux_q;
  reg        wb_load_q;
  reg        wb_store_q;
  reg        wb_mul_q;
  reg [2:0]  wb_funct3_q;
  reg        wb_csr_write_q;
  reg [3:0]  wb_csr_index_q;
  reg        wb_mret_q;
  reg        wb_trap_q;
  reg [4:0]  wb_cause_q;
  reg        wb_interrupt_q;
  reg        wb_serial_q;
  reg [31:0] mul_result_q;

  // Write-back register
  reg        wbreg_valid_q;
  reg [31:0] wbreg_pc_q;
  reg [4:0]  wbreg_rd_q;
  reg        wbreg_rd_write_q;
  reg [31:0] wbreg_value_q;
  reg [31:0] wbreg_aux_q;
  reg        wbreg_store_q;
  reg [1:0]  wbreg_size_q;
  reg        wbreg_csr_write_q;
  reg [3:0]  wbreg_csr_index_q;
  reg        wbreg_mret_q;
  reg        wbreg_trap_q;
  reg [4:0]  wbreg_cause_q;
  reg        wbreg_interrupt_q;
  reg        wbreg_serial_q;

  // Commit and canary compare

  wire        mismatch_alu;
  wire        mismatch_branch;
  wire        mismatch_mul;
  wire        mismatch_load;
  wire        store_pending;

  // Hold the commit enables on any mismatch in this cycle
  wire mismatch = (mismatch_alu | mismatch_branch | mismatch_mul | mismatch_load) & ~compare_off_q;
  wire commit_ready = wbreg_valid_q && !flush_q && !(wbreg_store_q && store_pending);
  wire commit = commit_ready & ~mismatch;
  wire wbreg_free = !wbreg_valid_q || commit_ready;

  assign predict = flush_q;
  assign retire = commit & ~wbreg_trap_q;

  // Fetch and decode

  wire        redirect_ex;
  wire [31:0] target_ex;
  wire        fetch_redirect = flush_q || redirect_ex;
  wire [31:0] fetch_target = flush_q ? restart_pc_q : target_ex;
  wire        consume;
  wire        replay_next;
  wire        replay_issued_next;
  wire        fetch_captured;
  wire [31:0] fetch_pc_next;
  wire [31:0] fetch_pc;
  wire [31:0] id_pc;
  wire [31:0] id_bits;
  wire        id_available;
  wire        id_half_available;

  gable_core_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .imem_req      (imem_req),
    .imem_addr     (imem_addr),
    .imem_repeat   (imem_repeat),
    .imem_gnt      (imem_gnt),
    .imem_rdata    (imem_rdata),
    .redirect      (fetch_redirect),
    .redirect_pc   (fetch_target),
    .repeat_next   (replay_next && !replay_issued_next),
    .consume       (consume),
    .id_pc         (id_pc),
    .id_bits       (id_bits),
    .id_available  (id_available),
    .id_half_available (id_half_available),
    .captured      (fetch_captured),
    .fetch_pc_next (fetch_pc_next),
    .fetch_pc      (fetch_pc)
  );

  wire        id_compressed = (id_bits[1:0] != 2'b11);
  wire [31:0] id_expanded;
  wire        id_compressed_illegal;

  gable_core_compressed u_compressed (
    .half    (id_bits[15:0]),
    .instr   (id_expanded),
    .illegal (id_compressed_illegal)
  );

  wire [31:0] id_instr = id_compressed ? id_expanded : id_bits;
  wire [4:0]  id_rs1;
  wire [4:0]  id_rs2;
  wire [4:0]  id_rd;
  wire        id_rs1_used;
  wire        id_rs2_used;
  wire        id_rd_write;
  wire [31:0] id_imm;
  wire [3:0]  id_alu_op;
  wire        id_alu_imm;
  wire        id_alu_pc;
  wire        id_alu_zero;
  wire        id_branch;
  wire        id_jal;
  wire        id_jalr;
  wire        id_load;
  wire        id_store;
  wire        id_mul;
  wire        id_div;
  wire        id_csr;
  wire        id_mret;
  wire        id_ecall;
  wire        id_ebreak;
  wire [3:0]  id_csr_index;
  wire        id_csr_write;
  wire        id_decode_illegal;

  gable_core_decode u_decode (
    .instr     (id_instr),
    .rs1       (id_rs1),
    .rs2       (id_rs2),
    .rd        (id_rd),
    .rs1_used  (id_rs1_used),
    .rs2_used  (id_rs2_used),
    .rd_write  (id_rd_write),
    .imm       (id_imm),
    .alu_op    (id_alu_op),
    .alu_imm   (id_alu_imm),
    .alu_pc    (id_alu_pc),
    .alu_zero  (id_alu_zero),
    .is_branch (id_branch),
    .is_jal    (id_jal),
    .is_jalr   (id_jalr),
    .is_load   (id_load),
    .is_store  (id_store),
    .is_mul    (id_mul),
    .is_div    (id_div),
    .is_csr    (id_csr),
    .is_mret   (id_mret),
    .is_fence  (),
    .is_ecall  (id_ecall),
    .is_ebreak (id_ebreak),
    .csr_index (id_csr_index),
    .csr_write (id_csr_write),
    .illegal   (id_decode_illegal)
  );

  // Register file, written through from the write-back register
  wire        regfile_write = commit && wbreg_rd_write_q;
  wire [31:0] regfile_data1;
  wire [31:0] regfile_data2;

  gable_core_regfile u_regfile (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_address1 (id_rs1),
    .read_address2 (id_rs2),
    .read_data1    (regfile_data1),
    .read_data2    (regfile_data2),
    .write_enable  (regfile_write),
    .write_address (wbreg_rd_q),
    .write_data    (wbreg_value_q)
  );

  // The uncommitted value is safe to pass on, since a mismatch flushes the reader too
  wire through1 = wbreg_valid_q && wbreg_rd_write_q && (wbreg_rd_q == id_rs1);
  wire through2 = wbreg_valid_q && wbreg_rd_write_q && (wbreg_rd_q == id_rs2);
  wire [31:0] id_operand1 = through1 ? wbreg_value_q : regfile_data1;
  wire [31:0] id_operand2 = through2 ? wbreg_value_q : regfile_data2;

  // Records that leave ID as traps
  wire interrupt_pending;
  wire id_fetch_fault = (id_pc[31:14] != 18'd0) || (id_half_available && !id_compressed && id_pc[31:1] == 31'h1FFF);
  wire id_illegal = id_compressed ? id_compressed_illegal : id_decode_illegal;
  wire id_interrupt = interrupt_pending && !(replay_q && replay_issued_q);
  wire id_instruction_trap = id_illegal || id_ecall || id_ebreak;

  reg [4:0] id_cause;

  always @(*) begin
    if (id_interrupt)
      id_cause = CAUSE_EXTERNAL;
    else if (id_fetch_fault)
      id_cause = CAUSE_FETCH_FAULT;
    else if (id_illegal)
      id_cause = CAUSE_ILLEGAL;
    else if (id_ebreak)
      id_cause = CAUSE_BREAKPOINT;
    else
      id_cause = CAUSE_ECALL;
  end

  wire id_trap = id_interrupt || id_fetch_fault || id_instruction_trap;
  wire id_serial = id_trap || id_csr || id_mret;

  // Issue class
  // The issue decision takes its class from a second decoder on the raw bits,
  // which runs beside the compressed expander. No compressed instruction
  // expands to a system or fence instruction other than c.ebreak.
  wire raw_illegal;
  wire raw_ecall;
  wire raw_ebreak;
  wire raw_csr;
  wire raw_mret;
  wire raw_fence;

  gable_core_decode u_class_decode (
    .instr     (id_bits),
    .rs1       (),
    .rs2       (),
    .rd        (),
    .rs1_used  (),
    .rs2_used  (),
    .rd_write  (),
    .imm       (),
    .alu_op    (),
    .alu_imm   (),
    .alu_pc    (),
    .alu_zero  (),
    .is_branch (),
    .is_jal    (),
    .is_jalr   (),
    .is_load   (),
    .is_store  (),
    .is_mul    (),
    .is_div    (),
    .is_csr    (raw_csr),
    .is_mret   (raw_mret),
    .is_fence  (raw_fence),
    .is_ecall  (raw_ecall),
    .is_ebreak (raw_ebreak),
    .csr_index (),
    .csr_write (),
    .illegal   (raw_illegal)
  );

  wire class_serial = id_compressed ? (id_compressed_illegal || id_bits[15:0] == 16'h9002) : (raw_illegal || raw_ecall || raw_ebreak || raw_csr || raw_mret);
  wire class_fence = !id_compressed && raw_fence;

  // Issue rules
  wire pipe_busy = ex_valid_q || mem_valid_q || wb_valid_q || wbreg_valid_q;
  wire serial_busy = (ex_valid_q && ex_serial_q) || (mem_valid_q && mem_serial_q) || (wb_valid_q && wb_serial_q) || (wbreg_valid_q && wbreg_serial_q);
  wire store_busy = (ex_valid_q && ex_store_q) || (mem_valid_q && mem_store_q) || (wb_valid_q && wb_store_q) || (wbreg_valid_q && wbreg_store_q) || store_pending;

  reg id_go;

  always @(*) begin
    if (id_interrupt || id_fetch_fault)
      id_go = !pipe_busy;
    else if (!id_available)
      id_go = 1'b0;
    else if (class_serial)
      id_go = !pipe_busy;
    else if (class_fence)
      id_go = !serial_busy && !store_busy;
    else
      id_go = !serial_busy;
  end

  wire slow_ok = !replay_q || !moved_q;
  wire ex_free;
  wire issue = id_go && ex_free && slow_ok && !flush_q && !(replay_q && replay_issued_q);

  assign consume = issue && !id_interrupt && !id_fetch_fault;

  // Execute

  // Bypass
  // The sources are picked a cycle ahead (see "Bypass selects" below), so the
  // operand muxes are steered straight from flops.
  wire [31:0] operand1 = ({32{ex_from_mem1_q}} & mem_result_q) | ({32{ex_from_wb1_q}} & wb_result_q) | ({32{ex_from_mul1_q}} & mul_result_q) | ({32{ex_from_wbreg1_q}} & wbreg_value_q) | ({32{ex_from_reg1_q}} & ex_operand1_q);
  wire [31:0] operand2 = ({32{ex_from_mem2_q}} & mem_result_q) | ({32{ex_from_wb2_q}} & wb_result_q) | ({32{ex_from_mul2_q}} & mul_result_q) | ({32{ex_from_wbreg2_q}} & wbreg_value_q) | ({32{ex_from_reg2_q}} & ex_operand2_q);

  // Loads and multiplies not yet in a register stall their users
  wire mem_late = mem_load_q || mem_mul_q;
  wire wait1 = ex_rs1_used_q && ((ex_from_mem1_q && mem_late) || (ex_from_wb1_q && wb_load_q));
  wire wait2 = ex_rs2_used_q && ((ex_from_mem2_q && mem_late) || (ex_from_wb2_q && wb_load_q));
  wire ex_hazard = wait1 || wait2;

  // ALU
  wire [31:0] alu_a = ex_alu_pc_q ? ex_pc_q : (ex_alu_zero_q ? 32'd0 : operand1);
  wire [31:0] alu_b = ex_alu_imm_q ? ex_imm_q : operand2;
  wire [31:0] alu_result;

  gable_core_alu u_alu (
    .a      (alu_a),
    .b      (alu_b),
    .op     (ex_alu_op_q),
    .result (alu_result)
  );

  // Address, branch target and link
  wire [31:0] address = operand1 + ex_imm_q;
  wire [31:0] pc_target = ex_pc_q + ex_imm_q;
  wire [31:0] link = ex_pc_q + (ex_wide_q ? 32'd4 : 32'd2);

  // Branch compare
  wire equal = (operand1 == operand2);
  wire less_unsigned = (operand1 < operand2);
  wire less_signed = ($signed(operand1) < $signed(operand2));

  wire less = ex_funct3_q[1] ? less_unsigned : less_signed;
  wire taken = (ex_funct3_q[2] ? less : equal) ^ ex_funct3_q[0];

  // Access checks
  wire misaligned = (ex_funct3_q[1:0] == 2'b01 && address[0]) || (ex_funct3_q[1:0] == 2'b10 && address[1:0] != 2'b00);
  wire out_of_range = (address[31:14] != 18'd0);
  wire access_trap = (ex_load_q || ex_store_q) && (misaligned || out_of_range);

  reg [4:0] access_cause;

  always @(*) begin
    if (ex_load_q)
      access_cause = misaligned ? CAUSE_LOAD_ALIGN : CAUSE_LOAD_FAULT;
    else
      access_cause = misaligned ? CAUSE_STORE_ALIGN : CAUSE_STORE_FAULT;
  end

  wire       ex_trap = ex_trap_q || access_trap;
  wire [4:0] ex_cause = ex_trap_q ? ex_cause_q : access_cause;

  // CSR read and new value
  wire [31:0] csr_read_data;
  wire [31:0] mtvec;
  wire [31:0] mepc;
  wire [31:0] csr_source = ex_funct3_q[2] ? {27'd0, ex_rs1_q} : operand1;

  reg [31:0] csr_new;

  always @(*) begin
    case (ex_funct3_q[1:0])
      2'b01:   csr_new = csr_source;
      2'b10:   csr_new = csr_read_data | csr_source;
      default: csr_new = csr_read_data & ~csr_source;
    endcase
  end

  // Divider
  wire        div_busy;
  wire        div_done;
  wire        div_step;
  wire [31:0] div_result;
  wire        ex_advance;
  // The divider keeps its result until the next start, so its done flag is
  // taken only for the divide that started it. Clearing the divider as the
  // divide leaves EX would put the data grant on every divider flop.
  wire        div_finished = div_done && div_owned_q;
  wire        div_start = ex_valid_q && ex_div_q && !ex_hazard && !div_busy && !div_finished && slow_ok && !flush_q;

  gable_core_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (div_start),
    .clear       (flush_q),
    .step_enable (slow_ok && !flush_q),
    .op          (ex_funct3_q[1:0]),
    .dividend    (operand1),
    .divisor     (operand2),
    .busy        (div_busy),
    .done        (div_done),
    .step        (div_step),
    .result      (div_result)
  );

  // Multiplier, first stage here and second in MEM
  wire [31:0] mul_product;

  gable_core_multiplier u_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .advance (ex_advance && ex_mul_q),
    .op      (ex_funct3_q[1:0]),
    .a       (operand1),
    .b       (operand2),
    .product (mul_product)
  );

  // Result of the stage
  reg [31:0] ex_result;

  always @(*) begin
    if (ex_csr_q)
      ex_result = csr_read_data;
    else if (ex_div_q)
      ex_result = div_result;
    else if (ex_jal_q || ex_jalr_q)
      ex_result = link;
    else if (ex_store_q)
      ex_result = operand2;
    else
      ex_result = alu_result;
  end

  wire [31:0] ex_aux = ex_csr_q ? csr_new : address;

  // Redirect, once per instruction and only with its operands ready
  wire redirect_ready = ex_valid_q && !ex_hazard && !ex_redirected_q && slow_ok && !flush_q;
  wire redirect_known = ex_trap_q || ex_mret_q || ex_jal_q || ex_jalr_q;

  assign redirect_ex = redirect_ready && (redirect_known || access_trap || (ex_branch_q && taken));

  reg [31:0] target;

  always @(*) begin
    if (ex_trap)
      target = mtvec;
    else if (ex_mret_q)
      target = mepc;
    else if (ex_jalr_q)
      target = {address[31:1], 1'b0};
    else
      target = pc_target;
  end

  assign target_ex = target;

  // Stage advance
  wire mem_free;
  wire ex_ready = !ex_hazard && (!ex_div_q || div_finished);

  assign ex_advance = ex_valid_q && ex_ready && mem_free && slow_ok && !flush_q;
  assign ex_free = !ex_valid_q || ex_advance;

  // Memory

  wire load_granted;
  wire mem_load_placed;
  wire ex_load_placed;
  wire [10:0] store_word;
  wire wb_free;

  wire mem_advance = mem_valid_q && wb_free && !flush_q && (mem_load_q ? load_granted : slow_ok);

  assign mem_free = !mem_valid_q || mem_advance;

  // A load goes ahead of at most one older store, and never of one to its word
  wire wb_store_live = wb_valid_q && wb_store_q;
  wire wbreg_store_live = wbreg_valid_q && wbreg_store_q;
  wire mem_word_match = (wb_store_live && wb_aux_q[13:3] == mem_aux_q[13:3]) || (store_pending && store_word == mem_aux_q[13:3]);
  wire mem_load_safe = !mem_word_match && !wbreg_store_live && !(wb_store_live && store_pending);
  wire mem_load_request = mem_valid_q && mem_load_q && !mem_requested_q && mem_load_safe && !flush_q;

  // A load asks for the port as it enters MEM only with no older store anywhere
  wire stores_ahead = (mem_valid_q && mem_store_q) || wb_store_live || wbreg_store_live || store_pending;
  wire ex_load_request = ex_advance && ex_load_q && !stores_ahead;

  gable_core_store_buffer u_store_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .dmem_req         (dmem_req),
    .dmem_addr        (dmem_addr),
    .dmem_write       (dmem_write),
    .dmem_wdata       (dmem_wdata),
    .dmem_wmask       (dmem_wmask),
    .dmem_repeat      (dmem_repeat),
    .dmem_gnt         (dmem_gnt),
    .push_ready       (commit_ready && wbreg_store_q),
    .push             (commit && wbreg_store_q),
    .push_address     (wbreg_aux_q[13:0]),
    .push_data        (wbreg_value_q),
    .push_size        (wbreg_size_q),
    .mem_load_request (mem_load_request),
    .mem_load_word    (mem_aux_q[13:3]),
    .ex_load_request  (ex_load_request),
    .ex_load_owned    (!access_trap),
    .ex_load_word     (address[13:3]),
    .load_repeat      (replay_q),
    .flush            (flush_q),
    .mem_load_placed  (mem_load_placed),
    .ex_load_placed   (ex_load_placed),
    .load_granted     (load_granted),
    .store_pending    (store_pending),
    .store_word       (store_word)
  );

  // Multiplier result register input
  // A multiply in MEM never waits for the data port, so its advance is written
  // without the grant.
  wire        mul_result_load = mem_valid_q && mem_mul_q && wb_free && !flush_q && slow_ok;
  wire [31:0] mul_result_next = mul_result_load ? mul_product : mul_result_q;

  // Write-back

  wire [31:0] load_word = wb_aux_q[2] ? dmem_rdata[63:32] : dmem_rdata[31:0];
  wire [15:0] load_half = wb_aux_q[1] ? load_word[31:16] : load_word[15:0];
  wire [7:0]  load_byte = wb_aux_q[0] ? load_half[15:8] : load_half[7:0];

  reg [31:0] load_value;

  always @(*) begin
    case (wb_funct3_q[1:0])
      2'b00:   load_value = {{24{!wb_funct3_q[2] && load_byte[7]}}, load_byte};
      2'b01:   load_value = {{16{!wb_funct3_q[2] && load_half[15]}}, load_half};
      default: load_value = load_word;
    endcase
  end

  wire [31:0] wb_value = wb_load_q ? load_value : (wb_mul_q ? mul_result_q : wb_result_q);
  wire        wb_advance = wb_valid_q && wbreg_free && slow_ok && !flush_q;

  assign wb_free = !wb_valid_q || wb_advance;

  // Bypass selects
  // Each source is matched against the instruction that will be in EX next
  // cycle, as the stages will stand after this edge. A commit is left out on
  // purpose: the write-back register keeps the committed value, so it still
  // gives the right operand for that one cycle and the canary compare stays
  // off this path.
  wire id_rs1_ex = (id_rs1 == ex_rd_q);
  wire id_rs1_mem = (id_rs1 == mem_rd_q);
  wire id_rs1_wb = (id_rs1 == wb_rd_q);
  wire id_rs1_wbreg = (id_rs1 == wbreg_rd_q);
  wire ex_rs1_mem = (ex_rs1_q == mem_rd_q);
  wire ex_rs1_wb = (ex_rs1_q == wb_rd_q);
  wire ex_rs1_wbreg = (ex_rs1_q == wbreg_rd_q);

  wire id_rs2_ex = (id_rs2 == ex_rd_q);
  wire id_rs2_mem = (id_rs2 == mem_rd_q);
  wire id_rs2_wb = (id_rs2 == wb_rd_q);
  wire id_rs2_wbreg = (id_rs2 == wbreg_rd_q);
  wire ex_rs2_mem = (ex_rs2_q == mem_rd_q);
  wire ex_rs2_wb = (ex_rs2_q == wb_rd_q);
  wire ex_rs2_wbreg = (ex_rs2_q == wbreg_rd_q);

  wire next_mem_write = ex_advance ? (ex_rd_write_q && !access_trap) : (mem_valid_q && mem_rd_write_q && !flush_q && !mem_advance);
  wire next_wb_write = mem_advance ? mem_rd_write_q : (wb_valid_q && wb_rd_write_q && !flush_q && !wb_advance);
  wire next_wb_mul = mem_advance ? mem_mul_q : wb_mul_q;
  wire next_wbreg_write = wb_advance ? wb_rd_write_q : (wbreg_valid_q && wbreg_rd_write_q && !flush_q);

  wire next_mem_hit1 = next_mem_write && (issue ? (ex_advance ? id_rs1_ex : id_rs1_mem) : ex_rs1_mem);
  wire next_wb_hit1 = next_wb_write && (issue ? (mem_advance ? id_rs1_mem : id_rs1_wb) : (mem_advance ? ex_rs1_mem : ex_rs1_wb));
  wire next_wbreg_hit1 = next_wbreg_write && (issue ? (wb_advance ? id_rs1_wb : id_rs1_wbreg) : (wb_advance ? ex_rs1_wb : ex_rs1_wbreg));

  wire next_mem_hit2 = next_mem_write && (issue ? (ex_advance ? id_rs2_ex : id_rs2_mem) : ex_rs2_mem);
  wire next_wb_hit2 = next_wb_write && (issue ? (mem_advance ? id_rs2_mem : id_rs2_wb) : (mem_advance ? ex_rs2_mem : ex_rs2_wb));
  wire next_wbreg_hit2 = next_wbreg_write && (issue ? (wb_advance ? id_rs2_wb : id_rs2_wbreg) : (wb_advance ? ex_rs2_wb : ex_rs2_wbreg));

  always @(posedge clk) begin
    if (!rst_n) begin
      ex_from_mem1_q <= 1'b0;
      ex_from_wb1_q <= 1'b0;
      ex_from_mul1_q <= 1'b0;
      ex_from_wbreg1_q <= 1'b0;
      ex_from_reg1_q <= 1'b1;
      ex_from_mem2_q <= 1'b0;
      ex_from_wb2_q <= 1'b0;
      ex_from_mul2_q <= 1'b0;
      ex_from_wbreg2_q <= 1'b0;
      ex_from_reg2_q <= 1'b1;
    end else begin
      ex_from_mem1_q <= next_mem_hit1;
      ex_from_wb1_q <= !next_mem_hit1 && next_wb_hit1 && !next_wb_mul;
      ex_from_mul1_q <= !next_mem_hit1 && next_wb_hit1 && next_wb_mul;
      ex_from_wbreg1_q <= !next_mem_hit1 && !next_wb_hit1 && next_wbreg_hit1;
      ex_from_reg1_q <= !next_mem_hit1 && !next_wb_hit1 && !next_wbreg_hit1;
      ex_from_mem2_q <= next_mem_hit2;
      ex_from_wb2_q <= !next_mem_hit2 && next_wb_hit2 && !next_wb_mul;
      ex_from_mul2_q <= !next_mem_hit2 && next_wb_hit2 && next_wb_mul;
      ex_from_wbreg2_q <= !next_mem_hit2 && !next_wb_hit2 && next_wbreg_hit2;
      ex_from_reg2_q <= !next_mem_hit2 && !next_wb_hit2 && !next_wbreg_hit2;
    end
  end

  // End register inputs, one per canary group

  // The ALU result register loads whenever it holds nothing that is needed.
  // A load in MEM needs no result, so the data grant stays off this enable.
  wire mem_result_open = !mem_valid_q || mem_load_q || (wb_free && !flush_q && slow_ok);
  wire [31:0] mem_result_next = mem_result_open ? ex_result : mem_result_q;
  wire [31:0] wbreg_value_next = wb_advance ? wb_value : wbreg_value_q;

  assign capture[0] = ex_advance;
  // Every branch, jump, mret or trap from ID that resolves in EX counts as a
  // capture of the redirect PC register, and a branch counts taken or not, so
  // the flag comes from flops and not from the branch compare. An access fault
  // found in EX redirects without a capture.
  assign capture[1] = redirect_ready && (redirect_known || ex_branch_q);
  assign capture[2] = mul_result_load;
  assign capture[3] = wb_advance;

  gable_canary_group #(.WIDTH(32)) u_canary_alu (
    .clk      (clk),
    .rst_n    (rst_n),
    .window   (window),
    .capture  (capture[0]),
    .inject   (inject[0]),
    .main_d   (mem_result_next),
    .main_q   (mem_result_q),
    .mismatch (mismatch_alu)
  );

  gable_canary_group #(.WIDTH(32)) u_canary_branch (
    .clk      (clk),
    .rst_n    (rst_n),
    .window   (window),
    .capture  (capture[1]),
    .inject   (inject[1]),
    .main_d   (fetch_pc_next),
    .main_q   (fetch_pc),
    .mismatch (mismatch_branch)
  );

  gable_canary_group #(.WIDTH(32)) u_canary_mul (
    .clk      (clk),
    .rst_n    (rst_n),
    .window   (window),
    .capture  (capture[2]),
    .inject   (inject[2]),
    .main_d   (mul_result_next),
    .main_q   (mul_result_q),
    .mismatch (mismatch_mul)
  );

  gable_canary_group #(.WIDTH(32)) u_canary_load (
    .clk      (clk),
    .rst_n    (rst_n),
    .window   (window),
    .capture  (capture[3]),
    .inject   (inject[3]),
    .main_d   (wbreg_value_next),
    .main_q   (wbreg_value_q),
    .mismatch (mismatch_load)
  );

  // CSRs

  gable_core_csr #(.HART_ID(HART_ID)) u_csr (
    .clk               (clk),
    .rst_n             (rst_n),
    .irq_ext           (irq_ext),
    .read_index        (ex_csr_index_q),
    .read_data         (csr_read_data),
    .commit_ready      (commit_ready),
    .hold              (mismatch),
    .retire_counted    (!wbreg_trap_q),
    .csr_write         (wbreg_csr_write_q),
    .csr_index         (wbreg_csr_index_q),
    .csr_data          (wbreg_aux_q),
    .trap              (wbreg_trap_q),
    .trap_pc           (wbreg_pc_q),
    .trap_cause        ({wbreg_interrupt_q, 26'd0, wbreg_cause_q}),
    .mret              (wbreg_mret_q),
    .mtvec             (mtvec),
    .mepc              (mepc),
    .interrupt_pending (interrupt_pending)
  );

  // Flush and replay control

  wire [31:0] oldest_pc = wbreg_valid_q ? wbreg_pc_q : (wb_valid_q ? wb_pc_q : (mem_valid_q ? mem_pc_q : (ex_valid_q ? ex_pc_q : id_pc)));

  // Compares are always off during a replay, so commit_ready equals commit
  // here. Using it keeps the mismatch out of the fetch unit.
  assign replay_next = flush_q || (replay_q && !(replay_issued_q && commit_ready));
  assign replay_issued_next = !flush_q && (replay_issued_q || (replay_q && issue));

  wire moved = issue || ex_advance || redirect_ex || mem_advance || wb_advance || div_start || div_step || (fetch_captured && !replay_issued_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
      compare_off_q <= 1'b0;
      replay_q <= 1'b0;
      replay_issued_q <= 1'b0;
      moved_q <= 1'b0;
      restart_pc_q <= 32'd0;
    end else begin
      flush_q <= mismatch;
      compare_off_q <= mismatch | replay_next;
      replay_q <= replay_next;
      replay_issued_q <= replay_issued_next;
      moved_q <= replay_next && !flush_q && moved;
      if (!flush_q)
        restart_pc_q <= oldest_pc;
    end
  end

  // ID/EX register

  always @(posedge clk) begin
    if (!rst_n) begin
      ex_valid_q <= 1'b0;
      ex_pc_q <= 32'd0;
      ex_wide_q <= 1'b0;
      ex_rs1_q <= 5'd0;
      ex_rs2_q <= 5'd0;
      ex_rd_q <= 5'd0;
      ex_rs1_used_q <= 1'b0;
      ex_rs2_used_q <= 1'b0;
      ex_rd_write_q <= 1'b0;
      ex_operand1_q <= 32'd0;
      ex_operand2_q <= 32'd0;
      ex_imm_q <= 32'd0;
      ex_alu_op_q <= 4'd0;
      ex_alu_imm_q <= 1'b0;
      ex_alu_pc_q <= 1'b0;
      ex_alu_zero_q <= 1'b0;
      ex_branch_q <= 1'b0;
      ex_jal_q <= 1'b0;
      ex_jalr_q <= 1'b0;
      ex_load_q <= 1'b0;
      ex_store_q <= 1'b0;
      ex_mul_q <= 1'b0;
      ex_div_q <= 1'b0;
      ex_csr_q <= 1'b0;
      ex_csr_write_q <= 1'b0;
      ex_csr_index_q <= 4'd0;
      ex_mret_q <= 1'b0;
      ex_funct3_q <= 3'd0;
      ex_trap_q <= 1'b0;
      ex_cause_q <= 5'd0;
      ex_interrupt_q <= 1'b0;
      ex_serial_q <= 1'b0;
    end else if (issue) begin
      ex_valid_q <= !redirect_ex;
      ex_pc_q <= id_pc;
      ex_wide_q <= !id_compressed;
      ex_rs1_q <= id_rs1;
      ex_rs2_q <= id_rs2;
      ex_rd_q <= id_rd;
      ex_rs1_used_q <= id_rs1_used && !id_trap;
      ex_rs2_used_q <= id_rs2_used && !id_trap;
      ex_rd_write_q <= id_rd_write && !id_trap;
      ex_operand1_q <= id_operand1;
      ex_operand2_q <= id_operand2;
      ex_imm_q <= id_imm;
      ex_alu_op_q <= id_alu_op;
      ex_alu_imm_q <= id_alu_imm;
      ex_alu_pc_q <= id_alu_pc;
      ex_alu_zero_q <= id_alu_zero;
      ex_branch_q <= id_branch && !id_trap;
      ex_jal_q <= id_jal && !id_trap;
      ex_jalr_q <= id_jalr && !id_trap;
      ex_load_q <= id_load && !id_trap;
      ex_store_q <= id_store && !id_trap;
      ex_mul_q <= id_mul && !id_trap;
      ex_div_q <= id_div && !id_trap;
      ex_csr_q <= id_csr && !id_trap;
      ex_csr_write_q <= id_csr_write && !id_trap;
      ex_csr_index_q <= id_csr_index;
      ex_mret_q <= id_mret && !id_trap;
      ex_funct3_q <= id_instr[14:12];
      ex_trap_q <= id_trap;
      ex_cause_q <= id_cause;
      ex_interrupt_q <= id_interrupt;
      ex_serial_q <= id_serial;
    end else begin
      if (flush_q || ex_advance)
        ex_valid_q <= 1'b0;
      // A stalled instruction keeps its bypassed operands, since a source can commit meanwhile
      ex_operand1_q <= operand1;
      ex_operand2_q <= operand2;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      div_owned_q <= 1'b0;
    else if (flush_q || issue)
      div_owned_q <= 1'b0;
    else if (div_start)
      div_owned_q <= 1'b1;
  end

  // A branch that resolves and then waits in EX must count one capture only,
  // taken or not, so the flag is set by the capture as well as the redirect.
  always @(posedge clk) begin
    if (!rst_n)
      ex_redirected_q <= 1'b0;
    else if (flush_q || ex_advance || issue)
      ex_redirected_q <= 1'b0;
    else if (redirect_ex || capture[1])
      ex_redirected_q <= 1'b1;
  end

  // EX/MEM register

  always @(posedge clk) begin
    if (!rst_n) begin
      mem_valid_q <= 1'b0;
      mem_pc_q <= 32'd0;
      mem_rd_q <= 5'd0;
      mem_rd_write_q <= 1'b0;
      mem_result_q <= 32'd0;
      mem_aux_q <= 32'd0;
      mem_load_q <= 1'b0;
      mem_store_q <= 1'b0;
      mem_mul_q <= 1'b0;
      mem_funct3_q <= 3'd0;
      mem_csr_write_q <= 1'b0;
      mem_csr_index_q <= 4'd0;
      mem_mret_q <= 1'b0;
      mem_trap_q <= 1'b0;
      mem_cause_q <= 5'd0;
      mem_interrupt_q <= 1'b0;
      mem_serial_q <= 1'b0;
      mem_requested_q <= 1'b0;
    end else begin
      mem_result_q <= mem_result_next;
      if (ex_advance) begin
        mem_valid_q <= 1'b1;
        mem_pc_q <= ex_pc_q;
        mem_rd_q <= ex_rd_q;
        mem_rd_write_q <= ex_rd_write_q && !access_trap;
        mem_aux_q <= ex_aux;
        mem_load_q <= ex_load_q && !access_trap;
        mem_store_q <= ex_store_q && !access_trap;
        mem_mul_q <= ex_mul_q;
        mem_funct3_q <= ex_funct3_q;
        mem_csr_write_q <= ex_csr_q && ex_csr_write_q;
        mem_csr_index_q <= ex_csr_index_q;
        mem_mret_q <= ex_mret_q;
        mem_trap_q <= ex_trap;
        mem_cause_q <= ex_cause;
        mem_interrupt_q <= ex_interrupt_q;
        mem_serial_q <= ex_serial_q;
        mem_requested_q <= ex_load_placed;
      end else begin
        if (flush_q || mem_advance)
          mem_valid_q <= 1'b0;
        if (mem_load_placed)
          mem_requested_q <= 1'b1;
      end
    end
  end

  // MEM/WB register and multiplier result register

  always @(posedge clk) begin
    if (!rst_n) begin
      wb_valid_q <= 1'b0;
      wb_pc_q <= 32'd0;
      wb_rd_q <= 5'd0;
      wb_rd_write_q <= 1'b0;
      wb_result_q <= 32'd0;
      wb_aux_q <= 32'd0;
      wb_load_q <= 1'b0;
      wb_store_q <= 1'b0;
      wb_mul_q <= 1'b0;
      wb_funct3_q <= 3'd0;
      wb_csr_write_q <= 1'b0;
      wb_csr_index_q <= 4'd0;
      wb_mret_q <= 1'b0;
      wb_trap_q <= 1'b0;
      wb_cause_q <= 5'd0;
      wb_interrupt_q <= 1'b0;
      wb_serial_q <= 1'b0;
      mul_result_q <= 32'd0;
    end else begin
      mul_result_q <= mul_result_next;
      if (mem_advance) begin
        wb_valid_q <= 1'b1;
        wb_pc_q <= mem_pc_q;
        wb_rd_q <= mem_rd_q;
        wb_rd_write_q <= mem_rd_write_q;
        wb_result_q <= mem_result_q;
        wb_aux_q <= mem_aux_q;
        wb_load_q <= mem_load_q;
        wb_store_q <= mem_store_q;
        wb_mul_q <= mem_mul_q;
        wb_funct3_q <= mem_funct3_q;
        wb_csr_write_q <= mem_csr_write_q;
        wb_csr_index_q <= mem_csr_index_q;
        wb_mret_q <= mem_mret_q;
        wb_trap_q <= mem_trap_q;
        wb_cause_q <= mem_cause_q;
        wb_interrupt_q <= mem_interrupt_q;
        wb_serial_q <= mem_serial_q;
      end else if (flush_q || wb_advance) begin
        wb_valid_q <= 1'b0;
      end
    end
  end

  // Write-back register

  always @(posedge clk) begin
    if (!rst_n) begin
      wbreg_valid_q <= 1'b0;
      wbreg_pc_q <= 32'd0;
      wbreg_rd_q <= 5'd0;
      wbreg_rd_write_q <= 1'b0;
      wbreg_value_q <= 32'd0;
      wbreg_aux_q <= 32'd0;
      wbreg_store_q <= 1'b0;
      wbreg_size_q <= 2'd0;
      wbreg_csr_write_q <= 1'b0;
      wbreg_csr_index_q <= 4'd0;
      wbreg_mret_q <= 1'b0;
      wbreg_trap_q <= 1'b0;
      wbreg_cause_q <= 5'd0;
      wbreg_interrupt_q <= 1'b0;
      wbreg_serial_q <= 1'b0;
    end else begin
      wbreg_value_q <= wbreg_value_next;
      if (wb_advance) begin
        wbreg_valid_q <= 1'b1;
        wbreg_pc_q <= wb_pc_q;
        wbreg_rd_q <= wb_rd_q;
        wbreg_rd_write_q <= wb_rd_write_q;
        wbreg_aux_q <= wb_aux_q;
        wbreg_store_q <= wb_store_q;
        wbreg_size_q <= wb_funct3_q[1:0];
        wbreg_csr_write_q <= wb_csr_write_q;
        wbreg_csr_index_q <= wb_csr_index_q;
        wbreg_mret_q <= wb_mret_q;
        wbreg_trap_q <= wb_trap_q;
        wbreg_cause_q <= wb_cause_q;
        wbreg_interrupt_q <= wb_interrupt_q;
        wbreg_serial_q <= wb_serial_q;
      end else if (flush_q || commit) begin
        wbreg_valid_q <= 1'b0;
      end
    end
  end

endmodule
