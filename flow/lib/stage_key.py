#!/usr/bin/env python3
# Content key of a flow stage

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "final"]

# Project variables that ORFS's variable list does not place in a stage
PROJECT_STAGES = {
    "FLOW_SDC": "cts",
    "SCAN_CHAINS": "floorplan",
    "SLEW_MARGIN": "floorplan",
    "CAP_MARGIN": "floorplan",
}

SOURCE_LINE = re.compile(r"^\s*(?:source|read_sdc)\s+(?:-\S+\s+)*([^\s$\[;]+)\s*$", re.M)


class Hashes:
    """File digests, remembered by size and modification time."""

    def __init__(self, path):
        self.path = path
        self.known = {}
        self.changed = False
        if path.exists():
            for line in path.read_text().splitlines():
                name, size, mtime, digest = line.split("\t")
                self.known[name] = (int(size), int(mtime), digest)

    def digest(self, name):
        status = os.stat(name)
        entry = self.known.get(name)
        if entry and entry[0] == status.st_size and entry[1] == status.st_mtime_ns:
            return entry[2]
        sha = hashlib.sha1()
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
        self.known[name] = (status.st_size, status.st_mtime_ns, sha.hexdigest())
        self.changed = True
        return sha.hexdigest()

    def save(self):
        if not self.changed:
            return
        self.path.parent.mkdir(parents=True, exist_ok=True)
        temporary = self.path.with_suffix(f".{os.getpid()}")
        temporary.write_text("".join(f"{n}\t{s}\t{m}\t{d}\n" for n, (s, m, d) in sorted(self.known.items())))
        temporary.replace(self.path)


def fail(text):
    sys.exit(f"stage_key: {text}")


def variable_stages(flow_home):
    """First flow stage of each variable in ORFS's variable list."""
    listing = Path(flow_home) / "scripts" / "variables.yaml"
    if not listing.exists():
        fail(f"no {listing}")
    first = {}
    name = None
    in_stages = False
    for line in listing.read_text().splitlines():
        match = re.match(r"^([A-Za-z_0-9]+):\s*$", line)
        if match:
            name = match.group(1)
            in_stages = False
            continue
        if re.match(r"^  stages:", line):
            in_stages = True
            continue
        if re.match(r"^  \S", line):
            in_stages = False
            continue
        match = re.match(r"^    - (\S+)", line)
        if match and in_stages and name and match.group(1) in STAGES:
            index = STAGES.index(match.group(1))
            first[name] = min(first.get(name, index), index)
    return first


def read_config(config):
    """Exported settings of a flow configuration, as written and as make expands them."""
    text = Path(config).read_text()
    written = {}
    for match in re.finditer(r"^(?:override\s+)?export\s+(\w+)\s*[:?]?=[ \t]*(.*)$", text, re.M):
        written[match.group(1)] = match.group(2).strip()
    if not written:
        fail(f"no exported setting in {config}")

    # Let make expand the values, as ORFS will see them
    script = f"include {config}\n"
    script += "".join(f"$(info @@{name}=$({name}))\n" for name in written)
    script += "all: ;\n"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "all"], input=script,
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"make could not expand {config}: {result.stderr.strip()}")
    expanded = {}
    for line in result.stdout.splitlines():
        if line.startswith("@@"):
            name, _, value = line[2:].partition("=")
            expanded[name] = " ".join(value.split())
    missing = set(written) - set(expanded)
    if missing:
        fail(f"make did not expand {sorted(missing)} of {config}")
    return written, expanded


def named_files(text):
    """Words of a setting that name files, and those under build/ that are not built yet."""
    words = re.split(r"[\s()]+", text)
    return [word for word in words
            if word and not word.startswith("$") and (os.path.isfile(word) or word.startswith("build/"))]


