# ==============================================================================
# pre_global_route.tcl : router settings before global routing
# ==============================================================================

# Crosstalk repair and the rows of quick buffers at the slices' pins are
# turned off. No limit of the block asks for noise repair, and at the top
# they inserted 147,860 buffers, after which global routing overflowed.
# The setting is kept in the database, so detailed routing follows it too.
set_signoff_parts -noise_cures 0 -block_copies 0
