"""The README's sign-off figures of one level, read from the report of its sign-off run: setup and hold
of the func mode at each corner, the test modes' worst recovery, the drop per rail, coverage, mutants,
power and the recorded figures. A figure that the report lacks stops the script.

    python3 runs/signoff_figures.py build/signoff/fyne_eq/report.json
"""
import json
import re
import sys

NUMBER = re.compile(r"^(-?[0-9.]+)")


def value(item):
    match = NUMBER.match(item["text"])
    if not match:
        sys.exit("unparsed item %s: %s" % (item["name"], item["text"]))
    return float(match.group(1))


def main():
    report = json.load(open(sys.argv[1]))
    checks = report["checks"]
    slack = {item["name"]: item for item in checks["slack"]["items"]}
    lines = ["%s: %s" % (report["name"], report["verdict"])]
    for name in ("setup/func/slow_1p08V_125C", "hold/func/fast_1p32V_m40C", "hold/func/slow_1p08V_125C"):
        lines.append("%s %+.3f ns (%s)" % (name, value(slack[name]), slack[name]["text"].split(", ", 1)[1][:90]))
    recovery = [item for name, item in slack.items() if name.startswith("recovery/") and "/func/" not in name]
    worst = min(recovery, key=value)
    lines.append("test-mode recovery %+.3f ns at %s (%s)" % (value(worst), worst["name"], worst["text"].split(", ", 1)[1][:60]))
    for item in checks["ir"]["items"]:
        lines.append("%s %.3f%%" % (item["name"], value(item)))
    for item in checks["coverage"]["items"][1:3]:
        lines.append("coverage %s %.1f%%" % (item["name"], value(item)))
    for item in checks["mutants"]["items"]:
        lines.append("mutants %s" % item["text"].split(";")[0])
    figures = report["figures"]
    for name in ("synth_cells", "die_area_um2", "power_mw", "setup_slack_ns", "hold_slack_ns"):
        if name not in figures:
            sys.exit("figure %s missing" % name)
        lines.append("%s %s" % (name, figures[name]))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
