import random
import sys
from collections import deque
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors
import link_tx_model as model

CASES = ROOT / "tests" / "cases"
VECTOR_FILES = ("crc64.hex", "fec.hex", "flits.hex", "placement_words.hex", "placement_units.hex")


def word(vc, index):
    return bytes((vc * 16 + index + byte) & 0xFF for byte in range(64))


def ret(ack=model.ACK_RESET, nak_count=0, nak_seq=0, credit_vc=0, credit_count=0, credit_valid=0, kind=0):
    return model.pack_status(model.Status(ack, nak_count, nak_seq, credit_vc, credit_count, credit_valid, kind))


def send_flits(transmitter, count):
    return [transmitter.next_flit() for _ in range(count)]


def data_seqs(sent):
    return [flit.header.seq for flit in sent if flit.header.data]


# crc

def crc64_bitwise(data):
    crc = (1 << 64) - 1
    for byte in data:
        for bit in range(8):
            feedback = (crc >> 63) ^ (byte >> bit & 1)
            crc = (crc << 1) & ((1 << 64) - 1)
            if feedback:
                crc ^= model.CRC64_POLY
    result = 0
    for bit in range(64):
        result |= (crc >> bit & 1) << (63 - bit)
    return result ^ ((1 << 64) - 1)


def test_crc_check_value():
    assert model.crc64(b"123456789") == 0x995DC9BBDF1939FA
    assert crc64_bitwise(b"123456789") == 0x995DC9BBDF1939FA


def test_crc_table_matches_bitwise():
    rng = random.Random(1)
    for _ in range(20):
        data = bytes(rng.getrandbits(8) for _ in range(240))
        assert model.crc64(data) == crc64_bitwise(data)


# fec

def random_flit(rng):
    header = model.Header(data=1, seq=rng.randrange(4096), unit_valid=(1,) * 7,
                          unit_vc=tuple(rng.randrange(8) for _ in range(7)))
    return model.build_flit(header, [bytes(rng.getrandbits(8) for _ in range(32)) for _ in range(7)])


def test_gf_field():
    assert model.GF_EXP[8] == 0x1D
    assert len(set(model.GF_EXP[:255])) == 255
    for value in range(1, 256):
        assert model.gf_mul(value, model.gf_div(1, value)) == 1


def test_fec_code_layout():
    assert [len(bytes_) for bytes_ in model.FEC_CODE_BYTES] == [85, 85, 84]
    checks = [[model.FEC_CODE_BYTES[code][position] for position in model.fec_check_positions(code)]
              for code in range(3)]
    assert checks == [[249, 252], [250, 253], [248, 251]]


def test_fec_codewords_check_to_zero():
    rng = random.Random(2)
    for _ in range(10):
        flit = random_flit(rng)
        for code in range(3):
            assert model.fec_syndromes(flit, code) == (0, 0)


