-- Merge ordering protocol of two links, reorder buffers, descriptor tables and frame abort.

const
  WORDS: 4;                 -- reorder buffer words per link, two read entries
  TABLE: 2;                 -- descriptor table entries per link
  LINES: 2;                 -- active lines per frame
  SLICES: 1;                -- slices per link and line
  MAX_WORDS: 2;             -- chunk length in words
  FRAMES: 2;                -- frames sent on each link
  DROPS: 1;                 -- chunks lost on the links
  REQUESTS: 1;              -- abort requests of the other units
  VSS_FAULTS: 1;            -- VSS lost to an uncorrectable header, or refused while CTRL.enable is low
  LINE_BOUND: 3;            -- line start of the waiting link at which an unpaired VSS expires
  KEEP_PAIRING: true;       -- an abort keeps the frame pairing
  PAIR_IN_ABORT: true;      -- a VSS in the abort cycle is paired as in any other cycle
  EXPIRY: true;             -- an unpaired VSS or a dropped mark expires at the skew bound
  CHECK_PICTURE: true;      -- a frame pair holds one picture
  CHECK_RECOVERY: true;     -- the last picture is merged after a single disturbance before it

type
  link_t: 0..1;
  word_t: 0..WORDS-1;
  used_t: 0..WORDS;
  length_t: 1..MAX_WORDS;
  offset_t: 0..MAX_WORDS-1;
  line_t: 0..LINES-1;
  slice_t: 0..SLICES-1;
  picture_t: 0..FRAMES;
  fill_t: 0..TABLE;
  read_t: 0..2;

  tag_t: record
    picture: picture_t;
    line: line_t;
    slice: slice_t;
    offset: offset_t;
  end;

  descriptor_t: record
    frame: boolean;
    start: word_t;
    length: length_t;
    line: line_t;
    slice: slice_t;
    picture: picture_t;     -- source frame number, not in the hardware
  end;

  source_t: record
    sent: picture_t;        -- VSS sent so far
    in_frame: boolean;      -- chunks of frame sent follow
    line: line_t;
    slice: slice_t;
    offset: offset_t;       -- next word of the chunk
    length: length_t;       -- chunk length, chosen at its first word
    lost: boolean;          -- the chunk is lost on the link
  end;

  writer_t: record
    write: word_t;
    free: word_t;
    used: used_t;
    stopped: boolean;       -- overflow seen, no write until the abort
    busy: boolean;          -- a chunk is partly written
    start: word_t;
    words: 0..MAX_WORDS;
  end;

  table_t: record
    count: fill_t;
    entry: array [0..TABLE-1] of descriptor_t;
  end;

  data_t: record
    link: link_t;
    chunk: descriptor_t;
    first: boolean;         -- first read of the chunk
    last: boolean;          -- last read of the chunk
    frame_end: boolean;
    low: tag_t;             -- half 0, defined when it belongs to the chunk
    high: tag_t;
  end;

  state_t: enum { IDLE, ACTIVE };

  cause_t: enum { ROB_OVERFLOW, DESC_OVERFLOW, LINE_MISMATCH, LOST_CHUNK, FRAME_LAG, REQUEST };

  vss_t: enum { CLEAN, LOST, REFUSED };

