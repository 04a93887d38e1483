const
  WORDS: 4;                 -- reorder buffer words per link, two read entries, one always free
  TABLE: 2;                 -- descriptor table entries per link
  STAGE: 2;                 -- staging queue of the merge, ahead of the chunk being read
  LINES: 2;                 -- active lines per frame
  SLICES: 1;                -- slices per link and line
  MAX_WORDS: 2;             -- longest chunk in words, the length following the chunk's place
  FRAMES: 2;                -- pictures sent on each link
  FAULTS: 1;                -- missing chunks, chunk errors, lost entries and lost VSS, together
  LINE_BOUND: 3;            -- line start of the waiting link at which an unpaired VSS expires
  TAGS: 256;                -- pair tag values
  EXPIRY: true;             -- an unpaired VSS expires at the skew bound
  TAG_START: true;          -- a frame starts only when the pair tags of both heads agree
  OWN_STAGE: true;          -- a dropped frame discards only its own staged chunks
  END_ENTRY: true;          -- a dropped frame that reached the packer is ended there by a drop entry
  SILENT_DROP: true;        -- a head frame is dropped when the other link has no frame to pair
  TABLE_CUT: true;          -- the writer cuts a frame of which a table lost a descriptor
  FRAME_RELEASE: true;      -- a flagged frame descriptor frees the words of the link's lost descriptors
  RELEASE_WAIT: true;       -- a link stages nothing while its flagged release is due
  LOST_WORDS_OWN: false;    -- an overflow on the words of chunks whose descriptors were lost is the picture's own

type
  link_t: 0..1;
  word_t: 0..WORDS-1;
  used_t: 0..WORDS;
  length_t: 1..MAX_WORDS;
  offset_t: 0..MAX_WORDS-1;
  line_t: 0..LINES-1;
  slice_t: 0..SLICES-1;
  picture_t: 0..FRAMES;
  tag_t: 0..TAGS-1;
  fill_t: 0..TABLE;
  read_t: 0..2;
  position_t: 0..LINES * 2 * SLICES;

  content_t: record         -- a stored word, not in the hardware
    picture: picture_t;
    line: line_t;
    slice: slice_t;
    offset: offset_t;
    stranded: boolean;      -- its descriptor was lost, or it was stored after a loss in its frame
  end;

  kind_t: enum { CHUNK_DESC, FRAME_DESC, ERROR_DESC };

  descriptor_t: record
    kind: kind_t;
    start: word_t;          -- chunk, write pointer of an error descriptor, first word of a flagged frame
    length: length_t;
    line: line_t;
    slice: slice_t;
    tag: tag_t;             -- frame descriptor
    cut: boolean;           -- frame descriptor: the link's previous frame lost entries
    release: boolean;       -- frame descriptor: frees the words before start
    picture: picture_t;     -- not in the hardware
  end;

  staged_t: record
    link: link_t;
    chunk: descriptor_t;
    discard: boolean;       -- stepped through without reads
    current: boolean;       -- belongs to the frame being taken
    frame_last: boolean;
  end;

  source_t: record
    sent: picture_t;        -- VSS sent so far
    in_frame: boolean;      -- chunks of frame sent follow
    line: line_t;
    slice: slice_t;
    offset: offset_t;       -- next word of the chunk
    missing: boolean;       -- the chunk never reaches the receiver's output
  end;

  writer_t: record
    write: word_t;
    free: word_t;
    used: used_t;
    dropping: boolean;      -- the link's frame was cut, up to its next frame mark
    error_due: boolean;     -- an error descriptor follows
    busy: boolean;          -- a chunk is partly written
    cut_due: boolean;       -- a table lost a descriptor of the frame
    loss_seen: boolean;     -- a descriptor was lost since the table took a flagged frame descriptor
    start: word_t;
    words: 0..MAX_WORDS;
  end;

  table_t: record
    count: fill_t;
    entry: array [0..TABLE-1] of descriptor_t;
    skipping: boolean;      -- a descriptor was lost, up to the next frame descriptor that fits
  end;

  data_t: record
    link: link_t;
    chunk: staged_t;
    first: boolean;         -- first read of the chunk
    last: boolean;          -- last read of the chunk
    low: content_t;         -- half 0, defined when it belongs to the chunk
    high: content_t;
  end;

  fault_t: enum { CLEAN, MISSING, CHUNK_ERROR, LOST };

  vss_t: enum { SEEN, HEADER, MARK_LOST };

