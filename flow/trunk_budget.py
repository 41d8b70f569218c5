#!/usr/bin/env python3
"""Latest sink of each fast domain at the tree stage against its trunk budget."""

import argparse
import json
import sys

# The 100 MHz grade of release 1.3: farthest tap from the clock pin (um,
# along x and y), latest sink at the tree stage and routed (ns, ss)
REFERENCE = {
    "clk_core": {"reach": 2502.2, "tree": 4.339, "routed": 4.286},
    "clk_dac": {"reach": 2961.5, "tree": 4.032, "routed": 4.164},
}
NS_PER_MM = 0.88
STAGE_NS = 0.14


def farthest_tap(tree):
    rx, ry = tree["root"]
    return max((abs(x - rx) + abs(y - ry), name) for name, (x, y) in tree["taps"].items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan", help="trunk_plan.json of the placement")
    parser.add_argument("latest", help="8_cts.latest of the tree stage")
    args = parser.parse_args()

    trees = {tree["name"]: tree for tree in json.load(open(args.plan))["trees"]}
    figures = {}
    for number, line in enumerate(open(args.latest), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit("FAIL trunk budget: %s:%d: cannot read '%s'" % (args.latest, number, line.rstrip()))
        figures[fields[0]] = float(fields[1])

    failed = 0
    for domain, reference in REFERENCE.items():
        if domain not in trees or domain not in figures:
            print("FAIL trunk budget %s: no tree in the plan or no figure from the tree stage" % domain)
            failed += 1
            continue
        reach, tap = farthest_tap(trees[domain])
        added = NS_PER_MM * (reach - reference["reach"]) / 1000.0 + STAGE_NS
        budget = reference["tree"] + added
        verdict = "PASS" if figures[domain] <= budget else "FAIL"
        failed += verdict == "FAIL"
        print("%s trunk budget %-8s farthest tap %s at %.0f um (reference %.0f), latest sink %.3f ns, "
              "budget %.3f ns at the tree stage, %.3f ns routed" % (
                  verdict, domain, tap, reach, reference["reach"], figures[domain], budget,
                  reference["routed"] + added))
    print("trunk budget: %d failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
