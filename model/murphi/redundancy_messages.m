-- CONSTANTS

const
  ROWS: 3;
  MAX_ROW_TILES: 2;
  MAX_TILES: 6;
  REPLAY_LIMIT: 3;
  FILL_WORDS: 2;
  RESULT_WORDS: 2;
  DEPTH: 3;

-- TYPES

type
  TileIndex: 0..MAX_TILES-1;
  TileCount: 0..MAX_TILES;
  RowIndex: 0..ROWS-1;
  RowCount: 0..ROWS;
  BankIndex: 0..1;
  HalfIndex: 0..1;
  Kind: enum { FILL_DONE, FULL, RELEASE, RELEASED, ISSUE, DRAINED, MISMATCH, REPLAY, COMMIT, WRITTEN };

  Message: record
    kind: Kind;
    tile: TileIndex;
    row: RowIndex;
  end;

  Channel: record
    count: 0..DEPTH;
    slot: array [0..DEPTH-1] of Message;
  end;

  TileQueue: record
    count: 0..2;
    tile: array [0..1] of TileIndex;
  end;

  Half: record
    next: TileCount;
    issuing: boolean;
    drains: TileQueue;
  end;

  WriteEntry: record
    tile: TileIndex;
    words: 0..RESULT_WORDS;
  end;

-- STATE

var
  -- chosen at reset, so one run covers rows of one tile and of two
  row_tiles: 1..MAX_ROW_TILES;

  fill_ch: array [BankIndex] of Channel;
  full_ch: array [BankIndex] of Channel;
  release_ch: array [BankIndex] of Channel;
  released_ch: array [BankIndex] of Channel;
  follow_ch: Channel;
  drain_ch: array [HalfIndex] of Channel;
  verdict_ch: Channel;
  commit_ch: Channel;
  written_ch: Channel;

  half: array [HalfIndex] of Half;
  agu_row: array [BankIndex] of RowIndex;
  agu_written: TileCount;

  bank_full: array [BankIndex] of boolean;
  bank_row: array [BankIndex] of RowIndex;

  loader_row: RowCount;
  loader_words: 0..FILL_WORDS;
  loader_released: array [BankIndex] of boolean;

  cmp_expect: TileCount;
  cmp_got: array [HalfIndex] of boolean;
  cmp_flush: array [HalfIndex] of boolean;
  cmp_replays: 0..REPLAY_LIMIT;

  writer_count: 0..2;
  writer_entry: array [0..1] of WriteEntry;

  stopped: boolean;

  -- reference state for the properties
  ref_content: array [BankIndex] of RowIndex;
  ref_filled: array [BankIndex] of boolean;
  ref_started: array [HalfIndex] of TileCount;
  ref_committed: array [TileIndex] of boolean;
  ref_written: TileCount;
  ref_replayed: boolean;       -- the last committed tile had a mismatch

-- TILE GEOMETRY

function job_tiles(): TileCount;
begin
  return ROWS * row_tiles;
end;

function row_of(t: TileIndex): RowIndex;
begin
  return t / row_tiles;
end;

function bank_of_row(r: RowIndex): BankIndex;
begin
  return r % 2;
end;

function bank_of(t: TileIndex): BankIndex;
begin
  return bank_of_row(row_of(t));
end;

function first_of_row(t: TileIndex): boolean;
begin
  return t % row_tiles = 0;
end;

-- The last tile of a row is the last reader of its bank, because row r + 2
-- is the next row that uses the same bank.
function last_of_bank(t: TileIndex): boolean;
begin
  return t % row_tiles = row_tiles - 1;
end;

function agu_ready(t: TileIndex): boolean;
begin
  return !isundefined(agu_row[bank_of(t)]) & agu_row[bank_of(t)] = row_of(t);
end;

-- CHANNELS

procedure send(var ch: Channel; kind: Kind; tile: TileCount; row: RowCount);
begin
  if ch.count = DEPTH then
    error "channel overflow";
  end;
  ch.slot[ch.count].kind := kind;
  if tile < MAX_TILES then
    ch.slot[ch.count].tile := tile;
  end;
  if row < ROWS then
    ch.slot[ch.count].row := row;
  end;
  ch.count := ch.count + 1;
end;

