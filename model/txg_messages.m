-- Colorado-TXG messages of one partition: descriptors, reads, read data and the drain

const
  TAGS: 3;
  HOST_SLOTS: 2;
  DEV_SLOTS: 2;
  SLOTS: 4;
  REQ_CREDITS: 2;
  BURST_BEATS: 2;
  READ_BEATS: 2;

  -- reads of one beat as well as of READ_BEATS
  SHORT_READS: true;

  -- One read stands for up to 512 B, so PACKET_READS stands for the 4,096 B limit and the pools
  -- above are at the minimum that the largest packet needs.
  PACKET_READS: 2;

  QUEUE_TOGGLE: false;
  STRAY_IN_FLIGHT: false;

type
  -- round robin below is written for two queues, so that queues can be a scalarset
  queue_t: scalarset(2);
  tag_t: scalarset(TAGS);
  slot_t: scalarset(SLOTS);
  source_t: enum { HOST, DEV };
  beat_t: 0..READ_BEATS-1;
  beats_t: 1..READ_BEATS;
  beat_count_t: 0..READ_BEATS;
  reads_t: 1..PACKET_READS;
  read_count_t: 0..PACKET_READS;
  list_index_t: 0..TAGS-1;
  list_count_t: 0..TAGS;

  -- data of one beat as the memory sent it
  beat_data_t: record
    tag: tag_t;
    index: beat_t;
    stray: boolean;
  end;

  tag_entry_t: record
    busy: boolean;
    slot: slot_t;
    source: source_t;
    beats: beats_t;
    unissued: beat_count_t;
    written: beat_count_t;
    tuser: boolean;
    last: boolean;
    next: tag_t;
  end;

  memory_read_t: record
    outstanding: beat_count_t;
    returned: beat_count_t;
    read_error: boolean;
  end;

  expected_t: record
    tag: tag_t;
    ends: boolean;
    closed_bad: boolean;
  end;

var
  -- open packet and splitter
  packet_open: boolean;
  open_queue: queue_t;
  open_reads: read_count_t;
  split_busy: boolean;
  split_queue: queue_t;
  split_source: source_t;
  split_reads: reads_t;
  split_last: boolean;

  -- tags, slots, pools, queue lists
  tag: array[tag_t] of tag_entry_t;
  slot_owner: array[slot_t] of tag_t;
  slot_data: array[slot_t] of array[beat_t] of beat_data_t;
  pool_used: array[source_t] of read_count_t;
  head: array[queue_t] of tag_t;
  tail: array[queue_t] of tag_t;

  -- memory
  memory: array[tag_t] of memory_read_t;
  stray_beat: beat_data_t;

  -- drain
  queue_enable: array[queue_t] of boolean;
  drain_busy: boolean;
  drain_queue: queue_t;
  drain_error: boolean;
  round_robin: queue_t;
  enable_writes: 0..2;

  -- checker
  expected: array[queue_t] of array[list_index_t] of expected_t;
  expected_count: array[queue_t] of list_count_t;
  stream_open: boolean;
  stream_queue: queue_t;
  stream_error: boolean;


function pool_size(s: source_t): read_count_t;
begin
  if s = HOST then
    return HOST_SLOTS;
  endif;
  return DEV_SLOTS;
end;

