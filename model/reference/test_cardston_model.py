import random
import zlib

import cardston_model as model
import gen_vectors


def test_crc_matches_zlib_on_bytes():
    words = [0x0706050403020100, 0x0F0E0D0C0B0A0908] + [0] * 5
    data = bytes(range(16)) + bytes(40)
    assert model.packet_crc(words + [0]) == zlib.crc32(data)


def test_trailer_classes():
    words = [random.Random(1).getrandbits(64) for _ in range(7)] + [0]
    words[7] = model.trailer_word(words)
    assert model.classify_trailer(words) == model.CRC_GOOD
    words[7] = model.trailer_word(words, inverted=True)
    assert model.classify_trailer(words) == model.CRC_INVERTED
    words[7] ^= 1
    assert model.classify_trailer(words) == model.CRC_FAILED


def test_control_word_layout():
    word = model.control_word(model.OP_NAK, value=0x23, credit=0x45)
    assert word >> 60 == model.OP_NAK
    assert (word >> 48) & 0xFF == 0x23
    assert (word >> 40) & 0xFF == 0x45
    assert model.control_word_good(word)
    assert not model.control_word_good(word ^ (1 << 50))
    init = model.decode_control(model.control_word(model.OP_INIT, credit=16, seen=1))
    assert init == {"opcode": model.OP_INIT, "seen": 1, "value": 0, "credit": 16}


def test_header_round_trip():
    header = model.Header(route=0xABCDEF, tag=0x5A, count=3, first=1, last=0,
                          seq=7, ack=6, credit=200)
    assert model.Header.unpack(header.pack()) == header
    assert (header.pack() >> 24) & 0x7 == 0


def test_packetize_lengths():
    for length in range(1, 40):
        packets = model.packetize(5 << 40, list(range(1, length + 1)))
        assert len(packets) == (length + 5) // 6
        counts = [model.Header.unpack(p.words[0]).count for p in packets]
        assert sum(counts) == length
        assert all(c == 6 for c in counts[:-1])
        flags = [(model.Header.unpack(p.words[0]).first, model.Header.unpack(p.words[0]).last)
                 for p in packets]
        assert flags[0][0] == 1 and flags[-1][1] == 1
        assert sum(f for f, _ in flags) == 1 and sum(l for _, l in flags) == 1
        last = packets[-1]
        assert last.words[1 + counts[-1]:7] == [0] * (6 - counts[-1])


def test_route_shift_and_port():
    word = (0b101_011_110 << 40) | (0x77 << 32)
    port, leaving = model.route_packet(model.Packet([word] + [0] * 7))
    assert port == 6
    assert leaving.words[0] >> 40 == 0b101_011
    assert (leaving.words[0] >> 32) & 0xFF == 0x77


def test_in_port_rules():
    beats = [model.Beat(1), model.Beat(2, last=1),
             model.Beat(5 << 40, first=1), model.Beat(10), model.Beat(11, last=1),
             model.Beat(12), model.Beat(13),
             model.Beat(5 << 40, first=1), model.Beat(20), model.Beat(21),
             model.Beat(6 << 40, first=1, last=1),
             model.Beat(5 << 40, first=1), model.Beat(30, last=1)]
    packets = model.host_in_packets(beats)
    assert [p.words[1:3] for p in packets] == [[10, 11], [20, 21], [30, 0]]
    headers = [model.Header.unpack(p.words[0]) for p in packets]
    assert [(h.count, h.first, h.last) for h in headers] == [(2, 1, 1), (2, 1, 1), (1, 1, 1)]


def test_host_packets_leave_link_fields_zero():
    for packet in model.packetize(5 << 40, list(range(1, 14))):
        assert model.host_header_link_fields(packet.words[0]) == 0
        assert (packet.words[0] >> 24) & 0x7 == 0


