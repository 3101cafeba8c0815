const
  SLOTS: 3;
  WORDS: 3;
  SEQ_MOD: 8;
  QUEUE_SLOTS: 2;

  -- 1 holds back the credit of a slot that the reader is still sending, 0
  -- returns every freed slot at once
  FIX_RELEASE_AFTER_READ: 1;

type
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  word_t: 0..WORDS-1;
  word_count_t: 0..WORDS;
  seq_t: 0..SEQ_MOD-1;
  queue_count_t: 0..QUEUE_SLOTS;
  owner_t: enum { FREE, WRITING, WINDOW, RELEASING };

  -- cycle inputs besides the crossbar and fifo handshakes
  event_t: enum { NOTHING, TIMEOUT, CLEARING, RAISE, DRAIN, LOSS, ACK, NAK };
  crossbar_t: enum { XBAR_IDLE, XBAR_GOOD, XBAR_NULLIFIED };

var
  -- crossbar output and from_xbar_ entry register
  xbar_credits: slot_count_t;
  xbar_phase: word_count_t;
  xbar_bad: boolean;
  entry_valid: boolean;
  entry_word: word_t;
  entry_bad: boolean;

  -- store writer
  slot_written: array [slot_t] of word_count_t;
  slot_bad: array [slot_t] of boolean;
  arriving: boolean;
  discard_arriving: boolean;

  -- window, as counts from the release pointer: released slots still owed to
  -- the crossbar, then stored packets, then the one arriving at the tail
  release: slot_t;
  pending_release: slot_count_t;
  credit_pulse: boolean;
  stored: slot_count_t;
  window_seq: seq_t;
  sent: slot_count_t;
  send_offset: slot_count_t;
  next_seq: seq_t;
  last_credit: seq_t;
  rewound: boolean;
  rewound_seq: seq_t;
  link_up: boolean;

  -- reader
  reader_active: boolean;
  reader_slot: slot_t;
  reader_seq: seq_t;
  reader_word: word_t;

  -- partner receiver, reduced to its counts
  partner_expected: seq_t;
  partner_credit: seq_t;
  partner_held: queue_count_t;

  -- observer
  owner: array [slot_t] of owner_t;
  slot_seq: array [slot_t] of seq_t;
  slot_nullified: array [slot_t] of boolean;
  arrival_seq: seq_t;
  stream_seq: seq_t;
  gone_back: array [seq_t] of boolean;
  first_seq: seq_t;

