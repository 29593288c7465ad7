-- stash pipeline, one rule per slot edge

const
  STASH_DEPTH: 3;
  INDEX_COUNT: 3;
  WORD_COUNT: 4;
  LANE_COUNT: 2;
  QUIET_LIMIT: STASH_DEPTH + 2;

  -- rule variants, all true for the specified stash
  COUNT_REQUEST: true;
  COUNT_PORT: true;
  COUNT_GRANT: true;
  DRAIN_HIT_MASK: true;
  CANCEL_WR0: true;
  CLEAR_BEATS_PARK: true;
  BANK_RESET_PARKS: true;
  VIEW_OF_PARK: true;

  -- reads pass the request registers and the views; false chooses them at edge 3
  READS_AT_EDGE_2: false;

type
  index_t: 0..INDEX_COUNT - 1;
  entry_t: 0..STASH_DEPTH - 1;
  count_t: 0..STASH_DEPTH;
  bank_t: 0..1;
  row_t: 0..1;
  word_t: 0..WORD_COUNT - 1;
  data_t: 0..1;
  seed_t: 0..1;
  port_t: 0..1;
  access_t: 0..1;
  lane_t: 0..LANE_COUNT;
  quiet_t: 0..QUIET_LIMIT;
  kind_t: enum { IDLE, READ, WRITE };

  request_t: record
    valid: boolean;
    index: index_t;
    bank: bank_t;
  end;

  entry_rec_t: record
    valid: boolean;
    index: index_t;
    bank: bank_t;
    data: data_t;
    age: entry_t;
  end;

  view_t: record
    hit: array [port_t] of boolean;
    reads: 0..2;
    with: array [port_t] of boolean;
  end;

  slot_access_t: record
    kind: kind_t;
    port: port_t;
    row: row_t;
    data: data_t;
  end;

var
  -- top: ready register and port registers
  ready_q: boolean;
  port_wr_valid: array [port_t] of boolean;
  port_init: boolean;
  port_seed: seed_t;

  -- stash: request registers
  hash_seed: seed_t;
  request_rd: array [port_t] of request_t;
  request_wr: array [port_t] of request_t;
  request_cancel: boolean;
  request_init: boolean;
  request_seed: seed_t;

  -- stash: loop state, and each entry's view of the request registers
  entries: array [entry_t] of entry_rec_t;
  view: array [entry_t] of view_t;
  port_free: count_t;
  seed: seed_t;
  init_busy: boolean;
  walk: 0..WORD_COUNT;
  bank_reset: boolean;

  -- banks
  words: array [word_t] of data_t;

  -- checker state
  shadow: array [index_t] of data_t;
  quiet: quiet_t;

-- index code 2 * row + low, and three indices leave out code 1
function code_of(i: index_t): 0..3;
begin
  if INDEX_COUNT = 3 & i > 0 then
    return i + 1;
  endif;
  return i;
end;

function row_of(i: index_t): row_t;
begin
  return code_of(i) / 2;
end;

function low_of(i: index_t): bank_t;
begin
  return code_of(i) % 2;
end;

function hash(i: index_t; s: seed_t): bank_t;
begin
  if s = 1 & row_of(i) = 1 then
    return 1 - low_of(i);
  endif;
  return low_of(i);
end;

function word_of(b: bank_t; r: row_t): word_t;
begin
  return 2 * r + b;
end;

function ready_out(): boolean;
begin
  return ready_q & !bank_reset & !port_init & !request_init & !init_busy;
end;

