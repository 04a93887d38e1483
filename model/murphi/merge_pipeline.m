-- Merge pipeline cycle by cycle, with reorder buffer and packer stand-ins.

const
  WORDS: 4;                 -- reorder buffer words per link, two read entries
  ENTRIES: 2;               -- read entries per link
  TABLE: 2;                 -- descriptor table entries per link
  QUEUE: 2;                 -- packer input queue, credits of the merge
  LINES: 2;                 -- active lines per frame
  SLICES: 1;                -- slices per link and line
  MAX_WORDS: 2;             -- chunk length in words
  FRAMES: 2;                -- frames sent on each link
  FAULTS: 1;                -- descriptors sent with a wrong line
  REQUESTS: 1;              -- abort requests of the other units
  PACKER_POP_IN_ABORT: false;   -- the packer pops and returns a credit in the abort cycle
  WRITE_IN_ABORT: false;        -- the reorder buffer writes, and sends the descriptor, in the abort cycle

type
  link_t: 0..1;
  word_t: 0..WORDS-1;
  used_t: 0..WORDS;
  entry_t: 0..ENTRIES-1;
  length_t: 1..MAX_WORDS;
  line_t: 0..LINES-1;
  slice_t: 0..SLICES-1;
  serial_t: 0..3;           -- chunk number of a link, not in the hardware
  fill_t: 0..TABLE;
  credit_t: 0..QUEUE;
  reads_t: 0..2;

  descriptor_t: record
    frame: boolean;
    start: word_t;
    length: length_t;
    line: line_t;
    slice: slice_t;
    serial: serial_t;
  end;

  chunk_t: record           -- staged and issued chunk
    link: link_t;
    start: word_t;
    length: length_t;
    serial: serial_t;
    frame_last: boolean;
  end;

  writer_t: record
    frames: 0..FRAMES;
    in_frame: boolean;
    line: line_t;
    slice: slice_t;
    offset: 0..MAX_WORDS-1;
    length: length_t;
    start: word_t;
    serial: serial_t;
    write: word_t;
    free: word_t;
    used: used_t;
    stopped: boolean;
  end;

  cause_t: enum { ROB_OVERFLOW, DESC_OVERFLOW, LINE_MISMATCH, LOST_CHUNK, REQUEST };

var
  -- reorder buffer stand-ins
  writer: array [link_t] of writer_t;
  memory: array [link_t] of array [word_t] of serial_t;
  live: array [link_t] of array [serial_t] of boolean;   -- chunk written and not yet freed
  arriving: array [link_t] of descriptor_t;              -- desc_valid and desc, undefined if low
  faults_left: 0..FAULTS;
  requests_left: 0..REQUESTS;
  faulty: boolean;                                       -- a wrong line was sent since the last abort

  -- merge
  table: array [link_t] of record count: fill_t; entry: array [0..TABLE-1] of descriptor_t; end;
  in_frame: boolean;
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
  pack_chunk: chunk_t;
  pack_low: boolean;                                     -- half 0 holds stream bytes
  pack_high: boolean;
  pack_end: boolean;
  pack_data: array [0..1] of serial_t;
  free_valid: array [link_t] of boolean;
  free_addr: array [link_t] of word_t;
  free_serial: array [link_t] of serial_t;
  cause: array [cause_t] of boolean;
  abort: boolean;

  -- packer stand-in
  queue: credit_t;
  credit: boolean;

-- HELPERS

function reads_of(start: word_t; length: length_t): reads_t;
begin
  return ((start % 2) + length - 1) / 2 + 1;
end;

procedure pop(l: link_t);
begin
  for i: 0..TABLE-2 do
    table[l].entry[i] := table[l].entry[i + 1];
  endfor;
  undefine table[l].entry[TABLE-1];
  table[l].count := table[l].count - 1;
end;

