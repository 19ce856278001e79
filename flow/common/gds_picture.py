import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument('--gds', required=True)
parser.add_argument('--layers', required=True, help='layer properties (.lyp) of the kit')
parser.add_argument('--show', nargs='+', required=True,
                    help='layer/datatype pairs to draw with their colour, as 50/0=#d04040')
parser.add_argument('--width', type=int, default=900)
parser.add_argument('--out', required=True)
args = parser.parse_args()

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.set_config('cell-box-text-transform', 'false')
view.set_config('cell-box-visible', 'false')
view.set_config('ghost-cells-visible', 'false')
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()

# Only the named layers, since the supply mesh and the implant layers would cover the rest.
colours = dict(item.split('=') for item in args.show)
layer_iter = view.begin_layers()
while not layer_iter.at_end():
    node = layer_iter.current()
    colour = colours.get(f'{node.source_layer}/{node.source_datatype}')
    node.visible = colour is not None
    if colour is not None:
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
    layer_iter.next()

view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f'Picture: {args.out}, {args.width} x {height} pixels')
