#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import arith  # noqa: E402

CHANNELS = 12   # set from --channels


def field(value, width):
    return value & ((1 << width) - 1)


def pack(fields):
    """Pack (value, width) pairs, first pair in the least significant bits."""
    word = 0
    position = 0
    for value, width in fields:
        word |= field(value, width) << position
        position += width
    return word


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def signed_random(rng, width):
    return rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)


# BOUNDARY UNIT
def boundary_cases(rng, count):
    top_r = (1 << 17) - 1
    top_x = (1 << 19) - 1
    cases = [
        (0, (0, 0), 0xFF00),
        (0, (0, 0), 0),
        (1, (0, 0), 0xFFFF),
        (0, (1, 0), 0xFF00),
        (0, (0, -1), 0x8000),
        (top_r, (0, 0), 0xFFFF),
        (top_r, (-top_x - 1, -top_x - 1), 0xFFFF),
        (top_r, (top_x, top_x), 0xFFFF),
        (0, (-top_x - 1, 0), 0xFF00),
        (256, (0, 0), 0xFF00),
        (256, (100, -100), 0xFF00),
        (1, (1, 1), 1),
        (top_r, (0, 0), 0),
        (3, (0, 0), 0x10000 - 1),
        (-5000, (1234, 0), 0xF000),
    ]
    while len(cases) < count:
        kind = rng.randrange(4)
        if kind == 0:
            r = rng.randint(0, top_r)
            x = (signed_random(rng, 20), signed_random(rng, 20))
        elif kind == 1:
            r = rng.randint(0, 1 << rng.randint(0, 17)) & top_r
            x = (signed_random(rng, rng.randint(1, 20)), signed_random(rng, rng.randint(1, 20)))
        elif kind == 2:
            r = rng.randint(0, 255)
            x = (rng.randint(-3, 3), rng.randint(-3, 3))
        else:
            r = rng.randint(0, top_r)
            x = (signed_random(rng, 12), signed_random(rng, 12))
        lam = rng.choice([0xFF00, 0xFFFF, 0xF000, 0x8000, rng.randint(0, 0xFFFF)])
        cases.append((r, x, lam))
    stimulus = []
    expected = []
    for r, x, lam in cases:
        r_new, mant, shift, c, s = arith.boundary_update(r, x, lam)
        c_lam, s_lam = arith.row_coefficients(c, s, lam)
        stimulus.append(pack([(r, 18), (x[0], 20), (x[1], 20), (lam, 16)]))
        expected.append(pack([(r_new, 18), (mant, 16), (shift, 6), (c, 16),
                              (s[0], 16), (s[1], 16), (c_lam, 16), (s_lam[0], 16),
                              (s_lam[1], 16)]))
    return stimulus, expected


def scale_cases(rng, count):
    cases = [
        ((0, 0), 0x8000, 12),
        ((-(1 << 19), (1 << 19) - 1), 0xFFFF, 12),
        (((1 << 19) - 1, -(1 << 19)), 0xFFFF, 27),
        ((1, -1), 0x8000, 13),
        ((3, -3), 0x8000, 14),
        ((12345, -54321), 0xFFFF, 63),
        ((1000, 1000), 0x8000, 15 + 8),
    ]
    while len(cases) < count:
        x = (signed_random(rng, rng.randint(1, 20)), signed_random(rng, rng.randint(1, 20)))
        mant = rng.randint(1 << 15, (1 << 16) - 1)
        shift = rng.randint(12, 40)
        cases.append((x, mant, shift))
    stimulus = []
    expected = []
    for x, mant, shift in cases:
        y = arith.scale(x, mant, shift)
        stimulus.append(pack([(x[0], 20), (x[1], 20), (mant, 16), (shift, 6)]))
        expected.append(pack([(y[0], 20), (y[1], 20)]))
    return stimulus, expected


