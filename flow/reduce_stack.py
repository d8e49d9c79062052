#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reduce_stack.py : seven-metal technology views without M8 and M9
# ----------------------------------------------------------------------------
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

REMOVED = ("M8", "M9", "V7", "V8")
REMOVED_TYPES = {"M8": "ROUTING", "M9": "ROUTING", "V7": "CUT", "V8": "CUT"}
KEPT = ("M1", "M2", "M3", "M4", "M5", "M6", "M7",
        "V1", "V2", "V3", "V4", "V5", "V6")
WORD = re.compile(r"\b(%s)\b" % "|".join(REMOVED))


def fail(message):
    sys.stderr.write("reduce_stack: ERROR: %s\n" % message)
    sys.exit(1)


def code_of(line):
    return line.split("#", 1)[0]


# ============================================================================
# Technology LEF
# ============================================================================

def split_lef(text):
    """Top-level statements of a LEF file as (kind, name, lines)."""
    lines = text.splitlines(keepends=True)
    blocks = []
    index = 0
    while index < len(lines):
        words = code_of(lines[index]).split()
        kind = words[0] if words else ""
        if kind in ("LAYER", "VIA", "VIARULE", "SITE", "PROPERTYDEFINITIONS",
                    "UNITS", "SPACING", "NONDEFAULTRULE", "MACRO"):
            name = words[1] if len(words) > 1 and kind not in ("PROPERTYDEFINITIONS", "UNITS", "SPACING") else kind
            end = re.compile(r"^\s*END\s+%s\s*$" % re.escape(name))
            stop = index + 1
            while stop < len(lines) and not end.match(code_of(lines[stop])):
                stop += 1
            if stop == len(lines):
                fail("no END for %s %s in the technology LEF" % (kind, name))
            blocks.append((kind, name, lines[index:stop + 1]))
            index = stop + 1
        else:
            blocks.append(("", "", [lines[index]]))
            index += 1
    return blocks


def layer_type(block_lines):
    for line in block_lines:
        match = re.match(r"^\s*TYPE\s+(\w+)\s*;", code_of(line))
        if match:
            return match.group(1)
    return ""


def via_layers(block_lines):
    found = set()
    for line in block_lines[1:]:
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", code_of(line))
        if match:
            found.add(match.group(1))
    return found


def reduce_lef(source, target):
    blocks = split_lef(source.read_text())

    layers = {name: layer_type(lines) for kind, name, lines in blocks if kind == "LAYER"}
    for name, expected in REMOVED_TYPES.items():
        if name not in layers:
            fail("%s has no layer %s" % (source, name))
        if layers[name] != expected:
            fail("layer %s of %s is %s, expected %s" % (name, source, layers[name], expected))
    for name in KEPT:
        if name not in layers:
            fail("%s has no layer %s" % (source, name))

    kept_blocks = []
    dropped = []
    for kind, name, lines in blocks:
        if kind == "LAYER" and name in REMOVED:
            dropped.append("LAYER " + name)
            continue
        if kind in ("VIA", "VIARULE") and via_layers(lines) & set(REMOVED):
            dropped.append("%s %s" % (kind, name))
            continue
        kept_blocks.append(lines)

    vias_dropped = [item for item in dropped if not item.startswith("LAYER")]
    if not vias_dropped:
        fail("no VIA or VIARULE of %s uses %s" % (source, ", ".join(REMOVED)))

    text = "".join("".join(lines) for lines in kept_blocks)
    for number, line in enumerate(text.splitlines(), 1):
        if WORD.search(code_of(line)):
            fail("line %d of the reduced LEF still names a removed layer: %s" % (number, line.strip()))

    target.write_text(text)
    for item in dropped:
        print("reduce_stack: dropped %s" % item)
    return dropped


# ============================================================================
# Parasitic settings without V7 and V8
# ============================================================================

def reduce_rc(source, target):
    lines = source.read_text().splitlines(keepends=True)
    kept = []
    dropped = 0
    for line in lines:
        match = re.match(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)", line)
        if match and match.group(2) in REMOVED:
            dropped += 1
            continue
        kept.append(line)
    named = {re.match(r"^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)", line).group(1)
             for line in kept if re.match(r"^\s*set_layer_rc\s", line)}
    for name in KEPT:
        if name not in named:
            fail("%s sets no resistance for %s" % (source, name))
    target.write_text("".join(kept))
    print("reduce_stack: %d RC lines of removed layers dropped" % dropped)


# ============================================================================
# Routing tracks without M8 and M9
# ============================================================================

