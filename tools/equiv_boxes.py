#!/usr/bin/env python3
"""Give the equivalence hints the box of a hardened block, and with --strip-scan take the
block's scan pins off the reference, its box file and the hints."""

import argparse
import os
import re

PINS = ("scan_in", "scan_out")
CONNECTION = re.compile(r"\s*\.(%s)\((\{[^{}]*\}|[^(){}]*)\),?" % "|".join(PINS))


def strip_connections(text, block):
    instance = re.compile(r"^\s*%s \S+\s*\(.*?\);" % re.escape(block), re.S | re.M)

    def strip(match):
        body = CONNECTION.sub("", match.group(0))
        return re.sub(r",(\s*)\);$", r"\1);", body)

    return instance.subn(strip, text)


def strip_box(boxes):
    for pin in PINS:
        boxes, declared = re.subn(r"^  (input|output) (\[\d+:\d+\] )?%s;\n" % pin, "", boxes, flags=re.M)
        boxes = boxes.replace(" %s," % pin, "")
        if declared != 1:
            raise SystemExit("%d declarations of %s in the box file" % (declared, pin))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="ref.v, with ref.v.boxes beside it")
    parser.add_argument("block", help="module of the hardened block")
    parser.add_argument("--hints", help="copy of the synthesis stages, edited alike")
    parser.add_argument("--strip-scan", action="store_true", help="take the block's scan pins off")
    args = parser.parse_args()

    text, count = strip_connections(open(args.reference).read(), args.block)
    if count == 0:
        raise SystemExit("no instance of %s in %s" % (args.block, args.reference))
    boxes_path = args.reference + ".boxes"
    boxes = open(boxes_path).read()
    if args.strip_scan:
        open(args.reference, "w").write(text)
        boxes = strip_box(boxes)
        open(boxes_path, "w").write(boxes)
        print("%s: scan pins taken off %d instances of %s" % (args.reference, count, args.block))

    # The stages name the block without defining it, so each gets the box too, or none is read.
    # Their scan_out port goes as well, as it goes from the reference and the netlist.
    if args.hints:
        for name in sorted(os.listdir(args.hints)):
            if not name.endswith(".v"):
                continue
            path = os.path.join(args.hints, name)
            text = open(path).read()
            if args.strip_scan:
                text, count = strip_connections(text, args.block)
            else:
                count = 0
            text = re.sub(r"^  output (\[\d+:\d+\] )?scan_out;\n", "", text, count=1, flags=re.M)
            text = text.replace(" scan_out,", "", 1)
            open(path, "w").write(text + "\n" + boxes)
            print("%s: scan pins taken off %d instances" % (path, count))


if __name__ == "__main__":
    main()
