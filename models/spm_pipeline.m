-- ==========================================================================
-- spm_pipeline.m
-- Naknek-SPM cycle model of line state, buffers and fill
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

-- Line 0 is the one that tags, FLUSH and VALIDATE work on. Line 1 shares its
-- banks at another row and stays valid, so its stores load the buffers.
const
  LINES        : 2;
  BEATS        : 2;
  BYTES        : 2;
  INTAKE_DEPTH : 2;
  AGE          : 2;
  OPEN_BOUND   : 3;
  FLUSH_BOUND  : 3;
  READ_BOUND   : 4;

  TARGET       : 0;
  FILL_VALUE   : 3;

type
  Line        : 0..LINES-1;
  Bank        : 0..BEATS-1;
  Byte        : 0..BYTES-1;
  Port        : 0..1;
  Value       : 0..3;
  Word        : array [Byte] of Value;
  Mask        : array [Byte] of boolean;
  IntakeIndex : 0..INTAKE_DEPTH-1;
  IntakeCount : 0..INTAKE_DEPTH;
  Outstanding : 0..BEATS;
  Wait        : 0..7;

  TagState    : enum { FREE, OPEN, CANCELLING, FENCED };
  HostState   : enum { HOST_IDLE, OPEN_WAIT, CANCEL_WAIT,
                       FLUSH_WAIT, FLUSH_READ };
  ReqKind     : enum { LOAD, STORE };
  Grant       : enum { NONE, WB_WRITE, WB_FORCED, WB_IDLE, FILL,
                       CORE0, CORE1, FLUSH };

  Command     : enum { CMD_NONE, CMD_OPEN, CMD_CANCEL, CMD_RELEASE,
                       CMD_FLUSH, CMD_VALIDATE };

  LineState : record
    valid   : boolean;
    pending : boolean;
    arrived : array [Bank] of boolean;
  end;

  -- the bank is the beat, so an entry is named by its line
  WriteBuffer : record
    full  : boolean;
    line  : Line;
    mask  : Mask;
    data  : Word;
    write : boolean;
  end;

  Request : record
    full   : boolean;
    kind   : ReqKind;
    line   : Line;
    bank   : Bank;
    mask   : Mask;
    parked : boolean;
  end;

  FillBeat : record
    beat : Bank;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  lines        : array [Line] of LineState;
  sram         : array [Line] of array [Bank] of Word;
  expected     : array [Line] of array [Bank] of Word;
  buffer       : array [Bank] of WriteBuffer;
  round_robin  : array [Bank] of Port;

  requests     : array [Port] of Request;
  returning    : array [Port] of boolean;
  store_value  : Value;

  tag_state    : TagState;
  outstanding  : Outstanding;
  intake       : array [IntakeIndex] of FillBeat;
  intake_count : IntakeCount;

  host         : HostState;
  host_wait    : Wait;
  flush_beat   : Bank;
  read_wait    : Wait;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------

function holds(k: Bank; l: Line): boolean;
begin
  return buffer[k].full & buffer[k].line = l;
end;

function visible(l: Line; k: Bank): Word;
var w: Word;
begin
  w := sram[l][k];
  if holds(k, l) then
    for y: Byte do
      if buffer[k].mask[y] then
        w[y] := buffer[k].data[y];
      endif;
    endfor;
  endif;
  return w;
end;

function mask_full(m: Mask): boolean;
begin
  return forall y: Byte do m[y] end;
end;

function intake_holds_bank(k: Bank): boolean;
begin
  return exists i: IntakeIndex do i < intake_count & intake[i].beat = k end;
end;

function forced(k: Bank): boolean;
begin
  return (host = OPEN_WAIT | host = FLUSH_WAIT) & holds(k, TARGET);
end;

function all_arrived(): boolean;
begin
  return forall b: Bank do lines[TARGET].arrived[b] end;
end;

-- a store needs the SRAM only to make room in the buffer
function needs_sram(p: Port): boolean;
begin
  if requests[p].kind = LOAD then
    return true;
  endif;
  return buffer[requests[p].bank].full &
         buffer[requests[p].bank].line != requests[p].line;
end;

-- the line state a request would act on this cycle
function ready_to_decide(p: Port): boolean;
begin
  return requests[p].full &
         (!requests[p].parked | !lines[requests[p].line].pending);
end;

-- Stores to the target line alternate two values so that a lost or stale
-- store shows. The other line only loads the buffers, and its data stays zero.
function store_data(l: Line): Value;
begin
  return (l = TARGET) ? store_value : 0;
end;

procedure next_store(l: Line);
begin
  if l = TARGET then
    store_value := 3 - store_value;
  endif;
