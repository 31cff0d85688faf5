import pytest

import gen_cases
from haboob_model import (
    LANES, TERMINATOR, Config, Element, Engine, bf16_to_f32, case_records, f32_add,
    f32_to_bf16, merge, parse_case, streams_of,
)


def lane0(value):
    return (value,) + (0,) * (LANES - 1)


def run_of(*terms):
    streams = {p: [TERMINATOR] for p in range(16)}
    for peer, value in enumerate(terms):
        streams[peer] = [Element(1, lane0(value)), TERMINATOR]
    outputs = merge(Config(), streams).outputs
    assert len(outputs) == 2 and outputs[-1] == TERMINATOR
    return outputs[0].values[0]


# combine arithmetic

def test_subnormal_sum():
    assert f32_add(bf16_to_f32(0x0081), bf16_to_f32(0x8080)) == 0x00010000
    assert run_of(0x0081, 0x8080) == 0x0001
    assert run_of(0x0001) == 0x0001
    assert run_of(0x0100, 0x80FF) == 0x0001


@pytest.mark.parametrize("bits, expected", [
    (0x3F808000, 0x3F80),
    (0x3F818000, 0x3F82),
    (0x3F808001, 0x3F81),
    (0xBF808000, 0xBF80),
    (0x00008000, 0x0000),
    (0x00018000, 0x0002),
    (0x7F7F8000, 0x7F80),
    (0x7F7FFFFF, 0x7F80),
    (0xFF7F8000, 0xFF80),
    (0x7F7F7FFF, 0x7F7F),
])
def test_rounding(bits, expected):
    assert f32_to_bf16(bits) == expected


def test_rounding_in_run():
    assert run_of(0x3F80, 0x3B80) == 0x3F80
    assert run_of(0x3F81, 0x3B80) == 0x3F82
    assert run_of(0x7F7F, 0x7B00) == 0x7F80


def test_nan_and_infinity():
    assert f32_add(0x7F800000, 0xFF800000) == 0x7FC00000
    assert f32_add(0x7F810000, 0x3F800000) == 0x7FC00000
    assert f32_add(0xFFC00000, 0x3F800000) == 0x7FC00000
    assert f32_to_bf16(0xFFC12345) == 0x7FC0
    assert run_of(0x7F81) == 0x7FC0
    assert run_of(0x7F80, 0xFF80) == 0x7FC0
    assert run_of(0x7F80, 0x7F80) == 0x7F80
    assert run_of(0x7F7F, 0x7F7F) == 0x7F80


def test_signed_zero():
    assert run_of(0x8000) == 0x8000
    assert run_of(0x8000, 0x8000) == 0x8000
    assert run_of(0x0000, 0x8000) == 0x0000
    assert run_of(0x3F80, 0xBF80) == 0x0000


def test_pop_order():
    assert run_of(0x4B80, 0x3F80, 0xCB80) == 0x0000
    assert run_of(0x4B80, 0xCB80, 0x3F80) == 0x3F80


# select

def test_three_peers_with_protocol_error():
    one, two, four, half = 0x3F80, 0x4000, 0x4080, 0x3F00
    streams = {
        0: [Element(5, lane0(one)), Element(3, lane0(two)), TERMINATOR],
        1: [Element(1, lane0(one)), Element(5, lane0(four)), Element(9, lane0(two)), TERMINATOR],
        2: [Element(3, lane0(half)), Element(5, lane0(half)), Element(7, lane0(four)), TERMINATOR],
    }
    result = merge(Config(0b111), streams)

    assert result.pop_order == [(1, 1), (2, 3), (0, 5), (0, 3), (1, 5), (2, 5), (2, 7), (1, 9)]
    assert [(e.index, e.values[0]) for e in result.outputs[:-1]] == [
        (1, one), (3, half), (3, 0x4040), (5, 0x4090), (7, four), (9, two)]
    assert result.outputs[-1] == TERMINATOR
    counters = result.counters
    assert (counters.pops, counters.runs, counters.collectives, counters.protocol_errors) == (8, 6, 1, 1)


def test_empty_streams():
    result = merge(Config(), {p: [TERMINATOR] for p in range(16)})
    assert result.outputs == [TERMINATOR]
    assert merge(Config(0), {}).outputs == []
    with pytest.raises(ValueError):
        merge(Config(0b11), {0: [TERMINATOR]})


# case files

@pytest.mark.parametrize("build", [
    gen_cases.workload, gen_cases.distinct, gen_cases.backpressure, gen_cases.terminators,
    gen_cases.config, gen_cases.fp, gen_cases.errors, gen_cases.random_case,
])
def test_case_file(build):
    case = build()
    path = gen_cases.CASES / f"{case.name}.hex"
    text = path.read_text()
    assert text.split("\n")[:-1] == case_records(case.collectives)
    assert all(len(line) == 74 for line in text.split())
    assert path.stat().st_size < 600_000

    engine = Engine()
    for config, inputs, outputs in parse_case(text):
        if config is not None:
            engine.configure(config)
        assert engine.run(streams_of(inputs)).outputs == outputs
