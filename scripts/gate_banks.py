#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def cannot_read(message):
    print(f"CANNOT READ: {message}")
    sys.exit(2)


def flat(base, low, high):
    """Flops of a flattened packed register base[low] to base[high]."""
    pattern = re.compile(r"^" + re.escape(base) + r"\[(\d+)\]$")
    return lambda name: bool((match := pattern.match(name)) and low <= int(match.group(1)) <= high)


def names(*bases):
    """Every flop of the given registers, whatever their indices."""
    patterns = [re.compile(r"^" + re.escape(base) + r"(\[\d+\])*$") for base in bases]
    return lambda name: any(pattern.match(name) for pattern in patterns)


def either(*tests):
    return lambda name: any(test(name) for test in tests)


# Flops that release 2.1 names otherwise, by gate.
RENAMED = {}

# GATES AND THEIR BANKS
# Each gate of release 2.1 with the flops of release 2.0 that it clocks, by their names in
# release 2.0's netlist.
GATES = []
for entry in range(8):
    GATES.append((f"u_packer.g_fifo_entry[{entry}].u_gate", f"full-resolution FIFO entry {entry}",
                  either(flat("u_packer.fifo_data", 96 * entry, 96 * entry + 95), flat("u_packer.fifo_flags", 2 * entry, 2 * entry + 1))))
for entry in range(8):
    GATES.append((f"u_packer.g_row_entry[{entry}].u_gate", f"row descriptor entry {entry}",
                  flat("u_packer.row_fifo", 9 * entry, 9 * entry + 8)))
GATES += [
    ("u_packer.u_bin2_beat_gate", "2x2 beat", names("u_packer.bin2_beat", "u_packer.bin2_beat_sof", "u_packer.bin2_beat_eol")),
    ("u_packer.u_bin2_parts_gate", "2x2 beat assembly", names("u_packer.bin2_parts")),
    ("u_packer.u_bin4_beat_gate", "4x4 beat", names("u_packer.bin4_beat", "u_packer.bin4_beat_sof", "u_packer.bin4_beat_eol")),
    ("u_packer.u_bin4_parts_gate", "4x4 beat assembly", names("u_packer.bin4_parts")),
    ("u_packer.u_stg_addr_gate", "staging address", names("u_packer.stg_addr")),
    ("u_packer.u_stg_din_gate", "staging write data", names("u_packer.stg_din")),
    ("u_packer.u_hold_gate", "binned holding register", names("u_packer.hold_data", "u_packer.hold_tag")),
    ("u_ingress.u_parked_gate", "parked configuration", names("u_ingress.parked_cfg")),
    ("u_ingress.u_frame_gate", "frame settings", names("u_ingress.frame_fullres_en", "u_ingress.frame_bin2_en", "u_ingress.frame_bin4_en",
                                                         "u_ingress.frame_weight", "u_ingress.frame_offset_x", "u_ingress.frame_offset_y",
                                                         "u_ingress.last_column")),
    ("u_ingress.u_restart_gate", "restart beat", names("u_ingress.restart_data", "u_ingress.restart_eol")),
    ("u_ingress.u_skid_gate", "input skid beat", names("u_ingress.skid_data", "u_ingress.skid_sof", "u_ingress.skid_eol")),
    ("u_window.u_settings_gate", "window frame settings", names("u_window.weight", "u_window.offset_x", "u_window.offset_y",
                                                                 "u_window.bin2_en", "u_window.bin4_en")),
    ("u_window.u_window_gate", "pixel window", names("u_window.pixels", "u_window.word", "u_window.last", "u_window.phase",
                                                      "u_window.second", "u_window.first_block")),
    ("u_window.u_job_gate", "job pair", names("u_window.job_taps", "u_window.job_weights", "u_window.job_bin2", "u_window.job_bin4",
                                               "u_window.job_phase", "u_window.job_second", "u_window.job_half", "u_window.job_word",
                                               "u_window.job_frame_first", "u_window.job_last")),
]
# Release 2.1 packs the line buffer's address and write data registers, so their flops are
# named by one flat index there.
for slot in range(4):
    GATES.append((f"u_linebuf.g_slot[{slot}].u_access_gate", f"line buffer slot {slot} access",
                  names(f"u_linebuf.addr_q[{slot}]", f"u_linebuf.wen_q[{slot}]", f"u_linebuf.ren_q[{slot}]")))
    RENAMED[GATES[-1][0]] = either(flat("u_linebuf.addr_q", 8 * slot, 8 * slot + 7),
                                   names(f"u_linebuf.wen_q[{slot}]", f"u_linebuf.ren_q[{slot}]"))
    GATES.append((f"u_linebuf.g_slot[{slot}].u_write_gate", f"line buffer slot {slot} write data", names(f"u_linebuf.din_q[{slot}]")))
    RENAMED[GATES[-1][0]] = flat("u_linebuf.din_q", 96 * slot, 96 * slot + 95)
