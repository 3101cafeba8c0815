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


def drain_queues(queues, rng):
    sent = []
    for _ in range(1000):
        packet = queues.start(busy=rng.getrandbits(8), held_out=rng.random() < 0.1)
        if packet is not None:
            sent.append(packet)
        if not queues.queued():
            break
    return sent


def test_same_output_keeps_closing_order():
    rng = random.Random(12)
    for _ in range(50):
        queues = model.HostSendQueues()
        closed = [host_packet(rng.choice((0, 2, 5, 6)), value) for value in range(40)]
        sent = []
        for packet in closed:
            queues.close(packet)
            if rng.random() < 0.5:
                started = queues.start(busy=rng.getrandbits(8))
                if started is not None:
                    sent.append(started)
        sent += drain_queues(queues, rng)
        assert sorted(p.words[1] for p in sent) == list(range(40))
        for output in (0, 2, 5, 6):
            assert ([p for p in sent if model.send_output(p) == output]
                    == [p for p in closed if model.send_output(p) == output])
        assert model.send_order_errors(closed, sent) == []


def test_different_outputs_may_pass():
    queues = model.HostSendQueues()
    to_host1 = host_packet(5, 1)
    to_link0 = host_packet(0, 2)
    queues.close(to_host1)
    queues.close(to_link0)
    assert queues.start(busy=1 << 5) is to_link0
    assert queues.start(busy=1 << 5) is None
    assert queues.start(busy=0) is to_host1
    assert model.send_order_errors([to_host1, to_link0], [to_link0, to_host1]) == []


def test_oldest_clear_packet_starts_first():
    queues = model.HostSendQueues()
    packets = [host_packet(5, 1), host_packet(0, 2), host_packet(6, 3), host_packet(0, 4)]
    for packet in packets:
        queues.close(packet)
    assert queues.start(busy=1 << 5) is packets[1]
    assert queues.start(busy=1 << 5) is packets[2]
    assert queues.start(busy=1 << 5) is packets[3]
    assert queues.start(busy=1 << 5) is None


def test_held_out_oldest_starts_against_busy_output():
    queues = model.HostSendQueues()
    oldest = host_packet(5, 1)
    queues.close(oldest)
    queues.close(host_packet(0, 2))
    assert queues.start(busy=0xFF) is None
    assert queues.start(busy=0xFF, held_out=True) is oldest


def test_send_order_check_rejects_broken_orders():
    first, second, other = host_packet(5, 1), host_packet(5, 2), host_packet(0, 3)
    closed = [first, second, other]
    assert model.send_order_errors(closed, [other, first, second]) == []
    assert model.send_order_errors(closed, [second, first, other]) == ["stream 5: packet 0 out of order"]
    assert model.send_order_errors(closed, [first, other]) == ["stream 5: 1 packets observed, 2 expected"]
    assert model.send_order_errors(closed, [first, second, second, other]) != []
    assert model.send_order_errors(closed, [first, second]) == ["stream 0: 0 packets observed, 1 expected"]


def test_busy_vector_discard_reads_clear():
    assert model.busy_vector(locked=1 << 5, no_credit=1 << 0, requested=1 << 2) == 0b0010_0101
    assert model.busy_vector(locked=1 << 5, requested=1 << 5, discard=1 << 5) == 0
    queues = model.HostSendQueues()
    stopped = host_packet(6, 1)
    queues.close(stopped)
    busy = model.busy_vector(locked=1 << 6, discard=1 << 6)
    assert queues.start(busy=busy) is stopped
    outputs, _ = model.deliver({4: [stopped]}, discard_mask=1 << 6)
    assert outputs[6].drop_count == 1


def test_reset_empties_send_queues():
    queues = model.HostSendQueues()
    for output in range(8):
        queues.close(host_packet(output, output))
        queues.close(host_packet(output, 8 + output))
    assert queues.queued() == 16
    queues.reset()
    assert queues.queued() == 0
    assert queues.start(busy=0, held_out=True) is None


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
