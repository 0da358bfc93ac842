-- Read side of the scheduler as messages: tracker, line-cache slots, flush

const
  COLUMNS: 2;
  SLOTS: 2;
  LOOKAHEAD: SLOTS - 1;
  BURSTS: 2;
  BEATS: 2;
  ENTRIES: 2;
  ACTIVE_LINES: 4;
  BLANK_LINES: 2;
  TOTAL_LINES: ACTIVE_LINES + BLANK_LINES;
  FLUSHES: 1;

type
  column_t: 0..COLUMNS - 1;
  slot_index_t: 0..SLOTS - 1;
  burst_t: 0..BURSTS - 1;
  beat_t: 0..BEATS - 1;
  entry_t: 0..ENTRIES - 1;
  raster_line_t: 0..TOTAL_LINES - 1;
  active_line_t: 0..ACTIVE_LINES - 1;
  count_t: 0..BURSTS;
  flush_count_t: 0..FLUSHES;

  -- READY is not stored: it is FILL with every burst returned
  slot_state_t: enum { FREE, FILL, READ, LATE, DRAIN };

  slot_t: record
    state: slot_state_t;
    line: active_line_t;
    issued: count_t;
    returned: count_t;
    blank: boolean;
    have: array [burst_t] of boolean;
  end;

  entry_rec_t: record
    busy: boolean;
    column: column_t;
    slot: slot_index_t;
    burst: burst_t;
    beat: beat_t;
  end;

  -- DRAM view of an accepted AR, with the address it was given
  request_t: record
    outstanding: boolean;
    column: column_t;
    line: active_line_t;
    burst: burst_t;
    beat: beat_t;
  end;

  compositor_t: record
    running: boolean;
    line: active_line_t;
    column: column_t;
    reading: boolean;
  end;

var
  slot: array [column_t] of array [slot_index_t] of slot_t;
  tracker: array [entry_t] of entry_rec_t;
  dram: array [entry_t] of request_t;
  comp: compositor_t;
  video_line: raster_line_t;
  window_blank: array [column_t] of boolean;
  flushes_left: flush_count_t;

-- Functions

function is_active(line: raster_line_t): boolean;
begin
  return line < ACTIVE_LINES;
end;

function ready(c: column_t; s: slot_index_t): boolean;
begin
  return slot[c][s].state = FILL & slot[c][s].returned = BURSTS;
end;

function previous_line(line: active_line_t): raster_line_t;
begin
  if line = 0 then
    return TOTAL_LINES - 1;
  end;
  return line - 1;
end;

function next_line(line: active_line_t): raster_line_t;
begin
  return (line + 1) % TOTAL_LINES;
end;

function entries_for(c: column_t; s: slot_index_t): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if tracker[e].busy then
      if tracker[e].column = c & tracker[e].slot = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- The compositor is still on line L - SLOTS at or before column c. It can
-- be, because it may run up to one line behind the line starts.
function held_for_compositor(c: column_t; line: active_line_t): boolean;
begin
  return comp.running
       & comp.line = (line + ACTIVE_LINES - SLOTS) % ACTIVE_LINES
       & comp.column <= c;
end;

procedure clear_slot(c: column_t; s: slot_index_t);
begin
  slot[c][s].state := FREE;
  slot[c][s].issued := 0;
  slot[c][s].returned := 0;
  undefine slot[c][s].line;
  undefine slot[c][s].blank;
  undefine slot[c][s].have;
end;

procedure drain_slot(c: column_t; s: slot_index_t);
begin
  slot[c][s].state := DRAIN;
  undefine slot[c][s].line;
  undefine slot[c][s].blank;
  undefine slot[c][s].have;
end;

procedure free_entry(e: entry_t);
begin
  tracker[e].busy := false;
  undefine tracker[e].column;
  undefine tracker[e].slot;
  undefine tracker[e].burst;
  undefine tracker[e].beat;
end;

procedure clear_request(e: entry_t);
begin
  dram[e].outstanding := false;
  undefine dram[e].column;
  undefine dram[e].line;
  undefine dram[e].burst;
  undefine dram[e].beat;
end;

-- Drain check and slot assignment, after every event

procedure settle();
var
  line: raster_line_t;
  s: slot_index_t;
