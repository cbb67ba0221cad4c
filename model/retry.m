-- the downstream direction stands for both, since the upstream one runs
-- the same rules with the roles swapped

const
  SEQ_COUNT: 8;
  CREDIT_MAX: 4;
  SLOT_COUNT: 4;
  TX_DEPTH: 5;
  HUB_DEPTH: 4;
  DN_DEPTH: 3;
  UP_DEPTH: 3;
  RECOVERY_MAX: 2;

type
  seq_t: 0..SEQ_COUNT - 1;
  distance_t: 0..SEQ_COUNT - 1;
  tag_t: 0..SEQ_COUNT - 1;
  slot_t: 0..SLOT_COUNT - 1;
  slot_count_t: 0..SLOT_COUNT;
  credit_t: 0..CREDIT_MAX;
  credit_index_t: 0..CREDIT_MAX - 1;

  tx_entry_t: record
    tag: tag_t;
    dph: boolean;
    slot: slot_t;
  end;

  dn_kind_t: enum { DN_HEADER, DN_PAYLOAD, DN_LRTY };
  dn_message_t: record
    kind: dn_kind_t;
    corrupt: boolean;
    seq: seq_t;
    tag: tag_t;
    dph: boolean;
    data: tag_t;
  end;

  up_kind_t: enum { UP_LGOOD, UP_LBAD, UP_LCRD };
  up_message_t: record
    kind: up_kind_t;
    arg: seq_t;
  end;

  -- what the payload words after the last header do
  payload_mode_t: enum { PAYLOAD_NONE, PAYLOAD_TAKE, PAYLOAD_SKIP };

var
  -- adapter transmitter
  tx_entry: array [seq_t] of tx_entry_t;
  tx_release: seq_t;
  tx_read: seq_t;
  tx_fresh: seq_t;
  tx_write: seq_t;
  tx_credits: credit_t;
  tx_lrty_pending: boolean;
  tx_resync: boolean;
  tx_next_tag: tag_t;

  -- payload being read from its slot
  tx_payload_active: boolean;
  tx_payload_slot: slot_t;
  tx_payload_tag: tag_t;
  tx_payload_acked: boolean;

  -- downstream data slots, numbered from the oldest occupied one
  slot_data: array [slot_t] of tag_t;
  slot_used: slot_count_t;

  -- link channels
  dn_queue: array [0..DN_DEPTH - 1] of dn_message_t;
  dn_count: 0..DN_DEPTH;
  up_queue: array [0..UP_DEPTH - 1] of up_message_t;
  up_count: 0..UP_DEPTH;

  -- hub receiver, with credit indices counted from the one the adapter
  -- expects next
  hub_expected: seq_t;
  hub_waiting: boolean;
  hub_held: credit_t;
  hub_credit_index: credit_index_t;
  hub_advertise: boolean;
  hub_payload: payload_mode_t;
  hub_count: 0..HUB_DEPTH;
  hub_next_tag: tag_t;

  recoveries: 0..RECOVERY_MAX;

function distance(first: seq_t; last: seq_t): distance_t;
begin
  return (last + SEQ_COUNT - first) % SEQ_COUNT;
end;

function following(value: seq_t): seq_t;
begin
  return (value + 1) % SEQ_COUNT;
end;

function preceding(value: seq_t): seq_t;
begin
  return (value + SEQ_COUNT - 1) % SEQ_COUNT;
end;

function lcrd_in_flight(): 0..UP_DEPTH;
var count: 0..UP_DEPTH;
begin
  count := 0;
  for i: 0..UP_DEPTH - 1 do
    if i < up_count & up_queue[i].kind = UP_LCRD then
      count := count + 1;
    end;
  end;
  return count;
end;

-- channel access

procedure dn_push(message: dn_message_t);
begin
  assert dn_count < DN_DEPTH "adapter to hub channel overflow";
  dn_queue[dn_count] := message;
  dn_count := dn_count + 1;
end;

procedure dn_pop();
begin
  for i: 0..DN_DEPTH - 2 do
    dn_queue[i] := dn_queue[i + 1];
  end;
  undefine dn_queue[DN_DEPTH - 1];
  dn_count := dn_count - 1;
end;

procedure up_push(kind: up_kind_t; arg: seq_t);
begin
  assert up_count < UP_DEPTH "hub to adapter channel overflow";
  up_queue[up_count].kind := kind;
  up_queue[up_count].arg := arg;
  up_count := up_count + 1;
