# release 1.5's outline, pins, clocks, constraints and flow settings, which are release 1.3's
source flow/penpont_mkr_wide/setup.tcl

# Release 1.3's 397 rows are kept, so that the block replaces releases 1.3 to 1.5 at the top without a new outline
# or pin places.
set core_utilization 0.543

# constraints, release 1.0's
set sdc_func constraints/penpont_mkr_func.sdc
set sdc_shift constraints/penpont_mkr_shift.sdc

# the outline's limits are the wide derivative's
set limits_design penpont_mkr_wide
