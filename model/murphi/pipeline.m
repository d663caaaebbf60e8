-- Cycle model of the ecc_channel pipeline from P1 to the channel port

const
  ENTRIES : 2;
  WRITES : 3;
  QUEUE_DEPTH : 2;
  RMW_STAGES : 3;
  FILL_WORDS : 4;
  READ_QUEUE_DEPTH : 3;

  -- A full write claims its code line at P1. With false it looks the line
  -- up when the channel accepts the data write.
  LINE_AT_P1 : true;

  -- Rule switches, all true in the design. The fault runs clear one at a
  -- time and must fail. RESPONSE_REGISTER_STALL and CODE_BYPASS are cleared
  -- by the variant runs instead, which must pass.
  INFLIGHT_STALL : true;
  RESPONSE_STALL : true;
  RESPONSE_REGISTER_STALL : true;
  SLOT_VALID : true;
  FILL_INVALID_ONLY : true;
  FILL_BYPASS : true;
  CODE_BYPASS : true;
  REDIRTY : true;
  FULL_CODE_DIRECT : true;
  RESET_DRAIN : true;

type
  -- Granules 0 and 1 share line tag 0 (code halves 0 and 1), granule 2 is
  -- in line tag 1. The coalescer has one line, so the two tags compete.
  Granule : 0..2;
  LineTag : 0..1;
  Half : 0..1;
  Part : 0..1;
  EntryId : 0..ENTRIES-1;
  Version : 0..WRITES;
  Data : array[Part] of Version;
  Mask : array[Part] of boolean;

  Request : record
    valid : boolean;
    granule : Granule;
    full : boolean;
  end;

  EntryState : enum {Free, Waiting, Reading};
  Entry : record
    state : EntryState;
    granule : Granule;
  end;

  MergeRow : record
    mask : Mask;
    data : Data;
  end;

  -- data write between R1 and the egress register. hasLine marks a write
  -- that holds a reference on its code line until its code update.
  Item : record
    valid : boolean;
    granule : Granule;
    data : Data;
    hasLine : boolean;
  end;

  Response : record
    valid : boolean;
    code : boolean;
    tag : EntryId;
    lineTag : LineTag;
    half : Half;
    data : Data;
  end;

  EgressWrite : record
    valid : boolean;
    code : boolean;
    writeBack : boolean;
    granule : Granule;
    data : Data;
    hasLine : boolean;
  end;

  ReadRequest : record
    valid : boolean;
    code : boolean;
    granule : Granule;
    tag : EntryId;
    lineTag : LineTag;
    half : Half;
    stale : boolean;
  end;

  Slot : record
    valid : boolean;
    dirty : boolean;
    code : Data;
  end;

  FillHold : record
    valid : boolean;
    half : Half;
    code : Data;
    remaining : 0..FILL_WORDS;
  end;

  CodeWriteBack : record
    valid : boolean;
    granule : Granule;
    code : Data;
  end;

  State : record
    p1 : Request;
    entries : array[EntryId] of Entry;
    rows : array[EntryId] of MergeRow;
    rsp : Response;
    r0 : Response;
    rmw : array[1..RMW_STAGES] of Item;
    e : Item;
    queueCount : 0..QUEUE_DEPTH;
    queue : array[0..QUEUE_DEPTH-1] of Item;
    w : EgressWrite;
    rd : ReadRequest;

    lineValid : boolean;
    lineTag : LineTag;
    slots : array[Half] of Slot;
    fillAsked : array[Half] of boolean;
    fill : FillHold;
    writeBack : CodeWriteBack;
    waitIdle : boolean;

    readCount : 0..READ_QUEUE_DEPTH;
    reads : array[0..READ_QUEUE_DEPTH-1] of ReadRequest;
    memData : array[Granule] of Data;
    memCode : array[Granule] of Data;

    golden : array[Granule] of Data;
    defined : array[Granule] of boolean;
    loaded : 0..WRITES;
    accepted : 0..WRITES;
    resetDone : boolean;
  end;

var
  st : State;

-- Address map of the model

function tagOf(g : Granule) : LineTag;
begin
  return g = 2 ? 1 : 0;
end;

function halfOf(g : Granule) : Half;
begin
  return g = 1 ? 1 : 0;
end;

function hasSlot(t : LineTag; h : Half) : boolean;
begin
  return t = 0 | h = 0;
end;

