"""Self-tests of the reference model against typed-in known answers."""

import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_vectors
import scmp_model as model

BASE = 0x0012_3400_0000
BASES = (BASE, BASE + 0x100000)


def small_frame(shape, salt=0):
    return [[(salt * 0x01000193 + line * 0x10001 + pixel * 0x9E37) & model.MASK32 for pixel in range(shape.width)]
            for line in range(shape.lines)]


def offer(channel, beats):
    bursts = []
    for beat in beats:
        bursts += channel.beat(beat.data, beat.sof, beat.last)
    return bursts


def send_frame(channel, frame, memory=None, response=model.RESPONSE_OKAY):
    bursts = offer(channel, model.stream_beats(frame, channel.shape))
    for burst in bursts:
        if memory is not None:
            memory.write(burst)
        channel.write_response(response)
    return bursts


# CRC-32

def test_crc_check_value():
    assert model.crc32_bytes(b"123456789") == 0xCBF43926
    assert zlib.crc32(b"123456789") == 0xCBF43926


def test_crc_step_known_answer():
    data = int.from_bytes(b"12345678", "little")
    assert model.crc32_step64(model.MASK32, data) ^ model.MASK32 == 0x9AE0DAAF
    assert model.crc32_step64(0, 0) == 0


def test_tile_crc_is_zlib():
    assert model.tile_crc([0] * 8192) == zlib.crc32(bytes(32768))
    pixels = model.seeded_tile_pixels(0x12345678, 6144)
    assert model.tile_crc(pixels) == model.crc32_bytes(model.pixels_to_bytes(pixels))
    assert model.seeded_tile_pixels(1, 2) == [0x9E3779B1, 0x9E3779B1 + 0x85EBCA77 - 2**32]


# Hsiao (72,64)

def test_hsiao_columns():
    columns = model.HSIAO_COLUMNS
    assert columns[:5] == (0x07, 0x0B, 0x0D, 0x0E, 0x13)
    assert columns[55] == 0xE0
    assert columns[56:] == (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57)
    assert len(set(columns)) == 64


def test_hsiao_check_known_answers():
    assert model.hsiao_check(0) == 0x00
    assert model.hsiao_check(1) == 0x07
    assert model.hsiao_check(3) == 0x0C
    assert model.hsiao_check(1 << 56) == 0x1F
    assert model.hsiao_check(1 << 63) == 0x57
    assert model.hsiao_check(model.MASK64) == 0xD8


def test_hsiao_single_bit_correction():
    data = 0x0123456789ABCDEF
    check = model.hsiao_check(data)
    assert model.hsiao_decode(data ^ (1 << 13), check) == (model.ECC_CORRECTED, data, 0x29)
    assert model.hsiao_decode(data, check ^ 0x10) == (model.ECC_CORRECTED, data, 0x10)
    assert model.hsiao_decode(data, check) == (model.ECC_CLEAN, data, 0)


def test_hsiao_every_single_error_corrects():
    data = 0xFEDCBA9876543210
    check = model.hsiao_check(data)
    for bit in range(64):
        assert model.hsiao_decode(data ^ (1 << bit), check)[:2] == (model.ECC_CORRECTED, data)
    for bit in range(8):
        assert model.hsiao_decode(data, check ^ (1 << bit))[:2] == (model.ECC_CORRECTED, data)


def test_hsiao_double_error_detected():
    data = 0x0123456789ABCDEF
    check = model.hsiao_check(data)
    for first, second in ((0, 1), (5, 60), (56, 63)):
        received = data ^ (1 << first) ^ (1 << second)
        assert model.hsiao_decode(received, check) == (model.ECC_UNCORRECTABLE, received, model.hsiao_check(received) ^ check)
    assert model.hsiao_decode(data ^ 1, check ^ 1)[0] == model.ECC_UNCORRECTABLE


# Blend

