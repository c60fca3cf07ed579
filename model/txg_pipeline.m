-- Colorado-TXG read data path of one partition, one rule per clock cycle, from the R handshake to the bank write

const
  SPINE_HALVES: 4;
  LINK_CREDITS: 6;
  BANKS: 4;
  WRITE_DEADLINE: 6;

  -- Edge after the R handshake by which every half must be written. The partition's deadlines stay at
  -- WRITE_DEADLINE, so a larger value only asks how late the arbitration as built can be.
  WRITE_BOUND: 6;

  -- Urgency as the arbitration codes it, in deadline - now of the grant cycle: a stored half at 2 or less,
  -- a half in its lookup cycle at a link slack of 3 or less (the same half, one cycle earlier).
  URGENT_REMAINING: 2;
  ARRIVAL_URGENT_SLACK: 3;

  -- The drain keeps a refused read until it is taken (it may vanish for a cycle while the aligner is full).
  DRAIN_HOLDS: true;
  ROTATE: true;

type
  stream_t: enum { HOST, DEV };
  bank_t: 0..BANKS-1;
  bank_or_none_t: 0..BANKS;
  age_t: 0..WRITE_BOUND;
  remaining_t: -4..WRITE_DEADLINE;
  spine_index_t: 0..SPINE_HALVES-1;
  spine_count_t: 0..SPINE_HALVES;
  entry_index_t: 0..LINK_CREDITS-1;
  entry_count_t: 0..LINK_CREDITS;
  index_t: -1..LINK_CREDITS-1;
  -- ready entry k, ARRIVAL for the half in its lookup cycle, or -1
  grant_t: -1..LINK_CREDITS;
  choice_t: -1..BANKS-1;
  flight_t: 0..SPINE_HALVES+LINK_CREDITS;

  -- Age counts cycles from the R handshake. A half granted in the cycle at age a is written at edge a + 2.
  spine_half_t: record
    bank: bank_t;
    age: age_t;
  end;

  -- remaining is the entry's deadline - now
  entry_t: record
    bank: bank_t;
    age: age_t;
    remaining: remaining_t;
  end;

  stream_state_t: record
    rready: boolean;
    spine_count: spine_count_t;
    spine: array[spine_index_t] of spine_half_t;
    credits: 0..LINK_CREDITS;
    credit_pulse: boolean;
    arrived: boolean;
    arrival: entry_t;
    ready_count: entry_count_t;
    ready: array[entry_index_t] of entry_t;
    writing: boolean;
    in_flight: flight_t;
  end;

var
  stream: array[stream_t] of stream_state_t;
  -- bank of a drain read that was refused, else BANKS
  drain_pending: bank_or_none_t;


const
  ARRIVAL: LINK_CREDITS;

function store_count(s: stream_state_t): entry_count_t;
begin
  return s.ready_count + (s.arrived ? 1 : 0) + (s.writing ? 1 : 0);
end;

function held_halves(s: stream_state_t): flight_t;
begin
  return s.spine_count + store_count(s);
end;

function slack(age: age_t): 0..WRITE_DEADLINE;
begin
  if age >= WRITE_DEADLINE - 1 then
    return 0;
  endif;
  return WRITE_DEADLINE - 1 - age;
end;

-- a half not granted in the cycle at this age is written at edge age + 3 at the earliest
function late(age: age_t): boolean;
begin
  return age + 3 > WRITE_BOUND;
end;

procedure spine_pop(var s: stream_state_t);
begin
  for i: spine_index_t do
    if i + 1 < s.spine_count then
      s.spine[i] := s.spine[i + 1];
    endif;
  endfor;
  undefine s.spine[s.spine_count - 1];
  s.spine_count := s.spine_count - 1;
end;

procedure ready_remove(var s: stream_state_t; k: entry_index_t);
begin
  for i: entry_index_t do
    if i >= k & i + 1 < s.ready_count then
      s.ready[i] := s.ready[i + 1];
    endif;
  endfor;
  undefine s.ready[s.ready_count - 1];
  s.ready_count := s.ready_count - 1;
end;


-- Bank arbitration of staging_bank_arbiter, from the stores' registered state, the half in its lookup
-- cycle and the drain's read. granted is the entry each stream writes, access the source of each bank.
procedure arbitrate(drain: bank_or_none_t;
                    var granted: array[stream_t] of grant_t;
                    var read_taken: boolean);
