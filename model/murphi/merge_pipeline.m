const
  WORDS: 6;                 -- reorder buffer words per link, one always free
  SLOTS: 12;                -- four-byte slots per link, two a word
  ENTRIES: 3;               -- read entries per link, four slots each
  PAIRS: 1;                 -- bank pairs, entry e in pair e % PAIRS
  TABLE: 2;                 -- descriptor table entries per link
  QUEUE: 2;                 -- packer input queue, credits of the merge
  WRITE_QUEUE: 2;           -- reorder buffer write queue
  CHUNKS: 2;                -- chunks per link and frame, as two lines of one slice or one line of two
  SHORT: 4;                 -- chunk length in slots, SHORT and SHORT + 1 in turn
  FRAMES: 2;                -- frames sent on each link
  FAULTS: 1;                -- chunk errors and lost deskew entries, together
  PACKER_STALLS: false;     -- the packer may leave its queue untouched in a cycle
  TAG_START: true;          -- a frame starts only when the pair tags of both heads agree
  OWN_STAGE: true;          -- a dropped frame discards only its own staged chunks
  END_ENTRY: true;          -- a dropped frame that reached the packer is ended there by a drop entry
  TABLE_CUT: true;          -- the writer cuts a frame of which a table lost a descriptor
  FRAME_RELEASE: true;      -- a flagged frame descriptor frees the words of the link's lost descriptors
  RELEASE_WAIT: true;       -- a link stages nothing while its flagged release is due
  LOST_WORDS_OWN: false;    -- an overflow on the words of chunks whose descriptors were lost is the picture's own

type
  link_t: 0..1;
  word_t: 0..WORDS-1;
  slot_t: 0..SLOTS-1;
  lane_t: 0..3;
  used_t: 0..WORDS;
  entry_t: 0..ENTRIES-1;
  length_t: SHORT..SHORT+1;
  offset_t: 0..SHORT;
  line_t: 0..1;
  slice_t: 0..1;
  frame_t: 0..FRAMES;       -- frame number, also the pair tag
  index_t: 0..2*CHUNKS-1;   -- place of a chunk in picture order, not in the hardware
  sent_t: 0..2*CHUNKS;
  serial_t: 0..FRAMES*CHUNKS-1;   -- chunk number of a link, not in the hardware
  fill_t: 0..TABLE;
  credit_t: 0..QUEUE;
  queued_t: 0..WRITE_QUEUE;
  reads_t: 0..2;
  fault_t: enum { NONE, ERROR_0, ERROR_1, LOSS_0, LOSS_1 };
  kind_t: enum { CHUNK_DESC, FRAME_DESC, ERROR_DESC };

  content_t: record         -- a stored slot, not in the hardware
    serial: serial_t;
    offset: offset_t;
    stranded: boolean;      -- its descriptor was lost, or it was taken after a loss in its frame
  end;

  descriptor_t: record
    kind: kind_t;
    start: slot_t;          -- chunk, or the write pointer of an error descriptor
    length: length_t;
    line: line_t;
    slice: slice_t;
    tag: frame_t;           -- frame descriptor
    cut: boolean;           -- frame descriptor: the link's previous frame lost entries
    release: boolean;       -- frame descriptor: frees the words before word
    word: word_t;           -- first word of a flagged frame
    serial: serial_t;
    index: index_t;
    frame: frame_t;         -- not in the hardware
  end;

  chunk_t: record           -- staged and current chunk
    link: link_t;
    start: slot_t;
    length: length_t;
    frame_last: boolean;
    discard: boolean;       -- stepped through without reads
    current: boolean;       -- belongs to the frame being taken
    serial: serial_t;
    index: index_t;
    frame: frame_t;
  end;

  queued_word_t: record     -- write queue place
    advance: boolean;       -- the word is complete
    last: boolean;          -- a chunk ends in the word
    end_lane: 0..1;
    data: array [0..1] of content_t;    -- undefined where no byte has arrived
    line: line_t;
    slice: slice_t;
    serial: serial_t;
    index: index_t;
  end;

  source_t: record          -- link and receiver
    frames: frame_t;        -- VSS sent
    in_frame: boolean;
    line: line_t;
    slice: slice_t;
    offset: offset_t;
    serial: serial_t;
    passing: boolean;       -- Frame state, after a chunk error Idle
    losing: boolean;        -- the deskew FIFO drops entries up to the next frame mark
  end;

  writer_t: record
    fill: 0..1;             -- slots in the funnel word
    low: content_t;         -- its first slot
    queued: queued_t;
    queue: array [0..WRITE_QUEUE-1] of queued_word_t;
    chunk_start: slot_t;
    write: word_t;
    free: word_t;
    used: used_t;
    dropping: boolean;      -- the frame was cut, up to the next frame mark
    error_due: boolean;     -- an error descriptor follows
    loss_seen: boolean;     -- a descriptor was lost since the table took a flagged frame descriptor
  end;

