-- Tain-PWO message model: two units sharing two LLC banks with recall

const
  TAGS : 4;
  WR_CREDITS : 1;

  -- With two units and a window of four the model does not finish in five
  -- minutes, so it runs in two sizes. Unit 0 alone has a window of four and
  -- may hold two more released writes that are not yet written back. With
  -- TWO_UNITS, unit 1 is a second root complex and both have a window of two.
  TWO_UNITS : false;
  WINDOW0 : TWO_UNITS ? 2 : 4;
  DEPTH0 : TWO_UNITS ? 2 : 6;
  WINDOW1 : 2;
  DEPTH1 : TWO_UNITS ? 2 : 0;

  -- Home agents may recall a granted line
  RECALL : true;

  -- A slice sends no request while an older write of the slice with the
  -- same tag is still in flight
  TAG_WAIT : true;

type
  unit_t : 0..1;
  pos_t : 0..DEPTH0-1;
  count_t : 0..DEPTH0;
  rank_t : 0..DEPTH0-1;

  -- Line A homes in slice 0 and line B in slice 1
  line_t : enum { LineA, LineB };
  slice_t : 0..1;

  -- One state per write serves both ends of the link, because each message
  -- changes the unit and the agent in the same step
  state_t : enum {
    Waiting,      -- stamped, first request not sent
    Open,         -- requested, not granted
    Held,         -- granted
    Recalling,    -- recall sent, not yet answered
    Returned,     -- line returned, request not yet sent again
    Done          -- written back, or no write at this position
  };

  write_t : record
    state : state_t;
    line : line_t;
    rank : rank_t;    -- request order among the unit's open writes to the line
  end;

var
  -- Writes in flight per unit, oldest first. The first released[u] of them
  -- are released.
  writes : array [unit_t] of array [pos_t] of write_t;
  count : array [unit_t] of count_t;
  released : array [unit_t] of count_t;

  -- Write credits of each link, held by the slice and owed by the agent
  wr_credits : array [unit_t] of array [slice_t] of 0..WR_CREDITS;
  wr_owed : array [unit_t] of array [slice_t] of 0..WR_CREDITS;


function home(line : line_t) : slice_t;
begin
  if line = LineA then
    return 0;
  end;
  return 1;
end;

function window(u : unit_t) : count_t;
begin
  if u = 0 then
    return WINDOW0;
  end;
  return WINDOW1;
end;

function depth(u : unit_t) : count_t;
begin
  if u = 0 then
    return DEPTH0;
  end;
  return DEPTH1;
end;


-- Agent entries

procedure send_request(u : unit_t; i : pos_t);
var rank : rank_t;
    line : line_t;
begin
  line := writes[u][i].line;

  -- The agent keeps one entry per tag and link
  for j : pos_t do
    if (j + TAGS = i | i + TAGS = j) & writes[u][j].state != Done
       & writes[u][j].state != Waiting & writes[u][j].state != Returned
       & home(writes[u][j].line) = home(line) then
      error "request with a tag that is still open at the agent";
    end;
  end;

  rank := 0;
  for j : pos_t do
    if (writes[u][j].state = Open | writes[u][j].state = Held
        | writes[u][j].state = Recalling) & writes[u][j].line = line then
      rank := rank + 1;
    end;
  end;
  writes[u][i].state := Open;
  writes[u][i].rank := rank;
end;

procedure close_entry(u : unit_t; i : pos_t);
begin
  for j : pos_t do
    if j != i
       & (writes[u][j].state = Open | writes[u][j].state = Held
          | writes[u][j].state = Recalling)
       & writes[u][j].line = writes[u][i].line
       & writes[u][j].rank > writes[u][i].rank then
      writes[u][j].rank := writes[u][j].rank - 1;
    end;
  end;
  undefine writes[u][i].rank;
end;

-- Drop written-back writes from the front of the list
procedure retire(u : unit_t);
begin
  while count[u] > 0 & writes[u][0].state = Done do
    for i : pos_t do
      if i + 1 < DEPTH0 then
        writes[u][i] := writes[u][i + 1];
      end;
    end;
    undefine writes[u][DEPTH0 - 1];
    writes[u][DEPTH0 - 1].state := Done;
    count[u] := count[u] - 1;
    released[u] := released[u] - 1;
  end;
end;


startstate
  for u : unit_t do
    for i : pos_t do
      undefine writes[u][i];
      writes[u][i].state := Done;
    end;
    count[u] := 0;
    released[u] := 0;
    for k : slice_t do
      wr_credits[u][k] := WR_CREDITS;
      wr_owed[u][k] := 0;
    end;
  end;