var
  source: array [link_t] of source_t;
  receiving: array [link_t] of boolean;
  searching: array [link_t] of boolean;          -- after an uncorrectable header, until a clean VSS
  drops_left: 0..DROPS;
  requests_left: 0..REQUESTS;
  faults_left: 0..VSS_FAULTS;

  writer: array [link_t] of writer_t;
  memory: array [link_t] of array [word_t] of tag_t;
  arriving: array [link_t] of descriptor_t;     -- descriptor on its way, undefined if none

  unpaired: array [link_t] of boolean;
  dropped: array [link_t] of boolean;            -- the unpaired VSS lost its frame to an abort
  lines: array [link_t] of 0..LINE_BOUND;        -- line starts since the unpaired VSS
  waiting_picture: array [link_t] of picture_t;  -- picture of the unpaired VSS, not in the hardware
  paired_with: array [picture_t] of picture_t;   -- link 1 picture paired with link 0 picture, not in the hardware

  table: array [link_t] of table_t;

  state: state_t;
  line: line_t;
  link: link_t;
  slice: slice_t;
  active_line: line_t;
  reading: descriptor_t;                         -- chunk whose reads are issued, undefined if none
  reads_done: read_t;
  returning: data_t;                             -- read data on its way, undefined if none

  pending: boolean;                              -- an abort cause was seen
  causes: array [cause_t] of boolean;

  expect_active: boolean;                        -- output order check, not in the hardware
  expect_next: 0..LINES * 2 * SLICES;             -- next position in picture order
  expect_gap: boolean;                           -- a position was skipped
  expect_line: line_t;                           -- line of the last link 0 chunk
  expect_picture: array [link_t] of picture_t;
  started: array [link_t] of picture_t;          -- pair of the last frame start

  disturbances: 0..3;                            -- faults and aborts other than frame lags, not in the hardware
  last_disturbed: boolean;                       -- one of them came during the last picture
  last_merged: boolean;                          -- the last picture was merged whole

-- HELPERS

function reads_of(start: word_t; length: length_t): read_t;
begin
  return ((start % 2) + length - 1) / 2 + 1;
end;

function covers(chunk: descriptor_t; word: word_t): boolean;
begin
  return (word + WORDS - chunk.start) % WORDS < chunk.length;
end;

function owned(l: link_t; word: word_t): boolean;
begin
  for i: 0..TABLE-1 do
    if i < table[l].count then
      if !table[l].entry[i].frame & covers(table[l].entry[i], word) then
        return true;
      endif;
    endif;
  endfor;
  if !isundefined(arriving[l].frame) then
    if !arriving[l].frame & covers(arriving[l], word) then
      return true;
    endif;
  endif;
  if !isundefined(reading.frame) & link = l then
    if covers(reading, word) then
      return true;
    endif;
  endif;
  if !isundefined(returning.link) then
    if returning.link = l & covers(returning.chunk, word) then
      return true;
    endif;
  endif;
  if writer[l].busy then
    if (word + WORDS - writer[l].start) % WORDS < writer[l].words then
      return true;
    endif;
  endif;
  return false;
end;

function last_picture(): boolean;
begin
  return source[0].sent = FRAMES | source[1].sent = FRAMES;
end;

-- A fault or an abort that the pairing did not cause
procedure disturb();
begin
  if disturbances < 3 then
    disturbances := disturbances + 1;
  endif;
  if last_picture() then
    last_disturbed := true;
  endif;
end;

procedure raise(cause: cause_t);
begin
  causes[cause] := true;
  pending := true;
  if cause = ROB_OVERFLOW | cause = DESC_OVERFLOW then
    disturb();
  elsif cause != FRAME_LAG & last_picture() then
    last_disturbed := true;
  endif;
end;

procedure pop(l: link_t);
begin
  for i: 0..TABLE-2 do
    table[l].entry[i] := table[l].entry[i + 1];
  endfor;
  undefine table[l].entry[TABLE-1];
  table[l].count := table[l].count - 1;
end;

-- SKEW BOUND
-- The sources keep the two VSS of a picture within the bound: a link passes
-- its bound (the start of line LINE_BOUND - 1, or its last chunk) only after
-- the other link has sent the VSS of the same picture, and sends its next VSS
-- only after the other link has passed its bound.

function passed(l: link_t): boolean;
begin
  return !source[l].in_frame | source[l].line >= LINE_BOUND - 1;
end;

