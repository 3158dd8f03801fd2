import argparse
import hashlib
import json
import os
import re
import sys
import time

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GDS_HEADER = b"\x00\x06\x00\x02"
DEF_BLOCKS = {
    "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
    "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS", "BEGINEXT",
}
DEF_PLURALS = {"ROW": "ROWS"}
LINE = re.compile(r"^(gds|def) (\S+) ([0-9a-f]{64}) (\d+)$")


class FingerprintError(Exception):
    pass


class Digest:
    def __init__(self):
        self.hash = hashlib.sha256()
        self.count = 0

    def add(self, text):
        self.hash.update(text.encode() + b"\n")


# GDS

def properties(owner):
    if not owner.prop_id:
        return ""
    values = sorted((repr(key), repr(value)) for key, value in owner.properties().items())
    return " props " + " ".join(f"{key}={value}" for key, value in values)


def points(sequence):
    return " ".join(f"{point.x},{point.y}" for point in sequence)


def describe(shape):
    if shape.is_box():
        box = shape.box
        text = f"box {box.left},{box.bottom} {box.right},{box.top}"
    elif shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        text = "polygon " + points(polygon.each_point_hull())
        for hole in range(polygon.holes()):
            text += " hole " + points(polygon.each_point_hole(hole))
    elif shape.is_path():
        path = shape.path
        text = (f"path w={path.width} bgn={path.bgn_ext} end={path.end_ext} round={int(path.round)} "
                + points(path.each_point()))
    elif shape.is_text():
        label = shape.text
        trans = label.trans
        text = (f"text {json.dumps(label.string)} rot={trans.rot} mirror={int(trans.is_mirror())} "
                f"at={trans.disp.x},{trans.disp.y} size={label.size} font={label.font} "
                f"halign={label.halign.to_i()} valign={label.valign.to_i()}")
    else:
        raise FingerprintError(f"shape type {shape.type()} is not described ({shape})")
    return text + properties(shape)


def read_gds(path):
    if not os.path.isfile(path):
        raise FingerprintError(f"no GDS file {path}")
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            raise FingerprintError(f"{path} is not a GDSII stream")
    options = kdb.LoadLayoutOptions()
    options.text_enabled = True
    options.properties_enabled = True
    layout = kdb.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise FingerprintError(f"cannot read {path}: {error}")
    if layout.cells() == 0:
        raise FingerprintError(f"{path} holds no cell")
    return layout


def gds_lines(path):
    layout = read_gds(path)
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
    names = {cell.cell_index(): cell.name for cell in cells}
    lines = {}

    # Library name and timestamps are left out, only the unit enters.
    units = Digest()
    units.add(f"dbu {layout.dbu!r}")
    units.count = 1
    lines[("gds", "units")] = units

    # SHAPES BY LAYER
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        digest = Digest()
        for cell in cells:
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            descriptions = sorted(describe(shape) for shape in shapes.each())
            digest.add(f"cell {cell.name}")
            for description in descriptions:
                digest.add(description)
            digest.count += len(descriptions)
        key = ("gds", f"{info.layer}/{info.datatype}")
        if key in lines:
            raise FingerprintError(f"{path} holds layer {key[1]} twice")
        lines[key] = digest

    # HIERARCHY
    hierarchy = Digest()
    for cell in cells:
        descriptions = []
        for instance in cell.each_inst():
            if instance.is_complex():
                trans = instance.cplx_trans
                text = (f"{names[instance.cell_index]} angle={trans.angle!r} mirror={int(trans.is_mirror())} "
                        f"mag={trans.mag!r} at={trans.disp.x},{trans.disp.y}")
            else:
                trans = instance.trans
                text = (f"{names[instance.cell_index]} rot={trans.rot} mirror={int(trans.is_mirror())} "
                        f"at={trans.disp.x},{trans.disp.y}")
            if instance.is_regular_array():
                text += (f" array a={instance.a.x},{instance.a.y} b={instance.b.x},{instance.b.y} "
                         f"na={instance.na} nb={instance.nb}")
            descriptions.append(text + properties(instance))
        descriptions.sort()
        hierarchy.add(f"cell {cell.name}")
        for description in descriptions:
            hierarchy.add(description)
        hierarchy.count += len(descriptions)
    lines[("gds", "instances")] = hierarchy
    return lines


# DEF

def line_number(content, position):
    return content.count(b"\n", 0, position) + 1