var oldest: array[stream_t] of array[bank_t] of index_t;
    pressing: array[stream_t] of array[bank_t] of boolean;
    eligible: array[stream_t] of array[bank_t] of boolean;
    stream_pressing: array[stream_t] of boolean;
    urgent_bank: array[bank_t] of boolean;
    read_request: array[bank_t] of boolean;
    host_wins: array[bank_t] of boolean;
    forced_bank: array[bank_t] of boolean;
    claimed: array[bank_t] of boolean;
    choice: array[stream_t] of choice_t;
    fallback: array[stream_t] of choice_t;
    keep: array[stream_t] of choice_t;
    forced: array[stream_t] of boolean;
    bypass: array[stream_t] of boolean;
    clash: boolean;
    host_first: boolean;
    arrival_bank: array[stream_t] of bank_t;
    bank: bank_t;
begin
  -- oldest ready half per stream and bank, and the urgent ones
  for s: stream_t do
    stream_pressing[s] := false;
    for b: bank_t do
      oldest[s][b] := -1;
      pressing[s][b] := false;
    endfor;
    for i: entry_index_t do
      if i < stream[s].ready_count then
        bank := stream[s].ready[i].bank;
        if oldest[s][bank] = -1 then
          oldest[s][bank] := i;
        endif;
        if stream[s].ready[i].remaining <= URGENT_REMAINING then
          pressing[s][bank] := true;
          stream_pressing[s] := true;
        endif;
      endif;
    endfor;
  endfor;

  -- per bank: urgent writes, then the read, then the older write
  for b: bank_t do
    read_request[b] := drain = b;
    urgent_bank[b] := pressing[HOST][b] | pressing[DEV][b];
    for s: stream_t do
      eligible[s][b] := pressing[s][b] | (oldest[s][b] >= 0 & !urgent_bank[b] & !read_request[b]);
    endfor;
    host_first := true;
    if oldest[HOST][b] >= 0 & oldest[DEV][b] >= 0 then
      host_first := stream[HOST].ready[oldest[HOST][b]].remaining <= stream[DEV].ready[oldest[DEV][b]].remaining;
    endif;
    host_wins[b] := (pressing[HOST][b] & !pressing[DEV][b]) | (pressing[HOST][b] = pressing[DEV][b] & host_first);
  endfor;

  -- each stream's oldest eligible bank, and its next oldest
  for s: stream_t do
    choice[s] := -1;
    fallback[s] := -1;
    for b: bank_t do
      if eligible[s][b] then
        if choice[s] = -1 then
          choice[s] := b;
        elsif oldest[s][b] < oldest[s][choice[s]] then
          fallback[s] := choice[s];
          choice[s] := b;
        elsif fallback[s] = -1 then
          fallback[s] := b;
        elsif oldest[s][b] < oldest[s][fallback[s]] then
          fallback[s] := b;
        endif;
      endif;
    endfor;
  endfor;

  clash := choice[HOST] >= 0 & choice[HOST] = choice[DEV];
  keep[HOST] := choice[HOST];
  keep[DEV] := choice[DEV];
  if clash then
    if host_wins[choice[HOST]] then
      keep[DEV] := fallback[DEV];
    else
      keep[HOST] := fallback[HOST];
    endif;
  endif;

  -- halves in their lookup cycle: urgent ones take their bank, others only a bank nobody wants
  for s: stream_t do
    arrival_bank[s] := 0;
    if stream[s].arrived then
      arrival_bank[s] := stream[s].arrival.bank;
    endif;
  endfor;
  forced[HOST] := stream[HOST].arrived & stream[HOST].arrival.remaining <= ARRIVAL_URGENT_SLACK &
                  !stream_pressing[HOST];
  forced[DEV] := stream[DEV].arrived & stream[DEV].arrival.remaining <= ARRIVAL_URGENT_SLACK &
                 !stream_pressing[DEV] & !(forced[HOST] & arrival_bank[HOST] = arrival_bank[DEV]);
  for b: bank_t do
    forced_bank[b] := (forced[HOST] & arrival_bank[HOST] = b) | (forced[DEV] & arrival_bank[DEV] = b);
  endfor;
  for s: stream_t do
    bank := arrival_bank[s];
    bypass[s] := stream[s].arrived &
                 (forced[s] | (stream[s].ready_count = 0 &
                               !(oldest[HOST][bank] >= 0 | oldest[DEV][bank] >= 0 |
                                 read_request[bank] | forced_bank[bank])));
  endfor;
  if bypass[HOST] & arrival_bank[HOST] = arrival_bank[DEV] then
    bypass[DEV] := forced[DEV];
  endif;

  -- grants, one write per stream and one access per bank
  for b: bank_t do
    claimed[b] := false;
  endfor;
  for s: stream_t do
    granted[s] := -1;
    if bypass[s] then
      granted[s] := ARRIVAL;
      assert !claimed[arrival_bank[s]] "two accesses to one bank";
      claimed[arrival_bank[s]] := true;
    endif;
    if keep[s] >= 0 then
      if !forced_bank[keep[s]] & !forced[s] then
        assert granted[s] = -1 "two writes of one stream in one cycle";
        granted[s] := oldest[s][keep[s]];
        assert !claimed[keep[s]] "two accesses to one bank";
        claimed[keep[s]] := true;
      endif;
    endif;
  endfor;
  read_taken := drain < BANKS;
  if drain < BANKS then
    read_taken := !urgent_bank[drain] & !forced_bank[drain];
    if read_taken then
      assert !claimed[drain] "two accesses to one bank";
    endif;
  endif;
