-- Bank arbiter, merge buffer and store buffers of two cores and the fabric

const
  GUARD: 4;
  WAIT_LIMIT: 8;
  LENGTH: 3;
  FABRIC_VALUE: 3;

type
  Core: 0..1;
  Row: 0..1;
  Lane: 0..1;
  Value: 0..3;
  Index: 0..LENGTH - 1;
  Count: 0..WAIT_LIMIT + 1;
  Word: array [Lane] of Value;

  Port: enum { FABRIC, DATA0, DATA1, INST1 };
  Source: enum { FROM_SRAM, FROM_BUFFER };
  Kind: enum { LOAD, STORE, FENCE };
  Test: enum { LITMUS, SAME_WORD, TWO_ROWS };

  Instruction: record
    kind: Kind;
    row: Row;
    lane: Lane;
    data: Value;
  end;

  Request: record
    valid: boolean;
    write: boolean;
    row: Row;
    lane: Lane;
    data: Value;
    repeat: boolean;
    index: Index;
    waited: Count;
  end;

  Response: record
    valid: boolean;
    source: Source;
    expected: Word;
    cycles: 1..2;
    index: Index;
  end;

  Slot: record
    valid: boolean;
    row: Row;
    lane: Lane;
    data: Value;
    index: Index;
  end;

  Stage: record
    valid: boolean;
    kind: Kind;
    row: Row;
    lane: Lane;
    data: Value;
    index: Index;
    requested: boolean;
  end;

  CoreState: record
    pc: 0..LENGTH;
    mem: Stage;
    wb: Slot;
    wbr: Slot;
    buffer: Slot;
    result: array [Index] of Word;
  end;

var
  test: Test;
  program: array [Core] of array [Index] of Instruction;
  core: array [Core] of CoreState;
  request: array [Port] of Request;
  response: array [Port] of Response;

  sram: array [Row] of Word;
  sram_out: Word;
  merge: record
    valid: boolean;
    filling: boolean;
    row: Row;
    word: Word;
    mask: array [Lane] of boolean;
  end;
  repeating: boolean;
  repeat_row: Row;
  repeat_source: Source;

  -- grant-order image of memory, and the program-order bookkeeping
  reference: array [Row] of Word;
  store_granted: array [Core] of array [Row] of array [Lane] of boolean;
  overwritten: array [Core] of array [Row] of array [Lane] of boolean;

-- ports

function DataPort(c: Core): Port;
begin
  if c = 0 then return DATA0; else return DATA1; end;
end;

function IsDataPort(p: Port): boolean;
begin
  return p = DATA0 | p = DATA1;
end;

function PortCore(p: Port): Core;
begin
  if p = DATA0 then return 0; else return 1; end;
end;

function Bump(n: Count): Count;
begin
  if n > WAIT_LIMIT then return n; else return n + 1; end;
end;

-- bank side

function BufferWord(): Word;
var w: Word;
begin
  for l: Lane do
    if merge.mask[l] | !merge.filling then
      w[l] := merge.word[l];
    else
      w[l] := sram_out[l];
    end;
  end;
  return w;
end;

function Blocked(p: Port): boolean;
begin
  return request[p].valid & request[p].write & p != FABRIC
         & merge.valid & merge.row != request[p].row;
end;

function Eligible(p: Port): boolean;
begin
  return request[p].valid & !Blocked(p);
end;

-- core side

function Hazard(c: Core; row: Row): boolean;
begin
  return (core[c].wb.valid & core[c].wb.row = row)
       | (core[c].wbr.valid & core[c].wbr.row = row)
       | (core[c].buffer.valid & core[c].buffer.row = row);
end;

function StoresPending(c: Core): boolean;
begin
  return core[c].wb.valid | core[c].wbr.valid | core[c].buffer.valid
       | (core[c].mem.valid & core[c].mem.kind = STORE);
end;

function OlderStores(c: Core): 0..3;
var n: 0..3;
begin
  n := 0;
  if core[c].wb.valid then n := n + 1; end;
  if core[c].wbr.valid then n := n + 1; end;
  if core[c].buffer.valid then n := n + 1; end;
  return n;
end;

