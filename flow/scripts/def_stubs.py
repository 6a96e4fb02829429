#!/usr/bin/env python3
"""Drop end stubs shorter than a wire's end extension from a DEF's routed nets.

The post-route repair's detailed routing ends some wires with a point a few
nm past the one before it and no extension, where a cut end at a gcell edge
meets the pin's access point, for example ( 348270 * ) ( 348273 * 0 ).
KLayout's DEF reader joins such a segment into its neighbour and loses
shapes (906 warnings and 905 shapes missing from the GDS on R24e), while
the point before it, with its default extension of half the wire width,
already covers the stub. A stub is dropped only at the end of a path of
more than one segment (a via or another point after it keeps it).
"""

import argparse
import re
import sys

# Half the narrowest default wire width of the kit's routing layers (M1 to
# M3, 18 nm), in DEF units (nm). Wider layers have longer extensions.
STUB_LIMIT = 9

TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|;|\+|NEW|\S+")


def clean_statement(text):
    """The statement without its end stubs, and how many were dropped."""
    tokens = [(match.group(0), match.span(), match.groups()) for match in TOKEN.finditer(text)]
    drop = []
    x = y = None
    previous_point = None
    elements = 0
    for index, (token, span, groups) in enumerate(tokens):
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            previous_point = None
            elements = 0
            continue
        if groups[0] is not None:
            new_x = x if groups[0] == "*" else int(groups[0])
            new_y = y if groups[1] == "*" else int(groups[1])
            # A path of one segment keeps it, since the path would vanish.
            is_stub = (
                groups[2] == "0"
                and previous_point is not None
                and elements >= 2
                and new_x is not None
                and new_y is not None
                and abs(new_x - previous_point[0]) + abs(new_y - previous_point[1]) < STUB_LIMIT
            )
            at_end = index + 1 >= len(tokens) or tokens[index + 1][0] in (";", "NEW", "+")
            if is_stub and at_end:
                drop.append(span)
            x, y = new_x, new_y
            previous_point = (x, y)
            elements += 1
            continue
        if re.match(r"^VIA|^via", token):
            elements += 1
        previous_point = None
    for start, end in reversed(drop):
        text = text[:start] + text[end:]
    return text, len(drop)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        lines = handle.read().split("\n")

    output = []
    dropped = 0
    in_nets = False
    statement = []
    for line in lines:
        if re.match(r"^NETS\s+\d+\s*;", line):
            in_nets = True
            output.append(line)
            continue
        if in_nets and line.startswith("END NETS"):
            if statement:
                sys.exit(f"def_stubs.py: unterminated net statement before END NETS in {arguments.def_file}")
            in_nets = False
            output.append(line)
            continue
        if not in_nets:
            output.append(line)
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            text, count = clean_statement("\n".join(statement))
            output.extend(text.split("\n"))
            dropped += count
            statement = []

    if in_nets:
        sys.exit(f"def_stubs.py: no END NETS in {arguments.def_file}")
    with open(arguments.def_file, "w") as handle:
        handle.write("\n".join(output))
    print(f"def_stubs.py: {dropped} end stubs dropped from {arguments.def_file}")


if __name__ == "__main__":
    main()
