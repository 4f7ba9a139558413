-- SIZES
const
  ROWS        : 6;      -- absolute rows 0 to 5 per ring start
  SLOTS       : 4;      -- ring of 4 rows, or 2 after a geometry change
  CHUNKS      : 3;      -- chunk c holds rows 2c and 2c+1
  WINDOW_MAX  : 2;      -- chunks per window
  OUTSTANDING : 2;      -- read bursts in flight
  DESC_DEPTH  : 2;      -- bank descriptor crossing
  QUEUE_DEPTH : 2;      -- memory request and response queues per direction
  RING_COUNTS : 4;      -- two-bit pushed_rings and write_ring
  TRIGGERS    : 2;
  RESTARTS    : 1;      -- epoch, geometry or dropped bank while running
  MEM_RESETS  : 1;
  CORE_RESETS : 1;
  LIVES       : RESTARTS + MEM_RESETS + CORE_RESETS + 2;   -- checker's own count of ring starts

  -- Each switch, set false, removes one rule of the specification.
  -- run_models.sh checks that every one of them is then caught.
  WAIT_FOR_RESPONSE      : true;   -- read a row only after its write response
  CHECK_AFTER_READ       : true;   -- flag a read whose ring moved or whose slot was reissued
  RESTART_AFTER_MEM      : true;   -- new ring and first row after a memory reset
  CLEAR_PROGRESS         : true;   -- the clear zeroes write_ring and empties the progress
  COUNT_FIRST_BANKS      : true;   -- count first banks pushed, not ring starts
  MEMORY_FLAGS_REPLACED  : true;   -- the memory side flags the rest once it sees dump_replaced
  REPLACED_CROSSES_FIRST : true;   -- dump_replaced crosses before a later ring's first bank
  CORE_FLAGS_REPLACED    : true;   -- the core side flags what it has not sent

type
  row_t    : 0..ROWS-1;
  count_t  : 0..ROWS;
  slot_t   : 0..SLOTS-1;
  length_t : 2..SLOTS;
  chunk_t  : 0..CHUNKS-1;
  index_t  : 0..WINDOW_MAX-1;
  ring_t   : 0..RING_COUNTS-1;
  life_t   : 0..LIVES-1;
  half_t   : 0..1;

  content_t : record
    row  : row_t;
    life : life_t;
  end;

  -- The memory side reads ring only with COUNT_FIRST_BANKS false. Otherwise
  -- it counts first banks itself, and ring checks that the counts agree.
  descriptor_t : record
    row    : row_t;
    first  : boolean;
    ring   : ring_t;
    life   : life_t;
    length : length_t;
  end;

  bank_t : record
    row  : row_t;
    ring : ring_t;
  end;

  write_request_t : record
    slot : slot_t;
    data : content_t;
  end;

  read_data_t : array [half_t] of content_t;

  read_tag_t : record
    index : index_t;
    flag  : array [half_t] of boolean;
  end;

  returned_t : record
    full : boolean;
    flag : array [half_t] of boolean;
    data : read_data_t;
  end;

  settings_t : record
    first      : chunk_t;
    count      : 1..WINDOW_MAX;
    ring       : ring_t;
    life       : life_t;
    length     : length_t;
    valid_from : count_t;
    outside    : boolean;   -- wholly too old or too new, sent as zeros
  end;

  core_state_t : enum { CORE_RUN, CORE_REQUEST, CORE_WAIT_FALL };
  mem_state_t  : enum { MEM_RUN, MEM_DRAIN, MEM_CLEAR };

