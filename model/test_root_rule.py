#!/usr/bin/env python3
import itertools
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rpe_model as model  # noqa: E402

NONE = model.CLASS_NONE


class RuleBroken(Exception):
    pass


def tile_score(row, column):
    return 1 + (3 * row + column) % 5


# RTL MERGE
# The region merge of rpe_region_merge.sv taken one column at a time, with the
# pipeline's forwarding assumed exact: the label row, the root pointers, the
# two table halves with their forward entries, the survivor choice, the walk
# of ended regions and the resolution walk. A record is a class and a set of
# tiles. Reading an entry that the row has not written, or reaching an
# absorbed region through a pointer, breaks the rule.
class Merge:
    def __init__(self, width, larger_survives=False):
        self.width = width
        self.larger_survives = larger_survives
        self.cells = [(False, 0)] * width
        self.pointers = [(True, width - 1)] * width
        self.table = [{}, {}]

    def load_previous(self, tile_row, cells, records):
        """Sets the state left by tile row tile_row - 1: resolved labels and live records."""
        self.cells = list(cells)
        for column, (valid, label) in enumerate(cells):
            self.pointers[column] = (False, label) if valid else (True, self.width - 1)
        self.table[(tile_row - 1) & 1] = {name: ("live", record) for name, record in records.items()}

    def tile_row(self, tile_row, classes, last):
        current_table = {}
        previous_table = self.table[(tile_row - 1) & 1]
        self.table[tile_row & 1] = current_table
        has_previous = tile_row != 0

        running_valid = False
        running_column = 0
        running_record = None
        left_class = NONE
        new_cells = []
        firsts = []
        previous_regions = previous_moved = current_opened = current_absorbed = 0

        def write_back():
            current_table[running_column] = ("live", running_record)

        # PASS
        for column in range(self.width):
            kind = classes[column]
            valid, label = self.cells[column]
            present = has_previous and valid
            first = label == column
            if first or not self.pointers[label][0]:
                root_current, root_column = False, label
            else:
                root_current, root_column = True, self.pointers[label][1]

            up_running = False
            up_record = None
            if present:
                if root_current and running_valid and root_column == running_column:
                    up_running = True
                    up_record = running_record
                elif root_current:
                    entry = current_table.get(root_column)
                    if entry is None:
                        raise RuleBroken(f"column {column}: root {root_column} of label {label} not written")
                    if entry[0] != "live":
                        raise RuleBroken(f"column {column}: root {root_column} of label {label} was absorbed")
                    up_record = entry[1]
                else:
                    entry = previous_table.get(label)
                    if entry is None or entry[0] != "live":
                        raise RuleBroken(f"column {column}: label {label} has no live record")
                    up_record = entry[1]

            tile_live = kind != NONE
            join_left = tile_live and running_valid and left_class == kind
            join_up = tile_live and present and up_record[0] == kind
            untouched = not root_current
            merge_union = join_left and join_up and not up_running
            absorb_up = merge_union and untouched
            absorb_running = merge_union and not untouched
            move = join_up and not join_left and untouched
            continue_up = join_up and not join_left and not untouched
            open_new = tile_live and not join_left and not join_up
            stop = running_valid and not join_left
            moved_now = absorb_up or move
            moved_to = column if move else running_column

            if open_new or move:
                next_column = column
            elif continue_up or absorb_running:
                next_column = root_column
            else:
                next_column = running_column

            if absorb_running and self.larger_survives:
                current_table[root_column] = ("forward", running_column)
                self.pointers[label] = (True, running_column)
                next_column = running_column
            elif absorb_running:
                if not root_column < running_column:
                    raise RuleBroken(f"column {column}: survivor {root_column} not left of {running_column}")
                current_table[running_column] = ("forward", root_column)
            elif stop:
                write_back()

            tile = frozenset([(tile_row, column)])
            if open_new:
                record = (kind, tile)
            elif move or continue_up:
                record = (kind, up_record[1] | tile)
            elif merge_union:
                record = (kind, up_record[1] | running_record[1] | tile)
            elif tile_live:
                record = (kind, running_record[1] | tile)

            if tile_live:
                running_column = next_column
                running_record = record
            running_valid = tile_live
            left_class = kind if tile_live else NONE

            if present and (first or moved_now):
                self.pointers[label] = (moved_now, moved_to)
            new_cells.append((tile_live, next_column))
            firsts.append(present and first)
            previous_regions += present and first
            previous_moved += moved_now
            current_opened += open_new or move
            current_absorbed += absorb_running

        # FLUSH
        if running_valid:
            write_back()

        # ENDED REGIONS
        sent = []
        for column in range(self.width):
            if firsts[column] and not self.pointers[column][0]:
                sent.append(previous_table[column][1])
        if len(sent) != previous_regions - previous_moved:
            raise RuleBroken(f"{len(sent)} ended regions sent, counted {previous_regions - previous_moved}")

        # OPEN REGIONS AT THE FRAME END
        if last:
            opened = []
            for column, (valid, label) in enumerate(new_cells):
                if valid and label == column and current_table[column][0] == "live":
                    opened.append(current_table[column][1])
            if len(opened) != current_opened - current_absorbed:
                raise RuleBroken(f"{len(opened)} open regions sent, counted {current_opened - current_absorbed}")
            self.cells = [(False, 0)] * self.width
            return sent + opened

        # RESOLUTION
        resolved_cells = []
        for column, (valid, label) in enumerate(new_cells):
            birth = valid and label == column
            entry = current_table.get(column) if birth else None
            if birth and entry is None:
                raise RuleBroken(f"column {column}: label opened here has no record")
            if birth and entry[0] == "live":
                resolved = column
            elif birth:
                resolved = self.pointers[entry[1]][1]
            else:
                resolved = self.pointers[label][1]
            if valid:
                self.pointers[column] = (False, resolved)
            resolved_cells.append((valid, resolved))
        self.cells = resolved_cells
        return sent


