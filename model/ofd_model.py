# ------------------------------------------------------------------
# ofd_model.py: bit-exact reference model of the flow decoder
# ------------------------------------------------------------------

SIZE = 128
BLOCKS = 1024
STEPS = 8
GRID_BEATS = 512
STEP_BEATS = 2048
FLOW_MIN = -2048
FLOW_MAX = 2047


# ------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------

def lerp(a, b, w):
    return a + (((b - a) * w + 32) >> 6)


def product(p, q):
    return (p * q + 128) >> 8


def cell(grid, x, y):
    if 0 <= x < SIZE and 0 <= y < SIZE:
        return grid[y][x]
    return 0


def sample(grid, x, y, fx, fy, q):
    px = 64 * x + fx
    py = 64 * y + fy
    x0 = px >> 6
    y0 = py >> 6
    wx = px & 63
    wy = py & 63

    top = lerp(cell(grid, x0, y0), cell(grid, x0 + 1, y0), wx)
    bottom = lerp(cell(grid, x0, y0 + 1), cell(grid, x0 + 1, y0 + 1), wx)
    return product(lerp(top, bottom, wy), q)


def step(grid, fx, fy, q):
    """One warp step. fx, fy, q and grid are indexed [y][x]; flow is raw 12-bit."""
    result = [[0] * SIZE for _ in range(SIZE)]
    for y in range(SIZE):
        for x in range(SIZE):
            result[y][x] = sample(grid, x, y, fx[y][x], fy[y][x], q[y][x])
    return result


def run_frame(grid, steps):
    """steps is a list of eight (fx, fy, q); returns the eight output grids."""
    outputs = []
    source = grid
    for fx, fy, q in steps:
        source = step(source, fx, fy, q)
        outputs.append(source)
    return outputs


# ------------------------------------------------------------------
# Block order
# ------------------------------------------------------------------

def step_beat_cells(beat):
    """(x, y) of the eight cells of step beat 0..2047, in cell order."""
    block = beat >> 1
    by = block >> 5
    bx = block & 31
    first_row = 2 * (beat & 1)
    cells = []
    for i in range(8):
        row = first_row + i // 4
        column = i % 4
        cells.append((4 * bx + column, 4 * by + row))
    return cells


def block_cells(block):
    """(x, y) of the sixteen cells of a block, cell (r, c) at index 4r + c."""
    by = block >> 5
    bx = block & 31
    return [(4 * bx + c, 4 * by + r) for r in range(4) for c in range(4)]


# ------------------------------------------------------------------
# Beat layouts
# ------------------------------------------------------------------

def grid_beat(grid, beat):
    """256-bit grid beat: block 2g in bits 127:0, block 2g+1 in bits 255:128."""
    value = 0
    for half in range(2):
        for index, (x, y) in enumerate(block_cells(2 * beat + half)):
            value |= (grid[y][x] & 0xFF) << (128 * half + 8 * index)
    return value


def step_beat(fx, fy, q, beat):
    """256-bit step beat: cell i is {q[7:0], fy[11:0], fx[11:0]} in bits 32i+31:32i."""
    value = 0
    for i, (x, y) in enumerate(step_beat_cells(beat)):
        word = ((q[y][x] & 0xFF) << 24) | ((fy[y][x] & 0xFFF) << 12) | (fx[y][x] & 0xFFF)
        value |= word << (32 * i)
    return value


def egress_beat(grid, beat):
    """64-bit egress beat: cell i in bits 8i+7:8i."""
    value = 0
    for i, (x, y) in enumerate(step_beat_cells(beat)):
        value |= (grid[y][x] & 0xFF) << (8 * i)
    return value


def ingress_beats(grid, steps):
    """Every ingress beat of a frame: 512 grid beats, then 2048 beats per step."""
    beats = [grid_beat(grid, g) for g in range(GRID_BEATS)]
    for fx, fy, q in steps:
        beats.extend(step_beat(fx, fy, q, b) for b in range(STEP_BEATS))
    return beats


def egress_beats(outputs):
    """Every egress beat of a frame as (tdata, tuser, tlast)."""
    beats = []
    for number, grid in enumerate(outputs):
        for b in range(STEP_BEATS):
            beats.append((egress_beat(grid, b), number, b == STEP_BEATS - 1))
    return beats