var
  -- CORE SIDE
  core_state     : core_state_t;
  running        : boolean;
  restart_due    : boolean;      -- memory reset seen, restart at next bank
  next_row       : count_t;
  ring_life      : life_t;
  ring_length    : length_t;
  ring_pushed    : boolean;      -- the ring in force has pushed a bank
  pushed_rings   : ring_t;
  valid_from     : count_t;
  triggers_left  : 0..TRIGGERS;
  restarts_left  : 0..RESTARTS;
  dump_open      : boolean;
  dump           : settings_t;
  dump_sent      : 0..WINDOW_MAX;
  dump_replaced  : boolean;
  memory_busy    : boolean;      -- the memory side has not reported the dump done

  -- CROSSINGS
  desc           : array [0..DESC_DEPTH-1] of descriptor_t;
  desc_count     : 0..DESC_DEPTH;
  settings_full  : boolean;
  settings       : settings_t;
  returned       : array [index_t] of returned_t;
  request        : boolean;
  ack            : boolean;

  -- MEMORY SIDE
  mem_state       : mem_state_t;
  mem_resets_left : 0..MEM_RESETS;
  core_resets_left: 0..CORE_RESETS;
  replaced_seen   : boolean;     -- dump_replaced after its synchronizer
  write_ring      : ring_t;
  issued_row      : row_t;       -- undefined while not issued_valid
  issued_valid    : boolean;
  complete_row    : row_t;
  complete_valid  : boolean;
  inflight        : array [0..QUEUE_DEPTH-1] of bank_t;
  inflight_count  : 0..QUEUE_DEPTH;
  read_active     : boolean;
  read_set        : settings_t;
  read_next       : 0..WINDOW_MAX;
  read_tags       : array [0..OUTSTANDING-1] of read_tag_t;
  read_count      : 0..OUTSTANDING;

  -- MEMORY AND ITS CHANNEL
  memory        : array [slot_t] of content_t;
  aw_queue      : array [0..QUEUE_DEPTH-1] of write_request_t;
  aw_count      : 0..QUEUE_DEPTH;
  ar_queue      : array [0..QUEUE_DEPTH-1] of slot_t;
  ar_count      : 0..QUEUE_DEPTH;
  b_count       : 0..QUEUE_DEPTH;
  r_queue       : array [0..QUEUE_DEPTH-1] of read_data_t;
  r_count       : 0..QUEUE_DEPTH;

-- FUNCTIONS
function next_ring(r : ring_t) : ring_t;
begin
  return (r + 1) % RING_COUNTS;
end;

function first_row(k : index_t) : row_t;
begin
  return 2 * (dump.first + k);
end;

function window_rows_end(s : settings_t) : count_t;
begin
  return 2 * (s.first + s.count) - 1;
end;

-- Every ring start replaces the dump's ring, if a trigger is in force.
procedure start_ring();
begin
  assert ring_life < LIVES - 1 "ghost life counter too small";
  ring_life := ring_life + 1;
  ring_pushed := false;
  if !COUNT_FIRST_BANKS then
    pushed_rings := next_ring(pushed_rings);
  end;
  dump_replaced := true;
end;

procedure undefine_read_engine();
begin
  read_active := false;
  undefine read_set;
  read_next := 0;
end;

procedure clear_returned();
begin
  undefine returned;
  for k : index_t do
    returned[k].full := false;
  end;
end;

procedure clear_progress();
begin
  write_ring := 0;
  issued_valid := false;
  undefine issued_row;
  complete_valid := false;
  undefine complete_row;
end;

-- Progress is the dump ring's only while the counts match.
function ring_match(s : settings_t) : boolean;
begin
  return issued_valid & write_ring = s.ring;
end;

-- Slot of row r was issued again, or is being written, in this ring.
function reissued(r : count_t; s : settings_t) : boolean;
begin
  return issued_valid & issued_row >= r + s.length;
end;

function row_complete(r : row_t) : boolean;
begin
  if WAIT_FOR_RESPONSE then
    return complete_valid & complete_row >= r;
  else
    return issued_valid & issued_row >= r;
  end;
end;

-- RING INPUT AND CONFIGURATION
-- A ring's first bank is pushed a whole bank after its start, long after
-- dump_replaced has crossed to the memory side, so it waits for the crossing.
rule "bank full"
  running & core_state = CORE_RUN & !restart_due & next_row < ROWS
  & desc_count < DESC_DEPTH
  & (ring_pushed | !dump_replaced | replaced_seen | mem_state != MEM_RUN
     | !REPLACED_CROSSES_FIRST)
==>
begin
  if COUNT_FIRST_BANKS & !ring_pushed then
    pushed_rings := next_ring(pushed_rings);
  end;
  desc[desc_count].row := next_row;
  desc[desc_count].first := !ring_pushed;
  desc[desc_count].ring := pushed_rings;
  desc[desc_count].life := ring_life;
  desc[desc_count].length := ring_length;
  desc_count := desc_count + 1;
  ring_pushed := true;
  next_row := next_row + 1;
end;

rule "epoch restart"
  running & core_state = CORE_RUN & restarts_left > 0 & !restart_due
==>
begin
  restarts_left := restarts_left - 1;
  start_ring();
  next_row := 0;
  valid_from := 0;
end;

rule "geometry restart at bank boundary"
  running & core_state = CORE_RUN & restarts_left > 0 & !restart_due
==>
begin
  restarts_left := restarts_left - 1;
  start_ring();
  ring_length := (ring_length = SLOTS ? 2 : SLOTS);
  valid_from := next_row;
end;

