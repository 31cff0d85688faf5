import random
from pathlib import Path

from haboob_model import (
    LANES, LIMIT_MAX, PEERS, TERMINATOR, Config, Element, Engine,
    case_records, float_to_bf16,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
ALL_PEERS = list(range(PEERS))
SLOTS = 64


# values

def gradient_values(rng):
    values = []
    for _ in range(LANES):
        if rng.random() < 0.1:
            values.append(0)
        else:
            values.append(float_to_bf16(rng.gauss(0.0, 10 ** rng.uniform(-4, 1))))
    return tuple(values)


def special_bf16(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice([0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x7F81])
    if choice < 0.15:
        return rng.randrange(0x0000, 0x0100) | rng.choice([0, 0x8000])
    if choice < 0.25:
        return rng.randrange(0x7F00, 0x7F80) | rng.choice([0, 0x8000])
    if choice < 0.3:
        return rng.choice([0x0000, 0x8000])
    return float_to_bf16(rng.gauss(0.0, 10 ** rng.uniform(-6, 6)))


def mixed_values(rng, special_rate):
    return tuple(special_bf16(rng) if rng.random() < special_rate
                 else float_to_bf16(rng.gauss(0.0, 1.0)) for _ in range(LANES))


# streams

def streams_from_runs(rng, active, indices, lengths, values):
    streams = {p: [] for p in active}
    for index, length in zip(indices, lengths):
        for peer in sorted(rng.sample(active, length)):
            streams[peer].append(Element(index, values(rng)))
    for stream in streams.values():
        stream.append(TERMINATOR)
    return streams


def random_indices(rng, count, low=0, high=1 << 32):
    return sorted(rng.sample(range(low, high), count))


def exact_lengths(rng, runs, extra, longest=4):
    lengths = [1] * runs
    while extra:
        slot = rng.randrange(runs)
        grow = min(extra, rng.randint(1, longest - 1))
        if lengths[slot] + grow <= longest:
            lengths[slot] += grow
            extra -= grow
    return lengths


def arrival_order(rng, streams, pop_order, jitter=8):
    # inputs follow the pop order loosely, each peer's own order kept
    slots = []
    count = {p: 0 for p in streams}
    for position, (peer, _) in enumerate(pop_order):
        slots.append((position + rng.uniform(0, jitter), peer))
        count[peer] += 1
        if count[peer] == len(streams[peer]) - 1:
            slots.append((position + 0.5 + rng.uniform(0, jitter), peer))
    for peer, stream in streams.items():
        if len(stream) == 1:
            slots.append((rng.uniform(0, len(pop_order) + 1), peer))
    slots.sort()

    cursor = {p: 0 for p in streams}
    inputs = []
    for _, peer in slots:
        inputs.append((peer, streams[peer][cursor[peer]]))
        cursor[peer] += 1
    return inputs


class CaseWriter:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = Engine()
        self.collectives = []

    def add(self, streams, config=None):
        if config is not None:
            self.engine.configure(config)
        result = self.engine.run(streams)
        inputs = arrival_order(self.rng, streams, result.pop_order)
        self.collectives.append((config, inputs, result.outputs))
        return result

    def write(self):
        lines = case_records(self.collectives)
        path = CASES / f"{self.name}.hex"
        path.write_text("\n".join(lines) + "\n")
        return path, len(lines), path.stat().st_size, self.engine.counters


# cases

def workload():
    case = CaseWriter("workload", 1001)
    rng = case.rng
    for _ in range(3):
        pops = 1480
        runs = pops * 3 // 4
        lengths = exact_lengths(rng, runs, pops - runs)
        case.add(streams_from_runs(rng, ALL_PEERS, random_indices(rng, runs), lengths, gradient_values))
    return case


def distinct():
    case = CaseWriter("distinct", 1002)
    rng = case.rng
    pops = 2000
    case.add(streams_from_runs(rng, ALL_PEERS, random_indices(rng, pops), [1] * pops, gradient_values))
    return case


def backpressure():
    case = CaseWriter("backpressure", 1003)
    rng = case.rng
    for _ in range(2):
        lengths = []
        while sum(lengths) < 700:
            lengths.append(rng.choice([1, 1, 1, 1, 2, 2, 3, 4, 8, 16]))
        case.add(streams_from_runs(rng, ALL_PEERS, random_indices(rng, len(lengths)), lengths, gradient_values))
    return case


def terminators():
    case = CaseWriter("terminators", 1004)
    rng = case.rng

    def build(counts, base=0, spacing=1 << 20):
        streams = {}
        for peer, count in counts.items():
            indices = random_indices(rng, count, base, base + spacing)
            streams[peer] = [Element(i, gradient_values(rng)) for i in indices] + [TERMINATOR]
        return streams

    # one peer empty
    counts = {p: 20 for p in ALL_PEERS}
    counts[5] = 0
    case.add(build(counts))

    # every peer empty
    case.add(build({p: 0 for p in ALL_PEERS}))

    # a peer with one element
    counts = {p: 12 for p in ALL_PEERS}
    counts[9] = 1
    case.add(build(counts))

    # short collectives back to back
    for length in (1, 2, 0, 3, 1, 2):
        case.add(build({p: rng.randint(0, length) for p in ALL_PEERS}, spacing=64))

    # peer 3 holds only the three smallest keys
    streams = build({p: 16 for p in ALL_PEERS}, base=1000)
    streams[3] = [Element(i, gradient_values(rng)) for i in (10, 11, 12)] + [TERMINATOR]
    case.add(streams)

    # the last three keys of peer 7 pop back to back in mid collective
    streams = build({p: 24 for p in ALL_PEERS}, base=0, spacing=10000)
    for peer in ALL_PEERS:
        streams[peer] = [e for e in streams[peer] if e.last or not 5000 <= e.index < 6000]
    tail = [Element(i, gradient_values(rng)) for i in (5001, 5002, 5003)]
    streams[7] = [e for e in streams[7][:-1] if e.index < 5000] + tail + [TERMINATOR]
    case.add(streams)

    # one element per peer, all equal
    case.add({p: [Element(77, gradient_values(rng)), TERMINATOR] for p in ALL_PEERS})

    # empty collectives in a row, so that every peer's terminator lands on every slot
    for _ in range(SLOTS):
        case.add(build({p: 0 for p in ALL_PEERS}))
    return case


def config():
    case = CaseWriter("config", 1005)
    rng = case.rng
    everyone = (1 << PEERS) - 1

    def limits(*pairs, default=LIMIT_MAX):
        table = [default] * PEERS
        for peer, limit in pairs:
            table[peer] = limit
        return tuple(table)

    settings = [
        None,
        Config(everyone & ~(1 << 3), limits()),
        Config(everyone & ~(1 << 3) & ~(1 << 9), limits()),
        Config(everyone, limits()),
        Config(everyone, limits(default=8)),
        Config(everyone, limits((0, 1), (1, 2), (2, 3), default=4)),
        Config(everyone, limits()),
        Config(everyone, tuple(rng.choice([16, 32, 64]) for _ in range(PEERS))),
        Config(0x0FFF, limits()),
        Config(1 << 6, limits((6, 5))),
        Config(0x0FFF | (1 << 14), limits((14, 1))),
        Config(everyone, limits()),
    ]
    for setting in settings:
        active = (setting or Config()).active_peers()
        runs = rng.randint(80, 120)
        lengths = [rng.choice([1, 1, 1, 2, 3]) for _ in range(runs)]
        lengths = [min(n, len(active)) for n in lengths]
        case.add(streams_from_runs(rng, active, random_indices(rng, runs), lengths, gradient_values), setting)
    return case


def fp():
    case = CaseWriter("fp", 1006)
    rng = case.rng

    # each vector sums its terms in peer order
    vectors = [
        (0x0081, 0x8080),
        (0x0001,),
        (0x8001,),
        (0x0080, 0x8081),
        (0x0100, 0x80FF),
        (0x0180, 0x8100, 0x8001),
        (0x3F80, 0x3B80),
        (0x3F81, 0x3B80),
        (0x3F80, 0x3B80, 0x3380),
        (0xBF80, 0xBB80),
        (0x7F7F, 0x7F7F),
        (0x7F7F, 0x7B00),
        (0x7F7E, 0x7B00),
        (0xFF7F, 0xFB00),
        (0x7F7F, 0x7F7F, 0xFF7F),
        (0x7FC0,),
        (0x7F81,),
        (0xFFC1, 0x3F80),
        (0x3F80, 0x7F81),
        (0x7F80, 0xFF80),
        (0xFF80, 0x3F80, 0x7F80),
        (0x7F80, 0x7F80),
        (0x7F80, 0x7FC0),
        (0x8000,),
        (0x8000, 0x8000),
        (0x0000, 0x8000),
        (0x8000, 0x0000),
        (0x3F80, 0xBF80),
        (0xBF80, 0x3F80, 0x8000),
        (0x4B80, 0x3F80, 0xCB80),
        (0x4B80, 0xCB80, 0x3F80),
        (0x4B80, 0x4000, 0x3F80, 0xCB80),
        (0xCB80, 0xC000, 0xBF80, 0x4B80),
        (0x4C00, 0x40C0, 0xCC00),
        (0x4C00, 0x4000, 0xCC00),
        (0x5F80, 0x3F80, 0x3F80, 0x3F80, 0xDF80),
        (0x0001, 0x0001, 0x0001),
        (0x7F00, 0x7F00, 0xFF00, 0xFF00),
    ]
    # long runs of mixed magnitudes
    for _ in range(32):
        length = rng.choice([8, 12, 16])
        vectors.append(tuple(float_to_bf16(rng.gauss(0.0, 1.0) * 10 ** rng.uniform(-30, 30))
                             for _ in range(length)))

    # vectors of one length share a run, one vector per lane, rotated so that each vector
    # passes through every lane
    index = 16
    streams = {p: [] for p in ALL_PEERS}
    for length in sorted({len(v) for v in vectors}):
        group = [v for v in vectors if len(v) == length]
        for start in range(0, len(group), LANES):
            lanes = group[start:start + LANES]
            lanes += [lanes[k % len(lanes)] for k in range(LANES - len(lanes))]
            for turn in range(LANES):
                turned = lanes[turn:] + lanes[:turn]
                for peer in range(length):
                    streams[peer].append(Element(index, tuple(v[peer] for v in turned)))
                index += 16
    for stream in streams.values():
        stream.append(TERMINATOR)
    case.add(streams)

    # random runs over every class of value
    lengths = [rng.randint(1, 16) for _ in range(160)]
    case.add(streams_from_runs(rng, ALL_PEERS, random_indices(rng, len(lengths)), lengths,
                               lambda r: mixed_values(r, 0.6)))
    return case


def errors():
    case = CaseWriter("errors", 1007)
    rng = case.rng

    def stream(*indices):
        return [Element(i, gradient_values(rng)) for i in indices] + [TERMINATOR]

    # index repeated by peer 2
    streams = {p: stream(10 + p, 100 + p) for p in ALL_PEERS}
    streams[2] = stream(10, 20, 20, 30)
    streams[5] = stream(20, 25)
    case.add(streams)

    # peer 0 steps back inside a run
    streams = {p: stream(1000 + p) for p in ALL_PEERS}
    streams[0] = stream(5, 3)
    streams[1] = stream(5)
    case.add(streams)

    # peer 4 steps back below keys already popped
    streams = {p: stream(60 + p, 70 + p, 200 + p) for p in ALL_PEERS}
    streams[4] = stream(100, 50, 150)
    case.add(streams)

    # a step back just before the terminator
    streams = {p: stream(300, 400) for p in ALL_PEERS}
    streams[8] = stream(300, 400, 350)
    case.add(streams)

    # random steps back on a few peers
    streams = streams_from_runs(rng, ALL_PEERS, random_indices(rng, 240, 0, 4096),
                                [rng.choice([1, 1, 2, 3]) for _ in range(240)], gradient_values)
    for peer in rng.sample(ALL_PEERS, 4):
        body = streams[peer][:-1]
        for _ in range(3):
            spot = rng.randrange(1, len(body))
            body[spot] = Element(max(0, body[spot - 1].index - rng.randint(0, 40)), body[spot].values)
        streams[peer] = body + [TERMINATOR]
    case.add(streams)
    return case


def random_case():
    case = CaseWriter("random", 1008)
    rng = case.rng
    total = 0
    while total < 2400:
        setting = None
        if rng.random() < 0.5:
            enable = rng.getrandbits(PEERS) | (1 << rng.randrange(PEERS))
            setting = Config(enable, tuple(rng.randint(1, LIMIT_MAX) for _ in range(PEERS)))
        active = (setting or case.engine.config).active_peers()
        runs = rng.choice([0, 5, 40, 150, 300])
        lengths = [rng.randint(1, min(rng.choice([1, 2, 4, 16]), len(active))) for _ in range(runs)]
        values = rng.choice([gradient_values, lambda r: mixed_values(r, 0.05)])
        result = case.add(streams_from_runs(rng, active, random_indices(rng, runs), lengths, values), setting)
        total += result.counters.pops
    return case


def main():
    print(f"{'case':14}{'records':>9}{'bytes':>9}{'colls':>7}{'pops':>7}{'runs':>7}{'errors':>8}")
    CASES.mkdir(parents=True, exist_ok=True)
    for build in (workload, distinct, backpressure, terminators, config, fp, errors, random_case):
        path, records, size, counters = build().write()
        print(f"{path.stem:14}{records:9}{size:9}{counters.collectives:7}{counters.pops:7}"
              f"{counters.runs:7}{counters.protocol_errors:8}")


if __name__ == "__main__":
    main()