function LoadReady(c: Core): boolean;
begin
  return !request[DataPort(c)].valid & !core[c].buffer.valid
       & core[c].mem.valid & core[c].mem.kind = LOAD & !core[c].mem.requested
       & !Hazard(c, core[c].mem.row)
       & OlderStores(c) <= 1;
end;

function Done(c: Core): boolean;
begin
  return core[c].pc = LENGTH & !core[c].mem.valid & !StoresPending(c)
       & !response[DataPort(c)].valid;
end;

procedure CheckOrder(c: Core; i: Index; w: Word);
var s: Instruction;
begin
  -- the youngest older store of this core to the word, in each lane
  for j: Index do
    if j < i then
      s := program[c][j];
      if s.kind = STORE & s.row = program[c][i].row then
        assert (w[s.lane] = s.data | overwritten[c][s.row][s.lane])
          "load passed an older store of its core";
      end;
    end;
  end;
end;

procedure Written(master: Port; row: Row; lane: Lane);
begin
  for c: Core do
    if master != DataPort(c) & store_granted[c][row][lane] then
      overwritten[c][row][lane] := true;
    end;
  end;
end;

procedure Place(var t: Instruction; kind: Kind; row: Row; lane: Lane; data: Value);
begin
  t.kind := kind;
  t.row := row;
  t.lane := lane;
  t.data := data;
end;

-- programs

ruleset chosen: Test do
  startstate "reset"
    test := chosen;
    switch chosen
    case LITMUS:
      Place(program[0][0], STORE, 0, 0, 1);
      Place(program[0][1], FENCE, 0, 0, 0);
      Place(program[0][2], LOAD, 1, 0, 0);
      Place(program[1][0], STORE, 1, 1, 2);
      Place(program[1][1], FENCE, 0, 0, 0);
      Place(program[1][2], LOAD, 0, 0, 0);
    case SAME_WORD:
      Place(program[0][0], STORE, 0, 0, 1);
      Place(program[0][1], LOAD, 0, 0, 0);
      Place(program[0][2], STORE, 0, 1, 1);
      Place(program[1][0], STORE, 0, 1, 2);
      Place(program[1][1], LOAD, 0, 0, 0);
      Place(program[1][2], LOAD, 0, 0, 0);
    case TWO_ROWS:
      Place(program[0][0], STORE, 0, 0, 1);
      Place(program[0][1], STORE, 1, 0, 1);
      Place(program[0][2], LOAD, 1, 0, 0);
      Place(program[1][0], STORE, 1, 1, 2);
      Place(program[1][1], STORE, 0, 1, 2);
      Place(program[1][2], LOAD, 0, 0, 0);
    end;

    for c: Core do
      core[c].pc := 0;
      undefine core[c].mem;
      core[c].mem.valid := false;
      undefine core[c].wb;
      core[c].wb.valid := false;
      undefine core[c].wbr;
      core[c].wbr.valid := false;
      undefine core[c].buffer;
      core[c].buffer.valid := false;
      undefine core[c].result;
      for r: Row do
        for l: Lane do
          store_granted[c][r][l] := false;
          overwritten[c][r][l] := false;
        end;
      end;
    end;
    for p: Port do
      undefine request[p];
      request[p].valid := false;
      undefine response[p];
      response[p].valid := false;
    end;
    for r: Row do
      for l: Lane do
        sram[r][l] := 0;
        reference[r][l] := 0;
      end;
    end;
    undefine sram_out;
    undefine merge;
    merge.valid := false;
    repeating := false;
    undefine repeat_row;
    undefine repeat_source;
  end;
end;

-- one clk_core cycle
--
-- fabric_choice: 0 none, 1 and 2 read row 0 and 1, 3 and 4 write row 0 and 1
-- fetch: 0 none, 1 and 2 read row 0 and 1 on the instruction port of core 1

ruleset fabric_choice: 0..4; fetch: 0..2;
        load_repeat0: boolean; load_repeat1: boolean do
rule "cycle"
  (fabric_choice = 0 | !request[FABRIC].valid)
  & (fetch = 0 | !request[INST1].valid)
  & (!load_repeat0 | LoadReady(0))
  & (!load_repeat1 | LoadReady(1))
==>
var
  grant: Port;
  granted: boolean;
  withhold: boolean;
  returned: Word;
  old_out: Word;
  old_filling: boolean;
  repeat: boolean;
  c: Core;
