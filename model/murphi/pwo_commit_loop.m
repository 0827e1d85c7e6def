-- Tain-PWO commit loop, cycle by cycle: two slices, window of three

const
  WINDOW : 3;
  SEQS : 6;
  ACK : 2;
  QUEUE : 2;
  RECALL_WAIT : 8;

  -- Sequence numbers carry one more bit in the model than in the design,
  -- so that write s and write s + SEQS can be told apart
  GHOST_SEQS : 12;
  MAX_AGE : SEQS + 2;

  -- Link events of one edge: none, a grant or a recall for one index of
  -- either slice, or a write credit of bank 0
  GRANTS : 1;
  RECALLS : 2 * WINDOW + 1;
  CREDIT : 4 * WINDOW + 1;

type
  slice_t : 0..1;
  seq_t : 0..SEQS-1;
  ghost_t : 0..GHOST_SEQS-1;
  index_t : 0..WINDOW-1;
  bit_t : 0..ACK-1;
  queue_t : 0..QUEUE-1;
  timer_t : 0..RECALL_WAIT;
  event_t : 0..CREDIT;

  entry_t : record
    held : boolean;
    wrap : boolean;
    committed : boolean;
    released : boolean;
    early : boolean;     -- grant for the queued write that will take this index
    ghost : ghost_t;     -- the write held here, model only
  end;

  recall_t : enum { NoRecall, Waiting, ByWriteBack };

  slice_state_t : record
    entries : array [index_t] of entry_t;

    -- Input queue, oldest first
    queued : 0..QUEUE;
    queue : array [queue_t] of ghost_t;

    -- Recall being answered
    recall : recall_t;
    recalled : index_t;
    recall_timer : timer_t;

    wr_credit : boolean;
    ack : array [bit_t] of boolean;

    -- Write-back whose header has been read and whose index is free again,
    -- sent at the next edge
    sending : boolean;
    sent_index : index_t;
  end;

var
  next_seq : ghost_t;
  slices : array [slice_t] of slice_state_t;

  -- Commit loop: the ack registers are in the slices
  ack_base : seq_t;
  seq_in : array [bit_t] of boolean;
  seq_in_base : seq_t;
  pointer : seq_t;
  slice_pointer : seq_t;


function index_of(s : ghost_t) : index_t;
begin
  return s % WINDOW;
end;

function wrap_of(s : ghost_t) : boolean;
begin
  return (s / WINDOW) % 2 = 1;
end;

function distance(a : seq_t; b : seq_t) : seq_t;
begin
  return (b + SEQS - a) % SEQS;
end;

-- Full sequence number of a write in flight
function full(s : seq_t) : ghost_t;
begin
  return (next_seq + GHOST_SEQS - distance(s, next_seq % SEQS)) % GHOST_SEQS;
end;

-- Larger is older
function age(s : ghost_t) : ghost_t;
begin
  return (next_seq + GHOST_SEQS - s) % GHOST_SEQS;
end;

-- A request leaves once no older write of the slice holds its index, so
-- every tag has at most one grant outstanding
function can_grant(k : slice_t; i : index_t) : boolean;
begin
  if slices[k].recall != NoRecall & slices[k].recalled = i then
    return false;
  end;
  if slices[k].entries[i].held then
    return !slices[k].entries[i].committed & !slices[k].entries[i].released;
  end;
  if slices[k].entries[i].early then
    return false;
  end;
  for q : queue_t do
    if q < slices[k].queued & index_of(slices[k].queue[q]) = i then
      return true;
    end;
  end;
  return false;
end;

-- A granted write whose write-back has not been sent
function can_recall(k : slice_t; i : index_t) : boolean;
begin
  if slices[k].recall != NoRecall then
    return false;
  end;
  if slices[k].sending & slices[k].sent_index = i then
    return true;
  end;
  if slices[k].entries[i].held then
    return slices[k].entries[i].committed | slices[k].entries[i].released;
  end;
  return slices[k].entries[i].early;
end;

-- Renumber every sequence so that the sequencer's input word is built on
-- sequence 0. The design only ever compares sequences modulo SEQS, so this
-- keeps states that differ by a renumbering from being counted apart.
procedure renumber();
var
  shift : ghost_t;
  old : array [slice_t] of slice_state_t;
  old_seq_in : array [bit_t] of boolean;
  i : index_t;
