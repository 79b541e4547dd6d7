const
  WORDS: 2;
  COPIES: 2;

type
  word_t: scalarset(WORDS);
  half_t: scalarset(2);
  -- next, bytes and end, abstracted to two values
  link_t: 0..1;
  count_t: 0..COPIES;

  entry_t: record
    link: link_t;
    refs: count_t;
  end;

  op_t: enum { READ, DECREMENT, RELINK, FRESH };

  write_r: record
    valid: boolean;
    word: word_t;
    half: half_t;
    value: entry_t;
    before: entry_t;
  end;

var
  -- link macro contents, and every entry as the sequence of accepted operations left it
  macro: array[word_t] of array[half_t] of entry_t;
  expected: array[word_t] of array[half_t] of entry_t;

  -- operation whose read data arrives in this cycle
  stage: record
    valid: boolean;
    op: op_t;
    word: word_t;
    half: half_t;
    operand: link_t;
    data: entry_t;
    before: entry_t;
  end;

  -- write under way, and the entry written at the last edge
  pending: write_r;
  written: write_r;

function apply(op: op_t; e: entry_t; operand: link_t): entry_t;
var r: entry_t;
begin
  r := e;
  switch op
  -- the reference-count checker fires and the count stays at zero
  case DECREMENT:
    r.refs := (e.refs = 0) ? 0 : e.refs - 1;
  case RELINK:
    r.link := operand;
  case FRESH:
    r.link := operand;
    r.refs := COPIES;
  endswitch;
  return r;
end;

-- same-entry compare, word and half
function hit(w: write_r): boolean;
begin
  return w.valid & w.word = stage.word & w.half = stage.half;
end;

-- modify step of the operation in the data stage
function data_stage(): write_r;
var seen: entry_t; update: write_r;
begin
  undefine update;
  update.valid := false;
  if stage.valid then
    if stage.op = FRESH then
      undefine seen;
    elsif hit(pending) then
      seen := pending.value;
    elsif hit(written) then
      seen := written.value;
    else
      seen := stage.data;
    endif;
    if stage.op != FRESH then
      assert seen = stage.before "operation sees a stale entry";
      cover "operation takes the write under way" hit(pending);
      cover "operation takes the entry written at the last edge" hit(written) & !hit(pending);
      cover "other entry of the word is being written"
        pending.valid & pending.word = stage.word & pending.half != stage.half;
    endif;
    if stage.op != READ then
      update.valid := true;
      update.word := stage.word;
      update.half := stage.half;
      update.value := apply(stage.op, seen, stage.operand);
      update.before := stage.before;
    endif;
  endif;
  return update;
end;

-- write port, one entry by mask
procedure write_port();
begin
  if pending.valid then
    macro[pending.word][pending.half] := pending.value;
  endif;
end;

procedure advance(update: write_r);
begin
  written := pending;
  undefine written.before;
  pending := update;
end;

-- the read of an entry that is written at the same edge returns either value
ruleset op: op_t; w: word_t; h: half_t; operand: link_t; old: boolean do
  rule "accept operation"
    (op = RELINK | op = FRESH | operand = 0)
    & (!old | op != FRESH & pending.valid & pending.word = w & pending.half = h)
  ==>
  var update: write_r;
  begin
    update := data_stage();

    if op = FRESH then
      undefine stage.data;
    elsif pending.valid & pending.word = w & pending.half = h & !old then
      stage.data := pending.value;
    else
      stage.data := macro[w][h];
    endif;
    stage.valid := true;
    stage.op := op;
    stage.word := w;
    stage.half := h;
    if op = RELINK | op = FRESH then
      stage.operand := operand;
    else
      undefine stage.operand;
    endif;
    stage.before := expected[w][h];
    expected[w][h] := apply(op, expected[w][h], operand);

    write_port();
    advance(update);
  end;
endruleset;

rule "idle cycle"
var update: write_r;
begin
  update := data_stage();
  undefine stage;
  stage.valid := false;
  write_port();
  advance(update);
end;

startstate "reset"
begin
  for w: word_t do
    for h: half_t do
      macro[w][h].link := 0;
      macro[w][h].refs := COPIES;
    endfor;
  endfor;
  expected := macro;
  undefine stage;
  stage.valid := false;
  undefine pending;
  pending.valid := false;
  undefine written;
  written.valid := false;
end;

-- the macro holds every update except those still in flight
function settled(w: word_t; h: half_t): boolean;
var committed: entry_t;
begin
  committed := expected[w][h];
  if stage.valid & stage.op != READ & stage.word = w & stage.half = h then
    committed := stage.before;
  endif;
  if pending.valid & pending.word = w & pending.half = h then
    committed := pending.before;
  endif;
  return macro[w][h] = committed;
end;

-- the other entry of the word written at the last edge
function neighbour(w: word_t; h: half_t): boolean;
begin
  return written.valid & written.word = w & written.half != h;
end;

invariant "no update is lost"
  forall w: word_t do
    forall h: half_t do
      neighbour(w, h) | settled(w, h)
    endforall
  endforall;

invariant "other entry of the word survives"
  forall w: word_t do
    forall h: half_t do
      neighbour(w, h) -> settled(w, h)
    endforall
  endforall;
