#!/usr/bin/env python3
import argparse
import os
import sys

TILE = 32
LABELS = 1024
COLUMN_RUN_MAX = 127

# REGISTERS
ADDRESS_COMMIT = 0x01
ADDRESS_WIDTH = 0x02
ADDRESS_HEIGHT = 0x03
ADDRESS_GRADIENT = 0x04
ADDRESS_MIN_RUN = 0x05
ADDRESS_MODULE = 0x06
ADDRESS_DENSITY = 0x07
ADDRESS_CORNER = 0x08
ADDRESS_NOISE = 0x09

RESET_REGISTERS = {
    ADDRESS_WIDTH: 127,
    ADDRESS_HEIGHT: 4095,
    ADDRESS_GRADIENT: 32,
    ADDRESS_MIN_RUN: 4,
    ADDRESS_MODULE: 8,
    ADDRESS_DENSITY: 24,
    ADDRESS_CORNER: 16,
    ADDRESS_NOISE: 32,
}

REGISTER_MASKS = {
    ADDRESS_WIDTH: 0x7F,
    ADDRESS_HEIGHT: 0xFFF,
    ADDRESS_GRADIENT: 0xFF,
    ADDRESS_MIN_RUN: 0xF,
    ADDRESS_MODULE: 0xFF,
    ADDRESS_DENSITY: 0x3FF,
    ADDRESS_CORNER: 0xFF,
    ADDRESS_NOISE: 0xFF,
}

CLASS_NONE = 0
CLASS_1D = 1
CLASS_2D = 2
CLASS_NAMES = {CLASS_NONE: "none", CLASS_1D: "1D", CLASS_2D: "2D"}

FIELDS = ("row_bin1", "row_bin2", "row_bin34", "corners",
          "col_bin1", "col_bin2", "col_bin34", "col_out")
ROW_BIN1, ROW_BIN2, ROW_BIN34, CORNERS, COL_BIN1, COL_BIN2, COL_BIN34, COL_OUT = range(8)

REVISIONS = ("a", "b", "b1")
ORIENTED = ("b", "b1")
ANGLE_FIELDS = ("angle0", "angle1", "angle2", "angle3")
VOTE_FIELDS = ("V0", "V1", "V2", "V3")
ORIENTATION_FLAT = 3


def sat8(value):
    return min(value, 255)


def sat16(value):
    return min(value, 65535)


def clamp(value, low, high):
    return max(low, min(value, high))


# CONFIGURATION
class Config:
    def __init__(self, registers):
        self.width = TILE * (registers[ADDRESS_WIDTH] + 1)
        self.height = registers[ADDRESS_HEIGHT] + 1
        self.gradient = registers[ADDRESS_GRADIENT]
        self.min_run = registers[ADDRESS_MIN_RUN]
        self.module = registers[ADDRESS_MODULE]
        self.density = registers[ADDRESS_DENSITY]
        self.corner = registers[ADDRESS_CORNER]
        self.noise = registers[ADDRESS_NOISE]

    def describe(self):
        return (f"W={self.width} H={self.height} T={self.gradient} M={self.min_run} "
                f"E0={self.module} D={self.density} K={self.corner} Q={self.noise}")


def write_register(registers, address, data):
    if address not in REGISTER_MASKS:
        return
    value = data & REGISTER_MASKS[address]
    # The stored value is clamped after the field is masked, so 0x13 stores 4.
    if address in (ADDRESS_MIN_RUN, ADDRESS_MODULE):
        value = max(value, 4)
    if address == ADDRESS_DENSITY:
        value = max(value, 1)
    registers[address] = value


class RegisterSide:
    def __init__(self):
        self.registers = dict(RESET_REGISTERS)
        self.committed = Config(self.registers)

    def step(self, address, data):
        if address == ADDRESS_COMMIT:
            if data & 1:
                self.committed = Config(self.registers)
        else:
            write_register(self.registers, address, data)


# THRESHOLDING
def polarities(pixels, threshold):
    s = [pixels[0] >> 7]
    for x in range(1, len(pixels)):
        g = pixels[x] - pixels[x - 1]
        if g > threshold:
            s.append(1)
        elif g < -threshold:
            s.append(0)
        else:
            s.append(s[x - 1])
    return s


