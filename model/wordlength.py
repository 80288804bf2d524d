import argparse
import math
import pathlib
import sys

import numpy as np

import accuracy
import geometry
import mce_fixed as fixed

MODEL = pathlib.Path(__file__).resolve().parent
WIDTHS_FILE = MODEL / "widths.py"
PLAN_FILE = MODEL.parent / "doc" / "plan.rst"

MARGIN = 0.8
LANES = 4
LANE_MULTIPLIERS = 4
SEARCH_POSES = 5000
SEARCH_SETS = (("stage", geometry.stage_geometry, 21, 22), ("second", geometry.second_geometry, 31, 32))

# rz holds twice the stage's Rz limit, so RZ_DROP >= 1
RZ_RANGE_NRAD = 2 * 100_000
RZ_DROP_LOW = max(0, math.ceil(math.log2(RZ_RANGE_NRAD + 1)) + 1 - fixed.RZ_WIDTH)

# row scales down to 16 must not reach the clamp of e_i at zero
SMALLEST_SCALE = 16

NAMES = ("RZ_DROP", "FRAC_BITS", "ROW_FRAC", "PART_DROP")


# (finest, coarsest) of each variable, FRAC_BITS up to 12 keeping every PITCH legal
def bounds(values):
    rz_drop, frac_bits, row_frac, part_drop = values
    return (
        (RZ_DROP_LOW, fixed.ARM_SCALE),
        (12, max(1, row_frac)),
        (min(2, frac_bits), 0),
        (0, SMALLEST_SCALE + row_frac),
    )


def legal(values):
    for value, (finest, coarsest) in zip(values, bounds(values)):
        if not min(finest, coarsest) <= value <= max(finest, coarsest):
            return False
    return True


def step(values, index, toward_coarse):
    finest, coarsest = bounds(values)[index]
    direction = 1 if coarsest > finest else -1
    moved = list(values)
    moved[index] += direction if toward_coarse else -direction
    moved = tuple(moved)
    return moved if legal(moved) else None


# bits that the widths set in the four lanes and the adder tree
def hardware_cost(values):
    rz_drop, frac_bits, row_frac, part_drop = values
    part_width = 33 + row_frac - part_drop
    multipliers = LANE_MULTIPLIERS * 18 * (17 + row_frac)
    arm_terms = 2 * (19 + rz_drop)
    plate_select = fixed.PLATES * ((5 + frac_bits) + (4 + frac_bits))
    interpolation = (2 * frac_bits + 2 * (17 + frac_bits) + 2 * (17 + row_frac)
                     + (18 + frac_bits + row_frac) + 2 * (16 + row_frac))
    partials = 3 * part_width
    lane = multipliers + arm_terms + plate_select + interpolation + partials
    tree = 3 * 3 * (part_width + 2)
    return LANES * lane + tree


