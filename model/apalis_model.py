"""Reference model of the Apalis-DMX receive path.

The model works on absolute word positions. Position a of logical lane j (the FlexO instance with
IID j) is word a % 5140 of FlexO frame a // 5140, whose MFAS is that frame number modulo 256. The
payload words of each instance form one continuous OTUC stream, and the eight OTUC slices are
frame aligned. The receiver side (OTUC framing, slot map, GMP) is modelled on the deskewed stream,
block by block in cycle order and, within a cycle, in logical lane order.
"""

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

FRAME_WORDS = 5140
OVERHEAD_WORDS = 15
PAYLOAD_WORDS = FRAME_WORDS - OVERHEAD_WORDS
MULTIFRAME_WORDS = 256 * FRAME_WORDS
LANES = 8

FLEXO_FAS = 0x595655956549
AM_HEAD = int("0101100101" * 4 + "0100100110" * 4, 2)   # first 80 bits of the AM area

OTUC_ROW_BLOCKS = 239
OTUC_FRAME_BLOCKS = 4 * OTUC_ROW_BLOCKS
OPUC_FRAME_PAYLOAD = 4 * (OTUC_ROW_BLOCKS - 1)
OMFI_FRAMES = 20
PERIOD_BLOCKS = OMFI_FRAMES * OTUC_FRAME_BLOCKS
OTUC_FAS = 0xF6F6F6282828
SLOTS = 160
TRIBS = 32

HASH_SALT = 0x9E3779B97F4A7C15


def mix64(value):
    """Murmur3 finalizer, the content hash shared with the testbench."""
    value &= MASK64
    value ^= value >> 33
    value = (value * 0xFF51AFD7ED558CCD) & MASK64
    value ^= value >> 33
    value = (value * 0xC4CEB9FE1A85EC53) & MASK64
    value ^= value >> 33
    return value


def hash_word(iid, position):
    key = ((position << 4) | (iid << 1)) & MASK64
    high = mix64(key ^ HASH_SALT)
    low = mix64(key ^ 1 ^ HASH_SALT)
    return (high << 64) | low


def set_field(word, msb, width, value):
    shift = msb - width + 1
    mask = ((1 << width) - 1) << shift
    return (word & ~mask & MASK128) | ((value << shift) & mask)


class Scenario:
    """Stimulus parameters of one testbench run."""

    def __init__(self, name):
        self.name = name
        self.base = 0                       # position of the lagging lane's first word
        self.iid = list(range(LANES))       # IID sent on input lane i
        self.offset = [0] * LANES           # bit offset of input lane i
        self.lead = [0] * LANES             # words by which input lane i leads
        self.payload_origin = 0             # payload index of OTUC block 0 (OMFI 0, row 0)
        self.slot_map = [None] * SLOTS      # tributary of each OTUC8 slot, or None
        self.cm = [[0] * 8 for _ in range(TRIBS)]   # Cm for tributary t in period k (k < 8)
        self.bad_jc = []                    # (period, tributary): every JC of it fails its check
        self.bad_fas = []                   # (iid, first frame, last frame): FlexO FAS corrupted

    def trib_slots(self, trib):
        return sum(1 for entry in self.slot_map if entry == trib)

    def server_blocks(self, trib):
        return OPUC_FRAME_PAYLOAD * self.trib_slots(trib)


# FlexO frame and OTUC stream

def otuc_place(scenario, position):
    """OTUC place of a payload word: (frame, row, column, omfi, period), or None for FlexO OH."""
    frame, word = divmod(position, FRAME_WORDS)
    if word < OVERHEAD_WORDS:
        return None
    block = frame * PAYLOAD_WORDS + word - OVERHEAD_WORDS - scenario.payload_origin
    assert block >= 0, "position before the OTUC origin"
    otuc_frame, in_frame = divmod(block, OTUC_FRAME_BLOCKS)
    row, column = divmod(in_frame, OTUC_ROW_BLOCKS)
    period, omfi = divmod(otuc_frame, OMFI_FRAMES)
    return otuc_frame, row, column, omfi, period


