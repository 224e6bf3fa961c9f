#!/usr/bin/env python3
"""A list-table of sign-off figures from several runs' report.json, side by side."""
import argparse
import json
import sys

# FIGURES
# Name in report.json, label, scale, format
FIGURES = [
    ("setup_slack_ns", "setup slack, worst (ps)", 1000, "{:+.1f}"),
    ("hold_slack_ns", "hold slack, worst (ps)", 1000, "{:+.1f}"),
    ("setup_slack_func_SS_ns", "setup slack, func SS (ps)", 1000, "{:+.1f}"),
    ("hold_slack_func_FF_ns", "hold slack, func FF (ps)", 1000, "{:+.1f}"),
    ("hold_slack_shift_FF_ns", "hold slack, shift FF (ps)", 1000, "{:+.1f}"),
    ("period_ns", "core clock period (ns)", 1, "{:.4f}"),
    ("synth_cells", "cells after synthesis", 1, "{:,.0f}"),
    ("placed_cells", "cells placed", 1, "{:,.0f}"),
    ("cell_area_um2", "cell area (um2)", 1, "{:,.1f}"),
    ("utilisation_pct", "utilization (%)", 1, "{:.1f}"),
    ("wire_length_um", "wire length (um)", 1, "{:,.0f}"),
    ("clock_latency_ns", "clock arrival, mean, func SS (ps)", 1000, "{:.1f}"),
    ("clock_skew_ns", "clock skew (ps)", 1000, "{:.1f}"),
    ("port_skew_ns", "port register skew (ps)", 1000, "{:.1f}"),
    ("power_mw", "power at the workload (mW)", 1, "{:.2f}"),
    ("clock_power_mw", "clock power (mW)", 1, "{:.2f}"),
    ("sequential_power_mw", "sequential power (mW)", 1, "{:.2f}"),
    ("combinational_power_mw", "combinational power (mW)", 1, "{:.2f}"),
    ("leakage_power_mw", "leakage (mW)", 1, "{:.3f}"),
    ("ir_drop_pct", "static IR drop, worst rail (%)", 1, "{:.3f}"),
]


def value(report, name):
    figure = report["figures"].get(name)
    if figure is None:
        return None
    return figure["value"] if isinstance(figure, dict) else figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=REPORT_JSON")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    labels, reports = [], []
    for run in args.runs:
        if "=" not in run:
            sys.exit(f"figure_table: {run} is not LABEL=REPORT_JSON")
        label, path = run.split("=", 1)
        with open(path) as handle:
            reports.append(json.load(handle))
        labels.append(label)
    print(f".. list-table:: {args.title}".rstrip())
    print("   :header-rows: 1")
    print()
    print("   * - figure")
    for label in labels:
        print(f"     - {label}")
    for name, text, scale, form in FIGURES:
        values = [value(report, name) for report in reports]
        if all(item is None for item in values):
            continue
        print(f"   * - {text}")
        for item in values:
            print(f"     - {form.format(item * scale) if item is not None else 'not reported'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
