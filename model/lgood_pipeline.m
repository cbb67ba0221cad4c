-- upstream lgood path of hub receive, one rule firing per clk_ll cycle,
-- against a hub transmitter that keeps its own window and credits

const
  SEQ_COUNT: 8;
  CREDIT_MAX: 4;
  ENTRY_COUNT: 4;
  SLOT_COUNT: 2;
  REPLY_LIMIT: 5;

type
  seq_t: 0..SEQ_COUNT - 1;
  distance_t: 0..SEQ_COUNT - 1;
  credit_t: 0..CREDIT_MAX;
  entry_t: 0..ENTRY_COUNT - 1;
  entry_count_t: 0..ENTRY_COUNT;
  slot_count_t: 0..SLOT_COUNT;

  word_kind_t: enum { WORD_NONE, WORD_HEADER, WORD_PAYLOAD };

  -- outcome of a word, where payload words keep their header's
  decision_t: enum {
    DECIDE_NONE,
    DECIDE_DROP,
    DECIDE_LBAD,
    DECIDE_ERROR,
    DECIDE_LGOOD,
    DECIDE_TAKE,
    DECIDE_SKIP
  };

  payload_mode_t: enum { PAYLOAD_NONE, PAYLOAD_TAKE, PAYLOAD_SKIP };

  word_t: record
    kind: word_kind_t;
    crc_good: boolean;
    seq: seq_t;
    dph: boolean;
    lrty: boolean;
    reference: decision_t;
    decision: decision_t;
  end;

  command_kind_t: enum { COMMAND_NONE, COMMAND_LGOOD, COMMAND_LBAD,
                         COMMAND_LRTY, COMMAND_LCRD };
  command_t: record
    kind: command_kind_t;
    arg: seq_t;
    age: 0..REPLY_LIMIT;
  end;

  hub_action_t: enum { SEND_NOTHING, SEND_NEW, SEND_NEW_DPH, SEND_AGAIN,
                       SEND_PAYLOAD };

  -- receive state as written by stage 3
  state_t: record
    expected: seq_t;
    waiting: boolean;
    held: credit_t;
    write: entry_t;
    used: entry_count_t;
    slots: slot_count_t;
    payload: payload_mode_t;
  end;

var
  -- pipeline registers
  input_word: word_t;
  check_word: word_t;
  select_command: command_t;
  output_command: command_t;
  ready: boolean;

  -- receive state and header buffer
  rx: state_t;
  rx_entry: array [entry_t] of seq_t;
  rx_read: entry_t;
  rx_next_read: seq_t;
  lrty_request: boolean;

  -- unpipelined reference judge
  reference: state_t;

  -- hub transmitter
  hub_oldest: seq_t;
  hub_send: seq_t;
  hub_next: seq_t;
  hub_dph: array [seq_t] of boolean;
  hub_credits: credit_t;
  hub_lbad: boolean;
  hub_in_packet: boolean;

function distance(first: seq_t; last: seq_t): distance_t;
begin
  return (last + SEQ_COUNT - first) % SEQ_COUNT;
end;

function following(value: seq_t): seq_t;
begin
  return (value + 1) % SEQ_COUNT;
end;

-- sequential judge, with the lrty of the same cycle applied first

function judge(var state: state_t; word: word_t; strict: boolean): decision_t;
var decision: decision_t;
begin
  if word.lrty then
    if strict & !state.waiting then
      error "lrty without an lbad";
    end;
    state.waiting := false;
  end;

  switch word.kind
  case WORD_NONE:
    decision := DECIDE_NONE;
  case WORD_PAYLOAD:
    switch state.payload
    case PAYLOAD_TAKE:
      decision := DECIDE_TAKE;
    case PAYLOAD_SKIP:
      decision := DECIDE_SKIP;
    else
      decision := DECIDE_ERROR;
    end;
    state.payload := PAYLOAD_NONE;
  case WORD_HEADER:
    if state.waiting then
      decision := DECIDE_DROP;
    elsif !word.crc_good then
      decision := DECIDE_LBAD;
    elsif word.seq != state.expected | state.held = 0 then
      decision := DECIDE_ERROR;
    else
      decision := DECIDE_LGOOD;
    end;
    state.payload := PAYLOAD_SKIP;
    switch decision
    case DECIDE_LBAD:
      state.waiting := true;
    case DECIDE_LGOOD:
      state.expected := following(state.expected);
      state.held := state.held - 1;
      state.write := (state.write + 1) % ENTRY_COUNT;
      state.used := state.used + 1;
      if word.dph then
        if strict & state.slots = SLOT_COUNT then
          error "dph taken with no free slot";
        end;
        state.slots := state.slots + 1;
        state.payload := PAYLOAD_TAKE;
      else
        state.payload := PAYLOAD_NONE;
      end;
    end;
  end;
  return decision;
end;

-- stage 3 state update for a word already judged in stage 2