begin
  for c: column_t do
    for i: slot_index_t do
      if slot[c][i].state = DRAIN & slot[c][i].returned = slot[c][i].issued then
        clear_slot(c, i);
      end;
    end;
  end;

  if !comp.running then
    return;
  end;

  for k := 1 to LOOKAHEAD do
    line := (video_line + k) % TOTAL_LINES;
    if is_active(line) then
      s := line % SLOTS;
      for c: column_t do
        if slot[c][s].state = FREE & !held_for_compositor(c, line) then
          slot[c][s].state := FILL;
          slot[c][s].line := line;
          slot[c][s].blank := window_blank[c];
          for b: burst_t do
            slot[c][s].have[b] := false;
          end;
          if window_blank[c] then
            slot[c][s].issued := BURSTS;
            slot[c][s].returned := BURSTS;
          else
            slot[c][s].issued := 0;
            slot[c][s].returned := 0;
          end;
        end;
      end;
    end;
  end;
end;

-- Video domain

-- The compositor takes less than a line time for a line, so it is never
-- more than one line behind the line starts.
rule "line start"
  !(comp.running & video_line = next_line(comp.line))
==>
var
  line: raster_line_t;
begin
  line := (video_line + 1) % TOTAL_LINES;
  video_line := line;

  -- restart after a flush
  if !comp.running & !is_active(line) & line + LOOKAHEAD <= TOTAL_LINES then
    comp.running := true;
    comp.line := 0;
    comp.column := 0;
    comp.reading := false;
  end;

  settle();
end;

ruleset line: raster_line_t do
  rule "video reset"
    flushes_left > 0
  ==>
  begin
    flushes_left := flushes_left - 1;
    for c: column_t do
      for s: slot_index_t do
        if slot[c][s].state != FREE then
          if slot[c][s].returned < slot[c][s].issued then
            drain_slot(c, s);
          else
            clear_slot(c, s);
          end;
        end;
      end;
    end;
    comp.running := false;
    undefine comp.line;
    undefine comp.column;
    undefine comp.reading;
    video_line := line;
    settle();
  end;
end;

-- Each column shows one window here. Whether it is blank (no complete input
-- frame, or disabled) is chosen once per output frame.
ruleset c: column_t do
  rule "window enable change"
    video_line = ACTIVE_LINES
  ==>
  begin
    window_blank[c] := !window_blank[c];
  end;
end;

-- Prefetch issue, earliest deadline first

rule "issue read"
  comp.running
  & exists e: entry_t do !tracker[e].busy end
  & exists c: column_t do exists s: slot_index_t do
      slot[c][s].state = FILL & slot[c][s].issued < BURSTS end end
==>
var
  found: boolean;
  best_distance: raster_line_t;
  distance: raster_line_t;
  fc: column_t;
  fs: slot_index_t;
  e: entry_t;
  burst: burst_t;
begin
  found := false;
  for c: column_t do
    for s: slot_index_t do
      if slot[c][s].state = FILL then
        if slot[c][s].issued < BURSTS then
          distance := (slot[c][s].line + TOTAL_LINES - video_line) % TOTAL_LINES;
          if !found | distance < best_distance then
            found := true;
            best_distance := distance;
            fc := c;
            fs := s;
          end;
        end;
      end;
    end;
  end;

  -- lowest free entry
  found := false;
  for i: entry_t do
    if !found & !tracker[i].busy then
      found := true;
      e := i;
    end;
  end;

  assert !dram[e].outstanding "AR reuses an ID that is still outstanding";
  assert slot[fc][fs].blank = false "read issued for a blank slot";
  assert slot[fc][fs].line % SLOTS = fs "line in the wrong slot";

  burst := slot[fc][fs].issued;
  slot[fc][fs].issued := burst + 1;

  tracker[e].busy := true;
  tracker[e].column := fc;
  tracker[e].slot := fs;
  tracker[e].burst := burst;
  tracker[e].beat := 0;

  dram[e].outstanding := true;
  dram[e].column := fc;
  dram[e].line := slot[fc][fs].line;
  dram[e].burst := burst;
  dram[e].beat := 0;
end;

-- R beats, any order between IDs, in order within one

