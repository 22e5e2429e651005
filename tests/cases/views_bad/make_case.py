#!/usr/bin/env python3
from pathlib import Path

# A block of six ports with both supplies, and its views: func and shift models at both corners,
# and two SPEF copies. Each bad file differs from the good set in one way:
#   fast.lib               the func fast view repeats the slow view's delays under its own
#                          library name, as a fast view written with the slow corner loaded would
#   broken.lib             the func fast view cut off inside its cell
#   fast_copy.spef         the fast SPEF copy is the slow one, byte for byte
#   shift_fast_no_scan.lib the shift fast view without the scan arcs, as a func model would be
here = Path(__file__).parent

netlist = """// Written by make_case.py: the ports of a small block.
module gavelo_bin (pix_clk, px_valid, px_data, px_ready, scan_in, scan_out);
 input pix_clk;
 input px_valid;
 input [1:0] px_data;
 output px_ready;
 input [0:0] scan_in;
 output [0:0] scan_out;
endmodule
"""
(here / "netlist.v").write_text(netlist)

pins = [("pix_clk", "INPUT", "SIGNAL", "Metal2", 100), ("px_valid", "INPUT", "SIGNAL", "Metal2", 200),
        ("px_data[0]", "INPUT", "SIGNAL", "Metal2", 300), ("px_data[1]", "INPUT", "SIGNAL", "Metal2", 400),
        ("px_ready", "OUTPUT", "SIGNAL", "Metal2", 500), ("scan_in[0]", "INPUT", "SIGNAL", "Metal2", 600),
        ("scan_out[0]", "OUTPUT", "SIGNAL", "Metal2", 700)]
lef = ["# Written by make_case.py", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
       "MACRO gavelo_bin", "  CLASS BLOCK ;", "  SIZE 100 BY 50 ;"]
for name, direction, use, layer, x in pins:
    lef += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT", f"      LAYER {layer} ;",
            f"        RECT {x / 10:.2f} 0 {x / 10 + 0.2:.2f} 0.72 ;", "    END", f"  END {name}"]
for name, use, y in [("VDD", "POWER", 40), ("VSS", "GROUND", 30)]:
    lef += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER TopMetal2 ;",
            f"        RECT 10 {y} 20 {y + 8} ;", "    END", f"  END {name}"]
lef += ["  OBS", "    LAYER Metal2 ;", "     RECT 0 0 100 50 ;", "  END", "END gavelo_bin", "END LIBRARY"]
(here / "block.lef").write_text("\n".join(lef) + "\n")


def clock_to_output(scale):
    rise = [[2.91, 3.12], [2.98, 3.19]]
    fall = [[2.85, 3.04], [2.92, 3.11]]

    def table(rows):
        return ",\\\n".join(' "' + ",".join(f"{value * scale:.3f}" for value in row) + '"' for row in rows)
    return f"""      timing() {{
        related_pin : "pix_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
 values({table(rise).lstrip()});
        }}
        cell_fall(template_1) {{
 values({table(fall).lstrip()});
        }}
      }}
"""


def checks(scale):
    return "".join(f"""      timing() {{
        related_pin : "pix_clk";
        timing_type : {kind};
        rise_constraint(template_2) {{
 values("{value * scale:.3f},{value * scale + 0.01:.3f}",\\
 "{value * scale + 0.02:.3f},{value * scale + 0.03:.3f}");
        }}
      }}
""" for kind, value in (("setup_rising", 0.3), ("hold_rising", 0.1)))


def liberty(library, scale, scan):
    scan_in = checks(scale) if scan else ""
    scan_out = clock_to_output(scale * 1.6) if scan else ""
    return f"""/* Written by make_case.py */
library ({library}) {{
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.5");
    index_2("0.005,0.1");
  }}
  lu_table_template(template_2) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.5");
    index_2("0,0.5");
  }}
  type ("px_data") {{
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }}
  type ("scan_in") {{
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }}
  type ("scan_out") {{
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }}
  cell ("gavelo_bin") {{
    area : 5000.0;
    is_macro_cell : true;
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
      capacitance : 0.01;
    }}
    pin("px_valid") {{
      direction : input;
      capacitance : 0.005;
    }}
    bus("px_data") {{
      bus_type : px_data;
      direction : input;
      pin("px_data[1]") {{
        direction : input;
      }}
      pin("px_data[0]") {{
        direction : input;
      }}
    }}
    bus("scan_in") {{
      bus_type : scan_in;
      direction : input;
      pin("scan_in[0]") {{
        direction : input;
{scan_in}      }}
    }}
    bus("scan_out") {{
      bus_type : scan_out;
      direction : output;
      pin("scan_out[0]") {{
        direction : output;
{scan_out}      }}
    }}
    pin("px_ready") {{
      direction : output;
{clock_to_output(scale)}    }}
  }}
}}
"""


(here / "slow.lib").write_text(liberty("gavelo_bin_func_slow", 1.0, False))
fast = liberty("gavelo_bin_func_fast", 1.0, False)
(here / "fast.lib").write_text(fast)
(here / "broken.lib").write_text(fast[:fast.index('pin("px_ready")')])
(here / "good_fast.lib").write_text(liberty("gavelo_bin_func_fast", 0.42, False))
(here / "shift_slow.lib").write_text(liberty("gavelo_bin_shift_slow", 1.0, True))
(here / "shift_fast.lib").write_text(liberty("gavelo_bin_shift_fast", 0.42, True))
(here / "shift_fast_no_scan.lib").write_text(liberty("gavelo_bin_shift_fast", 0.42, False))


def spef(corner, resistance, capacitance):
    return f"""*SPEF "IEEE 1481-1998"
*DESIGN "gavelo_bin"
*DATE "written by make_case.py"
*VENDOR "none"
*PROGRAM "make_case.py"
*VERSION "1"
*DESIGN_FLOW "{corner}"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
px_ready O

*D_NET px_ready {capacitance:.6f}
*CONN
*P px_ready O
*I u1:X O
*CAP
1 px_ready {capacitance:.6f}
*RES
1 u1:X px_ready {resistance:.4f}
*END
"""


(here / "slow.spef").write_text(spef("slow", 52.1750, 0.037587))
(here / "fast.spef").write_text(spef("fast", 38.6150, 0.036102))
(here / "fast_copy.spef").write_text(spef("slow", 52.1750, 0.037587))
