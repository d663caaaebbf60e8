-- Message-level protocol model of one ecc_channel partition

const
  ENTRIES : 2;
  WRITES : 4;
  DATA_QUEUE_DEPTH : 2;
  CODE_QUEUE_DEPTH : 2;
  READ_QUEUE_DEPTH : 3;

  -- A full write claims its code line at P1. With false it looks the line
  -- up when the channel accepts the data write.
  LINE_AT_P1 : true;

  -- Rule switches, all true in the design. The fault runs clear one at a
  -- time and must fail.
  READ_BEHIND_WRITE : true;
  FILL_INVALID_ONLY : true;
  RESET_DRAIN : true;

type
  Granule : 0..1;
  Part : 0..1;
  CodeHalf : 0..1;
  EntryId : 0..ENTRIES-1;
  Version : 0..WRITES;
  Data : array[Part] of Version;
  Mask : array[Part] of boolean;
  WriteKind : enum {Full, PartLow, PartHigh};

  EntryState : enum {Free, Waiting, Reading};
  Entry : record
    state : EntryState;
    granule : Granule;
    mask : Mask;
    data : Data;
  end;

  LineState : enum {LineFree, LineOurs, LineOther};
  Slot : record
    valid : boolean;
    dirty : boolean;
    code : Data;
  end;

  -- hasLine marks a write that holds a reference on the line until its
  -- code update
  DataWrite : record
    granule : Granule;
    data : Data;
    hasLine : boolean;
  end;

  CodeWrite : record
    half : CodeHalf;
    writeBack : boolean;
    slots : array[Granule] of boolean;
    code : array[Granule] of Data;
  end;

  ReadKind : enum {DataRead, CodeRead};
  Read : record
    kind : ReadKind;
    granule : Granule;
    tag : EntryId;
    half : CodeHalf;
    stale : boolean;
  end;

var
  layout : array[Granule] of CodeHalf;

  -- partition
  entries : array[EntryId] of Entry;
  line : LineState;
  slots : array[Granule] of Slot;
  fillOut : array[CodeHalf] of boolean;
  dataCount : 0..DATA_QUEUE_DEPTH;
  dataQueue : array[0..DATA_QUEUE_DEPTH-1] of DataWrite;
  codeCount : 0..CODE_QUEUE_DEPTH;
  codeQueue : array[0..CODE_QUEUE_DEPTH-1] of CodeWrite;
  waitIdle : boolean;

  -- channel controller and memory
  readCount : 0..READ_QUEUE_DEPTH;
  readQueue : array[0..READ_QUEUE_DEPTH-1] of Read;
  memData : array[Granule] of Data;
  memCode : array[Granule] of Data;

  -- reference results
  golden : array[Granule] of Data;
  defined : array[Granule] of boolean;
  written : 0..WRITES;
  resetDone : boolean;

-- Helpers

function kindMask(kind : WriteKind) : Mask;
var mask : Mask;
begin
  mask[0] := kind != PartHigh;
  mask[1] := kind != PartLow;
  return mask;
end;

function entryOf(g : Granule) : 0..ENTRIES;
begin
  for e : EntryId do
    if entries[e].state != Free & entries[e].granule = g then
      return e;
    end;
  end;
  return ENTRIES;
end;

function freeEntry() : 0..ENTRIES;
begin
  for e : EntryId do
    if entries[e].state = Free then
      return e;
    end;
  end;
  return ENTRIES;
end;

function writeQueued(g : Granule) : boolean;
begin
  for i : 0..DATA_QUEUE_DEPTH-1 do
    if i < dataCount then
      if dataQueue[i].granule = g then
        return true;
      end;
    end;
  end;
  return false;
end;

function codeWriteQueued(h : CodeHalf; writeBackOnly : boolean) : boolean;
begin
  for i : 0..CODE_QUEUE_DEPTH-1 do
    if i < codeCount then
      if codeQueue[i].half = h & (codeQueue[i].writeBack | !writeBackOnly) then
        return true;
      end;
    end;
  end;
  return false;
end;

function codeWriteCovers(g : Granule) : boolean;
begin
  for i : 0..CODE_QUEUE_DEPTH-1 do
    if i < codeCount then
      if codeQueue[i].slots[g] then
        return true;
      end;
    end;
  end;
  return false;
end;

function readPending(kind : ReadKind; g : Granule; h : CodeHalf) : boolean;
begin
  for i : 0..READ_QUEUE_DEPTH-1 do
    if i < readCount then
      if !readQueue[i].stale & readQueue[i].kind = kind then
        if (kind = DataRead & readQueue[i].granule = g) | (kind = CodeRead & readQueue[i].half = h) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function referenced() : boolean;
