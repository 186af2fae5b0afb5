const
  LANES: 2;
  BANKS: 2;
  VOTES: 3;
  DEPTH: 2;
  STALL: true;

type
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  Seq: 0..VOTES;
  Ticket: 0..LANES*VOTES;
  Slot: 0..DEPTH-1;
  Fill: 0..DEPTH;

  LaneState: enum { Ready, Holding, Done, Stopped };
  Reply: enum { None, Grant, Hold };
  Phase: enum { Present, Arbitrate, Receive, Scan };
  BankState: enum { Counting, Clearing };

  Vote: record
    lane: Lane;
    seq: 0..VOTES-1;
    bank: Bank;
    ticket: 0..LANES*VOTES-1;
  end;

var
  phase: Phase;
  turn: Lane;
  aborted: boolean;

  lanes: array [Lane] of record
    state: LaneState;
    bank: Bank;
    seq: Seq;
  end;

  request: array [Lane] of record
    valid: boolean;
    bank: Bank;
    seq: 0..VOTES-1;
  end;

  reply: array [Lane] of Reply;

  queues: array [Bank] of record
    fill: Fill;
    entry: array [Slot] of Vote;
  end;

  deliver: array [Bank] of record
    valid: boolean;
    vote: Vote;
  end;

  banks: array [Bank] of record
    state: BankState;
    count: Ticket;
    last: array [Lane] of Seq;
  end;

  issued: array [Bank] of Ticket;

procedure NextTurn();
begin
  if turn = LANES-1 then
    turn := 0;
    phase := Arbitrate;
  else
    turn := turn + 1;
  endif;
end;

procedure SendRequest(l: Lane);
begin
  request[l].valid := true;
  request[l].bank := lanes[l].bank;
  request[l].seq := lanes[l].seq;
end;

procedure StartTile();
begin
  for l: Lane do
    lanes[l].state := Ready;
    undefine lanes[l].bank;
    lanes[l].seq := 0;
    request[l].valid := false;
    undefine request[l].bank;
    undefine request[l].seq;
    reply[l] := None;
  end;
  for b: Bank do
    queues[b].fill := 0;
    undefine queues[b].entry;
    deliver[b].valid := false;
    undefine deliver[b].vote;
    banks[b].state := Counting;
    banks[b].count := 0;
    for l: Lane do
      banks[b].last[l] := 0;
    end;
    issued[b] := 0;
  end;
  aborted := false;
  turn := 0;
  phase := Present;
end;

startstate "reset"
  StartTile();
end;

-- lanes present their votes in turn

ruleset l: Lane; b: Bank do
  rule "lane presents a new vote"
    phase = Present & turn = l & lanes[l].state = Ready
  ==>
  begin
    lanes[l].state := Holding;
    lanes[l].bank := b;
    SendRequest(l);
    NextTurn();
  end;
end;

ruleset l: Lane do
  rule "lane has no vote this cycle"
    phase = Present & turn = l & lanes[l].state = Ready
  ==>
  begin
    NextTurn();
  end;

  rule "lane retries or stays quiet"
    phase = Present & turn = l & lanes[l].state != Ready
  ==>
  begin
    if lanes[l].state = Holding then
      SendRequest(l);
    endif;
    NextTurn();
  end;
end;

-- abort: lanes drop what they hold, queues drain

rule "abort"
  phase = Present & turn = 0 & !aborted &
  exists l: Lane do lanes[l].state = Ready | lanes[l].state = Holding endexists
==>
begin
  for l: Lane do
    if lanes[l].state = Ready | lanes[l].state = Holding then
      lanes[l].state := Stopped;
      undefine lanes[l].bank;
    endif;
  end;
  aborted := true;
end;

-- crossbar and queues, one clock cycle

rule "crossbar cycle"
  phase = Arbitrate
==>
var
  demand: array [Bank] of 0..LANES;
  stall: boolean;
  waiting: boolean;
  moved: boolean;
  room: array [Bank] of Fill;
  b: Bank;
