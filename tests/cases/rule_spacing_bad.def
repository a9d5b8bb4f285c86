# ----------------------------------------------------------------------------
# rule_spacing_bad.def : planted bad input for the rule spacing check
# ----------------------------------------------------------------------------
# Written by hand. Two shapes of other nets break clock_trunk's spacing:
#   data_a  M3 wire 18 nm from the ruled M3 stub, where the rule asks 36 nm
#   data_b  M7 wire 32 nm from the TAPER M7 segment taken at 0.16 um, where
#           the rule asks 72 nm; at the drawn 0.032 um the gap is 96 nm
# Two shapes of other nets sit near the router's pin access, a TAPER path on
# layers the rule keeps at the default width, which the check leaves out:
#   data_c  M2 wire 18 nm from a TAPER M2 segment
#   data_d  M1 wire 20 nm from the M1 metal of a TAPER VIA12
# Neither must be named.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rule_spacing_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

VIAS 2 ;
    - via1_2_900_18_1_25_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 25  ;
    - via6_7_288_288_2_2_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 2 2  ;
END VIAS

NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 160 SPACING 72
      + LAYER M7 WIDTH 160 SPACING 72
      + LAYER M8 WIDTH 40
      + LAYER M9 WIDTH 40
    ;
END NONDEFAULTRULES

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2000 12000 ) ( 18000 12000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2000 12000 ) ( 18000 12000 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 3000 12000 ) via1_2_900_18_1_25_36_36
      NEW M7 288 + SHAPE STRIPE ( 16000 2000 ) ( 16000 18000 )
      NEW M6 288 + SHAPE STRIPE ( 2000 15000 ) ( 18000 15000 )
      NEW M6 0 + SHAPE STRIPE ( 16000 15000 ) via6_7_288_288_2_2_78_78
    ;
END SPECIALNETS

NETS 5 ;
    - clock_feed_out + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M3 ( 5013 4000 ) ( * 5000 )
      NEW M2 TAPER ( 4700 4000 ) ( 5013 * )
      NEW M2 ( 5013 4000 ) VIA23
      NEW M3 ( 5013 5000 ) VIA34
      NEW M4 ( 5013 5000 ) ( 6021 * )
      NEW M7 TAPER ( 10000 4000 16 ) ( * 16000 16 )
      NEW M6 TAPER ( 10000 4000 ) VIA67
      NEW M3 ( 5013 5000 ) RECT ( -9 0 9 40 )
      NEW M1 TAPER ( 4700 4000 ) VIA12
    ;
    - data_a + USE SIGNAL
      + ROUTED M3 ( 5049 3000 ) ( * 6000 )
      NEW M2 ( 5049 3000 ) VIA23
    ;
    - data_b + USE SIGNAL
      + ROUTED M7 ( 10128 3000 ) ( * 17000 )
    ;
    - data_c + USE SIGNAL
      + ROUTED M2 ( 4709 3964 ) ( 4791 * )
    ;
    - data_d + USE SIGNAL
      + ROUTED M1 ( 4662 3900 ) ( * 4100 )
    ;
END NETS

END DESIGN