begin
  -- read data of the previous grants
  for p: Port do
    if response[p].valid then
      if response[p].source = FROM_BUFFER then
        assert merge.valid "read data taken from an empty merge buffer";
        returned := BufferWord();
      else
        returned := sram_out;
      end;
      assert returned = response[p].expected "read returned stale data";
      if IsDataPort(p) then
        c := PortCore(p);
        core[c].result[response[p].index] := returned;
        CheckOrder(c, response[p].index, returned);
      end;
      if response[p].cycles = 2 then
        response[p].cycles := 1;
      else
        undefine response[p];
        response[p].valid := false;
      end;
    end;
  end;

  -- new requests
  if fabric_choice != 0 then
    request[FABRIC].valid := true;
    request[FABRIC].write := fabric_choice >= 3;
    request[FABRIC].row := (fabric_choice - 1) % 2;
    request[FABRIC].repeat := false;
    request[FABRIC].waited := 0;
  end;

  if fetch != 0 then
    request[INST1].valid := true;
    request[INST1].write := false;
    request[INST1].row := fetch - 1;
    request[INST1].repeat := false;
    request[INST1].waited := 0;
  end;

  for k: Core do
    -- the store buffer goes first; a request not granted is held
    if k = 0 then repeat := load_repeat0; else repeat := load_repeat1; end;
    if !request[DataPort(k)].valid then
      if core[k].buffer.valid then
        request[DataPort(k)].valid := true;
        request[DataPort(k)].write := true;
        request[DataPort(k)].row := core[k].buffer.row;
        request[DataPort(k)].lane := core[k].buffer.lane;
        request[DataPort(k)].data := core[k].buffer.data;
        request[DataPort(k)].repeat := false;
        request[DataPort(k)].index := core[k].buffer.index;
        request[DataPort(k)].waited := 0;
      elsif LoadReady(k) then
        request[DataPort(k)].valid := true;
        request[DataPort(k)].write := false;
        request[DataPort(k)].row := core[k].mem.row;
        request[DataPort(k)].repeat := repeat;
        request[DataPort(k)].index := core[k].mem.index;
        request[DataPort(k)].waited := 0;
        core[k].mem.requested := true;
      end;
    end;
  end;

  -- arbitration: starved core requests, then fabric, data, instruction
  granted := false;
  withhold := exists p: Port do
    IsDataPort(p) & Blocked(p) & request[p].waited >= GUARD
  end;
  if !repeating & !withhold then
    for p: Port do
      if p != FABRIC & Eligible(p) & request[p].waited >= GUARD
         & !granted then
        grant := p;
        granted := true;
      end;
    end;
    for p: Port do
      if !granted & Eligible(p) then
        grant := p;
        granted := true;
      end;
    end;
  end;

  -- bank edge
  old_out := sram_out;
  old_filling := merge.valid & merge.filling;
  if old_filling then
    for l: Lane do
      if !merge.mask[l] then
        merge.word[l] := old_out[l];
      end;
    end;
    merge.filling := false;
  end;

  if repeating then
    if repeat_source = FROM_SRAM then
      sram_out := sram[repeat_row];
    end;
    repeating := false;
    undefine repeat_row;
    undefine repeat_source;
  elsif granted then
    alias q: request[grant] do
      if q.write & grant = FABRIC then
        for l: Lane do
          sram[q.row][l] := FABRIC_VALUE;
          reference[q.row][l] := FABRIC_VALUE;
          Written(grant, q.row, l);
        end;
        if merge.valid & merge.row = q.row then
          undefine merge;
          merge.valid := false;
        end;
      elsif q.write then
        if merge.valid then
          assert merge.row = q.row "store granted against a full merge buffer";
          merge.word[q.lane] := q.data;
          merge.mask[q.lane] := true;
        else
          merge.valid := true;
          merge.filling := true;
          merge.row := q.row;
          undefine merge.word;
          merge.word[q.lane] := q.data;
          for l: Lane do
            merge.mask[l] := l = q.lane;
          end;
          sram_out := sram[q.row];
        end;
        reference[q.row][q.lane] := q.data;
        Written(grant, q.row, q.lane);
        c := PortCore(grant);
        store_granted[c][q.row][q.lane] := true;
        overwritten[c][q.row][q.lane] := false;
        assert core[c].buffer.valid & core[c].buffer.index = q.index
          "store grant without a store in the buffer";
        undefine core[c].buffer;
        core[c].buffer.valid := false;
      else
        assert !response[grant].valid | response[grant].cycles = 1
          "read granted during its own repeat";
        response[grant].valid := true;
        response[grant].expected := reference[q.row];
        if q.repeat then
          response[grant].cycles := 2;
        else
          response[grant].cycles := 1;
        end;
        if merge.valid & merge.row = q.row then
          response[grant].source := FROM_BUFFER;
        else
          response[grant].source := FROM_SRAM;
          sram_out := sram[q.row];
        end;
        if q.repeat then
          repeating := true;
          repeat_row := q.row;
          repeat_source := response[grant].source;
        end;
        if IsDataPort(grant) then
          c := PortCore(grant);
          response[grant].index := q.index;
          assert core[c].mem.valid & core[c].mem.kind = LOAD
            "load grant without a load in MEM";
          undefine core[c].mem;
          core[c].mem.valid := false;
        end;
      end;
    end;
    undefine request[grant];
    request[grant].valid := false;
  elsif merge.valid & !old_filling then
    -- drain in a cycle with no grant
    sram[merge.row] := merge.word;
    undefine merge;
    merge.valid := false;
  end;

  for p: Port do
    if request[p].valid & p != FABRIC then
      request[p].waited := Bump(request[p].waited);
    end;
  end;

  -- core pipelines: commit, WB, MEM, next instruction
  for k: Core do
    if core[k].wbr.valid & !core[k].buffer.valid then
      core[k].buffer := core[k].wbr;
      undefine core[k].wbr;
      core[k].wbr.valid := false;
    end;
    if core[k].wb.valid & !core[k].wbr.valid then
      core[k].wbr := core[k].wb;
      undefine core[k].wb;
      core[k].wb.valid := false;
    end;
    if core[k].mem.valid & core[k].mem.kind = STORE & !core[k].wb.valid then
      core[k].wb.valid := true;
      core[k].wb.row := core[k].mem.row;
      core[k].wb.lane := core[k].mem.lane;
      core[k].wb.data := core[k].mem.data;
      core[k].wb.index := core[k].mem.index;
      undefine core[k].mem;
      core[k].mem.valid := false;
    end;
    if core[k].pc < LENGTH & !core[k].mem.valid then
      alias next: program[k][core[k].pc] do
        if next.kind = FENCE then
          if !StoresPending(k) then
            core[k].pc := core[k].pc + 1;
          end;
        else
          core[k].mem.valid := true;
          core[k].mem.kind := next.kind;
          core[k].mem.row := next.row;
          core[k].mem.index := core[k].pc;
          core[k].mem.requested := false;
          if next.kind = STORE then
            core[k].mem.lane := next.lane;
            core[k].mem.data := next.data;
          end;
          core[k].pc := core[k].pc + 1;
        end;
      end;
    end;
  end;