end;

procedure up_pop();
begin
  for i: 0..UP_DEPTH - 2 do
    up_queue[i] := up_queue[i + 1];
  end;
  undefine up_queue[UP_DEPTH - 1];
  up_count := up_count - 1;
end;

-- release the oldest slot and number the others down by one

procedure release_slot(slot: slot_t);
begin
  assert slot_used > 0 & slot = 0 "slot released out of order";
  if tx_payload_active then
    if tx_payload_slot = 0 then
      error "slot released while its payload is read";
    end;
    tx_payload_slot := tx_payload_slot - 1;
  end;
  for index: seq_t do
    if distance(tx_release, index) < distance(tx_release, tx_write)
       & tx_entry[index].dph then
      if tx_entry[index].slot = 0 then
        error "slot released while its header is unacknowledged";
      end;
      tx_entry[index].slot := tx_entry[index].slot - 1;
    end;
  end;
  for i: 0..SLOT_COUNT - 2 do
    if i + 1 < slot_used then
      slot_data[i] := slot_data[i + 1];
    end;
  end;
  undefine slot_data[slot_used - 1];
  slot_used := slot_used - 1;
end;

-- acknowledge the oldest unacknowledged header

procedure acknowledge();
var dph: boolean;
var slot: slot_t;
begin
  assert tx_release != tx_fresh "acknowledged header not sent";
  dph := tx_entry[tx_release].dph;
  undefine slot;
  if dph then
    slot := tx_entry[tx_release].slot;
  end;
  undefine tx_entry[tx_release];
  tx_release := following(tx_release);

  if dph then
    -- the slot stays owned while its payload is still being read
    if tx_payload_active & tx_payload_slot = slot then
      tx_payload_acked := true;
    else
      release_slot(slot);
    end;
  end;
end;

-- last payload word read, which releases the slot of an acknowledged header

procedure end_payload();
var slot: slot_t;
var acked: boolean;
begin
  slot := tx_payload_slot;
  acked := tx_payload_acked;
  tx_payload_active := false;
  undefine tx_payload_slot;
  undefine tx_payload_tag;
  tx_payload_acked := false;
  if acked then
    release_slot(slot);
  end;
end;

startstate "power on"
begin
  undefine tx_entry;
  tx_release := 0;
  tx_read := 0;
  tx_fresh := 0;
  tx_write := 0;
  tx_credits := 0;
  tx_lrty_pending := false;
  tx_resync := true;
  tx_next_tag := 0;
  tx_payload_active := false;
  undefine tx_payload_slot;
  undefine tx_payload_tag;
  tx_payload_acked := false;

  undefine slot_data;
  slot_used := 0;

  undefine dn_queue;
  dn_count := 0;
  undefine up_queue;
  up_count := 0;

  hub_expected := 0;
  hub_waiting := false;
  hub_held := 0;
  hub_credit_index := 0;
  hub_advertise := true;
  hub_payload := PAYLOAD_NONE;
  hub_count := 0;
  hub_next_tag := 0;

  recoveries := 0;
end;

-- new headers from the decapsulator

ruleset dph: boolean do
  rule "store header"
    distance(tx_release, tx_write) < TX_DEPTH & (!dph | slot_used < SLOT_COUNT)
  ==>
  begin
    tx_entry[tx_write].tag := tx_next_tag;
    tx_entry[tx_write].dph := dph;
    if dph then
      tx_entry[tx_write].slot := slot_used;
      slot_data[slot_used] := tx_next_tag;
      slot_used := slot_used + 1;
    end;
    tx_write := following(tx_write);
    tx_next_tag := following(tx_next_tag);
  end;
end;

-- adapter sends

rule "send lrty"
  tx_lrty_pending & dn_count < DN_DEPTH
==>
var message: dn_message_t;
begin
  undefine message;
  message.kind := DN_LRTY;
  message.corrupt := false;
  dn_push(message);
  tx_lrty_pending := false;
end;

