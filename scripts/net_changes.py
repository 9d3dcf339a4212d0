import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COUNTED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
                    "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "REGIONS", "STYLES"}
TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
                  "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
UNNAMED_ENTRIES = {"BLOCKAGES", "FILLS", "SLOTS", "STYLES"}
GUARDED_SECTIONS = ("COMPONENTS", "PINS")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY", "PROPERTY",
               "SHIELDNET", "XTALK", "NONDEFAULTRULE", "VOLTAGE"}
SHOWN = 20


class Fault(Exception):
    pass


def count(number, word):
    word = {"rect": "rectangle"}.get(word, word)
    return f"{number} {word}" + ("" if number == 1 else "s")


def say(text):
    print(f"net changes: {text}")


# technology layers in stack order with their types, and the vias that the LEF defines
def read_lefs(paths):
    layers = {}
    vias = {}
    for path in paths:
        if not Path(path).is_file():
            raise Fault(f"LEF {path} does not exist")
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
            if kind and name not in layers:
                layers[name] = (kind.group(1), len(layers))
        for name, body in re.findall(r"^\s*VIA\s+(\S+)(?:\s+(?i:DEFAULT))?\s*\n(.*?)^\s*END\s+\1\s*$", text,
                                     re.S | re.M):
            via_layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
            generated = re.search(r"^\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body, re.M)
            vias[name] = via_layers or (list(generated.groups()) if generated else [])
    if not any(kind == "ROUTING" for kind, _ in layers.values()):
        raise Fault(f"no routing layer in {' '.join(paths)}, so no technology LEF was given")
    for name, via_layers in vias.items():
        vias[name] = (f"lef {name}", classify(via_layers, layers, f"LEF via {name}"))
    return layers, vias


# a via's cut layers and its metals from the bottom up
def classify(names, layers, what):
    unknown = [name for name in names if name not in layers]
    if unknown or not names:
        raise Fault(f"{what} is on {' '.join(unknown) or 'no layer'}, which the LEF does not define")
    metals = sorted({name for name in names if layers[name][0] != "CUT"}, key=lambda name: layers[name][1])
    cuts = sorted({name for name in names if layers[name][0] == "CUT"}, key=lambda name: layers[name][1])
    return tuple(cuts), tuple(metals)


# statements of a DEF by the line they start on; 'END X' lines come as statements of their own, and
# an unended last statement as None
def statements(stream, path):
    tokens = []
    start = None
    for number, line in enumerate(stream, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END" and len(words) == 2 or words == ["PROPERTYDEFINITIONS"]:
            if tokens:
                raise Fault(f"{path}: line {start}: statement not ended with ';' before line {number}")
            yield number, words
            continue
        if start is None:
            start = number
        if ";" not in words:
            tokens += words
            continue
        for word in words:
            if word == ";":
                yield start, tokens
                tokens = []
                start = number
            else:
                tokens.append(word)
        if not tokens:
            start = None
    if tokens:
        yield start, None


class Design:
    def __init__(self, path):
        self.path = path
        self.top = {}
        self.rows = {}
        self.sections = {}
        self.vias = {}
        self.rules = {}
        self.lines = {}

    # a net read again for its shapes: connections, options and a count of each shape
    def net(self, section, name, layers, lef_vias):
        text = self.sections[section].get(name)
        if text is None:
            return None
        shapes = []
        where = f"{self.path}: line {self.lines[section, name]}"
        connections, options = read_net(text.split(), section == "SPECIALNETS", self, layers, lef_vias, where,
                                           shapes)
        return connections, options, Counter(shapes)


def read_def(path, layers, lef_vias):
    if not Path(path).is_file():
        raise Fault(f"{path} does not exist")
    design = Design(path)
    section = None
    ended = False
    with open(path) as stream:
        for start, tokens in statements(stream, path):
            if tokens is None:
                raise Fault(f"{path}: the file ends inside the {section or 'top'} section, in the statement of "
                            f"line {start}")
            keyword = tokens[0]
            if ended:
                raise Fault(f"{path}: line {start}: '{keyword}' after END DESIGN")
            if section is not None:
                if keyword == "END":
                    if tokens[1] != section:
                        raise Fault(f"{path}: line {start}: END {tokens[1]} inside the {section} section")
                    if declared is not None and len(entries) != declared:
                        raise Fault(f"{path}: the {section} section declares {declared} entries, {len(entries)} were read")
                    design.sections[section] = entries
                    section = None
                elif section == "PROPERTYDEFINITIONS":
                    entries[" ".join(tokens[:2])] = " ".join(tokens)
                elif keyword != "-" or len(tokens) < 2:
                    raise Fault(f"{path}: line {start}: '{' '.join(tokens[:4])}' in the {section} section")
                else:
                    name = tokens[1]
                    if section in UNNAMED_ENTRIES:
                        name = len(entries)
                    elif section == "PINPROPERTIES":
                        name = " ".join(tokens[1:3])
                    if name in entries:
                        raise Fault(f"{path}: line {start}: {name} appears twice in the {section} section")
                    entries[name] = read_entry(design, section, start, tokens, layers, lef_vias)
                    design.lines[section, name] = start
                continue
            if keyword == "END":
                if tokens[1] != "DESIGN":
                    raise Fault(f"{path}: line {start}: END {tokens[1]} outside its section")
                ended = True
            elif keyword in COUNTED_SECTIONS or keyword == "PROPERTYDEFINITIONS":
                if keyword in design.sections:
                    raise Fault(f"{path}: line {start}: a second {keyword} section")
                declared = None
                if keyword != "PROPERTYDEFINITIONS":
                    if len(tokens) != 2 or not tokens[1].isdigit():
                        raise Fault(f"{path}: line {start}: cannot parse '{' '.join(tokens)} ;'")
                    declared = int(tokens[1])
                section = keyword
                entries = {}
            elif keyword == "ROW":
                if len(tokens) < 2 or tokens[1] in design.rows:
                    raise Fault(f"{path}: line {start}: cannot parse '{' '.join(tokens[:3])}'")
                design.rows[tokens[1]] = " ".join(tokens)
            elif keyword in TOP_STATEMENTS:
                design.top.setdefault(keyword, []).append(" ".join(tokens))
            else:
                raise Fault(f"{path}: line {start}: unknown statement '{keyword}'")
    if section is not None:
        raise Fault(f"{path}: the file ends inside the {section} section, with no END {section}")
    if not ended:
        raise Fault(f"{path}: no END DESIGN, so the file is incomplete")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in design.sections:
            raise Fault(f"{path}: no {needed} section")
    if "DIEAREA" not in design.top:
        raise Fault(f"{path}: no DIEAREA")
    if not design.rows:
        raise Fault(f"{path}: no ROW")
    return design


def read_entry(design, section, start, tokens, layers, lef_vias):
    where = f"{design.path}: line {start}"
    if section == "VIAS":
        via_layers = []
        for index, token in enumerate(tokens):
            if token == "+" and index + 1 < len(tokens):
                option = tokens[index + 1]
                if option == "LAYERS":
                    via_layers += tokens[index + 2:index + 5]
                elif option in ("RECT", "POLYGON"):
                    via_layers.append(tokens[index + 2])
        text = " ".join(tokens[2:])
        design.vias[tokens[1]] = (f"def {text}", classify(via_layers, layers, f"{where}: via {tokens[1]}"))
        return text
    if section == "NONDEFAULTRULES":
        design.rules[tokens[1]] = " ".join(tokens[2:])
        return design.rules[tokens[1]]
    if section in ("NETS", "SPECIALNETS"):
        read_net(tokens, section == "SPECIALNETS", design, layers, lef_vias, where)
    return " ".join(tokens)


# a net's connections and its other options; with shapes given, its wires, vias and rectangles are
# added there as tuples
def read_net(tokens, special, design, layers, lef_vias, where, shapes=None):
    where = f"{where}: net {tokens[1]}"
    try:
        return read_net_options(tokens, special, design, layers, lef_vias, where, shapes)
    except IndexError:
        raise Fault(f"{where}: the statement ends inside a path or option") from None


def read_net_options(tokens, special, design, layers, lef_vias, where, shapes):
    length = len(tokens)
    index = 2
    connections = set()
    while index < length and tokens[index] == "(":
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise Fault(f"{where}: connection without ')'") from None
        group = tokens[index + 1:close]
        if len(group) != 2 and group[2:] != ["+", "SYNTHESIZED"]:
            raise Fault(f"{where}: cannot parse the connection '( {' '.join(group)} )'")
        connections.add((group[0], group[1]))
        index = close + 1
    options = []
    wired = False
    rule = None
    while index < length:
        if tokens[index] != "+" or index + 1 == length:
            raise Fault(f"{where}: '{tokens[index]}' where an option was expected")
        option = tokens[index + 1]
        begin = index
        if option in WIRING and (special or option != "SHIELD"):
            index += 3 if option == "SHIELD" else 2
            while True:
                index = read_path(tokens, index, special, rule, design, layers, lef_vias, where, shapes)
                if index < length and tokens[index] == "NEW":
                    index += 1
                    continue
                break
            wired = True
        elif special and option in ("RECT", "POLYGON", "VIA"):
            index = read_special_shape(tokens, index, design, layers, lef_vias, where, shapes)
            wired = True
        elif option in NET_OPTIONS:
            index += 2
            while index < length and tokens[index] != "+":
                index += 1
            options.append(" ".join(tokens[begin + 1:index]))
            if option == "NONDEFAULTRULE":
                if wired:
                    raise Fault(f"{where}: + NONDEFAULTRULE after the wiring, which this check does not read")
                rule = design.rules.get(tokens[begin + 2])
                if rule is None:
                    raise Fault(f"{where}: nondefault rule {tokens[begin + 2]} is not in NONDEFAULTRULES")
        else:
            raise Fault(f"{where}: option + {option}, which this check does not read")
    return frozenset(connections), tuple(options)


def via_of(name, design, lef_vias, where):
    via = design.vias.get(name) or lef_vias.get(name)
    if via is None:
        raise Fault(f"{where}: unknown via {name}, in neither the DEF's VIAS nor the LEF")
    if not via[1]:
        raise Fault(f"{where}: via {name} has no layers in the LEF")
    return via


def read_point(tokens, index, previous, where):
    close = index + 3 if tokens[index + 3:index + 4] == [")"] else index + 4
    if tokens[index] != "(" or tokens[close:close + 1] != [")"]:
        raise Fault(f"{where}: cannot parse the point '{' '.join(tokens[index:index + 5])}'")
    values = tokens[index + 1:close]
    try:
        point = []
        for axis, value in enumerate(values):
            if value == "*" and axis < 2:
                if previous is None:
                    raise ValueError
                point.append(previous[axis])
            else:
                point.append(int(value))
    except ValueError:
        raise Fault(f"{where}: cannot parse the point '( {' '.join(values)} )'") from None
    return tuple(point), close + 1


# one path of a ROUTED, FIXED, COVER or NEW statement; a via moves the path to the via's other metal
def read_path(tokens, index, special, rule, design, layers, lef_vias, where, shapes):
    length = len(tokens)
    if index >= length or layers.get(tokens[index], ("",))[0] != "ROUTING":
        raise Fault(f"{where}: '{' '.join(tokens[index:index + 3])}' is not a path on a routing layer")
    layer = tokens[index]
    index += 1
    style = shape = None
    if special:
        if index == length or not tokens[index].isdigit():
            raise Fault(f"{where}: special path on {layer} without a width")
        width = tokens[index]
        index += 1
        while tokens[index:index + 1] == ["+"] and tokens[index + 1:index + 2] in (["SHAPE"], ["STYLE"]):
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            else:
                style = tokens[index + 2]
            index += 3
    else:
        width = rule
        while index < length and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[index] == "TAPER":
                width = None
                index += 1
            elif tokens[index] == "TAPERRULE":
                width = design.rules.get(tokens[index + 1])
                if width is None:
                    raise Fault(f"{where}: taper rule {tokens[index + 1]} is not in NONDEFAULTRULES")
                index += 2
            else:
                style = tokens[index + 1]
                index += 2
    kind = (width, shape, style)
    previous = None
    joined = True
    mask = None
    drawn = False
    while index < length:
        token = tokens[index]
        if token == "(":
            point, index = read_point(tokens, index, previous, where)
            if previous is not None and joined:
                ends = (previous, point) if previous <= point else (point, previous)
                if shapes is not None:
                    shapes.append(("wire", layer, kind, mask) + ends)
                drawn = True
            previous = point
            joined = True
            mask = None
        elif token in ("NEW", "+"):
            break
        elif previous is None:
            raise Fault(f"{where}: '{token}' before the first point of a path on {layer}")
        elif token == "MASK":
            mask = tokens[index + 1]
            index += 2
        elif token == "VIRTUAL":
            joined = False
            index += 1
        elif token == "RECT":
            try:
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ValueError
                corner = [int(value) for value in tokens[index + 2:index + 6]]
            except (IndexError, ValueError):
                raise Fault(f"{where}: cannot parse the RECT '{' '.join(tokens[index:index + 7])}' on {layer}") from None
            index += 7
            if shapes is not None:
                x, y = previous[:2]
                shapes.append(("rect", layer, mask, x + corner[0], y + corner[1], x + corner[2], y + corner[3]))
            drawn = True
            mask = None
        else:
            key, (cuts, metals) = via_of(token, design, lef_vias, where)
            index += 1
            orientation = "N"
            if index < length and tokens[index] in ORIENTATIONS:
                orientation = tokens[index]
                index += 1
            if shapes is not None:
                shapes.append(("via", key, cuts + metals, mask, orientation) + previous[:2])
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
            else:
                layer = None
            drawn = True
            mask = None
            if index < length and tokens[index] == "(" and layer is None:
                raise Fault(f"{where}: the path goes on past via {token}, which has no second metal for it")
    if previous is None:
        raise Fault(f"{where}: path on {layer} without a point")
    if not drawn and shapes is not None:
        shapes.append(("point", layer, kind) + previous)
    return index


# + RECT, + POLYGON and + VIA shapes of a special net
def read_special_shape(tokens, index, design, layers, lef_vias, where, shapes):
    length = len(tokens)
    option = tokens[index + 1]
    index += 2
    name = tokens[index] if index < length else ""
    index += 1
    mask = None
    if tokens[index:index + 2] == ["+", "MASK"]:
        mask = tokens[index + 2]
        index += 3
    orientation = "N"
    if option == "VIA":
        key, (cuts, metals) = via_of(name, design, lef_vias, where)
        if index < length and tokens[index] in ORIENTATIONS:
            orientation = tokens[index]
            index += 1
    elif layers.get(name, ("",))[0] != "ROUTING":
        raise Fault(f"{where}: + {option} on '{name}', which is not a routing layer")
    points = []
    previous = None
    while index < length and tokens[index] == "(":
        previous, index = read_point(tokens, index, previous, where)
        points.append(previous)
    if not points or option == "RECT" and len(points) != 2 or option == "POLYGON" and len(points) < 3:
        raise Fault(f"{where}: cannot parse + {option} {name}")
    if shapes is not None:
        if option == "VIA":
            shapes += [("via", key, cuts + metals, mask, orientation) + point[:2] for point in points]
        else:
            shapes.append((option.lower(), name, mask) + tuple(points))
    return index


def shape_layers(shape):
    return shape[2] if shape[0] == "via" else (shape[1],)


def read_expected(path):
    if not Path(path).is_file():
        raise Fault(f"expected list {path} does not exist")
    names = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = re.sub(r"(^|\s)#.*", "", line).split()
        if len(words) > 1:
            raise Fault(f"{path}: line {number}: one net name a line, not '{line.strip()}'")
        if words and words[0] in names:
            raise Fault(f"{path}: line {number}: {words[0]} is listed twice")
        names.update(words)
    return names


def describe_connections(connections):
    return ", ".join(" ".join(connection) for connection in sorted(connections))


def compare_guarded(start, final):
    differences = []
    for keyword in ("UNITS", "DIEAREA"):
        if start.top.get(keyword) != final.top.get(keyword):
            differences.append(f"{keyword} differs: {start.top.get(keyword)} against {final.top.get(keyword)}")
    groups = [("row", start.rows, final.rows)]
    groups += [(section[:-1].lower(), start.sections[section], final.sections[section]) for section in GUARDED_SECTIONS]
    for what, before, after in groups:
        found = []
        for name in sorted(set(before) | set(after)):
            if name not in after:
                found.append(f"{what} {name} only in the start: {before[name]}")
            elif name not in before:
                found.append(f"{what} {name} only in the final: {after[name]}")
            elif before[name] != after[name]:
                found.append(f"{what} {name} differs: {before[name]} against {after[name]}")
        differences += found[:SHOWN]
        if len(found) > SHOWN:
            differences.append(f"{len(found) - SHOWN} more {what} differences")
    return differences


def main():
    parser = argparse.ArgumentParser(description="nets whose wiring or connections differ between the start and "
                                                 "final DEF of a metal-only change, with the layers that changed")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", nargs="+", required=True, metavar="FILE", help="technology LEF with the vias")
    parser.add_argument("--expect", metavar="FILE", help="the change's net list, one name a line")
    parser.add_argument("--frozen-layers", default="", metavar="L1,L2", help="layers that must not change")
    parser.add_argument("--write", metavar="FILE", help="write the changed nets, sorted")
    parser.error = lambda message: (say(f"fault: {message}"), print("net changes FAIL"), sys.exit(1))
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except (Fault, OSError, UnicodeDecodeError) as fault:
        say(f"fault: {fault}")
        print("net changes FAIL")
        return 1


def compare(arguments):
    layers, lef_vias = read_lefs(arguments.lef)
    frozen = [name for name in arguments.frozen_layers.split(",") if name]
    for name in frozen:
        if name not in layers:
            raise Fault(f"frozen layer {name} is not a layer of the LEF")
    expected = read_expected(arguments.expect) if arguments.expect else None
    start = read_def(arguments.start, layers, lef_vias)
    final = read_def(arguments.final, layers, lef_vias)
    failures = []
    for design in (start, final):
        say(f"{design.path}: {len(design.sections['NETS'])} nets, {len(design.sections.get('SPECIALNETS', {}))} "
            f"special nets, {len(design.sections['COMPONENTS'])} components")

    # a via or rule kept by name but defined anew changes every net that uses it, so then every net
    # is read for its shapes, not only those whose text differs
    definitions_moved = False
    for name in set(start.vias) | set(final.vias):
        before, after = (design.vias.get(name) or lef_vias.get(name) for design in (start, final))
        definitions_moved |= before is not None and after is not None and before != after
    for name in set(start.rules) & set(final.rules):
        definitions_moved |= start.rules[name] != final.rules[name]
    if definitions_moved:
        say("note: a via or nondefault rule has another definition under the same name, so every net is compared")

    changed = {}
    reordered = 0
    layer_counts = {}
    for section in ("NETS", "SPECIALNETS"):
        before = start.sections.get(section, {})
        after = final.sections.get(section, {})
        label = "special net" if section == "SPECIALNETS" else "net"
        for name in sorted(set(before) | set(after)):
            if before.get(name) == after.get(name) and not definitions_moved:
                continue
            old = start.net(section, name, layers, lef_vias)
            new = final.net(section, name, layers, lef_vias)
            old_connections, old_options, old_shapes = old or (frozenset(), (), Counter())
            new_connections, new_options, new_shapes = new or (frozenset(), (), Counter())
            removed = old_shapes - new_shapes
            added = new_shapes - old_shapes
            touched = set()
            for shape in list(removed.elements()) + list(added.elements()):
                for layer in shape_layers(shape):
                    layer_counts.setdefault(layer, Counter())[shape[0]] += 1
                    touched.add(layer)
            touched = " ".join(sorted(touched, key=lambda layer: layers[layer][1])) or "no layer"
            shape_text = (f"{count(sum(removed.values()), 'shape')} removed and {sum(added.values())} added, "
                          f"on {touched}")
            if old is None or new is None:
                connections = len(new_connections if old is None else old_connections)
                word = "added" if old is None else "removed"
                changed.setdefault(name, []).append(f"{word} {label} {name} ({connections} connections, {shape_text})")
                continue
            reasons = []
            if removed or added:
                reasons.append(f"wiring ({shape_text})")
            lost = old_connections - new_connections
            gained = new_connections - old_connections
            if lost or gained:
                parts = [f"{word} {describe_connections(group)}" for word, group in (("lost", lost), ("gained", gained))
                         if group]
                reasons.append(f"connections ({'; '.join(parts)})")
            if old_options != new_options:
                reasons.append(f"options (+ {' + '.join(old_options)} against + {' + '.join(new_options)})")
            if reasons:
                changed.setdefault(name, []).append(f"changed {label} {name}: {'; '.join(reasons)}")
            elif before.get(name) != after.get(name):
                reordered += 1
    for name in sorted(changed):
        for line in changed[name]:
            say(line)
    if reordered:
        say(f"{count(reordered, 'net')} differ only in the order or form of their shapes, which is no change")
    say(f"{count(len(changed), 'net')} changed")

    # layers for the mask count; a via counts on its cut and on both metals, where its enclosures are drawn
    ordered = sorted(layer_counts, key=lambda layer: layers[layer][1])
    for layer in ordered:
        counts = layer_counts[layer]
        kinds = ", ".join(count(counts[kind], kind) for kind in sorted(counts))
        say(f"layer {layer}: {count(sum(counts.values()), 'shape')} removed or added ({kinds})")
    say(f"layers changed: {' '.join(ordered) if ordered else 'none'} ({len(ordered)} masks)")
    for layer in frozen:
        if layer in layer_counts:
            failures.append(f"frozen layer {layer} changed ({count(sum(layer_counts[layer].values()), 'shape')})")

    failures += compare_guarded(start, final)
    if "FILLS" in start.sections or "FILLS" in final.sections:
        if start.sections.get("FILLS") != final.sections.get("FILLS"):
            failures.append("the FILLS section differs, and fill is not read for its layers")
    for section in sorted(set(start.sections) | set(final.sections)):
        if section in ("NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "FILLS") + GUARDED_SECTIONS:
            continue
        if start.sections.get(section) != final.sections.get(section):
            say(f"note: the {section} section differs, which this check does not judge")

    if expected is not None:
        unexpected = sorted(set(changed) - expected)
        unchanged = sorted(expected - set(changed))
        if unexpected:
            failures.append(f"changed but not in the expected list: {' '.join(unexpected)}")
        for name in unchanged:
            known = any(name in design.sections.get(section, {}) for design in (start, final)
                        for section in ("NETS", "SPECIALNETS"))
            failures.append(f"in the expected list but unchanged: {name}" + ("" if known else " (in neither DEF)"))
        if not unexpected and not unchanged:
            say(f"the changed nets are exactly the {len(expected)} listed in {arguments.expect}")

    if arguments.write:
        Path(arguments.write).write_text("".join(f"{name}\n" for name in sorted(changed)))
        say(f"changed nets written to {arguments.write}")
    for failure in failures:
        say(failure)
    print("net changes", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
