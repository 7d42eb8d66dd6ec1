"""Bit-exact reference model of the Chivilcoy-FWU warp and of its testbench memory image."""

from dataclasses import dataclass

MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1

KIND_FEATURE = 0
KIND_BACKWARD = 1
KIND_CONFIDENCE = 2

CHANNELS = 64
BURSTS_PER_TILE = 14


@dataclass
class Frame:
    width: int
    height: int
    feat_base: int
    bflow_base: int
    conf_base: int
    alpha: int
    beta: int
    data_id: int
    backward_wild: bool = False
    # smooth motion that the backward-flow tiles answer, in 1/64 px: ox, kxx, kxy, oy, kyx, kyy
    smooth: tuple = (0, 0, 0, 0, 0, 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Memory image

def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def content_hash(data_id, kind, x, y, channel):
    key = (data_id * 0x9E3779B1 + kind * 0x85EBCA77 + x * 0xC2B2AE3D
           + y * 0x27D4EB2F + channel * 0x165667B1) & MASK32
    return mix32(key)


def feature(frame, x, y, channel):
    return signed(content_hash(frame.data_id, KIND_FEATURE, x, y, channel), 8)


def smooth_flow(frame, x, y, component):
    ox, kxx, kxy, oy, kyx, kyy = frame.smooth
    if component == 0:
        return ox + kxx * x + kxy * y
    return oy + kyx * x + kyy * y


def backward(frame, x, y, component):
    """Backward flow of the previous frame at (x, y): the smooth motion reversed, plus noise.
    One pixel in 32 carries up to 32 px of noise, so that some samples come out occluded."""
    hashed = content_hash(frame.data_id, KIND_BACKWARD, x, y, component)
    if frame.backward_wild:
        return signed(hashed, 16)
    if (hashed >> 27) == 0:
        noise = signed(hashed, 12)
    else:
        noise = (hashed & 31) - 16
    value = noise - smooth_flow(frame, x, y, component)
    return max(-32768, min(32767, value))


def confidence(frame, x, y):
    return content_hash(frame.data_id, KIND_CONFIDENCE, x, y, 0) & 0xFF


# Frame order

def tile_order(width, height):
    pixels = []
    for tile_y in range((height + 7) // 8):
        for tile_x in range((width + 7) // 8):
            for y in range(tile_y * 8, min(tile_y * 8 + 8, height)):
                for x in range(tile_x * 8, min(tile_x * 8 + 8, width)):
                    pixels.append((x, y))
    return pixels


# Warp of one pixel

@dataclass
class Sample:
    x0: int
    y0: int
    ax: int
    ay: int
    clamped: bool
    weights: tuple
    needed: tuple

    def neighbor(self, n):
        return self.x0 + (n & 1), self.y0 + (n >> 1)


def sample_position(frame, x, y, fx, fy):
    px = (x << 6) + fx
    py = (y << 6) + fy
    max_x = (frame.width - 1) << 6
    max_y = (frame.height - 1) << 6
    clamped = px < 0 or px > max_x or py < 0 or py > max_y
    px = min(max(px, 0), max_x)
    py = min(max(py, 0), max_y)
    ax = px & 63
    ay = py & 63
    weights = ((64 - ax) * (64 - ay), ax * (64 - ay), (64 - ax) * ay, ax * ay)
    needed = tuple(weight != 0 for weight in weights)
    return Sample(px >> 6, py >> 6, ax, ay, clamped, weights, needed)


def interpolate(sample, values):
    total = sum(weight * value for weight, value, needed
                in zip(sample.weights, values, sample.needed) if needed)
    return (total + 2048) >> 12


def warp_pixel(frame, x, y, flow, revision="A0"):
    """Returns (tdata, confidence, occluded, clamped, tiles) of the output pixel at (x, y).
    In revision A1 an out-of-frame sample is occluded as well."""
    fx = signed(flow, 16)
    fy = signed(flow >> 16, 16)
    sample = sample_position(frame, x, y, fx, fy)
    neighbors = [sample.neighbor(n) for n in range(4)]

    def gather(function, *extra):
        return [function(frame, nx, ny, *extra) if sample.needed[n] else 0
                for n, (nx, ny) in enumerate(neighbors)]

    bx = interpolate(sample, gather(backward, 0))
    by = interpolate(sample, gather(backward, 1))
    sx = fx + bx
    sy = fy + by
    forward_backward = sx * sx + sy * sy
    magnitudes = fx * fx + fy * fy + bx * bx + by * by
    threshold = ((frame.alpha * magnitudes) >> 16) + frame.beta
    occluded = forward_backward > threshold
    if revision == "A1":
        occluded = occluded or sample.clamped

    nearest = (2 if sample.ay >= 32 else 0) + (1 if sample.ax >= 32 else 0)
    conf = 0 if occluded else confidence(frame, *neighbors[nearest])

    tdata = 0
    if not occluded:
        for channel in range(CHANNELS):
            value = interpolate(sample, gather(feature, channel))
            tdata |= (value & 0xFF) << (8 * channel)

    tiles = {(nx >> 3, ny >> 3) for n, (nx, ny) in enumerate(neighbors) if sample.needed[n]}
    return tdata, conf, occluded, sample.clamped, tiles


def frame_outputs(frame, flows, revision="A0"):
    """Output beats of a whole frame: (tdata, tuser, tlast) in stream order."""
    order = tile_order(frame.width, frame.height)
    beats = []
    for index, ((x, y), flow) in enumerate(zip(order, flows)):
        tdata, conf, occluded, _, _ = warp_pixel(frame, x, y, flow, revision)
        tuser = conf | (int(occluded) << 8) | (int(index == 0) << 9)
        beats.append((tdata, tuser, index == len(order) - 1))
    return beats


def clamped_count(frame, flows):
    order = tile_order(frame.width, frame.height)
    return sum(warp_pixel(frame, x, y, flow)[3] for (x, y), flow in zip(order, flows))


# Refill

def needed_tiles(frame, flows):
    tiles = set()
    for (x, y), flow in zip(tile_order(frame.width, frame.height), flows):
        sample = sample_position(frame, x, y, signed(flow, 16), signed(flow >> 16, 16))
        for n in range(4):
            if sample.needed[n]:
                nx, ny = sample.neighbor(n)
                tiles.add((nx >> 3, ny >> 3))
    return sorted(tiles, key=lambda tile: (tile[1], tile[0]))


def refill_bursts(frame, tile_x, tile_y):
    """The 14 bursts of one tile refill, in issue order, as (araddr, arlen)."""
    feat = (frame.feat_base + (tile_y << 20) + (tile_x << 12)) & MASK40
    bflow = (frame.bflow_base + (tile_y << 16) + (tile_x << 8)) & MASK40
    conf = (frame.conf_base + (tile_y << 14) + (tile_x << 6)) & MASK40

    def backward_burst(i):
        return (bflow + 64 * i) & MASK40, 1

    def feature_burst(i):
        return (feat + 512 * i) & MASK40, 15

    def confidence_burst(i):
        return (conf + 32 * i) & MASK40, 0

    return [backward_burst(0), feature_burst(0), backward_burst(1), feature_burst(1),
            backward_burst(2), feature_burst(2), backward_burst(3), feature_burst(3),
            confidence_burst(0), feature_burst(4), confidence_burst(1),
            feature_burst(5), feature_burst(6), feature_burst(7)]


def tile_beats(frame, kind, tile_x, tile_y):
    """Contents of one tile as stored in memory, as a list of 256-bit beats."""
    if kind == KIND_FEATURE:
        size = 4096
    elif kind == KIND_BACKWARD:
        size = 256
    else:
        size = 64
    data = bytearray(size)
    for offset in range(size):
        if kind == KIND_FEATURE:
            y = offset >> 9
            x = ((offset >> 7) & 3) * 2 + ((offset >> 4) & 1)
            channel = ((offset >> 5) & 3) * 16 + (offset & 15)
            data[offset] = feature(frame, tile_x * 8 + x, tile_y * 8 + y, channel) & 0xFF
        elif kind == KIND_BACKWARD:
            quad = offset >> 4
            bank = (offset >> 2) & 3
            x = 2 * (quad & 3) + (bank & 1)
            y = 2 * (quad >> 2) + (bank >> 1)
            value = backward(frame, tile_x * 8 + x, tile_y * 8 + y, (offset >> 1) & 1) & 0xFFFF
            data[offset] = (value >> (8 * (offset & 1))) & 0xFF
        else:
            data[offset] = confidence(frame, tile_x * 8 + (offset & 7), tile_y * 8 + (offset >> 3))
    return [int.from_bytes(data[i:i + 32], "little") for i in range(0, size, 32)]
