"""The M4 supply rails of the kit's macros, placed as in a GDS that holds the macros as empty cells.

The GDS carries each macro as a black box, so its rails are read from the macro's LEF, with the kit's layer
map, and moved to every instance of the macro in the top cell."""
import os

import klayout.db as db


def macro_rails(layout, top, macros, platform, layer, pin_datatype, least_width=1.0):
    """Return the rails as one region in the layout's units and the number of macro instances."""
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    rails = db.Region()
    count = 0
    for name in macros:
        cell = layout.cell(name)
        if cell is None:
            raise LookupError(f"no cell {name} in the GDS")
        options = technology.load_layout_options
        config = options.lefdef_config
        config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
        config.macro_resolution_mode = 1
        config.produce_obstructions = False
        options.lefdef_config = config
        source_layout = db.Layout()
        source_layout.dbu = layout.dbu
        source_layout.read(os.path.join(platform, "lef", f"{name}.lef"), options)
        source = source_layout.cell(name)
        if source is None:
            raise LookupError(f"the LEF of {name} has no macro {name}")
        pins = source_layout.find_layer(layer, pin_datatype)
        if pins is None:
            raise LookupError(f"the LEF of {name} has no pin on layer {layer}/{pin_datatype}")
        shapes = db.Region(source.begin_shapes_rec(pins)).with_bbox_width(round(least_width / layout.dbu), 10 ** 9, False)
        for instance in top.each_inst():
            if instance.cell_index == cell.cell_index():
                rails += shapes.transformed(instance.trans)
                count += 1
    return rails, count