end;


startstate
begin
  for s: stream_t do
    undefine stream[s];
    stream[s].rready := true;
    stream[s].spine_count := 0;
    stream[s].credits := LINK_CREDITS;
    stream[s].credit_pulse := false;
    stream[s].arrived := false;
    stream[s].ready_count := 0;
    stream[s].writing := false;
    stream[s].in_flight := 0;
  endfor;
  drain_pending := BANKS;
end;


-- The model is the same under a rotation of the bank numbers, so each state is stored rotated to put the
-- bank of its oldest held half at 0. Only the state space shrinks; traces show rotated banks.
procedure rotate_banks();
var r: bank_t;
    found: boolean;
begin
  r := 0;
  found := false;
  for s: stream_t do
    if !found & stream[s].ready_count > 0 then
      r := stream[s].ready[0].bank;
      found := true;
    elsif !found & stream[s].arrived then
      r := stream[s].arrival.bank;
      found := true;
    elsif !found & stream[s].spine_count > 0 then
      r := stream[s].spine[0].bank;
      found := true;
    endif;
  endfor;
  if !found & drain_pending < BANKS then
    r := drain_pending;
  endif;
  if !ROTATE | r = 0 then
    return;
  endif;
  for s: stream_t do
    alias t: stream[s] do
      for i: spine_index_t do
        if i < t.spine_count then
          t.spine[i].bank := (t.spine[i].bank + BANKS - r) % BANKS;
        endif;
      endfor;
      if t.arrived then
        t.arrival.bank := (t.arrival.bank + BANKS - r) % BANKS;
      endif;
      for i: entry_index_t do
        if i < t.ready_count then
          t.ready[i].bank := (t.ready[i].bank + BANKS - r) % BANKS;
        endif;
      endfor;
    endalias;
  endfor;
  if drain_pending < BANKS then
    drain_pending := (drain_pending + BANKS - r) % BANKS;
  endif;
end;