var
  -- links, receivers and deskew FIFOs
  source: array [link_t] of source_t;
  receiving: array [link_t] of boolean;          -- Frame state
  searching: array [link_t] of boolean;          -- after an uncorrectable header, until a clean VSS
  losing: array [link_t] of boolean;             -- the FIFO drops entries up to the next frame mark
  mark_tag: array [link_t] of tag_t;             -- frame mark on its way to the writer, undefined if none
  mark_cut: array [link_t] of boolean;
  faults_left: 0..FAULTS;

  -- pairing
  waiting: array [link_t] of boolean;
  lines: array [link_t] of 0..LINE_BOUND;        -- line starts since the waiting VSS
  tag: tag_t;                                    -- tag of the latest VSS

  -- reorder buffers and tables
  writer: array [link_t] of writer_t;
  memory: array [link_t] of array [word_t] of content_t;
  arriving: array [link_t] of descriptor_t;      -- descriptor on its way, undefined if none
  table: array [link_t] of table_t;

  -- merge
  in_frame: boolean;
  line: line_t;
  link: link_t;
  slice: slice_t;
  active_line: line_t;
  stage: array [0..STAGE] of staged_t;           -- chunk being read in 0, undefined where empty
  reads_done: read_t;
  frame_sent: boolean;                           -- a read of the frame being taken was issued
  terminate: boolean;                            -- a drop entry is due
  release_due: array [link_t] of boolean;        -- a flagged frame descriptor was removed
  release_word: array [link_t] of word_t;        -- its first word, undefined if no release is due

  -- checks, not in the hardware
  frame_picture: picture_t;                      -- picture of the frame being taken
  disturbed: array [picture_t] of boolean;       -- a fault or an overflow lost part of the picture
  queued: array [link_t] of array [picture_t] of boolean;   -- frame descriptor entered the table
  dropped: array [link_t] of array [picture_t] of boolean;  -- the merge dropped the frame
  delivered: array [picture_t] of boolean;
  packing: boolean;                              -- the packer holds part of a frame
  packing_picture: picture_t;
  packing_next: position_t;
  packing_gap: boolean;
  packing_line: line_t;
  stranding: array [link_t] of boolean;          -- the writer stores a frame that lost a descriptor

-- HELPERS

function length_of(l: link_t; picture: picture_t; line: line_t; slice: slice_t): length_t;
begin
  return 1 + (l + picture + line + slice) % MAX_WORDS;
end;

function reads_of(start: word_t; length: length_t): read_t;
begin
  return ((start % 2) + length - 1) / 2 + 1;
end;

function covers(chunk: descriptor_t; word: word_t): boolean;
begin
  return (word + WORDS - chunk.start) % WORDS < chunk.length;
end;

-- Each read frees the words of the entry that it read, so the chunk being
-- read holds only the words of the entries still to come.
function holds(i: 0..STAGE; l: link_t; word: word_t): boolean;
begin
  if isundefined(stage[i].link) then
    return false;
  elsif stage[i].link != l | !covers(stage[i].chunk, word) then
    return false;
  elsif i > 0 then
    return true;
  endif;
  return ((stage[0].chunk.start % 2) + (word + WORDS - stage[0].chunk.start) % WORDS) / 2 >= reads_done;
end;

function owned(l: link_t; word: word_t): boolean;
begin
  for i: 0..TABLE-1 do
    if i < table[l].count then
      if table[l].entry[i].kind = CHUNK_DESC & covers(table[l].entry[i], word) then
        return true;
      endif;
    endif;
  endfor;
  if !isundefined(arriving[l].kind) then
    if arriving[l].kind = CHUNK_DESC & covers(arriving[l], word) then
      return true;
    endif;
  endif;
  for i: 0..STAGE do
    if holds(i, l, word) then
      return true;
    endif;
  endfor;
  if writer[l].busy then
    if (word + WORDS - writer[l].start) % WORDS < writer[l].words then
      return true;
    endif;
  endif;
  return false;