# ROTATION UNIT
def rotation_cases(rng, count):
    """Mixed operations: 0 rotate, 1 substitute."""
    stimulus = []
    expected = []
    top_r = (1 << 17) - 1
    top_x = (1 << 19) - 1
    corners = [
        (0, (top_r, -top_r - 1), (-top_x - 1, top_x), 0x7FFF, (-0x8000, 0x7FFF), 0xFFFF),
        (0, (top_r, top_r), (top_x, top_x), 0x7FFF, (0x7FFF, 0x7FFF), 0xFFFF),
        (0, (-top_r - 1, -top_r - 1), (-top_x - 1, -top_x - 1), -0x8000, (-0x8000, -0x8000),
         0xFFFF),
        (1, (top_r, -top_r - 1), (-top_x - 1, top_x), 0, (0, 0), 0),
        (1, (-top_r - 1, -top_r - 1), (top_x, top_x), 0, (0, 0), 0),
    ]
    cases = list(corners)
    while len(cases) < count:
        operation = rng.randrange(2)
        r = (signed_random(rng, rng.randint(1, 18)), signed_random(rng, rng.randint(1, 18)))
        x = (signed_random(rng, rng.randint(1, 20)), signed_random(rng, rng.randint(1, 20)))
        c = signed_random(rng, 16)
        s = (signed_random(rng, 16), signed_random(rng, 16))
        lam = rng.randint(0, 0xFFFF)
        cases.append((operation, r, x, c, s, lam))
    for operation, r, x, c, s, lam in cases:
        y = (0, 0)
        c_lam, s_lam = arith.row_coefficients(c, s, lam)
        if operation == 0:
            if rng.randrange(2):
                c_lam = signed_random(rng, 16)
                s_lam = (signed_random(rng, 16), signed_random(rng, 16))
            r_new, x_new = arith.rotate(r, x, c, s, c_lam, s_lam)
            result = [(r_new[0], 18), (r_new[1], 18), (x_new[0], 20), (x_new[1], 20)]
        else:
            y = (signed_random(rng, rng.randint(1, 20)), signed_random(rng, rng.randint(1, 20)))
            x_new = arith.substitute(x, r, y)
            result = [(0, 18), (0, 18), (x_new[0], 20), (x_new[1], 20)]
        stimulus.append(pack([(operation, 2), (r[0], 18), (r[1], 18), (x[0], 20), (x[1], 20),
                              (y[0], 20), (y[1], 20), (c, 16), (s[0], 16), (s[1], 16),
                              (c_lam, 16), (s_lam[0], 16), (s_lam[1], 16), (lam, 16)]))
        expected.append(pack(result))
    return stimulus, expected



# WHOLE TILE
# A row of the factor as the tile keeps it: two banks of entries r_{k,k+i}
# and reciprocals, the active bank and lambda.
class Row:
    def __init__(self, k):
        self.k = k
        self.entries = [[(0, 0)] * (CHANNELS - k) for _ in range(2)]
        self.recips = [(0x8000, 15), (0x8000, 15)]
        self.active = 0
        self.lam = 0

    def process(self, vector, kinds, staged_lambda):
        if kinds[0] & 2:
            self.lam = staged_lambda
            if kinds[0] & 4:
                self.active ^= 1
        entries = self.entries[self.active]
        k = self.k
        out = list(vector)
        if kinds[0] & 1:
            r_new, mant, shift, c, s = arith.boundary_update(entries[0][0], vector[k], self.lam)
            entries[0] = (r_new, 0)
            self.recips[self.active] = (mant, shift)
            c_lam, s_lam = arith.row_coefficients(c, s, self.lam)
            for j in range(k + 1, CHANNELS):
                entries[j - k], out[j] = arith.rotate(entries[j - k], vector[j], c, s, c_lam, s_lam)
            out[k] = (0, 0)
        else:
            y = arith.scale(vector[k], *self.recips[self.active])
            out[k] = y
            for j in range(k + 1, CHANNELS):
                out[j] = arith.substitute(vector[j], entries[j - k], y)
        return out


def element_word(value, kind, last):
    return pack([(value[0], 20), (value[1], 20), (kind, 3), (last, 1)])


def random_element(rng):
    bits = rng.randint(2, 20)
    return (signed_random(rng, bits), signed_random(rng, bits))