procedure clear_writer(l: link_t);
begin
  writer[l].write := 0;
  writer[l].free := 0;
  writer[l].used := 0;
  writer[l].stopped := false;
  undefine memory[l];
  for s: serial_t do
    live[l][s] := false;
  endfor;
end;

-- ONE CLOCK CYCLE
-- go: the link's writer acts; take: the packer pops; request: another unit
-- raises an abort; wrong: the descriptor finished in this cycle has a wrong line.

ruleset go0: boolean; go1: boolean; take: boolean; request: boolean; wrong: boolean do
rule "cycle"
  (!request | requests_left > 0) & (!wrong | faults_left > 0)
==>
var go: array [link_t] of boolean;
var write: array [link_t] of boolean;
var write_word: array [link_t] of word_t;
var accept: boolean;
var cause_next: array [cause_t] of boolean;
var abort_next: boolean;
var credits_next: 0..QUEUE + 1;
var staged_room: boolean;
var head: descriptor_t;
var ok: boolean;
var chunk: chunk_t;
var desc: descriptor_t;
var old_arriving: array [link_t] of descriptor_t;
var next_pack_valid: boolean;
var next_free_valid: array [link_t] of boolean;
var word: word_t;
var released: used_t;
var old_credit: boolean;
var count_start: array [link_t] of fill_t;
var read: reads_t;
begin
  undefine chunk;
  undefine desc;
  old_credit := credit;
  count_start[0] := table[0].count;
  count_start[1] := table[1].count;
  go[0] := go0;
  go[1] := go1;
  for c: cause_t do
    cause_next[c] := false;
  endfor;
  if request then
    requests_left := requests_left - 1;
    cause_next[REQUEST] := true;
  endif;

  -- WRITES AND BANK CONFLICTS
  for l: link_t do
    write[l] := false;
    undefine write_word[l];
    if go[l] & writer[l].in_frame & !writer[l].stopped & (!abort | WRITE_IN_ABORT) then
      if writer[l].used = WORDS then
        writer[l].stopped := true;
        cause_next[ROB_OVERFLOW] := true;
      else
        write[l] := true;
        write_word[l] := writer[l].write;
      endif;
    endif;
  endfor;
  accept := false;
  if read_valid then
    accept := !(write[current.link] & write_word[current.link] / 2 = entry);
  endif;

  -- PACKER
  if pack_valid & !abort then
    assert queue < QUEUE "packer queue overflow";
    if pack_low then
      assert pack_data[0] = pack_chunk.serial "read data of another chunk";
    endif;
    if pack_high then
      assert pack_data[1] = pack_chunk.serial "read data of another chunk";
    endif;
    queue := queue + 1;
  endif;
  credit := false;
  if take & queue > 0 & (!abort | PACKER_POP_IN_ABORT) then
    queue := queue - 1;
    credit := true;
  endif;
  if abort then
    queue := 0;
  endif;

  -- RELEASE
  for l: link_t do
    if free_valid[l] & !abort then
      assert live[l][free_serial[l]] "release of a chunk not in use";
      released := (free_addr[l] + WORDS - writer[l].free) % WORDS;
      if released = 0 then
        released := WORDS;
      endif;
      assert released <= writer[l].used "release of words not in use";
      for i: 0..WORDS-1 do
        if i < released then
          assert memory[l][(writer[l].free + i) % WORDS] = free_serial[l] "release of words of another chunk";
          undefine memory[l][(writer[l].free + i) % WORDS];
        endif;
      endfor;
      live[l][free_serial[l]] := false;
      writer[l].free := free_addr[l];
      writer[l].used := writer[l].used - released;
    endif;
  endfor;

  -- WRITER ACTIONS
  old_arriving := arriving;
  undefine arriving;
  for l: link_t do
    if write[l] then
      if !isundefined(memory[l][write_word[l]]) then
        assert !live[l][memory[l][write_word[l]]] "word overwritten while owned";
      endif;
      if writer[l].offset = 0 then
        writer[l].length := 1 + writer[l].serial % 2;
        writer[l].start := write_word[l];
        live[l][writer[l].serial] := true;
      endif;
      memory[l][write_word[l]] := writer[l].serial;
      writer[l].write := (writer[l].write + 1) % WORDS;
      writer[l].used := writer[l].used + 1;
      if writer[l].offset + 1 < writer[l].length then
        writer[l].offset := writer[l].offset + 1;
      else
        desc.frame := false;
        desc.start := writer[l].start;
        desc.length := writer[l].length;
        desc.line := writer[l].line;
        if wrong & faults_left > 0 then
          desc.line := (writer[l].line + 1) % LINES;
          faults_left := faults_left - 1;
          faulty := true;
        endif;
        desc.slice := writer[l].slice;
        desc.serial := writer[l].serial;
        arriving[l] := desc;
        writer[l].serial := (writer[l].serial + 1) % 4;
        writer[l].offset := 0;
        if writer[l].slice < SLICES - 1 then
          writer[l].slice := writer[l].slice + 1;
        elsif writer[l].line < LINES - 1 then
          writer[l].slice := 0;
          writer[l].line := writer[l].line + 1;
        else
          writer[l].in_frame := false;
        endif;
      endif;
    elsif go[l] & !writer[l].in_frame & writer[l].frames < FRAMES & !abort then
      undefine desc;
      desc.frame := true;
      desc.start := 0;
      desc.length := 1;
      desc.line := LINES - 1;
      desc.slice := SLICES - 1;
      desc.serial := 0;
      arriving[l] := desc;
      writer[l].frames := writer[l].frames + 1;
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
      if table[0].count > 0 & table[1].count > 0 & table[0].entry[0].frame & table[1].entry[0].frame then
        pop(0);
        pop(1);
        in_frame := true;
        line := 0;
        link := 0;
        slice := 0;
      elsif (table[0].count > 0 & !table[0].entry[0].frame) | (table[1].count > 0 & !table[1].entry[0].frame) then
        cause_next[LOST_CHUNK] := true;
      endif;
    elsif staged_room & table[link].count > 0 then
      head := table[link].entry[0];
      ok := true;
      if head.frame | head.slice != slice then
        cause_next[LOST_CHUNK] := true;
        ok := false;
      elsif link = 0 & slice = 0 then
        active_line := head.line;
      elsif head.line != active_line then
        if link = 0 then
          cause_next[LOST_CHUNK] := true;
        else
          cause_next[LINE_MISMATCH] := true;
        endif;
        ok := false;
      endif;
      if ok then
        pop(link);
        chunk.link := link;
        chunk.start := head.start;
        chunk.length := head.length;
        chunk.serial := head.serial;
        chunk.frame_last := false;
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
          chunk.frame_last := true;
          in_frame := false;
          undefine line;
          undefine link;
          undefine slice;
          undefine active_line;
        endif;
      endif;
    endif;
  endif;

  -- DESCRIPTOR TABLES
  for l: link_t do
    if !isundefined(old_arriving[l].frame) & !abort then
      if count_start[l] = TABLE then
        cause_next[DESC_OVERFLOW] := true;
      else
        table[l].entry[table[l].count] := old_arriving[l];
        table[l].count := table[l].count + 1;
      endif;
    endif;
  endfor;

  -- CAUSES
  assert !(cause_next[LOST_CHUNK] | cause_next[LINE_MISMATCH]) | faulty "order check fired without a fault";
  abort_next := false;
  for c: cause_t do
    abort_next := abort_next | cause_next[c];
  endfor;

  -- READS
  next_pack_valid := false;
  next_free_valid[0] := false;
  next_free_valid[1] := false;
  if accept then
    next_pack_valid := !abort_next;
    pack_chunk := current;
    word := entry * 2;
    read := reads_of(current.start, current.length) - reads_left;
    pack_low := current.start % 2 <= 2 * read & 2 * read <= current.start % 2 + current.length - 1;
    pack_high := current.start % 2 <= 2 * read + 1 & 2 * read + 1 <= current.start % 2 + current.length - 1;
    pack_end := reads_left = 1 & current.frame_last;
    undefine pack_data;
    if pack_low then
      pack_data[0] := memory[current.link][word];
    endif;
    if pack_high then
      pack_data[1] := memory[current.link][word + 1];
    endif;
    if reads_left = 1 then
      next_free_valid[current.link] := !abort_next;
      free_addr[current.link] := (current.start + current.length) % WORDS;
      free_serial[current.link] := current.serial;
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
  if isundefined(current.link) & !isundefined(staged[0].link) & !abort then
    current := staged[0];
    reads_left := reads_of(staged[0].start, staged[0].length);
    entry := staged[0].start / 2;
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

  credits_next := credits;
  if accept then
    credits_next := credits_next - 1;
  endif;
  if old_credit then
    credits_next := credits_next + 1;
  endif;
  assert credits_next <= QUEUE "credit returned twice";
  credits := credits_next;
  read_valid := !isundefined(current.link) & credits > 0 & !abort_next;

  pack_valid := next_pack_valid;
  free_valid := next_free_valid;
  if !next_pack_valid then
    undefine pack_chunk;
    undefine pack_low;
    undefine pack_high;
    undefine pack_end;
    undefine pack_data;
  endif;
  for l: link_t do
    if !next_free_valid[l] then
      undefine free_addr[l];
      undefine free_serial[l];
    endif;
  endfor;

  -- ABORT
  if abort then
    for l: link_t do
      table[l].count := 0;
      undefine table[l].entry;
      clear_writer(l);
      writer[l].in_frame := false;
      undefine writer[l].line;
      undefine writer[l].slice;
      writer[l].offset := 0;
    endfor;
    if !WRITE_IN_ABORT then
      undefine arriving;
    endif;
    in_frame := false;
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
    faulty := false;
  endif;
  cause := cause_next;
  abort := abort_next;
