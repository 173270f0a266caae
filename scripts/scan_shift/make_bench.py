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
    """Flops by chain in position order, and the chains' other elements.

    entry holds each chain's lockups and blocks that have a position, after
    holds the lockups that follow a block, and feeder the block whose scan
    output starts a chain's own segment.
    """
    flops = {}
    entry = {}
    after = {}
    feeder = {}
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
        elif kind == "block" and position == "-":
            if chain in feeder:
                raise ReportError(f"{path}:{number}: chain {chain} already starts behind {feeder[chain][0]}")
            feeder[chain] = (unescape(instance), detail)
        elif kind in ("lockup", "block"):
            entry.setdefault(chain, []).append((int(position), kind, unescape(instance), detail))
        else:
            raise ReportError(f"{path}:{number}: unknown kind {kind}")

    chains = {}
    for chain in set(flops) | set(entry):
        positions = sorted([position for position, _ in flops.get(chain, [])] +
                           [element[0] for element in entry.get(chain, [])])
        if positions != list(range(len(positions))):
            gap = next(i for i, p in enumerate(positions + [None]) if p != i)
            raise ReportError(f"{path}: chain {chain} has no element at position {gap}")
        chains[chain] = [name for _, name in sorted(flops.get(chain, []))]
    return chains, entry, after, feeder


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


def chain_latches(entry, chain, path):
    """Lockup latches among a chain's own flops. They are open while the clock
    is low and add no cycle, wherever they stand."""
    latches = sorted(entry.get(chain, []))
    if any(kind != "lockup" for _, kind, _, _ in latches):
        raise ReportError(f"{path}: chain {chain} may hold flops and lockup latches only")
    return len(latches)


def build_chains(report, block_report, block_module, netlist_text):
    """Each chain as a list of (scope, flop) and its lockup latch count.

    A chain that enters a block (the block at a position, behind the level's
    own flops) runs through the blocks in name order from the first. A chain
    whose own segment starts at a block's scan output runs through the blocks
    in name order up to that one, then through the level's flops.
    """
    chains, entry, after, feeder = read_report(report)
    block_chains = {}
    block_entry = {}
    blocks = []
    if block_report:
        block_chains, block_entry, block_after, block_feeder = read_report(block_report)
        if block_after or block_feeder:
            raise ReportError(f"{block_report}: a block's own chains must not pass through another block")
        blocks = sorted(re.findall(rf"^\s*{block_module}\s+(\S+)\s*\(", netlist_text, re.M), key=natural)
        if not blocks:
            raise ReportError(f"no instance of {block_module} in the netlist")

    result = {}
    for chain in sorted(set(chains) | set(entry) | set(feeder)):
        own = [("", name) for name in chains.get(chain, [])]
        positioned = sorted(entry.get(chain, []))
        entered = [element for element in positioned if element[1] == "block"]
        if not entered and chain not in feeder:
            # A chain of the level alone, which may end on a lockup latch
            if chain in after:
                raise ReportError(f"chain {chain} has lockups between blocks but never enters one")
            result[chain] = (own, chain_latches(entry, chain, report))
            continue
        if not blocks:
            raise ReportError(f"chain {chain} passes through a block, and no block report was given")
        if chain not in block_chains:
            raise ReportError(f"chain {chain} passes through {blocks[0]}, whose report has no chain {chain}")
        if entered and chain in feeder:
            raise ReportError(f"chain {chain} both enters {entered[0][2]} and starts behind {feeder[chain][0]}")

        if entered:
            # The level's flops, its lockup latches, then the first block
            top_length = len(own)
            latches = [element for element in positioned if element[1] == "lockup"]
            expected = [(top_length + index, "lockup") for index in range(len(latches))]
            expected.append((top_length + len(latches), "block"))
            found = [element[:2] for element in positioned]
            if found != expected or entered[0][2] != blocks[0] or entered[0][3] != f"scan_in[{chain}]":
                raise ReportError(f"chain {chain}: expected lockup latches and {blocks[0]} scan_in[{chain}] "
                                  f"after position {top_length - 1}, the report has {positioned}")
            elements = own + [(block, name) for block in blocks for name in block_chains[chain]]
            count = len(latches)
        else:
            # The blocks up to the one whose scan output starts our segment
            block, pin = feeder[chain]
            if block != blocks[-1] or pin != f"scan_out[{chain}]":
                raise ReportError(f"chain {chain}: expected its segment to start at {blocks[-1]} scan_out[{chain}], "
                                  f"the report has {block} {pin}")
            elements = [(block, name) for block in blocks for name in block_chains[chain]] + own
            count = chain_latches(entry, chain, report)

        between = sorted(after.get(chain, []), key=natural)
        if between and between != blocks[:-1]:
            raise ReportError(f"chain {chain}: lockup latches after {between}, expected none or after {blocks[:-1]}")
        count += len(between) + len(blocks) * chain_latches(block_entry, chain, block_report)
        result[chain] = (elements, count)
    return result