end;
end;

invariant "core request waits too long"
  forall p: Port do
    p = FABRIC | !request[p].valid | request[p].waited <= WAIT_LIMIT
  end;

invariant "fence litmus gives both loads 0"
  !(test = LITMUS & Done(0) & Done(1)
    & core[0].result[2][1] = 0 & core[1].result[2][0] = 0);

invariant "merge buffer and memory disagree with grant order"
  forall r: Row do
    (merge.valid & merge.row = r & !merge.filling) -> merge.word = reference[r]
  end;

invariant "memory outside the merge buffer disagrees with grant order"
  forall r: Row do
    (merge.valid & merge.row = r) | sram[r] = reference[r]
  end;

liveness "both programs finish"
  Done(0) & Done(1);

cover "a blocked store makes the bank withhold its grants"
  exists p: Port do IsDataPort(p) & Blocked(p) & request[p].waited >= GUARD end;

cover "a read takes its data from the merge buffer"
  exists p: Port do response[p].valid & response[p].source = FROM_BUFFER end;

cover "a repeated read holds its data for a second cycle"
  exists p: Port do response[p].valid & response[p].cycles = 2 end;

cover "a fabric write replaces a waiting merged word"
  merge.valid & !merge.filling & request[FABRIC].valid & request[FABRIC].write
  & request[FABRIC].row = merge.row;
