import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some top-level ports turned into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # TOP MODULE HEADER
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit(f"no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.top} has no port {port}")
    kept = [name for name in ports if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # DECLARATIONS
    # The port's declaration becomes a wire of the same width, so its driver and loads stay.
    for port in args.port:
        pattern = re.compile(r"^(\s*)(input|output|inout)(\s+(?:wire\s+)?(\[[^\]]+\])?\s*)%s\s*;" % re.escape(port), re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire {match.group(4) or ''} {port};", text, count=1)
        if count != 1:
            sys.exit(f"no declaration of port {port}")

    with open(args.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
