"""Figures of two signoff runs side by side, as reStructuredText tables"""

import argparse
import json
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
FIGURES = (
    ("placed_cells", "placed cells", "{:.0f}"),
    ("utilisation_pct", "utilization (signoff), %", "{:.2f}"),
    ("wire_length_um", "wire length, um", "{:.1f}"),
    ("vias", "vias", "{:.0f}"),
    ("power_mw", "power, mW", "{:.3f}"),
    ("leakage_power_mw", "leakage, mW", "{:.4f}"),
    ("ir_drop_pct", "IR drop, % of VDD", "{:.3f}"),
    ("drc_violations", "DRC violations", "{:.0f}"),
    ("router_violations", "router violations", "{:.0f}"),
)


def load(path):
    report = json.loads(pathlib.Path(path).read_text())
    if "slack" not in report["checks"] or "figures" not in report:
        sys.exit(f"{path}: no slack check or no figures")
    return report


def slack_items(report):
    items = {}
    for item in report["checks"]["slack"]["items"]:
        items[item["name"]] = item["text"]
    return items


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines) + "\n"


def slack_ns(text):
    return float(text.split()[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="report.json of the earlier release")
    parser.add_argument("after", help="report.json of the later release")
    parser.add_argument("--names", nargs=2, default=("before", "after"))
    parser.add_argument("--modes", nargs="+", default=list(MODES),
                        help="modes to compare; one that the earlier run lacks reads n/a there")
    arguments = parser.parse_args()
    reports = [load(arguments.before), load(arguments.after)]
    items = [slack_items(report) for report in reports]
    before, after = arguments.names

    # Slack by mode and corner
    rows = []
    for mode in arguments.modes:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                row = [f"{kind}, {mode}, {corner}"]
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in reports[1]["figures"]:
                    sys.exit(f"no figure {key} in {arguments.after}")
                after_value = reports[1]["figures"][key] * 1000
                if key in reports[0]["figures"]:
                    before_value = reports[0]["figures"][key] * 1000
                    row += [f"{before_value:+.2f}", f"{after_value:+.2f}",
                            f"{after_value - before_value:+.2f}"]
                else:
                    row += ["n/a", f"{after_value:+.2f}", ""]
                rows.append(row)
    print(table(["Slack, ps", before, after, "change"], rows))

    # Worst paths
    rows = []
    for kind in ("setup", "hold"):
        for index, name in enumerate((before, after)):
            worst = None
            for key, text in items[index].items():
                check, mode, corner = key.split("/")
                if check in (kind, f"output_{kind}"):
                    if worst is None or slack_ns(text) < slack_ns(worst[1]):
                        worst = (f"{mode} {corner}", text)
            if worst is None:
                sys.exit(f"no {kind} item in {name}")
            slack, path = worst[1].split(" (at least 0), ")
            start, _, end = path.partition(" to ")
            rows.append([f"{kind}, {name}", start, end, worst[0],
                         f"{float(slack.split()[0]) * 1000:+.2f}"])
    print(table(["Worst path", "startpoint", "endpoint", "mode, corner", "slack, ps"], rows))

    # Other figures
    rows = []
    for key, label, form in FIGURES:
        values = [report["figures"].get(key) for report in reports]
        if None in values:
            sys.exit(f"no figure {key}")
        rows.append([label] + [form.format(value) for value in values]
                    + [form.format(values[1] - values[0])])
    print(table(["Figure", before, after, "change"], rows))


if __name__ == "__main__":
    main()