# UNION-FIND REFERENCE
class Components:
    def __init__(self):
        self.parent = {}

    def add(self, node):
        self.parent.setdefault(node, node)

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)

    def members(self):
        groups = {}
        for node in self.parent:
            groups.setdefault(self.find(node), set()).add(node)
        return groups


def expected_row(components, kinds, tile_row, width, previous_kinds, last):
    """Regions that end at tile_row - 1 and, at the frame end, those open in tile_row, with the labels."""
    groups = components.members()
    root_of = components.find
    row_tiles = [(tile_row, c) for c in range(width) if kinds[c] != NONE]
    continuing = {root_of(t) for t in row_tiles}
    ended, seen = [], set()
    for c in range(width):
        if previous_kinds[c] == NONE:
            continue
        root = root_of((tile_row - 1, c))
        if root not in continuing and root not in seen:
            seen.add(root)
            ended.append((previous_kinds[c], frozenset(groups[root])))
    labels, opened, leftmost = [], [], {}
    for c in range(width):
        if kinds[c] == NONE:
            labels.append(None)
            continue
        root = root_of((tile_row, c))
        if root not in leftmost:
            leftmost[root] = c
            opened.append((kinds[c], frozenset(groups[root])))
        labels.append(leftmost[root])
    return ended + (opened if last else []), labels


def add_row(components, kinds, tile_row, previous_kinds):
    for c, kind in enumerate(kinds):
        if kind == NONE:
            continue
        components.add((tile_row, c))
        if c > 0 and kinds[c - 1] == kind:
            components.join((tile_row, c - 1), (tile_row, c))
        if previous_kinds is not None and previous_kinds[c] == kind:
            components.join((tile_row - 1, c), (tile_row, c))


def compare(merge, got, wanted, labels, last, where):
    if got != wanted:
        raise RuleBroken(f"{where}: sent {describe(got)}, wanted {describe(wanted)}")
    if not last:
        cells = [label if valid else None for valid, label in merge.cells]
        if cells != labels:
            raise RuleBroken(f"{where}: labels {cells}, wanted {labels}")


def describe(regions):
    return [(kind, sorted(t for t in tiles if isinstance(t, tuple))) for kind, tiles in regions]


# PREVIOUS ROWS
def planar_partitions(kinds):
    """Every partition of a row's tiles into regions that some rows above can make.

    Regions hold one class, neighbours of one class share a region, and two
    regions never interleave along the row, because two 4-connected paths
    above the row that cross share a tile. Blocks are lists of columns."""
    tiles = [c for c, kind in enumerate(kinds) if kind != NONE]
    results = []

    def place(position, blocks, stack):
        if position == len(tiles):
            results.append([list(block) for block in blocks])
            return
        column = tiles[position]
        kind = kinds[column]
        if column > 0 and kinds[column - 1] == kind:
            choices = [stack[-1]]
        else:
            choices = [None] + [b for b in stack if kinds[blocks[b][0]] == kind]
        for choice in choices:
            if choice is None:
                blocks.append([column])
                place(position + 1, blocks, stack + [len(blocks) - 1])
                blocks.pop()
            else:
                blocks[choice].append(column)
                place(position + 1, blocks, stack[:stack.index(choice) + 1])
                blocks[choice].pop()

    place(0, [], [])
    return results