# RUNS
class Run:
    __slots__ = ("start", "width", "polarity", "label", "parent", "parent_start", "split",
                 "merge", "ends", "children", "start_corner", "corners", "bin")

    def __init__(self, start, width, polarity):
        self.start = start
        self.width = width
        self.polarity = polarity
        self.label = None
        self.parent = None
        self.parent_start = None
        self.split = 0
        self.merge = 0
        self.ends = 0
        self.children = 0
        self.start_corner = 0
        self.corners = 0
        self.bin = 0

    @property
    def end(self):
        return self.start + self.width - 1

    @property
    def angle(self):
        """Angle bin of the run's pair, None when the run forms no counting pair. The width
        bin must be set first."""
        if self.parent_start is None or self.start < 1 or self.parent_start < 1:
            return None
        if self.split or self.bin == 0:
            return None
        return angle_bin(self.start - self.parent_start)

    @property
    def angle_b1(self):
        """Angle bin by the pair rule of B1: a pair with a displacement of at most 63 counts only
        when the displacement is less than the run's width."""
        found = self.angle
        if found is None:
            return None
        displacement = self.start - self.parent_start
        if 1 <= displacement <= 63 and self.width <= 63 and displacement >= self.width:
            return None
        return found

    def pair_angle(self, revision):
        return self.angle_b1 if revision == "b1" else self.angle


def find_runs(s, min_run):
    length = len(s)
    starts = [0]
    run_start, run_polarity = 0, s[0]
    for x in range(1, length - min_run + 1):
        other = 1 - run_polarity
        if x - run_start < min_run or s[x] != other:
            continue
        if all(s[x + k] == other for k in range(1, min_run)):
            starts.append(x)
            run_start, run_polarity = x, other

    runs = []
    polarity = s[0]
    for k, start in enumerate(starts):
        stop = starts[k + 1] if k + 1 < len(starts) else length
        runs.append(Run(start, stop - start, polarity))
        polarity = 1 - polarity
    return runs


def run_polarities(runs):
    q = []
    for run in runs:
        q.extend([run.polarity] * run.width)
    return q


# ASSOCIATION
class LabelCounter:
    def __init__(self):
        self.next_label = 0

    def take(self):
        label = self.next_label
        self.next_label = (self.next_label + 1) % LABELS
        return label


def finish_run(run, y, labels):
    if run.parent is not None:
        run.label = run.parent
    else:
        run.label = labels.take()
        run.start_corner = 1 if y >= 1 else 0
    run.corners = run.start_corner + run.ends + run.merge + run.split


def associate(current, previous, y, labels):
    """Label the runs of row y against those of row y-1 and count their corners.

    Returns the runs in the order in which they were finished."""
    finished = []
    if y == 0 or previous is None:
        for run in current:
            finish_run(run, 0, labels)
            finished.append(run)
        return finished

    for p in previous:
        p.children = 0
    i, j = 0, 0
    n, m = len(current), len(previous)
    while i < n and j < m:
        c, p = current[i], previous[j]
        if c.polarity == p.polarity:
            if c.parent is None:
                c.parent = p.label
                c.parent_start = p.start
                if p.children >= 1:
                    c.split = 1
            elif p.label != c.parent:
                c.merge = 1
            p.children += 1
        ec, ep = c.end, p.end
        if ep <= ec:
            if p.children == 0:
                c.ends += 1
            j += 1
        if ec <= ep:
            finish_run(c, y, labels)
            finished.append(c)
            i += 1

    # Not reached with rows that both start at 0 and the current row no longer than the previous.
    while i < n:
        finish_run(current[i], y, labels)
        finished.append(current[i])
        i += 1
    return finished


# BINS AND ESTIMATES
def width_bin(width, estimate):
    a = 32 * width
    if estimate <= a < 3 * estimate:
        return 1
    if 3 * estimate <= a < 5 * estimate:
        return 2
    if 5 * estimate <= a < 7 * estimate:
        return 3
    if 7 * estimate <= a < 9 * estimate:
        return 4
    return 0


def width_step(width, estimate):
    a = 32 * width
    if a < estimate:
        return -1
    if width_bin(width, estimate) == 1:
        if 16 * width > estimate:
            return 1
        if 16 * width < estimate:
            return -1
    return 0


class RowPath:
    def __init__(self, module):
        self.estimate = 16 * module

    def bin_run(self, width):
        found = width_bin(width, self.estimate)
        self.estimate = clamp(self.estimate + 4 * width_step(width, self.estimate), 64, 4095)
        return found


