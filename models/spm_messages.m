-- ==========================================================================
-- spm_messages.m
-- Naknek-SPM tag, fill, park and region message model
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  LINES        : 2;
  TAGS         : 2;
  BEATS        : 2;
  PORTS        : 2;
  REQ_DEPTH    : 1;
  WIRE_DEPTH   : 2;
  INTAKE_DEPTH : 1;

  RESET_VALUE  : 0;
  STORE_VALUE  : 1;
  FILL_VALUE   : 3;

type
  Line      : 0..LINES-1;
  Tag       : scalarset(TAGS);
  Beat      : 0..BEATS-1;
  Port      : scalarset(PORTS);
  Value     : 0..3;
  Count     : 0..LINES*BEATS;
  ReqIndex  : 0..REQ_DEPTH-1;
  ReqCount  : 0..REQ_DEPTH;
  WireIndex : 0..WIRE_DEPTH-1;
  WireCount : 0..WIRE_DEPTH;
  IntakeIndex : 0..INTAKE_DEPTH-1;
  IntakeCount : 0..INTAKE_DEPTH;

  TagState  : enum { FREE, OPEN, CANCELLING, FENCED };
  HostState : enum { HOST_IDLE, HOST_OPENING, HOST_CANCELLING };
  RegionOp  : enum { REGION_IDLE, FLUSH_CLEAR, FLUSH_WAIT, VALIDATING };
  ReqKind   : enum { LOAD, STORE };

  -- beat on its way from the gather engine; stale marks a beat of an
  -- earlier transfer on the same tag
  FillBeat : record
    tag   : Tag;
    line  : Line;
    beat  : Beat;
    stale : boolean;
  end;

  LineState : record
    valid       : boolean;
    pending     : boolean;
    arrived     : array [Beat] of boolean;
    owner       : Tag;
  end;

  TagEntry : record
    state       : TagState;
    first       : Line;
    last        : Line;
    outstanding : Count;
  end;

  Request : record
    kind : ReqKind;
    line : Line;
  end;

  CorePort : record
    req       : array [ReqIndex] of Request;
    req_count : ReqCount;
    parked    : boolean;
  end;

  WriteBuffer : record
    full : boolean;
    data : Value;
  end;

  GatherJob : record
    active : boolean;
    todo   : array [Line] of array [Beat] of boolean;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  lines     : array [Line] of LineState;
  tags      : array [Tag] of TagEntry;
  sram      : array [Line] of Value;
  buffer    : array [Line] of WriteBuffer;
  expected  : array [Line] of Value;
  ports     : array [Port] of CorePort;

  intake       : array [IntakeIndex] of FillBeat;
  intake_count : IntakeCount;
  wire         : array [WireIndex] of FillBeat;
  wire_count   : WireCount;
  jobs         : array [Tag] of GatherJob;

  host       : HostState;
  host_tag   : Tag;
  host_first : Line;
  host_last  : Line;

  region       : RegionOp;
  region_line  : Line;
  region_last  : Line;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------

function in_span(l: Line; first: Line; last: Line): boolean;
begin
  return first <= l & l <= last;
end;

function tag_busy(t: Tag): boolean;
begin
  return tags[t].state = OPEN | tags[t].state = CANCELLING;
end;

function tag_covers(t: Tag; l: Line): boolean;
begin
  return tag_busy(t) & in_span(l, tags[t].first, tags[t].last);
end;

function spans_overlap(a0: Line; a1: Line; b0: Line; b1: Line): boolean;
begin
  return a0 <= b1 & b0 <= a1;
end;

function region_running(): boolean;
begin
  return region != REGION_IDLE;
end;

function intake_holds_line(l: Line): boolean;
begin
  for i: IntakeIndex do
    if i < intake_count & intake[i].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

function intake_holds_tag(t: Tag): boolean;
begin
  for i: IntakeIndex do
    if i < intake_count & intake[i].tag = t then
      return true;
    endif;
  endfor;
  return false;
end;

function wire_holds_tag(t: Tag): boolean;
begin
  for i: WireIndex do
    if i < wire_count & wire[i].tag = t then
      return true;
    endif;
  endfor;
  return false;
end;

function all_arrived(l: Line): boolean;
begin
  for b: Beat do
    if !lines[l].arrived[b] then
      return false;
    endif;
  endfor;
  return true;
end;

function buffers_hold_span(first: Line; last: Line): boolean;
begin
  for l: Line do
    if in_span(l, first, last) & buffer[l].full then
      return true;
    endif;
  endfor;
  return false;
