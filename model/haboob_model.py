from dataclasses import dataclass, field

import numpy as np

PEERS = 16
LANES = 16
INDEX_MASK = 0xFFFFFFFF
LIMIT_MAX = 64

CANONICAL_NAN_F32 = 0x7FC00000
CANONICAL_NAN_BF16 = 0x7FC0

RECORD_INPUT = 1
RECORD_TERMINATOR = 2
RECORD_OUTPUT = 3
RECORD_OUTPUT_TERMINATOR = 4
RECORD_CONFIG = 5
RECORD_END = 15
RECORD_DIGITS = 74


# bf16 and binary32 helpers

def bf16_to_f32(value):
    return (value & 0xFFFF) << 16


def f32_to_bf16(bits):
    bits &= 0xFFFFFFFF
    if (bits & 0x7FFFFFFF) > 0x7F800000:
        return CANONICAL_NAN_BF16
    return ((bits + 0x7FFF + ((bits >> 16) & 1)) >> 16) & 0xFFFF


def f32_add(a_bits, b_bits):
    total = add_lanes(np.array([a_bits], dtype=np.uint32), np.array([b_bits], dtype=np.uint32))
    return int(total[0])


def f32_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def f32_value(bits):
    return float(np.array([bits], dtype=np.uint32).view(np.float32)[0])


def float_to_bf16(value):
    return f32_to_bf16(f32_bits(value))


def bf16_value(value):
    return f32_value(bf16_to_f32(value))


def add_lanes(accumulator, values):
    with np.errstate(all="ignore"):
        total = (accumulator.view(np.float32) + values.view(np.float32)).view(np.uint32)
    total = total.copy()
    total[np.isnan(total.view(np.float32))] = CANONICAL_NAN_F32
    return total


def round_lanes(accumulator):
    wide = accumulator.astype(np.uint64)
    rounded = (wide + 0x7FFF + ((wide >> 16) & 1)) >> 16
    rounded[(wide & 0x7FFFFFFF) > 0x7F800000] = CANONICAL_NAN_BF16
    return tuple(int(v) & 0xFFFF for v in rounded)


# elements, configuration and counters

@dataclass(frozen=True)
class Element:
    index: int = 0
    values: tuple = (0,) * LANES
    last: bool = False

    def key(self, peer):
        return (self.last, self.index, peer)


TERMINATOR = Element(last=True)


@dataclass(frozen=True)
class Config:
    enable: int = (1 << PEERS) - 1
    limits: tuple = (LIMIT_MAX,) * PEERS

    def active_peers(self, peers=PEERS):
        return [p for p in range(peers) if (self.enable >> p) & 1]


@dataclass
class Counters:
    elements: int = 0
    pops: int = 0
    runs: int = 0
    collectives: int = 0
    protocol_errors: int = 0

    def __iadd__(self, other):
        for name in self.__dataclass_fields__:
            setattr(self, name, getattr(self, name) + getattr(other, name))
        return self


@dataclass
class Collective:
    outputs: list = field(default_factory=list)
    counters: Counters = field(default_factory=Counters)
    pop_order: list = field(default_factory=list)


def check_streams(config, streams, peers=PEERS):
    active = config.active_peers(peers)
    for peer in streams:
        if peer not in active:
            raise ValueError(f"stream for inactive peer {peer}")
    for peer in active:
        stream = streams.get(peer)
        if not stream or not stream[-1].last:
            raise ValueError(f"peer {peer} stream does not end with a terminator")
        if any(e.last for e in stream[:-1]):
            raise ValueError(f"peer {peer} stream has more than one terminator")
        for element in stream[:-1]:
            if not 0 <= element.index <= INDEX_MASK or len(element.values) != LANES:
                raise ValueError(f"peer {peer} element out of range")
    return active


# select and combine