class ColumnPath:
    def __init__(self, module):
        self.estimate = 16 * module

    def bin_beat(self, lengths):
        found = [width_bin(length, self.estimate) for length in lengths]
        total = sum(width_step(length, self.estimate) for length in lengths)
        self.estimate = clamp(self.estimate + 4 * total, 64, 4095)
        return found


class ColumnTracker:
    def __init__(self):
        self.last_polarity = [0] * 4096
        self.run_length = [0] * 4096

    def row(self, q, y, column_path):
        """Returns the column events of the row as (x, length, bin), beat by beat."""
        lp, rl = self.last_polarity, self.run_length
        if y == 0:
            for x in range(len(q)):
                lp[x] = q[x]
                rl[x] = 1
            return []

        events = []
        for beat_start in range(0, len(q), 4):
            beat = []
            for x in range(beat_start, min(beat_start + 4, len(q))):
                if q[x] == lp[x]:
                    rl[x] = min(rl[x] + 1, COLUMN_RUN_MAX)
                else:
                    beat.append((x, rl[x]))
                    lp[x] = q[x]
                    rl[x] = 1
            if beat:
                bins = column_path.bin_beat([length for _, length in beat])
                events.extend((x, length, found) for (x, length), found in zip(beat, bins))
        return events


# ANGLE BINS
def angle_bin(displacement):
    if displacement == 0:
        return 0
    if 1 <= displacement <= 2:
        return 1
    if -2 <= displacement <= -1:
        return 2
    return 3


def dominant(counts):
    """Bin of the largest count, the smallest of equal ones, None when all are zero."""
    if not any(counts):
        return None
    return counts.index(max(counts))


def orientation(votes):
    found = dominant(votes)
    return ORIENTATION_FLAT if found is None else found


# TILE RECORDS
def add(record, field, amount):
    record[field] = sat8(record[field] + amount)


def charge_row_run(record, run):
    if run.bin == 1:
        add(record, ROW_BIN1, 1)
    elif run.bin == 2:
        add(record, ROW_BIN2, 1)
    elif run.bin in (3, 4):
        add(record, ROW_BIN34, 1)
    add(record, CORNERS, run.corners)


def charge_angle(angles, run, revision="b"):
    found = run.pair_angle(revision)
    if found is not None:
        angles[found] = sat8(angles[found] + 1)


def charge_column_event(record, found):
    if found == 1:
        add(record, COL_BIN1, 1)
    elif found == 2:
        add(record, COL_BIN2, 1)
    elif found in (3, 4):
        add(record, COL_BIN34, 1)
    else:
        add(record, COL_OUT, 1)


# CLASSES AND SCORES
def classify(record, config):
    gr = record[ROW_BIN1] + record[ROW_BIN2] + record[ROW_BIN34]
    gc = record[COL_BIN1] + record[COL_BIN2] + record[COL_BIN34]
    corners, col_out = record[CORNERS], record[COL_OUT]
    d, k, q = config.density, config.corner, config.noise
    if gr >= d and gc >= d and corners >= k:
        kind = CLASS_2D
    elif (gr >= d or gc >= d) and corners < k and col_out < q:
        kind = CLASS_1D
    else:
        kind = CLASS_NONE
    return kind, sat8(gr + gc)


# REGIONS
class Region:
    def __init__(self, kind, tile_row, column, score, vote=None):
        self.kind = kind
        self.x0 = self.x1 = column
        self.y0 = self.y1 = tile_row
        self.score = score
        self.tiles = 1
        self.votes = [1 if k == vote else 0 for k in range(4)]

    def absorb(self, other):
        self.x0 = min(self.x0, other.x0)
        self.x1 = max(self.x1, other.x1)
        self.y0 = min(self.y0, other.y0)
        self.y1 = max(self.y1, other.y1)
        self.score += other.score
        self.tiles += other.tiles
        self.votes = [mine + theirs for mine, theirs in zip(self.votes, other.votes)]

    @property
    def orientation(self):
        return orientation(self.votes)


