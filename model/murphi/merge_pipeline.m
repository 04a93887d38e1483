-- Merge pipeline cycle by cycle, with reorder buffer and packer stand-ins.

const
  WORDS: 6;                 -- reorder buffer words per link
  SLOTS: 12;                -- four-byte slots per link, two a word
  ENTRIES: 3;               -- read entries per link, four slots each
  PAIRS: 1;                 -- bank pairs, entry e in pair e % PAIRS
  TABLE: 2;                 -- descriptor table entries per link
  QUEUE: 2;                 -- packer input queue, credits of the merge
  WRITE_QUEUE: 2;           -- reorder buffer write queue
  CHUNKS: 2;                -- chunks per link and frame, as two lines of one slice or one line of two
  SHORT: 4;                 -- chunk length in slots, SHORT and SHORT + 1 in turn
  FRAMES: 2;                -- frames sent on each link
  FAULTS: 1;                -- wrong lines and abort requests of the other units, together
  SCOPED_ABORT: true;       -- a cause of a later frame waits for the frame being read
  START_WAIT: true;         -- a frame starts once the previous one has left the reads and the packer
  PACKER_POP_IN_FLUSH: false;   -- the packer pops and returns a credit in the flush cycle
  WRITE_IN_ABORT: false;        -- the reorder buffer writes, and sends the descriptor, in the abort cycle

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
  index_t: 0..2*CHUNKS-1;   -- place of a chunk in picture order, not in the hardware
  sent_t: 0..2*CHUNKS;
  serial_t: 0..3;           -- chunk number of a link, not in the hardware
  fill_t: 0..TABLE;
  credit_t: 0..QUEUE;
  queued_t: 0..WRITE_QUEUE;
  ahead_t: 0..FRAMES;
  reads_t: 0..2;
  request_t: enum { NONE, RECEIVER_0, RECEIVER_1, FRAME_LAG };

  content_t: record         -- a stored slot, not in the hardware
    serial: serial_t;
    offset: offset_t;
  end;

  descriptor_t: record
    frame: boolean;
    start: slot_t;
    length: length_t;
    line: line_t;
    slice: slice_t;
    serial: serial_t;
    index: index_t;
  end;

  chunk_t: record           -- staged and issued chunk
    link: link_t;
    start: slot_t;
    length: length_t;
    serial: serial_t;
    index: index_t;
    frame_last: boolean;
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

  writer_t: record
    frames: 0..FRAMES;
    in_frame: boolean;
    line: line_t;
    slice: slice_t;
    offset: offset_t;
    serial: serial_t;
    fill: 0..1;             -- slots in the funnel word
    low: content_t;         -- its first slot
    queued: queued_t;
    queue: array [0..WRITE_QUEUE-1] of queued_word_t;
    chunk_start: slot_t;
    write: word_t;
    free: word_t;
    used: used_t;
    stopped: boolean;
    overflow: boolean;      -- registered overflow pulse
  end;

var
  -- reorder buffer stand-ins
  writer: array [link_t] of writer_t;
  memory: array [link_t] of array [slot_t] of content_t;
  live: array [link_t] of array [serial_t] of boolean;   -- chunk stored and not yet freed
  arriving: array [link_t] of descriptor_t;              -- desc_valid and desc, undefined if low
  faults_left: 0..FAULTS;
  faulty: boolean;                                       -- a wrong line was sent or a descriptor lost since the last abort

  -- merge
  table: array [link_t] of record count: fill_t; entry: array [0..TABLE-1] of descriptor_t; end;
  frames_ahead: array [link_t] of ahead_t;
  desc_overflow: array [link_t] of boolean;              -- registered table overflow
  in_frame: boolean;
  last_line: line_t;
  last_slice: slice_t;
  line: line_t;
  link: link_t;
  slice: slice_t;
  active_line: line_t;
  staged: array [0..1] of chunk_t;                       -- staging queue, head in 0, undefined if empty
  current: chunk_t;                                      -- chunk being read, undefined if none
  reads_left: reads_t;                                   -- reads of current still to be accepted
  entry: entry_t;                                        -- entry of the next read of current
  first: boolean;
  read_valid: boolean;
  credits: credit_t;
  pack_valid: boolean;
  pack_end: boolean;
  free_valid: array [link_t] of boolean;
  free_addr: array [link_t] of word_t;
  free_serial: array [link_t] of serial_t;
  held: boolean;                                         -- a cause of a later frame waits
  abort: boolean;
  flush: boolean;

  -- packer stand-in
  queue: credit_t;
  credit: boolean;
  pack_empty: boolean;

  -- order and whole-frame checks, not in the hardware
  expect: array [link_t] of content_t;                   -- next stream slot of each link
  sent: sent_t;                                          -- chunks of the frame passed on
  taken_whole: boolean;                                  -- last chunk taken before any cause, frame end not yet queued
  kept: credit_t;                                        -- packer entries of such a frame

