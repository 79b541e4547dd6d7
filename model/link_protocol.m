const
  CELLS: 4;
  PACKETS: 2;
  COPIES: 2;
  MAX_LENGTH: 2;
  MAX_CHAIN: 3;
  -- new cells that one command can need
  RESERVE: 2;
  REQUESTS: PACKETS * COPIES;

type
  cell_t: scalarset(CELLS);
  packet_t: 0..PACKETS-1;
  copy_t: 0..COPIES-1;
  count_t: 0..COPIES;
  length_t: 0..MAX_LENGTH;
  position_t: 0..MAX_CHAIN;
  added_t: 0..2;

  -- cell contents, as a label of what was written there
  part_t: enum { ORIGINAL, RESULT, FIRST, SECOND };
  tag_t: record
    packet: packet_t;
    generation: boolean;
    part: part_t;
    index: 0..1;
  end;

  state_t: enum { FREE, ALLOCATED, LINKED, RETIRING };
  cell_r: record
    state: state_t;
    next: cell_t;
    last: boolean;
    refs: count_t;
    data: tag_t;
    queued: boolean;
    queued_data: tag_t;
  end;

  -- ONE_CELL and TWO_CELLS are forwarded copies by size of the edited result
  command_t: enum { ONE_CELL, TWO_CELLS, DROP };
  stage_t: enum { WAITING, EDITING, READY, REQUESTED, WALKING, DONE };
  copy_r: record
    stage: stage_t;
    command: command_t;
    in_place: boolean;
    added: added_t;
    cells: array[0..1] of cell_t;
    head: cell_t;
    position: position_t;
  end;

  phase_t: enum { EMPTY, WRITING, QUEUED, ISSUED };
  packet_r: record
    phase: phase_t;
    generation: boolean;
    length: length_t;
    cells: array[0..MAX_LENGTH-1] of cell_t;
    commanded: count_t;
    head_released: count_t;
    copies: array[copy_t] of copy_r;
  end;

  request_r: record
    packet: packet_t;
    copy: copy_t;
  end;

var
  cell: array[cell_t] of cell_r;
  free_map: array[cell_t] of boolean;
  packet: array[packet_t] of packet_r;
  writing: packet_t;
  binding: packet_t;
  editing: boolean;
  requests: array[0..REQUESTS-1] of request_r;
  request_count: 0..REQUESTS;
  walker: record
    active: boolean;
    packet: packet_t;
    copy: copy_t;
    cell: cell_t;
  end;

-- chain that a copy still has to walk

function make_tag(p: packet_t; part: part_t; index: 0..1): tag_t;
var t: tag_t;
begin
  t.packet := p;
  t.generation := packet[p].generation;
  t.part := part;
  t.index := index;
  return t;
end;

function needed(command: command_t; in_place: boolean): added_t;
begin
  if command = DROP then return 0; endif;
  if in_place then
    return (command = TWO_CELLS) ? 1 : 0;
  endif;
  return (command = TWO_CELLS) ? 2 : 1;
end;

-- a copy walks the cells as written until its command has been carried out
function edited(p: packet_t; c: copy_t): boolean;
begin
  return packet[p].copies[c].stage != WAITING
       & packet[p].copies[c].stage != EDITING
       & packet[p].copies[c].command != DROP;
end;

-- index into the cells as written, for chain positions past the new cells
function original_index(p: packet_t; c: copy_t; i: position_t): position_t;
begin
  if !edited(p, c) then return i; endif;
  if packet[p].copies[c].in_place then
    return i - packet[p].copies[c].added;
  endif;
  return i - packet[p].copies[c].added + 1;
end;

function chain_length(p: packet_t; c: copy_t): position_t;
begin
  if !edited(p, c) then return packet[p].length; endif;
  if packet[p].copies[c].in_place then
    return packet[p].copies[c].added + packet[p].length;
  endif;
  return packet[p].copies[c].added + packet[p].length - 1;
end;

function chain_cell(p: packet_t; c: copy_t; i: position_t): cell_t;
begin
  if edited(p, c) & i < packet[p].copies[c].added then
    return packet[p].copies[c].cells[i];
  endif;
  return packet[p].cells[original_index(p, c, i)];
end;

