# =============================================================================
# mbist.sdc : vlsq_slice, memory BIST at the core clock
# =============================================================================

set sdc_mode mbist
source [file join [file dirname [info script]] common.sdc]
