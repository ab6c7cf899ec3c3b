#!/usr/bin/env python3
"""Bit-accurate reference model of one rtmr_slice lane."""

import argparse
import random
import sys

ALIGN_WORD = 0xE2960F5CA3
SKP = 0xB5
SKP_END = 0xE1
IDLE_FIRST = 0xFF

WORDS_PER_CODEWORD = 32
PAYLOAD_WORDS = 29
PAYLOAD_BYTES = 145
SYMBOLS = 155
MESSAGE_SYMBOLS = 151
CODEWORD_BITS = WORDS_PER_CODEWORD * 40

POISON_PLACE = 140

CRC_POLY = 0x04C11DB7
FIELD_POLY = 0x11D

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


# GF(2^8)

EXP = [0] * 512
LOG = [0] * 256


def _build_tables():
    value = 1
    for power in range(255):
        EXP[power] = value
        LOG[value] = power
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLY
    for power in range(255, 512):
        EXP[power] = EXP[power - 255]


_build_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def generator_poly():
    # highest power first, monic
    poly = [1]
    for j in range(4):
        root = EXP[j]
        poly = [a ^ gf_mul(root, b) for a, b in zip(poly + [0], [0] + poly)]
    return poly


GENERATOR = generator_poly()


# Reed-Solomon

def rs_parity(message):
    if len(message) != MESSAGE_SYMBOLS:
        raise ValueError("RS message must hold 151 symbols")
    remainder = [0, 0, 0, 0]
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        for k in range(4):
            remainder[k] ^= gf_mul(feedback, GENERATOR[k + 1])
    return remainder


def syndromes(symbols):
    result = []
    for j in range(4):
        root = EXP[j]
        value = 0
        for symbol in symbols:
            value = gf_mul(value, root) ^ symbol
        result.append(value)
    return result


def rs_decode(symbols, correct_en=True):
    """Return (status, corrected symbols, symbol index, error value)."""
    s0, s1, s2, s3 = syndromes(symbols)
    if s0 == 0 and s1 == 0 and s2 == 0 and s3 == 0:
        return CLEAN, list(symbols), 0, 0
    single = (correct_en and s0 and s1 and s2 and s3
              and gf_mul(s1, s1) == gf_mul(s0, s2)
              and gf_mul(s2, s2) == gf_mul(s1, s3))
    if single:
        index = LOG[gf_div(s1, s0)]
        if index < SYMBOLS:
            fixed = list(symbols)
            fixed[SYMBOLS - 1 - index] ^= s0
            return CORRECTED, fixed, index, s0
    return UNCORRECTABLE, list(symbols), 0, 0


# CRC-32, no reflection, no final inversion

def crc32(data, state=0xFFFFFFFF):
    for byte in data:
        state ^= byte << 24
        for _ in range(8):
            if state & 0x80000000:
                state = ((state << 1) ^ CRC_POLY) & 0xFFFFFFFF
            else:
                state = (state << 1) & 0xFFFFFFFF
    return state


# words and codewords

def pack_word(five):
    word = 0
    for b, byte in enumerate(five):
        word |= (byte & 0xFF) << (8 * b)
    return word


def unpack_word(word):
    return [(word >> (8 * b)) & 0xFF for b in range(5)]


def build_symbols(payload, os_first, os_count, poison=False):
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError("payload must hold 145 bytes")
    covered = list(payload) + [os_first, os_count]
    crc = crc32(covered)
    if poison:
        crc ^= 0xFFFFFFFF
    message = covered + [(crc >> 24) & 0xFF, (crc >> 16) & 0xFF, (crc >> 8) & 0xFF, crc & 0xFF]
    return message + rs_parity(message)


def symbols_to_words(symbols):
    return [ALIGN_WORD] + [pack_word(symbols[5 * k:5 * k + 5]) for k in range(31)]


def words_to_symbols(words):
    symbols = []
    for word in words[1:]:
        symbols.extend(unpack_word(word))
    return symbols


def build_codeword(payload, os_first=0, os_count=0, poison=False):
    return symbols_to_words(build_symbols(payload, os_first, os_count, poison))


def idle_codeword():
    return build_codeword([0] * PAYLOAD_BYTES, IDLE_FIRST, 0)


