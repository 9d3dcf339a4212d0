#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

CASES = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES.parents[1] / "model"))

from coded_word import CODEBOOKS, COMPONENTS, HALVES, LEFT_HALF, SAMPLE_MAX, TILES_PER_SEGMENT, pack_tile
from lane import KIND_CONFIG, TAG_START_OF_FRAME, TAG_START_OF_LINE, Lane

SEED = 20240611
REVISIONS = ("base", "twolevel")
TILE_ROW_WIDTH = 4
PARTIAL_TILES = 8


def clip(value):
    return min(max(value, 0), SAMPLE_MAX)


def flat_black(rng, component, t, prediction):
    return [0] * 8


def flat_white(rng, component, t, prediction):
    return [SAMPLE_MAX] * 8


def white_against_black(rng, component, t, prediction):
    layouts = (
        [SAMPLE_MAX, SAMPLE_MAX, 0, 0] * 2,
        [0, 0, SAMPLE_MAX, SAMPLE_MAX] * 2,
        [SAMPLE_MAX] * 4 + [0] * 4,
        [SAMPLE_MAX, 0, SAMPLE_MAX, 0, 0, SAMPLE_MAX, 0, SAMPLE_MAX],
        [0, SAMPLE_MAX, 0, SAMPLE_MAX, SAMPLE_MAX, 0, SAMPLE_MAX, 0],
        [SAMPLE_MAX] * 8,
        [0] * 8,
        [0, 0, 0, SAMPLE_MAX, 0, 0, 0, SAMPLE_MAX],
    )
    return list(layouts[(t + component) % len(layouts)])


def extreme_mix(rng, component, t, prediction):
    return [rng.choice((0, SAMPLE_MAX)) for _ in range(8)]


def white_with_dark_sample(rng, component, t, prediction):
    samples = [SAMPLE_MAX] * 8
    if t >= 5 and t % 2:
        samples[rng.choice((0, 1, 2, 4, 5, 6, 3, 7))] = 2047
    return samples


