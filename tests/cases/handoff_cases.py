#!/usr/bin/env python3
"""Bad hand-off views for the read-back checks."""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

MOVE_UM = 0.048
ARC_PS = 30.0


def move_lef_pin(source, target, pin):
    """Shift every shape of one pin of the abstract east by one M5 pitch."""
    with open(source) as file:
        lines = file.read().split("\n")
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            lines[index] = f"        RECT  {x0 + MOVE_UM:g} {y0:g} {x1 + MOVE_UM:g} {y1:g} ;"
            moved += 1
    if not moved:
        sys.exit(f"handoff_cases: no pin {pin} in {source}")
    with open(target, "w") as file:
        file.write("\n".join(lines))


def move_gds_pin(source, target, pin):
    """Shift the label of one pin and the pin shape under it east by one M5 pitch."""
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    step = int(round(MOVE_UM / layout.dbu))
    shift = db.Trans(step, 0)
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text() and shape.text_string == pin:
                point = shape.text_pos
                pin_layer = layout.find_layer(layout.get_info(index).layer, 251)
                for under in top.shapes(pin_layer).each_overlapping(db.Box(point, point)):
                    under.transform(shift)
                shape.transform(shift)
                layout.write(target)
                return
    sys.exit(f"handoff_cases: no label {pin} in {source}")


def change_arc(source, target, pin):
    """Add to both setup constraints of one input pin of the timing model."""
    with open(source) as file:
        text = file.read()
    start = text.find(f'pin("{pin}")')
    setup = text.find("timing_type : setup_rising;", start) if start >= 0 else -1
    if setup < 0:
        sys.exit(f"handoff_cases: no setup arc of {pin} in {source}")
    for table_name in ("rise_constraint", "fall_constraint"):
        table = text.find(table_name, setup)
        end = text.find("}", table) if table >= 0 else -1
        if end < 0:
            sys.exit(f"handoff_cases: no {table_name} in the setup arc of {pin} in {source}")
        segment = text[table:end]
        at = segment.find("values")
        values = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
            f"{float(value) + ARC_PS:.2f}" for value in match.group(1).split(",")) + '"', segment[at:])
        text = text[:table] + segment[:at] + values + text[end:]
    with open(target, "w") as file:
        file.write(text)


def retype_hold(source, target, pin):
    """Turn the hold check of one input pin of the timing model into a falling-edge one."""
    with open(source) as file:
        text = file.read()
    start = text.find(f'pin("{pin}")')
    hold = text.find("timing_type : hold_rising;", start) if start >= 0 else -1
    if hold < 0:
        sys.exit(f"handoff_cases: no hold arc of {pin} in {source}")
    with open(target, "w") as file:
        file.write(text[:hold] + "timing_type : hold_falling;" + text[hold + len("timing_type : hold_rising;"):])


def expect_failure(name, command, message, log_path, env=None):
    print(f"handoff_cases: {name}", flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env, shell=isinstance(command, str))
    with open(log_path) as log:
        text = log.read()
    if result.returncode == 0:
        print(f"handoff_cases: {name} passed the check, log in {log_path}")
        return False
    if message not in text:
        print(f"handoff_cases: {name} was rejected, but without '{message}', log in {log_path}")
        print(text[-2000:])
        return False
    line = next(line for line in text.splitlines() if message in line)
    print(f"handoff_cases: rejected as expected: {line}", flush=True)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--check", required=True, help="folder of the read-back, with its flat and model reports")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--technology", required=True, help="KLayout technology of the kit")
    parser.add_argument("--model-command", required=True, help="timer command of the model session")
    parser.add_argument("--abstract", help="abstract as the layout tool writes it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    pin_check = [sys.executable, "scripts/check_pins.py", "--def", args.def_file, "--technology", args.technology]
    passed = []

    # Abstract with one pin moved
    lef = os.path.join(args.out, "moved_pin.lef")
    move_lef_pin(os.path.join(args.handoff, "jaleo_me.lef"), lef, "src_data[0]")
    passed.append(expect_failure("abstract with src_data[0] moved", pin_check + ["--lef", lef],
                                 "FAIL LEF pin layers and positions: 1 pins differ, such as src_data[0]",
                                 os.path.join(args.out, "moved_pin_lef.log")))

    # GDS with one pin moved
    gds = os.path.join(args.out, "moved_pin.gds")
    move_gds_pin(os.path.join(args.handoff, "jaleo_me.gds"), gds, "res_data[3]")
    passed.append(expect_failure("GDS with res_data[3] moved", pin_check + ["--gds", gds],
                                 "FAIL GDS pin layers and positions: 1 pins differ, such as res_data[3]",
                                 os.path.join(args.out, "moved_pin_gds.log")))

    # Abstract as the layout tool writes it, with whole-die obstructions
    if args.abstract:
        passed.append(expect_failure("abstract with the pins under the obstructions", pin_check + ["--lef", args.abstract],
                                     "FAIL LEF obstructions clear of pins: overlaps on M4, M5, M9",
                                     os.path.join(args.out, "abstract_lef.log")))

    # Timing model with one setup arc changed
    liberty = os.path.join(args.out, "changed_arc_ss.lib")
    change_arc(os.path.join(args.handoff, "jaleo_me_ss.lib"), liberty, "src_data[5]")
    model_out = os.path.join(args.out, "changed_arc")
    env = dict(os.environ, JME_LIBERTY=liberty, JME_CORNER="ss", JME_OUT=model_out)
    model_log = os.path.join(args.out, "changed_arc_model.log")
    print("handoff_cases: timing the model with the changed arc", flush=True)
    with open(model_log, "w") as log:
        if subprocess.run(args.model_command, shell=True, stdout=log, stderr=subprocess.STDOUT, env=env).returncode:
            sys.exit(f"handoff_cases: the model session failed, log in {model_log}")
    compare = [sys.executable, "scripts/check_port_timing.py",
               "--flat", os.path.join(args.check, "flat_ss.json"), os.path.join(args.check, "flat_ff.json"),
               "--model", os.path.join(model_out, "model_ss.json"), os.path.join(args.check, "model_ff.json")]
    passed.append(expect_failure("timing model with the setup of src_data[5] changed", compare,
                                 "FAIL src_data setup SS: worst difference", os.path.join(args.out, "changed_arc.log")))

    # Timing model with one hold check on the wrong clock edge
    retyped = os.path.join(args.out, "retyped_hold_ss.lib")
    retype_hold(os.path.join(args.handoff, "jaleo_me_ss.lib"), retyped, "ref_data[7]")
    arcs = [sys.executable, "scripts/check_port_timing.py",
            "--flat", os.path.join(args.check, "flat_ss.json"), os.path.join(args.check, "flat_ff.json"),
            "--model", os.path.join(args.check, "model_ss.json"), os.path.join(args.check, "model_ff.json"),
            "--liberty", retyped]
    passed.append(expect_failure("timing model with the hold of ref_data[7] on the falling edge", arcs,
                                 "pins without their arcs, such as ref_data[7] (input) lacks hold_rising",
                                 os.path.join(args.out, "retyped_hold.log")))

    if not all(passed):
        print("handoff_cases: FAILED, a bad view passed or was rejected for another reason")
        return 1
    print(f"handoff_cases: all {len(passed)} bad views rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