function vss_allowed(l: link_t): boolean;
begin
  return !source[l].in_frame & source[l].sent < FRAMES
    & (source[1 - l].sent > source[l].sent | (source[1 - l].sent = source[l].sent & passed(1 - l)))
    & (source[l].sent + 1 < FRAMES | !pending)
    & isundefined(arriving[l].frame);
end;

-- PAIRING

procedure expire(l: link_t);
begin
  if !dropped[l] then
    raise(FRAME_LAG);
  endif;
  unpaired[l] := false;
  dropped[l] := false;
  undefine lines[l];
  undefine waiting_picture[l];
end;

procedure pair_vss(l: link_t);
begin
  if unpaired[1 - l] then
    unpaired[1 - l] := false;
    if l = 0 then
      paired_with[source[0].sent] := waiting_picture[1];
    else
      paired_with[waiting_picture[0]] := source[1].sent;
    endif;
    undefine waiting_picture[1 - l];
    if dropped[1 - l] then
      raise(FRAME_LAG);
    endif;
    dropped[1 - l] := false;
    undefine lines[1 - l];
  elsif unpaired[l] & !EXPIRY then
    dropped[l] := true;
    raise(FRAME_LAG);
  else
    if unpaired[l] then
      expire(l);
    endif;
    unpaired[l] := true;
    dropped[l] := false;
    lines[l] := 0;
    waiting_picture[l] := source[l].sent;
  endif;
end;

-- Line starts are counted in Frame and in Idle, where headers are parsed.
procedure line_start(l: link_t);
begin
  if unpaired[l] & !searching[l] & EXPIRY then
    lines[l] := lines[l] + 1;
    if lines[l] >= LINE_BOUND | (dropped[l] & lines[l] >= LINES) then
      expire(l);
    endif;
  endif;
end;

procedure frame_end(l: link_t);
begin
  if unpaired[l] & !dropped[l] & EXPIRY then
    expire(l);
  endif;
end;

-- LINKS AND WRITERS

procedure send_vss(l: link_t);
begin
  source[l].sent := source[l].sent + 1;
  source[l].in_frame := true;
  source[l].line := 0;
  source[l].slice := 0;
  source[l].offset := 0;
  if writer[l].busy then
    writer[l].busy := false;
    writer[l].words := 0;
    undefine writer[l].start;
  endif;
end;