procedure pop(var ch: Channel);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < ch.count then
      ch.slot[i] := ch.slot[i + 1];
    end;
  end;
  ch.count := ch.count - 1;
  undefine ch.slot[ch.count];
end;

procedure clear_channel(var ch: Channel);
begin
  ch.count := 0;
  undefine ch.slot;
end;

-- TILE QUEUES

procedure push_tile(var q: TileQueue; t: TileIndex);
begin
  if q.count = 2 then
    error "more than two tiles wait for drain";
  end;
  q.tile[q.count] := t;
  q.count := q.count + 1;
end;

procedure pop_tile(var q: TileQueue);
begin
  if q.count = 2 then
    q.tile[0] := q.tile[1];
  end;
  q.count := q.count - 1;
  undefine q.tile[q.count];
end;

-- PROPERTY CHECKS

procedure check_read(t: TileIndex);
begin
  assert ref_filled[bank_of(t)] & ref_content[bank_of(t)] = row_of(t)
    "tile reads a bank that is not full with its row";
end;

procedure check_load(b: BankIndex);
begin
  for h: HalfIndex do
    for t: TileIndex do
      if t >= cmp_expect & t < ref_started[h] then
        assert bank_of(t) != b "loader writes a bank that an issued tile still reads";
      end;
    end;
  end;
end;

procedure note_start(h: HalfIndex; t: TileIndex);
begin
  check_read(t);
  if t + 1 > ref_started[h] then
    ref_started[h] := t + 1;
  end;
end;

-- JOB END

function job_done(): boolean;
begin
  return cmp_expect = job_tiles() & commit_ch.count = 0 & writer_count = 0;
end;

-- The stop drops the words still in the write buffer.
function job_stopped(): boolean;
begin
  return stopped;
end;

-- LOADER

rule "loader writes word"
  !stopped & loader_row < ROWS & loader_released[bank_of_row(loader_row)]
  & loader_words < FILL_WORDS
==>
begin
  check_load(bank_of_row(loader_row));
  ref_filled[bank_of_row(loader_row)] := false;
  undefine ref_content[bank_of_row(loader_row)];
  loader_words := loader_words + 1;
end;

rule "loader finishes bank"
  loader_row < ROWS & loader_words = FILL_WORDS
==>
begin
  alias b: bank_of_row(loader_row) do
    ref_filled[b] := true;
    ref_content[b] := loader_row;
    send(fill_ch[b], FILL_DONE, MAX_TILES, loader_row);
    loader_released[b] := false;
  end;
  loader_words := 0;
  loader_row := loader_row + 1;
end;

ruleset b: BankIndex do
  rule "loader receives release"
    released_ch[b].count > 0
  ==>
  begin
    if loader_released[b] then
      error "loader: unexpected release";
    end;
    loader_released[b] := true;
    pop(released_ch[b]);
  end;
end;

-- BANKS

ruleset b: BankIndex do
  rule "bank receives fill done"
    fill_ch[b].count > 0
  ==>
  begin
    if bank_full[b] then
      error "bank: unexpected fill done";
    end;
    bank_full[b] := true;
    bank_row[b] := fill_ch[b].slot[0].row;
    send(full_ch[b], FULL, MAX_TILES, bank_row[b]);
    pop(fill_ch[b]);
  end;

  rule "bank receives release"
    release_ch[b].count > 0
  ==>
  begin
    if !bank_full[b] then
      error "bank: unexpected release";
    end;
    bank_full[b] := false;
    undefine bank_row[b];
    send(released_ch[b], RELEASED, MAX_TILES, ROWS);
    pop(release_ch[b]);
  end;
end;

-- HALF 0 AND ADDRESS GENERATOR

-- Half 1 runs exactly one cycle behind, so half 0 starts a tile only after
-- half 1 has taken the previous one from the follow stream.
rule "half 0 starts tile"
  !stopped & !half[0].issuing & half[0].next < job_tiles() & follow_ch.count = 0
  & (!first_of_row(half[0].next) | agu_ready(half[0].next))
  & (half[0].next < 2 | agu_written + 1 >= half[0].next)
==>
begin
  note_start(0, half[0].next);
  half[0].issuing := true;
  send(follow_ch, ISSUE, half[0].next, ROWS);
end;

rule "half 0 receives mismatch"
  verdict_ch.count > 0
