import argparse
import sys
import time

import numpy as np

import geometry
import mce_fixed as fixed

AXES = ("x_nm", "y_nm", "z_nm", "rx_nrad", "ry_nrad", "rz_nrad")
UNITS = np.array([0.25, 0.25, 0.25, 1.0, 1.0, 1.0])
LIMITS = np.array([0.15, 0.15, 0.15, 0.5, 0.5, 0.5])
MAP_SEED = 11
POSE_SEED = 12


class Workload:
    """random poses over a geometry's travel with their floating-point results"""

    def __init__(self, stage, map_seed, pose_seed, count):
        self.stage = stage
        self.config = stage.config()
        c_nodes, w_nodes = geometry.smooth_maps(np.random.default_rng(map_seed))
        self.words = geometry.map_words(c_nodes, w_nodes)
        self.nodes = fixed.node_tables(self.words)
        self.registers = fixed.Registers(self.config)
        self.poses = stage.random_poses(np.random.default_rng(pose_seed), count)
        self.expected = stage.reference(self.words).correct_poses(self.poses)

    def run(self, widths):
        return fixed.correct_poses(self.poses, self.registers, self.words, widths, self.nodes)

    def rms(self, widths):
        output, _, _ = self.run(widths)
        error = (output - self.expected) * UNITS
        return np.sqrt((error ** 2).mean(axis=0))


def check_scalar(workload, widths, count):
    output, off_passes, third_passes = workload.run(widths)
    for index in range(min(count, len(workload.poses))):
        scalar = fixed.correct_pose(workload.poses[index], workload.config, workload.words, widths)
        vector = (tuple(int(axis) for axis in output[index]),
                  int(off_passes[index]), int(third_passes[index]))
        if scalar != vector:
            raise AssertionError(f"pose {index}: scalar {scalar} vectorized {vector}")


def main():
    parser = argparse.ArgumentParser(description="RMS error of the fixed-point model")
    parser.add_argument("--poses", type=int, default=10000)
    parser.add_argument("--rz-drop", type=int)
    parser.add_argument("--frac-bits", type=int)
    parser.add_argument("--row-frac", type=int)
    parser.add_argument("--part-drop", type=int)
    arguments = parser.parse_args()

    frozen = fixed.frozen_widths()
    widths = fixed.Widths(
        frozen.rz_drop if arguments.rz_drop is None else arguments.rz_drop,
        frozen.frac_bits if arguments.frac_bits is None else arguments.frac_bits,
        frozen.row_frac if arguments.row_frac is None else arguments.row_frac,
        frozen.part_drop if arguments.part_drop is None else arguments.part_drop,
    )
    start = time.time()
    workload = Workload(geometry.stage_geometry(), MAP_SEED, POSE_SEED, arguments.poses)
    check_scalar(workload, widths, 300)
    _, off_passes, third_passes = workload.run(widths)
    if off_passes.any() or third_passes.any():
        print("poses left their plates in normal travel")
        return 1

    rms = workload.rms(widths)
    print(f"widths {widths}, {arguments.poses} poses, {time.time() - start:.1f} s")
    for name, value in zip(AXES, rms):
        print(f"RMS {name} {value:.3f}")
    over = [name for name, value, limit in zip(AXES, rms, LIMITS) if value > limit]
    if over:
        print("over the limit: " + ", ".join(over))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
