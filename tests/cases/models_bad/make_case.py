#!/usr/bin/env python3
from pathlib import Path

# A model of a small block in the form that write_timing_model and flow/model_fixes.tcl give it,
# and the flat table that flow/flat_arcs.tcl would write for it, within 1 ps of each other.
#   model.lib          the good model
#   model_scaled.lib   the late clock-to-output of px_ready 8% longer (the size of a model
#                      written without its derates): scripts/compare_models.py must exit 1
#   model_no_hold.lib  without the hold arc of px_valid: it must exit 2
#   flat_broken.txt    the flat table cut off inside a row: it must exit 2
here = Path(__file__).parent

SLEWS = [0.0, 0.5]
LOADS = [0.03, 0.18]  # the model's output pin capacitance, then a load beyond it
PIN_CAP = 0.03
EXTERNAL_LOAD = 0.010


def grid(base, slew_slope, load_slope):
    return [[base + slew_slope * slew + load_slope * (load - LOADS[0]) for load in LOADS] for slew in SLEWS]


def rows(table):
    return ",\\\n".join(' "' + ",".join(f"{value:.5f}" for value in row) + '"' for row in table).lstrip()


def vector(values):
    return '"' + ",".join(f"{value:.5f}" for value in values) + '"'


# Arcs: (late base, early base) of clock-to-output, setup and hold of px_valid, the clock tree.
C2Q_LATE = {"rise": 3.400, "fall": 3.300}
C2Q_EARLY = {"rise": 3.080, "fall": 2.990}
C2Q_LOAD_SLOPE = 4.5
C2Q_SLEW_SLOPE = 0.08
SETUP = {"rise": -1.600, "fall": -1.550}
HOLD = {"rise": 2.120, "fall": 2.090}
TREE = {"min": {"rise": 1.262, "fall": 1.172}, "max": {"rise": 3.051, "fall": 2.999}}
PULSE = {"high": 0.595, "low": 0.378}
PERIOD = 6.427


def c2q_group(bases, early, scale=1.0):
    condition = '        sdf_cond : "1\'b1";\n' if early else ""
    tables = ""
    for rf in ("rise", "fall"):
        tables += f"""        cell_{rf}(template_2) {{
 values({rows(grid(bases[rf] * scale, C2Q_SLEW_SLOPE, C2Q_LOAD_SLOPE))});
        }}
        {rf}_transition(template_3) {{
 values({vector([0.2, 0.9])});
        }}
"""
    return f"""      timing() {{
        related_pin : "pix_clk";
        timing_type : rising_edge;
{condition}{tables}      }}
"""


def check_group(kind, bases):
    tables = "".join(f"""        {rf}_constraint(template_4) {{
 values({rows([[bases[rf] + 0.02 * i + 0.01 * j for j in range(2)] for i in range(2)])});
        }}
""" for rf in ("rise", "fall"))
    return f"""      timing() {{
        related_pin : "pix_clk";
        timing_type : {kind};
{tables}      }}
"""


