-- Colorado-TXG read data path of one partition, one rule per clock cycle, from the R handshake to the bank write

const
  SPINE_HALVES: 4;
  LINK_CREDITS: 4;
  QUEUE_DEPTH: 2;
  WRITE_DEADLINE: 6;

  -- A write is urgent three cycles before its deadline. At one or two cycles, host and device halves with
  -- the same deadline meet at the bank that the drain holds, and one of them is written late.
  URGENT_REMAINING: 3;
  BANKS: 4;
  ROTATE: true;

type
  port_t: enum { HOST, DEV };
  bank_t: 0..BANKS-1;
  age_t: 0..WRITE_DEADLINE;
  offer_t: -1..WRITE_DEADLINE;
  spine_index_t: 0..SPINE_HALVES-1;
  spine_count_t: 0..SPINE_HALVES;
  fifo_index_t: 0..LINK_CREDITS-1;
  fifo_count_t: 0..LINK_CREDITS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  flight_t: 0..SPINE_HALVES+LINK_CREDITS+BANKS*QUEUE_DEPTH;

  -- Age counts cycles from the R handshake, so WRITE_DEADLINE - age is the partition's deadline - now
  -- (the slack on the link is never saturated while the bound holds).
  half_t: record
    bank: bank_t;
    age: age_t;
  end;

  write_queue_t: record
    count: queue_count_t;
    entry: array[queue_index_t] of age_t;
  end;

  port_state_t: record
    rready: boolean;
    spine_count: spine_count_t;
    spine: array[spine_index_t] of half_t;
    credits: 0..LINK_CREDITS;
    credit_pulse: boolean;
    fifo_count: fifo_count_t;
    fifo: array[fifo_index_t] of half_t;
    queue: array[bank_t] of write_queue_t;
    in_flight: flight_t;
  end;

var
  port: array[port_t] of port_state_t;


function urgent(age: offer_t): boolean;
begin
  return age >= 0 & WRITE_DEADLINE - age <= URGENT_REMAINING;
end;

-- age of the write that a port offers to a bank (its queue head, else the FIFO head that staging takes
-- now), or -1 for none
function offer(p: port_t; b: bank_t): offer_t;
begin
  if port[p].queue[b].count > 0 then
    return port[p].queue[b].entry[0];
  endif;
  if port[p].fifo_count > 0 & port[p].fifo[0].bank = b then
    return port[p].fifo[0].age;
  endif;
  return -1;
end;

function held_halves(s: port_state_t): flight_t;
var n: flight_t;
begin
  n := s.spine_count + s.fifo_count;
  for b: bank_t do
    n := n + s.queue[b].count;
  endfor;
  return n;
end;

procedure spine_pop(var s: port_state_t);
begin
  for i: spine_index_t do
    if i + 1 < s.spine_count then
      s.spine[i] := s.spine[i + 1];
    endif;
  endfor;
  undefine s.spine[s.spine_count - 1];
  s.spine_count := s.spine_count - 1;
end;

procedure fifo_pop(var s: port_state_t);
begin
  for i: fifo_index_t do
    if i + 1 < s.fifo_count then
      s.fifo[i] := s.fifo[i + 1];
    endif;
  endfor;
  undefine s.fifo[s.fifo_count - 1];
  s.fifo_count := s.fifo_count - 1;
end;

procedure queue_pop(var q: write_queue_t);
begin
  for i: queue_index_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

-- every half still held is one edge older; one at WRITE_DEADLINE has missed its write
procedure age_all(var s: port_state_t);
begin
  for i: spine_index_t do
    if i < s.spine_count then
      assert s.spine[i].age + 1 < WRITE_DEADLINE "half not written by its deadline (spine buffer)";
      s.spine[i].age := s.spine[i].age + 1;
    endif;
  endfor;
  for i: fifo_index_t do
    if i < s.fifo_count then
      assert s.fifo[i].age + 1 < WRITE_DEADLINE "half not written by its deadline (partition FIFO)";
      s.fifo[i].age := s.fifo[i].age + 1;
    endif;
  endfor;
  for b: bank_t do
    for i: queue_index_t do
      if i < s.queue[b].count then
        assert s.queue[b].entry[i] + 1 < WRITE_DEADLINE "half not written by its deadline (write queue)";
        s.queue[b].entry[i] := s.queue[b].entry[i] + 1;
      endif;
    endfor;
  endfor;
end;


startstate
begin
  for p: port_t do
    undefine port[p];
    port[p].rready := true;
    port[p].spine_count := 0;
    port[p].credits := LINK_CREDITS;
    port[p].credit_pulse := false;
    port[p].fifo_count := 0;
    for b: bank_t do
      port[p].queue[b].count := 0;
    endfor;
    port[p].in_flight := 0;
  endfor;
end;


-- The model is the same under a rotation of the bank numbers, so each state is stored rotated to put the
-- bank of its first held half at 0. Only the state space shrinks; traces show rotated banks.
procedure rotate_banks();
var r: bank_t;
    found: boolean;
    queues: array[bank_t] of write_queue_t;
