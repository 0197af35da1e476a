const
  TONES : 2;
  AREAS : 2;

  -- replay_start is 8 cycles ahead of tone_sop at the pins, 2 after the bank read
  LEAD : 6;
  GAP : 16;

  -- from a pilot tone in the intake register, 2 cycles to the partition pins and
  -- then up to the 12 that the pilot unit may take for its last grid write
  GRID_FIRST : 4;
  GRID_LAST : 14;
  REPLAY_END : LEAD + 3 * TONES + AREAS - 2;

type
  tone_count : 0..TONES + 1;
  tone_index : 0..TONES - 1;
  slot_index : 0..2;
  bank_index : 0..1;
  pilot_index : 0..2;
  symbol_number : 1..11;
  burst_kind : enum { KIND_DROPPED, KIND_PILOT, KIND_DATA };
  replay_group : enum { GROUP_NONE, GROUP_A, GROUP_B, GROUP_C };
  replay_phase : enum { REPLAY_IDLE, REPLAY_DUE, REPLAY_RUNNING, REPLAY_ABORTING };
  write_entry : record
    valid : boolean;
    slot : slot_index;
    tone : tone_index;
    current : boolean;
  end;

var
  -- intake
  started : boolean;
  burst_open : boolean;
  burst_kind_now : burst_kind;
  burst_symbol : symbol_number;
  burst_tones : tone_count;
  tone_bank : bank_index;
  last_pilot : 0..10;
  pilot_good : array [pilot_index] of boolean;
  late_bank : bank_index;

  -- symbol buffer
  buffered : replay_group;
  slot_valid : array [slot_index] of boolean;
  write_pipe : array [1..2] of write_entry;

  -- replay controller
  replay : replay_phase;
  replay_now : replay_group;
  replay_wait : 0..GAP;
  replay_position : 0..REPLAY_END;
  replay_keep : array [slot_index] of boolean;
  replay_bank : bank_index;
  abort_age : 1..2;

  -- pilot unit grid writes, as cycles left before the first and after the last
  grid_first : array [bank_index] of 0..GRID_FIRST;
  grid_last : array [bank_index] of 0..GRID_LAST;

  -- what each slot and grid bank really holds
  slot_owner : array [slot_index] of symbol_number;
  slot_good : array [slot_index] of boolean;
  word_owned : array [slot_index] of array [tone_index] of boolean;
  bank_pilot : array [bank_index] of 0..10;
  bank_good : array [bank_index] of boolean;

-- symbol classes

function is_pilot(symbol : symbol_number) : boolean;
begin
  return symbol = 2 | symbol = 6 | symbol = 10;
end;

function pilot_of(symbol : symbol_number) : pilot_index;
begin
  return symbol / 4;
end;

function group_of(symbol : symbol_number) : replay_group;
begin
  if symbol >= 3 & symbol <= 5 then
    return GROUP_A;
  elsif symbol >= 7 & symbol <= 9 then
    return GROUP_B;
  else
    return GROUP_C;
  end;
end;

function slot_of(symbol : symbol_number) : slot_index;
begin
  switch group_of(symbol)
  case GROUP_A:
    return symbol - 3;
  case GROUP_B:
    return symbol - 7;
  else
    return 0;
  end;
end;

function opening_pilot(group : replay_group) : symbol_number;
begin
  switch group
  case GROUP_A:
    return 2;
  case GROUP_B:
    return 6;
  else
    return 10;
  end;
end;

function closing_pilot(group : replay_group) : 0..10;
begin
  switch group
  case GROUP_A:
    return 6;
  case GROUP_B:
    return 10;
  else
    return 0;
  end;
end;

function later_pilot(group : replay_group) : symbol_number;
begin
  if group = GROUP_A then
    return 6;
  else
    return 10;
  end;
end;

function group_symbols(group : replay_group) : 1..3;
begin
  if group = GROUP_C then
    return 1;
  else
    return 3;
  end;
end;

function symbol_in_slot(group : replay_group; slot : slot_index) : symbol_number;
begin
  switch group
  case GROUP_A:
    return 3 + slot;
  case GROUP_B:
    return 7 + slot;
  else
    return 11;
  end;
end;

