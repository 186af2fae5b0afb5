const
  WORDS: 2;
  VOTES: 4;
  QUEUE: 2;
  ARRIVALS: 2;
  FORWARD: 2;
  SCAN_GAP: 3;
  CLEAR_GAP: 3;
  GAP_LIMIT: 4;

type
  Word: 0..WORDS-1;
  Half: 0..1;
  Total: 0..VOTES;

  -- one above VOTES, so that an undefined read plus one still fits and is
  -- caught by the write check instead of a range error
  Count: 0..VOTES+1;
  Data: array [Half] of Count;

  Slot: 0..QUEUE-1;
  Fill: 0..QUEUE;
  Gap: 0..GAP_LIMIT;

  Kind: enum { Empty, Vote, Scan };
  Edge: enum { Fall, Rise };
  Tile: enum { Voting, Draining, Scanning };

  Stage: record
    kind: Kind;
    word: Word;
    half: Half;
    data: Data;
  end;

  Entry: record
    word: Word;
    half: Half;
  end;

var
  edge: Edge;
  tile: Tile;
  result: boolean;
  scan: Word;
  sent: Total;
  since_vote: Gap;
  since_scan: Gap;

  queue: array [Slot] of Entry;
  fill: Fill;

  -- read: port 1 address register, write: port 0 input register,
  -- written: the word written at the previous falling edge
  read: Stage;
  capture: Stage;
  write: Stage;
  written: Stage;
  port1: Data;

  mem: array [Word] of Data;
  golden: array [Word] of Data;

procedure Idle(var s: Stage);
begin
  s.kind := Empty;
  undefine s.word;
  undefine s.half;
  undefine s.data;
end;

function Colliding(): boolean;
begin
  return read.kind != Empty & write.kind != Empty & read.word = write.word;
end;

function Younger(w: Word; h: Half): Total;
var
  n: Total;
begin
  n := 0;
  if read.kind = Vote & read.word = w & read.half = h then
    n := n + 1;
  endif;
  if capture.kind = Vote & capture.word = w & capture.half = h then
    n := n + 1;
  endif;
  return n;
end;

startstate "reset, clear pass without a result"
begin
  edge := Fall;
  tile := Scanning;
  result := false;
  scan := 0;
  sent := 0;
  since_vote := GAP_LIMIT;
  since_scan := GAP_LIMIT;
  undefine queue;
  fill := 0;
  Idle(read);
  Idle(capture);
  Idle(write);
  Idle(written);
  undefine port1;
  undefine mem;
  for w: Word do
    for h: Half do
      golden[w][h] := 0;
    end;
  end;
end;

-- falling edge: port 0 writes, port 1 reads

procedure FallingEdge();
begin
  if write.kind = Vote then
    for h: Half do
      if write.data[h] != golden[write.word][h] - Younger(write.word, h) then
        error "vote wrote a wrong count";
      endif;
    end;
  endif;

  if write.kind != Empty then
    mem[write.word] := write.data;
  endif;

  if write.kind = Scan & write.word = WORDS-1 then
    for w: Word do
      for h: Half do
        assert mem[w][h] = 0 "word not zero after the clear pass";
      end;
    end;
  endif;

  edge := Rise;
end;

rule "falling edge"
  edge = Fall & !Colliding()
==>
begin
  if read.kind != Empty then
    if isundefined(mem[read.word][0]) then
      if read.kind = Vote then
        error "vote read a word that was never cleared";
      endif;
      undefine port1;
    else
      port1 := mem[read.word];
    endif;
  else
    undefine port1;
  endif;
  FallingEdge();
end;

-- a read and a write of one address at one falling edge return any value
ruleset low: Total; high: Total do
  rule "falling edge, read meets write"
    edge = Fall & Colliding()
  ==>
  begin
    port1[0] := low;
    port1[1] := high;
    FallingEdge();
  end;
end;

