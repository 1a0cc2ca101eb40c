#!/usr/bin/env python3
# Clock latency of an ECO partition against its release

import argparse
import sys


def read_latency(path):
    try:
        with open(path) as handle:
            words = handle.read().split()
    except OSError as error:
        sys.exit("check_latency: can't read %s: %s" % (path, error))
    if len(words) != 2:
        sys.exit("check_latency: %s does not hold a latency and a sink count" % path)
    try:
        return float(words[0]), int(words[1])
    except ValueError:
        sys.exit("check_latency: can't read the figures of %s" % path)


def main():
    parser = argparse.ArgumentParser(description="Hold an ECO partition's mean clock latency to its release's")
    parser.add_argument("--limit", type=float, default=1.0, help="largest difference, ps")
    parser.add_argument("pairs", nargs="+", help="CORNER=RELEASE_FILE,ECO_FILE")
    arguments = parser.parse_args()

    failed = 0
    for pair in arguments.pairs:
        corner, _, files = pair.partition("=")
        release_file, _, eco_file = files.partition(",")
        if not corner or not release_file or not eco_file:
            sys.exit("check_latency: can't read the pair %s" % pair)
        release, release_sinks = read_latency(release_file)
        eco, eco_sinks = read_latency(eco_file)
        difference = eco - release
        verdict = "ok" if abs(difference) <= arguments.limit and eco_sinks == release_sinks else "FAIL"
        if verdict != "ok":
            failed += 1
        print("check_latency: %s mean latency %.1f ps over %d sinks against %.1f ps over %d, %+.1f ps, %s"
              % (corner, eco, eco_sinks, release, release_sinks, difference, verdict))
    if failed:
        print("check_latency: FAIL, %d corners beyond %.1f ps or with other sinks" % (failed, arguments.limit))
        sys.exit(1)
    print("check_latency: PASS, every corner within %.1f ps" % arguments.limit)


if __name__ == "__main__":
    main()
