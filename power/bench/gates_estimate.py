#!/usr/bin/env python3
# ============================================================================
# gates_estimate.py
# Power saved by each new clock gate, from a sign-off power run
# ============================================================================

import argparse
import collections
import re
import sys

# Registers behind each gate, as instance names of release 1.6's netlist
GROUPS = [
    ("memory test", r"u_mbist\.u_test_gate", r"^u_mbist\."),
    ("memory test", r"u_mbist_\w+_command\.u_stage_gate", r"^u_mbist_\w+_command\."),
    ("memory test", r"u_mbist_\w+_result\.u_gather_gate", r"^u_mbist_\w+_result\."),
    ("memory test", r".*\.u_collar\.u_test_gate", r"\.u_collar\."),
    ("motion search", r"u_search\.u_control\.u_control_gate", r"^u_search\.u_control\."),
    ("motion search", r"u_search\.u_min_select\.u_stage_one_gate", r"^u_search\.u_min_select\.stage_one_"),
    ("motion search", r"u_search\.u_min_select\.u_stage_two_gate", r"^u_search\.u_min_select\.stage_two_"),
    ("motion search", r"u_search\.u_min_select\.u_stage_three_gate", r"^u_search\.u_min_select\.stage_three_"),
    ("motion search", r"u_search\.u_min_select\.u_best_gate", r"^u_search\.u_min_select\.(best_|previous_dy)"),
    ("motion search", r"u_search\.u_min_select\.u_vector_gate", r"^u_search\.u_min_select\.vector_(dx|dy|sad)"),
    ("bands", r"u_\w+_band\.g_sram\[\d+\]\.u_pin_gate", r"^u_\w+_band\.g_sram\[\d+\]\.(address_q|write_q)"),
    ("bands", r"u_nb_band\.g_vector\.u_input_gate", r"^u_nb_band\.g_vector\.(block_x_q|block_parity_q|offset_q)"),
    ("ratio path", r"u_(nb|green|ratio)_return_gate", r"^u_(nb|green|ratio)_return_pipe\."),
    ("ratio path", r"u_ratio_row_gate", r"^u_ratio_row_pipe\."),
    ("ratio path", r"u_ratio\.u_row_gate", r"^u_ratio\.(row_start_q|row_slot_start_q)"),
    ("ratio path", r"u_ratio\.u_frame_gate", r"^u_ratio\.(active_q|phase_q|frame_q|row_q|row_slot_q|group_q|field_q)\b"),
    ("ratio path", r"u_ratio\.u_offset_gate", r"^u_ratio\.(dx_q|dy_q)"),
    ("ratio path", r"u_ratio\.u_request_gate", r"^u_ratio\.(nb_vector|nb_slot|nb_word|wl_slot|wl_word)\b"),
    ("ratio path", r"u_ratio\.u_pixel_gate",
     r"^u_ratio\.(nb_1|green_1|ratio_1|a_2|b_2|weight_\w+|product_\w+|along_\w+|pixel_7)\b"),
    ("ratio path", r"u_calibration\.u_code_gate", r"^u_calibration\.code_"),
    ("ratio path", r"u_pixel_gate", r"^u_pixel_pipe\."),
    ("smoother", r"u_smooth\.u_line_gate",
     r"^u_smooth\.(pixel_[0-3]|read_address_q|address_[23]|repeat_[123]|first_row_[123]|column_q|valid_[1-4]"
     r"|first_column_[1-4]|outer_4|inner_4|centre_4|vertical_q)\b"),
    ("smoother", r"u_smooth\.u_tail_gate", r"^u_smooth\.(tail_q|tail_active_q)\b"),
    ("registers", r"u_apb\.u_access_gate", r"^u_apb\.core_(write|address|data)_q"),
    ("registers", r"u_apb\.u_control_gate", r"^u_apb\.(threshold_q|blank_q)"),
    ("colour map", r"u_colour_map\.u_arrival_gate",
     r"^u_colour_map\.(block_x_q|bank_q|good_q|last_q|field_count_q|motion_q)\b"),
    ("colour map", r"u_colour_map\.u_output_gate", r"^u_colour_map\.(smoothed_1|flag_1|colour\[|alpha\$)"),
    ("overlay", r"u_egress\.u_output_gate", r"^u_egress\.m_ov_"),
    ("ingress", r"u_ingress\.u_wl_input_gate", r"^u_ingress\.wl_(user|last|data)_1\b"),
    ("ingress", r"u_ingress\.u_wl_log_gate", r"^u_ingress\.(wl_user_2|wl_last_2|green_log_2|red_log_2)\b"),
    ("ingress", r"u_ingress\.u_row_gate", r"^u_ingress\.(search_block_row|ratio_row\[|ratio_row_slot)"),
]


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.*)\.CLK\)" \{(\S+) (\S+)\}')
    clocks = {}
    for line in open(path):
        match = pattern.match(line)
        if match:
            clocks[match.group(1).replace("\\", "")] = float(match.group(2))
    return clocks