-- rising edge: forward mux and increment, pipeline shift, queue and scan

procedure RisingEdge(arrivals: 0..ARRIVALS; first: Entry; second: Entry);
var
  next: Data;
  issue: Stage;
  room: Fill;
begin
  if since_vote < GAP_LIMIT then since_vote := since_vote + 1; endif;
  if since_scan < GAP_LIMIT then since_scan := since_scan + 1; endif;

  -- peak finder reads the scan word
  if read.kind = Scan & result then
    for h: Half do
      if port1[h] != golden[read.word][h] then
        error "scan read a wrong count";
      endif;
    end;
  endif;
  if read.kind = Scan & read.word = WORDS-1 then
    for w: Word do
      for h: Half do
        golden[w][h] := 0;
      end;
    end;
    result := true;
  endif;

  -- forward mux, newest match first
  if capture.kind = Vote then
    next := capture.data;
    if FORWARD >= 1 & write.kind = Vote & write.word = capture.word then
      next := write.data;
    elsif FORWARD >= 2 & written.kind = Vote & written.word = capture.word then
      next := written.data;
    endif;
    next[capture.half] := next[capture.half] + 1;
  endif;

  -- pipeline shift
  written := write;
  if written.kind != Vote then
    Idle(written);
  endif;

  write := capture;
  undefine write.half;
  if write.kind = Vote then
    write.data := next;
  elsif write.kind = Scan then
    for h: Half do
      write.data[h] := 0;
    end;
  endif;

  capture := read;
  if capture.kind = Vote then
    capture.data := port1;
  endif;

  -- next issue: scan word, queued vote or bubble
  Idle(issue);
  room := QUEUE - fill;
  if tile = Scanning then
    issue.kind := Scan;
    issue.word := scan;
    since_scan := 0;
    if scan = WORDS-1 then
      scan := 0;
      sent := 0;
      tile := Voting;
    else
      scan := scan + 1;
    endif;
  elsif fill > 0 & since_scan >= CLEAR_GAP then
    issue.kind := Vote;
    issue.word := queue[0].word;
    issue.half := queue[0].half;
    golden[issue.word][issue.half] := golden[issue.word][issue.half] + 1;
    since_vote := 0;
    for s: Slot do
      if s < fill - 1 then
        queue[s] := queue[s + 1];
      endif;
    end;
    undefine queue[fill - 1];
    fill := fill - 1;
  elsif tile = Draining & fill = 0 & since_vote >= SCAN_GAP & since_scan >= CLEAR_GAP then
    issue.kind := Scan;
    issue.word := 0;
    since_scan := 0;
    scan := 1;
    tile := Scanning;
  endif;
  read := issue;
  undefine port1;

  -- the crossbar's writes into the queue, room taken at the start of the cycle
  assert arrivals <= room "queue overflow";
  if arrivals >= 1 then
    queue[fill] := first;
    fill := fill + 1;
  endif;
  if arrivals >= 2 then
    queue[fill] := second;
    fill := fill + 1;
  endif;
  sent := sent + arrivals;

  edge := Fall;
end;

ruleset arrivals: 0..ARRIVALS; w1: Word; h1: Half; w2: Word; h2: Half do
  rule "rising edge"
    edge = Rise &
    (arrivals = 0 | (tile = Voting & sent + arrivals <= VOTES & arrivals <= QUEUE - fill)) &
    (arrivals >= 1 | (w1 = 0 & h1 = 0)) &
    (arrivals >= 2 | (w2 = 0 & h2 = 0))
  ==>
  var
    first: Entry;
    second: Entry;
  begin
    first.word := w1;
    first.half := h1;
    second.word := w2;
    second.half := h2;
    RisingEdge(arrivals, first, second);
  end;
end;

-- last vote sent, or abort: the tile ends and the queue drains
rule "tile's votes end"
  edge = Rise & tile = Voting
==>
begin
  tile := Draining;
end;
