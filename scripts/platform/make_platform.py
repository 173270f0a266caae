#!/usr/bin/env python3
"""Run-time copy of the ASAP7 platform without the withdrawn 256-word memories."""

import argparse
import filecmp
import gzip
import os
import re
import shutil
import sys
import tempfile

WITHDRAWN = (
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram_256x128",
)

# Configuration files that may list memory shapes. Lines naming a withdrawn
# shape are dropped from them, and nothing else may change.
EDITED = ("fakeram.cfg",)

DEPTH_256 = re.compile(r"(?:^|_)256x\d+(?:[._]|$)")
MENTION = re.compile("|".join(re.escape(name) + r"(?![0-9])" for name in WITHDRAWN))


def fail(message):
    print(f"make_platform: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def stem(path):
    return os.path.basename(path).split(".")[0]


def is_withdrawn(relative):
    return stem(relative) in WITHDRAWN


def walk(root):
    """Relative paths of every file and link below root, folders left out."""
    found = []
    for folder, subfolders, files in os.walk(root):
        for name in files + [s for s in subfolders if os.path.islink(os.path.join(folder, s))]:
            found.append(os.path.relpath(os.path.join(folder, name), root))
    return sorted(found)


def strip_mentions(text):
    return "".join(line for line in text.splitlines(keepends=True) if not MENTION.search(line))


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("utf-8", errors="replace")


def build(source, target):
    parent = os.path.dirname(os.path.abspath(target))
    os.makedirs(parent, exist_ok=True)
    staging = tempfile.mkdtemp(prefix=".platform.", dir=parent)
    copy = os.path.join(staging, os.path.basename(target))

    # Symbolic links are copied as links, so a link inside the kit stays one.
    shutil.copytree(source, copy, symlinks=True,
                    ignore=lambda folder, names: [n for n in names if stem(n) in WITHDRAWN])

    for relative in EDITED:
        path = os.path.join(copy, relative)
        if os.path.isfile(path):
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(strip_mentions(text))

    if os.path.lexists(target):
        shutil.rmtree(target)
    os.rename(copy, target)
    os.rmdir(staging)


def compare(source, target):
    problems = []
    installed = walk(source)
    copied = set(walk(target))

    # Every 256-word shape in the kit must be on the withdrawn list.
    for relative in installed:
        if DEPTH_256.search(os.path.basename(relative)) and not is_withdrawn(relative):
            problems.append(f"{relative}: 256-word shape missing from the withdrawn list")

    removed = 0
    for relative in installed:
        original = os.path.join(source, relative)
        copy = os.path.join(target, relative)
        if is_withdrawn(relative):
            if relative in copied:
                problems.append(f"{relative}: withdrawn shape still present")
                copied.discard(relative)
            removed += 1
            continue
        if relative not in copied:
            problems.append(f"{relative}: missing from the copy")
            continue
        copied.discard(relative)
        if os.path.islink(original) or os.path.islink(copy):
            if not (os.path.islink(original) and os.path.islink(copy)
                    and os.readlink(original) == os.readlink(copy)):
                problems.append(f"{relative}: link differs")
            continue
        if relative in EDITED:
            with open(original, encoding="utf-8") as handle:
                expected = strip_mentions(handle.read())
            with open(copy, encoding="utf-8") as handle:
                if handle.read() != expected:
                    problems.append(f"{relative}: differs beyond the withdrawn entries")
            continue
        if not filecmp.cmp(original, copy, shallow=False):
            problems.append(f"{relative}: content differs")

    for relative in sorted(copied):
        problems.append(f"{relative}: not in the installed platform")

    # No file of the copy may still name a withdrawn shape, packed files included.
    for relative in walk(target):
        path = os.path.join(target, relative)
        if os.path.islink(path) and not os.path.exists(path):
            problems.append(f"{relative}: dangling link")
            continue
        if MENTION.search(read_text(path)):
            problems.append(f"{relative}: names a withdrawn shape")

    if removed == 0:
        problems.append("no withdrawn shape was found in the installed platform")

    for problem in problems:
        print(f"make_platform: {problem}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} difference(s) between {target} and {source}")
    print(f"make_platform: {target} equals {source} less {removed} files of "
          f"{len(WITHDRAWN)} withdrawn shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=None,
                        help="installed platform (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--target", default="build/platform/asap7")
    parser.add_argument("--check-only", action="store_true",
                        help="compare an existing copy without rebuilding it")
    arguments = parser.parse_args()

    source = arguments.source
    if source is None:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            fail("FLOW_HOME is not set and no --source was given")
        source = os.path.join(flow_home, "platforms", "asap7")
    if not os.path.isfile(os.path.join(source, "config.mk")):
        fail(f"{source} is not a platform (no config.mk)")

    if not arguments.check_only:
        build(source, arguments.target)
    elif not os.path.isdir(arguments.target):
        fail(f"{arguments.target} does not exist")
    compare(source, arguments.target)


if __name__ == "__main__":
    main()