function chain_tag(p: packet_t; c: copy_t; i: position_t): tag_t;
var k: position_t;
begin
  alias copy: packet[p].copies[c] do
    if edited(p, c) & i < copy.added then
      if copy.in_place | copy.added = 2 then
        return make_tag(p, (i = 0) ? FIRST : SECOND, c);
      endif;
      return make_tag(p, RESULT, c);
    endif;
    k := original_index(p, c, i);
    if edited(p, c) & copy.in_place & k = 0 then
      return make_tag(p, (copy.command = TWO_CELLS) ? SECOND : RESULT, c);
    endif;
    return make_tag(p, ORIGINAL, k);
  endalias;
end;

function visits(p: packet_t; c: copy_t; x: cell_t): boolean;
var start: position_t;
begin
  if packet[p].phase = EMPTY | packet[p].copies[c].stage = DONE then
    return false;
  endif;
  start := (packet[p].copies[c].stage = WALKING) ? packet[p].copies[c].position : 0;
  for i: position_t do
    if i >= start & i < chain_length(p, c) then
      if chain_cell(p, c, i) = x then return true; endif;
    endif;
  endfor;
  return false;
end;

function readers(x: cell_t): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for p: packet_t do
    for c: copy_t do
      if visits(p, c, x) then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function free_cells(): 0..CELLS;
var n: 0..CELLS;
begin
  n := 0;
  for x: cell_t do
    if free_map[x] then n := n + 1; endif;
  endfor;
  return n;
end;

-- messages to a cell

procedure allocate(x: cell_t);
begin
  assert cell[x].state = FREE "cell allocated twice";
  free_map[x] := false;
  cell[x].state := ALLOCATED;
  cell[x].queued := false;
end;

procedure link_to(x: cell_t; y: cell_t; refs: count_t);
begin
  assert cell[x].state = ALLOCATED "link entry of a cell in use written";
  cell[x].state := LINKED;
  cell[x].next := y;
  cell[x].last := false;
  cell[x].refs := refs;
end;

procedure link_last(x: cell_t; refs: count_t);
begin
  assert cell[x].state = ALLOCATED "link entry of a cell in use written";
  cell[x].state := LINKED;
  undefine cell[x].next;
  cell[x].last := true;
  cell[x].refs := refs;
end;

-- in-place relink keeps the count, which earlier copies may have changed
procedure relink(x: cell_t);
begin
  assert cell[x].state = LINKED & cell[x].refs > 0 "relink of a cell not in use";
end;

procedure post(x: cell_t; t: tag_t);
begin
  assert (cell[x].state = ALLOCATED | cell[x].state = LINKED) & !cell[x].queued
         "write-back to a cell not in use";
  cell[x].queued := true;
  cell[x].queued_data := t;
end;

procedure free(x: cell_t);
begin
  assert !free_map[x] "cell freed twice";
  undefine cell[x];
  cell[x].state := FREE;
  cell[x].queued := false;
  free_map[x] := true;
end;

-- a cell with a queued write-back returns to the bitmap when the write retires
procedure release(x: cell_t);
begin
  if cell[x].queued then
    cover "freed cell waits for its write-back" true;
    cell[x].state := RETIRING;
  else
    free(x);
  endif;
end;

procedure decrement(x: cell_t);
begin
  assert cell[x].state = LINKED & cell[x].refs > 0 "count decremented below zero";
  cell[x].refs := cell[x].refs - 1;
end;

-- an earlier copy releases H before the last copy does
procedure release_head(p: packet_t; c: copy_t);
begin
  assert c < COPIES - 1 | packet[p].head_released = COPIES - 1
         "H count changed out of command order";
  packet[p].head_released := packet[p].head_released + 1;
end;

-- reads are served from a queued write-back
function read_data(x: cell_t): tag_t;
begin
  return cell[x].queued ? cell[x].queued_data : cell[x].data;
end;

procedure push_request(p: packet_t; c: copy_t);
begin
  requests[request_count].packet := p;
  requests[request_count].copy := c;
  request_count := request_count + 1;
  packet[p].copies[c].stage := REQUESTED;
end;

-- writer

