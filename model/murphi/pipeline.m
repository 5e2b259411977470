-- Commit and replay pipeline of one core, cycle by cycle

const
  LENGTH: 7;
  REGISTERS: 5;
  WORDS: 3;

type
  Index: 0..LENGTH - 1;
  Pc: 0..LENGTH;
  Register: 0..REGISTERS - 1;
  Address: 0..WORDS - 1;
  Value: 0..7;
  Kind: enum { ALU, LOAD, STORE };

  Instruction: record
    kind: Kind;
    rd: Register;
    rs1: Register;
    rs2: Register;
    immediate: Value;
    address: Address;
  end;

  -- one stage register; age counts the cycles spent in it while alone
  Stage: record
    valid: boolean;
    index: Index;
    value: Value;
    ready: boolean;
    age: 0..1;
  end;

  Read: record
    valid: boolean;
    index: Index;
    discard: boolean;
    repeat: boolean;
  end;

  Data: record
    valid: boolean;
    index: Index;
    value: Value;
    cycles: 1..2;
    discard: boolean;
  end;

  StoreEntry: record
    valid: boolean;
    index: Index;
    address: Address;
    value: Value;
    requested: boolean;
  end;

var
  program: array [Index] of Instruction;
  expected: array [Index] of Value;

  fetch_pc: Pc;
  fetch_request: Read;
  fetch_data: Data;
  if_stage: Stage;
  id_stage: Stage;
  ex_stage: Stage;
  mem_stage: Stage;
  wb_stage: Stage;
  wbr: Stage;

  load_request: Read;
  load_data: Data;
  store_buffer: StoreEntry;

  registers: array [Register] of Value;
  memory: array [Address] of Value;

  -- replay control
  alone: boolean;
  restart: Index;
  captured: boolean;

  -- checking
  committed: Pc;
  pushed: array [Index] of boolean;
  progress: boolean;

procedure Place(i: Index; kind: Kind; rd: Register; rs1: Register; rs2: Register;
                immediate: Value; address: Address);
begin
  program[i].kind := kind;
  program[i].rd := rd;
  program[i].rs1 := rs1;
  program[i].rs2 := rs2;
  program[i].immediate := immediate;
  program[i].address := address;
end;

