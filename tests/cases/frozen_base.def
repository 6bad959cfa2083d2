# Frozen outline case: two pins and two SRAMs of the frozen floorplan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gardiner_rsf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 258336 309690 ) ;
COMPONENTS 3 ;
    - gen_bank\[0\].u_bank.gen_entry_sram\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 10296 14064 ) FN + HALO 540 1080 540 1080 ;
    - gen_bank\[0\].u_bank.u_repl_sram.u_sram.u_macro fakeram7_256x32 + FIXED ( 110136 98064 ) N + HALO 540 1080 540 1080 ;
    - u_cell_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 129168 36 ) N ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 36 120240 ) N ;
END PINS
END DESIGN
