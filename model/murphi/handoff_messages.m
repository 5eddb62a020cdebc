-- Line handoff messages between the link writers, the readers and the frame alignment

-- The writer of each link (lclk) receives lines from its transmitter, writes them into
-- a ring, commits or rewinds at line end, writes a tag and then moves a Gray count. The
-- reader of each link (pclk) samples the count bit by bit, copies each tag and reports
-- line 0 of a new frame. The top raises px_frame_sync, takes links into the frame and
-- serves line requests by number from every stripe. Time is abstract: the stated timing
-- assumptions and the phase contract appear as guards on the transmitter rules.

const
  LINKS    : 2;
  HEIGHT   : 2;
  CHUNKS   : 2;
  RING     : 5;
  TAGS     : 4;
  COUNT    : 16;
  FRAMES   : 4;
  LEAD     : 2;
  SKEW     : 1;
  LABELS   : 2;
  DISTURBED: LINKS - 1;
  PANEL_GATE: false;
  -- Broken variants for the fault runs: 1 the link reset clears the count, 3 the newest
  -- good line is served, 4 tags of older frames are kept.
  FAULT    : 0;

type
  link_t   : 0..LINKS-1;
  line_t   : 0..HEIGHT-1;
  request_t: -1..HEIGHT-1;
  slot_t   : 0..RING-1;
  tag_index_t : 0..TAGS-1;
  count_t  : 0..COUNT-1;
  frame_t  : 0..FRAMES-1;
  label_t  : 0..LABELS-1;
  chunk_t  : 0..CHUNKS;
  position_t   : 0..FRAMES*HEIGHT-1;
  distance_t   : -(FRAMES*HEIGHT)..FRAMES*HEIGHT;
  link_state_t : enum { DOWN, WAIT, LIVE };
  panel_state_t: enum { P_IDLE, P_FRAME, P_SERVE };

  -- position = frame label * HEIGHT + line, a ghost identity of a transmitted line
  tag_t: record
    line     : line_t;
    good     : boolean;
    start    : slot_t;
    sequence : count_t;
    position : position_t;
  end;

  reader_tag_t: record
    line     : line_t;
    good     : boolean;
    start    : slot_t;
    label    : label_t;
    position : position_t;
  end;

  transmitter_t: record
    position : position_t;
    busy     : boolean;
    sent     : chunk_t;
  end;

  writer_t: record
    state    : link_state_t;
    busy     : boolean;
    line     : line_t;
    position : position_t;
    written  : chunk_t;
    pointer  : slot_t;
    count    : count_t;
    moving   : boolean;
    tag      : array [tag_index_t] of tag_t;
    ring     : array [slot_t] of position_t;
  end;

  reader_t: record
    sync     : count_t;
    count    : count_t;
    tag      : array [tag_index_t] of reader_tag_t;
    label    : label_t;
    live     : boolean;
    ready    : boolean;
    ready_position : position_t;
    taken    : boolean;
    frame_label    : label_t;
    frame_position : position_t;
    served   : line_t;
  end;

  selection_t: record
    fill     : boolean;
    start    : slot_t;
    position : position_t;
    request  : position_t;
  end;

var
  transmitter : array [link_t] of transmitter_t;
  writer      : array [link_t] of writer_t;
  reader      : array [link_t] of reader_t;
  panel_enable: boolean;
  panel_state : panel_state_t;
  next_line   : line_t;
  last_request: request_t;
  restart     : boolean;
  fsync_wait  : boolean;
  selection   : array [link_t] of selection_t;
  read_link   : link_t;

-- arithmetic helpers

function gray(value: count_t): count_t;
begin
  return value ^ (value >> 1);
end;

function next_count(value: count_t): count_t;
begin
  return (value + 1) % COUNT;
end;

function line_of(position: position_t): line_t;
begin
  return position % HEIGHT;
end;

function frame_of(position: position_t): frame_t;
begin
  return position / HEIGHT;
end;

function advance(position: position_t; steps: distance_t): position_t;
begin
  return (position + steps + 2 * FRAMES * HEIGHT) % (FRAMES * HEIGHT);
end;

-- signed distance from b to a, in lines
function ahead(a: position_t; b: position_t): distance_t;
var d: distance_t;
begin
  d := (a - b + FRAMES * HEIGHT) % (FRAMES * HEIGHT);
  if d >= FRAMES * HEIGHT / 2 then
    d := d - FRAMES * HEIGHT;
  endif;
  return d;
end;

function tag_slot(count: count_t; age: 1..TAGS): tag_index_t;
begin
  return (count + COUNT - age) % TAGS;
