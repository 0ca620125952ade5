# ============================================================================
# engine.py : results model of the sparse matrix-vector engine
# ============================================================================

from fp32 import add, multiply

LANES          = 4
ENTRY_BITS     = 64
ROWS_PER_BLOCK = 1024
WINDOW_COLUMNS = 128
X_BEATS        = 64
DRAIN_BEATS    = ROWS_PER_BLOCK // 4

VALUE_MASK   = 0xFFFFFFFF
ROW_LSB      = 32
ROW_MASK     = 0x3FF
COLUMN_LSB   = 42
COLUMN_MASK  = 0x7F
END_OF_BLOCK = 49
ENTRY_VALID  = 50
RESERVED_LSB = 51


class CaseError(ValueError):
    pass


# ----------------------------------------------------------------------------
# Beat fields
# ----------------------------------------------------------------------------

def make_entry(value=0, row=0, column=0, end=False, valid=True):
    return ((value & VALUE_MASK)
            | (row << ROW_LSB)
            | (column << COLUMN_LSB)
            | (int(end) << END_OF_BLOCK)
            | (int(valid) << ENTRY_VALID))


def make_beat(entries):
    if len(entries) > LANES:
        raise CaseError("a beat holds four entries")
    beat = 0
    for lane, entry in enumerate(entries):
        beat |= entry << (ENTRY_BITS * lane)
    return beat


def split_entry(entry):
    return {
        "value":  entry & VALUE_MASK,
        "row":    (entry >> ROW_LSB) & ROW_MASK,
        "column": (entry >> COLUMN_LSB) & COLUMN_MASK,
        "end":    (entry >> END_OF_BLOCK) & 1,
        "valid":  (entry >> ENTRY_VALID) & 1,
        "reserved": entry >> RESERVED_LSB,
    }


def beat_entries(beat):
    mask = (1 << ENTRY_BITS) - 1
    return [split_entry((beat >> (ENTRY_BITS * lane)) & mask) for lane in range(LANES)]


def make_x_beats(window):
    if len(window) != WINDOW_COLUMNS:
        raise CaseError("a window holds 128 values")
    return [window[2 * j] | (window[2 * j + 1] << 32) for j in range(X_BEATS)]


def x_windows(x_beats):
    if len(x_beats) % X_BEATS:
        raise CaseError("x beats are not a whole number of windows")
    windows = []
    for start in range(0, len(x_beats), X_BEATS):
        window = []
        for beat in x_beats[start:start + X_BEATS]:
            window.append(beat & VALUE_MASK)
            window.append((beat >> 32) & VALUE_MASK)
        windows.append(window)
    return windows


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:

    def __init__(self, x_beats, counts):
        self.windows = x_windows(x_beats)
        self.counts = list(counts)
        self.sums = [0] * ROWS_PER_BLOCK
        self.column_block = 0
        self.blocks_done = 0
        self.row_block = 0
        self.drained = []
        self.products = [[] for _ in range(ROWS_PER_BLOCK)]

    def count(self):
        if self.row_block >= len(self.counts):
            raise CaseError(f"no column-block count for row block {self.row_block}")
        count = self.counts[self.row_block]
        if count < 1:
            raise CaseError("a column-block count is at least 1")
        return count

    def window(self):
        if self.column_block >= len(self.windows):
            raise CaseError(f"no x window for column block {self.column_block}")
        return self.windows[self.column_block]

    def accept(self, beat):
        ended = False
        for lane, entry in enumerate(beat_entries(beat)):
            if entry["reserved"]:
                raise CaseError(f"reserved bits set in lane {lane}")

            # entries above the end of block must be padding
            if ended:
                if entry["valid"] or entry["end"]:
                    raise CaseError(f"lane {lane} follows the end of block")
                continue

            if entry["valid"]:
                product = multiply(entry["value"], self.window()[entry["column"]])
                row = entry["row"]
                self.sums[row] = add(self.sums[row], product)
                self.products[row].append(product)

            if entry["end"]:
                self.window()
                ended = True

        if ended:
            self.end_column_block()

    def end_column_block(self):
        self.column_block += 1
        self.blocks_done += 1
        if self.blocks_done == self.count():
            self.drain()

    def drain(self):
        for k in range(DRAIN_BEATS):
            data = 0
            for part in range(4):
                data |= self.sums[4 * k + part] << (32 * part)
            self.drained.append((data, k == DRAIN_BEATS - 1))
        self.sums = [0] * ROWS_PER_BLOCK
        self.products = [[] for _ in range(ROWS_PER_BLOCK)]
        self.blocks_done = 0
        self.row_block += 1


def run(beats, x_beats, counts):
    engine = Engine(x_beats, counts)
    for beat in beats:
        engine.accept(beat)

    if engine.blocks_done:
        raise CaseError("the beats end inside a row block")
    if engine.column_block != len(engine.windows):
        raise CaseError(f"{len(engine.windows)} x windows for {engine.column_block} column blocks")
    if engine.row_block != len(engine.counts):
        raise CaseError(f"{len(engine.counts)} counts for {engine.row_block} row blocks")
    return engine.drained
