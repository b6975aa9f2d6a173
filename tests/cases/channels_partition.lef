# Partition outline for the channel check's bad case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rnc_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN rnc_partition 0 0 ;
  SIZE 1239.36 BY 1141.56 ;
END rnc_partition

END LIBRARY