ruleset l: link_t do

  rule "VSS"
    vss_allowed(l)
  ==>
  var frame: descriptor_t;
  begin
    send_vss(l);
    pair_vss(l);
    searching[l] := false;

    -- frame mark
    receiving[l] := true;
    undefine frame;
    frame.frame := true;
    frame.start := 0;
    frame.length := 1;
    frame.line := LINES - 1;
    frame.slice := SLICES - 1;
    frame.picture := source[l].sent;
    arriving[l] := frame;
    line_start(l);
  end;

  -- The receiver drops the frame of a VSS in the abort cycle. Without
  -- PAIR_IN_ABORT the pairing ignores that VSS.
  rule "VSS in the abort cycle"
    vss_allowed(l) & pending & !PAIR_IN_ABORT
  ==>
  begin
    send_vss(l);
    searching[l] := false;
    receiving[l] := false;
    line_start(l);
  end;

  ruleset kind: vss_t do
    rule "VSS fault"
      kind != CLEAN & faults_left > 0 & vss_allowed(l)
    ==>
    begin
      faults_left := faults_left - 1;
      send_vss(l);
      disturb();
      receiving[l] := false;
      if kind = LOST then
        searching[l] := true;
      endif;
      line_start(l);
    end;
  endruleset;

  ruleset length: length_t; lose: boolean do
    rule "chunk word"
      source[l].in_frame
      & (source[l].offset = 0 | (length = source[l].length & lose = source[l].lost))
      & (!lose | source[l].offset > 0 | drops_left > 0)
      & (source[l].offset + 1 < length | isundefined(arriving[l].frame))
      & (source[l].offset + 1 < length | source[l].slice < SLICES - 1
         | (source[l].line + 1 != LINE_BOUND - 1 & source[l].line + 1 != LINES)
         | source[1 - l].sent >= source[l].sent)
    ==>
    var tag: tag_t;
    var chunk: descriptor_t;
    var received: boolean;
    begin
      if source[l].offset = 0 then
        source[l].length := length;
        source[l].lost := lose;
        if lose then
          drops_left := drops_left - 1;
          disturb();
        endif;
      endif;
      received := receiving[l] & !lose;

      -- write
      if received & !writer[l].stopped then
        if writer[l].used = WORDS then
          writer[l].stopped := true;
          raise(ROB_OVERFLOW);
        else
          assert !owned(l, writer[l].write) "word overwritten while owned";
          tag.picture := source[l].sent;
          tag.line := source[l].line;
          tag.slice := source[l].slice;
          tag.offset := source[l].offset;
          memory[l][writer[l].write] := tag;
          if source[l].offset = 0 then
            writer[l].busy := true;
            writer[l].start := writer[l].write;
            writer[l].words := 0;
          endif;
          writer[l].words := writer[l].words + 1;
          writer[l].write := (writer[l].write + 1) % WORDS;
          writer[l].used := writer[l].used + 1;
          if source[l].offset + 1 = length & writer[l].busy then
            chunk.frame := false;
            chunk.start := writer[l].start;
            chunk.length := length;
            chunk.line := source[l].line;
            chunk.slice := source[l].slice;
            chunk.picture := source[l].sent;
            arriving[l] := chunk;
            writer[l].busy := false;
            writer[l].words := 0;
            undefine writer[l].start;
          endif;
        endif;
      endif;

      -- next word, and the HSS of the next line right after a line's last chunk
      if source[l].offset + 1 < length then
        source[l].offset := source[l].offset + 1;
      else
        source[l].offset := 0;
        undefine source[l].length;
        undefine source[l].lost;
        if source[l].slice < SLICES - 1 then
          source[l].slice := source[l].slice + 1;
        elsif source[l].line < LINES - 1 then
          source[l].slice := 0;
          source[l].line := source[l].line + 1;
          line_start(l);
        else
          source[l].in_frame := false;
          undefine source[l].line;
          undefine source[l].slice;
          if received then
            frame_end(l);
          endif;
        endif;
      endif;
    end;
  endruleset;

  rule "descriptor arrives"
    !isundefined(arriving[l].frame)
  ==>
  begin
    if table[l].count = TABLE then
      raise(DESC_OVERFLOW);
    else
      table[l].entry[table[l].count] := arriving[l];
      table[l].count := table[l].count + 1;
    endif;
    undefine arriving[l];
  end;

endruleset;

-- MERGE

rule "frame start"
  state = IDLE & !pending & table[0].count > 0 & table[1].count > 0
  & table[0].entry[0].frame & table[1].entry[0].frame
==>
begin
  assert paired_with[table[0].entry[0].picture] = table[1].entry[0].picture "frames not paired by the alignment";
  assert !CHECK_PICTURE | disturbances > 1 | table[0].entry[0].picture = table[1].entry[0].picture
    "frame pair of two pictures after a single disturbance";
  started[0] := table[0].entry[0].picture;
  started[1] := table[1].entry[0].picture;
  pop(0);
  pop(1);
  state := ACTIVE;
  line := 0;
  link := 0;
  slice := 0;
end;

ruleset l: link_t do
  rule "chunk where a frame is expected"
    state = IDLE & !pending & table[l].count > 0 & !table[l].entry[0].frame
  ==>
  begin
    raise(LOST_CHUNK);
  end;
endruleset;

rule "take chunk"
  state = ACTIVE & !pending & isundefined(reading.frame) & table[link].count > 0