==>
begin
  half[0].next := verdict_ch.slot[0].tile;
  half[0].issuing := false;
  half[0].drains.count := 0;
  undefine half[0].drains.tile;
  send(follow_ch, REPLAY, half[0].next, ROWS);
  send(drain_ch[0], REPLAY, half[0].next, ROWS);
  pop(verdict_ch);
end;

-- A full notice names the row, and an issue never clears it, because a replay
-- or an abandoned first tile restarts the row without a new fill.
ruleset b: BankIndex do
  rule "address generator receives full"
    full_ch[b].count > 0
  ==>
  begin
    if isundefined(agu_row[b]) then
      if full_ch[b].slot[0].row != b then
        error "address generator: unexpected full";
      end;
    elsif full_ch[b].slot[0].row != agu_row[b] + 2 then
      error "address generator: unexpected full";
    end;
    agu_row[b] := full_ch[b].slot[0].row;
    pop(full_ch[b]);
  end;
end;

rule "address generator receives written"
  written_ch.count > 0
==>
begin
  if written_ch.slot[0].tile != agu_written then
    error "address generator: unexpected written";
  end;
  agu_written := agu_written + 1;
  pop(written_ch);
end;

-- HALF 1

-- Half 1 takes the replay from the stream it follows, behind any issue that
-- half 0 sent before the halt, so a stale issue of the abandoned tile cannot
-- reach half 1 after it has rewound.
rule "half 1 receives issue"
  !stopped & follow_ch.count > 0 & follow_ch.slot[0].kind = ISSUE & !half[1].issuing
==>
begin
  if follow_ch.slot[0].tile != half[1].next then
    error "half 1: unexpected issue";
  end;
  note_start(1, half[1].next);
  half[1].issuing := true;
  pop(follow_ch);
end;

rule "half 1 receives replay"
  follow_ch.count > 0 & follow_ch.slot[0].kind = REPLAY
==>
begin
  half[1].next := follow_ch.slot[0].tile;
  half[1].issuing := false;
  half[1].drains.count := 0;
  undefine half[1].drains.tile;
  send(drain_ch[1], REPLAY, half[1].next, ROWS);
  pop(follow_ch);
end;

-- BOTH HALVES

ruleset h: HalfIndex do
  rule "half finishes tile"
    half[h].issuing
  ==>
  begin
    push_tile(half[h].drains, half[h].next);
    half[h].issuing := false;
    half[h].next := half[h].next + 1;
  end;

  -- The drain register holds one tile until the comparator has taken it.
  rule "half drains tile"
    half[h].drains.count > 0 & drain_ch[h].count = 0
  ==>
  begin
    send(drain_ch[h], DRAINED, half[h].drains.tile[0], ROWS);
    pop_tile(half[h].drains);
  end;
end;

-- COMPARATOR

-- Nothing here holds a half back from finishing the abandoned tile before the
-- mismatch reaches it, which the hardware rules out by timing alone. The
-- comparator therefore drops every drain that a half sent before its replay
-- marker, and every drain after the replay-limit stop.
ruleset h: HalfIndex do
  rule "comparator receives drain"
    drain_ch[h].count > 0 & (!cmp_got[h] | cmp_flush[h] | stopped)
  ==>
  begin
    if stopped then
      pop(drain_ch[h]);
      return;
    end;
    switch drain_ch[h].slot[0].kind
    case REPLAY:
      if !cmp_flush[h] then
        error "comparator: unexpected replay marker";
      end;
      cmp_flush[h] := false;
    case DRAINED:
      if !cmp_flush[h] then
        if cmp_expect = job_tiles() | drain_ch[h].slot[0].tile != cmp_expect then
          error "comparator: unexpected drain";
        end;
        cmp_got[h] := true;
      end;
    end;
    pop(drain_ch[h]);
  end;
end;

ruleset pass: boolean do
  rule "comparator compares"
    !stopped & cmp_got[0] & cmp_got[1] & !cmp_flush[0] & !cmp_flush[1]
  ==>
  begin
    cmp_got[0] := false;
    cmp_got[1] := false;
    if pass then
      assert !ref_committed[cmp_expect] "tile commits twice";
      ref_committed[cmp_expect] := true;
      ref_replayed := cmp_replays > 0;
      cmp_replays := 0;
      send(commit_ch, COMMIT, cmp_expect, ROWS);
      if last_of_bank(cmp_expect) then
        send(release_ch[bank_of(cmp_expect)], RELEASE, MAX_TILES, ROWS);
      end;
      cmp_expect := cmp_expect + 1;
    else
      cmp_replays := cmp_replays + 1;
      if cmp_replays = REPLAY_LIMIT then
        stopped := true;
      else
        send(verdict_ch, MISMATCH, cmp_expect, ROWS);
        cmp_flush[0] := true;
        cmp_flush[1] := true;
      end;
    end;
  end;
