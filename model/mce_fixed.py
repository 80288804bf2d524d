from dataclasses import dataclass, field

import numpy as np

import widths as frozen

ARM_SCALE = 15
RZ_WIDTH = 18
POSE_WIDTH = 32
HEADS = 4
PLATES = 4
NODE_ROWS = 16
NODE_COLUMNS = 33
CELL_ROWS = NODE_ROWS - 1
CELL_COLUMNS = NODE_COLUMNS - 1
MAP_WORDS = PLATES * NODE_ROWS * CELL_COLUMNS
PASSES = 3
COUNTER_MAX = 0xFFFF


class Widths:
    def __init__(self, rz_drop, frac_bits, row_frac, part_drop):
        self.rz_drop = rz_drop
        self.frac_bits = frac_bits
        self.row_frac = row_frac
        self.part_drop = part_drop

        # multipliers are at most 18 x 19, u and v are unsigned
        if not 0 <= rz_drop <= ARM_SCALE:
            raise ValueError(f"RZ_DROP {rz_drop} outside 0 to {ARM_SCALE}")
        if not 0 <= frac_bits <= 17:
            raise ValueError(f"FRAC_BITS {frac_bits} outside 0 to 17")
        if not 0 <= row_frac <= min(2, frac_bits):
            raise ValueError(f"ROW_FRAC {row_frac} outside 0 to min(2, FRAC_BITS)")
        if not 0 <= part_drop <= 32 + row_frac - 2:
            raise ValueError(f"PART_DROP {part_drop} leaves no partial")

    @property
    def corr_width(self):
        return 16 + self.row_frac

    @property
    def part_width(self):
        return 33 + self.row_frac - self.part_drop

    def values(self):
        return (self.rz_drop, self.frac_bits, self.row_frac, self.part_drop)

    def __repr__(self):
        return ("Widths(rz_drop={}, frac_bits={}, row_frac={}, part_drop={})"
                .format(*self.values()))


def frozen_widths():
    widths = Widths(frozen.RZ_DROP, frozen.FRAC_BITS, frozen.ROW_FRAC, frozen.PART_DROP)
    assert widths.corr_width == frozen.CORR_WIDTH
    assert widths.part_width == frozen.PART_WIDTH
    return widths


@dataclass
class Config:
    head_ox: list = field(default_factory=lambda: [0] * HEADS)
    head_oy: list = field(default_factory=lambda: [0] * HEADS)
    head_ax: list = field(default_factory=lambda: [0] * HEADS)
    head_ay: list = field(default_factory=lambda: [0] * HEADS)
    solve3: list = field(default_factory=lambda: [[0] * HEADS for _ in range(3)])
    solve6_c: list = field(default_factory=lambda: [[0] * HEADS for _ in range(6)])
    solve6_w: list = field(default_factory=lambda: [[0] * HEADS for _ in range(6)])
    plate_x0: list = field(default_factory=lambda: [0] * PLATES)
    plate_y0: list = field(default_factory=lambda: [0] * PLATES)
    pitch: int = 20
    scale3: list = field(default_factory=lambda: [0] * 3)
    scale6: list = field(default_factory=lambda: [0] * 6)

    def registers(self):
        """(address, value, width, signed) of every configuration register in address order"""
        rows = []
        for head in range(HEADS):
            base = 0x1000 + 0x20 * head
            rows.append((base + 0x00, self.head_ox[head], 32, True))
            rows.append((base + 0x01, self.head_oy[head], 32, True))
            rows.append((base + 0x02, self.head_ax[head], 16, True))
            rows.append((base + 0x03, self.head_ay[head], 16, True))
            for row in range(3):
                rows.append((base + 0x04 + row, self.solve3[row][head], 16, True))
            for row in range(6):
                rows.append((base + 0x08 + row, self.solve6_c[row][head], 16, True))
            for row in range(6):
                rows.append((base + 0x10 + row, self.solve6_w[row][head], 16, True))
        for plate in range(PLATES):
            rows.append((0x1100 + 0x04 * plate, self.plate_x0[plate], 32, True))
            rows.append((0x1100 + 0x04 * plate + 1, self.plate_y0[plate], 32, True))
        rows.append((0x1180, self.pitch, 5, False))
        for row in range(3):
            rows.append((0x1190 + row, self.scale3[row], 5, False))
        for row in range(6):
            rows.append((0x11A0 + row, self.scale6[row], 5, False))
        return rows

    def check(self):
        for address, value, width, is_signed in self.registers():
            low = -(1 << (width - 1)) if is_signed else 0
            high = (1 << (width - 1)) - 1 if is_signed else (1 << width) - 1
            if not low <= value <= high:
                raise ValueError(f"register {address:04X} value {value} does not fit {width} bits")
        if not 12 <= self.pitch <= 28:
            raise ValueError(f"PITCH {self.pitch} outside 12 to 28")


