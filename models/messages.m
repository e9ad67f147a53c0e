const
  CLUSTERS : 2;
  TAGS : 2;
  OPEN_LIMIT : 3;
  LINES : 2;
  ENTRIES : 2;
  READ_SLOTS : 2;
  WRITE_SLOTS : 2;
  READ_BEATS : 2;
  CREDIT_LIMIT : 1;
  OPEN_PULLS : 2;
  JOBS : ENTRIES + READ_SLOTS;

type
  cluster_t : 0..CLUSTERS-1;
  tag_t : 0..TAGS-1;
  line_t : 0..LINES-1;
  entry_t : 0..ENTRIES-1;
  slot_t : 0..READ_SLOTS-1;
  beat_t : 0..READ_BEATS-1;
  beats_t : 0..READ_BEATS;
  value_t : 0..CLUSTERS*TAGS;   -- 0 is the line's first value, 1 + TAGS*c + t the data of write (c, t)
  kind_t : enum { READ, WRITE };

  command_t : record
    kind : kind_t;
    line : line_t;
    cluster : cluster_t;
    tag : tag_t;
  end;

  -- CLUSTER SIDE
  -- Fields after received are observations for the checks, not cluster state.
  transaction_t : record
    open : boolean;
    command : command_t;
    pulled : boolean;
    received : beats_t;
    served : array [beat_t] of value_t;
    applied : boolean;
    delivered : boolean;
    ahead : array [tag_t] of boolean;
    before : array [tag_t] of boolean;
  end;

  value_fifo_t : record
    count : 0..TAGS;
    item : array [0..TAGS-1] of value_t;
  end;

  -- SLICE
  queue_t : record
    count : 0..CREDIT_LIMIT;
    item : array [0..CREDIT_LIMIT-1] of command_t;
  end;

  entry_fifo_t : record
    count : 0..ENTRIES;
    item : array [0..ENTRIES-1] of entry_t;
  end;

  state_t : enum { FREE, READ_OPEN, WRITE_PULL, WRITE_DATA, WRITE_READY, WRITE_OPEN, WRITE_DONE };

  tracker_t : record
    state : state_t;
    command : command_t;
    slot : slot_t;
    data : value_t;
  end;

  read_slot_t : record
    used : boolean;
    cluster : cluster_t;
    tag : tag_t;
    arrived : beats_t;
    sent : beats_t;
    data : array [beat_t] of value_t;
  end;

  job_t : record
    read : boolean;
    slot : slot_t;
    entry : entry_t;
  end;

  job_fifo_t : record
    count : 0..JOBS;
    item : array [0..JOBS-1] of job_t;
  end;

  -- TARGET
  target_entry_t : record
    open : boolean;
    command : command_t;
    has_data : boolean;
    sent : beats_t;
    value_at_command : value_t;
  end;

var
  transaction : array [cluster_t] of array [tag_t] of transaction_t;
  write_bus : array [cluster_t] of value_fifo_t;
  receiving : array [cluster_t] of tag_t;

  credit_count : array [cluster_t] of 0..CREDIT_LIMIT;

  queue : array [cluster_t] of queue_t;
  held : array [cluster_t] of boolean;
  older : array [cluster_t] of array [cluster_t] of boolean;
  wait_entry : array [cluster_t] of array [entry_t] of boolean;
  wait_head : array [cluster_t] of array [cluster_t] of boolean;
  tracker : array [entry_t] of tracker_t;
  read_slot : array [slot_t] of read_slot_t;
  write_slots_used : 0..WRITE_SLOTS;
  pull_wait : entry_fifo_t;
  pull_open : entry_fifo_t;
  issue : entry_fifo_t;
  write_order : entry_fifo_t;
  jobs : job_fifo_t;

  target : array [entry_t] of target_entry_t;
  target_data_order : entry_fifo_t;
  target_reading : entry_t;
  memory : array [line_t] of value_t;

-- HELPERS
function conflicts(a : command_t; b : command_t) : boolean;
begin
  return a.line = b.line & (a.kind = WRITE | b.kind = WRITE);
end;

function write_value(c : cluster_t; t : tag_t) : value_t;
begin
  return 1 + TAGS * c + t;
end;

function holds_line(e : entry_t) : boolean;
begin
  return tracker[e].state != FREE & tracker[e].state != WRITE_DONE;
end;

