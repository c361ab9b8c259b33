-- SIZES
const
  ROWS: 2;
  COLUMNS: 2;             -- one FEC block of two cells per column
  CELLS: 4;
  STREAM: 24;             -- longest input sequence
  QUEUE: 12;

type
  plp_t: enum { P, Q };   -- slot order
  scenario_t: enum { LEGAL, R1, REVERSED };
  index_t: 0..CELLS - 1;
  count_t: 0..CELLS;
  label_t: 0..3;          -- TI-block number given by the mapper
  parity_t: 0..1;         -- R^b mod (N - 1) has order 2
  position_t: 0..STREAM;

  cell_t: record
    plp: plp_t;
    label: label_t;
    index: index_t;
  end;

  kind_t: enum { LATCH, FREED, COMPLETE };

  message_t: record
    kind: kind_t;
    plp: plp_t;
    rank: index_t;        -- FREED only
  end;

  queue_t: record
    count: 0..QUEUE;
    entry: array[0..QUEUE - 1] of message_t;
  end;

  writer_t: record
    open: boolean;
    block: parity_t;
    taken: count_t;
    freed: count_t;       -- ranks of the TI-block before it passed by the reader
  end;

  reader_t: record
    block: parity_t;
    rank: count_t;
    share: count_t;       -- reads left in this frame
    phase: 0..1;          -- frame within the interleaving frame
  end;

var
  scenario: scenario_t;
  stream: array[position_t] of cell_t;
  stream_length: position_t;
  head: position_t;

  writer: array[plp_t] of writer_t;
  store: array[plp_t] of array[index_t] of cell_t;
  to_writer: queue_t;     -- latches and freed ranks, in issue order
  to_sequencer: queue_t;  -- complete TI-blocks

  issuing: boolean;
  held: array[plp_t] of boolean;
  reader: array[plp_t] of reader_t;

  expected: array[position_t] of cell_t;
  expected_length: position_t;
  delivered: position_t;
  dropped: position_t;
  order_error: boolean;


-- GEOMETRY
function interleaving_frames(p: plp_t): 1..2;
begin
  return p = Q & scenario != REVERSED ? 2 : 1;
end;

function region_address(block: parity_t; index: index_t): index_t;
begin
  if index = CELLS - 1 then
    return index;
  end;
  return block = 0 ? index : (index * ROWS) % (CELLS - 1);
end;

function cell_of_rank(rank: index_t): index_t;
begin
  return (rank % COLUMNS) * ROWS + rank / COLUMNS;
end;


