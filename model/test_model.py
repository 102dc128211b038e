#!/usr/bin/env python3
"""Self-test of the reference model: python3 model/test_model.py (prints MODEL PASS)."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import apalis_model as model  # noqa: E402
import write_cases  # noqa: E402

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print("FAIL", text)


def gmp_counts():
    rng = random.Random(11)
    scenario = model.Scenario("gmp")
    for case in range(40):
        slots = rng.randint(1, 20)
        period = model.OPUC_FRAME_PAYLOAD * slots
        cm = rng.choice([0, 1, period, rng.randint(0, period)])
        receiver = model.Receiver(scenario)
        receiver.slot_count[0] = slots
        receiver.active_cm[0] = cm
        data = sum(receiver.gmp_step(0) for _ in range(period))
        check(data == cm, f"GMP period {period} Cm {cm}: {data} data blocks")
        check(receiver.accumulator[0] == 0, f"GMP period {period} Cm {cm}: accumulator not back at 0")


def flexo_alignment():
    scenario, _ = write_cases.base_scenario("align", 10, [0, 7, 0, 0, 0, 0, 0, 0], 1)
    fas = format(model.FLEXO_FAS, "048b")
    for lane in range(8):
        words = model.line_bits(scenario, lane, 2 * model.FRAME_WORDS + 4)
        bits = "".join(format(value, "0128b") for value in words)
        found = []
        start = bits.find(fas)
        while start >= 0:
            found.append(start)
            start = bits.find(fas, start + 1)
        first = scenario.base + scenario.lead[lane]
        expected = []
        for frame in range(first // model.FRAME_WORDS, first // model.FRAME_WORDS + 4):
            position = frame * model.FRAME_WORDS
            bit = (position - first) * 128 + scenario.offset[lane]
            if 0 <= bit and bit + 48 <= len(bits):
                expected.append(bit)
        check(found == expected, f"lane {lane}: FAS at {found}, expected {expected}")
        mfas = [(model.word(scenario, scenario.iid[lane], f * model.FRAME_WORDS + 10) >> 120) & 0xFF
                for f in range(255, 258)]
        check(mfas == [255, 0, 1], f"lane {lane}: MFAS sequence {mfas}")


def otuc_structure():
    scenario, _ = write_cases.base_scenario("otuc", 100, [0] * 8, 2)
    write_cases.place_otuc(scenario, 15)
    start = model.period_start_position(scenario, 2)
    place = model.otuc_place(scenario, start)
    check(place[1:] == (0, 0, 0, 2), f"period start lands at {place}")
    counts = {}
    overhead = 0
    position = start
    blocks = 0
    while blocks < model.PERIOD_BLOCKS:
        place = model.otuc_place(scenario, position)
        position += 1
        if place is None:
            continue
        blocks += 1
        _, row, column, omfi, _ = place
        if column == 0:
            overhead += 1
            continue
        slot = model.opuc_slot(row, column, omfi)
        counts[slot] = counts.get(slot, 0) + 1
    check(overhead == 4 * model.OMFI_FRAMES, f"{overhead} overhead blocks in a period")
    check(sorted(counts) == list(range(20)) and set(counts.values()) == {model.OPUC_FRAME_PAYLOAD},
          f"blocks per OPUC slot in a period: {counts}")
    jc_high, jc_low = model.justification(scenario, 2, 5, 1)
    check(jc_low == ~jc_high & 0xFFFFFF, "JC complement")


def receiver_period():
    cases = write_cases.scenarios()
    scenario, period = cases["workload"]
    receiver = model.Receiver(scenario)
    position = write_cases.read_start_estimate(scenario)
    start = model.period_start_position(scenario, period)
    end = model.period_start_position(scenario, period + 1)
    data = [0] * model.TRIBS
    while position < end:
        blocks = receiver.cycle(position)
        if position >= start:
            for trib, flag in blocks:
                data[trib] += flag
        position += 1
    for trib in range(model.TRIBS):
        check(data[trib] == scenario.cm[trib][period],
              f"tributary {trib}: {data[trib]} data blocks in period {period}, Cm {scenario.cm[trib][period]}")
    check(receiver.lock_frame == 20 + 15, f"OTUC lock in frame {receiver.lock_frame}")


def hash_reference():
    check(model.mix64(1) == 0xB456BCFC34C2CB2C, f"mix64(1) = {model.mix64(1):x}")


gmp_counts()
flexo_alignment()
otuc_structure()
receiver_period()
hash_reference()
print("MODEL FAIL" if failures else "MODEL PASS")
sys.exit(1 if failures else 0)
