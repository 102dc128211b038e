#!/usr/bin/env python3
"""Write the testbench's scenario files under tests/cases/ from the reference model.

For each run NAME, three files are written, each a $readmemh image:
  NAME.setup.hex   stimulus parameters (64-bit lines, layout in SETUP_* below)
  NAME.words.hex   sample words of the aligned lane streams (256-bit lines: iid, position, word)
  NAME.expect.hex  tributary IDs and data flags of a range of output positions (48-bit lines:
                   data flags of logical lanes 7..0, then their 5-bit tributary IDs, lane 7 first)
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import apalis_model as model  # noqa: E402

SETUP_LINES = 480
SETUP_BASE = 1
SETUP_ORIGIN = 2
SETUP_LANES = 4
SETUP_SLOT_MAP = 12
SETUP_TRIB_SLOTS = 172
SETUP_CM = 204
SETUP_BAD_JC = 460
SETUP_BAD_FAS = 468
SETUP_READ_ESTIMATE = 476
SETUP_EXPECT_START = 477
SETUP_EXPECT_COUNT = 478
SETUP_LOCK_FRAME = 479

EXPECT_COUNT = 3000
SETUP_MAGIC = 0x444D580100000001

# Latency from the multiframe-lock word to the start of the deskew read, in words (estimate)
READ_START_SLACK = 24


def lock_position(scenario, lane):
    """Position at which input lane i reaches multiframe lock: FAS twice, then two MFAS."""
    first = scenario.base + scenario.lead[lane]
    first_frame = (first + 1 + model.FRAME_WORDS - 1) // model.FRAME_WORDS
    return (first_frame + 2) * model.FRAME_WORDS + 10


def read_start_estimate(scenario):
    lead = max(scenario.lead)
    lag = max(lock_position(scenario, lane) - scenario.base - scenario.lead[lane]
              for lane in range(model.LANES))
    estimate = scenario.base + lead + lag + READ_START_SLACK
    return estimate + (estimate & 1)


def place_otuc(scenario, lock_omfi):
    """Set the OTUC origin so that the OTUC frame with lock_omfi is the second one after the read
    start, and the first OTUC FAS comes about half a frame after the estimated read start."""
    read = read_start_estimate(scenario)
    frame, index = divmod(read, model.FRAME_WORDS)
    payload_index = frame * model.PAYLOAD_WORDS + max(index - model.OVERHEAD_WORDS, 0)
    first_fas = payload_index + model.OTUC_FRAME_BLOCKS // 2
    first_frame_number = model.OMFI_FRAMES + (lock_omfi - 1) % model.OMFI_FRAMES
    scenario.payload_origin = first_fas - first_frame_number * model.OTUC_FRAME_BLOCKS
    return read


def lane_owned_map(scenario):
    """Tributary 4j + (f mod 4) owns the slots 20j + f of logical lane j."""
    for lane in range(model.LANES):
        for frame in range(20):
            scenario.slot_map[20 * lane + frame] = 4 * lane + frame % 4


def rotated_map(scenario, rotation):
    """Logical lane j carries tributaries 20(j + rotation) to 20(j + rotation) + 19, modulo 32.

    Each tributary gets five slots on five lanes, and rotations 0 and 1 together put every
    tributary on every lane. No tributary comes back on any lane within three cycles, so each
    block reads its tributary's stored accumulator."""
    for lane in range(model.LANES):
        for frame in range(20):
            scenario.slot_map[20 * lane + frame] = (20 * (lane + rotation) + frame) % model.TRIBS