procedure apply(var state: state_t; word: word_t);
begin
  if word.lrty then
    state.waiting := false;
  end;

  if word.kind = WORD_PAYLOAD then
    state.payload := PAYLOAD_NONE;
  end;

  switch word.decision
  case DECIDE_DROP:
    state.payload := PAYLOAD_SKIP;
  case DECIDE_ERROR:
    if word.kind = WORD_HEADER then
      state.payload := PAYLOAD_SKIP;
    end;
  case DECIDE_LBAD:
    state.waiting := true;
    state.payload := PAYLOAD_SKIP;
  case DECIDE_LGOOD:
    assert state.used < ENTRY_COUNT "header buffer overrun";
    assert state.held > 0 "accepted header without a credit";
    state.expected := following(state.expected);
    state.held := state.held - 1;
    state.write := (state.write + 1) % ENTRY_COUNT;
    state.used := state.used + 1;
    if word.dph then
      assert state.slots < SLOT_COUNT "dph accepted with no free slot";
      state.slots := state.slots + 1;
      state.payload := PAYLOAD_TAKE;
    else
      state.payload := PAYLOAD_NONE;
    end;
  end;
end;

function lcrd_in_flight(): 0..2;
var count: 0..2;
begin
  count := 0;
  if select_command.kind = COMMAND_LCRD then
    count := count + 1;
  end;
  if output_command.kind = COMMAND_LCRD then
    count := count + 1;
  end;
  return count;
end;

function may_take_slot(word: word_t): boolean;
begin
  return word.kind = WORD_HEADER & word.crc_good & word.dph
         & word.decision != DECIDE_DROP & word.decision != DECIDE_LBAD
         & word.decision != DECIDE_ERROR;
end;

procedure clear_word(var word: word_t);
begin
  undefine word;
  word.kind := WORD_NONE;
  word.lrty := false;
  word.reference := DECIDE_NONE;
  word.decision := DECIDE_NONE;
end;

procedure clear_command(var command: command_t);
begin
  undefine command;
  command.kind := COMMAND_NONE;
end;

startstate "enter u0"
begin
  clear_word(input_word);
  clear_word(check_word);
  clear_command(select_command);
  clear_command(output_command);
  ready := true;

  rx.expected := 0;
  rx.waiting := false;
  rx.held := 0;
  rx.write := 0;
  rx.used := 0;
  rx.slots := 0;
  rx.payload := PAYLOAD_NONE;
  undefine rx_entry;
  rx_read := 0;
  rx_next_read := 0;
  lrty_request := false;

  reference := rx;

  hub_oldest := 0;
  hub_send := 0;
  hub_next := 0;
  undefine hub_dph;
  hub_credits := 0;
  hub_lbad := false;
  hub_in_packet := false;
end;

