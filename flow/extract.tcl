source flow/common.tcl

# EXTRACTION
# In a session of its own, since extraction rewrites the routed wires and the
# detailed router then cannot read some of them back (DRT-1010). The database
# is not written.
set ::clock_tree_built 1
load_checkpoint $::env(ECO_FROM)
read_extracted $::env(ECO_FROM)