function replay_last(group : replay_group) : 0..REPLAY_END;
begin
  return LEAD + group_symbols(group) * TONES + AREAS - 2;
end;

-- buffer and replay bookkeeping

procedure forget_slot(slot : slot_index);
begin
  undefine slot_owner[slot];
  undefine slot_good[slot];
  undefine word_owned[slot];
end;

procedure discard_buffered();
begin
  for s : slot_index do
    slot_valid[s] := false;
    forget_slot(s);
  end;
  buffered := GROUP_NONE;
end;

procedure clear_replay();
begin
  replay := REPLAY_IDLE;
  undefine replay_now;
  undefine replay_wait;
  undefine replay_position;
  undefine replay_keep;
  undefine replay_bank;
  undefine abort_age;
end;

procedure make_due(group : replay_group);
begin
  assert replay = REPLAY_IDLE "replay made due while another is active";
  replay := REPLAY_DUE;
  replay_now := group;
  replay_wait := 0;
end;

procedure check_grid(group : replay_group; bank : bank_index);
begin
  assert !isundefined(bank_pilot[bank])
       & bank_pilot[bank] = later_pilot(group)
       & bank_good[bank]
    "replay reads a later pilot that is not its own good pilot";
  if group != GROUP_C then
    assert !isundefined(bank_pilot[1 - bank])
         & bank_pilot[1 - bank] = opening_pilot(group)
         & bank_good[1 - bank]
      "replay reads an earlier pilot that is not its own good pilot";
  end;
end;

procedure replay_marker(slot : slot_index);
begin
  replay_keep[slot] := slot_valid[slot];
  replay_bank := late_bank;
  check_grid(replay_now, replay_bank);
  if !slot_valid[slot] then
    cover "symbol replayed with keep low" true;
  end;
end;

-- intake

procedure forward_pilot_tone();
begin
  if grid_last[tone_bank] = 0 then
    grid_first[tone_bank] := GRID_FIRST - 1;
  end;
  grid_last[tone_bank] := GRID_LAST;
end;

procedure write_tone(tone : tone_index);
begin
  write_pipe[1].valid := true;
  write_pipe[1].slot := slot_of(burst_symbol);
  write_pipe[1].tone := tone;
  write_pipe[1].current := true;
end;

procedure end_burst();
var
  good : boolean;
  any_valid : boolean;
begin
  good := burst_tones = TONES;
  if !good then
    cover "burst of the wrong length" true;
  end;

  switch burst_kind_now
  case KIND_PILOT:
    if good then
      assert tone_bank != late_bank "ownership moves to the bank it already names";
      late_bank := tone_bank;
      pilot_good[pilot_of(burst_symbol)] := true;
      bank_good[tone_bank] := true;
    end;
    if buffered != GROUP_NONE & closing_pilot(buffered) = burst_symbol then
      any_valid := false;
      for s : slot_index do
        any_valid := any_valid | slot_valid[s];
      end;
      if good & any_valid then
        make_due(buffered);
      else
        discard_buffered();
      end;
    end;
  case KIND_DATA:
    if good then
      slot_valid[slot_of(burst_symbol)] := true;
      slot_good[slot_of(burst_symbol)] := true;
      if burst_symbol = 11 then
        make_due(GROUP_C);
      end;
    else
      forget_slot(slot_of(burst_symbol));
    end;
  else
  end;

  burst_open := false;
  undefine burst_kind_now;
  undefine burst_symbol;
  undefine burst_tones;
  undefine tone_bank;
end;

procedure start_burst(new_subframe : boolean; symbol : symbol_number);
var
  slot : slot_index;