def def_lines(path):
    if not os.path.isfile(path):
        raise FingerprintError(f"no DEF file {path}")
    try:
        with open(path, "rb") as stream:
            content = stream.read()
    except OSError as error:
        raise FingerprintError(f"cannot read {path}: {error}")

    # Every line enters, since OpenROAD writes no date or tool version into the DEF.
    whole = Digest()
    whole.hash.update(content)
    whole.count = content.count(b"\n") + (0 if content.endswith(b"\n") or not content else 1)
    lines = {}
    position = 0
    statement = None
    ended = False
    while position < len(content):
        finish = content.find(b"\n", position)
        finish = len(content) if finish < 0 else finish + 1
        words = content[position:finish].decode("latin-1").split()
        if ended and words:
            raise FingerprintError(f"{path} line {line_number(content, position)} follows END DESIGN")

        # A section is taken whole, up to its END line.
        if statement is None and words and words[0] in DEF_BLOCKS:
            section = words[0]
            closing = rb"ENDEXT" if section == "BEGINEXT" else rb"END[ \t]+" + section.encode()
            match = re.compile(rb"^[ \t]*" + closing + rb"\b", re.MULTILINE).search(content, finish)
            if match is None:
                raise FingerprintError(f"{path} has no END {section}")
            end = content.find(b"\n", match.end())
            finish = len(content) if end < 0 else end + 1

        # Statements outside the sections may run over several lines up to their semicolon.
        elif statement is not None:
            section = statement
            statement = None if words and words[-1].endswith(";") else section
        elif not words:
            section = None
        elif words[0].startswith("#"):
            section = "comments"
        elif words[0] == "END":
            if words[1:] != ["DESIGN"]:
                raise FingerprintError(f"{path} line {line_number(content, position)}: {' '.join(words)} "
                                       "closes no section")
            section = "DESIGN"
            ended = True
        elif re.fullmatch(r"[A-Z][A-Z0-9_]*", words[0]):
            section = DEF_PLURALS.get(words[0], words[0])
            statement = None if words[-1].endswith(";") else section
        else:
            raise FingerprintError(f"{path} line {line_number(content, position)} starts no DEF statement: "
                                   f"{' '.join(words)[:60]}")

        if section is not None:
            chunk = content[position:finish]
            digest = lines.setdefault(("def", section), Digest())
            digest.hash.update(chunk if chunk.endswith(b"\n") else chunk + b"\n")
            digest.count += chunk.count(b"\n") + (0 if chunk.endswith(b"\n") else 1)
        position = finish

    if statement is not None:
        raise FingerprintError(f"{path} ends inside a {statement} statement")
    if not ended:
        raise FingerprintError(f"{path} has no END DESIGN")
    if lines[("def", "DESIGN")].count < 2:
        raise FingerprintError(f"{path} has no DESIGN statement")
    lines[("def", "all")] = whole
    return lines


# FINGERPRINT FILE

def place(path):
    absolute = os.path.abspath(path)
    if os.path.commonpath([absolute, REPOSITORY]) == REPOSITORY:
        return os.path.relpath(absolute, REPOSITORY)
    return absolute


def measure(gds, layout_def):
    started = time.monotonic()
    lines = gds_lines(gds)
    lines.update(def_lines(layout_def))
    return lines, time.monotonic() - started


def ordered(keys):
    def rank(key):
        kind, name = key
        if kind == "gds":
            numbers = name.split("/")
            if len(numbers) == 2 and all(number.isdigit() for number in numbers):
                return (0, 1, int(numbers[0]), int(numbers[1]), "")
            return (0, 0 if name == "units" else 2, 0, 0, name)
        return (1, 1 if name == "all" else 0, 0, 0, "")
    return sorted(keys, key=rank)


def read_fingerprint(path):
    if not os.path.isfile(path):
        raise FingerprintError(f"no fingerprint file {path}")
    try:
        with open(path, encoding="ascii") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise FingerprintError(f"cannot read {path}: {error}")
    recorded = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            raise FingerprintError(f"{path} line {number} is not a fingerprint line: {line[:60]}")
        key = (match.group(1), match.group(2))
        if key in recorded:
            raise FingerprintError(f"{path} line {number} repeats {key[0]} {key[1]}")
        recorded[key] = (match.group(3), int(match.group(4)))
    for key in (("gds", "units"), ("gds", "instances"), ("def", "all")):
        if key not in recorded:
            raise FingerprintError(f"{path} has no {key[0]} {key[1]} line")
    return recorded