def read_duties(paths):
    """Open fraction of each gate, by the group name it matches."""
    duties = collections.defaultdict(lambda: [0, 0])
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) == 7 and words[0] == "GATE" and words[2] == "open":
                duties[words[1]][0] += int(words[3])
                duties[words[1]][1] += int(words[5])
    return duties


def group_duty(gate, duties):
    pattern = re.compile(gate + "$")
    matched = [(opened, cycles) for name, (opened, cycles) in duties.items() if pattern.match(name)]
    if not matched:
        return None, 0
    return sum(o for o, _ in matched) / sum(c for _, c in matched), len(matched)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder with power/instances.tsv and activity/activity.tcl")
    parser.add_argument("--duty", nargs="+", required=True, help="logs of the workload run with GATE lines")
    parser.add_argument("--clock", type=float, default=2.5e8, help="toggles a second of the full-rate clock pin")
    parser.add_argument("--leaf-uw", type=float, default=1.83, help="clock leaf power a full-rate register")
    parser.add_argument("--gate-uw", type=float, default=2.2, help="power of one clock gate")
    args = parser.parse_args()

    clocks = read_activity(args.run + "/activity/activity.tcl")
    duties = read_duties(args.duty)
    compiled = [(area, gate, re.compile(expression)) for area, gate, expression in GROUPS]
    members = collections.defaultdict(list)
    for line in open(args.run + "/power/instances.tsv"):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6 or "sdfrbpq" not in fields[1]:
            continue
        name = fields[0].replace("\\", "")
        if clocks.get(name, 0.0) < 0.96 * args.clock:
            continue
        for area, gate, expression in compiled:
            if expression.search(name):
                members[gate].append(float(fields[5]) * 1e6)
                break

    print(f"{'area':14s} {'gate':40s} {'gates':>5s} {'flops':>5s} {'flops uW':>9s} {'duty':>7s} {'saved uW':>9s}")
    totals = collections.defaultdict(float)
    missing = 0
    for area, gate, _ in GROUPS:
        duty, gates = group_duty(gate, duties)
        powers = members[gate]
        label = gate
        for expression, wildcard in ((r"\w+", "*"), (r"\d+", "*"), (".*", "*"), ("(nb|green|ratio)", "*")):
            label = label.replace(expression, wildcard)
        label = label.replace("\\", "")
        if duty is None or not powers:
            print(f"{area:14s} {label:40s} no {'duty' if duty is None else 'registers'} found")
            missing += 1
            continue
        flop_power = sum(powers)
        saved = (flop_power + args.leaf_uw * len(powers)) * (1.0 - duty) - args.gate_uw * gates
        totals[area] += saved
        print(f"{area:14s} {label:40s} {gates:5d} {len(powers):5d} {flop_power:9.1f} {100 * duty:6.2f}% {saved:9.1f}")
    print()
    for area, saved in totals.items():
        print(f"{area:14s} saved {saved / 1000:6.2f} mW")
    print(f"{'total':14s} saved {sum(totals.values()) / 1000:6.2f} mW")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
