import os
import sys

import odb
from openroad import Design, Tech

# The router moves the wires of neighbouring nets, the clock nets among them,
# even when they are marked FIXED or dont_touch. So the patch is routed in a
# scratch copy of the block in which every other net's wires are special
# wires, which the router only avoids, and only the patched nets' wires are
# copied back into the block.
ROUTE_THREADS = 4
results = os.environ["RESULTS_DIR"]
connected = f"{results}/6_patch_connected.odb"
with open(f"{results}/patch_nets.txt") as stream:
    patch_names = stream.read().split()


def fail(message):
    print(f"route_patch: {message}")
    sys.exit(1)


# HELD WIRES
# A wire's segments and vias come from its path shapes. The router's
# patches (RECT, against the statement's point) are read from the DEF, since
# the odb Python interface cannot return them.
def read_patches(path):
    found = {}
    name = None
    in_nets = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                words = line.split()
                if words and words[0] == "-":
                    name = words[1]
                if "RECT" in words:
                    at = words.index("RECT")
                    starts = [index for index, word in enumerate(words[:at]) if word in ("NEW", "ROUTED")]
                    if not starts or at < 4 or words[at - 4] != "(" or words[at - 1] != ")" or words[at + 1] != "(":
                        fail(f"unparsed patch in net {name}: {line.strip()}")
                    layer = words[starts[-1] + 1]
                    x, y = int(words[at - 3]), int(words[at - 2])
                    left, bottom, right, top = (int(value) for value in words[at + 2:at + 6])
                    found.setdefault(name, []).append((layer, x, y, left, bottom, right, top))
    return found


def hold(net):
    wire = net.getWire()
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    count = 0
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
            count += 1
    for layer, x, y, left, bottom, right, top in patches.get(net.getName(), []):
        odb.dbSBox_create(special, tech_layers[layer], x + left, y + bottom, x + right, y + top, "NONE")
        count += 1
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.clearTracks()
    net.setSpecial()
    return count


# The scratch block is read from DEF: read from the database, the router
# crashed as it wrote its pin access points back (dbITerm::setAccessPoint).
tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
scratch = Design(tech)
scratch.readDef(f"{results}/6_patch_connected.def")
block = scratch.getBlock()
tech_layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
patches = read_patches(f"{results}/6_patch_connected.def")
patch = [block.findNet(name) for name in patch_names]
if None in patch:
    fail("a patched net is missing from the block")
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in patch_names or net.getWire() is None:
        continue
    shapes += hold(net)
    held += 1
for net in patch:
    net.clearGuides()
    net.clearTracks()
print(f"route_patch: {held} nets held as {shapes} special shapes, {len(patch)} nets to route")

# ROUTING
# The flow's layer range and global-route adjustments, then the stock
# detailed router on the patched nets alone.
# The router's result depends on its thread count, so the count is pinned.
scratch.evalTclString(f"set_thread_count {ROUTE_THREADS}")
scratch.evalTclString(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
scratch.evalTclString(f"source {os.environ['MPR_ROOT']}/flow/pre_global_route.tcl")
scratch.evalTclString(f"global_route -verbose -congestion_report_file {os.environ['REPORTS_DIR']}/congestion_patch.rpt")
scratch.evalTclString(f"detailed_route -output_drc {os.environ['REPORTS_DIR']}/5_patch_drc.rpt -verbose 1")
for net in patch:
    if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
        fail(f"net {net.getName()} was not routed")

# COPY INTO THE BLOCK
# The block is read again, untouched by the conversion above, and each
# patched net gets its new wire, op by op. Junctions are renumbered, vias
# are found by name, and the router's patches come in order from the
# scratch block's DEF.
odb.write_def(block, f"{results}/6_patch_routed.def")
routed_patches = read_patches(f"{results}/6_patch_routed.def")
target_db = odb.dbDatabase.create()
odb.read_db(target_db, connected)
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()


def copy_wire(source_net, target_net):
    if target_net.getWire() is not None:
        fail(f"net {target_net.getName()} is routed in the block already")
    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    junctions = {}
    rects = list(routed_patches.get(source_net.getName(), []))
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation == odb.dbWireDecoder.PATH:
            encoder.newPath(target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif operation == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif operation == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif operation == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif operation == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif operation == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif operation == odb.dbWireDecoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(f"technology via {decoder.getTechVia().getName()} is missing")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif operation == odb.dbWireDecoder.VIA:
            via = target.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"via {decoder.getVia().getName()} is missing from the block")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif operation == odb.dbWireDecoder.RECT:
            if not rects:
                fail(f"wire of {source_net.getName()} has more patches than its DEF")
            encoder.addRect(*rects.pop(0)[3:])
        elif operation == odb.dbWireDecoder.ITERM:
            source = decoder.getITerm()
            encoder.addITerm(target.findInst(source.getInst().getName()).findITerm(source.getMTerm().getName()))
        elif operation == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"wire of {source_net.getName()} holds op {operation}, which the copy does not know")
    encoder.end()
    if rects:
        fail(f"wire of {source_net.getName()} has fewer patches than its DEF")


for net in patch:
    if net.getWire() is not None:
        copy_wire(net, target.findNet(net.getName()))
odb.write_db(target_db, f"{results}/6_1_fill.odb")
print(f"route_patch: wires of {len(patch)} nets copied into {results}/6_1_fill.odb")