def merge(config, streams, peers=PEERS):
    active = check_streams(config, streams, peers)
    result = Collective()
    if not active:
        return result

    counters = result.counters
    counters.elements = sum(len(streams[p]) for p in active)
    position = {p: 0 for p in active}
    accumulator = None

    while True:
        heads = [streams[p][position[p]].key(p) for p in active]
        smallest = min(heads)
        if smallest[0]:
            break

        peer = smallest[2]
        element = streams[peer][position[peer]]
        others = [k for k in heads if k[2] != peer]
        runner_up = min(others) if others else None
        continues = runner_up is not None and not runner_up[0] and runner_up[1] == element.index

        following = streams[peer][position[peer] + 1]
        if not following.last and following.index <= element.index:
            counters.protocol_errors += 1

        position[peer] += 1
        counters.pops += 1
        result.pop_order.append((peer, element.index))

        values = np.array([bf16_to_f32(v) for v in element.values], dtype=np.uint32)
        if accumulator is None:
            accumulator = values
        else:
            accumulator = add_lanes(accumulator, values)

        # the run result carries the index of its last pop
        if not continues:
            result.outputs.append(Element(element.index, round_lanes(accumulator)))
            counters.runs += 1
            accumulator = None

    result.outputs.append(TERMINATOR)
    counters.collectives = 1
    return result


class Engine:
    def __init__(self, peers=PEERS):
        self.peers = peers
        self.config = Config()
        self.counters = Counters()

    def configure(self, config):
        self.config = config

    def run(self, streams):
        result = merge(self.config, streams, self.peers)
        self.counters += result.counters
        return result


# case file records

def pack_element(element):
    word = element.index & INDEX_MASK
    for lane, value in enumerate(element.values):
        word |= (value & 0xFFFF) << (32 + 16 * lane)
    return word


def unpack_element(word, last=False):
    if last:
        return TERMINATOR
    values = tuple((word >> (32 + 16 * lane)) & 0xFFFF for lane in range(LANES))
    return Element(word & INDEX_MASK, values)


def pack_config(config):
    word = config.enable & 0xFFFF
    for peer, limit in enumerate(config.limits):
        word |= (limit & 0x7F) << (16 + 7 * peer)
    return word


def unpack_config(word, peers=PEERS):
    limits = tuple((word >> (16 + 7 * p)) & 0x7F for p in range(PEERS))
    return Config(word & 0xFFFF & ((1 << peers) - 1), limits)


def record(kind, peer=0, payload=0):
    return f"{(kind << 292) | (peer << 288) | payload:0{RECORD_DIGITS}x}"


def case_records(collectives):
    lines = []
    for config, inputs, outputs in collectives:
        if config is not None:
            lines.append(record(RECORD_CONFIG, 0, pack_config(config)))
        for peer, element in inputs:
            if element.last:
                lines.append(record(RECORD_TERMINATOR, peer))
            else:
                lines.append(record(RECORD_INPUT, peer, pack_element(element)))
        for element in outputs:
            if element.last:
                lines.append(record(RECORD_OUTPUT_TERMINATOR))
            else:
                lines.append(record(RECORD_OUTPUT, 0, pack_element(element)))
    lines.append(record(RECORD_END))
    return lines


def parse_case(text, peers=PEERS):
    collectives = []
    config, inputs, outputs = None, [], []
    for line in text.split():
        word = int(line, 16)
        kind = word >> 292
        peer = (word >> 288) & 0xF
        payload = word & ((1 << 288) - 1)
        if kind == RECORD_CONFIG:
            config = unpack_config(payload, peers)
        elif kind in (RECORD_INPUT, RECORD_TERMINATOR):
            inputs.append((peer, unpack_element(payload, kind == RECORD_TERMINATOR)))
        elif kind in (RECORD_OUTPUT, RECORD_OUTPUT_TERMINATOR):
            outputs.append(unpack_element(payload, kind == RECORD_OUTPUT_TERMINATOR))
            if kind == RECORD_OUTPUT_TERMINATOR:
                collectives.append((config, inputs, outputs))
                config, inputs, outputs = None, [], []
        elif kind == RECORD_END:
            break
        else:
            raise ValueError(f"unknown record type {kind}")
    return collectives


def streams_of(inputs):
    streams = {}
    for peer, element in inputs:
        streams.setdefault(peer, []).append(element)
    return streams
