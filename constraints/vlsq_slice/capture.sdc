# =============================================================================
# capture.sdc : vlsq_slice, scan capture at 200 MHz
# =============================================================================

set sdc_mode capture
source [file join [file dirname [info script]] common.sdc]
