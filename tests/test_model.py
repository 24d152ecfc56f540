import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import sts_model as model
from sts_model import HeadConfig, Tile


def raw12_frame(width, height, pixel):
    stride = width * 3 // 2
    data = bytearray(stride * height)
    for row in range(height):
        for column in range(0, width, 2):
            first = pixel(column, row)
            second = pixel(column + 1, row)
            offset = row * stride + column * 3 // 2
            data[offset] = first & 0xFF
            data[offset + 1] = (first >> 8) | ((second & 0xF) << 4)
            data[offset + 2] = second >> 4
    return stride, data


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= value << (bits * index)
    return word


def row_pixel(column, row):
    return (column + 300 * row) & 0xFFF


# read bursts

def test_row_inside_one_page():
    assert model.row_bursts(0x3380) == [(0x3380, 12)]


def test_row_ending_on_page_boundary():
    assert model.row_bursts(0xE80) == [(0xE80, 12)]


def test_row_split_at_4k():
    assert model.row_bursts(0xF80) == [(0xF80, 4), (0x1000, 8)]


def test_tile_bursts_split_and_mirrored():
    tile = Tile(head=0, frame=0, stripe=0, tile=0, width_tiles=24, height=4096,
                in_base=0xF80, in_stride=0x2400)
    bursts = model.read_bursts(tile)

    # tile row 0 is frame row -8, read as row 8 at 0xF80 + 8 * 0x2400
    assert bursts[0:2] == [(0x12F80, 4), (0x13000, 8)]

    # tile row 1 is frame row 7
    assert bursts[2] == (0xF80 + 0x2400 * 7, 12)

    assert sum(beats for _, beats in bursts) == 128 * 12
    for address, beats in bursts:
        assert address % 32 == 0
        assert address // 4096 == (address + 32 * beats - 1) // 4096


def test_every_row_split():
    tile = Tile(head=1, frame=0, stripe=3, tile=10, width_tiles=24, height=4096,
                in_base=0x4000_0000, in_stride=0x3000)
    bursts = model.read_bursts(tile)
    assert len(bursts) == 256
    first_row = 0x4000_0000 + (3 * 112 - 8) * 0x3000 + 3840
    assert bursts[0] == (first_row, 8)
    assert bursts[1] == (first_row + 256, 4)


def test_rows_mirrored_at_top():
    tile = Tile(head=0, frame=0, stripe=0, tile=0, width_tiles=1, height=4096)
    assert [tile.source_row(row) for row in range(10)] == [8, 7, 6, 5, 4, 3, 2, 1, 0, 1]


def test_rows_mirrored_at_bottom():
    tile = Tile(head=0, frame=0, stripe=1, tile=0, width_tiles=1, height=200)
    assert tile.source_row(95) == 199
    assert tile.source_row(96) == 198
    assert tile.source_row(103) == 191
    assert tile.source_row(127) == 167


def test_short_frame_reflects_twice():
    tile = Tile(head=0, frame=0, stripe=0, tile=0, width_tiles=1, height=9)
    assert tile.source_row(16) == 8
    assert tile.source_row(17) == 7
    assert tile.source_row(24) == 0
    assert tile.source_row(25) == 1
    assert tile.source_row(127) == 7
    tail = Tile(head=0, frame=0, stripe=1, tile=0, width_tiles=1, height=113)
    assert tail.source_row(127) == 7


# feed beats

def feed_tile(width_tiles, tile_column, height=16):
    width = 256 * width_tiles
    stride, data = raw12_frame(width, height, row_pixel)
    base = 0x10000
    tile = Tile(head=2, frame=5, stripe=0, tile=tile_column, width_tiles=width_tiles,
                height=height, in_base=base, in_stride=stride)
    beats = model.feed_beats(tile, lambda address: data[address - base])
    return tile, beats


def test_first_tile_overlap_columns():
    _, beats = feed_tile(3, 0)
    row8 = beats[8 * 34:9 * 34]

    # frame row 0: columns 16 down to 1, then 0 upwards
    assert row8[0] == (pack(range(16, 8, -1), 12), 1)
    assert row8[1] == (pack(range(8, 0, -1), 12), 0)
    assert row8[2] == (pack(range(0, 8), 12), 0)
    assert row8[33] == (pack(range(248, 256), 12), 0)


def test_middle_tile_overlap_columns():
    _, beats = feed_tile(3, 1)
    row9 = beats[9 * 34:10 * 34]
    assert row9[0][0] == pack([(x + 300) & 0xFFF for x in range(240, 248)], 12)
    assert row9[1][0] == pack([(x + 300) & 0xFFF for x in range(248, 256)], 12)
    assert row9[2][0] == pack([(x + 300) & 0xFFF for x in range(256, 264)], 12)


