# Written by make_case.py from gavelo_bin.def: its TopMetal2 wires, with the north VSS ring 1 um closer to VDD.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gavelo_bin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2185920 1387260 ) ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 5000 + SHAPE STRIPE ( 5240 1330480 ) ( 2180680 1330480 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 1270000 ) ( 2180680 1270000 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 1209520 ) ( 2180680 1209520 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 1149040 ) ( 2180680 1149040 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 1088560 ) ( 2180680 1088560 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 1028080 ) ( 2180680 1028080 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 967600 ) ( 2180680 967600 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 907120 ) ( 2180680 907120 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 846640 ) ( 2180680 846640 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 786160 ) ( 2180680 786160 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 725680 ) ( 2180680 725680 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 665200 ) ( 2180680 665200 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 604720 ) ( 2180680 604720 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 544240 ) ( 2180680 544240 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 483760 ) ( 2180680 483760 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 423280 ) ( 2180680 423280 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 362800 ) ( 2180680 362800 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 302320 ) ( 2180680 302320 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 241840 ) ( 2180680 241840 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 181360 ) ( 2180680 181360 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 120880 ) ( 2180680 120880 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 5240 60400 ) ( 2180680 60400 )
      NEW TopMetal2 8000 + SHAPE RING ( 5240 1378020 ) ( 2180680 1378020 )
      NEW TopMetal2 8000 + SHAPE RING ( 5240 9240 ) ( 2180680 9240 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 5000 + SHAPE STRIPE ( 18240 1320480 ) ( 2167680 1320480 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 1260000 ) ( 2167680 1260000 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 1199520 ) ( 2167680 1199520 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 1139040 ) ( 2167680 1139040 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 1078560 ) ( 2167680 1078560 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 1018080 ) ( 2167680 1018080 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 957600 ) ( 2167680 957600 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 897120 ) ( 2167680 897120 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 836640 ) ( 2167680 836640 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 776160 ) ( 2167680 776160 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 715680 ) ( 2167680 715680 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 655200 ) ( 2167680 655200 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 594720 ) ( 2167680 594720 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 534240 ) ( 2167680 534240 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 473760 ) ( 2167680 473760 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 413280 ) ( 2167680 413280 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 352800 ) ( 2167680 352800 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 292320 ) ( 2167680 292320 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 231840 ) ( 2167680 231840 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 171360 ) ( 2167680 171360 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 110880 ) ( 2167680 110880 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 18240 50400 ) ( 2167680 50400 )
      NEW TopMetal2 8000 + SHAPE RING ( 18240 1366020 ) ( 2167680 1366020 )
      NEW TopMetal2 8000 + SHAPE RING ( 18240 22240 ) ( 2167680 22240 ) ;
END SPECIALNETS
END DESIGN