-- A full descriptor FIFO or a busy drain drops the bank.
rule "bank dropped"
  running & core_state = CORE_RUN & restarts_left > 0 & !restart_due
  & next_row < ROWS
==>
begin
  restarts_left := restarts_left - 1;
  start_ring();
  next_row := next_row + 1;
  valid_from := next_row;
end;

rule "restart after the clear"
  running & core_state = CORE_RUN & restart_due
==>
begin
  restart_due := false;
  start_ring();
  valid_from := next_row;
end;

rule "geometry and epoch after core reset"
  !running & core_state = CORE_RUN & !restart_due
==>
begin
  running := true;
  start_ring();
  next_row := 0;
  valid_from := 0;
end;

-- TRIGGER
ruleset first : chunk_t do
ruleset count : 1..WINDOW_MAX do
  rule "trigger"
    running & core_state = CORE_RUN & !dump_open & !memory_busy
    & triggers_left > 0 & !restart_due & first + count <= CHUNKS
  ==>
  var newest : count_t;
  begin
    triggers_left := triggers_left - 1;
    dump.first := first;
    dump.count := count;
    if !COUNT_FIRST_BANKS | ring_pushed then
      dump.ring := pushed_rings;
    else
      dump.ring := next_ring(pushed_rings);
    end;
    dump.life := ring_life;
    dump.length := ring_length;
    dump.valid_from := valid_from;
    -- Nothing written yet counts as newest row -1.
    newest := next_row;
    dump.outside := window_rows_end(dump) < valid_from
                  | window_rows_end(dump) + 1 > newest + ring_length;
    dump_open := true;
    dump_sent := 0;
    dump_replaced := false;
    memory_busy := true;
    settings := dump;
    settings_full := true;
  end;
end;
end;

-- CORE SIDE SENDS RETURNED CHUNKS
-- Once the ring is replaced the rest of the dump is flagged, but its slots are
-- still taken in order so that the memory side can finish its walk.
rule "send chunk"
  dump_open & core_state = CORE_RUN & returned[dump_sent].full
==>
var entry : returned_t;
begin
  entry := returned[dump_sent];
  undefine returned[dump_sent];
  returned[dump_sent].full := false;
  if !(CORE_FLAGS_REPLACED & dump_replaced) then
    for h : half_t do
      if !entry.flag[h] then
        if isundefined(entry.data[h].row) then
          error "unwritten row sent as good";
        end;
        if entry.data[h].row != first_row(dump_sent) + h
           | entry.data[h].life != dump.life then
          error "wrong row sent as good";
        end;
      end;
    end;
  end;
  if dump_sent + 1 = dump.count then
    dump_open := false;
    dump_sent := 0;
  else
    dump_sent := dump_sent + 1;
  end;
end;

-- MEMORY SIDE WRITE ENGINE
rule "issue write burst"
  mem_state = MEM_RUN & desc_count > 0 & aw_count < QUEUE_DEPTH
  & inflight_count < QUEUE_DEPTH
==>
var d : descriptor_t;
    new_ring : boolean;
begin
  d := desc[0];
  for i := 0 to DESC_DEPTH - 2 do
    if i + 1 < desc_count then
      desc[i] := desc[i + 1];
    end;
  end;
  undefine desc[DESC_DEPTH - 1];
  desc_count := desc_count - 1;
  if COUNT_FIRST_BANKS then
    new_ring := d.first;
    if d.first then
      write_ring := next_ring(write_ring);
    end;
    if write_ring != d.ring then
      error "ring counts out of step";
    end;
  else
    new_ring := write_ring != d.ring;
    write_ring := d.ring;
  end;
  if new_ring then
    complete_valid := false;
    undefine complete_row;
  end;
  aw_queue[aw_count].slot := d.row % d.length;
  aw_queue[aw_count].data.row := d.row;
  aw_queue[aw_count].data.life := d.life;
  aw_count := aw_count + 1;
  inflight[inflight_count].row := d.row;
  inflight[inflight_count].ring := write_ring;
  inflight_count := inflight_count + 1;
  issued_row := d.row;
  issued_valid := true;
end;

rule "write response"
  b_count > 0
==>
var b : bank_t;
begin
  if inflight_count = 0 then
    error "write response with nothing outstanding";
  end;
  b_count := b_count - 1;
  b := inflight[0];
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < inflight_count then
      inflight[i] := inflight[i + 1];
    end;
  end;
  undefine inflight[QUEUE_DEPTH - 1];
  inflight_count := inflight_count - 1;
  if b.ring = write_ring then
    complete_row := b.row;
    complete_valid := true;
  end;