def model(library, late_scale=1.0, hold=True):
    tree = "".join(f"""      timing() {{
        timing_sense : positive_unate;
        timing_type : {bound}_clock_tree_path;
        cell_rise(template_5) {{
 values({vector([TREE[bound]['rise'], TREE[bound]['rise'] + 0.1])});
        }}
        cell_fall(template_5) {{
 values({vector([TREE[bound]['fall'], TREE[bound]['fall'] + 0.1])});
        }}
      }}
""" for bound in ("min", "max"))
    return f"""/* Written by make_case.py */
library ({library}) {{
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  lu_table_template(template_1) {{
    variable_1 : related_pin_transition;
    index_1({vector(SLEWS)});
  }}
  lu_table_template(template_2) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1({vector(SLEWS)});
    index_2({vector(LOADS)});
  }}
  lu_table_template(template_3) {{
    variable_1 : total_output_net_capacitance;
    index_1({vector(LOADS)});
  }}
  lu_table_template(template_4) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1({vector(SLEWS)});
    index_2({vector(SLEWS)});
  }}
  lu_table_template(template_5) {{
    variable_1 : input_net_transition;
    index_1({vector(SLEWS)});
  }}
  cell ("gavelo_bin") {{
    pin("pix_clk") {{
      direction : input;
      clock : true;
      capacitance : 0.0460;
      timing() {{
        related_pin : "pix_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {{
 values({vector([PULSE['high'], PULSE['high'] + 0.05])});
        }}
        fall_constraint(template_1) {{
 values({vector([PULSE['low'], PULSE['low'] + 0.05])});
        }}
      }}
      timing() {{
        related_pin : "pix_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {{
          values("{PERIOD:.5f}");
        }}
        fall_constraint(scalar) {{
          values("{PERIOD:.5f}");
        }}
      }}
{tree}    }}
    pin("px_valid") {{
      direction : input;
      capacitance : 0.0050;
{check_group("hold_rising", HOLD) if hold else ""}{check_group("setup_rising", SETUP)}    }}
    pin("px_ready") {{
      direction : output;
      capacitance : {PIN_CAP:.4f};
{c2q_group(C2Q_EARLY, True)}{c2q_group(C2Q_LATE, False, late_scale)}    }}
    pin("scan_en") {{
      direction : input;
      capacitance : 0.0040;
    }}
  }}
}}
"""


(here / "model.lib").write_text(model("gavelo_bin_func_slow"))
(here / "model_scaled.lib").write_text(model("gavelo_bin_func_slow", late_scale=1.08))
(here / "model_no_hold.lib").write_text(model("gavelo_bin_func_slow", hold=False))

# The flat figures at no input transition and the constraints' 10 fF outside the block, with a
# few tenths of a ps of their own, as flat timing never equals a table to the last digit.
c2q_load = C2Q_LOAD_SLOPE * EXTERNAL_LOAD
flat = ["# flat arcs of gavelo_bin, mode func, corner slow (written by tests/cases/models_bad/make_case.py)",
        "# db none", "# spef none", "# sdc none", "# kind port related edge rf value detail",
        "minimum_period pix_clk pix_clk - - 6.427010 -",
        f"min_pulse_width pix_clk pix_clk - high {PULSE['high'] + 0.0001:.6f} u_gate/CLK",
        f"min_pulse_width pix_clk pix_clk - low {PULSE['low'] - 0.0002:.6f} u_gate/CLK"]
for bound in ("min", "max"):
    for rf in ("rise", "fall"):
        flat.append(f"clock_tree_{bound} pix_clk pix_clk - {rf} {TREE[bound][rf] + 0.0003:.6f} u_reg/CLK")
flat += ["slew pix_clk - - - 0.000000 -", "slew px_valid - - - 0.000000 -", "slew scan_en - - - 0.000000 -"]
for rf in ("rise", "fall"):
    flat.append(f"setup px_valid pix_clk rise {rf} {SETUP[rf] - 0.0004:.6f} u_reg/D")
    flat.append(f"hold px_valid pix_clk rise {rf} {HOLD[rf] + 0.0002:.6f} u_reg/D")
for rf in ("rise", "fall"):
    flat.append(f"clock_to_output_max px_ready pix_clk rise {rf} {C2Q_LATE[rf] + c2q_load + 0.0005:.6f} {EXTERNAL_LOAD:.6f}")
    flat.append(f"clock_to_output_min px_ready pix_clk rise {rf} {C2Q_EARLY[rf] + c2q_load - 0.0003:.6f} {EXTERNAL_LOAD:.6f}")
flat.append("no_arc scan_en - - - - -")
text = "\n".join(flat) + "\n"
(here / "flat.txt").write_text(text)
(here / "flat_broken.txt").write_text(text[:text.index("hold px_valid pix_clk rise fall") + 22] + "\n")