-- HELPERS

function reads_of(start: slot_t; length: length_t): reads_t;
begin
  return ((start % 4) + length - 1) / 4 + 1;
end;

function length_of(serial: serial_t): length_t;
begin
  return SHORT + serial % 2;
end;

function slices_of(frame: 1..FRAMES): 1..2;
begin
  if frame % 2 = 1 then
    return 1;
  else
    return 2;
  endif;
end;

procedure raise(var now: boolean; var later: boolean; is_later: boolean);
begin
  if SCOPED_ABORT & is_later then
    later := true;
  else
    now := true;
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

procedure push(l: link_t; word: queued_word_t);
begin
  assert writer[l].queued < WRITE_QUEUE "write queue overflow";
  writer[l].queue[writer[l].queued] := word;
  writer[l].queued := writer[l].queued + 1;
end;

procedure clear_writer(l: link_t);
begin
  writer[l].in_frame := false;
  undefine writer[l].line;
  undefine writer[l].slice;
  writer[l].offset := 0;
  writer[l].fill := 0;
  undefine writer[l].low;
  writer[l].queued := 0;
  undefine writer[l].queue;
  writer[l].chunk_start := 0;
  writer[l].write := 0;
  writer[l].free := 0;
  writer[l].used := 0;
  writer[l].stopped := false;
  writer[l].overflow := false;
  undefine memory[l];
  for s: serial_t do
    live[l][s] := false;
  endfor;
end;

-- ONE CLOCK CYCLE
-- go: the link's receiver passes a slot or a frame mark; take: the packer
-- pops; request: another unit raises a cause; wrong: the descriptor finished
-- in this cycle has a wrong line.

ruleset go0: boolean; go1: boolean; take: boolean; request: request_t; wrong: boolean do
rule "cycle"
  (request = NONE | faults_left > 0) & (!wrong | faults_left > 0) & (request = NONE | !wrong)
