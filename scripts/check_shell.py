#!/usr/bin/env python3
import argparse
import json
import re
import sys

CLOCK_TYPES = ("EHXPLLL", "DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "DQSBUFM", "OSCG")
REGISTER_TYPES = ("IOLOGIC", "SIOLOGIC")
SHELL_PREFIXES = ("u_sched.", "u_sram.", "u_host.", "u_clkrst.")
SHELL_REGION = "core"
VARIANT_SLOTS = (6, 7)

# Attributes that name the source or the packer's bookkeeping, not the pin.
IGNORED_ATTRIBUTES = ("src", "hdlname", "BEL_STRENGTH", "module_not_derived", "keep")
# Slots 6 and 7 carry other logic in variant B, so only these must agree there.
VARIANT_PIN_ATTRIBUTES = ("LOC", "NEXTPNR_BEL", "IO_TYPE", "DIFFRESISTOR")


class CheckError(Exception):
    pass


def variant_port(port):
    match = re.match(r"link_[ds]_(?:in|out)\[(\d+)\]$", port)
    return bool(match) and int(match.group(1)) in VARIANT_SLOTS


def variant_cell(name):
    match = re.match(r"\\?g_slot\[(\d+)\]\.", name) or re.fullmatch(r"receive cells of link (\d+)", name)
    return bool(match) and int(match.group(1)) in VARIANT_SLOTS


# INPUTS
def read_routed(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read routed design %s: %s" % (path, error))
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise CheckError("%s: expected one flattened module, found %d" % (path, len(modules)))
    module = next(iter(modules.values()))
    if "cells" not in module or "ports" not in module:
        raise CheckError("%s: no cells or ports" % path)
    return module


def read_lpf(path):
    statements = {}
    patterns = [
        (r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', lambda m: (("LOCATE", m.group(1)), m.group(2))),
        (r'IOBUF PORT "([^"]+)"((?: \w+=\w+)*)', lambda m: (("IOBUF", m.group(1)), m.group(2).strip())),
        (r'FREQUENCY (PORT|NET) "([^"]+)" ([\d.]+) MHZ', lambda m: (("FREQUENCY", m.group(2)),
                                                                     "%s %s MHz" % (m.group(1), m.group(3)))),
    ]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("cannot read LPF %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if not text.endswith(";"):
            raise CheckError("%s:%d: unparsed LPF line: %s" % (path, number, line))
        body = text[:-1].strip()
        for pattern, make in patterns:
            match = re.fullmatch(pattern, body)
            if match:
                key, value = make(match)
                if key in statements:
                    raise CheckError("%s:%d: %s %s given twice" % (path, number, key[0], key[1]))
                statements[key] = value
                break
        else:
            raise CheckError("%s:%d: unparsed LPF line: %s" % (path, number, line))
    if not statements:
        raise CheckError("%s: no constraints" % path)
    return statements


class RegionRecorder:
    """Stands in for nextpnr's context, so the floorplan script runs without a design."""

    def __init__(self):
        self.regions = {}
        self.cells = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def getBels(self):
        return []

    def __getattr__(self, name):
        raise CheckError("floorplan script calls ctx.%s, which the region reader does not model" % name)


def read_regions(path):
    """Regions of the floorplan script and its cell-to-region rule."""
    recorder = RegionRecorder()
    namespace = {"ctx": recorder, "STRENGTH_USER": 0, "__name__": "preplace"}
    try:
        source = open(path).read()
        exec(compile(source, path, "exec"), namespace)
    except CheckError:
        raise
    except Exception as error:
        raise CheckError("cannot run floorplan script %s: %s: %s" % (path, type(error).__name__, error))
    if not recorder.regions:
        raise CheckError("%s creates no region" % path)
    region_of = namespace.get("region_of")
    return recorder.regions, region_of if callable(region_of) else None


def read_preplace_log(path):
    counts = {}
    bindings = {}
    free = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("cannot read floorplan log %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        if not line.startswith("preplace:"):
            continue
        match = re.fullmatch(r"preplace: (\d+) cells in region (\S+)", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
            continue
        match = re.fullmatch(r"preplace: \d+ flip-flops left free, their (connections name other regions|control sets have few LUT-FF pairs)", line)
        if match:
            continue
        match = re.fullmatch(r"preplace: free (\S+) \((\S+), (connected to|control set of) [^)]*\)", line)
        if match:
            free.add(match.group(1))
            continue
        match = re.fullmatch(r"preplace: receive cells of link (\d) fixed", line)
        if match:
            bindings["receive cells of link " + match.group(1)] = "fixed"
            continue
        match = re.fullmatch(r"preplace: (\S+) at (\S+)", line)
        if match:
            bindings[match.group(1)] = match.group(2)
            continue
        raise CheckError("%s:%d: unparsed floorplan line: %s" % (path, number, line))
    if not counts:
        raise CheckError("%s: no floorplan lines (preplace: N cells in region R)" % path)
    return counts, bindings, free


# SHELL VIEW OF ONE IMAGE
def bel_of(cell, name):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        raise CheckError("cell %s is not placed" % name)
    return bel


def location(bel):
    match = re.fullmatch(r"X(\d+)/Y(\d+)/([\w.]+)", bel)
    if not match:
        raise CheckError("unparsed site %s" % bel)
    return int(match.group(1)), int(match.group(2)), match.group(3)


RECEIVE_CELL = re.compile(r"g_slot\[(\d)\]\.g_link\.u_link_io\.(clk_rx_raw_LUT4_Z|g_sample\.g_delay\[\d\]\.u_invert|"
                          r"g_sample\.(?:g_single\.|g_double\.)?sample_(?:fall|rise)_TRELLIS_FF_Q(?:_1)?)")


def shell_view(module, label):
    cells = module["cells"]
    pad_of_bit = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                pad_of_bit[bit] = name
    registers = {}
    for name, cell in cells.items():
        if cell["type"] in REGISTER_TYPES:
            x, y, site = location(bel_of(cell, name))
            letter = site[-1]
            registers[(x, y, letter)] = (cell["type"], tuple(sorted(cell["parameters"].items())))

    pins = {}
    for port, info in sorted(module["ports"].items()):
        bits = info.get("bits", [])
        offset = info.get("offset", 0)
        if info.get("upto"):
            raise CheckError("port %s is declared low to high, which the pin names do not follow" % port)
        for index, bit in enumerate(bits):
            pin = port if len(bits) == 1 else "%s[%d]" % (port, offset + index)
            if bit not in pad_of_bit:
                pins[pin] = None
                continue
            pad = pad_of_bit[bit]
            cell = cells[pad]
            attributes = {k: v.strip() for k, v in cell.get("attributes", {}).items()
                          if k not in IGNORED_ATTRIBUTES}
            attributes.update({"param:" + k: v for k, v in cell["parameters"].items()})
            x, y, _ = location(bel_of(cell, pad))
            register = registers.get((x, y, attributes["NEXTPNR_BEL"][-1]))
            pins[pin] = (attributes, register)

    receive = {}
    for name, cell in cells.items():
        match = RECEIVE_CELL.fullmatch(name)
        if match:
            receive.setdefault(int(match.group(1)), {})[match.group(2)] = bel_of(cell, name)

    # Each PLL is compared with the port whose pad drives its CLKI
    port_of_bit = {}
    for port, info in module["ports"].items():
        bits = info.get("bits", [])
        for index, bit in enumerate(bits):
            port_of_bit[bit] = port if len(bits) == 1 else "%s[%d]" % (port, info.get("offset", 0) + index)
    reference_of_bit = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            pad_bits = cell["connections"].get("B", [])
            for bit in cell["connections"].get("O", []):
                reference_of_bit[bit] = port_of_bit.get(pad_bits[0], name) if pad_bits else name

    clocks = {}
    for name, cell in cells.items():
        if cell["type"] in CLOCK_TYPES:
            parameters = ()
            if cell["type"] == "EHXPLLL":
                reference = cell["connections"].get("CLKI", [None])[0]
                parameters = tuple(sorted(cell["parameters"].items()))
                parameters += (("CLKI", reference_of_bit.get(reference, "no pad")),)
            clocks[name] = (cell["type"], bel_of(cell, name), parameters)

    rams = {}
    flops = {}
    for name, cell in cells.items():
        if not name.startswith(SHELL_PREFIXES):
            continue
        if cell["type"] == "DP16KD":
            rams[name] = bel_of(cell, name)
        elif cell["type"] == "TRELLIS_FF":
            flops[name] = bel_of(cell, name)
    if not pins or not clocks:
        raise CheckError("image %s has no pads or no clock cells" % label)
    bels = {name: cell.get("attributes", {}).get("NEXTPNR_BEL", "").strip() for name, cell in cells.items()}
    return {"pins": pins, "clocks": clocks, "rams": rams, "flops": flops, "receive": receive,
            "bels": bels, "settings": module.get("settings", {})}


# COMPARISON
class Report:
    def __init__(self):
        self.lines = []
        self.differences = 0
        self.items = 0

    def item(self, status, group, name, text):
        self.items += 1
        if status == "DIFF":
            self.differences += 1
        self.lines.append("%-7s %-9s %-48s %s" % (status, group, name, text))


def describe_pin(entry):
    if entry is None:
        return "no pad"
    attributes, register = entry
    extra = sorted("%s=%s" % (k, v) for k, v in attributes.items()
                   if k not in ("LOC", "NEXTPNR_BEL", "IO_TYPE") and not k.startswith("param:"))
    text = "%s %s %s" % (attributes.get("LOC", "?"), attributes.get("NEXTPNR_BEL", "?"),
                         attributes.get("IO_TYPE", "?"))
    if extra:
        text += " " + " ".join(extra)
    text += " %s" % attributes.get("param:DIR", "?")
    if register:
        text += " %s %s" % (register[0], dict(register[1]).get("MODE", ""))
    return text


def differing_keys(first, second):
    keys = sorted(set(first) | set(second))
    return ["%s %s/%s" % (k, first.get(k, "-"), second.get(k, "-")) for k in keys if first.get(k) != second.get(k)]


def compare_pins(report, view_a, view_b):
    for pin in sorted(set(view_a["pins"]) | set(view_b["pins"])):
        if pin not in view_a["pins"] or pin not in view_b["pins"]:
            report.item("DIFF", "pin", pin, "port only in image %s" % ("A" if pin in view_a["pins"] else "B"))
            continue
        a, b = view_a["pins"][pin], view_b["pins"][pin]
        if a is None and b is None:
            report.item("same", "pin", pin, "no pad in either image")
            continue
        if a is None or b is None:
            report.item("DIFF", "pin", pin, "A %s, B %s" % (describe_pin(a), describe_pin(b)))
            continue
        if variant_port(pin):
            keys = VARIANT_PIN_ATTRIBUTES
            first = {k: a[0].get(k) for k in keys}
            second = {k: b[0].get(k) for k in keys}
            changed = differing_keys(first, second)
            if changed:
                report.item("DIFF", "pin", pin, ", ".join(changed))
            elif a != b:
                report.item("variant", "pin", pin, "%s %s, use differs: %s" % (
                    a[0].get("LOC"), a[0].get("IO_TYPE"), ", ".join(pin_differences(a, b))))
            else:
                report.item("same", "pin", pin, describe_pin(a))
            continue
        changed = pin_differences(a, b)
        report.item("DIFF" if changed else "same", "pin", pin, ", ".join(changed) if changed else describe_pin(a))


def pin_differences(a, b):
    changed = differing_keys(a[0], b[0])
    if a[1] != b[1]:
        if a[1] and b[1] and a[1][0] == b[1][0]:
            changed += ["I/O register " + text for text in differing_keys(dict(a[1][1]), dict(b[1][1]))]
        else:
            changed.append("I/O register %s/%s" % (a[1][0] if a[1] else "none", b[1][0] if b[1] else "none"))
    return changed


def compare_lpf(report, lpf_a, lpf_b):
    for key in sorted(set(lpf_a) | set(lpf_b)):
        kind, name = key
        a, b = lpf_a.get(key), lpf_b.get(key)
        if a == b:
            report.item("same", "lpf", "%s %s" % (kind, name), a)
        else:
            report.item("DIFF", "lpf", "%s %s" % (kind, name), "A %s, B %s" % (a or "none", b or "none"))


def check_lpf_against_image(lpf, view, label):
    """The routed design must carry the pin file it is compared under."""
    problems = []
    for (kind, name), value in lpf.items():
        if kind not in ("LOCATE", "IOBUF"):
            continue
        entry = view["pins"].get(name)
        if entry is None:
            problems.append("%s has no pad for %s" % (label, name))
            continue
        attributes = entry[0]
        if kind == "LOCATE" and attributes.get("LOC") != value:
            problems.append("%s: %s at %s, pin file %s" % (label, name, attributes.get("LOC"), value))
        if kind == "IOBUF":
            for setting in value.split():
                field, wanted = setting.split("=", 1)
                if attributes.get(field) != wanted:
                    problems.append("%s: %s %s=%s, pin file %s" % (label, name, field, attributes.get(field),
                                                                     wanted))
    return problems


def compare_clocks(report, view_a, view_b):
    for name in sorted(set(view_a["clocks"]) | set(view_b["clocks"])):
        a, b = view_a["clocks"].get(name), view_b["clocks"].get(name)
        if a is None or b is None:
            only = "A" if b is None else "B"
            entry = a or b
            status = "variant" if variant_cell(name) else "DIFF"
            report.item(status, "clock", name, "%s at %s, only in image %s" % (entry[0], entry[1], only))
            continue
        changed = []
        if a[1] != b[1]:
            changed.append("site %s/%s" % (a[1], b[1]))
        if a[2] != b[2]:
            changed += differing_keys(dict(a[2]), dict(b[2]))
        status = "same"
        if changed:
            status = "variant" if variant_cell(name) else "DIFF"
        text = "%s at %s" % (a[0], a[1])
        if a[0] == "EHXPLLL":
            text += " from %s" % dict(a[2]).get("CLKI")
        report.item(status, "clock", name, ", ".join(changed) if changed else text)


def compare_regions(report, regions_a, regions_b):
    for name in sorted(set(regions_a) | set(regions_b)):
        a, b = regions_a.get(name), regions_b.get(name)
        report.item("same" if a == b else "DIFF", "region", name,
                    "x %d to %d, y %d to %d" % (a[0], a[2], a[1], a[3]) if a == b else "A %s, B %s" % (a, b))


def compare_floorplan_logs(report, log_a, log_b, view_a, view_b):
    counts_a, bindings_a, free_a = log_a
    counts_b, bindings_b, free_b = log_b
    report.item("info", "floorplan", "flip-flops left free", "A %d, B %d" % (len(free_a), len(free_b)))
    for name in sorted(set(counts_a) | set(counts_b)):
        report.item("info", "floorplan", "cells in region " + name, "A %s, B %s" % (
            counts_a.get(name, "none"), counts_b.get(name, "none")))
    for label, bindings, view in (("A", bindings_a, view_a), ("B", bindings_b, view_b)):
        for name, bel in bindings.items():
            if name.startswith("receive cells of link "):
                continue
            placed = view["clocks"].get(name)
            placed_bel = placed[1] if placed else view["bels"].get(name)
            if placed_bel != bel:
                report.item("DIFF", "floorplan", name, "log of %s binds %s, routed image has %s" % (
                    label, bel, placed_bel or "no such cell"))
    # Receive cells fixed by the floorplan sit on the same BELs in both images
    for link in sorted(set(view_a["receive"]) & set(view_b["receive"])):
        a, b = view_a["receive"][link], view_b["receive"][link]
        name = "receive cells of link %d" % link
        if a == b:
            report.item("same", "floorplan", name + " placed", "%d cells on the same BELs" % len(a))
        else:
            moved = sorted(cell for cell in set(a) | set(b) if a.get(cell) != b.get(cell))
            report.item("DIFF", "floorplan", name + " placed", "%s: A %s, B %s" % (
                moved[0], a.get(moved[0], "none"), b.get(moved[0], "none")))
    for name in sorted(set(bindings_a) | set(bindings_b)):
        a, b = bindings_a.get(name), bindings_b.get(name)
        if a == b:
            report.item("same", "floorplan", name, "bound to %s" % a)
        elif variant_cell(name):
            report.item("variant", "floorplan", name, "A %s, B %s" % (a or "none", b or "none"))
        else:
            report.item("DIFF", "floorplan", name, "A %s, B %s" % (a or "none", b or "none"))


def inside(bel, bounds):
    x, y, _ = location(bel)
    return bounds[0] <= x <= bounds[2] and bounds[1] <= y <= bounds[3]


def tiles_outside(bel, bounds):
    x, y, _ = location(bel)
    return max(bounds[0] - x, x - bounds[2], bounds[1] - y, y - bounds[3], 0)


# The static placer's legaliser leaves a few bound flip-flops one or two tiles
# past their region's edge, in a slice of the next region. They are listed,
# but only a flip-flop further out, or any block RAM outside, is a difference.
EDGE_TILES = 2


def compare_shell_placement(report, view_a, view_b, regions_a, regions_b, free_a, free_b,
                            region_of_a=None, region_of_b=None):
    for kind, group in (("rams", "ram"), ("flops", "flop")):
        names_a, names_b = set(view_a[kind]), set(view_b[kind])
        if kind == "rams":
            for name in sorted(names_a ^ names_b):
                report.item("DIFF", group, name, "only in image %s" % ("A" if name in names_a else "B"))
        else:
            report.item("info", group, "shell flip-flops", "%d in A, %d in B" % (len(names_a), len(names_b)))
        for label, view, regions, free, region_of in (("A", view_a, regions_a, free_a, region_of_a),
                                                      ("B", view_b, regions_b, free_b, region_of_b)):
            bounds = regions.get(SHELL_REGION)
            if bounds is None:
                raise CheckError("floorplan of %s has no region %s" % (label, SHELL_REGION))
            # A prefix that the floorplan keeps free (the SRAM test engine) is not bound
            bound = {name: bel for name, bel in view[kind].items()
                     if not name.startswith("u_clkrst.") and name not in free
                     and (region_of is None or region_of(name) is not None)}
            outside = sorted(name for name, bel in bound.items() if not inside(bel, bounds))
            if kind == "flops":
                edge = [name for name in outside if tiles_outside(bound[name], bounds) <= EDGE_TILES]
                for name in edge:
                    report.item("edge", group, name, "image %s places it at %s, at most two tiles outside region %s" % (
                        label, view[kind][name], SHELL_REGION))
                outside = [name for name in outside if name not in edge]
            for name in outside[:20]:
                report.item("DIFF", group, name, "image %s places it at %s, outside region %s" % (
                    label, view[kind][name], SHELL_REGION))
            if len(outside) > 20:
                report.item("DIFF", group, "%d more" % (len(outside) - 20), "outside region %s in %s" % (
                    SHELL_REGION, label))
            if not outside:
                report.item("same", group, "shell %s of %s" % (kind, label), "all %d bound inside region %s" % (
                    len(bound), SHELL_REGION))
    common = set(view_a["rams"]) & set(view_b["rams"])
    moved = sum(1 for name in common if view_a["rams"][name] != view_b["rams"][name])
    report.item("info", "ram", "shell block RAM sites", "%d of %d on other sites in B, free inside the region" % (
        moved, len(common)))


def main():
    parser = argparse.ArgumentParser(
        description="Compare the shell of two routed images: pins, I/O registers, clock cells, floorplan.")
    parser.add_argument("--routed-a", required=True, help="routed JSON of image A (nextpnr --write)")
    parser.add_argument("--routed-b", required=True, help="routed JSON of image B")
    parser.add_argument("--lpf-a", required=True, help="pin file used for image A")
    parser.add_argument("--lpf-b", required=True, help="pin file used for image B")
    parser.add_argument("--preplace-a", required=True, help="floorplan script run for image A")
    parser.add_argument("--preplace-b", required=True, help="floorplan script run for image B")
    parser.add_argument("--log-a", required=True, help="output of the floorplan script for image A")
    parser.add_argument("--log-b", required=True, help="output of the floorplan script for image B")
    args = parser.parse_args()

    report = Report()
    try:
        lpf_a, lpf_b = read_lpf(args.lpf_a), read_lpf(args.lpf_b)
        (regions_a, region_of_a), (regions_b, region_of_b) = read_regions(args.preplace_a), read_regions(args.preplace_b)
        log_a, log_b = read_preplace_log(args.log_a), read_preplace_log(args.log_b)
        view_a = shell_view(read_routed(args.routed_a), "A")
        view_b = shell_view(read_routed(args.routed_b), "B")

        for label, view in (("A", view_a), ("B", view_b)):
            settings = view["settings"]
            print("image %s: pin file %s, placer %s, router %s" % (
                label, settings.get("input/lpf", "?"), settings.get("placer", "?"), settings.get("router", "?")))
        problems = check_lpf_against_image(lpf_a, view_a, "A") + check_lpf_against_image(lpf_b, view_b, "B")
        for problem in problems:
            report.item("DIFF", "lpf", "routed against pin file", problem)

        compare_lpf(report, lpf_a, lpf_b)
        compare_pins(report, view_a, view_b)
        compare_clocks(report, view_a, view_b)
        compare_regions(report, regions_a, regions_b)
        compare_floorplan_logs(report, log_a, log_b, view_a, view_b)
        compare_shell_placement(report, view_a, view_b, regions_a, regions_b, log_a[2], log_b[2],
                                region_of_a, region_of_b)
    except CheckError as error:
        print("\n".join(report.lines))
        print("FAIL check_shell: %s" % error)
        return 1

    print("\n".join(report.lines))
    counts = {}
    for line in report.lines:
        key = (line.split()[0], line.split()[1])
        counts[key] = counts.get(key, 0) + 1
    for group in ("lpf", "pin", "clock", "region", "floorplan", "ram", "flop"):
        print("%-9s %4d same, %3d differ, %3d in slots 6 and 7 only, %3d near the region's edge" % (
            group, counts.get(("same", group), 0), counts.get(("DIFF", group), 0), counts.get(("variant", group), 0),
            counts.get(("edge", group), 0)))
    status = "FAIL" if report.differences else "PASS"
    compared = report.items - sum(n for (status_word, _), n in counts.items() if status_word in ("info", "edge"))
    print("%s check_shell: %d items compared, %d differ" % (status, compared, report.differences))
    return 1 if report.differences else 0


if __name__ == "__main__":
    sys.exit(main())
