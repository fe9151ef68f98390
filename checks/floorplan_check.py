# Floorplan check

import argparse
import fnmatch
import os
import subprocess

from openroad import Design, Tech

# Utilization may differ from the target by this many points
UTILIZATION_TOLERANCE = 1.0
# The outline may differ from its aspect ratio by this fraction
ASPECT_TOLERANCE = 0.001
# Widest channel between neighbouring partitions, in um
MAX_CHANNEL = 12.0

parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan targets.")
parser.add_argument("--level", required=True, help="pba_partition or tabor_pba")
parser.add_argument("--odb", help="placed database")
parser.add_argument("--def", dest="def_file", help="placed DEF, read with the kit LEFs")
parser.add_argument("--lef", action="append", default=[], help="extra LEF for a DEF (a block abstract)")
parser.add_argument("--hierarchy", help="instance paths and modules written by synthesis")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"floorplan_check: FAIL {message}")


# Read the level's settings through Tcl
def read_settings(level):
    script = f"""
source flow/{level}.tcl
foreach name {{max_layer macro_halo macro_pin_halo}} {{ puts "$name [set $name]" }}
foreach name {{core_utilization aspect_ratio}} {{
  if {{[info exists $name]}} {{ puts "$name [set $name]" }}
}}
puts "sram_masters $sram_masters"
dict for {{role rule}} $macro_roles {{
  puts "role $role [dict get $rule master] [list [dict get $rule unit]] [dict get $rule orient]"
}}
foreach {{group side patterns}} $pin_groups {{ puts "pins $side $patterns" }}
foreach {{layer strap}} $grid_straps {{ puts "strap $layer" }}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {"roles": [], "pins": [], "straps": []}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(" ")
        if key == "role":
            role, master, unit, orient = value.split()
            settings["roles"].append((role, master, unit.strip("{}"), orient))
        elif key == "pins":
            side, *patterns = value.split()
            # A bus bit such as {scan_out[0]} is a literal name, so its brackets are escaped for fnmatch
            patterns = [pattern.strip("{}").replace("[", "[[]") for pattern in patterns]
            settings["pins"].append((side, patterns))
        elif key == "strap":
            settings["straps"].append(value)
        elif key in ("max_layer", "sram_masters"):
            settings[key] = value if key == "max_layer" else value.split()
        else:
            settings[key] = float(value)
    return settings


settings = read_settings(args.level)
print(f"floorplan_check: {args.level}, settings from flow/{args.level}.tcl")

# Read the layout
tech = Tech()
if args.odb:
    design = Design(tech)
    design.readDb(args.odb)
else:
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] \
        + [f"{name}.lef" for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256")]
    for lef in [os.path.join(platform, name) for name in lefs] + args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
block = design.getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
core = block.getCoreArea()
layers = design.getTech().getDB().getTech()


def um(value):
    return value / dbu


def level_of(layer_name):
    return layers.findLayer(layer_name).getRoutingLevel()


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
print(f"floorplan_check: die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, {len(macros)} macros")

# Macro orientation by role
unit_of = {}
if args.hierarchy:
    with open(args.hierarchy) as table:
        for line in table:
            path, module = line.split()
            if "." not in path:
                unit_of[path] = module
for inst in macros:
    name = inst.getName()
    scope = name.split(".")[0]
    unit = unit_of.get(scope, "") if "." in name else ""
    rules = [rule for rule in settings["roles"] if rule[1] == inst.getMaster().getName() and rule[2] == unit]
    if not rules:
        fail(f"macro {name} ({inst.getMaster().getName()}) has no role in the plan")
    elif inst.getOrient() != rules[0][3]:
        fail(f"macro {name} ({rules[0][0]}) is {inst.getOrient()}, the plan says {rules[0][3]}")

# Pins on their sides
edges = {"west": lambda box: box.xMin() == die.xMin(), "east": lambda box: box.xMax() == die.xMax(),
         "south": lambda box: box.yMin() == die.yMin(), "north": lambda box: box.yMax() == die.yMax()}
max_level = level_of(settings["max_layer"])
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    sides = [side for side, patterns in settings["pins"] if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"pin {name} is not placed")
        continue
    for box in boxes:
        if sides and not edges[sides[0]](box):
            fail(f"pin {name} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) is off the {sides[0]} edge")
        if box.getTechLayer().getRoutingLevel() > max_level:
            fail(f"pin {name} is on {box.getTechLayer().getName()}, above {settings['max_layer']}")

# Pins clear of the supply straps on their layer, which reach the die edge
PIN_STRAP_CLEARANCE = 0.048
straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia():
                straps.append((net.getName(), wire.getTechLayer().getName(), wire))
clearance = round(PIN_STRAP_CLEARANCE * dbu)
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for box in [box for pin in term.getBPins() for box in pin.getBoxes()]:
        layer = box.getTechLayer().getName()
        for net_name, strap_layer, wire in straps:
            if strap_layer == layer and box.xMin() < wire.xMax() + clearance and \
                    wire.xMin() - clearance < box.xMax() and box.yMin() < wire.yMax() + clearance and \
                    wire.yMin() - clearance < box.yMax():
                fail(f"pin {term.getName()} is within {PIN_STRAP_CLEARANCE} um of a {net_name} strap on {layer}")

# Keep-outs: no row within the halo of a macro, and a blockage on each SRAM pin edge
halo = round(settings["macro_halo"] * dbu)
pin_halo = round(settings["macro_pin_halo"] * dbu)
rows = [row.getBBox() for row in block.getRows()]
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
for inst in macros:
    box = inst.getBBox()
    for row in rows:
        if row.xMin() < box.xMax() + halo and box.xMin() - halo < row.xMax() and \
                row.yMin() < box.yMax() + halo and box.yMin() - halo < row.yMax():
            fail(f"macro {inst.getName()} has a row inside its {settings['macro_halo']} um keep-out")
            break
    if inst.getMaster().getName() not in settings["sram_masters"]:
        continue
    west_pins = inst.getOrient() in ("R0", "MX")
    edge = box.xMin() - pin_halo if west_pins else box.xMax()
    covered = any(b.xMin() <= edge and b.xMax() >= edge + pin_halo and b.yMin() <= box.yMin() and
                  b.yMax() >= box.yMax() for b in blockages)
    if not covered:
        fail(f"macro {inst.getName()} has no {settings['macro_pin_halo']} um keep-out on its pin edge")

# Routing layers: signals to the level's top layer, supplies to the grid's
routing_level = block.getMaxRoutingLayer()
if routing_level > max_level:
    fail(f"signal routing is allowed up to level {routing_level}, above {settings['max_layer']}")
supply_level = max(level_of(layer) for layer in settings["straps"])
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    limit = supply_level if supply else max_level
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None and layer.getRoutingLevel() > limit:
                fail(f"net {net.getName()} has a wire on {layer.getName()}, above its limit")
                break

# Utilization of a partition: cells, taps and macros over the core
if "core_utilization" in settings:
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.isPlaced())
    utilization = 100.0 * area / (core.dx() * core.dy())
    target = 100.0 * settings["core_utilization"]
    print(f"floorplan_check: utilization {utilization:.1f}%, target {target:.0f}% within {UTILIZATION_TOLERANCE} point")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.1f}% is not {target:.0f}%")

# Outline and channels of the top
partitions = sorted((inst.getBBox() for inst in macros if inst.getMaster().getName() == "pba_partition"),
                    key=lambda box: box.xMin())
if partitions:
    ratio = die.dx() / die.dy()
    print(f"floorplan_check: outline {um(die.dx()):.3f} x {um(die.dy()):.3f} um, ratio {ratio:.4f}")
    if abs(ratio / settings["aspect_ratio"] - 1.0) > ASPECT_TOLERANCE:
        fail(f"outline ratio {ratio:.4f} is not {settings['aspect_ratio']}")
    for west, east in zip(partitions, partitions[1:]):
        channel = um(east.xMin() - west.xMax())
        print(f"floorplan_check: channel {channel:.3f} um")
        if channel > MAX_CHANNEL or channel < 0:
            fail(f"channel of {channel:.3f} um between partitions is over {MAX_CHANNEL} um")
        if east.yMin() != west.yMin():
            fail("partitions do not stand in one row")

# Leave without the interpreter's cleanup, which only lists the Rect objects
# that the odb wrappers never free
if failures:
    print(f"floorplan_check: {len(failures)} failed", flush=True)
    os._exit(1)
print("floorplan_check: all passed", flush=True)
os._exit(0)
