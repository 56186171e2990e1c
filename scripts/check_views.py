import os
import re
import shutil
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
declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", module.group(2), re.M)
for direction, msb, lsb, name in declarations:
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

# Liberty: each corner loads in OpenSTA with the LEF's pins
# Each view is also read as a board would use it, as one instance under a top with the chip's
# own ports and timed with the handed-over functional SDC. Every warning fails, because OpenSTA
# reports a disabled arc or a generated clock without a source path only as a warning.
cell_corners = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
dac_outputs = sorted((name for name in ports if name.startswith("dac_d[")), key=lambda name: int(name[6:-1]))
dac_outputs.append("dac_clk")
if len(dac_outputs) != 15 or any(ports.get(name) != "output" for name in dac_outputs):
    fail_now(f"netlist has no 14 dac_d outputs and dac_clk: {dac_outputs}")

workspace = tempfile.mkdtemp()
board = os.path.join(workspace, "board.v")
with open(board, "w") as verilog:
    names = [name for _, _, _, name in declarations]
    verilog.write(f"module board ({', '.join(names)});\n")
    for direction, msb, lsb, name in declarations:
        width = f"[{msb}:{lsb}] " if msb else ""
        verilog.write(f"  {direction} {width}{name};\n")
    verilog.write(f"  {design} chip ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")

# the path search levelizes the graph, so the arcs are listed after it with their loops marked
cell_library = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
for corner in corners:
    library = f"{design}_{corner}"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_liberty {{{cell_library}/sg13g2_stdcell_{cell_corners[corner]}.lib}}\n"
                     f"read_liberty {{{files[f'lib {corner}']}}}\n"
                     f"foreach pin [get_lib_pins -of_objects [get_lib_cells {library}/{design}]] {{\n"
                     "  puts \"pin [get_property $pin name] [get_property $pin direction]\"\n"
                     "}\n"
                     f"read_verilog {{{board}}}\n"
                     "link_design board\n"
                     "set ::clock_tree_built 1\n"
                     f"read_sdc {{{files['sdc func']}}}\n"
                     "foreach min_max {max min} {\n"
                     "  foreach path [find_timing_paths -to [get_ports {dac_d[*]}] -path_delay $min_max"
                     " -group_path_count 100 -endpoint_path_count 1] {\n"
                     "    puts \"path $min_max [get_full_name [get_property $path endpoint]]"
                     " [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]"
                     " [get_property $path slack]\"\n"
                     "  }\n"
                     "}\n"
                     f"foreach pin {{{' '.join('{' + name + '}' for name in dac_outputs)}}} {{\n"
                     "  foreach edge [concat {*}[get_timing_edges -to [get_pins chip/$pin]]] {\n"
                     "    set from [get_property $edge from_pin]\n"
                     "    puts \"arc $pin [get_full_name $from] [get_property $from direction] [$edge is_disabled_loop]\"\n"
                     "  }\n"
                     "}\n"
                     "puts loaded\n")
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail_now(f"OpenSTA timed out on {library}.lib")
    os.unlink(script.name)
    output = (run.stdout + run.stderr).splitlines()
    if run.returncode != 0 or "loaded" not in output:
        failures.append(f"OpenSTA run on {library}.lib failed (exit {run.returncode}): {output[-1:]}")
        continue

    warnings = []
    unparsed = []
    lib_pins = {}
    arcs = {name: [] for name in dac_outputs}
    slacks = {"max": {}, "min": {}}
    for line in output:
        words = line.split()
        if not words or line == "loaded":
            continue
        if words[0].startswith(("Warning", "Error")):
            warnings.append(line)
        elif words[0] == "pin" and len(words) == 3:
            lib_pins[words[1]] = words[2]
        elif words[0] == "arc" and len(words) == 5 and words[1] in arcs:
            arcs[words[1]].append((words[2].removeprefix("chip/"), words[3], words[4] == "1"))
        elif words[0] == "path" and len(words) == 6 and words[1] in slacks:
            slacks[words[1]][words[2]] = (words[3], words[4], float(words[5]))
        else:
            unparsed.append(line)
    lib_bits = bits(lib_pins)
    print(f"{library}: {len(lib_bits)} pins, {len(warnings)} warnings")
    for warning in warnings:
        print(f"  {warning}")
    if warnings:
        failures.append(f"{library}: {len(warnings)} OpenSTA warnings, first: {warnings[0]}")
    if unparsed:
        failures.append(f"{library}: unparsed OpenSTA output: {unparsed[:3]}")
    missing = sorted(set(pins) - lib_bits)
    extra = sorted(lib_bits - set(pins))
    wrong = sorted(name for name in set(pins) & lib_bits if pins[name]["direction"].lower() != lib_pins[name])
    if missing:
        failures.append(f"LEF pins not in {library}: {', '.join(missing[:5])}")
    if extra:
        failures.append(f"{library} pins not in the LEF: {', '.join(extra[:5])}")
    if wrong:
        failures.append(f"direction differs between LEF and {library}: {', '.join(wrong[:5])}")

    # DAC outputs: arcs from adc_clk that the graph keeps
    usable = {name: [arc for arc in arcs[name] if arc[0] == "adc_clk" and arc[1] == "input" and not arc[2]]
              for name in dac_outputs}
    print(f"  DAC outputs with arcs from adc_clk: {sum(1 for name in dac_outputs if usable[name])} of "
          f"{len(dac_outputs)}, {sum(len(arcs[name]) for name in dac_outputs)} arcs, "
          f"{sum(len(usable[name]) for name in dac_outputs)} in use")
    for name in dac_outputs:
        for arc in arcs[name]:
            if arc not in usable[name]:
                print(f"  {name}: arc from {arc[0]} ({arc[1]}{', disabled as a loop' if arc[2] else ''})")
    unusable = [name for name in dac_outputs if not usable[name]]
    if unusable:
        failures.append(f"{library}: no usable arc from adc_clk to {', '.join(unusable[:5])}")

    # DAC data timed against dac_clk in the board run
    for min_max in ("max", "min"):
        timed = {port: path for port, path in slacks[min_max].items() if path[:2] == ("adc_clk", "dac_clk")}
        untimed = [name for name in dac_outputs[:-1] if name not in timed]
        if timed:
            worst = min(timed, key=lambda port: timed[port][2])
            print(f"  board run {'setup' if min_max == 'max' else 'hold'}: {len(timed)} dac_d pins timed "
                  f"from adc_clk to dac_clk, worst {timed[worst][2]:.3f} ns at {worst}")
        if untimed:
            failures.append(f"{library}: {min_max} path from adc_clk to dac_clk missing at {', '.join(untimed[:5])}")

shutil.rmtree(workspace)

if failures:
    fail_now("; ".join(failures))
print(f"PASS check_views: outline {gds_box.width():.3f} x {gds_box.height():.3f} um in LEF and GDS, "
      f"{len(pins)} LEF pins in the GDS, {len(signals)} in the netlist, Liberty {', '.join(corners)} loaded "
      f"without warnings, every DAC output with arcs from adc_clk")
