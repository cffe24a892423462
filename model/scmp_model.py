"""Reference model of Saury-SCMP at its ports and registers."""

import zlib
from collections import deque
from dataclasses import dataclass

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
COLOUR_MASK = 0x3FFFFFFF
REGION_OUTSIDE = 0xC0000000

TILE_WIDTH = 128
TILE_HEIGHT = 64
TILE_BYTES = 36864
CHECK_OFFSET = 32768
LINE_BYTES = 512
CHECK_LINE_BYTES = 64
BEAT_BYTES = 32
PIXELS_PER_BEAT = 8
BEATS_PER_LINE = 16
CHECK_BEATS_PER_LINE = 2
CHANNELS = 4

RESPONSE_OKAY = 0
RESPONSE_EXOKAY = 1
RESPONSE_SLVERR = 2
RESPONSE_DECERR = 3


# CRC-32

CRC_POLYNOMIAL = 0xEDB88320


def crc32_step_byte(state, byte):
    state ^= byte & 0xFF
    for _ in range(8):
        state = (state >> 1) ^ (CRC_POLYNOMIAL if state & 1 else 0)
    return state


def crc32_step64(state, data):
    """Absorb the 8 bytes of data, byte 0 first, into the reflected state."""
    for index in range(8):
        state = crc32_step_byte(state, data >> (8 * index))
    return state


def crc32_bytes(data, crc=0):
    state = crc ^ MASK32
    for byte in data:
        state = crc32_step_byte(state, byte)
    return state ^ MASK32


def pixels_to_bytes(pixels):
    return b"".join((pixel & MASK32).to_bytes(4, "little") for pixel in pixels)


def crc32_pixels(pixels, crc=0):
    return zlib.crc32(pixels_to_bytes(pixels), crc)


def tile_crc(pixels):
    return crc32_pixels(pixels)


def seeded_tile_pixels(seed, count):
    return [(seed * 0x9E3779B1 + index * 0x85EBCA77) & MASK32 for index in range(count)]


# Hsiao (72,64)

def _weight(value):
    return bin(value).count("1")


HSIAO_COLUMNS = tuple(
    [value for value in range(256) if _weight(value) == 3]
    + [value for value in range(256) if _weight(value) == 5][:8]
)

SYNDROME_BIT = {column: bit for bit, column in enumerate(HSIAO_COLUMNS)}

ECC_CLEAN = 0
ECC_CORRECTED = 1
ECC_UNCORRECTABLE = 2


def _check_tables():
    tables = []
    for lane in range(8):
        table = []
        for byte in range(256):
            check = 0
            for bit in range(8):
                if byte >> bit & 1:
                    check ^= HSIAO_COLUMNS[8 * lane + bit]
            table.append(check)
        tables.append(table)
    return tables


CHECK_TABLES = _check_tables()


def hsiao_check_bitwise(data):
    check = 0
    for bit in range(64):
        if data >> bit & 1:
            check ^= HSIAO_COLUMNS[bit]
    return check


def hsiao_check(data):
    check = 0
    for lane in range(8):
        check ^= CHECK_TABLES[lane][(data >> (8 * lane)) & 0xFF]
    return check


def hsiao_decode(data, check):
    """Return (status, data after correction, syndrome)."""
    syndrome = hsiao_check(data) ^ check
    if syndrome == 0:
        return ECC_CLEAN, data, syndrome
    if syndrome in SYNDROME_BIT:
        return ECC_CORRECTED, data ^ (1 << SYNDROME_BIT[syndrome]), syndrome
    if _weight(syndrome) == 1:
        return ECC_CORRECTED, data, syndrome
    return ECC_UNCORRECTABLE, data, syndrome


# Blend

def blend_component(colour, below, alpha):
    weight = alpha + (alpha >> 7)
    return (colour * weight + below * (256 - weight)) >> 8


def blend_pixel(colour, below, alpha):
    result = 0
    for shift in (0, 10, 20):
        component = blend_component((colour >> shift) & 0x3FF, (below >> shift) & 0x3FF, alpha)
        result |= component << shift
    return result


# Frame geometry

