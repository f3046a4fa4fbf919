#!/usr/bin/env python3
"""Judges a finished check's log against the misses listed for a configuration.

Usage: listed_misses.py LOG STATUS NAME [PATTERN ...]

LOG is the check's output, STATUS its exit status and NAME the check's name as it prints it in its last line
("NAME: PASS" or "NAME: FAIL, N faults"). Each PATTERN is a regular expression for one listed miss, matched against
the text after "FAULT: ". The check counts as passed only if it ran to its last line and either passed with no miss
listed, or failed with exactly its listed misses: every fault line matches a pattern, every pattern matches a fault
line, and the fault count of the last line equals the number of fault lines. A miss that is listed but no longer seen
fails too, so that the list stays true. Anything else fails: a missing log, a crash, an unparsed last line.
"""
import re
import sys


def judge(text, status, name, patterns):
    lines = [line for line in text.splitlines() if line.strip()]
    ends = [line for line in lines if line.startswith(f"{name}: ")]
    if not ends:
        return [f"the log has no last line of {name}, so the check did not finish"]
    last = ends[-1]
    faults = [line[len("FAULT: "):] for line in lines if line.startswith("FAULT: ")]
    errors = []
    if last == f"{name}: PASS":
        if status != 0:
            errors.append(f"{name} printed PASS but exited with status {status}")
        if faults:
            errors.append(f"{name} printed PASS after {len(faults)} fault lines")
        for pattern in patterns:
            errors.append(f"listed miss /{pattern}/ is no longer seen; take it off the list")
        return errors
    match = re.fullmatch(rf"{re.escape(name)}: FAIL, (\d+) faults", last)
    if not match:
        return [f"unparsed last line: {last}"]
    if status == 0:
        errors.append(f"{name} printed FAIL but exited with status 0")
    if int(match[1]) != len(faults):
        errors.append(f"{name} counted {match[1]} faults, the log holds {len(faults)} fault lines")
    for fault in faults:
        if not any(re.search(pattern, fault) for pattern in patterns):
            errors.append(f"fault not listed as a miss: {fault}")
    for pattern in patterns:
        if not any(re.search(pattern, fault) for fault in faults):
            errors.append(f"listed miss /{pattern}/ is no longer seen; take it off the list")
    return errors


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: listed_misses.py LOG STATUS NAME [PATTERN ...]")
    log, status, name, patterns = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4:]
    try:
        text = open(log).read()
    except OSError as error:
        sys.exit(f"listed_misses: {error}")
    errors = judge(text, status, name, patterns)
    for error in errors:
        print(f"listed_misses: {error}")
    if errors:
        print(f"listed_misses: {name} FAILED")
        sys.exit(1)
    if patterns:
        print(f"listed_misses: {name} failed with its {len(patterns)} listed misses and no other fault")
    else:
        print(f"listed_misses: {name} passed")


if __name__ == "__main__":
    main()
