import numpy as np

HEADS = 4
PLATES = 4
CELL_ROWS = 15
CELL_COLUMNS = 32
NANORADIAN = 1e-9


class Reference:
    """floating-point engine with exact offsets, real fractions and unquantized solve matrices"""

    def __init__(self, offsets, plates, pitch, solve3, solve6, c_nodes, w_nodes):
        self.offsets = np.asarray(offsets, dtype=float)
        self.plates = np.asarray(plates, dtype=float)
        self.node_pitch = float(2 ** pitch)
        self.solve3 = np.asarray(solve3, dtype=float)
        self.solve6 = np.asarray(solve6, dtype=float)
        self.c_nodes = np.asarray(c_nodes, dtype=float)
        self.w_nodes = np.asarray(w_nodes, dtype=float)

    def lookup(self, estimate):
        count = estimate.shape[0]
        rz = estimate[:, 5:6] * NANORADIAN
        px = estimate[:, 0:1] + self.offsets[None, :, 0] - rz * self.offsets[None, :, 1]
        py = estimate[:, 1:2] + self.offsets[None, :, 1] + rz * self.offsets[None, :, 0]

        plate = np.full((count, HEADS), -1)
        cell_x = np.zeros((count, HEADS))
        cell_y = np.zeros((count, HEADS))
        for index in reversed(range(PLATES)):
            dx = (px - self.plates[index, 0]) / self.node_pitch
            dy = (py - self.plates[index, 1]) / self.node_pitch
            on = (dx >= 0) & (dx < CELL_COLUMNS) & (dy >= 0) & (dy < CELL_ROWS)
            plate = np.where(on, index, plate)
            cell_x = np.where(on, dx, cell_x)
            cell_y = np.where(on, dy, cell_y)

        on_plate = plate >= 0
        lower = np.zeros((count, HEADS), dtype=int)
        for head in range(HEADS):
            for other in range(head):
                lower[:, head] += on_plate[:, other] & (plate[:, other] == plate[:, head])
        served = on_plate & (lower < 2)

        column = np.floor(cell_x).astype(int)
        row = np.floor(cell_y).astype(int)
        u = cell_x - column
        v = cell_y - row
        plate_index = np.where(served, plate, 0)

        results = []
        for nodes in (self.c_nodes, self.w_nodes):
            c00 = nodes[plate_index, row, column]
            c01 = nodes[plate_index, row, column + 1]
            c10 = nodes[plate_index, row + 1, column]
            c11 = nodes[plate_index, row + 1, column + 1]
            row0 = c00 + u * (c01 - c00)
            row1 = c10 + u * (c11 - c10)
            results.append(np.where(served, row0 + v * (row1 - row0), 0.0))
        return results[0], results[1]

    def correct_poses(self, poses, passes=3):
        poses = np.asarray(poses, dtype=float)
        estimate = poses.copy()
        for _ in range(passes):
            c, _ = self.lookup(estimate)
            estimate = poses.copy()
            estimate[:, [0, 1, 5]] -= c @ self.solve3.T
        c, w = self.lookup(estimate)
        return poses - np.concatenate([c, w], axis=1) @ self.solve6.T
