import re
from pathlib import Path

# netlists as yosys write_verilog writes them after mapping
token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[hbdoHBDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return token.findall(text)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def bits(items, index, widths):
    """Reads one expression from index, returns its bit names (msb first) and the next index."""
    item = items[index]
    if item == "{":
        result = []
        index += 1
        while items[index] != "}":
            if items[index] == ",":
                index += 1
                continue
            part, index = bits(items, index, widths)
            result += part
        return result, index + 1
    if "'" in item:
        size, value = item.split("'")
        base = {"h": 16, "b": 2, "d": 10, "o": 8}[value[0].lower()]
        number = value[1:].replace("_", "")
        number = int(number, base) if re.fullmatch(r"[0-9a-fA-F]+", number) else 0
        return [f"1'b{(number >> k) & 1}" for k in reversed(range(int(size)))], index + 1
    name = unescape(item)
    index += 1
    if index < len(items) and items[index] == "[":
        high = int(items[index + 1])
        if items[index + 2] == ":":
            low = int(items[index + 3])
            index += 5
            step = 1 if high >= low else -1
            return [f"{name}[{k}]" for k in range(high, low - step, -step)], index
        return [f"{name}[{high}]"], index + 3
    if name in widths:
        high, low = widths[name]
        step = 1 if high >= low else -1
        return [f"{name}[{k}]" for k in range(high, low - step, -step)], index
    return [name], index


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.aliases = []
        self.top = None
        items = tokens(Path(path).read_text())
        widths = {}
        index = 0
        modules = 0
        while index < len(items):
            item = items[index]
            if item == "module":
                modules += 1
                self.top = unescape(items[index + 1])
                while items[index] != ";":
                    index += 1
            elif item in ("input", "output", "inout", "wire", "reg"):
                direction = item
                index += 1
                span = None
                if items[index] == "[":
                    span = (int(items[index + 1]), int(items[index + 3]))
                    index += 5
                while items[index] != ";":
                    if items[index] != ",":
                        name = unescape(items[index])
                        if span:
                            widths[name] = span
                        if direction != "wire" and direction != "reg":
                            self.ports[name] = direction
                    index += 1
            elif item == "assign":
                left, index = bits(items, index + 1, widths)
                right, index = bits(items, index + 1, widths)
                self.aliases += list(zip(left, right))
            elif item in ("endmodule", ";"):
                pass
            elif re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", item) and index + 2 < len(items) and items[index + 2] == "(":
                kind, name = item, unescape(items[index + 1])
                index += 3
                pins = {}
                while items[index] != ")":
                    if items[index] == ".":
                        pin = items[index + 1]
                        index += 3
                        if items[index] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], index = bits(items, index, widths)
                    index += 1
                self.cells[name] = (kind, pins)
                index += 1
            index += 1
        if modules != 1:
            raise ValueError(f"{path}: {modules} modules, a flat netlist has one")
        self.port_bits = {}
        for name, direction in self.ports.items():
            if name in widths:
                high, low = widths[name]
                for k in range(min(high, low), max(high, low) + 1):
                    self.port_bits[f"{name}[{k}]"] = direction
            else:
                self.port_bits[name] = direction


def liberty_cells(paths):
    """Name and body of each Liberty cell group."""
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text):
            depth, index = 0, text.index("{", match.end())
            start = index
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            yield match.group(1), text[start:index]


def liberty_pins(paths, sequential=None):
    """Pin directions and output functions of each Liberty cell."""
    cells = {}
    for name, body in liberty_cells(paths):
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            block = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block.split("timing", 1)[0])
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1).strip() if function else None)
        if sequential is not None and re.search(r"\b(ff|latch)\s*\(", body):
            sequential.add(name)
        bus = re.search(r"\bbus\s*\(", body)
        cells[name] = pins if not bus else None
    return cells


def liberty_areas(paths):
    """Area of each Liberty cell, and whether it holds a flip-flop group."""
    cells = {}
    for name, body in liberty_cells(paths):
        outer, depth = [], 0
        for character in body[1:]:
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            elif depth == 0:
                outer.append(character)
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", "".join(outer))
        cells[name] = (float(area.group(1)) if area else None, re.search(r"\bff\s*\(", body) is not None)
    return cells
