// Self-checking top-level testbench of gable_mcu
`timescale 1ns/1ps

module gable_tb;

  // addresses shared with tests/cases
  localparam int WORDS = 2048;
  localparam int STREAM_FIRST = 'h400;
  localparam int STREAM_LAST = 'h5FF;
  localparam int DONE_WORD = 'h7F8;
  localparam logic [31:0] DONE_VALUE = 32'hD0D0_0000;
  localparam int SIG0_WORD = 'h600;
  localparam int SIG1_WORD = 'h700;

  // registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDR_VREG_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_REVISION = 16'h000C;
  localparam logic [15:0] ADDR_RUN = 16'h0100;
  localparam logic [15:0] ADDR_STATUS = 16'h0104;
  localparam logic [15:0] ADDR_MBIST = 16'h0108;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h010C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0110;
  localparam logic [15:0] ADDR_IRQ_MASK = 16'h0120;
  localparam logic [15:0] ADDR_RETIRED = 16'h0140;
  localparam logic [15:0] ADDR_PREDICT = 16'h0150;
  localparam logic [15:0] ADDR_CYCLES = 16'h0160;
  localparam logic [15:0] ADDR_LOOP = 16'h0200;
  localparam logic [15:0] ADDR_FRAME = 16'h0204;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0208;
  localparam logic [15:0] ADDR_WINDOW = 16'h020C;
  localparam logic [15:0] ADDR_VCODE = 16'h0210;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0220;
  localparam logic [15:0] ADDR_INJECT = 16'h0230;

  // block identifier and revision 1.3
  localparam logic [31:0] REVISION = 32'h4741_0105;

  // clocks and resets
  real core_period = 1.0416;
  real aon_period = 52.083;
  logic clk_core = 1'b0;
  logic clk_aon = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_aon_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(aon_period / 3.0);
    forever #(aon_period / 2.0) clk_aon = ~clk_aon;
  end

  // ports
  logic        fab_req_valid = 1'b0;
  wire         fab_req_ready;
  logic        fab_req_write = 1'b0;
  logic [10:0] fab_req_addr = '0;
  logic [63:0] fab_req_wdata = '0;
  wire         fab_rsp_valid;
  wire  [63:0] fab_rsp_rdata;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         vreg_req;
  wire  [7:0]  vreg_code;
  logic        vreg_ack = 1'b0;
  logic [7:0]  irq_ext = '0;
  wire         irq_out;
  logic        mbist_start = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  gable_mcu dut (
    .clk_core      (clk_core),
    .clk_aon       (clk_aon),
    .rst_core_n    (rst_core_n),
    .rst_aon_n     (rst_aon_n),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_write (fab_req_write),
    .fab_req_addr  (fab_req_addr),
    .fab_req_wdata (fab_req_wdata),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_rdata (fab_rsp_rdata),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .vreg_req      (vreg_req),
    .vreg_code     (vreg_code),
    .vreg_ack      (vreg_ack),
    .irq_ext       (irq_ext),
    .irq_out       (irq_out),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // error reporting
  int errors = 0;
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  longint unsigned cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %t, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void expect_equal(string what, longint unsigned got, longint unsigned want);
    if (got != want) fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  function automatic int unsigned random_next();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_next() % limit;
  endfunction

  always @(posedge clk_core) cycle <= cycle + 1;

  // memory images and the bench's own view of memory
  logic [63:0] image [WORDS];
  logic [63:0] expected [WORDS];
  logic [63:0] compare_mask [WORDS];

  task automatic load_case(string name);
    case_name = name;
    $readmemh({"tests/cases/images/", name, ".hex"}, image);
    $readmemh({"tests/cases/images/", name, ".expect.hex"}, expected);
    $readmemh({"tests/cases/images/", name, ".mask.hex"}, compare_mask);
  endtask

  // fabric master: requests, read tracking and response checks
  typedef struct {
    longint unsigned accepted;
    int address;
    logic [63:0] want;
    bit check;
    int tag;
  } read_entry_t;

  read_entry_t outstanding [$];
  logic [63:0] response_data [int];
  int reads_issued = 0;
  int reads_answered = 0;
  longint unsigned beats_accepted = 0;
  bit exact_latency = 1'b0;
  int last_wait = 0;
  int worst_latency = 0;

  // One beat at a time; the stream and the main sequence share the port.
  bit fabric_busy = 1'b0;
  typedef struct {
    longint unsigned accepted;
    int address;
  } write_entry_t;
  write_entry_t recent_writes [$];

  task automatic fabric_drive(bit write, int address, logic [63:0] data);
    @(negedge clk_core);
    fab_req_valid <= 1'b1;
    fab_req_write <= write;
    fab_req_addr <= address[10:0];
    fab_req_wdata <= data;
  endtask

  // Returns once the beat has been accepted. The caller keeps valid high by
  // issuing the next beat straight away, or calls fabric_idle.
  // The background stream gives way to any other beat that is waiting.
  int foreground_waiting = 0;

  task automatic fabric_beat(bit write, int address, logic [63:0] data, bit check, output int tag,
                             input bit background = 1'b0);
    int waited = 0;
    tag = -1;
    if (background) begin
      while (fabric_busy || foreground_waiting > 0) @(posedge clk_core);
    end else begin
      foreground_waiting++;
      while (fabric_busy) @(posedge clk_core);
      foreground_waiting--;
    end
    fabric_busy = 1'b1;
    if (rst_core_n !== 1'b1) begin
      fabric_busy = 1'b0;
      @(posedge clk_core);
      return;
    end
    fabric_drive(write, address, data);
    forever begin
      @(posedge clk_core);
      if (rst_core_n !== 1'b1) begin
        fab_req_valid <= 1'b0;
        fabric_busy = 1'b0;
        return;
      end
      if (fab_req_ready === 1'b1) break;
      waited++;
      if (waited > 20000) begin
        fail($sformatf("fabric beat to word 0x%0h not accepted in 20000 cycles", address));
        break;
      end
    end
    // Valid falls after every beat unless the next one is driven, so that a
    // beat is never presented twice.
    fab_req_valid <= 1'b0;
    fabric_busy = 1'b0;
    last_wait = waited;
    beats_accepted++;
    if (write) begin
      write_entry_t record;
      expected[address] = data;
      compare_mask[address] = '1;
      record.accepted = cycle;
      record.address = address;
      recent_writes.push_back(record);
      if (recent_writes.size() > 8) void'(recent_writes.pop_front());
    end else begin
      read_entry_t entry;
      entry.accepted = cycle;
      entry.address = address;
      entry.want = expected[address];
      entry.check = check;
      entry.tag = reads_issued;
      tag = reads_issued;
      reads_issued++;
      outstanding.push_back(entry);
    end
  endtask

  task automatic fabric_idle();
    @(negedge clk_core);
    if (!fabric_busy) fab_req_valid <= 1'b0;
  endtask

  task automatic fabric_write(int address, logic [63:0] data);
    int tag;
    fabric_beat(1'b1, address, data, 1'b0, tag);
  endtask

  task automatic fabric_read_issue(int address, bit check, output int tag);
    fabric_beat(1'b0, address, 64'h0, check, tag);
  endtask

  task automatic fabric_wait(int tag, output logic [63:0] data);
    int waited = 0;
    while (reads_answered <= tag && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (reads_answered <= tag) begin
      fail($sformatf("fabric read %0d never answered", tag));
      data = 'x;
    end else begin
      data = response_data[tag];
      response_data.delete(tag);
    end
  endtask

  task automatic fabric_read(int address, output logic [63:0] data);
    int tag;
    fabric_read_issue(address, 1'b0, tag);
    fabric_idle();
    fabric_wait(tag, data);
  endtask

  // Responses come in order, one cycle each. The latency counts edges from the
  // accepting edge to the one that starts the response cycle.
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      if (fab_rsp_valid === 1'b1) fail("fab_rsp_valid high during the clk_core reset");
      if (fab_req_ready === 1'b1) fail("fab_req_ready high during the clk_core reset");
    end else if (fab_rsp_valid === 1'b1) begin
      if (outstanding.size() == 0) begin
        fail("fab_rsp_valid with no read outstanding");
      end else begin
        read_entry_t entry;
        int latency;
        entry = outstanding.pop_front();
        latency = int'(cycle - entry.accepted) - 1;
        if (latency > worst_latency) worst_latency = latency;
        if (latency < 2) fail($sformatf("read of word 0x%0h answered after %0d cycles", entry.address, latency));
        if (exact_latency && latency != 2)
          fail($sformatf("read of word 0x%0h answered after %0d cycles with the banks idle", entry.address, latency));
        if (entry.check && fab_rsp_rdata !== entry.want)
          fail($sformatf("fabric read of word 0x%0h: got %016h, expected %016h", entry.address, fab_rsp_rdata,
                         entry.want));
        response_data[entry.tag] = fab_rsp_rdata;
        reads_answered = entry.tag + 1;
      end
    end else if (fab_rsp_valid !== 1'b0) begin
      fail("fab_rsp_valid unknown");
    end
    if (outstanding.size() > 0 && rst_core_n === 1'b1 && int'(cycle - outstanding[0].accepted) > 200)
      fail($sformatf("read of word 0x%0h outstanding for 200 cycles", outstanding[0].address));
  end

  // The fabric master is reset with rst_core_n, so outstanding reads are dropped.
  // Writes still in the port when the reset arrives may be lost.
  always @(negedge rst_core_n) begin
    foreach (recent_writes[index])
      if (cycle - recent_writes[index].accepted < 6) compare_mask[recent_writes[index].address] = '0;
    while (outstanding.size() > 0) begin
      read_entry_t entry;
      entry = outstanding.pop_front();
      response_data[entry.tag] = 'x;
      reads_answered = entry.tag + 1;
    end
  end

  // fab_req_ready rises at a fixed edge after the clk_core reset ends
  localparam int READY_EDGE = 2;
  int release_edges = 0;
  bit ready_seen = 1'b1;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (rst_core_n !== 1'b1) release_edges <= 0;
    else if (release_edges < 1000) release_edges <= release_edges + 1;
  end

  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      ready_seen <= 1'b0;
    end else if (!ready_seen && release_edges > 0) begin
      if (fab_req_ready === 1'b1) begin
        if (release_edges != READY_EDGE)
          fail($sformatf("fab_req_ready rose at edge %0d after the clk_core reset", release_edges));
        ready_seen <= 1'b1;
      end else if (release_edges >= READY_EDGE) begin
        fail($sformatf("fab_req_ready still low %0d edges after the clk_core reset", release_edges));
        ready_seen <= 1'b1;
      end
    end
  end

  // No beat may be accepted in the cycle a reset arrives.
  always @(negedge rst_core_n) begin
    #0.01;
    if (fab_req_ready !== 1'b0) fail("fab_req_ready still high after rst_core_n was asserted");
    if (fab_rsp_valid !== 1'b0) fail("fab_rsp_valid still high after rst_core_n was asserted");
  end

  // register port master and protocol checks
  int aon_transfers = 0;

  // The interface bounds an answer at 8 clk_aon cycles while clk_core runs.
  // Right after a reset each half of a crossing first lets its synchronizer
  // settle, so the first transfer then gets a longer bound.
  int aon_settled = 0;
  always @(posedge clk_aon) begin
    if (rst_aon_n !== 1'b1 || rst_core_n !== 1'b1) aon_settled <= 0;
    else if (aon_settled < 1000) aon_settled <= aon_settled + 1;
  end

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data,
                                 input int limit = 9);
    int waited = 0;
    if (aon_settled < 16) limit = limit + 8;
    @(negedge clk_aon);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    forever begin
      @(posedge clk_aon);
      waited++;
      if (reg_ack === 1'b1) break;
      if (waited > 2000) break;
    end
    if (reg_ack !== 1'b1) fail($sformatf("register 0x%04h: no acknowledge", address));
    else if (waited > limit)
      fail($sformatf("register 0x%04h answered after %0d clk_aon cycles", address, waited));
    read_data = reg_rdata;
    @(negedge clk_aon);
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_aon);
      waited++;
      if (reg_ack === 1'b0 || waited > 20) break;
    end
    if (reg_ack !== 1'b0) fail($sformatf("register 0x%04h: acknowledge stays high", address));
    aon_transfers++;
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic register_check(logic [15:0] address, logic [31:0] want, string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== want) fail($sformatf("%s (0x%04h): read 0x%08h, expected 0x%08h", what, address, data, want));
  endtask

  int aon_reset_edges = 0;
  logic reg_ack_before = 1'b0;
  logic reg_req_before = 1'b0;
  logic [31:0] reg_rdata_before;
  always @(posedge clk_aon) begin
    if (rst_aon_n === 1'b1) begin
      if (reg_ack === 1'b1 && reg_ack_before === 1'b0 && reg_req !== 1'b1)
        fail("reg_ack raised without a request");
      if (reg_ack === 1'b0 && reg_ack_before === 1'b1 && reg_req_before === 1'b1)
        fail("reg_ack lowered while the request was still high");
      if (reg_ack === 1'b1 && reg_ack_before === 1'b1 && reg_req_before === 1'b1 && !reg_write &&
          reg_rdata !== reg_rdata_before)
        fail("reg_rdata changed while reg_ack was high");
    end else if (reg_ack !== 1'b0 && aon_reset_edges >= 3) begin
      fail("reg_ack high during the clk_aon reset");
    end
    reg_ack_before <= reg_ack;
    reg_req_before <= reg_req;
    reg_rdata_before <= reg_rdata;
  end

  // regulator: acknowledges each code after a random delay
  logic [7:0] vreg_log [$];
  int vreg_delay_limit = 4;
  int vreg_release_hold = 0;

  initial begin
    forever begin
      @(posedge clk_aon);
      if (rst_aon_n === 1'b1 && vreg_req === 1'b1 && vreg_ack === 1'b0) begin
        logic [7:0] code;
        int delay;
        code = vreg_code;
        delay = random_below(vreg_delay_limit + 1);
        repeat (delay) begin
          @(posedge clk_aon);
          if (vreg_req === 1'b1 && vreg_code !== code) fail("vreg_code changed while vreg_req was high");
          if (vreg_req !== 1'b1 && rst_aon_n === 1'b1) fail("vreg_req lowered before vreg_ack");
        end
        @(negedge clk_aon);
        if (vreg_req === 1'b1) begin
          vreg_ack <= 1'b1;
          vreg_log.push_back(code);
          while (vreg_req === 1'b1) begin
            @(posedge clk_aon);
            if (vreg_req === 1'b1 && vreg_code !== code) fail("vreg_code changed while vreg_req was high");
          end
          delay = random_below(3);
          if (vreg_release_hold > 0) delay = vreg_release_hold;
          repeat (delay) @(posedge clk_aon);
          @(negedge clk_aon);
          vreg_ack <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk_aon) begin
    aon_reset_edges <= rst_aon_n === 1'b1 ? 0 : aon_reset_edges + 1;
    if (rst_aon_n !== 1'b1 && aon_reset_edges >= 3) begin
      if (vreg_req !== 1'b0) fail("vreg_req high during the clk_aon reset");
      if (vreg_code !== 8'h80) fail("vreg_code not 0x80 during the clk_aon reset");
    end else if (rst_aon_n === 1'b1 && vreg_req === 1'b1 && vreg_ack === 1'b1 && vreg_log.size() == 0) begin
      fail("vreg_req with vreg_ack high before any code was taken");
    end
  end

  task automatic wait_vreg(int count, int limit_cycles);
    int waited = 0;
    while (vreg_log.size() < count && waited < limit_cycles) begin
      @(posedge clk_aon);
      waited++;
    end
    if (vreg_log.size() < count) fail($sformatf("only %0d of %0d regulator transfers seen", vreg_log.size(), count));
    while ((vreg_req === 1'b1 || vreg_ack === 1'b1) && waited < limit_cycles + 20) begin
      @(posedge clk_aon);
      waited++;
    end
  endtask

  // reset and program control
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_aon_n = 1'b0;
    fab_req_valid = 1'b0;
    reg_req = 1'b0;
    irq_ext = '0;
    mbist_start = 1'b0;
    repeat (4) @(posedge clk_aon);
    #(core_period * 0.3);
    rst_aon_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_core);
    // The first code after reset goes out before anything else.
    wait_vreg(1, 40);
    if (vreg_log.size() > 0) expect_equal("first regulator code after reset", vreg_log[0], 8'h80);
    vreg_log.delete();
  endtask

  // Loading the program must not overwrite the model's final memory.
  task automatic load_image();
    logic [63:0] saved [WORDS];
    logic [63:0] saved_mask [WORDS];
    saved = expected;
    saved_mask = compare_mask;
    for (int address = 0; address < WORDS; address++) fabric_write(address, image[address]);
    fabric_idle();
    expected = saved;
    compare_mask = saved_mask;
  endtask

  task automatic start_cores(logic [1:0] run);
    register_write(ADDR_RUN, {30'h0, run});
  endtask

  function automatic bit done_value_ok(int hart, logic [63:0] data);
    return data[31:0] === DONE_VALUE + hart;
  endfunction

  task automatic wait_done(int limit_cycles);
    logic [63:0] data;
    bit done0 = 1'b0;
    bit done1 = 1'b0;
    longint unsigned start = cycle;
    while (!(done0 && done1) && cycle - start < limit_cycles) begin
      fabric_read(DONE_WORD, data);
      done0 = done_value_ok(0, data);
      fabric_read(DONE_WORD + 1, data);
      done1 = done_value_ok(1, data);
      repeat (16) @(posedge clk_core);
    end
    if (!(done0 && done1)) fail($sformatf("program %s not done after %0d cycles", case_name, limit_cycles));
  endtask

  // Reads every word through the fabric port and compares it with the model.
  task automatic compare_memory();
    int tags [WORDS];
    int mismatches = 0;
    logic [63:0] data;
    for (int address = 0; address < WORDS; address++) fabric_read_issue(address, 1'b0, tags[address]);
    fabric_idle();
    for (int address = 0; address < WORDS; address++) begin
      fabric_wait(tags[address], data);
      if ((data & compare_mask[address]) !== (expected[address] & compare_mask[address])) begin
        mismatches++;
        if (mismatches <= 12)
          fail($sformatf("%s: word 0x%03h (byte 0x%04h) is %016h, model %016h", case_name, address, 8 * address,
                         data, expected[address]));
      end
    end
    if (mismatches > 0) fail($sformatf("%s: %0d words differ from the model", case_name, mismatches));
    else $display("%s: all %0d words match the model", case_name, WORDS);
  endtask

  function automatic logic [63:0] stream_data(int address, int pass);
    return {address[15:0], pass[15:0], 32'hC0DE_0000 ^ (address * 32'h9E37_79B9) ^ pass};
  endfunction

  // Background stream over the reserved region: a block of writes, then reads
  // of the same block. Reads are checked against what was written.
  bit stream_on = 1'b0;
  bit stream_running = 1'b0;
  int stream_block = 16;
  bit stream_gaps = 1'b0;

  task automatic stream();
    int address = STREAM_FIRST;
    int pass = 0;
    int tag;
    stream_running = 1'b1;
    while (stream_on) begin
      for (int index = 0; index < stream_block && stream_on; index++)
        fabric_beat(1'b1, address + index, stream_data(address + index, pass), 1'b0, tag, 1'b1);
      for (int index = 0; index < stream_block && stream_on; index++)
        fabric_beat(1'b0, address + index, 64'h0, 1'b1, tag, 1'b1);
      if (stream_gaps) begin
        fabric_idle();
        repeat (random_below(4)) @(posedge clk_core);
      end
      address += stream_block;
      if (address + stream_block > STREAM_LAST + 1) begin
        address = STREAM_FIRST;
        pass++;
      end
    end
    fabric_idle();
    stream_running = 1'b0;
  endtask

  task automatic stream_start();
    stream_on = 1'b1;
    fork
      stream();
    join_none
    wait (stream_running);
  endtask

  task automatic stream_stop();
    stream_on = 1'b0;
    wait (!stream_running);
    repeat (8) @(posedge clk_core);
  endtask

  // Stream that also polls the done words; used where the fabric must stay busy
  // until the program ends.
  task automatic stream_until_done(int limit_cycles, output longint unsigned cycles, output longint unsigned beats);
    int address = STREAM_FIRST;
    int pass = 0;
    int tag;
    int done_tags [2];
    bit done [2];
    logic [63:0] data;
    longint unsigned start_cycle = cycle;
    longint unsigned start_beats = beats_accepted;
    done = '{1'b0, 1'b0};
    done_tags = '{-1, -1};
    while (!(done[0] && done[1]) && cycle - start_cycle < limit_cycles) begin
      for (int index = 0; index < stream_block; index++)
        fabric_beat(1'b1, address + index, stream_data(address + index, pass), 1'b0, tag);
      for (int index = 0; index < stream_block; index++)
        fabric_beat(1'b0, address + index, 64'h0, 1'b1, tag);
      for (int hart = 0; hart < 2; hart++) begin
        if (done_tags[hart] >= 0 && reads_answered > done_tags[hart]) begin
          done[hart] = done_value_ok(hart, response_data[done_tags[hart]]);
          response_data.delete(done_tags[hart]);
          done_tags[hart] = -1;
        end
        if (!done[hart] && done_tags[hart] < 0) fabric_beat(1'b0, DONE_WORD + hart, 64'h0, 1'b0, done_tags[hart]);
      end
      address += stream_block;
      if (address + stream_block > STREAM_LAST + 1) begin
        address = STREAM_FIRST;
        pass++;
      end
    end
    cycles = cycle - start_cycle;
    beats = beats_accepted - start_beats;
    fabric_idle();
    repeat (8) @(posedge clk_core);
    for (int hart = 0; hart < 2; hart++)
      if (done_tags[hart] >= 0) begin
        fabric_wait(done_tags[hart], data);
        done[hart] = done[hart] || done_value_ok(hart, data);
      end
    if (!(done[0] && done[1])) fail($sformatf("program %s not done after %0d cycles", case_name, limit_cycles));
  endtask

  // one program with the fabric streaming, compared word by word
  task automatic run_program(string name, int limit_cycles);
    load_case(name);
    load_image();
    stream_start();
    start_cores(2'b11);
    wait_done(limit_cycles);
    stream_stop();
    compare_memory();
  endtask

  task automatic check_retired_counts();
    logic [31:0] retired;
    for (int hart = 0; hart < 2; hart++) begin
      register_read(ADDR_RETIRED + 16'(4 * hart), retired);
      if (retired == 0) fail($sformatf("RETIRED[%0d] is 0 after the program ran", hart));
    end
  endtask

  // runs

  task automatic test_program();
    if (!$value$plusargs("case=%s", case_name)) case_name = "isa";
    stream_gaps = 1'b1;
    run_program(case_name, 200000);
    check_retired_counts();

    // Simulation has no late data, so only an injection can make a canary differ.
    for (int hart = 0; hart < 2; hart++)
      register_check(ADDR_PREDICT + 16'(4 * hart), 0, $sformatf("PREDICT[%0d] without injection", hart));

    // counter CSRs and their carries on both cores
    start_cores(2'b00);
    run_program("counters", 20000);
  endtask

  task automatic test_workload();
    longint unsigned cycles;
    longint unsigned beats;
    logic [63:0] record;
    int ipc [2];
    int ipc_sum = 0;
    int beats_per_kcycle;
    load_case("workload");
    load_image();
    stream_block = 32;
    start_cores(2'b11);
    stream_until_done(100000, cycles, beats);
    compare_memory();
    for (int hart = 0; hart < 2; hart++) begin
      fabric_read((hart == 0 ? SIG0_WORD : SIG1_WORD) + 'hE0, record);
      if (record[31:0] == 0) begin
        fail("workload window has no cycles");
        ipc[hart] = 0;
      end else begin
        ipc[hart] = int'(64'd1000 * record[63:32] / record[31:0]);
      end
      $display("core %0d: %0d instructions in %0d cycles", hart, record[63:32], record[31:0]);
      ipc_sum += ipc[hart];
    end
    beats_per_kcycle = int'(64'd1000 * beats / cycles);
    $display("fabric: %0d beats in %0d cycles", beats, cycles);
    $display("FIGURE core_ipc_milli %0d", ipc_sum / 2);
    $display("FIGURE fabric_beats_per_kcycle %0d", beats_per_kcycle);
    if (ipc_sum / 2 < 800) fail($sformatf("core_ipc_milli %0d below 800", ipc_sum / 2));
    if (beats_per_kcycle < 950) fail($sformatf("fabric_beats_per_kcycle %0d below 950", beats_per_kcycle));
  endtask

  task automatic test_latency();
    logic [63:0] record;
    int chain [2];
    int block [2][2];
    int load_to_use;
    int peak_sum = 0;
    load_case("latency");
    load_image();
    start_cores(2'b11);
    wait_done(50000);
    compare_memory();
    for (int hart = 0; hart < 2; hart++) begin
      fabric_read((hart == 0 ? SIG0_WORD : SIG1_WORD) + 'h20, record);
      chain[hart] = int'(record[63:32]) - int'(record[31:0]);
      fabric_read((hart == 0 ? SIG0_WORD : SIG1_WORD) + 'h21, record);
      block[hart][0] = int'(record[31:0]);
      block[hart][1] = int'(record[63:32]);
    end
    load_to_use = (chain[0] + 16) / 32;
    $display("32 dependent loads take %0d cycles", chain[0]);
    $display("FIGURE load_to_use_cycles %0d", load_to_use);
    if (chain[0] <= 0 || load_to_use > 4) fail($sformatf("load-to-use %0d cycles, above 4", load_to_use));
    for (int hart = 0; hart < 2; hart++) begin
      int ipc;
      int span = block[hart][1] - block[hart][0];
      ipc = span > 0 ? 256000 / span : 0;
      $display("core %0d: 256 straight-line instructions take %0d cycles", hart, span);
      if (ipc < 950) fail($sformatf("core %0d peak %0d instructions per 1000 cycles", hart, ipc));
      peak_sum += ipc;
    end
    $display("FIGURE peak_ipc_milli %0d", peak_sum / 2);

    // A trap leaves ID only after the add ahead of it has committed, three
    // cycles after the add leaves EX, while a jump follows the add at once.
    for (int hart = 0; hart < 2; hart++) begin
      int jump;
      int trap [2];
      fabric_read((hart == 0 ? SIG0_WORD : SIG1_WORD) + 'h22, record);
      jump = int'(record[31:0]);
      trap[0] = int'(record[63:32]);
      fabric_read((hart == 0 ? SIG0_WORD : SIG1_WORD) + 'h23, record);
      trap[1] = int'(record[31:0]);
      $display("core %0d: add then jump %0d cycles, then ecall %0d, then ebreak %0d", hart, jump, trap[0], trap[1]);
      if (trap[0] < jump + 3)
        fail($sformatf("core %0d: ecall behind an add took %0d cycles, a jump %0d", hart, trap[0], jump));
      if (trap[1] < jump + 3)
        fail($sformatf("core %0d: ebreak behind an add took %0d cycles, a jump %0d", hart, trap[1], jump));
    end
  endtask

  // Error injection on every group of each core while the fabric streams.
  // The 172nd ALU capture after a start falls in the middle of the second
  // block of tests/cases/replay_cost.py.
  localparam int INJECT_CAPTURE = 172;
  localparam int REPLAY_COST = 17;
  // branch group captures of core 0 before its mark in tests/cases/branch_count.py
  localparam int BRANCH_CAPTURES = 14;
  localparam int BRANCH_MARK = SIG0_WORD + 'h20;

  task automatic test_replay();
    logic [31:0] previous [2];
    logic [31:0] current [2];
    logic [31:0] value;
    logic [63:0] data;
    load_case("replay");
    load_image();
    stream_gaps = 1'b0;
    stream_start();
    start_cores(2'b11);
    for (int hart = 0; hart < 2; hart++) register_check(ADDR_PREDICT + 16'(4 * hart), 0, "PREDICT before injection");
    previous = '{0, 0};
    for (int hart = 0; hart < 2; hart++) begin
      for (int group = 0; group < 4; group++) begin
        register_write(ADDR_INJECT, 32'h1 | (group << 4) | (hart << 8));
        register_check(ADDR_INJECT, (group << 4) | (hart << 8),
                       $sformatf("INJECT once on core %0d group %0d clears its enable", hart, group));
        for (int other = 0; other < 2; other++) register_read(ADDR_PREDICT + 16'(4 * other), current[other]);
        expect_equal($sformatf("predictions of core %0d after one injection on core %0d group %0d", hart, hart,
                               group), current[hart], previous[hart] + 1);
        expect_equal($sformatf("predictions of core %0d while core %0d was injected", 1 - hart, hart),
                     current[1 - hart], previous[1 - hart]);
        previous = current;
        register_write(ADDR_INJECT, 32'h3 | (group << 4) | (hart << 8) | ((3 + group) << 16));
        repeat (200) @(posedge clk_core);
        register_write(ADDR_INJECT, 32'h0);
        for (int other = 0; other < 2; other++) register_read(ADDR_PREDICT + 16'(4 * other), current[other]);
        if (current[hart] <= previous[hart])
          fail($sformatf("no predictions on core %0d group %0d with repeated injection", hart, group));
        expect_equal($sformatf("predictions of core %0d while core %0d was injected", 1 - hart, hart),
                     current[1 - hart], previous[1 - hart]);
        previous = current;
        fabric_read(DONE_WORD + hart, data);
        if (done_value_ok(hart, data)) fail("replay program ended before the injections did");
      end
    end
    $display("predictions: core 0 %0d, core 1 %0d", previous[0], previous[1]);
    wait_done(400000);
    stream_stop();
    compare_memory();

    // One replay in straight-line code, each core alone and without fabric
    // traffic, with tests/cases/replay_cost.py
    start_cores(2'b00);
    load_case("replay_cost");
    load_image();
    for (int hart = 0; hart < 2; hart++) begin
      int cost;
      register_write(ADDR_INJECT, 32'h3 | (hart << 8) | (INJECT_CAPTURE << 16));
      start_cores(2'(1 << hart));
      repeat (2000) @(posedge clk_core);
      poll_word(DONE_WORD + hart, DONE_VALUE + hart, 100, "replay cost program done");
      register_write(ADDR_INJECT, 0);
      fabric_read((hart == 0 ? SIG0_WORD : SIG1_WORD) + 'h20, data);
      cost = int'(data[63:32]) - int'(data[31:0]);
      $display("core %0d: block of straight-line code in %0d cycles, %0d with one replay", hart, data[31:0],
               data[63:32]);
      if (cost != REPLAY_COST) fail($sformatf("one replay on core %0d cost %0d cycles", hart, cost));
    end
    start_cores(2'b00);
    compare_memory();

    // A branch that waits in EX, taken or not, is still one capture of the
    // branch group, with tests/cases/branch_count.py. Forcing every BRANCH_CAPTURES-th
    // capture gives one prediction before the mark, and every one after that
    // gives none.
    load_case("branch_count");
    load_image();
    for (int interval = BRANCH_CAPTURES; interval <= BRANCH_CAPTURES + 1; interval++) begin
      logic [31:0] count_start;
      logic [31:0] count_mark;
      start_cores(2'b00);
      fabric_write(BRANCH_MARK, 64'h0);
      fabric_idle();
      compare_mask[BRANCH_MARK] = '0;
      register_read(ADDR_PREDICT, count_start);
      register_write(ADDR_INJECT, 32'h3 | (1 << 4) | (interval << 16));
      start_cores(2'b01);
      poll_word(BRANCH_MARK, 1, 3000, "branch count program at its mark");
      register_read(ADDR_PREDICT, count_mark);
      expect_equal($sformatf("predictions before the mark with every %0d-th branch capture forced", interval),
                   count_mark - count_start, interval == BRANCH_CAPTURES ? 1 : 0);
    end
    register_write(ADDR_INJECT, 0);
    start_cores(2'b11);
    wait_done(10000);
    start_cores(2'b00);
    compare_memory();
  endtask

  task automatic poll_word(int address, logic [31:0] value, int limit_cycles, string what);
    logic [63:0] data;
    longint unsigned start = cycle;
    do begin
      fabric_read(address, data);
      repeat (4) @(posedge clk_core);
    end while (data[31:0] !== value && cycle - start < limit_cycles);
    if (data[31:0] !== value) fail($sformatf("%s: word 0x%0h never became 0x%0h", what, address, value));
  endtask

  // ordering cases, with the addresses of tests/cases/ordering.S
  localparam int GO = 'h1F00 / 8;
  localparam int READY = 'h1F08 / 8;
  localparam int DATA_A = 'h1F18 / 8;
  localparam int DATA_B = 'h1E98 / 8;
  localparam int FLAG = 'h1F58 / 8;
  localparam int ROW6 = 'h1F30 / 8;
  localparam int GO2 = 'h1F40 / 8;
  localparam int READY2 = 'h1F48 / 8;
  localparam int DONE2 = 'h1F50 / 8;

  task automatic test_ordering();
    logic [63:0] data;
    logic [63:0] merged;
    logic [63:0] replacement;
    int tag;
    int flag_tag;
    int checked;
    int polls = 0;
    longint unsigned start;
    bit seen = 1'b0;
    int address;

    load_case("ordering");
    load_image();
    start_cores(2'b11);

    // flag polled every cycle in the bank of the stores
    poll_word(READY, 1, 20000, "core 0 ready for the flag case");
    fabric_write(GO, 64'h1);
    start = cycle;
    checked = reads_issued;
    while (!seen && cycle - start < 400) begin
      fabric_read_issue(FLAG, 1'b0, flag_tag);
      polls++;
      while (checked < reads_answered) begin
        if (response_data[checked][31:0] == 32'h1) seen = 1'b1;
        response_data.delete(checked);
        checked++;
      end
    end
    fabric_idle();
    repeat (8) @(posedge clk_core);
    response_data.delete();
    if (!seen) fail("flag store not visible to a fabric master polling its bank for 400 cycles");
    else $display("flag visible %0d cycles after GO, %0d polls", cycle - start, polls);
    fabric_read(DATA_A, data);
    expect_equal("data stored before the flag (row 0x7c)", data, expected[DATA_A]);
    fabric_read(DATA_B, data);
    expect_equal("data stored before the flag (row 0x7a)", data, expected[DATA_B]);

    // fabric write to a row whose merged word waits in the merge buffer
    poll_word(READY2, 1, 20000, "core 0 ready for the merge case");
    fabric_write(GO2, 64'h1);
    address = STREAM_FIRST + 6;
    start = cycle;
    seen = 1'b0;
    while (!seen && cycle - start < 300) begin
      fabric_drive(1'b1, address, stream_data(address, 7));
      @(posedge clk_core);
      if (fab_req_ready !== 1'b1) seen = 1'b1;
      while (fab_req_ready !== 1'b1) @(posedge clk_core);
      beats_accepted++;
      expected[address] = stream_data(address, 7);
      address += 8;
    end
    if (!seen) fail("core store never won bank 6 against the fabric stream");
    merged = expected[ROW6];
    fabric_read_issue(ROW6, 1'b0, tag);
    for (int index = 0; index < 3; index++) begin
      fabric_write(address, stream_data(address, 8));
      address += 8;
    end
    replacement = 64'hFAB0_0000_0000_0000 | (random_next() & 32'hFFFF_FFFF);
    fabric_write(ROW6, replacement);
    for (int index = 0; index < 3; index++) begin
      fabric_write(address, stream_data(address, 9));
      address += 8;
    end
    fabric_idle();
    fabric_wait(tag, data);
    expect_equal("fabric read of a row held in the merge buffer", data, merged);
    fabric_read(ROW6, data);
    expect_equal("fabric write over a buffered merge", data, replacement);
    poll_word(DONE2, 1, 2000, "core 0 merge case done");

    wait_done(50000);
    compare_memory();

    // Dekker pairs: never both zero
    for (int index = 0; index < 16; index++) begin
      logic [63:0] first;
      logic [63:0] second;
      fabric_read(SIG0_WORD + index / 2, first);
      fabric_read(SIG1_WORD + index / 2, second);
      first = first >> (32 * (index % 2));
      second = second >> (32 * (index % 2));
      if (first[31:0] > 1 || second[31:0] > 1)
        fail($sformatf("fence case %0d loaded %0h and %0h", index, first[31:0], second[31:0]));
      if (first[31:0] == 0 && second[31:0] == 0)
        fail($sformatf("fence case %0d: both cores loaded 0", index));
    end
  endtask

  logic [15:0] hole_addresses [6] = '{16'h0010, 16'h0080, 16'h0118, 16'h0170, 16'h0300, 16'hFFFC};

  // every register: reset value, access type and field widths
  task automatic test_registers();
    logic [31:0] data;
    register_check(ADDR_ID, 32'h4741_0002, "ID");
    register_check(ADDR_SCRATCH, 0, "SCRATCH reset");
    register_check(ADDR_VREG_STATUS, 32'h80, "VREG_STATUS reset");
    register_check(ADDR_REVISION, REVISION, "REVISION");
    register_check(ADDR_RUN, 0, "RUN reset");
    register_check(ADDR_STATUS, 0, "STATUS reset");
    register_check(ADDR_MBIST, 0, "MBIST reset");
    register_check(ADDR_IRQ_STATUS, 0, "IRQ_STATUS reset");
    register_check(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE reset");
    for (int index = 0; index < 2; index++) begin
      register_check(ADDR_IRQ_MASK + 16'(4 * index), 0, "IRQ_MASK reset");
      register_check(ADDR_RETIRED + 16'(4 * index), 0, "RETIRED reset");
      register_check(ADDR_PREDICT + 16'(4 * index), 0, "PREDICT reset");
      register_check(ADDR_FRAME_COUNT + 16'(4 * index), 0, "FRAME_COUNT reset");
    end
    register_check(ADDR_LOOP, 0, "LOOP reset");
    register_check(ADDR_FRAME, 20000, "FRAME reset");
    register_check(ADDR_THRESHOLD, 32'h00C8_0014, "THRESHOLD reset");
    register_check(ADDR_WINDOW, 32'h0007_0000, "WINDOW reset");
    register_check(ADDR_VCODE, 32'h00FF_8080, "VCODE reset");
    register_check(ADDR_INJECT, 0, "INJECT reset");

    // free-running cycle counter
    begin
      logic [31:0] first;
      register_read(ADDR_CYCLES, first);
      register_read(ADDR_CYCLES, data);
      if (data - first < 32'd50 || data - first > 32'd2000)
        fail($sformatf("CYCLES advanced by %0d over one register read", data - first));
    end

    // read-write fields, then the reset values again
    register_write(ADDR_SCRATCH, 32'hA5C3_0FF1);
    register_check(ADDR_SCRATCH, 32'hA5C3_0FF1, "SCRATCH");
    register_write(ADDR_SCRATCH, 32'h5A3C_F00E);
    register_check(ADDR_SCRATCH, 32'h5A3C_F00E, "SCRATCH");
    register_write(ADDR_IRQ_ENABLE, '1);
    register_check(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
    register_write(ADDR_IRQ_MASK, '1);
    register_write(ADDR_IRQ_MASK + 4, 32'h5A);
    register_check(ADDR_IRQ_MASK, 32'hFF, "IRQ_MASK[0]");
    register_check(ADDR_IRQ_MASK + 4, 32'h5A, "IRQ_MASK[1]");
    register_write(ADDR_FRAME, '1);
    register_check(ADDR_FRAME, 32'hF_FFFF, "FRAME");
    register_write(ADDR_THRESHOLD, 32'h1234_ABCD);
    register_check(ADDR_THRESHOLD, 32'h1234_ABCD, "THRESHOLD");
    register_write(ADDR_WINDOW, '1);
    register_check(ADDR_WINDOW, 32'h0007_0707, "WINDOW");
    register_write(ADDR_WINDOW, 32'h0005_0203);
    register_check(ADDR_WINDOW, 32'h0005_0203, "WINDOW");
    register_write(ADDR_INJECT, 32'hFFFF_FFFE);
    register_check(ADDR_INJECT, 32'hFFFF_0332, "INJECT");
    register_write(ADDR_INJECT, 0);
    register_write(ADDR_LOOP, '1);
    register_check(ADDR_LOOP, 32'h1, "LOOP");
    register_write(ADDR_LOOP, 0);
    register_check(ADDR_LOOP, 0, "LOOP");

    // read-only, write-only and holes
    register_write(ADDR_ID, 0);
    register_check(ADDR_ID, 32'h4741_0002, "ID after a write");
    register_write(ADDR_STATUS, '1);
    register_check(ADDR_STATUS, 0, "STATUS after a write");
    register_write(ADDR_RETIRED, '1);
    register_check(ADDR_RETIRED, 0, "RETIRED after a write");
    register_write(ADDR_PREDICT + 4, '1);
    register_check(ADDR_PREDICT + 4, 0, "PREDICT after a write");
    register_write(ADDR_FRAME_COUNT, '1);
    register_check(ADDR_FRAME_COUNT, 0, "FRAME_COUNT after a write");
    register_write(ADDR_IRQ_STATUS, '1);
    register_check(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after writing ones");
    register_write(ADDR_VREG_STATUS, '1);
    register_check(ADDR_VREG_STATUS, 32'h80, "VREG_STATUS after a write");
    register_write(ADDR_REVISION, '1);
    register_check(ADDR_REVISION, REVISION, "REVISION after writing ones");
    register_write(ADDR_REVISION, 0);
    register_check(ADDR_REVISION, REVISION, "REVISION after writing zeros");
    register_check(ADDR_SCRATCH, 32'h5A3C_F00E, "SCRATCH after writes to REVISION");
    foreach (hole_addresses[index]) begin
      register_write(hole_addresses[index], '1);
      register_check(hole_addresses[index], 0, "unused address");
    end

    // Each address bit above the register pages on its own: the clk_aon and
    // clk_core registers must not answer at their offsets.
    for (int bit_index = 10; bit_index < 16; bit_index++) begin
      logic [15:0] page = 16'(1) << bit_index;
      register_write(page | ADDR_SCRATCH, '1);
      register_write(page | (ADDR_IRQ_MASK + 4), '1);
      register_check(page | ADDR_ID, 0, "unused address above ID");
      register_check(page | ADDR_SCRATCH, 0, "unused address above SCRATCH");
      register_check(page | (ADDR_IRQ_MASK + 4), 0, "unused address above IRQ_MASK[1]");
    end
    register_check(ADDR_SCRATCH, 32'h5A3C_F00E, "SCRATCH after writes to unused addresses");
    register_check(ADDR_IRQ_MASK + 4, 32'h5A, "IRQ_MASK[1] after writes to unused addresses");
    register_check(ADDR_RUN, 0, "RUN after writes to unused addresses");

    // a new code goes to the regulator
    register_write(ADDR_VCODE, 32'h00C0_6091);
    register_check(ADDR_VCODE, 32'h00C0_6091, "VCODE");
    wait_vreg(1, 100);
    if (vreg_log.size() > 0) expect_equal("regulator code after a VCODE write", vreg_log[0], 8'h91);
    register_check(ADDR_VREG_STATUS, 32'h91, "VREG_STATUS after the transfer");
    vreg_log.delete();

    // interrupts
    test_interrupts();

    // clk_core registers return to their reset values with the domain
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_aon);
    rst_core_n = 1'b1;
    register_check(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after the clk_core reset");
    register_check(ADDR_IRQ_MASK + 4, 0, "IRQ_MASK[1] after the clk_core reset");
    register_check(ADDR_WINDOW, 32'h0007_0000, "WINDOW after the clk_core reset");
    register_check(ADDR_VCODE, 32'h00FF_8080, "VCODE after the clk_core reset");
    register_check(ADDR_FRAME, 20000, "FRAME after the clk_core reset");
    register_check(ADDR_THRESHOLD, 32'h00C8_0014, "THRESHOLD after the clk_core reset");
    register_check(ADDR_SCRATCH, 32'h5A3C_F00E, "SCRATCH across the clk_core reset");
    wait_vreg(1, 100);
    if (vreg_log.size() > 0) expect_equal("first code after the clk_core reset", vreg_log[0], 8'h80);
    vreg_log.delete();
  endtask

  // External interrupts through each core's mask, with tests/cases/irq.S.
  localparam int READY0 = 'h1F80 / 8;
  localparam int ACK0 = 'h1FC0 / 8;

  task automatic test_interrupts();
    logic [63:0] data;
    load_case("irq");
    load_image();
    register_write(ADDR_IRQ_MASK, 32'h01);
    register_write(ADDR_IRQ_MASK + 4, 32'h80);
    start_cores(2'b11);
    poll_word(READY0, 1, 20000, "core 0 interrupt ready");
    poll_word(READY0 + 1, 1, 20000, "core 1 interrupt ready");

    // a line in neither mask
    #(core_period * 3.3);
    irq_ext = 8'h02;
    repeat (300) @(posedge clk_core);
    fabric_read(ACK0, data);
    expect_equal("core 0 acknowledge with its line masked", data[31:0], 0);
    fabric_read(ACK0 + 1, data);
    expect_equal("core 1 acknowledge with its line masked", data[31:0], 0);

    // core 0's line
    #(core_period * 0.7);
    irq_ext = 8'h03;
    poll_word(ACK0, 1, 500, "core 0 takes its interrupt");
    fabric_read(ACK0 + 1, data);
    expect_equal("core 1 acknowledge while only core 0's line is high", data[31:0], 0);
    #(core_period * 0.2);
    irq_ext = 8'h02;

    // core 1's line
    #(core_period * 5.1);
    irq_ext = 8'h82;
    poll_word(ACK0 + 1, 1, 500, "core 1 takes its interrupt");
    #(core_period * 0.5);
    irq_ext = 8'h00;
    wait_done(5000);
    compare_memory();
    start_cores(2'b00);
  endtask

  // External interrupt while every Nth capture of one group of core 0 is
  // forced (tests/cases/irq_replay.S). The line rises at several phases
  // against the replays, because with N = 2 whether a core without the
  // mend locks the interrupt out depends on that phase. The wait runs from
  // the edge that raises the line to the fabric read of the handler's count.
  localparam int IRQ_REPLAY_DELAY = 500;
  localparam int IRQ_REPLAY_BOUND = 1000;
  localparam int IRQ_REPLAY_ATTEMPTS = 8;
  localparam logic [31:0] CAUSE_MACHINE_EXTERNAL = 32'h8000_000B;
  // words of tests/cases/irq_replay.S: ACK0 counts the handler's entries
  localparam int IRQ_REPLAY_STOP = 'h1FA0 / 8;
  localparam int IRQ_REPLAY_CAUSE = SIG0_WORD;        // 31:0 mcause, 63:32 mepc within the loop
  localparam int IRQ_REPLAY_END = SIG0_WORD + 2;      // 31:0 mcause again, 63:32 end mark 0x600D
  localparam int IRQ_REPLAY_FINISHED = SIG0_WORD + 3; // 31:0 entries finished

  function automatic string group_name(int group);
    case (group)
      0: return "ALU";
      1: return "branch";
      2: return "multiplier";
      default: return "load-return";
    endcase
  endfunction

  task automatic irq_replay_case(int group, int interval, output int missed, output int worst);
    logic [63:0] data;
    logic [31:0] predict_start;
    logic [31:0] predict_wait;
    int entries = 0;
    int taken_count = 0;
    string waits = "";
    string what = $sformatf("%s group, N = %0d", group_name(group), interval);
    missed = 0;
    worst = 0;

    load_case("irq_replay");
    case_name = $sformatf("irq_replay (%s)", what);
    load_image();
    start_cores(2'b01);
    register_write(ADDR_IRQ_MASK, 32'hFF);
    poll_word(READY0, 1, 20000, {what, ": core 0 interrupt ready"});

    for (int attempt = 0; attempt < IRQ_REPLAY_ATTEMPTS; attempt++) begin
      longint unsigned injected;
      longint unsigned raised;
      int waited;
      bit taken;

      // every Nth capture of the group on core 0, then the line
      register_read(ADDR_PREDICT, predict_start);
      register_write(ADDR_INJECT, 32'h3 | (group << 4) | (0 << 8) | (interval << 16));
      injected = cycle;
      register_read(ADDR_PREDICT, predict_wait);
      while (cycle - injected < IRQ_REPLAY_DELAY + attempt) @(posedge clk_core);
      if (predict_wait == predict_start)
        fail($sformatf("%s, attempt %0d: no prediction in the %0d cycles after INJECT was written", what, attempt,
                       cycle - injected));
      #(core_period * 0.3);
      irq_ext = 8'h01;
      raised = cycle;
      do fabric_read(ACK0, data);
      while (data[31:0] == entries && cycle - raised < IRQ_REPLAY_BOUND);
      waited = int'(cycle - raised);
      taken = data[31:0] != entries;

      if (taken) begin
        taken_count++;
        if (waited > worst) worst = waited;
        waits = {waits, $sformatf(" %0d", waited)};
        // stop injection, lower the line; the handler waits for MEIP to fall
        register_write(ADDR_INJECT, 0);
        #(core_period * 0.6);
        irq_ext = 8'h00;
      end else begin
        missed++;
        waits = {waits, " -"};
        if (missed == 1) begin
          logic [31:0] retired [2];
          logic [31:0] predict_miss [2];
          register_read(ADDR_PREDICT, predict_miss[0]);
          register_read(ADDR_RETIRED, retired[0]);
          register_read(ADDR_PREDICT, predict_miss[1]);
          register_read(ADDR_RETIRED, retired[1]);
          fail($sformatf("%s, attempt %0d: interrupt not taken %0d cycles after irq_ext[0] rose (bound %0d); core 0 then committed %0d instructions over %0d predictions",
                         what, attempt, waited, IRQ_REPLAY_BOUND, retired[1] - retired[0],
                         predict_miss[1] - predict_miss[0]));
        end else begin
          fail($sformatf("%s, attempt %0d: interrupt not taken %0d cycles after irq_ext[0] rose (bound %0d)",
                         what, attempt, waited, IRQ_REPLAY_BOUND));
        end
        // lower the line first, so that the interrupt is not taken once injection stops
        irq_ext = 8'h00;
        repeat (20) @(posedge clk_core);
        register_write(ADDR_INJECT, 0);
      end

      // the handler's count, and its end before the next attempt
      fabric_read(ACK0, data);
      entries = int'(data[31:0]);
      if (entries > 0) poll_word(IRQ_REPLAY_FINISHED, entries, 20000, {what, ": handler finished"});
    end
    $display("%s: waits in cycles from irq_ext[0] to the handler's entry (bound %0d, - for none):%s",
             what, IRQ_REPLAY_BOUND, waits);

    // end the program and check the handler's records
    fabric_write(IRQ_REPLAY_STOP, 64'h1);
    fabric_idle();
    poll_word(DONE_WORD, DONE_VALUE, 20000, {what, ": program done"});
    start_cores(2'b00);
    expect_equal({what, ": handler entries"}, entries, taken_count);
    if (taken_count > 0) begin
      fabric_read(IRQ_REPLAY_CAUSE, data);
      expect_equal({what, ": mcause in the handler"}, data[31:0], CAUSE_MACHINE_EXTERNAL);
      expect_equal({what, ": mepc within the loop"}, data[63:32], 1);
      fabric_read(IRQ_REPLAY_END, data);
      expect_equal({what, ": mcause at the end of the handler"}, data[31:0], CAUSE_MACHINE_EXTERNAL);
      expect_equal({what, ": handler end mark"}, data[63:32], 32'h600D);
      // The model takes the interrupt once; here the handler ran once per
      // attempt, which the two counts just checked say. The rest must match.
      expected[ACK0] = 64'(taken_count);
      expected[IRQ_REPLAY_FINISHED][31:0] = 32'(taken_count);
      compare_memory();
    end
  endtask

  task automatic test_irq_replay();
    int groups [3] = '{0, 1, 3};
    int cases_failed = 0;
    int worst_all = 0;
    foreach (groups[index]) begin
      for (int interval = 1; interval <= 2; interval++) begin
        int missed;
        int worst;
        int errors_before = errors;
        irq_replay_case(groups[index], interval, missed, worst);
        if (worst > worst_all) worst_all = worst;
        if (errors != errors_before) cases_failed++;
        $display("irq_replay case %s group N = %0d: %s, %0d of %0d attempts missed the interrupt, longest wait %0d cycles",
                 group_name(groups[index]), interval, errors == errors_before ? "pass" : "FAIL", missed,
                 IRQ_REPLAY_ATTEMPTS, worst);
      end
    end
    $display("irq_replay: %0d of 6 cases failed, longest wait %0d cycles (bound %0d)", cases_failed, worst_all,
             IRQ_REPLAY_BOUND);
  endtask

  // controller stepping at its limits, with the regulator on a random delay
  task automatic test_loop();
    logic [31:0] data;
    logic [31:0] count;
    load_case("steady");
    load_image();
    vreg_delay_limit = 6;
    start_cores(2'b11);
    register_write(ADDR_FRAME, 200);
    register_check(ADDR_FRAME, 200, "FRAME");
    register_write(ADDR_THRESHOLD, {16'd2, 16'd1});
    register_write(ADDR_WINDOW, {8'd5, 8'd2, 8'd4});
    register_write(ADDR_VCODE, {8'h83, 8'h7E, 8'h81});
    wait_vreg(1, 100);
    if (vreg_log.size() > 0) expect_equal("code written with the loop off", vreg_log[0], 8'h81);
    vreg_log.delete();
    register_write(ADDR_IRQ_ENABLE, 32'h1);

    // High events: the code climbs to its upper limit, then the window narrows
    // to its lower limit. Injection starts first, so that no low frame comes
    // between.
    register_write(ADDR_INJECT, 32'h3 | (0 << 4) | (0 << 8) | (1 << 16));
    register_write(ADDR_LOOP, 1);
    wait_vreg(2, 400);
    repeat (60) @(posedge clk_aon);
    register_read(ADDR_FRAME_COUNT, count);
    if (count < 2) fail($sformatf("FRAME_COUNT[0] %0d with every capture injected", count));
    register_check(ADDR_FRAME_COUNT + 4, 0, "FRAME_COUNT[1] with only core 0 injected");
    register_check(ADDR_VCODE, {8'h83, 8'h7E, 8'h83}, "VCODE after high events");
    register_check(ADDR_WINDOW, {8'd5, 8'd2, 8'd2}, "WINDOW after high events");
    register_read(ADDR_IRQ_STATUS, data);
    expect_equal("IRQ_STATUS high event", data & 1, 1);
    if (irq_out !== 1'b1) fail("irq_out low with a high event enabled");

    // Writes to the setting and the code are ignored while the loop runs.
    register_write(ADDR_WINDOW, {8'd5, 8'd2, 8'd7});
    register_write(ADDR_VCODE, {8'h83, 8'h7E, 8'h90});
    register_check(ADDR_WINDOW, {8'd5, 8'd2, 8'd2}, "WINDOW setting written with the loop on");
    register_check(ADDR_VCODE, {8'h83, 8'h7E, 8'h83}, "VCODE code written with the loop on");
    if (vreg_log.size() != 2)
      fail($sformatf("%0d codes sent while climbing (%p), expected 0x82 and 0x83", vreg_log.size(), vreg_log));
    else begin
      expect_equal("first step up", vreg_log[0], 8'h82);
      expect_equal("second step up", vreg_log[1], 8'h83);
    end
    vreg_log.delete();

    // Low frames: the code falls to its lower limit, then the window widens
    // to its upper limit.
    register_write(ADDR_INJECT, 0);
    repeat (4) @(posedge clk_aon);
    register_write(ADDR_IRQ_STATUS, 32'h1);
    register_check(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after clearing the high event");
    if (irq_out !== 1'b0) fail("irq_out high after IRQ_STATUS was cleared");
    wait_vreg(5, 1000);
    repeat (60) @(posedge clk_aon);
    register_check(ADDR_VCODE, {8'h83, 8'h7E, 8'h7E}, "VCODE after low frames");
    register_check(ADDR_WINDOW, {8'd5, 8'd2, 8'd5}, "WINDOW after low frames");
    if (vreg_log.size() != 5)
      fail($sformatf("%0d codes sent while falling (%p), expected 0x82 down to 0x7e", vreg_log.size(), vreg_log));
    else
      for (int index = 0; index < 5; index++)
        expect_equal("step down", vreg_log[index], 8'h83 - 8'(index + 1));
    register_check(ADDR_VREG_STATUS, 32'h7E, "VREG_STATUS after the last step");
    register_check(ADDR_PREDICT + 4, 0, "PREDICT[1] with only core 0 injected");
    vreg_log.delete();

    register_write(ADDR_LOOP, 0);
    compare_memory();

    test_frame_edge();
  endtask

  // regulator port settled: no transfer for 12 clk_aon cycles in a row
  bit vreg_request_seen = 1'b0;
  always @(posedge clk_aon) if (vreg_req === 1'b1) vreg_request_seen <= 1'b1;

  task automatic vreg_settle();
    int quiet = 0;
    while (quiet < 12) begin
      @(posedge clk_aon);
      quiet = (vreg_req === 1'b1 || vreg_ack === 1'b1) ? 0 : quiet + 1;
    end
  endtask

  // The code sits at its upper limit, so a high event changes nothing and
  // only a low frame can step it down. Returns whether the code moved while the
  // loop ran at this frame length and low threshold.
  task automatic frame_trial(int length, int low, output bit stepped);
    register_write(ADDR_FRAME, length);
    register_write(ADDR_THRESHOLD, 32'(low));
    vreg_request_seen = 1'b0;
    register_write(ADDR_LOOP, 1);
    repeat (400) @(posedge clk_core);
    register_write(ADDR_LOOP, 0);
    vreg_settle();
    stepped = vreg_request_seen;
    if (stepped) begin
      register_write(ADDR_VCODE, {8'h00, 8'h90, 8'h80, 8'h90});
      vreg_settle();
    end
    vreg_log.delete();
  endtask

  localparam int FRAME_EDGE_INTERVAL = 4;

  // With a high threshold of 0 every prediction is a high event that ends its
  // frame, so a frame that expires has seen no prediction, and every low
  // threshold from 1 up must find the same low frames. Core 0 spins on its
  // final jump with every fourth branch capture forced. We search the
  // shortest frame without low frames at a low threshold of 1. At that length
  // the longest gap between predictions puts a prediction in the last cycle of
  // a frame.
  task automatic test_frame_edge();
    int shortest = 16;
    int longest = 64;
    bit stepped;

    start_cores(2'b00);
    load_case("smoke");
    load_image();
    vreg_delay_limit = 0;
    register_write(ADDR_WINDOW, {8'd3, 8'd3, 8'd3});
    register_write(ADDR_VCODE, {8'h90, 8'h80, 8'h90});
    vreg_settle();
    vreg_log.delete();
    start_cores(2'b11);
    poll_word(DONE_WORD, DONE_VALUE, 20000, "smoke program done on core 0");
    register_write(ADDR_INJECT, 32'h3 | (1 << 4) | (FRAME_EDGE_INTERVAL << 16));

    frame_trial(shortest, 1, stepped);
    if (!stepped) fail($sformatf("no low frame at a frame of %0d cycles", shortest));
    frame_trial(longest, 1, stepped);
    if (stepped) fail($sformatf("low frames at a frame of %0d cycles", longest));
    while (longest - shortest > 1) begin
      int middle = (shortest + longest) / 2;
      frame_trial(middle, 1, stepped);
      if (stepped) shortest = middle;
      else longest = middle;
    end
    $display("frame edge: low frames up to %0d cycles, none from %0d", shortest, longest);

    frame_trial(shortest, 20, stepped);
    if (!stepped) fail($sformatf("no low frame at a frame of %0d cycles and a low threshold of 20", shortest));
    frame_trial(longest, 20, stepped);
    if (stepped) fail($sformatf("low frames at a frame of %0d cycles and a low threshold of 20", longest));

    register_write(ADDR_INJECT, 0);
    start_cores(2'b00);
    compare_memory();
  endtask

  // each reset alone, in mid-traffic and idle, and an access right after each
  task automatic test_resets();
    logic [31:0] data;
    logic [63:0] word;
    logic [31:0] before_mask;
    int tag;

    load_case("steady");
    load_image();
    stream_gaps = 1'b0;

    // clk_core reset after an odd number of transfers, idle crossing
    if (aon_transfers % 2 == 0) register_write(ADDR_SCRATCH, 32'h1);
    start_cores(2'b11);
    register_write(ADDR_IRQ_MASK + 4, 32'h33);
    if (aon_transfers % 2 == 0) register_check(ADDR_RUN, 3, "RUN");
    stream_start();
    repeat (1500 + random_below(100)) @(posedge clk_core);
    #(core_period * 0.37);
    rst_core_n = 1'b0;
    stream_stop();
    register_write(ADDR_SCRATCH, 32'h600D);
    register_check(ADDR_SCRATCH, 32'h600D, "SCRATCH during the clk_core reset");
    register_check(ADDR_ID, 32'h4741_0002, "ID during the clk_core reset");
    repeat (2) @(posedge clk_aon);
    #(core_period * 0.61);
    rst_core_n = 1'b1;
    fabric_write(STREAM_FIRST, 64'h1234_5678_9ABC_DEF0);
    if (last_wait > 8) fail($sformatf("first beat after the clk_core reset waited %0d cycles", last_wait));
    fabric_read(STREAM_FIRST, word);
    expect_equal("first beat after the clk_core reset", word, 64'h1234_5678_9ABC_DEF0);
    register_check(ADDR_RUN, 0, "RUN after the clk_core reset (no repeated write)");
    register_check(ADDR_IRQ_MASK + 4, 0, "IRQ_MASK[1] after the clk_core reset");
    register_check(ADDR_RETIRED, 0, "RETIRED of a held core");
    compare_memory();

    // the same after an even number of transfers
    if (aon_transfers % 2 == 1) register_write(ADDR_SCRATCH, 32'h2);
    start_cores(2'b11);
    repeat (300) @(posedge clk_core);
    #(core_period * 0.5);
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_aon);
    rst_core_n = 1'b1;
    register_check(ADDR_RUN, 0, "RUN after the clk_core reset, even count");
    wait_vreg(1, 100);
    if (vreg_log.size() > 0) expect_equal("first code after the clk_core reset", vreg_log[0], 8'h80);
    vreg_log.delete();

    // clk_core reset with a clk_core register write waiting
    start_cores(2'b11);
    stream_start();
    @(negedge clk_aon);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= ADDR_IRQ_MASK;
    reg_wdata <= 32'hC5;
    #(core_period * 3.2);
    rst_core_n = 1'b0;
    stream_stop();
    repeat (6) begin
      @(posedge clk_aon);
      if (reg_ack !== 1'b0) fail("reg_ack for a clk_core register during the clk_core reset");
    end
    #(core_period * 0.2);
    rst_core_n = 1'b1;
    begin
      int waited = 0;
      while (reg_ack !== 1'b1 && waited < 20) begin
        @(posedge clk_aon);
        waited++;
      end
      if (reg_ack !== 1'b1) fail("waiting register write not completed after the clk_core reset");
      @(negedge clk_aon);
      reg_req <= 1'b0;
      while (reg_ack !== 1'b0) @(posedge clk_aon);
      aon_transfers++;
    end
    register_check(ADDR_IRQ_MASK, 32'hC5, "register write completed after the clk_core reset");
    register_check(ADDR_RUN, 0, "RUN after the clk_core reset");
    vreg_log.delete();

    // clk_aon reset in mid-traffic with a transfer in flight
    load_image();
    register_write(ADDR_VCODE, {8'hFF, 8'h80, 8'h9A});
    wait_vreg(1, 100);
    vreg_log.delete();
    register_write(ADDR_IRQ_MASK + 4, 32'h3C);
    start_cores(2'b11);
    stream_start();
    repeat (200) @(posedge clk_core);
    @(negedge clk_aon);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= ADDR_IRQ_MASK;
    reg_wdata <= 32'h5A;
    @(posedge clk_aon);
    #(aon_period * 0.3);
    rst_aon_n = 1'b0;
    reg_req <= 1'b0;
    repeat (3) @(posedge clk_aon);
    if (reg_ack !== 1'b0) fail("reg_ack high during the clk_aon reset");
    #(aon_period * 0.1);
    rst_aon_n = 1'b1;

    // access in the first clk_aon cycle after the reset ends
    register_check(ADDR_ID, 32'h4741_0002, "ID right after the clk_aon reset");
    register_check(ADDR_SCRATCH, 0, "SCRATCH after the clk_aon reset");
    register_check(ADDR_IRQ_MASK + 4, 32'h3C, "IRQ_MASK[1] across the clk_aon reset");
    register_read(ADDR_IRQ_MASK, data);
    if (data != 32'hC5 && data != 32'h5A) fail($sformatf("IRQ_MASK[0] 0x%0h after a dropped write", data));
    register_check(ADDR_RUN, 3, "RUN across the clk_aon reset");
    wait_vreg(1, 100);
    if (vreg_log.size() > 0) expect_equal("first code after the clk_aon reset", vreg_log[0], 8'h9A);
    register_check(ADDR_VREG_STATUS, 32'h9A, "VREG_STATUS after the clk_aon reset");
    vreg_log.delete();

    // clk_aon reset on an idle crossing, after an odd and an even count
    for (int parity = 0; parity < 2; parity++) begin
      if (aon_transfers % 2 != parity) register_write(ADDR_SCRATCH, 32'h3);
      register_write(ADDR_IRQ_ENABLE, 32'h2);
      repeat (2) @(posedge clk_aon);
      #(aon_period * 0.45);
      rst_aon_n = 1'b0;
      repeat (2) @(posedge clk_aon);
      #(aon_period * 0.1);
      rst_aon_n = 1'b1;
      register_check(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE across an idle clk_aon reset");
      register_check(ADDR_RUN, 3, "RUN across an idle clk_aon reset");
      register_check(ADDR_IRQ_MASK + 4, 32'h3C, "IRQ_MASK[1] across an idle clk_aon reset");
      wait_vreg(1, 100);
      if (vreg_log.size() > 0) expect_equal("first code after an idle clk_aon reset", vreg_log[0], 8'h9A);
      vreg_log.delete();
    end
    stream_stop();
    compare_memory();

    // clk_core reset while the regulator still holds the acknowledge of a
    // code, after vreg_req has fallen
    vreg_log.delete();
    vreg_release_hold = 30;
    register_write(ADDR_VCODE, {8'hFF, 8'h80, 8'hA7});
    begin
      int waited = 0;
      while (!(vreg_log.size() > 0 && vreg_req === 1'b0 && vreg_ack === 1'b1) && waited < 200) begin
        @(posedge clk_aon);
        waited++;
      end
      if (waited >= 200) fail("no regulator transfer reached its release phase");
    end
    #(aon_period * 0.3);
    rst_core_n = 1'b0;
    repeat (2) @(posedge clk_aon);
    #(core_period * 0.4);
    rst_core_n = 1'b1;
    wait_vreg(2, 200);
    if (vreg_log.size() >= 2) begin
      expect_equal("code before the reset in the release phase", vreg_log[0], 8'hA7);
      expect_equal("code after the reset in the release phase", vreg_log[1], 8'h80);
    end
    register_check(ADDR_VREG_STATUS, 32'h80, "VREG_STATUS after the reset in the release phase");
    vreg_release_hold = 0;
    vreg_log.delete();

    // everything still works
    start_cores(2'b00);
    register_write(ADDR_IRQ_ENABLE, 0);
    run_program("smoke", 50000);
  endtask

  task automatic wait_bist_done(int limit_cycles);
    longint unsigned start = cycle;
    while (mbist_done !== 1'b1 && cycle - start < limit_cycles) @(posedge clk_core);
    if (mbist_done !== 1'b1) fail("mbist_done not raised");
  endtask

  task automatic test_bist();
    logic [31:0] data;
    logic [63:0] word;
    int tag;
    bit ready_seen_low = 1'b0;

    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("mbist_done or mbist_fail set after reset");

    // refused while the cores run, and nothing changes
    load_case("steady");
    load_image();
    start_cores(2'b11);
    stream_start();
    register_write(ADDR_MBIST, 1);
    register_check(ADDR_STATUS, 32'h8, "STATUS after a start with the cores running");
    mbist_start = 1'b1;
    repeat (20) @(posedge clk_core);
    mbist_start = 1'b0;
    repeat (20) @(posedge clk_core);
    register_check(ADDR_STATUS, 32'h8, "STATUS after a pin start with the cores running");
    if (mbist_done !== 1'b0) fail("mbist_done after a refused start");
    register_check(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after a refused start");

    // one run bit is enough to refuse
    for (int run = 1; run < 3; run++) begin
      start_cores(2'(run));
      register_write(ADDR_MBIST, 1);
      register_check(ADDR_STATUS, 32'h8, $sformatf("STATUS after a start with RUN 0x%0h", run));
      if (mbist_done !== 1'b0) fail($sformatf("mbist_done after a start with RUN 0x%0h", run));
    end
    stream_stop();
    compare_memory();

    // accepted with the cores held
    start_cores(2'b00);
    register_write(ADDR_IRQ_ENABLE, 32'h2);
    register_write(ADDR_MBIST, 1);
    register_read(ADDR_STATUS, data);
    if (data[3:0] != 4'h1 && data[3:0] != 4'h2)
      fail($sformatf("STATUS 0x%0h after an accepted start", data));
    // a start while it runs is refused
    register_write(ADDR_MBIST, 1);
    fabric_drive(1'b0, 0, 64'h0);
    @(posedge clk_core);
    if (fab_req_ready === 1'b1 && mbist_done !== 1'b1) fail("fabric beat accepted while the BIST runs");
    fab_req_valid <= 1'b0;
    wait_bist_done(20000);
    repeat (4) @(posedge clk_aon);
    if (mbist_fail !== 1'b0) fail("mbist_fail with good banks");
    register_check(ADDR_STATUS, 32'h0000_000A, "STATUS after the BIST (done, refused start while running)");
    register_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after the BIST");
    if (irq_out !== 1'b1) fail("irq_out low after the BIST with its interrupt enabled");
    register_write(ADDR_IRQ_STATUS, 32'h2);
    register_check(ADDR_IRQ_STATUS, 0, "IRQ_STATUS cleared");
    if (irq_out !== 1'b0) fail("irq_out high after IRQ_STATUS was cleared");

    // all banks read zero
    for (int address = 0; address < WORDS; address++) begin
      expected[address] = 64'h0;
      compare_mask[address] = '1;
    end
    case_name = "bist";
    exact_latency = 1'b1;
    compare_memory();
    exact_latency = 1'b0;

    // started from the pin
    load_image();
    mbist_start = 1'b1;
    begin
      longint unsigned start = cycle;
      while (mbist_done !== 1'b0 && cycle - start < 200) @(posedge clk_core);
      if (mbist_done !== 1'b0) fail("mbist_done still high after a new start");
    end
    wait_bist_done(20000);
    mbist_start = 1'b0;
    if (mbist_fail !== 1'b0) fail("mbist_fail with good banks after a pin start");
    register_check(ADDR_STATUS, 32'h0000_0002, "STATUS after a pin start");
    for (int address = 0; address < WORDS; address++) expected[address] = 64'h0;
    compare_memory();
  endtask

  // A faulty cell in the banks that the run's plusargs name
  task automatic test_bist_fault();
    logic [31:0] high_banks = '0;
    logic [31:0] low_banks = '0;
    int row = 0;
    int bit_index = 0;
    logic [7:0] fail_map;
    logic [31:0] status;
    void'($value$plusargs("sram_stuck_high=%h", high_banks));
    void'($value$plusargs("sram_stuck_low=%h", low_banks));
    void'($value$plusargs("sram_stuck_row=%d", row));
    void'($value$plusargs("sram_stuck_bit=%d", bit_index));
    fail_map = high_banks[7:0] | low_banks[7:0];
    if (fail_map == 0 || fail_map == 8'hFF) fail("the faulty banks must leave some good and some bad");
    status = {16'h0, fail_map, 8'h06};

    register_write(ADDR_MBIST, 1);
    wait_bist_done(20000);
    repeat (4) @(posedge clk_aon);
    if (mbist_fail !== 1'b1) fail("mbist_fail low with a faulty cell");
    register_check(ADDR_STATUS, status, "STATUS with a faulty cell");
    register_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a failed BIST");

    // again from the pin
    mbist_start = 1'b1;
    begin
      longint unsigned start = cycle;
      while (mbist_done !== 1'b0 && cycle - start < 200) @(posedge clk_core);
      if (mbist_done !== 1'b0) fail("mbist_done still high after a new start");
    end
    wait_bist_done(20000);
    mbist_start = 1'b0;
    if (mbist_fail !== 1'b1) fail("mbist_fail low with a faulty cell after a pin start");
    register_check(ADDR_STATUS, status, "STATUS with a faulty cell after a pin start");

    // every other cell reads zero
    case_name = "bist_fault";
    for (int address = 0; address < WORDS; address++) begin
      expected[address] = 64'h0;
      compare_mask[address] = '1;
      if (address / 8 == row && fail_map[address % 8]) compare_mask[address][bit_index] = 1'b0;
    end
    compare_memory();
  endtask

  // watchdog
  longint unsigned watchdog_ns = 400_000;
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    $display("ERROR: watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0) seed = 1;
    $display("test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, core_period);
    reset_all();
    case (test_name)
      "workload": test_workload();
      "program": test_program();
      "latency": test_latency();
      "replay": begin
        test_replay();
        test_irq_replay();
      end
      "ordering": test_ordering();
      "regs": test_registers();
      "loop": test_loop();
      "resets": test_resets();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (10) @(posedge clk_core);
    $display("test %s finished at %t, cycle %0d, %0d errors", test_name, $realtime, cycle, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
