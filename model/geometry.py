import numpy as np

import mce_fixed as fixed
import mce_float

UNITS_PER_MM = 4_000_000
POSE_UNIT_M = 0.25e-9
ANGLE_UNIT_RAD = 1e-9
MAP_UNIT_M = 1e-9 / 32
NODE_ROWS = fixed.NODE_ROWS
NODE_COLUMNS = fixed.NODE_COLUMNS


def units(millimetres):
    return int(round(millimetres * UNITS_PER_MM))


def round_half_away(value):
    return int(np.sign(value) * np.floor(abs(value) + 0.5))


def row_scale(row):
    """largest scale at which every coefficient of the row fits 16 bits"""
    for scale in range(31, -1, -1):
        if all(-32768 <= round_half_away(value * 2.0 ** scale) <= 32767 for value in row):
            return scale
    raise ValueError("solve row too large for a 16-bit coefficient at scale 0")


class Geometry:
    def __init__(self, pitch, heads_mm, directions, height_mm, travel_mm, crosstalk,
                 plates_mm=None, z_um=20.0, angle_urad=100.0):
        self.pitch = pitch
        self.crosstalk = crosstalk
        self.offsets = np.array([(units(x), units(y)) for x, y in heads_mm], dtype=np.int64)
        self.directions = directions
        self.height = units(height_mm)
        self.travel = (units(travel_mm[0]), units(travel_mm[1]))
        self.z_range = int(z_um * 4000)
        self.angle_range = int(angle_urad * 1000)
        if plates_mm is None:
            self.plates = self.centred_plates()
        else:
            self.plates = np.array([(units(x), units(y)) for x, y in plates_mm], dtype=np.int64)

    @property
    def node_pitch(self):
        return 1 << self.pitch

    def plate_size_mm(self):
        return (fixed.CELL_COLUMNS * self.node_pitch / UNITS_PER_MM,
                fixed.CELL_ROWS * self.node_pitch / UNITS_PER_MM)

    def centred_plates(self):
        # each head sits over the middle of its own plate at the zero pose
        half_x = fixed.CELL_COLUMNS * self.node_pitch // 2
        half_y = fixed.CELL_ROWS * self.node_pitch // 2
        return np.array([(x - half_x, y - half_y) for x, y in self.offsets], dtype=np.int64)

    def measurement_matrix(self):
        """readings in metres per pose in metres and radians, four in-plane rows then four vertical"""
        height = self.height * POSE_UNIT_M
        matrix = np.zeros((8, 6))
        for head, (ox, oy) in enumerate(self.offsets * POSE_UNIT_M):
            if self.directions[head] == "x":
                in_plane = np.array((1, 0, 0, 0, height, -oy))
            else:
                in_plane = np.array((0, 1, 0, -height, 0, ox))
            vertical = np.array((0, 0, 1, oy, -ox, 0))

            # each head reads a little of z in-plane and of its in-plane axis in z
            z_in_plane, in_plane_in_z = self.crosstalk[head]
            matrix[head] = in_plane + z_in_plane * vertical
            matrix[4 + head] = vertical + in_plane_in_z * in_plane
        return matrix

    def solve_matrices(self):
        """3x4 and 6x8 least-squares solves in pose units per map unit"""
        matrix = self.measurement_matrix()
        pose_units = np.array([POSE_UNIT_M] * 3 + [ANGLE_UNIT_RAD] * 3)
        solve6 = np.linalg.pinv(matrix) * MAP_UNIT_M / pose_units[:, None]
        in_plane = matrix[:4][:, [0, 1, 5]]
        solve3 = np.linalg.pinv(in_plane) * MAP_UNIT_M / pose_units[[0, 1, 5], None]
        return solve3, solve6

    def config(self, scale_reduction=0):
        solve3, solve6 = self.solve_matrices()
        scale3 = [row_scale(row) - scale_reduction for row in solve3]
        scale6 = [row_scale(row) - scale_reduction for row in solve6]
        config = fixed.Config(
            head_ox=[int(x) for x, _ in self.offsets],
            head_oy=[int(y) for _, y in self.offsets],
            head_ax=[round_half_away(-y * 2 ** 15 * 1e-9) for _, y in self.offsets],
            head_ay=[round_half_away(x * 2 ** 15 * 1e-9) for x, _ in self.offsets],
            solve3=[[round_half_away(value * 2.0 ** scale) for value in row]
                    for row, scale in zip(solve3, scale3)],
            solve6_c=[[round_half_away(value * 2.0 ** scale) for value in row[:4]]
                      for row, scale in zip(solve6, scale6)],
            solve6_w=[[round_half_away(value * 2.0 ** scale) for value in row[4:]]
                      for row, scale in zip(solve6, scale6)],
            plate_x0=[int(x) for x, _ in self.plates],
            plate_y0=[int(y) for _, y in self.plates],
            pitch=self.pitch,
            scale3=scale3,
            scale6=scale6,
        )
        config.check()
        return config

    def reference(self, words):
        solve3, solve6 = self.solve_matrices()
        c_nodes, w_nodes = nodes_from_words(words)
        return mce_float.Reference(self.offsets, self.plates, self.pitch, solve3, solve6,
                                   c_nodes, w_nodes)

    def random_poses(self, rng, count, travel=None):
        travel_x, travel_y = travel or self.travel
        poses = np.empty((count, 6), dtype=np.int64)
        poses[:, 0] = rng.integers(-travel_x, travel_x, count, endpoint=True)
        poses[:, 1] = rng.integers(-travel_y, travel_y, count, endpoint=True)
        poses[:, 2] = rng.integers(-self.z_range, self.z_range, count, endpoint=True)
        for axis in (3, 4, 5):
            poses[:, axis] = rng.integers(-self.angle_range, self.angle_range, count, endpoint=True)
        return poses