var
  -- links and reorder buffer stand-ins
  source: array [link_t] of source_t;
  writer: array [link_t] of writer_t;
  memory: array [link_t] of array [slot_t] of content_t;
  live: array [link_t] of array [serial_t] of boolean;   -- chunk stored and owned by a descriptor or the writer
  issued: array [link_t] of array [serial_t] of boolean; -- its descriptor was sent
  arriving: array [link_t] of descriptor_t;              -- desc_valid and desc, undefined if low
  table_lost: array [link_t] of boolean;                 -- the table lost a descriptor in the last cycle
  faults_left: 0..FAULTS;

  -- merge
  table: array [link_t] of record
    count: fill_t;
    entry: array [0..TABLE-1] of descriptor_t;
    skipping: boolean;                                   -- a descriptor was lost, up to the next frame descriptor that fits
  end;
  in_frame: boolean;
  last_line: line_t;
  last_slice: slice_t;
  line: line_t;
  link: link_t;
  slice: slice_t;
  active_line: line_t;
  staged: array [0..1] of chunk_t;                       -- staging queue, head in 0, undefined if empty
  current: chunk_t;                                      -- chunk being read or stepped, undefined if none
  reads_left: reads_t;                                   -- reads or steps of current still to come
  entry: entry_t;                                        -- entry of the next read of current
  first: boolean;
  read_valid: boolean;
  credits: credit_t;
  frame_sent: boolean;                                   -- a read of the frame being taken was accepted
  terminate: boolean;                                    -- a drop entry is due
  pack_valid: boolean;
  free_valid: array [link_t] of boolean;
  free_addr: array [link_t] of word_t;
  free_serial: array [link_t] of serial_t;              -- chunk read or stepped, undefined for other releases
  free_last: array [link_t] of boolean;                  -- the chunk's last read or step
  release_wait: array [link_t] of boolean;               -- a flagged frame descriptor was removed
  release_word: array [link_t] of word_t;                -- its first word, undefined if no release is due

  -- packer stand-in
  queue: credit_t;
  credit: boolean;

  -- checks, not in the hardware
  taking: frame_t;                                       -- frame being taken
  clean: array [frame_t] of boolean;                     -- no fault or overflow touched the frame
  queued: array [link_t] of array [frame_t] of boolean;  -- frame descriptor entered the table
  dropped: array [link_t] of array [frame_t] of boolean;
  delivered: array [frame_t] of boolean;
  expect: array [link_t] of content_t;                   -- next stream slot of each link
  packing: boolean;                                      -- the packer holds part of a frame
  packing_frame: frame_t;
  packing_next: sent_t;                                  -- next place in picture order
  packing_gap: boolean;
  stranding: array [link_t] of boolean;                  -- the writer takes a frame that lost a descriptor

-- HELPERS

function reads_of(start: slot_t; length: length_t): reads_t;
begin
  return ((start % 4) + length - 1) / 4 + 1;
end;

function length_of(serial: serial_t): length_t;
begin
  return SHORT + serial % 2;
end;

function slices_of(frame: frame_t): 1..2;
begin
  if frame % 2 = 1 then
    return 1;
  else
    return 2;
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

-- A flagged frame descriptor makes its release due when it is removed. A
-- second one removed before the release gives its own word.
procedure remove_frame(l: link_t; desc: descriptor_t);
begin
  if desc.release then
    release_wait[l] := true;
    release_word[l] := desc.word;
  endif;
  pop(l);
end;

procedure push(l: link_t; word: queued_word_t);
begin
  assert writer[l].queued < WRITE_QUEUE "write queue overflow";
  writer[l].queue[writer[l].queued] := word;
  writer[l].queued := writer[l].queued + 1;
end;

-- A cut leaves the chunks without a descriptor unowned. Their words stay
-- until a later release.
procedure cut_writer(l: link_t);
begin
  writer[l].dropping := true;
  writer[l].fill := 0;
  undefine writer[l].low;
  stranding[l] := false;
  writer[l].queued := 0;
  undefine writer[l].queue;
  for s: serial_t do
    if !issued[l][s] then
      live[l][s] := false;
    endif;
  endfor;
end;

procedure disown(l: link_t; desc: descriptor_t);
begin
  if desc.kind = CHUNK_DESC then
    live[l][desc.serial] := false;
    issued[l][desc.serial] := false;
    for k: slot_t do
      if !isundefined(memory[l][k].serial) & !LOST_WORDS_OWN then
        if memory[l][k].serial = desc.serial then
          memory[l][k].stranded := true;
        endif;
      endif;
    endfor;
  endif;
end;

-- Words that hold only slots taken for a frame after its table lost one of
-- the frame's descriptors, or, unless LOST_WORDS_OWN, slots of the lost
-- chunks themselves. They wait for a flagged release, and an overflow on them
-- is not the frame's own.
function stranded_words(l: link_t): used_t;
var stranded: used_t;
var kept: boolean;
var seen: boolean;
begin
  stranded := 0;
  for w: word_t do
    kept := false;
    seen := false;
    for h: 0..1 do
      if !isundefined(memory[l][w * 2 + h].serial) then
        seen := true;
        kept := kept | !memory[l][w * 2 + h].stranded;
      endif;
    endfor;
    if seen & !kept & w != writer[l].write then
      stranded := stranded + 1;
    endif;
  endfor;
  return stranded;
