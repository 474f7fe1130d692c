# Partition outlines for the small tops of the floorplan check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO partition_wide
  CLASS BLOCK ;
  FOREIGN partition_wide 0 0 ;
  ORIGIN 0 0 ;
  SIZE 60 BY 20 ;
END partition_wide

MACRO partition_short
  CLASS BLOCK ;
  FOREIGN partition_short 0 0 ;
  ORIGIN 0 0 ;
  SIZE 50 BY 25 ;
END partition_short

MACRO partition_column
  CLASS BLOCK ;
  FOREIGN partition_column 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20 BY 90 ;
END partition_column

END LIBRARY