def test_feed_user_bits():
    _, beats = feed_tile(3, 1)
    assert len(beats) == 128 * 34
    assert beats[0][1] == 3
    assert beats[34][1] == 1
    assert all(user == 0 for index, (_, user) in enumerate(beats) if index % 34)

    _, last = feed_tile(3, 2)
    assert last[0][1] == 7
    assert last[34][1] == 5
    assert all(user & 4 for _, user in last)


def test_feed_mirrored_row_data():
    _, beats = feed_tile(3, 1)

    # tile row 0 is frame row 8
    assert beats[0][0] == pack([(x + 2400) & 0xFFF for x in range(240, 248)], 12)


# write bursts

def isp_pixel(tile_row, tile_column):
    return (tile_row << 9) | tile_column


def test_first_tile_writes():
    tile = Tile(head=0, frame=0, stripe=0, tile=0, width_tiles=3, height=4096,
                out_base=0x200000, out_stride=0x1000)
    bursts = model.write_bursts(tile, isp_pixel)
    assert len(bursts) == 112

    first = bursts[0]
    assert first.address == 0x200000
    assert len(first.beats) == 16
    assert first.beats[0] == (pack([isp_pixel(8, k) for k in range(16, 32)], 16), 0xFFFFFFFF)
    assert first.beats[15] == (pack([isp_pixel(8, k) for k in range(256, 264)], 16), 0x0000FFFF)


def test_middle_tile_writes():
    tile = Tile(head=0, frame=0, stripe=2, tile=1, width_tiles=3, height=4096,
                out_base=0x200000, out_stride=0x1000)
    bursts = model.write_bursts(tile, isp_pixel)
    assert len(bursts) == 224

    row = 0x200000 + 224 * 0x1000 + 512
    assert bursts[0].address == row - 32
    upper = pack([isp_pixel(8, k) for k in range(8, 16)], 16)
    assert bursts[0].beats == [(upper << 128, 0xFFFF0000)]
    assert bursts[1].address == row
    assert bursts[1].beats[15][1] == 0x0000FFFF
    assert bursts[2].address == row + 0x1000 - 32


def test_last_tile_writes():
    tile = Tile(head=0, frame=0, stripe=0, tile=2, width_tiles=3, height=4096,
                out_base=0x200000, out_stride=0x1000)
    bursts = model.write_bursts(tile, isp_pixel)
    last_beat = bursts[1].beats[15]
    assert last_beat == (pack([isp_pixel(8, k) for k in range(256, 272)], 16), 0xFFFFFFFF)


def test_partial_stripe_rows():
    tile = Tile(head=0, frame=0, stripe=1, tile=1, width_tiles=3, height=150,
                out_base=0, out_stride=0x1000)
    bursts = model.write_bursts(tile, isp_pixel)

    # frame rows 112 to 149 only
    assert len(bursts) == 2 * 38
    assert bursts[-1].address == 149 * 0x1000 + 512


def covered_columns(width_tiles, height):
    width = 256 * width_tiles
    stride = 2 * width
    image = {}
    for column in range(width_tiles):
        tile = Tile(head=0, frame=0, stripe=0, tile=column, width_tiles=width_tiles,
                    height=height, out_base=0x10000, out_stride=stride)
        source = lambda r, k, t=column: (t << 14) | ((r & 0x1F) << 9) | k
        model.apply_writes(model.write_bursts(tile, source), image)
    return width, stride, image


def written_pixel(image, address):
    return image[address][0] | (image[address + 1][0] << 8)


def test_tile_row_written_once():
    width, stride, image = covered_columns(3, 12)
    expected = {0x10000 + row * stride + byte for row in range(12) for byte in range(2 * width)}
    assert set(image) == expected
    assert all(len(values) == 1 for values in image.values())

    # frame row 3 is tile row 11
    row = 0x10000 + 3 * stride
    assert written_pixel(image, row) == (0 << 14) | (11 << 9) | 16
    assert written_pixel(image, row + 2 * 247) == (0 << 14) | (11 << 9) | 263
    assert written_pixel(image, row + 2 * 248) == (1 << 14) | (11 << 9) | 8
    assert written_pixel(image, row + 2 * 503) == (1 << 14) | (11 << 9) | 263
    assert written_pixel(image, row + 2 * 504) == (2 << 14) | (11 << 9) | 8
    assert written_pixel(image, row + 2 * 767) == (2 << 14) | (11 << 9) | 271


