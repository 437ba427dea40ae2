import argparse
import re
import sys
from collections import defaultdict

DIRECTIONS = [("clk_core", "clk_bb"), ("clk_bb", "clk_core"), ("clk_core", "clk_out"),
              ("clk_out", "clk_core"), ("clk_bb", "clk_out"), ("clk_out", "clk_bb")]
COLUMNS = [("ss", "setup"), ("ss", "hold"), ("ff", "setup"), ("ff", "hold")]

# the clk_out registers are the framer lanes and the output reset, which feed only the framer
# ports and the lanes themselves, and the framer returns no handshake
NONE_EXPECTED = {
    ("clk_out", "clk_core"): "none expected: the framer lanes feed only the framer ports",
    ("clk_out", "clk_bb"): "none expected: the framer lanes feed only the framer ports",
}


# what each register group carries, after the crossings in the specification; a group that
# matches none is named as it is
KINDS = [
    (r"^u_halfband1\.pair_", "halfband pairs and valid"),
    (r"\.u_fir\.saturation$", "saturation flags"),
    (r"\.u_fir\.coef_seen$", "returned coefficient toggles"),
    (r"^u_pilot_loop\.frequency_word$", "loop frequency word"),
    (r"\.u_nco\.history_(word|toggle)$", "history words and toggles"),
    (r"\.staged_(coefficients|toggle)$", "staged coefficients and toggles"),
    (r"^u_axi_regs\.saturation[01]_clear$", "saturation clears"),
    (r"^u_axi_regs\.soft_rst_", "soft resets"),
    (r"^u_axi_regs\.lane[01]_enable$", "lane enables"),
    (r"^u_clock_reset\.u_sync_", "pin reset"),
    (r"\.u_fir\.result_(data|toggle)$", "FIR results and toggles"),
    (r"^scan_lockup_", "scan chain links"),
]


def short(group):
    return re.sub(r"u_carrier[01]", "u_carrier*", group)


def kind(start, end):
    if end.endswith("(scan input)"):
        return "scan chain links"
    for pattern, name in KINDS:
        if re.search(pattern, start):
            return name
    return start


def main():
    parser = argparse.ArgumentParser(description="Write the cross-ratio path report from the corners' path lists.")
    parser.add_argument("report")
    parser.add_argument("tables", nargs="+", help="path list of each corner, from flow/cross_ratio.tcl")
    parser.add_argument("--source", default="", help="database and parasitics, for the heading")
    args = parser.parse_args()

    worst = defaultdict(dict)
    groups = defaultdict(lambda: defaultdict(dict))
    endpoints = defaultdict(lambda: defaultdict(set))
    ports = defaultdict(set)
    corners = set()
    leads = defaultdict(dict)
    for table in args.tables:
        with open(table) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 9:
                    sys.exit(f"cross_ratio: {table} line {number} unread: {line.strip()}")
                source, target, corner, check, start, end, start_pin, end_pin, slack = fields
                corners.add(corner)
                if source == "clock":
                    if check != "lead":
                        sys.exit(f"cross_ratio: {table} line {number} unread: {line.strip()}")
                    leads[(target, start)][corner] = float(slack)
                    continue
                direction = (source, target)
                column = (corner, check)
                if start.startswith("port ") or end.startswith("port "):
                    ports[direction].add(start_pin if start.startswith("port ") else end_pin)
                    continue
                value = float(slack)
                worst[direction][column] = min(value, worst[direction].get(column, value))
                pair = (short(start), short(end))
                groups[direction][pair][column] = min(value, groups[direction][pair].get(column, value))
                endpoints[direction][pair].add(end_pin)
    missing = {"ss", "ff"} - corners
    if missing:
        sys.exit(f"cross_ratio: no paths read for corner {' '.join(sorted(missing))}")

    def cells(values):
        return "".join(f"{values[column]:>10.1f}" if column in values else f"{'no path':>10}" for column in COLUMNS)

    unexpected = []
    lines = ["Cross-ratio path groups of copper_dfe, func mode",
             f"Read from {args.source}." if args.source else "",
             "Worst slack in ps between registers and SRAM pins. Port paths are timed against their own",
             "budgets and are left out. A scan input path belongs to a chain link, timed with scan_en at 0.",
             "",
             f"{'direction':<18}{'SS setup':>10}{'SS hold':>10}{'FF setup':>10}{'FF hold':>10}{'endpoints':>11}  paths"]
    for direction in DIRECTIONS:
        name = "->".join(direction)
        count = len(set().union(*endpoints[direction].values()))
        if direction in NONE_EXPECTED:
            content = NONE_EXPECTED[direction]
            if count:
                content = "paths found, " + content
                unexpected.append(name)
        else:
            kinds = sorted({kind(*pair) for pair in groups[direction]}, key=lambda name: (name == "scan chain links", name))
            content = ", ".join(kinds)
            empty = [f"{corner.upper()} {check}" for corner, check in COLUMNS if (corner, check) not in worst[direction]]
            if empty:
                content = f"no path at {', '.join(empty)}, where the RTL has crossings; " + content
                unexpected.append(name)
        lines.append(f"{name:<18}{cells(worst[direction])}{count:>11}  {content}")

    for direction in DIRECTIONS:
        name = "->".join(direction)
        lines += ["", name]
        if not groups[direction]:
            lines.append("  no register or SRAM path")
        else:
            width = max(len(start) for start, end in groups[direction]) + 2
            lines.append(f"  {'from':<{width + 2}}{'to':<44}{'ends':>6}{'SS setup':>10}{'SS hold':>10}{'FF setup':>10}{'FF hold':>10}")
            pairs = sorted(groups[direction], key=lambda pair: (kind(*pair), pair))
            for index, pair in enumerate(pairs):
                if index == 0 or kind(*pair) != kind(*pairs[index - 1]):
                    lines.append(f"  {kind(*pair)}")
                start, end = pair
                lines.append(f"    {start:<{width}}{end:<44}{len(endpoints[direction][pair]):>6}{cells(groups[direction][pair])}")
        if ports[direction]:
            names = sorted(ports[direction])
            more = " ..." if len(names) > 4 else ""
            lines.append(f"  port paths left out: {len(names)}, {' '.join(names[:4])}{more}")

    lines += ["", "SRAM clock leads in ps on the mean register arrival of their domain; paths into an SRAM",
              "lose its lead for setup and gain it for hold, also where they cross from another domain",
              f"  {'SRAM':<34}{'clock':<10}{'SS':>8}{'FF':>8}"]
    if not leads:
        lines.append("  no SRAM clock read")
        unexpected.append("SRAM clocks")
    for (domain, sram), values in sorted(leads.items(), key=lambda item: (item[0][1], item[0][0])):
        figures = "".join(f"{values[corner]:>8.1f}" if corner in values else f"{'none':>8}" for corner in ("ss", "ff"))
        lines.append(f"  {sram:<34}{domain:<10}{figures}")

    with open(args.report, "w") as stream:
        stream.write("\n".join(line for line in lines) + "\n")
    print(open(args.report).read(), end="")
    if unexpected:
        print(f"cross_ratio: the paths of {' '.join(unexpected)} differ from the crossings of the RTL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
