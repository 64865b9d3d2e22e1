# Written by tests/cases/checks/make_cases.py; do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 15 ;
    - logic0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - logic1 INVx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - logic2 INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - logic3 INVx1_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - logic4 INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - logic5 INVx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - logic6 INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - logic7 INVx1_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - logic8 INVx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - logic9 INVx1_ASAP7_75t_L + PLACED ( 4860 0 ) N ;
    - logic10 INVx1_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - logic11 INVx1_ASAP7_75t_L + PLACED ( 5940 0 ) N ;
    - hold1 HB4xp67_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - hold2 HB4xp67_ASAP7_75t_L + PLACED ( 7020 0 ) N ;
    - rebuffer3 HB4xp67_ASAP7_75t_L + PLACED ( 7560 0 ) N ;
END COMPONENTS
END DESIGN