end;

procedure drop_check(l: link_t; frame: frame_t);
begin
  assert !clean[frame] "frame dropped without a cause of its own";
  assert !dropped[l][frame] "frame dropped twice";
  dropped[l][frame] := true;
end;

procedure close_packer();
begin
  packing := false;
  undefine packing_frame;
  undefine packing_next;
  undefine packing_gap;
end;

-- An error mark waits in the deskew FIFO as a frame mark does.
function error_ready(l: link_t): boolean;
begin
  return source[l].in_frame & source[l].passing & !source[l].losing
    & writer[l].queued = 0 & !writer[l].error_due;
end;

function loss_ready(l: link_t): boolean;
begin
  return !source[l].losing & source[l].in_frame & source[l].passing;
end;

-- ONE CLOCK CYCLE
-- go: the link's receiver passes a slot or a frame mark; take: the packer
-- pops; fault: a chunk error or a slot lost at the deskew FIFO of a link.

ruleset go0: boolean; go1: boolean; take: boolean; fault: fault_t do
rule "cycle"
  (fault = NONE | faults_left > 0) & (take | PACKER_STALLS)
  & (fault != ERROR_0 | (go0 & error_ready(0)))
  & (fault != ERROR_1 | (go1 & error_ready(1)))
  & (fault != LOSS_0 | (go0 & loss_ready(0)))
  & (fault != LOSS_1 | (go1 & loss_ready(1)))