end;

procedure disturb(l: link_t);
begin
  disturbed[source[l].sent] := true;
end;

-- An overflow is the picture's own unless it would have found room without
-- the words that wait for a flagged release: those stored for a frame after
-- its table lost one of the frame's descriptors, and those of the lost chunks
-- themselves unless LOST_WORDS_OWN.
procedure overflow(l: link_t);
var stranded: used_t;
begin
  stranded := 0;
  for w: word_t do
    if !isundefined(memory[l][w].picture) then
      if memory[l][w].stranded then
        stranded := stranded + 1;
      endif;
    endif;
  endfor;
  if writer[l].used - stranded >= WORDS - 1 then
    disturb(l);
  endif;
end;

procedure pop(l: link_t);
begin
  for i: 0..TABLE-1 do
    if i + 1 < TABLE then
      table[l].entry[i] := table[l].entry[i + 1];
    endif;
  endfor;
  undefine table[l].entry[TABLE-1];
  table[l].count := table[l].count - 1;
end;

function stage_room(): boolean;
begin
  return isundefined(stage[STAGE].link);
end;

procedure push_stage(item: staged_t);
var placed: boolean;
begin
  placed := false;
  for i: 0..STAGE do
    if !placed & isundefined(stage[i].link) then
      stage[i] := item;
      placed := true;
    endif;
  endfor;
  if isundefined(reads_done) then
    reads_done := 0;
  endif;
end;

procedure next_chunk();
begin
  for i: 0..STAGE-1 do
    stage[i] := stage[i + 1];
  endfor;
  undefine stage[STAGE];
  if isundefined(stage[0].link) then
    undefine reads_done;
  else
    reads_done := 0;
  endif;
end;

-- RELEASE
-- A release frees the words from the free pointer up to a stop word: the
-- entry after a read, the end of a chunk after its last read or its step, the
-- write pointer that an error descriptor carries, or a flagged frame's first
-- word. Every word that it frees must be in use and owned by no chunk.

procedure release_to(l: link_t; stop: word_t);
var count: used_t;
begin
  count := (stop + WORDS - writer[l].free) % WORDS;
  assert count <= writer[l].used "release of words not in use";
  for i: 0..WORDS-1 do
    if i < count then
      assert !owned(l, (writer[l].free + i) % WORDS) "release of words of an owned chunk";
      undefine memory[l][(writer[l].free + i) % WORDS];
    endif;
  endfor;
  writer[l].free := stop;
  writer[l].used := writer[l].used - count;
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
    & isundefined(mark_tag[l]);
end;

-- PAIRING
-- A VSS takes the tag of the other link's waiting VSS, or else a new tag and
-- waits, replacing its own link's waiting VSS.

procedure expire(l: link_t);
begin
  waiting[l] := false;
  undefine lines[l];
end;

procedure pair_vss(l: link_t; var frame_tag: tag_t);
begin
  if waiting[1 - l] then
    frame_tag := tag;
    expire(1 - l);
  else
    tag := (tag + 1) % TAGS;
    frame_tag := tag;
    waiting[l] := true;
    lines[l] := 0;
  endif;
end;

-- Line starts are counted in Frame and in Idle, where headers are parsed.
procedure line_start(l: link_t);
begin
  if waiting[l] & !searching[l] & EXPIRY then
    lines[l] := lines[l] + 1;
    if lines[l] >= LINE_BOUND then
      expire(l);
    endif;
  endif;
end;

procedure line_end(l: link_t);
begin
  if waiting[l] & EXPIRY & LINES <= 2 then
    if lines[l] = LINES then
      expire(l);
    endif;
  endif;
end;

-- WRITERS

procedure send_descriptor(l: link_t; kind: kind_t);
var desc: descriptor_t;
begin
  undefine desc;
  desc.kind := kind;
  desc.picture := source[l].sent;
  arriving[l] := desc;
end;

