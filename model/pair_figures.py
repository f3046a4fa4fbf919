#!/usr/bin/env python3
import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rpe_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def case_figures(prefix):
    """Counting pairs of B by angle bin, those that B1 drops, and how many of the dropped ones
    have a parent outside width bins 1 to 4."""
    beats, steps = model.read_case(prefix)
    engine = model.run_engine(beats, steps, "b")
    counted, dropped, wide_parents = [0] * 4, [0] * 4, 0
    for frame in engine.frames:
        previous = None
        for y, runs, events, row_estimate, column_estimate in frame.row_dump:
            for run in runs:
                found = run.angle
                if found is None:
                    continue
                counted[found] += 1
                if run.angle_b1 is not None:
                    continue
                dropped[found] += 1
                parent = next(p for p in previous if p.start == run.parent_start)
                if parent.bin == 0:
                    wide_parents += 1
            previous = runs
    return counted, dropped, wide_parents


def bins_text(counts):
    return ", ".join(f"bin {k} {n}" for k, n in enumerate(counts))


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "0%"


def main():
    parser = argparse.ArgumentParser(description="Counts the pairs that the rule of B1 drops.")
    parser.add_argument("--cases", default=CASES, help="case folder")
    args = parser.parse_args()

    # the alternative sets of the reset sweep are left out
    prefixes = sorted(path[:-len(".info.hex")]
                      for path in glob.glob(os.path.join(args.cases, "*.info.hex"))
                      if not path.endswith(".alt.info.hex"))
    counted, dropped, wide_parents = [0] * 4, [0] * 4, 0
    for prefix in prefixes:
        case_counted, case_dropped, case_wide = case_figures(prefix)
        counted = [a + b for a, b in zip(counted, case_counted)]
        dropped = [a + b for a, b in zip(dropped, case_dropped)]
        wide_parents += case_wide
        print(f"{os.path.basename(prefix)}: {sum(case_counted)} counting pairs in B, "
              f"{sum(case_dropped)} dropped in B1, {case_wide} of them with a parent outside "
              f"width bins 1 to 4")

    print(f"cases {len(prefixes)}: {sum(counted)} counting pairs in B ({bins_text(counted)})")
    print(f"dropped in B1: {sum(dropped)} ({bins_text(dropped)}), "
          f"{percent(sum(dropped), sum(counted))} of all pairs and "
          f"{percent(dropped[3], counted[3])} of bin 3")
    print(f"dropped pairs whose parent is outside width bins 1 to 4: {wide_parents} "
          f"of {sum(dropped)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