# operators

def rnd(value, shift):
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def rnd_array(values, shift):
    if shift == 0:
        return values
    magnitude = (np.abs(values) + (1 << (shift - 1))) >> shift
    return np.where(values < 0, -magnitude, magnitude)


def sat_array(values, width):
    return np.clip(values, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def map_address(plate, row, word):
    return (plate << 9) | (row << 5) | word


def counter_total(passes):
    return min(int(sum(passes)), COUNTER_MAX)


# scalar model

def lookup_point(estimate, config, widths, head):
    rz = sat(rnd(estimate[5], widths.rz_drop), RZ_WIDTH)
    px = estimate[0] + config.head_ox[head] + rnd(rz * config.head_ax[head], ARM_SCALE - widths.rz_drop)
    py = estimate[1] + config.head_oy[head] + rnd(rz * config.head_ay[head], ARM_SCALE - widths.rz_drop)
    return px, py


def place_heads(estimate, config, widths):
    """per head (plate, dx, dy) or None, and whether the head is served"""
    shift = config.pitch - widths.frac_bits
    if shift < 0:
        raise ValueError(f"PITCH {config.pitch} below FRAC_BITS {widths.frac_bits}")
    x_limit = CELL_COLUMNS << widths.frac_bits
    y_limit = CELL_ROWS << widths.frac_bits

    places = []
    for head in range(HEADS):
        px, py = lookup_point(estimate, config, widths, head)
        place = None
        for plate in range(PLATES):
            dx = rnd(px - config.plate_x0[plate], shift)
            dy = rnd(py - config.plate_y0[plate], shift)
            if 0 <= dx < x_limit and 0 <= dy < y_limit:
                place = (plate, dx, dy)
                break
        places.append(place)

    served = []
    for head, place in enumerate(places):
        if place is None:
            served.append(False)
            continue
        lower = sum(1 for other in places[:head] if other is not None and other[0] == place[0])
        served.append(lower < 2)
    return places, served


def interpolate(words, place, widths):
    plate, dx, dy = place
    frac = widths.frac_bits
    column = dx >> frac
    u = dx - (column << frac)
    row = dy >> frac
    v = dy - (row << frac)
    word_row0 = words[map_address(plate, row, column)]
    word_row1 = words[map_address(plate, row + 1, column)]

    results = []
    for low in (0, 16):
        c00 = signed16(word_row0 >> low)
        c01 = signed16(word_row0 >> (32 + low))
        c10 = signed16(word_row1 >> low)
        c11 = signed16(word_row1 >> (32 + low))
        row0 = rnd(u * (c01 - c00) + (c00 << frac), frac - widths.row_frac)
        row1 = rnd(u * (c11 - c10) + (c10 << frac), frac - widths.row_frac)
        value = sat(rnd(v * (row1 - row0) + (row0 << frac), frac), widths.corr_width)
        results.append(value)
    return results[0], results[1]


def lane_corrections(estimate, config, words, widths):
    """per head (c, w) of one pass, and whether a head was on no plate or a third on one"""
    places, served = place_heads(estimate, config, widths)
    corrections = []
    for place, is_served in zip(places, served):
        corrections.append(interpolate(words, place, widths) if is_served else (0, 0))
    off_plate = any(place is None for place in places)
    third_head = any(place is not None and not is_served for place, is_served in zip(places, served))
    return corrections, off_plate, third_head


def correct_pose(pose, config, words, widths=None, estimates=None):
    """corrected pose, passes with a head on no plate, passes with a third or fourth head"""
    widths = widths or frozen_widths()
    pose = [int(axis) for axis in pose]
    estimate = list(pose)
    off_passes = 0
    third_passes = 0

    for _ in range(PASSES):
        if estimates is not None:
            estimates.append(list(estimate))
        corrections, off_plate, third_head = lane_corrections(estimate, config, words, widths)
        off_passes += off_plate
        third_passes += third_head
        sums = [0, 0, 0]
        for head, (c, _) in enumerate(corrections):
            for row in range(3):
                part = sat(rnd(config.solve3[row][head] * c, widths.part_drop), widths.part_width)
                sums[row] += part
        estimate = list(pose)
        for row, axis in enumerate((0, 1, 5)):
            shift = max(config.scale3[row] + widths.row_frac - widths.part_drop, 0)
            estimate[axis] = sat(pose[axis] - rnd(sums[row], shift), POSE_WIDTH)

    if estimates is not None:
        estimates.append(list(estimate))
    corrections, off_plate, third_head = lane_corrections(estimate, config, words, widths)
    off_passes += off_plate
    third_passes += third_head
    sums = [0] * 6
    for head, (c, w) in enumerate(corrections):
        for row in range(6):
            product = config.solve6_c[row][head] * c + config.solve6_w[row][head] * w
            sums[row] += sat(rnd(product, widths.part_drop), widths.part_width)
    output = []
    for row in range(6):
        shift = max(config.scale6[row] + widths.row_frac - widths.part_drop, 0)
        output.append(sat(pose[row] - rnd(sums[row], shift), POSE_WIDTH))
    return tuple(output), off_passes, third_passes


# vectorized model

def node_tables(words):
    """c and w of node k (low half) and node k + 1 (high half) of every map word"""
    table = np.array(words, dtype=np.uint64).reshape(PLATES, NODE_ROWS, CELL_COLUMNS)

    def field16(shift):
        values = ((table >> np.uint64(shift)) & np.uint64(0xFFFF)).astype(np.int64)
        return np.where(values >= 0x8000, values - 0x10000, values)

    return {"c_low": field16(0), "w_low": field16(16), "c_high": field16(32), "w_high": field16(48)}


class Registers:

    def __init__(self, config):
        self.head_ox = np.array(config.head_ox, dtype=np.int64)
        self.head_oy = np.array(config.head_oy, dtype=np.int64)
        self.head_ax = np.array(config.head_ax, dtype=np.int64)
        self.head_ay = np.array(config.head_ay, dtype=np.int64)
        self.solve3 = np.array(config.solve3, dtype=np.int64)
        self.solve6_c = np.array(config.solve6_c, dtype=np.int64)
        self.solve6_w = np.array(config.solve6_w, dtype=np.int64)
        self.plate_x0 = np.array(config.plate_x0, dtype=np.int64)
        self.plate_y0 = np.array(config.plate_y0, dtype=np.int64)
        self.pitch = config.pitch
        self.scale3 = list(config.scale3)
        self.scale6 = list(config.scale6)


def lane_corrections_array(estimate, registers, nodes, widths):
    count = estimate.shape[0]
    frac = widths.frac_bits
    shift = registers.pitch - frac
    if shift < 0:
        raise ValueError(f"PITCH {registers.pitch} below FRAC_BITS {frac}")
    arm_shift = ARM_SCALE - widths.rz_drop
    rz = sat_array(rnd_array(estimate[:, 5], widths.rz_drop), RZ_WIDTH)

    px = (estimate[:, 0:1] + registers.head_ox[None, :]
          + rnd_array(rz[:, None] * registers.head_ax[None, :], arm_shift))
    py = (estimate[:, 1:2] + registers.head_oy[None, :]
          + rnd_array(rz[:, None] * registers.head_ay[None, :], arm_shift))

    # lowest-numbered plate wins, so walk the plates downward
    plate = np.full((count, HEADS), -1, dtype=np.int64)
    dx_on = np.zeros((count, HEADS), dtype=np.int64)
    dy_on = np.zeros((count, HEADS), dtype=np.int64)
    for index in reversed(range(PLATES)):
        dx = rnd_array(px - registers.plate_x0[index], shift)
        dy = rnd_array(py - registers.plate_y0[index], shift)
        on = (dx >= 0) & (dx < (CELL_COLUMNS << frac)) & (dy >= 0) & (dy < (CELL_ROWS << frac))
        plate = np.where(on, index, plate)
        dx_on = np.where(on, dx, dx_on)
        dy_on = np.where(on, dy, dy_on)

    on_plate = plate >= 0
    lower = np.zeros((count, HEADS), dtype=np.int64)
    for head in range(HEADS):
        for other in range(head):
            lower[:, head] += on_plate[:, other] & (plate[:, other] == plate[:, head])
    served = on_plate & (lower < 2)

    column = dx_on >> frac
    u = dx_on - (column << frac)
    row = dy_on >> frac
    v = dy_on - (row << frac)
    plate_index = np.where(served, plate, 0)

    results = []
    for low_name, high_name in (("c_low", "c_high"), ("w_low", "w_high")):
        c00 = nodes[low_name][plate_index, row, column]
        c01 = nodes[high_name][plate_index, row, column]
        c10 = nodes[low_name][plate_index, row + 1, column]
        c11 = nodes[high_name][plate_index, row + 1, column]
        row0 = rnd_array(u * (c01 - c00) + (c00 << frac), frac - widths.row_frac)
        row1 = rnd_array(u * (c11 - c10) + (c10 << frac), frac - widths.row_frac)
        value = sat_array(rnd_array(v * (row1 - row0) + (row0 << frac), frac), widths.corr_width)
        results.append(np.where(served, value, 0))

    off_plate = (~on_plate).any(axis=1)
    third_head = (on_plate & ~served).any(axis=1)
    return results[0], results[1], off_plate, third_head


def correct_poses(poses, config, words, widths=None, nodes=None):
    widths = widths or frozen_widths()
    nodes = nodes if nodes is not None else node_tables(words)
    registers = config if isinstance(config, Registers) else Registers(config)
    poses = np.asarray(poses, dtype=np.int64)
    estimate = poses.copy()
    off_passes = np.zeros(poses.shape[0], dtype=np.int64)
    third_passes = np.zeros(poses.shape[0], dtype=np.int64)

    for _ in range(PASSES):
        c, _, off_plate, third_head = lane_corrections_array(estimate, registers, nodes, widths)
        off_passes += off_plate
        third_passes += third_head
        estimate = poses.copy()
        for row, axis in enumerate((0, 1, 5)):
            parts = sat_array(rnd_array(registers.solve3[row][None, :] * c, widths.part_drop),
                              widths.part_width)
            shift = max(registers.scale3[row] + widths.row_frac - widths.part_drop, 0)
            estimate[:, axis] = sat_array(poses[:, axis] - rnd_array(parts.sum(axis=1), shift),
                                          POSE_WIDTH)

    c, w, off_plate, third_head = lane_corrections_array(estimate, registers, nodes, widths)
    off_passes += off_plate
    third_passes += third_head
    output = np.empty_like(poses)
    for row in range(6):
        products = registers.solve6_c[row][None, :] * c + registers.solve6_w[row][None, :] * w
        parts = sat_array(rnd_array(products, widths.part_drop), widths.part_width)
        shift = max(registers.scale6[row] + widths.row_frac - widths.part_drop, 0)
        output[:, row] = sat_array(poses[:, row] - rnd_array(parts.sum(axis=1), shift), POSE_WIDTH)
    return output, off_passes, third_passes
