-- SIZES
const
  CHANNELS: 2;
  BANKS: 2;
  PORTS: 4;               -- write and read port of each channel
  BLOCKS: 4;              -- TI-block count kept modulo the order of R
  MAX_CELLS: 9;

type
  channel_t: 0..CHANNELS - 1;
  bank_t: 0..BANKS - 1;
  port_t: 0..PORTS - 1;
  block_t: 0..BLOCKS - 1;
  address_t: 0..MAX_CELLS - 1;
  rank_t: 0..MAX_CELLS;   -- MAX_CELLS once every rank is passed
  row_t: 0..3;
  column_t: 0..3;

  cell_id: record
    block: block_t;
    index: address_t;
  end;

  op_t: enum { IDLE, WRITE, READ };

  -- NONE, in the hub's request register, or granted with the grant not yet seen
  request_t: enum { NONE, HELD, GRANTED };

  bank_op: record
    op: op_t;
    channel: channel_t;
    address: address_t;
    data: cell_id;        -- writes only
  end;

  writer_t: record
    block: block_t;
    taken: rank_t;        -- cells taken from the input
    request: request_t;   -- for cell taken - 1
  end;

  reader_t: record
    block: block_t;
    rank: rank_t;
    request: request_t;
  end;

  output_t: record        -- next cell expected at the output
    block: block_t;
    row: row_t;
    column: column_t;
  end;

var
  memory: array[channel_t] of array[address_t] of cell_id;
  writer: array[channel_t] of writer_t;
  reader: array[channel_t] of reader_t;
  output: array[channel_t] of output_t;
  pointer: array[bank_t] of port_t;
  stage1: array[bank_t] of bank_op;
  stage2: array[bank_t] of bank_op;


-- GEOMETRY
-- Channel 0 has R = 2, C = 3 and channel 1 has R = 3, C = 3. Both leave their
-- last column virtual, and channel 1 starts on the other bank.

function rows(c: channel_t): rank_t;
begin
  return c = 0 ? 2 : 3;
end;

function columns(c: channel_t): rank_t;
begin
  return 3;
end;

function used_columns(c: channel_t): rank_t;
begin
  return 2;
end;

function base(c: channel_t): rank_t;
begin
  return c;
end;

function region_cells(c: channel_t): rank_t;
begin
  return rows(c) * columns(c);
end;

function block_cells(c: channel_t): rank_t;
begin
  return rows(c) * used_columns(c);
end;


-- ADDRESSES
function region_address(c: channel_t; block: block_t; index: address_t): address_t;
var
  step: rank_t;
begin
  if index = region_cells(c) - 1 then
    return index;
  end;

  step := 1;
  for k: 1..BLOCKS - 1 do
    if k <= block then
      step := (step * rows(c)) % (region_cells(c) - 1);
    end;
  end;

  return (index * step) % (region_cells(c) - 1);
end;

function bank_of(c: channel_t; address: address_t): bank_t;
begin
  return (base(c) + address) % BANKS;
end;

function is_real(c: channel_t; rank: rank_t): boolean;
begin
  return rank % columns(c) < used_columns(c);
end;

function next_rank(c: channel_t; rank: rank_t): rank_t;
var
  next: rank_t;
begin
  next := rank + 1;
  while next < region_cells(c) & !is_real(c, next) do
    next := next + 1;
  end;
  return next;
end;

function cell_of_rank(c: channel_t; rank: rank_t): address_t;
begin
  return (rank % columns(c)) * rows(c) + rank / columns(c);
end;

function write_address(c: channel_t): address_t;
begin
  return region_address(c, writer[c].block, writer[c].taken - 1);
end;

function read_address(c: channel_t): address_t;
begin
  return region_address(c, reader[c].block, cell_of_rank(c, reader[c].rank));
end;


-- ARBITER
function port_channel(p: port_t): channel_t;
begin
  return p / 2;
end;

function is_read_port(p: port_t): boolean;
begin
  return p % 2 = 1;
end;

function requests(p: port_t; b: bank_t): boolean;
var
  c: channel_t;
begin
  c := port_channel(p);
  if is_read_port(p) then
    return reader[c].request = HELD & bank_of(c, read_address(c)) = b;
  else
    return writer[c].request = HELD & bank_of(c, write_address(c)) = b;
  end;
end;

procedure make_idle(var op: bank_op);
begin
  op.op := IDLE;
  undefine op.channel;
  undefine op.address;
  undefine op.data;
end;

procedure load(var op: bank_op; p: port_t);
var
  c: channel_t;
begin
  c := port_channel(p);
  op.channel := c;
  if is_read_port(p) then
    op.op := READ;
    op.address := read_address(c);
    undefine op.data;
  else
    op.op := WRITE;
    op.address := write_address(c);
    op.data.block := writer[c].block;
    op.data.index := writer[c].taken - 1;
  end;
end;


-- SRAM ACCESS
procedure execute(op: bank_op);
var
  c: channel_t;
  a: address_t;
