# Layout picture of a DEF or GDS, as a small PNG. Run with
#   klayout -zz -r scripts/layout_picture.py -rd input=FILE -rd output=PNG [-rd size=800] [-rd layers=N,N]
# A DEF is read with the kit's LEFs, so cells show as their abstracts.
import glob
import os
import pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
size = int(globals().get("size", "800"))

options = pya.LoadLayoutOptions()
if input.endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
        name for name in glob.glob(os.path.join(lef_dir, "*.lef")) if "tech" not in name)
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(input, options, True)
view.max_hier()

# Only the GDS layers named in layers=N,N,... are shown, when it is given
shown = globals().get("layers", "")
if shown:
    numbers = {int(number) for number in shown.split(",")}
    for layer in view.each_layer():
        layer.visible = layer.source_layer in numbers
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
width = size
height = int(size * 2 / 3)
view.save_image(output, width, height)
