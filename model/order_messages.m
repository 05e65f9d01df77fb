-- entries 0 .. NREAD-1 are reads, the rest writes; an entry id is also its memory tag
const
  NREAD: 1;
  NWRITE: 2;
  NENT: NREAD + NWRITE;
  NLINE: 2;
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
  Check: enum { CheckGood, CheckDisabled, CheckOwner, CheckOpcode };
  MemoryState: enum { Unsent, Sent, FirstBeat, Returned, NotSent };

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
    -- reference model only: request order and the versions a read must see
    age: Age;
    expect: Version;
    version: Version;
    previous: Version;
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

-- version fields are kept only while they can still matter, and cleared to 0 otherwise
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

-- renumber the versions of each line in order of first use, so equal histories meet in one state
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

procedure clear_line_links(p: Entry);
begin
  for e: Entry do
    if entries[e].valid & entries[e].line_link = p then entries[e].line_link := NENT; end;
  end;
end;

-- a dropped write leaves the reference order of its line
procedure drop_write(w: Entry);
var l: Line; v: Version; p: Version;
begin
  l := entries[w].line;
  v := entries[w].version;
  p := entries[w].previous;
  for e: Entry do
    if entries[e].valid & entries[e].line = l & entries[e].age > entries[w].age then
      if holds_expect(e) & entries[e].expect = v then entries[e].expect := p; end;
      if holds_previous(e) & entries[e].previous = v then entries[e].previous := p; end;
    end;
  end;
  if newest[l] = v then newest[l] := p; end;
  entries[w].memory := NotSent;
  clear_line_links(w);
end;

procedure free_entry(e: Entry);
var a: Age;
begin
  assert !tags[e].busy "entry freed while its tag is at memory";
  assert !is_write(e) | entries[e].beats = 2 "write freed before its data beats";
  for i: 0..HOSTQ-1 do
    if i < data_count then
      assert data_queue[i] != e "freed entry still waits for data";
    end;
  end;
  a := entries[e].age;
  for f: Entry do
    if entries[f].valid & entries[f].order_link = e then entries[f].order_link := NENT; end;
    if entries[f].valid & entries[f].age > a then entries[f].age := entries[f].age - 1; end;
  end;
  undefine entries[e];
  entries[e].valid := false;
end;

startstate
begin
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

-- host request, owner check and allocation
ruleset s: Source; w: boolean; l: Line; c: Check do
rule "request"
  exists e: Entry do !entries[e].valid & is_write(e) = w end
==>
var e: Entry; youngest: Link; best: Link; n: 0..NENT; v: Version;
begin
  v := fresh_version(l);
  e := 0;
  for f: Entry do
    if !entries[f].valid & is_write(f) = w & (entries[e].valid | is_write(e) != w) then e := f; end;
  end;
  n := live_count();

  -- order and line predecessors
  youngest := NENT;
  best := NENT;
  for f: Entry do
    if entries[f].valid & entries[f].source = s then
      if youngest = NENT then youngest := f;
      elsif entries[f].age > entries[youngest].age then youngest := f; end;
    end;
    if c = CheckGood & line_live(f) then
      if line_key(entries[f].line) = line_key(l) then
        if best = NENT then best := f;
        elsif entries[f].age > entries[best].age then best := f; end;
      end;
    end;
  end;

  entries[e].valid := true;
  entries[e].source := s;
  entries[e].line := l;
  entries[e].refused := c != CheckGood;
  entries[e].stale := false;
  entries[e].keyed := false;
  entries[e].beats := 0;
  entries[e].ready := false;
  entries[e].order_link := youngest;
  entries[e].line_link := best;
  entries[e].age := n;
  entries[e].expect := 0;
  entries[e].version := 0;
  entries[e].previous := 0;
  if c = CheckGood then
    entries[e].memory := Unsent;
  else
    entries[e].memory := NotSent;
  end;

  if w then
    entries[e].version := v;
    if c = CheckGood then
      entries[e].previous := newest[l];
      newest[l] := entries[e].version;
    end;
    assert host_count < HOSTQ & data_count < HOSTQ "write data queues overflow";
    host_queue[host_count].line := l;
    host_queue[host_count].value := entries[e].version;
    host_queue[host_count].beats := 0;
    host_count := host_count + 1;
    data_queue[data_count] := e;
    data_count := data_count + 1;
  else
    if c = CheckGood then
      entries[e].expect := newest[l];
    else
      entries[e].ready := true;
    end;
  end;
  normalize();
end;
end;

-- host write data, one beat at a time in write request order
rule "host data beat"
  host_count > 0
==>
var e: Entry;
begin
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
  normalize();
end;

