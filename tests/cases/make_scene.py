#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

import numpy as np

FULL_WIDTH = 640
FULL_HEIGHT = 400
TEXTURE_MARGIN = 64
MOTION_LIMIT = 32.0

# flow estimator noise model, in pixels
VISIBLE_SIGMA = 0.25
OCCLUDED_SIGMA = 0.75
OCCLUDER_SHARE = 0.3
OUTLIER_RATE = 0.005
OUTLIER_SPAN = 6.0


class SceneError(Exception):
    pass


def load_scene(path, width, height):
    with open(path) as file:
        scene = json.load(file)
    for key in scene:
        if key not in ("seed", "background", "objects"):
            raise SceneError(f"{path}: unknown key {key}")

    scale_x = width / FULL_WIDTH
    scale_y = height / FULL_HEIGHT
    layers = [layer_of(scene["background"], path, None, scale_x, scale_y)]
    for entry in scene["objects"]:
        layers.append(layer_of(entry, path, entry.get("shape"), scale_x, scale_y))
    return int(scene["seed"]), layers


def layer_of(entry, path, shape, scale_x, scale_y):
    motion = [float(value) for value in entry["motion"]]
    for value in motion:
        if value * 16 != round(value * 16) or abs(value) > MOTION_LIMIT:
            raise SceneError(f"{path}: motion {value} is not a multiple of 1/16 within {MOTION_LIMIT} px")
    layer = {
        "shape": shape,
        "motion": np.array(motion),
        "color": np.array(entry["color"], dtype=float),
        "texture": float(entry["texture"]),
    }
    if shape is not None:
        if shape not in ("rectangle", "ellipse"):
            raise SceneError(f"{path}: unknown shape {shape}")
        layer["center"] = np.array([entry["center"][0] * scale_x, entry["center"][1] * scale_y])
        layer["size"] = np.array([max(2.0, entry["size"][0] * scale_x), max(2.0, entry["size"][1] * scale_y)])
    return layer


def covers(layer, x, y, time):
    if layer["shape"] is None:
        return np.ones(np.broadcast(x, y).shape, dtype=bool)
    local_x = x - time * layer["motion"][0] - layer["center"][0]
    local_y = y - time * layer["motion"][1] - layer["center"][1]
    half_x, half_y = layer["size"] / 2
    if layer["shape"] == "rectangle":
        return (np.abs(local_x) <= half_x) & (np.abs(local_y) <= half_y)
    return (local_x / half_x) ** 2 + (local_y / half_y) ** 2 <= 1.0


def label_map(layers, x, y, time):
    labels = np.zeros(x.shape, dtype=np.int32)
    for index, layer in enumerate(layers[1:], start=1):
        labels[covers(layer, x, y, time)] = index
    return labels


def value_noise(rng, cell, width, height):
    columns = int(np.ceil((width + 2 * TEXTURE_MARGIN) / cell)) + 2
    rows = int(np.ceil((height + 2 * TEXTURE_MARGIN) / cell)) + 2
    lattice = rng.uniform(-1.0, 1.0, size=(rows, columns, 3))

    def sample(x, y):
        grid_x = (x + TEXTURE_MARGIN) / cell
        grid_y = (y + TEXTURE_MARGIN) / cell
        column = np.clip(np.floor(grid_x).astype(int), 0, columns - 2)
        row = np.clip(np.floor(grid_y).astype(int), 0, rows - 2)
        fraction_x = grid_x - column
        fraction_y = grid_y - row
        fraction_x = (fraction_x * fraction_x * (3 - 2 * fraction_x))[..., None]
        fraction_y = (fraction_y * fraction_y * (3 - 2 * fraction_y))[..., None]
        top = lattice[row, column] * (1 - fraction_x) + lattice[row, column + 1] * fraction_x
        bottom = lattice[row + 1, column] * (1 - fraction_x) + lattice[row + 1, column + 1] * fraction_x
        return top * (1 - fraction_y) + bottom * fraction_y

    return sample


def render_guide(layers, textures, labels, x, y, time):
    image = np.zeros(labels.shape + (3,))
    for index, layer in enumerate(layers):
        inside = labels == index
        if not inside.any():
            continue
        local_x = x[inside] - time * layer["motion"][0]
        local_y = y[inside] - time * layer["motion"][1]
        coarse, fine = textures[index]
        pattern = 0.65 * coarse(local_x, local_y) + 0.35 * fine(local_x, local_y)
        image[inside] = layer["color"] + layer["texture"] * pattern
    image = np.clip(np.rint(image), 0, 255).astype(np.uint32)
    return (image[..., 0] << 16) | (image[..., 1] << 8) | image[..., 2]


def occlusion(layers, labels, x, y, sign, width, height):
    # sign +1 maps frame t to t+1, -1 maps t+1 back to t
    occluded = np.zeros(labels.shape, dtype=bool)
    unmatched = np.zeros(labels.shape, dtype=bool)
    occluder = np.zeros(labels.shape, dtype=np.int32)
    target_time = 1 if sign > 0 else 0
    for index, layer in enumerate(layers):
        inside = labels == index
        target_x = x[inside] + sign * layer["motion"][0]
        target_y = y[inside] + sign * layer["motion"][1]
        outside = (target_x < 0) | (target_x > width - 1) | (target_y < 0) | (target_y > height - 1)
        # a target on the outer half of an edge pixel is still imaged, so the estimator finds it
        lost = (target_x < -0.5) | (target_x > width - 0.5) | (target_y < -0.5) | (target_y > height - 0.5)
        cover = np.full(target_x.shape, -1, dtype=np.int32)
        for upper in range(index + 1, len(layers)):
            cover[covers(layers[upper], target_x, target_y, target_time)] = upper
        occluded[inside] = outside | (cover >= 0)
        unmatched[inside] = lost | (cover >= 0)
        occluder[inside] = cover
    return occluded, unmatched, occluder