==>
var go: array [link_t] of boolean;
var error_mark: array [link_t] of boolean;
var loss: array [link_t] of boolean;
var write: array [link_t] of boolean;
var overflow: array [link_t] of boolean;
var queued_start: array [link_t] of queued_t;
var count_start: array [link_t] of fill_t;
var in_flight: array [link_t] of boolean;
var waiting: array [link_t] of boolean;
var unpaired: array [link_t] of boolean;
var freeing: array [link_t] of boolean;
var error_release: array [link_t] of boolean;
var frame_release: array [link_t] of boolean;
var release_stop: array [link_t] of word_t;
var losing_now: array [link_t] of boolean;
var read_idle: boolean;
var head: array [link_t] of descriptor_t;
var expected: descriptor_t;
var frame_abort: boolean;
var frame_start: boolean;
var take_chunk: boolean;
var staged_room: boolean;
var accept: boolean;
var step: boolean;
var advance: boolean;
var last_read: boolean;
var shared: boolean;
var staged_take: boolean;
var terminate_now: boolean;
var terminate_next: boolean;
var credits_next: 0..QUEUE + 1;
var old_credit: boolean;
var next_pack_valid: boolean;
var next_free_valid: array [link_t] of boolean;
var chunk: chunk_t;
var desc: descriptor_t;
var word: queued_word_t;
var data: content_t;
var owner: chunk_t;
var old_arriving: array [link_t] of descriptor_t;
var released: 0..WORDS;
var slot: slot_t;
var length: 0..SLOTS;
var last: boolean;
var skip: boolean;
var room: boolean;
var first_lane: lane_t;
var last_lane: lane_t;
var end_lane: lane_t;
var pair_tag: frame_t;
var framing: boolean;
var error_start: array [link_t] of boolean;
var mark: array [link_t] of boolean;
var used_start: array [link_t] of used_t;
var stranded_start: array [link_t] of used_t;
begin
  undefine chunk;
  undefine desc;
  go[0] := go0;
  go[1] := go1;
  old_credit := credit;
  frame_abort := false;
  frame_start := false;
  take_chunk := false;
  if fault != NONE then
    faults_left := faults_left - 1;
  endif;
  error_mark[0] := fault = ERROR_0;
  error_mark[1] := fault = ERROR_1;
  loss[0] := fault = LOSS_0;
  loss[1] := fault = LOSS_1;

  -- START OF CYCLE
  -- Frames pair by number, so the pair tag is the frame number, and a VSS
  -- waits while the other link has not sent its own.
  framing := in_frame;
  for l: link_t do
    error_start[l] := writer[l].error_due;
    used_start[l] := writer[l].used;
    -- stranded words matter only to an overflow
    stranded_start[l] := 0;
    if writer[l].used >= WORDS - 2 then
      stranded_start[l] := stranded_words(l);
    endif;
    queued_start[l] := writer[l].queued;
    count_start[l] := table[l].count;
    if table[l].count > 0 then
      head[l] := table[l].entry[0];
    else
      undefine head[l];
    endif;
    in_flight[l] := false;
    losing_now[l] := false;
    if !isundefined(arriving[l].kind) then
      in_flight[l] := arriving[l].kind = FRAME_DESC;
      losing_now[l] := table[l].count = TABLE & FRAME_RELEASE;
    endif;
    waiting[l] := source[l].frames > source[1 - l].frames;
    overflow[l] := false;
    mark[l] := false;
    unpaired[l] := false;
    freeing[l] := false;
    error_release[l] := false;
  endfor;
  read_idle := isundefined(staged[0].link) & isundefined(current.link);

  -- A removed flagged frame descriptor frees its link's words before its
  -- first word once the reads are idle, link 0's first.
  frame_release[0] := release_wait[0] & read_idle;
  frame_release[1] := release_wait[1] & read_idle & !release_wait[0];
  for l: link_t do
    undefine release_stop[l];
    if frame_release[l] then
      release_stop[l] := release_word[l];
    endif;
  endfor;
  if source[0].frames > source[1].frames then
    pair_tag := source[0].frames;
  else
    pair_tag := source[1].frames;
  endif;
  staged_room := isundefined(staged[1].link);

  -- ORDER AND CHECKS
  -- The head of the expected link is judged at once. A frame descriptor
  -- after a cut, or an error descriptor, drops the frame as a cut.
  if in_frame then
    if table[link].count > 0 then
      expected := head[link];
      if expected.kind != CHUNK_DESC | expected.slice != slice then
        frame_abort := true;
      elsif link = 0 & slice = 0 then
        take_chunk := staged_room & !(release_wait[link] & RELEASE_WAIT);
      elsif expected.line != active_line then
        frame_abort := true;
      else
        take_chunk := staged_room & !(release_wait[link] & RELEASE_WAIT);
      endif;
    endif;
  else
    if table[0].count > 0 & table[1].count > 0 then
      if head[0].kind = FRAME_DESC & head[1].kind = FRAME_DESC then
        if head[0].tag = head[1].tag | !TAG_START then
          frame_start := true;
        elsif head[0].tag < head[1].tag then
          unpaired[0] := true;
        else
          unpaired[1] := true;
        endif;
      endif;
    endif;

    -- a head frame whose partner cannot come
    for l: link_t do
      if table[l].count > 0 & table[1 - l].count = 0 & !in_flight[1 - l] then
        if head[l].kind = FRAME_DESC & !(waiting[l] & pair_tag = head[l].tag) then
          unpaired[l] := true;
        endif;
      endif;
    endfor;

    -- outside a frame every other head is dropped, a chunk through the
    -- staging queue and an error descriptor once the reads are idle
    for l: link_t do
      if table[l].count > 0 then
        if head[l].kind = CHUNK_DESC & staged_room & !freeing[0] & !(release_wait[l] & RELEASE_WAIT) then
          freeing[l] := true;
        elsif head[l].kind = ERROR_DESC & read_idle & !error_release[0]
              & !release_wait[0] & !release_wait[1] then
          error_release[l] := true;
        endif;
      endif;
    endfor;
  endif;

  -- BANK ARBITRATION
  -- The read takes its pair unless the write queue is full, which writes.
  for l: link_t do
    write[l] := false;
    if writer[l].queued > 0 & !writer[l].dropping then
      if writer[l].used = WORDS - 1 then
        overflow[l] := true;
      else
        write[l] := true;
      endif;
    endif;
  endfor;
  accept := false;
  if read_valid then
    accept := true;
    if write[current.link] & (writer[current.link].write / 2) % PAIRS = entry % PAIRS then
      if writer[current.link].queued = WRITE_QUEUE then
        accept := false;
      else
        write[current.link] := false;
      endif;
    endif;
  endif;

  -- PACKER
  credit := false;
  if take & queue > 0 then
    queue := queue - 1;
    credit := true;
  endif;
  if pack_valid then
    assert queue < QUEUE "packer queue overflow";
    queue := queue + 1;
  endif;

  -- RELEASE
  for l: link_t do
    if free_valid[l] then
      released := (free_addr[l] + WORDS - writer[l].free) % WORDS;
      if !isundefined(free_serial[l]) then
        assert live[l][free_serial[l]] "release of a chunk not in use";
      endif;
      assert released <= writer[l].used "release of words not in use";
      for i: 0..WORDS-1 do
        if i < released then
          for h: 0..1 do
            slot := ((writer[l].free + i) % WORDS) * 2 + h;
            if !isundefined(memory[l][slot].serial) then
              if isundefined(free_serial[l]) then
                assert !live[l][memory[l][slot].serial] "release of words of another chunk";
              else
                assert memory[l][slot].serial = free_serial[l] | !live[l][memory[l][slot].serial]
                  "release of words of another chunk";
              endif;
              undefine memory[l][slot];
            endif;
          endfor;
        endif;
      endfor;
      writer[l].free := free_addr[l];
      writer[l].used := writer[l].used - released;
      -- a whole buffer counted as none would leave the chunk's words
      if !isundefined(free_serial[l]) then
        if free_last[l] then
          for k: slot_t do
            if !isundefined(memory[l][k].serial) then
              assert memory[l][k].serial != free_serial[l] | k / 2 = writer[l].free
                "release leaves words of its chunk";
            endif;
          endfor;
          live[l][free_serial[l]] := false;
          issued[l][free_serial[l]] := false;
        endif;
      endif;
    endif;
  endfor;

  -- WRITER ACTIONS
  -- A word is written for a chunk that ends in it and again when complete.
  old_arriving := arriving;
  undefine arriving;
  for l: link_t do
    if write[l] then
      word := writer[l].queue[0];
      for h: 0..1 do
        slot := writer[l].write * 2 + h;
        if !isundefined(memory[l][slot].serial) then
          if live[l][memory[l][slot].serial] then
            assert !isundefined(word.data[h].serial) "word overwritten while owned";
            assert word.data[h].serial = memory[l][slot].serial & word.data[h].offset = memory[l][slot].offset
              "word overwritten while owned";
          endif;
        endif;
        memory[l][slot] := word.data[h];
      endfor;
      if word.last then
        length := (writer[l].write * 2 + word.end_lane + SLOTS - writer[l].chunk_start) % SLOTS + 1;
        assert length = length_of(word.serial) "descriptor length differs from the chunk";
        desc.kind := CHUNK_DESC;
        desc.start := writer[l].chunk_start;
        desc.length := length;
        desc.line := word.line;
        desc.slice := word.slice;
        desc.serial := word.serial;
        desc.index := word.index;
        desc.frame := source[l].frames;
        arriving[l] := desc;
        issued[l][word.serial] := true;
        writer[l].chunk_start := (writer[l].write * 2 + word.end_lane + 1) % SLOTS;
      endif;
      if word.advance then
        writer[l].write := (writer[l].write + 1) % WORDS;
        writer[l].used := writer[l].used + 1;
      endif;
      for i: 0..WRITE_QUEUE-2 do
        writer[l].queue[i] := writer[l].queue[i + 1];
      endfor;
      undefine writer[l].queue[WRITE_QUEUE-1];
      writer[l].queued := writer[l].queued - 1;
    endif;

    -- slots of the frame
    if go[l] & source[l].in_frame then
      if error_mark[l] then
        -- chunk error: an error mark, and Idle until the next VSS
        clean[source[l].frames] := false;
        source[l].passing := false;
        if !writer[l].dropping then
          writer[l].error_due := true;
        endif;
        cut_writer(l);
      elsif source[l].passing & loss[l] then
        clean[source[l].frames] := false;
        source[l].losing := true;
      elsif source[l].passing & !source[l].losing & !writer[l].dropping then
        data.serial := source[l].serial;
        data.offset := source[l].offset;
        data.stranded := stranding[l];
        if source[l].offset = 0 then
          assert !live[l][source[l].serial] "chunk number in use";
          live[l][source[l].serial] := true;
        endif;
        last := source[l].offset + 1 = length_of(source[l].serial);
        undefine word;
        word.last := last;
        if last then
          word.line := source[l].line;
          word.slice := source[l].slice;
          word.serial := source[l].serial;
          word.index := source[l].line * 2 * slices_of(source[l].frames) + l * slices_of(source[l].frames)
                        + source[l].slice;
        endif;
        if writer[l].fill = 0 then
          writer[l].fill := 1;
          writer[l].low := data;
          if last then
            word.advance := false;
            word.end_lane := 0;
            word.data[0] := data;
            push(l, word);
          endif;
        else
          word.advance := true;
          if last then
            word.end_lane := 1;
          endif;
          word.data[0] := writer[l].low;
          word.data[1] := data;
          push(l, word);
          writer[l].fill := 0;
          undefine writer[l].low;
        endif;
      endif;

      -- next slot of the link
      if source[l].offset + 1 < length_of(source[l].serial) then
        source[l].offset := source[l].offset + 1;
      else
        source[l].serial := (source[l].serial + 1) % (FRAMES * CHUNKS);
        source[l].offset := 0;
        if source[l].slice < slices_of(source[l].frames) - 1 then
          source[l].slice := source[l].slice + 1;
        elsif source[l].line < CHUNKS / slices_of(source[l].frames) - 1 then
          source[l].slice := 0;
          source[l].line := source[l].line + 1;
        else
          source[l].in_frame := false;
          source[l].passing := false;
          undefine source[l].line;
          undefine source[l].slice;
        endif;
      endif;

    -- a frame mark waits for every earlier word and descriptor, to keep its descriptor last
    elsif go[l] & !source[l].in_frame & source[l].frames < FRAMES & source[1 - l].frames >= source[l].frames
        & queued_start[l] = 0 & !error_start[l] then
      source[l].frames := source[l].frames + 1;
      source[l].in_frame := true;
      source[l].line := 0;
      source[l].slice := 0;
      source[l].offset := 0;
      source[l].passing := true;
      mark[l] := true;
      stranding[l] := false;
      -- after a cut the writer restarts at a word of its own, if one is free
      if writer[l].dropping | source[l].losing then
        cut_writer(l);
        skip := writer[l].chunk_start = writer[l].write * 2 + 1;
        room := used_start[l] + (skip ? 1 : 0) < WORDS - 1;
        if room then
          writer[l].dropping := false;
          if skip then
            writer[l].write := (writer[l].write + 1) % WORDS;
            writer[l].used := writer[l].used + 1;
          endif;
          writer[l].chunk_start := writer[l].write * 2;
        else
          -- the frame's own unless the buffer had room without stranded words
          if used_start[l] + (skip ? 1 : 0) - stranded_start[l] >= WORDS - 1 then
            clean[source[l].frames] := false;
          endif;
          writer[l].error_due := true;
        endif;
      endif;
      undefine desc;
      desc.kind := FRAME_DESC;
      desc.start := 0;
      desc.length := SHORT;
      desc.line := CHUNKS / slices_of(source[l].frames) - 1;
      desc.slice := slices_of(source[l].frames) - 1;
      desc.tag := source[l].frames;
      desc.cut := source[l].losing;
      desc.release := writer[l].loss_seen | losing_now[l];
      if desc.release then
        desc.word := writer[l].dropping ? writer[l].write : writer[l].chunk_start / 2;
      endif;
      desc.serial := 0;
      desc.index := 0;
      desc.frame := source[l].frames;
      arriving[l] := desc;
      source[l].losing := false;
    endif;

    -- an overflow drops the queued words and cuts the frame
    if overflow[l] then
      if used_start[l] - stranded_start[l] >= WORDS - 1 then
        clean[source[l].frames] := false;
      endif;
      writer[l].error_due := true;
      cut_writer(l);
    endif;

    -- A table loss of the last cycle cuts the frame in the same way, but
    -- sends no error descriptor because the table skips the frame anyway.
    -- A frame mark in either cycle starts the next frame, which is left alone.
    if table_lost[l] & !mark[l] then
      cut_writer(l);
    endif;

    -- error descriptor, when no other descriptor is sent
    if error_start[l] & isundefined(arriving[l].kind) then
      undefine desc;
      desc.kind := ERROR_DESC;
      desc.start := writer[l].write * 2;
      desc.length := SHORT;
      desc.frame := source[l].frames;
      arriving[l] := desc;
      writer[l].error_due := false;
    endif;
  endfor;

  -- POPS AND STAGING
  for l: link_t do
    if frame_release[l] then
      release_wait[l] := false;
      undefine release_word[l];
    endif;
  endfor;
  if frame_abort then
    drop_check(0, taking);
    drop_check(1, taking);
    in_frame := false;
    undefine last_line;
    undefine last_slice;
    undefine line;
    undefine link;
    undefine slice;
    undefine active_line;
    undefine taking;
  elsif frame_start then
    last_line := head[0].line;
    last_slice := head[0].slice;
    taking := head[0].frame;
    assert head[0].frame = head[1].frame "frame of two pictures";
    remove_frame(0, head[0]);
    remove_frame(1, head[1]);
    in_frame := true;
    line := 0;
    link := 0;
    slice := 0;
  elsif take_chunk then
    if link = 0 & slice = 0 then
      active_line := head[0].line;
    endif;
    pop(link);
    chunk.link := link;
    chunk.start := expected.start;
    chunk.length := expected.length;
    chunk.serial := expected.serial;
    chunk.index := expected.index;
    chunk.frame := expected.frame;
    chunk.discard := false;
    chunk.current := true;
    chunk.frame_last := false;
    if slice < last_slice then
      slice := slice + 1;
    elsif link = 0 then
      slice := 0;
      link := 1;
    elsif line < last_line then
      slice := 0;
      link := 0;
      line := line + 1;
    else
      chunk.frame_last := true;
      in_frame := false;
      undefine last_line;
      undefine last_slice;
      undefine line;
      undefine link;
      undefine slice;
      undefine active_line;
      undefine taking;
    endif;
  endif;
  for l: link_t do
    if unpaired[l] then
      drop_check(l, head[l].frame);
      remove_frame(l, head[l]);
    elsif !framing & count_start[l] > 0 then
      if error_release[l] then
        pop(l);
      elsif freeing[l] then
        chunk.link := l;
        chunk.start := head[l].start;
        chunk.length := head[l].length;
        chunk.serial := head[l].serial;
        chunk.index := head[l].index;
        chunk.frame := head[l].frame;
        chunk.discard := true;
        chunk.current := false;
        chunk.frame_last := false;
        pop(l);
      endif;
    endif;
  endfor;

  -- DESCRIPTOR TABLES
  -- A full table at the start of the cycle loses the descriptor, and then
  -- every chunk and error descriptor up to the next frame descriptor that
  -- fits. Each loss at a full table is reported to the writer, whose frame
  -- descriptors then carry the release flag until the table takes one.
  for l: link_t do
    table_lost[l] := false;
    if !isundefined(old_arriving[l].kind) then
      if count_start[l] = TABLE then
        clean[old_arriving[l].frame] := false;
        table[l].skipping := true;
        writer[l].loss_seen := FRAME_RELEASE;
        disown(l, old_arriving[l]);
        if !mark[l] then
          table_lost[l] := TABLE_CUT;
          stranding[l] := true;
        endif;
      elsif table[l].skipping & old_arriving[l].kind != FRAME_DESC then
        disown(l, old_arriving[l]);
      else
        table[l].entry[table[l].count] := old_arriving[l];
        table[l].count := table[l].count + 1;
        table[l].skipping := false;
        if old_arriving[l].kind = FRAME_DESC then
          queued[l][old_arriving[l].frame] := true;
          if old_arriving[l].release then
            writer[l].loss_seen := false;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- READS
  -- A dropped chunk steps through its entries without reads. A frame drop
  -- marks its own staged and current chunks dropped.
  step := !isundefined(current.link);
  if step then
    step := current.discard;
  endif;
  advance := accept | step;
  last_read := false;
  if advance then
    last_read := reads_left = 1;
  endif;
  shared := false;
  if !isundefined(current.link) & !isundefined(staged[0].link) then
    shared := staged[0].link = current.link & staged[0].start / 4 = entry & staged[0].discard = current.discard;
  endif;
  staged_take := !isundefined(staged[0].link) & (isundefined(current.link) | (advance & last_read));
  next_pack_valid := false;
  next_free_valid[0] := false;
  next_free_valid[1] := false;
  if accept then
    next_pack_valid := true;
    if current.current then
      frame_sent := true;
    endif;
    first_lane := first ? current.start % 4 : 0;
    end_lane := (current.start % 4 + current.length - 1) % 4;
    last_lane := (last_read & !shared) ? end_lane : 3;
    for k: lane_t do
      if first_lane <= k & k <= last_lane then
        if shared & k > end_lane then
          owner := staged[0];
        else
          owner := current;
        endif;
        data := memory[current.link][entry * 4 + k];
        assert !isundefined(data.serial) "read data of another chunk";
        assert data.serial = owner.serial "read data of another chunk";
        if isundefined(expect[current.link].serial) then
          assert data.offset = 0 "chunk passed on from its middle";
        else
          assert data.serial > expect[current.link].serial
                 | (data.serial = expect[current.link].serial & data.offset = expect[current.link].offset)
            "chunk bytes out of order";
          assert data.serial = expect[current.link].serial | data.offset = 0 "chunk passed on from its middle";
        endif;
        if data.offset = 0 then
          if !packing then
            packing := true;
            packing_frame := owner.frame;
            packing_next := 0;
            packing_gap := false;
          endif;
          assert owner.frame = packing_frame "bytes of two frames in one packer frame";
          assert owner.index >= packing_next "chunk out of picture order";
          if owner.index > packing_next then
            packing_gap := true;
          endif;
          packing_next := owner.index + 1;
        endif;
        if data.offset + 1 < length_of(data.serial) then
          expect[current.link].serial := data.serial;
          expect[current.link].offset := data.offset + 1;
        elsif data.serial + 1 < FRAMES * CHUNKS then
          expect[current.link].serial := data.serial + 1;
          expect[current.link].offset := 0;
        else
          undefine expect[current.link];
        endif;
      endif;
    endfor;
    if last_read & current.frame_last then
      assert !packing_gap & packing_next = 2 * CHUNKS "frame ended with a gap";
      for f: frame_t do
        if f >= packing_frame then
          assert !delivered[f] "frames out of order";
        endif;
      endfor;
      delivered[packing_frame] := true;
      close_packer();
    endif;
  endif;
  -- Each read or step frees the words before the entry after it, and the
  -- last one the words before the one that holds the slot after the chunk.
  if advance then
    next_free_valid[current.link] := true;
    free_serial[current.link] := current.serial;
    free_last[current.link] := last_read;
    if last_read then
      free_addr[current.link] := ((current.start + current.length) / 2) % WORDS;
    else
      free_addr[current.link] := ((entry + 1) % ENTRIES) * 2;
    endif;
  endif;
  for l: link_t do
    if error_release[l] then
      next_free_valid[l] := true;
      free_addr[l] := head[l].start / 2;
      undefine free_serial[l];
    elsif frame_release[l] then
      next_free_valid[l] := true;
      free_addr[l] := release_stop[l];
      undefine free_serial[l];
    endif;
  endfor;

  -- drop entry
  terminate_now := terminate & !accept & credits > 0;
  terminate_next := (terminate & !terminate_now) | (frame_abort & END_ENTRY & frame_sent);
  if terminate_now then
    assert packing "drop entry without bytes of its frame";
    close_packer();
    next_pack_valid := true;
  endif;

  -- current and staging queue
  if frame_abort then
    for k: 0..1 do
      if !isundefined(staged[k].link) then
        if staged[k].current | !OWN_STAGE then
          staged[k].discard := true;
        endif;
      endif;
    endfor;
    if !isundefined(current.link) then
      if current.current | !OWN_STAGE then
        current.discard := true;
      endif;
    endif;
  endif;
  if frame_start then
    frame_sent := false;
    for k: 0..1 do
      if !isundefined(staged[k].link) then
        staged[k].current := false;
      endif;
    endfor;
    if !isundefined(current.link) then
      current.current := false;
    endif;
  endif;
  if staged_take then
    if shared then
      current := staged[0];
      reads_left := reads_of(staged[0].start, staged[0].length) - 1;
      entry := (entry + 1) % ENTRIES;
      first := false;
    else
      current := staged[0];
      reads_left := reads_of(staged[0].start, staged[0].length);
      entry := staged[0].start / 4;
      first := true;
    endif;
    staged[0] := staged[1];
    undefine staged[1];
  elsif advance then
    if last_read then
      undefine current;
      undefine reads_left;
      undefine entry;
      undefine first;
    else
      reads_left := reads_left - 1;
      entry := (entry + 1) % ENTRIES;
      first := false;
    endif;
  endif;
  if !isundefined(chunk.link) then
    if isundefined(staged[0].link) then
      staged[0] := chunk;
    else
      staged[1] := chunk;
    endif;
  endif;

  -- CREDITS
  credits_next := credits;
  if accept | terminate_now then
    credits_next := credits_next - 1;
  endif;
  if old_credit then
    credits_next := credits_next + 1;
  endif;
  assert credits_next <= QUEUE "credit returned twice";
  credits := credits_next;
  terminate := terminate_next;
  read_valid := !isundefined(current.link) & credits > 0 & !terminate;
  if read_valid then
    read_valid := !current.discard;
  endif;
  if !in_frame then
    frame_sent := false;
  endif;

  pack_valid := next_pack_valid;
  free_valid := next_free_valid;
  for l: link_t do
    if !next_free_valid[l] then
      undefine free_addr[l];
      undefine free_serial[l];
    endif;
    if isundefined(free_serial[l]) then
      undefine free_last[l];
    endif;
  endfor;
