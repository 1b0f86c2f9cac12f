#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_scene  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
SCENES = ROOT / "tests" / "cases" / "scenes"
REACH = 8

MISSED_CAUSES = (
    ("border", "target beyond the frame edge brought inside by the estimate"),
    ("slow", "relative motion at or below the threshold"),
    ("mixing", "true fields pass, bilinear taps straddle the covering edge"),
    ("smear", "smeared backward field at the covering edge"),
    ("filled", "estimate took the covering layer's flow"),
    ("off-cover", "noise moves the target off the covering layer"),
    ("noise", "other noise or outlier of the occluded estimate"),
)

FLAGGED_CAUSES = (
    ("beyond", "true motion beyond eight rows"),
    ("reach", "true motion of exactly eight rows, estimate beyond"),
    ("edge", "tap outside the frame"),
    ("outlier", "own estimate is an outlier"),
    ("tap-outlier", "a tap reads an outlier"),
    ("tap-occluded", "a tap reads an occluded pixel of the other field"),
    ("boundary", "own window or a tap's window spans a motion boundary"),
    ("noise", "noise only"),
)


class AnalysisError(Exception):
    pass


def sixteenths(field):
    return np.clip(np.rint(field * 16), -16384, 16383).astype(np.int64)


def check(own, other, threshold, width, height):
    y, x = np.mgrid[0:height, 0:width]
    tx = 16 * x + own[..., 0]
    ty = 16 * y + own[..., 1]
    x0, ax = tx >> 4, tx & 15
    y0, ay = ty >> 4, ty & 15

    taps = []
    for dx, dy, weight in ((0, 0, (16 - ax) * (16 - ay)), (1, 0, ax * (16 - ay)),
                           (0, 1, (16 - ax) * ay), (1, 1, ax * ay)):
        taps.append((x0 + dx, y0 + dy, weight))

    invalid = np.zeros((height, width), dtype=bool)
    su = np.zeros((height, width), dtype=np.int64)
    sv = np.zeros((height, width), dtype=np.int64)
    used_taps = []
    for tap_x, tap_y, weight in taps:
        used = weight != 0
        valid = (tap_x >= 0) & (tap_x < width) & (tap_y >= 0) & (tap_y < height) & (np.abs(tap_y - y) <= REACH)
        invalid |= used & ~valid
        readable = used & valid
        safe_x = np.clip(tap_x, 0, width - 1)
        safe_y = np.clip(tap_y, 0, height - 1)
        su += np.where(readable, weight * other[safe_y, safe_x, 0], 0)
        sv += np.where(readable, weight * other[safe_y, safe_x, 1], 0)
        used_taps.append((readable, safe_x, safe_y))

    ru = own[..., 0] + ((su + 128) >> 8)
    rv = own[..., 1] + ((sv + 128) >> 8)
    passed = ~invalid & (np.abs(ru) + np.abs(rv) <= threshold)
    return passed, invalid, used_taps


def any_tap(used_taps, mask):
    hit = np.zeros(mask.shape, dtype=bool)
    for readable, tap_x, tap_y in used_taps:
        hit |= readable & mask[tap_y, tap_x]
    return hit


def off_cover(used_taps, other_labels, occluder):
    hit = np.zeros(occluder.shape, dtype=bool)
    for readable, tap_x, tap_y in used_taps:
        hit |= readable & (occluder >= 0) & (other_labels[tap_y, tap_x] != occluder)
    return hit


def mixed_window(labels):
    padded = np.pad(labels, 1, mode="edge")
    height, width = labels.shape
    mixed = np.zeros(labels.shape, dtype=bool)
    for dy in range(3):
        for dx in range(3):
            mixed |= padded[dy:dy + height, dx:dx + width] != labels
    return mixed