function free_count(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if !entries[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function holder(i: index_t): count_t;
var match: count_t;
begin
  match := STASH_DEPTH;
  for e: entry_t do
    if entries[e].valid then
      if entries[e].index = i then
        match := e;
      endif;
    endif;
  endfor;
  return match;
end;

procedure clear_entry(e: entry_t);
begin
  entries[e].valid := false;
  undefine entries[e].index;
  undefine entries[e].bank;
  undefine entries[e].data;
  undefine entries[e].age;
end;

ruleset rd0: 0..INDEX_COUNT; rd1: 0..INDEX_COUNT; wr0: 0..3; wr1: 0..1;
        index0: index_t; index1: index_t; data0: data_t; data1: data_t; reset: 0..1 do
rule "slot edge"
  (wr0 = 0 | ready_out()) & (wr1 = 0 | ready_out())
  & (port_wr_valid[0] | index0 = 0) & (port_wr_valid[1] | index1 = 0)
  & (request_wr[0].valid | data0 = 0) & (request_wr[1].valid | data1 = 0)
==>
var
  old: array [entry_t] of entry_rec_t;
  hit: array [entry_t] of boolean;
  taken: array [entry_t] of boolean;
  issued: array [port_t] of boolean;
  taken_accesses: 0..4;
  slot: array [bank_t] of array [access_t] of slot_access_t;
  lanes: lane_t;
  read_hit: array [port_t] of boolean;
  read_data: array [port_t] of data_t;
  write_valid: boolean;
  write_data: data_t;
  match: count_t;
  placed: boolean;
  next_age: count_t;
  drain: count_t;
  b: bank_t;
  r: row_t;
  in_request: 0..2;
  in_port: 0..2;
  granted: 0..2;
  need: 0..8;
  old_free: count_t;
  old_seed: seed_t;
  rank: count_t;
  quiet_slot: boolean;
begin
  -- edge 3: loop on the request registers
  old := entries;
  old_free := port_free;
  old_seed := seed;
  lanes := 0;
  next_age := STASH_DEPTH - free_count();
  for e: entry_t do
    hit[e] := false;
    taken[e] := false;
  endfor;
  for k: bank_t do
    for a: access_t do
      slot[k][a].kind := IDLE;
      undefine slot[k][a].port;
      undefine slot[k][a].row;
      undefine slot[k][a].data;
    endfor;
  endfor;

  -- reads chosen at edge 3 are hashed with the seed of edge 2
  if !READS_AT_EDGE_2 then
    for p: port_t do
      if p = 0 & rd0 < INDEX_COUNT then
        request_rd[p].valid := true;
        request_rd[p].index := rd0;
        request_rd[p].bank := hash(rd0, hash_seed);
      elsif p = 1 & rd1 < INDEX_COUNT then
        request_rd[p].valid := true;
        request_rd[p].index := rd1;
        request_rd[p].bank := hash(rd1, hash_seed);
      else
        request_rd[p].valid := false;
        undefine request_rd[p].index;
        undefine request_rd[p].bank;
      endif;
    endfor;
  endif;

  -- reads claim first, then search the old entries
  for p: port_t do
    read_hit[p] := false;
    undefine read_data[p];
    if request_rd[p].valid & !init_busy & !bank_reset then
      b := request_rd[p].bank;
      if slot[b][0].kind = IDLE then
        slot[b][0].kind := READ;
        slot[b][0].port := p;
        slot[b][0].row := row_of(request_rd[p].index);
      else
        assert slot[b][1].kind = IDLE "third access on a bank";
        slot[b][1].kind := READ;
        slot[b][1].port := p;
        slot[b][1].row := row_of(request_rd[p].index);
      endif;
      for e: entry_t do
        if old[e].valid then
          if old[e].index = request_rd[p].index then
            read_hit[p] := true;
            read_data[p] := old[e].data;
            cover "read hit" true;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- walker writes zero words while initialization runs
  if init_busy & !bank_reset then
    for a: access_t do
      if walk + a < WORD_COUNT then
        b := (walk + a) % 2;
        r := (walk + a) / 2;
        assert slot[b][0].kind = IDLE "walker meets a read";
        slot[b][0].kind := WRITE;
        slot[b][0].row := r;
        slot[b][0].data := 0;
        lanes := lanes + 1;
      endif;
    endfor;
  endif;

  -- table writes in port order: coalesce, bank, park
  -- The write search reads the entries' views, which were loaded with the request registers.
  for p: port_t do
    issued[p] := false;
    write_valid := request_wr[p].valid;
    if p = 0 & request_cancel & CANCEL_WR0 then
      write_valid := false;
    endif;
    if write_valid then
      if p = 0 then
        write_data := data0;
      else
        write_data := data1;
      endif;
      b := request_wr[p].bank;
      match := STASH_DEPTH;
      for e: entry_t do
        if old[e].valid then
          if view[e].hit[p] then
            match := e;
          endif;
        endif;
      endfor;
      if match < STASH_DEPTH then
        entries[match].data := write_data;
        hit[match] := true;
        cover "coalesce" true;
      elsif (!bank_reset | !BANK_RESET_PARKS) & lanes < LANE_COUNT & slot[b][1].kind = IDLE then
        if slot[b][0].kind = IDLE then
          slot[b][0].kind := WRITE;
          slot[b][0].row := row_of(request_wr[p].index);
          slot[b][0].data := write_data;
        else
          slot[b][1].kind := WRITE;
          slot[b][1].row := row_of(request_wr[p].index);
          slot[b][1].data := write_data;
        endif;
        lanes := lanes + 1;
        issued[p] := true;
      else
        placed := false;
        for e: entry_t do
          if !placed & !old[e].valid & !taken[e] then
            placed := true;
            taken[e] := true;
            entries[e].valid := true;
            entries[e].index := request_wr[p].index;
            entries[e].bank := b;
            entries[e].data := write_data;
            entries[e].age := next_age;
            next_age := next_age + 1;
          endif;
        endfor;
        assert placed "park finds the stash full";
        cover "park" true;
        cover p = 1 & taken[0] & taken[1] | p = 1 & STASH_DEPTH > 2 & (taken[0] | taken[1]) & taken[STASH_DEPTH - 1] "two parks in one slot";
        cover bank_reset "park while the banks are in reset";
      endif;
    endif;
  endfor;

  -- one drain: oldest entry not hit, with a free access and a free lane
  -- An entry's bank has a free access unless the reads and issued writes in its view take two.
  drain := STASH_DEPTH;
  if !bank_reset & !init_busy & lanes < LANE_COUNT then
    for e: entry_t do
      taken_accesses := 0;
      if old[e].valid then
        if READS_AT_EDGE_2 then
          taken_accesses := view[e].reads;
        else
          for p: port_t do
            if request_rd[p].valid then
              if request_rd[p].bank = old[e].bank then
                taken_accesses := taken_accesses + 1;
              endif;
            endif;
          endfor;
        endif;
        for p: port_t do
          if issued[p] & view[e].with[p] then
            taken_accesses := taken_accesses + 1;
          endif;
        endfor;
      endif;
      if old[e].valid & (!hit[e] | !DRAIN_HIT_MASK) & taken_accesses < 2 then
        if drain = STASH_DEPTH then
          drain := e;
        elsif old[e].age < old[drain].age then
          drain := e;
        endif;
      endif;
    endfor;
  endif;
  for e: entry_t do
    if old[e].valid & !bank_reset & !init_busy then
      cover lanes = LANE_COUNT & slot[old[e].bank][1].kind = IDLE & !hit[e] "drain waits for a lane";
      cover lanes < LANE_COUNT & slot[old[e].bank][1].kind = IDLE & hit[e] "hit entry kept from draining";
    endif;
  endfor;
  if drain < STASH_DEPTH then
    cover "drain" true;
    for p: port_t do
      cover read_hit[p] & request_rd[p].index = old[drain].index "read hit on the entry drained in its slot";
    endfor;
    b := old[drain].bank;
    if slot[b][0].kind = IDLE then
      slot[b][0].kind := WRITE;
      slot[b][0].row := row_of(old[drain].index);
      slot[b][0].data := old[drain].data;
    else
      assert slot[b][1].kind = IDLE "third access on a bank";
      slot[b][1].kind := WRITE;
      slot[b][1].row := row_of(old[drain].index);
      slot[b][1].data := old[drain].data;
    endif;
    lanes := lanes + 1;
    clear_entry(drain);
  endif;

  -- bank accesses, a before b, and a slice in reset drops its writes
  for k: bank_t do
    for a: access_t do
      if slot[k][a].kind = READ then
        if !read_hit[slot[k][a].port] then
          read_data[slot[k][a].port] := words[word_of(k, slot[k][a].row)];
        endif;
      elsif slot[k][a].kind = WRITE & !bank_reset then
        words[word_of(k, slot[k][a].row)] := slot[k][a].data;
      endif;
    endfor;
  endfor;

  -- merge: a read returns the newest write of an earlier slot
  for p: port_t do
    if request_rd[p].valid & !init_busy & !bank_reset then
      assert read_data[p] = shadow[request_rd[p].index] "read returns stale data";
    endif;
  endfor;

  -- reference: wr1 after wr0, so wr1 wins
  for p: port_t do
    if request_wr[p].valid then
      if p = 0 then
        shadow[request_wr[p].index] := data0;
      else
        shadow[request_wr[p].index] := data1;
      endif;
    endif;
  endfor;

  -- walker progress
  if init_busy then
    if bank_reset then
      cover walk > 0 "walker restarts after a bank reset";
      walk := 0;
    elsif walk + 2 >= WORD_COUNT then
      walk := 0;
      init_busy := false;
    else
      walk := walk + 2;
    endif;
  endif;

  -- initialization clear and seed load
  if request_init then
    cover request_wr[1].valid "clear with a write in its slot";
    cover free_count() < STASH_DEPTH & request_seed != seed "reseed with entries held";
    for e: entry_t do
      if CLEAR_BEATS_PARK | !taken[e] then
        clear_entry(e);
      endif;
    endfor;
    seed := request_seed;
    init_busy := true;
    walk := 0;
    for i: index_t do
      shadow[i] := 0;
    endfor;
  endif;

  -- age ranks without gaps
  for e: entry_t do
    if entries[e].valid then
      rank := 0;
      for f: entry_t do
        if entries[f].valid & f != e then
          if entries[f].age < entries[e].age then
            rank := rank + 1;
          endif;
        endif;
      endfor;
      old[e].age := rank;
    endif;
  endfor;
  for e: entry_t do
    if entries[e].valid then
      entries[e].age := old[e].age;
    endif;
  endfor;
  port_free := free_count();
  cover port_free = 0 "stash full";

  -- top: ready register with the reservation
  in_request := 0;
  for p: port_t do
    if request_wr[p].valid then
      in_request := in_request + 1;
    endif;
  endfor;
  in_port := 0;
  for p: port_t do
    if port_wr_valid[p] then
      in_port := in_port + 1;
    endif;
  endfor;
  granted := 0;
  if wr0 = 1 then
    granted := granted + 1;
  endif;
  if wr1 = 1 then
    granted := granted + 1;
  endif;
  need := 2;
  if COUNT_REQUEST then
    need := need + in_request;
  endif;
  if COUNT_PORT then
    need := need + in_port;
  endif;
  if COUNT_GRANT then
    need := need + granted;
  endif;
  ready_q := old_free >= need;

  -- edge 2: hash with the seed from before this edge, compare write indices
  for p: port_t do
    request_wr[p].valid := port_wr_valid[p];
    undefine request_wr[p].index;
    undefine request_wr[p].bank;
  endfor;
  if port_wr_valid[0] then
    request_wr[0].index := index0;
    request_wr[0].bank := hash(index0, old_seed);
  endif;
  if port_wr_valid[1] then
    request_wr[1].index := index1;
    request_wr[1].bank := hash(index1, old_seed);
  endif;
  request_cancel := port_wr_valid[0] & port_wr_valid[1] & index0 = index1;
  for p: port_t do
    if READS_AT_EDGE_2 & p = 0 & rd0 < INDEX_COUNT then
      request_rd[p].valid := true;
      request_rd[p].index := rd0;
      request_rd[p].bank := hash(rd0, old_seed);
    elsif READS_AT_EDGE_2 & p = 1 & rd1 < INDEX_COUNT then
      request_rd[p].valid := true;
      request_rd[p].index := rd1;
      request_rd[p].bank := hash(rd1, old_seed);
    else
      request_rd[p].valid := false;
      undefine request_rd[p].index;
      undefine request_rd[p].bank;
    endif;
  endfor;
  if READS_AT_EDGE_2 then
    undefine hash_seed;
  else
    hash_seed := old_seed;
  endif;

  -- each held entry's view of the new request registers, a parked entry's from its write
  for e: entry_t do
    if !entries[e].valid then
      undefine view[e];
    elsif taken[e] & !VIEW_OF_PARK then
      for p: port_t do
        view[e].hit[p] := false;
        view[e].with[p] := false;
      endfor;
      view[e].reads := 0;
    else
      for p: port_t do
        view[e].hit[p] := false;
        view[e].with[p] := false;
        if request_wr[p].valid then
          view[e].hit[p] := entries[e].index = request_wr[p].index & !(p = 0 & request_cancel & CANCEL_WR0);
          view[e].with[p] := entries[e].bank = request_wr[p].bank;
        endif;
      endfor;
      view[e].reads := 0;
      for p: port_t do
        if READS_AT_EDGE_2 & request_rd[p].valid then
          if entries[e].bank = request_rd[p].bank then
            view[e].reads := view[e].reads + 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  request_init := port_init;
  if port_init then
    request_seed := port_seed;
  else
    undefine request_seed;
  endif;

  -- edge 1: handshake into the port registers
  port_wr_valid[0] := wr0 = 1;
  port_wr_valid[1] := wr1 = 1;
  port_init := wr0 >= 2;
  if wr0 >= 2 then
    port_seed := wr0 - 2;
  else
    undefine port_seed;
  endif;
  bank_reset := reset = 1;

  quiet_slot := rd0 = INDEX_COUNT & rd1 = INDEX_COUNT & wr0 = 0 & wr1 = 0 & reset = 0;
  if !quiet_slot then
    quiet := 0;
  elsif quiet < QUIET_LIMIT then
    quiet := quiet + 1;
  endif;
end;
end;

startstate "after initialization"
begin
  ready_q := true;
  for p: port_t do
    port_wr_valid[p] := false;
    request_wr[p].valid := false;
  endfor;
  port_init := false;
  request_cancel := false;
  request_init := false;
  for p: port_t do
    request_rd[p].valid := false;
  endfor;
  if !READS_AT_EDGE_2 then
    hash_seed := 0;
  endif;
  for e: entry_t do
    entries[e].valid := false;
  endfor;
  port_free := STASH_DEPTH;
  seed := 0;
  init_busy := false;
  walk := 0;
  bank_reset := false;
  for w: word_t do
    words[w] := 0;
  endfor;
  for i: index_t do
    shadow[i] := 0;
  endfor;
  quiet := 0;
end;

invariant "one entry per index"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].valid & entries[f].valid) -> entries[e].index != entries[f].index
  endforall endforall;

invariant "entry hashed with the current seed"
  forall e: entry_t do
    entries[e].valid -> entries[e].bank = hash(entries[e].index, seed)
  endforall;

invariant "stash and banks hold the newest data"
  init_busy | forall i: index_t do
    (holder(i) < STASH_DEPTH -> entries[holder(i)].data = shadow[i])
    & (holder(i) = STASH_DEPTH -> words[word_of(hash(i, seed), row_of(i))] = shadow[i])
  endforall;

invariant "free count matches the entries"
  port_free = free_count();

invariant "quiet ports empty the stash and raise ready"
  quiet = QUIET_LIMIT -> (free_count() = STASH_DEPTH & ready_out());
