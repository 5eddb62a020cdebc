-- Line reader pipeline of one link, cycle by cycle in pclk

-- Each pclk cycle is one rule that updates every reader register at once: the two-flop
-- Gray count synchronizer, the tag copy into the 4-entry table with its frame label,
-- the lookup at rd_req, and the stream from the start address after rd_go through the
-- address register, the SRAM read and the read register. The writer runs in lclk
-- between pclk cycles, at most one lclk cycle per two pclk cycles, and keeps writing the
-- ring while the reader streams. Nothing bypasses the tag table: a tag copied in the
-- cycle of rd_req is seen by the next request only.

const
  HEIGHT   : 2;
  WIDTH    : 3;     -- words per line
  RING     : 8;     -- words, 2.67 lines
  FREE     : 2;     -- words of line p written before it reaches line p-2
  TAGS     : 4;
  COUNT    : 16;
  FRAMES   : 4;
  LABELS   : 2;
  LEAD     : 2;
  GO_DELAY : 2;     -- rd_req to rd_go, cycles
  SETTLE   : 4;     -- pclk cycles from a count move to the first request that may use it
  -- Broken variants for the fault runs: 1 the link reset clears the count, 3 the newest
  -- good line is served, 4 tags of older frames are kept.
  FAULT    : 0;

type
  line_t     : 0..HEIGHT-1;
  request_t  : -1..HEIGHT-1;
  word_t     : 0..WIDTH-1;
  words_t    : 0..WIDTH;
  address_t  : 0..RING-1;
  tag_index_t: 0..TAGS-1;
  count_t    : 0..COUNT-1;
  label_t    : 0..LABELS-1;
  position_t : 0..FRAMES*HEIGHT-1;
  distance_t : -(FRAMES*HEIGHT)..FRAMES*HEIGHT;
  link_state_t : enum { DOWN, WAIT, LIVE };
  top_state_t  : enum { T_IDLE, T_FRAME, T_REQUESTED, T_STREAM };

  stamp_t: record
    position : position_t;
    word     : word_t;
  end;

  tag_t: record
    line     : line_t;
    good     : boolean;
    start    : address_t;
    sequence : count_t;
    position : position_t;
  end;

  reader_tag_t: record
    line     : line_t;
    good     : boolean;
    start    : address_t;
    label    : label_t;
    position : position_t;
  end;

var
  -- transmitter and writer, lclk
  tx_position : position_t;
  tx_busy     : boolean;
  tx_sent     : words_t;
  link_state  : link_state_t;
  writer_busy : boolean;
  writer_position : position_t;
  written     : words_t;
  pointer     : address_t;
  write_count : count_t;
  moving      : boolean;
  writing     : address_t;
  writer_tag  : array [tag_index_t] of tag_t;
  ring        : array [address_t] of stamp_t;
  lclk_gap    : 0..2;
  settle      : 0..SETTLE;
  fresh       : boolean;

  -- reader, pclk
  sync_first  : count_t;
  sync_second : count_t;
  live_first  : boolean;
  live_second : boolean;
  read_count  : count_t;
  tag         : array [tag_index_t] of reader_tag_t;
  label       : label_t;
  ready       : boolean;
  ready_position : position_t;
  ready_count : count_t;
  taken       : boolean;
  frame_count : count_t;
  frame_label : label_t;
  frame_position : position_t;
  served      : line_t;

  -- lookup result and stream
  selected    : boolean;
  select_fill : boolean;
  select_start: address_t;
  select_position : position_t;
  command_valid : boolean;
  command_address : address_t;
  command_word  : word_t;
  sram_valid  : boolean;
  sram_word   : word_t;
  out_valid   : boolean;
  out_word    : word_t;

  -- top, pclk
  top_state   : top_state_t;
  next_line   : line_t;
  last_request: request_t;
  go_wait     : 0..GO_DELAY;
  words_out   : words_t;

function gray(value: count_t): count_t;
begin
  return value ^ (value >> 1);
end;

function line_of(position: position_t): line_t;
begin
  return position % HEIGHT;
end;

function frame_of(position: position_t): 0..FRAMES-1;
begin
  return position / HEIGHT;
end;

function advance(position: position_t; steps: distance_t): position_t;
begin
  return (position + steps + 2 * FRAMES * HEIGHT) % (FRAMES * HEIGHT);