def test_one_tile_wide_frame():
    width, stride, image = covered_columns(1, 9)
    assert len(image) == 9 * 512
    assert all(len(values) == 1 for values in image.values())

    tile = Tile(head=3, frame=0, stripe=0, tile=0, width_tiles=1, height=9,
                out_base=0, out_stride=512)
    bursts = model.write_bursts(tile, isp_pixel)
    assert [burst.address for burst in bursts] == [512 * row for row in range(9)]
    assert all(burst.beats[15][1] == 0xFFFFFFFF for burst in bursts)

    _, beats = feed_tile(1, 0, height=9)
    assert beats[8 * 34][0] == pack(range(16, 8, -1), 12)
    assert beats[0][1] == 7


# tile-done descriptors

def test_tile_done_fields():
    tile = Tile(head=3, frame=0x1234, stripe=36, tile=23, width_tiles=24, height=4096)
    word = model.tile_done(tile, time=0x8000_0005, read_error=True, framing=True)
    assert word == 0x17 | (36 << 8) | (0x1234 << 16) | (3 << 32) | (1 << 34) | (1 << 36) | (5 << 37)
    fields = model.unpack_tile_done(word)
    assert fields["write_error"] is False
    assert fields["time"] == 5


def test_line_done_fields():
    assert model.line_done(head=2, frame=0xBEEF, line=4095) == 0x2_BEEF_0FFF


# scheduler

def frame_lines(head, frame, height, start, step=1):
    return [(start + step * line, head, frame, line) for line in range(height)]


def test_tie_goes_to_lower_head():
    heads = [HeadConfig(width_tiles=2, height=9, deadline=5000) for _ in range(4)]
    descriptors = frame_lines(1, 0, 9, 10) + frame_lines(0, 0, 9, 10)
    order = model.tile_order(heads, 100, descriptors, [100, 200, 300, 400, 500])
    assert [(tile.head, tile.tile) for _, tile in order] == [(0, 0), (0, 1), (1, 0), (1, 1)]


def test_least_slack_wins_without_credit():
    heads = [HeadConfig(width_tiles=1, height=9, deadline=deadline) for deadline in (9000, 4000, 6000, 5000)]
    descriptors = []
    for head in range(4):
        descriptors += frame_lines(head, 7, 9, 10)
    order = model.tile_order(heads, 1, descriptors, [100, 200, 300, 400])
    assert [tile.head for _, tile in order] == [1, 3, 2, 0]
    assert all(tile.frame == 7 for _, tile in order)


def test_credit_before_slack():
    heads = [
        HeadConfig(width_tiles=4, height=9, deadline=3000),
        HeadConfig(width_tiles=4, height=9, deadline=8000, credit_inc=250, credit_max=1000),
        HeadConfig(enabled=False),
        HeadConfig(enabled=False),
    ]
    descriptors = frame_lines(0, 0, 9, 10) + frame_lines(1, 0, 9, 10)
    times = [1100, 1200, 1300, 1400, 1500, 1600, 1700, 1800]
    order = model.tile_order(heads, 100, descriptors, times)

    # head 1 has 250 at time 1024: two tiles leave it 50, below the cost
    assert [tile.head for _, tile in order] == [1, 1, 0, 0, 0, 0, 1, 1]


def test_credit_saturates_and_floors():
    heads = [HeadConfig(width_tiles=1, height=9, credit_inc=300, credit_max=500)]
    scheduler = model.Scheduler(heads, tile_cost=400)
    scheduler.advance(3 * 1024)
    assert scheduler.state[0].credit == 500
    for line in range(9):
        scheduler.line_done(3100, 0, 0, line)
    scheduler.issue(3100)
    assert scheduler.state[0].credit == 100
    for line in range(9):
        scheduler.line_done(3200, 0, 1, line)
    scheduler.issue(3200)
    assert scheduler.state[0].credit == 0


def test_slack_wraps():
    assert model.slack(0x0000_0010, 0xFFFF_FFF0) == 0x20
    assert model.select([(0, 0x0000_0010, 0), (1, 0xFFFF_FFFF, 0)], 0xFFFF_FFF0, 1) == 1
    assert model.select([(0, 0x8000_0000, 0), (1, 0x7FFF_FFFF, 0)], 0, 1) == 0


def test_disabled_head_passed_over():
    heads = [HeadConfig(enabled=False, height=9), HeadConfig(height=9, deadline=100)]
    descriptors = frame_lines(0, 0, 9, 10) + frame_lines(1, 0, 9, 10)
    order = model.tile_order(heads, 1, descriptors, [500, 600])
    assert [tile.head for _, tile in order] == [1]