def write(options):
    lines, seconds = measure(options.gds, options.def_file)
    output = [f"# Generated by scripts/layout_fingerprint.py from {place(options.gds)} and {place(options.def_file)}"]
    for key in ordered(lines):
        output.append(f"{key[0]} {key[1]} {lines[key].hash.hexdigest()} {lines[key].count}")
    folder = os.path.dirname(os.path.abspath(options.output))
    os.makedirs(folder, exist_ok=True)
    with open(options.output, "w", encoding="ascii") as stream:
        stream.write("\n".join(output) + "\n")
    layers = sum(1 for kind, name in lines if kind == "gds" and "/" in name)
    sections = sum(1 for kind, name in lines if kind == "def" and name != "all")
    print(f"layout_fingerprint: wrote {options.output}, {layers} GDS layers, {sections} DEF sections, "
          f"{seconds:.1f} s")
    return 0


def compare(recorded, current, keys, fingerprint, seconds):
    unit = {"gds": "shapes", "def": "lines"}
    differing = 0
    for key in keys:
        kind, name = key
        noun = "instances" if key == ("gds", "instances") else unit[kind]
        if key not in current:
            print(f"differs: {kind} {name}: recorded with {recorded[key][1]} {noun}, absent now")
        elif key not in recorded:
            print(f"differs: {kind} {name}: not recorded, {current[key][1]} {noun} now")
        elif recorded[key] != current[key]:
            print(f"differs: {kind} {name}: {recorded[key][1]} {noun} recorded, {current[key][1]} now, "
                  f"digest {recorded[key][0][:12]} recorded, {current[key][0][:12]} now")
        else:
            continue
        differing += 1
    total = len(keys)
    if differing:
        print(f"layout_fingerprint: FAIL {differing} of {total} lines differ from {fingerprint} ({seconds:.1f} s)")
        return 1
    print(f"layout_fingerprint: PASS {total} lines equal to {fingerprint} ({seconds:.1f} s)")
    return 0


def check(options):
    recorded = read_fingerprint(options.fingerprint)
    lines, seconds = measure(options.gds, options.def_file)
    current = {key: (digest.hash.hexdigest(), digest.count) for key, digest in lines.items()}
    keys = ordered(list(recorded) + [key for key in current if key not in recorded])
    return compare(recorded, current, keys, options.fingerprint, seconds)


# The named sections of a DEF alone, for a layout that must keep only some
# of the recorded one (outline and pins of a drop-in).
def check_def(options):
    recorded = read_fingerprint(options.fingerprint)
    keys = []
    for name in options.sections:
        key = ("def", name)
        if key not in recorded:
            raise FingerprintError(f"{options.fingerprint} records no def {name} line")
        if key in keys:
            raise FingerprintError(f"def {name} is named twice")
        keys.append(key)
    started = time.monotonic()
    lines = def_lines(options.def_file)
    seconds = time.monotonic() - started
    current = {key: (lines[key].hash.hexdigest(), lines[key].count) for key in keys if key in lines}
    return compare(recorded, current, keys, options.fingerprint, seconds)


def main():
    arguments = argparse.ArgumentParser(description="fingerprint of a layout's GDS and DEF, and its check")
    commands = arguments.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the fingerprint of a layout")
    writer.add_argument("gds")
    writer.add_argument("def_file", metavar="def")
    writer.add_argument("-o", "--output", required=True, help="fingerprint file to write")
    checker = commands.add_parser("check", help="hold a layout to a fingerprint")
    checker.add_argument("fingerprint")
    checker.add_argument("gds")
    checker.add_argument("def_file", metavar="def")
    sections = commands.add_parser("check-def", help="hold some DEF sections of a layout to a fingerprint")
    sections.add_argument("fingerprint")
    sections.add_argument("def_file", metavar="def")
    sections.add_argument("sections", nargs="+", metavar="section", help="DEF section to compare (DIEAREA, PINS)")
    options = arguments.parse_args()

    # Only the GDS needs the klayout module.
    if kdb is None and options.command != "check-def":
        print("layout_fingerprint: ERROR no klayout module in this Python (use $PYTHON_EXE)")
        return 2
    try:
        if options.command == "write":
            return write(options)
        if options.command == "check-def":
            return check_def(options)
        return check(options)
    except FingerprintError as error:
        print(f"layout_fingerprint: ERROR {error}")
        return 2


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"layout_fingerprint: ERROR {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