def parse_codeword(words):
    """Classify a sent codeword as idle, data or poisoned, or report what is wrong with it."""
    symbols = words_to_symbols(words)
    payload = symbols[:PAYLOAD_BYTES]
    os_first = symbols[145]
    os_count = symbols[146]
    sent_crc = (symbols[147] << 24) | (symbols[148] << 16) | (symbols[149] << 8) | symbols[150]
    crc = crc32(payload + [os_first, os_count])
    result = {"payload": payload, "os_first": os_first, "os_count": os_count,
              "align_ok": words[0] == ALIGN_WORD, "rs_ok": syndromes(symbols) == [0, 0, 0, 0]}
    if sent_crc == crc:
        result["kind"] = "idle" if os_first == IDLE_FIRST else "data"
    elif sent_crc == crc ^ 0xFFFFFFFF:
        result["kind"] = "poisoned"
    else:
        result["kind"] = "bad_crc"
    if result["kind"] == "idle" and (any(payload) or os_count != 0):
        result["kind"] = "bad_idle"
    return result


# line bits

def words_to_bits(words):
    bits = []
    for word in words:
        bits.extend((word >> k) & 1 for k in range(40))
    return bits


def bits_to_words(bits):
    if len(bits) % 40:
        raise ValueError("bit count must be a multiple of 40")
    words = []
    for k in range(0, len(bits), 40):
        word = 0
        for b in range(40):
            word |= bits[k + b] << b
        words.append(word)
    return words


def aligned_word(previous, current, offset):
    window = (current << 40) | previous
    return (window >> offset) & ((1 << 40) - 1)


# receive side

def find_alignment(words):
    """First (word index, offset) at which the receive window holds the alignment word."""
    for k in range(1, len(words)):
        for offset in range(40):
            if aligned_word(words[k - 1], words[k], offset) == ALIGN_WORD:
                return k, offset
    return None


def receive_codeword(symbols, correct_en=True):
    """Decode one received codeword: status, log fields and the payload as written to the buffer."""
    status, fixed, index, value = rs_decode(symbols, correct_en)
    if status != UNCORRECTABLE:
        if crc32(fixed[:147]) != ((fixed[147] << 24) | (fixed[148] << 16) | (fixed[149] << 8) | fixed[150]):
            status = UNCORRECTABLE
            fixed = list(symbols)
    return {"status": status, "symbol": index if status == CORRECTED else 0,
            "value": value if status == CORRECTED else 0, "payload": fixed[:PAYLOAD_BYTES],
            "os_first": fixed[145], "os_count": fixed[146],
            "idle": status != UNCORRECTABLE and fixed[145] == IDLE_FIRST}


MARK_NONE = (0, 0)
MARK_OS = (1, 0)
MARK_POISON = (1, 1)
MARK_CONDITIONAL = (0, 1)
CONDITIONAL_MIN_COUNT = 6


def buffer_words(received, previous=None):
    """Payload words of one decoded codeword with os flags and marks.

    previous is the decoded record of the codeword processed before it, or None for
    the first codeword after lock. Every entry is (data, os flags, poison, mark, kind),
    and only the first word can carry a mark.
    """
    flags = [0] * PAYLOAD_BYTES
    poison = received["status"] == UNCORRECTABLE
    first = received["os_first"]
    mark = MARK_POISON if poison else MARK_NONE
    if not poison and received["os_count"] and first < PAYLOAD_BYTES:
        for j in range(first, min(first + received["os_count"], PAYLOAD_BYTES)):
            flags[j] = 1
        if first > 0 or previous is None:
            mark = MARK_OS
        elif previous["status"] == UNCORRECTABLE:
            # a short part can be the tail of a run hidden by the poisoned codeword, and
            # the word-wide shifter needs five SKP in the first word, so only parts of six
            # bytes or more are offered
            if received["os_count"] >= CONDITIONAL_MIN_COUNT:
                mark = MARK_CONDITIONAL
        elif not previous.get("last_flagged", False):
            mark = MARK_OS
    received["last_flagged"] = bool(flags[PAYLOAD_BYTES - 1])
    entries = []
    for w in range(PAYLOAD_WORDS):
        data = pack_word(received["payload"][5 * w:5 * w + 5])
        os_bits = sum(flags[5 * w + b] << b for b in range(5))
        entries.append((data, os_bits, int(poison)) + (mark if w == 0 else MARK_NONE))
    return entries


