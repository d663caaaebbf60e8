#!/usr/bin/env python3
"""Write a copy of one RTL file with a planted fault, for the own checks that must fail on it."""

import argparse
import os
import re
import sys


def bypass_clamp_bit(text, bit):
    """Let one bit of every clamp pass whatever the enable."""
    old = ".B (pass),"
    if text.count(old) != 1:
        sys.exit("rtl_fault: the clamp's AND gate input B (pass) was not found once")
    return text.replace(old, f".B (pass | (index == {bit})),")


def drop_reset(text, signal):
    """Remove the reset value of SIGNAL from the first reset branch that assigns it."""
    for branch in re.finditer(r"if \(!rst_n\) begin\n(.*?)\n\s*end else", text, re.DOTALL):
        body = branch.group(1)
        line = re.search(r"^[ \t]*" + re.escape(signal) + r"\s*<=[^;]*;[ \t]*\n?", body, re.MULTILINE)
        if line:
            start = branch.start(1) + line.start()
            end = branch.start(1) + line.end()
            if not line.group(0).endswith("\n"):
                start -= 1
            return text[:start] + text[end:]
    sys.exit(f"rtl_fault: no reset branch assigns {signal}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="RTL file to copy")
    parser.add_argument("output_dir")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--bypass-clamp-bit", type=int, metavar="BIT")
    fault.add_argument("--drop-reset", metavar="SIGNAL")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if args.bypass_clamp_bit is not None:
        changed = bypass_clamp_bit(text, args.bypass_clamp_bit)
        what = f"clamp bit {args.bypass_clamp_bit} bypassed"
    else:
        changed = drop_reset(text, args.drop_reset)
        what = f"reset of {args.drop_reset} removed"
    os.makedirs(args.output_dir, exist_ok=True)
    output = os.path.join(args.output_dir, os.path.basename(args.source))
    with open(output, "w") as handle:
        handle.write(changed)
    print(f"rtl_fault: {output}: {what}")


if __name__ == "__main__":
    main()