# stage geometries

def stage_geometry():
    """the scanner stage: plates of 134 by 63 mm, heads near the corners of a 300 by 200 mm stage"""
    return Geometry(
        pitch=24,
        heads_mm=[(-152.0, -101.5), (151.0, -98.5), (149.5, 100.5), (-150.5, 99.0)],
        directions="xyxy",
        height_mm=25.0,
        travel_mm=(60.0, 25.0),
        crosstalk=[(0.012, -0.008), (-0.009, 0.011), (0.015, 0.006), (-0.011, -0.013)],
    )


def second_geometry():
    """a smaller stage with 67 by 31 mm plates, used as the other configuration set"""
    return Geometry(
        pitch=23,
        heads_mm=[(-96.0, -70.5), (95.0, -69.0), (97.5, 71.0), (-94.0, 72.5)],
        directions="yxyx",
        height_mm=18.0,
        travel_mm=(25.0, 10.0),
        crosstalk=[(-0.014, 0.009), (0.010, -0.012), (-0.007, 0.015), (0.013, 0.007)],
    )


COMPACT_HEADS_MM = [(-54.0, -23.0), (40.0, -10.0), (47.0, 27.0), (-49.0, 13.0)]

# overlapping plates, so that each pair of heads can share one with the others apart
PAIRS_PLATES_MM = [(-167.0, 34.0), (-89.0, 24.0), (-199.0, -8.0), (-62.0, 18.0)]

# 2 x 2 plates with 4 mm between them, each compact head over its own plate at the zero pose
PLATE_WIDTH_MM = 32 * 2 ** 24 / UNITS_PER_MM
PLATE_HEIGHT_MM = 15 * 2 ** 24 / UNITS_PER_MM
EDGES_PLATES_MM = [(-2.0 - PLATE_WIDTH_MM, -2.0 - PLATE_HEIGHT_MM), (2.0, -2.0 - PLATE_HEIGHT_MM),
                   (2.0, 2.0), (-2.0 - PLATE_WIDTH_MM, 2.0)]


def compact_geometry(plates_mm):
    """heads close enough for two, three or four of them to fit on one plate"""
    return Geometry(
        pitch=24,
        heads_mm=COMPACT_HEADS_MM,
        directions="xyxy",
        height_mm=20.0,
        travel_mm=(20.0, 10.0),
        crosstalk=[(0.010, 0.010), (-0.010, 0.012), (0.008, -0.009), (-0.012, -0.011)],
        plates_mm=plates_mm,
    )


# maps

def smooth_field(rng, rms, correlation):
    margin = int(3 * correlation) + 1
    noise = rng.standard_normal((NODE_ROWS + 2 * margin, NODE_COLUMNS + 2 * margin))
    taps = np.arange(-margin, margin + 1)
    kernel = np.exp(-0.5 * (taps / correlation) ** 2)
    kernel /= kernel.sum()
    field = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), 0, noise)
    field = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), 1, field)
    field = field[margin:margin + NODE_ROWS, margin:margin + NODE_COLUMNS]

    # a tilt and a bow of the plate on top of the local error
    rows, columns = np.meshgrid(np.linspace(-1, 1, NODE_ROWS), np.linspace(-1, 1, NODE_COLUMNS),
                                indexing="ij")
    tilt = rng.standard_normal(2) * 0.5
    bow = rng.standard_normal(3) * 0.4
    field = field / field.std() + tilt[0] * columns + tilt[1] * rows
    field += bow[0] * columns ** 2 + bow[1] * rows ** 2 + bow[2] * rows * columns
    return field / field.std() * rms


def smooth_maps(rng, c_rms_nm=15.0, w_rms_nm=10.0, correlation=2.5):
    """in-plane and vertical corrections of every plate, in 1/32 nm"""
    shape = (fixed.PLATES, NODE_ROWS, NODE_COLUMNS)
    c_nodes = np.empty(shape, dtype=np.int64)
    w_nodes = np.empty(shape, dtype=np.int64)
    for plate in range(fixed.PLATES):
        c_nodes[plate] = np.round(smooth_field(rng, c_rms_nm * 32, correlation))
        w_nodes[plate] = np.round(smooth_field(rng, w_rms_nm * 32, correlation))
    for nodes in (c_nodes, w_nodes):
        np.clip(nodes, -32768, 32767, out=nodes)
    return c_nodes, w_nodes


def map_words(c_nodes, w_nodes):
    words = [0] * fixed.MAP_WORDS
    for plate in range(fixed.PLATES):
        for row in range(NODE_ROWS):
            for word in range(fixed.CELL_COLUMNS):
                low = (int(c_nodes[plate, row, word]) & 0xFFFF) | (
                    (int(w_nodes[plate, row, word]) & 0xFFFF) << 16)
                high = (int(c_nodes[plate, row, word + 1]) & 0xFFFF) | (
                    (int(w_nodes[plate, row, word + 1]) & 0xFFFF) << 16)
                words[fixed.map_address(plate, row, word)] = low | (high << 32)
    return words


def nodes_from_words(words):
    tables = fixed.node_tables(words)
    c_nodes = np.concatenate([tables["c_low"], tables["c_high"][:, :, -1:]], axis=2)
    w_nodes = np.concatenate([tables["w_low"], tables["w_high"][:, :, -1:]], axis=2)
    return c_nodes, w_nodes
