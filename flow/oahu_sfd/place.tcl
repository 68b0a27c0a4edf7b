# ============================================================================
# place.tcl : supplies of the cells added in placement
# ============================================================================

# Port and repair buffers arrive without supply connections; the grid's rules
# are kept in the database, so one global_connect joins them.
global_connect
