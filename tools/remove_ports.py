#!/usr/bin/env python3
# ============================================================================
# remove_ports.py : turns output ports of a netlist into wires
# ============================================================================
# remove_ports.py IN OUT PORT.. : the reference of the check lacks these outputs
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(r"(\(|,)\s*%s\s*(?=,|\))" % re.escape(port), r"\1", header)
        if count != 1:
            sys.exit("port %s is not in the module header" % port)
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port),
                              r"\1wire\2", body, flags=re.M)
        if count != 1:
            sys.exit("port %s has no output declaration" % port)
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r",\s*\)", ")", header)
    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
