# Partition outline for the channel check's bad case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lpc_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 15.12 ;
END lpc_part

END LIBRARY
