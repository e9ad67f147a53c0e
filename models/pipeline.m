const
  CLUSTERS : 3;
  ENTRIES : 3;
  LIFE : 3;          -- most cycles an entry holds its line, and a finished write waits for its completion to leave
  WAIT_LIMIT : 21;   -- most cycles a command waits after its first cycle as a head
  CHOICES : 1 + 2 * CLUSTERS;
  RELEASES : 8;      -- 2 ^ ENTRIES

type
  cluster_t : 0..CLUSTERS-1;
  entry_t : 0..ENTRIES-1;
  kind_t : enum { READ, WRITE };
  entry_state_t : enum { FREE, HOLDING, COMPLETING };
  choice_t : 0..CHOICES-1;   -- 0 is no command, else cluster (n - 1) / 2 with a write when n is even

  head_t : record
    valid : boolean;
    kind : kind_t;
    held : boolean;
    wait_entry : array [entry_t] of boolean;
    wait_head : array [cluster_t] of boolean;
  end;

  entry_record_t : record
    state : entry_state_t;
    kind : kind_t;
    age : 0..LIFE;
  end;

var
  head : array [cluster_t] of head_t;
  older : array [cluster_t] of array [cluster_t] of boolean;
  pick_valid : boolean;
  pick_cluster : cluster_t;
  last_pick : cluster_t;
  entry : array [entry_t] of entry_record_t;

  -- one command chosen by the checker, and the cycles it has waited
  marked : cluster_t;
  waited : 0..WAIT_LIMIT;

  -- held heads in the order of their first hold, kept apart from the age matrix for the order check
  hold_order : record
    count : 0..CLUSTERS;
    item : array [0..CLUSTERS-1] of cluster_t;
  end;

-- HELPERS
function choice_cluster(n : choice_t) : cluster_t;
begin
  return (n - 1) / 2;
end;

function choice_kind(n : choice_t) : kind_t;
begin
  if n % 2 = 0 then
    return WRITE;
  end;
  return READ;
end;

function released(r : 0..RELEASES-1; e : entry_t) : boolean;
var bit : 0..RELEASES-1;
begin
  bit := r;
  for i : entry_t do
    if i < e then
      bit := bit / 2;
    end;
  end;
  return bit % 2 = 1;
end;

function conflicts(a : kind_t; b : kind_t) : boolean;
begin
  return a = WRITE | b = WRITE;
end;

function mask_empty(c : cluster_t) : boolean;
begin
  return (forall e : entry_t do !head[c].wait_entry[e] end) & (forall x : cluster_t do !head[c].wait_head[x] end);
end;

procedure clear_head(var h : head_t);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_mask(var h : head_t);
begin
  for e : entry_t do
    h.wait_entry[e] := false;
  end;
  for x : cluster_t do
    h.wait_head[x] := false;
  end;
end;

function held_before(x : cluster_t; p : cluster_t) : boolean;
var seen_x : boolean;
begin
  seen_x := false;
  for i : 0..CLUSTERS-1 do
    if i < hold_order.count then
      if hold_order.item[i] = p then
        return seen_x;
      end;
      if hold_order.item[i] = x then
        seen_x := true;
      end;
    end;
  end;
  return seen_x;
end;

procedure drop_from_order(p : cluster_t);
var found : boolean;
begin
  found := false;
  for i : 0..CLUSTERS-1 do
    if i < hold_order.count then
      if hold_order.item[i] = p then
        found := true;
      end;
      if found & i + 1 < hold_order.count then
        hold_order.item[i] := hold_order.item[i + 1];
      end;
    end;
  end;
  if found then
    hold_order.count := hold_order.count - 1;
    undefine hold_order.item[hold_order.count];
  end;
end;

startstate "reset"
begin
  for c : cluster_t do
    clear_head(head[c]);
    for x : cluster_t do
      older[c][x] := false;
    end;
  end;
  pick_valid := false;
  undefine pick_cluster;
  last_pick := CLUSTERS - 1;
  undefine entry;
  for e : entry_t do
    entry[e].state := FREE;
  end;
  undefine marked;
  undefine waited;
  undefine hold_order;
  hold_order.count := 0;