def test_out_stream_and_nullified():
    packet = model.make_packet(5, 1, [1, 2, 3], 1, 1)
    beats = model.host_out_beats(packet)
    assert [(b.first, b.last) for b in beats] == [(1, 0), (0, 0), (0, 0), (0, 1)]
    packet.bad = True
    assert model.host_out_beats(packet) == []


def test_discard_counts_drops():
    packets = {4: [model.make_packet(6, 0, [1], 1, 1), model.make_packet(5, 0, [2], 1, 1)]}
    outputs, pairs = model.deliver(packets, discard_mask=1 << 6)
    assert outputs[6].drop_count == 1 and not outputs[6].delivered
    assert len(pairs[(4, 5)]) == 1


def host_packet(output, value):
    return model.make_packet(output, value, [value], 1, 1)


def test_send_side_keeps_closing_order():
    rng = random.Random(12)
    for _ in range(50):
        queue = model.HostSendQueue()
        closed = [host_packet(rng.choice((0, 2, 5, 6)), value) for value in range(40)]
        sent = []
        for packet in closed:
            queue.close(packet)
            if rng.random() < 0.5:
                leaving = queue.leave(taken=rng.getrandbits(8))
                if leaving is not None:
                    sent.append(leaving)
        for _ in range(1000):
            if not queue.queued():
                break
            leaving = queue.leave(taken=rng.getrandbits(8))
            if leaving is not None:
                sent.append(leaving)
        assert sent == closed
        assert model.send_order_errors(closed, sent) == []


def test_taken_output_holds_the_packets_behind():
    queue = model.HostSendQueue()
    to_host1 = host_packet(5, 1)
    to_link0 = host_packet(0, 2)
    queue.close(to_host1)
    queue.close(to_link0)
    assert queue.leave(taken=1 << 5) is None
    assert queue.leave(taken=1 << 5) is None
    assert queue.leave(taken=0) is to_host1
    assert queue.leave(taken=1 << 5) is to_link0
    assert queue.leave(taken=0) is None


def test_send_order_check_rejects_broken_orders():
    first, second, other = host_packet(5, 1), host_packet(5, 2), host_packet(0, 3)
    closed = [first, second, other]
    assert model.send_order_errors(closed, [first, second, other]) == []
    assert model.send_order_errors(closed, [other, first, second]) == ["stream host: packet 0 out of order"]
    assert model.send_order_errors(closed, [first, other, second]) == ["stream host: packet 1 out of order"]
    assert model.send_order_errors(closed, [first, other]) == ["stream host: 2 packets observed, 3 expected"]
    assert model.send_order_errors(closed, [first, second, second, other]) != []


def test_reset_empties_send_queue():
    queue = model.HostSendQueue()
    for output in range(8):
        queue.close(host_packet(output, output))
        queue.close(host_packet(output, 8 + output))
    assert queue.queued() == 16
    queue.reset()
    assert queue.queued() == 0
    assert queue.leave(taken=0) is None


def test_round_robin_order():
    assert model.round_robin_grant(0b1111_1111) == 0
    assert model.round_robin_grant(0b0010_0100, last=2) == 5
    assert model.round_robin_grant(0b0010_0100, last=5) == 2
    assert model.round_robin_grant(0b0000_1000, last=3) == 3
    assert model.round_robin_grant(0) is None


def test_wait_at_a_taken_output_is_at_most_seven_packets():
    # every other input always has a packet for the output
    worst = 0
    for waiting in range(8):
        others = 0xFF & ~(1 << waiting)
        for last in range(8):
            grants = []
            granted = last
            while waiting not in grants and len(grants) < 16:
                granted = model.round_robin_grant(others | 1 << waiting, granted)
                grants.append(granted)
            assert waiting in grants
            worst = max(worst, grants.index(waiting))
    assert worst == 7