def check_one_row(width, previous_kinds, blocks, kinds, larger_survives=False):
    """Tile row 1 over a tile row 0 whose regions are the blocks, joined above through a token each."""
    components = Components()
    cells = [(False, 0)] * width
    records = {}
    for number, block in enumerate(blocks):
        token = ("above", number)
        components.add(token)
        tiles = {token}
        for column in block:
            components.add((0, column))
            components.join((0, column), token)
            cells[column] = (True, block[0])
            tiles.add((0, column))
        records[block[0]] = (previous_kinds[block[0]], frozenset(tiles))
    add_row(components, kinds, 1, previous_kinds)
    for last in (False, True):
        trial = Merge(width, larger_survives)
        trial.load_previous(1, cells, records)
        wanted, labels = expected_row(components, kinds, 1, width, previous_kinds, last)
        got = trial.tile_row(1, kinds, last)
        compare(trial, got, wanted, labels, last, "row 1")


def two_rows(width, classes):
    patterns = list(itertools.product(classes, repeat=width))
    count = 0
    for previous_kinds in patterns:
        for blocks in planar_partitions(previous_kinds):
            for kinds in patterns:
                try:
                    check_one_row(width, previous_kinds, blocks, kinds)
                except RuleBroken as error:
                    raise RuleBroken(f"above {previous_kinds} as {blocks}, row {kinds}: {error}")
                count += 1
    return count


# WHOLE FRAMES
def frame(width, rows, larger_survives=False):
    merge = Merge(width, larger_survives)
    components = Components()
    reference = model.RegionTable()
    previous_kinds = None
    for tile_row, kinds in enumerate(rows):
        last = tile_row == len(rows) - 1
        add_row(components, kinds, tile_row, previous_kinds)
        scores = [tile_score(tile_row, c) for c in range(width)]
        reference_sent = reference.add_tile_row(tile_row, list(kinds), scores)
        if last:
            reference_sent += reference.open_regions(tile_row)
        wanted, labels = expected_row(components, kinds, tile_row, width,
                                      previous_kinds or [NONE] * width, last)
        got = merge.tile_row(tile_row, kinds, last)
        compare(merge, got, wanted, labels, last, f"tile row {tile_row}")
        if [summary(region) for region in got] != [reference_summary(r) for r in reference_sent]:
            raise RuleBroken(f"tile row {tile_row}: differs from the reference model")
        previous_kinds = kinds


def summary(region):
    kind, tiles = region
    rows = [t[0] for t in tiles]
    columns = [t[1] for t in tiles]
    return (kind, min(columns), min(rows), max(columns), max(rows), len(tiles),
            sum(tile_score(r, c) for r, c in tiles))


def reference_summary(region):
    return (region.kind, region.x0, region.y0, region.x1, region.y1, region.tiles, region.score)


def frames(width, height, classes):
    count = 0
    for cells in itertools.product(classes, repeat=width * height):
        rows = [cells[r * width:(r + 1) * width] for r in range(height)]
        try:
            frame(width, rows)
        except RuleBroken as error:
            raise RuleBroken(f"frame {rows}: {error}")
        count += 1
    return count


# BAD INPUT
def first_failure_with_larger_survivor(width, classes):
    patterns = list(itertools.product(classes, repeat=width))
    for previous_kinds in patterns:
        for blocks in planar_partitions(previous_kinds):
            for kinds in patterns:
                try:
                    check_one_row(width, previous_kinds, blocks, kinds, larger_survives=True)
                except RuleBroken as error:
                    return f"above {previous_kinds} as {blocks}, row {kinds}: {error}"
    return None


def main():
    scoring = (NONE, model.CLASS_1D)
    every = (NONE, model.CLASS_1D, model.CLASS_2D)
    checks = [
        ("one tile row, every planar row above, none or scoring", lambda: two_rows(7, scoring), 7),
        ("one tile row, every planar row above, all classes", lambda: two_rows(4, every), 4),
        ("frames of three tile rows, none or scoring", lambda: frames(4, 3, scoring), 4),
        ("frames of three tile rows, all classes", lambda: frames(3, 3, every), 3),
    ]
    passed = failed = 0
    for name, check, width in checks:
        begin = time.monotonic()
        try:
            count = check()
            passed += 1
            print(f"pass {name}: width {width}, {count} patterns, {time.monotonic() - begin:.1f} s")
        except RuleBroken as error:
            failed += 1
            print(f"FAIL {name}: {error}")

    # A merge that keeps the larger column must be caught.
    failure = first_failure_with_larger_survivor(4, scoring)
    if failure:
        passed += 1
        print(f"pass larger survivor is caught: {failure}")
    else:
        failed += 1
        print("FAIL larger survivor is caught: no pattern breaks it")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
