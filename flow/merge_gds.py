# GDS of the final layout: DEF with the kit's cell GDS, pins doubled onto drawn metal.
# klayout -zz -r flow/merge_gds.py -rd source=DEF -rd out=GDS -rd lyt=LYT -rd lefs="..." -rd gds="..."
import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_layout_files = gds.split()
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

# The deck reads metal on datatype 0, so the pin shapes go there too.
pins = 0
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 0)
    for cell in [top]:
        shapes = cell.shapes(source)
        pins += shapes.size()
        cell.shapes(target).insert(shapes)

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index() and not cell.name.startswith("fakeram")]
if missing:
    raise SystemExit("cells without layout: " + " ".join(sorted(missing)[:20]))

layout.write(out)
print("gds: %s, %d cells, %d pin shapes doubled" % (out, layout.cells(), pins))
