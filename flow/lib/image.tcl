# ===========================================================================
# image.tcl : small picture of a placed level
# ===========================================================================

# OpenROAD's own image writer needs a display, so the boxes of the cells,
# macros, regions and top straps are handed to KLayout to draw.
set build $::env(BUILD)
read_db $build/3_place.odb
set block [ord::get_db_block]

set boxes [open $build/placed.boxes w]
proc put_box {kind box} {
    upvar boxes boxes
    puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
put_box die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        put_box macro [$inst getBBox]
    } elseif {[string match *_ASAP7_75t_SL $master]} {
        put_box slvt [$inst getBBox]
    } elseif {![regexp {^(TAPCELL|FILL|DECAP)} $master]} {
        put_box cell [$inst getBBox]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        put_box region $box
    }
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M5 M8 M9}} {
                put_box strap $box
            }
        }
    }
}
close $boxes

set script [open $build/image.py w]
puts $script [string map [list @BUILD@ $build] {
import klayout.db as db
import klayout.lay as lay

styles = {"die": (0x000000, 1), "strap": (0xe0d0a0, 1), "macro": (0xa0a0a0, 0),
          "cell": (0x3060c0, 0), "slvt": (0xe04040, 0), "region": (0x20a020, 1)}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}
with open("@BUILD@/placed.boxes") as boxes:
    for line in boxes:
        kind, *corner = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corner)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, True)
view.add_missing_layers()
view.max_hier_levels = 1
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    color, dither = list(styles.values())[layer.source_layer - 1]
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = dither
    view.set_layer_properties(iterator, layer)
    iterator.next()
view.zoom_fit()
box = top.bbox()
height = 800
view.save_image("@BUILD@/placed.png", int(height * box.width() / box.height()) + 20, height + 20)
}]
close $script
exec $::env(PYTHON_EXE) $build/image.py
file delete $build/placed.boxes
utl::info FLW 160 "[file size $build/placed.png] bytes in $build/placed.png"
