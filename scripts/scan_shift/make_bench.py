#!/usr/bin/env python3
"""Write the scan shift testbench of one level from its chain reports and netlist."""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


class ReportError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_report(path):
    """Flops by chain in position order, the top's lockup and block entries, and the lockups after blocks."""
    flops = {}
    entry = {}
    after = {}
    seen = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise ReportError(f"{path}:{number}: expected 5 fields, got {len(fields)}")
        chain, position, kind, instance, detail = fields
        chain = int(chain)
        if kind == "flop":
            name = unescape(instance)
            if name in seen:
                raise ReportError(f"{path}:{number}: {name} is also in chain {seen[name]}")
            seen[name] = chain
            flops.setdefault(chain, []).append((int(position), name))
        elif kind == "lockup" and position == "-":
            after.setdefault(chain, []).append(detail)
        elif kind in ("lockup", "block"):
            entry.setdefault(chain, []).append((int(position), kind, unescape(instance), detail))
        else:
            raise ReportError(f"{path}:{number}: unknown kind {kind}")

    chains = {}
    for chain, entries in flops.items():
        entries.sort()
        positions = [position for position, _ in entries]
        if positions != list(range(len(entries))):
            gap = next(i for i, p in enumerate(positions) if p != i)
            raise ReportError(f"{path}: chain {chain} has no element at position {gap}")
        chains[chain] = [name for _, name in entries]
    return chains, entry, after


def read_ports(netlist, module):
    text = open(netlist).read()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if not start:
        raise ReportError(f"{netlist}: no module {module}")
    end = text.find(");", start.end())
    header_end = text.find("\n wire", end)
    ports = {}
    for kind, msb, lsb, name in PORT.findall(text[end:header_end if header_end > 0 else len(text)]):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (kind, width)
    return ports, text


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def build_chains(report, block_report, block_module, netlist_text):
    """Each chain as a list of (scope, flop) and its lockup latch count."""
    chains, entry, after = read_report(report)
    block_chains = {}
    blocks = []
    if block_report:
        block_chains, block_entry, _ = read_report(block_report)
        if block_entry:
            raise ReportError(f"{block_report}: a block's own chains must hold flops only")
        blocks = sorted(re.findall(rf"^\s*{block_module}\s+(\S+)\s*\(", netlist_text, re.M), key=natural)
        if not blocks:
            raise ReportError(f"no instance of {block_module} in the netlist")

    result = {}
    for chain in sorted(set(chains) | set(entry)):
        elements = [("", name) for name in chains.get(chain, [])]
        latches = 0
        if chain in entry:
            if not blocks:
                raise ReportError(f"chain {chain} enters a block, and no block report was given")
            top_length = len(elements)
            found = sorted(entry[chain])
            expected = [(top_length, "lockup", f"scan_lockup_top_{chain}"), (top_length + 1, "block", blocks[0])]
            if [element[:3] for element in found] != expected or found[1][3] != f"scan_in[{chain}]":
                raise ReportError(f"chain {chain}: expected a lockup latch and {blocks[0]} scan_in[{chain}] "
                                  f"after position {top_length - 1}, the report has {found}")
            if chain not in block_chains:
                raise ReportError(f"chain {chain} enters {blocks[0]}, whose report has no chain {chain}")
            if sorted(after.get(chain, []), key=natural) != blocks[:-1]:
                raise ReportError(f"chain {chain}: lockup latches after {after.get(chain, [])}, "
                                  f"expected after {blocks[:-1]}")
            # One latch after the top's own flops and one between each pair of blocks
            latches = len(blocks)
            for block in blocks:
                elements += [(block, name) for name in block_chains[chain]]
        elif chain in after:
            raise ReportError(f"chain {chain} has lockups between blocks but never enters one")
        result[chain] = (elements, latches)
    return result


def verilog_name(name):
    return f"\\{name} "


