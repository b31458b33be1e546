from dataclasses import dataclass, field

# SCREEN AND BUDGETS
SCREEN_WIDTH = 512
SCREEN_HEIGHT = 256
TILE_SIZE = 32
TILES_X = 16
TILES_Y = 8
TILE_COUNT = TILES_X * TILES_Y
LIST_BUDGET = 16
SUBBIN_BUDGET = 16
POOL_SLOTS = 8
GROUP_COUNT = 4

END_OF_PASS = 0x80

# SUB-BIN CODES
SUBBIN_WHOLE = 0
SUBBIN_QUADRANT = 4


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def clamp(value, low, high):
    return max(low, min(high, value))


@dataclass
class Primitive:
    x0: int
    y0: int
    x1: int
    y1: int
    x2: int
    y2: int
    index: int
    flags: int = 0

    @property
    def end_of_pass(self):
        return bool(self.flags & END_OF_PASS)

    def word(self):
        fields = (self.x0, self.y0, self.x1, self.y1, self.x2, self.y2)
        value = 0
        for position, coordinate in enumerate(fields):
            value |= (coordinate & 0xFFFF) << (16 * position)
        value |= (self.index & 0xFFFFFF) << 96
        value |= (self.flags & 0xFF) << 120
        return value

    @classmethod
    def from_word(cls, value):
        coordinates = [signed16(value >> (16 * position)) for position in range(6)]
        return cls(*coordinates, index=(value >> 96) & 0xFFFFFF, flags=(value >> 120) & 0xFF)


@dataclass
class Append:
    tile: int
    record: int
    quadrants: int  # bit q set when the clipped box overlaps quadrant q


@dataclass
class Setup:
    culled: bool
    appends: list


def tile_group(tile):
    x, y = tile % TILES_X, tile // TILES_X
    return 2 * (y % 2) + (x % 2)


def quadrant_mask(cx0, cx1, cy0, cy1):
    mask = 0
    if cx0 <= 15 and cy0 <= 15:
        mask |= 1
    if cx1 >= 16 and cy0 <= 15:
        mask |= 2
    if cx0 <= 15 and cy1 >= 16:
        mask |= 4
    if cx1 >= 16 and cy1 >= 16:
        mask |= 8
    return mask


def make_record(index, flags, cx0, cx1, cy0, cy1):
    return ((index & 0xFFFFFF)
            | (flags & 0xFF) << 24
            | cx0 << 32
            | cx1 << 37
            | cy0 << 42
            | cy1 << 47)


def setup(primitive):
    xs = [signed16(c) >> 4 for c in (primitive.x0, primitive.x1, primitive.x2)]
    ys = [signed16(c) >> 4 for c in (primitive.y0, primitive.y1, primitive.y2)]
    xmin, xmax, ymin, ymax = min(xs), max(xs), min(ys), max(ys)

    if xmax < 0 or xmin > SCREEN_WIDTH - 1 or ymax < 0 or ymin > SCREEN_HEIGHT - 1:
        return Setup(True, [])

    tx0 = clamp(xmin >> 5, 0, TILES_X - 1)
    tx1 = clamp(xmax >> 5, 0, TILES_X - 1)
    ty0 = clamp(ymin >> 5, 0, TILES_Y - 1)
    ty1 = clamp(ymax >> 5, 0, TILES_Y - 1)

    appends = []
    for ty in range(ty0, ty1 + 1):
        for tx in range(tx0, tx1 + 1):
            left, top = TILE_SIZE * tx, TILE_SIZE * ty
            cx0 = max(xmin, left) - left
            cx1 = min(xmax, left + TILE_SIZE - 1) - left
            cy0 = max(ymin, top) - top
            cy1 = min(ymax, top + TILE_SIZE - 1) - top
            record = make_record(primitive.index, primitive.flags, cx0, cx1, cy0, cy1)
            appends.append(Append(ty * TILES_X + tx, record, quadrant_mask(cx0, cx1, cy0, cy1)))
    return Setup(False, appends)


@dataclass
class Beat:
    tile: int
    subbin: int
    record: int
    last_in_list: bool
    last_in_pass: bool
    flush: bool

    def word(self):
        return (self.record
                | self.tile << 64
                | self.subbin << 71
                | int(self.last_in_list) << 74
                | int(self.last_in_pass) << 75
                | int(self.flush) << 76)


@dataclass
class PassResult:
    primitives: list
    culled: int = 0
    sequences: dict = field(default_factory=lambda: {tile: [] for tile in range(TILE_COUNT)})
    overflow: str = ""  # first cause that would raise flush_req, empty when none
    beats: list = None
    splits: int = 0

    @property
    def appends(self):
        return sum(len(entries) for entries in self.sequences.values())

    @property
    def exact(self):
        return not self.overflow


def bin_pass(primitives):
    """Bin one pass and drain it, assuming no flush is granted."""
    result = PassResult(list(primitives))
    slots_used = [0] * GROUP_COUNT
    subbin_count = {}

    for primitive in primitives:
        outcome = setup(primitive)
        if outcome.culled:
            result.culled += 1
            continue

        for append in outcome.appends:
            entries = result.sequences[append.tile]
            entries.append(append)
            if result.overflow:
                continue

            if len(entries) == LIST_BUDGET + 1:
                group = tile_group(append.tile)
                if slots_used[group] == POOL_SLOTS:
                    result.overflow = f"pool full in group {group} at tile {append.tile}"
                    continue
                slots_used[group] += 1
                result.splits += 1
                counts = [0] * 4
                for entry in entries:
                    for quadrant in range(4):
                        if entry.quadrants >> quadrant & 1:
                            counts[quadrant] += 1
                subbin_count[append.tile] = counts
            elif len(entries) > LIST_BUDGET + 1:
                counts = subbin_count[append.tile]
                for quadrant in range(4):
                    if append.quadrants >> quadrant & 1:
                        counts[quadrant] += 1

            counts = subbin_count.get(append.tile)
            if counts and max(counts) > SUBBIN_BUDGET:
                result.overflow = f"sub-bin full at tile {append.tile}"

    if result.exact:
        result.beats = drain(result.sequences, flush=False)
    return result


def drain_lists(sequences):
    """Return (tile, subbin, entries) for every non-empty list, in drain order."""
    lists = []
    for tile in range(TILE_COUNT):
        entries = sequences[tile]
        if len(entries) <= LIST_BUDGET:
            if entries:
                lists.append((tile, SUBBIN_WHOLE, entries))
            continue
        for quadrant in range(4):
            members = [entry for entry in entries if entry.quadrants >> quadrant & 1]
            if members:
                lists.append((tile, SUBBIN_QUADRANT + quadrant, members))
    return lists


def drain(sequences, flush):
    beats = []
    for tile, subbin, entries in drain_lists(sequences):
        for position, entry in enumerate(entries):
            beats.append(Beat(tile, subbin, entry.record, position == len(entries) - 1, False, flush))
    if beats:
        beats[-1].last_in_pass = True
    else:
        beats.append(Beat(0, 0, 0, False, True, flush))
    return beats


def split_passes(primitives):
    passes, current = [], []
    for primitive in primitives:
        current.append(primitive)
        if primitive.end_of_pass:
            passes.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a pass")
    return passes


def run(primitives):
    return [bin_pass(chunk) for chunk in split_passes(primitives)]
