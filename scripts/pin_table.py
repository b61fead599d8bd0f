#!/usr/bin/env python3
# Pin table of a routed level

# Print each bus or pin of the DEF with its side, layer, width and span along the edge
import collections
import re
import sys


def main(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    width, height = int(die.group(3)), int(die.group(4))
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    groups = collections.OrderedDict()
    pattern = r"- (\S+) \+ NET \S+.*?LAYER (\S+).*?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, pins, re.S):
        name, layer, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        base = re.sub(r"\[\d+\]$", "", name)
        if y <= 2000:
            side = "south"
        elif y >= height - 2000:
            side = "north"
        elif x <= 2000:
            side = "west"
        else:
            side = "east"
        place = x if side in ("south", "north") else y
        groups.setdefault((base, side, layer), []).append(place / 1000)
    if not groups:
        print(f"pin_table: no pins read from {path}")
        return 1
    print(f"{'pins':20s} {'side':6s} {'layer':5s} {'count':>5s} {'from um':>9s} {'to um':>9s}")
    for (base, side, layer), places in groups.items():
        print(f"{base:20s} {side:6s} {layer:5s} {len(places):5d} {min(places):9.2f} {max(places):9.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