def test_blend_known_answers():
    assert model.blend_component(1023, 0, 0) == 0
    assert model.blend_component(1023, 0, 1) == 3
    assert model.blend_component(1023, 0, 128) == 515
    assert model.blend_component(0, 1023, 128) == 507
    assert model.blend_component(1023, 0, 255) == 1023
    assert model.blend_component(17, 900, 255) == 17
    assert model.blend_component(17, 900, 0) == 900
    assert model.blend_pixel(0x3FF << 20, 0x3FF, 128) == (515 << 20) | 507


# Frame layout

def test_frame_shape_of_2160_lines():
    shape = model.FrameShape(30, 2160)
    assert (shape.tile_rows, shape.tile_count) == (34, 1020)
    assert shape.tile_height(32) == 64
    assert shape.tile_height(33) == 48
    assert shape.tile_beats(989) == 1024
    assert shape.tile_beats(990) == 768
    assert model.FrameShape(2, 128).tile_height(1) == 64


def test_write_layout():
    shape = model.FrameShape(2, 70)
    frame = small_frame(shape)
    bursts = model.write_bursts(frame, shape, BASE)
    assert len(bursts) == 2 * 2 * (64 + 6)
    assert (bursts[0].address, bursts[0].length, bursts[0].kind) == (BASE, 15, "data")
    assert (bursts[1].address, bursts[1].length, bursts[1].kind) == (BASE + 32768, 1, "check")
    assert (bursts[3].address, bursts[3].length) == (BASE + 32768 + 64, 1)
    assert bursts[128].address == BASE + 36864
    assert bursts[256 + 2 * 5].address == BASE + 2 * 36864 + 5 * 512
    assert bursts[256 + 2 * 5 + 1].address == BASE + 2 * 36864 + 32768 + 5 * 64
    assert bursts[0].beats[0] == sum(frame[0][index] << (32 * index) for index in range(8))
    assert bursts[128].beats[1] == sum(frame[0][136 + index] << (32 * index) for index in range(8))
    check_beat = bursts[1].beats[1]
    word_63 = frame[0][126] | frame[0][127] << 32
    assert check_beat >> 248 == model.hsiao_check(word_63)
    assert len(bursts[-2].beats) == 16


def test_refetch_order():
    shape = model.FrameShape(2, 70)
    requests = [(request.address, request.beats) for request in model.refetch_requests(shape, BASE)]
    assert len(requests) == 70 * 2 * 2
    assert requests[:6] == [
        (BASE + 32768, 2), (BASE, 16),
        (BASE + 36864 + 32768, 2), (BASE + 36864, 16),
        (BASE + 32768 + 64, 2), (BASE + 512, 16),
    ]
    assert requests[64 * 4 + 3] == (BASE + 3 * 36864, 16)
    assert requests[-1] == (BASE + 3 * 36864 + 5 * 512, 16)


def test_refetch_corrects_and_detects():
    shape = model.FrameShape(1, 3)
    frame = small_frame(shape, 7)
    memory = model.Memory()
    for burst in model.write_bursts(frame, shape, BASE):
        memory.write(burst)
    assert model.refetch_frame(memory, shape, BASE).lines == frame

    memory.flip_bit(BASE + 512 + 9, 2)
    memory.flip_bit(BASE + 32768 + 2 * 64 + 5, 7)
    result = model.refetch_frame(memory, shape, BASE)
    assert (result.lines, result.corrected, result.uncorrectable) == (frame, 2, 0)

    memory.flip_bit(BASE + 512 + 10, 0)
    result = model.refetch_frame(memory, shape, BASE)
    assert (result.corrected, result.uncorrectable) == (1, 1)
    assert result.lines[1][2] == frame[1][2] ^ (1 << 10) ^ (1 << 16)


# Buffer handover

def running_channel(shape, instant_stores=True, drain_takes_tile=False):
    channel = model.ChannelWriteBack(shape, BASES, instant_stores, drain_takes_tile)
    channel.enable()
    channel.blank_take()
    return channel


def respond_all(channel, bursts, response=model.RESPONSE_OKAY):
    for _ in bursts:
        channel.write_response(response)


