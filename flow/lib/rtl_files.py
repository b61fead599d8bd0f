#!/usr/bin/env python3
# RTL file list of one block

import re
import sys
from pathlib import Path


def main():
    top = sys.argv[1]
    sources = {path.stem: path for path in sorted(Path("rtl").glob("*.sv"))}
    if top not in sources:
        sys.exit(f"rtl_files: no rtl/{top}.sv")

    # Follow every file name that a reached file mentions as a whole word
    reached = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name in reached:
            continue
        reached.append(name)
        text = re.sub(r"/\*.*?\*/", "", sources[name].read_text(), flags=re.S)
        text = re.sub(r"//.*", "", text)
        words = set(re.findall(r"\b\w+\b", text))
        pending.extend(sorted(w for w in words if w in sources and w not in reached))

    # Put packages first, then the rest in name order
    files = sorted(reached, key=lambda n: (not n.endswith("_pkg"), n))
    print(" ".join(str(sources[n]) for n in files))


if __name__ == "__main__":
    main()