function slotGranule(t : LineTag; h : Half) : Granule;
begin
  return t = 1 ? 2 : h;
end;

-- Queries on the current cycle

function lineHolds(s : State; g : Granule) : boolean;
begin
  return s.lineValid & s.lineTag = tagOf(g);
end;

function entryOf(s : State; g : Granule) : 0..ENTRIES;
begin
  for e : EntryId do
    if s.entries[e].state != Free & s.entries[e].granule = g then
      return e;
    end;
  end;
  return ENTRIES;
end;

function freeEntry(s : State) : 0..ENTRIES;
begin
  for e : EntryId do
    if s.entries[e].state = Free then
      return e;
    end;
  end;
  return ENTRIES;
end;

function writeInRmw(s : State; g : Granule) : boolean;
begin
  for i : 1..RMW_STAGES do
    if s.rmw[i].valid & s.rmw[i].granule = g then
      return true;
    end;
  end;
  return s.e.valid & s.e.granule = g;
end;

function writeInEgress(s : State; g : Granule) : boolean;
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i < s.queueCount then
      if s.queue[i].granule = g then
        return true;
      end;
    end;
  end;
  return s.w.valid & !s.w.code & s.w.granule = g;
end;

function responseFor(s : State; e : EntryId) : boolean;
begin
  return (s.r0.valid & !s.r0.code & s.r0.tag = e)
       | (RESPONSE_REGISTER_STALL & s.rsp.valid & !s.rsp.code & s.rsp.tag = e);
end;

function codeWritePending(s : State; t : LineTag; h : Half) : boolean;
begin
  if !hasSlot(t, h) then
    return false;
  end;
  return (s.writeBack.valid & s.writeBack.granule = slotGranule(t, h))
       | (s.w.valid & s.w.code & s.w.granule = slotGranule(t, h));
end;

function writeBackPending(s : State; g : Granule) : boolean;
begin
  return (s.writeBack.valid & s.writeBack.granule = g)
       | (s.w.valid & s.w.code & s.w.writeBack & s.w.granule = g);
end;

function referenced(s : State) : boolean;
begin
  for e : EntryId do
    if s.entries[e].state != Free & tagOf(s.entries[e].granule) = s.lineTag then
      return true;
    end;
  end;
  for i : 1..RMW_STAGES do
    if s.rmw[i].valid & s.rmw[i].hasLine & tagOf(s.rmw[i].granule) = s.lineTag then
      return true;
    end;
  end;
  if s.e.valid & s.e.hasLine & tagOf(s.e.granule) = s.lineTag then
    return true;
  end;
  for i : 0..QUEUE_DEPTH-1 do
    if i < s.queueCount then
      if s.queue[i].hasLine & tagOf(s.queue[i].granule) = s.lineTag then
        return true;
      end;
    end;
  end;
  return s.w.valid & !s.w.code & s.w.hasLine & tagOf(s.w.granule) = s.lineTag;
end;

function straightPending(s : State) : boolean;
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i < s.queueCount then
      if !s.queue[i].hasLine then
        return true;
      end;
    end;
  end;
  return (s.e.valid & !s.e.hasLine)
       | (s.w.valid & !s.w.code & !s.w.hasLine)
       | (s.w.valid & s.w.code & !s.w.writeBack);
end;

function lineFree(s : State) : boolean;
begin
  if !s.lineValid then
    return true;
  end;
  return !referenced(s)
       & !s.slots[0].dirty & !s.slots[1].dirty
       & !s.writeBack.valid & !(s.w.valid & s.w.code & s.w.writeBack)
       & !s.fillAsked[0] & !s.fillAsked[1] & !s.fill.valid;
end;

-- Code slot as the order tracker sees it. Without per-slot validity any
-- valid slot makes the whole line count as valid.
function slotKnown(s : State; g : Granule) : boolean;
begin
  if !lineHolds(s, g) then
    return false;
  end;
  if SLOT_VALID then
    return s.slots[halfOf(g)].valid;
  end;
  return s.slots[0].valid | s.slots[1].valid;
end;

function readEligible(s : State; e : EntryId) : boolean;
var g : Granule;
    h : Half;
begin
  if s.entries[e].state != Waiting | s.waitIdle then
    return false;
  end;
  g := s.entries[e].granule;
  h := halfOf(g);
  if slotKnown(s, g) | s.fillAsked[h] | (s.fill.valid & s.fill.half = h) then
    return !(INFLIGHT_STALL & writeInEgress(s, g));
  end;
  return !codeWritePending(s, tagOf(g), h);
