# Layout picture of a placed or routed level
#
# Generator of runs/layout_*.png: klayout -zz -r flow/lib/picture.py
#   -rd def=DEF -rd lefs="LEF LEF ..." -rd out=PNG [-rd size=PIXELS]
import pya

def_path = globals().get("def")
lef_paths = globals().get("lefs", "").split()
out_path = globals().get("out")
size = int(globals().get("size", "900"))

# Read the DEF with the technology and cell abstracts
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
options.lefdef_config = lefdef

# Draw every layer with the default styles, outlines of cells on top
view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()

# Save the picture at the requested width, keeping the aspect ratio
box = view.active_cellview().cell.bbox()
height = max(200, int(size * box.height() / max(box.width(), 1)))
view.save_image(out_path, size, height)
print("wrote %s (%d x %d)" % (out_path, size, height))
