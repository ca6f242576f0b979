import argparse
import hashlib
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LINE = re.compile(r"^\s+([0-9a-f]{64})  (\S+)$")


# RECORD
# The sha256sum lines of a release record's build files, paths under build/.
def recorded(path):
    with open(path) as handle:
        sums = {match.group(2): match.group(1) for match in map(LINE.match, handle) if match}
    if not sums:
        sys.exit(f"FAIL {path}: no sha256 lines")
    return sums


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Build files against the hashes of a release record.")
    parser.add_argument("files", nargs="+", help="paths under the build folder")
    parser.add_argument("--record", required=True, help="release record with the sha256sum lines")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--changed", metavar="FILE",
                        help="check a copy of FILE with one byte added, and expect it to fail")
    args = parser.parse_args()

    sums = recorded(args.record)
    paths = {name: os.path.join(args.build, name) for name in args.files}
    if args.changed:
        if args.changed not in paths:
            sys.exit(f"FAIL {args.changed} is not among the files")
        copy = os.path.join(args.build, "checks", "released_changed", args.changed.replace("/", "_"))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(paths[args.changed], "rb") as source, open(copy, "wb") as target:
            target.write(source.read() + b"\n")
        paths[args.changed] = copy
        print(f"bad case: {args.changed} with one byte added, {os.path.relpath(copy, ROOT)}")

    differ = []
    for name, path in paths.items():
        if name not in sums:
            print(f"FAIL {name}: not in {os.path.relpath(args.record, ROOT)}")
            differ.append(name)
            continue
        if not os.path.exists(path):
            print(f"FAIL {name}: missing")
            differ.append(name)
            continue
        actual = digest(path)
        state = "equal" if actual == sums[name] else "DIFFERS"
        print(f"{state} {name}: {actual}")
        if actual != sums[name]:
            differ.append(name)

    if args.changed:
        if differ == [args.changed]:
            print("RELEASED FILES BAD CASE PASS: the changed file fails alone")
            return 0
        print(f"RELEASED FILES BAD CASE FAIL: expected {args.changed} alone to differ, got {differ or 'none'}")
        return 1
    if differ:
        print(f"RELEASED FILES FAIL: {' '.join(differ)} differ from the record; a GDS that differs must be "
              "compared layer by layer below Metal1 before it is called changed")
        return 1
    print(f"RELEASED FILES PASS: {len(paths)} files equal to the record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
