# Trial for runs/clock_hold_trial.rst: route the touched nets of the top's B
# ECO with every clock net held as fixed wiring.
# usage: openroad -python -no_splash -exit -threads 12 hold_clock_route.py PRE_ROUTE.odb OUT_DIR
# PRE_ROUTE.odb is the first pass's database before its router
# (eco_pass1_pre_route.odb of B's results): the touched nets have guides and
# no wires. Each clock net with wires gets its wire's shapes as special
# wiring, its wire detached and the net made special, so that the router sees
# the clock wiring as fixed shapes and cannot rip it; after the router the
# special wiring is removed and each wire attached again to its net. The
# router's report and the routed database go to OUT_DIR.
import sys
import odb
from openroad import Design, Tech

pre_route, out = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(pre_route)
block = design.getBlock()

held = []
shapes = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.isSpecial() or net.getWire() is None:
        continue
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    found = []
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            found.append(path_shape.shape)
    for shape in found:
        if shape.isVia():
            via = shape.getTechVia()
            if via is None:
                via = shape.getVia()
            x, y = shape.getViaXY()
            odb.dbSBox_create(swire, via, x, y, "NONE")
        else:
            box = shape.getBox()
            odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
        shapes += 1
    guides = [(g.getLayer(), g.getViaLayer(), g.getBox(), g.isCongested(), g.isJumper(), g.isConnectedToTerm())
              for g in net.getGuides()]
    net.clearGuides()
    wire.detach()
    net.setSpecial()
    held.append((net, wire, swire, guides))
print(f"TRIAL held {len(held)} clock nets as special wiring, {shapes} shapes", flush=True)

design.evalTclString("set_thread_count 12")
design.evalTclString("set_routing_layers -signal M2-M7")
routed = design.evalTclString(f"if {{[catch {{detailed_route -output_drc {out}/route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1}} message]}} {{puts \"TRIAL router stopped: $message\"; exit 1}}")

for net, wire, swire, guides in held:
    odb.dbSWire_destroy(swire)
    net.clearSpecial()
    wire.attach(net)
    for layer, via_layer, box, congested, jumper, to_term in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(to_term)
changed = sum(1 for net, wire, swire, guides in held if net.getWire() is None)
print(f"TRIAL clock wires attached again; nets left without a wire: {changed}", flush=True)
design.writeDb(f"{out}/routed.odb")
print("TRIAL written", flush=True)
