const
  FIX_RELEASE_EPOCH : true;
  FIX_MERGE_STREAM : true;
  FIX_RELEASE_DRAINED : true;

  OPS : 4;
  STREAMS : 2;
  LINES : 2;
  EPOCHS : 4;
  MAX_RELEASES : 3;
  COMMANDS : 8;

type
  stream_t : scalarset(STREAMS);
  line_t : scalarset(LINES);
  epoch_t : 0..EPOCHS-1;
  op_t : 1..OPS;
  opref_t : 0..OPS;
  count_t : 0..OPS;
  mask_t : 1..3;
  byte_t : 0..1;
  kind_t : enum { WRITE, RELEASE, ATOMIC, FENCE };
  data_t : array [byte_t] of opref_t;

  -- one accepted header, with the checker's own fields
  header_t : record
    kind : kind_t;
    stream : stream_t;
    line : line_t;
    mask : mask_t;
    acquire : boolean;
    unequal : boolean;
    epoch : epoch_t;
    wait : epoch_t;
    old : opref_t;
    batch : opref_t;
    performed : boolean;
    recorded : boolean;
    drained : boolean;
  end;

  -- each line has its own slice, so a slice holds one table entry
  state_t : enum { FREE, OPEN, RELEASE_WAIT, ATOMIC_READ, ATOMIC_RETURN };
  entry_t : record
    state : state_t;
    stream : stream_t;
    epoch : epoch_t;
    merges : count_t;
    data : data_t;
    owner : opref_t;
    value : opref_t;
  end;

  queue_t : record
    item : array [0..OPS-1] of op_t;
    size : 0..OPS;
  end;

  command_kind_t : enum { C_WRITE, C_READ, C_WB, C_DONE };
  command_t : record
    kind : command_kind_t;
    data : data_t;
    count : count_t;
    stream : stream_t;
    epoch : epoch_t;
    release : boolean;
    owner : op_t;
  end;

  command_queue_t : record
    item : array [0..COMMANDS-1] of command_t;
    size : 0..COMMANDS;
  end;

var
  op : array [op_t] of header_t;
  accepted : opref_t;
  fence : opref_t;
  current : array [stream_t] of epoch_t;
  oldest : array [stream_t] of epoch_t;
  outstanding : array [stream_t] of array [epoch_t] of count_t;
  releases : array [stream_t] of 0..MAX_RELEASES;
  headers : array [line_t] of queue_t;
  entry : array [line_t] of entry_t;
  commands : array [line_t] of command_queue_t;
  memory : array [line_t] of data_t;
  expected : array [line_t] of data_t;

function next_epoch(e : epoch_t) : epoch_t;
begin
  if e = EPOCHS - 1 then
    return 0;
  else
    return e + 1;
  endif;
end;

function write_data(i : op_t; mask : mask_t) : data_t;
var d : data_t;
begin
  d[0] := 0;
  d[1] := 0;
  if mask != 2 then
    d[0] := i;
  endif;
  if mask != 1 then
    d[1] := i;
  endif;
  return d;
end;

function held_by_acquire(s : stream_t) : boolean;
begin
  for o : op_t do
    if o <= accepted then
      if op[o].kind = ATOMIC then
        if op[o].stream = s & op[o].acquire & !op[o].recorded then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function looked_up_early(i : op_t) : boolean;
begin
  for o : op_t do
    if o < i then
      if op[o].kind = ATOMIC then
        if op[o].stream = op[i].stream & op[o].acquire & !op[o].performed then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function mergeable(l : line_t; i : op_t) : boolean;
begin
  if entry[l].state != OPEN | op[i].kind != WRITE then
    return false;
  endif;
  if FIX_MERGE_STREAM then
    return entry[l].stream = op[i].stream & entry[l].epoch = op[i].epoch;
  endif;
  return true;
end;

function lookup_ready(l : line_t; hold : boolean) : boolean;
var i : op_t;
begin
  if headers[l].size = 0 then
    return false;
  endif;
  i := headers[l].item[0];
  if mergeable(l, i) then
    return !hold;
  endif;
  return entry[l].state = FREE & (!hold | op[i].kind = WRITE);
end;