procedure cut_writer(l: link_t);
begin
  writer[l].dropping := true;
  writer[l].cut_due := false;
  stranding[l] := false;
  writer[l].busy := false;
  writer[l].words := 0;
  undefine writer[l].start;
end;

procedure write_word(l: link_t; length: length_t);
var content: content_t;
begin
  if writer[l].dropping then
    return;
  endif;
  if writer[l].used = WORDS - 1 then
    overflow(l);
    writer[l].error_due := true;
    cut_writer(l);
    return;
  endif;
  assert !owned(l, writer[l].write) "word overwritten while owned";
  content.picture := source[l].sent;
  content.line := source[l].line;
  content.slice := source[l].slice;
  content.offset := source[l].offset;
  content.stranded := stranding[l];
  memory[l][writer[l].write] := content;
  if source[l].offset = 0 then
    writer[l].busy := true;
    writer[l].start := writer[l].write;
    writer[l].words := 0;
  endif;
  assert writer[l].busy "chunk written from its middle";
  writer[l].words := writer[l].words + 1;
  writer[l].write := (writer[l].write + 1) % WORDS;
  writer[l].used := writer[l].used + 1;
  if source[l].offset + 1 = length then
    send_descriptor(l, CHUNK_DESC);
    arriving[l].start := writer[l].start;
    arriving[l].length := length;
    arriving[l].line := source[l].line;
    arriving[l].slice := source[l].slice;
    writer[l].busy := false;
    writer[l].words := 0;
    undefine writer[l].start;
  endif;
end;

-- A frame mark after a cut, or one that says that entries were lost,
-- restarts the writer if a word is free, and otherwise cuts the new frame
-- at once.
procedure write_mark(l: link_t; frame_tag: tag_t; cut: boolean);
begin
  assert !writer[l].busy | writer[l].dropping | cut "frame mark inside a chunk";
  writer[l].cut_due := false;
  stranding[l] := false;
  if writer[l].dropping | cut then
    cut_writer(l);
    if writer[l].used < WORDS - 1 then
      writer[l].dropping := false;
    else
      overflow(l);
      writer[l].error_due := true;
    endif;
  endif;
  send_descriptor(l, FRAME_DESC);
  arriving[l].tag := frame_tag;
  arriving[l].cut := cut;
  arriving[l].release := writer[l].loss_seen;
  if writer[l].loss_seen then
    arriving[l].start := writer[l].write;
  endif;
end;

-- LINKS

