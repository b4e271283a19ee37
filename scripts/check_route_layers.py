#!/usr/bin/env python3
"""Hold the routed signal wiring of a DEF to Metal1 to Metal5.

Usage: check_route_layers.py TECH_LEF DEF

Reads every routing statement of the DEF's NETS section (wires, patches and
vias) and fails if any lies on a layer above Metal5 or outside the routing
layers. Vias are resolved to their layers from the DEF's VIAS section and the
technology LEF. The supply grid (SPECIALNETS) and the pin shapes (PINS) are
not signal wiring; the pin shapes are counted per layer and reported only.
Any token that the parser does not know, a missing section or a via without
a definition fails the check. So does a DEF that is not read to its end: a
section whose statement count differs from the count it declares, or a file
that does not end in END DESIGN.
"""

import re
import sys
from collections import Counter

ALLOWED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    print(f"route layers: {message}")
    print("ROUTE LAYERS FAIL")
    sys.exit(1)


def lef_vias(path):
    """Map each VIA of a LEF to the layers it names."""
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = []
            elif name is not None and words[0].upper() == "LAYER" and len(words) >= 2:
                vias[name].append(words[1].rstrip(";"))
            elif name is not None and words[0].upper() == "END" and len(words) >= 2 and words[1] == name:
                name = None
    return vias


def section(text, keyword):
    """The body of a DEF section and the statement count that it declares."""
    match = re.search(rf"^\s*{keyword} (\d+) ;(.*?)^\s*END {keyword}\b", text, re.S | re.M)
    if not match:
        return None
    body = match.group(2)
    statements = sum(1 for statement in body.split(";") if statement.strip())
    if statements != int(match.group(1)):
        fail(f"the {keyword} section declares {match.group(1)} statements and holds {statements}")
    return body


def main():
    if len(sys.argv) != 3:
        fail("usage: check_route_layers.py TECH_LEF DEF")
    tech_lef, def_path = sys.argv[1:]
    try:
        vias = lef_vias(tech_lef)
        with open(def_path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read an input: {error}")
    if not vias:
        fail(f"no VIA in {tech_lef}")
    if not re.search(r"^\s*END DESIGN\s*$", text.rstrip().rsplit("\n", 1)[-1]):
        fail("the DEF does not end in END DESIGN: it was not read to its end")
    print(f"route layers: {def_path}, vias from {tech_lef} and the DEF, allowed {ALLOWED[0]} to {ALLOWED[-1]}")

    via_text = section(text, "VIAS")
    if via_text is not None:
        for statement in via_text.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                if statement.strip():
                    fail(f"unparsed VIAS statement: {statement.strip()[:80]}")
                continue
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
            if layers:
                vias[match.group(1)] = list(layers.groups())
            else:
                rects = re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", match.group(2))
                if not rects:
                    fail(f"via {match.group(1)} names no layer")
                vias[match.group(1)] = rects

    pin_text = section(text, "PINS")
    if pin_text is None:
        fail("the DEF has no PINS section")
    pin_layers = Counter(re.findall(r"\+\s*LAYER\s+(\S+)", pin_text))

    net_text = section(text, "NETS")
    if net_text is None:
        fail("the DEF has no NETS section")

    wires = Counter()
    via_uses = Counter()
    bad = []
    nets = 0
    for statement in net_text.split(";"):
        if not statement.strip():
            continue
        nets += 1
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] != "-":
            fail(f"unparsed NETS statement: {statement.strip()[:80]}")
        net = tokens[1]
        index = 2
        layer = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = tokens[index + 1]
                index += 2
                wires[layer] += 1
                if layer not in ALLOWED:
                    bad.append(f"{net}: wire on {layer}")
                continue
            if layer is None:
                # The connection list and net attributes before the routing
                index += 1
                continue
            if token == "(":
                close = tokens.index(")", index)
                index = close + 1
            elif token in ("RECT", "VIRTUAL"):
                close = tokens.index(")", index)
                index = close + 1
            elif token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "+":
                # A net attribute after the routing ends this net's wiring
                layer = None
                index += 1
            elif token in vias:
                via_uses[token] += 1
                outside = [name for name in vias[token] if name.startswith(("Metal", "TopMetal")) and name not in ALLOWED]
                if outside:
                    bad.append(f"{net}: via {token} to {', '.join(outside)}")
                index += 1
            else:
                fail(f"net {net}: unknown token {token} in its routing")

    print(f"route layers: {nets} nets, wire statements by layer: " + ", ".join(f"{name} {count}" for name, count in sorted(wires.items())))
    print("route layers: vias used: " + ", ".join(f"{name} {count}" for name, count in sorted(via_uses.items())))
    print("route layers: port pin shapes by layer (not signal wiring): " + ", ".join(f"{name} {count}" for name, count in sorted(pin_layers.items())))
    if nets == 0 or not wires:
        fail("the NETS section holds no routing")
    if bad:
        for line in bad[:20]:
            print(f"route layers: outside {ALLOWED[0]} to {ALLOWED[-1]}: {line}")
        fail(f"{len(bad)} wires or vias outside {ALLOWED[0]} to {ALLOWED[-1]}")
    print(f"route layers: every signal wire and via lies on {ALLOWED[0]} to {ALLOWED[-1]}")
    print("ROUTE LAYERS PASS")


if __name__ == "__main__":
    main()
