"""Etrog-RRB reference model tests

RRB_CRC32_POLY replaces the CRC-32 polynomial that these tests hand to the
model. With RRB_CRC32_POLY=0x04C11DB6 the check value and the 129-word framing
tests fail (2 failed, 8 passed), which shows that the CRC checks can fail.
"""

import os
import random
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rrb_ref  # noqa: E402
from rrb_ref import KIND_ACK, KIND_CREDIT, KIND_LINK_INIT, KIND_NAK, ack_word  # noqa: E402

POLY = int(os.environ.get("RRB_CRC32_POLY", "0x04C11DB7"), 0)


def ready_bridge(credit=4000):
    bridge = rrb_ref.Bridge()
    bridge.cycle(ack_word(KIND_LINK_INIT, seq=credit))
    return bridge


def send_transfers(bridge, port, count, length=1):
    for index in range(count):
        for word in range(length):
            bridge.ports[port].push(index, first=word == 0, last=word == length - 1)


def test_check_values():
    print(f"checking CRC-32 (poly {POLY:#010x}) and CRC-8 of '123456789'")
    assert rrb_ref.crc32(b"123456789", POLY) == 0xCBF43926
    assert rrb_ref.crc8(b"123456789") == 0xF4


def test_secded_single_and_double_errors():
    generator = random.Random(7)
    words = [0, 2**64 - 1] + [generator.getrandbits(64) for _ in range(3)]
    for data in words:
        print(f"checking every single and double error of lane {data:016x}")
        check = rrb_ref.secded_encode(data)
        codeword = data | check << 64

        # Flip one bit
        for bit in range(72):
            flipped = codeword ^ (1 << bit)
            decoded, decoded_check, status = rrb_ref.secded_decode(flipped & (2**64 - 1), flipped >> 64)
            assert status == "corrected"
            assert (decoded, decoded_check) == (data, check)

        # Flip two bits
        for low in range(72):
            for high in range(low + 1, 72):
                flipped = codeword ^ (1 << low) ^ (1 << high)
                _, _, status = rrb_ref.secded_decode(flipped & (2**64 - 1), flipped >> 64)
                assert status == "uncorrectable"


def test_transfer_of_129_words():
    print("checking a 129-word transfer: a 16-beat frame, then a one-word tail frame")
    port = rrb_ref.Port(3)
    words = [0x1000 + index for index in range(129)]
    frames = []
    for index, data in enumerate(words):
        frames += port.push(data, first=index == 0, last=index == 128, tag=0x5A, die=1)

    assert [(f.seq, f.beats, f.last_words, f.start, f.end) for f in frames] == [
        (0, 16, 8, True, False),
        (1, 1, 1, False, True),
    ]
    assert frames[1].payload_beats() == [[words[128]] + [0] * 7]

    for frame in frames:
        header = frame.header_beat()
        assert header[1] == 0x5A | 3 << 8 | 1 << 11 | frame.seq << 12 | frame.beats << 24 \
            | frame.start << 29 | frame.end << 30
        assert header[2] & 0xFF == frame.last_words
        assert header[2] >> 8 == rrb_ref.crc8(header[1].to_bytes(4, "little"))
        assert header[3:] == [0] * 5

        # Check the frame CRC against the test polynomial and zlib
        stream = rrb_ref.word_bytes(frame.words + header[1:3])
        assert header[0] == rrb_ref.crc32(stream, POLY) == zlib.crc32(stream)


def test_first_on_open_transfer():
    print("checking that dp_first on an open transfer closes the frame without the end flag")
    port = rrb_ref.Port(6)
    frames = []
    for index in range(10):
        frames += port.push(index, first=index == 0, tag=0x11)
    frames += port.push(0xAA, first=True, last=True, tag=0x22)

    assert [(f.seq, f.tag, f.beats, f.last_words, f.start, f.end) for f in frames] == [
        (0, 0x11, 2, 2, True, False),
        (1, 0x22, 1, 1, True, True),
    ]
    assert port.dp_errors == 1

    print("checking that words after a core reset are discarded until dp_first")
    port.push(1, first=True)
    port.reset()
    assert port.push(2) == [] and port.push(3, last=True) == []
    assert port.dp_errors == 2
    assert port.push(4, first=True, last=True)[0].seq == 0


