# =============================================================================
# shift.sdc : vlsq_slice, scan shift at 200 MHz
# =============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] common.sdc]