end;

-- ONE CLOCK CYCLE
-- The next state is built from the registers at the start of the cycle and written at its end.
-- The inputs are a command on the bus (bus), which the pick can take the same cycle, a head refilled from the
-- queue memory (refill), which it cannot, the lines and entries that the target side releases (release), and
-- which new head, if any, is the one whose wait is measured (mark: 1 the bus command, 2 the refill).
ruleset bus : choice_t; refill : choice_t; release : 0..RELEASES-1; mark : 0..2 do
  rule "cycle"
    (bus = 0 | !head[choice_cluster(bus)].valid)
    & (refill = 0 | !head[choice_cluster(refill)].valid)
    & (bus = 0 | refill = 0 | choice_cluster(bus) != choice_cluster(refill))
    & (forall e : entry_t do
         (released(release, e) -> entry[e].state != FREE)
         & ((entry[e].state != FREE & entry[e].age = LIFE) -> released(release, e))
       end)
    & (mark = 0 | isundefined(marked))
    & (mark != 1 | bus != 0)
    & (mark != 2 | refill != 0)
  ==>
  var next_head : array [cluster_t] of head_t;
      next_older : array [cluster_t] of array [cluster_t] of boolean;
      next_entry : array [entry_t] of entry_record_t;
      kind : kind_t;
      conflict : boolean;
      found : boolean;
      free_entry : entry_t;
      candidate : array [cluster_t] of boolean;
      chosen : boolean;
      choice : cluster_t;
      c : cluster_t;
      p : cluster_t;
      checking : boolean;
      spare : 0..ENTRIES;
  begin
    next_head := head;
    next_older := older;
    next_entry := entry;
    checking := pick_valid;
    if checking then
      p := pick_cluster;
    end;

    -- CHECK AND ALLOCATE
    if checking then
      assert head[p].valid "pick register names an empty head";
      kind := head[p].kind;
      conflict := false;
      clear_mask(next_head[p]);
      for e : entry_t do
        if entry[e].state = HOLDING then
          if conflicts(kind, entry[e].kind) then
            next_head[p].wait_entry[e] := true;
            conflict := true;
          end;
        end;
      end;
      for x : cluster_t do
        if x != p & head[x].valid then
          if head[x].held & (!head[p].held | older[x][p]) & conflicts(kind, head[x].kind) then
            next_head[p].wait_head[x] := true;
            conflict := true;
          end;
        end;
      end;

      found := false;
      for e : entry_t do
        if !found & entry[e].state = FREE then
          found := true;
          free_entry := e;
        end;
      end;

      if conflict then
        next_head[p].held := true;
        if !head[p].held then
          hold_order.item[hold_order.count] := p;
          hold_order.count := hold_order.count + 1;
          for x : cluster_t do
            if x != p & head[x].valid then
              if head[x].held then
                next_older[x][p] := true;
              end;
            end;
          end;
        end;
      else
        assert found "check without a free entry";
        for x : cluster_t do
          if x != p & head[x].valid then
            if head[x].held & conflicts(kind, head[x].kind) & (!head[p].held | held_before(x, p)) then
              error "a command passed an older held command to its line";
            end;
          end;
        end;
        drop_from_order(p);
        next_entry[free_entry].state := HOLDING;
        next_entry[free_entry].kind := kind;
        next_entry[free_entry].age := 0;
        clear_head(next_head[p]);
        for x : cluster_t do
          next_older[x][p] := false;
          next_older[p][x] := false;
          if next_head[x].valid then
            next_head[x].wait_head[p] := false;
          end;
        end;
        if !isundefined(marked) then
          if marked = p then
            undefine marked;
            undefine waited;
          end;
        end;
      end;
    end;

    -- PICK
    -- Round-robin after the last pick, over heads that are valid and not held or held with an empty mask,
    -- and over a bus command that lands in an empty head. The cluster in the pick register is left out.
    -- Nothing is picked unless an entry stays free after the check in progress.
    spare := 0;
    for e : entry_t do
      if entry[e].state = FREE then
        spare := spare + 1;
      end;
    end;
    if checking & spare > 0 then
      spare := spare - 1;
    end;
    for x : cluster_t do
      candidate[x] := false;
      if !(checking & x = p) & spare > 0 then
        if head[x].valid then
          if !head[x].held | mask_empty(x) then
            candidate[x] := true;
          end;
        elsif bus != 0 & choice_cluster(bus) = x then
          candidate[x] := true;
        end;
      end;
    end;
    chosen := false;
    for step : 1..CLUSTERS do
      c := (last_pick + step) % CLUSTERS;
      if !chosen & candidate[c] then
        chosen := true;
        choice := c;
      end;
    end;
    pick_valid := chosen;
    if chosen then
      pick_cluster := choice;
      last_pick := choice;
    else
      undefine pick_cluster;
    end;

    -- NEW HEADS
    if bus != 0 then
      c := choice_cluster(bus);
      next_head[c].valid := true;
      next_head[c].kind := choice_kind(bus);
      next_head[c].held := false;
      clear_mask(next_head[c]);
    end;
    if refill != 0 then
      c := choice_cluster(refill);
      next_head[c].valid := true;
      next_head[c].kind := choice_kind(refill);
      next_head[c].held := false;
      clear_mask(next_head[c]);
    end;

    -- LINE RELEASE AND ENTRY AGES
    for e : entry_t do
      if entry[e].state != FREE then
        if released(release, e) then
          -- The clear also applies to the mask written by this cycle's check, so a release is never lost.
          if entry[e].state = HOLDING then
            for x : cluster_t do
              if head[x].valid & next_head[x].valid then
                next_head[x].wait_entry[e] := false;
              end;
            end;
          end;
          if entry[e].state = HOLDING & entry[e].kind = WRITE then
            next_entry[e].state := COMPLETING;
            next_entry[e].age := 0;
          else
            undefine next_entry[e];
            next_entry[e].state := FREE;
          end;
        else
          next_entry[e].age := entry[e].age + 1;
        end;
      end;
    end;

    -- WAIT OF THE MARKED COMMAND
    if !isundefined(marked) then
      if waited = WAIT_LIMIT then
        error "a command waited longer than the limit";
      end;
      waited := waited + 1;
    end;
    if mark = 1 then
      marked := choice_cluster(bus);
      waited := 0;
    elsif mark = 2 then
      marked := choice_cluster(refill);
      waited := 0;
    end;

    head := next_head;
    older := next_older;
    entry := next_entry;
  end;
