#!/usr/bin/env python3
# ----------------------------------------------------------------------
# splice_def.py
# Routed nets of one DEF spliced into another
# ----------------------------------------------------------------------

import argparse
import sys
from pathlib import Path


class SpliceError(Exception):
    pass


def net_blocks(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    blocks = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            return blocks
        if not inside:
            continue
        words = line.split()
        if words and words[0] == "-" and start is None:
            start, name = index, words[1]
        if start is not None and line.rstrip().endswith(";"):
            blocks[name] = (start, index + 1)
            start = None
    raise SpliceError("no END NETS")


def connections(lines, block):
    text = " ".join(line.strip() for line in lines[block[0]:block[1]])
    head = text.split("+", 1)[0].rstrip(" ;")
    return sorted(head.split()[2:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True, help="DEF whose changed nets are unrouted")
    parser.add_argument("--routed", required=True, help="DEF in which the changed nets were routed")
    parser.add_argument("--record", required=True, help="change record with rerouted_net lines")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = [line.split()[1] for line in Path(arguments.record).read_text().splitlines()
             if line.startswith("rerouted_net ")]
    if not names:
        raise SpliceError("the record names no rerouted net")
    into = Path(arguments.into).read_text().splitlines(keepends=True)
    routed = Path(arguments.routed).read_text().splitlines(keepends=True)
    into_blocks = net_blocks(into)
    routed_blocks = net_blocks(routed)

    replacements = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]")
        key = key if key in into_blocks else name
        if key not in into_blocks or key not in routed_blocks:
            raise SpliceError(f"net {name} is missing from one of the DEFs")
        if connections(into, into_blocks[key]) != connections(routed, routed_blocks[key]):
            raise SpliceError(f"net {name} connects other pins in the routed DEF")
        text = "".join(routed[slice(*routed_blocks[key])])
        if "ROUTED" not in text:
            raise SpliceError(f"net {name} has no wires in the routed DEF")
        replacements[into_blocks[key][0]] = (into_blocks[key][1], text)

    output = []
    index = 0
    while index < len(into):
        if index in replacements:
            end, text = replacements[index]
            output.append(text)
            index = end
        else:
            output.append(into[index])
            index += 1
    Path(arguments.out).write_text("".join(output))
    print(f"splice_def: {len(replacements)} nets spliced into {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except SpliceError as error:
        print(f"splice_def: {error}", file=sys.stderr)
        sys.exit(1)