def test_handover_drops_frame_while_ready():
    channel = running_channel(model.FrameShape(1, 2))
    send_frame(channel, small_frame(channel.shape, 1))
    assert channel.states == [model.BUFFER_READY, model.BUFFER_FREE]
    assert channel.blank_take() == 0
    send_frame(channel, small_frame(channel.shape, 2))
    assert channel.states == [model.BUFFER_SHOWN, model.BUFFER_READY]
    bursts = send_frame(channel, small_frame(channel.shape, 3))
    assert bursts == []
    assert channel.buffers_register == 0x0134
    assert channel.blank_take() == 1
    assert channel.states == [model.BUFFER_FREE, model.BUFFER_SHOWN]
    assert channel.blank_take() == 1


def test_handover_ready_waits_for_responses():
    channel = running_channel(model.FrameShape(1, 1))
    offer(channel, model.stream_beats(small_frame(channel.shape), channel.shape))
    assert channel.states[0] == model.BUFFER_COMPLETE
    channel.write_response(model.RESPONSE_OKAY)
    assert channel.states[0] == model.BUFFER_COMPLETE
    channel.write_response(model.RESPONSE_EXOKAY)
    assert channel.states[0] == model.BUFFER_READY


def test_ready_waits_for_last_crc_store():
    shape = model.FrameShape(2, 1)
    channel = running_channel(shape, instant_stores=False)
    frame = small_frame(shape, 4)
    bursts = offer(channel, model.stream_beats(frame, shape))
    assert (len(bursts), len(channel.stores)) == (4, 2)
    respond_all(channel, bursts)
    assert channel.states[0] == model.BUFFER_COMPLETE
    channel.store_done()
    assert channel.states[0] == model.BUFFER_COMPLETE
    channel.store_done()
    assert channel.states[0] == model.BUFFER_READY
    assert channel.crcs[0] == dict(enumerate(model.frame_tile_crcs(frame, shape)))


def test_frame_start_drops_while_complete():
    shape = model.FrameShape(1, 1)
    channel = running_channel(shape, instant_stores=False)
    first = small_frame(shape, 1)
    bursts = offer(channel, model.stream_beats(first, shape))
    channel.store_done()
    assert offer(channel, model.stream_beats(small_frame(shape, 2), shape)) == []
    assert channel.buffers_register == 0x0102
    assert not channel.stores
    respond_all(channel, bursts)
    assert channel.states[0] == model.BUFFER_READY
    assert channel.blank_take() == 0
    assert channel.crcs[0] == {0: model.frame_tile_crcs(first, shape)[0]}


def test_first_frame_waits_for_blanking():
    shape = model.FrameShape(1, 1)
    channel = model.ChannelWriteBack(shape, BASES)
    channel.enable()
    assert send_frame(channel, small_frame(shape, 1)) == []
    assert channel.buffers_register == 0
    channel.blank_take()
    assert send_frame(channel, small_frame(shape, 2))[0].address == BASE
    channel.blank_take()
    send_frame(channel, small_frame(shape, 3))
    assert channel.blank_take() == 1

    channel.disable()
    assert channel.stopped
    channel.enable()
    assert channel.running
    assert send_frame(channel, small_frame(shape, 4)) == []
    channel.blank_take()
    assert send_frame(channel, small_frame(shape, 5))[0].address == BASE


def test_blanking_in_mid_tile_after_enable():
    shape = model.FrameShape(1, 2)
    channel = model.ChannelWriteBack(shape, BASES)
    channel.enable()
    beats = model.stream_beats(small_frame(shape, 1), shape)
    assert offer(channel, beats[:10]) == []
    channel.blank_take()
    assert offer(channel, beats[10:]) == []
    assert not channel.fault_stream
    assert send_frame(channel, small_frame(shape, 2))[0].address == BASE
    assert channel.states == [model.BUFFER_READY, model.BUFFER_FREE]


