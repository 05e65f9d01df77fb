-- one rule firing is one core_clk cycle; registers change only at its end
const
  NREAD: 1;
  NWRITE: 2;
  NENT: NREAD + NWRITE;
  NLINE: 1;
  NVERSION: 5;
  HOSTQ: 4;
  OTHER_KEY: 1;

type
  Entry: 0..NENT-1;
  Link: 0..NENT;
  Source: scalarset(2);
  Line: 0..NLINE-1;
  Version: 0..NVERSION-1;
  Renamed: 0..NVERSION;
  Age: 0..NENT-1;
  Beats: 0..2;
  MemoryState: enum { Unsent, Sent, FirstBeat, Returned, NotSent };

  Event: enum { Idle, CompletionStart, CompletionNext, DataBeat,
                Send, MemoryReturn, WriteKeyed, WriteDrained, ReadChecked, StaleDrop, SlotRewrite };

  Tracker: record
    valid: boolean;
    source: Source;
    line: Line;
    refused: boolean;
    stale: boolean;
    keyed: boolean;
    memory: MemoryState;
    beats: Beats;
    ready: boolean;
    order_link: Link;
    line_link: Link;
    order_tail: boolean;
    line_tail: boolean;
    -- reference model only: request order and the versions a read must see
    age: Age;
    rewritten: boolean;
    expect: Version;
    version: Version;
    previous: Version;
  end;

  Checked: record
    valid: boolean;
    source: Source;
    write: boolean;
    line: Line;
    refused: boolean;
    rewritten: boolean;
  end;

  -- memory side, kept apart from the tracker so that a reused tag shows
  Outstanding: record
    busy: boolean;
    line: Line;
    data: Version;
  end;

  HostWrite: record
    line: Line;
    value: Version;
    beats: Beats;
  end;

var
  stage: Checked;
  entries: array[Entry] of Tracker;
  tags: array[Entry] of Outstanding;
  memory: array[Line] of Version;
  newest: array[Line] of Version;
  port_read: Link;
  host_queue: array[0..HOSTQ-1] of HostWrite;
  host_count: 0..HOSTQ;
  data_queue: array[0..HOSTQ-1] of Entry;
  data_count: 0..HOSTQ;
  completing: Link;

function is_write(e: Entry): boolean;
begin
  return e >= NREAD;
end;

function line_key(l: Line): 0..1;
begin
  if l = 0 then return 0; else return OTHER_KEY; end;
end;

function line_live(e: Entry): boolean;
begin
  return entries[e].valid & (entries[e].memory = Unsent | entries[e].memory = Sent | entries[e].memory = FirstBeat);
end;

function live_count(): 0..NENT;
var n: 0..NENT;
begin
  n := 0;
  for e: Entry do
    if entries[e].valid then n := n + 1; end;
  end;
  return n;
end;

function holds_expect(e: Entry): boolean;
begin
  return entries[e].valid & !is_write(e) & !entries[e].refused & (entries[e].memory = Unsent | entries[e].memory = Sent);
end;

function holds_version(e: Entry): boolean;
begin
  return entries[e].valid & is_write(e) & (entries[e].beats < 2 | entries[e].memory = Unsent);
end;

function holds_previous(e: Entry): boolean;
begin
  return entries[e].valid & is_write(e) & !entries[e].refused & entries[e].memory = Unsent;
end;

procedure tidy(e: Entry);
begin
  if entries[e].valid then
    if !holds_expect(e) then entries[e].expect := 0; end;
    if !holds_version(e) then entries[e].version := 0; end;
    if !holds_previous(e) then entries[e].previous := 0; end;
  end;
end;

procedure normalize();
var map: array[Version] of Renamed; next: Renamed;
begin
  for e: Entry do tidy(e); end;
  for l: Line do
    for v: Version do map[v] := NVERSION; end;
    next := 0;

    map[memory[l]] := next; next := next + 1;
    if map[newest[l]] = NVERSION then map[newest[l]] := next; next := next + 1; end;
    for e: Entry do
      if entries[e].valid & entries[e].line = l then
        if holds_expect(e) & map[entries[e].expect] = NVERSION then map[entries[e].expect] := next; next := next + 1; end;
        if holds_previous(e) & map[entries[e].previous] = NVERSION then map[entries[e].previous] := next; next := next + 1; end;
        if holds_version(e) & map[entries[e].version] = NVERSION then map[entries[e].version] := next; next := next + 1; end;
      end;
      if tags[e].busy & tags[e].line = l & map[tags[e].data] = NVERSION then map[tags[e].data] := next; next := next + 1; end;
    end;
    for i: 0..HOSTQ-1 do
      if i < host_count then
        if host_queue[i].line = l & map[host_queue[i].value] = NVERSION then map[host_queue[i].value] := next; next := next + 1; end;
      end;
    end;

    memory[l] := map[memory[l]];
    newest[l] := map[newest[l]];
    for e: Entry do
      if entries[e].valid & entries[e].line = l then
        if holds_expect(e) then entries[e].expect := map[entries[e].expect]; end;
        if holds_previous(e) then entries[e].previous := map[entries[e].previous]; end;
        if holds_version(e) then entries[e].version := map[entries[e].version]; end;
      end;
      if tags[e].busy & tags[e].line = l then tags[e].data := map[tags[e].data]; end;
    end;
    for i: 0..HOSTQ-1 do
      if i < host_count then
        if host_queue[i].line = l then host_queue[i].value := map[host_queue[i].value]; end;
      end;
    end;
  end;
