"""A metal-only fix against its release: every GDS layer outside the ones
that the fix may change must be equal, cell by cell.

klayout -b -r scripts/gds_base_layers.py -rd release=A.gds -rd fix=B.gds
  -rd changed=8,19,10,29,30,49,50,66,67
"""
import sys

import pya


def read(path, keep):
    layout = pya.Layout()
    layout.read(path)
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if keep is not None and (info.layer, info.datatype) != keep:
            layout.clear_layer(index)
        elif info.layer in changed:
            layout.clear_layer(index)

    # cells left empty, such as the vias of the changed layers, go with
    # their instances
    layout.update()
    empty = [cell.cell_index() for cell in layout.each_cell() if cell.bbox().empty()]
    if empty:
        layout.delete_cells(empty)
    return layout


def equal(keep=None):
    return pya.LayoutDiff().compare(read(release, keep), read(fix, keep),
                                    pya.LayoutDiff.SmartCellMapping | pya.LayoutDiff.Silent)


def main():
    whole = equal()
    probe = pya.Layout()
    probe.read(release)
    keys = sorted({(probe.get_info(i).layer, probe.get_info(i).datatype) for i in probe.layer_indexes()})
    compared = [key for key in keys if key[0] not in changed]
    if not compared:
        print("FAIL base layers: nothing compared")
        return 1
    if whole:
        print(f"PASS base layers: {len(compared)} layers equal outside {sorted(changed)}")
        return 0
    failed = [key for key in compared if not equal(key)]
    for key in failed:
        print(f"FAIL base layers: {key[0]}/{key[1]} differs")
    if not failed:
        print("FAIL base layers: the layouts differ in cells or layers that no single layer shows")
    return 1


if "release" not in globals() or "fix" not in globals() or "changed" not in globals():
    print("FAIL base layers: give release, fix and changed")
    sys.exit(1)
changed = {int(number) for number in changed.split(",") if number}
sys.exit(main())
