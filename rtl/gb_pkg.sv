// Shared types of the Gavelo-BIN pixel binning engine.
package gb_pkg;

  localparam int PIX_BITS = 12;

  // FRAME CONFIGURATION
  typedef struct packed {
    logic                 fullres_en;
    logic                 bin2_en;
    logic                 bin4_en;
    logic [6:0]           width_div32;  // WIDTH / 32, 2 to 64
    logic [3:0][3:0][4:0] weight;       // [color][tap], taps 0 to 3: top left, top right, bottom left, bottom right
    logic [3:0]           offset_x;     // per color: footprint one same-color pixel left
    logic [3:0]           offset_y;     // per color: footprint one same-color pixel up
  } gb_cfg_t;

  // MEMORY BIST BUS TO THE COLLARS
  typedef struct packed {
    logic       hold;     // functional port blocked
    logic       en;       // A_BIST_EN level
    logic       men;
    logic       wen;
    logic       ren;
    logic [7:0] addr;
    logic [1:0] pattern;  // bit 0 checkerboard, bit 1 inverted
    logic       clear;    // clear the collars' fail flags
  } gb_bist_t;

  // MACRO INDEX IN THE FAIL MAP
  localparam int MACRO_LB0  = 0;
  localparam int MACRO_ACC0 = 8;
  localparam int MACRO_STG0 = 10;
  localparam int NUM_MACROS = 12;

endpackage