def test_delivery_order_per_source_and_destination():
    host0 = [host_packet(5, 1), host_packet(6, 2), host_packet(5, 3)]
    host1 = [host_packet(5, 4), host_packet(6, 5)]
    _, pairs = model.deliver({4: host0, 5: host1})
    arrivals = []
    for source, packets in ((5, host1), (4, [host0[1], host0[0], host0[2]])):
        for packet in packets:
            port, leaving = model.route_packet(packet)
            arrivals.append((source, port, leaving))
    assert model.delivery_order_errors(pairs, arrivals) == []
    swapped = [arrivals[0], arrivals[1], arrivals[2], arrivals[4], arrivals[3]]
    assert model.delivery_order_errors(pairs, swapped) == ["stream (4, 5): packet 0 out of order"]


def test_host_bound_packet_starts_on_its_fourth_word():
    to_host = model.make_packet(0b101_110, 1, [1], 1, 1).words[0]
    to_link = model.make_packet(0b110_010, 1, [1], 1, 1).words[0]
    assert [model.queue_may_start(to_host, stored, False) for stored in range(1, 9)] == [
        False, False, False, True, True, True, True, True]
    assert model.queue_may_start(to_host, 2, True)
    assert model.queue_may_start(to_link, 1, False)


# a link word every 1.28 ns, in core cycles of 1.125 GHz
LINK_CYCLE = 1.28 * 1.125


def reader_waits(start_words, phase):
    """A reader at one word a cycle, started once start_words words are written, meets a
    word not yet written."""
    written = [int(phase + LINK_CYCLE * k) for k in range(8)]
    first_read = written[start_words - 1] + 1
    return any(first_read + k <= written[k] for k in range(8))


def test_four_stored_words_keep_a_link_packet_at_full_pace():
    phases = [step / 100 for step in range(144)]
    assert not any(reader_waits(model.HOST_START_WORDS, phase) for phase in phases)
    assert any(reader_waits(model.HOST_START_WORDS - 1, phase) for phase in phases)


def test_region_gate_closes_only_when_parked():
    gate = model.RegionClock()
    parked = [False] * 5 + [True] * 3
    seen = []
    for cycle_parked in parked:
        seen.append((gate.stop_request(False, False), gate.open))
        gate.edge(False, False, cycle_parked)
    assert seen[:6] == [(True, True)] * 6
    assert seen[6:] == [(True, False)] * 2
    assert not gate.stop_request(True, False)
    gate.edge(True, False, True)
    assert gate.open


def test_forced_gate_ignores_the_request():
    gate = model.RegionClock()
    assert not gate.stop_request(False, True)
    gate.edge(False, True, True)
    assert gate.open
    gate.edge(False, False, True)
    assert not gate.open


def test_status_reads_stopped_regions():
    assert model.status_word(0b0101, 0) == 0b0101
    assert model.status_word(0xF, 1 << 8) == 0x100F
    assert model.status_word(0, 0x1FF) == 0x1FF0
    assert model.REGISTERS[0x018][3] == 0x1FFF


def run_link(error_at, drop_header_at=None, count=60):
    """One direction of a link with go-back-N; returns accepted payloads and NAK count."""
    tx = model.LinkTransmitter()
    rx = model.LinkReceiver()
    tx.init(credit=rx.credit)
    for index in range(count):
        tx.waiting.append(model.make_packet(0, 0, [index + 1], 1, 1))
    sent = 0
    naks = 0
    for _ in range(5000):
        item = tx.next_transmission()
        if item is None:
            tx.timeout()
            if tx.outstanding() == 0 and not tx.waiting:
                break
            continue
        seq, packet, replay = item
        words = model.link_out_words(packet, seq, 0, 0)
        sent += 1
        if sent in error_at:
            words[3] ^= 1
        if sent == drop_header_at:
            continue
        before = len(rx.naks)
        rx.receive(words)
        while rx.occupied:
            rx.drain()
        tx.apply_credit(rx.credit)
        if len(rx.naks) > before:
            naks += 1
            tx.apply_nak(rx.naks[-1])
        else:
            tx.apply_ack(rx.last_in_order())
    payloads = [w[1] for w in rx.accepted]
    return payloads, naks, tx, rx


