-- SIZES
-- Scaled from the partition: a chunk of 4 samples stands for 16, a window of
-- 16 samples for 256, and two beamlets for the group of eight. SAMPLES 8 with
-- HALVES 1 stands for 16-beat bursts in the same buffer.
const
  BEAMLETS    : 2;
  GROUPS      : 2;
  SAMPLES     : 4;      -- samples per chunk
  HALVES      : 2;      -- chunk rows the buffer holds at once
  WINDOW      : 16;     -- samples per window
  OUTSTANDING : 2;      -- read bursts in flight
  ROWS_MAX    : 5;      -- chunk rows per group at most

type
  beamlet_t : 0..BEAMLETS-1;
  group_t   : 0..GROUPS-1;
  half_t    : 0..HALVES-1;
  offset_t  : 0..SAMPLES-1;
  time_t    : 0..WINDOW-1;
  row_t     : 0..ROWS_MAX-1;

  slot_t : record
    half    : half_t;
    beamlet : beamlet_t;
  end;

  tag_t : record
    group : group_t;
    row   : row_t;     -- chunk row within the group's windows
  end;

var
  start   : array [group_t] of array [beamlet_t] of offset_t;

  -- MEMORY SIDE
  full         : array [half_t] of array [beamlet_t] of boolean;   -- toggles
  reserved     : array [half_t] of array [beamlet_t] of boolean;
  tag          : array [half_t] of array [beamlet_t] of tag_t;
  free_seen    : array [half_t] of array [beamlet_t] of boolean;
  free_meta    : array [half_t] of array [beamlet_t] of boolean;
  issue_group  : 0..GROUPS;
  issue_row    : row_t;
  issue_beamlet: beamlet_t;
  issue_base   : 0..GROUPS*ROWS_MAX;   -- chunk rows of earlier groups
  burst        : array [0..OUTSTANDING-1] of slot_t;
  burst_tag    : array [0..OUTSTANDING-1] of tag_t;
  burst_count  : 0..OUTSTANDING;

  -- CORE SIDE
  free         : array [half_t] of array [beamlet_t] of boolean;   -- toggles
  full_seen    : array [half_t] of array [beamlet_t] of boolean;
  full_meta    : array [half_t] of array [beamlet_t] of boolean;
  out_group    : 0..GROUPS;
  out_time     : time_t;
  out_base     : 0..GROUPS*ROWS_MAX;

-- WINDOW SHAPE
function first_chunk(g : group_t; b : beamlet_t) : 0..SAMPLES;
begin
  return start[g][b] / SAMPLES;
end;

function chunks(g : group_t; b : beamlet_t) : 1..ROWS_MAX;
begin
  return (start[g][b] + WINDOW - 1) / SAMPLES - start[g][b] / SAMPLES + 1;
end;

function rows(g : group_t) : 1..ROWS_MAX;
var most : 1..ROWS_MAX;
begin
  most := 1;
  for b : beamlet_t do
    if chunks(g, b) > most then
      most := chunks(g, b);
    end;
  end;
  return most;
end;

