import sys
from fractions import Fraction

import numpy as np

import geometry
import mce_fixed as fixed

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def reference_rnd(value, shift):
    exact = Fraction(abs(value), 2 ** shift) + Fraction(1, 2)
    magnitude = exact.numerator // exact.denominator
    return -magnitude if value < 0 else magnitude


def test_operators():
    # ties go away from zero
    cases = [(1, 1, 1), (-1, 1, -1), (2, 1, 1), (3, 1, 2), (-3, 1, -2), (5, 2, 1), (6, 2, 2),
             (-6, 2, -2), (-5, 2, -1), (3, 3, 0), (4, 3, 1), (-4, 3, -1), (-3, 3, 0),
             (12345, 0, 12345), (-12345, 0, -12345), ((1 << 40) + (1 << 9), 10, (1 << 30) + 1),
             (-(1 << 40) - (1 << 9), 10, -(1 << 30) - 1), (-(1 << 40) - (1 << 9) + 1, 10, -(1 << 30))]
    for value, shift, expected in cases:
        check(fixed.rnd(value, shift) == expected, f"rnd({value}, {shift}) != {expected}")

    values = np.arange(-1100, 1100, dtype=np.int64)
    for shift in range(0, 9):
        scalar = [fixed.rnd(int(value), shift) for value in values]
        exact = [reference_rnd(int(value), shift) for value in values]
        check(scalar == exact, f"rnd against the exact definition, shift {shift}")
        check(list(fixed.rnd_array(values, shift)) == scalar, f"rnd_array, shift {shift}")

    for width in (16, 18, 32):
        top = (1 << (width - 1)) - 1
        bottom = -(1 << (width - 1))
        cases = [(top, top), (top + 1, top), (bottom, bottom), (bottom - 1, bottom),
                 (0, 0), (-1, -1), (1 << 40, top), (-(1 << 40), bottom)]
        for value, expected in cases:
            check(fixed.sat(value, width) == expected, f"sat({value}, {width}) != {expected}")
            check(int(fixed.sat_array(np.array([value]), width)[0]) == expected,
                  f"sat_array({value}, {width})")


def constant_words(values):
    """every node of plate p holds c = values[p][0] and w = values[p][1]"""
    words = []
    for plate in range(fixed.PLATES):
        c, w = values[plate]
        node = (c & 0xFFFF) | ((w & 0xFFFF) << 16)
        words.extend([node | (node << 32)] * (fixed.NODE_ROWS * fixed.CELL_COLUMNS))
    return words


def head_at(config, head, plate, dx, dy):
    """pose at zero angles that puts the head at (dx, dy) units from the plate's node (0, 0)"""
    return [config.plate_x0[plate] + dx - config.head_ox[head],
            config.plate_y0[plate] + dy - config.head_oy[head], 0, 0, 0, 0]