def test_go_back_n_delivers_in_order_once():
    payloads, naks, tx, rx = run_link(error_at={10, 11, 30})
    assert payloads == list(range(1, 61))
    assert naks >= 1


def test_one_nak_per_expected_number():
    # a lost header makes every later packet out of sequence; one NAK only
    tx = model.LinkTransmitter()
    rx = model.LinkReceiver()
    tx.init(credit=rx.credit)
    for index in range(8):
        tx.waiting.append(model.make_packet(0, 0, [index + 1], 1, 1))
    transmissions = [tx.next_transmission() for _ in range(8)]
    for seq, packet, _ in transmissions[1:]:
        rx.receive(model.link_out_words(packet, seq, 0, 0))
    assert rx.naks == [0]
    assert tx.apply_nak(0)
    assert not tx.apply_nak(0)


def test_credit_conservation_after_recovery():
    payloads, naks, tx, rx = run_link(error_at={5, 6, 7, 20}, drop_header_at=40)
    assert payloads == list(range(1, 61))
    assert rx.occupied == 0
    assert tx.credits() == rx.slots - rx.occupied


def test_duplicate_is_acknowledged_not_accepted():
    rx = model.LinkReceiver()
    packet = model.make_packet(0, 0, [1], 1, 1)
    assert rx.receive(model.link_out_words(packet, 0, 0, 0)) == "accepted"
    rx.ack_due = False
    assert rx.receive(model.link_out_words(packet, 0, 0, 0)) == "dropped"
    assert rx.ack_due and rx.last_in_order() == 0 and rx.rx_packets == 1


def test_full_queue_drops_in_sequence_packet():
    rx = model.LinkReceiver(slots=1)
    first = model.make_packet(0, 0, [1], 1, 1)
    assert rx.receive(model.link_out_words(first, 0, 0, 0)) == "accepted"
    assert rx.receive(model.link_out_words(first, 1, 0, 0)) == "dropped"
    assert rx.naks == [] and rx.expected == 1


def test_inverted_crc_is_in_sequence_but_not_counted():
    rx = model.LinkReceiver()
    packet = model.make_packet(0, 0, [1], 1, 1)
    packet.bad = True
    assert rx.receive(model.link_out_words(packet, 0, 0, 0)) == "nullified"
    assert rx.expected == 1 and rx.rx_packets == 0
    rx.drain()
    assert rx.credit == 17


def test_registers():
    regs = model.RegisterFile()
    assert regs.read(0x000) == (0x434E0001, model.RESP_OKAY)
    assert regs.write(0x000, 0) == model.RESP_OKAY
    assert regs.read(0x000)[0] == 0x434E0001
    assert regs.read(0x01C) == (0, model.RESP_SLVERR)
    assert regs.read(0x002) == (0, model.RESP_SLVERR)
    assert regs.write(0x016, 1) == model.RESP_SLVERR
    assert regs.write(0x800, 1) == model.RESP_SLVERR
    regs.write(0x014, 0x12345678, strobe=0x1)
    assert regs.read(0x014)[0] == 0x0478
    (value, resp), _ = regs.read_and_write(0x004, 0x004, 0x3)
    assert value == 0xF and regs.read(0x004)[0] == 0x3
    regs.counters["TIMER_LO"] = (5 << 32) | 9
    assert regs.read(0x180)[0] == 9
    regs.counters["TIMER_LO"] = (6 << 32) | 1
    assert regs.read(0x184)[0] == 5


def test_vectors_file_is_current(tmp_path, monkeypatch):
    committed = gen_vectors.OUTPUT.read_text()
    target = tmp_path / "vectors.hex"
    monkeypatch.setattr(gen_vectors, "OUTPUT", target)
    gen_vectors.main()
    assert target.read_text() == committed
