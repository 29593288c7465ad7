-- stash requests as messages, slot bundles through an in-order channel

const
  STASH_DEPTH: 2;
  INDEX_COUNT: 4;
  WORD_COUNT: 4;
  CHANNEL_DEPTH: 2;
  LANE_COUNT: 2;

  -- rule variants, all true for the specified stash
  RESERVE_IN_FLIGHT: true;
  CANCEL_WR0: true;
  DRAIN_HIT_MASK: true;
  CLEAR_BEATS_PARK: true;

type
  index_t: 0..INDEX_COUNT - 1;
  entry_t: scalarset(STASH_DEPTH);
  count_t: 0..STASH_DEPTH;
  bank_t: 0..1;
  row_t: 0..1;
  word_t: 0..WORD_COUNT - 1;
  data_t: 0..1;
  seed_t: 0..1;
  port_t: 0..1;
  slot_t: 0..CHANNEL_DEPTH - 1;
  fill_t: 0..CHANNEL_DEPTH;

  entry_state_t: enum { FREE, HELD };
  home_t: enum { IN_BANK, IN_STASH };
  message_t: enum { PARK, UPDATE, DRAIN, FLUSH, DIRECT_WRITE };
  access_kind_t: enum { READ, WRITE, ZERO_WRITE };

  bundle_t: record
    wr_valid: array [port_t] of boolean;
    wr_index: array [port_t] of index_t;
    init: boolean;
    init_seed: seed_t;
  end;

  entry_rec_t: record
    state: entry_state_t;
    index: index_t;
    bank: bank_t;
    data: data_t;
  end;

var
  channel: array [slot_t] of bundle_t;
  fill: fill_t;
  entries: array [entry_t] of entry_rec_t;
  home: array [index_t] of home_t;
  words: array [word_t] of data_t;
  seed: seed_t;
  init_busy: boolean;
  walk: 0..WORD_COUNT;
  bank_reset: boolean;
  shadow: array [index_t] of data_t;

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

function hash(i: index_t; s: seed_t): bank_t;
begin
  if s = 1 & row_of(i) = 1 then
    return 1 - code_of(i) % 2;
  endif;
  return code_of(i) % 2;
end;

function word_of(b: bank_t; r: row_t): word_t;
begin
  return 2 * r + b;
end;