-- QUEUES
procedure push(var queue: queue_t; kind: kind_t; p: plp_t; rank: index_t);
begin
  assert queue.count < QUEUE "queue overflow";
  queue.entry[queue.count].kind := kind;
  queue.entry[queue.count].plp := p;
  if kind = FREED then
    queue.entry[queue.count].rank := rank;
  end;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for k: 0..QUEUE - 2 do
    if k + 1 < queue.count then
      queue.entry[k] := queue.entry[k + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;


-- CASES
procedure send(p: plp_t; label: label_t; first: index_t; last: index_t);
begin
  for k: 0..CELLS - 1 do
    if first <= k & k <= last then
      stream[stream_length].plp := p;
      stream[stream_length].label := label;
      stream[stream_length].index := k;
      stream_length := stream_length + 1;
    end;
  end;
end;

procedure expect(p: plp_t; label: label_t; first: index_t; last: index_t);
begin
  for rank: 0..CELLS - 1 do
    if first <= rank & rank <= last then
      expected[expected_length].plp := p;
      expected[expected_length].label := label;
      expected[expected_length].index := cell_of_rank(rank);
      expected_length := expected_length + 1;
    end;
  end;
end;

-- Frame by frame in slot order, with Q at P_I 2
procedure legal_case();
begin
  send(P, 0, 0, 3); send(Q, 0, 0, 3);
  send(P, 1, 0, 3);
  send(P, 2, 0, 3); send(Q, 1, 0, 3);
  send(P, 3, 0, 3);

  expect(P, 0, 0, 3); expect(Q, 0, 0, 1);
  expect(P, 1, 0, 3); expect(Q, 0, 2, 3);
  expect(P, 2, 0, 3); expect(Q, 1, 0, 1);
  expect(P, 3, 0, 3); expect(Q, 1, 2, 3);
end;

-- Second half of Q's first TI-block sent after P's second TI-block. The four
-- cells of P1 are dropped as an order error, so P2 and P3 fill P's second and
-- third TI-blocks, and frame 3 waits for input that never comes.
procedure r1_case();
begin
  send(P, 0, 0, 3); send(Q, 0, 0, 1);
  send(P, 1, 0, 3); send(Q, 0, 2, 3);
  send(P, 2, 0, 3); send(Q, 1, 0, 3);
  send(P, 3, 0, 3);

  expect(P, 0, 0, 3); expect(Q, 0, 0, 1);
  expect(P, 2, 0, 3); expect(Q, 0, 2, 3);
  expect(P, 3, 0, 3); expect(Q, 1, 0, 1);
end;

-- Descending slot order, both at P_I 1
procedure reversed_case();
begin
  send(Q, 0, 0, 3); send(P, 0, 0, 3);
  send(Q, 1, 0, 3); send(P, 1, 0, 3);
  send(Q, 2, 0, 3); send(P, 2, 0, 3);

  expect(P, 0, 0, 3); expect(Q, 0, 0, 3);
  expect(P, 1, 0, 3); expect(Q, 1, 0, 3);
  expect(P, 2, 0, 3); expect(Q, 2, 0, 3);
end;

function expected_drop(cell: cell_t): boolean;
begin
  return scenario = R1 & cell.plp = P & cell.label = 1;
end;


-- CONDITIONS
function frame_can_start(): boolean;
begin
  return !issuing
       & forall p: plp_t do reader[p].phase != 0 | held[p] endforall;
end;

function head_writable(): boolean;
var
  p: plp_t;
begin
  p := stream[head].plp;
  return writer[p].open & writer[p].freed > writer[p].taken;
end;

function settled(): boolean;
begin
  return to_writer.count = 0 & to_sequencer.count = 0;
end;

function finished(): boolean;
begin
  return head = stream_length & !issuing & !frame_can_start() & settled();
end;


-- ENABLE
-- Both PLPs are enabled by the commit that starts the channel, which latches
-- their first TI-blocks.

ruleset start_case: scenario_t do
startstate "enable"
begin
  scenario := start_case;
  undefine stream;
  undefine expected;
  stream_length := 0;
  expected_length := 0;
  switch scenario
    case LEGAL: legal_case();
    case R1: r1_case();
    case REVERSED: reversed_case();
  end;
  head := 0;

  undefine store;
  undefine to_writer;
  undefine to_sequencer;
  to_writer.count := 0;
  to_sequencer.count := 0;
  issuing := false;
  for p: plp_t do
    writer[p].open := true;
    writer[p].block := 0;
    writer[p].taken := 0;
    writer[p].freed := CELLS;
    held[p] := false;
    reader[p].block := 1;
    reader[p].rank := 0;
    reader[p].share := 0;
    reader[p].phase := 0;
  end;

  delivered := 0;
  dropped := 0;
  order_error := false;
end;
end;


-- WRITER
rule "write head cell"
  head < stream_length & head_writable()
==>
var
  p: plp_t;
  a: index_t;
begin
  p := stream[head].plp;
  a := region_address(writer[p].block, writer[p].taken);
  assert isundefined(store[p][a].plp) "stored cell overwritten before it was read";
  store[p][a] := stream[head];
  head := head + 1;

  writer[p].taken := writer[p].taken + 1;
  if writer[p].taken = CELLS then
    writer[p].open := false;
    push(to_sequencer, COMPLETE, p, 0);
  end;
end;

rule "writer takes a message"
  to_writer.count > 0
==>
var
  message: message_t;
  p: plp_t;
begin
  message := to_writer.entry[0];
  pop(to_writer);
  p := message.plp;

  switch message.kind
    case LATCH:
      assert !writer[p].open & writer[p].taken = CELLS "latch while a TI-block is open";
      writer[p].open := true;
      writer[p].block := 1 - writer[p].block;
      writer[p].taken := 0;
      writer[p].freed := 0;
    case FREED:
      assert writer[p].freed = message.rank "rank freed out of order";
      writer[p].freed := writer[p].freed + 1;
    else
      error "complete sent to the writer";
  end;
end;


-- FRAME SEQUENCER
rule "sequencer takes a message"
  to_sequencer.count > 0
==>
var
  message: message_t;
begin
  message := to_sequencer.entry[0];
  pop(to_sequencer);
  assert message.kind = COMPLETE "latch or freed sent to the sequencer";
  assert !held[message.plp] "second complete TI-block for one PLP";
  held[message.plp] := true;
end;

rule "frame start"
  frame_can_start()
==>
begin
  for p: plp_t do
    if reader[p].phase = 0 then
      held[p] := false;
      reader[p].block := 1 - reader[p].block;
      reader[p].rank := 0;
      push(to_writer, LATCH, p, 0);
    end;
    reader[p].share := CELLS / interleaving_frames(p);
  end;
  issuing := true;
end;

-- Reads go in slot order, P before Q.
rule "read"
  issuing
==>
var
  p: plp_t;
  a: index_t;
begin
  p := reader[P].share > 0 ? P : Q;
  a := region_address(reader[p].block, cell_of_rank(reader[p].rank));
  assert !isundefined(store[p][a].plp) "read of an empty cell";
  assert delivered < expected_length & store[p][a] = expected[delivered] "read out of order";
  undefine store[p][a];
  delivered := delivered + 1;
  push(to_writer, FREED, p, reader[p].rank);

  reader[p].rank := reader[p].rank + 1;
  reader[p].share := reader[p].share - 1;

  if reader[P].share = 0 & reader[Q].share = 0 then
    issuing := false;
    for q: plp_t do
      reader[q].phase := (reader[q].phase + 1) % interleaving_frames(q);
    end;
  end;
end;


-- ORDER ERROR
-- The condition is taken only once no latch, freed rank or complete TI-block
-- is on its way, because a message in flight can still let the head cell in.

rule "drop head cell"
  head < stream_length & !frame_can_start() & !head_writable() & !issuing & settled()
==>
begin
  assert expected_drop(stream[head]) "cell dropped in a legal order";
  order_error := true;
  dropped := dropped + 1;
  head := head + 1;
end;

rule "idle"
  finished()
==>
begin
end;


-- PROPERTIES
invariant "every expected cell delivered at the end"
  finished() -> delivered = expected_length;

invariant "R1 order flagged and dropped at the end"
  finished() & scenario = R1 -> order_error & dropped = 4;

liveness "every case reaches its end"
  finished();
