import argparse
import re
import sys

SPARE = re.compile(r"spare_\d+_\d+$")


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with its spare flops taken out.")
    parser.add_argument("netlist")
    parser.add_argument("--flop", default="sg13g2_sdfrbpq_", help="master of the spare flops, or the start of it")
    parser.add_argument("--bad", action="store_true", help="also turn the first functional NAND2 into a NOR2, for a bad case")
    parser.add_argument("--bad-instance", metavar="NAME", help="turn this NAND2 or NOR2 into the other, for a bad case")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # SPARE FLOPS
    # A spare flop's output reaches only the next flop's scan data pin, which scan_en at 0 leaves
    # unread, so its net is tied low in place of the flop. Timing repair may have resized it.
    instance = re.compile(r"\n\s*%s\w*\s+(\S+)\s*\((.*?)\);" % re.escape(args.flop), re.S)
    tied = []
    removed = []

    def take_out(match):
        if not SPARE.match(match.group(1).replace("\\", "")):
            return match.group(0)
        output = re.search(r"\.Q\(([^()]*)\)", match.group(2))
        if output and output.group(1).strip():
            tied.append(output.group(1).strip())
        removed.append(match.group(1))
        return ""

    text = instance.sub(take_out, text)
    if not removed:
        sys.exit("FAIL %s: no spare flop of %s" % (args.netlist, args.flop))
    end = text.rindex("endmodule")
    text = text[:end] + "".join("  assign %s = 1'b0;\n" % net for net in tied) + text[end:]
    print("%d spare flops taken out of %s, their outputs tied low" % (len(removed), args.netlist))

    # BAD CASE
    if args.bad:
        gate = next((match for match in re.finditer(r"\n(\s*)sg13g2_nand2_1(\s+)(\S+)", text)
                     if not SPARE.match(match.group(3).replace("\\", ""))), None)
        if gate is None:
            sys.exit("FAIL %s: no functional NAND2 for the bad case" % args.netlist)
        text = text[:gate.start()] + "\n%ssg13g2_nor2_1%s%s" % gate.groups() + text[gate.end():]
        print("bad case: %s turned from NAND2 into NOR2" % gate.group(3))

    if args.bad_instance:
        pattern = r"\n(\s*)sg13g2_(nand2|nor2)_1(\s+)(\\?%s)(\s)" % re.escape(args.bad_instance)
        gate = re.search(pattern, text)
        if gate is None:
            sys.exit("FAIL %s: no NAND2 or NOR2 named %s" % (args.netlist, args.bad_instance))
        other = "nor2" if gate.group(2) == "nand2" else "nand2"
        text = text[:gate.start()] + "\n%ssg13g2_%s_1%s%s%s" % (gate.group(1), other, gate.group(3), gate.group(4),
                                                              gate.group(5)) + text[gate.end():]
        print("bad case: %s turned from %s into %s" % (args.bad_instance, gate.group(2).upper(), other.upper()))

    with open(args.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