def test_target_is_buffer_zero_when_none_shown():
    shape = model.FrameShape(2, 1)
    channel = running_channel(shape)
    frames = [small_frame(shape, salt) for salt in (1, 2, 3)]
    cut = offer(channel, model.stream_beats(frames[0], shape)[:16])
    assert channel.states == [model.BUFFER_WRITING, model.BUFFER_FREE]
    second = offer(channel, model.stream_beats(frames[1], shape))
    assert second[0].address == BASE
    assert len(channel.outstanding) == 6
    respond_all(channel, second)
    assert channel.states == [model.BUFFER_COMPLETE, model.BUFFER_FREE]
    respond_all(channel, cut)
    assert channel.states == [model.BUFFER_READY, model.BUFFER_FREE]
    assert offer(channel, model.stream_beats(frames[2], shape)) == []
    assert channel.frames_dropped == 1
    assert channel.blank_take() == 0
    assert channel.crcs[0] == dict(enumerate(model.frame_tile_crcs(frames[1], shape)))


def test_write_error_frees_buffer_where_it_would_be_ready():
    shape = model.FrameShape(2, 1)
    channel = running_channel(shape, instant_stores=False)
    send_frame(channel, small_frame(shape, 1))
    channel.store_done()
    channel.store_done()
    assert channel.blank_take() == 0

    beats = model.stream_beats(small_frame(shape, 2), shape)
    bursts = offer(channel, beats[:16])
    channel.write_response(model.RESPONSE_SLVERR)
    assert channel.fault_memory
    assert channel.states == [model.BUFFER_SHOWN, model.BUFFER_WRITING]
    bursts += offer(channel, beats[16:])
    assert bursts[2].address == BASE + 0x100000 + model.TILE_BYTES
    respond_all(channel, bursts[1:])
    assert channel.states == [model.BUFFER_SHOWN, model.BUFFER_COMPLETE]
    channel.store_done()
    channel.store_done()
    assert channel.states == [model.BUFFER_SHOWN, model.BUFFER_FREE]
    assert channel.blank_take() == 0

    send_frame(channel, small_frame(shape, 3))
    channel.store_done()
    channel.store_done()
    assert channel.states == [model.BUFFER_SHOWN, model.BUFFER_READY]
    assert channel.blank_take() == 1
    assert channel.fault_memory


def test_restart_keeps_bad_mark():
    shape = model.FrameShape(2, 1)
    channel = running_channel(shape)
    cut = offer(channel, model.stream_beats(small_frame(shape, 1), shape)[:16])
    channel.write_response(model.RESPONSE_DECERR)
    assert len(send_frame(channel, small_frame(shape, 2))) == 4
    channel.write_response(model.RESPONSE_OKAY)
    assert channel.states == [model.BUFFER_FREE, model.BUFFER_FREE]
    send_frame(channel, small_frame(shape, 3))
    assert channel.states == [model.BUFFER_READY, model.BUFFER_FREE]
    channel.blank_take()

    cut = offer(channel, model.stream_beats(small_frame(shape, 4), shape)[:16])
    second = offer(channel, model.stream_beats(small_frame(shape, 5), shape))
    assert second[0].address == BASE + 0x100000
    channel.write_response(model.RESPONSE_SLVERR)
    respond_all(channel, cut[1:] + second)
    assert channel.states == [model.BUFFER_SHOWN, model.BUFFER_FREE]


def test_take_applies_before_frame_start():
    channel = running_channel(model.FrameShape(1, 1))
    send_frame(channel, small_frame(channel.shape, 1))
    channel.blank_take()
    send_frame(channel, small_frame(channel.shape, 2))
    channel.blank_take()
    bursts = send_frame(channel, small_frame(channel.shape, 3))
    assert bursts[0].address == BASE
    assert channel.states == [model.BUFFER_READY, model.BUFFER_SHOWN]


def test_take_waits_for_reads():
    shape = model.FrameShape(1, 1)
    channel = running_channel(shape)
    send_frame(channel, small_frame(shape, 1))
    channel.blank_take()
    assert channel.read_issue() == 0
    assert channel.blank_take() == 0
    assert channel.read_issue() is None
    channel.read_return()
    assert channel.read_issue() == 0

    send_frame(channel, small_frame(shape, 2))
    assert channel.blank_take() == 0
    assert channel.states == [model.BUFFER_SHOWN, model.BUFFER_READY]
    assert channel.read_issue() is None
    channel.read_return()
    assert channel.states == [model.BUFFER_FREE, model.BUFFER_SHOWN]
    assert channel.read_issue() == 1
    channel.read_return()
    with pytest.raises(ValueError):
        channel.read_return()