end;
endruleset;

-- END OF THE STIMULUS
-- From every state the merge can come to rest: every frame sent, nothing on
-- its way, all credits back, and the merge waiting for a table that is empty.

liveness "merge comes to rest"
  !abort
  & writer[0].frames = FRAMES & !writer[0].in_frame
  & writer[1].frames = FRAMES & !writer[1].in_frame
  & isundefined(arriving[0].frame) & isundefined(arriving[1].frame)
  & isundefined(staged[0].link) & isundefined(current.link)
  & !pack_valid & !free_valid[0] & !free_valid[1]
  & queue = 0 & !credit & credits = QUEUE
  & (in_frame | table[0].count = 0 | table[1].count = 0)
  & (!in_frame | table[link].count = 0);

invariant "every credit is held once"
  abort | credits + (pack_valid ? 1 : 0) + queue + (credit ? 1 : 0) = QUEUE;

startstate
begin
  for l: link_t do
    writer[l].frames := 0;
    writer[l].in_frame := false;
    undefine writer[l].line;
    undefine writer[l].slice;
    writer[l].offset := 0;
    undefine writer[l].length;
    undefine writer[l].start;
    writer[l].serial := 0;
    clear_writer(l);
    table[l].count := 0;
    undefine table[l].entry;
  endfor;
  undefine arriving;
  faults_left := FAULTS;
  requests_left := REQUESTS;
  faulty := false;
  in_frame := false;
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
  undefine pack_chunk;
  undefine pack_low;
  undefine pack_high;
  undefine pack_end;
  undefine pack_data;
  free_valid[0] := false;
  free_valid[1] := false;
  undefine free_addr;
  undefine free_serial;
  for c: cause_t do
    cause[c] := false;
  endfor;
  abort := false;
  queue := 0;
  credit := false;
end;
