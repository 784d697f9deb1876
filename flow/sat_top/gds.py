# PARTITION LAYOUT
# The slice's own GDS fills its cell. Kit cells keep the one copy that the kit's GDS gives
# them, and the slice's other cells (its vias) are renamed, since the top's DEF may hold a via
# of the same name with other cuts.
partition_path = os.path.join(os.environ["SLICE_BUILD"], "final.gds")
partition = db.Layout()
partition.read(partition_path)
if partition.dbu != layout.dbu:
    sys.exit(f"gds: {partition_path} has a unit of {partition.dbu} um against {layout.dbu}")
partition_top = partition.cell("sat_slice")
if partition_top is None:
    sys.exit(f"gds: no cell sat_slice in {partition_path}")
kit_cell = re.compile(r".*_ASAP7_75t_(L|R|SL)$|fakeram_")
layer_map = {index: layout.layer(partition.get_info(index)) for index in partition.layer_indices()}
copied = {}


def copy_partition_cell(source):
    if source.cell_index() in copied:
        return copied[source.cell_index()]
    if source.cell_index() == partition_top.cell_index():
        target = layout.cell("sat_slice")
    elif kit_cell.match(source.name) and layout.cell(source.name) is not None:
        copied[source.cell_index()] = layout.cell(source.name)
        return copied[source.cell_index()]
    elif kit_cell.match(source.name):
        target = layout.create_cell(source.name)
    else:
        target = layout.create_cell(f"sat_slice_{source.name}")
    copied[source.cell_index()] = target
    for index, target_layer in layer_map.items():
        target.shapes(target_layer).insert(source.shapes(index))
    for instance in source.each_inst():
        child = copy_partition_cell(instance.cell)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    return target


copy_partition_cell(partition_top)
print(f"gds: sat_slice from {partition_path}, {len(copied)} cells")