end;

function readWaiting(s : State) : boolean;
begin
  for i : 0..READ_QUEUE_DEPTH-1 do
    if i < s.readCount then
      if !s.reads[i].stale then
        return true;
      end;
    end;
  end;
  return false;
end;

function dataReadPending(s : State; g : Granule) : boolean;
begin
  for i : 0..READ_QUEUE_DEPTH-1 do
    if i < s.readCount then
      if !s.reads[i].stale & !s.reads[i].code & s.reads[i].granule = g then
        return true;
      end;
    end;
  end;
  return false;
end;

function codeReadPending(s : State; g : Granule) : boolean;
begin
  for i : 0..READ_QUEUE_DEPTH-1 do
    if i < s.readCount then
      if !s.reads[i].stale & s.reads[i].code
         & s.reads[i].lineTag = tagOf(g) & s.reads[i].half = halfOf(g) then
        return true;
      end;
    end;
  end;
  return false;
end;

function settled(s : State; g : Granule) : boolean;
begin
  return entryOf(s, g) = ENTRIES & !writeInRmw(s, g) & !writeInEgress(s, g);
end;

function quiescent(s : State) : boolean;
begin
  return !s.p1.valid & entryOf(s, 0) = ENTRIES & entryOf(s, 1) = ENTRIES & entryOf(s, 2) = ENTRIES
       & !s.rsp.valid & !s.r0.valid & !writeInRmw(s, 0) & !writeInRmw(s, 1) & !writeInRmw(s, 2)
       & s.queueCount = 0 & !s.w.valid & !s.rd.valid & s.readCount = 0
       & !s.slots[0].dirty & !s.slots[1].dirty & !s.fillAsked[0] & !s.fillAsked[1]
       & !s.fill.valid & !s.writeBack.valid & !s.waitIdle;
end;

-- Register clearing

procedure clearItem(var item : Item);
begin
  item.valid := false;
  undefine item.granule;
  undefine item.data;
  undefine item.hasLine;
end;

procedure clearResponse(var response : Response);
begin
  undefine response;
  response.valid := false;
end;

procedure clearEgress(var write : EgressWrite);
begin
  undefine write;
  write.valid := false;
end;

procedure clearRead(var read : ReadRequest);
begin
  undefine read;
  read.valid := false;
end;

procedure clearEntry(var s : State; e : EntryId);
begin
  s.entries[e].state := Free;
  undefine s.entries[e].granule;
  undefine s.rows[e];
end;

procedure clearLine(var s : State);
begin
  s.lineValid := false;
  undefine s.lineTag;
  for h : Half do
    s.slots[h].valid := false;
    s.slots[h].dirty := false;
    undefine s.slots[h].code;
  end;
end;

procedure clearPartition(var s : State);
begin
  s.p1.valid := false;
  undefine s.p1.granule;
  undefine s.p1.full;
  for e : EntryId do
    clearEntry(s, e);
  end;
  clearResponse(s.rsp);
  clearResponse(s.r0);
  for i : 1..RMW_STAGES do
    clearItem(s.rmw[i]);
  end;
  clearItem(s.e);
  s.queueCount := 0;
  for i : 0..QUEUE_DEPTH-1 do
    clearItem(s.queue[i]);
  end;
  clearEgress(s.w);
  clearRead(s.rd);
  clearLine(s);
  s.fillAsked[0] := false;
  s.fillAsked[1] := false;
  undefine s.fill;
  s.fill.valid := false;
  undefine s.writeBack;
  s.writeBack.valid := false;
  s.waitIdle := false;
end;

startstate "empty"
begin
  undefine st;
  clearPartition(st);
  st.readCount := 0;
  for i : 0..READ_QUEUE_DEPTH-1 do
    clearRead(st.reads[i]);
  end;
  for g : Granule do
    for p : Part do
      st.memData[g][p] := 0;
      st.memCode[g][p] := 0;
      st.golden[g][p] := 0;
    end;
    st.defined[g] := true;
  end;
  st.loaded := 0;
  st.accepted := 0;
  st.resetDone := false;
end;