class RegionTable:
    """Regions of one frame as sets of tiles joined through shared edges."""

    def __init__(self):
        self.parent = {}
        self.region = {}
        self.previous_row = {}

    def find(self, tile):
        while self.parent[tile] != tile:
            self.parent[tile] = self.parent[self.parent[tile]]
            tile = self.parent[tile]
        return tile

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra == rb:
            return
        self.parent[rb] = ra
        self.region[ra].absorb(self.region.pop(rb))

    def add_tile_row(self, tile_row, classes, scores, angles=None):
        """Adds tile row R and returns the regions that ended at R-1, in proposal order."""
        row = {}
        for t, kind in enumerate(classes):
            if kind == CLASS_NONE:
                continue
            tile = (tile_row, t)
            self.parent[tile] = tile
            vote = dominant(angles[t]) if angles is not None else None
            self.region[tile] = Region(kind, tile_row, t, scores[t], vote)
            row[t] = kind
            if row.get(t - 1) == kind:
                self.join((tile_row, t - 1), tile)
            if self.previous_row.get(t) == kind:
                self.join((tile_row - 1, t), tile)

        continuing = {self.find((tile_row, t)) for t in row}
        ended = self.regions_of_row(tile_row - 1, self.previous_row, exclude=continuing)
        self.previous_row = row
        return ended

    def regions_of_row(self, tile_row, row, exclude=()):
        found, seen = [], set()
        for t in sorted(row):
            root = self.find((tile_row, t))
            if root in seen or root in exclude:
                continue
            seen.add(root)
            found.append(self.region[root])
        return found

    def open_regions(self, tile_row):
        return self.regions_of_row(tile_row, self.previous_row)


def proposal_word(region, frame_number, revision="a"):
    orientation_field = region.orientation if revision in ORIENTED else 0
    return (region.x0
            | region.y0 << 7
            | region.x1 << 14
            | region.y1 << 21
            | region.kind << 28
            | orientation_field << 30
            | sat16(region.score) << 32
            | sat8(region.tiles) << 48
            | (frame_number % 16) << 56)


def decode_proposal(word):
    return {
        "x0": word & 0x7F,
        "y0": (word >> 7) & 0x7F,
        "x1": (word >> 14) & 0x7F,
        "y1": (word >> 21) & 0x7F,
        "class": (word >> 28) & 0x3,
        "orientation": (word >> 30) & 0x3,
        "score": (word >> 32) & 0xFFFF,
        "tiles": (word >> 48) & 0xFF,
        "frame": (word >> 56) & 0xF,
        "reserved": (word >> 60) & 0xF,
    }


# FRAMES AND ROWS
END_NORMAL = "normal"
END_EOL = "eol error"
END_SOF_IN_ROW = "sof error in a row"
END_SOF_AT_ROW = "sof error at a row start"


class Frame:
    def __init__(self, number, config, first_beat):
        self.number = number
        self.config = config
        self.first_beat = first_beat
        self.rows = []                 # (pixels, index of the row's last beat)
        self.end = None
        self.proposals = []
        self.tile_rows = []            # dump data, one dict a tile row


def split_frames(beats, config_steps, counts):
    """Applies the frame rules to the beat stream and returns the frames it holds."""
    steps = sorted(config_steps, key=lambda step: step[0])
    register_side = RegisterSide()
    next_step = 0
    frames = []
    frame = None
    pixels = []
    column = 0

    def close_row(last_beat):
        frame.rows.append((pixels, last_beat))

    for index, beat in enumerate(beats):
        while next_step < len(steps) and steps[next_step][0] <= index:
            register_side.step(steps[next_step][1], steps[next_step][2])
            next_step += 1
        data = beat & 0xFFFFFFFF
        sof = (beat >> 32) & 1
        eol = (beat >> 33) & 1

        if frame is not None and sof:
            counts["sof_errors"] += 1
            if column > 0:
                close_row(index - 1)
                frame.end = END_SOF_IN_ROW
            else:
                frame.end = END_SOF_AT_ROW
            counts["frames_ended"] += 1
            frame = None

        if frame is None:
            if not sof:
                continue
            frame = Frame(counts["frames_started"], register_side.committed, index)
            counts["frames_started"] += 1
            frames.append(frame)
            pixels = []
            column = 0

        pixels.extend((data >> (8 * lane)) & 0xFF for lane in range(4))
        last_column = frame.config.width // 4 - 1
        if not eol and column < last_column:
            column += 1
            continue

        close_row(index)
        row_is_short = column < last_column
        pixels = []
        column = 0
        if row_is_short or not eol:
            counts["eol_errors"] += 1
            frame.end = END_EOL
        elif len(frame.rows) == frame.config.height:
            frame.end = END_NORMAL
        else:
            continue
        counts["frames_ended"] += 1
        frame = None

    return frames


