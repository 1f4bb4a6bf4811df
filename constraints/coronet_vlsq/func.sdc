# =============================================================================
# func.sdc : coronet_vlsq, functional mode
# =============================================================================

set sdc_mode func
source [file join [file dirname [info script]] common.sdc]
