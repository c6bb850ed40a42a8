"""Reference model of the line coverage unit, bit-exact with the RTL's bin contents."""

from dataclasses import dataclass, field

COEF_BITS = 26
CONST_BITS = 38
CONST_MAX = (1 << (CONST_BITS - 1)) - 1
CONST_MIN = -(1 << (CONST_BITS - 1))

SAMPLE_OFFSETS = {
    0: [(0, 0)],
    1: [(2, 2), (-2, -2)],
    2: [(3, 1), (-1, 3), (-3, -1), (1, -3)],
}


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sign(value):
    return (value > 0) - (value < 0)


@dataclass
class Line:
    x0: int
    y0: int
    x1: int
    y1: int
    width: int
    tag: int
    rect: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(
            x0=signed(word, 24),
            y0=signed(word >> 24, 24),
            x1=signed(word >> 48, 24),
            y1=signed(word >> 72, 24),
            width=(word >> 96) & 0xFFFF,
            tag=(word >> 112) & 0x3FFF,
            rect=(word >> 126) & 1,
        )

    def pack(self):
        word = self.x0 & 0xFFFFFF
        word |= (self.y0 & 0xFFFFFF) << 24
        word |= (self.x1 & 0xFFFFFF) << 48
        word |= (self.y1 & 0xFFFFFF) << 72
        word |= (self.width & 0xFFFF) << 96
        word |= (self.tag & 0x3FFF) << 112
        word |= (self.rect & 1) << 126
        return word


@dataclass
class Registers:
    control: int = 0
    window_x: int = 0
    window_y: int = 0

    def samples(self):
        code = self.control & 3
        return 2 if code == 3 else code

    def origin(self):
        return signed(self.window_x, 16) & ~31, signed(self.window_y, 16) & ~31


@dataclass
class Edge:
    a: int
    b: int
    c: int

    def value(self, u, v):
        return self.a * u + self.b * v + self.c


def assigned(a, b):
    return a > 0 or (a == 0 and b > 0)


def reduce_constant(a, b, c):
    q = c >> 5
    r = c - 32 * q
    if r == 0 and not assigned(a, b):
        q -= 1
    return max(CONST_MIN, min(CONST_MAX, q))


def setup(line, registers):
    """The four edges of the line's quad, or None for a line that covers nothing."""
    wx, wy = registers.origin()
    x0 = line.x0 - 256 * wx
    y0 = line.y0 - 256 * wy
    x1 = line.x1 - 256 * wx
    y1 = line.y1 - 256 * wy
    dx = x1 - x0
    dy = y1 - y0
    if dx == 0 and dy == 0:
        return None

    x_major = abs(dx) >= abs(dy)
    major = abs(dx) if x_major else abs(dy)
    cross = dy * x0 - dx * y0
    raw = [
        (-2 * dy, 2 * dx, 2 * cross + line.width * major),
        (2 * dy, -2 * dx, -2 * cross + line.width * major),
    ]
    if x_major:
        s = sign(dx)
        raw.append((s, 0, -s * x0))
        raw.append((-s, 0, s * x1))
    else:
        s = sign(dy)
        raw.append((0, s, -s * y0))
        raw.append((0, -s, s * y1))

    edges = []
    for a, b, c in raw:
        assert -(1 << (COEF_BITS - 1)) <= a < (1 << (COEF_BITS - 1))
        assert -(1 << (COEF_BITS - 1)) <= b < (1 << (COEF_BITS - 1))
        edges.append(Edge(a, b, reduce_constant(a, b, c)))
    return edges


def square_rejected(edges, u0, v0, size):
    for edge in edges:
        u = u0 + (size if edge.a > 0 else 0)
        v = v0 + (size if edge.b > 0 else 0)
        if edge.value(u, v) < 0:
            return True
    return False


def block_mask(edges, u0, v0, samples):
    mask = 0
    offsets = SAMPLE_OFFSETS[samples]
    for row in range(4):
        for col in range(4):
            for s, (du, dv) in enumerate(offsets):
                u = u0 + 8 * col + 4 + du
                v = v0 + 8 * row + 4 + dv
                if all(edge.value(u, v) >= 0 for edge in edges):
                    mask |= 1 << (4 * (4 * row + col) + s)
    return mask


def entry_word(mask, block_x, block_y, samples, tag):
    word = mask
    word |= block_x << 64
    word |= block_y << 67
    word |= samples << 70
    word |= tag << 72
    word |= 1 << 127
    return word


@dataclass
class LineResult:
    entries: list = field(default_factory=list)
    tiles_accepted: int = 0
    blocks_accepted: int = 0
    subblocks_evaluated: int = 0


def cover(line, registers):
    """Bin entries of one line in emission order, as (bin, word) pairs."""
    result = LineResult()
    edges = setup(line, registers)
    if edges is None:
        return result
    samples = registers.samples()
    for tile in range(16):
        tx, ty = tile % 4, tile // 4
        tu, tv = 256 * tx, 256 * ty
        if square_rejected(edges, tu, tv, 256):
            continue
        result.tiles_accepted += 1
        for block in range(16):
            bx, by = block % 4, block // 4
            bu, bv = tu + 64 * bx, tv + 64 * by
            if square_rejected(edges, bu, bv, 64):
                continue
            result.blocks_accepted += 1
            for sub in range(4):
                sx, sy = sub % 2, sub // 2
                su, sv = bu + 32 * sx, bv + 32 * sy
                if square_rejected(edges, su, sv, 32):
                    continue
                result.subblocks_evaluated += 1
                mask = block_mask(edges, su, sv, samples)
                if mask:
                    word = entry_word(mask, 2 * bx + sx, 2 * by + sy, samples, line.tag)
                    result.entries.append((tile, word))
    return result


class Unit:
    """The unit as seen from its ports: register writes and lines in, bin contents out."""

    def __init__(self):
        self.registers = Registers()
        self.bins = [[] for _ in range(16)]

    def write(self, address, data):
        if address == 0x00:
            self.registers.control = data & 3
        elif address == 0x01:
            self.registers.window_x = data & 0xFFE0
        elif address == 0x02:
            self.registers.window_y = data & 0xFFE0

    def line(self, word):
        result = cover(Line.unpack(word), self.registers)
        for tile, entry in result.entries:
            self.bins[tile].append(entry)
        return result
