#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rpe_model as model  # noqa: E402

results = {"passed": 0, "failed": 0}


def expect(name, got, wanted):
    if got == wanted:
        results["passed"] += 1
        print(f"pass {name}")
    else:
        results["failed"] += 1
        print(f"FAIL {name}: got {got}, wanted {wanted}")


def runs_of(spec):
    """Runs from (start, width, polarity, label) tuples."""
    runs = []
    for start, width, polarity, label in spec:
        run = model.Run(start, width, polarity)
        run.label = label
        runs.append(run)
    return runs


# THRESHOLDING AND RUNS
def test_threshold():
    s = model.polarities([200, 200, 30, 40, 35, 210], 32)
    expect("threshold with hysteresis", s, [1, 1, 0, 0, 0, 1])


def test_minimum_run():
    # the two-pixel bar at 5 is merged, the bar at 10 starts a run, the three pixels at the end merge
    s = [0] * 5 + [1] * 2 + [0] * 3 + [1] * 5 + [0] * 3
    runs = model.find_runs(s, 4)
    expect("runs with minimum width 4", [(r.start, r.polarity, r.width) for r in runs],
           [(0, 0, 10), (10, 1, 8)])


def test_row_shorter_than_minimum():
    runs = model.find_runs([1, 0, 1], 4)
    expect("row shorter than M is one run", [(r.start, r.polarity, r.width) for r in runs],
           [(0, 1, 3)])


# ASSOCIATION
def test_sweep():
    previous = runs_of([(0, 8, 1, 0), (8, 4, 0, 1), (12, 12, 1, 2)])
    current = [model.Run(0, 16, 1), model.Run(16, 4, 0), model.Run(20, 4, 1)]
    labels = model.LabelCounter()
    labels.next_label = 3
    finished = model.associate(current, previous, 5, labels)
    got = [(r.label, r.start_corner, r.ends, r.merge, r.split, r.corners) for r in finished]
    # merge and end in the first run, a start in the second, a split in the third
    expect("sweep with merge, end, start and split", got,
           [(0, 0, 1, 1, 0, 2), (3, 1, 0, 0, 0, 1), (2, 0, 0, 0, 1, 1)])


def test_row_zero():
    labels = model.LabelCounter()
    current = [model.Run(0, 8, 1), model.Run(8, 8, 0)]
    finished = model.associate(current, None, 0, labels)
    expect("row 0 takes new labels and no corners",
           [(r.label, r.corners) for r in finished], [(0, 0), (1, 0)])


def test_short_current_row():
    previous = runs_of([(0, 8, 1, 0), (8, 24, 0, 1)])
    current = [model.Run(0, 12, 1)]
    finished = model.associate(current, previous, 1, model.LabelCounter())
    expect("runs left in the previous row give no event",
           [(r.label, r.corners) for r in finished], [(0, 0)])


# BINS
def test_bins():
    widths = [3, 4, 8, 11, 12, 20, 28, 35, 36]
    expect("bin table at E = 128", [model.width_bin(w, 128) for w in widths],
           [0, 1, 1, 1, 2, 3, 4, 4, 0])
    expect("steps at E = 128", [model.width_step(w, 128) for w in widths],
           [-1, -1, 0, 1, 0, 0, 0, 0, 0])


def test_row_estimate():
    path = model.RowPath(8)
    bins = [path.bin_run(w) for w in (4, 11, 11)]
    expect("row path moves after every run", (bins, path.estimate), ([1, 1, 1], 132))


def test_column_estimate():
    path = model.ColumnPath(8)
    bins = path.bin_beat([3, 4, 11])
    expect("column path bins a beat against one estimate", (bins, path.estimate), ([0, 1, 1], 124))
    floor = model.ColumnPath(4)
    floor.bin_beat([1, 1])
    expect("estimate stays at 64 or more", floor.estimate, 64)


# REGIONS
def sent(regions):
    return [(r.kind, r.x0, r.y0, r.x1, r.y1, r.tiles, r.score) for r in regions]


def test_region_ends():
    table = model.RegionTable()
    first = table.add_tile_row(0, [0, 1, 1, 0], [0, 10, 20, 0])
    second = table.add_tile_row(1, [0, 0, 1, 0], [0, 0, 30, 0])
    third = table.add_tile_row(2, [0, 0, 0, 0], [0, 0, 0, 0])
    expect("two-tile-row region ends at the third", (sent(first), sent(second), sent(third)),
           ([], [], [(1, 1, 0, 2, 1, 3, 60)]))