begin
  shift := full(seq_in_base);
  old := slices;
  old_seq_in := seq_in;
  for k : slice_t do
    for j : index_t do
      i := (j + WINDOW - shift % WINDOW) % WINDOW;
      slices[k].entries[i] := old[k].entries[j];
      if old[k].entries[j].held then
        slices[k].entries[i].ghost :=
          (old[k].entries[j].ghost + GHOST_SEQS - shift) % GHOST_SEQS;
        slices[k].entries[i].wrap := wrap_of(slices[k].entries[i].ghost);
      end;
    end;
    for q : queue_t do
      if q < old[k].queued then
        slices[k].queue[q] := (old[k].queue[q] + GHOST_SEQS - shift) % GHOST_SEQS;
      end;
    end;
    if old[k].recall != NoRecall then
      slices[k].recalled := (old[k].recalled + WINDOW - shift % WINDOW) % WINDOW;
    end;
    for j : bit_t do
      slices[k].ack[(j + ACK - shift % ACK) % ACK] := old[k].ack[j];
    end;
    if old[k].sending then
      slices[k].sent_index := (old[k].sent_index + WINDOW - shift % WINDOW) % WINDOW;
    end;
  end;
  for j : bit_t do
    seq_in[(j + ACK - shift % ACK) % ACK] := old_seq_in[j];
  end;
  next_seq := (next_seq + GHOST_SEQS - shift) % GHOST_SEQS;
  pointer := (pointer + SEQS - shift % SEQS) % SEQS;
  slice_pointer := (slice_pointer + SEQS - shift % SEQS) % SEQS;
  ack_base := (ack_base + SEQS - shift % SEQS) % SEQS;
  seq_in_base := 0;
end;


startstate
  undefine slices;
  next_seq := 0;
  for k : slice_t do
    for i : index_t do
      slices[k].entries[i].held := false;
      slices[k].entries[i].early := false;
    end;
    slices[k].queued := 0;
    slices[k].recall := NoRecall;
    slices[k].wr_credit := true;
    for j : bit_t do
      slices[k].ack[j] := false;
    end;
    slices[k].sending := false;
  end;
  ack_base := 0;
  for j : bit_t do
    seq_in[j] := false;
  end;
  seq_in_base := 0;
  pointer := 0;
  slice_pointer := 0;
end;


-- One clock edge, with a write offered for slice 0 or slice 1, or one link
-- event, or neither. Bank 1 returns every write credit in the cycle
-- after the write-back, which keeps the state space small enough to finish.

ruleset offer : 0..2; event : event_t do
rule "clock"
  (offer = 0 | event = 0)
  & (event = 0
   | (event > 0 & event < RECALLS
      & can_grant((event - GRANTS) / WINDOW, (event - GRANTS) % WINDOW))
   | (event >= RECALLS & event < CREDIT
      & can_recall((event - RECALLS) / WINDOW, (event - RECALLS) % WINDOW))
   | (event = CREDIT & !slices[0].wr_credit))
==>
var
  advance : seq_t;
  s : ghost_t;
  i : index_t;
  owned : boolean;
  oldest : ghost_t;
  found : boolean;
  ack_next : array [slice_t] of array [bit_t] of boolean;
  write_back : array [slice_t] of 0..WINDOW;
  drain : array [slice_t] of boolean;
  queued_before : array [slice_t] of 0..QUEUE;
