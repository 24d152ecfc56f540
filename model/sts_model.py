from dataclasses import dataclass, field

STRIPE_ROWS = 112
MARGIN_ROWS = 8
TILE_ROWS = 128
TILE_COLUMNS = 256
OVERLAP_COLUMNS = 16
ROW_BEATS = 34
PIXELS_PER_BEAT = 8
IN_ROW_BYTES = 384
OUT_ROW_BYTES = 512
AXI_BEAT_BYTES = 32
PAGE_BYTES = 4096
CREDIT_PERIOD = 1024
TIME_MASK = 0xFFFFFFFF
LINE_ERRORS_MAX = 0xFFFF
LINE_ERRORS_OVERFLOW = 1 << 16
BLOCK_CODE = 0x535453
FULL_REVISION = 2
METAL_REVISION = 0
ID_VALUE = BLOCK_CODE << 8 | FULL_REVISION << 4 | METAL_REVISION


def reflect(index, size):
    # rows bounce between both edges without repeating the edge row
    period = 2 * (size - 1)
    position = index % period
    if position > size - 1:
        return period - position
    return position


def stripe_count(height):
    return (height + STRIPE_ROWS - 1) // STRIPE_ROWS


def last_needed_row(stripe, height):
    return min(STRIPE_ROWS * stripe + STRIPE_ROWS + MARGIN_ROWS - 1, height - 1)


@dataclass(frozen=True)
class Tile:
    head: int
    frame: int
    stripe: int
    tile: int
    width_tiles: int
    height: int
    in_base: int = 0
    in_stride: int = 0
    out_base: int = 0
    out_stride: int = 0

    @property
    def first_tile(self):
        return self.tile == 0

    @property
    def last_tile(self):
        return self.tile == self.width_tiles - 1

    def source_row(self, tile_row):
        return reflect(STRIPE_ROWS * self.stripe + tile_row - MARGIN_ROWS, self.height)

    def source_column(self, tile_column):
        column = TILE_COLUMNS * self.tile + tile_column - OVERLAP_COLUMNS
        return -column if column < 0 else column

    def output_row(self, tile_row):
        if tile_row < MARGIN_ROWS or tile_row >= MARGIN_ROWS + STRIPE_ROWS:
            return None
        row = STRIPE_ROWS * self.stripe + tile_row - MARGIN_ROWS
        if row >= self.height:
            return None
        return row


# read traffic