class Search:
    def __init__(self, poses):
        self.workloads = [(name, accuracy.Workload(build(), map_seed, pose_seed, poses))
                          for name, build, map_seed, pose_seed in SEARCH_SETS]
        self.cache = {}
        self.steps = []

    # worst RMS over both geometries and its largest ratio to the limit
    def measure(self, values):
        if values not in self.cache:
            widths = fixed.Widths(*values)
            rms = np.max([workload.rms(widths) for _, workload in self.workloads], axis=0)
            self.cache[values] = (rms, float(np.max(rms / accuracy.LIMITS)))
        return self.cache[values]

    def feasible(self, values):
        return self.measure(values)[1] <= MARGIN

    def report(self, label, values, note=""):
        rms, distortion = self.measure(values)
        figures = " ".join(f"{value:.3f}" for value in rms)
        verdict = "meets" if distortion <= MARGIN else "fails"
        line = (f"{label:<12} {values[0]:>2} {values[1]:>2} {values[2]:>2} {values[3]:>2}"
                f"  cost {hardware_cost(values):>5}  rms {figures}  ratio {distortion:.3f} {verdict}"
                + (f"  {note}" if note else ""))
        print(line)
        return line

    # one-variable simulations as in Han and Evans, "Optimum wordlength search using sensitivity
    # information", section 4.5, giving the minimum word-length set of Nguyen, Menard and
    # Sentieys, "Novel algorithms for word-length optimization", section 2
    def one_variable(self, finest):
        start = list(finest)
        curves = {}
        for index, name in enumerate(NAMES):
            print(f"one-variable simulation of {name}")
            values = finest
            curve = [(values[index], self.measure(values)[1])]
            self.report("  start", values)
            last_feasible = values
            while True:
                moved = step(values, index, toward_coarse=True)
                if moved is None:
                    break
                values = moved
                self.report("  coarser", values)
                curve.append((values[index], self.measure(values)[1]))
                if not self.feasible(values):
                    break
                last_feasible = values
            curves[name] = curve

            # start each variable where it is cheapest while still feasible alone
            if hardware_cost(last_feasible) < hardware_cost(finest):
                start[index] = last_feasible[index]
            print(f"  {name} starts at {start[index]}")

        # PART_DROP's bound follows ROW_FRAC, so bring the start inside it
        for index in range(len(NAMES)):
            finest_value, coarsest_value = bounds(start)[index]
            start[index] = min(max(start[index], min(finest_value, coarsest_value)),
                               max(finest_value, coarsest_value))
        return tuple(start), curves

    # complexity-and-distortion measure, Han and Evans, section 5.3
    def ascend(self, values):
        count = 0
        while not self.feasible(values):
            count += 1
            distortion = self.measure(values)[1]
            best = None
            for index, name in enumerate(NAMES):
                moved = step(values, index, toward_coarse=False)
                if moved is None:
                    continue
                gain = distortion - self.measure(moved)[1]
                extra = max(hardware_cost(moved) - hardware_cost(values), 1)
                self.report(f"  try {name}", moved, f"gain per bit {gain / extra:.5f}")
                self.steps.append((f"up {count}, try {name}", moved))
                if gain > 0 and (best is None or gain / extra > best[0]):
                    best = (gain / extra, moved, name)
            if best is None:
                raise RuntimeError("no step improves the accuracy")
            values = best[1]
            self.report(f"up {count}", values, f"finer {best[2]}")
            self.steps.append((f"up {count}, take {best[2]}", values))
        return values

    # steepest descent of the tabu search in Nguyen, Menard and Sentieys, section 4.1, and the
    # max - 1 bit procedure of Cantin, "Méthode de détermination automatique de la taille des
    # chemins de données", section 1.1
    def descend(self, values):
        tabu = set()
        count = 0
        while len(tabu) < len(NAMES):
            best = None
            for index, name in enumerate(NAMES):
                if name in tabu:
                    continue
                moved = step(values, index, toward_coarse=True)
                saving = hardware_cost(values) - hardware_cost(moved) if moved else 0
                if moved is None or saving <= 0:
                    tabu.add(name)
                    continue
                self.report(f"  try {name}", moved)
                self.steps.append((f"down {count + 1}, try {name}", moved))
                if not self.feasible(moved):
                    tabu.add(name)
                    continue
                loss = max(self.measure(moved)[1] - self.measure(values)[1], 1e-6)
                if best is None or saving / loss > best[0]:
                    best = (saving / loss, moved, name)
            if best is None:
                break
            count += 1
            values = best[1]
            self.report(f"down {count}", values, f"coarser {best[2]}")
            self.steps.append((f"down {count}, take {best[2]}", values))
        return values


def write_widths(values):
    rz_drop, frac_bits, row_frac, part_drop = values
    WIDTHS_FILE.write_text(
        "# written by model/wordlength.py, do not edit by hand\n"
        f"RZ_DROP = {rz_drop}\n"
        f"FRAC_BITS = {frac_bits}\n"
        f"ROW_FRAC = {row_frac}\n"
        f"PART_DROP = {part_drop}\n"
        "\n"
        "CORR_WIDTH = 16 + ROW_FRAC\n"
        "PART_WIDTH = 33 + ROW_FRAC - PART_DROP\n"
    )


def write_plan(section):
    text = PLAN_FILE.read_text()
    title = "Wordlength search\n-----------------\n"
    following = "\nAccuracy\n--------\n"
    if title in text:
        head, rest = text.split(title, 1)
        tail = following + rest.split(following, 1)[1] if following in rest else ""
    else:
        head, tail = text.rstrip("\n") + "\n\n", ""
    PLAN_FILE.write_text(head + title + "\n" + section + tail)


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def ratio_runs(curve):
    runs = []
    for value, ratio in curve:
        shown = f"{ratio:.2f}"
        if runs and runs[-1][0] == shown:
            runs[-1][2] = value
        else:
            runs.append([shown, value, value])
    parts = []
    for shown, first, last in runs:
        parts.append(f"{shown} at {first}" if first == last else f"{shown} at {first} to {last}")
    return ", ".join(parts)


