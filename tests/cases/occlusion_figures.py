#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCENES = ROOT / "tests" / "cases" / "scenes"
KNOWN_MISSES = ROOT / "tests" / "known_misses.txt"
OCCLUDED_BAR = 90.0
VISIBLE_BAR = 5.0

# the noise model and the threshold were chosen on the design offsets only
DESIGN_OFFSETS = list(range(0, 10))
HELD_OUT_OFFSETS = list(range(1000, 1012))


class RunError(Exception):
    pass


def run(command):
    # numpy would otherwise start a thread per core
    environment = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1")
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise RunError(f"{' '.join(str(part) for part in command)} failed:\n{result.stderr.strip()}")
    return result.stdout


def parse_occlusion(text, scene):
    lines = text.strip().splitlines()
    if len(lines) != 3 or lines[0].split()[0] != "direction":
        raise RunError(f"{scene}: unexpected occlusion report:\n{text}")
    rows = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 10 or fields[0] not in ("fwd", "bwd"):
            raise RunError(f"{scene}: cannot parse '{line}'")
        rows[fields[0]] = {
            "occluded": int(fields[1]),
            "occluded_share": float(fields[3]),
            "visible": int(fields[4]),
            "visible_share": float(fields[6]),
            "beyond": int(fields[7]),
            "within_share": float(fields[9]),
        }
    if set(rows) != {"fwd", "bwd"}:
        raise RunError(f"{scene}: report lacks a direction")
    return rows


def run_scene(scene_path, offset, tool, settings, work, width, height):
    out = work / f"{scene_path.stem}-{offset}"
    seed = json.loads(scene_path.read_text())["seed"] + offset
    run([sys.executable, ROOT / "tests" / "cases" / "make_scene.py", scene_path, out,
         "--width", width, "--height", height, "--seed", seed])
    run([tool, "--settings", settings, "--fwd", out / "fwd.bin", "--bwd", out / "bwd.bin",
         "--guide0", out / "guide0.bin", "--guide1", out / "guide1.bin",
         "--out-fwd", out / "refined_fwd.bin", "--out-bwd", out / "refined_bwd.bin"])
    report = run([tool, "--occlusion", "--settings", settings,
                  "--fwd", out / "refined_fwd.bin", "--bwd", out / "refined_bwd.bin",
                  "--occ-fwd", out / "occ_fwd.bin", "--occ-bwd", out / "occ_bwd.bin",
                  "--true-fwd", out / "true_fwd.bin", "--true-bwd", out / "true_bwd.bin"])
    rows = parse_occlusion(report, scene_path.stem)
    for name in ("fwd.bin", "bwd.bin", "guide0.bin", "guide1.bin", "refined_fwd.bin", "refined_bwd.bin",
                 "true_fwd.bin", "true_bwd.bin", "occ_fwd.bin", "occ_bwd.bin"):
        (out / name).unlink()
    return rows


def listed_misses():
    listed = {}
    for line in KNOWN_MISSES.read_text().splitlines():
        if line.startswith("occlusion-"):
            name, _, reason = line.partition(" ")
            listed[name] = reason.strip()
    return listed


def measure(threshold, offsets, width, height, build, jobs):
    build = build.resolve()
    model_build = build / "model"
    work = build / "scenes"
    work.mkdir(parents=True, exist_ok=True)
    tool = model_build / "flowref_model"
    settings = work / "settings.txt"
    scenes = sorted(SCENES.glob("*.json"))
    if not scenes:
        raise RunError(f"no scene descriptions in {SCENES}")

    run(["make", "-s", "-C", ROOT / "model", f"BUILD={model_build}"])
    command = [tool, "--write-settings", settings, "--width", width, "--height", height]
    if threshold is not None:
        command += ["--threshold", threshold]
    run(command)
    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        futures = [(scene, offset, pool.submit(run_scene, scene, offset, tool, settings, work, width, height))
                   for offset in offsets for scene in scenes]
        results = [(scene.stem, offset, future.result()) for scene, offset, future in futures]
    values = dict(line.split()[:2] for line in settings.read_text().splitlines()[:4])
    return values, results