end;

procedure start_return(p: Port);
begin
  assert !returning[p] "two responses of one port in one cycle";
  returning[p] := true;
  requests[p].full := false;
  requests[p].parked := false;
  undefine requests[p].kind;
  undefine requests[p].line;
  undefine requests[p].bank;
  undefine requests[p].mask;
end;

procedure remove_intake(i: IntakeIndex);
begin
  for j: IntakeIndex do
    if j >= i & j + 1 < intake_count then
      intake[j] := intake[j + 1];
    endif;
  endfor;
  undefine intake[intake_count - 1];
  intake_count := intake_count - 1;
end;

procedure empty_buffer(k: Bank);
begin
  buffer[k].full := false;
  buffer[k].write := false;
  undefine buffer[k].line;
  undefine buffer[k].mask;
  undefine buffer[k].data;
end;

-- --------------------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------------------

-- Both lines start valid, as after a VALIDATE, and the tag starts released.
startstate "validated"
begin
  for l: Line do
    lines[l].valid := true;
    lines[l].pending := false;
    for b: Bank do
      lines[l].arrived[b] := false;
      for y: Byte do
        sram[l][b][y] := 0;
        expected[l][b][y] := 0;
      endfor;
    endfor;
  endfor;

  for k: Bank do
    empty_buffer(k);
    round_robin[k] := 0;
  endfor;

  for p: Port do
    requests[p].full := false;
    requests[p].parked := false;
    undefine requests[p].kind;
    undefine requests[p].line;
    undefine requests[p].bank;
    undefine requests[p].mask;
    returning[p] := false;
  endfor;
  store_value := 1;

  tag_state := FREE;
  undefine outstanding;
  undefine intake;
  intake_count := 0;

  host := HOST_IDLE;
  undefine host_wait;
  undefine flush_beat;
  undefine read_wait;
end;

-- --------------------------------------------------------------------------
-- One clock cycle
-- --------------------------------------------------------------------------

-- Port 0 loads and stores, port 1 only loads. Every choice is read from the
-- state at the start of the cycle and every update lands at its end.
ruleset choice0: 0..10; choice1: 0..2; fill: 0..2; command: Command do
rule "cycle"
  (choice0 > 0 -> !requests[0].full) &
  (choice1 > 0 -> !requests[1].full) &
  (fill > 0 -> tag_state != FREE & intake_count < INTAKE_DEPTH) &
  (command = CMD_OPEN -> host = HOST_IDLE & tag_state = FREE) &
  (command = CMD_CANCEL -> host = HOST_IDLE & tag_state = OPEN) &
  (command = CMD_RELEASE -> host = HOST_IDLE & tag_state = FENCED) &
  (command = CMD_FLUSH -> host = HOST_IDLE & tag_state != OPEN &
                          tag_state != CANCELLING) &
  (command = CMD_VALIDATE -> host = HOST_IDLE & tag_state != OPEN &
                             tag_state != CANCELLING)
==>
var
  grant       : array [Bank] of Grant;
  next_lines  : array [Line] of LineState;
  next_state  : TagState;
  next_out    : Outstanding;
  written     : boolean;
  candidate   : array [Port] of boolean;
  first       : Port;
  k           : Bank;
  l           : Line;
  w           : Word;
  i           : 0..INTAKE_DEPTH;
  beat        : Bank;
  code        : 0..11;