ruleset l: link_t do

  ruleset kind: vss_t do
    rule "VSS"
      vss_allowed(l) & (kind = SEEN | faults_left > 0)
    ==>
    var frame_tag: tag_t;
    begin
      source[l].sent := source[l].sent + 1;
      source[l].in_frame := true;
      source[l].line := 0;
      source[l].slice := 0;
      source[l].offset := 0;
      if kind != SEEN then
        faults_left := faults_left - 1;
        disturb(l);
      endif;
      if kind = HEADER then
        -- a receiver in Frame marks its frame cut
        if receiving[l] & !losing[l] then
          if !writer[l].dropping then
            writer[l].error_due := true;
          endif;
          cut_writer(l);
        endif;
        receiving[l] := false;
        searching[l] := true;
      else
        receiving[l] := true;
        searching[l] := false;
        pair_vss(l, frame_tag);
        if kind = MARK_LOST then
          losing[l] := true;
        else
          mark_tag[l] := frame_tag;
          mark_cut[l] := losing[l];
          losing[l] := false;
        endif;
      endif;
      line_start(l);
    end;
  endruleset;

  -- A frame mark waits for every earlier descriptor, to keep its own last.
  rule "frame mark"
    !isundefined(mark_tag[l]) & isundefined(arriving[l].kind) & !writer[l].error_due
  ==>
  begin
    write_mark(l, mark_tag[l], mark_cut[l]);
    undefine mark_tag[l];
    undefine mark_cut[l];
  end;

  ruleset fault: fault_t do
    rule "chunk word"
      source[l].in_frame & isundefined(mark_tag[l]) & !writer[l].cut_due
      & (fault = CLEAN | faults_left > 0)
      & (fault != MISSING | source[l].offset = 0)
      & (fault = CLEAN | fault = MISSING | (receiving[l] & (source[l].offset = 0 | !source[l].missing)))
      & (fault != LOST | !losing[l])
      & (source[l].offset + 1 < length_of(l, source[l].sent, source[l].line, source[l].slice)
         | isundefined(arriving[l].kind))
      & (source[l].offset + 1 < length_of(l, source[l].sent, source[l].line, source[l].slice)
         | source[l].slice < SLICES - 1
         | (source[l].line + 1 != LINE_BOUND - 1 & source[l].line + 1 != LINES)
         | source[1 - l].sent >= source[l].sent)
    ==>
    var passed_on: boolean;
    var length: length_t;
    begin
      length := length_of(l, source[l].sent, source[l].line, source[l].slice);
      if source[l].offset = 0 then
        source[l].missing := fault = MISSING;
      endif;
      if fault != CLEAN then
        faults_left := faults_left - 1;
        disturb(l);
      endif;
      passed_on := receiving[l] & !source[l].missing;

      if passed_on & fault = CHUNK_ERROR then
        -- chunk error: an error mark, and Idle until the next VSS
        receiving[l] := false;
        if !losing[l] then
          if !writer[l].dropping then
            writer[l].error_due := true;
          endif;
          cut_writer(l);
        endif;
      elsif passed_on & fault = LOST then
        losing[l] := true;
      elsif passed_on & !losing[l] then
        write_word(l, length);
      endif;

      -- next word, and the HSS of the next line right after a line's last chunk
      if source[l].offset + 1 < length then
        source[l].offset := source[l].offset + 1;
      else
        source[l].offset := 0;
        undefine source[l].missing;
        if source[l].slice < SLICES - 1 then
          source[l].slice := source[l].slice + 1;
        else
          if passed_on & fault != CHUNK_ERROR then
            line_end(l);
          endif;
          if source[l].line < LINES - 1 then
            source[l].slice := 0;
            source[l].line := source[l].line + 1;
            line_start(l);
          else
            source[l].in_frame := false;
            undefine source[l].line;
            undefine source[l].slice;
            receiving[l] := false;
          endif;
        endif;
      endif;
    end;
  endruleset;

  -- The cut reaches the writer before its next word. A frame mark taken
  -- before it starts the next frame, which the cut leaves alone.
  rule "table cut"
    writer[l].cut_due
  ==>
  begin
    cut_writer(l);
  end;

  rule "error descriptor"
    writer[l].error_due & isundefined(arriving[l].kind)
  ==>
  begin
    send_descriptor(l, ERROR_DESC);
    arriving[l].start := writer[l].write;
    writer[l].error_due := false;
  end;

  -- A full table loses the descriptor and then every chunk and error
  -- descriptor up to the next frame descriptor that fits. Each loss at a full
  -- table is reported to the writer, whose frame descriptors then carry the
  -- release flag until the table takes one.
  rule "descriptor arrives"
    !isundefined(arriving[l].kind)
  ==>
  begin
    if table[l].count = TABLE | (table[l].skipping & arriving[l].kind != FRAME_DESC) then
      if table[l].count = TABLE then
        disturbed[arriving[l].picture] := true;
        table[l].skipping := true;
        writer[l].cut_due := TABLE_CUT;
        writer[l].loss_seen := FRAME_RELEASE;
        stranding[l] := true;
      endif;
      if arriving[l].kind = CHUNK_DESC & !LOST_WORDS_OWN then
        for w: word_t do
          if covers(arriving[l], w) & !isundefined(memory[l][w].picture) then
            memory[l][w].stranded := true;
          endif;
        endfor;
      endif;
    else
      table[l].entry[table[l].count] := arriving[l];
      table[l].count := table[l].count + 1;
      table[l].skipping := false;
      if arriving[l].kind = FRAME_DESC then
        queued[l][arriving[l].picture] := true;
        if arriving[l].release then
          writer[l].loss_seen := false;
        endif;
      endif;
    endif;
    undefine arriving[l];
  end;

endruleset;

-- MERGE