begin
  if op.op = IDLE then
    return;
  end;

  c := op.channel;
  a := op.address;
  if op.op = WRITE then
    assert isundefined(memory[c][a].block) "stored cell overwritten before it was read";
    memory[c][a] := op.data;
    return;
  end;

  -- read returns the next cell of the standard order
  assert !isundefined(memory[c][a].block) "read of an empty cell";
  assert memory[c][a].block = output[c].block
       & memory[c][a].index = output[c].column * rows(c) + output[c].row "read out of order";
  undefine memory[c][a];

  output[c].column := output[c].column + 1;
  if output[c].column = used_columns(c) then
    output[c].column := 0;
    output[c].row := output[c].row + 1;
  end;
  if output[c].row = rows(c) then
    output[c].row := 0;
    output[c].block := (output[c].block + 1) % BLOCKS;
  end;
end;


-- RESET
startstate "reset"
begin
  undefine memory;
  for c: channel_t do
    writer[c].block := 0;
    writer[c].taken := 0;
    writer[c].request := NONE;
    undefine reader[c].block;
    reader[c].rank := region_cells(c);
    reader[c].request := NONE;
    output[c].block := 0;
    output[c].row := 0;
    output[c].column := 0;
  end;
  for b: bank_t do
    pointer[b] := 0;
    make_idle(stage1[b]);
    make_idle(stage2[b]);
  end;
end;


-- ONE CLOCK CYCLE
-- Each cycle chooses whether an input cell is offered on either channel and
-- whether channel 0's frame builder takes a read. Channel 1's frame builder
-- never stalls, because stalls on both read sides took the state count past
-- what the liveness check finishes in a few minutes.
-- A request issued in one cycle is in the hub's register in the next, where it
-- can be granted. The generator sees that grant one cycle later through a
-- register, and only then moves on and may issue again.

ruleset source0: boolean; source1: boolean; sink0: boolean do
rule "clock"
var
  granted: array[port_t] of boolean;
  first: port_t;
  port: port_t;
  found: boolean;
  start: boolean;
  passed: rank_t;
  read_free: boolean;
  write_free: boolean;
begin
  -- bank pipelines
  for b: bank_t do
    execute(stage2[b]);
    stage2[b] := stage1[b];
    make_idle(stage1[b]);
  end;

  -- round robin per bank, grant in the request cycle
  for p: port_t do
    granted[p] := false;
  end;
  for b: bank_t do
    first := pointer[b];
    found := false;
    for k: 0..PORTS - 1 do
      port := (first + k) % PORTS;
      if !found & requests(port, b) then
        found := true;
        granted[port] := true;
        load(stage1[b], port);
        pointer[b] := (port + 1) % PORTS;
      end;
    end;
  end;

  for c: channel_t do
    -- frame start, latch of the next TI-block
    start := reader[c].rank = region_cells(c) & reader[c].request = NONE
           & writer[c].taken = block_cells(c) & writer[c].request = NONE;
    passed := reader[c].rank;
    read_free := reader[c].request = NONE;
    write_free := writer[c].request = NONE;

    -- reader, rank moved on by the registered grant
    if reader[c].request = GRANTED then
      reader[c].rank := next_rank(c, reader[c].rank);
      reader[c].request := NONE;
    elsif granted[2 * c + 1] then
      reader[c].request := GRANTED;
    end;
    if start then
      reader[c].block := writer[c].block;
      reader[c].rank := 0;
    elsif read_free & reader[c].rank < region_cells(c) & (c = 1 | sink0) then
      reader[c].request := HELD;
    end;

    -- writer waits until the rank it replaces is passed
    if writer[c].request = GRANTED then
      writer[c].request := NONE;
    elsif granted[2 * c] then
      writer[c].request := GRANTED;
    end;
    if start then
      writer[c].block := (writer[c].block + 1) % BLOCKS;
      writer[c].taken := 0;
    elsif write_free & writer[c].taken < block_cells(c)
        & passed > writer[c].taken & (c = 0 ? source0 : source1) then
      writer[c].request := HELD;
      writer[c].taken := writer[c].taken + 1;
    end;
  end;
end;
end;


-- PROPERTIES
function read_in_flight(c: channel_t; a: address_t): boolean;
begin
  return exists b: bank_t do
           (stage1[b].op = READ & stage1[b].channel = c & stage1[b].address = a)
         | (stage2[b].op = READ & stage2[b].channel = c & stage2[b].address = a)
         endexists;
end;

invariant "every stored cell belongs to a TI-block in use"
  forall c: channel_t do
    forall a: address_t do
      isundefined(memory[c][a].block)
      | memory[c][a].block = writer[c].block
      | (!isundefined(reader[c].block) & memory[c][a].block = reader[c].block)
      | read_in_flight(c, a)
    endforall
  endforall;

liveness "channel 0 keeps reading"
  exists b: bank_t do stage2[b].op = READ & stage2[b].channel = 0 endexists;

liveness "channel 1 keeps reading"
  exists b: bank_t do stage2[b].op = READ & stage2[b].channel = 1 endexists;