def model_flags(tool, settings, scene, work):
    make_scene.write_scene(scene, work)
    result = subprocess.run([str(part) for part in (
        tool, "--settings", settings, "--fwd", work / "fwd.bin", "--bwd", work / "bwd.bin",
        "--guide0", work / "guide0.bin", "--guide1", work / "guide1.bin",
        "--out-fwd", work / "refined_fwd.bin", "--out-bwd", work / "refined_bwd.bin")],
        capture_output=True, text=True)
    if result.returncode != 0:
        raise AnalysisError(f"model failed on {work}:\n{result.stderr.strip()}")
    flags = []
    for name in ("refined_fwd.bin", "refined_bwd.bin"):
        words = np.frombuffer((work / name).read_bytes(), dtype="<u4")
        flags.append(((words & 2) == 0).reshape(scene["labels"][0].shape))
    return flags


def analyse(scene_path, seed, threshold, tool, settings, work, width, height):
    scene = make_scene.build_scene(scene_path, width, height, seed)
    flags = model_flags(tool, settings, scene, work)
    motions = np.array([layer["motion"] for layer in scene["layers"]])
    rows = {}
    for direction, own_index, name in ((0, 1, "fwd"), (1, 0, "bwd")):
        own_est = sixteenths(scene["estimated"][direction])
        other_est = sixteenths(scene["estimated"][own_index])
        own_true = sixteenths(scene["true"][direction])
        other_true = sixteenths(scene["true"][own_index])
        other_smeared = sixteenths(make_scene.box_mean(scene["true"][own_index]))
        occluded = scene["occluded"][direction]
        labels = scene["labels"][direction]
        other_labels = scene["labels"][own_index]

        passed, invalid, taps = check(own_est, other_est, threshold, width, height)
        if not np.array_equal(~passed, flags[direction]):
            count = int(np.count_nonzero(~passed != flags[direction]))
            raise AnalysisError(f"{scene_path.stem} {name}: {count} pixels differ from the model's check")
        ideal, ideal_invalid, _ = check(own_true, other_true, threshold, width, height)
        smeared, _, _ = check(own_true, other_smeared, threshold, width, height)

        # missed occlusions
        missed = occluded & passed
        occluder = scene["occluder"][direction]
        sign = 1 if direction == 0 else -1
        relative = np.abs(sign * (motions[labels] - motions[np.maximum(occluder, 0)])).sum(axis=-1) * 16
        causes = {}
        remaining = missed.copy()
        for key, mask in (
                ("border", ideal_invalid & (occluder < 0)),
                ("slow", ideal & (occluder >= 0) & (relative <= threshold)),
                ("mixing", ideal),
                ("smear", smeared),
                ("filled", scene["filled"][direction]),
                ("off-cover", off_cover(taps, other_labels, occluder)),
                ("noise", np.ones_like(missed))):
            causes[key] = int(np.count_nonzero(remaining & mask))
            remaining &= ~mask

        # flagged visible pixels
        flagged = ~occluded & ~passed
        true_rows = np.abs(own_true[..., 1])
        boundary = mixed_window(labels) | any_tap(taps, mixed_window(other_labels))
        y = np.mgrid[0:height, 0:width][0]
        beyond_rows = np.zeros_like(flagged)
        for readable, _, tap_y in taps:
            beyond_rows |= np.abs(tap_y - y) > REACH
        frame_edge = invalid & ~beyond_rows
        flagged_causes = {}
        remaining = flagged.copy()
        for key, mask in (
                ("beyond", true_rows > 16 * REACH),
                ("reach", (true_rows == 16 * REACH) & beyond_rows),
                ("edge", frame_edge),
                ("outlier", scene["outlier"][direction]),
                ("tap-outlier", any_tap(taps, scene["outlier"][own_index])),
                ("tap-occluded", any_tap(taps, scene["occluded"][own_index])),
                ("boundary", boundary),
                ("noise", np.ones_like(flagged))):
            flagged_causes[key] = int(np.count_nonzero(remaining & mask))
            remaining &= ~mask

        rows[name] = {
            "occluded": int(np.count_nonzero(occluded)),
            "missed": int(np.count_nonzero(missed)),
            "missed_causes": causes,
            "visible": int(np.count_nonzero(~occluded)),
            "flagged": int(np.count_nonzero(flagged)),
            "flagged_causes": flagged_causes,
        }
    return rows


