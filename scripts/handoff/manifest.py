"""MANIFEST.txt of the hand-off folder: hash, size, run and commit of each file."""

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--source", action="append", default=[],
                        help="LEVEL=RUN:COMMIT, the sign-off run and layout commit of a level")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    sources = {}
    for item in args.source:
        level, origin = item.split("=", 1)
        sources[level] = origin.split(":", 1)
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True, check=True).stdout.strip()

    lines = ["# Trinidad-FRG hand-off views, written by scripts/handoff/manifest.py (make handoff)",
             "# built at commit %s%s" % (head, " with local changes" if dirty else ""),
             "# sha256 bytes run layout_commit file"]
    for name in sorted(args.files):
        path = os.path.join(args.root, name)
        level = name.split("/", 1)[0]
        if level not in sources:
            sys.exit("manifest: no run given for %s" % name)
        run, commit = sources[level]
        lines.append("%s %d %s %s %s" % (sha256(path), os.path.getsize(path), run, commit, name))
    with open(args.out + ".tmp", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print("%s: %d files" % (args.out, len(args.files)))


if __name__ == "__main__":
    main()
