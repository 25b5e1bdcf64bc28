VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppr_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 561000 282000 ) ;

COMPONENTS 8 ;
- u_tile0 ppr_tile + FIXED ( 30000 15120 ) N ;
- u_tile1 ppr_tile + FIXED ( 30000 149620 ) FN ;
- u_tile2 ppr_tile + FIXED ( 164500 15120 ) N ;
- u_tile3 ppr_tile + FIXED ( 164500 149620 ) FN ;
- u_tile4 ppr_tile + FIXED ( 299000 15120 ) N ;
- u_tile5 ppr_tile + FIXED ( 299000 149620 ) FN ;
- u_tile6 ppr_tile + FIXED ( 433500 15120 ) N ;
- u_tile7 ppr_tile + FIXED ( 433500 149620 ) FN ;
END COMPONENTS

END DESIGN
