# ============================================================================
# oxi_model.py
# Bit-exact reference model of the overlay engine
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

WIDTH          = 960
HEIGHT         = 540
BLOCK          = 8
BLOCK_COLUMNS  = 120
BLOCK_ROWS     = 68
LINE_CYCLES    = 1646
LATENCY        = 24 * LINE_CYCLES
NOMINAL_FIELD  = 925000
SHORTEST_FIELD = 924600
START_WINDOW   = 64
IGNORED_EDGES  = 4
LATE_CYCLES    = 8
ROW_OFFSETS    = range(-8, 9)
LANES          = 24

FRACTION = np.array([0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15],
                    dtype=np.int32)

LINE_LENGTH = 1 << 0
LINE_GRID   = 1 << 1
NB_MISSING  = 1 << 2
WL_WINDOW   = 1 << 3
SHORT_FIELD = 1 << 4
RUNNING     = 1 << 8

WEIGHTS = np.array([1, 4, 6, 4, 1], dtype=np.int64)

# ----------------------------------------------------------------------------
# Log conversion
# ----------------------------------------------------------------------------

def log2_fixed(values):
    v = np.asarray(values, dtype=np.int64)
    position = np.zeros_like(v)
    for p in range(10):
        position = np.where(v >= (1 << p), p, position)
    low = (v << np.maximum(4 - position, 0)) & 15
    high = (v >> np.maximum(position - 4, 0)) & 15
    index = np.where(position < 4, low, high)
    result = 16 * position + FRACTION[index]
    return np.where(v == 0, 0, result).astype(np.int32)


def log_ratio(red, green):
    return np.clip(log2_fixed(red) - log2_fixed(green), -128, 127).astype(np.int32)

# ----------------------------------------------------------------------------
# Scene formula
# ----------------------------------------------------------------------------
# The testbench evaluates the same integer formula, so that only the
# expected output has to be stored. Zones are 32 columns wide.

ZONE_TEXTURE  = 0
ZONE_FLAT     = 1
ZONE_PERIODIC = 2
ZONE_DARK     = 3
ZONE_SWEEP    = 4

ZONE_WIDTH = 32
FLAT_LEVEL = 300

BLOCK_NOISY       = 4
BLOCK_SHIFTED     = 5
BLOCK_INDEPENDENT = 6


def hash32(v):
    v = np.asarray(v, dtype=np.uint64) & 0xFFFFFFFF
    v ^= v >> 16
    v = (v * 0x7FEB352D) & 0xFFFFFFFF
    v ^= v >> 15
    v = (v * 0x846CA68B) & 0xFFFFFFFF
    v ^= v >> 16
    return v


def pixel_hash(x, y, seed, channel):
    key = ((seed << 2) | channel) & 0xFFF
    return hash32(np.asarray(x, dtype=np.uint64)
                  | (np.asarray(y, dtype=np.uint64) << 10)
                  | np.uint64(key << 20))


def log_uniform(h):
    p = (h >> 8) % 11
    mantissa = (h >> 12) & ((np.uint64(1) << np.minimum(p, 9)) - 1)
    v = (np.uint64(1) << np.minimum(p, 9)) | mantissa
    return np.where(p == 10, 0, v).astype(np.int64)


def bright(h):
    p = 7 + ((h >> 8) & 1)
    return ((np.uint64(1) << p) | ((h >> 12) & ((np.uint64(1) << p) - 1))).astype(np.int64)