function requests_waiting(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if tag[t].busy & tag[t].unissued > 0 then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function read_complete(t: tag_t): boolean;
begin
  return tag[t].written = tag[t].beats;
end;

-- head packet closed and all its reads complete
function packet_ready(q: queue_t): boolean;
var t: tag_t;
begin
  if isundefined(head[q]) then
    return false;
  endif;
  t := head[q];
  while true do
    if !read_complete(t) then
      return false;
    endif;
    if tag[t].last then
      return true;
    endif;
    if isundefined(tag[t].next) then
      return false;
    endif;
    t := tag[t].next;
  endwhile;
end;

function packet_error(q: queue_t): boolean;
var t: tag_t;
    e: boolean;
begin
  t := head[q];
  e := false;
  while true do
    e := e | tag[t].tuser;
    if tag[t].last then
      return e;
    endif;
    t := tag[t].next;
  endwhile;
end;

function drain_choice(q: queue_t): boolean;
begin
  if queue_enable[round_robin] & packet_ready(round_robin) then
    return q = round_robin;
  endif;
  return q != round_robin & queue_enable[q] & packet_ready(q);
end;

procedure expect_read(q: queue_t; t: tag_t; ends: boolean);
begin
  expected[q][expected_count[q]].tag := t;
  expected[q][expected_count[q]].ends := ends;
  expected[q][expected_count[q]].closed_bad := false;
  expected_count[q] := expected_count[q] + 1;
end;

procedure expect_pop(q: queue_t);
begin
  for i: list_index_t do
    if i + 1 < expected_count[q] then
      expected[q][i] := expected[q][i + 1];
    endif;
  endfor;
  undefine expected[q][expected_count[q] - 1];
  expected_count[q] := expected_count[q] - 1;
end;

-- all reads of the packet have their data back, and its error flag is what the memory and the
-- descriptors said
procedure check_packet_start(q: queue_t);
var e: boolean;
    i: list_index_t;
    t: tag_t;
begin
  e := false;
  i := 0;
  while true do
    t := expected[q][i].tag;
    assert memory[t].returned = tag[t].beats "packet started before its data was read";
    e := e | memory[t].read_error | expected[q][i].closed_bad;
    if expected[q][i].ends then
      assert e = drain_error "packet error flag wrong";
      return;
    endif;
    assert i + 1 < expected_count[q] "packet started without its end";
    i := i + 1;
  endwhile;
end;

-- Tag table lookup and staging write. The half index is the count of halves written, because the
-- model writes a beat in the step that it arrives.
procedure beat_arrives(b: beat_data_t; response_error: boolean);
var t: tag_t;
    s: slot_t;
    i: beat_t;
begin
  t := b.tag;
  if tag[t].busy & tag[t].written < tag[t].beats then
    s := tag[t].slot;
    i := tag[t].written;
    assert isundefined(slot_data[s][i].tag) "slot position written twice";
    slot_data[s][i] := b;
    tag[t].written := tag[t].written + 1;
    if response_error then
      tag[t].tuser := true;
    endif;
  else
    assert b.stray "beat of an outstanding read dropped";
  endif;
end;

procedure close_open_packet();
var t: tag_t;
begin
  t := tail[open_queue];
  assert !isundefined(t) "open packet has no read";
  tag[t].last := true;
  tag[t].tuser := true;
  expected[open_queue][expected_count[open_queue] - 1].ends := true;
  expected[open_queue][expected_count[open_queue] - 1].closed_bad := true;
  packet_open := false;
  undefine open_queue;
  undefine open_reads;
end;

procedure free_read(t: tag_t);
var s: slot_t;
begin
  s := tag[t].slot;
  assert tag[t].busy "tag freed twice";
  assert slot_owner[s] = t "slot freed by a read that does not own it";
  assert memory[t].outstanding = 0 & tag[t].unissued = 0 "tag freed while its read is in flight";
  pool_used[tag[t].source] := pool_used[tag[t].source] - 1;
  undefine slot_owner[s];
  undefine slot_data[s];
  undefine tag[t];
  tag[t].busy := false;
  undefine memory[t];
  memory[t].outstanding := 0;
end;


startstate
begin
  packet_open := false;
  undefine open_queue;
  undefine open_reads;
  split_busy := false;
  undefine split_queue;
  undefine split_source;
  undefine split_reads;
  undefine split_last;
  undefine tag;
  for t: tag_t do
    tag[t].busy := false;
  endfor;
  undefine slot_owner;
  undefine slot_data;
  for s: source_t do
    pool_used[s] := 0;
  endfor;
  undefine head;
  undefine tail;
  undefine memory;
  for t: tag_t do
    memory[t].outstanding := 0;
  endfor;
  undefine stray_beat;
  for q: queue_t do
    queue_enable[q] := true;
  endfor;
  enable_writes := 0;
  drain_busy := false;
  undefine drain_queue;
  undefine drain_error;
  for q: queue_t do
    round_robin := q;
  endfor;
  undefine expected;
  for q: queue_t do
    expected_count[q] := 0;
  endfor;
  stream_open := false;
  undefine stream_queue;
  undefine stream_error;
end;


-- descriptors, taken one at a time after the previous one is split
ruleset q: queue_t; s: source_t; n: reads_t; l: boolean do
  rule "take descriptor"
    !split_busy
  ==>
  begin
    if packet_open & (q != open_queue | open_reads + n > PACKET_READS) then
      close_open_packet();
    else
      split_busy := true;
      split_queue := q;
      split_source := s;
      split_reads := n;
      split_last := l;
      if l then
        packet_open := false;
        undefine open_queue;
        undefine open_reads;
      else
        if !packet_open then
          open_reads := 0;
        endif;
        packet_open := true;
        open_queue := q;
        open_reads := open_reads + n;
      endif;
    endif;
  end;
end;

-- length 0, above 4,096 B, or a reserved bit set
rule "take bad descriptor"
  !split_busy
==>
begin
  if packet_open then
    close_open_packet();
  endif;
end;


-- splitter: one read at a time, in descriptor order
ruleset t: tag_t; s: slot_t; b: beats_t do
  rule "allocate read"
    split_busy & !tag[t].busy & isundefined(slot_owner[s]) & (SHORT_READS | b = READ_BEATS) &
    pool_used[split_source] < pool_size(split_source) & requests_waiting() < REQ_CREDITS
  ==>
  var q: queue_t;
      ends: boolean;
  begin
    q := split_queue;
    ends := split_reads = 1 & split_last;
    undefine tag[t];
    tag[t].busy := true;
    tag[t].slot := s;
    tag[t].source := split_source;
    tag[t].beats := b;
    tag[t].unissued := b;
    tag[t].written := 0;
    tag[t].tuser := false;
    tag[t].last := ends;
    slot_owner[s] := t;
    pool_used[split_source] := pool_used[split_source] + 1;
    memory[t].returned := 0;
    memory[t].read_error := false;

    if isundefined(head[q]) then
      head[q] := t;
    else
      tag[tail[q]].next := t;
    endif;
    tail[q] := t;
    expect_read(q, t, ends);

    if split_reads = 1 then
      split_busy := false;
      undefine split_queue;
      undefine split_source;
      undefine split_reads;
      undefine split_last;
    else
      split_reads := split_reads - 1;
    endif;
  end;
end;


-- read arbiter, one burst of at most BURST_BEATS; the order across requests is left free
ruleset t: tag_t do
  rule "issue burst"
    tag[t].busy & tag[t].unissued > 0
  ==>
  var burst: beat_count_t;
  begin
    burst := tag[t].unissued;
    if burst > BURST_BEATS then
      burst := BURST_BEATS;
    endif;
    memory[t].outstanding := memory[t].outstanding + burst;
    tag[t].unissued := tag[t].unissued - burst;
  end;
end;


-- memory: IDs in any order, one ID in order
ruleset t: tag_t; e: boolean do
  rule "read data"
    memory[t].outstanding > 0 & isundefined(stray_beat.tag)
  ==>
  var b: beat_data_t;
  begin
    b.tag := t;
    b.index := memory[t].returned;
    b.stray := false;
    memory[t].outstanding := memory[t].outstanding - 1;
    memory[t].returned := memory[t].returned + 1;
    if e then
      memory[t].read_error := true;
    endif;
    beat_arrives(b, e);
  end;

  -- A stray beat is dropped only if, when it reaches the tag table, its tag is free or its read has all
  -- its beats. STRAY_IN_FLIGHT lets the tag be given to a new read while the beat is on its way.
  rule "stray data"
    memory[t].outstanding = 0 & isundefined(stray_beat.tag) &
    (STRAY_IN_FLIGHT | !tag[t].busy | tag[t].written = tag[t].beats)
  ==>
  var b: beat_data_t;
  begin
    b.tag := t;
    b.index := 0;
    b.stray := true;
    if STRAY_IN_FLIGHT then
      stray_beat := b;
    else
      beat_arrives(b, e);
    endif;
  end;
end;

rule "stray data arrives"
  !isundefined(stray_beat.tag)
==>
begin
  beat_arrives(stray_beat, false);
  undefine stray_beat;
end;


-- drain
ruleset q: queue_t do
  rule "drain picks packet"
    !drain_busy & drain_choice(q)
  ==>
  begin
    drain_busy := true;
    drain_queue := q;
    drain_error := packet_error(q);
    for o: queue_t do
      if o != q then
        round_robin := o;
      endif;
    endfor;
  end;
end;

rule "drain sends read"
  drain_busy
==>
var q: queue_t;
    t: tag_t;
    s: slot_t;
begin
  q := drain_queue;
  t := head[q];
  s := tag[t].slot;

  assert read_complete(t) "read sent before complete";
  assert expected_count[q] > 0 & expected[q][0].tag = t "read out of descriptor order";
  if stream_open then
    assert stream_queue = q "packets interleaved on the stream";
    assert stream_error = drain_error "error flag changed inside a packet";
  else
    check_packet_start(q);
    stream_open := true;
    stream_queue := q;
    stream_error := drain_error;
  endif;

  for i: beat_t do
    if i < tag[t].beats then
      assert !isundefined(slot_data[s][i].tag) "half sent unwritten";
      assert slot_data[s][i].tag = t & slot_data[s][i].index = i & !slot_data[s][i].stray "half from the wrong read";
    else
      assert isundefined(slot_data[s][i].tag) "slot written past its read";
    endif;
  endfor;

  assert tag[t].last = expected[q][0].ends "packet boundary moved";
  if tag[t].last then
    stream_open := false;
    undefine stream_queue;
    undefine stream_error;
    drain_busy := false;
    undefine drain_queue;
    undefine drain_error;
  endif;
  expect_pop(q);

  if t = tail[q] then
    undefine head[q];
    undefine tail[q];
  else
    head[q] := tag[t].next;
  endif;
  free_read(t);
end;

-- One queue is disabled and enabled again once, so that a deadlock after the enable is still seen.
ruleset q: queue_t do
  rule "queue disable"
    QUEUE_TOGGLE & enable_writes = 0
  ==>
  begin
    queue_enable[q] := false;
    enable_writes := 1;
  end;

  rule "queue enable"
    !queue_enable[q]
  ==>
  begin
    queue_enable[q] := true;
    enable_writes := 2;
  end;
end;


-- ownership
invariant "pool within its size"
  pool_used[HOST] <= HOST_SLOTS & pool_used[DEV] <= DEV_SLOTS;

invariant "slot owned by one read"
  forall t: tag_t do
    !tag[t].busy | slot_owner[tag[t].slot] = t
  end &
  forall s: slot_t do
    isundefined(slot_owner[s]) | (tag[slot_owner[s]].busy & tag[slot_owner[s]].slot = s)
  end;

invariant "request credits"
  requests_waiting() <= REQ_CREDITS;

-- Deadlock is the verifier's own check: every state has a rule that changes it. Taking descriptors
-- needs an idle splitter, so a port that waits on a slot or tag that never comes is caught.