GATES += [
    ("u_linebuf.u_stage1_gate", "column stage 1", names("u_linebuf.stage1_slot", "u_linebuf.stage1_top", "u_linebuf.stage1_word",
                                                         "u_linebuf.stage1_last", "u_linebuf.stage1_row_phase", "u_linebuf.stage1_first_block")),
    ("u_linebuf.u_stage2_gate", "column stage 2", names("u_linebuf.stage2_slot", "u_linebuf.stage2_top", "u_linebuf.column_word",
                                                         "u_linebuf.column_first", "u_linebuf.column_last", "u_linebuf.column_row_phase",
                                                         "u_linebuf.column_first_block")),
    ("u_bin2.u_stage1_gate", "2x2 tags stage 1", names("u_bin2.stage1_tags")),
    ("u_bin2.u_stage2_gate", "2x2 tags stage 2", names("u_bin2.stage2_tags")),
]
for lane in range(6):
    GATES.append((f"u_bin2.g_lane[{lane}].u_lane.u_products_gate", f"lane {lane} products", names(f"u_bin2.g_lane[{lane}].u_lane.products")))
    GATES.append((f"u_bin2.g_lane[{lane}].u_lane.u_pixel_gate", f"lane {lane} result", names(f"u_bin2.g_lane[{lane}].u_lane.pixel")))
GATES += [
    ("u_acc4.u_access_gate", "4x4 macro access", names("u_acc4.addr_q", "u_acc4.wen_q", "u_acc4.ren_q")),
    ("u_acc4.u_lower_gate", "4x4 lower partial sums", flat("u_acc4.partial", 0, 31)),
    ("u_acc4.u_upper_gate", "4x4 upper partial sums", either(flat("u_acc4.partial", 32, 63),
                                                             names("u_acc4.summed_second", "u_acc4.summed_frame_first", "u_acc4.summed_last"))),
    ("u_acc4.u_output_gate", "4x4 pixel out", names("u_acc4.b4_data", "u_acc4.b4_sof", "u_acc4.b4_eol")),
    ("u_acc4.u_pending_gate", "4x4 odd pixel", names("u_acc4.pending_pixel", "u_acc4.pending_last")),
]
for color in range(4):
    GATES.append((f"u_regs.g_weight[{color}].u_gate", f"WEIGHT{color} register", flat("u_regs.weight", 20 * color, 20 * color + 19)))
    RENAMED[GATES[-1][0]] = flat(f"u_regs.g_weight[{color}].word", 0, 19)
GATES += [
    ("u_regs.u_offset_gate", "OFFSET register", names("u_regs.offset_x", "u_regs.offset_y")),
    ("u_regs.u_snapshot_gate", "commit snapshot", names("u_regs.snapshot")),
    ("u_regs.u_response_gate", "APB response", names("u_regs.response_data", "u_regs.response_error")),
    ("u_regs.u_holding_gate", "pixel-side holding register", names("u_regs.holding", "u_regs.holding_apply", "u_regs.holding_clear")),
    ("u_regs.u_cfg_gate", "pixel-side configuration", names("u_regs.cfg")),
    ("u_regs.u_frame_gate", "frame count", names("u_regs.frame_binary", "u_regs.frame_gray_low")),
    ("u_mbist.u_march_gate", "March counters and BIST bus", either(names("u_mbist.checkerboard", "u_mbist.element", "u_mbist.count",
                                                                          "u_mbist.second"), flat("u_mbist.bist", 0, 13),
                                                                          flat("u_mbist.bist", 15, 15))),
    ("u_mbist.u_fail_map_gate", "BIST fail map", names("u_mbist.fail_map")),
]
COLLAR_FLOPS = ("macro_bist_men", "macro_bist_wen", "macro_bist_ren", "macro_bist_addr", "din_bits", "pin_pattern", "access_pattern",
                "access_parity", "compare_pattern", "compare_parity", "access_read", "compare_read", "fail")