def row_bursts(address):
    end = address + IN_ROW_BYTES
    boundary = (address // PAGE_BYTES + 1) * PAGE_BYTES
    if boundary >= end:
        return [(address, IN_ROW_BYTES // AXI_BEAT_BYTES)]
    first = (boundary - address) // AXI_BEAT_BYTES
    return [(address, first), (boundary, IN_ROW_BYTES // AXI_BEAT_BYTES - first)]


def read_bursts(tile):
    bursts = []
    for tile_row in range(TILE_ROWS):
        row = tile.source_row(tile_row)
        address = tile.in_base + row * tile.in_stride + IN_ROW_BYTES * tile.tile
        bursts.extend(row_bursts(address))
    return bursts


# feed beats

def raw12_pixel(memory, row_address, column):
    bit = 12 * column
    byte = row_address + bit // 8
    pair = memory(byte) | (memory(byte + 1) << 8)
    return (pair >> (bit % 8)) & 0xFFF


def feed_beats(tile, memory):
    """Beats of one tile as (data, user) pairs, 34 a row, 128 rows.

    memory(address) returns the byte stored at a byte address.
    """
    beats = []
    for tile_row in range(TILE_ROWS):
        row_address = tile.in_base + tile.source_row(tile_row) * tile.in_stride
        for beat in range(ROW_BEATS):
            data = 0
            for pixel in range(PIXELS_PER_BEAT):
                column = tile.source_column(PIXELS_PER_BEAT * beat + pixel)
                data |= raw12_pixel(memory, row_address, column) << (12 * pixel)
            user = 0
            if beat == 0:
                user |= 1
                if tile_row == 0:
                    user |= 2
            if tile.last_tile:
                user |= 4
            beats.append((data, user))
    return beats


# write traffic

@dataclass
class WriteBurst:
    address: int
    beats: list = field(default_factory=list)


def return_beat(isp, tile_row, beat):
    data = 0
    for pixel in range(PIXELS_PER_BEAT):
        data |= (isp(tile_row, PIXELS_PER_BEAT * beat + pixel) & 0xFFFF) << (16 * pixel)
    return data


def write_bursts(tile, isp):
    """Write bursts of one tile, in order, each with (data, strobe) beats.

    isp(tile_row, tile_column) returns the 16-bit YUV pixel that the ISP
    computes at that place of the 128 x 272 tile.  Bytes whose strobe is low
    are left as zero.
    """
    upper_half = 0xFFFF0000
    bursts = []
    for tile_row in range(TILE_ROWS):
        row = tile.output_row(tile_row)
        if row is None:
            continue
        address = tile.out_base + row * tile.out_stride + OUT_ROW_BYTES * tile.tile

        if not tile.first_tile:
            data = return_beat(isp, tile_row, 1) << 128
            bursts.append(WriteBurst(address - AXI_BEAT_BYTES, [(data, upper_half)]))

        burst = WriteBurst(address)
        for word in range(OUT_ROW_BYTES // AXI_BEAT_BYTES):
            lower = return_beat(isp, tile_row, 2 * word + 2)
            upper = return_beat(isp, tile_row, 2 * word + 3)
            strobe = 0xFFFFFFFF
            if word == 15 and not tile.last_tile:
                strobe = 0x0000FFFF
                upper = 0
            burst.beats.append((lower | (upper << 128), strobe))
        bursts.append(burst)
    return bursts


def apply_writes(bursts, image=None):
    """Byte writes of a list of bursts, as {address: [byte, ...]}.

    Every write of a byte is kept, so a test can see a byte written twice.
    """
    if image is None:
        image = {}
    for burst in bursts:
        for index, (data, strobe) in enumerate(burst.beats):
            base = burst.address + AXI_BEAT_BYTES * index
            for lane in range(AXI_BEAT_BYTES):
                if (strobe >> lane) & 1:
                    image.setdefault(base + lane, []).append((data >> (8 * lane)) & 0xFF)
    return image


# tile-done descriptors

def tile_done(tile, time, read_error=False, write_error=False, framing=False):
    word = tile.tile & 0xFF
    word |= (tile.stripe & 0xFF) << 8
    word |= (tile.frame & 0xFFFF) << 16
    word |= (tile.head & 0x3) << 32
    word |= int(read_error) << 34
    word |= int(write_error) << 35
    word |= int(framing) << 36
    word |= (time & 0x7FFFFFF) << 37
    return word


def unpack_tile_done(word):
    return {
        "tile": word & 0xFF,
        "stripe": (word >> 8) & 0xFF,
        "frame": (word >> 16) & 0xFFFF,
        "head": (word >> 32) & 0x3,
        "read_error": bool((word >> 34) & 1),
        "write_error": bool((word >> 35) & 1),
        "framing": bool((word >> 36) & 1),
        "time": (word >> 37) & 0x7FFFFFF,
    }


def line_done(head, frame, line):
    return (line & 0xFFFF) | ((frame & 0xFFFF) << 16) | ((head & 0x3) << 32)


# scheduler

def slack(deadline, time):
    difference = (deadline - time) & TIME_MASK
    if difference & 0x80000000:
        difference -= 1 << 32
    return difference


def select(candidates, time, tile_cost):
    """Winning head among (head, deadline, credit) candidates, or None."""
    if not candidates:
        return None
    eligible = [entry for entry in candidates if entry[2] >= tile_cost]
    pool = eligible if eligible else candidates
    return min(pool, key=lambda entry: (slack(entry[1], time), entry[0]))[0]


@dataclass
class HeadConfig:
    enabled: bool = True
    width_tiles: int = 1
    height: int = 112
    deadline: int = 0
    credit_inc: int = 0
    credit_max: int = 0
    in_base: tuple = (0, 0)
    out_base: tuple = (0, 0)
    in_stride: int = 0
    out_stride: int = 0


@dataclass
class StripeEntry:
    frame: int
    stripe: int
    deadline: int


@dataclass
class HeadState:
    queue: list = field(default_factory=list)
    next_tile: int = 0
    next_stripe: int = 0
    expected_line: int = 0
    started: bool = False
    credit: int = 0
    line_errors: int = 0
    line_overflow: bool = False


class Scheduler:
    def __init__(self, heads, tile_cost, queue_depth=8):
        self.config = list(heads)
        self.tile_cost = tile_cost
        self.queue_depth = queue_depth
        self.state = [HeadState() for _ in self.config]
        self.credit_ticks = 0

    def advance(self, time):
        ticks = time // CREDIT_PERIOD
        while self.credit_ticks < ticks:
            self.credit_ticks += 1
            for config, state in zip(self.config, self.state):
                state.credit = max(state.credit, min(state.credit + config.credit_inc, config.credit_max))

    def ready(self):
        return all(len(state.queue) < self.queue_depth for state in self.state)

    def count_error(self, state, count=1):
        # an error that finds the count at its maximum sets the overflow flag
        if state.line_errors + count > LINE_ERRORS_MAX:
            state.line_overflow = True
        state.line_errors = min(state.line_errors + count, LINE_ERRORS_MAX)

    def access_line_errors(self, head, line_error=False):
        """Value of LINE_ERRORS that a read or write returns, clearing count and flag.

        A line error in the cycle of the access (line_error) starts the new count.
        """
        state = self.state[head]
        value = state.line_errors | (LINE_ERRORS_OVERFLOW if state.line_overflow else 0)
        state.line_errors = 0
        state.line_overflow = False
        if line_error:
            self.count_error(state)
        return value

    def line_done(self, time, head, frame, line):
        """Takes one line-done descriptor; returns False while it must wait."""
        if not self.ready():
            return False
        self.advance(time)
        config = self.config[head]
        state = self.state[head]
        if line >= config.height:
            self.count_error(state)
            return True

        if line != state.expected_line:
            self.count_error(state)
        if line == 0:
            if state.started:
                self.count_error(state, stripe_count(config.height) - state.next_stripe)
            state.next_stripe = 0
        state.started = True
        state.expected_line = 0 if line == config.height - 1 else line + 1

        while (state.next_stripe < stripe_count(config.height)
               and last_needed_row(state.next_stripe, config.height) <= line
               and len(state.queue) < self.queue_depth):
            deadline = (time + config.deadline) & TIME_MASK
            state.queue.append(StripeEntry(frame, state.next_stripe, deadline))
            state.next_stripe += 1
        return True

    def issue(self, time):
        """Issues the next tile at this time counter value, or returns None."""
        self.advance(time)
        candidates = []
        for head, (config, state) in enumerate(zip(self.config, self.state)):
            if config.enabled and state.queue:
                candidates.append((head, state.queue[0].deadline, state.credit))
        head = select(candidates, time & TIME_MASK, self.tile_cost)
        if head is None:
            return None

        config = self.config[head]
        state = self.state[head]
        entry = state.queue[0]
        address_set = entry.frame & 1
        tile = Tile(
            head=head,
            frame=entry.frame,
            stripe=entry.stripe,
            tile=state.next_tile,
            width_tiles=config.width_tiles,
            height=config.height,
            in_base=config.in_base[address_set],
            in_stride=config.in_stride,
            out_base=config.out_base[address_set],
            out_stride=config.out_stride,
        )

        state.credit = max(state.credit - self.tile_cost, 0)
        state.next_tile += 1
        if state.next_tile == config.width_tiles:
            state.next_tile = 0
            state.queue.pop(0)
        return tile


def tile_order(heads, tile_cost, descriptors, issue_times, queue_depth=8):
    """Tiles issued for timed line-done descriptors and issue opportunities.

    descriptors holds (time, head, frame, line); issue_times holds the time
    counter values at which the downstream units have room for a tile.  At
    equal times descriptors are taken first.  A descriptor that finds a full
    queue waits, and so do the ones behind it.  Returns (time, Tile) pairs.
    """
    scheduler = Scheduler(heads, tile_cost, queue_depth)
    events = [(time, 0, (head, frame, line)) for time, head, frame, line in descriptors]
    events += [(time, 1, None) for time in issue_times]
    events.sort(key=lambda event: (event[0], event[1]))
    waiting = []
    issued = []
    for time, kind, payload in events:
        if kind == 0:
            waiting.append(payload)
        while waiting and scheduler.line_done(time, *waiting[0]):
            waiting.pop(0)
        if kind == 1:
            tile = scheduler.issue(time)
            if tile is not None:
                issued.append((time, tile))
    return issued