def opuc_slot(row, column, omfi):
    payload_block = row * (OTUC_ROW_BLOCKS - 1) + column - 1
    return (12 * omfi + payload_block) % 20


def justification(scenario, iid, omfi, period):
    """The 24-bit JC1..JC3 and JC4..JC6 that lane iid sends in an OTUC frame."""
    trib = scenario.slot_map[20 * iid + omfi]
    cm = 0
    if trib is not None:
        cm = scenario.cm[trib][min(period + 1, 7)]
    jc_high = (cm & 0x3FFFF) << 6
    jc_low = ~jc_high & 0xFFFFFF
    if trib is not None and (period, trib) in scenario.bad_jc:
        jc_low ^= 0x000100
    return jc_high, jc_low


def word(scenario, iid, position):
    """The 128-bit aligned word that FlexO instance iid sends at a position."""
    frame, index = divmod(position, FRAME_WORDS)
    value = hash_word(iid, position)
    if index == 0:
        value = set_field(value, 127, 80, AM_HEAD)
        for bad_iid, first, last in scenario.bad_fas:
            if bad_iid == iid and first <= frame <= last:
                value ^= 0xFF << 120
        return value
    if index == 7:
        return set_field(value, 63, 64, 0)
    if index in (8, 9):
        return 0
    if index == 10:
        value = set_field(value, 127, 8, frame % 256)
        return set_field(value, 119, 8, iid)
    if index < OVERHEAD_WORDS:
        return value
    otuc_frame, row, column, omfi, period = otuc_place(scenario, position)
    if column != 0:
        return value
    if row == 0:
        value = set_field(value, 127, 48, OTUC_FAS)
        value = set_field(value, 79, 8, otuc_frame % 256)
        value = set_field(value, 71, 8, omfi)
    if row < 3:
        jc_high, jc_low = justification(scenario, iid, omfi, period)
        value = set_field(value, 7, 8, (jc_high >> (8 * (2 - row))) & 0xFF)
        value = set_field(value, 15, 8, (jc_low >> (8 * (2 - row))) & 0xFF)
    return value


def line_bits(scenario, lane, count):
    """The first count words of input lane i as the line carries them (bit offset applied)."""
    iid = scenario.iid[lane]
    offset = scenario.offset[lane]
    first = scenario.base + scenario.lead[lane]
    words = []
    previous = hash_word(iid ^ 0xF, first - 1)
    for n in range(count):
        current = word(scenario, iid, first + n)
        if offset == 0:
            words.append(current)
        else:
            words.append(((previous << (128 - offset)) | (current >> offset)) & MASK128)
        previous = current
    return words


# Receiver side: OTUC framing, slot map and GMP

