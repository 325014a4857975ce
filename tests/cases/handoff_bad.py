#!/usr/bin/env python3
# ======================================================================
# handoff_bad.py  Damaged copies of the hand-off views
# ======================================================================

import re
import sys

import klayout.db as db


def damage_lef(source, target):
    with open(source) as stream:
        text = stream.read()
    size = re.search(r"SIZE ([0-9.]+) BY", text)
    text = text.replace(size.group(0), f"SIZE {float(size.group(1)) - 1.0:g} BY", 1)
    text, removed = re.subn(r"^  PIN scan_out\[7\]\n.*?^  END scan_out\[7\]\n", "", text, flags=re.S | re.M)
    pin = re.search(r"^  PIN reg_ack\n.*?^  END reg_ack\n", text, re.S | re.M).group(0)
    moved = re.sub(r"RECT\s+([0-9.]+) ", lambda match: f"RECT  {float(match.group(1)) + 1.0:g} ", pin)
    text = text.replace(pin, moved)
    assert removed == 1 and moved != pin
    with open(target, "w") as stream:
        stream.write(text)


def damage_model(source, target):
    with open(source) as stream:
        text = stream.read()
    text, removed = re.subn(r'\n    pin\("rx_burst"\) \{.*?\n    \}', "", text, count=1, flags=re.S)
    strobe = re.search(r'pin\("tap_strobe"\) \{.*?\n    \}', text, re.S).group(0)
    text = text.replace(strobe, strobe.replace('related_pin : "clk_rx"', 'related_pin : "clk_sol"'))
    bit = re.search(r'pin\("rx_data\[7\]"\) \{.*?\n    \}', text, re.S).group(0)
    text = text.replace(bit, re.sub(r"\n      timing\(\) \{\n[^{}]*timing_type : hold_rising;.*?\n      \}", "",
                                    bit, count=1, flags=re.S))
    assert removed == 1
    with open(target, "w") as stream:
        stream.write(text)


def damage_gds(target):
    # A block of the wrong size whose only label is clk_sol
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("vnle_trainer")
    metal = layout.layer(40, 0)
    label = layout.layer(50, 2)
    top.shapes(metal).insert(db.DBox(0, 0, 100.0, 150.0))
    top.shapes(label).insert(db.DText("clk_sol", 60.49, 0.1))
    layout.write(target)


def damage_shift_model(source, target):
    with open(source) as stream:
        text = stream.read()
    text, removed = re.subn(r'\n    pin\("test_mode"\) \{.*?\n    \}', "", text, count=1, flags=re.S)
    text, cleared = re.subn(r'\n    pin\("scan_in\[5\]"\) \{.*?\n    \}', "", text, count=1, flags=re.S)
    chain = re.search(r'pin\("scan_out\[23\]"\) \{.*?\n    \}', text, re.S).group(0)
    moved = chain.replace('related_pin : "clk_reg"', 'related_pin : "clk_sol"')
    text = text.replace(chain, moved)
    assert removed == 1 and cleared == 1 and moved != chain
    with open(target, "w") as stream:
        stream.write(text)


# One flip-flop without delays, one entry for an instance that does not
# exist, and every cell delay 10% longer
def damage_sdf(source, target):
    with open(source) as stream:
        text = stream.read()
    text, removed = re.subn(r"\n \(CELL\n  \(CELLTYPE \"[^\"]+\"\)\n  \(INSTANCE u_regs\\\.loading\\\[7\\\]\S*\)\n.*?\n \)",
                            "", text, count=1, flags=re.S)
    text, renamed = re.subn(r"\(INSTANCE u_regs\\\.loading\\\[6\\\](\S*)\)", r"(INSTANCE u_regs\\.spare\1)", text, count=1)
    lines = text.split("\n")
    for index, line in enumerate(lines):
        if "(IOPATH " in line:
            lines[index] = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group(0)) * 1.1:.3f}", line)
    assert removed == 1 and renamed == 1
    with open(target, "w") as stream:
        stream.write("\n".join(lines))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: handoff_bad.py HANDOFF FOLDER")
    handoff, folder = sys.argv[1:]
    damage_lef(f"{handoff}/vnle_trainer.lef", f"{folder}/vnle_trainer.lef")
    damage_model(f"{handoff}/vnle_trainer_func_SS.lib", f"{folder}/vnle_trainer_func_SS.lib")
    damage_shift_model(f"{handoff}/vnle_trainer_shift_SS.lib", f"{folder}/vnle_trainer_shift_SS.lib")
    damage_sdf(f"{handoff}/vnle_trainer_SS.sdf", f"{folder}/vnle_trainer_SS.sdf")
    damage_gds(f"{folder}/vnle_trainer.gds")
    print(f"Damaged views in {folder}: LEF (size, scan_out[7] removed, reg_ack moved), "
          "func model (rx_burst removed, tap_strobe on clk_sol, no hold arc at rx_data[7]), "
          "shift model (test_mode removed, no arcs at scan_in[5], scan_out[23] on clk_sol), "
          "SDF (u_regs.loading[7] removed, u_regs.loading[6] renamed, cell delays 10% longer), "
          "GDS (100 x 150 um, one label)")


if __name__ == "__main__":
    main()
