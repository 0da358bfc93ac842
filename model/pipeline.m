-- Read side of the scheduler cycle by cycle, tables and pipeline registers

const
  COLUMNS: 1;
  SLOTS: 2;
  LOOKAHEAD: SLOTS - 1;
  BURSTS: 2;
  BEATS: 2;
  WORDS: BURSTS * BEATS;
  ENTRIES: 2;
  R_SLICE_DEPTH: 2;
  ACTIVE_LINES: 4;
  BLANK_LINES: 2;
  TOTAL_LINES: ACTIVE_LINES + BLANK_LINES;
  FLUSHES: 1;
  COMPOSITOR_STALLS: false;

type
  column_t: 0..COLUMNS - 1;
  slot_index_t: 0..SLOTS - 1;
  burst_t: 0..BURSTS - 1;
  beat_t: 0..BEATS - 1;
  word_t: 0..WORDS - 1;
  read_count_t: 0..WORDS;
  entry_t: 0..ENTRIES - 1;
  entry_choice_t: 0..ENTRIES;
  raster_line_t: 0..TOTAL_LINES - 1;
  active_line_t: 0..ACTIVE_LINES - 1;
  count_t: 0..BURSTS;
  slice_count_t: 0..R_SLICE_DEPTH;
  flush_count_t: 0..FLUSHES;

  -- READY is not stored: it is FILL with every burst returned
  slot_state_t: enum { FREE, FILL, READ, LATE, DRAIN };

  slot_t: record
    state: slot_state_t;
    line: active_line_t;
    issued: count_t;
    returned: count_t;
  end;

  entry_rec_t: record
    busy: boolean;
    column: column_t;
    slot: slot_index_t;
    burst: burst_t;
    beat: beat_t;
  end;

  -- address of a read burst, carried with it for the checks only
  address_t: record
    column: column_t;
    line: active_line_t;
    burst: burst_t;
  end;

  ar_slice_t: record
    valid: boolean;
    id: entry_t;
    address: address_t;
  end;

  request_t: record
    outstanding: boolean;
    address: address_t;
    beat: beat_t;
  end;

  beat_rec_t: record
    id: entry_t;
    beat: beat_t;
    last: boolean;
    address: address_t;
  end;

  return_t: record
    valid: boolean;
    column: column_t;
    slot: slot_index_t;
  end;

  -- a late read takes the port but checks nothing, so it is not kept here
  port_op_t: enum { IDLE, WRITE, READ_ON_TIME };

  -- lc_ request register in the top and input register in the partition
  port_t: record
    op: port_op_t;
    slot: slot_index_t;
    word: word_t;
    line: active_line_t;
  end;

  compositor_t: record
    running: boolean;
    line: active_line_t;
    column: column_t;
    reading: boolean;
    late: boolean;
    reads: read_count_t;
  end;

var
  slot: array [column_t] of array [slot_index_t] of slot_t;
  tracker: array [entry_t] of entry_rec_t;
  ar: ar_slice_t;
  dram: array [entry_t] of request_t;
  r_slice: array [0..R_SLICE_DEPTH - 1] of beat_rec_t;
  r_count: slice_count_t;
  rc: return_t;
  lc_request: array [column_t] of port_t;
  lc_input: array [column_t] of port_t;
  -- line of the newest line-cache write to each slot, and its words so far
  sram_line: array [column_t] of array [slot_index_t] of active_line_t;
  sram_have: array [column_t] of array [slot_index_t] of array [word_t] of boolean;
  comp: compositor_t;
  video_line: raster_line_t;
  flushes_left: flush_count_t;

-- Functions

function is_active(line: raster_line_t): boolean;
begin
  return line < ACTIVE_LINES;
end;

function previous_line(line: active_line_t): raster_line_t;
begin
  if line = 0 then
    return TOTAL_LINES - 1;
  end;
  return line - 1;
end;

function is_ready(sl: slot_t): boolean;
begin
  return sl.state = FILL & sl.returned = BURSTS;
end;

function next_line(line: active_line_t): raster_line_t;
begin
  return (line + 1) % TOTAL_LINES;
end;

-- The compositor takes less than a line time for a line, so it is never
-- more than one line behind the line starts.
function line_start_allowed(): boolean;
begin
  return !(comp.running & video_line = next_line(comp.line));
end;

-- past the line start of the compositor's line (its deadline)
function due(line: active_line_t): boolean;
begin
  return video_line = line | video_line = next_line(line);
end;

-- The compositor is still on line L - SLOTS at or before column c.
function held_for_compositor(position: compositor_t; c: column_t;
                             line: active_line_t): boolean;