begin
  for e : EntryId do
    if entries[e].state != Free then
      return true;
    end;
  end;
  for i : 0..DATA_QUEUE_DEPTH-1 do
    if i < dataCount then
      if dataQueue[i].hasLine then
        return true;
      end;
    end;
  end;
  return false;
end;

function straightPending() : boolean;
begin
  for i : 0..DATA_QUEUE_DEPTH-1 do
    if i < dataCount then
      if !dataQueue[i].hasLine then
        return true;
      end;
    end;
  end;
  for i : 0..CODE_QUEUE_DEPTH-1 do
    if i < codeCount then
      if !codeQueue[i].writeBack then
        return true;
      end;
    end;
  end;
  return false;
end;

function anyDirty() : boolean;
begin
  for g : Granule do
    if line = LineOurs & slots[g].valid & slots[g].dirty then
      return true;
    end;
  end;
  return false;
end;

function settled(g : Granule) : boolean;
begin
  return entryOf(g) = ENTRIES & !writeQueued(g);
end;

function quiescent() : boolean;
begin
  return entryOf(0) = ENTRIES & entryOf(1) = ENTRIES & dataCount = 0 & codeCount = 0
       & readCount = 0 & !anyDirty() & !fillOut[0] & !fillOut[1] & !waitIdle;
end;

procedure clearSlots();
begin
  for g : Granule do
    slots[g].valid := false;
    slots[g].dirty := false;
    undefine slots[g].code;
  end;
end;

procedure pushRead(kind : ReadKind; g : Granule; tag : EntryId; h : CodeHalf);
begin
  readQueue[readCount].kind := kind;
  readQueue[readCount].stale := false;
  if kind = DataRead then
    readQueue[readCount].granule := g;
    readQueue[readCount].tag := tag;
  else
    readQueue[readCount].half := h;
  end;
  readCount := readCount + 1;
end;

procedure popRead();
begin
  for i : 0..READ_QUEUE_DEPTH-2 do
    readQueue[i] := readQueue[i + 1];
  end;
  undefine readQueue[READ_QUEUE_DEPTH-1];
  readCount := readCount - 1;
end;

procedure pushDataWrite(g : Granule; data : Data; hasLine : boolean);
begin
  dataQueue[dataCount].granule := g;
  dataQueue[dataCount].data := data;
  dataQueue[dataCount].hasLine := hasLine;
  dataCount := dataCount + 1;
end;

procedure startCodeWrite(h : CodeHalf; writeBack : boolean);
begin
  codeQueue[codeCount].half := h;
  codeQueue[codeCount].writeBack := writeBack;
  for g : Granule do
    codeQueue[codeCount].slots[g] := false;
  end;
end;

procedure pushWriteBack(h : CodeHalf);
begin
  startCodeWrite(h, true);
  for g : Granule do
    if layout[g] = h & slots[g].valid & slots[g].dirty then
      codeQueue[codeCount].slots[g] := true;
      codeQueue[codeCount].code[g] := slots[g].code;
      slots[g].dirty := false;
    end;
  end;
  codeCount := codeCount + 1;
end;

procedure pushDirectCode(g : Granule; code : Data);
begin
  startCodeWrite(layout[g], false);
  codeQueue[codeCount].slots[g] := true;
  codeQueue[codeCount].code[g] := code;
  codeCount := codeCount + 1;
end;

-- Start states: both granules in one code half, or one in each half

ruleset split : boolean do
  startstate "layout"
  begin
    layout[0] := 0;
    layout[1] := split ? 1 : 0;
    for e : EntryId do
      entries[e].state := Free;
      undefine entries[e].granule;
      undefine entries[e].mask;
      undefine entries[e].data;
    end;
    line := LineFree;
    clearSlots();
    fillOut[0] := false;
    fillOut[1] := false;
    dataCount := 0;
    undefine dataQueue;
    codeCount := 0;
    undefine codeQueue;
    waitIdle := false;
    readCount := 0;
    undefine readQueue;
    for g : Granule do
      for p : Part do
        memData[g][p] := 0;
        memCode[g][p] := 0;
        golden[g][p] := 0;
      end;
      defined[g] := true;
    end;
    written := 0;
    resetDone := false;
  end;
end;

-- NoC write accepted at P1

