# ============================================================================
# oahu_sfd.func.sdc : functional mode constraints
# ============================================================================

set sdc_mode func
source constraints/oahu_sfd.sdc
