-- Frame-buffer handover of one display channel, at message level

const
  TILES : 3;
  WRITE_DEPTH : 3;
  CRC_DEPTH : 3;

  -- Each of these brings back one rule that the model disproved (false is the
  -- settled rule). The run script builds every one of them and expects a failure.
  ALTERNATE_WHEN_NONE_SHOWN : false;
  COUNT_FROM_ISSUE : false;
  FREE_ON_ERROR_RESPONSE : false;
  DRAIN_IGNORES_CRC : false;
  DRAIN_IGNORES_READS : false;
  TAKE_IGNORES_READS : false;
  RESTART_COMPLETE : false;
  OVERWRITE_READY : false;

type
  Buffer : 0..1;
  Tile : 0..TILES-1;
  BufferState : enum { FREE, WRITING, COMPLETE, READY, SHOWN };
  ChannelState : enum { RUNNING, DRAINING, STOPPED, WAITING_BLANK };
  FrameState : enum { NO_FRAME, WRITE_FRAME, DROP_FRAME };
  Response : enum { OKAY, SLVERR };

  -- current: the data belongs to the frame that its buffer holds now
  WriteEntry : record
    buffer : Buffer;
    tile : Tile;
    current : boolean;
  end;

  CrcEntry : record
    buffer : Buffer;
    tile : Tile;
    current : boolean;
    last : boolean;
  end;

var
  -- buffer manager
  state : array [Buffer] of BufferState;
  bad : array [Buffer] of boolean;
  lastCrcDone : array [Buffer] of boolean;
  readyBlanks : array [Buffer] of 0..1;
  nextTarget : Buffer;
  blankPending : boolean;
  memoryFault : boolean;

  -- frame buffers in memory and the signature table
  memory : array [Buffer] of array [Tile] of boolean;
  signature : array [Buffer] of array [Tile] of boolean;

  -- write-back
  frame : FrameState;
  frameBuffer : Buffer;
  inTile : boolean;
  tileIndex : Tile;
  tileKept : boolean;

  -- writes accepted from the stream, the first issuedCount of them on AXI
  writes : array [0..WRITE_DEPTH-1] of WriteEntry;
  writeCount : 0..WRITE_DEPTH;
  issuedCount : 0..WRITE_DEPTH;

  -- CRC stores between the CRC engine and the signature table
  crcs : array [0..CRC_DEPTH-1] of CrcEntry;
  crcCount : 0..CRC_DEPTH;

  -- re-fetch
  scanTile : 0..TILES;
  readActive : boolean;
  readBuffer : Buffer;
  readTile : Tile;

  -- compositor stream and channel control
  streamNext : Tile;
  channel : ChannelState;

  -- ghosts for order and progress
  acceptedLast : Buffer;
  newFrameShown : boolean;


function outstanding(b : Buffer) : 0..WRITE_DEPTH;
var
  count : 0..WRITE_DEPTH;
  limit : 0..WRITE_DEPTH;
begin
  count := 0;
  if COUNT_FROM_ISSUE then
    limit := issuedCount;
  else
    limit := writeCount;
  endif;
  for i := 0 to WRITE_DEPTH-1 do
    if i < limit then
      if writes[i].buffer = b then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function inFlightTo(b : Buffer) : boolean;
begin
  for i := 0 to WRITE_DEPTH-1 do
    if i < writeCount then
      if writes[i].buffer = b then
        return true;
      endif;
    endif;
  endfor;
  for i := 0 to CRC_DEPTH-1 do
    if i < crcCount then
      if crcs[i].buffer = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function wholeFrame(b : Buffer) : boolean;
begin
  return forall t : Tile do memory[b][t] & signature[b][t] endforall;
end;

function anyShown() : boolean;
begin
  return exists x : Buffer do state[x] = SHOWN endexists;
end;

function shownBuffer() : Buffer;
begin
  for x : Buffer do
    if state[x] = SHOWN then
      return x;
    endif;
  endfor;
  error "no buffer is SHOWN";
end;