begin

  -- Release sequencer: the run of acked sequences from the pointer, with
  -- only the bits of the word's own range trusted
  advance := pointer;
  while distance(seq_in_base, advance) < ACK & seq_in[advance % ACK] do
    advance := (advance + 1) % SEQS;
  end;
  seq_in_base := ack_base;
  for j : bit_t do
    seq_in[j] := slices[0].ack[j] | slices[1].ack[j];
  end;

  -- Decisions on the state before the edge
  for k : slice_t do

    -- Ack register, built on the slice's pointer
    for j : bit_t do
      s := (slice_pointer + (j + SEQS - slice_pointer % ACK) % ACK) % SEQS;
      i := index_of(s);
      ack_next[k][j] := slices[k].entries[i].held
                        & slices[k].entries[i].wrap = wrap_of(s)
                        & slices[k].entries[i].committed
                        & !slices[k].entries[i].released;
    end;

    -- Write-back of the slice's oldest write once it is released
    write_back[k] := WINDOW;
    found := false;
    for j : index_t do
      if slices[k].entries[j].held
         & (!found | age(slices[k].entries[j].ghost) > age(oldest)) then
        oldest := slices[k].entries[j].ghost;
        found := true;
      end;
    end;
    if found & slices[k].wr_credit & !slices[k].sending
       & slices[k].entries[index_of(oldest)].released then
      write_back[k] := index_of(oldest);
    end;

    -- Queue head enters the window once its index is free
    queued_before[k] := slices[k].queued;
    drain[k] := slices[k].queued > 0
                & !slices[k].entries[index_of(slices[k].queue[0])].held;
  end;

  -- Slice pointers pass writes: each must be owned in its slice, either
  -- committed or waiting out a recall
  s := full(slice_pointer);
  while s % SEQS != pointer do
    i := index_of(s);
    owned := false;
    for k : slice_t do
      if slices[k].entries[i].held & slices[k].entries[i].wrap = wrap_of(s) then
        if slices[k].entries[i].ghost = s
           & (slices[k].entries[i].committed
              | (slices[k].recall = Waiting & slices[k].recalled = i)) then
          owned := true;
        end;
        slices[k].entries[i].committed := false;
        slices[k].entries[i].released := true;
      end;
    end;
    if !owned then
      error "write released without ownership";
    end;
    s := (s + 1) % GHOST_SEQS;
  end;

  for k : slice_t do

    -- Recall wait ends: a write that is still not released returns its
    -- line and waits for a new grant
    if slices[k].recall = Waiting then
      i := slices[k].recalled;
      if slices[k].recall_timer > 1 then
        slices[k].recall_timer := slices[k].recall_timer - 1;
      elsif (slices[k].entries[i].held & slices[k].entries[i].released)
            | (slices[k].sending & slices[k].sent_index = i) then
        slices[k].recall := ByWriteBack;
        undefine slices[k].recall_timer;
      else
        slices[k].recall := NoRecall;
        undefine slices[k].recalled;
        undefine slices[k].recall_timer;
      end;
    end;

    -- Recall arrives. A released write answers with its write-back.
    if event >= RECALLS & event < CREDIT & (event - RECALLS) / WINDOW = k then
      i := (event - RECALLS) % WINDOW;
      slices[k].recalled := i;
      if slices[k].sending & slices[k].sent_index = i then
        -- crosses a started write-back and leaves the window alone
        slices[k].recall := ByWriteBack;
      elsif slices[k].entries[i].held & slices[k].entries[i].released then
        slices[k].recall := ByWriteBack;
      else
        if slices[k].entries[i].held then
          slices[k].entries[i].committed := false;
        else
          slices[k].entries[i].early := false;
        end;
        slices[k].recall := Waiting;
        slices[k].recall_timer := RECALL_WAIT;
      end;
    end;

    -- Grant arrives
    if event > 0 & event < RECALLS & (event - GRANTS) / WINDOW = k then
      i := (event - GRANTS) % WINDOW;
      if slices[k].entries[i].held then
        slices[k].entries[i].committed := true;
      else
        slices[k].entries[i].early := true;
      end;
    end;

    if (event = CREDIT & k = 0) | k = 1 then
      slices[k].wr_credit := true;
    end;

    -- Send of the started write-back answers a recall that waits for it
    if slices[k].sending then
      if slices[k].recall = ByWriteBack & slices[k].recalled = slices[k].sent_index then
        slices[k].recall := NoRecall;
        undefine slices[k].recalled;
      end;
      slices[k].sending := false;
      undefine slices[k].sent_index;
    end;

    -- Header read frees the index
    if write_back[k] != WINDOW then
      i := write_back[k];
      slices[k].sending := true;
      slices[k].sent_index := i;
      undefine slices[k].entries[i];
      slices[k].entries[i].held := false;
      slices[k].entries[i].early := false;
      slices[k].wr_credit := false;
    end;

    if drain[k] then
      s := slices[k].queue[0];
      i := index_of(s);
      slices[k].entries[i].held := true;
      slices[k].entries[i].wrap := wrap_of(s);
      slices[k].entries[i].committed := slices[k].entries[i].early;
      slices[k].entries[i].released := false;
      slices[k].entries[i].early := false;
      slices[k].entries[i].ghost := s;
      for q : queue_t do
        if q + 1 < slices[k].queued then
          slices[k].queue[q] := slices[k].queue[q + 1];
        end;
      end;
      undefine slices[k].queue[slices[k].queued - 1];
      slices[k].queued := slices[k].queued - 1;
    end;

    for j : bit_t do
      slices[k].ack[j] := ack_next[k][j];
    end;
  end;

  -- Allocator: stamp the offered write if the window has room and the
  -- slice's queue had a free entry. The model also holds the write while a
  -- held write is MAX_AGE old, which keeps ghost sequences unique and still
  -- lets write s + SEQS arrive while write s holds their index.
  if offer > 0 & distance(slice_pointer, next_seq % SEQS) < WINDOW
     & queued_before[offer - 1] < QUEUE
     & !exists k : slice_t do exists j : index_t do
          slices[k].entries[j].held & age(slices[k].entries[j].ghost) >= MAX_AGE
        end end then
    slices[offer - 1].queue[slices[offer - 1].queued] := next_seq;
    slices[offer - 1].queued := slices[offer - 1].queued + 1;
    next_seq := (next_seq + 1) % GHOST_SEQS;
  end;

  ack_base := slice_pointer;
  slice_pointer := pointer;
  pointer := advance;
  renumber();
end;
end;


-- Properties

invariant "pointer stays inside the window"
  distance(pointer, next_seq % SEQS) <= WINDOW;

-- A queued write can only leave the queue for its entry, and an entry is
-- only freed by its write-back
ruleset k : slice_t do
  liveness "queue drains"
    slices[k].queued = 0;
end;

ruleset k : slice_t; i : index_t do
  liveness "entry is written back"
    !slices[k].entries[i].held;
end;