def main():
    parser = argparse.ArgumentParser(description="Missed occlusions and flagged visible pixels by cause.")
    parser.add_argument("--threshold", type=int, help="check threshold in 1/16 pixel (default: model default)")
    parser.add_argument("--seed-offset", type=int, nargs="+", default=[0])
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--height", type=int, default=400)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "occlusion_causes")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--json", action="store_true", help="print the counts of every seed as JSON")
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    model_build = build / "model"
    tool = model_build / "flowref_model"
    settings = build / "settings.txt"
    try:
        result = subprocess.run(["make", "-s", "-C", str(ROOT / "model"), f"BUILD={model_build}"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise AnalysisError(f"model build failed:\n{result.stderr.strip()}")
        command = [str(tool), "--write-settings", str(settings), "--width", str(args.width),
                   "--height", str(args.height)]
        if args.threshold is not None:
            command += ["--threshold", str(args.threshold)]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise AnalysisError(f"settings failed:\n{result.stderr.strip()}")
        threshold = int(dict(line.split()[:2] for line in settings.read_text().splitlines()[:4])["threshold"])

        jobs = []
        with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for scene_path in sorted(SCENES.glob("*.json")):
                base_seed = json.loads(scene_path.read_text())["seed"]
                for offset in args.seed_offset:
                    future = pool.submit(analyse, scene_path, base_seed + offset, threshold, tool, settings,
                                         build / f"{scene_path.stem}-{offset}", args.width, args.height)
                    jobs.append((scene_path.stem, offset, future))
            report = [{"scene": scene, "offset": offset, "rows": future.result()} for scene, offset, future in jobs]
    except (AnalysisError, OSError, ValueError, KeyError) as error:
        print(f"occlusion_causes: {error}", file=sys.stderr)
        return 1

    if args.json:
        print(json.dumps({"threshold": threshold, "report": report}, indent=1))
        return 0

    totals = {}
    for entry in report:
        for name, row in entry["rows"].items():
            total = totals.setdefault((entry["scene"], name), {})
            for field in ("occluded", "missed", "visible", "flagged"):
                total[field] = total.get(field, 0) + row[field]
            for field in ("missed_causes", "flagged_causes"):
                for key, count in row[field].items():
                    total.setdefault(field, {})[key] = total.get(field, {}).get(key, 0) + count

    print(f"threshold {threshold}, counts summed over seed offsets {' '.join(str(offset) for offset in args.seed_offset)}")
    print()
    keys = [key for key, _ in MISSED_CAUSES]
    print("%-18s %-4s %8s %7s " % ("scene", "dir", "occluded", "missed") + " ".join("%9s" % key for key in keys))
    for (scene, name), total in totals.items():
        print("%-18s %-4s %8d %7d " % (scene, name, total["occluded"], total["missed"]) +
              " ".join("%9d" % total["missed_causes"][key] for key in keys))
    print()
    keys = [key for key, _ in FLAGGED_CAUSES]
    print("%-18s %-4s %8s %7s " % ("scene", "dir", "visible", "flagged") + " ".join("%7s" % key[:7] for key in keys))
    for (scene, name), total in totals.items():
        print("%-18s %-4s %8d %7d " % (scene, name, total["visible"], total["flagged"]) +
              " ".join("%7d" % total["flagged_causes"][key] for key in keys))
    print()
    for title, causes, field in (("missed", MISSED_CAUSES, "missed_causes"),
                                 ("flagged", FLAGGED_CAUSES, "flagged_causes")):
        for key, text in causes:
            count = sum(total[field][key] for total in totals.values())
            print(f"{title:8s} {key:13s} {count:8d}  {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