begin
  -- a burst wins over a due or running replay
  if replay = REPLAY_DUE then
    cover "due replay abandoned" true;
    discard_buffered();
    clear_replay();
  elsif replay = REPLAY_RUNNING then
    cover "running replay abandoned" true;
    if is_pilot(symbol) then
      cover "running replay abandoned by a pilot" true;
    end;
    discard_buffered();
    replay := REPLAY_ABORTING;
    abort_age := 2;
    undefine replay_wait;
    undefine replay_position;
    undefine replay_keep;
  end;

  -- rule 1: subframe change
  if new_subframe | !started then
    started := true;
    last_pilot := 0;
    for p : pilot_index do
      pilot_good[p] := false;
    end;
    discard_buffered();
    undefine bank_pilot;
    undefine bank_good;
  end;

  burst_open := true;
  burst_symbol := symbol;
  burst_tones := 1;
  burst_kind_now := KIND_DROPPED;

  -- rule 4: pilot (symbol 1 stands for the bursts that rules 2 and 3 drop)
  if is_pilot(symbol) then
    if symbol <= last_pilot then
      discard_buffered();
    else
      burst_kind_now := KIND_PILOT;
      tone_bank := 1 - late_bank;
      last_pilot := symbol;
      if buffered != GROUP_NONE & closing_pilot(buffered) != symbol then
        discard_buffered();
      end;
      bank_pilot[tone_bank] := symbol;
      bank_good[tone_bank] := false;
      forward_pilot_tone();
    end;

  -- rule 5: data
  elsif symbol != 1 then
    if !(pilot_good[pilot_of(opening_pilot(group_of(symbol)))]
         & last_pilot = opening_pilot(group_of(symbol))) then
      discard_buffered();
    else
      if buffered != GROUP_NONE & buffered != group_of(symbol) then
        discard_buffered();
      end;
      burst_kind_now := KIND_DATA;
      slot := slot_of(symbol);
      slot_valid[slot] := false;
      buffered := group_of(symbol);
      slot_owner[slot] := symbol;
      slot_good[slot] := false;
      for k : tone_index do
        word_owned[slot][k] := false;
      end;
      for i : 1..2 do
        if write_pipe[i].valid & write_pipe[i].slot = slot then
          write_pipe[i].current := false;
        end;
      end;
      write_tone(0);
    end;
  end;
end;

procedure next_tone();
begin
  if burst_tones < TONES then
    switch burst_kind_now
    case KIND_PILOT:
      forward_pilot_tone();
    case KIND_DATA:
      write_tone(burst_tones);
    else
    end;
  end;
  if burst_tones <= TONES then
    burst_tones := burst_tones + 1;
  else
    cover "burst longer than a symbol" true;
  end;
end;

-- one core clock edge

procedure clock_edge(valid : boolean; sop : boolean; new_subframe : boolean; symbol : symbol_number);
var
  buffer_read : array [0..AREAS - 1] of boolean;
  grid_read : boolean;
  g : 0..REPLAY_END;
  slot : slot_index;
  group_symbol : symbol_number;
  position : 0..REPLAY_END;
  last : 0..REPLAY_END;