procedure Empty(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure Enter(var s: Stage; i: Index);
begin
  s.valid := true;
  s.index := i;
  s.ready := false;
  s.age := 0;
  undefine s.value;
end;

-- a stage register may capture at this edge
function Steps(s: Stage): boolean;
begin
  return s.valid & (!alone | s.age = 1);
end;

procedure Age(var s: Stage);
begin
  if s.valid & alone & s.age = 0 then
    s.age := 1;
  end;
end;

function Writes(i: Index): boolean;
begin
  return program[i].kind != STORE & program[i].rd != 0;
end;

-- the value of a source operand in EX: bypass, else the register file
function Operand(r: Register): Value;
begin
  if r = 0 then
    return 0;
  end;
  if mem_stage.valid & Writes(mem_stage.index) & program[mem_stage.index].rd = r then
    assert mem_stage.ready "operand from a load still in MEM";
    return mem_stage.value;
  end;
  if wb_stage.valid & Writes(wb_stage.index) & program[wb_stage.index].rd = r then
    assert wb_stage.ready "operand from a load still in WB";
    return wb_stage.value;
  end;
  if wbr.valid & Writes(wbr.index) & program[wbr.index].rd = r then
    return wbr.value;
  end;
  return registers[r];
end;

-- load-use: a source produced by a load in EX or MEM holds ID
function LoadUse(i: Index): boolean;
var load_in: boolean;
begin
  for k: 0..1 do
    if k = 0 then
      load_in := ex_stage.valid & program[ex_stage.index].kind = LOAD
                 & (program[ex_stage.index].rd = program[i].rs1
                    | (program[i].kind = ALU & program[ex_stage.index].rd = program[i].rs2));
    else
      load_in := mem_stage.valid & program[mem_stage.index].kind = LOAD
                 & (program[mem_stage.index].rd = program[i].rs1
                    | (program[i].kind = ALU & program[mem_stage.index].rd = program[i].rs2));
    end;
    if load_in then
      return true;
    end;
  end;
  return false;
end;

-- load hazard: an older store to the same word not yet granted
function Hazard(a: Address): boolean;
begin
  return (wb_stage.valid & program[wb_stage.index].kind = STORE
          & program[wb_stage.index].address = a)
       | (wbr.valid & program[wbr.index].kind = STORE & program[wbr.index].address = a)
       | (store_buffer.valid & store_buffer.address = a);
end;

function OlderStores(): 0..3;
var n: 0..3;
begin
  n := 0;
  if wb_stage.valid & program[wb_stage.index].kind = STORE then n := n + 1; end;
  if wbr.valid & program[wbr.index].kind = STORE then n := n + 1; end;
  if store_buffer.valid then n := n + 1; end;
  return n;
end;

function Oldest(): Index;
begin
  if wbr.valid then return wbr.index; end;
  if wb_stage.valid then return wb_stage.index; end;
  if mem_stage.valid then return mem_stage.index; end;
  if ex_stage.valid then return ex_stage.index; end;
  if id_stage.valid then return id_stage.index; end;
  if if_stage.valid then return if_stage.index; end;
  if fetch_request.valid & !fetch_request.discard then return fetch_request.index; end;
  if fetch_data.valid & !fetch_data.discard then return fetch_data.index; end;
  return fetch_pc;
end;

startstate "reset"
  Place(0, ALU, 1, 0, 0, 1, 0);
  Place(1, STORE, 0, 1, 0, 0, 0);
  Place(2, LOAD, 2, 0, 0, 0, 0);
  Place(3, STORE, 0, 2, 0, 0, 1);
  Place(4, STORE, 0, 1, 0, 0, 2);
  Place(5, LOAD, 3, 0, 0, 0, 0);
  Place(6, ALU, 4, 3, 2, 0, 0);

  for r: Register do
    registers[r] := 0;
  end;
  memory[0] := 0;
  memory[1] := 0;
  memory[2] := 2;

  -- sequential execution
  for i: Index do
    switch program[i].kind
    case ALU:
      expected[i] := (registers[program[i].rs1] + registers[program[i].rs2]
                      + program[i].immediate) % 8;
      registers[program[i].rd] := expected[i];
    case LOAD:
      expected[i] := memory[program[i].address];
      registers[program[i].rd] := expected[i];
    case STORE:
      expected[i] := registers[program[i].rs1];
      memory[program[i].address] := expected[i];
    end;
  end;
  for r: Register do
    registers[r] := 0;
  end;
  memory[0] := 0;
  memory[1] := 0;
  memory[2] := 2;

  fetch_pc := 0;
  undefine fetch_request;
  fetch_request.valid := false;
  undefine fetch_data;
  fetch_data.valid := false;
  Empty(if_stage);
  Empty(id_stage);
  Empty(ex_stage);
  Empty(mem_stage);
  Empty(wb_stage);
  Empty(wbr);
  undefine load_request;
  load_request.valid := false;
  undefine load_data;
  load_data.valid := false;
  undefine store_buffer;
  store_buffer.valid := false;
  alone := false;
  undefine restart;
  captured := false;
  committed := 0;
  for i: Index do
    pushed[i] := false;
  end;
  progress := true;
end;

-- one clk_core cycle; the bank grants each port or not, and a canary may
-- mismatch in any cycle after a group captured

ruleset fetch_grant: boolean; data_grant: boolean; mismatch: boolean do
rule "cycle"
  (!fetch_grant | fetch_request.valid)
  & (!data_grant | load_request.valid | (store_buffer.valid & store_buffer.requested))
  & (!mismatch | captured)
==>
var
  flush: boolean;
  commit: boolean;
  wbr_free: boolean;
  wb_free: boolean;
  mem_free: boolean;
  ex_free: boolean;
  id_free: boolean;
  if_free: boolean;
  store_granted: boolean;
  load_granted: boolean;
  ex_value: Value;
  ex_steps: boolean;
  if_steps: boolean;
  mem_steps: boolean;
  wb_steps: boolean;
  id_steps: boolean;
  fetch_now: Data;
  load_now: Data;
  i: Index;
begin
  -- read data present in this cycle
  fetch_now := fetch_data;
  load_now := load_data;

  -- stages that capture at this edge; the others age while alone
  if_steps := Steps(if_stage);
  wb_steps := Steps(wb_stage);
  mem_steps := Steps(mem_stage);
  ex_steps := Steps(ex_stage);
  id_steps := Steps(id_stage);
  Age(if_stage);
  Age(id_stage);
  Age(ex_stage);
  Age(mem_stage);
  Age(wb_stage);
  Age(wbr);

  -- EX result and the load-use stall, from this cycle's pipeline
  if ex_steps then
    i := ex_stage.index;
    switch program[i].kind
    case ALU:
      ex_value := (Operand(program[i].rs1) + Operand(program[i].rs2)
                   + program[i].immediate) % 8;
    case STORE:
      ex_value := Operand(program[i].rs1);
    case LOAD:
      undefine ex_value;
    end;
  end;
  if id_steps then
    id_steps := !LoadUse(id_stage.index);
  end;

  -- compares of an instruction running alone are ignored
  flush := mismatch & !alone;

  -- data port grants
  store_granted := data_grant & store_buffer.valid & store_buffer.requested;
  load_granted := data_grant & load_request.valid;

  -- responses last one cycle, two after a repeated read
  if fetch_data.valid then
    if fetch_data.cycles = 2 then
      fetch_data.cycles := 1;
    else
      undefine fetch_data;
      fetch_data.valid := false;
    end;
  end;
  if load_data.valid then
    if load_data.cycles = 2 then
      load_data.cycles := 1;
    else
      undefine load_data;
      load_data.valid := false;
    end;
  end;

  -- bank side
  if store_granted then
    memory[store_buffer.address] := store_buffer.value;
    undefine store_buffer;
    store_buffer.valid := false;
  end;
  if load_granted then
    assert !load_data.valid "load granted while the previous load data is held";
    load_data.valid := true;
    load_data.index := load_request.index;
    load_data.value := memory[program[load_request.index].address];
    load_data.discard := load_request.discard;
    if load_request.repeat then load_data.cycles := 2; else load_data.cycles := 1; end;
  end;

  if flush then
    -- flush, restart at the oldest instruction not committed
    assert progress "replay committed nothing before the next flush";
    progress := false;
    restart := Oldest();
    Empty(if_stage);
    Empty(id_stage);
    Empty(ex_stage);
    Empty(mem_stage);
    Empty(wb_stage);
    Empty(wbr);
    if fetch_request.valid then fetch_request.discard := true; end;
    if fetch_data.valid then fetch_data.discard := true; end;
    if load_request.valid then load_request.discard := true; end;
    if load_data.valid then load_data.discard := true; end;
    fetch_pc := restart;
    alone := true;
    captured := false;
    if_free := true;
  else
    captured := false;

    -- commit cycle
    wbr_free := !wbr.valid;
    if wbr.valid & (program[wbr.index].kind != STORE | !store_buffer.valid) then
      assert wbr.index = committed "commit out of order";
      assert wbr.value = expected[wbr.index] "commit with a wrong value";
      if program[wbr.index].kind = STORE then
        assert !pushed[wbr.index] "store reached the buffer twice";
        pushed[wbr.index] := true;
        store_buffer.valid := true;
        store_buffer.index := wbr.index;
        store_buffer.address := program[wbr.index].address;
        store_buffer.value := wbr.value;
        store_buffer.requested := false;
      elsif program[wbr.index].rd != 0 then
        registers[program[wbr.index].rd] := wbr.value;
      end;
      committed := committed + 1;
      progress := true;
      if alone & wbr.index = restart then
        alone := false;
        undefine restart;
      end;
      Empty(wbr);
      wbr_free := true;
    end;

    -- WB to the write-back register, which takes a load's word from the bank
    wb_free := !wb_stage.valid;
    if wb_steps & wbr_free then
      if program[wb_stage.index].kind = LOAD then
        assert load_now.valid & !load_now.discard & load_now.index = wb_stage.index
          "write-back register captured read data that is not valid";
        wb_stage.value := load_now.value;
        wb_stage.ready := true;
      end;
      wbr := wb_stage;
      wbr.age := 0;
      Empty(wb_stage);
      wb_free := true;
      captured := true;
    end;

    -- MEM to WB; a load leaves MEM at its grant edge
    mem_free := !mem_stage.valid;
    if mem_stage.valid & program[mem_stage.index].kind = LOAD then
      if load_granted & !load_request.discard then
        assert wb_free "load granted while WB is held";
        wb_stage := mem_stage;
        wb_stage.age := 0;
        Empty(mem_stage);
        mem_free := true;
      end;
    elsif mem_steps & wb_free then
      wb_stage := mem_stage;
      wb_stage.age := 0;
      Empty(mem_stage);
      mem_free := true;
    end;
    if load_granted then
      undefine load_request;
      load_request.valid := false;
    end;

    -- EX to MEM
    ex_free := !ex_stage.valid;
    if ex_steps & mem_free then
      if program[ex_stage.index].kind != LOAD then
        ex_stage.value := ex_value;
        ex_stage.ready := true;
        if program[ex_stage.index].kind = ALU then
          captured := true;
        end;
      end;
      mem_stage := ex_stage;
      mem_stage.age := 0;
      Empty(ex_stage);
      ex_free := true;
    end;

    -- ID to EX
    id_free := !id_stage.valid;
    if id_steps & ex_free then
      ex_stage := id_stage;
      ex_stage.age := 0;
      Empty(id_stage);
      id_free := true;
    end;

    -- IF: the fetch buffer takes the word, then the instruction goes to ID
    if_free := !if_stage.valid;
    if if_steps then
      if !if_stage.ready then
        assert fetch_now.valid & !fetch_now.discard & fetch_now.index = if_stage.index
          "fetch buffer captured read data that is not valid";
        if_stage.ready := true;
      end;
      if id_free then
        id_stage := if_stage;
        id_stage.ready := false;
        id_stage.age := 0;
        Empty(if_stage);
        if_free := true;
      end;
    end;
  end;

  -- fetch grant; the fetch buffer is left out, so IF must have room
  if fetch_grant & if_free then
    assert !fetch_data.valid "fetch granted while the previous word is held";
    fetch_data.valid := true;
    fetch_data.index := fetch_request.index;
    fetch_data.discard := fetch_request.discard;
    if fetch_request.repeat then fetch_data.cycles := 2; else fetch_data.cycles := 1; end;
    if !fetch_request.discard then
      Enter(if_stage, fetch_request.index);
    end;
    undefine fetch_request;
    fetch_request.valid := false;
  end;
  if flush & load_granted then
    undefine load_request;
    load_request.valid := false;
  end;

  -- new requests from the fetch PC and the data port
  if !fetch_request.valid & fetch_pc < LENGTH & (!alone | fetch_pc = restart) then
    fetch_request.valid := true;
    fetch_request.index := fetch_pc;
    fetch_request.discard := false;
    fetch_request.repeat := alone;
    fetch_pc := fetch_pc + 1;
  end;
  -- A load waits while two older stores are not granted. The second one would
  -- stall the commit with a full store buffer and hold WB in the cycle that
  -- the load's word comes back.
  if !load_request.valid & !(store_buffer.valid & store_buffer.requested) then
    if store_buffer.valid then
      store_buffer.requested := true;
    elsif mem_stage.valid & program[mem_stage.index].kind = LOAD
          & !Hazard(program[mem_stage.index].address)
          & OlderStores() <= 1 then
      load_request.valid := true;
      load_request.index := mem_stage.index;
      load_request.discard := false;
      load_request.repeat := alone;
    end;
  end;
end;
end;

liveness "the program commits"
  committed = LENGTH;

cover "a replayed load reaches the write-back register"
  alone & wbr.valid & program[wbr.index].kind = LOAD;

cover "a repeated read holds its data for a second cycle"
  load_data.valid & load_data.cycles = 2;

cover "a store waits in the write-back register for the store buffer"
  wbr.valid & program[wbr.index].kind = STORE & store_buffer.valid;

cover "a load waits in MEM for an older store to its word"
  mem_stage.valid & program[mem_stage.index].kind = LOAD
  & Hazard(program[mem_stage.index].address);
