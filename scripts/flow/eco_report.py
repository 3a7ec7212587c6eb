#!/usr/bin/env python3
"""Read the ECO stage's report and fail unless every round reported in full and added no routing violation.

Usage: eco_report.py REPORT ROUNDS [FIRST]

The rounds FIRST (default 1) to ROUNDS are read. Each line of the report must have one of the forms that
flow/eco.tcl writes. Every round must give its slack before
repair, after repair and after routing at both corners, its input's violation count and its own; a round that
ends with more routing violations than its input had fails. The sign-off run judges the violations that remain.
"""
import re
import sys

SLACK = re.compile(r"^round (\d+) (before|clock|repaired|after) (slow|fast) setup_wns_ps (-?\d+\.\d) "
                   r"setup_tns_ps (-?\d+\.\d) hold_wns_ps (-?\d+\.\d) hold_tns_ps (-?\d+\.\d)$")
FORMS = [
    re.compile(r"^round (\d+) step \S+ +\d+ s +\d+\.\d GB$"),
    re.compile(r"^round (\d+) ports_buffered (\d+)( \S+)*$"),
    re.compile(r"^round (\d+) input_violations (\d+)(?: markers \d+)? nets_named (\d+)$"),
    re.compile(r"^round (\d+) marker \S+ \S+ \S+ at -?\d+(\.\d+)? -?\d+(\.\d+)? um$"),
    re.compile(r"^round (\d+) cells_added (\d+) cells_changed (\d+) nets_rerouted (\d+)$"),
    re.compile(r"^round (\d+) routing_violations (\d+)$"),
    re.compile(r"^round (\d+) nets_rerouted_all (\d+)$"),
    re.compile(r"^round (\d+) unhold_removed (\d+) unhold_moved (\d+)$"),
    re.compile(r"^round (\d+) unreachable_pin \S+$"),
    re.compile(r"^round (\d+) neighbour_nets (\d+)$"),
    re.compile(r"^round (\d+) wires_kept (\d+)$"),
    re.compile(r"^round (\d+) clock_changes (\d+)$"),
    re.compile(r"^round (\d+) clock_moved \S+ slew_ps -?\d+\.\d from -?\d+\.\d,-?\d+\.\d to -?\d+\.\d,-?\d+\.\d$"),
    re.compile(r"^round (\d+) clock_gate_kept \S+ capture_ps -?\d+\.\d launch_ps -?\d+\.\d$"),
    re.compile(r"^round (\d+) clock_gate_moved \S+ capture_ps -?\d+\.\d launch_ps -?\d+\.\d from \S+ to \S+ "
               r"arrival_ps -?\d+\.\d to -?\d+\.\d$"),
    re.compile(r"^round (\d+) clock_register_kept \S+ arrival_ps -?\d+\.\d mean_ps -?\d+\.\d$"),
    re.compile(r"^round (\d+) clock_register_moved \S+ from \S+ to \S+ arrival_ps -?\d+\.\d to -?\d+\.\d "
               r"mean_ps -?\d+\.\d$"),
    re.compile(r"^round (\d+) clock_group_kept (gate|leaf) \S+ registers \d+ deviation_ps [-+]\d+\.\d "
               r"(no net in reach|best \S+ predicted_ps [-+]\d+\.\d)$"),
    re.compile(r"^round (\d+) clock_group_moved (gate|leaf) \S+ registers \d+ deviation_ps [-+]\d+\.\d from \S+ "
               r"to \S+ input_ps -?\d+\.\d need_ps -?\d+\.\d predicted_ps [-+]\d+\.\d$"),
    re.compile(r"^round (\d+) enable_sized \S+ from \S+ to \S+ slew_ps -?\d+\.\d to -?\d+\.\d$"),
    re.compile(r"^round (\d+) enable_buffers_sized \d+ aim_ps -?\d+\.\d$"),
    re.compile(r"^round (\d+) hold_mend \S+ hold_ps -?\d+\.\d to -?\d+\.\d setup_ps -?\d+\.\d$"),
    re.compile(r"^round (\d+) hold_mend_left \S+ hold_ps -?\d+\.\d reason (port|setup|limit|gain)$"),
    re.compile(r"^round (\d+) hold_mended (\d+) left (\d+)$"),
    re.compile(r"^unhold_(removed|kept) \S+ setup_ps -?\d+\.\d hold_ps -?\d+\.\d( fast_delay_ps -?\d+\.\d)?$"),
    re.compile(r"^unhold_moved \S+ from \S+ setup_ps -?\d+\.\d hold_ps -?\d+\.\d fast_delay_ps -?\d+\.\d$"),
]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    path, rounds = sys.argv[1], int(sys.argv[2])
    first = int(sys.argv[3]) if len(sys.argv) == 4 else 1
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"eco_report: FAIL cannot read {path}: {error}")
    slack = {}
    inputs = {}
    outputs = {}
    failures = []
    for number, line in enumerate(lines, 1):
        match = SLACK.match(line)
        if match:
            slack[(int(match[1]), match[2], match[3])] = [float(match[i]) for i in range(4, 8)]
            continue
        for form in FORMS:
            match = form.match(line)
            if match:
                break
        else:
            failures.append(f"line {number} is not understood: {line!r}")
            continue
        if "input_violations" in line:
            inputs[int(match[1])] = int(match[2])
        elif "routing_violations" in line:
            outputs[int(match[1])] = int(match[2])
    for round_ in range(first, rounds + 1):
        for when in ("before", "repaired", "after"):
            for corner in ("slow", "fast"):
                if (round_, when, corner) not in slack:
                    failures.append(f"round {round_} gives no {when} slack at {corner}")
        if round_ not in inputs or round_ not in outputs:
            failures.append(f"round {round_} gives no routing violation counts")
        elif outputs[round_] > inputs[round_]:
            failures.append(f"round {round_} ends with {outputs[round_]} routing violations, its input had "
                            f"{inputs[round_]}")
    for failure in failures:
        print(f"eco_report: FAIL {failure}")
    if failures:
        sys.exit(1)
    last = rounds
    for corner in ("slow", "fast"):
        wns, tns, hold_wns, hold_tns = slack[(last, "after", corner)]
        print(f"eco_report: {corner} setup {wns:.1f} ps (total {tns:.1f}), hold {hold_wns:.1f} ps (total {hold_tns:.1f})")
    print(f"eco_report: routing violations {outputs[last]} (input {inputs[first]})")
    print("eco_report: PASS")


if __name__ == "__main__":
    main()
