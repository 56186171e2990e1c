import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

design = "ramie_chip"
corners = ("slow", "typ", "fast")
failures = []


def fail_now(message):
    print(f"FAIL check_views: {message}")
    sys.exit(1)


def bits(names):
    return {name for name in names if not any(other.startswith(name + "[") for other in names)}


if len(sys.argv) != 2:
    fail_now("usage: check_views.py VIEWS_FOLDER")
views = sys.argv[1]

# every view present
files = {kind: os.path.join(views, f"{design}.{kind}") for kind in ("gds", "lef", "v")}
for corner in corners:
    files[f"lib {corner}"] = os.path.join(views, f"{design}_{corner}.lib")
    files[f"spef {corner}"] = os.path.join(views, f"{design}_{corner}.spef")
for mode in ("func", "shift", "common"):
    files[f"sdc {mode}"] = os.path.join(views, f"ramie_{mode}.sdc")
for kind, path in files.items():
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail_now(f"{kind} view {path} missing or empty")
for corner in corners:
    with open(files[f"spef {corner}"]) as spef:
        head = spef.read(4096)
    if not head.startswith("*SPEF") or f'*DESIGN "{design}"' not in head:
        failures.append(f"spef {corner} has no SPEF header for {design}")

# LEF: outline and pins
outline = None
origin = (0.0, 0.0)
pins = {}
pin = None
layer = None
with open(files["lef"]) as lef:
    for line in lef:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and words[1] != design:
            failures.append(f"LEF macro {words[1]}, expected {design}")
        elif words[0] == "SIZE" and pin is None:
            outline = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and pin is None:
            origin = (-float(words[1]), -float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
        elif pin and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0].lower()] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["rects"].append((layer, db.DBox(*map(float, words[1:5]))))
        elif pin and words[:2] == ["END", pin]:
            pin = None
if outline is None or not pins:
    fail_now("LEF has no SIZE or no pins")
lef_box = db.DBox(origin[0], origin[1], origin[0] + outline[0], origin[1] + outline[1])
signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

# GDS: one top cell, its outline, seal ring and fill
layout = db.Layout()
layout.read(files["gds"])
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail_now(f"GDS top cells {tops}, expected {design}")
top = layout.top_cell()
gds_box = top.dbbox()
print(f"outline LEF {lef_box}  GDS {gds_box}")
if gds_box != lef_box:
    failures.append(f"GDS outline {gds_box} differs from the LEF's {lef_box}")
if layout.cell("sealring") is None:
    failures.append("GDS has no seal ring cell")
fill_layers = sorted({layout.get_info(index).layer for cell in layout.each_cell()
                      for index in layout.layer_indexes()
                      if layout.get_info(index).datatype == 22 and not cell.shapes(index).is_empty()})
print(f"fill on GDS layers {', '.join(map(str, fill_layers))}")
if not fill_layers:
    failures.append("GDS has no fill")

# GDS: a label and a pin shape inside every LEF pin rectangle, by the platform's layer map
label_layers = {}
pin_layers = {}
with open(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")) as layer_map:
    for line in layer_map:
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            label_layers[words[1][:-4]] = layout.layer(int(words[2]), int(words[3]))
        elif len(words) == 4 and words[1] == "PIN,LEFPIN":
            pin_layers[words[0]] = layout.layer(int(words[2]), int(words[3]))
unmatched = []
for name, pin in sorted(pins.items()):
    if not pin["rects"]:
        unmatched.append(f"{name} (no LEF rectangle)")
    for layer, box in pin["rects"]:
        if layer not in label_layers or layer not in pin_layers:
            unmatched.append(f"{name} on {layer} (not in the layer map)")
            continue
        search = box.to_itype(layout.dbu)
        labels = [shape for shape in top.shapes(label_layers[layer]).each_touching(search)
                  if shape.is_text() and shape.text_string == name]
        shapes = [shape for shape in top.shapes(pin_layers[layer]).each_touching(search)
                  if not shape.is_text()]
        if not labels or not shapes:
            unmatched.append(f"{name} at {box} on {layer}")
print(f"LEF pins {len(pins)} ({len(signals)} signal), each with a GDS label and pin shape: "
      f"{len(pins) - len({entry.split()[0] for entry in unmatched})}")
if unmatched:
    failures.append(f"LEF pins without GDS label or pin shape: {', '.join(unmatched[:5])}")

# netlist: the top module's ports against the LEF's signal pins
# The netlist is written without supply ports, so VDD, VSS, IOVDD and IOVSS are checked in
# the GDS and Liberty only.
with open(files["v"]) as netlist:
    text = netlist.read()
module = re.search(rf"^module {design} \((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if module is None:
    fail_now(f"netlist has no module {design}")
ports = {}
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);",
                                            module.group(2), re.M):
    if msb:
        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
            ports[f"{name}[{bit}]"] = direction
    else:
        ports[name] = direction
print(f"netlist ports {len(ports)}")
missing = sorted(signals - set(ports))
extra = sorted(set(ports) - signals)
wrong = sorted(name for name in signals & set(ports) if pins[name]["direction"].lower() != ports[name])
if missing:
    failures.append(f"LEF pins not in the netlist: {', '.join(missing[:5])}")
if extra:
    failures.append(f"netlist ports not in the LEF: {', '.join(extra[:5])}")
if wrong:
    failures.append(f"direction differs between LEF and netlist: {', '.join(wrong[:5])}")

# Liberty: each corner loads in OpenSTA and has the LEF's pins
for corner in corners:
    library = f"{design}_{corner}"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_liberty {{{files[f'lib {corner}']}}}\n"
                     f"foreach pin [get_lib_pins -of_objects [get_lib_cells {library}/{design}]] {{\n"
                     "  puts \"pin [get_property $pin name] [get_property $pin direction]\"\n"
                     "}\n"
                     "puts loaded\n")
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                         capture_output=True, text=True, timeout=300)
    os.unlink(script.name)
    output = run.stdout + run.stderr
    if run.returncode != 0 or "loaded" not in output.split():
        failures.append(f"{library}.lib does not load in OpenSTA: {output.strip().splitlines()[-1:]}")
        continue
    warnings = [line for line in output.splitlines() if line.startswith("Warning")]
    lib_pins = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "pin":
            lib_pins[words[1]] = words[2]
    lib_bits = bits(lib_pins)
    print(f"{library}: {len(lib_bits)} pins, {len(warnings)} warnings")
    for warning in warnings:
        print(f"  {warning}")
    missing = sorted(set(pins) - lib_bits)
    extra = sorted(lib_bits - set(pins))
    wrong = sorted(name for name in set(pins) & lib_bits if pins[name]["direction"].lower() != lib_pins[name])
    if missing:
        failures.append(f"LEF pins not in {library}: {', '.join(missing[:5])}")
    if extra:
        failures.append(f"{library} pins not in the LEF: {', '.join(extra[:5])}")
    if wrong:
        failures.append(f"direction differs between LEF and {library}: {', '.join(wrong[:5])}")

if failures:
    fail_now("; ".join(failures))
print(f"PASS check_views: outline {gds_box.width():.3f} x {gds_box.height():.3f} um in LEF and GDS, "
      f"{len(pins)} LEF pins in the GDS, {len(signals)} in the netlist, Liberty {', '.join(corners)} loaded")