end;

-- WRITER

rule "writer receives commit"
  commit_ch.count > 0
==>
begin
  writer_entry[writer_count].tile := commit_ch.slot[0].tile;
  writer_entry[writer_count].words := RESULT_WORDS;
  writer_count := writer_count + 1;
  pop(commit_ch);
end;

rule "writer gets grant"
  !stopped & writer_count > 0
==>
begin
  alias t: writer_entry[0].tile do
    assert ref_committed[t] "result written before its commit";
    assert t = ref_written "results written out of tile order";
  end;
  writer_entry[0].words := writer_entry[0].words - 1;
  if writer_entry[0].words = 0 then
    send(written_ch, WRITTEN, writer_entry[0].tile, ROWS);
    ref_written := ref_written + 1;
    if writer_count = 2 then
      writer_entry[0] := writer_entry[1];
    end;
    writer_count := writer_count - 1;
    undefine writer_entry[writer_count];
  end;
end;

-- JOB END

rule "job ended"
  job_done() | job_stopped()
==>
begin
end;

-- RESET

ruleset width: 1..MAX_ROW_TILES do
startstate "reset"
begin
  row_tiles := width;
  for b: BankIndex do
    clear_channel(fill_ch[b]);
    clear_channel(full_ch[b]);
    clear_channel(release_ch[b]);
    clear_channel(released_ch[b]);
    undefine agu_row[b];
    bank_full[b] := false;
    undefine bank_row[b];
    loader_released[b] := true;
    ref_filled[b] := false;
    undefine ref_content[b];
  end;
  clear_channel(follow_ch);
  clear_channel(verdict_ch);
  clear_channel(commit_ch);
  clear_channel(written_ch);
  for h: HalfIndex do
    clear_channel(drain_ch[h]);
    half[h].next := 0;
    half[h].issuing := false;
    half[h].drains.count := 0;
    undefine half[h].drains.tile;
    cmp_got[h] := false;
    cmp_flush[h] := false;
    ref_started[h] := 0;
  end;
  agu_written := 0;
  loader_row := 0;
  loader_words := 0;
  cmp_expect := 0;
  cmp_replays := 0;
  writer_count := 0;
  undefine writer_entry;
  stopped := false;
  for t: TileIndex do
    ref_committed[t] := false;
  end;
  ref_written := 0;
  ref_replayed := false;
end;
end;

-- PROPERTIES

invariant "write buffer holds at most two tiles"
  writer_count + commit_ch.count <= 2;

invariant "finished job wrote every tile"
  job_done() -> ref_written = job_tiles();

liveness "job ends or stops"
  job_done() | job_stopped();

-- COVERAGE

function mismatch_sent(): boolean;
begin
  return verdict_ch.count > 0;
end;

cover "job finished"
  job_done();

cover "job stopped on the replay limit"
  job_stopped();

cover "mismatch on the last tile of the job"
  mismatch_sent() & verdict_ch.slot[0].tile = job_tiles() - 1;

cover "mismatch on the last tile of a bank while the loader waits for it"
  mismatch_sent() & last_of_bank(verdict_ch.slot[0].tile) & loader_row < ROWS
  & bank_of_row(loader_row) = bank_of(verdict_ch.slot[0].tile);

cover "mismatch on the tile after a replayed one"
  mismatch_sent() & cmp_replays = 1 & ref_replayed;

cover "half 1 holds an issue of the abandoned tile ahead of the replay"
  follow_ch.count = 2 & follow_ch.slot[0].kind = ISSUE & follow_ch.slot[1].kind = REPLAY;

cover "comparator drops a drain of the abandoned tile"
  exists h: HalfIndex do
    cmp_flush[h] & drain_ch[h].count > 0 & drain_ch[h].slot[0].kind = DRAINED
  end;
