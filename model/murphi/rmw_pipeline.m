-- Signature table wrapper of one channel, cycle by cycle (one rule firing is one core clock edge)

const
  WORDS : 2;
  SLOTS : 2;
  TILES : WORDS * SLOTS;
  READ_WAIT_LIMIT : 2;

  -- Each of these brings back a rejected rule in place of the RTL's (false). The
  -- run script builds every one of them and expects a failure.
  OVERLAP_STORES : false;
  DONE_AT_ACCEPT : false;
  MERGE_FROM_HOLD : false;

type
  Buffer : 0..1;
  Word : 0..WORDS-1;
  Slot : 0..SLOTS-1;
  Tile : 0..TILES-1;
  BufferState : enum { FREE, WRITING, COMPLETE, READY, SHOWN };
  FrameState : enum { NO_FRAME, WRITE_FRAME, DROP_FRAME };
  StreamInput : enum { NO_EVENT, TILE_END, FRAME_START };
  StorePhase : enum { IDLE, READ_CYCLE, WRITE_CYCLE };
  Access : enum { NO_ACCESS, STORE_READ, REFERENCE_READ, WRITE };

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

  ReadPhase : record
    valid : boolean;
    buffer : Buffer;
    word : Word;
  end;

var
  -- SRAM array, macro output register (access of the last cycle) and hold register
  sram : array [Buffer] of array [Word] of Line;
  macroData : Line;
  macroAccess : Access;
  macroBuffer : Buffer;
  macroWord : Word;
  heldData : Line;
  heldBuffer : Buffer;

  -- store register of the write-back, the accepted store with its phase, store done
  storeIn : Store;
  accepted : Store;
  phase : StorePhase;
  done : Store;

  -- reference read request from the link sender, and the read phase after its grant
  request : Request;
  readPhase : ReadPhase;

  -- buffer manager and write-back, cut down to what drives the table
  state : array [Buffer] of BufferState;
  lastCrc : boolean;
  takePending : boolean;
  firstTakeSeen : boolean;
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
       | (accepted.valid & accepted.buffer = b);
end;

-- store_ready of the wrapper
function storeReady() : boolean;
begin
  if OVERLAP_STORES then
    return phase != READ_CYCLE;
  endif;
  return phase = IDLE;
end;

procedure clearStore(var s : Store);
begin
  s.valid := false;
  undefine s.buffer;
  undefine s.tile;
  undefine s.current;
end;

-- an unknown slot counts as a lost CRC
procedure copyLine(var target : Line; source : Line);
begin
  for s : Slot do
    if isundefined(source[s]) then
      target[s] := false;
    else
      target[s] := source[s];
    endif;
  endfor;
end;

procedure forgetLine(var line : Line);
begin
  for s : Slot do
    if !isundefined(line[s]) then
      line[s] := false;
    endif;
  endfor;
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
  if accepted.valid & accepted.buffer = b then
    accepted.current := false;
  endif;
  if done.valid & done.buffer = b then
    done.current := false;
  endif;
  if macroAccess != NO_ACCESS & macroBuffer = b then
    forgetLine(macroData);
  endif;
  if !isundefined(heldBuffer) then
    if heldBuffer = b then
      forgetLine(heldData);
    endif;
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
  undefine macroData;
  macroAccess := NO_ACCESS;
  undefine macroBuffer;
  undefine macroWord;
  undefine heldData;
  undefine heldBuffer;

  clearStore(storeIn);
  clearStore(accepted);
  phase := IDLE;
  clearStore(done);

  request.valid := false;
  undefine request.buffer;
  undefine request.word;
  undefine request.wait;
  readPhase.valid := false;
  undefine readPhase.buffer;
  undefine readPhase.word;

  lastCrc := false;
  takePending := false;
  firstTakeSeen := false;
  frame := NO_FRAME;
  undefine frameBuffer;
  undefine nextTile;
end;


