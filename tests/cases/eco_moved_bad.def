VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN becrux_tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 21 ;
- logic_0 INVx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
- logic_1 INVx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
- logic_2 INVx1_ASAP7_75t_L + PLACED ( 1620 270 ) N ;
- logic_3 INVx1_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
- logic_4 INVx1_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
- logic_5 INVx1_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
- logic_6 INVx1_ASAP7_75t_L + PLACED ( 3780 270 ) N ;
- logic_7 INVx2_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
- logic_8 INVx1_ASAP7_75t_L + PLACED ( 4860 270 ) N ;
- logic_9 INVx1_ASAP7_75t_L + PLACED ( 5400 270 ) N ;
- logic_10 INVx1_ASAP7_75t_L + PLACED ( 5940 270 ) N ;
- logic_11 INVx1_ASAP7_75t_L + PLACED ( 6480 270 ) N ;
- logic_12 INVx1_ASAP7_75t_L + PLACED ( 7020 270 ) N ;
- logic_13 INVx1_ASAP7_75t_L + PLACED ( 7560 270 ) N ;
- logic_14 INVx1_ASAP7_75t_L + PLACED ( 8100 270 ) N ;
- logic_15 INVx1_ASAP7_75t_L + PLACED ( 8640 270 ) N ;
- logic_16 INVx1_ASAP7_75t_L + PLACED ( 9180 270 ) N ;
- logic_17 INVx1_ASAP7_75t_L + PLACED ( 9720 270 ) N ;
- logic_18 INVx1_ASAP7_75t_L + PLACED ( 10260 270 ) N ;
- logic_19 INVx1_ASAP7_75t_L + PLACED ( 10800 270 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