def box_mean(field):
    padded = np.pad(field, ((1, 1), (1, 1), (0, 0)), mode="edge")
    height, width = field.shape[:2]
    total = np.zeros_like(field)
    for dy in range(3):
        for dx in range(3):
            total += padded[dy:dy + height, dx:dx + width]
    return total / 9.0


def estimate(truth, unmatched, occluder_flow, rng):
    shape = truth.shape
    estimated = box_mean(truth) + rng.normal(0.0, VISIBLE_SIGMA, size=shape)

    takes_occluder = (rng.random(shape[:2]) < OCCLUDER_SHARE) & ~np.isnan(occluder_flow[..., 0])
    filled = np.where(takes_occluder[..., None], occluder_flow, truth)
    filled = filled + rng.normal(0.0, OCCLUDED_SIGMA, size=shape)
    estimated = np.where(unmatched[..., None], filled, estimated)

    outlier = rng.random(shape[:2]) < OUTLIER_RATE
    wild = truth + rng.uniform(-OUTLIER_SPAN, OUTLIER_SPAN, size=shape)
    return np.where(outlier[..., None], wild, estimated), takes_occluder & unmatched, outlier


def flow_words(field):
    sixteenths = np.clip(np.rint(field * 16), -16384, 16383).astype(np.int64)
    u = (sixteenths[..., 0] & 0x7FFF).astype(np.uint32)
    v = (sixteenths[..., 1] & 0x7FFF).astype(np.uint32)
    return (u << 17) | (v << 2)


def write_words(path, words):
    path.write_bytes(np.ascontiguousarray(words, dtype="<u4").tobytes())


def build_scene(scene_path, width, height, seed_override=None):
    seed, layers = load_scene(scene_path, width, height)
    if seed_override is not None:
        seed = seed_override

    y, x = np.mgrid[0:height, 0:width].astype(float)
    textures = []
    for index in range(len(layers)):
        rng = np.random.default_rng([seed, index])
        textures.append((value_noise(rng, 16, width, height), value_noise(rng, 5, width, height)))

    labels0 = label_map(layers, x, y, 0)
    labels1 = label_map(layers, x, y, 1)
    motions = np.array([layer["motion"] for layer in layers])
    true_fwd = motions[labels0]
    true_bwd = -motions[labels1]

    occ_fwd, unmatched_fwd, occluder_fwd = occlusion(layers, labels0, x, y, +1, width, height)
    occ_bwd, unmatched_bwd, occluder_bwd = occlusion(layers, labels1, x, y, -1, width, height)
    padded_motions = np.vstack([motions, [np.nan, np.nan]])
    occluder_flow_fwd = padded_motions[occluder_fwd]
    occluder_flow_bwd = -padded_motions[occluder_bwd]

    est_fwd, filled_fwd, outlier_fwd = estimate(true_fwd, unmatched_fwd, occluder_flow_fwd,
                                                np.random.default_rng([seed, 1000]))
    est_bwd, filled_bwd, outlier_bwd = estimate(true_bwd, unmatched_bwd, occluder_flow_bwd,
                                                np.random.default_rng([seed, 1001]))

    return {
        "guide0": render_guide(layers, textures, labels0, x, y, 0),
        "guide1": render_guide(layers, textures, labels1, x, y, 1),
        "layers": layers,
        "labels": (labels0, labels1),
        "true": (true_fwd, true_bwd),
        "estimated": (est_fwd, est_bwd),
        "occluded": (occ_fwd, occ_bwd),
        "occluder": (occluder_fwd, occluder_bwd),
        "filled": (filled_fwd, filled_bwd),
        "outlier": (outlier_fwd, outlier_bwd),
    }


def write_scene(scene, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    write_words(out_dir / "guide0.bin", scene["guide0"])
    write_words(out_dir / "guide1.bin", scene["guide1"])
    write_words(out_dir / "fwd.bin", flow_words(scene["estimated"][0]))
    write_words(out_dir / "bwd.bin", flow_words(scene["estimated"][1]))
    write_words(out_dir / "true_fwd.bin", flow_words(scene["true"][0]))
    write_words(out_dir / "true_bwd.bin", flow_words(scene["true"][1]))
    (out_dir / "occ_fwd.bin").write_bytes(scene["occluded"][0].astype(np.uint8).tobytes())
    (out_dir / "occ_bwd.bin").write_bytes(scene["occluded"][1].astype(np.uint8).tobytes())


def main():
    parser = argparse.ArgumentParser(description="Write the frame files of a synthetic scene.")
    parser.add_argument("scene", type=Path, help="scene description (JSON)")
    parser.add_argument("out_dir", type=Path, help="output folder")
    parser.add_argument("--width", type=int, default=FULL_WIDTH)
    parser.add_argument("--height", type=int, default=FULL_HEIGHT)
    parser.add_argument("--seed", type=int, help="replaces the seed of the scene file")
    args = parser.parse_args()

    if args.width % 2 or not 16 <= args.width <= FULL_WIDTH or not 8 <= args.height <= FULL_HEIGHT:
        parser.error("width must be even and 16 to 640, height 8 to 400")
    try:
        write_scene(build_scene(args.scene, args.width, args.height, args.seed), args.out_dir)
    except KeyError as error:
        print(f"make_scene: {args.scene}: missing key {error}", file=sys.stderr)
        return 1
    except (SceneError, ValueError, OSError) as error:
        print(f"make_scene: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