-- everything held for b now belongs to an older frame
procedure forgetFrame(b : Buffer);
begin
  for t : Tile do
    memory[b][t] := false;
    signature[b][t] := false;
  endfor;
  for i := 0 to WRITE_DEPTH-1 do
    if i < writeCount then
      if writes[i].buffer = b then
        writes[i].current := false;
      endif;
    endif;
  endfor;
  for i := 0 to CRC_DEPTH-1 do
    if i < crcCount then
      if crcs[i].buffer = b then
        crcs[i].current := false;
      endif;
    endif;
  endfor;
end;

procedure freeBuffer(b : Buffer; reset : boolean);
begin
  if state[b] = READY & !reset then
    error "READY frame discarded before it was shown";
  endif;
  state[b] := FREE;
  undefine bad[b];
  undefine lastCrcDone[b];
  undefine readyBlanks[b];
  forgetFrame(b);
end;

procedure acceptFrame(b : Buffer);
begin
  if state[b] = READY then
    error "READY frame overwritten before it was shown";
  endif;
  if state[b] = COMPLETE | state[b] = SHOWN then
    error "frame accepted into a COMPLETE or SHOWN buffer";
  endif;
  if state[b] = FREE then
    bad[b] := false;
  endif;
  state[b] := WRITING;
  lastCrcDone[b] := false;
  forgetFrame(b);
  acceptedLast := b;
  frame := WRITE_FRAME;
  frameBuffer := b;
  tileKept := true;
end;

procedure dropFrame();
begin
  frame := DROP_FRAME;
  undefine frameBuffer;
  tileKept := false;
end;

procedure startTile(start : boolean; index : Tile);
var
  target : Buffer;
begin
  inTile := true;
  tileIndex := index;

  if channel != RUNNING then
    frame := NO_FRAME;
    undefine frameBuffer;
    tileKept := false;
  elsif start then
    -- target buffer
    if anyShown() then
      target := 1 - shownBuffer();
    elsif ALTERNATE_WHEN_NONE_SHOWN then
      target := nextTarget;
      nextTarget := 1 - nextTarget;
    else
      target := 0;
    endif;

    cover "frame start while its target is COMPLETE" state[target] = COMPLETE;
    cover "frame start while its target is READY" state[target] = READY;
    cover "frame restarts a buffer with older writes in flight"
      state[target] = WRITING & inFlightTo(target);

    if state[target] = FREE | state[target] = WRITING
       | (RESTART_COMPLETE & state[target] = COMPLETE)
       | (OVERWRITE_READY & state[target] = READY) then
      acceptFrame(target);
    else
      dropFrame();
    endif;
  elsif frame = WRITE_FRAME then
    if state[frameBuffer] != WRITING then
      error "tile written into a buffer that is not WRITING";
    endif;
    tileKept := true;
  else
    tileKept := false;
  endif;
end;

procedure channelReset();
begin
  for b : Buffer do
    freeBuffer(b, true);
  endfor;
  frame := NO_FRAME;
  undefine frameBuffer;
  nextTarget := 0;
  blankPending := false;
  undefine scanTile;
  undefine acceptedLast;
  channel := STOPPED;
end;


startstate
begin
  for b : Buffer do
    state[b] := FREE;
    undefine bad[b];
    undefine lastCrcDone[b];
    undefine readyBlanks[b];
    for t : Tile do
      memory[b][t] := false;
      signature[b][t] := false;
    endfor;
  endfor;
  nextTarget := 0;
  blankPending := false;
  memoryFault := false;

  frame := NO_FRAME;
  undefine frameBuffer;
  inTile := false;
  undefine tileIndex;
  undefine tileKept;

  undefine writes;
  writeCount := 0;
  issuedCount := 0;
  undefine crcs;
  crcCount := 0;

  undefine scanTile;
  readActive := false;
  undefine readBuffer;
  undefine readTile;

  streamNext := 0;
  channel := WAITING_BLANK;
  undefine acceptedLast;
  newFrameShown := false;
end;


-- compositor stream
rule "stream starts a frame"
  !inTile
==>
begin
  startTile(true, 0);
  streamNext := 1 % TILES;
end;

rule "stream sends the next tile of its frame"
  !inTile & streamNext != 0
==>
begin
  startTile(false, streamNext);
  streamNext := (streamNext + 1) % TILES;
end;

rule "write-back takes the last beat of a tile"
  inTile & (!tileKept | (writeCount < WRITE_DEPTH & crcCount < CRC_DEPTH))
