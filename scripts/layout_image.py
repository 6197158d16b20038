"""Picture of a placed level from its DEF, for klayout -zz -r.

Variables (-rd): layout, lefs (space-separated), png, width (pixels); the height follows the die.
"""
import pya

lefs = lefs.split()  # noqa: F821, set by klayout -rd
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout, options, True)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
pixels = int(width)  # noqa: F821
view.save_image(png, pixels, max(1, round(pixels * box.height() / box.width())))  # noqa: F821