end;

-- phase contract

-- Position of the last accepted request as seen from one taken link.
function request_position(l: link_t): position_t;
begin
  return advance(reader[l].frame_position, last_request);
end;

-- The transmitter of a taken link may start line p only when the request for line
-- p - LEAD was accepted. While a request is being served, the transmitter may start
-- line p only up to LEAD lines past the requested line, and write the chunk that reaches
-- back into the ring only up to LEAD - 1 lines past it. FSYNC_WAIT is shorter than a
-- line, so no transmitter starts line 2 of a frame whose line 0 a reader is holding.
function may_start(l: link_t; p: position_t): boolean;
begin
  if panel_state = P_SERVE & !isundefined(selection[l].request) then
    if ahead(p, selection[l].request) > LEAD then
      return false;
    endif;
  endif;
  if panel_enable & reader[l].taken then
    if ahead(p, request_position(l)) > LEAD then
      return false;
    endif;
  endif;
  for j: link_t do
    if reader[j].ready & ahead(p, reader[j].ready_position) > 1 then
      return false;
    endif;
  endfor;
  for j: link_t do
    if j != l & ahead(p, transmitter[j].position) > SKEW then
      return false;
    endif;
  endfor;
  return true;
end;

-- Link skew is shorter than the active part of a line: a transmitter ends line p only
-- when every other transmitter has started it.
function may_end(l: link_t; p: position_t): boolean;
begin
  return forall j: link_t do
    j = l | ahead(transmitter[j].position, p) >= 1
    | (transmitter[j].position = p & transmitter[j].busy)
  endforall;
end;

function may_overwrite(l: link_t; p: position_t): boolean;
begin
  if panel_state = P_SERVE & !isundefined(selection[l].request) then
    if ahead(p, selection[l].request) > LEAD - 1 then
      return false;
    endif;
  endif;
  return true;
end;

-- writer actions

function all_live_ready(): boolean;
var any: boolean;
begin
  any := false;
  for l: link_t do
    if reader[l].live then
      if !reader[l].ready then
        return false;
      endif;
      any := true;
    endif;
  endfor;
  return any;
end;


procedure write_tag(l: link_t; good: boolean);
var w: writer_t;
begin
  w := writer[l];
  w.tag[w.count % TAGS].line := w.line;
  w.tag[w.count % TAGS].good := good;
  if good & l = DISTURBED then
    w.tag[w.count % TAGS].start := w.pointer;
  else
    undefine w.tag[w.count % TAGS].start;
  endif;
  w.tag[w.count % TAGS].sequence := w.count;
  w.tag[w.count % TAGS].position := w.position;
  if good & l = DISTURBED then
    w.pointer := (w.pointer + CHUNKS) % RING;
  endif;
  w.moving := true;
  w.busy := false;
  undefine w.line;
  undefine w.position;
  undefine w.written;
  writer[l] := w;
end;

-- The pclk side reacts within a few cycles, well inside the shortest line, so every
-- line event of any link waits until each reader has sampled the count, copied the
-- tags and seen the live flag, and until a due px_frame_sync has been raised.
function settled(l: link_t): boolean;
begin
  return reader[l].live = (writer[l].state = LIVE)
         & reader[l].count = writer[l].count & !writer[l].moving
         & reader[l].sync = gray(writer[l].count);
end;

function quiet(): boolean;
begin
  return (forall l: link_t do settled(l) endforall) & !all_live_ready();
end;

procedure go_down(l: link_t);
begin
  if writer[l].busy then
    write_tag(l, false);
  endif;
  writer[l].state := DOWN;
  if FAULT = 1 then
    writer[l].count := 0;
  endif;
end;

-- Tags that can never be served again are left undefined: bad lines, good lines
-- behind the two newest good ones, and lines of a frame older than the taken one.
procedure forget_tags(l: link_t);
var newer_good: 0..TAGS; j: tag_index_t; keep: boolean;
begin
  newer_good := 0;
  for age := 1 to TAGS do
    j := tag_slot(reader[l].count, age);
    if !isundefined(reader[l].tag[j].line) then
      keep := reader[l].tag[j].good & newer_good < 2;
      if keep then
        newer_good := newer_good + 1;
        if reader[l].taken then
          keep := reader[l].tag[j].label = reader[l].frame_label
                  | reader[l].tag[j].label = reader[l].label;
        else
          keep := reader[l].tag[j].label = reader[l].label;
        endif;
      endif;
      if !keep & FAULT != 4 then
        undefine reader[l].tag[j];
      endif;
    endif;
  endfor;
end;