end;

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

function request_position(): position_t;
begin
  return advance(frame_position, last_request);
end;

function streaming(): boolean;
begin
  return top_state = T_REQUESTED | top_state = T_STREAM | command_valid | sram_valid;
end;

function may_start(p: position_t): boolean;
begin
  if taken & ahead(p, request_position()) > LEAD then
    return false;
  endif;
  if ready & ahead(p, ready_position) > 1 then
    return false;
  endif;
  return true;
end;

function may_write(p: position_t; k: words_t): boolean;
begin
  if taken & k >= FREE & streaming() & ahead(p, request_position()) > LEAD - 1 then
    return false;
  endif;
  return true;
end;

-- Ring words outside the readable lines, the line being written and the stream are
-- left undefined, so a read of one fails the ownership check.
procedure forget();
var keep: array [address_t] of boolean;
begin
  for x: address_t do
    keep[x] := false;
  endfor;
  if writer_busy then
    for k: word_t do
      if k < written then
        keep[(pointer + k) % RING] := true;
      endif;
    endfor;
  endif;
  for j: tag_index_t do
    if !isundefined(writer_tag[j].line) then
      if writer_tag[j].good then
        for k: word_t do
          keep[(writer_tag[j].start + k) % RING] := true;
        endfor;
      endif;
    endif;
    if !isundefined(tag[j].line) then
      if tag[j].good then
        for k: word_t do
          keep[(tag[j].start + k) % RING] := true;
        endfor;
      endif;
    endif;
  endfor;
  if selected & !select_fill then
    for k: word_t do
      keep[(select_start + k) % RING] := true;
    endfor;
  endif;
  for x: address_t do
    if !keep[x] then
      undefine ring[x];
    endif;
  endfor;
end;

-- Tags that can never be served are dropped: bad lines, good lines behind the two
-- newest good ones, and lines of a frame older than the taken one.
procedure forget_tags();
var newer_good: 0..TAGS; j: tag_index_t; keep: boolean;
begin
  newer_good := 0;
  for age := 1 to TAGS do
    j := tag_slot(read_count, age);
    if !isundefined(tag[j].line) then
      keep := tag[j].good & newer_good < 2;
      if keep then
        newer_good := newer_good + 1;
        if taken then
          keep := tag[j].label = frame_label | tag[j].label = label;
        else
          keep := tag[j].label = label;
        endif;
      endif;
      if !keep & FAULT != 4 then
        undefine tag[j];
      endif;
    endif;
  endfor;
end;

procedure lclk_event();
begin
  undefine writing;
  lclk_gap := 0;
end;

procedure write_tag(good: boolean);
var j: tag_index_t;
begin
  j := write_count % TAGS;
  writer_tag[j].line := line_of(writer_position);
  writer_tag[j].good := good;
  if good then
    writer_tag[j].start := pointer;
    pointer := (pointer + WIDTH) % RING;
  else
    undefine writer_tag[j].start;
  endif;
  writer_tag[j].sequence := write_count;
  writer_tag[j].position := writer_position;
  moving := true;
  writer_busy := false;
  undefine writer_position;
  undefine written;
end;

startstate "chip reset"
begin
  tx_position := 0;
  tx_busy := false;
  undefine tx_sent;
  link_state := WAIT;
  writer_busy := false;
  undefine writer_position;
  undefine written;
  pointer := 0;
  write_count := 0;
  moving := false;
  undefine writing;
  undefine writer_tag;
  undefine ring;
  lclk_gap := 2;
  settle := SETTLE;
  fresh := false;
  sync_first := 0;
  sync_second := 0;
  live_first := false;
  live_second := false;
  read_count := 0;
  undefine tag;
  label := 0;
  ready := false;
  undefine ready_position;
  undefine ready_count;
  taken := false;
  undefine frame_count;
  undefine frame_label;
  undefine frame_position;
  undefine served;
  selected := false;
  undefine select_fill;
  undefine select_start;
  undefine select_position;
  command_valid := false;
  undefine command_address;
  undefine command_word;
  sram_valid := false;
  undefine sram_word;
  out_valid := false;
  undefine out_word;
  top_state := T_IDLE;
  undefine next_line;
  last_request := -1;
  undefine go_wait;
  undefine words_out;