def test_stripe_ready_at_last_needed_row():
    heads = [HeadConfig(width_tiles=1, height=300, deadline=10)]
    scheduler = model.Scheduler(heads, tile_cost=1)
    for line in range(119):
        scheduler.line_done(line, 0, 0, line)
    assert scheduler.state[0].queue == []
    scheduler.line_done(119, 0, 0, 119)
    assert [entry.stripe for entry in scheduler.state[0].queue] == [0]

    # stripe 2 ends at the frame's last row, 299
    for line in range(120, 300):
        scheduler.line_done(line, 0, 0, line)
    assert [entry.stripe for entry in scheduler.state[0].queue] == [0, 1, 2]
    assert scheduler.state[0].line_errors == 0


def test_line_errors():
    heads = [HeadConfig(width_tiles=1, height=300)]
    scheduler = model.Scheduler(heads, tile_cost=1)
    for line in range(100):
        scheduler.line_done(0, 0, 0, line)
    scheduler.line_done(0, 0, 0, 99)
    scheduler.line_done(0, 0, 0, 125)
    assert scheduler.state[0].line_errors == 2
    assert [entry.stripe for entry in scheduler.state[0].queue] == [0]

    scheduler.line_done(0, 0, 0, 300)
    assert scheduler.state[0].line_errors == 3

    # an early line 0 drops stripes 1 and 2
    scheduler.line_done(0, 0, 1, 0)
    assert scheduler.state[0].line_errors == 6


def line_error_scheduler():
    heads = [HeadConfig(width_tiles=1, height=300) for _ in range(4)]
    return model.Scheduler(heads, tile_cost=1)


def count_line_errors(unit, head, count):
    for _ in range(count):
        unit.line_done(0, head, 0, 300)


def test_id():
    assert model.ID_VALUE == 0x53545320
    assert model.ID_VALUE >> 8 == 0x535453
    assert (model.ID_VALUE >> 4) & 0xF == 2
    assert model.ID_VALUE & 0xF == 0


def test_read_clears():
    unit = line_error_scheduler()
    count_line_errors(unit, 2, 300)
    assert unit.access_line_errors(2) == 300
    assert unit.access_line_errors(2) == 0


def test_error_in_access_cycle_starts_new_count():
    unit = line_error_scheduler()
    count_line_errors(unit, 0, 5)
    assert unit.access_line_errors(0, line_error=True) == 5
    assert unit.access_line_errors(0) == 1


def test_count_of_65535_has_no_overflow():
    unit = line_error_scheduler()
    count_line_errors(unit, 1, 0xFFFF)
    assert unit.access_line_errors(1) == 0xFFFF
    assert unit.access_line_errors(1) == 0


def test_error_at_0xffff_sets_overflow():
    unit = line_error_scheduler()
    count_line_errors(unit, 1, 0xFFFF)
    count_line_errors(unit, 1, 1)
    assert unit.access_line_errors(1) == 0x1FFFF
    assert unit.access_line_errors(1) == 0


def test_access_in_cycle_of_error_at_0xffff():
    unit = line_error_scheduler()
    count_line_errors(unit, 3, 0xFFFF)
    assert unit.access_line_errors(3, line_error=True) == 0xFFFF
    assert unit.access_line_errors(3) == 1

    count_line_errors(unit, 3, 0x10000)
    assert unit.access_line_errors(3, line_error=True) == 0x1FFFF
    assert unit.access_line_errors(3) == 1


def test_dropped_stripes_past_0xffff_set_overflow():
    unit = line_error_scheduler()
    count_line_errors(unit, 0, 0xFFFE)
    for line in range(10):
        unit.line_done(0, 0, 0, line)

    # an early line 0 counts once and drops stripes 0 to 2
    unit.line_done(0, 0, 1, 0)
    assert unit.access_line_errors(0) == 0x1FFFF


def test_heads_count_apart():
    unit = line_error_scheduler()
    count_line_errors(unit, 0, 0x10000)
    count_line_errors(unit, 1, 3)
    assert unit.access_line_errors(1) == 3
    assert unit.access_line_errors(0) == 0x1FFFF


def test_address_set_from_frame_bit():
    heads = [HeadConfig(width_tiles=1, height=9, in_base=(0x1000, 0x9000), out_base=(0x2000, 0xA000))]
    descriptors = frame_lines(0, 4, 9, 0) + frame_lines(0, 5, 9, 20)
    order = model.tile_order(heads, 1, descriptors, [100, 101])
    assert [(tile.frame, tile.in_base, tile.out_base) for _, tile in order] == [
        (4, 0x1000, 0x2000),
        (5, 0x9000, 0xA000),
    ]


def test_full_queue_holds_descriptors():
    heads = [HeadConfig(width_tiles=1, height=9)]
    descriptors = []
    for frame in range(3):
        descriptors += frame_lines(0, frame, 9, 100 * frame)
    order = model.tile_order(heads, 1, descriptors, [1000, 1001, 1002], queue_depth=2)
    assert [tile.frame for _, tile in order] == [0, 1, 2]