-- Ring slots that hold no readable line and no line being written are left undefined,
-- so a read of them fails the ownership check.
procedure forget_ring(l: link_t);
var keep: array [slot_t] of boolean;
begin
  if l != DISTURBED then
    return;
  endif;
  for s: slot_t do
    keep[s] := false;
  endfor;
  if writer[l].busy then
    for k2: 0..CHUNKS-1 do
      if k2 < writer[l].written then
        keep[(writer[l].pointer + k2) % RING] := true;
      endif;
    endfor;
  endif;
  for j: tag_index_t do
    if !isundefined(writer[l].tag[j].line) then
      if writer[l].tag[j].good then
        for k2: 0..CHUNKS-1 do
          if !isundefined(writer[l].ring[(writer[l].tag[j].start + k2) % RING])
             & writer[l].ring[(writer[l].tag[j].start + k2) % RING] = writer[l].tag[j].position then
            keep[(writer[l].tag[j].start + k2) % RING] := true;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  for j: tag_index_t do
    if !isundefined(reader[l].tag[j].line) then
      if reader[l].tag[j].good then
        for k2: 0..CHUNKS-1 do
          if !isundefined(writer[l].ring[(reader[l].tag[j].start + k2) % RING])
             & writer[l].ring[(reader[l].tag[j].start + k2) % RING] = reader[l].tag[j].position then
            keep[(reader[l].tag[j].start + k2) % RING] := true;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  if panel_state = P_SERVE & !isundefined(selection[l].fill) then
    if !selection[l].fill then
      for k2: 0..CHUNKS-1 do
        keep[(selection[l].start + k2) % RING] := true;
      endfor;
    endif;
  endif;
  for s: slot_t do
    if !keep[s] then
      undefine writer[l].ring[s];
    endif;
  endfor;
end;

-- reader lookup

procedure lookup(l: link_t; n: line_t);
var r: reader_t; best: 0..TAGS; expected: 0..TAGS; newer_good: 0..TAGS;
    j: tag_index_t;
begin
  r := reader[l];
  selection[l].fill := true;
  undefine selection[l].start;
  undefine selection[l].position;
  undefine selection[l].request;
  if panel_enable & r.taken & r.live then
    selection[l].request := advance(r.frame_position, n);

    -- newest good line up to n of this frame, among the two newest good lines
    best := 0;
    newer_good := 0;
    for age := 1 to TAGS do
      j := tag_slot(r.count, age);
      if best = 0 & !isundefined(r.tag[j].line) then
        if r.tag[j].good
           & (FAULT = 3 | (r.tag[j].label = r.frame_label & r.tag[j].line <= n))
           & newer_good < 2 then
          best := age;
        endif;
        if r.tag[j].good then
          newer_good := newer_good + 1;
        endif;
      endif;
    endfor;

    -- the same choice made from the true frame of each line
    expected := 0;
    for age := 1 to TAGS do
      j := tag_slot(r.count, age);
      if expected = 0 & !isundefined(r.tag[j].line) then
        if r.tag[j].good & frame_of(r.tag[j].position) = frame_of(r.frame_position)
           & r.tag[j].line <= n then
          expected := age;
        endif;
      endif;
    endfor;

    if best != 0 then
      j := tag_slot(r.count, best);
      selection[l].fill := false;
      if l = DISTURBED then
        selection[l].start := r.tag[j].start;
      endif;
      selection[l].position := r.tag[j].position;
      assert frame_of(r.tag[j].position) = frame_of(r.frame_position)
        "line of another frame served";
      assert r.tag[j].line <= n "line after the requested one served";
      assert isundefined(r.served) | r.tag[j].line >= r.served "lines served out of order";
      reader[l].served := r.tag[j].line;
    endif;
    if expected != 0 then
      assert best = expected
        "served line is not the requested line or its repeat";
    else
      assert best = 0 "line served where fill was expected";
    endif;
  endif;
end;

-- frame alignment

function any_live(): boolean;
begin
  return exists l: link_t do reader[l].live endexists;
end;

-- A live link whose line 0 can no longer arrive in this wait: its writer is not live,
-- or its transmitter is past line 0 and every tag has been copied.
function wait_hopeless(): boolean;
begin
  return exists l: link_t do
    reader[l].live & !reader[l].ready
    & (writer[l].state != LIVE
       | (line_of(transmitter[l].position) != 0 & reader[l].count = writer[l].count
          & !writer[l].moving))
  endexists;
end;

