import os
import re

import pya

top_name = "rendezvous_engine"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = in_def  # noqa: F821, from klayout -rd
gds_path = out_gds  # noqa: F821, from klayout -rd
macros = ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_32x46", "fakeregfile_64x64"]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# The SRAMs have a LEF and no layout, so they stay empty cells.
allow_empty = re.compile(r"fake.*")

# READ THE DEF
# The platform's .lyt carries the layer map. Its LEF paths count from the DEF's folder, and a DEF
# read from elsewhere silently loses its vias, so every LEF is named here by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in macros]
# klayout -zz ends with status 0 after sys.exit, so every error here is raised instead.
for path in lefs:
    if not os.path.isfile(path):
        raise RuntimeError(f"missing LEF {path}")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# SEGMENT EXTENSIONS
# KLayout gives a run of DEF points one end extension, taken from its last point. A point with an
# explicit extension after a segment of the same run then cuts off that segment's default
# extension, and a few nanometres of metal are lost. Such a point starts a new wire from the point
# before it, so that every segment keeps its own extensions.
def split_runs(nets):
    out = []
    splits = 0
    in_route = False
    layer = None
    taper = False
    run = 0
    last = [None, None]
    tokens = re.findall(r"\(|\)|[^\s()]+", nets)
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "(" and in_route:
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            x = last[0] if values[0] == "*" else values[0]
            y = last[1] if values[1] == "*" else values[1]
            if len(values) == 3 and run >= 2:
                out += ["NEW", layer] + (["TAPER"] if taper else []) + ["(", last[0], last[1], ")"]
                splits += 1
                run = 1
            out += ["("] + values + [")"]
            last = [x, y]
            run += 1
            i = end + 1
            continue
        if token == "RECT" and in_route:
            # A patch, relative to the last point, which the run goes on from.
            end = tokens.index(")", i)
            out += tokens[i:end + 1]
            i = end + 1
            continue
        out.append(token)
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            in_route = True
            layer = tokens[i + 1]
            out.append(layer)
            taper = False
            run = 0
            i += 2
            continue
        if token == ";":
            out.append("\n")
            in_route = False
        elif token == "+":
            in_route = False
        elif in_route and token == "TAPER":
            taper = True
        elif in_route and re.match(r"VIA(\d)(\d)", token):
            bottom, top_metal = re.match(r"VIA(\d)(\d)", token).groups()
            layer = f"M{top_metal}" if layer == f"M{bottom}" else f"M{bottom}"
            run = 1
        elif in_route and not re.match(r"M\d$", token):
            raise RuntimeError(f"unexpected token {token} in a route")
        i += 1
    return " ".join(out).replace(" \n ", "\n"), splits

with open(def_path) as source:
    text = source.read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets, splits = split_runs(text[start:end])
split_path = os.path.splitext(gds_path)[0] + "_stream.def"
with open(split_path, "w") as target:
    target.write(text[:start] + "\n" + nets + text[end:])
print(f"wires split at an explicit extension: {splits}")

layout = pya.Layout()
layout.read(split_path, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"{def_path} has no cell {top_name}")

# CELL LAYOUTS
# Cells made from the LEF are emptied and filled from the kit's GDS, except the vias the DEF reader
# builds (VIA_*), which are the design's own.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Only the design's tree is written, which drops the kit cells it does not use.
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.cell_index() != output_top.cell_index():
        if allow_empty.match(cell.name):
            print(f"black box: {cell.name}")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is placed nowhere")
        errors += 1

labels = 0
for index in output.layer_indexes():
    if output.get_info(index).datatype == 2:
        labels += output_top.shapes(index).size()
instances = output_top.child_instances()
print(f"instances {instances}, labels {labels}, cells {output.cells()}")
if instances == 0 or labels == 0:
    errors += 1
    print("ERROR: the top cell has no instances or no pin labels")

if errors:
    raise RuntimeError(f"{errors} errors in the stream")
output.write(gds_path)