begin
  r := 0;
  found := false;
  for p: port_t do
    if !found & port[p].fifo_count > 0 then
      r := port[p].fifo[0].bank;
      found := true;
    elsif !found & port[p].spine_count > 0 then
      r := port[p].spine[0].bank;
      found := true;
    endif;
  endfor;
  if !ROTATE | r = 0 then
    return;
  endif;
  for p: port_t do
    alias s: port[p] do
      for i: spine_index_t do
        if i < s.spine_count then
          s.spine[i].bank := (s.spine[i].bank + BANKS - r) % BANKS;
        endif;
      endfor;
      for i: fifo_index_t do
        if i < s.fifo_count then
          s.fifo[i].bank := (s.fifo[i].bank + BANKS - r) % BANKS;
        endif;
      endfor;
      queues := s.queue;
      for b: bank_t do
        s.queue[b] := queues[(b + r) % BANKS];
      endfor;
    endalias;
  endfor;
end;


-- One clock cycle, ending at the next edge. host_beat and dev_beat give the bank of the first half of
-- the beat that the memory offers (beat k of slot s starts at bank (s + 2k) mod 4), or BANKS for none.
-- drain_bank is the bank of the drain's read, which wants one every cycle. A bank that no write wants
-- gives the same next state as any other such bank, so all of them are drain_bank = BANKS.
ruleset host_beat: 0..BANKS; dev_beat: 0..BANKS; drain_bank: 0..BANKS do
  rule "cycle"
    (host_beat = BANKS | port[HOST].rready) & (dev_beat = BANKS | port[DEV].rready) &
    (drain_bank = BANKS | offer(HOST, drain_bank) >= 0 | offer(DEV, drain_bank) >= 0)
  ==>
  var beat: array[port_t] of 0..BANKS;
      offered: array[port_t] of offer_t;
      winner: array[bank_t] of port_t;
      take: array[port_t] of boolean;
      direct: array[port_t] of boolean;
      send: array[port_t] of boolean;
      pulse: array[port_t] of boolean;
      head_bank: array[port_t] of bank_t;
      head_age: array[port_t] of age_t;
      written: array[port_t] of 0..BANKS;
  begin
    beat[HOST] := host_beat;
    beat[DEV] := dev_beat;

    -- bank arbitration: urgent writes, then the drain, then the earlier deadline, host on a tie
    for b: bank_t do
      undefine winner[b];
      for p: port_t do
        offered[p] := offer(p, b);
      endfor;
      if drain_bank != b | urgent(offered[HOST]) | urgent(offered[DEV]) then
        if offered[HOST] >= 0 & offered[HOST] >= offered[DEV] then
          winner[b] := HOST;
        elsif offered[DEV] >= 0 then
          winner[b] := DEV;
        endif;
      endif;
    endfor;

    -- staging takes the FIFO head when its bank's queue has room, and writes it at once if it won;
    -- the spine sends its oldest half when it holds a link credit
    for p: port_t do
      take[p] := false;
      direct[p] := false;
      if port[p].fifo_count > 0 then
        head_bank[p] := port[p].fifo[0].bank;
        head_age[p] := port[p].fifo[0].age;
        take[p] := port[p].queue[head_bank[p]].count < QUEUE_DEPTH;
        direct[p] := port[p].queue[head_bank[p]].count = 0 &
                     !isundefined(winner[head_bank[p]]) & winner[head_bank[p]] = p;
      endif;
      send[p] := port[p].credits > 0 & port[p].spine_count > 0;
      pulse[p] := port[p].credit_pulse;
      written[p] := 0;
    endfor;

    -- edge
    for b: bank_t do
      if !isundefined(winner[b]) then
        written[winner[b]] := written[winner[b]] + 1;
        if port[winner[b]].queue[b].count > 0 then
          queue_pop(port[winner[b]].queue[b]);
        endif;
      endif;
    endfor;

    for p: port_t do
      alias s: port[p] do
        if take[p] then
          if !direct[p] then
            alias q: s.queue[head_bank[p]] do
              q.entry[q.count] := head_age[p];
              q.count := q.count + 1;
            endalias;
          endif;
          fifo_pop(s);
        endif;
        s.in_flight := s.in_flight - written[p];

        if send[p] then
          assert s.fifo_count < LINK_CREDITS "link half without a FIFO entry";
          s.fifo[s.fifo_count] := s.spine[0];
          s.fifo_count := s.fifo_count + 1;
          spine_pop(s);
          s.credits := s.credits - 1;
        endif;

        -- a credit pulse leaves the partition at the edge after the FIFO pop, and counts at the next
        if pulse[p] then
          assert s.credits < LINK_CREDITS "link credit beyond the limit";
          s.credits := s.credits + 1;
        endif;
        s.credit_pulse := take[p];

        age_all(s);

        -- R handshake at this edge: both halves into the spine buffer
        if beat[p] != BANKS then
          assert s.spine_count + 2 <= SPINE_HALVES "beat accepted without room";
          s.spine[s.spine_count].bank := beat[p];
          s.spine[s.spine_count].age := 0;
          s.spine[s.spine_count + 1].bank := (beat[p] + 1) % BANKS;
          s.spine[s.spine_count + 1].age := 0;
          s.spine_count := s.spine_count + 2;
          s.in_flight := s.in_flight + 2;
        endif;

        -- rready for the next cycle, from the buffer after this edge
        s.rready := s.spine_count + 2 <= SPINE_HALVES;
      endalias;
    endfor;

    rotate_banks();
  end;
end;


-- no half lost or doubled
invariant "halves conserved"
  forall p: port_t do
    held_halves(port[p]) = port[p].in_flight
  end;

invariant "credits match the link"
  forall p: port_t do
    port[p].credits + port[p].fifo_count + (port[p].credit_pulse ? 1 : 0) = LINK_CREDITS
  end;
