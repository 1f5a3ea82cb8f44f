import numpy as np

# GEOMETRY
NOZZLES = 4096
BEATS_PER_LINE = 512
GROUPS = 512
COLUMNS = 2048
LANES = 4


def rows_of_page(lines):
    return (lines + 1) // 2


def nozzle_entries(nozzle_words):
    """Split the four partitions' 256x64 nozzle tables into dx, dy and gain per nozzle."""
    words = np.asarray(nozzle_words, dtype=np.uint64).reshape(LANES, 256)
    n = np.arange(NOZZLES)
    lane = n % 4
    k = n // 4
    entry = (words[lane, k // 4] >> (16 * (k % 4)).astype(np.uint64)) & np.uint64(0xFFFF)
    entry = entry.astype(np.int64)
    dx = entry & 31
    dx = np.where(dx >= 16, dx - 32, dx)
    dy = (entry >> 5) & 31
    dy = np.where(dy >= 16, dy - 32, dy)
    gain = (entry >> 10) & 63
    return dx, dy, gain


def profile_weights(profile_entries):
    """Profile entries as 128-bit integers, returned as weights [entry][row][column]."""
    weights = np.zeros((256, 4, 4), dtype=np.int64)
    for e, value in enumerate(profile_entries):
        for i in range(4):
            for j in range(4):
                weights[e, i, j] = (int(value) >> (8 * (4 * i + j))) & 0xFF
    return weights


def dot_sizes(dots, lines):
    beats = np.asarray(dots, dtype=np.int64).reshape(lines, BEATS_PER_LINE)
    shifts = 2 * np.arange(8)
    sizes = (beats[:, :, None] >> shifts[None, None, :]) & 3
    return sizes.reshape(lines, NOZZLES)


def render(nozzle_words, profile_entries, lines, dots):
    """Reference stream of one page as a list of 32-bit words, rows 0..R-1, groups 0..511."""
    dx, dy, gain = nozzle_entries(nozzle_words)
    weights = profile_weights(profile_entries)
    sizes = dot_sizes(dots, lines)
    rows = rows_of_page(lines)
    image = np.zeros((rows, COLUMNS), dtype=np.int64)
    n = np.arange(NOZZLES)
    x = 4 * n + dx
    column0 = (x >> 3) - 1
    px = x & 7

    for line in range(lines):
        size = sizes[line]
        fire = (size > 0) & (gain > 0)
        if not fire.any():
            continue
        y = 4 * line + dy
        row0 = (y >> 3) - 1
        py = y & 7
        entry = (size - 1) * 64 + py * 8 + px
        scaled = np.minimum(255, (weights[entry] * gain[:, None, None] + 16) >> 5)
        for i in range(4):
            row = row0 + i
            for j in range(4):
                column = column0 + j
                keep = fire & (row >= 0) & (row < rows) & (column >= 0) & (column < COLUMNS)
                np.add.at(image, (row[keep], column[keep]), scaled[keep, i, j])

    image = np.minimum(image, 255)
    pixels = image.reshape(rows, GROUPS, 4)
    words = pixels[:, :, 0] | (pixels[:, :, 1] << 8) | (pixels[:, :, 2] << 16) | (pixels[:, :, 3] << 24)
    return [int(word) for word in words.reshape(-1)]