def test_framing_error():
    shape = model.FrameShape(1, 2)
    channel = running_channel(shape)
    beats = model.stream_beats(small_frame(shape), shape)
    bursts = []
    for index, beat in enumerate(beats[:20]):
        bursts += channel.beat(beat.data, beat.sof, beat.last or index == 19)
    assert channel.fault_stream
    assert channel.states == [model.BUFFER_WRITING, model.BUFFER_FREE]
    assert offer(channel, beats[20:]) == []
    respond_all(channel, bursts)
    assert channel.states == [model.BUFFER_WRITING, model.BUFFER_FREE]
    send_frame(channel, small_frame(shape, 5))
    assert channel.states == [model.BUFFER_READY, model.BUFFER_FREE]
    assert channel.frames_dropped == 0
    assert channel.fault_stream


def test_disable_drains_then_restarts():
    shape = model.FrameShape(2, 1)
    channel = running_channel(shape)
    beats = model.stream_beats(small_frame(shape), shape)
    channel.beat(beats[0].data, beats[0].sof, beats[0].last)
    channel.disable()
    assert not channel.stopped
    bursts = offer(channel, beats[1:])
    assert len(bursts) == 2
    assert not channel.stopped
    channel.write_response(model.RESPONSE_OKAY)
    channel.write_response(model.RESPONSE_OKAY)
    assert channel.stopped
    assert channel.states == [model.BUFFER_FREE, model.BUFFER_FREE]
    assert channel.beat(beats[0].data, True, False) == []


def test_tile_started_in_drain_is_written_whole_or_dropped():
    shape = model.FrameShape(2, 1)
    beats = model.stream_beats(small_frame(shape), shape)
    for takes, expected in ((False, 2), (True, 4)):
        channel = running_channel(shape, drain_takes_tile=takes)
        bursts = offer(channel, beats[:16])
        channel.disable()
        bursts += offer(channel, beats[16:])
        assert len(bursts) == expected
        respond_all(channel, bursts)
        assert channel.stopped
        assert offer(channel, beats) == []


def test_drain_waits_for_crc_stores():
    shape = model.FrameShape(2, 1)
    channel = running_channel(shape, instant_stores=False)
    beats = model.stream_beats(small_frame(shape), shape)
    bursts = offer(channel, beats[:16])
    channel.disable()
    respond_all(channel, bursts)
    assert channel.draining
    assert offer(channel, beats[16:]) == []
    channel.store_done()
    assert channel.stopped
    assert channel.states == [model.BUFFER_FREE, model.BUFFER_FREE]


def test_drain_waits_for_reads():
    shape = model.FrameShape(1, 1)
    channel = running_channel(shape)
    send_frame(channel, small_frame(shape))
    channel.blank_take()
    assert channel.read_issue() == 0
    channel.pixel_reset_assert()
    assert channel.draining
    assert channel.read_issue() is None
    channel.read_return()
    assert channel.stopped
    assert channel.states == [model.BUFFER_FREE, model.BUFFER_FREE]
    channel.pixel_reset_release()
    assert channel.running
    assert send_frame(channel, small_frame(shape)) == []


def test_faults_clear_only_at_channel_reset():
    shape = model.FrameShape(1, 2)
    channel = running_channel(shape)
    beats = model.stream_beats(small_frame(shape), shape)
    channel.beat(beats[0].data, beats[0].sof, True)
    send_frame(channel, small_frame(shape, 1), response=model.RESPONSE_SLVERR)
    assert (channel.fault_stream, channel.fault_memory) == (True, True)
    send_frame(channel, small_frame(shape, 2))
    channel.blank_take()
    assert channel.read_issue() == 0
    channel.disable()
    channel.enable()
    assert channel.draining
    assert (channel.fault_stream, channel.fault_memory) == (True, True)
    channel.read_return()
    assert channel.running
    assert (channel.fault_stream, channel.fault_memory) == (False, False)

    channel.blank_take()
    channel.beat(beats[0].data, beats[0].sof, True)
    assert channel.fault_stream
    channel.core_reset()
    assert channel.running
    assert not channel.fault_stream