ruleset action: hub_action_t; corrupt: boolean; lrty: boolean;
        free_entry: boolean; free_slot: boolean; request: boolean do
  rule "cycle"
    -- hub side: a word only while ready, lrty only after an lbad, and
    -- no header between the lbad and its lrty
    (action = SEND_NOTHING | ready)
    & (action = SEND_NEW | action = SEND_NEW_DPH | action = SEND_AGAIN | !corrupt)
    & (!lrty | hub_lbad)
    & (action = SEND_NOTHING | action = SEND_PAYLOAD | !hub_lbad | lrty)
    & (action != SEND_PAYLOAD | hub_in_packet)
    & (action = SEND_NOTHING | action = SEND_PAYLOAD | !hub_in_packet)
    & ((action != SEND_NEW & action != SEND_NEW_DPH)
       | (hub_send = hub_next & hub_credits > 0
          & distance(hub_oldest, hub_next) < CREDIT_MAX))
    & (action != SEND_AGAIN | hub_send != hub_next)
    -- adapter side: the encapsulator frees an entry or a slot, hub
    -- transmit asks for an lrty of its own
    & (!free_entry | rx.used > 0)
    & (!free_slot | rx.slots > (rx.payload = PAYLOAD_TAKE ? 1 : 0))
    & (!request | !lrty_request)
  ==>
  var word: word_t;
  var view: state_t;
  var next_rx: state_t;
  var decision: decision_t;
  var command: command_t;
  var slots_ahead: 0..SLOT_COUNT + 1;
  begin
    -- word on the pins
    clear_word(word);
    word.lrty := lrty;
    switch action
    case SEND_NEW, SEND_NEW_DPH, SEND_AGAIN:
      word.kind := WORD_HEADER;
      word.crc_good := !corrupt;
      if !corrupt then
        word.seq := hub_send;
        if action = SEND_AGAIN then
          word.dph := hub_dph[hub_send];
        else
          word.dph := action = SEND_NEW_DPH;
        end;
      end;
    case SEND_PAYLOAD:
      word.kind := WORD_PAYLOAD;
    end;

    -- the reference judge takes the word at once, and since this hub
    -- keeps every rule, a link error means a rule is wrong
    word.reference := judge(reference, word, true);
    if word.reference = DECIDE_ERROR then
      error "link error with a hub that keeps the rules";
    end;

    -- stage 2 judges the input register against the state as stage 3
    -- will leave it
    view := rx;
    apply(view, check_word);
    decision := judge(view, input_word, false);
    if decision != input_word.reference then
      error "pipeline and reference judge disagree";
    end;

    -- stage 3 writes the buffer and the state and selects the command
    next_rx := rx;
    apply(next_rx, check_word);
    if check_word.decision = DECIDE_LGOOD then
      rx_entry[rx.write] := check_word.seq;
    end;
    clear_command(command);
    switch check_word.decision
    case DECIDE_LGOOD:
      command.kind := COMMAND_LGOOD;
      command.arg := check_word.seq;
      command.age := 3;
    case DECIDE_LBAD:
      command.kind := COMMAND_LBAD;
      command.arg := 0;
      command.age := 3;
    else
      if lrty_request then
        command.kind := COMMAND_LRTY;
        command.arg := 0;
        lrty_request := false;
      elsif next_rx.held < CREDIT_MAX & next_rx.held < ENTRY_COUNT - next_rx.used then
        command.kind := COMMAND_LCRD;
        command.arg := 0;
        next_rx.held := next_rx.held + 1;
      end;
    end;
    if request then
      lrty_request := true;
    end;

    -- encapsulator side
    if free_entry then
      if rx_entry[rx_read] != rx_next_read then
        error "header stored twice, lost or out of order";
      end;
      undefine rx_entry[rx_read];
      rx_read := (rx_read + 1) % ENTRY_COUNT;
      rx_next_read := following(rx_next_read);
      next_rx.used := next_rx.used - 1;
    end;
    if free_entry then
      reference.used := reference.used - 1;
    end;
    if free_slot then
      next_rx.slots := next_rx.slots - 1;
      reference.slots := reference.slots - 1;
    end;

    -- hub_up_ready for the next cycle is a register that cannot see the
    -- word on the pins, so it counts the dph headers in the input and
    -- check registers, which take their slots only in stage 3
    input_word.decision := decision;
    slots_ahead := next_rx.slots;
    if may_take_slot(input_word) then
      slots_ahead := slots_ahead + 1;
    end;
    ready := slots_ahead < SLOT_COUNT;

    -- hub sees the output register at the same edge
    switch output_command.kind
    case COMMAND_LGOOD:
      if hub_oldest = hub_next | output_command.arg != hub_oldest then
        error "lgood out of order";
      end;
      if output_command.age > REPLY_LIMIT then
        error "reply later than its limit";
      end;
      hub_oldest := following(hub_oldest);
    case COMMAND_LBAD:
      if hub_oldest = hub_next | hub_lbad then
        error "unexpected lbad";
      end;
      hub_lbad := true;
    case COMMAND_LCRD:
      if hub_credits = CREDIT_MAX then
        error "lcrd beyond four credits";
      end;
      hub_credits := hub_credits + 1;
      reference.held := reference.held + 1;
    end;

    -- hub transmitter
    if lrty then
      hub_lbad := false;
    end;
    switch action
    case SEND_NEW, SEND_NEW_DPH:
      hub_dph[hub_next] := action = SEND_NEW_DPH;
      hub_next := following(hub_next);
      hub_send := hub_next;
      hub_credits := hub_credits - 1;
      hub_in_packet := action = SEND_NEW_DPH;
    case SEND_AGAIN:
      hub_in_packet := hub_dph[hub_send];
      hub_send := following(hub_send);
    case SEND_PAYLOAD:
      hub_in_packet := false;
    end;
    if output_command.kind = COMMAND_LBAD then
      hub_send := hub_oldest;
    end;
    if output_command.kind = COMMAND_LGOOD then
      undefine hub_dph[(hub_oldest + SEQ_COUNT - 1) % SEQ_COUNT];
    end;

    -- registers
    output_command := select_command;
    if output_command.kind != COMMAND_NONE & !isundefined(output_command.age) then
      output_command.age := output_command.age + 1;
    end;
    select_command := command;
    check_word := input_word;
    input_word := word;
    rx := next_rx;
  end;
end;

-- credits

invariant "credits within free entries"
  rx.held <= ENTRY_COUNT - rx.used;

invariant "credits consistent"
  rx.held = hub_credits + lcrd_in_flight() + distance(rx.expected, hub_next);

invariant "slots within their count"
  rx.slots <= SLOT_COUNT;

-- progress, with the pipeline empty and every header acknowledged and
-- read out

liveness "all headers acknowledged and read"
  hub_oldest = hub_next & !hub_lbad & !hub_in_packet
  & input_word.kind = WORD_NONE & check_word.kind = WORD_NONE
  & select_command.kind != COMMAND_LGOOD & select_command.kind != COMMAND_LBAD
  & output_command.kind != COMMAND_LGOOD & output_command.kind != COMMAND_LBAD
  & rx.used = 0 & !rx.waiting;
