#!/usr/bin/env python3
# ============================================================================
# scan_bypass.py : netlist copy with one scan flip-flop bypassed
# ============================================================================
"""Copy a netlist with one scan flip-flop taken out of its chain.

The flip-flop B that follows flip-flop A directly (B's SI is A's QN) gets A's
scan input instead, so the chain through both is one flip-flop shorter and A
no longer shifts. The scan shift self-test expects the shortened chain.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--skip", type=int, default=1000, help="pairs passed over before the one bypassed")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    flops = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        flops.append((match, pins))
    by_output = {pins.get("QN", "").strip(): (match, pins) for match, pins in flops}

    pairs = 0
    for match, pins in flops:
        source = by_output.get(pins.get("SI", "").strip())
        if source is None:
            continue
        pairs += 1
        if pairs <= args.skip:
            continue
        previous_si = source[1]["SI"].strip()
        body = re.sub(r"\.SI\([^()]*\)", f".SI({previous_si})", match.group(0), count=1)
        with open(args.output, "w") as out:
            out.write(text[:match.start()] + body + text[match.end():])
        print(f"scan_bypass: {source[0].group(2)} bypassed, {match.group(2)} reads {previous_si}")
        return
    sys.exit(f"scan_bypass: only {pairs} directly joined flip-flop pairs in {args.netlist}")


if __name__ == "__main__":
    main()
