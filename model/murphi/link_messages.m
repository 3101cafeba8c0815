const
  SEQ_MOD: 8;
  HALF: 4;
  STORE_SLOTS: 3;
  QUEUE_SLOTS: 2;
  PACKETS: 3;
  NULLIFIED_PACKET: 1;
  CHANNEL_DEPTH: 3;
  CONTROL_DEPTH: 2;
  FAULTS: 1;
  CHECK_PROGRESS: 1;
  REPLY_CHAIN: 3;

  -- 0 gives the rules as first written, 1 the change; FIX_INIT_REPLY 1 is a
  -- reply flag in INIT and 2 the rule kept, which answers INIT(seen=1) in UP
  -- only until the partner has been heard from; FIX_RESET_QUIET 2 is a
  -- variant without the quiet time
  FIX_INIT_CREDIT: 1;
  FIX_INIT_REPLY: 2;
  FIX_RESET_QUIET: 1;

type
  seq_t: 0..SEQ_MOD-1;
  data_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  store_count_t: 0..STORE_SLOTS;
  queue_count_t: 0..QUEUE_SLOTS;
  channel_count_t: 0..CHANNEL_DEPTH;

  link_state_t: enum { DOWN_SEND, SEEN_SEND, UP };
  word_kind_t: enum { HEADER, TRAILER, ACK, NAK, INIT };
  crc_t: enum { CRC_GOOD, CRC_INVERTED, CRC_FAILED };
  slot_status_t: enum { SLOT_OPEN, SLOT_GOOD, SLOT_INVERTED, SLOT_FAILED, SLOT_ENDED };
  open_t: enum { OPEN_NONE, OPEN_ACCEPT, OPEN_NO_SLOT, OPEN_BEHIND, OPEN_AHEAD };

  -- data, corrupt, orphan and depth (how many replies led to this INIT) are
  -- observer fields, not wires
  word_t: record
    kind: word_kind_t;
    seq: seq_t;
    data: data_t;
    corrupt: boolean;
    crc: crc_t;
    orphan: boolean;
    seen: boolean;
    reply: boolean;
    depth: 0..REPLY_CHAIN;
    credit: seq_t;
  end;

  channel_t: record
    words: array [0..CHANNEL_DEPTH-1] of word_t;
    count: channel_count_t;
  end;

  store_entry_t: record
    data: data_t;
    bad: boolean;
  end;

  sender_t: record
    state: link_state_t;
    init_sent: boolean;
    reply_due: boolean;
    reply_depth: 0..REPLY_CHAIN;
    store: array [0..STORE_SLOTS-1] of store_entry_t;
    count: store_count_t;
    oldest: seq_t;
    first_unsent: store_count_t;
    send_pointer: store_count_t;
    went_back: seq_t;
    charged: seq_t;
    credit: seq_t;
    quiet: boolean;
    -- heard is kept only under the INIT reply rule that uses it
    heard: boolean;
    ack_due: boolean;
    in_packet: boolean;
    trailer_crc: crc_t;
    trailer_orphan: boolean;
  end;

  queue_entry_t: record
    data: data_t;
    status: slot_status_t;
    credit_on_drain: boolean;
  end;

  receiver_t: record
    state: link_state_t;
    quiet: boolean;
    heard: boolean;
    init_sent: boolean;
    reply_due: boolean;
    reply_depth: 0..REPLY_CHAIN;
    expected: seq_t;
    nak_sent: boolean;
    credit: seq_t;
    queue: array [0..QUEUE_SLOTS-1] of queue_entry_t;
    queued: queue_count_t;
    open: open_t;
    open_corrupt: boolean;
    ack_due: boolean;
    nak_due: boolean;
    nak_value: seq_t;
  end;

var
  sender: sender_t;
  receiver: receiver_t;
  to_receiver: channel_t;
  to_sender: channel_t;

  -- observer
  offered: count_t;
  delivered_next: count_t;
  loss_allowed: array [data_t] of boolean;
  faults_left: 0..FAULTS;

