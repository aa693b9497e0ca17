# Tile placements for the IR placement check's bad case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cobar_cms ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 312768 460080 ) ;

COMPONENTS 8 ;
- u_tile0 cms_tile + FIXED ( 44928 28224 ) N ;
- u_tile1 cms_tile + FIXED ( 44928 138432 ) N ;
- u_tile2 cms_tile + FIXED ( 44928 248640 ) N ;
- u_tile3 cms_tile + FIXED ( 44928 358848 ) N ;
- u_tile4 cms_tile + FIXED ( 200448 28224 ) FN ;
- u_tile5 cms_tile + FIXED ( 200448 138432 ) FN ;
- u_tile6 cms_tile + FIXED ( 200448 248640 ) FN ;
- u_tile7 cms_tile + FIXED ( 200448 358848 ) FN ;
END COMPONENTS

END DESIGN