ruleset x: cell_t do
  rule "write cell"
    free_map[x] & free_cells() > RESERVE
    & (packet[writing].phase = EMPTY
       | packet[writing].phase = WRITING & packet[writing].length < MAX_LENGTH)
  ==>
  var p: packet_t;
  begin
    p := writing;
    if packet[p].phase = EMPTY then
      packet[p].phase := WRITING;
      packet[p].generation := !packet[p].generation;
      packet[p].length := 0;
      packet[p].commanded := 0;
      packet[p].head_released := 0;
      for c: copy_t do
        undefine packet[p].copies[c];
        packet[p].copies[c].stage := WAITING;
      endfor;
    else
      link_to(packet[p].cells[packet[p].length - 1], x, COPIES);
    endif;
    allocate(x);
    cell[x].data := make_tag(p, ORIGINAL, packet[p].length);
    packet[p].cells[packet[p].length] := x;
    packet[p].length := packet[p].length + 1;
  end;
endruleset;

rule "end of packet"
  packet[writing].phase = WRITING
==>
begin
  link_last(packet[writing].cells[packet[writing].length - 1], COPIES);
  packet[writing].phase := QUEUED;
  writing := (writing + 1) % PACKETS;
end;

-- rewrite unit, one command at a time in arrival order

ruleset command: command_t do
  rule "accept command"
    !editing & packet[binding].phase = QUEUED
  ==>
  var c: copy_t;
  begin
    c := packet[binding].commanded;
    assert read_data(packet[binding].cells[0]) = make_tag(binding, ORIGINAL, 0)
           "rewrite edits a head that is not as written";
    alias copy: packet[binding].copies[c] do
      copy.stage := EDITING;
      copy.command := command;
      copy.in_place := (c = COPIES - 1);
      copy.added := 0;
    endalias;
    editing := true;
  end;
endruleset;

ruleset x: cell_t do
  rule "allocate for command"
    editing & free_map[x]
    & packet[binding].copies[packet[binding].commanded].added
      < needed(packet[binding].copies[packet[binding].commanded].command,
               packet[binding].copies[packet[binding].commanded].in_place)
  ==>
  begin
    alias copy: packet[binding].copies[packet[binding].commanded] do
      allocate(x);
      copy.cells[copy.added] := x;
      copy.added := copy.added + 1;
    endalias;
  end;
endruleset;

rule "issue command"
  editing
  & packet[binding].copies[packet[binding].commanded].added
    = needed(packet[binding].copies[packet[binding].commanded].command,
             packet[binding].copies[packet[binding].commanded].in_place)
==>
var p: packet_t; c: copy_t; h: cell_t; tail: cell_t;
begin
  p := binding;
  c := packet[p].commanded;
  h := packet[p].cells[0];
  alias copy: packet[p].copies[c] do

    -- drop walk enters the read request queue
    if copy.command = DROP then
      copy.head := h;
      push_request(p, c);

    -- in place: optional N linked to H, H rewritten
    elsif copy.in_place then
      cover "last copy rewrites H while an earlier copy walks"
        walker.active & walker.packet = p;
      relink(h);
      if copy.command = TWO_CELLS then
        link_to(copy.cells[0], h, 1);
        post(copy.cells[0], make_tag(p, FIRST, c));
        post(h, make_tag(p, SECOND, c));
        copy.head := copy.cells[0];
      else
        post(h, make_tag(p, RESULT, c));
        copy.head := h;
      endif;
      copy.stage := READY;

    -- copy on write: new cells linked to H's successor, H only decremented
    else
      tail := copy.cells[copy.added - 1];
      if copy.added = 2 then
        link_to(copy.cells[0], tail, 1);
        post(copy.cells[0], make_tag(p, FIRST, c));
        post(tail, make_tag(p, SECOND, c));
      else
        post(tail, make_tag(p, RESULT, c));
      endif;
      if packet[p].length > 1 then
        link_to(tail, packet[p].cells[1], 1);
      else
        link_last(tail, 1);
      endif;
      assert cell[h].refs > 1 "copy on write frees H";
      decrement(h);
      release_head(p, c);
      copy.head := copy.cells[0];
      copy.stage := READY;
    endif;
  endalias;

  editing := false;
  packet[p].commanded := c + 1;
  if c + 1 = COPIES then
    packet[p].phase := ISSUED;
    binding := (binding + 1) % PACKETS;
  endif;