# transmit side

class Byte:
    __slots__ = ("value", "os", "poison", "source", "mark")

    def __init__(self, value, os=0, poison=0, source=None):
        self.value = value
        self.os = os
        self.poison = poison
        self.source = source
        self.mark = MARK_NONE


def stream_from_words(codewords):
    """Flatten per-codeword buffer entries into bytes tagged with (codeword, byte index).

    A poison mark stays on byte 0. An OS or conditional mark moves to the first
    flagged byte, where its adjustment applies.
    """
    stream = []
    for c, entries in enumerate(codewords):
        mark = tuple(entries[0][3:5])
        flagged = [5 * w + b for w, entry in enumerate(entries) for b in range(5) if (entry[1] >> b) & 1]
        place = 0 if mark == MARK_POISON else (flagged[0] if flagged else None)
        for w, (data, os_bits, poison, _, _) in enumerate(entries):
            for b in range(5):
                item = Byte((data >> (8 * b)) & 0xFF, (os_bits >> b) & 1, poison, (c, 5 * w + b))
                if 5 * w + b == place:
                    item.mark = mark
                stream.append(item)
    return stream


def adjust(stream, decisions, settled=0):
    """Apply SKP adjustments to a tagged byte stream.

    decisions holds (apply, adj) for every request, in the order of the marks. The
    first settled marks were passed before RUN and take neither a request nor an
    adjustment. Returns the sent bytes and a list of (place, adj) applied.
    """
    decisions = list(decisions)
    out = []
    applied = []
    deleting = 0
    removing = 0
    fixed = {}
    poison_apply = 0
    for item in stream:
        codeword, index = item.source

        take = item.mark != MARK_NONE
        if item.mark == MARK_CONDITIONAL and poison_apply:
            take = False
        apply, adj = 0, 0
        if take and settled:
            settled -= 1
        elif take:
            apply, adj = decisions.pop(0) if decisions else (0, 0)
        if item.mark == MARK_POISON:
            poison_apply = apply
            if apply and adj:
                fixed[codeword] = fixed.get(codeword, 0) + adj

        # a delete that ran out of flagged bytes finishes in the poisoned codeword
        if deleting and not (item.os and item.value == SKP):
            if index == 0 and item.poison:
                fixed[codeword] = fixed.get(codeword, 0) - deleting
                applied.append(("remainder", -deleting))
            deleting = 0

        if item.poison and index == POISON_PLACE and codeword in fixed:
            amount = max(fixed.pop(codeword), -5)
            applied.append(("fixed", amount))
            for _ in range(max(amount, 0)):
                out.append(Byte(SKP, 0, 1, (codeword, "inserted")))
            removing = max(-amount, 0)
        if removing:
            removing -= 1
            continue

        if item.mark in (MARK_OS, MARK_CONDITIONAL) and take:
            adj = adj if apply else 0
            applied.append(("os", adj))
            if adj > 0:
                out.append(item)
                for _ in range(adj):
                    out.append(Byte(SKP, 1, item.poison, (codeword, "inserted")))
                continue
            deleting = -adj
        if deleting and item.os and item.value == SKP:
            deleting -= 1
            continue
        out.append(item)
    return out, applied


def output_codewords(stream):
    """Pack an adjusted byte stream into sent codewords from payload byte 0."""
    result = []
    for start in range(0, len(stream) - PAYLOAD_BYTES + 1, PAYLOAD_BYTES):
        chunk = stream[start:start + PAYLOAD_BYTES]
        flagged = [j for j, item in enumerate(chunk) if item.os]
        os_first = flagged[0] if flagged else 0
        os_count = len(flagged)
        poison = any(item.poison for item in chunk)
        result.append(build_codeword([item.value for item in chunk], os_first, os_count, poison))
    return result


def decide(err, band=1, enable=True):
    if not enable:
        return 0
    if err > band:
        return -min(4, err - band)
    if err < -band:
        return min(4, -band - err)
    return 0


