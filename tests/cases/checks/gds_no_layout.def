# Written by tests/cases/checks/make_cases.py; do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_no_layout ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 5 ;
    - logic0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - logic1 INVx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - logic2 INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - logic3 INVx1_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - spare0 INVx9_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
END COMPONENTS
END DESIGN