ruleset e: entry_t do
  rule "R beat"
    dram[e].outstanding
  ==>
  var
    last: boolean;
    c: column_t;
    s: slot_index_t;
  begin
    last := dram[e].beat = BEATS - 1;

    assert tracker[e].busy "R beat for an idle ID";
    assert tracker[e].column = dram[e].column "R beat for another column";
    assert tracker[e].burst = dram[e].burst "R beat for another burst";
    assert tracker[e].beat = dram[e].beat "R beat out of order";
    c := tracker[e].column;
    s := tracker[e].slot;

    -- where the beat lands
    switch slot[c][s].state
    case FREE:
      error "R beat written into a FREE slot";
    case READ:
      error "R beat written into a slot being read";
    case FILL:
      assert slot[c][s].returned < BURSTS "R beat written into a READY slot";
      assert slot[c][s].line = dram[e].line "late beat written into a slot reassigned to a newer line";
    case LATE, DRAIN:
      -- nobody reads these contents on time
    end;

    if last then
      assert slot[c][s].returned < slot[c][s].issued "return without an outstanding burst";
      slot[c][s].returned := slot[c][s].returned + 1;
      if slot[c][s].state = FILL then
        slot[c][s].have[tracker[e].burst] := true;
      end;
      free_entry(e);
      clear_request(e);
    else
      tracker[e].beat := tracker[e].beat + 1;
      dram[e].beat := dram[e].beat + 1;
    end;

    settle();
  end;
end;

-- Compositor

-- past the line start of the compositor's line (its deadline)
function due(): boolean;
begin
  return video_line = comp.line | video_line = next_line(comp.line);
end;

function may_start(): boolean;
begin
  return comp.running
       & !comp.reading
       & (video_line = previous_line(comp.line) | due());
end;

rule "column start on time"
  may_start() & ready(comp.column, comp.line % SLOTS)
==>
begin
  alias sl: slot[comp.column][comp.line % SLOTS] do
    assert sl.line = comp.line "compositor finds another line in its slot";
    if !sl.blank then
      for b: burst_t do
        assert sl.have[b] "READY slot misses a burst of its line";
      end;
    end;
    sl.state := READ;
  end;
  comp.reading := true;
end;

rule "column start late"
  may_start() & !ready(comp.column, comp.line % SLOTS) & due()
==>
begin
  alias sl: slot[comp.column][comp.line % SLOTS] do
    assert sl.state != FILL | sl.line = comp.line "compositor finds another line in its slot";
    sl.state := LATE;
    undefine sl.line;
    undefine sl.blank;
    undefine sl.have;
  end;
  comp.reading := true;
end;

-- The last read of a column waits for the line start of its line.
rule "column end"
  comp.running & comp.reading & due()
==>
begin
  alias sl: slot[comp.column][comp.line % SLOTS] do
    assert sl.state = READ | sl.state = LATE "compositor slot changed under it";
    if sl.returned = sl.issued then
      clear_slot(comp.column, comp.line % SLOTS);
    else
      drain_slot(comp.column, comp.line % SLOTS);
    end;
  end;

  comp.reading := false;
  if comp.column = COLUMNS - 1 then
    comp.column := 0;
    comp.line := (comp.line + 1) % ACTIVE_LINES;
  else
    comp.column := comp.column + 1;
  end;

  settle();
end;

-- Core reset

ruleset line: raster_line_t; flushes: flush_count_t do
  startstate "core reset"
  begin
    for c: column_t do
      for s: slot_index_t do
        clear_slot(c, s);
      end;
      window_blank[c] := false;
    end;
    for e: entry_t do
      free_entry(e);
      clear_request(e);
    end;
    comp.running := false;
    undefine comp.line;
    undefine comp.column;
    undefine comp.reading;
    video_line := line;
    flushes_left := flushes;
  end;
end;

-- Ownership

invariant "tracker and DRAM agree on busy IDs"
  forall e: entry_t do tracker[e].busy = dram[e].outstanding end;

invariant "outstanding bursts match the busy entries of each slot"
  forall c: column_t do forall s: slot_index_t do
    slot[c][s].returned <= slot[c][s].issued
    & slot[c][s].issued - slot[c][s].returned = entries_for(c, s)
  end end;

-- Data

invariant "READY slot holds every burst of its line"
  forall c: column_t do forall s: slot_index_t do
    ready(c, s) & !slot[c][s].blank -> forall b: burst_t do slot[c][s].have[b] end
  end end;

-- Progress. One property, because each costs a pass over the states: from
-- anywhere the read side gets back to reading a column on time with every
-- slot drained and every tracker entry returned. States with a flush still
-- to come are left out, because the flush would count as a way out. The
-- same states without it are checked from the start state with no flush.

liveness "drained, idle and on time again"
  flushes_left > 0
  | comp.running
  & (exists c: column_t do exists s: slot_index_t do slot[c][s].state = READ end end)
  & (forall c: column_t do forall s: slot_index_t do slot[c][s].state != DRAIN end end)
  & (forall e: entry_t do !tracker[e].busy end);