procedure reset();
begin
  undefine op;
  accepted := 0;
  fence := 0;
  undefine headers;
  undefine entry;
  undefine commands;
  for s : stream_t do
    current[s] := 0;
    oldest[s] := 0;
    releases[s] := 0;
    for e : epoch_t do
      outstanding[s][e] := 0;
    endfor;
  endfor;
  for l : line_t do
    headers[l].size := 0;
    entry[l].state := FREE;
    commands[l].size := 0;
    for b : byte_t do
      memory[l][b] := 0;
      expected[l][b] := 0;
    endfor;
  endfor;
end;

-- ord_drained moves on as soon as the oldest live epoch empties
procedure advance(s : stream_t);
begin
  while oldest[s] != current[s] & outstanding[s][oldest[s]] = 0 do
    oldest[s] := next_epoch(oldest[s]);
  endwhile;
end;

procedure report(s : stream_t; e : epoch_t; n : count_t);
begin
  if outstanding[s][e] < n then
    error "epoch counter underflow";
  endif;
  outstanding[s][e] := outstanding[s][e] - n;
  advance(s);
end;

procedure free_entry(l : line_t);
begin
  undefine entry[l];
  entry[l].state := FREE;
end;

procedure push_command(l : line_t; c : command_t);
begin
  assert commands[l].size < COMMANDS "command queue overflow";
  commands[l].item[commands[l].size] := c;
  commands[l].size := commands[l].size + 1;
end;

procedure pop_command(l : line_t);
begin
  for k : 1..COMMANDS-1 do
    if k < commands[l].size then
      commands[l].item[k - 1] := commands[l].item[k];
    endif;
  endfor;
  undefine commands[l].item[commands[l].size - 1];
  commands[l].size := commands[l].size - 1;
end;

procedure pop_header(l : line_t);
begin
  for k : 1..OPS-1 do
    if k < headers[l].size then
      headers[l].item[k - 1] := headers[l].item[k];
    endif;
  endfor;
  undefine headers[l].item[headers[l].size - 1];
  headers[l].size := headers[l].size - 1;
end;

-- a request on mem_req performs its operations; older ones of the line must be gone
procedure check_line_order(l : line_t; batch : op_t; youngest : op_t);
begin
  for o : op_t do
    if o < youngest & op[o].kind != FENCE then
      if op[o].line = l & !op[o].performed & op[o].batch != batch then
        error "requests to one line out of header order";
      endif;
    endif;
  endfor;
end;

procedure check_release(r : op_t);
begin
  for o : op_t do
    if o < r then
      if op[o].stream = op[r].stream & op[o].kind != FENCE & !op[o].performed then
        error "release performed before an older operation of its stream";
      endif;
    endif;
  endfor;
end;

procedure perform(o : op_t);
begin
  if op[o].kind = RELEASE then
    check_release(o);
  endif;
  op[o].performed := true;
end;

startstate "idle"
begin
  reset();
end;

-- ingress

procedure accept(k : kind_t; s : stream_t; l : line_t; m : mask_t; acquire : boolean; unequal : boolean);
var i : op_t;
var d : data_t;
begin
  accepted := accepted + 1;
  i := accepted;
  op[i].kind := k;
  op[i].stream := s;
  op[i].performed := false;
  op[i].recorded := false;
  op[i].batch := 0;
  op[i].old := 0;
  op[i].drained := false;

  if k = FENCE then
    cover "fence waits for older operations" exists t : stream_t do exists e : epoch_t do outstanding[t][e] != 0 endexists endexists;
    fence := i;
  else
    op[i].line := l;
    op[i].mask := m;
    op[i].acquire := acquire;
    op[i].unequal := unequal;

    -- a release whose stream has nothing outstanding is sent at once by its slice
    if k = RELEASE then
      if FIX_RELEASE_DRAINED then
        op[i].drained := forall e : epoch_t do outstanding[s][e] = 0 endforall;
      else
        op[i].drained := true;
      endif;
    endif;

    -- epoch stamp and count
    if k = RELEASE then
      cover "epoch number wraps" current[s] = EPOCHS - 1;
      if FIX_RELEASE_EPOCH then
        current[s] := next_epoch(current[s]);
        op[i].epoch := current[s];
      else
        op[i].epoch := current[s];
        current[s] := next_epoch(current[s]);
      endif;
      op[i].wait := current[s];
      releases[s] := releases[s] + 1;
    else
      op[i].epoch := current[s];
    endif;
    outstanding[s][op[i].epoch] := outstanding[s][op[i].epoch] + 1;
    advance(s);

    -- header order result
    if k = ATOMIC then
      op[i].old := expected[l][0];
      if !unequal then
        expected[l][0] := i;
      endif;
    else
      d := write_data(i, m);
      for b : byte_t do
        if d[b] != 0 then
          expected[l][b] := i;
        endif;
      endfor;
    endif;

    headers[l].item[headers[l].size] := i;
    headers[l].size := headers[l].size + 1;
  endif;
