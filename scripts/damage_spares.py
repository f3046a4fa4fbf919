#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one spare group removed and one spare input cut from its tie net."""
import re
import sys


def main():
    source, target, removed, floating = sys.argv[1:5]
    text = open(source).read()
    inst, pin = floating.split("/")

    start = text.index("\nCOMPONENTS ")
    stop = text.index("\nEND COMPONENTS", start)
    statements = text[start:stop].split(";")
    header, body = statements[0], statements[1:]
    kept = [s for s in body if not re.match(rf"\s*- spare_{removed}_\S+ ", s)]
    if len(kept) == len(body):
        sys.exit(f"damage_spares: no spare of group {removed}")
    count = int(re.search(r"COMPONENTS (\d+)", header)[1]) - (len(body) - len(kept))
    header = re.sub(r"COMPONENTS \d+", f"COMPONENTS {count}", header)
    text = text[:start] + ";".join([header] + kept) + text[stop:]

    start = text.index("\nNETS ")
    stop = text.index("\nEND NETS", start)
    statements = text[start:stop].split(";")
    header, body = statements[0], statements[1:]
    kept = [s for s in body if not re.match(rf"\s*- spare_{removed}_\S+ ", s)]
    count = int(re.search(r"NETS (\d+)", header)[1]) - (len(body) - len(kept))
    header = re.sub(r"NETS \d+", f"NETS {count}", header)
    cut = 0
    for index, statement in enumerate(kept):
        if f"( {inst} {pin} )" in statement:
            kept[index] = statement.replace(f"( {inst} {pin} )", "")
            cut += 1
    if cut != 1:
        sys.exit(f"damage_spares: {floating} is on {cut} nets")
    text = text[:start] + ";".join([header] + kept) + text[stop:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
