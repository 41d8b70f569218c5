#!/usr/bin/env python3
"""Spread of each fast domain's latest sink between trees built with other leaf settings."""

import argparse
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.rstrip()))
            figures[fields[0]] = (float(fields[1]), float(fields[2]))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--domains", default="clk_core clk_dac")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if len(args.files) < 2:
        sys.exit("FAIL leaf settings: need at least two builds, got %d" % len(args.files))

    builds = [read_figures(path) for path in args.files]
    failed = 0
    for domain in args.domains.split():
        missing = [path for path, build in zip(args.files, builds) if domain not in build]
        if missing:
            print("FAIL leaf settings %s: no figure in %s" % (domain, " ".join(missing)))
            failed += 1
            continue
        latest = [build[domain][0] for build in builds]
        mean = [build[domain][1] for build in builds]
        spread = max(latest) - min(latest)
        verdict = "PASS" if spread <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print("%s leaf settings %-8s latest sink %s ns (spread %.3f, limit %.2f), mean %s ns" % (
            verdict, domain, " / ".join("%.3f" % v for v in latest), spread, args.limit,
            " / ".join("%.3f" % v for v in mean)))
    print("leaf settings: %d failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