def join_limit(band):
    return 2 * band + 3


def pair_joins(err0, err1, band=1):
    """An unpaired join completes only with the two lanes' errors within 2 x band + 3 words."""
    return abs(err0 - err1) <= join_limit(band)


def pair_holds(level_difference, target0, target1, band=1):
    """A joined pair stays joined at a decision while the level difference stored at its join
    (err0 - err1 + target0 - target1 of the completing cycle), less the present target0 - target1,
    is within 2 x band + 3 words. Fresh samples of the errors are not compared."""
    return abs(level_difference - (target0 - target1)) <= join_limit(band)


def start_level(target):
    """Occupancy at a codeword boundary that ends FILL."""
    return min(26, max(12, target - 14))


# register writes as held

TARGET_MIN = 25
TARGET_MAX = 41
BAND_MAX = 3


def eb_target_held(data):
    return min(TARGET_MAX, max(TARGET_MIN, data & 0x3F))


def comp_ctrl_held(data):
    band = min(BAND_MAX, (data >> 4) & 0x7)
    return (data & 0x10F) | (band << 4)


def buffered(records):
    """Buffer entries of every processed codeword in order. Idle codewords enter like any other."""
    entries = []
    previous = None
    for record in records:
        entries.append(buffer_words(record, previous))
        previous = record
    return entries


# slice registers

SLICE_ID_BASE = 0x534C0000
SLICE_REVISIONS = (1, 2, 3, 4)
EVENTS_WIDTH = {1: 6, 2: 7, 3: 7, 4: 7}
RUN_LOST = 6


def slice_id(revision):
    if revision not in SLICE_REVISIONS:
        raise ValueError("slice revision must be 1 to 4")
    return SLICE_ID_BASE | revision


class SliceEvents:
    """EVENTS of one slice, stepped once per transmit cycle.

    step() takes the cycle's STATUS.running, the transmit reset, the data of an
    EVENTS write whose access cycle it is (None for none) and the hardware sets of
    bits 5:0, and returns what a read in that cycle sees.
    """

    def __init__(self, revision):
        self.revision = revision
        self.mask = (1 << EVENTS_WIDTH[revision]) - 1
        self.value = 0
        self.running_last = 0

    def step(self, running, tx_reset=False, write=None, set_bits=0):
        read = self.value
        if tx_reset:
            self.value = 0
            self.running_last = 0
            return read

        # leaving RUN sets run_lost, and a set wins over a clear in the same cycle
        hardware = set_bits & 0x3F
        if self.revision >= 2 and self.running_last and not running:
            hardware |= 1 << RUN_LOST
        kept = self.value if write is None else self.value & ~write
        self.value = (kept | hardware) & self.mask
        self.running_last = 1 if running else 0
        return read


def run_lost_reads(revision, running, resets=(), writes=None, sets=None):
    """EVENTS.run_lost as read in each cycle, with resets, writes and sets keyed by cycle."""
    writes = writes or {}
    sets = sets or {}
    events = SliceEvents(revision)
    reads = []
    for cycle, level in enumerate(running):
        value = events.step(level, cycle in resets, writes.get(cycle), sets.get(cycle, 0))
        reads.append((value >> RUN_LOST) & 1)
    return reads


# self-test

def _poly_mod_crc(data):
    # CRC as the remainder of (M(x) with its first 32 bits inverted) * x^32 modulo P(x)
    value = int.from_bytes(bytes(data), "big")
    width = 8 * len(data)
    value ^= 0xFFFFFFFF << (width - 32)
    value <<= 32
    poly = 0x104C11DB7
    for shift in range(width + 31, 31, -1):
        if (value >> shift) & 1:
            value ^= poly << (shift - 32)
    return value


def _poly_eval(symbols, x):
    value = 0
    for power, symbol in enumerate(reversed(symbols)):
        value ^= gf_mul(symbol, EXP[(LOG[x] * power) % 255])
    return value