function open_count() : 0..CLUSTERS*TAGS;
var n : 0..CLUSTERS*TAGS;
begin
  n := 0;
  for c : cluster_t do
    for t : tag_t do
      if transaction[c][t].open then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure push_entry(var f : entry_fifo_t; e : entry_t);
begin
  assert f.count < ENTRIES "entry list overflow";
  f.item[f.count] := e;
  f.count := f.count + 1;
end;

procedure pop_entry(var f : entry_fifo_t);
begin
  for i : 0..ENTRIES-1 do
    if i + 1 < f.count then
      f.item[i] := f.item[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.item[f.count];
end;

procedure push_job(read : boolean; s : slot_t; e : entry_t);
begin
  assert jobs.count < JOBS "return job list overflow";
  jobs.item[jobs.count].read := read;
  if read then
    jobs.item[jobs.count].slot := s;
  else
    jobs.item[jobs.count].entry := e;
  end;
  jobs.count := jobs.count + 1;
end;

procedure close_transaction(c : cluster_t; t : tag_t);
begin
  undefine transaction[c][t];
  transaction[c][t].open := false;
  for u : tag_t do
    if transaction[c][u].open then
      transaction[c][u].ahead[t] := false;
      transaction[c][u].before[t] := false;
    end;
  end;
end;

procedure release_line(e : entry_t);
begin
  for c : cluster_t do
    wait_entry[c][e] := false;
  end;
end;

-- The slice takes every response in the cycle it arrives (tg_rd_ready is high outside reset).
procedure slice_response(e : entry_t; data : value_t; last : boolean);
var s : slot_t;
begin
  switch tracker[e].state
  case READ_OPEN:
    s := tracker[e].slot;
    if read_slot[s].arrived = READ_BEATS then
      error "read beat beyond the burst";
    end;
    if last != (read_slot[s].arrived = READ_BEATS - 1) then
      error "last flag on the wrong read beat";
    end;
    read_slot[s].data[read_slot[s].arrived] := data;
    if read_slot[s].arrived = 0 then
      push_job(true, s, 0);
    end;
    read_slot[s].arrived := read_slot[s].arrived + 1;
    if last then
      release_line(e);
      undefine tracker[e];
      tracker[e].state := FREE;
    end;
  case WRITE_OPEN:
    if !last then
      error "write completion without last";
    end;
    tracker[e].state := WRITE_DONE;
    release_line(e);
    push_job(false, 0, e);
  else
    error "response for a tracker entry that expects none";
  end;
end;

-- INITIAL STATE
startstate "reset"
begin
  undefine transaction;
  undefine write_bus;
  undefine receiving;
  undefine queue;
  for c : cluster_t do
    for t : tag_t do
      transaction[c][t].open := false;
    end;
    write_bus[c].count := 0;
    queue[c].count := 0;
    credit_count[c] := 0;
    held[c] := false;
    for x : cluster_t do
      older[c][x] := false;
      wait_head[c][x] := false;
    end;
    for e : entry_t do
      wait_entry[c][e] := false;
    end;
  end;

  undefine tracker;
  undefine target;
  for e : entry_t do
    tracker[e].state := FREE;
    target[e].open := false;
  end;
  undefine read_slot;
  for s : slot_t do
    read_slot[s].used := false;
  end;
  write_slots_used := 0;

  undefine pull_wait;
  pull_wait.count := 0;
  undefine pull_open;
  pull_open.count := 0;
  undefine issue;
  issue.count := 0;
  undefine write_order;
  write_order.count := 0;
  undefine jobs;
  jobs.count := 0;
  undefine target_data_order;
  target_data_order.count := 0;
  undefine target_reading;
  for l : line_t do
    memory[l] := 0;
  end;
end;

-- CLUSTER COMMAND AND GRANT
-- A command is granted on the bus only within its cluster's credit and lands in the slice's queue.
ruleset c : cluster_t; t : tag_t; k : kind_t; l : line_t do
  rule "command granted on the command bus"
    !transaction[c][t].open & credit_count[c] < CREDIT_LIMIT & open_count() < OPEN_LIMIT
  ==>
  begin
    transaction[c][t].open := true;
    transaction[c][t].command.kind := k;
    transaction[c][t].command.line := l;
    transaction[c][t].command.cluster := c;
    transaction[c][t].command.tag := t;
    transaction[c][t].received := 0;
    transaction[c][t].delivered := false;
    if k = WRITE then
      transaction[c][t].pulled := false;
      transaction[c][t].applied := false;
    end;
    for u : tag_t do
      transaction[c][t].ahead[u] := false;
      transaction[c][t].before[u] := false;
      if u != t & transaction[c][u].open then
        if transaction[c][u].command.line = l & !transaction[c][u].delivered then
          transaction[c][t].ahead[u] := true;
        end;
        if k = READ & transaction[c][u].command.line = l & transaction[c][u].command.kind = WRITE then
          if !transaction[c][u].applied then
            transaction[c][t].before[u] := true;
          end;
        end;
      end;
    end;

    if queue[c].count = CREDIT_LIMIT then
      error "grant into a full queue";
    end;
    queue[c].item[queue[c].count] := transaction[c][t].command;
    queue[c].count := queue[c].count + 1;
    credit_count[c] := credit_count[c] + 1;
  end;
end;

-- SLICE: PICK, LINE CHECK AND ALLOCATE
ruleset c : cluster_t do
  rule "pick and check a queue head"
    queue[c].count > 0
    & (!held[c] | ((forall e : entry_t do !wait_entry[c][e] end) & (forall x : cluster_t do !wait_head[c][x] end)))
  ==>
  var command : command_t;
      conflict : boolean;
      found_entry : boolean;
      free_entry : entry_t;
      found_slot : boolean;
      free_slot : slot_t;
  begin
    command := queue[c].item[0];
    conflict := false;
    for e : entry_t do
      wait_entry[c][e] := false;
      if holds_line(e) then
        if conflicts(command, tracker[e].command) then
          wait_entry[c][e] := true;
          conflict := true;
        end;
      end;
    end;
    for x : cluster_t do
      wait_head[c][x] := false;
      if x != c & held[x] & (!held[c] | older[x][c]) then
        if conflicts(command, queue[x].item[0]) then
          wait_head[c][x] := true;
          conflict := true;
        end;
      end;
    end;

    found_entry := false;
    for e : entry_t do
      if !found_entry & tracker[e].state = FREE then
        found_entry := true;
        free_entry := e;
      end;
    end;
    found_slot := false;
    for s : slot_t do
      if !found_slot & !read_slot[s].used then
        found_slot := true;
        free_slot := s;
      end;
    end;

    if conflict then
      if !held[c] then
        held[c] := true;
        for x : cluster_t do
          if held[x] & x != c then
            older[x][c] := true;
          end;
        end;
      end;
    elsif found_entry & ((command.kind = READ & found_slot) | (command.kind = WRITE & write_slots_used < WRITE_SLOTS)) then
      held[c] := false;
      for x : cluster_t do
        older[x][c] := false;
        older[c][x] := false;
        wait_head[x][c] := false;
      end;
      tracker[free_entry].command := command;
      if command.kind = READ then
        tracker[free_entry].state := READ_OPEN;
        tracker[free_entry].slot := free_slot;
        read_slot[free_slot].used := true;
        read_slot[free_slot].cluster := command.cluster;
        read_slot[free_slot].tag := command.tag;
        read_slot[free_slot].arrived := 0;
        read_slot[free_slot].sent := 0;
        push_entry(issue, free_entry);
      else
        tracker[free_entry].state := WRITE_PULL;
        write_slots_used := write_slots_used + 1;
        push_entry(pull_wait, free_entry);
      end;
      for i : 0..CREDIT_LIMIT-1 do
        if i + 1 < queue[c].count then
          queue[c].item[i] := queue[c].item[i + 1];
        end;
      end;
      queue[c].count := queue[c].count - 1;
      undefine queue[c].item[queue[c].count];
      credit_count[c] := credit_count[c] - 1;
    end;
  end;
end;

-- SLICE: WRITE PULL AND WRITE DATA
-- The spine's pull arbiter and the cluster are folded into one step, since the cluster answers every pull.
rule "write pull answered by the cluster"
  pull_wait.count > 0 & pull_open.count < OPEN_PULLS
  & (pull_open.count = 0 | tracker[pull_open.item[0]].command.cluster = tracker[pull_wait.item[0]].command.cluster)
==>
var e : entry_t;
    c : cluster_t;
    t : tag_t;
begin
  e := pull_wait.item[0];
  pop_entry(pull_wait);
  push_entry(pull_open, e);
  tracker[e].state := WRITE_DATA;
  c := tracker[e].command.cluster;
  t := tracker[e].command.tag;

  if !transaction[c][t].open then
    error "pull for a tag that is not open";
  end;
  if transaction[c][t].command.kind != WRITE | transaction[c][t].pulled then
    error "pull for a read or an already pulled write";
  end;
  transaction[c][t].pulled := true;
  assert write_bus[c].count < TAGS "write bus overflow";
  write_bus[c].item[write_bus[c].count] := write_value(c, t);
  write_bus[c].count := write_bus[c].count + 1;
end;

ruleset c : cluster_t do
  rule "slice takes a write beat"
    write_bus[c].count > 0
  ==>
  var e : entry_t;
  begin
    if pull_open.count = 0 then
      error "write beat with no open pull";
    end;
    e := pull_open.item[0];
    if tracker[e].command.cluster != c then
      error "write beat from a cluster that the oldest open pull does not name";
    end;
    tracker[e].data := write_bus[c].item[0];
    for i : 0..TAGS-1 do
      if i + 1 < write_bus[c].count then
        write_bus[c].item[i] := write_bus[c].item[i + 1];
      end;
    end;
    write_bus[c].count := write_bus[c].count - 1;
    undefine write_bus[c].item[write_bus[c].count];
    pop_entry(pull_open);
    tracker[e].state := WRITE_READY;
    push_entry(issue, e);
  end;
end;

-- TARGET PORT
-- Pending commands leave in the order in which they became pending.
rule "target takes a command"
  issue.count > 0
==>
var e : entry_t;
    command : command_t;
    c : cluster_t;
    t : tag_t;
begin
  e := issue.item[0];
  pop_entry(issue);
  command := tracker[e].command;
  c := command.cluster;
  t := command.tag;
  if target[e].open then
    error "tracker index reused while open at the target";
  end;
  for x : entry_t do
    if target[x].open then
      if conflicts(command, target[x].command) then
        error "two conflicting transactions open at the target";
      end;
    end;
  end;
  for u : tag_t do
    if transaction[c][t].ahead[u] then
      error "a command passed an earlier command of its cluster to the same line";
    end;
  end;
  transaction[c][t].delivered := true;
  for u : tag_t do
    if transaction[c][u].open then
      transaction[c][u].ahead[t] := false;
    end;
  end;

  target[e].open := true;
  target[e].command := command;
  target[e].sent := 0;
  if command.kind = READ then
    target[e].value_at_command := memory[command.line];
  else
    target[e].has_data := false;
    tracker[e].state := WRITE_OPEN;
    push_entry(write_order, e);
    push_entry(target_data_order, e);
  end;
end;

rule "target takes write data"
  write_order.count > 0
==>
var e : entry_t;
begin
  e := write_order.item[0];
  pop_entry(write_order);
  if !target[e].open then
    error "write data for a command the target does not hold";
  end;
  if target[e].command.kind != WRITE | target[e].has_data | target_data_order.item[0] != e then
    error "write data out of command order";
  end;
  if tracker[e].data != write_value(target[e].command.cluster, target[e].command.tag) then
    error "write data belongs to another transaction";
  end;
  pop_entry(target_data_order);
  target[e].has_data := true;
  write_slots_used := write_slots_used - 1;
end;

-- A target may answer its open commands in any order, but never mixes the beats of two reads.
ruleset e : entry_t do
  rule "target sends a read beat"
    target[e].open & target[e].command.kind = READ
    & (isundefined(target_reading) | target_reading = e)
  ==>
  var command : command_t;
      data : value_t;
      last : boolean;
  begin
    command := target[e].command;
    data := memory[command.line];
    if data != target[e].value_at_command then
      error "line written while a read of it is open at the target";
    end;
    for u : tag_t do
      if transaction[command.cluster][command.tag].before[u] then
        error "read served before an earlier write of its cluster to the line";
      end;
    end;
    transaction[command.cluster][command.tag].served[target[e].sent] := data;
    last := target[e].sent = READ_BEATS - 1;
    if last then
      undefine target[e];
      target[e].open := false;
      undefine target_reading;
    else
      target[e].sent := target[e].sent + 1;
      target_reading := e;
    end;
    slice_response(e, data, last);
  end;

  rule "target sends a write completion"
    target[e].open & target[e].command.kind = WRITE & target[e].has_data
  ==>
  var command : command_t;
  begin
    command := target[e].command;
    memory[command.line] := write_value(command.cluster, command.tag);
    transaction[command.cluster][command.tag].applied := true;
    for u : tag_t do
      if transaction[command.cluster][u].open then
        transaction[command.cluster][u].before[command.tag] := false;
      end;
    end;
    undefine target[e];
    target[e].open := false;
    slice_response(e, 0, true);
  end;
end;

-- SLICE: RETURN STREAM
-- The return crossbar and the cluster are folded into one step, since the cluster takes every response.
rule "return stream sends a beat"
  jobs.count > 0
  & (!jobs.item[0].read | read_slot[jobs.item[0].slot].sent < read_slot[jobs.item[0].slot].arrived)
==>
var job : job_t;
    c : cluster_t;
    t : tag_t;
    s : slot_t;
    e : entry_t;
    finished : boolean;
begin
  job := jobs.item[0];
  finished := true;
  if job.read then
    s := job.slot;
    c := read_slot[s].cluster;
    t := read_slot[s].tag;
    if !transaction[c][t].open | transaction[c][t].command.kind != READ then
      error "read beat for a tag that has no open read";
    end;
    if !isundefined(receiving[c]) then
      if receiving[c] != t then
        error "beats of two reads mixed at the cluster";
      end;
    end;
    if read_slot[s].data[read_slot[s].sent] != transaction[c][t].served[transaction[c][t].received] then
      error "read data differs from what the target served";
    end;
    transaction[c][t].received := transaction[c][t].received + 1;
    read_slot[s].sent := read_slot[s].sent + 1;
    if read_slot[s].sent = READ_BEATS then
      undefine receiving[c];
      close_transaction(c, t);
      undefine read_slot[s];
      read_slot[s].used := false;
    else
      receiving[c] := t;
      finished := false;
    end;
  else
    e := job.entry;
    c := tracker[e].command.cluster;
    t := tracker[e].command.tag;
    if !transaction[c][t].open | transaction[c][t].command.kind != WRITE then
      error "completion for a tag that has no open write";
    end;
    if !transaction[c][t].applied then
      error "completion for a write the target has not performed";
    end;
    if !isundefined(receiving[c]) then
      error "completion inside the beats of a read";
    end;
    close_transaction(c, t);
    undefine tracker[e];
    tracker[e].state := FREE;
  end;
  if finished then
    for i : 0..JOBS-1 do
      if i + 1 < jobs.count then
        jobs.item[i] := jobs.item[i + 1];
      end;
    end;
    jobs.count := jobs.count - 1;
    undefine jobs.item[jobs.count];
  end;
end;

-- PROPERTIES
invariant "no two conflicting tracker entries hold one line"
  forall a : entry_t do forall b : entry_t do
    (a != b & holds_line(a) & holds_line(b)) -> !conflicts(tracker[a].command, tracker[b].command)
  end end;

invariant "open pulls name one cluster"
  pull_open.count = 2 -> tracker[pull_open.item[0]].command.cluster = tracker[pull_open.item[1]].command.cluster;

liveness "every open transaction can complete"
  forall c : cluster_t do forall t : tag_t do !transaction[c][t].open end end;

cover "write held behind a read of another cluster"
  exists c : cluster_t do held[c] & queue[c].item[0].kind = WRITE
    & exists e : entry_t do tracker[e].state = READ_OPEN & tracker[e].command.cluster != c end end;

cover "read held behind an older held write"
  exists c : cluster_t do exists x : cluster_t do
    held[c] & wait_head[c][x] & queue[c].item[0].kind = READ & queue[x].item[0].kind = WRITE
  end end;

cover "two writes held behind one write"
  exists a : cluster_t do exists b : cluster_t do a != b & held[a] & held[b]
    & queue[a].item[0].kind = WRITE & queue[b].item[0].kind = WRITE end end;

cover "two reads of one line open at the target"
  exists a : entry_t do exists b : entry_t do a != b & target[a].open & target[b].open
    & target[a].command.kind = READ & target[b].command.kind = READ end end;

cover "completion queued behind a read that is still arriving"
  jobs.count > 1 & !jobs.item[jobs.count - 1].read & jobs.item[0].read
  & read_slot[jobs.item[0].slot].arrived < READ_BEATS;

cover "two pulls open"
  pull_open.count = 2;