def verilog_name(name):
    return f"\\{name} "


def write_bench(path, module, ports, chains, margin, probes, gap):
    clocks = [name for name in ("clk", "pclk") if name in ports]
    high = {"scan_en", "test_mode", "rst_n", "presetn"}
    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        raise ReportError(f"chains {sorted(chains)} are not numbered 0 to {count - 1}")
    if ports.get("scan_in", ("", 0))[1] != count or ports.get("scan_out", ("", 0))[1] != count:
        raise ReportError(f"{count} chains in the report, scan ports of {module} are "
                          f"{ports.get('scan_in')} and {ports.get('scan_out')}")
    longest = max(len(elements) for elements, _ in chains.values())
    if margin < probes:
        raise ReportError(f"a margin of {margin} cycles leaves no room for {probes} probe cycles")
    if probes < gap:
        raise ReportError(f"{probes} probe cycles can miss a stretch of {gap} bits without a change")
    cycles = longest + margin

    out = []
    w = out.append
    w("// Generated by scripts/scan_shift/make_bench.py")
    w("`timescale 1ns/1ps")
    w("")
    w("module scan_shift_tb;")
    w(f"  localparam integer CHAINS = {count};")
    w(f"  localparam integer CYCLES = {cycles};")
    w(f"  localparam integer PROBES = {probes};")
    w(f"  localparam integer GAP = {gap};")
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
    w("  reg level [0:CHAINS-1];")
    w("  integer hold [0:CHAINS-1];")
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
    w("      level[chain] = 1'b0; hold[chain] = 0;")
    w("      out_bad[chain] = 0; out_checked[chain] = 0;")
    w("      probe_bad[chain] = 0; probe_checked[chain] = 0;")
    w("    end")
    w("    #(4 * HALF);")
    w("")
    w("    // shift: new bits driven as the clocks fall, outputs read just before they rise.")
    w("    // A chain that ends on a lockup latch shows its last bit only once the latch opens.")
    w("    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    w("      if (cycle % 4096 == 0)")
    w("        $display(\"shift cycle %0d of %0d\", cycle, CYCLES);")
    w("      if (cycle >= CYCLES - PROBES)")
    w("        probe_all(cycle);")
    w("      for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    w("        // the input changes after a random run of 1 to GAP cycles")
    w("        if (hold[chain] == 0) begin")
    w("          state[chain] = state[chain] ^ (state[chain] << 13);")
    w("          state[chain] = state[chain] ^ (state[chain] >> 17);")
    w("          state[chain] = state[chain] ^ (state[chain] << 5);")
    w("          level[chain] = ~level[chain];")
    w("          hold[chain] = state[chain] % GAP;")
    w("        end else")
    w("          hold[chain] = hold[chain] - 1;")
    w("        sent[chain][cycle] = level[chain];")
    w("        scan_in[chain] = level[chain];")
    w("      end")
    w("      #HALF;")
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
    w("      end")
    for clock in clocks:
        w(f"      {clock} = 1'b1;")
    w("      #HALF;")
    for clock in clocks:
        w(f"      {clock} = 1'b0;")
    w("    end")
    w("")
    w("    failed = 0;")
    w("    for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    w("      if (out_bad[chain] == 0 && probe_bad[chain] == 0"
      " && out_checked[chain] == CYCLES - length[chain] && probe_checked[chain] == PROBES * length[chain])")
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
    parser.add_argument("--margin", type=int, default=128, help="cycles beyond the longest chain")
    parser.add_argument("--probes", type=int, default=48, help="cycles at the end in which every flop is read")
    parser.add_argument("--gap", type=int, default=32, help="longest run of equal bits sent")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--summary", required=True, help="file that gets the chain count")
    args = parser.parse_args()

    try:
        ports, text = read_ports(args.netlist, args.module)
        chains = build_chains(args.report, args.block_report, args.block_module, text)
        count, cycles = write_bench(args.bench, args.module, ports, chains, args.margin, args.probes, args.gap)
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
