VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 130000 ) ;

COMPONENTS 4 ;
- u_group_table.u_bank_0 fakeram_256x128 + FIXED ( 10000 2000 ) FN ;
- u_residue_store.u_context_0 fakeram7_256x34 + FIXED ( 40000 60000 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 50000 ) N ;
- u_buffer BUFx2_ASAP7_75t_L + PLACED ( 70000 50000 ) N ;
END COMPONENTS

PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 50000 0 ) N ;
- ing0_valid + NET ing0_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 90000 ) N ;
- egr0_valid + NET egr0_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 100000 90000 ) N ;
END PINS

NETS 4 ;
- clk ( PIN clk ) ( u_flop CLK ) ;
- ing0_valid ( PIN ing0_valid ) ( u_flop D ) ;
- flop_out ( u_flop QN ) ( u_buffer A ) ;
- egr0_valid ( PIN egr0_valid ) ( u_buffer Y ) ;
END NETS

END DESIGN