function free_count(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function reserved(): 0..2 * CHANNEL_DEPTH;
var n: 0..2 * CHANNEL_DEPTH;
begin
  n := 0;
  for k: slot_t do
    if k < fill then
      for p: port_t do
        if channel[k].wr_valid[p] then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function init_pending(): boolean;
begin
  return exists k: slot_t do k < fill & channel[k].init endexists;
end;

-- receivers

procedure to_entry(e: entry_t; m: message_t; i: index_t; b: bank_t; d: data_t);
begin
  switch entries[e].state
  case FREE:
    if m = PARK then
      entries[e].state := HELD;
      entries[e].index := i;
      entries[e].bank := b;
      entries[e].data := d;
    elsif m != FLUSH then
      error "unexpected message at a free entry";
    endif;
  case HELD:
    if m = UPDATE then
      entries[e].data := d;
    elsif m = DRAIN | m = FLUSH then
      entries[e].state := FREE;
      undefine entries[e].index;
      undefine entries[e].bank;
      undefine entries[e].data;
    else
      error "unexpected message at a held entry";
    endif;
  endswitch;
end;

procedure to_home(i: index_t; m: message_t);
begin
  switch home[i]
  case IN_BANK:
    if m = PARK then
      home[i] := IN_STASH;
    elsif m != DIRECT_WRITE & m != FLUSH then
      error "unexpected message for an index whose newest data is in its bank";
    endif;
  case IN_STASH:
    if m = DRAIN | m = FLUSH then
      home[i] := IN_BANK;
    elsif m != UPDATE then
      error "unexpected message for an index held in the stash";
    endif;
  endswitch;
end;

-- a bank word belongs to one index under the current seed, except for the walker's zero
procedure to_bank(k: access_kind_t; b: bank_t; i: index_t; d: data_t);
begin
  if bank_reset then
    error "bank access while the banks are in reset";
  endif;
  if k = WRITE then
    if hash(i, seed) != b then
      error "write to a word that another index owns";
    endif;
    words[word_of(b, row_of(i))] := d;
  endif;
end;

-- ports

ruleset wr0: 0..INDEX_COUNT + 2; wr1: 0..INDEX_COUNT do
rule "slot accepted"
  fill < CHANNEL_DEPTH
==>
var
  k: fill_t;
  wanted: 0..2;
  ready: boolean;
begin
  wanted := 0;
  if wr0 != 0 then
    wanted := wanted + 1;
  endif;
  if wr1 != 0 then
    wanted := wanted + 1;
  endif;
  ready := !bank_reset & !init_busy & !init_pending();
  if RESERVE_IN_FLIGHT then
    ready := ready & free_count() >= reserved() + wanted;
  else
    ready := ready & free_count() >= wanted;
  endif;
  if wanted = 0 | ready then
    k := fill;
    channel[k].wr_valid[0] := wr0 >= 1 & wr0 <= INDEX_COUNT;
    channel[k].wr_valid[1] := wr1 >= 1;
    undefine channel[k].wr_index;
    if channel[k].wr_valid[0] then
      channel[k].wr_index[0] := wr0 - 1;
    endif;
    if channel[k].wr_valid[1] then
      channel[k].wr_index[1] := wr1 - 1;
    endif;
    channel[k].init := wr0 > INDEX_COUNT;
    if channel[k].init then
      channel[k].init_seed := wr0 - INDEX_COUNT - 1;
    else
      undefine channel[k].init_seed;
    endif;
    fill := fill + 1;
  endif;
end;
end;

-- stash loop, one bundle per slot

ruleset rd0: 0..INDEX_COUNT; rd1: 0..INDEX_COUNT; data0: data_t; data1: data_t;
        pick: entry_t; drain_on: boolean do
rule "slot through the loop"
  fill > 0
  & (channel[0].wr_valid[0] | data0 = 0) & (channel[0].wr_valid[1] | data1 = 0)
==>
var
  bundle: bundle_t;
  old: array [entry_t] of entry_rec_t;
  hit: array [entry_t] of boolean;
  accesses: array [bank_t] of 0..3;
  lanes: 0..LANE_COUNT;
  served: boolean;
  index: index_t;
  b: bank_t;
  d: data_t;
  result: data_t;
  found: boolean;
  placed: boolean;
  cancel: boolean;
begin
  bundle := channel[0];
  for k: slot_t do
    if k + 1 < fill then
      channel[k] := channel[k + 1];
    endif;
  endfor;
  fill := fill - 1;
  undefine channel[fill];

  old := entries;
  for e: entry_t do
    hit[e] := false;
  endfor;
  for k: bank_t do
    accesses[k] := 0;
  endfor;
  lanes := 0;
  served := !init_busy & !bank_reset;

  -- reads first, against the entries of the previous slot
  for p: port_t do
    if (p = 0 & rd0 < INDEX_COUNT) | (p = 1 & rd1 < INDEX_COUNT) then
      if p = 0 then
        index := rd0;
      else
        index := rd1;
      endif;
      if served then
        b := hash(index, seed);
        assert accesses[b] < 2 "third access on a bank";
        accesses[b] := accesses[b] + 1;
        to_bank(READ, b, index, 0);
        result := words[word_of(b, row_of(index))];
        for e: entry_t do
          if old[e].state = HELD then
            if old[e].index = index then
              result := old[e].data;
            endif;
          endif;
        endfor;
        assert result = shadow[index] "read returns stale data";
        cover result != words[word_of(b, row_of(index))] "read served from the stash";
      endif;
    endif;
  endfor;

  -- writes
  cancel := bundle.wr_valid[0] & bundle.wr_valid[1];
  if cancel then
    cancel := bundle.wr_index[0] = bundle.wr_index[1];
  endif;
  for p: port_t do
    if bundle.wr_valid[p] & !(p = 0 & cancel & CANCEL_WR0) then
      if init_busy then
        error "write reaches the loop during initialization";
      endif;
      index := bundle.wr_index[p];
      b := hash(index, seed);
      if p = 0 then
        d := data0;
      else
        d := data1;
      endif;
      found := false;
      for e: entry_t do
        if old[e].state = HELD then
          if old[e].index = index then
            found := true;
            hit[e] := true;
            to_entry(e, UPDATE, index, b, d);
          endif;
        endif;
      endfor;
      if found then
        to_home(index, UPDATE);
        cover "coalesce" true;
      elsif !bank_reset & accesses[b] < 2 & lanes < LANE_COUNT then
        accesses[b] := accesses[b] + 1;
        lanes := lanes + 1;
        to_home(index, DIRECT_WRITE);
        to_bank(WRITE, b, index, d);
      else
        placed := false;
        for e: entry_t do
          if !placed & entries[e].state = FREE then
            placed := true;
            to_entry(e, PARK, index, b, d);
          endif;
        endfor;
        assert placed "park finds the stash full";
        to_home(index, PARK);
        cover "park" true;
        cover free_count() = 0 "park takes the last free entry";
        cover bank_reset "park while the banks are in reset";
      endif;
    endif;
  endfor;

  -- one drain of any eligible entry, age order is not needed for ordering
  if drain_on & !bank_reset & !init_busy & old[pick].state = HELD then
    cover hit[pick] & accesses[old[pick].bank] < 2 & lanes < LANE_COUNT "hit entry kept from draining";
    if (!hit[pick] | !DRAIN_HIT_MASK) & accesses[old[pick].bank] < 2 & lanes < LANE_COUNT then
      accesses[old[pick].bank] := accesses[old[pick].bank] + 1;
      lanes := lanes + 1;
      to_bank(WRITE, old[pick].bank, old[pick].index, old[pick].data);
      to_entry(pick, DRAIN, old[pick].index, old[pick].bank, old[pick].data);
      to_home(old[pick].index, DRAIN);
      cover "drain" true;
    endif;
  endif;

  -- reference: wr1 after wr0
  for p: port_t do
    if bundle.wr_valid[p] then
      if p = 0 then
        shadow[bundle.wr_index[p]] := data0;
      else
        shadow[bundle.wr_index[p]] := data1;
      endif;
    endif;
  endfor;

  -- initialization clear and seed load
  if bundle.init then
    cover free_count() < STASH_DEPTH "clear with entries held";
    for e: entry_t do
      if CLEAR_BEATS_PARK | old[e].state = HELD then
        if entries[e].state = HELD then
          to_home(entries[e].index, FLUSH);
        endif;
        to_entry(e, FLUSH, 0, 0, 0);
      endif;
    endfor;
    seed := bundle.init_seed;
    init_busy := true;
    walk := 0;
    for i: index_t do
      shadow[i] := 0;
    endfor;
  endif;
end;
end;

-- initialization walker

rule "walker writes zero"
  init_busy & !bank_reset
==>
begin
  to_bank(ZERO_WRITE, walk % 2, 0, 0);
  words[walk] := 0;
  walk := walk + 1;
  if walk = WORD_COUNT then
    walk := 0;
    init_busy := false;
  endif;
end;

-- resets

rule "bank reset asserted"
  !bank_reset
==>
begin
  bank_reset := true;
end;

rule "bank reset released"
  bank_reset
==>
begin
  bank_reset := false;
  if init_busy then
    cover walk > 0 "walker restarts after a bank reset";
    walk := 0;
  endif;
end;

rule "slot reset"
  true
==>
begin
  for e: entry_t do
    if entries[e].state = HELD then
      to_home(entries[e].index, FLUSH);
    endif;
    to_entry(e, FLUSH, 0, 0, 0);
  endfor;
  fill := 0;
  undefine channel;
  seed := 0;
  init_busy := true;
  walk := 0;
  for i: index_t do
    shadow[i] := 0;
  endfor;
end;

startstate "after initialization"
begin
  fill := 0;
  undefine channel;
  for e: entry_t do
    entries[e].state := FREE;
  endfor;
  for i: index_t do
    home[i] := IN_BANK;
    shadow[i] := 0;
  endfor;
  for w: word_t do
    words[w] := 0;
  endfor;
  seed := 0;
  init_busy := false;
  walk := 0;
  bank_reset := false;
end;

invariant "one entry per index"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].state = HELD & entries[f].state = HELD) -> entries[e].index != entries[f].index
  endforall endforall;

invariant "entry hashed with the current seed"
  forall e: entry_t do
    entries[e].state = HELD -> entries[e].bank = hash(entries[e].index, seed)
  endforall;

invariant "home agrees with the entries"
  forall i: index_t do
    (home[i] = IN_STASH) = (exists e: entry_t do entries[e].state = HELD & entries[e].index = i endexists)
  endforall;

invariant "stash and banks hold the newest data"
  init_busy | forall i: index_t do
    (home[i] = IN_STASH -> forall e: entry_t do
       (entries[e].state = HELD & entries[e].index = i) -> entries[e].data = shadow[i] endforall)
    & (home[i] = IN_BANK -> words[word_of(hash(i, seed), row_of(i))] = shadow[i])
  endforall;

liveness "stash can empty with ports ready"
  free_count() = STASH_DEPTH & !init_busy & !bank_reset;