@dataclass(frozen=True)
class FrameShape:
    tiles_per_row: int = 30
    lines: int = 2160

    @property
    def width(self):
        return self.tiles_per_row * TILE_WIDTH

    @property
    def tile_rows(self):
        return (self.lines + TILE_HEIGHT - 1) // TILE_HEIGHT

    @property
    def tile_count(self):
        return self.tile_rows * self.tiles_per_row

    def tile_height(self, tile_row):
        if tile_row == self.tile_rows - 1 and self.lines % TILE_HEIGHT:
            return self.lines % TILE_HEIGHT
        return TILE_HEIGHT

    def tile_position(self, tile):
        return divmod(tile, self.tiles_per_row)

    def tile_beats(self, tile):
        return self.tile_height(tile // self.tiles_per_row) * BEATS_PER_LINE


def tile_pixels(frame, shape, tile):
    tile_row, tile_column = shape.tile_position(tile)
    first_line = tile_row * TILE_HEIGHT
    first_pixel = tile_column * TILE_WIDTH
    pixels = []
    for line in range(first_line, first_line + shape.tile_height(tile_row)):
        pixels.extend(frame[line][first_pixel:first_pixel + TILE_WIDTH])
    return pixels


def frame_tile_crcs(frame, shape):
    return [tile_crc(tile_pixels(frame, shape, tile)) for tile in range(shape.tile_count)]


def pack_beat(pixels):
    value = 0
    for index, pixel in enumerate(pixels):
        value |= (pixel & MASK32) << (32 * index)
    return value


def unpack_beat(value):
    return [(value >> (32 * index)) & MASK32 for index in range(PIXELS_PER_BEAT)]


@dataclass(frozen=True)
class StreamBeat:
    data: int
    sof: bool
    last: bool


def stream_beats(frame, shape):
    beats = []
    for tile in range(shape.tile_count):
        pixels = tile_pixels(frame, shape, tile)
        count = len(pixels) // PIXELS_PER_BEAT
        for index in range(count):
            data = pack_beat(pixels[PIXELS_PER_BEAT * index:PIXELS_PER_BEAT * (index + 1)])
            beats.append(StreamBeat(data, tile == 0 and index == 0, index == count - 1))
    return beats


# Memory layout

def tile_address(base, tile):
    return base + tile * TILE_BYTES


def line_address(base, tile, tile_line):
    return tile_address(base, tile) + tile_line * LINE_BYTES


def check_address(base, tile, tile_line):
    return tile_address(base, tile) + CHECK_OFFSET + tile_line * CHECK_LINE_BYTES


def line_words(line_pixels):
    return [(line_pixels[2 * k] & MASK32) | (line_pixels[2 * k + 1] & MASK32) << 32 for k in range(64)]


def line_check_bytes(line_pixels):
    return [hsiao_check(word) for word in line_words(line_pixels)]


def check_beats(check_bytes):
    return [int.from_bytes(bytes(check_bytes[32 * index:32 * (index + 1)]), "little") for index in range(2)]


@dataclass(frozen=True)
class Burst:
    address: int
    beats: tuple
    kind: str

    @property
    def length(self):
        return len(self.beats) - 1


def line_bursts(line_pixels, base, tile, tile_line):
    data = tuple(pack_beat(line_pixels[8 * index:8 * (index + 1)]) for index in range(BEATS_PER_LINE))
    check = tuple(check_beats(line_check_bytes(line_pixels)))
    return [
        Burst(line_address(base, tile, tile_line), data, "data"),
        Burst(check_address(base, tile, tile_line), check, "check"),
    ]


def write_bursts(frame, shape, base):
    """AXI writes of one frame in issue order: per tile and line, data then check."""
    bursts = []
    for tile in range(shape.tile_count):
        pixels = tile_pixels(frame, shape, tile)
        for tile_line in range(len(pixels) // TILE_WIDTH):
            line = pixels[TILE_WIDTH * tile_line:TILE_WIDTH * (tile_line + 1)]
            bursts.extend(line_bursts(line, base, tile, tile_line))
    return bursts


@dataclass(frozen=True)
class ReadRequest:
    address: int
    beats: int
    kind: str
    line: int
    segment: int

    @property
    def length(self):
        return self.beats - 1


def refetch_requests(shape, base):
    """AXI reads of one frame in issue order: per line and segment, check then data."""
    requests = []
    for line in range(shape.lines):
        tile_row, tile_line = divmod(line, TILE_HEIGHT)
        for segment in range(shape.tiles_per_row):
            tile = tile_row * shape.tiles_per_row + segment
            requests.append(ReadRequest(check_address(base, tile, tile_line), CHECK_BEATS_PER_LINE, "check", line, segment))
            requests.append(ReadRequest(line_address(base, tile, tile_line), BEATS_PER_LINE, "data", line, segment))
    return requests


class Memory:
    """Beat-addressed memory behind the NoC, with injected errors."""

    def __init__(self):
        self.beats = {}
        self.write_errors = {}
        self.read_errors = {}

    def write(self, burst):
        for index, value in enumerate(burst.beats):
            self.beats[burst.address + BEAT_BYTES * index] = value
        return self.write_errors.get(burst.address, RESPONSE_OKAY)

    def read(self, address, beats):
        values = [self.beats.get(address + BEAT_BYTES * index, 0) for index in range(beats)]
        return values, self.read_errors.get(address, RESPONSE_OKAY)

    def flip_bit(self, address, bit):
        beat = address - address % BEAT_BYTES
        self.beats[beat] = self.beats.get(beat, 0) ^ (1 << (8 * (address % BEAT_BYTES) + bit))


@dataclass
class RefetchResult:
    lines: list
    corrected: int = 0
    uncorrectable: int = 0
    read_errors: int = 0


def refetch_frame(memory, shape, base):
    """Read a frame back in scheduler order and correct it, as the prefetch buffer receives it."""
    result = RefetchResult(lines=[[] for _ in range(shape.lines)])
    requests = refetch_requests(shape, base)
    for check_request, data_request in zip(requests[0::2], requests[1::2]):
        check_values, check_response = memory.read(check_request.address, check_request.beats)
        data_values, data_response = memory.read(data_request.address, data_request.beats)
        result.read_errors += (check_response >= RESPONSE_SLVERR) + (data_response >= RESPONSE_SLVERR)
        check_bytes = b"".join(value.to_bytes(32, "little") for value in check_values)
        segment = []
        for k in range(64):
            word = (data_values[k // 4] >> (64 * (k % 4))) & MASK64
            status, word, _ = hsiao_decode(word, check_bytes[k])
            result.corrected += status == ECC_CORRECTED
            result.uncorrectable += status == ECC_UNCORRECTABLE
            segment.extend([word & MASK32, word >> 32])
        result.lines[data_request.line].extend(segment)
    return result


# Buffer handover and write-back of one channel

BUFFER_FREE = 0
BUFFER_WRITING = 1
BUFFER_COMPLETE = 2
BUFFER_READY = 3
BUFFER_SHOWN = 4


class ChannelWriteBack:
    """Write-back, framing check and buffer manager of one channel, driven by events.

    A beat is offered with beat(). The bursts it completes are returned and their write
    responses must be given back in issue order with write_response(). With
    instant_stores a tile's CRC store completes at the tile's last beat, otherwise it
    waits until store_done() is called. A tile whose first beat comes while the channel
    drains is dropped, or written whole with drain_takes_tile; the specification allows
    both. Re-fetch reads are counted with read_issue() and
    read_return(), and blank_take() is the display's start of vertical blanking.
    """

    def __init__(self, shape=FrameShape(), bases=(0, 0), instant_stores=True, drain_takes_tile=False):
        self.shape = shape
        self.bases = list(bases)
        self.instant_stores = instant_stores
        self.drain_takes_tile = drain_takes_tile
        self.enabled = False
        self.pixel_reset = False
        self.draining = False
        self.stopped = True
        self._clear()

    # Channel control

    def _clear(self):
        self.states = [BUFFER_FREE, BUFFER_FREE]
        self.bad = [False, False]
        self.last_crc = False
        self.frames_dropped = 0
        self.fault_memory = False
        self.fault_stream = False
        self.ecc_count = 0
        self.outstanding = deque()
        self.stores = deque()
        self.reads = 0
        self.take_pending = False
        self.waiting_for_blank = True
        self.crcs = [{}, {}]
        self.target = None
        self.in_frame = False
        self.dropping = False
        self.tile = 0
        self.beat_index = 0
        self.line_pixels = []
        self.tile_pixels = []

    @property
    def running(self):
        return not self.stopped and not self.draining

    def _start_if_allowed(self):
        if self.stopped and self.enabled and not self.pixel_reset:
            self.stopped = False
            self.waiting_for_blank = True

    def _begin_drain(self):
        if not self.stopped:
            self.draining = True
            self._check_drained()

    def _check_drained(self):
        if not self.draining:
            return
        if self.beat_index or self.outstanding or self.stores or self.reads:
            return
        self.draining = False
        self.stopped = True
        self._clear()
        self._start_if_allowed()

    def enable(self):
        self.enabled = True
        self._start_if_allowed()

    def disable(self):
        self.enabled = False
        self._begin_drain()

    def pixel_reset_assert(self):
        self.pixel_reset = True
        self._begin_drain()

    def pixel_reset_release(self):
        self.pixel_reset = False
        self._start_if_allowed()

    def core_reset(self):
        self.draining = False
        self.stopped = True
        self._clear()
        self._start_if_allowed()

    # Handover

    def _free(self, buffer):
        self.states[buffer] = BUFFER_FREE
        self.bad[buffer] = False

    def _start_frame(self):
        shown = self.shown_buffer
        target = 0 if shown is None else 1 - shown
        if self.states[target] in (BUFFER_FREE, BUFFER_WRITING):
            self.target = target
            self.states[target] = BUFFER_WRITING
            self.last_crc = False
            self.crcs[target] = {}
        else:
            # A dropped start keeps the last-CRC flag, so a complete target can still settle.
            self.target = None
            self.frames_dropped = (self.frames_dropped + 1) & 0xFF
        self.in_frame = True
        self.dropping = False
        self.tile = 0
        self.beat_index = 0
        self.line_pixels = []
        self.tile_pixels = []

    def _settle(self, buffer):
        if self.states[buffer] != BUFFER_COMPLETE or not self.last_crc:
            return
        if any(entry == buffer for entry in self.outstanding):
            return
        if self.bad[buffer]:
            self._free(buffer)
        else:
            self.states[buffer] = BUFFER_READY

    def _framing_error(self):
        # The target stays writing, so the next frame start writes it again.
        self.fault_stream = True
        self.target = None
        self.in_frame = False
        self.dropping = True
        self.beat_index = 0
        self.line_pixels = []
        self.tile_pixels = []
        self._check_drained()

    def blank_take(self):
        """Start of vertical blanking: take the ready buffer or keep the shown one."""
        if self.stopped:
            return None
        self.take_pending = True
        self._take_if_allowed()
        return self.shown_buffer

    def _take_if_allowed(self):
        if not self.take_pending or self.reads:
            return
        self.take_pending = False
        self.waiting_for_blank = False
        ready = [buffer for buffer in (0, 1) if self.states[buffer] == BUFFER_READY]
        if ready:
            shown = self.shown_buffer
            if shown is not None:
                self._free(shown)
            self.states[ready[0]] = BUFFER_SHOWN

    @property
    def shown_buffer(self):
        for buffer in (0, 1):
            if self.states[buffer] == BUFFER_SHOWN:
                return buffer
        return None

    # Stream, stores and responses

    def beat(self, data, sof, last):
        """Offer one stream beat of this channel and return the bursts it completes."""
        if self.stopped or self.waiting_for_blank:
            return []
        # A tile that starts after the disable is written whole or dropped whole; which is free.
        if self.draining and self.beat_index == 0 and not (self.drain_takes_tile and self.in_frame):
            return []
        if sof:
            if self.beat_index != 0:
                self._framing_error()
                return []
            self._start_frame()
        elif self.dropping or not self.in_frame:
            return []

        self.beat_index += 1
        final = self.beat_index == self.shape.tile_beats(self.tile)
        if last != final:
            self._framing_error()
            return []

        pixels = unpack_beat(data)
        self.line_pixels.extend(pixels)
        self.tile_pixels.extend(pixels)
        bursts = []
        if len(self.line_pixels) == TILE_WIDTH:
            if self.target is not None:
                tile_line = (self.beat_index - 1) // BEATS_PER_LINE
                bursts = line_bursts(self.line_pixels, self.bases[self.target], self.tile, tile_line)
                self.outstanding.extend([self.target] * len(bursts))
            self.line_pixels = []

        if final:
            self._close_tile()
        return bursts

    def _close_tile(self):
        last_tile = self.tile == self.shape.tile_count - 1
        target = self.target
        if target is not None:
            if last_tile:
                self.states[target] = BUFFER_COMPLETE
            self.stores.append((target, self.tile, tile_crc(self.tile_pixels), last_tile))
        self.tile_pixels = []
        self.beat_index = 0
        self.tile += 1
        if last_tile:
            self.in_frame = False
            self.target = None
        if self.draining:
            self.in_frame = False
        if self.instant_stores and self.stores:
            self.store_done()
        self._check_drained()

    def store_done(self):
        """The oldest CRC store of the channel has been written into its table."""
        buffer, tile, crc, last = self.stores.popleft()
        self.crcs[buffer][tile] = crc
        if last:
            self.last_crc = True
            self._settle(buffer)
        self._check_drained()

    def write_response(self, response):
        buffer = self.outstanding.popleft()
        if response >= RESPONSE_SLVERR:
            self.fault_memory = True
            self.bad[buffer] = True
        self._settle(buffer)
        self._check_drained()

    def read_issue(self):
        """Issue one re-fetch read of the shown buffer and return the buffer, or None."""
        if not self.running or self.take_pending or self.shown_buffer is None:
            return None
        self.reads += 1
        return self.shown_buffer

    def read_return(self, response=RESPONSE_OKAY):
        """The last beat of the oldest outstanding re-fetch read has been taken."""
        if not self.reads:
            raise ValueError("no re-fetch read is outstanding")
        self.reads -= 1
        if response >= RESPONSE_SLVERR:
            self.fault_memory = True
        self._take_if_allowed()
        self._check_drained()

    def read_frame(self, memory):
        """Re-fetch the shown buffer, count corrections and raise the memory fault."""
        buffer = self.shown_buffer
        if buffer is None:
            return None
        result = refetch_frame(memory, self.shape, self.bases[buffer])
        self.ecc_count = min(0xFFFF, self.ecc_count + result.corrected)
        if result.uncorrectable or result.read_errors:
            self.fault_memory = True
        return result

    @property
    def buffers_register(self):
        return self.states[0] | self.states[1] << 4 | self.frames_dropped << 8


class MemoryPath:
    """The shared intake and AXI write port of the four channels."""

    def __init__(self, shapes=None, bases=None):
        shapes = shapes or [FrameShape()] * CHANNELS
        bases = bases or [(0, 0)] * CHANNELS
        self.channels = [ChannelWriteBack(shapes[index], bases[index]) for index in range(CHANNELS)]
        self.write_order = deque()

    def beat(self, channel, data, sof, last):
        bursts = self.channels[channel].beat(data, sof, last)
        self.write_order.extend([channel] * len(bursts))
        return bursts

    def write_response(self, response):
        self.channels[self.write_order.popleft()].write_response(response)

    def core_reset(self):
        self.write_order.clear()
        for channel in self.channels:
            channel.core_reset()


# Layers, blend and region signatures

ICON_WORDS = 256


def icon_word_index(layer, row, column):
    return layer << 7 | row << 1 | column >> 5


def icon_index(icon_store, layer, column, row):
    word = icon_store[icon_word_index(layer, row, column)]
    return (word >> (2 * (column & 31))) & 3


def pack_icon(icon_store, layer, rows):
    """Store a 64 x 64 matrix of palette indices (rows of columns) into an icon store."""
    for row, columns in enumerate(rows):
        for half in (0, 1):
            word = 0
            for k in range(32):
                word |= (columns[32 * half + k] & 3) << (2 * k)
            icon_store[icon_word_index(layer, row, 32 * half)] = word


@dataclass
class LayerConfig:
    enable: bool = False
    region_check: bool = False
    x: int = 0
    y: int = 0
    width: int = 64
    height: int = 64
    colours: tuple = (0, 0, 0, 0)
    alphas: tuple = (0, 0, 0, 0)
    region_x: tuple = (0, 0)
    region_y: tuple = (0, 0)
    reference: int = 0


@dataclass
class Timing:
    h_active: int = 1920
    h_front: int = 88
    h_sync: int = 44
    h_back: int = 148
    v_active: int = 2160
    v_front: int = 8
    v_sync: int = 10
    v_back: int = 72

    @property
    def h_total(self):
        return self.h_active + self.h_front + self.h_sync + self.h_back

    @property
    def v_total(self):
        return self.v_active + self.v_front + self.v_sync + self.v_back


def layer_sample(layer_config, icon_store, layer, x, y):
    """Return (colour, alpha) of a present layer at (x, y), or None."""
    if not layer_config.enable:
        return None
    column = x - layer_config.x
    row = y - layer_config.y
    if not (0 <= column < layer_config.width and 0 <= row < layer_config.height):
        return None
    index = icon_index(icon_store, layer, column, row)
    return layer_config.colours[index] & COLOUR_MASK, layer_config.alphas[index] & 0xFF


def compose_pixel(background, layers, icon_store, x, y):
    """Return the blended colour and the two layers' samples at (x, y)."""
    colour = background & COLOUR_MASK
    samples = []
    for layer in (0, 1):
        sample = layer_sample(layers[layer], icon_store, layer, x, y)
        if sample is not None:
            colour = blend_pixel(sample[0], colour, sample[1])
        samples.append(sample)
    return colour, samples


def signed_value(colour, samples, layer):
    sample = samples[layer]
    if sample is None or sample[1] != 255:
        return REGION_OUTSIDE
    if layer == 0 and samples[1] is not None and samples[1][1] != 0:
        return REGION_OUTSIDE
    return colour


def compose_frame(background_lines, layers, icon_store):
    """Blend a frame and sign both regions. Returns (picture, signatures)."""
    picture = []
    signed = ([], [])
    for y, line in enumerate(background_lines):
        output = []
        for x, background in enumerate(line):
            colour, samples = compose_pixel(background, layers, icon_store, x, y)
            output.append(colour)
            for layer in (0, 1):
                config = layers[layer]
                if config.region_y[0] <= y <= config.region_y[1] and config.region_x[0] <= x <= config.region_x[1]:
                    signed[layer].append(signed_value(colour, samples, layer))
        picture.append(output)
    return picture, [crc32_pixels(values) for values in signed]


def region_signature(background_lines, layers, icon_store, layer):
    config = layers[layer]
    values = []
    for y in range(config.region_y[0], config.region_y[1] + 1):
        for x in range(config.region_x[0], config.region_x[1] + 1):
            colour, samples = compose_pixel(background_lines[y][x], layers, icon_store, x, y)
            values.append(signed_value(colour, samples, layer))
    return crc32_pixels(values)


@dataclass
class FaultFlags:
    crc: bool = False
    region: bool = False
    underflow: bool = False
    memory: bool = False
    stream: bool = False


@dataclass
class DisplayCheck:
    picture: list
    signatures: list
    crc_mismatches: list
    region_mismatches: list


def check_shown_frame(background_lines, shape, stored_crcs, layers, icon_store):
    """Partition checks of one shown frame: tile CRCs against the stored ones and region signatures."""
    mismatches = [tile for tile in range(shape.tile_count)
                  if tile_crc(tile_pixels(background_lines, shape, tile)) != stored_crcs.get(tile)]
    picture, signatures = compose_frame(background_lines, layers, icon_store)
    regions = [layer for layer in (0, 1) if layers[layer].region_check and signatures[layer] != layers[layer].reference]
    return DisplayCheck(picture, signatures, mismatches, regions)


def channel_faults(write_back, checks=(), underflows=0):
    return FaultFlags(
        crc=any(check.crc_mismatches for check in checks),
        region=any(check.region_mismatches for check in checks),
        underflow=underflows > 0,
        memory=write_back.fault_memory,
        stream=write_back.fault_stream,
    )


# Display lanes

@dataclass(frozen=True)
class LaneCycle:
    pixel: int
    de: int
    hs: int
    vs: int


def lane_line(timing, line, picture=None, underflow=None):
    """Lane values of every cycle of one line of a frame.

    picture is the blended frame (None for a frame that is not shown). underflow is the
    (line, cycle) of the first empty FIFO read, after which the frame stays blank.
    """
    vertical_sync = timing.v_active + timing.v_front <= line < timing.v_active + timing.v_front + timing.v_sync
    sync_start = timing.h_active + timing.h_front
    cycles = []
    for cycle in range(timing.h_total):
        hs = int(sync_start <= cycle < sync_start + timing.h_sync)
        active = picture is not None and line < timing.v_active and cycle < timing.h_active
        if active and underflow is not None and (line, cycle) >= tuple(underflow):
            active = False
        pixel = 0
        if active:
            row = picture[line]
            pixel = (row[2 * cycle] & COLOUR_MASK) | (row[2 * cycle + 1] & COLOUR_MASK) << 30
        cycles.append(LaneCycle(pixel, int(active), hs, int(vertical_sync)))
    return cycles


def lane_frame(timing, picture=None, underflow=None):
    for line in range(timing.v_total):
        yield lane_line(timing, line, picture, underflow)


# Register ring

STATION_TOP = 0
STATUS_TAKEN = 1
STATUS_REFUSED = 2
STATUS_UNKNOWN = 4


@dataclass(frozen=True)
class Packet:
    station: int
    write: bool
    address: int
    data: int = 0
    status: int = 0


def encode_packet(packet):
    header = (packet.station & 7) | (int(packet.write) << 3)
    return bytes([header, packet.address & 0xFF]) + (packet.data & MASK32).to_bytes(4, "little") + bytes([packet.status & 0xFF])


def decode_packet(data):
    if len(data) != 7:
        raise ValueError("a ring packet is 7 bytes")
    header = data[0]
    if header & 0xF0:
        raise ValueError("header bits 7:4 must be 0")
    return Packet(header & 7, bool(header >> 3 & 1), data[1], int.from_bytes(data[2:6], "little"), data[6])


@dataclass(frozen=True)
class RegisterSpec:
    name: str
    address: int
    access: str
    reset: int
    mask: int
    config: bool
    channel: int = None


def _top_registers():
    table = [
        RegisterSpec("ID", 0x00, "ro", 0x53434D50, MASK32, False),
        RegisterSpec("ENABLE", 0x01, "rw", 0, 0xF, False),
        RegisterSpec("STATUS", 0x02, "ro", 0x0F, 0x1FF, False),
        RegisterSpec("FAULT", 0x03, "ro", 0, 0xFF, False),
        RegisterSpec("ICON_ADDR", 0x04, "rw", 0, 0x3FF, False),
        RegisterSpec("ICON_DATA_LO", 0x05, "rw", 0, MASK32, False),
        RegisterSpec("ICON_DATA_HI", 0x06, "wo", 0, MASK32, False),
    ]
    for channel in range(CHANNELS):
        offset = 0x10 + 8 * channel
        table += [
            RegisterSpec(f"BASE0_LO{channel}", offset + 0, "rw", 0, 0xFFFFF000, True, channel),
            RegisterSpec(f"BASE0_HI{channel}", offset + 1, "rw", 0, 0xFF, True, channel),
            RegisterSpec(f"BASE1_LO{channel}", offset + 2, "rw", 0, 0xFFFFF000, True, channel),
            RegisterSpec(f"BASE1_HI{channel}", offset + 3, "rw", 0, 0xFF, True, channel),
            RegisterSpec(f"FRAME{channel}", offset + 4, "rw", 0x0870001E, 0x0FFF001F, True, channel),
            RegisterSpec(f"ECC_COUNT{channel}", offset + 5, "ro", 0, 0xFFFF, False, channel),
            RegisterSpec(f"BUFFERS{channel}", offset + 6, "ro", 0, 0xFF77, False, channel),
        ]
    return {spec.address: spec for spec in table}


def _channel_registers():
    table = []
    for layer in (0, 1):
        offset = 0x10 * layer
        table += [
            RegisterSpec(f"LAYER_CTRL{layer}", offset + 0x0, "rw", 0, 0x3, True),
            RegisterSpec(f"LAYER_POS{layer}", offset + 0x1, "rw", 0, 0x0FFF0FFF, True),
            RegisterSpec(f"LAYER_SIZE{layer}", offset + 0x2, "rw", 0x00400040, 0x007F007F, True),
            RegisterSpec(f"LAYER_COLOUR0_{layer}", offset + 0x3, "rw", 0, COLOUR_MASK, True),
            RegisterSpec(f"LAYER_COLOUR1_{layer}", offset + 0x4, "rw", 0, COLOUR_MASK, True),
            RegisterSpec(f"LAYER_COLOUR2_{layer}", offset + 0x5, "rw", 0, COLOUR_MASK, True),
            RegisterSpec(f"LAYER_COLOUR3_{layer}", offset + 0x6, "rw", 0, COLOUR_MASK, True),
            RegisterSpec(f"LAYER_ALPHA{layer}", offset + 0x7, "rw", 0, MASK32, True),
            RegisterSpec(f"REGION_X{layer}", offset + 0x8, "rw", 0, 0x0FFF0FFF, True),
            RegisterSpec(f"REGION_Y{layer}", offset + 0x9, "rw", 0, 0x0FFF0FFF, True),
            RegisterSpec(f"REGION_REFERENCE{layer}", offset + 0xA, "rw", 0, MASK32, True),
            RegisterSpec(f"REGION_SIGNATURE{layer}", offset + 0xB, "ro", 0, MASK32, False),
        ]
    table += [
        RegisterSpec("H_ACTIVE", 0x20, "rw", 1920, 0x7FF, True),
        RegisterSpec("H_BLANK", 0x21, "rw", 0x942C58, 0xFFFFFF, True),
        RegisterSpec("V_ACTIVE", 0x22, "rw", 2160, 0xFFF, True),
        RegisterSpec("V_BLANK", 0x23, "rw", 0x480A08, 0xFFFFFF, True),
        RegisterSpec("STATUS", 0x24, "ro", 0x80000, 0xFFFFF, False),
    ]
    return {spec.address: spec for spec in table}


TOP_REGISTERS = _top_registers()
CHANNEL_REGISTERS = _channel_registers()


class RegisterModel:
    """The five ring stations as software sees them.

    A channel is stopped at once when its enable is cleared unless instant_drain is False,
    in which case the test calls set_stopped() when the drain has finished. Read-only values
    come from read_only_values[(station, address)] when the test sets them.
    """

    def __init__(self, instant_drain=True):
        self.instant_drain = instant_drain
        self.read_only_values = {}
        self.icon_stores = [[0] * ICON_WORDS for _ in range(CHANNELS)]
        self.underflows = [0] * CHANNELS
        self.underflows_shown = [0] * CHANNELS
        self.underflows_stale = [False] * CHANNELS
        self.signatures = [[0, 0] for _ in range(CHANNELS)]
        self.ring_reset()

    def ring_reset(self):
        """Clear the enables at once and each channel's configuration once it has stopped."""
        if not hasattr(self, "values"):
            self.values = {0: {address: spec.reset for address, spec in TOP_REGISTERS.items()}}
            for station in range(1, CHANNELS + 1):
                self.values[station] = {address: spec.reset for address, spec in CHANNEL_REGISTERS.items()}
            self.stopped = [True] * CHANNELS
            self.pending_clear = set()
            return
        for address, spec in TOP_REGISTERS.items():
            if spec.channel is None:
                self.values[0][address] = spec.reset
        self.pending_clear = set(range(CHANNELS))
        for channel in range(CHANNELS):
            if self.instant_drain:
                self._stop(channel)
            if self.stopped[channel]:
                self._clear_channel(channel)

    def _clear_channel(self, channel):
        for address, spec in TOP_REGISTERS.items():
            if spec.channel == channel:
                self.values[0][address] = spec.reset
        for address, spec in CHANNEL_REGISTERS.items():
            self.values[channel + 1][address] = spec.reset
        self.pending_clear.discard(channel)

    def table(self, station):
        return TOP_REGISTERS if station == STATION_TOP else CHANNEL_REGISTERS

    def set_stopped(self, channel, stopped=True):
        if stopped:
            self._stop(channel)
        else:
            self.stopped[channel] = False
        if stopped and channel in self.pending_clear:
            self._clear_channel(channel)

    def _stop(self, channel):
        # The stop's channel reset clears the underflow count at its source, and STATUS keeps the
        # old count or reads 0 until the next underflow. It clears REGION_SIGNATURE, which a ring
        # reset alone leaves as it was.
        if not self.stopped[channel]:
            self.underflows_shown[channel] = self.underflows[channel]
            self.underflows[channel] = 0
            self.underflows_stale[channel] = True
            self.signatures[channel] = [0, 0]
        self.stopped[channel] = True

    def underflow(self, channel):
        """An underflow of a running channel's lane."""
        self.underflows[channel] = min(self.underflows[channel] + 1, 0xFFFF)
        self.underflows_stale[channel] = False

    def region_complete(self, channel, layer, signature):
        """The last pixel of a layer's region has passed in a running channel."""
        self.signatures[channel][layer] = signature & MASK32

    def allowed_values(self, station, address):
        """Every value that a read may return where the specification allows more than one."""
        if station != STATION_TOP and address == 0x24:
            channel = station - 1
            fixed = self._live_value(station, address) & ~0xFFFF
            if self.underflows_stale[channel]:
                return {fixed | self.underflows_shown[channel], fixed}
            return {fixed | self.underflows[channel]}
        return {self._live_value(station, address)}

    def _live_value(self, station, address):
        if (station, address) in self.read_only_values:
            return self.read_only_values[(station, address)]
        if station == STATION_TOP and address == 0x02:
            enables = self.values[0][0x01]
            running = sum(1 << channel for channel in range(CHANNELS) if enables >> channel & 1 and not self.stopped[channel])
            stopped = sum(1 << channel for channel in range(CHANNELS) if self.stopped[channel])
            return stopped | running << 4
        if station != STATION_TOP and address == 0x24:
            channel = station - 1
            count = self.underflows_shown[channel] if self.underflows_stale[channel] else self.underflows[channel]
            return int(self.stopped[channel]) << 19 | count
        if station != STATION_TOP and address in (0x0B, 0x1B):
            return self.signatures[station - 1][address >> 4]
        return self.values[station][address]

    def _config_open(self, channel):
        return self.stopped[channel] and not self.values[0][0x01] >> channel & 1

    def _write(self, station, spec, data):
        if spec.access == "ro":
            return STATUS_TAKEN
        channel = spec.channel if station == STATION_TOP else station - 1
        if spec.config and not self._config_open(channel):
            return STATUS_TAKEN | STATUS_REFUSED
        if station == STATION_TOP and spec.name == "ICON_DATA_HI":
            target = self.values[0][0x04]
            load_channel = target >> 8 & 3
            if not self._config_open(load_channel):
                return STATUS_TAKEN | STATUS_REFUSED
            word = self.values[0][0x05] | (data & MASK32) << 32
            self.icon_stores[load_channel][target & 0xFF] = word
            self.values[0][0x04] = (target & 0x300) | ((target + 1) & 0xFF)
            return STATUS_TAKEN
        self.values[station][spec.address] = data & spec.mask
        if station == STATION_TOP and spec.name == "ENABLE":
            for channel in range(CHANNELS):
                if data >> channel & 1:
                    self.stopped[channel] = False
                elif self.instant_drain:
                    self._stop(channel)
        return STATUS_TAKEN

    def transfer(self, packet):
        """Send one packet round the ring and return it as it leaves the last station."""
        if packet.station > CHANNELS:
            return packet
        spec = self.table(packet.station).get(packet.address)
        if spec is None:
            return Packet(packet.station, packet.write, packet.address, packet.data, packet.status | STATUS_TAKEN | STATUS_UNKNOWN)
        if packet.write:
            status = self._write(packet.station, spec, packet.data)
            return Packet(packet.station, True, packet.address, packet.data, packet.status | status)
        data = 0 if spec.access == "wo" else self._live_value(packet.station, packet.address)
        return Packet(packet.station, False, packet.address, data, packet.status | STATUS_TAKEN)

    def transfer_bytes(self, data):
        return encode_packet(self.transfer(decode_packet(data)))

    def write(self, station, address, data):
        return self.transfer(Packet(station, True, address, data)).status

    def read(self, station, address):
        return self.transfer(Packet(station, False, address)).data

    def shape(self, channel):
        frame = self.values[0][0x14 + 8 * channel]
        return FrameShape(frame & 0x1F, frame >> 16 & 0xFFF)

    def bases(self, channel):
        offset = 0x10 + 8 * channel
        registers = self.values[0]
        return (registers[offset] | registers[offset + 1] << 32, registers[offset + 2] | registers[offset + 3] << 32)

    def layers(self, channel):
        registers = self.values[channel + 1]
        layers = []
        for layer in (0, 1):
            offset = 0x10 * layer
            control = registers[offset]
            position = registers[offset + 1]
            size = registers[offset + 2]
            alpha = registers[offset + 7]
            region_x = registers[offset + 8]
            region_y = registers[offset + 9]
            layers.append(LayerConfig(
                enable=bool(control & 1),
                region_check=bool(control >> 1 & 1),
                x=position & 0xFFF,
                y=position >> 16 & 0xFFF,
                width=size & 0x7F,
                height=size >> 16 & 0x7F,
                colours=tuple(registers[offset + 3 + entry] for entry in range(4)),
                alphas=tuple(alpha >> (8 * entry) & 0xFF for entry in range(4)),
                region_x=(region_x & 0xFFF, region_x >> 16 & 0xFFF),
                region_y=(region_y & 0xFFF, region_y >> 16 & 0xFFF),
                reference=registers[offset + 0xA],
            ))
        return layers

    def timing(self, channel):
        registers = self.values[channel + 1]
        horizontal = registers[0x21]
        vertical = registers[0x23]
        return Timing(
            registers[0x20] & 0x7FF, horizontal & 0xFF, horizontal >> 8 & 0xFF, horizontal >> 16 & 0xFF,
            registers[0x22] & 0xFFF, vertical & 0xFF, vertical >> 8 & 0xFF, vertical >> 16 & 0xFF,
        )


def ring_packets(symbols):
    """Group valid ring bytes, given as (byte, sop), into packets as a station does.

    Bytes before the first start-of-packet flag, and a packet cut short by the next flag,
    are dropped.
    """
    packets = []
    current = None
    for byte, sop in symbols:
        if sop:
            current = [byte]
        elif current is not None:
            current.append(byte)
        if current is not None and len(current) == 7:
            packets.append(decode_packet(bytes(current)))
            current = None
    return packets


def icon_load_packets(channel, words):
    """Packets that load icon store words 0 onwards of a channel, as software sends them."""
    packets = [Packet(STATION_TOP, True, 0x04, channel << 8)]
    for word in words:
        packets.append(Packet(STATION_TOP, True, 0x05, word & MASK32))
        packets.append(Packet(STATION_TOP, True, 0x06, word >> 32 & MASK32))
    return packets