ruleset g : Granule; kind : WriteKind do
  rule "noc write"
    written < WRITES
    & (entryOf(g) != ENTRIES
       | (kind = Full & dataCount < DATA_QUEUE_DEPTH)
       | (kind != Full & freeEntry() != ENTRIES
          & (line = LineOurs | (line = LineFree & !(LINE_AT_P1 & straightPending())))))
  ==>
  var mask : Mask;
      version : Version;
      e : 0..ENTRIES;
      full : Data;
  begin
    mask := kindMask(kind);
    version := written + 1;
    written := version;
    for p : Part do
      if mask[p] then
        golden[g][p] := version;
      end;
      full[p] := version;
    end;
    if kind = Full then
      defined[g] := true;
    end;

    e := entryOf(g);
    if e != ENTRIES then
      cover "write merged into a pending entry" kind = Full;
      for p : Part do
        if mask[p] then
          entries[e].mask[p] := true;
          entries[e].data[p] := version;
        end;
      end;
    elsif kind = Full then
      if LINE_AT_P1 & line = LineFree & !straightPending() then
        cover "full write took a free line at P1" true;
        line := LineOurs;
        clearSlots();
      end;
      pushDataWrite(g, full, LINE_AT_P1 & line = LineOurs);
    else
      cover "partial allocated while its granule's write is queued" writeQueued(g);
      cover "partial accepted while reads are held after reset" waitIdle;
      cover "partial in the second half of a present line" line = LineOurs & slots[1 - g].valid & layout[0] != layout[1];
      if line = LineFree then
        line := LineOurs;
        clearSlots();
      end;
      e := freeEntry();
      entries[e].state := Waiting;
      entries[e].granule := g;
      entries[e].mask := mask;
      undefine entries[e].data;
      for p : Part do
        if mask[p] then
          entries[e].data[p] := version;
        end;
      end;
    end;
  end;
end;

-- Reads issued by the order tracker

ruleset h : CodeHalf do
  rule "code-half read"
    !waitIdle & readCount < READ_QUEUE_DEPTH & line = LineOurs & !fillOut[h]
    & !codeWriteQueued(h, false)
    & exists e : EntryId do
        entries[e].state = Waiting & layout[entries[e].granule] = h & !slots[entries[e].granule].valid
      endexists
  ==>
  begin
    fillOut[h] := true;
    pushRead(CodeRead, 0, 0, h);
  end;
end;

ruleset e : EntryId do
  rule "data read"
    entries[e].state = Waiting & !waitIdle & readCount < READ_QUEUE_DEPTH
    & (slots[entries[e].granule].valid | fillOut[layout[entries[e].granule]])
    & (!READ_BEHIND_WRITE | !writeQueued(entries[e].granule))
  ==>
  begin
    entries[e].state := Reading;
    pushRead(DataRead, entries[e].granule, e, 0);
  end;
end;

-- Channel controller: in-order responses

rule "read response"
  readCount > 0 & (waitIdle | readQueue[0].kind = CodeRead | dataCount < DATA_QUEUE_DEPTH)
==>
var request : Read;
    g : Granule;
    e : EntryId;
    readBack : Data;
    merged : Data;
begin
  request := readQueue[0];
  popRead();

  if waitIdle then
    cover "response dropped after reset" true;
  elsif request.kind = CodeRead then
    if !fillOut[request.half] then
      error "code-half response with no fill outstanding";
    end;
    assert line = LineOurs "code-half fill arrived for a line that was given up";
    for other : Granule do
      if layout[other] = request.half then
        cover "fill skipped a newer code slot" slots[other].valid;
        if !slots[other].valid | !FILL_INVALID_ONLY then
          slots[other].valid := true;
          slots[other].code := memCode[other];
        end;
      end;
    end;
    fillOut[request.half] := false;
  else
    e := request.tag;
    if entries[e].state != Reading then
      error "data response for an entry with no read outstanding";
    end;
    g := entries[e].granule;
    readBack := memData[request.granule];

    -- correction of the read-back
    if !(entries[e].mask[0] & entries[e].mask[1]) then
      assert line = LineOurs & slots[g].valid "correction without a valid code slot";
      if defined[g] & defined[request.granule] then
        assert slots[g].code = readBack "correction used a code that does not match the read-back";
      end;
    end;

    for p : Part do
      merged[p] := entries[e].mask[p] ? entries[e].data[p] : readBack[p];
    end;
    pushDataWrite(g, merged, true);
    entries[e].state := Free;
    undefine entries[e].granule;
    undefine entries[e].mask;
    undefine entries[e].data;
  end;
end;

-- Channel accepts the head data write, then the code update

rule "data write accepted"
  dataCount > 0
  & (dataQueue[0].hasLine | (!LINE_AT_P1 & line != LineOther) | codeCount < CODE_QUEUE_DEPTH)