# ENGINE
class Engine:
    def __init__(self, revision="a"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.columns = ColumnTracker()
        self.counts = {"frames_started": 0, "frames_ended": 0, "sof_errors": 0,
                       "eol_errors": 0, "proposals": 0}
        self.proposals = []            # (word, tlast)
        self.batches = []              # index of the beat that completes the batch
        self.frames = []

    def run(self, beats, config_steps):
        self.frames = split_frames(beats, config_steps, self.counts)
        for frame in self.frames:
            self.process_frame(frame)
        self.counts["proposals"] = len(self.proposals)
        return self

    def send(self, frame, regions, last_beat):
        if not regions:
            return
        for k, region in enumerate(regions):
            word = proposal_word(region, frame.number, self.revision)
            tlast = 1 if k == len(regions) - 1 else 0
            self.proposals.append((word, tlast))
            frame.proposals.append((word, tlast))
        self.batches.append(last_beat)

    def process_frame(self, frame):
        config = frame.config
        tiles_per_row = config.width // TILE
        row_path = RowPath(config.module)
        column_path = ColumnPath(config.module)
        labels = LabelCounter()
        regions = RegionTable()
        previous = None
        records = None
        angles = None
        frame.row_dump = []

        row_count = len(frame.rows)
        last_tile_row = (row_count - 1) // TILE if row_count else -1
        for y, (pixels, last_beat) in enumerate(frame.rows):
            tile_row = y // TILE
            if y % TILE == 0:
                records = [[0] * len(FIELDS) for _ in range(tiles_per_row)]
                angles = [[0] * len(ANGLE_FIELDS) for _ in range(tiles_per_row)]

            # row path
            s = polarities(pixels, config.gradient)
            current = find_runs(s, config.min_run)
            for run in associate(current, previous, y, labels):
                run.bin = row_path.bin_run(run.width)
                charge_row_run(records[run.start // TILE], run)
                if self.revision in ORIENTED:
                    charge_angle(angles[run.start // TILE], run, self.revision)

            # column path
            events = self.columns.row(run_polarities(current), y, column_path)
            for x, length, found in events:
                charge_column_event(records[x // TILE], found)
            frame.row_dump.append((y, current, events, row_path.estimate, column_path.estimate))
            previous = current

            # merge at the end of a tile row
            frame_ends_here = frame.end is not None and y == row_count - 1
            tile_row_full = y % TILE == TILE - 1
            if not (tile_row_full or frame_ends_here):
                continue
            merged_as_last = frame_ends_here and not (tile_row_full and frame.end == END_SOF_AT_ROW)
            self.merge_tile_row(frame, regions, tile_row, records, angles, merged_as_last,
                                last_beat)

        # The frame's end was seen only at the next sof, after its last tile row had been
        # merged as an inner one, so the regions still open are sent by themselves.
        if frame.end == END_SOF_AT_ROW and row_count % TILE == 0 and row_count > 0:
            self.send(frame, regions.open_regions(last_tile_row), frame.rows[-1][1])

    def merge_tile_row(self, frame, regions, tile_row, records, angles, last, last_beat):
        classes, scores = [], []
        for record in records:
            kind, score = classify(record, frame.config)
            classes.append(kind)
            scores.append(score)
        ended = regions.add_tile_row(tile_row, classes, scores, angles)
        batch = list(ended)
        if last:
            batch += regions.open_regions(tile_row)
        frame.tile_rows.append({"tile_row": tile_row, "records": [list(r) for r in records],
                                "angles": [list(a) for a in angles],
                                "classes": classes, "scores": scores, "ended": ended,
                                "last": last, "sent": batch})
        self.send(frame, batch, last_beat)


def run_engine(beats, config_steps, revision="a"):
    return Engine(revision).run(beats, config_steps)


# FILES
def read_hex(path):
    with open(path) as handle:
        lines = (line.split("//")[0].strip() for line in handle)
        return [int(line, 16) for line in lines if line]


def read_case(prefix):
    beats = read_hex(prefix + ".beats.hex")
    steps = []
    if os.path.exists(prefix + ".config.hex"):
        for word in read_hex(prefix + ".config.hex"):
            steps.append(((word >> 48) & 0xFFFF, (word >> 40) & 0xFF, word & 0xFFFFFFFF))
    return beats, steps


def write_dump(engine, directory):
    os.makedirs(directory, exist_ok=True)
    revision_b = engine.revision in ORIENTED
    with open(os.path.join(directory, "runs.txt"), "w") as out:
        if revision_b:
            out.write("# frame row Er Ec : runs as start/polarity/width/label/corners/bin/angle "
                      "(- for no counting pair)\n")
        else:
            out.write("# frame row Er Ec : runs as start/polarity/width/label/corners/bin\n")
        for frame in engine.frames:
            for y, runs, events, row_estimate, column_estimate in frame.row_dump:
                text = " ".join(run_text(r, engine.revision) for r in runs)
                out.write(f"{frame.number} {y} {row_estimate} {column_estimate} : {text}\n")
    with open(os.path.join(directory, "column_events.txt"), "w") as out:
        out.write("# frame row : column events as x/length/bin\n")
        for frame in engine.frames:
            for y, runs, events, row_estimate, column_estimate in frame.row_dump:
                if events:
                    text = " ".join(f"{x}/{length}/{found}" for x, length, found in events)
                    out.write(f"{frame.number} {y} : {text}\n")
    with open(os.path.join(directory, "tiles.txt"), "w") as out:
        names = FIELDS + ANGLE_FIELDS if revision_b else FIELDS
        out.write("# frame tile_row tile " + " ".join(names) + " class score"
                  + (" vote (- for none)\n" if revision_b else "\n"))
        for frame in engine.frames:
            for entry in frame.tile_rows:
                for t, record in enumerate(entry["records"]):
                    values = record + entry["angles"][t] if revision_b else record
                    if any(values) or entry["classes"][t]:
                        fields = " ".join(str(v) for v in values)
                        text = (f"{frame.number} {entry['tile_row']} {t} {fields} "
                                f"{CLASS_NAMES[entry['classes'][t]]} {entry['scores'][t]}")
                        if revision_b:
                            vote = dominant(entry["angles"][t]) if entry["classes"][t] else None
                            text += " -" if vote is None else f" {vote}"
                        out.write(text + "\n")
    with open(os.path.join(directory, "regions.txt"), "w") as out:
        header = "# frame merged_tile_row class x0 y0 x1 y1 tiles score"
        out.write(header + (" " + " ".join(VOTE_FIELDS) + " orientation\n" if revision_b else "\n"))
        for frame in engine.frames:
            for entry in frame.tile_rows:
                for region in entry["sent"]:
                    text = (f"{frame.number} {entry['tile_row']} {CLASS_NAMES[region.kind]} "
                            f"{region.x0} {region.y0} {region.x1} {region.y1} "
                            f"{region.tiles} {region.score}")
                    if revision_b:
                        text += " " + " ".join(str(v) for v in region.votes)
                        text += f" {region.orientation}"
                    out.write(text + "\n")
    with open(os.path.join(directory, "proposals.txt"), "w") as out:
        out.write("# tlast word : decoded fields\n")
        for word, tlast in engine.proposals:
            fields = " ".join(f"{k}={v}" for k, v in decode_proposal(word).items())
            out.write(f"{tlast} {word:016x} : {fields}\n")


def run_text(run, revision):
    text = f"{run.start}/{run.polarity}/{run.width}/{run.label}/{run.corners}/{run.bin}"
    if revision in ORIENTED:
        found = run.pair_angle(revision)
        text += "/-" if found is None else f"/{found}"
    return text


def main():
    parser = argparse.ArgumentParser(description="Reference model of Ikebana-RPE.")
    parser.add_argument("case", help="case path without suffix, for example tests/cases/workload_1")
    parser.add_argument("--dump", metavar="DIR", help="write intermediate results into DIR")
    parser.add_argument("--out", metavar="FILE", help="write proposals in the expect format")
    parser.add_argument("--revision", choices=REVISIONS, default="a",
                        help="revision to model (b adds the orientation, b1 is b with "
                             "the pair rule of the metal fix)")
    args = parser.parse_args()

    beats, steps = read_case(args.case)
    engine = run_engine(beats, steps, args.revision)
    if args.dump:
        write_dump(engine, args.dump)
    if args.out:
        with open(args.out, "w") as out:
            for word, tlast in engine.proposals:
                out.write(f"{tlast << 64 | word:017x}\n")

    counts = engine.counts
    print(f"beats {len(beats)}, frames started {counts['frames_started']}, "
          f"ended {counts['frames_ended']}, sof errors {counts['sof_errors']}, "
          f"eol errors {counts['eol_errors']}, proposals {counts['proposals']}, "
          f"batches {len(engine.batches)}")
    for frame in engine.frames:
        print(f"frame {frame.number}: {len(frame.rows)} rows, end {frame.end}, "
              f"{frame.config.describe()}, {len(frame.proposals)} proposals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
