#!/usr/bin/env python3
"""Etrog-RRB reference model"""

import argparse
import sys
from dataclasses import dataclass, field

PORTS = 8
WORDS_PER_BEAT = 8
MAX_PAYLOAD_BEATS = 16
SEQ_MODULO = 4096
CREDIT_MAX = 8191
ACK_TIMEOUT_RESET = 0x1000

CRC32_POLY = 0x04C11DB7
CRC8_POLY = 0x07

KIND_CREDIT = 0
KIND_ACK = 1
KIND_NAK = 2
KIND_LINK_INIT = 3


# Checksums

def reflect(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def crc32(data, poly=CRC32_POLY):
    # Run LSB first with the reflected polynomial, as IEEE 802.3 does
    reflected = reflect(poly, 32)
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (reflected if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def crc8(data, poly=CRC8_POLY):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ poly if crc & 0x80 else crc << 1) & 0xFF
    return crc


def word_bytes(words):
    return b"".join(word.to_bytes(4, "little") for word in words)


# SEC-DED (72,64)

def _hsiao_columns():
    # Take all 56 weight-3 columns, then the 8 lowest weight-5 columns, in
    # ascending order. Every column has odd weight, so any double error gives
    # a non-zero even syndrome and is never miscorrected.
    weight3 = [c for c in range(256) if bin(c).count("1") == 3]
    weight5 = [c for c in range(256) if bin(c).count("1") == 5]
    return weight3 + weight5[:8]


SECDED_COLUMNS = _hsiao_columns()
SECDED_MASKS = [
    sum(1 << bit for bit, column in enumerate(SECDED_COLUMNS) if column >> row & 1)
    for row in range(8)
]
SECDED_SYNDROMES = {column: bit for bit, column in enumerate(SECDED_COLUMNS)}
SECDED_SYNDROMES.update({1 << row: 64 + row for row in range(8)})


def secded_encode(data):
    check = 0
    for row, mask in enumerate(SECDED_MASKS):
        check |= (bin(data & mask).count("1") & 1) << row
    return check


def secded_decode(data, check):
    """Return (data, check, status) with status "ok", "corrected" or "uncorrectable"."""
    syndrome = secded_encode(data) ^ check
    if syndrome == 0:
        return data, check, "ok"
    bit = SECDED_SYNDROMES.get(syndrome)
    if bit is None:
        return data, check, "uncorrectable"
    if bit < 64:
        return data ^ (1 << bit), check, "corrected"
    return data, check ^ (1 << (bit - 64)), "corrected"


def beat_value(words):
    return sum(word << (32 * index) for index, word in enumerate(words))


def beat_words(value):
    return [(value >> (32 * index)) & 0xFFFFFFFF for index in range(WORDS_PER_BEAT)]


def encode_beat(words):
    data = beat_value(words)
    check = 0
    for lane in range(4):
        check |= secded_encode((data >> (64 * lane)) & (2**64 - 1)) << (8 * lane)
    return data, check


def decode_beat(data, check):
    """Return (words, corrected lanes, uncorrectable lanes) of one ring entry."""
    words = 0
    corrected = []
    uncorrectable = []
    for lane in range(4):
        lane_data, _, status = secded_decode(
            (data >> (64 * lane)) & (2**64 - 1), (check >> (8 * lane)) & 0xFF
        )
        words |= lane_data << (64 * lane)
        if status == "corrected":
            corrected.append(lane)
        elif status == "uncorrectable":
            uncorrectable.append(lane)
    return beat_words(words), corrected, uncorrectable


# Frames

@dataclass
class Frame:
    port: int
    die: int
    tag: int
    seq: int
    start: bool
    end: bool
    words: list

    @property
    def beats(self):
        return (len(self.words) + WORDS_PER_BEAT - 1) // WORDS_PER_BEAT

    @property
    def last_words(self):
        return len(self.words) - WORDS_PER_BEAT * (self.beats - 1)

    def header_word1(self):
        return (
            self.tag
            | self.port << 8
            | self.die << 11
            | self.seq << 12
            | self.beats << 24
            | int(self.start) << 29
            | int(self.end) << 30
        )

    def header_word2(self):
        return self.last_words | crc8(word_bytes([self.header_word1()])) << 8

    def crc(self):
        return crc32(word_bytes(self.words + [self.header_word1(), self.header_word2()]))

    def header_beat(self):
        return [self.crc(), self.header_word1(), self.header_word2()] + [0] * 5

    def payload_beats(self):
        padded = self.words + [0] * (WORDS_PER_BEAT * self.beats - len(self.words))
        return [padded[i:i + WORDS_PER_BEAT] for i in range(0, len(padded), WORDS_PER_BEAT)]


class Framer:
    """Packs one die port's accepted words into frames."""

    def __init__(self, port):
        self.port = port
        self.reset()

    def reset(self):
        self.next_seq = 0
        self.open = False
        self.tag = 0
        self.die = 0
        self.start = False
        self.words = []
        self.dp_errors = 0

    def _close(self, end):
        frame = Frame(self.port, self.die, self.tag, self.next_seq, self.start, end, self.words)
        self.next_seq = (self.next_seq + 1) % SEQ_MODULO
        self.start = False
        self.words = []
        return frame

    def push(self, data, first=False, last=False, tag=0, die=0):
        """Accept one word and return the frames it closes (zero to two)."""
        closed = []

        # Close an open transfer cut by a new first word
        if first and self.open:
            self.dp_errors += 1
            if self.words:
                closed.append(self._close(end=False))

        # Drop words outside a transfer
        if not first and not self.open:
            self.dp_errors += 1
            return closed

        if first:
            self.open = True
            self.tag = tag & 0xFF
            self.die = die & 1
            self.start = True

        self.words.append(data & 0xFFFFFFFF)
        if last:
            self.open = False
            closed.append(self._close(end=True))
        elif len(self.words) == WORDS_PER_BEAT * MAX_PAYLOAD_BEATS:
            closed.append(self._close(end=False))
        return closed


# Ring, sequencing and replay

@dataclass
class SentFrame:
    frame: Frame
    beats: list
    poison: bool


@dataclass
class Stored:
    frame: Frame
    entries: list = field(default_factory=list)


class Port:
    """One port partition: framing, ring, window and acknowledge timer."""

    def __init__(self, port):
        self.framer = Framer(port)
        self.reset()

    def reset(self):
        self.framer.reset()
        self.ring = {}
        self.oldest = 0
        self.next_grant = 0
        self.replay_pending = False
        self.timer = 0
        self.inject = None
        self.counters = dict.fromkeys(
            ("FRAMES", "REWINDS", "ECC_CORRECTED", "ECC_UNCORRECTED", "ACK_ERRORS"), 0
        )

    @property
    def dp_errors(self):
        return self.framer.dp_errors

    def set_inject(self, bits=(), lane=0, header=False):
        """Invert data bits (0, 1 or both) of one lane in every beat of one kind written."""
        self.inject = (tuple(bits), lane, header) if bits else None

    def _store(self, frame):
        stored = Stored(frame)
        for index, words in enumerate([frame.header_beat()] + frame.payload_beats()):
            data, check = encode_beat(words)
            if self.inject and self.inject[2] == (index == 0):
                bits, lane, _ = self.inject
                for bit in bits:
                    data ^= 1 << (64 * lane + bit)
            stored.entries.append((data, check))
        self.ring[frame.seq] = stored

    def push(self, data, first=False, last=False, tag=0, die=0):
        frames = self.framer.push(data, first, last, tag, die)
        for frame in frames:
            self._store(frame)
        return frames

    # Window arithmetic

    def completed(self):
        return (self.framer.next_seq - self.next_grant) % SEQ_MODULO

    def unacked(self):
        return (self.next_grant - self.oldest) % SEQ_MODULO

    def in_window(self, seq):
        return (seq - self.oldest) % SEQ_MODULO < self.unacked()

    def next_beats(self):
        return self.ring[self.next_grant].frame.beats + 1 if self.completed() else 0

    # Grant and read

    def grant(self):
        stored = self.ring[self.next_grant]
        self.next_grant = (self.next_grant + 1) % SEQ_MODULO
        self.replay_pending = False
        self.counters["FRAMES"] += 1

        beats = []
        poison = False
        for data, check in stored.entries:
            words, corrected, uncorrectable = decode_beat(data, check)
            self.counters["ECC_CORRECTED"] += bool(corrected)
            self.counters["ECC_UNCORRECTED"] += bool(uncorrectable)
            poison |= bool(uncorrectable)
            beats.append(words)

        # Rebuild header identity from the descriptor
        beats[0][1] = stored.frame.header_word1()
        beats[0][2] = stored.frame.header_word2()
        return SentFrame(stored.frame, beats, poison)

    # Acknowledge

    def _rewind(self, seq):
        self._release(seq)
        self.next_grant = seq
        self.replay_pending = True
        self.counters["REWINDS"] += 1

    def _release(self, stop):
        while self.oldest != stop:
            del self.ring[self.oldest]
            self.oldest = (self.oldest + 1) % SEQ_MODULO

    def acknowledge(self, nak, seq):
        """Act on an ACK or NAK word for this port and return True if it was taken."""
        self.timer = 0
        if self.replay_pending or not self.in_window(seq):
            self.counters["ACK_ERRORS"] += 1
            return False
        if nak:
            self._rewind(seq)
        else:
            self._release((seq + 1) % SEQ_MODULO)
        return True

    def tick(self, timeout):
        """Count one cycle without an ACK or NAK for this port."""
        if not self.unacked():
            return False
        self.timer += 1
        if timeout and self.timer >= timeout:
            self.timer = 0
            self._rewind(self.oldest)
            return True
        return False


class Bridge:
    """Eight ports, the link credit counter and the acknowledge decoder."""

    def __init__(self):
        self.ports = [Port(port) for port in range(PORTS)]
        self.reset()

    def reset(self):
        for port in self.ports:
            port.reset()
        self.credit = 0
        self.lk_init = True
        self.ak_errors = 0
        self.ack_timeout = ACK_TIMEOUT_RESET

    def eligible(self, port):
        beats = self.ports[port].next_beats()
        return not self.lk_init and beats > 0 and self.credit >= beats

    def cycle(self, word=None, grant=None):
        """Apply one grant and one acknowledge word that fall in the same cycle."""
        taken = 0
        returned = 0
        sent = None
        named = None

        # Grant a whole frame
        if grant is not None:
            if not self.eligible(grant):
                raise ValueError(f"port {grant} is not eligible for a grant")
            taken = self.ports[grant].next_beats()
            sent = self.ports[grant].grant()

        # Decode the acknowledge word
        if word is not None:
            kind = word >> 30 & 3
            port = word >> 27 & 7
            seq = word >> 15 & 0xFFF
            if kind == KIND_LINK_INIT:
                if self.lk_init:
                    self.lk_init = False
                    self.credit = seq
                else:
                    self.ak_errors += 1
            else:
                returned = word & 0xFF
                if kind in (KIND_ACK, KIND_NAK):
                    named = port
                    self.ports[port].acknowledge(kind == KIND_NAK, seq)

        # Settle credit once, saturating after both apply
        self.credit = min(CREDIT_MAX, self.credit - taken + returned)

        # Advance the acknowledge timers
        for index, port in enumerate(self.ports):
            if index != named:
                port.tick(self.ack_timeout)
        return sent


def ack_word(kind, port=0, seq=0, credit=0):
    return (kind & 3) << 30 | (port & 7) << 27 | (seq & 0xFFF) << 15 | (credit & 0xFF)


# Test vectors

def xorshift32(state):
    while True:
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        yield state


def transfer(seed, length, tag, die):
    data = xorshift32(seed)
    return [
        ("in", next(data), index == 0, index == length - 1, tag, die)
        for index in range(length)
    ]


CASES = [
    ("transfer_129_words", 3, transfer(0x1234ABCD, 129, 0x5A, 1)),
    ("transfer_1_word", 0, transfer(0x00C0FFEE, 1, 0xA7, 0)),
    ("transfer_128_words", 5, transfer(0x0BADCAFE, 128, 0x01, 1)),
    (
        "first_on_open_transfer",
        6,
        transfer(0x600DF00D, 12, 0x11, 0)[:10] + transfer(0x5EED5EED, 3, 0x22, 1),
    ),
    (
        "first_after_full_frame",
        4,
        transfer(0x7E57AB1E, 129, 0x66, 0)[:128] + transfer(0x31415926, 1, 0x67, 1),
    ),
    (
        "words_before_first",
        7,
        [("in", 0xDEAD0000 + i, False, False, 0x33, 0) for i in range(2)]
        + transfer(0x13579BDF, 9, 0x33, 0),
    ),
    (
        "reset_in_transfer",
        2,
        transfer(0x2468ACE0, 20, 0x44, 0)[:11]
        + [("reset",)]
        + transfer(0x2468ACE0, 20, 0x44, 0)[11:]
        + transfer(0x0F0F0F0F, 8, 0x45, 1),
    ),
]

CASES_COMMAND = "python3 model/rrb_ref.py cases tests/cases/frames.txt"

CASES_LEGEND = """\
# Die-port word streams and the header beats that the model expects for them.
# Each case starts on a port fresh out of core reset.
#   case NAME PORT                 start of a case
#   in TAG DIE WORD...             accepted words in order (hex); /f marks dp_first and
#                                  /l dp_last; TAG and DIE are driven with every word
#   reset                          core reset between two words
#   frame SEQ BEATS LAST START END frame in closing order (payload beats, words in the
#                                  last beat, transfer start and end flags)
#   header W0 ... W7               its header beat, word 0 first
#   dp_errors N                    DP_ERRORS at the end of the case
# Payload beats are the accepted words in order, eight to a beat, zero padded."""


def run_stream(port_number, stream):
    port = Port(port_number)
    frames = []
    for item in stream:
        if item[0] == "reset":
            port.reset()
            continue
        _, data, first, last, tag, die = item
        frames += port.push(data, first, last, tag, die)
    return frames, port.dp_errors


def format_words(group):
    tag, die = group[0][4], group[0][5]
    tokens = []
    for _, data, first, last, _, _ in group:
        flags = "f" * first + "l" * last
        tokens.append(f"{data:08x}/{flags}" if flags else f"{data:08x}")
    return f"in {tag:02x} {die} " + " ".join(tokens)


def format_frame(frame):
    return [
        f"frame {frame.seq} {frame.beats} {frame.last_words} {int(frame.start)} {int(frame.end)}",
        "header " + " ".join(f"{word:08x}" for word in frame.header_beat()),
    ]


def format_cases():
    lines = [f"# Generated by model/rrb_ref.py with: {CASES_COMMAND}", CASES_LEGEND]
    for name, port_number, stream in CASES:
        lines.append(f"case {name} {port_number}")

        # Write words eight to a line, breaking at resets and first words
        group = []
        for item in stream + [("end",)]:
            if group and (item[0] != "in" or item[2] or len(group) == WORDS_PER_BEAT):
                lines.append(format_words(group))
                group = []
            if item[0] == "in":
                group.append(item)
            elif item[0] == "reset":
                lines.append("reset")

        frames, dp_errors = run_stream(port_number, stream)
        for frame in frames:
            lines += format_frame(frame)
        lines.append(f"dp_errors {dp_errors}")
    return "\n".join(lines) + "\n"


def parse_cases(text):
    """Return a list of (name, port, stream, expected lines) from a cases file."""
    cases = []
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "case":
            cases.append((fields[1], int(fields[2]), [], []))
        elif fields[0] == "in":
            tag, die = int(fields[1], 16), int(fields[2])
            for token in fields[3:]:
                value, _, flags = token.partition("/")
                cases[-1][2].append(("in", int(value, 16), "f" in flags, "l" in flags, tag, die))
        elif fields[0] == "reset":
            cases[-1][2].append(("reset",))
        elif fields[0] in ("frame", "header", "dp_errors"):
            cases[-1][3].append(line.strip())
        else:
            raise ValueError(f"unknown line in cases file: {line!r}")
    return cases


def check_cases(text):
    """Rerun every stream of a cases file and return the lines that differ."""
    differences = []
    for name, port_number, stream, expected in parse_cases(text):
        frames, dp_errors = run_stream(port_number, stream)
        actual = [line for frame in frames for line in format_frame(frame)]
        actual.append(f"dp_errors {dp_errors}")
        if actual != expected:
            differences.append((name, expected, actual))
    return differences


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Etrog-RRB reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    crc_command = commands.add_parser("crc", help="CRC-32 and CRC-8 of an ASCII string")
    crc_command.add_argument("text")
    secded_command = commands.add_parser("secded", help="check byte of a 64-bit lane")
    secded_command.add_argument("data", help="hex")
    cases_command = commands.add_parser("cases", help="write the framing test vectors")
    cases_command.add_argument("output", nargs="?", default="-")
    verify_command = commands.add_parser("verify", help="rerun a framing test vector file")
    verify_command.add_argument("input")
    args = parser.parse_args(argv)

    if args.command == "crc":
        data = args.text.encode("ascii")
        print(f"crc32 {crc32(data):08x}")
        print(f"crc8 {crc8(data):02x}")
    elif args.command == "secded":
        print(f"check {secded_encode(int(args.data, 16)):02x}")
    elif args.command == "cases":
        text = format_cases()
        if args.output == "-":
            sys.stdout.write(text)
        else:
            with open(args.output, "w") as handle:
                handle.write(text)
            print(f"wrote {args.output} ({text.count(chr(10))} lines)")
    elif args.command == "verify":
        with open(args.input) as handle:
            text = handle.read()
        cases = parse_cases(text)
        differences = check_cases(text)
        for name, expected, actual in differences:
            print(f"case {name} differs")
            for line in sorted(set(expected) ^ set(actual)):
                print(f"  {'expected' if line in expected else 'model'}: {line}")
        print(f"{len(cases) - len(differences)} of {len(cases)} cases match")
        return 1 if differences else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
