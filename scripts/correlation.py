#!/usr/bin/env python3
"""Compare the flow's endpoint slack with the sign-off run's, setup and hold apart, at SS and FF.

Reads the flow's endpoint file (flow/grade/endpoints.tcl: "CORNER check slack_ps endpoint") and the
sign-off run's timing tables (timing/func/CORNER/sta.tsv, lines "slack max|min setup|hold ..."),
takes the worst N endpoints of each corner and check by the sign-off slack, and prints for each how
much the flow reads above (optimistic) or below (pessimistic) sign-off. Exits 1 when a table or
an endpoint is missing, a line can't be read, or nothing was compared.
"""
import argparse
import os
import statistics
import sys

CHECKS = {("SS", "setup"), ("SS", "hold"), ("FF", "setup"), ("FF", "hold")}


def fail(message):
    print(f"correlation: FAIL, {message}")
    sys.exit(1)


def read_flow(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or (fields[0], fields[1]) not in CHECKS:
                fail(f"{path}:{number}: can't read '{line.strip()}'")
            try:
                slack = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[2]}' is no number")
            key = (fields[0], fields[1])
            slacks.setdefault(key, {})
            previous = slacks[key].get(fields[3])
            slacks[key][fields[3]] = slack if previous is None else min(previous, slack)
    return slacks


def read_signoff(folder, corner, mode):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    slacks = {"setup": {}, "hold": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            # slack, max|min, "setup"|"hold"|"output setup"|"output hold", flag, slack_ns, endpoint,
            # startpoint
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number}: can't read a slack line of {len(fields)} fields")
            check, value, endpoint = fields[2].split()[-1], fields[4], fields[5]
            if check not in slacks:
                fail(f"{path}:{number}: unknown check '{check}'")
            try:
                slack = float(value) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack '{value}' is no number")
            previous = slacks[check].get(endpoint)
            slacks[check][endpoint] = slack if previous is None else min(previous, slack)
    if not slacks["setup"] or not slacks["hold"]:
        fail(f"{path} holds no setup or no hold slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the flow's endpoint file")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    if not os.path.isfile(args.flow):
        fail(f"missing {args.flow}")
    flow = read_flow(args.flow)
    print(f"correlation {args.label}: flow {args.flow}, sign-off {args.signoff}, worst {args.count} "
          "endpoints of each check by sign-off's slack; difference = flow - sign-off, ps")
    print("corner check   compared  signoff_worst  flow_worst  mean_diff  min_diff  max_diff  flow_optimistic")
    for corner in ("SS", "FF"):
        signoff = read_signoff(args.signoff, corner, args.mode)
        for check in ("setup", "hold"):
            ranked = sorted(signoff[check].items(), key=lambda item: item[1])[: args.count]
            own = flow.get((corner, check), {})
            missing = [endpoint for endpoint, _ in ranked if endpoint not in own]
            if missing:
                fail(f"{corner} {check}: {len(missing)} of sign-off's worst endpoints have no flow slack, "
                     f"first {missing[0]}")
            if not ranked:
                fail(f"{corner} {check}: nothing to compare")
            diffs = [own[endpoint] - slack for endpoint, slack in ranked]
            optimistic = sum(1 for diff in diffs if diff > 0)
            flow_worst = min(own.values())
            print(f"{corner:6} {check:6} {len(ranked):9d} {ranked[0][1]:14.1f} {flow_worst:11.1f} "
                  f"{statistics.mean(diffs):10.1f} {min(diffs):9.1f} {max(diffs):9.1f} "
                  f"{optimistic:6d} of {len(ranked)}")
    print(f"correlation {args.label}: PASS, every endpoint compared")


if __name__ == "__main__":
    main()