end;

-- writer, one lclk cycle per rule

rule "lclk header"
  lclk_gap = 2 & !tx_busy & !moving & may_start(tx_position)
==>
begin
  lclk_event();
  tx_busy := true;
  tx_sent := 0;
  if link_state = WAIT & line_of(tx_position) = 0 then
    link_state := LIVE;
  endif;
  if link_state = LIVE then
    writer_busy := true;
    writer_position := tx_position;
    written := 0;
  endif;
end;

rule "lclk word"
  lclk_gap = 2 & tx_busy & tx_sent < WIDTH & !moving & may_write(tx_position, tx_sent)
==>
var a: address_t;
begin
  lclk_event();
  tx_sent := tx_sent + 1;
  if writer_busy then
    a := (pointer + written) % RING;
    writing := a;
    ring[a].position := writer_position;
    ring[a].word := written;
    written := written + 1;
  endif;
  forget();
end;

ruleset good: boolean do
  rule "lclk trailer"
    lclk_gap = 2 & tx_busy & !moving & (good -> tx_sent = WIDTH)
  ==>
  begin
    lclk_event();
    tx_busy := false;
    undefine tx_sent;
    tx_position := advance(tx_position, 1);
    if writer_busy then
      write_tag(good & written = WIDTH);
    endif;
    forget();
  end;
endruleset;

rule "lclk count moves"
  lclk_gap = 2 & moving
==>
begin
  lclk_event();
  assert writer_tag[write_count % TAGS].sequence = write_count "count moved before its tag";
  write_count := (write_count + 1) % COUNT;
  moving := false;
  settle := 0;
  fresh := true;
end;

rule "lclk link down"
  lclk_gap = 2 & link_state != DOWN & !moving
==>
begin
  lclk_event();
  if writer_busy then
    write_tag(false);
  endif;
  link_state := DOWN;
  if FAULT = 1 then
    write_count := 0;
  endif;
  forget();
end;

rule "lclk link up"
  lclk_gap = 2 & link_state = DOWN & !live_second & !live_first
==>
begin
  lclk_event();
  link_state := WAIT;
end;

-- one pclk cycle of the reader and the top

procedure lookup(n: line_t);
var best: 0..TAGS; expected: 0..TAGS; newer_good: 0..TAGS; j: tag_index_t;
begin
  selected := true;
  select_fill := true;
  undefine select_start;
  undefine select_position;
  if taken & live_second then
    best := 0;
    newer_good := 0;
    for age := 1 to TAGS do
      j := tag_slot(read_count, age);
      if best = 0 & !isundefined(tag[j].line) then
        if tag[j].good & newer_good < 2
           & (FAULT = 3 | (tag[j].label = frame_label & tag[j].line <= n)) then
          best := age;
        endif;
        if tag[j].good then
          newer_good := newer_good + 1;
        endif;
      endif;
    endfor;

    -- the same choice made from the writer's committed lines
    expected := 0;
    for age := 1 to TAGS do
      j := tag_slot(write_count, age);
      if expected = 0 & !isundefined(writer_tag[j].line)
         & age <= (write_count - frame_count + COUNT) % COUNT then
        if writer_tag[j].good & frame_of(writer_tag[j].position) = frame_of(frame_position)
           & writer_tag[j].line <= n & ahead(writer_tag[j].position, frame_position) >= 0 then
          expected := age;
        endif;
      endif;
    endfor;

    if best != 0 then
      j := tag_slot(read_count, best);
      select_fill := false;
      select_start := tag[j].start;
      select_position := tag[j].position;
      assert tag[j].line <= n "line after the requested one served";
      assert isundefined(served) | tag[j].line >= served "lines served out of order";
      served := tag[j].line;
    endif;
    if expected != 0 then
      j := tag_slot(write_count, expected);
      assert best != 0 & select_position = writer_tag[j].position
        "served line is not the requested line or its repeat";
    else
      assert best = 0 "line served where fill was expected";
    endif;
  endif;
end;

