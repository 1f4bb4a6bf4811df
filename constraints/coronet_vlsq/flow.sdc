# =============================================================================
# flow.sdc : coronet_vlsq, synthesis and layout, scan enable free
# =============================================================================

set sdc_mode flow
source [file join [file dirname [info script]] common.sdc]