begin
  -- bank accesses in this edge
  for b : 0..AREAS - 1 do
    buffer_read[b] := false;
  end;
  grid_read := false;
  if replay = REPLAY_RUNNING then
    position := replay_position;
    for a : 0..AREAS - 1 do
      if position >= LEAD + a
         & position - LEAD - a < group_symbols(replay_now) * TONES then
        g := position - LEAD - a;
        assert !buffer_read[g % AREAS] "two reads on one buffer bank";
        buffer_read[g % AREAS] := true;
        grid_read := true;
        slot := g / TONES;
        if replay_keep[slot] then
          group_symbol := symbol_in_slot(replay_now, slot);
          assert !isundefined(slot_owner[slot])
               & slot_owner[slot] = group_symbol
               & slot_good[slot]
               & word_owned[slot][g % TONES]
            "replayed tone is not from the good burst of its symbol";
        end;
      end;
    end;
  elsif replay = REPLAY_ABORTING then
    -- reads already issued end one edge after the abandon in the buffer and two in the grid
    if abort_age = 2 then
      for b : 0..AREAS - 1 do
        buffer_read[b] := true;
      end;
    end;
    grid_read := true;
  end;

  if write_pipe[2].valid then
    assert !buffer_read[write_pipe[2].tone % AREAS] "buffer bank read and written in one cycle";
    if !isundefined(slot_owner[write_pipe[2].slot]) then
      word_owned[write_pipe[2].slot][write_pipe[2].tone] := write_pipe[2].current;
      if !write_pipe[2].current then
        cover "last tone of a burst lands in a slot that the next burst has taken" true;
      end;
    end;
    if replay = REPLAY_ABORTING then
      cover "first tone of the abandoning burst written" true;
    end;
  end;

  for b : bank_index do
    if grid_first[b] = 0 & grid_last[b] > 0 then
      if replay = REPLAY_RUNNING | replay = REPLAY_ABORTING then
        if b = replay_bank | replay_now != GROUP_C then
          assert !grid_read "grid bank read and written in one cycle";
          assert false "pilot writes a grid bank that a running replay reads";
        end;
      end;
    end;
  end;

  -- replay controller, from the intake state before the edge
  switch replay
  case REPLAY_DUE:
    if replay_wait < GAP - 1 then
      replay_wait := replay_wait + 1;
    elsif !burst_open then
      replay := REPLAY_RUNNING;
      replay_position := 0;
      for s : slot_index do
        undefine replay_keep[s];
      end;
      undefine replay_wait;
      replay_marker(0);
    end;
  case REPLAY_RUNNING:
    last := replay_last(replay_now);
    if replay_position = last then
      switch replay_now
      case GROUP_A:
        cover "replay A runs to its end" true;
      case GROUP_B:
        cover "replay B runs to its end" true;
      else
        cover "replay C runs to its end" true;
      end;
      discard_buffered();
      clear_replay();
    else
      replay_position := replay_position + 1;
      if replay_position % TONES = 0 & replay_position / TONES < group_symbols(replay_now) then
        replay_marker(replay_position / TONES);
      end;
    end;
  case REPLAY_ABORTING:
    if abort_age = 1 then
      clear_replay();
    else
      abort_age := abort_age - 1;
    end;
  else
  end;

  -- pipelines
  write_pipe[2] := write_pipe[1];
  write_pipe[1].valid := false;
  undefine write_pipe[1].slot;
  undefine write_pipe[1].tone;
  undefine write_pipe[1].current;
  for b : bank_index do
    if grid_last[b] > 0 then
      grid_last[b] := grid_last[b] - 1;
      if grid_first[b] > 0 then
        grid_first[b] := grid_first[b] - 1;
      end;
    else
      grid_first[b] := 0;
    end;
  end;

  -- intake, where the end of a burst is taken before the start of packet that ends it
  if burst_open & (!valid | sop) then
    if sop then
      cover "burst ends at the next start of packet" true;
    end;
    end_burst();
  end;
  if valid & sop then
    start_burst(new_subframe, symbol);
  elsif valid & burst_open then
    next_tone();
  end;
end;

procedure reset_core();
begin
  started := false;
  burst_open := false;
  undefine burst_kind_now;
  undefine burst_symbol;
  undefine burst_tones;
  undefine tone_bank;
  last_pilot := 0;
  for p : pilot_index do
    pilot_good[p] := false;
  end;
  late_bank := 0;

  buffered := GROUP_NONE;
  for s : slot_index do
    slot_valid[s] := false;
  end;
  for i : 1..2 do
    write_pipe[i].valid := false;
    undefine write_pipe[i].slot;
    undefine write_pipe[i].tone;
    undefine write_pipe[i].current;
  end;

  clear_replay();

  for b : bank_index do
    grid_first[b] := 0;
    grid_last[b] := 0;
  end;

  undefine slot_owner;
  undefine slot_good;
  undefine word_owned;
  undefine bank_pilot;
  undefine bank_good;
end;

startstate "power-on"
begin
  reset_core();
end;

-- the buffer and grid contents survive, but nothing of theirs may be used again
rule "core reset"
  started
==>
begin
  reset_core();
end;

rule "no tone"
begin
  clock_edge(false, false, false, 1);
end;

rule "tone"
begin
  clock_edge(true, false, false, 1);
end;

ruleset new_subframe : boolean; symbol : symbol_number do
rule "start of burst"
begin
  clock_edge(true, true, new_subframe, symbol);
end;
endruleset;

invariant "late bank holds a good pilot"
  !isundefined(bank_pilot[late_bank]) -> bank_good[late_bank];

liveness "controller returns to idle"
  replay = REPLAY_IDLE & !burst_open;

liveness "a replay can still run to its end"
  replay = REPLAY_RUNNING & replay_position = replay_last(replay_now);

invariant "no replay is due while a burst is open"
  replay = REPLAY_DUE -> !burst_open;

cover "pilot written while the previous pilot is still being written"
  grid_last[0] > 0 & grid_last[1] > 0;