function seq_add(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function has_room(var c: channel_t): boolean;
begin
  return c.count < CHANNEL_DEPTH;
end;

procedure push(var c: channel_t; w: word_t);
begin
  c.words[c.count] := w;
  c.count := c.count + 1;
end;

procedure remove_word(var c: channel_t; i: 0..CHANNEL_DEPTH-1);
begin
  for j := 0 to CHANNEL_DEPTH - 2 do
    if j >= i & j + 1 < c.count then
      c.words[j] := c.words[j + 1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.words[c.count];
end;

function blank_word(kind: word_kind_t): word_t;
var w: word_t;
begin
  undefine w;
  w.kind := kind;
  return w;
end;

function init_queued(var c: channel_t; seen: boolean): boolean;
begin
  return exists i: 0..CHANNEL_DEPTH-1 do
           i < c.count & c.words[i].kind = INIT & c.words[i].seen = seen end;
end;

function init_in_flight(): boolean;
begin
  return (exists i: 0..CHANNEL_DEPTH-1 do
            i < to_receiver.count & to_receiver.words[i].kind = INIT end)
       | (exists i: 0..CHANNEL_DEPTH-1 do
            i < to_sender.count & to_sender.words[i].kind = INIT end);
end;

-- sender side

procedure sender_clear();
begin
  for i := 0 to STORE_SLOTS - 1 do
    if i < sender.count then
      loss_allowed[sender.store[i].data] := true;
    end;
  end;
  undefine sender.store;
  sender.count := 0;
  sender.oldest := 0;
  sender.first_unsent := 0;
  sender.send_pointer := 0;
  undefine sender.went_back;
  sender.charged := 0;
  sender.reply_due := false;
  undefine sender.reply_depth;
  sender.ack_due := false;
  sender.heard := false;
end;

procedure sender_free(freed: store_count_t);
begin
  for i := 0 to STORE_SLOTS - 1 do
    if i + freed < sender.count then
      sender.store[i] := sender.store[i + freed];
    end;
  end;
  for i := 0 to STORE_SLOTS - 1 do
    if i >= sender.count - freed then
      undefine sender.store[i];
    end;
  end;
  if !isundefined(sender.went_back) then
    if seq_diff(sender.went_back, sender.oldest) < freed then
      undefine sender.went_back;
    end;
  end;
  sender.count := sender.count - freed;
  sender.first_unsent := sender.first_unsent - freed;
  if sender.send_pointer < freed then
    sender.send_pointer := 0;
  else
    sender.send_pointer := sender.send_pointer - freed;
  end;
  sender.oldest := seq_add(sender.oldest, freed);
end;

-- an acknowledge from the same session names the seq just behind the window
-- or one inside it; anything else is a word from another session
procedure sender_ack(a: seq_t);
var offset: seq_t;
begin
  offset := seq_diff(a, sender.oldest);
  if offset < sender.first_unsent then
    sender_free(offset + 1);
  else
    assert a = seq_add(sender.oldest, SEQ_MOD - 1) "acknowledge outside the session";
  end;
end;

procedure sender_go_back(n: seq_t);
begin
  sender.send_pointer := seq_diff(n, sender.oldest);
  sender.went_back := n;
end;

-- receiver side

procedure receiver_end_open();
begin
  if receiver.open = OPEN_ACCEPT then
    receiver.queue[receiver.queued - 1].status := SLOT_ENDED;
  end;
  receiver.open := OPEN_NONE;
  undefine receiver.open_corrupt;
end;

procedure receiver_nak();
begin
  if !receiver.nak_sent then
    receiver.nak_sent := true;
    receiver.nak_due := true;
    receiver.nak_value := receiver.expected;
  end;
end;

procedure receiver_clear();
begin
  receiver_end_open();
  receiver.expected := 0;
  receiver.nak_sent := false;
  receiver.credit := QUEUE_SLOTS - receiver.queued;
  if FIX_INIT_CREDIT = 1 then
    for i := 0 to QUEUE_SLOTS - 1 do
      if i < receiver.queued then
        receiver.queue[i].credit_on_drain := true;
      end;
    end;
  end;
  receiver.ack_due := false;
  receiver.nak_due := false;
  undefine receiver.nak_value;
  receiver.reply_due := false;
  undefine receiver.reply_depth;
  receiver.heard := false;
end;

procedure deliver(d: data_t);
begin
  assert d >= delivered_next "packet accepted twice or out of order";
  for i := 0 to PACKETS - 1 do
    if i >= delivered_next & i < d then
      assert loss_allowed[i] "packet lost while no reset intervened";
    end;
  end;
  delivered_next := d + 1;
end;

startstate "both ends after reset"
begin
  offered := 0;
  delivered_next := 0;
  for d: data_t do
    loss_allowed[d] := false;
  end;
  faults_left := FAULTS;

  undefine sender;
  sender.count := 0;
  sender.state := DOWN_SEND;
  sender.init_sent := false;
  sender.quiet := false;
  sender.in_packet := false;
  sender.credit := 0;
  sender_clear();

  undefine receiver;
  receiver.state := DOWN_SEND;
  receiver.init_sent := false;
  receiver.quiet := false;
  undefine receiver.queue;
  receiver.queued := 0;
  receiver.open := OPEN_NONE;
  receiver_clear();

  undefine to_receiver.words;
  to_receiver.count := 0;
  undefine to_sender.words;
  to_sender.count := 0;
end;

-- crossbar writes a packet into the transmit store

-- one packet of the run arrives nullified
rule "crossbar delivers a packet"
  offered < PACKETS & sender.count < STORE_SLOTS
==>
begin
  sender.store[sender.count].data := offered;
  sender.store[sender.count].bad := offered = NULLIFIED_PACKET;
  sender.count := sender.count + 1;
  offered := offered + 1;
end;

-- sender transmits

rule "sender sends a header"
  sender.state = UP & !sender.in_packet
  & sender.send_pointer < sender.count
  & (sender.send_pointer < sender.first_unsent
     | seq_diff(sender.credit, sender.charged) > 0)
  & has_room(to_receiver)
==>
var w: word_t;
    seq: seq_t;
begin
  seq := seq_add(sender.oldest, sender.send_pointer);
  w := blank_word(HEADER);
  w.seq := seq;
  w.data := sender.store[sender.send_pointer].data;
  w.corrupt := false;
  push(to_receiver, w);
  sender.in_packet := true;
  sender.trailer_orphan := false;
  if sender.store[sender.send_pointer].bad then
    sender.trailer_crc := CRC_INVERTED;
  else
    sender.trailer_crc := CRC_GOOD;
  end;
  if sender.send_pointer = sender.first_unsent then
    sender.first_unsent := sender.first_unsent + 1;
    sender.charged := seq_add(sender.charged, 1);
    if !isundefined(sender.went_back) then
      if sender.went_back = seq then
        undefine sender.went_back;
      end;
    end;
  end;
  sender.send_pointer := sender.send_pointer + 1;
end;

rule "sender sends a trailer"
  sender.in_packet & has_room(to_receiver)
==>
var w: word_t;
begin
  w := blank_word(TRAILER);
  w.crc := sender.trailer_crc;
  w.orphan := sender.trailer_orphan;
  push(to_receiver, w);
  sender.in_packet := false;
  undefine sender.trailer_crc;
  undefine sender.trailer_orphan;
end;

-- INIT repeats are slower than the link's flight time, so no two INIT
-- words of one kind are in flight together
rule "sender sends INIT"
  sender.state != UP & !sender.in_packet & has_room(to_receiver)
  & !init_queued(to_receiver, sender.state = SEEN_SEND)
==>
var w: word_t;
begin
  w := blank_word(INIT);
  w.seen := sender.state = SEEN_SEND;
  w.reply := false;
  w.depth := 0;
  w.credit := 0;
  push(to_receiver, w);
  sender.init_sent := true;
end;

rule "sender replies INIT"
  sender.reply_due & !sender.in_packet & has_room(to_receiver)
==>
var w: word_t;
begin
  w := blank_word(INIT);
  w.seen := true;
  w.reply := FIX_INIT_REPLY = 1;
  w.depth := sender.reply_depth;
  w.credit := 0;
  push(to_receiver, w);
  sender.reply_due := false;
  undefine sender.reply_depth;
end;

-- the sender's own ACK word carries nothing the model's receiver uses; it is
-- sent once on entering UP for the reply variant that listens for it
rule "sender sends ACK"
  sender.state = UP & sender.ack_due & !sender.in_packet & has_room(to_receiver)
==>
begin
  push(to_receiver, blank_word(ACK));
  sender.ack_due := false;
end;

-- replay timer may expire at any time while packets are unacknowledged
rule "replay timer expires"
  sender.state = UP & sender.first_unsent > 0
==>
begin
  sender_go_back(sender.oldest);
end;

-- sender receives control words

rule "sender receives a word"
  to_sender.count > 0
==>
var w: word_t;
begin
  w := to_sender.words[0];
  remove_word(to_sender, 0);
  if sender.quiet then
    return;
  end;
  switch w.kind
  case ACK:
    if sender.state = UP then
      sender.heard := FIX_INIT_REPLY = 2;
      sender.credit := w.credit;
      sender_ack(w.seq);
    end;
  case NAK:
    if sender.state = UP then
      sender.heard := FIX_INIT_REPLY = 2;
      sender.credit := w.credit;
      sender_ack(seq_add(w.seq, SEQ_MOD - 1));
      if seq_diff(w.seq, sender.oldest) < sender.first_unsent then
        if isundefined(sender.went_back) then
          sender_go_back(w.seq);
        elsif sender.went_back != w.seq then
          sender_go_back(w.seq);
        end;
      end;
    end;
  case INIT:
    switch sender.state
    case DOWN_SEND:
      if FIX_RESET_QUIET != 2 | (sender.init_sent & !w.reply) then
        sender.credit := w.credit;
        sender.state := SEEN_SEND;
        sender.init_sent := false;
      end;
    case SEEN_SEND:
      sender.credit := w.credit;
      if w.seen & sender.init_sent then
        sender.state := UP;
        sender.heard := false;
        sender.ack_due := FIX_INIT_REPLY = 2;
      end;
    case UP:
      if !w.seen then
        sender.credit := w.credit;
        sender_clear();
        sender.state := SEEN_SEND;
        sender.init_sent := false;
      elsif (FIX_INIT_REPLY = 0)
            | (FIX_INIT_REPLY = 1 & !w.reply)
            | (FIX_INIT_REPLY = 2 & !sender.heard) then
        if FIX_INIT_REPLY != 2 then
          assert w.depth < REPLY_CHAIN "INIT replies answer each other without end";
        end;
        sender.reply_due := true;
        if w.depth < REPLY_CHAIN then
          sender.reply_depth := w.depth + 1;
        else
          sender.reply_depth := REPLY_CHAIN;
        end;
      end;
    end;
  else
    error "sender got a word of the wrong direction";
  end;
end;

-- receiver processes words in arrival order

rule "receiver reads a word"
  to_receiver.count > 0
==>
var w: word_t;
    crc: crc_t;
    behind: seq_t;
    ahead: seq_t;
begin
  w := to_receiver.words[0];
  remove_word(to_receiver, 0);
  if receiver.quiet then
    return;
  end;
  switch w.kind
  case HEADER:
    if receiver.state = UP then
      receiver.heard := FIX_INIT_REPLY = 2;
      receiver_end_open();
      behind := seq_diff(receiver.expected, w.seq);
      ahead := seq_diff(w.seq, receiver.expected);
      if !w.corrupt then
        assert ahead < STORE_SLOTS | (behind >= 1 & behind <= STORE_SLOTS)
          "header from another session";
      end;
      receiver.open_corrupt := w.corrupt;
      if ahead = 0 then
        if receiver.queued < QUEUE_SLOTS then
          receiver.queue[receiver.queued].data := w.data;
          receiver.queue[receiver.queued].status := SLOT_OPEN;
          receiver.queue[receiver.queued].credit_on_drain := false;
          receiver.queued := receiver.queued + 1;
          receiver.open := OPEN_ACCEPT;
        else
          receiver.open := OPEN_NO_SLOT;
        end;
      elsif behind >= 1 & behind <= HALF then
        receiver.open := OPEN_BEHIND;
      else
        receiver.open := OPEN_AHEAD;
      end;
    end;

  case TRAILER:
    if receiver.state = UP then
      if receiver.open = OPEN_NONE then
        assert w.orphan "trailer without an open packet";
      else
        crc := w.crc;
        if w.orphan | receiver.open_corrupt then
          crc := CRC_FAILED;
        end;
        switch receiver.open
        case OPEN_ACCEPT:
          if crc = CRC_FAILED then
            receiver.queue[receiver.queued - 1].status := SLOT_FAILED;
            receiver_nak();
          else
            if crc = CRC_GOOD then
              receiver.queue[receiver.queued - 1].status := SLOT_GOOD;
            else
              receiver.queue[receiver.queued - 1].status := SLOT_INVERTED;
            end;
            deliver(receiver.queue[receiver.queued - 1].data);
            receiver.expected := seq_add(receiver.expected, 1);
            receiver.nak_sent := false;
            receiver.ack_due := true;
          end;
        case OPEN_NO_SLOT:
          if crc = CRC_FAILED then
            receiver_nak();
          end;
        case OPEN_BEHIND:
          if crc = CRC_FAILED then
            receiver_nak();
          else
            receiver.ack_due := true;
          end;
        case OPEN_AHEAD:
          receiver_nak();
        end;
        receiver.open := OPEN_NONE;
        undefine receiver.open_corrupt;
      end;
    end;

  case INIT:
    if receiver.state = UP then
      receiver_end_open();
    end;
    switch receiver.state
    case DOWN_SEND:
      if FIX_RESET_QUIET != 2 | (receiver.init_sent & !w.reply) then
        receiver.state := SEEN_SEND;
        receiver.init_sent := false;
      end;
    case SEEN_SEND:
      if w.seen & receiver.init_sent then
        receiver.state := UP;
        receiver.heard := false;
        receiver.ack_due := true;
      end;
    case UP:
      if !w.seen then
        receiver_clear();
        receiver.state := SEEN_SEND;
        receiver.init_sent := false;
      elsif (FIX_INIT_REPLY = 0)
            | (FIX_INIT_REPLY = 1 & !w.reply)
            | (FIX_INIT_REPLY = 2 & !receiver.heard) then
        if FIX_INIT_REPLY != 2 then
          assert w.depth < REPLY_CHAIN "INIT replies answer each other without end";
        end;
        receiver.reply_due := true;
        if w.depth < REPLY_CHAIN then
          receiver.reply_depth := w.depth + 1;
        else
          receiver.reply_depth := REPLY_CHAIN;
        end;
      end;
    end;
  case ACK:
    if receiver.state = UP then
      receiver.heard := FIX_INIT_REPLY = 2;
    end;
  else
    error "receiver got a word of the wrong direction";
  end;
end;

-- receiver transmits control words

rule "receiver sends INIT"
  receiver.state != UP & (to_sender.count < CONTROL_DEPTH)
  & !init_queued(to_sender, receiver.state = SEEN_SEND)
==>
var w: word_t;
begin
  w := blank_word(INIT);
  w.seen := receiver.state = SEEN_SEND;
  w.reply := false;
  w.depth := 0;
  w.credit := receiver.credit;
  push(to_sender, w);
  receiver.init_sent := true;
end;

rule "receiver replies INIT"
  receiver.reply_due & (to_sender.count < CONTROL_DEPTH)
==>
var w: word_t;
begin
  w := blank_word(INIT);
  w.seen := true;
  w.reply := FIX_INIT_REPLY = 1;
  w.depth := receiver.reply_depth;
  w.credit := receiver.credit;
  push(to_sender, w);
  receiver.reply_due := false;
  undefine receiver.reply_depth;
end;

rule "receiver sends NAK"
  receiver.nak_due & (to_sender.count < CONTROL_DEPTH)
==>
var w: word_t;
begin
  w := blank_word(NAK);
  w.seq := receiver.nak_value;
  w.credit := receiver.credit;
  push(to_sender, w);
  receiver.nak_due := false;
  undefine receiver.nak_value;
end;

-- an ACK word goes out when the counts changed or, as the idle refresh,
-- whenever the link is empty
rule "receiver sends ACK"
  receiver.state = UP & !receiver.nak_due
  & (receiver.ack_due | (to_sender.count = 0 & to_receiver.count = 0))
  & (to_sender.count < CONTROL_DEPTH)
==>
var w: word_t;
begin
  w := blank_word(ACK);
  w.seq := seq_add(receiver.expected, SEQ_MOD - 1);
  w.credit := receiver.credit;
  push(to_sender, w);
  receiver.ack_due := false;
end;

-- receive queue drains its oldest finished slot to the crossbar

rule "receive queue drains a slot"
  receiver.queued > 0 & receiver.queue[0].status != SLOT_OPEN
==>
begin
  if receiver.queue[0].status = SLOT_GOOD
     | receiver.queue[0].status = SLOT_INVERTED
     | receiver.queue[0].credit_on_drain then
    receiver.credit := seq_add(receiver.credit, 1);
    if receiver.state = UP then
      receiver.ack_due := true;
    end;
  end;
  for i := 0 to QUEUE_SLOTS - 2 do
    if i + 1 < receiver.queued then
      receiver.queue[i] := receiver.queue[i + 1];
    end;
  end;
  receiver.queued := receiver.queued - 1;
  undefine receiver.queue[receiver.queued];
end;

-- receive timeout: the open packet gets no more words
rule "receive timeout"
  receiver.state = UP & receiver.open != OPEN_NONE
  & to_receiver.count = 0 & !sender.in_packet
==>
begin
  receiver_end_open();
end;

-- faults

-- a word lost or damaged on the link is modeled as it reaches the front of
-- its channel, which is where the receiving end would see it

rule "link loses a word to the receiver"
  faults_left > 0 & to_receiver.count > 0
==>
begin
  faults_left := faults_left - 1;
  if to_receiver.words[0].kind = HEADER then
    if to_receiver.count > 1 then
      if to_receiver.words[1].kind = TRAILER then
        to_receiver.words[1].orphan := true;
      end;
    elsif sender.in_packet then
      sender.trailer_orphan := true;
    end;
  end;
  remove_word(to_receiver, 0);
end;

rule "link corrupts a packet trailer"
  faults_left > 0 & to_receiver.count > 0
  & to_receiver.words[0].kind = TRAILER
  & to_receiver.words[0].crc != CRC_FAILED
==>
begin
  faults_left := faults_left - 1;
  to_receiver.words[0].crc := CRC_FAILED;
end;

-- the header is checked only by the trailer's CRC, so a damaged seq is taken
-- at face value until the trailer fails; the receiver only tells expected,
-- behind and ahead apart
ruleset offset: 0..2 do
  rule "link corrupts a header seq"
    faults_left > 0 & to_receiver.count > 0
    & to_receiver.words[0].kind = HEADER & !to_receiver.words[0].corrupt
  ==>
  begin
    faults_left := faults_left - 1;
    to_receiver.words[0].seq := (receiver.expected + SEQ_MOD - 1 + offset) % SEQ_MOD;
    to_receiver.words[0].corrupt := true;
  end;
end;

rule "link loses a control word to the sender"
  faults_left > 0 & to_sender.count > 0
==>
begin
  faults_left := faults_left - 1;
  remove_word(to_sender, 0);
end;

rule "sender end resets"
  faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  sender_clear();
  sender.state := DOWN_SEND;
  sender.init_sent := false;
  sender.in_packet := false;
  undefine sender.trailer_crc;
  undefine sender.trailer_orphan;
  sender.credit := 0;
  sender.quiet := FIX_RESET_QUIET = 1;
end;

rule "receiver end resets"
  faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  receiver_clear();
  receiver.state := DOWN_SEND;
  receiver.init_sent := false;
  receiver.quiet := FIX_RESET_QUIET = 1;
end;

-- the quiet time after a reset outlasts a round trip, so every word sent
-- before the reset, and every answer to one, has arrived and been dropped
rule "sender quiet time ends"
  sender.quiet & to_receiver.count = 0 & to_sender.count = 0
  & !receiver.reply_due
==>
begin
  sender.quiet := false;
end;

rule "receiver quiet time ends"
  receiver.quiet & to_receiver.count = 0 & to_sender.count = 0
  & !sender.reply_due
==>
begin
  receiver.quiet := false;
end;

rule "faults stop"
  faults_left > 0
==>
begin
  faults_left := 0;
end;

-- properties

function slots_owed_credit(): queue_count_t;
var n: queue_count_t;
begin
  n := 0;
  for i := 0 to QUEUE_SLOTS - 1 do
    if i < receiver.queued then
      if receiver.queue[i].status = SLOT_GOOD
         | receiver.queue[i].status = SLOT_INVERTED
         | receiver.queue[i].credit_on_drain then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- with both ends up in one session, the sender's free credits, the packets
-- charged but not yet accepted and the accepted packets still queued fill
-- the receive queue exactly
invariant "credits conserved"
  (sender.state = UP & receiver.state = UP & !init_in_flight()
   & !sender.reply_due & !receiver.reply_due)
  ->
  seq_diff(receiver.credit, sender.charged)
  + seq_diff(sender.charged, receiver.expected)
  + slots_owed_credit() = QUEUE_SLOTS;

invariant "sender credits never exceed the receiver's"
  (sender.state = UP & receiver.state = UP & !init_in_flight()
   & !sender.reply_due & !receiver.reply_due)
  ->
  seq_diff(sender.credit, sender.charged) <= seq_diff(receiver.credit, sender.charged);

invariant "first transmissions fit the free slots"
  (sender.state = UP & receiver.state = UP & !init_in_flight()
   & !sender.reply_due & !receiver.reply_due)
  ->
  seq_diff(sender.charged, receiver.expected) <= QUEUE_SLOTS;

liveness "every packet accepted once faults stop"
  CHECK_PROGRESS = 0
  | (faults_left = 0 & offered = PACKETS & sender.count = 0
     & sender.state = UP & receiver.state = UP
     & !init_in_flight() & !sender.reply_due & !receiver.reply_due
     & (forall d: data_t do d < delivered_next | loss_allowed[d] end));
