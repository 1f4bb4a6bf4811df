# =============================================================================
# shift.sdc : coronet_vlsq, scan shift at 200 MHz
# =============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] common.sdc]