def main():
    parser = argparse.ArgumentParser(description="Occlusion figures of the model on every scene.")
    parser.add_argument("--threshold", type=int, help="check threshold in 1/16 pixel (default: model default)")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--height", type=int, default=400)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "occlusion")
    seeds = parser.add_mutually_exclusive_group()
    seeds.add_argument("--design", action="store_true", help="run the design seed offsets, not the held-out ones")
    seeds.add_argument("--seed-offset", type=int, nargs="+", help="added to the seed of every scene")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    offsets = args.seed_offset or (DESIGN_OFFSETS if args.design else HELD_OUT_OFFSETS)
    try:
        listed = listed_misses()
        values, results = measure(args.threshold, offsets, args.width, args.height, args.build, args.jobs)
    except (RunError, OSError) as error:
        print(f"occlusion_figures: {error}", file=sys.stderr)
        return 1

    print(f"size {values['width']}x{values['height']}, threshold {values['threshold']}, "
          f"fail_factor {values['fail_factor']}, default range table")
    print(f"seed offsets {' '.join(str(offset) for offset in offsets)}")
    print(f"bars: occluded flagged >= {OCCLUDED_BAR:.0f}%, visible flagged < {VISIBLE_BAR:.0f}%")
    print()
    header = ("scene", "dir", "offset", "occluded", "flagged %", "visible", "flagged %", "beyond", "within %",
              "result")
    print("%-18s %-4s %6s %9s %10s %8s %10s %7s %9s  %s" % header)
    misses = []
    worst = {}
    for scene, offset, rows in results:
        for direction in ("fwd", "bwd"):
            row = rows[direction]
            problems = []
            if row["occluded"] == 0:
                problems.append("no-occlusion")
            elif row["occluded_share"] < OCCLUDED_BAR:
                problems.append("occluded")
            if row["visible_share"] >= VISIBLE_BAR:
                problems.append("visible")
            names = [f"occlusion-{scene}-{direction}-{offset}-{problem}" for problem in problems]
            misses += names
            result = "met"
            if names:
                result = "miss: " + ", ".join(problems)
                if all(name in listed for name in names):
                    result = "known miss: " + ", ".join(problems)
            print("%-18s %-4s %6d %9d %10.2f %8d %10.2f %7d %9.2f  %s" % (
                scene, direction, offset, row["occluded"], row["occluded_share"], row["visible"],
                row["visible_share"], row["beyond"], row["within_share"], result))
            entry = worst.setdefault((scene, direction), {"occluded": (101.0, 0), "visible": (-1.0, 0)})
            entry["occluded"] = min(entry["occluded"], (row["occluded_share"], offset))
            entry["visible"] = max(entry["visible"], (row["visible_share"], offset))

    print()
    print("%-18s %-4s %12s %7s %12s %7s" % ("scene", "dir", "lowest occ %", "offset", "highest vis %", "offset"))
    for (scene, direction), entry in worst.items():
        print("%-18s %-4s %12.2f %7d %12.2f %7d" % (scene, direction, *entry["occluded"], *entry["visible"]))
    print()

    unlisted = 0
    for name in misses:
        if name in listed:
            print(f"KNOWN MISS {name}: {listed[name]}")
        else:
            print(f"MISS {name} is not listed in tests/known_misses.txt")
            unlisted += 1
    run_rows = {f"occlusion-{scene}-{direction}-{offset}" for scene, offset, _ in results
                for direction in ("fwd", "bwd")}
    stale = 0
    for name in listed:
        if name.rsplit("-", 1)[0] in run_rows and name not in misses:
            print(f"{name} is listed as a known miss but meets its bar")
            stale += 1
    failed = unlisted + stale
    print(f"{len(misses)} misses in {2 * len(results)} rows: {len(misses) - unlisted} listed, {unlisted} not listed, "
          f"{stale} listed rows met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
