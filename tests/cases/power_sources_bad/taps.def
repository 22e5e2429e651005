# Written by make_case.py from gavelo_bin.def: the die and the supply pins alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gavelo_bin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2201280 1375920 ) ;
PINS 2 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -6620 ) ( 5000 6620 )
        + FIXED ( 230240 1369300 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -6620 ) ( 5000 6620 )
        + FIXED ( 652480 1369300 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -6620 ) ( 5000 6620 )
        + FIXED ( 1080640 1369300 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -6620 ) ( 5000 6620 )
        + FIXED ( 1508800 1369300 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -6620 ) ( 5000 6620 )
        + FIXED ( 1936960 1369300 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -6620 ) ( 5000 6620 )
        + FIXED ( 230240 6620 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -6620 ) ( 5000 6620 )
        + FIXED ( 652480 6620 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -6620 ) ( 5000 6620 )
        + FIXED ( 1080640 6620 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -6620 ) ( 5000 6620 )
        + FIXED ( 1508800 6620 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -6620 ) ( 5000 6620 )
        + FIXED ( 1936960 6620 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -13120 ) ( 5000 13120 )
        + FIXED ( 250240 1362800 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -13120 ) ( 5000 13120 )
        + FIXED ( 672480 1362800 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -13120 ) ( 5000 13120 )
        + FIXED ( 1100640 1362800 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -13120 ) ( 5000 13120 )
        + FIXED ( 1528800 1362800 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -13120 ) ( 5000 13120 )
        + FIXED ( 1956960 1362800 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -13120 ) ( 5000 13120 )
        + FIXED ( 250240 13120 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -13120 ) ( 5000 13120 )
        + FIXED ( 672480 13120 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -13120 ) ( 5000 13120 )
        + FIXED ( 1100640 13120 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -13120 ) ( 5000 13120 )
        + FIXED ( 1528800 13120 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -13120 ) ( 5000 13120 )
        + FIXED ( 1956960 13120 ) N ;
END PINS
END DESIGN