end;

function fresh_version(l: Line): Version;
var used: array[Version] of boolean;
begin
  for v: Version do used[v] := false; end;
  used[memory[l]] := true;
  used[newest[l]] := true;
  for e: Entry do
    if entries[e].valid & entries[e].line = l then
      if holds_expect(e) then used[entries[e].expect] := true; end;
      if holds_version(e) then used[entries[e].version] := true; end;
      if holds_previous(e) then used[entries[e].previous] := true; end;
    end;
    if tags[e].busy & tags[e].line = l then used[tags[e].data] := true; end;
  end;
  for i: 0..HOSTQ-1 do
    if i < host_count then
      if host_queue[i].line = l then used[host_queue[i].value] := true; end;
    end;
  end;
  for v: Version do
    if !used[v] then return v; end;
  end;
  error "version space exhausted";
  return 0;
end;

-- event guards, all on the registered state
function may_complete(e: Entry): boolean;
begin
  return completing = NENT & entries[e].valid & entries[e].ready & entries[e].order_link = NENT;
end;

function enabled(k: Event; e: Entry): boolean;
begin
  switch k
    case Idle:
      return e = 0;
    case CompletionStart:
      return completing = NENT & entries[e].valid & entries[e].ready & entries[e].order_link = NENT;
    case CompletionNext:
      return e = 0 & completing != NENT;
    case DataBeat:
      return e = 0 & host_count > 0;
    case Send:
      return entries[e].valid & entries[e].memory = Unsent & entries[e].line_link = NENT
        & (!is_write(e) | (entries[e].beats = 2 & entries[e].keyed & !entries[e].stale));
    case MemoryReturn:
      return tags[e].busy & (port_read = NENT | port_read = e);
    case WriteKeyed:
      return entries[e].valid & is_write(e) & !entries[e].keyed & !entries[e].refused & !entries[e].stale
        & entries[e].beats >= 1 & entries[e].memory = Unsent;
    case WriteDrained:
      return entries[e].valid & is_write(e) & !entries[e].ready & entries[e].beats = 2 & entries[e].memory = NotSent;
    case ReadChecked:
      return entries[e].valid & !is_write(e) & entries[e].memory = Returned & !entries[e].ready;
    case StaleDrop:
      return entries[e].valid & is_write(e) & entries[e].stale & entries[e].memory = Unsent & entries[e].line_link = NENT;
    case SlotRewrite:
      -- the key-table write waits while a request is between its KT7 read and its allocation
      return e = 0 & !stage.valid;
  end;
  return false;
end;

startstate
begin
  undefine stage;
  stage.valid := false;
  for e: Entry do
    undefine entries[e];
    entries[e].valid := false;
    undefine tags[e];
    tags[e].busy := false;
  end;
  for l: Line do
    memory[l] := 0;
    newest[l] := 0;
  end;
  port_read := NENT;
  undefine host_queue;
  host_count := 0;
  undefine data_queue;
  data_count := 0;
  completing := NENT;
end;

procedure cycle(k: Event; me: Entry);
var
  freed: Link;
  line_done: Link;
  allocated: Link;
  order_hit: Link;
  line_hit: Link;
  take: boolean;
  n: 0..NENT;
  v: Version;
  e: Entry;
  a: Age;
  wl: Line;
  wv: Version;
  wp: Version;
