"""TopMetal2 spacing of the kit's rule TM2.bR, measured on a GDS."""
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

MIN_SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(reason):
    print(f'tm2-spacing: FAIL {reason}')
    sys.exit(1)


def topmetal2_layers(tech):
    """Drawing, pin and fill layers of TopMetal2, and its slits, from the kit's layer properties."""
    try:
        root = ElementTree.parse(tech).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f'cannot read the layer properties {tech} ({error})')
    sources = {}
    for entry in root.iter('properties'):
        name = entry.findtext('name', '')
        source = entry.findtext('source', '')
        if name.startswith('TopMetal2.') and '/' in source:
            layer, datatype = source.split('@')[0].split('/')
            sources[name.split('.', 1)[1]] = (int(layer), int(datatype))
    if 'drawing' not in sources:
        fail(f'{tech} defines no TopMetal2.drawing layer')
    metal = [sources[purpose] for purpose in ('drawing', 'pin', 'filler') if purpose in sources]
    slits = [sources['slit']] if 'slit' in sources else []
    return metal, slits


def region(layout, cell, layers):
    shapes = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes.insert(cell.begin_shapes_rec(index))
    return shapes


def overlap(edge, other):
    """Length of edge along which other runs beside it."""
    length = edge.length()
    if length == 0:
        return 0.0
    dx = (edge.p2.x - edge.p1.x) / length
    dy = (edge.p2.y - edge.p1.y) / length
    ends = [(point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy for point in (other.p1, other.p2)]
    return max(0.0, min(length, max(ends)) - max(0.0, min(ends)))


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('gds')
parser.add_argument('--tech', default=os.path.join(os.environ.get('PDK_ROOT', ''),
                                                   'ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp'))
args = parser.parse_args()

metal_layers, slit_layers = topmetal2_layers(args.tech)
if not os.path.isfile(args.gds):
    fail(f'no GDS {args.gds}')
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f'cannot read {args.gds} ({error})')
tops = layout.top_cells()
if len(tops) != 1:
    fail(f'{args.gds} has {len(tops)} top cells, not one')
top = tops[0]
if all(top.begin_shapes_rec(index).at_end() for index in layout.layer_indexes()):
    fail(f'{args.gds} holds no shapes')

# TopMetal2 as the kit's deck sees it, less its slits
dbu = layout.dbu
metal = region(layout, top, metal_layers) - region(layout, top, slit_layers)
metal.merge()
layer_names = ', '.join(f'{layer}/{datatype}' for layer, datatype in metal_layers)
if metal.is_empty():
    print(f'tm2-spacing: pass, {top.name} holds no TopMetal2 ({layer_names})')
    sys.exit(0)

# Parts wider than 5 um survive an opening by half that width.
half = int(round(WIDE_UM / 2 / dbu))
wide = metal.sized(-half).sized(half)
wide_edges = wide.edges()

# Close pairs over a long run, kept where one side is a wide part's edge
run_limit = RUN_UM / dbu
close = metal.space_check(int(round(MIN_SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                          int(run_limit) + 1, None)
violations = []
for pair in close.each():
    for side, other in ((pair.first, pair.second), (pair.second, pair.first)):
        runs = [overlap(part, other) for part in (db.Edges([side]) & wide_edges).each()]
        if runs and max(runs) > run_limit:
            violations.append((pair, max(runs)))
            break

if violations:
    pair, run = violations[0]
    box = pair.bbox()
    fail(f'{len(violations)} TopMetal2 pairs in {top.name} closer than {MIN_SPACE_UM} um beside a line wider than '
         f'{WIDE_UM} um over more than {RUN_UM} um, first at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}) '
         f'um with {pair.distance() * dbu:.3f} um over {run * dbu:.2f} um')
print(f'tm2-spacing: pass, {metal.count()} TopMetal2 polygons in {top.name}, {wide.count()} wide parts, '
      f'no pair closer than {MIN_SPACE_UM} um over {RUN_UM} um ({layer_names})')
