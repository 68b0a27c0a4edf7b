# ============================================================================
# oahu_sfd.shift.sdc : scan shift mode constraints
# ============================================================================

set sdc_mode shift
source constraints/oahu_sfd.sdc
