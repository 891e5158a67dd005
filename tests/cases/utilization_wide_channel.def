# ----------------------------------------------------------------------------
# utilization_wide_channel.def  Top placement with one 48 um channel
# ----------------------------------------------------------------------------
# The partitions stand as at the top, except that u_port2 and u_port3 are
# moved 9.6 um east, which widens the channel from u_port1 to 48 um.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN capbuf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3418560 2324700 ) ;

COMPONENTS 4 ;
    - u_port0 capbuf_port + FIXED ( 30240 30240 ) N ;
    - u_port1 capbuf_port + FIXED ( 876960 30240 ) N ;
    - u_port2 capbuf_port + FIXED ( 1733280 30240 ) N ;
    - u_port3 capbuf_port + FIXED ( 2580000 30240 ) N ;
END COMPONENTS

END DESIGN