end;

-- MEMORY SIDE READ ENGINE
-- The synchronizer is held clear while the memory side is cleared.
rule "memory side sees dump_replaced"
  mem_state != MEM_CLEAR & replaced_seen != dump_replaced
==>
begin
  replaced_seen := dump_replaced;
end;

-- The window scan lies between the trigger and the walk, so the trigger's
-- clearing of dump_replaced has crossed before the settings do.
rule "dump settings arrive"
  settings_full & mem_state = MEM_RUN & (dump_replaced | !replaced_seen)
==>
begin
  if read_active then
    error "dump settings while a dump is open";
  end;
  settings_full := false;
  read_active := true;
  read_set := settings;
  undefine settings;
  read_next := 0;
end;

ruleset timeout : boolean do
  rule "read or flag next chunk"
    read_active & mem_state = MEM_RUN & read_next < read_set.count
    & read_count < OUTSTANDING & ar_count < QUEUE_DEPTH
  ==>
  var r0 : count_t;
      match : boolean;
      flag : array [half_t] of boolean;
      wait : boolean;
      all_flagged : boolean;
  begin
    r0 := 2 * (read_set.first + read_next);
    match := ring_match(read_set);
    wait := false;
    for h : half_t do
      flag[h] := read_set.outside | (MEMORY_FLAGS_REPLACED & replaced_seen)
               | r0 + h < read_set.valid_from
               | (match & reissued(r0 + h, read_set));
      if !flag[h] & !(match & row_complete(r0 + h)) then
        wait := true;
      end;
    end;
    -- Waiting ends by the bound on rows that never arrive.
    if wait & timeout then
      for h : half_t do
        flag[h] := true;
      end;
      wait := false;
    end;
    if !wait then
      all_flagged := flag[0] & flag[1];
      if all_flagged then
        returned[read_next].full := true;
        returned[read_next].flag := flag;
        undefine returned[read_next].data;
      else
        read_tags[read_count].index := read_next;
        read_tags[read_count].flag := flag;
        read_count := read_count + 1;
        ar_queue[ar_count] := r0 % read_set.length;
        ar_count := ar_count + 1;
      end;
      read_next := read_next + 1;
    end;
  end;
end;

rule "read data"
  r_count > 0
==>
var tag : read_tag_t;
    data : read_data_t;
    r0 : count_t;
begin
  if read_count = 0 then
    error "read data with nothing outstanding";
  end;
  data := r_queue[0];
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < r_count then
      r_queue[i] := r_queue[i + 1];
    end;
  end;
  undefine r_queue[QUEUE_DEPTH - 1];
  r_count := r_count - 1;
  tag := read_tags[0];
  for i := 0 to OUTSTANDING - 2 do
    if i + 1 < read_count then
      read_tags[i] := read_tags[i + 1];
    end;
  end;
  undefine read_tags[OUTSTANDING - 1];
  read_count := read_count - 1;
  if mem_state = MEM_RUN & read_active then
    r0 := 2 * (read_set.first + tag.index);
    for h : half_t do
      if (MEMORY_FLAGS_REPLACED & replaced_seen)
         | (CHECK_AFTER_READ & (write_ring != read_set.ring | reissued(r0 + h, read_set))) then
        tag.flag[h] := true;
      end;
    end;
    if returned[tag.index].full then
      error "return slot written twice";
    end;
    returned[tag.index].full := true;
    returned[tag.index].flag := tag.flag;
    returned[tag.index].data := data;
  end;
end;

rule "read engine done"
  read_active & mem_state = MEM_RUN & read_next = read_set.count & read_count = 0
==>
begin
  undefine_read_engine();
  memory_busy := false;
end;

-- MEMORY
rule "memory performs write"
  aw_count > 0 & b_count < QUEUE_DEPTH
==>
begin
  memory[aw_queue[0].slot] := aw_queue[0].data;
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < aw_count then
      aw_queue[i] := aw_queue[i + 1];
    end;
  end;
  undefine aw_queue[QUEUE_DEPTH - 1];
  aw_count := aw_count - 1;
  b_count := b_count + 1;
end;

rule "memory performs read"
  ar_count > 0 & r_count < QUEUE_DEPTH
==>
var slot : slot_t;
begin
  slot := ar_queue[0];
  r_queue[r_count][0] := memory[slot];
  r_queue[r_count][1] := memory[slot + 1];
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < ar_count then
      ar_queue[i] := ar_queue[i + 1];
    end;
  end;
  undefine ar_queue[QUEUE_DEPTH - 1];
  ar_count := ar_count - 1;
  r_count := r_count + 1;