def test_u_shape():
    table = model.RegionTable()
    table.add_tile_row(0, [1, 0, 1], [5, 0, 6])
    joined = table.add_tile_row(1, [1, 1, 1], [1, 2, 3])
    ended = table.add_tile_row(2, [0, 0, 0], [0, 0, 0])
    expect("U shape joins into one region", (sent(joined), sent(ended)),
           ([], [(1, 0, 0, 2, 1, 5, 17)]))


def test_order():
    table = model.RegionTable()
    table.add_tile_row(0, [1, 0, 2, 2, 0, 1], [1, 0, 2, 3, 0, 4])
    ended = table.add_tile_row(1, [0, 0, 0, 0, 0, 1], [0, 0, 0, 0, 0, 5])
    expect("ended regions in order of their first tile", sent(ended),
           [(1, 0, 0, 0, 0, 1, 1), (2, 2, 0, 3, 0, 2, 5)])
    expect("open region at the frame end", sent(table.open_regions(1)),
           [(1, 5, 0, 5, 1, 2, 9)])


def test_classes():
    config = model.Config(model.RESET_REGISTERS)
    expect("2D tile", model.classify([10, 10, 4, 16, 20, 4, 0, 40], config), (2, 48))
    expect("1D tile", model.classify([30, 0, 0, 15, 0, 0, 0, 31], config), (1, 30))
    expect("noisy tile", model.classify([30, 0, 0, 15, 0, 0, 0, 32], config), (0, 30))


# FRAMES
def beat(sof=0, eol=0, data=0xDCDCDCDC):
    return eol << 33 | sof << 32 | data


def test_frame_rules():
    # W = 32 is 8 beats a row, H = 2
    steps = [(0, model.ADDRESS_WIDTH, 0), (0, model.ADDRESS_HEIGHT, 1), (0, model.ADDRESS_COMMIT, 1)]
    beats = [beat()] * 3
    beats += [beat(sof=1)] + [beat()] * 6 + [beat(eol=1)]
    beats += [beat()] * 4
    beats += [beat(sof=1), beat(), beat(eol=1)]
    beats += [beat(eol=1)] * 2
    counts = {"frames_started": 0, "frames_ended": 0, "sof_errors": 0, "eol_errors": 0}
    frames = model.split_frames(beats, steps, counts)
    expect("frame rules", ([[len(p) for p, _ in f.rows] for f in frames],
                           [f.end for f in frames], counts),
           ([[32, 16], [12]], [model.END_SOF_IN_ROW, model.END_EOL],
            {"frames_started": 2, "frames_ended": 2, "sof_errors": 1, "eol_errors": 1}))


def test_proposal_word():
    region = model.Region(model.CLASS_2D, 3, 5, 70000)
    region.x1, region.y1, region.tiles = 9, 4, 300
    word = model.proposal_word(region, 17)
    expect("proposal word", word,
           5 | 3 << 7 | 9 << 14 | 4 << 21 | 2 << 28 | 65535 << 32 | 255 << 48 | 1 << 56)


# REVISION B
def test_angle_bins():
    expect("angle bins of displacements -4 to 4", [model.angle_bin(d) for d in range(-4, 5)],
           [3, 3, 2, 2, 0, 1, 1, 3, 3])


def associate_binned(current, previous, bins):
    model.associate(current, previous, 3, model.LabelCounter())
    for run, found in zip(current, bins):
        run.bin = found
    return [run.angle for run in current]


def test_pairs():
    # the bar moves right by 2, and the light run after it follows
    previous = runs_of([(0, 10, 1, 0), (10, 8, 0, 1), (18, 14, 1, 2)])
    current = [model.Run(0, 12, 1), model.Run(12, 8, 0), model.Run(20, 12, 1)]
    expect("pairs of a bar moved by 2", associate_binned(current, previous, [1, 1, 2]),
           [None, 1, 1])


def test_left_pairs():
    previous = runs_of([(0, 20, 1, 0), (20, 6, 0, 1), (26, 6, 1, 2)])
    current = [model.Run(0, 19, 1), model.Run(19, 6, 0), model.Run(25, 7, 1)]
    expect("pairs of a bar moved left by 1", associate_binned(current, previous, [2, 1, 1]),
           [None, 2, 2])


def test_pairs_not_counted():
    # a run at the row's start, a run with no parent, and a parent at the row's start
    previous = runs_of([(0, 16, 1, 0), (16, 16, 0, 1)])
    current = [model.Run(0, 4, 1), model.Run(4, 8, 0), model.Run(12, 20, 1)]
    expect("no pair at a start, without a parent or from a parent at 0",
           associate_binned(current, previous, [1, 1, 3]), [None, None, None])


