#!/usr/bin/env python3
"""Bad timing models and read-back reports for the comparison of every port."""

import argparse
import json
import os
import re
import subprocess
import sys

# The bad-view helpers of the first cases, imported without leaving bytecode
# in the checkout
sys.dont_write_bytecode = True
from handoff_cases import ARC_PS, change_arc  # noqa: E402

SEED_INPUT = "seed_valid"
LATE_OUTPUT = "res_valid"
ARCLESS_INPUT = "seed_last"
LISTED_OUTPUT = "scan_out[0]"


def pin_block(text, pin, source):
    """Return the start and end of one pin group of a timing model."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"handoff_port_cases: no pin {pin} in {source}")
    end = text.find("\n    pin(", start + 1)
    return start, end if end > 0 else text.find("\n  }", start)


def delay_output(source, target, pin):
    """Add to the late clock-to-output arc of one output pin of the timing model."""
    with open(source) as file:
        text = file.read()
    start, end = pin_block(text, pin, source)
    block = text[start:end]
    groups = [match.start() for match in re.finditer(r"timing\(\)\s*\{", block)]
    late = [at for at, following in zip(groups, groups[1:] + [len(block)])
            if "timing_type : rising_edge;" in block[at:following] and "sdf_cond" not in block[at:following]]
    if len(late) != 1:
        sys.exit(f"handoff_port_cases: {len(late)} late rising_edge arcs of {pin} in {source}, not one")
    following = min([at for at in groups if at > late[0]] + [len(block)])
    arc = block[late[0]:following]
    for table_name in ("cell_rise", "cell_fall"):
        table = arc.find(table_name)
        close = arc.find("}", table) if table >= 0 else -1
        if close < 0:
            sys.exit(f"handoff_port_cases: no {table_name} in the late arc of {pin} in {source}")
        values = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
            f"{float(value) + ARC_PS:.2f}" for value in match.group(1).split(",")) + '"', arc[table:close])
        arc = arc[:table] + values + arc[close:]
    block = block[:late[0]] + arc + block[following:]
    with open(target, "w") as file:
        file.write(text[:start] + block + text[end:])


def drop_arcs(source, target, pin):
    """Take every timing group out of one pin of the timing model."""
    with open(source) as file:
        text = file.read()
    start, end = pin_block(text, pin, source)
    block = text[start:end]
    kept = []
    at = 0
    dropped = 0
    for match in re.finditer(r"\n\s*timing\(\)\s*\{", block):
        if match.start() < at:
            continue
        depth = 0
        index = match.end() - 1
        while index < len(block):
            depth += {"{": 1, "}": -1}.get(block[index], 0)
            if depth == 0:
                break
            index += 1
        kept.append(block[at:match.start()])
        at = index + 1
        dropped += 1
    if not dropped:
        sys.exit(f"handoff_port_cases: no timing group of {pin} in {source}")
    kept.append(block[at:])
    with open(target, "w") as file:
        file.write(text[:start] + "".join(kept) + text[end:])


def edit_report(source, target, pin, values):
    """Write a copy of a read-back report with the slacks of one port set."""
    with open(source) as file:
        data = json.load(file)
    if pin not in data["ports"]:
        sys.exit(f"handoff_port_cases: no port {pin} in {source}")
    data["ports"][pin].update(values)
    with open(target, "w") as file:
        json.dump(data, file, indent=1)


def expect_failure(name, command, pattern, log_path):
    """Run the check, which must fail with a line that matches the pattern."""
    print(f"handoff_port_cases: {name}", flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()
    if result.returncode == 0:
        print(f"handoff_port_cases: {name} passed the check, log in {log_path}")
        return False
    line = next((line for line in text.splitlines() if re.search(pattern, line)), None)
    if line is None:
        print(f"handoff_port_cases: {name} was rejected, but with no line like '{pattern}', log in {log_path}")
        print(text[-2000:])
        return False
    print(f"handoff_port_cases: rejected as expected: {line[:300]}", flush=True)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--check", required=True, help="folder of the read-back, with its flat and model reports")
    parser.add_argument("--model-command", required=True, help="timer command of the model session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    flat = [os.path.join(args.check, f"flat_{corner}.json") for corner in ("ss", "ff")]
    model_ff = os.path.join(args.check, "model_ff.json")
    liberty = os.path.join(args.handoff, "jaleo_me_ss.lib")
    passed = []

    def compare(model_ss, flat_ss=flat[0]):
        return [sys.executable, "scripts/check_port_timing.py", "--flat", flat_ss, flat[1],
                "--model", model_ss, model_ff]

    def time_model(name, model):
        """Time a bad model at SS in the model session; return its report."""
        out = os.path.join(args.out, name)
        log_path = os.path.join(args.out, f"{name}_model.log")
        env = dict(os.environ, JME_LIBERTY=model, JME_CORNER="ss", JME_OUT=out)
        print(f"handoff_port_cases: timing the model {os.path.basename(model)}", flush=True)
        with open(log_path, "w") as log:
            if subprocess.run(args.model_command, shell=True, stdout=log, stderr=subprocess.STDOUT, env=env).returncode:
                sys.exit(f"handoff_port_cases: the model session failed, log in {log_path}")
        return os.path.join(out, "model_ss.json")

    # Timing model with the setup of a single-bit input changed
    model = os.path.join(args.out, "changed_input_ss.lib")
    change_arc(liberty, model, SEED_INPUT)
    passed.append(expect_failure(f"timing model with the setup of {SEED_INPUT} changed",
                                 compare(time_model("changed_input", model)),
                                 rf"^FAIL single-bit inputs setup SS: worst difference -\d+\.\d+ ps at {SEED_INPUT} ",
                                 os.path.join(args.out, "changed_input.log")))

    # Timing model with the late clock-to-output of a single-bit output changed
    model = os.path.join(args.out, "changed_output_ss.lib")
    delay_output(liberty, model, LATE_OUTPUT)
    passed.append(expect_failure(f"timing model with the clock-to-output of {LATE_OUTPUT} changed",
                                 compare(time_model("changed_output", model)),
                                 rf"^FAIL single-bit outputs latest output SS: worst difference -\d+\.\d+ ps at "
                                 rf"{LATE_OUTPUT} ", os.path.join(args.out, "changed_output.log")))

    # Timing model without the arcs of one input, which only the flat design then times
    model = os.path.join(args.out, "arcless_input_ss.lib")
    drop_arcs(liberty, model, ARCLESS_INPUT)
    passed.append(expect_failure(f"timing model without the arcs of {ARCLESS_INPUT}",
                                 compare(time_model("arcless_input", model)),
                                 rf"^FAIL port clocks and listed ports SS: .*{ARCLESS_INPUT} setup is timed in one "
                                 "session alone", os.path.join(args.out, "arcless_input.log")))

    # Reports in which a port is timed by neither session, and is not listed
    untimed = {"max_slack_ps": None, "min_slack_ps": None}
    flat_ss = os.path.join(args.out, "untimed_flat_ss.json")
    model_ss = os.path.join(args.out, "untimed_model_ss.json")
    edit_report(flat[0], flat_ss, ARCLESS_INPUT, untimed)
    edit_report(os.path.join(args.check, "model_ss.json"), model_ss, ARCLESS_INPUT, untimed)
    passed.append(expect_failure(f"reports with {ARCLESS_INPUT} timed by neither session", compare(model_ss, flat_ss),
                                 rf"^FAIL every port SS: 2 checks neither compared nor listed, such as "
                                 rf"{ARCLESS_INPUT} setup", os.path.join(args.out, "untimed.log")))

    # Reports in which a port listed as untimed is timed by both sessions
    timed = {"max_slack_ps": 100.0, "min_slack_ps": 100.0}
    flat_ss = os.path.join(args.out, "listed_flat_ss.json")
    model_ss = os.path.join(args.out, "listed_model_ss.json")
    edit_report(flat[0], flat_ss, LISTED_OUTPUT, timed)
    edit_report(os.path.join(args.check, "model_ss.json"), model_ss, LISTED_OUTPUT, timed)
    passed.append(expect_failure(f"reports with the listed {LISTED_OUTPUT} timed", compare(model_ss, flat_ss),
                                 rf"^FAIL port clocks and listed ports SS: .*{re.escape(LISTED_OUTPUT)} is listed as "
                                 r"not compared \(untimed\), but the flat design times it",
                                 os.path.join(args.out, "listed.log")))

    if not all(passed):
        print("handoff_port_cases: FAILED, a bad view or report passed or was rejected for another reason")
        return 1
    print(f"handoff_port_cases: all {len(passed)} bad views and reports rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
