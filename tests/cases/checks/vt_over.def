# Written by tests/cases/checks/make_cases.py; do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 10 ;
    - logic0 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - logic1 NAND2xp5_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - logic2 NAND2xp5_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - logic3 NAND2xp5_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - logic4 NAND2xp5_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - logic5 NAND2xp5_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - fast0 NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - fast1 NAND2xp5_ASAP7_75t_SL + PLACED ( 3780 0 ) N ;
    - fast2 NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
    - fast3 NAND2xp5_ASAP7_75t_SL + PLACED ( 4860 0 ) N ;
END COMPONENTS
END DESIGN