def test_split_and_wide_runs():
    # A bar appears inside the light run after a bar: the light run behind it is a split. The
    # first bar is too wide for a width bin.
    previous = runs_of([(0, 4, 1, 0), (4, 8, 0, 1), (12, 20, 1, 2)])
    current = [model.Run(0, 4, 1), model.Run(4, 8, 0), model.Run(12, 6, 1), model.Run(18, 6, 0),
               model.Run(24, 8, 1)]
    got = associate_binned(current, previous, [1, 0, 1, 1, 1])
    expect("no pair from a split or a run of bin 0",
           (got, [r.split for r in current]), ([None, None, 0, None, None], [0, 0, 0, 0, 1]))


def test_votes():
    cases = [[0, 0, 0, 0], [5, 5, 0, 0], [0, 5, 5, 5], [0, 0, 7, 7], [255] * 4,
             [1, 2, 3, 4], [0, 0, 0, 1], [9, 3, 9, 9], [0, 1, 0, 0]]
    expect("tile votes: the largest count, the smallest bin on ties, none when all zero",
           [model.dominant(counts) for counts in cases], [None, 0, 1, 2, 0, 3, 3, 0, 1])


def test_orientation_rule():
    cases = [[0, 0, 0, 0], [2, 2, 0, 0], [0, 3, 3, 3], [0, 0, 1, 1], [1, 1, 1, 1],
             [0, 0, 0, 1], [300, 299, 0, 0], [0, 256, 0, 255]]
    expect("orientation: the most votes, the smallest bin on ties, flat without votes",
           [model.orientation(votes) for votes in cases], [3, 0, 1, 2, 0, 3, 0, 1])


def test_tile_saturation():
    angles = [0, 0, 0, 0]
    run = model.Run(40, 8, 0)
    run.parent_start = 37
    run.bin = 1
    for _ in range(300):
        model.charge_angle(angles, run)
    expect("tile angle count saturates at 255", angles, [0, 0, 0, 255])


def test_region_votes():
    region = model.Region(model.CLASS_1D, 0, 0, 0, 0)
    for column in range(1, 300):
        region.absorb(model.Region(model.CLASS_1D, 0, column, 0, 0 if column < 270 else 1))
    region.absorb(model.Region(model.CLASS_1D, 1, 0, 0, None))
    expect("votes add past 255, a tile without a vote adds none",
           (region.votes, region.orientation), ([270, 30, 0, 0], 0))
    table = model.RegionTable()
    table.add_tile_row(0, [1, 0, 1], [1, 0, 1], [[0, 4, 0, 0], [0] * 4, [0, 0, 3, 0]])
    table.add_tile_row(1, [1, 1, 1], [1, 1, 1], [[0, 0, 5, 0], [0, 0, 0, 0], [0, 9, 0, 0]])
    joined = table.open_regions(1)
    expect("U shape adds the votes of both arms", [(r.votes, r.orientation) for r in joined],
           [([0, 2, 2, 0], 1)])


def bar_frame_beats(edges):
    """A frame of 32 pixels a row with one dark bar of 8 pixels at the given left edges."""
    beats = []
    for y, edge in enumerate(edges):
        pixels = [220] * 32
        pixels[edge:edge + 8] = [30] * 8
        for c in range(8):
            data = sum(pixels[4 * c + k] << (8 * k) for k in range(4))
            beats.append((c == 7) << 33 | (y == 0 and c == 0) << 32 | data)
    return beats


def test_bar_frame():
    # The bar moves by +1, +2, +3 and 0. Each row gives a pair for the bar and one for the
    # light run after it, which is 10 to 15 pixels wide and so in a width bin.
    steps = [(0, model.ADDRESS_WIDTH, 0), (0, model.ADDRESS_HEIGHT, 4),
             (0, model.ADDRESS_DENSITY, 1), (0, model.ADDRESS_CORNER, 255),
             (0, model.ADDRESS_NOISE, 255), (0, model.ADDRESS_COMMIT, 1)]
    beats = bar_frame_beats([8, 9, 11, 14, 14])
    revision_b = model.run_engine(beats, steps, "b")
    revision_a = model.run_engine(beats, steps)
    word_b, word_a = revision_b.proposals[0][0], revision_a.proposals[0][0]
    expect("tile angle counts of a leaning bar", revision_b.frames[0].tile_rows[0]["angles"],
           [[2, 4, 0, 2]])
    expect("orientation in bits 31:30 of B only", (word_b >> 30 & 3, word_a >> 30 & 3,
                                                   word_b & ~(3 << 30) == word_a), (1, 0, True))



