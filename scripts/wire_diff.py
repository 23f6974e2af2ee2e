# Nets whose routes differ between two databases (before and after an ECO)
# openroad -python -exit scripts/wire_diff.py, with BEFORE and AFTER (two
# .odb files) in the environment. A net counts as routed again when its
# wire's length, via count or patch count changed, or when it is new.
import os
import sys

import odb
import openroad


def fail(message):
    print(f"WIRES FAIL: {message}")
    sys.exit(1)


def routes(path):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    block = design.getBlock()
    found = {}
    decoder = odb.dbWireDecoder
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        wire = net.getWire()
        reader = odb.dbWireDecoder()
        reader.begin(wire)
        vias = patches = 0
        while True:
            op = reader.next()
            if op == decoder.END_DECODE:
                break
            if op in (decoder.TECH_VIA, decoder.VIA):
                vias += 1
            elif op == decoder.RECT:
                patches += 1
        found[net.getName()] = (wire.getLength(), vias, patches)
    return found


for name in ("BEFORE", "AFTER"):
    if not os.path.isfile(os.environ.get(name, "")):
        fail(f"{name} is not a readable database")
before = routes(os.environ["BEFORE"])
after = routes(os.environ["AFTER"])
if not before or not after:
    fail("a database has no routed signal nets")
new = [name for name in after if name not in before]
changed = [name for name in after if name in before and after[name] != before[name]]
gone = [name for name in before if name not in after]
print(f"WIRES: {len(after)} routed signal nets after, {len(before)} before")
print(f"WIRES: {len(new)} new nets, {len(changed)} nets with changed routes, {len(gone)} nets gone")
print(f"WIRES: nets routed again {len(new) + len(changed)}")