begin
  return position.running
       & position.line = (line + ACTIVE_LINES - SLOTS) % ACTIVE_LINES
       & position.column <= c;
end;

procedure idle_port(var port: port_t);
begin
  port.op := IDLE;
  undefine port.slot;
  undefine port.word;
  undefine port.line;
end;

procedure free_entry(e: entry_t);
begin
  tracker[e].busy := false;
  undefine tracker[e].column;
  undefine tracker[e].slot;
  undefine tracker[e].burst;
  undefine tracker[e].beat;
end;

procedure stop_compositor();
begin
  comp.running := false;
  undefine comp.line;
  undefine comp.column;
  undefine comp.reading;
  undefine comp.late;
  undefine comp.reads;
end;

-- One core clock cycle. Every unit reads the registers as they were at the
-- start of the cycle (the old_ copies) and writes the new values.

ruleset line_start: boolean; arready: boolean; offer: entry_choice_t;
        stall: boolean; flush: boolean do
rule "cycle"
  (line_start -> line_start_allowed())
  & (offer < ENTRIES -> dram[offer].outstanding & r_count < R_SLICE_DEPTH)
  & (arready -> ar.valid)
  & (stall -> COMPOSITOR_STALLS & comp.running)
  & (flush -> flushes_left > 0)
==>
var
  old_slot: array [column_t] of array [slot_index_t] of slot_t;
  old_tracker: array [entry_t] of entry_rec_t;
  old_comp: compositor_t;
  old_rc: return_t;
  old_input: array [column_t] of port_t;

  comp_request: boolean;
  comp_slot_written: boolean;
  state_written: array [column_t] of array [slot_index_t] of boolean;
  cs: slot_index_t;
  rb_done: boolean;
  head: beat_rec_t;
  hc: column_t;
  hs: slot_index_t;
  next_rc: return_t;
  found: boolean;
  best_distance: raster_line_t;
  distance: raster_line_t;
  fc: column_t;
  fs: slot_index_t;
  e: entry_t;
  line: raster_line_t;
  s: slot_index_t;
  beat_in: beat_rec_t;