-- One clock cycle. The inputs are the NoC request, wr_ready, rd_ready,
-- a response from the channel, a write-back request (fold window or
-- flush) and the two arbiters' choices. Every register is computed from
-- st into nx, so the order of the steps below does not matter except
-- where a step uses a decision of an earlier one.

ruleset request : 0..6; wrReady : boolean; rdReady : boolean; respond : boolean;
        writeBackHalf : 0..2; pick : EntryId; egressPick : boolean do
  rule "cycle"
    (request = 0 | st.loaded < WRITES)
    & (!wrReady | st.w.valid)
    & (!rdReady | st.rd.valid)
    & (!respond | st.readCount > 0)
    & (writeBackHalf = 0 | (st.lineValid & st.slots[writeBackHalf - 1].dirty))
    & (pick = 0 | (readEligible(st, 0) & readEligible(st, 1)))
    & (!egressPick | (st.queueCount > 0 & st.writeBack.valid))
  ==>
  var nx : State;
      g : Granule;
      h : Half;
      t : LineTag;
      e : 0..ENTRIES;
      version : Version;
      data : Data;
      merged : Data;
      row : MergeRow;
      code : Data;
      codeValid : boolean;
      writeAccepted : boolean;
      updateValid : boolean;
      updateGranule : Granule;
      updateHalf : Half;
      updateCode : Data;
      lineTaken : boolean;
      directWrite : boolean;
      wFree : boolean;
      eMoves : boolean;
      moves : array[1..RMW_STAGES] of boolean;
      r0Moves : boolean;
      rspMoves : boolean;
      fillWrites : boolean;
      fillFrees : boolean;
      p1Done : boolean;
      eFromP1 : boolean;
      queueFree : 0..QUEUE_DEPTH;
      readAccepted : boolean;
      response : ReadRequest;
  begin
    nx := st;

    if st.w.valid & st.rd.valid & !st.w.code & !st.rd.code & st.w.granule = st.rd.granule then
      error "read and write of one granule offered in one cycle";
    end;

    -- Egress write accepted

    updateValid := false;
    lineTaken := false;
    directWrite := false;
    writeAccepted := wrReady;
    if writeAccepted & !st.w.code & !st.w.hasLine & !FULL_CODE_DIRECT then
      writeAccepted := lineHolds(st, st.w.granule) | lineFree(st);
    end;
    if writeAccepted then
      g := st.w.granule;
      h := halfOf(g);
      if st.w.code then
        assert !codeReadPending(st, g) "code-half write issued while a read of its half is outstanding";
        nx.memCode[g] := st.w.data;
        if !REDIRTY & st.w.writeBack & lineHolds(st, g) then
          nx.slots[h].dirty := false;
        end;
      else
        assert !dataReadPending(st, g) "data write issued while a read of its granule is outstanding";
        if st.defined[g] then
          for p : Part do
            assert st.w.data[p] >= st.memData[g][p] "writes to one granule left out of order";
          end;
        end;
        nx.memData[g] := st.w.data;
        if st.w.hasLine then
          assert lineHolds(st, g) "write lost its code line";
        end;

        -- code update at acceptance
        if LINE_AT_P1 & FULL_CODE_DIRECT then
          assert st.w.hasLine | !lineHolds(st, g) "straight write found its line present";
        end;
        if lineHolds(st, g) & (st.w.hasLine | !LINE_AT_P1 | !FULL_CODE_DIRECT) then
          updateValid := true;
        elsif (!LINE_AT_P1 | !FULL_CODE_DIRECT) & lineFree(st) then
          updateValid := true;
          lineTaken := true;
          clearLine(nx);
          nx.lineValid := true;
          nx.lineTag := tagOf(g);
        else
          cover "code slot written straight to memory" true;
          directWrite := true;
        end;
        updateGranule := g;
        updateHalf := h;
        updateCode := st.w.data;
      end;
      clearEgress(nx.w);
    end;

    -- Write-back launch reads the slot, with the same-cycle bypass

    if writeBackHalf != 0 then
      h := writeBackHalf - 1;
      if !st.writeBack.valid & !st.fillAsked[h] & !(st.fill.valid & st.fill.half = h)
         & !(st.r0.valid & !st.r0.code) then
        code := st.slots[h].code;
        if CODE_BYPASS & updateValid & !lineTaken & updateHalf = h then
          code := updateCode;
        end;
        nx.writeBack.valid := true;
        nx.writeBack.granule := slotGranule(st.lineTag, h);
        nx.writeBack.code := code;
        if REDIRTY then
          nx.slots[h].dirty := false;
        end;
      end;
    end;

    -- Coalescer write port: code update first, then the fill

    if updateValid then
      cover "code update while its half is being written back" !lineTaken & writeBackPending(st, updateGranule);
      nx.slots[updateHalf].valid := true;
      nx.slots[updateHalf].dirty := true;
      nx.slots[updateHalf].code := updateCode;
    end;
    fillWrites := st.fill.valid & !updateValid;
    fillFrees := fillWrites & st.fill.remaining = 1;
    if fillWrites then
      nx.fill.remaining := st.fill.remaining - 1;
      if st.fill.remaining = 1 then
        h := st.fill.half;
        cover "fill skipped a newer code slot" st.slots[h].valid;
        if !st.slots[h].valid | !FILL_INVALID_ONLY then
          nx.slots[h].valid := true;
          nx.slots[h].code := st.fill.code;
        end;
        undefine nx.fill;
        nx.fill.valid := false;
      end;
    end;

    -- Egress write register: a direct code write first, then Q or write-back

    wFree := !st.w.valid | writeAccepted;
    queueFree := QUEUE_DEPTH - st.queueCount;
    if directWrite then
      nx.w.valid := true;
      nx.w.code := true;
      nx.w.writeBack := false;
      nx.w.granule := updateGranule;
      nx.w.data := updateCode;
      undefine nx.w.hasLine;
    elsif wFree & st.writeBack.valid & (st.queueCount = 0 | egressPick) then
      nx.w.valid := true;
      nx.w.code := true;
      nx.w.writeBack := true;
      nx.w.granule := st.writeBack.granule;
      nx.w.data := st.writeBack.code;
      undefine nx.w.hasLine;
      undefine nx.writeBack;
      nx.writeBack.valid := false;
    elsif wFree & st.queueCount > 0 then
      nx.w.valid := true;
      nx.w.code := false;
      nx.w.writeBack := false;
      nx.w.granule := st.queue[0].granule;
      nx.w.data := st.queue[0].data;
      nx.w.hasLine := st.queue[0].hasLine;
      for i : 0..QUEUE_DEPTH-2 do
        nx.queue[i] := st.queue[i + 1];
      end;
      clearItem(nx.queue[QUEUE_DEPTH-1]);
      nx.queueCount := st.queueCount - 1;
      queueFree := queueFree + 1;
    end;

    -- E into Q, then the read-modify-write stages

    eMoves := st.e.valid & queueFree > 0;
    if eMoves then
      nx.queue[nx.queueCount] := st.e;
      nx.queueCount := nx.queueCount + 1;
      clearItem(nx.e);
    end;

    for i := RMW_STAGES to 1 by -1 do
      if i = RMW_STAGES then
        moves[i] := st.rmw[i].valid & (!st.e.valid | eMoves);
      else
        moves[i] := st.rmw[i].valid & (!st.rmw[i + 1].valid | moves[i + 1]);
      end;
      if moves[i] then
        if i = RMW_STAGES then
          nx.e := st.rmw[i];
        else
          nx.rmw[i + 1] := st.rmw[i];
        end;
        clearItem(nx.rmw[i]);
      end;
    end;

    -- R0: tag to entry, merge-buffer and coalescer reads, release

    r0Moves := false;
    if st.r0.valid & st.r0.code then
      r0Moves := !st.fill.valid | fillFrees;
      if r0Moves then
        h := st.r0.half;
        if !st.fillAsked[h] | !st.lineValid | st.lineTag != st.r0.lineTag then
          error "code-half response with no fill outstanding";
        end;
        nx.fillAsked[h] := false;
        nx.fill.valid := true;
        nx.fill.half := h;
        nx.fill.code := st.r0.data;
        nx.fill.remaining := FILL_WORDS;
      end;
    elsif st.r0.valid then
      r0Moves := !st.rmw[1].valid | moves[1];
      if r0Moves then
        e := st.r0.tag;
        if st.entries[e].state != Reading then
          error "data response for an entry with no read outstanding";
        end;
        g := st.entries[e].granule;
        h := halfOf(g);
        row := st.rows[e];

        -- Coalescer read returns the old word unless bypassed
        codeValid := lineHolds(st, g) & st.slots[h].valid;
        if codeValid then
          code := st.slots[h].code;
        end;
        if CODE_BYPASS & updateValid & !lineTaken & lineHolds(st, g) & updateHalf = h then
          codeValid := true;
          code := updateCode;
        end;
        if !codeValid & FILL_BYPASS & lineHolds(st, g) & st.fill.valid & st.fill.half = h then
          cover "correction took its code from the fill register" true;
          codeValid := true;
          code := st.fill.code;
        end;

        if !(row.mask[0] & row.mask[1]) then
          assert codeValid "correction without a valid code slot";
          if st.defined[g] then
            assert code = st.r0.data "correction used a code that does not match the read-back";
          end;
        end;

        for p : Part do
          merged[p] := row.mask[p] ? row.data[p] : st.r0.data[p];
        end;
        nx.rmw[1].valid := true;
        nx.rmw[1].granule := g;
        nx.rmw[1].data := merged;
        nx.rmw[1].hasLine := true;
        clearEntry(nx, e);
      end;
    end;
    if r0Moves then
      clearResponse(nx.r0);
    end;

    rspMoves := st.rsp.valid & (!st.r0.valid | r0Moves);
    if rspMoves then
      nx.r0 := st.rsp;
      clearResponse(nx.rsp);
    end;

    -- Channel controller returns the oldest read

    if respond & (!st.rsp.valid | rspMoves) then
      response := st.reads[0];
      for i : 0..READ_QUEUE_DEPTH-2 do
        nx.reads[i] := st.reads[i + 1];
      end;
      clearRead(nx.reads[READ_QUEUE_DEPTH-1]);
      nx.readCount := st.readCount - 1;
      if st.waitIdle then
        cover "response dropped after reset" true;
      else
        nx.rsp.valid := true;
        nx.rsp.code := response.code;
        if response.code then
          nx.rsp.lineTag := response.lineTag;
          nx.rsp.half := response.half;
          nx.rsp.data := st.memCode[slotGranule(response.lineTag, response.half)];
        else
          nx.rsp.tag := response.tag;
          nx.rsp.data := st.memData[response.granule];
        end;
      end;
    end;

    -- P1: match, hit select and allocation

    p1Done := false;
    eFromP1 := false;
    if st.p1.valid then
      g := st.p1.granule;
      t := tagOf(g);
      e := entryOf(st, g);
      if e != ENTRIES then
        if RESPONSE_STALL & responseFor(st, e) then
          cover "P1 held a hit while its response was in R0" true;
        else
          p1Done := true;
        end;
      elsif INFLIGHT_STALL & writeInRmw(st, g) then
        cover "P1 held a write behind its granule's merged write" true;
      elsif st.p1.full then
        eFromP1 := (!st.e.valid | eMoves) & !st.rmw[RMW_STAGES].valid & !lineTaken;
        p1Done := eFromP1;
      else
        e := freeEntry(st);
        if e != ENTRIES
           & ((lineHolds(st, g) & !lineTaken)
              | (!lineHolds(st, g) & lineFree(st) & !updateValid & !(LINE_AT_P1 & straightPending(st)))) then
          p1Done := true;
        end;
      end;
    end;

    if p1Done then
      version := st.accepted + 1;
      nx.accepted := version;
      for p : Part do
        data[p] := version;
        if st.p1.full | p = 0 then
          nx.golden[g][p] := version;
        end;
      end;
      if st.p1.full then
        nx.defined[g] := true;
      end;

      if eFromP1 then
        nx.e.valid := true;
        nx.e.granule := g;
        nx.e.data := data;
        nx.e.hasLine := false;
        if LINE_AT_P1 & lineHolds(st, g) then
          nx.e.hasLine := true;
        elsif LINE_AT_P1 & lineFree(st) & !updateValid & !straightPending(st) then
          cover "full write took a free line at P1" true;
          clearLine(nx);
          nx.lineValid := true;
          nx.lineTag := t;
          nx.e.hasLine := true;
        end;
      elsif entryOf(st, g) != ENTRIES then
        -- merge-buffer write lands at the end of this cycle
        e := entryOf(st, g);
        cover "full write merged into a pending entry" st.p1.full;
        nx.rows[e].mask[0] := true;
        nx.rows[e].data[0] := version;
        if st.p1.full then
          nx.rows[e].mask[1] := true;
          nx.rows[e].data[1] := version;
        end;
      else
        cover "partial allocated while its granule's write is queued" writeInEgress(st, g);
        cover "partial accepted while reads are held after reset" st.waitIdle;
        cover "partial in the second half of a present line" lineHolds(st, g) & st.slots[1 - halfOf(g)].valid;
        if !lineHolds(st, g) then
          clearLine(nx);
          nx.lineValid := true;
          nx.lineTag := t;
        end;
        nx.entries[e].state := Waiting;
        nx.entries[e].granule := g;
        nx.rows[e].mask[0] := true;
        nx.rows[e].mask[1] := false;
        nx.rows[e].data[0] := version;
        undefine nx.rows[e].data[1];
      end;
      nx.p1.valid := false;
      undefine nx.p1.granule;
      undefine nx.p1.full;
    end;

    -- Read egress register and P2 read issue

    readAccepted := rdReady & st.readCount < READ_QUEUE_DEPTH;
    if readAccepted then
      nx.reads[nx.readCount] := st.rd;
      nx.readCount := nx.readCount + 1;
      clearRead(nx.rd);
    end;

    if !st.rd.valid | readAccepted then
      e := ENTRIES;
      if readEligible(st, pick) then
        e := pick;
      elsif readEligible(st, 1 - pick) then
        e := 1 - pick;
      end;
      if e != ENTRIES then
        g := st.entries[e].granule;
        h := halfOf(g);
        nx.rd.valid := true;
        nx.rd.stale := false;
        if slotKnown(st, g) | st.fillAsked[h] | (st.fill.valid & st.fill.half = h) then
          nx.rd.code := false;
          nx.rd.granule := g;
          nx.rd.tag := e;
          nx.entries[e].state := Reading;
        else
          nx.rd.code := true;
          nx.rd.lineTag := tagOf(g);
          nx.rd.half := h;
          nx.fillAsked[h] := true;
        end;
      end;
    end;

    -- rd_idle sampled

    if st.waitIdle & st.readCount = 0 then
      nx.waitIdle := false;
    end;

    -- NoC request into P1

    if request != 0 & (!st.p1.valid | p1Done) then
      nx.p1.valid := true;
      nx.p1.granule := (request - 1) / 2;
      nx.p1.full := (request - 1) % 2 = 1;
      nx.loaded := st.loaded + 1;
    end;

    st := nx;
  end;
