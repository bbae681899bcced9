#!/usr/bin/env python3
"""Toggle counts of every net of a routed netlist over a window of the workload, for the power estimate."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
CLOCKS = ("core_clk", "ctl_clk")
# sampled this long after a clock edge, once the zero-delay netlist has settled
SAMPLE_DELAY_NS = 0.001
GROUP = 1000


def reference(name, bit):
    """Verilog reference to one bit of a declared net."""
    base = name + " " if name.startswith("\\") else name
    return base if bit is None else "%s[%d]" % (base, bit)


def plain(name, bit):
    """Net name as the layout database writes it, without escapes."""
    text = name[1:] if name.startswith("\\") else name
    return text if bit is None else "%s[%d]" % (text, bit)


def nets_of(text):
    nets = []
    for kind, high, low, name in DECLARATION.findall(text):
        if high == "":
            nets.append((name, None))
            continue
        high, low = int(high), int(low)
        step = 1 if high >= low else -1
        for bit in range(low, high + step, step):
            nets.append((name, bit))
    return nets


def instrument(args):
    with open(args.netlist) as handle:
        text = handle.read()
    top = re.search(r"^module\s+%s\b" % re.escape(args.top), text, re.M)
    if not top:
        sys.exit("power_toggles: no module %s in %s" % (args.top, args.netlist))
    end = text.index("endmodule", top.end())
    body = text[top.end():end]
    nets = nets_of(body)
    if not nets:
        sys.exit("power_toggles: no nets in module %s" % args.top)
    for clock in CLOCKS:
        if (clock, None) not in nets:
            sys.exit("power_toggles: no clock port %s" % clock)

    count = len(nets)
    lines = [
        "",
        "  // toggle counting for the power estimate",
        "  bit power_last [%d];" % count,
        "  int unsigned power_toggles [%d];" % count,
        "  int unsigned power_high [%d];" % count,
        "  int unsigned power_samples = 0;",
        "  bit power_counting = 1'b0;",
        "",
        "  initial begin : power_window",
        "    string path;",
        "    real start_ns;",
        "    real end_ns;",
        "    int file;",
        "    if ($value$plusargs(\"toggles=%s\", path)) begin",
        "      if (!$value$plusargs(\"window_start_ns=%f\", start_ns) || !$value$plusargs(\"window_end_ns=%f\", end_ns)) begin",
        "        $display(\"POWER ERROR: +toggles needs +window_start_ns and +window_end_ns\");",
        "        $finish;",
        "      end",
        "      #(start_ns);",
        "      power_counting = 1'b1;",
        "      #(end_ns - start_ns);",
        "      power_counting = 1'b0;",
        "      file = $fopen(path, \"w\");",
        "      $fdisplay(file, \"window_ns %%0.3f samples %%0d nets %%0d\", end_ns - start_ns, power_samples, %d);" % count,
        "      for (int i = 0; i < %d; i++) begin" % count,
        "        $fdisplay(file, \"%0d %0d %0d\", i, power_toggles[i], power_high[i]);",
        "      end",
        "      $fclose(file);",
        "      $display(\"POWER window %0.1f to %0.1f ns, %0d samples\", start_ns, end_ns, power_samples);",
        "    end",
        "  end",
        "",
        "  // The nets are sampled in groups, one process each, and without a wide vector: the",
        "  // simulator's compiler stalls on long concatenations and on one very long process.",
        "  bit power_strobe = 1'b0;",
        "",
        "  always begin",
        "    @(%s);" % " or ".join(CLOCKS),
        "    #(%s);" % SAMPLE_DELAY_NS,
        "    if (power_counting) begin",
        "      power_samples++;",
        "    end",
        "    power_strobe = ~power_strobe;",
        "  end",
    ]
    for first in range(0, count, GROUP):
        lines += ["", "  always @(posedge power_strobe or negedge power_strobe) begin", "    if (power_counting) begin"]
        group = range(first, min(first + GROUP, count))
        for index in group:
            net = reference(*nets[index])
            lines.append("      power_toggles[%d] += 32'(power_last[%d] ^ %s);" % (index, index, net))
            lines.append("      power_high[%d] += 32'(%s);" % (index, net))
        lines.append("    end")
        for index in group:
            lines.append("    power_last[%d] = %s;" % (index, reference(*nets[index])))
        lines.append("  end")
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + text[end:])
    with open(args.names, "w") as handle:
        for name, bit in nets:
            handle.write(plain(name, bit) + "\n")
    print("%d nets watched in %s" % (count, args.top))


def activity(args):
    with open(args.names) as handle:
        names = handle.read().split("\n")[:-1]
    with open(args.counts) as handle:
        header = handle.readline().split()
        rows = [line.split() for line in handle]
    if len(header) != 6 or header[0] != "window_ns":
        sys.exit("power_toggles: %s has no window line" % args.counts)
    window_ns = float(header[1])
    samples = int(header[3])
    if window_ns <= 0.0 or samples == 0 or len(rows) != len(names):
        sys.exit("power_toggles: %s holds %d rows for %d nets, %d samples" % (args.counts, len(rows), len(names), samples))
    with open(args.out, "w") as handle:
        handle.write("# net, transitions per ns, duty; %s ns, %d samples\n" % (header[1], samples))
        for index, toggles, high in rows:
            name = names[int(index)]
            handle.write("%s %.6g %.4f\n" % (name, int(toggles) / window_ns, int(high) / samples))
    print("%d nets over %.1f ns" % (len(rows), window_ns))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("instrument")
    first.add_argument("netlist")
    first.add_argument("--top", default="cqm")
    first.add_argument("--out", required=True)
    first.add_argument("--names", required=True)
    second = commands.add_parser("activity")
    second.add_argument("counts")
    second.add_argument("--names", required=True)
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "instrument":
        instrument(args)
    else:
        activity(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
