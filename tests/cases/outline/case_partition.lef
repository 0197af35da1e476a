# Hand-written stand-in for a partition macro, used by the outline check's test layouts
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 56 BY 24 ;
END case_partition

END LIBRARY