procedure drop_frame();
begin
  assert disturbed[frame_picture] "frame dropped without a cause of its own";
  for l: link_t do
    assert !dropped[l][frame_picture] "frame dropped twice";
    dropped[l][frame_picture] := true;
  endfor;
  for i: 0..STAGE do
    if !isundefined(stage[i].link) then
      if stage[i].current | !OWN_STAGE then
        stage[i].discard := true;
      endif;
    endif;
  endfor;
  if frame_sent & END_ENTRY then
    terminate := true;
  endif;
  frame_sent := false;
  in_frame := false;
  undefine line;
  undefine link;
  undefine slice;
  undefine active_line;
  undefine frame_picture;
end;

-- A flagged frame descriptor makes its release due when it is removed. A
-- second one removed before the release gives its own word.
procedure remove_frame(l: link_t);
begin
  if table[l].entry[0].release then
    release_due[l] := true;
    release_word[l] := table[l].entry[0].start;
  endif;
  pop(l);
end;

function both_frames(): boolean;
begin
  return !in_frame & table[0].count > 0 & table[1].count > 0
    & table[0].entry[0].kind = FRAME_DESC & table[1].entry[0].kind = FRAME_DESC;
end;

rule "frame start"
  both_frames() & (table[0].entry[0].tag = table[1].entry[0].tag | !TAG_START)
==>
begin
  assert table[0].entry[0].picture = table[1].entry[0].picture "frame of two pictures";
  frame_picture := table[0].entry[0].picture;
  remove_frame(0);
  remove_frame(1);
  in_frame := true;
  line := 0;
  link := 0;
  slice := 0;
  frame_sent := false;
  for i: 0..STAGE do
    if !isundefined(stage[i].link) then
      stage[i].current := false;
    endif;
  endfor;
end;

procedure drop_alone(l: link_t);
var picture: picture_t;
begin
  picture := table[l].entry[0].picture;
  assert disturbed[picture] "frame dropped without a cause of its own";
  assert !dropped[l][picture] "frame dropped twice";
  dropped[l][picture] := true;
  remove_frame(l);
end;

-- The older of two unequal tags is the one that the other leads by less than
-- half the tag range.
rule "unpaired frame"
  both_frames() & table[0].entry[0].tag != table[1].entry[0].tag & TAG_START
==>
begin
  if (table[1].entry[0].tag + TAGS - table[0].entry[0].tag) % TAGS < TAGS / 2 then
    drop_alone(0);
  else
    drop_alone(1);
  endif;
end;

-- A head frame whose VSS no longer waits for a partner is dropped when the
-- other link has no frame in its table and none on its way.
ruleset l: link_t do
  rule "silent partner"
    !in_frame & table[l].count > 0 & table[l].entry[0].kind = FRAME_DESC
    & table[1 - l].count = 0 & isundefined(mark_tag[1 - l])
    & (isundefined(arriving[1 - l].kind) | arriving[1 - l].kind != FRAME_DESC)
    & !(waiting[l] & tag = table[l].entry[0].tag) & SILENT_DROP
  ==>
  begin
    drop_alone(l);
  end;
endruleset;

function head_wrong(head: descriptor_t): boolean;
begin
  if head.kind != CHUNK_DESC then
    return true;
  elsif head.slice != slice then
    return true;
  elsif link = 0 & slice = 0 then
    return false;
  else
    return head.line != active_line;
  endif;
end;

rule "expected head"
  in_frame & table[link].count > 0
  & ((stage_room() & !(release_due[link] & RELEASE_WAIT)) | head_wrong(table[link].entry[0]))
==>
var head: descriptor_t;
var item: staged_t;
begin
  head := table[link].entry[0];
  if head_wrong(head) then
    drop_frame();
  else
    if link = 0 & slice = 0 then
      active_line := head.line;
    endif;
    pop(link);
    item.link := link;
    item.chunk := head;
    item.discard := false;
    item.current := true;
    item.frame_last := false;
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
      item.frame_last := true;
      in_frame := false;
      frame_sent := false;
      undefine line;
      undefine link;
      undefine slice;
      undefine active_line;
      undefine frame_picture;
    endif;
    push_stage(item);
  endif;