end;
endruleset;

-- END OF THE STIMULUS
-- From every state the merge can come to rest: every frame sent, nothing on
-- its way, all credits back, and the merge waiting for a table that is empty.

function at_rest(): boolean;
begin
  return !terminate
    & source[0].frames = FRAMES & !source[0].in_frame & writer[0].queued = 0 & !writer[0].error_due
    & source[1].frames = FRAMES & !source[1].in_frame & writer[1].queued = 0 & !writer[1].error_due
    & isundefined(arriving[0].kind) & isundefined(arriving[1].kind)
    & !table_lost[0] & !table_lost[1]
    & !release_wait[0] & !release_wait[1]
    & isundefined(staged[0].link) & isundefined(current.link)
    & !pack_valid & !free_valid[0] & !free_valid[1]
    & queue = 0 & !credit & credits = QUEUE
    & (!in_frame -> table[0].count = 0 & table[1].count = 0)
    & (in_frame -> table[link].count = 0);
end;

liveness "merge comes to rest"
  at_rest();

invariant "every credit is held once"
  credits + (pack_valid ? 1 : 0) + queue + (credit ? 1 : 0) = QUEUE;

invariant "clean frame lost"
  at_rest() -> forall f: frame_t do f = 0 | !clean[f] | delivered[f] endforall;