end;

function missing_beats(t: Tag): Count;
var n: Count;
begin
  n := 0;
  for l: Line do
    for b: Beat do
      if in_span(l, tags[t].first, tags[t].last) & !lines[l].arrived[b] then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function read_word(l: Line): Value;
begin
  if buffer[l].full then
    return buffer[l].data;
  endif;
  return sram[l];
end;

procedure clear_line(l: Line);
begin
  lines[l].valid := false;
  lines[l].pending := false;
  for b: Beat do
    lines[l].arrived[b] := false;
  endfor;
  undefine lines[l].owner;
end;

procedure pop_request(p: Port);
begin
  for i: ReqIndex do
    if i + 1 < ports[p].req_count then
      ports[p].req[i] := ports[p].req[i + 1];
    endif;
  endfor;
  undefine ports[p].req[ports[p].req_count - 1];
  ports[p].req_count := ports[p].req_count - 1;
end;

-- The core takes the response at once. Response back-pressure is in the
-- pipeline model.
procedure respond(p: Port; failed: boolean; data: Value);
begin
  assert !failed | data = 0 "error response with data";
  ports[p].parked := false;
  pop_request(p);
end;

procedure add_wire(f: FillBeat);
begin
  wire[wire_count] := f;
  wire_count := wire_count + 1;
end;

procedure add_intake(f: FillBeat);
begin
  intake[intake_count] := f;
  intake_count := intake_count + 1;
end;

procedure remove_wire(i: WireIndex);
begin
  for j: WireIndex do
    if j >= i & j + 1 < wire_count then
      wire[j] := wire[j + 1];
    endif;
  endfor;
  undefine wire[wire_count - 1];
  wire_count := wire_count - 1;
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

procedure stop_job(t: Tag);
begin
  jobs[t].active := false;
  for l: Line do
    for b: Beat do
      jobs[t].todo[l][b] := false;
    endfor;
  endfor;
end;

procedure core_reset();
begin
  for l: Line do
    clear_line(l);
    buffer[l].full := false;
    undefine buffer[l].data;
    expected[l] := sram[l];
  endfor;

  for t: Tag do
    tags[t].state := FENCED;
    undefine tags[t].first;
    undefine tags[t].last;
    undefine tags[t].outstanding;
    stop_job(t);
  endfor;

  for p: Port do
    undefine ports[p].req;
    ports[p].req_count := 0;
    ports[p].parked := false;
  endfor;

  undefine intake;
  intake_count := 0;

  host := HOST_IDLE;
  undefine host_tag;
  undefine host_first;
  undefine host_last;

  region := REGION_IDLE;
  undefine region_line;
  undefine region_last;
end;

-- --------------------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------------------

startstate "rst_n"
begin
  for l: Line do
    sram[l] := RESET_VALUE;
  endfor;
  undefine wire;
  wire_count := 0;
  core_reset();
end;

rule "core reset"
  true
==>
begin
  core_reset();
end;

-- --------------------------------------------------------------------------
-- Core ports
-- --------------------------------------------------------------------------

procedure decide(p: Port);
var l: Line;
    v: Value;
begin
  l := ports[p].req[0].line;
  if lines[l].valid then
    assert !lines[l].pending "line valid and pending";
    if ports[p].req[0].kind = STORE then
      buffer[l].full := true;
      buffer[l].data := STORE_VALUE;
      expected[l] := STORE_VALUE;
      respond(p, false, 0);
    else
      v := read_word(l);
      assert v = expected[l] "load does not return the last store or fill";
      respond(p, false, v);
    endif;
  elsif lines[l].pending then
    ports[p].parked := true;
  else
    respond(p, true, 0);
  endif;
end;

-- A request decides in the step that takes it, since nothing else sees it
-- before. A parked access decides again once its line stops being pending.
ruleset p: Port; k: ReqKind; l: Line do
  rule "core request"
    ports[p].req_count = 0
  ==>
  begin
    ports[p].req[0].kind := k;
    ports[p].req[0].line := l;
    ports[p].req_count := 1;
    decide(p);
  end;
end;

ruleset p: Port do
  rule "core replay"
    ports[p].parked & !lines[ports[p].req[0].line].pending
  ==>
  begin
    decide(p);
  end;
end;

-- --------------------------------------------------------------------------
-- Write buffers
-- --------------------------------------------------------------------------

