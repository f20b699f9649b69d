VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 161568 125280 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 1132 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_ring_node.request_reg SDFHx1_ASAP7_75t_R + PLACED ( 40000 2430 ) FS ;
- u_ring_node.acknowledge_reg SDFHx1_ASAP7_75t_R + PLACED ( 41000 2430 ) FS ;
- u_ring_node.held_write
