#!/usr/bin/env python3
from pathlib import Path

# A block of four ports with both supplies. The fast view repeats the slow view's delays
# under its own library name, as a fast view written with the slow corner loaded would.
# broken.lib is the fast view cut off inside its cell.
here = Path(__file__).parent

netlist = """// Written by make_case.py: the ports of a small block.
module gavelo_bin (pix_clk, px_valid, px_data, px_ready);
 input pix_clk;
 input px_valid;
 input [1:0] px_data;
 output px_ready;
endmodule
"""
(here / "netlist.v").write_text(netlist)

pins = [("pix_clk", "INPUT", "SIGNAL", "Metal2", 100), ("px_valid", "INPUT", "SIGNAL", "Metal2", 200),
        ("px_data[0]", "INPUT", "SIGNAL", "Metal2", 300), ("px_data[1]", "INPUT", "SIGNAL", "Metal2", 400),
        ("px_ready", "OUTPUT", "SIGNAL", "Metal2", 500)]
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


def liberty(library):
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
  type ("px_data") {{
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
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
    pin("px_ready") {{
      direction : output;
      timing() {{
        related_pin : "pix_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
 values("2.91,3.12",\\
 "2.98,3.19");
        }}
        cell_fall(template_1) {{
 values("2.85,3.04",\\
 "2.92,3.11");
        }}
      }}
    }}
  }}
}}
"""


(here / "slow.lib").write_text(liberty("gavelo_bin_slow"))
fast = liberty("gavelo_bin_fast")
(here / "fast.lib").write_text(fast)
(here / "broken.lib").write_text(fast[:fast.index('pin("px_ready")')])
