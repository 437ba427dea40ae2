#!/usr/bin/env python3
"""Lists every clock_gate instance below the top of the RTL, one path a line, for the gated clock check."""

import argparse
import json
import re
import sys

GATE_MODULE = "clock_gate"
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PROCEDURAL = {"always", "always_ff", "always_comb", "always_latch", "initial", "final"}
SUBPROGRAM = {"function": "endfunction", "task": "endtask"}
UNNAMED = "<unnamed generate block>"


class ListError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r'"(\\.|[^"\\])*"', '""', text)
    text = re.sub(r"`\w+", " ", text)
    return TOKEN.findall(text)


def balanced(tokens, index, opening, closing):
    """Index just past the group that opens at tokens[index]."""
    depth = 0
    while index < len(tokens):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ListError(f"unbalanced {opening}{closing}")


def skip_block(tokens, index):
    """Index past a statement or a begin ... end block that starts at tokens[index]."""
    if tokens[index] == "begin":
        depth = 0
        while index < len(tokens):
            if tokens[index] in ("begin", "fork", "case", "casez", "casex"):
                depth += 1
            elif tokens[index] in ("end", "join", "join_any", "join_none", "endcase"):
                depth -= 1
                if depth == 0:
                    return index + 1
            index += 1
        raise ListError("unbalanced begin and end")
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] in ("case", "casez", "casex"):
            depth = 0
            while index < len(tokens):
                if tokens[index] in ("case", "casez", "casex"):
                    depth += 1
                elif tokens[index] == "endcase":
                    depth -= 1
                    if depth == 0:
                        return index + 1
                index += 1
        if tokens[index] == "begin":
            return skip_block(tokens, index)
        index += 1
    return index + 1


def modules_of(files):
    modules = {}
    for path in files:
        tokens = tokens_of(open(path).read())
        index = 0
        while index < len(tokens):
            if tokens[index] == "module":
                name = tokens[index + 1]
                end = tokens.index("endmodule", index)
                modules[name] = tokens[index + 2:end]
                index = end
            index += 1
    return modules


def instances_of(name, body, known):
    """(master, path inside the module) for each instance; generate loop indices are written [*]."""
    found = []
    scopes = []
    pending = None
    index = body.index(";") + 1 if ";" in body else 0
    while index < len(body):
        token = body[index]
        if token in PROCEDURAL:
            index += 1
            while index < len(body) and body[index] in ("@", "#"):
                index += 1
                index = balanced(body, index, "(", ")") if body[index] == "(" else index + 1
            index = skip_block(body, index)
            if index + 1 < len(body) and body[index] == ":":
                index += 2
            continue
        if token in SUBPROGRAM:
            index = body.index(SUBPROGRAM[token], index) + 1
            if index + 1 < len(body) and body[index] == ":":
                index += 2
            continue
        if token in ("generate", "endgenerate", "else", ";"):
            index += 1
            continue
        if token in ("for", "if", "case"):
            if token == "case":
                raise ListError(f"{name}: a generate case is not handled")
            pending = "loop" if token == "for" else "branch"
            index = balanced(body, index + 1, "(", ")")
            continue
        if token == "begin":
            if index + 2 < len(body) and body[index + 1] == ":":
                label = body[index + 2]
                index += 3
            else:
                label = None
                index += 1
            scopes.append((label, pending))
            pending = None
            continue
        if token == "end":
            if not scopes:
                raise ListError(f"{name}: end without begin")
            scopes.pop()
            index += 1
            if index + 1 < len(body) and body[index] == ":":
                index += 2
            continue
        if token in known:
            master = token
            index += 1
            if body[index] == "#":
                index = balanced(body, index + 1, "(", ")")
            instance = body[index]
            index += 1
            if body[index] == "[":
                raise ListError(f"{name}: instance array {instance} is not handled")
            index = balanced(body, index, "(", ")")
            if body[index] != ";":
                raise ListError(f"{name}: more than one instance in one statement at {instance}")
            if pending is not None:
                raise ListError(f"{name}: generate item {instance} without begin and a label")
            # an unnamed generate block has a name that the simulator chooses, so a gate below one fails
            path = [UNNAMED if label is None else label + ("[*]" if kind == "loop" else "") for label, kind in scopes]
            path.append(instance)
            found.append((master, ".".join(path)))
        index = skip_block(body, index)
        if index + 1 < len(body) and body[index] == ":":
            index += 2
    if scopes:
        raise ListError(f"{name}: begin without end")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top")
    parser.add_argument("output")
    parser.add_argument("files", nargs="*", help="RTL files instead of the design's")
    args = parser.parse_args()

    design = json.load(open(args.design))
    files = args.files if args.files else design["files"]
    top = args.top or design["top"]

    try:
        modules = modules_of(files)
        if top not in modules:
            raise ListError(f"no module {top}")
        cells = set()
        for body in modules.values():
            cells.update(token for token in body if GATE_CELL.match(token))
        known = set(modules) | cells
        children = {name: instances_of(name, body, known) for name, body in modules.items()}

        paths = []
        stack = [(top, "")]
        while stack:
            module, prefix = stack.pop()
            for master, path in children[module]:
                full = prefix + path
                if master == GATE_MODULE:
                    if UNNAMED in full:
                        raise ListError(f"{full}: a clock gate in a generate block without a label")
                    paths.append(full)
                elif GATE_CELL.match(master) and module != GATE_MODULE:
                    raise ListError(f"{full} is a clock gate cell outside {GATE_MODULE}")
                elif master in modules:
                    stack.append((master, full + "."))
    except ListError as error:
        print(f"gate_list: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as stream:
        stream.write("".join(f"{path}\n" for path in sorted(paths)))
    print(f"gate_list: {len(paths)} clock gates below {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