# REVISION B1
def step_pair(displacement, width, split=False, y=3):
    """Angles in B and B1 of a light run at 128 below a light parent that starts displacement
    pixels to its left. With split, a light run of 4 pixels at the parent's start takes the
    parent first."""
    parent_start = 128 - displacement
    previous = runs_of([(0, 4, 1, 0), (4, parent_start - 4, 0, 1),
                        (parent_start, 256 - parent_start, 1, 2)])
    current = [model.Run(0, 4, 1)]
    if split:
        current += [model.Run(4, parent_start - 4, 0), model.Run(parent_start, 4, 1),
                    model.Run(parent_start + 4, displacement - 4, 0)]
    else:
        current.append(model.Run(4, 124, 0))
    run = model.Run(128, width, 1)
    current += [run, model.Run(128 + width, 8, 0), model.Run(136 + width, 120 - width, 1)]
    model.associate(current, previous if y else None, y, model.LabelCounter())
    for found in current:
        found.bin = 1
    return run.pair_angle("b"), run.pair_angle("b1"), run.split


def test_b1_width_bound():
    steps = ((3, 4), (4, 4), (7, 8), (8, 8), (9, 8), (20, 21), (21, 21))
    got = [step_pair(d, w)[:2] for d, w in steps]
    expect("B1 drops d >= w_c, at d = w_c - 1 and d = w_c", got,
           [(3, 3), (3, None), (3, 3), (3, None), (3, None), (3, 3), (3, None)])


def test_b1_displacement_bound():
    got = [step_pair(d, w)[:2] for d, w in ((63, 8), (64, 8), (100, 8), (63, 63), (62, 63))]
    expect("B1 drops d = 63 and keeps d = 64 and more", got,
           [(3, None), (3, 3), (3, 3), (3, None), (3, 3)])


def test_b1_wide_runs():
    # 72 and 100 keep 8 and 36 in their low six bits, which would drop both pairs
    got = [step_pair(d, w)[:2] for d, w in ((63, 64), (64, 64), (5, 64), (10, 72), (36, 100))]
    expect("B1 keeps every pair of w_c >= 64", got, [(3, 3), (3, 3), (3, 3), (3, 3), (3, 3)])


def test_b1_overlapping_parents():
    got = [step_pair(d, 8)[:2] for d in (-7, -3, -2, -1, 0, 1, 2)]
    expect("B1 keeps d <= 0 and the pairs of bins 0 to 2", got,
           [(3, 3), (3, 3), (2, 2), (2, 2), (0, 0), (1, 1), (1, 1)])


def test_b1_split_and_row_zero():
    expect("a split step gives no pair in B or B1", step_pair(8, 8, split=True), (None, None, 1))
    expect("row 0 gives no pair in B or B1", step_pair(8, 8, y=0)[:2], (None, None))


def test_b1_frame():
    # The dark run at 4 grows by 16 pixels in row 1, so the light run of 16 pixels after it
    # takes the light run at 24 of row 0 as its parent with d = 16. Without another vote the
    # region is flat in both revisions.
    steps = [(0, model.ADDRESS_WIDTH, 1), (0, model.ADDRESS_HEIGHT, 1),
             (0, model.ADDRESS_DENSITY, 1), (0, model.ADDRESS_CORNER, 255),
             (0, model.ADDRESS_NOISE, 255), (0, model.ADDRESS_COMMIT, 1)]
    beats = []
    for y, stop in enumerate((24, 40)):
        pixels = [220] * 4 + [30] * (stop - 4) + [220] * (64 - stop)
        if y == 1:
            pixels[56:64] = [30] * 8
        for c in range(16):
            data = sum(pixels[4 * c + k] << (8 * k) for k in range(4))
            beats.append((c == 15) << 33 | (y == 0 and c == 0) << 32 | data)
    engines = {revision: model.run_engine(beats, steps, revision) for revision in model.REVISIONS}
    expect("tile angles of a step in B and B1",
           [engines[r].frames[0].tile_rows[0]["angles"] for r in ("b", "b1")],
           [[[0, 0, 0, 0], [0, 0, 0, 1]], [[0, 0, 0, 0], [0, 0, 0, 0]]])
    words = [engines[r].proposals[0][0] for r in model.REVISIONS]
    expect("B1's proposal of the step is A's with the orientation flat",
           (words[2] >> 30 & 3, words[2] & ~(3 << 30) == words[0], words[2] == words[1]),
           (3, True, True))


for test in [value for key, value in sorted(globals().items()) if key.startswith("test_")]:
    test()
print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