begin
  waiting := false;
  moved := false;
  for k: Bank do
    demand[k] := 0;
    room[k] := DEPTH - queues[k].fill;
  end;
  for l: Lane do
    if request[l].valid then
      waiting := true;
      demand[request[l].bank] := demand[request[l].bank] + 1;
    endif;
  end;

  -- room is taken from the fill at the start of the cycle, so a pop in
  -- the same cycle frees no slot until the next one
  stall := STALL & exists k: Bank do demand[k] > room[k] endexists;

  for k: Bank do
    if queues[k].fill > 0 then
      deliver[k].valid := true;
      deliver[k].vote := queues[k].entry[0];
      for s: Slot do
        if s < queues[k].fill - 1 then
          queues[k].entry[s] := queues[k].entry[s + 1];
        endif;
      end;
      undefine queues[k].entry[queues[k].fill - 1];
      queues[k].fill := queues[k].fill - 1;
      moved := true;
    endif;
  end;

  for l: Lane do
    if request[l].valid then
      if stall then
        reply[l] := Hold;
      else
        b := request[l].bank;

        -- a full queue is met only with STALL false, and drops the vote
        if queues[b].fill < DEPTH then
          queues[b].entry[queues[b].fill].lane := l;
          queues[b].entry[queues[b].fill].seq := request[l].seq;
          queues[b].entry[queues[b].fill].bank := b;
          queues[b].entry[queues[b].fill].ticket := issued[b];
          queues[b].fill := queues[b].fill + 1;
        endif;
        issued[b] := issued[b] + 1;
        reply[l] := Grant;
        moved := true;
      endif;
      request[l].valid := false;
      undefine request[l].bank;
      undefine request[l].seq;
    endif;
  end;

  -- with every queue empty and the lanes held, the next cycle repeats
  -- this one exactly, so the stall is permanent
  if waiting & !moved then
    error "deadlock: lanes stall while every queue is empty";
  endif;

  phase := Receive;
end;

-- lanes and banks take their messages

rule "lanes and banks receive"
  phase = Receive
==>
var
  v: Vote;
begin
  for l: Lane do
    switch lanes[l].state
    case Holding:
      switch reply[l]
      case Grant:
        lanes[l].seq := lanes[l].seq + 1;
        undefine lanes[l].bank;
        if lanes[l].seq = VOTES then
          lanes[l].state := Done;
        else
          lanes[l].state := Ready;
        endif;
      case Hold:
      else
        error "lane holding a vote got no reply";
      endswitch;
    else
      if reply[l] != None then
        error "reply to a lane that presented no vote";
      endif;
    endswitch;
    reply[l] := None;
  end;

  for k: Bank do
    if deliver[k].valid then
      v := deliver[k].vote;
      if banks[k].state != Counting then
        error "vote delivered to a bank that is clearing";
      endif;
      if v.bank != k then
        error "vote delivered to the wrong bank";
      endif;
      if v.ticket != banks[k].count then
        error "vote lost, duplicated or out of queue order";
      endif;
      if v.seq + 1 <= banks[k].last[v.lane] then
        error "votes of one lane out of order";
      endif;
      banks[k].last[v.lane] := v.seq + 1;
      banks[k].count := banks[k].count + 1;
      deliver[k].valid := false;
      undefine deliver[k].vote;
    endif;
  end;

  phase := Present;
end;

-- tile end: scan and clear once every lane is finished and the queues are empty

rule "tile ends"
  phase = Present & turn = 0 &
  forall l: Lane do lanes[l].state = Done | lanes[l].state = Stopped endforall &
  forall k: Bank do queues[k].fill = 0 endforall
==>
var
  total: -LANES*VOTES..LANES*VOTES;
begin
  total := 0;
  for k: Bank do
    assert banks[k].count = issued[k] "bank count differs from votes issued to it";
    total := total + issued[k];
  end;
  for l: Lane do
    total := total - lanes[l].seq;
    if !aborted then
      assert lanes[l].seq = VOTES "lane finished without issuing every vote";
    endif;
  end;
  assert total = 0 "votes issued differ from votes granted";
  for k: Bank do
    banks[k].state := Clearing;
  end;
  phase := Scan;
end;

rule "clear done, next tile"
  phase = Scan
==>
begin
  StartTile();
end;

invariant "queue fill within depth"
  forall k: Bank do queues[k].fill <= DEPTH endforall;