end;

-- RESETS
rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  running := false;
  restart_due := false;
  next_row := 0;
  ring_pushed := false;
  pushed_rings := 0;
  valid_from := 0;
  dump_open := false;
  dump_replaced := false;
  dump_sent := 0;
  undefine dump;
  memory_busy := false;
  settings_full := false;
  undefine settings;
  core_state := CORE_REQUEST;
  request := true;
end;

rule "memory reset"
  mem_resets_left > 0
==>
begin
  mem_resets_left := mem_resets_left - 1;
  mem_state := MEM_CLEAR;
  ack := false;
  replaced_seen := false;
  clear_progress();
  undefine inflight;
  inflight_count := 0;
  undefine_read_engine();
  undefine read_tags;
  read_count := 0;
  undefine aw_queue;
  aw_count := 0;
  undefine ar_queue;
  ar_count := 0;
  b_count := 0;
  undefine r_queue;
  r_count := 0;
end;

-- CLEAR HANDSHAKE
rule "core sees memory side stopped"
  core_state = CORE_RUN & mem_state = MEM_CLEAR & !ack
==>
begin
  dump_open := false;
  dump_sent := 0;
  core_state := CORE_REQUEST;
  request := true;
  if running & RESTART_AFTER_MEM then
    restart_due := true;
  end;
end;

rule "memory side drains"
  request & mem_state = MEM_RUN
==>
begin
  mem_state := MEM_DRAIN;
  undefine_read_engine();
end;

rule "memory side acknowledges"
  request & !ack & ((mem_state = MEM_DRAIN & aw_count = 0 & inflight_count = 0
                     & read_count = 0) | mem_state = MEM_CLEAR)
==>
begin
  mem_state := MEM_CLEAR;
  replaced_seen := false;
  if CLEAR_PROGRESS then
    clear_progress();
  end;
  ack := true;
end;

-- The clear replaces the ring, and no descriptor is pushed or taken until
-- both counts are zero.
rule "core clears its side"
  core_state = CORE_REQUEST & ack
==>
begin
  desc_count := 0;
  undefine desc;
  ring_pushed := false;
  pushed_rings := 0;
  dump_replaced := true;
  clear_returned();
  memory_busy := false;
  settings_full := false;
  undefine settings;
  request := false;
  core_state := CORE_WAIT_FALL;
end;

rule "memory side resumes"
  !request & ack & mem_state = MEM_CLEAR
==>
begin
  ack := false;
  mem_state := MEM_RUN;
end;

-- A memory reset during the handshake also drops the acknowledge. The core
-- side then resumes, sees the memory side stopped, and clears again.
rule "core side resumes"
  core_state = CORE_WAIT_FALL & !ack
==>
begin
  core_state := CORE_RUN;
end;

rule "unexpected acknowledge"
  ack & core_state = CORE_RUN & !request & mem_state = MEM_CLEAR
==>
begin
  error "acknowledge without a request";
end;

-- START
startstate "both resets released"
begin
  undefine memory;
  core_state := CORE_RUN;
  running := false;
  restart_due := false;
  next_row := 0;
  ring_life := 0;
  ring_length := SLOTS;
  ring_pushed := false;
  pushed_rings := 0;
  valid_from := 0;
  triggers_left := TRIGGERS;
  restarts_left := RESTARTS;
  dump_open := false;
  undefine dump;
  dump_sent := 0;
  dump_replaced := false;
  undefine desc;
  desc_count := 0;
  settings_full := false;
  undefine settings;
  clear_returned();
  memory_busy := false;
  request := false;
  ack := false;
  mem_state := MEM_RUN;
  mem_resets_left := MEM_RESETS;
  core_resets_left := CORE_RESETS;
  replaced_seen := false;
  clear_progress();
  undefine inflight;
  inflight_count := 0;
  undefine_read_engine();
  undefine read_tags;
  read_count := 0;
  undefine aw_queue;
  aw_count := 0;
  undefine ar_queue;
  ar_count := 0;
  b_count := 0;
  undefine r_queue;
  r_count := 0;
end;

-- PROPERTIES
invariant "a closed dump leaves nothing to send"
  dump_open | memory_busy | core_state != CORE_RUN | forall k : index_t do !returned[k].full end;

liveness "every dump ends"
  !dump_open;

liveness "the channel empties"
  aw_count = 0 & ar_count = 0 & b_count = 0 & r_count = 0 & read_count = 0;

liveness "both sides run again"
  core_state = CORE_RUN & mem_state = MEM_RUN & !request & !ack;
