import argparse
import sys

# LANE WORD
KIND_IDLE = 0
KIND_HEADER = 1
KIND_PIXEL = 2
KIND_LAST = 3
LANE_RESET = -1

# PACKET HEADER FLAGS
FLAG_TIMEOUT = 24
FLAG_LOST_WORDS = 25
FLAG_RESET = 26
FLAG_OVERFLOW = 27
FLAG_MISMATCH = 28
FLAG_LOST_LAST = 29
LANES_SHIFT = 30

SUM_WIDTH = 22
WEIGHT_SUM_WIDTH = 10
PACKET_BEATS = 64
MAX_CONTRIBUTORS = 4
REMEMBERED_FAILURES = 12


def header_word(tile, count):
    return (KIND_HEADER << 28) | ((tile & 0xFFFF) << 12) | ((count & 0x7) << 9)


def pixel_word(intensity, weight, address, last=False):
    kind = KIND_LAST if last else KIND_PIXEL
    return (kind << 28) | ((intensity & 0xFFF) << 16) | ((weight & 0xFF) << 8) | (address & 0xFF)


def idle_word():
    return 0


def word_kind(word):
    return (word >> 28) & 0x3


# NORMALIZATION AND PYRAMID
def normalize(weighted_sum, weight_sum):
    if weight_sum == 0:
        return 0
    return min(4095, (weighted_sum + weight_sum // 2) // weight_sum)


def reduce_level(values, size):
    half = size // 2
    level = [[0] * half for _ in range(half)]
    for i in range(half):
        for j in range(half):
            total = (values[2 * i][2 * j] + values[2 * i][2 * j + 1]
                     + values[2 * i + 1][2 * j] + values[2 * i + 1][2 * j + 1])
            level[i][j] = (total + 2) // 4
    return level


def band_values(full):
    """The 336 values of a packet in band order, from a 16x16 list of full-resolution rows."""
    level8 = reduce_level(full, 16)
    level4 = reduce_level(level8, 8)
    values = []
    for group in range(4):
        values += full[4 * group]
        values += full[4 * group + 1]
        values += level8[2 * group]
        values += full[4 * group + 2]
        values += full[4 * group + 3]
        values += level8[2 * group + 1]
        values += level4[group]
    return values


def pack_beats(header, values):
    payload = 0
    for index, value in enumerate(values):
        payload |= (value & 0xFFF) << (12 * index)
    beats = [header]
    for beat in range(PACKET_BEATS - 1):
        beats.append((payload >> (64 * beat)) & 0xFFFF_FFFF_FFFF_FFFF)
    return beats


# TILES
class Tile:
    def __init__(self, tile_id, expected):
        self.tile_id = tile_id
        self.expected = expected
        self.arrivals = 0
        self.flags = set()
        self.lanes = 0
        self.weighted = [0] * 256
        self.weights = [0] * 256
        self.pixels = 0

    def add(self, intensity, weight, address):
        weighted = self.weighted[address] + weight * intensity
        total = self.weights[address] + weight
        if weighted >> SUM_WIDTH or total >> WEIGHT_SUM_WIDTH:
            self.flags.add(FLAG_OVERFLOW)
        self.weighted[address] = weighted & ((1 << SUM_WIDTH) - 1)
        self.weights[address] = total & ((1 << WEIGHT_SUM_WIDTH) - 1)
        self.pixels += 1

    def packet(self):
        full = [[normalize(self.weighted[16 * row + column], self.weights[16 * row + column])
                 for column in range(16)] for row in range(16)]
        header = self.tile_id | (self.expected << 16) | (self.arrivals << 19) | (self.lanes << LANES_SHIFT)
        for flag in self.flags:
            header |= 1 << flag
        return Packet(self.tile_id, self.expected, self.arrivals, sorted(self.flags), self.lanes,
                      band_values(full), pack_beats(header, band_values(full)), self.pixels)


class Packet:
    def __init__(self, tile_id, expected, arrivals, flags, lanes, values, beats, pixels):
        self.tile_id = tile_id
        self.expected = expected
        self.arrivals = arrivals
        self.flags = flags
        self.lanes = lanes
        self.values = values
        self.beats = beats
        self.pixels = pixels


class Lane:
    def __init__(self):
        self.open = False
        self.tile = None
        self.dropped = 0


class Compositor:
    def __init__(self):
        self.lanes = [Lane() for _ in range(4)]
        self.open_tiles = {}
        self.failed = []
        self.packets = []
        self.malformed = 0
        self.late = 0

    def arrive(self, tile, flag=None):
        if tile is None or self.open_tiles.get(tile.tile_id) is not tile:
            return
        tile.arrivals += 1
        if flag is not None:
            tile.flags.add(flag)
        if tile.arrivals == tile.expected:
            self.finish(tile)

    def finish(self, tile):
        del self.open_tiles[tile.tile_id]
        if FLAG_MISMATCH in tile.flags or FLAG_TIMEOUT in tile.flags:
            self.failed = (self.failed + [tile.tile_id])[-REMEMBERED_FAILURES:]
        self.packets.append(tile.packet())

    def header(self, lane_number, tile_id, count):
        if count == 0 or count > MAX_CONTRIBUTORS:
            self.malformed += 1
            return None
        if tile_id in self.failed:
            self.late += 1
            return None
        tile = self.open_tiles.get(tile_id)
        if tile is None:
            tile = Tile(tile_id, count)
            self.open_tiles[tile_id] = tile
        elif count != tile.expected:
            tile.flags.add(FLAG_MISMATCH)
        tile.lanes |= 1 << lane_number
        return tile

    def word(self, lane_number, word):
        lane = self.lanes[lane_number]
        if word == LANE_RESET:
            if lane.open:
                self.arrive(lane.tile, FLAG_RESET)
            lane.open = False
            lane.tile = None
            return
        kind = word_kind(word)
        if kind == KIND_IDLE:
            return
        if kind == KIND_HEADER:
            if lane.open:
                self.arrive(lane.tile, FLAG_LOST_LAST)
            lane.open = True
            lane.tile = self.header(lane_number, (word >> 12) & 0xFFFF, (word >> 9) & 0x7)
            return
        tile = lane.tile if lane.open else None
        if tile is None or self.open_tiles.get(tile.tile_id) is not tile:
            lane.dropped += 1
        else:
            tile.add((word >> 16) & 0xFFF, (word >> 8) & 0xFF, word & 0xFF)
        if kind == KIND_LAST and lane.open:
            lane.open = False
            lane.tile = None
            self.arrive(tile)

    def time_out(self):
        for tile in list(self.open_tiles.values()):
            tile.flags.add(FLAG_TIMEOUT)
            self.finish(tile)


def run(lanes, time_out_open_tiles=False):
    """Expected packets, in completion order, and the counters, from per-lane word lists.

    The lanes are merged by word position: word i of every lane is taken as arriving in the same cycle,
    and the lanes are served in order of their number within that cycle. What depends on real time is
    left out: slot exhaustion and the wait of a header for a free slot, lane FIFO overflow (lost words),
    the slot time-out and the expiry of LATE_WINDOW, the drain and the stream output. A tile that completes
    is taken as gone at once, so a later header of its ID opens a new tile, and a remembered failed tile ID
    is never forgotten. A lane reset is given as LANE_RESET in a lane's list. Tiles still open at the end
    are sent as timed out when asked for.
    """
    compositor = Compositor()
    length = max(len(words) for words in lanes)
    for position in range(length):
        for lane_number, words in enumerate(lanes):
            if position < len(words):
                compositor.word(lane_number, words[position])
    if time_out_open_tiles:
        compositor.time_out()
    return compositor


# COMMAND LINE
def read_lanes(path):
    """Lane words from a case file: the row count, then rows {lane 3, lane 2, lane 1, lane 0} of 30 bits each.

    A row may carry a lane reset mask above the words, bit 120 + k for lane k, which stands for LANE_RESET
    in that lane's list.
    """
    entries = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                entries.append(int(text, 16))
    if not entries or entries[0] != len(entries) - 1:
        raise ValueError(f"{path}: row count does not match the rows")
    return [[LANE_RESET if (row >> (120 + lane)) & 1 else (row >> (30 * lane)) & 0x3FFF_FFFF for row in entries[1:]]
            for lane in range(4)]


def main():
    parser = argparse.ArgumentParser(description="Expected packets of the tile compositor from lane words.")
    parser.add_argument("lanes", help="lane case file, as written by scripts/make_cases.py")
    parser.add_argument("--time-out", action="store_true", help="send tiles left open as timed out")
    arguments = parser.parse_args()
    lanes = read_lanes(arguments.lanes)
    compositor = run(lanes, arguments.time_out)
    for packet in compositor.packets:
        flags = ",".join(str(flag) for flag in packet.flags) or "-"
        print(f"tile {packet.tile_id:04x} expected {packet.expected} arrivals {packet.arrivals} flags {flags} "
              f"lanes {packet.lanes:04b}")
    print(f"packets {len(compositor.packets)} malformed {compositor.malformed} late {compositor.late} "
          f"dropped {sum(lane.dropped for lane in compositor.lanes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