==>
begin
  if tileKept then
    if state[frameBuffer] != WRITING then
      error "tile written into a buffer that is not WRITING";
    endif;

    writes[writeCount].buffer := frameBuffer;
    writes[writeCount].tile := tileIndex;
    writes[writeCount].current := true;
    writeCount := writeCount + 1;

    crcs[crcCount].buffer := frameBuffer;
    crcs[crcCount].tile := tileIndex;
    crcs[crcCount].current := true;
    crcs[crcCount].last := tileIndex = TILES - 1;
    crcCount := crcCount + 1;

    -- frame end
    if tileIndex = TILES - 1 then
      state[frameBuffer] := COMPLETE;
      frame := NO_FRAME;
      undefine frameBuffer;
    endif;
  endif;
  inTile := false;
  undefine tileIndex;
  undefine tileKept;
end;


-- memory
rule "write-back issues a write burst"
  issuedCount < writeCount
==>
begin
  issuedCount := issuedCount + 1;
end;

ruleset response : Response do
  rule "memory returns a write response"
    issuedCount > 0
  ==>
  var
    b : Buffer;
  begin
    b := writes[0].buffer;
    if state[b] != WRITING & state[b] != COMPLETE then
      error "write response for a buffer that expects none";
    endif;

    memory[b][writes[0].tile] := response = OKAY & writes[0].current;
    if response = SLVERR then
      bad[b] := true;
      memoryFault := true;
      if FREE_ON_ERROR_RESPONSE then
        freeBuffer(b, false);
      endif;
    endif;

    for i := 0 to WRITE_DEPTH-2 do
      writes[i] := writes[i+1];
    endfor;
    undefine writes[WRITE_DEPTH-1];
    writeCount := writeCount - 1;
    issuedCount := issuedCount - 1;
  end;
endruleset;

rule "signature table completes a CRC store"
  crcCount > 0
==>
var
  b : Buffer;
begin
  b := crcs[0].buffer;
  if state[b] != WRITING & state[b] != COMPLETE then
    error "CRC store completion for a buffer that expects none";
  endif;

  signature[b][crcs[0].tile] := crcs[0].current;
  if crcs[0].last then
    if state[b] != COMPLETE then
      error "last CRC store of a buffer that is not COMPLETE";
    endif;
    lastCrcDone[b] := true;
  endif;

  for i := 0 to CRC_DEPTH-2 do
    crcs[i] := crcs[i+1];
  endfor;
  undefine crcs[CRC_DEPTH-1];
  crcCount := crcCount - 1;
end;


-- buffer manager
ruleset b : Buffer do
  rule "complete buffer settles"
    state[b] = COMPLETE & outstanding(b) = 0 & lastCrcDone[b]
  ==>
  begin
    cover "bad frame is freed" bad[b];
    if bad[b] then
      freeBuffer(b, false);
    else
      state[b] := READY;
      readyBlanks[b] := 0;
    endif;
  end;
endruleset;

rule "display starts vertical blanking"
  !blankPending & channel != STOPPED
==>
begin
  blankPending := true;
end;

rule "buffer manager takes at blanking"
  blankPending & (TAKE_IGNORES_READS | !readActive)
==>
var
  taken : Buffer;
  found : boolean;
  passed : boolean;
  shown : Buffer;
begin
  if channel = WAITING_BLANK then
    channel := RUNNING;
  endif;

  -- lowest-numbered READY buffer
  found := false;
  for x : Buffer do
    if !found & state[x] = READY then
      taken := x;
      found := true;
    endif;
  endfor;

  -- progress count of every READY buffer left waiting
  for x : Buffer do
    if state[x] = READY then
      passed := true;
      if found then
        passed := x != taken;
      endif;
      if passed then
        if readyBlanks[x] = 1 then
          error "READY buffer passed over at two blankings";
        endif;
        readyBlanks[x] := 1;
      endif;
    endif;
  endfor;

  cover "take replaces the shown buffer" found & anyShown();
  cover "take repeats the shown buffer" !found & anyShown();

  if found then
    if anyShown() then
      shown := shownBuffer();
      if acceptedLast != taken then
        error "older frame shown after a newer one";
      endif;
      freeBuffer(shown, false);
    endif;

    if !wholeFrame(taken) then
      error "shown buffer does not hold one whole frame with its CRCs";
    endif;
    state[taken] := SHOWN;
    undefine readyBlanks[taken];
    newFrameShown := !newFrameShown;
  endif;

  if anyShown() then
    scanTile := 0;
  endif;
  blankPending := false;