ruleset sample: boolean do
ruleset frame: boolean do
ruleset request: boolean do
  rule "pclk cycle"
    true
  ==>
  var copy: boolean; j: tag_index_t; t: tag_t; difference: count_t;
      next_command_valid: boolean; next_sram_valid: boolean;
  begin
    -- lookups use the registers as they were at the start of the cycle
    copy := sync_second != gray(read_count);

    -- read register and SRAM
    if out_valid then
      words_out := words_out + 1;
    endif;
    out_valid := sram_valid;
    if sram_valid then
      out_word := sram_word;
      if !select_fill then
        assert !isundefined(ring[(select_start + sram_word) % RING].position)
               & ring[(select_start + sram_word) % RING].position = select_position
               & ring[(select_start + sram_word) % RING].word = sram_word
          "word read after the writer overwrote it";
        assert isundefined(writing) | writing != (select_start + sram_word) % RING
          "word read while the writer writes it";
      endif;
    else
      undefine out_word;
    endif;
    next_sram_valid := command_valid;
    if command_valid then
      sram_word := command_word;
    else
      undefine sram_word;
    endif;
    sram_valid := next_sram_valid;
    next_command_valid := false;
    if command_valid & command_word < WIDTH - 1 then
      next_command_valid := true;
      command_word := command_word + 1;
    endif;

    -- top: rd_req, then rd_go GO_DELAY cycles later
    if top_state = T_REQUESTED then
      if go_wait = 1 then
        top_state := T_STREAM;
        undefine go_wait;
        next_command_valid := true;
        command_word := 0;
        words_out := 0;
      else
        go_wait := go_wait - 1;
      endif;
    elsif top_state = T_FRAME & request & settle = SETTLE
          & (!taken | !live_second
             | (ahead(tx_position, advance(frame_position, next_line)) >= 1 & !moving)) then
      lookup(next_line);
      last_request := next_line;
      top_state := T_REQUESTED;
      go_wait := GO_DELAY;
    endif;
    command_valid := next_command_valid;
    if !command_valid then
      undefine command_word;
    endif;

    -- stream end
    if top_state = T_STREAM & !command_valid & !sram_valid & !out_valid then
      assert words_out = WIDTH "stripe not streamed in full";
      undefine words_out;
      undefine out_word;
      selected := false;
      undefine select_fill;
      undefine select_start;
      undefine select_position;
      if next_line = HEIGHT - 1 then
        top_state := T_IDLE;
        undefine next_line;
      else
        top_state := T_FRAME;
        next_line := next_line + 1;
      endif;
    endif;

    -- ctl_frame: the link is in the frame when it holds line 0
    if frame & !streaming() then
      taken := live_second & ready;
      if taken then
        frame_label := label;
        frame_position := ready_position;
        frame_count := ready_count;
      else
        undefine frame_label;
        undefine frame_position;
        undefine frame_count;
      endif;
      undefine served;
      ready := false;
      undefine ready_position;
      undefine ready_count;
      top_state := T_FRAME;
      next_line := 0;
      last_request := -1;
      forget_tags();
    endif;

    -- tag copy
    if copy then
      j := read_count % TAGS;
      t := writer_tag[j];
      assert !isundefined(t.sequence) & t.sequence = read_count
        "tag copied before it was written or after it was overwritten";
      if t.line = 0 then
        label := (label + 1) % LABELS;
        ready := true;
        ready_position := t.position;
        ready_count := read_count;
      endif;
      tag[j].line := t.line;
      tag[j].good := t.good;
      if t.good then
        tag[j].start := t.start;
      else
        undefine tag[j].start;
      endif;
      tag[j].label := label;
      tag[j].position := t.position;
      read_count := (read_count + 1) % COUNT;
      undefine writer_tag[j].sequence;
      forget_tags();
    endif;

    -- synchronizers: a bit that changed in this cycle may still be caught old
    difference := sync_first ^ gray(write_count);
    sync_second := sync_first;
    assert difference = 0 | difference = 1 | difference = 2 | difference = 4 | difference = 8
      "more than one count bit changing at the synchronizer";
    if sample | !fresh then
      sync_first := gray(write_count);
    endif;
    fresh := false;
    assert exists d: 0..2 do sync_second = gray((read_count + d) % COUNT) endexists
      "synchronized count jumped";
    live_second := live_first;
    live_first := link_state = LIVE;

    if lclk_gap < 2 then
      lclk_gap := lclk_gap + 1;
    endif;
    if settle < SETTLE then
      settle := settle + 1;
    endif;
    forget();
  end;
endruleset;
endruleset;
endruleset;