def reduce_tracks(source, target):
    kept = []
    dropped = 0
    for line in source.read_text().splitlines(keepends=True):
        match = re.match(r"^\s*make_tracks\s+(\S+)", line)
        if match and match.group(1) in REMOVED:
            dropped += 1
            continue
        kept.append(line)
    named = {re.match(r"^\s*make_tracks\s+(\S+)", line).group(1)
             for line in kept if re.match(r"^\s*make_tracks\s", line)}
    for name in KEPT:
        if name.startswith("M") and name not in named:
            fail("%s makes no tracks on %s" % (source, name))
    if dropped == 0:
        fail("%s makes no tracks on a removed layer" % source)
    target.write_text("".join(kept))
    print("reduce_stack: %d track lines of removed layers dropped" % dropped)


# ============================================================================
# KLayout technology, layer properties and GDS layer map
# ============================================================================

def map_entries(layer_map):
    match = re.match(r"^layer_map\((.*)\)$", layer_map.strip(), re.S)
    if not match:
        fail("unexpected LEF/DEF layer map: %s" % layer_map[:60])
    return re.findall(r"'([^']*)'", match.group(1))


def entry_layer(entry):
    return entry.split(":")[0].strip().split(".")[0]


def reduce_lyt(source, target, lef_path, lyp_name, map_path):
    tree = ElementTree.parse(source)
    root = tree.getroot()

    lefdef = root.find("./reader-options/lefdef")
    if lefdef is None or lefdef.find("layer-map") is None:
        fail("%s has no LEF/DEF layer map" % source)
    entries = map_entries(lefdef.find("layer-map").text)
    names = {entry_layer(entry) for entry in entries}
    for name in REMOVED + KEPT:
        if name not in names:
            fail("the layer map of %s lacks %s" % (source, name))
    kept = [entry for entry in entries if entry_layer(entry) not in REMOVED]
    lefdef.find("layer-map").text = "layer_map(%s)" % ";".join("'%s'" % entry for entry in kept)

    for node in lefdef.findall("lef-files"):
        lefdef.remove(node)
    lef_node = ElementTree.SubElement(lefdef, "lef-files")
    lef_node.text = str(lef_path)

    root.find("name").text = "asap7_m7"
    root.find("description").text = "ASAP7 with M8 and M9 removed"
    root.find("base-path").text = str(target.parent)
    root.find("layer-properties_file").text = lyp_name

    connectivity = root.find("connectivity")
    if connectivity is None:
        fail("%s has no connectivity" % source)
    removed_nodes = 0
    for node in list(connectivity):
        if node.tag == "connection" and set(node.text.split(",")) & set(REMOVED):
            connectivity.remove(node)
            removed_nodes += 1
        elif node.tag == "symbols" and node.text.split("=")[0].strip() in REMOVED:
            connectivity.remove(node)
            removed_nodes += 1
    if removed_nodes == 0:
        fail("no connectivity entry of %s names a removed layer" % source)

    tree.write(target, encoding="utf-8", xml_declaration=True)

    with open(map_path, "w") as out:
        for entry in kept:
            name, number = [part.strip() for part in entry.split(":")]
            layer, datatype = number.split("/")
            out.write("%-12s %4s %4s\n" % (name, layer, datatype))
    print("reduce_stack: %d of %d layer map entries kept" % (len(kept), len(entries)))


def reduce_lyp(source, target, gds_layers):
    tree = ElementTree.parse(source)
    root = tree.getroot()
    dropped = 0
    for node in list(root):
        source_node = node.find("source")
        if node.tag != "properties" or source_node is None:
            continue
        layer = source_node.text.split("@")[0].split("/")[0].strip()
        if layer in gds_layers:
            root.remove(node)
            dropped += 1
    if dropped == 0:
        fail("no layer of %s belongs to %s" % (source, ", ".join(REMOVED)))
    tree.write(target, encoding="utf-8", xml_declaration=True)
    print("reduce_stack: %d layer properties dropped" % dropped)


def removed_gds_numbers(lyt_source):
    root = ElementTree.parse(lyt_source).getroot()
    entries = map_entries(root.find("./reader-options/lefdef/layer-map").text)
    numbers = set()
    for entry in entries:
        if entry_layer(entry) in REMOVED:
            numbers.add(entry.split(":")[1].split("/")[0].strip())
    return numbers


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--rc", required=True, type=Path)
    parser.add_argument("--tracks", required=True, type=Path)
    parser.add_argument("--lyt", required=True, type=Path)
    parser.add_argument("--lyp", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for path in (args.tech_lef, args.rc, args.tracks, args.lyt, args.lyp):
        if not path.is_file():
            fail("missing input %s" % path)

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    lef = out / "mcdi_tech.lef"

    reduce_lef(args.tech_lef, lef)
    reduce_rc(args.rc, out / "mcdi_rc.tcl")
    reduce_tracks(args.tracks, out / "mcdi_tracks.tcl")
    numbers = removed_gds_numbers(args.lyt)
    reduce_lyt(args.lyt, out / "mcdi.lyt", lef, "mcdi.lyp", out / "mcdi.map")
    reduce_lyp(args.lyp, out / "mcdi.lyp", numbers)


if __name__ == "__main__":
    main()
