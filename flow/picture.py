import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png, height = sys.argv[1], sys.argv[2], int(sys.argv[3])

# drawn top first
styles = {
    "pin": ("#000000", "#000000", 0),
    "strap": ("#9fc5e8", "#9fc5e8", 0),
    "blockage": ("#d62728", "#d62728", 5),
    "sram": ("#3a6ea5", "#1d3c5e", 0),
    "slvt": ("#d9822b", "#d9822b", 0),
    "cell": ("#7f93ad", "#7f93ad", 0),
    "tap": ("#d5dbe3", "#d5dbe3", 0),
    "die": ("#ffffff", "#000000", 1),
}

layout = db.Layout()
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}
with open(boxes_file) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "dbu":
            layout.dbu = 1.0 / float(words[1])
            continue
        box = db.Box(*(int(word) for word in words[1:5]))
        if words[0] == "pin":
            box = box.enlarged(400, 400)
        top.shapes(layers[words[0]]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()
for number, (kind, (fill, frame, pattern)) in enumerate(styles.items()):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, index + 1)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.transparent = kind == "strap"
    view.insert_layer(view.end_layers(), node)
view.max_hier()

box = top.dbbox()
view.zoom_box(box.enlarged(2.0, 2.0))
view.save_image(png, int(height * box.width() / box.height()), height)
