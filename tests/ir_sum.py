#!/usr/bin/env python3
"""Static IR drop over both levels"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_common as common  # noqa: E402

NAME = "ir_sum"
LIMIT_PCT = 3.0


def drop(path):
    """Read ir_drop_pct from a sign-off report, from the ir check that ran in it"""
    with open(common.need(path, "sign-off report")) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise common.CheckFailure(f"{path} is no JSON report: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        status = check.get("status") if check else "absent"
        raise common.CheckFailure(f"{path} has no ir check that ran (status {status})")
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    value = figures.get("ir_drop_pct")
    # A check's own figures carry the number under "value"
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise common.CheckFailure(f"{path} gives no ir_drop_pct")
    return float(value), check["status"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replica", default="build/signoff_lpm_replica/report.json")
    parser.add_argument("--top", default="build/signoff_elgafar_lpm/report.json")
    common.stepping_argument(parser)
    args = parser.parse_args()

    def body():
        total = 0.0
        for level, path in (("lpm_replica", args.replica), ("elgafar_lpm", args.top)):
            value, status = drop(path)
            print(f"ir: {level}: {value:.3f}% (its own check: {status}) from {path}", flush=True)
            total += value
        print(f"ir: sum over the levels {total:.3f}% (limit {LIMIT_PCT:.1f}%)", flush=True)
        if total > LIMIT_PCT:
            return f"the levels' drops add up to {total:.3f}%, above {LIMIT_PCT:.1f}%"
        return None

    common.guarded(NAME, body, args.stepping)


if __name__ == "__main__":
    main()