ruleset l: Line do
  rule "buffer write-back"
    buffer[l].full
  ==>
  begin
    sram[l] := buffer[l].data;
    buffer[l].full := false;
    undefine buffer[l].data;
  end;
end;

-- --------------------------------------------------------------------------
-- Gather engine
-- --------------------------------------------------------------------------

ruleset t: Tag; l: Line; b: Beat do
  rule "gather sends beat"
    jobs[t].active & jobs[t].todo[l][b] & wire_count < WIRE_DEPTH
  ==>
  var f: FillBeat;
  begin
    f.tag := t;
    f.line := l;
    f.beat := b;
    f.stale := false;
    add_wire(f);
    jobs[t].todo[l][b] := false;
  end;
end;

-- The gather engine is allowed to send a beat twice; the copy can lag
-- behind the end of its transfer.
ruleset i: WireIndex do
  rule "gather repeats beat"
    i < wire_count & wire_count < WIRE_DEPTH
  ==>
  begin
    add_wire(wire[i]);
  end;
end;

-- --------------------------------------------------------------------------
-- Fill intake
-- --------------------------------------------------------------------------

ruleset i: WireIndex do
  rule "fill handshake"
    i < wire_count & intake_count < INTAKE_DEPTH
  ==>
  var f: FillBeat;
  begin
    f := wire[i];
    remove_wire(i);
    if tags[f.tag].state = OPEN &
       in_span(f.line, tags[f.tag].first, tags[f.tag].last) &
       !lines[f.line].arrived[f.beat] then
      assert tags[f.tag].outstanding > 0 "beat accepted with none outstanding";
      lines[f.line].arrived[f.beat] := true;
      tags[f.tag].outstanding := tags[f.tag].outstanding - 1;
      add_intake(f);
    endif;
  end;
end;

ruleset i: IntakeIndex do
  rule "fill write"
    i < intake_count
  ==>
  var f: FillBeat;
  begin
    f := intake[i];
    remove_intake(i);

    assert lines[f.line].pending "fill writes a line that is not pending";
    assert lines[f.line].owner = f.tag & !f.stale
      "beat of one transfer written into a line of another";
    assert !buffer[f.line].full "fill meets a store in the write buffer";

    if f.beat = 0 then
      sram[f.line] := FILL_VALUE;
      expected[f.line] := FILL_VALUE;
    endif;

    if all_arrived(f.line) & !intake_holds_line(f.line) then
      lines[f.line].valid := true;
      lines[f.line].pending := false;
      undefine lines[f.line].owner;
    endif;

    if tags[f.tag].state = OPEN & tags[f.tag].outstanding = 0 &
       !intake_holds_tag(f.tag) then
      tags[f.tag].state := FREE;
      undefine tags[f.tag].first;
      undefine tags[f.tag].last;
      undefine tags[f.tag].outstanding;
      stop_job(f.tag);
    endif;
  end;
end;

-- --------------------------------------------------------------------------
-- Tag commands
-- --------------------------------------------------------------------------

-- OPEN step 1 clears the lines. The host reopens a tag only after the gather
-- engine has reported its previous transfer ended, repeats included.
ruleset t: Tag; first: Line; last: Line do
  rule "host OPEN"
    host = HOST_IDLE & first <= last & tags[t].state = FREE &
    !wire_holds_tag(t) &
    !(exists u: Tag do
        tag_busy(u) & spans_overlap(first, last, tags[u].first, tags[u].last)
      end) &
    !(region_running() & spans_overlap(first, last, region_line, region_last))
  ==>
  begin
    for i: WireIndex do
      if i < wire_count & wire[i].tag = t then
        wire[i].stale := true;
      endif;
    endfor;
    for l: Line do
      if in_span(l, first, last) then
        lines[l].valid := false;
        lines[l].pending := true;
        for b: Beat do
          lines[l].arrived[b] := false;
        endfor;
        lines[l].owner := t;
      endif;
    endfor;
    host := HOST_OPENING;
    host_tag := t;
    host_first := first;
    host_last := last;
  end;
end;

rule "OPEN completes"
  host = HOST_OPENING & !buffers_hold_span(host_first, host_last)
==>
begin
  tags[host_tag].state := OPEN;
  tags[host_tag].first := host_first;
  tags[host_tag].last := host_last;
  tags[host_tag].outstanding := (host_last - host_first + 1) * BEATS;
  jobs[host_tag].active := true;
  for l: Line do
    for b: Beat do
      jobs[host_tag].todo[l][b] := in_span(l, host_first, host_last);
    endfor;
  endfor;
  host := HOST_IDLE;
  undefine host_tag;
  undefine host_first;
  undefine host_last;