-- refetchBusy and writesBusy stand for the re-fetch reads and the write bursts
-- outstanding, which hold the take and the settle. The write-back has no stall for
-- its store register, so no tile's CRC may come while it holds a store not taken.
ruleset stream : StreamInput; blank : boolean; ask : boolean; askWord : Word;
        refetchBusy : boolean; writesBusy : boolean do
  rule "core clock edge"
    (ask | askWord = 0) & (takePending | !refetchBusy) & (lastCrc | !writesBusy)
    & !(blank & takePending)
    & (stream != TILE_END | frame = WRITE_FRAME)
    & (stream != TILE_END | !storeIn.valid | storeReady())
  ==>
  var
    storeAccept : boolean;
    readAccept : boolean;
    readLast : boolean;
    mergeSource : Line;
    newWord : Line;
    newMacroData : Line;
    newMacroAccess : Access;
    newMacroBuffer : Buffer;
    newMacroWord : Word;
    newAccepted : Store;
    newPhase : StorePhase;
    newDone : Store;
    doneLast : boolean;
    requestWasValid : boolean;
    readPhaseWasValid : boolean;
    settled : array [Buffer] of BufferState;
    takeNow : boolean;
    readyExists : boolean;
    readyIndex : Buffer;
    shownExists : boolean;
    shownIndex : Buffer;
    target : Buffer;
    grant : boolean;
  begin
    -- wrapper handshakes
    storeAccept := storeIn.valid & storeReady();
    readAccept := request.valid & phase = IDLE;
    readLast := macroAccess = STORE_READ | macroAccess = REFERENCE_READ;

    cover "store and reference read accepted together" storeAccept & readAccept;
    cover "reference read waits for a store" request.valid & phase != IDLE;
    cover "reference read right after a write" readAccept & macroAccess = WRITE;
    cover "store waits for the store ahead" storeIn.valid & phase != IDLE;
    cover "two stores to one word in a row"
      storeIn.valid & accepted.valid & storeIn.buffer = accepted.buffer
      & wordOf(storeIn.tile) = wordOf(accepted.tile);

    -- reference response register loads the read data
    if readPhase.valid then
      if !(macroAccess = REFERENCE_READ & macroBuffer = readPhase.buffer
           & macroWord = readPhase.word) then
        error "reference response taken from the data of another access";
      endif;
    endif;

    -- store done and the last-CRC flag seen by the buffer manager
    doneLast := false;
    if done.valid then
      if state[done.buffer] != WRITING & state[done.buffer] != COMPLETE then
        error "store done for a buffer that expects none";
      endif;
      if done.tile = TILES - 1 then
        if state[done.buffer] != COMPLETE then
          error "last store done for a buffer that is not COMPLETE";
        endif;
        doneLast := true;
      endif;
    endif;

    -- SRAM port: the accepted store reads, then writes, a reference read takes any other cycle
    newMacroAccess := NO_ACCESS;
    undefine newMacroData;
    undefine newMacroBuffer;
    undefine newMacroWord;
    if phase = WRITE_CYCLE then
      if MERGE_FROM_HOLD | !readLast then
        copyLine(mergeSource, heldData);
      else
        copyLine(mergeSource, macroData);
      endif;
      newWord := mergeSource;
      newWord[slotOf(accepted.tile)] := accepted.current;
      newMacroData := sram[accepted.buffer][wordOf(accepted.tile)];
      newMacroAccess := WRITE;
      newMacroBuffer := accepted.buffer;
      newMacroWord := wordOf(accepted.tile);
      sram[accepted.buffer][wordOf(accepted.tile)] := newWord;
    elsif phase = READ_CYCLE then
      newMacroData := sram[accepted.buffer][wordOf(accepted.tile)];
      newMacroAccess := STORE_READ;
      newMacroBuffer := accepted.buffer;
      newMacroWord := wordOf(accepted.tile);
    elsif readAccept then
      if state[request.buffer] != SHOWN then
        error "reference read of a buffer that is not SHOWN";
      endif;
      if storeTo(request.buffer) then
        error "reference read of a buffer with a store in flight";
      endif;
      if !allCurrent(sram[request.buffer][request.word]) then
        error "reference read returned a word without every CRC of the shown frame";
      endif;
      newMacroData := sram[request.buffer][request.word];
      newMacroAccess := REFERENCE_READ;
      newMacroBuffer := request.buffer;
      newMacroWord := request.word;
    endif;

    -- hold register keeps the word of the last read
    if readLast then
      heldData := macroData;
      heldBuffer := macroBuffer;
    endif;
    macroAccess := newMacroAccess;
    if newMacroAccess = NO_ACCESS then
      undefine macroData;
      undefine macroBuffer;
      undefine macroWord;
    else
      macroData := newMacroData;
      macroBuffer := newMacroBuffer;
      macroWord := newMacroWord;
    endif;

    -- store registers, done loaded from the write cycle
    clearStore(newDone);
    if DONE_AT_ACCEPT then
      if storeAccept then
        newDone := storeIn;
      endif;
    elsif phase = WRITE_CYCLE then
      newDone := accepted;
    endif;
    newAccepted := accepted;
    newPhase := IDLE;
    if storeAccept then
      newAccepted := storeIn;
      newPhase := READ_CYCLE;
      clearStore(storeIn);
    elsif phase = READ_CYCLE then
      newPhase := WRITE_CYCLE;
    else
      clearStore(newAccepted);
    endif;
    accepted := newAccepted;
    phase := newPhase;
    done := newDone;

    -- reference read: read phase after the grant, or one more cycle of waiting
    requestWasValid := request.valid;
    readPhaseWasValid := readPhase.valid;
    if readAccept then
      readPhase.valid := true;
      readPhase.buffer := request.buffer;
      readPhase.word := request.word;
      request.valid := false;
      undefine request.buffer;
      undefine request.word;
      undefine request.wait;
    else
      readPhase.valid := false;
      undefine readPhase.buffer;
      undefine readPhase.word;
      if request.valid then
        if request.wait = READ_WAIT_LIMIT then
          error "reference read waited longer than its bound";
        endif;
        request.wait := request.wait + 1;
      endif;
    endif;

    -- buffer manager: settle, then the take, then a frame start sees the new state
    for x : Buffer do
      settled[x] := state[x];
      if state[x] = COMPLETE & lastCrc & !writesBusy then
        if !bufferWhole(x) then
          error "CRC lost or overwritten by a stale merge";
        endif;
        settled[x] := READY;
      endif;
    endfor;

    takeNow := takePending & !refetchBusy;
    readyExists := false;
    shownExists := false;
    for x : Buffer do
      if settled[x] = READY then
        readyExists := true;
        readyIndex := x;
      endif;
      if settled[x] = SHOWN then
        shownExists := true;
        shownIndex := x;
      endif;
    endfor;
    cover "take while a reference read is in flight"
      takeNow & readyExists & (requestWasValid | readPhaseWasValid);
    cover "take replaces the shown buffer" takeNow & readyExists & shownExists;
    cover "buffer settles and is taken in one cycle"
      takeNow & readyExists & state[readyIndex] = COMPLETE;
    if takeNow & readyExists then
      if shownExists then
        settled[shownIndex] := FREE;
      endif;
      settled[readyIndex] := SHOWN;
      shownExists := true;
      shownIndex := readyIndex;
    endif;
    for x : Buffer do
      state[x] := settled[x];
    endfor;

    grant := false;
    if stream = FRAME_START then
      if shownExists then
        target := 1 - shownIndex;
      else
        target := 0;
      endif;
      grant := (state[target] = FREE | state[target] = WRITING) & (firstTakeSeen | takeNow);
      cover "frame restarts a buffer with a store in flight"
        grant & state[target] = WRITING & storeTo(target);
      if grant then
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

    if grant then
      lastCrc := false;
    elsif doneLast then
      lastCrc := true;
    endif;
    if blank then
      takePending := true;
    elsif takeNow then
      takePending := false;
    endif;
    if takeNow then
      firstTakeSeen := true;
    endif;

    -- write-back: a tile's CRC goes into the store register
    if stream = TILE_END then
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

    -- link sender asks for a word of the shown buffer, one read at a time
    if ask & !requestWasValid & !readPhaseWasValid & shownExists then
      request.valid := true;
      request.buffer := shownIndex;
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
  !storeIn.valid & phase = IDLE;

liveness "a new frame can become READY"
  exists b : Buffer do state[b] = READY endexists;
