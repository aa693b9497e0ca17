# Tile outline for the IR placement check's bad case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cms_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 67.392 BY 99.36 ;
END cms_tile

END LIBRARY