end;

function ingress_open(s : stream_t) : boolean;
begin
  return accepted < OPS & fence = 0 & !held_by_acquire(s);
end;

ruleset s : stream_t; l : line_t do
  rule "accept write with one byte"
    ingress_open(s)
  ==>
  begin
    accept(WRITE, s, l, 1, false, false);
  end;

  rule "accept write"
    ingress_open(s)
  ==>
  begin
    accept(WRITE, s, l, 3, false, false);
  end;

  rule "accept release"
    ingress_open(s) & releases[s] < MAX_RELEASES
  ==>
  begin
    accept(RELEASE, s, l, 3, false, false);
  end;
endruleset;

ruleset s : stream_t; l : line_t; acquire : boolean; unequal : boolean do
  rule "accept atomic"
    ingress_open(s)
  ==>
  begin
    accept(ATOMIC, s, l, 3, acquire, unequal);
  end;
endruleset;

ruleset s : stream_t do
  rule "accept fence"
    ingress_open(s)
  ==>
  var l : line_t;
  begin
    undefine l;
    accept(FENCE, s, l, 3, false, false);
  end;
endruleset;

rule "fence completes"
  fence != 0
  & forall s : stream_t do forall e : epoch_t do outstanding[s][e] = 0 endforall endforall
==>
begin
  for o : op_t do
    if o < fence & !op[o].performed then
      error "fence completed before an older operation";
    endif;
  endfor;
  op[fence].performed := true;
  op[fence].recorded := true;
  fence := 0;
end;

-- slice lookup

ruleset l : line_t; hold : boolean do
  rule "lookup"
    lookup_ready(l, hold)
  ==>
  var i : op_t;
  var c : command_t;
  var d : data_t;
  begin
    i := headers[l].item[0];
    if looked_up_early(i) then
      error "operation looked up before an older acquire was performed";
    endif;
    pop_header(l);
    undefine c;
    switch op[i].kind
    case WRITE:
      d := write_data(i, op[i].mask);
      op[i].batch := i;
      if mergeable(l, i) then
        for b : byte_t do
          if d[b] != 0 then
            entry[l].data[b] := i;
          endif;
        endfor;
        entry[l].merges := entry[l].merges + 1;
        op[i].batch := entry[l].owner;
        cover "write merged into an open line" true;
      elsif hold then
        entry[l].state := OPEN;
        entry[l].stream := op[i].stream;
        entry[l].epoch := op[i].epoch;
        entry[l].merges := 0;
        entry[l].data := d;
        entry[l].owner := i;
      else
        c.kind := C_WRITE;
        c.data := d;
        c.count := 1;
        c.stream := op[i].stream;
        c.epoch := op[i].epoch;
        c.release := false;
        c.owner := i;
        push_command(l, c);
      endif;
    case RELEASE:
      op[i].batch := i;
      if op[i].drained then
        cover "release sent at once" true;
        c.kind := C_WRITE;
        c.data := write_data(i, op[i].mask);
        c.count := 1;
        c.stream := op[i].stream;
        c.epoch := op[i].epoch;
        c.release := true;
        c.owner := i;
        push_command(l, c);
      else
        cover "release waits for an older epoch" oldest[op[i].stream] != op[i].wait;
        entry[l].state := RELEASE_WAIT;
        entry[l].stream := op[i].stream;
        entry[l].epoch := op[i].epoch;
        entry[l].data := write_data(i, op[i].mask);
        entry[l].owner := i;
      endif;
    case ATOMIC:
      entry[l].state := ATOMIC_READ;
      entry[l].stream := op[i].stream;
      entry[l].epoch := op[i].epoch;
      entry[l].owner := i;
      op[i].batch := i;
      c.kind := C_READ;
      c.owner := i;
      push_command(l, c);
    else
      error "fence reached a slice";
    endswitch;
  end;
endruleset;

