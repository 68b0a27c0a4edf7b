# ============================================================================
# place.tcl : setup repair before the tree, supplies of added cells
# ============================================================================

# Setup repair before the tree
# The placer is not timing driven at this size, so a few transport nets come
# out long; they are rebuffered and resized here. The stage's SDC is the copy
# made at synthesis, so the current one is read first.
read_sdc $::env(OAHU_SDC)
source $::env(FLOW_DIR)/sram_buffers.tcl
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# Port and repair buffers arrive without supply connections; the grid's rules
# are kept in the database, so one global_connect joins them.
global_connect