def with_sourced(files):
    """The files, and every script or constraint file that they source by a literal path."""
    reached = []
    pending = list(files)
    while pending:
        name = pending.pop(0)
        if name in reached:
            continue
        reached.append(name)
        if not name.endswith((".tcl", ".sdc")):
            continue
        for match in SOURCE_LINE.finditer(Path(name).read_text(errors="replace")):
            target = match.group(1)
            if not os.path.isfile(target):
                fail(f"{name} sources {target}, which does not exist")
            pending.append(target)
    return reached


def tree_files(root):
    """Every file below a folder, in name order."""
    if os.path.isfile(root):
        return [root]
    if not os.path.isdir(root):
        fail(f"no {root}")
    found = []
    for folder, subfolders, names in os.walk(root):
        subfolders.sort()
        found.extend(os.path.join(folder, name) for name in sorted(names))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key")
    parser.add_argument("--config", help="ORFS design configuration")
    parser.add_argument("--stage", choices=STAGES, help="ORFS stage whose settings the key holds")
    parser.add_argument("--after", nargs="*", default=[], help="keys of the stages before")
    parser.add_argument("--file", nargs="*", default=[], help="further input files")
    parser.add_argument("--tree", nargs="*", default=[], help="folders whose files count as one input")
    parser.add_argument("--setting", nargs="*", default=[], help="further settings as text")
    arguments = parser.parse_args()

    key = Path(arguments.key)
    hashes = Hashes(Path(os.environ.get("STAGE_HASHES", "build/stamps/hashes.tsv")))
    lines = [f"key {key.stem}"]

    # Stages before
    for after in arguments.after:
        if not os.path.isfile(after):
            fail(f"no key {after}")
        lines.append(f"after {after} {hashes.digest(after)}")

    # Settings of this stage and the files that they name
    files = list(arguments.file)
    if arguments.config:
        if not arguments.stage:
            fail("--config needs --stage")
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            fail("FLOW_HOME is not set")
        first = variable_stages(flow_home)
        written, expanded = read_config(arguments.config)
        lines.append(f"file {arguments.config} (its settings are listed by stage)")
        for name in sorted(written):
            stage = PROJECT_STAGES.get(name)
            index = STAGES.index(stage) if stage else first.get(name, 0)
            if STAGES[index] != arguments.stage:
                continue
            lines.append(f"setting {name} = {expanded[name]}")
            files += named_files(written[name]) + named_files(expanded[name])
    lines += [f"setting {setting}" for setting in arguments.setting]

    # Input files
    # A file under build/ is missing only in a dry run, before the rule that builds it has run
    present = []
    for name in dict.fromkeys(files):
        if os.path.isfile(name):
            present.append(name)
        elif name.startswith("build/"):
            print(f"stage_key: {key.stem} input {name} is not built yet")
            lines.append(f"file {name} missing")
        else:
            fail(f"no input {name}")
    for name in with_sourced(present):
        lines.append(f"file {name} {hashes.digest(name)}")
    for root in arguments.tree:
        sha = hashlib.sha1()
        for name in tree_files(root):
            sha.update(f"{os.path.relpath(name, root)} {hashes.digest(name)}\n".encode())
        lines.append(f"tree {root} {sha.hexdigest()}")
    hashes.save()

    # Rewrite the key only when its content changes, so that make sees its date move then alone.
    # A key that returns to what its stage was last built with takes the done-file's date, so
    # that a dry run over an edit that was then undone redoes nothing.
    text = "\n".join(lines) + "\n"
    done = key.with_suffix(".done")
    if done.exists() and done.read_text() == text:
        if not key.exists() or key.read_text() != text:
            key.write_text(text)
        status = done.stat()
        os.utime(key, ns=(status.st_atime_ns, status.st_mtime_ns))
        return
    if key.exists() and key.read_text() == text:
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    temporary = key.with_suffix(f".{os.getpid()}")
    temporary.write_text(text)
    temporary.replace(key)
    print(f"stage_key: {key} is new")


if __name__ == "__main__":
    main()