def test_window_wraps_at_4095():
    print("checking the window across the 4095 to 0 wrap")
    bridge = ready_bridge()
    port = bridge.ports[1]

    # Bring the sequence to 4094
    send_transfers(bridge, 1, 4094)
    for seq in range(4094):
        bridge.cycle(grant=1)
        bridge.cycle(ack_word(KIND_ACK, 1, seq, credit=2))
    assert port.oldest == port.next_grant == 4094

    # Grant 4094, 4095, 0 and 1
    send_transfers(bridge, 1, 4)
    sent = [bridge.cycle(grant=1).frame.seq for _ in range(4)]
    assert sent == [4094, 4095, 0, 1]
    assert [port.in_window(seq) for seq in (4093, 4094, 4095, 0, 1, 2)] == [
        False, True, True, True, True, False,
    ]

    bridge.cycle(ack_word(KIND_ACK, 1, 2))
    assert port.counters["ACK_ERRORS"] == 1 and port.oldest == 4094

    bridge.cycle(ack_word(KIND_ACK, 1, 0))
    assert port.oldest == 1 and sorted(port.ring) == [1]

    bridge.cycle(ack_word(KIND_ACK, 1, 4095))
    assert port.counters["ACK_ERRORS"] == 2 and port.oldest == 1


def test_nak_then_ack_is_ignored_until_regrant():
    print("checking go-back-N on a NAK and the ignore rule until the rewound header is granted")
    bridge = ready_bridge()
    port = bridge.ports[2]
    send_transfers(bridge, 2, 4, length=9)
    for _ in range(4):
        bridge.cycle(grant=2)

    # NAK 1 releases 0 and rewinds to 1
    bridge.cycle(ack_word(KIND_NAK, 2, 1))
    assert (port.oldest, port.next_grant, port.replay_pending) == (1, 1, True)
    assert port.counters["REWINDS"] == 1

    # Everything is ignored while the rewind is pending
    for kind, seq in ((KIND_ACK, 3), (KIND_ACK, 1), (KIND_NAK, 2), (KIND_NAK, 1)):
        bridge.cycle(ack_word(kind, 2, seq))
    assert port.counters["ACK_ERRORS"] == 4 and port.oldest == 1

    # The replay starts at 1 and the ACK is then taken
    replay = bridge.cycle(grant=2)
    assert replay.frame.seq == 1 and replay.beats[0][1] >> 12 & 0xFFF == 1
    bridge.cycle(ack_word(KIND_ACK, 2, 1))
    assert port.oldest == 2 and port.counters["ACK_ERRORS"] == 4
    assert bridge.cycle(grant=2).frame.seq == 2


def test_credit_and_link_init():
    print("checking link init, credit saturation at 8191 and a grant in the cycle of a return")
    bridge = rrb_ref.Bridge()
    send_transfers(bridge, 0, 2, length=16)
    assert not bridge.eligible(0)

    bridge.cycle(ack_word(KIND_LINK_INIT, seq=3))
    assert (bridge.lk_init, bridge.credit) == (False, 3)
    bridge.cycle(ack_word(KIND_LINK_INIT, seq=4000))
    assert (bridge.credit, bridge.ak_errors) == (3, 1)

    bridge.cycle(grant=0, word=ack_word(KIND_CREDIT, credit=200))
    assert bridge.credit == 3 - 3 + 200
    for _ in range(60):
        bridge.cycle(ack_word(KIND_CREDIT, credit=255))
    assert bridge.credit == 8191


def test_timeout_rewinds_to_oldest():
    print("checking that the acknowledge timeout rewinds to the oldest unacknowledged frame")
    bridge = ready_bridge()
    bridge.ack_timeout = 5
    port = bridge.ports[4]
    send_transfers(bridge, 4, 3)
    bridge.cycle(grant=4)
    bridge.cycle(grant=4)
    for _ in range(3):
        bridge.cycle()
    assert port.counters["REWINDS"] == 1 and port.next_grant == 0 and port.replay_pending


def test_poison_and_header_rebuild():
    print("checking correction, poison on a double error and the rebuilt header words")
    bridge = ready_bridge()
    port = bridge.ports[5]

    # Flip one payload bit, then two header bits
    port.set_inject(bits=(0,), lane=2)
    send_transfers(bridge, 5, 1, length=9)
    port.set_inject(bits=(0, 1), lane=0, header=True)
    send_transfers(bridge, 5, 1, length=9)

    clean = bridge.cycle(grant=5)
    assert not clean.poison and clean.beats[1:] == clean.frame.payload_beats()
    assert port.counters["ECC_CORRECTED"] == 2

    poisoned = bridge.cycle(grant=5)
    assert poisoned.poison and poisoned.beats[0][1:3] == poisoned.frame.header_beat()[1:3]
    assert poisoned.beats[0][0] == poisoned.frame.crc() ^ 3

    # Replay the poisoned frame
    bridge.cycle(ack_word(KIND_NAK, 5, 1))
    assert bridge.cycle(grant=5).poison
    assert port.counters["ECC_UNCORRECTED"] == 2


@pytest.mark.parametrize("name", ["frames.txt"])
def test_cases_file_is_current(name):
    print(f"checking tests/cases/{name} against the model")
    text = (ROOT / "tests" / "cases" / name).read_text()
    assert text.splitlines()[0].endswith(rrb_ref.CASES_COMMAND)
    assert rrb_ref.check_cases(text) == []
    assert text == rrb_ref.format_cases()