begin
  old_slot := slot;
  old_tracker := tracker;
  old_comp := comp;
  old_rc := rc;
  old_input := lc_input;
  for c: column_t do
    for i: slot_index_t do
      state_written[c][i] := false;
    end;
  end;

  -- Line-cache SRAM access, from the partition input register
  for c: column_t do
    alias port: old_input[c] do
      switch port.op
      case WRITE:
        switch old_slot[c][port.slot].state
        case FREE:
          error "R beat written into a FREE slot";
        case READ:
          error "R beat written into a slot being read";
        case FILL:
          assert old_slot[c][port.slot].line = port.line
            "late beat written into a slot reassigned to a newer line";
        case LATE, DRAIN:
        end;
        if isundefined(sram_line[c][port.slot]) | sram_line[c][port.slot] != port.line then
          sram_line[c][port.slot] := port.line;
          for w: word_t do
            sram_have[c][port.slot][w] := false;
          end;
        end;
        sram_have[c][port.slot][port.word] := true;
      case READ_ON_TIME:
        assert !isundefined(sram_line[c][port.slot]) "on-time read of a slot never written";
        assert sram_line[c][port.slot] = port.line & sram_have[c][port.slot][port.word]
          "on-time read of a word not yet written for its line";
      case IDLE:
      end;
    end;
    lc_input[c] := lc_request[c];
    idle_port(lc_request[c]);
  end;

  -- Compositor, first because it wins the line-cache port
  comp_request := false;
  comp_slot_written := false;
  if old_comp.running then
    cs := old_comp.line % SLOTS;
    alias sl: old_slot[old_comp.column][cs] do

      -- column start
      if !old_comp.reading
         & (video_line = previous_line(old_comp.line) | due(old_comp.line)) then
        if is_ready(sl) then
          assert sl.line = old_comp.line "compositor finds another line in its slot";
          slot[old_comp.column][cs].state := READ;
          comp_slot_written := true;
          comp.reading := true;
          comp.late := false;
          comp.reads := 0;
        elsif due(old_comp.line) then
          assert sl.state != FILL | sl.line = old_comp.line
            "compositor finds another line in its slot";
          slot[old_comp.column][cs].state := LATE;
          undefine slot[old_comp.column][cs].line;
          comp_slot_written := true;
          comp.reading := true;
          comp.late := true;
          comp.reads := 0;
        end;
      end;

      -- reads; the last one of a column waits for the line start of its line
      if comp.reading & !stall
         & (comp.reads < WORDS - 1 | due(old_comp.line)) then
        comp_request := true;
        if !comp.late then
          alias port: lc_request[old_comp.column] do
            port.op := READ_ON_TIME;
            port.slot := cs;
            port.word := comp.reads;
            port.line := old_comp.line;
          end;
        end;
        comp.reads := comp.reads + 1;

        -- column end, on the counters before this cycle's RC increment
        if comp.reads = WORDS then
          if sl.returned = sl.issued then
            slot[old_comp.column][cs].state := FREE;
          else
            slot[old_comp.column][cs].state := DRAIN;
          end;
          undefine slot[old_comp.column][cs].line;
          comp_slot_written := true;
          comp.reading := false;
          undefine comp.late;
          undefine comp.reads;
          if old_comp.column = COLUMNS - 1 then
            comp.column := 0;
            comp.line := (old_comp.line + 1) % ACTIVE_LINES;
          else
            comp.column := old_comp.column + 1;
          end;
        end;
      end;
    end;
    if comp_slot_written then
      state_written[old_comp.column][cs] := true;
    end;
  end;

  -- RB: one R beat into its line cache unless the compositor uses that port
  rb_done := false;
  next_rc.valid := false;
  undefine next_rc.column;
  undefine next_rc.slot;
  if r_count > 0 then
    head := r_slice[0];
    assert old_tracker[head.id].busy "R beat for an idle ID";
    hc := old_tracker[head.id].column;
    hs := old_tracker[head.id].slot;
    if !(comp_request & old_comp.column = hc) then
      assert hc = head.address.column "R beat for another column";
      assert old_tracker[head.id].burst = head.address.burst "R beat for another burst";
      assert old_tracker[head.id].beat = head.beat "R beat out of order";
      assert head.last = (head.beat = BEATS - 1) "rlast on the wrong beat";
      rb_done := true;
      lc_request[hc].op := WRITE;
      lc_request[hc].slot := hs;
      lc_request[hc].word := head.address.burst * BEATS + head.beat;
      lc_request[hc].line := head.address.line;
      if head.last then
        free_entry(head.id);
        next_rc.valid := true;
        next_rc.column := hc;
        next_rc.slot := hs;
      else
        tracker[head.id].beat := old_tracker[head.id].beat + 1;
      end;
    end;
  end;

  -- RC: count the return registered by RB in the cycle before
  if old_rc.valid then
    alias sl: old_slot[old_rc.column][old_rc.slot] do
      assert sl.state != FREE "return for a FREE slot";
      assert sl.returned < sl.issued "return without an outstanding burst";
      slot[old_rc.column][old_rc.slot].returned := sl.returned + 1;
    end;
  end;
  rc := next_rc;

  -- IS: earliest deadline first, lowest free tracker entry. IS is held in a
  -- cycle with flush, or the flush would free a slot whose burst it issues.
  if old_comp.running & !flush & (!ar.valid | arready) then
    found := false;
    for c: column_t do
      for i: slot_index_t do
        if old_slot[c][i].state = FILL then
          if old_slot[c][i].issued < BURSTS then
            distance := (old_slot[c][i].line + TOTAL_LINES - video_line) % TOTAL_LINES;
            if !found | distance < best_distance then
              found := true;
              best_distance := distance;
              fc := c;
              fs := i;
            end;
          end;
        end;
      end;
    end;
    if found then
      found := false;
      for i: entry_t do
        if !found & !old_tracker[i].busy then
          found := true;
          e := i;
        end;
      end;
    end;
  else
    found := false;
  end;

  -- AR slice to DRAM, then the new AR
  if ar.valid & arready then
    assert !dram[ar.id].outstanding "AR reuses an ID that is still outstanding";
    dram[ar.id].outstanding := true;
    dram[ar.id].address := ar.address;
    dram[ar.id].beat := 0;
    ar.valid := false;
    undefine ar.id;
    undefine ar.address;
  end;
  if found then
    slot[fc][fs].issued := old_slot[fc][fs].issued + 1;
    tracker[e].busy := true;
    tracker[e].column := fc;
    tracker[e].slot := fs;
    tracker[e].burst := old_slot[fc][fs].issued;
    tracker[e].beat := 0;
    ar.valid := true;
    ar.id := e;
    ar.address.column := fc;
    ar.address.line := old_slot[fc][fs].line;
    ar.address.burst := old_slot[fc][fs].issued;
  end;

  -- R slice: pop the beat RB took, then take the beat DRAM offers
  if rb_done then
    for i: 0..R_SLICE_DEPTH - 1 do
      if i + 1 < r_count then
        r_slice[i] := r_slice[i + 1];
      end;
    end;
    r_count := r_count - 1;
    undefine r_slice[r_count];
  end;
  if offer < ENTRIES then
    beat_in.id := offer;
    beat_in.beat := dram[offer].beat;
    beat_in.last := dram[offer].beat = BEATS - 1;
    beat_in.address := dram[offer].address;
    r_slice[r_count] := beat_in;
    r_count := r_count + 1;
    if beat_in.last then
      dram[offer].outstanding := false;
      undefine dram[offer].address;
      undefine dram[offer].beat;
    else
      dram[offer].beat := dram[offer].beat + 1;
    end;
  end;

  -- Slot table: drain check every cycle, then assignment of free slots.
  -- The compositor's state write wins over the drain check.
  for c: column_t do
    for i: slot_index_t do
      if !state_written[c][i] & old_slot[c][i].state = DRAIN
         & old_slot[c][i].returned = old_slot[c][i].issued then
        slot[c][i].state := FREE;
        state_written[c][i] := true;
      end;
    end;
  end;
  if old_comp.running then
    for k := 1 to LOOKAHEAD do
      line := (video_line + k) % TOTAL_LINES;
      if is_active(line) then
        s := line % SLOTS;
        for c: column_t do
          if old_slot[c][s].state = FREE & !held_for_compositor(old_comp, c, line) then
            assert !state_written[c][s] "two writes to one slot state";
            slot[c][s].state := FILL;
            slot[c][s].line := line;
            slot[c][s].issued := 0;
            slot[c][s].returned := 0;
          end;
        end;
      end;
    end;
  end;

  -- Flush from a video reset, over every other write to the slot states
  if flush then
    flushes_left := flushes_left - 1;
    for c: column_t do
      for i: slot_index_t do
        if old_slot[c][i].returned < old_slot[c][i].issued then
          slot[c][i].state := DRAIN;
        else
          slot[c][i].state := FREE;
        end;
        undefine slot[c][i].line;
      end;
      if lc_request[c].op = READ_ON_TIME then
        idle_port(lc_request[c]);
      end;
      if lc_input[c].op = READ_ON_TIME then
        idle_port(lc_input[c]);
      end;
    end;
    stop_compositor();
  end;

  -- Line start from the video domain, with the restart after a flush
  if line_start then
    video_line := (video_line + 1) % TOTAL_LINES;
    if !comp.running & !is_active(video_line)
       & video_line + LOOKAHEAD <= TOTAL_LINES then
      comp.running := true;
      comp.line := 0;
      comp.column := 0;
      comp.reading := false;
    end;
  end;