-- One clock cycle, ending at the next edge. host_beat and dev_beat give the bank of the first half of
-- the beat taken at the R handshake at the end of the cycle (beat k of slot s starts at bank (s + 2k) mod 4),
-- or BANKS for none. drain is the bank of the drain's read offered to the arbitration, or BANKS for none.
ruleset host_beat: bank_or_none_t; dev_beat: bank_or_none_t; drain: bank_or_none_t do
  rule "cycle"
    (host_beat = BANKS | stream[HOST].rready) & (dev_beat = BANKS | stream[DEV].rready) &
    (!DRAIN_HOLDS | drain_pending = BANKS | drain = drain_pending | drain = BANKS)
  ==>
  var beat: array[stream_t] of bank_or_none_t;
      granted: array[stream_t] of grant_t;
      read_taken: boolean;
      send: array[stream_t] of boolean;
      sent: array[stream_t] of spine_half_t;
      credits_next: 0..LINK_CREDITS + 1;
      occupancy_after: 0..SPINE_HALVES + 2;
  begin
    beat[HOST] := host_beat;
    beat[DEV] := dev_beat;

    arbitrate(drain, granted, read_taken);

    -- the spine sends its oldest half when it holds a link credit
    for s: stream_t do
      send[s] := stream[s].credits > 0 & stream[s].spine_count > 0;
      if send[s] then
        sent[s] := stream[s].spine[0];
      endif;
    endfor;

    -- every half must be granted by the cycle at age WRITE_BOUND - 2
    for s: stream_t do
      alias t: stream[s] do
        for i: spine_index_t do
          if i < t.spine_count then
            assert !late(t.spine[i].age) "half not written by its deadline (spine buffer)";
          endif;
        endfor;
        if t.arrived & granted[s] != ARRIVAL then
          assert !late(t.arrival.age) "half not written by its deadline (lookup)";
        endif;
        for i: entry_index_t do
          if i < t.ready_count & granted[s] != i then
            assert !late(t.ready[i].age) "half not written by its deadline (store)";
          endif;
        endfor;
      endalias;
    endfor;

    -- edge
    for s: stream_t do
      alias t: stream[s] do
        -- the half granted last cycle is written, frees its entry and returns its credit
        credits_next := t.credits - (send[s] ? 1 : 0) + (t.credit_pulse ? 1 : 0);
        assert credits_next <= LINK_CREDITS "link credit beyond the limit";
        if t.writing then
          t.in_flight := t.in_flight - 1;
        endif;
        t.credit_pulse := t.writing;
        t.writing := granted[s] >= 0;

        if granted[s] >= 0 & granted[s] < ARRIVAL then
          ready_remove(t, granted[s]);
        endif;
        if t.arrived & granted[s] != ARRIVAL then
          t.ready[t.ready_count] := t.arrival;
          t.ready_count := t.ready_count + 1;
        endif;
        t.arrived := false;
        undefine t.arrival;

        for i: entry_index_t do
          if i < t.ready_count then
            t.ready[i].age := t.ready[i].age + 1;
            if t.ready[i].remaining > -4 then
              t.ready[i].remaining := t.ready[i].remaining - 1;
            endif;
          endif;
        endfor;
        for i: spine_index_t do
          if i < t.spine_count then
            t.spine[i].age := t.spine[i].age + 1;
          endif;
        endfor;

        -- the half on the link is captured into a free entry; in its lookup cycle deadline - now is its slack
        if send[s] then
          assert store_count(t) < LINK_CREDITS "link half without a free entry";
          spine_pop(t);
          t.arrived := true;
          t.arrival.bank := sent[s].bank;
          t.arrival.age := sent[s].age + 1;
          t.arrival.remaining := slack(sent[s].age);
        endif;

        -- rready for the next cycle: room for a beat after this edge's write and send, where three
        -- halves are room enough when a credit will send one next cycle
        occupancy_after := t.spine_count + (beat[s] != BANKS ? 2 : 0);
        t.rready := occupancy_after <= 2 | (occupancy_after = 3 & credits_next != 0);
        t.credits := credits_next;

        -- R handshake at this edge: both halves into the spine buffer
        if beat[s] != BANKS then
          assert t.spine_count + 2 <= SPINE_HALVES "beat accepted without room";
          t.spine[t.spine_count].bank := beat[s];
          t.spine[t.spine_count].age := 0;
          t.spine[t.spine_count + 1].bank := (beat[s] + 1) % BANKS;
          t.spine[t.spine_count + 1].age := 0;
          t.spine_count := t.spine_count + 2;
          t.in_flight := t.in_flight + 2;
        endif;
      endalias;
    endfor;

    if drain < BANKS then
      drain_pending := read_taken ? BANKS : drain;
    endif;

    rotate_banks();
  end;
end;


-- no half lost or doubled
invariant "halves conserved"
  forall s: stream_t do
    held_halves(stream[s]) = stream[s].in_flight
  end;

invariant "credits match the link"
  forall s: stream_t do
    stream[s].credits + store_count(stream[s]) + (stream[s].credit_pulse ? 1 : 0) = LINK_CREDITS
  end;