procedure frame_sync();
var aligned: position_t; first: boolean;
begin
  first := true;
  for l: link_t do
    if reader[l].live & reader[l].ready then
      reader[l].taken := true;
      reader[l].frame_label := reader[l].label;
      reader[l].frame_position := reader[l].ready_position;
      undefine reader[l].served;
      if first then
        aligned := reader[l].ready_position;
        first := false;
      else
        assert aligned = reader[l].ready_position "links taken from different frames";
      endif;
    else
      reader[l].taken := false;
      undefine reader[l].frame_label;
      undefine reader[l].frame_position;
      undefine reader[l].served;
    endif;
    reader[l].ready := false;
    undefine reader[l].ready_position;
  endfor;
  for l: link_t do
    forget_tags(l);
    forget_ring(l);
  endfor;
  fsync_wait := false;
  last_request := -1;
  if panel_state = P_SERVE then
    restart := true;
  elsif panel_enable then
    panel_state := P_FRAME;
    next_line := 0;
  endif;
end;

-- start state

startstate "chip reset"
begin
  for l: link_t do
    transmitter[l].position := 0;
    transmitter[l].busy := false;
    undefine transmitter[l].sent;
    writer[l].state := DOWN;
    writer[l].busy := false;
    undefine writer[l].line;
    undefine writer[l].position;
    undefine writer[l].written;
    writer[l].pointer := 0;
    writer[l].count := 0;
    writer[l].moving := false;
    undefine writer[l].tag;
    undefine writer[l].ring;
    reader[l].sync := 0;
    reader[l].count := 0;
    undefine reader[l].tag;
    reader[l].label := 0;
    reader[l].live := false;
    reader[l].ready := false;
    undefine reader[l].ready_position;
    reader[l].taken := false;
    undefine reader[l].frame_label;
    undefine reader[l].frame_position;
    undefine reader[l].served;
    undefine selection[l];
  endfor;
  panel_enable := true;
  panel_state := P_IDLE;
  undefine next_line;
  last_request := -1;
  restart := false;
  fsync_wait := false;
  undefine read_link;
end;

-- transmitter and writer, lclk

ruleset l: link_t do

  rule "header"
    !transmitter[l].busy & quiet() & may_start(l, transmitter[l].position)
  ==>
  var p: position_t;
  begin
    p := transmitter[l].position;
    transmitter[l].busy := true;
    transmitter[l].sent := 0;
    if writer[l].state = WAIT & line_of(p) = 0 then
      writer[l].state := LIVE;
    endif;
    if writer[l].state = LIVE then
      writer[l].busy := true;
      writer[l].line := line_of(p);
      writer[l].position := p;
      writer[l].written := 0;
    endif;
  end;

  rule "header lost"
    l = DISTURBED & !transmitter[l].busy & quiet() & writer[l].state = LIVE
    & may_start(l, transmitter[l].position)
  ==>
  begin
    transmitter[l].busy := true;
    transmitter[l].sent := 0;
  end;

  rule "payload chunk"
    transmitter[l].busy & transmitter[l].sent < CHUNKS & quiet()
    & (transmitter[l].sent = 0 | may_overwrite(l, transmitter[l].position))
  ==>
  var s: slot_t;
  begin
    transmitter[l].sent := transmitter[l].sent + 1;
    if writer[l].busy then
      s := (writer[l].pointer + writer[l].written) % RING;
      if l = DISTURBED then
        writer[l].ring[s] := writer[l].position;
      endif;
      writer[l].written := writer[l].written + 1;
    endif;
  end;

  ruleset good: boolean do
    rule "trailer"
      transmitter[l].busy & quiet() & may_end(l, transmitter[l].position)
      & (good -> transmitter[l].sent = CHUNKS) & (l = DISTURBED | good)
    ==>
    begin
      transmitter[l].busy := false;
      undefine transmitter[l].sent;
      transmitter[l].position := advance(transmitter[l].position, 1);
      if writer[l].busy then
        write_tag(l, good & writer[l].written = CHUNKS);
      endif;
      forget_ring(l);
    end;
  endruleset;

  rule "count moves"
    writer[l].moving & reader[l].sync = gray(writer[l].count)
  ==>
  begin
    assert writer[l].tag[writer[l].count % TAGS].sequence = writer[l].count
      "count moved before its tag was written";
    writer[l].count := next_count(writer[l].count);
    writer[l].moving := false;
  end;

  -- lock loss, link reset and clock enable low all take the link down
  rule "link down"
    l = DISTURBED & writer[l].state != DOWN & quiet()
  ==>
  begin
    go_down(l);
    forget_ring(l);
  end;

  rule "link up"
    writer[l].state = DOWN & quiet()
  ==>
  begin
    writer[l].state := WAIT;
  end;

