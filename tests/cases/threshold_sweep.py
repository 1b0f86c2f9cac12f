#!/usr/bin/env python3
import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import occlusion_figures as figures  # noqa: E402


def margins(results):
    occluded = {}
    visible = {}
    for scene, _, rows in results:
        for direction, row in rows.items():
            occluded.setdefault((scene, direction), []).append(row["occluded_share"])
            visible.setdefault((scene, direction), []).append(row["visible_share"])

    # margin of a row in standard deviations of its seed-to-seed spread; the floor
    # keeps a row that never varies, such as one at 100%, from dividing by zero
    def spread(values):
        return max(statistics.stdev(values), 0.01)

    occluded_margin = min(((statistics.mean(values) - figures.OCCLUDED_BAR) / spread(values), key)
                          for key, values in occluded.items())
    visible_margin = min(((figures.VISIBLE_BAR - statistics.mean(values)) / spread(values), key)
                         for key, values in visible.items())
    lowest = min((value, key) for key, values in occluded.items() for value in values)
    highest = max((value, key) for key, values in visible.items() for value in values)
    return occluded_margin, visible_margin, lowest, highest


def main():
    parser = argparse.ArgumentParser(description="Occlusion bars against THRESHOLD on the design seeds.")
    parser.add_argument("thresholds", type=int, nargs="+")
    parser.add_argument("--build", type=Path, default=figures.ROOT / "build" / "threshold_sweep")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    print(f"design seed offsets {' '.join(str(offset) for offset in figures.DESIGN_OFFSETS)}")
    print("%9s  %-32s %-32s %8s %8s  %s" % ("threshold", "lowest occluded %", "highest visible %",
                                              "occ sd", "vis sd", "smaller"))
    best = None
    for threshold in args.thresholds:
        try:
            _, results = figures.measure(threshold, figures.DESIGN_OFFSETS, 640, 400, args.build, args.jobs)
        except (figures.RunError, OSError) as error:
            print(f"threshold_sweep: {error}", file=sys.stderr)
            return 1
        occluded_margin, visible_margin, lowest, highest = margins(results)
        smaller = min(occluded_margin[0], visible_margin[0])
        print("%9d  %-32s %-32s %8.2f %8.2f  %6.2f" % (
            threshold, "%.2f %s %s" % (lowest[0], *lowest[1]), "%.2f %s %s" % (highest[0], *highest[1]),
            occluded_margin[0], visible_margin[0], smaller))
        if best is None or smaller > best[0]:
            best = (smaller, threshold)
    print(f"largest smaller margin at threshold {best[1]} ({best[0]:.2f} standard deviations)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
