"""Layout picture of a placed or routed level, from its DEF and the kit's LEF views"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

CLOCK_BUFFER_PREFIXES = ("BUF", "INV", "CKINV")


def clock_tree_cells(def_file):
    """Names of the buffers and inverters on the DEF's clock nets"""
    masters = {}
    cells = set()
    section = None
    connected = []
    use = None
    routed = False
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    connected, use, routed = [], None, False
                if "ROUTED" in words or words[0] == "NEW":
                    routed = True
                if not routed:
                    connected += [words[k + 1] for k, word in enumerate(words[:-2]) if word == "("]
                if "USE" in words:
                    use = words[words.index("USE") + 1]
                if words[-1] == ";" and use == "CLOCK":
                    cells.update(name for name in connected if masters.get(name, "").startswith(CLOCK_BUFFER_PREFIXES))
    return {name.replace("\\", "") for name in cells}


def gap(a, b):
    """Distance between two boxes, 0 when they touch or overlap"""
    dx = max(a.left - b.right, b.left - a.right, 0)
    dy = max(a.bottom - b.top, b.bottom - a.top, 0)
    return (dx * dx + dy * dy) ** 0.5


def_file, png_file, *lefs = sys.argv[1:]
print(f"picture: reading {def_file} with {len(lefs)} LEF files")

# The reader looks for relative LEF paths beside the DEF, so they are made absolute first.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# hide the supply-only layers, whose wide straps cover the routed picture
hidden = os.environ.get("PICTURE_HIDDEN", "").split()
layer = view.begin_layers()
while not layer.at_end():
    name = layer.current().source_name or layer.current().source
    if any(name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "/") for prefix in hidden):
        layer.current().visible = False
    layer.next()
if hidden:
    print(f"picture: hiding layers {' '.join(hidden)}")

# outline the monitor's halo and clock-buffer zone
layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu
overlays = {}
emphasized = os.environ.get("PICTURE_EMPHASIS", "").split()
monitor_master = os.environ.get("PICTURE_MONITOR")
if monitor_master:
    monitors = [inst for inst in top.each_inst() if inst.cell.name == monitor_master]
    if len(monitors) != 1:
        sys.exit(f"picture: {len(monitors)} instances of {monitor_master}, expected 1")
    monitor = monitors[0].bbox()
    print(f"picture: monitor {monitors[0].property(1)} at {monitor.to_dtype(dbu)} um")
    for name, variable, color in (("HALO", "PICTURE_HALO", 0xff8000), ("CLOCK_ZONE", "PICTURE_CLOCK_ZONE", 0x0060ff)):
        if os.environ.get(variable):
            size = round(float(os.environ[variable]) / dbu)
            outline = db.Polygon(monitor.enlarged(size, size)).round_corners(0, size, 128)
            overlays[name] = (layout.layer(db.LayerInfo(name)), color, 5, 1)
            top.shapes(overlays[name][0]).insert(outline)

    # report what the emphasized layers carry over the monitor
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name in emphasized:
            nets = {}
            for shape in top.shapes(index).each_overlapping(monitor):
                box = shape.bbox()
                across = box.bottom <= monitor.bottom and box.top >= monitor.top
                nets.setdefault(shape.property(1), []).append("across" if across else "partly")
            for net, spans in sorted(nets.items()):
                print(f"picture: {name} over the monitor, net {net}: {spans.count('across')} wires across, "
                      f"{spans.count('partly')} partly")
            if not nets:
                print(f"picture: {name} over the monitor: none")

# fill the clock-tree cells
window = [float(value) for value in os.environ.get("PICTURE_WINDOW", "").split()]
if os.environ.get("PICTURE_CLOCK_TREE"):
    names = clock_tree_cells(def_file)
    if not names:
        sys.exit(f"picture: no buffers or inverters on clock nets in {def_file}")
    overlays["CLOCK_TREE"] = (layout.layer(db.LayerInfo("CLOCK_TREE")), 0xe00000, 1, 0)
    shown = db.DBox(*window).to_itype(dbu) if window else top.bbox()
    distances = []
    for inst in top.each_inst():
        if (inst.property(1) or "").replace("\\", "") in names:
            top.shapes(overlays["CLOCK_TREE"][0]).insert(inst.bbox())
            if monitor_master and inst.bbox().inside(shown):
                distances.append(gap(inst.bbox(), monitor) * dbu)
    print(f"picture: {len(names)} clock-tree buffers and inverters")
    if distances:
        zone = float(os.environ.get("PICTURE_CLOCK_ZONE", "0"))
        print(f"picture: {len(distances)} of them in the picture, the nearest {min(distances):.2f} um from the monitor, "
              f"{sum(d < zone for d in distances)} within {zone} um")

# style the overlays and the emphasized layers, moved to the end of the list so that they are drawn on top
for name in emphasized:
    overlays[name] = (None, 0xd000d0, 1, 0)
if overlays:
    view.add_missing_layers()
    nodes = []
    layer = view.begin_layers()
    while not layer.at_end():
        if layer.current().source_name in overlays:
            nodes.append(layer.current().dup())
            view.delete_layer(layer)
        else:
            layer.next()
    for node in nodes:
        _, color, width, dither = overlays[node.source_name]
        node.frame_color, node.fill_color = color, color
        node.width, node.dither_pattern = width, dither
        view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# draw a window in um, or the whole level
if window:
    width = int(os.environ.get("PICTURE_WIDTH", "1600"))
    height = round(width * (window[3] - window[1]) / (window[2] - window[0]))
    view.zoom_box(db.DBox(*window))
    view.save_image(png_file, width, height)
else:
    view.zoom_fit()
    view.save_image(png_file, 400, 900)
print(f"picture: wrote {png_file}")