def self_test():
    failures = []
    rng = random.Random(7)

    def check(name, condition):
        if not condition:
            failures.append(name)

    # field
    check("alpha^8 reduces by 0x11D", EXP[8] == 0x1D)
    check("alpha^255 is one", EXP[255] == 1)
    check("generator roots", all(_poly_eval(GENERATOR, EXP[j]) == 0 for j in range(4)))

    # crc
    check("crc check value", crc32(b"123456789") == 0x0376E6E7)
    for length in (4, 5, 147, 200):
        data = [rng.randrange(256) for _ in range(length)]
        check("crc against polynomial division, %d bytes" % length, crc32(data) == _poly_mod_crc(data))

    # encode and syndromes
    for _ in range(20):
        payload = [rng.randrange(256) for _ in range(PAYLOAD_BYTES)]
        symbols = build_symbols(payload, rng.randrange(145), rng.randrange(146))
        check("syndromes zero", syndromes(symbols) == [0, 0, 0, 0])
        check("codeword divisible by generator",
              all(_poly_eval(symbols, EXP[j]) == 0 for j in range(4)))

    # single errors at every index
    payload = [rng.randrange(256) for _ in range(PAYLOAD_BYTES)]
    clean = build_symbols(payload, 20, 9)
    for index in range(SYMBOLS):
        value = rng.randrange(1, 256)
        bad = list(clean)
        bad[SYMBOLS - 1 - index] ^= value
        status, fixed, found, found_value = rs_decode(bad)
        check("correct index %d" % index,
              status == CORRECTED and fixed == clean and found == index and found_value == value)
        status = rs_decode(bad, correct_en=False)[0]
        check("no correction when disabled, index %d" % index, status == UNCORRECTABLE)

    # double errors are never corrected
    for _ in range(300):
        first, second = rng.sample(range(SYMBOLS), 2)
        bad = list(clean)
        bad[first] ^= rng.randrange(1, 256)
        bad[second] ^= rng.randrange(1, 256)
        check("double error detected", rs_decode(bad)[0] == UNCORRECTABLE)

    # crc catches a payload change with parity recomputed
    changed = list(clean[:MESSAGE_SYMBOLS])
    changed[3] ^= 0x40
    resealed = changed + rs_parity(changed)
    check("crc mismatch is uncorrectable", receive_codeword(resealed)["status"] == UNCORRECTABLE)

    # codeword layout
    words = build_codeword(payload, 20, 9)
    check("alignment word bytes", unpack_word(words[0]) == [0xA3, 0x5C, 0x0F, 0x96, 0xE2])
    check("descriptor in word 30", unpack_word(words[30])[:2] == [20, 9])
    crc = crc32(payload + [20, 9])
    check("crc bytes", unpack_word(words[30])[2:] + unpack_word(words[31])[:1]
          == [crc >> 24, (crc >> 16) & 0xFF, (crc >> 8) & 0xFF, crc & 0xFF])
    check("parse data", parse_codeword(words)["kind"] == "data")
    check("parse idle", parse_codeword(idle_codeword())["kind"] == "idle")
    check("idle words 30 and 31", idle_codeword()[30:] == [0x8CE10400FF, 0x66ECC98A5F])
    check("generator coefficients", GENERATOR == [0x01, 0x0F, 0x36, 0x78, 0x40])
    check("parse poisoned", parse_codeword(build_codeword(payload, 20, 9, True))["kind"] == "poisoned")
    check("poisoned keeps parity", parse_codeword(build_codeword(payload, 20, 9, True))["rs_ok"])

    # bit offsets
    body = build_codeword(payload, 0, 0) * 2
    for offset in (0, 1, 17, 39):
        bits = [rng.randrange(2) for _ in range(80 + offset)] + words_to_bits(body)
        bits += [0] * (-len(bits) % 40)
        found = find_alignment(bits_to_words(bits))
        check("alignment found at offset %d" % offset, found == (3, offset))

    # ordered set flags and marks
    first = receive_codeword(build_symbols(payload[:140] + [SKP] * 5, 140, 5))
    second_payload = [SKP] * 6 + [SKP_END] + payload[7:]
    second = receive_codeword(build_symbols(second_payload, 0, 7))
    quiet = receive_codeword(build_symbols(payload, 0, 0))
    entries_first = buffer_words(first, quiet)
    entries_second = buffer_words(second, first)
    check("head mark on the first word", entries_first[0][3:] == MARK_OS and entries_first[28][1] == 0x1F
          and all(entry[3:] == MARK_NONE for entry in entries_first[1:]))
    check("crossing tail has no mark", entries_second[0][3:] == MARK_NONE and entries_second[0][1] == 0x1F)
    alone = receive_codeword(build_symbols(second_payload, 0, 7))
    check("run at byte 0 is a head", buffer_words(alone, quiet)[0][3:] == MARK_OS)
    check("run at byte 0 after lock is a head", buffer_words(alone, None)[0][3:] == MARK_OS)
    poisoned = dict(quiet, status=UNCORRECTABLE)
    check("part after poison is conditional", buffer_words(alone, poisoned)[0][3:] == MARK_CONDITIONAL)
    check("poison mark", buffer_words(poisoned, quiet)[0][3:] == MARK_POISON
          and buffer_words(poisoned, quiet)[0][1] == 0)
    beyond = receive_codeword(build_symbols(payload, 200, 5))
    check("OS_FIRST beyond the payload", buffer_words(beyond, quiet)[0][1:] == (0, 0, 0, 0))

    # adjustment
    run = [SKP] * 8 + [SKP_END]
    data = payload[:30] + run + payload[39:]
    record = receive_codeword(build_symbols(data, 30, 9))
    stream = stream_from_words([buffer_words(record, quiet)])
    for adj in range(-4, 5):
        out, _ = adjust(stream, [(1, adj)])
        values = [item.value for item in out]
        check("adjust %d length" % adj, len(values) == PAYLOAD_BYTES + adj)
        check("adjust %d run" % adj, values[30:30 + 9 + adj] == [SKP] * (8 + adj) + [SKP_END])
        check("adjust %d rest" % adj, values[:30] == data[:30] and values[39 + adj:] == data[39:])

    # head at byte 144 running into a poisoned codeword
    head = receive_codeword(build_symbols(payload[:144] + [SKP], 144, 1))
    tail = receive_codeword(build_symbols([SKP] * 7 + [SKP_END] + payload[8:], 0, 8))
    tail["status"] = UNCORRECTABLE
    stream = stream_from_words([buffer_words(head, quiet), buffer_words(tail, head)])
    out, _ = adjust(stream, [(0, 0)], settled=1)
    check("settled mark not adjusted", len(out) == 2 * PAYLOAD_BYTES)
    out, applied = adjust(stream, [(1, -4), (0, 0)])
    values = [item.value for item in out]
    check("remainder removed at fixed place", len(values) == 2 * PAYLOAD_BYTES - 4
          and values[144:144 + 140] == tail["payload"][:140]
          and values[144 + 140:] == tail["payload"][143:])
    check("remainder recorded", ("remainder", -3) in applied)
    out, _ = adjust(stream, [(1, 3), (0, 0)])
    check("insert after head at 144", [item.value for item in out][144:148] == [SKP] * 4
          and all(item.os and not item.poison for item in out[144:148]))
    out, _ = adjust(stream, [(0, 0), (1, 2)])
    values = [item.value for item in out]
    check("fixed place insert", values[145 + 140:145 + 142] == [SKP, SKP]
          and out[145 + 140].poison and not out[145 + 140].os)
    out, _ = adjust(stream, [(1, -4), (1, -4)])
    check("fixed place delete clipped to 5", len(out) == 2 * PAYLOAD_BYTES - 1 - 5)

    # output codewords
    out, _ = adjust(stream, [(1, 2), (0, 0)])
    sent = output_codewords(out)
    check("output count", len(sent) == 2)
    check("output first has run part", parse_codeword(sent[0])["os_count"] == 1
          and parse_codeword(sent[0])["os_first"] == 144 and parse_codeword(sent[0])["kind"] == "data")
    check("output second poisoned", parse_codeword(sent[1])["kind"] == "poisoned"
          and parse_codeword(sent[1])["os_count"] == 2 and parse_codeword(sent[1])["os_first"] == 0)

    # conditional mark after a poisoned codeword
    hidden = receive_codeword(build_symbols(payload[:140] + [SKP] * 5, 140, 5))
    hidden["status"] = UNCORRECTABLE
    part = receive_codeword(build_symbols([SKP] * 5 + [SKP_END] + payload[6:], 0, 6))
    stream = stream_from_words([buffer_words(hidden, quiet), buffer_words(part, hidden)])
    out, applied = adjust(stream, [(0, 0), (1, 2)])
    check("conditional mark requested after apply 0", len(out) == 2 * PAYLOAD_BYTES + 2
          and ("os", 2) in applied and [item.value for item in out][145:153] == [SKP] * 7 + [SKP_END])
    out, applied = adjust(stream, [(1, -2), (1, 3)])
    check("conditional mark skipped after apply 1", len(out) == 2 * PAYLOAD_BYTES - 2
          and applied == [("fixed", -2)])

    # idle codeword between data codewords: 145 IDLE bytes in order, no flag, mark or poison
    before = receive_codeword(build_symbols(payload, 0, 0))
    idle = receive_codeword(words_to_symbols(idle_codeword()))
    after = receive_codeword(build_symbols(second_payload, 0, 7))
    entries = buffered([before, idle, after])
    check("idle codeword checked as good", idle["idle"] and idle["status"] == CLEAN)
    check("idle codeword buffered", len(entries) == 3 and all(entry == (0, 0, 0, 0, 0) for entry in entries[1]))
    check("run after an idle codeword is a head", entries[2][0][3:] == MARK_OS)
    out, _ = adjust(stream_from_words(entries), [(1, 0)])
    values = [item.value for item in out]
    check("idle bytes in the output stream", len(values) == 3 * PAYLOAD_BYTES
          and values[:145] == payload and values[145:290] == [0] * 145 and values[290:] == second_payload)
    sent = output_codewords(out)
    check("idle bytes sent as data", parse_codeword(sent[1])["kind"] == "data"
          and parse_codeword(sent[1])["payload"] == [0] * 145 and parse_codeword(sent[1])["os_count"] == 0)

    # arbiter decision
    check("decisions", [decide(e) for e in (-9, -5, -2, -1, 0, 1, 2, 5, 9)]
          == [4, 4, 1, 0, 0, 0, -1, -4, -4])
    check("decisions at band 3", [decide(e, 3) for e in (-9, -4, -3, 3, 4, 8)] == [4, 1, 0, 0, -1, -4])
    check("join within 2 x band + 3", pair_joins(3, -2, 1) and pair_joins(-2, 3, 1) and not pair_joins(4, -2, 1)
          and not pair_joins(-2, 4, 1) and pair_joins(5, -4, 3) and not pair_joins(6, -4, 3)
          and pair_joins(2, -1, 0) and not pair_joins(3, -1, 0))
    check("joined pair held to its level difference",
          [pair_holds(d, t0, t1, b) for d, t0, t1, b in
           ((-4, 32, 32, 1), (5, 32, 32, 1), (-5, 32, 32, 1), (6, 32, 32, 1), (5, 32, 32, 0), (3, 32, 32, 0))]
          == [True, True, True, False, False, True])
    check("target writes against the stored difference",
          [pair_holds(d, t0, t1, b) for d, t0, t1, b in
           ((-4, 41, 32, 1), (4, 41, 32, 1), (3, 41, 32, 1), (14, 41, 32, 1), (15, 41, 32, 1),
            (-4, 32, 41, 1), (-3, 32, 41, 1), (-4, 41, 41, 1), (-7, 25, 41, 3), (-6, 25, 41, 3), (0, 25, 41, 3))]
          == [False, True, False, True, False, True, False, True, True, False, False])

    # register holds and the start level
    check("EB_TARGET holds 25 to 41", [eb_target_held(d) for d in (0, 16, 24, 25, 32, 41, 42, 48, 63, 0x41, 0xFFFFFF9E)]
          == [25, 25, 25, 25, 32, 41, 41, 41, 41, 25, 30])
    check("COMP_CTRL band holds 0 to 3", [comp_ctrl_held(d) for d in (0x118, 0x158, 0x178, 0x138, 0x108, 0xFFFFFFFF)]
          == [0x118, 0x138, 0x138, 0x138, 0x108, 0x13F])
    check("start levels", [start_level(t) for t in (25, 26, 30, 32, 40, 41)] == [12, 12, 16, 18, 26, 26])
    check("start inside 12 to 54 words", all(12 <= start_level(t) and start_level(t) + 28 <= 54
                                              for t in range(TARGET_MIN, TARGET_MAX + 1)))

    # slice ID and EVENTS.run_lost, running first reads 0 in cycle 4
    check("ID of revision 1", slice_id(1) == 0x534C0001)
    check("ID of revision 2", slice_id(2) == 0x534C0002)
    check("ID of revision 3", slice_id(3) == 0x534C0003)
    check("ID of revision 4", slice_id(4) == 0x534C0004)
    check("ID halves", all(slice_id(r) >> 16 == 0x534C and slice_id(r) & 0xFFFF == r
                           for r in SLICE_REVISIONS))

    leave = [1] * 4 + [0] * 6
    check("run_lost reads 1 from the cycle after running first reads 0",
          run_lost_reads(2, leave) == [0] * 5 + [1] * 5)
    check("run_lost stays set when RUN returns",
          run_lost_reads(2, leave + [1] * 4) == [0] * 5 + [1] * 9)
    check("no run_lost while never in RUN", run_lost_reads(2, [0] * 10) == [0] * 10)
    check("set wins over a clear in its cycle",
          run_lost_reads(2, leave, writes={4: 0x40}) == [0] * 5 + [1] * 5)
    check("clear one cycle after the set",
          run_lost_reads(2, leave, writes={5: 0x40}) == [0] * 5 + [1] + [0] * 4)
    check("set again on the next exit", run_lost_reads(2, leave + [1, 1, 0, 0], writes={6: 0x40})
          == [0] * 5 + [1, 1] + [0] * 6 + [1])

    events = SliceEvents(2)
    reads = [events.step(level, False, {6: 0x40}.get(cycle), {0: 0x3F}.get(cycle, 0))
             for cycle, level in enumerate(leave)]
    check("0x40 clears run_lost alone", reads[5:] == [0x7F, 0x7F, 0x3F, 0x3F, 0x3F])
    events = SliceEvents(2)
    reads = [events.step(level, False, {6: 0x3F}.get(cycle), {0: 0x3F}.get(cycle, 0))
             for cycle, level in enumerate(leave)]
    check("0x3F leaves run_lost", reads[5:] == [0x7F, 0x7F, 0x40, 0x40, 0x40])
    check("write with bit 6 clear leaves run_lost", run_lost_reads(2, leave, writes={5: 0x00, 6: 0xBF})
          == [0] * 5 + [1] * 5)

    check("revisions 3 and 4 EVENTS as revision 2",
          all(run_lost_reads(r, leave + [1, 1, 0, 0], writes=w) == run_lost_reads(2, leave + [1, 1, 0, 0], writes=w)
              for r in (3, 4) for w in ({}, {5: 0x40}, {6: 0x3F})))

    # transmit reset
    check("tx reset in RUN leaves run_lost 0",
          run_lost_reads(2, [1] * 6 + [0] * 8, resets={4, 5}) == [0] * 14)
    check("tx reset in the cycle running falls", run_lost_reads(2, leave, resets={4}) == [0] * 10)
    check("tx reset clears run_lost",
          run_lost_reads(2, [1, 1, 0, 0, 0, 1, 1, 1, 1, 1] + [0] * 6, resets={8, 9})
          == [0] * 3 + [1] * 6 + [0] * 7)
    check("set after a tx reset on the next exit",
          run_lost_reads(2, [1] * 4 + [0] * 3 + [1] * 3 + [0] * 3, resets={4}) == [0] * 11 + [1] * 2)

    # revision 1 has no bit 6
    check("revision 1 never sets run_lost",
          run_lost_reads(1, leave + [1, 1, 0, 0], writes={5: 0x7F}) == [0] * 14)
    events = SliceEvents(1)
    reads = [events.step(level, False, None, {0: 0x3F}.get(cycle, 0)) for cycle, level in enumerate(leave)]
    check("revision 1 EVENTS is bits 5:0", reads[1:] == [0x3F] * 9)

    for name in failures:
        print("FAIL", name)
    print("self-test: %d failed" % len(failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