begin
  freed := NENT;
  line_done := NENT;
  allocated := NENT;

  -- same-cycle free and line completion, seen by the allocation below
  if k = CompletionStart & is_write(me) then freed := me; end;
  if k = CompletionNext then freed := completing; end;
  if k = MemoryReturn & (is_write(me) | port_read = me) then line_done := me; end;
  if k = StaleDrop then line_done := me; end;

  -- allocation from the check stage; an entry freed in this cycle is free only from the next
  if stage.valid then
    take := false;
    for f: Entry do
      if !take & !entries[f].valid & is_write(f) = stage.write then
        take := true;
        allocated := f;
      end;
    end;
  end;

  if allocated != NENT then
    order_hit := NENT;
    line_hit := NENT;
    for f: Entry do
      if entries[f].valid & entries[f].order_tail & entries[f].source = stage.source & f != freed then
        order_hit := f;
      end;
      if !stage.refused & line_live(f) & entries[f].line_tail & line_key(entries[f].line) = line_key(stage.line) & f != line_done then
        line_hit := f;
      end;
    end;
    if stage.write then v := fresh_version(stage.line); end;
    n := live_count();
    e := allocated;

    for f: Entry do
      if entries[f].valid & entries[f].source = stage.source then entries[f].order_tail := false; end;
      if line_live(f) & line_key(entries[f].line) = line_key(stage.line) & !stage.refused then entries[f].line_tail := false; end;
    end;

    entries[e].valid := true;
    entries[e].source := stage.source;
    entries[e].line := stage.line;
    entries[e].refused := stage.refused;
    entries[e].stale := false;
    entries[e].keyed := false;
    entries[e].beats := 0;
    entries[e].ready := !stage.write & stage.refused;
    entries[e].order_link := order_hit;
    entries[e].line_link := line_hit;
    entries[e].order_tail := true;
    entries[e].line_tail := !stage.refused;
    entries[e].age := n;
    entries[e].rewritten := stage.rewritten;
    entries[e].expect := 0;
    entries[e].version := 0;
    entries[e].previous := 0;
    if stage.refused then
      entries[e].memory := NotSent;
    else
      entries[e].memory := Unsent;
    end;

    if stage.write then
      entries[e].version := v;
      if !stage.refused then
        entries[e].previous := newest[stage.line];
        newest[stage.line] := v;
      end;
      assert host_count < HOSTQ & data_count < HOSTQ "write data queues overflow";
      host_queue[host_count].line := stage.line;
      host_queue[host_count].value := v;
      host_queue[host_count].beats := 0;
      host_count := host_count + 1;
      data_queue[data_count] := e;
      data_count := data_count + 1;
    elsif !stage.refused then
      entries[e].expect := newest[stage.line];
    end;
    undefine stage;
    stage.valid := false;
  end;

  -- memory port, key port and tag unit
  switch k
    case Send:
      assert !tags[me].busy "tag sent while already outstanding";
      for f: Entry do
        assert !(line_live(f) & f != me & entries[f].line = entries[me].line & entries[f].age < entries[me].age)
          "request sent while an older access to its line is outstanding";
      end;
      assert !(is_write(me) & entries[me].rewritten) "write sent under the keys of a rewritten slot";
      tags[me].busy := true;
      tags[me].line := entries[me].line;
      if is_write(me) then tags[me].data := entries[me].version; else tags[me].data := 0; end;
      entries[me].memory := Sent;

    case MemoryReturn:
      if is_write(me) then
        memory[tags[me].line] := tags[me].data;
        if !(entries[me].valid & entries[me].memory = Sent) then error "write acknowledge for a tag that expects none"; end;
        entries[me].memory := Returned;
        entries[me].ready := true;
        undefine tags[me];
        tags[me].busy := false;
      elsif port_read = NENT then
        if !(entries[me].valid & entries[me].memory = Sent) then error "read data for a tag that expects none"; end;
        assert memory[tags[me].line] = entries[me].expect "read returns data other than the newest older write";
        entries[me].memory := FirstBeat;
        port_read := me;
      else
        if !(entries[me].valid & entries[me].memory = FirstBeat) then error "second read beat for a tag that expects none"; end;
        entries[me].memory := Returned;
        undefine tags[me];
        tags[me].busy := false;
        port_read := NENT;
      end;

    case WriteKeyed:
      entries[me].keyed := true;

    case WriteDrained:
      entries[me].ready := true;

    case ReadChecked:
      entries[me].keyed := true;
      entries[me].ready := true;

    case StaleDrop:
      -- the dropped write leaves the reference order of its line
      wl := entries[me].line;
      wv := entries[me].version;
      wp := entries[me].previous;
      for f: Entry do
        if entries[f].valid & entries[f].line = wl & entries[f].age > entries[me].age then
          if holds_expect(f) & entries[f].expect = wv then entries[f].expect := wp; end;
          if holds_previous(f) & entries[f].previous = wv then entries[f].previous := wp; end;
        end;
      end;
      if newest[wl] = wv then newest[wl] := wp; end;
      entries[me].memory := NotSent;

    case SlotRewrite:
      -- rewritten records every access in flight; stale is what the tracker can mark from its registers
      if stage.valid then stage.rewritten := true; end;
      for f: Entry do
        if f = allocated then
          entries[f].rewritten := true;
        elsif entries[f].valid & is_write(f) & !entries[f].keyed & !entries[f].refused then
          entries[f].stale := true;
          entries[f].rewritten := true;
        end;
      end;

    else
  end;

  -- link clears act on registered links; the entry allocated in this cycle relies on the capture above
  if line_done != NENT then
    for f: Entry do
      if entries[f].valid & f != allocated & entries[f].line_link = line_done then entries[f].line_link := NENT; end;
    end;
    entries[line_done].line_tail := false;
  end;

  -- completion and write data channels
  switch k
    case CompletionStart:
      for f: Entry do
        assert !(entries[f].valid & entries[f].source = entries[me].source & entries[f].age < entries[me].age)
          "completion leaves ahead of an older request of its source";
      end;
      if !is_write(me) then completing := me; end;

    case CompletionNext:
      if !entries[completing].valid then error "completion beat for a free entry"; end;
      completing := NENT;

    case DataBeat:
      if data_count = 0 then error "write data beat with no write waiting"; end;
      e := data_queue[0];
      if !(entries[e].valid & is_write(e) & entries[e].beats < 2) then error "write data beat for an entry that takes none"; end;
      assert host_queue[0].value = entries[e].version "write takes the data of another write";
      entries[e].beats := entries[e].beats + 1;
      host_queue[0].beats := host_queue[0].beats + 1;
      if host_queue[0].beats = 2 then
        for i: 0..HOSTQ-2 do
          if i + 1 < host_count then host_queue[i] := host_queue[i + 1]; end;
        end;
        host_count := host_count - 1;
        undefine host_queue[host_count];
      end;
      if entries[e].beats = 2 then
        for i: 0..HOSTQ-2 do
          if i + 1 < data_count then data_queue[i] := data_queue[i + 1]; end;
        end;
        data_count := data_count - 1;
        undefine data_queue[data_count];
      end;

    else
  end;

  -- free on the last completion beat; links naming the entry clear with it
  if freed != NENT then
    assert !tags[freed].busy "entry freed while its tag is at memory";
    assert !is_write(freed) | entries[freed].beats = 2 "write freed before its data beats";
    for i: 0..HOSTQ-1 do
      if i < data_count then
        assert data_queue[i] != freed "freed entry still waits for data";
      end;
    end;
    a := entries[freed].age;
    for f: Entry do
      if entries[f].valid & f != allocated & entries[f].order_link = freed then entries[f].order_link := NENT; end;
      if entries[f].valid & entries[f].age > a then entries[f].age := entries[f].age - 1; end;
    end;
    undefine entries[freed];
    entries[freed].valid := false;
  end;

  normalize();