-- MEMORY CLOCK EDGE
-- The memory may or may not finish the oldest burst on this edge, which
-- stands for every latency and turnaround.
ruleset finish : boolean do
  rule "memory clock"
    true
  ==>
  var s : slot_t;
      h : half_t;
      needed : boolean;
      go : boolean;
      i : 0..OUTSTANDING;
  begin
    -- synchronize free toggles
    for hh : half_t do
      for b : beamlet_t do
        free_seen[hh][b] := free_meta[hh][b];
        free_meta[hh][b] := free[hh][b];
      end;
    end;

    -- last beat of the oldest burst
    if finish & burst_count > 0 then
      s := burst[0];
      tag[s.half][s.beamlet] := burst_tag[0];
      full[s.half][s.beamlet] := !full[s.half][s.beamlet];
      reserved[s.half][s.beamlet] := false;
      i := 0;
      while i + 1 < burst_count do
        burst[i] := burst[i + 1];
        burst_tag[i] := burst_tag[i + 1];
        i := i + 1;
      end;
      undefine burst[burst_count - 1];
      undefine burst_tag[burst_count - 1];
      burst_count := burst_count - 1;
    end;

    -- issue the next chunk in order once its slot is free
    if issue_group < GROUPS & burst_count < OUTSTANDING then
      h := (issue_base + issue_row) % HALVES;
      needed := issue_row < chunks(issue_group, issue_beamlet);
      go := !needed;
      if needed & !reserved[h][issue_beamlet]
         & full[h][issue_beamlet] = free_seen[h][issue_beamlet] then
        reserved[h][issue_beamlet] := true;
        burst[burst_count].half := h;
        burst[burst_count].beamlet := issue_beamlet;
        burst_tag[burst_count].group := issue_group;
        burst_tag[burst_count].row := issue_row;
        burst_count := burst_count + 1;
        go := true;
      end;
      if go then
        if issue_beamlet < BEAMLETS - 1 then
          issue_beamlet := issue_beamlet + 1;
        else
          issue_beamlet := 0;
          if issue_row + 1 < rows(issue_group) then
            issue_row := issue_row + 1;
          else
            issue_base := issue_base + rows(issue_group);
            issue_row := 0;
            issue_group := issue_group + 1;
          end;
        end;
      end;
    end;
  end;
end;

-- CORE CLOCK EDGE
rule "core clock"
  true
==>
var ready : boolean;
    row : row_t;
    h : half_t;
    sample : 0..SAMPLES + WINDOW;
begin
  -- synchronize full toggles
  for hh : half_t do
    for b : beamlet_t do
      full_seen[hh][b] := full_meta[hh][b];
      full_meta[hh][b] := full[hh][b];
    end;
  end;

  -- one output beat when every beamlet's chunk is in
  if out_group < GROUPS then
    ready := true;
    for b : beamlet_t do
      sample := start[out_group][b] % SAMPLES + out_time;
      row := sample / SAMPLES;
      h := (out_base + row) % HALVES;
      if full_seen[h][b] = free[h][b] then
        ready := false;
      elsif tag[h][b].group != out_group | tag[h][b].row != row then
        error "realigner read another chunk";
      end;
    end;
    if ready then
      for b : beamlet_t do
        sample := start[out_group][b] % SAMPLES + out_time;
        row := sample / SAMPLES;
        h := (out_base + row) % HALVES;
        if sample % SAMPLES = SAMPLES - 1 | out_time = WINDOW - 1 then
          free[h][b] := !free[h][b];
        end;
      end;
      if out_time < WINDOW - 1 then
        out_time := out_time + 1;
      else
        out_time := 0;
        out_base := out_base + rows(out_group);
        out_group := out_group + 1;
      end;
    end;
  end;
end;

-- START
ruleset s00 : offset_t do
ruleset s01 : offset_t do
ruleset s10 : offset_t do
ruleset s11 : offset_t do
  startstate "dump starts"
  begin
    start[0][0] := s00;
    start[0][1] := s01;
    start[1][0] := s10;
    start[1][1] := s11;
    for h : half_t do
      for b : beamlet_t do
        full[h][b] := false;
        reserved[h][b] := false;
        undefine tag[h][b];
        free_seen[h][b] := false;
        free_meta[h][b] := false;
        free[h][b] := false;
        full_seen[h][b] := false;
        full_meta[h][b] := false;
      end;
    end;
    issue_group := 0;
    issue_row := 0;
    issue_beamlet := 0;
    issue_base := 0;
    undefine burst;
    undefine burst_tag;
    burst_count := 0;
    out_group := 0;
    out_time := 0;
    out_base := 0;
  end;
end;
end;
end;
end;

-- PROPERTIES
invariant "bursts in flight fit the buffer"
  burst_count <= HALVES * BEAMLETS;

liveness "the dump ends"
  out_group = GROUPS;
