-- Signature table wrapper of one channel, cycle by cycle (one rule firing is one core clock edge)

const
  WORDS : 2;
  SLOTS : 2;
  TILES : WORDS * SLOTS;
  READ_WAIT_LIMIT : 2;

  -- Each of these brings back one rule that the model disproved (false is the
  -- settled rule). The run script builds every one of them and expects a failure.
  OVERLAP_STORES : false;
  DONE_AT_ACCEPT : false;

type
  Buffer : 0..1;
  Word : 0..WORDS-1;
  Slot : 0..SLOTS-1;
  Tile : 0..TILES-1;
  BufferState : enum { FREE, WRITING, COMPLETE, READY, SHOWN };
  FrameState : enum { NO_FRAME, WRITE_FRAME, DROP_FRAME };
  StreamInput : enum { NO_EVENT, TILE_END, FRAME_START };
  ReadOwner : enum { NOBODY, STORE, REFERENCE };

  -- current: the CRC belongs to the frame that its buffer holds now
  Store : record
    valid : boolean;
    buffer : Buffer;
    tile : Tile;
    current : boolean;
  end;

  Line : array [Slot] of boolean;

  Request : record
    valid : boolean;
    buffer : Buffer;
    word : Word;
    wait : 0..READ_WAIT_LIMIT;
  end;

var
  -- SRAM array and its read data register
  sram : array [Buffer] of array [Word] of Line;
  readData : Line;
  readOwner : ReadOwner;
  readBuffer : Buffer;

  -- wrapper: store input, merge stage (read data valid), write stage
  storeIn : Store;
  mergeStage : Store;
  writeStage : Store;
  writeData : Line;
  done : Store;

  -- reference read request from the re-fetch
  request : Request;

  -- buffer manager and write-back, cut down to what drives the table
  state : array [Buffer] of BufferState;
  blankPending : boolean;
  frame : FrameState;
  frameBuffer : Buffer;
  nextTile : 0..TILES;


function wordOf(t : Tile) : Word;
begin
  return t / SLOTS;
end;

function slotOf(t : Tile) : Slot;
begin
  return t % SLOTS;
end;

function allCurrent(line : Line) : boolean;
begin
  return forall s : Slot do line[s] endforall;
end;

function bufferWhole(b : Buffer) : boolean;
begin
  return forall w : Word do allCurrent(sram[b][w]) endforall;
end;

function storeTo(b : Buffer) : boolean;
begin
  return (storeIn.valid & storeIn.buffer = b)
       | (mergeStage.valid & mergeStage.buffer = b)
       | (writeStage.valid & writeStage.buffer = b);
end;

procedure clearStore(var s : Store);
begin
  s.valid := false;
  undefine s.buffer;
  undefine s.tile;
  undefine s.current;
end;

-- everything held for b now belongs to an older frame
procedure forgetFrame(b : Buffer);
begin
  for w : Word do
    for s : Slot do
      sram[b][w][s] := false;
    endfor;
  endfor;
  if storeIn.valid & storeIn.buffer = b then
    storeIn.current := false;
  endif;
  if mergeStage.valid & mergeStage.buffer = b then
    mergeStage.current := false;
  endif;
  if readOwner = STORE & readBuffer = b then
    for s : Slot do
      readData[s] := false;
    endfor;
  endif;
  if writeStage.valid & writeStage.buffer = b then
    writeStage.current := false;
    for s : Slot do
      writeData[s] := false;
    endfor;
  endif;
  if done.valid & done.buffer = b then
    done.current := false;
  endif;
end;


startstate
begin
  for b : Buffer do
    for w : Word do
      for s : Slot do
        sram[b][w][s] := false;
      endfor;
    endfor;
    state[b] := FREE;
  endfor;
  blankPending := false;
  undefine readData;
  readOwner := NOBODY;
  undefine readBuffer;

  clearStore(storeIn);
  clearStore(mergeStage);
  clearStore(writeStage);
  undefine writeData;
  clearStore(done);

  request.valid := false;
  undefine request.buffer;
  undefine request.word;
  undefine request.wait;

  frame := NO_FRAME;
  undefine frameBuffer;
  undefine nextTile;