ruleset l : line_t do
  rule "close open line"
    entry[l].state = OPEN
  ==>
  var c : command_t;
  begin
    undefine c;
    c.kind := C_WRITE;
    c.data := entry[l].data;
    c.count := entry[l].merges + 1;
    c.stream := entry[l].stream;
    c.epoch := entry[l].epoch;
    c.release := false;
    c.owner := entry[l].owner;
    push_command(l, c);
    free_entry(l);
  end;

  rule "send release"
    entry[l].state = RELEASE_WAIT
    & oldest[entry[l].stream] = op[entry[l].owner].wait
  ==>
  var c : command_t;
  begin
    undefine c;
    c.kind := C_WRITE;
    c.data := entry[l].data;
    c.count := 1;
    c.stream := entry[l].stream;
    c.epoch := entry[l].epoch;
    c.release := true;
    c.owner := entry[l].owner;
    push_command(l, c);
    free_entry(l);
  end;

  rule "atomic read returns"
    entry[l].state = ATOMIC_RETURN
  ==>
  var c : command_t;
  var i : op_t;
  begin
    i := entry[l].owner;
    if entry[l].value != op[i].old then
      error "atomic read an unexpected value";
    endif;
    undefine c;
    if op[i].unequal then
      c.kind := C_DONE;
    else
      c.kind := C_WB;
    endif;
    c.count := 1;
    c.stream := entry[l].stream;
    c.epoch := entry[l].epoch;
    c.release := false;
    c.owner := i;
    push_command(l, c);
    free_entry(l);
  end;
endruleset;

-- top: command execution, mem_req and the fabric

ruleset l : line_t do
  rule "execute command"
    commands[l].size > 0
  ==>
  var c : command_t;
  var youngest : op_t;
  begin
    c := commands[l].item[0];
    pop_command(l);
    switch c.kind
    case C_WRITE:
      youngest := c.owner;
      for o : op_t do
        if o <= accepted then
          if op[o].kind != FENCE & op[o].batch = c.owner then
            youngest := o;
          endif;
        endif;
      endfor;
      check_line_order(l, c.owner, youngest);
      for b : byte_t do
        if c.data[b] != 0 then
          memory[l][b] := c.data[b];
        endif;
      endfor;
      for o : op_t do
        if o <= accepted then
          if op[o].kind != FENCE & op[o].batch = c.owner & !op[o].performed then
            perform(o);
          endif;
        endif;
      endfor;
      report(c.stream, c.epoch, c.count);
      if c.release then
        if releases[c.stream] = 0 then
          error "release reported with none outstanding";
        endif;
        releases[c.stream] := releases[c.stream] - 1;
        op[c.owner].recorded := true;
      endif;
    case C_READ:
      if entry[l].state != ATOMIC_READ | entry[l].owner != c.owner then
        error "read request without a waiting atomic";
      endif;
      check_line_order(l, c.owner, c.owner);
      entry[l].value := memory[l][0];
      entry[l].state := ATOMIC_RETURN;
    case C_WB:
      check_line_order(l, c.owner, c.owner);
      memory[l][0] := c.owner;
      perform(c.owner);
      report(c.stream, c.epoch, 1);
      op[c.owner].recorded := true;
    case C_DONE:
      cover "unequal compare performed" true;
      perform(c.owner);
      report(c.stream, c.epoch, 1);
      op[c.owner].recorded := true;
    endswitch;
  end;
endruleset;

-- end of a run

rule "run complete"
  accepted = OPS & fence = 0
  & forall l : line_t do headers[l].size = 0 & entry[l].state = FREE & commands[l].size = 0 endforall
==>
begin
  for l : line_t do
    for b : byte_t do
      if memory[l][b] != expected[l][b] then
        error "final line differs from the last write in header order";
      endif;
    endfor;
  endfor;
  for o : op_t do
    if !op[o].performed then
      error "operation never performed";
    endif;
    if op[o].kind != WRITE & !op[o].recorded then
      error "operation finished without its completion";
    endif;
  endfor;
  for s : stream_t do
    if releases[s] != 0 then
      error "release count left over";
    endif;
    for e : epoch_t do
      if outstanding[s][e] != 0 then
        error "epoch counter left over";
      endif;
    endfor;
  endfor;
  reset();
end;

invariant "epoch counters within the accepted operations"
  forall s : stream_t do forall e : epoch_t do outstanding[s][e] <= accepted endforall endforall;

cover "three releases of one stream outstanding"
  exists s : stream_t do releases[s] = MAX_RELEASES endexists;

cover "acquire holds its stream"
  exists s : stream_t do held_by_acquire(s) endexists;