ruleset corrupt: boolean do
  rule "send header"
    !tx_resync & !tx_lrty_pending & !tx_payload_active & tx_read != tx_write
    & (tx_read != tx_fresh | tx_credits > 0) & dn_count < DN_DEPTH
  ==>
  var message: dn_message_t;
  begin
    undefine message;
    message.kind := DN_HEADER;
    message.corrupt := corrupt;
    if !corrupt then
      message.seq := tx_read;
      message.tag := tx_entry[tx_read].tag;
    end;
    message.dph := tx_entry[tx_read].dph;
    dn_push(message);

    if tx_read = tx_fresh then
      tx_credits := tx_credits - 1;
      tx_fresh := following(tx_fresh);
    end;
    if tx_entry[tx_read].dph then
      tx_payload_active := true;
      tx_payload_slot := tx_entry[tx_read].slot;
      tx_payload_tag := tx_entry[tx_read].tag;
      tx_payload_acked := false;
    end;
    tx_read := following(tx_read);
  end;
end;

rule "send payload"
  tx_payload_active & dn_count < DN_DEPTH
==>
var message: dn_message_t;
begin
  undefine message;
  message.kind := DN_PAYLOAD;
  message.corrupt := false;
  message.data := slot_data[tx_payload_slot];
  dn_push(message);
  end_payload();
end;

-- adapter receives a link command

rule "adapter takes lgood"
  up_count > 0 & up_queue[0].kind = UP_LGOOD
==>
var sequence: seq_t;
begin
  sequence := up_queue[0].arg;
  up_pop();
  if tx_resync then
    -- advertised sequence number of the last header the hub accepted
    if sequence != preceding(tx_release) then
      if distance(tx_release, sequence) >= distance(tx_release, tx_fresh) then
        error "advertised lgood outside the unacknowledged headers";
      end;
      while sequence != preceding(tx_release) do
        acknowledge();
      end;
    end;
    tx_resync := false;
    tx_read := tx_release;
    tx_fresh := tx_release;
  else
    if tx_release = tx_fresh then
      error "lgood with nothing unacknowledged";
    end;
    if sequence != tx_release then
      error "lgood out of order";
    end;
    assert tx_read != tx_release "lgood for a header not sent again since its lbad";
    acknowledge();
  end;
end;

rule "adapter takes lbad"
  up_count > 0 & up_queue[0].kind = UP_LBAD
==>
begin
  up_pop();
  if tx_resync then
    error "lbad before the advertised lgood";
  end;
  if tx_release = tx_fresh then
    error "lbad with nothing unacknowledged";
  end;
  if tx_lrty_pending then
    error "second lbad before lrty";
  end;
  tx_lrty_pending := true;
  tx_read := tx_release;
end;

rule "adapter takes lcrd"
  up_count > 0 & up_queue[0].kind = UP_LCRD
==>
var index: seq_t;
begin
  index := up_queue[0].arg;
  up_pop();
  if tx_resync then
    error "lcrd before the advertised lgood";
  end;
  if tx_credits = CREDIT_MAX then
    error "lcrd beyond four credits";
  end;
  if index != 0 then
    error "lcrd index out of turn";
  end;
  tx_credits := tx_credits + 1;

  -- renumber the indices from the next one the adapter expects
  hub_credit_index := (hub_credit_index + CREDIT_MAX - 1) % CREDIT_MAX;
  for i: 0..UP_DEPTH - 1 do
    if i < up_count & up_queue[i].kind = UP_LCRD then
      up_queue[i].arg := (up_queue[i].arg + CREDIT_MAX - 1) % CREDIT_MAX;
    end;
  end;
end;

-- hub sends

rule "hub advertises"
  hub_advertise & up_count < UP_DEPTH
==>
begin
  up_push(UP_LGOOD, preceding(hub_expected));
  hub_advertise := false;
end;

rule "hub sends lcrd"
  !hub_advertise & hub_held < CREDIT_MAX & hub_held < HUB_DEPTH - hub_count
  & up_count < UP_DEPTH
==>
begin
  up_push(UP_LCRD, hub_credit_index);
  hub_held := hub_held + 1;
  hub_credit_index := (hub_credit_index + 1) % CREDIT_MAX;
end;

-- hub receives a header

rule "hub takes header"
  dn_count > 0 & dn_queue[0].kind = DN_HEADER & up_count < UP_DEPTH
