# Outline of the shard that targets_top_bad.def was cut from (run
# shard-r3), so that the case keeps its channel whatever the shard's size
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO syn_shard
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 113.454 BY 247.05 ;
END syn_shard

END LIBRARY