def random_vector(rng):
    return [random_element(rng) for _ in range(CHANNELS)]


class TileCase:
    """Commands, input streams and expected output streams of one tile run."""

    SEND_FWD, SEND_RET, FAC_WRITE, FAC_READ, WAIT_MARKERS, WAIT_DRAIN, MEASURE, MEASURE_LEAKAGE = \
        range(1, 9)

    def __init__(self, rng, tile, loop):
        self.rng = rng
        self.tile = tile
        self.loop = loop
        self.rows = [Row(tile), Row(CHANNELS - 1 - tile)]
        self.staged_lambda = 0
        self.commands = []
        self.fwd_in = []
        self.ret_in = []
        self.fwd_out = []
        self.ret_out = []
        self.markers = 0

    def command(self, op, argument):
        self.commands.append((op << 60) | argument)

    # FACTOR PORT
    def address_of(self, row, index):
        return index if row == 0 else CHANNELS - self.tile + index

    def fac_write(self, address, data):
        self.command(self.FAC_WRITE, (address << 36) | field(data, 36))
        if address == 15:
            self.staged_lambda = data & 0xFFFF
            return
        row, index, recip = self.decode(address)
        standby = self.rows[row].active ^ 1
        if recip:
            self.rows[row].recips[standby] = (data & 0xFFFF, (data >> 16) & 0x3F)
        else:
            value = (sign(data & 0x3FFFF, 18), sign(data >> 18, 18))
            if index == 0:
                value = (value[0], 0)
            self.rows[row].entries[standby][index] = value

    def fac_read(self, address):
        row, index, recip = self.decode(address)
        standby = self.rows[row].active ^ 1
        if recip:
            mant, shift = self.rows[row].recips[standby]
            expected = (shift << 16) | mant
        else:
            value = self.rows[row].entries[standby][index]
            expected = pack([(value[0], 18), (value[1], 18)])
        self.command(self.FAC_READ, (address << 36) | expected)

    def decode(self, address):
        if address <= CHANNELS - 1 - self.tile:
            return 0, address, False
        if address <= CHANNELS:
            return 1, address - (CHANNELS - self.tile), False
        return address - (CHANNELS + 1), 0, True

    def load_profile(self, delta_shift=None):
        """Write both rows of the standby bank, random or delta*I."""
        for address in range(CHANNELS + 1):
            row, index, _ = self.decode(address)
            if delta_shift is not None:
                value = (1 << delta_shift, 0) if index == 0 else (0, 0)
            elif index == 0:
                value = (self.rng.randint(1, (1 << 17) - 1), 0)
            else:
                bits = self.rng.randint(4, 18)
                value = (signed_random(self.rng, bits), signed_random(self.rng, bits))
            self.fac_write(address, pack([(value[0], 18), (value[1], 18)]))
        for address in (CHANNELS + 1, CHANNELS + 2):
            if delta_shift is not None:
                mant, shift = arith.initial_reciprocal(delta_shift)
            else:
                mant, shift = self.rng.randint(1 << 15, (1 << 16) - 1), self.rng.randint(12, 40)
            self.fac_write(address, (shift << 16) | mant)

    def read_profile(self):
        for address in range(CHANNELS + 3):
            self.fac_read(address)

    # STREAMS
    def segment(self, vectors):
        """vectors: list of (kind of the vector, marker bits) sent on both chains."""
        for leakage, marker in vectors:
            kinds = [leakage | marker] + [leakage] * (CHANNELS - 1)
            forward = random_vector(self.rng)
            self.fwd_in += [element_word(forward[j], kinds[j], j == CHANNELS - 1) for j in range(CHANNELS)]
            middle = self.rows[0].process(forward, kinds, self.staged_lambda)
            self.fwd_out += [element_word(middle[j], kinds[j], j == CHANNELS - 1) for j in range(CHANNELS)]
            returning = middle if self.loop else random_vector(self.rng)
            if not self.loop:
                self.ret_in += [element_word(returning[j], kinds[j], j == CHANNELS - 1) for j in range(CHANNELS)]
            result = self.rows[1].process(returning, kinds, self.staged_lambda)
            self.ret_out += [element_word(result[j], kinds[j], j == CHANNELS - 1) for j in range(CHANNELS)]
            if marker:
                self.markers += 1
        self.command(self.SEND_FWD, CHANNELS * len(vectors))
        if not self.loop:
            self.command(self.SEND_RET, CHANNELS * len(vectors))

    def chirp(self, leakage_count, whitening_count, swap):
        marker = 6 if swap else 2
        vectors = [(1, marker if v == 0 else 0) for v in range(leakage_count)]
        vectors += [(0, marker if not vectors and v == 0 else 0) for v in range(whitening_count)]
        self.segment(vectors)