end;

-- data write-backs drain from the bank queue

ruleset x: cell_t do
  rule "write back"
    cell[x].queued
  ==>
  begin
    assert cell[x].state != FREE "write-back to a free cell";
    cell[x].data := cell[x].queued_data;
    cell[x].queued := false;
    undefine cell[x].queued_data;
    if cell[x].state = RETIRING then free(x); endif;
  end;
endruleset;

-- traffic manager requests any copy whose descriptor has left

ruleset p: packet_t; c: copy_t do
  rule "read request"
    packet[p].phase != EMPTY & packet[p].copies[c].stage = READY
  ==>
  begin
    push_request(p, c);
  end;
endruleset;

-- one walker serves read and drop walks in request order

rule "start walk"
  !walker.active & request_count > 0
==>
begin
  walker.active := true;
  walker.packet := requests[0].packet;
  walker.copy := requests[0].copy;
  walker.cell := packet[walker.packet].copies[walker.copy].head;
  packet[walker.packet].copies[walker.copy].stage := WALKING;
  packet[walker.packet].copies[walker.copy].position := 0;
  for i: 0..REQUESTS-2 do
    requests[i] := requests[i + 1];
  endfor;
  undefine requests[REQUESTS - 1];
  request_count := request_count - 1;
end;

rule "walk cell"
  walker.active
==>
var p: packet_t; c: copy_t; x: cell_t; i: position_t; last: boolean; next: cell_t;
begin
  p := walker.packet;
  c := walker.copy;
  x := walker.cell;
  i := packet[p].copies[c].position;

  assert cell[x].state = LINKED "walk reaches a cell not in use";
  assert x = chain_cell(p, c, i) "walk leaves the copy's chain";
  if packet[p].copies[c].command != DROP then
    assert read_data(x) = chain_tag(p, c, i) "copy reads the wrong data";
    cover "read served from a queued write-back" cell[x].queued;
  endif;

  if x = packet[p].cells[0] then release_head(p, c); endif;
  decrement(x);
  last := cell[x].last;
  if !last then next := cell[x].next; endif;
  if cell[x].refs = 0 then release(x); endif;

  if last then
    assert i = chain_length(p, c) - 1 "walk ends early";
    packet[p].copies[c].stage := DONE;
    undefine packet[p].copies[c].position;
    undefine walker;
    walker.active := false;
    if forall k: copy_t do packet[p].copies[k].stage = DONE endforall then
      undefine packet[p].length;
      undefine packet[p].cells;
      undefine packet[p].commanded;
      undefine packet[p].head_released;
      undefine packet[p].copies;
      packet[p].phase := EMPTY;
    endif;
  else
    assert i < chain_length(p, c) - 1 "walk runs past the copy's last cell";
    packet[p].copies[c].position := i + 1;
    walker.cell := next;
  endif;
end;

startstate "reset"
begin
  for x: cell_t do
    undefine cell[x];
    cell[x].state := FREE;
    cell[x].queued := false;
    free_map[x] := true;
  endfor;
  for p: packet_t do
    undefine packet[p];
    packet[p].phase := EMPTY;
    packet[p].generation := false;
  endfor;
  writing := 0;
  binding := 0;
  editing := false;
  undefine requests;
  request_count := 0;
  undefine walker;
  walker.active := false;
end;

-- ownership

invariant "no reachable cell is free"
  forall x: cell_t do
    (cell[x].state = FREE | cell[x].state = RETIRING) -> readers(x) = 0
  endforall;

invariant "count equals the copies still to pass"
  forall x: cell_t do
    cell[x].state = LINKED -> cell[x].refs > 0 & cell[x].refs = readers(x)
  endforall;

cover "command waits for a free cell"
  editing & free_cells() = 0
  & packet[binding].copies[packet[binding].commanded].added
    < needed(packet[binding].copies[packet[binding].commanded].command,
             packet[binding].copies[packet[binding].commanded].in_place);

-- progress

liveness "every packet is freed"
  forall p: packet_t do packet[p].phase = EMPTY endforall
  & forall x: cell_t do free_map[x] endforall;