end;

-- Core reset: one cycle with every partition register cleared. The channel
-- controller keeps its reads.

rule "core reset"
  !st.resetDone
==>
begin
  for g : Granule do
    if !settled(st, g)
       | (lineHolds(st, g) & st.slots[halfOf(g)].dirty)
       | (st.writeBack.valid & st.writeBack.granule = g)
       | (st.w.valid & st.w.code & st.w.granule = g) then
      st.defined[g] := false;
    end;
  end;
  clearPartition(st);
  for i : 0..READ_QUEUE_DEPTH-1 do
    if i < st.readCount then
      st.reads[i].stale := true;
    end;
  end;
  st.waitIdle := RESET_DRAIN;
  st.resetDone := true;
end;

-- Checks

invariant "one entry per granule"
  forall a : EntryId do forall b : EntryId do
    (a != b & st.entries[a].state != Free & st.entries[b].state != Free)
      -> st.entries[a].granule != st.entries[b].granule
  endforall endforall;

invariant "no entry while its granule's write is between R1 and E"
  forall g : Granule do
    writeInRmw(st, g) -> entryOf(st, g) = ENTRIES
  endforall;

invariant "memory data equals the accepted writes"
  forall g : Granule do
    (st.defined[g] & settled(st, g)) -> st.memData[g] = st.golden[g]
  endforall;

invariant "line code equals the accepted writes"
  forall g : Granule do
    (st.defined[g] & settled(st, g) & lineHolds(st, g) & st.slots[halfOf(g)].valid)
      -> st.slots[halfOf(g)].code = st.golden[g]
  endforall;

invariant "memory code equals memory data"
  forall g : Granule do
    (st.defined[g] & settled(st, g)
     & !(lineHolds(st, g) & st.slots[halfOf(g)].dirty)
     & !(st.writeBack.valid & st.writeBack.granule = g)
     & !(st.w.valid & st.w.code & st.w.granule = g))
      -> st.memCode[g] = st.memData[g]
  endforall;

liveness "pipeline drains" quiescent(st);
