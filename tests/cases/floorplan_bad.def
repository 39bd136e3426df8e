VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

COMPONENTS 3 ;
- u_table fakeram_256x128 + FIXED ( 20000 10000 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 50000 ) N ;
- u_buffer BUFx2_ASAP7_75t_L + PLACED ( 70000 50000 ) N ;
END COMPONENTS

PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 50000 0 ) N ;
- ing0_valid + NET ing0_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 100000 50000 ) N ;
- egr0_valid + NET egr0_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 50000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M9 ( -100 0 ) ( 100 200 ) + PLACED ( 80000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 82000 0 ) N ;
END PINS

NETS 5 ;
- clk ( PIN clk ) ( u_flop CLK ) ;
- ing0_valid ( PIN ing0_valid ) ( u_flop D ) ;
- flop_out ( u_flop QN ) ( u_buffer A ) ;
- egr0_valid ( PIN egr0_valid ) ( u_buffer Y ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
END NETS

END DESIGN
