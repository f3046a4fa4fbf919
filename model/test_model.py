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


for test in [value for key, value in sorted(globals().items()) if key.startswith("test_")]:
    test()
print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