==>
var message: dn_message_t;
begin
  message := dn_queue[0];
  dn_pop();
  if hub_payload = PAYLOAD_TAKE then
    error "header inside a payload";
  end;
  if hub_advertise then
    error "header before the advertised lgood";
  end;

  if hub_waiting then
    hub_payload := PAYLOAD_SKIP;
  elsif message.corrupt then
    up_push(UP_LBAD, 0);
    hub_waiting := true;
    hub_payload := PAYLOAD_SKIP;
  else
    if message.seq != hub_expected then
      error "sequence error";
    end;
    if hub_held = 0 then
      error "header without a credit";
    end;
    if message.tag != hub_next_tag then
      error "header accepted out of order or twice";
    end;
    assert hub_count < HUB_DEPTH "hub entries overrun";
    up_push(UP_LGOOD, message.seq);
    if message.dph then
      hub_payload := PAYLOAD_TAKE;
    else
      hub_payload := PAYLOAD_NONE;
    end;
    hub_count := hub_count + 1;
    hub_next_tag := following(hub_next_tag);
    hub_held := hub_held - 1;
    hub_expected := following(hub_expected);
  end;
end;

-- payload words keep the decision taken for their header, even when an
-- lrty arrives between the two

rule "hub takes payload"
  dn_count > 0 & dn_queue[0].kind = DN_PAYLOAD
==>
var data: tag_t;
begin
  data := dn_queue[0].data;
  dn_pop();
  switch hub_payload
  case PAYLOAD_NONE:
    error "payload without a header";
  case PAYLOAD_SKIP:
    hub_payload := PAYLOAD_NONE;
  case PAYLOAD_TAKE:
    if data != preceding(hub_next_tag) then
      error "payload data is not its header's";
    end;
    hub_payload := PAYLOAD_NONE;
  end;
end;

rule "hub takes lrty"
  dn_count > 0 & dn_queue[0].kind = DN_LRTY
==>
begin
  dn_pop();
  if !hub_waiting then
    error "lrty without an lbad";
  end;
  hub_waiting := false;
end;

-- hub link layer frees its oldest entry, and since entries leave in the
-- order they were accepted, order is checked at acceptance

rule "hub frees entry"
  hub_count > 1 | (hub_count = 1 & hub_payload != PAYLOAD_TAKE)
==>
begin
  hub_count := hub_count - 1;
end;

-- recovery and entry into u0: words in flight are lost, both sides drop
-- the credits of the other, restart the credit index, forget a pending
-- lbad or lrty, and the hub advertises its last accepted header

-- recoveries are limited in number, but one taken at power on changes
-- nothing, so every state is also reached with none left, and there the
-- liveness check must find progress without their help

rule "recovery"
  recoveries < RECOVERY_MAX
==>
begin
  recoveries := recoveries + 1;

  undefine dn_queue;
  dn_count := 0;
  undefine up_queue;
  up_count := 0;

  tx_credits := 0;
  tx_lrty_pending := false;
  tx_resync := true;
  tx_read := tx_release;
  if tx_payload_active then
    end_payload();
  end;

  hub_held := 0;
  hub_credit_index := 0;
  hub_waiting := false;
  hub_advertise := true;
  hub_payload := PAYLOAD_NONE;
end;

-- ownership

invariant "unacknowledged dph owns its slot"
  forall index: seq_t do
    distance(tx_release, index) < distance(tx_release, tx_write)
    & tx_entry[index].dph
    ->
    !isundefined(slot_data[tx_entry[index].slot])
    & slot_data[tx_entry[index].slot] = tx_entry[index].tag
  end;

invariant "payload slot owned while read"
  tx_payload_active
  ->
  !isundefined(slot_data[tx_payload_slot])
  & slot_data[tx_payload_slot] = tx_payload_tag;

-- credits and pointers

invariant "pointer order"
  distance(tx_release, tx_read) <= distance(tx_release, tx_fresh)
  & distance(tx_release, tx_fresh) <= distance(tx_release, tx_write);

invariant "at most four unacknowledged"
  distance(tx_release, tx_fresh) <= CREDIT_MAX;

invariant "hub credits within its free entries"
  hub_held <= HUB_DEPTH - hub_count;

invariant "credits consistent"
  !tx_resync & !hub_advertise
  ->
  hub_held = tx_credits + lcrd_in_flight() + distance(hub_expected, tx_fresh);

-- progress, with every stored header acknowledged and accepted

liveness "all headers delivered and acknowledged"
  tx_release = tx_write & !tx_resync & !tx_lrty_pending & !tx_payload_active
  & dn_count = 0 & up_count = 0 & hub_count = 0 & !hub_waiting
  & hub_next_tag = tx_next_tag;