endruleset;

-- reader, pclk

ruleset l: link_t do

  ruleset b: 0..3 do
    rule "count bit sampled"
      ((reader[l].sync ^ gray(writer[l].count)) >> b) % 2 = 1
    ==>
    var bin: count_t; sampled: count_t;
    begin
      sampled := reader[l].sync ^ (1 << b);
      bin := reader[l].count;
      -- the sampled value must be a count the reader has copied or a later one
      assert sampled = gray(bin) | sampled = gray((bin + 1) % COUNT)
        "synchronized count jumped";
      reader[l].sync := sampled;
    end;
  endruleset;

  rule "tag copied"
    reader[l].sync != gray(reader[l].count)
  ==>
  var j: tag_index_t; t: tag_t;
  begin
    j := reader[l].count % TAGS;
    t := writer[l].tag[j];
    assert !isundefined(t.sequence) & t.sequence = reader[l].count
      "tag copied before it was written or after it was overwritten";
    if t.line = 0 then
      reader[l].label := (reader[l].label + 1) % LABELS;
      if !reader[l].ready then
        fsync_wait := fsync_wait | reader[l].live;
      endif;
      reader[l].ready := true;
      reader[l].ready_position := t.position;
    endif;
    reader[l].tag[j].line := t.line;
    reader[l].tag[j].good := t.good;
    if t.good & l = DISTURBED then
      reader[l].tag[j].start := t.start;
    else
      undefine reader[l].tag[j].start;
    endif;
    reader[l].tag[j].label := reader[l].label;
    reader[l].tag[j].position := t.position;
    reader[l].count := next_count(reader[l].count);
    undefine writer[l].tag[j];
    forget_tags(l);
    forget_ring(l);
  end;

  rule "live seen"
    reader[l].live != (writer[l].state = LIVE)
  ==>
  begin
    reader[l].live := writer[l].state = LIVE;
  end;

endruleset;

-- top, pclk

rule "frame sync, every live link ready"
  all_live_ready()
==>
begin
  frame_sync();
end;

rule "frame sync, FSYNC_WAIT expired"
  fsync_wait & !all_live_ready() & wait_hopeless()
==>
begin
  frame_sync();
end;

rule "frame sync, frame timer"
  !any_live() & panel_state = P_IDLE
==>
begin
  frame_sync();
end;

procedure end_of_line();
begin
  undefine read_link;
  for j: link_t do
    undefine selection[j];
  endfor;
  if restart then
    restart := false;
    panel_state := P_FRAME;
    next_line := 0;
  elsif next_line = HEIGHT - 1 then
    panel_state := P_IDLE;
    undefine next_line;
  else
    panel_state := P_FRAME;
    next_line := next_line + 1;
  endif;
end;

rule "line request"
  panel_enable & panel_state = P_FRAME
  & forall l: link_t do
      !(reader[l].taken & reader[l].live)
      | (ahead(transmitter[l].position, advance(reader[l].frame_position, next_line)) >= 1
         & reader[l].count = writer[l].count & !writer[l].moving)
    endforall
==>
begin
  for l: link_t do
    lookup(l, next_line);
  endfor;
  last_request := next_line;
  panel_state := P_SERVE;
  read_link := 0;
  if forall j: link_t do selection[j].fill endforall then
    end_of_line();
  endif;
end;

rule "stripe read"
  panel_state = P_SERVE
==>
var l: link_t; s: slot_t;
begin
  l := read_link;
  if !selection[l].fill & l = DISTURBED then
    for k: 0..CHUNKS-1 do
      s := (selection[l].start + k) % RING;
      assert !isundefined(writer[l].ring[s]) & writer[l].ring[s] = selection[l].position
        "slot read after the writer overwrote it";
    endfor;
  endif;
  if read_link < LINKS - 1 then
    read_link := read_link + 1;
  else
    end_of_line();
  endif;
end;

-- PANEL_EN changes only between lines; every link is taken back at the next frame start
rule "panel disabled"
  PANEL_GATE & panel_enable & panel_state != P_SERVE
==>
begin
  panel_enable := false;
  panel_state := P_IDLE;
  undefine next_line;
  for l: link_t do
    reader[l].taken := false;
    undefine reader[l].frame_label;
    undefine reader[l].frame_position;
    undefine reader[l].served;
  endfor;
end;

rule "panel enabled"
  !panel_enable
==>
begin
  panel_enable := true;
end;

-- properties


invariant "taken link has its frame"
  forall l: link_t do
    reader[l].taken -> !isundefined(reader[l].frame_position)
  endforall;