def test_outcomes():
    widths = fixed.frozen_widths()
    stage = geometry.compact_geometry(geometry.EDGES_PLATES_MM)
    config = stage.config()
    raw = [(100, -200), (300, -400), (500, -600), (700, -800)]
    words = constant_words(raw)
    values = [(c << widths.row_frac, w << widths.row_frac) for c, w in raw]
    pitch = 1 << config.pitch
    middle = (16 * pitch, 7 * pitch)
    shift = config.pitch - widths.frac_bits
    half = 1 << (shift - 1)

    def lanes(pose):
        return fixed.lane_corrections(pose, config, words, widths)

    # every head on its own plate at the zero pose
    corrections, off_plate, third_head = lanes([0] * 6)
    check(corrections == [(c, w) for c, w in values] and not off_plate and not third_head,
          f"own plates: {corrections}")

    # far away, no plate at all
    corrections, off_plate, third_head = lanes([4 * 10 ** 9 // 4, 0, 0, 0, 0, 0])
    check(corrections == [(0, 0)] * 4 and off_plate and not third_head, "no plate")

    # four heads on plate 0, the third and fourth get nothing
    pose = head_at(config, 0, 0, 2 * pitch, 2 * pitch)
    corrections, off_plate, third_head = lanes(pose)
    check(corrections == [values[0], values[0], (0, 0), (0, 0)] and third_head and not off_plate,
          f"four heads on one plate: {corrections}")

    # three heads on plate 0, head 2 beyond its top edge on plate 3
    pose = head_at(config, 0, 0, 2 * pitch, 5 * pitch)
    places, served = fixed.place_heads(pose, config, widths)
    check([place[0] for place in places] == [0, 0, 3, 0] and served == [True, True, True, False],
          f"three heads on one plate: {places}")
    corrections, off_plate, third_head = lanes(pose)
    check(corrections == [values[0], values[0], values[3], (0, 0)] and third_head,
          f"third head: {corrections}")

    # head 0 exactly on the first and last node lines of plate 0
    for dx, dy, on in [(0, middle[1], True), (middle[0], 0, True),
                       (32 * pitch, middle[1], False), (middle[0], 15 * pitch, False),
                       (-half, middle[1], False), (-half + 1, middle[1], True),
                       (32 * pitch - half, middle[1], False), (32 * pitch - half - 1, middle[1], True),
                       (middle[0], 15 * pitch + pitch // 2, False), (32 * pitch + pitch // 2, middle[1], False)]:
        places, _ = fixed.place_heads(head_at(config, 0, 0, dx, dy), config, widths)
        check((places[0] is not None) == on, f"head 0 at ({dx}, {dy}) on plate {on}")
        if on:
            check(places[0][0] == 0 and places[0][1] < (32 << widths.frac_bits),
                  f"head 0 at ({dx}, {dy}) place {places[0]}")

    # the lowest-numbered plate wins where plates overlap
    overlap = fixed.Config(**{**config.__dict__, "plate_x0": list(config.plate_x0),
                              "plate_y0": list(config.plate_y0)})
    overlap.plate_x0[3] = config.plate_x0[0]
    overlap.plate_y0[3] = config.plate_y0[0]
    corrections, _, _ = fixed.lane_corrections([0] * 6, overlap, words, widths)
    check(corrections[0] == values[0], f"overlap: {corrections}")

    # node 32 of a row comes from the high half of word 31
    words_edge = list(words)
    for row in range(fixed.NODE_ROWS):
        address = fixed.map_address(0, row, 31)
        words_edge[address] = (words_edge[address] & 0xFFFFFFFF) | (0x7000 << 32)
    pose = head_at(config, 0, 0, 32 * pitch - half - 1, middle[1])
    corrections, _, _ = fixed.lane_corrections(pose, config, words_edge, widths)
    u = (1 << widths.frac_bits) - 1
    expected = fixed.rnd(u * (0x7000 - raw[0][0]) + (raw[0][0] << widths.frac_bits),
                         widths.frac_bits - widths.row_frac)
    check(corrections[0][0] == expected, f"last column: {corrections[0][0]} != {expected}")

    # x near the top of its range saturates when the correction pushes it up
    top = (1 << 31) - 10
    shifted = fixed.Config(**{**config.__dict__, "head_ox": [x - top for x in config.head_ox]})
    negative = constant_words([(-1000, -1000)] * 4)
    output, _, _ = fixed.correct_pose([top, 0, 0, 0, 0, 0], shifted, negative, widths)
    vector, _, _ = fixed.correct_poses(np.array([[top, 0, 0, 0, 0, 0]]), shifted, negative, widths)
    check(output[0] == (1 << 31) - 1 and tuple(vector[0]) == output, f"saturated x: {output}")

    # counters count passes and saturate
    _, off_passes, third_passes = fixed.correct_pose([4 * 10 ** 9 // 4, 0, 0, 0, 0, 0], config,
                                                     words, widths)
    check((off_passes, third_passes) == (4, 0), f"off-plate passes {off_passes}")
    check(fixed.counter_total([4] * 20000) == 0xFFFF, "counter saturation")


def test_vectorized():
    rng = np.random.default_rng(5)
    c_nodes, w_nodes = geometry.smooth_maps(rng)
    words = geometry.map_words(c_nodes, w_nodes)
    cases = []

    stage = geometry.stage_geometry()
    cases.append((stage.config(), stage.random_poses(rng, 400)))

    # compact heads wander over and off the plates
    for plates in (geometry.EDGES_PLATES_MM, geometry.PAIRS_PLATES_MM):
        compact = geometry.compact_geometry(plates)
        cases.append((compact.config(), compact.random_poses(rng, 400, travel=(compact.travel[0] * 12,
                                                                                compact.travel[1] * 12))))

    # full-range words saturate
    wild = rng.integers(-(1 << 31), (1 << 31) - 1, (200, 6), endpoint=True)
    wild[:100, :2] //= 1 << 4
    cases.append((stage.config(), wild))

    for widths in (fixed.frozen_widths(), fixed.Widths(0, 12, 2, 0), fixed.Widths(15, 2, 0, 28)):
        outcomes = set()
        for config, poses in cases:
            if widths.frac_bits > config.pitch:
                continue
            output, off_passes, third_passes = fixed.correct_poses(poses, config, words, widths)
            for index, pose in enumerate(poses):
                scalar = fixed.correct_pose(pose, config, words, widths)
                vector = (tuple(int(axis) for axis in output[index]),
                          int(off_passes[index]), int(third_passes[index]))
                if scalar != vector:
                    check(False, f"{widths} pose {list(pose)}: scalar {scalar} vectorized {vector}")
                    break
                outcomes.add((scalar[1] > 0, scalar[2] > 0))
        check(outcomes == {(False, False), (True, False), (False, True), (True, True)},
              f"vectorized check met only the outcomes {outcomes}")


def main():
    for test in (test_operators, test_outcomes, test_vectorized):
        before = len(failures)
        test()
        print(f"{test.__name__}: {'ok' if len(failures) == before else 'FAILED'}")
    for message in failures:
        print("  " + message)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