end;

-- Outside a frame every head that is not a frame descriptor is dropped. A
-- chunk goes through the staging queue so that its words are freed in order,
-- and an error descriptor waits for the reads to end and frees the words
-- before its write pointer.
ruleset l: link_t do
  rule "drop head"
    !in_frame & table[l].count > 0 & table[l].entry[0].kind != FRAME_DESC
    & (table[l].entry[0].kind = CHUNK_DESC -> stage_room() & !(release_due[l] & RELEASE_WAIT))
    & (table[l].entry[0].kind = ERROR_DESC -> isundefined(stage[0].link) & !release_due[0] & !release_due[1])
  ==>
  var item: staged_t;
  begin
    if table[l].entry[0].kind = ERROR_DESC then
      release_to(l, table[l].entry[0].start);
    else
      assert disturbed[table[l].entry[0].picture] "chunk of a clean picture dropped";
      item.link := l;
      item.chunk := table[l].entry[0];
      item.discard := true;
      item.current := false;
      item.frame_last := false;
      push_stage(item);
    endif;
    pop(l);
  end;
endruleset;

-- A dropped chunk steps through all its entries in one move, which frees
-- what its steps free one entry at a time.
rule "step"
  !isundefined(stage[0].link) & stage[0].discard
==>
var l: link_t;
var chunk: descriptor_t;
begin
  l := stage[0].link;
  chunk := stage[0].chunk;
  next_chunk();
  release_to(l, (chunk.start + chunk.length) % WORDS);
end;

-- The release of a removed flagged frame descriptor waits until no chunk of
-- either link is staged or read. Link 0's goes first.
ruleset l: link_t do
  rule "flagged release"
    release_due[l] & isundefined(stage[0].link) & (l = 0 | !release_due[0])
  ==>
  begin
    release_to(l, release_word[l]);
    release_due[l] := false;
    undefine release_word[l];
  end;
endruleset;

-- PACKER
-- The packer takes each read in the order of the reads, and checks what it
-- takes.

procedure check_half(half: content_t; chunk: descriptor_t);
begin
  if !isundefined(half.picture) then
    assert half.picture = chunk.picture & half.line = chunk.line & half.slice = chunk.slice
      "read data of another chunk";
  endif;
end;

procedure close_packer();
begin
  packing := false;
  undefine packing_picture;
  undefine packing_next;
  undefine packing_gap;
  undefine packing_line;
end;

procedure pack(data: data_t);
var l: link_t;
var chunk: descriptor_t;
var position: position_t;
begin
  l := data.link;
  chunk := data.chunk.chunk;
  check_half(data.low, chunk);
  check_half(data.high, chunk);
  if data.first then
    position := (chunk.line * 2 + l) * SLICES + chunk.slice;
    if !packing then
      packing := true;
      packing_picture := chunk.picture;
      packing_next := 0;
      packing_gap := false;
    endif;
    assert chunk.picture = packing_picture "bytes of two pictures in one packer frame";
    assert position >= packing_next "chunk out of picture order";
    if l = 1 then
      assert position >= SLICES & chunk.line = packing_line "line of link 1 differs from link 0";
    elsif position > packing_next | packing_next % (2 * SLICES) = 0 then
      packing_line := chunk.line;
    endif;
    if position > packing_next then
      packing_gap := true;
    endif;
    packing_next := position + 1;
  endif;
  if data.last & data.chunk.frame_last then
    assert !packing_gap & packing_next = LINES * 2 * SLICES "frame ended with chunks missing";
    for p: picture_t do
      if p >= packing_picture then
        assert !delivered[p] "frames out of order";
      endif;
    endfor;
    delivered[packing_picture] := true;
    close_packer();
  endif;
end;

rule "read"
  !isundefined(stage[0].link) & !stage[0].discard & !terminate