def plan_section(search, finest, start, curves, chosen, pass_change):
    rows = []
    for label, values in [("finest", finest), ("start", start)] + search.steps + [("frozen", chosen)]:
        rms, distortion = search.measure(values)
        rows.append([label] + [str(value) for value in values]
                    + [str(hardware_cost(values)), f"{rms[0]:.3f}", f"{max(rms[3:]):.3f}",
                       f"{distortion:.3f}"])
    sensitivity = [[name, ratio_runs(curve)] for name, curve in curves.items()]
    rz_spread = max(ratio for _, ratio in curves["RZ_DROP"]) - min(ratio for _, ratio in curves["RZ_DROP"])
    rz_drop, frac_bits, row_frac, part_drop = chosen
    return (
        "The widths of the fixed-point datapath come from a search that minimizes a hardware "
        "cost subject to the accuracy limits, following Han and Evans, \"Optimum wordlength search "
        "using sensitivity information\" (Sections 3.2, 4.5 and 5.3), and Nguyen, Menard and "
        "Sentieys, \"Novel algorithms for word-length optimization\" (Sections 2 and 4.1). "
        "``python3 model/wordlength.py`` runs it and writes model/widths.py and this section.\n\n"
        "The cost is the number of bits that the widths set in the four lanes and the adder tree. "
        f"It counts the {LANE_MULTIPLIERS} multipliers of a lane as 18 by (17 + ``ROW_FRAC``) arrays, "
        "the rounded arm terms, the plate-select offsets, the fractions, the products and row values "
        "of the interpolation, the corrections, and three partials per lane with their bus and "
        "four-input sums. The accuracy is the RMS error per axis against the floating-point "
        f"reference over {SEARCH_POSES} random poses on each of two stage geometries (134 by 63 mm "
        "and 67 by 31 mm plates), each with its own map. A candidate meets the constraint when every "
        f"axis is at most {MARGIN:.0%} of its limit, which leaves a margin of {1 - MARGIN:.0%}. "
        "Rounding the output to the pose LSB alone gives 0.072 nm and 0.289 nrad, so the angles use "
        "0.58 of their limit before any internal width is narrowed.\n\n"
        "Three bounds come from range rather than accuracy. The 18-bit rz must hold twice the "
        f"stage's Rz limit of 100 urad, so ``RZ_DROP`` is at least {RZ_DROP_LOW}. Because e_i is "
        "clamped at zero, a row whose scale is below ``PART_DROP`` - ``ROW_FRAC`` would be "
        f"mis-scaled, so ``PART_DROP`` is at most {SMALLEST_SCALE} + ``ROW_FRAC``, which serves row "
        f"scales down to {SMALLEST_SCALE} (head spacings down to about 40 mm). ``FRAC_BITS`` is at "
        "most 12, so that every ``PITCH`` from 12 to 28 is legal.\n\n"
        "One-variable simulations, in which each variable is coarsened alone with the others at "
        "their finest, give the sensitivities below as the worst ratio of RMS error to limit. "
        f"``RZ_DROP`` moves the ratio by less than {max(rz_spread, 0.0005) * 2:.3f}, since a lookup "
        "point that moves by "
        "a few micrometres sees a smooth map change by far less than its LSB. A larger value only "
        "widens the rounded arm term, so it stays at its range bound. Each bit of ``ROW_FRAC`` "
        "widens every multiplier by a column and gains little.\n\n"
        + rst_table(["Variable", "Ratio by value"], sensitivity)
        + "\nThe search starts from the cheapest value of each variable that meets the constraint "
        "alone. It then adds accuracy where the error falls most per bit of cost until the "
        "constraint holds, and removes bits where the cost falls most per unit of error for as long "
        "as the constraint holds. The steps are listed below, with x the x RMS in nm and angle the "
        "worst angle RMS in nrad.\n\n"
        + rst_table(["Step", "RZ_DROP", "FRAC_BITS", "ROW_FRAC", "PART_DROP", "Cost", "x",
                     "angle", "Ratio"], rows)
        + f"\nThe frozen widths are ``RZ_DROP`` = {rz_drop}, ``FRAC_BITS`` = {frac_bits}, "
        f"``ROW_FRAC`` = {row_frac} and ``PART_DROP`` = {part_drop}, so ``CORR_WIDTH`` is "
        f"{16 + row_frac} and ``PART_WIDTH`` is {33 + row_frac - part_drop}.\n\n"
        "The number of passes is not a search variable. Cantin, \"Méthode de détermination "
        "automatique de la taille des chemins de données\" (Section 3.1), optimizes iterations and "
        "widths together, but here the floating-point reference with one pass differs from its "
        f"result with three by {pass_change:.1e} nm RMS on x, because the pose moves between "
        "passes by the correction only.\n"
    )


def main():
    parser = argparse.ArgumentParser(description="wordlength search")
    parser.add_argument("--poses", type=int, default=SEARCH_POSES)
    parser.add_argument("--dry-run", action="store_true", help="print the steps, write nothing")
    arguments = parser.parse_args()

    search = Search(arguments.poses)
    print(f"limit ratio {MARGIN}, RZ_DROP from {RZ_DROP_LOW}, PART_DROP up to "
          f"{SMALLEST_SCALE} + ROW_FRAC")
    print("step          RZ FB RF PD")

    finest = (RZ_DROP_LOW, 12, 2, 0)
    search.report("finest", finest)
    start, curves = search.one_variable(finest)
    search.report("start", start)
    chosen = search.descend(search.ascend(start))
    search.report("frozen", chosen)

    stage = search.workloads[0][1]
    reference = stage.stage.reference(stage.words)
    change = reference.correct_poses(stage.poses, passes=1) - stage.expected
    pass_change = float(np.sqrt((change[:, 0] ** 2).mean()) * accuracy.UNITS[0])
    print(f"one pass against three: {pass_change:.1e} nm RMS on x")

    if arguments.dry_run:
        return 0
    write_widths(chosen)
    write_plan(plan_section(search, finest, start, curves, chosen, pass_change))
    print(f"wrote {WIDTHS_FILE.name} and the Wordlength search section of {PLAN_FILE.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
