#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--flops", type=int, required=True, help="flops in each instance")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit("COPIES FAIL: %s" % error)

    body = re.search(r"^module %s\b(.*?)^endmodule" % re.escape(args.module), text, re.M | re.S)
    if body is None:
        sys.exit("COPIES FAIL: no module %s in %s" % (args.module, args.netlist))
    flops = len(re.findall(r"^\s*(?:S?DFF\w+)\s+\S+\s*\(", body.group(1), re.M))
    instances = len(re.findall(r"^\s*%s\s+\S+\s*\(" % re.escape(args.module), text, re.M))

    print("%s: %d instances of %s with %d flops each" % (args.netlist, instances, args.module, flops))
    if instances != args.instances or flops != args.flops:
        sys.exit("COPIES FAIL: expected %d instances with %d flops each" % (args.instances, args.flops))
    print("COPIES PASS")


if __name__ == "__main__":
    main()