end;

ruleset t: Tag do
  rule "host CANCEL"
    host = HOST_IDLE & tags[t].state = OPEN
  ==>
  begin
    tags[t].state := CANCELLING;
    stop_job(t);
    host := HOST_CANCELLING;
    host_tag := t;
  end;

  rule "host RELEASE"
    host = HOST_IDLE & tags[t].state = FENCED & !wire_holds_tag(t)
  ==>
  begin
    tags[t].state := FREE;
  end;
end;

rule "CANCEL completes"
  host = HOST_CANCELLING & !intake_holds_tag(host_tag)
==>
begin
  for l: Line do
    if in_span(l, tags[host_tag].first, tags[host_tag].last) &
       !lines[l].valid then
      clear_line(l);
    endif;
  endfor;
  tags[host_tag].state := FENCED;
  undefine tags[host_tag].first;
  undefine tags[host_tag].last;
  undefine tags[host_tag].outstanding;
  host := HOST_IDLE;
  undefine host_tag;
end;

-- --------------------------------------------------------------------------
-- Region commands
-- --------------------------------------------------------------------------

ruleset first: Line; last: Line do
  rule "host FLUSH"
    host = HOST_IDLE & !region_running() & first <= last &
    !(exists u: Tag do
        tag_busy(u) & spans_overlap(first, last, tags[u].first, tags[u].last)
      end)
  ==>
  begin
    region := FLUSH_CLEAR;
    region_line := first;
    region_last := last;
  end;

  rule "host VALIDATE"
    host = HOST_IDLE & !region_running() & first <= last &
    !(exists u: Tag do
        tag_busy(u) & spans_overlap(first, last, tags[u].first, tags[u].last)
      end)
  ==>
  begin
    region := VALIDATING;
    region_line := first;
    region_last := last;
  end;
end;

procedure region_next();
begin
  if region_line = region_last then
    region := REGION_IDLE;
    undefine region_line;
    undefine region_last;
  else
    region_line := region_line + 1;
    if region = FLUSH_WAIT then
      region := FLUSH_CLEAR;
    endif;
  endif;
end;

rule "FLUSH clears line"
  region = FLUSH_CLEAR
==>
begin
  assert !lines[region_line].pending "FLUSH over a pending line";
  lines[region_line].valid := false;
  region := FLUSH_WAIT;
end;

rule "FLUSH reads line"
  region = FLUSH_WAIT & !buffer[region_line].full
==>
begin
  assert sram[region_line] = expected[region_line]
    "written-back data misses a store decided before the clear";
  region_next();
end;

rule "VALIDATE sets line"
  region = VALIDATING
==>
begin
  assert !lines[region_line].pending "VALIDATE over a pending line";
  lines[region_line].valid := true;
  region_next();
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "line never valid and pending"
  forall l: Line do !(lines[l].valid & lines[l].pending) end;

invariant "pending line has exactly one owner"
  forall l: Line do
    lines[l].pending ->
      ((host = HOST_OPENING & lines[l].owner = host_tag &
        in_span(l, host_first, host_last)) |
       tag_covers(lines[l].owner, l))
  end;

invariant "open ranges never overlap"
  forall t: Tag do forall u: Tag do
    (t != u & tag_busy(t) & tag_busy(u)) ->
      !spans_overlap(tags[t].first, tags[t].last, tags[u].first, tags[u].last)
  end end;

-- Outstanding count equals the clear arrival bits of the range, so a tag
-- with nothing outstanding and nothing in the intake cannot stay open.
invariant "open tag counts its missing beats"
  forall t: Tag do
    tags[t].state = OPEN ->
      (tags[t].outstanding > 0 | intake_holds_tag(t))
  end;

invariant "parked access holds its port"
  forall p: Port do
    ports[p].parked -> ports[p].req_count > 0
  end;

invariant "store never meets a fill"
  forall l: Line do
    (lines[l].pending & tag_covers(lines[l].owner, l)) -> !buffer[l].full
  end;

invariant "outstanding count matches arrival bits"
  forall t: Tag do
    tags[t].state = OPEN ->
      tags[t].outstanding = missing_beats(t)
  end;

liveness "every parked access ends"
  forall p: Port do !ports[p].parked end;

liveness "every tag leaves open and cancelling"
  forall t: Tag do !tag_busy(t) end;
