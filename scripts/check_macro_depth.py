#!/usr/bin/env python3
"""Fails on any 256-word memory in netlists, LEF, DEF, Liberty or GDS files."""

import argparse
import glob
import gzip
import os
import re
import sys

# Memory names carry their shape as DEPTHxWIDTH (fakeram7_256x32, fakeram_256x64,
# RAM256X64), or name the depth alone (sram_d256_w64, words256).
DEPTH_256 = re.compile(r"(?<![0-9])256x\d+|(?<![0-9a-z])(?:d|depth|words?)_?256(?![0-9])", re.I)

# Sizes match within this many um
SIZE_TOLERANCE = 0.005

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
    "always", "initial", "generate", "endgenerate", "genvar", "specify", "endspecify",
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.S)
MODULE = re.compile(rf"\bmodule\s+({IDENTIFIER})")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="utf-8", errors="replace")
    return open(path, encoding="utf-8", errors="replace")


def verilog_cells(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    cells = set(bare(name) for name in MODULE.findall(text))
    for statement in text.split(";"):
        # A statement may begin after the header of a module or an endmodule.
        statement = re.sub(r"^\s*(?:endmodule\b|module\b[^(]*\([^)]*\))", " ", statement)
        match = INSTANCE.match(statement)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            cells.add(bare(match.group(1)))
    return cells


def lef_cells(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"^\s*PROPERTYDEFINITIONS\b.*?^\s*END\s+PROPERTYDEFINITIONS", " ", text, flags=re.M | re.S)
    return set(re.findall(r"^\s*MACRO\s+(\S+)", text, flags=re.M))


def def_cells(path):
    with open_text(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\b.*?^\s*END\s+COMPONENTS", text, flags=re.M | re.S)
    if section is None:
        return set()
    return set(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(0), flags=re.M))


def liberty_cells(path):
    with open_text(path) as handle:
        text = handle.read()
    cells = set(re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, flags=re.M))
    cells |= set(re.findall(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, flags=re.M))
    return cells


def gds_layout(path):
    try:
        import klayout.db as kdb
    except ImportError:
        raise RuntimeError("the klayout Python module is needed to read GDS (run under $PYTHON_EXE)")
    layout = kdb.Layout()
    layout.read(path)
    return layout


def gds_cells(path):
    return set(cell.name for cell in gds_layout(path).each_cell())


def lef_sizes(pattern):
    """{macro: (width, height)} of the abstracts that pattern matches."""
    sizes = {}
    for path in sorted(glob.glob(pattern)):
        with open_text(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.M | re.S):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def gds_size_matches(path, sizes):
    """Cells of a GDS with the outline of a withdrawn memory, whatever their name, and the count of empty cells."""
    layout = gds_layout(path)
    found = []
    empty = 0
    for cell in layout.each_cell():
        if cell.is_empty() or cell.is_ghost_cell():
            empty += 1
            continue
        box = cell.dbbox()
        for name, (width, height) in sizes.items():
            for across, up in ((width, height), (height, width)):
                if abs(box.width() - across) <= SIZE_TOLERANCE and abs(box.height() - up) <= SIZE_TOLERANCE:
                    found.append(f"{cell.name} (the outline of {name}, {width:g} x {height:g} um)")
                    break
            else:
                continue
            break
    return found, empty


READERS = (
    ((".v", ".sv", ".vg", ".v.gz"), "netlist", verilog_cells),
    ((".lef", ".lef.gz"), "LEF", lef_cells),
    ((".def", ".def.gz"), "DEF", def_cells),
    ((".lib", ".lib.gz"), "Liberty", liberty_cells),
    ((".gds", ".gds2", ".gds.gz", ".oas"), "GDS", gds_cells),
)


def reader_for(path):
    for suffixes, kind, reader in READERS:
        if path.endswith(suffixes):
            return kind, reader
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", help="files or glob patterns")
    parser.add_argument("--withdrawn-lef", metavar="PATTERN",
                        help="abstracts of the withdrawn memories; a GDS cell of one of their outlines fails too")
    arguments = parser.parse_args()

    sizes = {}
    if arguments.withdrawn_lef:
        sizes = lef_sizes(arguments.withdrawn_lef)
        if not sizes:
            print(f"check_macro_depth: FAIL {arguments.withdrawn_lef}: no abstract with a SIZE")
            sys.exit(1)
        print(f"check_macro_depth: outlines of {', '.join(sorted(sizes))}")

    failures = 0
    checked = 0
    for pattern in arguments.inputs:
        paths = sorted(glob.glob(pattern)) if glob.has_magic(pattern) else [pattern]
        if not paths:
            print(f"check_macro_depth: FAIL {pattern}: matches no file")
            failures += 1
            continue
        for path in paths:
            kind, reader = reader_for(path)
            if reader is None:
                print(f"check_macro_depth: FAIL {path}: unknown file type")
                failures += 1
                continue
            if not os.path.isfile(path):
                print(f"check_macro_depth: FAIL {path}: missing")
                failures += 1
                continue
            try:
                cells = reader(path)
            except Exception as error:
                print(f"check_macro_depth: FAIL {path}: cannot read {kind}: {error}")
                failures += 1
                continue
            found = sorted(cell for cell in cells if DEPTH_256.search(cell))
            detail = ""
            if kind == "GDS" and sizes:
                try:
                    outlines, empty = gds_size_matches(path, sizes)
                except Exception as error:
                    print(f"check_macro_depth: FAIL {path}: cannot measure the GDS cells: {error}")
                    failures += 1
                    continue
                found += outlines
                detail = f", {empty} of them empty, the others measured"
            checked += 1
            if found:
                print(f"check_macro_depth: FAIL {path}: {kind} holds {', '.join(found)}")
                failures += 1
            else:
                print(f"check_macro_depth: ok   {path}: {kind}, {len(cells)} cell names{detail}")

    if failures:
        print(f"check_macro_depth: FAIL ({failures} of the inputs)")
        sys.exit(1)
    print(f"check_macro_depth: PASS ({checked} files, no 256-word macro)")


if __name__ == "__main__":
    main()