end;


ruleset stream : StreamInput; blank : boolean; ask : boolean; askWord : Word do
  rule "core clock edge"
    (ask | askWord = 0) & !(blank & blankPending)
  ==>
  var
    portWrite : boolean;
    startStore : boolean;
    grantRead : boolean;
    storeTaken : boolean;
    newMerge : Store;
    newWrite : Store;
    newWriteData : Line;
    newDone : Store;
    newReadData : Line;
    newReadOwner : ReadOwner;
    newReadBuffer : Buffer;
    target : Buffer;
    shown : Buffer;
    anyShown : boolean;
    taken : Buffer;
    anyReady : boolean;
    settled : boolean;
    settledBuffer : Buffer;
    readBusy : boolean;
  begin
    -- port arbitration: the write stage, then a new store, then a reference read
    portWrite := writeStage.valid;
    startStore := !portWrite & storeIn.valid & (OVERLAP_STORES | !mergeStage.valid);
    grantRead := !portWrite & !startStore & request.valid;

    cover "store and reference read meet" startStore & request.valid;
    cover "reference read in a merge cycle" grantRead & mergeStage.valid;
    cover "store waits for the store ahead"
      storeIn.valid & (mergeStage.valid | writeStage.valid);
    cover "two stores to one word in a row"
      storeIn.valid & mergeStage.valid & storeIn.buffer = mergeStage.buffer
      & wordOf(storeIn.tile) = wordOf(mergeStage.tile);

    -- reference data returned this cycle
    if readOwner = REFERENCE then
      if state[readBuffer] != SHOWN then
        error "reference data for a buffer that is not SHOWN";
      endif;
      if !allCurrent(readData) then
        error "reference read returned a word without every CRC of the shown frame";
      endif;
    endif;

    -- store completion seen by the buffer manager
    settled := false;
    if done.valid then
      if state[done.buffer] != WRITING & state[done.buffer] != COMPLETE then
        error "store done for a buffer that expects none";
      endif;
      if done.tile = TILES - 1 then
        if state[done.buffer] != COMPLETE then
          error "last store done for a buffer that is not COMPLETE";
        endif;
        if !bufferWhole(done.buffer) then
          error "CRC lost or overwritten by a stale merge";
        endif;
        settled := true;
        settledBuffer := done.buffer;
      endif;
    endif;
    readBusy := request.valid | readOwner = REFERENCE;

    -- merge stage result, written next cycle
    clearStore(newWrite);
    undefine newWriteData;
    if mergeStage.valid then
      if readOwner != STORE then
        error "merge stage without its read data";
      endif;
      newWrite := mergeStage;
      newWriteData := readData;
      newWriteData[slotOf(mergeStage.tile)] := mergeStage.current;
    endif;

    -- SRAM read this cycle, data in the next
    newReadOwner := NOBODY;
    undefine newReadData;
    undefine newReadBuffer;
    clearStore(newMerge);
    if startStore then
      newReadData := sram[storeIn.buffer][wordOf(storeIn.tile)];
      newReadOwner := STORE;
      newReadBuffer := storeIn.buffer;
      newMerge := storeIn;
    elsif grantRead then
      if storeTo(request.buffer) then
        error "reference read of a buffer with a store in flight";
      endif;
      newReadData := sram[request.buffer][request.word];
      newReadOwner := REFERENCE;
      newReadBuffer := request.buffer;
    endif;

    -- completion signal
    clearStore(newDone);
    if DONE_AT_ACCEPT then
      if startStore then
        newDone := storeIn;
      endif;
    elsif portWrite then
      newDone := writeStage;
    endif;

    -- SRAM write at this edge
    if portWrite then
      sram[writeStage.buffer][wordOf(writeStage.tile)] := writeData;
    endif;

    -- pipeline registers
    storeTaken := startStore;
    if storeTaken then
      clearStore(storeIn);
    endif;
    mergeStage := newMerge;
    writeStage := newWrite;
    writeData := newWriteData;
    done := newDone;
    readOwner := newReadOwner;
    if newReadOwner = NOBODY then
      undefine readData;
      undefine readBuffer;
    else
      readData := newReadData;
      readBuffer := newReadBuffer;
    endif;

    -- reference request: granted, or waiting one more cycle
    if grantRead then
      request.valid := false;
      undefine request.buffer;
      undefine request.word;
      undefine request.wait;
    elsif request.valid then
      if request.wait = READ_WAIT_LIMIT then
        error "reference read waited longer than its bound";
      endif;
      request.wait := request.wait + 1;
    endif;

    -- buffer manager: blanking take first, then a frame start sees the new state
    anyShown := false;
    for x : Buffer do
      if state[x] = SHOWN then
        shown := x;
        anyShown := true;
      endif;
    endfor;

    -- the take waits for the reference read in flight
    if blank then
      blankPending := true;
    endif;
    if blankPending & !readBusy then
      blankPending := false;
      anyReady := false;
      for x : Buffer do
        if state[x] = READY then
          taken := x;
          anyReady := true;
        endif;
      endfor;
      cover "take replaces the shown buffer" anyReady & anyShown;
      if anyReady then
        if anyShown then
          state[shown] := FREE;
        endif;
        state[taken] := SHOWN;
        shown := taken;
        anyShown := true;
      endif;
    endif;

    if settled then
      state[settledBuffer] := READY;
    endif;

    if stream = FRAME_START then
      if anyShown then
        target := 1 - shown;
      else
        target := 0;
      endif;
      cover "frame restarts a buffer with a store in flight"
        state[target] = WRITING & storeTo(target);
      if state[target] = FREE | state[target] = WRITING then
        state[target] := WRITING;
        forgetFrame(target);
        frame := WRITE_FRAME;
        frameBuffer := target;
        nextTile := 0;
      else
        frame := DROP_FRAME;
        undefine frameBuffer;
        undefine nextTile;
      endif;
    endif;

    -- write-back: a tile's CRC goes into the store register at its last beat
    if stream = TILE_END & frame = WRITE_FRAME & !storeIn.valid then
      storeIn.valid := true;
      storeIn.buffer := frameBuffer;
      storeIn.tile := nextTile;
      storeIn.current := true;
      if nextTile = TILES - 1 then
        state[frameBuffer] := COMPLETE;
        frame := NO_FRAME;
        undefine frameBuffer;
        undefine nextTile;
      else
        nextTile := nextTile + 1;
      endif;
    endif;

    -- re-fetch asks for a reference word of the shown buffer
    if ask & !request.valid & anyShown & !blankPending then
      request.valid := true;
      request.buffer := shown;
      request.word := askWord;
      request.wait := 0;
    endif;
  end;
endruleset;


invariant "store done is raised only after its write cycle"
  done.valid & done.current
  -> sram[done.buffer][wordOf(done.tile)][slotOf(done.tile)];

invariant "a READY or SHOWN buffer holds every CRC of its frame"
  forall b : Buffer do
    (state[b] = READY | state[b] = SHOWN) -> bufferWhole(b)
  endforall;

invariant "no store is in flight to a READY or SHOWN buffer"
  forall b : Buffer do
    (state[b] = READY | state[b] = SHOWN) -> !storeTo(b)
  endforall;

invariant "at most one buffer is SHOWN"
  !(state[0] = SHOWN & state[1] = SHOWN);

cover "reference read waits its full bound"
  request.valid & request.wait = READ_WAIT_LIMIT;

liveness "every store can complete"
  !storeIn.valid & !mergeStage.valid & !writeStage.valid;

liveness "a new frame can become READY"
  exists b : Buffer do state[b] = READY endexists;