==>
var head: descriptor_t;
begin
  head := table[link].entry[0];
  if head.frame then
    raise(LOST_CHUNK);
  elsif head.slice != slice then
    raise(LOST_CHUNK);
  elsif link = 0 & slice = 0 then
    active_line := head.line;
  elsif link = 0 & head.line != active_line then
    raise(LOST_CHUNK);
  elsif link = 1 & head.line != active_line then
    raise(LINE_MISMATCH);
  endif;
  if !pending then
    pop(link);
    reading := head;
    reads_done := 0;
  endif;
end;

rule "read"
  !pending & !isundefined(reading.frame) & isundefined(returning.link)
==>
var data: data_t;
var word: word_t;
begin
  undefine data;
  data.link := link;
  data.chunk := reading;
  data.first := reads_done = 0;
  data.last := reads_done + 1 = reads_of(reading.start, reading.length);
  word := ((reading.start / 2 + reads_done) * 2) % WORDS;
  if covers(reading, word) then
    assert !isundefined(memory[link][word].picture) "read of a word not written";
    data.low := memory[link][word];
  endif;
  if covers(reading, word + 1) then
    assert !isundefined(memory[link][word + 1].picture) "read of a word not written";
    data.high := memory[link][word + 1];
  endif;
  reads_done := reads_done + 1;
  data.frame_end := false;
  if data.last then
    undefine reading;
    undefine reads_done;
    if slice < SLICES - 1 then
      slice := slice + 1;
    elsif link = 0 then
      slice := 0;
      link := 1;
    elsif line < LINES - 1 then
      slice := 0;
      link := 0;
      line := line + 1;
    else
      data.frame_end := true;
      state := IDLE;
      undefine line;
      undefine link;
      undefine slice;
      undefine active_line;
    endif;
  endif;
  returning := data;
end;

rule "read returns"
  !isundefined(returning.link)
==>
var l: link_t;
var released: used_t;
var position: 0..LINES * 2 * SLICES;
begin
  l := returning.link;

  -- data and order
  if !isundefined(returning.low.picture) then
    assert returning.low.picture = returning.chunk.picture & returning.low.line = returning.chunk.line
      & returning.low.slice = returning.chunk.slice "read data of another chunk";
  endif;
  if !isundefined(returning.high.picture) then
    assert returning.high.picture = returning.chunk.picture & returning.high.line = returning.chunk.line
      & returning.high.slice = returning.chunk.slice "read data of another chunk";
  endif;
  if returning.first & !expect_active then
    assert !isundefined(started[0]) "chunk read outside a frame";
    expect_active := true;
    expect_next := 0;
    expect_gap := false;
    expect_picture := started;
    undefine started;
  endif;
  if returning.first then
    position := (returning.chunk.line * 2 + l) * SLICES + returning.chunk.slice;
    assert returning.chunk.picture = expect_picture[l] "chunk of another picture";
    assert position >= expect_next "chunk out of picture order";
    if l = 1 then
      assert position >= SLICES & returning.chunk.line = expect_line "line of link 1 differs from link 0";
    elsif position > expect_next | expect_next % (2 * SLICES) = 0 then
      expect_line := returning.chunk.line;
    endif;
    if position > expect_next then
      expect_gap := true;
    endif;
    expect_next := position + 1;
  endif;
  if returning.frame_end then
    assert !expect_gap & expect_next = LINES * 2 * SLICES "frame ended with chunks missing";
    assert !CHECK_PICTURE | expect_picture[0] = expect_picture[1] "frame of two pictures sent";
    if expect_picture[0] = FRAMES & expect_picture[1] = FRAMES then
      last_merged := true;
    endif;
    expect_active := false;
    undefine expect_next;
    undefine expect_gap;
    undefine expect_line;
    undefine expect_picture;
  endif;

  -- release
  if returning.last then
    assert writer[l].free = returning.chunk.start "release of a chunk that is not the oldest";
    released := returning.chunk.length;
    assert released <= writer[l].used "release of words not in use";
    for i: 0..MAX_WORDS-1 do
      if i < released then
        undefine memory[l][(writer[l].free + i) % WORDS];
      endif;
    endfor;
    writer[l].free := (writer[l].free + released) % WORDS;
    writer[l].used := writer[l].used - released;
  endif;
  undefine returning;