function seq_add(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function slot_add(a: slot_t; b: 0..2*SLOTS): slot_t;
begin
  return (a + b) % SLOTS;
end;

function base(): slot_t;
begin
  return slot_add(release, pending_release);
end;

function tail(): slot_t;
begin
  return slot_add(release, pending_release + stored);
end;

startstate "after reset"
begin
  xbar_credits := SLOTS;
  xbar_phase := 0;
  undefine xbar_bad;
  entry_valid := false;
  undefine entry_word;
  undefine entry_bad;

  for s: slot_t do
    slot_written[s] := 0;
    undefine slot_bad[s];
    owner[s] := FREE;
    undefine slot_seq[s];
    undefine slot_nullified[s];
  end;
  arriving := false;
  discard_arriving := false;

  release := 0;
  pending_release := 0;
  credit_pulse := false;
  stored := 0;
  window_seq := 0;
  sent := 0;
  send_offset := 0;
  next_seq := 0;
  last_credit := 0;
  rewound := false;
  undefine rewound_seq;
  link_up := false;

  reader_active := false;
  undefine reader_slot;
  undefine reader_seq;
  undefine reader_word;

  partner_expected := 0;
  partner_credit := QUEUE_SLOTS;
  partner_held := 0;

  arrival_seq := 0;
  stream_seq := 0;
  for s: seq_t do
    gone_back[s] := false;
  end;
  first_seq := 0;
end;

-- one firing is one core cycle, with its inputs: whether the crossbar starts
-- a packet, whether the tx fifo has room, and one event from the receive
-- side, the timer or the link state; choices that cannot change the outcome
-- are left out
ruleset crossbar: crossbar_t; fifo_space: boolean; event: event_t; amount: 0..SLOTS do
  rule "core cycle"
    (crossbar = XBAR_IDLE | (xbar_phase = 0 & xbar_credits > 0))
    & (fifo_space | reader_active | link_up)
    & (event != LOSS | (reader_active & reader_word = WORDS - 1))
    & (event = ACK | event = NAK | amount = 0)
    & (event != ACK | (amount >= 1 & amount <= seq_diff(partner_expected, window_seq)))
    & (event != NAK | amount <= seq_diff(partner_expected, window_seq))
    & (event != TIMEOUT | (link_up & sent > 0))
    & (event != RAISE | (!link_up & !reader_active))
    & (event != DRAIN | partner_held > 0)
  ==>
  var
    events_open: boolean;
    header_in: boolean;
    completing: boolean;
    write_slot: slot_t;
    advance: slot_count_t;
    remaining: slot_count_t;
    nak_seq: seq_t;
    nak_rewind: boolean;
    timer_fire: boolean;
    rewind: boolean;
    candidate_slot: slot_t;
    candidate_ready: boolean;
    credit_ok: boolean;
    start: boolean;
    first_start: boolean;
    slot: slot_t;
    word: word_t;
    seq: seq_t;
    bypass: boolean;
    push: boolean;
    trailer_pushed: boolean;
    released: boolean;
    offset_started: slot_count_t;
    new_credit: seq_t;
    credit_seen: boolean;
    packet_bad: boolean;
  begin
    events_open := link_up & event != CLEARING;
    header_in := entry_valid & entry_word = 0;
    completing := entry_valid & entry_word = WORDS - 1;
    write_slot := tail();

    -- partner words: an acknowledge frees packets up to the one named,
    -- a NAK frees those before the one it names
    advance := 0;
    credit_seen := false;
    if events_open & event = ACK then
      advance := amount;
      credit_seen := true;
    end;
    nak_rewind := false;
    if events_open & event = NAK then
      advance := amount;
      credit_seen := true;
      nak_seq := seq_add(window_seq, amount);
    end;
    if advance > sent then
      advance := sent;
    end;
    remaining := sent - advance;
    if events_open & event = NAK & remaining > 0 then
      if rewound then
        nak_rewind := rewound_seq != nak_seq;
      else
        nak_rewind := true;
      end;
      if gone_back[nak_seq] then
        assert !nak_rewind "NAK for a number already gone back to was taken";
      else
        assert nak_rewind "NAK inside the window was ignored";
      end;
    end;
    timer_fire := events_open & event = TIMEOUT & remaining > 0 & advance = 0 & !nak_rewind;
    rewind := nak_rewind | timer_fire;

    -- next packet: a replay or a first transmission with a credit, from the
    -- store or, through the bypass, from the packet arriving now
    candidate_slot := slot_add(base(), send_offset);
    candidate_ready := send_offset < stored
                       | (send_offset = stored & ((arriving & !discard_arriving) | header_in));
    credit_ok := send_offset < sent | seq_diff(last_credit, next_seq) > 0;
    start := !reader_active & events_open & candidate_ready & credit_ok;
    first_start := start & send_offset >= sent;

    if reader_active then
      slot := reader_slot;
      word := reader_word;
      seq := reader_seq;
    elsif start then
      slot := candidate_slot;
      word := 0;
      seq := seq_add(window_seq, send_offset);
    end;

    -- a word is read from the store once written, or taken from the entry
    -- register in the cycle it is written when the reader has caught up
    push := false;
    bypass := false;
    if reader_active | start then
      bypass := entry_valid & slot = write_slot & entry_word = word;
      push := fifo_space & (slot_written[slot] > word | bypass);
    end;
    trailer_pushed := push & word = WORDS - 1;

    -- checks on the word sent
    if push & bypass & header_in then
      assert owner[slot] = FREE & arrival_seq = seq "bypass header takes the wrong slot";
    elsif push then
      assert owner[slot] != FREE "reader sends from a free slot";
      assert slot_seq[slot] = seq "slot reused under the reader";
      if word = WORDS - 1 then
        if bypass then
          packet_bad := entry_bad;
        else
          packet_bad := slot_bad[slot];
        end;
        assert packet_bad = slot_nullified[slot] "trailer lost its nullified flag";
      end;
    end;
    if start then
      assert seq = stream_seq | seq = window_seq "packet out of sequence order";
      stream_seq := seq_add(seq, 1);
    end;
    if first_start then
      assert seq = first_seq "first transmission out of order";
      assert seq_diff(partner_credit, next_seq) > 0
        "first transmission without a free slot at the partner";
      first_seq := seq_add(first_seq, 1);
      gone_back[seq] := false;
    end;

    -- partner takes the trailer of the packet it expects if a slot is free,
    -- unless the copy is lost
    if trailer_pushed & link_up & event != LOSS & seq = partner_expected
       & partner_held < QUEUE_SLOTS then
      partner_expected := seq_add(partner_expected, 1);
      partner_held := partner_held + 1;
    end;
    if event = DRAIN then
      partner_held := partner_held - 1;
      partner_credit := seq_add(partner_credit, 1);
    end;
    new_credit := partner_credit;

    -- reader state
    if push then
      if word = WORDS - 1 then
        reader_active := false;
        undefine reader_slot;
        undefine reader_seq;
        undefine reader_word;
      else
        reader_active := true;
        reader_slot := slot;
        reader_seq := seq;
        reader_word := word + 1;
      end;
    elsif start then
      reader_active := true;
      reader_slot := slot;
      reader_seq := seq;
      reader_word := 0;
    end;

    -- slots behind the window go back one a cycle, never one still being read
    xbar_credits := xbar_credits + (credit_pulse ? 1 : 0);
    released := pending_release > 0
                & (FIX_RELEASE_AFTER_READ = 0 | !(reader_active & reader_slot = release));
    if released then
      assert owner[release] = RELEASING "credit returned for a slot still held";
      owner[release] := FREE;
      undefine slot_bad[release];
      undefine slot_seq[release];
      undefine slot_nullified[release];
      slot_written[release] := 0;
      release := slot_add(release, 1);
      pending_release := pending_release - 1;
    end;
    credit_pulse := released;

    -- acknowledged packets leave the window
    for i := 0 to SLOTS - 1 do
      if i < advance then
        assert owner[slot_add(base(), i)] = WINDOW "acknowledge frees a slot outside the window";
        owner[slot_add(base(), i)] := RELEASING;
      end;
    end;
    for i := 0 to SEQ_MOD - 1 do
      if seq_diff(i, window_seq) < advance then
        gone_back[i] := false;
      end;
    end;
    pending_release := pending_release + advance;
    stored := stored - advance;
    window_seq := seq_add(window_seq, advance);
    offset_started := send_offset + (start ? 1 : 0);
    if rewind then
      send_offset := 0;
      rewound := true;
      if nak_rewind then
        rewound_seq := nak_seq;
      else
        rewound_seq := window_seq;
      end;
      gone_back[rewound_seq] := true;
      stream_seq := rewound_seq;
    elsif offset_started > advance then
      send_offset := offset_started - advance;
    else
      send_offset := 0;
    end;
    if first_start then
      sent := remaining + 1;
      next_seq := seq_add(next_seq, 1);
      if rewound & rewound_seq = seq then
        rewound := false;
        undefine rewound_seq;
      end;
    else
      sent := remaining;
    end;
    if credit_seen then
      last_credit := new_credit;
    end;

    -- store write from the entry register
    if entry_valid then
      if header_in then
        assert owner[write_slot] = FREE "crossbar writes a slot that is not free";
        owner[write_slot] := WRITING;
        slot_seq[write_slot] := arrival_seq;
        slot_nullified[write_slot] := entry_bad;
        arrival_seq := seq_add(arrival_seq, 1);
        arriving := true;
      else
        assert owner[write_slot] = WRITING "crossbar word lands outside its slot";
      end;
      slot_written[write_slot] := entry_word + 1;
      if completing then
        slot_bad[write_slot] := entry_bad;
        arriving := false;
        if discard_arriving then
          discard_arriving := false;
          owner[write_slot] := RELEASING;
          pending_release := pending_release + 1;
        else
          owner[write_slot] := WINDOW;
          stored := stored + 1;
        end;
      end;
    end;

    -- clearing discards the window; a packet still arriving is dropped as it
    -- completes, one whose header lands now is kept and numbered from 0
    if event = CLEARING then
      for i := 0 to SLOTS - 1 do
        if i < stored then
          owner[slot_add(base(), i)] := RELEASING;
        end;
      end;
      pending_release := pending_release + stored;
      stored := 0;
      window_seq := 0;
      sent := 0;
      send_offset := 0;
      next_seq := 0;
      last_credit := 0;
      rewound := false;
      undefine rewound_seq;
      link_up := false;
      if arriving & !header_in then
        discard_arriving := true;
      end;
      if arriving & header_in then
        slot_seq[write_slot] := 0;
        arrival_seq := 1;
      else
        arrival_seq := 0;
      end;
      first_seq := 0;
      stream_seq := 0;
      for s: seq_t do
        gone_back[s] := false;
      end;
      partner_expected := 0;
      partner_credit := QUEUE_SLOTS - partner_held;
    end;
    if event = RAISE then
      link_up := true;
      last_credit := partner_credit;
    end;

    -- crossbar streams a granted packet on consecutive cycles
    entry_valid := false;
    undefine entry_word;
    undefine entry_bad;
    if xbar_phase > 0 then
      entry_valid := true;
      entry_word := xbar_phase;
      entry_bad := xbar_bad;
      if xbar_phase = WORDS - 1 then
        xbar_phase := 0;
        undefine xbar_bad;
      else
        xbar_phase := xbar_phase + 1;
      end;
    elsif crossbar != XBAR_IDLE then
      xbar_credits := xbar_credits - 1;
      entry_valid := true;
      entry_word := 0;
      entry_bad := crossbar = XBAR_NULLIFIED;
      xbar_bad := crossbar = XBAR_NULLIFIED;
      xbar_phase := 1;
    end;
  end;
end;

-- every slot is counted once: crossbar credit, credit on its way back, header
-- on its way in, arriving, stored, or released and not yet returned
invariant "store slots conserved"
  xbar_credits + (credit_pulse ? 1 : 0)
  + ((entry_valid & entry_word = 0) ? 1 : 0)
  + (arriving ? 1 : 0) + stored + pending_release
  = SLOTS;

invariant "window within the store"
  sent <= stored + (arriving ? 1 : 0) & send_offset <= stored + (arriving ? 1 : 0);

invariant "first transmissions within the partner's credits"
  link_up -> seq_diff(last_credit, next_seq) <= QUEUE_SLOTS;
