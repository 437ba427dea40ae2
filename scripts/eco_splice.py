#!/usr/bin/env python3
"""Splices the wiring of an ECO's routing session into the DEF of its changed connections.

Nets listed as 'route' take the session's wiring in place of their own; leaves listed as 'branch'
keep their wiring and take the session's as further segments. Vias that the session defined and
the base lacks are added to its VIAS section.
"""

import argparse
import re
import sys

ROUTING = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


def fail(message):
    sys.exit(f"eco_splice: {message}")


def sections(lines):
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS) (\d+) ;", line)
        if match:
            end = next(i for i in range(index, len(lines)) if lines[i].startswith(f"END {match.group(1)}"))
            found[match.group(1)] = (index, end)
    return found


def entries(lines, start, end):
    """Entries of a section as name -> (first line, last line), by their leading '- name'."""
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            index += 1
            continue
        last = index
        while not lines[last].rstrip().endswith(";"):
            last += 1
        found[match.group(1)] = (index, last)
        index = last + 1
    return found


def routing(lines, first, last):
    """The wiring lines of an entry, without its closing semicolon, and the lines before it."""
    body = lines[first:last + 1]
    body[-1] = re.sub(r"\s*;\s*$", "", body[-1])
    at = next((i for i, line in enumerate(body) if ROUTING.match(line)), len(body))
    return body[:at], body[at:]


def vias_used(wiring):
    used = set()
    for line in wiring:
        used.update(re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)\s*$", line))
        used.update(re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)\s+(?=NEW|;|\()", line))
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF with the changed connections and the old wiring")
    parser.add_argument("session", help="DEF written by the routing session")
    parser.add_argument("nets", help="listing of the nets: route NAME, or branch NAME JOIN SPARE")
    parser.add_argument("output")
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    session = open(args.session).read().split("\n")
    route, branch = [], []
    for line in open(args.nets):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "route":
            route.append(fields[1])
        elif fields[0] == "branch":
            branch.append(fields[1])
        elif fields[0]:
            fail(f"unknown line in {args.nets}: {line.strip()}")
    if not route and not branch:
        fail(f"no nets in {args.nets}")

    base_sections = sections(base)
    session_sections = sections(session)
    for name in ("NETS",):
        if name not in base_sections or name not in session_sections:
            fail(f"no {name} section")
    base_nets = entries(base, *base_sections["NETS"])
    session_nets = entries(session, *session_sections["NETS"])

    replaced = {}
    used = set()
    for name in route + branch:
        if name not in base_nets or name not in session_nets:
            fail(f"net {name} is missing from the base or the session")
        head, old_wiring = routing(base, *base_nets[name])
        _, new_wiring = routing(session, *session_nets[name])
        if not new_wiring:
            fail(f"the session has no wiring for {name}")
        used |= vias_used(new_wiring)
        if name in branch:
            if not old_wiring:
                fail(f"leaf {name} has no wiring of its own")
            added = ["      NEW " + new_wiring[0].split("+ ROUTED ", 1)[1]]
            lines = head + old_wiring + added + new_wiring[1:]
        else:
            lines = head + new_wiring
        lines[-1] = lines[-1] + " ;"
        replaced[base_nets[name][0]] = (base_nets[name][1], lines)

    # vias that the session defined and the base lacks
    base_vias = set()
    extra = []
    if "VIAS" in base_sections:
        base_vias = set(entries(base, *base_sections["VIAS"]))
    if "VIAS" in session_sections:
        session_vias = entries(session, *session_sections["VIAS"])
        for name, (first, last) in session_vias.items():
            if name in used and name not in base_vias:
                extra.extend(session[first:last + 1])
    if extra and "VIAS" not in base_sections:
        fail("the session defines vias and the base has no VIAS section")

    output = []
    index = 0
    while index < len(base):
        line = base[index]
        if index in replaced:
            last, lines = replaced[index]
            output.extend(lines)
            index = last + 1
            continue
        if extra and re.match(r"^VIAS (\d+) ;", line):
            count = int(line.split()[1]) + sum(1 for item in extra if re.match(r"^\s*- ", item))
            output.append(f"VIAS {count} ;")
            index += 1
            continue
        if extra and line.startswith("END VIAS"):
            output.extend(extra)
        output.append(line)
        index += 1

    with open(args.output, "w") as stream:
        stream.write("\n".join(output))
    added_vias = sum(1 for item in extra if item.lstrip().startswith("- "))
    print(f"eco_splice: {len(route)} nets routed again, {len(branch)} leaves branched, {added_vias} vias added")


if __name__ == "__main__":
    main()