def write_bench(path, module, ports, chains, margin, probes):
    clocks = [name for name in ("clk", "pclk") if name in ports]
    high = {"scan_en", "test_mode", "rst_n", "presetn"}
    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        raise ReportError(f"chains {sorted(chains)} are not numbered 0 to {count - 1}")
    if ports.get("scan_in", ("", 0))[1] != count or ports.get("scan_out", ("", 0))[1] != count:
        raise ReportError(f"{count} chains in the report, scan ports of {module} are "
                          f"{ports.get('scan_in')} and {ports.get('scan_out')}")
    longest = max(len(elements) for elements, _ in chains.values())
    cycles = 2 * longest + margin

    out = []
    w = out.append
    w("// Generated by scripts/scan_shift/make_bench.py")
    w("`timescale 1ns/1ps")
    w("")
    w("module scan_shift_tb;")
    w(f"  localparam integer CHAINS = {count};")
    w(f"  localparam integer CYCLES = {cycles};")
    w(f"  localparam integer PROBES = {probes};")
    w("  localparam integer HALF = 5;")
    w("")
    for name, (kind, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if kind == "input":
            w(f"  reg {vector}{name};")
        else:
            w(f"  wire {vector}{name};")
    w("")
    w(f"  {module} dut (")
    w(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    w("  );")
    w("")
    w("  // chain lengths in flops, lockup latches")
    w("  integer length [0:CHAINS-1];")
    w("  integer latches [0:CHAINS-1];")
    w("  integer out_bad [0:CHAINS-1];")
    w("  integer out_checked [0:CHAINS-1];")
    w("  integer probe_bad [0:CHAINS-1];")
    w("  integer probe_checked [0:CHAINS-1];")
    w("  reg sent [0:CHAINS-1][0:CYCLES-1];")
    w("  reg [31:0] state [0:CHAINS-1];")
    w("  integer chain, cycle, failed;")
    w("  reg expected;")
    w("")
    w("  initial begin")
    for chain, (elements, latches) in sorted(chains.items()):
        w(f"    length[{chain}] = {len(elements)}; latches[{chain}] = {latches};")
    w("  end")
    w("")
    w("  // flop at index holds the bit sent index + 1 edges ago, inverted index + 1 times")
    w("  task automatic probe(input integer chain, input integer index, input integer edges, input value);")
    w("    reg want;")
    w("    begin")
    w("      want = sent[chain][edges - 1 - index] ^ ((index + 1) % 2);")
    w("      probe_checked[chain] = probe_checked[chain] + 1;")
    w("      if (value !== want) begin")
    w("        if (probe_bad[chain] < 5)")
    w("          $display(\"chain %0d: flop %0d holds %b after %0d edges, expected %b\", chain, index, value, edges, want);")
    w("        probe_bad[chain] = probe_bad[chain] + 1;")
    w("      end")
    w("    end")
    w("  endtask")
    w("")
    w("  // every flop against its place in the report")
    w("  task automatic probe_all(input integer edges);")
    w("    begin")
    for chain, (elements, _) in sorted(chains.items()):
        for index, (scope, name) in enumerate(elements):
            prefix = f"dut.{scope}." if scope else "dut."
            w(f"      probe({chain}, {index}, edges, {prefix}{verilog_name(name)}.QN);")
    w("    end")
    w("  endtask")
    w("")
    w("  initial begin")
    for name, (kind, width) in sorted(ports.items()):
        if kind != "input" or name == "scan_in":
            continue
        value = f"{width}'b" + ("1" if name in high else "0") * width if width > 1 else \
            ("1'b1" if name in high else "1'b0")
        w(f"    {name} = {value};")
    w("    scan_in = 0;")
    w("    for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    w("      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);")
    w("      out_bad[chain] = 0; out_checked[chain] = 0;")
    w("      probe_bad[chain] = 0; probe_checked[chain] = 0;")
    w("    end")
    w("    #(4 * HALF);")
    w("")
    w("    // shift: outputs checked and new bits driven while the clocks are low")
    w("    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    w("      if (cycle % 4096 == 0)")
    w("        $display(\"shift cycle %0d of %0d\", cycle, CYCLES);")
    w("      if (cycle >= CYCLES - PROBES)")
    w("        probe_all(cycle);")
    w("      for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    w("        if (cycle >= length[chain]) begin")
    w("          expected = sent[chain][cycle - length[chain]] ^ (length[chain] % 2);")
    w("          out_checked[chain] = out_checked[chain] + 1;")
    w("          if (scan_out[chain] !== expected) begin")
    w("            if (out_bad[chain] < 5)")
    w("              $display(\"chain %0d: cycle %0d scan_out %b, expected %b\", chain, cycle, scan_out[chain], expected);")
    w("            out_bad[chain] = out_bad[chain] + 1;")
    w("          end")
    w("        end")
    w("        state[chain] = state[chain] ^ (state[chain] << 13);")
    w("        state[chain] = state[chain] ^ (state[chain] >> 17);")
    w("        state[chain] = state[chain] ^ (state[chain] << 5);")
    w("        sent[chain][cycle] = state[chain][0];")
    w("        scan_in[chain] = state[chain][0];")
    w("      end")
    w("      #HALF;")
    for clock in clocks:
        w(f"      {clock} = 1'b1;")
    w("      #HALF;")
    for clock in clocks:
        w(f"      {clock} = 1'b0;")
    w("    end")
    w("")
    w("    failed = 0;")
    w("    for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    w("      if (out_bad[chain] == 0 && probe_bad[chain] == 0 && out_checked[chain] > length[chain]"
      " && probe_checked[chain] == PROBES * length[chain])")
    w("        $display(\"chain %0d: PASS, %0d flops and %0d lockup latches, scan_out %0s, %0d bits out, %0d flop values probed\",")
    w("                 chain, length[chain], latches[chain], length[chain] % 2 ? \"inverted\" : \"true\",")
    w("                 out_checked[chain], probe_checked[chain]);")
    w("      else begin")
    w("        $display(\"chain %0d: FAIL, %0d flops, %0d of %0d bits out and %0d of %0d flop values wrong\",")
    w("                 chain, length[chain], out_bad[chain], out_checked[chain], probe_bad[chain], probe_checked[chain]);")
    w("        failed = failed + 1;")
    w("      end")
    w("    end")
    w("    if (failed == 0)")
    w("      $display(\"SCAN SHIFT PASS, %0d chains, %0d cycles\", CHAINS, CYCLES);")
    w("    else")
    w("      $display(\"SCAN SHIFT FAIL, %0d of %0d chains\", failed, CHAINS);")
    w("    $finish;")
    w("  end")
    w("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(out) + "\n")
    return count, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="chain report of the level")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--module", required=True, help="module name of the level")
    parser.add_argument("--block-report", help="chain report of the hardened block that the chains pass through")
    parser.add_argument("--block-module", default="frg_slice")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond twice the longest chain")
    parser.add_argument("--probes", type=int, default=8, help="cycles at the end in which every flop is read")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--summary", required=True, help="file that gets the chain count")
    args = parser.parse_args()

    try:
        ports, text = read_ports(args.netlist, args.module)
        chains = build_chains(args.report, args.block_report, args.block_module, text)
        count, cycles = write_bench(args.bench, args.module, ports, chains, args.margin, args.probes)
    except (ReportError, OSError) as error:
        print(f"make_bench: {error}", file=sys.stderr)
        return 1

    with open(args.summary, "w") as file:
        file.write(f"{count}\n")
    for chain, (elements, latches) in sorted(chains.items()):
        print(f"chain {chain}: {len(elements)} flops, {latches} lockup latches")
    print(f"make_bench: {count} chains, {cycles} cycles, {args.bench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