def ramp(slope, component, t):
    start = (0, 1200, 2600)[component] if slope > 0 else (SAMPLE_MAX, 3000, 1500)[component]
    return [clip(start + slope * (4 * t + i % 4) + (slope // 2) * (i // 4)) for i in range(8)]


def ramps_rising(rng, component, t, prediction):
    return ramp((1, 6, 45)[component], component, t)


def ramps_falling(rng, component, t, prediction):
    return ramp((-1, -6, -45)[component], component, t)


def random_full(rng, component, t, prediction):
    return [rng.randrange(SAMPLE_MAX + 1) for _ in range(8)]


def noisy_half_planes(rng, component, t, prediction):
    level = (700, 2100, 3300)[component]
    amplitude = (4, 8, 16, 32)[t % 4]
    flat_half = (None, None, "left", "right")[(t // 4) % 4]
    samples = []
    for i in range(8):
        in_left = i in LEFT_HALF
        quiet = (flat_half == "left" and in_left) or (flat_half == "right" and not in_left)
        samples.append(level if quiet else clip(level + rng.randrange(-amplitude, amplitude)))
    return samples


def small_residuals(rng, component, t, prediction):
    level = (300, 1900, 3700)[component] + 3 * t
    spread = 1 + t % 3
    return [clip(level + i % 4 + rng.randrange(-spread, spread + 1)) for i in range(8)]


def codebook_planes(rng, component, t, prediction):
    while True:
        low = rng.randrange(-900, 900)
        high = low + rng.randrange(9, 1100)
        patterns = (rng.choice(CODEBOOKS[0][2:]), rng.choice(CODEBOOKS[0][2:]))
        samples = [0] * 8
        for half, pattern in zip(HALVES, patterns):
            for position, sample in enumerate(half):
                residual = high if pattern >> (3 - position) & 1 else low
                samples[sample] = prediction[sample // 4] + residual
        if all(0 <= s <= SAMPLE_MAX for s in samples):
            return samples


def text(rng, component, t, prediction):
    background = (180, 2048, 2048)[component] + rng.randrange(-3, 4)
    foreground = (3760, 1400, 2700)[component] + rng.randrange(-3, 4)
    bitmap = rng.getrandbits(8)
    return [foreground if bitmap >> i & 1 else background for i in range(8)]


def random_smooth(rng, component, t, prediction):
    level = rng.randrange(200, 3900)
    return [clip(level + rng.randrange(-40, 41)) for _ in range(8)]


# scenario, two-level enable by tile, tiles per component
SCENARIOS = (
    (flat_black, lambda t: True, TILES_PER_SEGMENT),
    (flat_white, lambda t: t % 2 == 0, TILES_PER_SEGMENT),
    (white_against_black, lambda t: t >= 8, TILES_PER_SEGMENT),
    (extreme_mix, lambda t: True, TILES_PER_SEGMENT),
    (white_with_dark_sample, lambda t: False, TILES_PER_SEGMENT),
    (ramps_rising, lambda t: t % 5 < 2, TILES_PER_SEGMENT),
    (random_smooth, lambda t: t % 3 == 1, PARTIAL_TILES),
    (ramps_falling, lambda t: True, TILES_PER_SEGMENT),
    (random_full, lambda t: (t // 3) % 2 == 0, TILES_PER_SEGMENT),
    (noisy_half_planes, lambda t: t % 4 == 3, TILES_PER_SEGMENT),
    (small_residuals, lambda t: False, TILES_PER_SEGMENT),
    (codebook_planes, lambda t: t % 2 == 1, TILES_PER_SEGMENT),
    (text, lambda t: t < 12, TILES_PER_SEGMENT),
)


def lane_ctrl_beat(enable):
    return KIND_CONFIG, int(enable) << 32


def tile_tag(component, scenario_start, t):
    if component:
        return component
    tag = TAG_START_OF_LINE if t % TILE_ROW_WIDTH == 0 else 0
    if scenario_start:
        tag |= TAG_START_OF_FRAME
    return tag


def render(candidates, revision):
    rng = random.Random(SEED)
    lane = Lane(candidates, revision == "twolevel")
    lines = [
        f"# generated by tests/cases/make_coder_vectors.py --candidates {candidates} --revision {revision}",
        "# tag data segment_start two_level_enable word recon",
    ]
    frame_start_next = True
    for scenario, enable_at, tiles in SCENARIOS:
        for t in range(tiles):
            for component in range(COMPONENTS):
                enable = enable_at(t)
                if enable != bool(lane.lane_ctrl & 1):
                    lane.push(*lane_ctrl_beat(enable))
                samples = scenario(rng, component, t, lane.left_columns[component])
                tag = tile_tag(component, frame_start_next and t == 0, t)
                data = pack_tile(samples)
                output = lane.push(tag, data)
                lines.append(
                    f"{tag:x} {data:024x} {int(output.segment_start)} {int(output.two_level_enable)}"
                    f" {output.words[0][1]:08x} {output.recon:024x}"
                )
        frame_start_next = tiles < TILES_PER_SEGMENT
    return "\n".join(lines) + "\n"


def vector_path(candidates, revision):
    return CASES / f"coder_c{candidates}_{revision}.txt"


def main():
    parser = argparse.ArgumentParser(description="write the coder's unit-bench vectors")
    parser.add_argument("--all", action="store_true", help="write every candidate count and revision")
    parser.add_argument("--candidates", type=int, choices=(1, 2, 3))
    parser.add_argument("--revision", choices=REVISIONS)
    arguments = parser.parse_args()
    if arguments.all:
        files = [(c, r) for c in (1, 2, 3) for r in REVISIONS]
    elif arguments.candidates and arguments.revision:
        files = [(arguments.candidates, arguments.revision)]
    else:
        parser.error("give --all, or --candidates and --revision")
    for candidates, revision in files:
        vector_path(candidates, revision).write_text(render(candidates, revision))


if __name__ == "__main__":
    main()