class Scene:
    def __init__(self, zones):
        self.zones = np.asarray(zones, dtype=np.int64)
        assert len(self.zones) == WIDTH // ZONE_WIDTH

    def green(self, x, y, seed):
        x = np.asarray(x, dtype=np.int64)
        y = np.asarray(y, dtype=np.int64)
        kind = self.zones[x // ZONE_WIDTH]
        texture = log_uniform(pixel_hash(x, y, seed, 0))
        periodic = log_uniform(pixel_hash(x & 3, y & 3, seed, 0))
        dark = (pixel_hash(x, y, seed, 0) & 1).astype(np.int64)
        result = np.where((kind == ZONE_TEXTURE) | (kind == ZONE_SWEEP), texture, FLAT_LEVEL)
        result = np.where(kind == ZONE_PERIODIC, periodic, result)
        return np.where(kind == ZONE_DARK, dark, result)

    def red(self, x, y, seed):
        x = np.asarray(x, dtype=np.int64)
        h = pixel_hash(x, y, seed, 1)
        kind = self.zones[x // ZONE_WIDTH]
        return np.where(kind == ZONE_DARK, bright(h), log_uniform(h))

    def block_motion(self, bx, by, seed):
        h = pixel_hash(bx, by, seed, 2)
        dx = (h & 31).astype(np.int64) - 16
        dy = ((h >> 5) % 17).astype(np.int64) - 8
        kind = ((h >> 12) & 7).astype(np.int64)
        return dx, dy, kind

    def narrowband(self, x, y, seed):
        x = np.asarray(x, dtype=np.int64)
        y = np.asarray(y, dtype=np.int64)
        dx, dy, kind = self.block_motion(x >> 3, y >> 3, seed)
        source_x = np.clip(x + dx, 0, WIDTH - 1)
        source_y = np.clip(y + dy, 0, HEIGHT - 1)
        tracked = self.green(source_x, source_y, seed)
        h = pixel_hash(x, y, seed, 3)
        noise = (h & 3).astype(np.int64)
        block_zone = self.zones[((x >> 3) << 3) // ZONE_WIDTH]
        result = tracked
        result = np.where(kind == BLOCK_NOISY, tracked ^ noise, result)
        result = np.where(kind == BLOCK_SHIFTED, np.minimum(1023, tracked << 1), result)
        independent = (kind >= BLOCK_INDEPENDENT) | (block_zone == ZONE_SWEEP)
        result = np.where(independent, log_uniform(h), result)
        return np.where(block_zone == ZONE_DARK, bright(h), result)

    def images(self, seed):
        y, x = np.mgrid[0:HEIGHT, 0:WIDTH]
        return (self.narrowband(x, y, seed),
                self.green(x, y, seed),
                self.red(x, y, seed))

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

class Tables:
    def __init__(self, calibration, colour_map, threshold):
        self.calibration = np.asarray(calibration, dtype=np.int64).reshape(16, 16)
        self.colour_map = np.asarray(colour_map, dtype=np.int64)
        self.threshold = int(threshold)
        assert self.calibration.min() >= 0 and self.calibration.max() < 128
        assert len(self.colour_map) == 64 and self.colour_map.max() < (1 << 24)
        assert 0 <= self.threshold < (1 << 14)

# ----------------------------------------------------------------------------
# Motion search
# ----------------------------------------------------------------------------

def candidates(lanes=LANES):
    return [(dy, dx) for dy in ROW_OFFSETS for dx in range(-lanes // 2, lanes // 2)]


def search(log_nb, log_green, lanes=LANES):
    rows = BLOCK_ROWS * BLOCK
    pad_x = lanes // 2
    nb = log_nb[np.minimum(np.arange(rows), HEIGHT - 1)].astype(np.int32)
    row_index = np.clip(np.arange(-8, rows + 8), 0, HEIGHT - 1)
    column_index = np.clip(np.arange(-pad_x, WIDTH + pad_x), 0, WIDTH - 1)
    green = log_green[row_index][:, column_index].astype(np.int32)

    sads = np.empty((len(candidates(lanes)), BLOCK_ROWS, BLOCK_COLUMNS), dtype=np.int32)
    for k, (dy, dx) in enumerate(candidates(lanes)):
        shifted = green[8 + dy:8 + dy + rows, pad_x + dx:pad_x + dx + WIDTH]
        difference = np.abs(nb - shifted)
        sads[k] = difference.reshape(BLOCK_ROWS, BLOCK, BLOCK_COLUMNS, BLOCK).sum(axis=(1, 3))

    # Raster-order argmin: numpy keeps the first of equal minima
    best = np.argmin(sads, axis=0)
    table = np.array(candidates(lanes))
    best_dy = table[best, 0]
    best_dx = table[best, 1]
    best_sad = np.take_along_axis(sads, best[None], axis=0)[0]
    return best_dx, best_dy, best_sad, sads

# ----------------------------------------------------------------------------
# Ratio and calibration
# ----------------------------------------------------------------------------

def indices(log_nb, log_green, ratio, best_dx, best_dy):
    y, x = np.mgrid[0:HEIGHT, 0:WIDTH]
    dx = best_dx[y >> 3, x >> 3]
    dy = best_dy[y >> 3, x >> 3]
    source_x = np.clip(x + dx, 0, WIDTH - 1)
    source_y = np.clip(y + dy, 0, HEIGHT - 1)
    a = np.clip(log_nb - log_green[source_y, source_x] + 128, 0, 255)
    b = ratio[source_y, source_x] + 128
    return a.astype(np.int64), b.astype(np.int64)


def widen(code):
    return (code << 1) | (code >> 6)


def interpolate(a, b, calibration):
    expanded = widen(calibration)
    i, j = a >> 4, b >> 4
    wa, wb = a & 15, b & 15
    i1, j1 = np.minimum(i + 1, 15), np.minimum(j + 1, 15)
    total = (expanded[i, j] * (16 - wa) * (16 - wb)
             + expanded[i1, j] * wa * (16 - wb)
             + expanded[i, j1] * (16 - wa) * wb
             + expanded[i1, j1] * wa * wb + 128)
    return total >> 8

# ----------------------------------------------------------------------------
# Smoothing and colour
# ----------------------------------------------------------------------------

def smooth(ratio_pixels):
    rows = np.clip(np.arange(-2, HEIGHT + 2), 0, HEIGHT - 1)
    columns = np.clip(np.arange(-2, WIDTH + 2), 0, WIDTH - 1)
    padded = ratio_pixels[rows][:, columns].astype(np.int64)
    total = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
    for i in range(5):
        for j in range(5):
            total += WEIGHTS[i] * WEIGHTS[j] * padded[i:i + HEIGHT, j:j + WIDTH]
    return (total + 128) >> 8


def colour(smoothed, best_sad, tables):
    y, x = np.mgrid[0:HEIGHT, 0:WIDTH]
    rgb = tables.colour_map[smoothed >> 2]
    live = best_sad[y >> 3, x >> 3] <= tables.threshold
    alpha = np.where(live, 255, 0)
    return ((rgb << 8) | alpha).astype(np.uint32)

# ----------------------------------------------------------------------------
# One field through the pipeline
# ----------------------------------------------------------------------------

class FieldResult:
    def __init__(self, scene, seed, tables, lanes=LANES):
        nb, green, red = scene.images(seed)
        self.log_nb = log2_fixed(nb)
        self.log_green = log2_fixed(green)
        self.ratio = log_ratio(red, green)
        self.best_dx, self.best_dy, self.best_sad, self.sads = search(
            self.log_nb, self.log_green, lanes)
        self.a, self.b = indices(self.log_nb, self.log_green, self.ratio,
                                 self.best_dx, self.best_dy)
        self.ratio_pixels = interpolate(self.a, self.b, tables.calibration)
        self.smoothed = smooth(self.ratio_pixels)
        self.overlay = colour(self.smoothed, self.best_sad, tables)

# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
# Cycle numbers count core_clk rising edges from the start of a run. A
# line's beats are sampled at cycles start to start + length - 1.

class Line:
    def __init__(self, stream, start, seed, row, length=WIDTH, last=WIDTH - 1,
                 first=False):
        self.stream = stream
        self.start = start
        self.seed = seed
        self.row = row
        self.length = length
        self.last = last
        self.first = first

    @property
    def end(self):
        return self.start + self.length


class CoreReset:
    def __init__(self, assert_cycle, release_cycle):
        self.assert_cycle = assert_cycle
        self.release_cycle = release_cycle

    def ignores(self, cycle):
        return self.assert_cycle <= cycle < self.release_cycle + IGNORED_EDGES


# An error in the last eight cycles of a line is charged to the next line
def charged_line(cycle, start):
    return (cycle - start + LATE_CYCLES) // LINE_CYCLES


class Error:
    def __init__(self, bit, line, field_start):
        self.bit = bit
        self.line = line
        self.cycle = field_start + line * LINE_CYCLES


class Field:
    def __init__(self, start, seed, clean):
        self.start = start
        self.seed = seed
        self.clean = clean
        self.errors = []
        self.end = None
        self.cut = None

    @property
    def first_error_line(self):
        return min((e.line for e in self.errors), default=None)

    def forced_from_row(self):
        line = self.first_error_line
        return HEIGHT if line is None else max(0, line - 23)

# ----------------------------------------------------------------------------
# Field start, input checks and engine state
# ----------------------------------------------------------------------------

class Engine:
    """Line-level model of the field start rules and the input checks."""

    def __init__(self, lines, resets, end):
        self.lines = sorted(lines, key=lambda line: line.start)
        self.resets = sorted(resets, key=lambda reset: reset.assert_cycle)
        self.end = end
        self.fields = []
        self.running_changes = []
        self.run()

    def taken(self, cycle):
        return not any(reset.ignores(cycle) for reset in self.resets)

    def last_reset_before(self, cycle):
        previous = [r for r in self.resets if r.assert_cycle <= cycle]
        return previous[-1] if previous else None

    def stream(self, name):
        return [line for line in self.lines if line.stream == name and self.taken(line.start)]

    def beat_at(self, stream, cycle):
        for line in self.stream(stream):
            if line.start <= cycle < line.end and self.taken(cycle):
                return line
        return None

    def run(self):
        nb_lines = self.stream("nb")
        wl_lines = self.stream("wl")
        wl_firsts = [line for line in wl_lines if line.first]
        events = [("reset", r.assert_cycle, r) for r in self.resets]
        events += [("start", line.start, line) for line in nb_lines if line.first]
        events.sort(key=lambda event: (event[1], event[0] != "reset"))

        running = False
        current = None
        for kind, cycle, item in events:
            if cycle >= self.end:
                break
            if kind == "reset":
                if current is not None:
                    current.cut = cycle
                    current.end = cycle
                for field in self.fields:
                    if field.cut is None:
                        field.cut = cycle
                if running:
                    self.running_changes.append((cycle, False))
                running = False
                current = None
                continue

            # Only a white-light start taken since the last core reset counts
            reset = self.last_reset_before(cycle)
            seen_after = reset.release_cycle + IGNORED_EDGES if reset else 0
            near = [w for w in wl_firsts
                    if abs(w.start - cycle) <= START_WINDOW and w.start >= seen_after]
            clean = bool(near)
            if running and cycle - current.start < SHORTEST_FIELD:
                line = charged_line(cycle, current.start)
                current.errors.append(Error(SHORT_FIELD, line, current.start))
                continue
            if not running and not clean:
                continue
            if current is not None:
                current.end = cycle
            current = Field(cycle, item.seed, clean)
            current.wl_first = near[0] if near else None
            if not clean:
                current.errors.append(Error(WL_WINDOW, 0, cycle))
            self.fields.append(current)
            if not running:
                self.running_changes.append((cycle, True))
            running = True

        for field in self.fields:
            if field.end is None:
                field.end = self.end
            self.check(field, nb_lines, wl_lines)

    def check(self, field, nb_lines, wl_lines):
        start, limit = field.start, field.end

        def line_of(cycle):
            return charged_line(cycle, start)

        grid = {start + LINE_CYCLES * y: y for y in range(HEIGHT)}
        for y in range(HEIGHT):
            cycle = start + LINE_CYCLES * y
            if cycle >= limit:
                break
            if self.beat_at("nb", cycle) is None:
                field.errors.append(Error(NB_MISSING, y, start))

        for line in nb_lines:
            if not start <= line.start < limit:
                continue
            if line.start not in grid:
                field.errors.append(Error(LINE_GRID, line_of(line.start), start))

        for line in nb_lines + wl_lines:
            if not start - START_WINDOW <= line.start < limit:
                continue
            wrong = None
            if line.last is not None and line.last < min(line.length, WIDTH) - 1:
                wrong = line.start + line.last
            elif line.length < WIDTH:
                wrong = line.start + line.length
            elif line.last != WIDTH - 1:
                wrong = line.start + WIDTH - 1
            if wrong is not None and wrong < limit:
                field.errors.append(Error(LINE_LENGTH, max(0, line_of(wrong)), start))

        if not field.clean:
            return

        # Rows count from s_wl_tuser and tlast alone. A later s_wl_tuser
        # restarts the count unless it opens the next field.
        row = None
        row_starts = {}
        for line in wl_lines:
            if line.start < field.wl_first.start:
                continue
            if line.start >= limit - START_WINDOW and line.first and line is not field.wl_first:
                break
            if line.start >= limit:
                break
            if line.first:
                row = 0
            if row is None:
                continue
            centre = start + LINE_CYCLES * row
            if row < HEIGHT and abs(line.start - centre) <= START_WINDOW:
                row_starts.setdefault(row, line.start)
            else:
                field.errors.append(Error(WL_WINDOW, max(0, line_of(line.start)), start))
            if line.last is not None:
                row += 1
        for y in range(HEIGHT):
            centre = start + LINE_CYCLES * y
            if centre + START_WINDOW >= limit:
                break
            if y not in row_starts:
                field.errors.append(Error(WL_WINDOW, y, start))

    def running_at(self, cycle):
        state = False
        for change, value in self.running_changes:
            if change <= cycle:
                state = value
        return state

    def status_at(self, cycle, clears=(), excluded=()):
        """Error bits set by detections before cycle, less later clears."""
        reset = self.last_reset_before(cycle)
        since = reset.assert_cycle if reset else -1
        status = 0
        for field in self.fields:
            for error in field.errors:
                if any(error is other for other in excluded):
                    continue
                if since <= error.cycle < cycle:
                    cleared = any(error.cycle < clear_cycle <= cycle and bits & error.bit
                                  for clear_cycle, bits in clears)
                    if not cleared:
                        status |= error.bit
        if self.running_at(cycle):
            status |= RUNNING
        return status

    def detections_near(self, cycle, before, after):
        """Errors whose detection line overlaps cycle - before to cycle + after."""
        reset = self.last_reset_before(cycle)
        since = reset.assert_cycle if reset else -1
        return [error for field in self.fields for error in field.errors
                if error.cycle + LINE_CYCLES > cycle - before and error.cycle <= cycle + after
                and error.cycle >= since]

# ----------------------------------------------------------------------------
# Expected overlay
# ----------------------------------------------------------------------------

class Segment:
    """Consecutive overlay beats of one row, sampled from cycle start on."""

    def __init__(self, start, x0, y, words, colour_checked):
        self.start = start
        self.x0 = x0
        self.y = y
        self.words = words
        self.colour_checked = colour_checked


def expected_segments(engine, results, end):
    segments = []
    for field in engine.fields:
        result = results[field.seed]
        forced = field.forced_from_row() if field.clean else 0
        limit = min(end, field.cut if field.cut is not None else end)
        for y in range(HEIGHT):
            row_start = field.start + LATENCY + LINE_CYCLES * y
            if row_start >= limit:
                break
            count = min(WIDTH, limit - row_start)
            words = result.overlay[y, :count].copy()
            checked = y < forced
            if not checked:
                words = np.zeros(count, dtype=np.uint32)
            segments.append(Segment(row_start, 0, y, words, checked))
    segments.sort(key=lambda s: s.start)
    for first, second in zip(segments, segments[1:]):
        assert first.start + len(first.words) <= second.start, "overlay rows overlap"
    return segments