begin
  -- Response register, taken at once
  for p: Port do
    returning[p] := false;
  endfor;

  next_lines := lines;
  next_state := tag_state;
  if isundefined(outstanding) then
    undefine next_out;
  else
    next_out := outstanding;
  endif;
  written := false;

  -- Bank arbitration
  for b: Bank do
    grant[b] := NONE;
    for p: Port do
      candidate[p] := ready_to_decide(p) & requests[p].bank = b &
                      (lines[requests[p].line].valid & needs_sram(p));
    endfor;

    if buffer[b].write then
      grant[b] := WB_WRITE;
    elsif forced(b) then
      grant[b] := WB_FORCED;
    elsif host = FLUSH_READ & flush_beat = b & read_wait >= AGE then
      grant[b] := FLUSH;
    elsif intake_holds_bank(b) then
      grant[b] := FILL;
    elsif candidate[0] | candidate[1] then
      first := round_robin[b];
      if candidate[first] then
        grant[b] := (first = 0) ? CORE0 : CORE1;
      else
        grant[b] := (first = 0) ? CORE1 : CORE0;
      endif;
      round_robin[b] := (grant[b] = CORE0) ? 1 : 0;
    elsif host = FLUSH_READ & flush_beat = b then
      grant[b] := FLUSH;
    elsif buffer[b].full then
      grant[b] := WB_IDLE;
    endif;
  endfor;

  -- Core decisions, on the line state at the start of the cycle
  for p: Port do
    if ready_to_decide(p) then
      k := requests[p].bank;
      l := requests[p].line;
      if lines[l].valid then
        assert !lines[l].pending "line valid and pending";
        if requests[p].kind = LOAD then
          if grant[k] = ((p = 0) ? CORE0 : CORE1) then
            assert visible(l, k) = expected[l][k]
              "load does not return the last store or fill";
            start_return(p);
          endif;
        elsif !buffer[k].full | (buffer[k].line = l & !buffer[k].write) then
          -- merge into the entry, no SRAM access
          if !buffer[k].full then
            buffer[k].full := true;
            buffer[k].line := l;
            for y: Byte do
              buffer[k].mask[y] := false;
              buffer[k].data[y] := 0;
            endfor;
          endif;
          for y: Byte do
            if requests[p].mask[y] then
              buffer[k].mask[y] := true;
              buffer[k].data[y] := store_data(l);
              expected[l][k][y] := store_data(l);
            endif;
          endfor;
          next_store(l);
          start_return(p);
        elsif buffer[k].write & buffer[k].line != l then
          -- the entry is written this cycle and the store takes its place
          for y: Byte do
            if buffer[k].mask[y] then
              sram[buffer[k].line][k][y] := buffer[k].data[y];
            endif;
          endfor;
          buffer[k].write := false;
          buffer[k].line := l;
          for y: Byte do
            buffer[k].mask[y] := requests[p].mask[y];
            buffer[k].data[y] := requests[p].mask[y] ? store_data(l) : 0;
            if requests[p].mask[y] then
              expected[l][k][y] := store_data(l);
            endif;
          endfor;
          next_store(l);
          grant[k] := NONE;
          start_return(p);
        elsif grant[k] = ((p = 0) ? CORE0 : CORE1) then
          if mask_full(buffer[k].mask) then
            sram[buffer[k].line][k] := buffer[k].data;
            buffer[k].line := l;
            for y: Byte do
              buffer[k].mask[y] := requests[p].mask[y];
              buffer[k].data[y] := requests[p].mask[y] ? store_data(l) : 0;
              if requests[p].mask[y] then
                expected[l][k][y] := store_data(l);
              endif;
            endfor;
            next_store(l);
            start_return(p);
          else
            -- read of the old word; its write wins the next cycle
            buffer[k].write := true;
          endif;
        endif;
      elsif lines[l].pending then
        requests[p].parked := true;
      else
        assert !((tag_state = OPEN | tag_state = CANCELLING) & l = TARGET)
          "access fails on a line of an open tag";
        start_return(p);
      endif;
    endif;
  endfor;

  -- Buffer write-backs
  for b: Bank do
    switch grant[b]
    case WB_WRITE:
      w := sram[buffer[b].line][b];
      for y: Byte do
        if buffer[b].mask[y] then
          w[y] := buffer[b].data[y];
        endif;
      endfor;
      sram[buffer[b].line][b] := w;
      empty_buffer(b);
    case WB_FORCED, WB_IDLE:
      if mask_full(buffer[b].mask) then
        sram[buffer[b].line][b] := buffer[b].data;
        empty_buffer(b);
      else
        buffer[b].write := true;
      endif;
    else
    endswitch;
  endfor;

  -- Fill writes, oldest beat of each granted bank
  for b: Bank do
    if grant[b] = FILL then
      i := 0;
      while intake[i].beat != b do
        i := i + 1;
      endwhile;
      assert lines[TARGET].pending "fill writes a line that is not pending";
      assert tag_state = OPEN | tag_state = CANCELLING
        "fill writes for a closed tag";
      assert !holds(b, TARGET) "fill meets a store in the write buffer";
      for y: Byte do
        sram[TARGET][b][y] := FILL_VALUE;
        expected[TARGET][b][y] := FILL_VALUE;
      endfor;
      remove_intake(i);
      written := true;
    endif;
  endfor;

  -- Line valid and tag closed at the write of the last beat
  if written & all_arrived() & intake_count = 0 then
    next_lines[TARGET].valid := true;
    next_lines[TARGET].pending := false;
    if tag_state = OPEN & outstanding = 0 then
      next_state := FREE;
      undefine next_out;
    endif;
  endif;

  -- Fill intake: accept check and update at the handshake
  if fill > 0 then
    beat := fill - 1;
    if tag_state = OPEN & !lines[TARGET].arrived[beat] then
      next_lines[TARGET].arrived[beat] := true;
      assert outstanding > 0 "beat accepted with none outstanding";
      next_out := outstanding - 1;
      intake[intake_count].beat := beat;
      intake_count := intake_count + 1;
    endif;
  endif;

  -- FLUSH read
  if host = FLUSH_READ then
    if grant[flush_beat] = FLUSH then
      assert sram[TARGET][flush_beat] = expected[TARGET][flush_beat]
        "written-back data misses a store decided before the clear";
      if flush_beat = BEATS - 1 then
        host := HOST_IDLE;
        undefine flush_beat;
        undefine read_wait;
      else
        flush_beat := flush_beat + 1;
        read_wait := 0;
      endif;
    else
      assert read_wait < READ_BOUND "FLUSH read starved";
      read_wait := read_wait + 1;
    endif;
  endif;

  -- Waits on the buffers, from the cycle after the clear
  switch host
  case OPEN_WAIT:
    if !holds(0, TARGET) & !holds(1, TARGET) then
      next_state := OPEN;
      next_out := BEATS;
      host := HOST_IDLE;
      undefine host_wait;
    else
      assert host_wait < OPEN_BOUND "OPEN waits on a buffer too long";
      host_wait := host_wait + 1;
    endif;
  case FLUSH_WAIT:
    if !holds(0, TARGET) & !holds(1, TARGET) then
      host := FLUSH_READ;
      undefine host_wait;
      flush_beat := 0;
      read_wait := 0;
    else
      assert host_wait < FLUSH_BOUND "FLUSH waits on a buffer too long";
      host_wait := host_wait + 1;
    endif;
  case CANCEL_WAIT:
    if intake_count = 0 then
      if !next_lines[TARGET].valid then
        next_lines[TARGET].pending := false;
        for b: Bank do
          next_lines[TARGET].arrived[b] := false;
        endfor;
      endif;
      next_state := FENCED;
      undefine next_out;
      host := HOST_IDLE;
    endif;
  else
  endswitch;

  -- Host commands
  switch command
  case CMD_OPEN:
    next_lines[TARGET].valid := false;
    next_lines[TARGET].pending := true;
    for b: Bank do
      next_lines[TARGET].arrived[b] := false;
    endfor;
    host := OPEN_WAIT;
    host_wait := 0;
  case CMD_CANCEL:
    next_state := CANCELLING;
    host := CANCEL_WAIT;
  case CMD_RELEASE:
    next_state := FREE;
  case CMD_FLUSH:
    next_lines[TARGET].valid := false;
    host := FLUSH_WAIT;
    host_wait := 0;
  case CMD_VALIDATE:
    next_lines[TARGET].valid := true;
  else
  endswitch;

  lines := next_lines;
  tag_state := next_state;
  if isundefined(next_out) then
    undefine outstanding;
  else
    outstanding := next_out;
  endif;

  -- Request handshakes
  -- choice0: 1 to 4 load any word; 5 to 10 store one byte lane of the
  -- target word in bank 0 or of either word of the other line
  if choice0 > 0 then
    code := choice0 - 1;
    requests[0].full := true;
    if code < 4 then
      requests[0].kind := LOAD;
      requests[0].line := code / 2;
      requests[0].bank := code % 2;
    else
      requests[0].kind := STORE;
      requests[0].line := (code >= 6) ? 1 : TARGET;
      requests[0].bank := (code >= 8) ? 1 : 0;
      for y: Byte do
        requests[0].mask[y] := y = code % 2;
      endfor;
    endif;
  endif;
  if choice1 > 0 then
    requests[1].full := true;
    requests[1].kind := LOAD;
    requests[1].line := choice1 - 1;
    requests[1].bank := 0;
  endif;
end;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "line never valid and pending"
  forall l: Line do !(lines[l].valid & lines[l].pending) end;

invariant "bystander line stays valid"
  lines[1].valid;

invariant "pending only for a tag or an OPEN under way"
  lines[TARGET].pending ->
    (tag_state = OPEN | tag_state = CANCELLING | host = OPEN_WAIT);

invariant "store never meets a fill"
  (tag_state = OPEN | tag_state = CANCELLING) -> !holds(0, TARGET) & !holds(1, TARGET);

invariant "outstanding count matches arrival bits"
  tag_state = OPEN ->
    outstanding = (lines[TARGET].arrived[0] ? 0 : 1) +
                  (lines[TARGET].arrived[1] ? 0 : 1);

invariant "open tag keeps work"
  tag_state = OPEN -> (outstanding > 0 | intake_count > 0);

liveness "every parked access ends"
  !requests[0].parked & !requests[1].parked;

liveness "fill intake drains"
  intake_count = 0;