for collar in [f"u_linebuf.g_lb[{i}]" for i in range(8)] + [f"u_acc4.g_acc[{i}]" for i in range(2)] + [f"u_packer.g_stg[{i}]" for i in range(2)]:
    GATES.append((f"{collar}.u_collar.u_collar_gate", f"BIST collar {collar.split('.')[1]}",
                  names(*(f"{collar}.u_collar.{flop}" for flop in COLLAR_FLOPS))))


def read_power(run):
    table = Path(run) / "power" / "instances.tsv"
    if not table.is_file():
        cannot_read(f"no {table}")
    power = {}
    for line in table.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            cannot_read(f"{table}: {line[:60]!r}")
        power[fields[0]] = (fields[1], float(fields[5]))
    return power


def read_activity(run):
    path = Path(run) / "activity" / "activity.tcl"
    if not path.is_file():
        cannot_read(f"no {path}")
    activity = {}
    for line in path.read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def main():
    parser = argparse.ArgumentParser(description="Release 2.1's clock gates with their banks' flops and power in release 2.0, "
                                                 "and their load rate and power in release 2.1.")
    parser.add_argument("--before", required=True, help="release 2.0's sign-off output folder")
    parser.add_argument("--after", help="release 2.1's sign-off output folder")
    parser.add_argument("--frequency", type=float, default=160e6)
    parser.add_argument("--apb-frequency", type=float, default=50e6)
    args = parser.parse_args()

    before = read_power(args.before)
    flops_before = {re.sub(r"\$.*$", "", name): value for name, (cell, value) in before.items() if re.match(r"^sg13g2_s?dfr", cell)}
    after = read_power(args.after) if args.after else {}
    activity = read_activity(args.after) if args.after else {}
    flops_after = {}
    for name, (cell, value) in after.items():
        if re.match(r"^sg13g2_s?dfr", cell):
            flops_after.setdefault(re.sub(r"\$.*$", "", name), []).append((name, value))

    claimed = set()
    rows = []
    for gate, bank, test in GATES:
        members = [name for name in flops_before if test(name)]
        if not members:
            cannot_read(f"no flop of release 2.0 for {gate}")
        overlap = claimed.intersection(members)
        if overlap:
            cannot_read(f"{gate} claims flops of another gate, such as {sorted(overlap)[0]}")
        claimed.update(members)
        power_before = sum(flops_before[name] for name in members)
        row = [gate, bank, len(members), power_before]
        if args.after:
            rate = activity.get(f"{gate}.u_cell.GCLK")
            if rate is None:
                cannot_read(f"no activity of {gate}.u_cell.GCLK in release 2.1")
            clock = args.apb_frequency if gate.startswith("u_regs.") and not gate.startswith(("u_regs.u_holding", "u_regs.u_cfg", "u_regs.u_frame")) else args.frequency
            test_after = RENAMED.get(gate, test)
            members_after = [name for name in flops_after if test_after(name)]
            if len(members_after) != len(members):
                cannot_read(f"{gate}: {len(members)} flops in release 2.0, {len(members_after)} in release 2.1")
            power_after = sum(value for name in members_after for _, value in flops_after[name])
            gate_cell = after.get(f"{gate}.u_cell")
            row += [rate / (2 * clock), power_after, gate_cell[1] if gate_cell else 0.0]
        rows.append(row)

    total_before = sum(row[3] for row in rows)
    print(f"{len(rows)} gates over {len(claimed)} flops, {total_before * 1e3:.2f} mW of flops in release 2.0")
    header = f"{'gate':48} {'bank':32} {'flops':>5} {'2.0 mW':>7}"
    if args.after:
        header += f" {'load rate':>9} {'2.1 mW':>7} {'gate mW':>7}"
    print(header)
    for row in rows:
        line = f"{row[0]:48} {row[1]:32} {row[2]:5d} {row[3] * 1e3:7.3f}"
        if args.after:
            line += f" {row[4]:9.4f} {row[5] * 1e3:7.3f} {row[6] * 1e3:7.4f}"
        print(line)
    if args.after:
        print(f"flops behind the new gates: {total_before * 1e3:.2f} mW in release 2.0, {sum(row[5] for row in rows) * 1e3:.2f} mW in release 2.1; "
              f"the gates themselves {sum(row[6] for row in rows) * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