invariant "frame neither delivered nor dropped"
  at_rest() -> forall l: link_t do forall f: frame_t do
    !queued[l][f] | delivered[f] | dropped[l][f] | (in_frame & taking = f)
    | exists i: 0..TABLE-1 do i < table[l].count & table[l].entry[i].kind = FRAME_DESC & table[l].entry[i].frame = f endexists
  endforall endforall;


startstate
begin
  for l: link_t do
    source[l].frames := 0;
    source[l].in_frame := false;
    undefine source[l].line;
    undefine source[l].slice;
    source[l].offset := 0;
    source[l].serial := 0;
    source[l].passing := false;
    source[l].losing := false;
    writer[l].fill := 0;
    undefine writer[l].low;
    writer[l].queued := 0;
    undefine writer[l].queue;
    writer[l].chunk_start := 0;
    writer[l].write := 0;
    writer[l].free := 0;
    writer[l].used := 0;
    writer[l].dropping := false;
    writer[l].error_due := false;
    writer[l].loss_seen := false;
    undefine memory[l];
    for s: serial_t do
      live[l][s] := false;
      issued[l][s] := false;
    endfor;
    table[l].count := 0;
    undefine table[l].entry;
    table[l].skipping := false;
    table_lost[l] := false;
    stranding[l] := false;
    release_wait[l] := false;
    undefine release_word[l];
    undefine expect[l];
    for f: frame_t do
      queued[l][f] := false;
      dropped[l][f] := false;
    endfor;
  endfor;
  undefine arriving;
  faults_left := FAULTS;
  in_frame := false;
  undefine last_line;
  undefine last_slice;
  undefine line;
  undefine link;
  undefine slice;
  undefine active_line;
  undefine staged;
  undefine current;
  undefine reads_left;
  undefine entry;
  undefine first;
  read_valid := false;
  credits := QUEUE;
  frame_sent := false;
  terminate := false;
  pack_valid := false;
  free_valid[0] := false;
  free_valid[1] := false;
  undefine free_addr;
  undefine free_serial;
  undefine free_last;
  queue := 0;
  credit := false;
  undefine taking;
  for f: frame_t do
    clean[f] := true;
    delivered[f] := false;
  endfor;
  close_packer();
end;