end;

-- ABORT

rule "abort request"
  requests_left > 0 & !pending
==>
begin
  requests_left := requests_left - 1;
  disturb();
  raise(REQUEST);
end;

rule "abort"
  pending
==>
begin
  for l: link_t do
    table[l].count := 0;
    undefine table[l].entry;
    undefine arriving[l];
    writer[l].write := 0;
    writer[l].free := 0;
    writer[l].used := 0;
    writer[l].stopped := false;
    writer[l].busy := false;
    writer[l].words := 0;
    undefine writer[l].start;
    undefine memory[l];
    receiving[l] := false;
    if KEEP_PAIRING then
      dropped[l] := unpaired[l];
    else
      unpaired[l] := false;
      dropped[l] := false;
      undefine lines[l];
      undefine waiting_picture[l];
    endif;
  endfor;
  state := IDLE;
  undefine line;
  undefine link;
  undefine slice;
  undefine active_line;
  undefine reading;
  undefine reads_done;
  undefine returning;
  expect_active := false;
  undefine expect_next;
  undefine expect_gap;
  undefine expect_line;
  undefine expect_picture;
  undefine started;
  pending := false;
  for c: cause_t do
    causes[c] := false;
  endfor;
end;

-- END OF THE STIMULUS
-- Every state without a move must be one of these: all sent, nothing on its
-- way, and the merge waiting for a table that is empty.

function at_rest(): boolean;
begin
  return !pending
    & !source[0].in_frame & source[0].sent = FRAMES
    & !source[1].in_frame & source[1].sent = FRAMES
    & isundefined(arriving[0].frame) & isundefined(arriving[1].frame)
    & isundefined(returning.link) & isundefined(reading.frame)
    & (state = IDLE -> (table[0].count = 0 | table[1].count = 0)
                       & (table[0].count = 0 | table[0].entry[0].frame)
                       & (table[1].count = 0 | table[1].entry[0].frame))
    & (state = ACTIVE -> table[link].count = 0);
end;

rule "quiet"
  at_rest()
==>
begin
end;

invariant "last picture lost after a single disturbance"
  CHECK_RECOVERY & at_rest() & disturbances <= 1 & !last_disturbed -> last_merged;

startstate
begin
  for l: link_t do
    source[l].sent := 0;
    source[l].in_frame := false;
    undefine source[l].line;
    undefine source[l].slice;
    source[l].offset := 0;
    undefine source[l].length;
    undefine source[l].lost;
    receiving[l] := false;
    searching[l] := false;
    writer[l].write := 0;
    writer[l].free := 0;
    writer[l].used := 0;
    writer[l].stopped := false;
    writer[l].busy := false;
    writer[l].words := 0;
    undefine writer[l].start;
    undefine memory[l];
    undefine arriving[l];
    unpaired[l] := false;
    dropped[l] := false;
    undefine lines[l];
    undefine waiting_picture[l];
    table[l].count := 0;
    undefine table[l].entry;
  endfor;
  undefine paired_with;
  drops_left := DROPS;
  requests_left := REQUESTS;
  faults_left := VSS_FAULTS;
  disturbances := 0;
  last_disturbed := false;
  last_merged := false;
  state := IDLE;
  undefine line;
  undefine link;
  undefine slice;
  undefine active_line;
  undefine reading;
  undefine reads_done;
  undefine returning;
  pending := false;
  for c: cause_t do
    causes[c] := false;
  endfor;
  expect_active := false;
  undefine expect_next;
  undefine expect_gap;
  undefine expect_line;
  undefine expect_picture;
  undefine started;
end;
