#!/usr/bin/env python3
# ============================================================================
# check_goal_reference.py : goal reference against the closed level's leakage
# ============================================================================

import argparse
import decimal
import json
import re
import sys
import tomllib

FIGURE = "leakage_power_mw"
PLACEHOLDER = "X"

TOKEN = re.compile(r"\s*(?:(?P<number>(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)|(?P<name>[A-Za-z_]\w*)|(?P<operator>[-+*/()]))")


class CouldNotRun(Exception):
    pass


def tokens(text):
    found = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CouldNotRun(f"cannot read '{text[position:]}' in '{text}'")
        kind = match.lastgroup
        found.append((kind, match.group(kind)))
        position = match.end()
    return found


# The pattern is the goal's expression with X where the closed figure stands.
# Every other token must be the same, so a changed formula stops the check.
def closed_figure(value, wanted):
    written = tokens(value)
    if len(written) != len(wanted):
        return None
    figure = None
    for (kind, text), (wanted_kind, wanted_text) in zip(written, wanted):
        if (wanted_kind, wanted_text) == ("name", PLACEHOLDER):
            if kind != "number":
                return None
            figure = text
        elif (kind, text) != (wanted_kind, wanted_text):
            return None
    return figure


def read_goal(path, pattern):
    wanted = tokens(pattern)
    if wanted.count(("name", PLACEHOLDER)) != 1:
        raise CouldNotRun(f"the reference '{pattern}' must hold {PLACEHOLDER} exactly once")
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        raise CouldNotRun(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise CouldNotRun(f"{path}: {error}")
    goals = config.get("goal", [])
    if not isinstance(goals, list):
        raise CouldNotRun(f"{path}: goal is not a list of tables")
    matches = []
    for goal in goals:
        value = goal.get("value")
        if not isinstance(value, str):
            continue
        try:
            figure = closed_figure(value, wanted)
        except CouldNotRun as error:
            raise CouldNotRun(f"{path}: {error}")
        if figure is not None:
            matches.append((goal.get("figure", "?"), value, figure))
    if len(matches) != 1:
        values = "; ".join(f"'{goal.get('value')}'" for goal in goals if "value" in goal) or "none"
        raise CouldNotRun(f"{path}: {len(matches)} goals have a value of the form '{pattern}' (values: {values})")
    return matches[0]


def read_closed(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise CouldNotRun(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CouldNotRun(f"{path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise CouldNotRun(f"{path}: not a sign-off report")
    power = report["checks"].get("power") or {}
    if power.get("status") != "pass":
        raise CouldNotRun(f"{path}: the power check is '{power.get('status', 'missing')}', not pass")
    figure = (report.get("figures") or {}).get(FIGURE)
    if isinstance(figure, bool) or not isinstance(figure, (int, float)):
        raise CouldNotRun(f"{path}: no figure {FIGURE}")
    return figure


def main():
    parser = argparse.ArgumentParser(description="goal reference of a recovered configuration against its closed level")
    parser.add_argument("--config", required=True, help="configuration of the recovered level")
    parser.add_argument("--closed-report", required=True, help="report.json of the closed level of the same build")
    parser.add_argument("--reference", required=True, help=f"the goal's value with {PLACEHOLDER} for the closed figure")
    args = parser.parse_args()

    try:
        name, value, written = read_goal(args.config, args.reference)
        measured = read_closed(args.closed_report)
    except CouldNotRun as error:
        print(f"ERROR  could not run: {error}")
        return 2

    # The written figure stands for anything that rounds to it.
    rounding = decimal.Decimal(5).scaleb(decimal.Decimal(written).as_tuple().exponent - 1)
    difference = abs(decimal.Decimal(repr(measured)) - decimal.Decimal(written))
    ok = difference <= rounding
    print(f"{'PASS' if ok else 'FAIL':6} {args.config}: {name} = {value}")
    print(f"       closed level {written} mW written, {measured:.6f} mW in {args.closed_report}; "
          f"differ by {difference:.6f} mW, at most {rounding} allowed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
