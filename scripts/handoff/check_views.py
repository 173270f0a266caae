"""Checks on the hand-off views, and the wrapper netlist for the timing check."""

import argparse
import hashlib
import json
import os
import re
import sys


def netlist_ports(path, top):
    """Port names of the top module, one per bit, and its declarations."""
    ports = set()
    declarations = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"\s*module\s+%s\b" % re.escape(top), line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*(endmodule|wire\b|assign\b|[A-Za-z_]\w*\s+[\\\w])", line) \
                    and not re.match(r"\s*(input|output|inout)\b", line):
                if declarations:
                    break
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            declarations.append(line.strip())
            if high is None:
                ports.add(name)
            else:
                high, low = int(high), int(low)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add("%s[%d]" % (name, bit))
    return ports, declarations


def lef_macro(path, top):
    """SIZE and the signal pin names of the macro."""
    size = None
    pins = set()
    pin = None
    use = {}
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == top
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin is not None:
                use[pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins.add(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == top:
                break
    signals = {name for name in pins if use.get(name) not in ("POWER", "GROUND")}
    return size, signals


def gds_box(path, top):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit("FAIL %s: no cell %s" % (path, top))
    box = cell.dbbox()
    return box.left, box.bottom, box.width(), box.height()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def write_wrapper(args):
    _, declarations = netlist_ports(args.netlist, args.top)
    names = [re.split(r"\s+", line.rstrip(";").strip())[-1] for line in declarations]
    with open(args.out, "w") as out:
        out.write("module %s_wrapper (%s);\n" % (args.top, ", ".join(names)))
        for line in declarations:
            out.write("  %s\n" % line)
        out.write("  %s u_block (%s);\n" % (args.top, ", ".join(".%s(%s)" % (name, name) for name in names)))
        out.write("endmodule\n")


def check_views(args):
    failures = []
    root = args.root

    # Presence, and the manifest's hashes
    listed = {}
    with open(args.manifest) as manifest:
        for line in manifest:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            listed[fields[-1]] = (fields[0], int(fields[1]))
    for name in args.files:
        path = os.path.join(root, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append("missing: %s is absent or empty" % path)
        elif name not in listed:
            failures.append("manifest: %s is not listed" % name)
        elif args.hashes and listed[name] != (sha256(path), os.path.getsize(path)):
            failures.append("manifest: %s differs from its entry" % name)

    # Abstracts against the layout and the netlist
    for level in args.levels:
        lef = dict(item.split("=", 1) for item in args.lef).get(level, os.path.join(root, level, level + ".lef"))
        gds = os.path.join(root, level, level + ".gds")
        netlist = os.path.join(root, level, level + ".v")
        size, pins = lef_macro(lef, level)
        left, bottom, width, height = gds_box(gds, level)
        if size is None:
            failures.append("size: %s has no SIZE for %s" % (lef, level))
        elif abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
            failures.append("size: %s gives %.3f by %.3f um, the GDS top cell is %.3f by %.3f um"
                            % (lef, size[0], size[1], width, height))
        else:
            print("PASS size %s: %.3f by %.3f um in the LEF and the GDS" % (level, width, height))
        ports, _ = netlist_ports(netlist, level)
        extra = sorted(pins - ports)
        if extra:
            failures.append("pins: %d LEF pins of %s are no port of the netlist, first %s"
                            % (len(extra), level, " ".join(extra[:5])))
        else:
            print("PASS pins %s: %d signal pins, every one a port of the netlist (%d ports)"
                  % (level, len(pins), len(ports)))

    # The layouts that the sign-off runs checked
    reports = dict(item.split("=", 1) for item in args.reports)
    for level in args.levels:
        report = reports.get(level, os.path.join(args.signoff, level, "report.json"))
        with open(report) as stream:
            inputs = json.load(stream)["inputs"]
        for view, suffix in (("gds", ".gds"), ("def", ".def")):
            key = [name for name in inputs if name.endswith("/%s/base/6_final%s" % (level, suffix))]
            name = "%s/%s%s" % (level, level, suffix)
            if len(key) != 1 or name not in listed:
                failures.append("signoff: no %s of %s in %s" % (view, level, report))
            elif listed[name][0] != inputs[key[0]]:
                failures.append("signoff: %s is not the %s that %s checked" % (name, view, report))
            else:
                print("PASS signoff %s: the %s is the one its sign-off run checked" % (level, view))

    for failure in failures:
        print("FAIL " + failure)
    print("%s: %d files, %d failures" % (args.manifest, len(args.files), len(failures)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    views = commands.add_parser("views")
    views.add_argument("--root", required=True)
    views.add_argument("--manifest", required=True)
    views.add_argument("--signoff", default="build/signoff")
    views.add_argument("--report", dest="reports", action="append", default=[],
                       help="LEVEL=PATH of the sign-off report in place of SIGNOFF/LEVEL/report.json")
    views.add_argument("--level", dest="levels", action="append", required=True)
    views.add_argument("--lef", action="append", default=[], help="LEVEL=PATH in place of the hand-off LEF")
    views.add_argument("--no-hashes", dest="hashes", action="store_false")
    views.add_argument("files", nargs="*")
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args)
        return 0
    return check_views(args)


if __name__ == "__main__":
    sys.exit(main())