def test_pixel_reset_and_core_reset():
    shape = model.FrameShape(1, 1)
    path = model.MemoryPath([shape] * 4, [BASES] * 4)
    for channel in path.channels:
        channel.enable()
        channel.blank_take()
    path.channels[2].pixel_reset_assert()
    assert path.channels[2].stopped
    beats = model.stream_beats(small_frame(shape), shape)
    for beat in beats:
        path.beat(1, beat.data, beat.sof, beat.last)
        assert path.beat(2, beat.data, beat.sof, beat.last) == []
    assert list(path.write_order) == [1, 1]
    path.write_response(model.RESPONSE_DECERR)
    assert path.channels[1].fault_memory
    path.channels[2].pixel_reset_release()
    assert path.channels[2].running
    path.core_reset()
    assert not path.channels[1].fault_memory
    assert path.channels[1].running
    assert not path.write_order
    assert all(path.beat(1, beat.data, beat.sof, beat.last) == [] for beat in beats)
    path.channels[1].blank_take()
    assert len(offer(path.channels[1], beats)) == 2


# Layers, regions and faults

def test_icon_lookup():
    store = [0] * model.ICON_WORDS
    assert model.icon_word_index(1, 5, 33) == 0x8B
    store[0x8B] = 0b10 << 2
    assert model.icon_index(store, 1, 33, 5) == 2
    assert model.icon_index(store, 1, 1, 5) == 0
    rows = [[(row + column) & 3 for column in range(64)] for row in range(64)]
    model.pack_icon(store, 0, rows)
    assert store[0] == int("e4" * 8, 16)
    assert model.icon_index(store, 0, 63, 62) == (63 + 62) & 3


def test_compose_and_region_signature():
    store = [0] * model.ICON_WORDS
    model.pack_icon(store, 0, [[1] * 64 for _ in range(64)])
    model.pack_icon(store, 1, [[2 if column == 0 else 0 for column in range(64)] for _ in range(64)])
    layers = [
        model.LayerConfig(enable=True, x=2, y=1, width=2, height=2, colours=(0, 0x3FF, 0, 0), alphas=(0, 255, 0, 0),
                          region_x=(1, 4), region_y=(1, 1)),
        model.LayerConfig(enable=True, x=3, y=0, width=1, height=3, colours=(0, 0, 0x3FF << 20, 0), alphas=(0, 0, 128, 0),
                          region_x=(0, 1), region_y=(0, 0)),
    ]
    background = [[0x3FF << 10] * 8 for _ in range(3)]
    picture, signatures = model.compose_frame(background, layers, store)
    assert picture[0][1] == 0x3FF << 10
    assert picture[1][2] == 0x3FF
    assert picture[1][3] == (515 << 20) | 507
    assert picture[0][3] == (515 << 20) | (507 << 10)
    expected = bytes.fromhex("000000c0" "ff030000" "000000c0" "000000c0")
    assert signatures[0] == zlib.crc32(expected)
    assert signatures[1] == zlib.crc32(bytes.fromhex("000000c0" * 2))
    assert model.region_signature(background, layers, store, 0) == signatures[0]


def test_shown_frame_faults():
    shape = model.FrameShape(1, 2)
    channel = running_channel(shape)
    memory = model.Memory()
    frame = small_frame(shape, 9)
    send_frame(channel, frame, memory)
    channel.blank_take()
    assert model.frame_tile_crcs(frame, shape) == [channel.crcs[0][0]]
    layers = [model.LayerConfig(region_check=True, region_x=(0, 1), region_y=(0, 0),
                                reference=zlib.crc32(bytes.fromhex("000000c0" * 2))), model.LayerConfig()]
    store = [0] * model.ICON_WORDS

    result = channel.read_frame(memory)
    check = model.check_shown_frame(result.lines, shape, channel.crcs[0], layers, store)
    assert (check.crc_mismatches, check.region_mismatches) == ([], [])
    assert check.picture[1][5] == frame[1][5] & model.COLOUR_MASK
    assert model.channel_faults(channel, [check]) == model.FaultFlags()

    memory.flip_bit(BASE + 16, 0)
    memory.flip_bit(BASE + 17, 0)
    result = channel.read_frame(memory)
    check = model.check_shown_frame(result.lines, shape, channel.crcs[0], layers, store)
    faults = model.channel_faults(channel, [check], underflows=1)
    assert faults == model.FaultFlags(crc=True, underflow=True, memory=True)


