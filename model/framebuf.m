-- Triple-buffer handover of one input between the DRAM writes and the reader

const
  FRAME_LINES: 2;
  QUEUE_DEPTH: 2;
  TAGS: 5;
  FLUSHES: 1;

type
  buffer_t: 0..2;
  line_t: 0..FRAME_LINES - 1;
  line_count_t: 0..FRAME_LINES;
  tag_t: 0..TAGS - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  flush_count_t: 0..FLUSHES;

  -- a complete burst waiting in the write buffer
  burst_t: record
    line: line_t;
    tag: tag_t;
  end;

  -- an AW whose B response has not arrived
  write_t: record
    buffer: buffer_t;
    line: line_t;
    tag: tag_t;
  end;

  reader_phase_t: enum { IDLE, SHOWING, BLANKED };

var
  -- buffer roles
  write_buffer: buffer_t;
  latest_buffer: buffer_t;
  latest_valid: boolean;
  read_buffer: buffer_t;

  -- input side
  input_lines: line_count_t;
  input_tag: tag_t;
  queue: array [0..QUEUE_DEPTH - 1] of burst_t;
  queued: queue_count_t;

  -- AXI write side, B responses in order for one awid
  next_line: line_count_t;
  pending: array [line_t] of write_t;
  outstanding: line_count_t;

  -- what DRAM holds, by frame tag
  content: array [buffer_t] of array [line_t] of tag_t;
  latest_tag: tag_t;

  -- reader
  phase: reader_phase_t;
  read_line: line_count_t;
  shown_tag: tag_t;
  flushes_left: flush_count_t;

-- Functions

function third(a: buffer_t; b: buffer_t): buffer_t;
begin
  assert a != b "two roles on one buffer";
  for i: buffer_t do
    if i != a & i != b then
      return i;
    end;
  end;
  error "no third buffer";
end;

function written_now(buffer: buffer_t): boolean;
begin
  for i: line_t do
    if i < outstanding then
      if pending[i].buffer = buffer then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH - 2 do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure push_queue(line: line_t; tag: tag_t);
begin
  queue[queued].line := line;
  queue[queued].tag := tag;
  queued := queued + 1;
end;

-- Takes the oldest B response and returns true if it completes a frame.
function take_response(): boolean;
var
  head: write_t;
begin
  head := pending[0];
  for i: 0..FRAME_LINES - 2 do
    if i + 1 < outstanding then
      pending[i] := pending[i + 1];
    end;
  end;
  outstanding := outstanding - 1;
  undefine pending[outstanding];

  content[head.buffer][head.line] := head.tag;
  if head.line != FRAME_LINES - 1 then
    return false;
  end;

  assert head.buffer = write_buffer "last response of a frame for another buffer";
  for i: line_t do
    assert content[head.buffer][i] = head.tag "frame published without all its B responses";
  end;
  latest_tag := head.tag;
  return true;
end;

procedure start_showing();
begin
  read_buffer := latest_buffer;
  shown_tag := latest_tag;
  for i: line_t do
    assert content[read_buffer][i] = shown_tag "read buffer holds lines of another frame";
  end;
  phase := SHOWING;
  read_line := 0;
end;

-- Input

rule "input line"
  input_lines < FRAME_LINES & queued < QUEUE_DEPTH
==>
begin
  push_queue(input_lines, input_tag);
  input_lines := input_lines + 1;
end;

-- A new frame may start before FRAME_LINES lines, and then the frame
-- before it is short.
rule "input frame start"
  input_lines > 0 & queued < QUEUE_DEPTH
==>
begin
  input_tag := (input_tag + 1) % TAGS;
  push_queue(0, input_tag);
  input_lines := 1;
end;

-- Writes

rule "issue write"
  queued > 0 & (queue[0].line != 0 | outstanding = 0)
==>
begin
  if queue[0].line = 0 then
    next_line := 0;
  end;
  assert queue[0].line = next_line "write bursts of a frame out of order";
  assert write_buffer != read_buffer "write to the buffer being read";
  assert write_buffer != latest_buffer "write to the latest complete buffer";

  pending[outstanding].buffer := write_buffer;
  pending[outstanding].line := queue[0].line;
  pending[outstanding].tag := queue[0].tag;
  outstanding := outstanding + 1;
  next_line := next_line + 1;
  pop_queue();
end;

rule "B response"
  outstanding > 0
==>
begin
  if take_response() then
    latest_buffer := write_buffer;
    latest_valid := true;
    write_buffer := third(latest_buffer, read_buffer);
  end;
end;

-- Reader, once per output frame

rule "window select"
  phase = IDLE
==>
begin
  if latest_valid then
    start_showing();
  else
    phase := BLANKED;
  end;
end;

-- The last B response of a frame and the reader's choice fall in one cycle.
-- The reader takes the old L, and W must then avoid the new R.
rule "window select with the last B response"
  phase = IDLE & outstanding > 0 & pending[0].line = FRAME_LINES - 1
==>
var
  was_valid: boolean;
begin
  was_valid := latest_valid;
  if was_valid then
    start_showing();
  else
    phase := BLANKED;
  end;
  if take_response() then
    latest_buffer := write_buffer;
    latest_valid := true;
    write_buffer := third(latest_buffer, read_buffer);
  end;
end;

rule "window line"
  phase = SHOWING & read_line < FRAME_LINES
==>
begin
  assert !written_now(read_buffer) "read buffer has a write outstanding";
  assert content[read_buffer][read_line] = shown_tag "window shows lines of two input frames";
  read_line := read_line + 1;
end;

rule "output frame end"
  (phase = SHOWING & read_line = FRAME_LINES) | phase = BLANKED
==>
begin
  phase := IDLE;
  undefine read_line;
  undefine shown_tag;
end;

rule "video reset"
  flushes_left > 0 & phase != IDLE
==>
begin
  flushes_left := flushes_left - 1;
  phase := IDLE;
  undefine read_line;
  undefine shown_tag;
end;

-- Core reset

ruleset flushes: flush_count_t do
  startstate "core reset"
  begin
    write_buffer := 0;
    latest_buffer := 1;
    read_buffer := 2;
    latest_valid := false;
    undefine latest_tag;

    input_lines := FRAME_LINES;
    input_tag := 0;
    undefine queue;
    queued := 0;

    next_line := 0;
    undefine pending;
    outstanding := 0;
    undefine content;

    phase := IDLE;
    undefine read_line;
    undefine shown_tag;
    flushes_left := flushes;
  end;
end;

-- Ownership

invariant "W is neither R nor L"
  write_buffer != read_buffer & write_buffer != latest_buffer;

invariant "writes go only to W"
  forall i: line_t do i < outstanding -> pending[i].buffer = write_buffer end;

-- Data

invariant "L holds one complete frame"
  latest_valid -> forall i: line_t do content[latest_buffer][i] = latest_tag end;

invariant "R holds the frame being shown"
  phase = SHOWING -> forall i: line_t do content[read_buffer][i] = shown_tag end;

-- Progress

liveness "the newest input frame is shown"
  phase = SHOWING & shown_tag = input_tag;

liveness "writes drain"
  outstanding = 0 & queued = 0;