def random_cm(scenario, rng):
    for trib in range(model.TRIBS):
        limit = scenario.server_blocks(trib)
        for period in range(8):
            scenario.cm[trib][period] = rng.randint(limit * 9 // 10, limit) if limit else 0


def base_scenario(name, start_frame, leads, seed):
    scenario = model.Scenario(name)
    rng = random.Random(seed)
    scenario.base = start_frame * model.FRAME_WORDS - max(leads) - 3
    scenario.iid = [3, 6, 0, 5, 1, 7, 2, 4]
    scenario.offset = [17, 0, 127, 64, 1, 93, 45, 126]
    scenario.lead = list(leads)
    lane_owned_map(scenario)
    random_cm(scenario, rng)
    return scenario, rng


def gmp_map(scenario):
    """Mixed slot map: tributary 31 on slot 7 of every lane, spread and single-slot tributaries."""
    slots = scenario.slot_map
    for index in range(model.SLOTS):
        slots[index] = None
    for lane in range(8):
        slots[20 * lane + 7] = 31
    for frame in range(20):
        if frame == 7:
            continue
        slots[frame] = 0
        slots[20 + frame] = 1 if frame % 2 == 0 else 2
        slots[40 + frame] = 3 if frame < 10 else 4
        slots[60 + frame] = 5 + frame % 4
        slots[80 + frame] = 9 + frame - (1 if frame > 7 else 0)
        slots[100 + frame] = 28 if frame < 7 else (29 if frame < 14 else 30)
    for frame in range(4):
        slots[140 + frame] = 0


def big_tributary_map(scenario):
    """Tributary 14 on slots 0 to 16 of every lane (136 slots, so TRIB_SLOTS needs bit 7), and
    single-slot tributaries on slots 17 to 19, whose Cm are read before the first GMP period that
    the run checks. Tributary 1 on slot 17 of lane 5 comes two blocks ahead of tributary 9 on
    slot 19 of lane 1, so the two IDs differ in one bit between lanes."""
    slots = scenario.slot_map
    small = [trib for trib in range(model.TRIBS) if trib not in (1, 9, 14)]
    for lane in range(model.LANES):
        for frame in range(20):
            if frame < 17:
                slots[20 * lane + frame] = 14
            elif (lane, frame) == (5, 17):
                slots[20 * lane + frame] = 1
            elif (lane, frame) == (1, 19):
                slots[20 * lane + frame] = 9
            else:
                slots[20 * lane + frame] = small.pop(0)


def scenarios():
    result = {}

    scenario, rng = base_scenario("workload", 1000, [0, 120, 300, 260, 55, 210, 160, 199], 1)
    rotated_map(scenario, 0)
    random_cm(scenario, rng)
    place_otuc(scenario, 15)
    result["workload"] = (scenario, 2)

    scenario, rng = base_scenario("skew_limit", 1400, [0, 425, 200, 100, 425, 300, 12, 399], 2)
    place_otuc(scenario, 15)
    result["skew_limit"] = (scenario, None)

    scenario, rng = base_scenario("mfas_wrap", 3 * 256 + 253, [0, 425, 300, 17, 410, 99, 250, 380], 3)
    big_tributary_map(scenario)
    random_cm(scenario, rng)
    place_otuc(scenario, 15)
    result["mfas_wrap"] = (scenario, 2)

    scenario, rng = base_scenario("gaps", 2000, [0, 40, 120, 66, 5, 150, 31, 90], 4)
    place_otuc(scenario, 15)
    result["gaps"] = (scenario, None)

    scenario, rng = base_scenario("relock", 2500, [0, 30, 60, 90, 120, 150, 400, 180], 5)
    rotated_map(scenario, 1)
    random_cm(scenario, rng)
    place_otuc(scenario, 15)
    leading_iid = scenario.iid[scenario.lead.index(max(scenario.lead))]
    first_bad = 2500 + 3  # leading lane misses its FAS in five frames from here
    scenario.bad_fas = [(leading_iid, first_bad, first_bad + 4)]
    result["relock"] = (scenario, None)

    scenario, rng = base_scenario("otuc_gmp", 3000, [0, 100, 200, 300, 50, 150, 250, 350], 6)
    gmp_map(scenario)
    random_cm(scenario, rng)
    for period in range(8):
        scenario.cm[9][period] = 952 if period % 2 else 1
        scenario.cm[10][period] = 0
        scenario.cm[31][period] = 7616 - period
    scenario.cm[25][3] = 953
    scenario.bad_jc = [(2, 0)]
    place_otuc(scenario, 17)
    result["otuc_gmp"] = (scenario, 3)

    for name, frame, seed in (("core_reset", 3500, 7), ("ahb_reset", 4000, 8),
                              ("both_resets", 4500, 9), ("mbist", 5000, 10)):
        scenario, rng = base_scenario(name, frame, [0, 50, 100, 150, 200, 250, 300, 350], seed)
        # Slots 150 to 159 stay unassigned: the reset runs write them while traffic flows
        for slot in range(150, 160):
            scenario.slot_map[slot] = None
        random_cm(scenario, rng)
        place_otuc(scenario, 15)
        result[name] = (scenario, None)

    # Input lane 0 leads and passes the MFAS wrap 440 words ahead of the lagging lane 3, so that
    # the start across the wrap sees a spread near the limit
    scenario, rng = base_scenario("restarts", 22 * 256 - 4, [440, 40, 90, 0, 140, 190, 240, 290], 11)
    place_otuc(scenario, 15)
    result["restarts"] = (scenario, None)
    return result


def expected_range(scenario, period):
    """Trib and data flags from the start of a GMP period, with the read starting at the model's
    estimate. Returns the start position, the lines and the OTUC frame of the lock."""
    receiver = model.Receiver(scenario)
    start = model.period_start_position(scenario, period)
    position = read_start_estimate(scenario)
    while position < start:
        receiver.cycle(position)
        position += 1
    lines = []
    for position in range(start, start + EXPECT_COUNT):
        blocks = receiver.cycle(position)
        flags = 0
        tribs = 0
        for lane in range(model.LANES):
            flags |= blocks[lane][1] << lane
            tribs |= blocks[lane][0] << (5 * lane)
        lines.append((flags << 40) | tribs)
    return start, lines, receiver.lock_frame


def sample_positions(scenario):
    read = read_start_estimate(scenario)
    positions = []
    frame = read // model.FRAME_WORDS
    for index in (0, 1, 6, 7, 8, 9, 10, 11, 14, 15, 16, 5139):
        positions.append(frame * model.FRAME_WORDS + index)
    fas = model.first_otuc_fas(scenario, read)
    for step in range(3):
        for row in range(4):
            position = fas + step * 2 * model.OTUC_FRAME_BLOCKS + row * model.OTUC_ROW_BLOCKS
            positions.append(model.first_otuc_fas(scenario, position) if row == 0 else position)
    for period, _ in scenario.bad_jc:
        positions.append(model.period_start_position(scenario, period))
    for _, first, _ in scenario.bad_fas:
        positions.append(first * model.FRAME_WORDS)
    positions.append(scenario.base)
    return positions


def setup_lines(scenario, read, expect_start, expect_count, lock_frame):
    lines = [0] * SETUP_LINES
    lines[0] = SETUP_MAGIC
    lines[SETUP_BASE] = scenario.base
    lines[SETUP_ORIGIN] = scenario.payload_origin
    for lane in range(model.LANES):
        lines[SETUP_LANES + lane] = (scenario.lead[lane] << 16) | (scenario.offset[lane] << 8) | scenario.iid[lane]
    for slot, trib in enumerate(scenario.slot_map):
        lines[SETUP_SLOT_MAP + slot] = 0 if trib is None else 0x20 | trib
    for trib in range(model.TRIBS):
        lines[SETUP_TRIB_SLOTS + trib] = scenario.trib_slots(trib)
        for period in range(8):
            lines[SETUP_CM + 8 * trib + period] = scenario.cm[trib][period]
    for index, (period, trib) in enumerate(scenario.bad_jc):
        lines[SETUP_BAD_JC + index] = (1 << 63) | (period << 8) | trib
    for index, (iid, first, last) in enumerate(scenario.bad_fas):
        lines[SETUP_BAD_FAS + index] = (1 << 63) | (iid << 48) | (first << 24) | last
    lines[SETUP_READ_ESTIMATE] = read
    lines[SETUP_EXPECT_START] = expect_start
    lines[SETUP_EXPECT_COUNT] = expect_count
    lines[SETUP_LOCK_FRAME] = lock_frame if lock_frame is not None else (1 << 63)
    return lines


def write_hex(path, lines, digits):
    with open(path, "w") as handle:
        handle.write("// Written by model/write_cases.py; do not edit\n")
        for line in lines:
            handle.write(f"{line:0{digits}x}\n")


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    for name, (scenario, period) in scenarios().items():
        read = read_start_estimate(scenario)
        expect_start, expect, lock_frame = 0, [], None
        if period is not None:
            expect_start, expect, lock_frame = expected_range(scenario, period)
        write_hex(os.path.join(folder, f"{name}.setup.hex"),
                  setup_lines(scenario, read, expect_start, len(expect), lock_frame), 16)
        write_hex(os.path.join(folder, f"{name}.expect.hex"), expect or [0], 12)
        samples = []
        for position in sample_positions(scenario):
            for iid in range(model.LANES):
                samples.append((iid << 248) | (position << 128) | model.word(scenario, iid, position))
        write_hex(os.path.join(folder, f"{name}.words.hex"), samples, 64)
        print(f"{name}: read start estimate {read}, expected range {expect_start} "
              f"+{len(expect)}, OTUC lock frame {lock_frame}")


if __name__ == "__main__":
    main()
