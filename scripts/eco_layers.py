import collections
import re
import sys

import klayout.db as db

release_path, eco_path, layer_properties = sys.argv[1:4]

names = {}
for match in re.finditer(r'<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>', open(layer_properties).read()):
    names[(int(match.group(1)), int(match.group(2)))] = ' '.join(match.group(3).split())


def layer_name(key):
    return names.get(key, f'{key[0]}/{key[1]}')


def is_metal(key):
    return re.match(r'^(M[1-9]|V[1-9]) ', layer_name(key)) is not None


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


release = read(release_path)
eco = read(eco_path)
failures = []

# the cells: the same masters in the same places, with the same contents
placements = []
for layout in (release, eco):
    top = layout.top_cell()
    placements.append(collections.Counter(
        (instance.cell.name, str(instance.trans)) for instance in top.each_inst()
        if not instance.cell.name.startswith('VIA_')))
moved = (placements[0] - placements[1]) + (placements[1] - placements[0])
if moved:
    failures.append(f'{sum(moved.values())} cell placements differ, such as {list(moved)[:3]}')


def cell_contents(layout, cell):
    contents = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            contents[(info.layer, info.datatype)] = shapes
    return contents


release_cells = {cell.name: cell for cell in release.each_cell() if cell.cell_index() != release.top_cell().cell_index()}
eco_cells = {cell.name: cell for cell in eco.each_cell() if cell.cell_index() != eco.top_cell().cell_index()}
for name in sorted(set(release_cells) | set(eco_cells)):
    if name.startswith('VIA_'):
        continue
    if name not in release_cells or name not in eco_cells:
        if placements[0].get(name) or placements[1].get(name):
            failures.append(f'cell {name} is in one layout only')
        continue
    if cell_contents(release, release_cells[name]) != cell_contents(eco, eco_cells[name]):
        failures.append(f'cell {name} differs inside')

# the wiring, layer by layer: the top's own shapes and its vias, without the cells
keys = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
               for layout in (release, eco) for index in layout.layer_indexes()})


def wiring(layout, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region(), 0
    top = layout.top_cell()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index() for cell in layout.each_cell() if cell.name.startswith('VIA_')])
    shapes.select_cells([top.cell_index()])
    texts = sorted(str(shape.text) for shape in top.shapes(index).each() if shape.is_text())
    return db.Region(shapes), texts


print(f'{"layer":<14} {"release":>9} {"eco":>9} {"differing":>9} {"area um2":>9}')
changed = []
dbu = release.dbu
for key in keys:
    release_region, release_texts = wiring(release, key)
    eco_region, eco_texts = wiring(eco, key)
    difference = (release_region ^ eco_region).merged()
    if difference.is_empty() and release_texts == eco_texts:
        continue
    area = difference.area() * dbu * dbu
    name = layer_name(key)
    print(f'{name:<14} {release_region.count():>9} {eco_region.count():>9} {difference.count():>9} {area:>9.3f}')
    changed.append(name.split()[0])
    if not is_metal(key):
        failures.append(f'base layer {name} changed ({difference.count()} shapes)')

print(f'eco: changed layers {" ".join(dict.fromkeys(changed)) or "none"}')
for failure in failures:
    print(f'eco: FAIL {failure}')
if failures:
    sys.exit(1)
print(f'eco: base layers unchanged ({sum(placements[1].values())} cell placements, '
      f'{len([name for name in eco_cells if not name.startswith("VIA_")])} cells alike)')