end;


-- re-fetch
rule "re-fetch reads a tile of the shown buffer"
  !readActive & !blankPending & anyShown() & scanTile < TILES
==>
begin
  readActive := true;
  readBuffer := shownBuffer();
  readTile := scanTile;
end;

rule "memory returns read data"
  readActive
==>
begin
  if state[readBuffer] != SHOWN then
    error "read response for a buffer that is not SHOWN";
  endif;
  if isundefined(scanTile) then
    error "read response while nothing is scanned";
  endif;
  if readTile != scanTile then
    error "read response out of raster order";
  endif;
  if !memory[readBuffer][readTile] then
    error "read data is not the shown frame";
  endif;
  if !signature[readBuffer][readTile] then
    error "reference CRC is not the shown frame's";
  endif;
  scanTile := scanTile + 1;
  readActive := false;
  undefine readBuffer;
  undefine readTile;
end;


-- channel disable or pixel reset alone, then enable
rule "channel is disabled or its pixel reset asserted"
  channel = RUNNING | channel = WAITING_BLANK
==>
begin
  channel := DRAINING;
end;

rule "drained channel resets"
  channel = DRAINING & !inTile & writeCount = 0
  & (DRAIN_IGNORES_CRC | crcCount = 0)
  & (DRAIN_IGNORES_READS | !readActive)
==>
begin
  cover "channel resets after a tile that was written" frame = WRITE_FRAME;
  channelReset();
end;

rule "channel is enabled or its pixel reset released"
  channel = STOPPED
==>
begin
  channel := WAITING_BLANK;
end;


invariant "at most one buffer is SHOWN"
  !(state[0] = SHOWN & state[1] = SHOWN);

invariant "a READY or SHOWN buffer holds one whole frame with its CRCs"
  forall b : Buffer do
    (state[b] = READY | state[b] = SHOWN) -> wholeFrame(b)
  endforall;

invariant "nothing is in flight to a FREE, READY or SHOWN buffer"
  forall b : Buffer do
    (state[b] = FREE | state[b] = READY | state[b] = SHOWN) -> !inFlightTo(b)
  endforall;

invariant "the write-back writes only a WRITING buffer"
  frame = WRITE_FRAME -> state[frameBuffer] = WRITING;

invariant "the re-fetch reads only the SHOWN buffer"
  readActive -> state[readBuffer] = SHOWN;

-- Two facts that the RTL may use (one counter set a channel), claimed only for
-- the settled target rule.
invariant "at most one buffer is WRITING, COMPLETE or READY"
  ALTERNATE_WHEN_NONE_SHOWN
  | !(state[0] != FREE & state[0] != SHOWN & state[1] != FREE & state[1] != SHOWN);

invariant "everything in flight belongs to one buffer"
  ALTERNATE_WHEN_NONE_SHOWN
  | forall b : Buffer do
      state[b] = FREE | state[b] = SHOWN | !inFlightTo(1 - b)
    endforall;

invariant "a bad frame has raised the memory fault"
  forall b : Buffer do
    state[b] != FREE -> (bad[b] -> memoryFault)
  endforall;

cover "blanking waits for a read in flight"
  blankPending & readActive;

cover "drain waits for write responses"
  channel = DRAINING & writeCount > 0;

cover "drain waits for a CRC store"
  channel = DRAINING & crcCount > 0 & writeCount = 0;

cover "drain waits for a read"
  channel = DRAINING & readActive & writeCount = 0 & crcCount = 0;

cover "write-back is stalled by a full response count"
  writeCount = WRITE_DEPTH & inTile;

liveness "a drain can finish"
  channel != DRAINING;

liveness "a blanking can be taken"
  !blankPending;

liveness "a COMPLETE buffer can settle"
  forall b : Buffer do state[b] != COMPLETE endforall;

-- newFrameShown flips at every take of a new frame
liveness "a new frame can be shown (flip to true)"
  newFrameShown;

liveness "a new frame can be shown (flip to false)"
  !newFrameShown;
