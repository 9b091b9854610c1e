# ============================================================================
# layout_figures.py : DEF and LEF reading for the layout targets
# ============================================================================

import gzip
import re
from pathlib import Path

# Fill and decap cells are added after routing and take no part in the
# utilization target.
FILL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_\w+$")


class ReadError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"no file at {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        raise ReadError("no MACRO sizes in the LEF files")
    return sizes


class Def:
    def __init__(self, path):
        text = read_text(path)
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not match:
            raise ReadError(f"no UNITS in {path}")
        self.dbu = float(match.group(1))
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise ReadError(f"no rectangular DIEAREA in {path}")
        self.die = tuple(int(value) / self.dbu for value in match.groups())

        # Rows: origin, site count in x
        self.rows = []
        for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, int(count) * int(step) / self.dbu))
        if not self.rows:
            raise ReadError(f"no ROW statements in {path}")

        # Components: name, master, x, y, orientation
        block = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not block:
            raise ReadError(f"no COMPONENTS in {path}")
        self.components = []
        for entry in block.group(2).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if match:
                name, master, x, y, orientation = match.groups()
                self.components.append((name, master, int(x) / self.dbu, int(y) / self.dbu, orientation))
        if len(self.components) != int(block.group(1)):
            raise ReadError(f"{path} declares {block.group(1)} components and places "
                            f"{len(self.components)}")

    def core(self):
        row_height = min(abs(b[1] - a[1]) for a, b in zip(self.rows, self.rows[1:]) if b[1] != a[1])
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[0] + row[2] for row in self.rows)
        y1 = max(row[1] for row in self.rows) + row_height
        return x0, y0, x1, y1


def footprint(size, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height