==>
var item : DataWrite;
    g : Granule;
begin
  item := dataQueue[0];
  g := item.granule;
  for i : 0..DATA_QUEUE_DEPTH-2 do
    dataQueue[i] := dataQueue[i + 1];
  end;
  undefine dataQueue[DATA_QUEUE_DEPTH-1];
  dataCount := dataCount - 1;

  assert !readPending(DataRead, g, 0) "data write issued while a read of its granule is outstanding";
  if defined[g] then
    for p : Part do
      assert item.data[p] >= memData[g][p] "writes to one granule left out of order";
    end;
  end;
  memData[g] := item.data;

  if item.hasLine then
    assert line = LineOurs "write lost its code line";
  elsif !LINE_AT_P1 & line = LineFree then
    line := LineOurs;
    clearSlots();
  end;
  if LINE_AT_P1 then
    assert item.hasLine | line != LineOurs "straight write found its line present";
  end;
  if line = LineOurs & (item.hasLine | !LINE_AT_P1) then
    cover "code update while a write-back of its half is queued" codeWriteQueued(layout[g], true);
    slots[g].valid := true;
    slots[g].dirty := true;
    slots[g].code := item.data;
  else
    cover "code slot written straight to memory" true;
    pushDirectCode(g, item.data);
  end;
end;

ruleset h : CodeHalf do
  rule "write-back"
    line = LineOurs & codeCount < CODE_QUEUE_DEPTH & !fillOut[h]
    & exists g : Granule do layout[g] = h & slots[g].valid & slots[g].dirty endexists
  ==>
  begin
    pushWriteBack(h);
  end;
end;

rule "code write accepted"
  codeCount > 0
==>
var item : CodeWrite;
begin
  item := codeQueue[0];
  for i : 0..CODE_QUEUE_DEPTH-2 do
    codeQueue[i] := codeQueue[i + 1];
  end;
  undefine codeQueue[CODE_QUEUE_DEPTH-1];
  codeCount := codeCount - 1;

  assert !readPending(CodeRead, 0, item.half) "code-half write issued while a read of its half is outstanding";
  for g : Granule do
    if item.slots[g] then
      memCode[g] := item.code[g];
    end;
  end;
end;

-- Other code lines take and return the single line

rule "line taken by another line"
  (line = LineFree)
  | (line = LineOurs & !referenced() & !anyDirty() & !fillOut[0] & !fillOut[1]
     & !codeWriteQueued(0, true) & !codeWriteQueued(1, true))
==>
begin
  line := LineOther;
  clearSlots();
end;

rule "line returned"
  line = LineOther
==>
begin
  line := LineFree;
end;

-- Core reset with reads outstanding

rule "core reset"
  !resetDone
==>
begin
  resetDone := true;

  for g : Granule do
    if !settled(g) | codeWriteCovers(g) | (line = LineOurs & slots[g].valid & slots[g].dirty) then
      defined[g] := false;
    end;
  end;

  for e : EntryId do
    entries[e].state := Free;
    undefine entries[e].granule;
    undefine entries[e].mask;
    undefine entries[e].data;
  end;
  line := LineFree;
  clearSlots();
  fillOut[0] := false;
  fillOut[1] := false;
  dataCount := 0;
  undefine dataQueue;
  codeCount := 0;
  undefine codeQueue;
  for i : 0..READ_QUEUE_DEPTH-1 do
    if i < readCount then
      readQueue[i].stale := true;
    end;
  end;
  waitIdle := RESET_DRAIN;
end;

rule "rd_idle seen"
  waitIdle & readCount = 0
==>
begin
  waitIdle := false;
end;

-- Checks

invariant "one entry per granule"
  forall a : EntryId do forall b : EntryId do
    (a != b & entries[a].state != Free & entries[b].state != Free) -> entries[a].granule != entries[b].granule
  endforall endforall;

invariant "memory data equals the accepted writes"
  forall g : Granule do
    (defined[g] & settled(g)) -> memData[g] = golden[g]
  endforall;

invariant "line code equals the accepted writes"
  forall g : Granule do
    (defined[g] & settled(g) & line = LineOurs & slots[g].valid) -> slots[g].code = golden[g]
  endforall;

invariant "memory code equals memory data"
  forall g : Granule do
    (defined[g] & settled(g) & !codeWriteCovers(g) & !(line = LineOurs & slots[g].valid & slots[g].dirty))
      -> memCode[g] = memData[g]
  endforall;

liveness "partition drains" quiescent();