def test_fec_corrects_every_single_byte():
    rng = random.Random(3)
    flits = [random_flit(rng) for _ in range(2)]
    for flit_index, flit in enumerate(flits):
        values = range(1, 256) if flit_index == 0 else (0x01, 0x80, 0xFF, 0x5A)
        for index in range(model.FEC_END):
            for value in values:
                bad = bytearray(flit[:model.FEC_END])
                bad[index] ^= value
                fixed, errors = model.fec_correct(bad)
                assert fixed == flit[:model.FEC_END]
                assert len(errors) == 1
                error = errors[0]
                assert (error.code, error.position, error.byte, error.value) == (index % 3, index // 3, index, value)


def test_fec_one_error_per_code_corrected():
    rng = random.Random(4)
    flit = random_flit(rng)
    bad = bytearray(flit[:model.FEC_END])
    for index in (30, 151, 251):
        bad[index] ^= 0x77
    fixed, errors = model.fec_correct(bad)
    assert fixed == flit[:model.FEC_END]
    assert sorted(error.code for error in errors) == [0, 1, 2]


def test_fec_two_errors_in_one_code_never_pass_as_clean():
    rng = random.Random(5)
    flit = random_flit(rng)
    for _ in range(2000):
        code = rng.randrange(3)
        first, second = rng.sample(model.FEC_CODE_BYTES[code], 2)
        bad = bytearray(flit[:model.FEC_END])
        bad[first] ^= rng.randrange(1, 256)
        bad[second] ^= rng.randrange(1, 256)
        assert model.fec_syndromes(bad, code) != (0, 0)


def test_reserved_bytes_outside_fec():
    rng = random.Random(6)
    flit = bytearray(random_flit(rng))
    assert flit[254:] == b"\x00\x00"
    flit[254] = 0xAB
    flit[255] = 0xCD
    assert model.fec_correct(flit[:model.FEC_END])[1] == []


# header, flit and status layout

def test_header_field_positions():
    raw = model.pack_header(model.Header(data=1, seq=1, ack=0, credit1_vc=0))
    assert raw[0] == 0b11
    raw = model.pack_header(model.Header(ack=0, credit1_vc=0, unit_valid=(0,) * 6 + (1,), unit_vc=(0,) * 6 + (0xF,)))
    assert int.from_bytes(raw, "little") == 0x1F << 115
    raw = model.pack_header(model.Header(ack=0, credit1_vc=0, nak_seq=0xFFF))
    assert int.from_bytes(raw, "little") == 0xFFF << 33


def test_header_round_trip():
    rng = random.Random(7)
    for _ in range(200):
        header = model.Header(
            data=rng.getrandbits(1), seq=rng.randrange(4096), ack=rng.randrange(4096),
            nak_count=rng.randrange(256), nak_seq=rng.randrange(4096),
            credit0_vc=rng.randrange(16), credit0_count=rng.randrange(65536),
            credit1_vc=rng.randrange(16), credit1_count=rng.randrange(65536),
            unit_valid=tuple(rng.getrandbits(1) for _ in range(7)),
            unit_vc=tuple(rng.randrange(16) for _ in range(7)))
        raw = model.pack_header(header)
        assert raw[15] == 0
        assert model.unpack_header(raw) == header


def test_flit_word_byte_order():
    flit = model.build_flit(model.Header(), [None] * 7)
    words = model.flit_words(flit)
    assert words[0] & 0xFF == flit[0]
    assert words[3] >> 8 * (240 - 192) & 0xFF == flit[240]
    assert model.words_to_flit(words) == flit
    assert model.flit_crc_ok(flit)


def test_status_fields():
    value = ret(ack=0xABC, nak_count=0x5D, nak_seq=0x123, credit_vc=9, credit_count=0xBEEF, credit_valid=1, kind=1)
    assert value & 0xFFF == 0xABC
    assert value >> 12 & 0xFF == 0x5D
    assert value >> 20 & 0xFFF == 0x123
    assert value >> 32 & 0xF == 9
    assert value >> 36 & 0xFFFF == 0xBEEF
    assert value >> 52 & 1 == 1
    assert value >> 62 == 1
    assert model.unpack_status(value | 0x1FF << 53) == model.unpack_status(value)


def test_advance_compare():
    assert not model.advances(5, 5, 4096)
    assert model.advances(6, 5, 4096)
    assert model.advances(5 + 2047, 5, 4096)
    assert not model.advances(5 + 2048, 5, 4096)
    assert model.advances(0, 4095, 4096)
    assert not model.advances(4095, 0, 4096)
    assert not model.advances(200, 0, 256)
    assert model.advances(70, 200, 256)


# transmitter

def test_idle_flits_after_reset():
    transmitter = model.LinkTx()
    sent = send_flits(transmitter, 5)
    assert all(not flit.header.data for flit in sent)
    assert all(flit.header.seq == 0 for flit in sent)
    assert [(flit.header.credit0_vc, flit.header.credit1_vc) for flit in sent] == [(0, 1), (2, 3), (4, 5), (6, 7), (0, 1)]


def test_credit_rotation_at_six_vcs():
    transmitter = model.LinkTx(num_vc=6)
    sent = send_flits(transmitter, 4)
    assert [(flit.header.credit0_vc, flit.header.credit1_vc) for flit in sent] == [(0, 1), (2, 3), (4, 5), (0, 1)]


def test_word_spans_two_flits():
    transmitter = model.LinkTx()
    for index in range(4):
        transmitter.push_word(2, word(2, index))
    first, second = send_flits(transmitter, 2)
    assert first.header.unit_valid == (1,) * 7
    assert second.header.unit_valid == (1, 0, 0, 0, 0, 0, 0)
    assert model.flit_units(first.flit)[6] == word(2, 3)[:32]
    assert model.flit_units(second.flit)[0] == word(2, 3)[32:]
    assert (first.header.seq, second.header.seq) == (0, 1)


def test_window_of_128():
    transmitter = model.LinkTx(replay_timeout=65535)
    sent = []
    for _ in range(140):
        for vc in range(8):
            if transmitter.ready(vc):
                transmitter.push_word(vc, word(vc, 0))
        sent.append(transmitter.next_flit())
    assert data_seqs(sent) == list(range(128))
    assert not sent[-1].header.data and sent[-1].header.seq == 128
    transmitter.status(ret(ack=9))
    assert transmitter.next_flit().header.seq == 128


def test_window_one_larger_overwrites_a_row():
    transmitter = model.LinkTx(replay_timeout=65535, window=129)
    with pytest.raises(model.ReplayOverwrite):
        for _ in range(140):
            for vc in range(8):
                if transmitter.ready(vc):
                    transmitter.push_word(vc, word(vc, 0))
            transmitter.next_flit()


def loaded(num_flits, **options):
    transmitter = model.LinkTx(**options)
    sent = []
    for index in range(num_flits):
        transmitter.push_word(0, word(0, index))
        sent.append(transmitter.next_flit())
    return transmitter, sent


def test_ack_rules():
    transmitter, _ = loaded(10)
    assert transmitter.outstanding == 10
    transmitter.status(ret(ack=4095))
    transmitter.status(ret(ack=3))
    assert transmitter.last_ack == 3
    transmitter.status(ret(ack=3))
    transmitter.status(ret(ack=1))
    assert transmitter.counters.ack_errors == 0
    transmitter.status(ret(ack=10))
    assert transmitter.counters.ack_errors == 1 and transmitter.last_ack == 3
    transmitter.status(ret(ack=3 + 2048))
    assert transmitter.counters.ack_errors == 1


def test_repeated_ack_is_not_an_error():
    transmitter, _ = loaded(6)
    transmitter.status(ret(ack=5))
    for _ in range(1000):
        transmitter.status(ret(ack=5))
        transmitter.next_flit()
    assert transmitter.counters.ack_errors == 0


def test_nak_replays_exact_copies():
    transmitter, sent = loaded(8)
    transmitter.status(ret(ack=1, nak_count=1, nak_seq=3))
    replay = send_flits(transmitter, 6)
    assert [flit.replayed for flit in replay] == [True] * 5 + [False]
    assert [flit.flit for flit in replay[:5]] == [flit.flit for flit in sent[3:8]]
    assert replay[5].header.seq == 8
    assert transmitter.counters.nak_replays == 1


def test_nak_errors():
    transmitter, _ = loaded(4)
    transmitter.status(ret(ack=1))
    transmitter.status(ret(ack=1, nak_count=1, nak_seq=1))
    transmitter.status(ret(ack=1, nak_count=2, nak_seq=4))
    assert transmitter.counters.nak_errors == 2 and not transmitter.replaying
    transmitter.status(ret(ack=1, nak_count=2, nak_seq=2))
    assert not transmitter.replaying


def test_late_nak_during_replay():
    transmitter, sent = loaded(10)
    transmitter.status(ret(nak_count=1, nak_seq=2))
    out = send_flits(transmitter, 3)
    assert [flit.header.seq for flit in out] == [2, 3, 4]
    transmitter.status(ret(nak_count=2, nak_seq=7))
    assert [flit.header.seq for flit in send_flits(transmitter, 2)] == [5, 6]
    transmitter.status(ret(nak_count=3, nak_seq=3))
    out = send_flits(transmitter, 9)
    assert [flit.header.seq for flit in out] == [3, 4, 5, 6, 7, 8, 9, 10, 10]
    assert [flit.replayed for flit in out] == [True] * 7 + [False] * 2
    assert not out[-1].header.data
    assert transmitter.counters.nak_replays == 2


def test_ack_during_replay_still_sends_freed_flits():
    transmitter, _ = loaded(6)
    transmitter.status(ret(nak_count=1, nak_seq=0))
    transmitter.next_flit()
    transmitter.status(ret(ack=3))
    assert [flit.header.seq for flit in send_flits(transmitter, 5)] == [1, 2, 3, 4, 5]


def test_timer_replay():
    transmitter, _ = loaded(3, replay_timeout=40)
    transmitter.status(ret(ack=0))
    seqs = [(flit.header.seq, flit.replayed) for flit in send_flits(transmitter, 12)]
    assert (1, True) in seqs and transmitter.counters.timer_replays >= 1
    first = seqs.index((1, True))
    assert first == 10
    assert seqs[first + 1] == (2, True)


def test_timer_below_16_acts_as_16():
    transmitter, _ = loaded(1, replay_timeout=3)
    sent = send_flits(transmitter, 5)
    assert [flit.replayed for flit in sent] == [False, False, False, True, False]


def test_replay_limit_takes_link_down():
    transmitter, _ = loaded(4, replay_limit=2, replay_timeout=65535)
    for count in range(1, 4):
        transmitter.status(ret(nak_count=count, nak_seq=0))
        send_flits(transmitter, 4)
    assert transmitter.link_down
    assert transmitter.counters.nak_replays == 2
    transmitter.push_word(1, word(1, 0))
    assert not any(flit.header.data for flit in send_flits(transmitter, 4))
    transmitter.link_reset()
    assert not transmitter.link_down


def test_ack_advance_clears_the_replay_count():
    transmitter, _ = loaded(6, replay_limit=2, replay_timeout=65535)
    for count in range(1, 6):
        transmitter.status(ret(ack=count - 1, nak_count=count, nak_seq=count))
        send_flits(transmitter, 6)
    assert not transmitter.link_down


def test_credit_limit_write_then_exact_word_count():
    transmitter = model.LinkTx()
    transmitter.write_credit_limit(0, 40)
    for index in range(16):
        transmitter.push_word(0, word(0, index))
    units = sum(sum(flit.header.unit_valid) for flit in send_flits(transmitter, 8))
    assert units == 2 * 40 // 4


def test_credit_returns_and_clipping():
    transmitter = model.LinkTx(credit_limit=16)
    for index in range(4):
        transmitter.push_word(3, word(3, index))
    send_flits(transmitter, 2)
    assert transmitter.credit[3] == 0
    transmitter.status(ret(credit_vc=3, credit_count=8, credit_valid=1))
    assert transmitter.credit[3] == 8
    transmitter.status(ret(credit_vc=3, credit_count=8, credit_valid=1))
    transmitter.status(ret(credit_vc=3, credit_count=4, credit_valid=1))
    assert transmitter.credit[3] == 8
    transmitter.status(ret(credit_vc=3, credit_count=20, credit_valid=1))
    assert transmitter.credit[3] == 16 and transmitter.counters.credit_errors == 1
    transmitter.status(ret(credit_vc=9, credit_count=100, credit_valid=1))
    transmitter.status(ret(credit_vc=3, credit_count=200, credit_valid=0))
    assert transmitter.credit[3] == 16 and transmitter.counters.credit_errors == 1


def test_illegal_tag_dropped():
    transmitter = model.LinkTx(num_vc=8)
    assert transmitter.push_word(8, word(0, 0)) and transmitter.push_word(15, word(0, 0))
    assert transmitter.counters.dropped_words == 2
    assert not any(flit.header.data for flit in send_flits(transmitter, 2))


def test_queue_depth():
    assert [model.partition_depth(num_vc) for num_vc in (4, 6, 8, 12, 16)] == [32, 32, 16, 16, 8]
    transmitter = model.LinkTx(num_vc=8)
    assert sum(transmitter.push_word(5, word(5, index)) for index in range(20)) == 16


def test_header_values_from_kind_1():
    transmitter = model.LinkTx()
    transmitter.status(ret(ack=7, nak_count=2, nak_seq=5, credit_vc=1, credit_count=12, credit_valid=1, kind=1))
    transmitter.status(ret(ack=3, nak_count=1, nak_seq=9, credit_vc=1, credit_count=8, credit_valid=1, kind=1))
    transmitter.status(ret(ack=0, nak_count=0, nak_seq=0, credit_vc=1, credit_count=0, credit_valid=1, kind=2))
    header = transmitter.next_flit().header
    assert (header.ack, header.nak_count, header.nak_seq) == (7, 2, 5)
    assert (header.credit1_vc, header.credit1_count) == (1, 12)
    assert transmitter.last_ack == model.ACK_RESET


def test_replayed_header_does_not_move_partner_counts_back():
    transmitter = model.LinkTx(replay_timeout=65535)
    partner = model.PartnerRx()
    transmitter.push_word(0, word(0, 0))
    transmitter.status(ret(credit_vc=0, credit_count=100, credit_valid=1, kind=1))
    old = transmitter.next_flit()
    partner.receive(old.flit)
    transmitter.status(ret(credit_vc=0, credit_count=112, credit_valid=1, kind=1))
    for flit in send_flits(transmitter, 8):
        partner.receive(flit.flit)
    assert partner.header_view["freed"][0] == 112
    transmitter.status(ret(nak_count=1, nak_seq=0))
    replayed = transmitter.next_flit()
    assert replayed.flit == old.flit
    partner.receive(replayed.flit)
    assert partner.header_view["freed"][0] == 112


# end to end with the partner

def run_link(seed, flip_rate, loss_rate, num_words, round_trip=24, credit_limit=64):
    rng = random.Random(seed)
    transmitter = model.LinkTx(credit_limit=credit_limit, replay_timeout=512)
    partner = model.PartnerRx(credit_limit=credit_limit)
    offered = deque((rng.randrange(8), bytes(rng.getrandbits(8) for _ in range(64))) for _ in range(num_words))
    sent = [[] for _ in range(8)]
    returns = deque([None] * round_trip)
    flits = 0
    while offered or any(transmitter.queues) or transmitter.carry is not None or transmitter.outstanding:
        for _ in range(4):
            if offered and transmitter.push_word(*offered[0]):
                vc, data = offered.popleft()
                sent[vc].append(data)
        flit = bytearray(transmitter.next_flit().flit)
        flits += 1
        draw = rng.random()
        if draw < flip_rate:
            flit[rng.randrange(254)] ^= rng.randrange(1, 256)
            if draw < flip_rate / 2:
                flit[rng.randrange(254)] ^= rng.randrange(1, 256)
        if rng.random() >= loss_rate:
            partner.receive(bytes(flit))
        partner.drain(1)
        returns.append(partner.status_word())
        status = returns.popleft()
        if status is not None:
            transmitter.status(status)
        assert flits < 50 * num_words
    partner.drain()
    for _ in range(round_trip + 8):
        returns.append(partner.status_word())
        transmitter.status(returns.popleft())
    return transmitter, partner, sent


def test_link_clean_delivery():
    transmitter, partner, sent = run_link(10, 0.0, 0.0, 600)
    assert partner.delivered == sent
    assert transmitter.counters.nak_replays == transmitter.counters.timer_replays == 0
    assert transmitter.credit == transmitter.limit


def test_link_with_errors_and_loss():
    transmitter, partner, sent = run_link(11, 0.05, 0.02, 1500)
    assert partner.delivered == sent
    assert partner.corrected > 0 and partner.rejected > 0
    assert transmitter.counters.nak_replays > 0
    assert transmitter.counters.ack_errors == transmitter.counters.credit_errors == 0
    assert transmitter.credit == transmitter.limit and not transmitter.link_down


# committed vectors

def test_vectors_match_generator(tmp_path):
    gen_vectors.generate(tmp_path)
    for name in VECTOR_FILES:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def test_vector_files_are_small_and_marked():
    total = 0
    for name in VECTOR_FILES:
        text = (CASES / name).read_text()
        total += len(text)
        assert text.startswith("// generated by model/gen_vectors.py")
    assert total < 200_000


def read_records(name):
    return [line for line in (CASES / name).read_text().splitlines() if not line.startswith("//")]


def test_crc_vectors_check():
    for line in read_records("crc64.hex"):
        raw = int(line, 16).to_bytes(248, "little")
        assert int.from_bytes(raw[240:], "little") == crc64_bitwise(raw[:240])


def test_flit_vectors_check():
    lines = read_records("flits.hex")
    for start in range(0, len(lines), 4):
        flit = model.words_to_flit([int(line, 16) for line in lines[start:start + 4]])
        assert model.flit_crc_ok(flit)
        assert all(model.fec_syndromes(flit, code) == (0, 0) for code in range(3))
        model.unpack_header(flit)


def test_placement_vectors_pair_halves():
    words = [int(line, 16) >> 512 for line in read_records("placement_words.hex")]
    units = [int(line, 16) for line in read_records("placement_units.hex")]
    assert len(units) == 2 * len(words) == 42
    for position, value in enumerate(units):
        seq, unit, vc, index, half = value >> 20, value >> 16 & 0xF, value >> 12 & 0xF, value >> 4 & 0xFF, value & 0xF
        assert (seq, unit) == divmod(position, 7)
        assert half == position % 2 and words[index] == vc
        if half:
            assert units[position - 1] >> 4 & 0xFF == index
    for vc in set(words):
        indices = [value >> 4 & 0xFF for value in units[::2] if value >> 12 & 0xF == vc]
        assert indices == sorted(indices)
