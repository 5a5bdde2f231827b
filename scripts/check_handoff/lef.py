from dataclasses import dataclass, field


@dataclass
class Macro:
    name: str
    size: tuple = None
    block_class: str = ""
    pins: dict = field(default_factory=dict)
    directions: dict = field(default_factory=dict)
    uses: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)


class LefError(Exception):
    pass


def read(path):
    """The one macro of the file. Shapes are (layer, x0, y0, x1, y1) in um. Any line not understood is an error."""
    macros = []
    macro = pin = None
    section = "head"
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        words = line.rstrip(";").split()
        keyword = words[0]
        if section == "head":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END") and macro is None \
                    and line != "END LIBRARY":
                continue
            if keyword == "MACRO":
                macro = Macro(words[1])
                macros.append(macro)
                section = "macro"
                continue
            if line == "END LIBRARY":
                section = "done"
                continue
        elif section == "macro":
            if keyword in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if keyword == "CLASS":
                macro.block_class = " ".join(words[1:])
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro.size = (float(words[1]), float(words[3]))
                continue
            if keyword == "PIN":
                pin = words[1]
                macro.pins.setdefault(pin, [])
                section = "pin"
                continue
            if keyword == "OBS":
                section = "obs"
                layer = None
                continue
            if keyword == "END" and len(words) == 2 and words[1] == macro.name:
                section = "head"
                continue
        elif section == "pin":
            if keyword == "DIRECTION":
                macro.directions[pin] = words[1]
                continue
            if keyword == "USE":
                macro.uses[pin] = words[1]
                continue
            if keyword in ("PORT", "SHAPE"):
                layer = None
                continue
            if keyword == "LAYER":
                layer = words[1]
                continue
            if keyword == "RECT" and layer and len(words) == 5:
                macro.pins[pin].append((layer, *map(float, words[1:])))
                continue
            if line == "END":
                continue
            if keyword == "END" and len(words) == 2 and words[1] == pin:
                section = "macro"
                continue
        elif section == "obs":
            if keyword == "LAYER":
                layer = words[1]
                continue
            if keyword == "RECT" and layer and len(words) == 5:
                macro.obstructions.append((layer, *map(float, words[1:])))
                continue
            if line == "END":
                section = "macro"
                continue
        raise LefError(f"{where}: unread line: {raw.strip()}")
    if section != "done" or len(macros) != 1 or macros[0].size is None:
        raise LefError(f"{path}: not one complete macro with a size and END LIBRARY")
    return macros[0]


def layer_map(path):
    """GDS layer and datatype of each LEF layer's drawing, pin shapes and pin labels, from the platform's map file."""
    drawing, pins, labels = {}, {}, {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#") or not words[2].isdigit():
            continue
        name, kinds, number, datatype = words
        place = (int(number), int(datatype))
        if kinds == "NET,SPNET,PIN,LEFPIN,VIA":
            drawing[name] = place
        elif kinds == "PIN,LEFPIN":
            pins[name] = place
        elif name == "NAME" and kinds.endswith("/PIN"):
            labels[kinds.split("/")[0]] = place
    return drawing, pins, labels