==>
var data: data_t;
var l: link_t;
var word: word_t;
begin
  l := stage[0].link;
  undefine data;
  data.link := l;
  data.chunk := stage[0];
  data.first := reads_done = 0;
  data.last := reads_done + 1 = reads_of(stage[0].chunk.start, stage[0].chunk.length);
  word := ((stage[0].chunk.start / 2 + reads_done) * 2) % WORDS;
  if covers(stage[0].chunk, word) then
    assert !isundefined(memory[l][word].picture) "read of a word not written";
    data.low := memory[l][word];
  endif;
  if covers(stage[0].chunk, word + 1) then
    assert !isundefined(memory[l][word + 1].picture) "read of a word not written";
    data.high := memory[l][word + 1];
  endif;
  if stage[0].current then
    frame_sent := true;
  endif;
  pack(data);
  if data.last then
    next_chunk();
    release_to(l, (data.chunk.chunk.start + data.chunk.chunk.length) % WORDS);
  else
    reads_done := reads_done + 1;
    release_to(l, ((data.chunk.chunk.start / 2 + reads_done) * 2) % WORDS);
  endif;
end;

-- The drop entry ends the dropped frame's bytes in the packer.
rule "drop entry"
  terminate
==>
begin
  assert packing "drop entry without bytes of its frame";
  close_packer();
  terminate := false;
end;

-- END OF THE STIMULUS
-- Every state without a move must be one of these: all sent, nothing on its
-- way, and the merge waiting for a table that is empty.

function at_rest(): boolean;
begin
  return !source[0].in_frame & source[0].sent = FRAMES
    & !source[1].in_frame & source[1].sent = FRAMES
    & isundefined(arriving[0].kind) & isundefined(arriving[1].kind)
    & isundefined(mark_tag[0]) & isundefined(mark_tag[1])
    & !writer[0].error_due & !writer[1].error_due
    & !writer[0].cut_due & !writer[1].cut_due
    & !release_due[0] & !release_due[1]
    & isundefined(stage[0].link)
    & !terminate
    & (in_frame -> table[link].count = 0)
    & (!in_frame -> table[0].count = 0 & table[1].count = 0);
end;

rule "quiet"
  at_rest()
==>
begin
end;

invariant "clean picture lost"
  at_rest() -> forall p: picture_t do p = 0 | disturbed[p] | delivered[p] endforall;

invariant "frame neither delivered nor dropped"
  at_rest() -> forall l: link_t do forall p: picture_t do
    !queued[l][p] | delivered[p] | dropped[l][p] | (in_frame & frame_picture = p)
    | exists i: 0..TABLE-1 do i < table[l].count & table[l].entry[i].kind = FRAME_DESC & table[l].entry[i].picture = p endexists
  endforall endforall;


startstate
begin
  for l: link_t do
    source[l].sent := 0;
    source[l].in_frame := false;
    undefine source[l].line;
    undefine source[l].slice;
    source[l].offset := 0;
    undefine source[l].missing;
    receiving[l] := false;
    searching[l] := false;
    losing[l] := false;
    undefine mark_tag[l];
    undefine mark_cut[l];
    waiting[l] := false;
    undefine lines[l];
    writer[l].write := 0;
    writer[l].free := 0;
    writer[l].used := 0;
    writer[l].dropping := false;
    writer[l].error_due := false;
    writer[l].busy := false;
    writer[l].cut_due := false;
    writer[l].loss_seen := false;
    writer[l].words := 0;
    undefine writer[l].start;
    undefine memory[l];
    stranding[l] := false;
    undefine arriving[l];
    table[l].count := 0;
    undefine table[l].entry;
    table[l].skipping := false;
    release_due[l] := false;
    undefine release_word[l];
    for p: picture_t do
      queued[l][p] := false;
      dropped[l][p] := false;
    endfor;
  endfor;
  faults_left := FAULTS;
  tag := 0;
  in_frame := false;
  undefine line;
  undefine link;
  undefine slice;
  undefine active_line;
  undefine stage;
  undefine reads_done;
  frame_sent := false;
  terminate := false;
  undefine frame_picture;
  for p: picture_t do
    disturbed[p] := false;
    delivered[p] := false;
  endfor;
  packing := false;
  undefine packing_picture;
  undefine packing_next;
  undefine packing_gap;
  undefine packing_line;
end;
