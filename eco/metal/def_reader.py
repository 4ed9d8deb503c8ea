"""Reader of routed DEF text for the metal-only change: sections, entries and net wiring."""

import re

SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
    "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# keywords that stand behind a '+' inside a wiring statement
WIRING_OPTIONS = {"SHAPE", "MASK", "STYLE"}
NUMBER = re.compile(r"-?\d+$")
VIA_NAME = re.compile(r"[A-Za-z_][\w.]*$")


class Unreadable(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


def entries(lines):
    """Entries of a section as lists of lines, each entry ending with its ';'."""
    entry = []
    for line in lines:
        entry.append(line)
        if line.rstrip().endswith(";"):
            yield entry
            entry = []
    if entry:
        raise Unreadable(f"an entry does not end: {''.join(entry)[:200]!r}")


def entry_name(entry):
    words = entry[0].split()
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"cannot read an entry: {entry[0].strip()!r}")
    return words[1]


class Design:
    """Statements outside the sections, and each section's declared count and entries."""

    def __init__(self, path):
        self.path = path
        self.statements = []
        self.sections = {}
        ended = False
        with open_text(path) as handle:
            section = None
            for line in handle:
                words = line.split()
                if section is None:
                    if not words or words[0].startswith("#"):
                        continue
                    if words[0] in SECTIONS:
                        section = words[0]
                        count = int(words[1]) if len(words) > 1 and NUMBER.match(words[1]) else None
                        body = []
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                        break
                    else:
                        self.statements.append(" ".join(words))
                    continue
                if words[:2] == ["END", section]:
                    found = list(entries(body))
                    if count is not None and len(found) != count:
                        raise Unreadable(f"{path}: {section} declares {count} entries and lists {len(found)}")
                    if section in self.sections:
                        raise Unreadable(f"{path}: {section} appears twice")
                    self.sections[section] = found
                    section = None
                    continue
                body.append(line)
        if not ended:
            raise Unreadable(f"{path} does not end with END DESIGN")
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections:
                raise Unreadable(f"{path} has no {name} section")

    def named(self, section):
        items = {}
        for entry in self.sections.get(section, []):
            name = entry_name(entry)
            if name in items:
                raise Unreadable(f"{self.path}: {section} lists {name} twice")
            items[name] = entry
        return items


def tokens(entry):
    return " ".join(line.strip() for line in entry).rstrip(";").split()


def wiring_element(words):
    """One path of a wiring statement, with each '*' replaced by the coordinate it repeats."""
    resolved = []
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word != "(":
            resolved.append(word)
            index += 1
            continue
        end = words.index(")", index)
        values = words[index + 1:end]
        if resolved and resolved[-1] in ("RECT", "POLYGON") or len(values) == 4:
            resolved.append("(" + " ".join(values) + ")")
        else:
            if last is None and "*" in values[:2]:
                raise Unreadable(f"a path starts with '*': {' '.join(words)}")
            point = [last[axis] if value == "*" else value for axis, value in enumerate(values[:2])] + values[2:]
            last = point[:2]
            resolved.append("(" + " ".join(point) + ")")
        index = end + 1
    return " ".join(resolved)


class Net:
    """Pins, properties and wiring of one entry of NETS or SPECIALNETS."""

    def __init__(self, entry):
        words = tokens(entry)
        self.name = words[1]
        self.pins = []
        self.properties = []
        self.wiring = []
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            self.pins.append(" ".join(words[index + 1:end]))
            index = end + 1
        element = None
        status = None
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                if element is not None and keyword in WIRING_OPTIONS:
                    element += words[index:index + 2]
                    index += 2
                    continue
                if element is not None:
                    self.wiring.append(status + " " + wiring_element(element))
                    element = None
                if keyword in WIRING:
                    status = keyword
                    element = []
                else:
                    self.properties.append([keyword])
                index += 2
                continue
            if element is not None:
                if word == "NEW":
                    self.wiring.append(status + " " + wiring_element(element))
                    element = []
                else:
                    element.append(word)
            elif self.properties:
                self.properties[-1].append(word)
            else:
                raise Unreadable(f"net {self.name}: cannot read {word!r}")
            index += 1
        if element is not None:
            self.wiring.append(status + " " + wiring_element(element))
        self.pins.sort()
        self.properties = sorted(" ".join(item) for item in self.properties)
        self.wiring.sort()

    def same_wiring(self, other):
        return self.wiring == other.wiring and self.properties == other.properties

    def layers(self):
        """Layers that the wiring reaches, a via on a metal layer Mn reaching Mn+1 too."""
        reached = set()
        for element in self.wiring:
            layer = element.split()[1]
            reached.add(layer)
            match = re.match(r"M(\d+)$", layer)
            if match and self.element_vias(element):
                reached.add(f"M{int(match.group(1)) + 1}")
        return sorted(reached)

    def length(self):
        """Wire length in database units, along the centre lines of the paths."""
        total = 0
        for element in self.wiring:
            points = [tuple(int(value) for value in point.split()[:2])
                      for point in re.findall(r"\((-?\d+ -?\d+(?: -?\d+)?)\)", element)]
            for start, end in zip(points, points[1:]):
                total += abs(end[0] - start[0]) + abs(end[1] - start[1])
        return total

    @staticmethod
    def element_vias(element):
        words = element.split()
        return sum(1 for before, word in zip(words, words[1:])
                   if before.endswith(")") and VIA_NAME.match(word) and word not in ("RECT", "VIRTUAL", "MASK", "NEW"))

    def vias(self):
        return sum(self.element_vias(element) for element in self.wiring)
