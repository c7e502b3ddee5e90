import sys

import klayout.db as kdb

if len(sys.argv) != 7:
    sys.exit("usage: gds_move_cell.py INPUT OUTPUT TOP INSTANCE DX DY\n"
             "INSTANCE is an index into the top cell's instances, a master cell (first instance,"
             " or MASTER:N for the n-th) or an instance name; DX and DY are in um")
input_gds, output_gds, top_name, wanted = sys.argv[1:5]
dx, dy = (float(value) for value in sys.argv[5:7])

layout = kdb.Layout()
layout.read(input_gds)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{input_gds} has no cell {top_name}")
instances = list(top.each_inst())


def instance_name(instance):
    if not instance.prop_id:
        return ""
    return " ".join(str(value) for _, value in layout.properties(instance.prop_id))


# the instance by index, master cell or name
# Instance names are only present when the stream writer kept the DEF names as properties,
# so a master cell with an ordinal is the choice that works on every GDS of the flow.
master, _, ordinal = wanted.partition(":")
if wanted.isdigit():
    chosen = [instances[int(wanted)]] if int(wanted) < len(instances) else []
elif layout.has_cell(master):
    index = layout.cell(master).cell_index()
    of_master = [instance for instance in instances if instance.cell_index == index]
    position = int(ordinal or 0)
    chosen = of_master[position:position + 1]
else:
    chosen = [instance for instance in instances if instance_name(instance) == wanted]
if len(chosen) != 1:
    sys.exit(f"{len(chosen)} instances of {top_name} match {wanted}, expected one")
instance = chosen[0]

# move and write
before = instance.dcplx_trans
instance.transform(kdb.DTrans(dx, dy))
print(f"moved instance {instances.index(instance)} ({instance.cell.name}, name {instance_name(instance) or 'none'})"
      f" from {before} to {instance.dcplx_trans}")
layout.write(output_gds)