# Display lanes

def test_lane_line():
    timing = model.Timing(4, 1, 2, 1, 2, 1, 1, 1)
    picture = [[line * 16 + pixel for pixel in range(8)] for line in range(2)]
    line = model.lane_line(timing, 1, picture)
    assert [cycle.de for cycle in line] == [1, 1, 1, 1, 0, 0, 0, 0]
    assert [cycle.hs for cycle in line] == [0, 0, 0, 0, 0, 1, 1, 0]
    assert line[2].pixel == 20 | 21 << 30
    assert line[4].pixel == 0
    frame = list(model.lane_frame(timing, picture))
    assert len(frame) == 5
    assert [lines[0].vs for lines in frame] == [0, 0, 0, 1, 0]
    assert all(cycle.vs == 1 for cycle in frame[3])
    assert all(cycle.de == 0 and cycle.pixel == 0 for cycle in frame[2])
    assert all(cycle.de == 0 for lines in model.lane_frame(timing) for cycle in lines)


def test_lane_underflow_blanks_rest_of_frame():
    timing = model.Timing(4, 1, 2, 1, 2, 1, 1, 1)
    picture = [[1] * 8 for _ in range(2)]
    frame = list(model.lane_frame(timing, picture, underflow=(0, 2)))
    assert [cycle.de for cycle in frame[0][:4]] == [1, 1, 0, 0]
    assert all(cycle.de == 0 for cycle in frame[1])
    assert [cycle.hs for cycle in frame[1]] == [0, 0, 0, 0, 0, 1, 1, 0]


# Register ring

def test_ring_packet_encoding():
    packet = model.Packet(model.STATION_TOP, True, 0x01, 0x0F)
    assert model.encode_packet(packet) == bytes([0x08, 0x01, 0x0F, 0x00, 0x00, 0x00, 0x00])
    assert model.decode_packet(bytes([0x03, 0x22, 0x70, 0x08, 0x00, 0x00, 0x01])) == model.Packet(3, False, 0x22, 0x0870, 1)
    assert model.decode_packet(model.encode_packet(model.Packet(4, True, 0x0A, 0xDEADBEEF, 5))) == model.Packet(4, True, 0x0A, 0xDEADBEEF, 5)


def test_ring_drops_packet_without_first_byte():
    good = model.encode_packet(model.Packet(1, False, 0x20))
    symbols = [(byte, False) for byte in good[3:]]
    symbols += [(byte, index == 0) for index, byte in enumerate(good[:4])]
    symbols += [(byte, index == 0) for index, byte in enumerate(good)]
    assert model.ring_packets(symbols) == [model.Packet(1, False, 0x20)]


def test_register_reset_values():
    registers = model.RegisterModel()
    assert registers.read(0, 0x00) == 0x53434D50
    assert registers.read(0, 0x02) == 0x0F
    assert registers.read(0, 0x14 + 8 * 3) == 0x0870001E
    assert registers.shape(3) == model.FrameShape(30, 2160)
    timing = registers.timing(2)
    assert (timing.h_total, timing.v_total) == (2200, 2250)
    assert registers.layers(0)[1].width == 64
    assert registers.read(1, 0x12) == 0x00400040
    assert model.CHANNEL_REGISTERS[0x24].reset == 0x80000
    assert registers.read(4, 0x24) == 0x80000