end;

-- at most one event besides the request in a cycle, which keeps the run under five minutes
ruleset k: Event; e: Entry do
rule "cycle"
  enabled(k, e)
==>
  cycle(k, e);
end;
end;

-- host request with its KT7 read; it is allocated in the next cycle that finds an entry free
ruleset s: Source; w: boolean; l: Line; good: boolean do
rule "request"
  !stage.valid
==>
begin
  stage.valid := true;
  stage.source := s;
  stage.write := w;
  stage.line := l;
  stage.refused := !good;
  stage.rewritten := false;
end;
end;

invariant "tag outstanding only for its own live access"
  forall t: Entry do
    tags[t].busy -> (entries[t].valid & (entries[t].memory = Sent | entries[t].memory = FirstBeat))
  end;

invariant "completion only of a live entry"
  completing != NENT -> entries[completing].valid;

invariant "order link names an older live entry of the source"
  forall e: Entry do
    (entries[e].valid & entries[e].order_link != NENT) ->
      (entries[entries[e].order_link].valid
       & entries[entries[e].order_link].source = entries[e].source
       & entries[entries[e].order_link].age < entries[e].age)
  end;

invariant "line link names an older line-live entry of the key"
  forall e: Entry do
    (entries[e].valid & entries[e].line_link != NENT) ->
      (line_live(entries[e].line_link)
       & line_key(entries[entries[e].line_link].line) = line_key(entries[e].line)
       & entries[entries[e].line_link].age < entries[e].age)
  end;

invariant "write data queues agree"
  host_count = data_count;

liveness "every accepted request can complete"
  !stage.valid & forall e: Entry do !entries[e].valid end;