==>
var go: array [link_t] of boolean;
var write: array [link_t] of boolean;
var overflow_next: array [link_t] of boolean;
var desc_overflow_next: array [link_t] of boolean;
var queued_start: array [link_t] of queued_t;
var count_start: array [link_t] of fill_t;
var table_later: array [link_t] of boolean;
var link_later: array [link_t] of boolean;
var all_later: boolean;
var reading: boolean;
var framing: boolean;
var start_ready: boolean;
var empty_next: boolean;
var now: boolean;
var later: boolean;
var order_fault: boolean;
var abort_next: boolean;
var flush_next: boolean;
var frame_start: boolean;
var took_last: boolean;
var accept: boolean;
var credits_next: 0..QUEUE + 1;
var staged_room: boolean;
var head: descriptor_t;
var ok: boolean;
var chunk: chunk_t;
var desc: descriptor_t;
var word: queued_word_t;
var data: content_t;
var owner: chunk_t;
var old_arriving: array [link_t] of descriptor_t;
var next_pack_valid: boolean;
var next_pack_end: boolean;
var next_free_valid: array [link_t] of boolean;
var released: 0..WORDS;
var old_credit: boolean;
var slot: slot_t;
var length: 0..SLOTS;
var last: boolean;
var last_read: boolean;
var shared: boolean;
var first_lane: lane_t;
var last_lane: lane_t;
var end_lane: lane_t;
begin
  undefine chunk;
  undefine desc;
  go[0] := go0;
  go[1] := go1;
  old_credit := credit;
  now := false;
  later := false;
  order_fault := false;
  frame_start := false;
  took_last := false;

  -- START OF CYCLE
  reading := in_frame | !isundefined(staged[0].link) | !isundefined(current.link);
  framing := in_frame;
  start_ready := !START_WAIT
               | (isundefined(staged[0].link) & isundefined(current.link) & !pack_valid & pack_empty & !held);
  empty_next := !pack_valid & queue = 0;
  all_later := !abort & reading & !in_frame;
  for l: link_t do
    queued_start[l] := writer[l].queued;
    count_start[l] := table[l].count;
    table_later[l] := !abort & in_frame & frames_ahead[l] > 0;
    link_later[l] := table_later[l];
    if !abort & in_frame & !isundefined(arriving[l].frame) then
      link_later[l] := link_later[l] | arriving[l].frame;
    endif;
    overflow_next[l] := false;
    desc_overflow_next[l] := false;
  endfor;

  -- CAUSES FROM OTHER UNITS AND REGISTERS
  if request != NONE then
    faults_left := faults_left - 1;
  endif;
  if request = RECEIVER_0 then
    raise(now, later, all_later | link_later[0]);
  elsif request = RECEIVER_1 then
    raise(now, later, all_later | link_later[1]);
  elsif request = FRAME_LAG then
    raise(now, later, !abort & reading);
  endif;
  for l: link_t do
    if writer[l].overflow then
      raise(now, later, all_later | table_later[l]);
    endif;
    if desc_overflow[l] & !abort then
      raise(now, later, all_later | table_later[l]);
    endif;
  endfor;

  -- BANK ARBITRATION
  -- The read takes its pair unless the write queue is full, which writes.
  for l: link_t do
    write[l] := false;
    if writer[l].queued > 0 & !writer[l].stopped & (!abort | WRITE_IN_ABORT) then
      if writer[l].used = WORDS then
        writer[l].stopped := true;
        overflow_next[l] := true;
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
  if take & queue > 0 & (!flush | PACKER_POP_IN_FLUSH) then
    queue := queue - 1;
    credit := true;
    if kept > 0 then
      kept := kept - 1;
    endif;
  endif;
  if pack_valid & !flush then
    assert queue < QUEUE "packer queue overflow";
    queue := queue + 1;
    if pack_end & taken_whole then
      taken_whole := false;
      kept := queue;
    endif;
  endif;
  if flush then
    assert !taken_whole & kept = 0 "frame cut after its last chunk was taken";
    queue := 0;
  endif;

  -- RELEASE
  for l: link_t do
    if free_valid[l] & !abort then
      assert live[l][free_serial[l]] "release of a chunk not in use";
      released := (free_addr[l] + WORDS - writer[l].free) % WORDS;
      assert released <= writer[l].used "release of words not in use";
      for i: 0..WORDS-1 do
        if i < released then
          for h: 0..1 do
            slot := ((writer[l].free + i) % WORDS) * 2 + h;
            if !isundefined(memory[l][slot].serial) then
              assert memory[l][slot].serial = free_serial[l] | !live[l][memory[l][slot].serial]
                "release of words of another chunk";
              undefine memory[l][slot];
            endif;
          endfor;
        endif;
      endfor;
      live[l][free_serial[l]] := false;
      writer[l].free := free_addr[l];
      writer[l].used := writer[l].used - released;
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
        desc.frame := false;
        desc.start := writer[l].chunk_start;
        desc.length := length;
        desc.line := word.line;
        if wrong & faults_left > 0 then
          desc.line := 1 - word.line;
          faults_left := faults_left - 1;
          faulty := true;
        endif;
        desc.slice := word.slice;
        desc.serial := word.serial;
        desc.index := word.index;
        arriving[l] := desc;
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

    if go[l] & writer[l].in_frame & !writer[l].stopped & (!abort | WRITE_IN_ABORT) then
      data.serial := writer[l].serial;
      data.offset := writer[l].offset;
      if writer[l].offset = 0 then
        assert !live[l][writer[l].serial] "chunk number in use";
        live[l][writer[l].serial] := true;
      endif;
      last := writer[l].offset + 1 = length_of(writer[l].serial);
      undefine word;
      word.last := last;
      if last then
        word.line := writer[l].line;
        word.slice := writer[l].slice;
        word.serial := writer[l].serial;
        word.index := writer[l].line * 2 * slices_of(writer[l].frames) + l * slices_of(writer[l].frames)
                      + writer[l].slice;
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
      if !last then
        writer[l].offset := writer[l].offset + 1;
      else
        writer[l].serial := (writer[l].serial + 1) % 4;
        writer[l].offset := 0;
        if writer[l].slice < slices_of(writer[l].frames) - 1 then
          writer[l].slice := writer[l].slice + 1;
        elsif writer[l].line < CHUNKS / slices_of(writer[l].frames) - 1 then
          writer[l].slice := 0;
          writer[l].line := writer[l].line + 1;
        else
          writer[l].in_frame := false;
          undefine writer[l].line;
          undefine writer[l].slice;
        endif;
      endif;
    elsif go[l] & !writer[l].in_frame & writer[l].frames < FRAMES & !abort & !writer[l].stopped
        & queued_start[l] = 0 then
      -- a frame mark waits for every earlier word, to keep its descriptor last
      undefine desc;
      desc.frame := true;
      desc.start := 0;
      desc.length := SHORT;
      writer[l].frames := writer[l].frames + 1;
      desc.line := CHUNKS / slices_of(writer[l].frames) - 1;
      desc.slice := slices_of(writer[l].frames) - 1;
      desc.serial := 0;
      desc.index := 0;
      arriving[l] := desc;
      writer[l].in_frame := true;
      writer[l].line := 0;
      writer[l].slice := 0;
      writer[l].offset := 0;
    endif;
  endfor;

  -- ORDER AND CHECKS
  staged_room := isundefined(staged[1].link);
  if !abort then
    if !in_frame then
      if start_ready & table[0].count > 0 & table[1].count > 0 & table[0].entry[0].frame & table[1].entry[0].frame then
        last_line := table[0].entry[0].line;
        last_slice := table[0].entry[0].slice;
        pop(0);
        pop(1);
        frame_start := true;
        in_frame := true;
        line := 0;
        link := 0;
        slice := 0;
      elsif (table[0].count > 0 & !table[0].entry[0].frame) | (table[1].count > 0 & !table[1].entry[0].frame) then
        order_fault := true;
        raise(now, later, all_later);
      endif;
    elsif staged_room & table[link].count > 0 then
      head := table[link].entry[0];
      ok := true;
      if head.frame | head.slice != slice then
        ok := false;
      elsif link = 0 & slice = 0 then
        active_line := head.line;
      elsif head.line != active_line then
        ok := false;
      endif;
      if !ok then
        order_fault := true;
        raise(now, later, false);
      else
        pop(link);
        chunk.link := link;
        chunk.start := head.start;
        chunk.length := head.length;
        chunk.serial := head.serial;
        chunk.index := head.index;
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
          took_last := true;
          in_frame := false;
          undefine last_line;
          undefine last_slice;
          undefine line;
          undefine link;
          undefine slice;
          undefine active_line;
        endif;
      endif;
    endif;
  endif;

  -- DESCRIPTOR TABLES
  -- A frame descriptor counts as ahead even when it overflows the table.
  for l: link_t do
    if !isundefined(old_arriving[l].frame) & !abort then
      if old_arriving[l].frame & !frame_start then
        frames_ahead[l] := frames_ahead[l] + 1;
      elsif !old_arriving[l].frame & frame_start then
        frames_ahead[l] := frames_ahead[l] - 1;
      endif;
      if count_start[l] = TABLE then
        desc_overflow_next[l] := true;
        faulty := true;
      else
        table[l].entry[table[l].count] := old_arriving[l];
        table[l].count := table[l].count + 1;
      endif;
    elsif frame_start then
      frames_ahead[l] := frames_ahead[l] - 1;
    endif;
  endfor;

  -- ABORT DECISION
  -- A cause of a later frame is held until the frame being read has no reads
  -- left. Only a cause of the frame being read flushes the packer.
  assert !order_fault | faulty "order check fired without a fault";
  if SCOPED_ABORT then
    abort_next := now | (held & !reading & !abort);
    flush_next := now & framing & !abort;
  else
    abort_next := now;
    flush_next := now;
  endif;

  -- READS
  next_pack_valid := false;
  next_pack_end := false;
  next_free_valid[0] := false;
  next_free_valid[1] := false;
  if accept then
    next_pack_valid := !abort_next;
    last_read := reads_left = 1;
    shared := false;
    if last_read & !isundefined(staged[0].link) then
      shared := staged[0].link = current.link & staged[0].start / 4 = entry;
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
        if !abort_next then
          if isundefined(expect[current.link].serial) then
            assert data.offset = 0 "chunk passed on from its middle";
          else
            assert data.serial = expect[current.link].serial & data.offset = expect[current.link].offset
              "chunk bytes out of order";
          endif;
          if data.offset = 0 then
            assert sent < 2 * CHUNKS & owner.index = sent "chunk out of picture order";
            sent := sent + 1;
          endif;
          if data.offset + 1 < length_of(data.serial) then
            expect[current.link].serial := data.serial;
            expect[current.link].offset := data.offset + 1;
          else
            expect[current.link].serial := (data.serial + 1) % 4;
            expect[current.link].offset := 0;
          endif;
        endif;
      endif;
    endfor;
    if last_read & current.frame_last & !abort_next then
      assert sent = 2 * CHUNKS "frame ended with a gap";
      sent := 0;
      next_pack_end := true;
    endif;
    if last_read then
      next_free_valid[current.link] := !abort_next;
      free_addr[current.link] := ((current.start + current.length) / 2) % WORDS;
      free_serial[current.link] := current.serial;
      if shared then
        assert reads_of(staged[0].start, staged[0].length) = 2 "shared read ends the next chunk";
        current := staged[0];
        reads_left := 1;
        entry := (entry + 1) % ENTRIES;
        first := false;
        staged[0] := staged[1];
        undefine staged[1];
      else
        undefine current;
        undefine reads_left;
        undefine entry;
        undefine first;
      endif;
    else
      reads_left := reads_left - 1;
      entry := (entry + 1) % ENTRIES;
      first := false;
    endif;
  endif;
  if isundefined(current.link) & !isundefined(staged[0].link) & !abort then
    current := staged[0];
    reads_left := reads_of(staged[0].start, staged[0].length);
    entry := staged[0].start / 4;
    first := true;
    staged[0] := staged[1];
    undefine staged[1];
  endif;
  if !isundefined(chunk.link) & !abort then
    if isundefined(staged[0].link) then
      staged[0] := chunk;
    else
      staged[1] := chunk;
    endif;
  endif;

  -- CREDITS
  -- A flush empties the packer queue, so every credit is back.
  if flush then
    credits := QUEUE;
  else
    credits_next := credits;
    if accept then
      credits_next := credits_next - 1;
    endif;
    if old_credit then
      credits_next := credits_next + 1;
    endif;
    assert credits_next <= QUEUE "credit returned twice";
    credits := credits_next;
  endif;
  read_valid := !isundefined(current.link) & credits > 0 & !abort_next & !abort;

  pack_valid := next_pack_valid;
  pack_end := next_pack_end;
  free_valid := next_free_valid;
  if !next_pack_valid then
    undefine pack_end;
  endif;
  for l: link_t do
    if !next_free_valid[l] then
      undefine free_addr[l];
      undefine free_serial[l];
    endif;
  endfor;
  pack_empty := empty_next;
  if took_last & !now & !later then
    taken_whole := true;
  endif;

  -- ABORT
  -- The frame pairing drops a picture that either link has begun, so both
  -- links go on with the next one.
  if abort then
    assert !taken_whole "frame cut after its last chunk was taken";
    if writer[0].frames < writer[1].frames then
      writer[0].frames := writer[1].frames;
    else
      writer[1].frames := writer[0].frames;
    endif;
    for l: link_t do
      table[l].count := 0;
      undefine table[l].entry;
      frames_ahead[l] := 0;
      clear_writer(l);
      undefine expect[l];
    endfor;
    if !WRITE_IN_ABORT then
      undefine arriving;
    endif;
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
    held := false;
    faulty := false;
    sent := 0;
  else
    held := held | later;
    for l: link_t do
      writer[l].overflow := overflow_next[l];
    endfor;
  endif;
  desc_overflow := desc_overflow_next;
  abort := abort_next;
  flush := flush_next;