-- key reads, cipher and tag check
ruleset e: Entry do
rule "key reads done"
  entries[e].valid & !entries[e].keyed & !entries[e].refused
  & is_write(e) & entries[e].beats >= 1 & !entries[e].stale & entries[e].memory = Unsent
==>
  entries[e].keyed := true;
end;

rule "write drained without memory"
  entries[e].valid & is_write(e) & !entries[e].ready & entries[e].beats = 2 & entries[e].memory = NotSent
==>
begin
  entries[e].ready := true;
  normalize();
end;

-- a stale write keeps its place in the line chain and leaves it only when its own line link is clear
rule "stale write dropped"
  entries[e].valid & is_write(e) & entries[e].stale & entries[e].memory = Unsent & entries[e].line_link = NENT
==>
begin
  drop_write(e);
  normalize();
end;

rule "send to memory"
  entries[e].valid & entries[e].memory = Unsent & entries[e].line_link = NENT
  & (!is_write(e) | (entries[e].beats = 2 & entries[e].keyed & !entries[e].stale))
==>
begin
  assert !tags[e].busy "tag sent while already outstanding";
  for f: Entry do
    assert !(line_live(f) & entries[f].line = entries[e].line & entries[f].age < entries[e].age)
      "request sent while an older access to its line is outstanding";
  end;
  tags[e].busy := true;
  tags[e].line := entries[e].line;
  if is_write(e) then tags[e].data := entries[e].version; else tags[e].data := 0; end;
  entries[e].memory := Sent;
  normalize();
end;
end;

-- key reads and tag check of a read end together; good and bad MAC outcomes make the entry ready alike
ruleset e: Entry do
rule "read keyed and checked"
  entries[e].valid & !is_write(e) & entries[e].memory = Returned & !entries[e].ready
==>
begin
  entries[e].keyed := true;
  entries[e].ready := true;
end;
end;

-- memory returns, in any order; the two beats of a line are consecutive
ruleset t: Entry do
rule "memory first read beat"
  tags[t].busy & !is_write(t) & port_read = NENT
==>
begin
  if !(entries[t].valid & entries[t].memory = Sent) then error "read data for a tag that expects none"; end;
  assert memory[tags[t].line] = entries[t].expect "read returns data other than the newest older write";
  entries[t].memory := FirstBeat;
  port_read := t;
  normalize();
end;

rule "memory write acknowledge"
  tags[t].busy & is_write(t) & port_read = NENT
==>
begin
  memory[tags[t].line] := tags[t].data;
  if !(entries[t].valid & entries[t].memory = Sent) then error "write acknowledge for a tag that expects none"; end;
  entries[t].memory := Returned;
  entries[t].ready := true;
  clear_line_links(t);
  undefine tags[t];
  tags[t].busy := false;
  normalize();
end;
end;

ruleset t: Entry do
rule "memory second read beat"
  port_read = t
==>
begin
  if !(entries[t].valid & entries[t].memory = FirstBeat) then error "second read beat for a tag that expects none"; end;
  entries[t].memory := Returned;
  clear_line_links(t);
  undefine tags[t];
  tags[t].busy := false;
  port_read := NENT;
  normalize();
end;
end;

-- key-table write to the slot of both lines
rule "slot rewrite"
  exists e: Entry do entries[e].valid & is_write(e) & !entries[e].keyed & !entries[e].refused & !entries[e].stale end
==>
begin
  for e: Entry do
    if entries[e].valid & is_write(e) & !entries[e].keyed & !entries[e].refused then
      entries[e].stale := true;
    end;
  end;
end;

-- completions at host_cpl; a write completes in one beat, a read in two
ruleset e: Entry do
rule "completion first beat"
  completing = NENT & entries[e].valid & entries[e].ready & entries[e].order_link = NENT
==>
begin
  for f: Entry do
    assert !(entries[f].valid & entries[f].source = entries[e].source & entries[f].age < entries[e].age)
      "completion leaves ahead of an older request of its source";
  end;
  if is_write(e) then
    free_entry(e);
    normalize();
  else
    completing := e;
  end;
end;
end;

rule "completion last beat"
  completing != NENT
==>
begin
  if !entries[completing].valid then error "completion beat for a free entry"; end;
  free_entry(completing);
  completing := NENT;
  normalize();
end;

-- ownership of entries, tags and links
invariant "tag outstanding only for its own live access"
  forall t: Entry do
    tags[t].busy -> (entries[t].valid & (entries[t].memory = Sent | entries[t].memory = FirstBeat))
  end;

invariant "completion only of a ready live entry"
  completing != NENT -> (entries[completing].valid & entries[completing].ready);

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
  forall e: Entry do !entries[e].valid end;
