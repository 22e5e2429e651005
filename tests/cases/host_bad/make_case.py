#!/usr/bin/env python3
from pathlib import Path

# A small block, closed on every layer, laid out like the real abstract: Metal2 pins at
# the south and north edges, Metal3 pins at the west edge, and 10 um TopMetal2 taps on
# the north and south edges, each VDD tap 20 um west of its VSS tap and less deep. Sizes
# and places are multiples of the 0.48 and 0.42 um track pitches.
here = Path(__file__).parent
width, height = 201.6, 100.8

pins = [
    ("pix_clk", "INPUT", "south", 50.40),
    ("px_valid", "INPUT", "south", 60.00),
    ("px_data[0]", "INPUT", "south", 69.60),
    ("px_data[1]", "INPUT", "south", 79.20),
    ("px_ready", "OUTPUT", "south", 88.80),
    ("m_axis_tvalid", "OUTPUT", "north", 100.80),
    ("m_axis_tready", "INPUT", "north", 110.40),
    ("test_mode", "INPUT", "west", 50.40),
    ("irq", "OUTPUT", "west", 60.90),
]
taps = [("VDD", 45.0, 13.24), ("VSS", 65.0, 26.24), ("VDD", 145.0, 13.24), ("VSS", 165.0, 26.24)]


def pin_rect(edge, centre, inset=0.0):
    if edge == "south":
        return "Metal2", (centre - 0.1, inset, centre + 0.1, inset + 0.72)
    if edge == "north":
        return "Metal2", (centre - 0.1, height - 0.72, centre + 0.1, height)
    return "Metal3", (0.0, centre - 0.1, 0.72, centre + 0.1)