end;
endruleset;

-- END OF THE STIMULUS
-- From every state the merge can come to rest: every frame sent, nothing on
-- its way, all credits back, and the merge waiting for a table that is empty.

liveness "merge comes to rest"
  !abort & !flush & !held
  & writer[0].frames = FRAMES & !writer[0].in_frame & writer[0].queued = 0
  & writer[1].frames = FRAMES & !writer[1].in_frame & writer[1].queued = 0
  & isundefined(arriving[0].frame) & isundefined(arriving[1].frame)
  & isundefined(staged[0].link) & isundefined(current.link)
  & !pack_valid & !free_valid[0] & !free_valid[1]
  & queue = 0 & !credit & credits = QUEUE
  & (in_frame | table[0].count = 0 | table[1].count = 0)
  & (!in_frame | table[link].count = 0);

invariant "every credit is held once"
  flush | credits + (pack_valid ? 1 : 0) + queue + (credit ? 1 : 0) = QUEUE;

startstate
begin
  for l: link_t do
    writer[l].frames := 0;
    writer[l].serial := 0;
    clear_writer(l);
    table[l].count := 0;
    undefine table[l].entry;
    frames_ahead[l] := 0;
    desc_overflow[l] := false;
    undefine expect[l];
  endfor;
  undefine arriving;
  faults_left := FAULTS;
  faulty := false;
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
  pack_valid := false;
  undefine pack_end;
  free_valid[0] := false;
  free_valid[1] := false;
  undefine free_addr;
  undefine free_serial;
  held := false;
  abort := false;
  flush := false;
  queue := 0;
  credit := false;
  pack_empty := true;
  sent := 0;
  taken_whole := false;
  kept := 0;
end;