def test_register_access_rules():
    registers = model.RegisterModel()
    taken, refused, unknown = model.STATUS_TAKEN, model.STATUS_REFUSED, model.STATUS_UNKNOWN
    assert registers.write(0, 0x10, 0x12345FFF) == taken
    assert registers.read(0, 0x10) == 0x12345000
    assert registers.write(0, 0x01, 0x1) == taken
    assert registers.read(0, 0x02) == 0x1E
    assert registers.write(0, 0x10, 0) == taken | refused
    assert registers.read(0, 0x10) == 0x12345000
    assert registers.write(1, 0x20, 64) == taken | refused
    assert registers.write(2, 0x20, 64) == taken
    assert registers.write(0, 0x00, 0) == taken
    assert registers.read(0, 0x00) == 0x53434D50
    assert registers.transfer(model.Packet(1, False, 0x0C)).status == taken | unknown
    assert registers.transfer(model.Packet(6, True, 0x01, 0)).status == 0

    for packet in model.icon_load_packets(0, [0x1122334455667788]):
        assert registers.transfer(packet).status in (taken, taken | refused)
    assert registers.icon_stores[0][0] == 0
    for packet in model.icon_load_packets(1, [0x1122334455667788, 0x99]):
        assert registers.transfer(packet).status == taken
    assert registers.icon_stores[1][:3] == [0x1122334455667788, 0x99, 0]
    assert registers.read(0, 0x04) == 0x102


def test_register_drain_keeps_config_closed():
    registers = model.RegisterModel(instant_drain=False)
    registers.write(0, 0x01, 0x4)
    registers.write(0, 0x01, 0x0)
    assert registers.read(3, 0x24) == 0
    assert registers.write(3, 0x00, 1) == model.STATUS_TAKEN | model.STATUS_REFUSED
    registers.set_stopped(2)
    assert registers.read(3, 0x24) == 1 << 19
    assert registers.write(3, 0x00, 1) == model.STATUS_TAKEN
    assert registers.layers(2)[0].enable


def test_ring_reset_clears_config_after_stop():
    registers = model.RegisterModel(instant_drain=False)
    registers.write(2, 0x20, 64)
    registers.write(0, 0x10 + 8, 0x5000)
    registers.write(0, 0x01, 0x2)
    registers.icon_stores[1][7] = 0x77
    registers.ring_reset()
    assert registers.read(0, 0x01) == 0
    assert (registers.read(2, 0x20), registers.read(0, 0x18)) == (64, 0x5000)
    registers.set_stopped(1)
    assert (registers.read(2, 0x20), registers.read(0, 0x18)) == (1920, 0)
    assert registers.icon_stores[1][7] == 0x77


def test_underflow_count_after_stop():
    registers = model.RegisterModel()
    registers.write(0, 0x01, 0x2)
    registers.underflow(1)
    registers.underflow(1)
    assert registers.read(2, 0x24) == 2
    registers.write(0, 0x01, 0x0)
    assert registers.allowed_values(2, 0x24) == {1 << 19 | 2, 1 << 19}
    registers.write(0, 0x01, 0x2)
    assert registers.allowed_values(2, 0x24) == {2, 0}
    registers.underflow(1)
    assert registers.allowed_values(2, 0x24) == {1}
    assert registers.read(2, 0x24) == 1


def test_region_signature_kept_by_ring_reset_and_cleared_by_stop():
    registers = model.RegisterModel(instant_drain=False)
    registers.write(0, 0x01, 0x1)
    assert registers.read(1, 0x0B) == 0
    registers.region_complete(0, 0, 0x1234ABCD)
    registers.region_complete(0, 1, 0x0BADF00D)
    registers.ring_reset()
    assert (registers.read(1, 0x0B), registers.read(1, 0x1B)) == (0x1234ABCD, 0x0BADF00D)
    registers.set_stopped(0)
    assert (registers.read(1, 0x0B), registers.read(1, 0x1B)) == (0, 0)
    assert registers.allowed_values(1, 0x0B) == {0}
    registers.write(0, 0x01, 0x1)
    registers.region_complete(0, 0, 0x55AA55AA)
    assert registers.read(1, 0x0B) == 0x55AA55AA


# Vectors

def test_vectors_are_current():
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for name, text in make_vectors.generate().items():
        assert (cases / name).read_text() == text, name
