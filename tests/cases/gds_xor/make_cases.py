#!/usr/bin/env python3
"""Writes the GDS cases of the layout XOR check: a base, a metal-only change and two base-layer changes."""

# Standard cells are copied from the kit's cell GDS at run time, so no kit geometry is committed. The
# GDS files are generated, go to the build folder and are not committed.

import argparse
import os
import pathlib

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[3]
KIT_GDS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "gds" / \
    "asap7sc7p5t_28_R_220121a.gds"
MASTERS = ["TAPCELL_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "NAND2xp33_ASAP7_75t_R", "NOR2xp33_ASAP7_75t_R",
           "BUFx2_ASAP7_75t_R"]
SITE = 216
ROW = 1080
CUT = 72
WIRE = 72

M1_PIN = db.LayerInfo(19, 251)
V1 = db.LayerInfo(21, 0)
M2 = db.LayerInfo(20, 0)
M2_PIN = db.LayerInfo(20, 251)
BOUNDARY = db.LayerInfo(100, 0)


def pin_point(cell, pin):
    layout = cell.layout()
    for shape in cell.shapes(layout.layer(M1_PIN)).each(db.Shapes.STexts):
        if shape.text_string == pin:
            return shape.text_trans.disp
    raise SystemExit(f"make_cases: no pin {pin} on M1 in {cell.name}")


def build(kit, variant):
    layout = db.Layout()
    layout.dbu = kit.dbu
    masters = {}
    for name in MASTERS:
        source = kit.cell(name)
        if source is None:
            raise SystemExit(f"make_cases: no cell {name} in the kit's GDS")
        masters[name] = layout.create_cell(name)
        masters[name].copy_tree(source)

    # Swapped masters must share their footprint
    nand = masters["NAND2xp33_ASAP7_75t_R"].bbox(layout.layer(BOUNDARY))
    nor = masters["NOR2xp33_ASAP7_75t_R"].bbox(layout.layer(BOUNDARY))
    if nand != nor:
        raise SystemExit(f"make_cases: NAND2xp33 {nand} and NOR2xp33 {nor} differ in size")

    def place(parent, name, site, row):
        flipped = row % 2 == 1
        trans = db.Trans(db.Trans.M0, SITE * site, ROW * (row + 1)) if flipped else db.Trans(SITE * site, ROW * row)
        return parent.insert(db.CellInstArray(masters[name].cell_index(), trans))

    # Block of two rows, placed twice like the slices
    block = layout.create_cell("xor_block")
    block_rows = [
        ["TAPCELL_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "NAND2xp33_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"],
        ["TAPCELL_ASAP7_75t_R", "NOR2xp33_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "NAND2xp33_ASAP7_75t_R"],
    ]
    for row, names in enumerate(block_rows):
        for column, name in enumerate(names):
            if variant == "bad_swapped" and row == 0 and name == "NAND2xp33_ASAP7_75t_R":
                name = "NOR2xp33_ASAP7_75t_R"
            place(block, name, 2 + 8 * column, row)

    # Empty macro abstract, like the SRAMs
    macro = layout.create_cell("xor_macro")

    top = layout.create_cell("xor_top")
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 4 * ROW)))
    macro_x = 48 * SITE + (SITE if variant == "moved_macro" else 0)
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(macro_x, 0)))

    # Top-level row
    inverter_site = 9 if variant == "bad_moved" else 8
    place(top, "INVx1_ASAP7_75t_R", inverter_site, 8)
    place(top, "TAPCELL_ASAP7_75t_R", 2, 8)
    place(top, "BUFx2_ASAP7_75t_R", 16, 8)
    place(top, "NAND2xp33_ASAP7_75t_R", 24, 8)

    # Top-level M2 wires on V1 cuts over the inverter's pins, at the base positions
    base_trans = db.Trans(SITE * 8, ROW * 8)
    input_pin = base_trans * pin_point(masters["INVx1_ASAP7_75t_R"], "A")
    output_pin = base_trans * pin_point(masters["INVx1_ASAP7_75t_R"], "Y")
    v1 = layout.layer(V1)
    m2 = layout.layer(M2)
    top.shapes(v1).insert(db.Box(input_pin.x - CUT // 2, input_pin.y - CUT // 2,
                                 input_pin.x + CUT // 2, input_pin.y + CUT // 2))
    top.shapes(m2).insert(db.Box(0, input_pin.y - WIRE // 2, input_pin.x + CUT, input_pin.y + WIRE // 2))
    wire_end = 40 * SITE + (200 if variant == "good_after" else 0)
    top.shapes(m2).insert(db.Box(output_pin.x - CUT, output_pin.y - WIRE // 2, wire_end,
                                 output_pin.y + WIRE // 2))
    m2_pin = layout.layer(M2_PIN)
    top.shapes(m2_pin).insert(db.Box(0, input_pin.y - WIRE // 2, WIRE, input_pin.y + WIRE // 2))
    top.shapes(m2_pin).insert(db.Text("in", db.Trans(WIRE // 2, input_pin.y)))

    # The ECO's new V1: a via cell that draws only V1 and M2
    if variant == "good_after":
        via = layout.create_cell("xor_via1")
        via.shapes(v1).insert(db.Box(-CUT // 2, -CUT // 2, CUT // 2, CUT // 2))
        via.shapes(m2).insert(db.Box(-CUT, -WIRE // 2, CUT, WIRE // 2))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(output_pin)))

    if variant == "unknown_layer":
        top.shapes(layout.layer(200, 0)).insert(db.Box(0, 0, 400, 400))
    if variant == "two_tops":
        layout.create_cell("xor_stray").shapes(m2).insert(db.Box(0, 0, 400, WIRE))
    return layout


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = "GDS_XOR_CASE"
    layout.write(str(path), options)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "gds_xor_cases"), help="folder for the GDS files")
    parser.add_argument("--kit", default=str(KIT_GDS), help="the kit's standard-cell GDS")
    args = parser.parse_args()

    kit = db.Layout()
    kit.read(args.kit)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    variants = ["base", "good_after", "bad_moved", "bad_swapped", "moved_macro", "unknown_layer", "two_tops"]
    for variant in variants:
        write(build(kit, variant), out / f"{variant}.gds")

    empty = db.Layout()
    empty.dbu = kit.dbu
    empty.create_cell("xor_top")
    write(empty, out / "empty.gds")
    (out / "not_gds.gds").write_text("This is not a GDS stream.\n")
    print(f"make_cases: wrote {len(variants) + 2} cases to {out}")


if __name__ == "__main__":
    main()