end;

-- PROPERTIES
invariant "no two conflicting entries hold one line"
  forall a : entry_t do forall b : entry_t do
    (a != b & entry[a].state = HOLDING & entry[b].state = HOLDING) -> !conflicts(entry[a].kind, entry[b].kind)
  end end;

invariant "held heads are ordered by first hold"
  forall x : cluster_t do forall y : cluster_t do
    (x != y & head[x].valid & head[y].valid) ->
      ((head[x].held & head[y].held) -> (older[x][y] != older[y][x]))
  end end;

cover "read and write held behind one write, read first"
  exists r : cluster_t do exists w : cluster_t do
    head[r].valid & head[w].valid & head[r].kind = READ & head[w].kind = WRITE
    & head[r].held & head[w].held & head[w].wait_head[r]
  end end;

cover "two writes held behind one write"
  exists a : cluster_t do exists b : cluster_t do
    a != b & head[a].valid & head[b].valid & head[a].kind = WRITE & head[b].kind = WRITE
    & head[a].held & head[b].held & head[b].wait_head[a]
    & exists e : entry_t do entry[e].state = HOLDING & entry[e].kind = WRITE & head[a].wait_entry[e] end
  end end;

cover "held write with a younger read held behind it"
  exists r : cluster_t do exists w : cluster_t do
    head[r].valid & head[w].valid & head[r].kind = READ & head[w].kind = WRITE & head[r].wait_head[w]
  end end;

cover "marked write waits behind reads"
  !isundefined(marked) & head[marked].valid & head[marked].kind = WRITE & head[marked].held & waited > LIFE;
