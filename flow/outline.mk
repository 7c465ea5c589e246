# =============================================================================
# outline.mk : die and core of every layout of the block
# =============================================================================

# Release 1.0's outline, which the integration notes give to the top level
export DIE_AREA  = 0 0 202.932 156.600
export CORE_AREA = 1.404 1.080 201.528 155.520