end;


-- Allocator

ruleset u : unit_t; line : line_t do
  rule "stamp"
    count[u] < depth(u) & count[u] - released[u] < window(u)
  ==>
  begin
    writes[u][count[u]].line := line;
    writes[u][count[u]].state := Waiting;
    count[u] := count[u] + 1;
  end;
end;


-- Release sequencer. A write whose window index is still held by the
-- write TAGS earlier in its slice is not in the window yet, so it is not
-- acked.

ruleset u : unit_t do
  rule "release"
    released[u] < count[u]
    & writes[u][released[u]].state = Held
    & !(released[u] >= TAGS
        & writes[u][released[u] - TAGS].state != Done
        & home(writes[u][released[u] - TAGS].line)
          = home(writes[u][released[u]].line))
  ==>
  begin
    released[u] := released[u] + 1;
  end;
end;


-- Slices and home agents

ruleset u : unit_t; i : pos_t do

  -- Requests of a slice leave in sequence order
  rule "first request"
    writes[u][i].state = Waiting
    & !exists j : pos_t do
        j < i & writes[u][j].state = Waiting
        & home(writes[u][j].line) = home(writes[u][i].line)
      end
    & !(TAG_WAIT & i >= TAGS
        & writes[u][i - TAGS].state != Done
        & home(writes[u][i - TAGS].line) = home(writes[u][i].line))
  ==>
  begin
    send_request(u, i);
  end;

  rule "request again"
    writes[u][i].state = Returned
  ==>
  begin
    send_request(u, i);
  end;

  rule "grant"
    writes[u][i].state = Open

    -- The other unit owns the line
    & !exists j : pos_t do
        (writes[1 - u][j].state = Held | writes[1 - u][j].state = Recalling)
        & writes[1 - u][j].line = writes[u][i].line
      end

    -- An older request of this unit to the line is not granted yet
    & !exists j : pos_t do
        writes[u][j].state = Open & writes[u][j].line = writes[u][i].line
        & writes[u][j].rank < writes[u][i].rank
      end
  ==>
  begin
    writes[u][i].state := Held;
  end;

  rule "recall"
    RECALL
    & writes[u][i].state = Held
    & !exists j : pos_t do
        writes[u][j].state = Recalling
        & home(writes[u][j].line) = home(writes[u][i].line)
      end
  ==>
  begin
    writes[u][i].state := Recalling;
  end;

  -- A released write answers a recall with its write-back instead
  rule "return line"
    writes[u][i].state = Recalling & i >= released[u]
  ==>
  begin
    close_entry(u, i);
    writes[u][i].state := Returned;
  end;

  -- The slice's oldest write, once released
  rule "write-back"
    i < released[u]
    & writes[u][i].state != Done
    & wr_credits[u][home(writes[u][i].line)] > 0
    & !exists j : pos_t do
        j < i & writes[u][j].state != Done
        & home(writes[u][j].line) = home(writes[u][i].line)
      end
  ==>
  var k : slice_t;
  begin
    k := home(writes[u][i].line);
    if writes[u][i].state != Held & writes[u][i].state != Recalling then
      error "write-back without ownership";
    end;

    -- Arrival order per line
    for j : pos_t do
      if j < i & writes[u][j].state != Done
         & writes[u][j].line = writes[u][i].line then
        error "LLC write overtakes an older write to its line";
      end;
    end;

    close_entry(u, i);
    undefine writes[u][i];
    writes[u][i].state := Done;
    wr_credits[u][k] := wr_credits[u][k] - 1;
    wr_owed[u][k] := wr_owed[u][k] + 1;
    retire(u);
  end;

end;

ruleset u : unit_t; k : slice_t do
  rule "return write credit"
    wr_owed[u][k] > 0
  ==>
  begin
    wr_owed[u][k] := wr_owed[u][k] - 1;
    wr_credits[u][k] := wr_credits[u][k] + 1;
  end;
end;


-- Properties

invariant "one unit owns a line"
  forall k : line_t do
    !((exists i : pos_t do
         (writes[0][i].state = Held | writes[0][i].state = Recalling)
         & writes[0][i].line = k
       end)
      & (exists i : pos_t do
           (writes[1][i].state = Held | writes[1][i].state = Recalling)
           & writes[1][i].line = k
         end))
  end;

invariant "released writes are owned"
  forall u : unit_t do forall i : pos_t do
    i < released[u]
    -> (writes[u][i].state = Held | writes[u][i].state = Recalling
        | writes[u][i].state = Done)
  end end;

ruleset u : unit_t do
  liveness "every write is written back"
    count[u] = 0;
end;