class Receiver:
    """OTUC framer, JC reader and GMP decoder fed with deskewed positions."""

    def __init__(self, scenario):
        self.scenario = scenario
        self.slot_map = list(scenario.slot_map)
        self.slot_count = [scenario.trib_slots(trib) for trib in range(TRIBS)]
        self.restart()

    def restart(self):
        self.lock_frame = None
        self.fas_seen_at = None
        self.locked = False
        self.marking = False
        self.misses = 0
        self.blocks = 0
        self.omfi = 0
        self.next_cm = [None] * TRIBS
        self.active_cm = [None] * TRIBS
        self.accumulator = [0] * TRIBS
        self.cm_failures = 0

    def cycle(self, position):
        """Trib and data flag of the eight blocks read at one position.

        Only OTUC overhead blocks are searched for the OTUC FAS, which is exact for this stimulus
        because its hashed blocks never carry the 48-bit pattern in the field. Marking starts with
        the OTUC frame after the one whose FAS confirmed the lock, and OMFI is counted from the
        value in that frame.
        """
        frame, index = divmod(position, FRAME_WORDS)
        if index < OVERHEAD_WORDS:
            return [(0, 0)] * LANES
        place = otuc_place(self.scenario, position)
        blocks = None
        fas = False
        if place[2] == 0:
            blocks = [word(self.scenario, iid, position) for iid in range(LANES)]
            fas = all(((block >> 80) & ((1 << 48) - 1)) == OTUC_FAS for block in blocks)
        self.blocks += 1
        if self.locked:
            self.in_frame = (self.in_frame + 1) % OTUC_FRAME_BLOCKS
            if self.in_frame == 0:
                self.frame_start(fas)
        elif fas and self.fas_seen_at is not None and self.blocks - self.fas_seen_at == OTUC_FRAME_BLOCKS:
            self.locked = True
            self.marking = False
            self.lock_frame = place[0]
            self.in_frame = 0
            self.misses = 0
            self.omfi = (blocks[0] >> 64) & 0xFF
        elif fas:
            self.fas_seen_at = self.blocks
        if not self.marking:
            return [(0, 0)] * LANES
        row, column = divmod(self.in_frame, OTUC_ROW_BLOCKS)
        if column == 0:
            if row < 3:
                self.read_jc(blocks, row)
            return [(0, 0)] * LANES
        slot = opuc_slot(row, column, self.omfi)
        result = []
        for iid in range(LANES):
            trib = self.slot_map[20 * iid + slot]
            if trib is None:
                result.append((0, 0))
                continue
            result.append((trib, self.gmp_step(trib)))
        return result

    def frame_start(self, fas):
        if self.misses >= 5:
            self.restart()
            return
        self.misses = 0 if fas else self.misses + 1
        self.omfi = (self.omfi + 1) % OMFI_FRAMES
        self.marking = True
        if self.omfi == 0:
            self.period_start()

    def period_start(self):
        for trib in range(TRIBS):
            if self.next_cm[trib] is not None:
                self.active_cm[trib] = self.next_cm[trib]
            self.accumulator[trib] = 0

    def read_jc(self, blocks, row):
        if row == 0:
            self.jc = [[0, 0] for _ in range(LANES)]
        for iid in range(LANES):
            self.jc[iid][0] = (self.jc[iid][0] << 8) | (blocks[iid] & 0xFF)
            self.jc[iid][1] = (self.jc[iid][1] << 8) | ((blocks[iid] >> 8) & 0xFF)
        if row != 2:
            return
        for iid in range(LANES):
            trib = self.slot_map[20 * iid + self.omfi]
            if trib is None:
                continue
            jc_high, jc_low = self.jc[iid]
            if jc_low != (~jc_high & 0xFFFFFF):
                self.cm_failures += 1
                continue
            cm = jc_high >> 6
            if cm <= OPUC_FRAME_PAYLOAD * self.trib_slots(trib):
                self.next_cm[trib] = cm

    def trib_slots(self, trib):
        return self.slot_count[trib]

    def gmp_step(self, trib):
        cm = self.active_cm[trib]
        if cm is None:
            return 0
        period = OPUC_FRAME_PAYLOAD * self.trib_slots(trib)
        self.accumulator[trib] = (self.accumulator[trib] + cm) % period
        return 1 if self.accumulator[trib] < cm else 0


def first_otuc_fas(scenario, position):
    """The first position at or after a position that holds an OTUC FAS block."""
    while True:
        place = otuc_place(scenario, position)
        if place is not None and place[1] == 0 and place[2] == 0:
            return position
        position += 1


def period_start_position(scenario, period):
    """Position of the OMFI 0, row 0 overhead block of a GMP period."""
    block = period * PERIOD_BLOCKS + scenario.payload_origin
    frame, payload_word = divmod(block, PAYLOAD_WORDS)
    return frame * FRAME_WORDS + OVERHEAD_WORDS + payload_word