end;
end;

-- Core reset

ruleset line: raster_line_t; flushes: flush_count_t do
  startstate "core reset"
  begin
    for c: column_t do
      for i: slot_index_t do
        slot[c][i].state := FREE;
        undefine slot[c][i].line;
        slot[c][i].issued := 0;
        slot[c][i].returned := 0;
      end;
      idle_port(lc_request[c]);
      idle_port(lc_input[c]);
    end;
    undefine sram_line;
    undefine sram_have;
    for i: entry_t do
      free_entry(i);
      dram[i].outstanding := false;
      undefine dram[i].address;
      undefine dram[i].beat;
    end;
    ar.valid := false;
    undefine ar.id;
    undefine ar.address;
    undefine r_slice;
    r_count := 0;
    rc.valid := false;
    undefine rc.column;
    undefine rc.slot;
    stop_compositor();
    video_line := line;
    flushes_left := flushes;
  end;
end;

-- Ownership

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

invariant "outstanding bursts match the busy entries and the pending return"
  forall c: column_t do forall s: slot_index_t do
    slot[c][s].issued - slot[c][s].returned
      = entries_for(c, s) + (rc.valid & rc.column = c & rc.slot = s ? 1 : 0)
  end end;

invariant "a FREE slot has nothing outstanding"
  forall c: column_t do forall s: slot_index_t do
    slot[c][s].state = FREE -> slot[c][s].issued = slot[c][s].returned
  end end;

-- Progress. Only the drain is checked here, because each liveness property
-- costs a slow pass over the states that don't satisfy it at once. The
-- message model checks the tracker and the return to reading on time.
-- States with a flush still to come are left out: the same states without
-- it are checked from the start state with no flush, and a flush frees every
-- slot that has nothing outstanding.

liveness "every draining slot is freed"
  flushes_left > 0
  | forall c: column_t do forall s: slot_index_t do slot[c][s].state != DRAIN end end;