def sign(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def tile_case(rng, tile, loop, chirps):
    case = TileCase(rng, tile, loop)
    case.load_profile(delta_shift=8)
    case.fac_write(15, 0xFF00)
    case.read_profile()

    # First chirp swaps to the loaded profile, with back-to-back leakage vectors
    case.chirp(leakage_count=4, whitening_count=6, swap=True)
    for number in range(chirps):
        case.command(case.WAIT_MARKERS, case.markers)
        swap = number % 3 != 2
        if swap:
            # The standby bank is undefined until the second chirp
            if number > 0:
                case.read_profile()
            case.load_profile()
        case.fac_write(15, rng.choice([0xFF00, 0xFFF0, 0xF000, 0x8000, rng.randint(0, 0xFFFF)]))
        case.chirp(leakage_count=rng.randint(0, 5), whitening_count=rng.randint(1, 8), swap=swap)
        if swap:
            # Mixed vectors, as the chain never sends them, to stress the schedule
            kinds = [(rng.randint(0, 1), 0) for _ in range(rng.randint(2, 10))]
            case.segment(kinds)

    # Steady whitening for the throughput check. Both chains start empty, since
    # in the chain the return row never runs a segment behind the forward row.
    case.command(case.WAIT_DRAIN, len(case.ret_out))
    first = len(case.ret_out)
    # The window leaves out the start and the vectors that the following
    # leakage vectors hold up
    case.command(case.MEASURE, ((first + 20 * CHANNELS) << 20) | (30 * CHANNELS))
    case.segment([(0, 0)] * 60)

    # Back-to-back leakage vectors for the update cost per vector
    first = len(case.ret_out)
    case.command(case.MEASURE_LEAKAGE, ((first + 4 * CHANNELS) << 20) | (12 * CHANNELS))
    case.segment([(1, 0)] * 16)
    case.command(case.WAIT_DRAIN, 0)
    case.command(case.WAIT_MARKERS, case.markers)
    case.read_profile()
    return case


# WHOLE CHAIN
class ChainCase(TileCase):
    """The tiles as the top connects them, checked at tile 0's return output."""

    def __init__(self, rng):
        super().__init__(rng, 0, True)
        self.chain = [Row(k) for k in range(CHANNELS)]
        self.target = 0

    def tile_rows(self, tile):
        return [self.chain[tile], self.chain[CHANNELS - 1 - tile]]

    def fac_write(self, address, data):
        self.tile = self.target
        self.rows = self.tile_rows(self.target)
        TileCase.fac_write(self, address, data)
        self.commands[-1] |= self.target << 40

    def fac_read(self, address):
        self.tile = self.target
        self.rows = self.tile_rows(self.target)
        TileCase.fac_read(self, address)
        self.commands[-1] |= self.target << 40

    def all_tiles(self, action):
        for tile in range(CHANNELS // 2):
            self.target = tile
            action()

    def segment(self, vectors):
        for leakage, marker in vectors:
            kinds = [leakage | marker] + [leakage] * (CHANNELS - 1)
            vector = random_vector(self.rng)
            self.fwd_in += [element_word(vector[j], kinds[j], j == CHANNELS - 1) for j in range(CHANNELS)]
            for row in self.chain:
                vector = row.process(vector, kinds, self.staged_lambda)
            self.ret_out += [element_word(vector[j], kinds[j], j == CHANNELS - 1) for j in range(CHANNELS)]
            if marker:
                self.markers += 1
        self.command(self.SEND_FWD, CHANNELS * len(vectors))


def chain_case(rng, chirps):
    case = ChainCase(rng)
    lam = 0xFF00

    def stage_lambda():
        case.fac_write(15, lam)

    case.all_tiles(lambda: case.load_profile(delta_shift=8))
    case.all_tiles(stage_lambda)
    case.chirp(leakage_count=3, whitening_count=8, swap=True)
    for number in range(chirps):
        case.command(case.WAIT_MARKERS, case.markers)
        swap = number % 2 == 0
        if swap:
            if number > 0:
                case.all_tiles(case.read_profile)
            case.all_tiles(lambda: case.load_profile(delta_shift=rng.randint(4, 10)))
        lam = rng.choice([0xFF00, 0xFFF0, 0xF000])
        case.all_tiles(stage_lambda)
        case.chirp(leakage_count=rng.randint(0, 4), whitening_count=rng.randint(4, 12), swap=swap)

    # Steady whitening, then back-to-back leakage vectors. The window leaves out
    # the start and the vectors that the first leakage vectors hold up.
    case.command(case.WAIT_MARKERS, case.markers)
    first = len(case.ret_out)
    case.command(case.MEASURE, ((first + 30 * CHANNELS) << 20) | (100 * CHANNELS))
    case.segment([(0, 0)] * 180)
    first = len(case.ret_out)
    case.command(case.MEASURE_LEAKAGE, ((first + 8 * CHANNELS) << 20) | (16 * CHANNELS))
    case.segment([(1, 0)] * 24)
    case.command(case.WAIT_DRAIN, 0)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["boundary", "rotation", "tile", "chain"])
    parser.add_argument("--channels", type=int, choices=[8, 12], default=12)
    parser.add_argument("--tile", type=int, help="tile index, the last tile if not given")
    parser.add_argument("--loop", action="store_true",
                        help="feed the return chain from the forward output")
    parser.add_argument("--chirps", type=int, default=12)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the testbench fail")
    arguments = parser.parse_args()
    global CHANNELS
    CHANNELS = arguments.channels
    if arguments.tile is None:
        arguments.tile = CHANNELS // 2 - 1
    rng = random.Random(arguments.seed)
    directory = pathlib.Path(arguments.directory)
    directory.mkdir(parents=True, exist_ok=True)

    if arguments.unit == "boundary":
        outputs = {"update": boundary_cases(rng, arguments.count),
                   "scale": scale_cases(rng, arguments.count)}
        widths = {"update": (74, 136), "scale": (62, 40)}
    elif arguments.unit == "rotation":
        outputs = {"rotation": rotation_cases(rng, arguments.count)}
        widths = {"rotation": (230, 76)}
    else:
        if arguments.unit == "chain":
            case = chain_case(rng, arguments.chirps)
        else:
            case = tile_case(rng, arguments.tile, arguments.loop, arguments.chirps)
        if arguments.corrupt:
            case.ret_out[len(case.ret_out) // 2] ^= 1
        write_hex(directory / "commands.hex", case.commands + [0], 64)
        for name in ("fwd_in", "ret_in", "fwd_out", "ret_out"):
            write_hex(directory / f"{name}.hex", getattr(case, name) or [0], 44)
        (directory / "counts").write_text(
            f"{len(case.fwd_in)} {len(case.ret_in)} {len(case.fwd_out)} {len(case.ret_out)}"
            f" {CHANNELS}\n")
        return

    for name, (stimulus, expected) in outputs.items():
        if arguments.corrupt:
            expected[len(expected) // 2] ^= 1
        write_hex(directory / f"{name}.in.hex", stimulus, widths[name][0])
        write_hex(directory / f"{name}.exp.hex", expected, widths[name][1])
        (directory / f"{name}.count").write_text(f"{len(stimulus)}\n")


if __name__ == "__main__":
    main()