def lef(buried=None, shifted_tap=None):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO gavelo_bin", "  FOREIGN gavelo_bin 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {width} BY {height} ;"]
    for name, direction, edge, centre in pins:
        layer, rect = pin_rect(edge, centre, 5.0 if name == buried else 0.0)
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT {:.2f} {:.2f} {:.2f} {:.2f} ;".format(*rect), "    END",
                  f"  END {name}"]
    for net, use in [("VDD", "POWER"), ("VSS", "GROUND")]:
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for index, (tap_net, centre, depth) in enumerate(taps):
            if tap_net != net:
                continue
            south_centre = centre + 30.0 if index == shifted_tap else centre
            for x, y1, y2 in [(centre, height - depth, height), (south_centre, 0.0, depth)]:
                lines += ["    PORT", "      LAYER TopMetal2 ;",
                          f"        RECT {x - 5:.2f} {y1:.2f} {x + 5:.2f} {y2:.2f} ;", "    END"]
        lines.append(f"  END {net}")
    lines.append("  OBS")
    for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]:
        lines += [f"    LAYER {layer} ;", f"     RECT 0 0 {width} {height} ;"]
    lines += ["  END", "END gavelo_bin", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def table(name, template, values):
    return f"""        {name}({template}) {{
          values("{values}");
        }}
"""


def liberty(setup_arc=True, output_arc=True):
    setup = ""
    if setup_arc:
        setup = ("      timing() {\n        related_pin : \"pix_clk\";\n        timing_type : setup_rising;\n"
                 + table("rise_constraint", "constraint", "-1.60") + table("fall_constraint", "constraint", "-1.55")
                 + "      }\n")
    output = ""
    if output_arc:
        output = ("      timing() {\n        related_pin : \"pix_clk\";\n        timing_type : rising_edge;\n"
                  + table("cell_rise", "delay", "4.10, 4.60") + table("cell_fall", "delay", "4.00, 4.40")
                  + table("rise_transition", "load", "0.30, 0.60") + table("fall_transition", "load", "0.25, 0.50")
                  + "      }\n")
    plain_inputs = "".join(f'    pin("{name}") {{\n      direction : input;\n      capacitance : 0.01;\n    }}\n'
                           for name in ["m_axis_tready", "test_mode"])
    plain_outputs = "".join(f'    pin("{name}") {{\n      direction : output;\n    }}\n' for name in ["px_ready", "irq"])
    return f"""library (gavelo_bin_slow) {{
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,pF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(tree) {{
    variable_1 : input_net_transition;
    index_1("0");
  }}
  lu_table_template(constraint) {{
    variable_1 : related_pin_transition;
    index_1("0");
  }}
  lu_table_template(delay) {{
    variable_1 : total_output_net_capacitance;
    index_1("0.01, 0.3");
  }}
  lu_table_template(load) {{
    variable_1 : total_output_net_capacitance;
    index_1("0.01, 0.3");
  }}
  type ("px_data") {{
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }}
  cell ("gavelo_bin") {{
    area : 20321.28;
    is_macro_cell : true;
    interface_timing : true;
    pg_pin("VDD") {{
      pg_type : primary_power;
      voltage_name : "VDD";
    }}
    pg_pin("VSS") {{
      pg_type : primary_ground;
      voltage_name : "VSS";
    }}
    pin("pix_clk") {{
      direction : input;
      clock : true;
      capacitance : 0.05;
      timing() {{
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
{table("cell_rise", "tree", "1.30")}{table("cell_fall", "tree", "1.25")}      }}
      timing() {{
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
{table("cell_rise", "tree", "2.90")}{table("cell_fall", "tree", "2.85")}      }}
    }}
    pin("px_valid") {{
      direction : input;
      capacitance : 0.04;
      timing() {{
        related_pin : "pix_clk";
        timing_type : hold_rising;
{table("rise_constraint", "constraint", "2.08")}{table("fall_constraint", "constraint", "2.09")}      }}
{setup}    }}
    bus("px_data") {{
      bus_type : px_data;
      direction : input;
      capacitance : 0.04;
    }}
    pin("m_axis_tvalid") {{
      direction : output;
      max_capacitance : 0.3;
{output}    }}
{plain_inputs}{plain_outputs}  }}
}}
"""


# Constraints in the form in which the timer writes the mode SDC, with the block's
# register clock pins, which the host does not have, as the reference pins.
sdc = """create_clock -name pix_clk -period 7.1429 [get_ports {pix_clk}]
set_clock_uncertainty -setup 0.2142 pix_clk
set_clock_uncertainty -hold 0.0500 pix_clk
set_propagated_clock [get_clocks {pix_clk}]
set_input_delay 0.0000 -clock [get_clocks {pix_clk}] -min -add_delay -reference_pin [get_pins {u_in/CLK}] [get_ports {px_valid}]
set_input_delay 4.642885 -clock [get_clocks {pix_clk}] -max -add_delay -reference_pin [get_pins {u_in/CLK}] [get_ports {px_valid}]
set_output_delay 0.0000 -clock [get_clocks {pix_clk}] -min -add_delay -reference_pin [get_pins {u_in/CLK}] [get_ports {m_axis_tvalid}]
set_output_delay 3.214305 -clock [get_clocks {pix_clk}] -max -add_delay -reference_pin [get_pins {u_in/CLK}] [get_ports {m_axis_tvalid}]
set_case_analysis 0 [get_ports {test_mode}]
set_load -pin_load 0.0100 [get_ports {m_axis_tvalid}]
"""

# GOOD CASE
good = liberty()
(here / "block.lef").write_text(lef())
(here / "slow.lib").write_text(good)
(here / "func.sdc").write_text(sdc)

# BAD CASES
# px_valid 5 um inside the south edge, under the obstruction
(here / "pin_buried.lef").write_text(lef(buried="px_valid"))
# the second south VSS tap 30 um east of its north twin
(here / "tap_shifted.lef").write_text(lef(shifted_tap=3))
(here / "no_setup_arc.lib").write_text(liberty(setup_arc=False))
(here / "no_output_arc.lib").write_text(liberty(output_arc=False))
# cut off inside the cell, so it cannot be read
(here / "cut_off.lib").write_text(good[:good.index('pin("m_axis_tvalid")')])
