#!/usr/bin/env python3
"""Spread between the flow's hold slack and sign-off's, from scripts/hold_correlation.tcl."""

import argparse
import csv
import statistics


def percentile(values, share):
    ordered = sorted(values)
    return ordered[int(share * (len(ordered) - 1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--near", type=float, default=0.4, help="flow slack in ns under which an endpoint counts")
    parser.add_argument("--margin", type=float, help="flow hold margin in ns that the worst difference must stay under")
    args = parser.parse_args()

    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"hold correlation: {args.table} has no endpoint")

    worst = {}
    print(f"Sign-off's hold slack less the flow's, endpoints the flow sees under {args.near} ns (ns)")
    print(f"  {'flow parasitics':<22}{'paths':<10}{'endpoints':>10}{'mean':>8}{'sd':>8}{'worst':>8}{'0.1%':>8}{'1%':>8}")
    for stage in ("placement", "routed"):
        for subset in ("all", "crossing"):
            differences = []
            for row in rows:
                if not row[stage] or not row["signoff"] or float(row[stage]) >= args.near:
                    continue
                if subset == "crossing" and row["crossing"] != "1":
                    continue
                differences.append(float(row["signoff"]) - float(row[stage]))
            if not differences:
                raise SystemExit(f"hold correlation: no {subset} endpoint under {args.near} ns with the {stage} parasitics")
            worst[(stage, subset)] = min(differences)
            print(f"  {stage:<22}{subset:<10}{len(differences):>10}{statistics.mean(differences):8.3f}"
                  f"{statistics.pstdev(differences):8.3f}{min(differences):8.3f}"
                  f"{percentile(differences, 0.001):8.3f}{percentile(differences, 0.01):8.3f}")

    signoff = [float(row["signoff"]) for row in rows if row["signoff"]]
    print(f"  worst sign-off hold slack {min(signoff):.3f} ns over {len(signoff)} endpoints")
    if args.margin is not None:
        loss = -min(worst.values())
        verdict = "PASS" if loss < args.margin else "FAIL"
        print(f"hold correlation: {verdict}, sign-off reads at most {loss:.3f} ns under the flow (margin {args.margin} ns)")
        if verdict == "FAIL":
            raise SystemExit(1)


if __name__ == "__main__":
    main()
